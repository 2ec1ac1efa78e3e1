module lofa_slice
  import lofa_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  cfg_lane_en,

  input  logic [LANES_PER_SLICE-1:0]            rx_valid,
  input  logic [LANES_PER_SLICE-1:0]            rx_sop,
  input  logic [LANES_PER_SLICE-1:0]            rx_eop,
  input  logic [LANES_PER_SLICE*EMPTY_BITS-1:0] rx_empty,
  input  logic [LANES_PER_SLICE*BEAT_BITS-1:0]  rx_data,
  output logic [LANES_PER_SLICE-1:0]            rx_ready,

  output logic [LANES_PER_SLICE-1:0]            tx_valid,
  output logic [LANES_PER_SLICE-1:0]            tx_sop,
  output logic [LANES_PER_SLICE-1:0]            tx_eop,
  output logic [LANES_PER_SLICE*EMPTY_BITS-1:0] tx_empty,
  output logic [LANES_PER_SLICE*BEAT_BITS-1:0]  tx_data,
  input  logic [LANES_PER_SLICE-1:0]            tx_ready,

  // searches, one port per lane
  output logic [LANES_PER_SLICE-1:0]            srch_req_valid,
  output logic [LANES_PER_SLICE-1:0]            srch_req_kind,
  output logic [LANES_PER_SLICE*TAG_BITS-1:0]   srch_req_tag,
  output logic [LANES_PER_SLICE*KEY_BITS-1:0]   srch_req_key,
  output logic [LANES_PER_SLICE*EP_ID_BITS-1:0] srch_req_flood,
  output logic [LANES_PER_SLICE-1:0]            srch_req_src_kind,
  output logic [LANES_PER_SLICE*ADDR_BITS-1:0]  srch_req_src_addr,
  input  logic [LANES_PER_SLICE-1:0]            srch_req_credit,

  input  logic [LANES_PER_SLICE-1:0]            srch_rsp_valid,
  input  logic [LANES_PER_SLICE-1:0]            srch_rsp_kind,
  input  logic [LANES_PER_SLICE*TAG_BITS-1:0]   srch_rsp_tag,
  input  logic [LANES_PER_SLICE-1:0]            srch_rsp_hit,
  input  logic [LANES_PER_SLICE-1:0]            srch_rsp_drop,
  input  logic [LANES_PER_SLICE*EP_ID_BITS-1:0] srch_rsp_ep_id,
  input  logic [LANES_PER_SLICE-1:0]            srch_rsp_ep_kind,
  input  logic [LANES_PER_SLICE*ADDR_BITS-1:0]  srch_rsp_ep_addr,
  input  logic [LANES_PER_SLICE*MAC_BITS-1:0]   srch_rsp_ep_nexthop,

  // configuration commands, slice 0 only
  output logic                                  cfg_req_valid,
  output logic [7:0]                            cfg_req_opcode,
  output logic [7:0]                            cfg_req_target,
  output logic [15:0]                           cfg_req_index,
  output logic [15:0]                           cfg_req_seq,
  output logic [ROW_BITS-1:0]                   cfg_req_data,

  input  logic                                  cfg_rsp_valid,
  input  logic [7:0]                            cfg_rsp_status,
  input  logic [ROW_BITS-1:0]                   cfg_rsp_data,

  // map and register access from the top
  input  logic                                  map_wr_valid,
  input  logic                                  map_wr_read,
  input  logic [1:0]                            map_wr_target,
  input  logic [9:0]                            map_wr_index,
  input  logic [MAP_DATA_BITS-1:0]              map_wr_data,

  output logic                                  map_rd_valid,
  output logic [MAP_DATA_BITS-1:0]              map_rd_data,

  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0]          scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]          scan_out
);

endmodule

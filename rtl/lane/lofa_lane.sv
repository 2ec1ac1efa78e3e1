module lofa_lane
  import lofa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   init_done,
  input  logic                   cfg_lane_en,

  input  logic                   rx_valid,
  input  logic                   rx_sop,
  input  logic                   rx_eop,
  input  logic [EMPTY_BITS-1:0]  rx_empty,
  input  logic [BEAT_BITS-1:0]   rx_data,
  output logic                   rx_ready,

  output logic                   tx_valid,
  output logic                   tx_sop,
  output logic                   tx_eop,
  output logic [EMPTY_BITS-1:0]  tx_empty,
  output logic [BEAT_BITS-1:0]   tx_data,
  input  logic                   tx_ready,

  // map lookup, answered in order
  output logic                   map_req_valid,
  output logic                   map_req_table,
  output logic [SID_BITS-1:0]    map_req_key,
  input  logic                   map_req_grant,
  input  logic                   map_rsp_valid,
  input  logic                   map_rsp_hit,
  input  logic [SID_BITS-1:0]    map_rsp_value,
  input  logic [EP_ID_BITS-1:0]  map_rsp_flood,

  // search port, registered here and at the top
  output logic                   srch_req_valid,
  output logic                   srch_req_kind,
  output logic [TAG_BITS-1:0]    srch_req_tag,
  output logic [KEY_BITS-1:0]    srch_req_key,
  output logic [EP_ID_BITS-1:0]  srch_req_flood,
  output logic                   srch_req_src_kind,
  output logic [ADDR_BITS-1:0]   srch_req_src_addr,
  input  logic                   srch_req_credit,

  input  logic                   srch_rsp_valid,
  input  logic                   srch_rsp_kind,
  input  logic [TAG_BITS-1:0]    srch_rsp_tag,
  input  logic                   srch_rsp_hit,
  input  logic                   srch_rsp_drop,
  input  logic [EP_ID_BITS-1:0]  srch_rsp_ep_id,
  input  logic                   srch_rsp_ep_kind,
  input  logic [ADDR_BITS-1:0]   srch_rsp_ep_addr,
  input  logic [MAC_BITS-1:0]    srch_rsp_ep_nexthop,

  // configuration frames, used where cfg_lane_en is 1
  output logic                   cfg_req_valid,
  output logic [7:0]             cfg_req_opcode,
  output logic [7:0]             cfg_req_target,
  output logic [15:0]            cfg_req_index,
  output logic [15:0]            cfg_req_seq,
  output logic [ROW_BITS-1:0]    cfg_req_data,
  input  logic                   cfg_rsp_valid,
  input  logic [7:0]             cfg_rsp_status,
  input  logic [ROW_BITS-1:0]    cfg_rsp_data,

  // slice registers
  input  logic [31:0]            reg_vtep_ip,
  input  logic [MAC_BITS-1:0]    reg_router_mac,
  input  logic [MAC_BITS-1:0]    reg_bmac,
  input  logic [11:0]            reg_bvid,

  // one pulse per counted event, in counter order
  output logic [7:0]             count_event,

  input  logic                   test_enable
);

endmodule

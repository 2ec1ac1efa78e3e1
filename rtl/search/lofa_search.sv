module lofa_search
  import lofa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  output logic                          init_done,

  // lane search ports, as they leave the slices
  input  logic [LANES-1:0]              srch_req_valid,
  input  logic [LANES-1:0]              srch_req_kind,
  input  logic [LANES*TAG_BITS-1:0]     srch_req_tag,
  input  logic [LANES*KEY_BITS-1:0]     srch_req_key,
  input  logic [LANES*EP_ID_BITS-1:0]   srch_req_flood,
  input  logic [LANES-1:0]              srch_req_src_kind,
  input  logic [LANES*ADDR_BITS-1:0]    srch_req_src_addr,
  output logic [LANES-1:0]              srch_req_credit,

  output logic [LANES-1:0]              srch_rsp_valid,
  output logic [LANES-1:0]              srch_rsp_kind,
  output logic [LANES*TAG_BITS-1:0]     srch_rsp_tag,
  output logic [LANES-1:0]              srch_rsp_hit,
  output logic [LANES-1:0]              srch_rsp_drop,
  output logic [LANES*EP_ID_BITS-1:0]   srch_rsp_ep_id,
  output logic [LANES-1:0]              srch_rsp_ep_kind,
  output logic [LANES*ADDR_BITS-1:0]    srch_rsp_ep_addr,
  output logic [LANES*MAC_BITS-1:0]     srch_rsp_ep_nexthop,

  // SA results for the learn queue, one pulse per lane
  output logic [LANES-1:0]              sa_valid,
  output logic [LANES*2-1:0]            sa_event,
  output logic [LANES*KEY_BITS-1:0]     sa_key,
  output logic [LANES-1:0]              sa_src_kind,
  output logic [LANES*ADDR_BITS-1:0]    sa_src_addr,
  output logic [LANES*4-1:0]            sa_bank,
  output logic [LANES*8-1:0]            sa_row,

  // table writer access to the MAC banks
  input  logic                          wr_valid,
  input  logic                          wr_write,
  input  logic [3:0]                    wr_bank,
  input  logic [7:0]                    wr_row,
  input  logic [ROW_BITS-1:0]           wr_data,
  output logic                          wr_grant,
  output logic                          wr_rdata_valid,
  output logic [ROW_BITS-1:0]           wr_rdata,

  // endpoint bank access for learning and configuration
  input  logic                          ep_valid,
  input  logic                          ep_write,
  input  logic [3:0]                    ep_mask,
  input  logic [7:0]                    ep_row,
  input  logic [ROW_BITS-1:0]           ep_wdata,
  output logic                          ep_grant,
  output logic                          ep_rdata_valid,
  output logic [4*ROW_BITS-1:0]         ep_rdata,

  input  logic                          test_enable
);

endmodule

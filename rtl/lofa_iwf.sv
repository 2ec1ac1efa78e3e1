module lofa_iwf
  import lofa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ref_clk,
  input  logic                          ref_rst_n,

  input  logic [LANES-1:0]              rx_valid,
  input  logic [LANES-1:0]              rx_sop,
  input  logic [LANES-1:0]              rx_eop,
  input  logic [LANES*EMPTY_BITS-1:0]   rx_empty,
  input  logic [LANES*BEAT_BITS-1:0]    rx_data,
  output logic [LANES-1:0]              rx_ready,

  output logic [LANES-1:0]              tx_valid,
  output logic [LANES-1:0]              tx_sop,
  output logic [LANES-1:0]              tx_eop,
  output logic [LANES*EMPTY_BITS-1:0]   tx_empty,
  output logic [LANES*BEAT_BITS-1:0]    tx_data,
  input  logic [LANES-1:0]              tx_ready,

  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  localparam int COUNT_BITS = $clog2(LANES + 1);

  // core reset, one copy per destination, every copy at the same depth
  localparam int RESET_REFERENCE = 0;
  localparam int RESET_CONFIG = 1;
  localparam int RESET_ENDPOINT = 2;
  localparam int RESET_QUEUE = 3;
  localparam int RESET_AGING = 4;
  localparam int RESET_WRITER = 5;
  localparam int RESET_PORT = 6;
  localparam int RESET_COPIES = RESET_PORT + SLICES;

  logic [RESET_COPIES-1:0] reset_n;
  logic [SLICES:0]         early_reset_n;
  logic [SLICES-1:0]       slice_reset_n;
  logic                    search_reset_n;

  // the slices and the search register their reset once more, so their copies leave one stage earlier
  lofa_reset_tree #(
    .COPIES       (RESET_COPIES),
    .EARLY_COPIES (SLICES + 1)
  ) u_reset_tree (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .rst_n_out   (reset_n),
    .rst_n_early (early_reset_n)
  );

  assign slice_reset_n = early_reset_n[SLICES-1:0];
  assign search_reset_n = early_reset_n[SLICES];

  // reference tick
  logic reference_tick;

  lofa_reference u_reference (
    .ref_clk   (ref_clk),
    .ref_rst_n (ref_rst_n),
    .clk       (clk),
    .rst_n     (reset_n[RESET_REFERENCE]),
    .tick      (reference_tick)
  );

  // slice to top buses as the slices drive and take them, lanes packed as at the block ports
  logic [LANES-1:0]            slice_srch_req_valid;
  logic [LANES-1:0]            slice_srch_req_kind;
  logic [LANES*TAG_BITS-1:0]   slice_srch_req_tag;
  logic [LANES*KEY_BITS-1:0]   slice_srch_req_key;
  logic [LANES*EP_ID_BITS-1:0] slice_srch_req_flood;
  logic [LANES-1:0]            slice_srch_req_src_kind;
  logic [LANES*ADDR_BITS-1:0]  slice_srch_req_src_addr;

  logic [SLICES-1:0]           slice_cfg_req_valid;
  logic [SLICES*8-1:0]         slice_cfg_req_opcode;
  logic [SLICES*8-1:0]         slice_cfg_req_target;
  logic [SLICES*16-1:0]        slice_cfg_req_index;
  logic [SLICES*16-1:0]        slice_cfg_req_seq;
  logic [SLICES*ROW_BITS-1:0]  slice_cfg_req_data;

  logic                        slice_cfg_rsp_valid;
  logic [7:0]                  slice_cfg_rsp_status;
  logic [ROW_BITS-1:0]         slice_cfg_rsp_data;

  logic [SLICES-1:0]               slice_map_wr_valid;
  logic [SLICES-1:0]               slice_map_wr_read;
  logic [SLICES*2-1:0]             slice_map_wr_target;
  logic [SLICES*10-1:0]            slice_map_wr_index;
  logic [SLICES*MAP_DATA_BITS-1:0] slice_map_wr_data;
  logic [SLICES-1:0]               slice_map_rd_valid;
  logic [SLICES*MAP_DATA_BITS-1:0] slice_map_rd_data;

  // the same buses on the units' side of the band's edge registers
  logic [LANES-1:0]            srch_req_valid;
  logic [LANES-1:0]            srch_req_kind;
  logic [LANES*TAG_BITS-1:0]   srch_req_tag;
  logic [LANES*KEY_BITS-1:0]   srch_req_key;
  logic [LANES*EP_ID_BITS-1:0] srch_req_flood;
  logic [LANES-1:0]            srch_req_src_kind;
  logic [LANES*ADDR_BITS-1:0]  srch_req_src_addr;
  logic [LANES-1:0]            srch_req_credit;

  logic [LANES-1:0]            srch_rsp_valid;
  logic [LANES-1:0]            srch_rsp_kind;
  logic [LANES*TAG_BITS-1:0]   srch_rsp_tag;
  logic [LANES-1:0]            srch_rsp_drop;
  logic [LANES-1:0]            srch_rsp_ep_kind;
  logic [LANES*ADDR_BITS-1:0]  srch_rsp_ep_addr;
  logic [LANES*MAC_BITS-1:0]   srch_rsp_ep_nexthop;

  logic                        cfg_req_valid;
  logic [7:0]                  cfg_req_opcode;
  logic [7:0]                  cfg_req_target;
  logic [15:0]                 cfg_req_index;
  logic [ROW_BITS-1:0]         cfg_req_data;

  logic                        cfg_rsp_valid;
  logic [7:0]                  cfg_rsp_status;
  logic [ROW_BITS-1:0]         cfg_rsp_data;

  logic                              map_send;
  logic                              map_read;
  logic [1:0]                        map_target;
  logic [9:0]                        map_index;
  logic [MAP_DATA_BITS-1:0]          map_data;
  logic [SLICES-1:0]                 answer_valid;
  logic [SLICES-1:0][MAP_DATA_BITS-1:0] answer_data;

  // slices
  lofa_slice u_slice0 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[0]),
    .cfg_lane_en         (1'b1),
    .rx_valid            (rx_valid[0 +: LANES_PER_SLICE]),
    .rx_sop              (rx_sop[0 +: LANES_PER_SLICE]),
    .rx_eop              (rx_eop[0 +: LANES_PER_SLICE]),
    .rx_empty            (rx_empty[0 +: EMPTY_BITS*LANES_PER_SLICE]),
    .rx_data             (rx_data[0 +: BEAT_BITS*LANES_PER_SLICE]),
    .rx_ready            (rx_ready[0 +: LANES_PER_SLICE]),
    .tx_valid            (tx_valid[0 +: LANES_PER_SLICE]),
    .tx_sop              (tx_sop[0 +: LANES_PER_SLICE]),
    .tx_eop              (tx_eop[0 +: LANES_PER_SLICE]),
    .tx_empty            (tx_empty[0 +: EMPTY_BITS*LANES_PER_SLICE]),
    .tx_data             (tx_data[0 +: BEAT_BITS*LANES_PER_SLICE]),
    .tx_ready            (tx_ready[0 +: LANES_PER_SLICE]),
    .srch_req_valid      (slice_srch_req_valid[0 +: LANES_PER_SLICE]),
    .srch_req_kind       (slice_srch_req_kind[0 +: LANES_PER_SLICE]),
    .srch_req_tag        (slice_srch_req_tag[0 +: TAG_BITS*LANES_PER_SLICE]),
    .srch_req_key        (slice_srch_req_key[0 +: KEY_BITS*LANES_PER_SLICE]),
    .srch_req_flood      (slice_srch_req_flood[0 +: EP_ID_BITS*LANES_PER_SLICE]),
    .srch_req_src_kind   (slice_srch_req_src_kind[0 +: LANES_PER_SLICE]),
    .srch_req_src_addr   (slice_srch_req_src_addr[0 +: ADDR_BITS*LANES_PER_SLICE]),
    .srch_req_credit     (srch_req_credit[0 +: LANES_PER_SLICE]),
    .srch_rsp_valid      (srch_rsp_valid[0 +: LANES_PER_SLICE]),
    .srch_rsp_kind       (srch_rsp_kind[0 +: LANES_PER_SLICE]),
    .srch_rsp_tag        (srch_rsp_tag[0 +: TAG_BITS*LANES_PER_SLICE]),
    .srch_rsp_drop       (srch_rsp_drop[0 +: LANES_PER_SLICE]),
    .srch_rsp_ep_kind    (srch_rsp_ep_kind[0 +: LANES_PER_SLICE]),
    .srch_rsp_ep_addr    (srch_rsp_ep_addr[0 +: ADDR_BITS*LANES_PER_SLICE]),
    .srch_rsp_ep_nexthop (srch_rsp_ep_nexthop[0 +: MAC_BITS*LANES_PER_SLICE]),
    .cfg_req_valid       (slice_cfg_req_valid[0]),
    .cfg_req_opcode      (slice_cfg_req_opcode[0 +: 8]),
    .cfg_req_target      (slice_cfg_req_target[0 +: 8]),
    .cfg_req_index       (slice_cfg_req_index[0 +: 16]),
    .cfg_req_seq         (slice_cfg_req_seq[0 +: 16]),
    .cfg_req_data        (slice_cfg_req_data[0 +: ROW_BITS]),
    .cfg_rsp_valid       (slice_cfg_rsp_valid),
    .cfg_rsp_status      (slice_cfg_rsp_status),
    .cfg_rsp_data        (slice_cfg_rsp_data),
    .map_wr_valid        (slice_map_wr_valid[0]),
    .map_wr_read         (slice_map_wr_read[0]),
    .map_wr_target       (slice_map_wr_target[0 +: 2]),
    .map_wr_index        (slice_map_wr_index[0 +: 10]),
    .map_wr_data         (slice_map_wr_data[0 +: MAP_DATA_BITS]),
    .map_rd_valid        (slice_map_rd_valid[0]),
    .map_rd_data         (slice_map_rd_data[0 +: MAP_DATA_BITS]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[0 +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[0 +: SLICE_SCAN_CHAINS])
  );

  lofa_slice u_slice1 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[1]),
    .cfg_lane_en         (1'b0),
    .rx_valid            (rx_valid[LANES_PER_SLICE +: LANES_PER_SLICE]),
    .rx_sop              (rx_sop[LANES_PER_SLICE +: LANES_PER_SLICE]),
    .rx_eop              (rx_eop[LANES_PER_SLICE +: LANES_PER_SLICE]),
    .rx_empty            (rx_empty[EMPTY_BITS*LANES_PER_SLICE +: EMPTY_BITS*LANES_PER_SLICE]),
    .rx_data             (rx_data[BEAT_BITS*LANES_PER_SLICE +: BEAT_BITS*LANES_PER_SLICE]),
    .rx_ready            (rx_ready[LANES_PER_SLICE +: LANES_PER_SLICE]),
    .tx_valid            (tx_valid[LANES_PER_SLICE +: LANES_PER_SLICE]),
    .tx_sop              (tx_sop[LANES_PER_SLICE +: LANES_PER_SLICE]),
    .tx_eop              (tx_eop[LANES_PER_SLICE +: LANES_PER_SLICE]),
    .tx_empty            (tx_empty[EMPTY_BITS*LANES_PER_SLICE +: EMPTY_BITS*LANES_PER_SLICE]),
    .tx_data             (tx_data[BEAT_BITS*LANES_PER_SLICE +: BEAT_BITS*LANES_PER_SLICE]),
    .tx_ready            (tx_ready[LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_req_valid      (slice_srch_req_valid[LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_req_kind       (slice_srch_req_kind[LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_req_tag        (slice_srch_req_tag[TAG_BITS*LANES_PER_SLICE +: TAG_BITS*LANES_PER_SLICE]),
    .srch_req_key        (slice_srch_req_key[KEY_BITS*LANES_PER_SLICE +: KEY_BITS*LANES_PER_SLICE]),
    .srch_req_flood      (slice_srch_req_flood[EP_ID_BITS*LANES_PER_SLICE +: EP_ID_BITS*LANES_PER_SLICE]),
    .srch_req_src_kind   (slice_srch_req_src_kind[LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_req_src_addr   (slice_srch_req_src_addr[ADDR_BITS*LANES_PER_SLICE +: ADDR_BITS*LANES_PER_SLICE]),
    .srch_req_credit     (srch_req_credit[LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_rsp_valid      (srch_rsp_valid[LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_rsp_kind       (srch_rsp_kind[LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_rsp_tag        (srch_rsp_tag[TAG_BITS*LANES_PER_SLICE +: TAG_BITS*LANES_PER_SLICE]),
    .srch_rsp_drop       (srch_rsp_drop[LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_rsp_ep_kind    (srch_rsp_ep_kind[LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_rsp_ep_addr    (srch_rsp_ep_addr[ADDR_BITS*LANES_PER_SLICE +: ADDR_BITS*LANES_PER_SLICE]),
    .srch_rsp_ep_nexthop (srch_rsp_ep_nexthop[MAC_BITS*LANES_PER_SLICE +: MAC_BITS*LANES_PER_SLICE]),
    .cfg_req_valid       (slice_cfg_req_valid[1]),
    .cfg_req_opcode      (slice_cfg_req_opcode[8 +: 8]),
    .cfg_req_target      (slice_cfg_req_target[8 +: 8]),
    .cfg_req_index       (slice_cfg_req_index[16 +: 16]),
    .cfg_req_seq         (slice_cfg_req_seq[16 +: 16]),
    .cfg_req_data        (slice_cfg_req_data[ROW_BITS +: ROW_BITS]),
    .cfg_rsp_valid       (1'b0),
    .cfg_rsp_status      (8'd0),
    .cfg_rsp_data        ({ROW_BITS{1'b0}}),
    .map_wr_valid        (slice_map_wr_valid[1]),
    .map_wr_read         (slice_map_wr_read[1]),
    .map_wr_target       (slice_map_wr_target[2 +: 2]),
    .map_wr_index        (slice_map_wr_index[10 +: 10]),
    .map_wr_data         (slice_map_wr_data[MAP_DATA_BITS +: MAP_DATA_BITS]),
    .map_rd_valid        (slice_map_rd_valid[1]),
    .map_rd_data         (slice_map_rd_data[MAP_DATA_BITS +: MAP_DATA_BITS]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  lofa_slice u_slice2 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[2]),
    .cfg_lane_en         (1'b0),
    .rx_valid            (rx_valid[2*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .rx_sop              (rx_sop[2*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .rx_eop              (rx_eop[2*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .rx_empty            (rx_empty[2*EMPTY_BITS*LANES_PER_SLICE +: EMPTY_BITS*LANES_PER_SLICE]),
    .rx_data             (rx_data[2*BEAT_BITS*LANES_PER_SLICE +: BEAT_BITS*LANES_PER_SLICE]),
    .rx_ready            (rx_ready[2*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .tx_valid            (tx_valid[2*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .tx_sop              (tx_sop[2*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .tx_eop              (tx_eop[2*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .tx_empty            (tx_empty[2*EMPTY_BITS*LANES_PER_SLICE +: EMPTY_BITS*LANES_PER_SLICE]),
    .tx_data             (tx_data[2*BEAT_BITS*LANES_PER_SLICE +: BEAT_BITS*LANES_PER_SLICE]),
    .tx_ready            (tx_ready[2*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_req_valid      (slice_srch_req_valid[2*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_req_kind       (slice_srch_req_kind[2*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_req_tag        (slice_srch_req_tag[2*TAG_BITS*LANES_PER_SLICE +: TAG_BITS*LANES_PER_SLICE]),
    .srch_req_key        (slice_srch_req_key[2*KEY_BITS*LANES_PER_SLICE +: KEY_BITS*LANES_PER_SLICE]),
    .srch_req_flood      (slice_srch_req_flood[2*EP_ID_BITS*LANES_PER_SLICE +: EP_ID_BITS*LANES_PER_SLICE]),
    .srch_req_src_kind   (slice_srch_req_src_kind[2*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_req_src_addr   (slice_srch_req_src_addr[2*ADDR_BITS*LANES_PER_SLICE +: ADDR_BITS*LANES_PER_SLICE]),
    .srch_req_credit     (srch_req_credit[2*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_rsp_valid      (srch_rsp_valid[2*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_rsp_kind       (srch_rsp_kind[2*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_rsp_tag        (srch_rsp_tag[2*TAG_BITS*LANES_PER_SLICE +: TAG_BITS*LANES_PER_SLICE]),
    .srch_rsp_drop       (srch_rsp_drop[2*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_rsp_ep_kind    (srch_rsp_ep_kind[2*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_rsp_ep_addr    (srch_rsp_ep_addr[2*ADDR_BITS*LANES_PER_SLICE +: ADDR_BITS*LANES_PER_SLICE]),
    .srch_rsp_ep_nexthop (srch_rsp_ep_nexthop[2*MAC_BITS*LANES_PER_SLICE +: MAC_BITS*LANES_PER_SLICE]),
    .cfg_req_valid       (slice_cfg_req_valid[2]),
    .cfg_req_opcode      (slice_cfg_req_opcode[2*8 +: 8]),
    .cfg_req_target      (slice_cfg_req_target[2*8 +: 8]),
    .cfg_req_index       (slice_cfg_req_index[2*16 +: 16]),
    .cfg_req_seq         (slice_cfg_req_seq[2*16 +: 16]),
    .cfg_req_data        (slice_cfg_req_data[2*ROW_BITS +: ROW_BITS]),
    .cfg_rsp_valid       (1'b0),
    .cfg_rsp_status      (8'd0),
    .cfg_rsp_data        ({ROW_BITS{1'b0}}),
    .map_wr_valid        (slice_map_wr_valid[2]),
    .map_wr_read         (slice_map_wr_read[2]),
    .map_wr_target       (slice_map_wr_target[2*2 +: 2]),
    .map_wr_index        (slice_map_wr_index[2*10 +: 10]),
    .map_wr_data         (slice_map_wr_data[2*MAP_DATA_BITS +: MAP_DATA_BITS]),
    .map_rd_valid        (slice_map_rd_valid[2]),
    .map_rd_data         (slice_map_rd_data[2*MAP_DATA_BITS +: MAP_DATA_BITS]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  lofa_slice u_slice3 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[3]),
    .cfg_lane_en         (1'b0),
    .rx_valid            (rx_valid[3*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .rx_sop              (rx_sop[3*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .rx_eop              (rx_eop[3*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .rx_empty            (rx_empty[3*EMPTY_BITS*LANES_PER_SLICE +: EMPTY_BITS*LANES_PER_SLICE]),
    .rx_data             (rx_data[3*BEAT_BITS*LANES_PER_SLICE +: BEAT_BITS*LANES_PER_SLICE]),
    .rx_ready            (rx_ready[3*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .tx_valid            (tx_valid[3*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .tx_sop              (tx_sop[3*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .tx_eop              (tx_eop[3*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .tx_empty            (tx_empty[3*EMPTY_BITS*LANES_PER_SLICE +: EMPTY_BITS*LANES_PER_SLICE]),
    .tx_data             (tx_data[3*BEAT_BITS*LANES_PER_SLICE +: BEAT_BITS*LANES_PER_SLICE]),
    .tx_ready            (tx_ready[3*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_req_valid      (slice_srch_req_valid[3*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_req_kind       (slice_srch_req_kind[3*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_req_tag        (slice_srch_req_tag[3*TAG_BITS*LANES_PER_SLICE +: TAG_BITS*LANES_PER_SLICE]),
    .srch_req_key        (slice_srch_req_key[3*KEY_BITS*LANES_PER_SLICE +: KEY_BITS*LANES_PER_SLICE]),
    .srch_req_flood      (slice_srch_req_flood[3*EP_ID_BITS*LANES_PER_SLICE +: EP_ID_BITS*LANES_PER_SLICE]),
    .srch_req_src_kind   (slice_srch_req_src_kind[3*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_req_src_addr   (slice_srch_req_src_addr[3*ADDR_BITS*LANES_PER_SLICE +: ADDR_BITS*LANES_PER_SLICE]),
    .srch_req_credit     (srch_req_credit[3*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_rsp_valid      (srch_rsp_valid[3*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_rsp_kind       (srch_rsp_kind[3*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_rsp_tag        (srch_rsp_tag[3*TAG_BITS*LANES_PER_SLICE +: TAG_BITS*LANES_PER_SLICE]),
    .srch_rsp_drop       (srch_rsp_drop[3*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_rsp_ep_kind    (srch_rsp_ep_kind[3*LANES_PER_SLICE +: LANES_PER_SLICE]),
    .srch_rsp_ep_addr    (srch_rsp_ep_addr[3*ADDR_BITS*LANES_PER_SLICE +: ADDR_BITS*LANES_PER_SLICE]),
    .srch_rsp_ep_nexthop (srch_rsp_ep_nexthop[3*MAC_BITS*LANES_PER_SLICE +: MAC_BITS*LANES_PER_SLICE]),
    .cfg_req_valid       (slice_cfg_req_valid[3]),
    .cfg_req_opcode      (slice_cfg_req_opcode[3*8 +: 8]),
    .cfg_req_target      (slice_cfg_req_target[3*8 +: 8]),
    .cfg_req_index       (slice_cfg_req_index[3*16 +: 16]),
    .cfg_req_seq         (slice_cfg_req_seq[3*16 +: 16]),
    .cfg_req_data        (slice_cfg_req_data[3*ROW_BITS +: ROW_BITS]),
    .cfg_rsp_valid       (1'b0),
    .cfg_rsp_status      (8'd0),
    .cfg_rsp_data        ({ROW_BITS{1'b0}}),
    .map_wr_valid        (slice_map_wr_valid[3]),
    .map_wr_read         (slice_map_wr_read[3]),
    .map_wr_target       (slice_map_wr_target[3*2 +: 2]),
    .map_wr_index        (slice_map_wr_index[3*10 +: 10]),
    .map_wr_data         (slice_map_wr_data[3*MAP_DATA_BITS +: MAP_DATA_BITS]),
    .map_rd_valid        (slice_map_rd_valid[3]),
    .map_rd_data         (slice_map_rd_data[3*MAP_DATA_BITS +: MAP_DATA_BITS]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // band edge registers
  // search requests, commands and map accesses cross in registers outside the units, so that placement
  // can put them between the slice's pins and the logic they serve; they take no extra cycle, since a
  // search request lands here as its lane's arrival stage and each of the others replaces a register of
  // the configuration unit
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_edge
    localparam int L = slice * LANES_PER_SLICE;
    localparam int N = LANES_PER_SLICE;

    logic port_reset_n;

    assign port_reset_n = reset_n[RESET_PORT + slice];

    always_ff @(posedge clk) begin
      if (!port_reset_n) begin
        srch_req_valid[L +: N] <= '0;
        slice_map_wr_valid[slice] <= 1'b0;
        answer_valid[slice] <= 1'b0;
      end else begin
        srch_req_valid[L +: N] <= slice_srch_req_valid[L +: N];
        slice_map_wr_valid[slice] <= map_send;
        answer_valid[slice] <= slice_map_rd_valid[slice];
      end
    end

    // search requests
    always_ff @(posedge clk) begin
      srch_req_kind[L +: N] <= slice_srch_req_kind[L +: N];
      srch_req_tag[TAG_BITS*L +: TAG_BITS*N] <= slice_srch_req_tag[TAG_BITS*L +: TAG_BITS*N];
      srch_req_key[KEY_BITS*L +: KEY_BITS*N] <= slice_srch_req_key[KEY_BITS*L +: KEY_BITS*N];
      srch_req_flood[EP_ID_BITS*L +: EP_ID_BITS*N] <= slice_srch_req_flood[EP_ID_BITS*L +: EP_ID_BITS*N];
      srch_req_src_kind[L +: N] <= slice_srch_req_src_kind[L +: N];
      srch_req_src_addr[ADDR_BITS*L +: ADDR_BITS*N] <= slice_srch_req_src_addr[ADDR_BITS*L +: ADDR_BITS*N];
    end

    // map port, one register copy per slice
    always_ff @(posedge clk) begin
      if (map_send) begin
        slice_map_wr_read[slice] <= map_read;
        slice_map_wr_target[2*slice +: 2] <= map_target;
        slice_map_wr_index[10*slice +: 10] <= map_index;
        slice_map_wr_data[MAP_DATA_BITS*slice +: MAP_DATA_BITS] <= map_data;
      end
    end

    always_ff @(posedge clk) begin
      if (slice_map_rd_valid[slice])
        answer_data[slice] <= slice_map_rd_data[MAP_DATA_BITS*slice +: MAP_DATA_BITS];
    end
  end

  // configuration commands and replies, slice 0 only
  always_ff @(posedge clk) begin
    if (!reset_n[RESET_PORT]) begin
      cfg_req_valid <= 1'b0;
      slice_cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_req_valid <= slice_cfg_req_valid[0];
      slice_cfg_rsp_valid <= cfg_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_cfg_req_valid[0]) begin
      cfg_req_opcode <= slice_cfg_req_opcode[7:0];
      cfg_req_target <= slice_cfg_req_target[7:0];
      cfg_req_index <= slice_cfg_req_index[15:0];
      cfg_req_data <= slice_cfg_req_data[ROW_BITS-1:0];
    end
  end

  // a reply is registered in the configuration unit and once more here, a cycle later, because the unit
  // stands in the middle of the band and slice 0's pins are a slice away
  always_ff @(posedge clk) begin
    slice_cfg_rsp_status <= cfg_rsp_status;
    slice_cfg_rsp_data <= cfg_rsp_data;
  end

  // search engine, MAC and endpoint banks
  logic                          init_done;
  logic [LANES-1:0]              sa_valid;
  logic [LANES*2-1:0]            sa_event;
  logic [LANES*KEY_BITS-1:0]     sa_key;
  logic [LANES-1:0]              sa_src_kind;
  logic [LANES*ADDR_BITS-1:0]    sa_src_addr;
  logic [LANES*4-1:0]            sa_bank;
  logic [LANES*8-1:0]            sa_row;

  logic                          wr_valid;
  logic                          wr_write;
  logic [3:0]                    wr_bank;
  logic [7:0]                    wr_row;
  logic [ROW_BITS-1:0]           wr_data;
  logic                          wr_grant;
  logic                          wr_rdata_valid;
  logic [ROW_BITS-1:0]           wr_rdata;

  logic                          ep_valid;
  logic                          ep_write;
  logic [3:0]                    ep_mask;
  logic [7:0]                    ep_row;
  logic [ROW_BITS-1:0]           ep_wdata;
  logic                          ep_grant;
  logic                          ep_rdata_valid;
  logic [4*ROW_BITS-1:0]         ep_rdata;

  lofa_search u_search (
    .clk                 (clk),
    .rst_n               (search_reset_n),
    .init_done           (init_done),
    .srch_req_valid      (srch_req_valid),
    .srch_req_kind       (srch_req_kind),
    .srch_req_tag        (srch_req_tag),
    .srch_req_key        (srch_req_key),
    .srch_req_flood      (srch_req_flood),
    .srch_req_src_kind   (srch_req_src_kind),
    .srch_req_src_addr   (srch_req_src_addr),
    .srch_req_credit     (srch_req_credit),
    .srch_rsp_valid      (srch_rsp_valid),
    .srch_rsp_kind       (srch_rsp_kind),
    .srch_rsp_tag        (srch_rsp_tag),
    .srch_rsp_drop       (srch_rsp_drop),
    .srch_rsp_ep_kind    (srch_rsp_ep_kind),
    .srch_rsp_ep_addr    (srch_rsp_ep_addr),
    .srch_rsp_ep_nexthop (srch_rsp_ep_nexthop),
    .sa_valid            (sa_valid),
    .sa_event            (sa_event),
    .sa_key              (sa_key),
    .sa_src_kind         (sa_src_kind),
    .sa_src_addr         (sa_src_addr),
    .sa_bank             (sa_bank),
    .sa_row              (sa_row),
    .wr_valid            (wr_valid),
    .wr_write            (wr_write),
    .wr_bank             (wr_bank),
    .wr_row              (wr_row),
    .wr_data             (wr_data),
    .wr_grant            (wr_grant),
    .wr_rdata_valid      (wr_rdata_valid),
    .wr_rdata            (wr_rdata),
    .ep_valid            (ep_valid),
    .ep_write            (ep_write),
    .ep_mask             (ep_mask),
    .ep_row              (ep_row),
    .ep_wdata            (ep_wdata),
    .ep_grant            (ep_grant),
    .ep_rdata_valid      (ep_rdata_valid),
    .ep_rdata            (ep_rdata),
    .test_enable         (scan_en)
  );

  // configuration unit and top registers
  logic                          cfg_ep_valid;
  logic                          cfg_ep_write;
  logic [3:0]                    cfg_ep_mask;
  logic [7:0]                    cfg_ep_row;
  logic [ROW_BITS-1:0]           cfg_ep_wdata;
  logic                          cfg_ep_done;

  logic                          cfg_mac_valid;
  logic                          cfg_mac_write;
  logic [3:0]                    cfg_mac_bank;
  logic [7:0]                    cfg_mac_row;
  logic [ROW_BITS-1:0]           cfg_mac_wdata;
  logic                          cfg_mac_done;
  logic                          cfg_mac_refused;
  logic [ROW_BITS-1:0]           cfg_mac_rdata;

  logic [31:0]                   age_period;
  logic                          learn_enable;
  logic                          count_learned;
  logic                          count_moved;
  logic                          count_aged_out;
  logic [COUNT_BITS-1:0]         count_overflow;
  logic                          count_no_endpoint;
  logic                          count_table_full;

  lofa_config u_config (
    .clk               (clk),
    .rst_n             (reset_n[RESET_CONFIG]),
    .command_valid     (cfg_req_valid),
    .opcode            (cfg_req_opcode),
    .target            (cfg_req_target),
    .index             (cfg_req_index),
    .command_data      (cfg_req_data),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_status    (cfg_rsp_status),
    .cfg_rsp_data      (cfg_rsp_data),
    .map_send          (map_send),
    .map_read          (map_read),
    .map_target        (map_target),
    .map_index         (map_index),
    .map_data          (map_data),
    .answer_valid      (answer_valid),
    .answer_data       (answer_data),
    .ep_valid          (cfg_ep_valid),
    .ep_write          (cfg_ep_write),
    .ep_mask           (cfg_ep_mask),
    .ep_row            (cfg_ep_row),
    .ep_wdata          (cfg_ep_wdata),
    .ep_done           (cfg_ep_done),
    .ep_rdata          (ep_rdata),
    .mac_valid         (cfg_mac_valid),
    .mac_write         (cfg_mac_write),
    .mac_bank          (cfg_mac_bank),
    .mac_row           (cfg_mac_row),
    .mac_wdata         (cfg_mac_wdata),
    .mac_done          (cfg_mac_done),
    .mac_refused       (cfg_mac_refused),
    .mac_rdata         (cfg_mac_rdata),
    .age_period        (age_period),
    .learn_enable      (learn_enable),
    .count_learned     (count_learned),
    .count_moved       (count_moved),
    .count_aged_out    (count_aged_out),
    .count_overflow    (count_overflow),
    .count_no_endpoint (count_no_endpoint),
    .count_table_full  (count_table_full)
  );

  // endpoint port, taken in turn by configuration and learning
  logic                          learn_ep_valid;
  logic [7:0]                    learn_ep_row;
  logic                          learn_ep_done;

  lofa_endpoint_port u_endpoint_port (
    .clk            (clk),
    .rst_n          (reset_n[RESET_ENDPOINT]),
    .cfg_valid      (cfg_ep_valid),
    .cfg_write      (cfg_ep_write),
    .cfg_mask       (cfg_ep_mask),
    .cfg_row        (cfg_ep_row),
    .cfg_wdata      (cfg_ep_wdata),
    .cfg_done       (cfg_ep_done),
    .learn_valid    (learn_ep_valid),
    .learn_row      (learn_ep_row),
    .learn_done     (learn_ep_done),
    .ep_valid       (ep_valid),
    .ep_write       (ep_write),
    .ep_mask        (ep_mask),
    .ep_row         (ep_row),
    .ep_wdata       (ep_wdata),
    .ep_grant       (ep_grant),
    .ep_rdata_valid (ep_rdata_valid)
  );

  // learn queue
  logic                          queue_valid;
  logic [1:0]                    queue_event;
  logic [KEY_BITS-1:0]           queue_key;
  logic                          queue_src_kind;
  logic [ADDR_BITS-1:0]          queue_src_addr;
  logic [3:0]                    queue_bank;
  logic [7:0]                    queue_row;
  logic                          queue_pop;

  lofa_learn_queue u_learn_queue (
    .clk           (clk),
    .rst_n         (reset_n[RESET_QUEUE]),
    .sa_valid      (sa_valid),
    .sa_event      (sa_event),
    .sa_key        (sa_key),
    .sa_src_kind   (sa_src_kind),
    .sa_src_addr   (sa_src_addr),
    .sa_bank       (sa_bank),
    .sa_row        (sa_row),
    .head_valid    (queue_valid),
    .head_event    (queue_event),
    .head_key      (queue_key),
    .head_src_kind (queue_src_kind),
    .head_src_addr (queue_src_addr),
    .head_bank     (queue_bank),
    .head_row      (queue_row),
    .pop           (queue_pop),
    .lost          (count_overflow),
    .test_enable   (scan_en)
  );

  // aging sweep
  logic                          age_valid;
  logic [3:0]                    age_bank;
  logic [7:0]                    age_row;
  logic                          age_done;

  lofa_aging u_aging (
    .clk        (clk),
    .rst_n      (reset_n[RESET_AGING]),
    .tick       (reference_tick),
    .age_period (age_period),
    .step_valid (age_valid),
    .step_bank  (age_bank),
    .step_row   (age_row),
    .step_done  (age_done)
  );

  // table writer
  lofa_table_writer u_table_writer (
    .clk               (clk),
    .rst_n             (reset_n[RESET_WRITER]),
    .init_done         (init_done),
    .learn_enable      (learn_enable),
    .cfg_valid         (cfg_mac_valid),
    .cfg_write         (cfg_mac_write),
    .cfg_bank          (cfg_mac_bank),
    .cfg_row           (cfg_mac_row),
    .cfg_wdata         (cfg_mac_wdata),
    .cfg_done          (cfg_mac_done),
    .cfg_refused       (cfg_mac_refused),
    .cfg_rdata         (cfg_mac_rdata),
    .age_valid         (age_valid),
    .age_bank          (age_bank),
    .age_row           (age_row),
    .age_done          (age_done),
    .queue_valid       (queue_valid),
    .queue_event       (queue_event),
    .queue_key         (queue_key),
    .queue_src_kind    (queue_src_kind),
    .queue_src_addr    (queue_src_addr),
    .queue_bank        (queue_bank),
    .queue_row         (queue_row),
    .queue_pop         (queue_pop),
    .ep_valid          (learn_ep_valid),
    .ep_row            (learn_ep_row),
    .ep_done           (learn_ep_done),
    .ep_rdata          (ep_rdata),
    .wr_valid          (wr_valid),
    .wr_write          (wr_write),
    .wr_bank           (wr_bank),
    .wr_row            (wr_row),
    .wr_data           (wr_data),
    .wr_grant          (wr_grant),
    .wr_rdata_valid    (wr_rdata_valid),
    .wr_rdata          (wr_rdata),
    .count_learned     (count_learned),
    .count_moved       (count_moved),
    .count_aged_out    (count_aged_out),
    .count_no_endpoint (count_no_endpoint),
    .count_table_full  (count_table_full)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[SLICES*SLICE_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

endmodule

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
  input  logic [LANES_PER_SLICE-1:0]            srch_rsp_drop,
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


  // the reset lands in a register here, one stage after the top's own copies leave theirs
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // lane side of the top ports
  logic [LANES_PER_SLICE-1:0]            lane_srch_req_valid;
  logic [LANES_PER_SLICE-1:0]            lane_srch_req_kind;
  logic [LANES_PER_SLICE*TAG_BITS-1:0]   lane_srch_req_tag;
  logic [LANES_PER_SLICE*KEY_BITS-1:0]   lane_srch_req_key;
  logic [LANES_PER_SLICE*EP_ID_BITS-1:0] lane_srch_req_flood;
  logic [LANES_PER_SLICE-1:0]            lane_srch_req_src_kind;
  logic [LANES_PER_SLICE*ADDR_BITS-1:0]  lane_srch_req_src_addr;

  logic [LANES_PER_SLICE-1:0]            lane_cfg_req_valid;
  logic [LANES_PER_SLICE*8-1:0]          lane_cfg_req_opcode;
  logic [LANES_PER_SLICE*8-1:0]          lane_cfg_req_target;
  logic [LANES_PER_SLICE*16-1:0]         lane_cfg_req_index;
  logic [LANES_PER_SLICE*16-1:0]         lane_cfg_req_seq;
  logic [LANES_PER_SLICE*ROW_BITS-1:0]   lane_cfg_req_data;

  // search requests leave from registers
  always_ff @(posedge clk) begin
    if (!reset_n)
      srch_req_valid <= '0;
    else
      srch_req_valid <= lane_srch_req_valid;
  end

  always_ff @(posedge clk) begin
    srch_req_kind <= lane_srch_req_kind;
    srch_req_tag <= lane_srch_req_tag;
    srch_req_key <= lane_srch_req_key;
    srch_req_flood <= lane_srch_req_flood;
    srch_req_src_kind <= lane_srch_req_src_kind;
    srch_req_src_addr <= lane_srch_req_src_addr;
  end

  // search credits and responses land in registers
  logic [LANES_PER_SLICE-1:0]            srch_req_credit_q;
  logic [LANES_PER_SLICE-1:0]            srch_rsp_valid_q;
  logic [LANES_PER_SLICE-1:0]            srch_rsp_kind_q;
  logic [LANES_PER_SLICE*TAG_BITS-1:0]   srch_rsp_tag_q;
  logic [LANES_PER_SLICE-1:0]            srch_rsp_drop_q;
  logic [LANES_PER_SLICE-1:0]            srch_rsp_ep_kind_q;
  logic [LANES_PER_SLICE*ADDR_BITS-1:0]  srch_rsp_ep_addr_q;
  logic [LANES_PER_SLICE*MAC_BITS-1:0]   srch_rsp_ep_nexthop_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      srch_req_credit_q <= '0;
      srch_rsp_valid_q <= '0;
    end else begin
      srch_req_credit_q <= srch_req_credit;
      srch_rsp_valid_q <= srch_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    srch_rsp_kind_q <= srch_rsp_kind;
    srch_rsp_tag_q <= srch_rsp_tag;
    srch_rsp_drop_q <= srch_rsp_drop;
    srch_rsp_ep_kind_q <= srch_rsp_ep_kind;
    srch_rsp_ep_addr_q <= srch_rsp_ep_addr;
    srch_rsp_ep_nexthop_q <= srch_rsp_ep_nexthop;
  end

  // configuration commands from lane 0
  always_ff @(posedge clk) begin
    if (!reset_n)
      cfg_req_valid <= 1'b0;
    else
      cfg_req_valid <= lane_cfg_req_valid[0];
  end

  always_ff @(posedge clk) begin
    cfg_req_opcode <= lane_cfg_req_opcode[7:0];
    cfg_req_target <= lane_cfg_req_target[7:0];
    cfg_req_index <= lane_cfg_req_index[15:0];
    cfg_req_seq <= lane_cfg_req_seq[15:0];
    cfg_req_data <= lane_cfg_req_data[ROW_BITS-1:0];
  end

  logic                cfg_rsp_valid_q;
  logic [7:0]          cfg_rsp_status_q;
  logic [ROW_BITS-1:0] cfg_rsp_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      cfg_rsp_valid_q <= 1'b0;
    else
      cfg_rsp_valid_q <= cfg_rsp_valid;
  end

  always_ff @(posedge clk) begin
    cfg_rsp_status_q <= cfg_rsp_status;
    cfg_rsp_data_q <= cfg_rsp_data;
  end

  // map and register commands, held until the answer
  logic                     map_wr_valid_q;
  logic                     map_wr_read_q;
  logic [1:0]               map_wr_target_q;
  logic [9:0]               map_wr_index_q;
  logic [MAP_DATA_BITS-1:0] map_wr_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      map_wr_valid_q <= 1'b0;
    else
      map_wr_valid_q <= map_wr_valid;
  end

  always_ff @(posedge clk) begin
    if (map_wr_valid) begin
      map_wr_read_q <= map_wr_read;
      map_wr_target_q <= map_wr_target;
      map_wr_index_q <= map_wr_index;
      map_wr_data_q <= map_wr_data;
    end
  end

  // map unit
  logic                                init_done;
  logic [LANES_PER_SLICE-1:0]          map_req_valid;
  logic [LANES_PER_SLICE-1:0]          map_req_table;
  logic [LANES_PER_SLICE*SID_BITS-1:0] map_req_key;
  logic [LANES_PER_SLICE-1:0]          map_req_grant;
  logic [LANES_PER_SLICE-1:0]          map_rsp_valid;
  logic                                map_rsp_hit;
  logic [SID_BITS-1:0]                 map_rsp_value;
  logic [EP_ID_BITS-1:0]               map_rsp_flood;
  logic                                command_start;
  logic                                command_done;
  logic [MAP_DATA_BITS-1:0]            command_read_data;

  lofa_map u_map (
    .clk               (clk),
    .rst_n             (reset_n),
    .init_done         (init_done),
    .lookup_valid      (map_req_valid),
    .lookup_table      (map_req_table),
    .lookup_key        (map_req_key),
    .lookup_grant      (map_req_grant),
    .result_valid      (map_rsp_valid),
    .result_hit        (map_rsp_hit),
    .result_value      (map_rsp_value),
    .result_flood      (map_rsp_flood),
    .command_valid     (map_wr_valid_q),
    .command_read      (map_wr_read_q),
    .command_target    (map_wr_target_q),
    .command_index     (map_wr_index_q),
    .command_data      (map_wr_data_q),
    .command_start     (command_start),
    .command_done      (command_done),
    .command_read_data (command_read_data)
  );

  // slice registers
  logic [31:0]         vtep_ip;
  logic [MAC_BITS-1:0] router_mac;
  logic [MAC_BITS-1:0] local_bmac;
  logic [11:0]         bvid;
  logic                register_index_valid;
  logic                register_write;

  assign register_index_valid = map_wr_index_q[9:2] == '0;
  assign register_write = command_start && !map_wr_read_q && map_wr_target_q == SLICE_REG && register_index_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vtep_ip <= '0;
      router_mac <= '0;
      local_bmac <= '0;
      bvid <= '0;
    end else if (register_write) begin
      case (map_wr_index_q[1:0])
        2'd0: vtep_ip <= map_wr_data_q[31:0];
        2'd1: router_mac <= map_wr_data_q[MAC_BITS-1:0];
        2'd2: local_bmac <= map_wr_data_q[MAC_BITS-1:0];
        default: bvid <= map_wr_data_q[11:0];
      endcase
    end
  end

  // lanes
  logic [LANES_PER_SLICE*8-1:0]  count_event;
  logic [LANES_PER_SLICE*32-1:0] lane_count;

  for (genvar l = 0; l < LANES_PER_SLICE; l++) begin : g_lane
    lofa_lane u_lane (
      .clk                 (clk),
      .rst_n               (reset_n),
      .init_done           (init_done),
      .cfg_lane_en         (l == 0 ? cfg_lane_en : 1'b0),
      .rx_valid            (rx_valid[l]),
      .rx_sop              (rx_sop[l]),
      .rx_eop              (rx_eop[l]),
      .rx_empty            (rx_empty[l * EMPTY_BITS +: EMPTY_BITS]),
      .rx_data             (rx_data[l * BEAT_BITS +: BEAT_BITS]),
      .rx_ready            (rx_ready[l]),
      .tx_valid            (tx_valid[l]),
      .tx_sop              (tx_sop[l]),
      .tx_eop              (tx_eop[l]),
      .tx_empty            (tx_empty[l * EMPTY_BITS +: EMPTY_BITS]),
      .tx_data             (tx_data[l * BEAT_BITS +: BEAT_BITS]),
      .tx_ready            (tx_ready[l]),
      .map_req_valid       (map_req_valid[l]),
      .map_req_table       (map_req_table[l]),
      .map_req_key         (map_req_key[l * SID_BITS +: SID_BITS]),
      .map_req_grant       (map_req_grant[l]),
      .map_rsp_valid       (map_rsp_valid[l]),
      .map_rsp_hit         (map_rsp_hit),
      .map_rsp_value       (map_rsp_value),
      .map_rsp_flood       (map_rsp_flood),
      .srch_req_valid      (lane_srch_req_valid[l]),
      .srch_req_kind       (lane_srch_req_kind[l]),
      .srch_req_tag        (lane_srch_req_tag[l * TAG_BITS +: TAG_BITS]),
      .srch_req_key        (lane_srch_req_key[l * KEY_BITS +: KEY_BITS]),
      .srch_req_flood      (lane_srch_req_flood[l * EP_ID_BITS +: EP_ID_BITS]),
      .srch_req_src_kind   (lane_srch_req_src_kind[l]),
      .srch_req_src_addr   (lane_srch_req_src_addr[l * ADDR_BITS +: ADDR_BITS]),
      .srch_req_credit     (srch_req_credit_q[l]),
      .srch_rsp_valid      (srch_rsp_valid_q[l]),
      .srch_rsp_kind       (srch_rsp_kind_q[l]),
      .srch_rsp_tag        (srch_rsp_tag_q[l * TAG_BITS +: TAG_BITS]),
      .srch_rsp_drop       (srch_rsp_drop_q[l]),
      .srch_rsp_ep_kind    (srch_rsp_ep_kind_q[l]),
      .srch_rsp_ep_addr    (srch_rsp_ep_addr_q[l * ADDR_BITS +: ADDR_BITS]),
      .srch_rsp_ep_nexthop (srch_rsp_ep_nexthop_q[l * MAC_BITS +: MAC_BITS]),
      .cfg_req_valid       (lane_cfg_req_valid[l]),
      .cfg_req_opcode      (lane_cfg_req_opcode[l * 8 +: 8]),
      .cfg_req_target      (lane_cfg_req_target[l * 8 +: 8]),
      .cfg_req_index       (lane_cfg_req_index[l * 16 +: 16]),
      .cfg_req_seq         (lane_cfg_req_seq[l * 16 +: 16]),
      .cfg_req_data        (lane_cfg_req_data[l * ROW_BITS +: ROW_BITS]),
      .cfg_rsp_valid       (l == 0 ? cfg_rsp_valid_q : 1'b0),
      .cfg_rsp_status      (l == 0 ? cfg_rsp_status_q : 8'd0),
      .cfg_rsp_data        (l == 0 ? cfg_rsp_data_q : {ROW_BITS{1'b0}}),
      .reg_vtep_ip         (vtep_ip),
      .reg_router_mac      (router_mac),
      .reg_bmac            (local_bmac),
      .reg_bvid            (bvid),
      .count_event         (count_event[l * 8 +: 8]),
      .test_enable         (scan_en)
    );

    lofa_lane_counters u_counters (
      .clk         (clk),
      .rst_n       (reset_n),
      .count_event (count_event[l * 8 +: 8]),
      .select      (map_wr_index_q[2:0]),
      .count       (lane_count[l * 32 +: 32])
    );
  end

  // register and counter reads, taken when the command starts
  logic [MAC_BITS-1:0] register_value;
  logic [31:0]         counter_value;
  logic [MAC_BITS-1:0] local_read_data;

  always_comb begin
    case (map_wr_index_q[1:0])
      2'd0: register_value = MAC_BITS'(vtep_ip);
      2'd1: register_value = router_mac;
      2'd2: register_value = local_bmac;
      default: register_value = MAC_BITS'(bvid);
    endcase
  end

  // index[5:3] names a lane of the block; each slice answers for its own lane of that number
  always_comb begin
    counter_value = '0;
    for (int l = 0; l < LANES_PER_SLICE; l++) begin
      if (32'(map_wr_index_q[5:3]) % LANES_PER_SLICE == l)
        counter_value = lane_count[l * 32 +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (command_start) begin
      if (map_wr_read_q && map_wr_target_q == SLICE_REG && register_index_valid)
        local_read_data <= register_value;
      else if (map_wr_read_q && map_wr_target_q == SLICE_COUNTER && map_wr_index_q[9:6] == '0)
        local_read_data <= MAC_BITS'(counter_value);
      else
        local_read_data <= '0;
    end
  end

  // answer to the top
  always_ff @(posedge clk) begin
    if (!reset_n)
      map_rd_valid <= 1'b0;
    else
      map_rd_valid <= command_done;
  end

  always_ff @(posedge clk) begin
    if (command_done)
      map_rd_data <= command_read_data | MAP_DATA_BITS'(local_read_data);
  end

  // scan chains are stitched after synthesis; test_mode has no use in the logic
  assign scan_out = '0;

endmodule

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
  input  logic                   srch_rsp_drop,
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

  // receive register
  logic                  in_valid;
  logic                  in_sop;
  logic                  in_eop;
  logic [EMPTY_BITS-1:0] in_empty;
  logic [BEAT_BITS-1:0]  in_data;
  logic                  accept;

  assign accept = rx_valid && rx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  always_ff @(posedge clk) begin
    in_sop <= rx_sop;
    in_eop <= rx_eop;
    in_empty <= rx_empty;
    in_data <= rx_data;
  end

  // parser
  logic                  beat_valid;
  logic                  beat_sop;
  logic [BEAT_BITS-1:0]  beat_data;
  logic                  beat_config;
  logic                  write_valid;
  logic                  write_eop;
  logic [EMPTY_BITS-1:0] write_empty;
  logic                  frame_new;
  logic                  frame_pbb;
  logic [SID_BITS-1:0]   frame_sid;
  logic [MAC_BITS-1:0]   frame_cda;
  logic [MAC_BITS-1:0]   frame_csa;
  logic [ADDR_BITS-1:0]  frame_src;
  logic                  frame_end;
  logic                  frame_single;
  logic                  frame_long;
  logic [10:0]           frame_length;
  logic                  event_rx;
  logic                  event_kind;
  logic                  event_runt;
  logic                  event_ipv4;

  lofa_lane_parser u_parser (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_lane_en  (cfg_lane_en),
    .in_valid     (in_valid),
    .in_sop       (in_sop),
    .in_eop       (in_eop),
    .in_empty     (in_empty),
    .in_data      (in_data),
    .beat_valid   (beat_valid),
    .beat_sop     (beat_sop),
    .beat_data    (beat_data),
    .beat_config  (beat_config),
    .write_valid  (write_valid),
    .write_eop    (write_eop),
    .write_empty  (write_empty),
    .frame_new    (frame_new),
    .frame_pbb    (frame_pbb),
    .frame_sid    (frame_sid),
    .frame_cda    (frame_cda),
    .frame_csa    (frame_csa),
    .frame_src    (frame_src),
    .frame_end    (frame_end),
    .frame_single (frame_single),
    .frame_long   (frame_long),
    .frame_length (frame_length),
    .event_rx     (event_rx),
    .event_kind   (event_kind),
    .event_runt   (event_runt),
    .event_ipv4   (event_ipv4)
  );

  // lookups and release
  logic                  build_valid;
  logic [MAC_BITS-1:0]   build_mac;
  logic [31:0]           build_ip;
  logic [SID_BITS-1:0]   build_sid;
  logic [10:0]           build_length;
  logic                  build_ready;
  logic                  read_done;
  logic                  verdict_valid;
  logic                  verdict_drop;
  logic                  verdict_pbb;
  logic [3:0]            slots_used;
  logic [4:0]            tags_used;
  logic                  event_long;
  logic                  event_no_map;
  logic                  event_endpoint;

  lofa_lane_lookup u_lookup (
    .clk                 (clk),
    .rst_n               (rst_n),
    .frame_new           (frame_new),
    .frame_pbb           (frame_pbb),
    .frame_sid           (frame_sid),
    .frame_cda           (frame_cda),
    .frame_csa           (frame_csa),
    .frame_src           (frame_src),
    .frame_end           (frame_end),
    .frame_single        (frame_single),
    .frame_long          (frame_long),
    .frame_length        (frame_length),
    .map_req_valid       (map_req_valid),
    .map_req_table       (map_req_table),
    .map_req_key         (map_req_key),
    .map_req_grant       (map_req_grant),
    .map_rsp_valid       (map_rsp_valid),
    .map_rsp_hit         (map_rsp_hit),
    .map_rsp_value       (map_rsp_value),
    .map_rsp_flood       (map_rsp_flood),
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
    .build_valid         (build_valid),
    .build_mac           (build_mac),
    .build_ip            (build_ip),
    .build_sid           (build_sid),
    .build_length        (build_length),
    .build_ready         (build_ready),
    .read_done           (read_done),
    .read_verdict_valid  (verdict_valid),
    .read_verdict_drop   (verdict_drop),
    .read_pbb            (verdict_pbb),
    .slots_used          (slots_used),
    .tags_used           (tags_used),
    .event_long          (event_long),
    .event_no_map        (event_no_map),
    .event_endpoint      (event_endpoint)
  );

  // header builder
  logic                  header_valid;
  logic [MAC_BITS-1:0]   header_mac;
  logic [31:0]           header_ip;
  logic [SID_BITS-1:0]   header_sid;
  logic [10:0]           header_total_length;
  logic [10:0]           header_udp_length;
  logic [15:0]           header_checksum;
  logic [31:0]           header_vtep_ip;
  logic                  header_pop;

  lofa_lane_header u_header (
    .clk               (clk),
    .rst_n             (rst_n),
    .build_valid       (build_valid),
    .build_mac         (build_mac),
    .build_ip          (build_ip),
    .build_sid         (build_sid),
    .build_length      (build_length),
    .build_ready       (build_ready),
    .reg_vtep_ip       (reg_vtep_ip),
    .head_valid        (header_valid),
    .head_mac          (header_mac),
    .head_ip           (header_ip),
    .head_sid          (header_sid),
    .head_total_length (header_total_length),
    .head_udp_length   (header_udp_length),
    .head_checksum     (header_checksum),
    .head_vtep_ip      (header_vtep_ip),
    .head_pop          (header_pop)
  );

  // byte shifter stage 1 in front of the delay FIFO
  logic                  word_valid;
  logic                  word_eop;
  logic [EMPTY_BITS-1:0] word_empty;
  logic [BEAT_BITS-1:0]  word_data;
  logic                  word_reserved;

  // delay FIFO
  // The FIFO holds 48 words rather than 32, because frames that grow and frames that shrink by
  // 28 bytes make the backlog wander with their mix, on top of a whole PBB frame and the lookup
  // time. At 32 words a lane keeps full rate only for frames of one kind.
  localparam int FIFO_DEPTH = 48;

  logic [6:0]            fifo_used;
  logic                  fifo_leaving;
  logic                  read_valid;
  logic                  read_sop;
  logic                  read_eop;
  logic [EMPTY_BITS-1:0] read_empty;
  logic [BEAT_BITS-1:0]  read_data;
  logic                  read_pbb;
  logic                  read_take;

  lofa_lane_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .write_valid   (word_valid),
    .write_eop     (word_eop),
    .write_empty   (word_empty),
    .write_data    (word_data),
    .used          (fifo_used),
    .leaving       (fifo_leaving),
    .verdict_valid (verdict_valid),
    .verdict_drop  (verdict_drop),
    .verdict_pbb   (verdict_pbb),
    .frame_done    (read_done),
    .read_valid    (read_valid),
    .read_sop      (read_sop),
    .read_eop      (read_eop),
    .read_empty    (read_empty),
    .read_data     (read_data),
    .read_pbb      (read_pbb),
    .read_take     (read_take)
  );

  // configuration commands
  logic                  reply_valid;
  logic [BEAT_BITS-1:0]  reply_data;
  logic                  reply_taken;

  lofa_lane_config u_config (
    .clk               (clk),
    .rst_n             (rst_n),
    .command_valid     (beat_config),
    .command_addresses (beat_data[BEAT_BITS-1 -: 96]),
    .command_fields    (beat_data[BEAT_BITS-1-8*14 -: 176]),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_opcode    (cfg_req_opcode),
    .cfg_req_target    (cfg_req_target),
    .cfg_req_index     (cfg_req_index),
    .cfg_req_seq       (cfg_req_seq),
    .cfg_req_data      (cfg_req_data),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_status    (cfg_rsp_status),
    .cfg_rsp_data      (cfg_rsp_data),
    .reply_valid       (reply_valid),
    .reply_data        (reply_data),
    .reply_taken       (reply_taken)
  );

  // byte shifter and transmit register
  logic                  sent_frame;
  logic                  sent_reply;

  lofa_lane_shifter u_shifter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .beat_take           (write_valid),
    .beat_sop            (beat_sop),
    .beat_eop            (write_eop),
    .beat_empty          (write_empty),
    .beat_data           (beat_data),
    .beat_pbb            (frame_pbb),
    .word_valid          (word_valid),
    .word_eop            (word_eop),
    .word_empty          (word_empty),
    .word_data           (word_data),
    .word_reserved       (word_reserved),
    .in_valid            (read_valid),
    .in_sop              (read_sop),
    .in_eop              (read_eop),
    .in_empty            (read_empty),
    .in_data             (read_data),
    .in_pbb              (read_pbb),
    .in_take             (read_take),
    .header_valid        (header_valid),
    .header_mac          (header_mac),
    .header_ip           (header_ip),
    .header_sid          (header_sid),
    .header_total_length (header_total_length),
    .header_udp_length   (header_udp_length),
    .header_checksum     (header_checksum),
    .header_vtep_ip      (header_vtep_ip),
    .header_pop          (header_pop),
    .reg_router_mac      (reg_router_mac),
    .reg_bmac            (reg_bmac),
    .reg_bvid            (reg_bvid),
    .reply_valid         (reply_valid),
    .reply_data          (reply_data),
    .reply_taken         (reply_taken),
    .tx_valid            (tx_valid),
    .tx_sop              (tx_sop),
    .tx_eop              (tx_eop),
    .tx_empty            (tx_empty),
    .tx_data             (tx_data),
    .tx_ready            (tx_ready),
    .sent_frame          (sent_frame),
    .sent_reply          (sent_reply)
  );

  // receive flow control
  // The ready register leaves room for the beat that may be taken in this cycle, and counts the
  // word that leaves the FIFO in this cycle as gone. A frame may start only with a free slot and
  // tag. The configuration lane starts no frame while a command is outstanding, which holds a
  // second command back until the reply has left.
  logic       in_frame;
  logic       in_frame_next;
  logic       config_sop;
  logic       config_hold;
  logic [6:0] beats_used;
  logic [6:0] beats_held;
  logic       space;
  logic [1:0] sops_pending;
  logic       sop_now;
  logic [4:0] slot_demand;
  logic [5:0] tag_demand;
  logic       room;

  assign in_frame_next = accept ? !rx_eop : in_frame;
  assign config_sop = accept && rx_sop && cfg_lane_en && rx_data[BEAT_BITS-1-8*12 -: 16] == ETHERTYPE_CONFIG;
  assign beats_used = 7'(fifo_used) + 7'(in_valid) + 7'(beat_valid) + 7'(word_reserved);
  assign beats_held = beats_used + 7'(rx_ready);
  assign space = beats_held < 7'(FIFO_DEPTH) || (fifo_leaving && beats_held == 7'(FIFO_DEPTH));
  assign sops_pending = 2'(in_valid && in_sop) + 2'(beat_valid && beat_sop);
  assign sop_now = rx_ready && !in_frame;
  assign slot_demand = 5'(slots_used) + 5'(sops_pending) + 5'(sop_now);
  assign tag_demand = 6'(tags_used) + 6'(sops_pending) + 6'(sop_now);
  assign room = slot_demand < 5'd8 && tag_demand < 6'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      config_hold <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      config_hold <= config_sop || (config_hold && !sent_reply);
      rx_ready <= init_done && space
                  && (in_frame_next || (room && !config_hold && !config_sop));
    end
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (!rst_n)
      count_event <= '0;
    else
      count_event <= {event_endpoint, event_no_map, event_ipv4, event_long,
                      event_runt, event_kind, sent_frame, event_rx};
  end

endmodule

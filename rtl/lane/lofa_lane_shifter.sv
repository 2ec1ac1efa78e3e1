module lofa_lane_shifter
  import lofa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // kept beats at the write stage
  input  logic                  beat_take,
  input  logic                  beat_sop,
  input  logic                  beat_eop,
  input  logic [EMPTY_BITS-1:0] beat_empty,
  input  logic [BEAT_BITS-1:0]  beat_data,
  input  logic                  beat_pbb,

  // stripped words into the delay FIFO
  output logic                  word_valid,
  output logic                  word_eop,
  output logic [EMPTY_BITS-1:0] word_empty,
  output logic [BEAT_BITS-1:0]  word_data,
  output logic                  word_reserved,

  // stripped words from the delay FIFO
  input  logic                  in_valid,
  input  logic                  in_sop,
  input  logic                  in_eop,
  input  logic [EMPTY_BITS-1:0] in_empty,
  input  logic [BEAT_BITS-1:0]  in_data,
  input  logic                  in_pbb,
  output logic                  in_take,

  // header of the next frame
  input  logic                  header_valid,
  input  logic [MAC_BITS-1:0]   header_mac,
  input  logic [31:0]           header_ip,
  input  logic [SID_BITS-1:0]   header_sid,
  input  logic [10:0]           header_total_length,
  input  logic [10:0]           header_udp_length,
  input  logic [15:0]           header_checksum,
  input  logic [31:0]           header_vtep_ip,
  output logic                  header_pop,

  input  logic [MAC_BITS-1:0]   reg_router_mac,
  input  logic [MAC_BITS-1:0]   reg_bmac,
  input  logic [11:0]           reg_bvid,

  // configuration reply
  input  logic                  reply_valid,
  input  logic [BEAT_BITS-1:0]  reply_data,
  output logic                  reply_taken,

  // transmit port
  output logic                  tx_valid,
  output logic                  tx_sop,
  output logic                  tx_eop,
  output logic [EMPTY_BITS-1:0] tx_empty,
  output logic [BEAT_BITS-1:0]  tx_data,
  input  logic                  tx_ready,
  output logic                  sent_frame,
  output logic                  sent_reply
);

  localparam int STRIP_CARRY_BITS = 8 * (BEAT_BYTES - PBB_HEADER_BYTES);
  localparam int INSERT_CARRY_BITS = 8 * VXLAN_HEADER_BYTES;
  localparam int PBB_BITS = 8 * PBB_HEADER_BYTES;
  localparam int VXLAN_BITS = 8 * VXLAN_HEADER_BYTES;

  // stage 1: strip the old header, in front of the delay FIFO
  // Beat 0 only loads the carry here, where the receive port sets the pace, so the read side
  // spends exactly one cycle on each beat that it sends and keeps up with the transmit port.
  // the carry holds bytes 22 to 63 of the last beat, of which a VXLAN frame uses the last 14
  logic [STRIP_CARRY_BITS-1:0] strip_carry;
  logic                        strip_pbb;
  logic                        strip_open;
  logic                        strip_flush;
  logic [EMPTY_BITS-1:0]       strip_flush_empty;

  logic                        strip_kind;
  logic                        strip_over;
  logic                        strip_end;

  // the frame's kind, taken from the parser with beat 0
  assign strip_kind = beat_sop ? beat_pbb : strip_pbb;

  // the last beat's bytes run past the stripped word
  assign strip_over = strip_kind ? beat_empty < 6'd42 : beat_empty < 6'd14;
  assign strip_end = beat_eop && !strip_over;

  // A flush falls in the cycle after an end beat, when the write stage holds nothing or the next
  // frame's beat 0, which writes no word, so the FIFO takes one word a cycle at most.
  assign word_valid = strip_flush || (beat_take && !beat_sop);
  assign word_eop = strip_flush || strip_end;
  assign word_data = strip_pbb ? {strip_carry, beat_data[BEAT_BITS-1 -: PBB_BITS]}
                               : {strip_carry[8*14-1:0], beat_data[BEAT_BITS-1 -: VXLAN_BITS]};

  always_comb begin
    if (strip_flush)
      word_empty = strip_flush_empty;
    else if (strip_end)
      word_empty = strip_pbb ? beat_empty - 6'd42 : beat_empty - 6'd14;
    else
      word_empty = '0;
  end

  // An open frame has written one word fewer than it has taken beats, and its end may still write
  // that word, so the receive port counts it as held.
  assign word_reserved = strip_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_open <= 1'b0;
      strip_flush <= 1'b0;
      strip_pbb <= 1'b0;
    end else begin
      if (beat_take && beat_sop)
        strip_open <= 1'b1;
      else if (strip_flush || (beat_take && strip_end))
        strip_open <= 1'b0;
      strip_flush <= beat_take && beat_eop && (beat_sop || strip_over);
      if (beat_take && beat_sop)
        strip_pbb <= beat_pbb;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      strip_carry <= beat_data[STRIP_CARRY_BITS-1:0];
      strip_flush_empty <= strip_kind ? beat_empty + 6'd22 : beat_empty + 6'd50;
    end
  end

  // stage 2: insert the new header behind the delay FIFO, registered in the transmit register
  // the carry holds bytes 14 to 63 of the last stripped word, of which a PBB frame uses the last 22
  logic [INSERT_CARRY_BITS-1:0] insert_carry;
  logic                         insert_pbb;
  logic                         insert_flush;
  logic [EMPTY_BITS-1:0]        insert_flush_empty;
  logic                         insert_in_frame;

  logic                         skid_valid;
  logic                         out_ready;
  logic                         reply_go;
  logic                         flush_fire;
  logic                         reply_fire;
  logic                         insert_fire;
  logic                         insert_over;
  logic                         frame_sop;
  logic                         frame_kind;

  assign out_ready = !skid_valid;
  assign reply_go = reply_valid && !insert_in_frame;
  assign in_take = in_valid && out_ready && !insert_flush && !reply_go && (!in_sop || header_valid);
  assign flush_fire = insert_flush && out_ready;
  assign reply_fire = reply_go && out_ready;
  assign insert_fire = in_take || flush_fire || reply_fire;
  assign header_pop = in_take && in_sop;
  assign reply_taken = reply_fire;

  assign insert_over = in_pbb ? in_empty < 6'd50 : in_empty < 6'd22;
  assign frame_sop = in_sop && !insert_flush;
  assign frame_kind = insert_flush ? insert_pbb : in_pbb;

  // flow hash over the inner C-DA, C-SA and EtherType, bytes past a short frame's end included
  logic [15:0] flow_hash;

  always_comb begin
    flow_hash = '0;
    for (int i = 0; i < 7; i++)
      flow_hash = flow_hash ^ in_data[BEAT_BITS-1-16*i -: 16];
  end

  // new headers
  logic [PBB_BITS-1:0]   pbb_header;
  logic [VXLAN_BITS-1:0] vxlan_header;

  assign pbb_header = {
    header_mac,
    reg_bmac,
    ETHERTYPE_BTAG,
    4'h0,
    reg_bvid,
    ETHERTYPE_ITAG,
    8'h00,
    header_sid
  };

  assign vxlan_header = {
    header_mac,
    reg_router_mac,
    ETHERTYPE_IPV4,
    8'h45,
    8'h00,
    5'd0,
    header_total_length,
    16'h0000,
    16'h4000,
    8'd64,
    8'd17,
    header_checksum,
    header_vtep_ip,
    header_ip,
    2'b11,
    flow_hash[13:0],
    VXLAN_UDP_PORT,
    5'd0,
    header_udp_length,
    16'h0000,
    8'h08,
    24'h000000,
    header_sid,
    8'h00
  };

  // output beat
  logic [PBB_BITS-1:0]   pbb_lead;
  logic [VXLAN_BITS-1:0] vxlan_lead;
  logic [BEAT_BITS-1:0]  insert_data;
  logic                  insert_sop;
  logic                  insert_eop;
  logic [EMPTY_BITS-1:0] insert_empty;

  assign pbb_lead = frame_sop ? pbb_header : insert_carry[PBB_BITS-1:0];
  assign vxlan_lead = frame_sop ? vxlan_header : insert_carry;

  always_comb begin
    if (reply_go)
      insert_data = reply_data;
    else if (frame_kind)
      insert_data = {vxlan_lead, in_data[BEAT_BITS-1 -: BEAT_BITS-VXLAN_BITS]};
    else
      insert_data = {pbb_lead, in_data[BEAT_BITS-1 -: BEAT_BITS-PBB_BITS]};
  end

  assign insert_sop = reply_go || frame_sop;
  assign insert_eop = reply_go || insert_flush || (in_eop && !insert_over);

  always_comb begin
    if (insert_flush)
      insert_empty = insert_flush_empty;
    else if (!reply_go && in_eop && !insert_over)
      insert_empty = in_pbb ? in_empty - 6'd50 : in_empty - 6'd22;
    else
      insert_empty = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_flush <= 1'b0;
      insert_in_frame <= 1'b0;
      insert_pbb <= 1'b0;
    end else begin
      if (in_take) begin
        insert_flush <= in_eop && insert_over;
        insert_pbb <= in_pbb;
      end else if (flush_fire) begin
        insert_flush <= 1'b0;
      end
      if (in_take || flush_fire)
        insert_in_frame <= !insert_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      insert_carry <= in_data[INSERT_CARRY_BITS-1:0];
      insert_flush_empty <= in_pbb ? in_empty + 6'd14 : in_empty + 6'd42;
    end
  end

  // transmit register and skid entry, both loaded by tx_ready directly
  localparam int TX_BITS = 3 + EMPTY_BITS + BEAT_BITS;

  logic [TX_BITS-1:0] insert_word;
  logic [TX_BITS-1:0] skid_word;
  logic [TX_BITS-1:0] next_word;
  logic               tx_reply;
  logic               main_load;

  assign insert_word = {reply_go, insert_sop, insert_eop, insert_empty, insert_data};
  assign next_word = skid_valid ? skid_word : insert_word;
  assign main_load = tx_ready || !tx_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_reply <= 1'b0;
      tx_sop <= 1'b0;
      tx_eop <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_load)
        tx_valid <= skid_valid || insert_fire;
      if (main_load && (skid_valid || insert_fire))
        {tx_reply, tx_sop, tx_eop} <= next_word[TX_BITS-1 -: 3];
      if (skid_valid)
        skid_valid <= !main_load;
      else
        skid_valid <= insert_fire && !main_load;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load)
      {tx_empty, tx_data} <= next_word[EMPTY_BITS+BEAT_BITS-1:0];
    if (!skid_valid)
      skid_word <= insert_word;
  end

  assign sent_frame = tx_valid && tx_ready && tx_eop && !tx_reply;
  assign sent_reply = tx_valid && tx_ready && tx_reply;

endmodule

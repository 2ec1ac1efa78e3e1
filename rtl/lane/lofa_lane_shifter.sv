module lofa_lane_shifter
  import lofa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // beats from the delay FIFO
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

  // stage 1: strip the old header
  // the carry holds bytes 22 to 63 of the last beat, of which a VXLAN frame uses the last 14
  logic [STRIP_CARRY_BITS-1:0] strip_carry;
  logic                        strip_pbb;
  logic                        strip_full;
  logic                        strip_flush;
  logic                        strip_first;
  logic [EMPTY_BITS-1:0]       strip_flush_empty;

  logic                        stage1_valid;
  logic                        stage1_sop;
  logic                        stage1_eop;
  logic [EMPTY_BITS-1:0]       stage1_empty;
  logic [BEAT_BITS-1:0]        stage1_data;
  logic                        stage1_pbb;
  logic                        stage1_take;

  logic                        stage1_free;
  logic                        strip_fire;
  logic                        strip_over;
  logic                        strip_last;
  logic                        take_pbb;
  logic [BEAT_BITS-1:0]        strip_data;
  logic [EMPTY_BITS-1:0]       strip_empty;

  assign stage1_free = !stage1_valid || stage1_take;
  assign strip_fire = stage1_free && (strip_flush || (strip_full && in_valid));
  assign in_take = in_valid && (strip_full ? stage1_free : in_sop && (!strip_flush || stage1_free));

  // the last beat's bytes run past the stripped beat
  assign strip_over = strip_pbb ? in_empty < 6'd42 : in_empty < 6'd14;
  assign strip_last = strip_flush || (in_eop && !strip_over);
  assign take_pbb = strip_full ? strip_pbb : in_pbb;

  assign strip_data = strip_pbb ? {strip_carry, in_data[BEAT_BITS-1 -: PBB_BITS]}
                                : {strip_carry[8*14-1:0], in_data[BEAT_BITS-1 -: VXLAN_BITS]};

  always_comb begin
    if (strip_flush)
      strip_empty = strip_flush_empty;
    else if (in_eop && !strip_over)
      strip_empty = strip_pbb ? in_empty - 6'd42 : in_empty - 6'd14;
    else
      strip_empty = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_full <= 1'b0;
      strip_flush <= 1'b0;
      strip_first <= 1'b0;
      strip_pbb <= 1'b0;
      stage1_valid <= 1'b0;
    end else begin
      if (in_take) begin
        strip_full <= !in_eop;
        strip_flush <= in_eop && (!strip_full || strip_over);
      end else if (strip_fire) begin
        strip_flush <= 1'b0;
      end
      if (in_take && !strip_full) begin
        strip_first <= 1'b1;
        strip_pbb <= in_pbb;
      end else if (strip_fire) begin
        strip_first <= 1'b0;
      end
      stage1_valid <= strip_fire || (stage1_valid && !stage1_take);
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      strip_carry <= in_data[STRIP_CARRY_BITS-1:0];
      strip_flush_empty <= take_pbb ? in_empty + 6'd22 : in_empty + 6'd50;
    end
    if (strip_fire) begin
      stage1_sop <= strip_first;
      stage1_eop <= strip_last;
      stage1_empty <= strip_empty;
      stage1_data <= strip_data;
      stage1_pbb <= strip_pbb;
    end
  end

  // stage 2: insert the new header, registered in the transmit register
  // the carry holds bytes 14 to 63 of the last stripped beat, of which a PBB frame uses the last 22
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
  assign stage1_take = stage1_valid && out_ready && !insert_flush && !reply_go && (!stage1_sop || header_valid);
  assign flush_fire = insert_flush && out_ready;
  assign reply_fire = reply_go && out_ready;
  assign insert_fire = stage1_take || flush_fire || reply_fire;
  assign header_pop = stage1_take && stage1_sop;
  assign reply_taken = reply_fire;

  assign insert_over = stage1_pbb ? stage1_empty < 6'd50 : stage1_empty < 6'd22;
  assign frame_sop = stage1_sop && !insert_flush;
  assign frame_kind = insert_flush ? insert_pbb : stage1_pbb;

  // flow hash over the inner C-DA, C-SA and EtherType
  // Bytes past the end of a frame shorter than 36 bytes count as zero.
  logic [15:0] flow_hash;
  logic [15:0] last_word;

  assign last_word = stage1_data[BEAT_BITS-1-16*6 -: 16] & {{8{stage1_empty < 6'd52}}, {8{stage1_empty < 6'd51}}};

  always_comb begin
    flow_hash = last_word;
    for (int i = 0; i < 6; i++)
      flow_hash = flow_hash ^ stage1_data[BEAT_BITS-1-16*i -: 16];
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
      insert_data = {vxlan_lead, stage1_data[BEAT_BITS-1 -: BEAT_BITS-VXLAN_BITS]};
    else
      insert_data = {pbb_lead, stage1_data[BEAT_BITS-1 -: BEAT_BITS-PBB_BITS]};
  end

  assign insert_sop = reply_go || frame_sop;
  assign insert_eop = reply_go || insert_flush || (stage1_eop && !insert_over);

  always_comb begin
    if (insert_flush)
      insert_empty = insert_flush_empty;
    else if (!reply_go && stage1_eop && !insert_over)
      insert_empty = stage1_pbb ? stage1_empty - 6'd50 : stage1_empty - 6'd22;
    else
      insert_empty = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_flush <= 1'b0;
      insert_in_frame <= 1'b0;
      insert_pbb <= 1'b0;
    end else begin
      if (stage1_take) begin
        insert_flush <= stage1_eop && insert_over;
        insert_pbb <= stage1_pbb;
      end else if (flush_fire) begin
        insert_flush <= 1'b0;
      end
      if (stage1_take || flush_fire)
        insert_in_frame <= !insert_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_take) begin
      insert_carry <= stage1_data[INSERT_CARRY_BITS-1:0];
      insert_flush_empty <= stage1_pbb ? stage1_empty + 6'd14 : stage1_empty + 6'd42;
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

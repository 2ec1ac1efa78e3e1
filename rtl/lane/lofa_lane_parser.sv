module lofa_lane_parser
  import lofa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_lane_en,

  // receive register
  input  logic                  in_valid,
  input  logic                  in_sop,
  input  logic                  in_eop,
  input  logic [EMPTY_BITS-1:0] in_empty,
  input  logic [BEAT_BITS-1:0]  in_data,

  // beat at the write stage
  output logic                  beat_valid,
  output logic                  beat_sop,
  output logic [BEAT_BITS-1:0]  beat_data,
  output logic                  beat_config,

  // delay FIFO write
  output logic                  write_valid,
  output logic                  write_eop,
  output logic [EMPTY_BITS-1:0] write_empty,

  // frame that passed the parser
  output logic                  frame_new,
  output logic                  frame_pbb,
  output logic [SID_BITS-1:0]   frame_sid,
  output logic [MAC_BITS-1:0]   frame_cda,
  output logic [MAC_BITS-1:0]   frame_csa,
  output logic [ADDR_BITS-1:0]  frame_src,

  // end of a PBB frame, forced at the 26th beat of a long one, with the length less one
  output logic                  frame_end,
  output logic                  frame_single,
  output logic                  frame_long,
  output logic [10:0]           frame_length,

  output logic                  event_rx,
  output logic                  event_kind,
  output logic                  event_runt,
  output logic                  event_ipv4
);

  localparam logic [4:0] LONG_BEAT = 5'd25;

  function automatic logic [7:0] get_byte(input logic [BEAT_BITS-1:0] beat, input int index);
    return beat[BEAT_BITS-1-8*index -: 8];
  endfunction

  function automatic logic [15:0] get_word(input logic [BEAT_BITS-1:0] beat, input int index);
    return beat[BEAT_BITS-1-8*index -: 16];
  endfunction

  // ones' complement carry-save step, carries wrap from bit 15 to bit 0
  function automatic logic [31:0] csa(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, carry[14:0], carry[15]};
  endfunction

  // classification of beat 0
  logic is_config;
  logic is_vxlan;
  logic is_pbb;
  logic is_runt;
  logic header_bad;

  assign is_config = cfg_lane_en && get_word(in_data, 12) == ETHERTYPE_CONFIG;
  assign is_vxlan = get_word(in_data, 12) == ETHERTYPE_IPV4
                    && get_byte(in_data, 23) == 8'd17
                    && get_word(in_data, 36) == VXLAN_UDP_PORT
                    && in_data[BEAT_BITS-1-8*42-4];
  assign is_pbb = get_word(in_data, 12) == ETHERTYPE_BTAG && get_word(in_data, 16) == ETHERTYPE_ITAG;
  assign is_runt = in_eop && (is_pbb ? in_empty > 6'd30 : in_empty > 6'd2);
  assign header_bad = get_byte(in_data, 14) != 8'h45 || (get_word(in_data, 20) & 16'h3FFF) != 16'd0;

  // IPv4 header words 14 to 33 reduced to four here and to two in the write stage
  logic [31:0] level1_a;
  logic [31:0] level1_b;
  logic [31:0] level1_c;
  logic [31:0] level2_a;
  logic [31:0] level2_b;
  logic [31:0] level3;

  assign level1_a = csa(get_word(in_data, 14), get_word(in_data, 16), get_word(in_data, 18));
  assign level1_b = csa(get_word(in_data, 20), get_word(in_data, 22), get_word(in_data, 24));
  assign level1_c = csa(get_word(in_data, 26), get_word(in_data, 28), get_word(in_data, 30));
  assign level2_a = csa(level1_a[31:16], level1_a[15:0], level1_b[31:16]);
  assign level2_b = csa(level1_b[15:0], level1_c[31:16], level1_c[15:0]);
  assign level3 = csa(level2_a[31:16], level2_a[15:0], get_word(in_data, 32));

  // write stage
  logic                  beat_eop;
  logic [EMPTY_BITS-1:0] beat_empty;
  logic                  class_config;
  logic                  class_vxlan;
  logic                  class_pbb;
  logic                  class_runt;
  logic                  class_header_bad;
  logic [63:0]           partial;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    beat_sop <= in_sop;
    beat_eop <= in_eop;
    beat_empty <= in_empty;
    beat_data <= in_data;
    class_config <= is_config;
    class_vxlan <= is_vxlan;
    class_pbb <= is_pbb;
    class_runt <= is_runt;
    class_header_bad <= header_bad;
    partial <= {level3, level2_b};
  end

  // The ten words sum to 0xFFFF in ones' complement exactly when the last two parts add to
  // 0 modulo 0xFFFF, that is when one is the complement of the other or both are all ones.
  logic [31:0] level4;
  logic [31:0] level5;
  logic [15:0] sum_a;
  logic [15:0] sum_b;
  logic        checksum_good;
  logic        ipv4_good;
  logic        keep_new;

  assign level4 = csa(partial[63:48], partial[47:32], partial[31:16]);
  assign level5 = csa(level4[31:16], level4[15:0], partial[15:0]);
  assign sum_a = level5[31:16];
  assign sum_b = level5[15:0];
  assign checksum_good = &(sum_a ^ sum_b) || &(sum_a & sum_b);
  assign ipv4_good = checksum_good && !class_header_bad;
  assign keep_new = !class_runt && (class_pbb || (class_vxlan && ipv4_good));

  // frame state for the beats after beat 0
  logic       keep;
  logic       keep_pbb;
  logic [4:0] beat_count;
  logic       at_limit;
  logic [4:0] beat_index;
  logic       truncate;

  assign beat_index = beat_sop ? 5'd0 : beat_count;
  assign truncate = !beat_sop && keep_pbb && at_limit;

  assign write_valid = beat_valid && (beat_sop ? keep_new : keep);
  assign write_eop = beat_eop || truncate;
  assign write_empty = beat_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep <= 1'b0;
      keep_pbb <= 1'b0;
      beat_count <= '0;
      at_limit <= 1'b0;
    end else if (beat_valid && beat_sop) begin
      keep <= keep_new && !beat_eop;
      keep_pbb <= class_pbb;
      beat_count <= 5'd1;
      at_limit <= 1'b0;
    end else if (write_valid) begin
      keep <= !write_eop;
      beat_count <= beat_count + 5'd1;
      at_limit <= beat_count == LONG_BEAT - 5'd1;
    end
  end

  // same as a written PBB end beat, without the IPv4 checks on its path
  assign frame_end = beat_valid && write_eop && (beat_sop ? class_pbb && !class_runt : keep && keep_pbb);
  assign frame_single = beat_sop;
  assign frame_long = truncate;
  assign frame_length = {beat_index, ~beat_empty};

  // fields of a new frame
  assign frame_new = beat_valid && beat_sop && keep_new;
  assign frame_pbb = class_pbb;

  always_comb begin
    if (class_pbb) begin
      frame_sid = beat_data[BEAT_BITS-1-8*19 -: SID_BITS];
      frame_cda = beat_data[BEAT_BITS-1-8*22 -: MAC_BITS];
      frame_csa = beat_data[BEAT_BITS-1-8*28 -: MAC_BITS];
      frame_src = beat_data[BEAT_BITS-1-8*6 -: ADDR_BITS];
    end else begin
      frame_sid = beat_data[BEAT_BITS-1-8*46 -: SID_BITS];
      frame_cda = beat_data[BEAT_BITS-1-8*50 -: MAC_BITS];
      frame_csa = beat_data[BEAT_BITS-1-8*56 -: MAC_BITS];
      frame_src = {16'd0, beat_data[BEAT_BITS-1-8*26 -: 32]};
    end
  end

  // events, counted once per frame by the first reason
  logic counted;

  assign counted = beat_valid && beat_sop && !class_config;
  assign beat_config = beat_valid && beat_sop && class_config;
  assign event_rx = counted;
  assign event_kind = counted && !class_vxlan && !class_pbb;
  assign event_runt = counted && (class_vxlan || class_pbb) && class_runt;
  assign event_ipv4 = counted && class_vxlan && !class_runt && !ipv4_good;

endmodule

module lofa_lane_header
  import lofa_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // frame released by the lookup, its length less one
  input  logic                build_valid,
  input  logic [MAC_BITS-1:0] build_mac,
  input  logic [31:0]         build_ip,
  input  logic [SID_BITS-1:0] build_sid,
  input  logic [10:0]         build_length,
  output logic                build_ready,

  input  logic [31:0]         reg_vtep_ip,

  // oldest built header
  output logic                head_valid,
  output logic [MAC_BITS-1:0] head_mac,
  output logic [31:0]         head_ip,
  output logic [SID_BITS-1:0] head_sid,
  output logic [10:0]         head_total_length,
  output logic [10:0]         head_udp_length,
  output logic [15:0]         head_checksum,
  output logic [31:0]         head_vtep_ip,
  input  logic                head_pop
);

  // ones' complement carry-save step, carries wrap from bit 15 to bit 0
  function automatic logic [31:0] csa(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, carry[14:0], carry[15]};
  endfunction

  // vtep_ip and its share of the checksum are registered together, so that a header and its
  // checksum always agree. The constant words 0x4500, 0x4000 and 0x4011 and the 15 owed by a
  // length given less one make 0xC520.
  logic [31:0] vtep_ip;
  logic [31:0] vtep_level;
  logic [16:0] vtep_plain;
  logic [15:0] vtep_plus_one;
  logic [15:0] vtep_sum;

  assign vtep_level = csa(16'hC520, reg_vtep_ip[31:16], reg_vtep_ip[15:0]);
  assign vtep_plain = {1'b0, vtep_level[31:16]} + {1'b0, vtep_level[15:0]};
  assign vtep_plus_one = vtep_level[31:16] + vtep_level[15:0] + 16'd1;

  always_ff @(posedge clk) begin
    vtep_ip <= reg_vtep_ip;
    vtep_sum <= vtep_plain[16] ? vtep_plus_one : vtep_plain[15:0];
  end

  // the remaining words reduced to two while the frame is released
  logic [31:0] level1;
  logic [31:0] level2;

  assign level1 = csa({5'd0, build_length}, vtep_sum, build_ip[31:16]);
  assign level2 = csa(level1[31:16], level1[15:0], build_ip[15:0]);

  // stage 1
  logic                stage1_valid;
  logic [MAC_BITS-1:0] stage1_mac;
  logic [31:0]         stage1_ip;
  logic [SID_BITS-1:0] stage1_sid;
  logic [10:0]         stage1_length;
  logic [31:0]         stage1_vtep_ip;
  logic [15:0]         stage1_sum_a;
  logic [15:0]         stage1_sum_b;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= build_valid;
  end

  always_ff @(posedge clk) begin
    if (build_valid) begin
      stage1_mac <= build_mac;
      stage1_ip <= build_ip;
      stage1_sid <= build_sid;
      stage1_length <= build_length;
      stage1_vtep_ip <= vtep_ip;
      stage1_sum_a <= level2[31:16];
      stage1_sum_b <= level2[15:0];
    end
  end

  // checksum, with both end-around candidates formed at once
  logic [16:0] sum_plain;
  logic [15:0] sum_plus_one;
  logic [15:0] checksum;

  assign sum_plain = {1'b0, stage1_sum_a} + {1'b0, stage1_sum_b};
  assign sum_plus_one = stage1_sum_a + stage1_sum_b + 16'd1;
  assign checksum = sum_plain[16] ? ~sum_plus_one : ~sum_plain[15:0];

  // two-entry queue, where a pop moves only the read pointer to stay off the wide registers
  localparam int FIELD_BITS = MAC_BITS + 32 + SID_BITS + 11 + 11 + 32 + 16;

  logic [FIELD_BITS-1:0] entry_fields [2];
  logic [1:0]            entry_valid;
  logic                  write_select;
  logic                  read_select;

  assign head_valid = entry_valid[read_select];
  assign {head_mac, head_ip, head_sid, head_total_length, head_udp_length, head_vtep_ip, head_checksum}
         = entry_fields[read_select];

  // room counts headers in flight, so the queue never overflows
  assign build_ready = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(stage1_valid) < 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_select <= 1'b0;
      read_select <= 1'b0;
    end else begin
      if (stage1_valid) begin
        entry_valid[write_select] <= 1'b1;
        write_select <= !write_select;
      end
      if (head_pop) begin
        entry_valid[read_select] <= 1'b0;
        read_select <= !read_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid)
      entry_fields[write_select] <= {stage1_mac, stage1_ip, stage1_sid, stage1_length + 11'd15,
                                     stage1_length - 11'd5, stage1_vtep_ip, checksum};
  end

endmodule

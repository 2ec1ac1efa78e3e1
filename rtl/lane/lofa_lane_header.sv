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

  // stage 1, sampling vtep_ip once so that the header and its checksum agree
  logic                stage1_valid;
  logic [MAC_BITS-1:0] stage1_mac;
  logic [31:0]         stage1_ip;
  logic [SID_BITS-1:0] stage1_sid;
  logic [10:0]         stage1_length;
  logic [31:0]         stage1_vtep_ip;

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
      stage1_vtep_ip <= reg_vtep_ip;
    end
  end

  // the constant words 0x4500, 0x4000 and 0x4011 and the 15 owed by a length given less one make 0xC520
  logic [31:0] level1_a;
  logic [31:0] level1_b;
  logic [31:0] level2;
  logic [31:0] level3;

  assign level1_a = csa({5'd0, stage1_length}, 16'hC520, stage1_vtep_ip[31:16]);
  assign level1_b = csa(stage1_vtep_ip[15:0], stage1_ip[31:16], stage1_ip[15:0]);
  assign level2 = csa(level1_a[31:16], level1_a[15:0], level1_b[31:16]);
  assign level3 = csa(level2[31:16], level2[15:0], level1_b[15:0]);

  // stage 2: sum candidates
  logic                stage2_valid;
  logic [MAC_BITS-1:0] stage2_mac;
  logic [31:0]         stage2_ip;
  logic [SID_BITS-1:0] stage2_sid;
  logic [10:0]         stage2_total_length;
  logic [10:0]         stage2_udp_length;
  logic [31:0]         stage2_vtep_ip;
  logic [15:0]         stage2_sum_a;
  logic [15:0]         stage2_sum_b;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_mac <= stage1_mac;
      stage2_ip <= stage1_ip;
      stage2_sid <= stage1_sid;
      stage2_total_length <= stage1_length + 11'd15;
      stage2_udp_length <= stage1_length - 11'd5;
      stage2_vtep_ip <= stage1_vtep_ip;
      stage2_sum_a <= level3[31:16];
      stage2_sum_b <= level3[15:0];
    end
  end

  // both end-around candidates are registered, and the pick lands with the entry's valid bit a cycle
  // after the other fields, which keeps the adder's carry out of the queue's write path
  logic [16:0] sum_plain;
  logic [15:0] sum_plus_one;

  assign sum_plain = {1'b0, stage2_sum_a} + {1'b0, stage2_sum_b};
  assign sum_plus_one = stage2_sum_a + stage2_sum_b + 16'd1;

  // stage 3: checksum
  logic        stage3_valid;
  logic        stage3_select;
  logic [16:0] stage3_plain;
  logic [15:0] stage3_plus_one;
  logic [15:0] checksum;

  assign checksum = stage3_plain[16] ? ~stage3_plus_one : ~stage3_plain[15:0];

  // two-entry queue, where a pop moves only the read pointer to stay off the wide registers
  localparam int FIELD_BITS = MAC_BITS + 32 + SID_BITS + 11 + 11 + 32;

  logic [FIELD_BITS-1:0] entry_fields [2];
  logic [15:0]           entry_checksum [2];
  logic [1:0]            entry_valid;
  logic                  write_select;
  logic                  read_select;

  assign head_valid = entry_valid[read_select];
  assign {head_mac, head_ip, head_sid, head_total_length, head_udp_length, head_vtep_ip} = entry_fields[read_select];
  assign head_checksum = entry_checksum[read_select];

  // room counts headers in flight, so the queue never overflows
  assign build_ready = 3'(entry_valid[0]) + 3'(entry_valid[1])
                       + 3'(stage1_valid) + 3'(stage2_valid) + 3'(stage3_valid) < 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      entry_valid <= '0;
      write_select <= 1'b0;
      read_select <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      if (stage2_valid)
        write_select <= !write_select;
      if (stage3_valid)
        entry_valid[stage3_select] <= 1'b1;
      if (head_pop) begin
        entry_valid[read_select] <= 1'b0;
        read_select <= !read_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      entry_fields[write_select] <= {stage2_mac, stage2_ip, stage2_sid,
                                     stage2_total_length, stage2_udp_length, stage2_vtep_ip};
      stage3_select <= write_select;
      stage3_plain <= sum_plain;
      stage3_plus_one <= sum_plus_one;
    end
    if (stage3_valid)
      entry_checksum[stage3_select] <= checksum;
  end

endmodule

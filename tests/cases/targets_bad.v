module targets_bad_block (clk, d, q, q_late);
  input clk;
  input d;
  output q;
  output q_late;
  wire clk_local;
  wire clk_far;
  wire launch;
  wire data_slow;

  BUFx2_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clk_local));
  BUFx2_ASAP7_75t_R u_far_buffer (.A(clk_local), .Y(clk_far));
  DFFHQNx1_ASAP7_75t_R r_launch (.CLK(clk_local), .D(d), .QN(launch));
  BUFx2_ASAP7_75t_R u_data_buffer (.A(launch), .Y(data_slow));
  DFFHQNx1_ASAP7_75t_R r_slow (.CLK(clk_local), .D(data_slow), .QN(q));
  DFFHQNx1_ASAP7_75t_R r_late (.CLK(clk_far), .D(launch), .QN(q_late));
endmodule

module targets_bad_top (clk, d, q0, q1);
  input clk;
  input d;
  output q0;
  output q1;
  wire clk_late;

  BUFx2_ASAP7_75t_R u_spine (.A(clk), .Y(clk_late));
  targets_bad_block u_slice0 (.clk(clk), .d(d), .q(q0), .q_late());
  targets_bad_block u_slice1 (.clk(clk_late), .d(d), .q(q1), .q_late());
endmodule

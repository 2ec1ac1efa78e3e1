module lofa_aging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick,
  input  logic [31:0] age_period,

  output logic        step_valid,
  output logic [3:0]  step_bank,
  output logic [7:0]  step_row,
  input  logic        step_done
);

  logic [31:0] tick_count;
  logic        tick_seen;
  logic        compare_seen;
  logic        compare_valid;
  logic        high_greater;
  logic        high_equal;
  logic        low_reached;
  logic        period_zero;
  logic        period_reached;
  logic        start;
  logic        sweeping;
  logic        pending;
  logic [11:0] position;
  logic        sweep_end;

  // ticks per sweep
  // reference ticks are over two thousand cycles apart, so the count and its compare take four cycles
  assign start = compare_valid && period_reached;

  lofa_event_counter u_tick_count (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (period_zero || start),
    .step  (tick),
    .count (tick_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_seen <= 1'b0;
      compare_seen <= 1'b0;
      compare_valid <= 1'b0;
      high_greater <= 1'b0;
      high_equal <= 1'b0;
      low_reached <= 1'b0;
      period_zero <= 1'b1;
      period_reached <= 1'b0;
    end else begin
      tick_seen <= tick;
      compare_seen <= tick_seen;
      compare_valid <= compare_seen;
      high_greater <= tick_count[31:16] > age_period[31:16];
      high_equal <= tick_count[31:16] == age_period[31:16];
      low_reached <= tick_count[15:0] >= age_period[15:0];
      period_zero <= (age_period == 32'd0);
      period_reached <= !period_zero && (high_greater || (high_equal && low_reached));
    end
  end

  // sweep over every bank and row
  assign sweep_end = step_done && (position == 12'hFFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
      pending <= 1'b0;
      position <= '0;
    end else if (sweep_end) begin
      position <= '0;
      pending <= 1'b0;
      sweeping <= pending || start;
    end else begin
      if (step_done)
        position <= position + 12'd1;
      if (start && sweeping)
        pending <= 1'b1;
      if (start)
        sweeping <= 1'b1;
    end
  end

  assign step_valid = sweeping;
  assign step_bank = position[11:8];
  assign step_row = position[7:0];

endmodule

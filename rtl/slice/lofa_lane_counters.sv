module lofa_lane_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  count_event,
  input  logic [2:0]  select,
  output logic [31:0] count
);

  localparam int COUNTERS = 8;
  localparam int COUNT_BITS = 32;

  logic [COUNTERS*COUNT_BITS-1:0] counters;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n)
        counters[c * COUNT_BITS +: COUNT_BITS] <= '0;
      else if (count_event[c])
        counters[c * COUNT_BITS +: COUNT_BITS] <= counters[c * COUNT_BITS +: COUNT_BITS] + 32'd1;
    end
  end

  assign count = counters[select * COUNT_BITS +: COUNT_BITS];

endmodule

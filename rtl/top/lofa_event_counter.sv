module lofa_event_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  logic [3:0]  nibble;
  logic [11:0] middle;
  logic [15:0] high;
  logic        middle_full;
  logic [4:0]  nibble_sum;
  logic        middle_carry;
  logic        high_carry;

  // three pieces, so that no adder spans more than 16 bits
  // middle_full is kept from the next value, so the carry into the high piece needs no 12-bit compare
  assign nibble_sum = 5'(nibble) + 5'(step);
  assign middle_carry = nibble_sum[4];
  assign high_carry = middle_carry && middle_full;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      nibble <= '0;
      middle <= '0;
      high <= '0;
      middle_full <= 1'b0;
    end else begin
      nibble <= nibble_sum[3:0];
      middle <= middle + 12'(middle_carry);
      high <= high + 16'(high_carry);
      middle_full <= middle_carry ? (middle == 12'hFFE) : (middle == 12'hFFF);
    end
  end

  assign count = {high, middle, nibble};

endmodule

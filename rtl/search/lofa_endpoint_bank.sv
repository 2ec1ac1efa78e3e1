module lofa_endpoint_bank
  import lofa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        init_done,
  input  logic [7:0]                  clear_row,

  // lane requests, with equal rows marked pairwise for combined reads
  input  logic [LANES-1:0]            request,
  input  logic [LANES-1:0][7:0]       lane_row,
  input  logic [LANES-1:0][LANES-1:0] same,
  output logic                        busy,
  input  logic                        port_take,
  input  logic                        port_force,
  output logic [LANES-1:0]            served,

  // port operands, read in the cycle of the port's grant
  input  logic [7:0]                  port_row,
  input  logic                        port_write,
  input  logic [ROW_BITS-1:0]         port_data,

  // read data, valid only in the cycle after a read, which for a lane is the cycle that shows it served
  output logic [ROW_BITS-1:0]         data
);

  logic                reset_n;
  logic                clearing;
  logic [7:0]          clear_address;
  logic [LANES-1:0]    live;
  logic [LANES-1:0]    winner;
  logic [LANES-1:0]    served_next;
  logic [7:0]          winner_row;
  logic                sram_enable;
  logic                sram_write;
  logic [7:0]          sram_address;
  logic [ROW_BITS-1:0] sram_data;

  // local copies of the reset and of the clearing, as in the MAC banks
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    clearing <= !init_done;
    clear_address <= clear_row;
  end

  // arbitration
  // a lane served last cycle still shows that request for one cycle, so it is masked; the winner, or
  // the port, reads in the cycle of its grant
  assign live = request & ~served;
  assign busy = |live;

  lofa_lru_arbiter #(
    .WIDTH (LANES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (reset_n),
    .request (live),
    .enable  (!port_force),
    .grant   (winner)
  );

  // one read answers every lane asking for the winner's row
  always_comb begin
    winner_row = '0;
    served_next = '0;
    for (int i = 0; i < LANES; i++) begin
      winner_row = winner_row | ({8{winner[i]}} & lane_row[i]);
      served_next = served_next | ({LANES{winner[i]}} & same[i]);
    end
    served_next = served_next & live;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      served <= '0;
    else
      served <= served_next;
  end

  // bank access, clearing every row after reset
  // the clearing, the port and the winner never meet, so the address is one AND-OR behind the arbiter
  assign sram_enable = clearing | (|winner) | port_take;
  assign sram_write = clearing | (port_take & port_write);
  assign sram_address = ({8{clearing}} & clear_address) | ({8{port_take}} & port_row) | winner_row;
  assign sram_data = port_data & {ROW_BITS{!clearing}};

  lofa_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_data),
    .read_data  (data)
  );

  // checks that hold from any state, so that a start before reset cannot trip them
  a_lane_or_port: assert property (@(posedge clk) disable iff (!reset_n) !(port_take & (|winner)));

endmodule

module lofa_iwf
  import lofa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ref_clk,
  input  logic                          ref_rst_n,

  input  logic [LANES-1:0]              rx_valid,
  input  logic [LANES-1:0]              rx_sop,
  input  logic [LANES-1:0]              rx_eop,
  input  logic [LANES*EMPTY_BITS-1:0]   rx_empty,
  input  logic [LANES*BEAT_BITS-1:0]    rx_data,
  output logic [LANES-1:0]              rx_ready,

  output logic [LANES-1:0]              tx_valid,
  output logic [LANES-1:0]              tx_sop,
  output logic [LANES-1:0]              tx_eop,
  output logic [LANES*EMPTY_BITS-1:0]   tx_empty,
  output logic [LANES*BEAT_BITS-1:0]    tx_data,
  input  logic [LANES-1:0]              tx_ready,

  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

endmodule

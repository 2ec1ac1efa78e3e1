module lofa_reset_tree #(
  parameter int COPIES = 1,
  parameter int EARLY_COPIES = 1
) (
  input  logic                    clk,
  input  logic                    rst_n_in,
  output logic [COPIES-1:0]       rst_n_out,
  output logic [EARLY_COPIES-1:0] rst_n_early
);

  logic rst_n_sync;
  logic rst_n_stage;

  lofa_reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .rst_n_out (rst_n_sync)
  );

  // one common stage, then one copy per destination, all at the same depth; early copies skip the
  // common stage because their destination registers them once more
  always_ff @(posedge clk) begin
    rst_n_stage <= rst_n_sync;
    rst_n_out <= {COPIES{rst_n_stage}};
    rst_n_early <= {EARLY_COPIES{rst_n_sync}};
  end

endmodule

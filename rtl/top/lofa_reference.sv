module lofa_reference (
  input  logic ref_clk,
  input  logic ref_rst_n,
  input  logic clk,
  input  logic rst_n,
  output logic tick
);

  logic       ref_rst_n_sync;
  logic [7:0] divider;
  logic       toggle;
  logic       toggle_sync;
  logic       history;

  // reference domain
  lofa_reset_sync u_ref_reset (
    .clk       (ref_clk),
    .rst_n_in  (ref_rst_n),
    .rst_n_out (ref_rst_n_sync)
  );

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n_sync) begin
      divider <= '0;
      toggle <= 1'b0;
    end else begin
      divider <= divider + 8'd1;
      if (divider == 8'hFF)
        toggle <= ~toggle;
    end
  end

  // crossing into the core domain
  lofa_sync2 u_toggle_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  // edge detect
  // history follows the toggle through a core reset too, so leaving reset shows no edge
  always_ff @(posedge clk) begin
    history <= toggle_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tick <= 1'b0;
    else
      tick <= toggle_sync ^ history;
  end

endmodule

`timescale 1ns/10ps

// the kit's model ORs the write data into the row, so a row cleared from X stays unknown. These
// models write the row, and otherwise behave as the kit's model does.

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] rows [256];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        foreach (rows[row])
          rows[row] <= 'x;
        rd_out <= #0.01 'x;
      end else begin
        if (we_in)
          rows[addr_in] <= wd_in;
        rd_out <= #0.01 rows[addr_in];
      end
    end else begin
      rd_out <= #0.01 'x;
    end
  end

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] rows [256];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        foreach (rows[row])
          rows[row] <= 'x;
        rd_out <= #0.01 'x;
      end else begin
        if (we_in)
          rows[addr_in] <= wd_in;
        rd_out <= #0.01 rows[addr_in];
      end
    end else begin
      rd_out <= #0.01 'x;
    end
  end

endmodule

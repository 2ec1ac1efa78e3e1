module lofa_endpoint_port
  import lofa_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // configuration commands
  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [3:0]          cfg_mask,
  input  logic [7:0]          cfg_row,
  input  logic [ROW_BITS-1:0] cfg_wdata,
  output logic                cfg_done,

  // learn lookups, a read of all four banks
  input  logic                learn_valid,
  input  logic [7:0]          learn_row,
  output logic                learn_done,

  // endpoint banks
  output logic                ep_valid,
  output logic                ep_write,
  output logic [3:0]          ep_mask,
  output logic [7:0]          ep_row,
  output logic [ROW_BITS-1:0] ep_wdata,
  input  logic                ep_grant,
  input  logic                ep_rdata_valid
);

  logic busy;
  logic owner_learn;
  logic finish;
  logic take_cfg;

  // the two sides take turns when both wait
  assign take_cfg = cfg_valid && (!learn_valid || owner_learn);

  // the grant comes a cycle after the bank access, with the read data, so a request finishes with it
  assign finish = ep_valid && ep_grant && (ep_write || ep_rdata_valid);
  assign cfg_done = finish && !owner_learn;
  assign learn_done = finish && owner_learn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      owner_learn <= 1'b0;
      ep_valid <= 1'b0;
      ep_write <= 1'b0;
    end else if (!busy) begin
      if (take_cfg) begin
        busy <= 1'b1;
        owner_learn <= 1'b0;
        ep_valid <= 1'b1;
        ep_write <= cfg_write;
      end else if (learn_valid) begin
        busy <= 1'b1;
        owner_learn <= 1'b1;
        ep_valid <= 1'b1;
        ep_write <= 1'b0;
      end
    end else if (finish) begin
      ep_valid <= 1'b0;
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      ep_wdata <= cfg_wdata;
      if (take_cfg) begin
        ep_mask <= cfg_mask;
        ep_row <= cfg_row;
      end else begin
        ep_mask <= 4'hF;
        ep_row <= learn_row;
      end
    end
  end

endmodule

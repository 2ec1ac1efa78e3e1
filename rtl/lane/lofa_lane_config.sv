module lofa_lane_config
  import lofa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // beat 0 of a configuration frame: bytes 0 to 11, then 14 to 35
  input  logic                 command_valid,
  input  logic [95:0]          command_addresses,
  input  logic [175:0]         command_fields,

  output logic                 cfg_req_valid,
  output logic [7:0]           cfg_req_opcode,
  output logic [7:0]           cfg_req_target,
  output logic [15:0]          cfg_req_index,
  output logic [15:0]          cfg_req_seq,
  output logic [ROW_BITS-1:0]  cfg_req_data,
  input  logic                 cfg_rsp_valid,
  input  logic [7:0]           cfg_rsp_status,
  input  logic [ROW_BITS-1:0]  cfg_rsp_data,

  // reply frame, one beat
  output logic                 reply_valid,
  output logic [BEAT_BITS-1:0] reply_data,
  input  logic                 reply_taken
);

  logic [MAC_BITS-1:0] command_da;
  logic [MAC_BITS-1:0] command_sa;
  logic [7:0]          status;
  logic                waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_valid <= 1'b0;
      waiting <= 1'b0;
      reply_valid <= 1'b0;
    end else begin
      cfg_req_valid <= command_valid;
      if (command_valid)
        waiting <= 1'b1;
      else if (cfg_rsp_valid)
        waiting <= 1'b0;
      if (waiting && cfg_rsp_valid)
        reply_valid <= 1'b1;
      else if (reply_taken)
        reply_valid <= 1'b0;
    end
  end

  // the data register returns the written data for a write and the read data otherwise
  always_ff @(posedge clk) begin
    if (command_valid) begin
      {command_da, command_sa} <= command_addresses;
      {cfg_req_opcode, cfg_req_target, cfg_req_index, cfg_req_seq, cfg_req_data} <= command_fields;
    end else if (waiting && cfg_rsp_valid) begin
      status <= cfg_rsp_status;
      if (cfg_req_opcode != OP_WRITE)
        cfg_req_data <= cfg_rsp_data;
    end
  end

  assign reply_data = {
    command_sa,
    command_da,
    ETHERTYPE_CONFIG,
    cfg_req_opcode | 8'h80,
    cfg_req_target,
    cfg_req_index,
    cfg_req_seq,
    cfg_req_data,
    status,
    216'd0
  };

endmodule

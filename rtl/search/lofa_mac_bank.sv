module lofa_mac_bank
  import lofa_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,
  input  logic                              init_done,
  input  logic [7:0]                        clear_row,

  // lane requests and the writer
  input  logic [LANES-1:0]                  request,
  input  logic                              writer_request,
  input  logic                              writer_force,
  output logic [LANES-1:0]                  grant,
  output logic                              writer_granted,

  // operands of last cycle's grants
  input  logic [LANES-1:0][7:0]             lane_row,
  input  logic [LANES-1:0][KEY_HI_BITS-1:0] lane_key,
  input  logic [7:0]                        writer_row,
  input  logic                              writer_write,
  input  logic [ROW_BITS-1:0]               writer_data,

  // compare result and the row as read, registered, two cycles after the read was granted; the writer
  // is told of its read a cycle ahead
  output logic                              hit,
  output logic [ROW_BITS-1:0]               row,
  output logic                              writer_read,
  output logic                              writer_held
);

  logic [LANES-1:0]       grant_next;
  logic [LANES-1:0]       address_grant;
  logic                   busy;
  logic                   writer_take;
  logic                   lane_granted;
  logic                   lane_read;
  logic [7:0]             selected_row;
  logic [KEY_HI_BITS-1:0] selected_key;
  logic [KEY_HI_BITS-1:0] read_key;
  logic                   sram_enable;
  logic                   sram_write;
  logic [7:0]             sram_address;
  logic [ROW_BITS-1:0]    read_data;
  logic                   row_clk;

  // arbitration
  // the writer takes a cycle that no lane requests, or any cycle when it is forced, and then holds the
  // lanes off; no lane searches before the clearing ends, since the slices hold their receive ports
  // until their own tables are cleared
  assign busy = |request;
  assign writer_take = writer_request & (writer_force | !busy);

  lofa_lru_arbiter #(
    .WIDTH (LANES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .enable  (!writer_force),
    .grant   (grant_next)
  );

  // the grant is kept twice, so that the address select does not share the key select's load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      address_grant <= '0;
      lane_granted <= 1'b0;
      lane_read <= 1'b0;
      writer_granted <= 1'b0;
      writer_read <= 1'b0;
      writer_held <= 1'b0;
    end else begin
      grant <= grant_next;
      address_grant <= grant_next;
      lane_granted <= |grant_next;
      lane_read <= lane_granted;
      writer_granted <= writer_take;
      writer_read <= writer_granted & !writer_write;
      writer_held <= writer_read;
    end
  end

  // operand select
  always_comb begin
    selected_row = '0;
    selected_key = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_row = selected_row | ({8{address_grant[lane]}} & lane_row[lane]);
      selected_key = selected_key | ({KEY_HI_BITS{grant[lane]}} & lane_key[lane]);
    end
  end

  always_ff @(posedge clk) begin
    read_key <= selected_key;
  end

  // bank access, clearing every row after reset
  assign sram_enable = !init_done | lane_granted | writer_granted;
  assign sram_write = !init_done | (writer_granted & writer_write);
  assign sram_address = !init_done ? clear_row : (writer_granted ? writer_row : selected_row);

  lofa_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (writer_data),
    .read_data  (read_data)
  );

  // key compare next to the bank
  // the compare and the row are registered here, for the lanes and the writer alike, so that the bank's
  // outputs go nowhere but beside the bank and only flops drive the long wires across the band
  lofa_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (lane_read | writer_read),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    hit <= read_data[MAC_VALID] & (read_data[MAC_KEY_HI_LSB +: KEY_HI_BITS] == read_key);
    row <= read_data;
  end

  // checks that hold from any state, so that a start before reset cannot trip them
  a_one_grant: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant_next));
  a_lane_or_writer: assert property (@(posedge clk) disable iff (!rst_n) !(writer_take & (|grant_next)));

endmodule

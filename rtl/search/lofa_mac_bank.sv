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

  // operands of last cycle's grants; the keys are the pair's registered copies, a cycle later still
  input  logic [LANES-1:0][7:0]             lane_row,
  input  logic [LANES-1:0][KEY_HI_BITS-1:0] key_copy,
  input  logic [7:0]                        writer_row,
  input  logic                              writer_write,
  input  logic [ROW_BITS-1:0]               writer_data,

  // compare result and the row as read, registered, two cycles after the read was granted, and a mark
  // of the writer's read beside it
  output logic                              hit,
  output logic [ROW_BITS-1:0]               row,
  output logic                              writer_held
);

  localparam int KEY_PARTS = 4;
  localparam int PART_BITS = (KEY_HI_BITS + KEY_PARTS - 1) / KEY_PARTS;

  logic                   reset_n;
  logic                   clearing;
  logic [7:0]             clear_address;
  logic [LANES-1:0]       grant_next;
  logic [LANES-1:0]       address_grant;
  logic [KEY_PARTS-1:0][LANES-1:0] key_grant;
  logic                   busy;
  logic                   writer_again;
  logic                   writer_live;
  logic                   writer_hold;
  logic                   writer_take;
  logic                   lane_granted;
  logic                   lane_read;
  logic                   writer_read;
  logic [7:0]             selected_row;
  logic [KEY_HI_BITS-1:0] selected_key;
  logic                   sram_enable;
  logic                   sram_write;
  logic [7:0]             sram_address;
  logic [ROW_BITS-1:0]    sram_data;
  logic [ROW_BITS-1:0]    read_data;
  logic                   row_clk;

  // local copies of the reset and of the clearing, which reach all twenty banks; the bank clears each
  // row a cycle after the counter names it, and no access can come before its last row is written
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    clearing <= !init_done;
    clear_address <= clear_row;
  end

  // arbitration
  // the writer takes a cycle that no lane requests, or any cycle when it is forced, and then holds the
  // lanes off; it sees its grant two cycles late and still asks until then, so those cycles are ignored
  assign busy = |request;
  assign writer_live = writer_request & !writer_granted & !writer_again;
  assign writer_hold = writer_live & writer_force;
  assign writer_take = writer_live & (writer_force | !busy);

  lofa_lru_arbiter #(
    .WIDTH (LANES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (reset_n),
    .request (request),
    .enable  (!writer_hold),
    .grant   (grant_next)
  );

  // the grant is kept twice, so that the address select does not share the lanes' load, and is delayed
  // once more for the key select, one copy for each part of the key
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant <= '0;
      address_grant <= '0;
      key_grant <= '0;
      lane_granted <= 1'b0;
      lane_read <= 1'b0;
      writer_granted <= 1'b0;
      writer_again <= 1'b0;
      writer_read <= 1'b0;
      writer_held <= 1'b0;
    end else begin
      grant <= grant_next;
      address_grant <= grant_next;
      key_grant <= {KEY_PARTS{grant}};
      lane_granted <= |grant_next;
      lane_read <= lane_granted;
      writer_granted <= writer_take;
      writer_again <= writer_granted;
      writer_read <= writer_granted & !writer_write;
      writer_held <= writer_read;
    end
  end

  // operand select
  always_comb begin
    selected_row = '0;
    for (int lane = 0; lane < LANES; lane++)
      selected_row = selected_row | ({8{address_grant[lane]}} & lane_row[lane]);
  end

  // bank access, clearing every row after reset
  assign sram_enable = clearing | lane_granted | writer_granted;
  assign sram_write = clearing | (writer_granted & writer_write);
  assign sram_address = clearing ? clear_address : (writer_granted ? writer_row : selected_row);
  assign sram_data = writer_data & {ROW_BITS{!clearing}};

  lofa_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_data),
    .read_data  (read_data)
  );

  // key compare next to the bank
  // the key is selected while the bank reads, from registers, so it is ready before the read data; the
  // compare and the row are registered here, for the lanes and the writer alike, so that only flops
  // drive the long wires across the band
  always_comb begin
    selected_key = '0;
    for (int bit_index = 0; bit_index < KEY_HI_BITS; bit_index++)
      for (int lane = 0; lane < LANES; lane++)
        selected_key[bit_index] = selected_key[bit_index] |
          (key_grant[bit_index / PART_BITS][lane] & key_copy[lane][bit_index]);
  end

  lofa_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (lane_read | writer_read),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    hit <= read_data[MAC_VALID] & (read_data[MAC_KEY_HI_LSB +: KEY_HI_BITS] == selected_key);
    row <= read_data;
  end

  // checks that hold from any state, so that a start before reset cannot trip them
  a_one_grant: assert property (@(posedge clk) disable iff (!reset_n) $onehot0(grant_next));
  a_lane_or_writer: assert property (@(posedge clk) disable iff (!reset_n) !(writer_take & (|grant_next)));

endmodule

module lofa_lane_fifo
  import lofa_pkg::*;
#(
  parameter int DEPTH = 48
)
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // write side
  input  logic                  write_valid,
  input  logic                  write_eop,
  input  logic [EMPTY_BITS-1:0] write_empty,
  input  logic [BEAT_BITS-1:0]  write_data,
  output logic [6:0]            used,
  output logic                  leaving,

  // verdict of the frame at the read side
  input  logic                  verdict_valid,
  input  logic                  verdict_drop,
  input  logic                  verdict_pbb,
  output logic                  frame_done,

  // read register
  output logic                  read_valid,
  output logic                  read_sop,
  output logic                  read_eop,
  output logic [EMPTY_BITS-1:0] read_empty,
  output logic [BEAT_BITS-1:0]  read_data,
  output logic                  read_pbb,
  input  logic                  read_take
);

  localparam int WORD_BITS = 1 + EMPTY_BITS + BEAT_BITS;

  logic [DEPTH-1:0]     write_select;
  logic [DEPTH-1:0]     read_select;
  logic [WORD_BITS-1:0] write_word;
  logic [WORD_BITS-1:0] entry_read [DEPTH];
  logic [DEPTH-1:0]     entry_eop;
  logic [WORD_BITS-1:0] read_word;

  assign write_word = {write_eop, write_empty, write_data};

  // clock gates per entry, selected by a one-hot write pointer
  // each gate clocks at most GATE_BITS registers, so that it can stand among them and its branch
  // joins the tree near the free registers; one gate for a whole word would need its own tree
  localparam int GATE_BITS = 32;
  localparam int GATES = (WORD_BITS + GATE_BITS - 1) / GATE_BITS;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 write_enable;
    logic [WORD_BITS-1:0] word;

    assign write_enable = write_valid && write_select[i];

    for (genvar g = 0; g < GATES; g++) begin : g_part
      localparam int LOW = g * GATE_BITS;
      localparam int HIGH = (LOW + GATE_BITS < WORD_BITS ? LOW + GATE_BITS : WORD_BITS) - 1;

      logic                gated_clk;
      logic [HIGH:LOW]     part;

      lofa_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        part <= write_word[HIGH:LOW];
      end

      assign word[HIGH:LOW] = part;
    end

    assign entry_read[i] = word & {WORD_BITS{read_select[i]}};
    assign entry_eop[i] = word[WORD_BITS-1];
  end

  // read mux, one-hot select straight from a register
  always_comb begin
    read_word = '0;
    for (int i = 0; i < DEPTH; i++)
      read_word = read_word | entry_read[i];
  end

  // read control
  logic available;
  logic beat_eop;
  logic in_frame;
  logic dropping;
  logic frame_pbb;
  logic discard;
  logic register_free;
  logic read;
  logic load;

  assign beat_eop = |(entry_eop & read_select);
  assign discard = in_frame ? dropping : verdict_drop;
  assign register_free = !read_valid || read_take;
  assign read = available && (in_frame || verdict_valid) && (discard || register_free);
  assign load = read && !discard;
  assign frame_done = read && beat_eop;
  assign leaving = read;

  // non-empty flag kept in a register, off the read decision's path
  logic last_beat;

  assign last_beat = used == 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= 1'b0;
      write_select <= DEPTH'(1);
      used <= '0;
      read_select <= DEPTH'(1);
      in_frame <= 1'b0;
      dropping <= 1'b0;
      frame_pbb <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      available <= write_valid || (available && !(read && last_beat));
      used <= used + 7'(write_valid) - 7'(read);
      if (write_valid)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (read) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        in_frame <= !beat_eop;
      end
      if (read && !in_frame) begin
        dropping <= verdict_drop;
        frame_pbb <= verdict_pbb;
      end
      read_valid <= load || (read_valid && !read_take);
    end
  end

  // the receive port's room rule keeps a write off a full FIFO unless a word leaves with it
  assert property (@(posedge clk) disable iff (!rst_n) write_valid && used == 7'(DEPTH) |-> read);

  always_ff @(posedge clk) begin
    if (load) begin
      read_sop <= !in_frame;
      read_pbb <= in_frame ? frame_pbb : verdict_pbb;
      {read_eop, read_empty, read_data} <= read_word;
    end
  end

endmodule

module lofa_learn_queue
  import lofa_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(LANES + 1)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [LANES-1:0]              sa_valid,
  input  logic [LANES*2-1:0]            sa_event,
  input  logic [LANES*KEY_BITS-1:0]     sa_key,
  input  logic [LANES-1:0]              sa_src_kind,
  input  logic [LANES*ADDR_BITS-1:0]    sa_src_addr,
  input  logic [LANES*4-1:0]            sa_bank,
  input  logic [LANES*8-1:0]            sa_row,

  output logic                          head_valid,
  output logic [1:0]                    head_event,
  output logic [KEY_BITS-1:0]           head_key,
  output logic                          head_src_kind,
  output logic [ADDR_BITS-1:0]          head_src_addr,
  output logic [3:0]                    head_bank,
  output logic [7:0]                    head_row,
  input  logic                          pop,

  output logic [COUNT_BITS-1:0]         lost,

  input  logic                          test_enable
);

  localparam int DEPTH = 16;
  localparam int ENTRY_BITS = 2 + KEY_BITS + 1 + ADDR_BITS + 4 + 8;

  // input stage with each lane's place among this cycle's arrivals
  logic [LANES-1:0]                in_valid;
  logic [ENTRY_BITS-1:0]           in_entry [LANES];
  logic [COUNT_BITS-1:0]           in_offset [LANES];
  logic [COUNT_BITS-1:0]           in_total;
  logic [COUNT_BITS-1:0]           offset_next [LANES];
  logic [COUNT_BITS-1:0]           total_next;

  always_comb begin
    total_next = '0;
    for (int l = 0; l < LANES; l++) begin
      offset_next[l] = total_next;
      total_next = total_next + COUNT_BITS'(sa_valid[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_total <= '0;
      for (int l = 0; l < LANES; l++)
        in_offset[l] <= '0;
    end else begin
      in_valid <= sa_valid;
      in_total <= total_next;
      for (int l = 0; l < LANES; l++)
        in_offset[l] <= offset_next[l];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                  lane_clk;
    logic [ENTRY_BITS-1:0] captured;

    lofa_clock_gate u_gate (
      .clk         (clk),
      .enable      (sa_valid[l]),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      captured <= {sa_event[2*l +: 2],
                   sa_key[KEY_BITS*l +: KEY_BITS],
                   sa_src_kind[l],
                   sa_src_addr[ADDR_BITS*l +: ADDR_BITS],
                   sa_bank[4*l +: 4],
                   sa_row[8*l +: 8]};
    end

    assign in_entry[l] = captured;
  end

  // one store bank per lane
  // slot s sits in bank s mod LANES, so the writes of one cycle never share a bank
  localparam int BANK_BITS = $clog2(LANES);
  localparam int BANK_ROW_BITS = 4 - BANK_BITS;

  // pointers and free space
  logic [3:0]           write_pointer;
  logic [3:0]           write_pointer_next;
  logic [3:0]           read_pointer;
  logic [4:0]           space;
  logic                 room;
  logic [LANES-1:0]     lane_fits;

  // a cycle that takes all the free space brings the write pointer to the read pointer
  assign room = 5'(in_total) < space;
  assign write_pointer_next = room ? write_pointer + 4'(in_total) : read_pointer;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      lane_fits[l] = in_valid[l] && (5'(in_offset[l]) < space);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      space <= 5'(DEPTH);
      lost <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      space <= room ? space - 5'(in_total) + 5'(pop) : 5'(pop);
      lost <= room ? '0 : COUNT_BITS'(5'(in_total) - space);
    end
  end

  // each bank's place in the next write window, kept from the pointer's next value
  // this takes the pointer adder out of the path to the entry clock gates
  logic [BANK_BITS-1:0] bank_distance [LANES];
  logic [BANK_ROW_BITS-1:0] bank_row [LANES];

  always_ff @(posedge clk) begin
    for (int b = 0; b < LANES; b++) begin
      if (!rst_n) begin
        bank_distance[b] <= BANK_BITS'(b);
        bank_row[b] <= '0;
      end else begin
        bank_distance[b] <= BANK_BITS'(b) - write_pointer_next[BANK_BITS-1:0];
        if (BANK_BITS'(b) < write_pointer_next[BANK_BITS-1:0])
          bank_row[b] <= write_pointer_next[3:BANK_BITS] + BANK_ROW_BITS'(1);
        else
          bank_row[b] <= write_pointer_next[3:BANK_BITS];
      end
    end
  end

  // lane to bank
  logic [LANES-1:0]      lane_select [LANES];
  logic [LANES-1:0]      bank_write;
  logic [ENTRY_BITS-1:0] bank_data [LANES];

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      bank_data[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        lane_select[b][l] = in_valid[l] && (in_offset[l][BANK_BITS-1:0] == bank_distance[b]);
        if (lane_select[b][l])
          bank_data[b] = bank_data[b] | in_entry[l];
      end
      bank_write[b] = |(lane_select[b] & lane_fits);
    end
  end

  // storage, each entry behind its own clock gate
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    localparam int BANK = e % LANES;
    logic                  entry_write;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    assign entry_write = bank_write[BANK] && (bank_row[BANK] == BANK_ROW_BITS'(e / LANES));

    lofa_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= bank_data[BANK];
    end

    assign entry[e] = stored;
  end

  // head, registered, so that the entry select stays inside the queue
  // a pop shows in the head a cycle late, so the writer never looks at the queue in the cycle after it pops
  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= (space != 5'(DEPTH));
  end

  always_ff @(posedge clk) begin
    {head_event, head_key, head_src_kind, head_src_addr, head_bank, head_row} <= entry[read_pointer];
  end

endmodule

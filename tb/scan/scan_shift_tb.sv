`timescale 1ns/1ps

module scan_shift_tb;

  import lofa_pkg::*;

`ifdef LEVEL_IWF
  localparam int CHAINS = SCAN_CHAINS;
`else
  localparam int CHAINS = SLICE_SCAN_CHAINS;
`endif
  localparam int PATTERN = 256;
  localparam time PERIOD = 10ns;

  logic              clk = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  // shift mode: the reference clock shifts with the core clock, and the resets are idle
`ifdef LEVEL_IWF
  lofa_iwf dut (
    .clk       (clk),
    .ref_clk   (clk),
    .rst_n     (1'b1),
    .ref_rst_n (1'b1),
    .rx_valid  ('0),
    .tx_ready  ('0),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  lofa_slice dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .cfg_lane_en     (1'b1),
    .rx_valid        ('0),
    .tx_ready        ('0),
    .srch_rsp_valid  ('0),
    .srch_req_credit ('0),
    .cfg_rsp_valid   (1'b0),
    .map_wr_valid    (1'b0),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // the first edge is a falling one, so that nothing is shifted before the first input bit
  always #(PERIOD / 2) clk = ~clk;

  int   length [CHAINS];
  bit   inverted [CHAINS];
  bit   stream [CHAINS][];
  logic seen [CHAINS][];
  int   early [CHAINS];
  int   wrong [CHAINS];
  int   first_wrong [CHAINS];
  int   cycles;

  // chain table from the netlist walk: index, length, parity of inversions
  task automatic read_table();
    string path;
    int file;
    int index;
    int chain_length;
    int parity;
    int rows;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "can't read %s", path);
    rows = 0;
    while ($fscanf(file, "%d %d %d", index, chain_length, parity) == 3) begin
      if (index < 0 || index >= CHAINS)
        $fatal(1, "chain %0d in %s is outside 0 to %0d", index, path, CHAINS - 1);
      length[index] = chain_length;
      inverted[index] = parity[0];
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS)
      $fatal(1, "%s has %0d chains, %0d expected", path, rows, CHAINS);
  endtask

  // the shortest lag at which the output repeats the pattern, of either sense, or -1
  function automatic int observed_length(int chain);
    for (int lag = 0; lag + PATTERN <= cycles; lag++)
      for (int sense = 0; sense < 2; sense++) begin
        bit match = 1'b1;
        for (int bit_index = 0; bit_index < PATTERN && match; bit_index++)
          match = seen[chain][lag + bit_index] === logic'(stream[chain][bit_index] ^ sense[0]);
        if (match)
          return lag;
      end
    return -1;
  endfunction

  initial begin
    int seed;
    int failed;
    int longest;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    read_table();

    longest = 0;
    foreach (length[chain])
      longest = length[chain] > longest ? length[chain] : longest;
    cycles = longest + PATTERN;
    foreach (stream[chain]) begin
      stream[chain] = new[cycles];
      seen[chain] = new[cycles];
      for (int bit_index = 0; bit_index < cycles; bit_index++)
        stream[chain][bit_index] = $urandom_range(1);
      early[chain] = -1;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // from X, every flop is unknown until the pattern reaches it, so a chain's output stays X for
    // exactly its length in clocks and then repeats the pattern
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        value = scan_out[chain];
        seen[chain][cycle] = value;
        if (cycle < length[chain]) begin
          if (value !== 1'bx && early[chain] < 0)
            early[chain] = cycle;
        end else if (cycle < length[chain] + PATTERN) begin
          if (value !== logic'(stream[chain][cycle - length[chain]] ^ inverted[chain])) begin
            if (first_wrong[chain] < 0)
              first_wrong[chain] = cycle;
            wrong[chain]++;
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
    end
    @(negedge clk);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (early[chain] < 0 && wrong[chain] == 0) begin
        $display("chain %0d: length %0d, %0s, %0d pattern bits returned", chain, length[chain],
                 inverted[chain] ? "inverting" : "not inverting", PATTERN);
      end else begin
        failed++;
        $display("chain %0d: FAIL, walked length %0d, output known from cycle %0d, %0d of %0d bits wrong from cycle %0d, pattern seen after %0d clocks",
                 chain, length[chain], early[chain], wrong[chain], PATTERN, first_wrong[chain], observed_length(chain));
      end
    end
    $display("scan shift: %0d cycles of %0d ns, %0d of %0d chains failed", cycles, PERIOD / 1ns, failed, CHAINS);
    if (failed != 0) begin
      $display("RESULT FAIL");
      $error("%0d chains failed", failed);
    end else begin
      $display("RESULT PASS");
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module reset_tb;

  import lofa_pkg::*;

  localparam realtime CLK_PERIOD = 0.7407ns;
  localparam realtime REF_PERIOD = 6.4ns;

  // the specification's minimum reset lengths, latency from rst_n to the ports, and rx_ready bound
  localparam int RESET_CYCLES = 3;
  localparam int REF_RESET_CYCLES = 3;
  localparam int PORT_LATENCY = 6;
  localparam int READY_CYCLES = 300;
  localparam int RUN_CYCLES = READY_CYCLES + 100;

  logic clk = 1'b1;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ref_rst_n = 1'b0;

`ifdef LEVEL_IWF
  localparam int READY_LANES = LANES;
  wire [LANES-1:0] rx_ready;
  wire [LANES-1:0] tx_valid;

  lofa_iwf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ref_clk   (ref_clk),
    .ref_rst_n (ref_rst_n),
    .rx_valid  ('0),
    .rx_sop    ('x),
    .rx_eop    ('x),
    .rx_empty  ('x),
    .rx_data   ('x),
    .rx_ready  (rx_ready),
    .tx_valid  (tx_valid),
    .tx_sop    (),
    .tx_eop    (),
    .tx_empty  (),
    .tx_data   (),
    .tx_ready  ('1),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('x),
    .scan_out  ()
  );
`else
  localparam int READY_LANES = LANES_PER_SLICE;
  wire [LANES_PER_SLICE-1:0] rx_ready;
  wire [LANES_PER_SLICE-1:0] tx_valid;
  wire [LANES_PER_SLICE-1:0] srch_req_valid;
  wire                       cfg_req_valid;
  wire                       map_rd_valid;

  lofa_slice dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_lane_en         (1'b1),
    .rx_valid            ('0),
    .rx_sop              ('x),
    .rx_eop              ('x),
    .rx_empty            ('x),
    .rx_data             ('x),
    .rx_ready            (rx_ready),
    .tx_valid            (tx_valid),
    .tx_sop              (),
    .tx_eop              (),
    .tx_empty            (),
    .tx_data             (),
    .tx_ready            ('1),
    .srch_req_valid      (srch_req_valid),
    .srch_req_kind       (),
    .srch_req_tag        (),
    .srch_req_key        (),
    .srch_req_flood      (),
    .srch_req_src_kind   (),
    .srch_req_src_addr   (),
    .srch_req_credit     ('0),
    .srch_rsp_valid      ('0),
    .srch_rsp_kind       ('x),
    .srch_rsp_tag        ('x),
    .srch_rsp_drop       ('x),
    .srch_rsp_ep_kind    ('x),
    .srch_rsp_ep_addr    ('x),
    .srch_rsp_ep_nexthop ('x),
    .cfg_req_valid       (cfg_req_valid),
    .cfg_req_opcode      (),
    .cfg_req_target      (),
    .cfg_req_index       (),
    .cfg_req_seq         (),
    .cfg_req_data        (),
    .cfg_rsp_valid       (1'b0),
    .cfg_rsp_status      ('x),
    .cfg_rsp_data        ('x),
    .map_wr_valid        (1'b0),
    .map_wr_read         (1'bx),
    .map_wr_target       ('x),
    .map_wr_index        ('x),
    .map_wr_data         ('x),
    .map_rd_valid        (map_rd_valid),
    .map_rd_data         (),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             ('x),
    .scan_out            ()
  );
`endif

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REF_PERIOD / 3);
    forever #(REF_PERIOD / 2) ref_clk = ~ref_clk;
  end

  // control signals: the ports, and at the top each slice's handshakes in both directions
  localparam int SIGNALS_MAX = 64;
  string names [SIGNALS_MAX];
  logic  values [SIGNALS_MAX];
  int    signals;

  task automatic sample();
    signals = 0;
    for (int lane = 0; lane < READY_LANES; lane++) begin
      names[signals] = $sformatf("rx_ready[%0d]", lane);
      values[signals++] = rx_ready[lane];
      names[signals] = $sformatf("tx_valid[%0d]", lane);
      values[signals++] = tx_valid[lane];
    end
`ifdef LEVEL_IWF
`define SLICE_CONTROL(s) \
    names[signals] = `"u_slice``s.srch_req_valid`"; values[signals++] = dut.u_slice``s.srch_req_valid[0]; \
    names[signals] = `"u_slice``s.cfg_req_valid`"; values[signals++] = dut.u_slice``s.cfg_req_valid; \
    names[signals] = `"u_slice``s.map_rd_valid`"; values[signals++] = dut.u_slice``s.map_rd_valid; \
    names[signals] = `"u_slice``s.srch_req_credit`"; values[signals++] = dut.u_slice``s.srch_req_credit[0]; \
    names[signals] = `"u_slice``s.srch_rsp_valid`"; values[signals++] = dut.u_slice``s.srch_rsp_valid[0]; \
    names[signals] = `"u_slice``s.cfg_rsp_valid`"; values[signals++] = dut.u_slice``s.cfg_rsp_valid; \
    names[signals] = `"u_slice``s.map_wr_valid`"; values[signals++] = dut.u_slice``s.map_wr_valid;
    `SLICE_CONTROL(0)
    `SLICE_CONTROL(1)
    `SLICE_CONTROL(2)
    `SLICE_CONTROL(3)
`else
    names[signals] = "srch_req_valid[0]";
    values[signals++] = srch_req_valid[0];
    names[signals] = "cfg_req_valid";
    values[signals++] = cfg_req_valid;
    names[signals] = "map_rd_valid";
    values[signals++] = map_rd_valid;
`endif
  endtask

  int edges = 0;
  always @(posedge clk)
    edges++;

  int ref_edges = 0;
  always @(posedge ref_clk)
    ref_edges++;

  // resets from time 0, each held for its minimum length in its own clock
  initial begin
    wait (edges == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    wait (ref_edges == REF_RESET_CYCLES);
    @(negedge ref_clk);
    ref_rst_n = 1'b1;
  end

  initial begin
    int unknown [SIGNALS_MAX];
    int first_unknown [SIGNALS_MAX];
    int last_unknown [SIGNALS_MAX];
    int ready_cycle [READY_LANES];
    int release_edge;
    int failed;

    foreach (unknown[index]) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
      last_unknown[index] = -1;
    end
    foreach (ready_cycle[lane])
      ready_cycle[lane] = -1;
    release_edge = RESET_CYCLES;

    // every control signal is sampled mid-cycle, and must be known once the reset has reached the ports
    while (edges < release_edge + RUN_CYCLES) begin
      @(negedge clk);
      sample();
      for (int index = 0; index < signals; index++) begin
        if ($isunknown(values[index])) begin
          last_unknown[index] = edges;
          if (edges >= PORT_LATENCY) begin
            if (unknown[index] < 5)
              $display("cycle %0d: %0s is %b", edges, names[index], values[index]);
            if (first_unknown[index] < 0)
              first_unknown[index] = edges;
            unknown[index]++;
          end
        end
      end
      for (int lane = 0; lane < READY_LANES; lane++)
        if (rx_ready[lane] === 1'b1 && ready_cycle[lane] < 0)
          ready_cycle[lane] = edges - release_edge;
    end

    failed = 0;
    for (int index = 0; index < signals; index++) begin
      if (unknown[index] != 0) begin
        failed++;
        $display("%0s: FAIL, unknown in %0d cycles from cycle %0d on", names[index], unknown[index], first_unknown[index]);
      end else begin
        $display("%0s: known from cycle %0d", names[index], last_unknown[index] + 1);
      end
    end
    foreach (ready_cycle[lane])
      $display("rx_ready[%0d] rose %0d cycles after rst_n%0s", lane, ready_cycle[lane],
               ready_cycle[lane] < 0 || ready_cycle[lane] > READY_CYCLES ? ", later than the specification allows" : "");
    $display("four-state reset: rst_n low for %0d cycles, ref_rst_n for %0d reference cycles, %0d cycles run, checked from cycle %0d, %0d of %0d control signals failed",
             RESET_CYCLES, REF_RESET_CYCLES, edges, PORT_LATENCY, failed, signals);
    if (failed != 0) begin
      $display("RESULT FAIL");
      $error("%0d control signals unknown after reset", failed);
    end else begin
      $display("RESULT PASS");
    end
    $finish;
  end

endmodule

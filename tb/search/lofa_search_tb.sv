`timescale 1ns/1ps

module lofa_search_tb;
  import lofa_pkg::*;

  // Round trips count from the edge that loads the slice's request register to the edge that loads its
  // response register. The bench drives the band-edge register, which loads a cycle after the slice's,
  // and samples the answer as the slice's register would.
  localparam int CROSSING = 1;
  localparam int SA_ROUND_TRIP = 7;
  localparam int DA_ROUND_TRIP = 11;
  localparam int TAGS = 1 << TAG_BITS;
  localparam int TIMEOUT = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic init_done;

  logic [LANES-1:0]            req_valid = '0;
  logic [LANES-1:0]            req_kind = '0;
  logic [LANES*TAG_BITS-1:0]   req_tag = '0;
  logic [LANES*KEY_BITS-1:0]   req_key = '0;
  logic [LANES*EP_ID_BITS-1:0] req_flood = '0;
  logic [LANES-1:0]            req_src_kind = '0;
  logic [LANES*ADDR_BITS-1:0]  req_src_addr = '0;
  logic [LANES-1:0]            req_credit;

  logic [LANES-1:0]            rsp_valid;
  logic [LANES-1:0]            rsp_kind;
  logic [LANES*TAG_BITS-1:0]   rsp_tag;
  logic [LANES-1:0]            rsp_drop;
  logic [LANES-1:0]            rsp_ep_kind;
  logic [LANES*ADDR_BITS-1:0]  rsp_ep_addr;
  logic [LANES*MAC_BITS-1:0]   rsp_ep_nexthop;

  logic [LANES-1:0]            sa_valid;
  logic [LANES*2-1:0]          sa_event;
  logic [LANES*KEY_BITS-1:0]   sa_key;
  logic [LANES-1:0]            sa_src_kind;
  logic [LANES*ADDR_BITS-1:0]  sa_src_addr;
  logic [LANES*4-1:0]          sa_bank;
  logic [LANES*8-1:0]          sa_row;

  logic                        wr_valid = 1'b0;
  logic                        wr_write = 1'b0;
  logic [3:0]                  wr_bank = '0;
  logic [7:0]                  wr_row = '0;
  logic [ROW_BITS-1:0]         wr_data = '0;
  logic                        wr_grant;
  logic                        wr_rdata_valid;
  logic [ROW_BITS-1:0]         wr_rdata;

  logic                        ep_grant;
  logic                        ep_rdata_valid;
  logic [4*ROW_BITS-1:0]       ep_rdata;

  always #0.37035 clk = !clk;

  lofa_search dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .init_done           (init_done),
    .srch_req_valid      (req_valid),
    .srch_req_kind       (req_kind),
    .srch_req_tag        (req_tag),
    .srch_req_key        (req_key),
    .srch_req_flood      (req_flood),
    .srch_req_src_kind   (req_src_kind),
    .srch_req_src_addr   (req_src_addr),
    .srch_req_credit     (req_credit),
    .srch_rsp_valid      (rsp_valid),
    .srch_rsp_kind       (rsp_kind),
    .srch_rsp_tag        (rsp_tag),
    .srch_rsp_drop       (rsp_drop),
    .srch_rsp_ep_kind    (rsp_ep_kind),
    .srch_rsp_ep_addr    (rsp_ep_addr),
    .srch_rsp_ep_nexthop (rsp_ep_nexthop),
    .sa_valid            (sa_valid),
    .sa_event            (sa_event),
    .sa_key              (sa_key),
    .sa_src_kind         (sa_src_kind),
    .sa_src_addr         (sa_src_addr),
    .sa_bank             (sa_bank),
    .sa_row              (sa_row),
    .wr_valid            (wr_valid),
    .wr_write            (wr_write),
    .wr_bank             (wr_bank),
    .wr_row              (wr_row),
    .wr_data             (wr_data),
    .wr_grant            (wr_grant),
    .wr_rdata_valid      (wr_rdata_valid),
    .wr_rdata            (wr_rdata),
    .ep_valid            (1'b0),
    .ep_write            (1'b0),
    .ep_mask             (4'd0),
    .ep_row              (8'd0),
    .ep_wdata            ('0),
    .ep_grant            (ep_grant),
    .ep_rdata_valid      (ep_rdata_valid),
    .ep_rdata            (ep_rdata),
    .test_enable         (1'b0)
  );

  int errors = 0;
  int tick = 0;
  int sent_at [LANES][2][TAGS];
  int answer_at [LANES][2][TAGS];
  int answers [LANES][2][TAGS];
  bit answer_drop [LANES][2][TAGS];
  int reports [LANES];
  bit watching = 1'b0;

  function automatic void fail(string text);
    $error("%s", text);
    errors++;
  endfunction

  // answers and learn reports, sampled where the slice's registers take them
  always @(negedge clk) begin
    tick++;
    if (watching) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (rsp_valid[lane]) begin
          int kind;
          int tag;
          kind = int'(rsp_kind[lane]);
          tag = int'(rsp_tag[TAG_BITS * lane +: TAG_BITS]);
          answers[lane][kind][tag]++;
          answer_at[lane][kind][tag] = tick;
          answer_drop[lane][kind][tag] = rsp_drop[lane];
        end
        if (sa_valid[lane])
          reports[lane]++;
      end
    end
  end

  function automatic void forget();
    for (int lane = 0; lane < LANES; lane++) begin
      reports[lane] = 0;
      for (int kind = 0; kind < 2; kind++)
        for (int tag = 0; tag < TAGS; tag++) begin
          sent_at[lane][kind][tag] = -1;
          answer_at[lane][kind][tag] = -1;
          answers[lane][kind][tag] = 0;
        end
    end
  endfunction

  // one request of each lane that sets valid, driven in one cycle
  task automatic send(input logic [LANES-1:0] lanes, input logic kind, input logic [KEY_BITS-1:0] key,
                      input logic [ADDR_BITS-1:0] source);
    @(negedge clk);
    #0.05;
    for (int lane = 0; lane < LANES; lane++) begin
      req_valid[lane] = lanes[lane];
      req_kind[lane] = kind;
      req_tag[TAG_BITS * lane +: TAG_BITS] = TAG_BITS'(lane + 4 * int'(kind));
      req_key[KEY_BITS * lane +: KEY_BITS] = key;
      req_flood[EP_ID_BITS * lane +: EP_ID_BITS] = EP_ID_BITS'(16 + lane);
      req_src_kind[lane] = KIND_VTEP;
      req_src_addr[ADDR_BITS * lane +: ADDR_BITS] = source;
      if (lanes[lane])
        sent_at[lane][kind][lane + 4 * int'(kind)] = tick;
    end
    @(negedge clk);
    #0.05;
    req_valid = '0;
  endtask

  function automatic int round_trip(int lane, int kind);
    int tag;
    tag = lane + 4 * kind;
    return answer_at[lane][kind][tag] - sent_at[lane][kind][tag] + 1 + CROSSING;
  endfunction

  // every request sent since the last forget() is answered exactly once, within the limit if one is given
  task automatic settle(input string what, input int sa_limit, input int da_limit);
    repeat (TIMEOUT) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      for (int kind = 0; kind < 2; kind++) begin
        int tag;
        int limit;
        tag = lane + 4 * kind;
        limit = (kind == int'(SEARCH_SA)) ? sa_limit : da_limit;
        if (sent_at[lane][kind][tag] < 0)
          continue;
        if (answers[lane][kind][tag] != 1) begin
          fail($sformatf("%s: lane %0d %s search answered %0d times", what, lane,
                         kind == int'(SEARCH_SA) ? "SA" : "DA", answers[lane][kind][tag]));
        end else begin
          $display("%s: lane %0d %s search, %0d cycles", what, lane, kind == int'(SEARCH_SA) ? "SA" : "DA",
                   round_trip(lane, kind));
          if (limit > 0 && round_trip(lane, kind) > limit)
            fail($sformatf("%s: lane %0d %s search took %0d cycles, more than %0d", what, lane,
                           kind == int'(SEARCH_SA) ? "SA" : "DA", round_trip(lane, kind), limit));
        end
      end
  endtask

  task automatic write_row(input logic [KEY_BITS-1:0] key, input logic way, input logic [ADDR_BITS-1:0] source);
    logic [10:0] index;
    int waited;
    index = mac_index(way, key);
    @(negedge clk);
    #0.05;
    wr_valid = 1'b1;
    wr_write = 1'b1;
    wr_bank = {way, index[10:8]};
    wr_row = index[7:0];
    wr_data = '0;
    wr_data[MAC_VALID] = 1'b1;
    wr_data[MAC_KEY_HI_LSB +: KEY_HI_BITS] = key[KEY_BITS-1:11];
    wr_data[MAC_EP_ID_LSB +: EP_ID_BITS] = 10'd40;
    wr_data[MAC_SRC_KIND] = KIND_VTEP;
    wr_data[MAC_SRC_ADDR_LSB +: ADDR_BITS] = source;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!wr_grant && waited < TIMEOUT);
    #0.05;
    wr_valid = 1'b0;
    wr_write = 1'b0;
    if (!wr_grant)
      fail("the writer was never granted");
    repeat (8) @(negedge clk);
  endtask

  initial begin
    int waited;
    logic [KEY_BITS-1:0] key;

    forget();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (!init_done && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!init_done)
      fail("the tables were not cleared 400 cycles after reset");
    repeat (4) @(negedge clk);
    watching = 1'b1;

    // SA miss on every lane, one lane at a time, then its learn report
    for (int lane = 0; lane < LANES; lane++) begin
      forget();
      key = {24'h00A100 + 24'(lane), 48'h0203_0405_0600 + 48'(lane)};
      send(LANES'(1) << lane, SEARCH_SA, key, 48'h0A00_0001);
      settle("SA miss", SA_ROUND_TRIP, 0);
      if (reports[lane] != 1)
        fail($sformatf("SA miss: lane %0d gave %0d learn reports", lane, reports[lane]));
    end

    // SA hit in way 1, with the entry's own source and age 0, so nothing is learned
    key = {24'h00B200, 48'h0A0B_0C0D_0E0F};
    write_row(key, 1'b1, 48'h0A00_0002);
    for (int lane = 0; lane < LANES; lane++) begin
      forget();
      send(LANES'(1) << lane, SEARCH_SA, key, 48'h0A00_0002);
      settle("SA hit", SA_ROUND_TRIP, 0);
      if (reports[lane] != 0)
        fail($sformatf("SA hit: lane %0d gave %0d learn reports", lane, reports[lane]));
    end

    // a frame's DA search and then its SA search in the next cycle, as a lane sends them
    for (int lane = 0; lane < LANES; lane++) begin
      forget();
      key = {24'h00C300 + 24'(lane), 48'h1213_1415_1600 + 48'(lane)};
      send(LANES'(1) << lane, SEARCH_DA, key, 48'h0A00_0003);
      send(LANES'(1) << lane, SEARCH_SA, key, 48'h0A00_0003);
      settle("DA miss, then SA", SA_ROUND_TRIP, DA_ROUND_TRIP);
      if (answer_drop[lane][SEARCH_DA][lane] !== 1'b1)
        fail($sformatf("DA miss: lane %0d kept a flood endpoint that is not valid", lane));
    end

    // every lane on the same banks in the same cycle: answered once each, in no set time
    forget();
    send('1, SEARCH_SA, {24'h00D400, 48'h2223_2425_2627}, 48'h0A00_0004);
    settle("SA on shared banks", 0, 0);

    if (errors == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL: %0d errors", errors);
    $finish;
  end

endmodule

module lofa_search_lane
  import lofa_pkg::*;
#(
  parameter int RESULT_BITS = EP_ID_BITS + 3 + ADDR_BITS,
  parameter int ENDPOINT_BITS = 2 + ADDR_BITS + MAC_BITS,
  parameter int ENDPOINT_SLOTS = 3
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,
  input  logic                                  checks_armed,

  // search port, as registered at the band's edge; these registers are the lane's arrival stage
  input  logic                                  req_valid,
  input  logic                                  req_kind,
  input  logic [TAG_BITS-1:0]                   req_tag,
  input  logic [KEY_BITS-1:0]                   req_key,
  input  logic [EP_ID_BITS-1:0]                 req_flood,
  input  logic                                  req_src_kind,
  input  logic [ADDR_BITS-1:0]                  req_src_addr,
  output logic                                  req_credit,

  output logic                                  rsp_valid,
  output logic                                  rsp_kind,
  output logic [TAG_BITS-1:0]                   rsp_tag,
  output logic                                  rsp_drop,
  output logic                                  rsp_ep_kind,
  output logic [ADDR_BITS-1:0]                  rsp_ep_addr,
  output logic [MAC_BITS-1:0]                   rsp_ep_nexthop,

  // SA results
  output logic                                  sa_valid,
  output logic [1:0]                            sa_event,
  output logic [KEY_BITS-1:0]                   sa_key,
  output logic                                  sa_src_kind,
  output logic [ADDR_BITS-1:0]                  sa_src_addr,
  output logic [3:0]                            sa_bank,
  output logic [7:0]                            sa_row,

  // MAC bank requests, at most one bank per way, and the operands and the banks' grant registers a
  // cycle later
  output logic [1:0][7:0]                       bank_request,
  input  logic [1:0]                            bank_granted,
  output logic [1:0][7:0]                       bank_row,
  output logic [KEY_HI_BITS-1:0]                bank_key,

  // compare results of every bank, registered beside it, two cycles after the grant
  input  logic [1:0][7:0]                       bank_hit,
  input  logic [1:0][7:0][RESULT_BITS-1:0]      bank_result,

  // endpoint reads, requested of one bank
  output logic [3:0]                            endpoint_request,
  output logic [EP_ID_BITS-1:0]                 endpoint_id,
  input  logic                                  endpoint_served,
  input  logic [3:0][ENDPOINT_BITS-1:0]         endpoint_data
);

  localparam int ENTRIES = SEARCH_CREDITS;
  localparam int WORD_BITS = 1 + TAG_BITS + KEY_BITS + 1 + ADDR_BITS;
  localparam int SLOT_BITS = (ENDPOINT_SLOTS > 1) ? $clog2(ENDPOINT_SLOTS) : 1;

  // entry word of kind, tag, key, source kind, and source address (SA) or flood endpoint (DA)
  localparam int WORD_DATA_LSB = 0;
  localparam int WORD_SRC_KIND = ADDR_BITS;
  localparam int WORD_KEY_LSB = ADDR_BITS + 1;
  localparam int WORD_TAG_LSB = WORD_KEY_LSB + KEY_BITS;
  localparam int WORD_KIND = WORD_TAG_LSB + TAG_BITS;

  // bank result of endpoint ID, static, aged, source kind and source address
  localparam int RESULT_EP_LSB = ADDR_BITS + 3;
  localparam int RESULT_STATIC = ADDR_BITS + 2;
  localparam int RESULT_AGED = ADDR_BITS + 1;
  localparam int RESULT_SRC_KIND = ADDR_BITS;

  // endpoint row of valid, kind, address and next hop
  localparam int ENDPOINT_VALID = ENDPOINT_BITS - 1;
  localparam int ENDPOINT_KIND = ENDPOINT_BITS - 2;
  localparam int ENDPOINT_ADDR_LSB = MAC_BITS;

  // I/G bit of the C-MAC's first byte
  localparam int GROUP_BIT = MAC_BITS - 8;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] candidate);
    logic [ENTRIES-1:0] below;
    below[0] = 1'b0;
    for (int e = 1; e < ENTRIES; e++)
      below[e] = below[e-1] | candidate[e-1];
    return candidate & ~below;
  endfunction

  // local reset copy
  logic                                  reset_n;

  // entry storage
  logic [ENTRIES-1:0]                    busy;
  logic [ENTRIES-1:0]                    alloc;
  logic [WORD_BITS-1:0]                  land_word;
  logic [ENTRIES-1:0][WORD_BITS-1:0]     entry_word;
  logic [ENTRIES-1:0][1:0][2:0]          entry_bank;
  logic [ENTRIES-1:0]                    entry_sa;

  // entry state
  logic [ENTRIES-1:0]                    searching;
  logic [ENTRIES-1:0][1:0]               pending;
  logic [ENTRIES-1:0][1:0]               out;
  logic [ENTRIES-1:0]                    waiting;
  logic [ENTRIES-1:0]                    landing;
  logic [ENTRIES-1:0]                    release_entry;

  // arrival stage
  logic                                  in_valid;
  logic [ENTRIES-1:0]                    in_entry;
  logic                                  in_group;
  logic [KEY_BITS-1:0]                   in_key;
  logic [1:0][2:0]                       in_bank;
  logic                                  present_new;
  logic [1:0]                            offer_ways;
  logic [ENTRIES-1:0]                    offer_entry;
  logic [1:0][2:0]                       offer_bank;
  logic                                  held_valid;
  logic [1:0]                            held_ways;
  logic [ENTRIES-1:0]                    held_entry;
  logic [1:0][2:0]                       held_bank;

  // presentation, grant, flight and compare stages
  logic [ENTRIES-1:0]                    turn;
  logic [ENTRIES-1:0]                    waiting_search;
  logic [ENTRIES-1:0]                    pick;
  logic [1:0]                            pick_ways;
  logic [1:0][2:0]                       pick_bank;
  logic [ENTRIES-1:0]                    present_entry;
  logic [ENTRIES-1:0]                    granted_entry;
  logic [1:0]                            granted_ways;
  logic [1:0]                            present_ways;
  logic [1:0][2:0]                       present_bank;
  logic [1:0][2:0]                       granted_bank;
  logic [KEY_BITS-1:0]                   operand_key;
  logic [1:0][10:0]                      operand_index;
  logic [1:0]                            refused;
  logic [1:0]                            retry_ways;
  logic                                  retry_now;
  logic [1:0]                            flight_valid;
  logic [ENTRIES-1:0]                    flight_entry;
  logic [1:0][2:0]                       flight_bank;
  logic [1:0][7:0]                       flight_row;
  logic [1:0]                            compare_valid;
  logic [ENTRIES-1:0]                    compare_entry;
  logic [1:0][2:0]                       compare_bank;
  logic [1:0][7:0]                       compare_select;
  logic [1:0][7:0]                       compare_row;

  // result stage
  logic [1:0]                            arrive_hit;
  logic [1:0]                            way_hit;
  logic [1:0][RESULT_BITS-1:0]           way_row;
  logic [1:0][2:0]                       way_bank;
  logic [1:0][7:0]                       way_index;
  logic                                  take_first;
  logic [1:0]                            result_valid;
  logic [ENTRIES-1:0]                    result_entry;
  logic [ADDR_BITS:0]                    compare_source;
  logic                                  compare_sa;
  logic [EP_ID_BITS-1:0]                 compare_flood;
  logic [TAG_BITS-1:0]                   compare_tag;
  logic                                  compare_ingress;
  logic                                  compare_live;
  logic [1:0]                            compare_seen;
  logic                                  early_sa;
  logic [ENTRIES-1:0]                    key_entry;
  logic [ADDR_BITS:0]                    result_source;
  logic [EP_ID_BITS-1:0]                 result_flood;
  logic [TAG_BITS-1:0]                   result_tag;
  logic                                  result_ingress;
  logic                                  result_hit;
  logic [RESULT_BITS-1:0]                result_row;
  logic [3:0]                            result_bank;
  logic [7:0]                            result_index;
  logic                                  result_live;
  logic                                  result_sa;
  logic                                  all_missed;
  logic                                  complete;
  logic                                  complete_sa;
  logic                                  complete_da;
  logic                                  replay;
  logic [KEY_BITS-1:0]                   result_key;

  // SA report
  logic [1:0]                            way_same;
  logic                                  report_same;
  logic                                  report_static;
  logic                                  report_event_valid;
  logic [1:0]                            report_event;

  // endpoint slots, in order: requested, read, checked
  logic [ENDPOINT_SLOTS-1:0]             slot_hit;
  logic [ENDPOINT_SLOTS-1:0][EP_ID_BITS-1:0] slot_id;
  logic [ENDPOINT_SLOTS-1:0][ADDR_BITS:0] slot_source;
  logic [ENDPOINT_SLOTS-1:0][TAG_BITS-1:0] slot_tag;
  logic [ENDPOINT_SLOTS-1:0]             slot_ingress;
  logic [ENDPOINT_SLOTS-1:0][EP_ID_BITS-1:0] slot_flood;
  logic [SLOT_BITS-1:0]                  slot_head;
  logic [SLOT_BITS-1:0]                  check_slot;
  logic [SLOT_BITS-1:0]                  slot_request;
  logic [SLOT_BITS-1:0]                  slot_tail;
  logic [ENDPOINT_SLOTS-1:0]             slot_held;
  logic [ENDPOINT_SLOTS-1:0]             slot_unserved;
  logic [SLOT_BITS-1:0]                  request_next;
  logic [ENDPOINT_SLOTS-1:0]             unserved_next;
  logic [EP_ID_BITS-1:0]                 request_id;
  logic                                  room;
  logic [ENTRIES-1:0]                    flood_waiting;
  logic [ENTRIES-1:0]                    flood_pick;
  logic [EP_ID_BITS-1:0]                 pick_flood;
  logic [TAG_BITS-1:0]                   pick_tag;
  logic                                  pick_ingress;
  logic                                  push;
  logic                                  result_da;
  logic                                  push_entry_valid;
  logic                                  push_hit;
  logic [ENTRIES-1:0]                    push_entry;
  logic [EP_ID_BITS-1:0]                 entry_flood;
  logic [TAG_BITS-1:0]                   entry_tag;
  logic                                  entry_ingress;
  logic [EP_ID_BITS-1:0]                 push_id;
  logic [EP_ID_BITS-1:0]                 push_flood;
  logic [TAG_BITS-1:0]                   push_tag;
  logic                                  push_ingress;
  logic                                  check_valid;
  logic                                  endpoint_valid;
  logic                                  endpoint_kind;
  logic [ADDR_BITS-1:0]                  endpoint_addr;
  logic [ADDR_BITS:0]                    check_source;
  logic                                  check_match;
  logic [ENDPOINT_BITS-1:0]              read_row;
  logic                                  retry;
  logic                                  retry_pending;
  logic [SLOT_BITS-1:0]                  retry_slot;
  logic                                  answer;

  // responses
  logic [ENTRIES-1:0]                    respond_waiting;
  logic [ENTRIES-1:0]                    respond_pick;
  logic                                  respond_later;
  logic                                  respond_now;
  logic                                  respond_early;
  logic                                  result_answered;
  logic [TAG_BITS-1:0]                   select_tag;

  // credits
  logic [ENTRIES-1:0]                    idle;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // arrival stage, where the request is written into a free entry and the bank of each way is hashed;
  // the entry after it is chosen from the registered busy bits, so the arrival only selects between two
  // precomputed candidates
  assign in_valid = req_valid;
  assign in_entry = alloc;
  assign in_group = (req_kind == SEARCH_DA) & req_key[GROUP_BIT];
  assign in_key = req_key;
  assign landing = {ENTRIES{in_valid}} & in_entry;

  assign land_word = {req_kind, req_tag, req_key, req_src_kind, req_src_addr[ADDR_BITS-1:EP_ID_BITS],
                      (req_kind == SEARCH_SA) ? req_src_addr[EP_ID_BITS-1:0] : req_flood};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
      alloc <= ENTRIES'(1);
    end else begin
      busy <= (busy & ~release_entry) | landing;
      alloc <= req_valid ? lowest(~busy & ~alloc) : lowest(~busy);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word;
    logic [1:0][2:0]      bank;

    lofa_clock_gate u_gate (
      .clk         (clk),
      .enable      (landing[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= land_word;
      bank <= in_bank;
    end

    assign entry_word[e] = word;
    assign entry_bank[e] = bank;
    assign entry_sa[e] = (word[WORD_KIND] == SEARCH_SA);
  end

  always_comb begin
    logic [7:0] unused_row;
    for (int w = 0; w < 2; w++)
      {in_bank[w], unused_row} = mac_index(w[0], in_key);
  end

  // presentation
  // one entry per cycle offers every half it still has to search; entries waiting since an
  // earlier cycle go first, in turn from a rotating mask of the entries after the last one
  // picked, before a request that just arrived
  always_comb begin
    logic [ENTRIES-1:0] after_turn;
    for (int e = 0; e < ENTRIES; e++)
      waiting_search[e] = |pending[e];
    after_turn = waiting_search & turn;
    pick = (|after_turn) ? lowest(after_turn) : lowest(waiting_search);
  end

  always_comb begin
    pick_ways = '0;
    pick_bank = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_ways = pick_ways | ({2{pick[e]}} & pending[e]);
      pick_bank = pick_bank | ({6{pick[e]}} & entry_bank[e]);
    end
  end

  assign present_new = in_valid & !in_group & !(|waiting_search) & !held_valid;

  // an offer held back by a retry goes first, and no entry is picked meanwhile
  always_comb begin
    if (held_valid) begin
      offer_ways = held_ways;
      offer_entry = held_entry;
      offer_bank = held_bank;
    end else if (|waiting_search) begin
      offer_ways = pick_ways;
      offer_entry = pick;
      offer_bank = pick_bank;
    end else begin
      offer_ways = {2{present_new}};
      offer_entry = in_entry & {ENTRIES{present_new}};
      offer_bank = in_bank;
    end
  end

  // A half that a bank refused is offered again in the next cycle, and the offer it displaces waits a
  // cycle in the held registers. Going round through the pending bits cost three cycles a refusal, which
  // let a DA search at a busy bank hold the lane's frame slots until its receive port stalled.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      present_ways <= '0;
      present_entry <= '0;
      held_valid <= 1'b0;
      turn <= '1;
    end else begin
      present_ways <= retry_now ? retry_ways : offer_ways;
      present_entry <= retry_now ? granted_entry : offer_entry;
      held_valid <= retry_now & (|offer_ways);
      if ((|waiting_search) & !held_valid)
        for (int e = 0; e < ENTRIES; e++)
          turn[e] <= |(pick & ((ENTRIES'(1) << e) - 1'b1));
    end
  end

  always_ff @(posedge clk) begin
    present_bank <= retry_now ? granted_bank : offer_bank;
    held_ways <= offer_ways;
    held_entry <= offer_entry;
    held_bank <= offer_bank;
  end

  // the bank index is decoded after its register, on the way to the arbiters
  always_comb begin
    for (int w = 0; w < 2; w++)
      bank_request[w] = {8{present_ways[w]}} & (8'(1) << present_bank[w]);
  end

  // operands, read and hashed while the banks arbitrate
  always_comb begin
    operand_key = '0;
    for (int e = 0; e < ENTRIES; e++)
      operand_key = operand_key | ({KEY_BITS{present_entry[e]}} & entry_word[e][WORD_KEY_LSB +: KEY_BITS]);
    operand_index[0] = mac_index(1'b0, operand_key);
    operand_index[1] = mac_index(1'b1, operand_key);
  end

  // grant stage: last cycle's presentation addresses the banks that granted it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted_entry <= '0;
      granted_ways <= '0;
    end else begin
      granted_entry <= present_entry;
      granted_ways <= present_ways;
    end
  end

  always_ff @(posedge clk) begin
    granted_bank <= present_bank;
    bank_row[0] <= operand_index[0][7:0];
    bank_row[1] <= operand_index[1][7:0];
    bank_key <= operand_key[KEY_BITS-1:11];
  end

  assign refused = granted_ways & ~bank_granted;
  assign retry_ways = refused & {2{|(granted_entry & searching)}};
  assign retry_now = |retry_ways;

  // flight stage: the banks read
  always_ff @(posedge clk) begin
    if (!reset_n)
      flight_valid <= '0;
    else
      flight_valid <= granted_ways & bank_granted;
  end

  always_ff @(posedge clk) begin
    flight_entry <= granted_entry;
    flight_bank <= granted_bank;
    flight_row <= bank_row;
  end

  // compare stage: the banks compare and register their results; the entry's fields are selected
  // here, so that the result stage starts from registers
  always_ff @(posedge clk) begin
    if (!reset_n)
      compare_valid <= '0;
    else
      compare_valid <= flight_valid;
  end

  always_comb begin
    compare_source = '0;
    compare_sa = 1'b0;
    compare_flood = '0;
    compare_tag = '0;
    compare_ingress = 1'b0;
    compare_live = 1'b0;
    compare_seen = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      compare_source = compare_source | ({(ADDR_BITS + 1){compare_entry[e]}} & entry_word[e][WORD_SRC_KIND:WORD_DATA_LSB]);
      compare_sa = compare_sa | (compare_entry[e] & entry_sa[e]);
      compare_flood = compare_flood | ({EP_ID_BITS{compare_entry[e]}} & entry_word[e][WORD_DATA_LSB +: EP_ID_BITS]);
      compare_tag = compare_tag | ({TAG_BITS{compare_entry[e]}} & entry_word[e][WORD_TAG_LSB +: TAG_BITS]);
      compare_ingress = compare_ingress | (compare_entry[e] & entry_word[e][WORD_SRC_KIND]);
      compare_live = compare_live | (compare_entry[e] & searching[e]);
      compare_seen = compare_seen | ({2{compare_entry[e]}} & ~pending[e] & ~out[e]);
    end
  end

  // an SA search whose halves are both here, or whose other half has already missed, completes whatever
  // the compares give, so it is answered from this stage and the result stage sends only its learn report;
  // a half one cycle ahead still reads as out here, so no search is answered twice
  assign early_sa = (|compare_valid) & compare_sa & compare_live & (&(compare_seen | compare_valid));

  always_ff @(posedge clk) begin
    compare_entry <= flight_entry;
    compare_bank <= flight_bank;
    for (int w = 0; w < 2; w++)
      compare_select[w] <= 8'(1) << flight_bank[w];
    compare_row <= flight_row;
  end

  // result stage: a key is never held in both ways, so at most one half hits; each bank result
  // arrives from across the band, so it is picked by a one-hot copy of the bank index
  always_comb begin
    for (int w = 0; w < 2; w++)
      arrive_hit[w] = compare_valid[w] & (|(bank_hit[w] & compare_select[w]));
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      result_valid <= '0;
    else
      result_valid <= compare_valid;
  end

  // the entry is kept twice, so that the key select does not load the completion logic
  always_ff @(posedge clk) begin
    result_entry <= compare_entry;
    key_entry <= compare_entry;
    result_source <= compare_source;
    result_sa <= compare_sa;
    result_flood <= compare_flood;
    result_tag <= compare_tag;
    result_ingress <= compare_ingress;
    result_answered <= respond_early;
    way_hit <= arrive_hit;
    for (int w = 0; w < 2; w++)
      way_row[w] <= bank_result[w][compare_bank[w]];
    way_bank <= compare_bank;
    way_index <= compare_row;
  end

  // both halves are registered apart, so the late compare result selects nothing before the register
  assign take_first = way_hit[0];
  assign result_hit = way_hit[0] | way_hit[1];
  assign result_row = take_first ? way_row[0] : way_row[1];
  assign result_bank = take_first ? {1'b0, way_bank[0]} : {1'b1, way_bank[1]};
  assign result_index = take_first ? way_index[0] : way_index[1];

  // completion: a hit, or a miss in both ways; a half of a searching entry that is neither
  // waiting nor out has missed
  always_comb begin
    logic [1:0] seen;
    seen = '0;
    result_live = 1'b0;
    result_key = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      result_live = result_live | (result_entry[e] & searching[e]);
      seen = seen | ({2{result_entry[e]}} & ~pending[e] & ~out[e]);
      result_key = result_key | ({KEY_BITS{key_entry[e]}} & entry_word[e][WORD_KEY_LSB +: KEY_BITS]);
    end
    all_missed = &(seen | result_valid);
    complete = (|result_valid) & result_live & (result_hit | all_missed);
  end

  assign complete_sa = complete & result_sa;
  assign complete_da = complete & !result_sa;

  // a DA hit that finds no endpoint slot is searched again, since its row is not kept
  assign replay = complete_da & result_hit & !push_entry_valid;

  // SA report: learn on a miss, move on a new source, refresh an aged entry, never a static one;
  // each way's source is compared, so that the hit selects one bit and not the whole row
  always_comb begin
    for (int w = 0; w < 2; w++)
      way_same[w] = (way_row[w][RESULT_SRC_KIND:0] == result_source);
  end

  assign report_same = take_first ? way_same[0] : way_same[1];
  assign report_static = result_row[RESULT_STATIC];

  always_comb begin
    report_event_valid = 1'b1;
    report_event = 2'd0;
    if (result_hit) begin
      report_event = report_same ? 2'd2 : 2'd1;
      report_event_valid = !report_static & (!report_same | result_row[RESULT_AGED]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      sa_valid <= 1'b0;
    else
      sa_valid <= complete_sa & report_event_valid;
  end

  always_ff @(posedge clk) begin
    sa_event <= report_event;
    sa_key <= result_key;
    sa_src_kind <= result_source[ADDR_BITS];
    sa_src_addr <= result_source[ADDR_BITS-1:0];
    sa_bank <= result_bank;
    sa_row <= result_index;
  end

  // endpoint slots
  // a DA leaves its entry when it takes a slot, with all the slot needs to answer; a failed
  // check goes back in at the tail for its flood endpoint a cycle later, and finds room because
  // its own slot was freed the cycle before any other push could take it; a finished DA search
  // comes next, and a flood endpoint that waits (group, or a miss that found no room) takes a
  // cycle in which no DA result arrives, so that the selects never wait on the completion
  assign room = !slot_held[ENDPOINT_SLOTS-1];
  assign flood_waiting = waiting & busy & ~entry_sa;
  assign flood_pick = lowest(flood_waiting);
  assign result_da = (|result_valid) & !result_sa;
  assign push_entry_valid = !retry_pending & room & (complete_da | (!result_da & (|flood_waiting)));
  assign push = retry_pending | push_entry_valid;
  assign push_entry = result_da ? result_entry : flood_pick;
  assign push_hit = !retry_pending & result_da & result_hit;

  // a finished DA search brings the fields taken at its compare stage; a waiting flood endpoint is read
  // from its entry
  always_comb begin
    pick_flood = '0;
    pick_tag = '0;
    pick_ingress = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_flood = pick_flood | ({EP_ID_BITS{flood_pick[e]}} & entry_word[e][WORD_DATA_LSB +: EP_ID_BITS]);
      pick_tag = pick_tag | ({TAG_BITS{flood_pick[e]}} & entry_word[e][WORD_TAG_LSB +: TAG_BITS]);
      pick_ingress = pick_ingress | (flood_pick[e] & entry_word[e][WORD_SRC_KIND]);
    end
  end

  assign entry_flood = result_da ? result_flood : pick_flood;
  assign entry_tag = result_da ? result_tag : pick_tag;
  assign entry_ingress = result_da ? result_ingress : pick_ingress;

  assign push_flood = retry_pending ? slot_flood[retry_slot] : entry_flood;
  assign push_tag = retry_pending ? slot_tag[retry_slot] : entry_tag;
  assign push_ingress = retry_pending ? slot_ingress[retry_slot] : entry_ingress;
  assign push_id = push_hit ? result_row[RESULT_EP_LSB +: EP_ID_BITS] : push_flood;

  for (genvar s = 0; s < ENDPOINT_SLOTS; s++) begin : g_slot
    logic                  slot_clk;
    logic                  hit;
    logic [EP_ID_BITS-1:0] id;
    logic [ADDR_BITS:0]    source;
    logic [TAG_BITS-1:0]   tag;
    logic                  ingress;
    logic [EP_ID_BITS-1:0] flood;

    lofa_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (slot_tail == SLOT_BITS'(s))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      hit <= push_hit;
      id <= push_id;
      source <= result_row[RESULT_SRC_KIND:0];
      tag <= push_tag;
      ingress <= push_ingress;
      flood <= push_flood;
    end

    assign slot_hit[s] = hit;
    assign slot_id[s] = id;
    assign slot_source[s] = source;
    assign slot_tag[s] = tag;
    assign slot_ingress[s] = ingress;
    assign slot_flood[s] = flood;
  end

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(ENDPOINT_SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // slot counts are kept as thermometer codes, so a late push only steers a shift
  function automatic logic [ENDPOINT_SLOTS-1:0] count(input logic [ENDPOINT_SLOTS-1:0] level,
                                                      input logic up, input logic down);
    if (up & !down)
      return {level[ENDPOINT_SLOTS-2:0], 1'b1};
    else if (down & !up)
      return {1'b0, level[ENDPOINT_SLOTS-1:1]};
    else
      return level;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_head <= '0;
      check_slot <= '0;
      slot_request <= '0;
      slot_tail <= '0;
      slot_held <= '0;
      slot_unserved <= '0;
    end else begin
      if (push)
        slot_tail <= next_slot(slot_tail);
      if (endpoint_served)
        slot_request <= next_slot(slot_request);
      if (check_valid) begin
        slot_head <= next_slot(slot_head);
        check_slot <= next_slot(check_slot);
      end
      slot_held <= count(slot_held, push, check_valid);
      slot_unserved <= unserved_next;
    end
  end

  // the request register follows the oldest slot not yet served; a served request drops a
  // cycle later, and the endpoint bank masks it in that cycle
  always_comb begin
    request_next = endpoint_served ? next_slot(slot_request) : slot_request;
    unserved_next = count(slot_unserved, push, endpoint_served);
  end

  // a push lands in the request register when it becomes the oldest slot not yet served; the select
  // leaves the push itself out, since with no push the register is not looked at
  always_comb begin
    if ((slot_tail == request_next) & !slot_unserved[ENDPOINT_SLOTS-1])
      request_id = push_id;
    else
      request_id = slot_id[request_next];
  end

  // the bank is decoded here, so that the banks arbitrate straight from registers
  always_ff @(posedge clk) begin
    if (!reset_n)
      endpoint_request <= '0;
    else
      endpoint_request <= {4{unserved_next[0]}} & (4'(1) << request_id[EP_ID_BITS-1:8]);
  end

  always_ff @(posedge clk) begin
    endpoint_id <= request_id;
  end

  // endpoint read data, which arrives in the cycle that shows the request served, while the request
  // register still holds its ID, and lands straight in the response registers
  always_ff @(posedge clk) begin
    if (!reset_n)
      check_valid <= 1'b0;
    else
      check_valid <= endpoint_served;
  end

  logic endpoint_clk;

  lofa_clock_gate u_endpoint_gate (
    .clk         (clk),
    .enable      (endpoint_served),
    .test_enable (test_enable),
    .gated_clk   (endpoint_clk)
  );

  assign read_row = endpoint_data[endpoint_id[EP_ID_BITS-1:8]];

  // the check works on its own copy of the row, so that the response registers can stand near the
  // slice; the slot being checked is always the oldest, so a copy of the head pointer takes its source
  // along with the row, and the check compares two registers
  always_ff @(posedge endpoint_clk) begin
    endpoint_valid <= read_row[ENDPOINT_VALID];
    endpoint_kind <= read_row[ENDPOINT_KIND];
    endpoint_addr <= read_row[ENDPOINT_ADDR_LSB +: ADDR_BITS];
    check_source <= slot_source[check_slot];
    rsp_ep_kind <= read_row[ENDPOINT_KIND];
    rsp_ep_addr <= read_row[ENDPOINT_ADDR_LSB +: ADDR_BITS];
    rsp_ep_nexthop <= read_row[MAC_BITS-1:0];
  end

  // endpoint check of a hit: the row must be valid and hold the entry's source
  assign check_match = endpoint_valid & ({endpoint_kind, endpoint_addr} == check_source);

  assign retry = check_valid & slot_hit[slot_head] & !check_match;
  assign answer = check_valid & !retry;

  always_ff @(posedge clk) begin
    if (!reset_n)
      retry_pending <= 1'b0;
    else
      retry_pending <= retry;
  end

  always_ff @(posedge clk) begin
    retry_slot <= slot_head;
  end

  // responses
  // an endpoint check owns the response register in its cycle, even when it retries, so an SA
  // answer never waits on the check's compare; an SA answer that meets it is sent later
  assign respond_waiting = waiting & busy & entry_sa;
  assign respond_pick = lowest(respond_waiting);
  assign respond_later = !check_valid & (|respond_waiting);
  assign respond_early = !check_valid & !(|respond_waiting) & early_sa;
  assign respond_now = !check_valid & !(|respond_waiting) & !early_sa & complete_sa & !result_answered;

  always_comb begin
    select_tag = early_sa ? compare_tag : result_tag;
    if (|respond_waiting) begin
      select_tag = '0;
      for (int e = 0; e < ENTRIES; e++)
        select_tag = select_tag | ({TAG_BITS{respond_pick[e]}} & entry_word[e][WORD_TAG_LSB +: TAG_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= answer | respond_later | respond_now | respond_early;
  end

  always_ff @(posedge clk) begin
    rsp_kind <= check_valid ? SEARCH_DA : SEARCH_SA;
    rsp_tag <= check_valid ? slot_tag[slot_head] : select_tag;
    rsp_drop <= check_valid & (!endpoint_valid | (endpoint_kind == slot_ingress[slot_head]));
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      searching <= '0;
      pending <= '0;
      out <= '0;
      waiting <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic [1:0] pending_next;
        logic [1:0] out_next;
        logic       searching_next;
        logic       waiting_next;

        pending_next = pending[e];
        out_next = out[e];
        searching_next = searching[e];
        waiting_next = waiting[e];

        // arrival
        if (landing[e]) begin
          searching_next = !in_group;
          pending_next = {2{!in_group & !present_new}};
          out_next = {2{present_new}};
          waiting_next = in_group;
        end

        // presentation and grant
        if ((|waiting_search) & !held_valid & pick[e]) begin
          pending_next = '0;
          out_next = out_next | pending[e];
        end

        // result
        if (result_entry[e] & (|result_valid)) begin
          out_next = out_next & ~result_valid;
          if (replay) begin
            pending_next = ~out_next;
          end else if (complete) begin
            searching_next = 1'b0;
            pending_next = '0;
          end
          if (complete_sa & !respond_now & !result_answered)
            waiting_next = 1'b1;
          if (complete_da & !result_hit & !push_entry_valid)
            waiting_next = 1'b1;
        end

        // endpoint slots and responses
        if (push_entry_valid & push_entry[e])
          waiting_next = 1'b0;
        if (respond_later & respond_pick[e])
          waiting_next = 1'b0;

        if (!searching_next)
          pending_next = '0;

        // a refused half of an entry that still searches stays out, since it is offered again at once; the
        // grant comes late, so it reaches only the out bits of an entry that has finished
        if (granted_entry[e] & !searching[e])
          out_next = out_next & ~refused;

        pending[e] <= pending_next;
        out[e] <= out_next;
        searching[e] <= searching_next;
        waiting[e] <= waiting_next;
      end
    end
  end

  // release and credits
  // one entry is released a cycle, so each release is one credit pulse and no count is kept
  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      idle[e] = busy[e] & !searching[e] & !(|out[e]) & !waiting[e];
  end

  assign release_entry = lowest(idle);

  always_ff @(posedge clk) begin
    if (!reset_n)
      req_credit <= 1'b0;
    else
      req_credit <= |idle;
  end

  // checks
  // they are armed once the tables are cleared, which only a reset starts, so that a random
  // state ahead of the first reset does not trip them
  a_room_on_arrival: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    req_valid |-> (|alloc));
  a_credits_bounded: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    ($countones(busy) + 32'(req_credit)) <= SEARCH_CREDITS);
  a_early_answer_completes: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    result_answered & (|result_valid) |-> complete_sa);
  a_push_has_room: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    push & !check_valid |-> room);

endmodule

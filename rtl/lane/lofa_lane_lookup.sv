module lofa_lane_lookup
  import lofa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // frames from the parser
  input  logic                  frame_new,
  input  logic                  frame_pbb,
  input  logic [SID_BITS-1:0]   frame_sid,
  input  logic [MAC_BITS-1:0]   frame_cda,
  input  logic [MAC_BITS-1:0]   frame_csa,
  input  logic [ADDR_BITS-1:0]  frame_src,
  input  logic                  frame_end,
  input  logic                  frame_single,
  input  logic                  frame_long,
  input  logic [10:0]           frame_length,

  // map lookup
  output logic                  map_req_valid,
  output logic                  map_req_table,
  output logic [SID_BITS-1:0]   map_req_key,
  input  logic                  map_req_grant,
  input  logic                  map_rsp_valid,
  input  logic                  map_rsp_hit,
  input  logic [SID_BITS-1:0]   map_rsp_value,
  input  logic [EP_ID_BITS-1:0] map_rsp_flood,

  // searches, registered by the slice on both sides
  output logic                  srch_req_valid,
  output logic                  srch_req_kind,
  output logic [TAG_BITS-1:0]   srch_req_tag,
  output logic [KEY_BITS-1:0]   srch_req_key,
  output logic [EP_ID_BITS-1:0] srch_req_flood,
  output logic                  srch_req_src_kind,
  output logic [ADDR_BITS-1:0]  srch_req_src_addr,
  input  logic                  srch_req_credit,
  input  logic                  srch_rsp_valid,
  input  logic                  srch_rsp_kind,
  input  logic [TAG_BITS-1:0]   srch_rsp_tag,
  input  logic                  srch_rsp_drop,
  input  logic                  srch_rsp_ep_kind,
  input  logic [ADDR_BITS-1:0]  srch_rsp_ep_addr,
  input  logic [MAC_BITS-1:0]   srch_rsp_ep_nexthop,

  // frame released to the header builder
  output logic                  build_valid,
  output logic [MAC_BITS-1:0]   build_mac,
  output logic [31:0]           build_ip,
  output logic [SID_BITS-1:0]   build_sid,
  output logic [10:0]           build_length,
  input  logic                  build_ready,

  // frame at the read side of the delay FIFO
  input  logic                  read_done,
  output logic                  read_verdict_valid,
  output logic                  read_verdict_drop,
  output logic                  read_pbb,

  output logic [3:0]            slots_used,
  output logic [4:0]            tags_used,

  output logic                  event_long,
  output logic                  event_no_map,
  output logic                  event_endpoint
);

  localparam int SLOTS = 8;
  localparam int TAGS = 16;

  // frame slots by the low tag bits, the MAC holding the C-DA until the DA search answers
  logic [SID_BITS-1:0]   slot_sid    [SLOTS];
  logic [MAC_BITS-1:0]   slot_mac    [SLOTS];
  logic [MAC_BITS-1:0]   slot_csa    [SLOTS];
  logic [ADDR_BITS-1:0]  slot_src    [SLOTS];
  logic [SID_BITS-1:0]   slot_value  [SLOTS];
  logic [EP_ID_BITS-1:0] slot_flood  [SLOTS];
  logic [31:0]           slot_ip     [SLOTS];
  logic [10:0]           slot_length [SLOTS];
  logic [SLOTS-1:0]      slot_hit;
  logic [SLOTS-1:0]      slot_end;
  logic [SLOTS-1:0]      slot_long;
  logic [SLOTS-1:0]      slot_da_done;
  logic [SLOTS-1:0]      slot_da_drop;

  logic [TAGS-1:0]       tag_pbb;
  logic [TAGS-1:0]       tag_verdict;
  logic [TAGS-1:0]       tag_drop;
  logic [TAGS-1:0]       tag_sa_wait;

  // Frame pointers advance in this order: alloc, map, result and da. The sa and build pointers both
  // trail da, free trails both of them, read trails build, and retire trails read and free.
  logic [4:0] alloc_ptr;
  logic [4:0] map_ptr;
  logic [4:0] result_ptr;
  logic [4:0] da_ptr;
  logic [4:0] sa_ptr;
  logic [4:0] build_ptr;
  logic [4:0] free_ptr;
  logic [4:0] read_ptr;
  logic [4:0] retire_ptr;

  logic [2:0] alloc_slot;
  logic [2:0] end_slot;

  assign alloc_slot = alloc_ptr[2:0];
  assign end_slot = frame_single ? alloc_slot : alloc_slot - 3'd1;

  // map request, loaded straight from the parser when nothing waits
  logic map_pending;
  logic map_load;
  logic map_next;

  assign map_pending = map_ptr != alloc_ptr;
  assign map_load = !map_req_valid || map_req_grant;
  assign map_next = map_load && (map_pending || frame_new);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_req_valid <= 1'b0;
      map_req_table <= 1'b0;
    end else if (map_load) begin
      map_req_valid <= map_pending || frame_new;
      if (map_next)
        map_req_table <= map_pending ? tag_pbb[map_ptr[3:0]] : frame_pbb;
    end
  end

  always_ff @(posedge clk) begin
    if (map_next)
      map_req_key <= map_pending ? slot_sid[map_ptr[2:0]] : frame_sid;
  end

  // DA search once the map has answered, straight from the answer when it is for this frame
  logic [2:0]            da_slot;
  logic                  da_direct;
  logic                  da_pending;
  logic                  da_hit;
  logic                  da_want;
  logic                  da_skip;
  logic [SID_BITS-1:0]   da_value;
  logic [EP_ID_BITS-1:0] da_flood;

  assign da_slot = da_ptr[2:0];
  assign da_direct = da_ptr == result_ptr;
  assign da_pending = !da_direct || map_rsp_valid;
  assign da_hit = da_direct ? map_rsp_hit : slot_hit[da_slot];
  assign da_want = da_pending && da_hit;
  assign da_skip = da_pending && !da_hit;
  assign da_value = da_direct ? map_rsp_value : slot_value[da_slot];
  assign da_flood = da_direct ? map_rsp_flood : slot_flood[da_slot];

  // SA search, which for a PBB frame waits for its end because a long one makes no search
  logic [2:0] sa_slot;
  logic       sa_pending;
  logic       sa_pbb;
  logic       sa_none;
  logic       sa_want;
  logic       sa_skip;

  assign sa_slot = sa_ptr[2:0];
  assign sa_pending = sa_ptr != da_ptr;
  assign sa_pbb = tag_pbb[sa_ptr[3:0]];
  assign sa_none = !slot_hit[sa_slot] || slot_csa[sa_slot][40];
  assign sa_want = sa_pending && !sa_none && (!sa_pbb || (slot_end[sa_slot] && !slot_long[sa_slot]));
  assign sa_skip = sa_pending && (sa_none || (sa_pbb && slot_end[sa_slot] && slot_long[sa_slot]));

  // credits and request
  logic [3:0]          credits;
  logic                issue_da;
  logic                issue_sa;
  logic [2:0]          use_slot;
  logic [TAG_BITS-1:0] use_tag;
  logic                use_pbb;
  logic [SID_BITS-1:0] use_value;

  assign issue_da = da_want && credits != 4'd0;
  assign issue_sa = sa_want && credits != 4'd0 && !da_want;
  assign use_slot = da_want ? da_slot : sa_slot;
  assign use_tag = da_want ? da_ptr[3:0] : sa_ptr[3:0];
  assign use_pbb = tag_pbb[use_tag];
  assign use_value = da_want ? da_value : slot_value[sa_slot];

  assign srch_req_valid = issue_da || issue_sa;
  assign srch_req_kind = da_want ? SEARCH_DA : SEARCH_SA;
  assign srch_req_tag = use_tag;
  assign srch_req_key = {use_pbb ? slot_sid[use_slot] : use_value, da_want ? slot_mac[use_slot] : slot_csa[use_slot]};
  assign srch_req_flood = da_flood;
  assign srch_req_src_kind = use_pbb ? KIND_BMAC : KIND_VTEP;
  assign srch_req_src_addr = slot_src[use_slot];

  logic [3:0] credits_up;
  logic [3:0] credits_down;

  assign credits_up = credits + 4'd1;
  assign credits_down = credits - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 4'(SEARCH_CREDITS);
    else if (srch_req_valid && !srch_req_credit)
      credits <= credits_down;
    else if (srch_req_credit && !srch_req_valid)
      credits <= credits_up;
  end

  // search response, where an endpoint of the ingress kind counts as invalid
  logic       response_da;
  logic       response_sa;
  logic [2:0] response_slot;
  logic       response_pbb;

  assign response_da = srch_rsp_valid && srch_rsp_kind == SEARCH_DA;
  assign response_sa = srch_rsp_valid && srch_rsp_kind == SEARCH_SA;
  assign response_slot = srch_rsp_tag[2:0];
  assign response_pbb = tag_pbb[srch_rsp_tag];

  // release in order, taking a DA answer of this cycle directly
  logic [2:0] build_slot;
  logic       build_pbb;
  logic       build_end_now;
  logic       build_ended;
  logic       build_bypass;
  logic       build_hit;
  logic       build_long;
  logic       build_known;
  logic       build_endpoint_drop;
  logic       build_drop;
  logic       build_decide;
  logic       build_fire;

  assign build_slot = build_ptr[2:0];
  assign build_pbb = tag_pbb[build_ptr[3:0]];
  assign build_bypass = response_da && srch_rsp_tag == build_ptr[3:0];
  assign build_hit = slot_hit[build_slot];

  // a PBB frame may be released in the cycle its end leaves the parser
  assign build_end_now = frame_end && end_slot == build_slot;
  assign build_ended = slot_end[build_slot] || build_end_now;
  assign build_long = build_pbb && (build_end_now ? frame_long : slot_long[build_slot]);
  assign build_known = slot_da_done[build_slot] || build_bypass;
  assign build_endpoint_drop = build_bypass ? srch_rsp_drop || srch_rsp_ep_kind == build_pbb : slot_da_drop[build_slot];
  assign build_drop = build_long || !build_hit || build_endpoint_drop;
  assign build_decide = build_ptr != da_ptr && (!build_pbb || build_ended) && (!build_hit || build_known);
  assign build_fire = build_decide && (build_drop || build_ready);

  assign build_valid = build_fire && !build_drop;
  assign build_sid = slot_value[build_slot];
  assign build_length = build_end_now ? frame_length : slot_length[build_slot];

  always_comb begin
    if (!build_bypass)
      build_mac = slot_mac[build_slot];
    else if (build_pbb)
      build_mac = srch_rsp_ep_nexthop;
    else
      build_mac = srch_rsp_ep_addr;
  end

  assign build_ip = build_bypass ? srch_rsp_ep_addr[31:0] : slot_ip[build_slot];

  assign event_long = build_fire && build_long;
  assign event_no_map = build_fire && !build_long && !build_hit;
  assign event_endpoint = build_fire && !build_long && build_hit && build_endpoint_drop;

  // read side and retirement, a tag staying busy until its SA search has answered
  logic free_go;
  logic retire_go;

  assign read_verdict_valid = tag_verdict[read_ptr[3:0]];
  assign read_verdict_drop = tag_drop[read_ptr[3:0]];
  assign read_pbb = tag_pbb[read_ptr[3:0]];
  assign free_go = free_ptr != build_ptr && free_ptr != sa_ptr;
  assign retire_go = retire_ptr != read_ptr && retire_ptr != free_ptr && !tag_sa_wait[retire_ptr[3:0]];
  assign slots_used = 4'(alloc_ptr - free_ptr);
  assign tags_used = alloc_ptr - retire_ptr;

  // pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      map_ptr <= '0;
      result_ptr <= '0;
      da_ptr <= '0;
      sa_ptr <= '0;
      build_ptr <= '0;
      free_ptr <= '0;
      read_ptr <= '0;
      retire_ptr <= '0;
      slot_hit <= '0;
      slot_end <= '0;
      slot_long <= '0;
      slot_da_done <= '0;
      slot_da_drop <= '0;
      tag_pbb <= '0;
      tag_verdict <= '0;
      tag_drop <= '0;
      tag_sa_wait <= '0;
    end else begin
      if (frame_new) begin
        alloc_ptr <= alloc_ptr + 5'd1;
        slot_end[alloc_slot] <= 1'b0;
        slot_long[alloc_slot] <= 1'b0;
        slot_da_done[alloc_slot] <= 1'b0;
        tag_pbb[alloc_ptr[3:0]] <= frame_pbb;
      end
      if (frame_end) begin
        slot_end[end_slot] <= 1'b1;
        slot_long[end_slot] <= frame_long;
      end
      if (map_next)
        map_ptr <= map_ptr + 5'd1;
      if (map_rsp_valid) begin
        result_ptr <= result_ptr + 5'd1;
        slot_hit[result_ptr[2:0]] <= map_rsp_hit;
      end
      if (issue_da || da_skip)
        da_ptr <= da_ptr + 5'd1;
      if (issue_sa || sa_skip)
        sa_ptr <= sa_ptr + 5'd1;
      if (issue_sa)
        tag_sa_wait[sa_ptr[3:0]] <= 1'b1;
      if (response_da) begin
        slot_da_done[response_slot] <= 1'b1;
        slot_da_drop[response_slot] <= srch_rsp_drop || srch_rsp_ep_kind == response_pbb;
      end
      if (response_sa)
        tag_sa_wait[srch_rsp_tag] <= 1'b0;
      if (build_fire) begin
        build_ptr <= build_ptr + 5'd1;
        tag_verdict[build_ptr[3:0]] <= 1'b1;
        tag_drop[build_ptr[3:0]] <= build_drop;
      end
      if (free_go)
        free_ptr <= free_ptr + 5'd1;
      if (read_done)
        read_ptr <= read_ptr + 5'd1;
      if (retire_go) begin
        retire_ptr <= retire_ptr + 5'd1;
        tag_verdict[retire_ptr[3:0]] <= 1'b0;
      end
    end
  end

  // slot contents
  always_ff @(posedge clk) begin
    if (frame_new) begin
      slot_sid[alloc_slot] <= frame_sid;
      slot_mac[alloc_slot] <= frame_cda;
      slot_csa[alloc_slot] <= frame_csa;
      slot_src[alloc_slot] <= frame_src;
    end
    if (frame_end)
      slot_length[end_slot] <= frame_length;
    if (map_rsp_valid) begin
      slot_value[result_ptr[2:0]] <= map_rsp_value;
      slot_flood[result_ptr[2:0]] <= map_rsp_flood;
    end
    if (response_da) begin
      slot_mac[response_slot] <= response_pbb ? srch_rsp_ep_nexthop : srch_rsp_ep_addr;
      slot_ip[response_slot] <= srch_rsp_ep_addr[31:0];
    end
  end

endmodule

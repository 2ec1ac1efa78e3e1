`timescale 1ns/1ps

module lofa_iwf_tb;
  import lofa_pkg::*;

  localparam int SCRIPT_WORDS = 65536;
  localparam int POOL = 4096;
  localparam int DEPTH = 1024;
  localparam int MAX_MESSAGES = 24;
  localparam int MAX_DIGESTS = 256;
  localparam int MAX_STATICS = 64;
  localparam int MAX_INJECT = 64;

  // script operations, as model/gen_cases.py writes them
  localparam logic [7:0] OP_PHASE = 8'h01;
  localparam logic [7:0] OP_IN = 8'h02;
  localparam logic [7:0] OP_OUT = 8'h03;
  localparam logic [7:0] OP_REPLY = 8'h04;
  localparam logic [7:0] OP_END_PHASE = 8'h05;
  localparam logic [7:0] OP_WAIT = 8'h06;
  localparam logic [7:0] OP_RESET = 8'h07;
  localparam logic [7:0] OP_WAIT_READY = 8'h08;
  localparam logic [7:0] OP_POLL = 8'h09;
  localparam logic [7:0] OP_NOTE = 8'h0A;
  localparam logic [7:0] OP_LANES = 8'h0B;
  localparam logic [7:0] OP_RESET_WAIT = 8'h0C;
  localparam logic [7:0] OP_TOTAL = 8'h0D;
  localparam logic [7:0] OP_FINISH = 8'h0F;
  localparam logic [7:0] OP_ENG_REGS = 8'h10;
  localparam logic [7:0] OP_ENG_SERVICE = 8'h11;
  localparam logic [7:0] OP_ENG_ENDPOINT = 8'h12;
  localparam logic [7:0] OP_ENG_STATIC = 8'h13;
  localparam logic [7:0] OP_ENG_PARAMS = 8'h14;
  localparam logic [7:0] OP_ENG_CONFIG = 8'h15;
  localparam logic [7:0] OP_ENG_START = 8'h16;
  localparam logic [7:0] OP_ENG_STOP = 8'h17;
  localparam logic [7:0] OP_ENG_COUNTERS = 8'h18;
  localparam logic [7:0] OP_ENG_DIGEST = 8'h19;
  localparam logic [7:0] OP_SOURCE = 8'h1A;
  localparam logic [7:0] OP_REPEAT = 8'h1B;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ref_clk = 1'b0;
  logic ref_rst_n = 1'b0;
  logic [LANES-1:0] rx_valid = '0;
  logic [LANES-1:0] rx_sop = '0;
  logic [LANES-1:0] rx_eop = '0;
  logic [LANES*EMPTY_BITS-1:0] rx_empty = '0;
  logic [LANES*BEAT_BITS-1:0] rx_data = '0;
  logic [LANES-1:0] rx_ready;
  logic [LANES-1:0] tx_valid;
  logic [LANES-1:0] tx_sop;
  logic [LANES-1:0] tx_eop;
  logic [LANES*EMPTY_BITS-1:0] tx_empty;
  logic [LANES*BEAT_BITS-1:0] tx_data;
  logic [LANES-1:0] tx_ready = '1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  lofa_iwf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ref_clk   (ref_clk),
    .ref_rst_n (ref_rst_n),
    .rx_valid  (rx_valid),
    .rx_sop    (rx_sop),
    .rx_eop    (rx_eop),
    .rx_empty  (rx_empty),
    .rx_data   (rx_data),
    .rx_ready  (rx_ready),
    .tx_valid  (tx_valid),
    .tx_sop    (tx_sop),
    .tx_eop    (tx_eop),
    .tx_empty  (tx_empty),
    .tx_data   (tx_data),
    .tx_ready  (tx_ready),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // control flags set at declaration, so that a random start state cannot arm anything
  bit armed = 1'b0;
  bit monitor_on = 1'b0;
  bit engine_on = 1'b0;
  bit driver_abort = 1'b0;
  bit core_in_reset = 1'b1;
  bit core_request = 1'b0;
  bit ref_request = 1'b0;

  // run settings; lane loops run to a variable because the simulator, unrolling their large bodies,
  // was seen to drop iterations
  int lane_count;
  string test_name;
  string script_name;
  real period_ns;
  int max_cycles;
  int override_tx_ready;
  int override_rx_gap;
  int override_window;
  int verbose;
  logic [31:0] bench_random;

  // script
  logic [63:0] script [SCRIPT_WORDS];
  int pc;
  int note_number;

  // frame descriptors
  int unsigned d_len [POOL];
  int unsigned d_base [POOL];
  logic [31:0] d_seed [POOL];
  logic [511:0] d_beat0 [POOL];
  logic [511:0] d_mask0 [POOL];
  longint d_at [POOL];
  int d_source [POOL];
  bit d_reply [POOL];
  bit d_at_least [POOL];
  bit d_busy [POOL];
  bit d_either [POOL];
  logic [31:0] d_other_source [POOL];
  int pool_next;
  bit other_pending;
  logic [31:0] other_source;

  // per-lane queues of descriptors
  int in_queue [LANES][DEPTH];
  int in_head [LANES];
  int in_tail [LANES];
  int out_queue [LANES][DEPTH];
  int out_head [LANES];
  int out_tail [LANES];
  int reply_queue [DEPTH];
  int reply_head;
  int reply_tail;

  // drivers and monitors
  longint cycle;
  int tx_ready_pct;
  int rx_gap_pct;
  int drive_frame [LANES];
  int drive_beat [LANES];
  int watch_frame [LANES];
  int watch_beat [LANES];
  bit held_valid [LANES];
  logic [511:0] held_data [LANES];
  logic [8:0] held_control [LANES];
  logic [LANES-1:0] next_valid;
  logic [LANES-1:0] next_sop;
  logic [LANES-1:0] next_eop;
  logic [LANES*EMPTY_BITS-1:0] next_empty;
  logic [LANES*BEAT_BITS-1:0] next_data;
  logic [LANES-1:0] next_ready;
  longint beats_in [LANES];
  longint beats_out [LANES];
  longint frames_in [LANES];
  longint frames_out [LANES];
  longint replies_seen;
  int errors;
  int reset_age;
  int release_age;
  bit reset_watch;
  bit taken_since_reset;
  logic [LANES-1:0] ready_since_reset;
  int core_request_cycles;
  int core_request_offset;
  int ref_request_cycles;
  bit poll_active;
  bit poll_got;
  logic [511:0] poll_beat;

  // workload engine
  logic [31:0] eng_vtep_ip;
  logic [47:0] eng_router_mac;
  logic [47:0] eng_local_bmac;
  logic [11:0] eng_bvid;
  int eng_services;
  logic [23:0] svc_vni [16];
  logic [23:0] svc_isid [16];
  logic [9:0] svc_vni_flood [16];
  logic [9:0] svc_isid_flood [16];
  bit ep_valid [1024];
  bit ep_kind [1024];
  logic [47:0] ep_addr [1024];
  logic [47:0] ep_nexthop [1024];
  logic [47:0] source_addr [2][16];
  int source_count [2];
  int static_count;
  int static_service [MAX_STATICS];
  bit static_ingress [MAX_STATICS];
  logic [9:0] static_ep [MAX_STATICS];
  logic [47:0] static_cmac [MAX_STATICS];
  int eng_kinds;
  int eng_static_pct;
  int eng_min_len;
  int eng_max_len;
  logic [31:0] eng_seed;
  logic [31:0] eng_state [LANES];
  int eng_index [LANES];
  int eng_frames [LANES];
  int digest_count;
  int digest_lane [MAX_DIGESTS];
  int digest_index [MAX_DIGESTS];
  logic [31:0] digest_in [MAX_DIGESTS];
  logic [31:0] digest_out [MAX_DIGESTS];
  int digest_in_len [MAX_DIGESTS];
  int digest_out_len [MAX_DIGESTS];
  int digests_checked;
  int inject_count;
  int inject_next;
  int inject_in [MAX_INJECT];
  int inject_reply [MAX_INJECT];
  int inject_interval;
  int inject_wait;
  int figure_id;
  longint window_start;
  longint window_end;
  longint window_in [LANES];
  longint window_out [LANES];
  logic [15:0] bench_sequence;

  // clocks: ref_clk starts at an odd phase so that its edges fall at changing points of the core cycle
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #1.111;
    forever begin
      #3.2;
      ref_clk = ~ref_clk;
    end
  end

  // frame access

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned chance();
    bench_random = xorshift(bench_random);
    return bench_random % 100;
  endfunction

  function automatic logic [7:0] pattern_byte(logic [31:0] seed, int offset);
    logic [31:0] position;
    logic [31:0] sum;
    position = offset;
    sum = seed + position * {24'd0, seed[15:8] | 8'h01} + (position >> 8) * 32'h35;
    return sum[7:0];
  endfunction

  function automatic logic [7:0] beat_byte(logic [511:0] beat, int index);
    return beat[511 - 8 * index -: 8];
  endfunction

  function automatic logic [511:0] byte_mask(int count);
    logic [511:0] mask;
    mask = '1;
    if (count >= 64)
      return mask;
    if (count <= 0)
      return '0;
    return mask << (8 * (64 - count));
  endfunction

  function automatic logic [511:0] beat_of(int d, int index);
    logic [511:0] beat;
    if (index == 0)
      return d_beat0[d];
    for (int i = 0; i < 64; i++)
      beat[511 - 8 * i -: 8] = pattern_byte(d_seed[d], 64 * index + i - int'(d_base[d]));
    return beat;
  endfunction

  function automatic logic [7:0] frame_byte(int d, int index);
    if (index < 64)
      return beat_byte(d_beat0[d], index);
    return pattern_byte(d_seed[d], index - int'(d_base[d]));
  endfunction

  function automatic logic [31:0] frame_digest(int d);
    logic [31:0] value;
    value = 32'h811C9DC5;
    for (int i = 0; i < int'(d_len[d]); i++)
      value = (value ^ {24'd0, frame_byte(d, i)}) * 32'h01000193;
    return value;
  endfunction

  function automatic int beats_of(int d);
    return (int'(d_len[d]) + 63) / 64;
  endfunction

  function automatic logic [5:0] empty_of(int d);
    return 6'((64 - int'(d_len[d]) % 64) % 64);
  endfunction

  function automatic void message(string text);
    if (errors < MAX_MESSAGES)
      $display("ERROR cycle %0d: %s", cycle, text);
    else if (errors == MAX_MESSAGES)
      $display("ERROR further messages suppressed");
    errors++;
  endfunction

  // $finish lets the calling process run on, so it is parked here
  task automatic stop();
    $finish;
    forever
      #1;
  endtask

  task automatic fail_now(string text);
    message(text);
    $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    stop();
  endtask

  function automatic int allocate();
    for (int tries = 0; tries < POOL; tries++) begin
      int d;
      d = pool_next;
      pool_next = (pool_next + 1) % POOL;
      if (!d_busy[d]) begin
        d_busy[d] = 1'b1;
        d_reply[d] = 1'b0;
        d_at_least[d] = 1'b0;
        d_either[d] = 1'b0;
        d_at[d] = 0;
        d_mask0[d] = '1;
        return d;
      end
    end
    $display("ERROR descriptor pool exhausted");
    $display("BENCH FAIL");
    $finish;
    return 0;
  endfunction

  function automatic bit lanes_idle();
    for (int l = 0; l < lane_count; l++) begin
      if (in_head[l] != in_tail[l] || drive_frame[l] >= 0)
        return 1'b0;
      if (out_head[l] != out_tail[l] || watch_frame[l] != -1)
        return 1'b0;
    end
    return reply_head == reply_tail;
  endfunction

  function automatic void push_in(int lane, int d);
    if (in_tail[lane] - in_head[lane] >= DEPTH) begin
      $display("ERROR input queue of lane %0d overflows", lane);
      $display("BENCH FAIL");
      $finish;
    end
    in_queue[lane][in_tail[lane] % DEPTH] = d;
    in_tail[lane]++;
  endfunction

  function automatic void push_out(int lane, int d);
    if (out_tail[lane] - out_head[lane] >= DEPTH) begin
      $display("ERROR expected queue of lane %0d overflows", lane);
      $display("BENCH FAIL");
      $finish;
    end
    out_queue[lane][out_tail[lane] % DEPTH] = d;
    out_tail[lane]++;
  endfunction

  function automatic void push_reply(int d);
    reply_queue[reply_tail % DEPTH] = d;
    reply_tail++;
  endfunction

  // everything in flight is lost when the core is reset
  function automatic void flush_all();
    for (int l = 0; l < lane_count; l++) begin
      while (in_head[l] != in_tail[l]) begin
        d_busy[in_queue[l][in_head[l] % DEPTH]] = 1'b0;
        in_head[l]++;
      end
      while (out_head[l] != out_tail[l]) begin
        d_busy[out_queue[l][out_head[l] % DEPTH]] = 1'b0;
        out_head[l]++;
      end
      if (watch_frame[l] >= 0)
        d_busy[watch_frame[l]] = 1'b0;
      watch_frame[l] = -1;
      held_valid[l] = 1'b0;
    end
    while (reply_head != reply_tail) begin
      d_busy[reply_queue[reply_head % DEPTH]] = 1'b0;
      reply_head++;
    end
  endfunction

  // configuration frames that the bench builds itself

  function automatic logic [511:0] command_beat(logic [7:0] opcode, logic [7:0] target, logic [15:0] index,
                                                logic [15:0] number, logic [127:0] data);
    return {48'h0000_0000_00B5, 48'h0200_0000_C0DE, 16'h88B5, opcode, target, index, number, data,
            224'd0};
  endfunction

  function automatic logic [511:0] reply_beat(logic [7:0] opcode, logic [7:0] target, logic [15:0] index,
                                              logic [15:0] number, logic [127:0] data, logic [7:0] status);
    return {48'h0200_0000_C0DE, 48'h0000_0000_00B5, 16'h88B5, opcode | 8'h80, target, index, number, data,
            status, 216'd0};
  endfunction

  task automatic queue_read(int lane_counter, logic [31:0] expected);
    int d;
    int r;
    bench_sequence = bench_sequence + 16'h0103;
    d = allocate();
    d_len[d] = 64;
    d_base[d] = 0;
    d_seed[d] = 0;
    d_beat0[d] = command_beat(OP_READ, TARGET_COUNTER, 16'(lane_counter), bench_sequence, 128'd0);
    d_source[d] = -1;
    r = allocate();
    d_reply[r] = 1'b1;
    d_len[r] = 64;
    d_beat0[r] = reply_beat(OP_READ, TARGET_COUNTER, 16'(lane_counter), bench_sequence, {96'd0, expected},
                            STATUS_OK);
    d_source[r] = -1;
    push_in(0, d);
    push_reply(r);
  endtask

  // workload engine: the frame generator that model/gen_cases.py mirrors

  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum;
    sum = a + b;
    return sum[15:0] + 16'(sum[16]);
  endfunction

  function automatic logic [15:0] header_checksum(logic [7:0] header [64]);
    logic [15:0] sum;
    sum = 16'd0;
    for (int i = 14; i < 34; i += 2)
      if (i != 24)
        sum = ones_add(sum, {header[i], header[i + 1]});
    return ~sum;
  endfunction

  function automatic void put_bytes(ref logic [7:0] bytes [64], input int offset, input logic [63:0] value,
                                    input int size);
    for (int i = 0; i < size; i++)
      bytes[offset + i] = value[8 * (size - 1 - i) +: 8];
  endfunction

  function automatic logic [511:0] pack(logic [7:0] bytes [64]);
    logic [511:0] beat;
    for (int i = 0; i < 64; i++)
      beat[511 - 8 * i -: 8] = bytes[i];
    return beat;
  endfunction

  // the same IPv4 header with another source address and its checksum
  function automatic logic [511:0] with_source(logic [511:0] beat, logic [31:0] source);
    logic [7:0] bytes [64];
    for (int i = 0; i < 64; i++)
      bytes[i] = beat_byte(beat, i);
    put_bytes(bytes, 26, {32'd0, source}, 4);
    put_bytes(bytes, 24, {48'd0, header_checksum(bytes)}, 2);
    return pack(bytes);
  endfunction

  task automatic engine_frame(int lane);
    logic [31:0] w [12];
    logic [7:0] head [64];
    logic [7:0] inner [64];
    logic [7:0] out [64];
    logic [47:0] cda;
    logic [47:0] csa;
    logic [47:0] source;
    logic [15:0] ethertype;
    logic [15:0] hash;
    logic [31:0] seed;
    bit ingress;
    int length;
    int service;
    int choices;
    int pick;
    int endpoint;
    int d;
    int e;

    for (int i = 0; i < 12; i++) begin
      eng_state[lane] = xorshift(eng_state[lane]);
      w[i] = eng_state[lane];
    end
    if (eng_kinds == 1)
      ingress = 1'b0;
    else if (eng_kinds == 2)
      ingress = 1'b1;
    else
      ingress = w[0][0];
    length = eng_min_len + int'(w[1] % 32'(eng_max_len - eng_min_len + 1));
    service = int'(w[2] % 32'(eng_services));

    choices = 0;
    pick = -1;
    for (int k = 0; k < static_count; k++)
      if (static_service[k] == service && static_ingress[k] == ingress)
        choices++;
    if (choices > 0 && w[3] % 100 < 32'(eng_static_pct)) begin
      int wanted;
      wanted = int'((w[3] >> 8) % 32'(choices));
      for (int k = 0; k < static_count; k++)
        if (static_service[k] == service && static_ingress[k] == ingress) begin
          if (wanted == 0 && pick < 0)
            pick = k;
          wanted--;
        end
      cda = static_cmac[pick];
    end else begin
      cda = {w[4][31:24] & 8'hFD, w[4][23:0], w[5][15:0]};
    end
    csa = {8'h02, w[6], w[7][7:0]};
    source = source_addr[ingress][w[8] % 32'(source_count[ingress])];
    ethertype = w[8][31:16];
    seed = w[9];

    for (int i = 0; i < 64; i++) begin
      if (i < 6)
        inner[i] = cda[47 - 8 * i -: 8];
      else if (i < 12)
        inner[i] = csa[47 - 8 * (i - 6) -: 8];
      else if (i < 14)
        inner[i] = ethertype[15 - 8 * (i - 12) -: 8];
      else
        inner[i] = pattern_byte(seed, i);
    end

    for (int i = 0; i < 64; i++)
      head[i] = 8'd0;
    if (!ingress) begin
      put_bytes(head, 0, {16'h001B, w[10]}, 6);
      put_bytes(head, 6, {16'h001C, w[11]}, 6);
      put_bytes(head, 12, 64'h0800, 2);
      head[14] = 8'h45;
      head[15] = w[7][15:8];
      put_bytes(head, 16, 64'(length - 14), 2);
      put_bytes(head, 18, {48'd0, w[7][31:16]}, 2);
      put_bytes(head, 20, w[5][31] ? 64'h4000 : 64'h0, 2);
      head[22] = w[5][23:16];
      head[23] = 8'd17;
      put_bytes(head, 26, {16'd0, source[31:0]}, 4);
      put_bytes(head, 30, {32'd0, w[11]}, 4);
      put_bytes(head, 24, {48'd0, header_checksum(head)}, 2);
      put_bytes(head, 34, {48'd0, w[10][15:0]}, 2);
      put_bytes(head, 36, 64'd4789, 2);
      put_bytes(head, 38, 64'(length - 34), 2);
      put_bytes(head, 40, {48'd0, w[3][31:16]}, 2);
      head[42] = 8'h08;
      put_bytes(head, 46, {40'd0, svc_vni[service]}, 3);
      for (int i = 50; i < 64; i++)
        head[i] = inner[i - 50];
    end else begin
      put_bytes(head, 0, {16'h001E, w[10]}, 6);
      put_bytes(head, 6, {16'd0, source}, 6);
      put_bytes(head, 12, 64'h88A8, 2);
      put_bytes(head, 14, {48'd0, w[11][15:0]}, 2);
      put_bytes(head, 16, 64'h88E7, 2);
      head[18] = w[11][31:24];
      put_bytes(head, 19, {40'd0, svc_isid[service]}, 3);
      for (int i = 22; i < 64; i++)
        head[i] = inner[i - 22];
    end

    // forwarding by the rules of the specification
    endpoint = ingress ? int'(svc_isid_flood[service]) : int'(svc_vni_flood[service]);
    if (!cda[40])
      for (int k = 0; k < static_count; k++)
        if (static_service[k] == service && static_cmac[k] == cda) begin
          endpoint = int'(static_ep[k]);
          break;
        end
    if (!ep_valid[endpoint] || ep_kind[endpoint] == ingress)
      fail_now($sformatf("workload tables send lane %0d frame %0d to endpoint %03x", lane, eng_index[lane],
                         endpoint));

    for (int i = 0; i < 64; i++)
      out[i] = 8'd0;
    if (!ingress) begin
      put_bytes(out, 0, {16'd0, ep_addr[endpoint]}, 6);
      put_bytes(out, 6, {16'd0, eng_local_bmac}, 6);
      put_bytes(out, 12, 64'h88A8, 2);
      put_bytes(out, 14, {52'd0, eng_bvid}, 2);
      put_bytes(out, 16, 64'h88E7, 2);
      put_bytes(out, 18, {40'd0, svc_isid[service]}, 4);
      for (int i = 22; i < 64; i++)
        out[i] = inner[i - 22];
    end else begin
      hash = 16'd0;
      for (int i = 0; i < 14; i += 2)
        hash = hash ^ {inner[i], inner[i + 1]};
      put_bytes(out, 0, {16'd0, ep_nexthop[endpoint]}, 6);
      put_bytes(out, 6, {16'd0, eng_router_mac}, 6);
      put_bytes(out, 12, 64'h0800, 2);
      out[14] = 8'h45;
      put_bytes(out, 16, 64'(length + 14), 2);
      put_bytes(out, 20, 64'h4000, 2);
      out[22] = 8'd64;
      out[23] = 8'd17;
      put_bytes(out, 26, {32'd0, eng_vtep_ip}, 4);
      put_bytes(out, 30, {32'd0, ep_addr[endpoint][31:0]}, 4);
      put_bytes(out, 24, {48'd0, header_checksum(out)}, 2);
      put_bytes(out, 34, {48'd0, 16'hC000 | (hash & 16'h3FFF)}, 2);
      put_bytes(out, 36, 64'd4789, 2);
      put_bytes(out, 38, 64'(length - 6), 2);
      out[42] = 8'h08;
      put_bytes(out, 46, {40'd0, svc_vni[service]}, 3);
      for (int i = 50; i < 64; i++)
        out[i] = inner[i - 50];
    end

    d = allocate();
    d_len[d] = length;
    d_base[d] = ingress ? 22 : 50;
    d_seed[d] = seed;
    d_beat0[d] = pack(head);
    d_source[d] = -2 - eng_index[lane];
    e = allocate();
    d_len[e] = ingress ? length + 28 : length - 28;
    d_base[e] = ingress ? 50 : 22;
    d_seed[e] = seed;
    d_beat0[e] = pack(out);
    d_source[e] = -2 - eng_index[lane];

    for (int k = 0; k < digest_count; k++)
      if (digest_lane[k] == lane && digest_index[k] == eng_index[lane]) begin
        digests_checked++;
        if (frame_digest(d) != digest_in[k] || int'(d_len[d]) != digest_in_len[k])
          message($sformatf("workload frame %0d of lane %0d differs from the model's copy", eng_index[lane], lane));
        if (frame_digest(e) != digest_out[k] || int'(d_len[e]) != digest_out_len[k])
          message($sformatf("expected output of workload frame %0d of lane %0d differs from the model",
                            eng_index[lane], lane));
      end

    push_in(lane, d);
    push_out(lane, e);
    eng_index[lane]++;
    eng_frames[lane]++;
  endtask

  // keeps every lane offered while the workload runs
  always @(negedge clk) begin
    if (armed && engine_on && !core_in_reset) begin
      for (int l = 0; l < lane_count; l++) begin
        while (in_tail[l] - in_head[l] < 3) begin
          if (l == 0 && inject_interval > 0 && inject_next < inject_count && inject_wait == 0) begin
            push_in(0, inject_in[inject_next]);
            push_reply(inject_reply[inject_next]);
            inject_next++;
            inject_wait = inject_interval;
          end else begin
            engine_frame(l);
            if (l == 0 && inject_wait > 0)
              inject_wait--;
          end
        end
      end
    end
  end

  // lane drivers, monitors and the back-pressure source
  always @(posedge clk) begin
    if (armed) begin
      cycle++;
      if (cycle > longint'(max_cycles))
        fail_now($sformatf("watchdog: %0d cycles", max_cycles));

      // the reset reaches the ports within 6 cycles of rst_n falling; the tables are then cleared
      // for 256 cycles after it rises, and rx_ready must be up 300 cycles after it rises
      if (reset_watch) begin
        reset_age++;
        if (rst_n)
          release_age++;
        if ((rx_valid & rx_ready) != '0 && release_age > 0)
          taken_since_reset = 1'b1;
        if (release_age > 0)
          ready_since_reset = ready_since_reset | rx_ready;
        if (reset_age > 6 && release_age < 250 && rx_ready != '0)
          message($sformatf("rx_ready %b %0d cycles after rst_n fell, %0d after it rose", rx_ready, reset_age,
                            release_age));
        if (reset_age > 6 && !taken_since_reset && tx_valid != '0)
          message($sformatf("tx_valid %b after a core reset, before any beat was taken", tx_valid));
        if (release_age == 300) begin
          if (ready_since_reset != '1)
            message($sformatf("rx_ready of lanes %b still low 300 cycles after rst_n rose", ~ready_since_reset));
          reset_watch = 1'b0;
        end
      end

      // a non-blocking write inside a loop that is not unrolled keeps only its last lane, so the lanes'
      // next values are gathered here and driven once after the loop
      next_valid = rx_valid;
      next_sop = rx_sop;
      next_eop = rx_eop;
      next_empty = rx_empty;
      next_data = rx_data;
      next_ready = tx_ready;
      for (int l = 0; l < lane_count; l++) begin
        logic [511:0] beat;
        logic [5:0] empty;

        // receive side
        if (driver_abort) begin
          if (drive_frame[l] >= 0)
            d_busy[drive_frame[l]] = 1'b0;
          drive_frame[l] = -1;
        end else if (rx_valid[l] && rx_ready[l]) begin
          beats_in[l]++;
          if (cycle >= window_start && cycle < window_end)
            window_in[l]++;
          if (drive_frame[l] < 0) begin
            message($sformatf("lane %0d: bench offered a beat with no frame", l));
          end else if (rx_eop[l]) begin
            frames_in[l]++;
            d_busy[drive_frame[l]] = 1'b0;
            drive_frame[l] = -1;
          end else begin
            drive_beat[l]++;
          end
        end

        if (!(rx_valid[l] && !rx_ready[l]) || driver_abort) begin
          if (drive_frame[l] < 0 && in_head[l] != in_tail[l] && !core_in_reset &&
              d_at[in_queue[l][in_head[l] % DEPTH]] <= cycle) begin
            drive_frame[l] = in_queue[l][in_head[l] % DEPTH];
            in_head[l]++;
            drive_beat[l] = 0;
            if (verbose > 1)
              $display("cycle %0d lane %0d offers frame %0d of %0d bytes", cycle, l, d_source[drive_frame[l]],
                       d_len[drive_frame[l]]);
          end
          if (drive_frame[l] >= 0 && !(rx_gap_pct > 0 && chance() < 32'(rx_gap_pct))) begin
            next_valid[l] = 1'b1;
            next_sop[l] = drive_beat[l] == 0;
            next_eop[l] = drive_beat[l] == beats_of(drive_frame[l]) - 1;
            next_empty[EMPTY_BITS * l +: EMPTY_BITS] =
              drive_beat[l] == beats_of(drive_frame[l]) - 1 ? empty_of(drive_frame[l]) : 6'd0;
            next_data[BEAT_BITS * l +: BEAT_BITS] = beat_of(drive_frame[l], drive_beat[l]);
          end else begin
            next_valid[l] = 1'b0;
            next_sop[l] = 1'b0;
            next_eop[l] = 1'b0;
            next_empty[EMPTY_BITS * l +: EMPTY_BITS] = 6'd0;
          end
        end

        // transmit side
        beat = tx_data[BEAT_BITS * l +: BEAT_BITS];
        empty = tx_empty[EMPTY_BITS * l +: EMPTY_BITS];
        if (monitor_on && held_valid[l] && rst_n &&
            (!tx_valid[l] || beat != held_data[l] || {tx_sop[l], tx_eop[l], empty, 1'b0} != held_control[l]))
          message($sformatf("lane %0d: beat withdrawn or changed before tx_ready took it", l));
        held_valid[l] = monitor_on && tx_valid[l] && !tx_ready[l];
        held_data[l] = beat;
        held_control[l] = {tx_sop[l], tx_eop[l], empty, 1'b0};

        if (monitor_on && tx_valid[l] && tx_ready[l]) begin
          beats_out[l]++;
          if (cycle >= window_start && cycle < window_end)
            window_out[l]++;
          if (watch_frame[l] == -1) begin
            if (!tx_sop[l])
              message($sformatf("lane %0d: beat without a start of frame", l));
            if (l == 0 && beat[415:400] == 16'h88B5) begin
              replies_seen++;
              if (poll_active) begin
                poll_beat = beat;
                poll_got = 1'b1;
                watch_frame[l] = -3;
              end else if (reply_head == reply_tail) begin
                message($sformatf("lane 0: configuration reply that no command asked for: %h", beat));
                watch_frame[l] = -2;
              end else begin
                watch_frame[l] = reply_queue[reply_head % DEPTH];
                reply_head++;
              end
            end else if (out_head[l] == out_tail[l]) begin
              message($sformatf("lane %0d: frame that no input explains, beat 0 %h", l, beat));
              watch_frame[l] = -2;
            end else begin
              watch_frame[l] = out_queue[l][out_head[l] % DEPTH];
              out_head[l]++;
            end
            watch_beat[l] = 0;
            if (verbose > 1 && watch_frame[l] >= 0)
              $display("cycle %0d lane %0d sends frame %0d of %0d bytes", cycle, l, d_source[watch_frame[l]],
                       d_len[watch_frame[l]]);
          end else if (tx_sop[l]) begin
            message($sformatf("lane %0d: start of frame inside a frame", l));
          end

          if (watch_frame[l] >= 0) begin
            int d;
            int last;
            logic [511:0] expected;
            logic [511:0] mask;
            d = watch_frame[l];
            last = beats_of(d) - 1;
            expected = beat_of(d, watch_beat[l]);
            // a frame in flight across a vtep_ip write may carry the new address
            if (d_either[d] && watch_beat[l] == 0 && beat[303:272] == d_other_source[d])
              expected = with_source(expected, d_other_source[d]);
            mask = byte_mask(int'(d_len[d]) - 64 * watch_beat[l]);
            if (d_reply[d])
              mask = mask & d_mask0[d];
            // a count that may have grown past its expected floor: data bits 31:0 are bytes 32 to 35
            if (d_at_least[d]) begin
              mask[255:224] = 32'd0;
              if (beat[255:224] < expected[255:224])
                message($sformatf("lane 0 reply %0d: count %0d, expected at least %0d", d_source[d],
                                  beat[255:224], expected[255:224]));
            end
            if (((beat ^ expected) & mask) != '0) begin
              int first;
              logic [511:0] difference;
              difference = (beat ^ expected) & mask;
              first = -1;
              for (int i = 63; i >= 0; i--)
                if (difference[511 - 8 * i -: 8] != 8'd0)
                  first = i;
              message($sformatf("lane %0d %s %0d beat %0d: byte %0d is %02x, expected %02x\n  got      %h\n  expected %h",
                                l, d_reply[d] ? "reply" : "frame", d_source[d], watch_beat[l],
                                64 * watch_beat[l] + first, beat_byte(beat, first), beat_byte(expected, first),
                                beat, expected));
            end
            if (tx_eop[l] != (watch_beat[l] == last))
              message($sformatf("lane %0d frame %0d: end of frame at beat %0d of %0d (length %0d)", l,
                                d_source[d], watch_beat[l], last + 1, d_len[d]));
            else if (tx_eop[l] && empty != empty_of(d))
              message($sformatf("lane %0d frame %0d: empty %0d, expected %0d", l, d_source[d], empty,
                                empty_of(d)));
            else if (!tx_eop[l] && empty != 6'd0)
              message($sformatf("lane %0d frame %0d: empty %0d on beat %0d, which does not end the frame", l,
                                d_source[d], empty, watch_beat[l]));
          end
          if (tx_eop[l]) begin
            if (watch_frame[l] >= 0) begin
              d_busy[watch_frame[l]] = 1'b0;
              frames_out[l]++;
            end
            watch_frame[l] = -1;
          end else begin
            watch_beat[l]++;
            if (watch_frame[l] >= 0 && watch_beat[l] > beats_of(watch_frame[l]) - 1) begin
              d_busy[watch_frame[l]] = 1'b0;
              watch_frame[l] = -2;
            end
          end
        end

        if (tx_ready_pct >= 100)
          next_ready[l] = 1'b1;
        else
          next_ready[l] = chance() < 32'(tx_ready_pct);
      end
      rx_valid <= next_valid;
      rx_sop <= next_sop;
      rx_eop <= next_eop;
      rx_empty <= next_empty;
      rx_data <= next_data;
      tx_ready <= next_ready;
      driver_abort = 1'b0;
    end
  end

  // script commands

  task automatic read_descriptor(output int d, output int lane, output int flags, input longint start);
    logic [63:0] head;
    logic [63:0] extra;
    head = script[pc];
    extra = script[pc + 1];
    d = allocate();
    lane = int'(head[55:48]);
    d_len[d] = int'(head[47:32]);
    flags = int'(head[31:24]);
    d_base[d] = int'(head[23:16]);
    d_seed[d] = extra[63:32];
    d_at[d] = start + longint'(extra[31:0]);
    d_source[d] = pc;
    for (int i = 0; i < 8; i++)
      d_beat0[d][511 - 64 * i -: 64] = script[pc + 2 + i];
    pc += 10;
    if (lane >= LANES)
      fail_now($sformatf("script word %0d names lane %0d", pc - 10, lane));
  endtask

  task automatic read_reply(output int d);
    d = allocate();
    d_reply[d] = 1'b1;
    d_at_least[d] = script[pc][48];
    d_len[d] = 64;
    d_base[d] = 0;
    d_seed[d] = 0;
    d_source[d] = pc;
    for (int i = 0; i < 8; i++) begin
      d_beat0[d][511 - 64 * i -: 64] = script[pc + 1 + i];
      d_mask0[d][511 - 64 * i -: 64] = script[pc + 9 + i];
    end
    pc += 17;
  endtask

  task automatic set_modes(int tx_ready_value, int rx_gap_value);
    tx_ready_pct = override_tx_ready >= 0 ? override_tx_ready : tx_ready_value;
    rx_gap_pct = override_rx_gap >= 0 ? override_rx_gap : rx_gap_value;
  endtask

  task automatic wait_idle(int timeout, string what);
    longint start;
    start = cycle;
    while (!lanes_idle()) begin
      @(negedge clk);
      if (cycle - start > longint'(timeout)) begin
        for (int l = 0; l < lane_count; l++)
          $display("lane %0d: %0d to send, sending %0d beat %0d, %0d expected, watching %0d", l,
                   in_tail[l] - in_head[l], drive_frame[l], drive_beat[l], out_tail[l] - out_head[l],
                   watch_frame[l]);
        $display("replies expected %0d", reply_tail - reply_head);
        fail_now($sformatf("%s did not finish in %0d cycles", what, timeout));
      end
    end
  endtask

  task automatic run_phase();
    logic [63:0] head;
    int timeout;
    int quiet;
    int phase_pc;
    longint start;
    if (engine_on)
      fail_now("script phase while the workload runs");
    head = script[pc];
    phase_pc = pc;
    pc++;
    set_modes(int'(head[47:40]), int'(head[39:32]));
    timeout = int'(head[31:0]);
    start = cycle;
    forever begin
      logic [7:0] op;
      int d;
      int lane;
      int flags;
      op = script[pc][63:56];
      if (op == OP_END_PHASE) begin
        quiet = int'(script[pc][31:0]);
        pc++;
        break;
      end
      case (op)
        OP_IN: begin
          read_descriptor(d, lane, flags, start);
          push_in(lane, d);
        end
        OP_OUT: begin
          read_descriptor(d, lane, flags, start);
          d_either[d] = other_pending;
          d_other_source[d] = other_source;
          other_pending = 1'b0;
          push_out(lane, d);
        end
        OP_SOURCE: begin
          other_source = script[pc][31:0];
          other_pending = 1'b1;
          pc++;
        end
        OP_REPLY: begin
          read_reply(d);
          push_reply(d);
        end
        default: fail_now($sformatf("script word %0d: operation %02x inside a phase", pc, op));
      endcase
    end
    wait_idle(timeout, $sformatf("phase at script word %0d", phase_pc));
    repeat (quiet) @(negedge clk);
  endtask

  // copies of a frame that the model drops, offered back to back
  task automatic run_repeat();
    int count;
    int sent;
    int model_frame;
    int lane;
    int flags;
    count = int'(script[pc][31:0]);
    pc++;
    read_descriptor(model_frame, lane, flags, 0);
    set_modes(100, 0);
    sent = 0;
    while (sent < count) begin
      while (sent < count && in_tail[lane] - in_head[lane] < 4) begin
        int d;
        d = allocate();
        d_len[d] = d_len[model_frame];
        d_base[d] = d_base[model_frame];
        d_seed[d] = d_seed[model_frame];
        d_beat0[d] = d_beat0[model_frame];
        d_source[d] = d_source[model_frame];
        push_in(lane, d);
        sent++;
      end
      @(negedge clk);
    end
    d_busy[model_frame] = 1'b0;
    wait_idle(2000, "repeated frames");
    repeat (48) @(negedge clk);
  endtask

  // sends a copy of a configuration command and returns its reply
  task automatic exchange(int command, longint start, int timeout, output logic [511:0] beat);
    int d;
    d = allocate();
    d_len[d] = d_len[command];
    d_base[d] = d_base[command];
    d_seed[d] = d_seed[command];
    d_beat0[d] = d_beat0[command];
    d_source[d] = d_source[command];
    poll_got = 1'b0;
    poll_active = 1'b1;
    push_in(0, d);
    while (!poll_got) begin
      @(negedge clk);
      if (cycle - start > longint'(timeout))
        fail_now($sformatf("command at script word %0d: no reply", d_source[command]));
    end
    wait_idle(1000, "configuration reply");
    poll_active = 1'b0;
    beat = poll_beat;
  endtask

  task automatic run_poll();
    logic [63:0] head;
    logic [511:0] expected;
    logic [511:0] mask;
    bit not_equal;
    int interval;
    int timeout;
    int command;
    int reply;
    int lane;
    int flags;
    longint start;
    head = script[pc];
    pc++;
    not_equal = head[48];
    interval = int'(head[47:32]);
    timeout = int'(head[31:0]);
    read_descriptor(command, lane, flags, 0);
    read_reply(reply);
    expected = d_beat0[reply];
    mask = d_mask0[reply];
    d_busy[reply] = 1'b0;
    set_modes(100, 0);
    start = cycle;
    forever begin
      bit match;
      exchange(command, start, timeout, poll_beat);
      match = ((poll_beat ^ expected) & mask) == '0;
      if (verbose > 0)
        $display("poll at cycle %0d reads %h", cycle, poll_beat[511:224]);
      if (match != not_equal)
        break;
      if (cycle - start > longint'(timeout)) begin
        message($sformatf("poll at script word %0d still reads %h\n  waiting for %s %h", d_source[command],
                          poll_beat, not_equal ? "a change from" : "", expected));
        fail_now("poll timed out");
      end
      repeat (interval) @(negedge clk);
    end
    d_busy[command] = 1'b0;
  endtask

  // counters whose sum is known where each alone is not: data bits 31:0 (bytes 32 to 35) of every reply
  // are added, and the rest of each reply is matched
  task automatic run_total();
    logic [63:0] head;
    logic [31:0] expected;
    logic [31:0] total;
    string values;
    int count;
    head = script[pc];
    pc++;
    count = int'(head[47:32]);
    expected = head[31:0];
    total = '0;
    values = "";
    set_modes(100, 0);
    for (int i = 0; i < count; i++) begin
      logic [511:0] beat;
      logic [511:0] mask;
      int command;
      int reply;
      int lane;
      int flags;
      read_descriptor(command, lane, flags, 0);
      read_reply(reply);
      exchange(command, cycle, 4000, beat);
      mask = d_mask0[reply];
      mask[255:224] = 32'd0;
      if (((beat ^ d_beat0[reply]) & mask) != '0)
        message($sformatf("reply to the command at script word %0d: %h\n  expected %h", d_source[command], beat,
                          d_beat0[reply]));
      total = total + beat[255:224];
      values = {values, $sformatf(" %0d", beat[255:224])};
      d_busy[command] = 1'b0;
      d_busy[reply] = 1'b0;
    end
    $display("counts%s, total %0d", values, total);
    if (total != expected)
      message($sformatf("counts add up to %0d, expected %0d", total, expected));
  endtask

  task automatic core_reset_start();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    engine_on = 1'b0;
    driver_abort = 1'b1;
    reset_age = 0;
    release_age = 0;
    taken_since_reset = 1'b0;
    ready_since_reset = '0;
    reset_watch = 1'b1;
  endtask

  task automatic core_reset_end();
    // frames still in flight are lost; outputs after this point must come from new inputs
    flush_all();
    core_in_reset = 1'b0;
  endtask

  task automatic run_reset();
    logic [63:0] head;
    bit core;
    bit reference;
    int core_cycles;
    int ref_cycles;
    int offset;
    head = script[pc];
    pc++;
    core = head[48];
    reference = head[49];
    core_cycles = int'(head[47:32]);
    ref_cycles = int'(head[31:16]);
    offset = int'(head[15:0]);
    @(posedge ref_clk);
    ref_request_cycles = ref_cycles;
    core_request_cycles = core_cycles;
    core_request_offset = offset;
    ref_request = reference;
    core_request = core;
    // a reference reset alone may be left running while the script goes on
    if (!head[50]) begin
      wait (!ref_request && !core_request);
      @(negedge clk);
    end
  endtask

  // the two resets run on their own clocks, each from a request of the script
  always begin
    wait (ref_request);
    #0.3;
    ref_rst_n = 1'b0;
    repeat (ref_request_cycles) @(posedge ref_clk);
    #0.3;
    ref_rst_n = 1'b1;
    ref_request = 1'b0;
  end

  // new frames are offered only once the reset has reached the receive port, 7 cycles after the fall,
  // because beats taken before that are lost with the reset
  always begin
    wait (core_request);
    repeat (core_request_offset) @(posedge clk);
    #0.2;
    core_reset_start();
    repeat (core_request_cycles) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    while (reset_age < 7) begin
      @(posedge clk);
      #0.2;
    end
    core_reset_end();
    core_request = 1'b0;
  end

  task automatic run_wait_ready();
    int timeout;
    longint start;
    timeout = int'(script[pc][31:0]);
    pc++;
    start = cycle;
    while (rx_ready != '1) begin
      @(negedge clk);
      if (cycle - start > longint'(timeout))
        fail_now($sformatf("rx_ready %b after %0d cycles", rx_ready, timeout));
    end
  endtask

  task automatic load_engine(logic [7:0] op);
    logic [63:0] head;
    head = script[pc];
    case (op)
      OP_ENG_REGS: begin
        eng_vtep_ip = script[pc + 1][31:0];
        eng_router_mac = script[pc + 2][47:0];
        eng_local_bmac = script[pc + 3][47:0];
        eng_bvid = script[pc + 4][11:0];
        eng_services = 0;
        static_count = 0;
        source_count[0] = 0;
        source_count[1] = 0;
        digest_count = 0;
        inject_count = 0;
        for (int i = 0; i < 1024; i++)
          ep_valid[i] = 1'b0;
        pc += 5;
      end
      OP_ENG_SERVICE: begin
        int index;
        index = int'(head[55:48]);
        svc_vni[index] = script[pc + 1][55:32];
        svc_isid[index] = script[pc + 1][23:0];
        svc_vni_flood[index] = script[pc + 2][25:16];
        svc_isid_flood[index] = script[pc + 2][9:0];
        if (index + 1 > eng_services)
          eng_services = index + 1;
        pc += 3;
      end
      OP_ENG_ENDPOINT: begin
        int id;
        id = int'(head[41:32]);
        ep_valid[id] = 1'b1;
        ep_kind[id] = head[24];
        ep_addr[id] = script[pc + 1][47:0];
        ep_nexthop[id] = script[pc + 2][47:0];
        if (head[16]) begin
          source_addr[head[24]][source_count[head[24]]] = script[pc + 1][47:0];
          source_count[head[24]]++;
        end
        pc += 3;
      end
      OP_ENG_STATIC: begin
        static_service[static_count] = int'(head[55:48]);
        static_ingress[static_count] = head[40];
        static_ep[static_count] = head[9:0];
        static_cmac[static_count] = script[pc + 1][47:0];
        static_count++;
        pc += 2;
      end
      OP_ENG_PARAMS: begin
        eng_kinds = int'(script[pc + 1][63:56]);
        eng_static_pct = int'(script[pc + 1][55:48]);
        eng_min_len = int'(script[pc + 1][47:32]);
        eng_max_len = int'(script[pc + 1][31:16]);
        eng_seed = script[pc + 2][31:0];
        for (int l = 0; l < lane_count; l++) begin
          eng_state[l] = eng_seed ^ (32'(l + 1) * 32'h9E3779B9);
          if (eng_state[l] == 0)
            eng_state[l] = 1;
          eng_index[l] = 0;
        end
        pc += 3;
      end
      OP_ENG_DIGEST: begin
        digest_lane[digest_count] = int'(head[55:48]);
        digest_index[digest_count] = int'(head[47:32]);
        digest_in[digest_count] = script[pc + 1][63:32];
        digest_out[digest_count] = script[pc + 1][31:0];
        digest_in_len[digest_count] = int'(script[pc + 2][31:16]);
        digest_out_len[digest_count] = int'(script[pc + 2][15:0]);
        digest_count++;
        pc += 3;
      end
      OP_ENG_CONFIG: begin
        int d;
        int lane;
        int flags;
        pc++;
        read_descriptor(d, lane, flags, 0);
        inject_in[inject_count] = d;
        read_reply(d);
        inject_reply[inject_count] = d;
        inject_count++;
      end
      default: ;
    endcase
  endtask

  task automatic run_engine_start();
    logic [63:0] head;
    longint warmup;
    longint window;
    head = script[pc];
    figure_id = int'(head[55:48]);
    set_modes(int'(head[47:40]), int'(head[39:32]));
    inject_interval = int'(head[31:0]);
    inject_next = 0;
    inject_wait = inject_interval;
    warmup = longint'(script[pc + 1][63:32]);
    window = longint'(script[pc + 1][31:0]);
    if (window > 0 && override_window > 0)
      window = override_window;
    pc += 2;
    for (int l = 0; l < lane_count; l++) begin
      eng_frames[l] = 0;
      window_in[l] = 0;
      window_out[l] = 0;
    end
    window_start = window > 0 ? cycle + warmup : 0;
    window_end = window > 0 ? window_start + window : 0;
    engine_on = 1'b1;
  endtask

  task automatic run_engine_stop();
    int timeout;
    timeout = int'(script[pc][31:0]);
    pc++;
    while (window_end > 0 && cycle < window_end)
      @(negedge clk);
    engine_on = 1'b0;
    if (inject_next < inject_count)
      message($sformatf("workload ended with %0d of %0d configuration commands sent", inject_next,
                        inject_count));
    wait_idle(timeout, "workload drain");
    repeat (64) @(negedge clk);
    if (window_end > 0) begin
      longint lowest;
      string name;
      lowest = -1;
      for (int l = 0; l < lane_count; l++) begin
        longint rate;
        rate = 1000 * (window_in[l] > window_out[l] ? window_in[l] : window_out[l]) / (window_end - window_start);
        $display("lane %0d: %0d beats in, %0d beats out in %0d cycles, %0d per kcycle", l, window_in[l],
                 window_out[l], window_end - window_start, rate);
        if (lowest < 0 || rate < lowest)
          lowest = rate;
      end
      case (figure_id)
        1: name = "lane_beats_per_kcycle";
        2: name = "lane_beats_256_per_kcycle";
        3: name = "lane_beats_one_endpoint_per_kcycle";
        4: name = "lane_beats_short_per_kcycle";
        default: name = "lane_beats_backpressure_per_kcycle";
      endcase
      $display("FIGURE %s %0d", name, lowest);
      window_start = 0;
      window_end = 0;
    end
    for (int l = 0; l < lane_count; l++)
      $display("lane %0d: %0d workload frames", l, eng_frames[l]);
  endtask

  task automatic run_engine_counters();
    pc++;
    for (int l = 0; l < lane_count; l++) begin
      logic [63:0] base;
      base = script[pc];
      pc++;
      queue_read(8 * l, base[63:32] + 32'(eng_frames[l]));
      queue_read(8 * l + 1, base[31:0] + 32'(eng_frames[l]));
    end
    set_modes(100, 0);
    wait_idle(20000, "counter reads");
    repeat (32) @(negedge clk);
  endtask

  task automatic finish_run();
    for (int l = 0; l < lane_count; l++)
      $display("lane %0d: %0d frames and %0d beats in, %0d frames and %0d beats out", l, frames_in[l],
               beats_in[l], frames_out[l], beats_out[l]);
    $display("%0d configuration replies, %0d workload digests checked, %0d cycles", replies_seen,
             digests_checked, cycle);
    if (digest_count > 0 && digests_checked == 0)
      message("no workload frame was checked against the model's digest");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    stop();
  endtask

  initial begin
    logic [7:0] op;
    string path;

    lane_count = LANES;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("script=%s", script_name))
      script_name = test_name;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 400000;
    if (!$value$plusargs("tx_ready_pct=%d", override_tx_ready))
      override_tx_ready = -1;
    if (!$value$plusargs("rx_gap_pct=%d", override_rx_gap))
      override_rx_gap = -1;
    if (!$value$plusargs("window=%d", override_window))
      override_window = 0;
    if (!$value$plusargs("verbose=%d", verbose))
      verbose = 0;
    if (!$value$plusargs("seed=%d", bench_random))
      bench_random = 32'h2545F491;
    if (bench_random == 0)
      bench_random = 1;

    // every bench variable starts defined, whatever the simulator filled it with
    cycle = 0;
    errors = 0;
    pool_next = 0;
    pc = 0;
    note_number = 0;
    reply_head = 0;
    reply_tail = 0;
    replies_seen = 0;
    tx_ready_pct = 100;
    rx_gap_pct = 0;
    reset_age = 0;
    release_age = 0;
    reset_watch = 1'b0;
    taken_since_reset = 1'b0;
    ready_since_reset = '0;
    poll_active = 1'b0;
    poll_got = 1'b0;
    poll_beat = '0;
    other_pending = 1'b0;
    other_source = '0;
    eng_services = 0;
    static_count = 0;
    source_count[0] = 0;
    source_count[1] = 0;
    digest_count = 0;
    digests_checked = 0;
    inject_count = 0;
    inject_next = 0;
    inject_interval = 0;
    inject_wait = 0;
    figure_id = 0;
    window_start = 0;
    window_end = 0;
    bench_sequence = 16'h7000;
    eng_kinds = 3;
    eng_static_pct = 0;
    eng_min_len = 64;
    eng_max_len = 64;
    eng_seed = 1;
    eng_vtep_ip = '0;
    eng_router_mac = '0;
    eng_local_bmac = '0;
    eng_bvid = '0;
    for (int i = 0; i < POOL; i++) begin
      d_busy[i] = 1'b0;
      d_reply[i] = 1'b0;
      d_len[i] = 64;
      d_base[i] = 0;
      d_seed[i] = 0;
      d_at[i] = 0;
      d_source[i] = 0;
      d_beat0[i] = '0;
      d_mask0[i] = '1;
      d_either[i] = 1'b0;
      d_other_source[i] = '0;
    end
    for (int i = 0; i < 1024; i++) begin
      ep_valid[i] = 1'b0;
      ep_kind[i] = 1'b0;
      ep_addr[i] = '0;
      ep_nexthop[i] = '0;
    end
    for (int l = 0; l < lane_count; l++) begin
      in_head[l] = 0;
      in_tail[l] = 0;
      out_head[l] = 0;
      out_tail[l] = 0;
      drive_frame[l] = -1;
      drive_beat[l] = 0;
      watch_frame[l] = -1;
      watch_beat[l] = 0;
      held_valid[l] = 1'b0;
      held_data[l] = '0;
      held_control[l] = '0;
      beats_in[l] = 0;
      beats_out[l] = 0;
      frames_in[l] = 0;
      frames_out[l] = 0;
      eng_state[l] = 1;
      eng_index[l] = 0;
      eng_frames[l] = 0;
      window_in[l] = 0;
      window_out[l] = 0;
    end
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = {OP_FINISH, 56'd0};

    path = {"tests/cases/", script_name, ".hex"};
    $readmemh(path, script);
    if (script[0][63:56] == OP_FINISH)
      fail_now($sformatf("no script in %s", path));
    $display("test %s, script %s, clk %0.4f ns", test_name, path, period_ns);
    armed = 1'b1;

    // both resets from time 0 at their minimum length; outputs are judged only after that
    ref_request_cycles = 3;
    core_request_cycles = 3;
    core_request_offset = 0;
    ref_request = 1'b1;
    core_request = 1'b1;
    wait (!ref_request && !core_request);
    monitor_on = 1'b1;
    @(negedge clk);

    forever begin
      op = script[pc][63:56];
      case (op)
        OP_PHASE: run_phase();
        OP_WAIT: begin
          int count;
          count = int'(script[pc][31:0]);
          pc++;
          repeat (count) @(negedge clk);
        end
        OP_RESET: run_reset();
        OP_RESET_WAIT: begin
          pc++;
          wait (!ref_request && !core_request);
          if (verbose > 0)
            $display("reset ends at cycle %0d", cycle);
          @(negedge clk);
        end
        OP_TOTAL: run_total();
        OP_REPEAT: run_repeat();
        OP_WAIT_READY: run_wait_ready();
        OP_POLL: run_poll();
        OP_LANES: begin
          if (int'(script[pc][31:0]) != LANES)
            fail_now($sformatf("%s was written for %0d lanes, the design has %0d: run model/gen_cases.py", path,
                               script[pc][31:0], LANES));
          pc++;
        end
        OP_NOTE: begin
          note_number = int'(script[pc][31:0]);
          pc++;
          $display("note %0d at cycle %0d", note_number, cycle);
        end
        OP_ENG_REGS, OP_ENG_SERVICE, OP_ENG_ENDPOINT, OP_ENG_STATIC, OP_ENG_PARAMS, OP_ENG_DIGEST,
        OP_ENG_CONFIG:
          load_engine(op);
        OP_ENG_START: run_engine_start();
        OP_ENG_STOP: run_engine_stop();
        OP_ENG_COUNTERS: run_engine_counters();
        OP_FINISH: finish_run();
        default: fail_now($sformatf("script word %0d: unknown operation %02x", pc, op));
      endcase
    end
  end

endmodule

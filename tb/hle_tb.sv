// Azulite-HLE top-level testbench

`timescale 1ns/1ps

module hle_tb;
  import hle_ref_pkg::*;
  import hle_tb_pkg::*;

  localparam int CREDITS = 64;
  localparam real PKT_PERIOD = 1.0;
  localparam real DRIVE_DELAY = 0.1;
  localparam int MISS_LIMIT = 5;
  localparam int STUCK_LIMIT = 5000;
  localparam int POOL_MAX = 8192;
  localparam int CORE_RESET_CLOSE_EDGES = 4;

  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;

  // Clocks and resets
  real core_period = 1.176;
  logic clk_core = 1'b0;
  logic clk_pkt = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pkt_n = 1'b0;

  // Ports
  logic req_valid = 1'b0;
  logic [159:0] req_data = '0;
  logic req_ready;
  logic resp_valid;
  logic [63:0] resp_data;
  logic resp_ready = 1'b0;
  logic [15:0] scan_out;

  azulite_hle dut (
    .clk_pkt(clk_pkt),
    .rst_pkt_n(rst_pkt_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .resp_valid(resp_valid),
    .resp_data(resp_data),
    .resp_ready(resp_ready),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real time_limit = 100000.0;
  bit [63:0] prng = 64'h9E37_79B9_7F4A_7C15;
  bit [63:0] xlat_prng = 64'h2545_F491_4F6C_DD1D;

  // Reference model and stimulus planner
  hle_ref_model model;
  hle_ref_model planner;

  // Port state
  hle_txn send_queue [$];
  hle_txn expect_queue [$];
  hle_txn limbo [$];
  hle_txn deferred [$];
  hle_txn presented = null;
  int next_id = 0;
  int outstanding = 0;
  int outstanding_peak = 0;
  int requests_accepted = 0;
  int responses_taken = 0;
  int aborts = 0;
  int gap_left = 0;
  int ready_mode = READY_OFF;
  int ready_percent = 100;
  bit checks_on = 0;
  bit deferring = 0;
  bit abort_seen = 0;
  bit held_valid = 0;
  bit [63:0] held_data = '0;
  int core_reset_edges = 0;
  bit reopen_watch = 0;
  bit reopen_after_core = 0;
  int stuck_edges = 0;
  int stall_edges = 0;
  longint core_cycle = 0;
  int misses = 0;
  bit ended = 0;

  // Outcome statistics
  int status_count [8];
  longint last_stall_value = 0;
  int first_full_sessions = -1;

  // Throughput window
  bit measuring = 0;
  int measured = 0;
  int measure_from = 0;
  int measure_to = 0;
  real measure_start = 0.0;
  real measure_end = 0.0;
  int measured_bucket_hits = 0;
  int measured_walk_nodes = 0;

  // Keys by bucket
  bit [103:0] pool_key [POOL_MAX];
  int pool_link [POOL_MAX];
  int pool_first [BUCKETS];
  int pool_count [BUCKETS];

  // Live keys as planned
  bit [103:0] live [$];

  // Generate clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.3;
    forever #(PKT_PERIOD / 2.0) clk_pkt = ~clk_pkt;
  end

  always @(posedge clk_core) core_cycle = core_cycle + 1;

  // Sample at the edge, then drive a little after it
  always @(posedge clk_pkt) begin
    sample_port();
    #(DRIVE_DELAY);
    drive_port();
  end

  // Report a miss
  function automatic void fail(string reason);
    misses++;
    $display("BENCH FAIL %s (test %s, %0.3f ns)", reason, test_name, $realtime);
    if (misses >= MISS_LIMIT) end_run();
  endfunction

  function automatic void end_run();
    if (ended) return;
    ended = 1;
    $display("%s: %0d requests accepted, %0d responses, %0d ABORT, at most %0d outstanding", test_name, requests_accepted,
             responses_taken, aborts, outstanding_peak);
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d misses in %s", misses, test_name);
      $error("%0d misses", misses);
    end
    $finish;
  endfunction

  function automatic string describe(hle_txn txn);
    return $sformatf("request %0d %s key %h tag %0d accepted %0.3f ns", txn.id, op_name(txn.op), txn.key, txn.tag,
                     txn.time_accept);
  endfunction

  // Random numbers
  function automatic bit [63:0] rand64();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng;
  endfunction

  // Keep the modulo unsigned and 32 bits wide, which both simulators agree on
  function automatic int rand_below(int limit);
    bit [63:0] value;
    bit [31:0] high;
    value = rand64();
    high = {1'b0, value[62:32]};
    if (limit <= 1) return 0;
    return int'(high % 32'(limit));
  endfunction

  function automatic bit [31:0] rand32();
    bit [63:0] value = rand64();
    return value[31:0];
  endfunction

  function automatic bit [103:0] rand_key();
    bit [63:0] high = rand64();
    bit [63:0] low = rand64();
    return {high[39:0], low};
  endfunction

  // Translations draw from a stream of their own, because argument order is open
  function automatic bit [47:0] rand_xlat();
    xlat_prng = xlat_prng ^ (xlat_prng << 13);
    xlat_prng = xlat_prng ^ (xlat_prng >> 7);
    xlat_prng = xlat_prng ^ (xlat_prng << 17);
    return xlat_prng[47:0];
  endfunction

  // Bin random keys by their bucket under the planned seed
  function automatic void build_pool(int count);
    for (int b = 0; b < BUCKETS; b++) begin
      pool_first[b] = -1;
      pool_count[b] = 0;
    end
    for (int i = 0; i < count; i++) begin
      int bucket;
      pool_key[i] = rand_key();
      bucket = planner.bucket_of(pool_key[i]);
      pool_link[i] = pool_first[bucket];
      pool_first[bucket] = i;
      pool_count[bucket]++;
    end
  endfunction

  function automatic bit [103:0] pool_take(int bucket);
    int index = pool_first[bucket];
    if (index < 0) begin
      fail($sformatf("bench key pool has no key left in bucket %0d", bucket));
      return rand_key();
    end
    pool_first[bucket] = pool_link[index];
    pool_count[bucket]--;
    return pool_key[index];
  endfunction

  // Search for a key of one bucket under the planned seed
  function automatic bit [103:0] key_in_bucket(int bucket);
    bit [103:0] candidate = rand_key();
    for (int i = 0; i < 100000; i++) begin
      candidate[31:0] = candidate[31:0] + 32'd1;
      if (planner.bucket_of(candidate) == bucket && !planner.contains(candidate)) return candidate;
    end
    fail($sformatf("bench found no key for bucket %0d", bucket));
    return candidate;
  endfunction

  // Queue a request
  function automatic hle_txn send(bit [2:0] op, bit [103:0] key, bit [47:0] xlat = '0, int gap = 0);
    hle_txn txn = new();
    hle_expect_t plan;
    txn.id = next_id++;
    txn.op = op;
    txn.key = key;
    txn.xlat = xlat;
    txn.tag = 5'(rand32());
    txn.gap = gap;
    txn.deferred = deferring;
    plan = planner.execute(op, key, xlat, 0, 0);
    txn.plan_status = plan.status;
    track(txn);
    send_queue.push_back(txn);
    return txn;
  endfunction

  function automatic void track(hle_txn txn);
    if (txn.op == OP_INSERT && txn.plan_status == ST_OK) live.push_back(txn.key);
    if (txn.op == OP_DELETE && txn.plan_status == ST_OK) begin
      foreach (live[i]) begin
        if (live[i] == txn.key) begin
          live.delete(i);
          break;
        end
      end
    end
    if (txn.op == OP_CFG_WRITE && txn.plan_status == ST_OK && (txn.key[7:0] == CFG_HASH_SEED || txn.key[7:0] == CFG_TABLE_CLEAR))
      live.delete();
  endfunction

  function automatic hle_txn send_cfg(bit [7:0] address, bit [31:0] value, int gap = 0);
    return send(OP_CFG_WRITE, {96'h0, address}, {16'h0, value}, gap);
  endfunction

  function automatic hle_txn send_count_read(int index, int gap = 0);
    return send(OP_CNT_READ, {96'h0, 8'(index)}, '0, gap);
  endfunction

  function automatic bit [103:0] live_key();
    if (live.size() == 0) return rand_key();
    return live[rand_below(live.size())];
  endfunction

  // Pick a live key by its place in the table
  function automatic bit [103:0] live_key_where(int kind);
    for (int tries = 0; tries < 64; tries++) begin
      bit [103:0] key = live_key();
      int depth = planner.key_depth(key);
      int chain = planner.chain_length(planner.bucket_of(key));
      if (kind == 0 && depth == 0 && chain == 0) return key;
      if (kind == 1 && depth == 0 && chain > 0) return key;
      if (kind == 2 && depth > 0) return key;
    end
    return live_key();
  endfunction

  // Pick a live key at one depth of a chain
  function automatic bit [103:0] live_key_at_depth(int depth);
    int start = rand_below(live.size());
    for (int i = 0; i < live.size(); i++) begin
      bit [103:0] key = live[(start + i) % live.size()];
      if (planner.key_depth(key) == depth && planner.chain_length(planner.bucket_of(key)) > 0) return key;
    end
    fail($sformatf("bench found no live key at depth %0d of a chain", depth));
    return live_key();
  endfunction

  // Pick a valid bucket by chain length, with a pool key left
  function automatic int valid_bucket(int shortest, int longest);
    int start = rand_below(BUCKETS);
    for (int i = 0; i < BUCKETS; i++) begin
      int bucket = (start + i * 97) % BUCKETS;
      int length = planner.chain_length(bucket);
      if (planner.entry_valid[bucket] && pool_count[bucket] > 0 && length >= shortest && length <= longest) return bucket;
    end
    fail($sformatf("bench found no valid bucket with a chain of %0d to %0d nodes", shortest, longest));
    return start;
  endfunction

  // Response check against the model
  function automatic void check_response(hle_txn txn);
    hle_expect_t want = model.execute(txn.op, txn.key, txn.xlat, txn.cycle_accept, txn.cycle_answer);
    bit [2:0] status = txn.response[58:56];
    bit [7:0] nodes = txn.response[55:48];
    bit [47:0] value = txn.response[47:0];
    status_count[status]++;
    if (status != want.status) begin
      fail($sformatf("%s: status %s, expected %s", describe(txn), status_name(status), status_name(want.status)));
      return;
    end
    if (nodes != want.nodes) fail($sformatf("%s: nodes %0d, expected %0d", describe(txn), nodes, want.nodes));
    if (want.age_check) begin
      if (value[47:16] != 0 || !age_in_range(value[15:0], want.age_low, want.age_high))
        fail($sformatf("%s: age %0d, expected an epoch in %0d..%0d", describe(txn), value[15:0], want.age_low, want.age_high));
    end else if (want.stall_count) begin
      if (value < 48'(last_stall_value)) fail($sformatf("%s: stall count fell from %0d to %0d", describe(txn), last_stall_value, value));
      last_stall_value = value;
    end else if (value != want.data) begin
      fail($sformatf("%s: data %h, expected %h", describe(txn), value, want.data));
    end
    if (want.status == ST_FULL && first_full_sessions < 0) first_full_sessions = model.sessions();
  endfunction

  // Apply core resets that every earlier response has passed
  function automatic void settle_markers();
    while (expect_queue.size() > 0 && expect_queue[0].marker) begin
      void'(expect_queue.pop_front());
      model.core_reset(core_cycle);
      last_stall_value = 0;
      abort_seen = 0;
    end
  endfunction

  function automatic void accept();
    hle_txn txn = presented;
    presented = null;
    if (send_queue.size() > 0 && send_queue[0] == txn) void'(send_queue.pop_front());
    txn.cycle_accept = core_cycle;
    txn.time_accept = $realtime;
    txn.must_abort = !rst_core_n;
    expect_queue.push_back(txn);
    outstanding++;
    if (outstanding > outstanding_peak) outstanding_peak = outstanding;
    requests_accepted++;
    if (send_queue.size() > 0) gap_left = send_queue[0].gap;
  endfunction

  function automatic void respond(bit [63:0] word);
    hle_txn txn;
    bit [2:0] status = word[58:56];
    settle_markers();
    if (expect_queue.size() == 0) begin
      fail($sformatf("response %h with no request outstanding", word));
      return;
    end
    txn = expect_queue.pop_front();
    outstanding--;
    responses_taken++;
    txn.cycle_answer = core_cycle;
    txn.time_answer = $realtime;
    txn.response = word;
    txn.answered = 1;
    if (word[63:59] != txn.tag) fail($sformatf("%s: response tag %0d", describe(txn), word[63:59]));
    if (status == ST_ABORT) begin
      aborts++;
      if (!txn.may_abort && !txn.must_abort) fail($sformatf("%s: ABORT without a core reset", describe(txn)));
      else if (word[55:0] != 0) fail($sformatf("%s: ABORT with fields %h", describe(txn), word[55:0]));
      if (txn.may_abort) abort_seen = 1;
    end else if (txn.must_abort) begin
      fail($sformatf("%s: accepted during core reset but answered %s", describe(txn), status_name(status)));
    end else begin
      if (txn.may_abort && abort_seen) fail($sformatf("%s: answered %s after an earlier ABORT", describe(txn), status_name(status)));
      if (txn.deferred) deferred.push_back(txn);
      else check_response(txn);
    end
    if (measuring && txn.op == OP_LOOKUP) begin
      measured++;
      if (word[55:48] == 0) measured_bucket_hits++;
      else measured_walk_nodes += word[55:48];
      if (measured == measure_from) measure_start = $realtime;
      if (measured == measure_to) measure_end = $realtime;
    end
    settle_markers();
  endfunction

  function automatic int pending_before_reset();
    int count = 0;
    foreach (expect_queue[i]) if (expect_queue[i].may_abort || expect_queue[i].must_abort) count++;
    return count;
  endfunction

  function automatic void sample_port();
    bit request_done = req_valid && req_ready === 1'b1 && rst_pkt_n === 1'b1 && presented != null;
    bit response_done = resp_valid === 1'b1 && resp_ready && rst_pkt_n === 1'b1;

    if (!rst_core_n) core_reset_edges++;

    // Port rules
    if (checks_on) begin
      if (rst_pkt_n && rst_core_n && ($isunknown(req_ready) || $isunknown(resp_valid)))
        fail("req_ready or resp_valid unknown out of reset");
      if (!rst_pkt_n && req_ready !== 1'b0) fail("req_ready high during packet reset");
      if (!rst_pkt_n && resp_valid !== 1'b0) fail("resp_valid high during packet reset");
      if (!rst_core_n && core_reset_edges > CORE_RESET_CLOSE_EDGES && req_ready !== 1'b0)
        fail($sformatf("req_ready high %0d clk_pkt edges into a core reset", core_reset_edges));
      if (req_ready === 1'b1 && outstanding >= CREDITS) fail($sformatf("req_ready high with %0d requests outstanding", outstanding));
      if (held_valid && rst_pkt_n && (resp_valid !== 1'b1 || resp_data !== held_data))
        fail($sformatf("offered response %h withdrawn or changed to %h before it was taken", held_data, resp_data));
      if (resp_valid === 1'b1 && rst_pkt_n && $isunknown(resp_data)) fail("resp_data unknown while offered");
    end

    // First cycle after the port reopens
    if (reopen_watch && rst_pkt_n && rst_core_n && req_ready === 1'b1) begin
      reopen_watch = 0;
      if (!request_done) begin
        fail("bench presented no request when req_ready reopened");
      end else begin
        $display("[%0.3f ns] req_ready reopened; first-cycle request %0d accepted", $realtime, presented.id);
        if (reopen_after_core) begin
          int pending = pending_before_reset();
          if (pending > 0) fail($sformatf("req_ready reopened with %0d requests from before the core reset not taken", pending));
        end
      end
    end

    if (request_done) accept();
    if (response_done) respond(resp_data);
    held_valid = rst_pkt_n === 1'b1 && resp_valid === 1'b1 && !resp_ready;
    held_data = resp_data;

    // Watch for a hang
    if (request_done || response_done) stuck_edges = 0;
    else if ((outstanding > 0 && resp_ready) || (req_valid && rst_pkt_n && rst_core_n)) stuck_edges++;
    if (req_valid && req_ready !== 1'b1) stall_edges++;
    if (stuck_edges > STUCK_LIMIT) begin
      fail($sformatf("watchdog: no handshake for %0d clk_pkt cycles, %0d outstanding", stuck_edges, outstanding));
      end_run();
    end
    if ($realtime > time_limit) begin
      fail($sformatf("watchdog: run passed %0.0f ns", time_limit));
      end_run();
    end
  endfunction

  function automatic void drive_port();
    if (presented == null) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (send_queue.size() > 0 && (send_queue[0].follows == null || send_queue[0].follows.answered)) begin
        presented = send_queue[0];
      end
    end
    req_valid = presented != null;
    req_data = '0;
    if (presented != null) req_data = presented.request_word();
    case (ready_mode)
      READY_ON: resp_ready = 1'b1;
      READY_OFF: resp_ready = 1'b0;
      default: resp_ready = rand_below(100) < ready_percent;
    endcase
  endfunction

  // Sequence tasks
  task automatic pkt_cycles(int count);
    repeat (count) @(posedge clk_pkt);
  endtask

  task automatic wait_quiet();
    while (send_queue.size() > 0 || presented != null || outstanding > 0 || expect_queue.size() > 0) @(posedge clk_pkt);
    pkt_cycles(2);
  endtask

  task automatic wait_accepted(int count);
    while (requests_accepted < count) @(posedge clk_pkt);
  endtask

  function automatic void set_ready(int mode, int percent = 100);
    ready_mode = mode;
    ready_percent = percent;
  endfunction

  function automatic void progress(string text);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // Wait until req_ready has stayed low under a waiting request
  task automatic wait_stalled(int edges, output int stalled_at);
    int low = 0;
    stalled_at = -1;
    for (int i = 0; i < 20000 && low < edges; i++) begin
      @(posedge clk_pkt);
      if (req_valid && req_ready !== 1'b1) low++;
      else low = 0;
    end
    if (low >= edges) stalled_at = outstanding;
  endtask

  // Core reset and its bookkeeping
  task automatic assert_core_reset(real after_edge);
    @(posedge clk_pkt);
    #(after_edge);
    rst_core_n = 1'b0;
    core_reset_edges = 0;
    abort_seen = 0;
    foreach (expect_queue[i]) expect_queue[i].may_abort = 1;
    if (expect_queue.size() == 0) begin
      model.core_reset(core_cycle);
      last_stall_value = 0;
    end else begin
      hle_txn point = new();
      point.marker = 1;
      expect_queue.push_back(point);
    end
    planner.core_reset(core_cycle);
    live.delete();
    send_queue.delete();
    progress($sformatf("core reset asserted with %0d outstanding", outstanding));
  endtask

  task automatic release_core_reset(real after_edge);
    repeat (12) @(posedge clk_core);
    pkt_cycles(12);
    @(posedge clk_pkt);
    #(after_edge);
    rst_core_n = 1'b1;
    reopen_watch = 1;
    reopen_after_core = 1;
    progress("core reset released");
  endtask

  // Packet reset: outstanding requests get no response and each may or may not have run
  task automatic assert_pkt_reset(real after_edge);
    @(posedge clk_pkt);
    #(after_edge);
    rst_pkt_n = 1'b0;
    foreach (expect_queue[i]) begin
      if (expect_queue[i].marker) fail("bench: packet reset during an unsettled core reset");
      else limbo.push_back(expect_queue[i]);
    end
    expect_queue.delete();
    outstanding = 0;
    held_valid = 0;
    send_queue.delete();
    deferring = 1;
    if (presented != null) presented.deferred = 1;
    progress($sformatf("packet reset asserted with %0d outstanding", limbo.size()));
  endtask

  task automatic release_pkt_reset(real after_edge);
    repeat (12) @(posedge clk_core);
    pkt_cycles(12);
    @(posedge clk_pkt);
    #(after_edge);
    rst_pkt_n = 1'b1;
    reopen_watch = 1;
    reopen_after_core = 0;
    progress("packet reset released");
  endtask

  function automatic real random_phase();
    return 0.15 + rand_below(800) / 1000.0;
  endfunction

  // Probe every in-flight INSERT key, including torn forms of it
  function automatic void probe_limbo();
    bit [103:0] previous_key = '0;
    foreach (limbo[i]) begin
      if (limbo[i].op == OP_CFG_WRITE && limbo[i].key[7:0] == CFG_UPDATE_LOCK) continue;
      if (limbo[i].op != OP_INSERT) fail("bench: request other than INSERT or a lock write in flight at a packet reset");
      void'(send(OP_PROBE, limbo[i].key));
      void'(send(OP_LOOKUP, limbo[i].key));
      if (i < 12) begin
        void'(send(OP_PROBE, {limbo[i].key[103:52], 52'h0}));
        void'(send(OP_PROBE, {52'h0, limbo[i].key[51:0]}));
        void'(send(OP_LOOKUP, {limbo[i].key[103:52], previous_key[51:0]}));
        void'(send(OP_PROBE, {previous_key[103:72], limbo[i].key[71:0]}));
      end
      previous_key = limbo[i].key;
    end
    void'(send_count_read(CNT_INSERTS));
  endfunction

  // Settle which in-flight requests ran, then check every deferred response
  // The INSERTs that ran are counted from counter 2, because a LOCKED INSERT leaves nothing in the table. A lock
  // write right after the last of them shows only in the lock, so the first later INSERT or DELETE decides it.
  task automatic resolve_pkt_reset();
    longint inserts_ran = -1;
    int inserts_before_read = 0;
    int lock_seen = -1;
    int executed = 0;
    int counted = 0;
    wait_quiet();

    // Read the inserts counter and the lock from the later responses
    foreach (deferred[i]) begin
      hle_txn txn = deferred[i];
      if (inserts_ran < 0 && txn.op == OP_CNT_READ && txn.key[7:0] == CNT_INSERTS && txn.response[58:56] == ST_OK)
        inserts_ran = longint'(txn.response[47:0]) - longint'(model.counter[CNT_INSERTS]) - inserts_before_read;
      if (inserts_ran < 0 && txn.op == OP_INSERT) inserts_before_read++;
      if (lock_seen < 0 && (txn.op == OP_INSERT || txn.op == OP_DELETE)) lock_seen = txn.response[58:56] == ST_LOCKED;
    end
    if (inserts_ran < 0) fail("bench: no read of the inserts counter after a packet reset");

    // Run the in-flight requests up to the last counted INSERT
    while (executed < limbo.size() && counted < inserts_ran) begin
      if (limbo[executed].op == OP_INSERT) counted++;
      void'(model.execute(limbo[executed].op, limbo[executed].key, limbo[executed].xlat, limbo[executed].cycle_accept, core_cycle));
      executed++;
    end
    if (counted != inserts_ran)
      fail($sformatf("inserts counter grew by %0d over a packet reset, which no prefix of the in-flight requests gives", inserts_ran));

    // Then the lock writes that the lock shows to have run
    while (executed < limbo.size() && limbo[executed].op == OP_CFG_WRITE && lock_seen >= 0 && model.update_lock != lock_seen) begin
      void'(model.execute(limbo[executed].op, limbo[executed].key, limbo[executed].xlat, limbo[executed].cycle_accept, core_cycle));
      executed++;
    end
    if (lock_seen >= 0 && model.update_lock != lock_seen)
      fail($sformatf("lock %0d after a packet reset, which no completed prefix of the in-flight requests leaves", lock_seen));

    foreach (deferred[i]) check_response(deferred[i]);
    progress($sformatf("packet reset resolved: %0d of %0d in-flight requests ran (%0d INSERTs), lock %0d, %0d later responses checked",
                       executed, limbo.size(), counted, model.update_lock, deferred.size()));
    limbo.delete();
    deferred.delete();
    deferring = 0;
    planner.copy_from(model);
    live.delete();
    for (int e = 0; e < BUCKETS + NODES; e++) if (model.entry_valid[e]) live.push_back(model.entry_key[e]);
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_pkt_n = 1'b0;
    pkt_cycles(6);
    checks_on = 1;
    pkt_cycles(14);
    repeat (12) @(posedge clk_core);
    #0.37;
    rst_core_n = 1'b1;
    rst_pkt_n = 1'b1;
    set_ready(READY_ON);
    for (int i = 0; i < 4000 && req_ready !== 1'b1; i++) @(posedge clk_pkt);
    if (req_ready !== 1'b1) begin
      fail("req_ready still low 4000 clk_pkt cycles after reset");
      end_run();
    end
    progress("out of reset, req_ready high");
  endtask

  // Fill with random keys
  task automatic populate(int count);
    for (int i = 0; i < count; i++) void'(send(OP_INSERT, rand_key(), rand_xlat()));
    wait_quiet();
  endtask

  // Random mixed traffic over live keys
  function automatic void mixed_traffic(int count, int gap_percent = 0);
    for (int i = 0; i < count; i++) begin
      int pick = rand_below(100);
      int gap = rand_below(100) < gap_percent ? rand_below(4) : 0;
      if (pick < 35) void'(send(OP_LOOKUP, live_key(), rand_xlat(), gap));
      else if (pick < 45) void'(send(OP_LOOKUP, rand_key(), '0, gap));
      else if (pick < 65) void'(send(OP_INSERT, rand_key(), rand_xlat(), gap));
      else if (pick < 70) void'(send(OP_INSERT, live_key(), rand_xlat(), gap));
      else if (pick < 82) void'(send(OP_DELETE, live_key_where(rand_below(3)), rand_xlat(), gap));
      else if (pick < 85) void'(send(OP_DELETE, rand_key(), '0, gap));
      else void'(send(OP_PROBE, live_key(), rand_xlat(), gap));
    end
  endfunction

  function automatic void read_counters();
    for (int i = 0; i < COUNTERS; i++) void'(send_count_read(i));
  endfunction

  // workload
  task automatic run_workload();
    bit [103:0] depth0 [$];
    bit [103:0] depth1 [$];
    bit [103:0] depth2 [$];
    int start = rand_below(BUCKETS);
    int chains = 0;
    int singles = 0;
    int total = 7000;
    real mlps;

    build_pool(4096);
    for (int i = 0; i < BUCKETS && (chains < 64 || singles < 256); i++) begin
      int bucket = (start + i * 389) % BUCKETS;
      if (chains < 64 && pool_count[bucket] >= 3) begin
        bit [103:0] entry = pool_take(bucket);
        bit [103:0] second = pool_take(bucket);
        bit [103:0] third = pool_take(bucket);
        void'(send(OP_INSERT, entry, rand_xlat()));
        void'(send(OP_INSERT, second, rand_xlat()));
        void'(send(OP_INSERT, third, rand_xlat()));
        depth0.push_back(entry);
        depth2.push_back(second);
        depth1.push_back(third);
        chains++;
      end else if (singles < 256 && pool_count[bucket] >= 1) begin
        bit [103:0] entry = pool_take(bucket);
        void'(send(OP_INSERT, entry, rand_xlat()));
        depth0.push_back(entry);
        singles++;
      end
    end
    wait_quiet();
    progress($sformatf("table built: %0d bucket entries, %0d two-node chains", depth0.size(), chains));

    // Lookups in blocks of 20: 14 bucket hits, 3 at depth 1, 3 at depth 2
    measuring = 1;
    measured = 0;
    measure_from = 500;
    measure_to = total - 500;
    for (int block = 0; block < total / 20; block++) begin
      int kind [20];
      for (int j = 0; j < 20; j++) kind[j] = j < 14 ? 0 : (j < 17 ? 1 : 2);
      for (int j = 19; j > 0; j--) begin
        int other = rand_below(j + 1);
        int swap = kind[j];
        kind[j] = kind[other];
        kind[other] = swap;
      end
      for (int j = 0; j < 20; j++) begin
        if (kind[j] == 0) void'(send(OP_LOOKUP, depth0[rand_below(depth0.size())]));
        else if (kind[j] == 1) void'(send(OP_LOOKUP, depth1[rand_below(depth1.size())]));
        else void'(send(OP_LOOKUP, depth2[rand_below(depth2.size())]));
      end
    end
    progress($sformatf("%0d lookups queued at full rate, 70%% bucket hits, 1.5 nodes per walk", total));
    wait_quiet();
    measuring = 0;

    mlps = (measure_to - measure_from) / (measure_end - measure_start) * 1000.0;
    progress($sformatf("%0d lookups: %0.1f%% bucket hits, %0.3f nodes per overflow walk", measured,
                       100.0 * measured_bucket_hits / measured, real'(measured_walk_nodes) / (measured - measured_bucket_hits)));
    progress($sformatf("lookups %0d to %0d answered in %0.3f ns", measure_from, measure_to, measure_end - measure_start));
    $display("FIGURE lookup_mlps %0.1f", mlps);
    if (mlps < 850.0) fail($sformatf("lookup rate %0.1f M/s is below 850", mlps));
    read_counters();
    wait_quiet();
  endtask

  // chains
  task automatic run_chains();
    bit [103:0] chain_keys [5][5];
    int chain_bucket [5];
    real latency_sum [5];
    real latency_low [5];
    real latency_high [5];
    int latency_count [5];
    int bucket = rand_below(BUCKETS);
    int built = 0;

    build_pool(POOL_MAX);

    // Chains of 0 to 4 nodes
    for (int length = 0; length <= 4; length++) begin
      while (pool_count[bucket] < length + 2) bucket = (bucket + 97) % BUCKETS;
      chain_bucket[length] = bucket;
      for (int j = 0; j <= length; j++) begin
        chain_keys[length][j] = pool_take(bucket);
        void'(send(OP_INSERT, chain_keys[length][j], rand_xlat()));
      end
      bucket = (bucket + 97) % BUCKETS;
    end
    for (int length = 0; length <= 4; length++) begin
      for (int j = 0; j <= length; j++) void'(send(OP_LOOKUP, chain_keys[length][j]));
      void'(send(OP_LOOKUP, pool_take(chain_bucket[length])));
      void'(send(OP_INSERT, chain_keys[length][0], rand_xlat()));
    end
    wait_quiet();
    progress("chains of 0 to 4 nodes built and looked up");

    // Chain hop cost at the ports
    for (int d = 0; d <= 4; d++) begin
      latency_sum[d] = 0.0;
      latency_low[d] = 1.0e9;
      latency_high[d] = 0.0;
      latency_count[d] = 0;
    end
    for (int rep = 0; rep < 16; rep++) begin
      for (int d = 0; d <= 4; d++) begin
        bit [103:0] key = d == 0 ? chain_keys[4][0] : chain_keys[4][5 - d];
        hle_txn txn = send(OP_LOOKUP, key, '0, rand_below(4));
        real latency;
        wait_quiet();
        latency = txn.time_answer - txn.time_accept;
        latency_sum[d] += latency;
        if (latency < latency_low[d]) latency_low[d] = latency;
        if (latency > latency_high[d]) latency_high[d] = latency;
        latency_count[d]++;
      end
    end
    for (int d = 0; d <= 4; d++) begin
      real average = latency_sum[d] / latency_count[d];
      real extra = latency_high[d] - latency_low[0];
      real limit = (4 * d + 2) * core_period + core_period + PKT_PERIOD;
      progress($sformatf("LOOKUP reading %0d nodes: %0.3f to %0.3f ns, mean %0.3f ns, %0.2f core cycles over a bucket hit",
                         d, latency_low[d], latency_high[d], average, (average - latency_sum[0] / latency_count[0]) / core_period));
      // Each crossing may add up to one cycle of its receiving clock
      if (d > 0 && extra > limit)
        fail($sformatf("LOOKUP reading %0d nodes answered %0.3f ns after the fastest bucket hit, limit %0.3f ns", d, extra, limit));
    end

    // Check each hop past the first, which leaves out the handoff
    for (int d = 1; d < 4; d++) begin
      real step = latency_high[d + 1] - latency_low[d];
      real limit = 4 * core_period + core_period + PKT_PERIOD;
      progress($sformatf("hop from depth %0d to %0d: at most %0.3f ns, limit %0.3f ns", d, d + 1, step, limit));
      if (step > limit) fail($sformatf("hop from depth %0d to %0d took up to %0.3f ns, limit %0.3f ns", d, d + 1, step, limit));
    end

    // Delete at every depth of chains of 0 to 4 nodes
    for (int length = 0; length <= 4; length++) begin
      for (int depth = 0; depth <= length; depth++) begin
        bit [103:0] keys [$];
        bit [103:0] victim;
        while (pool_count[bucket] < length + 1) bucket = (bucket + 97) % BUCKETS;
        for (int j = 0; j <= length; j++) begin
          keys.push_back(pool_take(bucket));
          void'(send(OP_INSERT, keys[j], rand_xlat()));
        end
        bucket = (bucket + 97) % BUCKETS;
        victim = depth == 0 ? keys[0] : keys[length + 1 - depth];
        if (planner.key_depth(victim) != depth) fail("bench: chain depth plan is wrong");
        void'(send(OP_DELETE, victim));
        foreach (keys[j]) void'(send(OP_LOOKUP, keys[j]));
        void'(send(OP_DELETE, victim));
        void'(send(OP_INSERT, victim, rand_xlat()));
        foreach (keys[j]) void'(send(OP_PROBE, keys[j]));
        built++;
      end
    end
    wait_quiet();
    progress($sformatf("%0d chains deleted at each depth and rebuilt", built));

    // Empty one chain from its bucket entry
    for (int j = 0; j <= 4; j++) begin
      void'(send(OP_DELETE, chain_keys[4][j]));
      for (int k = j + 1; k <= 4; k++) void'(send(OP_LOOKUP, chain_keys[4][k]));
    end
    wait_quiet();
    progress("chain emptied from its bucket entry");

    deep_walks(40, 8);
    read_counters();
    wait_quiet();
  endtask

  // Deep walks on distinct buckets at full rate
  task automatic deep_walks(int count, int rounds);
    bit [103:0] keys [320];
    int key_count [40];
    int walk_bucket [40];
    int found = 0;
    int start = rand_below(BUCKETS);

    // Chains of 4 nodes
    for (int i = 0; i < BUCKETS && found < count; i++) begin
      int bucket = (start + i * 37) % BUCKETS;
      if (!planner.entry_valid[bucket] && planner.chain_length(bucket) == 0 && pool_count[bucket] >= 8) begin
        walk_bucket[found] = bucket;
        key_count[found] = 5;
        for (int j = 0; j < 5; j++) begin
          keys[found * 8 + j] = pool_take(bucket);
          void'(send(OP_INSERT, keys[found * 8 + j], rand_xlat()));
        end
        found++;
      end
    end
    if (found < count) fail($sformatf("bench found %0d empty buckets for deep walks, wanted %0d", found, count));
    wait_quiet();
    progress($sformatf("%0d buckets hold chains of 4 nodes", found));

    // One request per bucket in each round, mostly at depth 3 or more
    for (int round = 0; round < rounds; round++) begin
      for (int c = 0; c < found; c++) begin
        int pick = rand_below(100);
        int deepest = -1;
        int depth_max = -1;
        int any = -1;
        for (int j = 0; j < key_count[c]; j++) begin
          int depth = planner.key_depth(keys[c * 8 + j]);
          if (depth > depth_max) begin
            depth_max = depth;
            deepest = j;
          end
          if (depth >= 1 && (any < 0 || rand_below(2) == 0)) any = j;
        end
        if (pick < 40 && deepest >= 0) begin
          void'(send(OP_PROBE, keys[c * 8 + deepest]));
        end else if (pick < 65 && any >= 0) begin
          void'(send(OP_LOOKUP, keys[c * 8 + any]));
        end else if (pick < 80 && key_count[c] < 8) begin
          keys[c * 8 + key_count[c]] = pool_take(walk_bucket[c]);
          void'(send(OP_INSERT, keys[c * 8 + key_count[c]], rand_xlat()));
          key_count[c]++;
        end else if (pick < 92 && any >= 0) begin
          void'(send(OP_DELETE, keys[c * 8 + any]));
          void'(send(OP_INSERT, keys[c * 8 + any], rand_xlat()));
        end else if (pool_first[walk_bucket[c]] >= 0) begin
          void'(send(OP_PROBE, pool_key[pool_first[walk_bucket[c]]]));
        end else begin
          void'(send(OP_LOOKUP, keys[c * 8 + deepest]));
        end
      end
    end
    wait_quiet();
    progress($sformatf("%0d rounds of deep walks on %0d buckets answered", rounds, found));

    // Every key once more
    for (int c = 0; c < found; c++) for (int j = 0; j < key_count[c]; j++) void'(send(OP_PROBE, keys[c * 8 + j]));
    wait_quiet();
  endtask

  // collide
  task automatic run_collide();
    bit [103:0] own [$];
    bit [103:0] neighbours [$];
    int bucket = rand_below(BUCKETS);
    int bank;

    build_pool(POOL_MAX);
    while (pool_count[bucket] < 12) bucket = (bucket + 1) % BUCKETS;
    bank = bucket / 256;
    for (int j = 0; j < 12; j++) own.push_back(pool_take(bucket));
    for (int j = 0; j < 7; j++) void'(send(OP_INSERT, own[j], rand_xlat()));

    // Neighbours in the same bucket bank, each with a chain
    for (int row = 1; row < 256 && neighbours.size() < 24; row += 7) begin
      int other = bank * 256 + (bucket % 256 + row) % 256;
      if (pool_count[other] >= 3) begin
        for (int j = 0; j < 3; j++) begin
          bit [103:0] key = pool_take(other);
          neighbours.push_back(key);
          void'(send(OP_INSERT, key, rand_xlat()));
        end
      end
    end
    wait_quiet();
    void'(send_cfg(CFG_AGE_TICK, 2));
    wait_quiet();
    progress($sformatf("bucket %0d holds a chain of 6 nodes, %0d neighbour keys in bank %0d, AGE_TICK 2", bucket,
                       neighbours.size(), bank));

    // One bucket and one chain at full rate
    for (int i = 0; i < 400; i++) begin
      int pick = rand_below(100);
      bit [103:0] key = own[rand_below(own.size())];
      if (pick < 35) void'(send(OP_LOOKUP, key));
      else if (pick < 50) void'(send(OP_PROBE, key));
      else if (pick < 68) void'(send(OP_INSERT, key, rand_xlat()));
      else if (pick < 86) void'(send(OP_DELETE, key));
      else void'(send(OP_LOOKUP, neighbours[rand_below(neighbours.size())]));
    end
    wait_quiet();
    progress("400 requests on one bucket answered");

    // PROBE then LOOKUP of one key behind bank contention
    for (int rep = 0; rep < 24; rep++) begin
      bit [103:0] key = own[rand_below(own.size())];
      if (!planner.contains(key)) void'(send(OP_INSERT, key, rand_xlat()));
      void'(send(OP_LOOKUP, key));
      wait_quiet();
      for (int i = 0; i < 100; i++) void'(send(OP_LOOKUP, neighbours[rand_below(neighbours.size())], '0, 1));
      for (int i = 0; i < 12; i++) void'(send(OP_LOOKUP, neighbours[rand_below(neighbours.size())]));
      begin
        bit [103:0] extra = key_in_bucket(planner.bucket_of(neighbours[rand_below(neighbours.size())]));
        void'(send(OP_INSERT, extra, rand_xlat()));
        void'(send(OP_DELETE, extra));
      end
      void'(send(OP_PROBE, key));
      void'(send(OP_LOOKUP, key));
      void'(send(OP_PROBE, key));
      wait_quiet();
    end
    progress("24 PROBE and LOOKUP pairs under contention answered");

    // Empty the chain under full-rate traffic
    foreach (own[j]) begin
      void'(send(OP_DELETE, own[j]));
      void'(send(OP_LOOKUP, own[(j + 1) % own.size()]));
      void'(send(OP_PROBE, own[(j + 2) % own.size()]));
    end
    read_counters();
    wait_quiet();
  endtask

  // cfg
  task automatic run_cfg();
    int clears = 0;
    populate(150);
    progress("150 keys inserted");

    // Mixed traffic with configuration writes at full rate
    for (int i = 0; i < 900; i++) begin
      int pick = rand_below(1000);
      if (pick < 15) begin
        void'(send_cfg(CFG_HASH_SEED, rand32()));
        clears++;
      end else if (pick < 30) begin
        void'(send_cfg(CFG_TABLE_CLEAR, rand32()));
        clears++;
      end else if (pick < 40) begin
        void'(send_cfg(CFG_AGE_TICK, 1 + rand_below(16)));
      end else if (pick < 60) begin
        void'(send_count_read(rand_below(COUNTERS)));
      end else begin
        mixed_traffic(1);
      end
    end
    wait_quiet();
    progress($sformatf("900 requests with %0d table clears answered", clears));

    // HASH_SEED followed at once by requests on one key
    for (int rep = 0; rep < 6; rep++) begin
      bit [103:0] key = rand_key();
      bit [103:0] same [3];
      int bucket;
      void'(send_cfg(CFG_HASH_SEED, rand32()));
      void'(send(OP_INSERT, key, rand_xlat()));
      void'(send(OP_LOOKUP, key));
      void'(send(OP_INSERT, key, rand_xlat()));
      void'(send(OP_DELETE, key));
      void'(send(OP_LOOKUP, key));
      bucket = rand_below(BUCKETS);
      foreach (same[j]) same[j] = key_in_bucket(bucket);
      foreach (same[j]) void'(send(OP_INSERT, same[j], rand_xlat()));
      foreach (same[j]) void'(send(OP_LOOKUP, same[j]));
      void'(send(OP_DELETE, same[0]));
      void'(send(OP_LOOKUP, same[2]));
      for (int i = 0; i < 20; i++) void'(send(OP_INSERT, rand_key(), rand_xlat()));
    end
    wait_quiet();
    progress("HASH_SEED writes followed at once by INSERT, LOOKUP, INSERT, DELETE answered");

    // TABLE_CLEAR holding dispatch under a full-rate source
    populate(100);
    stall_edges = 0;
    void'(send_cfg(CFG_TABLE_CLEAR, 0));
    mixed_traffic(150);
    void'(send_cfg(CFG_HASH_SEED, 32'h1234_5678));
    mixed_traffic(150);
    wait_quiet();
    progress($sformatf("TABLE_CLEAR and HASH_SEED under full-rate traffic: req_ready low for %0d cycles", stall_edges));
    if (stall_edges == 0) fail("req_ready never fell while the table was cleared");
    read_counters();
    wait_quiet();
  endtask

  // Check that two requests were taken at consecutive clk_pkt edges
  function automatic void check_consecutive(hle_txn first, hle_txn second);
    real spacing = second.time_accept - first.time_accept;
    if (spacing < 0.5 * PKT_PERIOD || spacing > 1.5 * PKT_PERIOD)
      fail($sformatf("bench: %s and request %0d taken %0.3f ns apart, not at consecutive edges", describe(first), second.id,
                     spacing));
  endfunction

  // Pick the key whose DELETE frees a node: 0 the chain head, 1 the second node, 2 the bucket entry
  function automatic bit [103:0] freeing_key(bit [103:0] entry, bit [103:0] older, bit [103:0] newer, int kind);
    bit [103:0] key = kind == 0 ? newer : (kind == 1 ? older : entry);
    int depth = kind == 0 ? 1 : (kind == 1 ? 2 : 0);
    if (planner.key_depth(key) != depth) fail($sformatf("bench: key %h at depth %0d, planned %0d", key, planner.key_depth(key), depth));
    return key;
  endfunction

  // Free nodes of one node bank in close succession, then return every node before the fill
  // The update bus finishes at most one unlink or promote per cycle, so two frees are always at least a cycle apart.
  task automatic free_in_pairs();
    localparam int PAIRS = 72;
    localparam int CHAINS = 2 * PAIRS;
    bit [63:0] saved_prng = prng;
    bit [63:0] saved_xlat_prng = xlat_prng;
    bit [103:0] entry_key [CHAINS];
    bit [103:0] older_key [CHAINS];
    bit [103:0] newer_key [CHAINS];
    int chain_bucket [CHAINS];
    bit taken [BUCKETS];

    build_pool(POOL_MAX);
    foreach (taken[b]) taken[b] = 0;

    // Pick a bucket per chain, the partner of every other pair in the same bucket bank
    // Chains c and c + 4 of each block of 8 form a pair.
    for (int c = 0; c < CHAINS; c++) begin
      int pair = (c / 8) * 4 + c % 4;
      int partner_bank = c % 8 < 4 ? -1 : chain_bucket[c - 4] / 256;
      int start = rand_below(BUCKETS);
      chain_bucket[c] = -1;
      for (int i = 0; i < BUCKETS && chain_bucket[c] < 0; i++) begin
        int bucket = (start + i * 97) % BUCKETS;
        bit bank_fits = partner_bank < 0 || ((bucket / 256 == partner_bank) == (pair % 2 == 0));
        if (!taken[bucket] && pool_count[bucket] >= 3 && bank_fits) chain_bucket[c] = bucket;
      end
      if (chain_bucket[c] < 0) fail($sformatf("bench found no bucket for chain %0d", c));
      taken[chain_bucket[c]] = 1;
    end

    // Insert the bucket entries at full rate
    for (int c = 0; c < CHAINS; c++) begin
      entry_key[c] = pool_take(chain_bucket[c]);
      void'(send(OP_INSERT, entry_key[c], rand_xlat()));
    end
    wait_quiet();

    // Insert the nodes one at a time
    // Allocation rotates over the four node banks, so chains c and c + 4 get their nodes from one bank.
    for (int c = 0; c < CHAINS; c++) begin
      older_key[c] = pool_take(chain_bucket[c]);
      void'(send(OP_INSERT, older_key[c], rand_xlat()));
      wait_quiet();
    end
    for (int c = 0; c < CHAINS; c++) begin
      newer_key[c] = pool_take(chain_bucket[c]);
      void'(send(OP_INSERT, newer_key[c], rand_xlat()));
      wait_quiet();
    end
    progress($sformatf("%0d chains of 2 nodes built, %0d nodes free", CHAINS, planner.free_nodes()));

    // Delete one node of each chain of a pair, over every pair of kinds and gaps of 0 to 3 cycles
    for (int pair = 0; pair < PAIRS; pair++) begin
      int first = (pair / 4) * 8 + pair % 4;
      int second = first + 4;
      int gap = (pair / 2) % 4;
      int kinds = pair / 8;
      void'(send(OP_DELETE, freeing_key(entry_key[first], older_key[first], newer_key[first], kinds / 3)));
      void'(send(OP_DELETE, freeing_key(entry_key[second], older_key[second], newer_key[second], kinds % 3), '0, gap));
      wait_quiet();
    end
    progress($sformatf("%0d pairs of DELETEs freed nodes of one node bank, %0d nodes free", PAIRS, planner.free_nodes()));

    // Free the last node of 8 chains back to back, two in each node bank
    for (int block = 0; block < CHAINS / 8; block++) begin
      for (int j = 0; j < 8; j++) begin
        int c = block * 8 + j;
        int gap = block % 2 == 0 ? 0 : rand_below(3);
        bit [103:0] keys [3] = '{entry_key[c], older_key[c], newer_key[c]};
        int want = rand_below(2);
        foreach (keys[k]) begin
          if (planner.key_depth(keys[k]) == want) begin
            void'(send(OP_DELETE, keys[k], '0, gap));
            break;
          end
        end
      end
      wait_quiet();
    end
    progress($sformatf("%0d bursts of 8 DELETEs freed nodes on all node banks, %0d nodes free", CHAINS / 8,
                       planner.free_nodes()));

    // Look up what is left, then empty the table
    foreach (live[i]) void'(send(OP_LOOKUP, live[i]));
    while (live.size() > 0) void'(send(OP_DELETE, live[0]));
    wait_quiet();
    if (planner.sessions() != 0 || planner.free_nodes() != NODES)
      fail($sformatf("bench: %0d sessions and %0d free nodes after emptying the table", planner.sessions(), planner.free_nodes()));
    progress("table emptied, every node freed");

    // Restore the random streams, so that the fill below draws the same keys as without this phase
    prng = saved_prng;
    xlat_prng = saved_xlat_prng;
  endtask

  // fill_full
  task automatic run_fill_full();
    int sent = 0;
    int after_full = 0;
    int planned_full = -1;

    free_in_pairs();

    // Random inserts up to the first FULL
    while (after_full < 24 && sent < 4000) begin
      hle_txn txn = send(OP_INSERT, rand_key(), rand_xlat());
      sent++;
      if (planned_full < 0 && txn.plan_status == ST_FULL) planned_full = planner.sessions();
      if (planned_full >= 0) after_full++;
    end
    wait_quiet();
    progress($sformatf("%0d inserts answered; first FULL with %0d sessions, %0d buckets empty", sent, first_full_sessions,
                       BUCKETS - (model.sessions() - (NODES - model.free_nodes()))));
    $display("FIGURE sessions_at_first_full %0d", first_full_sessions);
    if (first_full_sessions != planned_full) fail("first FULL differs from the plan");

    // Deletes and inserts near exhaustion
    for (int i = 0; i < 600; i++) begin
      int pick = rand_below(100);
      if (pick < 15) begin
        // Free a node, then claim it from another bucket at once
        void'(send(OP_DELETE, live_key_where(2)));
        void'(send(OP_INSERT, rand_key(), rand_xlat()));
        void'(send(OP_INSERT, rand_key(), rand_xlat()));
      end else if (pick < 25) void'(send(OP_DELETE, live_key_where(1)));
      else if (pick < 30) void'(send(OP_DELETE, live_key_where(0)));
      else if (pick < 35) void'(send(OP_DELETE, live_key_where(2)));
      else if (pick < 80) void'(send(OP_INSERT, rand_key(), rand_xlat()));
      else if (pick < 85) void'(send(OP_INSERT, live_key(), rand_xlat()));
      else if (pick < 95) void'(send(OP_LOOKUP, live_key()));
      else void'(send(OP_PROBE, live_key()));
    end
    wait_quiet();
    progress($sformatf("near exhaustion: %0d FULL, %0d OK so far; %0d sessions, %0d free nodes", status_count[ST_FULL],
                       status_count[ST_OK], model.sessions(), model.free_nodes()));

    // Hold the free nodes in bands around the ordering threshold at full rate
    for (int i = 0; i < 800; i++) begin
      int band = (i / 100) % 4;
      int low = band == 0 ? 2 : (band == 1 ? 8 : (band == 2 ? 14 : 24));
      int high = low + 8;
      int free_now = planner.free_nodes();
      if (free_now < low) begin
        void'(send(OP_DELETE, live_key_where(2)));
      end else if (free_now > high) begin
        void'(send(OP_INSERT, rand_key(), rand_xlat()));
      end else begin
        void'(send(OP_DELETE, live_key_where(2)));
        void'(send(OP_INSERT, rand_key(), rand_xlat()));
        if (rand_below(2) == 0) void'(send(OP_LOOKUP, live_key()));
      end
    end
    wait_quiet();
    progress($sformatf("free nodes held in bands from 2 to 32: %0d sessions, %0d free nodes", model.sessions(),
                       model.free_nodes()));

    // Bring the table to exactly one free node
    while (planner.free_nodes() > 1) void'(send(OP_INSERT, rand_key(), rand_xlat()));
    while (planner.free_nodes() < 1) void'(send(OP_DELETE, live_key_where(2)));
    wait_quiet();
    build_pool(POOL_MAX);
    progress($sformatf("one node free: %0d sessions", model.sessions()));

    // Race for the last node, then free one under a waiting INSERT
    for (int round = 0; round < 4; round++) begin
      int shortest = 5 - round;
      int depth = (round + 1) % 4;
      int walk_bucket = valid_bucket(shortest, NODES);
      int short_bucket = valid_bucket(0, 0);
      int walk_length = planner.chain_length(walk_bucket);
      hle_txn walking_insert;
      hle_txn short_insert;
      hle_txn freeing_delete;
      hle_txn waiting_insert;

      // Send an INSERT that walks a chain and, at the next edge, one into a bucket without a chain
      if (planner.free_nodes() != 1) fail($sformatf("bench: %0d free nodes before the last-node race", planner.free_nodes()));
      walking_insert = send(OP_INSERT, pool_take(walk_bucket), rand_xlat());
      short_insert = send(OP_INSERT, pool_take(short_bucket), rand_xlat());
      if (walking_insert.plan_status != ST_OK || short_insert.plan_status != ST_FULL)
        fail("bench: last-node race not planned as OK then FULL");
      wait_quiet();
      check_consecutive(walking_insert, short_insert);
      progress($sformatf("last node: INSERT walking %0d nodes of bucket %0d answered %s, next INSERT into bucket %0d answered %s",
                         walk_length, walk_bucket, status_name(walking_insert.response[58:56]), short_bucket,
                         status_name(short_insert.response[58:56])));

      // Delete a node with none free, then at once insert where a node is needed
      begin
        bit [103:0] victim = live_key_at_depth(depth);
        int victim_bucket = planner.bucket_of(victim);
        int claim_bucket = valid_bucket(0, 0);
        if (planner.free_nodes() != 0) fail($sformatf("bench: %0d free nodes before the freeing DELETE", planner.free_nodes()));
        freeing_delete = send(OP_DELETE, victim);
        waiting_insert = send(OP_INSERT, pool_take(claim_bucket), rand_xlat());
        if (freeing_delete.plan_status != ST_OK || waiting_insert.plan_status != ST_OK)
          fail("bench: freeing DELETE and waiting INSERT not planned as OK");
        wait_quiet();
        check_consecutive(freeing_delete, waiting_insert);
        progress($sformatf("no node free: DELETE at depth %0d of bucket %0d answered %s, next INSERT into bucket %0d answered %s",
                           depth, victim_bucket, status_name(freeing_delete.response[58:56]), claim_bucket,
                           status_name(waiting_insert.response[58:56])));
      end

      // Look up all four keys, then free the node for the next round
      void'(send(OP_LOOKUP, walking_insert.key));
      void'(send(OP_LOOKUP, short_insert.key));
      void'(send(OP_LOOKUP, freeing_delete.key));
      void'(send(OP_LOOKUP, waiting_insert.key));
      void'(send(OP_DELETE, waiting_insert.key));
      wait_quiet();
    end
    progress($sformatf("last-node races and freeing DELETEs answered in request order: %0d sessions, %0d free nodes",
                       model.sessions(), model.free_nodes()));

    // Every live key once
    foreach (live[i]) void'(send(OP_LOOKUP, live[i]));
    read_counters();
    wait_quiet();
  endtask

  // churn
  task automatic run_churn();
    int steps = 0;
    int after_full = 0;
    bit full_seen = 0;
    populate(1000);
    progress("1000 keys inserted");
    while (after_full < 300 && steps < 6000) begin
      hle_txn txn = send(OP_INSERT, rand_key(), rand_xlat());
      if (txn.plan_status == ST_FULL) full_seen = 1;
      if (full_seen) after_full++;
      if (rand_below(3) == 0 || (full_seen && rand_below(2) == 0)) begin
        int pick = rand_below(3);
        void'(send(OP_DELETE, live_key_where(pick)));
      end
      steps++;
      if (steps % 500 == 0) progress($sformatf("%0d churn steps queued, %0d sessions planned", steps, planner.sessions()));
    end
    wait_quiet();
    progress($sformatf("churn: first FULL with %0d sessions; %0d FULL answers", first_full_sessions, status_count[ST_FULL]));
    $display("FIGURE sessions_at_first_full_churn %0d", first_full_sessions);
    if (first_full_sessions < 0) fail("churn never reached FULL");
    read_counters();
    wait_quiet();
  endtask

  // backpressure
  task automatic run_backpressure();
    int duty [4] = '{50, 10, 90, 30};
    int stalled_at;
    populate(120);

    // Responses held back until the port stops
    set_ready(READY_OFF);
    for (int i = 0; i < 120; i++) void'(send(OP_LOOKUP, live_key()));
    wait_stalled(200, stalled_at);
    progress($sformatf("resp_ready low: req_ready stayed low with %0d requests outstanding", stalled_at));
    if (stalled_at < 0) fail("req_ready never fell with resp_ready low");
    else if (stalled_at > CREDITS) fail($sformatf("%0d requests outstanding, above %0d", stalled_at, CREDITS));
    pkt_cycles(300);
    set_ready(READY_ON);
    wait_quiet();

    // Randomly toggled resp_ready
    foreach (duty[i]) begin
      int percent = duty[i];
      set_ready(READY_RANDOM, percent);
      mixed_traffic(250, 10);
      wait_quiet();
      progress($sformatf("resp_ready high %0d%% of cycles: every response taken once", percent));
    end

    // Held again with updates in flight
    set_ready(READY_OFF);
    mixed_traffic(100);
    read_counters();
    wait_stalled(200, stalled_at);
    progress($sformatf("updates held with %0d outstanding", stalled_at));
    set_ready(READY_RANDOM, 70);
    wait_quiet();
    set_ready(READY_ON);
    read_counters();
    wait_quiet();
  endtask

  function automatic void check_hash(bit [103:0] key, bit [31:0] seed, bit [31:0] expected);
    bit [31:0] crc = hle_crc(seed, key);
    if (crc != expected) fail($sformatf("model hash of %h with seed %h is %h, expected %h", key, seed, crc, expected));
  endfunction

  // misc
  task automatic run_misc();
    int bad_address [4] = '{4, 5, 128, 255};
    int bad_index [4] = '{10, 11, 128, 255};
    longint stalls_before;

    // Check the model's hash against the published values
    check_hash(104'h0, SEED_AT_RESET, 32'hF08B_B97D);
    check_hash(104'h0a000001_c0a80101_04d2_0050_06, SEED_AT_RESET, 32'h44F3_CCDD);
    check_hash(104'hac100509_08080808_cf08_0035_11, SEED_AT_RESET, 32'hB371_E7D6);
    check_hash(104'h0a000001_c0a80101_04d2_0050_06, 32'h0000_0000, 32'hB478_75A0);
    check_hash(104'h0a000001_c0a80101_04d2_0050_06, 32'h1234_5678, 32'h3C21_4CEE);
    populate(60);

    // Reserved opcodes and bad addresses
    for (int i = 0; i < 4; i++) begin
      void'(send(3'd6, rand_key(), rand_xlat()));
      void'(send(3'd7, rand_key(), rand_xlat()));
    end
    foreach (bad_address[i]) void'(send_cfg(8'(bad_address[i]), rand32()));
    foreach (bad_index[i]) void'(send_count_read(bad_index[i]));
    for (int i = 0; i < 20; i++) void'(send(OP_LOOKUP, live_key()));
    wait_quiet();
    progress("reserved opcodes, bad addresses and bad indexes answered BAD_OP, table kept");

    // Every outcome, then every counter
    mixed_traffic(300);
    for (int i = 0; i < 10; i++) void'(send(OP_PROBE, rand_key()));
    read_counters();
    wait_quiet();
    progress("every counter read after mixed traffic");

    // Stall counter grows under same-bucket updates
    stalls_before = last_stall_value;
    for (int i = 0; i < 20; i++) begin
      bit [103:0] key = rand_key();
      void'(send(OP_INSERT, key, rand_xlat()));
      void'(send(OP_DELETE, key));
      void'(send(OP_INSERT, key, rand_xlat()));
      void'(send(OP_PROBE, key));
    end
    void'(send_count_read(STALL_COUNTER));
    wait_quiet();
    progress($sformatf("dispatch stall cycles %0d before, %0d after same-bucket updates", stalls_before, last_stall_value));
    if (last_stall_value <= stalls_before) fail("dispatch stall counter did not grow");

    // Unused request bits are ignored
    void'(send(OP_CFG_WRITE, {rand32(), 64'h0, CFG_AGE_TICK}, {16'hA5C3, 32'd3}));
    void'(send(OP_CNT_READ, {rand32(), 64'h0, 8'(CNT_LOOKUPS)}, rand_xlat()));
    void'(send(3'd6, rand_key(), rand_xlat()));
    wait_quiet();

    // A request withdrawn before its transfer never runs
    set_ready(READY_OFF);
    for (int i = 0; i < 80; i++) void'(send(OP_LOOKUP, live_key()));
    begin
      int stalled_at;
      bit [103:0] withdrawn = rand_key();
      wait_stalled(30, stalled_at);
      #0.5;
      send_queue.delete();
      presented.key = withdrawn;
      presented.op = OP_INSERT;
      pkt_cycles(5);
      #0.5;
      presented = null;
      void'(send(OP_LOOKUP, withdrawn));
      void'(send(OP_INSERT, withdrawn, rand_xlat()));
      void'(send(OP_LOOKUP, withdrawn));
      set_ready(READY_ON);
      wait_quiet();
      progress("a request offered and withdrawn while req_ready was low left no trace");
    end

    // Ages advance with AGE_TICK
    for (int i = 0; i < 30; i++) void'(send(OP_LOOKUP, live_key()));
    wait_quiet();
    pkt_cycles(200);
    for (int i = 0; i < 60; i++) void'(send(OP_PROBE, live_key()));
    void'(send_cfg(CFG_AGE_TICK, 0));
    for (int i = 0; i < 30; i++) void'(send(OP_LOOKUP, live_key()));
    pkt_cycles(100);
    for (int i = 0; i < 30; i++) void'(send(OP_PROBE, live_key()));
    read_counters();
    wait_quiet();
    progress("ages checked against AGE_TICK 3 and 0");
  endtask

  // reset_core
  task automatic run_reset_core();
    bit [103:0] chain [$];
    bit [103:0] earlier [$];
    int bucket = rand_below(BUCKETS);
    int base;

    build_pool(4096);
    while (pool_count[bucket] < 7) bucket = (bucket + 1) % BUCKETS;
    for (int j = 0; j < 7; j++) chain.push_back(pool_take(bucket));
    for (int j = 0; j < 5; j++) void'(send(OP_INSERT, chain[j], rand_xlat()));
    populate(100);
    void'(send_cfg(CFG_AGE_TICK, 8));
    wait_quiet();
    progress($sformatf("bucket %0d holds a chain of 4 nodes", bucket));

    for (int event_number = 0; event_number < 3; event_number++) begin
      earlier = live;
      foreach (chain[j]) earlier.push_back(chain[j]);

      // Traffic on the chain's bucket and elsewhere
      if (event_number == 1) set_ready(READY_OFF);
      else set_ready(READY_RANDOM, 60);
      base = requests_accepted;
      for (int i = 0; i < 300; i++) begin
        int pick = rand_below(10);
        if (pick < 3) void'(send(OP_LOOKUP, chain[rand_below(chain.size())]));
        else if (pick < 4) void'(send(OP_INSERT, chain[rand_below(chain.size())], rand_xlat()));
        else if (pick < 5) void'(send(OP_DELETE, chain[rand_below(chain.size())]));
        else mixed_traffic(1);
      end
      if (event_number == 1) begin
        int stalled_at;
        wait_stalled(50, stalled_at);
      end else begin
        wait_accepted(base + 60 + rand_below(60));
      end
      assert_core_reset(random_phase());

      // After the reset: an empty table, a write and a same-bucket INSERT
      void'(send(OP_LOOKUP, chain[0]));
      for (int i = 0; i < 10; i++) void'(send(OP_LOOKUP, earlier[rand_below(earlier.size())]));
      read_counters();
      void'(send_cfg(CFG_AGE_TICK, 8));
      foreach (chain[j]) void'(send(OP_INSERT, chain[j], rand_xlat()));
      foreach (chain[j]) void'(send(OP_LOOKUP, chain[j]));
      void'(send(OP_DELETE, chain[0]));
      void'(send(OP_PROBE, chain[6]));
      void'(send(OP_DELETE, chain[3]));
      foreach (chain[j]) void'(send(OP_PROBE, chain[j]));
      if (event_number == 1) pkt_cycles(40);
      set_ready(READY_ON);
      release_core_reset(random_phase());
      wait_quiet();
      progress($sformatf("core reset %0d: every request answered, %0d ABORT so far", event_number, aborts));
      populate(80);
      void'(send(OP_DELETE, chain[6]));
      for (int j = 0; j < 5; j++) void'(send(OP_INSERT, chain[j], rand_xlat()));
      wait_quiet();
    end
    read_counters();
    wait_quiet();
  endtask

  // reset_pkt
  task automatic run_reset_pkt();
    bit [103:0] fresh [$];
    populate(120);
    mixed_traffic(200);
    wait_quiet();
    progress("table populated");

    for (int event_number = 0; event_number < 3; event_number++) begin
      int base = requests_accepted;
      if (event_number == 1) set_ready(READY_OFF);
      else set_ready(READY_RANDOM, 50);

      // INSERTs in flight, some into occupied buckets
      for (int i = 0; i < 100; i++) begin
        bit [103:0] key = rand_key();
        if (i % 3 == 0 && live.size() > 0) key = key_in_bucket(planner.bucket_of(live_key()));
        void'(send(OP_INSERT, key, rand_xlat()));
      end
      if (event_number == 1) begin
        int stalled_at;
        wait_stalled(50, stalled_at);
      end else begin
        wait_accepted(base + 30 + rand_below(40));
      end
      assert_pkt_reset(random_phase());
      set_ready(READY_ON);
      probe_limbo();
      release_pkt_reset(random_phase());
      resolve_pkt_reset();

      // Normal traffic afterwards
      mixed_traffic(200);
      foreach (live[i]) if (i < 150) void'(send(OP_LOOKUP, live[i]));
      read_counters();
      wait_quiet();
      progress($sformatf("packet reset %0d: traffic afterwards answered", event_number));
    end
  endtask

  // reset_phase
  task automatic run_reset_phase();
    real phases [4] = '{0.05, 0.2, 0.5, 0.8};
    populate(60);
    foreach (phases[p]) begin
      real after_edge = PKT_PERIOD - phases[p];
      int base;
      bit [103:0] known;

      // Core reset at this phase
      set_ready(READY_RANDOM, 80);
      known = live_key();
      base = requests_accepted;
      mixed_traffic(80);
      wait_accepted(base + 20 + rand_below(10));
      assert_core_reset(after_edge);
      void'(send(OP_LOOKUP, known));
      void'(send(OP_INSERT, known, rand_xlat()));
      void'(send(OP_LOOKUP, known));
      release_core_reset(after_edge);
      wait_quiet();
      progress($sformatf("core reset %0.0f ps before a clk_pkt edge: every accepted request answered once", phases[p] * 1000));
      populate(40);

      // Packet reset at this phase
      base = requests_accepted;
      for (int i = 0; i < 80; i++) void'(send(OP_INSERT, rand_key(), rand_xlat()));
      wait_accepted(base + 20 + rand_below(10));
      assert_pkt_reset(after_edge);
      set_ready(READY_ON);
      probe_limbo();
      release_pkt_reset(after_edge);
      resolve_pkt_reset();
      progress($sformatf("packet reset %0.0f ps before a clk_pkt edge: no response for dropped requests", phases[p] * 1000));
    end

    // Core resets with the response port open and the bucket pipeline full
    set_ready(READY_ON);
    for (int rep = 0; rep < 6; rep++) begin
      int base;
      populate(60);
      base = requests_accepted;
      for (int i = 0; i < 200; i++) void'(send(OP_LOOKUP, rand_below(4) == 0 ? rand_key() : live_key()));
      wait_accepted(base + 40 + rand_below(80));
      assert_core_reset(random_phase());
      void'(send(OP_LOOKUP, rand_key()));
      release_core_reset(random_phase());
      mixed_traffic(40);
      wait_quiet();
      progress($sformatf("core reset %0d under full-rate lookups: every accepted request answered once", rep));
    end
    read_counters();
    wait_quiet();
  endtask

  // Write the update lock, with random bits wherever the slice must ignore them
  function automatic hle_txn send_lock(bit value);
    bit [103:0] key = rand_key();
    bit [47:0] data = rand_xlat();
    key[7:0] = CFG_UPDATE_LOCK;
    data[0] = value;
    return send(OP_CFG_WRITE, key, data);
  endfunction

  // Check that a request was taken at the edge after another's response
  function automatic void check_next_edge(hle_txn first, hle_txn second);
    real spacing = second.time_accept - first.time_answer;
    if (spacing < 0.5 * PKT_PERIOD || spacing > 1.5 * PKT_PERIOD)
      fail($sformatf("bench: request %0d taken %0.3f ns after the response of %s, not at the next edge", second.id, spacing,
                     describe(first)));
  endfunction

  // Send an update held back until a lock write's response, so that it is taken at the next edge
  task automatic update_after_write(bit value, bit [2:0] op, bit [103:0] key);
    hle_txn write = send_lock(value);
    hle_txn update = send(op, key, rand_xlat());
    update.follows = write;
    wait_quiet();
    check_next_edge(write, update);
    progress($sformatf("lock write of %0d answered %s, %s in the next cycle answered %s", value,
                       status_name(write.response[58:56]), op_name(op), status_name(update.response[58:56])));
  endtask

  // Withdraw the offered request while the port is closed, so that the next one queued is the first after the reset
  task automatic withdraw_offer();
    pkt_cycles(CORE_RESET_CLOSE_EDGES + 1);
    #(PKT_PERIOD / 2.0);
    presented = null;
  endtask

  // Pick a key of a valid bucket that is not in the table
  function automatic bit [103:0] key_beside(bit [103:0] key);
    return key_in_bucket(planner.bucket_of(key));
  endfunction

  // Updates of every kind on one key's bucket
  function automatic void bucket_updates(bit [103:0] key);
    void'(send(OP_INSERT, key_beside(key), rand_xlat()));
    void'(send(OP_DELETE, key));
    void'(send(OP_INSERT, key, rand_xlat()));
    void'(send(OP_LOOKUP, key));
    void'(send(OP_DELETE, key_beside(key)));
    void'(send(OP_PROBE, key));
  endfunction

  // lock
  task automatic run_lock();
    int bad_address [8] = '{4, 7, 11, 19, 35, 67, 131, 255};
    int bad_index [2] = '{10, 255};
    hle_txn counts_before [COUNTERS];
    hle_txn counts_after [COUNTERS];
    bit [103:0] touched [$];
    int inserts = 0;
    int deletes = 0;

    populate(300);
    progress("300 keys inserted");

    // First update after each lock write's response
    update_after_write(1, OP_INSERT, rand_key());
    update_after_write(1, OP_DELETE, live_key());
    update_after_write(0, OP_DELETE, live_key_where(1));
    update_after_write(0, OP_INSERT, key_beside(live_key()));
    update_after_write(1, OP_INSERT, live_key());
    update_after_write(0, OP_INSERT, rand_key());

    // Addresses beside the lock register, with and without the lock
    for (int value = 0; value < 2; value++) begin
      void'(send_lock(value));
      foreach (bad_address[i]) begin
        bit [31:0] data = rand32();
        data[0] = !value;
        void'(send_cfg(8'(bad_address[i]), data));
      end
      foreach (bad_index[i]) void'(send_count_read(bad_index[i]));
      void'(send(OP_INSERT, rand_key(), rand_xlat()));
      void'(send(OP_DELETE, live_key()));
      void'(send(OP_DELETE, rand_key()));
    end
    void'(send_lock(0));
    wait_quiet();
    progress("writes to addresses 4 to 255 answered BAD_OP and left the lock as it was");

    // LOCKED updates of every kind, then every touched key and every live key looked up
    void'(send_cfg(CFG_AGE_TICK, 3));
    for (int i = 0; i < 40; i++) void'(send(OP_LOOKUP, live_key()));
    wait_quiet();
    pkt_cycles(100);
    foreach (counts_before[i]) counts_before[i] = send_count_read(i);
    void'(send_lock(1));
    for (int i = 0; i < 48; i++) begin
      bit [103:0] key;
      case (i % 8)
        0: key = rand_key();
        1: key = key_beside(live_key());
        2: key = live_key_where(0);
        3: key = live_key_where(2);
        4: key = live_key_where(1);
        5: key = live_key_where(2);
        6: key = rand_key();
        default: key = live_key();
      endcase
      touched.push_back(key);
      if (i % 8 < 2 || i % 8 == 7) begin
        void'(send(OP_INSERT, key, rand_xlat()));
        inserts++;
      end else begin
        void'(send(OP_DELETE, key));
        deletes++;
      end
      if (i % 4 == 0) begin
        void'(send(OP_INSERT, key, rand_xlat()));
        inserts++;
      end
    end
    foreach (counts_after[i]) counts_after[i] = send_count_read(i);
    foreach (touched[i]) void'(send(OP_PROBE, touched[i]));
    foreach (touched[i]) void'(send(OP_LOOKUP, touched[i]));
    foreach (touched[i]) void'(send(OP_PROBE, touched[i]));
    foreach (live[i]) void'(send(OP_PROBE, live[i]));
    wait_quiet();
    progress($sformatf("%0d INSERTs and %0d DELETEs answered LOCKED, table, chains and ages unchanged", inserts, deletes));

    // Counters 2 and 5 against the others
    for (int i = 0; i < COUNTERS; i++) begin
      longint grown = longint'(counts_after[i].response[47:0]) - longint'(counts_before[i].response[47:0]);
      longint want = i == CNT_INSERTS ? inserts : (i == CNT_DELETES ? deletes : 0);
      if (i == STALL_COUNTER) continue;
      if (grown != want) fail($sformatf("counter %0d grew by %0d over the LOCKED updates, expected %0d", i, grown, want));
    end
    progress($sformatf("LOCKED updates counted in counters 2 and 5 only (%0d and %0d)", inserts, deletes));

    // Unlock, then the same keys again
    void'(send_lock(0));
    void'(send_cfg(CFG_AGE_TICK, 0));
    foreach (touched[i]) void'(send(OP_PROBE, touched[i]));
    read_counters();
    wait_quiet();

    // Table clears while locked
    for (int rep = 0; rep < 4; rep++) begin
      bit [103:0] kept [$];
      for (int i = 0; i < 6; i++) kept.push_back(live_key());
      void'(send_lock(1));
      if (rep % 2 == 0) void'(send_cfg(CFG_TABLE_CLEAR, rand32()));
      else void'(send_cfg(CFG_HASH_SEED, rand32()));
      void'(send(OP_INSERT, kept[0], rand_xlat()));
      void'(send(OP_DELETE, kept[1]));
      foreach (kept[i]) void'(send(OP_LOOKUP, kept[i]));
      void'(send(OP_INSERT, rand_key(), rand_xlat()));
      if (rep % 2 == 0) void'(send_cfg(CFG_HASH_SEED, rand32()));
      else void'(send_cfg(CFG_TABLE_CLEAR, rand32()));
      void'(send(OP_DELETE, rand_key()));
      void'(send_lock(0));
      foreach (kept[i]) void'(send(OP_INSERT, kept[i], rand_xlat()));
      foreach (kept[i]) void'(send(OP_LOOKUP, kept[i]));
      for (int i = 0; i < 60; i++) void'(send(OP_INSERT, rand_key(), rand_xlat()));
      wait_quiet();
    end
    progress("TABLE_CLEAR and HASH_SEED cleared the table while locked, and the lock held");

    // Lock and unlock under full-rate traffic, with updates of the same buckets behind each write
    populate(200);
    for (int round = 0; round < 24; round++) begin
      bit [103:0] key = live_key_where(round % 3);
      set_ready(round % 4 == 3 ? READY_RANDOM : READY_ON, 70);
      mixed_traffic(rand_below(16));
      void'(send(OP_INSERT, key_beside(key), rand_xlat()));
      void'(send_lock(1));
      bucket_updates(key);
      mixed_traffic(rand_below(8));
      void'(send(OP_DELETE, key));
      void'(send_lock(0));
      bucket_updates(key);
      void'(send(OP_INSERT, key, rand_xlat()));
    end
    wait_quiet();
    progress("24 rounds of lock and unlock under full-rate traffic answered in request order");

    // Random traffic with random lock writes
    set_ready(READY_RANDOM, 85);
    for (int i = 0; i < 1200; i++) begin
      int pick = rand_below(100);
      if (pick < 4) void'(send_lock(rand_below(2)));
      else if (pick < 6) void'(send_count_read(rand_below(COUNTERS)));
      else mixed_traffic(1, 5);
    end
    void'(send_lock(0));
    set_ready(READY_ON);
    read_counters();
    wait_quiet();
    progress("1200 random requests with lock writes answered");

    // Packet reset with a lock write waiting in the slice, and last with the lock set and no write in flight
    for (int event_number = 0; event_number < 5; event_number++) begin
      bit value = event_number != 1;
      int base;
      hle_txn write = null;
      if (event_number == 1 || event_number == 4) begin
        void'(send_lock(1));
        wait_quiet();
      end
      if (event_number == 0) set_ready(READY_OFF);
      else if (event_number == 2) set_ready(READY_ON);
      else set_ready(READY_RANDOM, 50);
      base = requests_accepted;
      for (int i = 0; i < 30; i++) void'(send(OP_INSERT, i % 3 == 0 ? key_beside(live_key()) : rand_key(), rand_xlat()));
      if (event_number < 4) write = send_lock(value);
      for (int i = 0; i < 30; i++) void'(send(OP_INSERT, i % 3 == 0 ? key_beside(live_key()) : rand_key(), rand_xlat()));
      if (write == null) wait_accepted(base + 30 + rand_below(20));
      else while (write.cycle_accept == 0) @(posedge clk_pkt);
      if (event_number == 0) begin
        int stalled_at;
        wait_stalled(50, stalled_at);
      end else if (event_number == 1) begin
        pkt_cycles(12 + rand_below(10));
      end else if (event_number == 3) begin
        pkt_cycles(rand_below(24));
      end
      assert_pkt_reset(random_phase());
      presented = null;
      set_ready(READY_ON);
      void'(send(OP_INSERT, rand_key(), rand_xlat()));
      probe_limbo();
      release_pkt_reset(random_phase());
      resolve_pkt_reset();
      if (write == null)
        progress($sformatf("packet reset %0d with the lock set and no lock write in flight: lock %0d afterwards", event_number,
                           model.update_lock));
      else
        progress($sformatf("packet reset %0d with a lock write of %0d in flight: lock %0d afterwards", event_number, value,
                           model.update_lock));
      mixed_traffic(100);
      void'(send_lock(0));
      void'(send(OP_DELETE, live_key()));
      read_counters();
      wait_quiet();
    end

    // Core reset with the lock set, in mid-traffic
    for (int event_number = 0; event_number < 3; event_number++) begin
      int base;
      bit [103:0] key = rand_key();
      void'(send_lock(1));
      wait_quiet();
      set_ready(event_number == 1 ? READY_OFF : READY_RANDOM, 60);
      base = requests_accepted;
      mixed_traffic(200);
      if (event_number == 1) begin
        int stalled_at;
        wait_stalled(50, stalled_at);
      end else begin
        wait_accepted(base + 30 + rand_below(60));
      end
      assert_core_reset(random_phase());
      withdraw_offer();
      void'(send(OP_INSERT, key, rand_xlat()));
      void'(send(OP_LOOKUP, key));
      void'(send(OP_DELETE, key));
      void'(send(OP_DELETE, key));
      read_counters();
      set_ready(READY_ON);
      release_core_reset(random_phase());
      wait_quiet();
      progress($sformatf("core reset %0d with the lock set: lock cleared, first INSERT answered OK", event_number));
      populate(100);
    end

    // Free lists kept while locked, with one node free
    while (planner.free_nodes() > 1) void'(send(OP_INSERT, rand_key(), rand_xlat()));
    while (planner.free_nodes() < 1) void'(send(OP_DELETE, live_key_where(2)));
    wait_quiet();
    progress($sformatf("one node free: %0d sessions", model.sessions()));
    void'(send_lock(1));
    for (int i = 0; i < 16; i++) begin
      void'(send(OP_INSERT, key_beside(live_key()), rand_xlat()));
      void'(send(OP_DELETE, live_key_where(2)));
      void'(send(OP_DELETE, live_key_where(1)));
    end
    void'(send_lock(0));
    void'(send(OP_INSERT, key_beside(live_key()), rand_xlat()));
    void'(send(OP_INSERT, key_beside(live_key()), rand_xlat()));
    void'(send(OP_DELETE, live_key_where(2)));
    void'(send(OP_INSERT, key_beside(live_key()), rand_xlat()));
    read_counters();
    wait_quiet();
    progress("LOCKED updates near exhaustion took and freed no node");
  endtask

  // Run selection
  initial begin
    model = new();
    planner = new();
    foreach (status_count[i]) status_count[i] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    prng = prng ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    xlat_prng = xlat_prng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(rand64());
    $display("%s: seed %0d, clk_core %0.3f ns, clk_pkt %0.3f ns", test_name, seed, core_period, PKT_PERIOD);

    start_up();
    case (test_name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_pkt": run_reset_pkt();
      "reset_phase": run_reset_phase();
      "fill_full": run_fill_full();
      "churn": run_churn();
      "collide": run_collide();
      "cfg": run_cfg();
      "chains": run_chains();
      "backpressure": run_backpressure();
      "misc": run_misc();
      "lock": run_lock();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    if (deferring) fail("bench: a packet reset was never resolved");
    progress($sformatf("status counts OK %0d MISS %0d EXISTS %0d FULL %0d BAD_OP %0d ABORT %0d LOCKED %0d", status_count[ST_OK],
                       status_count[ST_MISS], status_count[ST_EXISTS], status_count[ST_FULL], status_count[ST_BAD_OP], aborts,
                       status_count[ST_LOCKED]));
    end_run();
  end

endmodule

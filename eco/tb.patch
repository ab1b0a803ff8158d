diff --git a/tb/hle_tb_pkg.sv b/tb/hle_tb_pkg.sv
index 61db6cb..8d3a736 100644
--- a/tb/hle_tb_pkg.sv
+++ b/tb/hle_tb_pkg.sv
@@ -19,7 +19,10 @@ package hle_tb_pkg;
 
     // Checked once a packet reset is resolved
     bit deferred;
-    int probe_of;
+
+    // Held back until this request's response is taken
+    hle_txn follows;
+    bit answered;
 
     // Planned outcome
     bit [2:0] plan_status;
@@ -41,7 +44,8 @@ package hle_tb_pkg;
       may_abort = 0;
       must_abort = 0;
       deferred = 0;
-      probe_of = -1;
+      follows = null;
+      answered = 0;
       plan_status = '0;
       cycle_accept = 0;
       cycle_answer = 0;
diff --git a/tb/hle_tb.sv b/tb/hle_tb.sv
index cac4b33..430f37c 100644
--- a/tb/hle_tb.sv
+++ b/tb/hle_tb.sv
@@ -379,6 +379,7 @@ module hle_tb;
     txn.cycle_answer = core_cycle;
     txn.time_answer = $realtime;
     txn.response = word;
+    txn.answered = 1;
     if (word[63:59] != txn.tag) fail($sformatf("%s: response tag %0d", describe(txn), word[63:59]));
     if (status == ST_ABORT) begin
       aborts++;
@@ -465,7 +466,7 @@ module hle_tb;
     if (presented == null) begin
       if (gap_left > 0) begin
         gap_left--;
-      end else if (send_queue.size() > 0) begin
+      end else if (send_queue.size() > 0 && (send_queue[0].follows == null || send_queue[0].follows.answered)) begin
         presented = send_queue[0];
       end
     end
@@ -584,10 +585,9 @@ module hle_tb;
   function automatic void probe_limbo();
     bit [103:0] previous_key = '0;
     foreach (limbo[i]) begin
-      hle_txn txn;
-      if (limbo[i].op != OP_INSERT) fail("bench: non-INSERT request in flight at a packet reset");
-      txn = send(OP_PROBE, limbo[i].key);
-      txn.probe_of = i;
+      if (limbo[i].op == OP_CFG_WRITE && limbo[i].key[7:0] == CFG_UPDATE_LOCK) continue;
+      if (limbo[i].op != OP_INSERT) fail("bench: request other than INSERT or a lock write in flight at a packet reset");
+      void'(send(OP_PROBE, limbo[i].key));
       void'(send(OP_LOOKUP, limbo[i].key));
       if (i < 12) begin
         void'(send(OP_PROBE, {limbo[i].key[103:52], 52'h0}));
@@ -601,25 +601,46 @@ module hle_tb;
   endfunction
 
   // Settle which in-flight requests ran, then check every deferred response
+  // The INSERTs that ran are counted from counter 2, because a LOCKED INSERT leaves nothing in the table. A lock
+  // write right after the last of them shows only in the lock, so the first later INSERT or DELETE decides it.
   task automatic resolve_pkt_reset();
+    longint inserts_ran = -1;
+    int inserts_before_read = 0;
+    int lock_seen = -1;
     int executed = 0;
-    bit missing = 0;
-    bit hit [$];
+    int counted = 0;
     wait_quiet();
-    foreach (limbo[i]) hit.push_back(0);
+
+    // Read the inserts counter and the lock from the later responses
     foreach (deferred[i]) begin
-      if (deferred[i].probe_of >= 0 && deferred[i].response[58:56] == ST_OK) hit[deferred[i].probe_of] = 1;
+      hle_txn txn = deferred[i];
+      if (inserts_ran < 0 && txn.op == OP_CNT_READ && txn.key[7:0] == CNT_INSERTS && txn.response[58:56] == ST_OK)
+        inserts_ran = longint'(txn.response[47:0]) - longint'(model.counter[CNT_INSERTS]) - inserts_before_read;
+      if (inserts_ran < 0 && txn.op == OP_INSERT) inserts_before_read++;
+      if (lock_seen < 0 && (txn.op == OP_INSERT || txn.op == OP_DELETE)) lock_seen = txn.response[58:56] == ST_LOCKED;
     end
-    foreach (limbo[i]) begin
-      if (hit[i] && missing) fail($sformatf("%s: executed although an earlier in-flight request was not", describe(limbo[i])));
-      if (!hit[i]) missing = 1;
-      else if (!missing) executed++;
+    if (inserts_ran < 0) fail("bench: no read of the inserts counter after a packet reset");
+
+    // Run the in-flight requests up to the last counted INSERT
+    while (executed < limbo.size() && counted < inserts_ran) begin
+      if (limbo[executed].op == OP_INSERT) counted++;
+      void'(model.execute(limbo[executed].op, limbo[executed].key, limbo[executed].xlat, limbo[executed].cycle_accept, core_cycle));
+      executed++;
     end
-    for (int i = 0; i < executed; i++)
-      void'(model.execute(limbo[i].op, limbo[i].key, limbo[i].xlat, limbo[i].cycle_accept, core_cycle));
+    if (counted != inserts_ran)
+      fail($sformatf("inserts counter grew by %0d over a packet reset, which no prefix of the in-flight requests gives", inserts_ran));
+
+    // Then the lock writes that the lock shows to have run
+    while (executed < limbo.size() && limbo[executed].op == OP_CFG_WRITE && lock_seen >= 0 && model.update_lock != lock_seen) begin
+      void'(model.execute(limbo[executed].op, limbo[executed].key, limbo[executed].xlat, limbo[executed].cycle_accept, core_cycle));
+      executed++;
+    end
+    if (lock_seen >= 0 && model.update_lock != lock_seen)
+      fail($sformatf("lock %0d after a packet reset, which no completed prefix of the in-flight requests leaves", lock_seen));
+
     foreach (deferred[i]) check_response(deferred[i]);
-    progress($sformatf("packet reset resolved: %0d of %0d in-flight INSERTs ran, %0d later responses checked", executed,
-                       limbo.size(), deferred.size()));
+    progress($sformatf("packet reset resolved: %0d of %0d in-flight requests ran (%0d INSERTs), lock %0d, %0d later responses checked",
+                       executed, limbo.size(), counted, model.update_lock, deferred.size()));
     limbo.delete();
     deferred.delete();
     deferring = 0;
@@ -1360,7 +1381,7 @@ module hle_tb;
 
   // misc
   task automatic run_misc();
-    int bad_address [4] = '{3, 4, 128, 255};
+    int bad_address [4] = '{4, 5, 128, 255};
     int bad_index [4] = '{10, 11, 128, 255};
     longint stalls_before;
 
@@ -1605,6 +1626,295 @@ module hle_tb;
     wait_quiet();
   endtask
 
+  // Write the update lock, with random bits wherever the slice must ignore them
+  function automatic hle_txn send_lock(bit value);
+    bit [103:0] key = rand_key();
+    bit [47:0] data = rand_xlat();
+    key[7:0] = CFG_UPDATE_LOCK;
+    data[0] = value;
+    return send(OP_CFG_WRITE, key, data);
+  endfunction
+
+  // Check that a request was taken at the edge after another's response
+  function automatic void check_next_edge(hle_txn first, hle_txn second);
+    real spacing = second.time_accept - first.time_answer;
+    if (spacing < 0.5 * PKT_PERIOD || spacing > 1.5 * PKT_PERIOD)
+      fail($sformatf("bench: request %0d taken %0.3f ns after the response of %s, not at the next edge", second.id, spacing,
+                     describe(first)));
+  endfunction
+
+  // Send an update held back until a lock write's response, so that it is taken at the next edge
+  task automatic update_after_write(bit value, bit [2:0] op, bit [103:0] key);
+    hle_txn write = send_lock(value);
+    hle_txn update = send(op, key, rand_xlat());
+    update.follows = write;
+    wait_quiet();
+    check_next_edge(write, update);
+    progress($sformatf("lock write of %0d answered %s, %s in the next cycle answered %s", value,
+                       status_name(write.response[58:56]), op_name(op), status_name(update.response[58:56])));
+  endtask
+
+  // Withdraw the offered request while the port is closed, so that the next one queued is the first after the reset
+  task automatic withdraw_offer();
+    pkt_cycles(CORE_RESET_CLOSE_EDGES + 1);
+    #(PKT_PERIOD / 2.0);
+    presented = null;
+  endtask
+
+  // Pick a key of a valid bucket that is not in the table
+  function automatic bit [103:0] key_beside(bit [103:0] key);
+    return key_in_bucket(planner.bucket_of(key));
+  endfunction
+
+  // Updates of every kind on one key's bucket
+  function automatic void bucket_updates(bit [103:0] key);
+    void'(send(OP_INSERT, key_beside(key), rand_xlat()));
+    void'(send(OP_DELETE, key));
+    void'(send(OP_INSERT, key, rand_xlat()));
+    void'(send(OP_LOOKUP, key));
+    void'(send(OP_DELETE, key_beside(key)));
+    void'(send(OP_PROBE, key));
+  endfunction
+
+  // lock
+  task automatic run_lock();
+    int bad_address [8] = '{4, 7, 11, 19, 35, 67, 131, 255};
+    int bad_index [2] = '{10, 255};
+    hle_txn counts_before [COUNTERS];
+    hle_txn counts_after [COUNTERS];
+    bit [103:0] touched [$];
+    int inserts = 0;
+    int deletes = 0;
+
+    populate(300);
+    progress("300 keys inserted");
+
+    // First update after each lock write's response
+    update_after_write(1, OP_INSERT, rand_key());
+    update_after_write(1, OP_DELETE, live_key());
+    update_after_write(0, OP_DELETE, live_key_where(1));
+    update_after_write(0, OP_INSERT, key_beside(live_key()));
+    update_after_write(1, OP_INSERT, live_key());
+    update_after_write(0, OP_INSERT, rand_key());
+
+    // Addresses beside the lock register, with and without the lock
+    for (int value = 0; value < 2; value++) begin
+      void'(send_lock(value));
+      foreach (bad_address[i]) begin
+        bit [31:0] data = rand32();
+        data[0] = !value;
+        void'(send_cfg(8'(bad_address[i]), data));
+      end
+      foreach (bad_index[i]) void'(send_count_read(bad_index[i]));
+      void'(send(OP_INSERT, rand_key(), rand_xlat()));
+      void'(send(OP_DELETE, live_key()));
+      void'(send(OP_DELETE, rand_key()));
+    end
+    void'(send_lock(0));
+    wait_quiet();
+    progress("writes to addresses 4 to 255 answered BAD_OP and left the lock as it was");
+
+    // LOCKED updates of every kind, then every touched key and every live key looked up
+    void'(send_cfg(CFG_AGE_TICK, 3));
+    for (int i = 0; i < 40; i++) void'(send(OP_LOOKUP, live_key()));
+    wait_quiet();
+    pkt_cycles(100);
+    foreach (counts_before[i]) counts_before[i] = send_count_read(i);
+    void'(send_lock(1));
+    for (int i = 0; i < 48; i++) begin
+      bit [103:0] key;
+      case (i % 8)
+        0: key = rand_key();
+        1: key = key_beside(live_key());
+        2: key = live_key_where(0);
+        3: key = live_key_where(2);
+        4: key = live_key_where(1);
+        5: key = live_key_where(2);
+        6: key = rand_key();
+        default: key = live_key();
+      endcase
+      touched.push_back(key);
+      if (i % 8 < 2 || i % 8 == 7) begin
+        void'(send(OP_INSERT, key, rand_xlat()));
+        inserts++;
+      end else begin
+        void'(send(OP_DELETE, key));
+        deletes++;
+      end
+      if (i % 4 == 0) begin
+        void'(send(OP_INSERT, key, rand_xlat()));
+        inserts++;
+      end
+    end
+    foreach (counts_after[i]) counts_after[i] = send_count_read(i);
+    foreach (touched[i]) void'(send(OP_PROBE, touched[i]));
+    foreach (touched[i]) void'(send(OP_LOOKUP, touched[i]));
+    foreach (touched[i]) void'(send(OP_PROBE, touched[i]));
+    foreach (live[i]) void'(send(OP_PROBE, live[i]));
+    wait_quiet();
+    progress($sformatf("%0d INSERTs and %0d DELETEs answered LOCKED, table, chains and ages unchanged", inserts, deletes));
+
+    // Counters 2 and 5 against the others
+    for (int i = 0; i < COUNTERS; i++) begin
+      longint grown = longint'(counts_after[i].response[47:0]) - longint'(counts_before[i].response[47:0]);
+      longint want = i == CNT_INSERTS ? inserts : (i == CNT_DELETES ? deletes : 0);
+      if (i == STALL_COUNTER) continue;
+      if (grown != want) fail($sformatf("counter %0d grew by %0d over the LOCKED updates, expected %0d", i, grown, want));
+    end
+    progress($sformatf("LOCKED updates counted in counters 2 and 5 only (%0d and %0d)", inserts, deletes));
+
+    // Unlock, then the same keys again
+    void'(send_lock(0));
+    void'(send_cfg(CFG_AGE_TICK, 0));
+    foreach (touched[i]) void'(send(OP_PROBE, touched[i]));
+    read_counters();
+    wait_quiet();
+
+    // Table clears while locked
+    for (int rep = 0; rep < 4; rep++) begin
+      bit [103:0] kept [$];
+      for (int i = 0; i < 6; i++) kept.push_back(live_key());
+      void'(send_lock(1));
+      if (rep % 2 == 0) void'(send_cfg(CFG_TABLE_CLEAR, rand32()));
+      else void'(send_cfg(CFG_HASH_SEED, rand32()));
+      void'(send(OP_INSERT, kept[0], rand_xlat()));
+      void'(send(OP_DELETE, kept[1]));
+      foreach (kept[i]) void'(send(OP_LOOKUP, kept[i]));
+      void'(send(OP_INSERT, rand_key(), rand_xlat()));
+      if (rep % 2 == 0) void'(send_cfg(CFG_HASH_SEED, rand32()));
+      else void'(send_cfg(CFG_TABLE_CLEAR, rand32()));
+      void'(send(OP_DELETE, rand_key()));
+      void'(send_lock(0));
+      foreach (kept[i]) void'(send(OP_INSERT, kept[i], rand_xlat()));
+      foreach (kept[i]) void'(send(OP_LOOKUP, kept[i]));
+      for (int i = 0; i < 60; i++) void'(send(OP_INSERT, rand_key(), rand_xlat()));
+      wait_quiet();
+    end
+    progress("TABLE_CLEAR and HASH_SEED cleared the table while locked, and the lock held");
+
+    // Lock and unlock under full-rate traffic, with updates of the same buckets behind each write
+    populate(200);
+    for (int round = 0; round < 24; round++) begin
+      bit [103:0] key = live_key_where(round % 3);
+      set_ready(round % 4 == 3 ? READY_RANDOM : READY_ON, 70);
+      mixed_traffic(rand_below(16));
+      void'(send(OP_INSERT, key_beside(key), rand_xlat()));
+      void'(send_lock(1));
+      bucket_updates(key);
+      mixed_traffic(rand_below(8));
+      void'(send(OP_DELETE, key));
+      void'(send_lock(0));
+      bucket_updates(key);
+      void'(send(OP_INSERT, key, rand_xlat()));
+    end
+    wait_quiet();
+    progress("24 rounds of lock and unlock under full-rate traffic answered in request order");
+
+    // Random traffic with random lock writes
+    set_ready(READY_RANDOM, 85);
+    for (int i = 0; i < 1200; i++) begin
+      int pick = rand_below(100);
+      if (pick < 4) void'(send_lock(rand_below(2)));
+      else if (pick < 6) void'(send_count_read(rand_below(COUNTERS)));
+      else mixed_traffic(1, 5);
+    end
+    void'(send_lock(0));
+    set_ready(READY_ON);
+    read_counters();
+    wait_quiet();
+    progress("1200 random requests with lock writes answered");
+
+    // Packet reset with a lock write waiting in the slice, and last with the lock set and no write in flight
+    for (int event_number = 0; event_number < 5; event_number++) begin
+      bit value = event_number != 1;
+      int base;
+      hle_txn write = null;
+      if (event_number == 1 || event_number == 4) begin
+        void'(send_lock(1));
+        wait_quiet();
+      end
+      if (event_number == 0) set_ready(READY_OFF);
+      else if (event_number == 2) set_ready(READY_ON);
+      else set_ready(READY_RANDOM, 50);
+      base = requests_accepted;
+      for (int i = 0; i < 30; i++) void'(send(OP_INSERT, i % 3 == 0 ? key_beside(live_key()) : rand_key(), rand_xlat()));
+      if (event_number < 4) write = send_lock(value);
+      for (int i = 0; i < 30; i++) void'(send(OP_INSERT, i % 3 == 0 ? key_beside(live_key()) : rand_key(), rand_xlat()));
+      if (write == null) wait_accepted(base + 30 + rand_below(20));
+      else while (write.cycle_accept == 0) @(posedge clk_pkt);
+      if (event_number == 0) begin
+        int stalled_at;
+        wait_stalled(50, stalled_at);
+      end else if (event_number == 1) begin
+        pkt_cycles(12 + rand_below(10));
+      end else if (event_number == 3) begin
+        pkt_cycles(rand_below(24));
+      end
+      assert_pkt_reset(random_phase());
+      presented = null;
+      set_ready(READY_ON);
+      void'(send(OP_INSERT, rand_key(), rand_xlat()));
+      probe_limbo();
+      release_pkt_reset(random_phase());
+      resolve_pkt_reset();
+      if (write == null)
+        progress($sformatf("packet reset %0d with the lock set and no lock write in flight: lock %0d afterwards", event_number,
+                           model.update_lock));
+      else
+        progress($sformatf("packet reset %0d with a lock write of %0d in flight: lock %0d afterwards", event_number, value,
+                           model.update_lock));
+      mixed_traffic(100);
+      void'(send_lock(0));
+      void'(send(OP_DELETE, live_key()));
+      read_counters();
+      wait_quiet();
+    end
+
+    // Core reset with the lock set, in mid-traffic
+    for (int event_number = 0; event_number < 3; event_number++) begin
+      int base;
+      bit [103:0] key = rand_key();
+      void'(send_lock(1));
+      wait_quiet();
+      set_ready(event_number == 1 ? READY_OFF : READY_RANDOM, 60);
+      base = requests_accepted;
+      mixed_traffic(200);
+      wait_accepted(base + 30 + rand_below(60));
+      assert_core_reset(random_phase());
+      withdraw_offer();
+      void'(send(OP_INSERT, key, rand_xlat()));
+      void'(send(OP_LOOKUP, key));
+      void'(send(OP_DELETE, key));
+      void'(send(OP_DELETE, key));
+      read_counters();
+      set_ready(READY_ON);
+      release_core_reset(random_phase());
+      wait_quiet();
+      progress($sformatf("core reset %0d with the lock set: lock cleared, first INSERT answered OK", event_number));
+      populate(100);
+    end
+
+    // Free lists kept while locked, with one node free
+    while (planner.free_nodes() > 1) void'(send(OP_INSERT, rand_key(), rand_xlat()));
+    while (planner.free_nodes() < 1) void'(send(OP_DELETE, live_key_where(2)));
+    wait_quiet();
+    progress($sformatf("one node free: %0d sessions", model.sessions()));
+    void'(send_lock(1));
+    for (int i = 0; i < 16; i++) begin
+      void'(send(OP_INSERT, key_beside(live_key()), rand_xlat()));
+      void'(send(OP_DELETE, live_key_where(2)));
+      void'(send(OP_DELETE, live_key_where(1)));
+    end
+    void'(send_lock(0));
+    void'(send(OP_INSERT, key_beside(live_key()), rand_xlat()));
+    void'(send(OP_INSERT, key_beside(live_key()), rand_xlat()));
+    void'(send(OP_DELETE, live_key_where(2)));
+    void'(send(OP_INSERT, key_beside(live_key()), rand_xlat()));
+    read_counters();
+    wait_quiet();
+    progress("LOCKED updates near exhaustion took and freed no node");
+  endtask
+
   // Run selection
   initial begin
     model = new();
@@ -1630,12 +1940,14 @@ module hle_tb;
       "chains": run_chains();
       "backpressure": run_backpressure();
       "misc": run_misc();
+      "lock": run_lock();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
     if (deferring) fail("bench: a packet reset was never resolved");
-    progress($sformatf("status counts OK %0d MISS %0d EXISTS %0d FULL %0d BAD_OP %0d ABORT %0d", status_count[ST_OK],
-                       status_count[ST_MISS], status_count[ST_EXISTS], status_count[ST_FULL], status_count[ST_BAD_OP], aborts));
+    progress($sformatf("status counts OK %0d MISS %0d EXISTS %0d FULL %0d BAD_OP %0d ABORT %0d LOCKED %0d", status_count[ST_OK],
+                       status_count[ST_MISS], status_count[ST_EXISTS], status_count[ST_FULL], status_count[ST_BAD_OP], aborts,
+                       status_count[ST_LOCKED]));
     end_run();
   end
 

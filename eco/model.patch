diff --git a/model/hle_ref_model.sv b/model/hle_ref_model.sv
index d07359e..001b965 100644
--- a/model/hle_ref_model.sv
+++ b/model/hle_ref_model.sv
@@ -20,10 +20,12 @@ package hle_ref_pkg;
   localparam bit [2:0] ST_FULL = 3'd3;
   localparam bit [2:0] ST_BAD_OP = 3'd4;
   localparam bit [2:0] ST_ABORT = 3'd5;
+  localparam bit [2:0] ST_LOCKED = 3'd6;
 
   localparam bit [7:0] CFG_HASH_SEED = 8'd0;
   localparam bit [7:0] CFG_AGE_TICK = 8'd1;
   localparam bit [7:0] CFG_TABLE_CLEAR = 8'd2;
+  localparam bit [7:0] CFG_UPDATE_LOCK = 8'd3;
 
   localparam bit [31:0] SEED_AT_RESET = 32'hFFFF_FFFF;
   localparam bit [31:0] CRC_POLY = 32'hEDB8_8320;
@@ -88,6 +90,7 @@ package hle_ref_pkg;
       ST_FULL: return "FULL";
       ST_BAD_OP: return "BAD_OP";
       ST_ABORT: return "ABORT";
+      ST_LOCKED: return "LOCKED";
       default: return $sformatf("STATUS%0d", status);
     endcase
   endfunction
@@ -104,6 +107,7 @@ package hle_ref_pkg;
   class hle_ref_model;
 
     bit [31:0] hash_seed;
+    bit update_lock;
     bit [47:0] counter [COUNTERS];
 
     bit entry_valid [BUCKETS + NODES];
@@ -125,6 +129,7 @@ package hle_ref_pkg;
     function void core_reset(longint cycle);
       hle_epoch_span_t start;
       hash_seed = SEED_AT_RESET;
+      update_lock = 0;
       foreach (counter[i]) counter[i] = '0;
       start.tick = 0;
       start.cycle_low = cycle;
@@ -153,6 +158,7 @@ package hle_ref_pkg;
 
     function void copy_from(hle_ref_model other);
       hash_seed = other.hash_seed;
+      update_lock = other.update_lock;
       counter = other.counter;
       entry_valid = other.entry_valid;
       entry_key = other.entry_key;
@@ -319,7 +325,10 @@ package hle_ref_pkg;
         OP_INSERT: begin
           counter[CNT_INSERTS]++;
           result.nodes = saturate(walked);
-          if (depth >= 0) begin
+          if (update_lock) begin
+            result.status = ST_LOCKED;
+            result.nodes = 0;
+          end else if (depth >= 0) begin
             result.status = ST_EXISTS;
             counter[CNT_INSERT_EXISTS]++;
           end else if (!entry_valid[bucket]) begin
@@ -349,7 +358,9 @@ package hle_ref_pkg;
 
         OP_DELETE: begin
           counter[CNT_DELETES]++;
-          if (depth < 0) begin
+          if (update_lock) begin
+            result.status = ST_LOCKED;
+          end else if (depth < 0) begin
             result.status = ST_MISS;
             result.nodes = saturate(walked);
             counter[CNT_DELETE_MISSES]++;
@@ -384,6 +395,7 @@ package hle_ref_pkg;
             end
             CFG_AGE_TICK: set_age_tick(longint'(xlat[31:0]), cycle_accept, cycle_answer);
             CFG_TABLE_CLEAR: clear_table();
+            CFG_UPDATE_LOCK: update_lock = xlat[0];
             default: result.status = ST_BAD_OP;
           endcase
         end

diff --git a/rtl/hle_dispatch.sv b/rtl/hle_dispatch.sv
index 575beee..a74e6c1 100644
--- a/rtl/hle_dispatch.sv
+++ b/rtl/hle_dispatch.sv
@@ -85,6 +85,12 @@ module hle_dispatch
   logic                             head_serial;
   logic                             head_status_ok;
 
+  // Update lock
+  logic                             update_lock;
+  logic                             lock_write;
+  logic                             locked_update;
+  logic                             pipe_table;
+
   // Ordering table, one entry per reorder slot
   logic [ROB_DEPTH-1:0]                 active;
   logic [ROB_DEPTH-1:0][BUCKET_W-1:0]   slot_bucket;
@@ -242,6 +248,27 @@ module hle_dispatch
   // Answer requests that need no bank
   assign count_index = fe_key[3:0];
 
+  // Answer locked updates in the pipeline
+  // A locked INSERT or DELETE still waits and reads its bucket like any update, but enters the
+  // pipeline as a request that needs no bank, so it is answered LOCKED with data 0.
+  assign locked_update = update_lock && head_update;
+  assign pipe_table = head_table && !locked_update;
+
+  // Write the lock one stage after its CFG_WRITE issues
+  // The front end holds every later request until the write has completed, so fe_xlat still
+  // holds the write data here.
+  assign lock_write = s_valid[0] && s_op[0] == OP_CFG_WRITE && s_key[0][7:0] == CFG_UPDATE_LOCK;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      update_lock <= 1'b0;
+    end else if (lock_write) begin
+      update_lock <= fe_xlat[0];
+    end
+  end
+
+  lock_data_held: assert property (@(posedge clk) disable iff (rst) lock_write |-> $stable(fe_xlat[0]));
+
   always_comb begin
     head_status_ok = 1'b0;
     if (fe_op == OP_CFG_WRITE) begin
@@ -262,13 +289,13 @@ module hle_dispatch
   end
 
   always_ff @(posedge clk) begin
-    s_table[0] <= head_table;
+    s_table[0] <= pipe_table;
     s_op[0] <= fe_op;
     s_slot[0] <= tail;
     s_bucket[0] <= fe_bucket;
     s_key[0] <= fe_key;
-    s_status[0] <= head_status_ok ? ST_OK : ST_BAD_OP;
-    if (head_table) begin
+    s_status[0] <= {!head_status_ok, locked_update, 1'b0};
+    if (pipe_table) begin
       s_data[0] <= fe_xlat;
     end else if (fe_op == OP_CNT_READ && head_status_ok) begin
       s_data[0] <= count_value;
@@ -278,6 +305,8 @@ module hle_dispatch
   end
 
   // Follow the bank pipeline
+  // A write to UPDATE_LOCK is decoded in the first stage, where it also writes the lock, and is
+  // answered OK from the second.
   for (genvar s = 1; s < STAGES; s++) begin : g_stage
     always_ff @(posedge clk) begin
       if (rst) begin
@@ -295,6 +324,9 @@ module hle_dispatch
       s_key[s] <= s_key[s-1];
       s_data[s] <= s_data[s-1];
       s_status[s] <= s_status[s-1];
+      if (s == 1 && lock_write) begin
+        s_status[s][2] <= 1'b0;
+      end
     end
   end
 
diff --git a/rtl/hle_pkg.sv b/rtl/hle_pkg.sv
index a828877..406f52c 100644
--- a/rtl/hle_pkg.sv
+++ b/rtl/hle_pkg.sv
@@ -43,13 +43,15 @@ package hle_pkg;
     ST_EXISTS = 3'd2,
     ST_FULL   = 3'd3,
     ST_BAD_OP = 3'd4,
-    ST_ABORT  = 3'd5
+    ST_ABORT  = 3'd5,
+    ST_LOCKED = 3'd6
   } status_e;
 
   // Configuration addresses
   localparam logic [7:0] CFG_HASH_SEED   = 8'd0;
   localparam logic [7:0] CFG_AGE_TICK    = 8'd1;
   localparam logic [7:0] CFG_TABLE_CLEAR = 8'd2;
+  localparam logic [7:0] CFG_UPDATE_LOCK = 8'd3;
 
   // Counter indices
   localparam logic [7:0] CNT_LOOKUPS       = 8'd0;

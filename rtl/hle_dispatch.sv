// Dispatch and bucket pipeline

module hle_dispatch
  import hle_pkg::*;
#(
  parameter int WALKERS = 16,
  parameter int CTX_W   = 5
)
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Front end
  input  logic                      fe_valid,
  output logic                      fe_ready,
  input  logic [2:0]                fe_op,
  input  logic [KEY_W-1:0]          fe_key,
  input  logic [XLAT_W-1:0]         fe_xlat,
  input  logic [BUCKET_W-1:0]       fe_bucket,
  output logic                      cfg_done,

  // Counters
  output logic [3:0]                count_index,
  input  logic [COUNT_W-1:0]        count_value,
  output logic                      stall,

  // Free resources
  input  logic [NODE_W:0]           free_count,
  input  logic [CTX_W:0]            free_contexts,

  // Bucket bank read ports
  output logic [3:0]                rd_valid,
  input  logic [3:0]                rd_ready,
  output logic [ROW_W-1:0]          rd_row,
  output logic [KEY_W-1:0]          rd_key,
  output logic                      rd_refresh,
  output logic [SLOT_W-1:0]         rd_tag,

  // Bucket bank responses
  input  logic [3:0]                rsp_valid,
  input  logic [3:0][SLOT_W-1:0]    rsp_tag,
  input  logic [3:0]                rsp_hit,
  input  logic [3:0]                rsp_entry_valid,
  input  logic [3:0]                rsp_next_valid,
  input  logic [3:0][NODE_W-1:0]    rsp_next_ptr,
  input  logic [3:0][XLAT_W-1:0]    rsp_xlat,
  input  logic [3:0][AGE_W-1:0]     rsp_age,

  // Reorder buffer
  output logic                      alloc_valid,
  output logic [SLOT_W-1:0]         alloc_slot,
  output logic [2:0]                alloc_op,
  input  logic                      rob_full,
  input  logic                      rob_empty,
  output logic                      bw_valid,
  output logic [SLOT_W-1:0]         bw_slot,
  output logic [2:0]                bw_status,
  output logic [7:0]                bw_nodes,
  output logic [XLAT_W-1:0]         bw_data,
  input  logic [1:0]                cw_valid,
  input  logic [1:0][SLOT_W-1:0]    cw_slot,

  // Walker handoff
  output logic                      ho_valid,
  output logic [2:0]                ho_op,
  output logic [KEY_W-1:0]          ho_key,
  output logic [XLAT_W-1:0]         ho_xlat,
  output logic [BUCKET_W-1:0]       ho_bucket,
  output logic [SLOT_W-1:0]         ho_slot,
  output logic                      ho_bucket_hit,
  output logic                      ho_bucket_valid,
  output logic                      ho_head_valid,
  output logic [NODE_W-1:0]         ho_head_ptr,

  output logic                      idle
);

  localparam int STAGES = 3;

  // Head request class
  logic                             head_table;
  logic                             head_lookup;
  logic                             head_update;
  logic                             head_serial;
  logic                             head_status_ok;

  // Update lock
  logic                             update_lock;
  logic                             lock_write;
  logic                             locked_update;
  logic                             pipe_table;

  // Ordering table, one entry per reorder slot
  logic [ROB_DEPTH-1:0]                 active;
  logic [ROB_DEPTH-1:0][BUCKET_W-1:0]   slot_bucket;
  logic [ROB_DEPTH-1:0]                 slot_lookup;
  logic [ROB_DEPTH-1:0]                 slot_update;
  logic [ROB_DEPTH-1:0]                 slot_gclk;
  logic [ROB_DEPTH-1:0]                 bucket_conflict;
  logic [ROB_DEPTH-1:0]                 update_conflict;

  // Issue control
  logic [SLOT_W-1:0]                tail;
  logic                             serial_busy;
  logic                             near_empty;
  logic                             order_wait;
  logic                             context_wait;
  logic                             bank_wait;
  logic                             issue;
  logic [1:0]                       in_pipe;

  // Bucket pipeline stages
  logic [STAGES-1:0]                s_valid;
  logic [STAGES-1:0]                s_table;
  logic [STAGES-1:0][2:0]           s_op;
  logic [STAGES-1:0][SLOT_W-1:0]    s_slot;
  logic [STAGES-1:0][BUCKET_W-1:0]  s_bucket;
  logic [STAGES-1:0][KEY_W-1:0]     s_key;
  logic [STAGES-1:0][XLAT_W-1:0]    s_data;
  logic [STAGES-1:0][2:0]           s_status;

  // Selected bank response
  logic [1:0]                       out_bank;
  logic                             out_hit;
  logic                             out_entry_valid;
  logic                             out_next_valid;
  logic [NODE_W-1:0]                out_next_ptr;
  logic [XLAT_W-1:0]                out_xlat;
  logic [AGE_W-1:0]                 out_age;
  logic                             handoff;
  logic [2:0]                       out_status;
  logic [XLAT_W-1:0]                out_data;

  // Classify head request
  assign head_table = !fe_op[2];
  assign head_lookup = fe_op == OP_LOOKUP;
  assign head_update = fe_op == OP_INSERT || fe_op == OP_DELETE;
  assign head_serial = fe_op == OP_CFG_WRITE || fe_op == OP_CNT_READ;

  // Check order against active slots
  for (genvar i = 0; i < ROB_DEPTH; i++) begin : g_order
    assign bucket_conflict[i] = active[i] && slot_bucket[i] == fe_bucket && (!slot_lookup[i] || !head_lookup);
    assign update_conflict[i] = active[i] && slot_update[i];
  end

  // Serialize allocation while fewer than WALKERS nodes are free
  assign near_empty = free_count < (NODE_W + 1)'(WALKERS);

  always_comb begin
    order_wait = serial_busy;
    if (head_table && |bucket_conflict) begin
      order_wait = 1'b1;
    end
    if (head_update && near_empty && |update_conflict) begin
      order_wait = 1'b1;
    end
    if (head_serial && !rob_empty) begin
      order_wait = 1'b1;
    end
  end

  // Reserve a context for every table request in the pipeline
  always_comb begin
    in_pipe = 2'd0;
    for (int s = 0; s < STAGES; s++) begin
      in_pipe = in_pipe + 2'(s_valid[s] && s_table[s]);
    end
  end

  assign context_wait = head_table && free_contexts <= (CTX_W + 1)'(in_pipe);
  assign bank_wait = head_table && !rd_ready[fe_bucket[9:8]];

  assign issue = fe_valid && !order_wait && !context_wait && !bank_wait && !rob_full;
  assign fe_ready = issue;
  assign stall = fe_valid && head_table && !issue;

  // Drive bucket read
  for (genvar b = 0; b < 4; b++) begin : g_read
    assign rd_valid[b] = issue && head_table && fe_bucket[9:8] == 2'(b);
  end

  assign rd_row = fe_bucket[ROW_W-1:0];
  assign rd_key = fe_key;
  assign rd_refresh = head_lookup;
  assign rd_tag = tail;

  // Allocate reorder slot
  assign alloc_valid = issue;
  assign alloc_slot = tail;
  assign alloc_op = fe_op;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
    end else if (issue) begin
      tail <= tail + 1'b1;
    end
  end

  // Record slot bucket and class
  for (genvar i = 0; i < ROB_DEPTH; i++) begin : g_slot
    logic slot_load;

    assign slot_load = issue && tail == SLOT_W'(i);

    hle_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || slot_load),
      .test_enable (scan_en),
      .gclk        (slot_gclk[i])
    );

    always_ff @(posedge slot_gclk[i]) begin
      slot_bucket[i] <= fe_bucket;
      slot_lookup[i] <= head_lookup;
      slot_update[i] <= head_update;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        active[i] <= 1'b0;
      end else if (slot_load && head_table) begin
        active[i] <= 1'b1;
      end else if (bw_valid && bw_slot == SLOT_W'(i)) begin
        active[i] <= 1'b0;
      end else if (cw_valid[0] && cw_slot[0] == SLOT_W'(i)) begin
        active[i] <= 1'b0;
      end else if (cw_valid[1] && cw_slot[1] == SLOT_W'(i)) begin
        active[i] <= 1'b0;
      end
    end
  end

  // Hold dispatch behind configuration writes and counter reads
  always_ff @(posedge clk) begin
    if (rst) begin
      serial_busy <= 1'b0;
    end else if (issue && head_serial) begin
      serial_busy <= 1'b1;
    end else if (rob_empty) begin
      serial_busy <= 1'b0;
    end
  end

  assign cfg_done = serial_busy && rob_empty;

  // Answer requests that need no bank
  assign count_index = fe_key[3:0];

  // Answer locked updates in the pipeline
  // A locked INSERT or DELETE still waits and reads its bucket like any update, but enters the
  // pipeline as a request that needs no bank, so it is answered LOCKED with data 0.
  assign locked_update = update_lock && head_update;
  assign pipe_table = head_table && !locked_update;

  // Write the lock one stage after its CFG_WRITE issues
  // The front end holds every later request until the write has completed, so fe_xlat still
  // holds the write data here.
  assign lock_write = s_valid[0] && s_op[0] == OP_CFG_WRITE && s_key[0][7:0] == CFG_UPDATE_LOCK;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_lock <= 1'b0;
    end else if (lock_write) begin
      update_lock <= fe_xlat[0];
    end
  end

  lock_data_held: assert property (@(posedge clk) disable iff (rst) lock_write |-> $stable(fe_xlat[0]));

  always_comb begin
    head_status_ok = 1'b0;
    if (fe_op == OP_CFG_WRITE) begin
      head_status_ok = fe_key[7:0] <= CFG_TABLE_CLEAR;
    end
    if (fe_op == OP_CNT_READ) begin
      head_status_ok = fe_key[7:0] < 8'(NUM_COUNTERS);
    end
  end

  // Load first stage
  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid[0] <= 1'b0;
    end else begin
      s_valid[0] <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s_table[0] <= pipe_table;
    s_op[0] <= fe_op;
    s_slot[0] <= tail;
    s_bucket[0] <= fe_bucket;
    s_key[0] <= fe_key;
    s_status[0] <= {!head_status_ok, locked_update, 1'b0};
    if (pipe_table) begin
      s_data[0] <= fe_xlat;
    end else if (fe_op == OP_CNT_READ && head_status_ok) begin
      s_data[0] <= count_value;
    end else begin
      s_data[0] <= '0;
    end
  end

  // Follow the bank pipeline
  // A write to UPDATE_LOCK is decoded in the first stage, where it also writes the lock, and is
  // answered OK from the second.
  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (rst) begin
        s_valid[s] <= 1'b0;
      end else begin
        s_valid[s] <= s_valid[s-1];
      end
    end

    always_ff @(posedge clk) begin
      s_table[s] <= s_table[s-1];
      s_op[s] <= s_op[s-1];
      s_slot[s] <= s_slot[s-1];
      s_bucket[s] <= s_bucket[s-1];
      s_key[s] <= s_key[s-1];
      s_data[s] <= s_data[s-1];
      s_status[s] <= s_status[s-1];
      if (s == 1 && lock_write) begin
        s_status[s][2] <= 1'b0;
      end
    end
  end

  // Select the bank response
  assign out_bank = s_bucket[STAGES-1][9:8];
  assign out_hit = rsp_hit[out_bank];
  assign out_entry_valid = rsp_entry_valid[out_bank];
  assign out_next_valid = rsp_next_valid[out_bank];
  assign out_next_ptr = rsp_next_ptr[out_bank];
  assign out_xlat = rsp_xlat[out_bank];
  assign out_age = rsp_age[out_bank];

  // Decide the bucket outcome
  // INSERT hits and DELETE misses without a chain are answered here as well, to keep contexts free.
  always_comb begin
    handoff = 1'b0;
    out_status = s_status[STAGES-1];
    out_data = '0;
    if (s_table[STAGES-1]) begin
      out_status = ST_MISS;
      case (s_op[STAGES-1])
        OP_LOOKUP: begin
          if (out_hit) begin
            out_status = ST_OK;
            out_data = out_xlat;
          end else if (out_next_valid) begin
            handoff = 1'b1;
          end
        end
        OP_PROBE: begin
          if (out_hit) begin
            out_status = ST_OK;
            out_data = XLAT_W'(out_age);
          end else if (out_next_valid) begin
            handoff = 1'b1;
          end
        end
        OP_INSERT: begin
          if (out_hit) begin
            out_status = ST_EXISTS;
          end else begin
            handoff = 1'b1;
          end
        end
        default: begin
          if (out_hit || out_next_valid) begin
            handoff = 1'b1;
          end
        end
      endcase
    end else begin
      out_data = s_data[STAGES-1];
    end
  end

  // Write the reorder buffer
  assign bw_valid = s_valid[STAGES-1] && !handoff;
  assign bw_slot = s_slot[STAGES-1];
  assign bw_status = out_status;
  assign bw_nodes = 8'd0;
  assign bw_data = out_data;

  // Hand off to a context
  assign ho_valid = s_valid[STAGES-1] && handoff;
  assign ho_op = s_op[STAGES-1];
  assign ho_key = s_key[STAGES-1];
  assign ho_xlat = s_data[STAGES-1];
  assign ho_bucket = s_bucket[STAGES-1];
  assign ho_slot = s_slot[STAGES-1];
  assign ho_bucket_hit = out_hit;
  assign ho_bucket_valid = out_entry_valid;
  assign ho_head_valid = out_next_valid;
  assign ho_head_ptr = out_next_ptr;

  assign idle = !(|s_valid) && !serial_busy;

  // Check the bank response against the last stage
  bucket_response: assert property (@(posedge clk) disable iff (rst)
    s_valid[STAGES-1] && s_table[STAGES-1] |-> rsp_valid[out_bank] && rsp_tag[out_bank] == s_slot[STAGES-1]);

endmodule

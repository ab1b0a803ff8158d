// Walker context

module hle_walker
  import hle_pkg::*;
#(
  parameter int ID    = 0,
  parameter int CTX_W = 5
)
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [AGE_W-1:0]          epoch,

  // Handoff
  input  logic                      load,
  input  logic [2:0]                ho_op,
  input  logic [KEY_W-1:0]          ho_key,
  input  logic [XLAT_W-1:0]         ho_xlat,
  input  logic [BUCKET_W-1:0]       ho_bucket,
  input  logic [SLOT_W-1:0]         ho_slot,
  input  logic                      ho_bucket_hit,
  input  logic                      ho_bucket_valid,
  input  logic                      ho_head_valid,
  input  logic [NODE_W-1:0]         ho_head_ptr,
  output logic                      idle,

  // Node read
  output logic                      nx_req,
  output logic [1:0]                nx_bank,
  output logic [ROW_W-1:0]          nx_row,
  output logic [KEY_W-1:0]          nx_key,
  output logic                      nx_refresh,
  input  logic                      nx_grant,

  // Node responses, one per node bank
  input  logic [3:0]                nr_valid,
  input  logic [3:0][CTX_W-1:0]     nr_tag,
  input  logic [3:0]                nr_hit,
  input  logic [3:0]                nr_next_valid,
  input  logic [3:0][NODE_W-1:0]    nr_next_ptr,
  input  logic [3:0][XLAT_W-1:0]    nr_xlat,
  input  logic [3:0][AGE_W-1:0]     nr_age,

  // Update
  output logic                      ub_req,
  output logic [2:0]                ub_bank,
  output logic [2:0]                ub_op,
  output logic [ROW_W-1:0]          ub_row,
  output logic [KEY_WORD_W-1:0]     ub_key_word,
  output logic [RES_WORD_W-1:0]     ub_res_word,
  output logic                      ub_next_valid,
  output logic [NODE_W-1:0]         ub_next_ptr,
  output logic [NODE_W-1:0]         ub_node,
  input  logic                      ub_ack,

  // Node allocation
  output logic                      alloc_req,
  input  logic                      alloc_grant,
  input  logic                      alloc_ok,
  input  logic [NODE_W-1:0]         alloc_ptr,

  // Node release
  output logic                      free_req,
  output logic [NODE_W-1:0]         free_ptr,
  input  logic                      free_ack,

  // Completion
  output logic                      cw_req,
  output logic [SLOT_W-1:0]         cw_slot,
  output logic [2:0]                cw_status,
  output logic [7:0]                cw_nodes,
  output logic [XLAT_W-1:0]         cw_data,
  input  logic                      cw_grant
);

  typedef enum logic [3:0] {
    IDLE         = 4'd0,
    WALK_REQ     = 4'd1,
    WALK_WAIT    = 4'd2,
    ALLOC        = 4'd3,
    WRITE_BUCKET = 4'd4,
    WRITE_NODE   = 4'd5,
    LINK_BUCKET  = 4'd6,
    UNLINK       = 4'd7,
    CLEAR_BUCKET = 4'd8,
    PROMOTE      = 4'd9,
    FREE_NODE    = 4'd10,
    DONE         = 4'd11
  } state_e;

  // Update bus operations
  localparam logic [2:0] UB_WRITE    = 3'd0;
  localparam logic [2:0] UB_SET_NEXT = 3'd1;
  localparam logic [2:0] UB_CLEAR    = 3'd2;
  localparam logic [2:0] UB_PROMOTE  = 3'd4;

  // Request fields, loaded at handoff
  logic                  load_gclk;
  logic [2:0]            op;
  logic [KEY_W-1:0]      key;
  logic [BUCKET_W-1:0]   bucket;
  logic [SLOT_W-1:0]     slot;
  logic                  bucket_valid;

  // Walk state
  logic                  run_gclk;
  state_e                state;
  state_e                start_state;
  logic [NODE_W-1:0]     pointer;
  logic [NODE_W-1:0]     link;
  logic                  link_is_bucket;
  logic                  head_valid;
  logic [NODE_W-1:0]     head_ptr;
  logic [XLAT_W-1:0]     xlat;
  logic [2:0]            status;
  logic [7:0]            nodes;

  // Node response for this context
  logic [1:0]            node_bank;
  logic                  resp_valid;
  logic                  resp_hit;
  logic                  resp_next_valid;
  logic [NODE_W-1:0]     resp_next_ptr;
  logic [XLAT_W-1:0]     resp_xlat;
  logic [AGE_W-1:0]      resp_age;
  logic [7:0]            nodes_next;

  assign idle = state == IDLE;

  // Gate request fields
  hle_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (rst || load),
    .test_enable (scan_en),
    .gclk        (load_gclk)
  );

  always_ff @(posedge load_gclk) begin
    if (rst) begin
      op <= OP_LOOKUP;
    end else begin
      op <= ho_op;
    end
  end

  always_ff @(posedge load_gclk) begin
    key <= ho_key;
    bucket <= ho_bucket;
    slot <= ho_slot;
    bucket_valid <= ho_bucket_valid;
  end

  // Gate walk state
  hle_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (rst || load || !idle),
    .test_enable (scan_en),
    .gclk        (run_gclk)
  );

  // Choose first step
  always_comb begin
    start_state = WALK_REQ;
    if (ho_op == OP_INSERT && !ho_head_valid) begin
      start_state = ho_bucket_valid ? ALLOC : WRITE_BUCKET;
    end
    if (ho_op == OP_DELETE && ho_bucket_hit) begin
      start_state = ho_head_valid ? PROMOTE : CLEAR_BUCKET;
    end
  end

  // Pick response of the bank read
  assign node_bank = pointer[NODE_W-1 -: 2];
  assign resp_valid = state == WALK_WAIT && nr_valid[node_bank] && nr_tag[node_bank] == CTX_W'(ID);
  assign resp_hit = nr_hit[node_bank];
  assign resp_next_valid = nr_next_valid[node_bank];
  assign resp_next_ptr = nr_next_ptr[node_bank];
  assign resp_xlat = nr_xlat[node_bank];
  assign resp_age = nr_age[node_bank];
  assign nodes_next = (nodes == 8'hFF) ? nodes : nodes + 1'b1;

  // Step the context
  always_ff @(posedge run_gclk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (load) begin
            state <= start_state;
            pointer <= ho_head_ptr;
            link_is_bucket <= 1'b1;
            head_valid <= ho_head_valid;
            head_ptr <= ho_head_ptr;
            xlat <= ho_xlat;
            status <= ST_OK;
            nodes <= (start_state == PROMOTE) ? 8'd1 : 8'd0;
          end
        end

        WALK_REQ: begin
          if (nx_grant) begin
            state <= WALK_WAIT;
          end
        end

        WALK_WAIT: begin
          if (resp_valid) begin
            nodes <= nodes_next;
            if (resp_hit) begin
              case (op)
                OP_LOOKUP: begin
                  xlat <= resp_xlat;
                  state <= DONE;
                end
                OP_PROBE: begin
                  xlat <= XLAT_W'(resp_age);
                  state <= DONE;
                end
                OP_INSERT: begin
                  status <= ST_EXISTS;
                  state <= DONE;
                end
                default: begin
                  head_valid <= resp_next_valid;
                  head_ptr <= resp_next_ptr;
                  state <= UNLINK;
                end
              endcase
            end else if (resp_next_valid) begin
              link <= pointer;
              link_is_bucket <= 1'b0;
              pointer <= resp_next_ptr;
              state <= WALK_REQ;
            end else if (op == OP_INSERT) begin
              state <= bucket_valid ? ALLOC : WRITE_BUCKET;
            end else begin
              status <= ST_MISS;
              state <= DONE;
            end
          end
        end

        ALLOC: begin
          if (alloc_grant) begin
            if (alloc_ok) begin
              pointer <= alloc_ptr;
              state <= WRITE_NODE;
            end else begin
              status <= ST_FULL;
              state <= DONE;
            end
          end
        end

        WRITE_NODE: begin
          if (ub_ack) begin
            state <= LINK_BUCKET;
          end
        end

        UNLINK,
        PROMOTE: begin
          if (ub_ack) begin
            state <= FREE_NODE;
          end
        end

        WRITE_BUCKET,
        LINK_BUCKET,
        CLEAR_BUCKET: begin
          if (ub_ack) begin
            state <= DONE;
          end
        end

        FREE_NODE: begin
          if (free_ack) begin
            state <= DONE;
          end
        end

        DONE: begin
          if (cw_grant) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read the next node
  assign nx_req = state == WALK_REQ;
  assign nx_bank = pointer[NODE_W-1 -: 2];
  assign nx_row = pointer[ROW_W-1:0];
  assign nx_key = key;
  assign nx_refresh = op == OP_LOOKUP;

  // Request table updates
  assign ub_req = state == WRITE_BUCKET || state == WRITE_NODE || state == LINK_BUCKET || state == UNLINK || state == CLEAR_BUCKET || state == PROMOTE;
  assign ub_key_word = {1'b1, head_valid, head_ptr, 12'd0, key};
  assign ub_res_word = {epoch, xlat};
  assign ub_node = pointer;

  always_comb begin
    ub_op = UB_WRITE;
    ub_bank = {1'b0, bucket[9:8]};
    ub_row = bucket[ROW_W-1:0];
    ub_next_valid = head_valid;
    ub_next_ptr = head_ptr;
    case (state)
      WRITE_NODE: begin
        ub_bank = {1'b1, pointer[9:8]};
        ub_row = pointer[ROW_W-1:0];
      end
      LINK_BUCKET: begin
        ub_op = UB_SET_NEXT;
        ub_next_valid = 1'b1;
        ub_next_ptr = pointer;
      end
      UNLINK: begin
        ub_op = UB_SET_NEXT;
        if (!link_is_bucket) begin
          ub_bank = {1'b1, link[9:8]};
          ub_row = link[ROW_W-1:0];
        end
      end
      CLEAR_BUCKET: begin
        ub_op = UB_CLEAR;
      end
      PROMOTE: begin
        ub_op = UB_PROMOTE;
      end
      default: begin
        ub_op = UB_WRITE;
      end
    endcase
  end

  // Allocate and release nodes
  assign alloc_req = state == ALLOC;
  assign free_req = state == FREE_NODE;
  assign free_ptr = pointer;

  // Report completion
  assign cw_req = state == DONE;
  assign cw_slot = slot;
  assign cw_status = status;
  assign cw_nodes = nodes;
  assign cw_data = (status == ST_OK && (op == OP_LOOKUP || op == OP_PROBE)) ? xlat : '0;

  // Only an INSERT that matched no entry writes its translation
  result_write_after_miss: assert property (@(posedge clk) disable iff (rst)
    ub_req && ub_op == UB_WRITE |-> op == OP_INSERT && status == ST_OK);

endmodule

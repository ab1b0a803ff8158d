// Table update bus

module hle_update_bus
  import hle_pkg::*;
#(
  parameter int WALKERS = 16
)
(
  input  logic                               clk,
  input  logic                               rst,

  // Context requests
  input  logic [WALKERS-1:0]                 ub_req,
  input  logic [WALKERS-1:0][2:0]            ub_bank,
  input  logic [WALKERS-1:0][2:0]            ub_op,
  input  logic [WALKERS-1:0][ROW_W-1:0]      ub_row,
  input  logic [WALKERS-1:0][KEY_WORD_W-1:0] ub_key_word,
  input  logic [WALKERS-1:0][RES_WORD_W-1:0] ub_res_word,
  input  logic [WALKERS-1:0]                 ub_next_valid,
  input  logic [WALKERS-1:0][NODE_W-1:0]     ub_next_ptr,
  input  logic [WALKERS-1:0][NODE_W-1:0]     ub_node,
  output logic [WALKERS-1:0]                 ub_ack,

  // Bank update ports
  output logic [7:0]                         up_valid,
  input  logic [7:0]                         up_ready,
  output logic [2:0]                         up_op,
  output logic [ROW_W-1:0]                   up_row,
  output logic [KEY_WORD_W-1:0]              up_key_word,
  output logic [RES_WORD_W-1:0]              up_res_word,
  output logic                               up_next_valid,
  output logic [NODE_W-1:0]                  up_next_ptr,
  input  logic [7:0]                         up_done,
  input  logic [7:0][KEY_WORD_W-1:0]         up_rkey_word,
  input  logic [7:0][RES_WORD_W-1:0]         up_rres_word
);

  localparam int CONTEXT_BITS = $clog2(WALKERS);

  // Update operations
  localparam logic [2:0] UP_WRITE = 3'd0;
  localparam logic [2:0] UP_READ  = 3'd3;
  localparam logic [2:0] PROMOTE  = 3'd4;

  typedef enum logic [1:0] {
    STATE_IDLE  = 2'd0,
    STATE_ISSUE = 2'd1,
    STATE_FETCH = 2'd2,
    STATE_COPY  = 2'd3
  } state_e;

  // Arbitration
  logic [WALKERS-1:0]      pending;
  logic [WALKERS-1:0]      pick;
  logic [WALKERS-1:0]      grant;
  logic                    load;
  logic                    bus_free;
  logic [CONTEXT_BITS-1:0] winner_context;
  logic [2:0]              winner_bank;
  logic [2:0]              winner_op;
  logic [ROW_W-1:0]        winner_row;
  logic [KEY_WORD_W-1:0]   winner_key_word;
  logic [RES_WORD_W-1:0]   winner_res_word;
  logic                    winner_next_valid;
  logic [NODE_W-1:0]       winner_next_ptr;
  logic [NODE_W-1:0]       winner_node;
  logic [2:0]              winner_target;

  // Bus register
  state_e                  state;
  logic [7:0]              target;
  logic [CONTEXT_BITS-1:0] bus_context;
  logic [2:0]              bus_bank;
  logic [2:0]              bus_op;
  logic [ROW_W-1:0]        bus_row;
  logic [KEY_WORD_W-1:0]   bus_key_word;
  logic [RES_WORD_W-1:0]   bus_res_word;
  logic                    bus_next_valid;
  logic [NODE_W-1:0]       bus_next_ptr;
  logic [NODE_W-1:0]       bus_node;
  logic                    promote;
  logic [2:0]              fetch_bank;
  logic                    accepted;
  logic                    fetch_done;

  // Updates in the banks
  logic [7:0]                         in_flight;
  logic [7:0][CONTEXT_BITS-1:0]       flight_context;
  logic [7:0]                         done_ack;

  // Issue to a bank with no update in flight
  // Acknowledges come back in bank order, so one update per bank at a time names its context.
  assign up_valid = target & ~in_flight;
  assign accepted = |(up_valid & up_ready);
  assign promote = bus_op == PROMOTE;
  assign fetch_bank = {1'b1, bus_node[NODE_W-1 -: 2]};
  assign fetch_done = state == STATE_FETCH && up_done[fetch_bank];
  assign bus_free = state == STATE_IDLE || (accepted && (state == STATE_COPY || !promote));

  // Pick a context
  hle_rr_arbiter #(
    .WIDTH (WALKERS)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (ub_req & ~pending),
    .enable  (bus_free),
    .winner  (pick),
    .grant   (grant)
  );

  assign load = |grant;

  // Select the winner's fields
  // The select follows the arbiter's pick, which does not wait for bus_free, so the bank handshake
  // that frees the bus reaches only the load enable and never the 12-to-1 select.
  always_comb begin
    winner_context = '0;
    winner_bank = '0;
    winner_op = '0;
    winner_row = '0;
    winner_key_word = '0;
    winner_res_word = '0;
    winner_next_valid = 1'b0;
    winner_next_ptr = '0;
    winner_node = '0;
    for (int c = 0; c < WALKERS; c++) begin
      winner_context = winner_context | ({CONTEXT_BITS{pick[c]}} & CONTEXT_BITS'(c));
      winner_bank = winner_bank | ({3{pick[c]}} & ub_bank[c]);
      winner_op = winner_op | ({3{pick[c]}} & ub_op[c]);
      winner_row = winner_row | ({ROW_W{pick[c]}} & ub_row[c]);
      winner_key_word = winner_key_word | ({KEY_WORD_W{pick[c]}} & ub_key_word[c]);
      winner_res_word = winner_res_word | ({RES_WORD_W{pick[c]}} & ub_res_word[c]);
      winner_next_valid = winner_next_valid | (pick[c] & ub_next_valid[c]);
      winner_next_ptr = winner_next_ptr | ({NODE_W{pick[c]}} & ub_next_ptr[c]);
      winner_node = winner_node | ({NODE_W{pick[c]}} & ub_node[c]);
    end
  end

  // A promote reads the node bank first
  assign winner_target = (winner_op == PROMOTE) ? {1'b1, winner_node[NODE_W-1 -: 2]} : winner_bank;

  // Step the bus register
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      target <= '0;
    end else if (load) begin
      state <= STATE_ISSUE;
      target <= 8'(1) << winner_target;
    end else if (bus_free) begin
      state <= STATE_IDLE;
      target <= '0;
    end else if (state == STATE_ISSUE && accepted) begin
      state <= STATE_FETCH;
      target <= '0;
    end else if (fetch_done) begin
      state <= STATE_COPY;
      target <= 8'(1) << bus_bank;
    end
  end

  // Load the request, then the copied node words
  // These hold data only, and the state and target registers qualify every use.
  always_ff @(posedge clk) begin
    if (load) begin
      bus_context <= winner_context;
      bus_bank <= winner_bank;
      bus_op <= winner_op;
      bus_row <= winner_row;
      bus_key_word <= winner_key_word;
      bus_res_word <= winner_res_word;
      bus_next_valid <= winner_next_valid;
      bus_next_ptr <= winner_next_ptr;
      bus_node <= winner_node;
    end else if (fetch_done) begin
      bus_key_word <= {1'b1, up_rkey_word[fetch_bank][KEY_WORD_W-2:0]};
      bus_res_word <= up_rres_word[fetch_bank];
    end
  end

  // Drive the bank ports
  always_comb begin
    up_op = bus_op;
    up_row = bus_row;
    if (promote) begin
      up_op = (state == STATE_COPY) ? UP_WRITE : UP_READ;
      up_row = (state == STATE_COPY) ? bus_row : bus_node[ROW_W-1:0];
    end
  end

  assign up_key_word = bus_key_word;
  assign up_res_word = bus_res_word;
  assign up_next_valid = bus_next_valid;
  assign up_next_ptr = bus_next_ptr;

  // Track one update per bank
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= (in_flight | (up_valid & up_ready)) & ~up_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (up_valid[b] && up_ready[b]) begin
        flight_context[b] <= bus_context;
      end
    end
  end

  // Acknowledge finished updates
  // The node read of a promote finishes in the bus, not at the context.
  always_comb begin
    done_ack = up_done;
    if (fetch_done) begin
      done_ack[fetch_bank] = 1'b0;
    end
  end

  always_comb begin
    ub_ack = '0;
    for (int b = 0; b < 8; b++) begin
      for (int c = 0; c < WALKERS; c++) begin
        if (done_ack[b] && flight_context[b] == CONTEXT_BITS'(c)) begin
          ub_ack[c] = 1'b1;
        end
      end
    end
  end

  // Mask contexts until their acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= (pending | grant) & ~ub_ack;
    end
  end

endmodule

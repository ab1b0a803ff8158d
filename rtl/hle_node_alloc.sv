// Node allocator

module hle_node_alloc
  import hle_pkg::*;
#(
  parameter int WALKERS = 16
)
(
  input  logic                           clk,
  input  logic                           rst,

  // Allocation
  input  logic [WALKERS-1:0]             alloc_req,
  output logic [WALKERS-1:0]             alloc_grant,
  output logic                           alloc_ok,
  output logic [NODE_W-1:0]              alloc_ptr,

  // Release
  input  logic [WALKERS-1:0]             free_req,
  input  logic [WALKERS-1:0][NODE_W-1:0] free_ptr,
  output logic [WALKERS-1:0]             free_ack,
  output logic [NODE_W:0]                free_count,

  // Free lists
  input  logic [3:0]                     list_ready,
  output logic [3:0]                     list_pop,
  input  logic [3:0][ROW_W-1:0]          list_row,
  output logic [3:0]                     list_push,
  output logic [3:0][ROW_W-1:0]          list_push_row,
  input  logic [3:0][8:0]                list_count
);

  logic                  exhausted;
  logic                  serve;
  logic [3:0]            list_grant;
  logic [ROW_W-1:0]      grant_row;
  logic [1:0]            grant_list;
  logic [NODE_W:0]       total;
  logic [WALKERS-1:0]    release_grant;
  logic [NODE_W-1:0]     release_ptr;
  logic [ROW_W-1:0]      push_row;

  // Answer FULL only when no node is left or on its way back
  assign exhausted = list_count == '0 && list_push == '0;
  assign serve = (|list_ready) || exhausted;

  // Pick a context
  hle_rr_arbiter #(
    .WIDTH (WALKERS)
  ) u_context_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (alloc_req),
    .enable  (serve),
    .winner  (),
    .grant   (alloc_grant)
  );

  // Rotate over the ready lists
  hle_rr_arbiter #(
    .WIDTH (4)
  ) u_list_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (list_ready),
    .enable  (|alloc_req),
    .winner  (),
    .grant   (list_grant)
  );

  assign list_pop = list_grant;

  // Form the node pointer
  always_comb begin
    grant_row = '0;
    grant_list = '0;
    for (int i = 0; i < 4; i++) begin
      grant_row = grant_row | ({ROW_W{list_grant[i]}} & list_row[i]);
      grant_list = grant_list | ({2{list_grant[i]}} & 2'(i));
    end
  end

  assign alloc_ok = |list_ready;
  assign alloc_ptr = {grant_list, grant_row};

  // Take one freed node per cycle
  hle_rr_arbiter #(
    .WIDTH (WALKERS)
  ) u_release_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (free_req),
    .enable  (1'b1),
    .winner  (),
    .grant   (release_grant)
  );

  assign free_ack = release_grant;

  // Check that frees never meet
  // A walker asks for a free only after the update bus has acknowledged its unlink or promote, so at
  // most one context is expected to ask in a cycle, and the arbiter's priority then orders nothing.
  one_free_at_a_time: assert property (@(posedge clk) disable iff (rst) $onehot0(free_req));

  always_comb begin
    release_ptr = '0;
    for (int c = 0; c < WALKERS; c++) begin
      release_ptr = release_ptr | ({NODE_W{release_grant[c]}} & free_ptr[c]);
    end
  end

  // Register the push into its list
  always_ff @(posedge clk) begin
    if (rst) begin
      list_push <= '0;
      push_row <= '0;
    end else begin
      list_push <= (|release_grant) ? (4'(1) << release_ptr[NODE_W-1 -: 2]) : '0;
      push_row <= release_ptr[ROW_W-1:0];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_push_row
    assign list_push_row[i] = push_row;
  end

  // Count free nodes after this cycle
  always_comb begin
    total = '0;
    for (int i = 0; i < 4; i++) begin
      total = total + (NODE_W + 1)'(list_count[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= '0;
    end else begin
      free_count <= total + (NODE_W + 1)'(|list_push) - (NODE_W + 1)'(|list_pop);
    end
  end

endmodule

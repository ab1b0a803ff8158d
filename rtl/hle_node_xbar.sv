// Node read crossbar

module hle_node_xbar
  import hle_pkg::*;
#(
  parameter int WALKERS = 16,
  parameter int CTX_W   = 5
)
(
  input  logic                          clk,
  input  logic                          rst,

  // Context requests
  input  logic [WALKERS-1:0]            nx_req,
  input  logic [WALKERS-1:0][1:0]       nx_bank,
  input  logic [WALKERS-1:0][ROW_W-1:0] nx_row,
  input  logic [WALKERS-1:0][KEY_W-1:0] nx_key,
  input  logic [WALKERS-1:0]            nx_refresh,
  output logic [WALKERS-1:0]            nx_grant,

  // Node bank read ports
  output logic [3:0]                    rd_valid,
  input  logic [3:0]                    rd_ready,
  output logic [3:0][ROW_W-1:0]         rd_row,
  output logic [3:0][KEY_W-1:0]         rd_key,
  output logic [3:0]                    rd_refresh,
  output logic [3:0][CTX_W-1:0]         rd_tag,

  // Accepted node reads
  output logic [3:0]                    node_read
);

  logic [3:0][WALKERS-1:0] bank_grant;

  for (genvar b = 0; b < 4; b++) begin : g_port
    logic [WALKERS-1:0] request;
    logic [ROW_W-1:0]   row;
    logic [KEY_W-1:0]   key;
    logic               refresh;
    logic [CTX_W-1:0]   tag;

    // Sort requests by bank
    for (genvar c = 0; c < WALKERS; c++) begin : g_request
      assign request[c] = nx_req[c] && nx_bank[c] == 2'(b);
    end

    // Arbitrate while the bank is ready
    hle_rr_arbiter #(
      .WIDTH (WALKERS)
    ) u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (request),
      .enable  (rd_ready[b]),
      .winner  (),
      .grant   (bank_grant[b])
    );

    // Steer the winner to the bank
    always_comb begin
      row = '0;
      key = '0;
      refresh = 1'b0;
      tag = '0;
      for (int c = 0; c < WALKERS; c++) begin
        row = row | ({ROW_W{bank_grant[b][c]}} & nx_row[c]);
        key = key | ({KEY_W{bank_grant[b][c]}} & nx_key[c]);
        refresh = refresh | (bank_grant[b][c] & nx_refresh[c]);
        tag = tag | ({CTX_W{bank_grant[b][c]}} & CTX_W'(c));
      end
    end

    assign rd_valid[b] = |request;
    assign rd_row[b] = row;
    assign rd_key[b] = key;
    assign rd_refresh[b] = refresh;
    assign rd_tag[b] = tag;
  end

  // Return grants to the contexts
  always_comb begin
    nx_grant = '0;
    for (int b = 0; b < 4; b++) begin
      nx_grant = nx_grant | bank_grant[b];
    end
  end

  // Count accepted node reads
  always_ff @(posedge clk) begin
    if (rst) begin
      node_read <= '0;
    end else begin
      node_read <= rd_valid & rd_ready;
    end
  end

endmodule

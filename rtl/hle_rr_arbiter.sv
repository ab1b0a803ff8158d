// Round-robin arbiter

module hle_rr_arbiter #(
  parameter int WIDTH = 4
)
(
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,
  output logic [WIDTH-1:0] winner,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] plain_first;

  // Pick the lowest request above the last winner
  assign masked_request = request & priority_mask;
  assign masked_first = masked_request & (~masked_request + 1'b1);
  assign plain_first = request & (~request + 1'b1);
  assign winner = (|masked_request) ? masked_first : plain_first;
  assign grant = enable ? winner : '0;

  // Move priority past the winner
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '0;
    end else if (enable && |request) begin
      priority_mask <= ~(winner | (winner - 1'b1));
    end
  end

endmodule

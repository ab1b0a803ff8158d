// Flip-flop synchronizer

module hle_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  // Shift the foreign value through the chain
  always_ff @(posedge clk) begin
    if (clear) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], data_in};
    end
  end

  assign data_out = stage[STAGES-1];

endmodule

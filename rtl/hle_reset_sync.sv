// Reset synchronizer

module hle_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Follow the pin in test mode
  // The select is built from kit cells, because synthesis maps a plain select with a redundant
  // term that keeps the raw reset in the cone of the logic behind it, where test_mode is 0.
  logic functional_mode;

  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (functional_mode),
    .B2 (second_stage),
    .Y  (reset_out_n)
  );

endmodule

// Key word memory

module hle_sram_key
  import hle_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  ce,
  input  logic                  we,
  input  logic [ROW_W-1:0]      addr,
  input  logic [KEY_WORD_W-1:0] wdata,
  output logic [KEY_WORD_W-1:0] rdata
);

  logic gated_clk;

  // Clock the macro only in the cycles that it is enabled
  // Unlike every other gate, the enable leaves the reset out. The macro has no reset state, and ce is a
  // register that the reset clears on the free-running clock, so the macro is not clocked in reset.
  hle_memory_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Check for a macro clock edge in exactly the enabled cycles
  // An edge must find the enable high, and an enable must give an edge before the clock falls. Both hold
  // from the first cycle whose enable is known, which the first reset ensures. The enable is read at the
  // rising edge, where the gate's latch closes, because scan_en is a port and can change while clk is low.
  // The gated clock is checked at the end of that time step, once it has risen.
  macro_edge_only_when_enabled: assert property (@(posedge gated_clk)
      !$isunknown(ce || test_enable) |-> ce || test_enable);

  always @(posedge clk) begin
    if (ce || test_enable) begin
      macro_edge_when_enabled: assert final (gated_clk);
    end
  end

endmodule

// Free list memory

module hle_sram_free (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // Clock each port only in the cycles that it is enabled
  // Both ports run on the core clock. Unlike every other gate, the enables leave the reset out, because
  // the macro has no reset state and both enables are low while the free list is in reset.
  hle_memory_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  hle_memory_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

  // Check for a port clock edge in exactly the enabled cycles
  // An edge must find its enable high, and an enable must give an edge before the clock falls. Both hold
  // from the first cycle whose enable is known, which the first reset ensures. The enable is read at the
  // rising edge, where the gate's latch closes, because scan_en is a port and can change while clk is low.
  // The gated clock is checked at the end of that time step, once it has risen.
  write_edge_only_when_enabled: assert property (@(posedge write_clk)
      !$isunknown(wen || test_enable) |-> wen || test_enable);
  read_edge_only_when_enabled: assert property (@(posedge read_clk)
      !$isunknown(ren || test_enable) |-> ren || test_enable);

  always @(posedge clk) begin
    if (wen || test_enable) begin
      write_edge_when_enabled: assert final (write_clk);
    end
    if (ren || test_enable) begin
      read_edge_when_enabled: assert final (read_clk);
    end
  end

endmodule

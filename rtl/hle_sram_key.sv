// Key word memory

module hle_sram_key
  import hle_pkg::*;
(
  input  logic                  clk,
  input  logic                  ce,
  input  logic                  we,
  input  logic [ROW_W-1:0]      addr,
  input  logic [KEY_WORD_W-1:0] wdata,
  output logic [KEY_WORD_W-1:0] rdata
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

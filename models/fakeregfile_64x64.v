// 64 x 64 two-port register file macro model

module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:63];

  // Read a word
  // A read of the word that the write port writes at the same edge returns the old word inverted.
  // The macro leaves that data undefined, and a plausible old word would hide a design that uses it.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~memory[raddr_in];
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // Write the bits selected by the mask
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule

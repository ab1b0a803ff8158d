// Kit cell models for own simulations

module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx4_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module INVx1_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule

module AO22x1_ASAP7_75t_L (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

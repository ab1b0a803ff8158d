// Asynchronous FIFO

module hle_async_fifo #(
  parameter int WIDTH        = 8,
  parameter int DEPTH        = 8,
  parameter int WRITE_STAGES = 2,
  parameter int READ_STAGES  = 2
) (
  // Write side
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [$clog2(DEPTH):0] write_used,

  // Read side
  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,

  input  logic             scan_en
);

  localparam int POINTER_W = $clog2(DEPTH) + 1;

  function automatic logic [POINTER_W-1:0] gray_to_binary(input logic [POINTER_W-1:0] gray);
    logic [POINTER_W-1:0] binary;
    binary[POINTER_W-1] = gray[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [POINTER_W-1:0] write_binary;
  logic [POINTER_W-1:0] write_binary_next;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_gray_seen;
  logic [POINTER_W-1:0] read_binary;
  logic [POINTER_W-1:0] read_binary_next;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] write_gray_seen;
  logic [WIDTH-1:0]     word_value [DEPTH];

  // Advance the write pointer
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Store each word behind its own clock gate
  // The gate enables leave out the reset on purpose. The words hold no reset
  // state, and a write during reset would change a word the reader may still take.
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic             enable;
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    assign enable = write_enable & (write_binary[POINTER_W-2:0] == i);

    hle_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_data;
    end

    assign word_value[i] = value;
  end

  // Bring the read pointer into the write domain
  hle_sync #(
    .WIDTH  (POINTER_W),
    .STAGES (WRITE_STAGES)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .clear    (write_clear),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  assign write_used = write_binary - gray_to_binary(read_gray_seen);

  // Advance the read pointer
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Bring the write pointer into the read domain
  hle_sync #(
    .WIDTH  (POINTER_W),
    .STAGES (READ_STAGES)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .clear    (read_clear),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  // Let the first word fall through
  assign read_valid = (read_gray != write_gray_seen);
  assign read_data = word_value[read_binary[POINTER_W-2:0]];

endmodule

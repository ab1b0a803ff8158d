// Node free list

module hle_free_list
  import hle_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Refill with every node number
  input  logic             init_start,
  output logic             init_busy,

  // Pop side
  output logic             pop_ready,
  input  logic             pop,
  output logic [ROW_W-1:0] pop_row,

  // Push side
  input  logic             push,
  input  logic [ROW_W-1:0] push_row,

  output logic [8:0]       count
);

  localparam int SLOT_BITS = 16;
  localparam int WORD_BITS = 64;

  // Fill sequence
  logic                        filling;
  logic [5:0]                  fill_word;
  logic [WORD_BITS-1:0]        fill_data;

  // Slots held in the macro
  logic [ROW_W-1:0]            head;
  logic [ROW_W-1:0]            tail;
  logic [8:0]                  stored;
  logic [2:0]                  space;
  logic [2:0]                  take;
  logic                        push_clash;

  // Word being read
  logic                        read_issue;
  logic                        read_pending;
  logic [1:0]                  read_first;
  logic [2:0]                  read_take;
  logic [3:0][ROW_W-1:0]       fetched;

  // Prefetched word
  logic                        prefetch_enable;
  logic                        prefetch_gclk;
  logic [3:0][ROW_W-1:0]       prefetch;
  logic [1:0]                  prefetch_first;
  logic [2:0]                  prefetch_count;
  logic [2:0]                  left_after;

  // Macro ports
  logic                        wen;
  logic [5:0]                  waddr;
  logic [WORD_BITS-1:0]        wdata;
  logic [WORD_BITS-1:0]        wmask;
  logic [WORD_BITS-1:0]        rdata;

  // Fill 64 words with rows 0 to 255
  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= 1'b0;
      fill_word <= '0;
    end else if (init_start) begin
      filling <= 1'b1;
      fill_word <= '0;
    end else if (filling) begin
      fill_word <= fill_word + 1'b1;
      if (fill_word == '1) begin
        filling <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_fill_slot
    assign fill_data[i*SLOT_BITS +: SLOT_BITS] = SLOT_BITS'({fill_word, 2'(i)});
  end

  assign init_busy = filling;

  // Read ahead so that a pop is ready every cycle
  // The read is issued in the cycle that empties the prefetch register, and its data serves the next pop directly.
  assign left_after = (read_pending ? read_take : prefetch_count) - {2'b0, pop};
  assign space = 3'd4 - {1'b0, head[1:0]};
  assign take = (stored < 9'(space)) ? stored[2:0] : space;

  // Keep a read off the word being written
  // The macro gives no defined data for a word read and written in one cycle, so the read waits a cycle.
  assign push_clash = push && tail[ROW_W-1:2] == head[ROW_W-1:2];
  assign read_issue = !filling && stored != '0 && left_after == '0 && !push_clash;

  // Move the pointers
  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      head <= '0;
      tail <= '0;
      stored <= '0;
    end else if (filling) begin
      if (fill_word == '1) begin
        stored <= 9'd256;
      end
    end else begin
      head <= head + (read_issue ? ROW_W'(take) : '0);
      tail <= tail + ROW_W'(push);
      stored <= stored + 9'(push) - (read_issue ? 9'(take) : '0);
    end
  end

  // Remember the word in flight
  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      read_pending <= 1'b0;
      read_first <= '0;
      read_take <= '0;
    end else begin
      read_pending <= read_issue;
      read_first <= head[1:0];
      read_take <= take;
    end
  end

  // Write a freed node, or a whole word during the fill
  assign wen = filling || push;
  assign waddr = filling ? fill_word : tail[ROW_W-1:2];
  assign wdata = filling ? fill_data : {4{SLOT_BITS'(push_row)}};
  assign wmask = filling ? '1 : (WORD_BITS'(16'hFFFF) << {tail[1:0], 4'b0000});

  hle_sram_free u_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .wen         (wen),
    .waddr       (waddr),
    .wdata       (wdata),
    .wmask       (wmask),
    .ren         (read_issue),
    .raddr       (head[ROW_W-1:2]),
    .rdata       (rdata)
  );

  for (genvar i = 0; i < 4; i++) begin : g_fetched_slot
    assign fetched[i] = rdata[i*SLOT_BITS +: ROW_W];
  end

  // Keep the fetched word
  assign prefetch_enable = read_pending || rst;

  hle_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (prefetch_enable),
    .test_enable (scan_en),
    .gclk        (prefetch_gclk)
  );

  always_ff @(posedge prefetch_gclk) begin
    prefetch <= fetched;
  end

  // Count the slots left in the prefetch register
  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      prefetch_first <= '0;
      prefetch_count <= '0;
    end else if (read_pending) begin
      prefetch_first <= read_first + 2'(pop);
      prefetch_count <= read_take - 3'(pop);
    end else if (pop) begin
      prefetch_first <= prefetch_first + 1'b1;
      prefetch_count <= prefetch_count - 1'b1;
    end
  end

  // Pop from the fetched word or the prefetch register
  assign pop_ready = read_pending || prefetch_count != '0;
  assign pop_row = read_pending ? fetched[read_first] : prefetch[prefetch_first];
  assign count = stored + (read_pending ? 9'(read_take) : '0) + 9'(prefetch_count);

  // Pops and pushes wait for the fill
  pop_when_ready: assert property (@(posedge clk) disable iff (rst) pop |-> pop_ready);
  push_after_fill: assert property (@(posedge clk) disable iff (rst) push |-> !filling);

endmodule

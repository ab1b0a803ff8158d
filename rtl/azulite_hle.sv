// Azulite-HLE session lookup slice

module azulite_hle
  import hle_pkg::*;
(
  // Packet clock domain, west edge
  input  logic              clk_pkt,
  input  logic              rst_pkt_n,
  input  logic              req_valid,
  input  logic [REQ_W-1:0]  req_data,
  output logic              req_ready,
  output logic              resp_valid,
  output logic [RESP_W-1:0] resp_data,
  input  logic              resp_ready,

  // Core clock domain, south edge
  input  logic              clk_core,
  input  logic              rst_core_n,

  // Test, south edge
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [15:0]       scan_in,
  output logic [15:0]       scan_out
);

  localparam int WALKERS = 12;

  // FIFO depths
  // At a 1:1 clock ratio the request FIFO's loop takes 7 cycles at the worst phase with a late
  // synchronizer, and req_ready keeps room for a word beyond the input register, so the FIFO needs
  // 9 words. The Gray pointers round that up to 16.
  localparam int REQUEST_DEPTH = 16;
  localparam int RESPONSE_DEPTH = 8;

  // Reset control
  logic                  pkt_reset_n;
  logic                  pkt_reset;
  logic                  pkt_core_reset;
  logic                  pkt_open;
  logic                  pkt_open_next;
  logic                  pkt_fifo_clear;
  logic                  pkt_drained;
  logic                  core_reset;
  logic                  core_open;
  logic                  core_intake_open;
  logic                  core_fifo_clear;
  logic                  core_idle;
  logic                  init_done;

  // Request path
  logic                  request_push;
  logic [CORE_REQ_W-1:0] request_word;
  logic [$clog2(REQUEST_DEPTH):0] request_used;
  logic                  request_valid;
  logic                  request_pop;
  logic                  rq_valid;
  logic [CORE_REQ_W-1:0] rq_data;
  logic                  rq_pop;

  // Response path
  logic                  rs_push;
  logic [CORE_RSP_W-1:0] rs_data;
  logic                  rs_full;
  logic                  response_push;
  logic [$clog2(RESPONSE_DEPTH):0] response_used;
  logic                  response_full;
  logic                  response_valid;
  logic [CORE_RSP_W-1:0] response_word;
  logic                  response_pop;

  // Sequence resets and FIFO flushes
  hle_reset_ctrl u_reset_ctrl (
    .clk_pkt          (clk_pkt),
    .rst_pkt_n        (rst_pkt_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .test_mode        (test_mode),
    .pkt_reset_n      (pkt_reset_n),
    .pkt_reset        (pkt_reset),
    .pkt_core_reset   (pkt_core_reset),
    .pkt_open         (pkt_open),
    .pkt_open_next    (pkt_open_next),
    .pkt_fifo_clear   (pkt_fifo_clear),
    .pkt_drained      (pkt_drained),
    .core_reset       (core_reset),
    .core_open        (core_open),
    .core_intake_open (core_intake_open),
    .core_fifo_clear  (core_fifo_clear),
    .core_idle        (core_idle),
    .init_done        (init_done)
  );

  // Serve the packet ports
  hle_pkt_if #(
    .FIFO_DEPTH (REQUEST_DEPTH)
  ) u_pkt_if (
    .clk            (clk_pkt),
    .reset          (pkt_reset),
    .reset_n        (pkt_reset_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .resp_valid     (resp_valid),
    .resp_data      (resp_data),
    .resp_ready     (resp_ready),
    .open           (pkt_open),
    .open_next      (pkt_open_next),
    .core_reset     (pkt_core_reset),
    .drained        (pkt_drained),
    .request_push   (request_push),
    .request_word   (request_word),
    .request_used   (request_used),
    .response_valid (response_valid),
    .response_word  (response_word),
    .response_pop   (response_pop)
  );

  // Carry requests into clk_core
  // The write pointer takes three stages, so the core side sees a packet reset before
  // any word written at or after its assertion.
  hle_async_fifo #(
    .WIDTH        (CORE_REQ_W),
    .DEPTH        (REQUEST_DEPTH),
    .WRITE_STAGES (2),
    .READ_STAGES  (3)
  ) u_request_fifo (
    .write_clk    (clk_pkt),
    .write_clear  (pkt_fifo_clear),
    .write_enable (request_push),
    .write_data   (request_word),
    .write_used   (request_used),
    .read_clk     (clk_core),
    .read_clear   (core_fifo_clear),
    .read_enable  (request_pop),
    .read_valid   (request_valid),
    .read_data    (rq_data),
    .scan_en      (scan_en)
  );

  // Gate the core intake
  assign rq_valid = request_valid & core_intake_open;
  assign request_pop = rq_valid & rq_pop;

  // Carry responses into clk_pkt
  // Likewise, the packet side sees a core reset before any response written after it.
  hle_async_fifo #(
    .WIDTH        (CORE_RSP_W),
    .DEPTH        (RESPONSE_DEPTH),
    .WRITE_STAGES (2),
    .READ_STAGES  (3)
  ) u_response_fifo (
    .write_clk    (clk_core),
    .write_clear  (core_fifo_clear),
    .write_enable (response_push),
    .write_data   (rs_data),
    .write_used   (response_used),
    .read_clk     (clk_pkt),
    .read_clear   (pkt_fifo_clear),
    .read_enable  (response_pop),
    .read_valid   (response_valid),
    .read_data    (response_word),
    .scan_en      (scan_en)
  );

  // Drop responses while the core side is closed
  assign response_full = (response_used == RESPONSE_DEPTH);
  assign rs_full = response_full & core_open;
  assign response_push = rs_push & core_open & !response_full;

  // Run the lookup core
  hle_core #(
    .WALKERS (WALKERS)
  ) u_core (
    .clk         (clk_core),
    .rst         (core_reset),
    .scan_en     (scan_en),
    .rq_valid    (rq_valid),
    .rq_data     (rq_data),
    .rq_pop      (rq_pop),
    .rs_push     (rs_push),
    .rs_data     (rs_data),
    .rs_full     (rs_full),
    .stop_intake (!core_intake_open),
    .core_idle   (core_idle),
    .init_done   (init_done)
  );

  // Tie off scan, since chains are stitched in layout
  assign scan_out = '0;

endmodule

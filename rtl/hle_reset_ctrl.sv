// Reset and FIFO flush control

module hle_reset_ctrl (
  input  logic clk_pkt,
  input  logic rst_pkt_n,
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic test_mode,

  // Packet side
  output logic pkt_reset_n,
  output logic pkt_reset,
  output logic pkt_core_reset,
  output logic pkt_open,
  output logic pkt_open_next,
  output logic pkt_fifo_clear,
  input  logic pkt_drained,

  // Core side
  output logic core_reset,
  output logic core_open,
  output logic core_intake_open,
  output logic core_fifo_clear,
  input  logic core_idle,
  input  logic init_done
);

  logic core_reset_n;
  logic core_reset_caught_n;
  logic core_reset_seen_n;
  logic pkt_reset_caught_n;
  logic pkt_reset_seen_n;
  logic core_pkt_reset;

  logic pkt_reset_echo_n;
  logic pkt_echo_pending;
  logic pkt_settled;
  logic core_reset_echo_n;
  logic core_echo_pending;
  logic core_settled;

  logic pkt_open_q;
  logic pkt_request_q;
  logic pkt_request_next;
  logic pkt_flush_q;
  logic pkt_flush_next;
  logic core_open_seen;
  logic core_flush_seen;

  logic core_open_q;
  logic core_open_next;
  logic core_flush_q;
  logic core_flush_next;
  logic pkt_request_seen;

  // Synchronize own resets
  hle_reset_sync u_pkt_reset_sync (
    .clk         (clk_pkt),
    .reset_in_n  (rst_pkt_n),
    .test_mode   (test_mode),
    .reset_out_n (pkt_reset_n)
  );

  hle_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  assign pkt_reset = !pkt_reset_n;
  assign core_reset = !core_reset_n;

  // Catch the core reset for the packet side
  // The catching stage holds even a short pulse for two edges, and the synchronizer
  // behind it turns its asynchronous assertion into a clean level for clk_pkt logic.
  hle_reset_sync u_core_reset_catch (
    .clk         (clk_pkt),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_caught_n)
  );

  hle_sync u_core_reset_seen (
    .clk      (clk_pkt),
    .clear    (1'b0),
    .data_in  (core_reset_caught_n),
    .data_out (core_reset_seen_n)
  );

  assign pkt_core_reset = !core_reset_seen_n;

  // Catch the packet reset for the core side
  hle_reset_sync u_pkt_reset_catch (
    .clk         (clk_core),
    .reset_in_n  (rst_pkt_n),
    .test_mode   (test_mode),
    .reset_out_n (pkt_reset_caught_n)
  );

  hle_sync u_pkt_reset_seen (
    .clk      (clk_core),
    .clear    (1'b0),
    .data_in  (pkt_reset_caught_n),
    .data_out (pkt_reset_seen_n)
  );

  assign core_pkt_reset = !pkt_reset_seen_n;

  // Echo each reset back
  // Each side reads the other side's flags only after its own reset has come back
  // through the other domain, rising and falling, so no flag from before the reset is taken.
  hle_sync u_pkt_reset_echo (
    .clk      (clk_pkt),
    .clear    (1'b0),
    .data_in  (pkt_reset_seen_n),
    .data_out (pkt_reset_echo_n)
  );

  always_ff @(posedge clk_pkt) begin
    if (!pkt_reset_echo_n) begin
      pkt_echo_pending <= 1'b0;
    end else if (pkt_reset) begin
      pkt_echo_pending <= 1'b1;
    end
  end

  assign pkt_settled = !pkt_echo_pending && pkt_reset_echo_n;

  hle_sync u_core_reset_echo (
    .clk      (clk_core),
    .clear    (1'b0),
    .data_in  (core_reset_seen_n),
    .data_out (core_reset_echo_n)
  );

  always_ff @(posedge clk_core) begin
    if (!core_reset_echo_n) begin
      core_echo_pending <= 1'b0;
    end else if (core_reset) begin
      core_echo_pending <= 1'b1;
    end
  end

  assign core_settled = !core_echo_pending && core_reset_echo_n;

  // Pass the handshake flags across
  hle_sync #(
    .WIDTH (2)
  ) u_core_state_sync (
    .clk      (clk_pkt),
    .clear    (1'b0),
    .data_in  ({core_open_q, core_flush_q}),
    .data_out ({core_open_seen, core_flush_seen})
  );

  hle_sync u_pkt_request_sync (
    .clk      (clk_core),
    .clear    (1'b0),
    .data_in  (pkt_request_q),
    .data_out (pkt_request_seen)
  );

  // Step the packet side through closed, flush, release and open
  // Closed holds the FIFO pointers until the core side reports that it has stopped.
  // Flush clears them for one cycle. Release waits for the core side to open and for
  // every outstanding request to be answered.
  always_comb begin
    pkt_open_next = pkt_open_q;
    pkt_request_next = pkt_request_q;
    pkt_flush_next = pkt_flush_q;
    if (pkt_core_reset || (pkt_open_q && !core_open_seen)) begin
      pkt_open_next = 1'b0;
      pkt_request_next = 1'b1;
      pkt_flush_next = 1'b0;
    end else if (pkt_flush_q) begin
      pkt_request_next = 1'b0;
      pkt_flush_next = 1'b0;
    end else if (pkt_request_q) begin
      pkt_flush_next = core_flush_seen && pkt_settled;
    end else if (!pkt_open_q) begin
      pkt_open_next = core_open_seen && !core_flush_seen && pkt_drained;
    end
  end

  always_ff @(posedge clk_pkt) begin
    if (pkt_reset) begin
      pkt_open_q <= 1'b0;
      pkt_request_q <= 1'b1;
      pkt_flush_q <= 1'b0;
    end else begin
      pkt_open_q <= pkt_open_next;
      pkt_request_q <= pkt_request_next;
      pkt_flush_q <= pkt_flush_next;
    end
  end

  assign pkt_open = pkt_open_q;
  assign pkt_fifo_clear = pkt_flush_q;

  // Step the core side through closed, flush and open
  // Closed stops intake and drops responses until the packet side asks for a flush.
  // Flush clears the core side pointers and waits for the release, an idle core and init.
  always_comb begin
    core_open_next = core_open_q;
    core_flush_next = core_flush_q;
    if (core_open_q) begin
      core_open_next = !(core_pkt_reset || pkt_request_seen);
    end else if (!core_flush_q) begin
      core_flush_next = pkt_request_seen && core_settled;
    end else if (!pkt_request_seen && !core_pkt_reset && core_idle && init_done) begin
      core_open_next = 1'b1;
      core_flush_next = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_open_q <= 1'b0;
      core_flush_q <= 1'b0;
    end else begin
      core_open_q <= core_open_next;
      core_flush_q <= core_flush_next;
    end
  end

  assign core_open = core_open_q;
  assign core_intake_open = core_open_q && !core_pkt_reset;
  assign core_fifo_clear = core_flush_q;

endmodule

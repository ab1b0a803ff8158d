// Packet interface

module hle_pkt_if
  import hle_pkg::*;
#(
  parameter int FIFO_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Request and response ports
  input  logic                  req_valid,
  input  logic [REQ_W-1:0]      req_data,
  output logic                  req_ready,
  output logic                  resp_valid,
  output logic [RESP_W-1:0]     resp_data,
  input  logic                  resp_ready,

  // Reset control
  input  logic                  open,
  input  logic                  open_next,
  input  logic                  core_reset,
  output logic                  drained,

  // Request FIFO write side
  output logic                  request_push,
  output logic [CORE_REQ_W-1:0] request_word,
  input  logic [$clog2(FIFO_DEPTH):0] request_used,

  // Response FIFO read side
  input  logic                  response_valid,
  input  logic [CORE_RSP_W-1:0] response_word,
  output logic                  response_pop
);

  localparam int USED_W = $clog2(FIFO_DEPTH) + 1;
  localparam int TAG_INDEX_W = $clog2(CREDITS);

  logic                  ready_q;
  logic                  ready_next;
  logic                  accept;

  logic                  input_clk;
  logic [REQ_W-1:0]      input_word_q;
  logic                  input_valid_q;
  logic                  input_valid_next;
  logic                  captured_q;
  logic [USED_W-1:0]     request_used_next;

  logic [TAG_W-1:0]      tag_entry [CREDITS];
  logic [TAG_INDEX_W:0]  tag_write_index;
  logic [TAG_INDEX_W:0]  tag_read_index;
  logic                  tag_available;
  logic [TAG_W-1:0]      tag_head;

  logic [TAG_INDEX_W:0]  outstanding_q;
  logic [TAG_INDEX_W:0]  outstanding_next;
  logic [TAG_INDEX_W:0]  outstanding_up;
  logic [TAG_INDEX_W:0]  outstanding_down;
  logic                  credit_next;

  logic                  output_clk;
  logic                  output_valid_q;
  logic [RESP_W-1:0]     output_word_q;
  logic                  output_free;
  logic                  output_taken;
  logic                  abort_load;
  logic                  output_load;
  logic [CORE_RSP_W-1:0] output_body;

  // Accept a request
  assign accept = req_valid & ready_q;

  // Capture the accepted word
  // The word register sits behind a clock gate, so req_valid drives one gate enable
  // and not the enables of 160 flops, because it arrives late in the cycle.
  hle_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept | reset),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_word_q <= req_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      captured_q <= 1'b0;
    end else begin
      captured_q <= accept;
    end
  end

  // Hand the held word to the request FIFO
  assign request_push = open & input_valid_q & !request_used[USED_W-1];
  assign request_word = input_word_q[CORE_REQ_W-1:0];

  // Drop a held word once closed, since its request is aborted or forgotten
  assign input_valid_next = open_next & (accept | (input_valid_q & !request_push));

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= input_valid_next;
    end
  end

  // Queue the tag a cycle after acceptance
  always_ff @(posedge clk) begin
    if (captured_q) begin
      tag_entry[tag_write_index[TAG_INDEX_W-1:0]] <= input_word_q[REQ_W-1 -: TAG_W];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_write_index <= '0;
    end else if (captured_q) begin
      tag_write_index <= tag_write_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_read_index <= '0;
    end else if (output_load) begin
      tag_read_index <= tag_read_index + 1'b1;
    end
  end

  assign tag_available = (tag_write_index != tag_read_index);
  assign tag_head = tag_entry[tag_read_index[TAG_INDEX_W-1:0]];

  // Count requests whose response is not yet taken
  // Both neighbours of the count are prepared ahead, so the late port handshakes only
  // select among them.
  assign outstanding_up = outstanding_q + 1'b1;
  assign outstanding_down = outstanding_q - 1'b1;

  always_comb begin
    case ({accept, output_taken})
      2'b10: begin
        outstanding_next = outstanding_up;
        credit_next = (outstanding_q < (TAG_INDEX_W + 1)'(CREDITS - 1));
      end
      2'b01: begin
        outstanding_next = outstanding_down;
        credit_next = 1'b1;
      end
      default: begin
        outstanding_next = outstanding_q;
        credit_next = (outstanding_q < (TAG_INDEX_W + 1)'(CREDITS));
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_next;
    end
  end

  assign drained = (outstanding_q == '0);

  // Load the output register
  // While closed, every remaining tag is answered with ABORT in request order.
  // A response already offered stays unchanged until it is taken.
  assign output_taken = output_valid_q & resp_ready;
  assign output_free = !output_valid_q | resp_ready;
  assign response_pop = open & !core_reset & response_valid & tag_available & output_free;
  assign abort_load = !open & tag_available & output_free;
  assign output_load = response_pop | abort_load;
  assign output_body = open ? response_word : {ST_ABORT, {(CORE_RSP_W - 3){1'b0}}};

  hle_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | reset),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_word_q <= {tag_head, output_body};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid_q <= 1'b0;
    end else begin
      output_valid_q <= output_load | (output_valid_q & !resp_ready);
    end
  end

  // Decide ready for the next cycle
  // The held word must find room in the request FIFO at the next edge, so that a word
  // accepted then has the input register.
  assign request_used_next = request_used + USED_W'(request_push);
  assign ready_next = open_next & credit_next & (!input_valid_next | (request_used_next != USED_W'(FIFO_DEPTH)));

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Close the ports at once on a packet reset
  assign req_ready = ready_q & reset_n;
  assign resp_valid = output_valid_q & reset_n;
  assign resp_data = output_word_q;

  // The slice holds at most 60 requests, so the credit limit never closes the port
  credits_spare: assert property (@(posedge clk) disable iff (reset)
    accept && !output_taken |-> outstanding_q < (TAG_INDEX_W + 1)'(CREDITS - 1));

  // The request FIFO never reports more words than it has
  request_count_bound: assert property (@(posedge clk) disable iff (reset) open |-> request_used <= USED_W'(FIFO_DEPTH));

endmodule

// Reset from unknown state

`timescale 1ps/1ps

module xcheck_tb;

  localparam int CORE_HALF = 588;
  localparam int PKT_HALF = 500;
  localparam int REQUESTS = 6;

  logic clk_core = 1'b0;
  logic clk_pkt = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_pkt_n = 1'b1;
  logic req_valid = 1'b0;
  logic [159:0] req_data = '0;
  logic resp_ready = 1'b1;
  logic [15:0] scan_in = '0;
  wire req_ready;
  wire resp_valid;
  wire [63:0] resp_data;
  wire [15:0] scan_out;

  azulite_hle dut (
    .clk_pkt    (clk_pkt),
    .rst_pkt_n  (rst_pkt_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_ready  (req_ready),
    .resp_valid (resp_valid),
    .resp_data  (resp_data),
    .resp_ready (resp_ready),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  always #CORE_HALF clk_core = ~clk_core;
  always #PKT_HALF clk_pkt = ~clk_pkt;

  // Count unknown controls once reset has acted, and unknown data on valid responses
  logic watching = 1'b0;
  int control_unknown = 0;
  int data_unknown = 0;
  int responses = 0;
  int samples = 0;
  always @(posedge clk_pkt) begin
    if (watching) begin
      samples <= samples + 1;
      if ($isunknown({req_ready, resp_valid})) begin
        if (control_unknown < 5) $display("xcheck: req_ready %b resp_valid %b at %0t ps", req_ready, resp_valid, $time);
        control_unknown <= control_unknown + 1;
      end
      if (resp_valid === 1'b1 && $isunknown(resp_data)) begin
        if (data_unknown < 5) $display("xcheck: resp_data %h on a valid response at %0t ps", resp_data, $time);
        data_unknown <= data_unknown + 1;
      end
      if (resp_valid === 1'b1 && resp_ready === 1'b1) responses <= responses + 1;
    end
  end

  // Build one request
  function automatic logic [159:0] request(input logic [4:0] tag, input logic [2:0] opcode, input logic [47:0] translation,
                                           input logic [103:0] key);
    return {tag, opcode, translation, key};
  endfunction

  // Send one request once the port is ready
  task automatic send(input logic [159:0] data);
    int waited = 0;
    @(posedge clk_pkt);
    #100;
    req_valid = 1'b1;
    req_data = data;
    do begin
      @(posedge clk_pkt);
      waited++;
    end while (req_ready !== 1'b1 && waited < 2000);
    #100;
    req_valid = 1'b0;
    req_data = '0;
  endtask

  logic [103:0] key = 104'h0a00_0001_c0a8_0101_1f90_0050_06;
  int ready_wait;

  initial begin
    // Run a few cycles with the resets released and every register unknown
    $display("xcheck: starting from unknown state");
    repeat (4) @(posedge clk_core);
    $display("xcheck: before reset req_ready %b resp_valid %b", req_ready, resp_valid);

    // Apply both resets, then release them
    #37;
    rst_core_n = 1'b0;
    rst_pkt_n = 1'b0;
    #(4 * PKT_HALF);
    watching = 1'b1;
    $display("xcheck: both resets asserted at %0t ps", $time);
    repeat (20) @(posedge clk_core);
    #100;
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_pkt);
    #100;
    rst_pkt_n = 1'b1;
    $display("xcheck: both resets released at %0t ps", $time);

    // Wait for the port to open after the table is cleared
    ready_wait = 0;
    while (req_ready !== 1'b1 && ready_wait < 1000) begin
      @(posedge clk_pkt);
      ready_wait++;
    end
    $display("xcheck: req_ready is %b after %0d packet cycles", req_ready, ready_wait);

    // Send a few requests of every kind to see their responses
    send(request(5'd1, 3'd5, 48'd0, 104'd0));
    send(request(5'd2, 3'd1, 48'h0102_0304_1234, key));
    send(request(5'd3, 3'd0, 48'd0, key));
    send(request(5'd4, 3'd3, 48'd0, key));
    send(request(5'd5, 3'd2, 48'd0, key));
    send(request(5'd6, 3'd0, 48'd0, key));
    repeat (300) @(posedge clk_core);

    $display("xcheck: control_unknown_samples %0d of %0d", control_unknown, samples);
    $display("xcheck: resp_data_unknown_samples %0d", data_unknown);
    $display("xcheck: responses %0d of %0d", responses, REQUESTS);
    $display("xcheck: done");
    $finish;
  end

endmodule

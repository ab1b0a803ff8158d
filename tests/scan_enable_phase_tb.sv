// Scan enable phase at the memory clock gates

`timescale 1ns/1ps

module scan_enable_phase_tb;

  localparam real PERIOD = 10.0;
  localparam real DRIVE_DELAY = 0.1;
  localparam real TIME_LIMIT = 20000.0;
  localparam int READY_LIMIT = 1000;
  localparam int RESPONSE_LIMIT = 200;

  localparam bit [2:0] OP_LOOKUP = 3'd0;
  localparam bit [2:0] OP_INSERT = 3'd1;
  localparam bit [2:0] STATUS_OK = 3'd0;

  // Session 10.0.0.1:1234 to 192.168.1.1:80 over TCP, translated to 203.0.113.7:40000
  localparam bit [103:0] SESSION_KEY = 104'h0a000001_c0a80101_04d2_0050_06;
  localparam bit [47:0] SESSION_XLAT = 48'hcb007107_9c40;

  // Clocks, resets and ports
  logic clk_core = 1'b0;
  logic clk_pkt = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pkt_n = 1'b0;
  logic req_valid = 1'b0;
  logic [159:0] req_data = '0;
  logic req_ready;
  logic resp_valid;
  logic [63:0] resp_data;
  logic resp_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_out;

  int misses = 0;
  int responses = 0;
  int ready_low = 0;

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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // Run both clocks at the shift rate
  // clk_core falls at every multiple of the period and clk_pkt rises 2 ns later, so an input that
  // changes 0.1 to 1.9 ns after clk_pkt rises finds clk_core low for another 1.1 to 2.9 ns.
  initial begin
    forever #(PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #2.0;
    forever begin
      clk_pkt = 1'b1;
      #(PERIOD / 2.0);
      clk_pkt = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  // Count response transfers and closed edges
  always @(posedge clk_pkt) begin
    if (rst_pkt_n && resp_valid === 1'b1 && resp_ready) responses++;
    if (rst_pkt_n && req_ready !== 1'b1) ready_low++;
  end

  // Stop a hung run
  initial begin
    #(TIME_LIMIT);
    $display("BENCH FAIL time limit of %0.0f ns reached", TIME_LIMIT);
    $finish;
  end

  function automatic void fail(string reason);
    misses++;
    $display("BENCH FAIL %s (%0.3f ns)", reason, $realtime);
  endfunction

  function automatic void progress(string text);
    $display("scan_enable_phase: [%0.3f ns] %s", $realtime, text);
  endfunction

  task automatic pkt_cycles(int count);
    repeat (count) @(posedge clk_pkt);
  endtask

  // Change scan_en in the low phase of clk_core
  // In shift mode scan_en may settle up to 2 ns, 20% of the period, after a clk_pkt edge. The task checks
  // that clk_core stays low for 0.6 ns after the change, so that the gate's latch is still open when it
  // arrives. The offset is counted in steps of 0.1 ns to keep
  // every delay of the bench constant.
  task automatic scan_en_low_phase(logic value, int tenths);
    @(posedge clk_pkt);
    repeat (tenths) #0.1;
    if (clk_core !== 1'b0) fail($sformatf("clk_core not low %0.1f ns after clk_pkt rose", tenths / 10.0));
    scan_en = value;
    progress($sformatf("scan_en %0d, %0.1f ns after clk_pkt rose, clk_core low", value, tenths / 10.0));
    #0.6;
    if (clk_core !== 1'b0) fail("clk_core rose within 0.6 ns of the scan_en change");
    pkt_cycles(3);
  endtask

  // Change scan_en in the high phase of clk_core
  task automatic scan_en_high_phase(logic value);
    @(posedge clk_core);
    #(PERIOD / 4.0);
    scan_en = value;
    progress($sformatf("scan_en %0d, clk_core high", value));
    pkt_cycles(3);
  endtask

  // Offer one request and wait for its transfer
  task automatic send(bit [4:0] tag, bit [2:0] opcode, bit [47:0] xlat, bit [103:0] key);
    int edges = 0;
    @(posedge clk_pkt);
    #(DRIVE_DELAY);
    req_valid = 1'b1;
    req_data = {tag, opcode, xlat, key};
    do begin
      @(posedge clk_pkt);
      edges++;
    end while (req_ready !== 1'b1 && edges < READY_LIMIT);
    if (req_ready !== 1'b1) fail($sformatf("request tag %0d not taken", tag));
    #(DRIVE_DELAY);
    req_valid = 1'b0;
    req_data = '0;
  endtask

  // Take one response and check it
  task automatic expect_response(bit [4:0] tag, bit [2:0] status, bit [47:0] data);
    int edges = 0;
    do begin
      @(posedge clk_pkt);
      edges++;
    end while (resp_valid !== 1'b1 && edges < RESPONSE_LIMIT);
    if (resp_valid !== 1'b1) begin
      fail($sformatf("no response to tag %0d", tag));
    end else if (resp_data !== {tag, status, 8'd0, data}) begin
      fail($sformatf("response %h, expected tag %0d status %0d nodes 0 data %h", resp_data, tag, status, data));
    end else begin
      progress($sformatf("response tag %0d status %0d data %h", tag, status, data));
    end
  endtask

  initial begin
    progress($sformatf("clk_core and clk_pkt at %0.1f ns, clk_pkt 2 ns after the clk_core fall", PERIOD));

    // Power up with both resets
    pkt_cycles(12);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    rst_pkt_n = 1'b1;
    resp_ready = 1'b1;
    for (int i = 0; i < READY_LIMIT && req_ready !== 1'b1; i++) @(posedge clk_pkt);
    if (req_ready !== 1'b1) begin
      fail("req_ready still low after reset");
      $finish;
    end
    progress("out of reset, req_ready high, slice idle");
    ready_low = 0;
    pkt_cycles(4);

    // Enter shift mode on an idle slice
    @(posedge clk_pkt);
    #(DRIVE_DELAY);
    test_mode = 1'b1;
    scan_en = 1'b1;
    progress("test_mode and scan_en 1");
    pkt_cycles(3);

    // Drop and raise scan_en in the low phase
    scan_en_low_phase(1'b0, 1);
    scan_en_low_phase(1'b1, 1);
    scan_en_low_phase(1'b0, 10);
    scan_en_low_phase(1'b1, 10);
    scan_en_low_phase(1'b0, 19);
    scan_en_low_phase(1'b1, 19);

    // Drop and raise scan_en in the high phase
    scan_en_high_phase(1'b0);
    scan_en_high_phase(1'b1);

    // Return to functional mode
    @(posedge clk_pkt);
    #(DRIVE_DELAY);
    scan_en = 1'b0;
    test_mode = 1'b0;
    progress("test_mode and scan_en 0");
    pkt_cycles(4);
    if (responses != 0 || resp_valid !== 1'b0) fail("response offered without a request");

    // Check that shift mode with both resets high left the slice open
    if (ready_low != 0) fail($sformatf("req_ready low at %0d clk_pkt edges since the slice opened", ready_low));
    progress("req_ready high through shift mode, no response offered");

    // Insert a session and look it up
    send(5'd5, OP_INSERT, SESSION_XLAT, SESSION_KEY);
    expect_response(5'd5, STATUS_OK, 48'd0);
    send(5'd6, OP_LOOKUP, 48'd0, SESSION_KEY);
    expect_response(5'd6, STATUS_OK, SESSION_XLAT);
    pkt_cycles(4);
    if (responses != 2 || resp_valid !== 1'b0) fail($sformatf("%0d responses to two requests", responses));

    // Report the verdict
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d misses", misses);
    end
    $finish;
  end

endmodule

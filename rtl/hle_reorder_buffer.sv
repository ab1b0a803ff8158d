// Reorder buffer

module hle_reorder_buffer
  import hle_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Allocation
  input  logic                      alloc_valid,
  input  logic [SLOT_W-1:0]         alloc_slot,
  input  logic [2:0]                alloc_op,
  output logic                      full,
  output logic                      empty,

  // Bucket pipeline write
  input  logic                      bw_valid,
  input  logic [SLOT_W-1:0]         bw_slot,
  input  logic [2:0]                bw_status,
  input  logic [7:0]                bw_nodes,
  input  logic [XLAT_W-1:0]         bw_data,

  // Context completions
  input  logic [1:0]                cw_valid,
  input  logic [1:0][SLOT_W-1:0]    cw_slot,
  input  logic [1:0][2:0]           cw_status,
  input  logic [1:0][7:0]           cw_nodes,
  input  logic [1:0][XLAT_W-1:0]    cw_data,

  // Response FIFO
  input  logic                      hold,
  output logic                      rs_push,
  output logic [CORE_RSP_W-1:0]     rs_data,
  input  logic                      rs_full,

  // Released response
  output logic                      release_valid,
  output logic [2:0]                release_op,
  output logic [2:0]                release_status,
  output logic [7:0]                release_nodes
);

  logic [SLOT_W-1:0]                   head;
  logic [SLOT_W:0]                     count;
  logic [ROB_DEPTH-1:0]                done;
  logic [2:0]                          entry_op [ROB_DEPTH];
  logic [2:0]                          entry_status [ROB_DEPTH];
  logic [7:0]                          entry_nodes [ROB_DEPTH];
  logic [XLAT_W-1:0]                   entry_data [ROB_DEPTH];
  logic [ROB_DEPTH-1:0]                op_gclk;
  logic [ROB_DEPTH-1:0]                result_gclk;
  logic                                pop;

  // Entries
  for (genvar i = 0; i < ROB_DEPTH; i++) begin : g_entry
    logic alloc_hit;
    logic bw_hit;
    logic cw0_hit;
    logic cw1_hit;
    logic [2:0] op;
    logic [2:0] status;
    logic [7:0] nodes;
    logic [XLAT_W-1:0] data;

    assign alloc_hit = alloc_valid && alloc_slot == SLOT_W'(i);
    assign bw_hit = bw_valid && bw_slot == SLOT_W'(i);
    assign cw0_hit = cw_valid[0] && cw_slot[0] == SLOT_W'(i);
    assign cw1_hit = cw_valid[1] && cw_slot[1] == SLOT_W'(i);

    // Store opcode at allocation
    hle_clock_gate u_op_gate (
      .clk         (clk),
      .enable      (rst || alloc_hit),
      .test_enable (scan_en),
      .gclk        (op_gclk[i])
    );

    always_ff @(posedge op_gclk[i]) begin
      if (rst) begin
        op <= OP_LOOKUP;
      end else begin
        op <= alloc_op;
      end
    end

    // Store result at completion
    hle_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (rst || bw_hit || cw0_hit || cw1_hit),
      .test_enable (scan_en),
      .gclk        (result_gclk[i])
    );

    always_ff @(posedge result_gclk[i]) begin
      if (bw_hit) begin
        status <= bw_status;
        nodes <= bw_nodes;
        data <= bw_data;
      end else if (cw0_hit) begin
        status <= cw_status[0];
        nodes <= cw_nodes[0];
        data <= cw_data[0];
      end else begin
        status <= cw_status[1];
        nodes <= cw_nodes[1];
        data <= cw_data[1];
      end
    end

    assign entry_op[i] = op;
    assign entry_status[i] = status;
    assign entry_nodes[i] = nodes;
    assign entry_data[i] = data;

    always_ff @(posedge clk) begin
      if (rst) begin
        done[i] <= 1'b0;
      end else if (bw_hit || cw0_hit || cw1_hit) begin
        done[i] <= 1'b1;
      end else if (pop && head == SLOT_W'(i)) begin
        done[i] <= 1'b0;
      end
    end
  end

  // Release in request order
  // Release is held while the table is cleared, so a configuration write answers only after its clear.
  assign pop = done[head] && !rs_full && !hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
    end else if (pop) begin
      head <= head + 1'b1;
    end
  end

  assign rs_push = pop;
  assign rs_data = {entry_status[head], entry_nodes[head], entry_data[head]};

  // Count allocated entries
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (alloc_valid && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !alloc_valid) begin
      count <= count - 1'b1;
    end
  end

  assign full = count == (SLOT_W + 1)'(ROB_DEPTH);
  assign empty = count == '0;

  // Report counter events
  assign release_valid = pop;
  assign release_op = entry_op[head];
  assign release_status = entry_status[head];
  assign release_nodes = entry_nodes[head];

endmodule

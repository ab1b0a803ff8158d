// Walker pool

module hle_walker_pool
  import hle_pkg::*;
#(
  parameter int WALKERS = 16,
  parameter int CTX_W   = 5
)
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic [AGE_W-1:0]                       epoch,

  // Handoff
  input  logic                                   ho_valid,
  input  logic [2:0]                             ho_op,
  input  logic [KEY_W-1:0]                       ho_key,
  input  logic [XLAT_W-1:0]                      ho_xlat,
  input  logic [BUCKET_W-1:0]                    ho_bucket,
  input  logic [SLOT_W-1:0]                      ho_slot,
  input  logic                                   ho_bucket_hit,
  input  logic                                   ho_bucket_valid,
  input  logic                                   ho_head_valid,
  input  logic [NODE_W-1:0]                      ho_head_ptr,
  output logic [CTX_W:0]                         free_contexts,
  output logic                                   idle,

  // Node crossbar
  output logic [WALKERS-1:0]                     nx_req,
  output logic [WALKERS-1:0][1:0]                nx_bank,
  output logic [WALKERS-1:0][ROW_W-1:0]          nx_row,
  output logic [WALKERS-1:0][KEY_W-1:0]          nx_key,
  output logic [WALKERS-1:0]                     nx_refresh,
  input  logic [WALKERS-1:0]                     nx_grant,

  // Node responses
  input  logic [3:0]                             nr_valid,
  input  logic [3:0][CTX_W-1:0]                  nr_tag,
  input  logic [3:0]                             nr_hit,
  input  logic [3:0]                             nr_next_valid,
  input  logic [3:0][NODE_W-1:0]                 nr_next_ptr,
  input  logic [3:0][XLAT_W-1:0]                 nr_xlat,
  input  logic [3:0][AGE_W-1:0]                  nr_age,

  // Update bus
  output logic [WALKERS-1:0]                     ub_req,
  output logic [WALKERS-1:0][2:0]                ub_bank,
  output logic [WALKERS-1:0][2:0]                ub_op,
  output logic [WALKERS-1:0][ROW_W-1:0]          ub_row,
  output logic [WALKERS-1:0][KEY_WORD_W-1:0]     ub_key_word,
  output logic [WALKERS-1:0][RES_WORD_W-1:0]     ub_res_word,
  output logic [WALKERS-1:0]                     ub_next_valid,
  output logic [WALKERS-1:0][NODE_W-1:0]         ub_next_ptr,
  output logic [WALKERS-1:0][NODE_W-1:0]         ub_node,
  input  logic [WALKERS-1:0]                     ub_ack,

  // Node allocation and release
  output logic [WALKERS-1:0]                     alloc_req,
  input  logic [WALKERS-1:0]                     alloc_grant,
  input  logic                                   alloc_ok,
  input  logic [NODE_W-1:0]                      alloc_ptr,
  output logic [WALKERS-1:0]                     free_req,
  output logic [WALKERS-1:0][NODE_W-1:0]         free_ptr,
  input  logic [WALKERS-1:0]                     free_ack,

  // Completion ports
  output logic [1:0]                             cw_valid,
  output logic [1:0][SLOT_W-1:0]                 cw_slot,
  output logic [1:0][2:0]                        cw_status,
  output logic [1:0][7:0]                        cw_nodes,
  output logic [1:0][XLAT_W-1:0]                 cw_data
);

  logic [WALKERS-1:0]               context_idle;
  logic [WALKERS-1:0]               first_idle;
  logic [WALKERS-1:0]               load;
  logic [WALKERS-1:0]               done_req;
  logic [WALKERS-1:0]               done_low;
  logic [WALKERS-1:0]               done_high;
  logic [WALKERS-1:0]               done_reversed;
  logic [WALKERS-1:0]               done_reversed_low;
  logic [WALKERS-1:0]               done_grant;
  logic [1:0][WALKERS-1:0]          port_grant;
  logic [WALKERS-1:0][SLOT_W-1:0]   done_slot;
  logic [WALKERS-1:0][2:0]          done_status;
  logic [WALKERS-1:0][7:0]          done_nodes;
  logic [WALKERS-1:0][XLAT_W-1:0]   done_data;

  // Hand off to the lowest idle context
  assign first_idle = context_idle & (~context_idle + 1'b1);
  assign load = ho_valid ? first_idle : '0;

  // Count idle contexts
  always_comb begin
    free_contexts = '0;
    for (int c = 0; c < WALKERS; c++) begin
      free_contexts = free_contexts + (CTX_W + 1)'(context_idle[c]);
    end
  end

  assign idle = &context_idle;

  // Contexts
  for (genvar c = 0; c < WALKERS; c++) begin : g_context
    hle_walker #(
      .ID    (c),
      .CTX_W (CTX_W)
    ) u_walker (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .epoch           (epoch),
      .load            (load[c]),
      .ho_op           (ho_op),
      .ho_key          (ho_key),
      .ho_xlat         (ho_xlat),
      .ho_bucket       (ho_bucket),
      .ho_slot         (ho_slot),
      .ho_bucket_hit   (ho_bucket_hit),
      .ho_bucket_valid (ho_bucket_valid),
      .ho_head_valid   (ho_head_valid),
      .ho_head_ptr     (ho_head_ptr),
      .idle            (context_idle[c]),
      .nx_req          (nx_req[c]),
      .nx_bank         (nx_bank[c]),
      .nx_row          (nx_row[c]),
      .nx_key          (nx_key[c]),
      .nx_refresh      (nx_refresh[c]),
      .nx_grant        (nx_grant[c]),
      .nr_valid        (nr_valid),
      .nr_tag          (nr_tag),
      .nr_hit          (nr_hit),
      .nr_next_valid   (nr_next_valid),
      .nr_next_ptr     (nr_next_ptr),
      .nr_xlat         (nr_xlat),
      .nr_age          (nr_age),
      .ub_req          (ub_req[c]),
      .ub_bank         (ub_bank[c]),
      .ub_op           (ub_op[c]),
      .ub_row          (ub_row[c]),
      .ub_key_word     (ub_key_word[c]),
      .ub_res_word     (ub_res_word[c]),
      .ub_next_valid   (ub_next_valid[c]),
      .ub_next_ptr     (ub_next_ptr[c]),
      .ub_node         (ub_node[c]),
      .ub_ack          (ub_ack[c]),
      .alloc_req       (alloc_req[c]),
      .alloc_grant     (alloc_grant[c]),
      .alloc_ok        (alloc_ok),
      .alloc_ptr       (alloc_ptr),
      .free_req        (free_req[c]),
      .free_ptr        (free_ptr[c]),
      .free_ack        (free_ack[c]),
      .cw_req          (done_req[c]),
      .cw_slot         (done_slot[c]),
      .cw_status       (done_status[c]),
      .cw_nodes        (done_nodes[c]),
      .cw_data         (done_data[c]),
      .cw_grant        (done_grant[c])
    );
  end

  // Grant completion ports
  // Port 0 takes the lowest requesting context and port 1 the highest, so two completions leave per cycle.
  assign done_low = done_req & (~done_req + 1'b1);

  always_comb begin
    for (int c = 0; c < WALKERS; c++) begin
      done_reversed[c] = done_req[WALKERS-1-c];
    end
  end

  assign done_reversed_low = done_reversed & (~done_reversed + 1'b1);

  always_comb begin
    for (int c = 0; c < WALKERS; c++) begin
      done_high[c] = done_reversed_low[WALKERS-1-c];
    end
  end

  assign port_grant[0] = done_low;
  assign port_grant[1] = done_high & ~done_low;
  assign done_grant = port_grant[0] | port_grant[1];

  // Select completion fields
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      cw_valid[p] = |port_grant[p];
      cw_slot[p] = '0;
      cw_status[p] = '0;
      cw_nodes[p] = '0;
      cw_data[p] = '0;
      for (int c = 0; c < WALKERS; c++) begin
        if (port_grant[p][c]) begin
          cw_slot[p] = cw_slot[p] | done_slot[c];
          cw_status[p] = cw_status[p] | done_status[c];
          cw_nodes[p] = cw_nodes[p] | done_nodes[c];
          cw_data[p] = cw_data[p] | done_data[c];
        end
      end
    end
  end

endmodule

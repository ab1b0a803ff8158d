// Lookup core

module hle_core
  import hle_pkg::*;
#(
  parameter int WALKERS = 16
)
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Request FIFO
  input  logic                  rq_valid,
  input  logic [CORE_REQ_W-1:0] rq_data,
  output logic                  rq_pop,

  // Response FIFO
  output logic                  rs_push,
  output logic [CORE_RSP_W-1:0] rs_data,
  input  logic                  rs_full,

  // Reset handshake
  input  logic                  stop_intake,
  output logic                  core_idle,
  output logic                  init_done
);

  localparam int CTX_W = 5;

  // Front end
  logic                         fe_valid;
  logic                         fe_ready;
  logic [2:0]                   fe_op;
  logic [KEY_W-1:0]             fe_key;
  logic [XLAT_W-1:0]            fe_xlat;
  logic [BUCKET_W-1:0]          fe_bucket;
  logic                         fe_idle;
  logic                         cfg_done;
  logic [AGE_W-1:0]             epoch;

  // Init sequence
  logic                         init_start;
  logic                         init_valid;
  logic [ROW_W-1:0]             init_row;
  logic                         init_busy;
  logic                         list_start;
  logic [3:0]                   list_busy;

  // Counters
  logic [3:0]                   count_index;
  logic [COUNT_W-1:0]           count_value;
  logic                         stall;
  logic                         release_valid;
  logic [2:0]                   release_op;
  logic [2:0]                   release_status;
  logic [7:0]                   release_nodes;

  // Dispatch
  logic                         dispatch_idle;
  logic                         alloc_valid;
  logic [SLOT_W-1:0]            alloc_slot;
  logic [2:0]                   alloc_op;
  logic                         rob_full;
  logic                         rob_empty;
  logic                         bw_valid;
  logic [SLOT_W-1:0]            bw_slot;
  logic [2:0]                   bw_status;
  logic [7:0]                   bw_nodes;
  logic [XLAT_W-1:0]            bw_data;
  logic [1:0]                   cw_valid;
  logic [1:0][SLOT_W-1:0]       cw_slot;
  logic [1:0][2:0]              cw_status;
  logic [1:0][7:0]              cw_nodes;
  logic [1:0][XLAT_W-1:0]       cw_data;

  // Handoff
  logic                         ho_valid;
  logic [2:0]                   ho_op;
  logic [KEY_W-1:0]             ho_key;
  logic [XLAT_W-1:0]            ho_xlat;
  logic [BUCKET_W-1:0]          ho_bucket;
  logic [SLOT_W-1:0]            ho_slot;
  logic                         ho_bucket_hit;
  logic                         ho_bucket_valid;
  logic                         ho_head_valid;
  logic [NODE_W-1:0]            ho_head_ptr;
  logic [CTX_W:0]               free_contexts;
  logic                         pool_idle;

  // Bank read ports, B0..B3 then N0..N3
  logic [7:0]                   rd_valid;
  logic [7:0]                   rd_ready;
  logic [7:0][ROW_W-1:0]        rd_row;
  logic [7:0][KEY_W-1:0]        rd_key;
  logic [7:0]                   rd_refresh;
  logic [7:0][CTX_W-1:0]        rd_tag;

  // Bank responses
  logic [7:0]                   rsp_valid;
  logic [7:0][CTX_W-1:0]        rsp_tag;
  logic [7:0]                   rsp_hit;
  logic [3:0]                   rsp_entry_valid;
  logic [7:0]                   rsp_next_valid;
  logic [7:0][NODE_W-1:0]       rsp_next_ptr;
  logic [7:0][XLAT_W-1:0]       rsp_xlat;
  logic [7:0][AGE_W-1:0]        rsp_age;

  // Bank update ports
  logic [7:0]                   up_valid;
  logic [7:0]                   up_ready;
  logic [2:0]                   up_op;
  logic [ROW_W-1:0]             up_row;
  logic [KEY_WORD_W-1:0]        up_key_word;
  logic [RES_WORD_W-1:0]        up_res_word;
  logic                         up_next_valid;
  logic [NODE_W-1:0]            up_next_ptr;
  logic [7:0]                   up_done;
  logic [7:0][KEY_WORD_W-1:0]   up_rkey_word;
  logic [7:0][RES_WORD_W-1:0]   up_rres_word;

  // Node crossbar
  logic [WALKERS-1:0]                 nx_req;
  logic [WALKERS-1:0][1:0]            nx_bank;
  logic [WALKERS-1:0][ROW_W-1:0]      nx_row;
  logic [WALKERS-1:0][KEY_W-1:0]      nx_key;
  logic [WALKERS-1:0]                 nx_refresh;
  logic [WALKERS-1:0]                 nx_grant;

  // Update bus
  logic [WALKERS-1:0]                 ub_req;
  logic [WALKERS-1:0][2:0]            ub_bank;
  logic [WALKERS-1:0][2:0]            ub_op;
  logic [WALKERS-1:0][ROW_W-1:0]      ub_row;
  logic [WALKERS-1:0][KEY_WORD_W-1:0] ub_key_word;
  logic [WALKERS-1:0][RES_WORD_W-1:0] ub_res_word;
  logic [WALKERS-1:0]                 ub_next_valid;
  logic [WALKERS-1:0][NODE_W-1:0]     ub_next_ptr;
  logic [WALKERS-1:0][NODE_W-1:0]     ub_node;
  logic [WALKERS-1:0]                 ub_ack;

  // Node allocation
  logic [WALKERS-1:0]                 alloc_req;
  logic [WALKERS-1:0]                 alloc_grant;
  logic                               alloc_ok;
  logic [NODE_W-1:0]                  alloc_ptr;
  logic [WALKERS-1:0]                 free_req;
  logic [WALKERS-1:0][NODE_W-1:0]     free_ptr;
  logic [WALKERS-1:0]                 free_ack;
  logic [NODE_W:0]                    free_count;
  logic [3:0]                         list_ready;
  logic [3:0]                         list_pop;
  logic [3:0][ROW_W-1:0]              list_row;
  logic [3:0]                         list_push;
  logic [3:0][ROW_W-1:0]              list_push_row;
  logic [3:0][8:0]                    list_count;

  // Front end
  hle_front_end u_front_end (
    .clk         (clk),
    .rst         (rst),
    .rq_valid    (rq_valid),
    .rq_data     (rq_data),
    .rq_pop      (rq_pop),
    .stop_intake (stop_intake),
    .fe_valid    (fe_valid),
    .fe_ready    (fe_ready),
    .fe_op       (fe_op),
    .fe_key      (fe_key),
    .fe_xlat     (fe_xlat),
    .fe_bucket   (fe_bucket),
    .cfg_done    (cfg_done),
    .init_busy   (init_busy),
    .init_start  (init_start),
    .epoch       (epoch),
    .idle        (fe_idle)
  );

  // Table init
  hle_init_seq u_init_seq (
    .clk        (clk),
    .rst        (rst),
    .start      (init_start),
    .init_valid (init_valid),
    .init_row   (init_row),
    .list_start (list_start),
    .list_busy  (|list_busy),
    .busy       (init_busy),
    .done       (init_done)
  );

  // Counters
  hle_counters u_counters (
    .clk            (clk),
    .rst            (rst),
    .release_valid  (release_valid),
    .release_op     (release_op),
    .release_status (release_status),
    .release_nodes  (release_nodes),
    .stall          (stall),
    .read_index     (count_index),
    .read_value     (count_value)
  );

  // Dispatch and bucket pipeline
  hle_dispatch #(
    .WALKERS (WALKERS),
    .CTX_W   (CTX_W)
  ) u_dispatch (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .fe_valid        (fe_valid),
    .fe_ready        (fe_ready),
    .fe_op           (fe_op),
    .fe_key          (fe_key),
    .fe_xlat         (fe_xlat),
    .fe_bucket       (fe_bucket),
    .cfg_done        (cfg_done),
    .count_index     (count_index),
    .count_value     (count_value),
    .stall           (stall),
    .free_count      (free_count),
    .free_contexts   (free_contexts),
    .rd_valid        (rd_valid[3:0]),
    .rd_ready        (rd_ready[3:0]),
    .rd_row          (rd_row[0]),
    .rd_key          (rd_key[0]),
    .rd_refresh      (rd_refresh[0]),
    .rd_tag          (rd_tag[0]),
    .rsp_valid       (rsp_valid[3:0]),
    .rsp_tag         (rsp_tag[3:0]),
    .rsp_hit         (rsp_hit[3:0]),
    .rsp_entry_valid (rsp_entry_valid[3:0]),
    .rsp_next_valid  (rsp_next_valid[3:0]),
    .rsp_next_ptr    (rsp_next_ptr[3:0]),
    .rsp_xlat        (rsp_xlat[3:0]),
    .rsp_age         (rsp_age[3:0]),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .alloc_op        (alloc_op),
    .rob_full        (rob_full),
    .rob_empty       (rob_empty),
    .bw_valid        (bw_valid),
    .bw_slot         (bw_slot),
    .bw_status       (bw_status),
    .bw_nodes        (bw_nodes),
    .bw_data         (bw_data),
    .cw_valid        (cw_valid),
    .cw_slot         (cw_slot),
    .ho_valid        (ho_valid),
    .ho_op           (ho_op),
    .ho_key          (ho_key),
    .ho_xlat         (ho_xlat),
    .ho_bucket       (ho_bucket),
    .ho_slot         (ho_slot),
    .ho_bucket_hit   (ho_bucket_hit),
    .ho_bucket_valid (ho_bucket_valid),
    .ho_head_valid   (ho_head_valid),
    .ho_head_ptr     (ho_head_ptr),
    .idle            (dispatch_idle)
  );

  // Share the bucket read fields
  for (genvar b = 1; b < 4; b++) begin : g_bucket_read
    assign rd_row[b] = rd_row[0];
    assign rd_key[b] = rd_key[0];
    assign rd_refresh[b] = rd_refresh[0];
    assign rd_tag[b] = rd_tag[0];
  end

  // Bucket banks
  for (genvar b = 0; b < 4; b++) begin : g_bucket_bank
    hle_bank #(
      .TAG_BITS (CTX_W)
    ) u_bank (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .epoch           (epoch),
      .init_valid      (init_valid),
      .init_row        (init_row),
      .rd_valid        (rd_valid[b]),
      .rd_ready        (rd_ready[b]),
      .rd_row          (rd_row[b]),
      .rd_key          (rd_key[b]),
      .rd_refresh      (rd_refresh[b]),
      .rd_tag          (rd_tag[b]),
      .rsp_valid       (rsp_valid[b]),
      .rsp_tag         (rsp_tag[b]),
      .rsp_hit         (rsp_hit[b]),
      .rsp_entry_valid (rsp_entry_valid[b]),
      .rsp_next_valid  (rsp_next_valid[b]),
      .rsp_next_ptr    (rsp_next_ptr[b]),
      .rsp_xlat        (rsp_xlat[b]),
      .rsp_age         (rsp_age[b]),
      .up_valid        (up_valid[b]),
      .up_ready        (up_ready[b]),
      .up_op           (up_op),
      .up_row          (up_row),
      .up_key_word     (up_key_word),
      .up_res_word     (up_res_word),
      .up_next_valid   (up_next_valid),
      .up_next_ptr     (up_next_ptr),
      .up_done         (up_done[b]),
      .up_rkey_word    (up_rkey_word[b]),
      .up_rres_word    (up_rres_word[b])
    );
  end

  // Node banks
  for (genvar b = 4; b < 8; b++) begin : g_node_bank
    hle_bank #(
      .TAG_BITS (CTX_W)
    ) u_bank (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .epoch           (epoch),
      .init_valid      (init_valid),
      .init_row        (init_row),
      .rd_valid        (rd_valid[b]),
      .rd_ready        (rd_ready[b]),
      .rd_row          (rd_row[b]),
      .rd_key          (rd_key[b]),
      .rd_refresh      (rd_refresh[b]),
      .rd_tag          (rd_tag[b]),
      .rsp_valid       (rsp_valid[b]),
      .rsp_tag         (rsp_tag[b]),
      .rsp_hit         (rsp_hit[b]),
      .rsp_entry_valid (),
      .rsp_next_valid  (rsp_next_valid[b]),
      .rsp_next_ptr    (rsp_next_ptr[b]),
      .rsp_xlat        (rsp_xlat[b]),
      .rsp_age         (rsp_age[b]),
      .up_valid        (up_valid[b]),
      .up_ready        (up_ready[b]),
      .up_op           (up_op),
      .up_row          (up_row),
      .up_key_word     (up_key_word),
      .up_res_word     (up_res_word),
      .up_next_valid   (up_next_valid),
      .up_next_ptr     (up_next_ptr),
      .up_done         (up_done[b]),
      .up_rkey_word    (up_rkey_word[b]),
      .up_rres_word    (up_rres_word[b])
    );
  end

  // Node crossbar
  hle_node_xbar #(
    .WALKERS (WALKERS),
    .CTX_W   (CTX_W)
  ) u_node_xbar (
    .clk        (clk),
    .rst        (rst),
    .nx_req     (nx_req),
    .nx_bank    (nx_bank),
    .nx_row     (nx_row),
    .nx_key     (nx_key),
    .nx_refresh (nx_refresh),
    .nx_grant   (nx_grant),
    .rd_valid   (rd_valid[7:4]),
    .rd_ready   (rd_ready[7:4]),
    .rd_row     (rd_row[7:4]),
    .rd_key     (rd_key[7:4]),
    .rd_refresh (rd_refresh[7:4]),
    .rd_tag     (rd_tag[7:4]),
    .node_read  ()
  );

  // Update bus
  hle_update_bus #(
    .WALKERS (WALKERS)
  ) u_update_bus (
    .clk           (clk),
    .rst           (rst),
    .ub_req        (ub_req),
    .ub_bank       (ub_bank),
    .ub_op         (ub_op),
    .ub_row        (ub_row),
    .ub_key_word   (ub_key_word),
    .ub_res_word   (ub_res_word),
    .ub_next_valid (ub_next_valid),
    .ub_next_ptr   (ub_next_ptr),
    .ub_node       (ub_node),
    .ub_ack        (ub_ack),
    .up_valid      (up_valid),
    .up_ready      (up_ready),
    .up_op         (up_op),
    .up_row        (up_row),
    .up_key_word   (up_key_word),
    .up_res_word   (up_res_word),
    .up_next_valid (up_next_valid),
    .up_next_ptr   (up_next_ptr),
    .up_done       (up_done),
    .up_rkey_word  (up_rkey_word),
    .up_rres_word  (up_rres_word)
  );

  // Free lists
  for (genvar b = 0; b < 4; b++) begin : g_free_list
    hle_free_list u_free_list (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .init_start (list_start),
      .init_busy  (list_busy[b]),
      .pop_ready  (list_ready[b]),
      .pop        (list_pop[b]),
      .pop_row    (list_row[b]),
      .push       (list_push[b]),
      .push_row   (list_push_row[b]),
      .count      (list_count[b])
    );
  end

  // Node allocation
  hle_node_alloc #(
    .WALKERS (WALKERS)
  ) u_node_alloc (
    .clk           (clk),
    .rst           (rst),
    .alloc_req     (alloc_req),
    .alloc_grant   (alloc_grant),
    .alloc_ok      (alloc_ok),
    .alloc_ptr     (alloc_ptr),
    .free_req      (free_req),
    .free_ptr      (free_ptr),
    .free_ack      (free_ack),
    .free_count    (free_count),
    .list_ready    (list_ready),
    .list_pop      (list_pop),
    .list_row      (list_row),
    .list_push     (list_push),
    .list_push_row (list_push_row),
    .list_count    (list_count)
  );

  // Walker pool
  hle_walker_pool #(
    .WALKERS (WALKERS),
    .CTX_W   (CTX_W)
  ) u_walker_pool (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .epoch           (epoch),
    .ho_valid        (ho_valid),
    .ho_op           (ho_op),
    .ho_key          (ho_key),
    .ho_xlat         (ho_xlat),
    .ho_bucket       (ho_bucket),
    .ho_slot         (ho_slot),
    .ho_bucket_hit   (ho_bucket_hit),
    .ho_bucket_valid (ho_bucket_valid),
    .ho_head_valid   (ho_head_valid),
    .ho_head_ptr     (ho_head_ptr),
    .free_contexts   (free_contexts),
    .idle            (pool_idle),
    .nx_req          (nx_req),
    .nx_bank         (nx_bank),
    .nx_row          (nx_row),
    .nx_key          (nx_key),
    .nx_refresh      (nx_refresh),
    .nx_grant        (nx_grant),
    .nr_valid        (rsp_valid[7:4]),
    .nr_tag          (rsp_tag[7:4]),
    .nr_hit          (rsp_hit[7:4]),
    .nr_next_valid   (rsp_next_valid[7:4]),
    .nr_next_ptr     (rsp_next_ptr[7:4]),
    .nr_xlat         (rsp_xlat[7:4]),
    .nr_age          (rsp_age[7:4]),
    .ub_req          (ub_req),
    .ub_bank         (ub_bank),
    .ub_op           (ub_op),
    .ub_row          (ub_row),
    .ub_key_word     (ub_key_word),
    .ub_res_word     (ub_res_word),
    .ub_next_valid   (ub_next_valid),
    .ub_next_ptr     (ub_next_ptr),
    .ub_node         (ub_node),
    .ub_ack          (ub_ack),
    .alloc_req       (alloc_req),
    .alloc_grant     (alloc_grant),
    .alloc_ok        (alloc_ok),
    .alloc_ptr       (alloc_ptr),
    .free_req        (free_req),
    .free_ptr        (free_ptr),
    .free_ack        (free_ack),
    .cw_valid        (cw_valid),
    .cw_slot         (cw_slot),
    .cw_status       (cw_status),
    .cw_nodes        (cw_nodes),
    .cw_data         (cw_data)
  );

  // Reorder buffer
  hle_reorder_buffer u_reorder_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_op       (alloc_op),
    .full           (rob_full),
    .empty          (rob_empty),
    .bw_valid       (bw_valid),
    .bw_slot        (bw_slot),
    .bw_status      (bw_status),
    .bw_nodes       (bw_nodes),
    .bw_data        (bw_data),
    .cw_valid       (cw_valid),
    .cw_slot        (cw_slot),
    .cw_status      (cw_status),
    .cw_nodes       (cw_nodes),
    .cw_data        (cw_data),
    .hold           (init_busy),
    .rs_push        (rs_push),
    .rs_data        (rs_data),
    .rs_full        (rs_full),
    .release_valid  (release_valid),
    .release_op     (release_op),
    .release_status (release_status),
    .release_nodes  (release_nodes)
  );

  // Report idle to the packet side
  always_ff @(posedge clk) begin
    if (rst) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= fe_idle && dispatch_idle && pool_idle && rob_empty && !init_busy;
    end
  end

endmodule

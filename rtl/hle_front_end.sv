// Request front end

module hle_front_end
  import hle_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Request FIFO
  input  logic                  rq_valid,
  input  logic [CORE_REQ_W-1:0] rq_data,
  output logic                  rq_pop,
  input  logic                  stop_intake,

  // Dispatch
  output logic                  fe_valid,
  input  logic                  fe_ready,
  output logic [2:0]            fe_op,
  output logic [KEY_W-1:0]      fe_key,
  output logic [XLAT_W-1:0]     fe_xlat,
  output logic [BUCKET_W-1:0]   fe_bucket,
  input  logic                  cfg_done,

  // Table init
  input  logic                  init_busy,
  output logic                  init_start,

  // Age epoch
  output logic [AGE_W-1:0]      epoch,

  output logic                  idle
);

  // Popped request
  logic              pop_valid;
  logic [2:0]        pop_op;
  logic [KEY_W-1:0]  pop_key;
  logic [XLAT_W-1:0] pop_xlat;
  logic              advance;

  // Configuration
  logic [BUCKET_W-1:0] seed_bucket;
  logic [31:0]       age_tick;
  logic [31:0]       tick_count;
  logic [31:0]       tick_next;
  logic              tick_last;
  logic              cfg_hold;
  logic              cfg_issued;
  logic              cfg_write;
  logic [BUCKET_W-1:0] hash_bucket;

  // Move a request into the hash stage
  // A configuration write in flight blocks this move, so every later request is hashed with the new seed.
  assign advance = pop_valid && !cfg_hold && !init_busy && (!fe_valid || fe_ready);
  assign rq_pop = rq_valid && !stop_intake && (!pop_valid || advance);

  // Capture popped request
  always_ff @(posedge clk) begin
    if (rst) begin
      pop_valid <= 1'b0;
    end else if (rq_pop) begin
      pop_valid <= 1'b1;
    end else if (advance) begin
      pop_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rq_pop) begin
      pop_op <= rq_data[CORE_REQ_W-1 -: 3];
      pop_xlat <= rq_data[KEY_W +: XLAT_W];
      pop_key <= rq_data[KEY_W-1:0];
    end
  end

  // Hash the key
  // The CRC is linear, so each bucket bit is a balanced XOR of fixed key bits and the seed's own part,
  // which is computed once when HASH_SEED is written. The bit-serial form maps to a chain far longer than a cycle.
  for (genvar j = 0; j < BUCKET_W; j++) begin : g_hash
    localparam logic [KEY_W-1:0] KeyMask = crc_key_mask(j);
    localparam logic [31:0] SeedMask = crc_seed_mask(j);
    localparam logic SeedReset = ^(HASH_SEED_RESET & SeedMask);

    assign hash_bucket[j] = ^(pop_key & KeyMask) ^ seed_bucket[j];

    always_ff @(posedge clk) begin
      if (rst) begin
        seed_bucket[j] <= SeedReset;
      end else if (cfg_write && fe_key[7:0] == CFG_HASH_SEED) begin
        seed_bucket[j] <= ^(fe_xlat[31:0] & SeedMask);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fe_valid <= 1'b0;
    end else if (advance) begin
      fe_valid <= 1'b1;
    end else if (fe_ready) begin
      fe_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fe_op <= pop_op;
      fe_key <= pop_key;
      fe_xlat <= pop_xlat;
      fe_bucket <= hash_bucket;
    end
  end

  // Track configuration write
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_hold <= 1'b0;
    end else if (advance && pop_op == OP_CFG_WRITE) begin
      cfg_hold <= 1'b1;
    end else if (cfg_issued && cfg_done) begin
      cfg_hold <= 1'b0;
    end
  end

  assign cfg_write = fe_valid && fe_ready && fe_op == OP_CFG_WRITE;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_issued <= 1'b0;
    end else if (cfg_write) begin
      cfg_issued <= 1'b1;
    end else if (cfg_done) begin
      cfg_issued <= 1'b0;
    end
  end

  // Write configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      age_tick <= AGE_TICK_RESET;
    end else if (cfg_write && fe_key[7:0] == CFG_AGE_TICK) begin
      age_tick <= fe_xlat[31:0];
    end
  end

  assign init_start = cfg_write && (fe_key[7:0] == CFG_HASH_SEED || fe_key[7:0] == CFG_TABLE_CLEAR);

  // Advance the age epoch
  // tick_last marks the last cycle of an epoch and is computed a cycle ahead, so the 32-bit count
  // compare and the epoch increment never share a cycle.
  assign tick_next = tick_count + 32'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= 32'd0;
      tick_last <= 1'b0;
      epoch <= '0;
    end else if (cfg_write && fe_key[7:0] == CFG_AGE_TICK) begin
      tick_count <= 32'd0;
      tick_last <= fe_xlat[31:0] == 32'd1;
    end else if (age_tick != 32'd0) begin
      if (tick_last) begin
        tick_count <= 32'd0;
        tick_last <= age_tick == 32'd1;
        epoch <= epoch + 1'b1;
      end else begin
        tick_count <= tick_next;
        tick_last <= tick_count + 32'd2 == age_tick;
      end
    end
  end

  tick_last_in_step: assert property (@(posedge clk) disable iff (rst) age_tick != 32'd0 |-> tick_last == (tick_next == age_tick));

  assign idle = !pop_valid && !fe_valid && !cfg_hold;

endmodule

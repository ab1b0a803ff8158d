// Table bank

module hle_bank
  import hle_pkg::*;
#(
  parameter int TAG_BITS = 5
)
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [AGE_W-1:0]      epoch,

  // Init port
  input  logic                  init_valid,
  input  logic [ROW_W-1:0]      init_row,

  // Read port
  input  logic                  rd_valid,
  output logic                  rd_ready,
  input  logic [ROW_W-1:0]      rd_row,
  input  logic [KEY_W-1:0]      rd_key,
  input  logic                  rd_refresh,
  input  logic [TAG_BITS-1:0]   rd_tag,

  // Read response
  output logic                  rsp_valid,
  output logic [TAG_BITS-1:0]   rsp_tag,
  output logic                  rsp_hit,
  output logic                  rsp_entry_valid,
  output logic                  rsp_next_valid,
  output logic [NODE_W-1:0]     rsp_next_ptr,
  output logic [XLAT_W-1:0]     rsp_xlat,
  output logic [AGE_W-1:0]      rsp_age,

  // Update port
  input  logic                  up_valid,
  output logic                  up_ready,
  input  logic [2:0]            up_op,
  input  logic [ROW_W-1:0]      up_row,
  input  logic [KEY_WORD_W-1:0] up_key_word,
  input  logic [RES_WORD_W-1:0] up_res_word,
  input  logic                  up_next_valid,
  input  logic [NODE_W-1:0]     up_next_ptr,
  output logic                  up_done,
  output logic [KEY_WORD_W-1:0] up_rkey_word,
  output logic [RES_WORD_W-1:0] up_rres_word
);

  // Update operations
  localparam logic [2:0] UP_WRITE    = 3'd0;
  localparam logic [2:0] UP_SET_NEXT = 3'd1;
  localparam logic [2:0] UP_CLEAR    = 3'd2;

  // Access held in the MEM and CMP stages
  typedef enum logic [2:0] {
    ACCESS_NONE     = 3'd0,
    ACCESS_READ     = 3'd1,
    ACCESS_SET_NEXT = 3'd2,
    ACCESS_CLEAR    = 3'd3,
    ACCESS_FETCH    = 3'd4,
    ACCESS_UPDATE   = 3'd5,
    ACCESS_LOCAL    = 3'd6
  } access_e;

  // Next access
  access_e                 next_access;
  logic                    next_key_ce;
  logic                    next_key_we;
  logic                    next_result_ce;
  logic                    next_result_we;
  logic [ROW_W-1:0]        next_row;
  logic [KEY_WORD_W-1:0]   next_key_data;
  logic [RES_WORD_W-1:0]   next_result_data;
  logic [TAG_BITS-1:0]     next_tag;
  logic                    next_refresh;
  logic                    read_take;
  logic                    update_take;
  logic                    request_load;
  logic                    request_enable;
  logic                    request_gclk;

  // Request register, MEM stage
  access_e                 mem_access;
  logic                    key_ce;
  logic                    key_we;
  logic                    result_ce;
  logic                    result_we;
  logic [ROW_W-1:0]        mem_row;
  logic [KEY_WORD_W-1:0]   key_wdata;
  logic [RES_WORD_W-1:0]   result_wdata;
  logic [TAG_BITS-1:0]     mem_tag;
  logic                    mem_refresh;
  logic                    mem_modify;

  // Compare stage
  access_e                 cmp_access;
  logic                    compare_enable;
  logic                    compare_gclk;
  logic [ROW_W-1:0]        cmp_row;
  logic [KEY_W-1:0]        cmp_key;
  logic [TAG_BITS-1:0]     cmp_tag;
  logic                    cmp_refresh;
  logic                    cmp_modify;
  logic [KEY_WORD_W-1:0]   key_rdata;
  logic [RES_WORD_W-1:0]   result_rdata;
  logic                    entry_valid;
  logic                    key_match;
  logic                    hit;
  logic                    age_stale;
  logic                    writeback_start;
  logic [KEY_WORD_W-1:0]   modified_word;

  // Response stage
  logic                    response_enable;
  logic                    response_gclk;
  logic [ROW_W-1:0]        rsp_row;
  logic                    writeback_pending;
  logic                    slot_free;

  // Accept an access
  // An update may take the slot only when it is not blocked, so a blocked update leaves the slot to a read.
  assign mem_modify = mem_access == ACCESS_SET_NEXT || mem_access == ACCESS_CLEAR;
  assign cmp_modify = cmp_access == ACCESS_SET_NEXT || cmp_access == ACCESS_CLEAR;
  assign slot_free = !writeback_pending && !cmp_modify;
  assign up_ready = slot_free && !mem_modify;
  assign rd_ready = slot_free && !(up_valid && !mem_modify);
  assign update_take = up_valid && up_ready;
  assign read_take = rd_valid && rd_ready;

  // Choose the next access
  always_comb begin
    next_access = ACCESS_NONE;
    next_key_ce = 1'b0;
    next_key_we = 1'b0;
    next_result_ce = 1'b0;
    next_result_we = 1'b0;
    next_row = rd_row;
    next_key_data = {{(KEY_WORD_W - KEY_W){1'b0}}, rd_key};
    next_result_data = {epoch, rsp_xlat};
    next_tag = rd_tag;
    next_refresh = rd_refresh;
    if (init_valid) begin
      next_access = ACCESS_LOCAL;
      next_key_ce = 1'b1;
      next_key_we = 1'b1;
      next_row = init_row;
      next_key_data = '0;
    end else if (cmp_modify) begin
      next_access = ACCESS_UPDATE;
      next_key_ce = 1'b1;
      next_key_we = 1'b1;
      next_row = cmp_row;
      next_key_data = modified_word;
      next_tag = cmp_tag;
    end else if (writeback_pending) begin
      next_access = ACCESS_LOCAL;
      next_result_ce = 1'b1;
      next_result_we = 1'b1;
      next_row = rsp_row;
    end else if (update_take) begin
      next_key_ce = 1'b1;
      next_row = up_row;
      case (up_op)
        UP_WRITE: begin
          next_access = ACCESS_UPDATE;
          next_key_we = 1'b1;
          next_result_ce = 1'b1;
          next_result_we = 1'b1;
          next_key_data = up_key_word;
          next_result_data = up_res_word;
        end
        UP_SET_NEXT: begin
          next_access = ACCESS_SET_NEXT;
          next_key_data = {{(KEY_WORD_W - NODE_W - 1){1'b0}}, up_next_valid, up_next_ptr};
        end
        UP_CLEAR: begin
          next_access = ACCESS_CLEAR;
        end
        default: begin
          next_access = ACCESS_FETCH;
          next_result_ce = 1'b1;
        end
      endcase
    end else if (read_take) begin
      next_access = ACCESS_READ;
      next_key_ce = 1'b1;
      next_result_ce = 1'b1;
    end
  end

  assign request_load = next_access != ACCESS_NONE;

  // Load the macro enables
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_access <= ACCESS_NONE;
      key_ce <= 1'b0;
      key_we <= 1'b0;
      result_ce <= 1'b0;
      result_we <= 1'b0;
    end else begin
      mem_access <= next_access;
      key_ce <= next_key_ce;
      key_we <= next_key_we;
      result_ce <= next_result_ce;
      result_we <= next_result_we;
    end
  end

  // Load the macro address and data
  // A read carries its compare key in the idle write data bits, and a pointer rewrite carries the new chain fields there.
  // Data registers have no reset value, because every use of them is qualified by a reset access code.
  // Their gate still opens in reset, as for every gated register.
  assign request_enable = request_load || rst;

  hle_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gclk        (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    mem_row <= next_row;
    key_wdata <= next_key_data;
    result_wdata <= next_result_data;
    mem_tag <= next_tag;
    mem_refresh <= next_refresh;
  end

  // Key and result macros
  hle_sram_key u_key_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (key_ce),
    .we          (key_we),
    .addr        (mem_row),
    .wdata       (key_wdata),
    .rdata       (key_rdata)
  );

  hle_sram_result u_result_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (result_ce),
    .we          (result_we),
    .addr        (mem_row),
    .wdata       (result_wdata),
    .rdata       (result_rdata)
  );

  // Follow the access into CMP
  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_access <= ACCESS_NONE;
    end else begin
      cmp_access <= mem_access;
    end
  end

  assign compare_enable = mem_access != ACCESS_NONE || rst;

  hle_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_enable),
    .test_enable (scan_en),
    .gclk        (compare_gclk)
  );

  always_ff @(posedge compare_gclk) begin
    cmp_row <= mem_row;
    cmp_key <= key_wdata[KEY_W-1:0];
    cmp_tag <= mem_tag;
    cmp_refresh <= mem_refresh;
  end

  // Compare the stored key
  assign entry_valid = key_rdata[KW_VALID];
  assign key_match = key_rdata[KEY_W-1:0] == cmp_key;
  assign hit = entry_valid && key_match;
  assign age_stale = result_rdata[RES_WORD_W-1 -: AGE_W] != epoch;
  assign writeback_start = cmp_access == ACCESS_READ && cmp_refresh && hit && age_stale;

  // Modify the key word for a pointer rewrite
  always_comb begin
    modified_word = key_rdata;
    if (cmp_access == ACCESS_CLEAR) begin
      modified_word[KW_VALID] = 1'b0;
    end else begin
      modified_word[KW_NEXT_VALID] = cmp_key[NODE_W];
      modified_word[KW_NEXT_HI:KW_NEXT_LO] = cmp_key[NODE_W-1:0];
    end
  end

  // Register the read response
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= cmp_access == ACCESS_READ;
    end
  end

  // Hold response data for a deferred age write-back
  // The data registers load only on reads, so after a pointer rewrite wins the slot the translation and row are still here.
  assign response_enable = cmp_access == ACCESS_READ || rst;

  hle_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gclk        (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    rsp_tag <= cmp_tag;
    rsp_hit <= hit;
    rsp_entry_valid <= entry_valid;
    rsp_next_valid <= key_rdata[KW_NEXT_VALID];
    rsp_next_ptr <= key_rdata[KW_NEXT_HI:KW_NEXT_LO];
    rsp_xlat <= result_rdata[XLAT_W-1:0];
    rsp_age <= result_rdata[RES_WORD_W-1 -: AGE_W];
    rsp_row <= cmp_row;
  end

  // Track the age write-back
  // It waits one more cycle when a pointer rewrite reaches CMP at the same time, and init drops it.
  always_ff @(posedge clk) begin
    if (rst || init_valid) begin
      writeback_pending <= 1'b0;
    end else if (writeback_start) begin
      writeback_pending <= 1'b1;
    end else if (!cmp_modify) begin
      writeback_pending <= 1'b0;
    end
  end

  // Report updates
  assign up_done = cmp_access == ACCESS_UPDATE || cmp_access == ACCESS_FETCH;
  assign up_rkey_word = key_rdata;
  assign up_rres_word = result_rdata;

  // Init runs alone
  init_alone: assert property (@(posedge clk) disable iff (rst) init_valid |-> !rd_valid && !up_valid);

endmodule

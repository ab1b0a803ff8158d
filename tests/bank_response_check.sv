// Bank with valid-qualified response data

module bank_response_check
  import hle_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [AGE_W-1:0]      epoch,
  input  logic                  init_valid,
  input  logic [ROW_W-1:0]      init_row,
  input  logic                  rd_valid,
  output logic                  rd_ready,
  input  logic [ROW_W-1:0]      rd_row,
  input  logic [KEY_W-1:0]      rd_key,
  input  logic                  rd_refresh,
  input  logic [4:0]            rd_tag,
  output logic                  rsp_valid,
  output logic [4:0]            rsp_tag,
  output logic                  rsp_hit,
  output logic                  rsp_entry_valid,
  output logic                  rsp_next_valid,
  output logic [NODE_W-1:0]     rsp_next_ptr,
  output logic [XLAT_W-1:0]     rsp_xlat,
  output logic [AGE_W-1:0]      rsp_age,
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

  logic [4:0]        raw_tag;
  logic              raw_hit;
  logic              raw_entry_valid;
  logic              raw_next_valid;
  logic [NODE_W-1:0] raw_next_ptr;
  logic [XLAT_W-1:0] raw_xlat;
  logic [AGE_W-1:0]  raw_age;

  hle_bank #(.TAG_BITS(5)) u_bank (
    .clk, .rst, .scan_en, .epoch, .init_valid, .init_row, .rd_valid, .rd_ready, .rd_row, .rd_key, .rd_refresh, .rd_tag,
    .rsp_valid, .rsp_tag(raw_tag), .rsp_hit(raw_hit), .rsp_entry_valid(raw_entry_valid), .rsp_next_valid(raw_next_valid),
    .rsp_next_ptr(raw_next_ptr), .rsp_xlat(raw_xlat), .rsp_age(raw_age),
    .up_valid, .up_ready, .up_op, .up_row, .up_key_word, .up_res_word, .up_next_valid, .up_next_ptr, .up_done,
    .up_rkey_word, .up_rres_word
  );

  // Pass response data only with its valid, as every reader of a bank takes it
  assign rsp_tag = rsp_valid ? raw_tag : '0;
  assign rsp_hit = rsp_valid ? raw_hit : '0;
  assign rsp_entry_valid = rsp_valid ? raw_entry_valid : '0;
  assign rsp_next_valid = rsp_valid ? raw_next_valid : '0;
  assign rsp_next_ptr = rsp_valid ? raw_next_ptr : '0;
  assign rsp_xlat = rsp_valid ? raw_xlat : '0;
  assign rsp_age = rsp_valid ? raw_age : '0;

endmodule

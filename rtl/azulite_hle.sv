// Azulite-HLE session lookup slice

module azulite_hle
  import hle_pkg::*;
(
  // Packet clock domain, west edge
  input  logic              clk_pkt,
  input  logic              rst_pkt_n,
  input  logic              req_valid,
  input  logic [REQ_W-1:0]  req_data,
  output logic              req_ready,
  output logic              resp_valid,
  output logic [RESP_W-1:0] resp_data,
  input  logic              resp_ready,

  // Core clock domain, south edge
  input  logic              clk_core,
  input  logic              rst_core_n,

  // Test, south edge
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [15:0]       scan_in,
  output logic [15:0]       scan_out
);

endmodule

// Table init sequencer

module hle_init_seq
  import hle_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             start,

  // Bank init ports
  output logic             init_valid,
  output logic [ROW_W-1:0] init_row,

  // Free lists
  output logic             list_start,
  input  logic             list_busy,

  output logic             busy,
  output logic             done
);

  logic running;

  // Step through every row
  // A core reset starts the sequence, because the macros power up with random contents.
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b1;
      init_row <= '0;
    end else if (start) begin
      running <= 1'b1;
      init_row <= '0;
    end else if (running) begin
      init_row <= init_row + 1'b1;
      if (init_row == '1) begin
        running <= 1'b0;
      end
    end
  end

  assign init_valid = running;
  assign list_start = running && init_row == '0;
  assign busy = running || list_busy;

  // Report the first completed sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else if (!busy) begin
      done <= 1'b1;
    end
  end

endmodule

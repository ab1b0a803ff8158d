// Statistics counters

module hle_counters
  import hle_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Released response
  input  logic               release_valid,
  input  logic [2:0]         release_op,
  input  logic [2:0]         release_status,
  input  logic [7:0]         release_nodes,

  input  logic               stall,

  // Counter read
  input  logic [3:0]         read_index,
  output logic [COUNT_W-1:0] read_value
);

  logic [NUM_COUNTERS-1:0][COUNT_W-1:0] count;
  logic [NUM_COUNTERS-1:0]              event_hit;
  logic                                 is_lookup;
  logic                                 is_insert;
  logic                                 is_delete;
  logic                                 is_probe;

  // Decode release events
  assign is_lookup = release_valid && release_op == OP_LOOKUP;
  assign is_insert = release_valid && release_op == OP_INSERT;
  assign is_delete = release_valid && release_op == OP_DELETE;
  assign is_probe = release_valid && release_op == OP_PROBE;

  always_comb begin
    event_hit = '0;
    event_hit[int'(CNT_LOOKUPS)] = is_lookup;
    event_hit[int'(CNT_LOOKUP_HITS)] = is_lookup && release_status == ST_OK;
    event_hit[int'(CNT_INSERTS)] = is_insert;
    event_hit[int'(CNT_INSERT_EXISTS)] = is_insert && release_status == ST_EXISTS;
    event_hit[int'(CNT_INSERT_FULL)] = is_insert && release_status == ST_FULL;
    event_hit[int'(CNT_DELETES)] = is_delete;
    event_hit[int'(CNT_DELETE_MISSES)] = is_delete && release_status == ST_MISS;
    event_hit[int'(CNT_PROBES)] = is_probe;
    event_hit[int'(CNT_NODE_READS)] = release_valid;
    event_hit[int'(CNT_STALL_CYCLES)] = stall;
  end

  // Update counters
  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_count
    if (i == int'(CNT_NODE_READS)) begin : g_nodes
      always_ff @(posedge clk) begin
        if (rst) begin
          count[i] <= '0;
        end else if (event_hit[i]) begin
          count[i] <= count[i] + COUNT_W'(release_nodes);
        end
      end
    end else begin : g_single
      always_ff @(posedge clk) begin
        if (rst) begin
          count[i] <= '0;
        end else if (event_hit[i]) begin
          count[i] <= count[i] + 1'b1;
        end
      end
    end
  end

  // Select counter for read
  always_comb begin
    read_value = '0;
    if (read_index < 4'(NUM_COUNTERS)) begin
      read_value = count[read_index];
    end
  end

endmodule

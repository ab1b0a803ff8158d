// Azulite-HLE reference model

package hle_ref_pkg;

  localparam int BUCKETS = 1024;
  localparam int NODES = 1024;
  localparam int COUNTERS = 10;
  localparam int STALL_COUNTER = 9;

  localparam bit [2:0] OP_LOOKUP = 3'd0;
  localparam bit [2:0] OP_INSERT = 3'd1;
  localparam bit [2:0] OP_DELETE = 3'd2;
  localparam bit [2:0] OP_PROBE = 3'd3;
  localparam bit [2:0] OP_CFG_WRITE = 3'd4;
  localparam bit [2:0] OP_CNT_READ = 3'd5;

  localparam bit [2:0] ST_OK = 3'd0;
  localparam bit [2:0] ST_MISS = 3'd1;
  localparam bit [2:0] ST_EXISTS = 3'd2;
  localparam bit [2:0] ST_FULL = 3'd3;
  localparam bit [2:0] ST_BAD_OP = 3'd4;
  localparam bit [2:0] ST_ABORT = 3'd5;
  localparam bit [2:0] ST_LOCKED = 3'd6;

  localparam bit [7:0] CFG_HASH_SEED = 8'd0;
  localparam bit [7:0] CFG_AGE_TICK = 8'd1;
  localparam bit [7:0] CFG_TABLE_CLEAR = 8'd2;
  localparam bit [7:0] CFG_UPDATE_LOCK = 8'd3;

  localparam bit [31:0] SEED_AT_RESET = 32'hFFFF_FFFF;
  localparam bit [31:0] CRC_POLY = 32'hEDB8_8320;

  localparam int CNT_LOOKUPS = 0;
  localparam int CNT_LOOKUP_HITS = 1;
  localparam int CNT_INSERTS = 2;
  localparam int CNT_INSERT_EXISTS = 3;
  localparam int CNT_INSERT_FULL = 4;
  localparam int CNT_DELETES = 5;
  localparam int CNT_DELETE_MISSES = 6;
  localparam int CNT_PROBES = 7;
  localparam int CNT_NODE_READS = 8;

  // Expected response
  typedef struct {
    bit [2:0] status;
    bit [7:0] nodes;
    bit [47:0] data;
    bit age_check;
    longint age_low;
    longint age_high;
    bit stall_count;
  } hle_expect_t;

  // Epoch timeline segment
  typedef struct {
    longint tick;
    longint cycle_low;
    longint cycle_high;
    longint epoch_low;
    longint epoch_high;
  } hle_epoch_span_t;

  function automatic bit [31:0] hle_crc(bit [31:0] seed, bit [103:0] key);
    bit [31:0] crc = seed;
    for (int i = 0; i < 104; i++) begin
      bit feedback = crc[0] ^ key[i];
      crc = crc >> 1;
      if (feedback) crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  function automatic string op_name(bit [2:0] op);
    case (op)
      OP_LOOKUP: return "LOOKUP";
      OP_INSERT: return "INSERT";
      OP_DELETE: return "DELETE";
      OP_PROBE: return "PROBE";
      OP_CFG_WRITE: return "CFG_WRITE";
      OP_CNT_READ: return "CNT_READ";
      default: return $sformatf("OP%0d", op);
    endcase
  endfunction

  function automatic string status_name(bit [2:0] status);
    case (status)
      ST_OK: return "OK";
      ST_MISS: return "MISS";
      ST_EXISTS: return "EXISTS";
      ST_FULL: return "FULL";
      ST_BAD_OP: return "BAD_OP";
      ST_ABORT: return "ABORT";
      ST_LOCKED: return "LOCKED";
      default: return $sformatf("STATUS%0d", status);
    endcase
  endfunction

  // True when some epoch in low..high reads as age in 16 bits
  function automatic bit age_in_range(bit [15:0] age, longint low, longint high);
    longint offset;
    if (high - low >= 65535) return 1;
    offset = (longint'(age) - low) & 64'hFFFF;
    return offset <= high - low;
  endfunction

  // Entries 0..1023 are buckets, 1024..2047 are nodes (pointer plus 1024)
  class hle_ref_model;

    bit [31:0] hash_seed;
    bit update_lock;
    bit [47:0] counter [COUNTERS];

    bit entry_valid [BUCKETS + NODES];
    bit [103:0] entry_key [BUCKETS + NODES];
    bit entry_next_valid [BUCKETS + NODES];
    int entry_next [BUCKETS + NODES];
    bit [47:0] entry_xlat [BUCKETS + NODES];
    longint entry_age_low [BUCKETS + NODES];
    longint entry_age_high [BUCKETS + NODES];
    longint entry_hit_answer [BUCKETS + NODES];
    int free_list [$];

    hle_epoch_span_t epochs [$];

    function new();
      core_reset(0);
    endfunction

    function void core_reset(longint cycle);
      hle_epoch_span_t start;
      hash_seed = SEED_AT_RESET;
      update_lock = 0;
      foreach (counter[i]) counter[i] = '0;
      start.tick = 0;
      start.cycle_low = cycle;
      start.cycle_high = cycle;
      start.epoch_low = 0;
      start.epoch_high = 0;
      epochs.delete();
      epochs.push_back(start);
      clear_table();
    endfunction

    function void clear_table();
      for (int i = 0; i < BUCKETS + NODES; i++) begin
        entry_valid[i] = 0;
        entry_key[i] = '0;
        entry_next_valid[i] = 0;
        entry_next[i] = 0;
        entry_xlat[i] = '0;
        entry_age_low[i] = 0;
        entry_age_high[i] = 0;
        entry_hit_answer[i] = -1;
      end
      free_list.delete();
      for (int p = 0; p < NODES; p++) free_list.push_back(p);
    endfunction

    function void copy_from(hle_ref_model other);
      hash_seed = other.hash_seed;
      update_lock = other.update_lock;
      counter = other.counter;
      entry_valid = other.entry_valid;
      entry_key = other.entry_key;
      entry_next_valid = other.entry_next_valid;
      entry_next = other.entry_next;
      entry_xlat = other.entry_xlat;
      entry_age_low = other.entry_age_low;
      entry_age_high = other.entry_age_high;
      entry_hit_answer = other.entry_hit_answer;
      free_list = other.free_list;
      epochs = other.epochs;
    endfunction

    // Epoch bounds at a core cycle
    function hle_epoch_span_t span_at(longint cycle);
      hle_epoch_span_t span = epochs[0];
      foreach (epochs[i]) if (epochs[i].cycle_low <= cycle) span = epochs[i];
      return span;
    endfunction

    function longint epoch_low(longint cycle);
      hle_epoch_span_t span = span_at(cycle);
      longint elapsed = cycle - span.cycle_high;
      if (span.tick == 0 || elapsed <= 0) return span.epoch_low;
      return span.epoch_low + elapsed / span.tick;
    endfunction

    function longint epoch_high(longint cycle);
      hle_epoch_span_t span = span_at(cycle);
      longint elapsed = cycle - span.cycle_low;
      if (span.tick == 0 || elapsed <= 0) return span.epoch_high;
      return span.epoch_high + elapsed / span.tick;
    endfunction

    // Take a new AGE_TICK somewhere between two cycles
    function void set_age_tick(longint tick, longint cycle_accept, longint cycle_answer);
      hle_epoch_span_t span;
      span.tick = tick;
      span.cycle_low = cycle_accept;
      span.cycle_high = cycle_answer;
      span.epoch_low = epoch_low(cycle_accept);
      span.epoch_high = epoch_high(cycle_answer);
      while (epochs.size() > 0 && epochs[$].cycle_low >= cycle_accept) void'(epochs.pop_back());
      epochs.push_back(span);
    endfunction

    function int bucket_of(bit [103:0] key);
      bit [31:0] crc = hle_crc(hash_seed, key);
      return int'(crc[9:0]);
    endfunction

    function int chain_length(int bucket);
      int entry = bucket;
      int length = 0;
      while (entry_next_valid[entry] && length < NODES + 1) begin
        entry = BUCKETS + entry_next[entry];
        length++;
      end
      return length;
    endfunction

    // Depth of a key: -1 absent, 0 bucket entry, k the k-th node of the chain
    function int depth_of(bit [103:0] key, output int found, output int previous);
      int bucket = bucket_of(key);
      int entry = bucket;
      int depth = 0;
      found = -1;
      previous = -1;
      if (entry_valid[bucket] && entry_key[bucket] == key) begin
        found = bucket;
        return 0;
      end
      while (entry_next_valid[entry] && depth < NODES + 1) begin
        previous = entry;
        entry = BUCKETS + entry_next[entry];
        depth++;
        if (entry_valid[entry] && entry_key[entry] == key) begin
          found = entry;
          return depth;
        end
      end
      previous = -1;
      return -1;
    endfunction

    function int key_depth(bit [103:0] key);
      int found, previous;
      return depth_of(key, found, previous);
    endfunction

    function bit contains(bit [103:0] key);
      return key_depth(key) >= 0;
    endfunction

    function int free_nodes();
      return free_list.size();
    endfunction

    function bit full();
      return free_list.size() == 0;
    endfunction

    function int sessions();
      int count = 0;
      for (int i = 0; i < BUCKETS + NODES; i++) if (entry_valid[i]) count++;
      return count;
    endfunction

    function bit [7:0] saturate(int value);
      return value > 255 ? 8'd255 : 8'(value);
    endfunction

    // Apply one request in request order and give its response
    function hle_expect_t execute(bit [2:0] op, bit [103:0] key, bit [47:0] xlat, longint cycle_accept, longint cycle_answer);
      hle_expect_t result;
      int bucket, depth, found, previous, walked;
      longint age_low, age_high;

      result.status = ST_OK;
      result.nodes = 0;
      result.data = '0;
      result.age_check = 0;
      result.age_low = 0;
      result.age_high = 0;
      result.stall_count = 0;

      age_low = epoch_low(cycle_accept);
      age_high = epoch_high(cycle_answer);

      if (op <= OP_PROBE) begin
        bucket = bucket_of(key);
        depth = depth_of(key, found, previous);
        walked = depth >= 0 ? depth : chain_length(bucket);
      end

      case (op)
        OP_LOOKUP: begin
          counter[CNT_LOOKUPS]++;
          result.nodes = saturate(walked);
          if (depth < 0) begin
            result.status = ST_MISS;
          end else begin
            counter[CNT_LOOKUP_HITS]++;
            result.data = entry_xlat[found];
            // A hit still in flight at this one's acceptance may write last
            if (entry_hit_answer[found] < cycle_accept) entry_age_low[found] = age_low;
            entry_age_high[found] = age_high;
            entry_hit_answer[found] = cycle_answer;
          end
        end

        OP_PROBE: begin
          counter[CNT_PROBES]++;
          result.nodes = saturate(walked);
          if (depth < 0) begin
            result.status = ST_MISS;
          end else begin
            result.age_check = 1;
            result.age_low = entry_age_low[found];
            result.age_high = entry_age_high[found];
          end
        end

        OP_INSERT: begin
          counter[CNT_INSERTS]++;
          result.nodes = saturate(walked);
          if (update_lock) begin
            result.status = ST_LOCKED;
            result.nodes = 0;
          end else if (depth >= 0) begin
            result.status = ST_EXISTS;
            counter[CNT_INSERT_EXISTS]++;
          end else if (!entry_valid[bucket]) begin
            entry_valid[bucket] = 1;
            entry_key[bucket] = key;
            entry_xlat[bucket] = xlat;
            entry_age_low[bucket] = age_low;
            entry_age_high[bucket] = age_high;
            entry_hit_answer[bucket] = -1;
          end else if (free_list.size() > 0) begin
            int node = BUCKETS + free_list.pop_front();
            entry_valid[node] = 1;
            entry_key[node] = key;
            entry_xlat[node] = xlat;
            entry_age_low[node] = age_low;
            entry_age_high[node] = age_high;
            entry_hit_answer[node] = -1;
            entry_next_valid[node] = entry_next_valid[bucket];
            entry_next[node] = entry_next[bucket];
            entry_next_valid[bucket] = 1;
            entry_next[bucket] = node - BUCKETS;
          end else begin
            result.status = ST_FULL;
            counter[CNT_INSERT_FULL]++;
          end
        end

        OP_DELETE: begin
          counter[CNT_DELETES]++;
          if (update_lock) begin
            result.status = ST_LOCKED;
          end else if (depth < 0) begin
            result.status = ST_MISS;
            result.nodes = saturate(walked);
            counter[CNT_DELETE_MISSES]++;
          end else if (depth == 0 && entry_next_valid[bucket]) begin
            // Promote the head node into the bucket
            int head = BUCKETS + entry_next[bucket];
            result.nodes = 1;
            entry_valid[bucket] = 1;
            entry_key[bucket] = entry_key[head];
            entry_xlat[bucket] = entry_xlat[head];
            entry_age_low[bucket] = entry_age_low[head];
            entry_age_high[bucket] = entry_age_high[head];
            entry_hit_answer[bucket] = entry_hit_answer[head];
            entry_next_valid[bucket] = entry_next_valid[head];
            entry_next[bucket] = entry_next[head];
            release_node(head);
          end else if (depth == 0) begin
            entry_valid[bucket] = 0;
          end else begin
            result.nodes = saturate(depth);
            entry_next_valid[previous] = entry_next_valid[found];
            entry_next[previous] = entry_next[found];
            release_node(found);
          end
        end

        OP_CFG_WRITE: begin
          case (key[7:0])
            CFG_HASH_SEED: begin
              hash_seed = xlat[31:0];
              clear_table();
            end
            CFG_AGE_TICK: set_age_tick(longint'(xlat[31:0]), cycle_accept, cycle_answer);
            CFG_TABLE_CLEAR: clear_table();
            CFG_UPDATE_LOCK: update_lock = xlat[0];
            default: result.status = ST_BAD_OP;
          endcase
        end

        OP_CNT_READ: begin
          if (key[7:0] < STALL_COUNTER) result.data = counter[key[7:0]];
          else if (key[7:0] == STALL_COUNTER) result.stall_count = 1;
          else result.status = ST_BAD_OP;
        end

        default: result.status = ST_BAD_OP;
      endcase

      if (op <= OP_PROBE) counter[CNT_NODE_READS] += 48'(result.nodes);
      return result;
    endfunction

    function void release_node(int entry);
      entry_valid[entry] = 0;
      entry_next_valid[entry] = 0;
      entry_next[entry] = 0;
      free_list.push_back(entry - BUCKETS);
    endfunction

  endclass

endpackage

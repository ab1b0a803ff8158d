// Azulite-HLE testbench transactions

package hle_tb_pkg;

  class hle_txn;
    int id;
    bit [2:0] op;
    bit [103:0] key;
    bit [47:0] xlat;
    bit [4:0] tag;
    int gap;

    // Core reset point in the response order
    bit marker;

    // Outstanding when a core reset arrived, or accepted during it
    bit may_abort;
    bit must_abort;

    // Checked once a packet reset is resolved
    bit deferred;

    // Held back until this request's response is taken
    hle_txn follows;
    bit answered;

    // Planned outcome
    bit [2:0] plan_status;

    longint cycle_accept;
    longint cycle_answer;
    real time_accept;
    real time_answer;
    bit [63:0] response;

    function new();
      id = 0;
      op = '0;
      key = '0;
      xlat = '0;
      tag = '0;
      gap = 0;
      marker = 0;
      may_abort = 0;
      must_abort = 0;
      deferred = 0;
      follows = null;
      answered = 0;
      plan_status = '0;
      cycle_accept = 0;
      cycle_answer = 0;
      time_accept = 0.0;
      time_answer = 0.0;
      response = '0;
    endfunction

    function bit [159:0] request_word();
      return {tag, op, xlat, key};
    endfunction
  endclass

endpackage

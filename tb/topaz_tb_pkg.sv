package topaz_tb_pkg;

  import topaz_ref_model_pkg::*;

  // ERRORS
  int unsigned error_count = 0;
  int unsigned error_limit = 20;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // REFERENCE MODEL
  topaz_ref_model model = new();

  // BANK MEMORY
  bit [255:0] columns[column_key_t];
  int         column_in_flight[column_key_t];  // RMWs requested whose write has not arrived

  function automatic bit [255:0] read_column(column_key_t key);
    if (columns.exists(key)) begin
      return columns[key];
    end
    return initial_column(key);
  endfunction

  function automatic bit [31:0] read_word(word_address_t address);
    bit [255:0] column;
    column = read_column(key_of(address));
    return column[32*address[2:0] +: 32];
  endfunction

  // The bank side admits no outside write while an RMW of this block holds the column.
  function automatic void outside_write(column_key_t key, bit [255:0] data);
    if (column_in_flight.exists(key)) begin
      fail($sformatf("testbench error: outside write to column %h with an RMW in flight", key));
      return;
    end
    columns[key] = data;
    model.overwrite_column(key, data);
  endfunction

  // An armed outside write lands on the bank side at the edge that takes the
  // first RMW write to its column, which must then have no other RMW in
  // flight. That write applied one update, and the later ones follow it.
  bit [255:0] armed_writes[column_key_t];

  function automatic void land_armed_write(column_key_t key);
    if (column_in_flight.exists(key)) begin
      fail($sformatf("outside write to column %h found a second RMW in flight at the first write", key));
    end else begin
      columns[key] = armed_writes[key];
      model.overwrite_column(key, armed_writes[key], 1);
    end
    armed_writes.delete(key);
  endfunction

  // Once a compare has settled every word and nothing is in flight, the bank
  // memory and the model both return to the initial contents, which keeps
  // long runs small.
  function automatic void forget_settled_columns();
    if (model.pending.size() == 0 && column_in_flight.size() == 0 && armed_writes.size() == 0) begin
      columns.delete();
      model.settled.delete();
    end
  endfunction

  // BANK SETTINGS
  int bank_latency   = 4;   // request edge to read data edge, at least 1
  int bank_jitter    = 0;   // random extra cycles of latency
  int credit_delay   = 1;   // write edge to credit edge, at least 1
  int stall_percent  = 0;   // chance that read data waits a cycle
  bit [15:0] credits_held = '0;  // banks whose credits stay back until the bit clears

  // BANK SIDE COUNTS, CLEARED BY THE CORE RESET
  longint unsigned slice_writes[4];
  longint unsigned slice_requests[4];
  longint unsigned slice_row_hits[4];
  longint unsigned slice_chains[4];           // previous write not yet at the port
  longint unsigned slice_chains_possible[4];  // previous write one cycle before
  int              slice_busy[4];
  longint unsigned slice_request_gaps[4];     // edges with no request, never cleared
  int              bank_max_outstanding[16];
  longint unsigned total_writes = 0;          // never cleared, for rates
  longint unsigned total_requests = 0;        // never cleared, for rates

  // REQUEST LOG AND WATCHED COLUMNS
  bit          request_log_on = 0;
  column_key_t request_log[$];
  int          watched_writes[column_key_t];

  function automatic void clear_slice_counts(int slice);
    slice_writes[slice] = 0;
    slice_requests[slice] = 0;
    slice_row_hits[slice] = 0;
    slice_chains[slice] = 0;
    slice_chains_possible[slice] = 0;
  endfunction

  function automatic void clear_max_outstanding();
    foreach (bank_max_outstanding[bank]) begin
      bank_max_outstanding[bank] = 0;
    end
  endfunction

  function automatic bit banks_idle();
    foreach (slice_busy[slice]) begin
      if (slice_busy[slice] != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // UPDATE PORT COUNTS, CLEARED BY THE CORE RESET
  longint unsigned flits_accepted = 0;
  longint unsigned flits_dropped = 0;
  longint unsigned stall_cycles = 0;
  longint unsigned offered_lanes = 0;  // live lanes on the port while upd_valid, never cleared

  function automatic void flit_accepted(bit [511:0] flit);
    flits_accepted++;
    for (int lane = 0; lane < 8; lane++) begin
      model.update(flit[64*lane +: 64]);
    end
  endfunction

  function automatic int live_lanes(bit [511:0] flit);
    int count;
    count = 0;
    for (int lane = 0; lane < 8; lane++) begin
      count += (flit[64*lane+32 +: 2] != OP_NONE) ? 1 : 0;
    end
    return count;
  endfunction

  // COMPLETIONS SINCE THE CORE RESET
  longint unsigned completions = 0;

  // TRAFFIC HELPERS
  function automatic bit [1:0] random_op();
    return 2'($urandom_range(3, 1));
  endfunction

  function automatic bit [31:0] random_operand(bit [1:0] op);
    if (op == OP_MIN) begin
      return $urandom() >> $urandom_range(31, 0);
    end
    if (op == OP_OR) begin
      return 32'(1) << $urandom_range(31, 0);
    end
    return $urandom();
  endfunction

  function automatic bit [63:0] random_update(word_address_t address);
    bit [1:0] op;
    op = random_op();
    return make_update(address, op, random_operand(op));
  endfunction

  function automatic word_address_t random_address();
    return 30'($urandom());
  endfunction

  function automatic column_key_t random_key_in_bank(int bank);
    return {4'(bank), 17'($urandom()), 6'($urandom())};
  endfunction

endpackage

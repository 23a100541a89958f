// Fuse buffer of the slice, which merges updates to one word into associative entries.
module topaz_slice_fuse #(
  parameter int FUSE_ENTRIES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    head_valid,
  input  logic [1:0][63:0]              head_data,
  input  logic [1:0][1:0]               head_bank,
  output logic [1:0]                    room,          // entries free for updates read now, 0 to 2
  input  logic [FUSE_ENTRIES-1:0]       evict_now,
  input  logic [1:0]                    evict_count,
  output logic [FUSE_ENTRIES-1:0][63:0] entry_word,    // queue format
  output logic [1:0]                    alloc_valid,   // port 1 is the younger new entry
  output logic [1:0][FUSE_ENTRIES-1:0]  alloc_entry,
  output logic [1:0][1:0]               alloc_bank,
  output logic                          idle,
  output logic                          crowded,       // at most four entries free or unreserved
  output logic [4:0]                    used,
  output logic [1:0]                    update_taken,
  output logic [1:0]                    update_fused
);

  localparam logic [3:0] COUNT_FULL = 4'd15;
  localparam logic [3:0] COUNT_LAST_PAIR = 4'd13;

  // ENTRIES
  logic [FUSE_ENTRIES-1:0]       valid_q;
  logic [FUSE_ENTRIES-1:0]       tail_q;    // youngest entry of its word
  logic [FUSE_ENTRIES-1:0][29:0] addr_q;
  logic [FUSE_ENTRIES-1:0][1:0]  op_q;
  logic [FUSE_ENTRIES-1:0][31:0] value_q;
  logic [FUSE_ENTRIES-1:0][3:0]  count_q;   // fused updates minus one

  // MATCH STAGE
  // The heads are compared with the entries as they stand, minus those leaving
  // now. The fuse stage writes entries in the same cycle, so for a head of the
  // same word its result is forwarded into the fuse-stage registers instead.
  logic [1:0][29:0]             head_addr;
  logic [1:0][1:0]              head_op;
  logic [1:0][31:0]             head_operand;
  logic [1:0][FUSE_ENTRIES-1:0] head_hit;
  logic [1:0][31:0]             head_hit_value;
  logic [1:0][3:0]              head_hit_count;
  logic [1:0][1:0]              head_hit_op;
  logic [1:0][1:0]              head_last_match;    // [head][fuse-stage port]

  // FUSE STAGE REGISTERS
  logic [1:0]                   fuse_valid;
  logic [1:0][29:0]             fuse_addr;
  logic [1:0][1:0]              fuse_op;
  logic [31:0]                  fuse_addend0;       // port 0 operand, or both when they join one entry
  logic [31:0]                  fuse_operand1;
  logic [1:0][1:0]              fuse_bank;
  logic [1:0][FUSE_ENTRIES-1:0] fuse_target;        // youngest entry of the word
  logic [1:0]                   fuse_present;
  logic [1:0]                   fuse_open;          // same op and below 16 updates
  logic [1:0][31:0]             fuse_value;
  logic [1:0][3:0]              fuse_count;
  logic                         fuse_pair_word;
  logic                         fuse_pair_join;     // same word and op
  logic                         fuse_pair_into;     // both fit into the port 0 target
  logic [31:0]                  fuse_pair_value;

  // FUSE STAGE RESULT
  logic [1:0][FUSE_ENTRIES-1:0] written_entry;
  logic [1:0][31:0]             written_value;
  logic [1:0][3:0]              written_count;

  for (genvar j = 0; j < 2; j++) begin : g_match
    assign head_addr[j] = topaz_pkg::update_addr(head_data[j]);
    assign head_op[j] = topaz_pkg::update_op(head_data[j]);
    assign head_operand[j] = topaz_pkg::update_operand(head_data[j]);
    assign head_last_match[j][0] = fuse_valid[0] && (fuse_addr[0] == head_addr[j]);
    assign head_last_match[j][1] = fuse_valid[1] && (fuse_addr[1] == head_addr[j]);

    always_comb begin
      head_hit_value[j] = '0;
      head_hit_count[j] = '0;
      head_hit_op[j] = '0;
      for (int i = 0; i < FUSE_ENTRIES; i++) begin
        head_hit[j][i] = valid_q[i] && tail_q[i] && !evict_now[i] && (addr_q[i] == head_addr[j]);
        head_hit_value[j] = head_hit_value[j] | (value_q[i] & {32{head_hit[j][i]}});
        head_hit_count[j] = head_hit_count[j] | (count_q[i] & {4{head_hit[j][i]}});
        head_hit_op[j] = head_hit_op[j] | (op_q[i] & {2{head_hit[j][i]}});
      end
    end
  end

  // FORWARDING
  // Port 1 has priority because it is the younger of two writes to one word.
  logic [1:0][FUSE_ENTRIES-1:0] next_target;
  logic [1:0]                   next_present;
  logic [1:0]                   next_open;
  logic                         next_pair_fits;
  logic [1:0][31:0]             next_value;
  logic [1:0][3:0]              next_count;

  for (genvar j = 0; j < 2; j++) begin : g_forward
    always_comb begin
      if (head_last_match[j][1]) begin
        next_target[j] = written_entry[1];
        next_present[j] = 1'b1;
        next_open[j] = (written_count[1] != COUNT_FULL) && (fuse_op[1] == head_op[j]);
        next_value[j] = written_value[1];
        next_count[j] = written_count[1];
      end else if (head_last_match[j][0]) begin
        next_target[j] = written_entry[0];
        next_present[j] = 1'b1;
        next_open[j] = (written_count[0] != COUNT_FULL) && (fuse_op[0] == head_op[j]);
        next_value[j] = written_value[0];
        next_count[j] = written_count[0];
      end else begin
        next_target[j] = head_hit[j];
        next_present[j] = |head_hit[j];
        next_open[j] = (head_hit_count[j] != COUNT_FULL) && (head_hit_op[j] == head_op[j]);
        next_value[j] = head_hit_value[j];
        next_count[j] = head_hit_count[j];
      end
    end
  end

  // HEAD PAIR
  logic        pair_word;
  logic        pair_join;
  logic        pair_into;
  logic [31:0] pair_value;

  assign next_pair_fits = (next_count[0] <= COUNT_LAST_PAIR);
  assign pair_word = (&head_valid) && (head_addr[0] == head_addr[1]);
  assign pair_join = pair_word && (head_op[0] == head_op[1]);
  assign pair_into = pair_join && next_pair_fits;
  assign pair_value = topaz_pkg::apply_op(head_op[0], head_operand[0], head_operand[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fuse_valid <= '0;
    end else begin
      fuse_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    fuse_addr <= head_addr;
    fuse_op <= head_op;
    fuse_addend0 <= pair_into ? pair_value : head_operand[0];
    fuse_operand1 <= head_operand[1];
    fuse_bank <= head_bank;
    fuse_target <= next_target;
    fuse_present <= next_present;
    fuse_open <= next_open;
    fuse_value <= next_value;
    fuse_count <= next_count;
    fuse_pair_word <= pair_word;
    fuse_pair_join <= pair_join;
    fuse_pair_into <= pair_into;
    fuse_pair_value <= pair_value;
  end

  // YOUNGEST ENTRY OF EACH WORD
  // An entry that leaves in this cycle takes no update, which then opens a new entry.
  logic [1:0] leaving;
  logic [1:0] joinable;

  for (genvar j = 0; j < 2; j++) begin : g_join
    assign leaving[j] = |(fuse_target[j] & evict_now);
    assign joinable[j] = fuse_valid[j] && fuse_present[j] && fuse_open[j] && !leaving[j];
  end

  // FUSE DECISION
  // Port 1 is younger than port 0. For the same word it joins whatever port 0
  // wrote, whether port 0 fused or opened an entry.
  logic       fuse0;
  logic       fuse1;
  logic       open0;
  logic       open1;

  assign fuse0 = joinable[0];
  assign fuse1 = fuse_pair_word ? (fuse_pair_join && (!fuse0 || fuse_pair_into)) : joinable[1];
  assign open0 = fuse_valid[0] && !fuse0;
  assign open1 = fuse_valid[1] && !fuse1;

  // ARITHMETIC
  logic [31:0] fused_value0;
  logic [31:0] fused_value1;
  logic [3:0]  fused_count0;
  logic [3:0]  fused_count1;
  logic [31:0] opened_value0;
  logic [3:0]  opened_count0;

  assign fused_value0 = topaz_pkg::apply_op(fuse_op[0], fuse_value[0], fuse_addend0);
  assign fused_count0 = fuse_count[0] + (fuse_pair_into ? 4'd2 : 4'd1);
  assign fused_value1 = topaz_pkg::apply_op(fuse_op[1], fuse_value[1], fuse_operand1);
  assign fused_count1 = fuse_count[1] + 4'd1;
  assign opened_value0 = fuse_pair_join ? fuse_pair_value : fuse_addend0;
  assign opened_count0 = fuse_pair_join ? 4'd1 : 4'd0;

  // ALLOCATION
  // Port 0 opens the lowest free entry and port 1 the highest. The read rule
  // of the input buffer leaves a free entry for every update in this stage.
  logic [FUSE_ENTRIES-1:0] free;
  logic [FUSE_ENTRIES-1:0] lowest_free;
  logic [FUSE_ENTRIES-1:0] highest_free;
  logic [FUSE_ENTRIES-1:0] alloc0;
  logic [FUSE_ENTRIES-1:0] alloc1;

  assign free = ~valid_q;

  assign lowest_free[0] = free[0];
  assign highest_free[FUSE_ENTRIES-1] = free[FUSE_ENTRIES-1];

  for (genvar i = 1; i < FUSE_ENTRIES; i++) begin : g_lowest
    assign lowest_free[i] = free[i] && !(|free[i-1:0]);
  end

  for (genvar i = 0; i < FUSE_ENTRIES - 1; i++) begin : g_highest
    assign highest_free[i] = free[i] && !(|free[FUSE_ENTRIES-1:i+1]);
  end

  assign alloc0 = lowest_free & {FUSE_ENTRIES{open0}};
  assign alloc1 = highest_free & {FUSE_ENTRIES{open1}};
  assign alloc_valid = {open1, open0};
  assign alloc_entry = {alloc1, alloc0};
  assign alloc_bank = fuse_bank;

  // ENTRY UPDATE
  // Each port writes at most one entry, either a new one or the one it fused
  // into, so one write bus per port serves both cases.
  logic [FUSE_ENTRIES-1:0] write0;
  logic [FUSE_ENTRIES-1:0] write1;
  logic [FUSE_ENTRIES-1:0] superseded;
  logic [31:0]             write_value0;
  logic [31:0]             write_value1;
  logic [3:0]              write_count0;
  logic [3:0]              write_count1;

  assign write0 = alloc0 | (fuse_target[0] & {FUSE_ENTRIES{fuse0}});
  assign write1 = alloc1 | (fuse_target[1] & {FUSE_ENTRIES{fuse1 && !fuse_pair_word}});
  assign write_value0 = fuse0 ? fused_value0 : opened_value0;
  assign write_count0 = fuse0 ? fused_count0 : opened_count0;
  assign write_value1 = fuse1 ? fused_value1 : fuse_operand1;
  assign write_count1 = fuse1 ? fused_count1 : 4'd0;
  // For one word both targets are the same entry, so this also covers port 1
  // opening an entry after port 0 fused.
  assign superseded = (fuse_target[0] & {FUSE_ENTRIES{open0}}) | (fuse_target[1] & {FUSE_ENTRIES{open1}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~evict_now) | alloc0 | alloc1;
    end
  end

  for (genvar i = 0; i < FUSE_ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (alloc0[i]) begin
        addr_q[i] <= fuse_addr[0];
        op_q[i] <= fuse_op[0];
      end else if (alloc1[i]) begin
        addr_q[i] <= fuse_addr[1];
        op_q[i] <= fuse_op[1];
      end
    end

    always_ff @(posedge clk) begin
      if (write0[i]) begin
        value_q[i] <= write_value0;
        count_q[i] <= write_count0;
      end else if (write1[i]) begin
        value_q[i] <= write_value1;
        count_q[i] <= write_count1;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc0[i]) begin
        tail_q[i] <= !(fuse_pair_word && open1);
      end else if (alloc1[i]) begin
        tail_q[i] <= 1'b1;
      end else if (superseded[i]) begin
        tail_q[i] <= 1'b0;
      end
    end
  end

  // WRITTEN ENTRIES
  always_comb begin
    written_entry[0] = fuse0 ? fuse_target[0] : alloc0;
    written_value[0] = write_value0;
    written_count[0] = write_count0;
    if (fuse_pair_word && fuse1) begin
      written_entry[1] = written_entry[0];
      written_value[1] = write_value0;
      written_count[1] = write_count0;
    end else begin
      written_entry[1] = fuse1 ? fuse_target[1] : alloc1;
      written_value[1] = write_value1;
      written_count[1] = write_count1;
    end
  end

  // OCCUPANCY
  // An update in the match or fuse stage reserves an entry only where it can
  // still open one. In the fuse stage that is open0 and open1. In the match
  // stage it is an update without an open youngest entry of its word and op,
  // with a pair counted as the fuse stage will take it. A matched entry that
  // leaves in the next cycle makes its update open one instead, but that entry
  // is free again when the updates read now reach the fuse stage, so the
  // count holds. Entries leaving now are free for the updates read now and do
  // not count as in use for the nearly-full test.
  logic [1:0] head_joins;
  logic [1:0] head_opens;

  assign head_joins = next_present & next_open;

  always_comb begin
    if (pair_word) begin
      head_opens[0] = !head_joins[0];
      head_opens[1] = !pair_join || (!pair_into && head_joins[0]);
    end else begin
      head_opens = head_valid & ~head_joins;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used + 5'(open0) + 5'(open1) - 5'(evict_count);
    end
  end

  // The compare settles last, so room and the nearly-full test are worked out
  // for each count of match-stage opens and the count only selects one.
  logic [1:0]      head_open_count;
  logic [5:0]      settled;
  logic [2:0]      crowded_with;
  logic [2:0][1:0] room_with;

  assign head_open_count = 2'(head_opens[0]) + 2'(head_opens[1]);
  assign settled = 6'(used) + 6'(open0) + 6'(open1);

  always_comb begin
    for (int h = 0; h <= 2; h++) begin
      crowded_with[h] = (settled + 6'(h) + 6'd4 >= 6'(FUSE_ENTRIES) + 6'(evict_count));
      if (settled + 6'(h) + 6'd2 <= 6'(FUSE_ENTRIES) + 6'(evict_count)) begin
        room_with[h] = 2'd2;
      end else if (settled + 6'(h) + 6'd1 <= 6'(FUSE_ENTRIES) + 6'(evict_count)) begin
        room_with[h] = 2'd1;
      end else begin
        room_with[h] = 2'd0;
      end
    end
  end

  always_comb begin
    case (head_open_count)
      2'd0:    {crowded, room} = {crowded_with[0], room_with[0]};
      2'd1:    {crowded, room} = {crowded_with[1], room_with[1]};
      default: {crowded, room} = {crowded_with[2], room_with[2]};
    endcase
  end

  assign idle = !(|fuse_valid);

  // STATISTICS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_taken <= '0;
      update_fused <= '0;
    end else begin
      update_taken <= fuse_valid;
      update_fused <= {fuse1, fuse0};
    end
  end

  // ENTRY VIEW
  for (genvar i = 0; i < FUSE_ENTRIES; i++) begin : g_word
    assign entry_word[i] = {addr_q[i][29:7], addr_q[i][2:0], count_q[i], op_q[i], value_q[i]};
  end

endmodule

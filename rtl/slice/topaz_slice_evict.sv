// Eviction from the fuse buffer, oldest entry of a bank first, into the bank queues.
module topaz_slice_evict #(
  parameter int FUSE_ENTRIES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [FUSE_ENTRIES-1:0][63:0] entry_word,
  input  logic [1:0]                    alloc_valid,   // port 1 is the younger new entry
  input  logic [1:0][FUSE_ENTRIES-1:0]  alloc_entry,
  input  logic [1:0][1:0]               alloc_bank,
  input  logic                          idle,
  input  logic                          crowded,
  input  logic [7:0]                    cfg_max_age,
  input  logic [3:0]                    evict_ready,
  output logic [FUSE_ENTRIES-1:0]       evict_now,
  output logic [1:0]                    evict_count,
  output logic [3:0]                    evict_valid,
  output logic [255:0]                  evict_word
);

  localparam int INDEX_BITS = $clog2(FUSE_ENTRIES);
  localparam int COUNT_BITS = $clog2(FUSE_ENTRIES + 1);

  // AGE
  // The compare with the maximum age is registered to keep it out of the plan.
  logic [FUSE_ENTRIES-1:0][7:0] age_q;
  logic [FUSE_ENTRIES-1:0][7:0] next_age;
  logic [FUSE_ENTRIES-1:0]      expired;

  for (genvar i = 0; i < FUSE_ENTRIES; i++) begin : g_age
    assign next_age[i] = (age_q[i] == 8'hff) ? age_q[i] : age_q[i] + 1'b1;

    always_ff @(posedge clk) begin
      if (alloc_entry[0][i] || alloc_entry[1][i]) begin
        age_q[i] <= '0;
        expired[i] <= (cfg_max_age == '0);
      end else begin
        age_q[i] <= next_age[i];
        expired[i] <= (next_age[i] >= cfg_max_age);
      end
    end
  end

  // LEAVING NOW
  // Slots are chosen a cycle ahead and leave only if their queue is still ready.
  logic [1:0][3:0]              slot_bank;    // one-hot, zero for an empty slot
  logic [1:0][FUSE_ENTRIES-1:0] slot_entry;
  logic [1:0]                   slot_ready;
  logic [3:0]                   leaving_bank;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slot_ready[k] = |(slot_bank[k] & evict_ready);
    end
  end

  assign evict_now = (slot_entry[0] & {FUSE_ENTRIES{slot_ready[0]}}) | (slot_entry[1] & {FUSE_ENTRIES{slot_ready[1]}});
  assign evict_count = 2'(slot_ready[0]) + 2'(slot_ready[1]);
  assign leaving_bank = (slot_bank[0] | slot_bank[1]) & evict_ready;

  // BANK ORDER
  // The entries of a bank form a list from oldest to youngest. Eviction only
  // ever takes the head, so head, second and tail registers and one link per
  // entry keep the order, and the plan below needs no age compare.
  logic [3:0][COUNT_BITS-1:0]               bank_count;
  logic [3:0][FUSE_ENTRIES-1:0]             head;      // one-hot
  logic [3:0][FUSE_ENTRIES-1:0]             second;    // one-hot
  logic [3:0][INDEX_BITS-1:0]               tail;
  logic [FUSE_ENTRIES-1:0][INDEX_BITS-1:0]  link;      // next younger entry of the bank

  logic [1:0][INDEX_BITS-1:0]   alloc_index;
  logic                         alloc_same_bank;
  logic [3:0][COUNT_BITS-1:0]   remaining;      // entries that stay after this cycle
  logic [3:0]                   new0_here;
  logic [3:0]                   new1_here;
  logic [3:0]                   new_here;
  logic [3:0]                   new_pair_here;
  logic [3:0][FUSE_ENTRIES-1:0] new_first;
  logic [3:0][INDEX_BITS-1:0]   third_index;
  logic [3:0][FUSE_ENTRIES-1:0] third;

  for (genvar p = 0; p < 2; p++) begin : g_alloc_index
    always_comb begin
      alloc_index[p] = '0;
      for (int i = 0; i < FUSE_ENTRIES; i++) begin
        alloc_index[p] = alloc_index[p] | (INDEX_BITS'(i) & {INDEX_BITS{alloc_entry[p][i]}});
      end
    end
  end

  assign alloc_same_bank = (&alloc_valid) && (alloc_bank[0] == alloc_bank[1]);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign remaining[b] = bank_count[b] - COUNT_BITS'(leaving_bank[b]);
    assign new0_here[b] = alloc_valid[0] && (alloc_bank[0] == 2'(b));
    assign new1_here[b] = alloc_valid[1] && (alloc_bank[1] == 2'(b));
    assign new_here[b] = new0_here[b] || new1_here[b];
    assign new_pair_here[b] = new0_here[b] && new1_here[b];
    assign new_first[b] = new0_here[b] ? alloc_entry[0] : alloc_entry[1];
    assign third[b] = (FUSE_ENTRIES)'(1) << third_index[b];

    always_comb begin
      third_index[b] = '0;
      for (int i = 0; i < FUSE_ENTRIES; i++) begin
        third_index[b] = third_index[b] | (link[i] & {INDEX_BITS{second[b][i]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_count <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_count[b] <= remaining[b] + COUNT_BITS'(new_here[b]) + COUNT_BITS'(new_pair_here[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (remaining[b] == '0) begin
        head[b] <= new_here[b] ? new_first[b] : '0;
        second[b] <= new_pair_here[b] ? alloc_entry[1] : '0;
      end else if (remaining[b] == COUNT_BITS'(1)) begin
        head[b] <= leaving_bank[b] ? second[b] : head[b];
        second[b] <= new_here[b] ? new_first[b] : '0;
      end else if (leaving_bank[b]) begin
        head[b] <= second[b];
        second[b] <= third[b];
      end
      if (new1_here[b]) begin
        tail[b] <= alloc_index[1];
      end else if (new0_here[b]) begin
        tail[b] <= alloc_index[0];
      end
    end
  end

  // A new entry is linked behind the tail of its bank, or behind the other
  // new entry of this cycle when both open in one bank.
  logic [1:0] link_behind_tail;

  assign link_behind_tail[0] = alloc_valid[0] && (remaining[alloc_bank[0]] != '0);
  assign link_behind_tail[1] = alloc_valid[1] && !alloc_same_bank && (remaining[alloc_bank[1]] != '0);

  for (genvar i = 0; i < FUSE_ENTRIES; i++) begin : g_link
    always_ff @(posedge clk) begin
      if (link_behind_tail[0] && (tail[alloc_bank[0]] == INDEX_BITS'(i))) begin
        link[i] <= alloc_index[0];
      end else if (link_behind_tail[1] && (tail[alloc_bank[1]] == INDEX_BITS'(i))) begin
        link[i] <= alloc_index[1];
      end else if (alloc_same_bank && alloc_entry[0][i]) begin
        link[i] <= alloc_index[1];
      end
    end
  end

  // CANDIDATES
  // An entry that leaves now is the head of its bank, so that bank offers
  // its second entry next.
  logic [3:0][FUSE_ENTRIES-1:0] candidate;
  logic [3:0]                   present;
  logic [3:0]                   due;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      candidate[b] = leaving_bank[b] ? second[b] : head[b];
      present[b] = (bank_count[b] > COUNT_BITS'(leaving_bank[b]));
      due[b] = |(candidate[b] & expired);
    end
  end

  // BANK CHOICE
  // Round robin from the bank after the last one chosen, two banks a cycle.
  // The wanted banks are rotated so that the search always starts at 0. The
  // nearly-full test settles late, so the choice is made both ways and the
  // test selects one.
  logic [1:0][3:0]                   wanted;          // [0] calm, [1] crowded
  logic [1:0][1:0][3:0]              pick_by;         // one-hot, zero for none
  logic [1:0][1:0][FUSE_ENTRIES-1:0] slot_entry_by;
  logic [3:0]                        next_bank;       // one-hot
  logic [1:0][3:0]                   pick;
  logic [1:0][FUSE_ENTRIES-1:0]      next_slot_entry;

  assign wanted[0] = present & evict_ready & ({4{idle}} | due);
  assign wanted[1] = present & evict_ready;

  for (genvar m = 0; m < 2; m++) begin : g_choice
    logic [3:0] rotated;
    logic [3:0] rotated_first;
    logic [3:0] rotated_second;

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        rotated[s] = 1'b0;
        for (int b = 0; b < 4; b++) begin
          rotated[s] = rotated[s] | (next_bank[b] && wanted[m][(b + s) % 4]);
        end
      end
    end

    assign rotated_first[0] = rotated[0];
    assign rotated_first[1] = rotated[1] && !rotated[0];
    assign rotated_first[2] = rotated[2] && !(|rotated[1:0]);
    assign rotated_first[3] = rotated[3] && !(|rotated[2:0]);
    assign rotated_second[0] = 1'b0;
    assign rotated_second[1] = rotated[1] && rotated[0];
    assign rotated_second[2] = rotated[2] && (rotated[1] ^ rotated[0]);
    assign rotated_second[3] = rotated[3] && (^rotated[2:0]) && !(&rotated[2:0]);

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        pick_by[m][0][b] = 1'b0;
        pick_by[m][1][b] = 1'b0;
        for (int s = 0; s < 4; s++) begin
          pick_by[m][0][b] = pick_by[m][0][b] | (next_bank[(b + 4 - s) % 4] && rotated_first[s]);
          pick_by[m][1][b] = pick_by[m][1][b] | (next_bank[(b + 4 - s) % 4] && rotated_second[s]);
        end
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_slot
      always_comb begin
        slot_entry_by[m][k] = '0;
        for (int b = 0; b < 4; b++) begin
          slot_entry_by[m][k] = slot_entry_by[m][k] | (candidate[b] & {FUSE_ENTRIES{pick_by[m][k][b]}});
        end
      end
    end
  end

  assign pick = crowded ? pick_by[1] : pick_by[0];
  assign next_slot_entry = crowded ? slot_entry_by[1] : slot_entry_by[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_bank <= 4'b0001;
      slot_bank <= '0;
    end else begin
      if (pick[1] != '0) begin
        next_bank <= {pick[1][2:0], pick[1][3]};
      end else if (pick[0] != '0) begin
        next_bank <= {pick[0][2:0], pick[0][3]};
      end
      slot_bank <= pick;
    end
  end

  always_ff @(posedge clk) begin
    slot_entry <= next_slot_entry;
  end

  // QUEUE PUSH
  logic [1:0][63:0] slot_word;

  for (genvar k = 0; k < 2; k++) begin : g_slot_word
    always_comb begin
      slot_word[k] = '0;
      for (int i = 0; i < FUSE_ENTRIES; i++) begin
        slot_word[k] = slot_word[k] | (entry_word[i] & {64{slot_entry[k][i]}});
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      evict_valid[b] = (slot_bank[0][b] || slot_bank[1][b]) && evict_ready[b];
      evict_word[64*b +: 64] = slot_bank[0][b] ? slot_word[0] : slot_word[1];
    end
  end

endmodule

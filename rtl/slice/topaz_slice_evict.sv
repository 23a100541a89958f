// Eviction from the fuse buffer, oldest entry of a bank first, into the bank queues.
module topaz_slice_evict #(
  parameter int FUSE_ENTRIES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [FUSE_ENTRIES-1:0]       entry_valid,
  input  logic [FUSE_ENTRIES-1:0][1:0]  entry_bank,
  input  logic [FUSE_ENTRIES-1:0][63:0] entry_word,
  input  logic [FUSE_ENTRIES-1:0]       alloc_older,
  input  logic [FUSE_ENTRIES-1:0]       alloc_younger,
  input  logic                          idle,
  input  logic                          crowded,
  input  logic [7:0]                    cfg_max_age,
  input  logic [3:0]                    evict_ready,
  output logic [FUSE_ENTRIES-1:0]       evict_now,
  output logic [1:0]                    evict_count,
  output logic [3:0]                    evict_valid,
  output logic [255:0]                  evict_word
);

  localparam int PAIRS = FUSE_ENTRIES * (FUSE_ENTRIES - 1) / 2;

  function automatic int pair_index(input int low, input int high);
    pair_index = low * FUSE_ENTRIES - low * (low + 1) / 2 + high - low - 1;
  endfunction

  // AGE ORDER
  logic [PAIRS-1:0]                         order_q;   // set when the lower entry is the older one
  logic [FUSE_ENTRIES-1:0][FUSE_ENTRIES-1:0] older;    // [j][i] set when j is older than i

  for (genvar i = 0; i < FUSE_ENTRIES; i++) begin : g_order_row
    for (genvar j = i + 1; j < FUSE_ENTRIES; j++) begin : g_order_column
      always_ff @(posedge clk) begin
        if (alloc_younger[j]) begin
          order_q[pair_index(i, j)] <= 1'b1;
        end else if (alloc_younger[i]) begin
          order_q[pair_index(i, j)] <= 1'b0;
        end else if (alloc_older[j]) begin
          order_q[pair_index(i, j)] <= 1'b1;
        end else if (alloc_older[i]) begin
          order_q[pair_index(i, j)] <= 1'b0;
        end
      end

      assign older[i][j] = order_q[pair_index(i, j)];
      assign older[j][i] = !order_q[pair_index(i, j)];
    end
    assign older[i][i] = 1'b0;
  end

  // AGE
  logic [FUSE_ENTRIES-1:0][7:0] age_q;
  logic [FUSE_ENTRIES-1:0]      expired;

  for (genvar i = 0; i < FUSE_ENTRIES; i++) begin : g_age
    always_ff @(posedge clk) begin
      if (alloc_older[i] || alloc_younger[i]) begin
        age_q[i] <= '0;
      end else if (age_q[i] != 8'hff) begin
        age_q[i] <= age_q[i] + 1'b1;
      end
    end

    assign expired[i] = (age_q[i] >= cfg_max_age);
  end

  // LEAVING NOW
  // Slots are chosen a cycle ahead and leave only if their queue is still ready.
  logic [1:0][3:0]              slot_bank;    // one-hot, zero for an empty slot
  logic [1:0][FUSE_ENTRIES-1:0] slot_entry;
  logic [1:0]                   slot_ready;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slot_ready[k] = |(slot_bank[k] & evict_ready);
    end
  end

  assign evict_now = (slot_entry[0] & {FUSE_ENTRIES{slot_ready[0]}}) | (slot_entry[1] & {FUSE_ENTRIES{slot_ready[1]}});
  assign evict_count = 2'(slot_ready[0]) + 2'(slot_ready[1]);

  // CANDIDATES
  // An entry that leaves now was the oldest of its bank, so that bank offers
  // its second oldest entry next. This keeps the leaving entries out of the
  // age compare, which would otherwise be too deep for one cycle.
  logic [FUSE_ENTRIES-1:0][FUSE_ENTRIES-1:0] ahead;   // [i][j] set when j is older in the bank of i
  logic [FUSE_ENTRIES-1:0]      behind;                // an older entry shares the bank
  logic [FUSE_ENTRIES-1:0]      oldest;
  logic [FUSE_ENTRIES-1:0]      second;
  logic [3:0]                   leaving_bank;
  logic [3:0][FUSE_ENTRIES-1:0] in_bank;
  logic [3:0][FUSE_ENTRIES-1:0] candidate;
  logic [3:0]                   present;
  logic [3:0]                   due;
  logic [3:0]                   wanted;

  always_comb begin
    for (int i = 0; i < FUSE_ENTRIES; i++) begin
      for (int j = 0; j < FUSE_ENTRIES; j++) begin
        ahead[i][j] = entry_valid[j] && (entry_bank[j] == entry_bank[i]) && older[j][i];
      end
      behind[i] = |ahead[i];
    end
  end

  assign oldest = entry_valid & ~behind;

  always_comb begin
    for (int i = 0; i < FUSE_ENTRIES; i++) begin
      second[i] = entry_valid[i] && behind[i] && !(|(ahead[i] & ~oldest));
    end
  end

  assign leaving_bank = (slot_bank[0] | slot_bank[1]) & evict_ready;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < FUSE_ENTRIES; i++) begin
        in_bank[b][i] = entry_valid[i] && (entry_bank[i] == 2'(b));
      end
      if (leaving_bank[b]) begin
        candidate[b] = in_bank[b] & second;
        present[b] = |(in_bank[b] & behind);
        due[b] = |(in_bank[b] & behind & expired);
      end else begin
        candidate[b] = in_bank[b] & oldest;
        present[b] = |in_bank[b];
        due[b] = |(in_bank[b] & expired);
      end
    end
  end

  assign wanted = present & evict_ready & ({4{crowded || idle}} | due);

  // BANK CHOICE
  // Round robin from the bank after the last one chosen, two banks a cycle.
  // The wanted banks are rotated so that the search always starts at 0.
  logic [3:0]      next_bank;   // one-hot
  logic [3:0]      rotated;
  logic [3:0]      rotated_first;
  logic [3:0]      rotated_second;
  logic [1:0][3:0] pick;        // one-hot, zero for none

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      rotated[s] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        rotated[s] = rotated[s] | (next_bank[b] && wanted[(b + s) % 4]);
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
      pick[0][b] = 1'b0;
      pick[1][b] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        pick[0][b] = pick[0][b] | (next_bank[(b + 4 - s) % 4] && rotated_first[s]);
        pick[1][b] = pick[1][b] | (next_bank[(b + 4 - s) % 4] && rotated_second[s]);
      end
    end
  end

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

  logic [1:0][FUSE_ENTRIES-1:0] next_slot_entry;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      next_slot_entry[k] = '0;
      for (int b = 0; b < 4; b++) begin
        next_slot_entry[k] = next_slot_entry[k] | (candidate[b] & {FUSE_ENTRIES{pick[k][b]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_entry <= next_slot_entry;
  end

  // QUEUE PUSH
  logic [1:0][63:0] slot_word;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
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

// In-flight RMW table: column keys per bank and the issue-order queue for the ALU.
module topaz_slice_inflight (
  input  logic        clk,
  input  logic        rst_n,

  // issue
  input  logic        issue_valid,
  input  logic [1:0]  issue_bank,
  input  logic        issue_chained,
  input  logic [63:0] issue_word,     // queue word {row, col, word, count_minus_one, op, operand}

  // read data
  input  logic        read_valid,     // registered bk_rd_valid
  output logic        alu_chained,
  output logic [7:0]  alu_word,       // one-hot word in the column
  output logic [3:0]  alu_count,      // count_minus_one
  output logic [1:0]  alu_op,
  output logic [31:0] alu_operand,
  output logic [7:0]  alu_next_word,  // one-hot word of the entry that follows in the ALU

  // blocked test
  input  logic [91:0] head_column,    // {row, col} of each bank's head, bank b at 23b+22:23b
  input  logic [91:0] next_column,
  output logic [3:0]  head_match,
  output logic [3:0]  next_match,
  output logic        busy            // some entry is live
);

  // An entry lives from its grant until its read data is in the ALU stage. Its write
  // reaches the port two cycles later, so the arbiter's flags, which are computed one
  // cycle ahead of the grant, put the next request to the column at the port in the
  // cycle after that write.

  // A bank's entry is released no later than its credit can be spent again, so eight
  // entries per bank and 32 in the order queue cannot overflow.
  localparam int BANK_ENTRIES  = 8;
  localparam int ORDER_ENTRIES = 32;

  // ISSUE REGISTER
  // The grant is registered here before it is written into the tables, which keeps
  // the table write enables off the grant path. The registered entry is compared and
  // read like a table entry.
  logic        staged_valid;
  logic [1:0]  staged_bank;
  logic        staged_chained;
  logic [63:0] staged_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_bank    <= issue_bank;
    staged_chained <= issue_chained;
    staged_word    <= issue_word;
  end

  // ISSUE ORDER QUEUE
  logic [43:0] order [ORDER_ENTRIES]; // {bank, chained, word, count_minus_one, op, operand}
  logic [4:0]  order_write;
  logic [4:0]  order_read;
  logic [4:0]  order_read_next;
  logic [43:0] order_next;
  logic [40:0] pending;               // {bank, chained, count_minus_one, op, operand} of the next read
  logic [7:0]  pending_word;

  always_ff @(posedge clk) begin
    if (staged_valid) begin
      order[order_write] <= {staged_bank, staged_chained, staged_word[40:0]};
    end
  end

  assign order_read_next = order_read + {4'd0, read_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
    end else begin
      if (staged_valid) begin
        order_write <= order_write + 5'd1;
      end
      order_read <= order_read_next;
    end
  end

  // The look-ahead takes the issue register while its entry is not yet written, so
  // read data may follow its request at the port by any number of cycles.
  always_comb begin
    if (staged_valid && (order_read_next == order_write)) begin
      order_next = {staged_bank, staged_chained, staged_word[40:0]};
    end else begin
      order_next = order[order_read_next];
    end
  end

  always_ff @(posedge clk) begin
    pending      <= {order_next[43:41], order_next[37:0]};
    pending_word <= 8'b1 << order_next[40:38];
  end

  assign alu_chained   = pending[38];
  assign alu_word      = pending_word;
  assign alu_count     = pending[37:34];
  assign alu_op        = pending[33:32];
  assign alu_operand   = pending[31:0];
  assign alu_next_word = 8'b1 << order_next[40:38];

  // COLUMN KEYS
  logic [22:0] key [4][BANK_ENTRIES];
  logic [BANK_ENTRIES-1:0] live [4];
  logic [2:0]  alloc_ptr [4];
  logic [2:0]  free_ptr [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic free_here;
    logic staged_here;

    assign staged_here = staged_valid && (staged_bank == 2'(bank));
    assign free_here   = read_valid && (pending[40:39] == 2'(bank));

    always_ff @(posedge clk) begin
      if (staged_here) begin
        key[bank][alloc_ptr[bank]] <= staged_word[63:41];
      end
    end

    // A full bank can free and allocate the same entry in one cycle, so the
    // allocation is written last.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live[bank]      <= '0;
        alloc_ptr[bank] <= '0;
        free_ptr[bank]  <= '0;
      end else begin
        if (free_here) begin
          live[bank][free_ptr[bank]] <= 1'b0;
          free_ptr[bank]             <= free_ptr[bank] + 3'd1;
        end
        if (staged_here) begin
          live[bank][alloc_ptr[bank]] <= 1'b1;
          alloc_ptr[bank]             <= alloc_ptr[bank] + 3'd1;
        end
      end
    end

    // BLOCKED TEST
    logic [BANK_ENTRIES-1:0] head_hit;
    logic [BANK_ENTRIES-1:0] next_hit;
    logic                    staged_head_hit;
    logic                    staged_next_hit;

    for (genvar entry = 0; entry < BANK_ENTRIES; entry++) begin : g_entry
      assign head_hit[entry] = live[bank][entry] && (key[bank][entry] == head_column[23*bank +: 23]);
      assign next_hit[entry] = live[bank][entry] && (key[bank][entry] == next_column[23*bank +: 23]);
    end

    assign staged_head_hit = staged_here && (staged_word[63:41] == head_column[23*bank +: 23]);
    assign staged_next_hit = staged_here && (staged_word[63:41] == next_column[23*bank +: 23]);

    assign head_match[bank] = (|head_hit) || staged_head_hit;
    assign next_match[bank] = (|next_hit) || staged_next_hit;
  end

  assign busy = staged_valid || (|live[0]) || (|live[1]) || (|live[2]) || (|live[3]);

endmodule

// Bank arbiter: chained head first, blocked heads skipped, round robin otherwise.
module topaz_slice_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  // queue heads
  input  logic [255:0] head_word,       // bank b at 64b+63:64b
  input  logic [91:0]  next_column,     // {row, col} of the next head, bank b at 23b+22:23b
  input  logic [7:0]   head_count,      // head registers in use, 2 bits per bank
  input  logic [3:0]   credit_available,

  // in-flight table
  input  logic [3:0]   head_match,
  input  logic [3:0]   next_match,
  input  logic         busy,

  // grant
  output logic [3:0]   grant,
  output logic         grant_valid,
  output logic [1:0]   grant_bank,
  output logic         grant_chained,
  output logic [63:0]  grant_word
);

  localparam logic [3:0] CHAIN_LIMIT = 4'd8;

  logic [3:0]  head_open;               // head present, flags computed, not blocked
  logic [3:0]  head_chained;
  logic [3:0]  ahead [4];               // banks served before bank b in round-robin order
  logic [3:0]  chain_run;               // consecutive chained grants, saturates
  logic        chain_full;              // chain_run has reached CHAIN_LIMIT
  logic [1:0]  prev_bank;
  logic [22:0] prev_column;

  logic [3:0]  eligible;
  logic [3:0]  chain_eligible;
  logic [3:0]  other_eligible;
  logic        take_chain;
  logic [3:0]  round_robin;

  // GRANT
  assign eligible       = head_open & credit_available;
  assign chain_eligible = eligible & head_chained;
  assign other_eligible = eligible & ~head_chained;
  assign take_chain     = (chain_eligible != 4'd0) && !(chain_full && (other_eligible != 4'd0));

  for (genvar bank = 0; bank < 4; bank++) begin : g_round_robin
    assign round_robin[bank] = other_eligible[bank] && ((other_eligible & ahead[bank]) == 4'd0);
  end

  assign grant         = take_chain ? chain_eligible : round_robin;
  assign grant_valid   = grant != 4'd0;
  assign grant_bank    = {grant[3] | grant[2], grant[3] | grant[1]};
  assign grant_chained = take_chain;

  always_comb begin
    grant_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      grant_word = grant_word | ({64{grant[bank]}} & head_word[64*bank +: 64]);
    end
  end

  // ROUND-ROBIN ORDER
  // The priority masks for the bank after the last grant are kept in registers, so
  // the grant needs no decode of the last bank.
  function automatic logic [3:0] ahead_of(input logic [1:0] bank, input logic [1:0] last);
    logic [1:0] rank;
    logic [1:0] other_rank;
    rank     = bank - last - 2'd1;
    ahead_of = '0;
    for (int other = 0; other < 4; other++) begin
      other_rank = 2'(other) - last - 2'd1;
      ahead_of[other] = other_rank < rank;
    end
  endfunction

  for (genvar bank = 0; bank < 4; bank++) begin : g_ahead
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ahead[bank] <= ahead_of(2'(bank), 2'd0);
      end else if (grant_valid) begin
        ahead[bank] <= ahead_of(2'(bank), grant_bank);
      end
    end
  end

  // CHAIN STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_bank  <= '0;
      chain_run  <= '0;
      chain_full <= 1'b0;
    end else if (grant_valid) begin
      prev_bank <= grant_bank;
      if (!take_chain) begin
        chain_run  <= '0;
        chain_full <= 1'b0;
      end else if (!chain_full) begin
        chain_run  <= chain_run + 4'd1;
        chain_full <= chain_run == CHAIN_LIMIT - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      prev_column <= grant_word[63:41];
    end
  end

  // FLAGS FOR THE NEXT CYCLE
  // Each bank's head in the next cycle is either its head or, when granted now, its
  // next head. Both are compared in this cycle and the grant picks the result, so
  // the table compare stays off the grant path.
  for (genvar bank = 0; bank < 4; bank++) begin : g_flags
    logic [1:0]  count;
    logic [22:0] column;
    logic        same_column;
    logic        follows_prev;
    logic        open_next;
    logic        chained_next;

    assign count        = head_count[2*bank +: 2];
    assign column       = head_word[64*bank+41 +: 23];
    assign same_column  = column == next_column[23*bank +: 23];
    assign follows_prev = (prev_bank == 2'(bank)) && (prev_column == column) && busy;

    // A table that is not empty holds the previous request, because entries leave in
    // issue order.
    always_comb begin
      if (grant[bank]) begin
        chained_next = same_column;
        open_next    = (count >= 2'd2) && (same_column || !next_match[bank]);
      end else begin
        chained_next = !grant_valid && follows_prev;
        open_next    = (count != 2'd0) && (chained_next || !head_match[bank]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_open[bank]    <= 1'b0;
        head_chained[bank] <= 1'b0;
      end else begin
        head_open[bank]    <= open_next;
        head_chained[bank] <= chained_next;
      end
    end
  end

endmodule

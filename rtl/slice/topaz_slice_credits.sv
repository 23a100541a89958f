// Request credit counters, one per bank.
module topaz_slice_credits (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] take,        // request granted to the bank
  input  logic [3:0] give,        // registered bk_credit
  output logic [3:0] available
);

  import topaz_pkg::*;

  logic [3:0] count [4];
  logic [3:0] count_next [4];
  logic [3:0] nonzero;            // count above zero, kept as a flag for the grant path

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign count_next[bank] = count[bank] + {3'd0, give[bank]} - {3'd0, take[bank]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[bank]   <= 4'(BANK_CREDITS);
        nonzero[bank] <= 1'b1;
      end else begin
        count[bank]   <= count_next[bank];
        nonzero[bank] <= count_next[bank] != 4'd0;
      end
    end

    // A credit arriving in this cycle can be spent in this cycle.
    assign available[bank] = nonzero[bank] || give[bank];
  end

endmodule

// Wrapping 32-bit event counter with a registered carry into its upper part.
module topaz_dist_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  increment,
  output logic [31:0] value
);

  logic [7:0]  low;
  logic [23:0] high;
  logic        carry;             // low part wrapped in the previous cycle
  logic [8:0]  low_sum;

  // The carry into the upper 24 bits is registered to keep the adder short.
  // The read value adds a pending carry, so it is exact in every cycle.
  assign low_sum = {1'b0, low} + {5'd0, increment};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      low   <= '0;
      high  <= '0;
      carry <= 1'b0;
    end else begin
      low   <= low_sum[7:0];
      high  <= high + 24'(carry);
      carry <= low_sum[8];
    end
  end

  assign value = {high + 24'(carry), low};

endmodule

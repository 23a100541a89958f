// RMW ALU stage with the one-cycle forwarding loop for chained requests.
module topaz_slice_alu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_valid,
  input  logic [255:0] read_data,
  input  logic         chained,
  input  logic [7:0]   word,           // one-hot word in the column
  input  logic [3:0]   count,          // count_minus_one
  input  logic [1:0]   op,
  input  logic [31:0]  operand,
  input  logic [7:0]   next_word,      // one-hot word of the RMW that follows in issue order
  output logic         result_valid,
  output logic [255:0] result,
  output logic [4:0]   result_count    // updates retired by this write, 1 to 16
);

  import topaz_pkg::*;

  logic [255:0] source;
  logic [31:0]  forward;          // last result's word at the index of the next RMW
  logic [31:0]  read_word;
  logic [31:0]  value;
  logic [31:0]  updated;
  logic [255:0] merged;
  logic [31:0]  result_next_word;
  logic [31:0]  source_next_word;

  // WORD SELECT
  always_comb begin
    read_word        = '0;
    result_next_word = '0;
    source_next_word = '0;
    for (int index = 0; index < 8; index++) begin
      read_word        = read_word | ({32{word[index]}} & read_data[32*index +: 32]);
      result_next_word = result_next_word | ({32{next_word[index]}} & result[32*index +: 32]);
      source_next_word = source_next_word | ({32{next_word[index]}} & source[32*index +: 32]);
    end
  end

  // UPDATE
  // A chained RMW takes the column from the previous result, which is the write that
  // its own read could not see.
  assign source  = chained ? result : read_data;
  assign value   = chained ? forward : read_word;
  assign updated = apply_op(op, value, operand);

  for (genvar index = 0; index < 8; index++) begin : g_word
    assign merged[32*index +: 32] = word[index] ? updated : source[32*index +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      result       <= merged;
      result_count <= {1'b0, count} + 5'd1;
    end
  end

  // FORWARDING LOOP
  // The word that the next RMW addresses is picked from the new result one cycle
  // early, so the loop closes through the adder and two multiplexers only.
  always_ff @(posedge clk) begin
    if (!read_valid) begin
      forward <= result_next_word;
    end else if ((word & next_word) != 8'd0) begin
      forward <= updated;
    end else begin
      forward <= source_next_word;
    end
  end

endmodule

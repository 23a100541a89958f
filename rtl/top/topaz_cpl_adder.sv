// Sum of the slices' completion counts and the running completion total.
module topaz_cpl_adder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] slice_count,  // 5 bits per slice, slice 0 lowest
  output logic        cpl_valid,
  output logic [6:0]  cpl_count,
  output logic [31:0] cpl_total
);

  logic [19:0] count;
  logic [6:0]  sum;

  // SLICE COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= slice_count;
    end
  end

  // SUM
  assign sum = 7'(count[4:0]) + 7'(count[9:5]) + 7'(count[14:10]) + 7'(count[19:15]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_count <= '0;
      cpl_valid <= 1'b0;
    end else begin
      cpl_count <= sum;
      cpl_valid <= (sum != 7'd0);
    end
  end

  // RUNNING TOTAL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_total <= '0;
    end else begin
      cpl_total <= cpl_total + 32'(cpl_count);
    end
  end

endmodule

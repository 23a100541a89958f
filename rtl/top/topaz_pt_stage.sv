// One register stage of the pass-through bus.
module topaz_pt_stage (
  input  logic         clk,
  input  logic [575:0] data_in,
  output logic [575:0] data_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule

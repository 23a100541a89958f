// Distributor counters and register read decode.
module topaz_dist_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_addr,
  input  logic        flit_accepted,
  input  logic [7:0]  lanes_sent,       // slice port valids
  input  logic        stall,
  input  logic [6:0]  flit_level,
  output logic        response_valid,
  output logic [31:0] response_data
);

  localparam logic [31:0] DIST_ID = 32'h4449_5354;

  logic [31:0] flits;
  logic [31:0] lanes;
  logic [31:0] stalls;
  logic [3:0]  lane_count;
  logic [31:0] read_value;

  // COUNTERS
  always_comb begin
    lane_count = '0;
    for (int port = 0; port < 8; port++) begin
      lane_count = lane_count + 4'(lanes_sent[port]);
    end
  end

  topaz_dist_counter u_flits (
    .clk       (clk),
    .reset_n   (reset_n),
    .increment (4'(flit_accepted)),
    .value     (flits)
  );

  topaz_dist_counter u_lanes (
    .clk       (clk),
    .reset_n   (reset_n),
    .increment (lane_count),
    .value     (lanes)
  );

  topaz_dist_counter u_stalls (
    .clk       (clk),
    .reset_n   (reset_n),
    .increment (4'(stall)),
    .value     (stalls)
  );

  // READ DECODE
  always_comb begin
    case (request_addr)
      8'h00:   read_value = DIST_ID;
      8'h04:   read_value = flits;
      8'h08:   read_value = lanes;
      8'h0C:   read_value = {25'd0, flit_level};
      8'h10:   read_value = stalls;
      default: read_value = '0;
    endcase
  end

  assign response_valid = request_valid;
  assign response_data  = (request_valid && !request_write) ? read_value : '0;

endmodule

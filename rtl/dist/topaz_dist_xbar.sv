// Head flit data slots and the 8x8 lane crossbar to the slice ports.
module topaz_dist_xbar (
  input  logic         clk,
  input  logic [1:0]   slot_write,
  input  logic [511:0] write_data,
  input  logic [15:0]  write_bank_low,
  input  logic [7:0]   lane_slot,       // data slot that drives each lane
  input  logic [63:0]  port_select,     // lane one-hot, 8 bits per port
  output logic [7:0]   port_valid,
  output logic [511:0] port_data,
  output logic [15:0]  port_bank
);

  logic [1:0][7:0][65:0] slot;          // {bank low, update} per lane
  logic [7:0][65:0]      lane_bus;

  // DATA SLOTS
  for (genvar index = 0; index < 2; index++) begin : g_slot
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        if (slot_write[index]) begin
          slot[index][lane] <= {write_bank_low[2*lane +: 2], write_data[64*lane +: 64]};
        end
      end
    end
  end

  // LANE STAGE
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign lane_bus[lane] = lane_slot[lane] ? slot[1][lane] : slot[0][lane];
  end

  // PORT STAGE
  for (genvar port = 0; port < 8; port++) begin : g_port
    logic [65:0] port_bus;

    always_comb begin
      port_bus = '0;
      for (int lane = 0; lane < 8; lane++) begin
        port_bus = port_bus | (lane_bus[lane] & {66{port_select[8*port+lane]}});
      end
    end

    assign port_valid[port]         = |port_select[8*port +: 8];
    assign port_data[64*port +: 64] = port_bus[63:0];
    assign port_bank[2*port +: 2]   = port_bus[65:64];
  end

endmodule

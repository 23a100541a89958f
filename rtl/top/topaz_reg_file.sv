// Top-level registers on the register clock.
module topaz_reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:2] addr,
  input  logic        write,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        hit,
  output logic [31:0] rdata,
  input  logic        core_in_reset,
  input  logic [31:0] cpl_total
);

  localparam logic [31:0] ID_VALUE = 32'h5441_5543;

  logic [31:0] scratch;

  assign hit = (addr[11:4] == 8'h00);

  // SCRATCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (write && hit && (addr[3:2] == 2'd1) && wstrb[b]) begin
          scratch[8*b +: 8] <= wdata[8*b +: 8];
        end
      end
    end
  end

  // READ
  always_comb begin
    case (addr[3:2])
      2'd0:    rdata = ID_VALUE;
      2'd1:    rdata = scratch;
      2'd2:    rdata = {31'd0, core_in_reset};
      default: rdata = cpl_total;
    endcase
  end

endmodule

// Slice register block on the register bus.
module topaz_slice_regs #(
  parameter int FUSE_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // request, registered at the port
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_addr,
  input  logic [31:0] request_wdata,

  // response, registered at the port
  output logic        response_valid,
  output logic [31:0] response_data,

  // configuration and status
  output logic [7:0]  max_age,
  input  logic [4:0]  entries_used,
  input  logic        rmw_busy,

  // events
  input  logic [1:0]  update_taken,
  input  logic [1:0]  update_fused,
  input  logic        rmw_written,
  input  logic        row_hit,
  input  logic        chain_issued
);

  localparam logic [31:0] SLICE_ID = 32'h534C_0000 + 32'(FUSE_ENTRIES);

  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_CONFIG   = 8'h04;
  localparam logic [7:0] ADDR_STATUS   = 8'h08;
  localparam logic [7:0] ADDR_UPDATES  = 8'h0C;
  localparam logic [7:0] ADDR_RMWS     = 8'h10;
  localparam logic [7:0] ADDR_FUSES    = 8'h14;
  localparam logic [7:0] ADDR_ROW_HITS = 8'h18;
  localparam logic [7:0] ADDR_CHAINS   = 8'h1C;

  logic [31:0] updates;
  logic [31:0] rmws;
  logic [31:0] fuses;
  logic [31:0] row_hits;
  logic [31:0] chains;
  logic [31:0] read_value;
  logic        unused_wdata;

  assign unused_wdata = ^request_wdata[31:8];

  // CONFIG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_age <= 8'd32;
    end else if (request_valid && request_write && (request_addr == ADDR_CONFIG)) begin
      max_age <= request_wdata[7:0];
    end
  end

  // EVENTS
  // Events are registered first, so the counters start from flops and not from the
  // grant or the fuse compare.
  logic [1:0] taken_q;
  logic [1:0] fused_q;
  logic       written_q;
  logic       row_hit_q;
  logic       chain_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q   <= '0;
      fused_q   <= '0;
      written_q <= 1'b0;
      row_hit_q <= 1'b0;
      chain_q   <= 1'b0;
    end else begin
      taken_q   <= update_taken;
      fused_q   <= update_fused;
      written_q <= rmw_written;
      row_hit_q <= row_hit;
      chain_q   <= chain_issued;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updates  <= '0;
      rmws     <= '0;
      fuses    <= '0;
      row_hits <= '0;
      chains   <= '0;
    end else begin
      updates  <= updates + 32'(taken_q[0]) + 32'(taken_q[1]);
      rmws     <= rmws + 32'(written_q);
      fuses    <= fuses + 32'(fused_q[0]) + 32'(fused_q[1]);
      row_hits <= row_hits + 32'(row_hit_q);
      chains   <= chains + 32'(chain_q);
    end
  end

  // READ DATA
  always_comb begin
    case (request_addr)
      ADDR_ID:       read_value = SLICE_ID;
      ADDR_CONFIG:   read_value = {24'd0, max_age};
      ADDR_STATUS:   read_value = {23'd0, rmw_busy, 3'd0, entries_used};
      ADDR_UPDATES:  read_value = updates;
      ADDR_RMWS:     read_value = rmws;
      ADDR_FUSES:    read_value = fuses;
      ADDR_ROW_HITS: read_value = row_hits;
      ADDR_CHAINS:   read_value = chains;
      default:       read_value = '0;
    endcase
  end

  assign response_valid = request_valid;
  assign response_data  = request_write ? 32'd0 : read_value;

endmodule

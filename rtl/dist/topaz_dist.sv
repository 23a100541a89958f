// Distributor partition from the flit port to the eight slice ports.
module topaz_dist (
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,         // used once the scan chains are stitched
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [511:0] upd_data,
  output logic [7:0]   sl_valid,
  output logic [511:0] sl_data,
  output logic [15:0]  sl_bank,
  input  logic [7:0]   sl_credit,
  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [7:0]   rb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  rb_wdata,        // no writable register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         rb_ack,
  output logic [31:0]  rb_rdata
);

  logic         reset_n;                // registered core reset
  logic         port_valid;
  logic         port_ready;             // upd_ready as the host saw it
  logic [511:0] port_data;
  logic [7:0]   credit_return;
  logic         request_valid;
  logic         request_write;
  logic [7:0]   request_addr;
  logic         ready_q;
  logic [7:0]   out_valid;
  logic [511:0] out_data;
  logic [15:0]  out_bank;
  logic         ack_q;
  logic [31:0]  rdata_q;

  logic         flit_write;
  logic         space;
  logic [6:0]   fifo_level;
  logic         head_valid;
  logic [15:0]  head_slice;
  logic [7:0]   head_live;
  logic         head_take;
  logic [511:0] taken_data;
  logic [15:0]  taken_bank_low;
  logic [63:0]  port_select;
  logic [7:0]   lane_slot;
  logic [1:0]   slot_write;
  logic [1:0]   window_level;
  logic [7:0]   xbar_valid;
  logic [511:0] xbar_data;
  logic [15:0]  xbar_bank;
  logic         response_valid;
  logic [31:0]  response_data;

  // INPUT PORT REGISTERS
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid    <= 1'b0;
      port_ready    <= 1'b0;
      credit_return <= '0;
      request_valid <= 1'b0;
    end else begin
      port_valid    <= upd_valid;
      port_ready    <= ready_q;
      credit_return <= sl_credit;
      request_valid <= rb_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data     <= upd_data;
    request_write <= rb_write;
    request_addr  <= rb_addr;
  end

  // FLIT FIFO
  assign flit_write = port_valid & port_ready;

  topaz_dist_fifo u_fifo (
    .clk            (clk),
    .reset_n        (reset_n),
    .write_valid    (flit_write),
    .write_data     (port_data),
    .space          (space),
    .level          (fifo_level),
    .head_valid     (head_valid),
    .head_slice     (head_slice),
    .head_live      (head_live),
    .head_take      (head_take),
    .taken_data     (taken_data),
    .taken_bank_low (taken_bank_low)
  );

  // DISPATCH
  topaz_dist_dispatch u_dispatch (
    .clk           (clk),
    .reset_n       (reset_n),
    .head_valid    (head_valid),
    .head_slice    (head_slice),
    .head_live     (head_live),
    .head_take     (head_take),
    .credit_return (credit_return),
    .port_select   (port_select),
    .lane_slot     (lane_slot),
    .slot_write    (slot_write),
    .window_level  (window_level)
  );

  // CROSSBAR
  topaz_dist_xbar u_xbar (
    .clk            (clk),
    .slot_write     (slot_write),
    .write_data     (taken_data),
    .write_bank_low (taken_bank_low),
    .lane_slot      (lane_slot),
    .port_select    (port_select),
    .port_valid     (xbar_valid),
    .port_data      (xbar_data),
    .port_bank      (xbar_bank)
  );

  // REGISTER BLOCK
  topaz_dist_regs u_regs (
    .clk            (clk),
    .reset_n        (reset_n),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .flit_accepted  (flit_write),
    .lanes_sent     (out_valid),
    .stall          (port_valid & ~port_ready),
    .flit_level     (fifo_level + 7'(window_level)),
    .response_valid (response_valid),
    .response_data  (response_data)
  );

  // OUTPUT PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q   <= 1'b0;
      out_valid <= '0;
      ack_q     <= 1'b0;
      rdata_q   <= '0;
    end else begin
      ready_q   <= space;
      out_valid <= xbar_valid;
      ack_q     <= response_valid;
      rdata_q   <= response_data;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= xbar_data;
    out_bank <= xbar_bank;
  end

  assign upd_ready = ready_q;
  assign sl_valid  = out_valid;
  assign sl_data   = out_data;
  assign sl_bank   = out_bank;
  assign rb_ack    = ack_q;
  assign rb_rdata  = rdata_q;
  assign scan_out  = '0;

endmodule

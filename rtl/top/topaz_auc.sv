// Topaz-AUC top level: register access, completions and partitions.
module topaz_auc (
  // CLOCKS, RESETS, TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg_en,
  input  logic         axil_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,         // bits 3:0 open until the top's chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out,

  // UPDATES AND COMPLETIONS
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [511:0] upd_data,
  output logic         cpl_valid,
  output logic [6:0]   cpl_count,

  // BANK INTERFACE 0
  output logic         bk0_req_valid,
  output logic [1:0]   bk0_req_bank,
  output logic [16:0]  bk0_req_row,
  output logic [5:0]   bk0_req_col,
  input  logic [3:0]   bk0_credit,
  input  logic         bk0_rd_valid,
  input  logic [255:0] bk0_rd_data,
  input  logic         bk0_rd_row_hit,
  output logic         bk0_wr_valid,
  output logic [255:0] bk0_wr_data,

  // BANK INTERFACE 1
  output logic         bk1_req_valid,
  output logic [1:0]   bk1_req_bank,
  output logic [16:0]  bk1_req_row,
  output logic [5:0]   bk1_req_col,
  input  logic [3:0]   bk1_credit,
  input  logic         bk1_rd_valid,
  input  logic [255:0] bk1_rd_data,
  input  logic         bk1_rd_row_hit,
  output logic         bk1_wr_valid,
  output logic [255:0] bk1_wr_data,

  // BANK INTERFACE 2
  output logic         bk2_req_valid,
  output logic [1:0]   bk2_req_bank,
  output logic [16:0]  bk2_req_row,
  output logic [5:0]   bk2_req_col,
  input  logic [3:0]   bk2_credit,
  input  logic         bk2_rd_valid,
  input  logic [255:0] bk2_rd_data,
  input  logic         bk2_rd_row_hit,
  output logic         bk2_wr_valid,
  output logic [255:0] bk2_wr_data,

  // BANK INTERFACE 3
  output logic         bk3_req_valid,
  output logic [1:0]   bk3_req_bank,
  output logic [16:0]  bk3_req_row,
  output logic [5:0]   bk3_req_col,
  input  logic [3:0]   bk3_credit,
  input  logic         bk3_rd_valid,
  input  logic [255:0] bk3_rd_data,
  input  logic         bk3_rd_row_hit,
  output logic         bk3_wr_valid,
  output logic [255:0] bk3_wr_data,

  // PASS-THROUGH BUS
  input  logic [575:0] pt_in,
  output logic [575:0] pt_out,

  // AXI4-LITE, ON CLK_REG
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

  logic         clk_reg_enable;
  logic         clk_reg;
  logic         core_rst_n;       // synchronized, synchronous from here on
  logic         reg_rst_n;        // synchronized, synchronous from here on
  logic         core_in_reset;
  logic [575:0] pt_middle;

  logic         dist_upd_ready;
  logic [7:0]   sl_valid;
  logic [511:0] sl_data;
  logic [15:0]  sl_bank;
  logic [7:0]   sl_credit;
  logic [19:0]  slice_cpl_count;
  logic [31:0]  cpl_total;

  logic [4:0]   rb_valid;
  logic         rb_write;
  logic [7:0]   rb_addr;
  logic [31:0]  rb_wdata;
  logic [4:0]   rb_ack;
  logic [159:0] rb_rdata;

  logic [11:2]  reg_addr;
  logic         reg_write;
  logic [31:0]  reg_wdata;
  logic [3:0]   reg_wstrb;
  logic         reg_hit;
  logic [31:0]  reg_rdata;

  logic         bridge_busy;
  logic         bridge_start;
  logic         bridge_write;
  logic [10:0]  bridge_addr;
  logic [31:0]  bridge_wdata;
  logic         bridge_done;
  logic         bridge_error;
  logic [31:0]  bridge_rdata;

  // REGISTER CLOCK
  // The enable flop has no reset, because a reset would stop the register
  // clock that the register reset itself needs.
  always_ff @(posedge clk) begin
    clk_reg_enable <= clk_reg_en;
  end

  topaz_clock_gate u_reg_clock_gate (
    .clk         (clk),
    .enable      (clk_reg_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_reg)
  );

  // RESET SYNCHRONIZERS
  topaz_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  topaz_sync u_reg_reset_sync (
    .clk      (clk),
    .async_in (axil_rst_n),
    .sync_out (reg_rst_n)
  );

  // REGISTER ACCESS
  assign core_in_reset = !core_rst_n;

  topaz_axil_slave u_axil_slave (
    .clk           (clk_reg),
    .rst_n         (reg_rst_n),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_wstrb     (reg_wstrb),
    .reg_hit       (reg_hit),
    .reg_rdata     (reg_rdata),
    .core_in_reset (core_in_reset),
    .bridge_busy   (bridge_busy),
    .bridge_start  (bridge_start),
    .bridge_write  (bridge_write),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_done   (bridge_done),
    .bridge_error  (bridge_error),
    .bridge_rdata  (bridge_rdata)
  );

  topaz_reg_file u_reg_file (
    .clk           (clk_reg),
    .rst_n         (reg_rst_n),
    .addr          (reg_addr),
    .write         (reg_write),
    .wdata         (reg_wdata),
    .wstrb         (reg_wstrb),
    .hit           (reg_hit),
    .rdata         (reg_rdata),
    .core_in_reset (core_in_reset),
    .cpl_total     (cpl_total)
  );

  topaz_rb_bridge u_rb_bridge (
    .clk_reg    (clk_reg),
    .reg_rst_n  (reg_rst_n),
    .start      (bridge_start),
    .write      (bridge_write),
    .addr       (bridge_addr),
    .wdata      (bridge_wdata),
    .busy       (bridge_busy),
    .done       (bridge_done),
    .error      (bridge_error),
    .rdata      (bridge_rdata),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .rb_valid   (rb_valid),
    .rb_write   (rb_write),
    .rb_addr    (rb_addr),
    .rb_wdata   (rb_wdata),
    .rb_ack     (rb_ack),
    .rb_rdata   (rb_rdata)
  );

  // COMPLETIONS
  topaz_cpl_adder u_cpl_adder (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slice_count (slice_cpl_count),
    .cpl_valid   (cpl_valid),
    .cpl_count   (cpl_count),
    .cpl_total   (cpl_total)
  );

  // PASS-THROUGH BUS
  topaz_pt_stage u_pt_stage1 (
    .clk      (clk),
    .data_in  (pt_in),
    .data_out (pt_middle)
  );

  topaz_pt_stage u_pt_stage2 (
    .clk      (clk),
    .data_in  (pt_middle),
    .data_out (pt_out)
  );

  // DISTRIBUTOR
  // The distributor's ready is registered, so the synchronized reset gates it
  // here to close the port in the cycle after the reset asserts.
  assign upd_ready = dist_upd_ready && core_rst_n;

  topaz_dist u_dist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .upd_valid (upd_valid),
    .upd_ready (dist_upd_ready),
    .upd_data  (upd_data),
    .sl_valid  (sl_valid),
    .sl_data   (sl_data),
    .sl_bank   (sl_bank),
    .sl_credit (sl_credit),
    .rb_valid  (rb_valid[0]),
    .rb_write  (rb_write),
    .rb_addr   (rb_addr),
    .rb_wdata  (rb_wdata),
    .rb_ack    (rb_ack[0]),
    .rb_rdata  (rb_rdata[31:0])
  );

  // SLICES
  topaz_slice u_slice0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .in_valid      (sl_valid[1:0]),
    .in_data       (sl_data[127:0]),
    .in_bank       (sl_bank[3:0]),
    .in_credit     (sl_credit[1:0]),
    .bk_req_valid  (bk0_req_valid),
    .bk_req_bank   (bk0_req_bank),
    .bk_req_row    (bk0_req_row),
    .bk_req_col    (bk0_req_col),
    .bk_credit     (bk0_credit),
    .bk_rd_valid   (bk0_rd_valid),
    .bk_rd_data    (bk0_rd_data),
    .bk_rd_row_hit (bk0_rd_row_hit),
    .bk_wr_valid   (bk0_wr_valid),
    .bk_wr_data    (bk0_wr_data),
    .cpl_count     (slice_cpl_count[4:0]),
    .rb_valid      (rb_valid[1]),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_ack        (rb_ack[1]),
    .rb_rdata      (rb_rdata[63:32])
  );

  topaz_slice u_slice1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .in_valid      (sl_valid[3:2]),
    .in_data       (sl_data[255:128]),
    .in_bank       (sl_bank[7:4]),
    .in_credit     (sl_credit[3:2]),
    .bk_req_valid  (bk1_req_valid),
    .bk_req_bank   (bk1_req_bank),
    .bk_req_row    (bk1_req_row),
    .bk_req_col    (bk1_req_col),
    .bk_credit     (bk1_credit),
    .bk_rd_valid   (bk1_rd_valid),
    .bk_rd_data    (bk1_rd_data),
    .bk_rd_row_hit (bk1_rd_row_hit),
    .bk_wr_valid   (bk1_wr_valid),
    .bk_wr_data    (bk1_wr_data),
    .cpl_count     (slice_cpl_count[9:5]),
    .rb_valid      (rb_valid[2]),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_ack        (rb_ack[2]),
    .rb_rdata      (rb_rdata[95:64])
  );

  topaz_slice u_slice2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .in_valid      (sl_valid[5:4]),
    .in_data       (sl_data[383:256]),
    .in_bank       (sl_bank[11:8]),
    .in_credit     (sl_credit[5:4]),
    .bk_req_valid  (bk2_req_valid),
    .bk_req_bank   (bk2_req_bank),
    .bk_req_row    (bk2_req_row),
    .bk_req_col    (bk2_req_col),
    .bk_credit     (bk2_credit),
    .bk_rd_valid   (bk2_rd_valid),
    .bk_rd_data    (bk2_rd_data),
    .bk_rd_row_hit (bk2_rd_row_hit),
    .bk_wr_valid   (bk2_wr_valid),
    .bk_wr_data    (bk2_wr_data),
    .cpl_count     (slice_cpl_count[14:10]),
    .rb_valid      (rb_valid[3]),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_ack        (rb_ack[3]),
    .rb_rdata      (rb_rdata[127:96])
  );

  topaz_slice u_slice3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .in_valid      (sl_valid[7:6]),
    .in_data       (sl_data[511:384]),
    .in_bank       (sl_bank[15:12]),
    .in_credit     (sl_credit[7:6]),
    .bk_req_valid  (bk3_req_valid),
    .bk_req_bank   (bk3_req_bank),
    .bk_req_row    (bk3_req_row),
    .bk_req_col    (bk3_req_col),
    .bk_credit     (bk3_credit),
    .bk_rd_valid   (bk3_rd_valid),
    .bk_rd_data    (bk3_rd_data),
    .bk_rd_row_hit (bk3_rd_row_hit),
    .bk_wr_valid   (bk3_wr_valid),
    .bk_wr_data    (bk3_wr_data),
    .cpl_count     (slice_cpl_count[19:15]),
    .rb_valid      (rb_valid[4]),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_ack        (rb_ack[4]),
    .rb_rdata      (rb_rdata[159:128])
  );

  // TOP SCAN CHAINS
  assign scan_out[3:0] = 4'd0;

endmodule

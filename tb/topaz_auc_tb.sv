module topaz_auc_tb;

  import topaz_ref_model_pkg::*;
  import topaz_tb_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] TOP_ID        = 12'h000;
  localparam bit [11:0] TOP_SCRATCH   = 12'h004;
  localparam bit [11:0] TOP_STATUS    = 12'h008;
  localparam bit [11:0] TOP_CPL_TOTAL = 12'h00C;
  localparam bit [11:0] DIST_BASE     = 12'h100;
  localparam bit [11:0] SLICE_BASE    = 12'h200;

  localparam bit [7:0] DIST_ID     = 8'h00;
  localparam bit [7:0] DIST_FLITS  = 8'h04;
  localparam bit [7:0] DIST_LANES  = 8'h08;
  localparam bit [7:0] DIST_STATUS = 8'h0C;
  localparam bit [7:0] DIST_STALLS = 8'h10;

  localparam bit [7:0] SLICE_ID       = 8'h00;
  localparam bit [7:0] SLICE_CONFIG   = 8'h04;
  localparam bit [7:0] SLICE_STATUS   = 8'h08;
  localparam bit [7:0] SLICE_UPDATES  = 8'h0C;
  localparam bit [7:0] SLICE_RMWS     = 8'h10;
  localparam bit [7:0] SLICE_FUSES    = 8'h14;
  localparam bit [7:0] SLICE_ROW_HITS = 8'h18;
  localparam bit [7:0] SLICE_CHAINS   = 8'h1C;

  localparam bit [31:0] ID_TOP   = 32'h5441_5543;
  localparam bit [31:0] ID_DIST  = 32'h4449_5354;
  localparam bit [31:0] ID_SLICE = 32'h534C_0000;

  localparam bit [2:0] OKAY    = 3'b000;
  localparam bit [2:0] SLVERR  = 3'b010;
  localparam bit [2:0] DECERR  = 3'b011;
  localparam bit [2:0] DROPPED = 3'b100;

  localparam int RESET_MINIMUM = 8;  // clk cycles, both resets
  localparam int MAX_AGE_RESET = 32;

  // CLOCK
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic clk_reg_en = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_reg_en <= ~clk_reg_en;
  end

  // DESIGN
  logic         upd_valid;
  logic         upd_ready;
  logic [511:0] upd_data;
  logic         cpl_valid;
  logic [6:0]   cpl_count;
  logic [23:0]  scan_out;
  logic [575:0] pt_in = '0;
  logic [575:0] pt_out;

  logic         bk_req_valid[4];
  logic [1:0]   bk_req_bank[4];
  logic [16:0]  bk_req_row[4];
  logic [5:0]   bk_req_col[4];
  logic [3:0]   bk_credit[4];
  logic         bk_rd_valid[4];
  logic [255:0] bk_rd_data[4];
  logic         bk_rd_row_hit[4];
  logic         bk_wr_valid[4];
  logic [255:0] bk_wr_data[4];

  logic        axil_awvalid;
  logic        axil_awready;
  logic [11:0] axil_awaddr;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [11:0] axil_araddr;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  // MISSION MODE
  // The func constraints leave the slices' scan_in pins untimed, which holds
  // only while scan_en stays low. Every mission run checks what it drives.
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  always @(posedge clk) begin
    if (scan_en !== 1'b0 || test_mode !== 1'b0) begin
      fail($sformatf("scan_en %b, test_mode %b in mission mode", scan_en, test_mode));
    end
  end

  topaz_auc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_reg_en     (clk_reg_en),
    .axil_rst_n     (axil_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (24'h0),
    .scan_out       (scan_out),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_data       (upd_data),
    .cpl_valid      (cpl_valid),
    .cpl_count      (cpl_count),
    .bk0_req_valid  (bk_req_valid[0]),
    .bk0_req_bank   (bk_req_bank[0]),
    .bk0_req_row    (bk_req_row[0]),
    .bk0_req_col    (bk_req_col[0]),
    .bk0_credit     (bk_credit[0]),
    .bk0_rd_valid   (bk_rd_valid[0]),
    .bk0_rd_data    (bk_rd_data[0]),
    .bk0_rd_row_hit (bk_rd_row_hit[0]),
    .bk0_wr_valid   (bk_wr_valid[0]),
    .bk0_wr_data    (bk_wr_data[0]),
    .bk1_req_valid  (bk_req_valid[1]),
    .bk1_req_bank   (bk_req_bank[1]),
    .bk1_req_row    (bk_req_row[1]),
    .bk1_req_col    (bk_req_col[1]),
    .bk1_credit     (bk_credit[1]),
    .bk1_rd_valid   (bk_rd_valid[1]),
    .bk1_rd_data    (bk_rd_data[1]),
    .bk1_rd_row_hit (bk_rd_row_hit[1]),
    .bk1_wr_valid   (bk_wr_valid[1]),
    .bk1_wr_data    (bk_wr_data[1]),
    .bk2_req_valid  (bk_req_valid[2]),
    .bk2_req_bank   (bk_req_bank[2]),
    .bk2_req_row    (bk_req_row[2]),
    .bk2_req_col    (bk_req_col[2]),
    .bk2_credit     (bk_credit[2]),
    .bk2_rd_valid   (bk_rd_valid[2]),
    .bk2_rd_data    (bk_rd_data[2]),
    .bk2_rd_row_hit (bk_rd_row_hit[2]),
    .bk2_wr_valid   (bk_wr_valid[2]),
    .bk2_wr_data    (bk_wr_data[2]),
    .bk3_req_valid  (bk_req_valid[3]),
    .bk3_req_bank   (bk_req_bank[3]),
    .bk3_req_row    (bk_req_row[3]),
    .bk3_req_col    (bk_req_col[3]),
    .bk3_credit     (bk_credit[3]),
    .bk3_rd_valid   (bk_rd_valid[3]),
    .bk3_rd_data    (bk_rd_data[3]),
    .bk3_rd_row_hit (bk_rd_row_hit[3]),
    .bk3_wr_valid   (bk_wr_valid[3]),
    .bk3_wr_data    (bk_wr_data[3]),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp)
  );

  // BANKS
  for (genvar slice = 0; slice < 4; slice++) begin : g_bank
    topaz_bank_model #(.SLICE(slice)) u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (bk_req_valid[slice]),
      .req_bank   (bk_req_bank[slice]),
      .req_row    (bk_req_row[slice]),
      .req_col    (bk_req_col[slice]),
      .credit     (bk_credit[slice]),
      .rd_valid   (bk_rd_valid[slice]),
      .rd_data    (bk_rd_data[slice]),
      .rd_row_hit (bk_rd_row_hit[slice]),
      .wr_valid   (bk_wr_valid[slice]),
      .wr_data    (bk_wr_data[slice])
    );
  end

  // HOST SIDE
  topaz_flit_source u_source (
    .clk       (clk),
    .rst_n     (rst_n),
    .upd_ready (upd_ready),
    .upd_valid (upd_valid),
    .upd_data  (upd_data)
  );

  topaz_scoreboard u_scoreboard (
    .clk       (clk),
    .rst_n     (rst_n),
    .cpl_valid (cpl_valid),
    .cpl_count (cpl_count)
  );

  topaz_axil_master u_axil (
    .clk        (clk),
    .clk_reg_en (clk_reg_en),
    .axil_rst_n (axil_rst_n),
    .awvalid    (axil_awvalid),
    .awready    (axil_awready),
    .awaddr     (axil_awaddr),
    .wvalid     (axil_wvalid),
    .wready     (axil_wready),
    .wdata      (axil_wdata),
    .wstrb      (axil_wstrb),
    .bvalid     (axil_bvalid),
    .bready     (axil_bready),
    .bresp      (axil_bresp),
    .arvalid    (axil_arvalid),
    .arready    (axil_arready),
    .araddr     (axil_araddr),
    .rvalid     (axil_rvalid),
    .rready     (axil_rready),
    .rdata      (axil_rdata),
    .rresp      (axil_rresp)
  );

  // PASS-THROUGH BUS
  // Every bit is walked high and low when pt_walk is set, else the bus is random.
  bit [575:0] pt_history[2];
  int         pt_samples = 0;
  bit         pt_walk = 0;
  int         pt_step = 0;
  longint     pt_checked = 0;

  always @(posedge clk) begin
    bit [575:0] next;
    if (pt_samples >= 2) begin
      if (pt_out != pt_history[1]) begin
        fail($sformatf("pt_out differs from pt_in of two cycles before in bits %h", pt_out ^ pt_history[1]));
      end
      pt_checked++;
    end
    pt_history[1] = pt_history[0];
    pt_history[0] = pt_in;
    pt_samples++;
    if (pt_walk && pt_step < 576) begin
      next = '0;
      next[pt_step] = 1'b1;
    end else if (pt_walk && pt_step < 1152) begin
      next = '1;
      next[pt_step - 576] = 1'b0;
    end else begin
      for (int part = 0; part < 18; part++) begin
        next[32*part +: 32] = $urandom();
      end
    end
    pt_step++;
    pt_in <= next;
  end

  // REQUEST GAPS PER BANK
  bit     gap_watch = 0;
  longint last_request[16];
  longint longest_gap[16];

  always @(posedge clk) begin
    if (gap_watch && rst_n) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (bk_req_valid[slice]) begin
          int bank;
          bank = 4 * slice + int'(bk_req_bank[slice]);
          if (cycle - last_request[bank] > longest_gap[bank]) begin
            longest_gap[bank] = cycle - last_request[bank];
          end
          last_request[bank] = cycle;
        end
      end
    end
  end

  // COMPLETION COUNTS
  bit completion_log_on = 0;
  int completion_log[$];

  always @(posedge clk) begin
    if (completion_log_on && rst_n && cpl_count != 0) begin
      completion_log.push_back(int'(cpl_count));
    end
  end

  // HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_negedge();
    @(negedge clk);
  endtask

  function automatic bit [11:0] slice_register(int slice, bit [7:0] offset);
    return SLICE_BASE + 12'(slice * 256) + 12'(offset);
  endfunction

  function automatic bit [11:0] dist_register(bit [7:0] offset);
    return DIST_BASE + 12'(offset);
  endfunction

  task automatic expect_read(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string name);
    bit [31:0] data;
    bit [2:0]  resp;
    u_axil.read(address, data, resp, $urandom_range(2, 0));
    if (resp != OKAY) begin
      fail($sformatf("read of %s (%h) answered %b, not OKAY", name, address, resp));
    end else if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, data, expected, mask));
    end
  endtask

  task automatic expect_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobes, bit [2:0] expected, string name);
    bit [2:0] resp;
    u_axil.write(address, data, strobes, resp, $urandom_range(2, 0));
    if (resp != expected) begin
      fail($sformatf("write of %s (%h) answered %b, expected %b", name, address, resp, expected));
    end
  endtask

  task automatic expect_read_resp(bit [11:0] address, bit [2:0] expected, string name);
    bit [31:0] data;
    bit [2:0]  resp;
    u_axil.read(address, data, resp);
    if (resp != expected) begin
      fail($sformatf("read of %s (%h) answered %b, expected %b", name, address, resp, expected));
    end
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit [2:0] resp;
    u_axil.read(address, data, resp);
    if (resp != OKAY) begin
      fail($sformatf("read of %h answered %b, not OKAY", address, resp));
    end
  endtask

  task automatic set_max_age(int value);
    for (int slice = 0; slice < 4; slice++) begin
      expect_write(slice_register(slice, SLICE_CONFIG), 32'(value), 4'hF, OKAY, "slice CONFIG");
    end
  endtask

  // RESETS
  // A reset asserted at a fraction of the cycle after one edge is first
  // sampled low at the next edge, and stays low for exactly low_cycles samples.
  task automatic start_resets(int core_cycles, int register_cycles);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b1;
      end
      begin
        repeat (register_cycles) @(posedge clk);
        #(0.6 * period_ns);
        axil_rst_n = 1'b1;
      end
    join
  endtask

  task automatic pulse_core_reset(int low_cycles, real assert_at = 0.3, real release_at = 0.6);
    @(posedge clk);
    #(assert_at * period_ns);
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    u_scoreboard.check_reset_prefix();
    repeat (low_cycles - 2) @(posedge clk);
    #(release_at * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_register_reset(int low_cycles, real assert_at = 0.4, real release_at = 0.7);
    @(posedge clk);
    #(assert_at * period_ns);
    axil_rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(release_at * period_ns);
    axil_rst_n = 1'b1;
  endtask

  // Both resets asserted together, with their releases offset_cycles apart.
  task automatic pulse_both_resets(int low_cycles, int offset_cycles);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    u_scoreboard.check_reset_prefix();
    repeat (low_cycles - 2) @(posedge clk);
    #(0.5 * period_ns);
    if (offset_cycles >= 0) begin
      rst_n = 1'b1;
    end else begin
      axil_rst_n = 1'b1;
    end
    repeat ((offset_cycles >= 0) ? offset_cycles : -offset_cycles) @(posedge clk);
    #(0.2 * period_ns);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
  endtask

  // TRAFFIC
  localparam int MODE_RANDOM     = 0;
  localparam int MODE_STRIDE     = 1;
  localparam int MODE_SEQUENTIAL = 2;
  localparam int MODE_POOL       = 3;

  bit            feeder_on = 0;
  int            feeder_mode = MODE_RANDOM;
  int            feeder_empty_percent = 0;
  int            feeder_gap_percent = 0;
  word_address_t feeder_next = '0;
  column_key_t   pool[$];
  column_key_t   avoided[column_key_t];

  function automatic word_address_t pool_address();
    return address_in_column(pool[$urandom_range(pool.size() - 1, 0)], 3'($urandom()));
  endfunction

  function automatic void make_pool(int size);
    pool.delete();
    for (int index = 0; index < size; index++) begin
      column_key_t key;
      key = {4'($urandom()), 17'($urandom_range(3, 0)), 6'($urandom_range(7, 0))};
      if (!avoided.exists(key)) begin
        pool.push_back(key);
      end
    end
    if (pool.size() == 0) begin
      pool.push_back({4'h0, 17'h1_0000, 6'h3f});
    end
  endfunction

  function automatic bit [511:0] next_flit();
    bit [511:0] flit;
    for (int lane = 0; lane < 8; lane++) begin
      word_address_t address;
      case (feeder_mode)
        MODE_STRIDE: begin
          address = feeder_next;
          feeder_next = feeder_next + 30'd128;
        end
        MODE_SEQUENTIAL: begin
          address = feeder_next;
          feeder_next = feeder_next + 30'd1;
        end
        MODE_POOL: begin
          address = pool_address();
        end
        default: begin
          do begin
            address = random_address();
          end while (avoided.size() != 0 && avoided.exists(key_of(address)));
        end
      endcase
      if (feeder_empty_percent != 0 && $urandom_range(99, 0) < feeder_empty_percent) begin
        flit[64*lane +: 64] = make_update(address, OP_NONE, $urandom());
      end else begin
        flit[64*lane +: 64] = random_update(address);
      end
    end
    return flit;
  endfunction

  task automatic feeder();
    while (feeder_on) begin
      if (u_source.depth() < 4) begin
        int gap;
        gap = (feeder_gap_percent != 0 && $urandom_range(99, 0) < feeder_gap_percent) ? $urandom_range(6, 1) : 0;
        u_source.push(next_flit(), gap);
      end
      @(posedge clk);
    end
  endtask

  task automatic start_feeder(int mode);
    feeder_mode = mode;
    feeder_on = 1;
    fork
      feeder();
    join_none
  endtask

  task automatic stop_feeder();
    feeder_on = 0;
    @(posedge clk);
  endtask

  task automatic send_flits(int count);
    for (int index = 0; index < count; index++) begin
      u_source.push(next_flit());
    end
  endtask

  function automatic bit [511:0] empty_flit();
    bit [511:0] flit;
    for (int lane = 0; lane < 8; lane++) begin
      flit[64*lane +: 64] = make_update(random_address(), OP_NONE, $urandom());
    end
    return flit;
  endfunction

  // DRAIN AND COMPARE
  task automatic wait_source_empty(int limit = 100000);
    int edges;
    edges = 0;
    while (u_source.depth() != 0) begin
      @(posedge clk);
      edges++;
      if (edges > limit) begin
        fail($sformatf("flit source still holds %0d flits after %0d cycles", u_source.depth(), limit));
        return;
      end
    end
  endtask

  task automatic drain(int limit = 20000);
    int edges;
    int quiet;
    wait_source_empty(limit);
    edges = 0;
    quiet = 0;
    while (quiet < 24) begin
      @(posedge clk);
      edges++;
      if (completions == model.accepted && banks_idle() && u_source.depth() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (edges > limit) begin
        fail($sformatf("no drain after %0d cycles: %0d of %0d updates completed, banks idle %0d",
                       limit, completions, model.accepted, banks_idle()));
        return;
      end
    end
  endtask

  task automatic drain_and_compare(string phase, int limit = 20000);
    int mismatches;
    drain(limit);
    mismatches = u_scoreboard.compare_memory();
    note($sformatf("%s: %0d updates, %0d completions, %0d bank writes, %0d mismatching words",
                   phase, model.accepted, completions, total_writes, mismatches));
  endtask

  task automatic check_counters(bit with_stalls);
    bit [31:0] data;
    expect_read(TOP_CPL_TOTAL, 32'(completions), '1, "CPL_TOTAL");
    expect_read(TOP_STATUS, 32'h0, 32'h1, "STATUS core in reset");
    expect_read(dist_register(DIST_FLITS), 32'(flits_accepted), '1, "distributor FLITS");
    expect_read(dist_register(DIST_LANES), 32'(model.accepted), '1, "distributor LANES");
    expect_read(dist_register(DIST_STATUS), 32'h0, 32'h7F, "distributor STATUS");
    if (with_stalls) begin
      expect_read(dist_register(DIST_STALLS), 32'(stall_cycles), '1, "distributor STALLS");
    end
    for (int slice = 0; slice < 4; slice++) begin
      bit [31:0] updates;
      bit [31:0] chains;
      updates = 32'(model.accepted_per_slice[slice]);
      expect_read(slice_register(slice, SLICE_UPDATES), updates, '1, $sformatf("slice %0d UPDATES", slice));
      expect_read(slice_register(slice, SLICE_RMWS), 32'(slice_writes[slice]), '1, $sformatf("slice %0d RMWS", slice));
      expect_read(slice_register(slice, SLICE_FUSES), updates - 32'(slice_writes[slice]), '1,
                  $sformatf("slice %0d FUSES", slice));
      expect_read(slice_register(slice, SLICE_ROW_HITS), 32'(slice_row_hits[slice]), '1,
                  $sformatf("slice %0d ROW_HITS", slice));
      expect_read(slice_register(slice, SLICE_STATUS), 32'h0, 32'h11F, $sformatf("slice %0d STATUS", slice));
      read_register(slice_register(slice, SLICE_CHAINS), chains);
      note($sformatf("slice %0d: %0d updates, %0d RMWs, %0d row hits, %0d chained", slice, updates,
                     slice_writes[slice], slice_row_hits[slice], chains));
      if (chains < 32'(slice_chains[slice]) || chains > 32'(slice_chains[slice] + slice_chains_possible[slice])) begin
        fail($sformatf("slice %0d CHAINS reads %0d, the bank side saw %0d chained and %0d more that may chain",
                       slice, chains, slice_chains[slice], slice_chains_possible[slice]));
      end
    end
  endtask

  // Every bank must reach all eight credits, and never more: the bank side
  // flags a ninth request. The long latency keeps every credit out at once.
  task automatic check_full_credits(string phase);
    int saved_latency;
    int saved_jitter;
    int saved_stall;
    bit [511:0] flit;
    column_key_t keys[16][$];
    saved_latency = bank_latency;
    saved_jitter = bank_jitter;
    saved_stall = stall_percent;
    drain(20000);
    bank_latency = 60;
    bank_jitter = 0;
    stall_percent = 0;
    clear_max_outstanding();
    for (int bank = 0; bank < 16; bank++) begin
      for (int index = 0; index < 10; index++) begin
        column_key_t key;
        key = {4'(bank), 17'h1_8000 + 17'($urandom_range(4095, 0)), 6'(index * 6 + bank % 6)};
        keys[bank].push_back(key);
      end
    end
    for (int round = 0; round < 20; round++) begin
      for (int lane = 0; lane < 8; lane++) begin
        int bank;
        column_key_t key;
        bank = (round % 2) * 8 + lane;
        key = keys[bank].pop_front();
        flit[64*lane +: 64] = make_update(address_in_column(key, 3'($urandom())), OP_ADD, $urandom());
      end
      u_source.push(flit);
    end
    drain(20000);
    for (int bank = 0; bank < 16; bank++) begin
      if (bank_max_outstanding[bank] != 8) begin
        fail($sformatf("%s: bank %0d of slice %0d had at most %0d requests out, not its 8 credits",
                       phase, bank % 4, bank / 4, bank_max_outstanding[bank]));
      end
    end
    bank_latency = saved_latency;
    bank_jitter = saved_jitter;
    stall_percent = saved_stall;
    void'(u_scoreboard.compare_memory());
  endtask

  function automatic void set_banks(int latency, int jitter, int delay, int stall);
    bank_latency = latency;
    bank_jitter = jitter;
    credit_delay = delay;
    stall_percent = stall;
  endfunction

  // RATE OVER A STEADY WINDOW
  task automatic measure_rate(string figure, int warm_cycles, int window_cycles, output real rate, input bit detail = 0);
    longint start_writes;
    longint start_requests;
    longint start_offered;
    longint start_accepted;
    longint start_stalls;
    longint start_gaps[4];
    longint start_lanes[4];
    real    scale;
    wait_cycles(warm_cycles);
    start_writes = total_writes;
    start_requests = total_requests;
    start_offered = offered_lanes;
    start_accepted = model.accepted;
    start_stalls = stall_cycles;
    start_gaps = slice_request_gaps;
    start_lanes = model.accepted_per_slice;
    wait_cycles(window_cycles);
    rate = real'(total_writes - start_writes) * 1000.0 / real'(window_cycles);
    note($sformatf("cycles without a request in the window: %0d %0d %0d %0d, upd_ready low in %0d",
                   slice_request_gaps[0] - start_gaps[0], slice_request_gaps[1] - start_gaps[1],
                   slice_request_gaps[2] - start_gaps[2], slice_request_gaps[3] - start_gaps[3],
                   stall_cycles - start_stalls));
    if (detail) begin
      scale = 1000.0 / real'(window_cycles);
      note($sformatf("per 1,000 cycles from cycle %0d for %0d: %0.1f updates offered, %0.1f accepted, %0.1f RMWs issued, %0.1f written",
                     warm_cycles, window_cycles, real'(offered_lanes - start_offered) * scale,
                     real'(model.accepted - start_accepted) * scale, real'(total_requests - start_requests) * scale, rate));
      note($sformatf("updates accepted per slice per 1,000 cycles: %0.1f %0.1f %0.1f %0.1f",
                     real'(model.accepted_per_slice[0] - start_lanes[0]) * scale,
                     real'(model.accepted_per_slice[1] - start_lanes[1]) * scale,
                     real'(model.accepted_per_slice[2] - start_lanes[2]) * scale,
                     real'(model.accepted_per_slice[3] - start_lanes[3]) * scale));
    end
    if (figure != "") begin
      $display("FIGURE %s %0.1f", figure, rate);
    end
  endtask

  // TESTS
  // Every traffic seed starts on a drained block and is measured after its
  // own warm-up. The figure is the mean of the seeds' windows: one window of
  // 100,000 cycles reads the steady rate within about 6 either way, so the
  // lowest of a few seeds would pass or fail by the choice of seeds, while the
  // mean of 16 has a spread under 2. The lowest window and the spread are
  // printed beside it. +warm and +window move the window of every seed and add
  // the offered and issued rates; +workload_seeds sets the number of seeds.
  localparam int WORKLOAD_SEEDS = 16;
  localparam real RATE_GOAL = 3960.0;

  task automatic test_workload();
    real rate;
    real sum;
    real sum_squares;
    real mean;
    real deviation;
    real lowest;
    int  lowest_seed;
    int  seeds;
    int  window;
    int  warm;
    bit  detail;
    detail = 0;
    if ($value$plusargs("window=%d", window)) begin
      detail = 1;
    end else begin
      window = 100000;
    end
    if ($value$plusargs("warm=%d", warm)) begin
      detail = 1;
    end else begin
      warm = 20000;
    end
    if (!$value$plusargs("workload_seeds=%d", seeds)) begin
      seeds = WORKLOAD_SEEDS;
    end
    if (seeds < 2) begin
      fail($sformatf("workload: %0d seeds give no mean with a spread", seeds));
      seeds = 2;
    end
    set_banks(4, 0, 1, 0);
    void'($value$plusargs("bank_latency=%d", bank_latency));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    sum = 0.0;
    sum_squares = 0.0;
    for (int seed = 1; seed <= seeds; seed++) begin
      void'($urandom(seed));
      start_feeder(MODE_RANDOM);
      measure_rate("", warm, window, rate, detail);
      stop_feeder();
      note($sformatf("workload seed %0d: %0.1f RMW per 1,000 cycles over cycles %0d to %0d of its traffic",
                     seed, rate, warm, warm + window));
      sum += rate;
      sum_squares += rate * rate;
      if (seed == 1 || rate < lowest) begin
        lowest = rate;
        lowest_seed = seed;
      end
      drain_and_compare($sformatf("workload seed %0d", seed));
      forget_settled_columns();
    end
    mean = sum / real'(seeds);
    // Standard deviation of one window over the seeds, and of their mean.
    deviation = (sum_squares - sum * mean) / real'(seeds - 1);
    deviation = (deviation > 0.0) ? $sqrt(deviation) : 0.0;
    note($sformatf("workload: mean of %0d seeds %0.1f, one window's standard deviation %0.1f, the mean's %0.1f, lowest window %0.1f (seed %0d)",
                   seeds, mean, deviation, deviation / $sqrt(real'(seeds)), lowest, lowest_seed));
    $display("FIGURE rmw_per_kcycle %0.1f", mean);
    $display("FIGURE rmw_per_kcycle_lowest_window %0.1f", lowest);
    if (mean < RATE_GOAL) begin
      fail($sformatf("mean steady rate %0.1f RMW per 1,000 cycles over %0d seeds is under the goal of 3,960", mean, seeds));
    end
    check_counters(1);
  endtask

  task automatic test_stride();
    real rate;
    set_banks(4, 0, 1, 0);
    feeder_next = random_address();
    start_feeder(MODE_STRIDE);
    measure_rate("stride_rmw_per_kcycle", 1000, 3000, rate);
    stop_feeder();
    if (rate <= 2000.0) begin
      fail($sformatf("stride of 128 words gives %0.1f RMW per 1,000 cycles, no more than two slices could give", rate));
    end
    drain_and_compare("stride");
    check_counters(1);
  endtask

  task automatic test_sequential();
    real rate;
    set_banks(4, 0, 1, 0);
    feeder_next = random_address() & ~30'h7;
    start_feeder(MODE_SEQUENTIAL);
    measure_rate("sequential_rmw_per_kcycle", 1000, 3000, rate);
    stop_feeder();
    if (rate <= 1000.0) begin
      fail($sformatf("consecutive words give %0.1f RMW per 1,000 cycles, no more than one slice could give", rate));
    end
    drain_and_compare("sequential");
    check_counters(1);
  endtask

  // FUSING UNDER THE NEARLY-FULL LEVEL
  // With MAX_AGE 255 and one update reaching the slice in every cycle, only
  // fullness could evict while a stream lasts. One or two words leave more
  // than 4 entries free, so an entry must keep taking its word's updates
  // until it holds 16 or the input goes idle.
  bit [31:0] fuses_before;

  function automatic word_address_t fusing_word(int slice);
    return address_at(4'(4 * slice + $urandom_range(3, 0)), 17'($urandom()), 6'($urandom()), 3'($urandom()));
  endfunction

  function automatic string count_list(int counts[$]);
    string text;
    text = "";
    foreach (counts[index]) begin
      text = {text, $sformatf(" %0d", counts[index])};
    end
    return text;
  endfunction

  task automatic watch_fusing(int slice, word_address_t words[$]);
    read_register(slice_register(slice, SLICE_FUSES), fuses_before);
    foreach (words[index]) begin
      watched_writes[key_of(words[index])] = 0;
    end
    completion_log.delete();
    completion_log_on = 1;
  endtask

  // Each word leaves in one RMW, the completions carry exactly the fused
  // counts, and FUSES rises by the updates that opened no entry.
  task automatic expect_fusing(string phase, int slice, word_address_t words[$], int counts[$]);
    bit [31:0] fuses_after;
    drain_and_compare(phase);
    completion_log_on = 0;
    foreach (words[index]) begin
      if (watched_writes[key_of(words[index])] != 1) begin
        fail($sformatf("%s: word %h left in %0d RMWs, not one", phase, words[index], watched_writes[key_of(words[index])]));
      end
      watched_writes.delete(key_of(words[index]));
    end
    completion_log.sort();
    counts.sort();
    if (count_list(completion_log) != count_list(counts)) begin
      fail($sformatf("%s: cpl_count gave%s, expected%s", phase, count_list(completion_log), count_list(counts)));
    end
    read_register(slice_register(slice, SLICE_FUSES), fuses_after);
    if (fuses_after - fuses_before != 32'(counts.sum() - counts.size())) begin
      fail($sformatf("%s: FUSES rose by %0d, expected %0d", phase, fuses_after - fuses_before,
                     counts.sum() - counts.size()));
    end
  endtask

  task automatic check_stream_fusing();
    bit [511:0]    flit;
    word_address_t words[$];
    int            lane;
    int            second;
    int            slice;
    set_max_age(255);

    // Two words of one slice in turn, 16 updates each, one flit a cycle
    for (slice = 0; slice < 4; slice++) begin
      words = '{fusing_word(slice)};
      do begin
        words[1] = fusing_word(slice);
      end while (key_of(words[1]) == key_of(words[0]));
      lane = $urandom_range(7, 0);
      watch_fusing(slice, words);
      for (int index = 0; index < 32; index++) begin
        flit = empty_flit();
        flit[64*lane +: 64] = make_update(words[index % 2], OP_ADD, $urandom());
        u_source.push(flit);
      end
      expect_fusing($sformatf("two words in turn, slice %0d", slice), slice, words, '{16, 16});
    end

    // Single updates to one word, then a pair of it in one flit
    for (int singles = 2; singles <= 14; singles++) begin
      slice = $urandom_range(3, 0);
      words = '{fusing_word(slice)};
      lane = $urandom_range(6, 0);
      second = $urandom_range(7, lane + 1);
      watch_fusing(slice, words);
      for (int index = 0; index < singles; index++) begin
        flit = empty_flit();
        flit[64*lane +: 64] = make_update(words[0], OP_ADD, $urandom());
        u_source.push(flit);
      end
      flit = empty_flit();
      flit[64*lane +: 64] = make_update(words[0], OP_ADD, $urandom());
      flit[64*second +: 64] = make_update(words[0], OP_ADD, $urandom());
      u_source.push(flit);
      expect_fusing($sformatf("%0d single updates and a pair, slice %0d", singles, slice), slice, words,
                    '{singles + 2});
    end
    set_max_age(MAX_AGE_RESET);
  endtask

  task automatic test_hot();
    word_address_t hot;
    word_address_t probe;
    bit [511:0]    flit;
    longint        start_completions;
    longint        start_cycle;
    int            probe_index;
    int            hot_after;
    column_key_t   hot_key;
    column_key_t   probe_key;

    // Streams that fuse, from the core reset on
    set_banks(4, 0, 1, 0);
    check_stream_fusing();

    // Same op, every update fuses
    for (int op = 1; op <= 3; op++) begin
      hot = random_address();
      start_completions = completions;
      start_cycle = cycle;
      for (int index = 0; index < 64; index++) begin
        for (int lane = 0; lane < 8; lane++) begin
          flit[64*lane +: 64] = make_update(hot, 2'(op), random_operand(2'(op)));
        end
        u_source.push(flit);
      end
      drain_and_compare($sformatf("hot word, op %0d", op));
      if (op == 1) begin
        $display("FIGURE hot_updates_per_kcycle %0.1f",
                 real'(completions - start_completions) * 1000.0 / real'(cycle - start_cycle));
      end
    end

    // One hot word per slice, so that full entries can retire in one cycle
    begin
      word_address_t hot_words[4];
      for (int slice = 0; slice < 4; slice++) begin
        do begin
          hot_words[slice] = random_address();
        end while (slice_of(hot_words[slice]) != slice);
      end
      for (int index = 0; index < 96; index++) begin
        for (int lane = 0; lane < 8; lane++) begin
          flit[64*lane +: 64] = make_update(hot_words[lane / 2], OP_ADD, $urandom_range(15, 1));
        end
        u_source.push(flit);
      end
      drain_and_compare("hot word in every slice");

      // Sixteen updates per slice, then an idle input, so that full entries
      // can leave all four slices together.
      for (int burst = 0; burst < 6; burst++) begin
        for (int index = 0; index < 8; index++) begin
          for (int lane = 0; lane < 8; lane++) begin
            flit[64*lane +: 64] = make_update(hot_words[lane / 2], OP_ADD, $urandom_range(15, 1));
          end
          u_source.push(flit, (index == 0) ? 60 : 0);
        end
      end
      drain_and_compare("full entries in every slice");
      $display("FIGURE most_completions_in_cycle %0d", u_scoreboard.most_in_cycle);
    end

    // Alternating ops chain without end under a short credit loop, so the
    // chain limit must let another bank of the slice through.
    set_banks(1, 0, 1, 0);
    for (int trial = 0; trial < 3; trial++) begin
      hot = random_address();
      hot_key = key_of(hot);
      do begin
        probe = random_address();
        probe_key = key_of(probe);
      end while (probe_key[26:25] != hot_key[26:25] || probe_key[24:23] == hot_key[24:23]);
      request_log.delete();
      request_log_on = 1;
      for (int index = 0; index < 33; index++) begin
        for (int lane = 0; lane < 8; lane++) begin
          bit [1:0] op;
          op = (lane % 2 == 0) ? OP_ADD : OP_MIN;
          flit[64*lane +: 64] = make_update(hot, op, (op == OP_MIN) ? 32'hF000_0000 | $urandom() : $urandom_range(255, 1));
        end
        if (index == 16) begin
          flit = empty_flit();
          flit[63:0] = make_update(probe, OP_ADD, 32'd1);
        end
        u_source.push(flit);
      end
      drain_and_compare($sformatf("alternating hot word, trial %0d", trial));
      request_log_on = 0;
      probe_index = -1;
      hot_after = 0;
      foreach (request_log[index]) begin
        if (request_log[index] == probe_key) begin
          probe_index = index;
        end else if (probe_index >= 0 && request_log[index] == hot_key) begin
          hot_after++;
        end
      end
      if (probe_index < 0) begin
        fail("the probe update to another bank was never requested");
      end else if (hot_after < 88) begin
        fail($sformatf("the probe to another bank went out with only %0d of the 128 later hot RMWs left behind it",
                       hot_after));
      end
      if (trial == 0) begin
        $display("FIGURE hot_rmws_after_probe %0d", hot_after);
      end
    end
    test_round_robin();
    check_counters(0);
  endtask

  // The four banks of every slice, each with a backlog of distinct columns
  // and a short credit loop, are all eligible in every cycle, so grants rotate.
  task automatic test_round_robin();
    bit [511:0] flit;
    int         picked[4][$];
    int         breaks;
    int         counted;
    int         most_breaks;
    set_banks(1, 0, 1, 0);
    request_log.delete();
    request_log_on = 1;
    for (int index = 0; index < 96; index++) begin
      for (int lane = 0; lane < 8; lane++) begin
        column_key_t key;
        key = random_key_in_bank(4 * (lane / 2) + (2 * index + lane % 2) % 4);
        flit[64*lane +: 64] = random_update(address_in_column(key, 3'($urandom())));
      end
      u_source.push(flit);
    end
    drain_and_compare("round robin");
    request_log_on = 0;
    foreach (request_log[index]) begin
      picked[request_log[index][26:25]].push_back(int'(request_log[index][24:23]));
    end
    most_breaks = 0;
    for (int slice = 0; slice < 4; slice++) begin
      breaks = 0;
      counted = 0;
      for (int index = 32; index + 64 < picked[slice].size(); index++) begin
        counted++;
        if (picked[slice][index] != (picked[slice][index - 1] + 1) % 4) begin
          breaks++;
        end
      end
      if (breaks > most_breaks) begin
        most_breaks = breaks;
      end
      if (counted < 64 || breaks * 10 > counted) begin
        fail($sformatf("slice %0d: %0d of %0d grants in the steady window do not follow round robin",
                       slice, breaks, counted));
      end
    end
    $display("FIGURE round_robin_breaks %0d", most_breaks);
  endtask

  // Two or more updates to one word in one flit, with and without an
  // existing fuse entry, in the same slice back to back.
  task automatic test_same_word();
    bit [511:0] flit;
    for (int trial = 0; trial < 160; trial++) begin
      word_address_t word;
      word_address_t filler;
      bit [1:0]      first_op;
      bit [1:0]      second_op;
      word = random_address();
      do begin
        filler = random_address();
      end while (slice_of(filler) != slice_of(word) || key_of(filler) == key_of(word));
      first_op = random_op();
      second_op = random_op();
      case (trial % 5)
        0: begin
          flit = empty_flit();
          flit[63:0] = make_update(word, first_op, random_operand(first_op));
          flit[127:64] = make_update(word, second_op, random_operand(second_op));
          u_source.push(flit);
        end
        1: begin
          flit = empty_flit();
          flit[63:0] = make_update(word, OP_ADD, 32'd5);
          flit[127:64] = make_update(filler, random_op(), $urandom());
          flit[191:128] = make_update(word, OP_MIN, 32'd12);
          flit[255:192] = make_update(word, OP_ADD, 32'd1);
          u_source.push(flit);
        end
        2: begin
          flit = empty_flit();
          flit[63:0] = make_update(word, first_op, random_operand(first_op));
          flit[127:64] = make_update(filler, random_op(), $urandom());
          u_source.push(flit);
          flit = empty_flit();
          flit[63:0] = make_update(word, second_op, random_operand(second_op));
          flit[127:64] = make_update(word, random_op(), random_operand(OP_MIN));
          u_source.push(flit);
        end
        3: begin
          for (int lane = 0; lane < 8; lane++) begin
            flit[64*lane +: 64] = make_update(word, (lane < 4) ? first_op : second_op, random_operand(OP_MIN));
          end
          u_source.push(flit);
        end
        default: begin
          for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
            for (int lane = 0; lane < 8; lane++) begin
              flit[64*lane +: 64] = make_update(word, OP_ADD, $urandom_range(1000, 1));
            end
            u_source.push(flit);
          end
          flit = empty_flit();
          flit[63:0] = make_update(word, OP_MIN, $urandom());
          flit[127:64] = make_update(word, OP_ADD, 32'd3);
          u_source.push(flit);
        end
      endcase
      if (trial % 16 == 15) begin
        drain_and_compare($sformatf("same word, trial %0d", trial));
      end
    end
  endtask

  // One word in random lanes of two flits, with random ops, among lanes of
  // the same slice and of others, so that lane order decides the result.
  task automatic test_lane_order();
    bit [511:0] flit;
    for (int trial = 0; trial < 48; trial++) begin
      word_address_t word;
      word = random_address();
      for (int count = 0; count < 2; count++) begin
        for (int lane = 0; lane < 8; lane++) begin
          word_address_t other;
          case ($urandom_range(3, 0))
            0, 1: flit[64*lane +: 64] = random_update(word);
            2: begin
              do begin
                other = random_address();
              end while (slice_of(other) != slice_of(word));
              flit[64*lane +: 64] = random_update(other);
            end
            default: flit[64*lane +: 64] = random_update(random_address());
          endcase
        end
        u_source.push(flit);
      end
      if (trial % 12 == 11) begin
        drain_and_compare($sformatf("lane order, trial %0d", trial));
      end
    end
  endtask

  // Equal column index in two banks of one slice, issued back to back.
  task automatic test_equal_column();
    bit [511:0] flit;
    for (int trial = 0; trial < 48; trial++) begin
      bit [3:0]      bank_a;
      bit [3:0]      bank_b;
      bit [16:0]     row_a;
      bit [16:0]     row_b;
      bit [5:0]      column;
      word_address_t word_a;
      word_address_t word_b;
      bank_a = 4'($urandom());
      bank_b = {bank_a[3:2], bank_a[1:0] + 2'($urandom_range(3, 1))};
      column = 6'($urandom());
      row_a = 17'($urandom());
      row_b = (trial % 3 == 0) ? row_a : 17'($urandom());
      if (trial % 4 == 3) begin
        bank_b = bank_a;
        row_b = row_a ^ 17'h1;
      end
      word_a = address_at(bank_a, row_a, column, 3'($urandom()));
      word_b = address_at(bank_b, row_b, column, word_a[2:0]);
      for (int lane = 0; lane < 8; lane++) begin
        flit[64*lane +: 64] = (lane % 2 == 0) ? random_update(word_a) : random_update(word_b);
        if (lane >= 4) begin
          flit[64*lane +: 64] = random_update((lane % 2 == 0) ? word_a + 30'd1 : word_b + 30'd1);
        end
      end
      u_source.push(flit);
      if (trial % 12 == 11) begin
        drain_and_compare($sformatf("equal column, trial %0d", trial));
      end
    end
  endtask

  // The host rewrites a column through the memory path after the last RMW to
  // it has left, and the next update must apply to the new data.
  task automatic test_outside_writer();
    bit [511:0] flit;
    int         gaps[6] = '{0, 1, 2, 3, 8, 40};
    avoided.delete();
    for (int trial = 0; trial < 24; trial++) begin
      word_address_t word;
      column_key_t   key;
      bit [255:0]    data;
      int            edges;
      word = random_address();
      key = key_of(word);
      avoided[key] = 1;
      watched_writes[key] = 0;
      if (trial % 2 == 1) begin
        feeder_mode = MODE_RANDOM;
        feeder_empty_percent = 50;
        start_feeder(MODE_RANDOM);
      end
      flit = empty_flit();
      flit[64*(trial % 8) +: 64] = random_update(word);
      u_source.push(flit);
      edges = 0;
      while (watched_writes[key] == 0 && edges < 2000) begin
        @(posedge clk);
        edges++;
      end
      if (watched_writes[key] == 0) begin
        fail($sformatf("update to column %h was never written", key));
      end
      repeat (gaps[trial % 6]) @(posedge clk);
      wait_negedge();
      for (int part = 0; part < 8; part++) begin
        data[32*part +: 32] = $urandom();
      end
      outside_write(key, data);
      flit = empty_flit();
      flit[64*((trial + 3) % 8) +: 64] = random_update(word);
      flit[64*((trial + 4) % 8) +: 64] = random_update(address_in_column(key, word[2:0] + 3'd1));
      u_source.push(flit);
      if (trial % 2 == 1) begin
        stop_feeder();
        feeder_empty_percent = 0;
      end
      drain_and_compare($sformatf("outside writer, trial %0d", trial));
      watched_writes.delete(key);
    end

    // Tight case: the column is rewritten in the cycle after the first RMW
    // writes, while a second update to it waits behind another column of
    // the same bank, so that it does not chain and must read the new data.
    for (int trial = 0; trial < 24; trial++) begin
      word_address_t word;
      word_address_t other;
      column_key_t   key;
      bit [255:0]    data;
      word = random_address();
      key = key_of(word);
      do begin
        other = random_address();
      end while (bank_of(other) != bank_of(word) || key_of(other) == key);
      for (int part = 0; part < 8; part++) begin
        data[32*part +: 32] = $urandom();
      end
      armed_writes[key] = data;
      flit = empty_flit();
      flit[63:0] = make_update(word, OP_ADD, $urandom_range(1000, 1));
      flit[127:64] = random_update(other);
      flit[191:128] = make_update(word, OP_OR, 32'(1) << $urandom_range(31, 0));
      if (trial % 2 == 1) begin
        flit[255:192] = make_update(word, OP_MIN, $urandom());
        flit[319:256] = random_update(other + 30'd1);
      end
      u_source.push(flit);
      drain_and_compare($sformatf("outside writer between RMWs, trial %0d", trial));
      if (armed_writes.exists(key)) begin
        fail($sformatf("outside write to column %h never landed", key));
        armed_writes.delete(key);
      end
    end
    avoided.delete();
  endtask

  // One bank behind a slow bank side fills its queue, while another bank of
  // the same slice keeps going.
  task automatic test_full_queue();
    bit [511:0] flit;
    bit [3:0]   busy_bank;
    bit [3:0]   other_bank;
    busy_bank = 4'($urandom());
    other_bank = busy_bank ^ 4'b0001;
    set_banks(40, 0, 1, 0);
    for (int index = 0; index < 48; index++) begin
      for (int lane = 0; lane < 8; lane++) begin
        column_key_t key;
        key = random_key_in_bank((lane == 7) ? other_bank : busy_bank);
        flit[64*lane +: 64] = random_update(address_in_column(key, 3'($urandom())));
      end
      u_source.push(flit);
    end
    drain_and_compare("full bank queue", 40000);
  endtask

  function automatic word_address_t word_in_other_bank(word_address_t word);
    bit [3:0] bank;
    bank = bank_of(word);
    return address_at({bank[3:2], bank[1:0] + 2'($urandom_range(3, 1))}, 17'($urandom()), 6'($urandom()),
                      3'($urandom()));
  endfunction

  // A word takes both ports of every slice with two ops, so that each update
  // opens an entry. The younger entry then meets a later update of each op,
  // zero to two flits later, on either port.
  task automatic test_fuse_entries();
    bit [511:0]    flit;
    word_address_t word[4];
    bit [1:0]      ops[8] = '{OP_ADD, OP_OR, OP_MIN, OP_OR, OP_ADD, OP_MIN, OP_OR, OP_ADD};
    for (int trial = 0; trial < 36; trial++) begin
      bit [1:0] first_op;
      bit [1:0] younger_op;
      bit [1:0] later_op;
      int       between;
      int       port;
      younger_op = 2'(trial % 3 + 1);
      later_op = 2'((trial / 3) % 3 + 1);
      first_op = 2'((younger_op + $urandom_range(1, 0)) % 3 + 1);
      between = (trial < 27) ? trial / 9 : 1;
      port = (trial < 27) ? 0 : 1;
      for (int slice = 0; slice < 4; slice++) begin
        word[slice] = address_at(4'(4 * slice + $urandom_range(3, 0)), 17'($urandom()), 6'($urandom()), 3'($urandom()));
        flit[64*(2*slice) +: 64] = make_update(word[slice], first_op, random_operand(first_op));
        flit[64*(2*slice+1) +: 64] = make_update(word[slice], younger_op, random_operand(younger_op));
      end
      u_source.push(flit, 16);
      for (int index = 0; index < between; index++) begin
        for (int lane = 0; lane < 8; lane++) begin
          flit[64*lane +: 64] = random_update(word_in_other_bank(word[lane / 2]));
        end
        u_source.push(flit);
      end
      for (int slice = 0; slice < 4; slice++) begin
        flit[64*(2*slice+port) +: 64] = make_update(word[slice], later_op, random_operand(later_op));
        flit[64*(2*slice+1-port) +: 64] = random_update(word_in_other_bank(word[slice]));
      end
      u_source.push(flit);
    end

    // All eight entries with one word under alternating ops, then each op again
    for (int slice = 0; slice < 4; slice++) begin
      word[slice] = address_at(4'(4 * slice + $urandom_range(3, 0)), 17'($urandom()), 6'($urandom()), 3'($urandom()));
    end
    for (int index = 0; index < 8; index += 2) begin
      for (int slice = 0; slice < 4; slice++) begin
        flit[64*(2*slice) +: 64] = make_update(word[slice], ops[index], random_operand(ops[index]));
        flit[64*(2*slice+1) +: 64] = make_update(word[slice], ops[index+1], random_operand(ops[index+1]));
      end
      u_source.push(flit, (index == 0) ? 16 : 0);
    end
    for (int op = 1; op <= 3; op++) begin
      for (int slice = 0; slice < 4; slice++) begin
        flit[64*(2*slice) +: 64] = make_update(word[slice], 2'(op), random_operand(2'(op)));
        flit[64*(2*slice+1) +: 64] = random_update(word_in_other_bank(word[slice]));
      end
      u_source.push(flit);
    end
    drain_and_compare("fuse entries");
  endtask

  task automatic test_directed();
    set_banks(3, 0, 1, 0);
    test_fuse_entries();
    test_same_word();
    test_lane_order();
    set_banks(1, 0, 1, 0);
    test_same_word();
    set_banks(2, 0, 1, 0);
    test_equal_column();
    set_banks(1, 0, 2, 0);
    test_equal_column();
    set_banks(6, 2, 2, 0);
    test_outside_writer();
    test_full_queue();
    check_counters(0);
  endtask

  // Partition accesses while the core is in reset answer SLVERR, the top's
  // own registers stay readable, and the register side keeps SCRATCH.
  task automatic check_during_core_reset(bit [31:0] scratch);
    expect_read_resp(slice_register($urandom_range(3, 0), SLICE_ID), SLVERR, "slice ID in core reset");
    expect_read_resp(dist_register(DIST_FLITS), SLVERR, "distributor FLITS in core reset");
    expect_write(slice_register($urandom_range(3, 0), SLICE_CONFIG), 32'd7, 4'hF, SLVERR, "slice CONFIG in core reset");
    expect_read(TOP_STATUS, 32'h1, 32'h1, "STATUS core in reset");
    expect_read(TOP_ID, ID_TOP, '1, "ID in core reset");
    expect_read(TOP_SCRATCH, scratch, '1, "SCRATCH in core reset");
    expect_read(TOP_CPL_TOTAL, 32'h0, '1, "CPL_TOTAL in core reset");
    expect_read_resp(12'h010, DECERR, "unmapped address in core reset");
  endtask

  // Right after the core reset ends, a partition access answers SLVERR or
  // the right data, and within a bound it answers OKAY.
  task automatic access_after_core_reset(int slice);
    bit [31:0] data;
    bit [2:0]  resp;
    int        tries;
    tries = 0;
    do begin
      u_axil.read(slice_register(slice, SLICE_ID), data, resp);
      if (resp == OKAY && data[31:16] != ID_SLICE[31:16]) begin
        fail($sformatf("slice %0d ID reads %h right after the core reset", slice, data));
      end else if (resp != OKAY && resp != SLVERR) begin
        fail($sformatf("slice %0d ID answered %b right after the core reset", slice, resp));
      end
      tries++;
    end while (resp != OKAY && tries < 20);
    if (resp != OKAY) begin
      fail("partition accesses still fail 20 accesses after the core reset");
    end
    expect_read(slice_register(slice, SLICE_CONFIG), 32'(MAX_AGE_RESET), 32'hFF, "slice CONFIG after core reset");
  endtask

  // The round-robin pointer restarts at bank 0, so bank 1 ranks first and
  // bank 0 last. Each slice's first grant after the reset is taken with one
  // lone head, or two heads evicted together, in fixed banks.
  task automatic check_first_grants();
    bit [511:0] flit;
    int         pairs[6][2] = '{'{1, 1}, '{3, 3}, '{1, 2}, '{0, 3}, '{2, 2}, '{0, 0}};
    stop_feeder();
    for (int pattern = 0; pattern < 6; pattern++) begin
      drain_and_compare($sformatf("before first grant, pattern %0d", pattern));
      pulse_core_reset(RESET_MINIMUM);
      access_after_core_reset(pattern % 4);
      flit = empty_flit();
      for (int slice = 0; slice < 4; slice++) begin
        for (int index = 0; index < 2; index++) begin
          if (index == 0 || pairs[pattern][0] != pairs[pattern][1]) begin
            flit[64*(2*slice+index) +: 64] = random_update(address_at(4'(4 * slice + pairs[pattern][index]),
                                                                     17'($urandom()), 6'($urandom()), 3'($urandom())));
          end
        end
      end
      u_source.push(flit);
      drain_and_compare($sformatf("first grant after core reset, banks %0d and %0d", pairs[pattern][0],
                                  pairs[pattern][1]), 2000);
      check_counters(0);
    end
  endtask

  task automatic test_core_reset();
    bit [31:0] scratch;
    scratch = $urandom();
    expect_write(TOP_SCRATCH, scratch, 4'hF, OKAY, "SCRATCH");
    for (int phase = 0; phase < 8; phase++) begin
      int low_cycles;
      set_banks($urandom_range(4, 1), $urandom_range(1, 0), $urandom_range(3, 1), 0);
      set_max_age((phase % 2 == 0) ? 5 : 200);
      feeder_empty_percent = (phase % 3 == 0) ? 25 : 0;
      feeder_gap_percent = (phase % 4 == 1) ? 20 : 0;
      make_pool(48);
      start_feeder((phase % 2 == 0) ? MODE_RANDOM : MODE_POOL);
      wait_cycles($urandom_range(300, 120));
      low_cycles = (phase < 4) ? RESET_MINIMUM + phase : 120;
      fork
        pulse_core_reset(low_cycles, 0.15 + 0.1 * phase, 0.85 - 0.1 * phase);
        begin
          if (low_cycles >= 120) begin
            wait_cycles(4);
            check_during_core_reset(scratch);
          end
        end
      join
      // The feeder keeps a flit waiting, so one goes in the first cycle after release.
      access_after_core_reset(phase % 4);
      wait_cycles($urandom_range(200, 50));
      stop_feeder();
      feeder_empty_percent = 0;
      feeder_gap_percent = 0;
      drain_and_compare($sformatf("core reset, phase %0d", phase));
      check_counters(0);
      check_full_credits($sformatf("core reset, phase %0d", phase));
      expect_read(TOP_SCRATCH, scratch, '1, "SCRATCH after core reset");
    end
    check_first_grants();
  endtask

  // The register reset alone leaves the core running: updates complete
  // exactly, CONFIG keeps its value, CPL_TOTAL still counts from the core
  // reset, and SCRATCH returns to 0.
  task automatic test_register_reset();
    bit [31:0] config_value[4];
    for (int slice = 0; slice < 4; slice++) begin
      config_value[slice] = 32'($urandom_range(250, 2));
      expect_write(slice_register(slice, SLICE_CONFIG), config_value[slice], 4'hF, OKAY, "slice CONFIG");
    end
    set_banks(3, 2, 2, 10);
    for (int trial = 0; trial < 10; trial++) begin
      bit [31:0] scratch;
      bit [31:0] data;
      bit [2:0]  resp;
      int        target;
      scratch = $urandom() | 32'h1;
      expect_write(TOP_SCRATCH, scratch, 4'hF, OKAY, "SCRATCH");
      feeder_empty_percent = 10;
      start_feeder(MODE_RANDOM);
      wait_cycles($urandom_range(60, 10));
      target = trial % 4;
      u_axil.drop_delay = trial % 2;
      fork
        pulse_register_reset((trial < 5) ? RESET_MINIMUM : RESET_MINIMUM + 3 * trial, 0.2 + 0.07 * trial, 0.9 - 0.07 * trial);
        begin
          // Accesses in flight when the reset falls are dropped or complete.
          repeat (6) begin
            bit [31:0] value;
            value = 32'($urandom_range(250, 2));
            u_axil.write(slice_register(target, SLICE_CONFIG), value, 4'hF, resp);
            if (resp == OKAY) begin
              config_value[target] = value;
            end else if (resp != DROPPED) begin
              fail($sformatf("CONFIG write around the register reset answered %b", resp));
            end
            u_axil.read(dist_register(DIST_ID), data, resp);
            if (resp == OKAY && data != ID_DIST) begin
              fail($sformatf("distributor ID reads %h around the register reset", data));
            end
          end
        end
      join
      u_axil.drop_delay = 0;
      // First access after the release
      expect_read(TOP_SCRATCH, 32'h0, '1, "SCRATCH after register reset");
      read_register(slice_register(target, SLICE_CONFIG), data);
      if (data[7:0] != config_value[target][7:0]) begin
        // A write dropped by the reset may still have reached the slice.
        note($sformatf("slice %0d CONFIG reads %0d after the register reset, last acknowledged %0d",
                       target, data[7:0], config_value[target][7:0]));
        config_value[target] = data;
      end
      expect_read(dist_register(DIST_ID), ID_DIST, '1, "distributor ID after register reset");
      stop_feeder();
      feeder_empty_percent = 0;
      drain_and_compare($sformatf("register reset, trial %0d", trial));
      check_counters(0);
      for (int slice = 0; slice < 4; slice++) begin
        expect_read(slice_register(slice, SLICE_CONFIG), config_value[slice], 32'hFF, "slice CONFIG kept");
      end
    end

    // Transfers at the dropped edges
    // Seen from the clk_reg edge E, the reset is first sampled low at E + 1
    // or at E + 2, and both ways the dropped clk_reg edges are E + 2 and E + 4.
    for (int phase = 0; phase < 2; phase++) begin
      for (int slot = 0; slot < 2; slot++) begin
        int dropped;
        expect_write(TOP_SCRATCH, 32'h5A5A_0000 + 32'(slot), 4'hF, OKAY, "SCRATCH");
        dropped = u_axil.dropped_transfers;
        u_axil.wait_reg_edge();
        fork
          begin
            wait_cycles(phase);
            #(0.3 * period_ns);
            axil_rst_n = 1'b0;
            repeat (RESET_MINIMUM) @(posedge clk);
            #(0.5 * period_ns);
            axil_rst_n = 1'b1;
          end
          begin
            repeat (slot) u_axil.wait_reg_edge();
            u_axil.offer(TOP_SCRATCH, 32'hFFFF_FFFF, TOP_ID);
          end
        join
        if (u_axil.dropped_transfers != dropped + 3) begin
          fail($sformatf("%0d transfers taken at dropped edge %0d with the reset in phase %0d, expected 3",
                         u_axil.dropped_transfers - dropped, slot, phase));
        end
        expect_read(TOP_SCRATCH, 32'h0, '1, "SCRATCH after transfers at the dropped edges");
      end
    end

    // Response handshake around the reset
    // A top register access taken at edge h is answered from h + 2, and the
    // master takes the answer at h + 4, or at h + 6 with rready or bready
    // held back three edges. It must be answered when that edge is no later
    // than the closing edge, and dropped otherwise.
    begin
      int at_closing = 0;
      for (int offset = 0; offset < 7; offset++) begin
        for (int variant = 0; variant < 4; variant++) begin
          bit        is_write;
          int        delay;
          longint    case_start;
          longint    taken_at;
          bit [2:0]  expected;
          bit [31:0] data;
          bit [2:0]  resp;
          is_write = variant % 2;
          delay = (variant < 2) ? 0 : 3;
          case_start = u_axil.now;
          u_axil.drop_delay = 1;
          u_axil.wait_reg_edge();
          fork
            begin
              if (is_write) begin
                u_axil.write(TOP_SCRATCH, 32'h1234_5678, 4'hF, resp, delay);
              end else begin
                u_axil.read(TOP_ID, data, resp, delay);
              end
            end
            begin
              wait_cycles(2 + offset);
              #(0.3 * period_ns);
              axil_rst_n = 1'b0;
              repeat (RESET_MINIMUM) @(posedge clk);
              #(0.5 * period_ns);
              axil_rst_n = 1'b1;
            end
          join
          u_axil.drop_delay = 0;
          taken_at = is_write ? u_axil.last_write_edge : u_axil.last_read_edge;
          expected = DROPPED;
          if (taken_at > case_start && taken_at + ((delay > 0) ? 6 : 4) <= u_axil.gate_closed_at) begin
            expected = OKAY;
            if (taken_at + ((delay > 0) ? 6 : 4) == u_axil.gate_closed_at) begin
              at_closing++;
            end
          end
          if (resp != expected || (!is_write && resp == OKAY && data != ID_TOP)) begin
            fail($sformatf("%s taken at edge %0d, ports closed at %0d, answered %b with %h, expected %b",
                           is_write ? "write" : "read", taken_at, u_axil.gate_closed_at, resp, data, expected));
          end
          expect_read(TOP_SCRATCH, 32'h0, '1, "SCRATCH after a write around the register reset");
        end
      end
      if (at_closing < 4) begin
        fail($sformatf("only %0d responses taken at the closing edge", at_closing));
      end
      note($sformatf("register reset: %0d transfers dropped at the closing edges, %0d responses taken there, %0d at the last",
                     u_axil.dropped_transfers, u_axil.closing_responses, at_closing));
    end
  endtask

  // Both resets at their minimum length, alone and together, from whatever
  // state the design started in.
  task automatic test_reset_length();
    bit [31:0] scratch;
    for (int round = 0; round < 6; round++) begin
      set_banks($urandom_range(6, 1), $urandom_range(2, 0), $urandom_range(4, 1), $urandom_range(20, 0));
      scratch = $urandom();
      expect_write(TOP_SCRATCH, scratch, 4'hF, OKAY, "SCRATCH");
      start_feeder(MODE_RANDOM);
      wait_cycles($urandom_range(150, 40));
      case (round % 3)
        0: pulse_core_reset(RESET_MINIMUM, 0.5, 0.5);
        1: begin
          pulse_register_reset(RESET_MINIMUM, 0.5, 0.5);
          scratch = 0;
        end
        default: begin
          pulse_both_resets(RESET_MINIMUM, (round == 2) ? 0 : -2);
          scratch = 0;
        end
      endcase
      if (round % 3 != 1) begin
        access_after_core_reset(round % 4);
      end
      expect_read(TOP_SCRATCH, scratch, '1, "SCRATCH after reset");
      wait_cycles($urandom_range(100, 20));
      stop_feeder();
      drain_and_compare($sformatf("minimum reset, round %0d", round));
      check_counters(0);
      if (round % 3 != 1) begin
        check_full_credits($sformatf("minimum reset, round %0d", round));
      end
    end
  endtask

  // Each reset asserted, or released, in each cycle of a register access to a
  // partition, which crosses from clk_reg to clk and back.
  task automatic test_reset_phase();
    bit [31:0] data;
    bit [2:0]  resp;
    bit [31:0] value;
    bit [31:0] expected;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 16; offset++) begin
        int slice;
        bit is_write;
        slice = offset % 4;
        is_write = (offset / 4) % 2;
        expected = 32'(MAX_AGE_RESET);
        expect_write(slice_register(slice, SLICE_CONFIG), expected, 4'hF, OKAY, "slice CONFIG");
        value = 32'($urandom_range(250, 40));
        fork
          begin
            if (is_write) begin
              u_axil.write(slice_register(slice, SLICE_CONFIG), value, 4'hF, resp);
            end else begin
              u_axil.read(slice_register(slice, SLICE_ID), data, resp);
            end
          end
          begin
            wait_cycles(offset);
            if (kind == 0) begin
              pulse_core_reset(RESET_MINIMUM, 0.2 + 0.04 * offset, 0.5);
            end else begin
              pulse_register_reset(RESET_MINIMUM, 0.2 + 0.04 * offset, 0.5);
            end
          end
        join
        // Response of the access that met the reset
        if (kind == 0) begin
          if (resp != OKAY && resp != SLVERR) begin
            fail($sformatf("access to slice %0d at core reset offset %0d answered %b", slice, offset, resp));
          end
          if (!is_write && resp == OKAY && data[31:16] != ID_SLICE[31:16]) begin
            fail($sformatf("slice %0d ID reads %h at core reset offset %0d", slice, data, offset));
          end
          access_after_core_reset(slice);
        end else begin
          if (resp == OKAY && is_write) begin
            expected = value;
          end
          if (!is_write && resp == OKAY && data[31:16] != ID_SLICE[31:16]) begin
            fail($sformatf("slice %0d ID reads %h at register reset offset %0d", slice, data, offset));
          end
          if (resp != OKAY && resp != DROPPED) begin
            fail($sformatf("access to slice %0d at register reset offset %0d answered %b", slice, offset, resp));
          end
          read_register(slice_register(slice, SLICE_CONFIG), data);
          if (data[7:0] != expected[7:0] && !(is_write && data[7:0] == value[7:0])) begin
            fail($sformatf("slice %0d CONFIG reads %0d after register reset offset %0d, neither old %0d nor new %0d",
                           slice, data[7:0], offset, MAX_AGE_RESET, value[7:0]));
          end
        end
        // Release in each cycle of an access
        fork
          begin
            wait_cycles(2);
            if (kind == 0) begin
              u_axil.read(slice_register(slice, SLICE_ID), data, resp);
              if (resp != SLVERR && !(resp == OKAY && data[31:16] == ID_SLICE[31:16])) begin
                fail($sformatf("slice %0d ID across the core reset release answered %b with %h", slice, resp, data));
              end
            end else begin
              u_axil.read(TOP_ID, data, resp);
              if (resp != OKAY || data != ID_TOP) begin
                fail($sformatf("ID across the register reset release answered %b with %h", resp, data));
              end
              if (u_axil.first_transfer_at != u_axil.gate_opened_at + 2) begin
                fail($sformatf("first transfer after the register reset at edge %0d, ports opened at %0d",
                               u_axil.first_transfer_at, u_axil.gate_opened_at));
              end
            end
          end
          begin
            if (kind == 0) begin
              pulse_core_reset(RESET_MINIMUM + offset % 8, 0.3, 0.1 + 0.05 * offset);
            end else begin
              pulse_register_reset(RESET_MINIMUM + offset % 8, 0.3, 0.1 + 0.05 * offset);
            end
          end
        join
        if (kind == 0) begin
          access_after_core_reset(slice);
        end
      end
    end
    set_banks(2, 1, 1, 0);
    send_flits(40);
    drain_and_compare("after reset phases");
    check_counters(0);
  endtask

  // Every update of the hot words arrives while the entry before it ages,
  // so the input is never idle and the buffer stays under the nearly-full
  // level. Each bank with a hot word must then see a request at least once
  // per MAX_AGE plus the path to the port. A few one-off words ahead of the
  // stream move the hot words to other fuse entries.
  localparam int AGE_SHORT = 4;
  localparam int AGE_PATH = 24;  // cycles beyond MAX_AGE, including the path from the first flit to the port

  task automatic check_age_rule();
    bit [511:0]    flit;
    word_address_t hot[4][2];
    bit [1:0]      hot_op[4][2];
    int            worst;
    set_banks(1, 0, 1, 0);
    set_max_age(AGE_SHORT);
    worst = 0;
    for (int trial = 0; trial < 3; trial++) begin
      int ones;
      int length;
      ones = trial % 3;
      length = 48 + 8 * (trial % 4);
      for (int slice = 0; slice < 4; slice++) begin
        for (int index = 0; index < 2; index++) begin
          hot[slice][index] = address_at(4'(4 * slice + (trial + 2 * index) % 4), 17'($urandom()), 6'($urandom()),
                                         3'($urandom()));
          hot_op[slice][index] = random_op();
        end
      end

      // One-off words in the other two banks of each slice
      if (ones != 0) begin
        flit = empty_flit();
        for (int slice = 0; slice < 4; slice++) begin
          for (int index = 0; index < ones; index++) begin
            flit[64*(2*slice+index) +: 64] = random_update(address_at(4'(4 * slice + (trial + 2 * index + 1) % 4),
                                                                     17'($urandom()), 6'($urandom()), 3'($urandom())));
          end
        end
        u_source.push(flit);
      end

      // Hot stream, one or two hot words per slice in every flit
      for (int index = 0; index < length; index++) begin
        flit = empty_flit();
        for (int slice = 0; slice < 4; slice++) begin
          int first;
          first = (trial % 2 == 0) ? 0 : index % 2;
          flit[64*(2*slice) +: 64] = make_update(hot[slice][first], hot_op[slice][first],
                                                 random_operand(hot_op[slice][first]) & 32'hFF);
          if (trial % 4 >= 2) begin
            flit[64*(2*slice+1) +: 64] = make_update(hot[slice][1-first], hot_op[slice][1-first],
                                                     random_operand(hot_op[slice][1-first]) & 32'hFF);
          end
        end
        u_source.push(flit);
      end

      // Gaps are taken while the stream is still going
      wait_cycles(2);
      for (int bank = 0; bank < 16; bank++) begin
        last_request[bank] = cycle;
        longest_gap[bank] = 0;
      end
      gap_watch = 1;
      wait_source_empty();
      gap_watch = 0;
      for (int slice = 0; slice < 4; slice++) begin
        for (int index = 0; index < ((trial % 4 == 0) ? 1 : 2); index++) begin
          int bank;
          bank = int'(bank_of(hot[slice][index]));
          if (longest_gap[bank] > worst) begin
            worst = longest_gap[bank];
          end
          if (longest_gap[bank] > AGE_SHORT + AGE_PATH) begin
            fail($sformatf("MAX_AGE %0d, trial %0d: bank %0d of slice %0d with a hot word went %0d cycles without a request",
                           AGE_SHORT, trial, bank % 4, slice, longest_gap[bank]));
          end
        end
      end
      drain_and_compare($sformatf("MAX_AGE %0d, trial %0d", AGE_SHORT, trial));
    end
    $display("FIGURE max_age_request_gap %0d", worst);
    set_max_age(MAX_AGE_RESET);
  endtask

  // One bank per slice keeps its credits back until its queue is full. A
  // word of that bank then opens an entry beside an update to another bank,
  // and is fed one update a cycle of its own op while the credits return.
  // The buffer is never nearly full, the input never idles and the entry is
  // young, so the entry must take all 16 updates and leave as one RMW.
  localparam int QUEUE_FULL = 66;  // SRAM words and head registers of a full bank queue
  localparam int HOLD_STREAM = 15;

  // An update is in the fuse stage 10 cycles after its flit is taken, and the
  // queue has room again about 5 cycles after the credits, so releasing them
  // at the 13th stream flit brings the room back in the middle of the stream.
  localparam int HOLD_RELEASE = 13;

  task automatic check_entry_hold();
    bit [511:0]    flit;
    bit [3:0]      held[4];
    word_address_t word[4];
    bit [1:0]      op[4];
    column_key_t   key[4];
    longint        start_flits;
    set_banks(1, 0, 1, 0);
    set_max_age(255);

    // Every bank of every slice in four rounds
    for (int round = 0; round < 4; round++) begin
      for (int slice = 0; slice < 4; slice++) begin
        held[slice] = 4'(4 * slice + (round + slice) % 4);
        credits_held[held[slice]] = 1'b1;
        word[slice] = address_at(held[slice], 17'($urandom_range(16'hFFFF, 0)), 6'($urandom()), 3'($urandom()));
        key[slice] = key_of(word[slice]);
        op[slice] = random_op();
        watched_writes[key[slice]] = 0;
      end

      // Eight requests take the credits and the rest fill the queue
      for (int index = 0; index < 8 + QUEUE_FULL; index += 2) begin
        flit = empty_flit();
        for (int slice = 0; slice < 4; slice++) begin
          for (int lane = 0; lane < 2; lane++) begin
            flit[64*(2*slice+lane) +: 64] = random_update(address_at(held[slice], 17'h1_0000 + 17'(index + lane),
                                                                     6'($urandom()), 3'($urandom())));
          end
        end
        u_source.push(flit);
      end
      // The slice is still filling the queue when the source empties
      wait_source_empty();
      wait_cycles(50);
      start_flits = flits_accepted;

      // The word opens its entry on the younger port
      flit = empty_flit();
      for (int slice = 0; slice < 4; slice++) begin
        flit[64*(2*slice) +: 64] = random_update(word_in_other_bank(word[slice]));
        flit[64*(2*slice+1) +: 64] = make_update(word[slice], op[slice], random_operand(op[slice]));
      end
      u_source.push(flit);

      // One lane index per slice, so that each slice takes one update a cycle
      for (int index = 0; index < HOLD_STREAM; index++) begin
        flit = empty_flit();
        for (int slice = 0; slice < 4; slice++) begin
          flit[64*(2*slice) +: 64] = make_update(word[slice], op[slice], random_operand(op[slice]));
        end
        u_source.push(flit, (index == 0) ? 24 : 0);
      end
      while (flits_accepted < start_flits + 1 + HOLD_RELEASE) begin
        @(posedge clk);
      end
      credits_held = '0;
      drain_and_compare($sformatf("entry held while its queue is full, round %0d", round));
      for (int slice = 0; slice < 4; slice++) begin
        if (watched_writes[key[slice]] != 1) begin
          fail($sformatf("bank %0d of slice %0d: a word fed one update a cycle into a young entry left in %0d RMWs, not one",
                         held[slice] % 4, slice, watched_writes[key[slice]]));
        end
        watched_writes.delete(key[slice]);
      end
    end
    set_max_age(MAX_AGE_RESET);
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] fuse_id;
    // Identification and reset values
    expect_read(TOP_ID, ID_TOP, '1, "ID");
    expect_read(TOP_SCRATCH, 32'h0, '1, "SCRATCH reset value");
    expect_read(TOP_STATUS, 32'h0, 32'h1, "STATUS");
    expect_read(TOP_CPL_TOTAL, 32'h0, '1, "CPL_TOTAL reset value");
    expect_read(dist_register(DIST_ID), ID_DIST, '1, "distributor ID");
    read_register(slice_register(0, SLICE_ID), fuse_id);
    if (fuse_id[31:16] != ID_SLICE[31:16] || fuse_id[15:0] < 8 || fuse_id[15:0] > 20) begin
      fail($sformatf("slice 0 ID reads %h, not 0x534C0000 plus 8 to 20 fuse entries", fuse_id));
    end
    for (int slice = 0; slice < 4; slice++) begin
      expect_read(slice_register(slice, SLICE_ID), fuse_id, '1, $sformatf("slice %0d ID", slice));
      expect_read(slice_register(slice, SLICE_CONFIG), 32'(MAX_AGE_RESET), 32'hFF, $sformatf("slice %0d CONFIG", slice));
      expect_read(slice_register(slice, SLICE_STATUS), 32'h0, 32'h11F, $sformatf("slice %0d STATUS", slice));
      expect_read(slice_register(slice, SLICE_UPDATES), 32'h0, '1, $sformatf("slice %0d UPDATES", slice));
    end

    // SCRATCH and its byte strobes
    expect_write(TOP_SCRATCH, 32'hA5C3_0F96, 4'hF, OKAY, "SCRATCH");
    expect_read(TOP_SCRATCH, 32'hA5C3_0F96, '1, "SCRATCH");
    expect_write(TOP_SCRATCH, 32'h1122_3344, 4'b0101, OKAY, "SCRATCH bytes 0 and 2");
    expect_read(TOP_SCRATCH, 32'hA522_0F44, '1, "SCRATCH after bytes 0 and 2");
    expect_write(TOP_SCRATCH, 32'hFFEE_DDCC, 4'b1010, OKAY, "SCRATCH bytes 1 and 3");
    expect_read(TOP_SCRATCH, 32'hFF22_DD44, '1, "SCRATCH after bytes 1 and 3");
    expect_write(TOP_SCRATCH, 32'h0000_0000, 4'b0000, OKAY, "SCRATCH no bytes");
    expect_read(TOP_SCRATCH, 32'hFF22_DD44, '1, "SCRATCH after no bytes");
    for (int bit_index = 0; bit_index < 32; bit_index += 5) begin
      expect_write(TOP_SCRATCH, 32'(1) << bit_index, 4'hF, OKAY, "SCRATCH");
      expect_read(TOP_SCRATCH, 32'(1) << bit_index, '1, "SCRATCH walking one");
    end

    // Read-only registers ignore writes, whatever the response
    u_axil.write(TOP_ID, 32'h0, 4'hF, data[2:0]);
    expect_read(TOP_ID, ID_TOP, '1, "ID after a write");
    u_axil.write(TOP_CPL_TOTAL, 32'hFFFF_FFFF, 4'hF, data[2:0]);
    expect_read(TOP_CPL_TOTAL, 32'h0, '1, "CPL_TOTAL after a write");
    u_axil.write(dist_register(DIST_ID), 32'h0, 4'hF, data[2:0]);
    expect_read(dist_register(DIST_ID), ID_DIST, '1, "distributor ID after a write");
    u_axil.write(slice_register(2, SLICE_RMWS), 32'h1234, 4'hF, data[2:0]);
    expect_read(slice_register(2, SLICE_RMWS), 32'h0, '1, "slice RMWS after a write");

    // Partition registers take whole words whatever the strobes
    for (int slice = 0; slice < 4; slice++) begin
      expect_write(slice_register(slice, SLICE_CONFIG), 32'h0000_0011 + slice, 4'b0010, OKAY, "slice CONFIG");
      expect_read(slice_register(slice, SLICE_CONFIG), 32'h11 + slice, 32'hFF, $sformatf("slice %0d CONFIG", slice));
    end
    for (int slice = 0; slice < 4; slice++) begin
      expect_write(slice_register(slice, SLICE_CONFIG), 32'(MAX_AGE_RESET), 4'hF, OKAY, "slice CONFIG");
    end

    // Write address and data apart, and a read beside a write
    for (int skew = -2; skew <= 2; skew++) begin
      u_axil.write_skew = skew;
      expect_write(TOP_SCRATCH, 32'h0101_0101 * (skew + 3), 4'hF, OKAY, "SCRATCH with skewed data");
      expect_write(slice_register((skew + 2) % 4, SLICE_CONFIG), 32'(40 + skew), 4'hF, OKAY, "slice CONFIG with skewed data");
      expect_read(slice_register((skew + 2) % 4, SLICE_CONFIG), 32'(40 + skew), 32'hFF, "slice CONFIG after skewed write");
    end
    u_axil.write_skew = 0;
    for (int trial = 0; trial < 8; trial++) begin
      fork
        expect_write((trial % 2 == 0) ? TOP_SCRATCH : slice_register(trial % 4, SLICE_CONFIG), 32'(60 + trial), 4'hF,
                     OKAY, "write beside a read");
        expect_read((trial % 3 == 0) ? dist_register(DIST_ID) : TOP_ID, (trial % 3 == 0) ? ID_DIST : ID_TOP, '1,
                    "read beside a write");
      join
    end
    for (int slice = 0; slice < 4; slice++) begin
      expect_write(slice_register(slice, SLICE_CONFIG), 32'(MAX_AGE_RESET), 4'hF, OKAY, "slice CONFIG");
    end
    expect_write(TOP_SCRATCH, 32'(1) << 30, 4'hF, OKAY, "SCRATCH");

    // Offsets a partition does not decode read 0 and ignore writes
    expect_read(dist_register(8'h20), 32'h0, '1, "distributor offset 0x20");
    expect_read(dist_register(8'hFC), 32'h0, '1, "distributor offset 0xFC");
    expect_write(slice_register(1, 8'h40), 32'hFFFF_FFFF, 4'hF, OKAY, "slice offset 0x40");
    expect_read(slice_register(1, 8'h40), 32'h0, '1, "slice offset 0x40");
    expect_read(slice_register(3, 8'hFC), 32'h0, '1, "slice offset 0xFC");

    // Unmapped addresses
    expect_read_resp(12'h010, DECERR, "unmapped 0x010");
    expect_read_resp(12'h0FC, DECERR, "unmapped 0x0FC");
    expect_read_resp(12'h600, DECERR, "unmapped 0x600");
    expect_read_resp(12'hFFC, DECERR, "unmapped 0xFFC");
    expect_write(12'h010, 32'h1, 4'hF, DECERR, "unmapped 0x010");
    expect_write(12'h800, 32'h1, 4'hF, DECERR, "unmapped 0x800");
    expect_read(TOP_SCRATCH, 32'(1) << 30, '1, "SCRATCH after unmapped writes");

    // Pass-through bus, every bit high and low
    pt_walk = 1;
    pt_step = 0;
    wait_cycles(1160);
    pt_walk = 0;

    // Counters and completions, with empty lanes, idle cycles and narrow traffic
    set_banks(5, 3, 2, 15);
    feeder_empty_percent = 30;
    feeder_gap_percent = 25;
    make_pool(40);
    feeder_mode = MODE_POOL;
    send_flits(300);
    feeder_mode = MODE_RANDOM;
    send_flits(100);
    for (int index = 0; index < 4; index++) begin
      u_source.push(empty_flit());
    end
    feeder_empty_percent = 0;
    feeder_gap_percent = 0;
    drain_and_compare("registers");
    check_counters(1);

    // MAX_AGE extremes
    set_max_age(1);
    make_pool(16);
    feeder_mode = MODE_POOL;
    send_flits(100);
    drain_and_compare("MAX_AGE 1");
    set_max_age(255);
    send_flits(100);
    drain_and_compare("MAX_AGE 255");
    check_age_rule();
    check_entry_hold();
    check_counters(0);
  endtask

  // Random settings per phase, with outside writes to drained columns.
  task automatic test_random();
    int phases;
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 24;
    end
    for (int phase = 0; phase < phases; phase++) begin
      int ages[5] = '{1, 3, 12, 32, 255};
      set_banks($urandom_range(24, 1), $urandom_range(6, 0), $urandom_range(6, 1), $urandom_range(30, 0));
      if (phase % 3 == 0) begin
        set_banks($urandom_range(2, 1), 0, 1, 0);
      end
      set_max_age(ages[$urandom_range(4, 0)]);
      feeder_empty_percent = $urandom_range(40, 0);
      feeder_gap_percent = $urandom_range(30, 0);
      make_pool($urandom_range(64, 2));
      start_feeder((phase % 4 == 3) ? MODE_RANDOM : MODE_POOL);
      wait_cycles($urandom_range(900, 300));
      stop_feeder();
      drain_and_compare($sformatf("random phase %0d", phase));
      // Outside writes to drained columns of the pool
      for (int index = 0; index < 4; index++) begin
        bit [255:0] data;
        for (int part = 0; part < 8; part++) begin
          data[32*part +: 32] = $urandom();
        end
        wait_negedge();
        outside_write(pool[$urandom_range(pool.size() - 1, 0)], data);
      end
      if (phase % 4 == 1) begin
        check_counters(0);
      end
    end
    feeder_empty_percent = 0;
    feeder_gap_percent = 0;
    check_full_credits("random");
    check_counters(0);
  endtask

  // RUN
  longint watchdog_ns;

  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) begin
      watchdog_ns = (test == "workload") ? 4000000 : 400000;
    end
    fork
      begin
        #(real'(watchdog_ns) * period_ns);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    clk_reg_en = 1'($urandom());
    if (test == "reset_length") begin
      bit [31:0] data;
      bit [2:0]  resp;
      start_resets(RESET_MINIMUM, RESET_MINIMUM);
      u_axil.read(TOP_ID, data, resp);
      if (resp != OKAY || data != ID_TOP || u_axil.first_transfer_at != u_axil.gate_opened_at + 2) begin
        fail($sformatf("first read after power-up answered %b with %h, taken at edge %0d, ports opened at %0d",
                       resp, data, u_axil.first_transfer_at, u_axil.gate_opened_at));
      end
    end else begin
      start_resets(RESET_MINIMUM + $urandom_range(6, 0), RESET_MINIMUM + $urandom_range(6, 0));
    end
    wait_cycles(12);
    note($sformatf("test %s", test));

    case (test)
      "workload":     test_workload();
      "stride":       test_stride();
      "sequential":   test_sequential();
      "hot":          test_hot();
      "directed":     test_directed();
      "core_reset":   test_core_reset();
      "reg_reset":    test_register_reset();
      "reset_length": test_reset_length();
      "reset_phase":  test_reset_phase();
      "registers":    test_registers();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    if (pt_checked == 0) begin
      fail("the pass-through bus was never checked");
    end
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
    $finish;
  end

endmodule

module topaz_axil_master (
  input  logic        clk,
  input  logic        clk_reg_en,
  input  logic        axil_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import topaz_tb_pkg::*;

  localparam int TIMEOUT_EDGES = 200;
  localparam int SETTLED = 4;
  localparam real DRIVE_DELAY_NS = 0.1;  // clk edges after the register reset before outputs keep the clk_reg phase

  localparam bit [2:0] RESP_DROPPED = 3'b100;  // the register reset dropped the access

  // REGISTER CLOCK PHASE
  // clk_reg_en sampled high at one clk edge makes the next edge a clk_reg edge.
  logic   enable_sampled = 1'b0;
  bit     reg_edge = 0;
  bit     previous_reg_edge = 0;
  longint now = 0;
  int     low_samples = 0;   // consecutive clk edges with the reset low
  int     high_samples = 0;  // clk edges since the reset was last seen low
  bit     write_busy = 0;
  bit     read_busy = 0;
  longint write_end = 0;
  longint read_end = 0;
  int     write_skew = 0;   // clk_reg edges that wvalid trails awvalid, or leads it when negative
  int     drop_delay = 0;    // clk_reg edges that the master keeps valid after it sees the reset
  bit [40:0] last_outputs = '0;
  bit        read_waiting = 0;   // rvalid without rready at the last clk_reg edge
  bit        write_waiting = 0;  // bvalid without bready at the last clk_reg edge
  bit [33:0] read_held = '0;
  bit [1:0]  write_held = '0;
  bit        write_fresh = 0;    // no write response since the register reset acted
  bit        read_fresh = 0;     // no read response since the register reset acted

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  // MONITOR
  always @(posedge clk) begin
    bit [40:0] outputs;
    now++;
    previous_reg_edge = reg_edge;
    reg_edge = enable_sampled;
    enable_sampled <= clk_reg_en;
    outputs = {awready, wready, arready, bvalid, bvalid ? bresp : 2'b00, rvalid, rvalid ? {rresp, rdata} : 34'h0};

    if (!axil_rst_n) begin
      low_samples++;
      high_samples = 0;
    end else begin
      low_samples = 0;
      if (high_samples < 1000) begin
        high_samples++;
      end
    end

    // Readies fall two edges after the reset is first sampled low, and stay
    // low until the synchronized reset releases.
    if ((low_samples >= 3 || (high_samples > 0 && high_samples <= 2)) && (awready || wready || arready)) begin
      fail("AXI4-Lite ready high while the register side is in reset");
    end
    if (low_samples >= 6 && (bvalid || rvalid)) begin
      fail("AXI4-Lite response valid while the register side is in reset");
    end
    // What is sampled here was launched at the edge before.
    if (high_samples > SETTLED && !previous_reg_edge && outputs != last_outputs) begin
      fail($sformatf("AXI4-Lite outputs changed after a clk edge that is no clk_reg edge (%h to %h)", last_outputs, outputs));
    end
    if (high_samples > SETTLED && reg_edge && !write_busy && now > write_end + 2 && bvalid) begin
      fail("AXI4-Lite write response with no write outstanding");
    end
    if (high_samples > SETTLED && reg_edge && !read_busy && now > read_end + 2 && rvalid) begin
      fail("AXI4-Lite read response with no read outstanding");
    end
    last_outputs = outputs;

    // Response codes after the register reset
    if (low_samples >= 5) begin
      write_fresh = 1;
      read_fresh = 1;
    end
    if (bvalid) begin
      write_fresh = 0;
    end
    if (rvalid) begin
      read_fresh = 0;
    end
    if (write_fresh && bresp != 2'b00) begin
      fail($sformatf("AXI4-Lite bresp is %b after the register reset, before any write response", bresp));
    end
    if (read_fresh && rresp != 2'b00) begin
      fail($sformatf("AXI4-Lite rresp is %b after the register reset, before any read response", rresp));
    end

    // A response stays, unchanged, until it is taken
    if (reg_edge) begin
      if (high_samples > SETTLED && read_waiting && (!rvalid || {rresp, rdata} != read_held)) begin
        fail("AXI4-Lite read response changed or fell before rready");
      end
      if (high_samples > SETTLED && write_waiting && (!bvalid || bresp != write_held)) begin
        fail("AXI4-Lite write response changed or fell before bready");
      end
      read_waiting = rvalid && !rready;
      write_waiting = bvalid && !bready;
      read_held = {rresp, rdata};
      write_held = bresp;
    end
  end

  task automatic wait_reg_edge();
    do begin
      @(posedge clk);
    end while (!enable_sampled);
  endtask

  // Outputs change a little after the clk_reg edge at which the inputs were
  // sampled, so that the design never sees them change at its own edge.
  task automatic settle();
    #(DRIVE_DELAY_NS);
  endtask

  // Returns RESP_DROPPED when the register reset drops the access.
  task automatic write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobes,
                       output bit [2:0] resp, input int ready_delay = 0);
    bit address_done;
    bit data_done;
    bit address_ready;
    bit data_ready;
    bit response_valid;
    bit [1:0] response;
    int edges;
    int drop_left;
    resp = RESP_DROPPED;
    wait_reg_edge();
    while (!axil_rst_n) begin
      wait_reg_edge();
    end
    settle();
    write_busy = 1;
    awaddr = address;
    wdata = data;
    wstrb = strobes;
    awvalid = (write_skew >= 0);
    wvalid = (write_skew <= 0);
    bready = (ready_delay == 0);
    address_done = 0;
    data_done = 0;
    edges = 0;
    drop_left = -1;
    forever begin
      wait_reg_edge();
      address_ready = awready;
      data_ready = wready;
      response_valid = bvalid;
      response = bresp;
      edges++;
      if (drop_left < 0 && !axil_rst_n) begin
        drop_left = drop_delay;
      end
      if (drop_left == 0) begin
        break;
      end
      if (drop_left > 0) begin
        drop_left--;
      end
      if (bready && response_valid) begin
        if (!(address_done && data_done)) begin
          fail($sformatf("AXI4-Lite write response to %h before its address and data", address));
        end
        resp = {1'b0, response};
        break;
      end
      settle();
      if (awvalid && address_ready) begin
        address_done = 1;
        awvalid = 1'b0;
      end
      if (wvalid && data_ready) begin
        data_done = 1;
        wvalid = 1'b0;
      end
      if (!address_done && !awvalid && edges >= -write_skew) begin
        awvalid = 1'b1;
      end
      if (!data_done && !wvalid && edges >= write_skew) begin
        wvalid = 1'b1;
      end
      if (edges >= ready_delay) begin
        bready = 1'b1;
      end
      if (edges > TIMEOUT_EDGES && drop_left < 0) begin
        fail($sformatf("AXI4-Lite write to %h hangs", address));
        break;
      end
    end
    settle();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    write_busy = 0;
    write_end = now;
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data, output bit [2:0] resp,
                      input int ready_delay = 0);
    bit address_done;
    bit address_ready;
    bit response_valid;
    bit [1:0] response;
    bit [31:0] response_data;
    int edges;
    int drop_left;
    resp = RESP_DROPPED;
    data = '0;
    wait_reg_edge();
    while (!axil_rst_n) begin
      wait_reg_edge();
    end
    settle();
    read_busy = 1;
    arvalid = 1'b1;
    araddr = address;
    rready = (ready_delay == 0);
    address_done = 0;
    edges = 0;
    drop_left = -1;
    forever begin
      wait_reg_edge();
      address_ready = arready;
      response_valid = rvalid;
      response = rresp;
      response_data = rdata;
      edges++;
      if (drop_left < 0 && !axil_rst_n) begin
        drop_left = drop_delay;
      end
      if (drop_left == 0) begin
        break;
      end
      if (drop_left > 0) begin
        drop_left--;
      end
      if (rready && response_valid) begin
        if (!address_done) begin
          fail($sformatf("AXI4-Lite read response from %h before its address", address));
        end
        resp = {1'b0, response};
        data = response_data;
        break;
      end
      settle();
      if (arvalid && address_ready) begin
        address_done = 1;
        arvalid = 1'b0;
      end
      if (edges >= ready_delay) begin
        rready = 1'b1;
      end
      if (edges > TIMEOUT_EDGES && drop_left < 0) begin
        fail($sformatf("AXI4-Lite read from %h hangs", address));
        break;
      end
    end
    settle();
    arvalid = 1'b0;
    rready = 1'b0;
    read_busy = 0;
    read_end = now;
  endtask

endmodule

// Register bus bridge from the register clock to the partitions' rb_ ports.
module topaz_rb_bridge (
  // REGISTER SIDE
  input  logic         clk_reg,
  input  logic         reg_rst_n,
  input  logic         start,
  input  logic         write,
  input  logic [10:0]  addr,        // window number in bits 10:8, held until done
  input  logic [31:0]  wdata,       // held until done
  output logic         busy,
  output logic         done,
  output logic         error,
  output logic [31:0]  rdata,

  // CORE SIDE
  input  logic         clk,
  input  logic         core_rst_n,
  output logic [4:0]   rb_valid,    // distributor, then slices 0 to 3
  output logic         rb_write,
  output logic [7:0]   rb_addr,
  output logic [31:0]  rb_wdata,
  input  logic [4:0]   rb_ack,
  input  logic [159:0] rb_rdata
);

  logic        pending;       // request level to the core side
  logic        core_wait;     // request sent, waiting for rb_ack
  logic        core_done;     // reply held until pending falls
  logic [31:0] reply;

  logic [4:0]  select;
  logic        send;
  logic        ack;
  logic [31:0] ack_data;

  // REGISTER SIDE
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (done) begin
      pending <= 1'b0;
    end
  end

  // The core side is idle again one clk cycle after a done and three after a
  // register reset, while the next request can start two and four cycles
  // later at the earliest, so no idle handshake is needed back.
  assign busy = pending;

  // A core reset while pending ends the access with an error at once. The core
  // side has been reset to idle by then, so no reply can follow.
  assign done = pending && (core_done || !core_rst_n);
  assign error = !core_rst_n;
  assign rdata = reply;

  // CORE SIDE
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      select[i] = (addr[10:8] == 3'(i + 1));
    end
  end

  // Nothing is sent while the register side is in reset, because its request
  // would never be answered.
  assign send = pending && reg_rst_n && !core_wait && !core_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rb_valid <= '0;
    end else begin
      rb_valid <= select & {5{send}};
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      rb_write <= write;
      rb_addr <= addr[7:0];
      rb_wdata <= wdata;
    end
  end

  // REPLY
  // Only the addressed partition acks, and only while core_wait is set, so its
  // ack alone selects the read data and ends the wait.
  always_comb begin
    ack_data = '0;
    for (int i = 0; i < 5; i++) begin
      ack_data = ack_data | (rb_rdata[32*i +: 32] & {32{rb_ack[i]}});
    end
  end

  assign ack = (rb_ack != 5'd0);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_wait <= 1'b0;
    end else if (send) begin
      core_wait <= 1'b1;
    end else if (ack) begin
      core_wait <= 1'b0;
    end
  end

  // A reply whose request was dropped by a register reset is held for one
  // cycle and then discarded, because pending is already low.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_done <= 1'b0;
    end else if (ack) begin
      core_done <= 1'b1;
    end else if (!pending) begin
      core_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ack) begin
      reply <= ack_data;
    end
  end

endmodule

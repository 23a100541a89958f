// Slice partition: fuse front end, four bank queues and the RMW back end.
module topaz_slice #(
  parameter int FUSE_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // updates from the distributor
  input  logic [1:0]   in_valid,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_bank,
  output logic [1:0]   in_credit,

  // bank interface
  output logic         bk_req_valid,
  output logic [1:0]   bk_req_bank,
  output logic [16:0]  bk_req_row,
  output logic [5:0]   bk_req_col,
  input  logic [3:0]   bk_credit,
  input  logic         bk_rd_valid,
  input  logic [255:0] bk_rd_data,
  input  logic         bk_rd_row_hit,
  output logic         bk_wr_valid,
  output logic [255:0] bk_wr_data,

  // completions
  output logic [4:0]   cpl_count,

  // register bus
  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [7:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata
);

  // RESET
  // The synchronized reset is registered once more here, and only the registered
  // copy resets the logic inside.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT PORT REGISTERS
  logic [1:0]   in_valid_q;
  logic [127:0] in_data_q;
  logic [3:0]   in_bank_q;
  logic [3:0]   bk_credit_q;
  logic         bk_rd_valid_q;
  logic [255:0] bk_rd_data_q;
  logic         bk_rd_row_hit_q;
  logic         rb_valid_q;
  logic         rb_write_q;
  logic [7:0]   rb_addr_q;
  logic [31:0]  rb_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q      <= '0;
      bk_credit_q     <= '0;
      bk_rd_valid_q   <= 1'b0;
      bk_rd_row_hit_q <= 1'b0;
      rb_valid_q      <= 1'b0;
    end else begin
      in_valid_q      <= in_valid;
      bk_credit_q     <= bk_credit;
      bk_rd_valid_q   <= bk_rd_valid;
      bk_rd_row_hit_q <= bk_rd_row_hit;
      rb_valid_q      <= rb_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q    <= in_data;
    in_bank_q    <= in_bank;
    bk_rd_data_q <= bk_rd_data;
    rb_write_q   <= rb_write;
    rb_addr_q    <= rb_addr;
    rb_wdata_q   <= rb_wdata;
  end

  // FRONT END
  logic [1:0]   front_credit;
  logic [3:0]   evict_valid;
  logic [255:0] evict_word;
  logic [3:0]   evict_ready;
  logic [7:0]   max_age;
  logic [4:0]   entries_used;
  logic [1:0]   update_taken;
  logic [1:0]   update_fused;

  topaz_slice_front #(
    .FUSE_ENTRIES (FUSE_ENTRIES)
  ) u_front (
    .clk          (clk),
    .rst_n        (reset_n),
    .in_valid     (in_valid_q),
    .in_data      (in_data_q),
    .in_bank      (in_bank_q),
    .in_credit    (front_credit),
    .evict_valid  (evict_valid),
    .evict_word   (evict_word),
    .evict_ready  (evict_ready),
    .cfg_max_age  (max_age),
    .entries_used (entries_used),
    .update_taken (update_taken),
    .update_fused (update_fused)
  );

  // BANK QUEUES
  logic [3:0]   grant;
  logic [255:0] head_word;
  logic [7:0]   head_count;
  logic [91:0]  head_column;
  logic [91:0]  next_column;

  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    topaz_slice_queue u_queue (
      .clk         (clk),
      .rst_n       (reset_n),
      .push        (evict_valid[bank]),
      .push_word   (evict_word[64*bank +: 64]),
      .push_ready  (evict_ready[bank]),
      .pop         (grant[bank]),
      .head        (head_word[64*bank +: 64]),
      .next_column (next_column[23*bank +: 23]),
      .head_count  (head_count[2*bank +: 2])
    );

    assign head_column[23*bank +: 23] = head_word[64*bank+41 +: 23];
  end

  // CREDITS
  logic [3:0] credit_available;

  topaz_slice_credits u_credits (
    .clk       (clk),
    .rst_n     (reset_n),
    .take      (grant),
    .give      (bk_credit_q),
    .available (credit_available)
  );

  // ARBITER
  logic        grant_valid;
  logic [1:0]  grant_bank;
  logic        grant_chained;
  logic [63:0] grant_word;
  logic [3:0]  head_match;
  logic [3:0]  next_match;
  logic        table_busy;

  topaz_slice_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (reset_n),
    .head_word        (head_word),
    .next_column      (next_column),
    .head_count       (head_count),
    .credit_available (credit_available),
    .head_match       (head_match),
    .next_match       (next_match),
    .busy             (table_busy),
    .grant            (grant),
    .grant_valid      (grant_valid),
    .grant_bank       (grant_bank),
    .grant_chained    (grant_chained),
    .grant_word       (grant_word)
  );

  // IN-FLIGHT TABLE
  logic        alu_chained;
  logic [7:0]  alu_word;
  logic [3:0]  alu_count;
  logic [1:0]  alu_op;
  logic [31:0] alu_operand;
  logic [7:0]  alu_next_word;

  topaz_slice_inflight u_inflight (
    .clk           (clk),
    .rst_n         (reset_n),
    .issue_valid   (grant_valid),
    .issue_bank    (grant_bank),
    .issue_chained (grant_chained),
    .issue_word    (grant_word),
    .read_valid    (bk_rd_valid_q),
    .alu_chained   (alu_chained),
    .alu_word      (alu_word),
    .alu_count     (alu_count),
    .alu_op        (alu_op),
    .alu_operand   (alu_operand),
    .alu_next_word (alu_next_word),
    .head_column   (head_column),
    .next_column   (next_column),
    .head_match    (head_match),
    .next_match    (next_match),
    .busy          (table_busy)
  );

  // ALU
  logic         result_valid;
  logic [255:0] result;
  logic [4:0]   result_count;

  topaz_slice_alu u_alu (
    .clk          (clk),
    .rst_n        (reset_n),
    .read_valid   (bk_rd_valid_q),
    .read_data    (bk_rd_data_q),
    .chained      (alu_chained),
    .word         (alu_word),
    .count        (alu_count),
    .op           (alu_op),
    .operand      (alu_operand),
    .next_word    (alu_next_word),
    .result_valid (result_valid),
    .result       (result),
    .result_count (result_count)
  );

  // REGISTERS
  logic        response_valid;
  logic [31:0] response_data;

  topaz_slice_regs #(
    .FUSE_ENTRIES (FUSE_ENTRIES)
  ) u_regs (
    .clk            (clk),
    .rst_n          (reset_n),
    .request_valid  (rb_valid_q),
    .request_write  (rb_write_q),
    .request_addr   (rb_addr_q),
    .request_wdata  (rb_wdata_q),
    .response_valid (response_valid),
    .response_data  (response_data),
    .max_age        (max_age),
    .entries_used   (entries_used),
    .rmw_busy       (table_busy || result_valid),
    .update_taken   (update_taken),
    .update_fused   (update_fused),
    .rmw_written    (bk_wr_valid),
    .row_hit        (bk_rd_valid_q && bk_rd_row_hit_q),
    .chain_issued   (grant_chained)
  );

  // OUTPUT PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_credit    <= '0;
      bk_req_valid <= 1'b0;
      bk_wr_valid  <= 1'b0;
      cpl_count    <= '0;
      rb_ack       <= 1'b0;
    end else begin
      in_credit    <= front_credit;
      bk_req_valid <= grant_valid;
      bk_wr_valid  <= result_valid;
      cpl_count    <= result_valid ? result_count : 5'd0;
      rb_ack       <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    bk_req_bank <= grant_bank;
    bk_req_row  <= grant_word[63:47];
    bk_req_col  <= grant_word[46:41];
    bk_wr_data  <= result;
    rb_rdata    <= response_data;
  end

  // SCAN
  // The chains are stitched after synthesis, so scan_en and test_mode have no load here.
  logic unused_scan;

  assign unused_scan = ^{scan_en, test_mode, scan_in};
  assign scan_out    = '0;

endmodule

// Front of the slice: input buffer, fuse buffer and eviction into the bank queues.
module topaz_slice_front #(
  parameter int FUSE_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   in_valid,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_bank,
  output logic [1:0]   in_credit,
  output logic [3:0]   evict_valid,
  output logic [255:0] evict_word,
  input  logic [3:0]   evict_ready,
  input  logic [7:0]   cfg_max_age,
  output logic [4:0]   entries_used,
  output logic [1:0]   update_taken,
  output logic [1:0]   update_fused
);

  logic [1:0]                    room;
  logic [1:0]                    head_valid;
  logic [1:0][63:0]              head_data;
  logic [1:0][1:0]               head_bank;
  logic [FUSE_ENTRIES-1:0]       evict_now;
  logic [1:0]                    evict_count;
  logic [FUSE_ENTRIES-1:0][63:0] entry_word;
  logic [1:0]                    alloc_valid;
  logic [1:0][FUSE_ENTRIES-1:0]  alloc_entry;
  logic [1:0][1:0]               alloc_bank;
  logic                          idle;
  logic                          crowded;

  topaz_slice_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_bank    (in_bank),
    .in_credit  (in_credit),
    .room       (room),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_bank  (head_bank)
  );

  topaz_slice_fuse #(
    .FUSE_ENTRIES (FUSE_ENTRIES)
  ) u_fuse (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_bank     (head_bank),
    .room          (room),
    .evict_now     (evict_now),
    .evict_count   (evict_count),
    .entry_word    (entry_word),
    .alloc_valid   (alloc_valid),
    .alloc_entry   (alloc_entry),
    .alloc_bank    (alloc_bank),
    .idle          (idle),
    .crowded       (crowded),
    .used          (entries_used),
    .update_taken  (update_taken),
    .update_fused  (update_fused)
  );

  topaz_slice_evict #(
    .FUSE_ENTRIES (FUSE_ENTRIES)
  ) u_evict (
    .clk           (clk),
    .rst_n         (rst_n),
    .entry_word    (entry_word),
    .alloc_valid   (alloc_valid),
    .alloc_entry   (alloc_entry),
    .alloc_bank    (alloc_bank),
    .idle          (idle),
    .crowded       (crowded),
    .cfg_max_age   (cfg_max_age),
    .evict_ready   (evict_ready),
    .evict_now     (evict_now),
    .evict_count   (evict_count),
    .evict_valid   (evict_valid),
    .evict_word    (evict_word)
  );

endmodule

// Bank queue: one SRAM FIFO read ahead into three head registers.
module topaz_slice_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_word,
  output logic        push_ready,   // room for at least two more words
  input  logic        pop,
  output logic [63:0] head,
  output logic [22:0] next_column,  // {row, col} of the word behind the head
  output logic [1:0]  head_count    // head registers in use, 0 to 3
);

  logic [5:0]  write_addr;
  logic [5:0]  read_addr;
  logic [6:0]  stored;              // words in the SRAM, 0 to 64
  logic        read_en;
  logic        read_pending;        // SRAM data arrives in this cycle
  logic [63:0] read_data;
  logic [1:0]  slot_count;
  logic [1:0]  fill_slot;
  logic [63:0] slot0;
  logic [63:0] slot1;
  logic [63:0] slot2;
  logic        room_next;

  // STORAGE
  topaz_sram_64x64 u_sram (
    .clk     (clk),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (read_data),
    .wr_en   (push),
    .wr_addr (write_addr),
    .wr_data (push_word)
  );

  // READ AHEAD
  // The read counts the pop of this cycle, so three head registers stay two words
  // ahead while the bank is granted in every cycle.
  assign read_en = (stored != 7'd0) && ((({1'b0, slot_count} + {2'b00, read_pending}) < 3'd3) || pop);

  // SRAM POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr   <= '0;
      read_addr    <= '0;
      stored       <= '0;
      read_pending <= 1'b0;
    end else begin
      if (push) begin
        write_addr <= write_addr + 6'd1;
      end
      if (read_en) begin
        read_addr <= read_addr + 6'd1;
      end
      stored       <= read_en ? (stored + {6'd0, push} - 7'd1) : (stored + {6'd0, push});
      read_pending <= read_en;
    end
  end

  // READY
  // Computed for the state after this cycle's push and read, so the front may push
  // in the cycle it sees the register high.
  always_comb begin
    if (push) begin
      room_next = (stored <= 7'd61) || ((stored == 7'd62) && read_en);
    end else begin
      room_next = (stored <= 7'd62) || ((stored == 7'd63) && read_en);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ready <= 1'b0;
    end else begin
      push_ready <= room_next;
    end
  end

  // HEAD REGISTERS
  assign fill_slot = slot_count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= fill_slot + {1'b0, read_pending};
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && (fill_slot == 2'd0)) begin
      slot0 <= read_data;
    end else if (pop) begin
      slot0 <= slot1;
    end

    if (read_pending && (fill_slot == 2'd1)) begin
      slot1 <= read_data;
    end else if (pop) begin
      slot1 <= slot2;
    end

    if (read_pending && (fill_slot == 2'd2)) begin
      slot2 <= read_data;
    end
  end

  assign head        = slot0;
  assign next_column = slot1[63:41];
  assign head_count  = slot_count;

endmodule

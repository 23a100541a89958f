// Flit FIFO in eight lane SRAMs, with a three-entry prefetch for the head stage.
module topaz_dist_fifo
  import topaz_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         write_valid,
  input  logic [511:0] write_data,
  output logic         space,            // room for two flits beyond those written and registered
  output logic [6:0]   level,            // flits in the SRAMs, read pipeline and prefetch
  output logic         head_valid,
  output logic [15:0]  head_slice,       // slice per lane, 2 bits each
  output logic [7:0]   head_live,        // non-empty lanes
  input  logic         head_take,
  output logic [511:0] taken_data,       // flit taken in the previous cycle
  output logic [15:0]  taken_bank_low    // its bank in the slice, 2 bits per lane
);

  logic [6:0]        write_pointer;
  logic [6:0]        read_pointer;
  logic [6:0]        used;
  logic              read_enable;
  logic              read_pending;       // SRAM data arrives this cycle
  logic [2:0]        fill_entry;         // prefetch entry it goes to
  logic [2:0]        taken_entry;        // prefetch entry taken in the previous cycle
  logic [511:0]      read_data;
  logic [2:0][511:0] prefetch;
  logic [2:0]        fill_pointer;       // one-hot
  logic [2:0]        take_pointer;       // one-hot
  logic [1:0]        prefetch_count;
  logic [2:0][31:0]  entry_bank;
  logic [2:0][7:0]   entry_live;
  logic [31:0]       head_bank;
  logic [15:0]       head_bank_low;

  // LANE SRAMS
  assign used = write_pointer - read_pointer;

  assign read_enable = (write_pointer != read_pointer)
                    && (({1'b0, prefetch_count} + 3'(read_pending)) < 3'd3);

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    topaz_sram_64x64 u_sram (
      .clk     (clk),
      .rd_en   (read_enable),
      .rd_addr (read_pointer[5:0]),
      .rd_data (read_data[64*lane +: 64]),
      .wr_en   (write_valid),
      .wr_addr (write_pointer[5:0]),
      .wr_data (write_data[64*lane +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + 7'(write_valid);
      read_pointer  <= read_pointer + 7'(read_enable);
    end
  end

  // The registered ready lets one more flit in after it falls, and one flit
  // may already sit in the port register, so two places are kept free.
  assign space = write_valid ? (used <= 7'd61) : (used <= 7'd62);
  assign level = used + 7'(read_pending) + 7'(prefetch_count);

  // PREFETCH
  // A read is started only when its entry is free, so an entry taken in one
  // cycle is not overwritten before the end of the next. Entry selects are
  // registered one-hot because each drives 512 flops, and read_pending is
  // kept apart from them for the control logic.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (fill_entry[entry]) begin
        prefetch[entry] <= read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_pointer   <= 3'b001;
      fill_entry     <= '0;
      read_pending   <= 1'b0;
      take_pointer   <= 3'b001;
      taken_entry    <= '0;
      prefetch_count <= '0;
    end else begin
      if (read_pending) begin
        fill_pointer <= {fill_pointer[1:0], fill_pointer[2]};
        fill_entry   <= {3{read_enable}} & {fill_pointer[1:0], fill_pointer[2]};
      end else begin
        fill_entry   <= {3{read_enable}} & fill_pointer;
      end
      read_pending   <= read_enable;
      if (head_take) begin
        take_pointer <= {take_pointer[1:0], take_pointer[2]};
      end
      taken_entry    <= {3{head_take}} & take_pointer;
      prefetch_count <= prefetch_count + 2'(read_pending) - 2'(head_take);
    end
  end

  // HEAD BANKS
  // Every entry is hashed and only the results are selected, which keeps
  // the take pointer's fanout small.
  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign entry_bank[entry][4*lane +: 4] = bank_of(prefetch[entry][64*lane+34 +: 30]);
      assign entry_live[entry][lane]        = prefetch[entry][64*lane+32 +: 2] != OP_NONE;
    end
  end

  assign head_bank = ({32{take_pointer[0]}} & entry_bank[0])
                   | ({32{take_pointer[1]}} & entry_bank[1])
                   | ({32{take_pointer[2]}} & entry_bank[2]);
  assign head_live = ({8{take_pointer[0]}} & entry_live[0])
                   | ({8{take_pointer[1]}} & entry_live[1])
                   | ({8{take_pointer[2]}} & entry_live[2]);

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      head_bank_low[2*lane +: 2] = head_bank[4*lane +: 2];
      head_slice[2*lane +: 2]    = head_bank[4*lane+2 +: 2];
    end
  end

  assign head_valid = prefetch_count != 2'd0;

  always_ff @(posedge clk) begin
    taken_bank_low <= head_bank_low;
  end

  assign taken_data = ({512{taken_entry[0]}} & prefetch[0])
                    | ({512{taken_entry[1]}} & prefetch[1])
                    | ({512{taken_entry[2]}} & prefetch[2]);

endmodule

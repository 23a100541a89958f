// Input buffer of the slice, an update FIFO with two writes and two reads per cycle.
module topaz_slice_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       in_valid,
  input  logic [127:0]     in_data,
  input  logic [3:0]       in_bank,
  output logic [1:0]       in_credit,
  input  logic [1:0]       room,        // fuse entries free for updates read now, 0 to 2
  output logic [1:0]       head_valid,  // update read in the cycle before, not empty
  output logic [1:0][63:0] head_data,
  output logic [1:0][1:0]  head_bank
);

  localparam int DEPTH = topaz_pkg::INPUT_DEPTH;
  localparam int HALF = DEPTH / 2;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int INDEX_BITS = POINTER_BITS - 1;

  // Entry 2k sits in even_q[k] and entry 2k+1 in odd_q[k], so each half
  // takes one write and gives one read per cycle.
  logic [HALF-1:0][65:0]   even_q;    // {bank, update}
  logic [HALF-1:0][65:0]   odd_q;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // WRITE
  logic [65:0]           first_update;
  logic [65:0]           second_update;
  logic [65:0]           even_update;
  logic [65:0]           odd_update;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] even_write_index;
  logic                  write_any;
  logic                  write_two;
  logic                  even_write;
  logic                  odd_write;

  // A lone update on lane 1 is written like a lane 0 update.
  assign first_update = in_valid[0] ? {in_bank[1:0], in_data[63:0]} : {in_bank[3:2], in_data[127:64]};
  assign second_update = {in_bank[3:2], in_data[127:64]};
  assign write_any = |in_valid;
  assign write_two = &in_valid;

  assign write_index = write_pointer[POINTER_BITS-1:1];
  assign even_write_index = write_index + INDEX_BITS'(write_pointer[0]);
  assign even_update = write_pointer[0] ? second_update : first_update;
  assign odd_update = write_pointer[0] ? first_update : second_update;
  assign even_write = write_pointer[0] ? write_two : write_any;
  assign odd_write = write_pointer[0] ? write_any : write_two;

  for (genvar k = 0; k < HALF; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (even_write && (even_write_index == INDEX_BITS'(k))) begin
        even_q[k] <= even_update;
      end
      if (odd_write && (write_index == INDEX_BITS'(k))) begin
        odd_q[k] <= odd_update;
      end
    end
  end

  // READ
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] even_read_index;
  logic [65:0]           even_head;
  logic [65:0]           odd_head;
  logic [1:0][65:0]      read_update;
  logic [1:0]            needs_entry;
  logic                  take_one;
  logic                  take_two;
  logic [1:0]            taken;

  assign read_index = read_pointer[POINTER_BITS-1:1];
  assign even_read_index = read_index + INDEX_BITS'(read_pointer[0]);
  assign even_head = even_q[even_read_index];
  assign odd_head = odd_q[read_index];
  assign read_update[0] = read_pointer[0] ? odd_head : even_head;
  assign read_update[1] = read_pointer[0] ? even_head : odd_head;

  // Empty updates (op 2'b00) are read and dropped, so they need no fuse entry.
  assign needs_entry[0] = |topaz_pkg::update_op(read_update[0][63:0]);
  assign needs_entry[1] = |topaz_pkg::update_op(read_update[1][63:0]);

  assign take_one = (count != '0) && (room >= {1'b0, needs_entry[0]});
  assign take_two = (count >= 2) && (room >= 2'(needs_entry[0]) + 2'(needs_entry[1]));
  assign taken = take_two ? 2'd2 : {1'b0, take_one};

  assign in_credit = {take_two, take_one};

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
    end else begin
      head_valid <= {take_two && needs_entry[1], take_one && needs_entry[0]};
    end
  end

  always_ff @(posedge clk) begin
    {head_bank[0], head_data[0]} <= read_update[0];
    {head_bank[1], head_data[1]} <= read_update[1];
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(in_valid[0]) + POINTER_BITS'(in_valid[1]);
      read_pointer <= read_pointer + POINTER_BITS'(taken);
      count <= count + (POINTER_BITS + 1)'(in_valid[0]) + (POINTER_BITS + 1)'(in_valid[1]) - (POINTER_BITS + 1)'(taken);
    end
  end

endmodule

// Shared update format, address mapping and constants.
package topaz_pkg;

  // OPCODES
  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_ADD  = 2'b01;
  localparam logic [1:0] OP_MIN  = 2'b10;
  localparam logic [1:0] OP_OR   = 2'b11;

  // SIZES
  localparam int UPDATE_BITS  = 64;
  localparam int ADDR_BITS    = 30;
  localparam int ROW_BITS     = 17;
  localparam int COL_BITS     = 6;
  localparam int COLUMN_BITS  = 256;
  localparam int BANK_CREDITS = 8;
  localparam int INPUT_DEPTH  = 16;

  // UPDATE FIELDS
  function automatic logic [29:0] update_addr(input logic [63:0] update);
    update_addr = update[63:34];
  endfunction

  function automatic logic [1:0] update_op(input logic [63:0] update);
    update_op = update[33:32];
  endfunction

  function automatic logic [31:0] update_operand(input logic [63:0] update);
    update_operand = update[31:0];
  endfunction

  // BANK HASH
  // The bank is addr[6:3] XOR the fold of addr[29:7] in 4-bit groups.
  function automatic logic [3:0] bank_of(input logic [29:0] addr);
    bank_of = addr[6:3] ^ addr[10:7] ^ addr[14:11] ^ addr[18:15]
            ^ addr[22:19] ^ addr[26:23] ^ {1'b0, addr[29:27]};
  endfunction

  // OPERATION
  function automatic logic [31:0] apply_op(input logic [1:0] op, input logic [31:0] value, input logic [31:0] operand);
    case (op)
      OP_ADD:  apply_op = value + operand;
      OP_MIN:  apply_op = (operand < value) ? operand : value;
      OP_OR:   apply_op = value | operand;
      default: apply_op = value;
    endcase
  endfunction

endpackage

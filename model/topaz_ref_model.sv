package topaz_ref_model_pkg;

  typedef bit [29:0] word_address_t;
  typedef bit [26:0] column_key_t;  // {bank[3:0], row[16:0], col[5:0]}

  // OPCODES
  localparam bit [1:0] OP_NONE = 2'b00;
  localparam bit [1:0] OP_ADD  = 2'b01;
  localparam bit [1:0] OP_MIN  = 2'b10;
  localparam bit [1:0] OP_OR   = 2'b11;

  // UPDATE FIELDS
  function automatic word_address_t address_of(bit [63:0] update);
    return update[63:34];
  endfunction

  function automatic bit [1:0] op_of(bit [63:0] update);
    return update[33:32];
  endfunction

  function automatic bit [31:0] operand_of(bit [63:0] update);
    return update[31:0];
  endfunction

  function automatic bit [63:0] make_update(word_address_t address, bit [1:0] op, bit [31:0] operand);
    return {address, op, operand};
  endfunction

  // ADDRESS MAPPING
  function automatic bit [3:0] bank_of(word_address_t address);
    return address[6:3] ^ address[10:7] ^ address[14:11] ^ address[18:15]
         ^ address[22:19] ^ address[26:23] ^ {1'b0, address[29:27]};
  endfunction

  function automatic bit [1:0] slice_of(word_address_t address);
    bit [3:0] bank;
    bank = bank_of(address);
    return bank[3:2];
  endfunction

  function automatic column_key_t key_of(word_address_t address);
    return {bank_of(address), address[29:13], address[12:7]};
  endfunction

  // The bank bits addr[6:3] are solved from the fold of the other bits.
  function automatic word_address_t address_at(bit [3:0] bank, bit [16:0] row, bit [5:0] column, bit [2:0] word);
    word_address_t address;
    address = {row, column, 4'b0000, word};
    address[6:3] = bank ^ bank_of(address);
    return address;
  endfunction

  function automatic word_address_t address_in_column(column_key_t key, bit [2:0] word);
    return address_at(key[26:23], key[22:6], key[5:0], word);
  endfunction

  // INITIAL MEMORY
  function automatic bit [31:0] initial_word(column_key_t key, bit [2:0] word);
    bit [31:0] mix;
    mix = {key[26:0], word, 2'b01};
    mix = mix ^ (mix >> 16);
    mix = mix * 32'h7feb352d;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h846ca68b;
    mix = mix ^ (mix >> 16);
    return mix;
  endfunction

  function automatic bit [255:0] initial_column(column_key_t key);
    bit [255:0] column;
    for (int word = 0; word < 8; word++) begin
      column[32*word +: 32] = initial_word(key, word[2:0]);
    end
    return column;
  endfunction

  // OPERATION
  function automatic bit [31:0] apply_op(bit [1:0] op, bit [31:0] value, bit [31:0] operand);
    case (op)
      OP_ADD:  return value + operand;
      OP_MIN:  return (operand < value) ? operand : value;
      OP_OR:   return value | operand;
      default: return value;
    endcase
  endfunction

  // Word values follow every accepted update in arrival order. A word keeps
  // the updates taken since its value was last known in memory, so that a
  // core reset can be judged against each prefix of them.
  class topaz_ref_model;
    bit [31:0]      settled[word_address_t];
    bit [63:0]      pending[word_address_t][$];
    longint unsigned accepted;
    longint unsigned accepted_per_slice[4];

    function new();
      accepted = 0;
      foreach (accepted_per_slice[slice]) begin
        accepted_per_slice[slice] = 0;
      end
    endfunction

    function void update(bit [63:0] update_word);
      word_address_t address;
      if (op_of(update_word) == OP_NONE) begin
        return;
      end
      address = address_of(update_word);
      pending[address].push_back(update_word);
      accepted++;
      accepted_per_slice[slice_of(address)]++;
    endfunction

    function void restart_count();
      accepted = 0;
      foreach (accepted_per_slice[slice]) begin
        accepted_per_slice[slice] = 0;
      end
    endfunction

    function bit [31:0] start_value(word_address_t address);
      if (settled.exists(address)) begin
        return settled[address];
      end
      return initial_word(key_of(address), address[2:0]);
    endfunction

    function bit [31:0] expected_word(word_address_t address);
      bit [31:0] value;
      value = start_value(address);
      if (pending.exists(address)) begin
        foreach (pending[address][index]) begin
          value = apply_op(op_of(pending[address][index]), value, operand_of(pending[address][index]));
        end
      end
      return value;
    endfunction

    function bit [255:0] expected_column(column_key_t key);
      bit [255:0] column;
      for (int word = 0; word < 8; word++) begin
        column[32*word +: 32] = expected_word(address_in_column(key, word[2:0]));
      end
      return column;
    endfunction

    // Some prefix of the pending updates, possibly none, gives the value.
    function bit prefix_matches(word_address_t address, bit [31:0] value);
      bit [31:0] running;
      running = start_value(address);
      if (running == value) begin
        return 1;
      end
      if (pending.exists(address)) begin
        foreach (pending[address][index]) begin
          running = apply_op(op_of(pending[address][index]), running, operand_of(pending[address][index]));
          if (running == value) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function void settle_word(word_address_t address, bit [31:0] value);
      settled[address] = value;
      pending.delete(address);
    endfunction

    function void settle_all();
      foreach (pending[address]) begin
        settled[address] = expected_word(address);
      end
      pending.delete();
    endfunction

    // An outside write replaces the column. The first applied updates of
    // each word were written before it; the rest still apply to the new data.
    function void overwrite_column(column_key_t key, bit [255:0] data, int applied = 32'h7fff_ffff);
      for (int word = 0; word < 8; word++) begin
        word_address_t address;
        address = address_in_column(key, word[2:0]);
        settled[address] = data[32*word +: 32];
        if (pending.exists(address)) begin
          for (int index = 0; index < applied && pending[address].size() != 0; index++) begin
            void'(pending[address].pop_front());
          end
          if (pending[address].size() == 0) begin
            pending.delete(address);
          end
        end
      end
    endfunction

    function void pending_words(ref word_address_t addresses[$]);
      addresses.delete();
      foreach (pending[address]) begin
        addresses.push_back(address);
      end
    endfunction

    function void known_words(ref word_address_t addresses[$]);
      addresses.delete();
      foreach (settled[address]) begin
        addresses.push_back(address);
      end
      foreach (pending[address]) begin
        if (!settled.exists(address)) begin
          addresses.push_back(address);
        end
      end
    endfunction
  endclass

endpackage

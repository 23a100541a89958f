module topaz_scoreboard (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cpl_valid,
  input  logic [6:0] cpl_count
);

  import topaz_ref_model_pkg::*;
  import topaz_tb_pkg::*;

  localparam int RESET_SETTLED = 5;
  localparam int REPORT_LIMIT = 8;

  int low_samples = 0;
  int most_in_cycle = 0;  // largest cpl_count seen

  // COMPLETIONS
  always @(posedge clk) begin
    if (!rst_n) begin
      low_samples++;
      if (low_samples == 1) begin
        restart_counts();
      end
      if (low_samples >= RESET_SETTLED && (cpl_valid || cpl_count != 0)) begin
        fail("completion output while the core is in reset");
      end
    end else begin
      low_samples = 0;
      if (cpl_valid != (cpl_count != 0)) begin
        fail($sformatf("cpl_valid is %0d with cpl_count %0d", cpl_valid, cpl_count));
      end
      if (cpl_count > 64) begin
        fail($sformatf("cpl_count %0d is over 64", cpl_count));
      end
      completions += cpl_count;
      if (cpl_count > most_in_cycle) begin
        most_in_cycle = cpl_count;
      end
      if (completions > model.accepted) begin
        fail($sformatf("%0d updates completed, only %0d accepted since the core reset", completions, model.accepted));
      end
    end
  end

  // Everything the core reset clears restarts here, at its first low sample.
  function automatic void restart_counts();
    completions = 0;
    flits_accepted = 0;
    flits_dropped = 0;
    stall_cycles = 0;
    model.restart_count();
  endfunction

  // MEMORY AGAINST THE MODEL
  function automatic void report_word(word_address_t address, bit [31:0] expected, bit [31:0] found);
    string history;
    history = "";
    if (model.pending.exists(address)) begin
      foreach (model.pending[address][index]) begin
        if (index < 12) begin
          history = {history, $sformatf(" %s%0h", op_name(op_of(model.pending[address][index])),
                                        operand_of(model.pending[address][index]))};
        end
      end
    end
    fail($sformatf("word %h (bank %0d row %h col %0d word %0d): memory %h, model %h; start %h, updates:%s",
                   address, bank_of(address), address[29:13], address[12:7], address[2:0], found, expected,
                   model.start_value(address), history));
  endfunction

  function automatic string op_name(bit [1:0] op);
    case (op)
      OP_ADD:  return "add ";
      OP_MIN:  return "min ";
      OP_OR:   return "or ";
      default: return "none ";
    endcase
  endfunction

  function automatic int compare_memory();
    word_address_t words[$];
    int            mismatches;
    mismatches = 0;
    foreach (columns[key]) begin
      bit [255:0] expected;
      expected = model.expected_column(key);
      if (columns[key] != expected) begin
        for (int word = 0; word < 8; word++) begin
          if (columns[key][32*word +: 32] != expected[32*word +: 32]) begin
            mismatches++;
            if (mismatches <= REPORT_LIMIT) begin
              report_word(address_in_column(key, word[2:0]), expected[32*word +: 32], columns[key][32*word +: 32]);
            end
          end
        end
      end
    end
    model.known_words(words);
    foreach (words[index]) begin
      if (!columns.exists(key_of(words[index]))) begin
        bit [31:0] expected;
        expected = model.expected_word(words[index]);
        if (expected != initial_word(key_of(words[index]), words[index][2:0])) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            report_word(words[index], expected, initial_word(key_of(words[index]), words[index][2:0]));
          end
        end
      end
    end
    if (mismatches == 0) begin
      model.settle_all();
    end else begin
      fail($sformatf("%0d memory words differ from the model", mismatches));
    end
    return mismatches;
  endfunction

  // After a core reset each word holds its value after some prefix of its
  // updates, because an RMW either wrote before the banks entered reset or
  // was lost. The model then takes the memory value.
  function automatic void check_reset_prefix();
    word_address_t words[$];
    int            bad;
    bad = 0;
    model.pending_words(words);
    foreach (words[index]) begin
      bit [31:0] value;
      value = read_word(words[index]);
      if (!model.prefix_matches(words[index], value)) begin
        bad++;
        if (bad <= REPORT_LIMIT) begin
          report_word(words[index], model.expected_word(words[index]), value);
        end
      end
      model.settle_word(words[index], value);
    end
    if (bad != 0) begin
      fail($sformatf("%0d words after the core reset match no prefix of their updates", bad));
    end
    note($sformatf("core reset: %0d words with updates in flight, %0d flits dropped", words.size(), flits_dropped));
  endfunction

endmodule

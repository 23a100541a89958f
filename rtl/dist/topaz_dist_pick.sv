// Oldest two pending lanes of one slice across the two head flits.
module topaz_dist_pick (
  input  logic [7:0] older,          // pending lanes of the older flit
  input  logic [7:0] younger,        // pending lanes of the younger flit
  input  logic [7:0] older_busy,     // older flit lanes pending for any slice
  input  logic       credit_one,
  input  logic       credit_two,
  output logic [7:0] older_grant,
  output logic [7:0] younger_grant,
  output logic [7:0] first_lane,     // lane for the even port
  output logic [7:0] second_lane,    // lane for the odd port
  output logic [1:0] sent,
  output logic       keep_older,     // older flit keeps a lane for this slice
  output logic       keep_younger
);

  logic [7:0] older_first;
  logic [7:0] older_second;
  logic       older_one;
  logic       older_two;
  logic       older_three;
  logic [7:0] younger_first;
  logic [7:0] younger_second;
  logic       younger_one;
  logic       younger_two;
  logic       younger_three;
  logic       first_clear;
  logic       second_clear;
  logic       any_blocked;
  logic       take_younger_first;
  logic       take_younger_second;
  logic       first_valid;
  logic       second_valid;
  logic       younger_all_taken;

  topaz_dist_rank u_older (
    .lanes  (older),
    .first  (older_first),
    .second (older_second),
    .one    (older_one),
    .two    (older_two),
    .three  (older_three)
  );

  topaz_dist_rank u_younger (
    .lanes  (younger),
    .first  (younger_first),
    .second (younger_second),
    .one    (younger_one),
    .two    (younger_two),
    .three  (younger_three)
  );

  // YOUNGER FLIT CUTOFF
  // A younger lane waits while the older flit still holds a lane at the same
  // index, because both would need the same crossbar input. Later younger
  // lanes of this slice wait behind it to keep the slice in order.
  assign first_clear  = ~|(younger_first & older_busy);
  assign second_clear = ~|(younger_second & older_busy);
  assign any_blocked  = |(younger & older_busy);

  // GRANTS
  // The older flit's lanes go first. The younger flit fills what is left of
  // the two ports and the credits.
  assign take_younger_first = first_clear
                            & ((credit_one & ~older_one) | (credit_two & older_one & ~older_two));
  assign take_younger_second = first_clear & second_clear & credit_two & ~older_one;

  assign older_grant   = (older_first & {8{credit_one}}) | (older_second & {8{credit_two}});
  assign younger_grant = (younger_first & {8{take_younger_first}}) | (younger_second & {8{take_younger_second}});

  always_comb begin
    first_lane = '0;
    if (credit_one) begin
      first_lane = older_one ? older_first : (younger_first & {8{first_clear}});
    end
  end

  always_comb begin
    second_lane = '0;
    if (credit_two) begin
      if (older_two) begin
        second_lane = older_second;
      end else if (older_one) begin
        second_lane = younger_first & {8{first_clear}};
      end else begin
        second_lane = younger_second & {8{first_clear & second_clear}};
      end
    end
  end

  assign first_valid  = credit_one & (older_one | (younger_one & first_clear));
  assign second_valid = credit_two & (older_two
                                    | (older_one & younger_one & first_clear)
                                    | (~older_one & younger_two & first_clear & second_clear));
  assign sent = {second_valid, first_valid & ~second_valid};

  // LANES LEFT
  // Computed from the counts, in parallel with the grants, to keep the head
  // load decision short. A blocked younger lane always stays behind.
  assign keep_older = (older_one & ~credit_one) | (older_two & ~credit_two) | older_three;

  assign younger_all_taken = (~younger_two & ((~older_one & credit_one) | (older_one & ~older_two & credit_two)))
                           | (younger_two & ~younger_three & ~older_one & credit_two);

  assign keep_younger = younger_one & (any_blocked | ~younger_all_taken);

endmodule

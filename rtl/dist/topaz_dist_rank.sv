// First and second set lane of an 8-lane mask, with saturating counts.
module topaz_dist_rank (
  input  logic [7:0] lanes,
  output logic [7:0] first,
  output logic [7:0] second,
  output logic       one,      // at least one lane set
  output logic       two,      // at least two
  output logic       three     // at least three
);

  logic [3:0][7:0] one_prefix;
  logic [3:0][7:0] two_prefix;
  logic [3:0]      pair_one;
  logic [3:0]      pair_two;
  logic [1:0]      quad_one;
  logic [1:0]      quad_two;
  logic [1:0]      quad_three;

  // PREFIX COUNTS
  // Saturating count (one, two or more) of lanes at or below each bit.
  assign one_prefix[0] = lanes;
  assign two_prefix[0] = '0;

  for (genvar level = 0; level < 3; level++) begin : g_level
    for (genvar position = 0; position < 8; position++) begin : g_position
      if (position >= (1 << level)) begin : g_combine
        assign one_prefix[level+1][position] = one_prefix[level][position]
                                             | one_prefix[level][position - (1 << level)];
        assign two_prefix[level+1][position] = two_prefix[level][position]
                                             | two_prefix[level][position - (1 << level)]
                                             | (one_prefix[level][position] & one_prefix[level][position - (1 << level)]);
      end else begin : g_pass
        assign one_prefix[level+1][position] = one_prefix[level][position];
        assign two_prefix[level+1][position] = two_prefix[level][position];
      end
    end
  end

  assign first  = lanes & ~{one_prefix[3][6:0], 1'b0};
  assign second = lanes & {one_prefix[3][6:0], 1'b0} & ~{two_prefix[3][6:0], 1'b0};
  assign one    = one_prefix[3][7];
  assign two    = two_prefix[3][7];

  // THREE OR MORE
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_one[pair] = lanes[2*pair] | lanes[2*pair+1];
    assign pair_two[pair] = lanes[2*pair] & lanes[2*pair+1];
  end

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    assign quad_one[quad]   = pair_one[2*quad] | pair_one[2*quad+1];
    assign quad_two[quad]   = pair_two[2*quad] | pair_two[2*quad+1] | (pair_one[2*quad] & pair_one[2*quad+1]);
    assign quad_three[quad] = (pair_two[2*quad] & pair_one[2*quad+1]) | (pair_one[2*quad] & pair_two[2*quad+1]);
  end

  assign three = quad_three[0] | quad_three[1]
               | (quad_two[0] & quad_one[1])
               | (quad_one[0] & quad_two[1]);

endmodule

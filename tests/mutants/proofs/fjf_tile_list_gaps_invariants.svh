  // PASS-1 WORDS IN THE PIPELINE
  // The list-gap filter remembers a pass-1 word in L3 and in L4, so a pass-2
  // word in L3 never has a pass-1 word in L4 or X1 ahead of it.
  wire l3_pass_one = gold__u_tile__l3_valid && !gold__u_tile__l3_pass;
  wire l3_pass_two = gold__u_tile__l3_valid && gold__u_tile__l3_pass;
  wire l4_pass_one = gold__u_tile__u_pipeline__l4_valid && !gold__u_tile__u_pipeline__l4_pass;
  wire x1_pass_one = gold__u_tile__u_pipeline__x1_valid && !gold__u_tile__u_pipeline__x1_pass;

  // ROW 93
  // The patched row takes the sum that X1 writes on the falling edge, and the
  // original on the next rising edge.
  wire row_93_pending = x1_pass_one && gold__u_tile__u_pipeline__x1_seed == 7'd93;
  wire [13:0] row_93_sum = {gold__u_tile__u_pipeline__x1_seed_flag,
                            13'(gold__u_tile__u_pipeline__x1_seed_low) + 13'(gold__u_tile__u_pipeline__x1_seed_high)};

  // SUMS READ FROM THE BANK
  // They match wherever a pass-2 word holds them. The start state may hold a
  // pass-2 word in L3 behind a pass-1 word of row 93 in X1, so L4 may take
  // different sums on the first edge, which the reset then drops.
  wire l4_equal = gate__u_tile__u_pipeline__l4_own == gold__u_tile__u_pipeline__l4_own
                  && gate__u_tile__u_pipeline__l4_neighbours == gold__u_tile__u_pipeline__l4_neighbours;
  wire x1_equal = gate__u_tile__u_pipeline__x1_own == gold__u_tile__u_pipeline__x1_own
                  && gate__u_tile__u_pipeline__x1_beaten == gold__u_tile__u_pipeline__x1_beaten
                  && gate__u_tile__u_pipeline__x1_above_threshold == gold__u_tile__u_pipeline__x1_above_threshold;

  // Proved as one property with the outputs, so that each part may lean on
  // the others.
  wire row_93_ok = clock || !row_93_pending
                   ? gate__u_tile__u_seed_sum_bank__g_row_93__row_value == gold__u_tile__u_seed_sum_bank__g_row_93__row_value
                   : gate__u_tile__u_seed_sum_bank__g_row_93__row_value == row_93_sum;
  wire sums_ok = (cycles != 0 || (l4_equal && x1_equal))
                 && (cycles == 1 || !gold__u_tile__u_pipeline__l4_pass || l4_equal)
                 && (!gold__u_tile__u_pipeline__x1_pass || x1_equal);

  // The tile's reset register is low from the first edge of the reset on,
  // and the second edge empties the pipeline.
  wire reset_ok = (cycles == 0 || after_reset || !gold__u_tile__reset_n)
                  && (cycles < 2 || after_reset
                      || (!gold__u_tile__l3_valid && !gold__u_tile__u_pipeline__l4_valid && !gold__u_tile__u_pipeline__l4_pass
                          && !gold__u_tile__u_pipeline__x1_valid && !gold__u_tile__u_pipeline__x1_pass));

  wire gaps_ok = !after_reset
                 || ((!l3_pass_one || gold__pass_one_taken[0])
                     && (!l4_pass_one || gold__pass_one_taken[1])
                     && (!l3_pass_two || (!l4_pass_one && !x1_pass_one))
                     && (!gold__u_tile__u_pipeline__l4_pass || gold__u_tile__u_pipeline__l4_valid)
                     && (!gold__u_tile__u_pipeline__x1_pass || gold__u_tile__u_pipeline__x1_valid));

  wire invariants_hold = row_93_ok && sums_ok && reset_ok && gaps_ok;

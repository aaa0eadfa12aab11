// One-hot decode of a list index onto the bank entries.
module fjf_index_decode
  import fjf_pkg::*;
(
  input  logic [INDEX_BITS-1:0] index,
  output logic [ENTRIES-1:0]    select    // all low for 127 and any index past the bank
);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      select[entry] = (index == INDEX_BITS'(entry));
  end

endmodule

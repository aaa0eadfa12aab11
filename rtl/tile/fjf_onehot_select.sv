// AND-OR select of one bank entry by a one-hot line.
module fjf_onehot_select
  import fjf_pkg::*;
#(
  parameter int WIDTH = TOWER_BITS
) (
  input  logic [ENTRIES-1:0]            select,
  input  logic [ENTRIES-1:0][WIDTH-1:0] entries,
  output logic [WIDTH-1:0]              value
);

  always_comb begin
    value = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      value = value | (entries[entry] & {WIDTH{select[entry]}});
  end

endmodule

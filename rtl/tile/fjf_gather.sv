// Gather crossbar from the tower bank and the seed-sum bank into stage L4.
module fjf_gather
  import fjf_pkg::*;
(
  input  logic [GATHER-1:0][INDEX_BITS-1:0]  index,
  input  logic [INDEX_BITS-1:0]              seed,
  input  logic [ENTRIES-1:0][TOWER_BITS-1:0] towers,
  input  logic [ENTRIES-1:0][SUM_BITS:0]     sums,      // {flag, sum}

  output logic [GATHER-1:0][TOWER_BITS-1:0]  gathered_towers,
  output logic [SUM_BITS:0]                  own_sum,
  output logic [COMPARE-1:0][SUM_BITS-1:0]   neighbour_sums,
  output logic [COMPARE-1:0]                 neighbour_empty
);

  logic [GATHER-1:0][ENTRIES-1:0] slot_select;
  logic [ENTRIES-1:0]             seed_select;
  logic [ENTRIES-1:0][SUM_BITS-1:0] sum_values;

  // DECODE
  // Compare slot j shares the decoder of gather slot j, since pass 2 carries its
  // compare list in the same index field.
  for (genvar slot = 0; slot < GATHER; slot++) begin : g_decode
    fjf_index_decode u_decode (
      .index  (index[slot]),
      .select (slot_select[slot])
    );
  end

  fjf_index_decode u_seed_decode (
    .index  (seed),
    .select (seed_select)
  );

  // TOWER SELECT
  for (genvar slot = 0; slot < GATHER; slot++) begin : g_tower
    fjf_onehot_select #(.WIDTH(TOWER_BITS)) u_select (
      .select  (slot_select[slot]),
      .entries (towers),
      .value   (gathered_towers[slot])
    );
  end

  // SUM SELECT
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      sum_values[entry] = sums[entry][SUM_BITS-1:0];
  end

  fjf_onehot_select #(.WIDTH(SUM_BITS + 1)) u_own_select (
    .select  (seed_select),
    .entries (sums),
    .value   (own_sum)
  );

  for (genvar slot = 0; slot < COMPARE; slot++) begin : g_neighbour
    fjf_onehot_select #(.WIDTH(SUM_BITS)) u_select (
      .select  (slot_select[slot]),
      .entries (sum_values),
      .value   (neighbour_sums[slot])
    );

    assign neighbour_empty[slot] = (index[slot] >= INDEX_BITS'(ENTRIES));
  end

endmodule

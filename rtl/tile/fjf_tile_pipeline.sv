// Operand, adder and compare stages of the tile (L4, X1, X2).
module fjf_tile_pipeline
  import fjf_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              stall,
  input  logic                              scan_en,

  // L3
  input  logic                              l3_valid,
  input  logic                              l3_pass,
  input  logic [INDEX_BITS-1:0]             l3_seed,
  input  logic                              l3_core,
  input  logic [COMPARE-1:0]                l3_tie,
  input  logic [SUM_BITS-1:0]               l3_threshold,

  // gathered operands
  input  logic [GATHER-1:0][TOWER_BITS-1:0] gathered_towers,
  input  logic [SUM_BITS:0]                 gathered_own,
  input  logic [COMPARE-1:0][SUM_BITS-1:0]  gathered_neighbours,
  input  logic [COMPARE-1:0]                gathered_empty,

  // seed-sum bank write
  output logic                              seed_write,
  output logic [INDEX_BITS-1:0]             seed_row,
  output logic [SUM_BITS:0]                 seed_value,

  output logic                              result_valid,
  output logic                              result_pass,
  output logic [INDEX_BITS-1:0]             result_seed,
  output logic                              result_flag,
  output logic [SUM_BITS-1:0]               result_sum,
  output logic                              result_candidate
);

  localparam int PARTIAL_BITS = SUM_BITS - 1;    // three or four towers

  // L4
  logic                              l4_valid;
  logic                              l4_pass;
  logic [INDEX_BITS-1:0]             l4_seed;
  logic [GATHER-1:0][TOWER_BITS-1:0] l4_towers;
  logic [SUM_BITS:0]                 l4_own;
  logic [COMPARE-1:0][SUM_BITS-1:0]  l4_neighbours;
  logic [COMPARE-1:0]                l4_empty;
  logic                              l4_core;
  logic [COMPARE-1:0]                l4_tie;
  logic [SUM_BITS-1:0]               l4_threshold;

  // X1
  logic                              x1_valid;
  logic                              x1_pass;
  logic [INDEX_BITS-1:0]             x1_seed;
  logic [PARTIAL_BITS-1:0]           x1_seed_low;
  logic [PARTIAL_BITS-1:0]           x1_seed_high;
  logic                              x1_seed_flag;
  logic [PARTIAL_BITS-1:0]           x1_ring_low;
  logic [PARTIAL_BITS-1:0]           x1_ring_high;
  logic                              x1_ring_flag;
  logic [SUM_BITS:0]                 x1_own;
  logic [COMPARE-1:0]                x1_beaten;
  logic                              x1_above_threshold;
  logic                              x1_core;

  logic [GATHER-1:0]                 saturated;
  logic [COMPARE-1:0]                beaten;
  logic [SUM_BITS-1:0]               seed_sum;
  logic [SUM_BITS-1:0]               ring_sum;

  // CLOCK GATES
  // Every enable takes the stall pin directly, so no stage moves on an edge at
  // which the stall is high. The control group also opens in reset to clear it.
  logic control_clk;
  logic l4_tower_clk;
  logic l4_sum_clk;
  logic x1_tower_clk;
  logic x1_sum_clk;
  logic x2_data_clk;

  fjf_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~stall | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  fjf_clock_gate u_gate_l4_tower (
    .clk         (clk),
    .enable      (~stall & l3_valid & ~l3_pass),
    .test_enable (scan_en),
    .gated_clk   (l4_tower_clk)
  );

  fjf_clock_gate u_gate_l4_sum (
    .clk         (clk),
    .enable      (~stall & l3_valid & l3_pass),
    .test_enable (scan_en),
    .gated_clk   (l4_sum_clk)
  );

  fjf_clock_gate u_gate_x1_tower (
    .clk         (clk),
    .enable      (~stall & l4_valid & ~l4_pass),
    .test_enable (scan_en),
    .gated_clk   (x1_tower_clk)
  );

  fjf_clock_gate u_gate_x1_sum (
    .clk         (clk),
    .enable      (~stall & l4_valid & l4_pass),
    .test_enable (scan_en),
    .gated_clk   (x1_sum_clk)
  );

  fjf_clock_gate u_gate_x2_data (
    .clk         (clk),
    .enable      (~stall & x1_valid),
    .test_enable (scan_en),
    .gated_clk   (x2_data_clk)
  );

  // CONTROL
  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      l4_valid <= 1'b0;
      l4_pass <= 1'b0;
      x1_valid <= 1'b0;
      x1_pass <= 1'b0;
      result_valid <= 1'b0;
      result_pass <= 1'b0;
      result_candidate <= 1'b0;
    end else begin
      l4_valid <= l3_valid;
      l4_pass <= l3_valid & l3_pass;
      x1_valid <= l4_valid;
      x1_pass <= l4_pass;
      result_valid <= x1_valid;
      result_pass <= x1_pass;
      result_candidate <= x1_pass & x1_core & x1_above_threshold & (&x1_beaten);
    end
  end

  always_ff @(posedge control_clk) begin
    l4_seed <= l3_seed;
    x1_seed <= l4_seed;
  end

  // L4 OPERANDS
  always_ff @(posedge l4_tower_clk)
    l4_towers <= gathered_towers;

  always_ff @(posedge l4_sum_clk) begin
    l4_own <= gathered_own;
    l4_neighbours <= gathered_neighbours;
    l4_empty <= gathered_empty;
    l4_core <= l3_core;
    l4_tie <= l3_tie;
    l4_threshold <= l3_threshold;
  end

  // X1 PASS 1, PARTIAL SUMS
  always_comb begin
    for (int slot = 0; slot < GATHER; slot++)
      saturated[slot] = (l4_towers[slot] == TOWER_SATURATED);
  end

  always_ff @(posedge x1_tower_clk) begin
    x1_seed_low <= PARTIAL_BITS'(l4_towers[0]) + PARTIAL_BITS'(l4_towers[1]) + PARTIAL_BITS'(l4_towers[2]);
    x1_seed_high <= PARTIAL_BITS'(l4_towers[3]) + PARTIAL_BITS'(l4_towers[4]) + PARTIAL_BITS'(l4_towers[5]);
    x1_seed_flag <= |saturated[5:0];
    x1_ring_low <= PARTIAL_BITS'(l4_towers[6]) + PARTIAL_BITS'(l4_towers[7]) + PARTIAL_BITS'(l4_towers[8]) + PARTIAL_BITS'(l4_towers[9]);
    x1_ring_high <= PARTIAL_BITS'(l4_towers[10]) + PARTIAL_BITS'(l4_towers[11]) + PARTIAL_BITS'(l4_towers[12]) + PARTIAL_BITS'(l4_towers[13]);
    x1_ring_flag <= |saturated[13:6];
  end

  // X1 PASS 2, COMPARE
  // Flags take no part in the comparisons.
  always_comb begin
    for (int slot = 0; slot < COMPARE; slot++) begin
      if (l4_tie[slot])
        beaten[slot] = l4_empty[slot] | (l4_own[SUM_BITS-1:0] > l4_neighbours[slot]);
      else
        beaten[slot] = l4_empty[slot] | (l4_own[SUM_BITS-1:0] >= l4_neighbours[slot]);
    end
  end

  always_ff @(posedge x1_sum_clk) begin
    x1_own <= l4_own;
    x1_beaten <= beaten;
    x1_above_threshold <= (l4_own[SUM_BITS-1:0] >= l4_threshold);
    x1_core <= l4_core;
  end

  // X2 FINAL SUMS AND RESULT
  // Six or eight towers of at most 1023 fit 13 bits exactly, so no carry is lost.
  assign seed_sum = SUM_BITS'(x1_seed_low) + SUM_BITS'(x1_seed_high);
  assign ring_sum = SUM_BITS'(x1_ring_low) + SUM_BITS'(x1_ring_high);

  always_ff @(posedge x2_data_clk) begin
    result_seed <= x1_seed;
    result_flag <= x1_pass ? x1_own[SUM_BITS] : x1_ring_flag;
    result_sum <= x1_pass ? x1_own[SUM_BITS-1:0] : ring_sum;
  end

  // SEED-SUM WRITE
  // The row is written whenever X1 holds a pass-1 word, stalled or not. A repeated
  // write stores the same value, and leaving the stall out of these 80 enables
  // keeps the stall fanout small.
  assign seed_write = x1_valid & ~x1_pass;
  assign seed_row = x1_seed;
  assign seed_value = {x1_seed_flag, seed_sum};

  // ASSERTIONS
  // Checks start after a reset of two edges from the pin. The first three
  // samples of reset_n are not counted, because they are the power-up values
  // of the three reset flops between the pin and the tile's logic and can
  // fake a reset that the top never saw. The flag is sampled in each
  // antecedent, since disable iff reads current values and would judge the
  // arming edge itself.
  /* verilator lint_off PROCASSINIT */             // power-up values for the checks alone
  logic [2:0] power_up_samples = 3'b111;
  logic       reset_edge = 1'b0;
  logic       checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    power_up_samples <= {power_up_samples[1:0], 1'b0};
    reset_edge <= !reset_n && !power_up_samples[2];
    if (reset_edge && !reset_n)
      checks_armed <= 1'b1;
  end

  stages_hold_on_stall : assert property (
    @(posedge clk)
    checks_armed && stall && reset_n |=> $stable({l4_valid, l4_pass, l4_seed, l4_towers, l4_own,
                                                  l4_neighbours, l4_empty, l4_core, l4_tie,
                                                  l4_threshold, x1_valid, x1_pass, x1_seed,
                                                  x1_seed_low, x1_seed_high, x1_seed_flag,
                                                  x1_ring_low, x1_ring_high, x1_ring_flag,
                                                  x1_own, x1_beaten, x1_above_threshold, x1_core,
                                                  result_valid, result_pass, result_seed,
                                                  result_flag, result_sum, result_candidate})
  );

endmodule

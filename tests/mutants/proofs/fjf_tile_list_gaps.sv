module fjf_tile_list_gaps
  import fjf_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         core_rst_n,
  input  logic                         stall,
  input  logic                         fill_a_valid,
  input  logic [5:0]                   fill_a_addr,
  input  logic [5:0]                   fill_a_mask,
  input  logic [6*TOWER_BITS-1:0]      fill_a_data,
  input  logic                         fill_b_valid,
  input  logic [5:0]                   fill_b_addr,
  input  logic [5:0]                   fill_b_mask,
  input  logic [6*TOWER_BITS-1:0]      fill_b_data,
  input  logic                         load_valid,
  input  logic                         load_half,
  input  logic                         load_side,
  input  logic                         list_valid,
  input  logic                         list_pass,
  input  logic [INDEX_BITS-1:0]        list_seed,
  input  logic                         list_core,
  input  logic [GATHER*INDEX_BITS-1:0] list_index,
  input  logic [COMPARE-1:0]           list_tie,
  input  logic [SUM_BITS-1:0]          threshold,
  output logic                         result_valid,
  output logic                         result_pass,
  output logic [INDEX_BITS-1:0]        result_seed,
  output logic                         result_flag,
  output logic [SUM_BITS-1:0]          result_sum,
  output logic                         result_candidate
);

  // A pass-2 word leaves at least two empty list slots after a pass-1 word.
  // Slots count the edges at which the stall is low, and a pass-2 word that
  // comes too early is taken as an empty slot. The formal prover changes
  // every input only with the rising edge of clk_core, as the top's flops
  // do, and starts both copies from one state with a reset of three cycles.
  logic [1:0] pass_one_taken;
  logic       list_valid_kept;

  assign list_valid_kept = list_valid & !(list_pass & |pass_one_taken);

  always_ff @(posedge clk_core)
    if (!stall)
      pass_one_taken <= {pass_one_taken[0], list_valid_kept & !list_pass};

  fjf_tile u_tile (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .stall            (stall),
    .fill_a_valid     (fill_a_valid),
    .fill_a_addr      (fill_a_addr),
    .fill_a_mask      (fill_a_mask),
    .fill_a_data      (fill_a_data),
    .fill_b_valid     (fill_b_valid),
    .fill_b_addr      (fill_b_addr),
    .fill_b_mask      (fill_b_mask),
    .fill_b_data      (fill_b_data),
    .load_valid       (load_valid),
    .load_half        (load_half),
    .load_side        (load_side),
    .list_valid       (list_valid_kept),
    .list_pass        (list_pass),
    .list_seed        (list_seed),
    .list_core        (list_core),
    .list_index       (list_index),
    .list_tie         (list_tie),
    .threshold        (threshold),
    .result_valid     (result_valid),
    .result_pass      (result_pass),
    .result_seed      (result_seed),
    .result_flag      (result_flag),
    .result_sum       (result_sum),
    .result_candidate (result_candidate),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         ()
  );

endmodule

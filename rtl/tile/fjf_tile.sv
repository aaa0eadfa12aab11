// One octant of the jet finder: tower buffer, banks, gather and sums.
module fjf_tile
  import fjf_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             core_rst_n,
  input  logic                             stall,

  input  logic                             fill_a_valid,
  input  logic [5:0]                       fill_a_addr,    // {half, side, word}
  input  logic [5:0]                       fill_a_mask,
  input  logic [6*TOWER_BITS-1:0]          fill_a_data,
  input  logic                             fill_b_valid,
  input  logic [5:0]                       fill_b_addr,
  input  logic [5:0]                       fill_b_mask,
  input  logic [6*TOWER_BITS-1:0]          fill_b_data,

  input  logic                             load_valid,
  input  logic                             load_half,
  input  logic                             load_side,

  input  logic                             list_valid,
  input  logic                             list_pass,
  input  logic [INDEX_BITS-1:0]            list_seed,
  input  logic                             list_core,
  input  logic [GATHER*INDEX_BITS-1:0]     list_index,
  input  logic [COMPARE-1:0]               list_tie,
  input  logic [SUM_BITS-1:0]              threshold,

  output logic                             result_valid,
  output logic                             result_pass,
  output logic [INDEX_BITS-1:0]            result_seed,
  output logic                             result_flag,
  output logic [SUM_BITS-1:0]              result_sum,
  output logic                             result_candidate,

  input  logic                             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                       scan_in,        // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                       scan_out
);

  logic reset_n;

  // L3
  logic                             l3_valid;
  logic                             l3_pass;
  logic [INDEX_BITS-1:0]            l3_seed;
  logic                             l3_core;
  logic [GATHER-1:0][INDEX_BITS-1:0] l3_index;
  logic [COMPARE-1:0]               l3_tie;
  logic [SUM_BITS-1:0]              l3_threshold;
  logic                             l3_load_valid;
  logic                             l3_load_half;
  logic                             l3_load_side;

  // fill registers
  logic                             fill_a_valid_q;
  logic [5:0]                       fill_a_addr_q;
  logic [5:0]                       fill_a_mask_q;
  logic [6*TOWER_BITS-1:0]          fill_a_data_q;
  logic                             fill_b_valid_q;
  logic [5:0]                       fill_b_addr_q;
  logic [5:0]                       fill_b_mask_q;
  logic [6*TOWER_BITS-1:0]          fill_b_data_q;

  // tower buffer
  logic                             buffer_write;
  logic [5:0]                       buffer_write_addr;
  logic [5:0]                       tower_mask;
  logic [63:0]                      buffer_write_data;
  logic [63:0]                      buffer_write_mask;
  logic                             buffer_read;
  logic [5:0]                       buffer_read_addr;
  // Bits 63:60 of a buffer word are never written and are left open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                      buffer_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // banks and gather
  logic [WORDS-1:0]                 word_write;
  logic [ENTRIES-1:0][TOWER_BITS-1:0] towers;
  logic [ENTRIES-1:0][SUM_BITS:0]   sums;
  logic [GATHER-1:0][TOWER_BITS-1:0] gathered_towers;
  logic [SUM_BITS:0]                gathered_own;
  logic [COMPARE-1:0][SUM_BITS-1:0] gathered_neighbours;
  logic [COMPARE-1:0]               gathered_empty;
  logic                             seed_write;
  logic [INDEX_BITS-1:0]            seed_row;
  logic [SUM_BITS:0]                seed_value;

  // RESET
  always_ff @(posedge clk_core)
    reset_n <= core_rst_n;

  // L3 INPUT REGISTERS
  logic l3_control_clk;
  logic l3_data_clk;

  fjf_clock_gate u_gate_l3_control (
    .clk         (clk_core),
    .enable      (~stall | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (l3_control_clk)
  );

  fjf_clock_gate u_gate_l3_data (
    .clk         (clk_core),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (l3_data_clk)
  );

  always_ff @(posedge l3_control_clk) begin
    if (!reset_n) begin
      l3_valid <= 1'b0;
      l3_load_valid <= 1'b0;
    end else begin
      l3_valid <= list_valid;
      l3_load_valid <= load_valid;
    end
  end

  always_ff @(posedge l3_data_clk) begin
    l3_pass <= list_pass;
    l3_seed <= list_seed;
    l3_core <= list_core;
    l3_index <= list_index;
    l3_tie <= list_tie;
    l3_threshold <= threshold;
    l3_load_half <= load_half;
    l3_load_side <= load_side;
  end

  // FILL REGISTERS
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      fill_a_valid_q <= 1'b0;
      fill_b_valid_q <= 1'b0;
    end else begin
      fill_a_valid_q <= fill_a_valid;
      fill_b_valid_q <= fill_b_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    fill_a_addr_q <= fill_a_addr;
    fill_a_mask_q <= fill_a_mask;
    fill_a_data_q <= fill_a_data;
    fill_b_addr_q <= fill_b_addr;
    fill_b_mask_q <= fill_b_mask;
    fill_b_data_q <= fill_b_data;
  end

  // TOWER BUFFER
  // The top never drives both fill buses to one tile in a cycle, so bus A simply
  // takes priority.
  assign buffer_write = fill_a_valid_q | fill_b_valid_q;
  assign buffer_write_addr = fill_a_valid_q ? fill_a_addr_q : fill_b_addr_q;
  assign tower_mask = fill_a_valid_q ? fill_a_mask_q : fill_b_mask_q;
  assign buffer_write_data = {4'b0, fill_a_valid_q ? fill_a_data_q : fill_b_data_q};

  always_comb begin
    buffer_write_mask = '0;
    for (int slot = 0; slot < 6; slot++)
      buffer_write_mask[TOWER_BITS*slot +: TOWER_BITS] = {TOWER_BITS{tower_mask[slot]}};
  end

  fjf_regfile_64x64 u_buffer (
    .write_clk  (clk_core),
    .write      (buffer_write),
    .write_addr (buffer_write_addr),
    .write_data (buffer_write_data),
    .write_mask (buffer_write_mask),
    .read_clk   (clk_core),
    .read       (buffer_read),
    .read_addr  (buffer_read_addr),
    .read_data  (buffer_read_data)
  );

  // BANK LOAD
  fjf_tile_bank_load u_bank_load (
    .clk              (clk_core),
    .reset_n          (reset_n),
    .stall            (stall),
    .l3_load_valid    (l3_load_valid),
    .l3_load_half     (l3_load_half),
    .l3_load_side     (l3_load_side),
    .buffer_read      (buffer_read),
    .buffer_read_addr (buffer_read_addr),
    .word_write       (word_write)
  );

  // BANKS
  fjf_tower_bank u_tower_bank (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .word_write (word_write),
    .word_data  (buffer_read_data[6*TOWER_BITS-1:0]),
    .towers     (towers)
  );

  fjf_seed_sum_bank u_seed_sum_bank (
    .clk         (clk_core),
    .scan_en     (scan_en),
    .write       (seed_write),
    .write_row   (seed_row),
    .write_value (seed_value),
    .sums        (sums)
  );

  // GATHER
  fjf_gather u_gather (
    .index           (l3_index),
    .seed            (l3_seed),
    .towers          (towers),
    .sums            (sums),
    .gathered_towers (gathered_towers),
    .own_sum         (gathered_own),
    .neighbour_sums  (gathered_neighbours),
    .neighbour_empty (gathered_empty)
  );

  // PIPELINE
  fjf_tile_pipeline u_pipeline (
    .clk                 (clk_core),
    .reset_n             (reset_n),
    .stall               (stall),
    .scan_en             (scan_en),
    .l3_valid            (l3_valid),
    .l3_pass             (l3_pass),
    .l3_seed             (l3_seed),
    .l3_core             (l3_core),
    .l3_tie              (l3_tie),
    .l3_threshold        (l3_threshold),
    .gathered_towers     (gathered_towers),
    .gathered_own        (gathered_own),
    .gathered_neighbours (gathered_neighbours),
    .gathered_empty      (gathered_empty),
    .seed_write          (seed_write),
    .seed_row            (seed_row),
    .seed_value          (seed_value),
    .result_valid        (result_valid),
    .result_pass         (result_pass),
    .result_seed         (result_seed),
    .result_flag         (result_flag),
    .result_sum          (result_sum),
    .result_candidate    (result_candidate)
  );

  assign scan_out = '0;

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

  always_ff @(posedge clk_core) begin
    power_up_samples <= {power_up_samples[1:0], 1'b0};
    reset_edge <= !reset_n && !power_up_samples[2];
    if (reset_edge && !reset_n)
      checks_armed <= 1'b1;
  end

  one_fill_bus : assert property (
    @(posedge clk_core)
    checks_armed && reset_n |-> !(fill_a_valid_q && fill_b_valid_q)
  );

  l3_holds_on_stall : assert property (
    @(posedge clk_core)
    checks_armed && stall && reset_n |=> $stable({l3_valid, l3_pass, l3_seed, l3_core,
                                                  l3_index, l3_tie, l3_threshold,
                                                  l3_load_valid, l3_load_half,
                                                  l3_load_side})
  );

endmodule

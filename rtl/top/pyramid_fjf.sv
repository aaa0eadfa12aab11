// Top of the Pyramid-FJF forward jet finder.
module pyramid_fjf
  import fjf_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,

  // TOWER STREAMS
  input  logic        tower_a_valid,
  output logic        tower_a_ready,
  input  logic [63:0] tower_a_data,
  input  logic        tower_b_valid,
  output logic        tower_b_ready,
  input  logic [63:0] tower_b_data,

  // JET STREAM
  output logic        jet_valid,
  input  logic        jet_ready,
  output logic [63:0] jet_data,

  // AXI4-LITE
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // SCAN
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,                      // chains 0 to 3 are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // RESET DISTRIBUTION
  logic               port_reset_n;
  logic               core_reset_n;
  logic [OCTANTS-1:0] tile_reset_n;
  logic               core_in_reset;
  logic               cfg_reset_n;

  fjf_reset u_reset (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .clk_cfg       (clk_cfg),
    .cfg_rst_n     (cfg_rst_n),
    .port_reset_n  (port_reset_n),
    .core_reset_n  (core_reset_n),
    .tile_reset_n  (tile_reset_n),
    .core_in_reset (core_in_reset),
    .cfg_reset_n   (cfg_reset_n)
  );

  // SETTINGS
  logic                  run;
  logic [SUM_BITS-1:0]   threshold_config;
  logic [INDEX_BITS-1:0] row_count_config;
  logic [6*HALO-1:0]     halo_map;

  // FEEDERS
  logic [OCTANTS-1:0] fill_a_valid;
  logic [5:0]         fill_a_addr;
  logic [5:0]         fill_a_mask;
  logic [59:0]        fill_a_data;
  logic [OCTANTS-1:0] fill_b_valid;
  logic [5:0]         fill_b_addr;
  logic [5:0]         fill_b_mask;
  logic [59:0]        fill_b_data;
  logic [1:0]         half_complete;
  logic [15:0]        half_event0;
  logic [15:0]        half_event1;
  logic [1:0]         half_release;
  logic               feeders_idle;
  logic               count_malformed;
  logic               count_skipped_a;
  logic               count_skipped_b;
  logic               count_out_of_step;
  logic [5:0]         drift;
  logic               reference_request;

  fjf_feeders u_feeders (
    .clk_core      (clk_core),
    .core_rst_n    (core_reset_n),
    .port_rst_n    (port_reset_n),
    .scan_en       (scan_en),
    .cfg_reset_n   (cfg_reset_n),
    .tower_a_valid (tower_a_valid),
    .tower_a_ready (tower_a_ready),
    .tower_a_data  (tower_a_data),
    .tower_b_valid (tower_b_valid),
    .tower_b_ready (tower_b_ready),
    .tower_b_data  (tower_b_data),
    .run           (run),
    .halo_map      (halo_map),
    .reference_request (reference_request),
    .fill_a_valid  (fill_a_valid),
    .fill_a_addr   (fill_a_addr),
    .fill_a_mask   (fill_a_mask),
    .fill_a_data   (fill_a_data),
    .fill_b_valid  (fill_b_valid),
    .fill_b_addr   (fill_b_addr),
    .fill_b_mask   (fill_b_mask),
    .fill_b_data   (fill_b_data),
    .half_complete (half_complete),
    .half_event0   (half_event0),
    .half_event1   (half_event1),
    .half_release  (half_release),
    .idle          (feeders_idle),
    .malformed     (count_malformed),
    .skipped_a     (count_skipped_a),
    .skipped_b     (count_skipped_b),
    .out_of_step   (count_out_of_step),
    .drift         (drift)
  );

  // FILL REPEATER
  logic [OCTANTS-1:0] tile_fill_a_valid;
  logic [5:0]         tile_fill_a_addr;
  logic [5:0]         tile_fill_a_mask;
  logic [59:0]        tile_fill_a_data;
  logic [OCTANTS-1:0] tile_fill_b_valid;
  logic [5:0]         tile_fill_b_addr;
  logic [5:0]         tile_fill_b_mask;
  logic [59:0]        tile_fill_b_data;

  fjf_fill_repeater u_fill_repeater (
    .clk_core          (clk_core),
    .core_rst_n        (core_reset_n),
    .fill_a_valid      (fill_a_valid),
    .fill_a_addr       (fill_a_addr),
    .fill_a_mask       (fill_a_mask),
    .fill_a_data       (fill_a_data),
    .fill_b_valid      (fill_b_valid),
    .fill_b_addr       (fill_b_addr),
    .fill_b_mask       (fill_b_mask),
    .fill_b_data       (fill_b_data),
    .tile_fill_a_valid (tile_fill_a_valid),
    .tile_fill_a_addr  (tile_fill_a_addr),
    .tile_fill_a_mask  (tile_fill_a_mask),
    .tile_fill_a_data  (tile_fill_a_data),
    .tile_fill_b_valid (tile_fill_b_valid),
    .tile_fill_b_addr  (tile_fill_b_addr),
    .tile_fill_b_mask  (tile_fill_b_mask),
    .tile_fill_b_data  (tile_fill_b_data)
  );

  // LIST SEQUENCER
  logic                          list_valid;
  logic                          list_pass;
  logic [INDEX_BITS-1:0]         list_seed;
  logic                          list_core;
  logic [GATHER*INDEX_BITS-1:0]  list_index;
  logic [COMPARE-1:0]            list_tie;
  logic                          load_valid;
  logic                          load_half;
  logic                          load_side;
  logic [SUM_BITS-1:0]           threshold;
  logic                          meta_side;
  logic [15:0]                   meta_event;
  logic                          meta_last;
  logic                          stall;
  logic                          sequencer_idle;
  logic                          window_request;
  logic                          window_write;
  logic [1:0]                    window_select;
  logic [6:0]                    window_row;
  logic [63:0]                   window_write_data;
  logic                          window_done;
  logic                          window_error;
  logic [63:0]                   window_read_data;

  fjf_sequencer u_sequencer (
    .clk_core          (clk_core),
    .core_rst_n        (core_reset_n),
    .port_rst_n        (port_reset_n),
    .half_complete     (half_complete),
    .half_event0       (half_event0),
    .half_event1       (half_event1),
    .half_release      (half_release),
    .list_valid        (list_valid),
    .list_pass         (list_pass),
    .list_seed         (list_seed),
    .list_core         (list_core),
    .list_index        (list_index),
    .list_tie          (list_tie),
    .load_valid        (load_valid),
    .load_half         (load_half),
    .load_side         (load_side),
    .threshold         (threshold),
    .meta_side         (meta_side),
    .meta_event        (meta_event),
    .meta_last         (meta_last),
    .stall             (stall),
    .run               (run),
    .threshold_config  (threshold_config),
    .row_count_config  (row_count_config),
    .idle              (sequencer_idle),
    .window_request    (window_request),
    .window_write      (window_write),
    .window_select     (window_select),
    .window_row        (window_row),
    .window_write_data (window_write_data),
    .window_done       (window_done),
    .window_error      (window_error),
    .window_read_data  (window_read_data)
  );

  // TILES
  logic [OCTANTS-1:0]            result_valid;
  logic [OCTANTS-1:0]            result_pass;
  logic [OCTANTS*INDEX_BITS-1:0] result_seed;
  logic [OCTANTS-1:0]            result_flag;
  logic [OCTANTS*SUM_BITS-1:0]   result_sum;
  logic [OCTANTS-1:0]            result_candidate;

  fjf_tile u_tile0 (
    .clk_core         (clk_core),
    .core_rst_n       (tile_reset_n[0]),
    .stall            (stall),
    .fill_a_valid     (tile_fill_a_valid[0]),
    .fill_a_addr      (tile_fill_a_addr),
    .fill_a_mask      (tile_fill_a_mask),
    .fill_a_data      (tile_fill_a_data),
    .fill_b_valid     (tile_fill_b_valid[0]),
    .fill_b_addr      (tile_fill_b_addr),
    .fill_b_mask      (tile_fill_b_mask),
    .fill_b_data      (tile_fill_b_data),
    .load_valid       (load_valid),
    .load_half        (load_half),
    .load_side        (load_side),
    .list_valid       (list_valid),
    .list_pass        (list_pass),
    .list_seed        (list_seed),
    .list_core        (list_core),
    .list_index       (list_index),
    .list_tie         (list_tie),
    .threshold        (threshold),
    .result_valid     (result_valid[0]),
    .result_pass      (result_pass[0]),
    .result_seed      (result_seed[0*INDEX_BITS +: INDEX_BITS]),
    .result_flag      (result_flag[0]),
    .result_sum       (result_sum[0*SUM_BITS +: SUM_BITS]),
    .result_candidate (result_candidate[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  fjf_tile u_tile1 (
    .clk_core         (clk_core),
    .core_rst_n       (tile_reset_n[1]),
    .stall            (stall),
    .fill_a_valid     (tile_fill_a_valid[1]),
    .fill_a_addr      (tile_fill_a_addr),
    .fill_a_mask      (tile_fill_a_mask),
    .fill_a_data      (tile_fill_a_data),
    .fill_b_valid     (tile_fill_b_valid[1]),
    .fill_b_addr      (tile_fill_b_addr),
    .fill_b_mask      (tile_fill_b_mask),
    .fill_b_data      (tile_fill_b_data),
    .load_valid       (load_valid),
    .load_half        (load_half),
    .load_side        (load_side),
    .list_valid       (list_valid),
    .list_pass        (list_pass),
    .list_seed        (list_seed),
    .list_core        (list_core),
    .list_index       (list_index),
    .list_tie         (list_tie),
    .threshold        (threshold),
    .result_valid     (result_valid[1]),
    .result_pass      (result_pass[1]),
    .result_seed      (result_seed[1*INDEX_BITS +: INDEX_BITS]),
    .result_flag      (result_flag[1]),
    .result_sum       (result_sum[1*SUM_BITS +: SUM_BITS]),
    .result_candidate (result_candidate[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  fjf_tile u_tile2 (
    .clk_core         (clk_core),
    .core_rst_n       (tile_reset_n[2]),
    .stall            (stall),
    .fill_a_valid     (tile_fill_a_valid[2]),
    .fill_a_addr      (tile_fill_a_addr),
    .fill_a_mask      (tile_fill_a_mask),
    .fill_a_data      (tile_fill_a_data),
    .fill_b_valid     (tile_fill_b_valid[2]),
    .fill_b_addr      (tile_fill_b_addr),
    .fill_b_mask      (tile_fill_b_mask),
    .fill_b_data      (tile_fill_b_data),
    .load_valid       (load_valid),
    .load_half        (load_half),
    .load_side        (load_side),
    .list_valid       (list_valid),
    .list_pass        (list_pass),
    .list_seed        (list_seed),
    .list_core        (list_core),
    .list_index       (list_index),
    .list_tie         (list_tie),
    .threshold        (threshold),
    .result_valid     (result_valid[2]),
    .result_pass      (result_pass[2]),
    .result_seed      (result_seed[2*INDEX_BITS +: INDEX_BITS]),
    .result_flag      (result_flag[2]),
    .result_sum       (result_sum[2*SUM_BITS +: SUM_BITS]),
    .result_candidate (result_candidate[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8])
  );

  fjf_tile u_tile3 (
    .clk_core         (clk_core),
    .core_rst_n       (tile_reset_n[3]),
    .stall            (stall),
    .fill_a_valid     (tile_fill_a_valid[3]),
    .fill_a_addr      (tile_fill_a_addr),
    .fill_a_mask      (tile_fill_a_mask),
    .fill_a_data      (tile_fill_a_data),
    .fill_b_valid     (tile_fill_b_valid[3]),
    .fill_b_addr      (tile_fill_b_addr),
    .fill_b_mask      (tile_fill_b_mask),
    .fill_b_data      (tile_fill_b_data),
    .load_valid       (load_valid),
    .load_half        (load_half),
    .load_side        (load_side),
    .list_valid       (list_valid),
    .list_pass        (list_pass),
    .list_seed        (list_seed),
    .list_core        (list_core),
    .list_index       (list_index),
    .list_tie         (list_tie),
    .threshold        (threshold),
    .result_valid     (result_valid[3]),
    .result_pass      (result_pass[3]),
    .result_seed      (result_seed[3*INDEX_BITS +: INDEX_BITS]),
    .result_flag      (result_flag[3]),
    .result_sum       (result_sum[3*SUM_BITS +: SUM_BITS]),
    .result_candidate (result_candidate[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10])
  );

  fjf_tile u_tile4 (
    .clk_core         (clk_core),
    .core_rst_n       (tile_reset_n[4]),
    .stall            (stall),
    .fill_a_valid     (tile_fill_a_valid[4]),
    .fill_a_addr      (tile_fill_a_addr),
    .fill_a_mask      (tile_fill_a_mask),
    .fill_a_data      (tile_fill_a_data),
    .fill_b_valid     (tile_fill_b_valid[4]),
    .fill_b_addr      (tile_fill_b_addr),
    .fill_b_mask      (tile_fill_b_mask),
    .fill_b_data      (tile_fill_b_data),
    .load_valid       (load_valid),
    .load_half        (load_half),
    .load_side        (load_side),
    .list_valid       (list_valid),
    .list_pass        (list_pass),
    .list_seed        (list_seed),
    .list_core        (list_core),
    .list_index       (list_index),
    .list_tie         (list_tie),
    .threshold        (threshold),
    .result_valid     (result_valid[4]),
    .result_pass      (result_pass[4]),
    .result_seed      (result_seed[4*INDEX_BITS +: INDEX_BITS]),
    .result_flag      (result_flag[4]),
    .result_sum       (result_sum[4*SUM_BITS +: SUM_BITS]),
    .result_candidate (result_candidate[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[13:12]),
    .scan_out         (scan_out[13:12])
  );

  fjf_tile u_tile5 (
    .clk_core         (clk_core),
    .core_rst_n       (tile_reset_n[5]),
    .stall            (stall),
    .fill_a_valid     (tile_fill_a_valid[5]),
    .fill_a_addr      (tile_fill_a_addr),
    .fill_a_mask      (tile_fill_a_mask),
    .fill_a_data      (tile_fill_a_data),
    .fill_b_valid     (tile_fill_b_valid[5]),
    .fill_b_addr      (tile_fill_b_addr),
    .fill_b_mask      (tile_fill_b_mask),
    .fill_b_data      (tile_fill_b_data),
    .load_valid       (load_valid),
    .load_half        (load_half),
    .load_side        (load_side),
    .list_valid       (list_valid),
    .list_pass        (list_pass),
    .list_seed        (list_seed),
    .list_core        (list_core),
    .list_index       (list_index),
    .list_tie         (list_tie),
    .threshold        (threshold),
    .result_valid     (result_valid[5]),
    .result_pass      (result_pass[5]),
    .result_seed      (result_seed[5*INDEX_BITS +: INDEX_BITS]),
    .result_flag      (result_flag[5]),
    .result_sum       (result_sum[5*SUM_BITS +: SUM_BITS]),
    .result_candidate (result_candidate[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:14]),
    .scan_out         (scan_out[15:14])
  );

  fjf_tile u_tile6 (
    .clk_core         (clk_core),
    .core_rst_n       (tile_reset_n[6]),
    .stall            (stall),
    .fill_a_valid     (tile_fill_a_valid[6]),
    .fill_a_addr      (tile_fill_a_addr),
    .fill_a_mask      (tile_fill_a_mask),
    .fill_a_data      (tile_fill_a_data),
    .fill_b_valid     (tile_fill_b_valid[6]),
    .fill_b_addr      (tile_fill_b_addr),
    .fill_b_mask      (tile_fill_b_mask),
    .fill_b_data      (tile_fill_b_data),
    .load_valid       (load_valid),
    .load_half        (load_half),
    .load_side        (load_side),
    .list_valid       (list_valid),
    .list_pass        (list_pass),
    .list_seed        (list_seed),
    .list_core        (list_core),
    .list_index       (list_index),
    .list_tie         (list_tie),
    .threshold        (threshold),
    .result_valid     (result_valid[6]),
    .result_pass      (result_pass[6]),
    .result_seed      (result_seed[6*INDEX_BITS +: INDEX_BITS]),
    .result_flag      (result_flag[6]),
    .result_sum       (result_sum[6*SUM_BITS +: SUM_BITS]),
    .result_candidate (result_candidate[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[17:16]),
    .scan_out         (scan_out[17:16])
  );

  fjf_tile u_tile7 (
    .clk_core         (clk_core),
    .core_rst_n       (tile_reset_n[7]),
    .stall            (stall),
    .fill_a_valid     (tile_fill_a_valid[7]),
    .fill_a_addr      (tile_fill_a_addr),
    .fill_a_mask      (tile_fill_a_mask),
    .fill_a_data      (tile_fill_a_data),
    .fill_b_valid     (tile_fill_b_valid[7]),
    .fill_b_addr      (tile_fill_b_addr),
    .fill_b_mask      (tile_fill_b_mask),
    .fill_b_data      (tile_fill_b_data),
    .load_valid       (load_valid),
    .load_half        (load_half),
    .load_side        (load_side),
    .list_valid       (list_valid),
    .list_pass        (list_pass),
    .list_seed        (list_seed),
    .list_core        (list_core),
    .list_index       (list_index),
    .list_tie         (list_tie),
    .threshold        (threshold),
    .result_valid     (result_valid[7]),
    .result_pass      (result_pass[7]),
    .result_seed      (result_seed[7*INDEX_BITS +: INDEX_BITS]),
    .result_flag      (result_flag[7]),
    .result_sum       (result_sum[7*SUM_BITS +: SUM_BITS]),
    .result_candidate (result_candidate[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:18]),
    .scan_out         (scan_out[19:18])
  );

  // JET OUTPUT
  logic count_jet;
  logic count_event;
  logic count_stall;
  logic count_backpressure;

  fjf_output u_output (
    .clk_core           (clk_core),
    .core_rst_n         (core_reset_n),
    .port_rst_n         (port_reset_n),
    .result_valid       (result_valid),
    .result_pass        (result_pass),
    .result_seed        (result_seed),
    .result_flag        (result_flag),
    .result_sum         (result_sum),
    .result_candidate   (result_candidate),
    .list_valid         (list_valid),
    .list_pass          (list_pass),
    .list_seed          (list_seed),
    .meta_side          (meta_side),
    .meta_event         (meta_event),
    .meta_last          (meta_last),
    .stall              (stall),
    .jet_valid          (jet_valid),
    .jet_ready          (jet_ready),
    .jet_data           (jet_data),
    .count_jet          (count_jet),
    .count_event        (count_event),
    .count_stall        (count_stall),
    .count_backpressure (count_backpressure)
  );

  // REGISTERS
  // The 1.1 registers answer through flops of their own, combined here, so
  // the 1.0 read path and its timing are left as they were.
  logic [31:0] regs_rdata;
  logic [1:0]  regs_rresp;
  logic [1:0]  regs_bresp;
  logic [15:0] step_rdata;
  logic        step_read_okay;
  logic        step_write_okay;

  assign axi_rdata = regs_rdata | {16'd0, step_rdata};
  assign axi_rresp = {regs_rresp[1] & ~step_read_okay, regs_rresp[0]};
  assign axi_bresp = {regs_bresp[1] & ~step_write_okay, regs_bresp[0]};

  fjf_regs u_regs (
    .clk_cfg            (clk_cfg),
    .cfg_rst_n          (cfg_rst_n),
    .cfg_reset_n        (cfg_reset_n),
    .clk_core           (clk_core),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (regs_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (regs_rdata),
    .axi_rresp          (regs_rresp),
    .step_rdata         (step_rdata),
    .step_read_okay     (step_read_okay),
    .step_write_okay    (step_write_okay),
    .run                (run),
    .threshold          (threshold_config),
    .row_count          (row_count_config),
    .halo_map           (halo_map),
    .core_idle          (feeders_idle & sequencer_idle),
    .core_in_reset      (core_in_reset),
    .count_event        (count_event),
    .count_jet          (count_jet),
    .count_stall        (count_stall),
    .count_backpressure (count_backpressure),
    .count_malformed    (count_malformed),
    .count_skipped_a    (count_skipped_a),
    .count_skipped_b    (count_skipped_b),
    .count_out_of_step  (count_out_of_step),
    .drift              (drift),
    .reference_request  (reference_request),
    .window_request     (window_request),
    .window_write       (window_write),
    .window_select      (window_select),
    .window_row         (window_row),
    .window_write_data  (window_write_data),
    .window_done        (window_done),
    .window_error       (window_error),
    .window_read_data   (window_read_data)
  );

  // TOP SCAN CHAINS
  assign scan_out[3:0] = 4'd0;

endmodule

// Result side of the top: ring-sum delay, compactor, jet FIFO and output skid.
module fjf_output
  import fjf_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           core_rst_n,
  input  logic                           port_rst_n,

  // TILE RESULTS
  input  logic [OCTANTS-1:0]             result_valid,
  input  logic [OCTANTS-1:0]             result_pass,
  input  logic [OCTANTS*INDEX_BITS-1:0]  result_seed,
  input  logic [OCTANTS-1:0]             result_flag,
  input  logic [OCTANTS*SUM_BITS-1:0]    result_sum,
  input  logic [OCTANTS-1:0]             result_candidate,

  // SEQUENCER LAUNCH STAGE
  input  logic                           list_valid,
  input  logic                           list_pass,
  input  logic [INDEX_BITS-1:0]          list_seed,
  input  logic                           meta_side,
  input  logic [15:0]                    meta_event,
  input  logic                           meta_last,

  output logic                           stall,

  // JET STREAM
  output logic                           jet_valid,
  input  logic                           jet_ready,
  output logic [63:0]                    jet_data,

  // COUNTER PULSES
  output logic                           count_jet,
  output logic                           count_event,
  output logic                           count_stall,
  output logic                           count_backpressure
);

  localparam int RING_BITS = SUM_BITS + 1;              // {flag, sum}
  localparam int HALF = OCTANTS / 2;                    // tiles a ring-sum SRAM

  // METADATA PIPELINE
  // Stages 0 to 4 are L3, L4, X1, X2 and X3. They move on exactly the edges
  // on which the tile pipeline moves, so stage 3 describes the tiles' result_*
  // and stage 4 the result register below.
  typedef struct packed {
    logic                  pass;
    logic [INDEX_BITS-1:0] seed;
    logic                  side;
    logic [15:0]           event_number;
    logic                  last;
  } meta_t;

  logic [4:0] stage_valid;
  meta_t      stage [5];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n)
      stage_valid <= '0;
    else if (!stall)
      stage_valid <= {stage_valid[3:0], list_valid};
  end

  always_ff @(posedge clk_core) begin
    if (!stall) begin
      stage[0] <= '{list_pass, list_seed, meta_side, meta_event, meta_last};
      for (int index = 1; index < 5; index++)
        stage[index] <= stage[index - 1];
    end
  end

  // X3 RESULT REGISTER
  // The tiles' results are registered in the centre before the compactor and
  // the ring-sum SRAMs see them. The stall holds this stage like the tiles'.
  logic [OCTANTS*RING_BITS-1:0] x3_sums;
  logic [OCTANTS-1:0]           x3_candidate;

  always_ff @(posedge clk_core) begin
    if (!stall) begin
      for (int tile = 0; tile < OCTANTS; tile++)
        x3_sums[tile*RING_BITS +: RING_BITS] <= {result_flag[tile], result_sum[tile*SUM_BITS +: SUM_BITS]};
      x3_candidate <= result_candidate;
    end
  end

  // RING-SUM DELAY
  // Pass-1 vectors write their row and pass-2 vectors with a candidate read
  // it, both on the edge that takes the vector from X3, so the two never meet.
  logic                        take;
  logic                        ring_write;
  logic                        ring_read;
  /* verilator lint_off UNUSEDSIGNAL */              // bits 63:56 of a ring row are zero
  logic [63:0]                 ring0_rdata;
  logic [63:0]                 ring1_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [OCTANTS*RING_BITS-1:0] ring_out;

  assign take = stage_valid[4] & !stall;
  assign ring_write = take & !stage[4].pass;

  fjf_sram_128x64 u_ring0 (
    .clk   (clk_core),
    .read  (ring_read),
    .write (ring_write),
    .addr  (stage[4].seed),
    .wdata ({{64 - HALF*RING_BITS{1'b0}}, x3_sums[HALF*RING_BITS-1:0]}),
    .rdata (ring0_rdata)
  );

  fjf_sram_128x64 u_ring1 (
    .clk   (clk_core),
    .read  (ring_read),
    .write (ring_write),
    .addr  (stage[4].seed),
    .wdata ({{64 - HALF*RING_BITS{1'b0}}, x3_sums[OCTANTS*RING_BITS-1:HALF*RING_BITS]}),
    .rdata (ring1_rdata)
  );

  assign ring_out = {ring1_rdata[HALF*RING_BITS-1:0], ring0_rdata[HALF*RING_BITS-1:0]};

  // COMPACTOR AND STALL
  logic        fifo_write;
  logic [63:0] fifo_write_data;
  logic        fifo_full;
  logic        fifo_last_free;

  fjf_compactor u_compactor (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .x3_valid         (stage_valid[4]),
    .x3_pass          (stage[4].pass),
    .x3_seed          (stage[4].seed),
    .x3_side          (stage[4].side),
    .x3_event         (stage[4].event_number),
    .x3_last          (stage[4].last),
    .result_candidate (x3_candidate),
    .result_ring      (x3_sums),
    .ring_read        (ring_read),
    .ring_data        (ring_out),
    .fifo_full        (fifo_full),
    .fifo_last_free   (fifo_last_free),
    .fifo_write       (fifo_write),
    .fifo_write_data  (fifo_write_data),
    .stall            (stall),
    .count_jet        (count_jet),
    .count_event      (count_event)
  );

  // JET FIFO
  logic [6:0]  fifo_write_addr;
  logic [6:0]  fifo_read_addr;
  logic        fifo_read;
  logic        skid_space;
  logic [63:0] fifo_read_data;

  fjf_fifo_control u_fifo_control (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .write        (fifo_write),
    .read_space   (skid_space),
    .write_addr   (fifo_write_addr),
    .read         (fifo_read),
    .read_addr    (fifo_read_addr),
    .full         (fifo_full),
    .last_free    (fifo_last_free)
  );

  fjf_regfile_128x64 u_jet_fifo (
    .write_clk  (clk_core),
    .write      (fifo_write),
    .write_addr (fifo_write_addr),
    .write_data (fifo_write_data),
    .write_mask ({64{1'b1}}),
    .read_clk   (clk_core),
    .read       (fifo_read),
    .read_addr  (fifo_read_addr),
    .read_data  (fifo_read_data)
  );

  // OUTPUT SKID
  fjf_output_skid u_skid (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n),
    .read       (fifo_read),
    .read_data  (fifo_read_data),
    .space      (skid_space),
    .jet_valid  (jet_valid),
    .jet_ready  (jet_ready),
    .jet_data   (jet_data)
  );

  // COUNTER PULSES
  assign count_stall = stall;
  assign count_backpressure = jet_valid & !jet_ready;

  // CHECKS
  // Checks start after a reset of two edges from the pin. The first two
  // samples of core_rst_n are not counted, because they are the power-up
  // values of the two reset flops in front of this unit and can fake a reset
  // that the tiles never saw. The flag is sampled in each antecedent, since
  // disable iff reads current values and would judge the arming edge itself.
  /* verilator lint_off PROCASSINIT */             // power-up values for the checks alone
  logic [1:0] power_up_samples = 2'b11;
  logic       reset_edge = 1'b0;
  logic       checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_core) begin
    power_up_samples <= {power_up_samples[0], 1'b0};
    reset_edge <= !core_rst_n && !power_up_samples[1];
    if (reset_edge && !core_rst_n)
      checks_armed <= 1'b1;
  end

  metadata_holds_on_stall : assert property (
    @(posedge clk_core) disable iff (!core_rst_n)
    checks_armed && stall |=> $stable({stage_valid, stage[0], stage[1], stage[2], stage[3], stage[4],
                                       x3_sums, x3_candidate}));

  ring_read_write_apart : assert property (
    @(posedge clk_core)
    checks_armed && core_rst_n |-> !(ring_read && ring_write));

  // Every tile must present the word that the metadata pipeline holds at X2.
  results_line_up : assert property (
    @(posedge clk_core)
    checks_armed && core_rst_n |-> (stage_valid[3] ? (result_valid == {OCTANTS{1'b1}}
                                                      && result_pass == {OCTANTS{stage[3].pass}}
                                                      && result_seed == {OCTANTS{stage[3].seed}})
                                                   : (result_valid == '0 && result_candidate == '0)));

endmodule

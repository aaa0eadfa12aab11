// Candidate compactor and the global stall flop.
module fjf_compactor
  import fjf_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              core_rst_n,

  // X3 STAGE
  input  logic                              x3_valid,
  input  logic                              x3_pass,
  input  logic [INDEX_BITS-1:0]             x3_seed,
  input  logic                              x3_side,
  input  logic [15:0]                       x3_event,
  input  logic                              x3_last,
  input  logic [OCTANTS-1:0]                result_candidate,
  input  logic [OCTANTS*(SUM_BITS+1)-1:0]   result_ring,        // {flag, sum} a tile, pass 2 seed sums

  // RING-SUM SRAMS
  output logic                              ring_read,
  input  logic [OCTANTS*(SUM_BITS+1)-1:0]   ring_data,

  // JET FIFO
  input  logic                              fifo_full,
  input  logic                              fifo_last_free,
  output logic                              fifo_write,
  output logic [63:0]                       fifo_write_data,

  output logic                              stall,
  output logic                              count_jet,
  output logic                              count_event
);

  localparam int RING_BITS = SUM_BITS + 1;
  localparam int ITEMS = OCTANTS + 1;                   // candidates and the trailer
  localparam int COUNT_BITS = 11;

  // An item mask holds one bit a candidate, octant 0 lowest, and the trailer
  // above them, so taking the lowest bit gives the jet word order.
  function automatic logic [3:0] count_items(input logic [ITEMS-1:0] items);
    count_items = '0;
    for (int index = 0; index < ITEMS; index++)
      count_items += 4'(items[index]);
  endfunction

  // INTAKE REGISTER
  logic [ITEMS-1:0]             intake_items;
  logic [3:0]                   intake_count;
  logic [INDEX_BITS-1:0]        intake_seed;
  logic                         intake_side;
  logic [15:0]                  intake_event;
  logic [OCTANTS*RING_BITS-1:0] intake_sums;
  logic [OCTANTS*RING_BITS-1:0] intake_ring;      // ring row when the move waits

  // DRAIN REGISTER
  logic [ITEMS-1:0]             drain_items;
  logic [3:0]                   drain_count;
  logic [INDEX_BITS-1:0]        drain_seed;
  logic                         drain_side;
  logic [15:0]                  drain_event;
  logic [OCTANTS*RING_BITS-1:0] drain_sums;
  logic [OCTANTS*RING_BITS-1:0] drain_ring;

  logic                         ring_pending;     // ring row on the SRAM outputs
  logic [COUNT_BITS-1:0]        jet_count;

  // DRAIN
  logic [ITEMS-1:0] pick;
  logic [ITEMS-1:0] drain_rest;

  assign pick = drain_items & (~drain_items + ITEMS'(1));
  assign fifo_write = (drain_count != 4'd0) & !fifo_full;
  assign drain_rest = fifo_write ? drain_items & ~pick : drain_items;
  assign count_jet = fifo_write & !pick[OCTANTS];
  assign count_event = fifo_write & pick[OCTANTS];

  // JET WORD
  logic [2:0]           octant;
  logic [RING_BITS-1:0] seed_sum;
  logic [RING_BITS-1:0] ring_sum;

  always_comb begin
    octant = '0;
    seed_sum = '0;
    ring_sum = '0;
    for (int tile = 0; tile < OCTANTS; tile++) begin
      octant |= pick[tile] ? 3'(tile) : 3'd0;
      seed_sum |= pick[tile] ? drain_sums[tile*RING_BITS +: RING_BITS] : '0;
      ring_sum |= pick[tile] ? drain_ring[tile*RING_BITS +: RING_BITS] : '0;
    end
  end

  assign fifo_write_data = pick[OCTANTS]
    ? {1'b1, 8'd0, drain_event, 1'b0, 3'd0, 7'd0, 14'd0, 1'b0, 2'd0, jet_count}
    : {1'b0, 8'd0, drain_event, drain_side, octant, drain_seed, seed_sum, ring_sum};

  // INTAKE
  logic             arrive;
  logic [ITEMS-1:0] arrive_items;
  logic             intake_load;
  logic             move;

  assign arrive = x3_valid & x3_pass & !stall;
  assign arrive_items = arrive ? {x3_last, result_candidate} : '0;
  assign intake_load = |arrive_items;
  assign ring_read = arrive & |result_candidate;

  // STALL RULE
  // Judged after this cycle's FIFO write, on the items that the two registers
  // will hold next cycle. The intake must be free at the end of the next
  // cycle, because the X3 vector of that cycle may land in it. It is free
  // unless it holds items while the drain register still has more than one,
  // or has one with no FIFO entry left after this cycle's write.
  // The terms come from the item counts rather than the masks to keep this
  // path short.
  logic drain_left;
  logic drain_left_several;
  logic next_intake_any;
  logic next_drain_any;
  logic next_drain_several;
  logic full_after;
  logic stall_next;

  assign drain_left = (drain_count >= 4'd2) | (drain_count == 4'd1 & fifo_full);
  assign drain_left_several = (drain_count >= 4'd3) | (drain_count == 4'd2 & fifo_full);
  assign move = (intake_count != 4'd0) & !drain_left;

  assign next_intake_any = (intake_count != 4'd0 & !move) | intake_load;
  assign next_drain_any = move | drain_left;
  assign next_drain_several = move ? (intake_count >= 4'd2) : drain_left_several;
  assign full_after = fifo_full | (fifo_last_free & fifo_write);
  assign stall_next = next_intake_any & (next_drain_several | (next_drain_any & full_after));

  // CONTROL REGISTERS
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stall <= 1'b0;
      ring_pending <= 1'b0;
      intake_items <= '0;
      intake_count <= '0;
      drain_items <= '0;
      drain_count <= '0;
      jet_count <= '0;
    end else begin
      stall <= stall_next;
      ring_pending <= ring_read;
      if (intake_load) begin
        intake_items <= arrive_items;
        intake_count <= count_items(arrive_items);
      end else if (move) begin
        intake_items <= '0;
        intake_count <= '0;
      end
      if (move) begin
        drain_items <= intake_items;
        drain_count <= intake_count;
      end else begin
        drain_items <= drain_rest;
        drain_count <= drain_count - 4'(fifo_write);
      end
      if (count_event)
        jet_count <= '0;
      else if (count_jet)
        jet_count <= jet_count + COUNT_BITS'(1);
    end
  end

  // VECTOR DATA
  // The ring row is on the SRAM outputs for one cycle only. It goes straight
  // into the drain register when the intake moves in that cycle, and into
  // intake_ring otherwise.
  always_ff @(posedge clk_core) begin
    if (intake_load) begin
      intake_seed <= x3_seed;
      intake_side <= x3_side;
      intake_event <= x3_event;
      intake_sums <= result_ring;
    end
    if (ring_pending && !move)
      intake_ring <= ring_data;
    if (move) begin
      drain_seed <= intake_seed;
      drain_side <= intake_side;
      drain_event <= intake_event;
      drain_sums <= intake_sums;
      drain_ring <= ring_pending ? ring_data : intake_ring;
    end
  end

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

  counts_match_items : assert property (
    @(posedge clk_core)
    checks_armed && core_rst_n |-> intake_count == count_items(intake_items) && drain_count == count_items(drain_items));

  intake_not_overwritten : assert property (
    @(posedge clk_core) disable iff (!core_rst_n)
    checks_armed && intake_load |-> (intake_items == '0 || move));

  ring_data_after_read : assert property (
    @(posedge clk_core) disable iff (!core_rst_n)
    checks_armed && ring_pending |-> $past(ring_read));

  candidates_read_ring : assert property (
    @(posedge clk_core) disable iff (!core_rst_n)
    checks_armed && intake_load && |arrive_items[OCTANTS-1:0] |-> ring_read);

endmodule

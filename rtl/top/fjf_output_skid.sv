// Two-entry skid between the jet FIFO read port and the jet stream pins.
module fjf_output_skid (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        port_rst_n,          // first reset stage, one edge ahead of core_rst_n
  input  logic        read,                // FIFO read issued this cycle
  input  logic [63:0] read_data,
  output logic        space,
  output logic        jet_valid,
  input  logic        jet_ready,
  output logic [63:0] jet_data
);

  logic        arrived;                    // read data on the FIFO outputs
  logic        tail_valid;
  logic [63:0] tail_data;
  logic        pop;

  assign pop = jet_valid & jet_ready;

  // A read issued now lands at the end of the next cycle. With the entries
  // held and the word in flight both counted, it must leave one entry free
  // even if nothing is taken next cycle. So read data never meets a full
  // tail, and the tail only fills while the head is held.
  assign space = !(jet_valid && (tail_valid || arrived)) || jet_ready;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      arrived <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      arrived <= read;
      if (pop) begin
        tail_valid <= 1'b0;
      end else if (jet_valid) begin
        tail_valid <= tail_valid | arrived;
      end
    end
  end

  // Valid clears one edge ahead of the skid, so that no word is taken at an
  // edge at which the skid is reset. The word it withdraws is lost with the
  // rest.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !port_rst_n) begin
      jet_valid <= 1'b0;
    end else if (pop) begin
      jet_valid <= tail_valid | arrived;
    end else if (!jet_valid) begin
      jet_valid <= arrived;
    end
  end

  // The FIFO read data is taken in the cycle it appears, into the head when
  // the head is or becomes free and into the tail otherwise.
  always_ff @(posedge clk_core) begin
    if (pop && tail_valid)
      jet_data <= tail_data;
    else if ((pop || !jet_valid) && arrived)
      jet_data <= read_data;
    if (arrived && jet_valid && !pop)
      tail_data <= read_data;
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

  read_meets_free_tail : assert property (
    @(posedge clk_core)
    checks_armed && core_rst_n |-> !(arrived && tail_valid));

endmodule

// Pointers and fill count of the 128-entry jet FIFO.
module fjf_fifo_control (
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic       write,
  input  logic       read_space,          // the skid can take a read issued now
  output logic [6:0] write_addr,
  output logic       read,
  output logic [6:0] read_addr,
  output logic       full,
  output logic       last_free
);

  localparam int DEPTH = 128;

  logic [7:0] count;

  assign read = count != 8'd0 && read_space;
  assign full = count == 8'(DEPTH);
  assign last_free = count == 8'(DEPTH - 1);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
      count <= '0;
    end else begin
      if (write)
        write_addr <= write_addr + 7'd1;
      if (read)
        read_addr <= read_addr + 7'd1;
      if (write && !read)
        count <= count + 8'd1;
      else if (read && !write)
        count <= count - 8'd1;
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

  no_write_when_full : assert property (
    @(posedge clk_core) disable iff (!core_rst_n)
    checks_armed && write |-> !full);

endmodule

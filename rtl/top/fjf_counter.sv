// Free-running 32-bit event counter on the core clock.
module fjf_counter (
  input  logic        clk_core,
  input  logic        clear_n,       // register reset as seen on clk_core
  input  logic        pulse,
  output logic [31:0] count
);

  // The pulse is registered here because its source may sit across the die.
  // The carry into the upper half comes from a flop that is set while the
  // lower half is all ones, so that no 32-bit carry chain has to settle in
  // one core cycle.
  logic        pulse_q;
  logic [15:0] lower;
  logic [15:0] upper;
  logic        lower_full;

  always_ff @(posedge clk_core) begin
    if (!clear_n) begin
      pulse_q <= 1'b0;
      lower <= '0;
      upper <= '0;
      lower_full <= 1'b0;
    end else begin
      pulse_q <= pulse;
      if (pulse_q) begin
        lower <= lower + 16'd1;
        lower_full <= lower == 16'hfffe;
        if (lower_full)
          upper <= upper + 16'd1;
      end
    end
  end

  assign count = {upper, lower};

endmodule

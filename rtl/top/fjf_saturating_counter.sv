// Saturating 16-bit count of skipped events on the core clock, cleared by software.
module fjf_saturating_counter (
  input  logic        clk_core,
  input  logic        clear_n,       // register reset as seen on clk_core
  input  logic        clear,         // software clear, one clk_cfg cycle long
  input  logic        pulse,
  output logic [15:0] count
);

  // The pulse comes unregistered from the head of a feeder queue, one cycle
  // after the port took the word, so that a skip reaches the count on the
  // same edge as a port pulse reaches the other counters. A pulse that meets
  // the software clear is lost.
  always_ff @(posedge clk_core) begin
    if (!clear_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (pulse && count != 16'hffff) begin
      count <= count + 16'd1;
    end
  end

endmodule

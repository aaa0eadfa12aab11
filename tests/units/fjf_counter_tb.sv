`timescale 1ns / 1ps

module fjf_counter_tb;

  // Two carries into the upper half, with gaps between pulses around each
  localparam int PULSES = 2 * 65536 + 300;
  localparam int WATCHDOG_CYCLES = 4 * PULSES;

  logic        clk_core = 1'b0;
  logic        clear_n = 1'b0;
  logic        pulse = 1'b0;
  logic [31:0] count;

  fjf_counter dut (
    .clk_core (clk_core),
    .clear_n  (clear_n),
    .pulse    (pulse),
    .count    (count)
  );

  always #0.5 clk_core = ~clk_core;

  // REFERENCE
  // A pulse reaches the count two edges after the cycle that it marks.
  logic        pulse_seen = 1'b0;
  logic [31:0] expected = '0;

  always @(posedge clk_core) begin
    if (!clear_n) begin
      pulse_seen <= 1'b0;
      expected <= '0;
    end else begin
      pulse_seen <= pulse;
      if (pulse_seen)
        expected <= expected + 32'd1;
    end
  end

  // CHECK
  int errors = 0;
  int cycle = 0;

  always @(negedge clk_core) begin
    cycle++;
    if (clear_n && count !== expected) begin
      errors++;
      if (errors <= 10)
        $display("ERROR cycle %0d: count %08h, expected %08h", cycle, count, expected);
    end
  end

  // STIMULUS
  // Pulses come back to back, except within 40 counts of each carry, where
  // they come with random gaps, so that the carry flag also waits between
  // pulses.
  function automatic bit near_carry(logic [31:0] value);
    return value[15:0] >= 16'hffd8 || value[15:0] < 16'h0010;
  endfunction

  initial begin
    automatic int sent = 0;
    void'($urandom(7));
    repeat (3) @(negedge clk_core);
    clear_n = 1'b1;

    while (sent < PULSES) begin
      @(negedge clk_core);
      if (near_carry(32'(sent)) && $urandom_range(2) != 0) begin
        pulse = 1'b0;
      end else begin
        pulse = 1'b1;
        sent++;
      end
    end
    @(negedge clk_core);
    pulse = 1'b0;
    repeat (4) @(negedge clk_core);
    if (count !== 32'(PULSES)) begin
      errors++;
      $display("ERROR: count %0d after %0d pulses", count, PULSES);
    end

    // A clear in mid-count
    pulse = 1'b1;
    repeat (20) @(negedge clk_core);
    clear_n = 1'b0;
    @(negedge clk_core);
    clear_n = 1'b1;
    repeat (10) @(negedge clk_core);
    pulse = 1'b0;
    repeat (4) @(negedge clk_core);
    if (count !== 32'd10) begin
      errors++;
      $display("ERROR: count %0d after a clear and 10 pulses", count);
    end

    $display("fjf_counter: %0d pulses, %0d cycles, %0d errors", PULSES, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    $display("ERROR: watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

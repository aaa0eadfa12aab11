--- a/tb/README.rst
+++ b/tb/README.rst
@@ -15,7 +15,7 @@ rising edges aligned, and the last line is ``BENCH PASS`` or ``BENCH FAIL``.
 From the project root, with the file list of ``designs/pyramid_fjf.json``
 and the kit's sequential cell models for the clock gate::
 
-    verilator --binary --timing -Wno-fatal --top-module fjf_tb -Mdir build/tb \
+    verilator --binary --timing -Wno-fatal --top-module fjf_tb -Mdir build/tb -Itb \
         rtl/fjf_pkg.sv models/*.sv rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv \
         -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
         tb/fjf_tb.sv
@@ -29,6 +29,25 @@ The bench checks the skip counts (SKIPPED_A, SKIPPED_B), STATUS bit 2, DRIFT
 design that answers with SLVERR, as release 1.0 does, ends the run at once
 with ``BENCH FAIL`` and a line that names the missing registers.
 
+Release 1.7
+-----------
+
+Bit 62 of a trailer is set when a jet word of its event has a saturated seed
+sum (bit 27) or ring sum (bit 13). The bench checks it in every run in two
+ways. The trailer must match the model's, as every word must, and a
+difference in bit 62 is reported on a line of its own. Apart from the model,
+the bench forms the flag from the jet words that it takes since the last
+trailer and compares each trailer with it, and every jet word must have bit
+62 clear. The words taken in the first two cycles of a core reset were written
+before it, so that flag is cleared only from the edge at which the jet port
+must be in reset.
+
+The ``saturation`` run (``fjf_saturation_cases.sv``, included by the bench,
+so the build needs ``-Itb``) takes the place of ``empty_backpressure`` in the
+ECO's design file, because the sign-off command accepts twelve runs at most.
+Its first segment is the ``empty_backpressure`` case word for word, with
+``jet_ready`` low for the first 1,200 cycles, and the same checks.
+
 Case files
 ----------
 
@@ -170,6 +189,19 @@ Runs
      - 4 events without candidates and one with, ``jet_ready`` low for the
        first 1,200 cycles
      - every trailer delivered
+   * - ``saturation``
+     - the ``empty_backpressure`` events, then 7 events: a saturated seed sum
+       alone on side A, no jets, a saturated ring sum alone on side B, plain
+       jets, the last jet word alone saturated on side B, the same on side A
+       with no jets on side B, and no jets. ``jet_ready`` is low in bursts of
+       500 to 800 cycles. The next event has a saturated jet among its first
+       words, and a 2-cycle ``core_rst_n`` follows that jet at the port, with
+       ``jet_ready`` held high from the event's release to the reset. 4 events
+       follow the reset: plain jets, no jets, a saturated seed sum and no
+       jets.
+     - trailer bit 62 (1, 0, 1, 0, 1, 1, 0 before the reset and 0, 0, 1, 0
+       after it), the cut event's trailer not taken before the reset,
+       counters up to the cut event and after the reset
    * - ``skew``
      - sweep lists, 3 events. Side B of the first event ties every seed in
        every octant, side A is held for 500 cycles in the second event and
--- /dev/null
+++ b/tb/fjf_saturation_cases.sv
@@ -0,0 +1,69 @@
+  // SATURATION RUN
+  // The empty_backpressure events open the run with jet_ready low for 1,200 cycles, and
+  // jet_ready then goes low in bursts. It is held high from the release of the cut event
+  // to the core reset, so that the saturated jet leaves the port within a few cycles of
+  // its write and the reset falls well before the compactor writes the trailer.
+  localparam int RESET_ACTION = 4;                 // boundary action of the first segment after the reset
+
+  task automatic run_saturation();
+    counters_t base = '{default: 0};
+    automatic int after = 0;
+    automatic int cut;
+    automatic int saturated_word;
+    automatic int backpressure_base;
+
+    // Cut segment and its first saturated jet
+    while (after < segments && field(after, 2) != RESET_ACTION)
+      after++;
+    if (after == 0 || after >= segments) begin
+      fail("the saturation case has no segment after a core reset");
+      finish_run();
+    end
+    cut = after - 1;
+    saturated_word = expected_before(cut);
+    while (saturated_word < expected_before(after) - 1 &&
+           !(expected_words[saturated_word][27] || expected_words[saturated_word][13]))
+      saturated_word++;
+    if (saturated_word >= expected_before(after) - 1) begin
+      fail("the cut segment has no saturated jet ahead of its trailer");
+      finish_run();
+    end
+
+    // Events before the cut one
+    start_traffic();
+    fork
+      play_segments(0, cut - 1);
+      begin
+        wait_core_cycles(1200);
+        if (jet_valid !== 1'b1)
+          fail("no jet word waiting after a long time with jet_ready low");
+        ready_forced_low = 0;
+        ready_bursts = 1;
+      end
+    join
+    wait_core_cycles(20);
+    check_counters(base, 0, cut - 1, backpressure_cycles, 0);
+
+    // Core reset after the saturated jet
+    ready_bursts = 0;
+    ready_forced_high = 1;
+    boundary(cut);
+    wait_expected(saturated_word + 1);
+    streams_held = 1;
+    reset_core(CORE_RESET_CYCLES, after);
+    if (expected_index >= expected_before(after))
+      fail("the cut event's trailer left before the core reset");
+    $display("core reset at cycle %0d, word %0d of the cut event's %0d taken", cycle,
+             expected_index - expected_before(cut), field(cut, 6));
+    restart_checker(after);
+
+    // Events after the reset
+    ready_forced_high = 0;
+    ready_bursts = 1;
+    wait_core_cycles(20);
+    read_counters(base);
+    backpressure_base = backpressure_cycles;
+    play_segments(after, segments - 1);
+    wait_core_cycles(20);
+    check_counters(base, after, segments - 1, backpressure_cycles - backpressure_base, 0);
+  endtask
--- a/tb/fjf_tb.sv
+++ b/tb/fjf_tb.sv
@@ -283,6 +283,9 @@ module fjf_tb;
       if (expected_index >= expected_end) begin
         fail($sformatf("unexpected jet word %016h after word %0d", jet_data, expected_index));
       end else if (jet_data !== expected_words[expected_index]) begin
+        if (jet_data[62] !== expected_words[expected_index][62])
+          fail($sformatf("jet word %0d: bit 62 reads %b, the model gives %b", expected_index, jet_data[62],
+                         expected_words[expected_index][62]));
         fail($sformatf("jet word %0d: got %016h, expected %016h", expected_index, jet_data,
                        expected_words[expected_index]));
       end
@@ -312,6 +315,36 @@ module fjf_tb;
       jet_ready = $urandom_range(99) >= ready_low_percent;
   end
 
+  // TRAILER BIT 62
+  // Apart from the model, each trailer's bit 62 must equal the OR of bits 27 and 13 over
+  // the jet words taken since the trailer before it. Words taken in the first two cycles
+  // of a core reset were written before it, so the flag is cleared only from the edge
+  // at which the port must be in reset. The check starts there too, because a netlist
+  // run may offer a word from its power-up state before the first reset acts.
+  logic [CORE_PORT_DELAY:0] flag_pin_low = '0;     // bit k: core_rst_n low k edges back
+  bit                       flag_armed = 0;        // the port has been in reset
+  bit                       port_saturated = 0;    // a saturated sum since the last trailer
+
+  always @(sample_core) begin
+    flag_pin_low = {flag_pin_low[CORE_PORT_DELAY-1:0], core_rst_n !== 1'b1};
+    if (flag_pin_low[CORE_PORT_DELAY]) begin
+      flag_armed = 1;
+      port_saturated = 0;
+    end
+    if (flag_armed && jet_valid === 1'b1 && jet_ready === 1'b1) begin
+      if (jet_data[63] !== 1'b1) begin
+        if (jet_data[62] !== 1'b0)
+          fail($sformatf("jet word %016h has bit 62 set", jet_data));
+        port_saturated |= jet_data[27] === 1'b1 || jet_data[13] === 1'b1;
+      end else begin
+        if (jet_data[62] !== port_saturated)
+          fail($sformatf("trailer %016h: bit 62 reads %b, the jet words since the last trailer give %b",
+                         jet_data, jet_data[62], port_saturated));
+        port_saturated = 0;
+      end
+    end
+  end
+
   // PORTS IN RESET
   // The feeder queues and the output skid take core_rst_n two edges after the pin. Tower
   // ready and jet_valid clear one edge earlier and rise three edges after the pin is high
@@ -1018,6 +1051,8 @@ module fjf_tb;
     join
   endtask
 
+  `include "fjf_saturation_cases.sv"
+
   task automatic register_checks();
     logic [31:0] data;
 
@@ -2017,7 +2052,7 @@ module fjf_tb;
       "workload", "reset_core", "reset_cfg", "reset_both", "malformed", "skew": ready_low_percent = 10;
       "dense": ready_bursts = 1;
       "registers", "rowcount": ready_low_percent = 25;
-      "empty_backpressure": ready_forced_low = 1;
+      "empty_backpressure", "saturation": ready_forced_low = 1;
       default: ready_low_percent = 0;
     endcase
     if (test_name == "malformed" || test_name == "registers") begin
@@ -2067,6 +2102,7 @@ module fjf_tb;
       "registers": run_registers();
       "reset_sweep": run_reset_sweep();
       "empty_backpressure": run_empty_backpressure();
+      "saturation": run_saturation();
       "dense", "malformed", "skew", "rowcount": run_plain(0);
       default: fail($sformatf("unknown test %s", test_name));
     endcase

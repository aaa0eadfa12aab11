diff --git a/rtl/top/fjf_feeder_queue.sv b/rtl/top/fjf_feeder_queue.sv
index 54ef1b9..b5fd71f 100644
--- a/rtl/top/fjf_feeder_queue.sv
+++ b/rtl/top/fjf_feeder_queue.sv
@@ -7,6 +7,7 @@ module fjf_feeder_queue #(
   input  logic        port_rst_n,        // first reset stage, one edge ahead of core_rst_n
   input  logic        scan_en,
   input  logic        run,
+  input  logic        counts_live,       // register reset released, one clk_core cycle late
 
   // STREAM
   input  logic        in_valid,
@@ -16,6 +17,7 @@ module fjf_feeder_queue #(
   // HEAD
   output logic        head_valid,
   output logic [63:0] head_data,
+  output logic        head_before_clear, // head word taken before the counts last restarted
   input  logic        pop
 );
 
@@ -103,6 +105,44 @@ module fjf_feeder_queue #(
     end
   end
 
+  // COUNT RESTART MARKS
+  // A skip counts by the cycle in which the port took its word, but it is only
+  // found when the word reaches the head. Each entry therefore notes whether
+  // its word was taken before the register reset let the counts start again:
+  // at the edge of the push, or at any edge after it while the register reset
+  // was low. counts_live shows the register reset one edge late, so each
+  // edge's marks are written one edge later, and the head's mark takes the
+  // edge that is still to be written from counts_live and the last push.
+  logic [DEPTH-1:0]    before_clear;
+  logic                pushed;         // a word was taken at the last edge
+  logic [PTR_BITS-1:0] pushed_ptr;     // and went to this entry
+
+  always_ff @(posedge clk_core) begin
+    if (!core_rst_n) begin
+      pushed <= 1'b0;
+    end else begin
+      pushed <= push;
+    end
+    pushed_ptr <= write_ptr;
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (!core_rst_n) begin
+      before_clear <= '0;
+    end else begin
+      for (int i = 0; i < DEPTH; i++) begin
+        if (!counts_live) begin
+          before_clear[i] <= 1'b1;
+        end else if (pushed && pushed_ptr == PTR_BITS'(i)) begin
+          before_clear[i] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  assign head_before_clear = !counts_live
+                             || (before_clear[flag_ptr] && !(pushed && pushed_ptr == flag_ptr));
+
   // READY
   // The pop and the stream's valid come late in the cycle, so they only
   // select between values worked out ahead. A pop always leaves room,
diff --git a/rtl/top/fjf_feeder_side.sv b/rtl/top/fjf_feeder_side.sv
index 6324804..08fef68 100644
--- a/rtl/top/fjf_feeder_side.sv
+++ b/rtl/top/fjf_feeder_side.sv
@@ -10,6 +10,7 @@ module fjf_feeder_side
   input  logic                 port_rst_n,
   input  logic                 scan_en,
   input  logic                 run,
+  input  logic                 counts_live,      // register reset released, one clk_core cycle late
 
   // STREAM
   input  logic                 tower_valid,
@@ -27,6 +28,9 @@ module fjf_feeder_side
   output logic                 in_event,
   output logic                 event_error,
   output logic                 event_finish,     // word 85 taken with its last flag
+  output logic                 skipped,          // whole event passed while hunting
+  output logic                 skip_counted,     // skipped, with its word taken after the counts restarted
+  output logic                 owed_start,       // start word at the head while a last flag is owed
 
   // HALO MAP, TAKEN WITH THE PAIRING
   input  logic [4*HALO-1:0]    map_word,
@@ -108,6 +112,10 @@ module fjf_feeder_side
   logic [6:0]  position;        // stream position of the head word, 0 out of an event
   logic        word_good;
   logic        accept;
+  logic        head_before_clear;
+  logic        hunt_last;       // word with a last flag discarded while hunting
+  logic        final_taken;     // word 85 taken, good or in error
+  logic        owes_last;       // the last flag of a dropped event is still to come
 
   logic        s1_valid;
   logic        s1_ready;
@@ -171,11 +179,13 @@ module fjf_feeder_side
     .port_rst_n (port_rst_n),
     .scan_en    (scan_en),
     .run        (run),
+    .counts_live (counts_live),
     .in_valid   (tower_valid),
     .in_ready   (tower_ready),
     .in_data    (tower_data),
     .head_valid (head_valid),
     .head_data  (head_data),
+    .head_before_clear (head_before_clear),
     .pop        (pop)
   );
 
@@ -213,6 +223,29 @@ module fjf_feeder_side
     end
   end
 
+  // SKIPPED EVENTS
+  // A drop of the start word owes a last flag even though the word is at the
+  // head in that cycle, so the set wins over the clear. A dropped event whose
+  // word 85 leaves in the same cycle owes nothing, even when that word lacks
+  // its last flag.
+  assign hunt_last = ~in_event & head_valid & ~head_start & head_last;
+  assign skipped = hunt_last & ~owes_last;
+  assign skip_counted = skipped & ~head_before_clear;
+  assign owed_start = at_start & owes_last;
+  assign final_taken = pop & (position == LAST_POSITION);
+
+  always_ff @(posedge clk_core) begin
+    if (!core_rst_n) begin
+      owes_last <= 1'b1;
+    end else begin
+      if (drop_start | (abort & in_event & ~final_taken)) begin
+        owes_last <= 1'b1;
+      end else if (hunt_last | at_start) begin
+        owes_last <= 1'b0;
+      end
+    end
+  end
+
   // ROTATION STAGE (S1)
   // S1 holds the newest stream word and the one before it. Every stream word
   // completes one buffer word, and words 31 and 63 complete two.
diff --git a/rtl/top/fjf_feeders.sv b/rtl/top/fjf_feeders.sv
index 22a93ad..159351b 100644
--- a/rtl/top/fjf_feeders.sv
+++ b/rtl/top/fjf_feeders.sv
@@ -6,6 +6,7 @@ module fjf_feeders
   input  logic                 core_rst_n,
   input  logic                 port_rst_n,
   input  logic                 scan_en,
+  input  logic                 cfg_reset_n,      // register reset as seen on clk_core
 
   // TOWER STREAMS
   input  logic                 tower_a_valid,
@@ -18,6 +19,7 @@ module fjf_feeders
   // CONFIGURATION
   input  logic                 run,
   input  logic [6*HALO-1:0]    halo_map,
+  input  logic                 reference_request, // STEP_CLEAR bit 1, on its two clk_core edges
 
   // FILL BUSES
   output logic [OCTANTS-1:0]   fill_a_valid,
@@ -37,7 +39,11 @@ module fjf_feeders
 
   // STATUS
   output logic                 idle,
-  output logic                 malformed
+  output logic                 malformed,
+  output logic                 skipped_a,        // unregistered, one cycle after the port took the word
+  output logic                 skipped_b,
+  output logic                 out_of_step,      // unregistered, one cycle after the pairing
+  output logic [5:0]           drift             // events passed by side A less side B, modulo 64
 );
 
   localparam int DEPTH = 2;
@@ -57,6 +63,10 @@ module fjf_feeders
   logic       event_error_b;
   logic       event_finish_a;
   logic       event_finish_b;
+  logic       skip_a;
+  logic       skip_b;
+  logic       owed_start_a;
+  logic       owed_start_b;
   logic       request_a;
   logic       request_b;
   logic [2:0] request_tile_a;
@@ -86,6 +96,17 @@ module fjf_feeders
   logic        finished_b;
   logic [15:0] event_count;
 
+  logic       pass_a;
+  logic       pass_b;
+  logic [5:0] drift_next;
+  logic       reference;                   // this cycle's pairing, if any, sets DRIFT to 0
+  logic       reference_due;               // the next pairing is a reference
+  logic       drift_apart;                 // judged pairing with DRIFT a nonzero multiple of 4
+  logic [5:0] drift_held;                  // DRIFT unless drift_cleared is set
+  logic       drift_cleared;               // the last edge's pairing set DRIFT to 0
+  logic       counts_live;                 // register reset released, one clk_core cycle late
+  logic       step_seen;                   // judged pairing out of step at the last edge
+
   // HALO MAP
   // Each side registers its own copy of the decoded map when an event pairs.
   // Pairing waits until neither side still holds a word of the last event
@@ -109,6 +130,7 @@ module fjf_feeders
     .port_rst_n     (port_rst_n),
     .scan_en        (scan_en),
     .run            (run),
+    .counts_live    (counts_live),
     .tower_valid    (tower_a_valid),
     .tower_ready    (tower_a_ready),
     .tower_data     (tower_a_data),
@@ -122,6 +144,9 @@ module fjf_feeders
     .in_event       (in_event_a),
     .event_error    (event_error_a),
     .event_finish   (event_finish_a),
+    .skipped        (skip_a),
+    .skip_counted   (skipped_a),
+    .owed_start     (owed_start_a),
     .map_word       (map_word),
     .map_select     (map_select),
     .request        (request_a),
@@ -144,6 +169,7 @@ module fjf_feeders
     .port_rst_n     (port_rst_n),
     .scan_en        (scan_en),
     .run            (run),
+    .counts_live    (counts_live),
     .tower_valid    (tower_b_valid),
     .tower_ready    (tower_b_ready),
     .tower_data     (tower_b_data),
@@ -157,6 +183,9 @@ module fjf_feeders
     .in_event       (in_event_b),
     .event_error    (event_error_b),
     .event_finish   (event_finish_b),
+    .skipped        (skip_b),
+    .skip_counted   (skipped_b),
+    .owed_start     (owed_start_b),
     .map_word       (map_word),
     .map_select     (map_select),
     .request        (request_b),
@@ -262,4 +291,72 @@ module fjf_feeders
     end
   end
 
+  // SIDES OUT OF STEP
+  // The drift takes this cycle's passes, not the registered pulses, because a
+  // start word can reach the head in the cycle after a skip and pair there.
+  // A pairing never falls in a cycle with a pass. A start word that finds its
+  // side owing makes a pairing in the same cycle the reference itself.
+  // The pairing comes late in the cycle, from the run setting across the die,
+  // so a pairing that takes the drift as in step only sets drift_cleared, and
+  // DRIFT reads 0 from the register's value while that flag is up.
+  assign pass_a = skip_a | drop_start_a;
+  assign pass_b = skip_b | drop_start_b;
+  assign reference = reference_due | owed_start_a | owed_start_b;
+  assign drift = drift_cleared ? 6'd0 : drift_held;
+  assign drift_apart = ~reference & (drift[1:0] == 2'd0) & (drift != 6'd0);
+
+  always_comb begin
+    drift_next = drift;
+    if (pass_a & ~pass_b) begin
+      drift_next = drift + 6'd1;
+    end else if (pass_b & ~pass_a) begin
+      drift_next = drift - 6'd1;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (!core_rst_n) begin
+      drift_held <= '0;
+      drift_cleared <= 1'b0;
+    end else begin
+      drift_held <= pair ? drift : drift_next;
+      drift_cleared <= pair & ~drift_apart;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (!core_rst_n) begin
+      reference_due <= 1'b1;
+    end else if (reference_request) begin
+      reference_due <= 1'b1;
+    end else if (pair) begin
+      reference_due <= 1'b0;
+    end else if (owed_start_a | owed_start_b) begin
+      reference_due <= 1'b1;
+    end
+  end
+
+  // REGISTER RESET
+  // The register reset comes from the east edge of the die, so the feeders
+  // take it through a register of their own, one clk_core cycle late. A skip
+  // or a pairing is then judged by the register reset of its own cycle: the
+  // queues note each entry's mark one edge after the push, and the sign pulse
+  // is masked as it leaves.
+  always_ff @(posedge clk_core) begin
+    counts_live <= cfg_reset_n;
+  end
+
+  // SIGN PULSE
+  // A pairing in a cycle that began before the register reset released the
+  // counts is not shown, like the counter pulses of that cycle.
+  always_ff @(posedge clk_core) begin
+    if (!core_rst_n) begin
+      step_seen <= 1'b0;
+    end else begin
+      step_seen <= pair & drift_apart;
+    end
+  end
+
+  assign out_of_step = step_seen & counts_live;
+
 endmodule
diff --git a/rtl/top/fjf_regs.sv b/rtl/top/fjf_regs.sv
index d10cf50..cabbb92 100644
--- a/rtl/top/fjf_regs.sv
+++ b/rtl/top/fjf_regs.sv
@@ -30,6 +30,9 @@ module fjf_regs
   input  logic                axi_rready,
   output logic [31:0]         axi_rdata,
   output logic [1:0]          axi_rresp,
+  output logic [15:0]         step_rdata,           // read data of the release 1.1 registers
+  output logic                step_read_okay,       // read of a 1.1 register, answered OKAY
+  output logic                step_write_okay,      // write to STEP_CLEAR, answered OKAY
 
   // SETTINGS
   output logic                run,
@@ -45,6 +48,11 @@ module fjf_regs
   input  logic                count_stall,
   input  logic                count_backpressure,
   input  logic                count_malformed,
+  input  logic                count_skipped_a,
+  input  logic                count_skipped_b,
+  input  logic                count_out_of_step,
+  input  logic [5:0]          drift,
+  output logic                reference_request,    // STEP_CLEAR bit 1, for one clk_cfg cycle
 
   // LIST WINDOW
   output logic                window_request,
@@ -68,6 +76,9 @@ module fjf_regs
   localparam logic [7:0] BACKPRESSURE_CYCLES = 8'd7;
   localparam logic [7:0] MALFORMED = 8'd8;
   localparam logic [7:0] INFO = 8'd9;
+  localparam logic [7:0] SKIPPED_A = 8'd10;
+  localparam logic [7:0] SKIPPED_B = 8'd11;
+  localparam logic [7:0] STEP_CLEAR = 8'd12;
   localparam logic [7:0] HALO_MAP = 8'd16;
   localparam int HALO_REGISTERS = (HALO + 4) / 5;
 
@@ -116,6 +127,43 @@ module fjf_regs
     .count    (malformed)
   );
 
+  // SIDES OUT OF STEP
+  logic        step_clear;                          // STEP_CLEAR bit 0, for one clk_cfg cycle
+  logic [15:0] skipped_a;
+  logic [15:0] skipped_b;
+  logic        out_of_step_pulse;
+  logic        out_of_step;
+
+  fjf_saturating_counter u_skipped_a (
+    .clk_core (clk_core),
+    .clear_n  (cfg_reset_n),
+    .clear    (step_clear),
+    .pulse    (count_skipped_a),
+    .count    (skipped_a)
+  );
+
+  fjf_saturating_counter u_skipped_b (
+    .clk_core (clk_core),
+    .clear_n  (cfg_reset_n),
+    .clear    (step_clear),
+    .pulse    (count_skipped_b),
+    .count    (skipped_b)
+  );
+
+  always_ff @(posedge clk_core) begin
+    if (!cfg_reset_n) begin
+      out_of_step_pulse <= 1'b0;
+      out_of_step <= 1'b0;
+    end else begin
+      out_of_step_pulse <= count_out_of_step;
+      if (step_clear) begin
+        out_of_step <= 1'b0;
+      end else if (out_of_step_pulse) begin
+        out_of_step <= 1'b1;
+      end
+    end
+  end
+
   // CHANNEL CAPTURE
   logic        aw_full;
   logic        w_full;
@@ -249,6 +297,27 @@ module fjf_regs
     endcase
   end
 
+  // RELEASE 1.1 DECODE
+  // The 1.0 decode still answers these addresses with SLVERR and 0. The top
+  // turns that into OKAY and ORs in this data, so the 1.0 read path is left
+  // as it was.
+  logic [15:0] step_value;
+  logic        step_read_hit;
+  logic        step_write_hit;
+
+  always_comb begin
+    case (read_index)
+      STATUS:    step_value = {2'd0, drift, 5'd0, out_of_step, 2'd0};
+      SKIPPED_A: step_value = skipped_a;
+      SKIPPED_B: step_value = skipped_b;
+      default:   step_value = '0;
+    endcase
+  end
+
+  assign step_read_hit = !read_in_window && (read_index == SKIPPED_A || read_index == SKIPPED_B
+                                             || read_index == STEP_CLEAR);
+  assign step_write_hit = !write_in_window && write_index == STEP_CLEAR;
+
   // ACCESS ORDER
   // One access is served at a time, a write ahead of a read that is ready in
   // the same cycle. A window access waits until the sequencer has dropped
@@ -378,6 +447,41 @@ module fjf_regs
     end
   end
 
+  // RELEASE 1.1 RESPONSES
+  // The 1.1 read data and response flags follow the address while no
+  // response is offered, and hold from the edge that offers one. A window
+  // access offers its response with the window address still held, so they
+  // are 0 for it. They so take no part of the access order, whose window
+  // flags come from the sequencer late in the cycle.
+  always_ff @(posedge clk_cfg) begin
+    if (!cfg_rst_n) begin
+      step_rdata <= '0;
+      step_read_okay <= 1'b0;
+      step_write_okay <= 1'b0;
+    end else begin
+      if (!rvalid_q) begin
+        step_rdata <= read_in_window ? 16'd0 : step_value;
+        step_read_okay <= step_read_hit;
+      end
+      if (!bvalid_q) begin
+        step_write_okay <= step_write_hit;
+      end
+    end
+  end
+
+  // STEP CLEAR
+  // Both bits act on the two clk_core edges that end the clk_cfg cycle in
+  // which the response is first offered.
+  always_ff @(posedge clk_cfg) begin
+    if (!cfg_reset_n) begin
+      step_clear <= 1'b0;
+      reference_request <= 1'b0;
+    end else begin
+      step_clear <= write_start && step_write_hit && write_strobe[0] && write_data[0];
+      reference_request <= write_start && step_write_hit && write_strobe[0] && write_data[1];
+    end
+  end
+
   // LIST WINDOW ACCESS
   // The window address and data have no reset, so that a register reset never
   // changes a word that the sequencer is still writing.
diff --git a/rtl/top/fjf_saturating_counter.sv b/rtl/top/fjf_saturating_counter.sv
new file mode 100644
index 0000000..b42b167
--- /dev/null
+++ b/rtl/top/fjf_saturating_counter.sv
@@ -0,0 +1,24 @@
+// Saturating 16-bit count of skipped events on the core clock, cleared by software.
+module fjf_saturating_counter (
+  input  logic        clk_core,
+  input  logic        clear_n,       // register reset as seen on clk_core
+  input  logic        clear,         // software clear, one clk_cfg cycle long
+  input  logic        pulse,
+  output logic [15:0] count
+);
+
+  // The pulse comes unregistered from the head of a feeder queue, one cycle
+  // after the port took the word, so that a skip reaches the count on the
+  // same edge as a port pulse reaches the other counters. A pulse that meets
+  // the software clear is lost.
+  always_ff @(posedge clk_core) begin
+    if (!clear_n) begin
+      count <= '0;
+    end else if (clear) begin
+      count <= '0;
+    end else if (pulse && count != 16'hffff) begin
+      count <= count + 16'd1;
+    end
+  end
+
+endmodule
diff --git a/rtl/top/pyramid_fjf.sv b/rtl/top/pyramid_fjf.sv
index 6bdaa97..ee61b8a 100644
--- a/rtl/top/pyramid_fjf.sv
+++ b/rtl/top/pyramid_fjf.sv
@@ -88,12 +88,18 @@ module pyramid_fjf
   logic [1:0]         half_release;
   logic               feeders_idle;
   logic               count_malformed;
+  logic               count_skipped_a;
+  logic               count_skipped_b;
+  logic               count_out_of_step;
+  logic [5:0]         drift;
+  logic               reference_request;
 
   fjf_feeders u_feeders (
     .clk_core      (clk_core),
     .core_rst_n    (core_reset_n),
     .port_rst_n    (port_reset_n),
     .scan_en       (scan_en),
+    .cfg_reset_n   (cfg_reset_n),
     .tower_a_valid (tower_a_valid),
     .tower_a_ready (tower_a_ready),
     .tower_a_data  (tower_a_data),
@@ -102,6 +108,7 @@ module pyramid_fjf
     .tower_b_data  (tower_b_data),
     .run           (run),
     .halo_map      (halo_map),
+    .reference_request (reference_request),
     .fill_a_valid  (fill_a_valid),
     .fill_a_addr   (fill_a_addr),
     .fill_a_mask   (fill_a_mask),
@@ -115,7 +122,11 @@ module pyramid_fjf
     .half_event1   (half_event1),
     .half_release  (half_release),
     .idle          (feeders_idle),
-    .malformed     (count_malformed)
+    .malformed     (count_malformed),
+    .skipped_a     (count_skipped_a),
+    .skipped_b     (count_skipped_b),
+    .out_of_step   (count_out_of_step),
+    .drift         (drift)
   );
 
   // FILL REPEATER
@@ -515,6 +526,19 @@ module pyramid_fjf
   );
 
   // REGISTERS
+  // The 1.1 registers answer through flops of their own, combined here, so
+  // the 1.0 read path and its timing are left as they were.
+  logic [31:0] regs_rdata;
+  logic [1:0]  regs_rresp;
+  logic [1:0]  regs_bresp;
+  logic [15:0] step_rdata;
+  logic        step_read_okay;
+  logic        step_write_okay;
+
+  assign axi_rdata = regs_rdata | {16'd0, step_rdata};
+  assign axi_rresp = {regs_rresp[1] & ~step_read_okay, regs_rresp[0]};
+  assign axi_bresp = {regs_bresp[1] & ~step_write_okay, regs_bresp[0]};
+
   fjf_regs u_regs (
     .clk_cfg            (clk_cfg),
     .cfg_rst_n          (cfg_rst_n),
@@ -529,14 +553,17 @@ module pyramid_fjf
     .axi_wstrb          (axi_wstrb),
     .axi_bvalid         (axi_bvalid),
     .axi_bready         (axi_bready),
-    .axi_bresp          (axi_bresp),
+    .axi_bresp          (regs_bresp),
     .axi_arvalid        (axi_arvalid),
     .axi_arready        (axi_arready),
     .axi_araddr         (axi_araddr),
     .axi_rvalid         (axi_rvalid),
     .axi_rready         (axi_rready),
-    .axi_rdata          (axi_rdata),
-    .axi_rresp          (axi_rresp),
+    .axi_rdata          (regs_rdata),
+    .axi_rresp          (regs_rresp),
+    .step_rdata         (step_rdata),
+    .step_read_okay     (step_read_okay),
+    .step_write_okay    (step_write_okay),
     .run                (run),
     .threshold          (threshold_config),
     .row_count          (row_count_config),
@@ -548,6 +575,11 @@ module pyramid_fjf
     .count_stall        (count_stall),
     .count_backpressure (count_backpressure),
     .count_malformed    (count_malformed),
+    .count_skipped_a    (count_skipped_a),
+    .count_skipped_b    (count_skipped_b),
+    .count_out_of_step  (count_out_of_step),
+    .drift              (drift),
+    .reference_request  (reference_request),
     .window_request     (window_request),
     .window_write       (window_write),
     .window_select      (window_select),

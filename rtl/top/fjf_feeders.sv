// Tower stream feeders: event pairing, buffer halves and the two fill buses.
module fjf_feeders
  import fjf_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,
  input  logic                 cfg_reset_n,      // register reset as seen on clk_core

  // TOWER STREAMS
  input  logic                 tower_a_valid,
  output logic                 tower_a_ready,
  input  logic [63:0]          tower_a_data,
  input  logic                 tower_b_valid,
  output logic                 tower_b_ready,
  input  logic [63:0]          tower_b_data,

  // CONFIGURATION
  input  logic                 run,
  input  logic [6*HALO-1:0]    halo_map,
  input  logic                 reference_request, // STEP_CLEAR bit 1, on its two clk_core edges

  // FILL BUSES
  output logic [OCTANTS-1:0]   fill_a_valid,
  output logic [5:0]           fill_a_addr,
  output logic [5:0]           fill_a_mask,
  output logic [59:0]          fill_a_data,
  output logic [OCTANTS-1:0]   fill_b_valid,
  output logic [5:0]           fill_b_addr,
  output logic [5:0]           fill_b_mask,
  output logic [59:0]          fill_b_data,

  // BUFFER HALVES
  output logic [1:0]           half_complete,
  output logic [15:0]          half_event0,
  output logic [15:0]          half_event1,
  input  logic [1:0]           half_release,

  // STATUS
  output logic                 idle,
  output logic                 malformed,
  output logic                 skipped_a,        // unregistered, one cycle after the port took the word
  output logic                 skipped_b,
  output logic                 out_of_step,      // unregistered, one cycle after the pairing
  output logic [5:0]           drift             // events passed by side A less side B, modulo 64
);

  localparam int DEPTH = 2;

  logic [4*HALO-1:0] map_word;             // core word of each halo slot
  logic [6*HALO-1:0] map_select;           // one-hot tower of that word

  logic       at_start_a;
  logic       at_start_b;
  logic [1:0] start_tag_a;
  logic [1:0] start_tag_b;
  logic       can_start_a;
  logic       can_start_b;
  logic       in_event_a;
  logic       in_event_b;
  logic       event_error_a;
  logic       event_error_b;
  logic       event_finish_a;
  logic       event_finish_b;
  logic       skip_a;
  logic       skip_b;
  logic       owed_start_a;
  logic       owed_start_b;
  logic       request_a;
  logic       request_b;
  logic [2:0] request_tile_a;
  logic [2:0] request_tile_b;
  logic       grant_b;
  logic       written_a;
  logic       written_b;
  logic       written_half_a;
  logic       written_half_b;

  logic       start_ready;
  logic [1:0] tag_lead;
  logic       pair;
  logic       drop_start_a;
  logic       drop_start_b;
  logic       event_drop;
  logic       commit;

  logic        half;                       // half of the event in progress, or of the next
  logic [1:0]  filled;
  logic [1:0]  done_a;
  logic [1:0]  done_b;
  logic [1:0]  done_a_next;
  logic [1:0]  done_b_next;
  logic [1:0]  release_valid;
  logic        finished_a;
  logic        finished_b;
  logic [15:0] event_count;

  logic       pass_a;
  logic       pass_b;
  logic [5:0] drift_next;
  logic       reference;                   // this cycle's pairing, if any, sets DRIFT to 0
  logic       reference_due;               // the next pairing is a reference
  logic       drift_apart;                 // judged pairing with DRIFT a nonzero multiple of 4
  logic [5:0] drift_held;                  // DRIFT unless drift_cleared is set
  logic       drift_cleared;               // the last edge's pairing set DRIFT to 0
  logic       counts_live;                 // register reset released, one clk_core cycle late
  logic       step_seen;                   // judged pairing out of step at the last edge

  // HALO MAP
  // Each side registers its own copy of the decoded map when an event pairs.
  // Pairing waits until neither side still holds a word of the last event
  // ahead of its halo collectors.
  always_comb begin
    logic [5:0] tower;
    for (int h = 0; h < HALO; h++) begin
      tower = halo_map[6*h +: 6];
      map_word[4*h +: 4] = 4'(tower / 6'd6);
      map_select[6*h +: 6] = 6'(1) << (tower % 6'd6);
    end
  end

  // SIDES
  fjf_feeder_side #(
    .DEPTH          (DEPTH),
    .SIDE           (1'b0)
  ) u_side_a (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .run            (run),
    .counts_live    (counts_live),
    .tower_valid    (tower_a_valid),
    .tower_ready    (tower_a_ready),
    .tower_data     (tower_a_data),
    .at_start       (at_start_a),
    .start_tag      (start_tag_a),
    .can_start      (can_start_a),
    .pair           (pair),
    .drop_start     (drop_start_a),
    .abort          (event_drop),
    .event_half     (half),
    .in_event       (in_event_a),
    .event_error    (event_error_a),
    .event_finish   (event_finish_a),
    .skipped        (skip_a),
    .skip_counted   (skipped_a),
    .owed_start     (owed_start_a),
    .map_word       (map_word),
    .map_select     (map_select),
    .request        (request_a),
    .request_tile   (request_tile_a),
    .grant          (1'b1),
    .fill_valid     (fill_a_valid),
    .fill_addr      (fill_a_addr),
    .fill_mask      (fill_a_mask),
    .fill_data      (fill_a_data),
    .written        (written_a),
    .written_half   (written_half_a)
  );

  fjf_feeder_side #(
    .DEPTH          (DEPTH),
    .SIDE           (1'b1)
  ) u_side_b (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .run            (run),
    .counts_live    (counts_live),
    .tower_valid    (tower_b_valid),
    .tower_ready    (tower_b_ready),
    .tower_data     (tower_b_data),
    .at_start       (at_start_b),
    .start_tag      (start_tag_b),
    .can_start      (can_start_b),
    .pair           (pair),
    .drop_start     (drop_start_b),
    .abort          (event_drop),
    .event_half     (half),
    .in_event       (in_event_b),
    .event_error    (event_error_b),
    .event_finish   (event_finish_b),
    .skipped        (skip_b),
    .skip_counted   (skipped_b),
    .owed_start     (owed_start_b),
    .map_word       (map_word),
    .map_select     (map_select),
    .request        (request_b),
    .request_tile   (request_tile_b),
    .grant          (grant_b),
    .fill_valid     (fill_b_valid),
    .fill_addr      (fill_b_addr),
    .fill_mask      (fill_b_mask),
    .fill_data      (fill_b_data),
    .written        (written_b),
    .written_half   (written_half_b)
  );

  // BUS ARBITRATION
  // Side A always writes. Side B waits while A writes the same tile, which
  // leaves it one octant (15 writes) behind A. From then on the two buses
  // write different tiles, and side B's link carries the lag.
  assign grant_b = ~(request_a & request_b & (request_tile_a == request_tile_b));

  // PAIRING
  // Both sides start an event together, once both start words are at their
  // heads with equal tags. With unequal tags the side whose tag is behind
  // (modulo 4) drops its event and the other waits. Tags two apart say
  // nothing about order, and side B drops then.
  assign start_ready = at_start_a & at_start_b & run & ~finished_a & ~finished_b;
  assign tag_lead = start_tag_a - start_tag_b;
  assign pair = start_ready & (tag_lead == 2'd0) & ~filled[half] & can_start_a & can_start_b;
  assign drop_start_a = start_ready & (tag_lead == 2'd3);
  assign drop_start_b = start_ready & ((tag_lead == 2'd1) | (tag_lead == 2'd2));
  assign event_drop = event_error_a | event_error_b;
  assign commit = finished_a & finished_b;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      finished_a <= 1'b0;
      finished_b <= 1'b0;
      half <= 1'b0;
      event_count <= '0;
    end else begin
      finished_a <= (finished_a | event_finish_a) & ~event_drop & ~commit;
      finished_b <= (finished_b | event_finish_b) & ~event_drop & ~commit;
      if (commit) begin
        half <= ~half;
        event_count <= event_count + 16'd1;
      end
    end
  end

  // The event number is taken when both sides have finished, which comes
  // before the half completes and keeps run off this path. The sequencer
  // reads a half's number only once the half is complete, so it has no reset.
  always_ff @(posedge clk_core) begin
    if (commit) begin
      if (half) begin
        half_event1 <= event_count;
      end else begin
        half_event0 <= event_count;
      end
    end
  end

  // BUFFER HALVES
  // A release counts only for a complete half.
  assign release_valid = half_release & half_complete;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      done_a_next[h] = (done_a[h] | (written_a & (written_half_a == 1'(h))))
                       & ~release_valid[h] & ~(event_drop & (half == 1'(h)));
      done_b_next[h] = (done_b[h] | (written_b & (written_half_b == 1'(h))))
                       & ~release_valid[h] & ~(event_drop & (half == 1'(h)));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      filled <= '0;
      done_a <= '0;
      done_b <= '0;
      half_complete <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (pair && half == 1'(h)) begin
          filled[h] <= 1'b1;
        end else if (release_valid[h] || (event_drop && half == 1'(h))) begin
          filled[h] <= 1'b0;
        end
      end
      done_a <= done_a_next;
      done_b <= done_b_next;
      half_complete <= done_a_next & done_b_next;
    end
  end

  // STATUS
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      idle <= 1'b1;
      malformed <= 1'b0;
    end else begin
      idle <= ~in_event_a & ~in_event_b & ~finished_a & ~finished_b & (filled == 2'b00);
      malformed <= event_drop | drop_start_a | drop_start_b;
    end
  end

  // SIDES OUT OF STEP
  // The drift takes this cycle's passes, not the registered pulses, because a
  // start word can reach the head in the cycle after a skip and pair there.
  // A pairing never falls in a cycle with a pass. A start word that finds its
  // side owing makes a pairing in the same cycle the reference itself.
  // The pairing comes late in the cycle, from the run setting across the die,
  // so a pairing that takes the drift as in step only sets drift_cleared, and
  // DRIFT reads 0 from the register's value while that flag is up.
  assign pass_a = skip_a | drop_start_a;
  assign pass_b = skip_b | drop_start_b;
  assign reference = reference_due | owed_start_a | owed_start_b;
  assign drift = drift_cleared ? 6'd0 : drift_held;
  assign drift_apart = ~reference & (drift[1:0] == 2'd0) & (drift != 6'd0);

  always_comb begin
    drift_next = drift;
    if (pass_a & ~pass_b) begin
      drift_next = drift + 6'd1;
    end else if (pass_b & ~pass_a) begin
      drift_next = drift - 6'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      drift_held <= '0;
      drift_cleared <= 1'b0;
    end else begin
      drift_held <= pair ? drift : drift_next;
      drift_cleared <= pair & ~drift_apart;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      reference_due <= 1'b1;
    end else if (reference_request) begin
      reference_due <= 1'b1;
    end else if (pair) begin
      reference_due <= 1'b0;
    end else if (owed_start_a | owed_start_b) begin
      reference_due <= 1'b1;
    end
  end

  // REGISTER RESET
  // The register reset comes from the east edge of the die, so the feeders
  // take it through a register of their own, one clk_core cycle late. A skip
  // or a pairing is then judged by the register reset of its own cycle: the
  // queues note each entry's mark one edge after the push, and the sign pulse
  // is masked as it leaves.
  always_ff @(posedge clk_core) begin
    counts_live <= cfg_reset_n;
  end

  // SIGN PULSE
  // A pairing in a cycle that began before the register reset released the
  // counts is not shown, like the counter pulses of that cycle.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      step_seen <= 1'b0;
    end else begin
      step_seen <= pair & drift_apart;
    end
  end

  assign out_of_step = step_seen & counts_live;

endmodule

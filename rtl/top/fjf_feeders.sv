// Tower stream feeders: event pairing, buffer halves and the two fill buses.
module fjf_feeders
  import fjf_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,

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
  output logic                 malformed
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

endmodule

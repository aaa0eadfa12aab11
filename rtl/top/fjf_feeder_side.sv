// One side of the feeders: framing, rotation into buffer words, halo collection and its fill bus.
module fjf_feeder_side
  import fjf_pkg::*;
#(
  parameter int   DEPTH = 3,
  parameter logic SIDE = 1'b0
) (
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,
  input  logic                 run,
  input  logic                 counts_live,      // register reset released, one clk_core cycle late

  // STREAM
  input  logic                 tower_valid,
  output logic                 tower_ready,
  input  logic [63:0]          tower_data,

  // EVENT CONTROL
  output logic                 at_start,         // start word waiting at the head
  output logic [1:0]           start_tag,
  output logic                 can_start,        // nothing of the last event before the halo sort
  input  logic                 pair,
  input  logic                 drop_start,
  input  logic                 abort,            // the event in progress is dropped
  input  logic                 event_half,
  output logic                 in_event,
  output logic                 event_error,
  output logic                 event_finish,     // word 85 taken with its last flag
  output logic                 skipped,          // whole event passed while hunting
  output logic                 skip_counted,     // skipped, with its word taken after the counts restarted
  output logic                 owed_start,       // start word at the head while a last flag is owed

  // HALO MAP, TAKEN WITH THE PAIRING
  input  logic [4*HALO-1:0]    map_word,
  input  logic [6*HALO-1:0]    map_select,

  // FILL BUS
  output logic                 request,
  output logic [2:0]           request_tile,
  input  logic                 grant,
  output logic [OCTANTS-1:0]   fill_valid,
  output logic [5:0]           fill_addr,
  output logic [5:0]           fill_mask,
  output logic [59:0]          fill_data,
  output logic                 written,          // last write of the side's event went out
  output logic                 written_half
);

  // GEOMETRY
  localparam int CORE_WORDS = (CORE + 5) / 6;
  localparam logic [3:0] LAST_CORE_WORD = 4'(CORE_WORDS - 1);
  localparam logic [5:0] LAST_CORE_MASK = 6'((1 << (CORE - 6 * (CORE_WORDS - 1))) - 1);
  localparam logic [6:0] LAST_POSITION = 7'(STREAM_WORDS - 1);
  localparam int HALO_LOW = HALO / 2;
  localparam int LOW_FIRST_WORD = CORE / 6;
  localparam int LOW_WORDS = (CORE + HALO_LOW - 1) / 6 - LOW_FIRST_WORD + 1;
  localparam int HIGH_FIRST_WORD = (CORE + HALO_LOW) / 6;
  localparam int HIGH_WORDS = (CORE + HALO - 1) / 6 - HIGH_FIRST_WORD + 1;
  localparam int HALO_WRITES = LOW_WORDS + HIGH_WORDS;
  localparam int HALO_INDEX_BITS = (HALO_WRITES > 1) ? $clog2(HALO_WRITES) : 1;
  localparam logic [HALO_INDEX_BITS-1:0] LAST_HALO_WRITE = HALO_INDEX_BITS'(HALO_WRITES - 1);
  localparam logic [HALO_INDEX_BITS-1:0] LAST_LOW_WRITE = HALO_INDEX_BITS'(LOW_WORDS - 1);
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (HALO + GROUP_SIZE - 1) / GROUP_SIZE;

  // Buffer words that a stream word completes, by stream position. A shift
  // code c takes towers 2c+2 upwards of the window {word, previous word}.
  typedef struct packed {
    logic [2:0] octant;
    logic [3:0] word;
    logic [1:0] shift;
    logic       two_words;         // the next buffer word ends in the same stream word
    logic [1:0] second_shift;
  } plan_t;

  function automatic plan_t plan_of(input logic [6:0] position);
    plan_t plan;
    logic  found;
    int    first_tower;
    int    last_tower;
    int    shift;
    plan = '0;
    found = 1'b0;
    for (int octant = 0; octant < OCTANTS; octant++) begin
      for (int word = 0; word < CORE_WORDS; word++) begin
        first_tower = CORE * octant + 6 * word;
        last_tower = CORE * octant + ((6 * word + 5 < CORE) ? 6 * word + 5 : CORE - 1);
        shift = first_tower % 6 + ((last_tower / 6 == first_tower / 6) ? 6 : 0);
        if (position == 7'(last_tower / 6)) begin
          if (found) begin
            plan.two_words = 1'b1;
            plan.second_shift = 2'(shift / 2 - 1);
          end else begin
            plan.octant = 3'(octant);
            plan.word = 4'(word);
            plan.shift = 2'(shift / 2 - 1);
          end
          found = 1'b1;
        end
      end
    end
    return plan;
  endfunction

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_start;
  logic        head_last;
  logic        pop;
  logic [6:0]  position;        // stream position of the head word, 0 out of an event
  logic        word_good;
  logic        accept;
  logic        head_before_clear;
  logic        hunt_last;       // word with a last flag discarded while hunting
  logic        final_taken;     // word 85 taken, good or in error
  logic        owes_last;       // the last flag of a dropped event is still to come

  logic        s1_valid;
  logic        s1_ready;
  logic        s1_second;
  logic        s1_end;
  logic        s1_half;
  plan_t       s1_plan;
  logic [59:0] s1_word;
  logic [59:0] s1_previous;
  logic        s1_emit;
  logic [3:0]  emit_word;
  logic [1:0]  emit_shift;
  logic [59:0] rotated;

  logic        s2_valid;
  logic        s2_ready;
  logic        s2_end;
  logic        s2_half;
  logic [2:0]  s2_tile;
  logic [3:0]  s2_word;
  logic        s2_last;         // s2_word is the octant's last core word
  logic [59:0] s2_data;
  logic        consume;

  logic [9:0]  collected [HALO];
  logic        map_clk;
  logic        consumed;        // the word in the collector copies left S2

  logic                       halo_wait;       // last core word on its way to the collectors
  logic                       halo_active;
  logic                       halo_select;     // copy of halo_active for the wide data select
  logic                       halo_start;
  logic                       halo_advance;
  logic                       halo_active_next;
  logic [2:0]                 halo_tile_next;
  logic [HALO_INDEX_BITS-1:0] halo_index;
  logic [2:0]                 halo_octant;
  logic [2:0]                 halo_tile;
  logic                       halo_half;
  logic                       halo_end;
  logic [59:0]                halo_data [HALO_WRITES];
  logic [5:0]                 halo_mask [HALO_WRITES];
  logic [3:0]                 halo_word [HALO_WRITES];

  logic        s1_clk;
  logic        s2_clk;
  logic        fill_clk;
  logic        take;
  logic        request_half;
  logic [3:0]  request_word;
  logic [5:0]  request_mask;
  logic [59:0] request_data;
  logic        request_end;

  // INPUT QUEUE
  fjf_feeder_queue #(
    .DEPTH      (DEPTH)
  ) u_queue (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .run        (run),
    .counts_live (counts_live),
    .in_valid   (tower_valid),
    .in_ready   (tower_ready),
    .in_data    (tower_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_before_clear (head_before_clear),
    .pop        (pop)
  );

  // FRAMING
  // Out of an event, words are discarded up to a start word, which waits at
  // the head until the event control pairs it with the other side or drops
  // it. A start flag inside an event ends the event and leaves the word at
  // the head as the start of the next one.
  assign head_start = head_data[60];
  assign head_last = head_data[61];
  assign start_tag = head_data[63:62];
  assign at_start = ~in_event & head_valid & head_start;
  assign can_start = ~s1_valid & ~s2_valid;

  assign word_good = in_event & head_valid & ~head_start & (head_last == (position == LAST_POSITION));
  assign event_error = in_event & head_valid & ~word_good;
  assign accept = pair | (word_good & s1_ready);
  assign event_finish = word_good & s1_ready & (position == LAST_POSITION);
  assign pop = accept | drop_start | (head_valid & ~head_start & (~in_event | event_error));

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      in_event <= 1'b0;
      position <= '0;
    end else begin
      if (pair) begin
        in_event <= 1'b1;
        position <= 7'd1;
      end else if (abort | event_error | event_finish) begin
        in_event <= 1'b0;
        position <= '0;
      end else if (accept) begin
        position <= position + 7'd1;
      end
    end
  end

  // SKIPPED EVENTS
  // A drop of the start word owes a last flag even though the word is at the
  // head in that cycle, so the set wins over the clear. A dropped event whose
  // word 85 leaves in the same cycle owes nothing, even when that word lacks
  // its last flag.
  assign hunt_last = ~in_event & head_valid & ~head_start & head_last;
  assign skipped = hunt_last & ~owes_last;
  assign skip_counted = skipped & ~head_before_clear;
  assign owed_start = at_start & owes_last;
  assign final_taken = pop & (position == LAST_POSITION);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      owes_last <= 1'b1;
    end else begin
      if (drop_start | (abort & in_event & ~final_taken)) begin
        owes_last <= 1'b1;
      end else if (hunt_last | at_start) begin
        owes_last <= 1'b0;
      end
    end
  end

  // ROTATION STAGE (S1)
  // S1 holds the newest stream word and the one before it. Every stream word
  // completes one buffer word, and words 31 and 63 complete two.
  assign s1_ready = ~s1_valid | (s2_ready & (~s1_plan.two_words | s1_second));
  assign s1_emit = s1_valid & s2_ready;
  assign emit_word = s1_second ? s1_plan.word + 4'd1 : s1_plan.word;
  assign emit_shift = s1_second ? s1_plan.second_shift : s1_plan.shift;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      s1_second <= 1'b0;
      s1_end <= 1'b0;
    end else begin
      if (accept) begin
        s1_valid <= 1'b1;
        s1_second <= 1'b0;
        s1_end <= event_finish & ~abort;
      end else begin
        if (s1_ready) begin
          s1_valid <= 1'b0;
        end
        if (s1_emit & s1_plan.two_words) begin
          s1_second <= 1'b1;
        end
        if (abort & (s1_half == event_half)) begin
          s1_end <= 1'b0;
        end
      end
    end
  end

  fjf_clock_gate u_gate_s1 (
    .clk         (clk_core),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_word <= head_data[59:0];
    s1_previous <= s1_word;
    s1_plan <= plan_of(position);
    s1_half <= event_half;
  end

  always_comb begin
    logic [119:0] window;
    window = {s1_word, s1_previous};
    rotated = '0;
    for (int slot = 0; slot < 6; slot++) begin
      for (int code = 0; code < 4; code++) begin
        if (emit_shift == 2'(code) && slot + 2 * code + 2 < 12) begin
          rotated[10*slot +: 10] = window[10*(slot + 2*code + 2) +: 10];
        end
      end
    end
  end

  // BUFFER WORD STAGE (S2)
  assign s2_ready = ~s2_valid | (~halo_active & ~halo_wait & take);
  assign consume = s2_valid & ~halo_active & ~halo_wait & take;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
      s2_end <= 1'b0;
    end else begin
      if (s1_emit) begin
        s2_valid <= 1'b1;
        s2_end <= s1_end & ~(abort & (s1_half == event_half));
      end else begin
        if (s2_ready) begin
          s2_valid <= 1'b0;
        end
        if (abort & (s2_half == event_half)) begin
          s2_end <= 1'b0;
        end
      end
    end
  end

  fjf_clock_gate u_gate_s2 (
    .clk         (clk_core),
    .enable      (s1_emit),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data <= rotated;
    s2_tile <= s1_plan.octant;
    s2_word <= emit_word;
    s2_last <= emit_word == LAST_CORE_WORD;
    s2_half <= s1_half;
  end

  // HALO COLLECTION
  // The towers of octant k fill the low halo slots of tile k+1 and the high
  // slots of tile k-1. Those writes go out as soon as octant k is in the
  // collectors, and the next octant waits in S2 meanwhile, so the collector
  // itself is read for them.
  fjf_clock_gate u_gate_map (
    .clk         (clk_core),
    .enable      (pair),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  // Each group of collectors reads a copy of S2 of its own, one cycle after
  // the bus took the word, so that no S2 flop drives all the collectors of
  // the side. The copies follow S2 whenever it holds a word, which keeps the
  // bus grant off their enables.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      consumed <= 1'b0;
    end else begin
      consumed <= consume;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        copy_clk;
    logic [3:0]  copy_word;
    logic [59:0] copy_data;

    fjf_clock_gate u_gate_copy (
      .clk         (clk_core),
      .enable      (s2_valid),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_word <= s2_word;
      copy_data <= s2_data;
    end

    for (genvar h = GROUP_SIZE * g; h < GROUP_SIZE * g + GROUP_SIZE && h < HALO; h++) begin : g_collect
      logic       collect_clk;
      logic [3:0] word;
      logic [5:0] select;
      logic [9:0] tower;
      logic [9:0] held;

      always_ff @(posedge map_clk) begin
        word <= map_word[4*h +: 4];
        select <= map_select[6*h +: 6];
      end

      fjf_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (consumed && copy_word == word),
        .test_enable (scan_en),
        .gated_clk   (collect_clk)
      );

      always_comb begin
        tower = '0;
        for (int slot = 0; slot < 6; slot++) begin
          tower = tower | (copy_data[10*slot +: 10] & {10{select[slot]}});
        end
      end

      always_ff @(posedge collect_clk) begin
        held <= tower;
      end

      assign collected[h] = held;
    end
  end

  // The halo writes start once the last core word is in the collectors, so
  // the side leaves its bus idle for one cycle in between.
  assign halo_start = consume & s2_last;
  assign halo_advance = halo_active & take;

  always_comb begin
    halo_active_next = halo_active;
    halo_tile_next = halo_tile;
    if (halo_wait) begin
      halo_active_next = 1'b1;
      halo_tile_next = halo_octant + 3'd1;
    end else if (halo_advance) begin
      halo_active_next = halo_index != LAST_HALO_WRITE;
      if (halo_index == LAST_LOW_WRITE) begin
        halo_tile_next = halo_octant - 3'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    halo_tile <= halo_tile_next;
    if (halo_start) begin
      halo_octant <= s2_tile;
      halo_half <= s2_half;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      halo_wait <= 1'b0;
      halo_active <= 1'b0;
      halo_select <= 1'b0;
      halo_index <= '0;
      halo_end <= 1'b0;
    end else begin
      halo_wait <= halo_start;
      halo_active <= halo_active_next;
      halo_select <= halo_active_next;
      if (halo_start) begin
        halo_index <= '0;
        halo_end <= s2_end & ~(abort & (s2_half == event_half));
      end else begin
        if (halo_advance) begin
          halo_index <= halo_index + 1'b1;
        end
        if (abort & (halo_half == event_half)) begin
          halo_end <= 1'b0;
        end
      end
    end
  end

  // Halo write j covers buffer word halo_word[j]. The low writes come first
  // and go to tile k+1, the high writes to tile k-1.
  for (genvar j = 0; j < HALO_WRITES; j++) begin : g_halo_write
    localparam int WORD = (j < LOW_WORDS) ? LOW_FIRST_WORD + j : HIGH_FIRST_WORD + j - LOW_WORDS;
    localparam int FIRST_SLOT = (j < LOW_WORDS) ? 0 : HALO_LOW;
    localparam int END_SLOT = (j < LOW_WORDS) ? HALO_LOW : HALO;

    assign halo_word[j] = 4'(WORD);

    for (genvar slot = 0; slot < 6; slot++) begin : g_slot
      localparam int H = 6 * WORD + slot - CORE;
      if (H >= FIRST_SLOT && H < END_SLOT) begin : g_tower
        assign halo_data[j][10*slot +: 10] = collected[H];
        assign halo_mask[j][slot] = 1'b1;
      end else begin : g_empty
        assign halo_data[j][10*slot +: 10] = '0;
        assign halo_mask[j][slot] = 1'b0;
      end
    end
  end

  // FILL BUS
  // Halo writes go ahead of the core words, which wait in S2. The tile of
  // the next request is kept in a register of its own and the wide select
  // uses a copy of halo_active, so that the bus arbitration, which every
  // stage of side B waits for, starts from flops.
  assign request = halo_active | (s2_valid & ~halo_wait);
  assign take = request & grant;

  always_ff @(posedge clk_core) begin
    request_tile <= halo_active_next ? halo_tile_next : (s1_emit ? s1_plan.octant : s2_tile);
  end

  always_comb begin
    if (halo_select) begin
      request_half = halo_half;
      request_word = halo_word[halo_index];
      request_mask = halo_mask[halo_index];
      request_data = halo_data[halo_index];
      request_end = halo_end & (halo_index == LAST_HALO_WRITE);
    end else begin
      request_half = s2_half;
      request_word = s2_word;
      request_mask = s2_last ? LAST_CORE_MASK : 6'b111111;
      request_data = s2_data;
      request_end = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      fill_valid <= '0;
      written <= 1'b0;
    end else begin
      fill_valid <= take ? OCTANTS'(1) << request_tile : '0;
      written <= take & request_end;
    end
  end

  fjf_clock_gate u_gate_fill (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_addr <= {request_half, SIDE, request_word};
    fill_mask <= request_mask;
    fill_data <= request_data;
  end

  assign written_half = fill_addr[5];

endmodule

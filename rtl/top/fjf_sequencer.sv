// List sequencer: event schedule, list SRAM reads and the broadcast launch stage.
module fjf_sequencer
  import fjf_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          core_rst_n,
  input  logic                          port_rst_n,        // first reset stage, one edge ahead of core_rst_n

  // FEEDERS
  input  logic [1:0]                    half_complete,
  input  logic [15:0]                   half_event0,
  input  logic [15:0]                   half_event1,
  output logic [1:0]                    half_release,

  // BROADCAST LAUNCH (L2)
  output logic                          list_valid,
  output logic                          list_pass,
  output logic [INDEX_BITS-1:0]         list_seed,
  output logic                          list_core,
  output logic [GATHER*INDEX_BITS-1:0]  list_index,
  output logic [COMPARE-1:0]            list_tie,
  output logic                          load_valid,
  output logic                          load_half,
  output logic                          load_side,
  output logic [SUM_BITS-1:0]           threshold,
  output logic                          meta_side,
  output logic [15:0]                   meta_event,
  output logic                          meta_last,

  // CONTROL
  input  logic                          stall,
  input  logic                          run,
  input  logic [SUM_BITS-1:0]           threshold_config,
  input  logic [INDEX_BITS-1:0]         row_count_config,
  output logic                          idle,

  // LIST WINDOW
  input  logic                          window_request,
  input  logic                          window_write,
  input  logic [1:0]                    window_select,
  input  logic [6:0]                    window_row,
  input  logic [63:0]                   window_write_data,
  output logic                          window_done,
  output logic                          window_error,
  output logic [63:0]                   window_read_data
);

  // LIST ROW LAYOUT
  localparam int GATHER_BITS = GATHER * INDEX_BITS;
  localparam int COMPARE_LSB = GATHER_BITS;
  localparam int COMPARE_BITS = COMPARE * INDEX_BITS;
  localparam int TIE_LSB = COMPARE_LSB + COMPARE_BITS;
  localparam int CORE_BIT = TIE_LSB + COMPARE;

  // SCHEDULE
  // The tile writes the bank for the last time at most WORDS + 3 cycles after
  // the load word leaves L3, and a row needs four edges from L0 to the L4
  // gather. A pass-1 row may therefore enter L0 once at most four cycles of the
  // load remain.
  localparam int LOAD_CYCLES = WORDS + 3;
  localparam int L0_TO_L4 = 4;
  localparam int WAIT_BITS = $clog2(LOAD_CYCLES + 1);

  typedef enum logic [1:0] {
    WAIT,
    PASS,
    GAP
  } phase_t;

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_ACCESS,
    WINDOW_CAPTURE,
    WINDOW_HOLD
  } window_state_t;

  logic advance;

  assign advance = !stall;

  // ISSUE STATE
  phase_t                phase;
  logic                  pass;              // 0 gather pass, 1 compare pass
  logic                  side;              // side being scheduled
  logic [INDEX_BITS-1:0] next_row;
  logic                  gap_second;
  logic [INDEX_BITS-1:0] last_row;          // row count of the event less one
  logic [SUM_BITS-1:0]   event_threshold;
  logic [15:0]           event_number;
  logic                  event_half;

  // L0 ROW ADDRESS
  logic                  l0_valid;
  logic [INDEX_BITS-1:0] l0_row;
  logic                  l0_pass;
  logic                  l0_side;
  logic                  l0_start;
  logic                  l0_last;

  // L1 SRAM READ AND SKID
  logic                  l1_valid;
  logic [INDEX_BITS-1:0] l1_row;
  logic                  l1_pass;
  logic                  l1_side;
  logic                  l1_start;
  logic                  l1_last;
  logic                  read_done;         // read data on the SRAM outputs
  logic                  skid_full;
  logic [LIST_BITS-1:0]  skid;
  logic [LIST_BITS-1:0]  l1_data;

  // BANK LOAD TRACKING
  logic                  l3_load;           // load word in the tiles' L3
  logic                  l3_half;
  logic                  l3_side;
  logic                  bank_loaded;
  logic                  bank_half;
  logic                  bank_side;
  logic [WAIT_BITS-1:0]  load_wait;
  logic                  bank_free;
  logic                  next_load_half;

  // LIST SRAMS
  logic [63:0]           rdata0;
  logic [63:0]           rdata1;
  logic [63:0]           rdata2;
  logic [LIST_BITS-1:0]  list_rdata;
  logic [2:0]            sram_read;
  logic [2:0]            sram_write;
  logic [6:0]            sram_addr;
  logic                  list_read;

  // LIST WINDOW
  window_state_t         window_state;
  logic                  window_armed;      // request seen low since reset
  logic                  window_access;
  logic                  window_busy;
  logic                  window_reject;
  logic [2:0]            window_hit;
  logic [63:0]           window_rdata;

  // ISSUE DECISIONS
  logic bank_ready;
  logic issue;
  logic event_start;
  logic issue_end;
  logic load_start;
  logic load_a;
  logic load_b;
  logic compare_start_a;
  logic compare_start_b;

  assign bank_ready = bank_loaded && load_wait <= WAIT_BITS'(L0_TO_L4);
  assign window_busy = window_state == WINDOW_ACCESS || window_state == WINDOW_CAPTURE;
  assign issue = advance && (phase == PASS || (phase == WAIT && bank_ready && !window_busy));
  assign event_start = issue && phase == WAIT && !side;

  always_comb begin
    if (event_start) begin
      issue_end = row_count_config == 7'd1;
    end else begin
      issue_end = next_row == last_row;
    end
  end

  // EVENT SCHEDULE
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      phase <= WAIT;
      pass <= 1'b0;
      side <= 1'b0;
      next_row <= '0;
      gap_second <= 1'b0;
    end else if (advance) begin
      if (issue) begin
        if (!issue_end) begin
          next_row <= next_row + 7'd1;
          phase <= PASS;
        end else if (!pass) begin
          next_row <= '0;
          phase <= GAP;
          gap_second <= 1'b0;
        end else begin
          next_row <= '0;
          phase <= WAIT;
          pass <= 1'b0;
          side <= !side;
        end
      end

      if (phase == GAP) begin
        gap_second <= 1'b1;
        if (gap_second) begin
          phase <= PASS;
          pass <= 1'b1;
        end
      end
    end
  end

  // EVENT PARAMETERS
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      event_half <= 1'b0;
    end else if (event_start) begin
      event_half <= bank_half;
    end
  end

  always_ff @(posedge clk_core) begin
    if (event_start) begin
      last_row <= row_count_config - 7'd1;
      event_threshold <= threshold_config;
      event_number <= bank_half ? half_event1 : half_event0;
    end
  end

  // L0
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      l0_valid <= 1'b0;
    end else if (advance) begin
      l0_valid <= issue;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      l0_row <= next_row;
      l0_pass <= pass;
      l0_side <= side;
      l0_start <= next_row == '0;
      l0_last <= pass && side && issue_end;
    end
  end

  // L1
  assign list_read = advance && l0_valid;
  assign list_rdata = {rdata2[LIST_BITS-128-1:0], rdata1, rdata0};

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      l1_valid <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_done <= list_read;
      if (advance) begin
        l1_valid <= l0_valid;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (list_read) begin
      l1_row <= l0_row;
      l1_pass <= l0_pass;
      l1_side <= l0_side;
      l1_start <= l0_start;
      l1_last <= l0_last;
    end
  end

  // The skid buffer has one entry. L0 to L2 are held on the same edge, so a
  // stall can catch only the word read on the edge before, which is then on
  // the SRAM outputs. No read is issued while the entry is full.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      skid_full <= 1'b0;
    end else if (advance) begin
      skid_full <= 1'b0;
    end else if (read_done) begin
      skid_full <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_done && stall) begin
      skid <= list_rdata;
    end
  end

  assign l1_data = skid_full ? skid : list_rdata;

  // BANK LOADS
  // Pass 2 does not read the tower bank, so a load rides with the first
  // compare row: side B with that of side A, and the next event's side A with
  // that of side B, or later if its half is not yet complete.
  assign compare_start_a = l1_valid && l1_pass && l1_start && !l1_side;
  assign compare_start_b = l1_valid && l1_pass && l1_start && l1_side;
  assign load_b = compare_start_a;
  assign load_a = (bank_free || compare_start_b) && half_complete[next_load_half];
  assign load_start = advance && l3_load;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      bank_free <= 1'b1;
      next_load_half <= 1'b0;
      l3_load <= 1'b0;
      l3_half <= 1'b0;
      l3_side <= 1'b0;
    end else if (advance) begin
      if (load_a) begin
        bank_free <= 1'b0;
        next_load_half <= !next_load_half;
      end else if (compare_start_b) begin
        bank_free <= 1'b1;
      end
      l3_load <= load_valid;
      l3_half <= load_half;
      l3_side <= load_side;
    end
  end

  // Load timing runs on every edge, as does the tiles' own load counter.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      bank_loaded <= 1'b0;
      bank_half <= 1'b0;
      bank_side <= 1'b0;
      load_wait <= '0;
      half_release <= '0;
    end else begin
      if (load_start) begin
        bank_loaded <= 1'b1;
        bank_half <= l3_half;
        bank_side <= l3_side;
        load_wait <= WAIT_BITS'(LOAD_CYCLES);
      end else begin
        if (issue && phase == WAIT) begin
          bank_loaded <= 1'b0;
        end
        if (load_wait != '0) begin
          load_wait <= load_wait - 1'b1;
        end
      end

      half_release <= '0;
      if (load_wait == WAIT_BITS'(1) && bank_side) begin
        half_release[bank_half] <= 1'b1;
      end
    end
  end

  // L2 BROADCAST LAUNCH
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      list_valid <= 1'b0;
      list_pass <= 1'b0;
      load_valid <= 1'b0;
      load_half <= 1'b0;
      load_side <= 1'b0;
      meta_side <= 1'b0;
      meta_last <= 1'b0;
      threshold <= '0;
      meta_event <= '0;
    end else if (advance) begin
      list_valid <= l1_valid;
      load_valid <= load_a || load_b;
      if (load_a) begin
        load_half <= next_load_half;
        load_side <= 1'b0;
      end else if (load_b) begin
        load_half <= event_half;
        load_side <= 1'b1;
      end
      if (l1_valid) begin
        list_pass <= l1_pass;
        meta_side <= l1_side;
        meta_last <= l1_last;
      end
      if (l1_valid && l1_start && !l1_pass && !l1_side) begin
        threshold <= event_threshold;
        meta_event <= event_number;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance && l1_valid) begin
      list_seed <= l1_row;
      list_core <= l1_data[CORE_BIT];
      list_tie <= l1_data[TIE_LSB +: COMPARE];
      if (l1_pass) begin
        list_index <= {{(GATHER - COMPARE){EMPTY}}, l1_data[COMPARE_LSB +: COMPARE_BITS]};
      end else begin
        list_index <= l1_data[GATHER_BITS-1:0];
      end
    end
  end

  // IDLE
  assign idle = phase == WAIT && !side && !l0_valid && !l1_valid && !list_valid && !load_valid
              && !l3_load && !bank_loaded && load_wait == '0 && half_release == '0;

  // LIST WINDOW
  assign window_reject = run || !idle || !window_armed || window_select == 2'd3 || !port_rst_n;
  assign window_access = window_state == WINDOW_ACCESS;

  // A request that is still high when the core leaves reset was raised before
  // or during the reset, so it is refused rather than served.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      window_armed <= 1'b0;
    end else if (!window_request) begin
      window_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      window_state <= WINDOW_IDLE;
      window_done <= 1'b0;
      window_error <= 1'b0;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (window_request) begin
            if (window_reject) begin
              window_error <= 1'b1;
              window_state <= WINDOW_HOLD;
            end else begin
              window_state <= WINDOW_ACCESS;
            end
          end
        end
        // An access that meets the first reset stage is refused and leaves
        // the SRAM alone. One that went ahead an edge earlier keeps done up
        // until at least one clk_cfg edge has seen it, since the sequencer
        // takes the reset only two edges after that stage.
        WINDOW_ACCESS: begin
          if (!port_rst_n) begin
            window_error <= 1'b1;
            window_state <= WINDOW_HOLD;
          end else if (window_write) begin
            window_done <= 1'b1;
            window_state <= WINDOW_HOLD;
          end else begin
            window_state <= WINDOW_CAPTURE;
          end
        end
        WINDOW_CAPTURE: begin
          window_done <= 1'b1;
          window_state <= WINDOW_HOLD;
        end
        default: begin
          if (!window_request) begin
            window_done <= 1'b0;
            window_error <= 1'b0;
            window_state <= WINDOW_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    case (window_select)
      2'd0:    window_rdata = rdata0;
      2'd1:    window_rdata = rdata1;
      default: window_rdata = rdata2;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (window_state == WINDOW_CAPTURE) begin
      window_read_data <= window_rdata;
    end
  end

  // LIST SRAMS
  assign window_hit[0] = window_access && window_select == 2'd0;
  assign window_hit[1] = window_access && window_select == 2'd1;
  assign window_hit[2] = window_access && window_select == 2'd2;
  assign sram_read = {3{list_read}} | (window_hit & {3{!window_write}});
  assign sram_write = window_hit & {3{window_write & port_rst_n}};
  assign sram_addr = window_access ? window_row : l0_row;

  fjf_sram_128x64 u_list0 (
    .clk   (clk_core),
    .read  (sram_read[0]),
    .write (sram_write[0]),
    .addr  (sram_addr),
    .wdata (window_write_data),
    .rdata (rdata0)
  );

  fjf_sram_128x64 u_list1 (
    .clk   (clk_core),
    .read  (sram_read[1]),
    .write (sram_write[1]),
    .addr  (sram_addr),
    .wdata (window_write_data),
    .rdata (rdata1)
  );

  fjf_sram_128x64 u_list2 (
    .clk   (clk_core),
    .read  (sram_read[2]),
    .write (sram_write[2]),
    .addr  (sram_addr),
    .wdata (window_write_data),
    .rdata (rdata2)
  );

  // ASSERTIONS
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

  held_on_stall: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    checks_armed && stall |=> $stable({phase, pass, side, next_row, gap_second, l0_valid, l0_row, l1_valid, l1_row,
                                       list_valid, list_pass, list_seed, list_index, list_tie, list_core,
                                       load_valid, load_half, load_side, threshold, meta_side, meta_event,
                                       meta_last, l3_load}));

  read_before_capture: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    checks_armed && l1_valid && !skid_full |-> $past(sram_read == 3'b111));

  read_before_skid: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    checks_armed && read_done && stall |-> $past(sram_read == 3'b111));

  read_before_window_capture: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    checks_armed && window_state == WINDOW_CAPTURE |-> $past(sram_read[window_select]));

  l0_to_l1: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    checks_armed && advance && l0_valid |=> l1_valid && l1_row == $past(l0_row));

  l1_to_l2: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    checks_armed && advance && l1_valid |=> list_valid && list_seed == $past(l1_row));

  window_apart: assert property (@(posedge clk_core)
    checks_armed && core_rst_n |-> !(list_read && window_access));

  one_load_at_a_time: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    checks_armed && load_start |-> !bank_loaded && load_wait == '0);

  one_load_word: assert property (@(posedge clk_core)
    checks_armed && core_rst_n |-> !(load_a && load_b));

  loaded_side_matches: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    checks_armed && issue && phase == WAIT |-> bank_side == side && (side ? bank_half == event_half : 1'b1));

  row_count_in_range: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    checks_armed && event_start |-> row_count_config >= 7'd1 && row_count_config <= 7'(ENTRIES));

endmodule

`timescale 1ns / 1ps

module fjf_tile_tb;
  import fjf_pkg::*;

  localparam int MAX_SLOTS = 2048;
  localparam int SEED_SLOTS = 6;
  localparam int LOAD_SLOTS = WORDS + 4;      // a load word to the first pass-1 word, as the sequencer spaces them
  localparam int STALL_PERCENT = 12;
  localparam int GARBAGE_PERCENT = 10;        // empty slots between list words
  localparam int WATCHDOG_CYCLES = 20000;

  // DUT PORTS
  logic                            clk_core;
  logic                            core_rst_n;
  logic                            stall;
  logic                            fill_a_valid;
  logic [5:0]                      fill_a_addr;
  logic [5:0]                      fill_a_mask;
  logic [6*TOWER_BITS-1:0]         fill_a_data;
  logic                            fill_b_valid;
  logic [5:0]                      fill_b_addr;
  logic [5:0]                      fill_b_mask;
  logic [6*TOWER_BITS-1:0]         fill_b_data;
  logic                            load_valid;
  logic                            load_half;
  logic                            load_side;
  logic                            list_valid;
  logic                            list_pass;
  logic [INDEX_BITS-1:0]           list_seed;
  logic                            list_core;
  logic [GATHER*INDEX_BITS-1:0]    list_index;
  logic [COMPARE-1:0]              list_tie;
  logic [SUM_BITS-1:0]             threshold;
  logic                            result_valid;
  logic                            result_pass;
  logic [INDEX_BITS-1:0]           result_seed;
  logic                            result_flag;
  logic [SUM_BITS-1:0]             result_sum;
  logic                            result_candidate;
  logic                            scan_en;
  logic [1:0]                      scan_in;
  logic [1:0]                      scan_out;

  fjf_tile dut (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .stall            (stall),
    .fill_a_valid     (fill_a_valid),
    .fill_a_addr      (fill_a_addr),
    .fill_a_mask      (fill_a_mask),
    .fill_a_data      (fill_a_data),
    .fill_b_valid     (fill_b_valid),
    .fill_b_addr      (fill_b_addr),
    .fill_b_mask      (fill_b_mask),
    .fill_b_data      (fill_b_data),
    .load_valid       (load_valid),
    .load_half        (load_half),
    .load_side        (load_side),
    .list_valid       (list_valid),
    .list_pass        (list_pass),
    .list_seed        (list_seed),
    .list_core        (list_core),
    .list_index       (list_index),
    .list_tie         (list_tie),
    .threshold        (threshold),
    .result_valid     (result_valid),
    .result_pass      (result_pass),
    .result_seed      (result_seed),
    .result_flag      (result_flag),
    .result_sum       (result_sum),
    .result_candidate (result_candidate),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CLOCK
  // Inputs change on the falling edge. The monitor samples 1 ps before each
  // rising edge, so it sees what that edge takes.
  event sample;
  int   cycle = 0;

  initial begin
    clk_core = 1'b0;
    forever begin
      #0.499;
      -> sample;
      #0.001;
      clk_core = 1'b1;
      cycle++;
      #0.5;
      clk_core = 1'b0;
    end
  end

  int errors = 0;
  int results = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // TOWER BUFFER IMAGE
  logic [TOWER_BITS-1:0] image [2][2][ENTRIES];   // half, side, bank entry

  function automatic logic [TOWER_BITS-1:0] random_tower();
    automatic int draw = $urandom_range(99);
    if (draw < 5)
      return TOWER_SATURATED;
    if (draw < 30)
      return '0;
    return TOWER_BITS'($urandom_range(220));
  endfunction

  // LISTS AND EXPECTED SUMS OF ONE SIDE
  typedef struct {
    logic [GATHER-1:0][INDEX_BITS-1:0]  gather;
    logic [COMPARE-1:0][INDEX_BITS-1:0] compare;
    logic [COMPARE-1:0]                 tie;
    logic                               core;
  } row_t;

  typedef struct {
    logic                  pass;
    logic [INDEX_BITS-1:0] seed;
    logic                  flag;
    logic [SUM_BITS-1:0]   sum;
    logic                  candidate;
  } result_t;

  row_t                rows [ENTRIES];
  logic [SUM_BITS-1:0] seed_sums [ENTRIES];
  logic                seed_flags [ENTRIES];
  logic [SUM_BITS-1:0] ring_sums [ENTRIES];
  logic                ring_flags [ENTRIES];
  result_t             compare_results [ENTRIES];

  function automatic bit is_empty(logic [INDEX_BITS-1:0] index);
    return index >= INDEX_BITS'(ENTRIES);
  endfunction

  function automatic logic [INDEX_BITS-1:0] empty_index();
    return $urandom_range(3) == 0 ? INDEX_BITS'($urandom_range(EMPTY - 1, ENTRIES)) : EMPTY;
  endfunction

  // Gather slot 0 is the seed. A few rows take the seed slots of a compare
  // neighbour in another order, so that their sums tie.
  task automatic make_lists(int row_count);
    for (int row = 0; row < row_count; row++) begin
      rows[row].gather[0] = INDEX_BITS'(row);
      for (int slot = 1; slot < GATHER; slot++)
        rows[row].gather[slot] = $urandom_range(4) == 0 ? empty_index() : INDEX_BITS'($urandom_range(ENTRIES - 1));
      for (int slot = 0; slot < COMPARE; slot++) begin
        automatic int other = $urandom_range(row_count - 1);
        rows[row].compare[slot] = (other == row || $urandom_range(4) == 0) ? empty_index() : INDEX_BITS'(other);
        rows[row].tie[slot] = 1'($urandom_range(1));
      end
      rows[row].core = $urandom_range(3) != 0;
    end
    for (int row = 1; row < row_count; row++) begin
      automatic int other = $urandom_range(row - 1);
      if ($urandom_range(6) == 0) begin
        for (int slot = 0; slot < SEED_SLOTS; slot++)
          rows[row].gather[slot] = rows[other].gather[SEED_SLOTS - 1 - slot];
        rows[row].compare[0] = INDEX_BITS'(other);
      end
    end
  endtask

  task automatic expect_side(int half, int side, int row_count, logic [SUM_BITS-1:0] side_threshold);
    for (int row = 0; row < row_count; row++) begin
      automatic int seed_total = 0;
      automatic int ring_total = 0;
      seed_flags[row] = 1'b0;
      ring_flags[row] = 1'b0;
      for (int slot = 0; slot < GATHER; slot++) begin
        automatic logic [INDEX_BITS-1:0] index = rows[row].gather[slot];
        if (!is_empty(index)) begin
          if (slot < SEED_SLOTS) begin
            seed_total += image[half][side][index];
            seed_flags[row] |= image[half][side][index] == TOWER_SATURATED;
          end else begin
            ring_total += image[half][side][index];
            ring_flags[row] |= image[half][side][index] == TOWER_SATURATED;
          end
        end
      end
      seed_sums[row] = SUM_BITS'(seed_total);
      ring_sums[row] = SUM_BITS'(ring_total);
    end
    for (int row = 0; row < row_count; row++) begin
      automatic bit candidate = rows[row].core && seed_sums[row] >= side_threshold;
      for (int slot = 0; slot < COMPARE; slot++) begin
        automatic logic [INDEX_BITS-1:0] other = rows[row].compare[slot];
        if (!is_empty(other)) begin
          if (rows[row].tie[slot] ? seed_sums[row] <= seed_sums[other] : seed_sums[row] < seed_sums[other])
            candidate = 0;
        end
      end
      compare_results[row] = '{1'b1, INDEX_BITS'(row), seed_flags[row], seed_sums[row], candidate};
    end
  endtask

  // SLOTS
  // One slot is what the inputs hold for one edge at which the stall is low.
  // Fields of an absent list word or load word are filled with random values.
  typedef struct {
    logic                         list_valid;
    logic                         list_pass;
    logic [INDEX_BITS-1:0]        list_seed;
    logic                         list_core;
    logic [GATHER*INDEX_BITS-1:0] list_index;
    logic [COMPARE-1:0]           list_tie;
    logic [SUM_BITS-1:0]          threshold;
    logic                         load_valid;
    logic                         load_half;
    logic                         load_side;
    result_t                      expected;
  } slot_t;

  slot_t slots [MAX_SLOTS];
  int    slot_count = 0;

  function automatic slot_t empty_slot(int row_count);
    slot_t slot;
    slot.list_valid = 1'b0;
    slot.list_pass = 1'($urandom_range(1));
    slot.list_seed = INDEX_BITS'($urandom_range(row_count - 1));
    slot.list_core = 1'($urandom_range(1));
    for (int slot_index = 0; slot_index < GATHER; slot_index++)
      slot.list_index[INDEX_BITS*slot_index +: INDEX_BITS] = INDEX_BITS'($urandom_range(ENTRIES - 1));
    slot.list_tie = COMPARE'($urandom);
    slot.threshold = SUM_BITS'($urandom);
    slot.load_valid = 1'b0;
    slot.load_half = 1'($urandom_range(1));
    slot.load_side = 1'($urandom_range(1));
    slot.expected = '{default: '0};
    return slot;
  endfunction

  task automatic add_slot(slot_t slot);
    if (slot_count >= MAX_SLOTS)
      $fatal(1, "slot table full");
    slots[slot_count++] = slot;
  endtask

  // The half and side of a load stay on the pins only for the load word's own
  // slot. The next slots carry the other half and side.
  task automatic add_load(int half, int side, int row_count);
    slot_t slot = empty_slot(row_count);
    slot.load_valid = 1'b1;
    slot.load_half = 1'(half);
    slot.load_side = 1'(side);
    add_slot(slot);
  endtask

  task automatic add_empty(int count, int row_count, int half, int side);
    for (int index = 0; index < count; index++) begin
      slot_t slot = empty_slot(row_count);
      if (index < 4) begin
        slot.load_half = 1'(!half);
        slot.load_side = 1'(!side);
      end
      add_slot(slot);
    end
  endtask

  function automatic slot_t list_slot(int row, bit pass, int row_count, logic [SUM_BITS-1:0] side_threshold);
    slot_t slot = empty_slot(row_count);
    slot.list_valid = 1'b1;
    slot.list_pass = pass;
    slot.list_seed = INDEX_BITS'(row);
    slot.list_core = rows[row].core;
    slot.list_tie = rows[row].tie;
    slot.threshold = side_threshold;
    if (pass) begin
      for (int index = 0; index < GATHER; index++)
        slot.list_index[INDEX_BITS*index +: INDEX_BITS] = index < COMPARE ? rows[row].compare[index] : EMPTY;
      slot.expected = compare_results[row];
    end else begin
      for (int index = 0; index < GATHER; index++)
        slot.list_index[INDEX_BITS*index +: INDEX_BITS] = rows[row].gather[index];
      slot.expected = '{1'b0, INDEX_BITS'(row), ring_flags[row], ring_sums[row], 1'b0};
    end
    return slot;
  endfunction

  // Pass 1, the drain, and pass 2 of one side. The next side's load word rides
  // with the first pass-2 word, and pass 1 of that side waits for its load.
  task automatic add_side(int half, int side, int row_count, logic [SUM_BITS-1:0] side_threshold,
                          int next_half, int next_side);
    int load_slot;
    make_lists(row_count);
    expect_side(half, side, row_count, side_threshold);
    for (int row = 0; row < row_count; row++) begin
      add_slot(list_slot(row, 0, row_count, side_threshold));
      if ($urandom_range(99) < GARBAGE_PERCENT)
        add_empty(1, row_count, half, side);
    end
    add_empty(2 + $urandom_range(1), row_count, half, side);
    load_slot = slot_count;
    for (int row = 0; row < row_count; row++) begin
      slot_t slot = list_slot(row, 1, row_count, side_threshold);
      if (row == 0 && next_half >= 0) begin
        slot.load_valid = 1'b1;
        slot.load_half = 1'(next_half);
        slot.load_side = 1'(next_side);
      end
      add_slot(slot);
      if ($urandom_range(99) < GARBAGE_PERCENT)
        add_empty(1, row_count, next_half, next_side);
    end
    if (next_half >= 0 && slot_count - load_slot < LOAD_SLOTS)
      add_empty(LOAD_SLOTS - (slot_count - load_slot), row_count, next_half, next_side);
  endtask

  // DRIVER
  typedef enum { STALL_RANDOM, STALL_HIGH, STALL_LOW } stall_mode_t;
  stall_mode_t stall_mode = STALL_LOW;
  result_t     expected_queue [$];
  bit          checking = 0;
  bit          stall_taken_low;

  task automatic drive(slot_t slot);
    list_valid = slot.list_valid;
    list_pass = slot.list_pass;
    list_seed = slot.list_seed;
    list_core = slot.list_core;
    list_index = slot.list_index;
    list_tie = slot.list_tie;
    threshold = slot.threshold;
    load_valid = slot.load_valid;
    load_half = slot.load_half;
    load_side = slot.load_side;
  endtask

  // The stall changes on the falling edge like every input, and a slot moves
  // on when the rising edge took it.
  task automatic play(int first, int last);
    for (int index = first; index < last; index++) begin
      drive(slots[index]);
      forever begin
        @(negedge clk_core);
        if (stall_taken_low)
          break;
      end
      if (slots[index].list_valid)
        expected_queue.push_back(slots[index].expected);
      drive(empty_slot(2));
    end
  endtask

  always @(sample) begin
    stall_taken_low = stall === 1'b0;
  end

  always @(negedge clk_core) begin
    case (stall_mode)
      STALL_RANDOM: stall = $urandom_range(99) < STALL_PERCENT;
      STALL_HIGH: stall = 1'b1;
      default: stall = 1'b0;
    endcase
  end

  // MONITOR
  // A result is taken at every rising edge with the stall low, as the top's
  // result stage takes it.
  always @(sample) begin
    if (checking) begin
      if ($isunknown(result_valid)) begin
        fail("result_valid unknown");
      end else if (result_valid && stall === 1'b0) begin
        if (expected_queue.size() == 0) begin
          fail($sformatf("unexpected result: pass %0d seed %0d sum %0d", result_pass, result_seed, result_sum));
        end else begin
          automatic result_t expected = expected_queue.pop_front();
          results++;
          if (result_pass !== expected.pass || result_seed !== expected.seed || result_flag !== expected.flag
              || result_sum !== expected.sum || result_candidate !== expected.candidate)
            fail($sformatf("result pass %0d seed %0d flag %0d sum %0d candidate %0d, expected %0d %0d %0d %0d %0d",
                           result_pass, result_seed, result_flag, result_sum, result_candidate, expected.pass,
                           expected.seed, expected.flag, expected.sum, expected.candidate));
        end
      end else if (result_valid && expected_queue.size() == 0) begin
        fail("result_valid high with no list word in the pipeline");
      end
    end
  end

  // BUFFER FILL
  // Bus A writes half 0 and bus B half 1, one bus a cycle.
  task automatic fill_buffer();
    for (int half = 0; half < 2; half++)
      for (int side = 0; side < 2; side++)
        for (int entry = 0; entry < ENTRIES; entry++)
          image[half][side][entry] = random_tower();
    for (int half = 0; half < 2; half++) begin
      for (int side = 0; side < 2; side++) begin
        for (int word = 0; word < WORDS; word++) begin
          logic [6*TOWER_BITS-1:0] data;
          for (int slot = 0; slot < 6; slot++)
            data[TOWER_BITS*slot +: TOWER_BITS] = image[half][side][6 * word + slot];
          if (half == 0) begin
            fill_a_valid = 1'b1;
            fill_a_addr = {1'(half), 1'(side), 4'(word)};
            fill_a_mask = 6'h3f;
            fill_a_data = data;
          end else begin
            fill_b_valid = 1'b1;
            fill_b_addr = {1'(half), 1'(side), 4'(word)};
            fill_b_mask = 6'h3f;
            fill_b_data = data;
          end
          @(negedge clk_core);
          fill_a_valid = 1'b0;
          fill_b_valid = 1'b0;
        end
      end
    end
    repeat (2) @(negedge clk_core);
  endtask

  // RESET
  task automatic reset_tile(int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    core_rst_n = 1'b1;
  endtask

  // MAIN
  initial begin
    int mark;
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 11;
    void'($urandom(seed));
    core_rst_n = 1'b0;
    stall = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fill_a_valid = 1'b0;
    fill_a_addr = '0;
    fill_a_mask = '0;
    fill_a_data = '0;
    fill_b_valid = 1'b0;
    fill_b_addr = '0;
    fill_b_mask = '0;
    fill_b_data = '0;
    drive(empty_slot(2));

    repeat (3) @(negedge clk_core);
    core_rst_n = 1'b1;
    repeat (3) @(negedge clk_core);
    checking = 1;
    fill_buffer();

    // Four sides back to back, row counts below and above the load time
    add_load(0, 0, 30);
    add_empty(LOAD_SLOTS - 1, 30, 0, 0);
    add_side(0, 0, 30, 13'd420, 0, 1);
    add_side(0, 1, 17, 13'd300, 1, 0);
    add_side(1, 0, ENTRIES, 13'd380, 1, 1);
    mark = slot_count;
    add_side(1, 1, 40, 13'd350, -1, -1);
    stall_mode = STALL_RANDOM;
    play(0, mark + 12);

    // A core reset of minimum length with the stall held high throughout and
    // list words in every stage. The reset must empty the pipeline.
    stall_mode = STALL_HIGH;
    @(negedge clk_core);
    drive(empty_slot(40));
    checking = 0;
    expected_queue.delete();
    reset_tile(2);
    repeat (2) @(negedge clk_core);
    checking = 1;
    repeat (4) @(negedge clk_core);
    stall_mode = STALL_LOW;
    repeat (12) @(negedge clk_core);
    if (expected_queue.size() != 0)
      fail("results still expected after the reset");

    // The tile runs again from a load after the reset
    slot_count = 0;
    add_load(0, 0, 25);
    add_empty(LOAD_SLOTS - 1, 25, 0, 0);
    add_side(0, 0, 25, 13'd400, 1, 1);
    add_side(1, 1, 1, 13'd100, -1, -1);
    stall_mode = STALL_RANDOM;
    play(0, slot_count);
    stall_mode = STALL_LOW;
    repeat (8) @(negedge clk_core);
    if (expected_queue.size() != 0)
      fail($sformatf("%0d results never came", expected_queue.size()));

    $display("fjf_tile: %0d results checked, %0d cycles, %0d errors", results, cycle, errors);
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

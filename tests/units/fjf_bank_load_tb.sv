`timescale 1ns / 1ps

module fjf_bank_load_tb;
  import fjf_pkg::*;

  localparam int LOAD_SLOTS = WORDS + 4;      // a load word to the first pass-1 word, as the sequencer spaces them
  localparam int STALL_PERCENT = 20;
  localparam int PROBE_SLOT = 6;              // first ring-sum slot
  localparam int WATCHDOG_CYCLES = 40000;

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
  // Inputs change on the falling edge. The monitors sample 1 ps before each
  // rising edge, so they see what that edge takes.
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
  int reads = 0;
  int loads = 0;
  int held_loads = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // TOWER BUFFER IMAGE
  logic [TOWER_BITS-1:0] image [2][2][ENTRIES];   // half, side, bank entry

  task automatic fill_buffer();
    for (int half = 0; half < 2; half++)
      for (int side = 0; side < 2; side++)
        for (int entry = 0; entry < ENTRIES; entry++)
          image[half][side][entry] = TOWER_BITS'($urandom_range(1023));
    for (int half = 0; half < 2; half++) begin
      for (int side = 0; side < 2; side++) begin
        for (int word = 0; word < WORDS; word++) begin
          logic [6*TOWER_BITS-1:0] data;
          for (int slot = 0; slot < 6; slot++)
            data[TOWER_BITS*slot +: TOWER_BITS] = 6 * word + slot < ENTRIES ? image[half][side][6 * word + slot] : '0;
          fill_a_valid = 1'b1;
          fill_a_addr = {1'(half), 1'(side), 4'(word)};
          fill_a_mask = 6'h3f;
          fill_a_data = data;
          @(negedge clk_core);
          fill_a_valid = 1'b0;
        end
      end
    end
    repeat (2) @(negedge clk_core);
  endtask

  // LIST AND LOAD FIELDS
  // Fields of an absent list word or load word carry random values.
  task automatic drive_empty();
    list_valid = 1'b0;
    list_pass = 1'($urandom_range(1));
    list_seed = INDEX_BITS'($urandom_range(ENTRIES - 1));
    list_core = 1'($urandom_range(1));
    for (int slot = 0; slot < GATHER; slot++)
      list_index[INDEX_BITS*slot +: INDEX_BITS] = INDEX_BITS'($urandom_range(ENTRIES - 1));
    list_tie = COMPARE'($urandom);
    threshold = SUM_BITS'($urandom);
    load_valid = 1'b0;
    load_half = 1'($urandom_range(1));
    load_side = 1'($urandom_range(1));
  endtask

  // Pass-1 word whose ring sum is the tower of one bank entry
  task automatic drive_probe(int entry);
    drive_empty();
    list_valid = 1'b1;
    list_pass = 1'b0;
    list_seed = INDEX_BITS'(entry);
    for (int slot = 0; slot < GATHER; slot++)
      list_index[INDEX_BITS*slot +: INDEX_BITS] = slot == PROBE_SLOT ? INDEX_BITS'(entry) : EMPTY;
  endtask

  // STALL
  // The stall changes on the falling edge. Once a load word is in L3 it is
  // held high for the edges that the load asks for, otherwise it is random or
  // low.
  bit stall_random = 0;
  int stall_hold = 0;
  bit stall_taken_low;
  bit l3_load;

  always @(negedge clk_core) begin
    if (stall_hold > 0 && l3_load) begin
      stall = 1'b1;
      stall_hold--;
    end else begin
      stall = stall_random && $urandom_range(99) < STALL_PERCENT;
    end
  end

  always @(sample) begin
    stall_taken_low = stall === 1'b0;
  end

  // Holds the current fields until an edge with the stall low takes them
  task automatic wait_taken();
    forever begin
      @(negedge clk_core);
      if (stall_taken_low)
        break;
    end
  endtask

  // BUFFER READ MONITOR
  // The load starts on the edge at which its word leaves L3 and reads buffer
  // words 0 to WORDS - 1 in the cycles that follow, one a cycle, whatever the
  // stall does. The monitor follows the load word through L3 from the pins and
  // checks the read port of the buffer macro in every cycle. It looks inside
  // the tile because a load that starts early, under the stall, still leaves
  // the bank right by the time pass 1 may read it.
  bit       checking = 0;
  bit [1:0] l3_load_address;
  int       words_left = 0;
  int       next_word;
  bit [1:0] read_address;

  always @(sample) begin
    if (checking) begin
      if (words_left > 0) begin
        reads++;
        if (dut.u_buffer.u_macro.ren_in !== 1'b1 || dut.u_buffer.u_macro.raddr_in !== {read_address, 4'(next_word)})
          fail($sformatf("buffer read %0b address %0h, expected word %0d of half and side %0b",
                         dut.u_buffer.u_macro.ren_in, dut.u_buffer.u_macro.raddr_in, next_word, read_address));
        next_word++;
        words_left--;
      end else if (dut.u_buffer.u_macro.ren_in !== 1'b0) begin
        fail($sformatf("buffer read of address %0h outside a load", dut.u_buffer.u_macro.raddr_in));
      end
    end

    if (stall === 1'b0) begin
      if (l3_load) begin
        words_left = WORDS;
        next_word = 0;
        read_address = l3_load_address;
      end
      l3_load = load_valid === 1'b1;
      l3_load_address = {load_half, load_side};
    end
  end

  // RESULT MONITOR
  typedef struct {
    logic [INDEX_BITS-1:0] seed;
    logic                  flag;
    logic [SUM_BITS-1:0]   sum;
  } probe_t;

  probe_t expected_queue [$];

  always @(sample) begin
    if (checking) begin
      if ($isunknown(result_valid)) begin
        fail("result_valid unknown");
      end else if (result_valid && stall === 1'b0) begin
        if (expected_queue.size() == 0) begin
          fail($sformatf("unexpected result: seed %0d sum %0d", result_seed, result_sum));
        end else begin
          automatic probe_t expected = expected_queue.pop_front();
          results++;
          if (result_pass !== 1'b0 || result_seed !== expected.seed || result_flag !== expected.flag
              || result_sum !== expected.sum)
            fail($sformatf("entry %0d: result pass %0d flag %0d sum %0d, expected flag %0d sum %0d",
                           expected.seed, result_pass, result_flag, result_sum, expected.flag, expected.sum));
        end
      end
    end
  end

  // LOAD AND PROBE
  // The load word enters L3 with the stall low, and the stall then holds it
  // there for held_edges edges. Pass 1 follows the load after LOAD_SLOTS slots
  // and reads every bank entry once.
  task automatic load_and_probe(int half, int side, int held_edges);
    drive_empty();
    load_valid = 1'b1;
    load_half = 1'(half);
    load_side = 1'(side);
    stall_hold = held_edges;
    wait_taken();
    loads++;
    if (held_edges > 0)
      held_loads++;
    drive_empty();
    for (int slot = 1; slot < LOAD_SLOTS; slot++)
      wait_taken();

    for (int entry = 0; entry < ENTRIES; entry++) begin
      drive_probe(entry);
      wait_taken();
      expected_queue.push_back('{INDEX_BITS'(entry), image[half][side][entry] == TOWER_SATURATED,
                                 SUM_BITS'(image[half][side][entry])});
      drive_empty();
    end
    repeat (2) wait_taken();
  endtask

  // MAIN
  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 5;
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
    drive_empty();

    repeat (3) @(negedge clk_core);
    core_rst_n = 1'b1;
    repeat (3) @(negedge clk_core);
    fill_buffer();
    checking = 1;

    // Each side in turn, the load word held in L3 for 0 to 4 edges
    for (int round = 0; round < 5; round++) begin
      stall_random = round > 0;
      load_and_probe(0, 0, round);
      load_and_probe(1, 1, (round + 2) % 5);
      load_and_probe(0, 1, (round + 4) % 5);
      load_and_probe(1, 0, (round + 1) % 5);
    end

    stall_random = 0;
    repeat (8) @(negedge clk_core);
    if (expected_queue.size() != 0)
      fail($sformatf("%0d results never came", expected_queue.size()));
    if (words_left != 0)
      fail($sformatf("%0d buffer reads of the last load never came", words_left));

    $display("fjf_bank_load: %0d loads (%0d held in L3), %0d buffer reads and %0d entries checked, %0d cycles, %0d errors",
             loads, held_loads, reads, results, cycle, errors);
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

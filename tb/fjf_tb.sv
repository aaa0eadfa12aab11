`timescale 1ns / 1ps

module fjf_tb;
  import fjf_pkg::*;

  // LIMITS
  localparam int MAX_WORDS = 4096;
  localparam int MAX_EXPECTED = 8192;
  localparam int META_HEADER = 8;
  localparam int META_SEGMENT = 32;
  localparam int MAX_SEGMENTS = 16;
  localparam int HALO_REGISTERS = (HALO + 4) / 5;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 2;
  localparam int CFG_RESET_CYCLES = 1;

  // Tower ready and jet_valid are low from the second clk_core edge after the first
  // low sample of core_rst_n.
  localparam int CORE_PORT_DELAY = 2;

  // Cycles without a new jet word before a run is judged stuck
  localparam int PROGRESS_CYCLES = 6000;

  // BOUNDARY ACTIONS (as written by tests/gen_cases.py)
  localparam int KEEP = 0;
  localparam int DRAIN = 1;
  localparam int TRIGGER = 2;
  localparam int IDLE = 3;
  localparam int STEP = 5;
  localparam int RECOVER = 6;

  // REGISTERS
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] THRESHOLD = 12'h008;
  localparam logic [11:0] ROW_COUNT = 12'h00C;
  localparam logic [11:0] EVENTS = 12'h010;
  localparam logic [11:0] JETS = 12'h014;
  localparam logic [11:0] STALL_CYCLES = 12'h018;
  localparam logic [11:0] BACKPRESSURE_CYCLES = 12'h01C;
  localparam logic [11:0] MALFORMED = 12'h020;
  localparam logic [11:0] INFO = 12'h024;
  localparam logic [11:0] SKIPPED_A = 12'h028;
  localparam logic [11:0] SKIPPED_B = 12'h02C;
  localparam logic [11:0] STEP_CLEAR = 12'h030;
  localparam logic [11:0] HALO_MAP = 12'h040;

  // Segment fields of release 1.1: counts and sign since the last STEP_CLEAR, DRIFT at
  // the segment's end, and the STEP_CLEAR value written ahead of the segment
  localparam int FIELD_SKIPPED_A = 24;
  localparam int FIELD_SKIPPED_B = 25;
  localparam int FIELD_OUT_OF_STEP = 26;
  localparam int FIELD_DRIFT = 27;
  localparam int FIELD_STEP_CLEAR = 28;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // DUT PORTS
  logic        clk_core;
  logic        clk_cfg;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        tower_a_valid;
  logic        tower_a_ready;
  logic [63:0] tower_a_data;
  logic        tower_b_valid;
  logic        tower_b_ready;
  logic [63:0] tower_b_data;
  logic        jet_valid;
  logic        jet_ready;
  logic [63:0] jet_data;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  pyramid_fjf dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .tower_a_valid (tower_a_valid),
    .tower_a_ready (tower_a_ready),
    .tower_a_data  (tower_a_data),
    .tower_b_valid (tower_b_valid),
    .tower_b_ready (tower_b_ready),
    .tower_b_data  (tower_b_data),
    .jet_valid     (jet_valid),
    .jet_ready     (jet_ready),
    .jet_data      (jet_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CASE FILES
  string       test_name;
  int unsigned seed;
  logic [31:0] meta [META_HEADER + META_SEGMENT * MAX_SEGMENTS];
  logic [63:0] list_words [3 * 128];
  logic [63:0] stream_a [MAX_WORDS];
  logic [63:0] stream_b [MAX_WORDS];
  logic [63:0] expected_words [MAX_EXPECTED];
  int          segments;
  int          total_expected;
  int          list_rows;                // rows loaded: the largest row count of the case

  function automatic int field(int segment, int index);
    return int'(meta[META_HEADER + META_SEGMENT * segment + index]);
  endfunction

  // Cumulative sums over segments 0 to segment-1
  function automatic int words_before(int side, int segment);
    int total = 0;
    for (int s = 0; s < segment; s++)
      total += field(s, 4 + side);
    return total;
  endfunction

  function automatic int expected_before(int segment);
    int total = 0;
    for (int s = 0; s < segment; s++)
      total += field(s, 6);
    return total;
  endfunction

  // RESULT BOOKKEEPING
  int  errors = 0;
  bit  finished = 0;
  bit  played = 0;                     // every segment of a plain run is out
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // CLOCKS
  // clk_cfg toggles on every rising edge of clk_core in the same process, so both
  // clocks rise in one time step. The bench samples the ports 1 ps before each rising
  // edge and drives them on the falling edge of clk_core, so its view never depends on
  // the order in which a simulator runs processes woken by the same edge.
  real  period_ns = 0.8889;
  int   high_ps;
  int   low_ps;
  event sample_core;                   // just before every clk_core rising edge
  event sample_cfg;                    // just before every clk_cfg rising edge

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #((low_ps - 1) * 1ps);
      -> sample_core;
      if (!clk_cfg)
        -> sample_cfg;
      #1ps;
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(high_ps * 1ps);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // TOWER STREAM DRIVERS
  int  next_word [2];                  // index of the word offered next
  int  word_limit [2];                 // words released to the driver so far
  int  pause_left [2];
  bit  pause_done [MAX_SEGMENTS][2];
  int  gap_percent [2];
  bit  streams_held;                   // no word offered, for resets
  bit  taken [2];
  longint last_start [2];              // cycle of the last start word taken
  int  restart_request [2] = '{-1, -1};  // word offered next whatever was taken, for restarts
  longint run_start_cycle;

  logic tower_valid [2];
  logic [63:0] tower_data [2];
  logic tower_ready [2];

  assign tower_a_valid = tower_valid[0];
  assign tower_a_data = tower_data[0];
  assign tower_b_valid = tower_valid[1];
  assign tower_b_data = tower_data[1];
  assign tower_ready[0] = tower_a_ready;
  assign tower_ready[1] = tower_b_ready;

  for (genvar side = 0; side < 2; side++) begin : g_driver
    always @(sample_core)
      taken[side] = tower_valid[side] === 1'b1 && tower_ready[side] === 1'b1;

    always @(negedge clk_core) begin
      automatic int index = next_word[side];
      automatic bit offer;
      if (restart_request[side] >= 0) begin
        index = restart_request[side];
        restart_request[side] = -1;
      end else if (taken[side]) begin
        if (tower_data[side][60])
          last_start[side] = cycle;
        index++;
      end
      taken[side] = 1'b0;
      for (int segment = 0; segment < segments; segment++) begin
        if (index == field(segment, 10 + side) && !pause_done[segment][side]) begin
          pause_done[segment][side] = 1'b1;
          pause_left[side] = field(segment, 12 + side);
        end
      end
      offer = !streams_held && index < word_limit[side] && pause_left[side] == 0;

      // A word once offered stays offered until it is taken.
      if (offer && tower_valid[side] !== 1'b1 && $urandom_range(99) < gap_percent[side])
        offer = 1'b0;
      if (pause_left[side] > 0)
        pause_left[side]--;
      next_word[side] = index;
      tower_valid[side] = offer;
      tower_data[side] = !offer ? 64'h0 : side == 0 ? stream_a[index] : stream_b[index];
    end
  end

  // JET SINK AND CHECKER
  int  received = 0;                   // words compared so far
  int  expected_index = 0;             // next expected word
  int  expected_end = 0;               // words checked exactly up to here
  int  ready_low_percent = 0;
  bit  ready_bursts = 0;
  bit  ready_forced_low = 0;
  bit  ready_forced_high = 0;
  int  burst_left = 0;
  bit  burst_low = 0;
  int  backpressure_cycles = 0;
  bit  checking = 0;
  longint last_trailer_cycle = -1;
  int  longest_event = 0;

  always @(sample_core) begin
    if (checking && jet_valid === 1'b1 && jet_ready === 1'b0)
      backpressure_cycles++;
    if (checking && jet_valid === 1'b1 && jet_ready === 1'b1) begin
      if (expected_index >= expected_end) begin
        fail($sformatf("unexpected jet word %016h after word %0d", jet_data, expected_index));
      end else if (jet_data !== expected_words[expected_index]) begin
        fail($sformatf("jet word %0d: got %016h, expected %016h", expected_index, jet_data,
                       expected_words[expected_index]));
      end
      if (jet_data[63] === 1'b1) begin
        if (last_trailer_cycle >= 0 && int'(cycle - last_trailer_cycle) > longest_event)
          longest_event = int'(cycle - last_trailer_cycle);
        last_trailer_cycle = cycle;
      end
      expected_index++;
      received++;
    end
  end

  always @(negedge clk_core) begin
    if (ready_forced_low)
      jet_ready = 1'b0;
    else if (ready_forced_high)
      jet_ready = 1'b1;
    else if (ready_bursts) begin
      if (burst_left == 0) begin
        burst_low = !burst_low;
        burst_left = burst_low ? $urandom_range(800, 500) : $urandom_range(250, 60);
      end
      burst_left--;
      jet_ready = !burst_low;
    end else
      jet_ready = $urandom_range(99) >= ready_low_percent;
  end

  // PORTS IN RESET
  // The feeder queues and the output skid take core_rst_n two edges after the pin. Tower
  // ready and jet_valid clear one edge earlier and rise three edges after the pin is high
  // again at the earliest, so no word passes at an edge at which those units are reset.
  // The AXI channels take cfg_rst_n from the pin, and the settings and counters take it
  // one clk_cfg edge later, at which no response may be offered either.
  logic [CORE_PORT_DELAY+1:0] core_pin_low = '0;     // bit k: core_rst_n low k edges back
  logic                       cfg_pin_low = 1'b0;    // cfg_rst_n low at the last clk_cfg edge

  always @(sample_core) begin
    core_pin_low = {core_pin_low[CORE_PORT_DELAY:0], core_rst_n !== 1'b1};
    if (core_pin_low[CORE_PORT_DELAY] || core_pin_low[CORE_PORT_DELAY+1]) begin
      if (tower_a_ready !== 1'b0)
        fail("tower_a_ready high at an edge at which the side A queue is in reset");
      if (tower_b_ready !== 1'b0)
        fail("tower_b_ready high at an edge at which the side B queue is in reset");
      if (jet_valid !== 1'b0)
        fail("jet_valid high at an edge at which the output skid is in reset");
    end
  end

  always @(sample_cfg) begin
    if (cfg_rst_n !== 1'b1) begin
      if (axi_awready !== 1'b0)
        fail("axi_awready high with cfg_rst_n low");
      if (axi_wready !== 1'b0)
        fail("axi_wready high with cfg_rst_n low");
      if (axi_bvalid !== 1'b0)
        fail("axi_bvalid high with cfg_rst_n low");
      if (axi_arready !== 1'b0)
        fail("axi_arready high with cfg_rst_n low");
      if (axi_rvalid !== 1'b0)
        fail("axi_rvalid high with cfg_rst_n low");
    end
    if (cfg_pin_low && axi_bvalid !== 1'b0)
      fail("axi_bvalid high at the clk_cfg edge at which the registers are reset");
    if (cfg_pin_low && axi_rvalid !== 1'b0)
      fail("axi_rvalid high at the clk_cfg edge at which the registers are reset");
    cfg_pin_low = cfg_rst_n !== 1'b1;
  end

  // AXI MASTER
  // Reads and writes have a master each, so that both can start in one cycle.
  bit  axi_busy [2] = '{0, 0};          // write, read
  time axi_idle_time [2] = '{-1, -1};   // falling edge on which the last access ended
  int  axi_timeout = 500;               // clk_cfg cycles

  task automatic axi_claim(int read);
    while (axi_busy[read])
      @(negedge clk_core);
    axi_busy[read] = 1;
    if ($time != axi_idle_time[read])
      @(negedge clk_core);
  endtask

  task automatic axi_release(int read);
    @(negedge clk_core);
    if (read) begin
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
    end else begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
    end
    axi_idle_time[read] = $time;
    axi_busy[read] = 0;
  endtask

  // The access is driven on a falling edge of clk_core, which may be the one that ends a
  // reset. The response ready rises only once the request is taken, because a response
  // left over from before a cfg reset may still be offered in its first cycles.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit aborted);
    automatic bit address_done = 0;
    automatic bit data_done = 0;
    automatic int waited = 0;
    axi_claim(0);
    aborted = 0;
    response = 2'bxx;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    forever begin
      @(sample_cfg);
      if (cfg_rst_n !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (axi_bready && axi_bvalid === 1'b1) begin
        response = axi_bresp;
        break;
      end
      address_done |= axi_awvalid && axi_awready === 1'b1;
      data_done |= axi_wvalid && axi_wready === 1'b1;
      if (++waited > axi_timeout) begin
        fail($sformatf("AXI write to %03h timed out", address));
        finish_run();
      end
      @(negedge clk_core);
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      axi_bready = address_done && data_done;
    end
    axi_release(0);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted);
    automatic bit address_done = 0;
    automatic int waited = 0;
    axi_claim(1);
    aborted = 0;
    response = 2'bxx;
    data = 'x;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    forever begin
      @(sample_cfg);
      if (cfg_rst_n !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (axi_rready && axi_rvalid === 1'b1) begin
        data = axi_rdata;
        response = axi_rresp;
        break;
      end
      address_done |= axi_arvalid && axi_arready === 1'b1;
      if (++waited > axi_timeout) begin
        fail($sformatf("AXI read of %03h timed out", address));
        finish_run();
      end
      @(negedge clk_core);
      axi_arvalid = !address_done;
      axi_rready = address_done;
    end
    axi_release(1);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit aborted;
    axi_write(address, data, strobe, response, aborted);
    if (!aborted && response !== expected)
      fail($sformatf("write %08h to %03h: response %b, expected %b", data, address, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, output logic [31:0] data,
                             input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
    if (!aborted && response !== expected)
      fail($sformatf("read of %03h: response %b, expected %b", address, response, expected));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_expect(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

  function automatic logic [11:0] window_address(int sram, int row, int half);
    return 12'(((sram + 1) << 10) | (row << 3) | (half << 2));
  endfunction

  // SET-UP
  // Write number item of the list image: SRAM by SRAM, row by row, lower half first
  function automatic logic [11:0] list_address(int item);
    return window_address(item / (2 * list_rows), (item / 2) % list_rows, item % 2);
  endfunction

  function automatic logic [31:0] list_half(int item);
    automatic logic [63:0] word = list_words[128 * (item / (2 * list_rows)) + (item / 2) % list_rows];
    return item % 2 ? word[63:32] : word[31:0];
  endfunction

  // The lists go in as one stream of writes: the next write is offered as soon as the
  // last one is taken, and bready stays high, so a write costs the slave's own latency.
  task automatic load_lists();
    automatic int total = 3 * list_rows * 2;
    automatic int issued = 0;
    automatic int answered = 0;
    automatic int waited = 0;
    automatic bit address_done = 0;
    automatic bit data_done = 0;

    axi_claim(0);
    axi_awvalid = 1'b1;
    axi_awaddr = list_address(0);
    axi_wvalid = 1'b1;
    axi_wdata = list_half(0);
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    while (answered < total) begin
      @(sample_cfg);
      if (axi_bvalid === 1'b1) begin
        if (axi_bresp !== OKAY)
          fail($sformatf("list write %0d to %03h: response %b", answered, list_address(answered), axi_bresp));
        answered++;
        waited = 0;
      end
      address_done |= axi_awvalid && axi_awready === 1'b1;
      data_done |= axi_wvalid && axi_wready === 1'b1;
      if (++waited > axi_timeout) begin
        fail($sformatf("list write %0d timed out", answered));
        finish_run();
      end
      @(negedge clk_core);
      if (address_done && data_done) begin
        issued++;
        address_done = 0;
        data_done = 0;
        if (issued < total) begin
          axi_awaddr = list_address(issued);
          axi_wdata = list_half(issued);
        end
      end
      axi_awvalid = issued < total && !address_done;
      axi_wvalid = issued < total && !data_done;
    end
    axi_release(0);
  endtask

  task automatic check_lists(int step);
    for (int sram = 0; sram < 3; sram++) begin
      for (int row = sram; row < list_rows; row += step) begin
        read_check(window_address(sram, row, 0), list_words[128 * sram + row][31:0],
                   $sformatf("list SRAM %0d row %0d low", sram, row));
        read_check(window_address(sram, row, 1), list_words[128 * sram + row][63:32],
                   $sformatf("list SRAM %0d row %0d high", sram, row));
      end
    end
  endtask

  task automatic write_config(int segment);
    write_expect(THRESHOLD, field(segment, 0));
    write_expect(ROW_COUNT, field(segment, 1));
    for (int r = 0; r < HALO_REGISTERS; r++)
      write_expect(HALO_MAP + 12'(4 * r), field(segment, 16 + r));
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_expected(int index);
    automatic longint since = cycle;
    automatic int last = expected_index;
    while (expected_index < index) begin
      @(negedge clk_core);
      if (expected_index != last) begin
        last = expected_index;
        since = cycle;
      end
      if (cycle - since > longint'(PROGRESS_CYCLES) && !ready_forced_low) begin
        fail($sformatf("no jet word for %0d cycles, waiting for word %0d at word %0d, tower words taken %0d/%0d %0d/%0d",
                       PROGRESS_CYCLES, index, expected_index, next_word[0], word_limit[0], next_word[1],
                       word_limit[1]));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      read_expect(STATUS, status);
      if (status[0] === 1'b1)
        return;
    end
    fail("STATUS never shows idle");
  endtask

  task automatic release_segment(int segment);
    word_limit[0] = words_before(0, segment + 1);
    word_limit[1] = words_before(1, segment + 1);
    expected_end = expected_before(segment + 1);
  endtask

  // COUNTERS
  typedef struct {
    logic [31:0] events;
    logic [31:0] jets;
    logic [31:0] stall;
    logic [31:0] backpressure;
    logic [31:0] malformed;
    logic [31:0] skipped_a;
    logic [31:0] skipped_b;
    logic [31:0] status;
  } counters_t;

  task automatic read_counters(output counters_t value);
    read_expect(EVENTS, value.events);
    read_expect(JETS, value.jets);
    read_expect(STALL_CYCLES, value.stall);
    read_expect(BACKPRESSURE_CYCLES, value.backpressure);
    read_expect(MALFORMED, value.malformed);
    read_expect(SKIPPED_A, value.skipped_a);
    read_expect(SKIPPED_B, value.skipped_b);
    read_expect(STATUS, value.status);
  endtask

  task automatic read_sign(output counters_t value);
    value = '{default: 0};
    read_expect(MALFORMED, value.malformed);
    read_expect(SKIPPED_A, value.skipped_a);
    read_expect(SKIPPED_B, value.skipped_b);
    read_expect(STATUS, value.status);
  endtask

  function automatic bit status_unused_clear(logic [31:0] status);
    return status[7:3] === 0 && status[31:14] === 0;
  endfunction

  // Skip counts, sign and DRIFT at a segment's end, where every word has been taken
  function automatic void check_sign(counters_t now, int segment);
    if (now.skipped_a !== field(segment, FIELD_SKIPPED_A))
      fail($sformatf("SKIPPED_A reads %0d, expected %0d", now.skipped_a, field(segment, FIELD_SKIPPED_A)));
    if (now.skipped_b !== field(segment, FIELD_SKIPPED_B))
      fail($sformatf("SKIPPED_B reads %0d, expected %0d", now.skipped_b, field(segment, FIELD_SKIPPED_B)));
    if (now.status[2] !== 1'(field(segment, FIELD_OUT_OF_STEP)))
      fail($sformatf("STATUS bit 2 reads %b, expected %0d", now.status[2], field(segment, FIELD_OUT_OF_STEP)));
    if (now.status[13:8] !== 6'(field(segment, FIELD_DRIFT)))
      fail($sformatf("STATUS DRIFT reads %0d, expected %0d", $signed(now.status[13:8]),
                     $signed(6'(field(segment, FIELD_DRIFT)))));
    if (!status_unused_clear(now.status))
      fail($sformatf("STATUS reads %08h, unused bits set", now.status));
  endfunction

  // Counts since base for segments first to last; stall has only bounds.
  task automatic check_counters(counters_t base, int first, int last, int backpressure, bit no_stall);
    counters_t now;
    automatic int events = field(last, 7) - (first > 0 ? field(first - 1, 7) : 0);
    automatic int jets = field(last, 8) - (first > 0 ? field(first - 1, 8) : 0);
    automatic int malformed = field(last, 9) - (first > 0 ? field(first - 1, 9) : 0);
    wait_core_cycles(8);
    read_counters(now);
    if (now.events - base.events !== events)
      fail($sformatf("EVENTS counted %0d, expected %0d", now.events - base.events, events));
    if (now.jets - base.jets !== jets)
      fail($sformatf("JETS counted %0d, expected %0d", now.jets - base.jets, jets));
    if (now.malformed - base.malformed !== malformed)
      fail($sformatf("MALFORMED counted %0d, expected %0d", now.malformed - base.malformed, malformed));
    if (backpressure >= 0 && now.backpressure - base.backpressure !== backpressure)
      fail($sformatf("BACKPRESSURE_CYCLES counted %0d, seen %0d at the port",
                     now.backpressure - base.backpressure, backpressure));
    if (no_stall && now.stall - base.stall !== 0)
      fail($sformatf("STALL_CYCLES counted %0d in a run without stalls", now.stall - base.stall));
    if (64'(now.stall - base.stall) > 64'(cycle - run_start_cycle))
      fail($sformatf("STALL_CYCLES %0d over the %0d cycles run", now.stall - base.stall, cycle - run_start_cycle));
    check_sign(now, last);
    $display("counters: events %0d jets %0d stall %0d backpressure %0d malformed %0d skipped %0d/%0d out of step %b drift %0d",
             now.events - base.events, now.jets - base.jets, now.stall - base.stall,
             now.backpressure - base.backpressure, now.malformed - base.malformed, now.skipped_a,
             now.skipped_b, now.status[2], $signed(now.status[13:8]));
  endtask

  // RESETS
  // A reset is driven on a falling edge of clk_core and counted in rising edges of its own
  // clock. After a core reset the streams restart at segment restart, released before the
  // last reset edge so that the first word is offered in the first cycle after the reset.
  task automatic reset_core(int cycles, int restart);
    @(negedge clk_core);
    core_rst_n = 1'b0;
    repeat (cycles - 1) @(sample_core);
    @(sample_core);
    restart_streams(restart);
    @(negedge clk_core);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_cfg(int cycles);
    @(sample_cfg);
    @(negedge clk_core);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(sample_cfg);
    @(negedge clk_core);
    cfg_rst_n = 1'b1;
  endtask

  task automatic reset_both(int restart);
    automatic int cycles = CORE_RESET_CYCLES > 2 * CFG_RESET_CYCLES ? CORE_RESET_CYCLES : 2 * CFG_RESET_CYCLES;
    @(sample_cfg);
    @(negedge clk_core);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat ((cycles + 1) / 2) @(sample_cfg);
    restart_streams(restart);
    @(negedge clk_core);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic restart_streams(int segment);
    next_word[0] = words_before(0, segment);
    next_word[1] = words_before(1, segment);
    word_limit[0] = words_before(0, segment + 1);
    word_limit[1] = words_before(1, segment + 1);
    streams_held = 0;
  endtask

  // A jet word taken in the first cycles of a core reset is still delivered, so the
  // checker moves on only once the jet port is in reset.
  task automatic restart_checker(int segment);
    repeat (CORE_PORT_DELAY + 1) @(sample_core);
    if (jet_valid !== 1'b0)
      fail("jet_valid high after a core reset");
    expected_index = expected_before(segment);
    expected_end = expected_before(segment + 1);
  endtask

  // BOUNDARIES BETWEEN SEGMENTS
  task automatic boundary(int segment);
    automatic int action = field(segment, 2);
    automatic int trigger = field(segment, 3);
    logic [31:0] status;
    case (action)
      KEEP: ;
      DRAIN: begin
        wait_expected(expected_before(segment));
        write_expect(THRESHOLD, field(segment, 0));
        write_expect(ROW_COUNT, field(segment, 1));
      end
      TRIGGER: begin
        wait_expected(trigger);
        write_expect(THRESHOLD, field(segment, 0));
        write_expect(ROW_COUNT, field(segment, 1));
      end
      IDLE: begin
        // Run is cleared as soon as the last event is taken, which leaves it some
        // hundreds of cycles in the sequencer: it is still finished, and the window
        // refuses meanwhile.
        while (next_word[0] < word_limit[0] || next_word[1] < word_limit[1])
          @(negedge clk_core);
        read_expect(STATUS, status);
        if (status[0] !== 1'b0)
          fail("STATUS shows idle with an event buffered");
        write_expect(CTRL, 0);
        write_expect(window_address(0, 5, 0), list_words[5][31:0]);
        write_expect(window_address(0, 5, 1), list_words[5][63:32], SLVERR);
        read_expect(window_address(1, 5, 1), status, SLVERR);
        wait_expected(expected_before(segment));
        wait_idle();
        check_lists(40);

        // Window write while idle, then an upper half without every strobe
        write_expect(window_address(0, 5, 0), list_words[5][31:0]);
        write_expect(window_address(0, 5, 1), list_words[5][63:32]);
        write_expect(window_address(0, 5, 0), 32'h0);
        write_expect(window_address(0, 5, 1), 32'h0, SLVERR, 4'b0111);
        read_check(window_address(0, 5, 0), list_words[5][31:0], "list SRAM 0 row 5 low");
        read_check(window_address(0, 5, 1), list_words[5][63:32], "list SRAM 0 row 5 high");

        // A start word offered while run is clear must wait
        release_segment(segment);
        wait_core_cycles(60);
        if (next_word[0] != words_before(0, segment) || next_word[1] != words_before(1, segment))
          fail("a start word was taken while run was clear");
        write_config(segment);
        write_expect(CTRL, 1);
      end
      STEP: begin
        wait_expected(expected_before(segment));
        wait_core_cycles(8);
        step_boundary(segment - 1, field(segment, FIELD_STEP_CLEAR));
        write_expect(THRESHOLD, field(segment, 0));
        write_expect(ROW_COUNT, field(segment, 1));
      end
      RECOVER: begin
        while (next_word[0] < word_limit[0] || next_word[1] < word_limit[1])
          @(negedge clk_core);
        wait_expected(expected_before(segment));
        write_expect(CTRL, 0);
        wait_idle();
        step_boundary(segment - 1, field(segment, FIELD_STEP_CLEAR));
        write_expect(THRESHOLD, field(segment, 0));
        write_expect(ROW_COUNT, field(segment, 1));
        write_expect(CTRL, 1);
      end
      default: fail($sformatf("unknown boundary action %0d", action));
    endcase
    release_segment(segment);
  endtask

  // Counts and sign of the segment before, then STEP_CLEAR. A write without bit 0 or
  // without strobe 0 clears nothing. The read that goes with the clear returns the old
  // count if the registers took it before the write, and the cleared one otherwise.
  bit step_writes_checked = 0;

  task automatic step_boundary(int segment, logic [31:0] clear_value);
    counters_t now;
    counters_t again;
    logic [31:0] data;
    longint write_taken;
    bit old_value;
    read_sign(now);
    if (now.malformed !== field(segment, 9))
      fail($sformatf("MALFORMED counted %0d, expected %0d", now.malformed, field(segment, 9)));
    check_sign(now, segment);
    if (!step_writes_checked) begin
      step_writes_checked = 1;
      write_expect(SKIPPED_A, 32'h0, SLVERR);
      write_expect(SKIPPED_B, 32'h0, SLVERR);
      write_expect(STEP_CLEAR, 32'h0);
      write_expect(STEP_CLEAR, 32'hFFFF_FFFF, OKAY, 4'b1110);
      read_sign(again);
      check_sign(again, segment);
    end

    wait_core_cycles(1);
    aw_taken_edge = -1;
    w_taken_edge = -1;
    ar_taken_edge = -1;
    rvalid_rise_edge = -1;
    bvalid_rise_edge = -1;
    fork
      write_expect(STEP_CLEAR, clear_value);
      read_expect(SKIPPED_A, data);
    join
    write_taken = aw_taken_edge > w_taken_edge ? aw_taken_edge : w_taken_edge;
    old_value = ar_taken_edge < write_taken || (ar_taken_edge > write_taken && ar_taken_edge < bvalid_rise_edge);
    $display("segment %0d: STEP_CLEAR %0h, AW taken at edge %0d, W at %0d, AR at %0d, response at %0d, read response at %0d",
             segment, clear_value, aw_taken_edge, w_taken_edge, ar_taken_edge, bvalid_rise_edge, rvalid_rise_edge);
    if (data !== (old_value ? now.skipped_a : 32'h0))
      fail($sformatf("SKIPPED_A read beside STEP_CLEAR reads %0d, expected the %s count", data,
                     old_value ? "old" : "cleared"));
    read_check(SKIPPED_B, 0, "SKIPPED_B after STEP_CLEAR");

    // Bit 1 leaves DRIFT as it stands until the next pairing.
    read_expect(STATUS, data);
    if (data[2] !== 1'b0 || data[13:8] !== now.status[13:8] || !status_unused_clear(data))
      fail($sformatf("STATUS reads %08h after STEP_CLEAR, before it %08h", data, now.status));
    $display("segment %0d: skipped %0d/%0d out of step %b drift %0d, cleared", segment, now.skipped_a,
             now.skipped_b, now.status[2], $signed(now.status[13:8]));
  endtask

  // RUNS
  task automatic start_traffic();
    write_config(0);
    write_expect(CTRL, 1);
    run_start_cycle = cycle;
    $display("traffic from cycle %0d", cycle);

    // The first low burst of jet_ready starts with the first jets, to fill the FIFO.
    burst_low = 1'b0;
    burst_left = 450;
    release_segment(0);
  endtask

  task automatic play_segments(int first, int last);
    for (int segment = first; segment <= last; segment++) begin
      if (segment > first)
        boundary(segment);
    end
    wait_expected(expected_before(last + 1));
  endtask

  task automatic figure_event_cycles(string name);
    // The longest interval between consecutive trailer words at the jet port, events back to back.
    $display("FIGURE %s %0d", name, longest_event);
  endtask

  // A side held inside an event leaves part of that event in the feeders, so STATUS
  // must not show idle however long the hold lasts.
  task automatic watch_held_events();
    logic [31:0] status;
    while (!played) begin
      @(negedge clk_core);
      for (int side = 0; side < 2; side++) begin
        if (pause_left[side] > 24 && !(side == 0 ? stream_a[next_word[0]][60] : stream_b[next_word[1]][60])) begin
          read_expect(STATUS, status);
          if (status[0] !== 1'b0)
            fail($sformatf("STATUS shows idle while side %s holds part of an event", side == 0 ? "A" : "B"));
        end
      end
    end
  endtask

  task automatic run_plain(bit no_stall);
    counters_t base = '{default: 0};
    start_traffic();
    fork
      begin
        play_segments(0, segments - 1);
        played = 1;
      end
      watch_held_events();
    join
    wait_core_cycles(20);
    check_counters(base, 0, segments - 1, backpressure_cycles, no_stall);
  endtask

  task automatic run_reset(string kind);
    counters_t base = '{default: 0};
    automatic int delay;
    automatic int backpressure_base;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    start_traffic();
    delay = $urandom_range(1100, 300);
    wait_core_cycles(delay);
    if (expected_index >= expected_before(1) && kind != "cfg")
      fail("the reset came after the events before it were out");

    if (kind == "cfg") begin
      // Streams go on; jet_ready is held high around the reset so that the port's
      // backpressure count and the cleared counter start together. A side takes the
      // halo map a few cycles after its start word, so the reset falls in mid-event.
      ready_forced_high = 1;
      wait_core_cycles(8);
      while (next_word[0] < word_limit[0] && next_word[1] < word_limit[1] &&
             (cycle - last_start[0] < 16 || cycle - last_start[1] < 16 ||
              stream_a[next_word[0]][60] || stream_b[next_word[1]][60]))
        @(negedge clk_core);
      fork
        axi_read(EVENTS, data, response, aborted);
        begin
          // The reset falls while the read is in flight
          @(sample_cfg);
          reset_cfg(CFG_RESET_CYCLES);
        end
      join
      backpressure_cycles = 0;
      read_check(THRESHOLD, 10, "THRESHOLD after cfg reset");
      read_check(CTRL, 0, "CTRL after cfg reset");
      read_check(ROW_COUNT, ENTRIES, "ROW_COUNT after cfg reset");
      read_check(HALO_MAP, 0, "HALO_MAP 0 after cfg reset");
      read_check(MALFORMED, 0, "MALFORMED after cfg reset");
      read_check(SKIPPED_A, 0, "SKIPPED_A after cfg reset");
      read_check(STEP_CLEAR, 0, "STEP_CLEAR after cfg reset");
      write_config(0);
      write_expect(CTRL, 1);
      ready_forced_high = 0;
      wait_expected(expected_before(segments));
      wait_core_cycles(20);
      begin
        counters_t now;
        read_counters(now);
        if (now.backpressure !== backpressure_cycles)
          fail($sformatf("BACKPRESSURE_CYCLES %0d, seen %0d at the port", now.backpressure, backpressure_cycles));
        if (now.malformed !== 0)
          fail($sformatf("MALFORMED %0d after a clean run", now.malformed));
        check_sign(now, 0);
        if (now.events > field(0, 7) || now.jets > field(0, 8))
          fail($sformatf("counters over the run's totals after cfg reset: events %0d jets %0d",
                         now.events, now.jets));
        $display("counters after cfg reset: events %0d jets %0d stall %0d backpressure %0d",
                 now.events, now.jets, now.stall, now.backpressure);
      end
      return;
    end

    // Core reset, alone or with the cfg reset: the streams stop, and restart at the
    // next segment in the first cycle after the reset.
    streams_held = 1;
    if (kind == "core") begin
      fork
        begin
          reset_core(CORE_RESET_CYCLES, 1);
          restart_checker(1);
        end
        read_expect(window_address(0, 1, 0), data, SLVERR);
      join
      read_expect(STATUS, data);
    end else begin
      reset_both(1);
      backpressure_cycles = 0;
      fork
        restart_checker(1);
        begin
          read_check(CTRL, 0, "CTRL after both resets");
          read_check(EVENTS, 0, "EVENTS after both resets");
          read_check(THRESHOLD, 10, "THRESHOLD after both resets");
          write_config(1);
          write_expect(CTRL, 1);
        end
      join
    end
    wait_core_cycles(20);
    read_counters(base);
    backpressure_base = backpressure_cycles;
    wait_expected(expected_before(2));
    wait_core_cycles(20);
    check_counters(base, 1, 1, backpressure_cycles - backpressure_base, 0);
  endtask

  task automatic run_empty_backpressure();
    fork
      run_plain(0);
      begin
        wait_core_cycles(1200);
        if (jet_valid !== 1'b1)
          fail("no jet word waiting after a long time with jet_ready low");
        ready_forced_low = 0;
        ready_low_percent = 10;
      end
    join
  endtask

  task automatic register_checks();
    logic [31:0] data;

    // Map and responses
    write_config(0);
    read_expect(INFO, data);
    if (data[7:0] !== 8'(ENTRIES))
      fail($sformatf("INFO reads %08h", data));
    read_expect(12'h100, data, SLVERR);
    if (data !== 0)
      fail($sformatf("unmapped address reads %08h", data));
    write_expect(12'h3FC, 32'h1, SLVERR);
    write_expect(EVENTS, 32'h5, SLVERR);
    write_expect(STATUS, 32'h1, SLVERR);
    write_expect(ROW_COUNT, 0, SLVERR);
    write_expect(ROW_COUNT, ENTRIES + 1, SLVERR);

    // Skip counts are read-only, STEP_CLEAR is write-only and reads 0
    write_expect(SKIPPED_A, 32'hFFFF_FFFF, SLVERR);
    write_expect(SKIPPED_B, 32'h0000_0001, SLVERR);
    read_check(SKIPPED_A, 0, "SKIPPED_A after a refused write");
    read_check(SKIPPED_B, 0, "SKIPPED_B after a refused write");
    read_check(STEP_CLEAR, 0, "STEP_CLEAR");
    write_expect(STEP_CLEAR, 32'hFFFF_FFFF);
    write_expect(STEP_CLEAR, 32'h0000_0001, OKAY, 4'b0001);
    read_check(STEP_CLEAR, 0, "STEP_CLEAR after writes");
    read_expect(STATUS, data);
    if (data[31:2] !== 0)
      fail($sformatf("STATUS reads %08h with the sides in step", data));
    read_expect(12'h034, data, SLVERR);
    read_check(ROW_COUNT, field(0, 1), "ROW_COUNT after refused writes");

    // Byte strobes, over ones and over zeros
    write_expect(THRESHOLD, 32'h0000_1234, OKAY, 4'b0010);
    read_check(THRESHOLD, (field(0, 0) & 32'h00FF) | 32'h1200, "THRESHOLD after an upper-byte write");
    write_expect(THRESHOLD, 32'h0000_1FFF);
    write_expect(THRESHOLD, 32'hFFFF_0000, OKAY, 4'b1101);
    read_check(THRESHOLD, 32'h0000_1F00, "THRESHOLD after writes around its ones");
    write_expect(THRESHOLD, 32'h0000_1FFF);
    write_expect(THRESHOLD, 32'h0000_0000, OKAY, 4'b0001);
    read_check(THRESHOLD, 32'h0000_1F00, "THRESHOLD after a lower-byte write over ones");
    write_expect(HALO_MAP, 32'h3FFF_FFFF);
    write_expect(HALO_MAP, 32'h0000_0000, OKAY, 4'b1010);
    read_check(HALO_MAP, 32'h00FF_00FF, "HALO_MAP 0 after writes over ones");
    write_expect(HALO_MAP, field(0, 16));
    write_expect(THRESHOLD, field(0, 0));
    read_check(THRESHOLD, field(0, 0), "THRESHOLD");

    // The staging register merges strobed bytes into what it holds
    write_expect(window_address(0, 3, 0), 32'hFFFF_FFFF);
    write_expect(window_address(0, 3, 0), 32'h1234_5678, OKAY, 4'b0101);
    write_expect(window_address(0, 3, 1), 32'h0000_0000);
    read_check(window_address(0, 3, 0), 32'hFF34_FF78, "list SRAM 0 row 3 low after a strobed staging write");
    write_expect(window_address(0, 3, 0), 32'h0000_0000);
    write_expect(window_address(0, 3, 0), 32'hA5A5_A5A5, OKAY, 4'b1010);
    write_expect(window_address(0, 3, 1), 32'hFFFF_FFFF);
    read_check(window_address(0, 3, 0), 32'hA500_A500, "list SRAM 0 row 3 low after a strobed staging write");
    read_check(window_address(0, 3, 1), 32'hFFFF_FFFF, "list SRAM 0 row 3 high");
    write_expect(window_address(0, 3, 0), list_words[3][31:0]);
    write_expect(window_address(0, 3, 1), list_words[3][63:32]);

    // A read and a write of one register in the same cycle: the read sees the write
    wait_core_cycles(1);
    fork
      write_expect(THRESHOLD, field(0, 0) + 1);
      read_check(THRESHOLD, field(0, 0) + 1, "THRESHOLD read beside its write");
    join
    write_expect(THRESHOLD, field(0, 0));
    for (int r = 0; r < HALO_REGISTERS; r++)
      read_check(HALO_MAP + 12'(4 * r), field(0, 16 + r), "HALO_MAP");

    // Window while running: the staging register takes the lower half, and the row is
    // left alone
    write_expect(CTRL, 1);
    write_expect(window_address(2, 3, 0), 32'hFFFF_FFFF);
    write_expect(window_address(2, 3, 1), 32'hFFFF_FFFF, SLVERR);
    read_expect(window_address(0, 0, 0), data, SLVERR);
    write_expect(CTRL, 0);
  endtask

  task automatic poll_counters(int until_words);
    logic [31:0] data;
    logic [31:0] previous = 0;
    while (expected_index < until_words && !finished) begin
      read_expect(EVENTS, data);
      if (data < previous)
        fail($sformatf("EVENTS went back from %0d to %0d", previous, data));
      previous = data;
      wait_core_cycles(97);
    end
  endtask

  task automatic run_registers();
    counters_t base = '{default: 0};
    logic [31:0] data;

    // Window and status while the core is held in reset
    @(negedge clk_core);
    core_rst_n = 1'b0;
    wait_core_cycles(4);
    read_expect(STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("STATUS reads %08h in core reset", data));
    read_expect(window_address(0, 0, 0), data, SLVERR);
    write_expect(window_address(0, 0, 1), 32'h0, SLVERR);
    @(negedge clk_core);
    core_rst_n = 1'b1;
    wait_core_cycles(4);
    read_expect(STATUS, data);
    if (data[1] !== 1'b0)
      fail($sformatf("STATUS reads %08h after core reset", data));
    load_lists();
    check_lists(7);
    register_checks();

    start_traffic();
    fork
      play_segments(0, segments - 1);
      poll_counters(expected_before(segments));
      begin
        // Window refused while events run
        wait_expected(10);
        write_expect(window_address(1, 9, 0), 32'hDEAD_BEEF);
        write_expect(window_address(1, 9, 1), 32'hDEAD_BEEF, SLVERR);
        read_expect(window_address(1, 9, 0), data, SLVERR);
      end
    join
    wait_core_cycles(20);
    check_counters(base, 0, segments - 1, backpressure_cycles, 0);
  endtask

  // RESET SWEEP
  // Each trial applies one reset at its minimum length in one clk_core cycle of a transfer
  // between the clocks, from two cycles before the access starts to after the core has
  // taken the value, and checks the outcome at the ports and registers.
  localparam int CORE_ALONE = 0;
  localparam int CFG_ALONE = 1;
  localparam int BOTH_RESETS = 2;
  localparam int SWEEP_LEAD = 2;                 // cycles from the first offset to the access
  localparam int SWEEP_HALO_OFFSETS = 17;
  localparam int SWEEP_SETTING_OFFSETS = 19;
  localparam int SWEEP_WINDOW_OFFSETS = 20;
  localparam int SWEEP_READ_OFFSETS = 12;

  // The skip counts follow the same pulse timing as the other counters, which the read
  // trials sweep in every cycle, so their trials take only the cycles where the outcome
  // changes: the pulse before the access, in each clk_cfg phase of its first cycles, and
  // late. A core reset alone keeps the counts, and two offsets serve it.
  localparam int SWEEP_SIGN_OFFSETS [5] = '{0, 2, 3, 6, 9};
  localparam int SWEEP_EVENT_CYCLES = 2000;      // longest wait for a trailer
  localparam int SWEEP_ROW = 120;                // list row that no event reads

  // The threshold write is offered this many cycles after the event's first tower word,
  // which puts the event's start in the tiles a few cycles after the row count write.
  localparam int SWEEP_SETTING_DELAY = 178;

  // Segments of the case: an event under each set of settings that a trial may give it
  localparam int HALO_EVENT = 0;                 // written halo map, register 0 only
  localparam int OLD_MAP = 1;
  localparam int SETTING_EVENT = 2;              // threshold-major, 3 x 3 pairs
  localparam int QUIET_EVENT = 11;
  localparam int RAISE_EVENT = 12;               // quiet event, then a train of skips on side A
  localparam int DRIFT_EVENTS = 13;              // two quiet events, side A four skips apart
  localparam int SKIP_TRAIN = 14;                // a train of skips on side A alone


  string       kind_names [3] = '{"core_rst_n", "cfg_rst_n", "both resets"};
  int          sweep_number = 0;                 // event number of the next accepted event
  logic [63:0] sweep_words [$];                  // words taken at the jet port in a trial
  bit          sweep_capture = 0;
  longint      core_low_first;                   // edges of the trial's pulse, -1 for none
  longint      core_low_last;
  longint      cfg_low_edge;
  longint      counter_base_edge = 0;            // marks up to this edge were cleared
  int          backpressure_upto [longint];      // jet_valid high and jet_ready low, cumulative
  int          backpressure_marks = 0;
  longint      aw_taken_edge;
  longint      w_taken_edge;
  longint      ar_taken_edge;
  longint      rvalid_rise_edge;
  bit          rvalid_before = 0;
  logic [63:0] window_row_word;                  // SWEEP_ROW of list SRAM 0
  logic [31:0] staging_word;

  // Skips on side A. A word with a last flag that the side takes outside an event is a
  // skipped event, unless it is the first after a core reset, which the side owes.
  bit          hunted_a [MAX_WORDS];
  bit          owes_a = 1;
  int          skip_marks = 0;
  int          skips_upto [longint];
  longint      skip_base_edge = 0;               // marks up to this edge were cleared
  longint      bvalid_rise_edge;
  bit          bvalid_before = 0;
  bit          out_of_step_set = 0;              // STATUS bit 2 as the last pairing left it
  bit          drift_standing = 0;               // sides four apart since the last core reset
  int          drift_a = 0;                      // DRIFT, from the skips seen on side A

  // Edges are numbered by the value of cycle after them.
  always @(sample_core) begin
    if (sweep_capture && jet_valid === 1'b1 && jet_ready === 1'b1) begin
      sweep_words.push_back(jet_data);
      received++;
    end
    if (jet_valid === 1'b1 && jet_ready === 1'b0)
      backpressure_marks++;
    backpressure_upto[cycle + 1] = backpressure_marks;
    if (sweep_capture && tower_valid[0] === 1'b1 && tower_a_ready === 1'b1) begin
      if (tower_data[0][60])
        owes_a = 0;
      else if (tower_data[0][61] && hunted_a[next_word[0]]) begin
        if (owes_a)
          owes_a = 0;
        else begin
          skip_marks++;
          drift_a = (drift_a + 1) % 64;
        end
      end
    end
    skips_upto[cycle + 1] = skip_marks;
  end

  always @(sample_cfg) begin
    if (axi_awvalid && axi_awready === 1'b1)
      aw_taken_edge = cycle + 1;
    if (axi_wvalid && axi_wready === 1'b1)
      w_taken_edge = cycle + 1;
    if (axi_arvalid && axi_arready === 1'b1)
      ar_taken_edge = cycle + 1;
    if (axi_rvalid === 1'b1 && !rvalid_before)
      rvalid_rise_edge = cycle - 1;                  // the clk_cfg edge before this one
    rvalid_before = axi_rvalid === 1'b1;
    if (axi_bvalid === 1'b1 && !bvalid_before)
      bvalid_rise_edge = cycle - 1;
    bvalid_before = axi_bvalid === 1'b1;
  end

  function automatic logic [63:0] numbered(logic [63:0] word, int number);
    word[54:39] = 16'(number);
    return word;
  endfunction

  function automatic bit sweep_matches(int segment, int number);
    automatic int first = expected_before(segment);
    if (sweep_words.size() != field(segment, 6))
      return 0;
    foreach (sweep_words[i])
      if (sweep_words[i] !== numbered(expected_words[first + i], number))
        return 0;
    return 1;
  endfunction

  // Threshold and row count of the setting event: before the write, written, reset value
  function automatic int sweep_threshold(int index);
    return field(SETTING_EVENT + 3 * index, 0);
  endfunction

  function automatic int sweep_row_count(int index);
    return field(SETTING_EVENT + index, 1);
  endfunction

  function automatic bit core_low_at(longint edge_number);
    return core_low_first >= 0 && edge_number >= core_low_first && edge_number <= core_low_last;
  endfunction

  // The sequencer writes a window row two clk_core edges after the registers start the
  // write, and only if core_rst_n was high on the edge that took it and the three after.
  function automatic bit core_low_near(longint taken_edge);
    for (longint edge_number = taken_edge; edge_number <= taken_edge + 3; edge_number++)
      if (core_low_at(edge_number))
        return 1;
    return 0;
  endfunction

  // A write reaches its register or the window on the clk_cfg edge after both of its
  // channels were taken, if cfg_rst_n is still high there.
  function automatic bit write_started(longint taken_edge);
    return taken_edge >= 0 && taken_edge + 2 != cfg_low_edge;
  endfunction

  task automatic offer_event(int segment);
    for (int side = 0; side < 2; side++) begin
      next_word[side] = words_before(side, segment);
      word_limit[side] = words_before(side, segment + 1);
    end
    streams_held = 0;
  endtask

  task automatic wait_trailer(string name);
    automatic int waited = 0;
    while (sweep_words.size() == 0 || sweep_words[$][63] !== 1'b1) begin
      @(negedge clk_core);
      if (++waited > SWEEP_EVENT_CYCLES) begin
        fail($sformatf("%s: no trailer after %0d cycles, %0d words", name, waited, sweep_words.size()));
        return;
      end
    end
  endtask

  // The pulse starts on the falling edge on which the task is called. A core reset
  // offers the event from its start word again in the first cycle after the pulse.
  task automatic sweep_pulse(int kind, int restart_segment, bit release_jets);
    automatic int core_left = kind != CFG_ALONE ? CORE_RESET_CYCLES : 0;
    automatic int cfg_left = kind != CORE_ALONE ? CFG_RESET_CYCLES : 0;
    automatic bit restarted = restart_segment < 0 || kind == CFG_ALONE;
    if (core_left > 0) begin
      core_rst_n = 1'b0;
      sweep_number = 0;
      owes_a = 1;
      drift_a = 0;
    end
    if (cfg_left > 0)
      cfg_rst_n = 1'b0;
    while (core_left > 0 || cfg_left > 0) begin
      @(sample_core);
      if (core_left > 0) begin
        if (core_low_first < 0)
          core_low_first = cycle + 1;
        core_low_last = cycle + 1;
        core_left--;
      end
      // The counters are cleared on the two clk_core edges after this one, and a mark
      // reaches the count one edge after its cycle, so marks up to the second are lost.
      if (cfg_left > 0 && !clk_cfg) begin
        cfg_low_edge = cycle + 1;
        counter_base_edge = cycle + 3;
        cfg_left--;
      end
      if (core_left == 0 && !restarted) begin
        restart_request[0] = words_before(0, restart_segment);
        restart_request[1] = words_before(1, restart_segment);
        restarted = 1;
      end
      if (core_left == 0 && cfg_left == 0) begin
        if (release_jets) begin
          ready_forced_low = 0;
          ready_forced_high = 1;
        end
      end
      @(negedge clk_core);
      if (core_left == 0)
        core_rst_n = 1'b1;
      if (cfg_left == 0)
        cfg_rst_n = 1'b1;
    end
  endtask

  // An access made in the first cycle after the pulse must be taken and answered.
  task automatic read_first_cycle(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    axi_idle_time[1] = $time;
    axi_read(address, data, response, aborted);
    if (aborted || response !== OKAY || data !== expected)
      fail($sformatf("%s: read of %03h in the first cycle after the reset: %s %b %08h, expected %08h", name,
                     address, aborted ? "aborted" : "response", response, data, expected));
  endtask

  task automatic sweep_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response,
                             output bit aborted, output longint taken_edge);
    while (cfg_rst_n !== 1'b1)
      @(negedge clk_core);
    aw_taken_edge = -1;
    w_taken_edge = -1;
    axi_write(address, data, 4'hF, response, aborted);
    taken_edge = aw_taken_edge < 0 || w_taken_edge < 0 ? -1 : aw_taken_edge > w_taken_edge ? aw_taken_edge : w_taken_edge;
  endtask

  task automatic clear_pulse();
    core_low_first = -1;
    core_low_last = -1;
    cfg_low_edge = -1;
  endtask

  // A write that ends with SLVERR, or no response in a core reset, is a fault here.
  function automatic void check_responses(string name, int kind, bit aborted [2], logic [1:0] response [2]);
    for (int access = 0; access < 2; access++) begin
      if (!aborted[access] && response[access] !== OKAY)
        fail($sformatf("%s: write %0d answered %b", name, access, response[access]));
      if (kind == CORE_ALONE && aborted[access])
        fail($sformatf("%s: write %0d got no response", name, access));
    end
  endfunction

  task automatic write_settings(int threshold_index, int row_count_index, int map_segment, bit run);
    write_expect(THRESHOLD, sweep_threshold(threshold_index));
    write_expect(ROW_COUNT, sweep_row_count(row_count_index));
    for (int r = 0; r < HALO_REGISTERS; r++)
      write_expect(HALO_MAP + 12'(4 * r), field(map_segment, 16 + r));
    write_expect(CTRL, 32'(run));
  endtask

  task automatic wait_core_idle();
    wait_core_cycles(8);
    wait_idle();
  endtask

  // Halo map and run: the start words wait while run is clear, register 0 of the halo
  // map is written and then run is set, and the feeders take the map as the event pairs.
  task automatic halo_trial(int kind, int offset);
    automatic string name = $sformatf("halo map trial, %s at offset %0d", kind_names[kind], offset - SWEEP_LEAD);
    logic [1:0] response [2];
    bit aborted [2] = '{0, 1};
    longint taken_edge;
    write_expect(HALO_MAP, field(OLD_MAP, 16));
    write_expect(CTRL, 0);
    sweep_words.delete();
    offer_event(HALO_EVENT);
    clear_pulse();
    @(negedge clk_core);
    fork
      begin
        wait_core_cycles(offset);
        sweep_pulse(kind, HALO_EVENT, 0);
        read_first_cycle(ROW_COUNT, sweep_row_count(kind == CORE_ALONE ? 0 : 2), name);
      end
      begin
        wait_core_cycles(SWEEP_LEAD);
        sweep_write(HALO_MAP, field(HALO_EVENT, 16), response[0], aborted[0], taken_edge);

        // Run is set only on a map that no register reset has cleared since it was written.
        if (!aborted[0] && cfg_low_edge < 0 && cfg_rst_n === 1'b1)
          sweep_write(CTRL, 1, response[1], aborted[1], taken_edge);
      end
    join
    check_responses(name, kind, aborted, response);

    // After a register reset every setting is written again, run last.
    if (kind != CORE_ALONE)
      write_settings(0, 0, HALO_EVENT, 1);
    wait_trailer(name);
    if (!sweep_matches(HALO_EVENT, sweep_number))
      fail($sformatf("%s: %0d words do not give the event under the written map", name, sweep_words.size()));
    sweep_number++;
    if (next_word[0] != word_limit[0] || next_word[1] != word_limit[1])
      fail($sformatf("%s: tower words left over", name));
    streams_held = 1;
  endtask

  // Threshold and row count: both are written just before the event starts in the tiles.
  task automatic setting_trial(int kind, int offset);
    automatic string name = $sformatf("setting trial, %s at offset %0d", kind_names[kind], offset - SWEEP_LEAD);
    logic [1:0] response [2];
    bit aborted [2] = '{0, 1};
    longint taken_edge [2] = '{-1, -1};
    bit held [2][3];
    logic [31:0] data;
    automatic bit found = 0;
    write_expect(THRESHOLD, sweep_threshold(0));
    write_expect(ROW_COUNT, sweep_row_count(0));
    sweep_words.delete();
    offer_event(SETTING_EVENT);
    clear_pulse();
    wait_core_cycles(SWEEP_SETTING_DELAY - SWEEP_LEAD);
    fork
      begin
        wait_core_cycles(offset);
        sweep_pulse(kind, -1, 0);
        read_first_cycle(CTRL, kind == CORE_ALONE, name);
      end
      begin
        wait_core_cycles(SWEEP_LEAD);
        sweep_write(THRESHOLD, sweep_threshold(1), response[0], aborted[0], taken_edge[0]);
        if (!aborted[0])
          sweep_write(ROW_COUNT, sweep_row_count(1), response[1], aborted[1], taken_edge[1]);
      end
    join
    check_responses(name, kind, aborted, response);

    // A register holds the written value from its write on, and its reset value after a
    // register reset unless the write was taken after it.
    for (int setting = 0; setting < 2; setting++) begin
      automatic bit written = !aborted[setting] || write_started(taken_edge[setting]);
      automatic bit after_reset = cfg_low_edge >= 0 && taken_edge[setting] > cfg_low_edge;
      automatic int index = kind == CORE_ALONE || after_reset ? 1 : 2;
      held[setting] = '{1, written, kind != CORE_ALONE};
      read_expect(setting == 0 ? THRESHOLD : ROW_COUNT, data);
      if (data !== 32'(setting == 0 ? sweep_threshold(index) : sweep_row_count(index)))
        fail($sformatf("%s: %s reads %0d", name, setting == 0 ? "THRESHOLD" : "ROW_COUNT", data));
    end

    // The event is lost in a core reset. Otherwise it runs with the threshold and row
    // count that the registers held as it started.
    if (kind == CFG_ALONE) begin
      wait_trailer(name);
      for (int threshold = 0; threshold < 3; threshold++)
        for (int row_count = 0; row_count < 3; row_count++)
          if (held[0][threshold] && held[1][row_count] && sweep_matches(SETTING_EVENT + 3 * threshold + row_count,
                                                                        sweep_number))
            found = 1;
      if (!found)
        fail($sformatf("%s: %0d words match no pair of settings that the registers held", name,
                       sweep_words.size()));
      sweep_number++;
    end else begin
      wait_core_idle();
      if (sweep_words.size() != 0)
        fail($sformatf("%s: %0d words of an event lost in the reset", name, sweep_words.size()));
    end
    streams_held = 1;
    if (kind != CORE_ALONE)
      write_settings(0, 0, HALO_EVENT, 1);
  endtask

  // List window: a lower-half write fills the staging register and an upper-half write
  // commits the word to the SRAM. The bench can't see the sequencer's access, so it
  // checks the word that the row holds afterwards against the response.
  task automatic window_trial(int kind, int offset);
    automatic string name = $sformatf("window trial, %s at offset %0d", kind_names[kind], offset - SWEEP_LEAD);
    automatic logic [31:0] lower = 32'hA000_0000 | (kind << 8) | offset;
    automatic logic [31:0] upper = 32'hB000_0000 | (kind << 8) | offset;
    logic [1:0] response [2];
    bit aborted [2];
    longint taken_edge [2];
    logic [63:0] row;
    logic [63:0] written;
    automatic bit in_reset;
    automatic bit reached;
    clear_pulse();
    fork
      begin
        wait_core_cycles(offset);
        sweep_pulse(kind, -1, 0);
        read_first_cycle(INFO, ENTRIES, name);
      end
      begin
        wait_core_cycles(SWEEP_LEAD);
        sweep_write(window_address(0, SWEEP_ROW, 0), lower, response[0], aborted[0], taken_edge[0]);
        sweep_write(window_address(0, SWEEP_ROW, 1), upper, response[1], aborted[1], taken_edge[1]);
      end
    join
    wait_core_cycles(8);
    read_expect(window_address(0, SWEEP_ROW, 0), row[31:0]);
    read_expect(window_address(0, SWEEP_ROW, 1), row[63:32]);

    // The staging register keeps a lower half that was taken before a register reset.
    if (!aborted[0] || write_started(taken_edge[0]))
      staging_word = lower;
    written = {upper, staging_word};

    // The registers start the upper half one clk_cfg edge after they take it, and refuse
    // it there if the core shows in reset, which it does if the pin was low two edges
    // before, on the edge that took it.
    in_reset = taken_edge[1] >= 0 && core_low_at(taken_edge[1]);
    reached = !aborted[1] ? response[1] === OKAY : write_started(taken_edge[1]) && !core_low_near(taken_edge[1]);
    if (!aborted[1] && response[1] === OKAY && row !== written)
      fail($sformatf("%s: OKAY, but the row holds %016h, written %016h", name, row, written));
    if (!aborted[1] && response[1] !== OKAY && row !== window_row_word)
      fail($sformatf("%s: response %b, but the row changed from %016h to %016h", name, response[1],
                     window_row_word, row));
    if (!aborted[1] && in_reset && response[1] === OKAY)
      fail($sformatf("%s: an upper half that arrived in core reset was written", name));
    if (aborted[1] && row !== (reached ? written : window_row_word))
      fail($sformatf("%s: no response, the row holds %016h, expected %016h", name, row,
                     reached ? written : window_row_word));
    if (kind == CORE_ALONE && aborted[1])
      fail($sformatf("%s: the upper half got no response", name));
    if (!aborted[0] && response[0] !== OKAY)
      fail($sformatf("%s: the lower half answered %b", name, response[0]));
    if (kind == CORE_ALONE && aborted[0])
      fail($sformatf("%s: the lower half got no response", name));
    window_row_word = row;
  endtask

  // BACKPRESSURE_CYCLES counts while a trailer waits with jet_ready low. A read returns
  // the marks up to two edges before the clk_cfg edge on which axi_rvalid rises.
  task automatic counter_trial(int kind, int offset);
    automatic string name = $sformatf("counter trial, %s at offset %0d", kind_names[kind], offset - SWEEP_LEAD);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    automatic int waited = 0;
    sweep_words.delete();
    ready_forced_high = 0;
    ready_forced_low = 1;
    offer_event(QUIET_EVENT);
    while (jet_valid !== 1'b1 && waited < SWEEP_EVENT_CYCLES) begin
      @(negedge clk_core);
      waited++;
    end
    if (jet_valid !== 1'b1)
      fail($sformatf("%s: the trailer never reached the jet port", name));
    wait_core_cycles(4);
    clear_pulse();
    fork
      begin
        wait_core_cycles(offset);
        sweep_pulse(kind, -1, 1);
      end
      begin
        wait_core_cycles(SWEEP_LEAD);
        while (cfg_rst_n !== 1'b1)
          @(negedge clk_core);
        rvalid_rise_edge = -1;
        axi_read(BACKPRESSURE_CYCLES, data, response, aborted);
        if (!aborted && data !== 32'(backpressure_upto[rvalid_rise_edge - 2] - backpressure_upto[counter_base_edge]))
          fail($sformatf("%s: BACKPRESSURE_CYCLES reads %0d, %0d marked", name, data,
                         backpressure_upto[rvalid_rise_edge - 2] - backpressure_upto[counter_base_edge]));
        if (kind == CORE_ALONE && aborted)
          fail($sformatf("%s: the read got no response", name));
      end
    join

    // The trailer waits through a register reset and is taken in the first cycle after it.
    // A core reset withdraws it.
    wait_core_cycles(4);
    if (kind == CFG_ALONE) begin
      if (!sweep_matches(QUIET_EVENT, sweep_number))
        fail($sformatf("%s: the waiting trailer was not delivered", name));
      sweep_number++;
    end else begin
      if (sweep_words.size() != 0)
        fail($sformatf("%s: %0d words taken after a core reset", name, sweep_words.size()));
    end
    streams_held = 1;
    ready_forced_high = 0;
    rvalid_rise_edge = -1;
    read_expect(BACKPRESSURE_CYCLES, data);
    if (data !== 32'(backpressure_upto[rvalid_rise_edge - 2] - backpressure_upto[counter_base_edge]))
      fail($sformatf("%s: BACKPRESSURE_CYCLES reads %0d after the reset, %0d marked", name, data,
                     backpressure_upto[rvalid_rise_edge - 2] - backpressure_upto[counter_base_edge]));
    if (kind != CORE_ALONE)
      write_settings(0, 0, HALO_EVENT, 1);
  endtask

  // STATUS shows the core in reset from the third cycle of the pulse to the second cycle
  // after it, and idle throughout with no event in the core.
  task automatic status_trial(int kind, int offset);
    automatic string name = $sformatf("status trial, %s at offset %0d", kind_names[kind], offset - SWEEP_LEAD);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    clear_pulse();
    fork
      begin
        wait_core_cycles(offset);
        sweep_pulse(kind, -1, 0);
      end
      begin
        wait_core_cycles(SWEEP_LEAD);
        while (cfg_rst_n !== 1'b1)
          @(negedge clk_core);
        rvalid_rise_edge = -1;
        axi_read(STATUS, data, response, aborted);
        if (!aborted && data !== {30'd0, core_low_at(rvalid_rise_edge - 2), 1'b1})
          fail($sformatf("%s: STATUS reads %08h, read at edge %0d, core_rst_n low at edges %0d to %0d", name,
                         data, rvalid_rise_edge, core_low_first, core_low_last));
        if (kind == CORE_ALONE && aborted)
          fail($sformatf("%s: the read got no response", name));
      end
    join
    wait_core_cycles(4);
    if (kind != CORE_ALONE)
      write_settings(0, 0, HALO_EVENT, 0);
  endtask

  // SKIP COUNTS AND SIGN
  // A register reset clears the counts on the two clk_core edges after the first
  // clk_cfg edge with the pin high again, as it does the other counters. STEP_CLEAR
  // clears them on the two clk_core edges after the one that offers its response, and
  // marks that reach the count there are lost.
  function automatic int skips_since(longint read_edge, longint base_edge);
    return skips_upto[read_edge - 2] - skips_upto[base_edge];
  endfunction

  // Edges at which side A took a skip, near the register reset of the trial
  function automatic string marked_edges();
    string text = "";
    for (longint edge_number = cfg_low_edge - 4; edge_number <= cfg_low_edge + 8; edge_number++)
      if (skips_upto.exists(edge_number) && skips_upto.exists(edge_number - 1) &&
          skips_upto[edge_number] != skips_upto[edge_number - 1])
        text = {text, $sformatf(" %0d", edge_number)};
    return text;
  endfunction

  function automatic longint cleared_edge(longint read_edge);
    return cfg_low_edge >= 0 && read_edge > cfg_low_edge ? cfg_low_edge + 2 : skip_base_edge;
  endfunction

  task automatic wait_words(string name);
    automatic int waited = 0;
    while (next_word[0] < word_limit[0] || next_word[1] < word_limit[1]) begin
      @(negedge clk_core);
      if (++waited > SWEEP_EVENT_CYCLES) begin
        fail($sformatf("%s: tower words left over", name));
        return;
      end
    end
  endtask

  // Offers a segment of quiet events and checks their trailers in turn.
  task automatic sweep_events(int segment, string name);
    automatic int waited = 0;
    automatic int first = expected_before(segment);
    sweep_words.delete();
    offer_event(segment);
    while (sweep_words.size() < field(segment, 6) && waited < SWEEP_EVENT_CYCLES) begin
      @(negedge clk_core);
      waited++;
    end
    foreach (sweep_words[i])
      if (i >= field(segment, 6) || sweep_words[i] !== numbered(expected_words[first + i], sweep_number + i))
        fail($sformatf("%s: word %0d reads %016h", name, i, sweep_words[i]));
    if (sweep_words.size() != field(segment, 6))
      fail($sformatf("%s: %0d of %0d words", name, sweep_words.size(), field(segment, 6)));
    sweep_number += field(segment, 6);
    wait_words(name);
    sweep_words.delete();
  endtask

  // The sides drift four apart from a reference pairing, and the next pairing sets bit 2.
  task automatic raise_drift(string name);
    sweep_events(DRIFT_EVENTS, name);
    out_of_step_set = field(DRIFT_EVENTS, FIELD_OUT_OF_STEP) != 0;
    drift_standing = out_of_step_set;
    drift_a = field(DRIFT_EVENTS, FIELD_DRIFT);
  endtask

  // STATUS and SKIPPED_A read around the reset. The core keeps both, and a register reset
  // clears them. Under cfg_rst_n alone a train of skips runs through the pulse, and the
  // count starts again with the skips after it.
  task automatic step_trial(int kind, int offset);
    automatic string name = $sformatf("step trial, %s at offset %0d", kind_names[kind], offset - SWEEP_LEAD);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    automatic int expected;
    ready_forced_low = 0;
    if (kind == CORE_ALONE) begin
      offer_event(SKIP_TRAIN);
      wait_words(name);
    end else if (kind == BOTH_RESETS)
      raise_drift(name);
    else begin
      sweep_words.delete();
      offer_event(RAISE_EVENT);
      while (next_word[0] < words_before(0, RAISE_EVENT) + 90)
        @(negedge clk_core);
      out_of_step_set |= drift_standing;
    end
    clear_pulse();
    fork
      begin
        wait_core_cycles(offset);
        sweep_pulse(kind, -1, 0);
      end
      begin
        wait_core_cycles(SWEEP_LEAD);
        while (cfg_rst_n !== 1'b1)
          @(negedge clk_core);
        rvalid_rise_edge = -1;
        axi_read(STATUS, data, response, aborted);
        expected = cfg_low_edge >= 0 && rvalid_rise_edge > cfg_low_edge ? 0 : int'(out_of_step_set);
        if (!aborted && (data[2] !== 1'(expected) || data[1] !== core_low_at(rvalid_rise_edge - 2) ||
                         !status_unused_clear(data)))
          fail($sformatf("%s: STATUS reads %08h at edge %0d, bit 2 expected %0d", name, data,
                         rvalid_rise_edge, expected));
        if (kind == CORE_ALONE && aborted)
          fail($sformatf("%s: the STATUS read got no response", name));
        while (cfg_rst_n !== 1'b1)
          @(negedge clk_core);
        rvalid_rise_edge = -1;
        axi_read(SKIPPED_A, data, response, aborted);
        expected = aborted ? 0 : skips_since(rvalid_rise_edge, cleared_edge(rvalid_rise_edge));
        if (!aborted && data !== 32'(expected))
          fail($sformatf("%s: SKIPPED_A reads %0d at edge %0d, expected %0d, the skips taken from edge %0d to %0d (cfg_rst_n low at clk_cfg edge %0d, high at %0d, skips taken at edges%s)",
                         name, data, rvalid_rise_edge, expected, cleared_edge(rvalid_rise_edge) + 1,
                         rvalid_rise_edge - 2, cfg_low_edge, cfg_low_edge + 2, marked_edges()));
        if (kind == CORE_ALONE && aborted)
          fail($sformatf("%s: the SKIPPED_A read got no response", name));
        if (!aborted && kind == CFG_ALONE)
          $display("%s: SKIPPED_A %0d at edge %0d, cfg_rst_n low at clk_cfg edge %0d, skips taken at edges%s",
                   name, data, rvalid_rise_edge, cfg_low_edge, marked_edges());
      end
    join
    if (cfg_low_edge >= 0) begin
      skip_base_edge = cfg_low_edge + 2;
      out_of_step_set = 0;
    end
    if (core_low_first >= 0)
      drift_standing = 0;
    if (kind == CFG_ALONE) begin
      write_settings(0, 0, HALO_EVENT, 1);
      wait_trailer(name);
      if (!sweep_matches(RAISE_EVENT, sweep_number))
        fail($sformatf("%s: the quiet event was not delivered", name));
      sweep_number++;
      wait_words(name);
    end else if (kind == BOTH_RESETS)
      write_settings(0, 0, HALO_EVENT, 1);
    streams_held = 1;
  endtask

  // STEP_CLEAR written around the reset. It ends with OKAY under core_rst_n alone, and a
  // register reset clears the counts anyway. Under cfg_rst_n alone a train of skips runs
  // through both, and SKIPPED_A then holds the skips after the later clear.
  task automatic clear_trial(int kind, int offset);
    automatic string name = $sformatf("clear trial, %s at offset %0d", kind_names[kind], offset - SWEEP_LEAD);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    automatic longint base;
    automatic longint free_base;
    automatic longint response_edge = -1;
    ready_forced_low = 0;
    offer_event(SKIP_TRAIN);
    if (kind == CFG_ALONE) begin
      while (next_word[0] < words_before(0, SKIP_TRAIN) + 4)
        @(negedge clk_core);
    end else
      wait_words(name);
    clear_pulse();
    fork
      begin
        wait_core_cycles(offset);
        sweep_pulse(kind, -1, 0);
      end
      begin
        wait_core_cycles(SWEEP_LEAD);
        while (cfg_rst_n !== 1'b1)
          @(negedge clk_core);
        bvalid_rise_edge = -1;
        axi_write(STEP_CLEAR, 32'h1, 4'hF, response, aborted);
        if (!aborted && response !== OKAY)
          fail($sformatf("%s: STEP_CLEAR answered %b", name, response));
        if (kind == CORE_ALONE && aborted)
          fail($sformatf("%s: STEP_CLEAR got no response", name));
        if (!aborted)
          response_edge = bvalid_rise_edge;
      end
    join
    // Skips taken at the response edge and the one after reach the count on the clearing
    // edges, where the order is free, so either outcome is accepted for those two.
    base = cfg_low_edge >= 0 ? cfg_low_edge + 2 : skip_base_edge;
    free_base = base;
    if (response_edge + 1 > base)
      base = response_edge + 1;
    if (response_edge - 1 > free_base)
      free_base = response_edge - 1;
    if (kind != CORE_ALONE)
      write_settings(0, 0, HALO_EVENT, 1);
    wait_words(name);
    wait_core_cycles(4);
    rvalid_rise_edge = -1;
    read_expect(SKIPPED_A, data);
    if (data < 32'(skips_since(rvalid_rise_edge, base)) || data > 32'(skips_since(rvalid_rise_edge, free_base)))
      fail($sformatf("%s: SKIPPED_A reads %0d, %0d to %0d marked after edge %0d or %0d (STEP_CLEAR response at %0d)",
                     name, data, skips_since(rvalid_rise_edge, base), skips_since(rvalid_rise_edge, free_base),
                     base, free_base, response_edge));
    read_check(SKIPPED_B, 0, $sformatf("%s: SKIPPED_B", name));
    read_expect(STATUS, data);
    if (data[2] !== 1'b0 || data[13:8] !== 6'(drift_a) || !status_unused_clear(data))
      fail($sformatf("%s: STATUS reads %08h after the clear, DRIFT expected %0d", name, data, drift_a));
    while (base > free_base && 32'(skips_since(rvalid_rise_edge, base)) < data)
      base--;
    skip_base_edge = base;
    out_of_step_set = 0;
    if (core_low_first >= 0)
      drift_standing = 0;
    streams_held = 1;
  endtask

  // The core keeps the sign through its own reset, so one drift serves every trial of
  // core_rst_n alone. Under cfg_rst_n alone the drift stands and each trial's quiet
  // event sets the bit again, and with both resets each trial starts a new drift. A
  // core reset at the end brings the sides back in step for the trials that follow.
  function automatic bit sign_offset_used(int kind, int offset);
    case (kind)
      CORE_ALONE: return offset == 2 || offset == 6;
      BOTH_RESETS: return offset == 0 || offset == 3 || offset == 6;
      default: return 1;
    endcase
  endfunction

  task automatic sign_trials(int kind);
    write_settings(0, 0, HALO_EVENT, 1);
    if (kind != BOTH_RESETS)
      raise_drift($sformatf("drift before the %s trials", kind_names[kind]));
    foreach (SWEEP_SIGN_OFFSETS[i])
      if (sign_offset_used(kind, SWEEP_SIGN_OFFSETS[i]))
        step_trial(kind, SWEEP_SIGN_OFFSETS[i]);
    foreach (SWEEP_SIGN_OFFSETS[i])
      if (sign_offset_used(kind, SWEEP_SIGN_OFFSETS[i]))
        clear_trial(kind, SWEEP_SIGN_OFFSETS[i]);
    if (drift_standing) begin
      clear_pulse();
      @(negedge clk_core);
      sweep_pulse(CORE_ALONE, -1, 0);
      drift_standing = 0;
    end
    write_expect(CTRL, 0);
    wait_core_idle();
  endtask

  task automatic run_reset_sweep();
    checking = 0;
    backpressure_upto[0] = 0;
    write_settings(0, 0, OLD_MAP, 0);
    write_expect(window_address(0, SWEEP_ROW, 0), 32'h0);
    write_expect(window_address(0, SWEEP_ROW, 1), 32'h0);
    window_row_word = '0;
    staging_word = '0;
    sweep_capture = 1;
    for (int kind = CORE_ALONE; kind <= BOTH_RESETS; kind++) begin
      for (int offset = 0; offset < SWEEP_HALO_OFFSETS; offset++)
        halo_trial(kind, offset);
      for (int offset = 0; offset < SWEEP_SETTING_OFFSETS; offset++)
        setting_trial(kind, offset);
      for (int offset = 0; offset < SWEEP_READ_OFFSETS; offset++)
        counter_trial(kind, offset);
      write_expect(CTRL, 0);
      wait_core_idle();
      for (int offset = 0; offset < SWEEP_READ_OFFSETS; offset++)
        status_trial(kind, offset);
      for (int offset = 0; offset < SWEEP_WINDOW_OFFSETS; offset++)
        window_trial(kind, offset);
      $display("%s: skip counts and sign from cycle %0d", kind_names[kind], cycle);
      sign_trials(kind);
      if (kind != CORE_ALONE)
        write_settings(0, 0, OLD_MAP, 0);
      $display("%s: swept by cycle %0d, %0d errors so far", kind_names[kind], cycle, errors);
    end
  endtask

  // MAIN
  initial begin
    logic [31:0] info;
    string cases;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // The cases of a patched copy lie in the copy's own folder.
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    void'($urandom(seed));

    $readmemh({cases, "/", test_name, "/meta.hex"}, meta);
    $readmemh({cases, "/", test_name, "/lists.hex"}, list_words);
    $readmemh({cases, "/", test_name, "/tower_a.hex"}, stream_a);
    $readmemh({cases, "/", test_name, "/tower_b.hex"}, stream_b);
    $readmemh({cases, "/", test_name, "/expected.hex"}, expected_words);
    segments = int'(meta[0]);
    for (int i = 0, position = -1; i < MAX_WORDS; i++) begin
      if (stream_a[i][60] === 1'b1)
        position = 0;
      else if (position >= 0 && position < 85)
        position++;
      else
        position = -1;
      hunted_a[i] = position < 0;
    end
    skips_upto[0] = 0;
    total_expected = int'(meta[4]);
    list_rows = 1;
    for (int segment = 0; segment < segments && segment < MAX_SEGMENTS; segment++)
      if (field(segment, 1) > list_rows)
        list_rows = field(segment, 1);
    if ($isunknown(meta[0]) || segments < 1 || segments > MAX_SEGMENTS || int'(meta[1]) != ENTRIES) begin
      $display("ERROR: no case files for test %s at %0d entries", test_name, ENTRIES);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s seed %0d period %0.4f ns: %0d segments, %0d words expected", test_name, seed,
             period_ns, segments, total_expected);

    // Idle ports
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    jet_ready = 1'b0;
    for (int side = 0; side < 2; side++) begin
      next_word[side] = 0;
      word_limit[side] = 0;
      pause_left[side] = 0;
      for (int segment = 0; segment < MAX_SEGMENTS; segment++)
        pause_done[segment][side] = 0;
      last_start[side] = 0;
      gap_percent[side] = 0;
      tower_valid[side] = 1'b0;
      tower_data[side] = '0;
    end
    streams_held = 0;

    // Jet port behaviour of each run
    case (test_name)
      "workload", "reset_core", "reset_cfg", "reset_both", "malformed", "skew": ready_low_percent = 10;
      "dense": ready_bursts = 1;
      "registers", "rowcount": ready_low_percent = 25;
      "empty_backpressure": ready_forced_low = 1;
      default: ready_low_percent = 0;
    endcase
    if (test_name == "malformed" || test_name == "registers") begin
      gap_percent[0] = 5;
      gap_percent[1] = 5;
    end

    // Reset, both clocks running. The sweep starts from both resets at their minimum
    // lengths, so that a netlist run begins from its random power-up state.
    if (test_name == "reset_sweep") begin
      watchdog_limit = SWEEP_WATCHDOG_CYCLES;
      @(sample_cfg);
      @(negedge clk_core);
      cfg_rst_n = 1'b1;
      @(negedge clk_core);
      core_rst_n = 1'b1;
    end else begin
      repeat (8) @(sample_cfg);
      @(negedge clk_core);
      cfg_rst_n = 1'b1;
      if (test_name != "registers")
        core_rst_n = 1'b1;
    end
    wait_core_cycles(4);
    checking = 1;

    check_release();
    if (test_name != "registers") begin
      read_expect(INFO, info);
      if (info[7:0] !== 8'(ENTRIES))
        fail($sformatf("INFO reads %08h", info));
      load_lists();
      check_lists(list_rows - 1);
    end
    case (test_name)
      "workload": begin
        run_plain(0);
        figure_event_cycles("event_cycles");
      end
      "nostall": begin
        run_plain(1);
        figure_event_cycles("nostall_event_cycles");
      end
      "reset_core": run_reset("core");
      "reset_cfg": run_reset("cfg");
      "reset_both": run_reset("both");
      "registers": run_registers();
      "reset_sweep": run_reset_sweep();
      "empty_backpressure": run_empty_backpressure();
      "dense", "malformed", "skew", "rowcount": run_plain(0);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "reset_sweep" && expected_index != total_expected)
      fail($sformatf("ended at word %0d of %0d", expected_index, total_expected));
    check_final_sign();
    finish_run();
  end

  // Release 1.0 has no skip counts and answers their addresses with SLVERR.
  task automatic check_release();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    axi_read(SKIPPED_A, data, response, aborted);
    if (response !== OKAY) begin
      fail($sformatf("SKIPPED_A (%03h) answers %b: the design lacks the skip counts and STEP_CLEAR of release 1.1",
                     SKIPPED_A, response));
      finish_run();
    end
  endtask

  // Sides in step never show the sign.
  task automatic check_final_sign();
    logic [31:0] status;
    automatic bit sweep = test_name == "reset_sweep";
    automatic int expected = sweep ? int'(out_of_step_set) : field(segments - 1, FIELD_OUT_OF_STEP);
    automatic int drift = sweep ? drift_a : field(segments - 1, FIELD_DRIFT);
    read_expect(STATUS, status);
    if (status[2] !== 1'(expected) || status[13:8] !== 6'(drift))
      fail($sformatf("STATUS reads %08h at the end of the run, expected bit 2 %0d and DRIFT %0d", status, expected,
                     $signed(6'(drift))));
  endtask

  task automatic finish_run();
    if (finished)
      wait (0);
    finished = 1;
    wait_core_cycles(4);
    $display("test %s: %0d words checked, %0d cycles, %0d errors", test_name, received, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG
  localparam longint WATCHDOG_CYCLES = 60000;
  localparam longint SWEEP_WATCHDOG_CYCLES = 120000;
  longint watchdog_limit = WATCHDOG_CYCLES;

  initial begin
    wait (cycle >= watchdog_limit);
    fail($sformatf("watchdog: run not finished after %0d cycles, at word %0d of %0d", cycle,
                   expected_index, total_expected));
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// Four-state check that no control output is unknown once both resets have acted.
`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORE_HIGH_PS = 444;
  localparam int CORE_LOW_PS = 445;
  localparam int CYCLES_BEFORE_RESET = 8;
  localparam int CORE_RESET_CYCLES = 2;          // minimum length of core_rst_n
  localparam int CFG_RESET_CYCLES = 1;           // minimum length of cfg_rst_n, in clk_cfg cycles
  localparam int SETTLE_CYCLES = 2;              // the two reset stages ahead of the port logic
  localparam int CHECKED_CYCLES = 300;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        tower_a_valid = 1'b0;
  logic        tower_a_ready;
  logic [63:0] tower_a_data = '0;
  logic        tower_b_valid = 1'b0;
  logic        tower_b_ready;
  logic [63:0] tower_b_data = '0;
  logic        jet_valid;
  logic        jet_ready = 1'b0;
  logic [63:0] jet_data;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  pyramid_fjf dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .clk_cfg       (clk_cfg),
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

  // CLOCKS
  // clk_cfg toggles on every rising edge of clk_core, so their rising edges
  // are aligned as at the block's pins.
  initial begin
    forever begin
      #(CORE_LOW_PS * 1ps);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(CORE_HIGH_PS * 1ps);
      clk_core = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(tower_a_ready)) names = {names, " tower_a_ready"};
    if ($isunknown(tower_b_ready)) names = {names, " tower_b_ready"};
    if ($isunknown(jet_valid)) names = {names, " jet_valid"};
    if ($isunknown(axi_awready)) names = {names, " axi_awready"};
    if ($isunknown(axi_wready)) names = {names, " axi_wready"};
    if ($isunknown(axi_arready)) names = {names, " axi_arready"};
    if ($isunknown(axi_bvalid)) names = {names, " axi_bvalid"};
    if ($isunknown(axi_rvalid)) names = {names, " axi_rvalid"};
    if ($isunknown(axi_bresp)) names = {names, $sformatf(" axi_bresp=%b", axi_bresp)};
    if ($isunknown(axi_rresp)) names = {names, $sformatf(" axi_rresp=%b", axi_rresp)};
    if ($isunknown(scan_out)) names = {names, $sformatf(" scan_out=%b", scan_out)};
    return names;
  endfunction

  // SEQUENCE
  // Both resets start on the same falling edge of clk_core, just after a
  // rising edge of clk_cfg, and each stays low for its minimum length. The
  // design's assertions are held off until the resets have acted, since from
  // an unknown start they see X before the reset reaches their registers.
  int errors = 0;

  initial begin
    $assertoff(0, dut);
    repeat (CYCLES_BEFORE_RESET) @(negedge clk_core);
    while (!clk_cfg)
      @(negedge clk_core);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int cycle = 0; cycle < 2 * CFG_RESET_CYCLES || cycle < CORE_RESET_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (cycle + 1 == CORE_RESET_CYCLES)
        core_rst_n = 1'b1;
      if (cycle + 1 == 2 * CFG_RESET_CYCLES)
        cfg_rst_n = 1'b1;
    end

    repeat (SETTLE_CYCLES) @(negedge clk_core);
    $asserton(0, dut);
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      string names;
      names = unknown_outputs();
      if (names != "") begin
        if (errors < 10)
          $display("cycle %0d after reset: unknown:%s", SETTLE_CYCLES + cycle, names);
        errors++;
      end
      @(negedge clk_core);
    end

    if (errors != 0) begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS: %0d cycles with every control output known", CHECKED_CYCLES);
    end
    $finish;
  end

endmodule

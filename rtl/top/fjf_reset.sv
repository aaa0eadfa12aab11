// Reset distribution for the core units, the eight tiles and the registers.
module fjf_reset
  import fjf_pkg::*;
(
  input  logic               clk_core,
  input  logic               core_rst_n,
  input  logic               clk_cfg,
  input  logic               cfg_rst_n,
  output logic               port_reset_n,     // stream handshakes and list window, one edge ahead of the core units
  output logic               core_reset_n,     // feeders, sequencer, output
  output logic [OCTANTS-1:0] tile_reset_n,
  output logic               core_in_reset,
  output logic               cfg_reset_n
);

  // MINIMUM LENGTHS
  // core_rst_n must be low for at least 2 clk_core cycles. Both stages below
  // keep its length. The stall flop clears on the first reset edge, and the
  // pipeline stages it gates in the tiles and the top take the reset only on
  // the second. core_in_reset must also be high at one clk_cfg edge, which
  // comes on every second core edge, so that the registers drop a list window
  // request before the sequencer leaves reset.
  // cfg_rst_n must be low for at least 1 clk_cfg cycle. The AXI channels take
  // the pin and the settings its registered copy, each clearing on one edge,
  // and the counters see the copy on two clk_core edges.

  // CORE
  // The core and tile outputs follow the pin by two edges. The per-tile flops are kept
  // apart so that each can be placed beside its tile.
  logic core_reset_stage_n;

  always_ff @(posedge clk_core) begin
    core_reset_stage_n <= core_rst_n;
    core_reset_n <= core_reset_stage_n;
    tile_reset_n <= {OCTANTS{core_reset_stage_n}};
  end

  assign core_in_reset = !core_reset_n;

  // The stream ports' ready and valid flops clear from the first stage, one
  // edge before the units behind them, so that no word is handed over at an
  // edge at which those units are reset.
  assign port_reset_n = core_reset_stage_n;

  // REGISTERS
  always_ff @(posedge clk_cfg)
    cfg_reset_n <= cfg_rst_n;

endmodule

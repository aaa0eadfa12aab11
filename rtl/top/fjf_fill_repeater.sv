// Register stage on both fill buses, placed between the feeders and the tiles.
module fjf_fill_repeater
  import fjf_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 core_rst_n,

  // FROM THE FEEDERS
  input  logic [OCTANTS-1:0]   fill_a_valid,
  input  logic [5:0]           fill_a_addr,
  input  logic [5:0]           fill_a_mask,
  input  logic [59:0]          fill_a_data,
  input  logic [OCTANTS-1:0]   fill_b_valid,
  input  logic [5:0]           fill_b_addr,
  input  logic [5:0]           fill_b_mask,
  input  logic [59:0]          fill_b_data,

  // TO THE TILES
  output logic [OCTANTS-1:0]   tile_fill_a_valid,
  output logic [5:0]           tile_fill_a_addr,
  output logic [5:0]           tile_fill_a_mask,
  output logic [59:0]          tile_fill_a_data,
  output logic [OCTANTS-1:0]   tile_fill_b_valid,
  output logic [5:0]           tile_fill_b_addr,
  output logic [5:0]           tile_fill_b_mask,
  output logic [59:0]          tile_fill_b_data
);

  // This stage delays the buffer writes but not half_complete, which the
  // feeders set on the edge after the last write of a half leaves them (E1).
  // The load word then reaches L2 on E2 at the earliest and the tiles' L3 on
  // E3, the tile's load counter starts on E4 and the first buffer read is on
  // E5. The last write reaches this stage on E1, the tile's fill register on
  // E2 and the buffer on E3, so it is written two edges before that read.
  // The stall can only hold the load word back.

  // VALIDS
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      tile_fill_a_valid <= '0;
      tile_fill_b_valid <= '0;
    end else begin
      tile_fill_a_valid <= fill_a_valid;
      tile_fill_b_valid <= fill_b_valid;
    end
  end

  // BUS A
  always_ff @(posedge clk_core) begin
    if (|fill_a_valid) begin
      tile_fill_a_addr <= fill_a_addr;
      tile_fill_a_mask <= fill_a_mask;
      tile_fill_a_data <= fill_a_data;
    end
  end

  // BUS B
  always_ff @(posedge clk_core) begin
    if (|fill_b_valid) begin
      tile_fill_b_addr <= fill_b_addr;
      tile_fill_b_mask <= fill_b_mask;
      tile_fill_b_data <= fill_b_data;
    end
  end

endmodule

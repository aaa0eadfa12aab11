module fjf_bank_load_window
  import fjf_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               reset_n,
  input  logic                               stall,
  input  logic                               load_valid,
  input  logic                               load_half,
  input  logic                               load_side,
  input  logic                               fill_valid,
  input  logic [5:0]                         fill_addr,
  input  logic [63:0]                        fill_data,
  input  logic [63:0]                        fill_mask,
  output logic [ENTRIES-1:0][TOWER_BITS-1:0] towers
);

  // L3 COPY OF THE LOAD WORD
  // As in the tile: cleared in reset, held while the stall is high.
  logic l3_load_valid;
  logic l3_load_half;
  logic l3_load_side;

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      l3_load_valid <= 1'b0;
    else if (!stall)
      l3_load_valid <= load_valid;
    if (!stall) begin
      l3_load_half <= load_half;
      l3_load_side <= load_side;
    end
  end

  // LOAD AND BANK
  logic                                buffer_read;
  logic [5:0]                          buffer_read_addr;
  logic [63:0]                         buffer_read_data;
  logic [WORDS-1:0]                    word_write;
  logic [ENTRIES-1:0][TOWER_BITS-1:0]  bank;

  fjf_tile_bank_load u_bank_load (
    .clk              (clk_core),
    .reset_n          (reset_n),
    .stall            (stall),
    .l3_load_valid    (l3_load_valid),
    .l3_load_half     (l3_load_half),
    .l3_load_side     (l3_load_side),
    .buffer_read      (buffer_read),
    .buffer_read_addr (buffer_read_addr),
    .word_write       (word_write)
  );

  fjf_regfile_64x64 u_buffer (
    .write_clk  (clk_core),
    .write      (fill_valid),
    .write_addr (fill_addr),
    .write_data (fill_data),
    .write_mask (fill_mask),
    .read_clk   (clk_core),
    .read       (buffer_read),
    .read_addr  (buffer_read_addr),
    .read_data  (buffer_read_data)
  );

  fjf_tower_bank u_tower_bank (
    .clk        (clk_core),
    .scan_en    (1'b0),
    .word_write (word_write),
    .word_data  (buffer_read_data[6*TOWER_BITS-1:0]),
    .towers     (bank)
  );

  // BANK AS A PASS-1 GATHER SEES IT
  // A pass-1 gather reads the bank only after a whole load since the last
  // reset, because the specification gives the bank no value after a reset,
  // and never from the edge at which a load word enters L3 to the load's last
  // bank write, WORDS + 3 edges after the word leaves L3. The bank is compared
  // only in those cycles.
  localparam int LOAD_EDGES = WORDS + 3;

  logic       bank_loaded;
  logic [4:0] load_edges_left;

  always_ff @(posedge clk_core) begin
    if (load_edges_left != '0)
      load_edges_left <= load_edges_left - 5'd1;
    if (!reset_n) begin
      bank_loaded <= 1'b0;
    end else if (l3_load_valid && !stall) begin
      bank_loaded <= 1'b1;
      load_edges_left <= 5'(LOAD_EDGES);
    end
  end

  assign towers = (bank_loaded && !l3_load_valid && load_edges_left == '0) ? bank : '0;

endmodule

// Tower bank in flops, written one buffer word at a time by the bank load.
module fjf_tower_bank
  import fjf_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic [WORDS-1:0]                   word_write,   // one-hot
  input  logic [5:0][TOWER_BITS-1:0]         word_data,
  output logic [ENTRIES-1:0][TOWER_BITS-1:0] towers
);

  // Entries past ENTRIES in the last word are not built.
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic word_clk;

    fjf_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write[word]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    for (genvar slot = 0; slot < 6; slot++) begin : g_slot
      if (6 * word + slot < ENTRIES) begin : g_entry
        logic [TOWER_BITS-1:0] tower;

        always_ff @(posedge word_clk)
          tower <= word_data[slot];

        assign towers[6 * word + slot] = tower;
      end
    end
  end

endmodule

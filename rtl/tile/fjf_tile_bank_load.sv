// Bank load sequencing from the tower buffer into the tower bank.
module fjf_tile_bank_load
  import fjf_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               stall,
  input  logic               l3_load_valid,
  input  logic               l3_load_half,
  input  logic               l3_load_side,
  output logic               buffer_read,
  output logic [5:0]         buffer_read_addr,   // {half, side, word}
  output logic [WORDS-1:0]   word_write          // one-hot, bank word to capture
);

  localparam logic [3:0] LAST_WORD = 4'(WORDS - 1);

  logic       start;
  logic       reading;
  logic [3:0] read_word;
  logic [1:0] read_side;     // {half, side}
  logic       capturing;
  logic [3:0] capture_word;

  // The load starts on the edge at which its word leaves L3. From then on the
  // counter runs free of the stall, because a held read address would make the
  // buffer return the same word twice.
  assign start = l3_load_valid & ~stall;

  // READ COUNTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      capturing <= 1'b0;
    end else begin
      capturing <= reading;
      if (start)
        reading <= 1'b1;
      else if (read_word == LAST_WORD)
        reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    capture_word <= read_word;
    if (start) begin
      read_word <= 4'd0;
      read_side <= {l3_load_half, l3_load_side};
    end else if (reading) begin
      read_word <= read_word + 4'd1;
    end
  end

  assign buffer_read = reading;
  assign buffer_read_addr = {read_side, read_word};

  // CAPTURE SELECT
  always_comb begin
    for (int word = 0; word < WORDS; word++)
      word_write[word] = capturing & (capture_word == 4'(word));
  end

  // ASSERTIONS
  // Checks start after a reset of two edges from the pin. The first three
  // samples of reset_n are not counted, because they are the power-up values
  // of the three reset flops between the pin and the tile's logic and can
  // fake a reset that the top never saw. The flag is sampled in each
  // antecedent, since disable iff reads current values and would judge the
  // arming edge itself.
  /* verilator lint_off PROCASSINIT */             // power-up values for the checks alone
  logic [2:0] power_up_samples = 3'b111;
  logic       reset_edge = 1'b0;
  logic       checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    power_up_samples <= {power_up_samples[1:0], 1'b0};
    reset_edge <= !reset_n && !power_up_samples[2];
    if (reset_edge && !reset_n)
      checks_armed <= 1'b1;
  end

  capture_follows_read : assert property (
    @(posedge clk) disable iff (!reset_n) checks_armed && (|word_write) |-> $past(buffer_read)
  );

  no_overlapping_load : assert property (
    @(posedge clk) disable iff (!reset_n) checks_armed && start |-> !reading
  );

endmodule

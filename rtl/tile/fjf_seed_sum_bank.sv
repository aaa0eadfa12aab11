// Seed-sum bank in flops, one clock gate a row.
module fjf_seed_sum_bank
  import fjf_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           write,
  input  logic [INDEX_BITS-1:0]          write_row,
  input  logic [SUM_BITS:0]              write_value,   // {flag, sum}
  output logic [ENTRIES-1:0][SUM_BITS:0] sums
);

  logic [ENTRIES-1:0] row_select;

  fjf_index_decode u_decode (
    .index  (write_row),
    .select (row_select)
  );

  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    logic              row_clk;
    logic [SUM_BITS:0] row_value;

    fjf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & row_select[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk)
      row_value <= write_value;

    assign sums[row] = row_value;
  end

endmodule

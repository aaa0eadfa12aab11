// Behavioural model of the fakeram7_128x64 single-port SRAM.
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  // An unknown address or write enable on an active cycle spoils the whole array,
  // because the real macro gives no guarantee about which row was touched.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ($isunknown({ce_in, we_in, addr_in})) begin
        for (int row = 0; row < 128; row++)
          memory[row] <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // Read data is only defined in the cycle after a read.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;
  end

endmodule

// Single-port 128 x 64 SRAM wrapper.
module fjf_sram_128x64 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // CLOCK GATE
  // The clock runs only in cycles with a read or a write, because the
  // macro's clock pin draws most of its power whether it is enabled or not.
  // Read data is undefined after a cycle without a read, so holding it
  // instead changes nothing that is used.
  logic gated_clk;

  fjf_clock_gate u_gate (
    .clk         (clk),
    .enable      (read | write),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

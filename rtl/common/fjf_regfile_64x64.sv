// Two-port 64 x 64 register file wrapper with bit write mask.
module fjf_regfile_64x64 (
  input  logic        write_clk,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_clk,
  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  // CLOCK GATES
  // Each port's clock runs only in the cycles that it is used, because the
  // macro's clock pins draw most of its power whether it is enabled or not.
  // The macro's read data is undefined after a cycle without a read, so
  // holding it instead changes nothing that is used.
  logic write_gated_clk;
  logic read_gated_clk;

  fjf_clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write),
    .test_enable (1'b0),
    .gated_clk   (write_gated_clk)
  );

  fjf_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read),
    .test_enable (1'b0),
    .gated_clk   (read_gated_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_gated_clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_gated_clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule

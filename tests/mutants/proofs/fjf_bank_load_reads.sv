module fjf_bank_load_reads
  import fjf_pkg::*;
(
  input  logic             clk_core,
  input  logic             reset_n,
  input  logic             stall,
  input  logic             l3_load_valid,
  input  logic             l3_load_half,
  input  logic             l3_load_side,
  output logic             buffer_read,
  output logic [5:0]       buffer_read_addr,
  output logic [WORDS-1:0] word_write
);

  logic [5:0] address;

  fjf_tile_bank_load u_bank_load (
    .clk              (clk_core),
    .reset_n          (reset_n),
    .stall            (stall),
    .l3_load_valid    (l3_load_valid),
    .l3_load_half     (l3_load_half),
    .l3_load_side     (l3_load_side),
    .buffer_read      (buffer_read),
    .buffer_read_addr (address),
    .word_write       (word_write)
  );

  // The tower buffer takes its read address only in a cycle with a read, so
  // the address is compared only then.
  assign buffer_read_addr = buffer_read ? address : '0;

endmodule

module fjf_compactor_ring_hold
  import fjf_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              core_rst_n,
  input  logic                              x3_valid,
  input  logic                              x3_pass,
  input  logic [INDEX_BITS-1:0]             x3_seed,
  input  logic                              x3_side,
  input  logic [15:0]                       x3_event,
  input  logic                              x3_last,
  input  logic [OCTANTS-1:0]                result_candidate,
  input  logic [OCTANTS*(SUM_BITS+1)-1:0]   result_ring,
  input  logic [OCTANTS*(SUM_BITS+1)-1:0]   macro_data,
  input  logic                              read_space,
  output logic                              ring_read,
  output logic                              stall,
  output logic                              fifo_write,
  output logic [63:0]                       fifo_write_data,
  output logic                              fifo_read,
  output logic                              count_jet,
  output logic                              count_event
);

  // RING-SUM SRAM OUTPUTS
  // The SRAM wrappers clock their macros only in a cycle with a read or a
  // write, so the read data changes only on the edge that ends such a cycle.
  // It may then take any row (macro_data), and it holds on every other edge.
  // A pass-1 vector taken from X3 writes the row, as in fjf_output. The
  // other inputs are free, and the FIFO flags come from its own control.
  logic                               ring_write;
  logic [OCTANTS*(SUM_BITS+1)-1:0]    ring_data;

  assign ring_write = x3_valid & !x3_pass & !stall;

  always_ff @(posedge clk_core)
    if (ring_read || ring_write)
      ring_data <= macro_data;

  // JET FIFO FLAGS
  logic fifo_full;
  logic fifo_last_free;

  fjf_fifo_control u_fifo_control (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .write      (fifo_write),
    .read_space (read_space),
    .write_addr (),
    .read       (fifo_read),
    .read_addr  (),
    .full       (fifo_full),
    .last_free  (fifo_last_free)
  );

  fjf_compactor u_compactor (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .x3_valid         (x3_valid),
    .x3_pass          (x3_pass),
    .x3_seed          (x3_seed),
    .x3_side          (x3_side),
    .x3_event         (x3_event),
    .x3_last          (x3_last),
    .result_candidate (result_candidate),
    .result_ring      (result_ring),
    .ring_read        (ring_read),
    .ring_data        (ring_data),
    .fifo_full        (fifo_full),
    .fifo_last_free   (fifo_last_free),
    .fifo_write       (fifo_write),
    .fifo_write_data  (fifo_write_data),
    .stall            (stall),
    .count_jet        (count_jet),
    .count_event      (count_event)
  );

endmodule

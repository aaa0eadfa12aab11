// Pointers and fill count of the 128-entry jet FIFO.
module fjf_fifo_control (
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic       write,
  input  logic       read_space,          // the skid can take a read issued now
  output logic [6:0] write_addr,
  output logic       read,
  output logic [6:0] read_addr,
  output logic       full,
  output logic       last_free
);

  localparam int DEPTH = 128;

  logic [7:0] count;

  assign read = count != 8'd0 && read_space;
  assign full = count == 8'(DEPTH);
  assign last_free = count == 8'(DEPTH - 1);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
      count <= '0;
    end else begin
      if (write)
        write_addr <= write_addr + 7'd1;
      if (read)
        read_addr <= read_addr + 7'd1;
      if (write && !read)
        count <= count + 8'd1;
      else if (read && !write)
        count <= count - 8'd1;
    end
  end

  // CHECKS
  no_write_when_full : assert property (
    @(posedge clk_core) disable iff (!core_rst_n)
    write |-> !full);

endmodule

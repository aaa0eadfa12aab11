// Behavioural model of the fakeregfile_64x64 two-port register file.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // WRITE PORT
  // A write with an unknown address spoils the whole array, and unknown mask bits
  // spoil the bits they cover.
  always_ff @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if ($isunknown({wen_in, waddr_in})) begin
        for (int row = 0; row < 64; row++)
          memory[row] <= 'x;
      end else begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          if (wmask_in[bit_index] === 1'b1)
            memory[waddr_in][bit_index] <= wdata_in[bit_index];
          else if (wmask_in[bit_index] !== 1'b0)
            memory[waddr_in][bit_index] <= 1'bx;
        end
      end
    end
  end

  // READ PORT
  // A read in the same edge as a write of the same row returns the old contents.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in))
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= 'x;
  end

endmodule

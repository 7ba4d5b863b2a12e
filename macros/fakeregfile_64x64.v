// Accumulator register file model

module fakeregfile_64x64 (
  input            rclk,
  input            ren_in,
  input  [5:0]     raddr_in,
  output [63:0]    rdata_out,
  input            wclk,
  input            wen_in,
  input  [5:0]     waddr_in,
  input  [63:0]    wdata_in,
  input  [63:0]    wmask_in
);

  reg [63:0] memory [0:63];
  reg [63:0] read_word;

  // Write the bits that the mask enables
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);

  // Register the read word
  always @(posedge rclk)
    if (ren_in)
      read_word <= memory[raddr_in];

  assign rdata_out = read_word;

endmodule

// Codebook SRAM model

module fakeram7_64x256 (
  input            clk,
  input            ce_in,
  input            we_in,
  input  [5:0]     addr_in,
  input  [255:0]   wd_in,
  output [255:0]   rd_out
);

  reg [255:0] memory [0:63];
  reg [255:0] read_word;

  // Replace the whole word on a write
  always @(posedge clk)
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;

  // Register the read word
  always @(posedge clk)
    if (ce_in && !we_in)
      read_word <= memory[addr_in];

  assign rd_out = read_word;

endmodule

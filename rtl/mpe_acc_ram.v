// Accumulator macro wrapper

module mpe_acc_ram (
  input         clk,
  input         read_enable,
  input  [4:0]  read_row,
  output [63:0] read_data,
  input         write_enable,
  input  [4:0]  write_row,
  input  [63:0] write_data
);

  // Use the lower half of the macro, one word a row
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  ({1'b0, read_row}),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  ({1'b0, write_row}),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule

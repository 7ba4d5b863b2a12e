// Clock gate wrapper

module mpe_clock_gate (
  input  clk,
  input  enable,
  input  reset_n,
  input  scan_en,
  output gated_clk
);

  // Open the gate during reset so that gated registers take their reset values
  wire gate_enable = enable | ~reset_n;

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule

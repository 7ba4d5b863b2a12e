// Reset synchronizer

module mpe_reset_sync (
  input  clk,
  input  reset_in_n,
  output reset_n
);

  // Shift the raw reset through plain flops, for assertion and release alike
  reg [1:0] stages;

  always @(posedge clk)
    stages <= {stages[0], reset_in_n};

  assign reset_n = stages[1];

endmodule

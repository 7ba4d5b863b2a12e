// Scan shift bench

`timescale 1ps / 1ps

module scan_tb;

`ifdef SCAN_TOP_LEVEL
  localparam int WIDTH = 36;
`else
  localparam int WIDTH = 4;
`endif
  localparam int HALF = 5000;
  localparam int EXTRA = 64;
  localparam int MAX_CYCLES = 8192;

  logic clk = 0;
  logic scan_en = 1;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  // Functional inputs held at rest during the shift
`ifdef SCAN_TOP_LEVEL
  mpe_top dut (
    .core_clk      (clk),
    .apb_clk       (clk),
    .core_rst_n    (1'b1),
    .apb_rst_n     (1'b1),
    .op_valid      (1'b0),
    .op_ready      (),
    .op_data       (256'd0),
    .cmd_valid     (1'b0),
    .cmd_ready     (),
    .cmd_data      (64'd0),
    .cmd_done      (),
    .cmd_done_tile (),
    .res_valid     (),
    .res_ready     (1'b1),
    .res_data      (),
    .res_last      (),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  mpe_partition dut (
    .core_clk        (clk),
    .core_rst_n      (1'b1),
    .act_valid       (1'b0),
    .act_row         (5'd0),
    .act_data        (32'd0),
    .act_start       (1'b0),
    .act_zero        (1'b0),
    .act_tile        (1'b0),
    .idx_ctl         (3'd0),
    .idx_data        (16'd0),
    .drain_req       (3'd0),
    .drain_valid     (),
    .drain_data      (),
    .cfg_format      (1'b0),
    .cfg_index_width (1'b0),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  always #HALF clk = ~clk;

  // Chain table from the trace of the netlist
  int chains = 0;
  int out_index [WIDTH];
  int in_index [WIDTH];
  int flops [WIDTH];
  int inversions [WIDTH];
  bit pattern [WIDTH][MAX_CYCLES];
  int mismatches [WIDTH];
  int first_mismatch [WIDTH];

  // Draw one pseudo-random bit stream a chain
  function automatic bit next_bit(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  initial begin
    string path;
    int file;
    int fields;
    int cycles;
    int passed;
    int failed;
    int unsigned state;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan shift: no +chains= file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan shift: cannot read %s", path);
    while (!$feof(file) && chains < WIDTH) begin
      fields = $fscanf(file, "%d %d %d %d\n", out_index[chains], in_index[chains], flops[chains], inversions[chains]);
      if (fields == 4)
        chains++;
      else if (fields > 0)
        $fatal(1, "scan shift: unreadable line %0d in %s", chains + 1, path);
      else
        break;
    end
    $fclose(file);
    if (chains == 0)
      $fatal(1, "scan shift: %s lists no chain", path);

    // Size the run by the longest chain
    cycles = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (flops[chain] + EXTRA > cycles)
        cycles = flops[chain] + EXTRA;
      state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b + 1);
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++)
        pattern[chain][cycle] = next_bit(state);
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan shift: a chain of %0d flops is longer than the bench allows", cycles - EXTRA);
    $display("scan shift: %0d chains from %s, %0d shift cycles with scan_en high", chains, path, cycles);

    // Shift, sampling each output just before the edge that moves it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        int back;
        logic expected;
        back = cycle - flops[chain];
        if (back >= 0) begin
          expected = pattern[chain][back] ^ inversions[chain][0];
          if (scan_out[out_index[chain]] !== expected) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        scan_in[in_index[chain]] = pattern[chain][cycle];
      end
      if (cycle % 256 == 255)
        $display("scan shift: %0d cycles", cycle + 1);
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (mismatches[chain] == 0) begin
        passed++;
        $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, pattern back %s after %0d cycles",
                 chain, in_index[chain], out_index[chain], flops[chain],
                 inversions[chain][0] ? "inverted" : "true", flops[chain]);
      end else begin
        failed++;
        $display("FAIL chain %0d: scan_in[%0d] to scan_out[%0d], %0d of %0d bits wrong, first at cycle %0d",
                 chain, in_index[chain], out_index[chain], mismatches[chain],
                 cycles - flops[chain], first_mismatch[chain]);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("scan shift: %0d chains broken", failed);
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule

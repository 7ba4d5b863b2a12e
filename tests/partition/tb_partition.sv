// Partition bench

`timescale 1ns/1ps
`include "mpe_params.vh"

module tb_partition;

  localparam LANES = `MPE_LANES;
  localparam WORDS = 32 * LANES;
  localparam DRAIN_LATENCY = 3;

  // Clock and partition ports
  reg clk = 1'b0;
  always #0.5555 clk = ~clk;

  reg         rst_n = 1'b0;
  reg         act_valid = 1'b0;
  reg  [4:0]  act_row = 5'd0;
  reg  [31:0] act_data = 32'd0;
  reg         act_start = 1'b0;
  reg         act_zero = 1'b0;
  reg         act_tile = 1'b0;
  reg  [2:0]  idx_ctl = 3'd0;
  reg  [15:0] idx_data = 16'd0;
  reg  [2:0]  drain_req = 3'd0;
  reg         cfg_format = 1'b1;
  reg         cfg_index_width = 1'b0;
  wire        drain_valid;
  wire [31:0] drain_data;
  wire [3:0]  scan_out;

  mpe_partition dut (
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .act_valid       (act_valid),
    .act_row         (act_row),
    .act_data        (act_data),
    .act_start       (act_start),
    .act_zero        (act_zero),
    .act_tile        (act_tile),
    .idx_ctl         (idx_ctl),
    .idx_data        (idx_data),
    .drain_req       (drain_req),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data),
    .cfg_format      (cfg_format),
    .cfg_index_width (cfg_index_width),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  // Bench state
  integer cycle = 0;
  integer passed = 0;
  integer failed = 0;
  reg [15:0] codebook [0:63][0:15];
  reg [3:0] index [0:3][0:1];
  reg [15:0] shadow [0:3][0:1];
  reg [31:0] accumulator [0:1][0:31][0:3];
  reg [31:0] expected_words [$];
  integer request_cycle [$];

  always @(posedge clk)
    cycle <= cycle + 1;

  // Count a check
  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Send one index bus command
  task automatic send_index(input [2:0] code, input [15:0] data);
    @(negedge clk);
    idx_ctl = code;
    idx_data = data;
    @(negedge clk);
    idx_ctl = 3'd0;
    idx_data = 16'd0;
  endtask

  // Load consecutive codebook words, chunk by chunk
  task automatic load_words(input integer address, input integer count);
    integer word;
    integer chunk;
    @(negedge clk);
    idx_ctl = 3'd4;
    idx_data = address[15:0];
    for (word = 0; word < count; word = word + 1) begin
      for (chunk = 0; chunk < 16; chunk = chunk + 1) begin
        @(negedge clk);
        idx_ctl = 3'd5;
        idx_data = codebook[(address + word) % 64][chunk];
      end
    end
    @(negedge clk);
    idx_ctl = 3'd0;
    idx_data = 16'd0;
  endtask

  // Send the indices that the bench holds
  task automatic send_indices;
    reg [15:0] low;
    reg [15:0] high;
    integer lane;
    integer k;
    low = 16'd0;
    high = 16'd0;
    for (lane = 0; lane < LANES; lane = lane + 1)
      for (k = 0; k < 2; k = k + 1)
        if (cfg_index_width)
          low[2*(2*lane+k) +: 2] = index[lane][k][1:0];
        else if (lane < 2)
          low[4*(2*lane+k) +: 4] = index[lane][k];
        else
          high[4*(2*(lane-2)+k) +: 4] = index[lane][k];
    send_index(3'd1, low);
    if (!cfg_index_width && LANES > 2)
      send_index(3'd2, high);
  endtask

  // Pick new random indices
  task automatic pick_indices;
    integer lane;
    integer k;
    for (lane = 0; lane < 4; lane = lane + 1)
      for (k = 0; k < 2; k = k + 1)
        index[lane][k] = cfg_index_width ? 4'($urandom_range(0, 3)) : 4'($urandom_range(0, 15));
  endtask

  // Read a codebook into the shadow weights
  // The bench updates its shadow copy at once because the partition holds it
  // three edges later, before any row that the bench starts after this task.
  task automatic read_codebook(input integer number);
    integer lane;
    integer k;
    @(negedge clk);
    idx_ctl = 3'd3;
    idx_data = number[15:0];
    for (lane = 0; lane < 4; lane = lane + 1)
      for (k = 0; k < 2; k = k + 1)
        shadow[lane][k] = codebook[number][index[lane][k]];
    @(negedge clk);
    idx_ctl = 3'd0;
    idx_data = 16'd0;
  endtask

  // Run one step of 32 rows with the shadow weights
  task automatic run_step(input bit tile, input bit overwrite);
    integer row;
    integer lane;
    reg [15:0] weight [0:3][0:1];
    reg signed [7:0] a0;
    reg signed [7:0] a1;
    reg signed [7:0] w0;
    reg signed [7:0] w1;
    reg [31:0] sum;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      weight[lane][0] = shadow[lane][0];
      weight[lane][1] = shadow[lane][1];
    end
    for (row = 0; row < 32; row = row + 1) begin
      a0 = 8'($urandom);
      a1 = 8'($urandom);
      @(negedge clk);
      act_valid = 1'b1;
      act_row = row[4:0];
      act_data = {{8{a1[7]}}, a1, {8{a0[7]}}, a0};
      act_start = row == 0;
      act_zero = overwrite;
      act_tile = tile;
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        w0 = weight[lane][0][7:0];
        w1 = weight[lane][1][7:0];
        sum = overwrite ? 32'd0 : accumulator[tile][row][lane];
        sum = sum + 32'(a0 * w0) + 32'(a1 * w1);
        accumulator[tile][row][lane] = sum;
      end
    end
    @(negedge clk);
    act_valid = 1'b0;
    act_start = 1'b0;
    act_zero = 1'b0;
  endtask

  // Request every word of a tile
  task automatic drain_tile(input bit tile, input bit zero);
    integer word;
    for (word = 0; word < WORDS; word = word + 1) begin
      @(negedge clk);
      drain_req = {zero, tile, 1'b1};
      expected_words.push_back(zero ? 32'd0 : accumulator[tile][word / LANES][word % LANES]);
      request_cycle.push_back(cycle);
    end
    @(negedge clk);
    drain_req = 3'd0;
  endtask

  // Compare drained words with the bench's accumulators
  always @(posedge clk) begin
    if (rst_n && drain_valid) begin
      if (expected_words.size() == 0) begin
        check(1'b0, "drain word without a request");
      end else begin
        check(drain_data == expected_words[0],
              $sformatf("drain word %08h, expected %08h", drain_data, expected_words[0]));
        check(cycle - request_cycle[0] == DRAIN_LATENCY,
              $sformatf("drain word after %0d edges", cycle - request_cycle[0]));
        void'(expected_words.pop_front());
        void'(request_cycle.pop_front());
      end
    end
  end

  // Wait for the bench's drain queue to empty
  task automatic wait_drained;
    integer guard;
    guard = 0;
    while (expected_words.size() != 0 && guard < 100) begin
      @(negedge clk);
      guard = guard + 1;
    end
    check(expected_words.size() == 0, "drain words missing");
    expected_words.delete();
    request_cycle.delete();
  endtask

  // Stop a hung run
  initial begin
    #20000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    integer number;
    integer chunk;

    // Fill the bench's codebooks 5 to 7 with INT8 entries
    for (number = 5; number < 8; number = number + 1)
      for (chunk = 0; chunk < 16; chunk = chunk + 1) begin
        codebook[number][chunk][7:0] = 8'($urandom);
        codebook[number][chunk][15:8] = {8{codebook[number][chunk][7]}};
      end

    $display("Resetting the partition");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(drain_valid === 1'b0, "drain_valid after reset");
    check(scan_out === 4'd0, "scan_out after reset");

    $display("Loading codebooks 5 to 7 over the index bus");
    load_words(5, 3);

    $display("Step 1: overwrite tile 0 from codebook 5, first row two edges after the read");
    pick_indices();
    send_indices();
    read_codebook(5);
    fork
      run_step(1'b0, 1'b1);
      begin
        repeat (4) @(negedge clk);
        pick_indices();
        send_indices();
        read_codebook(7);
      end
    join

    $display("Step 2: accumulate into tile 0 from codebook 7, read while step 1 ran");
    run_step(1'b0, 1'b0);
    repeat (8) @(negedge clk);

    $display("Draining tile 0");
    drain_tile(1'b0, 1'b0);
    wait_drained();

    $display("Step 3: two-bit indices into tile 1 from codebook 6 while tile 0 drains");
    cfg_index_width = 1'b1;
    pick_indices();
    send_indices();
    read_codebook(6);
    fork
      run_step(1'b1, 1'b1);
      begin
        repeat (3) @(negedge clk);
        drain_tile(1'b0, 1'b0);
      end
    join
    run_step(1'b1, 1'b0);
    repeat (8) @(negedge clk);
    wait_drained();

    $display("Draining tile 1, then tile 1 as unwritten");
    drain_tile(1'b1, 1'b0);
    drain_tile(1'b1, 1'b1);
    wait_drained();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

// Reset check bench

`timescale 1ps / 1ps

module reset_tb;

  localparam int CORE_HALF = 555;
  localparam int APB_HALF = 2500;
  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 64;

  logic core_clk = 0;
  logic apb_clk = 0;
  logic core_rst_n = 0;
  logic apb_rst_n = 0;

  // Idle inputs
  logic         op_valid = 0;
  logic [255:0] op_data = '0;
  logic         cmd_valid = 0;
  logic [63:0]  cmd_data = '0;
  logic         res_ready = 1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 0;
  logic [35:0]  scan_in = '0;

  wire          op_ready;
  wire          cmd_ready;
  wire          cmd_done;
  wire          cmd_done_tile;
  wire          res_valid;
  wire [255:0]  res_data;
  wire          res_last;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [35:0]   scan_out;

  mpe_top dut (.*);

  always #CORE_HALF core_clk = ~core_clk;
  always #APB_HALF apb_clk = ~apb_clk;

  int checks = 0;
  int failures = 0;
  bit checking = 0;

  task automatic expect_known(input string name, input logic value);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20)
        $display("FAIL %0t ps: %s is %b", $time, name, value);
    end
  endtask

  task automatic expect_low(input string name, input logic value);
    checks++;
    if (value !== 1'b0) begin
      failures++;
      if (failures <= 20)
        $display("FAIL %0t ps: %s is %b, not 0 after reset with inputs idle", $time, name, value);
    end
  endtask

  // Sample the ports between core edges
  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("op_ready", op_ready);
      expect_known("cmd_ready", cmd_ready);
      expect_known("cmd_done", cmd_done);
      expect_known("cmd_done_tile", cmd_done_tile);
      expect_known("res_valid", res_valid);
      expect_known("res_last", res_last);
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);

      // Handshakes stay closed with enable clear and nothing offered
      expect_low("op_ready", op_ready);
      expect_low("cmd_ready", cmd_ready);
      expect_low("cmd_done", cmd_done);
      expect_low("res_valid", res_valid);

      // Data counts only while its valid is high
      if (res_valid === 1'b1) begin
        checks++;
        if ($isunknown(res_data)) begin
          failures++;
          $display("FAIL %0t ps: res_data is unknown while res_valid is high", $time);
        end
      end
    end
  end

  // Sample the APB side between its own edges
  always @(negedge apb_clk) begin
    if (checking) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      if (apb_pready === 1'b1) begin
        checks++;
        if ($isunknown(apb_prdata)) begin
          failures++;
          $display("FAIL %0t ps: apb_prdata is unknown while apb_pready is high", $time);
        end
      end
    end
  end

  initial begin
    $display("reset check: both resets low for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(posedge apb_clk);
    @(posedge apb_clk);

    // Check from the first settled cycle in reset
    @(negedge core_clk);
    checking = 1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    $display("reset check: releasing both resets");
    @(negedge apb_clk);
    apb_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;

    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("reset check: ran %0d core cycles idle after release", RUN_CYCLES);
    @(negedge core_clk);
    checking = 0;

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $error("reset check: %0d port samples unknown or out of their reset state", failures);
    else
      $display("RESET CHECK PASS");
    $finish;
  end

endmodule

// Lane unit testbench

`include "mpe_params.vh"

module tb_lane;

  localparam int WriteEdge = `MPE_LANE_WRITE_EDGE;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        cfg_format = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_zero = 1'b0;
  logic [15:0] in_a0 = '0;
  logic [15:0] in_a1 = '0;
  logic [15:0] weight0 = '0;
  logic [15:0] weight1 = '0;
  logic [31:0] acc_rdata = '0;
  wire  [31:0] result;

  mpe_lane u_lane (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cfg_format (cfg_format),
    .in_valid   (in_valid),
    .in_zero    (in_zero),
    .in_a0      (in_a0),
    .in_a1      (in_a1),
    .weight0    (weight0),
    .weight1    (weight1),
    .acc_rdata  (acc_rdata),
    .result     (result)
  );

  always #5 core_clk = ~core_clk;

  // One record of a case file
  typedef struct {
    logic        format;
    logic [15:0] a0;
    logic [15:0] a1;
    logic [15:0] w0;
    logic [15:0] w1;
    logic [31:0] acc;
    logic        zero;
    logic [31:0] expected;
    int          line;
  } lane_case_t;

  lane_case_t cases[$];
  int passed = 0;
  int failed = 0;

  // Read every record of one file
  task automatic read_cases(input string path);
    int          file;
    int          line_number;
    int          fields;
    string       text;
    lane_case_t  entry;
    int unsigned format_value;
    int unsigned zero_value;

    cases.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    line_number = 0;
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      line_number++;
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n") begin
        continue;
      end
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h", format_value, entry.a0, entry.a1,
                       entry.w0, entry.w1, entry.acc, zero_value, entry.expected);
      if (fields != 8) begin
        $fatal(1, "%s:%0d: expected 8 fields, read %0d", path, line_number, fields);
      end
      entry.format = format_value[0];
      entry.zero = zero_value[0];
      entry.line = line_number;
      cases.push_back(entry);
    end
    $fclose(file);
  endtask

  // Stream one file through the lane, with random idle cycles between cases
  task automatic run_cases(input string path);
    int count;
    int file_failed;
    int index;
    int next_case;
    int idle;
    int last_issue;
    int checked;
    int case_at[int];

    read_cases(path);
    count = cases.size();
    if (count == 0) begin
      $fatal(1, "%s holds no cases", path);
    end
    file_failed = 0;
    next_case = 0;
    idle = 0;
    last_issue = 0;
    checked = 0;
    cfg_format = cases[0].format;

    // Let the format settle through the pipeline
    repeat (WriteEdge + 2) @(posedge core_clk);

    for (int cycle = 0; next_case < count || cycle < last_issue + WriteEdge; cycle++) begin
      @(posedge core_clk);
      #1;

      // Present the next case as the partition input register would, or an idle row
      if (next_case < count && idle == 0) begin
        if (cases[next_case].format != cfg_format) begin
          $fatal(1, "%s:%0d: format differs from the first case", path, cases[next_case].line);
        end
        case_at[cycle] = next_case;
        last_issue = cycle;
        in_valid = 1'b1;
        in_zero = cases[next_case].zero;
        in_a0 = cases[next_case].a0;
        in_a1 = cases[next_case].a1;
        weight0 = cases[next_case].w0;
        weight1 = cases[next_case].w1;
        next_case++;
        if ($urandom_range(7) == 0) begin
          idle = $urandom_range(3, 1);
        end
      end else begin
        in_valid = 1'b0;
        in_zero = 1'($urandom);
        in_a0 = 16'($urandom);
        in_a1 = 16'($urandom);
        weight0 = 16'($urandom);
        weight1 = 16'($urandom);
        if (idle > 0) begin
          idle--;
        end
      end

      // Return the accumulator word one cycle later, as the macro does
      if (case_at.exists(cycle - 1) && !cases[case_at[cycle - 1]].zero) begin
        acc_rdata = cases[case_at[cycle - 1]].acc;
      end else begin
        acc_rdata = 32'hxxxxxxxx;
      end

      // Check the write data in the cycle before the write edge
      #3;
      if (case_at.exists(cycle - WriteEdge + 1)) begin
        index = case_at[cycle - WriteEdge + 1];
        checked++;
        if (result === cases[index].expected) begin
          passed++;
        end else begin
          failed++;
          file_failed++;
          if (file_failed <= 20) begin
            $display("FAIL %s:%0d: %0d %04h %04h %04h %04h %08h %0d gave %08h, expected %08h",
                     path, cases[index].line, cases[index].format, cases[index].a0,
                     cases[index].a1, cases[index].w0, cases[index].w1, cases[index].acc,
                     cases[index].zero, result, cases[index].expected);
          end
        end
      end
    end
    if (checked != count) begin
      $fatal(1, "%s: checked %0d of %0d cases", path, checked, count);
    end
    $display("%s: %0d cases, %0d failed", path, count, file_failed);
  endtask

  initial begin
    string paths;
    string path;
    int    start;

    if (!$value$plusargs("cases=%s", paths)) begin
      $fatal(1, "no +cases=FILE[,FILE...] given");
    end
    repeat (2) @(posedge core_clk);
    rst_n = 1'b1;

    // Run each comma-separated file in turn
    start = 0;
    for (int i = 0; i <= paths.len(); i++) begin
      if (i == paths.len() || paths[i] == ",") begin
        path = paths.substr(start, i - 1);
        start = i + 1;
        run_cases(path);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "lane test failed");
    end
    $finish;
  end

endmodule

// Bobolink-MPE top testbench

`timescale 1ns/1ps
`include "mpe_params.vh"

module mpe_tb;

  localparam int LANES = `MPE_LANES;
  localparam int PARTITIONS = 8;
  localparam int COLUMNS = PARTITIONS * LANES;
  localparam int ROWS = 32;
  localparam int TILE_BEATS = ROWS * LANES;
  localparam int MACS_PER_STEP = 2 * ROWS * COLUMNS;

  localparam int OPERAND_LATENCY_LIMIT = 14;
  localparam int DRAIN_LATENCY_LIMIT = 9;

  // Ports must be closed from the third edge after a reset falls, because
  // the synchronized reset is asserted at the second.
  localparam int RESET_CLOSE_EDGE = 3;

  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] ID_ADDRESS = 12'h008;
  localparam logic [31:0] ID_BASE = 32'h4D50_0000;

  localparam int OPCODE_ACC = 0;
  localparam int OPCODE_DRAIN = 1;
  localparam int OPCODE_LOAD = 2;

  localparam int MODE_IDLE = 0;
  localparam int MODE_RUN = 1;
  localparam int MODE_OFFER = 2;

  localparam int APB_WAIT_LIMIT = 400;
  localparam int OPEN_LIMIT = 32'h7FFF_FFFF;
  localparam int ERROR_LIMIT = 25;

  // Clocks and resets

  real core_period = 1.111;
  real apb_period = 5.0;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // Ports

  logic         op_valid = 1'b0;
  wire          op_ready;
  logic [255:0] op_data = '0;
  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  logic [63:0]  cmd_data = '0;
  wire          cmd_done;
  wire          cmd_done_tile;
  wire          res_valid;
  logic         res_ready = 1'b0;
  wire  [255:0] res_data;
  wire          res_last;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;

  mpe_top dut (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_data       (op_data),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cmd_done      (cmd_done),
    .cmd_done_tile (cmd_done_tile),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Run state

  string test_name = "smoke_and_formats";
  int revision = 0;
  logic [31:0] id_value = ID_BASE + LANES;
  string case_folder = "tests/cases";
  int unsigned seed = 1;
  int error_count = 0;
  longint edge_count = 0;
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  int drive_mode = MODE_IDLE;
  longint reset_fall_edge = 0;
  bit measure_figures = 1'b0;

  // Keep loop bounds in a variable, so that the simulator compiles these
  // loops instead of unrolling them at every call site
  int partition_count = PARTITIONS;

  // Random source

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int w = 0; w < partition_count; w++)
      beat[32 * w +: 32] = random_word();
    return beat;
  endfunction

  // Reporting

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    $display("ERROR [%0t, edge %0d] %s", $time, edge_count, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  // Session lists, restarted by every core reset

  logic [63:0]  cmd_list [$];
  logic [255:0] op_list [$];
  logic [255:0] res_list [$];
  bit           res_last_list [$];
  int           done_list [$];

  int           acc_first_beat [$];
  int           acc_last_beat [$];
  int           acc_steps [$];
  longint       acc_done_edge [$];
  int           drain_needs_acc [$];
  longint       drain_accept_edge [$];
  bit           drain_measured [$];
  longint       op_accept_edge [$];
  longint       cmd_accept_edge [$];
  int           command_end_beat [$];

  int cmd_sent = 0;
  int op_sent = 0;
  int res_seen = 0;
  int done_seen = 0;
  int drains_accepted = 0;
  int beat_cursor = 0;
  int last_acc_of_tile [2] = '{-1, -1};
  bit cmd_pending = 1'b0;
  bit op_pending = 1'b0;

  // Beats captured until the outcome of a short core reset is known
  bit           res_capture = 1'b0;
  logic [255:0] capture_data [$];
  bit           capture_last [$];
  bit           capture_fired [$];
  longint       capture_edge [$];
  logic [255:0] cut_drain [$];
  int           cut_next = 0;

  // Driver knobs
  int cmd_gap_percent = 0;
  int op_gap_percent = 0;
  int res_stall_percent = 0;
  bit op_hold = 1'b0;
  int op_hold_from = OPEN_LIMIT;
  bit cmd_hold = 1'b0;
  bit expect_cmd_closed = 1'b0;

  // Configuration in force
  bit config_int8 = 1'b0;
  bit config_two_bit = 1'b0;

  // Figures
  int max_operand_latency = -1;
  int max_drain_latency = -1;
  int measured_drains = 0;
  real best_macs_per_cycle = -1.0;
  int best_rate_tiles = 0;

  function automatic void start_session();
    cmd_list.delete();
    op_list.delete();
    res_list.delete();
    res_last_list.delete();
    done_list.delete();
    acc_first_beat.delete();
    acc_last_beat.delete();
    acc_steps.delete();
    acc_done_edge.delete();
    drain_needs_acc.delete();
    drain_accept_edge.delete();
    drain_measured.delete();
    op_accept_edge.delete();
    cmd_accept_edge.delete();
    command_end_beat.delete();
    cmd_sent = 0;
    op_sent = 0;
    res_seen = 0;
    done_seen = 0;
    drains_accepted = 0;
    beat_cursor = 0;
    last_acc_of_tile = '{-1, -1};
    cmd_pending = 1'b0;
    op_pending = 1'b0;
  endfunction

  function automatic int command_beats(logic [63:0] command);
    int steps;
    case (int'(command[1:0]))
      OPCODE_ACC: begin
        steps = int'(command[11:4]) + 1;
        return 4 * steps + (config_two_bit ? (steps + 1) / 2 : steps);
      end
      OPCODE_LOAD: return int'(command[16:11]) + 1;
      default: return 0;
    endcase
  endfunction

  function automatic void append_command(logic [63:0] command);
    cmd_list.push_back(command);
    account_command(command);
  endfunction

  // Book the beats, cmd_done and drain order of a command already in the list
  function automatic void account_command(logic [63:0] command);
    int beats = command_beats(command);
    int tile = int'(command[2]);
    if (command[1:0] == OPCODE_ACC) begin
      last_acc_of_tile[tile] = acc_first_beat.size();
      acc_first_beat.push_back(beat_cursor);
      acc_last_beat.push_back(beat_cursor + beats - 1);
      acc_steps.push_back(int'(command[11:4]) + 1);
    end
    if (command[1:0] == OPCODE_DRAIN)
      drain_needs_acc.push_back(last_acc_of_tile[tile]);
    beat_cursor += beats;
    command_end_beat.push_back(beat_cursor);
  endfunction

  function automatic void append_result(logic [255:0] data, bit last);
    res_list.push_back(data);
    res_last_list.push_back(last);
  endfunction

  function automatic bit session_complete();
    return cmd_sent == cmd_list.size() && op_sent == op_list.size() &&
           res_seen == res_list.size() && done_seen == done_list.size();
  endfunction

  function automatic string session_progress();
    return $sformatf("commands %0d/%0d, operands %0d/%0d, results %0d/%0d, cmd_done %0d/%0d",
                     cmd_sent, cmd_list.size(), op_sent, op_list.size(),
                     res_seen, res_list.size(), done_seen, done_list.size());
  endfunction

  // Measure MACs per cycle over ACCs 2 to T-1, between the first beats of ACCs 2 and T
  function automatic void measure_rate();
    int tiles = acc_first_beat.size();
    longint macs = 0;
    longint cycles;
    if (!measure_figures || tiles < 3 || done_seen < tiles)
      return;
    for (int k = 1; k < tiles - 1; k++)
      macs += longint'(acc_steps[k]) * MACS_PER_STEP;
    cycles = op_accept_edge[acc_first_beat[tiles - 1]] - op_accept_edge[acc_first_beat[1]];
    if (cycles <= 0) begin
      fail("rate window has no cycles");
      return;
    end
    if (tiles > best_rate_tiles) begin
      best_rate_tiles = tiles;
      best_macs_per_cycle = real'(macs) / real'(cycles);
    end
    note($sformatf("%0d tiles, %0d macs in %0d cycles", tiles, macs, cycles));
  endfunction

  // Scoreboard

  function automatic void take_done(bit tile);
    int k = done_seen;
    int latency;
    if (k >= done_list.size()) begin
      fail($sformatf("unexpected cmd_done (tile %0d)", tile));
      return;
    end
    if (int'(tile) != done_list[k])
      fail($sformatf("cmd_done %0d: tile %0d, expected %0d", k, tile, done_list[k]));
    if (acc_last_beat[k] >= op_sent) begin
      fail($sformatf("cmd_done %0d before the last operand beat of its ACC", k));
    end else begin
      latency = int'(edge_count - op_accept_edge[acc_last_beat[k]]);
      if (latency > max_operand_latency)
        max_operand_latency = latency;
      if (latency > OPERAND_LATENCY_LIMIT)
        fail($sformatf("ACC %0d: operand latency %0d cycles, limit %0d", k, latency, OPERAND_LATENCY_LIMIT));
    end
    acc_done_edge.push_back(edge_count);
    done_seen++;
  endfunction

  function automatic void take_result(logic [255:0] data, bit last, longint transfer_edge);
    int n = res_seen;
    int drain = n / TILE_BEATS;
    int beat = n % TILE_BEATS;
    int latency;
    if (n >= res_list.size()) begin
      fail($sformatf("unexpected result beat %0d", n));
      res_seen++;
      return;
    end
    if (data !== res_list[n] || last !== res_last_list[n]) begin
      fail($sformatf("result beat %0d (drain %0d, row %0d, lane %0d): last %b, expected %b", n, drain,
                     beat / LANES, beat % LANES, last, res_last_list[n]));
      for (int p = 0; p < partition_count; p++)
        if (data[32 * p +: 32] !== res_list[n][32 * p +: 32])
          $display("    column %0d: got %h, expected %h", 8 * (beat % LANES) + p,
                   data[32 * p +: 32], res_list[n][32 * p +: 32]);
      if (n > 0 && data === res_list[n - 1])
        $display("    the beat repeats expected beat %0d, so the stream is one place late", n - 1);
      if (n + 1 < res_list.size() && data === res_list[n + 1])
        $display("    the beat is expected beat %0d, so the stream is one place early", n + 1);
    end
    if (beat == 0) begin
      if (drain >= drains_accepted) begin
        fail($sformatf("result beat %0d arrives before its DRAIN", n));
      end else begin
        latency = int'(transfer_edge - drain_accept_edge[drain]);
        if (drain_measured[drain]) begin
          measured_drains++;
          if (latency > max_drain_latency)
            max_drain_latency = latency;
          if (latency > DRAIN_LATENCY_LIMIT)
            fail($sformatf("DRAIN %0d: drain latency %0d cycles, limit %0d", drain, latency, DRAIN_LATENCY_LIMIT));
        end
      end
    end
    res_seen++;
  endfunction

  function automatic void capture_result(bit fired);
    capture_data.push_back(res_data);
    capture_last.push_back(res_last);
    capture_fired.push_back(fired);
    capture_edge.push_back(edge_count);
  endfunction

  function automatic void take_operand();
    if (op_sent >= op_list.size()) begin
      fail("operand beat accepted with none offered");
      return;
    end
    if (cmd_sent == 0 || (cmd_sent <= command_end_beat.size() && op_sent >= command_end_beat[cmd_sent - 1]))
      fail($sformatf("operand beat %0d taken before its command, with %0d commands accepted", op_sent, cmd_sent));
    op_accept_edge.push_back(edge_count);
    op_sent++;
  endfunction

  function automatic void take_command();
    logic [63:0] command;
    int needed;
    int drain;
    if (cmd_sent >= cmd_list.size()) begin
      fail("command accepted with none offered");
      return;
    end
    if (expect_cmd_closed)
      fail("command accepted while CTRL enable is clear");
    command = cmd_list[cmd_sent];
    if (command[1:0] == OPCODE_DRAIN) begin
      drain = drains_accepted;
      needed = drain_needs_acc[drain];
      if (needed >= 0 && needed >= done_seen)
        fail($sformatf("DRAIN of tile %0d accepted before cmd_done of ACC %0d", command[2], needed));
      drain_accept_edge.push_back(edge_count);
      drain_measured.push_back(res_seen == drain * TILE_BEATS && res_ready);
      drains_accepted++;
    end
    cmd_accept_edge.push_back(edge_count);
    cmd_sent++;
  endfunction

  // Count a drain for the latency bound only while res_ready stays high until its first beat
  function automatic void track_res_ready();
    if (res_ready)
      return;
    for (int d = (res_seen + TILE_BEATS - 1) / TILE_BEATS; d < drains_accepted; d++)
      drain_measured[d] = 1'b0;
  endfunction

  // Clocks

  initial begin
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #(apb_period / 3.0);
    forever begin
      #(apb_period / 2.0) apb_clk = ~apb_clk;
    end
  end

  // Core-side monitor and stream drivers

  bit op_fired_before = 1'b0;
  bit cmd_fired_before = 1'b0;
  bit res_waiting = 1'b0;
  logic [255:0] res_data_held = '0;
  logic res_last_held = 1'b0;

  always @(posedge core_clk) begin : core_monitor
    bit cmd_fire;
    bit op_fire;
    bit res_fire;
    bit done_seen_high;

    edge_count = edge_count + 1;
    cmd_fire = (cmd_valid === 1'b1) && (cmd_ready === 1'b1);
    op_fire = (op_valid === 1'b1) && (op_ready === 1'b1);
    res_fire = (res_valid === 1'b1) && (res_ready === 1'b1);
    done_seen_high = (cmd_done === 1'b1);

    // check closed ports in reset
    if (core_rst_n === 1'b0)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (core_reset_edges >= RESET_CLOSE_EDGE) begin
      if (cmd_fire)
        fail($sformatf("command accepted at edge %0d of core reset", core_reset_edges));
      if (op_fire)
        fail($sformatf("operand beat accepted at edge %0d of core reset", core_reset_edges));
      if (res_fire)
        fail($sformatf("result beat transferred at edge %0d of core reset", core_reset_edges));
      if (done_seen_high)
        fail($sformatf("cmd_done high at edge %0d of core reset", core_reset_edges));
    end

    // check control outputs known while traffic runs
    if (drive_mode == MODE_RUN && core_rst_n === 1'b1 &&
        $isunknown({op_ready, cmd_ready, res_valid, cmd_done}))
      fail("unknown control output");

    // check cmd_ready low while enable is clear
    if (drive_mode == MODE_RUN && core_reset_edges == 0 && expect_cmd_closed && cmd_ready === 1'b1)
      fail("cmd_ready high while CTRL enable is clear");

    // check the handshake rules outside reset
    // A short reset takes effect after core_rst_n has risen again and may drop
    // a held beat, so these rules are skipped up to the close edge of each fall.
    if (drive_mode == MODE_RUN && core_reset_edges == 0 && edge_count > reset_fall_edge + RESET_CLOSE_EDGE) begin
      if (op_fired_before && op_ready === 1'b1)
        fail("op_ready high in the cycle after a transfer");
      if (cmd_fired_before && cmd_ready === 1'b1)
        fail("cmd_ready high in the cycle after a transfer");
      if (res_waiting && (res_valid !== 1'b1 || res_data !== res_data_held || res_last !== res_last_held))
        fail("res_valid, res_data or res_last changed before the transfer");
    end
    op_fired_before = op_fire;
    cmd_fired_before = cmd_fire;
    res_waiting = core_reset_edges == 0 && res_valid === 1'b1 && !res_fire;
    res_data_held = res_data;
    res_last_held = res_last;

    // score handshakes
    if (drive_mode == MODE_RUN) begin
      if (done_seen_high)
        take_done(cmd_done_tile);
      if (res_capture && res_valid === 1'b1)
        capture_result(res_fire);
      else if (res_fire)
        take_result(res_data, res_last, edge_count);
      track_res_ready();
      if (op_fire)
        take_operand();
      if (cmd_fire)
        take_command();
    end

    // drive commands
    if (drive_mode == MODE_OFFER) begin
      cmd_valid <= 1'b1;
      cmd_data <= {random_word(), random_word() | 32'h3};
      cmd_pending = 1'b0;
    end else if (drive_mode == MODE_RUN) begin
      if (cmd_pending && !cmd_fire) begin
        cmd_valid <= 1'b1;
      end else if (cmd_sent < cmd_list.size() && !cmd_hold && random_range(0, 99) >= cmd_gap_percent) begin
        cmd_valid <= 1'b1;
        cmd_data <= cmd_list[cmd_sent];
        cmd_pending = 1'b1;
      end else begin
        cmd_valid <= 1'b0;
        cmd_pending = 1'b0;
      end
    end else begin
      cmd_valid <= 1'b0;
      cmd_pending = 1'b0;
    end

    // drive operands
    if (drive_mode == MODE_OFFER) begin
      op_valid <= 1'b1;
      op_data <= random_beat();
      op_pending = 1'b0;
    end else if (drive_mode == MODE_RUN) begin
      if (op_pending && !op_fire) begin
        op_valid <= 1'b1;
      end else if (op_sent < op_list.size() && !op_hold && op_sent < op_hold_from &&
                   random_range(0, 99) >= op_gap_percent) begin
        op_valid <= 1'b1;
        op_data <= op_list[op_sent];
        op_pending = 1'b1;
      end else begin
        op_valid <= 1'b0;
        op_pending = 1'b0;
      end
    end else begin
      op_valid <= 1'b0;
      op_pending = 1'b0;
    end

    // drive result sink
    if (drive_mode == MODE_RUN)
      res_ready <= random_range(0, 99) >= res_stall_percent;
    else
      res_ready <= 1'b1;
  end

  // Offer the session's first items at once, between edges
  task automatic offer_now();
    if (cmd_list.size() > 0 && !cmd_hold) begin
      cmd_valid <= 1'b1;
      cmd_data <= cmd_list[0];
      cmd_pending = 1'b1;
    end else begin
      cmd_valid <= 1'b0;
      cmd_pending = 1'b0;
    end
    if (op_list.size() > 0 && !op_hold) begin
      op_valid <= 1'b1;
      op_data <= op_list[0];
      op_pending = 1'b1;
    end else begin
      op_valid <= 1'b0;
      op_pending = 1'b0;
    end
    res_ready <= 1'b1;
  endtask

  // APB master and monitor
  // Transfers are requested by the tasks below and driven from this block, so
  // that every port change is a nonblocking update at an apb_clk edge.

  localparam int APB_DROP_AT_RESET = 1;
  localparam int APB_DROP_AFTER_RESET = 2;
  localparam int APB_ACCESS_LIMIT = 16;
  localparam int APB_RECOVERY_EDGES = 8;

  int          apb_request_count = 0;
  int          apb_served_count = 0;
  bit          apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  int          apb_request_drop = APB_DROP_AT_RESET;
  logic [31:0] apb_result_data = '0;
  bit          apb_result_error = 1'b0;
  bit          apb_result_completed = 1'b0;
  int          apb_result_start_since_rise = 0;
  int          apb_phase = 0;
  int          apb_waited = 0;
  bit          apb_cut = 1'b0;
  int          apb_since_core_rise = 1000;
  int          apb_longest_access = 0;
  bit          apb_access_limit_on = 1'b1;
  realtime     core_fall_time = 0;
  realtime     core_rise_time = 0;

  // Restart the count at every fall of core_rst_n, because the block below
  // misses a reset that falls and rises between two apb_clk edges.
  always @(negedge core_rst_n) begin
    apb_since_core_rise = 0;
    core_fall_time = $realtime;
  end

  always @(posedge core_rst_n)
    core_rise_time = $realtime;

  // Describe the last core reset as seen from now
  function automatic string last_core_reset();
    real fell = ($realtime - core_fall_time) / apb_period;
    real rose = ($realtime - core_rise_time) / apb_period;
    real held = (core_rise_time - core_fall_time) / core_period;

    if (core_rst_n !== 1'b1)
      return $sformatf("core_rst_n fell %0.1f apb_clk cycles ago and is still low", fell);
    return $sformatf("core_rst_n last fell %0.1f and rose %0.1f apb_clk cycles ago, low for %0.1f core_clk cycles",
                     fell, rose, held);
  endfunction

  always @(posedge apb_clk) begin : apb_master
    bit finished;

    if (apb_rst_n === 1'b0)
      apb_reset_edges++;
    else
      apb_reset_edges = 0;
    if (core_rst_n === 1'b0)
      apb_since_core_rise = 0;
    else
      apb_since_core_rise++;
    if (apb_reset_edges >= RESET_CLOSE_EDGE && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1)
      fail($sformatf("APB transfer completed at edge %0d of APB reset", apb_reset_edges));

    finished = 1'b0;
    case (apb_phase)
      // setup phase
      0: if (apb_request_count != apb_served_count) begin
        apb_paddr <= apb_request_address;
        apb_pwrite <= apb_request_write;
        apb_pwdata <= apb_request_data;
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_waited = 0;
        apb_cut = 1'b0;
        apb_result_start_since_rise = apb_since_core_rise;
        apb_phase = 1;
      end

      // access phase
      1: begin
        apb_penable <= 1'b1;
        apb_phase = 2;
      end

      // wait for pready
      default: begin
        if (apb_rst_n !== 1'b1) begin
          apb_cut = 1'b1;
          if (apb_request_drop == APB_DROP_AT_RESET)
            finished = 1'b1;
        end else if (apb_cut && apb_request_drop == APB_DROP_AFTER_RESET) begin
          finished = 1'b1;
        end else if (apb_pready === 1'b1) begin
          check_access_length(apb_waited + 1);
          apb_result_completed = 1'b1;
          apb_result_data = apb_prdata;
          apb_result_error = apb_pslverr === 1'b1;
          if ($isunknown(apb_pslverr))
            fail($sformatf("apb_pslverr unknown at address %h", apb_request_address));
          if (apb_result_error && !apb_request_write && apb_prdata !== 32'd0)
            fail($sformatf("read at %h completed with PSLVERR and data %h, not zero, %s",
                           apb_request_address, apb_prdata, last_core_reset()));
          finished = 1'b1;
        end else begin
          if (apb_reset_edges == 0 && $isunknown(apb_pready))
            fail("apb_pready unknown during a transfer");
          apb_waited++;
          if (apb_waited > APB_WAIT_LIMIT) begin
            fail($sformatf("APB %s at %h hangs, %s", apb_kind(), apb_request_address, last_core_reset()));
            finished = 1'b1;
          end
        end
        if (finished) begin
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_phase = 0;
          apb_served_count = apb_request_count;
        end
      end
    endcase
  end

  // Name the direction of the current transfer
  function automatic string apb_kind();
    return apb_request_write ? "write" : "read";
  endfunction

  // Check the access cycles up to and including the one with apb_pready high.
  // A core reset of any length gets no allowance, because the limit holds
  // across it. Transfers cut by an APB reset never complete and are not checked.
  function automatic void check_access_length(int cycles);
    if (!apb_access_limit_on)
      return;
    if (cycles > apb_longest_access)
      apb_longest_access = cycles;
    if (cycles > APB_ACCESS_LIMIT)
      fail($sformatf("APB %s at %h: access phase of %0d apb_clk cycles, limit %0d, %s",
                     apb_kind(), apb_request_address, cycles, APB_ACCESS_LIMIT, last_core_reset()));
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit completed,
                            input int drop = APB_DROP_AT_RESET);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request_drop = drop;
    apb_result_error = 1'b0;
    apb_result_data = '0;
    apb_result_completed = 1'b0;
    apb_request_count++;
    wait (apb_served_count == apb_request_count);
    read_data = apb_result_data;
    error = apb_result_error;
    completed = apb_result_completed;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit completed;
    apb_access(1'b1, address, data, unused, error, completed);
    if (!completed)
      fail($sformatf("APB write at %h did not complete", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit completed;
    apb_access(1'b0, address, '0, data, error, completed);
    if (!completed)
      fail($sformatf("APB read at %h did not complete", address));
  endtask

  // Read a register, retrying while the APB side still sees the core in reset
  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output bit error);
    int tries = 0;

    error = 1'b1;
    while (error && tries < 40) begin
      apb_read(address, data, error);
      tries++;
      if (error && apb_result_start_since_rise >= APB_RECOVERY_EDGES) begin
        fail($sformatf("read of %h, %0d apb_clk cycles after core reset: PSLVERR",
                       address, apb_result_start_since_rise));
        return;
      end
    end
    if (error)
      fail($sformatf("read of %h still gives PSLVERR after %0d tries", address, tries));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    bit error;
    read_register(address, data, error);
    if (!error && (data & mask) !== (expected & mask))
      fail($sformatf("read of %h: %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // Register rules of each metal revision

  function automatic logic [31:0] identity(int metal_revision);
    return ID_BASE | (32'(metal_revision) << 8) | 32'(LANES);
  endfunction

  // Revision 0 refuses every CTRL write while busy, revision 1 only one that
  // would change format or index width
  function automatic bit ctrl_write_fails_at(int metal_revision, bit busy, logic [31:0] current, logic [31:0] value);
    if (!busy)
      return 1'b0;
    if (metal_revision == 0)
      return 1'b1;
    return value[2:1] != current[2:1];
  endfunction

  function automatic bit ctrl_write_fails(bit busy, logic [31:0] current, logic [31:0] value);
    return ctrl_write_fails_at(revision, busy, current, value);
  endfunction

  // Write CTRL, retrying while the APB side still sees the core in reset
  task automatic configure(bit int8, bit two_bit, bit enable = 1'b1);
    logic [31:0] value = {29'b0, two_bit, int8, enable};
    bit error = 1'b1;
    int tries = 0;

    // a command may be taken from the edge at which the write takes effect
    expect_cmd_closed = 1'b0;
    while (error && tries < 40) begin
      apb_write(CTRL_ADDRESS, value, error);
      tries++;
      if (error && apb_result_start_since_rise >= APB_RECOVERY_EDGES)
        fail($sformatf("CTRL write %h while idle, %0d apb_clk cycles after core reset: PSLVERR",
                       value, apb_result_start_since_rise));
    end
    if (error)
      fail($sformatf("CTRL write %h still gives PSLVERR after %0d tries", value, tries));
    expect_read(CTRL_ADDRESS, value, 32'hFFFF_FFFF);
    config_int8 = int8;
    config_two_bit = two_bit;
    expect_cmd_closed = !enable;
  endtask

  // Waiting

  task automatic wait_edges(int edges);
    repeat (edges) @(posedge core_clk);
  endtask

  task automatic wait_complete(int limit = 30000);
    int waited = 0;
    while (!session_complete() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!session_complete())
      fail($sformatf("traffic stalls: %s", session_progress()));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    bit error;
    int polls = 0;
    wait_complete();
    status = 32'h1;
    while (status[0] !== 1'b0 && polls < 50) begin
      read_register(STATUS_ADDRESS, status, error);
      if (error)
        return;
      polls++;
    end
    if (status[0] !== 1'b0)
      fail($sformatf("engine still busy after its traffic completed (STATUS %h)", status));
    if (status[3] !== 1'b0)
      fail($sformatf("drain in progress after its beats completed (STATUS %h)", status));
  endtask

  // Resets

  task automatic power_on();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    drive_mode = MODE_IDLE;
    repeat (4) @(posedge apb_clk);
    apb_rst_n = 1'b1;
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    start_session();
    model_reset();
    drive_mode = MODE_RUN;
    expect_cmd_closed = 1'b1;
    wait_edges(4);
  endtask

  // Assert the core reset between edges, optionally while every stream is offered
  task automatic core_reset_assert(bit offer, real before_edge = 0.3);
    measure_rate();
    @(posedge core_clk);
    #(core_period * 0.1);
    drive_mode = offer ? MODE_OFFER : MODE_IDLE;
    @(posedge core_clk);
    #(core_period - before_edge);
    core_rst_n = 1'b0;
    reset_fall_edge = edge_count;
  endtask

  // Release between edges, offering the new session's first items in the same cycle
  task automatic core_reset_release();
    core_rst_n = 1'b1;
    while (edge_count < reset_fall_edge + RESET_CLOSE_EDGE) begin
      @(posedge core_clk);
      #(core_period * 0.45);
    end
    expect_cmd_closed = 1'b1;
    offer_now();
    drive_mode = MODE_RUN;
  endtask

  task automatic core_reset(int cycles, bit offer, real before_edge = 0.3);
    core_reset_assert(offer, before_edge);
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.45);
    start_session();
    model_reset();
    core_reset_release();
  endtask

  // INT8 engine model for generated traffic

  class EngineModel;
    int partitions = 8;
    int lanes;
    int columns;
    int rows = 32;
    int books = 64;
    int unsigned state;
    logic [255:0] book [8][64];
    bit           book_known [8][64];
    int           tile [2][32][32];
    bit           written [2];

    function new(int lane_count, int unsigned seed);
      lanes = lane_count;
      columns = 8 * lane_count;
      state = seed;
      reset();
    endfunction

    // Core reset: flags clear, codebooks unknown
    function void reset();
      written = '{1'b0, 1'b0};
      for (int p = 0; p < partitions; p++)
        for (int b = 0; b < books; b++)
          book_known[p][b] = 1'b0;
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function logic [255:0] beat();
      logic [255:0] value;
      for (int w = 0; w < partitions; w++)
        value[32 * w +: 32] = word();
      return value;
    endfunction

    function void load(int partition, int address, int words, ref logic [255:0] beats [$]);
      logic [255:0] value;
      for (int w = 0; w < words; w++) begin
        value = beat();
        beats.push_back(value);
        book[partition][(address + w) % books] = value;
        book_known[partition][(address + w) % books] = 1'b1;
      end
    endfunction

    // Operand beats of one ACC, accumulated into the model's tile
    function string acc(int target, bit overwrite, int steps, int number, bit two_bit, ref logic [255:0] beats [$]);
      logic [255:0] index_beat;
      logic [255:0] activation;
      logic [15:0] entry;
      int weight [2][32];
      int index;
      int a0;
      int a1;
      int row;
      bit zero;

      for (int p = 0; p < partitions; p++)
        if (!book_known[p][number])
          return $sformatf("generated ACC reads codebook %0d of partition %0d before a LOAD", number, p);
      zero = overwrite || !written[target];
      written[target] = 1'b1;

      for (int s = 0; s < steps; s++) begin
        // pick weights
        if (!two_bit || s % 2 == 0) begin
          index_beat = beat();
          beats.push_back(index_beat);
        end
        for (int j = 0; j < columns; j++)
          for (int k = 0; k < 2; k++) begin
            if (two_bit)
              index = int'(index_beat[128 * (s % 2) + 2 * (2 * j + k) +: 2]);
            else
              index = int'(index_beat[4 * (2 * j + k) +: 4]);
            entry = book[j % partitions][number][16 * index +: 16];
            weight[k][j] = int'($signed(entry[7:0]));
          end

        // accumulate rows
        for (int b = 0; b < 4; b++) begin
          activation = beat();
          beats.push_back(activation);
          for (int r = 0; r < 8; r++) begin
            row = 8 * b + r;
            a0 = int'($signed(activation[32 * r +: 8]));
            a1 = int'($signed(activation[32 * r + 16 +: 8]));
            for (int j = 0; j < columns; j++) begin
              if (zero && s == 0)
                tile[target][row][j] = a0 * weight[0][j] + a1 * weight[1][j];
              else
                tile[target][row][j] += a0 * weight[0][j] + a1 * weight[1][j];
            end
          end
        end
      end
      return "";
    endfunction

    function void drain(int target, ref logic [255:0] beats [$]);
      logic [255:0] value;
      for (int i = 0; i < rows; i++)
        for (int l = 0; l < lanes; l++) begin
          for (int p = 0; p < partitions; p++)
            value[32 * p +: 32] = written[target] ? tile[target][i][8 * l + p] : 32'h0;
          beats.push_back(value);
        end
    endfunction
  endclass

  EngineModel model;

  function automatic void model_reset();
    model.reset();
  endfunction

  function automatic void generate_load(int partition, int address, int words);
    logic [255:0] beats [$];
    append_command({47'b0, 6'(words - 1), 6'(address), 3'(partition), 2'(OPCODE_LOAD)});
    model.load(partition, address, words, beats);
    foreach (beats[i])
      op_list.push_back(beats[i]);
  endfunction

  function automatic void generate_books(int first, int count);
    for (int p = 0; p < partition_count; p++)
      generate_load(p, first, count);
  endfunction

  function automatic logic [63:0] acc_command(int tile, bit overwrite, int steps, int book);
    return {46'b0, 6'(book), 8'(steps - 1), overwrite, 1'(tile), 2'(OPCODE_ACC)};
  endfunction

  function automatic void generate_acc(int tile, bit overwrite, int steps, int book);
    logic [63:0] command = acc_command(tile, overwrite, steps, book);
    append_command(command);
    generate_acc_operands(command);
  endfunction

  // Operand beats and cmd_done of an ACC, under the index width in force
  function automatic void generate_acc_operands(logic [63:0] command);
    logic [255:0] beats [$];
    string problem;
    if (!config_int8)
      fail("generated ACC needs INT8 format");
    done_list.push_back(int'(command[2]));
    problem = model.acc(int'(command[2]), command[3], int'(command[11:4]) + 1, int'(command[17:12]),
                        config_two_bit, beats);
    if (problem != "")
      fail(problem);
    foreach (beats[i])
      op_list.push_back(beats[i]);
  endfunction

  function automatic void generate_drain(int tile);
    logic [255:0] beats [$];
    append_command({61'b0, 1'(tile), 2'(OPCODE_DRAIN)});
    model.drain(tile, beats);
    foreach (beats[i])
      append_result(beats[i], i == beats.size() - 1);
  endfunction

  function automatic void generate_reserved();
    append_command({random_word(), random_word() | 32'h3});
  endfunction

  // Random mix of commands over codebooks 0 to 3, which must be loaded
  function automatic void generate_mix(int commands, int max_steps);
    int choice;
    for (int c = 0; c < commands; c++) begin
      choice = random_range(0, 99);
      if (choice < 55)
        generate_acc(random_range(0, 1), random_range(0, 2) == 0, random_range(1, max_steps), random_range(0, 3));
      else if (choice < 85)
        generate_drain(random_range(0, 1));
      else if (choice < 95)
        generate_load(random_range(0, PARTITIONS - 1), random_range(0, 3), random_range(1, 2));
      else
        generate_reserved();
    end
  endfunction

  // Scenario files

  task automatic run_file(string name);
    string path = {case_folder, "/", name};
    string line;
    string keyword;
    int file;
    int line_number = 0;
    int fields;
    int value;
    int format;
    int index_width;
    logic [63:0] command;
    logic [255:0] beat;
    bit ended = 1'b1;
    bit lanes_seen = 1'b0;
    int scenarios = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    note($sformatf("running %s", path));

    while ($fgets(line, file) != 0) begin
      line_number++;
      for (int c = 0; c < line.len(); c++)
        if (line[c] == "#") begin
          line = line.substr(0, c - 1);
          break;
        end
      keyword = "";
      fields = $sscanf(line, "%s", keyword);
      if (fields < 1 || keyword == "")
        continue;

      if (keyword == "lanes") begin
        fields = $sscanf(line, "lanes %d", value);
        if (fields != 1 || value != LANES) begin
          fail($sformatf("%s: written for %0d lanes, the design has %0d", name, value, LANES));
          $fclose(file);
          return;
        end
        lanes_seen = 1'b1;
      end else if (keyword == "reset") begin
        wait_idle();
        core_reset(4, 1'b0);
        wait_edges(4);
      end else if (keyword == "config") begin
        fields = $sscanf(line, "config %d %d", format, index_width);
        if (fields != 2)
          fail($sformatf("%s:%0d: bad config record", name, line_number));
        wait_idle();
        configure(format[0], index_width[0]);
        ended = 1'b0;
        scenarios++;
      end else if (keyword == "cmd") begin
        fields = $sscanf(line, "cmd %h", command);
        if (fields != 1)
          fail($sformatf("%s:%0d: bad cmd record", name, line_number));
        append_command(command);
      end else if (keyword == "op") begin
        fields = $sscanf(line, "op %h", beat);
        if (fields != 1)
          fail($sformatf("%s:%0d: bad op record", name, line_number));
        op_list.push_back(beat);
      end else if (keyword == "res") begin
        fields = $sscanf(line, "res %h %d", beat, value);
        if (fields != 2)
          fail($sformatf("%s:%0d: bad res record", name, line_number));
        append_result(beat, value[0]);
      end else if (keyword == "done") begin
        fields = $sscanf(line, "done %d", value);
        if (fields != 1)
          fail($sformatf("%s:%0d: bad done record", name, line_number));
        done_list.push_back(value);
      end else if (keyword == "end") begin
        if (beat_cursor != op_list.size())
          fail($sformatf("%s:%0d: commands consume %0d operand beats, the file gives %0d",
                         name, line_number, beat_cursor, op_list.size()));
        if (done_list.size() != acc_first_beat.size())
          fail($sformatf("%s:%0d: %0d ACCs but %0d done records", name, line_number,
                         acc_first_beat.size(), done_list.size()));
        if (res_list.size() != drain_needs_acc.size() * TILE_BEATS)
          fail($sformatf("%s:%0d: %0d DRAINs but %0d result beats", name, line_number,
                         drain_needs_acc.size(), res_list.size()));
        wait_idle();
        note($sformatf("%s scenario %0d done: %s", name, scenarios, session_progress()));
        ended = 1'b1;
      end else begin
        fail($sformatf("%s:%0d: unknown record %s", name, line_number, keyword));
      end
    end
    $fclose(file);
    if (!lanes_seen)
      fail($sformatf("%s: no lanes record", name));
    if (!ended)
      fail($sformatf("%s: last scenario has no end record", name));
    if (scenarios == 0)
      fail($sformatf("%s: no scenario", name));
  endtask

  // Test helpers

  task automatic wait_results(int count, int limit = 20000);
    int waited = 0;
    while (res_seen < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (res_seen < count)
      fail($sformatf("result stream stalls: %s", session_progress()));
  endtask

  task automatic wait_operands(int count, int limit = 20000);
    int waited = 0;
    while (op_sent < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (op_sent < count)
      fail($sformatf("operand stream stalls: %s", session_progress()));
  endtask

  task automatic wait_commands(int count, int limit = 20000);
    int waited = 0;
    while (cmd_sent < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (cmd_sent < count)
      fail($sformatf("command channel stalls: %s", session_progress()));
  endtask

  // Read CTRL once transfers must be executed again after a core reset
  task automatic settled_ctrl(output logic [31:0] value);
    bit error;
    wait (core_rst_n === 1'b1);
    while (apb_since_core_rise < APB_RECOVERY_EDGES)
      @(posedge apb_clk);
    apb_read(CTRL_ADDRESS, value, error);
    if (error)
      fail($sformatf("CTRL read %0d apb_clk cycles after core reset: PSLVERR", apb_result_start_since_rise));
  endtask

  task automatic check_status_flags(bit tile0, bit tile1);
    expect_read(STATUS_ADDRESS, {29'b0, tile1, tile0, 1'b0}, 32'h0000_0007);
  endtask

  task automatic print_latencies();
    real rate_limit = 63.9 * LANES / 4.0;
    if (measure_figures) begin
      if (best_rate_tiles < 3) begin
        fail("workload: fewer than three ACCs, no rate window");
      end else begin
        $display("FIGURE macs_per_cycle %0.3f", best_macs_per_cycle);
        if (best_macs_per_cycle < rate_limit)
          fail($sformatf("workload: %0.3f macs per cycle, limit %0.2f", best_macs_per_cycle, rate_limit));
      end
      if (max_operand_latency < 0)
        fail("workload: no cmd_done measured");
      else
        $display("FIGURE operand_latency_cycles %0d", max_operand_latency);
      if (measured_drains == 0)
        fail("workload: no DRAIN met the drain latency condition");
      else
        $display("FIGURE drain_latency_cycles %0d", max_drain_latency);
    end else begin
      note($sformatf("largest operand latency %0d, largest drain latency %0d over %0d drains",
                     max_operand_latency, max_drain_latency, measured_drains));
    end
  endtask

  // Tests

  int reset_variants = 4;
  int reset_lengths [4] = '{20, 1, 2, 6};
  real reset_before_edge [4] = '{0.3, 0.05, 0.6, 0.9};
  int unmapped_count = 8;
  logic [11:0] unmapped_addresses [8] = '{12'h001, 12'h002, 12'h003, 12'h00C, 12'h010, 12'h040, 12'h800, 12'hFFC};
  int cut_count = 12;
  // Hold the longest pulse for more than 16 apb_clk cycles, so that a transfer
  // that meets it must end while the core is still in reset.
  int pulse_count = 5;
  int pulse_widths [5] = '{1, 2, 20, 40, 100};
  int pulse_offsets = 16;

  // Pulses fall from 0.4 ns to 46.9 ns after the apb_clk edge that requests
  // the transfer, in steps of 3.1 ns, so that they meet the setup cycle and
  // every access cycle at changing phases of both clocks.
  function automatic real pulse_delay(int k);
    return 0.4 + 3.1 * k;
  endfunction

  localparam int SINK_OPEN = 0;
  localparam int SINK_STALLING = 1;
  localparam int SINK_CLOSED = 2;

  string sink_names [3] = '{"open", "stalling", "closed"};
  int short_point_count = 3;
  int short_points [3] = '{1, TILE_BEATS / 2, TILE_BEATS - 2};
  int short_phase_count = 2;
  real short_before_edge [2] = '{0.3, 0.7};
  int resets_seen = 0;
  int resets_missed = 0;

  task automatic set_backpressure();
    op_gap_percent = 15 + int'(seed % 4) * 10;
    cmd_gap_percent = 60 - int'(seed % 4) * 10;
    res_stall_percent = 30 + int'(seed % 3) * 15;
    note($sformatf("gaps: operands %0d%%, commands %0d%%, result stalls %0d%%",
                   op_gap_percent, cmd_gap_percent, res_stall_percent));
  endtask

  task automatic test_backpressure();
    note("generated INT8 traffic, four-bit indices");
    wait_idle();
    core_reset(3, 1'b0);
    configure(1'b1, 1'b0);
    generate_books(0, 4);
    generate_mix(24, 4);
    wait_idle();

    note("generated INT8 traffic, two-bit indices");
    configure(1'b1, 1'b1);
    generate_mix(16, 5);
    wait_idle();
  endtask

  task automatic test_load_then_acc();
    note("LOAD then ACC as the first ACC after reset");
    wait_idle();
    core_reset(3, 1'b0);
    configure(1'b1, 1'b0);
    generate_books(5, 1);
    generate_acc(0, 1'b1, 2, 5);
    generate_drain(0);

    note("LOAD of one partition followed at once by ACC on that codebook");
    generate_load(0, 5, 1);
    generate_acc(1, 1'b1, 2, 5);
    generate_drain(1);
    generate_load(7, 5, 1);
    generate_load(3, 5, 1);
    generate_acc(0, 1'b0, 1, 5);
    generate_drain(0);
    wait_idle();

    note("first ACC after idle");
    wait_edges(300);
    generate_acc(1, 1'b0, 3, 5);
    generate_drain(1);
    wait_idle();

    note("LOAD across the last codebook address, then ACC");
    for (int p = 0; p < partition_count; p++)
      generate_load(p, 63, 2);
    generate_acc(0, 1'b1, 1, 0);
    generate_acc(1, 1'b1, 2, 63);
    generate_drain(0);
    generate_drain(1);
    wait_idle();

    note("LOAD into a codebook that the ACC before it reads");
    generate_acc(0, 1'b1, 3, 5);
    generate_books(5, 1);
    generate_acc(1, 1'b1, 2, 5);
    generate_drain(0);
    generate_drain(1);
    wait_idle();

    note("LOAD of 64 words, then ACC on its first and last codebook");
    generate_books(9, 2);
    generate_load(4, 10, 64);
    generate_acc(0, 1'b1, 1, 10);
    generate_acc(1, 1'b1, 1, 9);
    generate_drain(0);
    generate_drain(1);
    wait_idle();

    note("two-bit indices: LOAD then ACC, then ACC after idle");
    configure(1'b1, 1'b1);
    generate_load(2, 5, 1);
    generate_acc(0, 1'b1, 3, 5);
    generate_drain(0);
    wait_idle();
    wait_edges(200);
    generate_acc(1, 1'b0, 2, 5);
    generate_drain(1);
    wait_idle();
  endtask

  task automatic test_drain_order();
    configure(1'b1, 1'b0);
    generate_books(0, 2);

    note("DRAIN right after its own ACC");
    generate_acc(0, 1'b1, 4, 0);
    generate_drain(0);
    generate_acc(1, 1'b0, 3, 1);
    generate_drain(1);
    wait_idle();

    note("full-rate order, ACC after DRAIN adds to the drained tile");
    generate_acc(0, 1'b1, 8, 0);
    generate_acc(1, 1'b1, 8, 1);
    generate_drain(0);
    generate_acc(0, 1'b1, 8, 1);
    generate_drain(1);
    generate_acc(1, 1'b0, 8, 0);
    generate_drain(0);
    generate_drain(1);
    wait_idle();

    note("ACC into a tile still draining into a slow sink");
    res_stall_percent = 75;
    generate_acc(0, 1'b1, 2, 0);
    generate_drain(0);
    generate_acc(0, 1'b0, 1, 1);
    generate_drain(0);
    wait_idle();
    res_stall_percent = 0;

    note("DRAIN twice in a row, then both tiles back to back");
    generate_drain(1);
    generate_drain(1);
    generate_drain(0);
    generate_drain(1);
    wait_idle();

    note("ACC of 256 steps");
    generate_acc(1, 1'b1, 256, 0);
    generate_drain(1);
    wait_idle();

    note("DRAIN right after its own ACC, two-bit indices");
    configure(1'b1, 1'b1);
    generate_acc(1, 1'b1, 3, 0);
    generate_drain(1);
    generate_acc(0, 1'b1, 1, 1);
    generate_drain(0);
    wait_idle();
  endtask

  task automatic test_unwritten();
    note("DRAIN of unwritten tiles after reset");
    wait_idle();
    core_reset(3, 1'b0);
    configure(1'b1, 1'b0);
    check_status_flags(1'b0, 1'b0);
    generate_drain(0);
    generate_drain(1);
    wait_idle();

    note("ACC without overwrite into an unwritten tile");
    generate_books(0, 2);
    generate_acc(1, 1'b0, 2, 0);
    generate_drain(1);
    wait_idle();
    check_status_flags(1'b0, 1'b1);

    note("core reset in mid-traffic, then the same");
    generate_acc(0, 1'b1, 8, 0);
    generate_acc(1, 1'b0, 8, 1);
    generate_drain(0);
    generate_acc(0, 1'b0, 4, 1);
    generate_drain(1);
    wait_operands(24);
    core_reset(10, 1'b0, 0.5);
    configure(1'b1, 1'b0);
    check_status_flags(1'b0, 1'b0);
    generate_drain(0);
    generate_drain(1);
    generate_books(0, 1);
    generate_acc(0, 1'b0, 1, 0);
    generate_acc(1, 1'b0, 3, 0);
    generate_drain(0);
    generate_drain(1);
    wait_idle();
    check_status_flags(1'b1, 1'b1);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    bit completed;

    configure(1'b1, 1'b0);
    generate_books(0, 2);
    wait_idle();

    for (int v = 0; v < reset_variants; v++) begin
      note($sformatf("core reset of %0d cycles in mid-traffic, %0.2f ns before an edge",
                     reset_lengths[v], reset_before_edge[v]));
      generate_acc(0, 1'b1, 8, 0);
      generate_acc(1, 1'b1, 8, 1);
      generate_drain(0);
      generate_acc(0, 1'b1, 8, 1);
      generate_drain(1);
      wait_results(20);

      fork
        begin
          apb_access(1'b0, STATUS_ADDRESS, '0, data, error, completed);
          if (!completed)
            fail("STATUS read across the core reset did not complete");
        end
        begin
          core_reset_assert(1'b1, reset_before_edge[v]);
          repeat (reset_lengths[v]) @(posedge core_clk);
          #(core_period * 0.45);
          start_session();
          model_reset();
          generate_books(0, 2);
          generate_acc(0, 1'b0, 2, 0);
          generate_acc(1, 1'b1, 1, 1);
          generate_drain(0);
          generate_drain(1);
          core_reset_release();
        end
      join

      // hold configuration back on odd variants to see the command channel stay closed
      if (v % 2 == 1)
        wait_edges(40);
      configure(1'b1, 1'b0);
      wait_idle();
    end

    note("APB read in the first cycle after a core reset ends");
    core_reset_assert(1'b0);
    wait_edges(5);
    #(core_period * 0.45);
    start_session();
    model_reset();
    core_reset_release();
    apb_read(ID_ADDRESS, data, error);
    if (!error && data !== id_value)
      fail($sformatf("ID read in the first cycle after a core reset: %h", data));
    settled_ctrl(data);
    if (data !== 32'h0)
      fail($sformatf("CTRL after a core reset: %h", data));
  endtask

  task automatic pulse_core_reset(real delay, int cycles);
    #(delay);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
  endtask

  // Pull core_rst_n low for a number of periods, falling a fraction of a period before an edge
  task automatic pulse_core_reset_at(real before_edge, real periods);
    @(posedge core_clk);
    #(core_period * (1.0 - before_edge));
    core_rst_n = 1'b0;
    reset_fall_edge = edge_count;
    #(core_period * periods);
    core_rst_n = 1'b1;
  endtask

  function automatic void start_capture();
    capture_data.delete();
    capture_last.delete();
    capture_fired.delete();
    capture_edge.delete();
    res_capture = 1'b1;
  endfunction

  // Score the captured beats as the rest of the drain in progress
  function automatic void score_capture();
    res_capture = 1'b0;
    foreach (capture_data[i])
      if (capture_fired[i])
        take_result(capture_data[i], capture_last[i], capture_edge[i]);
  endfunction

  // Name a beat by its place in the drain that the reset cut
  function automatic string describe_cut_beat(logic [255:0] data, bit last, int next);
    for (int n = 0; n < cut_drain.size(); n++)
      if (data === cut_drain[n])
        return $sformatf("beat %0d (row %0d, lane %0d, res_last %b) of the drain that the reset cut, %s",
                         n, n / LANES, n % LANES, last,
                         n < next ? "which was already transferred" : "which the reset should have discarded");
    if (data === '0)
      return $sformatf("an all-zero beat (res_last %b)", last);
    return $sformatf("a beat that matches none of the cut drain (res_last %b, %h)", last, data);
  endfunction

  // Check the captured beats against a core reset that took effect
  function automatic void check_capture_after_reset();
    longint close_edge = reset_fall_edge + RESET_CLOSE_EDGE;
    int next = cut_next;
    int stale = 0;
    string message;
    string first_message;

    res_capture = 1'b0;
    for (int i = 0; i < capture_data.size(); i++) begin
      // score beats transferred before the ports close
      if (capture_edge[i] < close_edge) begin
        if (capture_fired[i]) begin
          if (next >= TILE_BEATS || capture_data[i] !== cut_drain[next] || capture_last[i] !== (next == TILE_BEATS - 1))
            fail($sformatf("result beat at edge %0d, %0d edges after core_rst_n fell, is %s, expected beat %0d",
                           capture_edge[i], capture_edge[i] - reset_fall_edge,
                           describe_cut_beat(capture_data[i], capture_last[i], next), next));
          next++;
        end
        continue;
      end

      // report each stale beat once, where it is transferred or last offered
      if (!capture_fired[i] && i + 1 < capture_data.size() && capture_edge[i + 1] == capture_edge[i] + 1 &&
          capture_data[i + 1] === capture_data[i] && capture_last[i + 1] === capture_last[i])
        continue;
      message = $sformatf("%s at edge %0d, %0d edges after core_rst_n fell: %s",
                          capture_fired[i] ? "transferred" : "offered", capture_edge[i],
                          capture_edge[i] - reset_fall_edge, describe_cut_beat(capture_data[i], capture_last[i], next));
      $display("    stale result beat %s", message);
      if (stale == 0)
        first_message = message;
      stale++;
    end
    if (stale > 0)
      fail($sformatf("%0d stale result beats with no DRAIN since a core reset, the first %s", stale, first_message));
  endfunction

  task automatic short_reset_during_drain(int point, real before_edge, real periods, int sink);
    logic [31:0] ctrl;
    logic [31:0] status;
    bit error;
    int first;
    bit seen;

    note($sformatf("core_rst_n low for %0.1f periods from %0.1f of a period before an edge, after beat %0d, sink %s",
                   periods, before_edge, point, sink_names[sink]));

    // start a drain
    res_stall_percent = sink == SINK_STALLING ? 50 : 0;
    generate_books(0, 1);
    generate_acc(0, 1'b1, 2, 0);
    first = res_list.size();
    generate_drain(0);
    cut_drain.delete();
    for (int n = first; n < res_list.size(); n++)
      cut_drain.push_back(res_list[n]);
    wait_commands(cmd_list.size());
    wait_results(first + point);

    // close the sink so that beats queue up behind it
    if (sink == SINK_CLOSED) begin
      res_stall_percent = 100;
      wait_edges(16);
    end

    // pulse the reset while capturing every offered beat
    cut_next = res_seen - first;
    start_capture();
    pulse_core_reset_at(before_edge, periods);
    repeat (APB_RECOVERY_EDGES) @(posedge apb_clk);
    settled_ctrl(ctrl);
    if (ctrl !== 32'h3 && ctrl !== 32'h0)
      fail($sformatf("CTRL after a short core reset: %h, expected 3 or its reset value 0", ctrl));
    seen = ctrl !== 32'h3;
    res_stall_percent = sink == SINK_STALLING ? 50 : 0;

    // finish the drain if the domain kept running
    if (!seen) begin
      note("reset not seen, the drain goes on");
      resets_missed++;
      score_capture();
      wait_idle();
      expect_read(STATUS_ADDRESS, 32'h2, 32'h3);
    end else begin
      note("reset seen, CTRL at its reset value");
      resets_seen++;

      // restart the session
      start_session();
      model_reset();
      expect_cmd_closed = 1'b1;

      // wait for an idle engine with both tiles unwritten
      status = 32'h1;
      for (int poll = 0; poll < 20 && status[0] !== 1'b0; poll++) begin
        apb_read(STATUS_ADDRESS, status, error);
        if (error)
          fail("STATUS read after a short core reset: PSLVERR");
      end

      // Recover with a full reset when the engine stays busy, because CTRL
      // can't be written then and the next variant needs a clean start.
      if (status[3:0] !== 4'h0) begin
        check_capture_after_reset();
        fail($sformatf("STATUS %h after a core reset and no command since: busy %b, drain %b, tiles written %b%b, expected all clear",
                       status, status[0], status[3], status[2], status[1]));
        note("recovering with a core reset of ten cycles");
        core_reset(10, 1'b0);
        repeat (APB_RECOVERY_EDGES) @(posedge apb_clk);
      end
    end

    // run a fresh tile, with stale beats watched until its DRAIN
    configure(1'b1, 1'b0);
    if (seen)
      check_status_flags(1'b0, 1'b0);
    generate_books(0, 1);
    generate_acc(1, 1'b0, 2, 0);
    wait_complete();
    if (res_capture)
      check_capture_after_reset();
    generate_drain(1);
    wait_idle();
  endtask

  task automatic test_core_reset_short();
    configure(1'b1, 1'b0);

    for (int sink = SINK_OPEN; sink <= SINK_CLOSED; sink++)
      for (int p = 0; p < short_point_count; p++)
        for (int f = 0; f < short_phase_count; f++)
          short_reset_during_drain(short_points[p], short_before_edge[f], 1.0, sink);

    note("pulses that fall and rise between two edges");
    for (int sink = SINK_OPEN; sink <= SINK_CLOSED; sink++)
      short_reset_during_drain(TILE_BEATS / 2, 0.8, 0.5, sink);

    note($sformatf("short core resets: %0d seen, %0d not seen", resets_seen, resets_missed));
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] current;
    logic [31:0] written;
    logic [31:0] later;
    logic [11:0] address;
    bit error;
    bit completed;
    int outcome_error = 0;
    int outcome_written = 0;
    int outcome_lost = 0;

    configure(1'b1, 1'b0);
    current = 32'h3;

    note("ID, unmapped addresses and read-only registers");
    expect_read(ID_ADDRESS, id_value, 32'hFFFF_FFFF);
    for (int a = 0; a < unmapped_count; a++) begin
      address = unmapped_addresses[a];
      apb_read(address, data, error);
      if (!error || data !== 32'h0)
        fail($sformatf("read of unmapped %h: data %h, PSLVERR %b", address, data, error));
      apb_write(address, 32'hFFFF_FFFF, error);
      if (!error)
        fail($sformatf("write of unmapped %h: no PSLVERR", address));
    end
    apb_write(ID_ADDRESS, 32'h0, error);
    if (error)
      fail("write of ID: PSLVERR");
    apb_write(STATUS_ADDRESS, 32'hFFFF_FFFF, error);
    if (error)
      fail("write of STATUS: PSLVERR");
    expect_read(ID_ADDRESS, id_value, 32'hFFFF_FFFF);
    expect_read(STATUS_ADDRESS, 32'h0, 32'hF);
    expect_read(CTRL_ADDRESS, current, 32'hFFFF_FFFF);
    apb_write(CTRL_ADDRESS, 32'hFFFF_FFF3, error);
    if (error)
      fail("CTRL write with unused bits set: PSLVERR");
    expect_read(CTRL_ADDRESS, current, 32'hFFFF_FFFF);

    note("commands held while enable is clear, beats held ahead of their command");
    configure(1'b1, 1'b0, 1'b0);
    generate_books(0, 1);
    wait_edges(60);
    if (cmd_sent != 0 || op_sent != 0)
      fail($sformatf("enable clear: %0d commands and %0d beats taken", cmd_sent, op_sent));
    configure(1'b1, 1'b0);
    wait_idle();

    note("CTRL writes while busy");
    op_hold = 1'b1;
    generate_acc(0, 1'b1, 2, 0);
    generate_drain(0);
    wait_commands(1);
    expect_read(STATUS_ADDRESS, 32'h1, 32'h1);
    apb_write(CTRL_ADDRESS, 32'h7, error);
    if (!error)
      fail("CTRL write while an ACC waits for operands: no PSLVERR");
    apb_write(CTRL_ADDRESS, current, error);
    if (error !== ctrl_write_fails(1'b1, current, current))
      fail($sformatf("CTRL write of the same value while busy at revision %0d: PSLVERR %b", revision, error));
    expect_read(CTRL_ADDRESS, current, 32'hFFFF_FFFF);
    op_hold = 1'b0;
    wait_idle();

    note("CTRL write while a drain waits for the sink");
    res_stall_percent = 100;
    generate_drain(0);
    wait_commands(cmd_list.size());
    wait_edges(20);
    expect_read(STATUS_ADDRESS, 32'h9, 32'h9);
    apb_write(CTRL_ADDRESS, 32'h5, error);
    if (!error)
      fail("CTRL write while draining: no PSLVERR");
    res_stall_percent = 0;
    wait_idle();
    expect_read(CTRL_ADDRESS, current, 32'hFFFF_FFFF);
    check_status_flags(1'b1, 1'b0);

    note("APB writes cut by an APB reset, reads in the first cycle after it");
    for (int i = 0; i < cut_count; i++) begin
      written = current ^ 32'h6;
      fork
        apb_access(1'b1, CTRL_ADDRESS, written, data, error, completed, APB_DROP_AFTER_RESET);
        begin
          #(0.2 + 1.7 * i);
          apb_rst_n = 1'b0;
          repeat (3) @(posedge apb_clk);
          #(apb_period * 0.3);
          apb_rst_n = 1'b1;
        end
      join
      apb_read(CTRL_ADDRESS, data, error);
      if (error)
        fail("CTRL read after an APB reset: PSLVERR");
      else if (data !== current && data !== written)
        fail($sformatf("CTRL after a cut write: %h, expected %h or %h", data, current, written));
      wait_edges(40);
      expect_read(CTRL_ADDRESS, data, 32'hFFFF_FFFF);
      if (data === written)
        outcome_written++;
      else
        outcome_lost++;
      current = data;
    end

    note($sformatf("cut writes: %0d took effect, %0d did not", outcome_written, outcome_lost));
    outcome_written = 0;
    outcome_lost = 0;

    for (int w = 0; w < pulse_count; w++) begin
      note($sformatf("%0d-cycle core resets during APB writes and reads, falling at %0d points across the transfer",
                     pulse_widths[w], pulse_offsets));
      for (int k = 0; k < pulse_offsets; k++) begin
        configure(1'b1, 1'b0);
        written = 32'h7;
        fork
          begin
            apb_access(1'b1, CTRL_ADDRESS, written, data, error, completed);
            if (!completed)
              fail("CTRL write across a core reset did not complete");
          end
          pulse_core_reset(pulse_delay(k), pulse_widths[w]);
        join
        start_session();
        model_reset();
        settled_ctrl(later);
        if (error && later !== 32'h0)
          fail($sformatf("write with PSLVERR across a %0d-cycle core reset left CTRL %h", pulse_widths[w], later));
        if (!error && later !== 32'h0 && later !== written)
          fail($sformatf("write across a %0d-cycle core reset left CTRL %h", pulse_widths[w], later));
        wait_edges(60);
        expect_read(CTRL_ADDRESS, later, 32'hFFFF_FFFF);
        if (error)
          outcome_error++;
        else if (later === written)
          outcome_written++;
        else
          outcome_lost++;

        // Leave a nonzero answer in the core side, so that a read answered
        // during the reset shows whether its data was cleared
        expect_read(ID_ADDRESS, id_value, 32'hFFFF_FFFF);
        fork
          begin
            apb_access(1'b0, ID_ADDRESS, '0, data, error, completed);
            if (!completed)
              fail("ID read across a core reset did not complete");
            else if (!error && data !== id_value)
              fail($sformatf("ID read across a %0d-cycle core reset: %h", pulse_widths[w], data));
          end
          pulse_core_reset(pulse_delay(k), pulse_widths[w]);
        join
        settled_ctrl(later);
      end
    end

    note($sformatf("writes across core resets: %0d with PSLVERR, %0d executed, %0d cleared by the reset",
                   outcome_error, outcome_written, outcome_lost));

    note("PSLVERR while the core is in reset");
    configure(1'b1, 1'b0);
    #0.7;
    core_rst_n = 1'b0;
    wait_edges(10);
    repeat (4) @(posedge apb_clk);
    apb_write(CTRL_ADDRESS, 32'h1, error);
    if (!error)
      fail("CTRL write during core reset: no PSLVERR");
    apb_read(ID_ADDRESS, data, error);
    if (!error || data !== 32'h0)
      fail($sformatf("ID read during core reset: data %h, PSLVERR %b", data, error));
    apb_read(CTRL_ADDRESS, data, error);
    if (!error)
      fail("CTRL read during core reset: no PSLVERR");
    #(core_period * 0.3);
    start_session();
    model_reset();
    core_rst_n = 1'b1;
    settled_ctrl(later);
    if (later !== 32'h0)
      fail($sformatf("CTRL after a write during core reset: %h", later));

    note("traffic after the resets");
    configure(1'b1, 1'b1);
    generate_books(0, 1);
    generate_acc(1, 1'b0, 3, 0);
    generate_drain(1);
    wait_idle();
  endtask

  task automatic test_apb_only_reset();
    logic [31:0] data;
    bit error;
    bit completed;
    int progress;

    configure(1'b1, 1'b1);
    generate_books(0, 2);
    generate_acc(0, 1'b1, 8, 0);
    generate_acc(1, 1'b1, 8, 1);
    generate_drain(0);
    generate_acc(0, 1'b0, 6, 1);
    generate_drain(1);
    generate_acc(1, 1'b0, 4, 0);
    generate_drain(0);
    generate_drain(1);

    note("APB reset in mid-traffic while a STATUS read is offered");
    wait_results(10);
    progress = op_sent + res_seen;
    fork
      apb_access(1'b0, STATUS_ADDRESS, '0, data, error, completed, APB_DROP_AFTER_RESET);
      begin
        #1.3;
        apb_rst_n = 1'b0;
        repeat (5) @(posedge apb_clk);
        if (op_sent + res_seen == progress)
          fail("traffic stopped during an APB reset");
        #(apb_period * 0.4);
        apb_rst_n = 1'b1;
      end
    join
    expect_read(CTRL_ADDRESS, 32'h7, 32'hFFFF_FFFF);

    note("APB reset cutting a read, then a read in the first cycle after it");
    fork
      apb_access(1'b0, STATUS_ADDRESS, '0, data, error, completed);
      begin
        #2.2;
        apb_rst_n = 1'b0;
        repeat (3) @(posedge apb_clk);
        #(apb_period * 0.7);
        apb_rst_n = 1'b1;
      end
    join
    expect_read(CTRL_ADDRESS, 32'h7, 32'hFFFF_FFFF);
    wait_idle();
    check_status_flags(1'b1, 1'b1);

    note("APB reset while idle, CTRL write in the first cycle after it");
    #0.9;
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    #(apb_period * 0.2);
    apb_rst_n = 1'b1;
    apb_write(CTRL_ADDRESS, 32'h3, error);
    if (error)
      fail("CTRL write in the first cycle after an APB reset: PSLVERR");
    config_two_bit = 1'b0;
    expect_read(CTRL_ADDRESS, 32'h3, 32'hFFFF_FFFF);
    generate_acc(0, 1'b0, 2, 1);
    generate_drain(0);
    wait_idle();
  endtask

  // One-cycle APB resets across the request and acknowledge handshake

  // Each case issues a first transfer, pulls apb_rst_n low across one
  // apb_clk edge at a swept point of it, and requests a read in the first
  // cycle after the reset ends. The second read must return its own
  // register, whatever the clock ratio, and a cut write must take effect
  // completely or not at all, before that read.
  localparam int ACK_SCENARIOS = 5;
  localparam int ACK_FAILURE_LIMIT = 2;
  localparam logic [11:0] ACK_UNMAPPED_ADDRESS = 12'h00C;
  localparam logic [31:0] ACK_CTRL_A = 32'h5;
  localparam logic [31:0] ACK_CTRL_B = 32'h2;

  string       ack_clocks = "";
  int          ack_failures = 0;
  int          ack_cases = 0;
  int          ack_first_cut = 0;
  int          ack_positions = 0;
  bit          ack_first_completed = 1'b0;
  logic [31:0] ack_ctrl = '0;

  function automatic string ack_scenario_name(int scenario);
    case (scenario)
      0: return "read ID, then read CTRL";
      1: return "read CTRL, then read ID";
      2: return "read of an unmapped address, then read ID";
      3: return "CTRL write, then read CTRL";
      default: return "CTRL write, then read ID";
    endcase
  endfunction

  // Record a mismatch with the clocks and the reset's place in the first transfer
  function automatic void ack_mismatch(int scenario, int position, real fall, string message);
    string first = ack_first_completed ? "completed" : "cut";
    ack_failures++;
    fail($sformatf("clocks %s, %s, apb_rst_n low across apb_clk edge %0d of the first transfer (setup edge 0, fell %0.2f periods before it), first transfer %s: %s",
                   ack_clocks, ack_scenario_name(scenario), position, 0.9 - fall, first, message));
  endfunction

  // Check one read against the register map
  function automatic void ack_check_read(int scenario, int position, real fall, string which,
                                         logic [11:0] address, logic [31:0] data, bit error,
                                         logic [31:0] expected_ctrl);
    logic [31:0] expected;
    bit expected_error;

    expected_error = address == ACK_UNMAPPED_ADDRESS;
    expected = address == ID_ADDRESS ? id_value : address == CTRL_ADDRESS ? expected_ctrl : 32'h0;
    if (data !== expected || error !== expected_error)
      ack_mismatch(scenario, position, fall,
                   $sformatf("%s read of %h returned %h with PSLVERR %b, expected %h with PSLVERR %b",
                             which, address, data, error, expected, expected_error));
  endfunction

  // Lengthen one low phase of core_clk to move it against apb_clk
  task automatic ack_shift_core_phase(real fraction);
    real period = core_period;
    @(posedge core_clk);
    core_period = period * (1.0 + 2.0 * fraction);
    @(negedge core_clk);
    core_period = period;
  endtask

  task automatic ack_case(int scenario, int position, real fall);
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] settled;
    logic [31:0] written;
    logic [11:0] first_address;
    logic [11:0] second_address;
    bit first_write;
    bit first_error;
    bit second_error;
    bit settled_error;
    bit settled_completed;
    bit second_completed;
    int failures_before = ack_failures;

    first_write = scenario >= 3;
    written = ack_ctrl === ACK_CTRL_A ? ACK_CTRL_B : ACK_CTRL_A;
    case (scenario)
      0: first_address = ID_ADDRESS;
      1: first_address = CTRL_ADDRESS;
      2: first_address = ACK_UNMAPPED_ADDRESS;
      default: first_address = CTRL_ADDRESS;
    endcase
    second_address = scenario == 0 || scenario == 3 ? CTRL_ADDRESS : ID_ADDRESS;

    // start the first transfer just after an apb_clk edge, and cut it
    @(posedge apb_clk);
    #(apb_period * 0.1);
    fork
      apb_access(first_write, first_address, written, first_data, first_error, ack_first_completed);
      begin
        repeat (position) @(posedge apb_clk);
        #(apb_period * fall);
        apb_rst_n = 1'b0;
        @(posedge apb_clk);
        #(apb_period * 0.5);
        apb_rst_n = 1'b1;
      end
    join
    ack_cases++;
    if (!ack_first_completed)
      ack_first_cut++;

    // read in the first cycle after the reset
    apb_access(1'b0, second_address, '0, second_data, second_error, second_completed);
    if (!second_completed)
      ack_mismatch(scenario, position, fall, $sformatf("read of %h after the reset did not complete", second_address));

    if (!first_write) begin
      if (ack_first_completed)
        ack_check_read(scenario, position, fall, "first", first_address, first_data, first_error, ack_ctrl);
      if (second_completed)
        ack_check_read(scenario, position, fall, "second", second_address, second_data, second_error, ack_ctrl);
    end else begin
      // the write is settled once the second read has completed
      apb_access(1'b0, CTRL_ADDRESS, '0, settled, settled_error, settled_completed);
      if (!settled_completed || settled_error || (settled !== ack_ctrl && settled !== written))
        ack_mismatch(scenario, position, fall,
                     $sformatf("CTRL reads %h with PSLVERR %b after a cut write of %h over %h",
                               settled, settled_error, written, ack_ctrl));
      else if (ack_first_completed && (first_error || settled !== written))
        ack_mismatch(scenario, position, fall,
                     $sformatf("write of %h completed with PSLVERR %b but CTRL reads %h",
                               written, first_error, settled));
      else if (second_completed)
        ack_check_read(scenario, position, fall, "second", second_address, second_data, second_error, settled);
      ack_ctrl = settled;
    end

    // let the handshake return to idle, and read CTRL again after a mismatch
    repeat (4) @(posedge core_clk);
    repeat (3) @(posedge apb_clk);
    if (ack_failures > failures_before) begin
      repeat (20) @(posedge core_clk);
      apb_access(1'b0, CTRL_ADDRESS, '0, settled, settled_error, settled_completed);
      ack_ctrl = settled;
    end
  endtask

  // Sweep every scenario over every reset position at one pair of clocks
  task automatic ack_sweep(real core_ns, real apb_ns, int phases);
    bit error;
    logic [31:0] data;
    realtime started;

    ack_clocks = $sformatf("core_clk %0.3f ns, apb_clk %0.3f ns", core_ns, apb_ns);
    ack_failures = 0;
    ack_cases = 0;
    ack_first_cut = 0;
    note($sformatf("one-cycle APB resets across the handshake, %s", ack_clocks));

    // change the clocks inside a reset of both domains
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_period = core_ns;
    apb_period = apb_ns;
    power_on();

    // The access length limit is stated for the specification's clocks. A
    // slower core_clk lengthens every access, and a read after a cut request
    // must also wait for that request's handshake.
    apb_access_limit_on = core_ns > 1.1 && core_ns < 1.12 && apb_ns > 4.99 && apb_ns < 5.01;
    if (!apb_access_limit_on)
      note($sformatf("%s: access length limit not applied away from the specification's clocks", ack_clocks));

    expect_cmd_closed = 1'b0;
    wait_edges(20);
    repeat (12) @(posedge apb_clk);

    ack_ctrl = ACK_CTRL_A;
    apb_write(CTRL_ADDRESS, ack_ctrl, error);
    if (error)
      fail($sformatf("CTRL write at %s: PSLVERR", ack_clocks));
    expect_read(CTRL_ADDRESS, ack_ctrl, 32'hFFFF_FFFF);

    // time a whole read, and cut transfers at each of its edges and two more
    @(posedge apb_clk);
    #(apb_period * 0.1);
    started = $realtime;
    apb_read(ID_ADDRESS, data, error);
    ack_positions = int'(($realtime - started) / apb_period) + 2;
    note($sformatf("%s: a read takes %0d apb_clk edges from the request, reset swept over %0d edges",
                   ack_clocks, ack_positions - 2, ack_positions));

    // Stop a scenario after a few mismatches, so that every scenario and
    // every pair of clocks reports before the bench's error limit ends the run.
    for (int scenario = 0; scenario < ACK_SCENARIOS; scenario++) begin
      int failures_before = ack_failures;
      for (int phase = 0; phase < phases && ack_failures < failures_before + ACK_FAILURE_LIMIT; phase++) begin
        real fall = 0.2 + 0.6 * phase / phases;
        ack_shift_core_phase(0.37);
        for (int position = 0; position < ack_positions && ack_failures < failures_before + ACK_FAILURE_LIMIT; position++)
          ack_case(scenario, position, fall);
      end
    end

    note($sformatf("%s: %0d cases, %0d first transfers cut, %0d mismatches",
                   ack_clocks, ack_cases, ack_first_cut, ack_failures));
  endtask

  // Run at the specification's clocks, at equal clocks and with core_clk the
  // slower, or at the clocks given by +core_period_ns and +apb_period_ns
  task automatic test_apb_reset_ack();
    real core_ns = 0.0;
    real apb_ns = 0.0;

    void'($value$plusargs("core_period_ns=%f", core_ns));
    void'($value$plusargs("apb_period_ns=%f", apb_ns));
    if (core_ns > 0.0 || apb_ns > 0.0) begin
      ack_sweep(core_ns > 0.0 ? core_ns : core_period, apb_ns > 0.0 ? apb_ns : apb_period, 4);
      return;
    end
    ack_sweep(1.111, 5.0, 2);
    ack_sweep(10.0, 10.0, 4);
    ack_sweep(15.0, 10.0, 3);
  endtask

  // CTRL writes while busy, at the bench's metal revision

  localparam int EDGE_BEFORE = 0;
  localparam int EDGE_AT = 1;
  localparam int EDGE_AFTER = 2;
  localparam int EDGE_OFFSET_LIMIT = 60;
  int id_cut_count = 12;

  // Edges from the aligned edge to the one at which a CTRL write takes effect
  longint ctrl_write_edge = -1;

  string edge_names [3] = '{"accepted before the write", "accepted at the write's edge", "held by the write"};

  // Check every row of the model's register table against the bench's own rules
  task automatic check_register_table();
    string path = {case_folder, "/registers.txt"};
    string line;
    string keyword;
    int file;
    int fields;
    int value;
    int table_revision;
    int busy;
    int error;
    logic [31:0] current;
    logic [31:0] written;
    logic [31:0] after;
    logic [31:0] expected_after;
    int rows = 0;
    int rows_here = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      keyword = "";
      fields = $sscanf(line, "%s", keyword);
      if (fields < 1 || keyword == "" || keyword[0] == "#")
        continue;
      if (keyword == "lanes") begin
        fields = $sscanf(line, "lanes %d", value);
        if (fields != 1 || value != LANES)
          fail($sformatf("%s: written for %0d lanes, the design has %0d", path, value, LANES));
      end else if (keyword == "id") begin
        fields = $sscanf(line, "id %d %h", table_revision, after);
        if (fields != 2)
          fail($sformatf("%s: bad id record: %s", path, line));
        else if (identity(table_revision) !== after)
          fail($sformatf("ID at revision %0d: the model gives %h, the bench %h", table_revision, after,
                         identity(table_revision)));
        rows++;
        if (table_revision == revision)
          rows_here++;
      end else if (keyword == "ctrl") begin
        fields = $sscanf(line, "ctrl %d %d %h %h %d %h", table_revision, busy, current, written, error, after);
        if (fields != 6) begin
          fail($sformatf("%s: bad ctrl record: %s", path, line));
          continue;
        end
        expected_after = ctrl_write_fails_at(table_revision, busy[0], current, written) ? current : written & 32'h7;
        if (error[0] !== ctrl_write_fails_at(table_revision, busy[0], current, written) || after !== expected_after)
          fail($sformatf("CTRL write %h over %h, busy %0d, revision %0d: the model gives PSLVERR %0d and CTRL %h, the bench %b and %h",
                         written, current, busy, table_revision, error, after,
                         ctrl_write_fails_at(table_revision, busy[0], current, written), expected_after));
        rows++;
        if (table_revision == revision)
          rows_here++;
      end else begin
        fail($sformatf("%s: unknown record %s", path, keyword));
      end
    end
    $fclose(file);
    if (rows_here == 0)
      fail($sformatf("%s: no row for revision %0d", path, revision));
    note($sformatf("register table: %0d rows agree with the bench, %0d at revision %0d", rows, rows_here, revision));
  endtask

  // True once the first commands of the session have taken their beats, raised their cmd_done and sent their tiles
  function automatic bit work_done(int commands);
    int accs = 0;
    int drains = 0;
    int beats = commands == 0 ? 0 : command_end_beat[commands - 1];
    for (int c = 0; c < commands; c++) begin
      if (cmd_list[c][1:0] == OPCODE_ACC)
        accs++;
      if (cmd_list[c][1:0] == OPCODE_DRAIN)
        drains++;
    end
    return op_sent >= beats && done_seen >= accs && res_seen >= drains * TILE_BEATS;
  endfunction

  task automatic wait_accepted_work(string state, int limit = 20000);
    int waited = 0;
    int accepted = cmd_sent;
    while (!work_done(accepted) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!work_done(accepted))
      fail($sformatf("%s: accepted commands do not finish while enable is clear: %s", state, session_progress()));
  endtask

  // Write CTRL while the engine is busy and check PSLVERR against the revision's rule
  task automatic busy_ctrl_write(string state, logic [31:0] current, logic [31:0] value, output bit taken);
    bit error;
    bit expected = ctrl_write_fails(1'b1, current, value);

    // a command may be held from the edge at which the write takes effect
    if (value[0] && !expected)
      expect_cmd_closed = 1'b0;
    apb_write(CTRL_ADDRESS, value, error);
    if (error !== expected)
      fail($sformatf("%s: CTRL write %h over %h while busy, revision %0d: PSLVERR %b, expected %b",
                     state, value, current, revision, error, expected));
    taken = !error;
    if (taken && !value[0])
      expect_cmd_closed = 1'b1;
  endtask

  // Try writes that change format or index width or keep CTRL as it is, then one that only clears enable.
  // Each kind of write is issued from one call in a loop, because the
  // simulator inlines every task call and the bench must stay quick to build.
  task automatic try_busy_writes(string state, logic [31:0] current, bit every_kind, output bit cleared);
    string kinds [6] = '{"format change", "index width change", "format change clearing enable",
                         "current value", "current value with unused bits set", "enable cleared"};
    logic [31:0] values [6];
    int order [$];
    bit taken;

    values = '{current ^ 32'h2, current ^ 32'h4, current ^ 32'h3, current, current | 32'hFFFF_FFF8, current & ~32'h1};
    order = every_kind ? '{0, 1, 2, 3, 4, 5} : '{0, 5};
    foreach (order[w])
      busy_ctrl_write({state, ", ", kinds[order[w]]}, current, values[order[w]], taken);
    cleared = taken;
    expect_read(CTRL_ADDRESS, cleared ? current & ~32'h1 : current, 32'hFFFF_FFFF);
  endtask

  // Let accepted work finish while enable is clear, then set enable and finish the rest
  task automatic release_after_clear(string state, bit cleared, logic [31:0] current);
    int accepted = cmd_sent;

    if (cleared) begin
      if (cmd_sent == cmd_list.size())
        fail($sformatf("%s: every command was accepted before enable cleared, none is held", state));
      wait_accepted_work(state);
      wait_edges(30);
      if (cmd_sent != accepted)
        fail($sformatf("%s: %0d commands accepted while enable is clear", state, cmd_sent - accepted));
      expect_read(STATUS_ADDRESS, 32'h0, 32'h9);
      note($sformatf("%s: %0d commands held, accepted work finished", state, cmd_list.size() - cmd_sent));
      configure(current[1], current[2]);
    end
    wait_idle();
  endtask

  task automatic ctrl_busy_stream(logic [31:0] current);
    int first = cmd_list.size();
    bit cleared;
    bit taken;
    int held;
    int accepted;

    // Stall the sink half the time, so that the drains keep the engine busy
    // until the second write has taken effect.
    note("enable cleared while ACCs and DRAINs stream in, then set again while busy");
    res_stall_percent = 50;
    generate_acc(0, 1'b1, 4, 0);
    generate_acc(1, 1'b1, 4, 1);
    generate_drain(0);
    generate_acc(0, 1'b0, 4, 1);
    generate_drain(1);
    generate_acc(1, 1'b0, 4, 0);
    generate_drain(0);
    generate_drain(1);
    wait_commands(first + 3);
    for (int w = 0; w < 2; w++) begin
      accepted = cmd_sent;
      busy_ctrl_write(w == 0 ? "stream, enable cleared" : "stream, enable set", current & ~32'(w == 1 && cleared),
                      w == 0 ? current & ~32'h1 : current, taken);
      if (w == 0) begin
        cleared = taken;
        held = cmd_sent;
        if (cleared && held == cmd_list.size())
          fail("stream: every command was accepted before enable cleared, none is held");
        wait_edges(60);
        if (cleared && cmd_sent != held)
          fail($sformatf("stream: %0d commands accepted while enable is clear", cmd_sent - held));
        expect_read(STATUS_ADDRESS, 32'h1, 32'h1);
        expect_read(CTRL_ADDRESS, cleared ? current & ~32'h1 : current, 32'hFFFF_FFFF);
        if (cleared)
          note($sformatf("stream: %0d of %0d commands accepted before enable cleared, the rest held",
                         held - first, cmd_list.size() - first));
      end
    end
    if (work_done(accepted))
      fail("stream: the engine had finished every accepted command when enable was set again");
    expect_read(CTRL_ADDRESS, current, 32'hFFFF_FFFF);
    res_stall_percent = 0;
    wait_idle();
  endtask

  localparam int STATE_ACC_QUEUED = 0;
  localparam int STATE_ACC_RUNNING = 1;
  localparam int STATE_DRAIN_ISSUING = 2;
  localparam int STATE_DRAIN_WAITING = 3;
  localparam int STATE_BEAT_HELD = 4;

  int busy_state_count = 5;
  string busy_state_names [5] = '{"ACC queued behind an ACC that waits for its operands",
                                  "ACC accepted with its operand beats not all delivered",
                                  "drain issuing its reads into a stalling sink",
                                  "drain beats waiting on res_ready low",
                                  "activation beat offered and held while its tile drains into a closed sink"};
  logic [31:0] busy_state_status [5] = '{32'h1, 32'h1, 32'h9, 32'h9, 32'h9};

  // Bring the engine into one busy state and hold it there
  task automatic enter_busy_state(int state, output int first, output int acc);
    first = res_list.size();
    acc = acc_first_beat.size();
    case (state)
      STATE_ACC_QUEUED: begin
        op_hold = 1'b1;
        generate_acc(0, 1'b1, 2, 0);
        generate_acc(1, 1'b1, 2, 1);
        generate_drain(0);
        wait_commands(cmd_list.size() - 1);
      end
      STATE_ACC_RUNNING: begin
        generate_acc(0, 1'b0, 2, 1);
        generate_drain(0);
        wait_operands(op_sent + 3);
        op_hold = 1'b1;
      end
      STATE_DRAIN_ISSUING: begin
        generate_acc(1, 1'b1, 2, 0);
        first = res_list.size();
        generate_drain(1);
        generate_drain(1);
        wait_commands(cmd_list.size() - 1);
        res_stall_percent = 50;
      end
      STATE_DRAIN_WAITING: begin
        generate_drain(1);
        wait_results(first + TILE_BEATS - 4);
        res_stall_percent = 100;
        cmd_hold = 1'b1;
        generate_acc(0, 1'b0, 1, 0);
        generate_drain(0);
      end
      default: begin
        generate_acc(0, 1'b1, 2, 1);
        first = res_list.size();
        generate_drain(0);
        acc = acc_first_beat.size();
        generate_acc(0, 1'b0, 2, 0);
        generate_drain(1);
        wait_results(first + 2);
        res_stall_percent = 100;
        wait_commands(cmd_list.size() - 1);
      end
    endcase
    if (state != STATE_DRAIN_ISSUING)
      wait_edges(24);
  endtask

  // Check that the state held through the writes
  function automatic void check_busy_state(int state, int first, int acc);
    string name = busy_state_names[state];
    case (state)
      STATE_DRAIN_ISSUING:
        if (res_seen - first > TILE_BEATS - 8)
          fail($sformatf("%s: %0d beats transferred when the writes ended, so the drain no longer issued",
                         name, res_seen - first));
      STATE_DRAIN_WAITING:
        if (res_seen >= first + TILE_BEATS)
          fail($sformatf("%s: the tile's last beat left with res_ready low", name));
      STATE_BEAT_HELD:
        if (op_valid !== 1'b1 || op_ready === 1'b1 || op_sent > acc_first_beat[acc] + 1)
          fail($sformatf("%s: op_valid %b, op_ready %b, %0d beats of the ACC taken, expected its index beat at most",
                         name, op_valid, op_ready, op_sent - acc_first_beat[acc]));
      default:
        if (op_sent >= acc_last_beat[acc] + 1)
          fail($sformatf("%s: every operand beat of the ACC was taken", name));
    endcase
  endfunction

  task automatic ctrl_busy_states(logic [31:0] current);
    bit cleared;
    int first;
    int acc;

    for (int state = 0; state < busy_state_count; state++) begin
      note(busy_state_names[state]);
      enter_busy_state(state, first, acc);
      check_busy_state(state, first, acc);
      expect_read(STATUS_ADDRESS, busy_state_status[state], busy_state_status[state]);
      try_busy_writes(busy_state_names[state], current, state != STATE_DRAIN_ISSUING, cleared);
      check_busy_state(state, first, acc);
      op_hold = 1'b0;
      cmd_hold = 1'b0;
      if (state == STATE_DRAIN_WAITING)
        wait_edges(30);
      res_stall_percent = 0;
      release_after_clear(busy_state_names[state], cleared, current);
    end
  endtask

  // Line a core_clk rising edge up a fixed time behind an apb_clk rising edge
  // by stretching one low phase, so that every write of a sweep crosses at the
  // same core_clk edge
  task automatic align_core_clock(real after);
    realtime target;
    realtime fall;
    real period = core_period;

    @(posedge apb_clk);
    target = $realtime + apb_period + after;
    @(posedge core_clk);
    fall = $realtime + period / 2.0;
    #(period * 0.25);
    core_period = 2.0 * (target - fall);
    @(negedge core_clk);
    #(period * 0.1);
    core_period = period;
    @(posedge core_clk);
    #(period * 0.45);
  endtask

  // Write CTRL from an aligned edge and offer the held command or beat a
  // number of edges after it. A write delayed by nine core_clk cycles, two
  // apb_clk cycles at the specification's clocks, keeps the same phase and
  // takes effect nine edges later.
  task automatic aligned_write_and_offer(logic [31:0] value, int offset, output bit error, output longint reference,
                                         input int delay_pairs = 0);
    align_core_clock(0.3);
    reference = edge_count;
    fork
      begin
        if (delay_pairs > 0) begin
          repeat (9 * delay_pairs) @(posedge core_clk);
          #(core_period * 0.45);
        end
        apb_write(CTRL_ADDRESS, value, error);
      end
      begin
        repeat (offset) @(posedge core_clk);
        #(core_period * 0.45);
        cmd_hold = 1'b0;
        op_hold_from = OPEN_LIMIT;
      end
    join
  endtask

  // Idle engine: a write that changes index width and clears enable, and an ACC offered near its edge
  task automatic edge_case_idle(int offset, output int outcome, output longint accepted_offset);
    logic [63:0] command;
    longint reference;
    bit error;
    int commands_before;
    int tile = offset % 2;

    configure(1'b1, 1'b0);
    commands_before = cmd_sent;
    command = acc_command(tile, 1'b1, 2, 0);
    cmd_hold = 1'b1;
    cmd_list.push_back(command);
    aligned_write_and_offer(32'h6, offset, error, reference);
    accepted_offset = cmd_sent > commands_before ? cmd_accept_edge[commands_before] - reference : -1;
    if (error && cmd_sent == commands_before)
      fail($sformatf("edge offset %0d: CTRL write refused with PSLVERR while no command was accepted", offset));
    outcome = error ? EDGE_BEFORE : cmd_sent > commands_before ? EDGE_AT : EDGE_AFTER;
    if (!error)
      expect_cmd_closed = 1'b1;
    expect_read(CTRL_ADDRESS, error ? 32'h3 : 32'h6, 32'hFFFF_FFFF);

    // The ACC runs under the index width in force at its acceptance
    config_two_bit = !error;
    account_command(command);
    generate_acc_operands(command);
    if (outcome == EDGE_AT)
      wait_accepted_work("edge case");
    if (outcome != EDGE_BEFORE) begin
      wait_edges(20);
      configure(1'b1, 1'b1);
    end
    generate_drain(tile);
    wait_idle();
  endtask

  // Busy engine: a write that only clears enable, and an ACC offered near its edge
  task automatic edge_case_busy(int offset, longint write_offset, output int outcome);
    longint reference;
    longint accepted_offset;
    bit error;
    bit expected;
    int commands_before;

    op_hold = 1'b1;
    generate_acc(0, 1'b1, 1, 0);
    wait_commands(cmd_list.size());
    commands_before = cmd_sent;
    cmd_hold = 1'b1;
    generate_acc(1, 1'b1, 1, 1);
    generate_drain(0);
    generate_drain(1);
    aligned_write_and_offer(32'h2, offset, error, reference);
    expected = ctrl_write_fails(1'b1, 32'h3, 32'h2);
    if (error !== expected)
      fail($sformatf("edge offset %0d: enable cleared while busy, revision %0d: PSLVERR %b, expected %b",
                     offset, revision, error, expected));
    accepted_offset = cmd_sent > commands_before ? cmd_accept_edge[commands_before] - reference : -1;
    if (error) begin
      outcome = EDGE_BEFORE;
    end else begin
      expect_cmd_closed = 1'b1;
      if (cmd_sent == commands_before)
        outcome = EDGE_AFTER;
      else
        outcome = accepted_offset == write_offset ? EDGE_AT : EDGE_BEFORE;
      if (cmd_sent > commands_before && accepted_offset > write_offset)
        fail($sformatf("edge offset %0d: ACC accepted %0d edges after the write that cleared enable took effect",
                       offset, accepted_offset - write_offset));
    end
    op_hold = 1'b0;
    if (error)
      wait_complete();
    else
      wait_accepted_work("edge case, busy");
    configure(1'b1, 1'b0);
    wait_idle();
  endtask

  task automatic ctrl_edge_sweeps();
    int outcome;
    int last_outcome = EDGE_BEFORE;
    int at_count = 0;
    int after_count = 0;
    int at_offset = -1;
    longint accepted_offset;
    int busy_counts [3] = '{0, 0, 0};

    note("CTRL write at the edge that accepts a command, idle engine: index width changed and enable cleared");
    for (int offset = 0; offset < EDGE_OFFSET_LIMIT && after_count < 2; offset++) begin
      edge_case_idle(offset, outcome, accepted_offset);
      if (outcome < last_outcome)
        fail($sformatf("edge offset %0d: ACC %s after an offset at which it was %s",
                       offset, edge_names[outcome], edge_names[last_outcome]));
      if (outcome == EDGE_AT) begin
        at_count++;
        at_offset = offset;
        ctrl_write_edge = accepted_offset;
        note($sformatf("edge offset %0d: ACC accepted at the write's edge, %0d edges after the aligned edge, and run with two-bit indices",
                       offset, accepted_offset));
      end
      if (outcome == EDGE_AFTER)
        after_count++;
      last_outcome = outcome;
    end
    if (at_count != 1 || after_count == 0) begin
      fail($sformatf("edge sweep: %0d offsets accepted the ACC at the write's edge and %0d held it, expected one and some",
                     at_count, after_count));
      return;
    end

    note($sformatf("CTRL write at the edge that accepts a command, busy engine: enable cleared at edge %0d",
                   ctrl_write_edge));
    configure(1'b1, 1'b0);
    for (int offset = at_offset - 3; offset <= at_offset + 3; offset++) begin
      edge_case_busy(offset, ctrl_write_edge, outcome);
      busy_counts[outcome]++;
    end
    note($sformatf("busy edge sweep: %0d %s, %0d %s, %0d %s", busy_counts[0], edge_names[0],
                   busy_counts[1], edge_names[1], busy_counts[2], edge_names[2]));
    if (revision == 0 && busy_counts[EDGE_BEFORE] != 7)
      fail("busy edge sweep: a write while busy took effect at revision 0");
    if (revision != 0 && (busy_counts[EDGE_AT] == 0 || busy_counts[EDGE_AFTER] == 0))
      fail("busy edge sweep: no offset accepted the ACC at the write's edge, or none held it");
  endtask

  // CTRL writes at the end of a command's operand beats. The last beat is
  // released at a swept edge, so that the write meets the engine busy only
  // with that beat not yet consumed (LOAD), or with the ACC's rows not yet
  // written, and later idle.

  localparam int TAIL_LOAD = 0;
  localparam int TAIL_ACC = 1;

  string tail_names [2] = '{"LOAD word accepted and not yet written", "ACC rows not yet written"};
  int tail_steps = 26;
  int tail_pairs = 3;

  // Hold a command's last beat and release it near the edge of a CTRL write.
  // The distances are counted in edges to the write's edge, from the last
  // beat's acceptance and from cmd_done.
  task automatic tail_case(int kind, int offset, logic [31:0] value, output bit error,
                           output int distance, output int done_distance);
    longint reference;
    longint write_edge;
    int last;
    int acc = acc_first_beat.size();

    configure(1'b1, 1'b0);
    if (kind == TAIL_LOAD)
      generate_load(offset % PARTITIONS, 0, 1);
    else
      generate_acc(offset % 2, 1'b1, 1, 0);
    last = op_list.size() - 1;
    op_hold_from = last;
    wait_commands(cmd_list.size());
    wait_operands(last);
    aligned_write_and_offer(value, offset, error, reference, tail_pairs);
    expect_cmd_closed = !error && !value[0];
    wait_complete();
    write_edge = reference + ctrl_write_edge + 9 * tail_pairs;
    distance = int'(write_edge - op_accept_edge[last]);
    done_distance = kind == TAIL_ACC ? int'(write_edge - acc_done_edge[acc]) : 0;
    expect_read(CTRL_ADDRESS, error ? 32'h3 : value, 32'hFFFF_FFFF);
  endtask

  task automatic ctrl_tail_sweep(int kind);
    string name = tail_names[kind];
    bit format_error;
    bit enable_error;
    int distance;
    int enable_distance;
    int done_distance;
    int enable_done_distance;
    int last_busy = -1000;
    int first_idle = 1000;
    int busy_done_distance = 0;
    int enable_taken = 0;
    int busy_cases = 0;
    int offset;
    string outcomes = "";
    int first_distance = 0;

    note($sformatf("%s: format change and enable cleared, last beat released across the write's edge", name));
    if (ctrl_write_edge < 0) begin
      fail($sformatf("%s: no edge for the CTRL write, the idle edge sweep found none", name));
      return;
    end
    if (9.0 * core_period - 2.0 * apb_period > 0.002 || 2.0 * apb_period - 9.0 * core_period > 0.002) begin
      fail($sformatf("%s: the sweep needs nine core_clk cycles to last two apb_clk cycles", name));
      return;
    end
    for (int step = 0; step < tail_steps; step++) begin
      offset = int'(ctrl_write_edge) + 9 * tail_pairs + 2 - step;
      tail_case(kind, offset, 32'h1, format_error, distance, done_distance);
      tail_case(kind, offset, 32'h2, enable_error, enable_distance, enable_done_distance);
      outcomes = {outcomes, format_error ? "E" : ".", enable_error ? "E" : ".", " "};
      if (step == 0)
        first_distance = distance;
      if (enable_distance != distance)
        fail($sformatf("%s: the last beat was taken %0d and %0d edges before two writes from the same offset",
                       name, distance, enable_distance));

      // A format change fails while busy at both revisions
      if (distance <= 1 && !format_error)
        fail($sformatf("%s: format change %0d edges after the last beat completed without PSLVERR", name, distance));
      if (kind == TAIL_ACC && format_error !== (done_distance < 0))
        fail($sformatf("%s: format change %0d edges after the edge that samples cmd_done: PSLVERR %b, expected it only before",
                       name, done_distance, format_error));
      if (format_error && distance > first_idle)
        fail($sformatf("%s: format change refused %0d edges after the last beat, but taken at %0d",
                       name, distance, first_idle));
      if (format_error) begin
        last_busy = distance;
        busy_done_distance = done_distance;
        busy_cases++;
      end else if (distance < first_idle) begin
        first_idle = distance;
      end

      // Clearing enable fails where a format change does at revision 0, and never at revision 1
      if (enable_error !== (revision == 0 ? format_error : 1'b0))
        fail($sformatf("%s: enable cleared %0d edges after the last beat, revision %0d: PSLVERR %b, a format change %b",
                       name, distance, revision, enable_error, format_error));
      if (format_error && !enable_error)
        enable_taken++;
    end

    note($sformatf("%s: PSLVERR (E) of the format change and of clearing enable, %0d to %0d edges after the last beat: %s",
                   name, first_distance, distance, outcomes));
    note($sformatf("%s: format change refused up to %0d edges after the last beat%s, taken from %0d; enable cleared at %0d of %0d busy edges",
                   name, last_busy, kind == TAIL_ACC ? $sformatf(" (%0d before the edge that samples cmd_done)", -busy_done_distance) : "",
                   first_idle, enable_taken, busy_cases));
    if (last_busy < 1 || first_idle == 1000)
      fail($sformatf("%s: the sweep did not reach both the busy engine after the last beat and the idle engine", name));
  endtask

  function automatic void check_id_read(string cut, logic [31:0] data, bit error, bit completed);
    if (!completed) begin
      fail($sformatf("ID read cut by %s did not complete", cut));
      return;
    end
    if (error ? data !== 32'h0 : data !== id_value)
      fail($sformatf("ID read cut by %s: %h with PSLVERR %b, expected %h, or zero with PSLVERR",
                     cut, data, error, id_value));
    if (data[8] !== (revision == 1 ? data[20] : 1'b0))
      fail($sformatf("ID read cut by %s: bit 8 is %b and bit 20 is %b at revision %0d", cut, data[8], data[20], revision));
  endfunction

  task automatic ctrl_busy_id_reads();
    logic [31:0] data;
    logic [31:0] ctrl;
    bit error;
    bit completed;
    int answered = 0;

    note($sformatf("ID read at revision %0d", revision));
    expect_read(ID_ADDRESS, id_value, 32'hFFFF_FFFF);

    note("ID reads cut by two-cycle core resets");
    for (int k = 0; k < id_cut_count; k++) begin
      fork
        apb_access(1'b0, ID_ADDRESS, '0, data, error, completed);
        pulse_core_reset(pulse_delay(k), 2);
      join
      check_id_read("a core reset", data, error, completed);
      if (completed && !error)
        answered++;
      start_session();
      model_reset();
      settled_ctrl(ctrl);
    end
    note($sformatf("ID reads across core resets: %0d answered, %0d with PSLVERR", answered, id_cut_count - answered));

    note("ID reads cut by APB resets, each followed at once by another");
    for (int k = 0; k < id_cut_count; k++) begin
      fork
        apb_access(1'b0, ID_ADDRESS, '0, data, error, completed, APB_DROP_AFTER_RESET);
        begin
          #(0.2 + 1.7 * k);
          apb_rst_n = 1'b0;
          repeat (2) @(posedge apb_clk);
          #(apb_period * 0.3);
          apb_rst_n = 1'b1;
        end
      join
      if (completed)
        check_id_read("an APB reset", data, error, completed);
      apb_read(ID_ADDRESS, data, error);
      if (error || data !== id_value)
        fail($sformatf("ID read after an APB reset: %h with PSLVERR %b", data, error));
    end
  endtask

  task automatic test_ctrl_busy();
    logic [31:0] current = 32'h3;

    note($sformatf("CTRL writes while busy at metal revision %0d", revision));
    check_register_table();
    configure(1'b1, 1'b0);
    generate_books(0, 2);
    wait_idle();

    ctrl_busy_stream(current);
    ctrl_busy_states(current);
    ctrl_edge_sweeps();
    for (int kind = TAIL_LOAD; kind <= TAIL_ACC; kind++)
      ctrl_tail_sweep(kind);
    ctrl_busy_id_reads();

    note("traffic after the core resets");
    configure(1'b1, 1'b1);
    generate_books(0, 1);
    generate_acc(1, 1'b0, 3, 0);
    generate_drain(1);
    wait_idle();
  endtask

  // Run the CTRL tests from a process of their own. The simulator inlines
  // every task into the process that calls it, and one process for all tests
  // would make a single function that takes many minutes to compile.
  bit ctrl_busy_requested = 1'b0;
  bit ctrl_busy_finished = 1'b0;

  initial begin : ctrl_busy_process
    wait (ctrl_busy_requested);
    test_ctrl_busy();
    ctrl_busy_finished = 1'b1;
  end

  task automatic run_ctrl_busy();
    ctrl_busy_requested = 1'b1;
    wait (ctrl_busy_finished);
  endtask

  // Scenario files of each test, each run from a core reset
  function automatic void test_files(string name, ref string files [$]);
    case (name)
      "workload": files = '{"workload.txt"};
      "smoke_and_formats": files = '{"smoke.txt", "fp16_random.txt", "int8_random.txt", "idx2.txt"};
      "specials": files = '{"specials.txt", "rounding.txt", "large_accumulator.txt"};
      "backpressure": files = '{"int8_random.txt", "idx2.txt"};
      "load_then_acc": files = '{"load_then_acc.txt"};
      "unwritten": files = '{"unwritten.txt"};
      default: files = '{};
    endcase
  endfunction

  task automatic run_test(string name);
    string files [$];

    if (name == "workload")
      measure_figures = 1'b1;
    if (name == "backpressure")
      set_backpressure();

    test_files(name, files);
    foreach (files[i]) begin
      if (i > 0) begin
        wait_idle();
        core_reset(3, 1'b0);
        wait_edges(4);
      end
      run_file(files[i]);
    end

    case (name)
      "workload", "smoke_and_formats", "specials": ;
      "backpressure": test_backpressure();
      "load_then_acc": test_load_then_acc();
      "drain_order": test_drain_order();
      "unwritten": test_unwritten();
      "core_reset": test_core_reset();
      "core_reset_short": test_core_reset_short();
      // The sign-off command takes at most twelve runs, so the CTRL cases
      // also run inside apb_reset. +test=ctrl_busy runs them alone.
      "apb_reset": begin
        test_apb_reset();
        run_ctrl_busy();
      end
      "ctrl_busy": run_ctrl_busy();
      "apb_only_reset": begin
        test_apb_only_reset();
        test_apb_reset_ack();
      end
      "apb_reset_ack": test_apb_reset_ack();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Main sequence

  initial begin
    real period;
    int unsigned watchdog_us = 200;

    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("revision=%d", revision));
    if (revision != 0 && revision != 1)
      fail($sformatf("metal revision %0d, expected 0 or 1", revision));
    id_value = identity(revision);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    model = new(LANES, random_state ^ 32'h5bd1_e995);
    note($sformatf("core_clk %0.4f ns, apb_clk %0.1f ns, LANES %0d, seed %0d, metal revision %0d",
                   core_period, apb_period, LANES, seed, revision));

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no end after %0d us (%s)", watchdog_us, session_progress()));
        finish_run();
      end
    join_none

    power_on();
    run_test(test_name);
    measure_rate();
    print_latencies();
    note($sformatf("longest APB access phase %0d apb_clk cycles, limit %0d", apb_longest_access, APB_ACCESS_LIMIT));
    finish_run();
  end

endmodule

// Command sequencer

`include "mpe_params.vh"

module mpe_sequencer #(
  parameter CREDITS = 7
) (
  input         clk,
  input         reset_n,
  input         active,

  input         cmd_valid,
  output        cmd_ready,
  input  [17:0] cmd_data,
  output        cmd_done,
  output        cmd_done_tile,
  input         op_valid,
  output        op_ready,

  output        index_accept,
  output        upper_start,
  output        load_accept,
  output        load_first,
  output [2:0]  load_partition,
  output [5:0]  load_address,
  output [5:0]  codebook,
  output        act_accept,
  output [1:0]  act_beat,
  output        act_beat_zero,
  output        act_beat_tile,
  input         serial_idle,
  input         serial_free,
  input         read_issue,
  input         act_free,
  input         start_issue,
  input         ingress_busy,

  output [2:0]  drain_req,
  input         credit_return,

  output        cfg_format,
  output        cfg_index_width,

  input         reg_access,
  input         reg_write,
  input  [11:0] reg_address,
  input  [2:0]  reg_write_data,
  output [31:0] reg_read_data,
  output        reg_error
);

  localparam LANES = `MPE_LANES;
  localparam DRAIN_WORDS = 32 * LANES;
  localparam [3:0] DONE_DELAY = 8 + `MPE_LANE_WRITE_EDGE;
  localparam [31:0] ID_VALUE = 32'h4D50_0000 + LANES;
  localparam [2:0] CREDIT_COUNT = CREDITS;

  localparam [1:0] OPCODE_ACC = 2'd0;
  localparam [1:0] OPCODE_DRAIN = 2'd1;
  localparam [1:0] OPCODE_RESERVED = 2'd3;

  // Registers
  reg        ctrl_enable;
  reg        ctrl_format;
  reg        ctrl_index_width;

  reg        cmd_ready_reg;
  reg        op_ready_reg;
  reg        load_ready;
  reg        index_ready;
  reg        act_ready;
  reg        end_ready;

  reg        head_valid;
  reg        head_finished;
  reg [17:1] head;
  reg        tail_valid;
  reg [17:1] tail;

  reg [7:0]  step;
  reg [1:0]  beat;
  reg        expect_index;
  reg        upper_pending;
  reg        acc_zero;
  reg [5:0]  word;
  reg        load_started;
  reg        step_advance;
  reg        word_advance;

  reg        shadow_full;
  reg [1:0]  read_wait;

  reg [1:0]  written;
  reg [1:0]  pending_0;
  reg [1:0]  pending_1;

  reg [3:0]  done_timer;
  reg        done_tile;
  reg        done_reg;
  reg        done_tile_reg;

  reg        drain_active;
  reg        drain_tile;
  reg        drain_zero;
  reg [6:0]  drain_word;
  reg [2:0]  credits;
  reg        drain_read;

  // Head command fields, in cmd_data bit positions
  wire       head_load = head[1];
  wire       head_tile = head[2];
  wire       head_overwrite = head[3];
  wire [7:0] head_last_step = head[11:4];
  wire [5:0] head_codebook = head[17:12];
  wire [2:0] head_partition = head[4:2];
  wire [5:0] head_address = head[10:5];
  wire [5:0] head_last_word = head[16:11];

  // Handshakes
  wire [1:0] opcode = cmd_data[1:0];
  wire cmd_accept = cmd_valid & cmd_ready;
  wire push = cmd_accept & ~opcode[0];
  wire push_acc = cmd_accept & opcode == OPCODE_ACC;
  wire drain_start = cmd_accept & opcode == OPCODE_DRAIN;

  // Each kind of operand beat has its own copy of the ready register, so
  // that op_valid meets one gate before it enables the registers it moves.
  wire op_taken = op_valid & active;
  wire op_accept = op_valid & op_ready;
  assign load_accept = op_taken & load_ready;
  assign index_accept = op_taken & index_ready;
  assign act_accept = op_taken & act_ready;
  wire pop = op_taken & end_ready;

  wire last_step = step == head_last_step;
  wire last_beat = beat == 2'd3;
  wire acc_end = act_accept & end_ready;

  // Advance the queue one edge after the head's last beat, which keeps
  // op_valid off the queue registers. No beat can be taken in between.
  wire head_take = ~head_valid | head_finished;
  wire tail_load = tail[1];

  // Send the second half of a two-bit index beat once the first step's
  // weights have left the shadow register.
  assign upper_start = upper_pending & ~shadow_full & serial_idle;

  // Weights count as present three edges after the read code goes out
  wire shadow_full_next = read_issue | shadow_full & ~start_issue;
  wire [1:0] read_wait_next = read_issue ? 2'd2 : read_wait - {1'b0, read_wait != 2'd0};
  wire weights_present_next = shadow_full_next & read_wait_next == 2'd0;

  // Tile bookkeeping
  wire first_beat = step == 8'd0 & beat == 2'd0;
  wire [1:0] written_next = written | {2{act_accept & first_beat}} & {head_tile, ~head_tile};

  // Count the ACCs of each tile whose last row is not yet written
  wire done_event = done_timer == 4'd1;
  wire [1:0] pending_0_settling = pending_0 - {1'b0, done_event & ~done_tile};
  wire [1:0] pending_1_settling = pending_1 - {1'b0, done_event & done_tile};
  wire [1:0] pending_0_next = pending_0_settling + {1'b0, push_acc & ~cmd_data[2]};
  wire [1:0] pending_1_next = pending_1_settling + {1'b0, push_acc & cmd_data[2]};

  // Drain requests, one word a cycle while credit lasts
  wire drain_issue = drain_active & (credits != 3'd0 | credit_return);
  wire last_read = drain_word == DRAIN_WORDS - 1;
  wire drain_still_active = drain_active & ~(drain_issue & last_read);
  wire drain_busy = drain_active | credits != CREDIT_COUNT;

  // Register access
  wire select_ctrl = reg_address == 12'h000;
  wire select_status = reg_address == 12'h004;
  wire select_id = reg_address == 12'h008;
  wire engine_busy = head_valid | tail_valid | pending_0 != 2'd0 | pending_1 != 2'd0 | drain_busy | ingress_busy;
  wire ctrl_write = reg_access & reg_write & select_ctrl & ~engine_busy;
  wire ctrl_enable_next = ctrl_write ? reg_write_data[0] : ctrl_enable;

  assign reg_error = ~(select_ctrl | select_status | select_id) | select_ctrl & reg_write & engine_busy;
  assign reg_read_data = {32{select_ctrl}} & {29'd0, ctrl_index_width, ctrl_format, ctrl_enable}
                       | {32{select_status}} & {28'd0, drain_busy, written, engine_busy}
                       | {32{select_id}} & ID_VALUE;

  // Decide both ready registers from the state alone and close them for one
  // cycle after each transfer, which keeps the 500 ps input delay off the
  // decision. The rate holds, because the index beat that follows a step's
  // last activation beat one cycle later still has its weights in place
  // when the next activation beat is due.
  wire queue_free = ~tail_valid;
  wire tiles_settled = pending_0_settling == 2'd0 & pending_1_settling == 2'd0;
  wire tile_settled = cmd_data[2] ? pending_1_settling == 2'd0 : pending_0_settling == 2'd0;

  // Take a command at the next edge if any command would fit, or if the one
  // presented now fits, so cmd_ready may wait for cmd_valid.
  wire any_fits = queue_free & ~drain_still_active & tiles_settled;
  wire presented_fits = opcode == OPCODE_RESERVED | (opcode == OPCODE_DRAIN ? ~drain_still_active & tile_settled : queue_free);
  wire cmd_ready_next = ~cmd_accept & ctrl_enable_next & (any_fits | cmd_valid & presented_fits);

  // Take an operand beat at the next edge if the head command can use it
  wire tile_draining = drain_still_active & drain_tile == head_tile;
  wire act_fits = act_free & (beat != 2'd0 | weights_present_next & ~(first_beat & tile_draining));
  wire index_fits = serial_free & ~shadow_full_next;
  wire next_valid = head_finished ? tail_valid : head_valid;
  wire next_load = head_finished ? tail_load : head_load;
  wire [5:0] next_last_word = head_finished ? tail[16:11] : head_last_word;
  wire load_ready_next = ~op_accept & next_valid & next_load & serial_free;
  wire index_ready_next = ~op_accept & next_valid & ~next_load & expect_index & index_fits;
  wire act_ready_next = ~op_accept & ~head_finished & head_valid & ~head_load & ~expect_index & act_fits;
  wire end_ready_next = load_ready_next & word == next_last_word | act_ready_next & last_beat & last_step;
  wire op_ready_next = load_ready_next | index_ready_next | act_ready_next;

  always @(posedge clk) begin
    if (!reset_n) begin
      ctrl_enable <= 1'b0;
      ctrl_format <= 1'b0;
      ctrl_index_width <= 1'b0;
      cmd_ready_reg <= 1'b0;
      op_ready_reg <= 1'b0;
      load_ready <= 1'b0;
      index_ready <= 1'b0;
      act_ready <= 1'b0;
      end_ready <= 1'b0;
      head_valid <= 1'b0;
      head_finished <= 1'b0;
      head <= 17'd0;
      tail_valid <= 1'b0;
      tail <= 17'd0;
      step <= 8'd0;
      beat <= 2'd0;
      expect_index <= 1'b1;
      upper_pending <= 1'b0;
      acc_zero <= 1'b0;
      word <= 6'd0;
      load_started <= 1'b0;
      step_advance <= 1'b0;
      word_advance <= 1'b0;
      shadow_full <= 1'b0;
      read_wait <= 2'd0;
      written <= 2'd0;
      pending_0 <= 2'd0;
      pending_1 <= 2'd0;
      done_timer <= 4'd0;
      done_tile <= 1'b0;
      done_reg <= 1'b0;
      done_tile_reg <= 1'b0;
      drain_active <= 1'b0;
      drain_tile <= 1'b0;
      drain_zero <= 1'b0;
      drain_word <= 7'd0;
      credits <= CREDIT_COUNT;
      drain_read <= 1'b0;
    end else begin
      // Configuration
      if (ctrl_write) begin
        ctrl_enable <= reg_write_data[0];
        ctrl_format <= reg_write_data[1];
        ctrl_index_width <= reg_write_data[2];
      end

      // Port ready registers
      cmd_ready_reg <= cmd_ready_next;
      op_ready_reg <= op_ready_next;
      load_ready <= load_ready_next;
      index_ready <= index_ready_next;
      act_ready <= act_ready_next;
      end_ready <= end_ready_next;

      // Queue and progress
      head_finished <= pop;
      if (head_take) begin
        head_valid <= tail_valid | push;
        head <= tail_valid ? tail : cmd_data[17:1];
      end
      if (tail_valid)
        tail_valid <= ~head_finished;
      else
        tail_valid <= push & ~head_take;
      if (push)
        tail <= cmd_data[17:1];

      // Step progress of the head command
      if (pop) begin
        step <= 8'd0;
        beat <= 2'd0;
        expect_index <= 1'b1;
        word <= 6'd0;
        load_started <= 1'b0;
      end else begin
        if (load_accept)
          load_started <= 1'b1;
        if (word_advance)
          word <= word + 6'd1;
        if (index_accept)
          expect_index <= 1'b0;
        if (act_accept)
          beat <= beat + 2'd1;
        if (act_accept & last_beat)
          expect_index <= ~ctrl_index_width | step[0];
        if (step_advance)
          step <= step + 8'd1;
      end

      // Count words and steps one edge late, from a register, so that
      // op_valid does not become the carry into the counters. No beat can be
      // taken at that edge.
      word_advance <= load_accept & ~end_ready;
      step_advance <= act_accept & last_beat & ~end_ready;
      if (index_accept)
        upper_pending <= ctrl_index_width & ~last_step;
      else if (upper_start)
        upper_pending <= 1'b0;

      // Latch the zero decision for the first step before its first row
      if (index_accept & step == 8'd0)
        acc_zero <= head_overwrite | ~(head_tile ? written[1] : written[0]);

      // Weights in the shadow register
      shadow_full <= shadow_full_next;
      read_wait <= read_wait_next;

      // Tiles
      written <= written_next;
      pending_0 <= pending_0_next;
      pending_1 <= pending_1_next;

      // Count the ACC's last row to its write edge
      if (acc_end) begin
        done_timer <= DONE_DELAY;
        done_tile <= head_tile;
      end else if (done_timer != 4'd0) begin
        done_timer <= done_timer - 4'd1;
      end
      done_reg <= done_event;
      done_tile_reg <= done_tile;

      // Drain
      drain_active <= drain_start | drain_still_active;
      if (drain_start)
        drain_tile <= cmd_data[2];
      if (drain_start) begin
        drain_zero <= ~(cmd_data[2] ? written[1] : written[0]);
        drain_word <= 7'd0;
      end else if (drain_issue) begin
        drain_word <= drain_word + 7'd1;
      end
      credits <= credits - {2'd0, drain_issue} + {2'd0, credit_return};
      drain_read <= drain_issue;
    end
  end

  assign cmd_ready = cmd_ready_reg & active;
  assign op_ready = op_ready_reg & active;
  assign cmd_done = done_reg & active;
  assign cmd_done_tile = done_tile_reg;

  assign load_first = ~load_started;
  assign load_partition = head_partition;
  assign load_address = head_address;
  assign codebook = head_codebook;
  assign act_beat = beat;
  assign act_beat_zero = step == 8'd0 & acc_zero;
  assign act_beat_tile = head_tile;

  assign drain_req = {drain_zero, drain_tile, drain_read};

  assign cfg_format = ctrl_format;
  assign cfg_index_width = ctrl_index_width;

endmodule

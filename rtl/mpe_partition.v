// Bobolink-MPE partition

`include "mpe_params.vh"

module mpe_partition (
  input         core_clk,
  input         core_rst_n,
  input         act_valid,
  input  [4:0]  act_row,
  input  [31:0] act_data,
  input         act_start,
  input         act_zero,
  input         act_tile,
  input  [2:0]  idx_ctl,
  input  [15:0] idx_data,
  input  [2:0]  drain_req,
  output        drain_valid,
  output [31:0] drain_data,
  input         cfg_format,
  input         cfg_index_width,
  input         scan_en,
  // Scan chains are stitched by the flow after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [3:0]  scan_out
);

  localparam LANES = `MPE_LANES;
  localparam PAIRS = (LANES + 1) / 2;
  localparam DELAY_STAGES = `MPE_LANE_WRITE_EDGE - 1;

  assign scan_out = 4'd0;

  // Register the reset
  reg reset_n;

  always @(posedge core_clk)
    reset_n <= core_rst_n;

  // Input register
  reg        act_valid_q;
  reg [4:0]  act_row_q;
  reg [31:0] act_data_q;
  reg        act_start_q;
  reg        act_zero_q;
  reg        act_tile_q;
  reg [2:0]  idx_ctl_q;
  reg [15:0] idx_data_q;
  reg        cfg_format_q;
  reg        cfg_index_width_q;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      act_valid_q <= 1'b0;
      act_row_q <= 5'd0;
      act_data_q <= 32'd0;
      act_start_q <= 1'b0;
      act_zero_q <= 1'b0;
      act_tile_q <= 1'b0;
      idx_ctl_q <= 3'd0;
      idx_data_q <= 16'd0;
      cfg_format_q <= 1'b0;
      cfg_index_width_q <= 1'b0;
    end else begin
      act_valid_q <= act_valid;
      act_row_q <= act_row;
      act_data_q <= act_data;
      act_start_q <= act_start;
      act_zero_q <= act_zero;
      act_tile_q <= act_tile;
      idx_ctl_q <= idx_ctl;
      idx_data_q <= idx_data;
      cfg_format_q <= cfg_format;
      cfg_index_width_q <= cfg_index_width;
    end
  end

  wire step_start = act_valid_q & act_start_q;

  // Carry each row's tile and number to its write edge
  // Stage 1 is captured with the macro read, the last stage drives the write.
  reg [2*DELAY_STAGES-1:0] write_line;
  reg [5*DELAY_STAGES-1:0] row_line;
  wire [1:0] row_tile = {act_valid_q & act_tile_q, act_valid_q & ~act_tile_q};

  always @(posedge core_clk) begin
    if (!reset_n) begin
      write_line <= {2*DELAY_STAGES{1'b0}};
      row_line <= {5*DELAY_STAGES{1'b0}};
    end else begin
      write_line <= {write_line[2*DELAY_STAGES-3:0], row_tile};
      row_line <= {row_line[5*DELAY_STAGES-6:0], act_row_q};
    end
  end

  wire [1:0] write_tile = write_line[2*DELAY_STAGES-1 -: 2];
  wire [4:0] write_row = row_line[5*DELAY_STAGES-1 -: 5];
  wire read_tile = write_line[1];

  // Codebook and weights
  wire [32*LANES-1:0] lane_weights;

  mpe_codebook u_codebook (
    .core_clk     (core_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .idx_ctl      (idx_ctl_q),
    .idx_data     (idx_data_q),
    .index_width  (cfg_index_width_q),
    .step_start   (step_start),
    .lane_weights (lane_weights)
  );

  // Drain reader
  wire [4:0] drain_row;
  wire [2*PAIRS-1:0] drain_read;
  wire [64*PAIRS-1:0] tile0_data;
  wire [64*PAIRS-1:0] tile1_data;

  mpe_drain_reader u_drain_reader (
    .core_clk    (core_clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .drain_req   (drain_req),
    .read_row    (drain_row),
    .read_enable (drain_read),
    .tile0_data  (tile0_data),
    .tile1_data  (tile1_data),
    .drain_valid (drain_valid),
    .drain_data  (drain_data)
  );

  // Share each macro read port between the lanes and the drain
  // The sequencer never drains a tile while rows accumulate into it.
  wire [4:0] tile0_read_row = row_tile[0] ? act_row_q : drain_row;
  wire [4:0] tile1_read_row = row_tile[1] ? act_row_q : drain_row;

  // Lane results and accumulator words
  wire [64*PAIRS-1:0] lane_results;
  wire [32*LANES-1:0] lane_sums = read_tile ? tile1_data[32*LANES-1:0] : tile0_data[32*LANES-1:0];

  // Lanes 0 and 1 with their tile 0 and tile 1 macros
  mpe_acc_ram u_acc_t0_p0 (
    .clk          (core_clk),
    .read_enable  (row_tile[0] | drain_read[0]),
    .read_row     (tile0_read_row),
    .read_data    (tile0_data[63:0]),
    .write_enable (write_tile[0]),
    .write_row    (write_row),
    .write_data   (lane_results[63:0])
  );

  mpe_acc_ram u_acc_t1_p0 (
    .clk          (core_clk),
    .read_enable  (row_tile[1] | drain_read[PAIRS]),
    .read_row     (tile1_read_row),
    .read_data    (tile1_data[63:0]),
    .write_enable (write_tile[1]),
    .write_row    (write_row),
    .write_data   (lane_results[63:0])
  );

  mpe_lane u_lane_0 (
    .core_clk   (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .cfg_format (cfg_format_q),
    .in_valid   (act_valid_q),
    .in_zero    (act_zero_q),
    .in_a0      (act_data_q[15:0]),
    .in_a1      (act_data_q[31:16]),
    .weight0    (lane_weights[15:0]),
    .weight1    (lane_weights[31:16]),
    .acc_rdata  (lane_sums[31:0]),
    .result     (lane_results[31:0])
  );

  mpe_lane u_lane_1 (
    .core_clk   (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .cfg_format (cfg_format_q),
    .in_valid   (act_valid_q),
    .in_zero    (act_zero_q),
    .in_a0      (act_data_q[15:0]),
    .in_a1      (act_data_q[31:16]),
    .weight0    (lane_weights[47:32]),
    .weight1    (lane_weights[63:48]),
    .acc_rdata  (lane_sums[63:32]),
    .result     (lane_results[63:32])
  );

  // Lanes 2 and 3 with their macros
  generate
    if (LANES > 2) begin : pair_1

      mpe_acc_ram u_acc_t0_p1 (
        .clk          (core_clk),
        .read_enable  (row_tile[0] | drain_read[1]),
        .read_row     (tile0_read_row),
        .read_data    (tile0_data[127:64]),
        .write_enable (write_tile[0]),
        .write_row    (write_row),
        .write_data   (lane_results[127:64])
      );

      mpe_acc_ram u_acc_t1_p1 (
        .clk          (core_clk),
        .read_enable  (row_tile[1] | drain_read[PAIRS+1]),
        .read_row     (tile1_read_row),
        .read_data    (tile1_data[127:64]),
        .write_enable (write_tile[1]),
        .write_row    (write_row),
        .write_data   (lane_results[127:64])
      );

      mpe_lane u_lane_2 (
        .core_clk   (core_clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .cfg_format (cfg_format_q),
        .in_valid   (act_valid_q),
        .in_zero    (act_zero_q),
        .in_a0      (act_data_q[15:0]),
        .in_a1      (act_data_q[31:16]),
        .weight0    (lane_weights[79:64]),
        .weight1    (lane_weights[95:80]),
        .acc_rdata  (lane_sums[95:64]),
        .result     (lane_results[95:64])
      );

    end
  endgenerate

  generate
    if (LANES > 3) begin : lane_3

      mpe_lane u_lane_3 (
        .core_clk   (core_clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .cfg_format (cfg_format_q),
        .in_valid   (act_valid_q),
        .in_zero    (act_zero_q),
        .in_a0      (act_data_q[15:0]),
        .in_a1      (act_data_q[31:16]),
        .weight0    (lane_weights[111:96]),
        .weight1    (lane_weights[127:112]),
        .acc_rdata  (lane_sums[127:96]),
        .result     (lane_results[127:96])
      );

    end else if (LANES == 3) begin : lane_3_absent

      // Write zero into the unused half of the pair 1 macros
      assign lane_results[127:96] = 32'd0;

    end
  endgenerate

endmodule

// Drain reader

`include "mpe_params.vh"

module mpe_drain_reader (
  input                            core_clk,
  input                            reset_n,
  input                            scan_en,
  input  [2:0]                     drain_req,
  output [4:0]                     read_row,
  output [2*((`MPE_LANES+1)/2)-1:0] read_enable,
  input  [64*((`MPE_LANES+1)/2)-1:0] tile0_data,
  input  [64*((`MPE_LANES+1)/2)-1:0] tile1_data,
  output                           drain_valid,
  output [31:0]                    drain_data
);

  localparam LANES = `MPE_LANES;
  localparam PAIRS = (LANES + 1) / 2;
  localparam integer LAST_LANE = LANES - 1;

  // Request register
  reg request_read;
  reg request_tile;
  reg request_zero;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      request_read <= 1'b0;
      request_tile <= 1'b0;
      request_zero <= 1'b0;
    end else begin
      request_read <= drain_req[0];
      request_tile <= drain_req[1];
      request_zero <= drain_req[2];
    end
  end

  // Count words by row and lane
  reg [4:0] row_count;
  reg [1:0] lane_count;
  wire last_lane = lane_count == LAST_LANE[1:0];

  always @(posedge core_clk) begin
    if (!reset_n) begin
      row_count <= 5'd0;
      lane_count <= 2'd0;
    end else if (request_read) begin
      lane_count <= last_lane ? 2'd0 : lane_count + 2'd1;
      if (last_lane)
        row_count <= row_count + 5'd1;
    end
  end

  // Read a pair's macro for its even lane only
  // The macro keeps its read data until its next read, so the odd lane's
  // word is taken from the same read one cycle later.
  wire macro_read = request_read & ~request_zero & ~lane_count[0];

  genvar pair;

  generate
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin : pair_read
      wire pair_selected = lane_count[1] == pair[0];
      assign read_enable[pair] = macro_read & ~request_tile & pair_selected;
      assign read_enable[PAIRS + pair] = macro_read & request_tile & pair_selected;
    end
  endgenerate

  assign read_row = row_count;

  // Follow the word through the read cycle
  reg word_valid;
  reg word_zero;
  reg word_tile;
  reg word_odd;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_zero <= 1'b0;
      word_tile <= 1'b0;
      word_odd <= 1'b0;
    end else begin
      word_valid <= request_read;
      word_zero <= request_zero;
      word_tile <= request_tile;
      word_odd <= lane_count[0];
    end
  end

  // Pick the macro that was read
  wire [63:0] tile0_word;
  wire [63:0] tile1_word;

  generate
    if (PAIRS > 1) begin : two_pairs
      reg word_upper_pair;

      always @(posedge core_clk) begin
        if (!reset_n)
          word_upper_pair <= 1'b0;
        else
          word_upper_pair <= lane_count[1];
      end

      assign tile0_word = word_upper_pair ? tile0_data[127:64] : tile0_data[63:0];
      assign tile1_word = word_upper_pair ? tile1_data[127:64] : tile1_data[63:0];
    end else begin : one_pair
      assign tile0_word = tile0_data;
      assign tile1_word = tile1_data;
    end
  endgenerate

  wire [63:0] read_word = word_tile ? tile1_word : tile0_word;

  // Output register
  wire output_clk;
  reg output_valid;
  reg [31:0] output_data;

  mpe_clock_gate u_output_gate (
    .clk       (core_clk),
    .enable    (word_valid),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always @(posedge core_clk) begin
    if (!reset_n)
      output_valid <= 1'b0;
    else
      output_valid <= word_valid;
  end

  always @(posedge output_clk) begin
    if (!reset_n)
      output_data <= 32'd0;
    else if (word_zero)
      output_data <= 32'd0;
    else if (word_odd)
      output_data <= read_word[63:32];
    else
      output_data <= read_word[31:0];
  end

  assign drain_valid = output_valid;
  assign drain_data = output_data;

endmodule

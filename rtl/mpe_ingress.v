// Operand ingress

`include "mpe_params.vh"

module mpe_ingress (
  input          clk,
  input          reset_n,
  input          scan_en,
  input  [255:0] op_data,
  input          index_width,

  input          index_accept,
  input          upper_start,
  input          load_accept,
  input          load_first,
  input  [2:0]   load_partition,
  input  [5:0]   load_address,
  input  [5:0]   codebook,

  input          act_accept,
  input  [1:0]   act_beat,
  input          act_beat_zero,
  input          act_beat_tile,

  output         serial_idle,
  output         serial_free,
  output         read_issue,
  output         act_free,
  output         start_issue,
  output         busy,

  output         act_valid,
  output [4:0]   act_row,
  output [31:0]  act_data,
  output         act_start,
  output         act_zero,
  output         act_tile,
  output [23:0]  idx_ctl,
  output [127:0] idx_data
);

  localparam LANES = `MPE_LANES;

  localparam [2:0] CODE_IDLE = 3'd0;
  localparam [2:0] CODE_INDEX_LOW = 3'd1;
  localparam [2:0] CODE_INDEX_HIGH = 3'd2;
  localparam [2:0] CODE_READ = 3'd3;
  localparam [2:0] CODE_LOAD_ADDRESS = 3'd4;
  localparam [2:0] CODE_LOAD_DATA = 3'd5;

  // Index beat or codebook word
  wire beat_clk;
  reg [255:0] beat;

  mpe_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (index_accept | load_accept),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always @(posedge beat_clk) begin
    if (!reset_n)
      beat <= 256'd0;
    else
      beat <= op_data;
  end

  // Serializer state: the code that goes out at the next edge
  reg [2:0] code;
  reg [3:0] chunk;
  reg       upper_half;
  reg [5:0] short_data;
  reg [2:0] target;

  wire index_high_needed = LANES > 2 && !index_width;
  wire [2:0] code_after_low = index_high_needed ? CODE_INDEX_HIGH : CODE_READ;

  reg [2:0] code_next;

  always @(*) begin
    case (code)
      CODE_INDEX_LOW:    code_next = code_after_low;
      CODE_INDEX_HIGH:   code_next = CODE_READ;
      CODE_LOAD_ADDRESS: code_next = CODE_LOAD_DATA;
      CODE_LOAD_DATA:    code_next = chunk == 4'd15 ? CODE_IDLE : CODE_LOAD_DATA;
      default:           code_next = CODE_IDLE;
    endcase
    if (index_accept | upper_start)
      code_next = CODE_INDEX_LOW;
    if (load_accept)
      code_next = load_first ? CODE_LOAD_ADDRESS : CODE_LOAD_DATA;
  end

  wire [3:0] chunk_next = load_accept ? 4'd0 : chunk + {3'd0, code == CODE_LOAD_DATA};

  always @(posedge clk) begin
    if (!reset_n) begin
      code <= CODE_IDLE;
      chunk <= 4'd0;
      upper_half <= 1'b0;
      short_data <= 6'd0;
      target <= 3'd0;
    end else begin
      code <= code_next;
      chunk <= chunk_next;
      if (index_accept | upper_start) begin
        upper_half <= upper_start;
        short_data <= codebook;
      end
      if (load_accept) begin
        short_data <= load_address;
        target <= load_partition;
      end
    end
  end

  // A beat may be taken at the next edge if that edge sends the last code
  // or none. The sequencer asks only while no beat is taken at this edge.
  wire code_ends = code == CODE_IDLE || code == CODE_READ || (code == CODE_LOAD_DATA && chunk == 4'd15);
  wire code_ends_next = code == CODE_INDEX_HIGH || (code == CODE_INDEX_LOW && !index_high_needed) || (code == CODE_LOAD_DATA && chunk == 4'd14);

  assign serial_idle = code == CODE_IDLE;
  assign serial_free = ~upper_start & (code_ends | code_ends_next);
  assign read_issue = code == CODE_READ;

  // Index crossbar and idx bus registers
  wire [15:0] chunk_word = beat[16*chunk +: 16];
  wire codebook_code = code == CODE_LOAD_ADDRESS || code == CODE_LOAD_DATA;

  genvar partition;
  genvar lane;

  generate
    for (partition = 0; partition < 8; partition = partition + 1) begin : idx_bus
      localparam [2:0] NUMBER = partition;
      wire [15:0] four_bit_low;
      wire [15:0] four_bit_high;
      wire [15:0] two_bit_low;
      wire [15:0] two_bit_high;

      // Steer each lane's indices, column 8 x lane + partition
      for (lane = 0; lane < 4; lane = lane + 1) begin : steer
        if (lane < LANES) begin : present
          assign two_bit_low[4*lane +: 4] = beat[32*lane + 4*partition +: 4];
          assign two_bit_high[4*lane +: 4] = beat[128 + 32*lane + 4*partition +: 4];
          if (lane < 2) begin : low
            assign four_bit_low[8*lane +: 8] = beat[64*lane + 8*partition +: 8];
          end else begin : high
            assign four_bit_high[8*(lane-2) +: 8] = beat[64*lane + 8*partition +: 8];
          end
        end else begin : absent
          assign two_bit_low[4*lane +: 4] = 4'd0;
          assign two_bit_high[4*lane +: 4] = 4'd0;
          assign four_bit_high[8*(lane-2) +: 8] = 8'd0;
        end
      end

      reg [2:0] ctl;
      reg [15:0] data;
      reg [15:0] data_next;

      always @(*) begin
        case (code)
          CODE_INDEX_LOW:    data_next = index_width ? (upper_half ? two_bit_high : two_bit_low) : four_bit_low;
          CODE_INDEX_HIGH:   data_next = four_bit_high;
          CODE_READ:         data_next = {10'd0, short_data};
          CODE_LOAD_ADDRESS: data_next = {10'd0, short_data};
          default:           data_next = chunk_word;
        endcase
      end

      // Send codebook words to their own partition only
      always @(posedge clk) begin
        if (!reset_n) begin
          ctl <= CODE_IDLE;
          data <= 16'd0;
        end else begin
          ctl <= codebook_code && target != NUMBER ? CODE_IDLE : code;
          data <= data_next;
        end
      end

      assign idx_ctl[3*partition +: 3] = ctl;
      assign idx_data[16*partition +: 16] = data;
    end
  endgenerate

  // Activation beat
  wire act_beat_clk;
  reg [255:0] act_beat_data;

  mpe_clock_gate u_act_beat_gate (
    .clk       (clk),
    .enable    (act_accept),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .gated_clk (act_beat_clk)
  );

  always @(posedge act_beat_clk) begin
    if (!reset_n)
      act_beat_data <= 256'd0;
    else
      act_beat_data <= op_data;
  end

  // Row issue, one row of the held beat a cycle
  reg       rows_active;
  reg [2:0] row;
  reg [1:0] row_beat;
  reg       row_zero;
  reg       row_tile;

  always @(posedge clk) begin
    if (!reset_n) begin
      rows_active <= 1'b0;
      row <= 3'd0;
      row_beat <= 2'd0;
      row_zero <= 1'b0;
      row_tile <= 1'b0;
    end else if (act_accept) begin
      rows_active <= 1'b1;
      row <= 3'd0;
      row_beat <= act_beat;
      row_zero <= act_beat_zero;
      row_tile <= act_beat_tile;
    end else if (rows_active) begin
      rows_active <= row != 3'd7;
      row <= row + 3'd1;
    end
  end

  // A beat may be taken at the next edge if that edge issues row 7 or none,
  // again while no beat is taken at this edge
  assign act_free = ~rows_active | row[2:1] == 2'b11;
  assign start_issue = rows_active & row_beat == 2'd0 & row == 3'd0;
  assign busy = rows_active | ~serial_idle;

  // Broadcast register
  reg        broadcast_valid;
  reg [4:0]  broadcast_row;
  reg [31:0] broadcast_data;
  reg        broadcast_start;
  reg        broadcast_zero;
  reg        broadcast_tile;

  always @(posedge clk) begin
    if (!reset_n) begin
      broadcast_valid <= 1'b0;
      broadcast_row <= 5'd0;
      broadcast_data <= 32'd0;
      broadcast_start <= 1'b0;
      broadcast_zero <= 1'b0;
      broadcast_tile <= 1'b0;
    end else begin
      broadcast_valid <= rows_active;
      broadcast_row <= {row_beat, row};
      broadcast_data <= act_beat_data[32*row +: 32];
      broadcast_start <= start_issue;
      broadcast_zero <= row_zero;
      broadcast_tile <= row_tile;
    end
  end

  assign act_valid = broadcast_valid;
  assign act_row = broadcast_row;
  assign act_data = broadcast_data;
  assign act_start = broadcast_start;
  assign act_zero = broadcast_zero;
  assign act_tile = broadcast_tile;

endmodule

// Result drain and credit buffer

`include "mpe_params.vh"

module mpe_drain #(
  parameter DEPTH = 6
) (
  input          clk,
  input          reset_n,
  input          active,
  input          scan_en,
  input  [7:0]   drain_valid,
  input  [255:0] drain_data,
  output         res_valid,
  input          res_ready,
  output [255:0] res_data,
  output         res_last,
  output         credit_return
);

  localparam BEATS = 32 * `MPE_LANES;

  // Input register
  reg         input_valid;
  reg         input_last;
  reg [255:0] input_data;
  reg [6:0]   beat_count;

  wire arriving = &drain_valid;
  wire tile_end = beat_count == BEATS - 1;

  always @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_last <= 1'b0;
      input_data <= 256'd0;
      beat_count <= 7'd0;
    end else begin
      input_valid <= arriving;
      input_last <= arriving & tile_end;
      input_data <= drain_data;
      if (arriving)
        beat_count <= tile_end ? 7'd0 : beat_count + 7'd1;
    end
  end

  // Buffer control
  reg             head_valid;
  reg [2:0]       fill;
  reg [DEPTH-1:0] write_select;
  reg [DEPTH-1:0] read_select;
  reg             transferred;

  wire transfer = res_valid & res_ready;
  wire head_free = ~head_valid | transfer;
  wire buffer_empty = fill == 3'd0;
  wire buffer_read = head_free & ~buffer_empty;
  wire buffer_write = input_valid & ~(head_free & buffer_empty);

  always @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      fill <= 3'd0;
      write_select <= {{DEPTH-1{1'b0}}, 1'b1};
      read_select <= {{DEPTH-1{1'b0}}, 1'b1};
      transferred <= 1'b0;
    end else begin
      if (head_free)
        head_valid <= input_valid | ~buffer_empty;
      fill <= fill + {2'd0, buffer_write} - {2'd0, buffer_read};
      if (buffer_write)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (buffer_read)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      transferred <= transfer;
    end
  end

  // Buffer entries, each behind its own clock gate, read through an AND-OR
  // tree selected by the one-hot read pointer
  wire [DEPTH-1:0]     entry_last;
  wire [256*DEPTH-1:0] entry_selected;

  genvar entry;

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : buffer_entry
      wire entry_clk;
      reg [255:0] data;
      reg last;

      mpe_clock_gate u_gate (
        .clk       (clk),
        .enable    (buffer_write & write_select[entry]),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (!reset_n) begin
          data <= 256'd0;
          last <= 1'b0;
        end else begin
          data <= input_data;
          last <= input_last;
        end
      end

      assign entry_last[entry] = last;
      if (entry == 0) begin : first
        assign entry_selected[255:0] = {256{read_select[0]}} & data;
      end else begin : next
        assign entry_selected[256*entry +: 256] = entry_selected[256*(entry-1) +: 256] | {256{read_select[entry]}} & data;
      end
    end
  endgenerate

  wire [255:0] read_data = entry_selected[256*DEPTH-1 -: 256];
  wire read_last = |(entry_last & read_select);

  // Head register, which drives the result port
  wire head_clk;
  reg [255:0] head_data;
  reg head_last;

  mpe_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_free),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always @(posedge head_clk) begin
    if (!reset_n) begin
      head_data <= 256'd0;
      head_last <= 1'b0;
    end else if (buffer_empty) begin
      head_data <= input_data;
      head_last <= input_last;
    end else begin
      head_data <= read_data;
      head_last <= read_last;
    end
  end

  assign res_valid = head_valid & active;
  assign res_data = head_data;
  assign res_last = head_last;
  assign credit_return = transferred;

endmodule

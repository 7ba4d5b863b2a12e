// Codebook and weight registers

`include "mpe_params.vh"

module mpe_codebook (
  input                     core_clk,
  input                     reset_n,
  input                     scan_en,
  input  [2:0]              idx_ctl,
  input  [15:0]             idx_data,
  input                     index_width,
  input                     step_start,
  output [32*`MPE_LANES-1:0] lane_weights
);

  localparam LANES = `MPE_LANES;
  localparam SLOTS = 2 * LANES;

  localparam CODE_INDEX_LOW = 3'd1;
  localparam CODE_INDEX_HIGH = 3'd2;
  localparam CODE_READ = 3'd3;
  localparam CODE_LOAD_ADDRESS = 3'd4;
  localparam CODE_LOAD_DATA = 3'd5;

  // Decode the index bus command
  wire index_low = idx_ctl == CODE_INDEX_LOW;
  wire index_high = idx_ctl == CODE_INDEX_HIGH;
  wire read = idx_ctl == CODE_READ;
  wire load_address = idx_ctl == CODE_LOAD_ADDRESS;
  wire load_data = idx_ctl == CODE_LOAD_DATA;

  // Load address and chunk counter
  reg [5:0] write_address;
  reg [3:0] chunk;
  wire write = load_data & (chunk == 4'd15);

  always @(posedge core_clk) begin
    if (!reset_n) begin
      write_address <= 6'd0;
      chunk <= 4'd0;
    end else if (load_address) begin
      write_address <= idx_data[5:0];
      chunk <= 4'd0;
    end else if (load_data) begin
      chunk <= chunk + 4'd1;
      if (write)
        write_address <= write_address + 6'd1;
    end
  end

  // Shift chunks 0 to 14 into the load buffer
  // Chunk 15 goes to the SRAM straight from the index register, so the
  // buffer holds only 240 bits.
  wire load_clk;
  reg [239:0] load_buffer;

  mpe_clock_gate u_load_gate (
    .clk       (core_clk),
    .enable    (load_data),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always @(posedge load_clk) begin
    if (!reset_n)
      load_buffer <= 240'd0;
    else
      load_buffer <= {idx_data, load_buffer[239:16]};
  end

  // Codebook SRAM
  wire [255:0] codebook_word;

  mpe_codebook_ram u_ram (
    .clk        (core_clk),
    .enable     (read | write),
    .write      (write),
    .address    (read ? idx_data[5:0] : write_address),
    .write_data ({idx_data, load_buffer}),
    .read_data  (codebook_word)
  );

  // Mark the cycle in which the read word is on the SRAM output
  reg read_done;

  always @(posedge core_clk) begin
    if (!reset_n)
      read_done <= 1'b0;
    else
      read_done <= read;
  end

  // Gate the shadow and active banks
  wire shadow_clk;
  wire active_clk;

  mpe_clock_gate u_shadow_gate (
    .clk       (core_clk),
    .enable    (read_done),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  mpe_clock_gate u_active_gate (
    .clk       (core_clk),
    .enable    (step_start),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  // One slot for each weight, slot 2l+k holding W[k] of lane l
  genvar slot;

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : weight_slot

      // Index register
      // Four-bit indices fill slots 0 to 3 from index low and slots 4 to 7
      // from index high. Two-bit indices fill every slot from index low.
      localparam HIGH = slot >= 4;
      wire take_index = index_low & (index_width | !HIGH) | index_high & HIGH;
      wire [3:0] wide_index = idx_data[4*(slot%4) +: 4];
      wire [3:0] narrow_index = {2'b00, idx_data[2*slot +: 2]};
      reg [3:0] index;

      always @(posedge core_clk) begin
        if (!reset_n)
          index <= 4'd0;
        else if (take_index)
          index <= index_width ? narrow_index : wide_index;
      end

      // Shadow and active weights
      reg [15:0] shadow;
      reg [15:0] active;

      always @(posedge shadow_clk) begin
        if (!reset_n)
          shadow <= 16'd0;
        else
          shadow <= codebook_word[16*index +: 16];
      end

      always @(posedge active_clk) begin
        if (!reset_n)
          active <= 16'd0;
        else
          active <= shadow;
      end

      // Give the lane the shadow weights in the first row of a step
      assign lane_weights[16*slot +: 16] = step_start ? shadow : active;

    end
  endgenerate

endmodule

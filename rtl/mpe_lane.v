// Lane dot product and accumulation

`include "mpe_params.vh"

module mpe_lane (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        cfg_format,
  input  wire        in_valid,
  input  wire        in_zero,
  input  wire [15:0] in_a0,
  input  wire [15:0] in_a1,
  input  wire [15:0] weight0,
  input  wire [15:0] weight1,
  input  wire [31:0] acc_rdata,
  output wire [31:0] result
);

  // Decode the four operands
  wire        a0_sign;
  wire signed [11:0] a0_multiplicand;
  wire [4:0]  a0_exponent;
  wire        a0_zero;
  wire        a0_infinite;
  wire        a0_nan;
  wire        a1_sign;
  wire signed [11:0] a1_multiplicand;
  wire [4:0]  a1_exponent;
  wire        a1_zero;
  wire        a1_infinite;
  wire        a1_nan;
  wire        w0_sign;
  wire signed [11:0] w0_multiplicand;
  wire [4:0]  w0_exponent;
  wire        w0_zero;
  wire        w0_infinite;
  wire        w0_nan;
  wire        w1_sign;
  wire signed [11:0] w1_multiplicand;
  wire [4:0]  w1_exponent;
  wire        w1_zero;
  wire        w1_infinite;
  wire        w1_nan;

  mpe_lane_operand u_operand_a0 (
    .cfg_format   (cfg_format),
    .value        (in_a0),
    .sign         (a0_sign),
    .multiplicand (a0_multiplicand),
    .exponent     (a0_exponent),
    .is_zero      (a0_zero),
    .is_infinite  (a0_infinite),
    .is_nan       (a0_nan)
  );

  mpe_lane_operand u_operand_a1 (
    .cfg_format   (cfg_format),
    .value        (in_a1),
    .sign         (a1_sign),
    .multiplicand (a1_multiplicand),
    .exponent     (a1_exponent),
    .is_zero      (a1_zero),
    .is_infinite  (a1_infinite),
    .is_nan       (a1_nan)
  );

  mpe_lane_operand u_operand_w0 (
    .cfg_format   (cfg_format),
    .value        (weight0),
    .sign         (w0_sign),
    .multiplicand (w0_multiplicand),
    .exponent     (w0_exponent),
    .is_zero      (w0_zero),
    .is_infinite  (w0_infinite),
    .is_nan       (w0_nan)
  );

  mpe_lane_operand u_operand_w1 (
    .cfg_format   (cfg_format),
    .value        (weight1),
    .sign         (w1_sign),
    .multiplicand (w1_multiplicand),
    .exponent     (w1_exponent),
    .is_zero      (w1_zero),
    .is_infinite  (w1_infinite),
    .is_nan       (w1_nan)
  );

  // Classify the products
  wire product0_sign_next = a0_sign ^ w0_sign;
  wire product1_sign_next = a1_sign ^ w1_sign;
  wire product0_zero = a0_zero | w0_zero;
  wire product1_zero = a1_zero | w1_zero;
  wire product0_infinite = a0_infinite | w0_infinite;
  wire product1_infinite = a1_infinite | w1_infinite;
  wire product0_invalid = (a0_infinite & w0_zero) | (a0_zero & w0_infinite);
  wire product1_invalid = (a1_infinite & w1_zero) | (a1_zero & w1_infinite);
  wire infinity_clash = product0_infinite & product1_infinite & (product0_sign_next ^ product1_sign_next);
  wire operand_nan = a0_nan | a1_nan | w0_nan | w1_nan;

  // Gate each stage by the valid of the row it takes
  reg  product_valid;
  reg  sum_valid;
  wire product_clk;
  wire sum_clk;
  wire aligned_clk;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      sum_valid <= product_valid;
    end
  end

  mpe_clock_gate u_product_gate (
    .clk       (core_clk),
    .enable    (in_valid),
    .reset_n   (rst_n),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  mpe_clock_gate u_sum_gate (
    .clk       (core_clk),
    .enable    (product_valid),
    .reset_n   (rst_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  mpe_clock_gate u_aligned_gate (
    .clk       (core_clk),
    .enable    (sum_valid),
    .reset_n   (rst_n),
    .scan_en   (scan_en),
    .gated_clk (aligned_clk)
  );

  // Product register (edge B+2)
  reg signed [22:0] product0_value;
  reg signed [22:0] product1_value;
  reg        product0_sign;
  reg        product1_sign;
  reg [5:0]  product0_shift;
  reg [5:0]  product1_shift;
  reg        product_nan;
  reg        product_infinite;
  reg        product_infinite_sign;
  reg        product_negative_zero;
  reg        product_overwrite;

  always @(posedge product_clk) begin
    product0_value <= a0_multiplicand * w0_multiplicand;
    product1_value <= a1_multiplicand * w1_multiplicand;
    product0_sign <= product0_sign_next;
    product1_sign <= product1_sign_next;
    product0_shift <= a0_exponent + w0_exponent;
    product1_shift <= a1_exponent + w1_exponent;
    product_nan <= operand_nan | product0_invalid | product1_invalid | infinity_clash;
    product_infinite <= product0_infinite | product1_infinite;
    product_infinite_sign <= product0_infinite ? product0_sign_next : product1_sign_next;
    product_negative_zero <= product0_zero & product0_sign_next & product1_zero & product1_sign_next;
    product_overwrite <= in_zero;
  end

  // Expand the products to fixed point, LSB 2^-48. Only INT8 products can be
  // negative here, and those are never shifted.
  wire [81:0] term0_shifted = {60'd0, product0_value[21:0]} << product0_shift;
  wire [81:0] term1_shifted = {60'd0, product1_value[21:0]} << product1_shift;
  wire [81:0] term0 = term0_shifted | {{60{product0_value[22]}}, 22'd0};
  wire [81:0] term1 = term1_shifted | {{60{product1_value[22]}}, 22'd0};

  // Sum the products under the sign of the first, which is applied later
  wire        signs_differ = product0_sign ^ product1_sign;
  wire [81:0] term1_relative = signs_differ ? ~term1 : term1;

  // Product sum register and accumulator capture (edge B+3)
  reg [81:0] sum_value;
  reg        sum_sign;
  reg [31:0] accumulator;
  reg        sum_nan;
  reg        sum_infinite;
  reg        sum_infinite_sign;
  reg        sum_negative_zero;

  always @(posedge sum_clk) begin
    sum_value <= term0 + term1_relative + {81'd0, signs_differ};
    sum_sign <= product0_sign;
    accumulator <= product_overwrite ? {~cfg_format, 31'd0} : acc_rdata;
    sum_nan <= product_nan;
    sum_infinite <= product_infinite;
    sum_infinite_sign <= product_infinite_sign;
    sum_negative_zero <= product_negative_zero;
  end

  // Decode the accumulator
  wire       acc_sign = accumulator[31];
  wire [7:0] acc_exponent = accumulator[30:23];
  wire       acc_exponent_full = &acc_exponent;
  wire       acc_fraction_zero = accumulator[22:0] == 23'd0;
  wire       acc_zero = (acc_exponent == 8'd0) & acc_fraction_zero;
  wire       acc_infinite = acc_exponent_full & acc_fraction_zero;
  wire       acc_nan = acc_exponent_full & ~acc_fraction_zero;

  // The window holds bit weights 2^-75 to 2^59, with the product sum at
  // bits 108:27. An accumulator of exponent 185 or more is kept as it is,
  // because the product sum (below 2^33) is then under a quarter of its ULP.
  // Below exponent 51 the accumulator (subnormals included) only sets the
  // sticky bit, because a nonzero product sum is then over 2^4 times larger.
  wire acc_large = acc_exponent >= 8'd185;
  wire acc_small = acc_exponent < 8'd51;

  // Align the accumulator by its exponent field
  wire [23:0]  acc_significand = {1'b1, accumulator[22:0]};
  wire [209:0] acc_field = {186'd0, acc_significand} << acc_exponent;

  // Find the bits below the window from the trailing zeros, in parallel
  wire [31:0] acc_reversed;
  wire [5:0]  acc_trailing;

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin : g_acc_reverse
      assign acc_reversed[31 - bit_index] = acc_significand[bit_index];
    end
  endgenerate

  assign acc_reversed[7:0] = 8'hff;

  mpe_lane_zero_count #(
    .LEVELS (5)
  ) u_acc_trailing (
    .value (acc_reversed),
    .count (acc_trailing)
  );

  wire [8:0]   acc_lowest = {3'd0, acc_trailing} + {1'b0, acc_exponent};
  wire         acc_lost = acc_small ? ~acc_zero : acc_lowest < 9'd75;
  wire [134:0] acc_window = acc_small ? {134'd0, acc_lost} : {acc_field[209:76], acc_field[75] | acc_lost};

  // Select the addend and its sign relative to the product sum
  wire         addend_negative = acc_sign ^ sum_sign;
  wire [134:0] integer_addend = {{76{accumulator[31]}}, accumulator, 27'd0};
  wire [134:0] float_addend = addend_negative ? ~acc_window : acc_window;
  wire [134:0] addend = cfg_format ? integer_addend : float_addend;
  wire         addend_carry = ~cfg_format & addend_negative;
  wire [134:0] sum_window = {{26{sum_value[81]}}, sum_value, 27'd0};

  // Results that bypass the rounder
  wire sum_zero = sum_value == 82'd0;
  wire special_nan = sum_nan | acc_nan | (sum_infinite & acc_infinite & (sum_infinite_sign ^ acc_sign));
  wire special_infinite = sum_infinite | acc_infinite;
  wire special_sign = sum_infinite ? sum_infinite_sign : acc_sign;
  wire pass_accumulator = sum_zero | acc_large;
  wire [31:0] passed_accumulator = acc_zero ? {acc_sign & sum_negative_zero, 31'd0} : accumulator;

  // Aligned sum register (edge B+4)
  reg [134:0] aligned_value;
  reg         aligned_sign;
  reg         aligned_special;
  reg [31:0]  aligned_special_value;

  always @(posedge aligned_clk) begin
    aligned_value <= sum_window + addend + {134'd0, addend_carry};
    aligned_sign <= sum_sign;
    aligned_special <= special_nan | special_infinite | pass_accumulator;
    if (special_nan) begin
      aligned_special_value <= 32'h7fc00000;
    end else if (special_infinite) begin
      aligned_special_value <= {special_sign, 31'h7f800000};
    end else begin
      aligned_special_value <= passed_accumulator;
    end
  end

  // Find the first bit that differs from the sign
  wire         negative = aligned_value[134];
  wire [133:0] sign_change = aligned_value[134:1] ^ aligned_value[133:0];
  wire [8:0]   leading_zeros;

  mpe_lane_zero_count #(
    .LEVELS (8)
  ) u_leading (
    .value ({sign_change, 1'b1, 121'd0}),
    .count (leading_zeros)
  );

  wire [7:0] leading_count = leading_zeros[7:0];

  // Shift the leading bit to the top in steps of 16, then of 1
  wire [173:0] padded_value = {aligned_value[133:0], 40'd0};
  reg  [39:0]  coarse_value;

  always @(*) begin
    case (leading_count[7:4])
      4'd0: coarse_value = padded_value[134 +: 40];
      4'd1: coarse_value = padded_value[118 +: 40];
      4'd2: coarse_value = padded_value[102 +: 40];
      4'd3: coarse_value = padded_value[86 +: 40];
      4'd4: coarse_value = padded_value[70 +: 40];
      4'd5: coarse_value = padded_value[54 +: 40];
      4'd6: coarse_value = padded_value[38 +: 40];
      4'd7: coarse_value = padded_value[22 +: 40];
      default: coarse_value = padded_value[6 +: 40];
    endcase
  end

  wire [39:0] fine_value = coarse_value << leading_count[3:0];

  // Collect the sticky bit from the bits under the coarse window and those
  // under the guard bit inside it
  wire [5:0] block_nonzero;
  reg        coarse_sticky;

  assign block_nonzero[0] = |aligned_value[13:0];
  assign block_nonzero[1] = |aligned_value[29:14];
  assign block_nonzero[2] = |aligned_value[45:30];
  assign block_nonzero[3] = |aligned_value[61:46];
  assign block_nonzero[4] = |aligned_value[77:62];
  assign block_nonzero[5] = |aligned_value[93:78];

  always @(*) begin
    case (leading_count[7:4])
      4'd0: coarse_sticky = |block_nonzero[5:0];
      4'd1: coarse_sticky = |block_nonzero[4:0];
      4'd2: coarse_sticky = |block_nonzero[3:0];
      4'd3: coarse_sticky = |block_nonzero[2:0];
      4'd4: coarse_sticky = |block_nonzero[1:0];
      4'd5: coarse_sticky = block_nonzero[0];
      default: coarse_sticky = 1'b0;
    endcase
  end

  // Complement a negative sum. A negative sum is one below its magnitude
  // here, so the missing one is added at the guard bit when every bit under
  // it is zero.
  wire [24:0] significand = fine_value[39:15] ^ {25{negative}};
  wire        sticky = coarse_sticky | (|fine_value[14:0]);
  wire        complement_carry = negative & ~sticky;

  // Round to nearest even, with the increment formed before the decision
  wire        round_up = complement_carry ? (significand[0] | significand[1]) : (significand[0] & (significand[1] | sticky));
  wire [24:0] truncated = {1'b0, significand[24:1]};
  wire [24:0] incremented = truncated + 25'd1;
  wire [24:0] rounded = round_up ? incremented : truncated;
  wire [7:0]  exponent_base = 8'd185 - leading_count;
  wire [7:0]  exponent_carried = 8'd186 - leading_count;
  wire [7:0]  exponent = rounded[24] ? exponent_carried : exponent_base;
  wire        exact_zero = (leading_count == 8'd134) & ~negative;
  wire        result_sign = negative ^ aligned_sign;
  wire [31:0] float_result = exact_zero ? 32'd0 : {result_sign, exponent, rounded[22:0]};

  // Select the write data
  wire [31:0] integer_result = aligned_value[58:27];
  wire [31:0] rounded_result = aligned_special ? aligned_special_value : float_result;
  wire [31:0] write_data = cfg_format ? integer_result : rounded_result;

  // Register the write data when the write lands one edge later
  generate
    if (`MPE_LANE_WRITE_EDGE == 5) begin : g_result_register
      reg        aligned_valid;
      reg [31:0] result_value;
      wire       result_clk;

      always @(posedge core_clk) begin
        if (!rst_n) begin
          aligned_valid <= 1'b0;
        end else begin
          aligned_valid <= sum_valid;
        end
      end

      mpe_clock_gate u_result_gate (
        .clk       (core_clk),
        .enable    (aligned_valid),
        .reset_n   (rst_n),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
      );

      always @(posedge result_clk) begin
        result_value <= write_data;
      end

      assign result = result_value;
    end else begin : g_result_direct
      assign result = write_data;
    end
  endgenerate

endmodule

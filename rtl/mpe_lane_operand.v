// Lane operand decoder

module mpe_lane_operand (
  input  wire        cfg_format,
  input  wire [15:0] value,
  output wire        sign,
  output wire [10:0] significand,
  output wire [4:0]  exponent,
  output wire        is_zero,
  output wire        is_infinite,
  output wire        is_nan
);

  // Split the FP16 fields
  wire [4:0] exponent_field = value[14:10];
  wire       exponent_zero = exponent_field == 5'd0;
  wire       exponent_full = &exponent_field;
  wire       fraction_zero = value[9:0] == 10'd0;

  // Take the INT8 magnitude (-128 gives 128)
  wire [7:0] integer_magnitude = value[7] ? 8'd0 - value[7:0] : value[7:0];

  // Subnormals share the exponent of the smallest normal
  wire [4:0] float_exponent = exponent_zero ? 5'd0 : exponent_field - 5'd1;

  assign sign = cfg_format ? value[7] : value[15];
  assign significand = cfg_format ? {3'b000, integer_magnitude} : {~exponent_zero, value[9:0]};
  assign exponent = cfg_format ? 5'd0 : float_exponent;
  assign is_zero = ~cfg_format & exponent_zero & fraction_zero;
  assign is_infinite = ~cfg_format & exponent_full & fraction_zero;
  assign is_nan = ~cfg_format & exponent_full & ~fraction_zero;

endmodule

// Lane operand decoder

module mpe_lane_operand (
  input  wire        cfg_format,
  input  wire [15:0] value,
  output wire        sign,
  output wire [11:0] multiplicand,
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

  // Subnormals share the exponent of the smallest normal
  wire [4:0] float_exponent = exponent_zero ? 5'd0 : exponent_field - 5'd1;

  // An INT8 operand keeps its sign in the multiplicand
  assign sign = ~cfg_format & value[15];
  assign multiplicand = cfg_format ? {{4{value[7]}}, value[7:0]} : {1'b0, ~exponent_zero, value[9:0]};
  assign exponent = cfg_format ? 5'd0 : float_exponent;
  assign is_zero = ~cfg_format & exponent_zero & fraction_zero;
  assign is_infinite = ~cfg_format & exponent_full & fraction_zero;
  assign is_nan = ~cfg_format & exponent_full & ~fraction_zero;

endmodule

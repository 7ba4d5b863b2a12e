// Bobolink-MPE build parameters

`ifndef MPE_PARAMS_VH
`define MPE_PARAMS_VH

// Lanes per partition (2 to 4), read by both levels
`define MPE_LANES 4

// Edges from the partition input register to the accumulator write
`define MPE_LANE_WRITE_EDGE 4

`endif

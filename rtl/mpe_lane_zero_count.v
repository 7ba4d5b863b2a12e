// Leading zero count tree

module mpe_lane_zero_count #(
  parameter integer LEVELS = 8
) (
  input  wire [(1 << LEVELS) - 1:0] value,
  output wire [LEVELS:0]            count
);

  localparam integer NODES = 1 << LEVELS;

  // Node n of the heap has children 2n and 2n+1, and leaf NODES+i holds
  // value bit NODES-1-i, so the left child is the more significant half
  wire [2 * NODES - 1:0]    found;
  wire [NODES * LEVELS - 1:0] zeros;

  genvar leaf;
  genvar depth;
  genvar place;

  generate
    for (leaf = 0; leaf < NODES; leaf = leaf + 1) begin : g_leaf
      assign found[NODES + leaf] = value[NODES - 1 - leaf];
    end

    for (depth = 0; depth < LEVELS; depth = depth + 1) begin : g_depth
      for (place = 0; place < (1 << depth); place = place + 1) begin : g_node
        localparam integer NODE = (1 << depth) + place;
        localparam integer WIDTH = LEVELS - depth;
        wire upper_found = found[2 * NODE];

        assign found[NODE] = upper_found | found[2 * NODE + 1];
        assign zeros[NODE * LEVELS + WIDTH - 1] = ~upper_found;

        if (WIDTH > 1) begin : g_lower
          wire [WIDTH - 2:0] upper_zeros = zeros[2 * NODE * LEVELS +: WIDTH - 1];
          wire [WIDTH - 2:0] lower_zeros = zeros[(2 * NODE + 1) * LEVELS +: WIDTH - 1];

          assign zeros[NODE * LEVELS +: WIDTH - 1] = upper_found ? upper_zeros : lower_zeros;
        end

        if (WIDTH < LEVELS) begin : g_unused
          assign zeros[NODE * LEVELS + LEVELS - 1:NODE * LEVELS + WIDTH] = {(LEVELS - WIDTH){1'b0}};
        end
      end
    end
  endgenerate

  // An all-zero value counts every bit
  assign found[0] = 1'b0;
  assign zeros[LEVELS - 1:0] = {LEVELS{1'b0}};
  assign count = found[1] ? {1'b0, zeros[LEVELS +: LEVELS]} : {1'b1, {LEVELS{1'b0}}};

endmodule

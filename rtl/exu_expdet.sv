// Exponent detector

module exu_expdet (
  input  logic [39:0] value,
  output logic [7:0]  exponent
);

  logic [63:0] change;
  logic [5:0]  count;

  // Mark where each bit differs from the one above
  assign change[63:25] = value[39:1] ^ value[38:0];
  assign change[24:0] = 25'd0;

  // Count leading zeros in a binary tree
  for (genvar level = 0; level < 7; level++) begin : g_level
    localparam int BLOCKS = 64 >> level;
    logic [BLOCKS-1:0] found;
    logic [5:0]        zeros [BLOCKS];
    if (level == 0) begin : g_leaf
      assign found = change;
      for (genvar block = 0; block < BLOCKS; block++) begin : g_block
        assign zeros[block] = 6'd0;
      end
    end else begin : g_merge
      for (genvar block = 0; block < BLOCKS; block++) begin : g_block
        logic upper_found;
        assign upper_found = g_level[level-1].found[2*block+1];
        assign found[block] = upper_found | g_level[level-1].found[2*block];
        assign zeros[block] = upper_found ? g_level[level-1].zeros[2*block+1] : (g_level[level-1].zeros[2*block] | 6'(1 << (level - 1)));
      end
    end
  end

  // Take 39 when all forty bits are equal
  assign count = g_level[6].found[0] ? g_level[6].zeros[0] : 6'd39;

  // Negate the redundant sign count
  assign exponent = 8'd0 - {2'd0, count};

endmodule

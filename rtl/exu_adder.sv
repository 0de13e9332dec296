// Partitioned prefix adder

module exu_adder #(
  parameter int GROUPS = 8
) (
  input  logic [8*GROUPS-1:0] a,
  input  logic [8*GROUPS-1:0] b,
  input  logic [GROUPS-1:1]   lane_start,
  input  logic                carry_in,
  output logic [8*GROUPS-1:0] sum,
  output logic [GROUPS-1:0]   lane_carry
);

  logic [GROUPS-1:0]   group_start;
  logic [GROUPS-1:0]   start_carry;
  logic [8*GROUPS-1:0] half_sum;
  logic [8*GROUPS-1:0] sum_carry_clear;
  logic [8*GROUPS-1:0] sum_carry_set;
  logic [GROUPS-1:0]   group_g [4];
  logic [GROUPS-1:0]   group_p [4];
  logic [GROUPS-1:0]   group_carry;

  // Mark lane starts
  assign group_start = {lane_start, 1'b1};
  assign start_carry = group_start & {GROUPS{carry_in}};

  // Build 8-bit groups, each a Han-Carlson tree with both sums
  // precomputed ("The Design and Optimization of BSU in YHFT-DX", section 2.1).
  // A group that starts a lane takes the carry-in at its bit 0 and stops the
  // propagate there, so the lane cut adds no level to the carry path.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [7:0] g [5];
    logic [7:0] p [5];

    for (genvar k = 0; k < 8; k++) begin : g_bit
      localparam int BIT = 8 * group + k;

      // Form bit generate and propagate
      assign half_sum[BIT] = a[BIT] ^ b[BIT];
      if (k == 0) begin : g_first
        assign g[0][k] = (a[BIT] & b[BIT]) | ((a[BIT] | b[BIT]) & start_carry[group]);
        assign p[0][k] = (a[BIT] | b[BIT]) & ~group_start[group];
      end else begin : g_next
        assign g[0][k] = a[BIT] & b[BIT];
        assign p[0][k] = a[BIT] | b[BIT];
      end

      // Combine odd bits with span 1
      if (k % 2 == 1) begin : g_level1
        assign g[1][k] = g[0][k] | (p[0][k] & g[0][k-1]);
        assign p[1][k] = p[0][k] & p[0][k-1];
      end else begin : g_pass1
        assign g[1][k] = g[0][k];
        assign p[1][k] = p[0][k];
      end

      // Combine odd bits with span 2
      if (k % 2 == 1 && k >= 3) begin : g_level2
        assign g[2][k] = g[1][k] | (p[1][k] & g[1][k-2]);
        assign p[2][k] = p[1][k] & p[1][k-2];
      end else begin : g_pass2
        assign g[2][k] = g[1][k];
        assign p[2][k] = p[1][k];
      end

      // Combine odd bits with span 4
      if (k % 2 == 1 && k >= 5) begin : g_level3
        assign g[3][k] = g[2][k] | (p[2][k] & g[2][k-4]);
        assign p[3][k] = p[2][k] & p[2][k-4];
      end else begin : g_pass3
        assign g[3][k] = g[2][k];
        assign p[3][k] = p[2][k];
      end

      // Fill in even bits from the odd bit below
      if (k % 2 == 0 && k >= 2) begin : g_level4
        assign g[4][k] = g[0][k] | (p[0][k] & g[3][k-1]);
        assign p[4][k] = p[0][k] & p[3][k-1];
      end else begin : g_pass4
        assign g[4][k] = g[3][k];
        assign p[4][k] = p[3][k];
      end

      // Precompute both sums
      if (k == 0) begin : g_first_sum
        assign sum_carry_clear[BIT] = half_sum[BIT] ^ start_carry[group];
        assign sum_carry_set[BIT] = half_sum[BIT] ^ (start_carry[group] | ~group_start[group]);
      end else begin : g_next_sum
        assign sum_carry_clear[BIT] = half_sum[BIT] ^ g[4][k-1];
        assign sum_carry_set[BIT] = half_sum[BIT] ^ (g[4][k-1] | p[4][k-1]);
      end
    end

    assign group_g[0][group] = g[3][7];
    assign group_p[0][group] = p[3][7];
  end

  // Carry across groups (Kogge-Stone)
  // Three levels serve up to eight groups.
  for (genvar level = 1; level < 4; level++) begin : g_across
    localparam int SPAN = 1 << (level - 1);
    for (genvar group = 0; group < GROUPS; group++) begin : g_node
      if (group >= SPAN) begin : g_combine
        assign group_g[level][group] = group_g[level-1][group] | (group_p[level-1][group] & group_g[level-1][group-SPAN]);
        assign group_p[level][group] = group_p[level-1][group] & group_p[level-1][group-SPAN];
      end else begin : g_pass
        assign group_g[level][group] = group_g[level-1][group];
        assign group_p[level][group] = group_p[level-1][group];
      end
    end
  end

  assign lane_carry = group_g[3];

  // Select the group sums
  assign group_carry = {group_g[3][GROUPS-2:0], 1'b0};
  for (genvar i = 0; i < 8 * GROUPS; i++) begin : g_select
    assign sum[i] = group_carry[i / 8] ? sum_carry_set[i] : sum_carry_clear[i];
  end

endmodule

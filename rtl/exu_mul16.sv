// Radix-4 Booth multiplier, 16 x 16

module exu_mul16 (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic        negate,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  // Every row is made unsigned by inverting its sign bit, which leaves out a
  // constant of -2^16 at each digit weight (-0x5555_0000 in all). The rows
  // then add without overflow, so sum + carry equals the signed product plus
  // 0x5555_0000 exactly, and the caller adds the constant back once per lane.

  logic [16:0] recode_source;
  logic [7:0]  one;
  logic [7:0]  two;
  logic [7:0]  minus;
  logic [31:0] row [9];
  logic [31:0] level1_sum [3];
  logic [31:0] level1_carry [3];
  logic [31:0] level2_sum [2];
  logic [31:0] level2_carry [2];
  logic [31:0] level3_sum;
  logic [31:0] level3_carry;

  // Recode the multiplier
  // A negated product flips every digit, which stays exact at -32768 x -32768.
  assign recode_source = {multiplier, 1'b0};
  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic [2:0]  triplet;
    logic [16:0] selected;
    logic [16:0] inverted;

    assign triplet = recode_source[2*digit +: 3];
    assign one[digit] = triplet[1] ^ triplet[0];
    assign two[digit] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign minus[digit] = triplet[2] ^ negate;

    // Form the partial product row
    assign selected = ({17{one[digit]}} & {multiplicand[15], multiplicand}) | ({17{two[digit]}} & {multiplicand, 1'b0});
    assign inverted = selected ^ {17{minus[digit]}};
    assign row[digit] = 32'({~inverted[16], inverted[15:0]}) << (2 * digit);
  end

  // Add one at each negated digit
  for (genvar i = 0; i < 32; i++) begin : g_minus_row
    if (i % 2 == 0 && i < 16) begin : g_digit_bit
      assign row[8][i] = minus[i / 2];
    end else begin : g_zero_bit
      assign row[8][i] = 1'b0;
    end
  end

  // Compress nine rows to six
  for (genvar group = 0; group < 3; group++) begin : g_level1
    assign level1_sum[group] = row[3*group] ^ row[3*group+1] ^ row[3*group+2];
    assign level1_carry[group] = ((row[3*group] & row[3*group+1]) | (row[3*group] & row[3*group+2]) | (row[3*group+1] & row[3*group+2])) << 1;
  end

  // Compress six rows to four
  assign level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry[0] = ((level1_sum[0] & level1_carry[0]) | (level1_sum[0] & level1_sum[1]) | (level1_carry[0] & level1_sum[1])) << 1;
  assign level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
  assign level2_carry[1] = ((level1_carry[1] & level1_sum[2]) | (level1_carry[1] & level1_carry[2]) | (level1_sum[2] & level1_carry[2])) << 1;

  // Compress four rows to three
  assign level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
  assign level3_carry = ((level2_sum[0] & level2_carry[0]) | (level2_sum[0] & level2_sum[1]) | (level2_carry[0] & level2_sum[1])) << 1;

  // Compress three rows to two
  assign sum = level3_sum ^ level3_carry ^ level2_carry[1];
  assign carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry[1]) | (level3_carry & level2_carry[1])) << 1;

endmodule

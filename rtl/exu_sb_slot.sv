// Shift/branch slot

module exu_sb_slot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [4:0]  opcode_next,
  input  logic [1:0]  width_next,
  input  logic [2:0]  cond_next,
  input  logic [31:0] target_next,
  input  logic [63:0] opa_next,
  input  logic [63:0] opb_next,
  output logic [63:0] add_result,
  output logic [63:0] shift_result,
  output logic        br_valid,
  output logic        br_taken,
  output logic [31:0] br_target,
  output logic [7:0]  block_exponent,
  input  logic        csr_blkexp_write,
  input  logic [7:0]  csr_blkexp_wdata
);

  localparam logic [4:0] OP_ADD = 5'd1;
  localparam logic [4:0] OP_SUB = 5'd2;
  localparam logic [4:0] OP_CMPEQ = 5'd3;
  localparam logic [4:0] OP_CMPLT = 5'd4;
  localparam logic [4:0] OP_CMPLTU = 5'd5;
  localparam logic [4:0] OP_AND = 5'd6;
  localparam logic [4:0] OP_OR = 5'd7;
  localparam logic [4:0] OP_XOR = 5'd8;
  localparam logic [4:0] OP_ANDN = 5'd9;
  localparam logic [4:0] OP_MOV = 5'd10;
  localparam logic [4:0] OP_LSH = 5'd11;
  localparam logic [4:0] OP_ASH = 5'd12;
  localparam logic [4:0] OP_NORM = 5'd13;
  localparam logic [4:0] OP_EXP = 5'd14;
  localparam logic [4:0] OP_BEXR = 5'd15;
  localparam logic [4:0] OP_BR = 5'd16;
  localparam logic [7:0] EXPONENT_FLOOR = 8'hD9;

  // Lane width one-hot order: 8, 16, 32, 40 bits
  localparam int W8 = 0;
  localparam int W16 = 1;
  localparam int W32 = 2;
  localparam int W40 = 3;

  logic        next_arith;
  logic        next_compare;
  logic        next_invert;
  logic [3:0]  next_width;
  logic [7:1]  next_lane_start;
  logic [7:0]  next_sum_select;
  logic [6:0]  next_cond;

  logic        operand_clk;
  logic [63:0] opa;
  logic [63:0] opb;
  logic [31:0] target;
  logic [3:0]  width;
  logic [7:1]  lane_start;
  logic        invert;
  logic [6:0]  cond;

  logic [7:0]  sum_select;
  logic        sext_select;
  logic        eq_select;
  logic        lt_select;
  logic        ltu_select;
  logic        and_select;
  logic        or_select;
  logic        xor_select;
  logic        andn_select;
  logic        mov_select;
  logic        lsh_op;
  logic        ash_op;
  logic        norm_op;
  logic        exp_op;
  logic        bexr_op;
  logic        br_op;

  logic [63:0] sum;
  logic [7:0]  lane_carry;
  logic [63:0] operand_xor;
  logic [7:0]  group_equal;
  logic [7:0]  lane_equal;
  logic [7:0]  lane_a_sign;
  logic [7:0]  lane_b_sign;
  logic [7:0]  sign_differs;
  logic [7:0]  compare_early;
  logic [7:0]  carry_decides;
  logic [7:0]  compare_bit;
  logic [63:0] logic_result;
  logic        lane0_carry;
  logic        lane0_less;
  logic        lane0_less_unsigned;
  logic        taken;

  logic [39:0] field;
  logic [7:0]  exponent;
  logic        field_zero_extend;
  logic        field_sign_extend;
  logic        exp_result;
  logic        bexr_result;
  logic [7:0]  exponent_held;
  logic        exponent_larger;
  logic [7:0]  block_exponent_next;
  logic [39:0] shift_low;
  logic        shift_high;

  // Decode the op in cycle 2
  assign next_arith = (opcode_next == OP_ADD) | (opcode_next == OP_SUB);
  assign next_compare = (opcode_next == OP_CMPEQ) | (opcode_next == OP_CMPLT) | (opcode_next == OP_CMPLTU);
  assign next_invert = (opcode_next == OP_SUB) | next_compare | (opcode_next == OP_BR);
  for (genvar w = 0; w < 4; w++) begin : g_width
    assign next_width[w] = width_next == 2'(w);
  end

  // Decode the condition (NV needs no term)
  for (genvar c = 0; c < 7; c++) begin : g_cond
    assign next_cond[c] = cond_next == 3'(c);
  end

  // Cut lanes at the group boundaries of the width
  // At 40 bits the upper three groups form a lane of their own whose sum is replaced by the sign.
  assign next_lane_start[1] = next_width[W8];
  assign next_lane_start[2] = next_width[W8] | next_width[W16];
  assign next_lane_start[3] = next_width[W8];
  assign next_lane_start[4] = next_width[W8] | next_width[W16] | next_width[W32];
  assign next_lane_start[5] = next_width[W8] | next_width[W40];
  assign next_lane_start[6] = next_width[W8] | next_width[W16];
  assign next_lane_start[7] = next_width[W8];

  // Precompute the sum select of each group
  for (genvar group = 0; group < 8; group++) begin : g_sum_select
    if (group < 5) begin : g_low
      assign next_sum_select[group] = next_arith;
    end else begin : g_high
      assign next_sum_select[group] = next_arith & ~next_width[W40];
    end
  end

  // Load the operands in cycle 2
  // Operand B is held inverted for SUB, the compares and BR. The inversion
  // then sits behind the early decode instead of behind a 64-bit fan-out at
  // the start of cycle 3, which shortens the adder loop.
  exu_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    opa <= opa_next;
    opb <= opb_next ^ {64{next_invert}};
    target <= target_next;
    width <= next_width;
    lane_start <= next_lane_start;
    invert <= next_invert;
    cond <= next_cond;
  end

  // Register the op-class selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_select <= 8'd0;
      sext_select <= 1'b0;
      eq_select <= 1'b0;
      lt_select <= 1'b0;
      ltu_select <= 1'b0;
      and_select <= 1'b0;
      or_select <= 1'b0;
      xor_select <= 1'b0;
      andn_select <= 1'b0;
      mov_select <= 1'b0;
      lsh_op <= 1'b0;
      ash_op <= 1'b0;
      norm_op <= 1'b0;
      exp_op <= 1'b0;
      bexr_op <= 1'b0;
      br_op <= 1'b0;
    end else begin
      sum_select <= {8{issue}} & next_sum_select;
      sext_select <= issue & next_arith & next_width[W40];
      eq_select <= issue & (opcode_next == OP_CMPEQ);
      lt_select <= issue & (opcode_next == OP_CMPLT);
      ltu_select <= issue & (opcode_next == OP_CMPLTU);
      and_select <= issue & (opcode_next == OP_AND);
      or_select <= issue & (opcode_next == OP_OR);
      xor_select <= issue & (opcode_next == OP_XOR);
      andn_select <= issue & (opcode_next == OP_ANDN);
      mov_select <= issue & (opcode_next == OP_MOV);
      lsh_op <= issue & (opcode_next == OP_LSH);
      ash_op <= issue & (opcode_next == OP_ASH);
      norm_op <= issue & (opcode_next == OP_NORM);
      exp_op <= issue & (opcode_next == OP_EXP);
      bexr_op <= issue & (opcode_next == OP_BEXR);
      br_op <= issue & (opcode_next == OP_BR);
    end
  end

  // Add in cycle 3
  exu_adder u_adder (
    .a          (opa),
    .b          (opb),
    .lane_start (lane_start),
    .carry_in   (invert),
    .sum        (sum),
    .lane_carry (lane_carry)
  );

  // Compare equal per group and lane
  // The compares hold B inverted, so equal bits show as ones.
  assign operand_xor = opa ^ opb;
  for (genvar group = 0; group < 8; group++) begin : g_equal
    assign group_equal[group] = &operand_xor[8*group +: 8];
  end

  // Find the lane of each group at every width
  // A compare at 40 bits fills all 64 bits, so every group looks at lane 0.
  for (genvar group = 0; group < 8; group++) begin : g_lane
    localparam int PAIR = group & 6;
    localparam int QUAD = group & 4;
    localparam int TOP16 = group | 1;
    localparam int TOP32 = group | 3;

    assign lane_equal[group] = (width[W8] & group_equal[group])
                             | (width[W16] & (&group_equal[PAIR +: 2]))
                             | (width[W32] & (&group_equal[QUAD +: 4]))
                             | (width[W40] & (&group_equal[4:0]));
    assign lane_a_sign[group] = (width[W8] & opa[8*group+7])
                              | (width[W16] & opa[8*TOP16+7])
                              | (width[W32] & opa[8*TOP32+7])
                              | (width[W40] & opa[39]);
    assign lane_b_sign[group] = (width[W8] & ~opb[8*group+7])
                              | (width[W16] & ~opb[8*TOP16+7])
                              | (width[W32] & ~opb[8*TOP32+7])
                              | (width[W40] & ~opb[39]);
    assign sign_differs[group] = lane_a_sign[group] ^ lane_b_sign[group];

    // Split the compare into terms known early and the lane carry-out
    // A - B carries out of the lane exactly when A >= B unsigned. With
    // unequal signs, A < B signed follows the sign of A.
    assign compare_early[group] = (eq_select & lane_equal[group]) | (lt_select & sign_differs[group] & lane_a_sign[group]);
    assign carry_decides[group] = (lt_select & ~sign_differs[group]) | ltu_select;
    assign compare_bit[group] = compare_early[group]
                              | (carry_decides[group] & width[W8] & ~lane_carry[group])
                              | (carry_decides[group] & width[W16] & ~lane_carry[TOP16])
                              | (carry_decides[group] & width[W32] & ~lane_carry[TOP32])
                              | (carry_decides[group] & width[W40] & ~lane_carry[4]);
  end

  // Form the logic results
  assign logic_result = ({64{and_select}} & (opa & opb))
                      | ({64{or_select}} & (opa | opb))
                      | ({64{xor_select}} & operand_xor)
                      | ({64{andn_select}} & (opa & ~opb))
                      | ({64{mov_select}} & opb);

  // Select the adder-class result
  for (genvar i = 0; i < 64; i++) begin : g_result
    localparam int GROUP = i / 8;
    if (GROUP < 5) begin : g_low
      assign add_result[i] = (sum_select[GROUP] & sum[i]) | compare_bit[GROUP] | logic_result[i];
    end else begin : g_high
      assign add_result[i] = (sum_select[GROUP] & sum[i]) | (sext_select & sum[39]) | compare_bit[GROUP] | logic_result[i];
    end
  end

  // Resolve the branch on lane 0
  assign lane0_carry = (width[W8] & lane_carry[0]) | (width[W16] & lane_carry[1]) | (width[W32] & lane_carry[3]) | (width[W40] & lane_carry[4]);
  assign lane0_less_unsigned = ~lane0_carry;
  assign lane0_less = sign_differs[0] ? lane_a_sign[0] : lane0_less_unsigned;
  assign taken = (cond[0] & lane_equal[0])
               | (cond[1] & ~lane_equal[0])
               | (cond[2] & lane0_less)
               | (cond[3] & ~lane0_less)
               | (cond[4] & lane0_less_unsigned)
               | (cond[5] & ~lane0_less_unsigned)
               | cond[6];

  // Drive the branch port registers in cycle 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      br_valid <= 1'b0;
      br_taken <= 1'b0;
      br_target <= 32'd0;
    end else begin
      br_valid <= br_op;
      br_taken <= br_op & taken;
      br_target <= {32{br_op}} & target;
    end
  end

  // Shift in cycles 3 and 4
  exu_shifter u_shifter (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (lsh_op | ash_op | norm_op),
    .value      (opa[39:0]),
    .amount     (opb[7:0]),
    .arithmetic (ash_op),
    .normalize  (norm_op),
    .field      (field)
  );

  // Detect the exponent in cycle 3
  // The count is held for cycle 4, which then only compares and selects, so
  // the exponent detector stays off the shifter-class result path.
  exu_expdet u_expdet (
    .value    (opa[39:0]),
    .exponent (exponent)
  );

  always_ff @(posedge clk) begin
    exponent_held <= exponent;
  end

  // Carry the shifter-class op into cycle 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_zero_extend <= 1'b0;
      field_sign_extend <= 1'b0;
      exp_result <= 1'b0;
      bexr_result <= 1'b0;
    end else begin
      field_zero_extend <= lsh_op;
      field_sign_extend <= ash_op | norm_op;
      exp_result <= exp_op;
      bexr_result <= bexr_op;
    end
  end

  // Select the shifter-class result in cycle 4
  assign shift_low = ({40{field_zero_extend | field_sign_extend}} & field)
                   | ({40{exp_result}} & {{32{exponent_held[7]}}, exponent_held})
                   | ({40{bexr_result}} & {{32{block_exponent[7]}}, block_exponent});
  assign shift_high = (field_sign_extend & field[39]) | (exp_result & exponent_held[7]) | (bexr_result & block_exponent[7]);
  assign shift_result = {{24{shift_high}}, shift_low};

  // Update the block exponent in cycle 4
  // A register-port write wins over EXP and BEXR in the same cycle.
  assign exponent_larger = $signed(exponent_held) > $signed(block_exponent);
  always_comb begin
    block_exponent_next = block_exponent;
    if (csr_blkexp_write) begin
      block_exponent_next = csr_blkexp_wdata;
    end else if (exp_result & exponent_larger) begin
      block_exponent_next = exponent_held;
    end else if (bexr_result) begin
      block_exponent_next = EXPONENT_FLOOR;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_exponent <= EXPONENT_FLOOR;
    end else begin
      block_exponent <= block_exponent_next;
    end
  end

endmodule

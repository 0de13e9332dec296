// MAC accumulate lane

module exu_acc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        combine,
  input  logic        clear,
  input  logic [31:0] first_sum,
  input  logic [31:0] first_carry,
  input  logic [31:0] second_sum,
  input  logic [31:0] second_carry,
  input  logic        take_set0,
  input  logic        take_set1,
  input  logic        write,
  input  logic        write_set,
  output logic        overflow,
  input  logic        read_set,
  output logic [39:0] read_value
);

  // Both products carry the offset of exu_mul16, 2 x 0x5555_0000 in all, so
  // the lane adds its negative once. The carry-save product is kept modulo
  // 2^41, which makes the accumulate exact in 41 bits and lets bit 40 show a
  // 40-bit overflow without a sign compare.
  localparam logic [40:0] PRODUCT_OFFSET = 41'h1FF_5556_0000;

  logic [40:0] first_sum_wide;
  logic [40:0] first_carry_wide;
  logic [40:0] second_sum_wide;
  logic [40:0] second_carry_wide;
  logic [40:0] pair_sum;
  logic [40:0] pair_carry;
  logic [40:0] quad_sum;
  logic [40:0] quad_carry;
  logic [40:0] product_sum_next;
  logic [40:0] product_carry_next;
  logic        product_enable;
  logic        product_clk;
  logic [40:0] product_sum;
  logic [40:0] product_carry;
  logic [39:0] accumulator_in;
  logic [40:0] addend_acc;
  logic [40:0] merged_sum;
  logic [40:0] merged_carry;
  logic [39:0] total;
  logic        carry_into_top;
  logic [3:0]  unused_carry;
  logic [40:0] result;
  logic        set0_enable;
  logic        set1_enable;
  logic        set0_clk;
  logic        set1_clk;
  logic [39:0] accumulator0;
  logic [39:0] accumulator1;

  // Widen both products
  assign first_sum_wide = {9'd0, first_sum};
  assign first_carry_wide = {9'd0, first_carry};
  assign second_sum_wide = {9'd0, second_sum};
  assign second_carry_wide = {9'd0, second_carry};

  // Compress both products and the offset to carry-save
  assign pair_sum = first_sum_wide ^ first_carry_wide ^ second_sum_wide;
  assign pair_carry = ((first_sum_wide & first_carry_wide) | (first_sum_wide & second_sum_wide) | (first_carry_wide & second_sum_wide)) << 1;
  assign quad_sum = pair_sum ^ pair_carry ^ second_carry_wide;
  assign quad_carry = ((pair_sum & pair_carry) | (pair_sum & second_carry_wide) | (pair_carry & second_carry_wide)) << 1;
  assign product_sum_next = quad_sum ^ quad_carry ^ PRODUCT_OFFSET;
  assign product_carry_next = ((quad_sum & quad_carry) | (quad_sum & PRODUCT_OFFSET) | (quad_carry & PRODUCT_OFFSET)) << 1;

  // Hold the product, or zero for ACCCLR
  assign product_enable = combine | clear;

  exu_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_enable),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= {41{combine}} & product_sum_next;
    product_carry <= {41{combine}} & product_carry_next;
  end

  // Select the accumulator, or zero for CMUL and CMULC
  assign accumulator_in = ({40{take_set0}} & accumulator0) | ({40{take_set1}} & accumulator1);
  assign addend_acc = {accumulator_in[39], accumulator_in};

  // Compress accumulator and product
  assign merged_sum = addend_acc ^ product_sum ^ product_carry;
  assign merged_carry = ((addend_acc & product_sum) | (addend_acc & product_carry) | (product_sum & product_carry)) << 1;

  // Add in one lane of 40 bits and extend to bit 40
  exu_adder #(
    .GROUPS (5)
  ) u_adder (
    .a          (merged_sum[39:0]),
    .b          (merged_carry[39:0]),
    .lane_start (4'd0),
    .carry_in   (1'b0),
    .sum        (total),
    .lane_carry ({carry_into_top, unused_carry})
  );

  assign result = {merged_sum[40] ^ merged_carry[40] ^ carry_into_top, total};

  // Flag a signed overflow of 40 bits
  // The sum is exact in 41 bits, so bit 40 differs from bit 39 only on overflow.
  assign overflow = result[40] ^ result[39];

  // Write the selected set, and both sets in reset
  assign set0_enable = (write & ~write_set) | ~rst_n;
  assign set1_enable = (write & write_set) | ~rst_n;

  exu_clock_gate u_set0_gate (
    .clk       (clk),
    .enable    (set0_enable),
    .scan_en   (scan_en),
    .gated_clk (set0_clk)
  );

  exu_clock_gate u_set1_gate (
    .clk       (clk),
    .enable    (set1_enable),
    .scan_en   (scan_en),
    .gated_clk (set1_clk)
  );

  always_ff @(posedge set0_clk) begin
    if (!rst_n) begin
      accumulator0 <= 40'd0;
    end else begin
      accumulator0 <= result[39:0];
    end
  end

  always_ff @(posedge set1_clk) begin
    if (!rst_n) begin
      accumulator1 <= 40'd0;
    end else begin
      accumulator1 <= result[39:0];
    end
  end

  // Read for write-back
  assign read_value = read_set ? accumulator1 : accumulator0;

endmodule

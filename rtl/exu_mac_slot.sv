// Complex MAC slot

module exu_mac_slot #(
  parameter int MULTIPLIERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [4:0]  opcode_next,
  input  logic        wb_next,
  input  logic        set_next,
  input  logic [63:0] opa_next,
  input  logic [63:0] opb_next,
  output logic [63:0] wb_result,
  output logic        acc_overflow,
  output logic        wb_saturated
);

  localparam logic [4:0] OP_CMUL = 5'd1;
  localparam logic [4:0] OP_CMAC = 5'd2;
  localparam logic [4:0] OP_CMULC = 5'd3;
  localparam logic [4:0] OP_CMACC = 5'd4;
  localparam logic [4:0] OP_ACCWB = 5'd5;
  localparam logic [4:0] OP_ACCCLR = 5'd6;

  // Stop elaboration on a size that is not built
  if (MULTIPLIERS != 8) begin : g_unsupported
    $error("exu_mac_slot: only MULTIPLIERS = 8 is built");
  end

  logic        next_multiply;
  logic        next_accumulate;
  logic        next_conjugate;
  logic        next_clear;
  logic        next_writeback;

  logic        operand_clk;
  logic [63:0] opa;
  logic [63:0] opb;

  logic        multiply3;
  logic        accumulate3;
  logic        conjugate3;
  logic        clear3;
  logic        writeback3;
  logic        set3;
  logic        multiply4;
  logic        accumulate4;
  logic        clear4;
  logic        writeback4;
  logic        set4;
  logic        multiply5;
  logic        accumulate5;
  logic        clear5;
  logic        writeback5;
  logic        set5;
  logic        take_set0;
  logic        take_set1;
  logic        writeback6;
  logic        set6;

  logic [7:0][31:0] product_sum;
  logic [7:0][31:0] product_carry;
  logic             product_clk;
  logic [7:0][31:0] held_sum;
  logic [7:0][31:0] held_carry;
  logic [3:0]       lane_overflow;
  logic [3:0]       lane_clipped;

  // Decode the op in cycle 2
  assign next_multiply = (opcode_next == OP_CMUL) | (opcode_next == OP_CMAC) | (opcode_next == OP_CMULC) | (opcode_next == OP_CMACC);
  assign next_accumulate = (opcode_next == OP_CMAC) | (opcode_next == OP_CMACC);
  assign next_conjugate = (opcode_next == OP_CMULC) | (opcode_next == OP_CMACC);
  assign next_clear = opcode_next == OP_ACCCLR;
  assign next_writeback = (next_multiply & wb_next) | (opcode_next == OP_ACCWB);

  // Load the operands in cycle 2
  exu_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    opa <= opa_next;
    opb <= opb_next;
  end

  // Carry the op through cycles 3 to 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply3 <= 1'b0;
      accumulate3 <= 1'b0;
      conjugate3 <= 1'b0;
      clear3 <= 1'b0;
      writeback3 <= 1'b0;
      set3 <= 1'b0;
      multiply4 <= 1'b0;
      accumulate4 <= 1'b0;
      clear4 <= 1'b0;
      writeback4 <= 1'b0;
      set4 <= 1'b0;
      multiply5 <= 1'b0;
      accumulate5 <= 1'b0;
      clear5 <= 1'b0;
      writeback5 <= 1'b0;
      set5 <= 1'b0;
      take_set0 <= 1'b0;
      take_set1 <= 1'b0;
      writeback6 <= 1'b0;
      set6 <= 1'b0;
    end else begin
      multiply3 <= issue & next_multiply;
      accumulate3 <= issue & next_accumulate;
      conjugate3 <= issue & next_conjugate;
      clear3 <= issue & next_clear;
      writeback3 <= issue & next_writeback;
      set3 <= set_next;
      multiply4 <= multiply3;
      accumulate4 <= accumulate3;
      clear4 <= clear3;
      writeback4 <= writeback3;
      set4 <= set3;
      multiply5 <= multiply4;
      accumulate5 <= accumulate4;
      clear5 <= clear4;
      writeback5 <= writeback4;
      set5 <= set4;
      take_set0 <= accumulate4 & ~set4;
      take_set1 <= accumulate4 & set4;
      writeback6 <= writeback5;
      set6 <= set5;
    end
  end

  // Multiply in cycle 3
  // Multipliers 4k to 4k+3 form x * y of pair k: a0 b0, a1 b1, a1 b0, a0 b1.
  // The conjugate moves the minus sign from a1 b1 to a0 b1.
  for (genvar m = 0; m < 8; m++) begin : g_multiplier
    localparam int PAIR = m / 4;
    localparam int ROLE = m % 4;
    localparam int X_PART = (ROLE == 1 || ROLE == 2) ? 16 : 0;
    localparam int Y_PART = (ROLE == 1 || ROLE == 3) ? 16 : 0;
    logic negate;

    if (ROLE == 1) begin : g_real_cross
      assign negate = ~conjugate3;
    end else if (ROLE == 3) begin : g_imag_cross
      assign negate = conjugate3;
    end else begin : g_plain
      assign negate = 1'b0;
    end

    exu_mul16 u_mul16 (
      .multiplicand (opa[32*PAIR+X_PART +: 16]),
      .multiplier   (opb[32*PAIR+Y_PART +: 16]),
      .negate       (negate),
      .sum          (product_sum[m]),
      .carry        (product_carry[m])
    );
  end

  // Hold the products for cycle 4
  exu_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (multiply3),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    held_sum <= product_sum;
    held_carry <= product_carry;
  end

  // Compress in cycle 4, accumulate in cycle 5, read in cycle 6
  // Lane 2k takes the real part of pair k and lane 2k+1 the imaginary part.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [39:0] value;
    logic [15:0] rounded;

    exu_acc_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .combine         (multiply4),
      .clear           (clear4),
      .first_sum       (held_sum[2*lane]),
      .first_carry     (held_carry[2*lane]),
      .second_sum      (held_sum[2*lane+1]),
      .second_carry    (held_carry[2*lane+1]),
      .take_set0       (take_set0),
      .take_set1       (take_set1),
      .write           (multiply5 | clear5),
      .write_set       (set5),
      .overflow        (lane_overflow[lane]),
      .read_set        (set6),
      .read_value      (value)
    );

    // Round and saturate in cycle 6
    exu_round_sat u_round_sat (
      .value   (value),
      .rounded (rounded),
      .clipped (lane_clipped[lane])
    );

    assign wb_result[16*lane +: 16] = rounded;
  end

  // Pulse the sticky-flag events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_overflow <= 1'b0;
      wb_saturated <= 1'b0;
    end else begin
      acc_overflow <= accumulate5 & (|lane_overflow);
      wb_saturated <= writeback6 & (|lane_clipped);
    end
  end

endmodule

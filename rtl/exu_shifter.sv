// Two-stage funnel shifter

module exu_shifter (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic [39:0] value,
  input  logic [7:0]  amount,
  input  logic        arithmetic,
  input  logic        normalize,
  output logic [39:0] field
);

  logic [8:0]  shift;
  logic [5:0]  rise_left;
  logic [5:0]  rise_left_norm;
  logic [5:0]  fall_right;
  logic        left;
  logic        far_right;
  logic        far_left;
  logic [5:0]  left_offset;
  logic [5:0]  right_offset;
  logic [5:0]  offset;
  logic        fill;
  logic [86:0] source;
  logic [2:0]  coarse_select;
  logic [3:0]  middle_select;
  logic [3:0]  fine_select;
  logic [74:0] middle;
  logic [42:0] coarse;
  logic        stage_clk;
  logic [42:0] staged;
  logic [3:0]  staged_select;

  // Form every candidate offset from the amount at once
  // A left shift by d reads the window 40 - d bits above the low end of
  // {value, zeros}, a right shift by d reads it d bits up {fill, value}, and
  // the window never moves past 40. NORM shifts the other way, so its left
  // shifts come from negative amounts. A zero amount counts as a left shift
  // for LSH and ASH, which reads the same window.
  assign shift = {amount[7], amount};
  assign rise_left = 6'd40 - shift[5:0];
  assign rise_left_norm = 6'd40 + shift[5:0];
  assign fall_right = 6'd0 - shift[5:0];
  assign left = normalize ? amount[7] : ~amount[7];
  assign far_right = normalize ? ($signed(shift) >= 9'sd40) : ($signed(shift) <= -9'sd40);
  assign far_left = normalize ? ($signed(shift) <= -9'sd40) : ($signed(shift) >= 9'sd40);

  // Pick the window offset
  assign left_offset = far_left ? 6'd0 : (normalize ? rise_left_norm : rise_left);
  assign right_offset = far_right ? 6'd40 : (normalize ? shift[5:0] : fall_right);
  assign offset = left ? left_offset : right_offset;

  // Choose the right-shift fill
  assign fill = (arithmetic & value[39]) | (normalize & ~value[39]);

  // Build the funnel source
  assign source = left ? {7'd0, value, 40'd0} : {7'd0, {40{fill}}, value};

  // Decode the offset in pairs of bits, as the 2-2-2 partial decode of "The
  // Design and Optimization of BSU in YHFT-DX", section 2.2. The offset never
  // exceeds 40, so the coarse pair takes only the values 0 to 2. Its bits
  // settle last, so the coarse step comes after the middle one.
  assign coarse_select[0] = offset[5:4] == 2'd0;
  assign coarse_select[1] = offset[5:4] == 2'd1;
  assign coarse_select[2] = offset[5:4] == 2'd2;
  for (genvar step = 0; step < 4; step++) begin : g_decode
    assign middle_select[step] = offset[3:2] == 2'(step);
    assign fine_select[step] = offset[1:0] == 2'(step);
  end

  // Shift by 0, 4, 8 or 12
  for (genvar i = 0; i < 75; i++) begin : g_middle
    assign middle[i] = (middle_select[0] & source[i]) | (middle_select[1] & source[i + 4]) | (middle_select[2] & source[i + 8]) | (middle_select[3] & source[i + 12]);
  end

  // Shift by 0, 16 or 32
  for (genvar i = 0; i < 43; i++) begin : g_coarse
    assign coarse[i] = (coarse_select[0] & middle[i]) | (coarse_select[1] & middle[i + 16]) | (coarse_select[2] & middle[i + 32]);
  end

  // Hold the first stage
  exu_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged <= coarse;
    staged_select <= fine_select;
  end

  // Shift by 0 to 3
  for (genvar i = 0; i < 40; i++) begin : g_fine
    assign field[i] = (staged_select[0] & staged[i]) | (staged_select[1] & staged[i + 1]) | (staged_select[2] & staged[i + 2]) | (staged_select[3] & staged[i + 3]);
  end

endmodule

// Write-back round and saturate

module exu_round_sat (
  input  logic [39:0] value,
  output logic [15:0] rounded,
  output logic        clipped
);

  logic        round_up;
  logic [25:0] quotient;
  logic        fits;
  logic        unused_fraction;

  // Round half up
  // The bits below the rounding bit do not matter for this mode.
  assign unused_fraction = ^value[13:0];
  assign round_up = value[14];
  assign quotient = {value[39], value[39:15]} + 26'(round_up);

  // Clip to 16 bits
  assign fits = (&quotient[25:15]) | ~(|quotient[25:15]);
  assign clipped = ~fits;
  assign rounded = fits ? quotient[15:0] : {quotient[25], {15{~quotient[25]}}};

endmodule

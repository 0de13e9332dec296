// Convergent-rounding patch of one lane

module exu_round_eco (
  input  logic [15:0] acc0_n,
  input  logic [15:0] acc1_n,
  output logic        round0_n,
  output logic        round1_n
);

  logic [15:0] acc0;
  logic [15:0] acc1;

  // Take the accumulators' low bits from the registers' inverted outputs
  assign acc0 = ~acc0_n;
  assign acc1 = ~acc1_n;

  // Round up above half, and at exactly half only to an even result. Each
  // set's decision replaces its half bit at the read multiplexer, which
  // takes the registers' inverted outputs, so it leaves here inverted.
  assign round0_n = ~(acc0[14] & ((|acc0[13:0]) | acc0[15]));
  assign round1_n = ~(acc1[14] & ((|acc1[13:0]) | acc1[15]));

endmodule

// Checks for the rule-2 filter proof

// Flag a MAC write that waits for edge 8 while an adder result to its register becomes visible
module overtake_check (
  input logic             clk,
  input logic             rst_n,
  input logic [8:7]       mac_valid_q,
  input logic [8:7]       mac_due,
  input logic [3:0]       fresh_valid,
  input logic [3:0][6:0]  fresh_register,
  input logic [8:7][6:0]  mac_stage_register_q
);

  logic reset_seen = 1'b0;
  logic late_mac;
  logic overtaken_late;
  logic adder_beside_due;

  // Check only once the reset has acted, because the power-up state is free
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  assign late_mac = rst_n & reset_seen & mac_valid_q[7] & !mac_due[7];
  assign overtaken_late = late_mac & fresh_valid[0] & (fresh_register[0] == mac_stage_register_q[7]);
  assign adder_beside_due = rst_n & reset_seen & mac_valid_q[7] & mac_due[7] & fresh_valid[0] & (fresh_register[0] == mac_stage_register_q[7]);

  // Claim the state never occurs, or claim that a reachable one never does,
  // so that the prover returns the run that reaches it
  always_comb begin
`ifdef REACH_LATE_BESIDE_ADDER
    reach_late_beside_adder: assert (!(late_mac & fresh_valid[0]));
`elsif REACH_ADDER_BESIDE_DUE
    reach_adder_beside_due: assert (!adder_beside_due);
`else
    late_mac_write_kept: assert (!overtaken_late);
`endif
  end

endmodule

// Start from a reset of the core domain and stay in the functional mode
module reset_start (
  input logic core_clk,
  input logic core_rst_n,
  input logic scan_en
);

  logic [3:0] edges = '0;

  always_ff @(posedge core_clk) begin
    if (edges != 4'd15)
      edges <= edges + 4'd1;
  end

  always_comb begin
    functional_mode: assume (!scan_en);
    if (edges < 4'd6)
      reset_first: assume (!core_rst_n);
  end

endmodule

bind exu_wsteer overtake_check u_overtake_check (.*);
bind exu reset_start u_reset_start (.*);

// Reset synchronizer

module exu_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic early_n,
  output logic rst_n_sync
);

  logic [STAGES-1:0] stage_n;

  // Both edges of the reset are taken through plain flops, because the scan
  // flops have no asynchronous reset. The stage before the last is brought
  // out so that a port can be closed one edge before the domain enters reset.
  always_ff @(posedge clk) begin
    stage_n <= {stage_n[STAGES-2:0], reset_in_n};
  end

  assign early_n = stage_n[STAGES-2];
  assign rst_n_sync = stage_n[STAGES-1];

endmodule

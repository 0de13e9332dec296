// Reset synchronizer

module exu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic first_stage_n,
  output logic rst_n_sync
);

  // Both edges of the reset are taken through two plain flops, because the
  // scan flops have no asynchronous reset. The first stage is brought out so
  // that a port can be closed one edge before the domain enters reset.
  always_ff @(posedge clk) begin
    first_stage_n <= reset_in_n;
    rst_n_sync <= first_stage_n;
  end

endmodule

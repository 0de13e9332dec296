// Cluster behind a program-rule filter

module exu (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic [95:0] op0_data,
  input  logic        op0_valid,
  input  logic [95:0] op1_data,
  input  logic        op1_valid,
  output logic        op_stall,

  input  logic        ld_valid,
  input  logic [6:0]  ld_tag,
  input  logic [63:0] ld_data,

  output logic        st_valid,
  output logic [63:0] st_data,

  output logic        br_valid,
  output logic        br_taken,
  output logic [31:0] br_target,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [4:0]      sb_code;
  logic [4:0]      mac_code;
  logic            sb_writes;
  logic            mac_writes;
  logic [2:0]      recent_valid_q;
  logic [2:0][6:0] recent_register_q;
  logic [2:0]      recent_match;
  logic            slot0_valid;

  // Decode the destinations of both slots
  assign sb_code = op0_data[95:91];
  assign mac_code = op1_data[95:91];
  assign sb_writes = (sb_code >= 5'd1) & (sb_code <= 5'd15);
  assign mac_writes = op1_valid & (((mac_code >= 5'd1) & (mac_code <= 5'd4) & op1_data[90]) | (mac_code == 5'd5));

  // Keep the MAC write-backs of the last three accepted bundles. The history
  // clears at the port's reset, so some programs that break the rule across
  // a reset pass, which is safe because a core reset drops every write in
  // flight.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      recent_valid_q <= '0;
    end else if (!op_stall) begin
      recent_valid_q <= {recent_valid_q[1:0], mac_writes};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!op_stall)
      recent_register_q <= {recent_register_q[1:0], op1_data[87:81]};
  end

  // Drop a slot-0 operation that writes such a register before the MAC latency has passed
  for (genvar age = 0; age < 3; age++) begin : g_recent
    assign recent_match[age] = recent_valid_q[age] & (recent_register_q[age] == op0_data[87:81]);
  end

  assign slot0_valid = op0_valid & !(sb_writes & (|recent_match));

  exu_core u_core (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .op0_data   (op0_data),
    .op0_valid  (slot0_valid),
    .op1_data   (op1_data),
    .op1_valid  (op1_valid),
    .op_stall   (op_stall),
    .ld_valid   (ld_valid),
    .ld_tag     (ld_tag),
    .ld_data    (ld_data),
    .st_valid   (st_valid),
    .st_data    (st_data),
    .br_valid   (br_valid),
    .br_taken   (br_taken),
    .br_target  (br_target),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule

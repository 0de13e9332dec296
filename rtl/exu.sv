// Alamosa-EXU execution cluster

module exu #(
  parameter int MULTIPLIERS = 8
) (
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

  // Read ports in order: s0, s1, m0, m1, st
  localparam int PORT_S1 = 1;
  localparam int PORT_M0 = 2;
  localparam int PORT_M1 = 3;
  localparam int PORT_ST = 4;

  logic             core_early_n;
  logic             core_rst_n_sync;
  logic             cfg_rst_n_sync;
  logic             handshake_rst_n_sync;

  logic             load_backlog;
  logic [4:0]       read_enable;
  logic [4:0][6:0]  read_register;
  logic [4:0][63:0] macro_data;
  logic [4:0][63:0] operand;

  logic             sb_issue;
  logic [4:0]       sb_opcode;
  logic [1:0]       sb_width;
  logic [2:0]       sb_cond;
  logic [31:0]      sb_target;
  logic             sb_immediate_select;
  logic [63:0]      sb_immediate;
  logic             sb_write;
  logic [6:0]       sb_register;
  logic             sb_shifter;
  logic [1:0]       sb_delay;
  logic             store_valid;

  logic             mac_issue;
  logic [4:0]       mac_opcode;
  logic             mac_wb;
  logic             mac_set;
  logic             mac_write;
  logic [6:0]       mac_register;
  logic             mac_delay;

  logic             bundle_event;
  logic             macop_event;
  logic             stall_event;

  logic [1:0]       write_enable;
  logic [1:0][5:0]  write_index;
  logic [1:0][63:0] write_data;

  logic             shift_next_valid;
  logic [6:0]       shift_next_register;
  logic             wb_next_valid;
  logic [6:0]       wb_next_register;
  logic [37:0]       pending_next_valid;
  logic [37:0][6:0]  pending_next_register;
  logic [37:0][63:0] pending_data;
  logic [1:0]       lastwrite_next_valid;
  logic [1:0][5:0]  lastwrite_next_index;
  logic [1:0][63:0] lastwrite_data;
  logic             load_valid;
  logic [6:0]       load_register;
  logic [63:0]      load_data;

  logic [63:0]      add_result;
  logic [63:0]      shift_result;
  logic [63:0]      wb_result;
  logic [7:0]       block_exponent;
  logic             csr_blkexp_write;
  logic [7:0]       csr_blkexp_wdata;
  logic             acc_overflow;
  logic             wb_saturated;

  // Synchronize each reset in its own domain, and the register port's reset
  // also into core_clk for the core side of the handshake. The core reset
  // takes a third stage, so that the stall can rise from the synchronized
  // second stage one edge before the domain enters reset.
  exu_reset_sync #(
    .STAGES (3)
  ) u_core_reset_sync (
    .clk        (core_clk),
    .reset_in_n (core_rst_n),
    .early_n    (core_early_n),
    .rst_n_sync (core_rst_n_sync)
  );

  exu_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .reset_in_n (cfg_rst_n),
    .early_n    (),
    .rst_n_sync (cfg_rst_n_sync)
  );

  exu_reset_sync u_handshake_reset_sync (
    .clk        (core_clk),
    .reset_in_n (cfg_rst_n),
    .early_n    (),
    .rst_n_sync (handshake_rst_n_sync)
  );

  // Take bundles, decode them and place their writes
  exu_intake u_intake (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .reset_early_n       (core_early_n),
    .scan_en             (scan_en),
    .op0_data            (op0_data),
    .op0_valid           (op0_valid),
    .op1_data            (op1_data),
    .op1_valid           (op1_valid),
    .op_stall            (op_stall),
    .load_backlog        (load_backlog),
    .read_enable         (read_enable),
    .read_register       (read_register),
    .sb_issue            (sb_issue),
    .sb_opcode           (sb_opcode),
    .sb_width            (sb_width),
    .sb_cond             (sb_cond),
    .sb_target           (sb_target),
    .sb_immediate_select (sb_immediate_select),
    .sb_immediate        (sb_immediate),
    .sb_write            (sb_write),
    .sb_register         (sb_register),
    .sb_shifter          (sb_shifter),
    .sb_delay            (sb_delay),
    .store_valid         (store_valid),
    .mac_issue           (mac_issue),
    .mac_opcode          (mac_opcode),
    .mac_wb              (mac_wb),
    .mac_set             (mac_set),
    .mac_write           (mac_write),
    .mac_register        (mac_register),
    .mac_delay           (mac_delay),
    .bundle_event        (bundle_event),
    .macop_event         (macop_event),
    .stall_event         (stall_event)
  );

  // Read the register file
  exu_regfile u_regfile (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_register (read_register),
    .read_data     (macro_data),
    .write_enable  (write_enable),
    .write_index   (write_index),
    .write_data    (write_data)
  );

  // Steer pipeline writes and load returns onto the bank ports
  exu_wsteer u_wsteer (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n_sync),
    .scan_en               (scan_en),
    .ld_valid              (ld_valid),
    .ld_tag                (ld_tag),
    .ld_data               (ld_data),
    .sb_write              (sb_write),
    .sb_register           (sb_register),
    .sb_shifter            (sb_shifter),
    .sb_delay              (sb_delay),
    .mac_write             (mac_write),
    .mac_register          (mac_register),
    .mac_delay             (mac_delay),
    .add_result            (add_result),
    .shift_result          (shift_result),
    .wb_result             (wb_result),
    .write_enable          (write_enable),
    .write_index           (write_index),
    .write_data            (write_data),
    .shift_next_valid      (shift_next_valid),
    .shift_next_register   (shift_next_register),
    .wb_next_valid         (wb_next_valid),
    .wb_next_register      (wb_next_register),
    .pending_next_valid    (pending_next_valid),
    .pending_next_register (pending_next_register),
    .pending_data          (pending_data),
    .lastwrite_next_valid  (lastwrite_next_valid),
    .lastwrite_next_index  (lastwrite_next_index),
    .lastwrite_data        (lastwrite_data),
    .load_valid            (load_valid),
    .load_register         (load_register),
    .load_data             (load_data),
    .load_backlog          (load_backlog)
  );

  // Select the operands of every read port
  for (genvar port = 0; port < 5; port++) begin : g_bypass
    exu_bypass u_bypass (
      .clk                   (core_clk),
      .read_enable           (read_enable[port]),
      .read_register         (read_register[port]),
      .add_next_valid        (sb_write & !sb_shifter),
      .add_next_register     (sb_register),
      .shift_next_valid      (shift_next_valid),
      .shift_next_register   (shift_next_register),
      .wb_next_valid         (wb_next_valid),
      .wb_next_register      (wb_next_register),
      .pending_next_valid    (pending_next_valid),
      .pending_next_register (pending_next_register),
      .pending_data          (pending_data),
      .lastwrite_next_valid  (lastwrite_next_valid),
      .lastwrite_next_index  (lastwrite_next_index),
      .lastwrite_data        (lastwrite_data),
      .load_valid            (load_valid),
      .load_register         (load_register),
      .load_data             (load_data),
      .immediate_select      ((port == PORT_S1) & sb_immediate_select),
      .immediate             (sb_immediate),
      .add_result            (add_result),
      .shift_result          (shift_result),
      .wb_result             (wb_result),
      .macro_data            (macro_data[port]),
      .operand               (operand[port])
    );
  end

  // Shift/branch slot
  exu_sb_slot u_sb_slot (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .issue            (sb_issue),
    .opcode_next      (sb_opcode),
    .width_next       (sb_width),
    .cond_next        (sb_cond),
    .target_next      (sb_target),
    .opa_next         (operand[0]),
    .opb_next         (operand[PORT_S1]),
    .add_result       (add_result),
    .shift_result     (shift_result),
    .br_valid         (br_valid),
    .br_taken         (br_taken),
    .br_target        (br_target),
    .block_exponent   (block_exponent),
    .csr_blkexp_write (csr_blkexp_write),
    .csr_blkexp_wdata (csr_blkexp_wdata)
  );

  // MAC slot
  exu_mac_slot #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_mac_slot (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .issue        (mac_issue),
    .opcode_next  (mac_opcode),
    .wb_next      (mac_wb),
    .set_next     (mac_set),
    .opa_next     (operand[PORT_M0]),
    .opb_next     (operand[PORT_M1]),
    .wb_result    (wb_result),
    .acc_overflow (acc_overflow),
    .wb_saturated (wb_saturated)
  );

  // Drive the store port from its own registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      st_valid <= 1'b0;
      st_data <= '0;
    end else begin
      st_valid <= store_valid;
      st_data <= operand[PORT_ST] & {64{store_valid}};
    end
  end

  // Register port and control registers
  exu_regport u_regport (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n_sync),
    .handshake_rst_n  (handshake_rst_n_sync),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n_sync),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .bundle_event     (bundle_event),
    .macop_event      (macop_event),
    .stall_event      (stall_event),
    .acc_overflow     (acc_overflow),
    .wb_saturated     (wb_saturated),
    .block_exponent   (block_exponent),
    .csr_blkexp_write (csr_blkexp_write),
    .csr_blkexp_wdata (csr_blkexp_wdata)
  );

  // Leave the scan outputs low, the chains are stitched in the layout
  assign scan_out = '0;

endmodule

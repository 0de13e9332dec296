// Bundle intake and write-port reservation

module exu_intake (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            reset_early_n,
  input  logic            scan_en,

  // Bundle ports
  input  logic [95:0]     op0_data,
  input  logic            op0_valid,
  input  logic [95:0]     op1_data,
  input  logic            op1_valid,
  output logic            op_stall,

  // Load queues at or above their threshold
  input  logic            load_backlog,

  // Cycle 1 register reads (s0, s1, m0, m1, st)
  output logic [4:0]      read_enable,
  output logic [4:0][6:0] read_register,

  // Cycle 2 shift/branch operation
  output logic            sb_issue,
  output logic [4:0]      sb_opcode,
  output logic [1:0]      sb_width,
  output logic [2:0]      sb_cond,
  output logic [31:0]     sb_target,
  output logic            sb_immediate_select,
  output logic [63:0]     sb_immediate,
  output logic            sb_write,
  output logic [6:0]      sb_register,
  output logic            sb_shifter,
  output logic [1:0]      sb_delay,
  output logic            store_valid,

  // Cycle 2 MAC operation
  output logic            mac_issue,
  output logic [4:0]      mac_opcode,
  output logic            mac_wb,
  output logic            mac_set,
  output logic            mac_write,
  output logic [6:0]      mac_register,
  output logic            mac_delay,

  // Counter events
  output logic            bundle_event,
  output logic            macop_event,
  output logic            stall_event
);

  logic [95:56]     op0_data_q;
  logic [31:0]      op0_imm_q;
  logic             op0_valid_q;
  logic [95:89]     op1_data_q;
  logic [87:67]     op1_register_q;
  logic             op1_valid_q;
  logic             stall_q;
  logic             reset_stall_q;

  logic [4:0]       sb_code;
  logic             sb_adder;
  logic             sb_shift_class;
  logic             sb_branch;
  logic             sb_use_imm;
  logic             sb_reads_a;
  logic             sb_reads_b;
  logic             sb_issue_decode;
  logic             sb_write_decode;
  logic             sb_immediate_decode;
  logic             store_decode;

  logic [4:0]       mac_code;
  logic             mac_multiply;
  logic             mac_issue_decode;
  logic             mac_write_decode;

  logic [1:0][6:4]  reserve_q;
  logic [1:0][9:4]  occupied;
  logic [1:0][9:4]  sb_choice;
  logic [1:0][9:4]  after_sb;
  logic [1:0][9:4]  mac_choice;
  logic [1:0][9:4]  after_bundle;
  logic [1:0][9:4]  incoming_sb;
  logic [1:0][9:4]  after_incoming_sb;
  logic [1:0][9:4]  incoming_mac;
  logic [1:0][9:4]  after_incoming;
  logic [1:0][9:4]  following_sb;
  logic [1:0][9:4]  after_following_sb;
  logic [1:0][9:4]  following_mac;
  logic [1:0]       bank_full;
  logic [9:4]       sb_pick;
  logic [9:4]       mac_pick;
  logic             stall_next;

  logic             sb_clock;
  logic             mac_clock;

  // Choose the earliest free edge of a window
  function automatic logic [9:4] earliest_free(input logic [9:4] busy, input int low, input int high);
    earliest_free = '0;
    for (int edge_index = high; edge_index >= low; edge_index--) begin
      if (!busy[edge_index])
        earliest_free = 6'(1) << (edge_index - 4);
    end
  endfunction

  // Capture a bundle at an edge where the stall is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op0_valid_q <= 1'b0;
      op1_valid_q <= 1'b0;
    end else begin
      op0_valid_q <= op0_valid & !stall_q;
      op1_valid_q <= op1_valid & !stall_q;
    end
  end

  // Keep the fields that carry meaning, the reserved bits are dropped
  always_ff @(posedge clk) begin
    if (!stall_q) begin
      op0_data_q <= op0_data[95:56];
      op0_imm_q <= op0_data[31:0];
      op1_data_q <= op1_data[95:89];
      op1_register_q <= op1_data[87:67];
    end
  end

  // Decode the shift/branch slot
  assign sb_code = op0_data_q[95:91];
  assign sb_use_imm = op0_data_q[88];
  assign sb_adder = (sb_code >= 5'd1) & (sb_code <= 5'd10);
  assign sb_shift_class = (sb_code >= 5'd11) & (sb_code <= 5'd15);
  assign sb_branch = sb_code == 5'd16;
  assign sb_issue_decode = op0_valid_q & (sb_adder | sb_shift_class | sb_branch);
  assign sb_write_decode = op0_valid_q & (sb_adder | sb_shift_class);

  // MOV reads no operand A, EXP no operand B, BEXR neither
  assign sb_reads_a = op0_valid_q & ((sb_adder & (sb_code != 5'd10)) | (sb_shift_class & (sb_code != 5'd15)) | sb_branch);
  assign sb_reads_b = op0_valid_q & (((sb_code >= 5'd1) & (sb_code <= 5'd13) & !sb_use_imm) | sb_branch);
  assign sb_immediate_decode = op0_valid_q & (sb_code >= 5'd1) & (sb_code <= 5'd13) & sb_use_imm;
  assign store_decode = op0_valid_q & op0_data_q[59];

  // Decode the MAC slot
  assign mac_code = op1_data_q[95:91];
  assign mac_multiply = (mac_code >= 5'd1) & (mac_code <= 5'd4);
  assign mac_issue_decode = op1_valid_q & (mac_code >= 5'd1) & (mac_code <= 5'd6);
  assign mac_write_decode = op1_valid_q & ((mac_multiply & op1_data_q[90]) | (mac_code == 5'd5));

  // Drive the read addresses for the macros and the bypass
  assign read_enable[0] = sb_reads_a;
  assign read_enable[1] = sb_reads_b;
  assign read_enable[2] = op1_valid_q & mac_multiply;
  assign read_enable[3] = op1_valid_q & mac_multiply;
  assign read_enable[4] = store_decode;
  assign read_register[0] = op0_data_q[80:74];
  assign read_register[1] = op0_data_q[73:67];
  assign read_register[2] = op1_register_q[80:74];
  assign read_register[3] = op1_register_q[73:67];
  assign read_register[4] = op0_data_q[66:60];

  // Place this bundle's writes and check room for the next two bundles.
  // Bit d of a vector stands for the d-th edge after the one that ends this
  // cycle. A MAC write never needs the third edge of its window, because the
  // second can only be taken by the previous bundle's MAC write at its own
  // third edge. The MAC windows are therefore two edges wide, which places
  // every write and decides every stall exactly as the three-edge rule does.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign occupied[bank] = {3'b000, reserve_q[bank]};

    // Assign the shift/branch write first, then the MAC write
    assign sb_choice[bank] = (sb_write_decode & (op0_data_q[81] == 1'(bank))) ? earliest_free(occupied[bank], 4, 6) : '0;
    assign after_sb[bank] = occupied[bank] | sb_choice[bank];
    assign mac_choice[bank] = (mac_write_decode & (op1_register_q[81] == 1'(bank))) ? earliest_free(after_sb[bank], 6, 7) : '0;
    assign after_bundle[bank] = after_sb[bank] | mac_choice[bank];

    // Place a worst-case bundle for the edge ending this cycle, unless refused
    assign incoming_sb[bank] = stall_q ? '0 : earliest_free(after_bundle[bank], 5, 7);
    assign after_incoming_sb[bank] = after_bundle[bank] | incoming_sb[bank];
    assign incoming_mac[bank] = stall_q ? '0 : earliest_free(after_incoming_sb[bank], 7, 8);
    assign after_incoming[bank] = after_incoming_sb[bank] | incoming_mac[bank];

    // Place a worst-case bundle for the edge that this stall decides
    assign following_sb[bank] = earliest_free(after_incoming[bank], 6, 8);
    assign after_following_sb[bank] = after_incoming[bank] | following_sb[bank];
    assign following_mac[bank] = earliest_free(after_following_sb[bank], 8, 9);

    assign bank_full[bank] = (!stall_q & ((incoming_sb[bank] == '0) | (incoming_mac[bank] == '0))) | (following_sb[bank] == '0) | (following_mac[bank] == '0);
  end

  // Shift the reservations by one edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_q <= '0;
    end else begin
      reserve_q[0] <= after_bundle[0][7:5];
      reserve_q[1] <= after_bundle[1][7:5];
    end
  end

  // Raise the stall from the early reset stage, a full bank or a long load queue
  assign stall_next = !reset_early_n | (|bank_full) | load_backlog;

  // Keep a second copy of the stall for the logic inside, so that the port
  // flop drives only its pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_stall <= 1'b1;
      stall_q <= 1'b1;
      reset_stall_q <= 1'b1;
    end else begin
      op_stall <= stall_next;
      stall_q <= stall_next;
      reset_stall_q <= !reset_early_n;
    end
  end

  // Encode the chosen edges as delays past the first edge of each window
  assign sb_pick = sb_choice[0] | sb_choice[1];
  assign mac_pick = mac_choice[0] | mac_choice[1];

  // Register the cycle 2 control, gated per slot
  exu_clock_gate u_sb_gate (
    .clk       (clk),
    .enable    (op0_valid_q),
    .scan_en   (scan_en),
    .gated_clk (sb_clock)
  );

  exu_clock_gate u_mac_gate (
    .clk       (clk),
    .enable    (op1_valid_q),
    .scan_en   (scan_en),
    .gated_clk (mac_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_issue <= 1'b0;
      sb_write <= 1'b0;
      sb_immediate_select <= 1'b0;
      store_valid <= 1'b0;
      mac_issue <= 1'b0;
      mac_write <= 1'b0;
    end else begin
      sb_issue <= sb_issue_decode;
      sb_write <= sb_write_decode;
      sb_immediate_select <= sb_immediate_decode;
      store_valid <= store_decode;
      mac_issue <= mac_issue_decode;
      mac_write <= mac_write_decode;
    end
  end

  always_ff @(posedge sb_clock) begin
    sb_opcode <= sb_code;
    sb_width <= op0_data_q[90:89];
    sb_cond <= op0_data_q[58:56];
    sb_target <= op0_imm_q;
    sb_register <= op0_data_q[87:81];
    sb_shifter <= sb_shift_class;
    sb_delay <= {sb_pick[6], sb_pick[5]};
  end

  always_ff @(posedge mac_clock) begin
    mac_opcode <= mac_code;
    mac_wb <= op1_data_q[90];
    mac_set <= op1_data_q[89];
    mac_register <= op1_register_q[87:81];
    mac_delay <= mac_pick[7];
  end

  assign sb_immediate = {{32{sb_target[31]}}, sb_target};

  // Count bundles and MAC operations from the op registers
  assign bundle_event = op0_valid_q | op1_valid_q;
  assign macop_event = op1_valid_q & mac_multiply;

  // Leave out the stalls that only hold the ports through a reset
  assign stall_event = stall_q & !reset_stall_q;

  // Every accepted write finds a free edge in its window
  sb_write_edge_found: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !sb_write_decode || (sb_pick != '0));
  mac_write_edge_found: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !mac_write_decode || (mac_pick != '0));

endmodule

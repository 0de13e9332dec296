// Known outputs of exu after reset
`timescale 1ns/1ps

module x_after_reset_tb;

  localparam realtime CORE_PERIOD = 1.01725;
  localparam realtime CFG_PERIOD = 20.0;
  localparam int IDLE_CYCLES = 24;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [95:0] op0_data = '0;
  logic        op0_valid = 1'b0;
  logic [95:0] op1_data = '0;
  logic        op1_valid = 1'b0;
  logic        op_stall;
  logic        ld_valid = 1'b0;
  logic [6:0]  ld_tag = '0;
  logic [63:0] ld_data = '0;
  logic        st_valid;
  logic [63:0] st_data;
  logic        br_valid;
  logic        br_taken;
  logic [31:0] br_target;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  exu dut (.*);

  // Clocks, cfg_clk out of phase with core_clk
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #3.3;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // Count unknown samples of each output at the falling edge of its clock
  bit watching = 1'b0;
  int branches = 0;
  int stores = 0;
  int samples [string];
  int unknown [string];

  function automatic void sample(string name, bit is_unknown);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
    end
    samples[name]++;
    if (is_unknown && unknown[name]++ == 0)
      $display("x-check: %s first unknown at %0.3f ns", name, $realtime);
  endfunction

  always @(negedge core_clk) begin
    if (watching) begin
      sample("op_stall", $isunknown(op_stall));
      sample("st_valid", $isunknown(st_valid));
      sample("br_valid", $isunknown(br_valid));
      sample("br_taken", $isunknown(br_taken));
      sample("st_data", $isunknown(st_data));
      sample("br_target", $isunknown(br_target));
      branches += br_valid === 1'b1;
      stores += st_valid === 1'b1;
    end
  end

  always @(negedge cfg_clk) begin
    if (watching) begin
      sample("cfg_ack", $isunknown(cfg_ack));
      sample("cfg_rdata", $isunknown(cfg_rdata));
    end
  end

  // Slot 0 operation
  function automatic logic [95:0] sb_op(logic [4:0] opcode, logic [6:0] rd, logic [6:0] ra, logic [6:0] rb,
                                        logic [6:0] rs, logic st_en, logic [2:0] cond, logic [31:0] imm);
    logic [95:0] op;
    op = '0;
    op[95:91] = opcode;
    op[90:89] = 2'd3;
    op[87:81] = rd;
    op[80:74] = ra;
    op[73:67] = rb;
    op[66:60] = rs;
    op[59] = st_en;
    op[58:56] = cond;
    op[31:0] = imm;
    return op;
  endfunction

  // Present a bundle until op_stall lets an edge take it
  task automatic issue(logic [95:0] slot0, logic [95:0] slot1);
    @(negedge core_clk);
    op0_data = slot0;
    op0_valid = 1'b1;
    op1_data = slot1;
    op1_valid = slot1 != '0;
    while (op_stall !== 1'b0)
      @(negedge core_clk);
    @(negedge core_clk);
    op0_valid = 1'b0;
    op1_valid = 1'b0;
  endtask

  task automatic load(logic [6:0] register, logic [63:0] value);
    @(negedge core_clk);
    ld_valid = 1'b1;
    ld_tag = register;
    ld_data = value;
    @(negedge core_clk);
    ld_valid = 1'b0;
  endtask

  // One register-port handshake
  task automatic cfg_access(logic write, logic [7:0] address, logic [31:0] value);
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = value;
    cfg_req = 1'b1;
    wait (cfg_ack === 1'b1);
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    wait (cfg_ack === 1'b0);
    $display("x-check: register port %s at %02h done at %0.3f ns", write ? "write" : "read", address, $realtime);
  endtask

  initial begin
    #(50 * CFG_PERIOD);
    $display("x-check: FAIL, time-out at %0.3f ns", $realtime);
    $fatal(1);
  end

  // See that the outputs start unknown, as they must in four states
  int unknown_at_start = 0;
  initial begin
    @(negedge core_clk);
    unknown_at_start = $isunknown(op_stall) + $isunknown(st_valid) + $isunknown(br_valid) + $isunknown(br_taken);
    $display("x-check: %0d of 4 core_clk control outputs unknown before reset acts", unknown_at_start);
  end

  initial begin
    // Hold both resets, then release them apart and off the clock edges
    $display("x-check: both resets asserted");
    #(3 * CFG_PERIOD + 1.7);
    core_rst_n = 1'b1;
    #7.3;
    cfg_rst_n = 1'b1;
    $display("x-check: both resets released at %0.3f ns", $realtime);
    repeat (2) @(posedge cfg_clk);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    watching = 1'b1;
    $display("x-check: sampling from %0.3f ns", $realtime);

    // Idle, then the register port
    repeat (IDLE_CYCLES) @(posedge core_clk);
    cfg_access(1'b0, 8'h00, '0);
    cfg_access(1'b1, 8'h04, 32'h1);

    // Loads, a branch with a store, and an add
    load(7'd2, 64'd5);
    load(7'd3, 64'd9);
    repeat (4) @(posedge core_clk);
    issue(sb_op(5'd16, 7'd0, 7'd2, 7'd3, 7'd3, 1'b1, 3'd2, 32'h1234), '0);
    issue(sb_op(5'd1, 7'd4, 7'd2, 7'd3, 7'd0, 1'b0, 3'd0, 32'h0), '0);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    cfg_access(1'b0, 8'h10, '0);
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Report each output
    watching = 1'b0;
    foreach (samples[name]) begin
      $display("x-check: %s output %s, %0d of %0d samples unknown",
               name inside {"st_data", "br_target", "cfg_rdata"} ? "data" : "control", name,
               unknown[name], samples[name]);
    end
    $display("x-check: %0d branch and %0d store cycles seen", branches, stores);
    if (unknown_at_start == 0 || branches == 0 || stores == 0 || unknown["op_stall"] + unknown["st_valid"] + unknown["br_valid"] + unknown["br_taken"] +
        unknown["cfg_ack"] != 0) begin
      $display("X CHECK FAIL");
      $fatal(1);
    end
    $display("X CHECK PASS");
    $finish;
  end

endmodule

// Scan shift through every chain of exu
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 64;
  localparam realtime HALF_PERIOD = 5.0;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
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
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  exu dut (.*);

  // Both clocks at 10 ns in scan shift
  always #(HALF_PERIOD) core_clk = ~core_clk;
  always #(HALF_PERIOD) cfg_clk = ~cfg_clk;

  // Alternating bits, then a walking one in zeros and a walking zero in ones
  logic [PATTERN_BITS-1:0] pattern;
  int length [CHAINS];
  int errors [CHAINS];
  int longest;

  function automatic logic pattern_bit(int step);
    return (step >= 0 && step < PATTERN_BITS) ? pattern[step] : 1'b0;
  endfunction

  initial begin
    for (int step = 0; step < PATTERN_BITS; step++) begin
      if (step < 16)
        pattern[step] = step[0];
      else if (step < 40)
        pattern[step] = (step == 27);
      else
        pattern[step] = (step != 51);
    end

    // Take the chain lengths from the plusargs
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan shift: FAIL, no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
      $display("scan shift: chain %0d, %0d flops", chain, length[chain]);
    end

    // Present each bit ahead of its rising edge, and compare what has come
    // out at the falling edge after it. Every flop passes its scan input on
    // from QN, so a chain of odd length inverts.
    #1;
    for (int edge_count = 1; edge_count <= longest + PATTERN_BITS; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(edge_count - 1);
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int step;
        logic expected;
        step = edge_count - length[chain];
        expected = pattern_bit(step) ^ logic'(length[chain] % 2);
        if (step >= 0 && step < PATTERN_BITS && scan_out[chain] !== expected) begin
          if (errors[chain] < 4)
            $display("scan shift: chain %0d after %0d edges gives %b, expected %b",
                     chain, edge_count, scan_out[chain], expected);
          errors[chain]++;
        end
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0)
        $display("scan shift: chain %0d passed, %0d bits back after %0d edges", chain, PATTERN_BITS, length[chain]);
      else
        $display("scan shift: chain %0d FAILED, %0d of %0d bits wrong", chain, errors[chain], PATTERN_BITS);
    end
    if (errors.sum() != 0) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule

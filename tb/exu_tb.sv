// Alamosa-EXU testbench

`timescale 1ns/1ps

module exu_tb;
  import exu_model_pkg::*;

  // Run options
  real   core_period;
  real   drive_delay;
  real   cfg_phase;
  string test_name;
  int    seed;
  bit    trace_on;
  real   watchdog_ns;

  // Ports
  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [95:0] op0_data;
  logic        op0_valid;
  logic [95:0] op1_data;
  logic        op1_valid;
  logic        ld_valid;
  logic [6:0]  ld_tag;
  logic [63:0] ld_data;
  logic        cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire         op_stall;
  wire         st_valid;
  wire  [63:0] st_data;
  wire         br_valid;
  wire         br_taken;
  wire  [31:0] br_target;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [7:0]  scan_out;

  exu dut (
    .core_clk  (core_clk),
    .cfg_clk   (cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n (cfg_rst_n),
    .op0_data  (op0_data),
    .op0_valid (op0_valid),
    .op1_data  (op1_data),
    .op1_valid (op1_valid),
    .ld_valid  (ld_valid),
    .ld_tag    (ld_tag),
    .ld_data   (ld_data),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .op_stall  (op_stall),
    .st_valid  (st_valid),
    .st_data   (st_data),
    .br_valid  (br_valid),
    .br_taken  (br_taken),
    .br_target (br_target),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_out  (scan_out)
  );

  // One entry of the bundle program, with an optional load at its edge
  typedef struct {
    bit        v0;
    bit [95:0] d0;
    bit        v1;
    bit [95:0] d1;
    bit        ld;
    bit [6:0]  tag;
    bit [63:0] data;
    bit        mark;
    bit        anchor;
  } step_t;

  typedef struct {
    bit [6:0]  tag;
    bit [63:0] data;
  } load_t;

  // Load sent a fixed number of edges after the anchor bundle is accepted
  typedef struct {
    int        offset;
    bit [6:0]  tag;
    bit [63:0] data;
  } timed_load_t;

  // One write-back lane of the tie run: its accumulator is whole * 2^15 + fraction
  typedef struct {
    int whole;
    int fraction;
    int rounded;
    bit clipped;
  } tie_case_t;

  // Write-back word of one tie group, checked when its store comes out
  typedef struct {
    int        group;
    bit [63:0] data;
  } tie_word_t;

  // Bench state
  exu_model   model;
  exu_rules   rules;
  exu_random  rng;
  step_t      prog[$];
  load_t      loads[$];
  timed_load_t timed_loads[$];
  tie_word_t  tie_words[$];
  int         recent_tags[$];
  int         anchor_edge = -1;
  step_t      driven;
  bit         driven_from_prog;
  bit         driven_load;
  int         cyc = 0;
  int         ccyc = 0;
  int         errors = 0;
  int         stores_checked = 0;
  int         branches_checked = 0;

  // Stimulus modes
  bit         junk_on = 1'b0;
  bit         gen_random = 1'b0;
  bit         exact_stall = 1'b1;
  int         rand_load_pct = 0;
  int         rand_hot_pct = 25;
  int         rand_even_pct = 50;
  int         rand_wb_pct = 40;
  int         rand_load_bank = -1;
  int         rand_mac_pct = 80;
  int         rand_sb_pct = 85;
  bit         rand_exponent = 1'b1;
  int         rand_top = 127;
  bit         known[128];

  // Statistics from acceptance
  longint     accepted_total = 0;
  longint     mul_total = 0;
  longint     sb_total = 0;
  longint     stall_total = 0;
  int         stall_run = 0;

  // Counters at marked bundles, for measured windows
  int         mark_cycle[$];
  longint     mark_mul[$];
  longint     mark_sb[$];
  longint     mark_stall[$];

  // Reset bookkeeping
  int         core_fall_edge = 1;
  int         core_rise_edge = 1 << 30;
  int         cfg_fall_edge = 1;
  int         cfg_rise_edge = 1 << 30;
  int         cfg_resets = 0;
  int         cfg_idle_since = 0;
  bit         cfg_busy = 1'b0;
  bit         cfg_busy_write = 1'b0;
  int         csr_applied = 0;
  int         csr_reads_checked = 0;
  int         cfg_accessors = 0;
  int         cfg_rdata_seen = 0;
  bit         cut_read_id = 1'b0;

  // Load-queue depths are known only while every load lands
  bit         queue_depth_valid = 1'b1;

  // Previous trace line
  string      trace_last = "";

  // Report one mismatch
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cyc, message);
    if (errors == 40)
      $display("ERROR further mismatches are counted only");
  endfunction

  // Hold the bench's resets to the specification's width: each reset input
  // must be sampled low by at least three edges of its own clock, so that
  // the cfg_clk side of the handshake is reset before the core side leaves
  // its reset, whatever state the flops powered up in.
  localparam int RESET_MIN_EDGES = 3;
  int core_reset_low_edges = 0;
  int cfg_reset_low_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0)
      core_reset_low_edges++;
    else if (core_reset_low_edges > 0) begin
      if (core_reset_low_edges < RESET_MIN_EDGES)
        fail($sformatf("core_rst_n was low at only %0d core_clk edges", core_reset_low_edges));
      core_reset_low_edges = 0;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0)
      cfg_reset_low_edges++;
    else if (cfg_reset_low_edges > 0) begin
      if (cfg_reset_low_edges < RESET_MIN_EDGES)
        fail($sformatf("cfg_rst_n was low at only %0d cfg_clk edges", cfg_reset_low_edges));
      cfg_reset_low_edges = 0;
    end
  end

  // Clocks, started once the run options are known
  task automatic run_clocks();
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(cfg_phase);
        forever #10.0 cfg_clk = ~cfg_clk;
      end
      begin
        #(watchdog_ns);
        $display("ERROR watchdog expired at %0t in test %s", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
  endtask

  // Stimulus programs and directed tests
  class exu_tests;

    // Bundle encoders
    function bit [95:0] sb_reg(int op, int width, int rd, int ra, int rb);
      return enc_sb(op, width, 1'b0, rd, ra, rb, 0, 1'b0, 0, 32'd0);
    endfunction

    function bit [95:0] sb_imm_op(int op, int width, int rd, int ra, bit [31:0] imm);
      return enc_sb(op, width, 1'b1, rd, ra, 0, 0, 1'b0, 0, imm);
    endfunction

    function bit [95:0] sb_branch(int cond, int width, int ra, int rb, bit [31:0] target);
      return enc_sb(SB_BR, width, 1'b0, 0, ra, rb, 0, 1'b0, cond, target);
    endfunction

    function bit [95:0] with_store(bit [95:0] d, int rs);
      bit [95:0] r;
      r = d;
      r[66:60] = 7'(rs);
      r[59] = 1'b1;
      return r;
    endfunction

    function bit [95:0] store_only(int rs);
      return with_store(96'd0, rs);
    endfunction

    function bit [95:0] mac(int op, bit wb, bit set, int rd, int ra, int rb);
      return enc_mac(op, wb, set, rd, ra, rb);
    endfunction

    // Program building
    function void push(bit v0, bit [95:0] d0, bit v1, bit [95:0] d1);
      step_t s;
      s = '{default: '0};
      s.v0 = v0;
      s.d0 = d0;
      s.v1 = v1;
      s.d1 = d1;
      prog.push_back(s);
    endfunction

    function void push_load(bit v0, bit [95:0] d0, bit v1, bit [95:0] d1, int tag, bit [63:0] data);
      step_t s;
      s = '{default: '0};
      s.v0 = v0;
      s.d0 = d0;
      s.v1 = v1;
      s.d1 = d1;
      s.ld = 1'b1;
      s.tag = 7'(tag);
      s.data = data;
      prog.push_back(s);
      known[tag] = 1'b1;
    endfunction

    function void push_empty(int count);
      for (int i = 0; i < count; i++)
        push(1'b0, '0, 1'b0, '0);
    endfunction

    function void queue_load(int tag, bit [63:0] data);
      load_t l;
      l.tag = 7'(tag);
      l.data = data;
      loads.push_back(l);
      known[tag] = 1'b1;
    endfunction

    // Wait until the program and loads have gone out, then some bundles more
    task wait_idle(int bundles);
      int target;
      while (prog.size() != 0 || loads.size() != 0)
        @(posedge core_clk);
      target = rules.count + bundles;
      while (rules.count < target)
        @(posedge core_clk);
      repeat (2)
        @(posedge core_clk);
    endtask

    // Store a list of registers, one per bundle
    function void push_stores(int first, int last, int step);
      for (int r = first; r <= last; r += step)
        push(1'b1, store_only(r), 1'b0, '0);
    endfunction

    // Load every register with a value from the seed
    task init_registers();
      for (int i = 0; i < 128; i++)
        queue_load(i, rng.next());
      wait_idle(4);
    endtask

    // Copy the model's knowledge after a reset
    function void sync_known();
      for (int r = 0; r < 128; r++)
        known[r] = model.reg_known(r);
    endfunction

    // Random register choice, partly from a small hot set
    function int pick_any();
      if (rng.chance(rand_hot_pct))
        return rng.range(0, 7);
      return rng.range(0, rand_top);
    endfunction

    function int pick_read(int bundle);
      int r;
      for (int tries = 0; tries < 24; tries++) begin
        r = pick_any();
        if (known[r] && rules.can_read(r, bundle))
          return r;
      end
      return -1;
    endfunction

    function int pick_write(int bundle);
      int r;
      for (int tries = 0; tries < 24; tries++) begin
        r = pick_any();
        r = rng.chance(rand_even_pct) ? (r & ~1) : (r | 1);
        if (rules.can_write(r, bundle))
          return r;
      end
      return -1;
    endfunction

    // Random bundle that keeps the program rules
    function step_t random_step();
      step_t s;
      int j;
      int op;
      int ra;
      int rb;
      int rd;
      int rs;
      int rd_mac;
      bit imm;
      bit [31:0] immediate;
      s = '{default: '0};
      j = rules.next_bundle();
      rd = -1;

      // Shift/branch slot
      if (rng.chance(rand_sb_pct)) begin
        case (rng.range(0, 19))
          0: op = SB_NOP;
          1: op = rng.range(17, 31);
          2, 3: op = SB_BR;
          default: op = rng.range(SB_ADD, SB_BEXR);
        endcase
        if (!rand_exponent && (op == SB_EXP || op == SB_BEXR))
          op = SB_XOR;
        imm = rng.chance(30);
        ra = pick_read(j);
        rb = pick_read(j);
        rd = pick_write(j);
        if (op == SB_LSH || op == SB_ASH || op == SB_NORM)
          immediate = rng.chance(70) ? 32'(rng.range(-48, 48)) : 32'(rng.next());
        else
          immediate = rng.next();
        if ((sb_reads_a(op) && ra < 0) || (sb_reads_b(op, imm) && rb < 0) || (sb_writes(op) && rd < 0))
          op = SB_NOP;
        if (op == SB_BR && !imm && rng.chance(10))
          imm = 1'b1;
        s.v0 = 1'b1;
        s.d0 = enc_sb(op, rng.range(0, 3), imm, rd < 0 ? 0 : rd, ra < 0 ? 0 : ra, rb < 0 ? 0 : rb,
                      0, 1'b0, rng.range(0, 7), immediate);
        if (!sb_writes(op))
          rd = -1;
        if (rng.chance(35)) begin
          rs = pick_read(j);
          if (rs >= 0)
            s.d0 = with_store(s.d0, rs);
        end
      end

      // MAC slot
      if (rng.chance(rand_mac_pct)) begin
        case (rng.range(0, 19))
          0: op = MAC_NOP;
          1: op = rng.range(7, 31);
          2, 3: op = MAC_ACCWB;
          4: op = MAC_ACCCLR;
          default: op = rng.range(MAC_CMUL, MAC_CMACC);
        endcase
        ra = pick_read(j);
        rb = pick_read(j);
        rd_mac = (rd >= 0 && rng.chance(10)) ? rd : pick_write(j);
        if ((mac_multiplies(op) && (ra < 0 || rb < 0)) || rd_mac < 0)
          op = MAC_NOP;
        s.v1 = 1'b1;
        s.d1 = enc_mac(op, rng.chance(rand_wb_pct), rng.range(0, 1), rd_mac < 0 ? 0 : rd_mac,
                       ra < 0 ? 0 : ra, rb < 0 ? 0 : rb);
        if (mac_writes(op, mac_wb(s.d1)))
          known[rd_mac] = 1'b1;
      end
      if (rd >= 0)
        known[rd] = 1'b1;
      return s;
    endfunction

    // Bundle offered while op_stall is high; it must never be taken
    function step_t junk_step();
      step_t s;
      s = '{default: '0};
      s.v0 = 1'b1;
      s.d0 = with_store(enc_sb(rng.range(SB_ADD, SB_BR), rng.range(0, 3), rng.range(0, 1), rng.range(0, 127),
                               rng.range(0, 127), rng.range(0, 127), 0, 1'b0, rng.range(0, 6), rng.next()),
                        rng.range(0, 127));
      s.v1 = 1'b1;
      s.d1 = enc_mac(rng.range(MAC_CMUL, MAC_ACCCLR), 1'b1, rng.range(0, 1), rng.range(0, 127),
                     rng.range(0, 127), rng.range(0, 127));
      return s;
    endfunction

    // Core cycle of the last register-port effect, so reads never look behind it
    function int read_window_low(int c_req);
      int low;
      low = c_req - 4;
      if (low <= csr_applied)
        low = csr_applied + 1;
      return low;
    endfunction

    // One register-port access; done is 0 when a register-port reset cut it
    task cfg_access(bit write, bit [7:0] addr, bit [31:0] wdata, bit check,
                              output bit [31:0] rdata, output bit done);
      int c_req;
      int c_ack;
      int waited;
      int resets;
      real offset;
      string expected;
      done = 1'b0;
      rdata = '0;
      cfg_accessors++;
      if (cfg_accessors > 1)
        fail("two register-port accesses overlap in the testbench");
      @(posedge cfg_clk);
      offset = 0.5 + real'(rng.range(0, 180)) / 10.0;
      #(offset);
      resets = cfg_resets;
      cfg_write = write;
      cfg_addr = addr;
      cfg_wdata = wdata;
      cfg_req = 1'b1;
      cfg_busy = 1'b1;
      cfg_busy_write = write;
      c_req = cyc;
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (cfg_resets != resets) begin
          if (write)
            model.csr_write_maybe(addr, wdata);
          csr_applied = cyc;
          cfg_busy = 1'b0;
          cfg_idle_since = ccyc;
          cfg_accessors--;
          return;
        end
        if (cfg_ack === 1'b1)
          break;
        if (core_rst_n === 1'b1 && cfg_rst_n === 1'b1 && cyc > core_rise_edge + 9 && ccyc > cfg_rise_edge + 3)
          waited++;
        if (waited > 12) begin
          fail($sformatf("no cfg_ack for the %s of %02h", write ? "write" : "read", addr));
          cfg_req = 1'b0;
          cfg_busy = 1'b0;
          cfg_idle_since = ccyc;
          cfg_accessors--;
          return;
        end
      end
      c_ack = cyc;
      rdata = cfg_rdata;
      #(offset);
      if (cfg_resets == resets)
        cfg_req = 1'b0;
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (cfg_resets != resets || cfg_ack === 1'b0)
          break;
        waited++;
        if (waited > 12) begin
          fail($sformatf("cfg_ack stays high after the request for %02h fell", addr));
          break;
        end
      end
      cfg_busy = 1'b0;
      cfg_idle_since = ccyc;

      // Effect in the model, or check of the read data
      if (write) begin
        model.csr_write(addr, wdata, c_req, c_ack);
      end else if (check) begin
        if (!model.csr_read_check(addr, rdata, read_window_low(c_req), c_ack, expected))
          fail($sformatf("register port read of %02h gave %08h, expected%s", addr, rdata, expected));
        csr_reads_checked++;
      end
      csr_applied = cyc;
      cfg_accessors--;
      done = 1'b1;
    endtask

    task cfg_read(bit [7:0] addr, output bit [31:0] rdata);
      bit done;
      cfg_access(1'b0, addr, '0, 1'b1, rdata, done);
    endtask

    task cfg_write_reg(bit [7:0] addr, bit [31:0] wdata);
      bit [31:0] rdata;
      bit done;
      cfg_access(1'b1, addr, wdata, 1'b0, rdata, done);
    endtask

    task cfg_check(bit [7:0] addr);
      bit [31:0] rdata;
      cfg_read(addr, rdata);
    endtask

    // Read back every mapped register
    task cfg_check_all();
      for (int a = 0; a <= 8'h18; a += 4)
        cfg_check(8'(a));
    endtask

    // Core reset alone, asserted and released at fractions of a core cycle
    task core_reset_pulse(real phase_in, int hold, real phase_out);
      @(posedge core_clk);
      #(phase_in * core_period);
      core_rst_n = 1'b0;
      core_fall_edge = cyc + 1;
      core_rise_edge = 1 << 30;
      model.core_reset_fall(cyc + 1);
      repeat (hold)
        @(posedge core_clk);
      #(phase_out * core_period);
      core_rst_n = 1'b1;
      core_rise_edge = cyc + 1;
      model.core_reset_rise(cyc + 1);
    endtask

    // Register-port reset alone
    task cfg_reset_pulse(int hold);
      cfg_rst_n = 1'b0;
      cfg_resets++;
      cfg_req = 1'b0;
      cfg_fall_edge = ccyc + 1;
      cfg_rise_edge = 1 << 30;
      repeat (hold)
        @(posedge cfg_clk);
      #(3.3);
      cfg_rst_n = 1'b1;
      cfg_rise_edge = ccyc + 1;
    endtask

    // Power-up: both resets from time zero
    task power_up();
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      model.core_reset_fall(1);
      core_fall_edge = 1;
      cfg_fall_edge = 1;
      repeat (8)
        @(posedge core_clk);
      #(0.37 * core_period);
      core_rst_n = 1'b1;
      core_rise_edge = cyc + 1;
      model.core_reset_rise(cyc + 1);
      repeat (RESET_MIN_EDGES)
        @(posedge cfg_clk);
      #(7.1);
      cfg_rst_n = 1'b1;
      cfg_rise_edge = ccyc + 1;
      repeat (6)
        @(posedge core_clk);
      wait (op_stall === 1'b0);
    endtask

    // Sustained workload: a complex FIR inner loop

    function int x_reg(int i);
      return 2 + (i % 8);
    endfunction

    function int h_reg(int i);
      return 10 + (i % 4);
    endfunction

    function int y_reg(int i);
      return 40 + (((i % 8) + 8) % 8);
    endfunction

    // Small complex samples keep the outputs in range, as a scaled filter does
    function bit [63:0] sample_word();
      bit [63:0] w;
      for (int p = 0; p < 4; p++)
        w[p * 16 +: 16] = 16'(rng.range(-2048, 2047));
      return w;
    endfunction

    function step_t kernel_bundle(int j);
      step_t s;
      int g;
      int op;
      s = '{default: '0};
      g = j / 4;

      // MAC: one tap per bundle, write-back every fourth tap
      op = (j % 4 == 0) ? MAC_CMUL : MAC_CMAC;
      s.v1 = 1'b1;
      s.d1 = mac(op, j % 4 == 3, g % 2, y_reg(g), x_reg(j / 2), h_reg(j));

      // Shift/branch: index update, scaling, compare, loop branch
      s.v0 = 1'b1;
      case (j % 8)
        0: s.d0 = with_store(sb_imm_op(SB_ADD, 2, 20, 20, 32'd1), y_reg(g - 2));
        1: s.d0 = sb_reg(SB_EXP, 0, 21, y_reg(g - 2), 0);
        2: s.d0 = sb_reg(SB_CMPLT, 2, 22, 20, 30);
        3: s.d0 = with_store(sb_reg(SB_NORM, 0, 23, y_reg(g - 2), 21), 22);
        4: s.d0 = with_store(sb_reg(SB_ADD, 0, 24, 24, x_reg(j / 2)), 21);
        5: s.d0 = with_store(sb_imm_op(SB_LSH, 0, 25, 24, 32'hFFFF_FFFD), 20);
        6: s.d0 = with_store(sb_reg(SB_XOR, 0, 26, 23, 22), 23);
        default: s.d0 = with_store(sb_branch(BR_NE, 2, 20, 31, 32'h0000_1000), 26);
      endcase

      // New sample every second bundle, alternating banks
      if (j % 2 == 0) begin
        s.ld = 1'b1;
        s.tag = 7'(x_reg(j / 2 + 4));
        s.data = sample_word();
      end
      return s;
    endfunction

    task test_workload();
      int warmup;
      int window;
      int cycles;
      real macs;
      real sb_rate;
      real stall_rate;
      warmup = 64;
      window = 3000;
      exact_stall = 1'b1;

      // Samples, taps, indices and loop limits
      for (int i = 0; i < 8; i++)
        queue_load(x_reg(i), sample_word());
      for (int i = 0; i < 4; i++)
        queue_load(h_reg(i), sample_word());
      for (int i = 0; i < 8; i++)
        queue_load(y_reg(i), 64'd0);
      for (int r = 20; r <= 26; r++)
        queue_load(r, 64'd0);
      queue_load(30, 64'd1500);
      queue_load(31, 64'hFFFF_FFFF);
      wait_idle(8);

      // Warm up, then measure between two marked bundles
      for (int j = 0; j < warmup + window; j++) begin
        step_t s;
        s = kernel_bundle(j);
        s.mark = j == warmup || j == warmup + window - 1;
        prog.push_back(s);
      end
      wait (mark_cycle.size() == 2);
      cycles = mark_cycle[1] - mark_cycle[0];
      macs = 8.0 * real'(mark_mul[1] - mark_mul[0]) / real'(cycles);
      sb_rate = real'(mark_sb[1] - mark_sb[0]) / real'(cycles);
      stall_rate = real'(mark_stall[1] - mark_stall[0]) / real'(cycles);
      for (int j = warmup + window; j < warmup + window + 16; j++)
        prog.push_back(kernel_bundle(j));
      wait_idle(12);
      push_stores(20, 26, 1);
      push_stores(40, 47, 1);
      wait_idle(8);

      // Counters, flags and block exponent at rest
      cfg_check_all();
      $display("workload: %0d multiply operations over %0d cycles in the window", mark_mul[1] - mark_mul[0], cycles);
      $display("FIGURE macs_per_cycle %0.3f", macs);
      $display("FIGURE sb_ops_per_cycle %0.3f", sb_rate);
      $display("FIGURE stall_rate %0.4f", stall_rate);
      $display("FIGURE cycles %0d", cyc);
    endtask

    // Constrained-random traffic

    bit cfg_traffic_on = 1'b0;
    bit cfg_traffic_done = 1'b0;

    task cfg_random_traffic();
      bit [31:0] rdata;
      bit [7:0] addr;
      bit done;
      while (cfg_traffic_on) begin
        case (rng.range(0, 9))
          0: addr = 8'(rng.range(0, 255));
          1: addr = 8'(rng.range(0, 7) * 4 + rng.range(1, 3));
          default: addr = 8'(rng.range(0, 6) * 4);
        endcase
        if (rng.chance(20) && addr[7:2] != CSR_BLKEXP[7:2]) begin
          if (addr[7:2] == CSR_CTRL[7:2])
            cfg_access(1'b1, addr, 32'(rng.chance(70)), 1'b0, rdata, done);
          else
            cfg_access(1'b1, addr, rng.chance(50) ? 32'(rng.next()) : 32'(rng.range(0, 3)), 1'b0, rdata, done);
        end else begin
          cfg_access(1'b0, addr, '0, 1'b1, rdata, done);
        end
        repeat (rng.range(0, 3))
          @(posedge cfg_clk);
      end
      cfg_traffic_done = 1'b1;
    endtask

    task random_phase(int cycles, int load_pct, int even_pct, int wb_pct, int load_bank);
      rand_load_pct = load_pct;
      rand_even_pct = even_pct;
      rand_wb_pct = wb_pct;
      rand_load_bank = load_bank;
      repeat (cycles)
        @(posedge core_clk);
    endtask

    task test_random();
      init_registers();
      exact_stall = 1'b0;
      junk_on = 1'b1;
      cfg_traffic_on = 1'b1;
      fork
        cfg_random_traffic();
      join_none
      gen_random = 1'b1;
      for (int phase = 0; phase < 14; phase++) begin
        rand_hot_pct = rng.chance(30) ? 60 : 25;
        case (rng.range(0, 4))
          0: random_phase(700, 20, 50, 40, -1);
          1: random_phase(700, 45, 85, 80, -1);
          2: random_phase(700, 70, 50, 30, rng.range(0, 1));
          3: random_phase(700, 5, 15, 90, -1);
          default: random_phase(700, 35, 50, 50, -1);
        endcase
      end
      rand_hot_pct = 25;
      gen_random = 1'b0;
      rand_load_pct = 0;
      cfg_traffic_on = 1'b0;
      wait_idle(12);
      wait (cfg_traffic_done);

      // Final register file and accumulators
      for (int r = 0; r < 128; r++)
        if (known[r])
          push(1'b1, store_only(r), 1'b0, '0);
      push(1'b0, '0, 1'b1, mac(MAC_ACCWB, 1'b0, 1'b0, 120, 0, 0));
      push(1'b0, '0, 1'b1, mac(MAC_ACCWB, 1'b0, 1'b1, 121, 0, 0));
      push_empty(4);
      push_stores(120, 121, 1);
      wait_idle(4);
      cfg_check_all();
    endtask

    // Bypass: readers at every distance after each kind of write

    // Reader d of register r on every read port
    function step_t reader(int r, int d, int scratch, bit use_r);
      step_t s;
      int k;
      k = 80 + (d % 16);
      s = '{default: '0};
      s.v0 = 1'b1;
      s.v1 = 1'b1;
      if (!use_r) begin
        s.d0 = with_store(sb_reg(SB_ADD, 3, scratch, k, k + 1), k);
        s.d1 = mac(MAC_CMAC, 1'b0, 1'b0, 0, k, k + 2);
      end else if (d % 2 == 1) begin
        s.d0 = with_store(sb_reg(SB_ADD, 3, scratch, r, k), r);
        s.d1 = mac(MAC_CMAC, 1'b0, 1'b0, 0, r, k);
      end else begin
        s.d0 = with_store(sb_reg(SB_SUB, 2, scratch, k, r), r);
        s.d1 = mac(MAC_CMAC, 1'b0, 1'b0, 0, k, r);
      end
      return s;
    endfunction

    function int scratch_reg(int d, int bank);
      return 32 + 2 * d + bank;
    endfunction

    task bypass_case(int kind, int bank);
      int r;
      int latency;
      int other;
      step_t s;
      r = 10 + bank;
      other = 1 - bank;
      latency = (kind == 1) ? LAT_SHIFTER : (kind == 2) ? LAT_MAC : LAT_ADDER;
      push(1'b0, '0, 1'b1, mac(MAC_ACCCLR, 1'b0, 1'b0, 0, 0, 0));

      // Writer, with port traffic ahead of it where the case needs it
      case (kind)
        0: push(1'b1, sb_reg(SB_XOR, 0, r, 84, 85), 1'b0, '0);
        1: push(1'b1, sb_imm_op(SB_ASH, 0, r, 86, 32'd5), 1'b0, '0);
        2: push(1'b0, '0, 1'b1, mac(MAC_CMUL, 1'b1, 1'b1, r, 87, 88));
        3: begin
          push(1'b0, '0, 1'b1, mac(MAC_ACCWB, 1'b0, 1'b1, 60 + bank, 0, 0));
          push(1'b0, '0, 1'b1, mac(MAC_ACCWB, 1'b0, 1'b1, 62 + bank, 0, 0));
          push(1'b1, sb_reg(SB_ADD, 1, r, 89, 90), 1'b0, '0);
        end
        default: begin
          for (int i = 0; i < 6; i++)
            push(1'b1, sb_reg(SB_ADD, 0, 64 + 2 * i + bank, 91, 92), 1'b0, '0);
        end
      endcase

      // Readers at distances 1 to 8, or around the load for the queued case
      if (kind == 4) begin
        for (int d = 0; d <= 8; d++) begin
          s = reader(r, d, scratch_reg(d, bank), 1'b1);
          if (d == 2) begin
            s.ld = 1'b1;
            s.tag = 7'(r);
            s.data = rng.next();
          end
          prog.push_back(s);
        end
        for (int d = 0; d < 10; d++)
          push(1'b1, store_only(r), 1'b0, '0);
      end else begin
        for (int d = 1; d <= 8; d++)
          prog.push_back(reader(r, d, scratch_reg(d, other), d >= latency));
        for (int d = 0; d < 4; d++)
          push(1'b1, store_only(r), 1'b0, '0);
      end

      // Everything the readers computed
      push_empty(4);
      push(1'b0, '0, 1'b1, mac(MAC_ACCWB, 1'b0, 1'b0, 72, 0, 0));
      push_empty(4);
      push(1'b1, store_only(72), 1'b0, '0);
      for (int d = 0; d <= 8; d++)
        push(1'b1, store_only(scratch_reg(d, kind == 4 ? bank : other)), 1'b0, '0);
      push(1'b1, store_only(r), 1'b0, '0);
      wait_idle(10);
    endtask

    task test_bypass();
      init_registers();
      exact_stall = 1'b1;
      for (int bank = 0; bank < 2; bank++)
        for (int kind = 0; kind < 5; kind++) begin
          $display("bypass: case %0d on the %s bank", kind, bank ? "odd" : "even");
          bypass_case(kind, bank);
        end
    endtask

    // Write order: loads against pipeline writes on one register

    // Queued load overtaken by a younger result, on either bank
    task order_queued_load(int bank);
      int r;
      r = 8 + bank;
      push(1'b1, with_store(sb_reg(SB_ADD, 0, 20 + bank, 80, 81), r), 1'b0, '0);
      push(1'b1, with_store(sb_reg(SB_ADD, 0, 22 + bank, 82, 83), r), 1'b0, '0);
      push(1'b1, with_store(sb_reg(SB_ADD, 0, 24 + bank, 84, 85), r), 1'b0, '0);
      push(1'b1, with_store(sb_reg(SB_ADD, 3, r, r, 9 - bank), r), 1'b0, '0);
      push_load(1'b1, store_only(r), 1'b0, '0, r, rng.next());
      for (int i = 0; i < 10; i++)
        push(1'b1, store_only(r), 1'b0, '0);
      wait_idle(8);
      push(1'b1, store_only(r), 1'b0, '0);
      wait_idle(4);
    endtask

    // A pipeline write and a load to one register, the load offset edges after the writer
    task order_sweep(int kind, int offset, bit busy, int bank);
      int r;
      int latency;
      step_t s;
      r = 12 + bank;
      latency = (kind >= 2) ? LAT_MAC : (kind == 1) ? LAT_SHIFTER : LAT_ADDER;
      if (busy)
        for (int i = 0; i < 3; i++)
          push(1'b1, sb_reg(SB_ADD, 0, 60 + 2 * i + bank, 80, 81), 1'b1, mac(MAC_ACCWB, 1'b0, 1'b1, 66 + 2 * i + bank, 0, 0));
      s = '{default: '0};
      case (kind)
        0: begin
          s.v0 = 1'b1;
          s.d0 = sb_reg(SB_ADD, 3, r, 80, 81);
        end
        1: begin
          s.v0 = 1'b1;
          s.d0 = sb_imm_op(SB_LSH, 0, r, 82, 32'hFFFF_FFFC);
        end
        2: begin
          s.v1 = 1'b1;
          s.d1 = mac(MAC_CMUL, 1'b1, 1'b0, r, 83, 84);
        end
        default: begin
          s.v0 = 1'b1;
          s.d0 = sb_reg(SB_SUB, 2, r, 86, 87);
          s.v1 = 1'b1;
          s.d1 = mac(MAC_CMULC, 1'b1, 1'b1, r, 88, 89);
        end
      endcase
      for (int d = 0; d <= 14; d++) begin
        if (d > 0) begin
          s = '{default: '0};
          s.v0 = 1'b1;
          s.d0 = store_only(d >= latency ? r : 85);
        end
        if (d == offset) begin
          s.ld = 1'b1;
          s.tag = 7'(r);
          s.data = rng.next();
        end
        prog.push_back(s);
      end
      wait_idle(10);
      push(1'b1, store_only(r), 1'b0, '0);
      wait_idle(4);
    endtask

    // Two loads to one register while the port is busy
    task order_two_loads(int bank, int gap);
      int r;
      r = 14 + bank;
      for (int i = 0; i < 14; i++) begin
        step_t s;
        s = '{default: '0};
        s.v0 = 1'b1;
        s.d0 = with_store(sb_reg(SB_ADD, 0, 64 + 2 * (i % 8) + bank, 80, 81), r);
        if (i == 4 || i == 4 + gap) begin
          s.ld = 1'b1;
          s.tag = 7'(r);
          s.data = rng.next();
        end
        prog.push_back(s);
      end
      for (int i = 0; i < 12; i++)
        push(1'b1, store_only(r), 1'b0, '0);
      wait_idle(4);
    endtask

    // Write-back pushed to a later edge by busy bundles ahead of it, with a load to its rd offset
    // edges after acceptance
    task order_late_mac(int bank, int busy, bit sb_busy, int offset, output int mac_edge);
      int r;
      int a;
      step_t s;
      timed_load_t t;
      r = 50 + bank;
      for (int i = 0; i < busy; i++)
        push(1'b1, sb_imm_op(SB_MOV, 0, 100 + 4 * i + bank, 0, 32'(rng.next())), 1'b1,
             mac(MAC_ACCWB, 1'b0, 1'b1, 102 + 4 * i + bank, 0, 0));
      s = '{default: '0};
      s.v0 = sb_busy;
      s.d0 = sb_imm_op(SB_MOV, 0, 108 + bank, 0, 32'(rng.next()));
      s.v1 = 1'b1;
      s.d1 = mac(MAC_CMUL, 1'b1, 1'b0, r, 82 + 2 * (offset % 3), 83 + 2 * (offset % 4));
      s.anchor = 1'b1;
      prog.push_back(s);
      t.offset = offset;
      t.tag = 7'(r);
      t.data = rng.next();
      timed_loads.push_back(t);
      push_empty(3);
      for (int d = 0; d < 10; d++)
        push(1'b1, store_only(r), 1'b0, '0);

      // Edge that the reservation rule gives the MAC write
      wait (anchor_edge >= 0);
      a = anchor_edge;
      while (cyc < a + 3)
        @(posedge core_clk);
      mac_edge = -1;
      for (int e = a + 9; e >= a + 7; e--)
        if (model.reserved[bank][e % 32] == e && mac_edge < 0)
          mac_edge = e - a;
      wait_idle(8);
      push(1'b1, store_only(r), 1'b0, '0);
      wait_idle(2);
    endtask

    // Bundle a writes q at edge a+7 and r at a+8, behind two older write-backs. A load to q
    // overtakes the write of q and a load to r the write-back of r. If edge a+7 passes to the
    // load of r, the cancelled write-back at a+8 must not follow it.
    task order_freed_edge(int bank, int q_offset, int r_offset);
      int q;
      int r;
      step_t s;
      timed_load_t t;
      q = 52 + bank;
      r = 54 + bank;
      push(1'b0, '0, 1'b1, mac(MAC_ACCWB, 1'b0, 1'b1, 100 + bank, 0, 0));
      push(1'b0, '0, 1'b1, mac(MAC_ACCWB, 1'b0, 1'b1, 102 + bank, 0, 0));
      s = '{default: '0};
      s.v0 = 1'b1;
      s.d0 = sb_reg(SB_ADD, 3, q, 84, 85);
      s.v1 = 1'b1;
      s.d1 = mac(MAC_CMULC, 1'b1, 1'b0, r, 86, 87);
      s.anchor = 1'b1;
      prog.push_back(s);
      t.offset = q_offset;
      t.tag = 7'(q);
      t.data = rng.next();
      timed_loads.push_back(t);
      t.offset = r_offset;
      t.tag = 7'(r);
      t.data = rng.next();
      timed_loads.push_back(t);
      push(1'b1, store_only(q), 1'b0, '0);
      push(1'b1, store_only(q), 1'b0, '0);
      push(1'b1, store_only(q), 1'b0, '0);
      for (int d = 0; d < 8; d++)
        push(1'b1, store_only(d % 2 ? q : r), 1'b0, '0);
      wait_idle(8);
      push(1'b1, store_only(q), 1'b0, '0);
      push(1'b1, store_only(r), 1'b0, '0);
      wait_idle(2);
    endtask

    // One load to x waits in the queue behind four pipeline writes while a write-back to x, or to
    // the register next to x in the bank, becomes visible. Each case queues exactly one load, so
    // a run of cases walks the load through every queue entry.
    task order_queued_entry(int bank, int x, bit exact);
      step_t s;
      timed_load_t t;
      push(1'b0, '0, 1'b1, mac(MAC_ACCWB, 1'b0, 1'b1, 96 + bank, 0, 0));
      push(1'b0, '0, 1'b1, mac(MAC_ACCWB, 1'b0, 1'b1, 98 + bank, 0, 0));
      s = '{default: '0};
      s.v0 = 1'b1;
      s.d0 = sb_imm_op(SB_MOV, 0, 100 + bank, 0, 32'(rng.next()));
      s.v1 = 1'b1;
      s.d1 = mac(MAC_CMUL, 1'b1, 1'b0, exact ? x : x ^ 2, 120 + 2 * rng.range(0, 3), 121 + 2 * rng.range(0, 3));
      s.anchor = 1'b1;
      prog.push_back(s);
      t.offset = 4;
      t.tag = 7'(x);
      t.data = rng.next();
      timed_loads.push_back(t);
      push_empty(3);
      wait_idle(6);
      push(1'b1, store_only(x), 1'b0, '0);
      push(1'b1, store_only(x ^ 2), 1'b0, '0);
      wait_idle(2);
    endtask

    // Full-rate load stream into a port held by pipeline writes, so the queue runs deep.
    // Each load to an even bank index is followed, distance loads later, by one to the odd
    // index next to it (or to itself with same set), so every queue position meets a near match.
    task order_deep_queue(int bank, int distance, bit phase, int lead, bit same, output int depth);
      int blocks;
      int index;
      model.queue_max[bank] = 0;
      for (int i = 0; i < 24; i++)
        push(1'b1, sb_imm_op(SB_MOV, 0, 2 * (48 + i % 8) + bank, 0, 32'(rng.next())), 1'b1,
             mac(MAC_ACCWB, 1'b0, 1'b1, 2 * (56 + i % 8) + bank, 0, 0));
      repeat (lead)
        @(posedge core_clk);
      if (phase)
        queue_load(2 * 46 + bank, rng.next());
      blocks = 40 / (2 * distance);
      for (int b = 0; b < blocks; b++)
        for (int half = 0; half < 2; half++)
          for (int i = 0; i < distance; i++) begin
            index = 2 * (b * distance + i) + (half && !same ? 1 : 0);
            queue_load(2 * index + bank, rng.next());
          end
      wait_idle(8);
      depth = model.queue_max[bank];
      push_stores(bank, 127, 2);
      wait_idle(4);
    endtask

    // Bundles built as they are accepted, writing registers that the load stream is about to
    // fill, so pipeline results and loads to one register meet at every queue depth reached
    bit gen_chase = 1'b0;
    bit chase_recent = 1'b0;
    int chase_bank = 0;
    int chase_count = 0;

    // Set through a function, because this Verilator drops a member store that is made
    // ahead of a loop around a repeated wait and undone after it
    function void set_chase(bit on, bit recent, int bank);
      gen_chase = on;
      chase_recent = recent;
      chase_bank = bank;
    endfunction

    function int chase_target(int ahead, int bundle);
      int r;
      int flipped;
      if (loads.size() <= ahead)
        return -1;
      r = int'(loads[ahead].tag);
      if (rng.chance(25)) begin
        flipped = r ^ (2 << rng.range(0, 4));
        if (flipped < 96)
          r = flipped;
      end
      if (!rules.can_write(r, bundle))
        return -1;
      return r;
    endfunction

    function step_t chase_step();
      step_t s;
      int j;
      int rd;
      s = '{default: '0};
      j = rules.next_bundle();
      if (chase_recent)
        return recent_step(j);

      // Adder result visible 3 edges on, against loads 0 to 3 edges on
      rd = chase_target(rng.range(0, 3), j);
      if (rd >= 0) begin
        s.v0 = 1'b1;
        s.d0 = sb_imm_op(SB_MOV, 0, rd, 0, 32'(rng.next()));
      end

      // Write-back visible 6 edges on, against loads 2 to 8 edges on
      rd = chase_target(rng.range(2, 8), j);
      if (rd >= 0) begin
        s.v1 = 1'b1;
        s.d1 = mac(MAC_CMUL, 1'b1, 1'b0, rd, 120 + 2 * rng.range(0, 3), 121 + 2 * rng.range(0, 3));
      end
      return s;
    endfunction

    // Shift/branch result to the latest load's register or to its neighbour in the bank, MAC
    // write-back to a scratch register of the bank, so that the port stays busy and the load waits
    function step_t recent_step(int j);
      step_t s;
      int rd;
      s = '{default: '0};
      if (recent_tags.size() > 0) begin
        rd = recent_tags[0] ^ (rng.chance(50) ? 2 : 0);
        if (rules.can_write(rd, j)) begin
          s.v0 = 1'b1;
          s.d0 = sb_imm_op(SB_MOV, 0, rd, 0, 32'(rng.next()));
        end
      end
      rd = 2 * (48 + chase_count % 8) + chase_bank;
      chase_count++;
      if (rules.can_write(rd, j)) begin
        s.v1 = 1'b1;
        s.d1 = mac(MAC_CMUL, 1'b1, 1'b0, rd, 120 + 2 * rng.range(0, 3), 121 + 2 * rng.range(0, 3));
      end
      return s;
    endfunction

    // Loads to even bank indices at one load every gap edges, each met by a write to its
    // register or its neighbour while it waits, so that every queue entry takes its turn
    task order_recent_chase(int bank, int gap, int count);
      set_chase(1'b1, 1'b1, bank);
      for (int i = 0; i < count; i++) begin
        queue_load(4 * (i % 16) + bank, rng.next());
        repeat (gap)
          @(posedge core_clk);
      end
      set_chase(1'b0, 1'b0, bank);
      wait_idle(10);
      push_stores(bank, 63, 2);
      wait_idle(4);
    endtask

    task order_chase(int bank);
      for (int i = 0; i < 96; i++)
        queue_load(2 * (i % 48) + bank, rng.next());
      set_chase(1'b1, 1'b0, bank);
      while (loads.size() != 0)
        @(posedge core_clk);
      set_chase(1'b0, 1'b0, bank);
      wait_idle(10);
      push_stores(bank, 95, 2);
      wait_idle(4);
    endtask

    task test_order();
      int depth;
      int deepest[2];
      int mac_edge;
      bit late_seen;
      init_registers();
      exact_stall = 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        $display("order: queued load overtaken by a younger result, %s bank", bank ? "odd" : "even");
        order_queued_load(bank);
      end
      for (int bank = 0; bank < 2; bank++)
        for (int kind = 0; kind < 4; kind++)
          for (int busy = 0; busy < 2; busy++) begin
            $display("order: load swept across %s write, port %s, %s bank",
                     kind == 0 ? "an adder" : kind == 1 ? "a shifter" : kind == 2 ? "a MAC" : "a two-slot",
                     busy ? "busy" : "free", bank ? "odd" : "even");
            for (int offset = 0; offset <= 10; offset++)
              order_sweep(kind, offset, busy, bank);
          end
      for (int bank = 0; bank < 2; bank++)
        for (int gap = 1; gap <= 3; gap++) begin
          $display("order: two loads %0d apart to one register, %s bank", gap, bank ? "odd" : "even");
          order_two_loads(bank, gap);
        end

      // Write-back waiting for a later edge when a load to its register arrives
      for (int bank = 0; bank < 2; bank++) begin
        late_seen = 1'b0;
        for (int busy = 0; busy <= 2; busy++)
          for (int sb_busy = 0; sb_busy < 2; sb_busy++) begin
            $display("order: load swept across a MAC write behind %0d busy bundles%s, %s bank", busy,
                     sb_busy ? " and its own shift/branch write" : "", bank ? "odd" : "even");
            for (int offset = 4; offset <= 10; offset++) begin
              order_late_mac(bank, busy, sb_busy, offset, mac_edge);
              if (offset == 4)
                $display("order: the write-back goes out at edge %0d after acceptance", mac_edge);
              if (mac_edge == 8)
                late_seen = 1'b1;
            end
          end
        if (!late_seen)
          fail("no write-back was placed at edge 8 after acceptance, so the late-write case went untested");
      end

      // Two loads overtaking both writes of one bundle
      for (int bank = 0; bank < 2; bank++) begin
        $display("order: loads overtaking both writes of a bundle, %s bank", bank ? "odd" : "even");
        for (int q_offset = 2; q_offset <= 5; q_offset++)
          for (int r_offset = 6; r_offset <= 8; r_offset++)
            order_freed_edge(bank, q_offset, r_offset);
      end

      // A load in each queue entry in turn, overtaken by a write to its register or passed by one
      // to its neighbour
      for (int bank = 0; bank < 2; bank++) begin
        $display("order: one queued load per case through every entry of the %s queue", bank ? "odd" : "even");
        for (int i = 0; i < 48; i++)
          order_queued_entry(bank, 4 * (i % 12) + bank, (i / 16) % 2 == 1);
      end

      // Deep queues against loads to the same or a neighbouring register
      exact_stall = 1'b1;
      deepest = '{0, 0};
      for (int bank = 0; bank < 2; bank++)
        for (int distance = 1; distance <= 3; distance++) begin
          $display("order: deep %s queue, neighbouring loads %0d apart", bank ? "odd" : "even", distance);
          for (int phase = 0; phase < 2; phase++)
            for (int lead = 4; lead < 8; lead++) begin
              order_deep_queue(bank, distance, phase, lead, 1'b0, depth);
              if (depth > deepest[bank])
                deepest[bank] = depth;
            end
        end
      exact_stall = 1'b0;
      for (int bank = 0; bank < 2; bank++)
        for (int distance = 1; distance <= 2; distance++) begin
          $display("order: deep %s queue, loads %0d apart to one register", bank ? "odd" : "even", distance);
          for (int lead = 4; lead < 6; lead++)
            order_deep_queue(bank, distance, 1'b0, lead, 1'b1, depth);
        end
      $display("order: deepest load queues %0d even, %0d odd", deepest[0], deepest[1]);
      if (deepest[0] < QUEUE_DEPTH - 1 || deepest[1] < QUEUE_DEPTH - 1)
        fail("the deep-queue cases never filled a queue to 15 loads");

      // Pipeline writes chasing a load stream
      for (int bank = 0; bank < 2; bank++) begin
        $display("order: pipeline writes chasing a load stream, %s bank", bank ? "odd" : "even");
        for (int round = 0; round < 3; round++)
          order_chase(bank);
        $display("order: writes to the latest load's register and its neighbour, %s bank", bank ? "odd" : "even");
        for (int round = 0; round < 6; round++)
          for (int gap = 1; gap <= 3; gap++)
            order_recent_chase(bank, gap, 16);
      end

      // Both slots to one register: the MAC result stays
      $display("order: both slots of one bundle write one register");
      for (int bank = 0; bank < 2; bank++) begin
        push(1'b1, sb_reg(SB_ADD, 0, 16 + bank, 80, 81), 1'b1, mac(MAC_CMUL, 1'b1, 1'b0, 16 + bank, 82, 83));
        push_empty(3);
        for (int i = 0; i < 6; i++)
          push(1'b1, store_only(16 + bank), 1'b0, '0);
        push(1'b1, sb_imm_op(SB_LSH, 0, 18 + bank, 84, 32'd3), 1'b1, mac(MAC_CMULC, 1'b1, 1'b1, 18 + bank, 85, 86));
        push_empty(3);
        for (int i = 0; i < 6; i++)
          push(1'b1, store_only(18 + bank), 1'b0, '0);
        wait_idle(4);
      end
    endtask

    // Write ports under pressure

    task test_ports();
      longint stall_start;
      int cycle_start;
      int tag;
      init_registers();
      exact_stall = 1'b1;

      // Both slots write one bank every bundle while loads stream to it
      for (int bank = 0; bank < 2; bank++) begin
        $display("ports: both slots and a load stream on the %s bank", bank ? "odd" : "even");
        stall_start = stall_total;
        cycle_start = cyc;
        for (int i = 0; i < 40; i++) begin
          push(1'b1, sb_reg(SB_ADD, i % 4, 64 + 2 * (i % 16) + bank, 1 - bank + 2 * (i % 8), 17 - bank + 2 * (i % 8)),
               1'b1, mac(MAC_CMUL, 1'b1, i % 2, 96 + 2 * (i % 16) + bank, 33 - bank + 2 * (i % 8), 49 - bank + 2 * (i % 8)));
          if (i % 16 == 15)
            push_empty(4);
        end
        for (int i = 0; i < 40; i++)
          queue_load(2 * (i % 32) + bank, rng.next());
        wait_idle(12);
        $display("ports: stall rate %0.3f over %0d cycles", real'(stall_total - stall_start) / real'(cyc - cycle_start),
                 cyc - cycle_start);
        push_stores(bank, 63, 2);
        push_stores(64 + bank, 127, 2);
        wait_idle(4);
      end

      // Sixty-four loads to one bank, first with an idle port, then with a busy one
      for (int busy = 0; busy < 2; busy++) begin
        $display("ports: 64-load stream to the even bank, port %s", busy ? "busy" : "idle");
        model.queue_max[0] = 0;
        stall_start = stall_total;
        cycle_start = cyc;
        for (int i = 0; i < 64; i++) begin
          tag = 2 * (i % 32);
          queue_load(tag, rng.next());
        end
        for (int i = 0; i < 60; i++) begin
          if (busy)
            push(1'b1, sb_reg(SB_ADD, 1, 64 + 2 * (i % 32), 65, 67), 1'b1, mac(MAC_CMAC, 1'b0, 1'b0, 0, 69, 71));
          else
            push(1'b1, store_only(1 + 2 * (i % 64)), 1'b1, mac(MAC_CMAC, 1'b0, 1'b0, 0, 69, 71));
        end
        wait_idle(12);
        $display("ports: stall rate %0.3f over %0d cycles, deepest queue %0d", real'(stall_total - stall_start) /
                 real'(cyc - cycle_start), cyc - cycle_start, model.queue_max[0]);
        push_stores(0, 127, 1);
        wait_idle(4);
      end

      // Bundles 0 to 4 each write both slots to one bank
      for (int bank = 0; bank < 2; bank++) begin
        $display("ports: five bundles writing both slots to the %s bank", bank ? "odd" : "even");
        stall_start = stall_total;
        cycle_start = cyc;
        for (int i = 0; i < 5; i++)
          push(1'b1, with_store(sb_reg(SB_SUB, 1, 20 + 2 * i + bank, 80 + i, 90 + i), 100 + i), 1'b1,
               mac(MAC_CMUL, 1'b1, 1'b0, 30 + 2 * i + bank, 81 + i, 91 + i));
        push_empty(4);
        push_stores(20 + bank, 39, 2);
        wait_idle(4);
        $display("ports: stall rate %0.3f over %0d cycles", real'(stall_total - stall_start) / real'(cyc - cycle_start),
                 cyc - cycle_start);
      end
      cfg_check(CSR_STALLS);
    endtask

    // Core reset alone in mid-traffic

    task test_core_reset();
      real phases_in[3];
      real phases_out[3];
      int holds[3];
      int dropped_base;
      phases_in = '{0.15, 0.5, 0.85};
      phases_out = '{0.7, 0.2, 0.45};
      holds = '{5, 12, 40};
      init_registers();
      exact_stall = 1'b0;
      junk_on = 1'b1;
      rand_top = 99;
      for (int n = 0; n < 3; n++) begin
        $display("core_reset: reset %0d, asserted at %0.2f of a cycle, held %0d cycles", n, phases_in[n], holds[n]);
        gen_random = 1'b1;
        rand_load_pct = 25;
        rand_wb_pct = 50;
        repeat (300)
          @(posedge core_clk);

        // Reset in mid-traffic; loads during it must be dropped
        dropped_base = model.loads_dropped;
        fork
          core_reset_pulse(phases_in[n], holds[n], phases_out[n]);
          begin
            repeat (2)
              @(posedge core_clk);
            gen_random = 1'b0;
            rand_load_pct = 0;
            prog.delete();
            repeat (2)
              @(posedge core_clk);
            for (int i = 0; i < holds[n] - 3; i++)
              queue_load(100 + (i % 20), rng.next());
          end
        join
        wait (loads.size() == 0);

        // First bundle after the reset, with a load on the same edge
        sync_known();
        push_load(1'b1, with_store(sb_reg(SB_ADD, 3, 50, 110, 111), 112), 1'b1, mac(MAC_ACCWB, 1'b0, 1'b0, 51, 0, 0),
                  52, 64'h0123_4567_89AB_CDEF);
        push(1'b1, store_only(52), 1'b1, mac(MAC_ACCWB, 1'b0, 1'b1, 53, 0, 0));
        push(1'b1, sb_reg(SB_BEXR, 0, 54, 0, 0), 1'b0, '0);
        push_empty(4);
        push_stores(50, 54, 1);
        wait_idle(4);
        if (model.loads_dropped == dropped_base && holds[n] > 4)
          fail("no load was sent while the core was in reset");
        for (int r = 100; r < 120; r++)
          if (!known[r])
            fail($sformatf("r%0d is no longer predictable, so the dropped loads go unchecked", r));

        // Register file kept, except what was in flight
        sync_known();
        for (int r = 0; r < 128; r++)
          if (known[r])
            push(1'b1, store_only(r), 1'b0, '0);
        wait_idle(4);
        cfg_check_all();
        for (int r = 0; r < 128; r++)
          if (!known[r])
            queue_load(r, rng.next());
        wait_idle(4);
      end
      junk_on = 1'b0;
    endtask

    // Register port

    task test_regport();
      bit [31:0] rdata;
      bit [31:0] values[6];

      // First access right after power-up, then every address
      $display("regport: every address after reset");
      for (int a = 0; a < 256; a += 4)
        cfg_check(8'(a));

      // Hold the port idle after a read of non-zero data
      cfg_check(CSR_ID);
      repeat (12)
        @(posedge cfg_clk);
      cfg_check(CSR_BLKEXP);
      repeat (12)
        @(posedge cfg_clk);
      for (int a = 1; a < 32; a += 3)
        cfg_check(8'(a));

      // Read/write registers, with the rest of each word ignored
      $display("regport: control, block exponent and counters");
      values = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'h0000_007F, 32'h8000_0080, 32'h1234_56D9};
      foreach (values[i]) begin
        cfg_write_reg(CSR_BLKEXP, values[i]);
        cfg_check(CSR_BLKEXP);
        cfg_write_reg(CSR_BUNDLES + 8'(i % 3), values[i]);
        cfg_write_reg(CSR_MACOPS + 8'(i % 2), ~values[i]);
        cfg_check(CSR_BUNDLES);
        cfg_check(CSR_MACOPS);
      end
      cfg_write_reg(CSR_CTRL, 32'd0);
      cfg_check(CSR_CTRL);
      cfg_write_reg(CSR_CTRL, 32'd1);
      cfg_check(CSR_CTRL);
      cfg_write_reg(CSR_ID, 32'hFFFF_FFFF);
      cfg_check(CSR_ID);
      for (int a = 8'h1C; a < 256; a += 20) begin
        cfg_write_reg(8'(a), 32'hFFFF_FFFF);
        cfg_check(8'(a));
      end
      cfg_check_all();

      // Counting bundles, MAC operations and stalls
      $display("regport: counters against traffic");
      init_registers();
      cfg_write_reg(CSR_BUNDLES, 32'd0);
      cfg_write_reg(CSR_MACOPS, 32'd0);
      cfg_write_reg(CSR_STALLS, 32'd0);
      for (int i = 0; i < 40; i++)
        push(i % 3 != 2, sb_reg(SB_ADD, 0, 20 + (i % 4), 80, 81), i % 5 != 4,
             mac(i % 7, 1'b0, 1'b0, 0, 82, 83));
      for (int i = 0; i < 12; i++)
        push(1'b1, sb_reg(SB_ADD, 0, 64 + 2 * i, 80, 81), 1'b1, mac(MAC_CMUL, 1'b1, 1'b0, 96 + 2 * i, 82, 83));
      wait_idle(8);
      cfg_check(CSR_BUNDLES);
      cfg_check(CSR_MACOPS);
      cfg_check(CSR_STALLS);

      // Counting stops while disabled
      cfg_write_reg(CSR_CTRL, 32'd0);
      for (int i = 0; i < 20; i++)
        push(1'b1, sb_reg(SB_ADD, 0, 20 + (i % 4), 80, 81), 1'b1, mac(MAC_CMUL, 1'b0, 1'b0, 0, 82, 83));
      wait_idle(4);
      cfg_check(CSR_BUNDLES);
      cfg_check(CSR_MACOPS);
      cfg_write_reg(CSR_CTRL, 32'd1);

      // Wrap at 2^32
      cfg_write_reg(CSR_BUNDLES, 32'hFFFF_FFFE);
      cfg_write_reg(CSR_MACOPS, 32'hFFFF_FFFF);
      for (int i = 0; i < 5; i++)
        push(1'b1, sb_reg(SB_ADD, 0, 20 + (i % 4), 80, 81), 1'b1, mac(MAC_CMAC, 1'b0, 1'b0, 0, 82, 83));
      wait_idle(4);
      cfg_check(CSR_BUNDLES);
      cfg_check(CSR_MACOPS);

      // Sticky flags and write-one-to-clear
      $display("regport: sticky flags");
      queue_load(70, 64'h8000_8000_8000_8000);
      wait_idle(2);
      push(1'b0, '0, 1'b1, mac(MAC_CMUL, 1'b1, 1'b0, 71, 70, 70));
      wait_idle(8);
      cfg_check(CSR_STATUS);
      for (int i = 0; i < 260; i++)
        push(1'b0, '0, 1'b1, mac(MAC_CMACC, 1'b0, 1'b1, 0, 70, 70));
      wait_idle(8);
      cfg_check(CSR_STATUS);
      cfg_write_reg(CSR_STATUS, 32'd2);
      cfg_check(CSR_STATUS);
      cfg_write_reg(CSR_STATUS, 32'd1);
      cfg_check(CSR_STATUS);

      // Accesses while traffic runs
      $display("regport: accesses during traffic");
      gen_random = 1'b1;
      rand_load_pct = 20;
      exact_stall = 1'b0;
      for (int i = 0; i < 24; i++) begin
        cfg_read(8'(rng.range(0, 7) * 4), rdata);
        if (i % 4 == 0)
          cfg_write_reg(i % 8 == 0 ? CSR_BUNDLES : CSR_STALLS, rng.next());
      end
      gen_random = 1'b0;
      rand_load_pct = 0;
      wait_idle(8);
      cfg_check_all();
    endtask

    // Resets in the middle of register-port accesses

    // Register-port reset at a delay after the request rises
    task cfg_reset_during(bit write, real delay, bit [31:0] value);
      bit [31:0] rdata;
      bit done;
      fork
        cfg_access(write, CSR_BLKEXP, value, 1'b0, rdata, done);
        begin
          @(posedge cfg_clk);
          #(delay);
          cfg_reset_pulse(3);
        end
      join
      wait (!cfg_busy);

      // First access after the reset ends, then the register itself
      @(posedge cfg_clk);
      cfg_check(CSR_ID);
      cfg_check(CSR_BLKEXP);
    endtask

    // Register-port reset at a delay after a read of ID starts
    task cfg_reset_during_read_id(real delay);
      bit [31:0] rdata;
      bit done;
      cut_read_id = 1'b1;
      fork
        cfg_access(1'b0, CSR_ID, '0, 1'b0, rdata, done);
        begin
          @(posedge cfg_clk);
          #(delay);
          cfg_reset_pulse(3);
        end
      join
      wait (!cfg_busy);
      cut_read_id = 1'b0;
      @(posedge cfg_clk);
      cfg_check(CSR_ID);
    endtask

    // Core reset at a delay after the request rises
    task core_reset_during(bit write, real delay, bit [7:0] addr, bit [31:0] value);
      bit [31:0] rdata;
      bit done;
      fork
        cfg_access(write, addr, value, !write, rdata, done);
        begin
          @(posedge cfg_clk);
          #(delay);
          core_reset_pulse(0.3, 30, 0.6);
        end
      join
      if (!done)
        fail("register-port access did not complete across a core reset");
      wait (op_stall === 1'b0);
      sync_known();
      cfg_check(addr);
      cfg_check_all();
    endtask

    task test_cfg_reset();
      real delays[7];
      delays = '{0.2, 1.0, 3.0, 9.0, 17.0, 26.0, 45.0};
      init_registers();
      exact_stall = 1'b0;

      // Register-port reset alone, with traffic that leaves the block exponent alone
      rand_exponent = 1'b0;
      gen_random = 1'b1;
      rand_load_pct = 15;
      for (int i = 0; i < 7; i++) begin
        $display("cfg_reset: register-port reset %0.1f ns into a write and a read", delays[i]);
        cfg_reset_during(1'b1, delays[i], 32'h0000_0010 + 32'(i));
        cfg_reset_during(1'b0, delays[i], '0);
      end

      // Register-port reset at every point of a read, in steps of 2.5 ns
      $display("cfg_reset: register-port reset at each point of a read of ID");
      for (int i = 0; i < 48; i++)
        cfg_reset_during_read_id(0.5 + 2.5 * real'(i));

      // Reset held across a request, served once it ends
      $display("cfg_reset: request raised while the register port is in reset");
      fork
        cfg_reset_pulse(4);
        begin
          @(posedge cfg_clk);
          @(posedge cfg_clk);
          cfg_check(CSR_ID);
        end
      join
      cfg_check(CSR_BUNDLES);
      gen_random = 1'b0;
      rand_load_pct = 0;
      wait_idle(8);

      // Core reset alone at phases of a write and of a read
      for (int i = 0; i < 7; i++) begin
        $display("cfg_reset: core reset %0.1f ns into a register-port write and a read", delays[i]);
        core_reset_during(1'b1, delays[i], CSR_BLKEXP, 32'h0000_0020 + 32'(i));
        core_reset_during(1'b0, delays[i], CSR_CTRL, '0);
        core_reset_during(1'b1, delays[i], CSR_CTRL, 32'd0);
        cfg_write_reg(CSR_CTRL, 32'd1);
      end

      // Request raised while the core is held in reset
      $display("cfg_reset: request raised while the core is in reset");
      fork
        core_reset_pulse(0.5, 60, 0.5);
        begin
          repeat (5)
            @(posedge core_clk);
          cfg_write_reg(CSR_BUNDLES, 32'h0000_1234);
        end
      join
      wait (op_stall === 1'b0);
      cfg_check(CSR_BUNDLES);
      cfg_check_all();
    endtask

    // Datapath corner cases

    // Known answers worked by hand, to keep the model itself honest
    function void model_self_check();
      bit s;
      bit o;
      bit [39:0] acc;
      if (sb_adder(SB_ADD, 2'd0, 64'h7F7F_7F7F_7F7F_7F7F, 64'h0101_0101_0101_0101) != 64'h8080_8080_8080_8080)
        fail("model: ADD 8-bit lanes");
      if (sb_adder(SB_ADD, 2'd1, 64'h00FF_00FF_00FF_00FF, 64'h0001_0001_0001_0001) != 64'h0100_0100_0100_0100)
        fail("model: ADD 16-bit lanes");
      if (sb_adder(SB_ADD, 2'd0, 64'h00FF_00FF_00FF_00FF, 64'h0001_0001_0001_0001) != 64'h0000_0000_0000_0000)
        fail("model: ADD carry cut at 8 bits");
      if (sb_adder(SB_ADD, 2'd3, 64'h0000_007F_FFFF_FFFF, 64'd1) != 64'hFFFF_FF80_0000_0000)
        fail("model: ADD 40-bit sign extension");
      if (sb_adder(SB_ADD, 2'd3, 64'hAB00_00FF_FFFF_FFFF, 64'd1) != 64'd0)
        fail("model: ADD 40-bit wrap");
      if (sb_adder(SB_SUB, 2'd2, 64'd0, 64'd1) != 64'h0000_0000_FFFF_FFFF)
        fail("model: SUB 32-bit lanes");
      if (sb_adder(SB_CMPLT, 2'd0, 64'h80, 64'h7F) != 64'hFF)
        fail("model: CMPLT signed byte");
      if (sb_adder(SB_CMPLTU, 2'd0, 64'h80, 64'h7F) != 64'h00)
        fail("model: CMPLTU byte");
      if (sb_adder(SB_CMPEQ, 2'd3, 64'h1200_0011_2233_4455, 64'h3400_0011_2233_4455) != 64'hFFFF_FFFF_FFFF_FFFF)
        fail("model: CMPEQ 40 bits");
      if (sb_adder(SB_ANDN, 2'd1, 64'hFF00_FF00_FF00_FF00, 64'h0F0F_0F0F_0F0F_0F0F) != 64'hF000_F000_F000_F000)
        fail("model: ANDN");
      if (sb_shift(SB_LSH, 64'h0000_00FF_FFFF_FFFF, 8'hFC) != 64'h0000_000F_FFFF_FFFF)
        fail("model: LSH right");
      if (sb_shift(SB_LSH, 64'hFFFF_FFFF_FFFF_FFFF, 8'd4) != 64'h0000_00FF_FFFF_FFF0)
        fail("model: LSH left");
      if (sb_shift(SB_ASH, 64'h0000_0080_0000_0000, 8'hD9) != 64'hFFFF_FFFF_FFFF_FFFF)
        fail("model: ASH right 39");
      if (sb_shift(SB_ASH, 64'h0000_0080_0000_0000, 8'hD8) != 64'hFFFF_FFFF_FFFF_FFFF)
        fail("model: ASH right 40");
      if (sb_shift(SB_ASH, 64'd1, 8'd39) != 64'hFFFF_FF80_0000_0000)
        fail("model: ASH left 39");
      if (sb_shift(SB_ASH, 64'd1, 8'd40) != 64'd0)
        fail("model: ASH left 40");
      if (sb_shift(SB_NORM, 64'd1, 8'hDA) != 64'h0000_0040_0000_0000)
        fail("model: NORM left 38");
      if (sb_shift(SB_NORM, 64'h0000_0080_0000_0000, 8'd1) != 64'h0000_0040_0000_0000)
        fail("model: NORM right fill");
      if (sb_shift(SB_NORM, 64'h0000_007F_FFFF_FFFF, 8'd1) != 64'hFFFF_FFBF_FFFF_FFFF)
        fail("model: NORM right fill of ones");
      if (sb_shift(SB_NORM, 64'h0000_0012_3456_789A, 8'h80) != 64'd0)
        fail("model: NORM by -128");
      if (sb_shift(SB_NORM, 64'h0000_0012_3456_789A, 8'h7F) != 64'hFFFF_FFFF_FFFF_FFFF)
        fail("model: NORM by 127");
      if (exp_value(64'd0) != 8'hD9 || exp_value(64'hFFFF_FFFF_FFFF_FFFF) != 8'hD9)
        fail("model: EXP of 0 and -1");
      if (exp_value(64'h0000_007F_FFFF_FFFF) != 8'd0 || exp_value(64'h0000_0080_0000_0000) != 8'd0)
        fail("model: EXP of the extremes");
      if (exp_value(64'h0000_00C0_0000_0000) != 8'hFF || exp_value(64'h0000_0000_4000_0000) != 8'hF8)
        fail("model: EXP counts");
      if (lane_product(0, 1'b0, 64'h8000_8000_8000_8000, 64'h8000_8000_8000_8000) != 0 ||
          lane_product(1, 1'b0, 64'h8000_8000_8000_8000, 64'h8000_8000_8000_8000) != 64'sh8000_0000)
        fail("model: complex product");
      if (lane_product(2, 1'b1, 64'h8000_8000_8000_8000, 64'h8000_8000_8000_8000) != 64'sh8000_0000 ||
          lane_product(3, 1'b1, 64'h0002_0003_0000_0000, 64'h0005_0007_0000_0000) != -1)
        fail("model: conjugate product");
      if (round_sat(40'd16384, s) != 16'd1 || s)
        fail("model: round tie up");
      if (round_sat(-40'sd16384, s) != 16'd0 || round_sat(-40'sd16385, s) != 16'hFFFF)
        fail("model: round negative ties");
      if (round_sat(40'd1073709056, s) != 16'h7FFF || s)
        fail("model: largest unsaturated value");
      if (round_sat(40'd1073725440, s) != 16'h7FFF || !s)
        fail("model: first saturated value");
      if (round_sat(-40'sd2147483648, s) != 16'h8000 || !s)
        fail("model: negative saturation");
      acc = acc_add(40'h7F_FFFF_FFFF, 1, o);
      if (acc != 40'h80_0000_0000 || !o)
        fail("model: accumulator overflow");
      acc = acc_add(40'h80_0000_0000, -1, o);
      if (acc != 40'h7F_FFFF_FFFF || !o)
        fail("model: accumulator underflow");
      if (!branch_taken(BR_LT, 2'd0, 64'h80, 64'h7F) || branch_taken(BR_LTU, 2'd0, 64'h80, 64'h7F))
        fail("model: branch compare");
    endfunction

    // Result of one operation stored two bundles later
    int result_slot = 0;

    function void push_result(bit [95:0] d0);
      int rd;
      rd = 100 + (result_slot % 16);
      result_slot++;
      push(1'b1, with_store(d0 | (96'(rd) << 81), 100 + ((result_slot + 13) % 16)), 1'b0, '0);
    endfunction

    task test_datapath();
      bit [63:0] operands[24];
      int amounts[22];
      model_self_check();
      operands = '{64'h0000_0000_0000_0000, 64'hFFFF_FFFF_FFFF_FFFF, 64'h7F7F_7F7F_7F7F_7F7F,
                   64'h8080_8080_8080_8080, 64'h00FF_00FF_00FF_00FF, 64'h0001_0001_0001_0001,
                   64'h0000_00FF_FFFF_FFFF, 64'hABCD_007F_FFFF_FFFF, 64'h1234_0080_0000_0000,
                   64'h0000_0000_0000_0001, 64'hDEAD_BEEF_CAFE_F00D, 64'h0123_4567_89AB_CDEF,
                   64'h8000_8000_8000_8000, 64'h7FFF_7FFF_7FFF_7FFF, 64'h0000_0040_0000_0000,
                   64'h0000_00C0_0000_0000, 64'h0000_0000_4000_0000, 64'h5555_5555_5555_5555,
                   64'hAAAA_AAAA_AAAA_AAAA, 64'h0000_0000_FFFF_FFFF, 64'hFFFF_FFFF_0000_0000,
                   64'h0000_0000_8000_0000, 64'h0000_7FFF_FFFF_FFFF, 64'hFFFF_FF00_0000_0005};
      amounts = '{0, 1, -1, 7, -7, 8, -8, 31, -33, 38, -38, 39, -39, 40, -40, 41, -41, 63, -64, 100, 127, -128};
      for (int i = 0; i < 24; i++)
        queue_load(i, operands[i]);
      for (int i = 24; i < 128; i++)
        queue_load(i, rng.next());
      wait_idle(4);
      exact_stall = 1'b1;

      // Adder, compare and logic at every width on pairs of corner values
      $display("datapath: adder, compare and logic");
      for (int op = SB_ADD; op <= SB_MOV; op++)
        for (int w = 0; w < 4; w++)
          for (int p = 0; p < 24; p++)
            push_result(sb_reg(op, w, 0, p, (p * 7 + 3) % 24));
      for (int w = 0; w < 4; w++)
        for (int p = 0; p < 24; p++) begin
          push_result(sb_reg(SB_CMPEQ, w, 0, p, p));
          push_result(sb_imm_op(SB_ADD, w, 0, p, 32'h8000_0001));
          push_result(sb_imm_op(SB_CMPLT, w, 0, p, 32'hFFFF_FFFF));
        end
      push_result(sb_imm_op(SB_MOV, 0, 0, 0, 32'h8000_0000));
      push_result(sb_imm_op(SB_MOV, 0, 0, 0, 32'h7FFF_FFFF));

      // Shifts at the field edges, by immediate and by register
      $display("datapath: shifts");
      for (int op = SB_LSH; op <= SB_NORM; op++)
        foreach (amounts[i])
          for (int p = 0; p < 24; p += 3)
            push_result(sb_imm_op(op, 0, 0, (p + i) % 24, 32'(amounts[i])));
      for (int op = SB_LSH; op <= SB_NORM; op++)
        for (int p = 0; p < 24; p++)
          push_result(sb_reg(op, 0, 0, p, 23));

      // Exponents and the block exponent
      $display("datapath: exponent detect and block exponent");
      push_result(sb_reg(SB_BEXR, 0, 0, 0, 0));
      for (int p = 0; p < 24; p++) begin
        push_result(sb_reg(SB_EXP, 0, 0, p, 0));
        if (p % 6 == 5)
          push_result(sb_reg(SB_BEXR, 0, 0, 0, 0));
      end
      push_result(sb_reg(SB_EXP, 0, 0, 9, 0));
      push_result(sb_reg(SB_EXP, 0, 0, 16, 0));
      push_empty(16);
      wait_idle(4);
      cfg_check(CSR_BLKEXP);
      cfg_write_reg(CSR_BLKEXP, 32'h0000_0005);
      wait_idle(12);
      push_result(sb_reg(SB_EXP, 0, 0, 1, 0));
      push_result(sb_reg(SB_BEXR, 0, 0, 0, 0));
      push_result(sb_reg(SB_BEXR, 0, 0, 0, 0));
      push_empty(16);
      wait_idle(4);
      cfg_check(CSR_BLKEXP);

      // Branch conditions at every width
      $display("datapath: branches");
      for (int cond = 0; cond < 8; cond++)
        for (int w = 0; w < 4; w++)
          for (int p = 0; p < 24; p += 2) begin
            push(1'b1, sb_branch(cond, w, p, (p * 5 + 1) % 24, 32'h1000_0000 + 32'(cond * 256 + w * 16 + p)), 1'b0, '0);
            push(1'b1, sb_branch(cond, w, p, p, 32'h2000_0000 + 32'(p)), 1'b0, '0);
          end
      push(1'b1, enc_sb(SB_BR, 0, 1'b1, 0, 2, 3, 0, 1'b0, BR_LT, 32'hCAFE_0000), 1'b0, '0);

      // MAC lanes, rounding ties and saturation
      $display("datapath: MAC lanes, rounding and saturation");
      queue_load(30, 64'h0000_4000_0000_4000);
      queue_load(31, 64'h0000_0001_0000_0001);
      queue_load(32, 64'h0000_C000_0000_BFFF);
      queue_load(33, 64'h0000_3FFF_0000_7FFF);
      queue_load(34, 64'h0001_0000_0000_0001);
      queue_load(35, 64'h0000_C000_FFFF_FFFF);
      wait_idle(2);
      for (int a = 12; a <= 13; a++)
        for (int b = 12; b <= 13; b++)
          for (int op = MAC_CMUL; op <= MAC_CMULC; op += 2) begin
            push(1'b0, '0, 1'b1, mac(op, 1'b1, 1'b0, 40, a, b));
            push_empty(3);
            push(1'b1, store_only(40), 1'b0, '0);
          end
      for (int a = 30; a <= 35; a++)
        for (int b = 30; b <= 35; b++) begin
          push(1'b0, '0, 1'b1, mac((a + b) % 2 ? MAC_CMULC : MAC_CMUL, 1'b1, (a + b) % 4 > 1, 41, a, b));
          push(1'b0, '0, 1'b1, mac((a + b) % 2 ? MAC_CMACC : MAC_CMAC, 1'b1, (a + b) % 4 > 1, 42, a, 10));
          push_empty(2);
          push(1'b1, store_only(41), 1'b0, '0);
          push(1'b1, store_only(42), 1'b0, '0);
        end

      // Two accumulator sets, clear, write-back alone, and overflow
      push(1'b0, '0, 1'b1, mac(MAC_ACCCLR, 1'b1, 1'b0, 43, 0, 0));
      push(1'b0, '0, 1'b1, mac(MAC_CMUL, 1'b0, 1'b1, 44, 10, 11));
      push(1'b0, '0, 1'b1, mac(MAC_CMAC, 1'b0, 1'b0, 44, 10, 11));
      push(1'b0, '0, 1'b1, mac(MAC_ACCWB, 1'b0, 1'b0, 45, 0, 0));
      push(1'b0, '0, 1'b1, mac(MAC_ACCWB, 1'b1, 1'b1, 46, 0, 0));
      push(1'b0, '0, 1'b1, mac(MAC_ACCCLR, 1'b1, 1'b1, 47, 0, 0));
      push(1'b0, '0, 1'b1, mac(MAC_ACCWB, 1'b0, 1'b1, 48, 0, 0));
      push_empty(4);
      push_stores(43, 48, 1);
      wait_idle(4);
      cfg_check(CSR_STATUS);
      push(1'b0, '0, 1'b1, mac(MAC_CMUL, 1'b0, 1'b0, 0, 12, 12));
      for (int i = 0; i < 258; i++)
        push(1'b0, '0, 1'b1, mac(MAC_CMACC, i % 64 == 63, 1'b0, 49 + (i / 64), 12, 12));
      push(1'b0, '0, 1'b1, mac(MAC_ACCWB, 1'b0, 1'b0, 54, 0, 0));
      push_empty(4);
      push_stores(49, 54, 1);
      wait_idle(8);
      cfg_check(CSR_STATUS);
      cfg_write_reg(CSR_STATUS, 32'd3);
      cfg_check(CSR_STATUS);
    endtask

    // Rounding ties of MAC write-back

    localparam int HALF = 16384;
    localparam int TIE_SCALE_REG = 58;
    localparam int TIE_UNIT_REG = 59;
    localparam int TIE_FIRST_REG = 60;

    // Kinds of write-back lane that the tie run counts
    localparam int TIE_POSITIVE_ODD = 0;
    localparam int TIE_POSITIVE_EVEN = 1;
    localparam int TIE_NEGATIVE_ODD = 2;
    localparam int TIE_NEGATIVE_EVEN = 3;
    localparam int TIE_UPPER_INSIDE = 4;
    localparam int TIE_UPPER_OVER = 5;
    localparam int TIE_LOWER_INSIDE = 6;
    localparam int TIE_LOWER_OVER = 7;
    localparam int TIE_ABOVE = 8;
    localparam int TIE_BELOW = 9;
    localparam int TIE_OTHER = 10;
    localparam int TIE_KINDS = 11;

    tie_case_t ties[$];
    int tie_counts[TIE_KINDS];
    int tie_lanes_checked = 0;

    // Lanes in groups of four, one group per write-back, with the answers of round half up
    function void tie_table();
      ties = '{
        // Small ties of both parities
        '{     0, HALF,          1, 1'b0},
        '{     1, HALF,          2, 1'b0},
        '{     2, HALF,          3, 1'b0},
        '{     3, HALF,          4, 1'b0},
        '{    -1, HALF,          0, 1'b0},
        '{    -2, HALF,         -1, 1'b0},
        '{    -3, HALF,         -2, 1'b0},
        '{    -4, HALF,         -3, 1'b0},

        // Larger ties
        '{  1000, HALF,       1001, 1'b0},
        '{ 12345, HALF,      12346, 1'b0},
        '{ -1001, HALF,      -1000, 1'b0},
        '{-20000, HALF,     -19999, 1'b0},

        // One step either side of half
        '{     0, HALF + 1,      1, 1'b0},
        '{     0, HALF - 1,      0, 1'b0},
        '{    -1, HALF + 1,      0, 1'b0},
        '{    -1, HALF - 1,     -1, 1'b0},
        '{     2, HALF + 1,      3, 1'b0},
        '{     3, HALF - 1,      3, 1'b0},
        '{    -2, HALF + 1,     -1, 1'b0},
        '{    -3, HALF - 1,     -3, 1'b0},

        // Upper bound, not clipped
        '{ 32766, HALF,      32767, 1'b0},
        '{ 32765, HALF,      32766, 1'b0},
        '{ 32766, HALF - 1,  32766, 1'b0},
        '{ 32767, HALF - 1,  32767, 1'b0},

        // Upper bound, the tie clips
        '{ 32767, HALF,      32767, 1'b1},
        '{ 32766, HALF + 1,  32767, 1'b0},
        '{ 16383, HALF,      16384, 1'b0},
        '{-16384, HALF,     -16383, 1'b0},

        // Lower bound, not clipped
        '{-32768, HALF,     -32767, 1'b0},
        '{-32767, HALF,     -32766, 1'b0},
        '{-32769, HALF,     -32768, 1'b0},
        '{-32769, HALF + 1, -32768, 1'b0},

        // Lower bound, clipped
        '{-32770, HALF,     -32768, 1'b1},
        '{-32769, HALF - 1, -32768, 1'b1},
        '{-32768, HALF - 1, -32768, 1'b0},
        '{-32767, HALF - 1, -32767, 1'b0},

        // Past the upper bound, and both bounds exactly
        '{ 32768, HALF,      32767, 1'b1},
        '{ 32767, HALF + 1,  32767, 1'b1},
        '{ 32767, 0,         32767, 1'b0},
        '{-32768, 0,        -32768, 1'b0}
      };
    endfunction

    function int tie_kind(tie_case_t c);
      if (c.fraction == HALF + 1)
        return TIE_ABOVE;
      if (c.fraction == HALF - 1)
        return TIE_BELOW;
      if (c.fraction != HALF)
        return TIE_OTHER;
      if (c.whole >= 32767)
        return TIE_UPPER_OVER;
      if (c.whole >= 32765)
        return TIE_UPPER_INSIDE;
      if (c.whole < -32768)
        return TIE_LOWER_OVER;
      if (c.whole <= -32767)
        return TIE_LOWER_INSIDE;
      if (c.whole >= 0)
        return (c.whole % 2 != 0) ? TIE_POSITIVE_ODD : TIE_POSITIVE_EVEN;
      return (c.whole % 2 != 0) ? TIE_NEGATIVE_ODD : TIE_NEGATIVE_EVEN;
    endfunction

    function string tie_kind_name(int kind);
      case (kind)
        TIE_POSITIVE_ODD:  return "half, positive, odd truncated result";
        TIE_POSITIVE_EVEN: return "half, positive, even truncated result";
        TIE_NEGATIVE_ODD:  return "half, negative, odd truncated result";
        TIE_NEGATIVE_EVEN: return "half, negative, even truncated result";
        TIE_UPPER_INSIDE:  return "half, just inside the upper bound";
        TIE_UPPER_OVER:    return "half, rounding at or over the upper bound";
        TIE_LOWER_INSIDE:  return "half, just inside the lower bound";
        TIE_LOWER_OVER:    return "half, truncated below the lower bound";
        TIE_ABOVE:         return "just above half";
        TIE_BELOW:         return "just below half";
        default:           return "other fractions";
      endcase
    endfunction

    function bit [39:0] tie_value(tie_case_t c);
      return 40'(longint'(c.whole) * 32768 + longint'(c.fraction));
    endfunction

    // Check one written-back word against the table
    function void tie_store(logic [63:0] data);
      tie_word_t word;
      tie_case_t c;
      word = tie_words.pop_front();
      for (int lane = 0; lane < 4; lane++) begin
        c = ties[4 * word.group + lane];
        tie_counts[tie_kind(c)]++;
        tie_lanes_checked++;
        if (data[lane * 16 +: 16] !== word.data[lane * 16 +: 16])
          fail($sformatf("ties: group %0d lane %0d (truncated %0d, fraction %0d) wrote %0d, the table gives %0d",
                         word.group, lane, c.whole, c.fraction, $signed(data[lane * 16 +: 16]), c.rounded));
      end
    endfunction

    task test_ties();
      bit [63:0] high;
      bit [63:0] middle;
      bit [63:0] low;
      bit [31:0] status;
      bit [15:0] rounded;
      bit saturated;
      bit clipped;
      int groups;
      int first;
      int rd;
      tie_word_t word;
      tie_table();
      groups = ties.size() / 4;
      if (ties.size() % 4 != 0)
        fail($sformatf("ties: the table holds %0d lanes, not whole groups of four", ties.size()));
      for (int kind = 0; kind < TIE_KINDS; kind++)
        tie_counts[kind] = 0;

      // Hold the model to the table
      $display("ties: %0d lanes against the model", ties.size());
      foreach (ties[i]) begin
        rounded = round_sat(tie_value(ties[i]), saturated);
        if ($signed(rounded) != ties[i].rounded || saturated != ties[i].clipped)
          fail($sformatf("ties: the model rounds %0d + %0d/32768 to %0d (clipped %b), the table gives %0d (clipped %b)",
                         ties[i].whole, ties[i].fraction, $signed(rounded), saturated, ties[i].rounded, ties[i].clipped));
      end

      // Load the operands of every group
      // Each lane's y is -2^15 or 1, so x alone sets the product. The truncated result is
      // split over two products because one product reaches only 2^30.
      queue_load(TIE_SCALE_REG, 64'h0000_8000_0000_8000);
      queue_load(TIE_UNIT_REG, 64'h0000_0001_0000_0001);
      for (int g = 0; g < groups; g++) begin
        for (int lane = 0; lane < 4; lane++) begin
          tie_case_t c;
          c = ties[4 * g + lane];
          high[lane * 16 +: 16] = 16'(-(c.whole / 2));
          middle[lane * 16 +: 16] = 16'(-(c.whole - c.whole / 2));
          low[lane * 16 +: 16] = 16'(c.fraction);
        end
        queue_load(TIE_FIRST_REG + 3 * g, high);
        queue_load(TIE_FIRST_REG + 3 * g + 1, middle);
        queue_load(TIE_FIRST_REG + 3 * g + 2, low);
      end
      wait_idle(4);

      // Accumulate, write back and store each group, then read the saturation flag
      $display("ties: %0d groups of four lanes", groups);
      for (int g = 0; g < groups; g++) begin
        bit set;
        bit conjugate;
        set = g % 2;
        conjugate = g % 4 >= 2;
        first = TIE_FIRST_REG + 3 * g;
        rd = TIE_FIRST_REG + 3 * groups + g;
        push(1'b0, '0, 1'b1, mac(conjugate ? MAC_CMULC : MAC_CMUL, 1'b0, set, 0, first, TIE_SCALE_REG));
        push(1'b0, '0, 1'b1, mac(conjugate ? MAC_CMACC : MAC_CMAC, 1'b0, set, 0, first + 1, TIE_SCALE_REG));
        if (g % 3 == 2) begin
          push(1'b0, '0, 1'b1, mac(MAC_CMAC, 1'b0, set, 0, first + 2, TIE_UNIT_REG));
          push(1'b0, '0, 1'b1, mac(MAC_ACCWB, 1'b0, set, rd, 0, 0));
        end else begin
          push(1'b0, '0, 1'b1, mac(MAC_CMAC, 1'b1, set, rd, first + 2, TIE_UNIT_REG));
        end
        push_empty(3);
        push(1'b1, store_only(rd), 1'b0, '0);
        word.group = g;
        clipped = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          word.data[lane * 16 +: 16] = 16'(ties[4 * g + lane].rounded);
          clipped |= ties[4 * g + lane].clipped;
        end
        tie_words.push_back(word);
        wait_idle(8);
        cfg_read(CSR_STATUS, status);
        if (status[1] !== clipped)
          fail($sformatf("ties: saturation flag %b after group %0d, the table gives %b", status[1], g, clipped));
        if (status[1])
          cfg_write_reg(CSR_STATUS, 32'd2);
      end

      // Report the lanes of each kind
      if (tie_words.size() != 0)
        fail($sformatf("ties: %0d write-back stores never came out", tie_words.size()));
      $display("ties: %0d lanes checked against the table", tie_lanes_checked);
      for (int kind = 0; kind < TIE_KINDS; kind++) begin
        $display("ties: %2d %s", tie_counts[kind], tie_kind_name(kind));
        if (kind != TIE_OTHER && tie_counts[kind] == 0)
          fail($sformatf("ties: no lane of the kind '%s'", tie_kind_name(kind)));
      end
    endtask

  endclass

  exu_tests tests;

  // Drive the inputs for the next edge
  task automatic drive_next();
    step_t s;
    bit stalled;
    stalled = op_stall !== 1'b0;
    driven_from_prog = 1'b0;
    s = '{default: '0};
    if (!stalled) begin
      if (prog.size() == 0 && gen_random)
        prog.push_back(tests.random_step());
      if (prog.size() == 0 && tests.gen_chase)
        prog.push_back(tests.chase_step());
      if (prog.size() > 0) begin
        s = prog[0];
        driven_from_prog = 1'b1;
      end
    end else if (junk_on) begin
      s = tests.junk_step();
    end else if (prog.size() > 0) begin
      s = prog[0];
      s.ld = 1'b0;
    end
    op0_valid = s.v0;
    op0_data = s.d0;
    op1_valid = s.v1;
    op1_data = s.d1;
    driven = s;

    // Load return for the same edge
    driven_load = 1'b0;
    if (timed_loads.size() > 0 && anchor_edge >= 0 && anchor_edge + timed_loads[0].offset == cyc + 1) begin
      timed_load_t t;
      t = timed_loads.pop_front();
      if (driven_from_prog && s.ld)
        fail("a timed load and a program load fall on one edge");
      driven.tag = t.tag;
      driven.data = t.data;
      driven_load = 1'b1;
      if (timed_loads.size() == 0)
        anchor_edge = -1;
    end else if (driven_from_prog && s.ld) begin
      driven_load = 1'b1;
    end else if (loads.size() > 0) begin
      load_t l;
      l = loads.pop_front();
      driven.tag = l.tag;
      driven.data = l.data;
      driven_load = 1'b1;
    end else if (rand_load_pct > 0 && rng.chance(rand_load_pct)) begin
      int tag;
      tag = tests.pick_any();
      if (rand_load_bank >= 0)
        tag = (tag & ~1) | rand_load_bank;
      driven.tag = 7'(tag);
      driven.data = rng.next();
      known[tag] = 1'b1;
      driven_load = 1'b1;
    end
    if (driven_load) begin
      recent_tags.push_front(int'(driven.tag));
      if (recent_tags.size() > 8)
        void'(recent_tags.pop_back());
    end
    ld_valid = driven_load;
    ld_tag = driven_load ? driven.tag : 7'd0;
    ld_data = driven_load ? driven.data : 64'd0;
  endtask

  // Compare the outputs of cycle k with the model
  function automatic void check_outputs(int k, logic s_stv, logic [63:0] s_std, logic s_brv,
                                        logic s_brt, logic [31:0] s_brtg);
    port_expect_t st;
    port_expect_t br;
    st = model.store_expect(k);
    br = model.branch_expect(k);
    if (k < 5)
      return;
    if (st.valid) begin
      if (s_stv !== 1'b1)
        fail($sformatf("store expected (data %016h), st_valid %b", st.data, s_stv));
      else if (st.known && s_std !== st.data)
        fail($sformatf("st_data %016h, expected %016h", s_std, st.data));
      else if (!st.known)
        model.unknown_outputs++;
      else
        stores_checked++;
    end else if (s_stv !== 1'b0 || s_std !== 64'd0) begin
      fail($sformatf("no store expected, st_valid %b st_data %016h", s_stv, s_std));
    end
    if (br.valid) begin
      if (s_brv !== 1'b1)
        fail($sformatf("branch expected (taken %b target %08h), br_valid %b", br.taken, br.data[31:0], s_brv));
      else if (s_brtg !== br.data[31:0])
        fail($sformatf("br_target %08h, expected %08h", s_brtg, br.data[31:0]));
      else if (br.known && s_brt !== br.taken)
        fail($sformatf("br_taken %b, expected %b (target %08h)", s_brt, br.taken, br.data[31:0]));
      else if (!br.known)
        model.unknown_outputs++;
      else
        branches_checked++;
    end else if (s_brv !== 1'b0 || s_brt !== 1'b0 || s_brtg !== 32'd0) begin
      fail($sformatf("no branch expected, br_valid %b br_taken %b br_target %08h", s_brv, s_brt, s_brtg));
    end
  endfunction

  // Core-clock monitor and driver
  always @(posedge core_clk) begin : core_monitor
    int k;
    logic s_stall;
    logic s_stv;
    logic [63:0] s_std;
    logic s_brv;
    logic s_brt;
    logic [31:0] s_brtg;
    bit accepted;
    bit predicted;
    string line;
    cyc = cyc + 1;
    k = cyc;
    s_stall = op_stall;
    s_stv = st_valid;
    s_std = st_data;
    s_brv = br_valid;
    s_brt = br_taken;
    s_brtg = br_target;
    accepted = s_stall === 1'b0;

    // Intake must refuse every bundle while it is in reset
    if (k >= 4 && k >= core_fall_edge + 3 && k <= core_rise_edge + 3 && s_stall !== 1'b1)
      fail($sformatf("op_stall is %b at an edge where the intake is in reset (core_rst_n low from before edge %0d)",
                     s_stall, core_fall_edge));
    if (k == core_rise_edge + 4 && s_stall !== 1'b0)
      fail($sformatf("op_stall is %b one edge after the intake left reset", s_stall));
    if (k > 4 && exact_stall && model.stall_known(k, predicted) && s_stall !== predicted)
      fail($sformatf("op_stall %b, the reservation rule gives %b (queues %0d/%0d)", s_stall, predicted,
                     model.queue_count[0], model.queue_count[1]));
    if (exact_stall && (model.queue_count[0] > QUEUE_DEPTH || model.queue_count[1] > QUEUE_DEPTH))
      fail($sformatf("the load queues would hold %0d/%0d loads", model.queue_count[0], model.queue_count[1]));
    if (!exact_stall)
      queue_depth_valid = 1'b0;
    if (s_stall === 1'b1 && !model.edge_in_reset(k))
      stall_run++;
    else
      stall_run = 0;
    if (stall_run == 400)
      fail("op_stall has been high for 400 cycles out of reset");
    if (k > 4 && s_stall !== 1'b0 && s_stall !== 1'b1)
      fail("op_stall is unknown after reset");

    // Load and bundle taken at this edge
    if (driven_load)
      model.load(k, driven.tag, driven.data);
    if (accepted) begin
      if (!rules.commit(driven.v0, driven.d0, driven.v1, driven.d1))
        fail($sformatf("stimulus broke a program rule in bundle %0d:%s", rules.count, rules.message));
      model.accept(k, driven.v0, driven.d0, driven.v1, driven.d1);
      accepted_total++;
      if (driven.v1 && mac_multiplies(mac_opcode(driven.d1)))
        mul_total++;
      if (driven.v0 && sb_opcode(driven.d0) >= SB_ADD && sb_opcode(driven.d0) <= SB_BR)
        sb_total++;
      if (driven_from_prog && prog.size() > 0)
        void'(prog.pop_front());
      if (driven_from_prog && driven.anchor)
        anchor_edge = k;
      if (driven_from_prog && driven.mark) begin
        mark_cycle.push_back(k);
        mark_mul.push_back(mul_total);
        mark_sb.push_back(sb_total);
        mark_stall.push_back(stall_total);
      end
    end else if (k > 4) begin
      stall_total++;
    end
    model.edge_step(k, s_stall !== 1'b0);
    check_outputs(k, s_stv, s_std, s_brv, s_brt, s_brtg);

    // Check a tie-run store against its table
    if (s_stv === 1'b1 && tie_words.size() > 0)
      tests.tie_store(s_std);

    // Port trace once reset has acted, one line whenever an output changes
    if (trace_on && k >= 5) begin
      line = $sformatf("%b %b %h %b %b %h %b %h %h", s_stall, s_stv, s_std, s_brv, s_brt, s_brtg,
                       cfg_ack, cfg_rdata, scan_out);
      if (line != trace_last)
        $display("TRACE %0d %s", k, line);
      trace_last = line;
    end

    #(drive_delay);
    drive_next();
  end

  // Register-port monitor
  always @(posedge cfg_clk) begin : cfg_monitor
    ccyc = ccyc + 1;
    if (ccyc >= cfg_fall_edge + 3 && ccyc <= cfg_rise_edge + 2) begin
      if (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0)
        fail($sformatf("cfg_ack %b cfg_rdata %08h while the register port is in reset", cfg_ack, cfg_rdata));
    end else if (!cfg_busy && ccyc > cfg_idle_since + 1 && ccyc > cfg_rise_edge + 2 && cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack %b with no request", cfg_ack));
    end

    // Read data of an acknowledge taken before the register-port reset acts
    if (cut_read_id && ccyc >= cfg_fall_edge && ccyc <= cfg_fall_edge + 2 && cfg_ack === 1'b1 && cfg_rdata !== 32'h4558_5501)
      fail($sformatf("cfg_rdata %08h with cfg_ack for a read of ID cut by a register-port reset", cfg_rdata));

    // Read data only while a read is acknowledged
    if (ccyc >= cfg_fall_edge + 3) begin
      if (cfg_ack !== 1'b1 && cfg_rdata !== 32'd0)
        fail($sformatf("cfg_rdata %08h while cfg_ack is %b", cfg_rdata, cfg_ack));
      else if (cfg_ack === 1'b1 && cfg_busy && cfg_busy_write && cfg_rdata !== 32'd0)
        fail($sformatf("cfg_rdata %08h while a write is acknowledged", cfg_rdata));
      else if (cfg_ack === 1'b1 && cfg_rdata !== 32'd0)
        cfg_rdata_seen++;
    end
  end

  // Run control

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.01725;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace_on = $test$plusargs("trace");
    drive_delay = core_period * 0.4;
    watchdog_ns = 400000.0;
    model = new();
    rules = new();
    rng = new(64'(seed) * 64'd7919 + 64'(test_name.len()));
    cfg_phase = 3.1 + real'(rng.range(0, 150)) / 10.0;
    for (int r = 0; r < 128; r++)
      known[r] = 1'b0;
    op0_data = '0;
    op0_valid = 1'b0;
    op1_data = '0;
    op1_valid = 1'b0;
    ld_valid = 1'b0;
    ld_tag = '0;
    ld_data = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    driven = '{default: '0};
    driven_from_prog = 1'b0;
    driven_load = 1'b0;
    $display("exu_tb: test %s, seed %0d, core period %0.5f ns", test_name, seed, core_period);
    run_clocks();

    tests = new();
    tests.power_up();
    case (test_name)
      "workload":   tests.test_workload();
      "random":     tests.test_random();
      "bypass":     tests.test_bypass();
      "order":      tests.test_order();
      "ports":      tests.test_ports();
      "core_reset": tests.test_core_reset();
      "regport":    tests.test_regport();
      "cfg_reset":  tests.test_cfg_reset();
      "datapath":   tests.test_datapath();
      "ties":       tests.test_ties();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    tests.wait_idle(12);

    // Summary
    if (model.placement_failures != 0)
      fail($sformatf("%0d accepted writes found no port edge in their window", model.placement_failures));
    if (rules.violations != 0)
      fail($sformatf("%0d bundles broke a program rule", rules.violations));
    $display("exu_tb: %0d cycles, %0d bundles, %0d stall cycles, %0d loads dropped in reset",
             cyc, accepted_total, stall_total, model.loads_dropped);
    $display("exu_tb: %0d stores and %0d branches checked, %0d outputs not predictable, %0d register-port reads checked",
             stores_checked, branches_checked, model.unknown_outputs, csr_reads_checked);
    $display("exu_tb: %0d cfg_clk edges with read data on the port", cfg_rdata_seen);
    if (queue_depth_valid)
      $display("exu_tb: deepest load queues %0d even, %0d odd", model.queue_max[0], model.queue_max[1]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("exu_tb: %0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

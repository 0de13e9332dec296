// Alamosa-EXU reference model

`timescale 1ns/1ps

package exu_model_pkg;

  // Shift/branch opcodes
  localparam int SB_NOP    = 0;
  localparam int SB_ADD    = 1;
  localparam int SB_SUB    = 2;
  localparam int SB_CMPEQ  = 3;
  localparam int SB_CMPLT  = 4;
  localparam int SB_CMPLTU = 5;
  localparam int SB_AND    = 6;
  localparam int SB_OR     = 7;
  localparam int SB_XOR    = 8;
  localparam int SB_ANDN   = 9;
  localparam int SB_MOV    = 10;
  localparam int SB_LSH    = 11;
  localparam int SB_ASH    = 12;
  localparam int SB_NORM   = 13;
  localparam int SB_EXP    = 14;
  localparam int SB_BEXR   = 15;
  localparam int SB_BR     = 16;

  // MAC opcodes
  localparam int MAC_NOP    = 0;
  localparam int MAC_CMUL   = 1;
  localparam int MAC_CMAC   = 2;
  localparam int MAC_CMULC  = 3;
  localparam int MAC_CMACC  = 4;
  localparam int MAC_ACCWB  = 5;
  localparam int MAC_ACCCLR = 6;

  // Branch conditions
  localparam int BR_EQ  = 0;
  localparam int BR_NE  = 1;
  localparam int BR_LT  = 2;
  localparam int BR_GE  = 3;
  localparam int BR_LTU = 4;
  localparam int BR_GEU = 5;
  localparam int BR_AL  = 6;
  localparam int BR_NV  = 7;

  // Register-port map
  localparam bit [7:0]  CSR_ID       = 8'h00;
  localparam bit [7:0]  CSR_CTRL     = 8'h04;
  localparam bit [7:0]  CSR_STATUS   = 8'h08;
  localparam bit [7:0]  CSR_BLKEXP   = 8'h0C;
  localparam bit [7:0]  CSR_BUNDLES  = 8'h10;
  localparam bit [7:0]  CSR_MACOPS   = 8'h14;
  localparam bit [7:0]  CSR_STALLS   = 8'h18;
  localparam bit [31:0] ID_VALUE     = 32'h4558_5501;
  localparam bit [7:0]  BLKEXP_RESET = 8'hD9;

  // Counter indices
  localparam int CNT_BUNDLES = 0;
  localparam int CNT_MACOPS  = 1;
  localparam int CNT_STALLS  = 2;

  // Visibility and latency
  localparam int VIS_ADDER   = 3;
  localparam int VIS_SHIFTER = 4;
  localparam int VIS_MAC     = 6;
  localparam int LAT_ADDER   = 1;
  localparam int LAT_SHIFTER = 2;
  localparam int LAT_MAC     = 4;

  // Load queue threshold
  localparam int QUEUE_THRESHOLD = 6;
  localparam int QUEUE_DEPTH     = 16;

  // Registers whose last write is this close to a core reset are unknown after it
  localparam int RESET_MARGIN = 32;

  // CSR timeline event kinds
  localparam int EV_BLKEXP = 0;
  localparam int EV_OVF    = 1;
  localparam int EV_SAT    = 2;
  localparam int EV_FLAGX  = 3;

  // Slot 0 fields
  function automatic int sb_opcode(bit [95:0] d);
    return int'(d[95:91]);
  endfunction

  function automatic bit [1:0] sb_width(bit [95:0] d);
    return d[90:89];
  endfunction

  function automatic bit sb_use_imm(bit [95:0] d);
    return d[88];
  endfunction

  function automatic int sb_rd(bit [95:0] d);
    return int'(d[87:81]);
  endfunction

  function automatic int sb_ra(bit [95:0] d);
    return int'(d[80:74]);
  endfunction

  function automatic int sb_rb(bit [95:0] d);
    return int'(d[73:67]);
  endfunction

  function automatic int sb_rs(bit [95:0] d);
    return int'(d[66:60]);
  endfunction

  function automatic bit sb_st_en(bit [95:0] d);
    return d[59];
  endfunction

  function automatic int sb_cond(bit [95:0] d);
    return int'(d[58:56]);
  endfunction

  function automatic bit [31:0] sb_imm(bit [95:0] d);
    return d[31:0];
  endfunction

  // Slot 1 fields
  function automatic int mac_opcode(bit [95:0] d);
    return int'(d[95:91]);
  endfunction

  function automatic bit mac_wb(bit [95:0] d);
    return d[90];
  endfunction

  function automatic bit mac_set(bit [95:0] d);
    return d[89];
  endfunction

  function automatic int mac_rd(bit [95:0] d);
    return int'(d[87:81]);
  endfunction

  function automatic int mac_ra(bit [95:0] d);
    return int'(d[80:74]);
  endfunction

  function automatic int mac_rb(bit [95:0] d);
    return int'(d[73:67]);
  endfunction

  // Encoders
  function automatic bit [95:0] enc_sb(int op, int width, bit use_imm, int rd, int ra, int rb,
                                       int rs, bit st_en, int cond, bit [31:0] imm);
    bit [95:0] d;
    d = '0;
    d[95:91] = 5'(op);
    d[90:89] = 2'(width);
    d[88] = use_imm;
    d[87:81] = 7'(rd);
    d[80:74] = 7'(ra);
    d[73:67] = 7'(rb);
    d[66:60] = 7'(rs);
    d[59] = st_en;
    d[58:56] = 3'(cond);
    d[31:0] = imm;
    return d;
  endfunction

  function automatic bit [95:0] enc_mac(int op, bit wb, bit set, int rd, int ra, int rb);
    bit [95:0] d;
    d = '0;
    d[95:91] = 5'(op);
    d[90] = wb;
    d[89] = set;
    d[87:81] = 7'(rd);
    d[80:74] = 7'(ra);
    d[73:67] = 7'(rb);
    return d;
  endfunction

  // Reserved fields must be zero
  function automatic bit sb_reserved_clear(bit [95:0] d);
    return d[55:32] == '0;
  endfunction

  function automatic bit mac_reserved_clear(bit [95:0] d);
    return d[88] == 1'b0 && d[66:0] == '0;
  endfunction

  // Operation classes
  function automatic bit sb_writes(int op);
    return op >= SB_ADD && op <= SB_BEXR;
  endfunction

  function automatic bit sb_is_shifter(int op);
    return op >= SB_LSH && op <= SB_BEXR;
  endfunction

  function automatic int sb_latency(int op);
    return sb_is_shifter(op) ? LAT_SHIFTER : LAT_ADDER;
  endfunction

  function automatic int sb_visible(int op);
    return sb_is_shifter(op) ? VIS_SHIFTER : VIS_ADDER;
  endfunction

  function automatic bit sb_reads_a(int op);
    return (op >= SB_ADD && op <= SB_ANDN) || (op >= SB_LSH && op <= SB_EXP) || op == SB_BR;
  endfunction

  function automatic bit sb_reads_b(int op, bit use_imm);
    if (op == SB_BR)
      return 1'b1;
    return op >= SB_ADD && op <= SB_NORM && !use_imm;
  endfunction

  function automatic bit mac_multiplies(int op);
    return op >= MAC_CMUL && op <= MAC_CMACC;
  endfunction

  function automatic bit mac_writes(int op, bit wb);
    return (mac_multiplies(op) && wb) || op == MAC_ACCWB;
  endfunction

  function automatic int lane_bits(bit [1:0] width);
    case (width)
      2'd0: return 8;
      2'd1: return 16;
      2'd2: return 32;
      default: return 40;
    endcase
  endfunction

  function automatic bit [63:0] sext40(bit [39:0] x);
    return {{24{x[39]}}, x};
  endfunction

  function automatic bit [63:0] sext32(bit [31:0] x);
    return {{32{x[31]}}, x};
  endfunction

  function automatic bit [63:0] sext8(bit [7:0] x);
    return {{56{x[7]}}, x};
  endfunction

  // Partitioned adder, compare and logic
  function automatic bit [63:0] sb_adder(int op, bit [1:0] width, bit [63:0] a, bit [63:0] b);
    bit [63:0] r;
    bit [63:0] mask;
    bit [63:0] sign;
    bit [63:0] la;
    bit [63:0] lb;
    bit [63:0] lr;
    int n;
    case (op)
      SB_AND:  return a & b;
      SB_OR:   return a | b;
      SB_XOR:  return a ^ b;
      SB_ANDN: return a & ~b;
      SB_MOV:  return b;
      default: ;
    endcase
    n = lane_bits(width);
    mask = (64'd1 << n) - 64'd1;
    sign = 64'd1 << (n - 1);
    r = '0;
    for (int lane = 0; lane * n < 64; lane++) begin
      if (width == 2'd3 && lane > 0)
        break;
      la = (a >> (lane * n)) & mask;
      lb = (b >> (lane * n)) & mask;
      case (op)
        SB_ADD:    lr = (la + lb) & mask;
        SB_SUB:    lr = (la - lb) & mask;
        SB_CMPEQ:  lr = (la == lb) ? mask : '0;
        SB_CMPLT:  lr = ((la ^ sign) < (lb ^ sign)) ? mask : '0;
        SB_CMPLTU: lr = (la < lb) ? mask : '0;
        default:   lr = '0;
      endcase
      r |= lr << (lane * n);
    end
    if (width == 2'd3)
      r = sext40(r[39:0]);
    return r;
  endfunction

  // Funnel shifts into the 40-bit field
  function automatic bit [63:0] sb_shift(int op, bit [63:0] a, bit [7:0] amount);
    bit [39:0] field;
    bit [39:0] r;
    bit [79:0] wide;
    int s;
    int m;
    field = a[39:0];
    s = int'($signed(amount));
    case (op)
      SB_LSH: begin
        if (s >= 0)
          r = (s >= 40) ? '0 : field << s;
        else
          r = (-s >= 40) ? '0 : field >> (-s);
        return {24'd0, r};
      end
      SB_ASH: begin
        if (s >= 0)
          r = (s >= 40) ? '0 : field << s;
        else begin
          m = -s;
          wide = {{40{field[39]}}, field};
          r = (m >= 40) ? {40{field[39]}} : 40'(wide >> m);
        end
        return sext40(r);
      end
      SB_NORM: begin
        m = -s;
        if (m >= 0)
          r = (m >= 40) ? '0 : field << m;
        else begin
          wide = {{40{~field[39]}}, field};
          r = (s >= 40) ? {40{~field[39]}} : 40'(wide >> s);
        end
        return sext40(r);
      end
      default: return '0;
    endcase
  endfunction

  // Redundant sign bits of the 40-bit field, 0 to 39
  function automatic int exp_count(bit [63:0] a);
    int count;
    count = 0;
    for (int i = 38; i >= 0; i--) begin
      if (a[i] != a[39])
        break;
      count++;
    end
    return count;
  endfunction

  function automatic bit [7:0] exp_value(bit [63:0] a);
    return 8'(-exp_count(a));
  endfunction

  // Branch condition on lane 0
  function automatic bit branch_taken(int cond, bit [1:0] width, bit [63:0] a, bit [63:0] b);
    bit [63:0] mask;
    bit [63:0] sign;
    bit [63:0] la;
    bit [63:0] lb;
    bit eq;
    bit lt;
    bit ltu;
    int n;
    n = lane_bits(width);
    mask = (64'd1 << n) - 64'd1;
    sign = 64'd1 << (n - 1);
    la = a & mask;
    lb = b & mask;
    eq = la == lb;
    ltu = la < lb;
    lt = (la ^ sign) < (lb ^ sign);
    case (cond)
      BR_EQ:   return eq;
      BR_NE:   return !eq;
      BR_LT:   return lt;
      BR_GE:   return !lt;
      BR_LTU:  return ltu;
      BR_GEU:  return !ltu;
      BR_AL:   return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Exact product of one MAC lane
  function automatic longint lane_product(int lane, bit conjugate, bit [63:0] a, bit [63:0] b);
    longint ar;
    longint ai;
    longint br;
    longint bi;
    int base;
    base = (lane / 2) * 32;
    ar = longint'($signed(a[base +: 16]));
    ai = longint'($signed(a[base + 16 +: 16]));
    br = longint'($signed(b[base +: 16]));
    bi = longint'($signed(b[base + 16 +: 16]));
    if (!conjugate)
      return (lane % 2 == 0) ? ar * br - ai * bi : ar * bi + ai * br;
    return (lane % 2 == 0) ? ar * br + ai * bi : ai * br - ar * bi;
  endfunction

  // Round half up and saturate one lane to 16 bits
  function automatic bit [15:0] round_sat(bit [39:0] v, output bit saturated);
    longint value;
    longint t;
    value = longint'($signed(v));
    t = (value + 64'sd16384) >>> 15;
    saturated = 1'b0;
    if (t > 32767) begin
      t = 32767;
      saturated = 1'b1;
    end
    if (t < -32768) begin
      t = -32768;
      saturated = 1'b1;
    end
    return 16'(t);
  endfunction

  // 40-bit accumulate with signed overflow
  function automatic bit [39:0] acc_add(bit [39:0] acc, longint p, output bit overflow);
    bit [39:0] addend;
    bit [39:0] sum;
    addend = 40'(p);
    sum = acc + addend;
    overflow = (acc[39] == addend[39]) && (sum[39] != acc[39]);
    return sum;
  endfunction

  // Pseudo-random numbers, identical in every simulator
  class exu_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == '0)
        state = 64'd1;
      repeat (8)
        void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      bit [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Program rules counted in accepted bundles
  class exu_rules;
    int count;
    int ready[128];
    int violations;
    string message;

    function new();
      count = 0;
      violations = 0;
      message = "";
      foreach (ready[i])
        ready[i] = 0;
    endfunction

    function bit can_read(int r, int bundle);
      return bundle >= ready[r];
    endfunction

    function bit can_write(int r, int bundle);
      return bundle >= ready[r];
    endfunction

    function int next_bundle();
      return count + 1;
    endfunction

    // Check one accepted bundle and record its writes
    function bit commit(bit v0, bit [95:0] d0, bit v1, bit [95:0] d1);
      int j;
      int op;
      bit ok;
      j = count + 1;
      ok = 1'b1;
      message = "";
      if (v0) begin
        op = sb_opcode(d0);
        if (!sb_reserved_clear(d0)) begin
          ok = 1'b0;
          message = {message, $sformatf(" slot 0 reserved bits set;")};
        end
        if (sb_reads_a(op) && !can_read(sb_ra(d0), j)) begin
          ok = 1'b0;
          message = {message, $sformatf(" rule 1: slot 0 reads r%0d before bundle %0d;", sb_ra(d0), ready[sb_ra(d0)])};
        end
        if (sb_reads_b(op, sb_use_imm(d0)) && !can_read(sb_rb(d0), j)) begin
          ok = 1'b0;
          message = {message, $sformatf(" rule 1: slot 0 reads r%0d before bundle %0d;", sb_rb(d0), ready[sb_rb(d0)])};
        end
        if (sb_st_en(d0) && !can_read(sb_rs(d0), j)) begin
          ok = 1'b0;
          message = {message, $sformatf(" rule 1: store reads r%0d before bundle %0d;", sb_rs(d0), ready[sb_rs(d0)])};
        end
        if (sb_writes(op) && !can_write(sb_rd(d0), j)) begin
          ok = 1'b0;
          message = {message, $sformatf(" rule 2: slot 0 writes r%0d before bundle %0d;", sb_rd(d0), ready[sb_rd(d0)])};
        end
      end
      if (v1) begin
        op = mac_opcode(d1);
        if (!mac_reserved_clear(d1)) begin
          ok = 1'b0;
          message = {message, $sformatf(" slot 1 reserved bits set;")};
        end
        if (mac_multiplies(op) && !can_read(mac_ra(d1), j)) begin
          ok = 1'b0;
          message = {message, $sformatf(" rule 1: slot 1 reads r%0d before bundle %0d;", mac_ra(d1), ready[mac_ra(d1)])};
        end
        if (mac_multiplies(op) && !can_read(mac_rb(d1), j)) begin
          ok = 1'b0;
          message = {message, $sformatf(" rule 1: slot 1 reads r%0d before bundle %0d;", mac_rb(d1), ready[mac_rb(d1)])};
        end
        if (mac_writes(op, mac_wb(d1)) && !can_write(mac_rd(d1), j)) begin
          ok = 1'b0;
          message = {message, $sformatf(" rule 2: slot 1 writes r%0d before bundle %0d;", mac_rd(d1), ready[mac_rd(d1)])};
        end
      end
      if (v0 && sb_writes(sb_opcode(d0)))
        note_write(sb_rd(d0), j + sb_latency(sb_opcode(d0)));
      if (v1 && mac_writes(mac_opcode(d1), mac_wb(d1)))
        note_write(mac_rd(d1), j + LAT_MAC);
      count = j;
      if (!ok)
        violations++;
      return ok;
    endfunction

    function void note_write(int r, int limit);
      if (limit > ready[r])
        ready[r] = limit;
    endfunction
  endclass

  // One write to a register, ranked by visible cycle, pipeline over load
  typedef struct {
    int        vis;
    bit        load;
    bit        known;
    bit [63:0] value;
  } rf_entry_t;

  typedef struct {
    int        accept_edge;
    bit        v0;
    bit [95:0] d0;
    bit        v1;
    bit [95:0] d1;
  } bundle_t;

  typedef struct {
    bit        valid;
    bit        known;
    bit        taken;
    bit [63:0] data;
  } port_expect_t;

  typedef struct {
    int        cycle;
    int        kind;
    bit        known;
    bit [7:0]  value;
  } csr_event_t;

  typedef struct {
    bit              in_reset;
    bit              ctrl;
    bit              ctrl_known;
    bit [1:0]        status;
    bit [1:0]        status_known;
    bit [7:0]        blkexp;
    bit              blkexp_known;
    bit [7:0]        blkexp_alt;
    bit              blkexp_has_alt;
    bit [2:0][63:0]  count_low;
    bit [2:0][63:0]  count_high;
    bit [2:0]        raw;
    bit [2:0]        counted;
    bit [3:0]        events;
  } csr_view_t;

  // Cycle-timed model of the cluster at its ports
  class exu_model;

    // Register file and in-flight values
    rf_entry_t rf[128][$];

    // Accumulators, two sets of four lanes
    bit [39:0] acc[2][4];
    bit        acc_known[2][4];

    // Block exponent as seen by operations
    bit [7:0]  blkexp;
    bit        blkexp_known;

    // Accepted bundles waiting for their read cycle
    bundle_t   pending[$];

    // Expected outputs by cycle
    port_expect_t st_expect[int];
    port_expect_t br_expect[int];

    // Core reset episodes
    int        reset_fall;
    int        reset_rise;
    int        reset_effect;

    // Write-port reservations and load queues
    int        reserved[2][32];
    int        queue_count[2];
    int        queue_max[2];
    bit        load_new;
    int        load_new_bank;
    bit        load_prev;
    int        load_prev_bank;
    bit        stall_predicted[int];
    int        placement_failures;

    // Register-port view by cycle
    csr_view_t  current;
    csr_view_t  history[$];
    csr_event_t events[$];
    bit [2:0]   raw_now;

    // Statistics
    int        loads_dropped;
    int        unknown_outputs;
    int        edge_now;

    function new();
      foreach (rf[r])
        rf[r].delete();
      foreach (acc[s, l]) begin
        acc[s][l] = '0;
        acc_known[s][l] = 1'b0;
      end
      blkexp = BLKEXP_RESET;
      blkexp_known = 1'b0;
      reset_fall = -1000;
      reset_rise = 1 << 30;
      reset_effect = -1000;
      foreach (reserved[b, i])
        reserved[b][i] = -1;
      queue_count[0] = 0;
      queue_count[1] = 0;
      queue_max[0] = 0;
      queue_max[1] = 0;
      load_new = 1'b0;
      load_new_bank = 0;
      load_prev = 1'b0;
      load_prev_bank = 0;
      placement_failures = 0;
      loads_dropped = 0;
      unknown_outputs = 0;
      edge_now = 0;
      raw_now = '0;
      current = '{default: '0};
      current.in_reset = 1'b1;
      history.delete();
      history.push_back(current);
    endfunction

    // Core reset timing as driven on core_rst_n
    function void core_reset_fall(int first_edge);
      reset_fall = first_edge;
      reset_effect = first_edge + 3;
      reset_rise = 1 << 30;
    endfunction

    function void core_reset_rise(int first_edge);
      reset_rise = first_edge;
    endfunction

    // The intake is in reset at this edge
    function bit edge_in_reset(int k);
      return k >= reset_fall + 3 && k <= reset_rise + 2;
    endfunction

    // Edges next to a reset where the stall is not predicted
    function bit stall_exempt(int k);
      return k >= reset_fall + 1 && k <= reset_rise + 4;
    endfunction

    // Youngest value visible in cycle v; older entries are dropped when prune is set
    function void read_reg(int r, int v, bit prune, output bit [63:0] value, output bit known);
      int best;
      int rank;
      int index;
      best = -1;
      index = -1;
      for (int i = 0; i < rf[r].size(); i++) begin
        if (rf[r][i].vis <= v) begin
          rank = rf[r][i].vis * 2 + (rf[r][i].load ? 0 : 1);
          if (rank > best) begin
            best = rank;
            index = i;
          end
        end
      end
      if (index < 0) begin
        value = '0;
        known = 1'b0;
        return;
      end
      value = rf[r][index].value;
      known = rf[r][index].known;
      if (prune) begin
        for (int i = rf[r].size() - 1; i >= 0; i--) begin
          rank = rf[r][i].vis * 2 + (rf[r][i].load ? 0 : 1);
          if (rank < best)
            rf[r].delete(i);
        end
      end
    endfunction

    // Drop values that no later read can select
    function void prune_all(int v);
      bit [63:0] value;
      bit known;
      foreach (rf[r])
        if (rf[r].size() > 1)
          read_reg(r, v, 1'b1, value, known);
    endfunction

    function void add_write(int r, int vis, bit load, bit known, bit [63:0] value);
      rf_entry_t entry;
      entry.vis = vis;
      entry.load = load;
      entry.known = known;
      entry.value = value;
      rf[r].push_back(entry);
    endfunction

    // Value the register holds once every write has landed
    function bit settled_known(int r, output bit [63:0] value);
      bit known;
      read_reg(r, 1 << 30, 1'b0, value, known);
      return known;
    endfunction

    // Load return captured at edge k
    function void load(int k, bit [6:0] tag, bit [63:0] data);
      if (edge_in_reset(k)) begin
        loads_dropped++;
        return;
      end
      add_write(int'(tag), k + 1, 1'b1, 1'b1, data);
      load_new = 1'b1;
      load_new_bank = int'(tag[0]);
    endfunction

    // Bundle accepted at edge k
    function void accept(int k, bit v0, bit [95:0] d0, bit v1, bit [95:0] d1);
      bundle_t b;
      b.accept_edge = k;
      b.v0 = v0;
      b.d0 = d0;
      b.v1 = v1;
      b.d1 = d1;
      pending.push_back(b);
      if (v0 || v1)
        raw_now[CNT_BUNDLES] = 1'b1;
      if (v1 && mac_multiplies(mac_opcode(d1)))
        raw_now[CNT_MACOPS] = 1'b1;
    endfunction

    // Everything that happens at edge k, after loads and acceptance
    function void edge_step(int k, bit stall_sampled);
      edge_now = k;
      if (k == reset_effect)
        do_core_reset(k);
      stall_step(k, stall_sampled);
      while (pending.size() > 0 && pending[0].accept_edge <= k - 2) begin
        bundle_t b;
        b = pending.pop_front();
        if (b.accept_edge == k - 2)
          execute(b);
      end
      if (k % 16 == 0)
        prune_all(k - 2);
      csr_step(k, stall_sampled);
    endfunction

    // Reset of the core domain, taking effect at edge k
    function void do_core_reset(int k);
      foreach (rf[r]) begin
        bit recent;
        recent = 1'b0;
        for (int i = 0; i < rf[r].size(); i++)
          if (rf[r][i].vis >= reset_fall - RESET_MARGIN)
            recent = 1'b1;
        if (recent) begin
          rf[r].delete();
          add_write(r, k, 1'b0, 1'b0, '0);
        end
      end
      foreach (acc[s, l]) begin
        acc[s][l] = '0;
        acc_known[s][l] = 1'b1;
      end
      blkexp = BLKEXP_RESET;
      blkexp_known = 1'b1;
      pending.delete();
      foreach (st_expect[c])
        if (c > k)
          st_expect.delete(c);
      foreach (br_expect[c])
        if (c > k)
          br_expect.delete(c);
      foreach (reserved[b, i])
        reserved[b][i] = -1;
      queue_count[0] = 0;
      queue_count[1] = 0;
      load_prev = 1'b0;
      load_new = 1'b0;
      events.delete();
    endfunction

    // Registers whose value a core reset made unknown
    function bit reg_known(int r);
      bit [63:0] value;
      return settled_known(r, value);
    endfunction

    // Earliest free edge of a window in the scratch row
    int scratch[32];

    function int place(int low, int high);
      for (int e = low; e <= high; e++) begin
        if (scratch[e % 32] != e) begin
          scratch[e % 32] = e;
          return e;
        end
      end
      return -1;
    endfunction

    function void place_bundle(bundle_t b);
      int a;
      int bank;
      a = b.accept_edge;
      if (b.v0 && sb_writes(sb_opcode(b.d0))) begin
        bank = sb_rd(b.d0) % 2;
        scratch = reserved[bank];
        if (place(a + 5, a + 7) < 0)
          placement_failures++;
        reserved[bank] = scratch;
      end
      if (b.v1 && mac_writes(mac_opcode(b.d1), mac_wb(b.d1))) begin
        bank = mac_rd(b.d1) % 2;
        scratch = reserved[bank];
        if (place(a + 7, a + 9) < 0)
          placement_failures++;
        reserved[bank] = scratch;
      end
    endfunction

    // Port arbitration and the stall that the intake should raise next
    function void stall_step(int k, bit stall_sampled);
      int previous[2];
      bit predict;
      bit fits;
      if (edge_in_reset(k)) begin
        foreach (reserved[b, i])
          reserved[b][i] = -1;
        queue_count[0] = 0;
        queue_count[1] = 0;
        load_prev = 1'b0;
        load_new = 1'b0;
        return;
      end
      previous = queue_count;
      for (int b = 0; b < 2; b++) begin
        bit free;
        bit arriving;
        free = reserved[b][k % 32] != k;
        arriving = load_prev && load_prev_bank == b;
        if (free) begin
          if (queue_count[b] > 0) begin
            queue_count[b]--;
            if (arriving)
              queue_count[b]++;
          end
        end else if (arriving) begin
          queue_count[b]++;
        end
        if (queue_count[b] > queue_max[b])
          queue_max[b] = queue_count[b];
      end
      load_prev = load_new;
      load_prev_bank = load_new_bank;
      load_new = 1'b0;
      foreach (pending[i])
        if (pending[i].accept_edge == k - 1)
          place_bundle(pending[i]);
      predict = previous[0] >= QUEUE_THRESHOLD || previous[1] >= QUEUE_THRESHOLD;
      for (int b = 0; b < 2; b++) begin
        scratch = reserved[b];
        fits = 1'b1;
        if (!stall_sampled) begin
          fits &= place(k + 5, k + 7) >= 0;
          fits &= place(k + 7, k + 9) >= 0;
        end
        fits &= place(k + 6, k + 8) >= 0;
        fits &= place(k + 8, k + 10) >= 0;
        if (!fits)
          predict = 1'b1;
      end
      stall_predicted[k + 1] = predict;
      if (stall_predicted.exists(k - 40))
        stall_predicted.delete(k - 40);
    endfunction

    // Prediction for edge k exists
    function bit stall_known(int k, output bit value);
      if (!stall_predicted.exists(k) || stall_exempt(k))
        return 1'b0;
      value = stall_predicted[k];
      return 1'b1;
    endfunction

    // Execute one bundle in its read cycle
    function void execute(bundle_t b);
      int a;
      int v;
      int op;
      bit [63:0] va;
      bit [63:0] vb;
      bit [63:0] vs;
      bit [63:0] result;
      bit ka;
      bit kb;
      bit ks;
      bit kr;
      a = b.accept_edge;
      v = a + 2;

      // Store of rs
      if (b.v0 && sb_st_en(b.d0)) begin
        port_expect_t e;
        read_reg(sb_rs(b.d0), v, 1'b0, vs, ks);
        e.valid = 1'b1;
        e.known = ks;
        e.taken = 1'b0;
        e.data = vs;
        st_expect[a + 3] = e;
      end

      // Shift/branch slot
      if (b.v0) begin
        op = sb_opcode(b.d0);
        read_reg(sb_ra(b.d0), v, 1'b0, va, ka);
        if (op == SB_BR || !sb_use_imm(b.d0)) begin
          read_reg(sb_rb(b.d0), v, 1'b0, vb, kb);
        end else begin
          vb = sext32(sb_imm(b.d0));
          kb = 1'b1;
        end
        if (!sb_reads_a(op))
          ka = 1'b1;
        if (op == SB_EXP || op == SB_BEXR)
          kb = 1'b1;
        result = '0;
        kr = ka && kb;
        case (op)
          SB_ADD, SB_SUB, SB_CMPEQ, SB_CMPLT, SB_CMPLTU,
          SB_AND, SB_OR, SB_XOR, SB_ANDN, SB_MOV:
            result = sb_adder(op, sb_width(b.d0), va, vb);
          SB_LSH, SB_ASH, SB_NORM:
            result = sb_shift(op, va, vb[7:0]);
          SB_EXP: begin
            bit [7:0] e;
            kr = ka;
            e = exp_value(va);
            result = sext8(e);
            if (!ka)
              blkexp_known = 1'b0;
            else if ($signed(e) > $signed(blkexp))
              blkexp = e;
            schedule(a + 4, EV_BLKEXP, blkexp_known, blkexp);
          end
          SB_BEXR: begin
            kr = blkexp_known;
            result = sext8(blkexp);
            blkexp = BLKEXP_RESET;
            blkexp_known = 1'b1;
            schedule(a + 4, EV_BLKEXP, 1'b1, blkexp);
          end
          SB_BR: begin
            port_expect_t e;
            e.valid = 1'b1;
            e.known = ka && kb;
            e.taken = branch_taken(sb_cond(b.d0), sb_width(b.d0), va, vb);
            e.data = {32'd0, sb_imm(b.d0)};
            br_expect[a + 4] = e;
          end
          default: ;
        endcase
        if (sb_writes(op))
          add_write(sb_rd(b.d0), a + sb_visible(op), 1'b0, kr, result);
      end

      // MAC slot
      if (b.v1) begin
        bit set;
        bit conjugate;
        bit overflow;
        bit saturated;
        bit any_overflow;
        bit any_saturated;
        bit [15:0] t;
        op = mac_opcode(b.d1);
        set = mac_set(b.d1);
        read_reg(mac_ra(b.d1), v, 1'b0, va, ka);
        read_reg(mac_rb(b.d1), v, 1'b0, vb, kb);
        conjugate = op == MAC_CMULC || op == MAC_CMACC;
        any_overflow = 1'b0;
        any_saturated = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          longint p;
          p = lane_product(lane, conjugate, va, vb);
          case (op)
            MAC_CMUL, MAC_CMULC: begin
              acc[set][lane] = 40'(p);
              acc_known[set][lane] = ka && kb;
            end
            MAC_CMAC, MAC_CMACC: begin
              acc[set][lane] = acc_add(acc[set][lane], p, overflow);
              acc_known[set][lane] = acc_known[set][lane] && ka && kb;
              any_overflow |= overflow;
            end
            MAC_ACCCLR: begin
              acc[set][lane] = '0;
              acc_known[set][lane] = 1'b1;
            end
            default: ;
          endcase
        end
        if (op == MAC_CMAC || op == MAC_CMACC) begin
          if (!(acc_known[set][0] && acc_known[set][1] && acc_known[set][2] && acc_known[set][3]))
            schedule(a + 5, EV_FLAGX, 1'b0, 8'd1);
          else if (any_overflow)
            schedule(a + 5, EV_OVF, 1'b1, 8'd1);
        end
        if (mac_writes(op, mac_wb(b.d1))) begin
          kr = 1'b1;
          for (int lane = 0; lane < 4; lane++) begin
            t = round_sat(acc[set][lane], saturated);
            result[lane * 16 +: 16] = t;
            any_saturated |= saturated;
            kr &= acc_known[set][lane];
          end
          add_write(mac_rd(b.d1), a + VIS_MAC, 1'b0, kr, result);
          if (!kr)
            schedule(a + 6, EV_FLAGX, 1'b0, 8'd2);
          else if (any_saturated)
            schedule(a + 6, EV_SAT, 1'b1, 8'd2);
        end
      end
    endfunction

    function void schedule(int cycle, int kind, bit known, bit [7:0] value);
      csr_event_t e;
      e.cycle = cycle;
      e.kind = kind;
      e.known = known;
      e.value = value;
      events.push_back(e);
    endfunction

    // Register-port state after edge k
    function void csr_step(int k, bit stall_sampled);
      bit in_reset;
      bit [2:0] add_low;
      bit [2:0] add_high;
      in_reset = edge_in_reset(k);
      if (in_reset) begin
        current.ctrl = 1'b1;
        current.ctrl_known = 1'b1;
        current.status = '0;
        current.status_known = 2'b11;
        current.blkexp = BLKEXP_RESET;
        current.blkexp_known = 1'b1;
        current.blkexp_has_alt = 1'b0;
        current.count_low = '0;
        current.count_high = '0;
        events.delete();
      end
      current.in_reset = in_reset;
      current.events = '0;
      for (int i = events.size() - 1; i >= 0; i--) begin
        if (events[i].cycle <= k) begin
          apply_event(events[i], k);
          events.delete(i);
        end
      end
      if (!in_reset && stall_sampled)
        raw_now[CNT_STALLS] = 1'b1;
      current.raw = raw_now;
      current.counted = '0;
      add_low = '0;
      add_high = '0;
      if (!in_reset) begin
        for (int c = 0; c < 3; c++) begin
          if (raw_now[c] && current.ctrl_known && current.ctrl) begin
            add_low[c] = 1'b1;
            add_high[c] = 1'b1;
          end else if (raw_now[c] && !current.ctrl_known) begin
            add_high[c] = 1'b1;
          end
        end
        if (k >= reset_rise + 3 && k <= reset_rise + 4)
          add_low[CNT_STALLS] = 1'b0;
      end
      for (int c = 0; c < 3; c++) begin
        current.count_low[c] = current.count_low[c] + 64'(add_low[c]);
        current.count_high[c] = current.count_high[c] + 64'(add_high[c]);
      end
      current.counted = add_low;
      raw_now = '0;
      while (history.size() < k)
        history.push_back(current);
      history.push_back(current);
    endfunction

    // Events are applied in the order they were scheduled within one cycle
    function void apply_event(csr_event_t e, int k);
      case (e.kind)
        EV_BLKEXP: begin
          current.events[EV_BLKEXP] = 1'b1;
          current.blkexp = e.value;
          current.blkexp_known = e.known;
          current.blkexp_has_alt = 1'b0;
        end
        EV_OVF, EV_SAT: begin
          int bit_index;
          bit_index = e.kind == EV_OVF ? 0 : 1;
          current.events[e.kind] = 1'b1;
          current.status[bit_index] = 1'b1;
        end
        EV_FLAGX: begin
          current.events[EV_FLAGX] = 1'b1;
          current.status_known[e.value == 8'd1 ? 0 : 1] = 1'b0;
        end
        default: ;
      endcase
    endfunction

    // Events of a kind in a window of the history
    function bit events_in(int kind, int low, int high);
      for (int c = (low < 0 ? 0 : low); c <= high && c < history.size(); c++)
        if (history[c].events[kind])
          return 1'b1;
      return 1'b0;
    endfunction

    function bit events_pending(int kind);
      foreach (events[i])
        if (events[i].kind == kind)
          return 1'b1;
      return 1'b0;
    endfunction

    // A register-port write acknowledged at cycle c_ack, requested at c_req
    function void csr_write(bit [7:0] addr, bit [31:0] data, int c_req, int c_ack);
      bit across_reset;
      across_reset = reset_fall >= c_req && reset_effect <= c_ack;
      case ({addr[7:2], 2'b00})
        CSR_CTRL: begin
          if (across_reset) begin
            current.ctrl_known = current.ctrl == data[0];
            current.ctrl = data[0];
          end else if (current.ctrl_known && current.ctrl != data[0]) begin
            for (int c = 0; c < 3; c++) begin
              bit [63:0] window;
              bit [63:0] after;
              window = '0;
              after = '0;
              for (int i = c_req; i < history.size(); i++) begin
                window += 64'(data[0] ? history[i].raw[c] : history[i].counted[c]);
                if (i > c_ack)
                  after += 64'(history[i].raw[c]);
              end
              if (data[0]) begin
                current.count_high[c] += window;
                current.count_low[c] += after;
              end else begin
                current.count_low[c] -= window;
              end
            end
            current.ctrl = data[0];
          end else begin
            current.ctrl = data[0];
            current.ctrl_known = 1'b1;
          end
        end
        CSR_STATUS: begin
          for (int i = 0; i < 2; i++) begin
            if (data[i]) begin
              if (across_reset)
                current.status_known[i] = current.status[i] == 1'b0;
              else if (events_in(i == 0 ? EV_OVF : EV_SAT, c_req - 4, edge_now) ||
                       events_in(EV_FLAGX, c_req - 4, edge_now))
                current.status_known[i] = 1'b0;
              else
                current.status_known[i] = 1'b1;
              current.status[i] = 1'b0;
            end
          end
        end
        CSR_BLKEXP: begin
          if (across_reset) begin
            current.blkexp_alt = BLKEXP_RESET;
            current.blkexp_has_alt = data[7:0] != BLKEXP_RESET;
            current.blkexp_known = 1'b1;
            blkexp_known = 1'b0;
          end else begin
            current.blkexp_known = !events_in(EV_BLKEXP, c_req - 4, edge_now) && !events_pending(EV_BLKEXP);
            current.blkexp_has_alt = 1'b0;
            blkexp_known = current.blkexp_known;
          end
          current.blkexp = data[7:0];
          blkexp = data[7:0];
        end
        CSR_BUNDLES, CSR_MACOPS, CSR_STALLS: begin
          int c;
          bit [63:0] window;
          c = (addr[7:2] == CSR_BUNDLES[7:2]) ? CNT_BUNDLES : (addr[7:2] == CSR_MACOPS[7:2]) ? CNT_MACOPS : CNT_STALLS;
          window = '0;
          for (int i = c_req; i < history.size(); i++)
            window += 64'(history[i].counted[c] | (!history[i].ctrl_known & history[i].raw[c]));
          if (across_reset) begin
            current.count_low[c] = '0;
            current.count_high[c] = 64'(data) + window;
          end else begin
            bit [63:0] after;
            after = '0;
            for (int i = c_ack + 1; i < history.size(); i++)
              after += 64'(history[i].counted[c]);
            current.count_low[c] = 64'(data) + after;
            current.count_high[c] = 64'(data) + window;
          end
        end
        default: ;
      endcase
    endfunction

    // A write that a register-port reset may or may not have let through
    function void csr_write_maybe(bit [7:0] addr, bit [31:0] data);
      case ({addr[7:2], 2'b00})
        CSR_BLKEXP: begin
          if (data[7:0] != current.blkexp) begin
            current.blkexp_alt = data[7:0];
            current.blkexp_has_alt = 1'b1;
          end
          blkexp_known = 1'b0;
        end
        CSR_STATUS: begin
          for (int i = 0; i < 2; i++)
            if (data[i] && current.status[i])
              current.status_known[i] = 1'b0;
        end
        CSR_CTRL: begin
          if (data[0] != current.ctrl)
            current.ctrl_known = 1'b0;
        end
        CSR_BUNDLES, CSR_MACOPS, CSR_STALLS: begin
          int c;
          c = (addr[7:2] == CSR_BUNDLES[7:2]) ? CNT_BUNDLES : (addr[7:2] == CSR_MACOPS[7:2]) ? CNT_MACOPS : CNT_STALLS;
          current.count_low[c] = '0;
          current.count_high[c] = 64'hFFFF_FFFF;
        end
        default: ;
      endcase
    endfunction

    // Whether a counter value lies in the low..high interval modulo 2^32
    function bit counter_match(bit [31:0] value, bit [63:0] low, bit [63:0] high);
      bit [63:0] span;
      bit [31:0] offset;
      span = high - low;
      if (span >= 64'hFFFF_FFFF)
        return 1'b1;
      offset = value - low[31:0];
      return 64'(offset) <= span;
    endfunction

    function bit view_match(csr_view_t view, bit [7:0] addr, bit [31:0] value);
      case ({addr[7:2], 2'b00})
        CSR_ID:      return value == ID_VALUE;
        CSR_CTRL:    return !view.ctrl_known || value == {31'd0, view.ctrl};
        CSR_STATUS:  return value[31:2] == '0 &&
                            (!view.status_known[0] || value[0] == view.status[0]) &&
                            (!view.status_known[1] || value[1] == view.status[1]);
        CSR_BLKEXP:  return !view.blkexp_known || value == 32'(sext8(view.blkexp)) ||
                            view.blkexp_has_alt && value == 32'(sext8(view.blkexp_alt));
        CSR_BUNDLES: return counter_match(value, view.count_low[CNT_BUNDLES], view.count_high[CNT_BUNDLES]);
        CSR_MACOPS:  return counter_match(value, view.count_low[CNT_MACOPS], view.count_high[CNT_MACOPS]);
        CSR_STALLS:  return counter_match(value, view.count_low[CNT_STALLS], view.count_high[CNT_STALLS]);
        default:     return value == '0;
      endcase
    endfunction

    function string view_text(csr_view_t view, bit [7:0] addr);
      case ({addr[7:2], 2'b00})
        CSR_ID:      return $sformatf("%08h", ID_VALUE);
        CSR_CTRL:    return view.ctrl_known ? $sformatf("%08h", view.ctrl) : "unknown";
        CSR_STATUS:  return $sformatf("%08h known %b", view.status, view.status_known);
        CSR_BLKEXP:  return view.blkexp_known ? $sformatf("%08h%s", 32'(sext8(view.blkexp)),
                            view.blkexp_has_alt ? $sformatf(" or %08h", 32'(sext8(view.blkexp_alt))) : "") : "unknown";
        CSR_BUNDLES: return $sformatf("%0d..%0d", view.count_low[CNT_BUNDLES], view.count_high[CNT_BUNDLES]);
        CSR_MACOPS:  return $sformatf("%0d..%0d", view.count_low[CNT_MACOPS], view.count_high[CNT_MACOPS]);
        CSR_STALLS:  return $sformatf("%0d..%0d", view.count_low[CNT_STALLS], view.count_high[CNT_STALLS]);
        default:     return "00000000";
      endcase
    endfunction

    // Check a register-port read performed between c_low and c_high
    function bit csr_read_check(bit [7:0] addr, bit [31:0] value, int c_low, int c_high, output string expected);
      bit any;
      expected = "";
      any = 1'b0;
      if (c_low < 1)
        c_low = 1;
      for (int c = c_low; c <= c_high && c < history.size(); c++) begin
        if (history[c].in_reset)
          continue;
        if (!any)
          expected = {" from ", view_text(history[c], addr)};
        any = 1'b1;
        if (view_match(history[c], addr, value)) begin
          resolve(addr, value);
          return 1'b1;
        end
      end
      if (any && c_high < history.size())
        expected = {expected, " to ", view_text(history[c_high], addr)};
      if (!any)
        expected = " (core in reset throughout)";
      return 1'b0;
    endfunction

    // Settle a value that an interrupted write left open
    function void resolve(bit [7:0] addr, bit [31:0] value);
      case ({addr[7:2], 2'b00})
        CSR_BLKEXP: begin
          if (current.blkexp_has_alt && value[7:0] == current.blkexp_alt) begin
            current.blkexp = current.blkexp_alt;
            blkexp = current.blkexp_alt;
            blkexp_known = 1'b1;
          end else if (current.blkexp_has_alt) begin
            blkexp = current.blkexp;
            blkexp_known = 1'b1;
          end
          current.blkexp_has_alt = 1'b0;
        end
        default: ;
      endcase
    endfunction

    // Expected outputs in cycle k
    function port_expect_t store_expect(int k);
      port_expect_t e;
      e = '{default: '0};
      if (st_expect.exists(k)) begin
        e = st_expect[k];
        st_expect.delete(k);
      end
      return e;
    endfunction

    function port_expect_t branch_expect(int k);
      port_expect_t e;
      e = '{default: '0};
      if (br_expect.exists(k)) begin
        e = br_expect[k];
        br_expect.delete(k);
      end
      return e;
    endfunction
  endclass

endpackage

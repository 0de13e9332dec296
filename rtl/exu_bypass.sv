// Operand select for one read port

module exu_bypass (
  input  logic              clk,

  // Cycle 1 read
  input  logic              read_enable,
  input  logic [6:0]        read_register,

  // Results that reach the slot outputs in the next cycle
  input  logic              add_next_valid,
  input  logic [6:0]        add_next_register,
  input  logic              shift_next_valid,
  input  logic [6:0]        shift_next_register,
  input  logic              wb_next_valid,
  input  logic [6:0]        wb_next_register,

  // Pending writes
  input  logic [37:0]       pending_next_valid,
  input  logic [37:0][6:0]  pending_next_register,
  input  logic [37:0][63:0] pending_data,

  // Last-write registers
  input  logic [1:0]        lastwrite_next_valid,
  input  logic [1:0][5:0]   lastwrite_next_index,
  input  logic [1:0][63:0]  lastwrite_data,

  // Load register
  input  logic              load_valid,
  input  logic [6:0]        load_register,
  input  logic [63:0]       load_data,

  // Cycle 2 immediate
  input  logic              immediate_select,
  input  logic [63:0]       immediate,

  // Cycle 2 values
  input  logic [63:0]       add_result,
  input  logic [63:0]       shift_result,
  input  logic [63:0]       wb_result,
  input  logic [63:0]       macro_data,
  output logic [63:0]       operand
);

  logic        add_hit;
  logic        shift_hit;
  logic        wb_hit;
  logic        late_hit;
  logic [37:0] pending_hit;
  logic        pending_any;
  logic [1:0]  lastwrite_hit;

  logic        add_select_q;
  logic        shift_select_q;
  logic        wb_select_q;
  logic [37:0] pending_select_q;
  logic        pending_any_q;
  logic [1:0]  lastwrite_select_q;
  logic        stored_candidate_q;
  logic [6:0]  read_register_q;

  logic        load_hit;
  logic [1:0]  lastwrite_select;
  logic        macro_select;
  logic [63:0] stored_value;
  logic [63:0] registered_value;

  // Rank the late results, youngest operation first
  assign add_hit = read_enable & add_next_valid & (add_next_register == read_register);
  assign shift_hit = read_enable & shift_next_valid & (shift_next_register == read_register) & !add_hit;
  assign wb_hit = read_enable & wb_next_valid & (wb_next_register == read_register) & !add_hit & !shift_hit;
  assign late_hit = add_hit | shift_hit | wb_hit;

  // Match the pending writes, of which cancellation leaves at most one per register
  for (genvar entry = 0; entry < 38; entry++) begin : g_pending
    assign pending_hit[entry] = read_enable & !late_hit & pending_next_valid[entry] & (pending_next_register[entry] == read_register);
  end

  assign pending_any = |pending_hit;

  // Match the word that the bank writes at the edge ending this cycle
  for (genvar bank = 0; bank < 2; bank++) begin : g_lastwrite
    assign lastwrite_hit[bank] = read_enable & !late_hit & lastwrite_next_valid[bank] & (read_register[0] == 1'(bank)) & (lastwrite_next_index[bank] == read_register[6:1]);
  end

  // Register the selects one cycle ahead of the data
  always_ff @(posedge clk) begin
    add_select_q <= add_hit;
    shift_select_q <= shift_hit;
    wb_select_q <= wb_hit;
    pending_select_q <= pending_hit;
    pending_any_q <= pending_any;
    lastwrite_select_q <= lastwrite_hit;
    stored_candidate_q <= read_enable & !late_hit;
    read_register_q <= read_register;
  end

  // Rank the registered sources in this cycle, which leaves the precompute
  // short and still settles before the macro data arrives. The load register
  // is compared here because its tag comes straight from the port. A load
  // beats every registered source, a pending write beats the last write.
  assign load_hit = stored_candidate_q & load_valid & (load_register == read_register_q);
  assign lastwrite_select = lastwrite_select_q & {2{!pending_any_q}};

  always_comb begin
    stored_value = '0;
    for (int entry = 0; entry < 38; entry++) begin
      stored_value = stored_value | (pending_data[entry] & {64{pending_select_q[entry]}});
    end
    for (int bank = 0; bank < 2; bank++) begin
      stored_value = stored_value | (lastwrite_data[bank] & {64{lastwrite_select[bank]}});
    end
  end

  assign registered_value = (load_data & {64{load_hit}}) | (stored_value & {64{!load_hit}});
  assign macro_select = stored_candidate_q & !pending_any_q & !(|lastwrite_select_q) & !load_hit;

  // Final one-hot AND-OR, kept to one level for the adder loop
  assign operand = (add_result & {64{add_select_q}}) | (shift_result & {64{shift_select_q}}) | (wb_result & {64{wb_select_q}}) | (macro_data & {64{macro_select}}) | registered_value | (immediate & {64{immediate_select}});

endmodule

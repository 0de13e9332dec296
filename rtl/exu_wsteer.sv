// Write-port steering and load queues

module exu_wsteer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Load return port
  input  logic             ld_valid,
  input  logic [6:0]       ld_tag,
  input  logic [63:0]      ld_data,

  // Cycle 2 writes from the intake
  input  logic             sb_write,
  input  logic [6:0]       sb_register,
  input  logic             sb_shifter,
  input  logic [1:0]       sb_delay,
  input  logic             mac_write,
  input  logic [6:0]       mac_register,
  input  logic             mac_delay,

  // Slot results
  input  logic [63:0]      add_result,
  input  logic [63:0]      shift_result,
  input  logic [63:0]      wb_result,

  // Bank write ports
  output logic [1:0]       write_enable,
  output logic [1:0][5:0]  write_index,
  output logic [1:0][63:0] write_data,

  // Results that reach the bypass outputs in the next cycle
  output logic             shift_next_valid,
  output logic [6:0]       shift_next_register,
  output logic             wb_next_valid,
  output logic [6:0]       wb_next_register,

  // Pending writes: next cycle's valid and register, this cycle's data
  output logic [37:0]       pending_next_valid,
  output logic [37:0][6:0]  pending_next_register,
  output logic [37:0][63:0] pending_data,

  // Last-write registers
  output logic [1:0]       lastwrite_next_valid,
  output logic [1:0][5:0]  lastwrite_next_index,
  output logic [1:0][63:0] lastwrite_data,

  // Load register
  output logic             load_valid,
  output logic [6:0]       load_register,
  output logic [63:0]      load_data,

  // Either queue at or above its threshold
  output logic             load_backlog
);

  localparam int DEPTH = 16;
  localparam int THRESHOLD = 6;

  // Newly visible values, youngest first: add, shift, write-back, load
  localparam int ADD = 0;
  localparam int SHIFT = 1;
  localparam int WB = 2;
  localparam int LOAD = 3;

  logic             load_valid_q;
  logic [6:0]       load_tag_q;
  logic [63:0]      load_data_q;

  logic             sb3_write_q;
  logic [6:0]       sb3_register_q;
  logic             sb3_shifter_q;
  logic [1:0]       sb3_delay_q;
  logic             sb4_write_q;
  logic [6:0]       sb4_register_q;
  logic             sb4_shifter_q;
  logic [1:0]       sb4_delay_q;
  logic [63:0]      sb4_data_q;
  logic             sb4_clock;

  logic [6:3]       mac_write_q;
  logic [6:3][6:0]  mac_register_q;
  logic [6:3]       mac_delay_q;

  logic [7:5]       sb_valid_q;
  logic [7:5][6:0]  sb_register_q;
  logic [7:5][1:0]  sb_delay_q;
  logic [7:5][63:0] sb_data_q;
  logic [7:5]       sb_next_valid;
  logic [7:5][6:0]  sb_next_register;
  logic [7:5][1:0]  sb_next_delay;
  logic [7:5][63:0] sb_next_data;
  logic [7:5]       sb_due;
  logic [7:5]       sb_clock;

  logic [8:7]       mac_valid_q;
  logic [8:7][6:0]  mac_stage_register_q;
  logic [8:7]       mac_stage_delay_q;
  logic [8:7][63:0] mac_data_q;
  logic [8:7]       mac_next_valid;
  logic [8:7][6:0]  mac_next_register;
  logic [8:7]       mac_next_delay;
  logic [8:7][63:0] mac_next_data;
  logic [8:7]       mac_due;
  logic [8:7]       mac_clock;

  logic [3:0]       fresh_valid;
  logic [3:0][6:0]  fresh_register;
  logic             shift_lost;
  logic             wb_lost;
  logic             load_lost;

  logic [1:0]       pipeline_due;
  logic [1:0][DEPTH-1:0]       entry_next_valid;
  logic [1:0][DEPTH-1:0][6:0]  entry_next_register;
  logic [1:0][DEPTH-1:0][63:0] entry_data;
  logic [1:0]       queue_count_high;

  // True when a value made visible in this cycle replaces the write
  function automatic logic overtaken(input logic [6:0] register, input logic [3:0] valid, input logic [3:0][6:0] visible);
    overtaken = 1'b0;
    for (int source = 0; source < 4; source++) begin
      if (valid[source] && (visible[source] == register))
        overtaken = 1'b1;
    end
  endfunction

  // Register the load return port
  always_ff @(posedge clk) begin
    if (!rst_n)
      load_valid_q <= 1'b0;
    else
      load_valid_q <= ld_valid;
  end

  always_ff @(posedge clk) begin
    load_tag_q <= ld_tag;
    load_data_q <= ld_data;
  end

  // Follow the shift/branch write through cycles 3 and 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb3_write_q <= 1'b0;
      sb4_write_q <= 1'b0;
    end else begin
      sb3_write_q <= sb_write;
      sb4_write_q <= sb3_write_q;
    end
  end

  always_ff @(posedge clk) begin
    sb3_register_q <= sb_register;
    sb3_shifter_q <= sb_shifter;
    sb3_delay_q <= sb_delay;
    sb4_register_q <= sb3_register_q;
    sb4_shifter_q <= sb3_shifter_q;
    sb4_delay_q <= sb3_delay_q;
  end

  // Hold the adder result for cycle 4
  exu_clock_gate u_sb4_gate (
    .clk       (clk),
    .enable    (fresh_valid[ADD]),
    .scan_en   (scan_en),
    .gated_clk (sb4_clock)
  );

  always_ff @(posedge sb4_clock) begin
    sb4_data_q <= add_result;
  end

  // Follow the MAC write through cycles 3 to 6
  always_ff @(posedge clk) begin
    if (!rst_n)
      mac_write_q <= '0;
    else
      mac_write_q <= {mac_write_q[5:3], mac_write};
  end

  always_ff @(posedge clk) begin
    mac_register_q <= {mac_register_q[5:3], mac_register};
    mac_delay_q <= {mac_delay_q[5:3], mac_delay};
  end

  // Collect the values that become visible in this cycle
  assign fresh_valid[ADD] = sb3_write_q & !sb3_shifter_q;
  assign fresh_register[ADD] = sb3_register_q;
  assign fresh_valid[SHIFT] = sb4_write_q & sb4_shifter_q;
  assign fresh_register[SHIFT] = sb4_register_q;
  assign fresh_valid[WB] = mac_write_q[6];
  assign fresh_register[WB] = mac_register_q[6];
  assign fresh_valid[LOAD] = load_valid_q;
  assign fresh_register[LOAD] = load_tag_q;

  // Break ties within one cycle. A pipeline result beats a load, and a
  // younger operation beats an older one.
  assign shift_lost = fresh_valid[ADD] & (fresh_register[ADD] == fresh_register[SHIFT]);
  assign wb_lost = (fresh_valid[ADD] & (fresh_register[ADD] == fresh_register[WB])) | (fresh_valid[SHIFT] & (fresh_register[SHIFT] == fresh_register[WB]));
  assign load_lost = overtaken(fresh_register[LOAD], {1'b0, fresh_valid[WB:ADD]}, fresh_register);

  // Move shift/branch writes through the write stage. A write leaves at its
  // assigned edge, or early when a newer value overtakes it.
  assign sb_next_valid[5] = sb4_write_q & (sb4_shifter_q ? !shift_lost : !overtaken(sb4_register_q, fresh_valid, fresh_register));
  assign sb_next_register[5] = sb4_register_q;
  assign sb_next_delay[5] = sb4_delay_q;
  assign sb_next_data[5] = sb4_shifter_q ? shift_result : sb4_data_q;

  for (genvar stage = 5; stage <= 7; stage++) begin : g_sb_stage
    assign sb_due[stage] = sb_valid_q[stage] & (sb_delay_q[stage] == 2'(stage - 5));

    if (stage < 7) begin : g_pass
      assign sb_next_valid[stage + 1] = sb_valid_q[stage] & !sb_due[stage] & !overtaken(sb_register_q[stage], fresh_valid, fresh_register);
      assign sb_next_register[stage + 1] = sb_register_q[stage];
      assign sb_next_delay[stage + 1] = sb_delay_q[stage];
      assign sb_next_data[stage + 1] = sb_data_q[stage];
    end

    exu_clock_gate u_gate (
      .clk       (clk),
      .enable    (sb_next_valid[stage]),
      .scan_en   (scan_en),
      .gated_clk (sb_clock[stage])
    );

    logic [6:0]  register_q;
    logic [1:0]  delay_q;
    logic [63:0] data_q;

    always_ff @(posedge sb_clock[stage]) begin
      register_q <= sb_next_register[stage];
      delay_q <= sb_next_delay[stage];
      data_q <= sb_next_data[stage];
    end

    assign sb_register_q[stage] = register_q;
    assign sb_delay_q[stage] = delay_q;
    assign sb_data_q[stage] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sb_valid_q <= '0;
    else
      sb_valid_q <= sb_next_valid;
  end

  // Move MAC writes through their write stage in the same way. The intake
  // never assigns a MAC write the last edge of its window, so the stage
  // ends at edge 8.
  assign mac_next_valid[7] = mac_write_q[6] & !wb_lost;
  assign mac_next_register[7] = mac_register_q[6];
  assign mac_next_delay[7] = mac_delay_q[6];
  assign mac_next_data[7] = wb_result;

  for (genvar stage = 7; stage <= 8; stage++) begin : g_mac_stage
    assign mac_due[stage] = mac_valid_q[stage] & (mac_stage_delay_q[stage] == 1'(stage - 7));

    if (stage < 8) begin : g_pass
      assign mac_next_valid[stage + 1] = mac_valid_q[stage] & !mac_due[stage] & !overtaken(mac_stage_register_q[stage], fresh_valid, fresh_register);
      assign mac_next_register[stage + 1] = mac_stage_register_q[stage];
      assign mac_next_delay[stage + 1] = mac_stage_delay_q[stage];
      assign mac_next_data[stage + 1] = mac_data_q[stage];
    end

    exu_clock_gate u_gate (
      .clk       (clk),
      .enable    (mac_next_valid[stage]),
      .scan_en   (scan_en),
      .gated_clk (mac_clock[stage])
    );

    logic [6:0]  register_q;
    logic        delay_q;
    logic [63:0] data_q;

    always_ff @(posedge mac_clock[stage]) begin
      register_q <= mac_next_register[stage];
      delay_q <= mac_next_delay[stage];
      data_q <= mac_next_data[stage];
    end

    assign mac_stage_register_q[stage] = register_q;
    assign mac_stage_delay_q[stage] = delay_q;
    assign mac_data_q[stage] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      mac_valid_q <= '0;
    else
      mac_valid_q <= mac_next_valid;
  end

  // Steer each bank's port: a pipeline write at its edge, else the queue
  // head, else a load straight from the load register
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [DEPTH-1:0]       valid_q;
    logic [DEPTH-1:0][5:0]  index_q;
    logic [DEPTH-1:0][63:0] data_q;
    logic [DEPTH-1:0]       entry_clock;
    logic [DEPTH-1:0]       head_q;
    logic [DEPTH-1:0]       tail_q;
    logic [4:0]             count_q;
    logic [7:5]             sb_select;
    logic [8:7]             mac_select;
    logic                   head_valid;
    logic                   queue_write;
    logic                   queue_empty;
    logic                   pop;
    logic                   load_here;
    logic                   load_direct;
    logic                   push;
    logic [5:0]             head_index;
    logic [63:0]            head_data;
    logic [5:0]             index_sum;
    logic [63:0]            data_sum;
    logic                   lastwrite_clock;
    logic [63:0]            lastwrite_q;

    // Find the pipeline write due on this bank
    for (genvar stage = 5; stage <= 7; stage++) begin : g_sb_select
      assign sb_select[stage] = sb_due[stage] & (sb_register_q[stage][0] == 1'(bank));
    end

    for (genvar stage = 7; stage <= 8; stage++) begin : g_mac_select
      assign mac_select[stage] = mac_due[stage] & (mac_stage_register_q[stage][0] == 1'(bank));
    end

    assign pipeline_due[bank] = (|sb_select) | (|mac_select);

    // Pop an overtaken head without a write, a live head only on a free edge.
    // The head and tail pointers are one-hot to keep the head select shallow.
    assign queue_empty = count_q == 5'd0;
    assign head_valid = |(valid_q & head_q);

    always_comb begin
      head_index = '0;
      head_data = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        head_index = head_index | (index_q[entry] & {6{head_q[entry]}});
        head_data = head_data | (data_q[entry] & {64{head_q[entry]}});
      end
    end

    assign queue_write = head_valid & !pipeline_due[bank];
    assign pop = !queue_empty & (!head_valid | !pipeline_due[bank]);

    // Write a load at once when the port is free and nothing waits before it
    assign load_here = load_valid_q & (load_tag_q[0] == 1'(bank)) & !load_lost;
    assign load_direct = load_here & queue_empty & !pipeline_due[bank];
    assign push = load_here & !load_direct;

    // Merge the one-hot sources onto the port
    always_comb begin
      index_sum = '0;
      data_sum = '0;
      for (int stage = 5; stage <= 7; stage++) begin
        index_sum = index_sum | (sb_register_q[stage][6:1] & {6{sb_select[stage]}});
        data_sum = data_sum | (sb_data_q[stage] & {64{sb_select[stage]}});
      end
      for (int stage = 7; stage <= 8; stage++) begin
        index_sum = index_sum | (mac_stage_register_q[stage][6:1] & {6{mac_select[stage]}});
        data_sum = data_sum | (mac_data_q[stage] & {64{mac_select[stage]}});
      end
      index_sum = index_sum | (head_index & {6{queue_write}}) | (load_tag_q[6:1] & {6{load_direct}});
      data_sum = data_sum | (head_data & {64{queue_write}}) | (load_data_q & {64{load_direct}});
    end

    assign write_enable[bank] = pipeline_due[bank] | queue_write | load_direct;
    assign write_index[bank] = index_sum;
    assign write_data[bank] = data_sum;

    // Update the queue entries
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic pushed;
      logic popped;

      assign pushed = push & tail_q[entry];
      assign popped = pop & head_q[entry];
      assign entry_next_valid[bank][entry] = pushed | (valid_q[entry] & !popped & !overtaken({index_q[entry], 1'(bank)}, fresh_valid, fresh_register));
      assign entry_next_register[bank][entry] = pushed ? load_tag_q : {index_q[entry], 1'(bank)};
      assign entry_data[bank][entry] = data_q[entry];

      exu_clock_gate u_gate (
        .clk       (clk),
        .enable    (pushed),
        .scan_en   (scan_en),
        .gated_clk (entry_clock[entry])
      );

      logic [5:0]  entry_index_q;
      logic [63:0] entry_data_q;

      always_ff @(posedge entry_clock[entry]) begin
        entry_index_q <= load_tag_q[6:1];
        entry_data_q <= load_data_q;
      end

      assign index_q[entry] = entry_index_q;
      assign data_q[entry] = entry_data_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
        head_q <= DEPTH'(1);
        tail_q <= DEPTH'(1);
        count_q <= '0;
      end else begin
        valid_q <= entry_next_valid[bank];
        if (pop)
          head_q <= {head_q[DEPTH-2:0], head_q[DEPTH-1]};
        if (push)
          tail_q <= {tail_q[DEPTH-2:0], tail_q[DEPTH-1]};
        count_q <= count_q + 5'(push) - 5'(pop);
      end
    end

    assign queue_count_high[bank] = count_q >= 5'(THRESHOLD);

    // Keep the word written at this edge for the reads that the macro misses
    exu_clock_gate u_lastwrite_gate (
      .clk       (clk),
      .enable    (write_enable[bank]),
      .scan_en   (scan_en),
      .gated_clk (lastwrite_clock)
    );

    always_ff @(posedge lastwrite_clock) begin
      lastwrite_q <= data_sum;
    end

    assign lastwrite_data[bank] = lastwrite_q;

    // Check the queue depth and the single pipeline write per edge
    queue_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !pop && (count_q == 5'(DEPTH))));
    one_pipeline_write_per_edge: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ({sb_select, mac_select} & ({sb_select, mac_select} - 5'd1)) == 5'd0);
  end

  // Check that a write never reaches the end of its window unwritten
  sb_write_within_window: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !sb_valid_q[7] || (sb_delay_q[7] == 2'd2));
  mac_write_within_window: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !mac_valid_q[8] || mac_stage_delay_q[8]);

  assign load_backlog = |queue_count_high;

  // Offer the bypass the state of the next cycle
  assign shift_next_valid = sb3_write_q & sb3_shifter_q;
  assign shift_next_register = sb3_register_q;
  assign wb_next_valid = mac_write_q[5];
  assign wb_next_register = mac_register_q[5];

  assign pending_next_valid[0] = fresh_valid[ADD];
  assign pending_next_register[0] = sb3_register_q;
  assign pending_data[0] = sb4_data_q;

  for (genvar stage = 5; stage <= 7; stage++) begin : g_sb_pending
    assign pending_next_valid[stage - 4] = sb_next_valid[stage];
    assign pending_next_register[stage - 4] = sb_next_register[stage];
    assign pending_data[stage - 4] = sb_data_q[stage];
  end

  for (genvar stage = 7; stage <= 8; stage++) begin : g_mac_pending
    assign pending_next_valid[stage - 3] = mac_next_valid[stage];
    assign pending_next_register[stage - 3] = mac_next_register[stage];
    assign pending_data[stage - 3] = mac_data_q[stage];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_queue_pending
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      assign pending_next_valid[6 + bank * DEPTH + entry] = entry_next_valid[bank][entry];
      assign pending_next_register[6 + bank * DEPTH + entry] = entry_next_register[bank][entry];
      assign pending_data[6 + bank * DEPTH + entry] = entry_data[bank][entry];
    end
  end

  assign lastwrite_next_valid = write_enable;
  assign lastwrite_next_index = write_index;

  assign load_valid = load_valid_q;
  assign load_register = load_tag_q;
  assign load_data = load_data_q;

endmodule

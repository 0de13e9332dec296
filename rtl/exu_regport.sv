// Register port and control registers

module exu_regport (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        handshake_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // Register port on cfg_clk
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Core events and state
  input  logic        bundle_event,
  input  logic        macop_event,
  input  logic        stall_event,
  input  logic        acc_overflow,
  input  logic        wb_saturated,
  input  logic [7:0]  block_exponent,
  output logic        csr_blkexp_write,
  output logic [7:0]  csr_blkexp_wdata
);

  localparam logic [31:0] IDENTIFICATION = 32'h4558_5501;

  // Word addresses
  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CTRL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_BLKEXP = 6'h03;
  localparam logic [5:0] ADDRESS_BUNDLES = 6'h04;
  localparam logic [5:0] ADDRESS_MACOPS = 6'h05;
  localparam logic [5:0] ADDRESS_STALLS = 6'h06;

  logic        cfg_req_q;
  logic        cfg_write_q;
  logic [7:2]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        request_q;
  logic        ack_seen;
  logic        start;

  logic        request_seen;
  logic        core_ack_q;
  logic [31:0] read_hold_q;
  logic        access;
  logic [5:0]  address;
  logic        write_access;
  logic [31:0] read_value;

  logic        counters_enabled_q;
  logic        overflow_q;
  logic        saturation_q;
  logic [31:0] bundles_q;
  logic [31:0] macops_q;
  logic [31:0] stalls_q;

  // Register the port. The request fields stop following the pins once a
  // request is seen, so they are stable before the request crosses.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      cfg_req_q <= 1'b0;
    else
      cfg_req_q <= cfg_req;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_req_q) begin
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr[7:2];
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // Start a request once the previous one has fully closed
  assign start = cfg_req_q & !request_q & !cfg_ack & !ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_q <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (start)
        request_q <= 1'b1;
      else if (ack_seen)
        request_q <= 1'b0;

      if (request_q & ack_seen) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= read_hold_q;
      end else if (cfg_ack & !cfg_req_q) begin
        cfg_ack <= 1'b0;
        cfg_rdata <= '0;
      end
    end
  end

  // Synchronize the request into the core and the acknowledge back
  exu_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (handshake_rst_n),
    .data_in  (request_q),
    .data_out (request_seen)
  );

  exu_sync u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .data_in  (core_ack_q),
    .data_out (ack_seen)
  );

  // Serve the request in the first core cycle that sees it out of reset.
  // The acknowledge follows only the register port's reset, so that a core
  // reset delays a request but never cuts a handshake.
  assign access = request_seen & !core_ack_q & core_rst_n;
  assign address = cfg_addr_q[7:2];
  assign write_access = access & cfg_write_q;

  always_ff @(posedge core_clk) begin
    if (!handshake_rst_n)
      core_ack_q <= 1'b0;
    else if (access)
      core_ack_q <= 1'b1;
    else if (!request_seen)
      core_ack_q <= 1'b0;
  end

  // The read data has no reset: it changes only at an access, so it holds
  // the value behind any acknowledge that cfg_clk can still take, through a
  // register-port reset too.
  always_ff @(posedge core_clk) begin
    if (access)
      read_hold_q <= cfg_write_q ? 32'd0 : read_value;
  end

  // Read the addressed register
  always_comb begin
    case (address)
      ADDRESS_ID: read_value = IDENTIFICATION;
      ADDRESS_CTRL: read_value = {31'd0, counters_enabled_q};
      ADDRESS_STATUS: read_value = {30'd0, saturation_q, overflow_q};
      ADDRESS_BLKEXP: read_value = {{24{block_exponent[7]}}, block_exponent};
      ADDRESS_BUNDLES: read_value = bundles_q;
      ADDRESS_MACOPS: read_value = macops_q;
      ADDRESS_STALLS: read_value = stalls_q;
      default: read_value = '0;
    endcase
  end

  // Write the block exponent in the slot
  assign csr_blkexp_write = write_access & (address == ADDRESS_BLKEXP);
  assign csr_blkexp_wdata = cfg_wdata_q[7:0];

  // Update control and sticky status, where a flag set in the cycle of its clear stays set
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      counters_enabled_q <= 1'b1;
      overflow_q <= 1'b0;
      saturation_q <= 1'b0;
    end else begin
      if (write_access & (address == ADDRESS_CTRL))
        counters_enabled_q <= cfg_wdata_q[0];
      overflow_q <= acc_overflow | (overflow_q & !(write_access & (address == ADDRESS_STATUS) & cfg_wdata_q[0]));
      saturation_q <= wb_saturated | (saturation_q & !(write_access & (address == ADDRESS_STATUS) & cfg_wdata_q[1]));
    end
  end

  // Count while enabled, a write winning over the increment
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bundles_q <= '0;
      macops_q <= '0;
      stalls_q <= '0;
    end else begin
      if (write_access & (address == ADDRESS_BUNDLES))
        bundles_q <= cfg_wdata_q;
      else if (counters_enabled_q & bundle_event)
        bundles_q <= bundles_q + 32'd1;

      if (write_access & (address == ADDRESS_MACOPS))
        macops_q <= cfg_wdata_q;
      else if (counters_enabled_q & macop_event)
        macops_q <= macops_q + 32'd1;

      if (write_access & (address == ADDRESS_STALLS))
        stalls_q <= cfg_wdata_q;
      else if (counters_enabled_q & stall_event)
        stalls_q <= stalls_q + 32'd1;
    end
  end

endmodule

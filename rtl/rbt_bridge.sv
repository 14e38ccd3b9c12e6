// ============================================================================
// rbt_bridge.sv
// Toggle handshake between fabric and core registers
// ============================================================================

module rbt_bridge (
  // Fabric side
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        scan_en,
  input  logic        access_start,
  input  logic [11:2] access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,
  output logic        core_ready,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n_raw,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic [11:2] reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  logic        core_reset_capture_q;
  logic        core_reset_seen_q;
  logic        request_toggle_q;
  logic        fabric_busy_q;
  logic        acknowledge_sync;
  logic        held_clk;
  logic [11:2] held_addr_q;
  logic        held_write_q;
  logic [31:0] held_wdata_q;

  logic        fabric_ready;
  logic        reset_seen_sync;
  logic        reset_seen_q;
  logic        request_sync;
  logic        request_pending;
  logic        acknowledge_toggle_q;
  logic        core_busy_q;
  logic        armed_q;
  logic        abort_q;
  logic        reg_req_q;
  logic [31:0] held_rdata_q;

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  // Core reset seen on the fabric clock. The reset pin clears the capture
  // flop at once, so a pulse shorter than a fabric cycle is still seen, and
  // the flop then follows the internal core reset, so the fabric side is
  // released only after the core. Two stages follow, because the clear
  // changes the capture flop between edges.
  always_ff @(posedge fabric_clk or negedge core_rst_n_raw) begin
    if (!core_rst_n_raw) begin
      core_reset_capture_q <= 1'b0;
    end else begin
      core_reset_capture_q <= core_rst_n;
    end
  end

  rbt_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_reset_capture_q),
    .q     (core_ready)
  );

  // The core clears its acknowledge toggle at least one core edge before
  // its internal reset ends, so this chain, as long as the core reset
  // crossing, shows the cleared toggle no later than core_ready rises.
  rbt_sync #(
    .STAGES (3)
  ) u_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (acknowledge_toggle_q),
    .q     (acknowledge_sync)
  );

  // High from the edge at which the request toggle is cleared for a core
  // reset, or during a fabric reset, until the fabric side sees the core
  // out of reset
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      core_reset_seen_q <= 1'b1;
    end else begin
      core_reset_seen_q <= !core_ready;
    end
  end

  // Request toggle
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request_toggle_q <= 1'b0;
      fabric_busy_q    <= 1'b0;
    end else if (!core_ready) begin
      request_toggle_q <= 1'b0;
      fabric_busy_q    <= 1'b0;
    end else if (access_start) begin
      request_toggle_q <= !request_toggle_q;
      fabric_busy_q    <= 1'b1;
    end else if (access_done) begin
      fabric_busy_q    <= 1'b0;
    end
  end

  assign access_done  = fabric_busy_q && core_ready && (acknowledge_sync == request_toggle_q);
  assign access_error = fabric_busy_q && !core_ready;
  assign access_rdata = held_rdata_q;

  // Held bus
  rbt_clock_gate u_held_gate (
    .clk       (fabric_clk),
    .enable    (access_start),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  // No reset: the core side may be sampling it while the fabric resets
  always_ff @(posedge held_clk) begin
    held_addr_q  <= access_addr;
    held_write_q <= access_write;
    held_wdata_q <= access_wdata;
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  // Fabric reset seen on the core clock
  rbt_sync #(
    .STAGES (2)
  ) u_fabric_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fabric_rst_n),
    .q     (fabric_ready)
  );

  // Three flops, so a fabric reset arrives before the toggle it clears
  rbt_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_toggle_q),
    .q     (request_sync)
  );

  // Fabric side's view of the core reset, back on the core clock
  rbt_sync #(
    .STAGES (3)
  ) u_reset_seen_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_reset_seen_q),
    .q     (reset_seen_sync)
  );

  assign request_pending = fabric_ready && armed_q && !core_busy_q && (request_sync != acknowledge_toggle_q);

  // Register access and acknowledge toggle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_req_q            <= 1'b0;
      core_busy_q          <= 1'b0;
      reset_seen_q         <= 1'b0;
      armed_q              <= 1'b0;
      abort_q              <= 1'b0;
      acknowledge_toggle_q <= 1'b0;
    end else begin
      reg_req_q <= request_pending;

      // A core reset can end before the fabric side has seen it and cleared
      // its request toggle, and a toggle seen then is no request. Requests
      // are therefore taken only once the fabric side has shown that it saw
      // this reset and then saw the core out of it. That happens at least
      // one fabric edge after the toggle was cleared, so by then the toggle
      // synchronizer, no longer than this one, shows only accesses made
      // after the reset.
      if (reset_seen_sync) begin
        reset_seen_q <= 1'b1;
      end
      if (reset_seen_q && !reset_seen_sync) begin
        armed_q <= 1'b1;
      end

      if (request_pending) begin
        core_busy_q <= 1'b1;
      end else if (reg_done) begin
        core_busy_q <= 1'b0;
      end

      // An access in flight when the fabric resets completes unanswered
      if (request_pending) begin
        abort_q <= 1'b0;
      end else if (core_busy_q && !fabric_ready) begin
        abort_q <= 1'b1;
      end

      if (!fabric_ready) begin
        acknowledge_toggle_q <= 1'b0;
      end else if (reg_done && !abort_q) begin
        acknowledge_toggle_q <= !acknowledge_toggle_q;
      end
    end
  end

  assign reg_req   = reg_req_q;
  assign reg_addr  = held_addr_q;
  assign reg_write = held_write_q;
  assign reg_wdata = held_wdata_q;

  // Read data return, held like the request bus
  always_ff @(posedge core_clk) begin
    if (reg_done) begin
      held_rdata_q <= reg_rdata;
    end
  end

endmodule

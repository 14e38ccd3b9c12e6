// ============================================================================
// rbt_lookup.sv
// Lookup sequencer, bank scheduler, results and finalize
// ============================================================================

module rbt_lookup (
  input  logic                  clk,
  input  logic                  rst_n,

  // Barriers from allocation
  input  logic                  barrier_valid,
  input  logic [5:0]            barrier_entry,
  input  logic [3:0]            barrier_count,
  input  logic [7:0][12:0]      barrier_slots,
  output logic                  barrier_room,
  output logic [3:0]            barrier_slot_valid,

  // Notification queue
  input  logic [3:0]            notify_valid,
  input  logic [3:0][7:0]       notify_bank,
  input  logic [3:0][3:0]       notify_older,
  input  logic [7:0]            notify_row,
  input  logic [1:0]            notify_die,
  input  logic                  notify_kind,
  output logic                  notify_pop,

  // Scrubber
  input  logic [7:0]            scrub_want,
  input  logic [7:0][7:0]       scrub_row,
  input  logic                  scrub_urgent,
  output logic [7:0]            scrub_grant,

  // Epochs
  input  logic [3:0][9:0]       cur,
  input  logic [3:0][9:0]       done,

  // Lookup results to the epoch unit
  output logic                  lk_valid,
  output logic [3:0]            lk_new,
  output logic [3:0]            lk_inval,
  output logic [3:0][9:0]       lk_epoch,

  // Finalize to the scoreboard
  output logic                  fin_valid,
  output logic [5:0]            fin_entry,
  output logic [3:0]            fin_wait,
  output logic [3:0][9:0]       fin_target,

  // Debug table read
  input  logic                  dbg_tbl_req,
  input  logic [10:0]           dbg_tbl_surface,
  output logic                  dbg_tbl_done,
  output logic [63:0]           dbg_tbl_row,

  output logic                  sweep_done,

  // Counter events
  output logic                  ev_lookup,
  output logic                  ev_conflict,
  output logic [3:0]            ev_scrub_writes
);

  localparam int SLOTS = 4;

  // Sweep
  logic                         sweep_active_q;
  logic [7:0]                   sweep_row_q;
  logic                         sweep_done_q;

  // Barrier slots, a queue in allocation order
  logic [SLOTS-1:0]             slot_valid_q;
  logic [SLOTS-1:0]             slot_valid_next;
  logic [SLOTS-1:0][5:0]        slot_entry_q;
  logic [SLOTS-1:0][3:0]        slot_count_q;
  logic [12:0]                  slot_surface_q [SLOTS][8];
  logic [SLOTS-1:0][7:0]        slot_remaining_q;
  logic [SLOTS-1:0][7:0]        slot_banks;
  logic [1:0]                   tail_q;
  logic                         room_q;
  logic [7:0]                   count_mask;

  // Lookup in front of the scheduler
  logic                         look_valid_q;
  logic [1:0]                   look_slot_q;
  logic [2:0]                   look_index_q;
  logic                         look_last_q;
  logic [10:0]                  look_surface_q;
  logic [1:0]                   look_state_q;
  logic [7:0]                   look_bank;
  logic [5:0]                   look_entry_q;
  logic                         advance;
  logic [2:0]                   next_index;
  logic [1:0]                   next_slot;
  logic [1:0]                   candidate_slot;
  logic [12:0]                  next_surface;

  // Scheduler
  logic                         lookup_blocked;
  logic                         notify_blocked;
  logic                         lookup_ready;
  logic                         notify_ready;
  logic                         lookup_grant;
  logic                         notify_grant;
  logic                         debug_grant;
  logic [7:0]                   write_busy;
  logic [7:0]                   urgent_grant;
  logic [7:0]                   bank_open;
  logic [7:0]                   traffic_open;
  logic [7:0]                   lookup_on_bank;
  logic [7:0]                   notify_on_bank;
  logic [7:0]                   debug_on_bank;
  logic [7:0]                   scrub_last_q;
  logic [7:0][7:0]              access_row;

  // Debug read
  logic                         debug_request_q;
  logic                         debug_wait_q;
  logic [3:0]                   debug_age_q;
  logic                         debug_urgent_q;
  logic [10:0]                  debug_surface_q;
  logic [7:0]                   debug_bank;

  // Bank results
  logic [7:0]                   result_lookup;
  logic [7:0]                   result_debug;
  logic [7:0]                   result_scrub_write;
  logic [3:0]                   result_wait [8];
  logic [3:0]                   result_new [8];
  logic [3:0]                   result_inval [8];
  logic [63:0]                  result_row [8];

  // Lookup pipeline, grant to result crossbar
  logic [4:1]                   stage_valid_q;
  logic [4:1][5:0]              stage_entry_q;
  logic [4:1]                   stage_last_q;
  logic [3:0][9:0]              epoch_u_q;

  // Crossbar
  logic [3:0]                   cross_wait;
  logic [3:0]                   cross_new;
  logic [3:0]                   cross_inval;
  logic [3:0][9:0]              cross_target;
  logic [63:0]                  cross_debug_row;
  logic [3:0]                   scrub_write_count;

  // Result and accumulation
  logic                         lk_valid_q;
  logic [3:0]                   lk_new_q;
  logic [3:0]                   lk_inval_q;
  logic [3:0][9:0]              lk_epoch_q;
  logic [3:0]                   lk_wait_q;
  logic [3:0][9:0]              lk_target_q;
  logic [5:0]                   lk_entry_q;
  logic                         lk_last_q;
  logic [3:0]                   acc_wait_q;
  logic [3:0][9:0]              acc_target_q;
  logic [3:0]                   merged_wait;
  logic [3:0][9:0]              merged_target;

  logic                         fin_valid_q;
  logic [5:0]                   fin_entry_q;
  logic [3:0]                   fin_wait_q;
  logic [3:0][9:0]              fin_target_q;

  logic                         dbg_tbl_done_q;
  logic [63:0]                  dbg_tbl_row_q;
  logic                         ev_lookup_q;
  logic                         ev_conflict_q;
  logic [3:0]                   ev_scrub_writes_q;

  // --------------------------------------------------------------------------
  // Clearing sweep
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active_q <= 1'b1;
      sweep_row_q    <= '0;
      sweep_done_q   <= 1'b0;
    end else if (sweep_active_q) begin
      sweep_row_q <= sweep_row_q + 8'd1;
      if (sweep_row_q == 8'd255) begin
        sweep_active_q <= 1'b0;
        sweep_done_q   <= 1'b1;
      end
    end
  end

  assign sweep_done = sweep_done_q;

  // --------------------------------------------------------------------------
  // Barrier slots
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      count_mask[i] = (4'(i) < barrier_count);
    end
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_valid_next[j] = slot_valid_q[j];
      if (barrier_valid && (tail_q == 2'(j))) begin
        slot_valid_next[j] = 1'b1;
      end else if (lookup_grant && look_last_q && (look_slot_q == 2'(j))) begin
        slot_valid_next[j] = 1'b0;
      end
    end
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid_q[j]     <= 1'b0;
        slot_remaining_q[j] <= '0;
      end else begin
        slot_valid_q[j] <= slot_valid_next[j];
        if (barrier_valid && (tail_q == 2'(j))) begin
          slot_remaining_q[j] <= count_mask;
        end else if (lookup_grant && (look_slot_q == 2'(j))) begin
          slot_remaining_q[j][look_index_q] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || (barrier_valid && (tail_q == 2'(j)))) begin
        if (!rst_n) begin
          slot_entry_q[j]   <= '0;
          slot_count_q[j]   <= '0;
        end else begin
          slot_entry_q[j]   <= barrier_entry;
          slot_count_q[j]   <= barrier_count;
        end
      end
    end

    for (genvar i = 0; i < 8; i++) begin : g_surface
      always_ff @(posedge clk) begin
        if (!rst_n || (barrier_valid && (tail_q == 2'(j)))) begin
          if (!rst_n) begin
            slot_surface_q[j][i] <= '0;
          end else begin
            slot_surface_q[j][i] <= barrier_slots[i];
          end
        end
      end
    end

    // Banks that the slot's ungranted lookups still need
    always_comb begin
      slot_banks[j] = '0;
      for (int i = 0; i < 8; i++) begin
        if (slot_remaining_q[j][i]) begin
          slot_banks[j][slot_surface_q[j][i][2:0]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
      room_q <= 1'b0;
    end else begin
      if (barrier_valid) begin
        tail_q <= tail_q + 2'd1;
      end
      room_q <= (slot_valid_next != 4'b1111);
    end
  end

  assign barrier_room       = room_q;
  assign barrier_slot_valid = slot_valid_q;

  // --------------------------------------------------------------------------
  // Lookup sequencer
  // --------------------------------------------------------------------------

  // The head barrier always owns the lookup register, so while it is empty
  // look_slot_q equals tail_q and a new barrier is loaded straight from the
  // allocation without a bubble.
  assign advance        = !look_valid_q || lookup_grant;
  assign next_index     = look_index_q + 3'd1;
  assign next_slot      = look_slot_q + 2'd1;
  assign candidate_slot = look_valid_q ? next_slot : look_slot_q;
  assign next_surface   = slot_surface_q[look_slot_q][next_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid_q <= 1'b0;
      look_slot_q  <= '0;
    end else if (advance) begin
      if (look_valid_q && !look_last_q) begin
        look_valid_q <= 1'b1;
      end else begin
        look_valid_q <= slot_valid_q[candidate_slot] || barrier_valid;
        look_slot_q  <= candidate_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || advance) begin
      if (!rst_n) begin
        look_index_q   <= '0;
        look_last_q    <= 1'b0;
        look_surface_q <= '0;
        look_state_q   <= '0;
        look_entry_q   <= '0;
      end else if (look_valid_q && !look_last_q) begin
        look_index_q   <= next_index;
        look_last_q    <= ({1'b0, next_index} + 4'd1 == slot_count_q[look_slot_q]);
        look_surface_q <= next_surface[10:0];
        look_state_q   <= next_surface[12:11];
      end else if (slot_valid_q[candidate_slot]) begin
        look_index_q   <= '0;
        look_last_q    <= (slot_count_q[candidate_slot] == 4'd1);
        look_surface_q <= slot_surface_q[candidate_slot][0][10:0];
        look_state_q   <= slot_surface_q[candidate_slot][0][12:11];
        look_entry_q   <= slot_entry_q[candidate_slot];
      end else begin
        look_index_q   <= '0;
        look_last_q    <= (barrier_count == 4'd1);
        look_surface_q <= barrier_slots[0][10:0];
        look_state_q   <= barrier_slots[0][12:11];
        look_entry_q   <= barrier_entry;
      end
    end
  end

  always_comb begin
    look_bank = '0;
    look_bank[look_surface_q[2:0]] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Order between lookups and notifications
  // --------------------------------------------------------------------------

  // A lookup waits for every queued notification older than its barrier on
  // its bank, and the head notification waits for every older barrier that
  // still has a lookup for its bank.
  logic [3:0] older_than_look;

  for (genvar k = 0; k < 4; k++) begin : g_older
    assign older_than_look[k] = !notify_older[k][look_slot_q];
  end

  always_comb begin
    lookup_blocked = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (notify_valid[k] && older_than_look[k] && ((notify_bank[k] & look_bank) != 8'h00)) begin
        lookup_blocked = 1'b1;
      end
    end
  end

  always_comb begin
    notify_blocked = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      if (notify_older[0][j] && ((slot_banks[j] & notify_bank[0]) != 8'h00)) begin
        notify_blocked = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank scheduler
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 8; b++) begin : g_open
    assign urgent_grant[b] = sweep_done_q & scrub_urgent & scrub_want[b] & ~write_busy[b] & ~scrub_last_q[b];
    assign bank_open[b]    = ~write_busy[b] & ~urgent_grant[b];
  end

  always_comb begin
    debug_bank = '0;
    debug_bank[debug_surface_q[2:0]] = 1'b1;
  end

  // A debug read that has waited 15 cycles keeps lookups and notifications
  // off its bank until it has its slot, so traffic cannot starve it.
  assign traffic_open = bank_open & ~(debug_urgent_q ? debug_bank : 8'h00);

  assign lookup_ready = look_valid_q & ~lookup_blocked;
  assign notify_ready = notify_valid[0] & ~notify_blocked;
  assign lookup_grant = lookup_ready & ((look_bank & traffic_open) != 8'h00);
  assign notify_grant = notify_ready & ((notify_bank[0] & traffic_open) != 8'h00);
  assign notify_pop   = notify_grant;

  assign lookup_on_bank = lookup_grant ? look_bank : 8'h00;
  assign notify_on_bank = notify_grant ? notify_bank[0] : 8'h00;

  assign debug_grant   = debug_wait_q & sweep_done_q & ((debug_bank & bank_open & ~lookup_on_bank & ~notify_on_bank) != 8'h00);
  assign debug_on_bank = debug_grant ? debug_bank : 8'h00;

  for (genvar b = 0; b < 8; b++) begin : g_scrub
    assign scrub_grant[b] = urgent_grant[b]
                          | (sweep_done_q & scrub_want[b] & bank_open[b] & ~lookup_on_bank[b] & ~notify_on_bank[b] & ~debug_on_bank[b]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_last_q <= '0;
    end else begin
      scrub_last_q <= scrub_grant;
    end
  end

  // --------------------------------------------------------------------------
  // Debug request
  // --------------------------------------------------------------------------

  // A request is taken on its rising edge, so a held request reads once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_request_q <= 1'b0;
      debug_wait_q    <= 1'b0;
      debug_age_q     <= '0;
      debug_urgent_q  <= 1'b0;
    end else begin
      debug_request_q <= dbg_tbl_req;
      debug_age_q     <= (debug_wait_q && sweep_done_q && !debug_grant && !debug_urgent_q) ? debug_age_q + 4'd1 : 4'd0;
      debug_urgent_q  <= debug_wait_q && !debug_grant && (debug_urgent_q || (debug_age_q == 4'd14));
      if (dbg_tbl_req && !debug_request_q) begin
        debug_wait_q <= 1'b1;
      end else if (debug_grant) begin
        debug_wait_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (dbg_tbl_req && !debug_request_q)) begin
      if (!rst_n) begin
        debug_surface_q <= '0;
      end else begin
        debug_surface_q <= dbg_tbl_surface;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 8; b++) begin : g_bank
    always_comb begin
      if (lookup_on_bank[b]) begin
        access_row[b] = look_surface_q[10:3];
      end else if (notify_on_bank[b]) begin
        access_row[b] = notify_row;
      end else if (debug_on_bank[b]) begin
        access_row[b] = debug_surface_q[10:3];
      end else begin
        access_row[b] = scrub_row[b];
      end
    end

    rbt_bank u_bank (
      .clk                (clk),
      .rst_n              (rst_n),
      .sweep_write        (sweep_active_q),
      .sweep_row          (sweep_row_q),
      .grant_lookup       (lookup_on_bank[b]),
      .grant_notify       (notify_on_bank[b]),
      .grant_scrub        (scrub_grant[b]),
      .grant_debug        (debug_on_bank[b]),
      .grant_row          (access_row[b]),
      .grant_state        (look_state_q),
      .grant_die          (notify_die),
      .grant_read         (notify_kind),
      .cur                (cur),
      .done               (done),
      .write_busy         (write_busy[b]),
      .result_lookup      (result_lookup[b]),
      .result_debug       (result_debug[b]),
      .result_scrub_write (result_scrub_write[b]),
      .result_wait        (result_wait[b]),
      .result_new         (result_new[b]),
      .result_inval       (result_inval[b]),
      .result_row         (result_row[b])
    );
  end

  // --------------------------------------------------------------------------
  // Lookup pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[3:1], lookup_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_entry_q <= '0;
      stage_last_q  <= '0;
    end else begin
      stage_entry_q <= {stage_entry_q[3:1], look_entry_q};
      stage_last_q  <= {stage_last_q[3:1], look_last_q};
    end
  end

  // cur as the U stage used it
  always_ff @(posedge clk) begin
    if (!rst_n || stage_valid_q[3]) begin
      if (!rst_n) begin
        epoch_u_q <= '0;
      end else begin
        epoch_u_q <= cur;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result crossbar
  // --------------------------------------------------------------------------

  always_comb begin
    cross_wait        = '0;
    cross_new         = '0;
    cross_inval       = '0;
    cross_target      = '0;
    cross_debug_row   = '0;
    scrub_write_count = '0;
    for (int b = 0; b < 8; b++) begin
      if (result_lookup[b]) begin
        cross_wait   = cross_wait | result_wait[b];
        cross_new    = cross_new | result_new[b];
        cross_inval  = cross_inval | result_inval[b];
        cross_target = cross_target | result_row[b][57:18];
      end
      if (result_debug[b]) begin
        cross_debug_row = cross_debug_row | result_row[b];
      end
      scrub_write_count = scrub_write_count + {3'd0, result_scrub_write[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid_q <= 1'b0;
    end else begin
      lk_valid_q <= stage_valid_q[4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stage_valid_q[4]) begin
      if (!rst_n) begin
        lk_new_q    <= '0;
        lk_inval_q  <= '0;
        lk_epoch_q  <= '0;
        lk_wait_q   <= '0;
        lk_target_q <= '0;
        lk_entry_q  <= '0;
        lk_last_q   <= 1'b0;
      end else begin
        lk_new_q    <= cross_new;
        lk_inval_q  <= cross_inval;
        lk_epoch_q  <= epoch_u_q;
        lk_wait_q   <= cross_wait;
        lk_target_q <= cross_target;
        lk_entry_q  <= stage_entry_q[4];
        lk_last_q   <= stage_last_q[4];
      end
    end
  end

  assign lk_valid = lk_valid_q;
  assign lk_new   = lk_new_q;
  assign lk_inval = lk_inval_q;
  assign lk_epoch = lk_epoch_q;

  // --------------------------------------------------------------------------
  // Accumulation and finalize
  // --------------------------------------------------------------------------

  // The later of two targets is the one that covers the other
  function automatic logic covers(input logic [9:0] later, input logic [9:0] earlier);
    return 10'(later - earlier) < 10'd512;
  endfunction

  for (genvar d = 0; d < 4; d++) begin : g_merge
    logic take_new;

    assign take_new         = lk_wait_q[d] & (~acc_wait_q[d] | covers(lk_target_q[d], acc_target_q[d]));
    assign merged_wait[d]   = acc_wait_q[d] | lk_wait_q[d];
    assign merged_target[d] = take_new ? lk_target_q[d] : acc_target_q[d];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || lk_valid_q) begin
      if (!rst_n || lk_last_q) begin
        acc_wait_q   <= '0;
        acc_target_q <= '0;
      end else begin
        acc_wait_q   <= merged_wait;
        acc_target_q <= merged_target;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_valid_q <= 1'b0;
    end else begin
      fin_valid_q <= lk_valid_q & lk_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (lk_valid_q && lk_last_q)) begin
      if (!rst_n) begin
        fin_entry_q  <= '0;
        fin_wait_q   <= '0;
        fin_target_q <= '0;
      end else begin
        fin_entry_q  <= lk_entry_q;
        fin_wait_q   <= merged_wait;
        fin_target_q <= merged_target;
      end
    end
  end

  assign fin_valid  = fin_valid_q;
  assign fin_entry  = fin_entry_q;
  assign fin_wait   = fin_wait_q;
  assign fin_target = fin_target_q;

  // --------------------------------------------------------------------------
  // Debug result and counter events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbg_tbl_done_q <= 1'b0;
    end else begin
      dbg_tbl_done_q <= (result_debug != 8'h00);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (result_debug != 8'h00)) begin
      if (!rst_n) begin
        dbg_tbl_row_q <= '0;
      end else begin
        dbg_tbl_row_q <= cross_debug_row;
      end
    end
  end

  assign dbg_tbl_done = dbg_tbl_done_q;
  assign dbg_tbl_row  = dbg_tbl_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_lookup_q       <= 1'b0;
      ev_conflict_q     <= 1'b0;
      ev_scrub_writes_q <= '0;
    end else begin
      ev_lookup_q       <= lookup_grant;
      ev_conflict_q     <= (lookup_ready & ~lookup_grant) | (notify_ready & ~notify_grant);
      ev_scrub_writes_q <= scrub_write_count;
    end
  end

  assign ev_lookup       = ev_lookup_q;
  assign ev_conflict     = ev_conflict_q;
  assign ev_scrub_writes = ev_scrub_writes_q;

endmodule

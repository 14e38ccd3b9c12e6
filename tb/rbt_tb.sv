// =============================================================================
// rbt_tb.sv : self-checking top-level testbench of rbt
// =============================================================================

`timescale 1ns/1ps

module rbt_tb;

  import rbt_model_pkg::*;

  // ===========================================================================
  // Clocks and plusargs
  // ===========================================================================

  real   core_period   = 1.176;
  real   fabric_period = 2.0;
  string test          = "random";

  logic  core_clk      = 1'b0;
  logic  fabric_clk    = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period));
  end

  // the delays are known only at run time
  /* verilator lint_off ZERODLY */
  initial begin
    #0.001;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end
  /* verilator lint_on ZERODLY */

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         core_rst_n     = 1'b0;
  logic         fabric_rst_n   = 1'b0;
  logic [1:0]   die_id         = 2'd0;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [7:0]   scan_in        = 8'd0;
  wire  [7:0]   scan_out;

  logic         cmd_valid      = 1'b0;
  wire          cmd_ready;
  logic [127:0] cmd_data       = '0;
  wire          disp_valid;
  logic         disp_ready     = 1'b0;
  wire  [31:0]  disp_data;
  logic         be_wn_valid    = 1'b0;
  wire          be_wn_ready;
  logic [31:0]  be_wn_data     = '0;
  wire          l2_req_valid;
  logic         l2_req_ready   = 1'b0;
  wire  [63:0]  l2_req_data;
  wire          d2d_req_valid;
  wire  [63:0]  d2d_req_data;
  logic         d2d_req_credit = 1'b0;

  // acknowledgment links: 0 is l2_ack, k is d2d_ack(k-1)
  logic [3:0]        ack_valid = '0;
  logic [3:0][31:0]  ack_data  = '0;
  wire  [3:0]        ack_ready;

  logic         ahb_hsel       = 1'b0;
  logic [11:0]  ahb_haddr      = '0;
  logic [1:0]   ahb_htrans     = 2'd0;
  logic         ahb_hwrite     = 1'b0;
  logic [2:0]   ahb_hsize      = 3'd2;
  logic [31:0]  ahb_hwdata     = '0;
  logic         ahb_hready     = 1'b1;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  rbt dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .die_id         (die_id),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_data      (disp_data),
    .be_wn_valid    (be_wn_valid),
    .be_wn_ready    (be_wn_ready),
    .be_wn_data     (be_wn_data),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_data    (l2_req_data),
    .l2_ack_valid   (ack_valid[0]),
    .l2_ack_ready   (ack_ready[0]),
    .l2_ack_data    (ack_data[0]),
    .d2d_req_valid  (d2d_req_valid),
    .d2d_req_data   (d2d_req_data),
    .d2d_req_credit (d2d_req_credit),
    .d2d_ack0_valid (ack_valid[1]),
    .d2d_ack0_ready (ack_ready[1]),
    .d2d_ack0_data  (ack_data[1]),
    .d2d_ack1_valid (ack_valid[2]),
    .d2d_ack1_ready (ack_ready[2]),
    .d2d_ack1_data  (ack_data[2]),
    .d2d_ack2_valid (ack_valid[3]),
    .d2d_ack2_ready (ack_ready[3]),
    .d2d_ack2_data  (ack_data[3]),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata)
  );

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // own generator, so that every simulator and netlist sees the same stimulus
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // ===========================================================================
  // Bench state
  // ===========================================================================

  rbt_model  model;
  event      core_tick;
  event      fabric_tick;

  longint    cycle            = 0;
  longint    fabric_cycle     = 0;
  longint    cycle_limit      = 100000;
  bit        checks_on        = 1'b0;
  bit        core_up          = 1'b0;
  longint    core_release_at  = -1;
  longint    core_reset_at    = -1;
  int        resets_done      = 0;
  bit [15:0] exact_counters   = EXACT_COUNTERS | (16'b1 << C_ALIAS);

  localparam int LINKS = 4;

  function automatic int link_die(int link);
    return (int'(die_id) + link) % DIES;
  endfunction

  function automatic int die_link(int die);
    return (die - int'(die_id) + DIES) % DIES;
  endfunction

  // ---------------------------------------------------------------------------
  // Command processor
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [127:0] beat;
    longint     not_before;
  } cmd_item_t;

  cmd_item_t cmd_queue[$];
  bit        cmd_pending      = 1'b0;
  int        cmd_gap_percent  = 0;
  int        cmd_drop_percent = 0;
  longint    barriers_taken   = 0;
  longint    surfaces_taken   = 0;
  longint    presented_cycle[bit [19:0]];
  longint    taken_cycle[bit [19:0]];
  bit [127:0] taken_beat[bit [19:0]];
  int        tag_serial       = 0;

  function automatic bit [19:0] next_tag();
    tag_serial++;
    return 20'(tag_serial * 32'h0009_e3b5);
  endfunction

  function automatic void step_cmd();
    if (!cmd_pending) begin
      if (cmd_queue.size() > 0 && cmd_queue[0].not_before <= cycle && !chance(cmd_gap_percent)) begin
        cmd_item_t item;
        item = cmd_queue.pop_front();
        cmd_valid = 1'b1;
        cmd_data = item.beat;
        cmd_pending = 1'b1;
        presented_cycle[item.beat[19:0]] = cycle;
      end else begin
        cmd_valid = 1'b0;
        cmd_data = {random_word(), random_word(), random_word(), random_word()};
      end
    end else if (!cmd_ready && chance(cmd_drop_percent)) begin
      // the sender may take back a beat that has not been taken
      cmd_queue.push_front('{cmd_data, 0});
      cmd_valid = 1'b0;
      cmd_pending = 1'b0;
    end
    if (cmd_valid && cmd_ready) begin
      int count;
      model.barrier(cycle, cmd_data);
      count = int'(cmd_data[23:20]);
      barriers_taken++;
      surfaces_taken += (count > SLOTS) ? SLOTS : count;
      taken_cycle[cmd_data[19:0]] = cycle;
      taken_beat[cmd_data[19:0]] = cmd_data;
      cmd_pending = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Render back-end
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [31:0] beat;
    longint    not_before;
  } notify_item_t;

  notify_item_t notify_queue[$];
  bit           notify_pending      = 1'b0;
  int           notify_gap_percent  = 0;
  int           notify_drop_percent = 0;
  longint       notifications_taken = 0;

  function automatic void step_notify();
    if (!notify_pending) begin
      if (notify_queue.size() > 0 && notify_queue[0].not_before <= cycle && !chance(notify_gap_percent)) begin
        notify_item_t item;
        item = notify_queue.pop_front();
        be_wn_valid = 1'b1;
        be_wn_data = item.beat;
        notify_pending = 1'b1;
      end else begin
        be_wn_valid = 1'b0;
        be_wn_data = random_word();
      end
    end else if (!be_wn_ready && chance(notify_drop_percent)) begin
      notify_queue.push_front('{be_wn_data, 0});
      be_wn_valid = 1'b0;
      notify_pending = 1'b0;
    end
    if (be_wn_valid && be_wn_ready) begin
      model.notify(cycle, be_wn_data);
      notifications_taken++;
      notify_pending = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Draw dispatcher
  // ---------------------------------------------------------------------------

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER  = 2;
  localparam int READY_FOLLOW = 3;   // ready only while the back-end has nothing to send

  int        disp_mode        = READY_ALWAYS;
  int        disp_percent     = 100;
  longint    releases_seen    = 0;
  longint    release_cycle[bit [19:0]];
  int        release_entry[bit [19:0]];
  bit [3:0]  release_wait[bit [19:0]];
  longint    disp_valid_since[bit [19:0]];
  int        follow_notifications = 0;

  bit        disp_waiting     = 1'b0;
  bit [31:0] disp_waiting_data;

  function automatic void step_dispatcher();
    if (checks_on && core_rst_n && disp_waiting)
      a_disp_held: assert (disp_valid && disp_data == disp_waiting_data)
        else model.fail(cycle, "disp: valid or data changed before the release was taken");
    case (disp_mode)
      READY_ALWAYS: disp_ready = 1'b1;
      READY_NEVER:  disp_ready = 1'b0;
      READY_FOLLOW: disp_ready = notify_queue.size() == 0 && !notify_pending;
      default:      disp_ready = chance(disp_percent);
    endcase
    if (disp_valid && !disp_valid_since.exists(disp_data[19:0]))
      disp_valid_since[disp_data[19:0]] = cycle;
    if (disp_valid && disp_ready) begin
      bit [19:0] tag;
      tag = disp_data[19:0];
      if (model.inflight.exists(tag)) begin
        barrier_rec b;
        b = model.inflight[tag];
        // a released draw writes some of its surfaces before the next one
        for (int i = 0; i < follow_notifications && i < b.slots; i++)
          notify_queue.push_back('{notify_beat(b.surface[i], random_range(0, 3), chance(30), 18'(random_word())), 0});
      end
      model.release_beat(cycle, disp_data);
      releases_seen++;
      release_cycle[tag] = cycle;
      release_entry[tag] = int'(disp_data[25:20]);
      release_wait[tag] = disp_data[29:26];
    end else if (disp_valid) begin
      model.counter[C_DISP_STALL]++;
    end
    disp_waiting = disp_valid && !disp_ready;
    disp_waiting_data = disp_data;
  endfunction

  // ---------------------------------------------------------------------------
  // Acknowledging dies: the local L2 and the remote dies behind the adapter
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [31:0] beat;
    longint    due;
    int        generation;
  } ack_job_t;

  localparam int JUNK_NONE      = 0;
  localparam int JUNK_TOGGLE    = 1;   // complement of the link's previous beat
  localparam int JUNK_MIXED     = 2;   // window, stale and wrong source die

  ack_job_t  ack_queue[LINKS][$];
  bit        ack_pending[LINKS];
  bit        ack_is_job[LINKS];
  bit        ack_hold[LINKS];
  int        ack_delay_min[LINKS];
  int        ack_delay_max[LINKS];
  longint    ack_last_due[LINKS];
  int        ack_skip_percent = 0;
  int        junk_mode        = JUNK_NONE;
  int        junk_percent     = 0;
  longint    ack_taken_at[LINKS];
  longint    acks_accepted    = 0;
  int        expected_junk[LINKS];

  typedef struct {
    bit [31:0] beat;
    int        expected;
  } ack_inject_t;

  ack_inject_t ack_inject[LINKS][$];

  function automatic void queue_ack(int link, int epoch, bit [3:0] number);
    ack_job_t job;
    longint due;
    due = cycle + random_range(ack_delay_min[link], ack_delay_max[link]);
    if (due < ack_last_due[link])
      due = ack_last_due[link];
    ack_last_due[link] = due;
    job.beat = ack_beat(10'(epoch), number, link_die(link), 16'(random_word()));
    job.due = due;
    job.generation = model.generation;
    ack_queue[link].push_back(job);
  endfunction

  function automatic bit [31:0] junk_beat(int link, output int expected);
    int die;
    int kind;
    bit [9:0] epoch;
    die = link_die(link);
    kind = random_range(0, 2);
    epoch = 10'(model.done_epoch(die) + 528 + int'(random_word() % 360));
    if (random_word() % 2 == 1)
      epoch = 10'(model.done_epoch(die) + 528 + (int'(epoch) ^ 10'h155) % 360);
    case (kind)
      0: begin
        expected = ACK_WINDOW;
        return ack_beat(epoch, model.number, die, 16'(random_word()));
      end
      1: begin
        expected = ACK_STALE;
        return ack_beat(10'(random_word()), model.number + 4'd7, die, 16'(random_word()));
      end
      default: begin
        expected = ACK_WRONG_DIE;
        return ack_beat(10'(model.done_epoch(die) + 1), model.number, (die + 1 + int'(random_word() % 3)) % DIES,
                        16'(random_word()));
      end
    endcase
  endfunction

  // Every bit of a link flips from one beat to the next. After an accepted
  // acknowledgment the complement carries the wrong reset number and the beat
  // after it repeats an epoch already acknowledged, so both are refused.
  function automatic bit [31:0] toggle_beat(int link, output int expected);
    bit [31:0] beat;
    int die;
    int ahead;
    die = link_die(link);
    beat = ~ack_data[link];
    ahead = epoch_diff(int'(beat[9:0]), model.done_epoch(die));

    // keep well clear of epochs that the tracker may have issued unseen
    if (beat[13:10] == model.number && int'(beat[15:14]) == die && ahead >= 1 &&
        ahead <= model.outstanding(die) + 16)
      beat[9] = ~beat[9];
    expected = int'(model.classify(die, beat));
    return beat;
  endfunction

  function automatic void step_acks();
    for (int k = 0; k < LINKS; k++) begin
      if (!ack_pending[k]) begin
        if (ack_inject[k].size() > 0) begin
          ack_inject_t item;
          item = ack_inject[k].pop_front();
          ack_valid[k] = 1'b1;
          ack_data[k] = item.beat;
          ack_pending[k] = 1'b1;
          ack_is_job[k] = 1'b0;
          expected_junk[k] = item.expected;
        end else if (!ack_hold[k] && ack_queue[k].size() > 0 && ack_queue[k][0].due <= cycle) begin
          // a die may acknowledge only the last of several requests
          while (ack_queue[k].size() > 1 && ack_queue[k][1].due <= cycle &&
                 ack_queue[k][1].generation == ack_queue[k][0].generation && chance(ack_skip_percent))
            void'(ack_queue[k].pop_front());
          ack_valid[k] = 1'b1;
          if (junk_mode == JUNK_TOGGLE)
            ack_data[k] = {~ack_data[k][31:16], ack_queue[k][0].beat[15:0]};
          else
            ack_data[k] = ack_queue[k][0].beat;
          ack_pending[k] = 1'b1;
          ack_is_job[k] = 1'b1;
        end else if (junk_mode != JUNK_NONE && model.number_known && core_up && !ack_hold[k] &&
                     chance(junk_percent)) begin
          int expected;
          if (junk_mode == JUNK_TOGGLE)
            ack_data[k] = toggle_beat(k, expected);
          else
            ack_data[k] = junk_beat(k, expected);
          ack_valid[k] = 1'b1;
          ack_pending[k] = 1'b1;
          ack_is_job[k] = 1'b0;
          expected_junk[k] = expected;
        end else begin
          ack_valid[k] = 1'b0;
          ack_data[k] = random_word();
        end
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      if (ack_valid[k] && ack_ready[k]) begin
        ack_result_t result;
        result = model.ack(cycle, link_die(k), ack_data[k]);
        ack_taken_at[k] = cycle;
        if (result == ACK_ACCEPT)
          acks_accepted++;
        if (ack_is_job[k]) begin
          if (ack_queue[k][0].generation == model.generation && result != ACK_ACCEPT)
            model.fail(cycle, $sformatf("bench: acknowledgment %08h on link %0d not in the window", ack_data[k], k));
          void'(ack_queue[k].pop_front());
        end else if (int'(result) != expected_junk[k]) begin
          model.fail(cycle, $sformatf("bench: injected acknowledgment %08h classified %0d, meant %0d",
                                      ack_data[k], result, expected_junk[k]));
        end
        ack_pending[k] = 1'b0;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // L2 request port
  // ---------------------------------------------------------------------------

  int        l2_mode        = READY_ALWAYS;
  int        l2_percent     = 100;
  longint    l2_last_stall  = -1000;
  longint    l2_last_taken  = -1;

  bit        l2_waiting       = 1'b0;
  bit [63:0] l2_waiting_data;

  function automatic void step_l2();
    if (checks_on && core_rst_n && l2_waiting)
      a_l2_held: assert (l2_req_valid && l2_req_data == l2_waiting_data)
        else model.fail(cycle, "l2_req: valid or data changed before the request was taken");
    case (l2_mode)
      READY_ALWAYS: l2_req_ready = 1'b1;
      READY_NEVER:  l2_req_ready = 1'b0;
      default:      l2_req_ready = chance(l2_percent);
    endcase
    if (l2_req_valid && l2_req_ready) begin
      // requests leave at the event pace once the queue has drained
      if (l2_last_taken >= 0 && cycle - l2_last_taken < PACE_CYCLES && l2_last_stall < l2_last_taken - 16 &&
          core_reset_at < l2_last_taken)
        model.fail(cycle, $sformatf("l2_req: %0d cycles after the previous request with the port free",
                                    cycle - l2_last_taken));
      model.l2_request(cycle, l2_req_data);
      queue_ack(0, int'(l2_req_data[9:0]), l2_req_data[14:11]);
      l2_last_taken = cycle;
    end else if (l2_req_valid) begin
      l2_last_stall = cycle;
    end
    l2_waiting = l2_req_valid && !l2_req_ready;
    l2_waiting_data = l2_req_data;
  endfunction

  // ---------------------------------------------------------------------------
  // Die-to-die adapter
  // ---------------------------------------------------------------------------

  typedef struct {
    longint due;
    int     generation;
  } credit_item_t;

  credit_item_t credit_queue[$];
  int        credits           = 0;
  bit        credit_hold       = 1'b0;
  int        credit_delay_min  = 2;
  int        credit_delay_max  = 5;
  longint    credit_last_zero  = -1000;
  longint    d2d_last_taken    = -1;
  int        credit_extra      = 0;
  longint    d2d_requests      = 0;
  bit [3:0]  d2d_masks[$];

  function automatic void step_d2d();
    if (d2d_req_valid) begin
      bit [3:0] mask;
      a_credit_held: assert (credits > 0)
        else model.fail(cycle, "d2d_req: request sent without a credit");
      if (d2d_last_taken >= 0 && cycle - d2d_last_taken < PACE_CYCLES && credit_last_zero < d2d_last_taken - 16 &&
          core_reset_at < d2d_last_taken)
        model.fail(cycle, $sformatf("d2d_req: %0d cycles after the previous request with credits held",
                                    cycle - d2d_last_taken));
      credits--;
      model.d2d_request(cycle, d2d_req_data);
      mask = d2d_req_data[3:0];
      for (int d = 0; d < DIES; d++)
        if (mask[d] && d != int'(die_id))
          queue_ack(die_link(d), int'(d2d_req_data[16 + 12 * d +: 10]), d2d_req_data[7:4]);
      credit_queue.push_back('{cycle + random_range(credit_delay_min, credit_delay_max), model.generation});
      d2d_last_taken = cycle;
      d2d_requests++;
      d2d_masks.push_back(mask);
    end
  endfunction

  function automatic void step_credit();
    d2d_req_credit = 1'b0;
    if (!core_rst_n) begin
      // the adapter drains during the reset and the tracker drops these
      if (credit_queue.size() > 0) begin
        void'(credit_queue.pop_front());
        d2d_req_credit = 1'b1;
      end
    end else if (core_up) begin
      while (credit_queue.size() > 0 && credit_queue[0].generation != model.generation)
        void'(credit_queue.pop_front());
      if (credit_extra > 0 && credits == D2D_CREDITS) begin
        d2d_req_credit = 1'b1;
        credit_extra--;
        model.error_bits[3] = 1'b1;
      end else if (!credit_hold && credit_queue.size() > 0 && credit_queue[0].due <= cycle) begin
        void'(credit_queue.pop_front());
        d2d_req_credit = 1'b1;
        credits++;
        if (credits > D2D_CREDITS)
          model.fail(cycle, "bench: credit returned above the buffer depth");
      end
    end
    if (credits == 0 || (d2d_req_valid && credits == 1 && !d2d_req_credit))
      credit_last_zero = cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------------

  function automatic void step_reset();
    if (!core_rst_n) begin
      core_up = 1'b0;
      if (checks_on && (cmd_ready || be_wn_ready || disp_valid || l2_req_valid || d2d_req_valid || ack_ready != 4'b0))
        model.fail(cycle, "core port ready or valid while core_rst_n is low");
    end else if (!core_up) begin
      bit any;
      any = cmd_ready || be_wn_ready || ack_ready != 4'b0;
      if (checks_on && (disp_valid || l2_req_valid || d2d_req_valid))
        model.fail(cycle, "core valid output before the ports became ready");
      if (any) begin
        core_up = 1'b1;
        if (checks_on && core_release_at >= 0) begin
          if (cycle - core_release_at < 256)
            model.fail(cycle, $sformatf("core ports ready %0d cycles after edge 1, before the sweep ended",
                                        cycle - core_release_at));
          if (cycle - core_release_at > 271)
            model.fail(cycle, $sformatf("core ports ready only %0d cycles after edge 1", cycle - core_release_at));
        end
      end else if (checks_on && core_release_at >= 0 && cycle - core_release_at > 271) begin
        model.fail(cycle, "core ports not ready 271 cycles after edge 1");
        core_up = 1'b1;
      end
    end else if (checks_on && ack_ready != 4'b1111) begin
      model.fail(cycle, $sformatf("acknowledgment readies %b while the core is up", ack_ready));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Background traffic
  // ---------------------------------------------------------------------------

  localparam int TRAFFIC_NONE     = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_RANDOM   = 2;
  localparam int TRAFFIC_VIRUS    = 3;
  localparam int TRAFFIC_EPOCH    = 4;

  int        traffic           = TRAFFIC_NONE;
  bit        traffic_barriers  = 1'b1;
  bit        traffic_notify    = 1'b1;
  int        pool_base         = 0;
  int        pool_size         = 64;
  int        random_count_max  = 8;
  int        random_oversize   = 1;
  int        write_percent     = 60;
  int        pattern_index     = 0;
  int        notify_index      = 0;
  int        barrier_interval  = 1;
  longint    barrier_last      = -1000;
  int        notify_rate       = 100;
  bit [7:0]  bank_mask         = 8'h00;

  // bank orders without conflicts at any offset
  int lookup_banks[8] = '{0, 1, 2, 3, 1, 0, 3, 2};
  int notify_banks[8] = '{4, 5, 6, 7, 5, 4, 7, 6};

  // ---------------------------------------------------------------------------
  // Power virus patterns
  // ---------------------------------------------------------------------------

  // Lookups and notifications both walk this order, the lookups two places
  // ahead, which is free of conflicts unless the two streams drift to a
  // distance of 0 or 4. A conflict delays one stream by a cycle, which moves
  // it off those distances again.
  int virus_banks[8] = '{0, 7, 1, 6, 2, 5, 3, 4};
  bit [103:0] virus_slots = '0;
  bit [17:0]  virus_reserved = '0;

  // Each bank alternates between two complementary rows, and neighbours in
  // the order take complementary rows.
  function automatic bit [10:0] virus_surface(int index);
    bit [7:0] row;
    row = 8'h5a;
    if (index % 2 == 1)
      row = ~row;
    if ((index / 8) % 2 == 1)
      row = ~row;
    return {row, 3'(virus_banks[index % 8])};
  endfunction

  // READ and HOST_WRITE alternate between neighbours and on each row
  function automatic bit [1:0] virus_target(int index);
    return ((index % 2) ^ ((index / 16) % 2)) ? HOST_WRITE : READ;
  endfunction

  // tags in complementary pairs, unique over 2**19 pairs
  function automatic bit [19:0] virus_tag(int index);
    bit [19:0] tag;
    tag = {1'b0, 19'((index / 2) * 32'h0004_e3b5 + 32'h0002_a5a5)};
    return (index % 2 == 1) ? ~tag : tag;
  endfunction

  function automatic bit [1:0] random_target();
    int pick;
    pick = random_range(0, 99);
    if (pick < 40)
      return READ;
    if (pick < 70)
      return WRITE;
    if (pick < 85)
      return HOST_READ;
    return HOST_WRITE;
  endfunction

  function automatic bit [10:0] pool_surface();
    bit [10:0] s;
    s = 11'(pool_base + int'(random_word() % pool_size));
    if (bank_mask != 8'h00) begin
      int bank;
      do
        bank = random_range(0, 7);
      while (!bank_mask[bank]);
      s[2:0] = 3'(bank);
    end
    return s;
  endfunction

  function automatic void generate_traffic();
    bit [7:0][10:0] surface;
    bit [7:0][1:0]  target;
    bit [19:0] tag;
    int count;

    if (traffic_barriers && cmd_queue.size() < 2 && cycle - barrier_last >= barrier_interval) begin
      surface = '0;
      target = '0;
      for (int i = 0; i < SLOTS; i++)
        surface[i] = 11'(random_word());
      case (traffic)
        TRAFFIC_WORKLOAD: begin
          count = 8;
          for (int i = 0; i < SLOTS; i++) begin
            surface[i] = {8'(random_word()), 3'(lookup_banks[i])};
            target[i] = random_target();
          end
        end
        TRAFFIC_VIRUS: begin
          // the unused slots flip three times, then take fresh values
          if (pattern_index % 4 == 0)
            virus_slots = {random_word(), random_word(), random_word(), random_word()};
          else
            virus_slots = ~virus_slots;
          count = 1;
          for (int i = 0; i < SLOTS; i++) begin
            surface[i] = virus_slots[13 * i +: 11];
            target[i] = virus_slots[13 * i + 11 +: 2];
          end
          surface[0] = virus_surface(pattern_index + 2);
          target[0] = virus_target(pattern_index + 2);
          tag = virus_tag(pattern_index);
          pattern_index++;
        end
        TRAFFIC_EPOCH: begin
          count = 2;
          for (int i = 0; i < 2; i++) begin
            int bank;
            bank = lookup_banks[pattern_index % 8];
            pattern_index++;
            surface[i] = {8'(random_word()), 3'(bank)};
            target[i] = (i == 0) ? HOST_WRITE : random_target();
          end
        end
        default: begin
          count = random_range(0, random_count_max);
          if (chance(random_oversize))
            count = random_range(9, 15);
          for (int i = 0; i < SLOTS; i++) begin
            surface[i] = pool_surface();
            target[i] = 2'(random_word());
          end
        end
      endcase
      if (traffic != TRAFFIC_VIRUS)
        tag = next_tag();
      cmd_queue.push_back('{barrier_beat(tag, 4'(count), surface, target), 0});
      barrier_last = cycle;
    end

    if (traffic_notify && notify_queue.size() < 2 && chance(notify_rate)) begin
      bit [10:0] s;
      bit [17:0] reserved;
      int die;
      bit read;
      case (traffic)
        TRAFFIC_WORKLOAD: begin
          s = {8'(random_word()), 3'(notify_banks[notify_index % 8])};
          notify_index++;
          die = random_range(0, 3);
          read = !chance(write_percent);
        end
        TRAFFIC_VIRUS: begin
          // die, kind and reserved bits flip between neighbours
          s = virus_surface(notify_index);
          die = (notify_index / 8) % 4;
          if (notify_index % 2 == 1)
            die = 3 - die;
          read = ((notify_index % 2) ^ ((notify_index / 16) % 2)) == 1;
          if (notify_index % 2 == 0)
            virus_reserved = 18'(random_word());
          else
            virus_reserved = ~virus_reserved;
          notify_index++;
        end
        TRAFFIC_EPOCH: begin
          s = {8'(random_word()), 3'd5};
          die = random_range(0, 3);
          read = 1'b0;
        end
        default: begin
          s = pool_surface();
          die = random_range(0, 3);
          read = !chance(write_percent);
        end
      endcase
      if (traffic == TRAFFIC_VIRUS)
        reserved = virus_reserved;
      else
        reserved = 18'(random_word());
      notify_queue.push_back('{notify_beat(s, die, read, reserved), 0});
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock step: sample at the falling edge, drive for the next rising edge
  // ---------------------------------------------------------------------------

  function automatic void core_step();
    cycle++;
    if (cycle > cycle_limit) begin
      model.fail(cycle, "watchdog: cycle limit of the run reached");
      $display("BENCH FAIL");
      $finish;
    end
    step_reset();
    if (traffic != TRAFFIC_NONE)
      generate_traffic();
    step_dispatcher();
    step_acks();
    step_l2();
    step_d2d();
    step_notify();
    step_cmd();
    step_credit();
  endfunction

  always @(negedge core_clk) begin
    core_step();
    ->core_tick;
  end

  // ===========================================================================
  // AHB-Lite manager
  // ===========================================================================

  typedef struct {
    int        id;
    bit        write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit        select;
    bit        force_ready;
  } ahb_transfer_t;

  ahb_transfer_t ahb_queue[$];
  ahb_transfer_t ahb_address_phase;
  ahb_transfer_t ahb_data_phase;
  bit            ahb_address_busy = 1'b0;
  bit            ahb_data_busy    = 1'b0;
  bit            ahb_data_idle    = 1'b0;
  int            ahb_wait_states  = 0;
  int            ahb_wait_limit   = 600;
  int            ahb_next_id      = 0;
  bit            ahb_pipeline     = 1'b0;
  bit            ahb_raw          = 1'b0;
  bit            ahb_done[int];
  bit            ahb_error[int];
  bit            ahb_aborted[int];
  bit [31:0]     ahb_rdata[int];
  longint        ahb_done_cycle[int];
  longint        ahb_done_fabric[int];
  longint        ahb_address_cycle[int];
  longint        ahb_address_fabric[int];
  bit            ahb_address_nominal[int];
  bit            ahb_address_core_up[int];
  bit            ahb_read_abandoned = 1'b0;

  function automatic void ahb_finish(int id, bit error, bit aborted, bit [31:0] data);
    ahb_done[id] = 1'b1;
    ahb_error[id] = error;
    ahb_aborted[id] = aborted;
    ahb_rdata[id] = data;
    ahb_done_cycle[id] = cycle;
    ahb_done_fabric[id] = fabric_cycle;
  endfunction

  function automatic void fabric_step();
    bit hready;
    fabric_cycle++;
    if (ahb_raw)
      return;
    if (!fabric_rst_n) begin
      if (ahb_data_busy && core_register(ahb_data_phase) && !ahb_data_phase.write)
        ahb_read_abandoned = 1'b1;
      if (ahb_data_busy)
        ahb_finish(ahb_data_phase.id, 1'b0, 1'b1, '0);
      if (ahb_address_busy)
        ahb_finish(ahb_address_phase.id, 1'b0, 1'b1, '0);
      ahb_data_busy = 1'b0;
      ahb_address_busy = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd0;
      ahb_hready = 1'b1;
      if (checks_on && (!ahb_hreadyout || ahb_hresp))
        model.fail(cycle, $sformatf("ahb: hreadyout %0d and hresp %0d while fabric_rst_n is low", ahb_hreadyout,
                                    ahb_hresp));
      return;
    end
    if (checks_on && !ahb_data_busy && !ahb_hreadyout)
      model.fail(cycle, "ahb: hreadyout low with no transfer in its data phase");

    if (!ahb_address_busy && ahb_queue.size() > 0 && (ahb_pipeline || !ahb_data_busy)) begin
      ahb_address_phase = ahb_queue.pop_front();
      ahb_address_busy = 1'b1;
    end
    if (ahb_address_busy) begin
      ahb_hsel = ahb_address_phase.select;
      ahb_haddr = ahb_address_phase.address;
      ahb_htrans = ahb_address_phase.trans;
      ahb_hwrite = ahb_address_phase.write;
      ahb_hsize = ahb_address_phase.size;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd0;
      ahb_haddr = 12'(random_word());
      ahb_hwrite = random_word() % 2 == 1;
      ahb_hsize = 3'd2;
    end
    ahb_hwdata = (ahb_data_busy && ahb_data_phase.write) ? ahb_data_phase.wdata : random_word();

    hready = ahb_hreadyout;
    if (ahb_address_busy && ahb_address_phase.force_ready && !ahb_data_busy)
      hready = 1'b1;
    ahb_hready = hready;

    if (hready) begin
      if (ahb_data_busy) begin
        if (ahb_data_idle && ahb_hresp)
          model.fail(cycle, "ahb: IDLE or BUSY transfer answered ERROR");
        ahb_finish(ahb_data_phase.id, ahb_hresp, 1'b0, ahb_hrdata);
        bound_register_wait(ahb_data_phase, ahb_hresp);
      end
      ahb_data_busy = 1'b0;
      ahb_data_idle = 1'b0;
      if (ahb_address_busy) begin
        ahb_address_busy = 1'b0;
        ahb_address_cycle[ahb_address_phase.id] = cycle;
        ahb_address_fabric[ahb_address_phase.id] = fabric_cycle;
        ahb_address_nominal[ahb_address_phase.id] = nominal_clocks();
        ahb_address_core_up[ahb_address_phase.id] = core_up;
        if (ahb_address_phase.select) begin
          ahb_data_phase = ahb_address_phase;
          ahb_data_busy = 1'b1;
          ahb_data_idle = !ahb_address_phase.trans[1];
          ahb_wait_states = 0;
        end else begin
          ahb_finish(ahb_address_phase.id, 1'b0, 1'b0, '0);
        end
      end
    end else if (ahb_data_busy) begin
      ahb_wait_states++;
      if (ahb_data_idle)
        model.fail(cycle, "ahb: IDLE or BUSY transfer got a wait state");
      if (ahb_wait_states > ahb_wait_limit) begin
        model.fail(cycle, $sformatf("ahb: transfer to %03h held for %0d wait states", ahb_data_phase.address,
                                    ahb_wait_limit));
        ahb_finish(ahb_data_phase.id, 1'b1, 1'b1, '0);
        ahb_data_busy = 1'b0;
      end
    end
  endfunction

  always @(negedge fabric_clk) begin
    fabric_step();
    ->fabric_tick;
  end

  function automatic int ahb_submit(bit write, bit [11:0] address, bit [31:0] wdata, bit [2:0] size,
                                    bit [1:0] trans, bit select, bit force_ready);
    ahb_transfer_t t;
    t.id = ahb_next_id++;
    t.write = write;
    t.address = address;
    t.wdata = wdata;
    t.size = size;
    t.trans = trans;
    t.select = select;
    t.force_ready = force_ready;
    ahb_queue.push_back(t);
    return t.id;
  endfunction

  task automatic ahb_wait(int id, output bit [31:0] data, output bit error, output bit aborted);
    while (!ahb_done.exists(id))
      @(fabric_tick);
    data = ahb_rdata[id];
    error = ahb_error[id];
    aborted = ahb_aborted[id];
    ahb_done.delete(id);
    ahb_rdata.delete(id);
    ahb_error.delete(id);
    ahb_aborted.delete(id);
  endtask

  task automatic ahb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            input bit [2:0] size, output bit [31:0] data, output bit error);
    bit aborted;
    ahb_wait(ahb_submit(write, address, wdata, size, 2'd2, 1'b1, 1'b0), data, error, aborted);
    if (aborted)
      model.fail(cycle, $sformatf("ahb: access to %03h cut by a fabric reset", address));
  endtask

  task automatic ahb_read(input bit [11:0] address, output bit [31:0] data);
    bit error;
    ahb_access(1'b0, address, '0, 3'd2, data, error);
    if (error)
      model.fail(cycle, $sformatf("ahb: read of %03h answered ERROR", address));
  endtask

  task automatic ahb_write(input bit [11:0] address, input bit [31:0] wdata);
    bit [31:0] data;
    bit error;
    ahb_access(1'b1, address, wdata, 3'd2, data, error);
    if (error)
      model.fail(cycle, $sformatf("ahb: write of %03h answered ERROR", address));
  endtask

  task automatic ahb_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                            input string what);
    bit [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (expected & mask))
      model.fail(cycle, $sformatf("ahb: %s read %08h, expected %08h under mask %08h", what, data, expected, mask));
  endtask

  task automatic ahb_expect_error(input bit write, input bit [11:0] address, input bit [2:0] size,
                                  input string what);
    bit [31:0] data;
    bit error;
    ahb_access(write, address, 32'h0, size, data, error);
    if (!error)
      model.fail(cycle, $sformatf("ahb: %s at %03h answered OKAY, expected ERROR", what, address));
  endtask

  // fabric cycles from the address phase of a transfer to its answer
  int largest_wait = 0;

  function automatic void check_wait(int id, int bound, string what);
    int waited;
    waited = int'(ahb_done_fabric[id] - ahb_address_fabric[id]);
    if (waited > largest_wait)
      largest_wait = waited;
    if (bound > 0 && waited > bound)
      model.fail(cycle, $sformatf("ahb: %s answered %0d fabric cycles after its address phase, bound %0d", what,
                                  waited, bound));
  endfunction

  task automatic ahb_bounded(input bit write, input bit [11:0] address, input bit [31:0] wdata, input int bound,
                             input string what, output bit [31:0] data, output bit error);
    bit aborted;
    int id;
    id = ahb_submit(write, address, wdata, 3'd2, 2'd2, 1'b1, 1'b0);
    ahb_wait(id, data, error, aborted);
    if (aborted)
      model.fail(cycle, $sformatf("ahb: %s cut by a fabric reset", what));
    else
      check_wait(id, bound, what);
  endtask

  // ===========================================================================
  // Protocol assertions
  // ===========================================================================

  a_reset_quiet: assert property (@(negedge core_clk) disable iff (!checks_on)
    !core_rst_n |-> !(cmd_ready || be_wn_ready || disp_valid || l2_req_valid || d2d_req_valid || ack_ready != 4'b0))
    else model.fail(cycle, "core port ready or valid during core reset");

  a_ack_together: assert property (@(negedge core_clk) disable iff (!checks_on)
    ack_ready == 4'b0000 || ack_ready == 4'b1111)
    else model.fail(cycle, $sformatf("acknowledgment readies differ: %b", ack_ready));

  a_error_second: assert property (@(negedge fabric_clk) disable iff (!fabric_rst_n || !checks_on)
    ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout)
    else model.fail(cycle, "ahb: ERROR response without its second cycle");

  a_error_first: assert property (@(negedge fabric_clk) disable iff (!fabric_rst_n || !checks_on)
    ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout))
    else model.fail(cycle, "ahb: ERROR response without its first cycle");

  a_fabric_reset: assert property (@(negedge fabric_clk) disable iff (!checks_on)
    !fabric_rst_n |-> ahb_hreadyout && !ahb_hresp)
    else model.fail(cycle, "ahb: hreadyout low or hresp high during fabric reset");

  // ===========================================================================
  // Bench helpers
  // ===========================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(core_tick);
  endtask

  task automatic wait_fabric(int n);
    repeat (n) @(fabric_tick);
  endtask

  task automatic wait_core_up();
    while (!core_up)
      @(core_tick);
  endtask

  // resets change between clock edges; the phase is known at run time
  /* verilator lint_off ZERODLY */
  // the cycle numbers are those of the sample before the next rising edge
  task automatic core_reset_fall();
    core_rst_n = 1'b0;
    core_reset_at = core_clk ? cycle + 1 : cycle;
    #0.001;
    if (checks_on && (cmd_ready || be_wn_ready || disp_valid || l2_req_valid || d2d_req_valid || ack_ready != 4'b0))
      model.fail(cycle, "core port still ready or valid 1 ps after core_rst_n fell");
    model.core_reset();
    credits = 0;
    core_up = 1'b0;
  endtask

  function automatic void core_reset_rise();
    core_rst_n = 1'b1;
    core_release_at = core_clk ? cycle + 1 : cycle;
    credits = D2D_CREDITS;
    resets_done++;
  endfunction

  task automatic core_reset_assert(real phase);
    @(posedge core_clk);
    #(phase * core_period);
    core_reset_fall();
  endtask

  task automatic core_reset_release(real phase);
    @(posedge core_clk);
    #(phase * core_period);
    core_reset_rise();
  endtask

  task automatic core_reset_pulse(int low_cycles, real phase);
    core_reset_assert(phase);
    repeat (low_cycles) @(posedge core_clk);
    core_reset_release(phase);
  endtask

  // width in core cycles, also below one cycle
  longint glitch_rise_fabric = -1;

  task automatic core_reset_glitch(real phase, real width);
    @(posedge core_clk);
    #(phase * core_period);
    core_reset_fall();
    #(width * core_period - 0.001);
    core_reset_rise();
    glitch_rise_fabric = fabric_cycle;
  endtask

  task automatic fabric_reset_assert(real phase);
    @(posedge fabric_clk);
    #(phase * fabric_period);
    fabric_rst_n = 1'b0;
    #0.001;
    if (checks_on && (!ahb_hreadyout || ahb_hresp))
      model.fail(cycle, $sformatf("ahb: hreadyout %0d and hresp %0d 1 ps after fabric_rst_n fell", ahb_hreadyout,
                                  ahb_hresp));
  endtask

  task automatic fabric_reset_release(real phase);
    @(posedge fabric_clk);
    #(phase * fabric_period);
    fabric_rst_n = 1'b1;
  endtask
  /* verilator lint_on ZERODLY */

  function automatic void set_ack_delay(int low, int high);
    for (int k = 0; k < LINKS; k++) begin
      ack_delay_min[k] = low;
      ack_delay_max[k] = high;
    end
  endfunction

  function automatic void hold_acks(bit hold);
    for (int k = 0; k < LINKS; k++)
      ack_hold[k] = hold;
  endfunction

  function automatic void hold_die(int die, bit hold);
    ack_hold[die_link(die)] = hold;
  endfunction

  function automatic bit acks_idle();
    for (int k = 0; k < LINKS; k++)
      if (ack_queue[k].size() > 0 || ack_pending[k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit traffic_idle();
    return cmd_queue.size() == 0 && !cmd_pending && notify_queue.size() == 0 && !notify_pending &&
           model.barriers_in_flight() == 0 && acks_idle() && !disp_valid && !l2_req_valid;
  endfunction

  // stop the traffic, let every request be answered and every barrier leave
  task automatic drain(int limit);
    longint start;
    traffic = TRAFFIC_NONE;
    cmd_gap_percent = 0;
    notify_gap_percent = 0;
    cmd_drop_percent = 0;
    notify_drop_percent = 0;
    junk_mode = JUNK_NONE;
    hold_acks(1'b0);
    credit_hold = 1'b0;
    if (disp_mode != READY_RANDOM)
      disp_mode = READY_ALWAYS;
    if (l2_mode != READY_RANDOM)
      l2_mode = READY_ALWAYS;
    follow_notifications = 0;
    start = cycle;
    while (!traffic_idle()) begin
      @(core_tick);
      if (cycle - start > limit) begin
        model.fail(cycle, $sformatf("drain: %0d barriers still in flight after %0d cycles",
                                    model.barriers_in_flight(), limit));
        foreach (model.inflight[tag])
          $display("  in flight: tag %05h taken in cycle %0d", tag, model.inflight[tag].taken);
        return;
      end
    end
    disp_mode = READY_ALWAYS;
    l2_mode = READY_ALWAYS;
    wait_cycles(40);
  endtask

  task automatic push_barrier(bit [19:0] tag, int count, bit [7:0][10:0] surface, bit [7:0][1:0] target,
                              longint not_before);
    cmd_queue.push_back('{barrier_beat(tag, 4'(count), surface, target), not_before});
  endtask

  // one-surface barrier, the other slots hold junk surface numbers
  task automatic push_single(bit [19:0] tag, int surface, bit [1:0] target, longint not_before);
    bit [7:0][10:0] s;
    bit [7:0][1:0] t;
    for (int i = 0; i < SLOTS; i++) begin
      s[i] = 11'(random_word());
      t[i] = 2'(random_word());
    end
    s[0] = 11'(surface);
    t[0] = target;
    push_barrier(tag, 1, s, t, not_before);
  endtask

  task automatic push_notify(int surface, int die, bit read, longint not_before);
    notify_queue.push_back('{notify_beat(11'(surface), die, read, 18'(random_word())), not_before});
  endtask

  task automatic wait_taken(bit [19:0] tag, int limit);
    longint start;
    start = cycle;
    while (!taken_cycle.exists(tag)) begin
      @(core_tick);
      if (cycle - start > limit) begin
        model.fail(cycle, $sformatf("barrier %05h not taken within %0d cycles", tag, limit));
        return;
      end
    end
  endtask

  task automatic wait_released(bit [19:0] tag, int limit);
    longint start;
    start = cycle;
    while (!release_cycle.exists(tag)) begin
      @(core_tick);
      if (cycle - start > limit) begin
        model.fail(cycle, $sformatf("barrier %05h not released within %0d cycles", tag, limit));
        return;
      end
    end
  endtask

  task automatic wait_requests(int die, int count, int limit);
    longint start;
    start = cycle;
    while (model.issued(die) < count) begin
      @(core_tick);
      if (cycle - start > limit) begin
        model.fail(cycle, $sformatf("die %0d has %0d requests, expected %0d within %0d cycles", die,
                                    model.issued(die), count, limit));
        return;
      end
    end
  endtask

  function automatic bit released(bit [19:0] tag);
    return release_cycle.exists(tag);
  endfunction

  task automatic expect_held(bit [19:0] tag, string why);
    if (released(tag))
      model.fail(cycle, $sformatf("barrier %05h released while %s", tag, why));
  endtask

  // ---------------------------------------------------------------------------
  // Registers at rest
  // ---------------------------------------------------------------------------

  localparam bit [11:0] A_ID          = 12'h000;
  localparam bit [11:0] A_BRIDGE      = 12'h004;
  localparam bit [11:0] A_STATUS      = 12'h008;
  localparam bit [11:0] A_ERROR       = 12'h00c;
  localparam bit [11:0] A_EPOCH       = 12'h020;
  localparam bit [11:0] A_COUNTER     = 12'h040;
  localparam bit [11:0] A_TABLE_INDEX = 12'h100;
  localparam bit [11:0] A_TABLE_LO    = 12'h104;
  localparam bit [11:0] A_TABLE_HI    = 12'h108;
  localparam bit [11:0] A_ENTRY_INDEX = 12'h110;
  localparam bit [11:0] A_ENTRY_STATE = 12'h114;
  localparam bit [11:0] A_ENTRY_TAG   = 12'h118;
  localparam bit [11:0] A_ENTRY_T01   = 12'h11c;
  localparam bit [11:0] A_ENTRY_T23   = 12'h120;
  localparam bit [11:0] A_RECORD      = 12'h124;

  localparam bit [31:0] ID_VALUE = 32'h5242_5401;

  task automatic wait_bridge();
    bit [31:0] data;
    int tries;
    tries = 0;
    do begin
      ahb_read(A_BRIDGE, data);
      tries++;
    end while (data[0] == 1'b0 && tries < 400);
    if (data[0] == 1'b0)
      model.fail(cycle, "BRIDGE[0] stays low with the core out of reset");
  endtask

  task automatic check_counters(string when);
    bit [31:0] data;
    for (int i = 0; i < 16; i++) begin
      ahb_read(A_COUNTER + 12'(4 * i), data);
      if (exact_counters[i] && longint'(data) != (model.counter[i] & 64'hffff_ffff))
        model.fail(cycle, $sformatf("%s: COUNTER_%0d reads %0d, expected %0d", when, i, data, model.counter[i]));
      else if (!exact_counters[i])
        $display("INFO %s: COUNTER_%0d = %0d", when, i, data);
    end
  endtask

  task automatic check_epochs(string when);
    bit [31:0] data;
    for (int d = 0; d < DIES; d++) begin
      int cur;
      int done;
      int floor;
      ahb_read(A_EPOCH + 12'(4 * d), data);
      cur = int'(data[9:0]);
      done = int'(data[19:10]);
      floor = int'(data[29:20]);
      if (cur != model.cur_epoch(d) || done != model.done_epoch(d))
        model.fail(cycle, $sformatf("%s: EPOCH_%0d cur %0d done %0d, expected %0d and %0d", when, d, cur, done,
                                    model.cur_epoch(d), model.done_epoch(d)));
      if (data[31:30] != 2'b0)
        model.fail(cycle, $sformatf("%s: EPOCH_%0d due bits %b with nothing waiting", when, d, data[31:30]));
      if (epoch_diff(cur, floor) > 511 || epoch_diff(done, floor) > epoch_diff(cur, floor))
        model.fail(cycle, $sformatf("%s: EPOCH_%0d floor %0d out of order with cur %0d and done %0d", when, d,
                                    floor, cur, done));
    end
  endtask

  // at rest: nothing in flight, every request acknowledged
  task automatic check_rest(string when);
    bit [31:0] data;
    ahb_expect(A_ID, ID_VALUE, 32'hffff_ffff, "ID");
    ahb_expect(A_BRIDGE, 32'h1, 32'hffff_ffff, "BRIDGE");
    ahb_read(A_STATUS, data);
    if (data[0] != 1'b1 || data[1] != 1'b0 || data[4] != 1'b0 || data[13:8] != 6'd0 ||
        data[3] != (credits == 0) || data[31:14] != '0 || data[7:5] != '0)
      model.fail(cycle, $sformatf("%s: STATUS %08h at rest", when, data));
    ahb_expect(A_ERROR, 32'(model.error_bits), 32'hffff_ffff, $sformatf("%s: ERROR", when));
    check_epochs(when);
    check_counters(when);
  endtask

  task automatic finish_test();
    drain(6000);
    check_rest("end");
    $display("INFO %s: %0d barriers, %0d surfaces, %0d notifications, %0d releases, %0d acknowledgments, %0d cycles",
             test, barriers_taken, surfaces_taken, notifications_taken, releases_seen, acks_accepted, cycle);
    $display("INFO %s: %0d flushes, %0d invalidates (%0d after the barrier) checked at releases", test,
             model.checked_flush, model.checked_inval, model.checked_certain);
    $display("INFO %s: %0d core register accesses bounded, largest wait %0d fabric cycles (%03h)", test,
             register_accesses, register_wait, register_wait_address);
    $display("FIGURE cycles %0d", cycle);
    if (model.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", model.failures);
    end
    $finish;
  endtask

  // ===========================================================================
  // Start of every run
  // ===========================================================================

  task automatic start(int die, int seed);
    die_id = 2'(die);
    random_state = 32'h2545_f491 ^ 32'(seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;
    model = new(test, die);
    for (int k = 0; k < LINKS; k++) begin
      ack_pending[k] = 1'b0;
      ack_is_job[k] = 1'b0;
      ack_hold[k] = 1'b0;
      ack_delay_min[k] = 2;
      ack_delay_max[k] = 6;
      ack_last_due[k] = 0;
      ack_taken_at[k] = -1;
      expected_junk[k] = 0;
    end
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    checks_on = 1'b1;
    repeat (4) @(posedge core_clk);
    fabric_reset_release(0.3);
    core_reset_release(0.25);
    wait_core_up();
    wait_bridge();
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Shared pieces of the runs
  // ---------------------------------------------------------------------------

  bit ahb_loop_stop = 1'b0;
  bit ahb_loop_busy = 1'b0;
  bit status_often  = 1'b0;
  int status_reads  = 0;
  int full_reads    = 0;
  int urgent_reads  = 0;
  int entries_read  = 0;

  // background register traffic: debug reads and index writes
  task automatic ahb_loop(bit table_reads, bit records);
    bit [31:0] data;
    int step;
    step = 0;
    ahb_loop_busy = 1'b1;
    while (!ahb_loop_stop) begin
      if (status_often && step % 3 == 2) begin
        ahb_read(A_STATUS, data);
        status_reads++;
        entries_read += int'(data[13:8]);
        if (data[4])
          full_reads++;
        if (data[2])
          urgent_reads++;
        step++;
        continue;
      end
      case (step % 10)
        0: ahb_write(A_TABLE_INDEX, 32'(random_word()));
        1: if (table_reads) ahb_read(A_TABLE_LO, data);
        2: ahb_read(A_TABLE_HI, data);
        3: ahb_write(A_ENTRY_INDEX, 32'(random_range(0, SB_DEPTH - 1)));
        4: ahb_read(A_ENTRY_STATE, data);
        5: ahb_read(A_ENTRY_TAG, data);
        6: ahb_read(random_word() % 2 == 1 ? A_ENTRY_T01 : A_ENTRY_T23, data);
        7: begin
          ahb_read(A_STATUS, data);
          status_reads++;
          entries_read += int'(data[13:8]);
          if (data[4])
            full_reads++;
          if (data[2])
            urgent_reads++;
        end
        8: if (records) ahb_read(A_RECORD + 12'(4 * random_range(0, 4)), data);
        default: ahb_read(A_COUNTER + 12'(4 * random_range(0, 15)), data);
      endcase
      step++;
    end
    ahb_loop_busy = 1'b0;
  endtask

  task automatic stop_ahb_loop();
    ahb_loop_stop = 1'b1;
    while (ahb_loop_busy)
      @(fabric_tick);
    ahb_loop_stop = 1'b0;
  endtask

  function automatic int remote_die(int offset);
    return (int'(die_id) + offset) % DIES;
  endfunction

  task automatic wait_notified(int limit);
    longint begin_cycle;
    begin_cycle = cycle;
    while (notify_queue.size() > 0 || notify_pending) begin
      @(core_tick);
      if (cycle - begin_cycle > limit) begin
        model.fail(cycle, $sformatf("notifications not taken within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_commands(int limit);
    longint begin_cycle;
    begin_cycle = cycle;
    while (cmd_queue.size() > 0 || cmd_pending) begin
      @(core_tick);
      if (cycle - begin_cycle > limit) begin
        model.fail(cycle, $sformatf("barriers not taken within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_all_released(int limit);
    longint begin_cycle;
    begin_cycle = cycle;
    while (model.barriers_in_flight() > 0 || cmd_queue.size() > 0 || cmd_pending) begin
      @(core_tick);
      if (cycle - begin_cycle > limit) begin
        model.fail(cycle, $sformatf("%0d barriers not released within %0d cycles", model.barriers_in_flight(),
                                    limit));
        return;
      end
    end
  endtask

  function automatic bit [31:0] record_word(bit [127:0] beat, int k);
    bit [111:0] record;
    record[19:0] = beat[19:0];
    record[23:20] = (beat[23:20] > 4'd8) ? 4'd8 : beat[23:20];
    for (int i = 0; i < SLOTS; i++)
      record[24 + 11 * i +: 11] = beat[24 + 13 * i +: 11];
    if (k == 0)
      return {8'b0, record[23:0]};
    return {5'b0, record[24 + 11 * (2 * k - 1) +: 11], 5'b0, record[24 + 11 * (2 * k - 2) +: 11]};
  endfunction

  task automatic check_record(int entry, bit [19:0] tag, string when);
    ahb_write(A_ENTRY_INDEX, 32'(entry));
    for (int k = 0; k < 5; k++)
      ahb_expect(A_RECORD + 12'(4 * k), record_word(taken_beat[tag], k), 32'hffff_ffff,
                 $sformatf("%s: RECORD%0d of entry %0d", when, k, entry));
  endtask

  task automatic read_row(int surface, output row_t row);
    bit [31:0] low;
    bit [31:0] high;
    ahb_write(A_TABLE_INDEX, 32'(surface));
    ahb_read(A_TABLE_LO, low);
    ahb_read(A_TABLE_HI, high);
    row = {high, low};
  endtask

  task automatic expect_row(int surface, row_t expected, row_t mask, string when);
    row_t row;
    read_row(surface, row);
    if ((row & mask) != (expected & mask))
      model.fail(cycle, $sformatf("%s: row of surface %03h reads %016h, expected %016h under mask %016h", when,
                                  surface, row, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Register access bounds
  // ---------------------------------------------------------------------------

  localparam int  ACCESS_BOUND       = 40;
  localparam int  ACCESS_BOUND_RESET = 64;
  localparam real NOMINAL_CORE       = 1.176;
  localparam real NOMINAL_FABRIC     = 2.0;

  int        register_wait         = 0;
  bit [11:0] register_wait_address = '0;
  int        register_accesses     = 0;

  function automatic bit nominal_clocks();
    return core_period > 0.99 * NOMINAL_CORE && core_period < 1.01 * NOMINAL_CORE &&
           fabric_period > 0.99 * NOMINAL_FABRIC && fabric_period < 1.01 * NOMINAL_FABRIC;
  endfunction

  // mapped core registers, word accesses only
  function automatic bit core_register(ahb_transfer_t t);
    bit [11:0] a;
    a = t.address;
    if (!t.select || !t.trans[1] || t.size != 3'd2 || a[1:0] != 2'b00)
      return 1'b0;
    return a == A_STATUS || a == A_ERROR || (a >= A_EPOCH && a < A_EPOCH + 12'h010) ||
           (a >= A_COUNTER && a < A_COUNTER + 12'h040) || a == A_TABLE_INDEX || a == A_TABLE_LO ||
           a == A_TABLE_HI || (a >= A_ENTRY_INDEX && a <= A_RECORD + 12'h010);
  endfunction

  // Every core register access at the nominal clocks is held to 40 fabric
  // cycles, except a table read issued while the core is in reset or in its
  // sweep. After a fabric reset that abandoned a read the bound is 64 until
  // an access is answered OKAY, because only then has the core side of the
  // bridge certainly finished the abandoned read.
  function automatic void bound_register_wait(ahb_transfer_t t, bit error);
    int waited;
    int bound;
    if (!core_register(t))
      return;
    waited = int'(fabric_cycle - ahb_address_fabric[t.id]);
    bound = ahb_read_abandoned ? ACCESS_BOUND_RESET : ACCESS_BOUND;
    if (!error)
      ahb_read_abandoned = 1'b0;
    if (!ahb_address_nominal[t.id] || !nominal_clocks() || (t.address == A_TABLE_LO && !ahb_address_core_up[t.id]))
      return;
    register_accesses++;
    if (waited > register_wait) begin
      register_wait = waited;
      register_wait_address = t.address;
    end
    if (checks_on && waited > bound)
      model.fail(cycle, $sformatf("ahb: access to %03h answered %0d fabric cycles after its address phase, bound %0d",
                                  t.address, waited, bound));
  endfunction

  // one surface of the bank, touched only early in the stream
  localparam bit [7:0] MARKED_ROW  = 8'h9e;
  localparam int       MARKED_AT   = 100;

  bit [19:0] stream_tags[$];
  bit [19:0] marked_tag;
  longint    marked_notified_at;

  // A HOST_READ lookup and a first read for every cycle, all on one bank,
  // which keeps every slot of that bank busy. The marked surface gets first
  // reads by dies 1, 3 and 1 and then one lookup, and no other access.
  task automatic push_bank_stream(int count, int bank);
    longint notify_base;
    stream_tags.delete();
    notify_base = notifications_taken;
    for (int i = 0; i < count; i++) begin
      bit [19:0] tag;
      int row;
      tag = next_tag();
      do
        row = random_range(0, 255);
      while (row == int'(MARKED_ROW));
      if (i == MARKED_AT) begin
        push_single(tag, {MARKED_ROW, 3'(bank)}, HOST_READ, 0);
        marked_tag = tag;
      end else begin
        push_single(tag, {8'(row), 3'(bank)}, HOST_READ, 0);
      end
      stream_tags.push_back(tag);

      do
        row = random_range(0, 255);
      while (row == int'(MARKED_ROW));
      if (i == 10 || i == 30)
        push_notify({MARKED_ROW, 3'(bank)}, 1, 1'b1, 0);
      else if (i == 20)
        push_notify({MARKED_ROW, 3'(bank)}, 3, 1'b1, 0);
      else
        push_notify({8'(row), 3'(bank)}, random_range(0, 3), 1'b1, 0);
    end

    // cycle in which the last first read of the marked surface is taken
    marked_notified_at = -1;
    fork
      begin
        while (notifications_taken < notify_base + 31)
          @(core_tick);
        marked_notified_at = cycle;
      end
    join_none
  endtask

  // row of the marked surface once its accesses are done, from a clear row
  function automatic row_t marked_row();
    row_t row;
    int cur[DIES];
    int done[DIES];
    bit [3:0] waits;
    bit [3:0] needs;
    bit [3:0] invalidates;
    for (int d = 0; d < DIES; d++) begin
      cur[d] = 1;
      done[d] = 0;
    end
    row = row_notify('0, 1, 1'b1, 1);
    row = row_notify(row, 3, 1'b1, 1);
    row = row_notify(row, 1, 1'b1, 1);
    return row_lookup(row, HOST_READ, cur, done, waits, needs, invalidates);
  endfunction

  // ===========================================================================
  // +test=workload
  // ===========================================================================

  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint lookups_start;
    longint notify_start;
    longint lookups;
    longint notifications;
    bit [31:0] lookups_counter[2];
    bit [31:0] notify_counter[2];
    bit [31:0] alias_counter[2];
    bit [31:0] conflict_counter[2];
    start(1, 1);
    cycle_limit = 40000;
    set_ack_delay(2, 6);
    credit_delay_min = 2;
    credit_delay_max = 5;
    model.pacing_l2 = 1'b1;
    traffic = TRAFFIC_WORKLOAD;
    wait_cycles(1500);

    ahb_read(A_COUNTER + 12'(4 * C_LOOKUPS), lookups_counter[0]);
    ahb_read(A_COUNTER + 12'(4 * C_NOTIFY), notify_counter[0]);
    ahb_read(A_COUNTER + 12'(4 * C_ALIAS), alias_counter[0]);
    ahb_read(A_COUNTER + 12'(4 * C_CONFLICT), conflict_counter[0]);
    window_start = cycle;
    lookups_start = surfaces_taken;
    notify_start = notifications_taken;
    $display("FIGURE window_start_ns %0d", $rtoi($realtime));
    wait_cycles(10000);
    window_end = cycle;
    lookups = surfaces_taken - lookups_start;
    notifications = notifications_taken - notify_start;
    $display("FIGURE window_end_ns %0d", $rtoi($realtime));
    ahb_read(A_COUNTER + 12'(4 * C_LOOKUPS), lookups_counter[1]);
    ahb_read(A_COUNTER + 12'(4 * C_NOTIFY), notify_counter[1]);
    ahb_read(A_COUNTER + 12'(4 * C_ALIAS), alias_counter[1]);
    ahb_read(A_COUNTER + 12'(4 * C_CONFLICT), conflict_counter[1]);

    $display("FIGURE lookups_per_kcycle %0d", lookups * 1000 / (window_end - window_start));
    $display("FIGURE notifications_per_kcycle %0d", notifications * 1000 / (window_end - window_start));
    $display("INFO workload: %0d lookups and %0d notifications in %0d cycles, %0d bank conflict cycles",
             lookups, notifications, window_end - window_start, conflict_counter[1] - conflict_counter[0]);
    if (longint'(lookups_counter[1] - lookups_counter[0]) < lookups - 200 ||
        longint'(lookups_counter[1] - lookups_counter[0]) > lookups + 200)
      model.fail(cycle, $sformatf("COUNTER_2 advanced %0d over a window of %0d lookups",
                                  lookups_counter[1] - lookups_counter[0], lookups));
    if (longint'(notify_counter[1] - notify_counter[0]) < notifications - 200 ||
        longint'(notify_counter[1] - notify_counter[0]) > notifications + 200)
      model.fail(cycle, $sformatf("COUNTER_3 advanced %0d over a window of %0d notifications",
                                  notify_counter[1] - notify_counter[0], notifications));
    if (alias_counter[1] != alias_counter[0])
      model.fail(cycle, "alias stall cycles counted in the workload window");
    finish_test();
  endtask

  // ===========================================================================
  // +test=virus
  // ===========================================================================

  task automatic test_virus();
    bit [31:0] data;
    longint low_since;
    longint window_start;
    longint lookups_start;
    longint releases_start;
    longint notify_start;
    longint acks_start;
    longint window;
    longint lookups;
    longint notifications;
    longint acks;
    bit [31:0] passes[2];
    int depth;
    start(2, 2);
    cycle_limit = 30000;
    credit_delay_min = 2;
    credit_delay_max = 4;
    junk_mode = JUNK_TOGGLE;
    junk_percent = 100;
    traffic = TRAFFIC_VIRUS;

    // scoreboard filled with acknowledgments held, depth from STATUS
    hold_acks(1'b1);
    low_since = cycle;
    while (cycle - low_since < 40 && cycle < 2000) begin
      @(core_tick);
      if (cmd_ready)
        low_since = cycle;
    end
    ahb_read(A_STATUS, data);
    depth = int'(data[13:8]);
    if (!data[4] || depth < 24 || depth > SB_DEPTH_MAX)
      model.fail(cycle, $sformatf("virus: STATUS %08h with acknowledgments held, expected a full scoreboard", data));
    if (depth < 24)
      depth = SB_DEPTH;

    // A freed entry is taken again in the next cycle, so at one release per
    // cycle STATUS shows one entry free, and it reads full only after a cycle
    // without a release. Delays of depth - 17 to depth - 11 cycles leave such
    // a cycle now and then while the lookups run in more than nine of ten
    // cycles at depth 40.
    set_ack_delay(depth - 17, depth - 11);
    hold_acks(1'b0);
    status_often = 1'b1;
    fork
      ahb_loop(1'b1, 1'b0);
    join_none
    wait_cycles(800);

    window_start = cycle;
    lookups_start = surfaces_taken;
    notify_start = notifications_taken;
    releases_start = releases_seen;
    acks_start = model.counter[C_ACCEPT] + model.counter[C_ACK_ERROR] + model.counter[C_STALE];
    status_reads = 0;
    full_reads = 0;
    urgent_reads = 0;
    entries_read = 0;
    $display("FIGURE virus_start_ns %0d", $rtoi($realtime));
    wait_cycles(3000);
    $display("FIGURE virus_end_ns %0d", $rtoi($realtime));
    window = cycle - window_start;
    lookups = surfaces_taken - lookups_start;
    notifications = notifications_taken - notify_start;
    acks = model.counter[C_ACCEPT] + model.counter[C_ACK_ERROR] + model.counter[C_STALE] - acks_start;
    $display("INFO virus: depth %0d, %0d lookups, %0d notifications, %0d releases and %0d acknowledgments in %0d cycles",
             depth, lookups, notifications, releases_seen - releases_start, acks, window);
    $display("INFO virus: scoreboard full in %0d and scrub urgent in %0d of %0d STATUS reads, %0d entries in use on average",
             full_reads, urgent_reads, status_reads, entries_read / (status_reads > 0 ? status_reads : 1));
    stop_ahb_loop();
    status_often = 1'b0;
    if (full_reads == 0 || entries_read < (depth - 2) * status_reads)
      model.fail(cycle, $sformatf("virus: scoreboard full in %0d of %0d STATUS reads, %0d of %0d entries in use on average",
                                  full_reads, status_reads, entries_read / (status_reads > 0 ? status_reads : 1), depth));
    if (lookups * 5 < window * 4 || notifications * 5 < window * 4)
      model.fail(cycle, $sformatf("virus: %0d lookups and %0d notifications in %0d cycles, expected four in five",
                                  lookups, notifications, window));
    if (acks < 4 * window - 4)
      model.fail(cycle, $sformatf("virus: %0d acknowledgments taken in %0d cycles, expected four per cycle", acks,
                                  window));

    // The streams leave every other slot of each bank free, which keeps a
    // scrub pass near 512 cycles and the floor well within 256 epochs.
    if (urgent_reads != 0)
      model.fail(cycle, $sformatf("virus: scrub urgent in %0d of %0d STATUS reads", urgent_reads, status_reads));

    // Every slot is free at rest, so a pass over the 256 rows of each bank
    // ends within about 260 cycles.
    drain(6000);
    ahb_read(A_COUNTER + 12'(4 * C_SCRUB_PASS), passes[0]);
    wait_cycles(300);
    ahb_read(A_COUNTER + 12'(4 * C_SCRUB_PASS), passes[1]);
    if (passes[1] == passes[0])
      model.fail(cycle, "virus: no scrub pass in 300 cycles at rest");
    finish_test();
  endtask

  // ===========================================================================
  // +test=core_reset
  // ===========================================================================

  // both resets, released as at power-up
  task automatic power_up();
    fabric_reset_assert(0.3);
    core_reset_assert(0.3);
    repeat (4) @(posedge core_clk);
    fabric_reset_release(0.3);
    core_reset_release(0.25);
    wait_core_up();
    wait_bridge();
  endtask

  // Back-to-back BRIDGE reads across a short core reset. The transfer that
  // follows is placed as soon as BRIDGE[0] reads 1 after a 0, or 16 fabric
  // cycles after the pin rose when no 0 was read.
  task automatic bridge_across_glitch(input real phase, input real width, input bit write, input bit [31:0] wdata,
                                      output int follow, output bit seen_low);
    bit [31:0] data;
    bit error;
    bit aborted;
    bit settled;
    int current;
    int queued;
    seen_low = 1'b0;
    settled = 1'b0;
    glitch_rise_fabric = -1;
    ahb_pipeline = 1'b1;
    current = ahb_submit(1'b0, A_BRIDGE, '0, 3'd2, 2'd2, 1'b1, 1'b0);
    queued = ahb_submit(1'b0, A_BRIDGE, '0, 3'd2, 2'd2, 1'b1, 1'b0);
    fork
      begin
        wait_fabric(3);
        core_reset_glitch(phase, width);
      end
    join_none
    for (int reads = 0; reads < 200 && !settled; reads++) begin
      ahb_wait(current, data, error, aborted);
      if (error)
        model.fail(cycle, "BRIDGE read answered ERROR");
      if (!data[0])
        seen_low = 1'b1;
      else if (glitch_rise_fabric >= 0 && (seen_low || fabric_cycle > glitch_rise_fabric + 16))
        settled = 1'b1;
      if (!settled) begin
        current = queued;
        queued = ahb_submit(1'b0, A_BRIDGE, '0, 3'd2, 2'd2, 1'b1, 1'b0);
      end
    end
    if (!settled)
      model.fail(cycle, "BRIDGE[0] still 0 200 fabric cycles after a short core reset");
    follow = ahb_submit(write, A_TABLE_INDEX, wdata, 3'd2, 2'd2, 1'b1, 1'b0);
    ahb_wait(queued, data, error, aborted);
    ahb_pipeline = 1'b0;
  endtask

  // After a power-up either one TABLE_LO read and a TABLE_INDEX write after
  // the pulse, or three TABLE_INDEX writes and a read after the pulse
  task automatic glitch_case(input bit write_after, input real phase, input real width, output string problem,
                             output bit seen_low);
    bit [31:0] data;
    bit [31:0] index;
    bit error;
    bit index_error;
    bit aborted;
    int follow;
    problem = "";
    power_up();
    if (write_after)
      ahb_expect(A_TABLE_LO, 32'h0, 32'hffff_ffff, "TABLE_LO after power-up");
    else
      repeat (3) ahb_write(A_TABLE_INDEX, 32'h18f);
    wait_cycles(20);
    bridge_across_glitch(phase, width, write_after, 32'h253, follow, seen_low);
    ahb_wait(follow, data, error, aborted);
    check_wait(follow, 0, "");
    if (write_after) begin
      ahb_access(1'b0, A_TABLE_INDEX, '0, 3'd2, index, index_error);
      if (index_error)
        problem = "TABLE_INDEX read after the write answered ERROR";
      else if (error)
        problem = $sformatf("write of 253 answered ERROR after BRIDGE[0] read 1, TABLE_INDEX reads %03h", index);
      else if (index != 32'h253)
        problem = $sformatf("write of 253 answered OKAY, TABLE_INDEX then reads %03h", index);
    end else begin
      if (error)
        problem = "TABLE_INDEX read answered ERROR after BRIDGE[0] read 1";
      else if (data != 32'h0)
        problem = $sformatf("TABLE_INDEX reads %03h after three writes of 18f and the reset, expected 000", data);
    end
  endtask

  function automatic bit near_edge(real phase);
    return phase < 0.05 || phase > 0.95 || (phase > 0.45 && phase < 0.55);
  endfunction

  // Core reset pulses from below one core cycle to three, each between
  // clock edges
  task automatic short_core_resets();
    localparam int PULSES = 100;
    real    periods[3] = '{2.0, 2.35, 3.66};
    real    phases[5]  = '{0.65, 0.7, 0.2, 0.35, 0.3};
    real    widths[5]  = '{0.2, 0.6, 1.5, 2.3, 3.0};
    string  kinds[2]   = '{"write", "read"};
    string  problem;
    string  first[2];
    int     problems[2];
    int     unseen;
    int     stale;
    int     follow;
    bit     seen_low;
    bit     error;
    bit     aborted;
    bit [31:0] data;

    // one pulse of 0.45 cycles at the nominal clocks
    largest_wait = 0;
    glitch_case(1'b1, 0.3, 0.45, problem, seen_low);
    if (problem != "")
      model.fail(cycle, {"write after a short core reset: ", problem});
    if (!seen_low)
      model.fail(cycle, "write after a short core reset: BRIDGE[0] read 1 throughout the pulse");
    glitch_case(1'b0, 0.3, 0.45, problem, seen_low);
    if (problem != "")
      model.fail(cycle, {"read after a short core reset: ", problem});
    if (!seen_low)
      model.fail(cycle, "read after a short core reset: BRIDGE[0] read 1 throughout the pulse");
    $display("INFO core_reset: pulse of 0.45 cycles at fabric 2.00 ns, largest wait after BRIDGE[0] rose %0d fabric cycles",
             largest_wait);

    // pulses up to three cycles at three fabric clocks
    foreach (periods[p]) begin
      fabric_period = periods[p];
      wait_fabric(2);
      problems = '{0, 0};
      first = '{"", ""};
      unseen = 0;
      largest_wait = 0;
      foreach (widths[w]) begin
        for (int kind = 0; kind < 2; kind++) begin
          glitch_case(kind == 0, phases[w], widths[w], problem, seen_low);
          if (problem != "") begin
            $display("INFO core_reset: fabric %.2f ns, pulse of %.2f cycles at phase %.2f: %s", periods[p], widths[w],
                     phases[w], problem);
            if (problems[kind] == 0)
              first[kind] = $sformatf("%.2f cycles (%s)", widths[w], problem);
            problems[kind]++;
          end
          if (!seen_low) begin
            $display("INFO core_reset: fabric %.2f ns, pulse of %.2f cycles at phase %.2f: BRIDGE[0] read 1 throughout",
                     periods[p], widths[w], phases[w]);
            unseen++;
          end
        end
      end
      for (int kind = 0; kind < 2; kind++)
        if (problems[kind] > 0)
          model.fail(cycle, $sformatf("short core resets at fabric %.2f ns: the %s after the reset failed for %0d of %0d pulses, first %s",
                                      periods[p], kinds[kind], problems[kind], $size(widths), first[kind]));
      if (unseen > 0)
        model.fail(cycle, $sformatf("short core resets at fabric %.2f ns: BRIDGE[0] read 1 throughout %0d of %0d pulses",
                                    periods[p], unseen, 2 * $size(widths)));
      $display("INFO core_reset: pulses up to 3 cycles at fabric %.2f ns, largest wait after BRIDGE[0] rose %0d fabric cycles",
               periods[p], largest_wait);
    end
    fabric_period = 2.0;
    wait_fabric(2);

    // BRIDGE[0] across pulses shorter than a cycle, each after one write
    unseen = 0;
    stale = 0;
    for (int i = 0; i < PULSES; i++) begin
      real phase;
      real width;
      real rise;
      do begin
        phase = 0.05 + 0.9 * real'(random_range(0, 999)) / 1000.0;
        width = 0.1 + 0.85 * real'(random_range(0, 999)) / 1000.0;
        rise = phase + width;
        if (rise >= 1.0)
          rise -= 1.0;
      end while (near_edge(phase) || near_edge(rise));
      ahb_write(A_TABLE_INDEX, 32'h100 + 32'(i));
      bridge_across_glitch(phase, width, 1'b0, '0, follow, seen_low);
      ahb_wait(follow, data, error, aborted);
      if (!seen_low) begin
        $display("INFO core_reset: pulse %0d of %.3f cycles at phase %.3f: BRIDGE[0] read 1 throughout", i, width, phase);
        unseen++;
      end
      if (error || data != 32'h0) begin
        $display("INFO core_reset: pulse %0d of %.3f cycles at phase %.3f: TABLE_INDEX reads %03h (error %0d) after it",
                 i, width, phase, data, error);
        stale++;
      end
      wait_core_up();
    end
    if (unseen > 0)
      model.fail(cycle, $sformatf("BRIDGE[0] read 1 throughout %0d of %0d core reset pulses shorter than a cycle", unseen,
                                  PULSES));
    if (stale > 0)
      model.fail(cycle, $sformatf("TABLE_INDEX not cleared or refused after %0d of %0d core reset pulses shorter than a cycle",
                                  stale, PULSES));
    $display("INFO core_reset: BRIDGE[0] read 0 across %0d of %0d pulses shorter than a cycle", PULSES - unseen, PULSES);
  endtask

  task automatic test_core_reset();
    // BRIDGE[0] may take four fabric cycles to fall, and an access completing
    // within them may still be answered OKAY
    int bridge_lag;
    bit [19:0] tag;
    bit [31:0] data;
    bit error;
    bit aborted;
    int id;
    int ids[12];
    string answers;
    bridge_lag = $rtoi(4.0 * fabric_period / core_period) + 2;
    start(3, 3);
    cycle_limit = 100000;
    set_ack_delay(2, 6);

    // old acknowledgments carry the epochs that the restarted tracker uses first
    hold_acks(1'b1);
    push_single(next_tag(), 12'h0a3, HOST_WRITE, 0);
    for (int d = 0; d < DIES; d++)
      wait_requests(d, 1, 300);
    push_single(next_tag(), 12'h1b4, HOST_WRITE, cycle + 12);
    for (int d = 0; d < DIES; d++)
      wait_requests(d, 2, 300);
    wait_cycles(20);
    core_reset_pulse(12, 0.3);
    wait_core_up();
    set_ack_delay(80, 90);
    tag = next_tag();
    push_single(tag, 12'h0a3, HOST_WRITE, 0);
    for (int d = 0; d < DIES; d++)
      wait_requests(d, 1, 300);
    hold_acks(1'b0);
    wait_cycles(60);
    expect_held(tag, "only acknowledgments from before the reset have arrived");
    wait_released(tag, 400);

    // two resets in a row, and acknowledgments from before both arrive after
    set_ack_delay(2, 6);
    hold_acks(1'b1);
    push_single(next_tag(), 12'h2c7, HOST_WRITE, 0);
    for (int d = 0; d < DIES; d++)
      wait_requests(d, 1, 300);
    wait_cycles(20);
    core_reset_pulse(10, 0.35);
    wait_cycles(100);
    core_reset_pulse(10, 0.2);
    wait_core_up();
    set_ack_delay(40, 50);
    tag = next_tag();
    push_single(tag, 12'h2c7, HOST_WRITE, 0);
    for (int d = 0; d < DIES; d++)
      wait_requests(d, 1, 300);
    hold_acks(1'b0);
    wait_cycles(30);
    expect_held(tag, "only acknowledgments from before two resets have arrived");
    wait_released(tag, 400);

    // the first request after one reset is acknowledged only after the next
    // reset and after the first new request to the same die
    begin
      int slow;
      int link;
      longint stale_before;
      longint start_wait;
      slow = remote_die(1);
      link = die_link(slow);
      set_ack_delay(2, 6);
      core_reset_pulse(10, 0.3);
      wait_core_up();
      hold_die(slow, 1'b1);
      push_notify(12'h3d1, slow, 1'b0, 0);
      wait_notified(50);
      push_single(next_tag(), 12'h3d1, HOST_READ, 0);
      wait_requests(slow, 1, 300);
      wait_cycles(20);
      core_reset_pulse(10, 0.3);
      wait_core_up();
      ack_delay_min[link] = 60;
      ack_delay_max[link] = 60;
      push_notify(12'h3d9, slow, 1'b0, 0);
      wait_notified(50);
      tag = next_tag();
      push_single(tag, 12'h3d9, HOST_READ, 0);
      wait_requests(slow, 1, 300);
      stale_before = model.counter[C_STALE];
      hold_die(slow, 1'b0);
      start_wait = cycle;
      while (model.counter[C_STALE] == stale_before && cycle - start_wait < 20)
        @(core_tick);
      if (model.counter[C_STALE] == stale_before)
        model.fail(cycle, "the acknowledgment of epoch 1 from before the last reset did not arrive");
      wait_cycles(10);
      expect_held(tag, "only the acknowledgment of epoch 1 from before the last reset has arrived");
      wait_released(tag, 200);
      if (model.request_acked[slow][0] == NONE || model.request_acked[slow][0] >= release_cycle[tag])
        model.fail(cycle, $sformatf("barrier %05h released before the acknowledgment of its own request", tag));
      set_ack_delay(2, 6);
    end

    // a reset in mid-traffic, with register accesses around it
    set_ack_delay(5, 40);
    pool_base = 12'h040;
    pool_size = 96;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(1500);
    ahb_write(A_TABLE_INDEX, 32'h2a5);
    ahb_pipeline = 1'b1;
    for (int i = 0; i < 12; i++)
      ids[i] = ahb_submit(1'b0, A_COUNTER + 12'(4 * i), '0, 3'd2, 2'd2, 1'b1, 1'b0);
    wait_fabric(3);
    core_reset_assert(0.3);
    for (int i = 0; i < 12; i++) begin
      longint done_at;
      ahb_wait(ids[i], data, error, aborted);
      done_at = ahb_done_cycle[ids[i]];
      if (!error && done_at > core_reset_at + bridge_lag)
        model.fail(cycle, $sformatf("core register read %0d answered OKAY in cycle %0d, after the core reset in %0d",
                                    i, done_at, core_reset_at));
    end
    ahb_pipeline = 1'b0;
    wait_fabric(6);
    ahb_expect(A_ID, ID_VALUE, 32'hffff_ffff, "ID during core reset");
    ahb_expect(A_BRIDGE, 32'h0, 32'hffff_ffff, "BRIDGE during core reset");
    ahb_expect_error(1'b0, A_STATUS, 3'd2, "STATUS read during core reset");
    ahb_expect_error(1'b1, A_TABLE_INDEX, 3'd2, "TABLE_INDEX write during core reset");
    repeat (30) @(posedge core_clk);
    core_reset_release(0.3);
    id = ahb_submit(1'b0, A_STATUS, '0, 3'd2, 2'd2, 1'b1, 1'b0);
    ahb_wait(id, data, error, aborted);
    if (!error && data[0])
      model.fail(cycle, "STATUS read right after the core reset shows the sweep done");
    wait_core_up();
    wait_bridge();
    ahb_expect(A_TABLE_INDEX, 32'h0, 32'hffff_ffff, "TABLE_INDEX after core reset");
    wait_cycles(800);

    // Resets at every offset within a stream of two TABLE_INDEX writes and
    // ten STATUS reads. Only a write made after the reset asserted and
    // answered OKAY may leave its value in TABLE_INDEX.
    for (int offset = 0; offset < 6; offset++) begin
      bit [31:0] index;
      index = 32'h0;
      ahb_pipeline = 1'b1;
      for (int i = 0; i < 12; i++)
        if (i < 2)
          ids[i] = ahb_submit(1'b1, A_TABLE_INDEX, 32'h2d0 + 32'(16 * i + offset), 3'd2, 2'd2, 1'b1, 1'b0);
        else
          ids[i] = ahb_submit(1'b0, A_STATUS, '0, 3'd2, 2'd2, 1'b1, 1'b0);
      wait_fabric(6 + offset);
      core_reset_assert(0.25);
      answers = "";
      for (int i = 0; i < 12; i++) begin
        ahb_wait(ids[i], data, error, aborted);
        answers = {answers, error ? "E" : "O"};
        if (!error && ahb_done_cycle[ids[i]] > core_reset_at + bridge_lag)
          model.fail(cycle, $sformatf("%s %0d at offset %0d answered OKAY in cycle %0d, core reset in %0d",
                                      i < 2 ? "TABLE_INDEX write" : "STATUS read", i, offset, ahb_done_cycle[ids[i]],
                                      core_reset_at));
        if (i < 2 && !error && ahb_address_cycle[ids[i]] > core_reset_at)
          index = 32'h2d0 + 32'(16 * i + offset);
      end
      ahb_pipeline = 1'b0;
      repeat (10) @(posedge core_clk);
      core_reset_release(0.3);
      wait_core_up();
      wait_bridge();
      ahb_expect(A_TABLE_INDEX, index, 32'hffff_ffff, $sformatf("TABLE_INDEX after a core reset at offset %0d", offset));
      $display("INFO core_reset: reset at offset %0d, answers %s, first write answered in cycle %0d, reset in %0d",
               offset, answers, ahb_done_cycle[ids[0]], core_reset_at);
      wait_cycles(100);
    end

    // short core resets after a power-up, with the core ports idle
    drain(6000);
    short_core_resets();
    finish_test();
  endtask

  // ===========================================================================
  // +test=fabric_reset
  // ===========================================================================

  // A fabric reset abandons a table read that waits for its bank slot, and a
  // write follows 20 cycles after the reset while the bank stays busy.
  task automatic fabric_reset_in_table_read();
    localparam int STREAM = 1000;
    localparam int BANK   = 6;
    bit [31:0] data;
    bit error;
    bit aborted;
    int id;
    int edge_number;
    int waited;
    longint released_at;

    largest_wait = 0;
    ahb_wait_limit = 8 * STREAM;
    push_bank_stream(STREAM, BANK);
    wait_cycles(100);
    ahb_bounded(1'b1, A_TABLE_INDEX, {MARKED_ROW, 3'(BANK)}, ACCESS_BOUND, "TABLE_INDEX write in bank traffic", data,
                error);

    // reset after two wait states of the read
    id = ahb_submit(1'b0, A_TABLE_LO, '0, 3'd2, 2'd2, 1'b1, 1'b0);
    while (!ahb_done.exists(id) && !(ahb_data_busy && ahb_data_phase.id == id && ahb_wait_states >= 2))
      @(fabric_tick);
    fabric_reset_assert(0.3);
    ahb_wait(id, data, error, aborted);
    if (!aborted)
      model.fail(cycle, "bank traffic: the TABLE_LO read was answered before the fabric reset could abandon it");
    repeat (6) @(posedge core_clk);
    fabric_reset_release(0.3);
    released_at = fabric_cycle;

    // write, then read back
    repeat (20) @(posedge core_clk);
    id = ahb_submit(1'b1, A_TABLE_INDEX, 32'h1d6, 3'd2, 2'd2, 1'b1, 1'b0);
    ahb_wait(id, data, error, aborted);
    edge_number = int'(ahb_address_fabric[id] - released_at);
    if (edge_number < 7)
      model.fail(cycle, $sformatf("bank traffic: TABLE_INDEX write at fabric edge %0d after the reset, meant 7 or later",
                                  edge_number));
    check_wait(id, ACCESS_BOUND_RESET, $sformatf("TABLE_INDEX write at fabric edge %0d after a fabric reset", edge_number));
    waited = int'(ahb_done_fabric[id] - ahb_address_fabric[id]);
    if (error)
      model.fail(cycle, $sformatf("bank traffic: TABLE_INDEX write at fabric edge %0d after a fabric reset answered ERROR",
                                  edge_number));
    ahb_bounded(1'b0, A_TABLE_INDEX, '0, ACCESS_BOUND, "TABLE_INDEX read after a fabric reset", data, error);
    if (error || data != 32'h1d6)
      model.fail(cycle, $sformatf("bank traffic: TABLE_INDEX reads %03h (error %0d) after a write of 1d6", data, error));
    $display("INFO fabric_reset: write at fabric edge %0d after a fabric reset in bank traffic waited %0d fabric cycles, largest wait %0d",
             edge_number, waited, largest_wait);
    wait_notified(8 * STREAM);
    wait_all_released(8 * STREAM);
    ahb_wait_limit = 600;
  endtask

  task automatic test_fabric_reset();
    bit [31:0] data;
    bit error;
    bit aborted;
    int id;
    longint notified;
    longint lower;
    start(0, 4);
    cycle_limit = 40000;
    set_ack_delay(5, 30);
    pool_base = 12'h100;
    pool_size = 128;
    notify_rate = 100;
    traffic = TRAFFIC_RANDOM;
    exact_counters[C_NOTIFY] = 1'b0;
    wait_cycles(500);

    // between accesses, with a write at edge 1 while another subordinate drives hready
    ahb_write(A_TABLE_INDEX, 32'h155);
    ahb_write(A_COUNTER + 12'(4 * C_NOTIFY), 32'h0);
    notified = notifications_taken;
    wait_fabric(5);
    fabric_reset_assert(0.3);
    wait_fabric(3);
    ahb_raw = 1'b1;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    ahb_haddr = A_TABLE_INDEX;
    ahb_hsize = 3'd2;
    ahb_hready = 1'b1;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = 32'h0aa;
    @(negedge fabric_clk);
    ahb_raw = 1'b0;
    wait_fabric(12);
    id = ahb_submit(1'b1, A_TABLE_INDEX, 32'h3c3, 3'd2, 2'd2, 1'b1, 1'b1);
    fabric_reset_release(0.3);
    ahb_wait(id, data, error, aborted);
    if (!error)
      model.fail(cycle, "write captured at edge 1 after the fabric reset answered OKAY");
    ahb_expect(A_ID, ID_VALUE, 32'hffff_ffff, "ID after the fabric reset");
    wait_fabric(8);
    ahb_expect(A_TABLE_INDEX, 32'h155, 32'hffff_ffff, "TABLE_INDEX after the fabric reset");
    lower = notifications_taken - notified;
    ahb_read(A_COUNTER + 12'(4 * C_NOTIFY), data);
    if (longint'(data) < lower)
      model.fail(cycle, $sformatf("COUNTER_3 reads %0d, but %0d notifications came since it was cleared", data,
                                  lower));

    // during a core register write, which must not be repeated later
    id = ahb_submit(1'b1, A_COUNTER + 12'(4 * C_NOTIFY), '0, 3'd2, 2'd2, 1'b1, 1'b0);
    wait_fabric(2);
    fabric_reset_assert(0.3);
    ahb_wait(id, data, error, aborted);
    wait_cycles(8);
    notified = notifications_taken;
    wait_fabric(20);
    fabric_reset_release(0.3);
    wait_fabric(10);
    lower = notifications_taken - notified;
    ahb_read(A_COUNTER + 12'(4 * C_NOTIFY), data);
    if (longint'(data) < lower)
      model.fail(cycle, $sformatf("COUNTER_3 reads %0d after the fabric reset, %0d notifications came since",
                                  data, lower));
    ahb_expect(A_BRIDGE, 32'h1, 32'hffff_ffff, "BRIDGE after the fabric reset");

    // during a debug table read
    id = ahb_submit(1'b0, A_TABLE_LO, '0, 3'd2, 2'd2, 1'b1, 1'b0);
    wait_fabric(3);
    fabric_reset_assert(0.6);
    ahb_wait(id, data, error, aborted);
    wait_fabric(10);
    fabric_reset_release(0.3);
    wait_fabric(2);
    ahb_expect(A_ID, ID_VALUE, 32'hffff_ffff, "ID at edge 3");
    wait_fabric(6);
    ahb_read(A_TABLE_LO, data);
    ahb_read(A_STATUS, data);

    // a transfer to another subordinate at edge 1, then a write at edge 2
    begin
      bit [31:0] index;
      int other;
      ahb_read(A_TABLE_INDEX, index);
      wait_fabric(5);
      fabric_reset_assert(0.3);
      wait_fabric(6);
      other = ahb_submit(1'b1, A_TABLE_INDEX, 32'h0f0, 3'd2, 2'd2, 1'b0, 1'b1);
      id = ahb_submit(1'b1, A_TABLE_INDEX, 32'h2e2, 3'd2, 2'd2, 1'b1, 1'b1);
      fabric_reset_release(0.3);
      ahb_wait(other, data, error, aborted);
      ahb_wait(id, data, error, aborted);
      if (!error)
        model.fail(cycle, "write at edge 2 after the fabric reset answered OKAY");
      wait_fabric(8);
      ahb_expect(A_TABLE_INDEX, index, 32'hffff_ffff, "TABLE_INDEX after a write at edge 2");
    end
    wait_cycles(500);

    // a table read abandoned in bank traffic
    drain(6000);
    fabric_reset_in_table_read();
    finish_test();
  endtask

  // ===========================================================================
  // +test=full
  // ===========================================================================

  task automatic test_full();
    bit [19:0] tags[SB_DEPTH_MAX + 8];
    int beyond[2] = '{SB_DEPTH, 63};
    bit [31:0] data;
    longint low_since;
    longint fill_start;
    int in_use;
    longint released_before;
    start(1, 5);
    cycle_limit = 40000;
    hold_acks(1'b1);
    for (int i = 0; i < SB_DEPTH + 8; i++) begin
      tags[i] = next_tag();
      push_single(tags[i], 16 + 5 * i, HOST_WRITE, 0);
    end
    low_since = cycle;
    while (cycle - low_since < 60) begin
      @(core_tick);
      if (cmd_ready)
        low_since = cycle;
      if (cycle > 3000)
        break;
    end
    ahb_read(A_STATUS, data);
    in_use = int'(data[13:8]);
    if (!data[4] || in_use != SB_DEPTH)
      model.fail(cycle, $sformatf("STATUS %08h with the scoreboard filled, expected full with %0d entries", data,
                                  SB_DEPTH));
    if (barriers_taken - in_use < 1 || barriers_taken - in_use > 6)
      model.fail(cycle, $sformatf("%0d barriers taken with %0d entries in use", barriers_taken, in_use));
    $display("INFO full: %0d barriers taken with %0d entries in use", barriers_taken, in_use);

    // entries hold their barriers in allocation order
    for (int e = 0; e < SB_DEPTH; e += 7) begin
      ahb_write(A_ENTRY_INDEX, 32'(e));
      ahb_expect(A_ENTRY_STATE, 32'h0000_0ff3, 32'hffff_ffff, $sformatf("ENTRY_STATE of entry %0d", e));
      ahb_expect(A_ENTRY_TAG, 32'(tags[e]), 32'hffff_ffff, $sformatf("ENTRY_TAG of entry %0d", e));
      ahb_read(A_ENTRY_T01, data);
      if (data[9:0] == 0 || int'(data[9:0]) > model.issued(0) ||
          data[25:16] == 0 || int'(data[25:16]) > model.issued(1) || data[15:10] != 0 || data[31:26] != 0)
        model.fail(cycle, $sformatf("ENTRY_TARGET01 of entry %0d reads %08h", e, data));
      ahb_read(A_ENTRY_T23, data);
      if (data[9:0] == 0 || int'(data[9:0]) > model.issued(2) ||
          data[25:16] == 0 || int'(data[25:16]) > model.issued(3) || data[15:10] != 0 || data[31:26] != 0)
        model.fail(cycle, $sformatf("ENTRY_TARGET23 of entry %0d reads %08h", e, data));
      check_record(e, tags[e], "full");
    end
    foreach (beyond[i]) begin
      int e;
      e = beyond[i];
      ahb_write(A_ENTRY_INDEX, 32'(e));
      ahb_expect(A_ENTRY_STATE, 32'h0, 32'hffff_ffff, $sformatf("ENTRY_STATE of entry %0d", e));
      ahb_expect(A_ENTRY_TAG, 32'h0, 32'hffff_ffff, $sformatf("ENTRY_TAG of entry %0d", e));
    end

    // notifications keep draining while the scoreboard is full, also those
    // to the rows and banks of barriers taken but still without an entry
    for (int i = 0; i < 100; i++)
      push_notify(int'(random_word() % 2048), random_range(0, 3), chance(30), 0);
    for (longint i = in_use; i < barriers_taken; i++)
      for (int k = 0; k < 4; k++)
        push_notify(16 + 5 * int'(i) + 8 * k, random_range(0, 3), k % 2 == 1, 0);
    wait_notified(400);
    if (cmd_ready)
      model.fail(cycle, "cmd_ready high with the scoreboard full");
    ahb_read(A_STATUS, data);
    if (!data[4])
      model.fail(cycle, $sformatf("STATUS %08h after the notifications, expected the scoreboard still full", data));

    // dispatcher back-pressure while the scoreboard empties
    disp_mode = READY_RANDOM;
    disp_percent = 35;
    hold_acks(1'b0);
    wait_all_released(3000);
    disp_mode = READY_ALWAYS;

    // empty barriers fill the scoreboard while the dispatcher waits, and then
    // leave in the order taken
    disp_mode = READY_NEVER;
    for (int i = 0; i < SB_DEPTH + 8; i++) begin
      bit [7:0][10:0] surface;
      bit [7:0][1:0] target;
      for (int j = 0; j < SLOTS; j++) begin
        surface[j] = 11'(random_word());
        target[j] = 2'(random_word());
      end
      push_barrier(next_tag(), 0, surface, target, 0);
    end
    low_since = cycle;
    fill_start = cycle;
    while (cycle - low_since < 40 && cycle - fill_start < 2000) begin
      @(core_tick);
      if (cmd_ready)
        low_since = cycle;
    end
    ahb_read(A_STATUS, data);
    if (!data[4] || int'(data[13:8]) != SB_DEPTH)
      model.fail(cycle, $sformatf("STATUS %08h with empty barriers waiting for the dispatcher", data));
    disp_mode = READY_RANDOM;
    disp_percent = 50;
    wait_all_released(2000);
    disp_mode = READY_ALWAYS;

    // the dispatcher waits for the back-end, which waits for the tracker
    released_before = releases_seen;
    set_ack_delay(20, 60);
    pool_base = 12'h300;
    pool_size = 40;
    notify_rate = 15;
    random_count_max = 3;
    random_oversize = 0;
    follow_notifications = 3;
    disp_mode = READY_FOLLOW;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(3000);
    if (releases_seen - released_before < 200)
      model.fail(cycle, $sformatf("only %0d releases while the dispatcher followed the back-end",
                                  releases_seen - released_before));
    finish_test();
  endtask

  // ===========================================================================
  // +test=epoch
  // ===========================================================================

  bit alias_stream_on  = 1'b0;
  int alias_stream_row = 0;

  // eight-surface HOST_WRITE barriers on one bank, rows in order
  task automatic alias_stream(int bank);
    while (alias_stream_on) begin
      if (cmd_queue.size() < 2) begin
        bit [7:0][10:0] surface;
        bit [7:0][1:0] target;
        for (int i = 0; i < SLOTS; i++) begin
          surface[i] = {8'(alias_stream_row), 3'(bank)};
          target[i] = HOST_WRITE;
          alias_stream_row++;
        end
        push_barrier(next_tag(), SLOTS, surface, target, 0);
      end
      @(core_tick);
    end
  endtask

  // The waits below were measured on the RTL. Die 2 acknowledges nothing
  // before the first scrub pass ends, so floor[2] stays 0 until the third pass
  // ends. Bank 6 is kept busy from the start of the second pass, and once the
  // scrub is urgent each of its rows takes four cycles (scrub, lookup and both
  // write-backs), so cur[2] reaches 511 a few cycles before the floor moves.
  task automatic epoch_alias();
    localparam int BUSY_BANK = 6;
    bit [31:0] data;
    longint stall_gap;

    // first pass: events for every die, die 2 unacknowledged, bank 0 slowed
    hold_die(2, 1'b1);
    for (int k = 0; k < 8; k++) begin
      bit [7:0][10:0] surface;
      bit [7:0][1:0] target;
      for (int i = 0; i < SLOTS; i++) begin
        surface[i] = {8'(random_word()), 3'd0};
        target[i] = HOST_WRITE;
      end
      push_barrier(next_tag(), SLOTS, surface, target, cycle + 16 * k);
    end

    // bank 6 has finished the first pass and waits for bank 0
    wait_cycles(300);
    ahb_read(A_COUNTER + 12'(4 * C_SCRUB_PASS), data);
    if (data != 0)
      model.fail(cycle, $sformatf("alias: %0d scrub passes before bank 6 is kept busy, expected 0", data));
    alias_stream_row = 0;
    alias_stream_on = 1'b1;
    fork
      alias_stream(BUSY_BANK);
    join_none

    // the first pass has ended with done[2] = 0
    wait_cycles(180);
    ahb_read(A_COUNTER + 12'(4 * C_SCRUB_PASS), data);
    if (data != 1)
      model.fail(cycle, $sformatf("alias: %0d scrub passes before die 2 acknowledges, expected 1", data));
    hold_die(2, 1'b0);

    // epoch 511 goes out only after the floor has moved
    wait_requests(2, 511, 6000);
    alias_stream_on = 1'b0;
    drain(6000);
    stall_gap = 0;
    if (model.issued(2) >= 511)
      stall_gap = model.request_time[2][510] - model.request_time[2][509];
    ahb_read(A_COUNTER + 12'(4 * C_ALIAS), data);
    $display("INFO epoch: COUNTER_10 = %0d, die 2 requests 510 and 511 %0d cycles apart", data, stall_gap);
    if (data == 0 || longint'(data) > stall_gap)
      model.fail(cycle, $sformatf("alias: COUNTER_10 reads %0d, expected 1 to %0d", data, stall_gap));
    exact_counters[C_ALIAS] = 1'b0;
    check_rest("alias");
    exact_counters[C_ALIAS] = 1'b1;
  endtask

  task automatic test_epoch();
    bit [31:0] data;
    bit urgent_seen;
    bit urgent_cleared;
    int fewest;
    longint phase_start;
    start(2, 6);
    cycle_limit = 40000;
    set_ack_delay(2, 4);
    credit_delay_min = 2;
    credit_delay_max = 4;
    epoch_alias();

    core_reset_pulse(10, 0.3);
    wait_core_up();
    wait_bridge();
    set_ack_delay(3, 10);
    credit_delay_min = 2;
    credit_delay_max = 4;
    barrier_interval = 4;
    notify_rate = 100;
    traffic = TRAFFIC_EPOCH;
    urgent_seen = 1'b0;
    urgent_cleared = 1'b0;
    phase_start = cycle;
    do begin
      wait_cycles(600);
      ahb_read(A_STATUS, data);
      if (data[1])
        model.fail(cycle, "alias stall active");
      if (data[2])
        urgent_seen = 1'b1;
      else if (urgent_seen)
        urgent_cleared = 1'b1;
      for (int d = 0; d < DIES; d++) begin
        ahb_read(A_EPOCH + 12'(4 * d), data);
        if (epoch_diff(int'(data[9:0]), int'(data[29:20])) > 511)
          model.fail(cycle, $sformatf("EPOCH_%0d reads %08h, cur more than 511 past floor", d, data));
        if (model.issued(d) > 0 &&
            epoch_diff(model.issued(d) % EPOCHS, int'(data[29:20])) > ALIAS_BOUND + 8)
          model.fail(cycle, $sformatf("die %0d epoch %0d sent far past floor %0d", d, model.issued(d) % EPOCHS,
                                      data[29:20]));
        // window errors around the wrap
        if (model.done_epoch(d) > 1000 && ack_inject[die_link(d)].size() == 0) begin
          ack_inject[die_link(d)].push_back('{ack_beat(10'(model.done_epoch(d) + 700), model.number, d, 16'h0),
                                              ACK_WINDOW});
        end
      end
      fewest = model.issued(0);
      for (int d = 1; d < DIES; d++)
        if (model.issued(d) < fewest)
          fewest = model.issued(d);
      $display("INFO epoch: cycle %0d, fewest requests %0d, urgent %0d", cycle, fewest, urgent_seen);
    end while (fewest < 1040 && cycle - phase_start < 20000);
    if (fewest < 1040)
      model.fail(cycle, $sformatf("epochs did not wrap: fewest requests to a die %0d", fewest));
    if (!urgent_seen || !urgent_cleared)
      model.fail(cycle, $sformatf("urgent scrub with bank 5 saturated: seen %0d, cleared %0d", urgent_seen,
                                  urgent_cleared));
    finish_test();
  endtask

  // ===========================================================================
  // +test=conflict
  // ===========================================================================

  task automatic test_conflict();
    bit [19:0] tag;
    bit [19:0] first;
    bit [19:0] second;
    bit [7:0][10:0] surface;
    bit [7:0][1:0] target;
    longint base;
    start(3, 7);
    cycle_limit = 40000;
    set_ack_delay(60, 90);

    // eight notifications to bank 0 in eight cycles
    for (int i = 0; i < SLOTS; i++) begin
      push_notify(8 * i, i % DIES, 1'b0, 0);
      surface[i] = 11'(8 * i);
      target[i] = READ;
    end
    wait_notified(100);
    tag = next_tag();
    push_barrier(tag, 8, surface, target, 0);
    for (int i = 0; i < SLOTS; i++)
      push_single(next_tag(), 8 * i, HOST_READ, 0);
    wait_all_released(800);

    // eight notifications to one row in eight cycles
    push_notify(12'h101, 0, 1'b0, 0);
    push_notify(12'h101, 1, 1'b1, 0);
    push_notify(12'h101, 2, 1'b0, 0);
    push_notify(12'h101, 3, 1'b1, 0);
    push_notify(12'h101, 1, 1'b0, 0);
    push_notify(12'h101, 0, 1'b1, 0);
    push_notify(12'h101, 3, 1'b0, 0);
    push_notify(12'h101, 2, 1'b1, 0);
    wait_notified(100);
    push_single(next_tag(), 12'h101, READ, 0);
    push_single(next_tag(), 12'h101, WRITE, 0);
    wait_all_released(800);

    // accesses to one row one, two and three cycles apart
    for (int gap = 1; gap <= 3; gap++) begin
      int s;
      s = 12'h200 + 8 * gap + 2;
      base = cycle + 6;
      push_notify(s, 1, 1'b0, base);
      for (int j = 1; j < gap; j++)
        push_notify(12'h400 + 8 * j + 6, 3, 1'b1, base + j);
      push_notify(s, 2, 1'b0, base + gap);
      push_single(next_tag(), s, HOST_READ, base + gap + 1);
      wait_all_released(800);

      // lookup then lookup
      s = 12'h300 + 8 * gap + 3;
      push_single(next_tag(), s, HOST_WRITE, 0);
      for (int j = 1; j < gap; j++)
        push_single(next_tag(), 12'h480 + 8 * j + 1, HOST_READ, 0);
      push_single(next_tag(), s, HOST_READ, 0);
      wait_all_released(800);

      // notification then lookup, and lookup then notification
      s = 12'h500 + 8 * gap + 4;
      base = cycle + 6;
      push_notify(s, 0, 1'b0, base);
      push_single(next_tag(), s, READ, base + gap - 1);
      wait_all_released(800);
      s = 12'h580 + 8 * gap + 4;
      base = cycle + 6;
      push_single(next_tag(), s, WRITE, base);
      push_notify(s, 3, 1'b1, base + gap);
      push_single(next_tag(), s, WRITE, base + gap + 2);
      wait_all_released(800);
    end

    // a write notification and a HOST_READ lookup of one row, their bank
    // slots 1 to 5 cycles apart in either order
    for (int offset = -4; offset <= 6; offset++) begin
      int s;
      int writer;
      int stamp;
      row_t expected;
      s = 12'h646 + 8 * (offset + 4);
      writer = remote_die(1 + (offset + 4) % 3);
      stamp = model.cur_epoch(writer);
      hold_die(writer, 1'b1);
      base = cycle + 6;
      tag = next_tag();
      push_single(tag, s, HOST_READ, base);
      push_notify(s, writer, 1'b0, base + offset);
      wait_commands(50);
      wait_notified(50);
      wait_cycles(30);
      if (offset <= 0)
        expect_held(tag, "the write notified before it has not been flushed");
      expected = '0;
      expected.state = HOST_READ;
      expected.writers[writer] = 1'b1;
      expected.stamp[writer] = 10'(stamp);
      expect_row(s, expected, '1, $sformatf("notification %0d cycles after the barrier", offset));
      hold_die(writer, 1'b0);
      wait_all_released(400);
    end

    // notification and barrier on one surface in adjacent cycles, both orders
    for (int order = 0; order < 2; order++) begin
      int s;
      s = 12'h600 + 8 * order + 5;
      push_notify(s, 1, 1'b1, 0);
      wait_notified(50);
      base = cycle + 6;
      if (order == 0) begin
        push_notify(s, 2, 1'b0, base);
        push_single(next_tag(), s, READ, base + 1);
      end else begin
        push_single(next_tag(), s, READ, base);
        push_notify(s, 2, 1'b0, base + 1);
      end
      push_single(next_tag(), s, READ, base + 30);
      wait_all_released(800);
    end

    // a notification waits at the head of its queue behind an older barrier,
    // and a younger barrier on its row and a younger notification queue up
    begin
      int writer;
      bit [19:0] younger;
      writer = remote_die(2);
      hold_die(writer, 1'b1);
      for (int i = 0; i < SLOTS; i++) begin
        surface[i] = 11'(12'h700 + 9 * i);
        target[i] = HOST_READ;
      end
      base = cycle + 6;
      push_barrier(next_tag(), 8, surface, target, base);
      push_notify(12'h7bf, writer, 1'b0, base + 2);
      younger = next_tag();
      push_single(younger, 12'h7bf, HOST_READ, base + 3);
      push_notify(12'h7c0, remote_die(1), 1'b1, base + 5);
      wait_commands(50);
      wait_notified(50);
      wait_cycles(40);
      expect_held(younger, "the write notified before it has not been flushed");
      hold_die(writer, 1'b0);
      wait_all_released(400);

      // The notification arrives with its bank taken by three write-backs, and
      // a younger notification on another bank queues behind it. The barrier
      // taken with it must still see it.
      hold_die(writer, 1'b1);
      for (int i = 0; i < 3; i++) begin
        surface[i] = 11'(12'h745 + 8 * i);
        target[i] = HOST_READ;
      end
      base = cycle + 6;
      push_barrier(next_tag(), 3, surface, target, base);
      push_notify(12'h75d, writer, 1'b0, base + 5);
      younger = next_tag();
      push_single(younger, 12'h75d, HOST_READ, base + 5);
      push_notify(12'h762, remote_die(1), 1'b1, base + 7);
      wait_commands(50);
      wait_notified(50);
      wait_cycles(40);
      expect_held(younger, "the write notified with it has not been flushed");
      hold_die(writer, 1'b0);
      wait_all_released(400);
    end

    // mixed traffic crowded onto two banks
    set_ack_delay(5, 40);
    pool_base = 0;
    pool_size = 256;
    bank_mask = 8'b0001_1000;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(1500);
    finish_test();
  endtask

  // ===========================================================================
  // +test=acks
  // ===========================================================================

  task automatic test_acks();
    bit [19:0] tag;
    longint latest;
    start(0, 8);
    cycle_limit = 30000;
    set_ack_delay(2, 4);

    // four acknowledgments in one cycle release the barrier
    hold_acks(1'b1);
    tag = next_tag();
    push_single(tag, 12'h033, HOST_WRITE, 0);
    for (int d = 0; d < DIES; d++)
      wait_requests(d, 1, 200);
    wait_cycles(10);
    hold_acks(1'b0);
    wait_released(tag, 40);
    for (int k = 1; k < LINKS; k++)
      if (ack_taken_at[k] != ack_taken_at[0])
        model.fail(cycle, $sformatf("acknowledgments on links 0 and %0d taken in cycles %0d and %0d", k,
                                    ack_taken_at[0], ack_taken_at[k]));
    if (disp_valid_since[tag] - ack_taken_at[0] > 5)
      model.fail(cycle, $sformatf("release %0d cycles after the last acknowledgment",
                                  disp_valid_since[tag] - ack_taken_at[0]));

    // staggered acknowledgments, one die after the other
    hold_acks(1'b1);
    tag = next_tag();
    push_single(tag, 12'h034, HOST_WRITE, 0);
    for (int d = 0; d < DIES; d++)
      wait_requests(d, 2, 200);
    wait_cycles(10);
    latest = 0;
    for (int k = 0; k < LINKS; k++) begin
      ack_hold[k] = 1'b0;
      wait_cycles(3);
      if (k < LINKS - 1)
        expect_held(tag, "an acknowledgment is still held");
      latest = ack_taken_at[k];
    end
    wait_released(tag, 40);
    if (disp_valid_since[tag] - latest > 5)
      model.fail(cycle, $sformatf("release %0d cycles after the last acknowledgment", disp_valid_since[tag] - latest));

    // errors on the link that the barrier waits for: local die, then a remote one
    for (int pass = 0; pass < 2; pass++) begin
      int die;
      int link;
      int pending_epoch;
      int done;
      die = (pass == 0) ? int'(die_id) : remote_die(2);
      link = die_link(die);
      hold_die(die, 1'b1);
      tag = next_tag();
      push_single(tag, 12'h040 + pass, HOST_WRITE, 0);
      wait_requests(die, model.issued(die) + 1, 200);
      wait_cycles(30);
      pending_epoch = model.issued(die) % EPOCHS;
      done = model.done_epoch(die);
      ack_inject[link].push_back('{ack_beat(10'(pending_epoch + 1), model.number, die, 16'h1111), ACK_WINDOW});
      ack_inject[link].push_back('{ack_beat(10'(done), model.number, die, 16'h2222), ACK_WINDOW});
      ack_inject[link].push_back('{ack_beat(10'(pending_epoch), model.number + 4'd3, die, 16'h3333), ACK_STALE});
      ack_inject[link].push_back('{ack_beat(10'(pending_epoch), model.number, (die + 1) % DIES, 16'h4444),
                                   ACK_WRONG_DIE});
      ack_inject[link].push_back('{ack_beat(10'(done + 600), model.number, die, 16'h5555), ACK_WINDOW});
      wait_cycles(20);
      expect_held(tag, "only refused acknowledgments have arrived");
      hold_die(die, 1'b0);
      wait_released(tag, 40);
    end
    ahb_expect(A_ERROR, 32'h6, 32'hffff_ffff, "ERROR after window and source errors");
    ahb_write(A_ERROR, 32'h2);
    model.clear_errors(4'h2);
    ahb_expect(A_ERROR, 32'h4, 32'hffff_ffff, "ERROR after clearing bit 1");
    ahb_write(A_ERROR, 32'h4);
    model.clear_errors(4'h4);
    ahb_expect(A_ERROR, 32'h0, 32'hffff_ffff, "ERROR after clearing bit 2");

    // one acknowledgment for the last of three requests
    begin
      int die;
      bit [19:0] tags[3];
      die = remote_die(1);
      hold_die(die, 1'b1);
      for (int i = 0; i < 3; i++) begin
        tags[i] = next_tag();
        push_single(tags[i], 12'h050 + i, HOST_WRITE, 0);
        wait_requests(die, model.issued(die) + 1, 200);
      end
      wait_cycles(20);
      ack_skip_percent = 100;
      hold_die(die, 1'b0);
      for (int i = 0; i < 3; i++)
        wait_released(tags[i], 100);
      ack_skip_percent = 0;
    end

    // every link busy with acknowledgments and refused ones
    set_ack_delay(1, 20);
    junk_mode = JUNK_MIXED;
    junk_percent = 60;
    pool_base = 12'h080;
    pool_size = 64;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(1200);
    finish_test();
  endtask

  // ===========================================================================
  // +test=ports
  // ===========================================================================

  task automatic test_ports();
    bit [31:0] data;
    bit [31:0] previous;
    start(1, 9);
    cycle_limit = 40000;

    // random readiness and beats taken back
    set_ack_delay(3, 40);
    ack_skip_percent = 20;
    credit_delay_min = 1;
    credit_delay_max = 30;
    disp_mode = READY_RANDOM;
    disp_percent = 50;
    l2_mode = READY_RANDOM;
    l2_percent = 50;
    cmd_gap_percent = 20;
    notify_gap_percent = 30;
    cmd_drop_percent = 10;
    notify_drop_percent = 10;
    pool_base = 12'h000;
    pool_size = 80;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(2500);

    // credits exhausted
    credit_hold = 1'b1;
    wait_cycles(300);
    ahb_read(A_STATUS, data);
    if (!data[3])
      model.fail(cycle, $sformatf("STATUS %08h with no credit returned", data));
    ahb_read(A_COUNTER + 12'(4 * C_CREDIT), previous);
    wait_cycles(100);
    ahb_read(A_COUNTER + 12'(4 * C_CREDIT), data);
    if (data == previous)
      model.fail(cycle, "COUNTER_11 does not count with no credit and barriers waiting");
    credit_hold = 1'b0;
    wait_cycles(500);

    // reset in mid-transfer on every port
    for (int r = 0; r < 3; r++) begin
      disp_mode = READY_NEVER;
      l2_mode = READY_NEVER;
      wait_cycles(150);
      $display("INFO ports: reset with cmd %0d/%0d be_wn %0d/%0d disp %0d l2 %0d d2d %0d acks %b", cmd_valid,
               cmd_ready, be_wn_valid, be_wn_ready, disp_valid, l2_req_valid, d2d_req_valid, ack_valid);
      core_reset_assert(0.1 + 0.15 * r);
      repeat (8) @(posedge core_clk);
      core_reset_release(0.4);
      disp_mode = READY_RANDOM;
      l2_mode = READY_RANDOM;
      wait_core_up();
      wait_cycles(300);
    end

    // a credit above the buffer depth
    drain(4000);
    wait_cycles(50);
    credit_extra = 1;
    wait_cycles(20);
    ahb_expect(A_ERROR, 32'(model.error_bits), 32'hffff_ffff, "ERROR after a credit overflow");
    finish_test();
  endtask

  // ===========================================================================
  // +test=review
  // ===========================================================================

  task automatic test_review();
    bit [19:0] tag;
    bit [19:0] tags[64];
    bit [7:0][10:0] surface;
    bit [7:0][1:0] target;
    longint base;
    longint first;
    longint last;
    int x;
    int y;
    start(2, 10);
    cycle_limit = 40000;
    set_ack_delay(2, 4);

    // count 0: released without a lookup, in order, waiting on nothing
    for (int i = 0; i < 8; i++) begin
      tags[i] = next_tag();
      for (int j = 0; j < SLOTS; j++) begin
        surface[j] = 11'(random_word());
        target[j] = 2'(random_word());
      end
      push_barrier(tags[i], 0, surface, target, 0);
    end
    wait_all_released(200);
    for (int i = 0; i < 8; i++) begin
      if (release_wait[tags[i]] != 4'b0)
        model.fail(cycle, $sformatf("empty barrier %05h released with wait mask %b", tags[i], release_wait[tags[i]]));
      if (release_cycle[tags[i]] - taken_cycle[tags[i]] > 24)
        model.fail(cycle, $sformatf("empty barrier %05h released %0d cycles after it was taken", tags[i],
                                    release_cycle[tags[i]] - taken_cycle[tags[i]]));
    end

    // count above 8: all eight slots are looked up
    x = remote_die(2);
    for (int i = 0; i < SLOTS; i++) begin
      push_notify(12'h300 + i, x, 1'b0, 0);
      surface[i] = 11'(12'h300 + i);
      target[i] = HOST_READ;
    end
    wait_notified(50);
    hold_die(x, 1'b1);
    tag = next_tag();
    push_barrier(tag, 12, surface, target, 0);
    wait_cycles(100);
    expect_held(tag, "slot 7 of a count-12 barrier has a writer that has not flushed");
    hold_die(x, 1'b0);
    wait_released(tag, 200);
    check_record(release_entry[tag], tag, "count above 8");

    // one-surface barriers each needing all three remote dies, one per cycle
    for (int i = 0; i < 32; i++)
      for (int r = 1; r < DIES; r++)
        push_notify(12'h400 + i, remote_die(r), 1'b0, 0);
    wait_notified(300);
    wait_cycles(20);
    d2d_masks.delete();
    base = cycle + 4;
    for (int i = 0; i < 32; i++) begin
      tags[i] = next_tag();
      push_single(tags[i], 12'h400 + i, READ, base);
    end
    wait_all_released(600);
    first = taken_cycle[tags[0]];
    last = taken_cycle[tags[31]];
    if (last - first > 31 + 4)
      model.fail(cycle, $sformatf("32 barriers needing three remote dies took %0d cycles to enter", last - first + 1));
    if (d2d_masks.size() == 0 || d2d_masks[0] != (4'b1111 & ~(4'b1 << die_id)))
      model.fail(cycle, "the first die-to-die request does not serve all three remote dies");

    // one-surface barriers on clean surfaces, one per cycle in and out
    base = cycle + 4;
    for (int i = 0; i < 64; i++) begin
      tags[i] = next_tag();
      push_single(tags[i], 12'h500 + i, HOST_READ, base);
    end
    wait_all_released(600);
    first = taken_cycle[tags[0]];
    last = taken_cycle[tags[63]];
    if (last - first > 63 + 4)
      model.fail(cycle, $sformatf("64 clean barriers took %0d cycles to enter", last - first + 1));
    first = release_cycle[tags[0]];
    last = release_cycle[tags[63]];
    if (last - first > 63 + 4)
      model.fail(cycle, $sformatf("64 clean barriers took %0d cycles to leave", last - first + 1));

    // several entries ready at once, with and without back-pressure
    for (int pass = 0; pass < 2; pass++) begin
      x = remote_die(1);
      for (int i = 0; i < 16; i++)
        push_notify(12'h600 + 16 * pass + i, x, 1'b0, 0);
      wait_notified(100);
      hold_die(x, 1'b1);
      for (int i = 0; i < 16; i++) begin
        tags[i] = next_tag();
        push_single(tags[i], 12'h600 + 16 * pass + i, READ, 0);
      end
      wait_commands(100);
      wait_cycles(60);
      for (int i = 0; i < 16; i++)
        expect_held(tags[i], "its writer has not flushed");
      if (pass == 1) begin
        disp_mode = READY_RANDOM;
        disp_percent = 40;
      end
      hold_die(x, 1'b0);
      wait_all_released(400);
      disp_mode = READY_ALWAYS;
      if (pass == 0) begin
        first = release_cycle[tags[0]];
        for (int i = 0; i < 16; i++)
          if (release_cycle[tags[i]] < first)
            first = release_cycle[tags[i]];
        for (int i = 0; i < 16; i++)
          if (release_cycle[tags[i]] - first > 15)
            model.fail(cycle, $sformatf("16 ready barriers not released one per cycle: %05h %0d cycles after the first",
                                        tags[i], release_cycle[tags[i]] - first));
      end
    end

    // die 1 read the surface, die 0 wrote it and was flushed, and a READ
    // barrier invalidates die 1; a second READ barrier 20 cycles later must
    // wait for that invalidate, which is acknowledged 200 cycles late
    begin
      int link;
      int requests_before;
      longint invalidated;
      x = 1;
      y = 0;
      link = die_link(x);
      push_notify(12'h730, x, 1'b1, 0);
      push_notify(12'h730, y, 1'b0, 0);
      wait_notified(50);
      tags[0] = next_tag();
      push_single(tags[0], 12'h730, HOST_READ, 0);
      wait_released(tags[0], 300);
      ack_delay_min[link] = 200;
      ack_delay_max[link] = 200;
      requests_before = model.issued(x);
      tags[1] = next_tag();
      push_single(tags[1], 12'h730, READ, 0);
      wait_taken(tags[1], 50);
      tags[2] = next_tag();
      push_single(tags[2], 12'h730, READ, taken_cycle[tags[1]] + 20);
      wait_requests(x, requests_before + 1, 100);
      if (!model.request_inval[x][requests_before])
        model.fail(cycle, $sformatf("the request to die %0d after the READ barrier does not invalidate", x));
      wait_all_released(600);
      invalidated = model.request_acked[x][requests_before];
      if (invalidated == NONE || release_cycle[tags[2]] <= invalidated || release_cycle[tags[1]] <= invalidated)
        model.fail(cycle, $sformatf("READ barriers released in cycles %0d and %0d, invalidate of die %0d acknowledged in %0d",
                                    release_cycle[tags[1]], release_cycle[tags[2]], x, invalidated));
      set_ack_delay(2, 4);
    end

    // a second barrier waits for an invalidate that is still outstanding
    y = remote_die(3);
    push_notify(12'h700, y, 1'b1, 0);
    wait_notified(50);
    hold_die(y, 1'b1);
    tags[0] = next_tag();
    push_single(tags[0], 12'h700, WRITE, 0);
    tags[1] = next_tag();
    push_single(tags[1], 12'h700, HOST_READ, 0);
    wait_cycles(150);
    expect_held(tags[0], "the invalidate of its reader is outstanding");
    expect_held(tags[1], "an earlier invalidate on its surface is outstanding");
    hold_die(y, 1'b0);
    wait_all_released(300);

    // a reader, then a writer, a flush, and a READ that must invalidate the reader
    x = remote_die(1);
    y = remote_die(2);
    push_notify(12'h708, y, 1'b1, 0);
    push_notify(12'h708, x, 1'b0, 0);
    wait_notified(50);
    hold_die(y, 1'b1);
    tags[0] = next_tag();
    push_single(tags[0], 12'h708, HOST_READ, 0);
    wait_released(tags[0], 300);
    tags[1] = next_tag();
    push_single(tags[1], 12'h708, READ, 0);
    wait_cycles(120);
    expect_held(tags[1], "its stale reader has not invalidated");
    hold_die(y, 1'b0);
    wait_all_released(300);

    // a first read while another die's write is still uncovered
    hold_die(x, 1'b1);
    hold_die(y, 1'b1);
    push_notify(12'h710, x, 1'b0, 0);
    push_notify(12'h710, y, 1'b1, 0);
    wait_notified(50);
    tags[0] = next_tag();
    push_barrier(tags[0], 0, '0, '0, 0);
    wait_released(tags[0], 100);
    wait_cycles(10);
    hold_die(x, 1'b0);
    tags[1] = next_tag();
    push_single(tags[1], 12'h710, HOST_READ, 0);
    wait_released(tags[1], 300);
    tags[2] = next_tag();
    push_single(tags[2], 12'h710, READ, 0);
    wait_cycles(120);
    expect_held(tags[2], "a reader that may predate the write has not invalidated");
    hold_die(y, 1'b0);
    wait_all_released(300);

    // acknowledgment to release, and entry allocation from the lowest
    x = remote_die(3);
    push_notify(12'h720, x, 1'b0, 0);
    wait_notified(50);
    wait_cycles(20);
    hold_die(x, 1'b1);
    tags[0] = next_tag();
    push_single(tags[0], 12'h720, HOST_READ, 0);
    tags[1] = next_tag();
    push_single(tags[1], 12'h728, HOST_READ, cycle + 8);
    wait_cycles(60);
    hold_die(x, 1'b0);
    wait_all_released(200);
    if (disp_valid_since[tags[0]] - ack_taken_at[die_link(x)] > 5)
      model.fail(cycle, $sformatf("release %0d cycles after the acknowledgment",
                                  disp_valid_since[tags[0]] - ack_taken_at[die_link(x)]));
    if (release_entry[tags[0]] != 0 || release_entry[tags[1]] != 1)
      model.fail(cycle, $sformatf("entries %0d and %0d allocated with the scoreboard empty, expected 0 and 1",
                                  release_entry[tags[0]], release_entry[tags[1]]));

    set_ack_delay(2, 30);
    pool_base = 12'h740;
    pool_size = 48;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(800);
    finish_test();
  endtask

  // ===========================================================================
  // +test=ahb
  // ===========================================================================

  // A barrier in every cycle from the first ready cycle after a core reset,
  // so that an entry is allocated in every cycle, and a record read 300
  // cycles into the stream.
  task automatic record_read_in_stream();
    localparam int STREAM = 8000;
    localparam int ENTRY  = 2;
    bit [7:0][10:0] surface;
    bit [7:0][1:0]  target;
    bit [31:0] words[5];
    bit [31:0] data;
    bit error;
    bit aborted;
    bit found;
    int id;
    int waited;
    int holders[$];
    int lost;
    longint first;
    longint address_at;
    longint answer_at;
    longint held_at;
    longint taken_before;
    longint released_before;

    // the stream waits at cmd_* during the reset
    largest_wait = 0;
    taken_before = barriers_taken;
    released_before = releases_seen;
    ahb_wait_limit = 3 * STREAM;
    core_reset_assert(0.3);
    stream_tags.delete();
    for (int i = 0; i < STREAM; i++) begin
      bit [19:0] tag;
      tag = next_tag();
      for (int k = 0; k < SLOTS; k++) begin
        surface[k] = 11'(random_word());
        target[k] = 2'(random_word());
      end
      surface[0] = {8'(random_word()), 3'(lookup_banks[i % 8])};
      target[0] = HOST_READ;
      push_barrier(tag, chance(50) ? 1 : 0, surface, target, 0);
      stream_tags.push_back(tag);
    end
    repeat (12) @(posedge core_clk);
    core_reset_release(0.3);
    wait_taken(stream_tags[0], 400);
    first = taken_cycle[stream_tags[0]];

    // entry index, then the record
    while (cycle < first + 250)
      @(core_tick);
    ahb_bounded(1'b1, A_ENTRY_INDEX, ENTRY, ACCESS_BOUND, "ENTRY_INDEX write in an allocation stream", data, error);
    if (error)
      model.fail(cycle, "ENTRY_INDEX write in an allocation stream answered ERROR");
    while (cycle < first + 300)
      @(core_tick);
    id = ahb_submit(1'b0, A_RECORD, '0, 3'd2, 2'd2, 1'b1, 1'b0);
    ahb_wait(id, words[0], error, aborted);
    check_wait(id, ACCESS_BOUND, "RECORD0 read in an allocation stream");
    waited = int'(ahb_done_fabric[id] - ahb_address_fabric[id]);
    address_at = ahb_address_cycle[id];
    answer_at = ahb_done_cycle[id];
    if (error)
      model.fail(cycle, "RECORD0 read in an allocation stream answered ERROR");
    for (int k = 1; k < 5; k++)
      ahb_bounded(1'b0, A_RECORD + 12'(4 * k), '0, ACCESS_BOUND, $sformatf("RECORD%0d read in an allocation stream", k),
                  words[k], error);
    wait_all_released(2 * STREAM);

    // every barrier taken and released once
    if (barriers_taken - taken_before != STREAM || releases_seen - released_before != STREAM)
      model.fail(cycle, $sformatf("allocation stream: %0d barriers sent, %0d taken and %0d released", STREAM,
                                  barriers_taken - taken_before, releases_seen - released_before));
    foreach (stream_tags[i])
      if (!taken_cycle.exists(stream_tags[i]) || !released(stream_tags[i])) begin
        model.fail(cycle, $sformatf("allocation stream: barrier %0d %s", i,
                                    taken_cycle.exists(stream_tags[i]) ? "never released" : "never taken"));
        break;
      end

    // The RECORD0 read may hold allocation back for one cycle, which can cost
    // the stream one cycle at cmd_* while the read is outstanding. Every
    // other barrier is taken in the cycle in which it is presented.
    lost = 0;
    held_at = -1;
    for (int i = 1; i < STREAM; i++) begin
      bit [19:0] tag;
      bit [19:0] previous;
      tag = stream_tags[i];
      previous = stream_tags[i - 1];
      if (!taken_cycle.exists(tag) || !taken_cycle.exists(previous))
        break;
      if (presented_cycle[tag] != taken_cycle[previous] + 1) begin
        model.fail(cycle, $sformatf("allocation stream: barrier %0d presented in cycle %0d, barrier %0d taken in %0d",
                                    i, presented_cycle[tag], i - 1, taken_cycle[previous]));
        break;
      end
      if (taken_cycle[tag] != presented_cycle[tag]) begin
        lost += int'(taken_cycle[tag] - presented_cycle[tag]);
        held_at = presented_cycle[tag];
        if (lost > 1 || presented_cycle[tag] < address_at || taken_cycle[tag] - 1 > answer_at) begin
          model.fail(cycle, $sformatf("allocation stream: barrier %0d presented in cycle %0d and taken in %0d, %0d cycles lost at cmd_*; at most one is allowed, between the RECORD0 address phase in cycle %0d and its answer in %0d",
                                      i, presented_cycle[tag], taken_cycle[tag], lost, address_at, answer_at));
          break;
        end
      end
    end

    // The read may be performed anywhere between its address phase and its
    // answer, so the record of every barrier that held the entry in that
    // time is accepted. Two cycles of margin cover the sampling points.
    foreach (stream_tags[i])
      if (release_entry.exists(stream_tags[i]) && release_entry[stream_tags[i]] == ENTRY)
        holders.push_back(i);
    found = 1'b0;
    foreach (holders[n]) begin
      bit [19:0] tag;
      tag = stream_tags[holders[n]];
      if (taken_cycle[tag] > answer_at + 2)
        break;
      if (n + 1 < holders.size() && release_cycle[stream_tags[holders[n + 1]]] < address_at - 2)
        continue;
      if (words[0] == record_word(taken_beat[tag], 0)) begin
        found = 1'b1;
        for (int k = 1; k < 5; k++)
          if (words[k] != record_word(taken_beat[tag], k))
            model.fail(cycle, $sformatf("allocation stream: RECORD%0d reads %08h, expected %08h for tag %05h", k,
                                        words[k], record_word(taken_beat[tag], k), tag));
        break;
      end
    end
    if (!found)
      model.fail(cycle, $sformatf("allocation stream: RECORD0 reads %08h, the record of no barrier that held entry %0d between cycles %0d and %0d",
                                  words[0], ENTRY, address_at, answer_at));
    $display("INFO ahb: record read in an allocation stream waited %0d fabric cycles, largest wait %0d, %0d barriers held entry %0d",
             waited, largest_wait, holders.size(), ENTRY);
    $display("INFO ahb: allocation stream lost %0d cycles at cmd_* (cycle %0d), RECORD0 address phase in cycle %0d, answer in %0d",
             lost, held_at, address_at, answer_at);
    ahb_wait_limit = 600;
  endtask

  // A table read of the marked surface while every slot of its bank is taken
  // by lookups and notifications
  task automatic table_read_in_stream();
    localparam int STREAM = 6000;
    localparam int BANK   = 6;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] data;
    bit error;
    bit aborted;
    int id;
    int waited;
    longint address_at;
    row_t expected;

    largest_wait = 0;
    ahb_wait_limit = 8 * STREAM;
    push_bank_stream(STREAM, BANK);
    wait_released(marked_tag, 2000);
    wait_cycles(200);
    ahb_bounded(1'b1, A_TABLE_INDEX, {MARKED_ROW, 3'(BANK)}, ACCESS_BOUND, "TABLE_INDEX write in bank traffic", data,
                error);
    id = ahb_submit(1'b0, A_TABLE_LO, '0, 3'd2, 2'd2, 1'b1, 1'b0);
    ahb_wait(id, low, error, aborted);
    check_wait(id, ACCESS_BOUND, "TABLE_LO read in bank traffic");
    waited = int'(ahb_done_fabric[id] - ahb_address_fabric[id]);
    address_at = ahb_address_cycle[id];
    if (error)
      model.fail(cycle, "TABLE_LO read in bank traffic answered ERROR");
    ahb_bounded(1'b0, A_TABLE_HI, '0, ACCESS_BOUND, "TABLE_HI read in bank traffic", high, error);
    wait_notified(8 * STREAM);
    wait_all_released(8 * STREAM);

    // The first reads are older than the lookup, which was done before the
    // release, and the release came before the read.
    expected = marked_row();
    if (marked_notified_at < 0 || marked_notified_at > taken_cycle[marked_tag] || !released(marked_tag) ||
        release_cycle[marked_tag] > address_at - 2)
      model.fail(cycle, $sformatf("bank traffic: marked surface not settled before the table read (notified %0d, taken %0d, read %0d)",
                                  marked_notified_at, taken_cycle[marked_tag], address_at));
    else if ({high, low} != expected)
      model.fail(cycle, $sformatf("bank traffic: row of surface %03h reads %016h, expected %016h",
                                  {MARKED_ROW, 3'(BANK)}, {high, low}, expected));
    $display("INFO ahb: table read in bank traffic waited %0d fabric cycles, largest wait %0d", waited, largest_wait);
    ahb_wait_limit = 600;
  endtask

  task automatic test_ahb();
    bit [31:0] data;
    bit error;
    bit aborted;
    int ids[3];
    bit [19:0] tag;
    row_t row;
    row_t mask;
    bit [3:0] waits;
    bit [3:0] needs;
    bit [3:0] invalidates;
    int cur[DIES];
    int done[DIES];
    int s;
    start(3, 11);
    cycle_limit = 60000;

    // fabric registers, one at a time and back to back
    ahb_expect(A_ID, ID_VALUE, 32'hffff_ffff, "ID");
    ahb_expect(A_BRIDGE, 32'h1, 32'hffff_ffff, "BRIDGE");
    ahb_pipeline = 1'b1;
    ids[0] = ahb_submit(1'b0, A_ID, '0, 3'd2, 2'd2, 1'b1, 1'b0);
    ids[1] = ahb_submit(1'b0, A_BRIDGE, '0, 3'd2, 2'd2, 1'b1, 1'b0);
    ids[2] = ahb_submit(1'b0, A_STATUS, '0, 3'd2, 2'd2, 1'b1, 1'b0);
    for (int i = 0; i < 3; i++) begin
      ahb_wait(ids[i], data, error, aborted);
      if (error || (i == 0 && data != ID_VALUE) || (i == 1 && data != 32'h1) || (i == 2 && data != 32'h1))
        model.fail(cycle, $sformatf("back-to-back read %0d returned %08h, error %0d", i, data, error));
    end
    ahb_pipeline = 1'b0;

    // at rest after the reset
    ahb_expect(A_STATUS, 32'h1, 32'hffff_ffff, "STATUS after reset");
    ahb_expect(A_ERROR, 32'h0, 32'hffff_ffff, "ERROR after reset");
    for (int d = 0; d < DIES; d++)
      ahb_expect(A_EPOCH + 12'(4 * d), 32'h1, 32'hffff_ffff, $sformatf("EPOCH_%0d after reset", d));
    check_counters("after reset");
    ahb_expect(A_COUNTER + 12'(4 * C_SCRUB_ROWS), 32'h0, 32'hffff_ffff, "scrub writes on a clear table");

    // read-write registers and unused bits
    ahb_write(A_TABLE_INDEX, 32'hffff_ffff);
    ahb_expect(A_TABLE_INDEX, 32'h7ff, 32'hffff_ffff, "TABLE_INDEX");
    ahb_write(A_ENTRY_INDEX, 32'hffff_ffff);
    ahb_expect(A_ENTRY_INDEX, 32'h3f, 32'hffff_ffff, "ENTRY_INDEX");
    ahb_write(A_ENTRY_INDEX, 32'h5);
    ahb_expect(A_ENTRY_INDEX, 32'h5, 32'hffff_ffff, "ENTRY_INDEX");

    // ERROR answers
    ahb_expect_error(1'b0, A_ID, 3'd0, "byte read");
    ahb_expect_error(1'b0, A_ID, 3'd1, "halfword read");
    ahb_expect_error(1'b0, A_STATUS, 3'd3, "doubleword read");
    ahb_expect_error(1'b1, A_TABLE_INDEX, 3'd0, "byte write");
    ahb_expect_error(1'b0, 12'h002, 3'd2, "unaligned read");
    ahb_expect_error(1'b0, 12'h105, 3'd2, "unaligned read");
    ahb_expect_error(1'b0, 12'h010, 3'd2, "unmapped read");
    ahb_expect_error(1'b0, 12'h01c, 3'd2, "unmapped read");
    ahb_expect_error(1'b0, 12'h030, 3'd2, "unmapped read");
    ahb_expect_error(1'b0, 12'h080, 3'd2, "unmapped read");
    ahb_expect_error(1'b0, 12'h10c, 3'd2, "unmapped read");
    ahb_expect_error(1'b0, 12'h138, 3'd2, "unmapped read");
    ahb_expect_error(1'b1, 12'h200, 3'd2, "unmapped write");
    ahb_expect_error(1'b0, 12'hffc, 3'd2, "unmapped read");
    ahb_expect(A_ENTRY_INDEX, 32'h5, 32'hffff_ffff, "ENTRY_INDEX after refused accesses");

    // IDLE and BUSY get OKAY without wait states; other subordinates are ignored
    for (int trans = 0; trans < 2; trans++) begin
      ahb_wait(ahb_submit(1'b0, A_STATUS, '0, 3'd2, 2'(trans), 1'b1, 1'b0), data, error, aborted);
      if (error)
        model.fail(cycle, "IDLE or BUSY answered ERROR");
    end
    ahb_wait(ahb_submit(1'b1, A_ENTRY_INDEX, 32'h21, 3'd2, 2'd2, 1'b0, 1'b0), data, error, aborted);
    ahb_expect(A_ENTRY_INDEX, 32'h5, 32'hffff_ffff, "ENTRY_INDEX after another subordinate's write");

    // writes to read-only registers are ignored
    ahb_write(A_ID, 32'h0);
    ahb_write(A_STATUS, 32'hffff_ffff);
    ahb_write(A_EPOCH, 32'hffff_ffff);
    ahb_write(A_ENTRY_STATE, 32'hffff_ffff);
    ahb_write(A_TABLE_LO, 32'hffff_ffff);
    ahb_expect(A_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
    ahb_expect(A_EPOCH, 32'h1, 32'hffff_ffff, "EPOCH_0 after a write");
    ahb_expect(A_STATUS, 32'h1, 32'hffff_ffff, "STATUS after a write");

    // the table as notifications and a lookup change it
    for (int d = 0; d < DIES; d++) begin
      cur[d] = 1;
      done[d] = 0;
    end
    s = 12'h2c5;
    expect_row(s, '0, '1, "clear row");
    push_notify(s, 1, 1'b0, 0);
    wait_notified(50);
    wait_cycles(20);
    row = row_notify('0, 1, 1'b0, 1);
    expect_row(s, row, '1, "row after a write by die 1");
    push_notify(s, 2, 1'b1, 0);
    wait_notified(50);
    wait_cycles(20);
    row = row_notify(row, 2, 1'b1, 1);
    expect_row(s, row, '1, "row after a first read by die 2");
    hold_acks(1'b1);
    tag = next_tag();
    push_single(tag, s, READ, 0);
    wait_requests(1, 1, 200);
    wait_requests(2, 1, 200);
    wait_cycles(30);
    row = row_lookup(row, READ, cur, done, waits, needs, invalidates);
    expect_row(s, row, '1, "row after a READ lookup");
    ahb_write(A_ENTRY_INDEX, 32'h0);
    ahb_expect(A_ENTRY_STATE, {20'h0, waits, waits, 4'h3}, 32'hffff_ffff, "ENTRY_STATE of a waiting barrier");
    ahb_expect(A_ENTRY_TAG, 32'(tag), 32'hffff_ffff, "ENTRY_TAG of a waiting barrier");
    ahb_expect(A_ENTRY_T01, 32'h0001_0000, 32'h03ff_0000, "ENTRY_TARGET01 of a waiting barrier");
    ahb_expect(A_ENTRY_T23, 32'h0000_0001, 32'h0000_03ff, "ENTRY_TARGET23 of a waiting barrier");
    check_record(0, tag, "waiting barrier");
    ahb_expect(A_EPOCH + 12'h4, 32'h0000_0002, 32'hc00f_ffff, "EPOCH_1 with a request out");
    ahb_expect(A_EPOCH + 12'h8, 32'h0000_0002, 32'hc00f_ffff, "EPOCH_2 with a request out");
    ahb_expect(A_EPOCH + 12'hc, 32'h0000_0001, 32'hc00f_ffff, "EPOCH_3 with nothing out");
    ahb_read(A_STATUS, data);
    if (data[13:8] != 6'd1 || data[4])
      model.fail(cycle, $sformatf("STATUS %08h with one barrier waiting", data));
    hold_acks(1'b0);
    wait_released(tag, 100);
    ahb_expect(A_EPOCH + 12'h4, 32'h0000_0402, 32'hc00f_ffff, "EPOCH_1 after the acknowledgment");
    mask = '1;
    mask.writers[1] = 1'b0;
    mask.pending[2] = 1'b0;
    expect_row(s, row, mask, "row after the flush");
    ahb_write(A_ENTRY_INDEX, 32'h0);
    ahb_expect(A_ENTRY_STATE, 32'h0, 32'h0000_0001, "ENTRY_STATE of a released barrier");
    ahb_write(A_ENTRY_INDEX, 32'(SB_DEPTH));
    ahb_expect(A_ENTRY_STATE, 32'h0, 32'hffff_ffff, "ENTRY_STATE beyond the scoreboard");
    ahb_expect(A_ENTRY_T01, 32'h0, 32'hffff_ffff, "ENTRY_TARGET01 beyond the scoreboard");

    // counters at rest, then cleared one by one
    wait_cycles(20);
    check_counters("before clearing");
    for (int i = 0; i < 16; i++) begin
      if (!exact_counters[i])
        continue;
      ahb_write(A_COUNTER + 12'(4 * i), 32'h0);
      model.clear_counter(i);
      ahb_expect(A_COUNTER + 12'(4 * i), 32'h0, 32'hffff_ffff, $sformatf("COUNTER_%0d after a write", i));
    end

    // count above 8 sets ERROR[0], which a write of 1 clears
    tag = next_tag();
    push_barrier(tag, 9, '0, '0, 0);
    wait_released(tag, 200);
    ahb_expect(A_ERROR, 32'h1, 32'hffff_ffff, "ERROR after a count of 9");
    ahb_write(A_ERROR, 32'h1);
    model.clear_errors(4'h1);
    ahb_expect(A_ERROR, 32'h0, 32'hffff_ffff, "ERROR after its clear");

    // core registers back to back, and table reads in traffic
    ahb_pipeline = 1'b1;
    ids[0] = ahb_submit(1'b0, A_STATUS, '0, 3'd2, 2'd2, 1'b1, 1'b0);
    ids[1] = ahb_submit(1'b0, A_ERROR, '0, 3'd2, 2'd2, 1'b1, 1'b0);
    ids[2] = ahb_submit(1'b0, A_TABLE_INDEX, '0, 3'd2, 2'd2, 1'b1, 1'b0);
    for (int i = 0; i < 3; i++) begin
      ahb_wait(ids[i], data, error, aborted);
      if (error || (i == 0 && data != 32'h1) || (i == 1 && data != 32'h0) || (i == 2 && data != 32'(s)))
        model.fail(cycle, $sformatf("back-to-back core read %0d returned %08h, error %0d", i, data, error));
    end
    ahb_pipeline = 1'b0;
    set_ack_delay(2, 20);
    pool_base = 12'h600;
    pool_size = 64;
    traffic = TRAFFIC_RANDOM;
    fork
      ahb_loop(1'b1, 1'b1);
    join_none
    wait_cycles(1500);
    stop_ahb_loop();

    // debug reads against allocation and bank traffic
    drain(6000);
    record_read_in_stream();
    table_read_in_stream();
    finish_test();
  endtask

  // ===========================================================================
  // +test=random
  // ===========================================================================

  task automatic test_random();
    int seed;
    seed = 12;
    void'($value$plusargs("seed=%d", seed));
    start(2, seed);
    cycle_limit = 40000;
    set_ack_delay(1, 50);
    ack_skip_percent = 20;
    credit_delay_min = 1;
    credit_delay_max = 12;
    disp_mode = READY_RANDOM;
    disp_percent = 70;
    l2_mode = READY_RANDOM;
    l2_percent = 80;
    cmd_gap_percent = 10;
    notify_gap_percent = 10;
    junk_mode = JUNK_MIXED;
    junk_percent = 3;
    write_percent = 55;
    pool_base = 12'h000;
    pool_size = 64;
    traffic = TRAFFIC_RANDOM;
    fork
      ahb_loop(1'b1, 1'b1);
    join_none
    wait_cycles(6000);
    stop_ahb_loop();
    finish_test();
  endtask

  initial begin
    #0.002;
    case (test)
      "workload":     test_workload();
      "virus":        test_virus();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "full":         test_full();
      "epoch":        test_epoch();
      "conflict":     test_conflict();
      "acks":         test_acks();
      "ports":        test_ports();
      "review":       test_review();
      "ahb":          test_ahb();
      "random":       test_random();
      default: begin
        $display("BENCH FAIL: unknown test %s", test);
        $finish;
      end
    endcase
  end

endmodule

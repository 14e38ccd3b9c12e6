// ============================================================================
// rbt.sv
// Render-barrier and surface-state tracker, top level
// ============================================================================

module rbt #(
  parameter int SB_DEPTH = 40
) (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic [1:0]   die_id,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [31:0]  disp_data,

  input  logic         be_wn_valid,
  output logic         be_wn_ready,
  input  logic [31:0]  be_wn_data,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [63:0]  l2_req_data,

  input  logic         l2_ack_valid,
  output logic         l2_ack_ready,
  input  logic [31:0]  l2_ack_data,

  output logic         d2d_req_valid,
  output logic [63:0]  d2d_req_data,
  input  logic         d2d_req_credit,

  input  logic         d2d_ack0_valid,
  output logic         d2d_ack0_ready,
  input  logic [31:0]  d2d_ack0_data,
  input  logic         d2d_ack1_valid,
  output logic         d2d_ack1_ready,
  input  logic [31:0]  d2d_ack1_data,
  input  logic         d2d_ack2_valid,
  output logic         d2d_ack2_ready,
  input  logic [31:0]  d2d_ack2_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n_int;
  logic fabric_rst_n_int;

  rbt_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_raw (core_rst_n),
    .test_mode (test_mode),
    .rst_n_int (core_rst_n_int)
  );

  rbt_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_raw (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_int (fabric_rst_n_int)
  );

  // The flow stitches the scan chains and drives these.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Unit connections
  // --------------------------------------------------------------------------

  logic                sweep_done;
  logic [3:0][9:0]     cur;
  logic [3:0][9:0]     done;
  logic [3:0][9:0]     floor;
  logic                scrub_urgent;

  logic                sb_free;
  logic [5:0]          sb_free_entry;
  logic                alloc_valid;
  logic [5:0]          alloc_entry;
  logic [19:0]         alloc_tag;
  logic                alloc_empty;

  logic                barrier_room;
  logic                barrier_valid;
  logic [5:0]          barrier_entry;
  logic [3:0]          barrier_count;
  logic [7:0][12:0]    barrier_slots;
  logic [3:0]          barrier_slot_valid;

  logic [3:0]          notify_valid;
  logic [3:0][7:0]     notify_bank;
  logic [3:0][3:0]     notify_older;
  logic [7:0]          notify_row;
  logic [1:0]          notify_die;
  logic                notify_kind;
  logic                notify_pop;

  logic [7:0]          scrub_want;
  logic [7:0][7:0]     scrub_row;
  logic [7:0]          scrub_grant;

  logic                lk_valid;
  logic [3:0]          lk_new;
  logic [3:0]          lk_inval;
  logic [3:0][9:0]     lk_epoch;
  logic                fin_valid;
  logic [5:0]          fin_entry;
  logic [3:0]          fin_wait;
  logic [3:0][9:0]     fin_target;

  logic [3:0]          ack_valid;
  logic [3:0][9:0]     ack_epoch;
  logic [3:0]          reset_number;
  logic [3:0]          due;
  logic [3:0]          inval_due;
  logic                alias_stall;

  logic                l2_push;
  logic [63:0]         l2_push_data;
  logic                l2_room;
  logic                d2d_push;
  logic [63:0]         d2d_push_data;
  logic                d2d_room;
  logic                no_credit;

  logic                rel_valid;
  logic [31:0]         rel_data;
  logic                rel_room;
  logic [5:0]          sb_count;
  logic                sb_full;

  logic                dbg_tbl_req;
  logic [10:0]         dbg_tbl_surface;
  logic                dbg_tbl_done;
  logic [63:0]         dbg_tbl_row;
  logic                dbg_rec_req;
  logic [5:0]          dbg_rec_entry;
  logic                dbg_rec_done;
  logic [111:0]        dbg_rec_data;
  logic [5:0]          dbg_sb_entry;
  logic [11:0]         dbg_sb_state;
  logic [19:0]         dbg_sb_tag;
  logic [3:0][9:0]     dbg_sb_target;

  logic                err_count;
  logic                err_window;
  logic                err_die;
  logic                err_credit;
  logic                ev_barrier;
  logic                ev_lookup;
  logic                ev_notify;
  logic                ev_conflict;
  logic [3:0]          ev_scrub_writes;
  logic                ev_scrub_pass;
  logic                ev_release;
  logic                ev_disp_stall;
  logic                ev_l2_req;
  logic                ev_d2d_req;
  logic                ev_alias;
  logic                ev_credit;
  logic [2:0]          ev_ack_accept;
  logic [2:0]          ev_ack_window;
  logic [2:0]          ev_ack_stale;

  // --------------------------------------------------------------------------
  // Table side
  // --------------------------------------------------------------------------

  rbt_cmd_in u_cmd_in (
    .clk   (core_clk),
    .rst_n (core_rst_n_int),
    .*
  );

  rbt_notify u_notify (
    .clk   (core_clk),
    .rst_n (core_rst_n_int),
    .*
  );

  rbt_scrub u_scrub (
    .clk   (core_clk),
    .rst_n (core_rst_n_int),
    .*
  );

  rbt_lookup u_lookup (
    .clk   (core_clk),
    .rst_n (core_rst_n_int),
    .*
  );

  // --------------------------------------------------------------------------
  // Epoch side
  // --------------------------------------------------------------------------

  rbt_ack_in u_ack_in (
    .clk   (core_clk),
    .rst_n (core_rst_n_int),
    .*
  );

  rbt_epoch u_epoch (
    .clk   (core_clk),
    .rst_n (core_rst_n_int),
    .*
  );

  rbt_scoreboard #(
    .SB_DEPTH (SB_DEPTH)
  ) u_scoreboard (
    .clk   (core_clk),
    .rst_n (core_rst_n_int),
    .*
  );

  rbt_msg u_msg (
    .clk   (core_clk),
    .rst_n (core_rst_n_int),
    .*
  );

  rbt_release u_release (
    .clk   (core_clk),
    .rst_n (core_rst_n_int),
    .*
  );

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  logic                core_ready;
  logic                access_start;
  logic [11:2]         access_addr;
  logic                access_write;
  logic [31:0]         access_wdata;
  logic                access_done;
  logic                access_error;
  logic [31:0]         access_rdata;
  logic                reg_req;
  logic [11:2]         reg_addr;
  logic                reg_write;
  logic [31:0]         reg_wdata;
  logic                reg_done;
  logic [31:0]         reg_rdata;

  rbt_ahb u_ahb (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n_int),
    .rst_n_raw (fabric_rst_n),
    .*
  );

  rbt_bridge u_bridge (
    .fabric_rst_n   (fabric_rst_n_int),
    .core_rst_n_raw (core_rst_n),
    .core_rst_n     (core_rst_n_int),
    .*
  );

  rbt_regs u_regs (
    .clk   (core_clk),
    .rst_n (core_rst_n_int),
    .*
  );

endmodule

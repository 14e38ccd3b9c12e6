// ============================================================================
// rbt_cmd_in.sv
// Barrier command port, allocation and record memories
// ============================================================================

module rbt_cmd_in (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sweep_done,

  // Command port
  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic [127:0]        cmd_data,

  // Scoreboard allocation
  input  logic                sb_free,
  input  logic [5:0]          sb_free_entry,
  output logic                alloc_valid,
  output logic [5:0]          alloc_entry,
  output logic [19:0]         alloc_tag,
  output logic                alloc_empty,

  // Barrier handoff to the lookup sequencer
  input  logic                barrier_room,
  output logic                barrier_valid,
  output logic [5:0]          barrier_entry,
  output logic [3:0]          barrier_count,
  output logic [7:0][12:0]    barrier_slots,

  // Record debug read
  input  logic                dbg_rec_req,
  input  logic [5:0]          dbg_rec_entry,
  output logic                dbg_rec_done,
  output logic [111:0]        dbg_rec_data,

  output logic                err_count,
  output logic                ev_barrier
);

  localparam int DEPTH = 2;

  logic                       ready_q;
  logic                       take;
  logic [3:0]                 port_count;
  logic [1:0]                 count_q;
  logic [1:0]                 count_kept;
  logic [1:0]                 count_next;
  logic                       pop;

  logic [DEPTH-1:0]           valid_q;
  logic [DEPTH-1:0][19:0]     tag_q;
  logic [DEPTH-1:0][3:0]      count_field_q;
  logic [DEPTH-1:0][7:0][12:0] slots_q;
  logic [DEPTH-1:0]           write_here;

  logic                       record_ce_q;
  logic                       record_we_q;
  logic [5:0]                 record_addr_q;
  logic [111:0]               record_wd_q;
  logic [111:0]               record_rd;
  logic [111:0]               record;

  logic                       request_q;
  logic                       read_wait_q;
  logic [5:0]                 read_entry_q;
  logic                       read_issue;
  logic [3:0]                 read_age_q;
  logic                       read_force_q;
  logic [1:0]                 read_pipe_q;

  // --------------------------------------------------------------------------
  // Port handshake
  // --------------------------------------------------------------------------

  assign cmd_ready = ready_q & rst_n;
  assign take      = cmd_valid & cmd_ready;

  // A count above 8 is taken as 8
  assign port_count = (cmd_data[23:20] > 4'd8) ? 4'd8 : cmd_data[23:20];

  assign count_kept = count_q - {1'b0, pop};
  assign count_next = count_kept + {1'b0, take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      count_q <= 2'd0;
    end else begin
      ready_q <= sweep_done && (count_next < 2'(DEPTH));
      count_q <= count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Barrier queue, head at entry 0
  // --------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      write_here[k] = take && (count_kept == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q[0] <= (pop ? valid_q[1] : valid_q[0]) || write_here[0];
      valid_q[1] <= (pop ? 1'b0 : valid_q[1]) || write_here[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pop || write_here[0]) begin
      if (!rst_n) begin
        tag_q[0]         <= '0;
        count_field_q[0] <= '0;
        slots_q[0]       <= '0;
      end else if (write_here[0]) begin
        tag_q[0]         <= cmd_data[19:0];
        count_field_q[0] <= port_count;
        slots_q[0]       <= cmd_data[127:24];
      end else begin
        tag_q[0]         <= tag_q[1];
        count_field_q[0] <= count_field_q[1];
        slots_q[0]       <= slots_q[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || write_here[1]) begin
      if (!rst_n) begin
        tag_q[1]         <= '0;
        count_field_q[1] <= '0;
        slots_q[1]       <= '0;
      end else begin
        tag_q[1]         <= cmd_data[19:0];
        count_field_q[1] <= port_count;
        slots_q[1]       <= cmd_data[127:24];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------

  // A barrier without surfaces needs no lookup slot
  assign alloc_empty = (count_field_q[0] == 4'd0);
  assign pop         = valid_q[0] && sb_free && (alloc_empty || barrier_room) && !read_force_q;

  assign alloc_valid   = pop;
  assign alloc_entry   = sb_free_entry;
  assign alloc_tag     = tag_q[0];

  assign barrier_valid = pop && !alloc_empty;
  assign barrier_entry = sb_free_entry;
  assign barrier_count = count_field_q[0];
  assign barrier_slots = slots_q[0];

  // --------------------------------------------------------------------------
  // Record memories
  // --------------------------------------------------------------------------

  assign record[19:0]  = tag_q[0];
  assign record[23:20] = count_field_q[0];

  for (genvar i = 0; i < 8; i++) begin : g_surface
    assign record[24 + 11 * i +: 11] = slots_q[0][i][10:0];
  end

  // A debug read takes the memories in a cycle without allocation. One that
  // has waited 15 cycles holds allocation back for a cycle, so that a
  // barrier in every cycle cannot keep the bus in wait states.
  assign read_issue = read_wait_q && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_ce_q <= 1'b0;
      record_we_q <= 1'b0;
    end else begin
      record_ce_q <= pop || read_issue;
      record_we_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pop || read_issue) begin
      if (!rst_n) begin
        record_addr_q <= '0;
      end else if (pop) begin
        record_addr_q <= sb_free_entry;
      end else begin
        record_addr_q <= read_entry_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pop) begin
      if (!rst_n) begin
        record_wd_q <= '0;
      end else begin
        record_wd_q <= record;
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_record
    rbt_sram_64x28 u_record (
      .clk     (clk),
      .ce_in   (record_ce_q),
      .we_in   (record_we_q),
      .addr_in (record_addr_q),
      .wd_in   (record_wd_q[28 * m +: 28]),
      .rd_out  (record_rd[28 * m +: 28])
    );
  end

  // --------------------------------------------------------------------------
  // Record debug read
  // --------------------------------------------------------------------------

  // A request is taken on its rising edge, so a held request reads once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q    <= 1'b0;
      read_wait_q  <= 1'b0;
      read_age_q   <= '0;
      read_force_q <= 1'b0;
      read_pipe_q  <= '0;
    end else begin
      request_q      <= dbg_rec_req;
      read_age_q     <= (read_wait_q && !read_issue) ? read_age_q + 4'd1 : 4'd0;
      read_force_q   <= read_wait_q && !read_issue && (read_age_q == 4'd14);
      read_pipe_q[0] <= read_issue;
      read_pipe_q[1] <= read_pipe_q[0];
      if (dbg_rec_req && !request_q) begin
        read_wait_q <= 1'b1;
      end else if (read_issue) begin
        read_wait_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (dbg_rec_req && !request_q)) begin
      if (!rst_n) begin
        read_entry_q <= '0;
      end else begin
        read_entry_q <= dbg_rec_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || read_pipe_q[1]) begin
      if (!rst_n) begin
        dbg_rec_data <= '0;
      end else begin
        dbg_rec_data <= record_rd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbg_rec_done <= 1'b0;
    end else begin
      dbg_rec_done <= read_pipe_q[1];
    end
  end

  // --------------------------------------------------------------------------
  // Error and counter events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_count  <= 1'b0;
      ev_barrier <= 1'b0;
    end else begin
      err_count  <= take && (cmd_data[23:20] > 4'd8);
      ev_barrier <= take;
    end
  end

endmodule

module slc_rls #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              snap_start,
  input  logic              snap_abandon,
  input  logic              snap_valid,
  input  logic              snap_late,
  input  logic [1:0]        snap_channel,
  input  logic [1:0]        snap_profile,
  input  logic [7:0]        snap_set,
  input  logic [7:0]        snap_stamp,
  input  logic [3:0]        snap_forget_shift,
  input  logic [7:0][31:0]  snap_window,
  input  logic [31:0]       snap_error,
  input  logic [7:0]        cycle_count,
  input  logic              chirp_start,
  input  logic              swap_pending,

  output logic              rls_tap_valid,
  output logic [1:0]        rls_tap_channel,
  output logic [1:0]        rls_tap_profile,
  output logic              rls_tap_late,
  output logic [2:0]        rls_tap_index,
  output logic [47:0]       rls_tap_data,
  output logic              rls_tap_apply,
  output logic [7:0]        rls_apply_set,
  output logic              rls_apply_now,
  output logic              rls_commit_busy,
  output logic              rls_late_live,
  output logic [1:0]        rls_late_channel,
  output logic [1:0]        rls_late_profile,
  output logic              rls_late_held,

  output logic              update_committed,
  output logic              update_restarted,

  input  logic              bus_slot,
  input  logic              bus_slot_next,
  output logic [3:0]        matrix_enable,
  output logic [3:0]        matrix_write,
  output logic [3:0][7:0]   matrix_address,
  output logic [3:0][47:0]  matrix_wdata,
  input  logic [3:0][47:0]  matrix_rdata,
  output logic              tap_enable,
  output logic              tap_write,
  output logic [7:0]        tap_address,
  output logic [47:0]       tap_wdata,
  input  logic [47:0]       tap_rdata,
  input  logic [4:0]        bus_landing,
  input  logic [7:0]        bus_word,
  input  logic [47:0]       bus_wdata
);

  // Below LANES = 4 an update starts at the replica beat of its set and its
  // error joins later. At LANES = 4 two banks let the matrix commit of one
  // update overlap the next update.
  localparam bit         EARLY_START = (LANES != 4);
  localparam int         BANKS       = (LANES == 4) ? 2 : 1;
  localparam logic [7:0] APPLY_DELAY = 8'(8 * LANES);
  localparam logic [7:0] COMMIT_AT   = 8'd192;

  localparam logic [23:0] RESTART_DIAGONAL = 24'h10_0000;

  // The control gate stays open this many cycles after the last busy one. The longest tail is
  // a front abort in K_SUM: the reciprocal still raises soon 9 cycles later, and pipe_busy
  // takes it and drops it again in cycle 10.
  localparam logic [3:0] CONTROL_HOLD = 4'd10;

  localparam logic [2:0] OP_CROSS  = 3'd0;
  localparam logic [2:0] OP_DIAG   = 3'd1;
  localparam logic [2:0] OP_ALPHA  = 3'd2;
  localparam logic [2:0] OP_GAIN   = 3'd3;
  localparam logic [2:0] OP_TAP    = 3'd4;
  localparam logic [2:0] OP_MATRIX = 3'd5;

  localparam logic [2:0] K_IDLE  = 3'd0;
  localparam logic [2:0] K_SUM   = 3'd2;
  localparam logic [2:0] K_RECIP = 3'd3;
  localparam logic [2:0] K_GAIN  = 3'd4;
  localparam logic [2:0] K_TAP   = 3'd5;

  typedef struct packed {
    logic [2:0] kind;
    logic       conj;
    logic       first;
    logic       last;
    logic [2:0] row;
    logic [2:0] col;
    logic       bank;
    logic [1:0] chan;
    logic       ahead;
  } op_t;

  function automatic logic [5:0] entry_of(input logic [2:0] row, input logic [2:0] col);
    logic [5:0] base;
    case (row)
      3'd0:    base = 6'd0;
      3'd1:    base = 6'd7;
      3'd2:    base = 6'd13;
      3'd3:    base = 6'd18;
      3'd4:    base = 6'd22;
      3'd5:    base = 6'd25;
      3'd6:    base = 6'd27;
      default: base = 6'd28;
    endcase
    return base + {3'd0, col};
  endfunction

  // Slot of entry (row, col), row < col, in the buffer that keeps it from its read in row
  // u_row = row until its conjugate use in row col. Slots go first fit in the order of the
  // reads, and a row frees its slots before it fills new ones, so 16 slots suffice.
  function automatic logic [3:0] slot_of(input logic [2:0] row, input logic [2:0] col);
    case ({row, col})
      6'o01, 6'o12, 6'o23, 6'o34, 6'o45, 6'o56, 6'o67: return 4'd0;
      6'o02, 6'o24, 6'o46:                             return 4'd1;
      6'o03, 6'o35, 6'o57:                             return 4'd2;
      6'o04, 6'o47:                                    return 4'd3;
      6'o05:                                           return 4'd4;
      6'o06:                                           return 4'd5;
      6'o07:                                           return 4'd6;
      6'o13, 6'o36:                                    return 4'd7;
      6'o14:                                           return 4'd8;
      6'o15:                                           return 4'd9;
      6'o16:                                           return 4'd10;
      6'o17:                                           return 4'd11;
      6'o25:                                           return 4'd12;
      6'o26:                                           return 4'd13;
      6'o27:                                           return 4'd14;
      default:                                         return 4'd15;
    endcase
  endfunction

  // place of a stored entry in the read order of the u step: row by row, diagonal last
  function automatic logic [5:0] read_order(input logic [5:0] entry);
    logic [5:0] order;
    case (entry)
      6'd0:    order = 6'd7;
      6'd8:    order = 6'd14;
      6'd15:   order = 6'd20;
      6'd21:   order = 6'd25;
      6'd26:   order = 6'd29;
      6'd30:   order = 6'd32;
      6'd33:   order = 6'd34;
      6'd35:   order = 6'd35;
      default: order = entry - 6'd1;
    endcase
    return order;
  endfunction

  function automatic logic [23:0] sat24(input logic [36:0] value);
    if (value[36:23] == {14{value[36]}}) begin
      return value[23:0];
    end else if (value[36]) begin
      return 24'h800000;
    end else begin
      return 24'h7FFFFF;
    end
  endfunction

  function automatic logic [23:0] extend16(input logic [15:0] value);
    return {{8{value[15]}}, value};
  endfunction

  function automatic logic uses_odd(input logic [2:0] kind, input logic [2:0] row);
    return (kind == OP_CROSS) || (kind == OP_ALPHA) || (kind == OP_TAP) ||
           (kind == OP_MATRIX) || (kind == OP_DIAG && row != 3'd0);
  endfunction

  // snapshot banks
  logic [BANKS-1:0][7:0][31:0] window_bank;
  logic [BANKS-1:0][31:0]      error_bank;
  logic [BANKS-1:0][1:0]       channel_bank;
  logic [BANKS-1:0][1:0]       profile_bank;
  logic [BANKS-1:0][7:0]       set_bank;
  logic [BANKS-1:0][7:0]       due_bank;
  logic [BANKS-1:0][3:0]       shift_bank;
  logic [BANKS-1:0][7:0][47:0] u_bank;
  logic [BANKS-1:0][7:0][47:0] k_bank;
  logic [7:0][47:0] w_taps;

  logic [BANKS-1:0] live;
  logic [BANKS-1:0] joined;
  logic [BANKS-1:0] restart_bank;
  logic [BANKS-1:0] late_bank;
  logic [BANKS-1:0] held;
  logic [BANKS-1:0] overdue;
  logic [BANKS-1:0] u_done;
  logic [BANKS-1:0] k_done;
  logic             alloc_ptr;
  logic             u_ptr;
  logic             k_ptr;

  logic             accept;
  logic             live_at_alloc;
  logic [BANKS-1:0] due_point;
  logic [BANKS-1:0] due;
  logic             strict_due;
  logic             due_late;
  logic             due_any;
  logic             due_taps;
  logic             due_bank_index;
  logic             due_restart;
  logic [1:0]       due_channel;
  logic [1:0]       due_profile;
  logic [7:0]       due_set;
  logic [3:0]       due_shift;
  logic             commit;
  logic             commit_blocked;
  logic             bad_due;
  logic             front_abort;
  logic             load_hold;
  logic             abandoned;
  logic             tap_done;
  logic             joined_k;

  // sequencer state
  logic       u_run;
  logic       la_busy;
  logic [3:1] la_stage;
  logic [47:0] la_data;
  logic       u_mem_ok;
  logic       u_reads;
  logic       u_next_reads;
  logic       u_read;
  logic       u_read_ahead;
  logic [5:0] u_read_count;
  logic [2:0] read_step;
  logic [2:0] read_col;
  logic       u_tail;
  logic [2:0] u_wait;
  logic [2:0] u_row;
  logic [2:0] u_step;
  logic [2:0] u_col;
  logic       alpha_full;
  logic [2:0] k_state;
  logic [2:0] k_index;
  logic       pf_run;
  logic [3:0] pf_count;
  logic       pf_done;
  logic [3:1] pf_valid;
  logic [3:1][2:0] pf_index;
  logic       w_pre;
  logic       c_active;
  logic       c_wait;
  logic       c_start;
  logic       c_wait_bank;
  logic [1:0] c_wait_channel;
  logic [1:0] c_wait_profile;
  logic [3:0] c_wait_shift;
  logic       c_wait_restart;
  logic       c_restart;
  logic       c_issuing;
  logic       c_last_issue;
  logic       c_hold;
  logic       c_final;
  logic       c_hold_last;
  logic [2:0] c_row;
  logic [2:0] c_col;
  logic [5:0] c_entry;
  logic       c_bank;
  logic [1:0] c_channel;
  logic [1:0] c_profile;
  logic [3:0] c_shift;
  logic       tc_run;
  logic       tc_open;
  logic [2:0] tc_index;
  logic [1:0] tc_profile;
  logic       tc_late;
  logic [7:0] tc_set;
  logic       c_yield;
  logic       c_drained;
  logic       c_phase_ok;
  logic [5:0] c_stored;
  logic [5:0] u_entry;
  logic       u_follow;
  logic       u_behind;
  logic       u_forward;
  logic       tap_yield;
  logic       forward_next;
  logic       forward_take;

  // selections by bank pointer
  logic       live_u;
  logic       done_u;
  logic [1:0] channel_u;
  logic [1:0] profile_u;
  logic       live_k;
  logic [1:0] channel_k;
  logic [1:0] profile_k;

  // issue
  logic start_u;
  logic start_k;
  logic row_free;
  logic u_issue;
  logic u_issue_alpha;
  logic k_issue;
  logic c_issue;
  logic pf_start;
  logic pf_issue;
  logic tc_write;
  logic issue;
  op_t  issue_op;
  op_t  u_op;
  op_t  k_op;
  op_t  c_op;

  // operation pipeline
  logic [9:1] stage_valid;
  op_t [9:1]  stage_op;
  logic [8:1] alive;
  logic       pipe_busy;
  logic       pipe_clk;

  logic en_operand_even;
  logic en_operand_odd;
  logic en_p1;
  logic en_partial_even;
  logic en_partial_odd;
  logic en_p2;
  logic en_product_even;
  logic en_product_odd;
  logic en_bias;
  logic en_lane;
  logic en_accu;
  logic en_alpha;
  logic en_u_write;
  logic en_tap_write;
  logic en_alpha_write;
  logic en_n1;
  logic en_n2;
  logic en_k_write;
  logic en_c_write;
  logic mac_feedback;
  logic mac_alpha_first;
  logic mac_negate_0;
  logic mac_negate_1;
  logic mac_zero_1;
  logic mac_negate_3;
  logic mac_zero_3;
  logic w_clock_on;
  logic g_clock_on;

  // datapath registers
  logic [47:0] p1;
  logic [47:0] p2;
  logic [31:0] alpha_reg;
  logic [31:0] alpha_shifted;
  logic        alpha_round;
  logic [31:0] g_reg;
  logic [23:0] v_i;
  logic [23:0] v_q;
  logic [23:0] sh_i;
  logic [23:0] sh_q;
  logic        rb_i;
  logic        rb_q;
  logic [24:0] n2_i;
  logic [24:0] n2_q;
  logic [47:0] mwdata;
  logic [47:0] tap_data;

  logic [23:0] recip_q;
  logic        recip_soon;

  // memory port registers
  logic [3:0]  mem_enable_q;
  logic [3:0]  mem_write_q;
  logic [3:0]  mem_c_q;
  logic [7:0]  u_address_q;
  logic [7:0]  c_address_q;
  logic        tap_enable_q;
  logic        tap_write_q;
  logic [7:0]  tap_address_q;

  // bank pointer selections
  always_comb begin
    live_at_alloc = 1'b0;
    live_u        = 1'b0;
    done_u        = 1'b0;
    channel_u     = 2'd0;
    profile_u     = 2'd0;
    live_k        = 1'b0;
    joined_k      = 1'b0;
    channel_k     = 2'd0;
    profile_k     = 2'd0;
    for (int b = 0; b < BANKS; b++) begin
      if (alloc_ptr == 1'(b)) begin
        live_at_alloc = live[b];
      end
      if (u_ptr == 1'(b)) begin
        live_u    = live[b];
        done_u    = u_done[b];
        channel_u = channel_bank[b];
        profile_u = profile_bank[b];
      end
      if (k_ptr == 1'(b)) begin
        live_k    = live[b];
        joined_k  = joined[b];
        channel_k = channel_bank[b];
        profile_k = profile_bank[b];
      end
    end
  end

  // Commit point. An update that a chirp start overtook is late: it commits as soon as its
  // taps are ready and the swap has landed, so that the profile load never sees half of it.
  // At LANES = 4 a late update that is still live at the next chirp start is held. It then
  // commits in that chirp's swap window, and the load waits for it.
  always_comb begin
    strict_due     = 1'b0;
    due_late       = 1'b0;
    due_taps       = 1'b0;
    due_bank_index = 1'b0;
    due_channel    = 2'd0;
    due_profile    = 2'd0;
    due_set        = 8'd0;
    due_shift      = 4'd0;
    due_restart    = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      due_point[b] = live[b] && joined[b] && (cycle_count == due_bank[b]);
      due[b]       = (due_point[b] || overdue[b] || (live[b] && joined[b] && late_bank[b])) &&
                     (EARLY_START || !swap_pending || held[b]);
      strict_due   = strict_due || (due_point[b] && !late_bank[b]);
      if (due[b] && (k_done[b] || !due_taps)) begin
        due_late       = late_bank[b];
        due_taps       = k_done[b];
        due_bank_index = 1'(b);
        due_channel    = channel_bank[b];
        due_profile    = profile_bank[b];
        due_set        = set_bank[b];
        due_shift      = shift_bank[b];
        due_restart    = restart_bank[b];
      end
    end
  end

  // below LANES = 4 the matrix commit is queued when the taps are ready, not at the commit
  assign due_any        = |due;
  assign commit_blocked = (c_wait && !EARLY_START) || tc_run;
  assign commit         = due_any && due_taps && !commit_blocked && !chirp_start &&
                          !(EARLY_START && swap_pending);
  assign bad_due        = strict_due && !(due_taps && !commit_blocked) && !chirp_start;
  assign front_abort    = bad_due || (EARLY_START && snap_abandon);
  assign accept         = (EARLY_START ? snap_start : snap_valid) && !live_at_alloc;
  assign tap_done       = en_tap_write && stage_op[7].last && !front_abort;

  // control clock
  // While no flag below is set and the hold has run out, every control register holds.
  // chirp_start loads nothing then, since it acts only on a live bank or a running prefetch.
  // snap_abandon with no live bank loads only in its own cycle, so it opens the gate alone.
  logic       control_busy;
  logic [3:0] control_count;
  logic       control_awake;
  logic       control_on;
  logic       control_clk;

  assign control_busy = snap_start || snap_valid || (|live) || u_run || u_tail || (k_state != K_IDLE) ||
                        pf_run || c_wait || c_active || tc_run;
  assign control_on   = control_awake || snap_start || snap_valid || snap_abandon;

  slc_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_on),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // hold after the last busy cycle; control_awake is high while the count is not 0
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_count <= 4'd0;
      control_awake <= 1'b0;
    end else if (control_busy) begin
      control_count <= CONTROL_HOLD;
      control_awake <= 1'b1;
    end else begin
      control_count <= control_count - 4'(control_awake);
      control_awake <= (control_count > 4'd1);
    end
  end

  // bank lifetime
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      live             <= '0;
      joined           <= '0;
      abandoned        <= 1'b0;
      u_done           <= '0;
      k_done           <= '0;
      late_bank        <= '0;
      held             <= '0;
      overdue          <= '0;
      update_restarted <= 1'b0;
      update_committed <= 1'b0;
    end else begin
      update_committed <= commit;
      update_restarted <= commit && due_restart;
      if (front_abort) begin
        live <= '0;
      end
      if (accept) begin
        abandoned <= 1'b0;
      end else if (EARLY_START && snap_abandon) begin
        abandoned <= 1'b1;
      end
      for (int b = 0; b < BANKS; b++) begin
        overdue[b] <= due[b] && !(commit && due_bank_index == 1'(b)) && !front_abort;
        if (accept && alloc_ptr == 1'(b)) begin
          held[b] <= 1'b0;
        end else if (chirp_start && live[b] && late_bank[b]) begin
          held[b] <= 1'b1;
        end
        if (accept && alloc_ptr == 1'(b)) begin
          late_bank[b] <= !EARLY_START && (snap_late || chirp_start);
        end else if (EARLY_START && snap_valid && live[b]) begin
          late_bank[b] <= late_bank[b] || snap_late || chirp_start;
        end else if (chirp_start && live[b]) begin
          late_bank[b] <= 1'b1;
        end
        if (EARLY_START && snap_valid && live[b]) begin
          joined[b] <= 1'b1;
        end
        if (commit && due_bank_index == 1'(b)) begin
          live[b] <= 1'b0;
        end
        if (u_issue_alpha && u_ptr == 1'(b)) begin
          u_done[b] <= 1'b1;
        end
        if (tap_done && stage_op[7].bank == 1'(b)) begin
          k_done[b] <= 1'b1;
        end
        if (accept && alloc_ptr == 1'(b)) begin
          live[b]   <= 1'b1;
          joined[b] <= !EARLY_START;
          u_done[b] <= 1'b0;
          k_done[b] <= 1'b0;
        end
      end
    end
  end

  // bank pointers; U and K take the banks in the order of allocation
  if (BANKS > 1) begin : g_pointers
    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        alloc_ptr <= 1'b0;
        u_ptr     <= 1'b0;
        k_ptr     <= 1'b0;
      end else begin
        if (accept) begin
          alloc_ptr <= !alloc_ptr;
        end
        if (front_abort) begin
          u_ptr <= alloc_ptr;
          k_ptr <= alloc_ptr;
        end else begin
          if (u_issue_alpha) begin
            u_ptr <= !u_ptr;
          end
          if (k_issue && k_state == K_TAP && k_index == 3'd7) begin
            k_ptr <= !k_ptr;
          end
        end
      end
    end
  end else begin : g_single
    assign alloc_ptr = 1'b0;
    assign u_ptr     = 1'b0;
    assign k_ptr     = 1'b0;
  end

  // snapshot capture; the gates take snap_start and snap_valid, which leave registers in slc_fir
  logic snap_clk;

  slc_clock_gate u_snap_gate (
    .clk        (clk),
    .enable     (snap_valid),
    .test_enable(scan_en),
    .gated_clk  (snap_clk)
  );

  if (EARLY_START) begin : g_split_capture
    logic start_clk;

    slc_clock_gate u_start_gate (
      .clk        (clk),
      .enable     (snap_start),
      .test_enable(scan_en),
      .gated_clk  (start_clk)
    );

    always_ff @(posedge start_clk) begin
      for (int b = 0; b < BANKS; b++) begin
        if (accept && alloc_ptr == 1'(b)) begin
          window_bank[b]  <= snap_window;
          channel_bank[b] <= snap_channel;
          profile_bank[b] <= snap_profile;
          set_bank[b]     <= snap_set;
          shift_bank[b]   <= snap_forget_shift;
        end
      end
    end

    always_ff @(posedge snap_clk) begin
      for (int b = 0; b < BANKS; b++) begin
        if (snap_valid && live[b]) begin
          error_bank[b] <= snap_error;
          due_bank[b]   <= snap_stamp + COMMIT_AT;
        end
      end
    end
  end else begin : g_whole_capture
    always_ff @(posedge snap_clk) begin
      for (int b = 0; b < BANKS; b++) begin
        if (accept && alloc_ptr == 1'(b)) begin
          window_bank[b]  <= snap_window;
          error_bank[b]   <= snap_error;
          channel_bank[b] <= snap_channel;
          profile_bank[b] <= snap_profile;
          set_bank[b]     <= snap_set;
          due_bank[b]     <= snap_stamp + COMMIT_AT;
          shift_bank[b]   <= snap_forget_shift;
        end
      end
    end
  end

  // u = P x, row by row. A row takes the entries left of the diagonal first, from the pair
  // buffer, then reads those right of it and the diagonal, which comes last so that it can
  // carry the alpha term of the row before. Every stored entry is read once.
  assign u_col    = (u_step == 3'd7) ? u_row : (u_step < u_row) ? u_step : u_step + 3'd1;
  assign row_free = (u_step != 3'd0) ||
                    !((c_issuing && c_bank == u_ptr && c_row <= u_row) || (c_wait && c_wait_bank == u_ptr));
  assign start_u  = !u_run && !u_tail && !front_abort &&
                    ((live_u && !done_u) || (accept && alloc_ptr == u_ptr));
  assign u_mem_ok = !bus_slot_next && !u_behind &&
                    !(c_active && c_channel == channel_u && !(c_yield && c_drained) && !u_follow);

  // On its own matrix u reads an entry only once the matrix commit has written it, and only in
  // a cycle that the commit leaves free. It reads nothing while an older update of that matrix
  // has still to commit or waits in the queue, which an early chirp start can bring about.
  assign u_entry = entry_of(u_row, read_col);

  if (EARLY_START) begin : g_single_matrix
    assign u_follow = 1'b0;
    assign u_behind = 1'b0;
    assign c_stored = 6'd0;
  end else begin : g_follow
    assign u_follow = c_profile == profile_u && u_entry < c_stored && !c_issue && !en_c_write && !c_hold;

    always_comb begin
      u_behind = c_wait && c_wait_channel == channel_u && c_wait_profile == profile_u;
      for (int b = 0; b < BANKS; b++) begin
        if (u_ptr != 1'(b) && live[b] && u_done[b] && channel_bank[b] == channel_u &&
            profile_bank[b] == profile_u) begin
          u_behind = 1'b1;
        end
      end
    end

    // entries that the running matrix commit has passed
    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        c_stored <= 6'd0;
      end else if (c_start) begin
        c_stored <= 6'd0;
      end else if ((en_c_write && !bus_slot_next) || c_hold) begin
        c_stored <= c_stored + 6'd1;
      end
    end
  end

  assign u_reads      = (u_step >= u_row);
  assign u_next_reads = (u_step != 3'd7) && (u_step + 3'd1 >= u_row);

  assign u_issue = u_run && row_free && !k_issue && !c_issue && !front_abort &&
                   (la_busy || u_mem_ok || !u_reads || u_forward);

  // one entry of read-ahead: u keeps reading while the multiplier serves others, and spends
  // the entry in a cycle where its memory is blocked by the bus slot
  assign u_read_ahead = u_run && u_mem_ok && !front_abort && !forward_next &&
                        ((la_busy || !u_reads) ? (u_issue && u_next_reads) : !u_issue);
  assign u_read       = u_read_ahead || (u_issue && !la_busy && u_reads && !u_forward);
  assign read_step    = (la_busy || !u_reads) ? u_step + 3'd1 : u_step;
  assign read_col     = (read_step == 3'd7) ? u_row : read_step + 3'd1;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      la_busy  <= 1'b0;
      la_stage <= '0;
    end else begin
      la_stage <= {la_stage[2:1], u_read_ahead};
      if (front_abort || start_u) begin
        la_busy <= 1'b0;
      end else if (u_read_ahead) begin
        la_busy <= 1'b1;
      end else if (u_issue) begin
        la_busy <= 1'b0;
      end
    end
  end

  // reads issued by the u step, in read order
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      u_read_count <= 6'd0;
    end else if (start_u) begin
      u_read_count <= 6'd0;
    end else if (u_read || forward_take) begin
      u_read_count <= u_read_count + 6'd1;
    end
  end

  logic la_clk;

  slc_clock_gate u_la_gate (
    .clk        (clk),
    .enable     (la_stage[3]),
    .test_enable(scan_en),
    .gated_clk  (la_clk)
  );

  always_ff @(posedge la_clk) begin
    if (la_stage[3]) begin
      la_data <= matrix_rdata[channel_u];
    end
  end

  assign u_issue_alpha = u_tail && (u_wait == 3'd0) && !alpha_full && !k_issue && !c_issue &&
                         !front_abort;

  always_comb begin
    u_op       = '0;
    u_op.bank  = u_ptr;
    u_op.chan  = channel_u;
    if (u_tail) begin
      u_op.kind = OP_ALPHA;
      u_op.last = 1'b1;
    end else begin
      u_op.kind  = (u_step == 3'd7) ? OP_DIAG : OP_CROSS;
      u_op.conj  = (u_col < u_row);
      u_op.first = (u_step == 3'd0);
      u_op.last  = (u_step == 3'd7);
      u_op.row   = u_row;
      u_op.col   = u_col;
      u_op.ahead = la_busy;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      u_run  <= 1'b0;
      u_tail <= 1'b0;
      u_wait <= 3'd0;
      u_row  <= 3'd0;
      u_step <= 3'd0;
    end else if (front_abort) begin
      u_run  <= 1'b0;
      u_tail <= 1'b0;
    end else if (start_u) begin
      u_run  <= 1'b1;
      u_row  <= 3'd0;
      u_step <= 3'd0;
    end else if (u_issue) begin
      u_step <= u_step + 3'd1;
      if (u_step == 3'd7) begin
        u_row <= u_row + 3'd1;
        if (u_row == 3'd7) begin
          u_run  <= 1'b0;
          u_tail <= 1'b1;
          u_wait <= 3'd4;
        end
      end
    end else if (u_issue_alpha) begin
      u_tail <= 1'b0;
    end else if (u_tail && u_wait != 3'd0) begin
      u_wait <= u_wait - 3'd1;
    end
  end

  // alpha, g and the reciprocal, then k and the taps
  assign start_k = (k_state == K_IDLE) && (alpha_full || en_alpha_write) && live_k && !front_abort &&
                   !(c_issuing && c_bank == k_ptr) && !(c_wait && c_wait_bank == k_ptr);
  assign k_issue = ((k_state == K_GAIN) || (k_state == K_TAP && pf_done && joined_k && !tap_yield)) &&
                   !front_abort;

  // At LANES = 4 the tap operations of a late update that is not held take only the cycles in
  // which the matrix commit cannot issue. Its taps have no commit point, while the commit in
  // front of its own matrix commit would otherwise lose two cycles for each of them.
  if (EARLY_START) begin : g_tap_first
    assign tap_yield = 1'b0;
  end else begin : g_tap_yield
    logic late_k;
    logic held_k;

    always_comb begin
      late_k = 1'b0;
      held_k = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (k_ptr == 1'(b)) begin
          late_k = late_bank[b];
          held_k = held[b];
        end
      end
    end

    assign tap_yield = late_k && !held_k && c_issuing && !bus_slot_next && !c_last_issue && !en_c_write &&
                       !c_hold && !c_yield && c_phase_ok;
  end

  always_comb begin
    k_op      = '0;
    k_op.kind = (k_state == K_TAP) ? OP_TAP : OP_GAIN;
    k_op.last = (k_index == 3'd7);
    k_op.row  = k_index;
    k_op.bank = k_ptr;
    k_op.chan = channel_k;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      k_state    <= K_IDLE;
      k_index    <= 3'd0;
      alpha_full <= 1'b0;
      g_clock_on <= 1'b0;
    end else begin
      g_clock_on <= start_k;
      if (front_abort) begin
        k_state    <= K_IDLE;
        alpha_full <= 1'b0;
      end else begin
        if (start_k) begin
          alpha_full <= 1'b0;
        end else if (en_alpha_write) begin
          alpha_full <= 1'b1;
        end
        case (k_state)
          K_IDLE: begin
            if (start_k) begin
              k_state <= K_SUM;
            end
          end
          K_SUM: begin
            k_state <= K_RECIP;
          end
          K_RECIP: begin
            if (recip_soon) begin
              k_state <= K_GAIN;
              k_index <= 3'd0;
            end
          end
          K_GAIN: begin
            k_index <= k_index + 3'd1;
            if (k_index == 3'd7) begin
              k_state <= K_TAP;
            end
          end
          default: begin
            if (k_issue) begin
              k_index <= k_index + 3'd1;
              if (k_index == 3'd7) begin
                k_state <= K_IDLE;
              end
            end
          end
        endcase
      end
    end
  end

  logic g_clk;

  slc_clock_gate u_g_gate (
    .clk        (clk),
    .enable     (g_clock_on),
    .test_enable(scan_en),
    .gated_clk  (g_clk)
  );

  // alpha stays below 2^31 + 1, so g fits 32 bits
  always_ff @(posedge g_clk) begin
    if (k_state == K_SUM) begin
      g_reg <= 32'h0100_0000 + alpha_reg + alpha_shifted + {31'd0, alpha_round};
    end
  end

  slc_recip u_recip (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (k_state == K_SUM),
    .divisor ({2'b00, g_reg}),
    .quotient(recip_q),
    .soon    (recip_soon)
  );

  // tap prefetch into the w' register, once the last commit has read it out; the profile
  // load owns the tap memory until the swap
  assign pf_start = !pf_run && !w_pre && !tc_open && (k_state != K_IDLE) && !front_abort;
  assign pf_issue = pf_run && (pf_count != 4'd8) && !bus_slot_next && !front_abort && !chirp_start &&
                    !(swap_pending && !load_hold);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_run     <= 1'b0;
      pf_count   <= 4'd0;
      pf_done    <= 1'b0;
      pf_valid   <= '0;
      w_pre      <= 1'b0;
      w_clock_on <= 1'b0;
      pf_index   <= '0;
    end else begin
      w_clock_on  <= pf_valid[2] || (alive[6] && stage_op[6].kind == OP_TAP);
      pf_valid    <= {pf_valid[2:1], pf_issue};
      pf_index[1] <= pf_count[2:0];
      pf_index[2] <= pf_index[1];
      pf_index[3] <= pf_index[2];
      if (front_abort) begin
        pf_run  <= 1'b0;
        pf_done <= 1'b0;
        w_pre   <= 1'b0;
      end else if (pf_start) begin
        pf_run   <= 1'b1;
        pf_count <= 4'd0;
        pf_done  <= 1'b0;
        w_pre    <= 1'b1;
      end else begin
        if (pf_issue) begin
          pf_count <= pf_count + 4'd1;
        end
        if (pf_valid[3] && pf_index[3] == 3'd7) begin
          pf_run  <= 1'b0;
          pf_done <= 1'b1;
        end
        if (commit) begin
          w_pre   <= 1'b0;
          pf_done <= 1'b0;
        end
      end
    end
  end

  // matrix commit, row by row in memory order, at most every other cycle; a commit waits in
  // c_wait while the one before still runs, which keeps its bank held
  logic       c_queue;
  logic [1:0] channel7;
  logic [1:0] profile7;
  logic [3:0] shift7;
  logic       restart7;

  always_comb begin
    channel7 = 2'd0;
    profile7 = 2'd0;
    for (int b = 0; b < BANKS; b++) begin
      if (stage_op[7].bank == 1'(b)) begin
        channel7 = channel_bank[b];
        profile7 = profile_bank[b];
      end
    end
  end

  // Below LANES = 4 the matrix commit starts when the taps are ready. It then ends
  // before the replica beat of the next snapshot set, when the next u starts.
  assign c_queue = EARLY_START ? tap_done : commit;
  assign c_start = c_wait && !c_active;

  assign c_issue = c_issuing && !bus_slot_next && !c_last_issue && !en_c_write && !c_hold &&
                   !k_issue && !c_yield && c_phase_ok;

  // At LANES = 4 a matrix commit issues only in cycles of the parity of its first issue, so its
  // reads fall on one parity and its writes, nine cycles later, on the other. An issue that a
  // bus slot or a gain operation blocks waits for the next cycle of that parity. Moved by one
  // cycle instead, the later issues would meet the writes before them and lose a cycle each.
  if (EARLY_START) begin : g_any_phase
    assign c_phase_ok = 1'b1;
  end else begin : g_one_phase
    logic c_parity;

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        c_parity <= 1'b0;
      end else if (c_start) begin
        c_parity <= !cycle_count[0];
      end
    end

    assign c_phase_ok = cycle_count[0] == c_parity;
  end

  // At LANES = 4 a matrix commit pauses while the other bank reads another profile of the same
  // memory for u, and u waits only until the operations in flight have written back. After an
  // early chirp start the next update of a late channel comes soon after the late commit, and
  // would otherwise wait for the whole matrix commit. On the same profile u needs the new P.
  assign c_yield = !EARLY_START && u_run && (u_ptr != c_bank) && (channel_u == c_channel) &&
                   (profile_u != c_profile);

  always_comb begin
    c_drained = !c_hold;
    for (int s = 1; s <= 9; s++) begin
      c_drained = c_drained && !(stage_valid[s] && stage_op[s].kind == OP_MATRIX);
    end
  end

  always_comb begin
    c_op       = '0;
    c_op.kind  = OP_MATRIX;
    c_op.last  = (c_row == 3'd7);
    c_op.row   = c_row;
    c_op.col   = c_col;
    c_op.bank  = c_bank;
    c_op.chan  = c_channel;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_active     <= 1'b0;
      c_issuing    <= 1'b0;
      c_last_issue <= 1'b0;
      c_hold       <= 1'b0;
      c_final      <= 1'b0;
      c_row        <= 3'd0;
      c_col        <= 3'd0;
      c_entry      <= 6'd0;
      c_bank       <= 1'b0;
      c_channel    <= 2'd0;
      c_profile    <= 2'd0;
      c_shift      <= 4'd0;
      c_wait         <= 1'b0;
      c_wait_bank    <= 1'b0;
      c_wait_channel <= 2'd0;
      c_wait_profile <= 2'd0;
      c_wait_shift   <= 4'd0;
      c_wait_restart <= 1'b0;
      c_restart      <= 1'b0;
    end else begin
      c_last_issue <= c_issue;
      if (c_queue) begin
        c_wait         <= 1'b1;
        c_wait_bank    <= EARLY_START ? stage_op[7].bank : due_bank_index;
        c_wait_channel <= EARLY_START ? channel7 : due_channel;
        c_wait_profile <= EARLY_START ? profile7 : due_profile;
        c_wait_shift   <= EARLY_START ? shift7 : due_shift;
        c_wait_restart <= EARLY_START ? restart7 : due_restart;
      end else if (c_start) begin
        c_wait <= 1'b0;
      end
      c_hold       <= en_c_write && bus_slot_next;
      c_final      <= (en_c_write && !bus_slot_next && stage_op[9].last) || (c_hold && c_hold_last);
      if (c_final) begin
        c_active <= 1'b0;
      end
      if (c_start) begin
        c_active  <= 1'b1;
        c_issuing <= 1'b1;
        c_row     <= 3'd0;
        c_col     <= 3'd0;
        c_entry   <= 6'd0;
        c_bank    <= c_wait_bank;
        c_channel <= c_wait_channel;
        c_profile <= c_wait_profile;
        c_shift   <= c_wait_shift;
        c_restart <= c_wait_restart;
      end else if (c_issue) begin
        c_entry <= c_entry + 6'd1;
        if (c_col == 3'd7) begin
          c_row <= c_row + 3'd1;
          c_col <= c_row + 3'd1;
          if (c_row == 3'd7) begin
            c_issuing <= 1'b0;
          end
        end else begin
          c_col <= c_col + 3'd1;
        end
      end
    end
  end

  // Stays on clk: stage_op has no reset, so after a reset c_hold_last takes its last flag
  // at the first edge. Behind the control gate it would keep 0 until the engine woke.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_hold_last <= 1'b0;
    end else begin
      c_hold_last <= stage_op[9].last;
    end
  end

  // tap commit
  assign tc_write = tc_open && !bus_slot_next;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      tc_open         <= 1'b0;
      tc_index        <= 3'd0;
      tc_profile      <= 2'd0;
      tc_late         <= 1'b0;
      tc_set          <= 8'd0;
      rls_tap_channel <= 2'd0;
      rls_tap_valid   <= 1'b0;
      rls_tap_index   <= 3'd0;
      rls_tap_apply   <= 1'b0;
      rls_apply_set   <= 8'd0;
      rls_apply_now   <= 1'b0;
    end else begin
      rls_tap_valid <= tc_write;
      rls_tap_apply <= tc_run && !tc_open;
      if (commit) begin
        tc_open         <= 1'b1;
        tc_index        <= 3'd0;
        tc_profile      <= due_profile;
        tc_late         <= due_late;
        tc_set          <= due_set;
        rls_tap_channel <= due_channel;
      end else if (tc_write) begin
        rls_tap_index <= tc_index;
        tc_index      <= tc_index + 3'd1;
        if (tc_index == 3'd7) begin
          tc_open <= 1'b0;
        end
      end else if (tc_run && !tc_open) begin
        rls_apply_set <= tc_late ? (EARLY_START ? 8'd0 : APPLY_DELAY) : tc_set + APPLY_DELAY;
        rls_apply_now <= EARLY_START && tc_late;
      end
    end
  end

  // the profile load also waits for a held late update
  assign load_hold       = !EARLY_START && rls_late_held;
  assign rls_commit_busy = tc_run || load_hold;
  assign rls_tap_profile = tc_profile;
  assign rls_tap_late    = tc_late;
  assign rls_late_held   = |(live & held);

  // a late update from the chirp start until its taps reach the handoff, for its check there
  assign rls_late_live    = EARLY_START && ((live[0] && late_bank[0] && !snap_abandon) ||
                                            (tc_run && tc_late) || (rls_tap_apply && rls_apply_now));
  assign rls_late_channel = channel_bank[0];
  assign rls_late_profile = profile_bank[0];

  logic tap_out_clk;

  slc_clock_gate u_tap_out_gate (
    .clk        (clk),
    .enable     (tc_open),
    .test_enable(scan_en),
    .gated_clk  (tap_out_clk)
  );

  always_ff @(posedge tap_out_clk) begin
    if (tc_write) begin
      tap_data <= w_taps[tc_index];
    end
  end

  assign rls_tap_data = tap_data;
  assign tap_wdata    = tap_data;

  // Bus writes that land after the update has read the word. The update works on the value
  // it read, and its commit leaves the word as the bus wrote it, so the result is that of the
  // update followed by the write. A write that lands before the read is simply read.
  logic [1:0]           pf_profile;
  logic [1:0]           pf_channel;
  logic [BANKS-1:0]     matrix_landed;
  logic                 commit_landed;
  logic [BANKS-1:0][35:0] skip_bank;
  logic [35:0]          skip_commit;
  logic [35:0]          word_select;
  logic                 tap_landed;
  logic [7:0]           skip_taps;
  logic                 c_write_skip;
  logic                 tc_write_skip;
  logic [5:0]           c_write_entry;
  logic [3:0]           matrix_landing;

  assign matrix_landing = bus_landing[3:0];

  always_comb begin
    word_select = '0;
    if (bus_word[5:0] < 6'd36) begin
      word_select[bus_word[5:0]] = 1'b1;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      matrix_landed[b] = (live[b] || (c_wait && c_wait_bank == 1'(b))) &&
                         matrix_landing[channel_bank[b]] && bus_word[7:6] == profile_bank[b] &&
                         (u_done[b] || (u_ptr == 1'(b) && (u_run || u_tail) &&
                                        read_order(bus_word[5:0]) < u_read_count));
    end
  end

  assign commit_landed = c_active && matrix_landing[c_channel] && bus_word[7:6] == c_profile;
  assign tap_landed    = bus_landing[4] && !bus_word[7] &&
                         (tc_open ? (bus_word[6:3] == {tc_profile, rls_tap_channel}) :
                                    (w_pre && bus_word[6:3] == {pf_profile, pf_channel} &&
                                     {1'b0, bus_word[2:0]} < pf_count));

  always_ff @(posedge control_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (accept && alloc_ptr == 1'(b)) begin
        skip_bank[b] <= '0;
      end else if (matrix_landed[b]) begin
        skip_bank[b] <= skip_bank[b] | word_select;
      end
    end
    if (c_start) begin
      skip_commit <= skip_bank[c_wait_bank] |
                     ((matrix_landing[c_wait_channel] && bus_word[7:6] == c_wait_profile) ? word_select : '0);
    end else if (commit_landed) begin
      skip_commit <= skip_commit | word_select;
    end
    if (pf_start) begin
      skip_taps <= '0;
    end else if (tap_landed) begin
      skip_taps[bus_word[2:0]] <= 1'b1;
    end
  end

  // a write that lands in the cycle of the decision counts as well
  assign c_write_entry = en_c_write ? entry_of(stage_op[9].row, stage_op[9].col) : c_address_q[5:0];
  assign c_write_skip  = skip_commit[c_write_entry] ||
                         (matrix_landing[c_channel] && bus_word == {c_profile, c_write_entry});
  assign tc_write_skip = skip_taps[tc_index] ||
                         (bus_landing[4] && bus_word == {1'b0, tc_profile, rls_tap_channel, tc_index});

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_profile <= 2'd0;
      pf_channel <= 2'd0;
    end else if (pf_start) begin
      pf_profile <= profile_k;
      pf_channel <= channel_k;
    end
  end

  // the multiplier goes to the gain and taps first, then the matrix commit, then u
  assign issue = k_issue || c_issue || u_issue || u_issue_alpha;

  always_comb begin
    if (k_issue) begin
      issue_op = k_op;
    end else if (c_issue) begin
      issue_op = c_op;
    end else begin
      issue_op = u_op;
    end
  end

  // operation pipeline, nine stages from issue to the last narrowing
  always_comb begin
    for (int s = 1; s <= 8; s++) begin
      alive[s] = stage_valid[s] && !(front_abort && stage_op[s].kind != OP_MATRIX);
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid     <= '0;
      pipe_busy       <= 1'b0;
      en_operand_even <= 1'b0;
      en_operand_odd  <= 1'b0;
      en_p1           <= 1'b0;
      en_partial_even <= 1'b0;
      en_partial_odd  <= 1'b0;
      en_p2           <= 1'b0;
      en_product_even <= 1'b0;
      en_product_odd  <= 1'b0;
      en_bias         <= 1'b0;
      en_lane         <= 1'b0;
      en_accu         <= 1'b0;
      en_alpha        <= 1'b0;
      en_u_write      <= 1'b0;
      en_tap_write    <= 1'b0;
      en_alpha_write  <= 1'b0;
      en_n1           <= 1'b0;
      en_n2           <= 1'b0;
      en_k_write      <= 1'b0;
      en_c_write      <= 1'b0;
    end else begin
      stage_valid <= {alive[8:1], issue};
      pipe_busy   <= start_u || u_run || u_tail || recip_soon || (k_state == K_GAIN) ||
                     (k_state == K_TAP) || c_start || c_issuing || issue || (|stage_valid[8:1]);

      en_operand_even <= alive[2] && stage_op[2].kind != OP_ALPHA;
      en_operand_odd  <= alive[2] && uses_odd(stage_op[2].kind, stage_op[2].row);
      en_p1           <= alive[2] && stage_op[2].kind == OP_MATRIX;

      en_partial_even <= alive[3] && stage_op[3].kind != OP_ALPHA;
      en_partial_odd  <= alive[3] && uses_odd(stage_op[3].kind, stage_op[3].row);
      en_p2           <= alive[3] && stage_op[3].kind == OP_MATRIX;

      en_product_even <= alive[4] && stage_op[4].kind != OP_ALPHA;
      en_product_odd  <= alive[4] && uses_odd(stage_op[4].kind, stage_op[4].row);
      en_bias         <= alive[4] && (stage_op[4].kind == OP_GAIN || stage_op[4].kind == OP_TAP ||
                                      stage_op[4].kind == OP_MATRIX ||
                                      ((stage_op[4].kind == OP_CROSS || stage_op[4].kind == OP_DIAG) &&
                                       stage_op[4].first));

      en_lane  <= alive[5] && (stage_op[5].kind == OP_GAIN || stage_op[5].kind == OP_TAP ||
                               stage_op[5].kind == OP_MATRIX);
      en_accu  <= alive[5] && (stage_op[5].kind == OP_CROSS || stage_op[5].kind == OP_DIAG);
      en_alpha <= alive[5] && (stage_op[5].kind == OP_ALPHA ||
                               (stage_op[5].kind == OP_DIAG && stage_op[5].row != 3'd0));

      en_u_write     <= alive[6] && stage_op[6].kind == OP_DIAG;
      en_tap_write   <= alive[6] && stage_op[6].kind == OP_TAP;
      en_alpha_write <= alive[6] && stage_op[6].kind == OP_ALPHA;
      en_n1          <= alive[6] && (stage_op[6].kind == OP_GAIN || stage_op[6].kind == OP_MATRIX);

      en_n2 <= alive[7] && (stage_op[7].kind == OP_GAIN || stage_op[7].kind == OP_MATRIX);

      en_k_write <= alive[8] && stage_op[8].kind == OP_GAIN;
      en_c_write <= alive[8] && stage_op[8].kind == OP_MATRIX;
    end
  end

  slc_clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (pipe_busy),
    .test_enable(scan_en),
    .gated_clk  (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (issue) begin
      stage_op[1] <= issue_op;
    end
    for (int s = 1; s < 9; s++) begin
      if (stage_valid[s]) begin
        stage_op[s + 1] <= stage_op[s];
      end
    end
  end

  // multiply-accumulate controls of stage 6, decoded from stage 5 so that the adds start at a register
  always_ff @(posedge pipe_clk) begin
    if (stage_valid[5]) begin
      mac_feedback    <= (stage_op[5].kind == OP_CROSS || stage_op[5].kind == OP_DIAG) && !stage_op[5].first;
      mac_alpha_first <= stage_op[5].kind == OP_DIAG && stage_op[5].row == 3'd1;
      mac_negate_0    <= stage_op[5].kind == OP_MATRIX;
      mac_negate_1    <= (stage_op[5].kind == OP_CROSS && !stage_op[5].conj) || stage_op[5].kind == OP_MATRIX;
      mac_zero_1      <= stage_op[5].kind == OP_DIAG || stage_op[5].kind == OP_GAIN;
      mac_negate_3    <= (stage_op[5].kind == OP_CROSS && stage_op[5].conj) || stage_op[5].kind == OP_TAP ||
                         stage_op[5].kind == OP_MATRIX;
      mac_zero_3      <= stage_op[5].kind == OP_DIAG || stage_op[5].kind == OP_GAIN;
    end
  end

  // operand selection from the capture register and the banks
  logic [47:0]      rdata3;
  logic [7:0][31:0] window3;
  logic [31:0]      error3;
  logic [47:0]      u3;
  logic [47:0]      k3;
  logic [2:0]       x_index_b;
  logic [2:0]       u_index;
  logic [31:0]      x_a;
  logic [31:0]      x_b;
  logic [23:0]      operand_a_even;
  logic [23:0]      operand_a_1;
  logic [23:0]      operand_a_3;
  logic [23:0]      operand_b_0;
  logic [23:0]      operand_b_1;
  logic [23:0]      operand_b_2;
  logic [23:0]      operand_b_3;

  // an entry left of the diagonal comes from the pair buffer, which the read of the same
  // entry right of the diagonal filled rows before
  logic [3:0]        pair_index3;
  logic [47:0]       pair_slot [16];
  logic [47:0]       held3;
  logic              pair_write;
  logic              forward3;
  logic [47:0]       forward_data3;

  // At LANES = 4, while u follows the matrix commit of its own matrix, each value that the
  // commit writes also goes to a window of 16 words indexed by read order, and u takes it from
  // there without a memory cycle. A word that the commit leaves to a bus write takes the
  // commit's read of it if the write landed before that read, and the write data if the write
  // lands later. u may also take a word in the cycle a write lands on it, and then works on
  // the written value.
  if (EARLY_START) begin : g_no_forward
    assign u_forward     = 1'b0;
    assign forward_next  = 1'b0;
    assign forward_take  = 1'b0;
    assign forward3      = 1'b0;
    assign forward_data3 = '0;
  end else begin : g_forward
    logic [15:0]     forward_valid;
    logic [15:0]     forward_set;
    logic [15:0]     forward_clear;
    logic [47:0]     forward_word [16];
    logic            following;
    logic            capture;
    logic            capture_q;
    logic [3:0]      capture_index;
    logic [5:0]      capture_order;
    logic [5:0]      capture_entry;
    logic [5:0]      forward_entry [16];
    logic [3:1]      forward_stage;
    logic [3:1][3:0] forward_index;
    logic            landing_u;
    logic [5:0]      landing_order;
    logic            land;
    logic            land_q;
    logic [5:0]      land_order;
    logic [5:0]      land_entry;
    logic [47:0]     land_data;
    logic [5:0]      read_entry_2;
    logic [5:0]      read_entry_3;
    logic [5:0]      read_entry_4;
    logic            read_skipped_2;
    logic            read_skipped_3;
    logic            read_skipped_4;
    logic            read_kept_3;
    logic            read_kept_4;
    logic [5:0]      read_order_4;
    logic            reread;
    logic            reread_q;
    logic [5:0]      reread_order;
    logic [5:0]      reread_entry;

    assign following     = u_run && !u_behind && c_active && c_channel == channel_u && c_profile == profile_u;
    assign landing_u     = matrix_landing[channel_u] && bus_word[7:6] == profile_u && (|word_select);
    assign landing_order = read_order(bus_word[5:0]);

    // A slot takes a new word only once the word after its last one has been taken, so the
    // operand stage of that last reader has passed before the window is written.
    assign capture_order = read_order(c_write_entry);
    assign capture       = ((en_c_write && !bus_slot_next) || c_hold) && !c_write_skip && following &&
                           capture_order >= u_read_count &&
                           {1'b0, capture_order} < {1'b0, u_read_count} + 7'd15;

    // a bus write on a word that u has still to take
    assign land = landing_u && u_run && landing_order >= u_read_count &&
                  {1'b0, landing_order} < {1'b0, u_read_count} + 7'd15;

    // A commit read of a word whose write landed before it. The skip flag of stage 2 counts
    // only writes before the read, as the read holds the port in the cycle before. A write
    // that lands from stage 2 on comes after the read and takes the slot itself.
    assign read_entry_2   = entry_of(stage_op[2].row, stage_op[2].col);
    assign read_skipped_2 = stage_valid[2] && stage_op[2].kind == OP_MATRIX && skip_commit[read_entry_2] &&
                            !(matrix_landing[c_channel] && bus_word == {c_profile, read_entry_2});
    assign read_kept_3    = !(matrix_landing[c_channel] && bus_word == {c_profile, read_entry_3});
    assign read_kept_4    = !(matrix_landing[c_channel] && bus_word == {c_profile, read_entry_4});
    assign read_order_4   = read_order(read_entry_4);
    assign reread         = read_skipped_4 && read_kept_4 && following && read_order_4 >= u_read_count &&
                            {1'b0, read_order_4} < {1'b0, u_read_count} + 7'd15;

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_skipped_3 <= 1'b0;
        read_skipped_4 <= 1'b0;
        read_entry_3   <= 6'd0;
        read_entry_4   <= 6'd0;
      end else begin
        read_skipped_3 <= read_skipped_2;
        read_skipped_4 <= read_skipped_3 && read_kept_3;
        read_entry_3   <= read_entry_2;
        read_entry_4   <= read_entry_3;
      end
    end

    // a take in the cycle of a landing on the word still gets the written value, since the
    // landing writes the slot before the operand stage of that take
    assign forward_next = forward_valid[u_read_count[3:0]];
    assign u_forward    = !la_busy && u_reads && forward_next && !u_behind;
    assign forward_take = u_issue && u_forward;

    // a word taken since its capture is not set again
    always_comb begin
      forward_set   = '0;
      forward_clear = '0;
      if (capture_q) begin
        forward_set[capture_index] = 1'b1;
      end
      if (reread_q && reread_order >= u_read_count) begin
        forward_set[reread_order[3:0]] = 1'b1;
      end
      if (land_q && land_order >= u_read_count) begin
        forward_set[land_order[3:0]] = 1'b1;
      end
      if (u_read || forward_take) begin
        forward_clear[u_read_count[3:0]] = 1'b1;
      end
    end

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        forward_valid <= '0;
        capture_q     <= 1'b0;
        capture_index <= 4'd0;
        capture_entry <= 6'd0;
        land_q        <= 1'b0;
        land_order    <= 6'd0;
        land_entry    <= 6'd0;
        reread_q      <= 1'b0;
        reread_order  <= 6'd0;
        reread_entry  <= 6'd0;
        forward_stage <= '0;
        forward_index <= '0;
      end else begin
        capture_q     <= capture && !front_abort;
        capture_index <= capture_order[3:0];
        capture_entry <= c_write_entry;
        land_q        <= land && !front_abort;
        land_order    <= landing_order;
        land_entry    <= bus_word[5:0];
        reread_q      <= reread && !front_abort;
        reread_order  <= read_order_4;
        reread_entry  <= read_entry_4;
        forward_stage <= {forward_stage[2:1], forward_take};
        forward_index <= {forward_index[2:1], u_read_count[3:0]};
        if (front_abort || start_u) begin
          forward_valid <= '0;
        end else begin
          forward_valid <= (forward_valid | forward_set) & ~forward_clear;
        end
      end
    end

    logic land_clk;

    slc_clock_gate u_land_gate (
      .clk        (clk),
      .enable     (land),
      .test_enable(scan_en),
      .gated_clk  (land_clk)
    );

    always_ff @(posedge land_clk) begin
      if (land) begin
        land_data <= bus_wdata;
      end
    end

    // mwdata holds the value from the cycle after the write decision until the next one, and
    // p2 holds the read value of a matrix operation in the cycle after its stage 4
    for (genvar slot = 0; slot < 16; slot++) begin : g_window
      logic word_write;
      logic word_clk;
      logic from_land;
      logic from_read;

      assign from_land  = land_q && land_order[3:0] == 4'(slot);
      assign from_read  = reread_q && reread_order[3:0] == 4'(slot);
      assign word_write = (capture_q && capture_index == 4'(slot)) || from_read || from_land;

      slc_clock_gate u_word_gate (
        .clk        (clk),
        .enable     (word_write),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (word_write) begin
          if (from_land) begin
            forward_word[slot]  <= land_data;
            forward_entry[slot] <= land_entry;
          end else if (from_read) begin
            forward_word[slot]  <= p2;
            forward_entry[slot] <= reread_entry;
          end else begin
            forward_word[slot]  <= mwdata;
            forward_entry[slot] <= capture_entry;
          end
        end
      end
    end

    assign forward3      = forward_stage[3];
    assign forward_data3 = forward_word[forward_index[3]];

    // the window word that u takes belongs to the entry it reads next
    /* verilator lint_off SYNCASYNCNET */
    forward_matches: assert property (@(posedge clk) disable iff (!rst_n)
      rst_n |=> !(forward_take && forward_entry[u_read_count[3:0]] != u_entry));
    /* verilator lint_on SYNCASYNCNET */
  end

  always_ff @(posedge pipe_clk) begin
    if (stage_valid[2]) begin
      pair_index3 <= (stage_op[2].col < stage_op[2].row) ? slot_of(stage_op[2].col, stage_op[2].row) :
                                                           slot_of(stage_op[2].row, stage_op[2].col);
    end
  end

  assign held3      = stage_op[3].conj ? pair_slot[pair_index3] : la_data;
  assign rdata3     = forward3 ? forward_data3 :
                      (stage_op[3].ahead || stage_op[3].conj) ? held3 : matrix_rdata[stage_op[3].chan];
  assign pair_write = alive[3] && stage_op[3].kind == OP_CROSS && !stage_op[3].conj;

  for (genvar slot = 0; slot < 16; slot++) begin : g_pair
    logic slot_write;
    logic slot_clk;

    assign slot_write = pair_write && (pair_index3 == 4'(slot));

    slc_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (slot_write),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    logic [47:0] data;

    always_ff @(posedge slot_clk) begin
      if (slot_write) begin
        data <= rdata3;
      end
    end

    assign pair_slot[slot] = data;
  end

  // bank indexes of stage 3, decoded from stage 2 so that the operand select starts at a register
  always_ff @(posedge pipe_clk) begin
    if (stage_valid[2]) begin
      x_index_b <= (stage_op[2].kind == OP_CROSS) ? stage_op[2].col : stage_op[2].row - 3'd1;
      case (stage_op[2].kind)
        OP_GAIN:   u_index <= stage_op[2].row;
        OP_MATRIX: u_index <= stage_op[2].col;
        default:   u_index <= stage_op[2].row - 3'd1;
      endcase
    end
  end

  always_comb begin
    window3 = '0;
    error3  = '0;
    u3      = '0;
    k3      = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (stage_op[3].bank == 1'(b)) begin
        window3 = window_bank[b];
        error3  = error_bank[b];
        u3      = u_bank[b][u_index];
        k3      = k_bank[b][stage_op[3].row];
      end
    end
  end

  assign x_a = window3[stage_op[3].col];
  assign x_b = window3[x_index_b];

  always_comb begin
    case (stage_op[3].kind)
      OP_CROSS, OP_DIAG: begin
        operand_a_even = rdata3[23:0];
        operand_b_0    = extend16(x_a[15:0]);
        operand_b_2    = extend16(x_a[31:16]);
      end
      OP_GAIN: begin
        operand_a_even = recip_q;
        operand_b_0    = u3[23:0];
        operand_b_2    = u3[47:24];
      end
      OP_TAP: begin
        operand_a_even = k3[23:0];
        operand_b_0    = extend16(error3[15:0]);
        operand_b_2    = extend16(error3[31:16]);
      end
      default: begin
        operand_a_even = k3[23:0];
        operand_b_0    = u3[23:0];
        operand_b_2    = u3[47:24];
      end
    endcase
  end

  always_comb begin
    case (stage_op[3].kind)
      OP_CROSS: begin
        operand_a_1 = rdata3[47:24];
        operand_a_3 = rdata3[47:24];
        operand_b_1 = extend16(x_b[31:16]);
        operand_b_3 = extend16(x_b[15:0]);
      end
      OP_DIAG, OP_ALPHA: begin
        operand_a_1 = u3[47:24];
        operand_a_3 = u3[23:0];
        operand_b_1 = extend16(x_b[31:16]);
        operand_b_3 = extend16(x_b[15:0]);
      end
      OP_TAP: begin
        operand_a_1 = k3[47:24];
        operand_a_3 = k3[47:24];
        operand_b_1 = extend16(error3[31:16]);
        operand_b_3 = extend16(error3[15:0]);
      end
      default: begin
        operand_a_1 = k3[47:24];
        operand_a_3 = k3[47:24];
        operand_b_1 = u3[47:24];
        operand_b_3 = u3[23:0];
      end
    endcase
  end

  // P of a matrix commit waits two cycles for its lane
  logic p1_clk;
  logic p2_clk;

  slc_clock_gate u_p1_gate (
    .clk        (clk),
    .enable     (en_p1),
    .test_enable(scan_en),
    .gated_clk  (p1_clk)
  );

  slc_clock_gate u_p2_gate (
    .clk        (clk),
    .enable     (en_p2),
    .test_enable(scan_en),
    .gated_clk  (p2_clk)
  );

  always_ff @(posedge p1_clk) begin
    if (en_p1) begin
      p1 <= rdata3;
    end
  end

  always_ff @(posedge p2_clk) begin
    if (en_p2) begin
      p2 <= p1;
    end
  end

  // lane bias: the rounding constant, the addend and the carries of the negated products
  logic [49:0] bias_i;
  logic [49:0] bias_q;
  logic [47:0] w5;

  assign w5  = w_taps[stage_op[5].row];

  always_comb begin
    case (stage_op[5].kind)
      OP_GAIN: begin
        bias_i = 50'h0_0000_0040_0000;
        bias_q = 50'h0_0000_0040_0000;
      end
      OP_TAP: begin
        bias_i = {{13{w5[23]}}, w5[23:0], 1'b1, 12'd0};
        bias_q = {{13{w5[47]}}, w5[47:24], 1'b1, 12'd1};
      end
      OP_MATRIX: begin
        bias_i = {{6{p2[23]}}, p2[23:0], 1'b1, 19'd1};
        bias_q = {{6{p2[47]}}, p2[47:24], 1'b1, 19'd0};
      end
      default: begin
        bias_i = 50'h0_0000_0000_4007 - {47'd0, stage_op[5].row};
        bias_q = 50'h0_0000_0000_4000 + {47'd0, stage_op[5].row};
      end
    endcase
  end

  // multiply-accumulate
  logic [49:13] lane_i;
  logic [49:13] lane_q;
  logic [43:15] accu_i;
  logic [43:15] accu_q;
  logic [43:11] alpha_sum;


  slc_rls_mac u_mac (
    .clk         (clk),
    .scan_en     (scan_en),
    .operand_even(en_operand_even),
    .operand_odd (en_operand_odd),
    .a_even      (operand_a_even),
    .a_odd_1     (operand_a_1),
    .a_odd_3     (operand_a_3),
    .b_0         (operand_b_0),
    .b_1         (operand_b_1),
    .b_2         (operand_b_2),
    .b_3         (operand_b_3),
    .partial_even(en_partial_even),
    .partial_odd (en_partial_odd),
    .product_even(en_product_even),
    .product_odd (en_product_odd),
    .bias_load   (en_bias),
    .bias_i      (bias_i),
    .bias_q      (bias_q),
    .lane_load   (en_lane),
    .accu_load   (en_accu),
    .alpha_load  (en_alpha),
    .feedback    (mac_feedback),
    .alpha_first (mac_alpha_first),
    .negate_0    (mac_negate_0),
    .negate_1    (mac_negate_1),
    .zero_1      (mac_zero_1),
    .negate_3    (mac_negate_3),
    .zero_3      (mac_zero_3),
    .lane_i      (lane_i),
    .lane_q      (lane_q),
    .accu_i      (accu_i),
    .accu_q      (accu_q),
    .alpha       (alpha_sum)
  );

  // first narrowing stage: u, w', alpha, and the saturated k and P' before L
  logic [23:0] u_new_i;
  logic [23:0] u_new_q;
  logic [23:0] w_new_i;
  logic [23:0] w_new_q;
  logic [23:0] v_new_i;
  logic [23:0] v_new_q;

  assign u_new_i = sat24({{8{accu_i[43]}}, accu_i[43:15]});
  assign u_new_q = sat24({{8{accu_q[43]}}, accu_q[43:15]});
  assign w_new_i = sat24(lane_i[49:13]);
  assign w_new_q = sat24(lane_q[49:13]);
  assign v_new_i = (stage_op[7].kind == OP_GAIN) ? sat24({{10{lane_i[49]}}, lane_i[49:23]}) :
                                           sat24({{7{lane_i[49]}}, lane_i[49:20]});
  assign v_new_q = (stage_op[7].kind == OP_GAIN) ? sat24({{10{lane_q[49]}}, lane_q[49:23]}) :
                                           sat24({{7{lane_q[49]}}, lane_q[49:20]});

  always_comb begin
    shift7 = c_shift;
    if (stage_op[7].kind != OP_MATRIX) begin
      shift7 = 4'd0;
      for (int b = 0; b < BANKS; b++) begin
        if (stage_op[7].bank == 1'(b)) begin
          shift7 = shift_bank[b];
        end
      end
    end
  end

  // Matrix restart. A diagonal entry outside [0, 4) or a negative alpha means that P has
  // left its range, so the update keeps the taps and commits the restart matrix instead.
  logic diagonal_out;

  assign diagonal_out = alive[3] && stage_op[3].kind == OP_DIAG && (rdata3[23] || rdata3[22]);

  always_comb begin
    restart7 = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (stage_op[7].bank == 1'(b)) begin
        restart7 = restart_bank[b];
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_bank <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (accept && alloc_ptr == 1'(b)) begin
          restart_bank[b] <= 1'b0;
        end else if ((diagonal_out && stage_op[3].bank == 1'(b)) ||
                     (en_alpha_write && alpha_sum[43] && stage_op[7].bank == 1'(b))) begin
          restart_bank[b] <= 1'b1;
        end
      end
    end
  end

  logic u_clk;
  logic w_clk;
  logic alpha_clk;
  logic n1_clk;

  slc_clock_gate u_u_gate (
    .clk        (clk),
    .enable     (en_u_write),
    .test_enable(scan_en),
    .gated_clk  (u_clk)
  );

  slc_clock_gate u_w_gate (
    .clk        (clk),
    .enable     (w_clock_on),
    .test_enable(scan_en),
    .gated_clk  (w_clk)
  );

  slc_clock_gate u_alpha_gate (
    .clk        (clk),
    .enable     (en_alpha_write),
    .test_enable(scan_en),
    .gated_clk  (alpha_clk)
  );

  slc_clock_gate u_n1_gate (
    .clk        (clk),
    .enable     (en_n1),
    .test_enable(scan_en),
    .gated_clk  (n1_clk)
  );

  always_ff @(posedge u_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (en_u_write && stage_op[7].bank == 1'(b)) begin
        u_bank[b][stage_op[7].row] <= {u_new_q, u_new_i};
      end
    end
  end

  always_ff @(posedge w_clk) begin
    if (pf_valid[3]) begin
      w_taps[pf_index[3]] <= tap_rdata;
    end
    if (en_tap_write && !restart7) begin
      w_taps[stage_op[7].row] <= {w_new_q, w_new_i};
    end
  end

  // the alpha sum stays below 2^42, so only the lower clamp can act
  logic [31:0] alpha_new;

  assign alpha_new = alpha_sum[43] ? 32'd0 : alpha_sum[42:11];

  always_ff @(posedge alpha_clk) begin
    if (en_alpha_write) begin
      alpha_reg     <= alpha_new;
      alpha_shifted <= (shift7 == 4'd0) ? 32'd0 : alpha_new >> shift7;
      alpha_round   <= (shift7 != 4'd0) && alpha_new[{1'b0, shift7 - 4'd1}];
    end
  end

  logic signed [23:0] v_signed_i;
  logic signed [23:0] v_signed_q;
  logic signed [23:0] v_shifted_i;
  logic signed [23:0] v_shifted_q;

  assign v_signed_i  = v_new_i;
  assign v_signed_q  = v_new_q;
  assign v_shifted_i = v_signed_i >>> shift7;
  assign v_shifted_q = v_signed_q >>> shift7;

  always_ff @(posedge n1_clk) begin
    if (en_n1) begin
      v_i  <= v_new_i;
      v_q  <= v_new_q;
      sh_i <= (shift7 == 4'd0) ? 24'd0 : v_shifted_i;
      sh_q <= (shift7 == 4'd0) ? 24'd0 : v_shifted_q;
      rb_i <= (shift7 != 4'd0) && v_new_i[{1'b0, shift7 - 4'd1}];
      rb_q <= (shift7 != 4'd0) && v_new_q[{1'b0, shift7 - 4'd1}];
    end
  end

  // L(v) = sat24(v + rnd(v, m)), added then saturated
  logic n2_clk;
  logic k_clk;
  logic mwdata_clk;

  slc_clock_gate u_n2_gate (
    .clk        (clk),
    .enable     (en_n2),
    .test_enable(scan_en),
    .gated_clk  (n2_clk)
  );

  slc_clock_gate u_k_gate (
    .clk        (clk),
    .enable     (en_k_write),
    .test_enable(scan_en),
    .gated_clk  (k_clk)
  );

  slc_clock_gate u_mwdata_gate (
    .clk        (clk),
    .enable     (en_c_write),
    .test_enable(scan_en),
    .gated_clk  (mwdata_clk)
  );

  always_ff @(posedge n2_clk) begin
    if (en_n2) begin
      n2_i <= {v_i[23], v_i} + {sh_i[23], sh_i} + {24'd0, rb_i};
      n2_q <= {v_q[23], v_q} + {sh_q[23], sh_q} + {24'd0, rb_q};
    end
  end

  logic [23:0] l_i;
  logic [23:0] l_q;

  assign l_i = sat24({{12{n2_i[24]}}, n2_i});
  assign l_q = sat24({{12{n2_q[24]}}, n2_q});

  always_ff @(posedge k_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (en_k_write && stage_op[9].bank == 1'(b)) begin
        k_bank[b][stage_op[9].row] <= {l_q, l_i};
      end
    end
  end

  // the diagonal of P' is real
  always_ff @(posedge mwdata_clk) begin
    if (en_c_write && c_restart) begin
      mwdata <= {24'd0, (stage_op[9].row == stage_op[9].col) ? RESTART_DIAGONAL : 24'd0};
    end else if (en_c_write) begin
      mwdata <= {(stage_op[9].row == stage_op[9].col) ? 24'd0 : l_q, l_i};
    end
  end

  // Memory ports, registered and quiet in the bus slot. The enables, the write
  // strobes and tc_run, which gates the handoff's load, drive macro pins and are
  // cleared at clock edges only. They run on the free clock, where the clear also
  // lands while the engine sleeps, and hold while the control gate is closed, as
  // control_closed states.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_enable_q <= 4'd0;
      mem_write_q  <= 4'd0;
      tap_enable_q <= 1'b0;
      tap_write_q  <= 1'b0;
      tc_run       <= 1'b0;
    end else begin
      mem_enable_q <= 4'd0;
      mem_write_q  <= 4'd0;
      tap_enable_q <= pf_issue || (tc_write && !tc_write_skip);
      tap_write_q  <= tc_write && !tc_write_skip;
      if (u_read) begin
        mem_enable_q[channel_u] <= 1'b1;
      end
      if (c_issue) begin
        mem_enable_q[c_channel] <= 1'b1;
      end
      if (((en_c_write && !bus_slot_next) || c_hold) && !c_write_skip) begin
        mem_enable_q[c_channel] <= 1'b1;
        mem_write_q[c_channel]  <= 1'b1;
      end
      if (commit) begin
        tc_run <= 1'b1;
      end else if (tc_run && !tc_open) begin
        tc_run <= 1'b0;
      end
    end
  end

  // addresses and their selects need no reset
  always_ff @(posedge control_clk) begin
    if (tc_write) begin
      tap_address_q <= {1'b0, tc_profile, rls_tap_channel, tc_index};
    end else if (pf_issue) begin
      tap_address_q <= {1'b0, profile_k, channel_k, pf_count[2:0]};
    end
    if (u_read) begin
      mem_c_q[channel_u] <= 1'b0;
      u_address_q        <= {profile_u, entry_of(u_row, read_col)};
    end
    if (c_issue) begin
      mem_c_q[c_channel] <= 1'b1;
      c_address_q        <= {c_profile, c_entry};
    end
    if (en_c_write) begin
      c_address_q <= {c_profile, entry_of(stage_op[9].row, stage_op[9].col)};
    end
    if ((en_c_write && !bus_slot_next) || c_hold) begin
      mem_c_q[c_channel] <= 1'b1;
    end
  end

  assign matrix_enable = mem_enable_q;
  assign matrix_write  = mem_write_q;
  assign tap_enable    = tap_enable_q;
  assign tap_write     = tap_write_q;
  assign tap_address   = tap_address_q;

  for (genvar m = 0; m < 4; m++) begin : g_matrix_port
    assign matrix_address[m] = mem_c_q[m] ? c_address_q : u_address_q;
    assign matrix_wdata[m]   = mwdata;
  end

  // ages of the queued matrix commit below LANES = 4, from the RX beat of its snapshot and from
  // the swap of a chirp start that came before its taps were ready; checks only
  logic [9:0] rx_age;
  logic [9:0] swap_age;
  logic [9:0] commit_age;
  logic [9:0] commit_swap_age;
  logic       commit_swapped;

  always_ff @(posedge clk) begin
    if (snap_valid) begin
      rx_age <= {2'b00, 8'(cycle_count - snap_stamp)} + 10'd1;
    end else if (rx_age != 10'h3ff) begin
      rx_age <= rx_age + 10'd1;
    end
    if (swap_pending || chirp_start) begin
      swap_age <= 10'd0;
    end else if (swap_age != 10'h3ff) begin
      swap_age <= swap_age + 10'd1;
    end
    if (c_queue) begin
      commit_age      <= rx_age + 10'd1;
      commit_swap_age <= swap_age + 10'd1;
      commit_swapped  <= late_bank[0] && !swap_pending && !chirp_start;
    end else begin
      if (commit_age != 10'h3ff) begin
        commit_age <= commit_age + 10'd1;
      end
      if (commit_swap_age != 10'h3ff) begin
        commit_swap_age <= commit_swap_age + 10'd1;
      end
    end
  end

  // checks; disable iff reads the asynchronous reset on purpose, and
  // rst_n |=> passes over the first edge, which sees the power-on state
  /* verilator lint_off SYNCASYNCNET */

  // below LANES = 4 the last matrix word of an update is written by t + 240, or by 135 cycles
  // after the swap if that is later and its taps were ready only after the swap
  matrix_commit_ends: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(EARLY_START && c_final && commit_age > 10'd240 &&
                !(commit_swapped && commit_swap_age <= 10'd135)));

  commit_taps_ready: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(strict_due && !due_taps && !chirp_start));

  // a held update has its taps by its commit point, which bounds the wait of the load
  held_taps_ready: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(|(due_point & held & ~k_done)));

  // the skip flags of a queued matrix commit stay with its bank until the commit starts
  queued_bank_kept: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(accept && c_wait && c_wait_bank == alloc_ptr));

  // u and a matrix commit never share a memory port in one cycle
  matrix_port_shared: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(u_read && c_channel == channel_u && (c_issue || en_c_write || c_hold)));

  // u reads no entry of its matrix that a commit has still to write
  logic u_entry_waiting;

  always_comb begin
    u_entry_waiting = c_issuing && c_entry <= u_entry;
    for (int s = 1; s <= 9; s++) begin
      if (stage_valid[s] && stage_op[s].kind == OP_MATRIX &&
          entry_of(stage_op[s].row, stage_op[s].col) == u_entry) begin
        u_entry_waiting = 1'b1;
      end
    end
    if (c_hold && c_address_q[5:0] == u_entry) begin
      u_entry_waiting = 1'b1;
    end
  end

  u_reads_written: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(u_read && (u_behind ||
                           (c_active && c_channel == channel_u && c_profile == profile_u && u_entry_waiting))));

  commit_engine_free: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(strict_due && !chirp_start && commit_blocked));

  // a matrix that passed the range check has diagonal entries below 4, which L takes to 6 at most
  diagonal_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(en_c_write && !c_restart && stage_op[9].row == stage_op[9].col &&
                !l_i[23] && l_i >= 24'h68_0000));

  snapshot_accepted: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !((EARLY_START ? snap_start : snap_valid) && live_at_alloc));

  // the error joins an update that started and has not joined yet
  error_joins_start: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(EARLY_START && snap_valid && !(live[0] && !joined[0])));

  // an abandoned update leaves the memories and the count alone until the next one starts
  abandoned_wrote_nothing: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(abandoned && (tap_write || (|matrix_write) || update_committed || c_queue)));

  restart_with_commit: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(update_restarted && !update_committed));

  operands_live: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !((en_operand_even || en_operand_odd) && !stage_valid[3]));

  bus_slot_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(bus_slot && ((|matrix_enable) || tap_enable)));

  // While the control gate is closed no control register may load: each load condition is
  // false, and each register assigned in every cycle is given its present value.
  control_closed: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> control_on || (
      !(control_busy ||
        front_abort || accept || commit || (EARLY_START && snap_abandon) ||
        ((|live) && ((EARLY_START && snap_valid) || chirp_start)) || u_issue_alpha || tap_done ||
        start_u || u_read_ahead || u_issue || (u_tail && u_wait != 3'd0) ||
        start_k || en_alpha_write || k_state == K_SUM || k_state == K_GAIN ||
        (k_state == K_RECIP && recip_soon) || k_issue ||
        pf_start || pf_issue || (pf_valid[3] && pf_index[3] == 3'd7) ||
        c_queue || c_start || c_final || c_issue ||
        tc_write || (tc_run && !tc_open) ||
        diagonal_out || (en_alpha_write && alpha_sum[43]) ||
        u_read || en_c_write || c_hold || (|matrix_landed) || commit_landed || tap_landed) &&
      control_count == control_count - 4'(control_awake) &&
      control_awake == (control_count > 4'd1) &&
      update_committed == commit &&
      update_restarted == (commit && due_restart) &&
      overdue == (due & ~(BANKS'(commit) << due_bank_index) & {BANKS{!front_abort}}) &&
      la_stage == {la_stage[2:1], u_read_ahead} &&
      g_clock_on == start_k &&
      w_clock_on == (pf_valid[2] || (alive[6] && stage_op[6].kind == OP_TAP)) &&
      pf_valid == {pf_valid[2:1], pf_issue} &&
      pf_index == {pf_index[2:1], pf_count[2:0]} &&
      c_last_issue == c_issue &&
      c_hold == (en_c_write && bus_slot_next) &&
      c_final == ((en_c_write && !bus_slot_next && stage_op[9].last) || (c_hold && c_hold_last)) &&
      rls_tap_valid == tc_write &&
      rls_tap_apply == (tc_run && !tc_open) &&
      stage_valid == {alive[8:1], issue} &&
      pipe_busy == (start_u || u_run || u_tail || recip_soon || (k_state == K_GAIN) ||
                    (k_state == K_TAP) || c_start || c_issuing || issue || (|stage_valid[8:1])) &&
      en_operand_even == (alive[2] && stage_op[2].kind != OP_ALPHA) &&
      en_operand_odd == (alive[2] && uses_odd(stage_op[2].kind, stage_op[2].row)) &&
      en_p1 == (alive[2] && stage_op[2].kind == OP_MATRIX) &&
      en_partial_even == (alive[3] && stage_op[3].kind != OP_ALPHA) &&
      en_partial_odd == (alive[3] && uses_odd(stage_op[3].kind, stage_op[3].row)) &&
      en_p2 == (alive[3] && stage_op[3].kind == OP_MATRIX) &&
      en_product_even == (alive[4] && stage_op[4].kind != OP_ALPHA) &&
      en_product_odd == (alive[4] && uses_odd(stage_op[4].kind, stage_op[4].row)) &&
      en_bias == (alive[4] && (stage_op[4].kind == OP_GAIN || stage_op[4].kind == OP_TAP ||
                               stage_op[4].kind == OP_MATRIX ||
                               ((stage_op[4].kind == OP_CROSS || stage_op[4].kind == OP_DIAG) &&
                                stage_op[4].first))) &&
      en_lane == (alive[5] && (stage_op[5].kind == OP_GAIN || stage_op[5].kind == OP_TAP ||
                               stage_op[5].kind == OP_MATRIX)) &&
      en_accu == (alive[5] && (stage_op[5].kind == OP_CROSS || stage_op[5].kind == OP_DIAG)) &&
      en_alpha == (alive[5] && (stage_op[5].kind == OP_ALPHA ||
                                (stage_op[5].kind == OP_DIAG && stage_op[5].row != 3'd0))) &&
      en_u_write == (alive[6] && stage_op[6].kind == OP_DIAG) &&
      en_tap_write == (alive[6] && stage_op[6].kind == OP_TAP) &&
      en_alpha_write == (alive[6] && stage_op[6].kind == OP_ALPHA) &&
      en_n1 == (alive[6] && (stage_op[6].kind == OP_GAIN || stage_op[6].kind == OP_MATRIX)) &&
      en_n2 == (alive[7] && (stage_op[7].kind == OP_GAIN || stage_op[7].kind == OP_MATRIX)) &&
      en_k_write == (alive[8] && stage_op[8].kind == OP_GAIN) &&
      en_c_write == (alive[8] && stage_op[8].kind == OP_MATRIX) &&
      mem_enable_q == ((4'(u_read) << channel_u) |
                       (4'(c_issue || (((en_c_write && !bus_slot_next) || c_hold) && !c_write_skip)) <<
                        c_channel)) &&
      mem_write_q == (4'(((en_c_write && !bus_slot_next) || c_hold) && !c_write_skip) << c_channel) &&
      tap_enable_q == (pf_issue || (tc_write && !tc_write_skip)) &&
      tap_write_q == (tc_write && !tc_write_skip)));
  /* verilator lint_on SYNCASYNCNET */

endmodule

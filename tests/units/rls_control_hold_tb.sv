`timescale 1ns/1ps

module rls_control_hold_tb #(
  parameter int LANES = 2
);

  localparam real PERIOD = 7.52;
  localparam bit  EARLY_START = (LANES != 4);

  localparam logic [1:0] CHANNEL = 2'd1;
  localparam logic [1:0] PROFILE = 2'd2;
  localparam logic [7:0] SET = 8'd31;
  localparam logic [3:0] SHIFT = 4'd6;
  localparam logic [7:0] APPLY_SET = SET + 8'(8 * LANES);

  // the rx beat is on the port one cycle after snap_start, and its error joins 12 cycles later
  localparam int RX_DELAY = 1;
  localparam int ERROR_DELAY = 13;
  localparam int COMMIT_DELAY = 193;

  // at LANES = 4 snap_valid follows its rx beat through the FIR job
  localparam int VALID_DELAY = 12;
  localparam logic [31:0] ERROR = {16'hFD40, 16'h0380};

  localparam int SWAP_DELAY = 48;
  localparam int SETTLE = 160;
  localparam int PROBE_LIMIT = 300;
  localparam int TAIL_MARGIN = 4;
  localparam int UPDATE_LIMIT = 500;
  localparam int QUIET_CYCLES = 24;

  localparam logic [2:0] K_IDLE = 3'd0;
  localparam logic [2:0] K_SUM = 3'd2;
  localparam logic [2:0] K_RECIP = 3'd3;
  localparam logic [2:0] K_GAIN = 3'd4;
  localparam logic [2:0] K_TAP = 3'd5;

  localparam int SAMPLE = 0;
  localparam int CHIRP = 1;

  localparam int LEAD_COMMIT = 0;
  localparam int LEAD_SUM = 1;
  localparam int STROBE_START = 0;
  localparam int STROBE_ABANDON = 1;
  localparam int FIRST_OFFSET = -2;
  localparam int LAST_OFFSET = 3;

  import "DPI-C" function int rls_control_hold_errors();

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic             snap_start = 1'b0;
  logic             snap_abandon = 1'b0;
  logic             snap_valid = 1'b0;
  logic             snap_late = 1'b0;
  logic [1:0]       snap_channel = '0;
  logic [1:0]       snap_profile = '0;
  logic [7:0]       snap_set = '0;
  logic [7:0]       snap_stamp = '0;
  logic [3:0]       snap_forget_shift = '0;
  logic [7:0][31:0] snap_window = '0;
  logic [31:0]      snap_error = '0;
  logic [7:0]       cycle_count;
  logic             chirp_start = 1'b0;
  logic             swap_pending = 1'b0;

  logic             rls_tap_valid;
  logic [1:0]       rls_tap_channel;
  logic [1:0]       rls_tap_profile;
  logic             rls_tap_late;
  logic [2:0]       rls_tap_index;
  logic [47:0]      rls_tap_data;
  logic             rls_tap_apply;
  logic [7:0]       rls_apply_set;
  logic             rls_apply_now;
  logic             rls_commit_busy;
  logic             rls_late_live;
  logic [1:0]       rls_late_channel;
  logic [1:0]       rls_late_profile;
  logic             rls_late_held;
  logic             update_committed;
  logic             update_restarted;

  logic             bus_slot;
  logic             bus_slot_next;
  logic [3:0]       slot_count;
  logic [3:0]       matrix_enable;
  logic [3:0]       matrix_write;
  logic [3:0][7:0]  matrix_address;
  logic [3:0][47:0] matrix_wdata;
  logic [3:0][47:0] matrix_rdata;
  logic             tap_enable;
  logic             tap_write;
  logic [7:0]       tap_address;
  logic [47:0]      tap_wdata;
  logic [47:0]      tap_rdata;

  slc_rls #(
    .LANES(LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .snap_start       (snap_start),
    .snap_abandon     (snap_abandon),
    .snap_valid       (snap_valid),
    .snap_late        (snap_late),
    .snap_channel     (snap_channel),
    .snap_profile     (snap_profile),
    .snap_set         (snap_set),
    .snap_stamp       (snap_stamp),
    .snap_forget_shift(snap_forget_shift),
    .snap_window      (snap_window),
    .snap_error       (snap_error),
    .cycle_count      (cycle_count),
    .chirp_start      (chirp_start),
    .swap_pending     (swap_pending),
    .rls_tap_valid    (rls_tap_valid),
    .rls_tap_channel  (rls_tap_channel),
    .rls_tap_profile  (rls_tap_profile),
    .rls_tap_late     (rls_tap_late),
    .rls_tap_index    (rls_tap_index),
    .rls_tap_data     (rls_tap_data),
    .rls_tap_apply    (rls_tap_apply),
    .rls_apply_set    (rls_apply_set),
    .rls_apply_now    (rls_apply_now),
    .rls_commit_busy  (rls_commit_busy),
    .rls_late_live    (rls_late_live),
    .rls_late_channel (rls_late_channel),
    .rls_late_profile (rls_late_profile),
    .rls_late_held    (rls_late_held),
    .update_committed (update_committed),
    .update_restarted (update_restarted),
    .bus_slot         (bus_slot),
    .bus_slot_next    (bus_slot_next),
    .matrix_enable    (matrix_enable),
    .matrix_write     (matrix_write),
    .matrix_address   (matrix_address),
    .matrix_wdata     (matrix_wdata),
    .matrix_rdata     (matrix_rdata),
    .tap_enable       (tap_enable),
    .tap_write        (tap_write),
    .tap_address      (tap_address),
    .tap_wdata        (tap_wdata),
    .tap_rdata        (tap_rdata),
    .bus_landing      (5'd0),
    .bus_word         (8'd0),
    .bus_wdata        (48'd0)
  );

  always #(PERIOD / 2) clk = ~clk;

  // cycle counter and bus slot, both from the core reset as in slc_fir and slc_profile_store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count   <= '0;
      slot_count    <= '0;
      bus_slot      <= 1'b0;
      bus_slot_next <= 1'b0;
    end else begin
      cycle_count   <= cycle_count + 8'd1;
      slot_count    <= slot_count + 4'd1;
      bus_slot      <= (slot_count == 4'd14);
      bus_slot_next <= (slot_count == 4'd13);
    end
  end

  function automatic int entry_of(int row, int col);
    return 8 * row - row * (row - 1) / 2 + (col - row);
  endfunction

  // the diagonal of P stays between 0.5 and 1, well inside the restart bound
  function automatic logic [47:0] matrix_word(int memory, int address);
    if (memory == int'(CHANNEL) && address / 64 == int'(PROFILE)) begin
      for (int i = 0; i < 8; i++) begin
        if (entry_of(i, i) == address % 64) begin
          return {24'd0, 24'h08_0000 + 24'(i * 'h1_0000)};
        end
        for (int j = i + 1; j < 8; j++) begin
          if (entry_of(i, j) == address % 64) begin
            return {24'(24'h00_4000 - 24'(j * 'h800)), 24'(24'h00_2000 + 24'(i * 'h400))};
          end
        end
      end
    end
    return {24'(address * 131 + memory), 24'(address * 7)};
  endfunction

  function automatic logic [47:0] tap_word(int address);
    return {24'(24'h01_0000 + 24'(address * 'h123)), 24'(24'h20_0000 - 24'(address * 'h321))};
  endfunction

  // profile memories
  logic [47:0]      matrix_memory [4][256];
  logic [47:0]      tap_memory [256];
  logic [3:0][47:0] matrix_out;
  logic [3:0]       matrix_capture;
  logic [47:0]      tap_out;
  logic             tap_capture;
  logic             reload = 1'b0;

  // macro output register, then the capture register at the macro pins: a read enabled
  // in cycle t gives its data in t + 2, and the data hold until the next read
  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (matrix_enable[m] && matrix_write[m]) begin
        matrix_memory[m][matrix_address[m]] <= matrix_wdata[m];
      end else if (matrix_enable[m]) begin
        matrix_out[m] <= matrix_memory[m][matrix_address[m]];
      end
      matrix_capture[m] <= matrix_enable[m] && !matrix_write[m];
      if (matrix_capture[m]) begin
        matrix_rdata[m] <= matrix_out[m];
      end
    end
    if (tap_enable && tap_write) begin
      tap_memory[tap_address] <= tap_wdata;
    end else if (tap_enable) begin
      tap_out <= tap_memory[tap_address];
    end
    tap_capture <= tap_enable && !tap_write;
    if (tap_capture) begin
      tap_rdata <= tap_out;
    end

    if (reload) begin
      for (int a = 0; a < 256; a++) begin
        for (int m = 0; m < 4; m++) begin
          matrix_memory[m][a] <= matrix_word(m, a);
        end
        tap_memory[a] <= tap_word(a);
      end
    end
  end

  // engine pulses
  int         writes = 0;
  int         commits = 0;
  int         restarts = 0;
  int         applies = 0;
  logic [7:0] commit_count;
  logic [7:0] apply_set;
  logic       apply_now;

  always @(posedge clk) begin
    if (rst_n) begin
      writes <= writes + $countones(matrix_enable & matrix_write) + int'(tap_enable && tap_write);
      if (update_committed) begin
        commits      <= commits + 1;
        commit_count <= cycle_count;
      end
      if (update_restarted) begin
        restarts <= restarts + 1;
      end
      if (rls_tap_apply) begin
        applies   <= applies + 1;
        apply_set <= rls_apply_set;
        apply_now <= rls_apply_now;
      end
    end
  end

  // the monitor alone writes the counters, and a pass reads what they gained since it began
  int writes_from;
  int commits_from;
  int restarts_from;
  int applies_from;

  function automatic void mark_counts();
    writes_from   = writes;
    commits_from  = commits;
    restarts_from = restarts;
    applies_from  = applies;
  endfunction

  function automatic int new_writes();
    return writes - writes_from;
  endfunction

  function automatic int new_commits();
    return commits - commits_from;
  endfunction

  function automatic int new_restarts();
    return restarts - restarts_from;
  endfunction

  function automatic int new_applies();
    return applies - applies_from;
  endfunction

  function automatic logic [7:0][31:0] window();
    logic [7:0][31:0] x;
    for (int i = 0; i < 8; i++) begin
      x[i] = {16'(16'h0600 - 16'(i * 'h0B0)), 16'(16'h0900 + 16'(i * 'h140))};
    end
    return x;
  endfunction

  // stimulus changes at the falling edge, as a register output would settle
  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic reload_memories();
    reload = 1'b1;
    next_cycle();
    reload = 1'b0;
  endtask

  logic [3:0] phase = '0;

  task automatic wait_phase();
    while (slot_count != phase) begin
      next_cycle();
    end
  endtask

  // snap_start opens the update below LANES = 4, and snap_valid brings all of it at 4
  function automatic void present_start();
    snap_start        = EARLY_START;
    snap_channel      = CHANNEL;
    snap_profile      = PROFILE;
    snap_set          = SET;
    snap_forget_shift = SHIFT;
    snap_window       = window();
    if (!EARLY_START) begin
      snap_valid = 1'b1;
      snap_stamp = cycle_count - 8'(VALID_DELAY);
      snap_error = ERROR;
      snap_late  = 1'b0;
    end
  endfunction

  function automatic string state_name();
    case (dut.k_state)
      K_SUM:   return "k sum";
      K_RECIP: return "k recip";
      K_GAIN:  return "k gain";
      K_TAP:   return dut.pf_done ? "k tap, waits for the error" : "k tap, prefetch";
      K_IDLE: begin
        if (dut.u_run) return "u";
        if (dut.u_tail) return "alpha";
        if (dut.live != '0) return "alpha in flight";
        return "idle";
      end
      default: return "unknown";
    endcase
  endfunction

  // results
  int          points = 0;
  int          failures = 0;
  int          strobe_points = 0;
  int          strobe_failures = 0;
  int          sum_points [2] = '{0, 0};
  int          sum_offset;
  int          wait_offset;
  logic [47:0] reference_matrix [4][256];
  logic [47:0] reference_taps [256];
  int          reference_writes;
  int          reference_restarts;

  function automatic void keep_reference();
    reference_matrix   = matrix_memory;
    reference_taps     = tap_memory;
    reference_writes   = new_writes();
    reference_restarts = new_restarts();
  endfunction

  function automatic string memory_difference();
    for (int a = 0; a < 256; a++) begin
      for (int m = 0; m < 4; m++) begin
        if (matrix_memory[m][a] !== reference_matrix[m][a]) begin
          return $sformatf("matrix %0d word %0d is %h, the reference update left %h", m, a,
                           matrix_memory[m][a], reference_matrix[m][a]);
        end
      end
      if (tap_memory[a] !== reference_taps[a]) begin
        return $sformatf("tap word %0d is %h, the reference update left %h", a, tap_memory[a], reference_taps[a]);
      end
    end
    return "";
  endfunction

  // offset 0 is left out: accept would win over the abort and keep the bank live, and slc_fir
  // never raises both in one cycle, as the replica stream carries at most one beat in 16 cycles
  task automatic abandoned_update(input int kind, input int offset, output string state,
                                  output int closed, output string problem);
    state   = "";
    closed  = -1;
    problem = "";
    wait_phase();
    mark_counts();
    present_start();
    for (int i = 0; i <= offset + SETTLE; i++) begin
      if (i > 0) begin
        snap_start = 1'b0;
      end
      // slc_fir turns a chirp-start beat into snap_abandon one cycle after chirp_start
      chirp_start  = (kind == CHIRP) && (i == offset - 1);
      snap_abandon = (i == offset);
      swap_pending = (kind == CHIRP) && (i >= offset) && (i < offset - 1 + SWAP_DELAY);
      if (i == offset) begin
        state = state_name();
      end
      if (offset == PROBE_LIMIT && sum_offset < 0 && dut.k_state == K_SUM) begin
        sum_offset = i;
      end
      if (offset == PROBE_LIMIT && wait_offset < 0 && dut.k_state == K_TAP && dut.pf_done) begin
        wait_offset = i;
      end
      if (i > offset && closed < 0 && !dut.control_awake) begin
        closed = i - offset;
      end
      next_cycle();
    end
    snap_abandon = 1'b0;
    chirp_start  = 1'b0;
    swap_pending = 1'b0;

    if (closed < 0) begin
      problem = "the control gate stays open after the abort";
    end else if (dut.live != '0 || dut.k_state != K_IDLE || dut.u_run || dut.u_tail || dut.pf_run) begin
      problem = "the engine is not idle after the abort";
    end else if (new_writes() != 0 || new_commits() != 0) begin
      problem = $sformatf("the abandoned update wrote %0d words and committed %0d times", new_writes(),
                          new_commits());
    end
  endtask

  task automatic checked_update(input bit record, output string problem);
    wait_phase();
    update_now(record, problem);
  endtask

  task automatic update_now(input bit record, output string problem);
    int         quiet;
    logic [7:0] stamp;
    bit         accepted;
    problem  = "";
    accepted = 1'b0;
    quiet    = 0;
    mark_counts();
    present_start();
    stamp = snap_stamp;
    for (int i = 0; i < UPDATE_LIMIT && quiet < QUIET_CYCLES; i++) begin
      if (i == 1) begin
        snap_start = 1'b0;
        snap_valid = 1'b0;
        accepted   = (dut.live != '0);
      end
      if (EARLY_START && i == RX_DELAY) begin
        stamp = cycle_count;
      end
      if (EARLY_START) begin
        snap_valid = (i == ERROR_DELAY);
      end
      if (EARLY_START && i == ERROR_DELAY) begin
        snap_stamp = stamp;
        snap_error = ERROR;
        snap_late  = 1'b0;
      end
      quiet = (new_commits() != 0 && !dut.control_awake) ? quiet + 1 : 0;
      next_cycle();
    end
    snap_valid = 1'b0;

    if (!accepted) begin
      problem = "the snapshot was not accepted";
    end else if (new_commits() != 1) begin
      problem = $sformatf("%0d commits", new_commits());
    end else if (commit_count != stamp + 8'(COMMIT_DELAY)) begin
      problem = $sformatf("committed at cycle_count %0d, the commit point is %0d", commit_count,
                          stamp + 8'(COMMIT_DELAY));
    end else if (quiet < QUIET_CYCLES) begin
      problem = $sformatf("the engine was not idle within %0d cycles", UPDATE_LIMIT);
    end else if (new_applies() != 1 || apply_set != APPLY_SET || apply_now) begin
      problem = $sformatf("%0d apply pulses, the last for set %0d", new_applies(), apply_set);
    end else if (record) begin
      keep_reference();
    end else if (new_restarts() != reference_restarts) begin
      problem = $sformatf("%0d restarts, the reference update had %0d", new_restarts(), reference_restarts);
    end else if (new_writes() != reference_writes) begin
      problem = $sformatf("%0d words written, the reference update wrote %0d", new_writes(), reference_writes);
    end else begin
      problem = memory_difference();
    end
  endtask

  function automatic string kind_name(int kind);
    return (kind == CHIRP) ? "chirp" : "sample";
  endfunction

  task automatic abort_point(input int kind, input int offset);
    string state;
    string problem;
    string update_problem;
    int    closed;
    int    errors_before;
    int    fired;
    errors_before = rls_control_hold_errors();
    reload_memories();
    abandoned_update(kind, offset, state, closed, problem);
    reload_memories();
    checked_update(1'b0, update_problem);
    fired = rls_control_hold_errors() - errors_before;
    if (problem == "") begin
      problem = update_problem;
    end
    if (fired != 0) begin
      problem = (problem == "") ? $sformatf("%0d assertion failures", fired) :
                                  $sformatf("%0d assertion failures, %s", fired, problem);
    end
    points++;
    if (state == "k sum") begin
      sum_points[kind]++;
    end
    if (problem == "") begin
      $display("phase %0d, %s abort at +%0d, %s: pass, gate shut after %0d cycles", phase, kind_name(kind),
               offset, state, closed);
    end else begin
      failures++;
      $display("phase %0d, %s abort at +%0d, %s: fail, %s", phase, kind_name(kind), offset, state, problem);
    end
  endtask

  function automatic string strobe_name(int strobe);
    if (strobe == STROBE_ABANDON) return "snap_abandon";
    return EARLY_START ? "snap_start" : "snap_valid";
  endfunction

  function automatic string offset_name(int offset);
    return (offset < 0) ? $sformatf("%0d", offset) : $sformatf("+%0d", offset);
  endfunction

  function automatic string lead_name(int lead);
    return (lead == LEAD_SUM) ? "a sum-step abort" : "a commit";
  endfunction

  // an update that commits, or one abandoned in k's sum step, left in its first cycle with
  // no busy flag, where the hold starts to count down
  task automatic lead_update(input int lead, output string problem);
    logic [7:0] stamp;
    bit         ended;
    problem = "";
    ended   = 1'b0;
    wait_phase();
    mark_counts();
    present_start();
    for (int i = 0; i < UPDATE_LIMIT && !(ended && !dut.control_busy); i++) begin
      if (i == 1) begin
        snap_start = 1'b0;
        snap_valid = 1'b0;
      end
      if (EARLY_START && i == RX_DELAY) begin
        stamp = cycle_count;
      end
      if (EARLY_START && lead == LEAD_COMMIT) begin
        snap_valid = (i == ERROR_DELAY);
        if (i == ERROR_DELAY) begin
          snap_stamp = stamp;
          snap_error = ERROR;
          snap_late  = 1'b0;
        end
      end
      snap_abandon = (lead == LEAD_SUM) && !ended && dut.k_state == K_SUM;
      ended        = ended || snap_abandon || new_commits() != 0;
      next_cycle();
    end
    snap_valid   = 1'b0;
    snap_abandon = 1'b0;

    if (!ended) begin
      problem = (lead == LEAD_SUM) ? "the lead update never reached k sum" : "the lead update did not commit";
    end else if (dut.control_busy) begin
      problem = "the engine stays busy after the lead update";
    end else if (lead == LEAD_SUM && (new_writes() != 0 || new_commits() != 0)) begin
      problem = "the abandoned lead update wrote to memory";
    end else if (lead == LEAD_COMMIT) begin
      problem = memory_difference();
    end
  endtask

  // a strobe at offset cycles from the first cycle in which control_awake is low, then the
  // update that it starts, or the next one, against the reference
  task automatic strobe_point(input int lead, input int strobe, input int offset);
    string problem;
    int    errors_before;
    int    fired;
    int    position;
    int    closed_for;
    errors_before = rls_control_hold_errors();
    reload_memories();
    lead_update(lead, problem);
    reload_memories();

    closed_for = 0;
    position   = LAST_OFFSET + 1;
    if (problem == "" && !dut.control_awake) begin
      problem = "the control gate closed before the strobe could be placed";
    end
    for (int i = 0; i < SETTLE && problem == ""; i++) begin
      position = dut.control_awake ? -int'(dut.control_count) : closed_for;
      if (position == offset) begin
        break;
      end
      closed_for += int'(!dut.control_awake);
      next_cycle();
    end
    if (problem == "" && position != offset) begin
      problem = "the control gate did not close";
    end

    if (problem == "" && strobe == STROBE_START) begin
      update_now(1'b0, problem);
    end else if (problem == "") begin
      snap_abandon = 1'b1;
      next_cycle();
      snap_abandon = 1'b0;
      if (dut.control_busy || (offset >= 0 && dut.control_awake)) begin
        problem = "the abort with no update in flight woke the engine";
      end else begin
        checked_update(1'b0, problem);
      end
    end

    fired = rls_control_hold_errors() - errors_before;
    if (fired != 0) begin
      problem = (problem == "") ? $sformatf("%0d assertion failures", fired) :
                                  $sformatf("%0d assertion failures, %s", fired, problem);
    end
    strobe_points++;
    if (problem == "") begin
      $display("phase %0d, %s at %s from the close after %s: pass", phase, strobe_name(strobe),
               offset_name(offset), lead_name(lead));
    end else begin
      strobe_failures++;
      $display("phase %0d, %s at %s from the close after %s: fail, %s", phase, strobe_name(strobe),
               offset_name(offset), lead_name(lead), problem);
    end
  endtask

  initial begin
    string problem;
    int    last;

    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (4) next_cycle();

    reload_memories();
    checked_update(1'b1, problem);
    if (problem != "" || rls_control_hold_errors() != 0) begin
      failures++;
      $display("reference update: fail, %s", problem);
    end else begin
      $display("reference update: %0d words written, %0d restarts", reference_writes, reference_restarts);
    end

    // the same update with every clock gate of the engine held open
    reload_memories();
    scan_en = 1'b1;
    checked_update(1'b0, problem);
    scan_en = 1'b0;
    if (problem != "" || rls_control_hold_errors() != 0) begin
      failures++;
      $display("open gate update: fail, %s", problem);
    end else begin
      $display("open gate update: matches the reference");
    end

    // the abort strobe exists only below LANES = 4
    if (EARLY_START) begin
      // every phase of the bus slot, each with a probe for the sum step and the wait for the error
      for (int p = 0; p < 16; p++) begin
        phase       = 4'(p);
        sum_offset  = -1;
        wait_offset = -1;
        abort_point(SAMPLE, PROBE_LIMIT);
        if (sum_offset < 0 || wait_offset < 0) begin
          failures++;
          $display("phase %0d, probe: fail, k missed its sum step or the wait for the error", p);
          continue;
        end
        $display("phase %0d, probe: k sum at +%0d, waits for the error from +%0d", p, sum_offset, wait_offset);
        last = wait_offset + TAIL_MARGIN;
        for (int kind = SAMPLE; kind <= CHIRP; kind++) begin
          for (int offset = 1; offset <= last; offset++) begin
            abort_point(kind, offset);
          end
        end
      end

      for (int kind = SAMPLE; kind <= CHIRP; kind++) begin
        if (sum_points[kind] != 16) begin
          failures++;
          $display("%0d %s aborts fell in k sum, one for each phase expected", sum_points[kind], kind_name(kind));
        end
      end

      $display("%0d abort points, %0d in k sum, %0d failed", points, sum_points[SAMPLE] + sum_points[CHIRP], failures);
    end

    // a strobe from two cycles before the control gate closes to three after it
    for (int p = 0; p < 16; p++) begin
      phase = 4'(p);
      for (int lead = LEAD_COMMIT; lead <= (EARLY_START ? LEAD_SUM : LEAD_COMMIT); lead++) begin
        for (int strobe = STROBE_START; strobe <= (EARLY_START ? STROBE_ABANDON : STROBE_START); strobe++) begin
          for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
            strobe_point(lead, strobe, offset);
          end
        end
      end
    end
    $display("%0d strobe points, %0d failed", strobe_points, strobe_failures);

    if (failures == 0 && strobe_failures == 0 && rls_control_hold_errors() == 0) begin
      $display("rls control hold: pass");
    end else begin
      $display("rls control hold: fail");
    end
    $finish;
  end

endmodule

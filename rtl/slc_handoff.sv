module slc_handoff #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              chirp_start,
  input  logic [1:0]        chirp_profile,

  input  logic              rls_tap_valid,
  input  logic [1:0]        rls_tap_channel,
  input  logic [1:0]        rls_tap_profile,
  input  logic              rls_tap_late,
  input  logic [2:0]        rls_tap_index,
  input  logic [47:0]       rls_tap_data,
  input  logic              rls_tap_apply,
  input  logic [7:0]        rls_apply_set,
  input  logic              rls_apply_now,
  input  logic              rls_commit_busy,
  input  logic              rls_late_live,
  input  logic [1:0]        rls_late_channel,
  input  logic [1:0]        rls_late_profile,
  input  logic              rls_late_held,
  output logic              swap_pending,

  output logic              load_enable,
  output logic [7:0]        load_address,
  input  logic [47:0]       tap_rdata,
  input  logic              bus_slot,
  input  logic              bus_slot_next,

  input  logic              rx_set_begin,
  input  logic [7:0]        rx_set_index,
  input  logic [3:0]        slot_accept,
  input  logic [3:0]        slot_valid,
  input  logic [3:0][7:0]   slot_set,
  input  logic [3:0]        slot_early,
  input  logic              job_valid,
  input  logic [1:0]        job_channel,
  input  logic              fir_prior_busy,
  input  logic              fir_quiet_next,
  output logic [3:0]        copy_block,

  output logic [31:0][31:0] active_bank
);

  // Below LANES = 4 the taps of a late update are copied before the first job of a set that
  // is not early. At LANES = 4 they wait for set E. Channels 0 and 1 take their next snapshots
  // at sets 15 and 31, before set E, so they keep the late taps in a segment of their own,
  // which the next commit of the channel neither overwrites nor is copied in place of.
  localparam logic [3:0] LATE_SEGMENTS = (LANES == 4) ? 4'b0011 : 4'b0000;
  localparam logic [7:0] LATE_SET      = 8'(8 * LANES);

  logic              load_wait;
  logic [5:0]        load_count;
  logic [5:0]        load_count_next;
  logic [1:0]        load_profile;
  logic              load_issue;
  logic              load1_valid;
  logic [4:0]        load1_word;
  logic              load2_valid;
  logic [4:0]        load2_word;
  logic              load_done;
  logic              swap_window;
  logic              swap_fire;

  logic [47:0]       write_source;
  logic [3:0]        write_segment;
  logic [2:0]        write_index;
  logic [31:0]       write_data;
  logic              write_clk;

  logic              apply_valid;
  logic [1:0]        apply_channel;
  logic [7:0]        apply_target;
  logic              apply_now;
  logic              apply_late;
  logic [3:0]        late_copy;
  logic              apply_clk;
  logic [3:0]        pending;
  logic [3:0][7:0]   apply_set;
  logic [3:0]        target_hit;
  logic [3:0]        target_begun;
  logic [3:0]        slot_due;
  logic [3:0]        slot_at_target;
  logic [3:0]        copy_now;
  logic [3:0]        update_select;
  logic [3:0]        shadow_due;
  logic [3:0]        late_due;
  logic [3:0]        take_late;
  logic [3:0]        late_hit;

  function automatic logic [15:0] round_tap(input logic [23:0] value);
    logic signed [24:0] widened;
    logic [16:0]        sum;
    widened = {value[23], value};
    sum     = 17'((widened + 25'sd128) >>> 8);
    if (sum[16] != sum[15]) begin
      return sum[16] ? 16'h8000 : 16'h7FFF;
    end
    return sum[15:0];
  endfunction

  // Profile load: 32 reads of the named profile. A read is issued only when
  // no tap commit is running and the cycle is not a bus slot; the word count
  // moves on only for a read that was issued.
  assign load_enable     = load_issue & ~rls_commit_busy;
  assign load_count_next = load_count + {5'd0, load_enable};

  // load port, without asynchronous reset as it drives the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_issue <= 1'b0;
    end else if (chirp_start) begin
      load_issue   <= ~bus_slot_next & ~rls_commit_busy;
      load_address <= {1'b0, chirp_profile, 5'd0};
    end else begin
      load_issue   <= load_wait & ~load_count_next[5] & ~bus_slot_next & ~rls_commit_busy;
      load_address <= {1'b0, load_profile, load_count_next[4:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_wait    <= 1'b0;
      load_count   <= '0;
      load_profile <= '0;
      load1_valid  <= 1'b0;
      load1_word   <= '0;
      load2_valid  <= 1'b0;
      load2_word   <= '0;
      load_done    <= 1'b0;
      swap_window  <= 1'b0;
    end else begin
      if (chirp_start) begin
        load_wait    <= 1'b1;
        load_count   <= '0;
        load_profile <= chirp_profile;
      end else begin
        load_wait    <= load_wait & ~load_count_next[5];
        load_count   <= load_count_next;
      end
      load1_valid <= load_enable & ~chirp_start;
      load1_word  <= load_address[4:0];
      load2_valid <= load1_valid & ~chirp_start;
      load2_word  <= load1_word;
      if (chirp_start || swap_fire) begin
        load_done <= 1'b0;
      end else if (load2_valid && load2_word == 5'd31) begin
        load_done <= 1'b1;
      end
      if (chirp_start) begin
        swap_window <= 1'b1;
      end else if (swap_fire) begin
        swap_window <= 1'b0;
      end
    end
  end

  // swap once the last load word is in and no job of the old chirp can read the bank
  assign swap_fire    = load_done & ~fir_prior_busy & fir_quiet_next;
  assign swap_pending = swap_window;

  // shadow write port, shared by the load and the engine's taps
  assign write_source = load2_valid ? tap_rdata : rls_tap_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_segment <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        write_segment[c] <= load2_valid ? (load2_word[4:3] == 2'(c))
                                        : (rls_tap_valid & (rls_tap_channel == 2'(c)) &
                                           ~(LATE_SEGMENTS[c] & rls_tap_late));
      end
    end
  end

  slc_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (load2_valid | rls_tap_valid),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      write_data  <= '0;
    end else if (load2_valid || rls_tap_valid) begin
      write_index <= load2_valid ? load2_word[2:0] : rls_tap_index;
      write_data  <= {round_tap(write_source[47:24]), round_tap(write_source[23:0])};
    end
  end

  // Applications of committed taps. None is taken between a chirp start and the swap, and
  // a late update of another profile than the current chirp's reaches only the memory.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_valid   <= 1'b0;
      apply_channel <= '0;
      apply_target  <= '0;
      apply_now     <= 1'b0;
      apply_late    <= 1'b0;
    end else begin
      apply_valid <= rls_tap_apply & ~swap_window & ~chirp_start & (rls_tap_profile == load_profile);
      if (rls_tap_apply) begin
        apply_channel <= rls_tap_channel;
        apply_target  <= rls_apply_set;
        apply_now     <= rls_apply_now;
        apply_late    <= rls_tap_late;
      end
    end
  end

  slc_clock_gate u_apply_gate (
    .clk        (clk),
    .enable     (apply_valid),
    .test_enable(scan_en),
    .gated_clk  (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_set <= '0;
    end else if (apply_valid && !(apply_late && LATE_SEGMENTS[apply_channel])) begin
      apply_set[apply_channel] <= apply_target;
    end
  end

  // A pending copy is due for a slot whose set began at or after the apply
  // set, which each slot records when it is filled, so a channel that was
  // disabled for 128 sets or more still takes the taps at its first job. That
  // job is held back until the copy has landed, and the copy waits for a
  // running job of the same channel to finish its reads. A chirp start
  // cancels a copy that is not yet due; a due one belongs to a beat of the
  // old chirp and still lands. Below LANES = 4 the copy of a late update is
  // due at the first job of a set that is not early, so early sets never see
  // it. At LANES = 4 a late segment's copy is due from set E, and when the shadow
  // copy is due at the same job, the newer taps in the shadow win.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      target_hit[c]     = pending[c] & rx_set_begin & (rx_set_index == apply_set[c]);
      shadow_due[c]     = pending[c] & slot_due[c];
      copy_block[c]     = slot_valid[c] & (shadow_due[c] | (late_copy[c] & ~slot_early[c]) |
                                           late_due[c]);
      copy_now[c]       = copy_block[c] & ~(job_valid & (job_channel == 2'(c)));
      take_late[c]      = late_due[c] & ~shadow_due[c];
      slot_at_target[c] = slot_set[c] == apply_set[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= '0;
      late_copy     <= '0;
      target_begun  <= '0;
      slot_due      <= '0;
      update_select <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (chirp_start && !(copy_block[c] && !take_late[c])) begin
          pending[c]      <= 1'b0;
          late_copy[c]    <= 1'b0;
          target_begun[c] <= 1'b0;
        end else if (apply_valid && apply_channel == 2'(c) && !(apply_late && LATE_SEGMENTS[c])) begin
          pending[c]      <= ~apply_now;
          late_copy[c]    <= apply_now;
          target_begun[c] <= 1'b0;
        end else if (copy_now[c] && !take_late[c]) begin
          pending[c]      <= 1'b0;
          late_copy[c]    <= 1'b0;
          target_begun[c] <= 1'b0;
        end else if (target_hit[c]) begin
          target_begun[c] <= 1'b1;
        end

        if (slot_accept[c]) begin
          slot_due[c] <= target_begun[c] | target_hit[c];
        end else if (apply_valid && apply_channel == 2'(c) && !(apply_late && LATE_SEGMENTS[c])) begin
          slot_due[c] <= 1'b0;
        end

        update_select[c] <= swap_fire | copy_now[c];
      end
    end
  end

  // banks, one clock gate per segment
  for (genvar c = 0; c < 4; c++) begin : g_segment
    logic             shadow_clk;
    logic             active_clk;
    logic [7:0][31:0] shadow;
    logic [7:0][31:0] active;
    logic [7:0][31:0] source;

    slc_clock_gate u_shadow_gate (
      .clk        (clk),
      .enable     (write_segment[c]),
      .test_enable(scan_en),
      .gated_clk  (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow <= '0;
      end else if (write_segment[c]) begin
        shadow[write_index] <= write_data;
      end
    end

    slc_clock_gate u_active_gate (
      .clk        (clk),
      .enable     (update_select[c]),
      .test_enable(scan_en),
      .gated_clk  (active_clk)
    );

    if (LATE_SEGMENTS[c]) begin : g_late
      logic             late_write;
      logic             late_clk;
      logic [7:0][31:0] late;
      logic             waiting;
      logic             begun;
      logic             slot_begun;
      logic             from_late;
      logic             late_apply;

      assign late_apply = apply_valid & apply_late & (apply_channel == 2'(c));
      assign late_hit[c] = waiting & rx_set_begin & (rx_set_index == LATE_SET);
      assign late_due[c] = waiting & slot_begun;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          late_write <= 1'b0;
          waiting    <= 1'b0;
          begun      <= 1'b0;
          slot_begun <= 1'b0;
          from_late  <= 1'b0;
        end else begin
          late_write <= ~load2_valid & rls_tap_valid & rls_tap_late & (rls_tap_channel == 2'(c));

          if (chirp_start && !(slot_valid[c] && late_due[c])) begin
            waiting <= 1'b0;
            begun   <= 1'b0;
          end else if (late_apply) begin
            waiting <= 1'b1;
            begun   <= 1'b0;
          end else if (copy_now[c]) begin
            waiting <= 1'b0;
            begun   <= 1'b0;
          end else if (late_hit[c]) begin
            begun <= 1'b1;
          end

          if (slot_accept[c]) begin
            slot_begun <= begun | late_hit[c];
          end else if (late_apply) begin
            slot_begun <= 1'b0;
          end

          from_late <= copy_now[c] & take_late[c] & ~swap_fire;
        end
      end

      slc_clock_gate u_late_gate (
        .clk        (clk),
        .enable     (late_write),
        .test_enable(scan_en),
        .gated_clk  (late_clk)
      );

      always_ff @(posedge late_clk or negedge rst_n) begin
        if (!rst_n) begin
          late <= '0;
        end else if (late_write) begin
          late[write_index] <= write_data;
        end
      end

      assign source = from_late ? late : shadow;
    end else begin : g_shadow
      assign late_hit[c] = 1'b0;
      assign late_due[c] = 1'b0;
      assign source      = shadow;
    end

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active <= '0;
      end else if (update_select[c]) begin
        active <= source;
      end
    end

    assign active_bank[c*8 +: 8] = active;
  end

  // the assertions sample the reset on the clock, the flops take it asynchronously;
  // rst_n |=> passes over the first edge, which sees the power-on state
  /* verilator lint_off SYNCASYNCNET */
  load_outside_slot: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(load_enable && (bus_slot || rls_commit_busy)));

  single_writer: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(load2_valid && rls_tap_valid));

  // a late update of the running profile is in the shadow bank before its channel's first job
  // of a set that is not early, so the copy holds that job back
  late_before_job: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(!swap_window && !chirp_start &&
                ((rls_late_live && rls_late_profile == load_profile &&
                  slot_valid[rls_late_channel] && !slot_early[rls_late_channel]) ||
                 (apply_valid && apply_now && slot_valid[apply_channel] && !slot_early[apply_channel]))));

  // a late update of an earlier chirp start is in the tap memory before the load reads it
  late_before_load: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(load_enable && rls_late_held));

  // a commit that is not late lands before its apply set begins, so a slot of that set is due
  target_slot_due: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(|(pending & slot_valid & slot_at_target & ~slot_due)));
  /* verilator lint_on SYNCASYNCNET */

endmodule

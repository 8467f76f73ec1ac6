module slc_fir #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              rx0_tvalid,
  input  logic [31:0]       rx0_tdata,
  input  logic              rx1_tvalid,
  input  logic [31:0]       rx1_tdata,
  input  logic              rx2_tvalid,
  input  logic [31:0]       rx2_tdata,
  input  logic              rx3_tvalid,
  input  logic [31:0]       rx3_tdata,

  output logic              out0_tvalid,
  output logic [31:0]       out0_tdata,
  output logic              out1_tvalid,
  output logic [31:0]       out1_tdata,
  output logic              out2_tvalid,
  output logic [31:0]       out2_tdata,
  output logic              out3_tvalid,
  output logic [31:0]       out3_tdata,

  input  logic              rx_set_live,
  input  logic              rx_set_begin,
  input  logic              rx_set_early,
  input  logic [7:0]        rx_set_index,
  input  logic              rx_set_parity,
  input  logic [3:0]        rx_channel_enable,
  input  logic [3:0]        rx_adapt_enable,
  input  logic [3:0]        rx_forget_shift,
  input  logic [8:0][31:0]  line,
  input  logic              line_parity,
  input  logic [8:0][31:0]  line_held,
  input  logic              line_held_parity,
  input  logic              chirp_start,
  input  logic              chirp_seen,
  input  logic [1:0]        profile,

  input  logic [31:0][31:0] active_bank,
  input  logic [3:0]        copy_block,
  output logic [3:0]        slot_accept,
  output logic [3:0]        slot_valid,
  output logic [3:0][7:0]   slot_set,
  output logic [3:0]        slot_early,
  output logic              job_valid,
  output logic [1:0]        job_channel,
  output logic              prior_busy,
  output logic              quiet_next,

  output logic              snap_start,
  output logic              snap_abandon,
  output logic              snap_valid,
  output logic              snap_late,
  output logic [1:0]        snap_channel,
  output logic [1:0]        snap_profile,
  output logic [7:0]        snap_set,
  output logic [7:0]        snap_stamp,
  output logic [3:0]        snap_forget_shift,
  output logic [7:0][31:0]  snap_window,
  output logic [31:0]       snap_error,
  output logic [7:0]        cycle_count
);

  localparam int STEPS     = 8 / LANES;
  localparam int STEP_BITS = (LANES == 4) ? 1 : ((LANES == 2) ? 2 : 3);

  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(STEPS - 1);
  localparam logic [STEP_BITS-1:0] NEXT_TO_LAST = STEP_BITS'(STEPS - 2);

  logic [3:0]                  rx_tvalid;
  logic [3:0][31:0]            rx_tdata;
  logic [3:0]                  rx_valid_q;
  logic [3:0][31:0]            rx_data_q;
  logic                        rx_any_q;

  logic [3:0]                  accept;
  logic [3:0]                  snap_hit;
  logic [3:0]                  start_hit;

  logic [3:0][31:0]            slot_data;
  logic [3:0]                  slot_parity;
  logic [3:0]                  slot_snap;
  logic [3:0]                  slot_prior;
  logic [5:0]                  age;
  logic [3:0]                  eligible;
  logic [3:0]                  pick;
  logic [1:0]                  pick_channel;
  logic [3:0]                  slot_valid_next;

  logic                        job_gate;
  logic                        job_clk;
  logic [STEP_BITS-1:0]        job_step;
  logic [31:0]                 job_data;
  logic                        job_parity;
  logic                        job_snap;
  logic                        job_prior;
  logic                        job_last;
  logic                        job_free;
  logic                        job_valid_next;
  logic [31:0]                 d_late;

  logic                        offset;
  logic                        held_offset;
  logic [LANES-1:0][31:0]      lane_tap;
  logic [LANES-1:0][31:0]      lane_sample;
  logic [LANES-1:0][31:0]      lane_tap_q;
  logic [LANES-1:0][31:0]      lane_sample_q;
  logic signed [32:0]          lane_product_i [LANES];
  logic signed [32:0]          lane_product_q [LANES];

  logic                        pipe_gate;
  logic                        pipe_clk;
  logic                        s1_valid;
  logic                        s1_first;
  logic                        s1_last;
  logic [1:0]                  s1_channel;
  logic                        s1_snap;
  logic                        s1_capture;
  logic [STEP_BITS-1:0]        s1_step;
  logic                        s2_valid;
  logic                        s2_first;
  logic                        s2_last;
  logic [1:0]                  s2_channel;
  logic                        s2_snap;
  logic                        s3_valid;
  logic                        s3_first;
  logic                        s3_last;
  logic [1:0]                  s3_channel;
  logic                        s3_snap;
  logic                        fin_valid;
  logic [1:0]                  fin_channel;
  logic                        fin_snap;

  logic                        acc_clk;
  logic [35:0]                 sum_i;
  logic [35:0]                 sum_q;
  logic [35:0]                 carry_i;
  logic [35:0]                 carry_q;
  logic signed [35:0]          acc_base_i;
  logic signed [35:0]          acc_base_q;
  logic signed [35:0]          acc_i;
  logic signed [35:0]          acc_q;
  logic [15:0]                 result_i;
  logic [15:0]                 result_q;

  logic                        out_gate;
  logic                        out_clk;
  logic [3:0]                  out_valid;
  logic [3:0][31:0]            out_data;

  logic                        window_clk;
  logic                        info_clk;
  logic [1:0]                  hit_channel;

  // the accumulator holds d x 2^14 + 2^13 - y, so its bits 35 to 14 are the rounded result
  function automatic logic [15:0] saturate(input logic signed [35:14] value);
    if (value[35:29] == {7{value[29]}}) begin
      return value[29:14];
    end
    return value[35] ? 16'h8000 : 16'h7FFF;
  endfunction

  function automatic int pair(input int first, input int second);
    return first * 3 - (first * (first - 1)) / 2 + (second - first - 1);
  endfunction

  assign rx_tvalid = {rx3_tvalid, rx2_tvalid, rx1_tvalid, rx0_tvalid};
  assign rx_tdata  = {rx3_tdata, rx2_tdata, rx1_tdata, rx0_tdata};

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_q <= '0;
      rx_any_q   <= 1'b0;
    end else begin
      rx_valid_q <= rx_tvalid;
      rx_any_q   <= |rx_tvalid;
    end
  end

  // The sample registers are gated by TVALID straight from the port. The
  // 3.0 ns input delay leaves the gate 1.7 to 2.5 ns of setup slack in r12.
  for (genvar c = 0; c < 4; c++) begin : g_port
    logic        sample_clk;
    logic [31:0] sample;

    slc_clock_gate u_sample_gate (
      .clk        (clk),
      .enable     (rx_tvalid[c]),
      .test_enable(scan_en),
      .gated_clk  (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample <= '0;
      end else if (rx_tvalid[c]) begin
        sample <= rx_tdata[c];
      end
    end

    assign rx_data_q[c] = sample;
  end

  // acceptance against the settings of the beat's set
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      accept[c]    = rx_valid_q[c] & rx_set_live & rx_channel_enable[c];
      snap_hit[c]  = accept[c] & chirp_seen & rx_adapt_enable[c] & (rx_set_index[5:0] == {2'(c), 4'hF});
      start_hit[c] = rx_set_begin & chirp_seen & rx_channel_enable[c] & rx_adapt_enable[c] &
                     (rx_set_index[5:0] == {2'(c), 4'hF});
    end
  end

  // one job slot per channel
  for (genvar c = 0; c < 4; c++) begin : g_slot
    logic        slot_clk;
    logic [31:0] data;
    logic [7:0]  index;
    logic        parity;
    logic        early;
    logic        snap;

    slc_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (rx_valid_q[c]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        data   <= '0;
        index  <= '0;
        parity <= 1'b0;
        early  <= 1'b0;
        snap   <= 1'b0;
      end else if (accept[c]) begin
        data   <= rx_data_q[c];
        index  <= rx_set_index;
        parity <= rx_set_parity;
        early  <= rx_set_early;
        snap   <= snap_hit[c];
      end
    end

    assign slot_data[c]   = data;
    assign slot_set[c]    = index;
    assign slot_early[c]  = early;
    assign slot_parity[c] = parity;
    assign slot_snap[c]   = snap;
  end

  // oldest eligible slot, lower channel first on a tie
  assign slot_accept = accept;

  assign job_last = (job_step == LAST_STEP);
  assign job_free = ~job_valid | job_last;

  always_comb begin
    eligible = slot_valid & ~copy_block;
    pick     = '0;
    for (int c = 0; c < 4; c++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (j < c) begin
          blocked = blocked | (eligible[j] & age[pair(j, c)]);
        end else if (j > c) begin
          blocked = blocked | (eligible[j] & ~age[pair(c, j)]);
        end
      end
      pick[c] = job_free & eligible[c] & ~blocked;
    end
    pick_channel = '0;
    for (int c = 0; c < 4; c++) begin
      if (pick[c]) begin
        pick_channel = 2'(c);
      end
    end
  end

  assign slot_valid_next = accept | (slot_valid & ~pick);
  assign job_valid_next  = (|pick) | (job_valid & ~job_last);

  // age bit of a pair is set when the lower channel is the older one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_prior <= '0;
      age        <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      for (int c = 0; c < 4; c++) begin
        if (accept[c]) begin
          slot_prior[c] <= chirp_start;
        end else if (chirp_start) begin
          slot_prior[c] <= slot_valid[c];
        end
      end
      for (int i = 0; i < 3; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          if (accept[j]) begin
            age[pair(i, j)] <= 1'b1;
          end else if (accept[i]) begin
            age[pair(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // job register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_gate <= 1'b0;
    end else begin
      job_gate <= job_valid_next | (|slot_valid_next);
    end
  end

  slc_clock_gate u_job_gate (
    .clk        (clk),
    .enable     (job_gate),
    .test_enable(scan_en),
    .gated_clk  (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid   <= 1'b0;
      job_channel <= '0;
      job_step    <= '0;
      job_data    <= '0;
      job_parity  <= 1'b0;
      job_snap    <= 1'b0;
      job_prior   <= 1'b0;
      d_late      <= '0;
    end else begin
      job_valid <= job_valid_next;
      if (|pick) begin
        job_channel <= pick_channel;
        job_step    <= '0;
        job_data    <= slot_data[pick_channel];
        job_parity  <= slot_parity[pick_channel];
        job_snap    <= slot_snap[pick_channel];
        job_prior   <= slot_prior[pick_channel] | chirp_start;
      end else if (job_valid) begin
        job_step  <= job_step + 1'b1;
        job_prior <= job_prior | chirp_start;
      end
      // the job's sample is needed at the accumulator three cycles after its first step
      if (job_valid && job_step == STEP_BITS'(1)) begin
        d_late <= job_data;
      end
    end
  end

  assign prior_busy = (|(slot_valid & slot_prior)) | (job_valid & job_prior & ~job_last);
  assign quiet_next = (job_valid & (job_step == NEXT_TO_LAST)) | (~(|slot_valid) & job_free);

  // Operand selection. A job that runs after the next shift reads one entry
  // further; a job of the old chirp reads the copy taken at the chirp start.
  assign offset      = line_parity ^ job_parity;
  assign held_offset = line_held_parity ^ job_parity;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [2:0] tap_index;
      logic [3:0] line_index;
      logic [3:0] held_index;
      tap_index      = 3'(int'(job_step) * LANES + l);
      line_index     = {1'b0, tap_index} + {3'd0, offset};
      held_index     = {1'b0, tap_index} + {3'd0, held_offset};
      lane_tap[l]    = active_bank[{job_channel, tap_index}];
      lane_sample[l] = job_prior ? line_held[held_index] : line[line_index];
    end
  end

  // control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_gate <= 1'b0;
    end else begin
      pipe_gate <= job_valid_next | job_valid | s1_valid | s2_valid | s3_valid | fin_valid;
    end
  end

  slc_clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (pipe_gate),
    .test_enable(scan_en),
    .gated_clk  (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s1_first    <= 1'b0;
      s1_last     <= 1'b0;
      s1_channel  <= '0;
      s1_snap     <= 1'b0;
      s1_capture  <= 1'b0;
      s1_step     <= '0;
      s2_valid    <= 1'b0;
      s2_first    <= 1'b0;
      s2_last     <= 1'b0;
      s2_channel  <= '0;
      s2_snap     <= 1'b0;
      s3_valid    <= 1'b0;
      s3_first    <= 1'b0;
      s3_last     <= 1'b0;
      s3_channel  <= '0;
      s3_snap     <= 1'b0;
      fin_valid   <= 1'b0;
      fin_channel <= '0;
      fin_snap    <= 1'b0;
      snap_valid  <= 1'b0;
    end else begin
      s1_valid   <= job_valid;
      s1_capture <= job_valid & job_snap;
      if (job_valid) begin
        s1_first   <= (job_step == '0);
        s1_last    <= job_last;
        s1_channel <= job_channel;
        s1_snap    <= job_snap;
        s1_step    <= job_step;
      end
      s2_valid <= s1_valid;
      if (s1_valid) begin
        s2_first   <= s1_first;
        s2_last    <= s1_last;
        s2_channel <= s1_channel;
        s2_snap    <= s1_snap;
      end
      s3_valid <= s2_valid;
      if (s2_valid) begin
        s3_first   <= s2_first;
        s3_last    <= s2_last;
        s3_channel <= s2_channel;
        s3_snap    <= s2_snap;
      end
      fin_valid <= s3_valid & s3_last;
      if (s3_valid && s3_last) begin
        fin_channel <= s3_channel;
        fin_snap    <= s3_snap;
      end
      snap_valid <= fin_valid & fin_snap;
    end
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    slc_fir_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .operand_load(job_valid),
      .partial_load(s1_valid),
      .product_load(s2_valid),
      .tap         (lane_tap[l]),
      .sample      (lane_sample[l]),
      .tap_q       (lane_tap_q[l]),
      .sample_q    (lane_sample_q[l]),
      .product_i   (lane_product_i[l]),
      .product_q   (lane_product_q[l])
    );
  end

  // The accumulator starts from d x 2^14 plus the rounding half and takes off
  // the lane products in carry-save form. Each inverted product needs a +1:
  // one rides in the free low bit of each carry word, the last one in the
  // final subtraction.
  function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    logic [34:0] carry;
    carry = (a[34:0] & b[34:0]) | (a[34:0] & c[34:0]) | (b[34:0] & c[34:0]);
    return {carry, 1'b1, a ^ b ^ c};
  endfunction

  always_comb begin
    if (s3_first) begin
      acc_base_i = {{6{d_late[15]}}, d_late[15:0], 14'h2000};
      acc_base_q = {{6{d_late[31]}}, d_late[31:16], 14'h2000};
    end else begin
      acc_base_i = acc_i;
      acc_base_q = acc_q;
    end
    sum_i   = acc_base_i;
    sum_q   = acc_base_q;
    carry_i = ~36'(lane_product_i[0]);
    carry_q = ~36'(lane_product_q[0]);
    for (int l = 1; l < LANES; l++) begin
      {carry_i, sum_i} = compress(sum_i, carry_i, ~36'(lane_product_i[l]));
      {carry_q, sum_q} = compress(sum_q, carry_q, ~36'(lane_product_q[l]));
    end
  end

  slc_clock_gate u_acc_gate (
    .clk        (clk),
    .enable     (s3_valid),
    .test_enable(scan_en),
    .gated_clk  (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (s3_valid) begin
      acc_i <= sum_i - ~carry_i;
      acc_q <= sum_q - ~carry_q;
    end
  end

  // output registers, low whenever not valid
  assign result_i = saturate(acc_i[35:14]);
  assign result_q = saturate(acc_q[35:14]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_gate <= 1'b0;
    end else begin
      out_gate <= (s3_valid & s3_last) | fin_valid;
    end
  end

  slc_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_gate),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_data  <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (fin_valid && fin_channel == 2'(c)) begin
          out_valid[c] <= 1'b1;
          out_data[c]  <= {result_q, result_i};
        end else begin
          out_valid[c] <= 1'b0;
          out_data[c]  <= '0;
        end
      end
    end
  end

  assign out0_tvalid = out_valid[0];
  assign out0_tdata  = out_data[0];
  assign out1_tvalid = out_valid[1];
  assign out1_tdata  = out_data[1];
  assign out2_tvalid = out_valid[2];
  assign out2_tdata  = out_data[2];
  assign out3_tvalid = out_valid[3];
  assign out3_tdata  = out_data[3];

  // snapshot fields
  always_comb begin
    hit_channel = '0;
    for (int c = 0; c < 4; c++) begin
      if (snap_hit[c] || start_hit[c]) begin
        hit_channel = 2'(c);
      end
    end
  end

  slc_clock_gate u_info_gate (
    .clk        (clk),
    .enable     (rx_any_q),
    .test_enable(scan_en),
    .gated_clk  (info_clk)
  );

  always_ff @(posedge info_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_stamp <= '0;
    end else if (|snap_hit) begin
      snap_stamp <= cycle_count - 8'd1;
    end
  end

  if (LANES == 4) begin : g_whole_snapshot
    // window from the operand registers of the snapshot job, the rest at the rx beat
    slc_clock_gate u_window_gate (
      .clk        (clk),
      .enable     (s1_capture),
      .test_enable(scan_en),
      .gated_clk  (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        snap_window <= '0;
      end else if (s1_capture) begin
        // an unsigned index; a signed 3-bit one is negative from 4 up
        for (int l = 0; l < LANES; l++) begin
          snap_window[3'(s1_step * LANES + l)] <= lane_sample_q[l];
        end
      end
    end

    always_ff @(posedge info_clk or negedge rst_n) begin
      if (!rst_n) begin
        snap_channel      <= '0;
        snap_set          <= '0;
        snap_forget_shift <= '0;
        snap_profile      <= '0;
      end else if (|snap_hit) begin
        snap_channel      <= hit_channel;
        snap_set          <= rx_set_index;
        snap_forget_shift <= rx_forget_shift;
        snap_profile      <= profile;
      end
    end

    assign snap_start   = 1'b0;
    assign snap_abandon = 1'b0;
  end else begin : g_early_snapshot
    // The update starts at the replica beat of its set. The line holds x_n
    // one cycle after the beat, and snap_start follows the window load.
    logic start_clk;
    logic start_load;
    logic armed;

    slc_clock_gate u_start_gate (
      .clk        (clk),
      .enable     (rx_set_begin),
      .test_enable(scan_en),
      .gated_clk  (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        snap_channel      <= '0;
        snap_set          <= '0;
        snap_forget_shift <= '0;
        snap_profile      <= '0;
      end else if (|start_hit) begin
        snap_channel      <= hit_channel;
        snap_set          <= rx_set_index;
        snap_forget_shift <= rx_forget_shift;
        snap_profile      <= profile;
      end
    end

    slc_clock_gate u_window_gate (
      .clk        (clk),
      .enable     (start_load),
      .test_enable(scan_en),
      .gated_clk  (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        snap_window <= '0;
      end else if (start_load) begin
        snap_window <= line[7:0];
      end
    end

    // An rx beat comes at most T - 1 cycles after its replica beat, so the
    // next set or chirp start settles an update whose beat was not accepted.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_load   <= 1'b0;
        snap_start   <= 1'b0;
        snap_abandon <= 1'b0;
        armed        <= 1'b0;
      end else begin
        start_load   <= |start_hit;
        snap_start   <= start_load;
        snap_abandon <= armed & (rx_set_begin | chirp_start);
        if (|snap_hit) begin
          armed <= 1'b0;
        end else if (|start_hit) begin
          armed <= 1'b1;
        end else if (rx_set_begin || chirp_start) begin
          armed <= 1'b0;
        end
      end
    end

    // the rx beat of a started update belongs to its set, or the update is abandoned
    /* verilator lint_off SYNCASYNCNET */
    snapshot_started: assert property (@(posedge clk) disable iff (!rst_n)
      rst_n |=> !((|snap_hit) && !armed && !(|start_hit)));

    // snap_start comes two cycles after a replica beat and snap_abandon one cycle after the
    // next, so the two together need replica beats in consecutive cycles. The engine does not
    // guard against it, and its accept would win over the abort.
    start_apart_from_abandon: assert property (@(posedge clk) disable iff (!rst_n)
      rst_n |=> !(snap_start && snap_abandon));
    /* verilator lint_on SYNCASYNCNET */
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_late <= 1'b0;
      cycle_count  <= '0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
      if (|snap_hit) begin
        snap_late <= 1'b0;
      end else if (chirp_start) begin
        snap_late <= 1'b1;
      end
    end
  end

  assign snap_error = out_data[snap_channel];

  // the assertions sample the reset on the clock, the flops take it asynchronously;
  // rst_n |=> passes over the first edge, which sees the power-on state
  /* verilator lint_off SYNCASYNCNET */
  slot_overwrite: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> (accept & slot_valid & ~pick) == 4'd0);

  // multiplier operands move only for a live job, so they hold in an idle or disabled slot
  operand_live: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> $past(job_valid) || (lane_tap_q == $past(lane_tap_q) && lane_sample_q == $past(lane_sample_q)));

  // the copy of the line is retaken at every chirp start, so no job of the chirp before may still need it
  held_line_outlived: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(chirp_start && prior_busy));

  single_snapshot: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> (snap_hit & (snap_hit - 4'd1)) == 4'd0);
  /* verilator lint_on SYNCASYNCNET */

endmodule

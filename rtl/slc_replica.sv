module slc_replica (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             scan_mode,

  input  logic             rep_tvalid,
  input  logic [31:0]      rep_tdata,
  input  logic [2:0]       rep_tuser,

  input  logic [3:0]       cfg_channel_enable,
  input  logic [3:0]       cfg_adapt_enable,
  input  logic [3:0]       cfg_forget_shift,
  input  logic [7:0]       cfg_delay,

  output logic             rx_set_live,
  output logic             rx_set_begin,
  output logic             rx_set_early,
  output logic [7:0]       rx_set_index,
  output logic             rx_set_parity,
  output logic [3:0]       rx_channel_enable,
  output logic [3:0]       rx_adapt_enable,
  output logic [3:0]       rx_forget_shift,

  output logic [8:0][31:0] line,
  output logic             line_parity,
  output logic [8:0][31:0] line_held,
  output logic             line_held_parity,

  output logic             chirp_start,
  output logic [1:0]       chirp_profile,
  output logic             chirp_seen,
  output logic [1:0]       profile,

  output logic             status_early_set,
  output logic             status_in_chirp,
  output logic [1:0]       status_profile
);

  logic        rep_sample_q;
  logic        rep_chirp_q;
  logic [31:0] rep_data_q;
  logic [1:0]  rep_profile_q;

  logic        beat_clk;
  logic        set_clk;
  logic        set_live;
  logic [7:0]  set_index;
  logic        set_parity;
  logic        set_early;
  logic [3:0]  channel_enable;
  logic [3:0]  adapt_enable;
  logic [3:0]  forget_shift;
  logic [7:0]  write_pointer;
  logic [8:0]  fill;
  logic [8:0]  fill_next;
  logic        set_restart;
  logic [7:0]  set_index_next;

  logic [7:0]  delay;
  logic [7:0]  chirp_age;

  logic        reload_active;
  logic [2:0]  reload_step;
  logic        read_issue;
  logic [7:0]  read_base;
  logic [8:0]  read_fill;
  logic [2:0]  read_step;
  logic [9:0]  read_reach;
  logic        read_req;
  logic [7:0]  read_address;
  logic        read_zero;
  logic [2:0]  read_step_q;
  logic        read1_valid;
  logic        read1_zero;
  logic [2:0]  read1_step;
  logic        read2_valid;
  logic        read2_zero;
  logic [2:0]  read2_step;

  logic        mem_en;
  logic [7:0]  mem_address;
  logic [31:0] mem_rdata;

  logic        line_gate;
  logic        line_clk;
  logic [31:0] line_head;
  logic        held_clk;

  // port registers, the sample flag cleared at clock edges only as it writes the delay memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_sample_q <= 1'b0;
    end else begin
      rep_sample_q <= rep_tvalid & ~rep_tuser[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_chirp_q <= 1'b0;
    end else begin
      rep_chirp_q <= rep_tvalid & rep_tuser[0];
    end
  end

  // The beat registers are gated by TVALID straight from the port. The
  // 3.8 ns input delay leaves the gate 0.8 ns of setup slack in r12.
  slc_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (rep_tvalid),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rep_tvalid) begin
      rep_data_q <= rep_tdata;
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_profile_q <= '0;
    end else if (rep_tvalid) begin
      rep_profile_q <= rep_tuser[2:1];
    end
  end

  // set state, clocked only at sample beats
  slc_clock_gate u_set_gate (
    .clk        (clk),
    .enable     (rep_sample_q),
    .test_enable(scan_en),
    .gated_clk  (set_clk)
  );

  assign set_index_next = set_restart ? 8'd0 : set_index + 8'd1;
  assign fill_next      = fill[8] ? fill : fill + 9'd1;

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_live       <= 1'b0;
      set_index      <= '0;
      set_parity     <= 1'b0;
      set_early      <= 1'b0;
      channel_enable <= '0;
      adapt_enable   <= '0;
      forget_shift   <= '0;
      fill           <= '0;
    end else if (rep_sample_q) begin
      set_live       <= 1'b1;
      set_index      <= set_index_next;
      set_parity     <= ~set_parity;
      set_early      <= chirp_seen & ~chirp_age[7];
      channel_enable <= cfg_channel_enable;
      adapt_enable   <= cfg_adapt_enable;
      forget_shift   <= cfg_forget_shift;
      fill           <= fill_next;
    end
  end

  // The write pointer addresses the delay memory and is cleared at clock edges only.
  // It runs on the free clock, because the set gate stays closed during reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (rep_sample_q) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // an rx beat in the port register pairs with a sample beat of the same cycle
  assign rx_set_live       = rep_sample_q | set_live;
  assign rx_set_index      = rep_sample_q ? set_index_next : set_index;
  assign rx_set_parity     = rep_sample_q ? ~set_parity : set_parity;
  assign rx_set_begin      = rep_sample_q;
  assign rx_set_early      = rep_sample_q ? (chirp_seen & ~chirp_age[7]) : set_early;
  assign rx_channel_enable = rep_sample_q ? cfg_channel_enable : channel_enable;
  assign rx_adapt_enable   = rep_sample_q ? cfg_adapt_enable : adapt_enable;
  assign rx_forget_shift   = rep_sample_q ? cfg_forget_shift : forget_shift;

  // chirp state
  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay      <= '0;
      chirp_seen <= 1'b0;
      profile    <= '0;
    end else if (rep_chirp_q) begin
      delay      <= cfg_delay;
      chirp_seen <= 1'b1;
      profile    <= rep_profile_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_restart <= 1'b1;
      chirp_age   <= '0;
    end else begin
      if (rep_chirp_q) begin
        set_restart <= 1'b1;
      end else if (rep_sample_q) begin
        set_restart <= 1'b0;
      end
      if (rep_chirp_q) begin
        chirp_age <= 8'd1;
      end else if (!chirp_age[7]) begin
        chirp_age <= chirp_age + 8'd1;
      end
    end
  end

  assign chirp_start      = rep_chirp_q;
  assign chirp_profile    = rep_profile_q;
  assign status_early_set = rep_sample_q & chirp_seen & ~chirp_age[7];
  assign status_in_chirp  = chirp_seen;
  assign status_profile   = profile;

  // Delay memory reads. Step 0 is the read-ahead of the next set's newest
  // sample, steps 1 to 7 reload the line after a change of the delay.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_active <= 1'b0;
      reload_step   <= '0;
    end else if (rep_chirp_q) begin
      reload_active <= (cfg_delay != delay);
      reload_step   <= 3'd1;
    end else if (read_issue && !rep_sample_q) begin
      reload_active <= (reload_step != 3'd0);
      reload_step   <= reload_step + 3'd1;
    end
  end

  assign read_issue = rep_sample_q ? (delay != 8'd0) : reload_active;
  assign read_base  = rep_sample_q ? write_pointer + 8'd1 : write_pointer;
  assign read_fill  = rep_sample_q ? fill_next : fill;
  assign read_step  = rep_sample_q ? 3'd0 : reload_step;
  assign read_reach = {2'b00, delay} + {7'd0, read_step};

  // read port, without asynchronous reset as it drives the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_req <= 1'b0;
    end else begin
      read_req <= read_issue & ~rep_chirp_q;
    end
    if (read_issue) begin
      read_address <= read_base - delay - 8'(read_step);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_zero    <= 1'b0;
      read_step_q  <= '0;
      read1_valid  <= 1'b0;
      read1_zero   <= 1'b0;
      read1_step   <= '0;
      read2_valid  <= 1'b0;
      read2_zero   <= 1'b0;
      read2_step   <= '0;
    end else begin
      if (read_issue) begin
        read_zero    <= (read_reach > {1'b0, read_fill});
        read_step_q  <= read_step;
      end
      read1_valid <= read_req & ~rep_sample_q;
      read1_zero  <= read_zero;
      read1_step  <= read_step_q;
      read2_valid <= read1_valid;
      read2_zero  <= read1_zero;
      read2_step  <= read1_step;
    end
  end

  // sample beats write at the write pointer and win over a read
  assign mem_en      = rep_sample_q | read_req;
  assign mem_address = rep_sample_q ? write_pointer : read_address;

  slc_sram_256x32 u_delay_ram (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .scan_en  (scan_en),
    .en       (mem_en),
    .write    (rep_sample_q),
    .addr     (mem_address),
    .wdata    (rep_data_q),
    .rdata    (mem_rdata)
  );

  // tap line, nine entries, newest first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_gate <= 1'b0;
    end else begin
      line_gate <= (rep_tvalid & ~rep_tuser[0]) | (read1_valid & (read1_step != 3'd0));
    end
  end

  slc_clock_gate u_line_gate (
    .clk        (clk),
    .enable     (line_gate),
    .test_enable(scan_en),
    .gated_clk  (line_clk)
  );

  // delay 0 takes the sample of the set itself, a sample not yet written reads as zero
  always_comb begin
    if (delay == 8'd0) begin
      line_head = rep_data_q;
    end else if ({1'b0, delay} > fill) begin
      line_head = '0;
    end else begin
      line_head = mem_rdata;
    end
  end

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (rep_sample_q) begin
      line <= {line[7:0], line_head};
    end else if (read2_valid && read2_step != 3'd0) begin
      line[read2_step - 3'd1] <= read2_zero ? 32'd0 : mem_rdata;
    end
  end

  assign line_parity = set_parity;

  // Copy of the line at the chirp start. Jobs of the old chirp can still run
  // for T + 2 cycles and read this copy, so the reload need not wait for them.
  slc_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (rep_chirp_q),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_held        <= '0;
      line_held_parity <= 1'b0;
    end else if (rep_chirp_q) begin
      line_held        <= line;
      line_held_parity <= set_parity;
    end
  end

  // the assertions sample the reset on the clock, the flops take it asynchronously;
  // rst_n |=> passes over the first edge, which sees the power-on state
  /* verilator lint_off SYNCASYNCNET */
  sample_after_reload: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(rep_sample_q && (reload_active || (read1_valid && read1_step != 3'd0) ||
                                 (read2_valid && read2_step != 3'd0))));

  // sets that can take a snapshot come after the swap, which lands within 128 cycles
  snapshot_set_late: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(rep_sample_q && chirp_seen && set_index_next[3:0] == 4'hF && !chirp_age[7]));
  /* verilator lint_on SYNCASYNCNET */

endmodule

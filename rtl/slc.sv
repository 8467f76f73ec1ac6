`ifndef SLC_LANES
`define SLC_LANES 2
`endif

module slc #(
  parameter int LANES = `SLC_LANES
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        rx0_tvalid,
  input  logic [31:0] rx0_tdata,
  input  logic        rx1_tvalid,
  input  logic [31:0] rx1_tdata,
  input  logic        rx2_tvalid,
  input  logic [31:0] rx2_tdata,
  input  logic        rx3_tvalid,
  input  logic [31:0] rx3_tdata,

  input  logic        rep_tvalid,
  input  logic [31:0] rep_tdata,
  input  logic [2:0]  rep_tuser,

  output logic        out0_tvalid,
  output logic [31:0] out0_tdata,
  output logic        out1_tvalid,
  output logic [31:0] out1_tdata,
  output logic        out2_tvalid,
  output logic [31:0] out2_tdata,
  output logic        out3_tvalid,
  output logic [31:0] out3_tdata,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_rst_n_sync;
  logic bus_rst_n_sync;

  // resets
  slc_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n_sync)
  );

  slc_reset_sync u_bus_reset (
    .clk      (hclk),
    .rst_n_in (hresetn),
    .scan_mode(scan_mode),
    .rst_n_out(bus_rst_n_sync)
  );

  // bus interface
  logic        h_req;
  logic        h_start;
  logic        h_launch;
  logic [13:2] h_addr;
  logic        h_write;
  logic [31:0] h_wdata;
  logic        h_addr_window;
  logic        h_data_window;
  logic        h_open;
  logic        h_ack;
  logic [31:0] h_rdata;
  logic        h_error;

  logic        c_req_valid;
  logic        c_req_write;
  logic [15:0] c_req_addr;
  logic [31:0] c_req_wdata;
  logic        c_rsp_valid;
  logic [31:0] c_rsp_rdata;
  logic        c_rsp_error;

  slc_ahb u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hresetn_sync (bus_rst_n_sync),
    .scan_en      (scan_en),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .h_req        (h_req),
    .h_start      (h_start),
    .h_launch     (h_launch),
    .h_addr       (h_addr),
    .h_write      (h_write),
    .h_wdata      (h_wdata),
    .h_addr_window(h_addr_window),
    .h_data_window(h_data_window),
    .h_open       (h_open),
    .h_ack        (h_ack),
    .h_rdata      (h_rdata),
    .h_error      (h_error)
  );

  slc_bus_cdc u_cdc (
    .hclk         (hclk),
    .hresetn_sync (bus_rst_n_sync),
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .h_req        (h_req),
    .h_start      (h_start),
    .h_launch     (h_launch),
    .h_addr       (h_addr),
    .h_write      (h_write),
    .h_wdata      (h_wdata),
    .h_addr_window(h_addr_window),
    .h_data_window(h_data_window),
    .h_open       (h_open),
    .h_ack        (h_ack),
    .h_rdata      (h_rdata),
    .h_error      (h_error),
    .c_req_valid  (c_req_valid),
    .c_req_write  (c_req_write),
    .c_req_addr   (c_req_addr),
    .c_req_wdata  (c_req_wdata),
    .c_rsp_valid  (c_rsp_valid),
    .c_rsp_rdata  (c_rsp_rdata),
    .c_rsp_error  (c_rsp_error)
  );

  // settings and status
  logic [3:0]  cfg_channel_enable;
  logic [3:0]  cfg_adapt_enable;
  logic [3:0]  cfg_forget_shift;
  logic [7:0]  cfg_delay;
  logic        status_early_set;
  logic        status_in_chirp;
  logic [1:0]  status_profile;
  logic        update_committed;
  logic        update_restarted;

  logic        bus_request;
  logic [2:0]  bus_memory;
  logic [7:0]  bus_word;
  logic        bus_write;
  logic [47:0] bus_wdata;
  logic        bus_done;
  logic [47:0] bus_rdata;

  slc_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .c_req_valid       (c_req_valid),
    .c_req_write       (c_req_write),
    .c_req_addr        (c_req_addr),
    .c_req_wdata       (c_req_wdata),
    .c_rsp_valid       (c_rsp_valid),
    .c_rsp_rdata       (c_rsp_rdata),
    .c_rsp_error       (c_rsp_error),
    .cfg_channel_enable(cfg_channel_enable),
    .cfg_adapt_enable  (cfg_adapt_enable),
    .cfg_forget_shift  (cfg_forget_shift),
    .cfg_delay         (cfg_delay),
    .status_early_set  (status_early_set),
    .status_in_chirp   (status_in_chirp),
    .status_profile    (status_profile),
    .update_committed  (update_committed),
    .update_restarted  (update_restarted),
    .bus_request       (bus_request),
    .bus_memory        (bus_memory),
    .bus_word          (bus_word),
    .bus_write         (bus_write),
    .bus_wdata         (bus_wdata),
    .bus_done          (bus_done),
    .bus_rdata         (bus_rdata)
  );

  // replica alignment
  logic              fir_prior_busy;
  logic              fir_quiet_next;
  logic              rx_set_live;
  logic              rx_set_begin;
  logic              rx_set_early;
  logic [7:0]        rx_set_index;
  logic              rx_set_parity;
  logic [3:0]        rx_channel_enable;
  logic [3:0]        rx_adapt_enable;
  logic [3:0]        rx_forget_shift;
  logic [8:0][31:0]  line;
  logic              line_parity;
  logic [8:0][31:0]  line_held;
  logic              line_held_parity;
  logic              chirp_start;
  logic [1:0]        chirp_profile;
  logic              chirp_seen;
  logic [1:0]        profile;

  slc_replica u_replica (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .rep_tvalid        (rep_tvalid),
    .rep_tdata         (rep_tdata),
    .rep_tuser         (rep_tuser),
    .cfg_channel_enable(cfg_channel_enable),
    .cfg_adapt_enable  (cfg_adapt_enable),
    .cfg_forget_shift  (cfg_forget_shift),
    .cfg_delay         (cfg_delay),
    .rx_set_live       (rx_set_live),
    .rx_set_begin      (rx_set_begin),
    .rx_set_early      (rx_set_early),
    .rx_set_index      (rx_set_index),
    .rx_set_parity     (rx_set_parity),
    .rx_channel_enable (rx_channel_enable),
    .rx_adapt_enable   (rx_adapt_enable),
    .rx_forget_shift   (rx_forget_shift),
    .line              (line),
    .line_parity       (line_parity),
    .line_held         (line_held),
    .line_held_parity  (line_held_parity),
    .chirp_start       (chirp_start),
    .chirp_profile     (chirp_profile),
    .chirp_seen        (chirp_seen),
    .profile           (profile),
    .status_early_set  (status_early_set),
    .status_in_chirp   (status_in_chirp),
    .status_profile    (status_profile)
  );

  // fir array
  logic [31:0][31:0] active_bank;
  logic [3:0]        copy_block;
  logic [3:0]        slot_accept;
  logic [3:0]        slot_valid;
  logic [3:0][7:0]   slot_set;
  logic [3:0]        slot_early;
  logic              job_valid;
  logic [1:0]        job_channel;

  logic              snap_start;
  logic              snap_abandon;
  logic              snap_valid;
  logic              snap_late;
  logic [1:0]        snap_channel;
  logic [1:0]        snap_profile;
  logic [7:0]        snap_set;
  logic [7:0]        snap_stamp;
  logic [3:0]        snap_forget_shift;
  logic [7:0][31:0]  snap_window;
  logic [31:0]       snap_error;
  logic [7:0]        cycle_count;

  slc_fir #(
    .LANES(LANES)
  ) u_fir (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .rx0_tvalid       (rx0_tvalid),
    .rx0_tdata        (rx0_tdata),
    .rx1_tvalid       (rx1_tvalid),
    .rx1_tdata        (rx1_tdata),
    .rx2_tvalid       (rx2_tvalid),
    .rx2_tdata        (rx2_tdata),
    .rx3_tvalid       (rx3_tvalid),
    .rx3_tdata        (rx3_tdata),
    .out0_tvalid      (out0_tvalid),
    .out0_tdata       (out0_tdata),
    .out1_tvalid      (out1_tvalid),
    .out1_tdata       (out1_tdata),
    .out2_tvalid      (out2_tvalid),
    .out2_tdata       (out2_tdata),
    .out3_tvalid      (out3_tvalid),
    .out3_tdata       (out3_tdata),
    .rx_set_live      (rx_set_live),
    .rx_set_begin     (rx_set_begin),
    .rx_set_early     (rx_set_early),
    .rx_set_index     (rx_set_index),
    .rx_set_parity    (rx_set_parity),
    .rx_channel_enable(rx_channel_enable),
    .rx_adapt_enable  (rx_adapt_enable),
    .rx_forget_shift  (rx_forget_shift),
    .line             (line),
    .line_parity      (line_parity),
    .line_held        (line_held),
    .line_held_parity (line_held_parity),
    .chirp_start      (chirp_start),
    .chirp_seen       (chirp_seen),
    .profile          (profile),
    .active_bank      (active_bank),
    .copy_block       (copy_block),
    .slot_accept      (slot_accept),
    .slot_valid       (slot_valid),
    .slot_set         (slot_set),
    .slot_early       (slot_early),
    .job_valid        (job_valid),
    .job_channel      (job_channel),
    .prior_busy       (fir_prior_busy),
    .quiet_next       (fir_quiet_next),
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
    .cycle_count      (cycle_count)
  );

  // rls engine
  logic              rls_tap_valid;
  logic [1:0]        rls_tap_channel;
  logic [2:0]        rls_tap_index;
  logic [47:0]       rls_tap_data;
  logic              rls_tap_apply;
  logic [7:0]        rls_apply_set;
  logic              rls_apply_now;
  logic              rls_commit_busy;
  logic              rls_late_live;
  logic [1:0]        rls_late_channel;
  logic [1:0]        rls_late_profile;
  logic [1:0]        rls_tap_profile;
  logic              rls_tap_late;
  logic              rls_late_held;
  logic              swap_pending;

  logic              bus_slot;
  logic              bus_slot_next;
  logic [3:0]        matrix_enable;
  logic [3:0]        matrix_write;
  logic [3:0][7:0]   matrix_address;
  logic [3:0][47:0]  matrix_wdata;
  logic [3:0][47:0]  matrix_rdata;
  logic              tap_enable;
  logic              tap_write;
  logic [7:0]        tap_address;
  logic [47:0]       tap_wdata;
  logic [47:0]       tap_rdata;
  logic              load_enable;
  logic [7:0]        load_address;
  logic [4:0]        bus_landing;

  slc_rls #(
    .LANES(LANES)
  ) u_rls (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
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
    .bus_landing      (bus_landing),
    .bus_word         (bus_word),
    .bus_wdata        (bus_wdata)
  );

  // tap banks
  slc_handoff #(
    .LANES(LANES)
  ) u_handoff (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .chirp_start    (chirp_start),
    .chirp_profile  (chirp_profile),
    .rls_tap_valid  (rls_tap_valid),
    .rls_tap_channel(rls_tap_channel),
    .rls_tap_profile(rls_tap_profile),
    .rls_tap_late   (rls_tap_late),
    .rls_tap_index  (rls_tap_index),
    .rls_tap_data   (rls_tap_data),
    .rls_tap_apply  (rls_tap_apply),
    .rls_apply_set  (rls_apply_set),
    .rls_apply_now  (rls_apply_now),
    .rls_commit_busy(rls_commit_busy),
    .rls_late_live  (rls_late_live),
    .rls_late_channel(rls_late_channel),
    .rls_late_profile(rls_late_profile),
    .rls_late_held  (rls_late_held),
    .swap_pending   (swap_pending),
    .load_enable    (load_enable),
    .load_address   (load_address),
    .tap_rdata      (tap_rdata),
    .bus_slot       (bus_slot),
    .bus_slot_next  (bus_slot_next),
    .rx_set_begin   (rx_set_begin),
    .rx_set_index   (rx_set_index),
    .slot_accept    (slot_accept),
    .slot_valid     (slot_valid),
    .slot_set       (slot_set),
    .slot_early     (slot_early),
    .job_valid      (job_valid),
    .job_channel    (job_channel),
    .fir_prior_busy (fir_prior_busy),
    .fir_quiet_next (fir_quiet_next),
    .copy_block     (copy_block),
    .active_bank    (active_bank)
  );

  // profile store
  slc_profile_store u_store (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .bus_request   (bus_request),
    .bus_memory    (bus_memory),
    .bus_word      (bus_word),
    .bus_write     (bus_write),
    .bus_wdata     (bus_wdata),
    .bus_done      (bus_done),
    .bus_rdata     (bus_rdata),
    .matrix_enable (matrix_enable),
    .matrix_write  (matrix_write),
    .matrix_address(matrix_address),
    .matrix_wdata  (matrix_wdata),
    .tap_enable    (tap_enable),
    .tap_write     (tap_write),
    .tap_address   (tap_address),
    .tap_wdata     (tap_wdata),
    .load_enable   (load_enable),
    .load_address  (load_address),
    .matrix_rdata  (matrix_rdata),
    .tap_rdata     (tap_rdata),
    .bus_slot      (bus_slot),
    .bus_slot_next (bus_slot_next),
    .bus_landing   (bus_landing)
  );

  // lane count check
  if (LANES != 1 && LANES != 2 && LANES != 4) begin : lanes_check
    slc_lanes_must_be_1_2_or_4 u_reject ();
  end

  // chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule

module slc_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        c_req_valid,
  input  logic        c_req_write,
  // verilator lint_off UNUSEDSIGNAL
  // bits 15:14 and 1:0 are always zero, the hclk side forwards mapped addresses only
  input  logic [15:0] c_req_addr,
  // no field of a register or memory half lies above bit 23
  input  logic [31:0] c_req_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        c_rsp_valid,
  output logic [31:0] c_rsp_rdata,
  output logic        c_rsp_error,

  output logic [3:0]  cfg_channel_enable,
  output logic [3:0]  cfg_adapt_enable,
  output logic [3:0]  cfg_forget_shift,
  output logic [7:0]  cfg_delay,

  input  logic        status_early_set,
  input  logic        status_in_chirp,
  input  logic [1:0]  status_profile,
  input  logic        update_committed,
  input  logic        update_restarted,

  output logic        bus_request,
  output logic [2:0]  bus_memory,
  output logic [7:0]  bus_word,
  output logic        bus_write,
  output logic [47:0] bus_wdata,
  input  logic        bus_done,
  input  logic [47:0] bus_rdata
);

  localparam logic [31:0] IDENTITY = {16'h05C1, 8'h01, 8'(LANES)};

  logic        memory_access;
  logic        upper_half;
  logic [2:0]  register_index;
  logic [2:0]  memory;
  logic [7:0]  word;
  logic        buffer_hit;
  logic        memory_cycle;

  logic        write_strobe;
  logic        buffer_fill;
  logic        committed_seen;
  logic        restarted_seen;
  logic        early;
  logic        early_clear;
  logic        write_clk;
  logic        buffer_clk;
  logic        committed_clk;
  logic        restarted_clk;
  logic [11:0] control;
  logic [7:0]  delay;
  logic [23:0] write_buffer;
  logic [23:0] read_buffer;
  logic [10:0] buffer_tag;
  logic        buffer_valid;
  logic [15:0] committed_count;
  logic [15:0] restarted_count;

  logic [23:0] half;
  logic [31:0] register_value;

  // request decode
  assign memory_access  = c_req_addr[13] | c_req_addr[12];
  assign upper_half     = c_req_addr[2];
  assign register_index = c_req_addr[4:2];
  assign memory         = c_req_addr[13] ? {1'b0, c_req_addr[12:11]} : 3'd4;
  assign word           = c_req_addr[10:3];
  assign buffer_hit     = buffer_valid & (buffer_tag == {memory, word});

  // a write of I only fills the write buffer, and a read of Q that finds its
  // word in the read buffer is answered from there, everything else in the
  // memory regions waits for the profile store
  assign memory_cycle = memory_access & (c_req_write ? upper_half : ~(upper_half & buffer_hit));

  // profile store port
  assign bus_memory = memory;
  assign bus_word   = word;
  assign bus_write  = c_req_write;
  assign bus_wdata  = {c_req_wdata[23:0], write_buffer};

  // request state
  assign early_clear = write_strobe & ~memory_access & (register_index == 3'd3) & c_req_wdata[0];

  // bus request, cleared at clock edges only as it drives the macro enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_request <= 1'b0;
    end else if (c_req_valid) begin
      bus_request <= memory_cycle;
    end else if (bus_done) begin
      bus_request <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_fill    <= 1'b0;
      write_strobe   <= 1'b0;
      committed_seen <= 1'b0;
      restarted_seen <= 1'b0;
      early          <= 1'b0;
    end else begin
      if (c_req_valid) begin
        buffer_fill <= memory_cycle & ~c_req_write & ~upper_half;
      end else if (bus_done) begin
        buffer_fill <= 1'b0;
      end

      write_strobe   <= c_req_valid & c_req_write & ~(memory_access & upper_half);
      committed_seen <= update_committed;
      restarted_seen <= update_restarted;

      // a new early beat wins over a clear in the same cycle
      if (status_early_set) begin
        early <= 1'b1;
      end else if (early_clear) begin
        early <= 1'b0;
      end
    end
  end

  // settings and write buffer, one cycle after the request
  slc_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_strobe),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 12'd0;
      delay   <= 8'd0;
    end else if (write_strobe && !memory_access) begin
      if (register_index == 3'd1) begin
        control <= c_req_wdata[11:0];
      end
      if (register_index == 3'd2) begin
        delay <= c_req_wdata[7:0];
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_strobe && memory_access) begin
      write_buffer <= c_req_wdata[23:0];
    end
  end

  assign cfg_channel_enable = control[3:0];
  assign cfg_adapt_enable   = control[7:4];
  assign cfg_forget_shift   = control[11:8];
  assign cfg_delay          = delay;

  // read buffer, filled by a read of I
  slc_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (buffer_fill),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (buffer_fill && bus_done) begin
      buffer_valid <= 1'b1;
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (buffer_fill && bus_done) begin
      read_buffer <= bus_rdata[47:24];
      buffer_tag  <= {memory, word};
    end
  end

  // update counters, one cycle behind their pulses
  slc_clock_gate u_committed_gate (
    .clk        (clk),
    .enable     (committed_seen),
    .test_enable(scan_en),
    .gated_clk  (committed_clk)
  );

  always_ff @(posedge committed_clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_count <= 16'd0;
    end else if (committed_seen) begin
      committed_count <= committed_count + 16'd1;
    end
  end

  slc_clock_gate u_restarted_gate (
    .clk        (clk),
    .enable     (restarted_seen),
    .test_enable(scan_en),
    .gated_clk  (restarted_clk)
  );

  always_ff @(posedge restarted_clk or negedge rst_n) begin
    if (!rst_n) begin
      restarted_count <= 16'd0;
    end else if (restarted_seen) begin
      restarted_count <= restarted_count + 16'd1;
    end
  end

  // response
  always_comb begin
    case (register_index)
      3'd0:    register_value = IDENTITY;
      3'd1:    register_value = {20'd0, control};
      3'd2:    register_value = {24'd0, delay};
      3'd3:    register_value = {26'd0, status_profile, 2'd0, status_in_chirp, early};
      3'd4:    register_value = {restarted_count, committed_count};
      default: register_value = 32'd0;
    endcase
  end

  assign half        = bus_done ? (upper_half ? bus_rdata[47:24] : bus_rdata[23:0]) : read_buffer;
  assign c_rsp_valid = (c_req_valid & ~memory_cycle) | bus_done;
  assign c_rsp_rdata = memory_access ? {{8{half[23]}}, half} : register_value;

  // every error is decided on the hclk side
  assign c_rsp_error = 1'b0;

endmodule

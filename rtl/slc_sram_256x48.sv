module slc_sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic        reset_seen;
  logic        mem_en;
  logic        mem_write;
  logic        mem_read;
  logic [47:0] dout;
  logic        capture_en;
  logic        capture_clk;

  // The reset reaches the enable through this flop only. An access already set
  // up when the reset falls ends whole at the next edge, and none starts after it.
  // The copy stays 0 in scan_mode, where the reset comes straight from its port
  // and would leave this flop without a clocked path in shift timing.
  always_ff @(posedge clk) begin
    reset_seen <= ~rst_n & ~scan_mode;
  end

  // enables stay low during scan so that shift never touches the array
  assign mem_en    = en & ~reset_seen & ~scan_mode;
  assign mem_write = mem_en & write;
  assign mem_read  = mem_en & ~write;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (mem_en),
    .A_WEN      (mem_write),
    .A_REN      (mem_read),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({48{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (48'd0),
    .A_BIST_BM  (48'd0)
  );

  // capture register at the macro pins, opened in the cycle after a read
  always_ff @(posedge clk) begin
    capture_en <= mem_read;
  end

  slc_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_en),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= dout;
  end

endmodule

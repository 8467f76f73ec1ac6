module slc_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [33:0] divisor,
  output logic [23:0] quotient,
  output logic        soon
);

  logic [3:0]  step;
  logic        active;
  logic        gated_clk;

  logic [33:0] remainder;
  logic [33:0] divisor_1;
  logic [35:0] divisor_3;

  logic [35:0] shifted;
  // only the sign and the remainder bits of each difference are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36:0] minus_1;
  logic [36:0] minus_2;
  logic [36:0] minus_3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit;
  logic [33:0] remainder_next;
  logic [34:0] first_minus;

  // load with the first digit one cycle after start, then eleven radix-4 steps;
  // soon rises three cycles before the quotient settles, one operand-load latency ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step   <= 4'd0;
      active <= 1'b0;
      soon   <= 1'b0;
    end else begin
      active <= start | (step != 4'd0 && step != 4'd12);
      soon   <= (step == 4'd8);
      if (start) begin
        step <= 4'd1;
      end else if (step == 4'd12) begin
        step <= 4'd0;
      end else if (step != 4'd0) begin
        step <= step + 4'd1;
      end
    end
  end

  slc_clock_gate u_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // digit selection against g, 2g and 3g
  assign shifted = {remainder, 2'b11};
  assign minus_1 = {1'b0, shifted} - {3'b000, divisor_1};
  assign minus_2 = {1'b0, shifted} - {2'b00, divisor_1, 1'b0};
  assign minus_3 = {1'b0, shifted} - {1'b0, divisor_3};

  always_comb begin
    if (minus_1[36]) begin
      digit          = 2'd0;
      remainder_next = shifted[33:0];
    end else if (minus_2[36]) begin
      digit          = 2'd1;
      remainder_next = minus_1[33:0];
    end else if (minus_3[36]) begin
      digit          = 2'd2;
      remainder_next = minus_2[33:0];
    end else begin
      digit          = 2'd3;
      remainder_next = minus_3[33:0];
    end
  end

  // the dividend 2^47 - 1 is all ones; with g >= 2^24 the first digit is 0 or 1,
  // so it needs g alone and is taken while 3g is formed
  assign first_minus = {10'd0, 25'h1FF_FFFF} - {1'b0, divisor};

  always_ff @(posedge gated_clk) begin
    if (step == 4'd1) begin
      remainder <= first_minus[34] ? 34'h001FF_FFFF : first_minus[33:0];
      divisor_1 <= divisor;
      divisor_3 <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      quotient  <= {23'd0, !first_minus[34]};
    end else if (step != 4'd0) begin
      remainder <= remainder_next;
      quotient  <= {quotient[21:0], digit};
    end
  end

endmodule

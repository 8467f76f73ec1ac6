module slc_fir_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               operand_load,
  input  logic               partial_load,
  input  logic               product_load,
  input  logic [31:0]        tap,
  input  logic [31:0]        sample,

  output logic [31:0]        tap_q,
  output logic [31:0]        sample_q,
  output logic signed [32:0] product_i,
  output logic signed [32:0] product_q
);

  logic               operand_clk;
  logic               partial_clk;
  logic               product_clk;

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [7:0]  x_i_high;
  logic signed [7:0]  x_q_high;
  logic signed [8:0]  x_i_low;
  logic signed [8:0]  x_q_low;

  logic signed [23:0] ii_high;
  logic signed [23:0] qq_high;
  logic signed [23:0] iq_high;
  logic signed [23:0] qi_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_low;
  logic signed [23:0] iq_low;
  logic signed [23:0] qi_low;

  logic signed [23:0] ii_high_q;
  logic signed [23:0] qq_high_q;
  logic signed [23:0] iq_high_q;
  logic signed [23:0] qi_high_q;
  logic signed [23:0] ii_low_q;
  logic signed [23:0] qq_low_q;
  logic signed [23:0] iq_low_q;
  logic signed [23:0] qi_low_q;

  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;

  slc_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (operand_load),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  slc_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (partial_load),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  slc_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_load),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  // operand registers
  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_q    <= '0;
      sample_q <= '0;
    end else if (operand_load) begin
      tap_q    <= tap;
      sample_q <= sample;
    end
  end

  // each real product as a high and a low partial product
  assign a_i      = tap_q[15:0];
  assign a_q      = tap_q[31:16];
  assign x_i_high = sample_q[15:8];
  assign x_q_high = sample_q[31:24];
  assign x_i_low  = {1'b0, sample_q[7:0]};
  assign x_q_low  = {1'b0, sample_q[23:16]};

  assign ii_high = a_i * x_i_high;
  assign qq_high = a_q * x_q_high;
  assign iq_high = a_i * x_q_high;
  assign qi_high = a_q * x_i_high;
  // a 16 by 9-bit product with an unsigned low byte stays inside 24 bits
  assign ii_low  = 24'(25'(a_i) * 25'(x_i_low));
  assign qq_low  = 24'(25'(a_q) * 25'(x_q_low));
  assign iq_low  = 24'(25'(a_i) * 25'(x_q_low));
  assign qi_low  = 24'(25'(a_q) * 25'(x_i_low));

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      ii_high_q <= '0;
      qq_high_q <= '0;
      iq_high_q <= '0;
      qi_high_q <= '0;
      ii_low_q  <= '0;
      qq_low_q  <= '0;
      iq_low_q  <= '0;
      qi_low_q  <= '0;
    end else if (partial_load) begin
      ii_high_q <= ii_high;
      qq_high_q <= qq_high;
      iq_high_q <= iq_high;
      qi_high_q <= qi_high;
      ii_low_q  <= ii_low;
      qq_low_q  <= qq_low;
      iq_low_q  <= iq_low;
      qi_low_q  <= qi_low;
    end
  end

  // Complex product of the four partial products. Two carry-save levels and
  // one adder keep this stage short; a subtrahend enters inverted, and its
  // +1 goes into the free low bit of a carry word.
  function automatic logic [65:0] compress(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [31:0] carry;
    carry = (a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]);
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  always_comb begin
    logic [65:0] first_i;
    logic [65:0] second_i;
    logic [65:0] first_q;
    logic [65:0] second_q;
    first_i  = compress(33'(ii_high_q) <<< 8, ~(33'(qq_high_q) <<< 8), 33'(ii_low_q));
    second_i = compress(first_i[32:0], first_i[65:33] | 33'd1, ~33'(qq_low_q));
    sum_i    = second_i[32:0] + (second_i[65:33] | 33'd1);
    first_q  = compress(33'(iq_high_q) <<< 8, 33'(qi_high_q) <<< 8, 33'(iq_low_q));
    second_q = compress(first_q[32:0], first_q[65:33], 33'(qi_low_q));
    sum_q    = second_q[32:0] + second_q[65:33];
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else if (product_load) begin
      product_i <= sum_i;
      product_q <= sum_q;
    end
  end

  // the assertion samples the reset on the clock, the flops take it asynchronously;
  // rst_n |=> passes over the first edge, which sees the power-on state
  /* verilator lint_off SYNCASYNCNET */
  operand_hold: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> $past(operand_load) || (tap_q == $past(tap_q) && sample_q == $past(sample_q)));
  /* verilator lint_on SYNCASYNCNET */

endmodule

module slc_rls_mac (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        operand_even,
  input  logic        operand_odd,
  input  logic [23:0] a_even,
  input  logic [23:0] a_odd_1,
  input  logic [23:0] a_odd_3,
  input  logic [23:0] b_0,
  input  logic [23:0] b_1,
  input  logic [23:0] b_2,
  input  logic [23:0] b_3,

  input  logic        partial_even,
  input  logic        partial_odd,
  input  logic        product_even,
  input  logic        product_odd,
  input  logic        bias_load,
  input  logic [49:0] bias_i,
  input  logic [49:0] bias_q,

  input  logic        lane_load,
  input  logic        accu_load,
  input  logic        alpha_load,
  input  logic        feedback,
  input  logic        alpha_first,
  input  logic        negate_0,
  input  logic        negate_1,
  input  logic        zero_1,
  input  logic        negate_3,
  input  logic        zero_3,

  output logic [49:13] lane_i,
  output logic [49:13] lane_q,
  output logic [43:15] accu_i,
  output logic [43:15] accu_q,
  output logic [43:11] alpha
);

  logic operand_even_clk;
  logic operand_odd_clk;
  logic partial_even_clk;
  logic partial_odd_clk;
  logic product_even_clk;
  logic product_odd_clk;
  logic bias_clk;
  logic lane_clk;
  logic accu_clk;
  logic alpha_clk;

  logic signed [23:0] op_a_even;
  logic signed [23:0] op_a_1;
  logic signed [23:0] op_a_3;
  logic [3:0][47:0] product;
  logic signed [43:0] accu_full_i;
  logic signed [43:0] accu_full_q;
  logic signed [43:0] alpha_full;
  logic signed [49:0] bias_i_q;
  logic signed [49:0] bias_q_q;

  // clock gates, one per register bank
  slc_clock_gate u_operand_even_gate (
    .clk        (clk),
    .enable     (operand_even),
    .test_enable(scan_en),
    .gated_clk  (operand_even_clk)
  );

  slc_clock_gate u_operand_odd_gate (
    .clk        (clk),
    .enable     (operand_odd),
    .test_enable(scan_en),
    .gated_clk  (operand_odd_clk)
  );

  slc_clock_gate u_partial_even_gate (
    .clk        (clk),
    .enable     (partial_even),
    .test_enable(scan_en),
    .gated_clk  (partial_even_clk)
  );

  slc_clock_gate u_partial_odd_gate (
    .clk        (clk),
    .enable     (partial_odd),
    .test_enable(scan_en),
    .gated_clk  (partial_odd_clk)
  );

  slc_clock_gate u_product_even_gate (
    .clk        (clk),
    .enable     (product_even),
    .test_enable(scan_en),
    .gated_clk  (product_even_clk)
  );

  slc_clock_gate u_product_odd_gate (
    .clk        (clk),
    .enable     (product_odd),
    .test_enable(scan_en),
    .gated_clk  (product_odd_clk)
  );

  slc_clock_gate u_bias_gate (
    .clk        (clk),
    .enable     (bias_load),
    .test_enable(scan_en),
    .gated_clk  (bias_clk)
  );

  slc_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (lane_load),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  slc_clock_gate u_accu_gate (
    .clk        (clk),
    .enable     (accu_load),
    .test_enable(scan_en),
    .gated_clk  (accu_clk)
  );

  slc_clock_gate u_alpha_gate (
    .clk        (clk),
    .enable     (alpha_load),
    .test_enable(scan_en),
    .gated_clk  (alpha_clk)
  );

  // operand registers; multipliers 0 and 2 share their first operand
  logic signed [23:0] op_b_0;
  logic signed [23:0] op_b_1;
  logic signed [23:0] op_b_2;
  logic signed [23:0] op_b_3;

  always_ff @(posedge operand_even_clk) begin
    if (operand_even) begin
      op_a_even <= a_even;
      op_b_0    <= b_0;
      op_b_2    <= b_2;
    end
  end

  always_ff @(posedge operand_odd_clk) begin
    if (operand_odd) begin
      op_a_1 <= a_odd_1;
      op_a_3 <= a_odd_3;
      op_b_1 <= b_1;
      op_b_3 <= b_3;
    end
  end

  // each multiplier reduces its partial products to a carry-save pair in the partial stage, and
  // the product stage adds the pair; the partial stage ends in no carry chain, since synthesis
  // turned the final adder of a multiplier into a ripple of nand gates
  localparam int TreeLevels = 7;

  function automatic int tree_rows(int level);
    int rows;
    rows = 24;
    for (int i = 0; i < level; i++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  for (genvar m = 0; m < 4; m++) begin : g_multiplier
    logic signed [23:0] a;
    logic signed [23:0] b;
    logic [TreeLevels:0][23:0][47:0] tree;
    logic [47:0] part_save;
    logic [47:0] part_carry;
    logic signed [47:0] product_q;
    logic signed [47:0] product_next;
    logic               partial_load;
    logic               product_load;
    logic               partial_clk;
    logic               product_clk;

    assign a = (m == 1) ? op_a_1 : (m == 3) ? op_a_3 : op_a_even;
    assign b = (m == 0) ? op_b_0 : (m == 1) ? op_b_1 : (m == 2) ? op_b_2 : op_b_3;

    // baugh-wooley rows, with the sign terms inverted and their constant 2^47 + 2^24 in row 0
    for (genvar i = 0; i < 24; i++) begin : g_row
      logic [23:0] bits;
      for (genvar j = 0; j < 24; j++) begin : g_bit
        if ((i == 23) != (j == 23)) begin : g_sign
          assign bits[j] = ~(a[j] & b[i]);
        end else begin : g_plain
          assign bits[j] = a[j] & b[i];
        end
      end
      if (i == 0) begin : g_constant
        assign tree[0][i] = {1'b1, 22'd0, 1'b1, bits};
      end else begin : g_shifted
        assign tree[0][i] = 48'(bits) << i;
      end
    end

    // carry-save rows, three into two at each level
    for (genvar level = 0; level < TreeLevels; level++) begin : g_level
      localparam int Rows = tree_rows(level);
      localparam int Groups = Rows / 3;
      for (genvar g = 0; g < Groups; g++) begin : g_adder
        logic [47:0] x;
        logic [47:0] y;
        logic [47:0] z;
        assign x                      = tree[level][3 * g];
        assign y                      = tree[level][3 * g + 1];
        assign z                      = tree[level][3 * g + 2];
        assign tree[level + 1][2 * g]     = x ^ y ^ z;
        assign tree[level + 1][2 * g + 1] = {(x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]), 1'b0};
      end
      for (genvar r = 0; r < Rows % 3; r++) begin : g_pass
        assign tree[level + 1][2 * Groups + r] = tree[level][3 * Groups + r];
      end
      for (genvar r = 2 * Groups + Rows % 3; r < 24; r++) begin : g_unused
        assign tree[level + 1][r] = '0;
      end
    end

    assign product_next = part_save + part_carry;

    if (m % 2 == 0) begin : g_even
      assign partial_load = partial_even;
      assign product_load = product_even;
      assign partial_clk  = partial_even_clk;
      assign product_clk  = product_even_clk;
    end else begin : g_odd
      assign partial_load = partial_odd;
      assign product_load = product_odd;
      assign partial_clk  = partial_odd_clk;
      assign product_clk  = product_odd_clk;
    end

    always_ff @(posedge partial_clk) begin
      if (partial_load) begin
        part_save  <= tree[TreeLevels][0];
        part_carry <= tree[TreeLevels][1];
      end
    end

    always_ff @(posedge product_clk) begin
      if (product_load) begin
        product_q <= product_next;
      end
    end

    assign product[m] = product_q;
  end

  always_ff @(posedge bias_clk) begin
    if (bias_load) begin
      bias_i_q <= bias_i;
      bias_q_q <= bias_q;
    end
  end

  // complex combine and accumulate; the +1 of each negation is folded into the bias
  logic signed [49:0] term_0;
  logic signed [49:0] term_1;
  logic signed [49:0] term_2;
  logic signed [49:0] term_3;
  logic signed [49:0] base_i;
  logic signed [49:0] base_q;
  logic signed [49:0] save_i;
  logic signed [49:0] save_q;
  logic signed [49:0] carry_i;
  logic signed [49:0] carry_q;
  logic signed [49:0] sum_i;
  logic signed [49:0] sum_q;
  logic signed [43:0] alpha_base;
  logic signed [43:0] alpha_save;
  logic signed [43:0] alpha_carry;
  logic signed [43:0] alpha_sum;

  assign term_0 = {{2{product[0][47]}}, product[0]} ^ {50{negate_0}};
  assign term_1 = zero_1 ? 50'd0 : ({{2{product[1][47]}}, product[1]} ^ {50{negate_1}});
  assign term_2 = {{2{product[2][47]}}, product[2]};
  assign term_3 = zero_3 ? 50'd0 : ({{2{product[3][47]}}, product[3]} ^ {50{negate_3}});
  assign base_i = feedback ? {{6{accu_full_i[43]}}, accu_full_i} : bias_i_q;
  assign base_q = feedback ? {{6{accu_full_q[43]}}, accu_full_q} : bias_q_q;

  // carry-save row, then one carry-propagate add
  assign save_i  = base_i ^ term_0 ^ term_1;
  assign save_q  = base_q ^ term_2 ^ term_3;
  assign carry_i = {(base_i[48:0] & term_0[48:0]) | (base_i[48:0] & term_1[48:0]) | (term_0[48:0] & term_1[48:0]), 1'b0};
  assign carry_q = {(base_q[48:0] & term_2[48:0]) | (base_q[48:0] & term_3[48:0]) | (term_2[48:0] & term_3[48:0]), 1'b0};
  assign sum_i   = save_i + carry_i;
  assign sum_q   = save_q + carry_q;

  // the alpha terms are x by u products of at most 40 bits
  assign alpha_base  = alpha_first ? 44'sd1024 : alpha_full;
  assign alpha_save  = alpha_base ^ product[1][43:0] ^ product[3][43:0];
  assign alpha_carry = {(alpha_base[42:0] & product[1][42:0]) | (alpha_base[42:0] & product[3][42:0]) |
                        (product[1][42:0] & product[3][42:0]), 1'b0};
  assign alpha_sum   = alpha_save + alpha_carry;

  always_ff @(posedge lane_clk) begin
    if (lane_load) begin
      lane_i <= sum_i[49:13];
      lane_q <= sum_q[49:13];
    end
  end

  always_ff @(posedge accu_clk) begin
    if (accu_load) begin
      accu_full_i <= sum_i[43:0];
      accu_full_q <= sum_q[43:0];
    end
  end

  always_ff @(posedge alpha_clk) begin
    if (alpha_load) begin
      alpha_full <= alpha_sum;
    end
  end

  assign accu_i = accu_full_i[43:15];
  assign accu_q = accu_full_q[43:15];
  assign alpha  = alpha_full[43:11];

endmodule

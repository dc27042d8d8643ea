module mac_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               gradient,
  input  logic signed [23:0] a_i,
  input  logic signed [23:0] a_q,
  input  logic signed [11:0] x_i,
  input  logic signed [11:0] x_q,
  output logic               sum_valid,
  output logic signed [35:0] sum_i,
  output logic signed [35:0] sum_q);

  localparam int LATENCY = 2;
  localparam int TREE_WIDTH = 37;

  // Every Booth row is stored with its sign bit inverted, which raises it by 2^24 at its weight. The rows of
  // both products then add up to s + 1365 * 2^25, a positive number below 2^37, so 37 bits hold the tree
  // exactly. The accumulator takes 1365 * 2^16 off every term after the shift by 9.
  localparam logic [35:0] TERM_OFFSET = 36'(2 * 1365) << 15;

  // booth digits of the history sample
  logic [11:0] x_i_active, x_q_active;
  logic [5:0] one_i, two_i, neg_i;
  logic [5:0] one_q, two_q, neg_q;
  logic [5:0] neg_q_real, neg_q_imag;

  assign x_i_active = x_i & {12{in_valid}};
  assign x_q_active = x_q & {12{in_valid}};

  booth_encoder #(.WIDTH(12)) encode_i (.multiplier(x_i_active), .one(one_i), .two(two_i), .neg(neg_i));
  booth_encoder #(.WIDTH(12)) encode_q (.multiplier(x_q_active), .one(one_q), .two(two_q), .neg(neg_q));

  // conj(x) and the minus sign of the real part both come down to negating the digits of x_q
  assign neg_q_real = neg_q ^ {6{in_valid & ~gradient}};
  assign neg_q_imag = neg_q ^ {6{in_valid & gradient}};

  // partial products
  logic [5:0][TREE_WIDTH-1:0] rows_ii, rows_qq, rows_iq, rows_qi;
  logic last_ii, last_qq, last_iq, last_qi;

  booth_rows #(.MULTIPLICAND_WIDTH(24), .DIGITS(6), .WIDTH(TREE_WIDTH)) product_ii (
    .multiplicand(a_i), .one(one_i), .two(two_i), .neg(neg_i), .rows(rows_ii), .last_neg(last_ii));
  booth_rows #(.MULTIPLICAND_WIDTH(24), .DIGITS(6), .WIDTH(TREE_WIDTH)) product_qq (
    .multiplicand(a_q), .one(one_q), .two(two_q), .neg(neg_q_real), .rows(rows_qq), .last_neg(last_qq));
  booth_rows #(.MULTIPLICAND_WIDTH(24), .DIGITS(6), .WIDTH(TREE_WIDTH)) product_iq (
    .multiplicand(a_i), .one(one_q), .two(two_q), .neg(neg_q_imag), .rows(rows_iq), .last_neg(last_iq));
  booth_rows #(.MULTIPLICAND_WIDTH(24), .DIGITS(6), .WIDTH(TREE_WIDTH)) product_qi (
    .multiplicand(a_q), .one(one_i), .two(two_i), .neg(neg_i), .rows(rows_qi), .last_neg(last_qi));

  // Rows of the two products alternate so that each 3:2 group overlaps well. The two top-digit +1s are added
  // into one short row, which keeps column 10 at 13 bits and the tree at five levels.
  logic [12:0][TREE_WIDTH-1:0] rows_real, rows_imag;

  for (genvar k = 0; k < 6; k++) begin : interleave
    assign rows_real[2*k] = rows_ii[k];
    assign rows_real[2*k+1] = rows_qq[k];
    assign rows_imag[2*k] = rows_iq[k];
    assign rows_imag[2*k+1] = rows_qi[k];
  end

  assign rows_real[12] = TREE_WIDTH'({last_ii & last_qq, last_ii ^ last_qq}) << 10;
  assign rows_imag[12] = TREE_WIDTH'({last_iq & last_qi, last_iq ^ last_qi}) << 10;

  // compressor trees
  logic [1:0][TREE_WIDTH-1:0] reduced_real, reduced_imag;

  carry_save_tree #(.ROWS(13), .WIDTH(TREE_WIDTH), .OUT_ROWS(2)) tree_real (
    .rows(rows_real), .reduced(reduced_real));
  carry_save_tree #(.ROWS(13), .WIDTH(TREE_WIDTH), .OUT_ROWS(2)) tree_imag (
    .rows(rows_imag), .reduced(reduced_imag));

  // product stage
  logic [1:0][TREE_WIDTH-1:0] product_real, product_imag;
  logic product_first;
  logic [LATENCY-1:0] last_stage;

  always_ff @(posedge clk) begin
    product_real <= reduced_real;
    product_imag <= reduced_imag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_first <= 1'b0;
      last_stage <= '0;
    end else begin
      product_first <= in_valid & in_first;
      last_stage <= {last_stage[LATENCY-2:0], in_valid & in_last};
    end
  end

  // Accumulate. The low nine bits only give their carry. An idle cycle adds exactly zero, because its digits
  // are all zero, so the accumulator needs no hold.
  logic low_carry_real, low_carry_imag;
  logic [35:0] base_real, base_imag;
  logic [35:0] acc_real, acc_imag;

  assign low_carry_real = 1'((10'(product_real[0][8:0]) + 10'(product_real[1][8:0])) >> 9);
  assign low_carry_imag = 1'((10'(product_imag[0][8:0]) + 10'(product_imag[1][8:0])) >> 9);
  assign base_real = acc_real & {36{~product_first}};
  assign base_imag = acc_imag & {36{~product_first}};

  always_ff @(posedge clk) begin
    acc_real <= base_real + 36'(product_real[0][36:9]) + 36'(product_real[1][36:9]) + 36'(low_carry_real)
                - TERM_OFFSET;
    acc_imag <= base_imag + 36'(product_imag[0][36:9]) + 36'(product_imag[1][36:9]) + 36'(low_carry_imag)
                - TERM_OFFSET;
  end

  assign sum_valid = last_stage[LATENCY-1];
  assign sum_i = acc_real;
  assign sum_q = acc_imag;

endmodule

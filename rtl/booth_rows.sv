module booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 24,
  parameter int DIGITS = 6,
  parameter int WIDTH = 37
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]  multiplicand,
  input  logic [DIGITS-1:0]              one,
  input  logic [DIGITS-1:0]              two,
  input  logic [DIGITS-1:0]              neg,
  output logic [DIGITS-1:0][WIDTH-1:0]   rows,
  output logic                           last_neg);

  localparam int MW = MULTIPLICAND_WIDTH;

  // Each row is stored with its sign bit inverted, which adds 2^MW at the row's weight and keeps every row
  // non-negative. The caller removes the sum of these offsets, 2^MW * (4^DIGITS - 1) / 3.
  logic [MW:0] single, double;

  assign single = {multiplicand[MW-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : row
    logic [MW:0] selected, pattern;
    logic [WIDTH-1:0] carry_in;

    assign selected = (single & {(MW + 1){one[k]}}) | (double & {(MW + 1){two[k]}});
    assign pattern = selected ^ {(MW + 1){neg[k]}};

    // the +1 of a negated row sits in the empty low bits of the next row
    if (k == 0) begin : first
      assign carry_in = '0;
    end else begin : later
      assign carry_in = WIDTH'(neg[k-1]) << (2 * k - 2);
    end

    assign rows[k] = (WIDTH'({~pattern[MW], pattern[MW-1:0]}) << (2 * k)) | carry_in;
  end

  assign last_neg = neg[DIGITS-1];

endmodule

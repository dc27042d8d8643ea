module booth_encoder #(
  parameter int WIDTH = 12
) (
  input  logic signed [WIDTH-1:0] multiplier,
  output logic [(WIDTH+1)/2-1:0]  one,
  output logic [(WIDTH+1)/2-1:0]  two,
  output logic [(WIDTH+1)/2-1:0]  neg);

  localparam int DIGITS = (WIDTH + 1) / 2;

  // digit k is read from bits 2k+1, 2k and 2k-1 of the sign-extended multiplier
  logic [2*DIGITS:0] padded;

  assign padded = {(2 * DIGITS)'(multiplier), 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : digit
    logic high, middle, low;

    assign high = padded[2*k+2];
    assign middle = padded[2*k+1];
    assign low = padded[2*k];
    assign one[k] = middle ^ low;
    assign two[k] = (high ^ middle) & ~(middle ^ low);
    assign neg[k] = high;
  end

endmodule

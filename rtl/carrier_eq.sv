module carrier_eq (
  input  logic        clk,
  input  logic        gclk,
  input  logic        port_gclk,
  input  logic        rst_n,
  output logic        gate_enable,
  output logic        port_gate_enable,
  input  logic        car_valid,
  output logic        car_ready,
  input  logic [13:0] car_i,
  input  logic [13:0] car_q,
  input  logic [13:0] car_hi,
  input  logic [13:0] car_hq,
  input  logic        car_first,
  output logic        dem_valid,
  input  logic        dem_ready,
  output logic [13:0] dem_i,
  output logic [13:0] dem_q,
  output logic [7:0]  dem_csi,
  output logic        dem_first);

  // S[i] = floor(2^23 / (129 + 2i) + 1/2), the reciprocal of the midpoint of interval i
  function automatic logic [15:0] seed(input int index);
    return 16'((2 ** 24 + 129 + 2 * index) / (258 + 4 * index));
  endfunction

  // sat_14((value + 1) >>> 1)
  function automatic logic [13:0] round_saturate(input logic signed [41:0] value);
    if (value >= 42'sd16383) begin
      return 14'h1fff;
    end else if (value < -42'sd16385) begin
      return 14'h2000;
    end else begin
      return value[14:1] + 14'(value[0]);
    end
  endfunction

  // gclk ticks at an edge only if gate_enable was high in the cycle before, so the pipeline advances or holds
  // as a whole
  logic advance;

  assign advance = gate_enable;

  // input port register
  logic input_valid;
  logic signed [13:0] input_y_i, input_y_q, input_h_i, input_h_q;
  logic input_first;

  always_ff @(posedge port_gclk) begin
    if (car_valid & car_ready) begin
      input_y_i <= car_i;
      input_y_q <= car_q;
      input_h_i <= car_hi;
      input_h_q <= car_hq;
      input_first <= car_first;
    end
  end

  // |h|^2 and y conj(h)
  logic square_valid, square_first;
  logic [27:0] square_power;
  logic signed [28:0] square_q_i, square_q_q;

  always_ff @(posedge gclk) begin
    square_power <= 28'(input_h_i * input_h_i + input_h_q * input_h_q);
    square_q_i <= 29'(input_y_i * input_h_i + input_y_q * input_h_q);
    square_q_q <= 29'(input_y_q * input_h_i - input_y_i * input_h_q);
    square_first <= input_first;
  end

  // normalize, seed and csi
  logic [4:0] exponent;
  logic [15:0] mantissa;
  logic [63:0][15:0] seed_table;

  for (genvar i = 0; i < 64; i++) begin : seed_entry
    assign seed_table[i] = seed(i);
  end

  always_comb begin
    exponent = '0;
    for (int b = 1; b < 28; b++) begin
      if (square_power[b]) begin
        exponent = 5'(b);
      end
    end
  end

  assign mantissa = 16'((square_power << (5'd27 - exponent)) >> 12);

  logic seed_valid, seed_first;
  logic [4:0] seed_exponent;
  logic [15:0] seed_r0, seed_mantissa;
  logic [7:0] seed_csi;
  logic signed [28:0] seed_q_i, seed_q_q;

  always_ff @(posedge gclk) begin
    seed_exponent <= exponent;
    seed_r0 <= seed_table[mantissa[14:9]];
    seed_mantissa <= mantissa;
    seed_csi <= (square_power[27:25] != 3'b000) ? 8'hff : square_power[24:17];
    seed_q_i <= square_q_i;
    seed_q_q <= square_q_q;
    seed_first <= square_first;
  end

  // Newton step, first half. E = 2^32 - M R0 always lies within 2^24 of 2^31, so E >>> 15 is kept as its
  // offset from 2^16, a 10-bit signed correction, and only the low 25 bits of M R0 are needed.
  logic signed [9:0] correction;

  assign correction = 10'((32'h8000_0000 - seed_mantissa * seed_r0) >> 15);

  logic newton_valid, newton_first;
  logic [4:0] newton_exponent;
  logic [15:0] newton_r0;
  logic signed [9:0] newton_correction;
  logic [7:0] newton_csi;
  logic signed [28:0] newton_q_i, newton_q_q;

  always_ff @(posedge gclk) begin
    newton_exponent <= seed_exponent;
    newton_r0 <= seed_r0;
    newton_correction <= correction;
    newton_csi <= seed_csi;
    newton_q_i <= seed_q_i;
    newton_q_q <= seed_q_q;
    newton_first <= seed_first;
  end

  // Newton step, second half: R1 = (R0 (E >>> 15)) >>> 16 = R0 + (R0 correction) >>> 16
  logic signed [26:0] scaled_correction;

  assign scaled_correction = $signed({1'b0, newton_r0}) * newton_correction;

  logic reciprocal_valid, reciprocal_first;
  logic [4:0] reciprocal_exponent;
  logic [15:0] reciprocal;
  logic [7:0] reciprocal_csi;
  logic signed [28:0] reciprocal_q_i, reciprocal_q_q;

  always_ff @(posedge gclk) begin
    reciprocal_exponent <= newton_exponent;
    reciprocal <= newton_r0 + 16'(scaled_correction >>> 16);
    reciprocal_csi <= newton_csi;
    reciprocal_q_i <= newton_q_i;
    reciprocal_q_q <= newton_q_q;
    reciprocal_first <= newton_first;
  end

  // q R1 from bit 3 up. The rounding bit is added after the shift, which keeps it out of the multiplier and
  // gives the same result, because floor((v + 2^(n+3)) / 2^(n+4)) = floor((floor(v / 2^(n+3)) + 1) / 2).
  logic signed [41:0] product_i, product_q;

  assign product_i = 42'(45'(reciprocal_q_i * $signed({1'b0, reciprocal})) >>> 3);
  assign product_q = 42'(45'(reciprocal_q_q * $signed({1'b0, reciprocal})) >>> 3);

  logic product_valid, product_first;
  logic [4:0] product_exponent;
  logic signed [41:0] product_z_i, product_z_q;
  logic [7:0] product_csi;

  always_ff @(posedge gclk) begin
    product_exponent <= reciprocal_exponent;
    product_z_i <= product_i;
    product_z_q <= product_q;
    product_csi <= reciprocal_csi;
    product_first <= reciprocal_first;
  end

  // pipeline valid bits
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      seed_valid <= 1'b0;
      newton_valid <= 1'b0;
      reciprocal_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      square_valid <= input_valid;
      seed_valid <= square_valid;
      newton_valid <= seed_valid;
      reciprocal_valid <= newton_valid;
      product_valid <= reciprocal_valid;
    end
  end

  // final shift and saturation, then the output register and its spare entry
  logic [36:0] result, spare;
  logic spare_valid;
  logic enter, output_free;

  assign result = {round_saturate(product_z_i >>> product_exponent),
                   round_saturate(product_z_q >>> product_exponent),
                   product_csi,
                   product_first};
  assign enter = advance & product_valid;
  assign output_free = ~dem_valid | dem_ready;

  // The output and the spare entry load only with a carrier, so they keep their last carrier while dem_valid is
  // low and their clock can stop. A carrier never enters while the spare entry is full.
  logic output_load;
  logic [36:0] output_next;

  assign output_load = output_free & (spare_valid | enter);
  assign output_next = spare_valid ? spare : result;

  always_ff @(posedge port_gclk) begin
    if (enter) begin
      spare <= result;
    end
    if (output_load) begin
      {dem_i, dem_q, dem_csi} <= output_next[36:1];
    end
  end

  always_ff @(posedge port_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dem_first <= 1'b0;
    end else if (output_load) begin
      dem_first <= output_next[0];
    end
  end

  // handshakes and gate
  logic input_valid_next, dem_valid_next, spare_valid_next, busy_next, gate_enable_next;

  assign input_valid_next = (car_valid & car_ready) | (input_valid & ~advance);
  assign dem_valid_next = ~output_free | spare_valid | enter;
  assign spare_valid_next = ~output_free & (spare_valid | enter);
  assign busy_next = input_valid_next | (advance ? input_valid | square_valid | seed_valid | newton_valid
                                                    | reciprocal_valid
                                                  : square_valid | seed_valid | newton_valid | reciprocal_valid
                                                    | product_valid);

  // The gate opens only while the output and its spare entry hold at most one carrier. The decision is
  // registered, so dem_ready at the edge it applies to is not yet known, and the spare entry takes the carrier
  // that enters while the output stalls.
  assign gate_enable_next = busy_next & ~(dem_valid_next & spare_valid_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      car_ready <= 1'b0;
      gate_enable <= 1'b0;
      dem_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      car_ready <= ~input_valid_next | gate_enable_next;
      gate_enable <= gate_enable_next;
      dem_valid <= dem_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // The port gate opens from car_valid at the pin, in time for the edge that takes the carrier, and while a
  // carrier moves into the output or the spare entry. It is open in reset so that dem_first is cleared.
  assign port_gate_enable = !rst_n | car_valid | gate_enable | spare_valid;

endmodule

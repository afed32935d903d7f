// Radix-4 decimation-in-frequency butterfly with 1/4 scaling and twiddles.
module spa_butterfly #(
  parameter int LANES = 2   // 4: a butterfly every cycle, 2: every second cycle
) (
  input  logic         clk,
  input  logic         start,      // x holds a new butterfly
  input  logic [127:0] x,
  input  logic   [7:0] exponent,
  output logic [127:0] y,
  output logic   [3:0] overflow
);

  // Sum of four sign-extended operands, each inverted where its negate bit is
  // set, plus 2 for the rounding of the scale. An inverted operand needs one
  // more unit to be negated, and that goes into the constant row as well.
  function automatic logic [18:0] rounded_sum(
    input logic [63:0] operands,   // d, c, b, a
    input logic  [3:0] negate
  );
    logic [18:0] row [4];
    logic [18:0] constant;
    logic [18:0] sum;
    logic [18:0] carry;
    logic [18:0] majority;

    for (int index = 0; index < 4; index++) begin
      row[index] = {{3{operands[16 * index + 15]}}, operands[16 * index +: 16]} ^ {19{negate[index]}};
    end
    constant = 19'd2 + 19'(negate[0]) + 19'(negate[1]) + 19'(negate[2]) + 19'(negate[3]);

    // carry-save rows
    sum = row[0] ^ row[1] ^ row[2];
    majority = (row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2]);
    carry = {majority[17:0], 1'b0};

    majority = (sum & carry) | (sum & row[3]) | (carry & row[3]);
    sum = sum ^ carry ^ row[3];
    carry = {majority[17:0], 1'b0};

    majority = (sum & carry) | (sum & constant) | (carry & constant);
    sum = sum ^ carry ^ constant;
    carry = {majority[17:0], 1'b0};

    return sum + carry;
  endfunction

  logic signed [15:0] in_real [4];   // a, b, c, d
  logic signed [15:0] in_imag [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_input
    assign in_real[lane] = x[32 * lane + 16 +: 16];
    assign in_imag[lane] = x[32 * lane +: 16];
  end

  if (LANES == 4) begin : g_four

    // FIRST RANK
    logic signed [16:0] first_real [4];   // t0 to t3
    logic signed [16:0] first_imag [4];
    logic         [7:0] exponent_held;

    always_ff @(posedge clk) begin
      first_real[0] <= in_real[0] + in_real[2];
      first_imag[0] <= in_imag[0] + in_imag[2];
      first_real[1] <= in_real[0] - in_real[2];
      first_imag[1] <= in_imag[0] - in_imag[2];
      first_real[2] <= in_real[1] + in_real[3];
      first_imag[2] <= in_imag[1] + in_imag[3];
      first_real[3] <= in_real[1] - in_real[3];
      first_imag[3] <= in_imag[1] - in_imag[3];
      exponent_held <= exponent;
    end

    // SECOND RANK
    logic signed [17:0] second_real [4];   // u0 to u3
    logic signed [17:0] second_imag [4];

    assign second_real[0] = first_real[0] + first_real[2];
    assign second_imag[0] = first_imag[0] + first_imag[2];
    assign second_real[2] = first_real[0] - first_real[2];
    assign second_imag[2] = first_imag[0] - first_imag[2];

    // u1 = t1 - j t3
    assign second_real[1] = first_real[1] + first_imag[3];
    assign second_imag[1] = first_imag[1] - first_real[3];

    // u3 = t1 + j t3
    assign second_real[3] = first_real[1] - first_imag[3];
    assign second_imag[3] = first_imag[1] + first_real[3];

    // SCALE BY 1/4
    // (u + 2) >>> 2 is kept at 17 bits and saturates when its top two bits
    // differ, the one-bit sign-extension check of Kemnitz, Entwurf digitaler
    // Schaltungen F2, Handwerkszeug Teil 1, section 4.6, exercise 4.4.
    logic [31:0] scaled [4];   // v0 to v3
    logic  [3:0] scale_over;

    for (genvar lane = 0; lane < 4; lane++) begin : g_scale
      logic signed [18:0] rounded_real;
      logic signed [18:0] rounded_imag;
      logic signed [16:0] wide_real;
      logic signed [16:0] wide_imag;
      logic               real_over;
      logic               imag_over;
      logic signed [15:0] real_out;
      logic signed [15:0] imag_out;

      assign rounded_real = second_real[lane] + 19'sd2;
      assign rounded_imag = second_imag[lane] + 19'sd2;
      assign wide_real = rounded_real[18:2];
      assign wide_imag = rounded_imag[18:2];

      assign real_over = wide_real[16] ^ wide_real[15];
      assign imag_over = wide_imag[16] ^ wide_imag[15];
      assign real_out = real_over ? {wide_real[16], {15{~wide_real[16]}}} : wide_real[15:0];
      assign imag_out = imag_over ? {wide_imag[16], {15{~wide_imag[16]}}} : wide_imag[15:0];

      always_ff @(posedge clk) begin
        scaled[lane] <= {real_out, imag_out};
        scale_over[lane] <= real_over | imag_over;
      end
    end

    // TWIDDLE LOOKUP
    // The tables are read beside the second rank, from the held exponent, so
    // that only their outputs are registered for the multipliers.
    logic        [7:0] twiddle_exponent [1:3];   // e, 2e, 3e mod 256
    logic signed [15:0] cos_part [1:3];
    logic signed [15:0] sin_part [1:3];

    assign twiddle_exponent[1] = exponent_held;
    assign twiddle_exponent[2] = {exponent_held[6:0], 1'b0};
    assign twiddle_exponent[3] = exponent_held + {exponent_held[6:0], 1'b0};

    for (genvar lane = 1; lane < 4; lane++) begin : g_twiddle
      logic signed [15:0] table_cos;
      logic signed [15:0] table_sin;

      spa_twiddle_rom u_rom (
        .exponent(twiddle_exponent[lane]),
        .cos_part(table_cos),
        .sin_part(table_sin)
      );

      always_ff @(posedge clk) begin
        cos_part[lane] <= table_cos;
        sin_part[lane] <= table_sin;
      end
    end

    // TWIDDLE MULTIPLY
    logic [31:0] product [1:3];
    logic  [3:1] multiply_over;

    for (genvar lane = 1; lane < 4; lane++) begin : g_multiply
      spa_cmul u_cmul (
        .clk(clk),
        .value(scaled[lane]),
        .cos_part(cos_part[lane]),
        .sin_part(sin_part[lane]),
        .result(product[lane]),
        .overflow(multiply_over[lane])
      );
    end

    // LANE 0 AND OVERFLOW DELAY
    logic [31:0] lane0_middle;
    logic [31:0] lane0_late;
    logic  [3:0] scale_over_middle;
    logic  [3:0] scale_over_late;

    always_ff @(posedge clk) begin
      lane0_middle <= scaled[0];
      lane0_late <= lane0_middle;
      scale_over_middle <= scale_over;
      scale_over_late <= scale_over_middle;
    end

    // OUTPUTS
    assign y = {product[3], product[2], product[1], lane0_late};
    assign overflow = scale_over_late | {multiply_over, 1'b0};
  end else begin : g_two

    // BOTH RANKS AND ROUNDING
    // Each component of u + 2 is one sum of four operands, so that both adder
    // ranks and the -j rotation fit into a single stage ahead of the scale.
    logic [18:0] rounded_real [4];   // u0 to u3, plus 2
    logic [18:0] rounded_imag [4];

    assign rounded_real[0] = rounded_sum({in_real[3], in_real[2], in_real[1], in_real[0]}, 4'b0000);
    assign rounded_imag[0] = rounded_sum({in_imag[3], in_imag[2], in_imag[1], in_imag[0]}, 4'b0000);

    // u1 = (a - c) - j (b - d)
    assign rounded_real[1] = rounded_sum({in_imag[3], in_real[2], in_imag[1], in_real[0]}, 4'b1100);
    assign rounded_imag[1] = rounded_sum({in_real[3], in_imag[2], in_real[1], in_imag[0]}, 4'b0110);

    assign rounded_real[2] = rounded_sum({in_real[3], in_real[2], in_real[1], in_real[0]}, 4'b1010);
    assign rounded_imag[2] = rounded_sum({in_imag[3], in_imag[2], in_imag[1], in_imag[0]}, 4'b1010);

    // u3 = (a - c) + j (b - d)
    assign rounded_real[3] = rounded_sum({in_imag[3], in_real[2], in_imag[1], in_real[0]}, 4'b0110);
    assign rounded_imag[3] = rounded_sum({in_real[3], in_imag[2], in_real[1], in_imag[0]}, 4'b1100);

    // SCALE BY 1/4
    // The scaled words are held until the next start, since lanes 2 and 3
    // enter the multipliers one cycle after lane 1.
    logic [31:0] scaled [4];   // v0 to v3
    logic  [3:0] scale_over;

    for (genvar lane = 0; lane < 4; lane++) begin : g_scale
      logic signed [16:0] wide_real;
      logic signed [16:0] wide_imag;
      logic               real_over;
      logic               imag_over;
      logic signed [15:0] real_out;
      logic signed [15:0] imag_out;

      assign wide_real = rounded_real[lane][18:2];
      assign wide_imag = rounded_imag[lane][18:2];

      assign real_over = wide_real[16] ^ wide_real[15];
      assign imag_over = wide_imag[16] ^ wide_imag[15];
      assign real_out = real_over ? {wide_real[16], {15{~wide_real[16]}}} : wide_real[15:0];
      assign imag_out = imag_over ? {wide_imag[16], {15{~wide_imag[16]}}} : wide_imag[15:0];

      always_ff @(posedge clk) begin
        if (start) begin
          scaled[lane] <= {real_out, imag_out};
          scale_over[lane] <= real_over | imag_over;
        end
      end
    end

    // TWIDDLE LOOKUP
    // The odd-lane table reads e while the sums are formed and 3e in the next
    // cycle. Starts are at least two cycles apart, so the two never collide.
    logic       second_cycle;      // start one cycle later
    logic [7:0] exponent_held;
    logic [7:0] triple_held;       // 3e mod 256
    logic [7:0] odd_exponent;
    logic [7:0] even_exponent;

    always_ff @(posedge clk) begin
      second_cycle <= start;
      exponent_held <= exponent;
      triple_held <= exponent + {exponent[6:0], 1'b0};
    end

    assign odd_exponent = second_cycle ? triple_held : exponent;
    assign even_exponent = {exponent_held[6:0], 1'b0};

    logic signed [15:0] odd_table_cos;
    logic signed [15:0] odd_table_sin;
    logic signed [15:0] even_table_cos;
    logic signed [15:0] even_table_sin;

    spa_twiddle_rom u_odd_rom (
      .exponent(odd_exponent),
      .cos_part(odd_table_cos),
      .sin_part(odd_table_sin)
    );

    spa_twiddle_rom u_even_rom (
      .exponent(even_exponent),
      .cos_part(even_table_cos),
      .sin_part(even_table_sin)
    );

    logic signed [15:0] odd_cos;
    logic signed [15:0] odd_sin;
    logic signed [15:0] even_cos;
    logic signed [15:0] even_sin;

    always_ff @(posedge clk) begin
      odd_cos <= odd_table_cos;
      odd_sin <= odd_table_sin;
      even_cos <= even_table_cos;
      even_sin <= even_table_sin;
    end

    // TWIDDLE MULTIPLY
    // Lanes 1 and 3 share one multiplier, lane 1 first.
    logic [31:0] odd_value;
    logic [31:0] odd_product;
    logic        odd_over;
    logic [31:0] even_product;
    logic        even_over;

    assign odd_value = second_cycle ? scaled[1] : scaled[3];

    spa_cmul u_odd_cmul (
      .clk(clk),
      .value(odd_value),
      .cos_part(odd_cos),
      .sin_part(odd_sin),
      .result(odd_product),
      .overflow(odd_over)
    );

    spa_cmul u_even_cmul (
      .clk(clk),
      .value(scaled[2]),
      .cos_part(even_cos),
      .sin_part(even_sin),
      .result(even_product),
      .overflow(even_over)
    );

    // LANE 0, LANE 1 AND OVERFLOW DELAY
    // Lane 1 leaves its multiplier one cycle before lane 3, so its product
    // and flag get one more register.
    logic [31:0] lane0_middle;
    logic [31:0] lane0_late;
    logic [31:0] lane1_late;
    logic  [3:0] scale_over_middle;
    logic  [3:0] scale_over_late;

    always_ff @(posedge clk) begin
      lane0_middle <= scaled[0];
      lane0_late <= lane0_middle;
      lane1_late <= odd_product;
      scale_over_middle <= scale_over;
      scale_over_late <= scale_over_middle | {2'b00, odd_over, 1'b0};
    end

    // OUTPUTS
    assign y = {odd_product, even_product, lane1_late, lane0_late};
    assign overflow = scale_over_late | {odd_over, even_over, 2'b00};

  end

endmodule

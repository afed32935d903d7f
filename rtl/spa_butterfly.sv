// Radix-4 decimation-in-frequency butterfly with 1/4 scaling and twiddles.
module spa_butterfly (
  input  logic         clk,
  input  logic [127:0] x,
  input  logic   [7:0] exponent,
  output logic [127:0] y,
  output logic   [3:0] overflow
);

  logic signed [15:0] in_real [4];   // a, b, c, d
  logic signed [15:0] in_imag [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_input
    assign in_real[lane] = x[32 * lane + 16 +: 16];
    assign in_imag[lane] = x[32 * lane +: 16];
  end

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

endmodule

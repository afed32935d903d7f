// Complex multiply by a twiddle factor, rounded and saturated to 16 bits.
module spa_cmul (
  input  logic              clk,
  input  logic       [31:0] value,
  input  logic signed [15:0] cos_part,
  input  logic signed [15:0] sin_part,
  output logic       [31:0] result,
  output logic              overflow
);

  // Both products of a component are reduced together by a carry-save tree
  // (Kemnitz, Entwurf digitaler Schaltungen F2, Handwerkszeug Teil 1, section
  // 4.1), and the sum and carry vectors are registered. The carry-propagate
  // addition, rounding and saturation take the second stage.
  localparam int PARTS = 2;    // real, imaginary
  localparam int DIGITS = 8;   // radix-4 digits of a 16-bit multiplier
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int LEVELS = 6;
  localparam int LOW = 5;      // columns that the tree completes early

  // The constant row holds the rounding term 2^13 and, for each of the 16
  // rows, -2^(16 + 2k) of the inverted row sign (modulo 2^31).
  localparam logic [30:0] CONSTANT = 31'h5556_2000;

  // One Booth row: digit times the multiplicand, inverted when negative,
  // sign bit inverted, shifted into place. The negative flag of the row
  // below enters at its weight, two bits under this row.
  function automatic logic [30:0] booth_row(
    input logic [15:0] multiplicand,
    input logic  [2:0] triple,
    input logic        subtract,
    input logic        below_negative,
    input int          digit
  );
    logic        one;
    logic        two;
    logic        negative;
    logic [16:0] selected;
    logic [16:0] row;
    logic [32:0] placed;
    one = triple[1] ^ triple[0];
    two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    negative = triple[2] ^ subtract;
    selected = ({17{one}} & {multiplicand[15], multiplicand}) | ({17{two}} & {multiplicand, 1'b0});
    row = selected ^ {17{negative}};
    row[16] = ~row[16];
    placed = {14'd0, row, 1'b0, below_negative} << (2 * digit);
    return placed[32:2];
  endfunction

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  logic [15:0] real_in;
  logic [15:0] imag_in;

  assign real_in = value[31:16];
  assign imag_in = value[15:0];

  // BOOTH DIGITS
  logic [16:0] cos_bits;
  logic [16:0] sin_bits;
  logic  [2:0] cos_triple [DIGITS];
  logic  [2:0] sin_triple [DIGITS];

  assign cos_bits = {cos_part, 1'b0};
  assign sin_bits = {sin_part, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    assign cos_triple[digit] = cos_bits[2 * digit +: 3];
    assign sin_triple[digit] = sin_bits[2 * digit +: 3];
  end

  // PARTIAL PRODUCTS
  // (I + jQ)(c - js) = (Ic + Qs) + j(Qc - Is), and Is is subtracted by
  // negating every digit of s
  logic [30:0] rows [PARTS][ROWS];

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_rows
    if (digit == 0) begin : g_bottom
      assign rows[0][0] = booth_row(real_in, cos_triple[0], 1'b0, 1'b0, 0);
      assign rows[0][1] = booth_row(imag_in, sin_triple[0], 1'b0, 1'b0, 0);
      assign rows[1][0] = booth_row(imag_in, cos_triple[0], 1'b0, 1'b0, 0);
      assign rows[1][1] = booth_row(real_in, sin_triple[0], 1'b1, 1'b0, 0);
    end else begin : g_upper
      assign rows[0][2 * digit] = booth_row(real_in, cos_triple[digit], 1'b0, cos_triple[digit - 1][2], digit);
      assign rows[0][2 * digit + 1] = booth_row(imag_in, sin_triple[digit], 1'b0, sin_triple[digit - 1][2], digit);
      assign rows[1][2 * digit] = booth_row(imag_in, cos_triple[digit], 1'b0, cos_triple[digit - 1][2], digit);
      assign rows[1][2 * digit + 1] = booth_row(real_in, sin_triple[digit], 1'b1, ~sin_triple[digit - 1][2], digit);
    end
  end

  // The negative flags of the two top rows share weight 2^14. Their sum goes
  // into bits 15:14 of the constant row, which are free.
  logic [1:0] real_top_count;
  logic [1:0] imag_top_count;

  assign real_top_count = {1'b0, cos_triple[DIGITS - 1][2]} + {1'b0, sin_triple[DIGITS - 1][2]};
  assign imag_top_count = {1'b0, cos_triple[DIGITS - 1][2]} + {1'b0, ~sin_triple[DIGITS - 1][2]};
  assign rows[0][ROWS - 1] = CONSTANT | {15'd0, real_top_count, 14'd0};
  assign rows[1][ROWS - 1] = CONSTANT | {15'd0, imag_top_count, 14'd0};

  // CARRY-SAVE TREE
  // The five lowest columns leave the tree with a zero carry bit, so their sum
  // bits can never carry upward and are not registered.
  logic [30:LOW] sum_vector [PARTS];
  logic [30:LOW] carry_vector [PARTS];

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(level);
      logic [30:0] row [COUNT];

      if (level == 0) begin : g_first
        for (genvar index = 0; index < COUNT; index++) begin : g_copy
          assign row[index] = rows[part][index];
        end
      end else begin : g_reduce
        localparam int ABOVE = rows_after(level - 1);
        localparam int ABOVE_GROUPS = ABOVE / 3;

        for (genvar group = 0; group < ABOVE_GROUPS; group++) begin : g_adder
          logic [30:0] first;
          logic [30:0] second;
          logic [30:0] third;
          logic [30:0] majority;

          assign first = g_level[level - 1].row[3 * group];
          assign second = g_level[level - 1].row[3 * group + 1];
          assign third = g_level[level - 1].row[3 * group + 2];
          assign majority = (first & second) | (first & third) | (second & third);
          assign row[2 * group] = first ^ second ^ third;
          assign row[2 * group + 1] = {majority[29:0], 1'b0};
        end

        for (genvar index = 3 * ABOVE_GROUPS; index < ABOVE; index++) begin : g_pass
          assign row[index - ABOVE_GROUPS] = g_level[level - 1].row[index];
        end
      end
    end

    always_ff @(posedge clk) begin
      sum_vector[part] <= g_level[LEVELS].row[0][30:LOW];
      carry_vector[part] <= g_level[LEVELS].row[1][30:LOW];
    end
  end

  // FINAL ADDITION
  logic [30:LOW] real_sum;
  logic [30:LOW] imag_sum;
  logic [16:0] real_wide;   // rounded sum, bits 30:14
  logic [16:0] imag_wide;

  assign real_sum = sum_vector[0] + carry_vector[0];
  assign imag_sum = sum_vector[1] + carry_vector[1];
  assign real_wide = real_sum[30:14];
  assign imag_wide = imag_sum[30:14];

  // SATURATION
  // One-bit sign-extension check (Kemnitz, Entwurf digitaler Schaltungen F2,
  // Handwerkszeug Teil 1, section 4.6, exercise 4.4)
  logic        real_over;
  logic        imag_over;
  logic [15:0] real_out;
  logic [15:0] imag_out;

  assign real_over = real_wide[16] ^ real_wide[15];
  assign imag_over = imag_wide[16] ^ imag_wide[15];
  assign real_out = real_over ? {real_wide[16], {15{~real_wide[16]}}} : real_wide[15:0];
  assign imag_out = imag_over ? {imag_wide[16], {15{~imag_wide[16]}}} : imag_wide[15:0];

  always_ff @(posedge clk) begin
    result <= {real_out, imag_out};
    overflow <= real_over | imag_over;
  end

endmodule

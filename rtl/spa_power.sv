// Power of a complex word, the top 20 bits of I*I + Q*Q.
module spa_power (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [19:0] power
);

  logic signed [15:0] real_in;
  logic signed [15:0] imag_in;

  assign real_in = value[31:16];
  assign imag_in = value[15:0];

  // SQUARES
  logic [30:0] real_square;   // at most 2^30
  logic [30:0] imag_square;

  always_ff @(posedge clk) begin
    real_square <= 31'(real_in * real_in);
    imag_square <= 31'(imag_in * imag_in);
  end

  // SUM
  logic [31:0] sum;

  assign sum = real_square + imag_square;

  always_ff @(posedge clk) begin
    power <= sum[31:12];
  end

endmodule

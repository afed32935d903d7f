// Registered rotation of four 32-bit lanes.
module spa_perm (
  input  logic         clk,
  input  logic   [1:0] rot,
  input  logic [127:0] din,
  output logic [127:0] dout
);

  logic [31:0] word [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_word
    assign word[lane] = din[32 * lane +: 32];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      dout[32 * lane +: 32] <= word[2'(lane) + rot];
    end
  end

endmodule

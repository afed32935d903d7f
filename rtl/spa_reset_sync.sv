// Reset synchronizer with asynchronous assertion and release after two stages.
module spa_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Scan mode hands the pin straight through so the tester controls every reset.
  assign reset_out_n = test_mode ? reset_in_n : second;

endmodule

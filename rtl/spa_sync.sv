// Two-stage synchronizer for a level from another clock domain.
module spa_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;   // metastable stage
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= RESET_VALUE;
      second <= RESET_VALUE;
    end else begin
      first <= d;
      second <= first;
    end
  end

  assign q = second;

endmodule

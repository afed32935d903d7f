// Two-step reset sequence of one clock domain.
module spa_reset_ctrl #(
  parameter int DELAY = 8
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic early_n,
  output logic early_edge_n,
  output logic late_n,
  output logic up
);

  logic [DELAY-1:0] delay_line;
  logic             up_reg;

  // EARLY RESET
  spa_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (reset_in_n),
    .test_mode   (test_mode),
    .reset_out_n (early_n)
  );

  // LATE RESET
  // The delay line has no clear, so the late reset is asserted on a clock edge
  // and the registers it resets never change between edges.
  always_ff @(posedge clk) begin
    delay_line <= {delay_line[DELAY-2:0], early_n};
  end

  assign late_n = test_mode ? reset_in_n : delay_line[DELAY-1];

  // EARLY RESET ON AN EDGE
  // The first stage of the delay line is the early reset as taken at the next
  // edge. Logic that feeds a register which the early reset leaves alone takes
  // the early reset from here, never from a value that the early reset clears
  // between edges.
  assign early_edge_n = delay_line[0];

  // DOMAIN UP
  always_ff @(posedge clk or negedge early_n) begin
    if (!early_n) begin
      up_reg <= 1'b0;
    end else begin
      up_reg <= late_n;
    end
  end

  assign up = up_reg;

endmodule

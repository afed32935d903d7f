// Sample port registers on the ungated clock.
module spa_sample_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_edge_n,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_frame_start,
  input  logic [1:0]  smp_beam,
  input  logic        smp_down,
  input  logic        smp_bad,
  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic        sample_frame_start,
  output logic [1:0]  sample_beam,
  output logic        sample_down,
  output logic        sample_bad,
  output logic        wake
);

  // CONTROL FIELDS
  // The late reset clears them, and the early reset as taken on an edge stops
  // the samples, so the framer behind never sees them change between edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_frame_start <= 1'b0;
      sample_beam <= 2'd0;
      sample_down <= 1'b0;
      sample_bad <= 1'b0;
    end else if (!early_edge_n) begin
      sample_valid <= 1'b0;
      sample_frame_start <= 1'b0;
      sample_beam <= 2'd0;
      sample_down <= 1'b0;
      sample_bad <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      sample_frame_start <= smp_frame_start;
      sample_beam <= smp_beam;
      sample_down <= smp_down;
      sample_bad <= smp_bad;
    end
  end

  // SAMPLE DATA
  always_ff @(posedge clk) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  assign wake = sample_valid;

endmodule

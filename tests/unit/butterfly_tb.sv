// Butterfly against the model's vectors, including the saturating cases.
module butterfly_tb #(
  parameter int LANES = 2
);

  logic         clk = 1'b0;
  logic [127:0] x;
  logic   [7:0] exponent;
  logic         start;
  logic [127:0] y;
  logic   [3:0] overflow;

  spa_butterfly #(
    .LANES (LANES)
  ) dut (
    .clk      (clk),
    .x        (x),
    .exponent (exponent),
    .start    (start),
    .y        (y),
    .overflow (overflow)
  );

  always #5 clk = ~clk;

  // VECTORS
  localparam int MAX_VECTORS = 64;

  logic   [7:0] vector_exponent [MAX_VECTORS];
  logic [127:0] vector_x [MAX_VECTORS];
  logic [127:0] vector_y [MAX_VECTORS];
  logic   [3:0] vector_overflow [MAX_VECTORS];
  int           count;

  task automatic read_vectors(string path);
    int     file;
    string  line;
    logic [31:0] word [8];
    logic [7:0]  exponent_value;
    logic [3:0]  overflow_value;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    count = 0;
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h", exponent_value, word[0], word[1], word[2], word[3],
                  word[4], word[5], word[6], word[7], overflow_value) != 10)
        $fatal(1, "unparsed line: %s", line);
      vector_exponent[count] = exponent_value;
      vector_x[count] = {word[3], word[2], word[1], word[0]};
      vector_y[count] = {word[7], word[6], word[5], word[4]};
      vector_overflow[count] = overflow_value;
      count++;
    end
    $fclose(file);
    if (count == 0)
      $fatal(1, "no vectors in %s", path);
  endtask

  // STIMULUS AND CHECK
  localparam int LATENCY = 4;           // start edge to the edge that loads y
  localparam int SPACING = 4 / LANES;   // cycles between starts at full rate

  int    errors = 0;
  string path;

  task automatic check_output(input int index, input string mode);
    if (y !== vector_y[index] || overflow !== vector_overflow[index]) begin
      $display("vector %0d (%s): y %h overflow %b, expected %h %b", index, mode, y, overflow,
               vector_y[index], vector_overflow[index]);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/butterfly.vec";
    read_vectors(path);
    start = 1'b0;
    x = '0;
    exponent = '0;

    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      x = vector_x[index];
      exponent = vector_exponent[index];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      x = ~vector_x[index];

      // y is a register output after the fourth edge
      repeat (LATENCY - 1) @(negedge clk);
      check_output(index, "alone");
    end

    // Back to back at the issue rate of the lane count. Each result is
    // checked at its own edge, while later butterflies fill the pipeline.
    repeat (LATENCY) @(negedge clk);
    fork
      for (int index = 0; index < count; index++) begin
        x = vector_x[index];
        exponent = vector_exponent[index];
        start = 1'b1;
        @(negedge clk);
        if (SPACING > 1) begin
          start = 1'b0;
          x = ~vector_x[index];
          exponent = ~vector_exponent[index];
          repeat (SPACING - 1) @(negedge clk);
        end
      end
      for (int index = 0; index < count; index++) begin
        repeat (index == 0 ? LATENCY : SPACING) @(negedge clk);
        check_output(index, "back to back");
      end
    join
    start = 1'b0;

    if (errors != 0)
      $fatal(1, "UNIT FAIL: %0d of %0d vectors wrong with %0d lanes", errors, count, LANES);
    $display("UNIT PASS: %0d vectors with %0d lanes", count, LANES);
    $finish;
  end

endmodule

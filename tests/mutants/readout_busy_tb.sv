// Readout behind the root clock gate: busy must keep the clock running while a word is in flight.
module readout_busy_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // CLOCK GATE
  // The gate opens for the readout's own busy and for what wakes it in the
  // block: a waiting request, BIST and the accumulator clear.
  logic rst_n;
  logic stream_rst_n;
  logic flush;
  logic request;
  logic [1:0] request_beam;
  logic clear_busy;
  logic res_ready;
  logic busy;
  logic enable;
  logic gated_clk;

  assign enable = !rst_n || busy || request || flush || clear_busy;

  spa_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  // READOUT
  logic [3:0]   bank_free;
  logic [3:0]   readout_read;
  logic [3:0]   readout_write;
  logic [31:0]  readout_addr;
  logic [255:0] acc_q;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_last;
  logic         pending;
  logic         active;
  logic [1:0]   beam;

  assign bank_free = (flush || clear_busy) ? 4'd0 : 4'hf;

  spa_readout dut (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .stream_rst_n    (stream_rst_n),
    .flush           (flush),
    .request         (request),
    .request_beam    (request_beam),
    .clear_busy      (clear_busy),
    .pair_ready_beam (4'd0),
    .bank_free       (bank_free),
    .readout_read    (readout_read),
    .readout_write   (readout_write),
    .readout_addr    (readout_addr),
    .acc_q           (acc_q),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_last        (res_last),
    .pending         (pending),
    .active          (active),
    .beam            (beam),
    .busy            (busy)
  );

  // ACCUMULATOR BANKS
  // Port register, macro and capture register on the gated clock, as in the
  // block: read data reach acc_q three edges after readout_read.
  logic [63:0] bank_word [4][256];
  logic [3:0]  port_read;
  logic [3:0]  port_write;
  logic [7:0]  port_addr [4];
  logic [63:0] macro_out [4];

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 4; b++) begin
      port_read[b] <= readout_read[b] && rst_n;
      port_write[b] <= readout_write[b] && rst_n;
      port_addr[b] <= readout_addr[8*b +: 8];
      if (port_write[b]) begin
        bank_word[b][port_addr[b]] <= 64'd0;
      end
      if (port_read[b]) begin
        macro_out[b] <= bank_word[b][port_addr[b]];
      end
      acc_q[64*b +: 64] <= macro_out[b];
    end
  end

  // WORDS IN FLIGHT
  // Every word read is expected on the stream in read order, and every bin
  // read is expected back as 0. Both counts must be zero whenever the gate
  // closes.
  logic [63:0] expected [$];
  int          reads = 0;
  int          clears = 0;
  int          taken = 0;
  int          errors = 0;
  int          stops = 0;
  int          cycle = 0;
  logic [63:0] word;

  always @(posedge gated_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst_n && readout_read[b]) begin
        expected.push_back(bank_word[b][readout_addr[8*b +: 8]]);
        reads++;
      end
      if (rst_n && readout_write[b]) begin
        clears++;
      end
    end
    if (rst_n && res_valid && res_ready) begin
      taken++;
      if (expected.size() == 0) begin
        $display("cycle %0d: word %h taken, none was read", cycle, res_data);
        errors++;
      end else begin
        word = expected.pop_front();
        if (res_data !== word) begin
          $display("cycle %0d: word %h taken, %h expected", cycle, res_data, word);
          errors++;
        end
      end
    end
  end

  // checked late in the low phase, where the gate's latch decides the next edge
  always @(negedge clk) begin
    cycle++;
    #2;
    if (rst_n && !enable && (reads != taken || reads != clears)) begin
      if (stops == 0) begin
        $display("cycle %0d: busy low, so the gate closes, with %0d word(s) read and not taken, %0d bin(s) read and not cleared",
                 cycle, reads - taken, reads - clears);
      end
      stops++;
    end
  end

  // STIMULUS
  function automatic logic [63:0] bin_word(input int beam_number, input int bin);
    return {16'(beam_number + 1), 16'(bin), ~16'(bin), 16'ha5c3};
  endfunction

  initial begin
    for (int bin = 0; bin < 1024; bin++) begin
      bank_word[bin % 4][bin / 4] = bin_word(bin / 256, bin % 256);
    end
    rst_n = 1'b0;
    stream_rst_n = 1'b0;
    flush = 1'b0;
    request = 1'b0;
    request_beam = 2'd0;
    clear_busy = 1'b0;
    res_ready = 1'b0;
    repeat (4) @(negedge clk);
    stream_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // readout of beam 1, bin 255 left on the port
    request = 1'b1;
    request_beam = 2'd1;
    @(negedge clk);
    request = 1'b0;
    while (!(res_valid && res_last)) begin
      res_ready = 1'b1;
      @(negedge clk);
      res_ready = !(res_valid && res_last);
    end
    res_ready = 1'b0;
    repeat (8) @(negedge clk);
    if (taken != 255 || reads != 256 || clears != 256) begin
      $display("beam 1: %0d words taken, %0d read, %0d cleared before the last word", taken, reads, clears);
      errors++;
    end

    // BIST stops the readout with the last word held
    flush = 1'b1;
    repeat (4) @(negedge clk);
    flush = 1'b0;
    if (!(res_valid && res_last && !active)) begin
      $display("last word of beam 1 not held after BIST");
      errors++;
    end

    // clear after BIST, a request of beam 2 waiting for it
    clear_busy = 1'b1;
    repeat (4) @(negedge clk);
    request = 1'b1;
    request_beam = 2'd2;
    @(negedge clk);
    request = 1'b0;
    repeat (16) @(negedge clk);
    clear_busy = 1'b0;

    // the held word is taken in the first cycle of the next readout, with
    // that readout's first read still in the pipeline; it ends no readout
    while (!active) begin
      @(negedge clk);
    end
    res_ready = 1'b1;
    while (active || res_valid) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    if (taken != 512) begin
      $display("end: %0d words taken, 512 expected (the held word and 256 of beam 2)", taken);
      errors++;
    end

    if (reads != taken || reads != clears) begin
      $display("end: %0d words read, %0d taken, %0d bins cleared", reads, taken, clears);
      errors++;
    end
    if (stops != 0) begin
      $display("UNIT FAIL: the gate closed in %0d cycles with work in flight; other errors: %0d", stops, errors);
      $fatal(1, "readout busy low with a word in flight");
    end
    if (errors != 0) begin
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    end
    $display("UNIT PASS: %0d words read, taken and cleared, the gate never closed on one", reads);
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "UNIT FAIL: watchdog");
  end

endmodule

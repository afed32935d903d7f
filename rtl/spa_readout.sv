// Readout of one beam: read and clear its bins and send them on the result stream.
module spa_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stream_rst_n,
  input  logic         flush,

  // REQUEST
  input  logic         request,
  input  logic [1:0]   request_beam,
  input  logic         clear_busy,
  input  logic [3:0]   pair_ready_beam,

  // ACCUMULATOR ACCESS
  input  logic [3:0]   bank_free,
  output logic [3:0]   readout_read,
  output logic [3:0]   readout_write,
  output logic [31:0]  readout_addr,
  input  logic [255:0] acc_q,

  // RESULT STREAM
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         res_last,

  // STATUS
  output logic         pending,
  output logic         active,
  output logic [1:0]   beam,
  output logic         busy
);

  localparam int FIFO_DEPTH = 4;
  localparam int CREDITS = FIFO_DEPTH + 1;   // covers the 4-cycle read loop at one word a cycle

  // REQUEST AND START
  logic       start;
  logic       finish;
  logic [8:0] next_bin;          // bin to read next, 256 when all are read
  logic       last_taken;

  assign start = pending && !clear_busy && !pair_ready_beam[beam] && !flush;

  // A request is only sent while no readout is pending or running.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam <= 2'd0;
    end else if (request && !pending && !active) begin
      beam <= request_beam;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      active <= 1'b0;
    end else if (flush) begin
      pending <= 1'b0;
      active <= 1'b0;
    end else begin
      if (request && !pending && !active) begin
        pending <= 1'b1;
      end
      if (start) begin
        pending <= 1'b0;
        active <= 1'b1;
      end
      if (finish) begin
        active <= 1'b0;
      end
    end
  end

  // BANK ACCESS
  // Bin k is read from bank k mod 4 and written back as 0 in a later free
  // cycle of that bank. A bank is read again only after that write.
  logic [3:0]  zero_due;
  logic [5:0]  zero_word [4];
  logic [1:0]  read_bank;
  logic        read_issue;
  logic [2:0]  credit_count;
  logic        take;

  assign read_bank = next_bin[1:0];
  assign read_issue = active && !next_bin[8] && bank_free[read_bank] && !zero_due[read_bank]
                      && (credit_count < 3'(CREDITS));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      readout_read[b] = read_issue && read_bank == 2'(b);
      readout_write[b] = zero_due[b] && bank_free[b];
      if (zero_due[b]) begin
        readout_addr[8*b +: 8] = {beam, zero_word[b]};
      end else begin
        readout_addr[8*b +: 8] = {beam, next_bin[7:2]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bin <= 9'd0;
      zero_due <= 4'd0;
      for (int b = 0; b < 4; b++) begin
        zero_word[b] <= 6'd0;
      end
    end else if (flush) begin
      zero_due <= 4'd0;
    end else begin
      if (start) begin
        next_bin <= 9'd0;
      end else if (read_issue) begin
        next_bin <= next_bin + 9'd1;
      end
      for (int b = 0; b < 4; b++) begin
        if (readout_read[b]) begin
          zero_due[b] <= 1'b1;
          zero_word[b] <= next_bin[7:2];
        end else if (readout_write[b]) begin
          zero_due[b] <= 1'b0;
        end
      end
    end
  end

  // READ PIPELINE
  logic       read_valid [3];
  logic [1:0] read_lane [3];
  logic       read_last [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        read_valid[s] <= 1'b0;
        read_lane[s] <= 2'd0;
        read_last[s] <= 1'b0;
      end
    end else begin
      read_valid[0] <= read_issue && !flush;
      read_lane[0] <= read_bank;
      read_last[0] <= next_bin[7:0] == 8'd255;
      for (int s = 1; s < 3; s++) begin
        read_valid[s] <= read_valid[s - 1] && !flush;
        read_lane[s] <= read_lane[s - 1];
        read_last[s] <= read_last[s - 1];
      end
    end
  end

  logic        land;
  logic [63:0] land_data;

  assign land = read_valid[2] && !flush;
  assign land_data = acc_q[64*read_lane[2] +: 64];

  // RESULT STREAM
  // The output register is reset early, so the port closes at once. A word
  // on the port stays until taken, also when BIST stops the readout. The
  // stream's own state takes the port's valid and last flag from copies that
  // only the late reset clears, which equal the port until the early reset,
  // so that no register here samples a value that changes between edges.
  logic        word_valid;
  logic        word_last;
  logic        word_stale;       // the word held across a BIST flush
  logic [63:0] fifo_data [FIFO_DEPTH];
  logic        fifo_last [FIFO_DEPTH];
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic [2:0]  fifo_count;
  logic        output_free;
  logic        fifo_pop;
  logic        fifo_push;

  assign take = word_valid && res_ready;
  assign output_free = !word_valid || take;
  assign fifo_pop = output_free && fifo_count != 3'd0 && !flush;
  assign fifo_push = land && !(output_free && fifo_count == 3'd0);

  always_ff @(posedge clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      res_valid <= 1'b0;
      res_data <= 64'd0;
      res_last <= 1'b0;
    end else if (output_free) begin
      if (fifo_pop) begin
        res_valid <= 1'b1;
        res_data <= fifo_data[fifo_read];
        res_last <= fifo_last[fifo_read];
      end else if (land) begin
        res_valid <= 1'b1;
        res_data <= land_data;
        res_last <= read_last[2];
      end else begin
        res_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else if (output_free) begin
      if (fifo_pop) begin
        word_valid <= 1'b1;
        word_last <= fifo_last[fifo_read];
      end else if (land) begin
        word_valid <= 1'b1;
        word_last <= read_last[2];
      end else begin
        word_valid <= 1'b0;
      end
    end
  end

  // A landing word is written at the tail even when it goes straight to the
  // port, which keeps the stream ready off the data enables.
  always_ff @(posedge clk) begin
    if (land) begin
      fifo_data[fifo_write] <= land_data;
      fifo_last[fifo_write] <= read_last[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
      credit_count <= 3'd0;
      last_taken <= 1'b0;
      word_stale <= 1'b0;
    end else if (flush) begin
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
      credit_count <= 3'(word_valid && !take);
      last_taken <= 1'b0;
      word_stale <= word_valid && !take;
    end else begin
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      credit_count <= credit_count + 3'(read_issue) - 3'(take);
      // A word that BIST left on the port belongs to no later readout, so
      // taking it, bin 255 or not, ends none.
      if (take) begin
        word_stale <= 1'b0;
      end
      if (start) begin
        last_taken <= 1'b0;
      end else if (take && word_last && !word_stale && active) begin
        last_taken <= 1'b1;
      end
    end
  end

  // the readout ends once its bin 255 is taken and every bin is zero
  assign finish = active && (last_taken || (take && word_last && !word_stale))
                  && (zero_due & ~readout_write) == 4'd0;

  assign busy = pending || active || word_valid || fifo_count != 3'd0 || credit_count != 3'd0;

  // ASSERTIONS
`ifndef SYNTHESIS
  // RESET SEEN
  // Registers start random in simulation, so the checks start one edge after
  // the first edge that samples the reset asserted, once every register holds
  // its reset value. Both flags start at 0 whatever the start state.
  bit reset_sampled = 1'b0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_sampled;
    if (rst_n === 1'b0) begin
      reset_sampled <= 1'b1;
    end
  end

  a_request_taken: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    request |-> !pending && !active && !flush)
    else $error("a readout request that the register domain answered OKAY was not taken");
  a_credit_bound: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) credit_count <= 3'(CREDITS));
  a_fifo_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) fifo_push |-> fifo_count < 3'(FIFO_DEPTH));
  a_stream_hold: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || stream_rst_n !== 1'b1)
    (res_valid && !res_ready) |=> (res_valid && $stable(res_data) && $stable(res_last)));
`endif

endmodule

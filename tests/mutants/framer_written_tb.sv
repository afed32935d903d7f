// Framer: frame_written must follow the write of each frame's last group and no other.
module framer_written_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // FRAMER
  logic         rst_n;
  logic [11:0]  sample_i;
  logic [11:0]  sample_q;
  logic         accept_valid;
  logic [1:0]   accept_slot;
  logic [7:0]   accept_index;
  logic         accept_last;
  logic         engine_a_busy;
  logic         engine_b_busy;
  logic         group_valid;
  logic         group_port;
  logic [7:0]   group_addr;
  logic [127:0] group_data;
  logic         fifo_full;
  logic         busy;
  logic         frame_written;
  logic [1:0]   frame_written_slot;

  spa_framer dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .flush              (1'b0),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .accept_valid       (accept_valid),
    .accept_slot        (accept_slot),
    .accept_index       (accept_index),
    .accept_last        (accept_last),
    .engine_a_busy      (engine_a_busy),
    .engine_b_busy      (engine_b_busy),
    .group_valid        (group_valid),
    .group_port         (group_port),
    .group_addr         (group_addr),
    .group_data         (group_data),
    .fifo_full          (fifo_full),
    .busy               (busy),
    .frame_written      (frame_written),
    .frame_written_slot (frame_written_slot)
  );

  // CHECK
  // A slot is complete from its last sample until its frame_written. Frame
  // control queues the job of a complete slot at its first frame_written,
  // so a pulse before the last group has left the FIFO queues a frame that
  // is not yet whole in the banks.
  logic [3:0] complete = 4'd0;
  logic       last_popped = 1'b0;
  logic [1:0] last_popped_slot;
  logic [5:0] popped_group [4];
  int         written = 0;
  int         early = 0;
  int         filling = 0;
  int         missed = 0;
  int         full = 0;
  int         cycle = 0;

  // checked after the stimulus of the cycle has settled
  always @(negedge clk) begin
    cycle++;
    #2;
    if (rst_n) begin
      if (accept_valid && accept_last) begin
        complete[accept_slot] = 1'b1;
      end
      if (frame_written && !last_popped) begin
        if (complete[frame_written_slot]) begin
          if (early == 0) begin
            $display("cycle %0d: frame_written for complete slot %0d after group %0d, %0d groups not yet written",
                     cycle, frame_written_slot, popped_group[frame_written_slot],
                     63 - popped_group[frame_written_slot]);
          end
          early++;
        end else begin
          filling++;
        end
      end
      if (last_popped && !(frame_written && frame_written_slot == last_popped_slot)) begin
        $display("cycle %0d: no frame_written for slot %0d after its last group", cycle, last_popped_slot);
        missed++;
      end
      if (frame_written && last_popped && frame_written_slot == last_popped_slot) begin
        complete[frame_written_slot] = 1'b0;
        written++;
      end
      if (fifo_full) begin
        full++;
      end

      last_popped = group_valid && group_addr[5:0] == 6'd63;
      last_popped_slot = group_addr[7:6];
      if (group_valid) begin
        popped_group[group_addr[7:6]] = group_addr[5:0];
      end
    end
  end

  // STIMULUS
  // Samples come at 80 MS/s against the 133 MHz clock, three in five
  // cycles. hold_from and hold_cycles hold both engine ports busy around
  // the end of a frame, so its last groups wait in the FIFO.
  task automatic send_frame(input int slot, input int samples, input int hold_from, input int hold_cycles);
    int held = 0;

    for (int index = 0; index < samples; index++) begin
      for (int gap = 0; gap < ((index % 3 == 2) ? 3 : 1); gap++) begin
        if (index == hold_from) begin
          engine_a_busy = 1'b1;
          engine_b_busy = 1'b1;
        end
        accept_valid = gap == 0;
        accept_slot = 2'(slot);
        accept_index = 8'(index);
        accept_last = index == 255;
        sample_i = 12'(index * 5);
        sample_q = ~12'(index * 3);
        @(negedge clk);
        accept_valid = 1'b0;
        accept_last = 1'b0;
        if (index >= hold_from) begin
          held++;
        end
      end
    end
    while (held < hold_cycles) begin
      @(negedge clk);
      held++;
    end
    engine_a_busy = 1'b0;
    engine_b_busy = 1'b0;
    repeat (16) @(negedge clk);
  endtask

  initial begin
    rst_n = 1'b0;
    sample_i = '0;
    sample_q = '0;
    accept_valid = 1'b0;
    accept_slot = 2'd0;
    accept_index = 8'd0;
    accept_last = 1'b0;
    engine_a_busy = 1'b0;
    engine_b_busy = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    send_frame(2, 256, 256, 0);
    send_frame(1, 256, 236, 40);
    send_frame(3, 100, 256, 0);
    send_frame(0, 256, 250, 12);
    send_frame(3, 256, 256, 0);

    if (full != 0) begin
      $display("FIFO full in %0d cycles, which the engine would have answered", full);
      missed++;
    end
    if (written != 4 || early != 0 || filling != 0 || missed != 0) begin
      $display("UNIT FAIL: frame_written %0d times at the last group (4 expected), %0d times early for a complete slot, %0d times for a slot still filling, %0d missed",
               written, early, filling, missed);
      $fatal(1, "frame_written out of place");
    end
    $display("UNIT PASS: frame_written once for each of %0d frames, after its last group", written);
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "UNIT FAIL: watchdog");
  end

endmodule

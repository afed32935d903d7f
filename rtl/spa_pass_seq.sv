// FFT pass sequencer, working-bank port registers and busy-cycle count.
module spa_pass_seq
  import spa_pkg::*;
#(
  parameter int LANES = 2   // butterfly lanes, 4 or 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  // JOB QUEUE
  input  logic         job_valid,
  input  logic [1:0]   job_slot,
  input  logic         job_down,
  input  logic [1:0]   job_partner,
  input  logic [1:0]   job_beam,
  output logic         job_take,
  output logic         job_done,
  output logic [1:0]   job_done_slot,

  // FUSED PASS START
  input  logic         clear_busy,
  input  logic         readout_active,
  input  logic [1:0]   readout_beam,

  // FRAMER
  input  logic         fifo_full,
  output logic         engine_a_busy,
  output logic         engine_b_busy,
  input  logic         group_valid,
  input  logic         group_port,
  input  logic [7:0]   group_addr,
  input  logic [127:0] group_data,

  // WORKING BANKS
  output logic [3:0]   wm_a_men,
  output logic [3:0]   wm_a_wen,
  output logic [3:0]   wm_a_ren,
  output logic [31:0]  wm_a_addr,
  output logic [127:0] wm_a_din,
  output logic [3:0]   wm_b_men,
  output logic [3:0]   wm_b_wen,
  output logic [3:0]   wm_b_ren,
  output logic [31:0]  wm_b_addr,
  input  logic [127:0] wm_a_q,
  input  logic [127:0] wm_b_q,

  // PERMUTATIONS AND BUTTERFLY
  output logic [1:0]   read_rot,
  output logic [127:0] read_perm_in,
  output logic [1:0]   write_rot,
  output logic [127:0] write_perm_in,
  output logic         butterfly_start,
  input  logic [127:0] butterfly_y,
  input  logic [3:0]   butterfly_overflow,
  output logic [7:0]   exponent,
  output logic [2:0]   overflow_count,
  output logic         bf_overflow,

  // COMMIT ISSUE
  output logic         commit_issue,
  output logic [5:0]   commit_index,
  output logic [1:0]   commit_beam,

  // STATUS
  output logic         engine_busy,
  output logic         engine_wake,
  output logic         pair_cycles_valid,
  output logic [15:0]  pair_cycles
);

  localparam int DEPTH = 9;            // issue to macro write
  localparam int COMMIT_DEPTH = 17;    // fused issue to last accumulator write
  localparam int TURNAROUND = 8;       // empty issue cycles between passes
  localparam logic [15:0] COMMIT_TAIL = 16'(COMMIT_DEPTH);

  // ADDRESSING
  // Butterfly operands differ in the digit of the pass, and operand q sits in
  // bank (r + q) mod 4 with r the digit sum of the first position.
  function automatic logic [1:0] rotation_of(input logic [5:0] index);
    rotation_of = index[5:4] + index[3:2] + index[1:0];
  endfunction

  function automatic logic [5:0] word_address(input logic [1:0] pass, input logic [5:0] index, input logic [1:0] bank);
    logic [1:0] operand;
    operand = bank - rotation_of(index);
    case (pass)
      2'd0:    word_address = {operand, index[5:2]};
      2'd1:    word_address = {index[5:4], operand, index[3:2]};
      2'd2:    word_address = {index[5:2], operand};
      default: word_address = index;
    endcase
  endfunction

  function automatic logic [7:0] twiddle_exponent(input logic [1:0] pass, input logic [5:0] index);
    case (pass)
      2'd0:    twiddle_exponent = {2'b00, index};
      2'd1:    twiddle_exponent = {2'b00, index[3:0], 2'b00};
      2'd2:    twiddle_exponent = {2'b00, index[1:0], 4'b0000};
      default: twiddle_exponent = 8'd0;
    endcase
  endfunction

  // JOB REGISTERS
  logic       active;
  logic [1:0] slot;
  logic [1:0] partner;
  logic       down;
  logic [1:0] beam;
  logic [1:0] pass;
  logic [5:0] step;
  logic [3:0] wait_count;
  logic       fused_running;
  logic       issue_gap;

  logic       fused;
  logic [5:0] index;
  logic       start_allowed;
  logic       fused_blocked;
  logic       issue;
  logic       last_of_pass;
  logic       last_of_job;

  assign fused = down && (pass == 2'd3);

  // fused order i = 16 (t mod 4) + t div 4 feeds accumulator banks 0, 1, 2, 3 in turn
  assign index = fused ? {step[1:0], step[5:2]} : step;

  // FUSED PASS START
  // The fused pass begins only after the turnaround behind pass 2 of its own
  // job, so no write of an earlier issue is still due at port B when its up
  // reads start there.
  assign start_allowed = !clear_busy && !(readout_active && readout_beam == beam);
  assign fused_blocked = active && fused && !fused_running && wait_count == 4'd0 && !start_allowed;

  // ISSUE
  // Passes 0 to 3 issue every 4 / LANES cycles unless the framer FIFO is
  // full. The fused pass issues every second cycle without a bubble.
  always_comb begin
    issue = 1'b0;
    if (active && !flush && wait_count == 4'd0) begin
      if (!fused) begin
        issue = !fifo_full && !issue_gap;
      end else if (fused_running) begin
        issue = !issue_gap;
      end else begin
        issue = start_allowed;
      end
    end
  end

  assign last_of_pass = issue && (step == 6'd63);
  assign last_of_job = last_of_pass && (pass == 2'd3);
  assign job_take = job_valid && !flush && (!active || last_of_job);

  // SEQUENCER
  // A new job may issue right after the last issue of the previous one, since
  // it works in another slot. After a fused pass it waits one more cycle,
  // which the last up read holds at port B and the read permutation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 2'd0;
      partner <= 2'd0;
      down <= 1'b0;
      beam <= 2'd0;
      pass <= 2'd0;
      step <= 6'd0;
      wait_count <= 4'd0;
      fused_running <= 1'b0;
      issue_gap <= 1'b0;
    end else if (flush) begin
      active <= 1'b0;
      fused_running <= 1'b0;
      issue_gap <= 1'b0;
      wait_count <= 4'd0;
    end else begin
      issue_gap <= issue && (fused || LANES < 4);

      if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end

      if (issue) begin
        step <= step + 6'd1;
        if (fused) begin
          fused_running <= 1'b1;
        end
      end

      if (last_of_pass && pass != 2'd3) begin
        pass <= pass + 2'd1;
        wait_count <= 4'(TURNAROUND);
      end

      if (job_take) begin
        active <= 1'b1;
        slot <= job_slot;
        partner <= job_partner;
        down <= job_down;
        beam <= job_beam;
        pass <= 2'd0;
        step <= 6'd0;
        fused_running <= 1'b0;
        wait_count <= (last_of_job && fused) ? 4'd1 : 4'd0;
      end else if (last_of_job) begin
        active <= 1'b0;
        fused_running <= 1'b0;
      end
    end
  end

  // ISSUE PIPELINE
  // Entry s describes the issue whose port-A registers were loaded s edges ago.
  logic       stage_valid [DEPTH];
  logic       stage_fused [DEPTH];
  logic       stage_last [DEPTH];
  logic       stage_down [DEPTH];
  logic [1:0] stage_slot [DEPTH];
  logic [1:0] stage_partner [DEPTH];
  logic [1:0] stage_pass [DEPTH];
  logic [5:0] stage_index [DEPTH];
  logic [1:0] stage_rotation [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < DEPTH; s++) begin
        stage_valid[s] <= 1'b0;
        stage_fused[s] <= 1'b0;
        stage_last[s] <= 1'b0;
        stage_down[s] <= 1'b0;
        stage_slot[s] <= 2'd0;
        stage_partner[s] <= 2'd0;
        stage_pass[s] <= 2'd0;
        stage_index[s] <= 6'd0;
        stage_rotation[s] <= 2'd0;
      end
    end else begin
      stage_valid[0] <= issue;
      stage_fused[0] <= fused;
      stage_last[0] <= last_of_job;
      stage_down[0] <= down;
      stage_slot[0] <= slot;
      stage_partner[0] <= partner;
      stage_pass[0] <= pass;
      stage_index[0] <= index;
      stage_rotation[0] <= rotation_of(index);
      for (int s = 1; s < DEPTH; s++) begin
        stage_valid[s] <= stage_valid[s - 1] && !flush;
        stage_fused[s] <= stage_fused[s - 1];
        stage_last[s] <= stage_last[s - 1];
        stage_down[s] <= stage_down[s - 1];
        stage_slot[s] <= stage_slot[s - 1];
        stage_partner[s] <= stage_partner[s - 1];
        stage_pass[s] <= stage_pass[s - 1];
        stage_index[s] <= stage_index[s - 1];
        stage_rotation[s] <= stage_rotation[s - 1];
      end
    end
  end

  // PORT SELECTS
  // The two permutation input selects have registers of their own, since
  // each fans out to 128 multiplexers.
  logic engine_write;
  logic up_read;
  logic write_select;
  logic up_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      up_capture <= 1'b0;
    end else begin
      write_select <= stage_valid[6] && !stage_fused[6] && !flush;
      up_capture <= stage_valid[2] && stage_fused[2] && !flush;
    end
  end

  assign engine_write = stage_valid[7] && !stage_fused[7];
  assign up_read = stage_valid[0] && stage_fused[0];
  assign engine_a_busy = issue;
  assign engine_b_busy = engine_write || up_read;

  // PORT A REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wm_a_men <= 4'd0;
      wm_a_wen <= 4'd0;
      wm_a_ren <= 4'd0;
      wm_a_addr <= 32'd0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (issue) begin
          wm_a_men[b] <= 1'b1;
          wm_a_wen[b] <= 1'b0;
          wm_a_ren[b] <= 1'b1;
          wm_a_addr[8*b +: 8] <= {slot, word_address(pass, index, 2'(b))};
        end else if (group_valid && !group_port) begin
          wm_a_men[b] <= 1'b1;
          wm_a_wen[b] <= 1'b1;
          wm_a_ren[b] <= 1'b0;
          wm_a_addr[8*b +: 8] <= group_addr;
        end else begin
          wm_a_men[b] <= 1'b0;
          wm_a_wen[b] <= 1'b0;
          wm_a_ren[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid && !group_port) begin
      wm_a_din <= group_data;
    end
  end

  // PORT B REGISTERS
  // The write permutation register holds the port-B data, for engine and
  // framer writes alike.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wm_b_men <= 4'd0;
      wm_b_wen <= 4'd0;
      wm_b_ren <= 4'd0;
      wm_b_addr <= 32'd0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (engine_write) begin
          wm_b_men[b] <= 1'b1;
          wm_b_wen[b] <= 1'b1;
          wm_b_ren[b] <= 1'b0;
          wm_b_addr[8*b +: 8] <= {stage_slot[7], word_address(stage_pass[7], stage_index[7], 2'(b))};
        end else if (up_read) begin
          wm_b_men[b] <= 1'b1;
          wm_b_wen[b] <= 1'b0;
          wm_b_ren[b] <= 1'b1;
          wm_b_addr[8*b +: 8] <= {stage_partner[0], word_address(2'd3, stage_index[0], 2'(b))};
        end else if (group_valid && group_port) begin
          wm_b_men[b] <= 1'b1;
          wm_b_wen[b] <= 1'b1;
          wm_b_ren[b] <= 1'b0;
          wm_b_addr[8*b +: 8] <= group_addr;
        end else begin
          wm_b_men[b] <= 1'b0;
          wm_b_wen[b] <= 1'b0;
          wm_b_ren[b] <= 1'b0;
        end
      end
    end
  end

  assign write_rot = engine_write ? 2'd0 - stage_rotation[7] : 2'd0;
  assign write_perm_in = write_select ? butterfly_y : group_data;

  // READ PERMUTATION AND TWIDDLE
  // The up words of a fused butterfly pass the read permutation one cycle
  // after its down words.
  assign read_rot = up_capture ? stage_rotation[3] : stage_rotation[2];
  assign read_perm_in = up_capture ? wm_b_q : wm_a_q;

  always_ff @(posedge clk) begin
    exponent <= twiddle_exponent(stage_pass[2], stage_index[2]);
  end

  assign butterfly_start = stage_valid[3];

  // OVERFLOW EVENTS
  logic [3:0] counted_overflow;

  assign counted_overflow = stage_valid[7] ? butterfly_overflow : 4'd0;
  assign overflow_count = 3'(counted_overflow[0]) + 3'(counted_overflow[1]) + 3'(counted_overflow[2]) + 3'(counted_overflow[3]);
  assign bf_overflow = |counted_overflow;

  // COMMIT ISSUE
  assign commit_issue = stage_valid[0] && stage_fused[0];
  assign commit_index = stage_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_beam <= 2'd0;
    end else if (issue && fused) begin
      commit_beam <= beam;
    end
  end

  // JOB END
  // An up job ends with its last working-bank write, a down job with the last
  // accumulator write of its commit.
  localparam int TAIL = COMMIT_DEPTH - DEPTH;

  logic [TAIL-1:0] tail_valid;
  logic [1:0]      tail_slot [TAIL];
  logic            up_done;
  logic            down_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid <= '0;
      for (int s = 0; s < TAIL; s++) begin
        tail_slot[s] <= 2'd0;
      end
    end else begin
      tail_valid[0] <= stage_valid[DEPTH - 1] && stage_last[DEPTH - 1] && stage_down[DEPTH - 1] && !flush;
      tail_slot[0] <= stage_slot[DEPTH - 1];
      for (int s = 1; s < TAIL; s++) begin
        tail_valid[s] <= tail_valid[s - 1] && !flush;
        tail_slot[s] <= tail_slot[s - 1];
      end
    end
  end

  assign up_done = stage_valid[DEPTH - 1] && stage_last[DEPTH - 1] && !stage_down[DEPTH - 1];
  assign down_done = tail_valid[TAIL - 1];
  assign job_done = (up_done || down_done) && !flush;
  assign job_done_slot = down_done ? tail_slot[TAIL - 1] : stage_slot[DEPTH - 1];

  // BUSY CYCLES
  // The count starts at the first issue of an up job and stops at the last
  // fused issue, where the fixed commit tail is added. Waits for input and for
  // the fused start condition are not counted.
  logic        pipeline_busy;
  logic        counting;
  logic [15:0] cycle_count;
  logic [15:0] cycle_count_next;
  logic [16:0] pair_total;

  always_comb begin
    pipeline_busy = 1'b0;
    for (int s = 0; s < DEPTH; s++) begin
      pipeline_busy = pipeline_busy || stage_valid[s];
    end
  end

  assign counting = (active && !fused_blocked) || pipeline_busy;
  assign cycle_count_next = (cycle_count == 16'hFFFF) ? cycle_count : cycle_count + 16'd1;
  assign pair_total = {1'b0, cycle_count_next} + {1'b0, COMMIT_TAIL};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
      pair_cycles <= 16'd0;
    end else begin
      if (issue && !down && pass == 2'd0 && step == 6'd0) begin
        cycle_count <= 16'd1;
      end else if (counting) begin
        cycle_count <= cycle_count_next;
      end

      if (last_of_job && fused) begin
        pair_cycles <= pair_total[16] ? 16'hFFFF : pair_total[15:0];
      end
    end
  end

  assign pair_cycles_valid = down_done && !flush;

  // STATUS
  assign engine_busy = active;
  assign engine_wake = active || job_valid || pipeline_busy || (|tail_valid);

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

  // every engine read finds the last engine write to its word done
  logic read_hazard;

  always_comb begin
    read_hazard = 1'b0;
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (issue && stage_valid[s] && !stage_fused[s] && stage_slot[s] == slot
            && word_address(stage_pass[s], stage_index[s], 2'(b)) == word_address(pass, index, 2'(b))) begin
          read_hazard = 1'b1;
        end
      end
    end
  end

  a_read_after_write: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !read_hazard);
  a_port_b_single: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(engine_write && up_read));
  // A one-cycle flush has fallen again by the edge that clears the pass, so
  // the check also skips the cycle that samples it high.
  a_fused_cadence: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || flush)
    (active && fused && fused_running && issue_gap && !flush) |=> (issue || flush));
`endif

endmodule

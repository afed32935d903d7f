// Frame control: slot states, pairing, frame checks and the job queue.
module spa_frame_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       flush,
  input  logic       sample_valid,
  input  logic       sample_frame_start,
  input  logic [1:0] sample_beam,
  input  logic       sample_down,
  input  logic       sample_bad,
  output logic       accept_valid,
  output logic [1:0] accept_slot,
  output logic [7:0] accept_index,
  output logic       accept_last,
  input  logic       frame_written,
  input  logic [1:0] frame_written_slot,
  input  logic       job_done,
  input  logic [1:0] job_done_slot,
  output logic       job_valid,
  output logic [1:0] job_slot,
  output logic       job_down,
  output logic [1:0] job_partner,
  output logic [1:0] job_beam,
  input  logic       job_take,
  output logic [3:0] pair_ready_beam,
  output logic [3:0] slot_used,
  output logic       frame_drop,
  output logic       pair_drop,
  output logic       pair_commit,
  output logic       busy
);

  typedef enum logic [2:0] {
    FREE,
    FILLING,
    WRITING,   // complete, last group not yet in the banks
    QUEUED,
    RUNNING,
    HELD       // up spectrum waiting for its down
  } slot_state_t;

  // SLOT TABLE
  slot_state_t state [4];
  slot_state_t state_next [4];
  logic [3:0]  orphan;                // job runs on, slot freed at its end
  logic [3:0]  orphan_next;
  logic [3:0]  down;
  logic [3:0]  down_next;
  logic [1:0]  beam [4];
  logic [1:0]  beam_next [4];
  logic [1:0]  partner [4];
  logic [1:0]  partner_next [4];

  // FRAME IN PROGRESS
  logic       current_active;
  logic       current_active_next;
  logic [1:0] current_slot;
  logic [1:0] current_slot_next;
  logic [7:0] current_index;
  logic [7:0] current_index_next;
  logic       waiting_up;             // previous frame start was a complete good up
  logic       waiting_up_next;
  logic [1:0] waiting_slot;
  logic [1:0] waiting_slot_next;

  // JOB QUEUE
  logic [1:0] queue [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  // EVENTS
  logic       accept_valid_next;
  logic [1:0] accept_slot_next;
  logic [7:0] accept_index_next;
  logic       accept_last_next;
  logic [1:0] drop_events;
  logic [1:0] drop_pending;
  logic [2:0] drop_total;
  logic       pair_drop_event;
  logic       commit_event;

  // SAMPLE DECISIONS
  logic       frame_begin;
  logic       frame_continue;
  logic       has_partner;
  logic       frame_wanted;
  logic       take_frame;
  logic [3:0] release_first;
  logic [3:0] release_second;
  logic [3:0] free_slots;
  logic [1:0] new_slot;

  assign frame_begin = sample_valid && sample_frame_start && !flush;
  assign frame_continue = sample_valid && !sample_frame_start && !flush && current_active;
  assign has_partner = waiting_up && enable && sample_down && (sample_beam == beam[waiting_slot]);
  assign frame_wanted = frame_begin && enable && (!sample_down || has_partner);

  assign queue_push = frame_written && (state[frame_written_slot] == WRITING) && !flush;
  assign queue_pop = job_take && job_valid && !flush;

  always_comb begin
    state_next = state;
    orphan_next = orphan;
    down_next = down;
    beam_next = beam;
    partner_next = partner;
    current_active_next = current_active;
    current_slot_next = current_slot;
    current_index_next = current_index;
    waiting_up_next = waiting_up;
    waiting_slot_next = waiting_slot;
    accept_valid_next = 1'b0;
    accept_slot_next = current_slot;
    accept_index_next = current_index;
    accept_last_next = 1'b0;
    drop_events = 2'd0;
    pair_drop_event = 1'b0;
    commit_event = 1'b0;
    release_first = 4'd0;
    release_second = 4'd0;
    free_slots = 4'd0;
    new_slot = 2'd0;
    take_frame = 1'b0;

    // job end
    if (job_done && state[job_done_slot] == RUNNING) begin
      if (down[job_done_slot]) begin
        state_next[job_done_slot] = FREE;
        state_next[partner[job_done_slot]] = FREE;
        orphan_next[partner[job_done_slot]] = 1'b0;
        commit_event = 1'b1;
      end else if (orphan[job_done_slot]) begin
        state_next[job_done_slot] = FREE;
        orphan_next[job_done_slot] = 1'b0;
      end else begin
        state_next[job_done_slot] = HELD;
      end
    end

    // job start
    if (queue_pop) begin
      state_next[queue[queue_head]] = RUNNING;
    end

    // frame in the banks
    if (queue_push) begin
      state_next[frame_written_slot] = QUEUED;
    end

    // frame cut short
    if (frame_begin && current_active) begin
      drop_events = drop_events + 2'd1;
      release_first[current_slot] = 1'b1;
      if (down[current_slot]) begin
        release_first[partner[current_slot]] = 1'b1;
        pair_drop_event = 1'b1;
      end
      current_active_next = 1'b0;
    end

    // bad sample
    if (frame_continue && sample_bad) begin
      drop_events = drop_events + 2'd1;
      release_first[current_slot] = 1'b1;
      if (down[current_slot]) begin
        release_first[partner[current_slot]] = 1'b1;
        pair_drop_event = 1'b1;
      end
      current_active_next = 1'b0;
    end

    // good sample
    if (frame_continue && !sample_bad) begin
      accept_valid_next = 1'b1;
      current_index_next = current_index + 8'd1;
      if (current_index == 8'd255) begin
        accept_last_next = 1'b1;
        current_active_next = 1'b0;
        state_next[current_slot] = WRITING;
        if (!down[current_slot]) begin
          waiting_up_next = 1'b1;
          waiting_slot_next = current_slot;
        end
      end
    end

    // up not followed by its down
    if (frame_begin) begin
      waiting_up_next = 1'b0;
      if (waiting_up && !has_partner) begin
        release_first[waiting_slot] = 1'b1;
        pair_drop_event = 1'b1;
      end
    end

    // release before allocation
    for (int s = 0; s < 4; s++) begin
      if (release_first[s]) begin
        if (state_next[s] == QUEUED || state_next[s] == RUNNING) begin
          orphan_next[s] = 1'b1;
        end else begin
          state_next[s] = FREE;
        end
      end
    end

    // lowest free slot
    for (int s = 3; s >= 0; s--) begin
      free_slots[s] = (state_next[s] == FREE);
      if (free_slots[s]) begin
        new_slot = 2'(s);
      end
    end

    // new frame
    if (frame_begin && enable && sample_down && !has_partner) begin
      drop_events = drop_events + 2'd1;
    end
    if (frame_wanted && (sample_bad || free_slots == 4'd0)) begin
      drop_events = drop_events + 2'd1;
      if (has_partner) begin
        release_second[waiting_slot] = 1'b1;
        pair_drop_event = 1'b1;
      end
    end
    take_frame = frame_wanted && !sample_bad && (free_slots != 4'd0);
    if (take_frame) begin
      state_next[new_slot] = FILLING;
      orphan_next[new_slot] = 1'b0;
      down_next[new_slot] = sample_down;
      beam_next[new_slot] = sample_beam;
      partner_next[new_slot] = waiting_slot;
      current_active_next = 1'b1;
      current_slot_next = new_slot;
      current_index_next = 8'd1;
      accept_valid_next = 1'b1;
      accept_slot_next = new_slot;
      accept_index_next = 8'd0;
    end

    // partner of a lost down
    for (int s = 0; s < 4; s++) begin
      if (release_second[s]) begin
        if (state_next[s] == QUEUED || state_next[s] == RUNNING) begin
          orphan_next[s] = 1'b1;
        end else begin
          state_next[s] = FREE;
        end
      end
    end

    // flush for BIST
    if (flush) begin
      for (int s = 0; s < 4; s++) begin
        state_next[s] = FREE;
      end
      orphan_next = 4'd0;
      current_active_next = 1'b0;
      waiting_up_next = 1'b0;
      accept_valid_next = 1'b0;
      commit_event = 1'b0;
    end
  end

  // STATE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        state[s] <= FREE;
        beam[s] <= 2'd0;
        partner[s] <= 2'd0;
      end
      orphan <= 4'd0;
      down <= 4'd0;
      current_active <= 1'b0;
      current_slot <= 2'd0;
      current_index <= 8'd0;
      waiting_up <= 1'b0;
      waiting_slot <= 2'd0;
    end else begin
      state <= state_next;
      orphan <= orphan_next;
      down <= down_next;
      beam <= beam_next;
      partner <= partner_next;
      current_active <= current_active_next;
      current_slot <= current_slot_next;
      current_index <= current_index_next;
      waiting_up <= waiting_up_next;
      waiting_slot <= waiting_slot_next;
    end
  end

  // QUEUE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        queue[e] <= 2'd0;
      end
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else if (flush) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue[queue_tail] <= frame_written_slot;
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // EVENT OUTPUTS
  // Two frames can be dropped at one frame start, so the second pulse is sent a cycle later.
  assign drop_total = 3'(drop_pending) + 3'(drop_events);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
      accept_slot <= 2'd0;
      accept_index <= 8'd0;
      accept_last <= 1'b0;
      drop_pending <= 2'd0;
      frame_drop <= 1'b0;
      pair_drop <= 1'b0;
      pair_commit <= 1'b0;
    end else begin
      accept_valid <= accept_valid_next;
      accept_slot <= accept_slot_next;
      accept_index <= accept_index_next;
      accept_last <= accept_last_next;
      drop_pending <= 2'(drop_total - 3'(drop_total != 3'd0));
      frame_drop <= (drop_total != 3'd0);
      pair_drop <= pair_drop_event;
      pair_commit <= commit_event;
    end
  end

  // JOB HEAD
  assign job_valid = (queue_count != 3'd0);
  assign job_slot = queue[queue_head];
  assign job_down = down[job_slot];
  assign job_partner = partner[job_slot];
  assign job_beam = beam[job_slot];

  // STATUS
  always_comb begin
    pair_ready_beam = 4'd0;
    for (int s = 0; s < 4; s++) begin
      slot_used[s] = (state[s] != FREE);
      if (down[s] && (state[s] == WRITING || state[s] == QUEUED || state[s] == RUNNING)) begin
        pair_ready_beam[beam[s]] = 1'b1;
      end
    end
  end

  assign busy = accept_valid || frame_drop || pair_drop || pair_commit || (drop_pending != 2'd0) || job_valid;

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

  a_take_needs_job: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    job_take |-> job_valid);
  a_done_runs: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || flush)
    job_done |-> state[job_done_slot] == RUNNING);
  a_written_order: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || flush)
    frame_written |-> state[frame_written_slot] inside {WRITING, FILLING, FREE});
  a_current_filling: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    current_active |-> state[current_slot] == FILLING);
  a_single_pair_drop: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(current_active && waiting_up));
  a_waiting_held: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    waiting_up |-> state[waiting_slot] != FREE);
  a_new_slot_free: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    take_frame |-> (state[new_slot] == FREE || release_first[new_slot] || (job_done && job_done_slot == new_slot)
                    || (job_done && down[job_done_slot] && partner[job_done_slot] == new_slot)));
  a_drop_backlog: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    drop_pending <= 2'd1);
  a_queue_bound: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    queue_count <= 3'd4);

  for (genvar s = 0; s < 4; s++) begin : g_partner_check
    a_partner_kept: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      (down[s] && state[s] inside {FILLING, WRITING, QUEUED, RUNNING}) |-> state[partner[s]] != FREE);
  end
`endif

endmodule

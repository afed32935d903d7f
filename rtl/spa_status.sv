// Compute-side command copies, counters and sticky flags of the register file.
module spa_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctrl_enable,
  input  logic        readout_toggle,
  input  logic [1:0]  readout_beam,
  input  logic        clear_toggle,
  input  logic        aclk_up_sync,

  input  logic        frame_drop,
  input  logic        pair_drop,
  input  logic        pair_commit,
  input  logic        pair_cycles_valid,
  input  logic [15:0] pair_cycles,
  input  logic [2:0]  overflow_count,
  input  logic        bf_overflow,
  input  logic        acc_saturated,

  output logic        enable,
  output logic        acting,
  output logic        readout_request,
  output logic [1:0]  readout_request_beam,
  output logic        command_waiting,

  output logic [15:0] pairs,
  output logic [15:0] frame_drops,
  output logic [15:0] pair_drops,
  output logic [15:0] overflows,
  output logic [15:0] pair_cycles_last,
  output logic [15:0] pair_cycles_max,
  output logic        flag_bf_overflow,
  output logic        flag_acc_saturated,
  output logic        flag_data_lost
);

  logic        readout_copy;
  logic        clear_copy;
  logic        first_cycle;
  logic        readout_differs;
  logic        clear_differs;
  logic        enable_differs;
  logic        clear;

  logic [15:0] pairs_base;
  logic [15:0] frame_drops_base;
  logic [15:0] pair_drops_base;
  logic [15:0] overflows_base;
  logic [15:0] pair_cycles_max_base;
  logic [16:0] overflows_sum;

  // COMMAND COPIES
  // The copies follow the toggles every cycle. A difference counts as a command
  // only while the register domain is up and not in the first cycle after this
  // domain's reset, so a toggle reset on either side is absorbed silently.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_copy <= 1'b0;
      clear_copy <= 1'b0;
      first_cycle <= 1'b1;
    end else begin
      readout_copy <= readout_toggle;
      clear_copy <= clear_toggle;
      first_cycle <= 1'b0;
    end
  end

  assign acting = aclk_up_sync && !first_cycle;
  assign readout_differs = readout_toggle != readout_copy;
  assign clear_differs = clear_toggle != clear_copy;
  assign enable_differs = aclk_up_sync && (ctrl_enable != enable);

  // The request and the clear act at the edge where the copy follows, so a
  // closed root gate opens for exactly that edge. The gate also runs the first
  // cycle after reset, since a command arriving at that edge would be absorbed.
  assign readout_request = acting && readout_differs;
  assign readout_request_beam = readout_beam;
  assign clear = acting && clear_differs;
  assign command_waiting = readout_differs || clear_differs || enable_differs || first_cycle;

  // ENABLE COPY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else if (aclk_up_sync) begin
      enable <= ctrl_enable;
    end
  end

  // COUNTERS
  // A clear and an increment in the same cycle leave the increment counted.
  assign pairs_base = clear ? 16'd0 : pairs;
  assign frame_drops_base = clear ? 16'd0 : frame_drops;
  assign pair_drops_base = clear ? 16'd0 : pair_drops;
  assign overflows_base = clear ? 16'd0 : overflows;
  assign pair_cycles_max_base = clear ? 16'd0 : pair_cycles_max;
  assign overflows_sum = {1'b0, overflows_base} + {14'd0, overflow_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs <= 16'd0;
      frame_drops <= 16'd0;
      pair_drops <= 16'd0;
      overflows <= 16'd0;
    end else begin
      pairs <= pairs_base + {15'd0, pair_commit && pairs_base != 16'hFFFF};
      frame_drops <= frame_drops_base + {15'd0, frame_drop && frame_drops_base != 16'hFFFF};
      pair_drops <= pair_drops_base + {15'd0, pair_drop && pair_drops_base != 16'hFFFF};
      overflows <= overflows_sum[16] ? 16'hFFFF : overflows_sum[15:0];
    end
  end

  // PAIR CYCLES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_cycles_last <= 16'd0;
      pair_cycles_max <= 16'd0;
    end else begin
      if (pair_cycles_valid) begin
        pair_cycles_last <= pair_cycles;
      end else if (clear) begin
        pair_cycles_last <= 16'd0;
      end

      if (pair_cycles_valid && pair_cycles > pair_cycles_max_base) begin
        pair_cycles_max <= pair_cycles;
      end else begin
        pair_cycles_max <= pair_cycles_max_base;
      end
    end
  end

  // STICKY FLAGS
  // A flag set in the cycle of a clear stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_bf_overflow <= 1'b0;
      flag_acc_saturated <= 1'b0;
      flag_data_lost <= 1'b0;
    end else begin
      flag_bf_overflow <= (flag_bf_overflow && !clear) || bf_overflow;
      flag_acc_saturated <= (flag_acc_saturated && !clear) || acc_saturated;
      flag_data_lost <= (flag_data_lost && !clear) || frame_drop || pair_drop;
    end
  end

endmodule

// Power units and accumulator banks: commit schedule, clear and readout access.
module spa_accum
  import spa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  // COMMIT
  input  logic         commit_issue,
  input  logic [5:0]   commit_index,
  input  logic [1:0]   commit_beam,
  input  logic [127:0] butterfly_y,
  input  logic [127:0] read_perm_out,

  // READOUT ACCESS
  output logic [3:0]   bank_free,
  input  logic [3:0]   readout_read,
  input  logic [3:0]   readout_write,
  input  logic [31:0]  readout_addr,

  // ACCUMULATOR BANKS
  output logic [3:0]   acc_men,
  output logic [3:0]   acc_wen,
  output logic [3:0]   acc_ren,
  output logic [31:0]  acc_addr,
  output logic [255:0] acc_din,
  input  logic [255:0] acc_q,

  // STATUS
  output logic         clear_busy,
  output logic         commit_busy,
  output logic         acc_saturated
);

  localparam int DEPTH = 10;   // fused issue to the power hold

  // COMMIT PIPELINE
  // Entry s describes the fused issue whose port-A read was loaded s + 1 edges ago.
  logic       stage_valid [DEPTH];
  logic [5:0] stage_index [DEPTH];
  logic [1:0] stage_beam [DEPTH];
  logic       pipeline_busy;
  logic [3:0] running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < DEPTH; s++) begin
        stage_valid[s] <= 1'b0;
        stage_index[s] <= 6'd0;
        stage_beam[s] <= 2'd0;
      end
    end else begin
      stage_valid[0] <= commit_issue && !flush;
      stage_index[0] <= commit_index;
      stage_beam[0] <= commit_beam;
      for (int s = 1; s < DEPTH; s++) begin
        stage_valid[s] <= stage_valid[s - 1] && !flush;
        stage_index[s] <= stage_index[s - 1];
        stage_beam[s] <= stage_beam[s - 1];
      end
    end
  end

  always_comb begin
    pipeline_busy = 1'b0;
    for (int s = 0; s < DEPTH; s++) begin
      pipeline_busy = pipeline_busy || stage_valid[s];
    end
  end

  // UP WORD DELAY
  // The up words leave the read permutation four cycles ahead of the
  // butterfly outputs of the same bins.
  logic [127:0] up_delay [4];

  always_ff @(posedge clk) begin
    if (pipeline_busy) begin
      up_delay[0] <= read_perm_out;
      for (int s = 1; s < 4; s++) begin
        up_delay[s] <= up_delay[s - 1];
      end
    end
  end

  // POWER UNITS
  // Each unit takes the down word of its lane, then the up word. The select
  // has a register of its own, since it fans out to every power input bit.
  logic        power_select;
  logic [19:0] power [BANKS];
  logic [19:0] down_hold [BANKS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_select <= 1'b0;
    end else begin
      power_select <= stage_valid[5] && !flush;
    end
  end

  for (genvar q = 0; q < BANKS; q++) begin : g_power
    logic [31:0] power_in;

    assign power_in = power_select ? butterfly_y[32*q +: 32] : up_delay[3][32*q +: 32];

    spa_power u_power (
      .clk   (clk),
      .value (power_in),
      .power (power[q])
    );
  end

  // POWER HOLD
  // Banks of even and odd butterflies alternate, so two hold sets cover the
  // four cycles in which a bank adds its bins. A set shifts by one lane a
  // cycle, and lane 0 always holds the bins of the coming add.
  logic [39:0] power_pair [2][BANKS];

  always_ff @(posedge clk) begin
    for (int q = 0; q < BANKS; q++) begin
      if (stage_valid[8]) begin
        down_hold[q] <= power[q];
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (stage_valid[9] && stage_index[9][4] == 1'(p)) begin
        for (int q = 0; q < BANKS; q++) begin
          power_pair[p][q] <= {down_hold[q], power[q]};
        end
      end else if (|running) begin
        for (int q = 0; q < BANKS - 1; q++) begin
          power_pair[p][q] <= power_pair[p][q + 1];
        end
      end
    end
  end

  // CLEAR
  logic [7:0] clear_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_count <= 8'd0;
    end else if (flush) begin
      clear_busy <= 1'b1;
      clear_count <= 8'd0;
    end else if (clear_busy) begin
      clear_count <= clear_count + 8'd1;
      if (clear_count == 8'd255) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // BANK SCHEDULE
  // A bank reads the four bins of its butterfly in phases 0 to 3 and writes
  // the sums in phases 4 to 7, right before the next butterfly of the bank.
  logic [2:0] phase [BANKS];
  logic [1:0] bank_beam [BANKS];
  logic [3:0] bank_bins [BANKS];
  logic [3:0] saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 4'd0;
      for (int b = 0; b < BANKS; b++) begin
        phase[b] <= 3'd0;
        bank_beam[b] <= 2'd0;
        bank_bins[b] <= 4'd0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (flush) begin
          running[b] <= 1'b0;
        end else if (stage_valid[6] && stage_index[6][5:4] == 2'(b)) begin
          running[b] <= 1'b1;
          phase[b] <= 3'd0;
          bank_beam[b] <= stage_beam[6];
          bank_bins[b] <= {stage_index[6][1:0], stage_index[6][3:2]};
        end else if (running[b]) begin
          phase[b] <= phase[b] + 3'd1;
          if (phase[b] == 3'd7) begin
            running[b] <= 1'b0;
          end
        end
      end
    end
  end

  // READ-ADD
  logic [63:0] sum [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_add
    logic [39:0] addend;
    logic [32:0] down_sum;
    logic [32:0] up_sum;
    logic        adding;

    assign addend = power_pair[b % 2][0];
    assign down_sum = {1'b0, acc_q[64*b + 32 +: 32]} + {13'd0, addend[39:20]};
    assign up_sum = {1'b0, acc_q[64*b +: 32]} + {13'd0, addend[19:0]};
    assign adding = running[b] && phase[b] >= 3'd3 && phase[b] <= 3'd6;

    always_ff @(posedge clk) begin
      if (adding) begin
        sum[b] <= {down_sum[32] ? 32'hFFFF_FFFF : down_sum[31:0], up_sum[32] ? 32'hFFFF_FFFF : up_sum[31:0]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        saturated[b] <= 1'b0;
      end else begin
        saturated[b] <= adding && !flush && (down_sum[32] || up_sum[32]);
      end
    end
  end

  assign acc_saturated = |saturated;

  // PORT REGISTERS
  // Commits own their bank cycles, and the readout takes only free ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_men <= 4'd0;
      acc_wen <= 4'd0;
      acc_ren <= 4'd0;
      acc_addr <= 32'd0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        acc_men[b] <= 1'b0;
        acc_wen[b] <= 1'b0;
        acc_ren[b] <= 1'b0;
        if (flush) begin
          acc_men[b] <= 1'b0;
        end else if (clear_busy) begin
          acc_men[b] <= 1'b1;
          acc_wen[b] <= 1'b1;
          acc_addr[8*b +: 8] <= clear_count;
        end else if (running[b]) begin
          acc_men[b] <= 1'b1;
          acc_wen[b] <= phase[b][2];
          acc_ren[b] <= !phase[b][2];
          acc_addr[8*b +: 8] <= {bank_beam[b], phase[b][1:0], bank_bins[b]};
        end else if (readout_read[b] || readout_write[b]) begin
          acc_men[b] <= 1'b1;
          acc_wen[b] <= readout_write[b];
          acc_ren[b] <= readout_read[b];
          acc_addr[8*b +: 8] <= readout_addr[8*b +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (running[b] && phase[b][2]) begin
        acc_din[64*b +: 64] <= sum[b];
      end else begin
        acc_din[64*b +: 64] <= 64'd0;
      end
    end
  end

  assign bank_free = (flush || clear_busy) ? 4'd0 : ~running;
  assign commit_busy = pipeline_busy || (|running);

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

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    a_readout_free: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      (readout_read[b] || readout_write[b]) |-> bank_free[b]);
    a_readout_single: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      !(readout_read[b] && readout_write[b]));
  end
`endif

endmodule

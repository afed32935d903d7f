// Registered BIST bus between the memory test pins and the eight macros.
module spa_bist (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bist_en,
  input  logic         bist_en_q,
  input  logic [3:0]   bist_sel,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_bm,

  output logic         bist_active,
  output logic [3:0]   wm_a_men,
  output logic [3:0]   wm_b_men,
  output logic [3:0]   acc_men,
  output logic         wen,
  output logic         ren,
  output logic [7:0]   addr,
  output logic [63:0]  din,
  output logic [63:0]  bm,

  input  logic [127:0] wm_a_q,
  input  logic [127:0] wm_b_q,
  input  logic [255:0] acc_q,
  output logic [63:0]  bist_dout
);

  logic        taken;
  logic [3:0]  select_decode;
  logic [2:0]  read_delay;
  logic [3:0]  select_delay [3];
  logic [63:0] read_word;

  // ACCESS DECODE
  // bist_en_q is the pin's copy on the free clock, and bist_active follows
  // it one gated edge later. An access is taken only while the pin, its copy
  // and bist_active are all high, so every macro still has BIST_EN set when
  // the access reaches it, even if the pin fell for a single cycle.
  assign taken = bist_en && bist_en_q && bist_active && bist_men;

  for (genvar bank = 0; bank < 4; bank++) begin : g_decode
    assign select_decode[bank] = bist_sel[1:0] == 2'(bank);
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      wm_a_men <= 4'd0;
      acc_men <= 4'd0;
      wm_b_men <= 4'd0;
      read_delay <= 3'd0;
    end else begin
      bist_active <= bist_en_q;
      wm_a_men <= {4{taken && bist_sel[3:2] == 2'd0}} & select_decode;
      acc_men <= {4{taken && bist_sel[3:2] == 2'd1}} & select_decode;
      wm_b_men <= {4{taken && bist_sel[3:2] == 2'd2}} & select_decode;
      read_delay <= {read_delay[1:0], taken && bist_ren && bist_sel[3:2] != 2'd3};
    end
  end

  // BUS REGISTERS
  // Loaded only while the pin is high, so synthesis can gate them off in
  // functional use.
  always_ff @(posedge clk) begin
    if (bist_en) begin
      wen <= bist_wen;
      ren <= bist_ren;
      addr <= bist_addr;
      din <= bist_din;
      bm <= bist_bm;
    end
  end

  always_ff @(posedge clk) begin
    select_delay[0] <= bist_sel;
    select_delay[1] <= select_delay[0];
    select_delay[2] <= select_delay[1];
  end

  // READ-BACK
  always_comb begin
    case (select_delay[2][3:2])
      2'd0:    read_word = {32'd0, wm_a_q[32 * select_delay[2][1:0] +: 32]};
      2'd1:    read_word = acc_q[64 * select_delay[2][1:0] +: 64];
      2'd2:    read_word = {32'd0, wm_b_q[32 * select_delay[2][1:0] +: 32]};
      default: read_word = 64'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= 64'd0;
    end else if (read_delay[2]) begin
      bist_dout <= read_word;
    end
  end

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

  // BUS CHECKS
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
                   $onehot0({wm_a_men, wm_b_men, acc_men}))
    else $error("more than one macro selected on the BIST bus");
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
                   |{wm_a_men, wm_b_men, acc_men} |-> bist_active)
    else $error("BIST access without the macros in BIST");
`endif

endmodule

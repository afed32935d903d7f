// Spectral accumulator top: FFT engine, pair accumulator, register file and BIST access.
module spa
  import spa_pkg::*;
#(
  parameter int LANES = 2   // butterfly lanes, 4 or 2
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,

  // SAMPLE PORT
  input  logic         smp_valid,
  input  logic [11:0]  smp_i,
  input  logic [11:0]  smp_q,
  input  logic         smp_frame_start,
  input  logic [1:0]   smp_beam,
  input  logic         smp_down,
  input  logic         smp_bad,

  // RESULT STREAM
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         res_last,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // BIST
  input  logic         bist_en,
  input  logic [3:0]   bist_sel,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_bm,
  output logic [63:0]  bist_dout,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic compute_early_n;
  logic compute_early_edge_n;
  logic compute_late_n;
  logic compute_up;
  logic register_early_n;
  logic register_early_edge_n;
  logic register_late_n;
  logic register_up;
  logic aclk_up_sync;
  logic compute_up_sync;

  spa_reset_ctrl #(
    .DELAY (8)
  ) u_compute_reset (
    .clk          (clk),
    .reset_in_n   (rst_n),
    .test_mode    (test_mode),
    .early_n      (compute_early_n),
    .early_edge_n (compute_early_edge_n),
    .late_n       (compute_late_n),
    .up           (compute_up)
  );

  spa_reset_ctrl #(
    .DELAY (4)
  ) u_register_reset (
    .clk          (aclk),
    .reset_in_n   (aresetn),
    .test_mode    (test_mode),
    .early_n      (register_early_n),
    .early_edge_n (register_early_edge_n),
    .late_n       (register_late_n),
    .up           (register_up)
  );

  spa_sync u_register_up_sync (
    .clk   (clk),
    .rst_n (compute_late_n),
    .d     (register_up),
    .q     (aclk_up_sync)
  );

  // The register domain's copy of the compute domain's state has no reset: the
  // write ready that takes it is reset late and must not see it change
  // between edges, and it keeps following the compute domain through a
  // register reset.
  spa_sync u_compute_up_sync (
    .clk   (aclk),
    .rst_n (1'b1),
    .d     (compute_up),
    .q     (compute_up_sync)
  );

  // ROOT CLOCK GATE
  logic gated_clk;
  logic gate_enable;

  spa_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // SAMPLE INPUT
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_frame_start;
  logic [1:0]  sample_beam;
  logic        sample_down;
  logic        sample_bad;
  logic        sample_wake;

  spa_sample_in u_sample_in (
    .clk                (clk),
    .rst_n              (compute_late_n),
    .early_edge_n       (compute_early_edge_n),
    .smp_valid          (smp_valid),
    .smp_i              (smp_i),
    .smp_q              (smp_q),
    .smp_frame_start    (smp_frame_start),
    .smp_beam           (smp_beam),
    .smp_down           (smp_down),
    .smp_bad            (smp_bad),
    .sample_valid       (sample_valid),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .sample_frame_start (sample_frame_start),
    .sample_beam        (sample_beam),
    .sample_down        (sample_down),
    .sample_bad         (sample_bad),
    .wake               (sample_wake)
  );

  // FRAME CONTROL
  logic       enable;
  logic       bist_active;
  logic       bist_en_q;
  logic       accept_valid;
  logic [1:0] accept_slot;
  logic [7:0] accept_index;
  logic       accept_last;
  logic       frame_written;
  logic [1:0] frame_written_slot;
  logic       job_done;
  logic [1:0] job_done_slot;
  logic       job_valid;
  logic [1:0] job_slot;
  logic       job_down;
  logic [1:0] job_partner;
  logic [1:0] job_beam;
  logic       job_take;
  logic [3:0] pair_ready_beam;
  logic [3:0] slot_used;
  logic       frame_drop;
  logic       pair_drop;
  logic       pair_commit;
  logic       frame_busy;

  spa_frame_ctrl u_frame_ctrl (
    .clk                (gated_clk),
    .rst_n              (compute_late_n),
    .enable             (enable),
    .flush              (bist_active),
    .sample_valid       (sample_valid),
    .sample_frame_start (sample_frame_start),
    .sample_beam        (sample_beam),
    .sample_down        (sample_down),
    .sample_bad         (sample_bad),
    .accept_valid       (accept_valid),
    .accept_slot        (accept_slot),
    .accept_index       (accept_index),
    .accept_last        (accept_last),
    .frame_written      (frame_written),
    .frame_written_slot (frame_written_slot),
    .job_done           (job_done),
    .job_done_slot      (job_done_slot),
    .job_valid          (job_valid),
    .job_slot           (job_slot),
    .job_down           (job_down),
    .job_partner        (job_partner),
    .job_beam           (job_beam),
    .job_take           (job_take),
    .pair_ready_beam    (pair_ready_beam),
    .slot_used          (slot_used),
    .frame_drop         (frame_drop),
    .pair_drop          (pair_drop),
    .pair_commit        (pair_commit),
    .busy               (frame_busy)
  );

  // FRAMER
  logic         engine_a_busy;
  logic         engine_b_busy;
  logic         group_valid;
  logic         group_port;
  logic [7:0]   group_addr;
  logic [127:0] group_data;
  logic         fifo_full;
  logic         framer_busy;

  spa_framer u_framer (
    .clk                (gated_clk),
    .rst_n              (compute_late_n),
    .flush              (bist_active),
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
    .busy               (framer_busy),
    .frame_written      (frame_written),
    .frame_written_slot (frame_written_slot)
  );

  // PASS SEQUENCER
  logic [3:0]   wm_a_men;
  logic [3:0]   wm_a_wen;
  logic [3:0]   wm_a_ren;
  logic [31:0]  wm_a_addr;
  logic [127:0] wm_a_din;
  logic [3:0]   wm_b_men;
  logic [3:0]   wm_b_wen;
  logic [3:0]   wm_b_ren;
  logic [31:0]  wm_b_addr;
  logic [127:0] wm_b_din;
  logic [127:0] wm_a_q;
  logic [127:0] wm_b_q;
  logic [1:0]   read_rot;
  logic [127:0] read_perm_in;
  logic [127:0] read_perm_out;
  logic [1:0]   write_rot;
  logic [127:0] write_perm_in;
  logic         butterfly_start;
  logic [127:0] butterfly_y;
  logic [3:0]   butterfly_overflow;
  logic [7:0]   exponent;
  logic [2:0]   overflow_count;
  logic         bf_overflow;
  logic         commit_issue;
  logic [5:0]   commit_index;
  logic [1:0]   commit_beam;
  logic         clear_busy;
  logic         readout_pending;
  logic         readout_active;
  logic [1:0]   readout_beam;
  logic         engine_busy;
  logic         engine_wake;
  logic         pair_cycles_valid;
  logic [15:0]  pair_cycles;

  spa_pass_seq #(
    .LANES (LANES)
  ) u_pass_seq (
    .clk                (gated_clk),
    .rst_n              (compute_late_n),
    .flush              (bist_active),
    .job_valid          (job_valid),
    .job_slot           (job_slot),
    .job_down           (job_down),
    .job_partner        (job_partner),
    .job_beam           (job_beam),
    .job_take           (job_take),
    .job_done           (job_done),
    .job_done_slot      (job_done_slot),
    .clear_busy         (clear_busy),
    .readout_active     (readout_active),
    .readout_beam       (readout_beam),
    .fifo_full          (fifo_full),
    .engine_a_busy      (engine_a_busy),
    .engine_b_busy      (engine_b_busy),
    .group_valid        (group_valid),
    .group_port         (group_port),
    .group_addr         (group_addr),
    .group_data         (group_data),
    .wm_a_men           (wm_a_men),
    .wm_a_wen           (wm_a_wen),
    .wm_a_ren           (wm_a_ren),
    .wm_a_addr          (wm_a_addr),
    .wm_a_din           (wm_a_din),
    .wm_b_men           (wm_b_men),
    .wm_b_wen           (wm_b_wen),
    .wm_b_ren           (wm_b_ren),
    .wm_b_addr          (wm_b_addr),
    .wm_a_q             (wm_a_q),
    .wm_b_q             (wm_b_q),
    .read_rot           (read_rot),
    .read_perm_in       (read_perm_in),
    .write_rot          (write_rot),
    .write_perm_in      (write_perm_in),
    .butterfly_start    (butterfly_start),
    .butterfly_y        (butterfly_y),
    .butterfly_overflow (butterfly_overflow),
    .exponent           (exponent),
    .overflow_count     (overflow_count),
    .bf_overflow        (bf_overflow),
    .commit_issue       (commit_issue),
    .commit_index       (commit_index),
    .commit_beam        (commit_beam),
    .engine_busy        (engine_busy),
    .engine_wake        (engine_wake),
    .pair_cycles_valid  (pair_cycles_valid),
    .pair_cycles        (pair_cycles)
  );

  // BUTTERFLY DATAPATH
  spa_perm u_read_perm (
    .clk  (gated_clk),
    .rot  (read_rot),
    .din  (read_perm_in),
    .dout (read_perm_out)
  );

  spa_butterfly #(
    .LANES (LANES)
  ) u_butterfly (
    .clk      (gated_clk),
    .start    (butterfly_start),
    .x        (read_perm_out),
    .exponent (exponent),
    .y        (butterfly_y),
    .overflow (butterfly_overflow)
  );

  // the write permutation register is the port-B data register of every bank
  spa_perm u_write_perm (
    .clk  (gated_clk),
    .rot  (write_rot),
    .din  (write_perm_in),
    .dout (wm_b_din)
  );

  // BIST ACCESS
  logic [3:0]   bist_wm_a_men;
  logic [3:0]   bist_wm_b_men;
  logic [3:0]   bist_acc_men;
  logic         bist_bus_wen;
  logic         bist_bus_ren;
  logic [7:0]   bist_bus_addr;
  logic [63:0]  bist_bus_din;
  logic [63:0]  bist_bus_bm;
  logic [255:0] acc_q;

  spa_bist u_bist (
    .clk         (gated_clk),
    .rst_n       (compute_late_n),
    .bist_en     (bist_en),
    .bist_en_q   (bist_en_q),
    .bist_sel    (bist_sel),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm),
    .bist_active (bist_active),
    .wm_a_men    (bist_wm_a_men),
    .wm_b_men    (bist_wm_b_men),
    .acc_men     (bist_acc_men),
    .wen         (bist_bus_wen),
    .ren         (bist_bus_ren),
    .addr        (bist_bus_addr),
    .din         (bist_bus_din),
    .bm          (bist_bus_bm),
    .wm_a_q      (wm_a_q),
    .wm_b_q      (wm_b_q),
    .acc_q       (acc_q),
    .bist_dout   (bist_dout)
  );

  // WORKING BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_wm
    spa_wm_ram u_wm_ram (
      .clk         (gated_clk),
      .a_men       (wm_a_men[b]),
      .a_wen       (wm_a_wen[b]),
      .a_ren       (wm_a_ren[b]),
      .a_addr      (wm_a_addr[8*b +: 8]),
      .a_din       (wm_a_din[32*b +: 32]),
      .a_q         (wm_a_q[32*b +: 32]),
      .b_men       (wm_b_men[b]),
      .b_wen       (wm_b_wen[b]),
      .b_ren       (wm_b_ren[b]),
      .b_addr      (wm_b_addr[8*b +: 8]),
      .b_din       (wm_b_din[32*b +: 32]),
      .b_q         (wm_b_q[32*b +: 32]),
      .bist_en     (bist_active),
      .a_bist_men  (bist_wm_a_men[b]),
      .a_bist_wen  (bist_bus_wen),
      .a_bist_ren  (bist_bus_ren),
      .a_bist_addr (bist_bus_addr),
      .a_bist_din  (bist_bus_din[31:0]),
      .a_bist_bm   (bist_bus_bm[31:0]),
      .b_bist_men  (bist_wm_b_men[b]),
      .b_bist_wen  (bist_bus_wen),
      .b_bist_ren  (bist_bus_ren),
      .b_bist_addr (bist_bus_addr),
      .b_bist_din  (bist_bus_din[31:0]),
      .b_bist_bm   (bist_bus_bm[31:0])
    );
  end

  // ACCUMULATOR
  logic [3:0]   bank_free;
  logic [3:0]   readout_read;
  logic [3:0]   readout_write;
  logic [31:0]  readout_addr;
  logic [3:0]   acc_men;
  logic [3:0]   acc_wen;
  logic [3:0]   acc_ren;
  logic [31:0]  acc_addr;
  logic [255:0] acc_din;
  logic         commit_busy;
  logic         acc_saturated;

  spa_accum u_accum (
    .clk           (gated_clk),
    .rst_n         (compute_late_n),
    .flush         (bist_active),
    .commit_issue  (commit_issue),
    .commit_index  (commit_index),
    .commit_beam   (commit_beam),
    .butterfly_y   (butterfly_y),
    .read_perm_out (read_perm_out),
    .bank_free     (bank_free),
    .readout_read  (readout_read),
    .readout_write (readout_write),
    .readout_addr  (readout_addr),
    .acc_men       (acc_men),
    .acc_wen       (acc_wen),
    .acc_ren       (acc_ren),
    .acc_addr      (acc_addr),
    .acc_din       (acc_din),
    .acc_q         (acc_q),
    .clear_busy    (clear_busy),
    .commit_busy   (commit_busy),
    .acc_saturated (acc_saturated)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_acc
    spa_acc_ram u_acc_ram (
      .clk       (gated_clk),
      .men       (acc_men[b]),
      .wen       (acc_wen[b]),
      .ren       (acc_ren[b]),
      .addr      (acc_addr[8*b +: 8]),
      .din       (acc_din[64*b +: 64]),
      .q         (acc_q[64*b +: 64]),
      .bist_en   (bist_active),
      .bist_men  (bist_acc_men[b]),
      .bist_wen  (bist_bus_wen),
      .bist_ren  (bist_bus_ren),
      .bist_addr (bist_bus_addr),
      .bist_din  (bist_bus_din),
      .bist_bm   (bist_bus_bm)
    );
  end

  // READOUT
  logic       readout_request;
  logic [1:0] readout_request_beam;
  logic       readout_busy;
  logic       command_acting;
  logic       readout_free;

  spa_readout u_readout (
    .clk             (gated_clk),
    .rst_n           (compute_late_n),
    .stream_rst_n    (compute_early_n),
    .flush           (bist_active),
    .request         (readout_request),
    .request_beam    (readout_request_beam),
    .clear_busy      (clear_busy),
    .pair_ready_beam (pair_ready_beam),
    .bank_free       (bank_free),
    .readout_read    (readout_read),
    .readout_write   (readout_write),
    .readout_addr    (readout_addr),
    .acc_q           (acc_q),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_last        (res_last),
    .pending         (readout_pending),
    .active          (readout_active),
    .beam            (readout_beam),
    .busy            (readout_busy)
  );

  // READOUT REQUEST
  // A request sent at an edge of aclk is taken at the next edge of clk, and
  // nothing but a request can make a readout pending, so the state before
  // the edge decides. bist_en_q becomes the readout's flush at that edge.
  // Every term changes only on an edge of clk, which is why bist_en_q and
  // aclk_up_sync are reset late: an early reset would clear them between
  // edges while the register domain samples the result.
  assign readout_free = command_acting && !readout_pending && !readout_active && !bist_en_q;

  // REGISTER FILE
  logic        ctrl_enable;
  logic        readout_toggle;
  logic [1:0]  readout_command_beam;
  logic        clear_toggle;
  logic        command_waiting;
  logic [15:0] pairs;
  logic [15:0] frame_drops;
  logic [15:0] pair_drops;
  logic [15:0] overflows;
  logic [15:0] pair_cycles_last;
  logic [15:0] pair_cycles_max;
  logic        flag_bf_overflow;
  logic        flag_acc_saturated;
  logic        flag_data_lost;
  logic [31:0] status;

  spa_status u_status (
    .clk                  (gated_clk),
    .rst_n                (compute_late_n),
    .ctrl_enable          (ctrl_enable),
    .readout_toggle       (readout_toggle),
    .readout_beam         (readout_command_beam),
    .clear_toggle         (clear_toggle),
    .aclk_up_sync         (aclk_up_sync),
    .frame_drop           (frame_drop),
    .pair_drop            (pair_drop),
    .pair_commit          (pair_commit),
    .pair_cycles_valid    (pair_cycles_valid),
    .pair_cycles          (pair_cycles),
    .overflow_count       (overflow_count),
    .bf_overflow          (bf_overflow),
    .acc_saturated        (acc_saturated),
    .enable               (enable),
    .acting               (command_acting),
    .readout_request      (readout_request),
    .readout_request_beam (readout_request_beam),
    .command_waiting      (command_waiting),
    .pairs                (pairs),
    .frame_drops          (frame_drops),
    .pair_drops           (pair_drops),
    .overflows            (overflows),
    .pair_cycles_last     (pair_cycles_last),
    .pair_cycles_max      (pair_cycles_max),
    .flag_bf_overflow     (flag_bf_overflow),
    .flag_acc_saturated   (flag_acc_saturated),
    .flag_data_lost       (flag_data_lost)
  );

  // STATUS WORD
  assign status = {13'd0, flag_data_lost, flag_acc_saturated, flag_bf_overflow, 4'd0, slot_used, bist_active,
                   engine_busy, readout_beam, 1'b0, readout_active, readout_pending, clear_busy};

  spa_regs #(
    .LANES (LANES)
  ) u_regs (
    .aclk              (aclk),
    .early_n           (register_early_n),
    .early_edge_n      (register_early_edge_n),
    .late_n            (register_late_n),
    .compute_up_sync   (compute_up_sync),
    .readout_free      (readout_free),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .command_enable    (ctrl_enable),
    .command_readout   (readout_toggle),
    .command_beam      (readout_command_beam),
    .command_clear     (clear_toggle),
    .status            (status),
    .readout_last_beam (readout_beam),
    .pair_cycles       ({pair_cycles_max, pair_cycles_last}),
    .pairs             (pairs),
    .frame_drops       (frame_drops),
    .pair_drops        (pair_drops),
    .overflows         (overflows)
  );

  // ROOT GATE ENABLE
  // Held state (a waiting up spectrum, a cut-off frame) needs no clock. The
  // gate stays open during the late reset, so every gated register also takes
  // its reset value on an edge. A reset held from power-up has no falling
  // edge, and a two-state simulation would leave those registers at 0.
  // bist_en reaches the gate through a register on the free clock, so no
  // input pin drives the enable directly and the pin keeps its whole budget.
  // The gate then opens one edge after bist_en is first sampled high, and
  // the BIST unit takes the registered copy on the edge after that, whether
  // or not the gate was already open, so a pulse of one cycle is seen too.
  always_ff @(posedge clk or negedge compute_late_n) begin
    if (!compute_late_n) begin
      bist_en_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
    end
  end

  assign gate_enable = !compute_late_n || sample_wake || framer_busy || frame_busy || engine_wake || clear_busy
                       || commit_busy || readout_busy || bist_en_q || bist_active || command_waiting;

  // SCAN
  // the chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule

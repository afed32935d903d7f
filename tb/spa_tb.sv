`timescale 1ns/1ps

module spa_tb;

  import spa_tb_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic aclk = 0;
  logic rst_n = 0;
  logic aresetn = 0;
  longint rst_n_rose = 0;                // cycle of the last release
  longint aresetn_rose = 0;

  // PORTS
  logic        smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        smp_frame_start;
  logic [1:0]  smp_beam;
  logic        smp_down;
  logic        smp_bad;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        res_last;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [7:0]  axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [7:0]  axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        bist_en = 0;
  logic [3:0]  bist_sel = 0;
  logic        bist_men = 0;
  logic        bist_wen = 0;
  logic        bist_ren = 0;
  logic [7:0]  bist_addr = 0;
  logic [63:0] bist_din = 0;
  logic [63:0] bist_bm = 0;
  logic [63:0] bist_dout;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

`ifdef SPA_LANES
  `define SPA_DUT spa4
`else
  `define SPA_DUT spa
`endif

  `SPA_DUT dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .aclk            (aclk),
    .aresetn         (aresetn),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_frame_start (smp_frame_start),
    .smp_beam        (smp_beam),
    .smp_down        (smp_down),
    .smp_bad         (smp_bad),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_last        (res_last),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .bist_en         (bist_en),
    .bist_sel        (bist_sel),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_bm         (bist_bm),
    .bist_dout       (bist_dout),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  spa_tb_source source (
    .clk             (clk),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_frame_start (smp_frame_start),
    .smp_beam        (smp_beam),
    .smp_down        (smp_down),
    .smp_bad         (smp_bad)
  );

  spa_tb_scoreboard board (
    .clk             (clk),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_frame_start (smp_frame_start),
    .smp_beam        (smp_beam),
    .smp_down        (smp_down),
    .smp_bad         (smp_bad),
    .aclk            (aclk),
    .aresetn         (aresetn),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata)
  );

  spa_tb_sink sink (
    .clk       (clk),
    .rst_n     (rst_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_last  (res_last)
  );

  spa_tb_axi axi (
    .aclk        (aclk),
    .aresetn     (aresetn),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // CLOCK GENERATION
  // aclk toggles on every rising edge of clk, so it rises with every second one.
  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 7.52;
    quarter = period / 4.0;
    forever begin
      #(period / 2.0);
      clk = 1;
      aclk = !aclk;
      #(period / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk)
    cycle++;

  always @(posedge rst_n)
    rst_n_rose = cycle;

  always @(posedge aresetn)
    aresetn_rose = cycle;

  // Resets from time 0 for the minimum length
  initial begin
    repeat (16)
      @(posedge clk);
    #(quarter);
    rst_n = 1;
    aresetn = 1;
  end

  // CYCLE HELPERS
  // Every test step starts and ends a quarter period after a rising edge of clk.
  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #(quarter);
    end
  endtask

  task automatic aclk_point();
    @(posedge aclk);
    #(quarter);
  endtask

  // REGISTER ACCESS
  task automatic reg_write(input bit [7:0] addr, input bit [31:0] data);
    bit [1:0] resp;
    bit done;
    axi.write(addr, data, resp, done);
    if (done && resp !== RESP_OKAY)
      fail($sformatf("write of %h to 0x%02h gave response %b, expected OKAY", data, addr, resp));
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    bit done;
    axi.read(addr, data, resp, done);
    if (done && resp !== RESP_OKAY)
      fail($sformatf("read of 0x%02h gave response %b, expected OKAY", addr, resp));
  endtask

  task automatic expect_reg(input bit [7:0] addr, input bit [31:0] expected, input bit [31:0] mask,
                            input string name);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (0x%02h) reads %h, expected %h under mask %h", name, addr, data, expected, mask));
  endtask

  // Counters against the scoreboard, saturated at 16 bits
  function automatic bit [31:0] count16(longint value);
    return value > 65535 ? 32'd65535 : 32'(value);
  endfunction

  task automatic check_counters(input string when);
    bit [31:0] data;
    reg_read(ADDR_PAIRS, data);
    if (data !== count16(board.pairs))
      fail($sformatf("%s: PAIRS reads %0d, expected %0d", when, data, count16(board.pairs)));
    reg_read(ADDR_FRAME_DROPS, data);
    if (data !== count16(board.frame_drops))
      fail($sformatf("%s: FRAME_DROPS reads %0d, expected %0d", when, data, count16(board.frame_drops)));
    reg_read(ADDR_PAIR_DROPS, data);
    if (data !== count16(board.pair_drops))
      fail($sformatf("%s: PAIR_DROPS reads %0d, expected %0d", when, data, count16(board.pair_drops)));
    reg_read(ADDR_OVERFLOWS, data);
    if (data !== count16(board.overflows))
      fail($sformatf("%s: OVERFLOWS reads %0d, expected %0d", when, data, count16(board.overflows)));
    reg_read(ADDR_STATUS, data);
    if (data[STATUS_BF_OVERFLOW] !== (board.overflows != 0))
      fail($sformatf("%s: STATUS.BF_OVERFLOW is %b with %0d overflows expected", when,
                     data[STATUS_BF_OVERFLOW], board.overflows));
  endtask

  task automatic expect_quiet(input string when);
    bit [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (data[STATUS_CLEAR_BUSY] || data[STATUS_RO_PENDING] || data[STATUS_RO_ACTIVE] ||
        data[STATUS_ENGINE_BUSY] || data[STATUS_BIST])
      fail($sformatf("%s: STATUS %h shows activity", when, data));
    if (data[11:8] != 0)
      fail($sformatf("%s: STATUS.SLOT_USED is %b, expected no slot in use", when, data[11:8]));
  endtask

  // DATA_LOST in a STATUS read of its own, for the cases that it must show
  task automatic expect_lost(input bit value, input string when);
    bit [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (data[STATUS_DATA_LOST] !== value)
      fail($sformatf("%s: STATUS %h, expected DATA_LOST %b", when, data, value));
  endtask

  task automatic wait_clear_done(input string when);
    bit [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      polls++;
      if (board.verbose)
        note($sformatf("%s: STATUS %h", when, data));
      if (polls > 60) begin
        fail($sformatf("%s: STATUS.CLEAR_BUSY still set after %0d polls", when, polls));
        return;
      end
    end while (data[STATUS_CLEAR_BUSY] !== 1'b0);
  endtask

  task automatic wait_status_bit(input int bit_index, input bit value, input int limit, input string name);
    bit [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      polls++;
      if (polls > limit) begin
        fail($sformatf("STATUS.%s did not become %b", name, value));
        return;
      end
    end while (data[bit_index] !== value);
  endtask

  // READOUTS
  longint readout_accepted;

  task automatic request_readout(input int beam, input bit immediate = 0);
    bit [1:0] resp;
    bit accepted;
    sink.expect_readout();
    axi.write_timed(ADDR_READOUT, beam, resp, accepted, readout_accepted, immediate);
    if (accepted && resp !== RESP_OKAY)
      fail($sformatf("READOUT write gave response %b", resp));
  endtask

  task automatic collect_readout(input int beam, input longint accepted, input int limit = 6000);
    bit [255:0][63:0] words;
    longint first;
    int waited;
    waited = 0;
    while (sink.words.size() < 256) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("readout of beam %0d gave %0d of 256 words in %0d cycles", beam, sink.words.size(), limit));
        sink.abandon();
        return;
      end
    end
    first = sink.first_offer;
    for (int k = 0; k < 256; k++)
      words[k] = sink.words.pop_front();
    board.submit_readout(beam, words, accepted, first);
  endtask

  task automatic readout(input int beam);
    request_readout(beam);
    collect_readout(beam, readout_accepted);
  endtask

  task automatic readout_all();
    for (int beam = 0; beam < 4; beam++)
      readout(beam);
  endtask

  // FRAMES
  int amplitude = 2047;

  task automatic send_up(input int beam, input int length = 256, input int bad_index = -1, input int extra = 0);
    source.send_random(beam, 0, amplitude, length, bad_index, extra);
  endtask

  task automatic send_down(input int beam, input int length = 256, input int bad_index = -1, input int extra = 0);
    source.send_random(beam, 1, amplitude, length, bad_index, extra);
  endtask

  task automatic send_pair(input int beam);
    send_up(beam);
    send_down(beam);
  endtask

  // START AND END
  string test_name;
  int    run_seed = 1;
  int    watchdog_us = 2000;

  task automatic startup();
    bit [31:0] data;
    wait (rst_n && aresetn);
    cycles(1);
    reg_read(ADDR_STATUS, data);
    if (data[STATUS_CLEAR_BUSY] !== 1'b1)
      fail($sformatf("STATUS.CLEAR_BUSY is not set at the first read after reset (STATUS %h)", data));
    if (data[STATUS_DATA_LOST] !== 1'b0)
      fail($sformatf("STATUS.DATA_LOST is set at the first read after reset (STATUS %h)", data));
    wait_clear_done("startup");
    expect_quiet("after reset");
    expect_reg(ADDR_ID, id_value(), '1, "ID");
    expect_reg(ADDR_CTRL, 32'h1, '1, "CTRL");
    check_counters("after reset");
    board.listening = 1;
  endtask

  task automatic finish_run();
    note($sformatf("DATA_LOST compared in %0d of %0d STATUS reads", board.status_reads - board.status_open,
                   board.status_reads));
    report_repeats();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("lanes=%d", lanes));
    seed(run_seed);
    source.set_rate(sample_rate(), 10000);
    $display("NOTE test %s seed %0d clk period %0.3f ns, %0d lanes", test_name, run_seed, period, lanes);
    case (test_name)
      "workload": test_workload();
      "max_rate": test_max_rate();
      "idle":     test_idle();
      "errors":   test_errors();
      "races":    test_races();
      "resets":   test_resets();
      "resets_random": test_resets_random();
      "cases":    test_cases();
      "axi":      test_axi();
      "bist":     test_bist();
      "readout_response": test_readout_response();
      "cut_write": test_cut_write();
`ifdef PRELOAD_BINS
      "saturation": test_saturation();
`endif
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    finish_run();
  end

  `include "spa_tb_tests.svh"
`ifdef PRELOAD_BINS
  `include "spa_tb_saturation.svh"
`endif

endmodule

`timescale 1ns/1ps

module scan_flush_tb;

  // SHIFT MODE
  // Both clocks run at the 40 ns shift period and rise together. test_mode
  // hands the reset pins straight to the registers, so they stay high.
  real  period = 40.0;
  logic clk = 0;
  logic aclk = 0;
  logic rst_n = 1;
  logic aresetn = 1;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  // FUNCTIONAL PORTS AT REST
  logic        smp_valid = 0;
  logic [11:0] smp_i = 0;
  logic [11:0] smp_q = 0;
  logic        smp_frame_start = 0;
  logic [1:0]  smp_beam = 0;
  logic        smp_down = 0;
  logic        smp_bad = 0;
  logic        res_ready = 0;
  logic        axi_awvalid = 0;
  logic [7:0]  axi_awaddr = 0;
  logic        axi_wvalid = 0;
  logic [31:0] axi_wdata = 0;
  logic [3:0]  axi_wstrb = 0;
  logic        axi_bready = 0;
  logic        axi_arvalid = 0;
  logic [7:0]  axi_araddr = 0;
  logic        axi_rready = 0;
  logic        bist_en = 0;
  logic [3:0]  bist_sel = 0;
  logic        bist_men = 0;
  logic        bist_wen = 0;
  logic        bist_ren = 0;
  logic [7:0]  bist_addr = 0;
  logic [63:0] bist_din = 0;
  logic [63:0] bist_bm = 0;

  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [63:0] bist_dout;

`ifndef DUT
  `define DUT spa
`endif
  `DUT dut (.*);

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
      clk = 1;
      aclk = 1;
      #(period / 2.0);
      clk = 0;
      aclk = 0;
    end
  end

  // SHIFT
  // Each chain takes its own 16-bit LFSR sequence. The inputs change at the
  // falling edge, and the outputs are read just before the rising edge.
  int cycles = 1000;
  logic [15:0] lfsr [8];

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int chain = 0; chain < 8; chain++)
      lfsr[chain] = 16'hACE1 + 16'(chain * 4099);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 8; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      #(period / 2.0 - 1.0);
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule

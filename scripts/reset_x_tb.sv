`timescale 1ns/1ps

module reset_x_tb;

  // CLOCKS AND RESETS
  real  period = 7.52;
  logic clk = 0;
  logic aclk = 0;
  logic rst_n = 0;
  logic aresetn = 0;

  // IDLE CONTROLS
  logic        smp_valid = 0;
  logic        smp_frame_start = 0;
  logic        res_ready = 0;
  logic        axi_awvalid = 0;
  logic        axi_wvalid = 0;
  logic        axi_bready = 0;
  logic        axi_arvalid = 0;
  logic        axi_rready = 0;
  logic        bist_en = 0;
  logic        bist_men = 0;
  logic        bist_wen = 0;
  logic        bist_ren = 0;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;

  // IGNORED DATA
  // The interface ignores these while their strobes are low, so they stay unknown.
  logic [11:0] smp_i = 'x;
  logic [11:0] smp_q = 'x;
  logic [1:0]  smp_beam = 'x;
  logic        smp_down = 'x;
  logic        smp_bad = 'x;
  logic [7:0]  axi_awaddr = 'x;
  logic [31:0] axi_wdata = 'x;
  logic [3:0]  axi_wstrb = 'x;
  logic [7:0]  axi_araddr = 'x;
  logic [3:0]  bist_sel = 'x;
  logic [7:0]  bist_addr = 'x;
  logic [63:0] bist_din = 'x;
  logic [63:0] bist_bm = 'x;

  // OUTPUTS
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
  logic [7:0]  scan_out;

`ifndef DUT
  `define DUT spa
`endif
  `DUT dut (.*);

  // aclk rises with every second rising edge of clk
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
      clk = 1;
      aclk = !aclk;
      #(period / 2.0);
      clk = 0;
    end
  end

  // CONTROL OUTPUTS
  // res_data, axi_rdata and bist_dout carry data that is defined only with
  // its valid or after a read, and scan_out only while shifting.
  localparam int COUNT = 9;
  string names [COUNT] = '{"res_valid", "res_last", "axi_awready", "axi_wready", "axi_bvalid",
                           "axi_bresp", "axi_arready", "axi_rvalid", "axi_rresp"};
  int unknown [COUNT];
  int first [COUNT];

  function automatic logic [1:0] value(input int index);
    case (index)
      0: return {1'b0, res_valid};
      1: return {1'b0, res_last};
      2: return {1'b0, axi_awready};
      3: return {1'b0, axi_wready};
      4: return {1'b0, axi_bvalid};
      5: return axi_bresp;
      6: return {1'b0, axi_arready};
      7: return {1'b0, axi_rvalid};
      default: return axi_rresp;
    endcase
  endfunction

  // RUN
  // Both resets are held for their minimum length of 16 cycles of clk, and
  // the outputs are sampled late in every cycle from the last reset cycle on.
  int cycles = 400;
  int total;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    repeat (15)
      @(posedge clk);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(posedge clk);
      if (cycle == 0) begin
        #(period / 4.0);
        rst_n = 1;
        aresetn = 1;
        #(period / 2.0);
      end else begin
        #(period * 0.75);
      end
      for (int index = 0; index < COUNT; index++) begin
        if ($isunknown(value(index))) begin
          if (unknown[index] == 0)
            first[index] = cycle;
          unknown[index]++;
        end
      end
    end

    total = 0;
    for (int index = 0; index < COUNT; index++) begin
      if (unknown[index] != 0)
        $display("RESET_X UNKNOWN %s cycles %0d first %0d", names[index], unknown[index], first[index]);
      total += unknown[index];
    end
    $display("RESET_X DONE outputs %0d cycles %0d unknown %0d", COUNT, cycles + 1, total);
    $finish;
  end

endmodule

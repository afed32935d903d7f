Adds STATUS bit 18 DATA_LOST, a sticky flag of the compute domain set by every counted frame or pair drop, and revision 0x03 of spa4, with the bench that checks both.

diff -ru a/rtl/spa.sv b/rtl/spa.sv
--- a/rtl/spa.sv
+++ b/rtl/spa.sv
@@ -535,6 +535,7 @@
   logic [15:0] pair_cycles_max;
   logic        flag_bf_overflow;
   logic        flag_acc_saturated;
+  logic        flag_data_lost;
   logic [31:0] status;
 
   spa_status u_status (
@@ -565,12 +566,13 @@
     .pair_cycles_last     (pair_cycles_last),
     .pair_cycles_max      (pair_cycles_max),
     .flag_bf_overflow     (flag_bf_overflow),
-    .flag_acc_saturated   (flag_acc_saturated)
+    .flag_acc_saturated   (flag_acc_saturated),
+    .flag_data_lost       (flag_data_lost)
   );
 
   // STATUS WORD
-  assign status = {14'd0, flag_acc_saturated, flag_bf_overflow, 4'd0, slot_used, bist_active, engine_busy,
-                   readout_beam, 1'b0, readout_active, readout_pending, clear_busy};
+  assign status = {13'd0, flag_data_lost, flag_acc_saturated, flag_bf_overflow, 4'd0, slot_used, bist_active,
+                   engine_busy, readout_beam, 1'b0, readout_active, readout_pending, clear_busy};
 
   spa_regs #(
     .LANES (LANES)
diff -ru a/rtl/spa_regs.sv b/rtl/spa_regs.sv
--- a/rtl/spa_regs.sv
+++ b/rtl/spa_regs.sv
@@ -42,7 +42,7 @@
 
   // REGISTER MAP
   localparam logic [3:0]  LANES_LOG2 = LANES == 4 ? 4'd2 : 4'd1;
-  localparam logic [31:0] ID_VALUE = {16'h5350, 4'h4, LANES_LOG2, 8'h02};
+  localparam logic [31:0] ID_VALUE = {16'h5350, 4'h4, LANES_LOG2, 8'h03};
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
diff -ru a/rtl/spa_status.sv b/rtl/spa_status.sv
--- a/rtl/spa_status.sv
+++ b/rtl/spa_status.sv
@@ -31,7 +31,8 @@
   output logic [15:0] pair_cycles_last,
   output logic [15:0] pair_cycles_max,
   output logic        flag_bf_overflow,
-  output logic        flag_acc_saturated
+  output logic        flag_acc_saturated,
+  output logic        flag_data_lost
 );
 
   logic        readout_copy;
@@ -136,9 +137,11 @@
     if (!rst_n) begin
       flag_bf_overflow <= 1'b0;
       flag_acc_saturated <= 1'b0;
+      flag_data_lost <= 1'b0;
     end else begin
       flag_bf_overflow <= (flag_bf_overflow && !clear) || bf_overflow;
       flag_acc_saturated <= (flag_acc_saturated && !clear) || acc_saturated;
+      flag_data_lost <= (flag_data_lost && !clear) || frame_drop || pair_drop;
     end
   end
 
diff -ru a/tb/spa_tb.sv b/tb/spa_tb.sv
--- a/tb/spa_tb.sv
+++ b/tb/spa_tb.sv
@@ -128,7 +128,15 @@
     .smp_frame_start (smp_frame_start),
     .smp_beam        (smp_beam),
     .smp_down        (smp_down),
-    .smp_bad         (smp_bad)
+    .smp_bad         (smp_bad),
+    .aclk            (aclk),
+    .aresetn         (aresetn),
+    .axi_arvalid     (axi_arvalid),
+    .axi_arready     (axi_arready),
+    .axi_araddr      (axi_araddr),
+    .axi_rvalid      (axi_rvalid),
+    .axi_rready      (axi_rready),
+    .axi_rdata       (axi_rdata)
   );
 
   spa_tb_sink sink (
@@ -269,6 +277,14 @@
       fail($sformatf("%s: STATUS.SLOT_USED is %b, expected no slot in use", when, data[11:8]));
   endtask
 
+  // DATA_LOST in a STATUS read of its own, for the cases that it must show
+  task automatic expect_lost(input bit value, input string when);
+    bit [31:0] data;
+    reg_read(ADDR_STATUS, data);
+    if (data[STATUS_DATA_LOST] !== value)
+      fail($sformatf("%s: STATUS %h, expected DATA_LOST %b", when, data, value));
+  endtask
+
   task automatic wait_clear_done(input string when);
     bit [31:0] data;
     int polls;
@@ -369,6 +385,8 @@
     reg_read(ADDR_STATUS, data);
     if (data[STATUS_CLEAR_BUSY] !== 1'b1)
       fail($sformatf("STATUS.CLEAR_BUSY is not set at the first read after reset (STATUS %h)", data));
+    if (data[STATUS_DATA_LOST] !== 1'b0)
+      fail($sformatf("STATUS.DATA_LOST is set at the first read after reset (STATUS %h)", data));
     wait_clear_done("startup");
     expect_quiet("after reset");
     expect_reg(ADDR_ID, id_value(), '1, "ID");
@@ -378,6 +396,8 @@
   endtask
 
   task automatic finish_run();
+    note($sformatf("DATA_LOST compared in %0d of %0d STATUS reads", board.status_reads - board.status_open,
+                   board.status_reads));
     report_repeats();
     if (errors == 0)
       $display("BENCH PASS");
diff -ru a/tb/spa_tb_pkg.sv b/tb/spa_tb_pkg.sv
--- a/tb/spa_tb_pkg.sv
+++ b/tb/spa_tb_pkg.sv
@@ -21,6 +21,7 @@
   localparam int STATUS_BIST         = 7;
   localparam int STATUS_BF_OVERFLOW  = 16;
   localparam int STATUS_ACC_SATURATED = 17;
+  localparam int STATUS_DATA_LOST    = 18;
 
   localparam bit [1:0] RESP_OKAY   = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
@@ -40,7 +41,7 @@
 
   // ID bits 11:8 hold log2 of the lane count
   function automatic bit [31:0] id_value();
-    return lanes == 4 ? 32'h5350_4202 : 32'h5350_4102;
+    return lanes == 4 ? 32'h5350_4203 : 32'h5350_4103;
   endfunction
 
   function automatic int pair_budget();
diff -ru a/tb/spa_tb_saturation.svh b/tb/spa_tb_saturation.svh
--- a/tb/spa_tb_saturation.svh
+++ b/tb/spa_tb_saturation.svh
@@ -128,5 +128,61 @@
       fail($sformatf("STATUS %h after CLEAR, expected ACC_SATURATED clear", data));
   end
   check_counters("after the saturation pairs and CLEAR");
+  counter_saturation();
   expect_quiet("after the saturation pairs");
 endtask
+
+// COUNTER SATURATION
+// Each count of PAIR_DROPS takes a complete up frame, so the drop counters
+// are preloaded in their registers. Both at full scale with DATA_LOST clear
+// is a state that no port reaches, since every count sets the flag. It shows
+// that a drop at a saturated counter still sets the flag.
+task automatic preload_drops(input bit [15:0] frame_drops, input bit [15:0] pair_drops);
+  `SPA_CORE.u_status.frame_drops = frame_drops;
+  `SPA_CORE.u_status.pair_drops = pair_drops;
+  board.frame_drops = frame_drops;
+  board.pair_drops = pair_drops;
+endtask
+
+task automatic counter_saturation();
+  // PAIR_DROPS counts up to 0xFFFF and stays there
+  reg_write(ADDR_CLEAR, 32'h1);
+  board.clear_counters();
+  preload_drops(0, 16'hFFFD);
+  expect_lost(0, "with PAIR_DROPS preloaded three below full scale");
+  for (int up = 0; up < 4; up++)
+    send_up(1);
+  send_down(1);
+  source.pause(600);
+  check_counters("after four pair drops from three below full scale");
+  expect_reg(ADDR_PAIR_DROPS, 32'hFFFF, '1, "PAIR_DROPS after four pair drops from three below full scale");
+  expect_lost(1, "with PAIR_DROPS saturated");
+  readout(1);
+
+  // a pair drop at a saturated PAIR_DROPS
+  reg_write(ADDR_CLEAR, 32'h1);
+  board.clear_counters();
+  preload_drops(16'hFFFF, 16'hFFFF);
+  expect_lost(0, "with both drop counters preloaded at full scale");
+  send_up(2);
+  send_up(2);
+  source.pause(20);
+  check_counters("after a pair drop at full scale");
+  expect_lost(1, "after a pair drop with PAIR_DROPS at full scale");
+  send_down(2);
+  source.pause(600);
+  readout(2);
+
+  // a frame drop at a saturated FRAME_DROPS
+  reg_write(ADDR_CLEAR, 32'h1);
+  board.clear_counters();
+  preload_drops(16'hFFFF, 0);
+  expect_lost(0, "with FRAME_DROPS preloaded at full scale");
+  make_drops(1);
+  source.pause(20);
+  check_counters("after a frame drop at full scale");
+  expect_reg(ADDR_FRAME_DROPS, 32'hFFFF, '1, "FRAME_DROPS after a frame drop at full scale");
+  expect_lost(1, "after a frame drop with FRAME_DROPS at full scale");
+  reg_write(ADDR_CLEAR, 32'h1);
+  board.clear_counters();
+endtask
diff -ru a/tb/spa_tb_scoreboard.sv b/tb/spa_tb_scoreboard.sv
--- a/tb/spa_tb_scoreboard.sv
+++ b/tb/spa_tb_scoreboard.sv
@@ -8,7 +8,15 @@
   input  logic        smp_frame_start,
   input  logic [1:0]  smp_beam,
   input  logic        smp_down,
-  input  logic        smp_bad
+  input  logic        smp_bad,
+  input  logic        aclk,
+  input  logic        aresetn,
+  input  logic        axi_arvalid,
+  input  logic        axi_arready,
+  input  logic [7:0]  axi_araddr,
+  input  logic        axi_rvalid,
+  input  logic        axi_rready,
+  input  logic [31:0] axi_rdata
 );
 
   import spa_tb_pkg::*;
@@ -17,6 +25,10 @@
   // unseen by frame control (sample input register and toggle copy).
   localparam int SEEN_SLACK = 8;
 
+  // Cycles from the sample that causes a drop to the edge from which
+  // STATUS.DATA_LOST must show it (input register, drop pulse, flag).
+  localparam int LOST_SLACK = 8;
+
   // CONTROL FROM THE TEST
   bit listening = 0;                     // frame starts are taken by the block
   bit enabled = 1;                       // CTRL.ENABLE
@@ -29,6 +41,11 @@
   longint pair_drops = 0;
   longint overflows = 0;
 
+  // EXPECTED DATA_LOST
+  bit     data_lost = 0;
+  longint lost_from = 0;                 // reads accepted before this edge may show the previous value
+  bit     lost_known = 1;                // 0 while the test cannot tell which drops were counted
+
   // FRAME BEING FILLED
   bit        filling = 0;
   bit        dropped;
@@ -76,15 +93,33 @@
       drop_current();
     filling = 0;
     if (up_waiting)
-      pair_drops++;
+      count_pair_drop();
     up_waiting = 0;
   endfunction
 
   function automatic void drop_current();
-    frame_drops++;
+    count_frame_drop();
     dropped = 1;
     if (down && has_partner)
-      pair_drops++;
+      count_pair_drop();
+  endfunction
+
+  // Every counted drop sets DATA_LOST, a drop at a saturated counter too
+  function automatic void count_frame_drop();
+    frame_drops++;
+    lost_set();
+  endfunction
+
+  function automatic void count_pair_drop();
+    pair_drops++;
+    lost_set();
+  endfunction
+
+  function automatic void lost_set();
+    if (!data_lost) begin
+      data_lost = 1;
+      lost_from = cycle + LOST_SLACK;
+    end
   endfunction
 
   function automatic void frame_start();
@@ -98,19 +133,19 @@
     // pairing with the previous frame start
     partner_found = up_waiting && smp_down && up_beam == smp_beam;
     if (up_waiting && !partner_found)
-      pair_drops++;
+      count_pair_drop();
     up_waiting = 0;
     if (smp_down && !partner_found) begin
-      frame_drops++;
+      count_frame_drop();
       return;
     end
 
     // slot
     if (no_slot > 0) begin
       no_slot--;
-      frame_drops++;
+      count_frame_drop();
       if (partner_found)
-        pair_drops++;
+        count_pair_drop();
       return;
     end
 
@@ -185,13 +220,60 @@
     no_slot = 0;
   endfunction
 
+  // CLEAR takes effect before its response, and the compute reset at once
   function automatic void clear_counters();
     pairs = 0;
     frame_drops = 0;
     pair_drops = 0;
     overflows = 0;
+    lost_settle(0);
+  endfunction
+
+  // While the test cannot tell which drops are counted
+  function automatic void lost_unknown();
+    lost_known = 0;
+  endfunction
+
+  function automatic void lost_settle(input bit value);
+    data_lost = value;
+    lost_from = cycle;
+    lost_known = 1;
   endfunction
 
+  // STATUS READS
+  // DATA_LOST of every STATUS read is compared with the flag as predicted at
+  // the edge that accepts the read. Address bits 1:0 are ignored.
+  bit     status_owed = 0;
+  bit     lost_compared;
+  bit     lost_expected;
+  longint status_accepted;
+  int     status_reads = 0;
+  int     status_open = 0;               // reads inside a window, not compared
+
+  always begin
+    @(posedge aclk);
+    #(7 * quarter);
+    if (!aresetn)
+      status_owed = 0;
+    else begin
+      if (status_owed && axi_rvalid && axi_rready) begin
+        status_owed = 0;
+        status_reads++;
+        if (!lost_compared)
+          status_open++;
+        else if (axi_rdata[STATUS_DATA_LOST] !== lost_expected)
+          fail_kind("DATA_LOST", $sformatf("STATUS read accepted at edge %0d gives %h, DATA_LOST expected %b",
+                                           status_accepted, axi_rdata, lost_expected));
+      end
+      if (axi_arvalid && axi_arready) begin
+        status_owed = axi_araddr[7:2] == ADDR_STATUS[7:2];
+        status_accepted = cycle + 1;
+        lost_expected = data_lost;
+        lost_compared = lost_known && status_accepted >= lost_from;
+      end
+    end
+  end
+
   // READOUT CHECK
   // Callers queue a finished readout and wait, so the check has one caller.
   typedef struct {
diff -ru a/tb/spa_tb_tests.svh b/tb/spa_tb_tests.svh
--- a/tb/spa_tb_tests.svh
+++ b/tb/spa_tb_tests.svh
@@ -435,15 +435,21 @@
   end
   expect_reg(ADDR_CTRL, 32'h1, '1, "CTRL after unmapped writes");
 
-  // counters, then CLEAR with bit 0 low and high
+  // counters and DATA_LOST, then CLEAR with bit 0 low and high
+  expect_lost(0, "before any drop");
   make_drops(5);
   source.pause(20);
   check_counters("after five dropped frames");
+  expect_lost(1, "after five dropped frames");
+  expect_lost(1, "at a second read after five dropped frames");
   reg_write(ADDR_CLEAR, 32'hFFFF_FFFE);
   check_counters("after CLEAR with bit 0 low");
+  expect_lost(1, "after CLEAR with bit 0 low");
   reg_write(ADDR_CLEAR, 32'h1);
   board.clear_counters();
   check_counters("after CLEAR");
+  expect_lost(0, "after CLEAR");
+  drop_beside_clear();
 
   // a readout takes effect before the write response
   request_readout(32'hFFFF_FFF2);
@@ -479,15 +485,78 @@
   board.clear_counters();
   expect_reg(ADDR_FRAME_DROPS, 32'h0, '1, "FRAME_DROPS read right after CLEAR");
 
-  // saturation of a counter
+  // saturation of a counter, with a frame start on every sample, and a
+  // drop after the CLEAR that follows
+  source.set_rate(1, 1);
   make_drops(65540);
   source.pause(20);
   check_counters("after 65540 dropped frames");
+  expect_lost(1, "with FRAME_DROPS saturated");
+  reg_write(ADDR_CLEAR, 32'h1);
+  board.clear_counters();
+  expect_lost(0, "after CLEAR of a saturated FRAME_DROPS");
+  make_drops(1);
+  source.pause(20);
+  check_counters("after a drop behind the CLEAR of a saturated FRAME_DROPS");
+  expect_lost(1, "after a drop behind the CLEAR of a saturated FRAME_DROPS");
+  source.set_rate(sample_rate(), 10000);
   reg_write(ADDR_CLEAR, 32'h1);
   board.clear_counters();
   expect_quiet("at the end");
 endtask
 
+// A drop counted in the cycle of a clear stays counted, and DATA_LOST stays
+// set. A one-sample down frame, which is dropped, is presented a swept
+// number of cycles after a CLEAR write, so that the drop is counted before,
+// in and after the cycle in which the clear acts. Each step starts with the
+// flag set by an earlier drop. The counter tells which side the drop fell
+// on, and the sweep must see both sides.
+task automatic drop_beside_clear();
+  frame_t samples;
+  bit [31:0] drops;
+  bit [1:0] resp;
+  bit done;
+  bit cleared;
+  int kept_from;
+  foreach (samples[n])
+    samples[n] = 0;
+  cleared = 0;
+  kept_from = -1;
+  source.set_rate(1, 1);
+  for (int delay = 0; delay < 12; delay++) begin
+    make_drops(1);
+    source.pause(20);
+    aclk_point();
+    board.lost_unknown();
+    fork
+      axi.write(ADDR_CLEAR, 32'h1, resp, done, 0, 0, 4'hF, 1);
+      begin
+        cycles(delay);
+        board.listening = 0;
+        source.send_frame(0, 1, samples, 1);
+        board.listening = 1;
+      end
+    join
+    source.pause(20);
+    reg_read(ADDR_FRAME_DROPS, drops);
+    board.clear_counters();
+    board.frame_drops = drops;
+    board.lost_settle(drops != 0);
+    expect_lost(drops != 0, $sformatf("with FRAME_DROPS %0d after a drop %0d cycles behind a CLEAR", drops, delay));
+    if (drops == 0 && kept_from < 0)
+      cleared = 1;
+    if (drops != 0 && kept_from < 0)
+      kept_from = delay;
+  end
+  if (!cleared || kept_from < 0)
+    fail($sformatf("no drop fell before the clear's cycle and one in it (first kept at a delay of %0d)", kept_from));
+  else
+    note($sformatf("a drop presented %0d cycles behind a CLEAR write is counted in the clear's cycle", kept_from));
+  source.set_rate(sample_rate(), 10000);
+  reg_write(ADDR_CLEAR, 32'h1);
+  board.clear_counters();
+endtask
+
 // Down frames with no up frame before them, one sample each
 task automatic make_drops(input int count);
   frame_t samples;
@@ -512,12 +581,17 @@
   if ($countones(data[11:8]) != 2)
     fail($sformatf("STATUS.SLOT_USED is %b while a pair runs, expected two slots", data[11:8]));
   drain("one pair");
+  expect_lost(0, "after a committed pair");
 
-  // two up frames, then the down of the second
+  // two up frames, then the down of the second: a pair drop alone sets
+  // DATA_LOST, which holds over reads
   send_up(0);
   send_up(0);
   send_down(0);
   drain("up, up, down");
+  expect_reg(ADDR_FRAME_DROPS, 0, '1, "FRAME_DROPS after up, up, down");
+  expect_lost(1, "after an up frame freed by the next up frame");
+  expect_lost(1, "at a second read after an up frame freed by the next up frame");
 
   // beam change inside a pair, then a down with no up before it
   send_up(1);
@@ -562,12 +636,34 @@
   drain("stopped samples");
   readout_all();
 
+  // ENABLE low after a committed pair: no up frame waits, so the frames
+  // then are ignored, nothing is counted and DATA_LOST stays 0
+  reg_write(ADDR_CLEAR, 1);
+  board.clear_counters();
+  send_pair(2);
+  drain("a pair before ENABLE low");
+  reg_write(ADDR_CTRL, 0);
+  board.enabled = 0;
+  send_up(2);
+  send_pair(3);
+  reg_write(ADDR_CTRL, 1);
+  board.enabled = 1;
+  drain("frames with ENABLE low after a committed pair");
+  expect_lost(0, "after frames with ENABLE low behind a committed pair");
+  readout(2);
+
   // frames with ENABLE low are ignored and not counted, but a frame start
-  // still frees a waiting up frame and cuts a short frame
+  // still frees a waiting up frame, which PAIR_DROPS counts and which sets
+  // DATA_LOST, and cuts a short frame
   send_up(2);
   reg_write(ADDR_CTRL, 0);
   board.enabled = 0;
+  expect_lost(0, "with an up frame waiting and ENABLE low");
   send_up(2, 256, 10);
+  source.pause(20);
+  expect_reg(ADDR_PAIR_DROPS, 1, '1, "PAIR_DROPS after a refused frame start freed the waiting up frame");
+  expect_reg(ADDR_FRAME_DROPS, 0, '1, "FRAME_DROPS after a refused frame start freed the waiting up frame");
+  expect_lost(1, "after a refused frame start freed the waiting up frame");
   send_pair(2);
   reg_write(ADDR_CTRL, 1);
   board.enabled = 1;
@@ -1410,9 +1506,12 @@
   startup();
 
   // rst_n alone in mid-traffic with a readout running: register domain
-  // answers for ID and CTRL, compute registers wait for the release
+  // answers for ID and CTRL, compute registers wait for the release. A
+  // dropped frame sets DATA_LOST first, which the reset must clear.
   send_pair(0);
+  make_drops(1);
   source.pause(900);
+  expect_lost(1, "before rst_n in mid-traffic");
   sink.ready_percent = 30;
   request_readout(0);
   cycles(150);
@@ -1441,6 +1540,7 @@
   source.pause(10);
   send_pair(2);
   wait_clear_done("after rst_n in mid-traffic");
+  expect_lost(0, "after rst_n in mid-traffic");
   source.pause(600);
   readout_all();
   check_counters("after rst_n in mid-traffic");
@@ -1618,6 +1718,7 @@
     delay = random_range(0, 12);
     sink.ready_percent = random_range(20, 100);
     board.listening = 0;
+    board.lost_unknown();
     sink.accept_all = 1;
     fork
       begin

diff --git a/design.json b/design.json
index 30855b7..c6f3309 100644
--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
       "+test=resets_random +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
       "+test=cases",
       "+test=axi",
-      "+test=bist"
+      "+test=bist",
+      "+test=readout_response"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/spa_tb.sv b/tb/spa_tb.sv
index 398e2d7..2d8be93 100644
--- a/tb/spa_tb.sv
+++ b/tb/spa_tb.sv
@@ -399,6 +399,7 @@ module spa_tb;
       "cases":    test_cases();
       "axi":      test_axi();
       "bist":     test_bist();
+      "readout_response": test_readout_response();
 `ifdef PRELOAD_BINS
       "saturation": test_saturation();
 `endif
diff --git a/tb/spa_tb_axi.sv b/tb/spa_tb_axi.sv
index 7ebda8f..87d6dd2 100644
--- a/tb/spa_tb_axi.sv
+++ b/tb/spa_tb_axi.sv
@@ -136,6 +136,18 @@ module spa_tb_axi (
     accept_cycle = result.accept_cycle;
   endtask
 
+  // done is 0 where aresetn dropped the response
+  task automatic write_traced(input bit [7:0] addr, input bit [31:0] data, input bit immediate,
+                              output bit [1:0] resp, output bit done, output bit accepted,
+                              output longint accept_cycle);
+    result_t result;
+    submit_write('{addr, data, 0, 0, 4'hF, immediate}, result);
+    resp = result.resp;
+    done = result.done;
+    accepted = result.accepted;
+    accept_cycle = result.accept_cycle;
+  endtask
+
   task automatic read(input bit [7:0] addr, output bit [31:0] data, output bit [1:0] resp, output bit done,
                       input bit immediate = 0);
     result_t result;
diff --git a/tb/spa_tb_pkg.sv b/tb/spa_tb_pkg.sv
index fd7316b..7a8749a 100644
--- a/tb/spa_tb_pkg.sv
+++ b/tb/spa_tb_pkg.sv
@@ -13,7 +13,7 @@ package spa_tb_pkg;
   localparam bit [7:0] ADDR_FRAME_DROPS = 8'h1C;
   localparam bit [7:0] ADDR_PAIR_DROPS  = 8'h20;
   localparam bit [7:0] ADDR_OVERFLOWS   = 8'h24;
-  localparam bit [31:0] ID_VALUE        = 32'h5350_4101;
+  localparam bit [31:0] ID_VALUE        = 32'h5350_4102;
 
   localparam int STATUS_CLEAR_BUSY   = 0;
   localparam int STATUS_RO_PENDING   = 1;
diff --git a/tb/spa_tb_sink.sv b/tb/spa_tb_sink.sv
index e66853b..87a3ac5 100644
--- a/tb/spa_tb_sink.sv
+++ b/tb/spa_tb_sink.sv
@@ -24,6 +24,7 @@ module spa_tb_sink (
   int index = 0;                         // bin of the next word
   longint taken = 0;
   longint first_offer;                   // cycle in which bin 0 was first offered
+  longint last_edge = -1;                // clk edge that took the last word with res_last
   bit stray_reported = 0;
 
   // previous sample point
@@ -80,6 +81,8 @@ module spa_tb_sink (
 
     if (res_valid && res_ready) begin
       taken++;
+      if (res_last)
+        last_edge = cycle + 1;
       if (hold && release_words > 0)
         release_words--;
       if (accept_all) begin
diff --git a/tb/spa_tb_tests.svh b/tb/spa_tb_tests.svh
index 0823e8e..5e8f73e 100644
--- a/tb/spa_tb_tests.svh
+++ b/tb/spa_tb_tests.svh
@@ -396,7 +396,9 @@ task automatic test_axi();
   expect_reg(ADDR_READOUT, 32'h2, '1, "READOUT after a request of beam 2");
 
   // a second request while the first runs is ignored
-  reg_write(ADDR_READOUT, 32'h3);
+  axi.write(ADDR_READOUT, 32'h3, resp, done);
+  if (resp !== RESP_SLVERR)
+    fail($sformatf("READOUT write while a readout runs gave response %b, expected SLVERR", resp));
   expect_reg(ADDR_READOUT, 32'h2, '1, "READOUT after an ignored request");
   collect_readout(2, readout_accepted);
   source.pause(400);
@@ -1587,3 +1589,490 @@ task automatic send_frame_random();
     bad_index = random_range(0, 255);
   source.send_random(beam, down, 2047, length, bad_index);
 endtask
+
+// READOUT REQUEST AND RESPONSE
+// A READOUT write accepted at aclk edge N is decided at clk edge N + 1 on
+// the state just before it. Each case reads N and the edge of the event it
+// meets from the ports and takes the expected response from the two. Edges
+// are counted in cycles of clk.
+int write_latency;                       // from valids at a drive point to the accepting edge
+int last_beam = 0;                       // beam of the last taken request
+
+task automatic readout_write(input int beam, input bit immediate, output bit [1:0] resp, output bit done,
+                             output bit accepted, output longint accept_edge);
+  longint accept_cycle;
+  axi.write_traced(ADDR_READOUT, beam, immediate, resp, done, accepted, accept_cycle);
+  accept_edge = accepted ? accept_cycle + 1 : -1;
+endtask
+
+function automatic void expect_response(input string what, input bit done, input bit [1:0] resp, input bit taken);
+  string wanted;
+  wanted = "SLVERR";
+  if (taken)
+    wanted = "OKAY";
+  if (!done)
+    fail($sformatf("%s: no write response", what));
+  else if (resp !== (taken ? RESP_OKAY : RESP_SLVERR))
+    fail($sformatf("%s: response %b, expected %s", what, resp, wanted));
+endfunction
+
+// STATUS and READOUT after a request: busy is a readout pending or running
+task automatic expect_readout_state(input string what, input bit busy, input int beam);
+  bit [31:0] data;
+  reg_read(ADDR_STATUS, data);
+  if ((data[STATUS_RO_PENDING] || data[STATUS_RO_ACTIVE]) !== busy && busy)
+    fail($sformatf("%s: STATUS %h, expected a readout pending or running", what, data));
+  else if ((data[STATUS_RO_PENDING] || data[STATUS_RO_ACTIVE]) !== busy)
+    fail($sformatf("%s: STATUS %h, expected no readout", what, data));
+  else if (busy && data[5:4] !== 2'(beam))
+    fail($sformatf("%s: STATUS.RO_BEAM is %0d, expected %0d", what, data[5:4], beam));
+  expect_reg(ADDR_READOUT, beam, '1, {what, ": READOUT"});
+endtask
+
+task automatic expect_no_stream(input string what, input int length);
+  longint taken_before;
+  taken_before = sink.taken;
+  cycles(length);
+  if (sink.taken != taken_before || res_valid)
+    fail($sformatf("%s: %0d result words sent for an ignored request", what, sink.taken - taken_before));
+endtask
+
+task automatic taken_request(input int beam, output longint accept_edge);
+  bit [1:0] resp;
+  bit done;
+  bit accepted;
+  sink.expect_readout();
+  readout_write(beam, 0, resp, done, accepted, accept_edge);
+  expect_response($sformatf("READOUT write of beam %0d with no readout", beam), done, resp, 1);
+  last_beam = beam;
+endtask
+
+task automatic test_readout_response();
+  bit [1:0] resp;
+  bit done;
+  bit accepted;
+  longint accept_edge;
+  longint start;
+  startup();
+
+  // valids presented at a drive point after aclk edge A are accepted at A + write_latency
+  aclk_point();
+  start = cycle;
+  axi.write_traced(ADDR_CTRL, 1, 1, resp, done, accepted, accept_edge);
+  write_latency = accept_edge + 1 - start;
+  note($sformatf("a write presented after aclk edge A is accepted at edge A + %0d", write_latency));
+
+  response_pending();
+  response_running();
+  response_readout_end();
+  response_bist_rise();
+  response_bist_fall();
+  for (int offset = 0; offset < 16; offset++)
+    response_rst_n(offset, 0);
+  for (int delay = 1; delay <= 5; delay++)
+    response_rst_n(0, delay);
+  for (int offset = 0; offset < 16; offset++)
+    response_register_reset(offset, 0);
+  response_first_access(1, 0);
+  response_first_access(0, 1);
+  response_first_access(1, 1);
+  for (int offset = 0; offset < 16; offset++)
+    response_register_reset(offset, 1);
+
+  check_counters("after the READOUT responses");
+  expect_quiet("after the READOUT responses");
+endtask
+
+// A request waits behind the clear that follows BIST. Requests for another
+// beam are written back to back, one every 8 cycles of clk, until the
+// readout runs. The eight sweeps shift them against the start of the
+// readout by one cycle each, so that one is accepted at the edge at which
+// it starts. With res_ready high the readout starts 259 cycles before its
+// last word is taken.
+task automatic response_pending();
+  bit covered[int];
+  bit [1:0] resp;
+  bit done;
+  bit accepted;
+  longint accept_edge;
+  longint request_edge;
+  longint readout_start;
+
+  for (int shift = 0; shift < 8; shift++) begin
+    int beam;
+    longint edges[$];
+    beam = (shift + 1) % 4;
+    bist_en = 1;
+    board.bist_flush();
+    cycles(4 + shift % 2);
+    bist_en = 0;
+    cycles(2);
+    taken_request(beam, request_edge);
+    expect_readout_state("READOUT write during the clear", 1, beam);
+    reg_write(ADDR_CTRL, 1);
+    cycles(2 * (shift / 2));
+    while (sink.words.size() < 4) begin
+      readout_write((beam + 1) % 4, 0, resp, done, accepted, accept_edge);
+      expect_response($sformatf("READOUT write at edge %0d while beam %0d waits or runs", accept_edge, beam),
+                      done, resp, 0);
+      edges.push_back(accept_edge);
+    end
+    expect_readout_state("after READOUT writes to a pending readout", 1, beam);
+    collect_readout(beam, request_edge - 1);
+    readout_start = sink.last_edge - 259;
+      foreach (edges[e])
+      covered[edges[e] - readout_start] = 1;
+    expect_readout_state("after a pending readout", 0, beam);
+  end
+  for (int offset = -2; offset <= 2; offset++)
+    if (!covered.exists(offset))
+      fail($sformatf("no READOUT write was accepted %0d edges from the start of a pending readout", offset));
+
+  // pending behind a complete pair of its beam, with another command taken meanwhile
+  send_pair(2);
+  taken_request(2, request_edge);
+  expect_readout_state("READOUT write behind a complete pair", 1, 2);
+  readout_write(0, 0, resp, done, accepted, accept_edge);
+  expect_response("READOUT write while beam 2 waits for its pair", done, resp, 0);
+  reg_write(ADDR_CLEAR, 1);
+  board.clear_counters();
+  collect_readout(2, request_edge - 1);
+  expect_readout_state("after the readout behind a pair", 0, 2);
+  expect_no_stream("READOUT write while beam 2 waits for its pair", 400);
+endtask
+
+// In the middle of a readout with the stream held and with it ready
+task automatic response_running();
+  bit [1:0] resp;
+  bit done;
+  bit accepted;
+  longint accept_edge;
+  longint request_edge;
+  send_pair(1);
+  source.pause(900);
+  sink.ready_percent = 50;
+  taken_request(1, request_edge);
+  while (sink.words.size() < 100)
+    cycles(1);
+  readout_write(3, 0, resp, done, accepted, accept_edge);
+  expect_response("READOUT write while a readout runs", done, resp, 0);
+  sink.hold = 1;
+  cycles(20);
+  readout_write(3, 0, resp, done, accepted, accept_edge);
+  expect_response("READOUT write while a held readout runs", done, resp, 0);
+  expect_readout_state("after READOUT writes to a running readout", 1, 1);
+  sink.hold = 0;
+  collect_readout(1, request_edge - 1);
+  sink.ready_percent = 100;
+  expect_no_stream("READOUT writes while a readout runs", 400);
+  expect_readout_state("after the running readout", 0, 1);
+endtask
+
+// The last word waits on the port and is taken lead edges after the
+// accepting edge N. The request is taken if the readout ended before N.
+task automatic response_readout_end();
+  bit [1:0] resp;
+  bit done;
+  bit accepted;
+  longint accept_edge;
+  longint request_edge;
+  longint start;
+  for (int lead = -3; lead <= 3; lead++) begin
+    int beam;
+    int other;
+    bit taken;
+    string what;
+    beam = (lead + 4) % 4;
+    other = (beam + 2) % 4;
+    sink.hold = 1;
+    sink.release_from = 0;
+    sink.release_words = 255;
+    taken_request(beam, request_edge);
+    while (sink.words.size() < 255)
+      cycles(1);
+    cycles(8);
+    if (res_valid !== 1'b1 || res_last !== 1'b1)
+      fail("the last word of a held readout is not waiting on the port");
+
+    aclk_point();
+    start = cycle;
+    sink.release_from = start + write_latency + lead - 1;
+    sink.release_words = 1;
+    readout_write(other, 1, resp, done, accepted, accept_edge);
+    cycles(4);
+    taken = sink.last_edge < accept_edge;
+    what = $sformatf("READOUT write accepted at edge %0d, last word of the readout taken at edge %0d", accept_edge,
+                     sink.last_edge);
+    expect_response(what, done, resp, taken);
+    expect_readout_state(what, taken, taken ? other : beam);
+    collect_readout(beam, request_edge - 1);
+    if (taken) begin
+      sink.expect_readout();
+      sink.hold = 0;
+      collect_readout(other, accept_edge - 1);
+      last_beam = other;
+    end
+    else begin
+      sink.hold = 0;
+      expect_no_stream(what, 400);
+    end
+  end
+endtask
+
+// bist_en rises lead edges after the accepting edge N. The request is taken
+// if bist_en was first sampled high at N or later, and BIST then cancels it.
+// Each case starts in the clear after the previous one, so a taken request
+// is still pending when BIST comes.
+task automatic response_bist_rise();
+  bit [1:0] resp;
+  bit done;
+  bit accepted;
+  longint accept_edge;
+  longint start;
+  longint rise_edge;
+  bit [31:0] data;
+  bist_en = 1;
+  board.bist_flush();
+  cycles(4);
+  for (int lead = -3; lead <= 2; lead++) begin
+    int beam;
+    bit taken;
+    string what;
+    beam = (last_beam + 1) % 4;
+    bist_en = 0;
+    cycles(20);
+    aclk_point();
+    start = cycle;
+    fork
+      readout_write(beam, 1, resp, done, accepted, accept_edge);
+      begin
+        repeat (write_latency + lead - 1)
+          cycles(1);
+        bist_en = 1;
+        rise_edge = cycle + 1;
+      end
+    join
+    board.bist_flush();
+    taken = rise_edge >= accept_edge;
+    what = $sformatf("READOUT write accepted at edge %0d, bist_en first sampled high at edge %0d", accept_edge, rise_edge);
+    expect_response(what, done, resp, taken);
+    if (taken)
+      last_beam = beam;
+    cycles(4);
+    reg_read(ADDR_STATUS, data);
+    if (!data[STATUS_BIST] || data[STATUS_RO_PENDING] || data[STATUS_RO_ACTIVE])
+      fail($sformatf("%s: STATUS %h in BIST, expected BIST and no readout", what, data));
+    expect_reg(ADDR_READOUT, last_beam, '1, {what, ": READOUT"});
+  end
+  bist_en = 0;
+  cycles(2);
+  wait_clear_done("after BIST rose near a READOUT write");
+  expect_no_stream("READOUT writes as bist_en rose", 400);
+endtask
+
+// bist_en falls lead edges after the accepting edge N. The request is taken
+// if bist_en was sampled low at N - 1, and runs after the clear.
+task automatic response_bist_fall();
+  bit [1:0] resp;
+  bit done;
+  bit accepted;
+  longint accept_edge;
+  longint start;
+  longint fall_edge;
+  for (int lead = -3; lead <= 2; lead++) begin
+    int beam;
+    bit taken;
+    string what;
+    beam = (last_beam + 1) % 4;
+    bist_en = 1;
+    board.bist_flush();
+    cycles(8);
+    aclk_point();
+    start = cycle;
+    fork
+      readout_write(beam, 1, resp, done, accepted, accept_edge);
+      begin
+        repeat (write_latency + lead - 1)
+          cycles(1);
+        bist_en = 0;
+        fall_edge = cycle + 1;
+      end
+    join
+    taken = fall_edge <= accept_edge - 1;
+    what = $sformatf("READOUT write accepted at edge %0d, bist_en first sampled low at edge %0d", accept_edge, fall_edge);
+    expect_response(what, done, resp, taken);
+    if (taken) begin
+      expect_readout_state(what, 1, beam);
+      sink.expect_readout();
+      collect_readout(beam, accept_edge - 1);
+      last_beam = beam;
+    end
+    else begin
+      expect_readout_state(what, 0, last_beam);
+      wait_clear_done(what);
+      expect_no_stream(what, 400);
+    end
+  end
+endtask
+
+// rst_n falls offset half periods of clk after a READOUT write is presented,
+// or the write is presented delay aclk cycles after the fall. Every accepted
+// request is taken, and the compute reset then clears it. A write that gets
+// no ready until the release is a first access.
+task automatic response_rst_n(input int offset, input int delay);
+  bit [1:0] resp;
+  bit done;
+  bit accepted;
+  longint accept_edge;
+  longint fall;
+  longint release_edge;
+  int beam;
+  bit after_release;
+  bit taken;
+  string what;
+  beam = 1 + (offset + delay) % 3;
+  sink.expect_readout();
+  aclk_point();
+  fork
+    begin
+      repeat (delay)
+        aclk_point();
+      readout_write(beam, 1, resp, done, accepted, accept_edge);
+    end
+    begin
+      #(offset * 2 * quarter + quarter / 2);
+      fall = cycle;
+      rst_n = 0;
+      board.listening = 0;
+      board.reset_compute();
+      sink.abandon();
+      repeat (16)
+        @(posedge clk);
+      #(quarter);
+      rst_n = 1;
+      release_edge = cycle + 1;
+    end
+  join
+  what = $sformatf("READOUT write accepted at edge %0d, rst_n fell after edge %0d", accept_edge, fall);
+  if (!accepted) begin
+    fail($sformatf("READOUT write presented around the fall of rst_n after edge %0d was not accepted", fall));
+    return;
+  end
+  after_release = accept_edge > release_edge;
+  taken = 1;
+  expect_response(what, done, resp, taken);
+  if (after_release) begin
+    expect_readout_state(what, 1, beam);
+    sink.expect_readout();
+    collect_readout(beam, accept_edge - 1);
+    last_beam = beam;
+  end
+  else begin
+    wait_clear_done(what);
+    expect_readout_state(what, 0, 0);
+    last_beam = 0;
+    expect_no_stream(what, 400);
+  end
+  board.listening = 1;
+endtask
+
+// aresetn, alone or with rst_n, falls offset half periods of clk after a
+// READOUT write is presented. Its response is dropped, and an accepted
+// request is still taken. With rst_n the compute reset stops it.
+task automatic response_register_reset(input int offset, input bit with_compute);
+  bit [1:0] resp;
+  bit done;
+  bit accepted;
+  longint accept_edge;
+  longint fall;
+  int beam;
+  string what;
+  beam = (last_beam + 1) % 4;
+  sink.expect_readout();
+  aclk_point();
+  fork
+    readout_write(beam, 1, resp, done, accepted, accept_edge);
+    begin
+      #(offset * 2 * quarter + quarter / 2);
+      fall = cycle;
+      aresetn = 0;
+      if (with_compute) begin
+        rst_n = 0;
+        board.listening = 0;
+        board.reset_compute();
+        sink.abandon();
+      end
+      repeat (16)
+        @(posedge clk);
+      #(quarter);
+      aresetn = 1;
+      rst_n = 1;
+    end
+  join
+  what = $sformatf("READOUT write accepted at edge %0d, aresetn fell after edge %0d", accept_edge, fall);
+  if (with_compute)
+    what = $sformatf("READOUT write accepted at edge %0d, aresetn and rst_n fell after edge %0d", accept_edge, fall);
+  if (done)
+    expect_response(what, done, resp, 1);
+  if (with_compute) begin
+    if (done && accept_edge + 1 > fall)
+      fail($sformatf("%s: the response was given after the fall", what));
+    wait_clear_done(what);
+    expect_readout_state(what, 0, 0);
+    last_beam = 0;
+    expect_no_stream(what, 400);
+    board.listening = 1;
+  end
+  else if (accepted) begin
+    collect_readout(beam, accept_edge - 1);
+    expect_readout_state(what, 0, beam);
+    last_beam = beam;
+  end
+  else begin
+    sink.abandon();
+    expect_readout_state(what, 0, last_beam);
+    expect_no_stream(what, 400);
+  end
+  expect_reg(ADDR_CTRL, 32'h1, '1, {what, ": CTRL"});
+endtask
+
+// A READOUT write presented at the release of rst_n, aresetn or both
+task automatic response_first_access(input bit compute, input bit register);
+  bit [1:0] resp;
+  bit done;
+  bit accepted;
+  longint accept_edge;
+  int beam;
+  string what;
+  beam = (last_beam + 1) % 4;
+  what = "first READOUT write after rst_n";
+  if (register)
+    what = compute ? "first READOUT write after both resets" : "first READOUT write after aresetn";
+  aclk_point();
+  if (compute) begin
+    rst_n = 0;
+    board.listening = 0;
+    board.reset_compute();
+    sink.abandon();
+  end
+  if (register)
+    aresetn = 0;
+  repeat (8)
+    @(posedge aclk);
+  #(quarter);
+  rst_n = 1;
+  aresetn = 1;
+  sink.expect_readout();
+  readout_write(beam, 1, resp, done, accepted, accept_edge);
+  expect_response(what, done, resp, 1);
+  if (register && !compute && accept_edge - aresetn_rose != 2 * 9)
+    fail($sformatf("%s: accepted at aclk edge %0d after the release", what, (accept_edge - aresetn_rose) / 2));
+  if (compute)
+    expect_reg(ADDR_STATUS, 32'h1 << STATUS_CLEAR_BUSY | 32'h1 << STATUS_RO_PENDING,
+               32'h1 << STATUS_CLEAR_BUSY | 32'h1 << STATUS_RO_PENDING, {what, ": STATUS"});
+  expect_readout_state(what, 1, beam);
+  collect_readout(beam, accept_edge - 1);
+  last_beam = beam;
+  board.listening = 1;
+  expect_no_stream(what, 400);
+endtask

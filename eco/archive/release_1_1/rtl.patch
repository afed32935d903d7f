diff --git a/rtl/spa.sv b/rtl/spa.sv
index a56447d..a3cffdd 100644
--- a/rtl/spa.sv
+++ b/rtl/spa.sv
@@ -94,7 +94,7 @@ module spa
 
   spa_sync u_register_up_sync (
     .clk   (clk),
-    .rst_n (compute_early_n),
+    .rst_n (compute_late_n),
     .d     (register_up),
     .q     (aclk_up_sync)
   );
@@ -479,6 +479,8 @@ module spa
   logic       readout_request;
   logic [1:0] readout_request_beam;
   logic       readout_busy;
+  logic       command_acting;
+  logic       readout_free;
 
   spa_readout u_readout (
     .clk             (gated_clk),
@@ -504,6 +506,15 @@ module spa
     .busy            (readout_busy)
   );
 
+  // READOUT REQUEST
+  // A request sent at an edge of aclk is taken at the next edge of clk, and
+  // nothing but a request can make a readout pending, so the state before
+  // the edge decides. bist_en_q becomes the readout's flush at that edge.
+  // Every term changes only on an edge of clk, which is why bist_en_q and
+  // aclk_up_sync are reset late: an early reset would clear them between
+  // edges while the register domain samples the result.
+  assign readout_free = command_acting && !readout_pending && !readout_active && !bist_en_q;
+
   // REGISTER FILE
   logic        ctrl_enable;
   logic        readout_toggle;
@@ -537,6 +548,7 @@ module spa
     .bf_overflow          (bf_overflow),
     .acc_saturated        (acc_saturated),
     .enable               (enable),
+    .acting               (command_acting),
     .readout_request      (readout_request),
     .readout_request_beam (readout_request_beam),
     .command_waiting      (command_waiting),
@@ -559,6 +571,7 @@ module spa
     .early_n           (register_early_n),
     .late_n            (register_late_n),
     .compute_up_sync   (compute_up_sync),
+    .readout_free      (readout_free),
     .axi_awvalid       (axi_awvalid),
     .axi_awready       (axi_awready),
     .axi_awaddr        (axi_awaddr),
@@ -599,8 +612,8 @@ module spa
   // The gate then opens one edge after bist_en is first sampled high, and
   // the BIST unit takes the registered copy on the edge after that, whether
   // or not the gate was already open, so a pulse of one cycle is seen too.
-  always_ff @(posedge clk or negedge compute_early_n) begin
-    if (!compute_early_n) begin
+  always_ff @(posedge clk or negedge compute_late_n) begin
+    if (!compute_late_n) begin
       bist_en_q <= 1'b0;
     end else begin
       bist_en_q <= bist_en;
diff --git a/rtl/spa_readout.sv b/rtl/spa_readout.sv
index 0f1641d..336d8ba 100644
--- a/rtl/spa_readout.sv
+++ b/rtl/spa_readout.sv
@@ -244,6 +244,9 @@ module spa_readout (
     end
   end
 
+  a_request_taken: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
+    request |-> !pending && !active && !flush)
+    else $error("a readout request that the register domain answered OKAY was not taken");
   a_credit_bound: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) credit_count <= 3'(CREDITS));
   a_fifo_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) fifo_push |-> fifo_count < 3'(FIFO_DEPTH));
   a_stream_hold: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || stream_rst_n !== 1'b1)
diff --git a/rtl/spa_regs.sv b/rtl/spa_regs.sv
index e65efdc..35a2b80 100644
--- a/rtl/spa_regs.sv
+++ b/rtl/spa_regs.sv
@@ -4,6 +4,7 @@ module spa_regs (
   input  logic        early_n,
   input  logic        late_n,
   input  logic        compute_up_sync,
+  input  logic        readout_free,
 
   input  logic        axi_awvalid,
   output logic        axi_awready,
@@ -38,7 +39,7 @@ module spa_regs (
 );
 
   // REGISTER MAP
-  localparam logic [31:0] ID_VALUE = 32'h5350_4101;
+  localparam logic [31:0] ID_VALUE = 32'h5350_4102;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
@@ -64,6 +65,7 @@ module spa_regs (
   logic        write_ready;
   logic        read_ready;
   logic        write_accept;
+  logic        write_refused;
   logic        read_accept;
   logic [31:0] read_value;
 
@@ -91,6 +93,11 @@ module spa_regs (
   // write is accepted in the cycle after address and data arrive together.
   assign write_accept = write_ready && axi_awvalid && axi_wvalid;
 
+  // A READOUT write is taken only if the compute domain can take it at the
+  // next edge of clk, and answers SLVERR otherwise. readout_free is that
+  // domain's view of the edge, so the response and the outcome agree.
+  assign write_refused = !write_mapped || (write_index == READOUT && !readout_free);
+
   always_ff @(posedge aclk or negedge early_n) begin
     if (!early_n) begin
       write_ready <= 1'b0;
@@ -106,7 +113,7 @@ module spa_regs (
 
       if (write_accept) begin
         axi_bvalid <= 1'b1;
-        axi_bresp <= write_mapped ? OKAY : SLVERR;
+        axi_bresp <= write_refused ? SLVERR : OKAY;
       end else if (axi_bready) begin
         axi_bvalid <= 1'b0;
       end
@@ -129,7 +136,7 @@ module spa_regs (
           ctrl_enable <= axi_wdata[0];
         end
         READOUT: begin
-          readout_toggle <= !readout_toggle;
+          readout_toggle <= readout_toggle ^ readout_free;
           readout_beam <= axi_wdata[1:0];
         end
         CLEAR: begin
diff --git a/rtl/spa_status.sv b/rtl/spa_status.sv
index c047189..95b0877 100644
--- a/rtl/spa_status.sv
+++ b/rtl/spa_status.sv
@@ -19,6 +19,7 @@ module spa_status (
   input  logic        acc_saturated,
 
   output logic        enable,
+  output logic        acting,
   output logic        readout_request,
   output logic [1:0]  readout_request_beam,
   output logic        command_waiting,
@@ -36,7 +37,6 @@ module spa_status (
   logic        readout_copy;
   logic        clear_copy;
   logic        first_cycle;
-  logic        acting;
   logic        readout_differs;
   logic        clear_differs;
   logic        enable_differs;

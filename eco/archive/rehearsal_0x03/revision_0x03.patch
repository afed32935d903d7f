Sets revision 0x03 of spa4 in the low byte of ID and in the ID value that the testbench expects.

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
 
diff -ru a/tb/spa_tb_pkg.sv b/tb/spa_tb_pkg.sv
--- a/tb/spa_tb_pkg.sv
+++ b/tb/spa_tb_pkg.sv
@@ -40,7 +40,7 @@
 
   // ID bits 11:8 hold log2 of the lane count
   function automatic bit [31:0] id_value();
-    return lanes == 4 ? 32'h5350_4202 : 32'h5350_4102;
+    return lanes == 4 ? 32'h5350_4203 : 32'h5350_4103;
   endfunction
 
   function automatic int pair_budget();

diff -ruN a/rtl/ucm_bank.sv b/rtl/ucm_bank.sv
--- a/rtl/ucm_bank.sv
+++ b/rtl/ucm_bank.sv
@@ -1,5 +1,6 @@
 // One table bank: a 256x128 SRAM with its request register, signature
 // compare, response register and the engine's row and read-back registers.
+// The SRAM is clocked only in the cycles that it is enabled.
 // A request is registered at the ports, reaches the SRAM in the next cycle,
 // and its compare result is registered in the cycle after that. An engine
 // read also keeps the row, which the next write of that row merges its entry
@@ -83,10 +84,26 @@
     end
   end
 
-  // The memory is disabled in scan shift so that shifting leaves the tables intact
+  // The memory is disabled in scan shift so that shifting leaves the tables
+  // intact. Its macro draws power on every clock edge, enabled or not, so
+  // its clock runs through a gate that the same term enables. The term comes
+  // from a register, so the gate has nearly the whole cycle to latch it. The
+  // gate's test enable is tied low, since the macro is idle in shift.
+  logic sram_enable;
+  logic sram_clk;
+
+  assign sram_enable = request_valid & ~scan_en;
+
+  ucm_clock_gate u_sram_gate (
+    .clk       (clk),
+    .enable    (sram_enable),
+    .scan_en   (1'b0),
+    .gated_clk (sram_clk)
+  );
+
   ucm_sram u_sram (
-    .clk          (clk),
-    .enable       (request_valid & ~scan_en),
+    .clk          (sram_clk),
+    .enable       (sram_enable),
     .write_enable (request_op[1]),
     .address      (request_row),
     .write_data   ({write_slot1, write_slot0}),

diff -ruN a/rtl/ucm_axil_regs.sv b/rtl/ucm_axil_regs.sv
--- a/rtl/ucm_axil_regs.sv
+++ b/rtl/ucm_axil_regs.sv
@@ -103,6 +103,7 @@
 
   // Write decode
   logic write_ready;
+  logic write_taken;
   logic write_error;
   logic command_taken;
 
@@ -122,7 +123,12 @@
     endcase
   end
 
-  assign command_taken = write_ready && !write_error && s_axil_awaddr == ADDR_COMMAND;
+  // A write is taken at the edge where both valids meet the readies. The
+  // master drops its valids when axil_rst_n falls, and the command
+  // registers and the request toggle are outside that reset, so a command
+  // is also held off by the reset itself.
+  assign write_taken   = write_ready && s_axil_awvalid && s_axil_wvalid;
+  assign command_taken = write_taken && !axil_reset && !write_error && s_axil_awaddr == ADDR_COMMAND;
 
   assign s_axil_awready = write_ready;
   assign s_axil_wready  = write_ready;
@@ -142,7 +148,11 @@
         s_axil_bvalid <= 1'b0;
       end
       if (write_ready) begin
-        write_ready   <= 1'b0;
+        write_ready <= 1'b0;
+      end else if (s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid) begin
+        write_ready <= 1'b1;
+      end
+      if (write_taken) begin
         s_axil_bvalid <= 1'b1;
         s_axil_bresp  <= write_error ? SLVERR : OKAY;
         if (!write_error) begin
@@ -156,8 +166,6 @@
             end
           endcase
         end
-      end else if (s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid) begin
-        write_ready <= 1'b1;
       end
     end
   end
diff -ruN a/tb/tevel_ucm_tb.sv b/tb/tevel_ucm_tb.sv
--- a/tb/tevel_ucm_tb.sv
+++ b/tb/tevel_ucm_tb.sv
@@ -1160,6 +1160,9 @@
     int write_gate = info_mem[21];
     logic [31:0] written = info_mem[22];
     logic [31:0] status;
+    logic [31:0] word;
+    logic [127:0] row;
+    int watch_start;
     bit aw_done;
     bit w_done;
 
@@ -1343,6 +1346,72 @@
     expect_write(ADDR_DEFAULT, 32'h0000_f0f0, 4'hf, OKAY);
     staggered_reset(1'b0);
     after_staggered_reset(probe_both);
+
+    // Register reset that cuts off an insert after awready and wready rose.
+    // The master drops its valids with the reset, so the write is never
+    // taken, and no command may start from the key registers written before.
+    both_reset(6);
+    wait_status(1'b1, 2000, status);
+    axil_write_ok(ADDR_KEY_LO, 32'h2345_6789);
+    axil_write_ok(ADDR_KEY_HI, 32'h0000_0001);
+    axil_write_ok(ADDR_BUCKET, 32'h0000_0345);
+    axil_write_ok(ADDR_DATA, 32'h0000_0777);
+    // bready falls only after the edge that takes the DATA write's response
+    axil_acquire();
+    axil_drive();
+    s_axil_bready = 1'b0;
+    s_axil_awaddr = ADDR_COMMAND;
+    s_axil_wdata = 32'h0;
+    s_axil_wstrb = 4'hf;
+    s_axil_awvalid = 1'b1;
+    s_axil_wvalid = 1'b1;
+    @(posedge axil_clk);
+    #(period_ns * 1.3);
+    if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1) begin
+      fail($sformatf("awready %b and wready %b when axil_rst_n falls, expected both high so that the reset cuts a handshake off",
+                     s_axil_awready, s_axil_wready));
+    end
+    axil_rst_n = 1'b0;
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    for (int k = 0; k < 7; k++) begin
+      clk_drive();
+      settle();
+      if (s_axil_bvalid !== 1'b0) begin
+        fail("write response to a COMMAND write that axil_rst_n cut off");
+        break;
+      end
+    end
+    @(posedge axil_clk);
+    #(period_ns * 0.3);
+    axil_rst_n = 1'b1;
+    s_axil_bready = 1'b1;
+    axil_lock = 1'b0;
+
+    // Idle and no result
+    watch_start = cycle;
+    while (cycle - watch_start < 80) begin
+      axil_read_ok(ADDR_STATUS, status);
+      if (status[4:0] !== 5'b00010) begin
+        fail($sformatf("STATUS %08x %0d cycles after a register reset cut off a COMMAND write, expected ready and idle",
+                       status, cycle - watch_start));
+        break;
+      end
+    end
+    // A command started by mistake is let end, so that its result shows
+    wait_status(1'b1, 2000, status);
+    expect_read(ADDR_RESULT, 32'h0, OKAY);
+
+    // Bucket 345 is still empty
+    axil_write_ok(ADDR_BUCKET, 32'h0000_0345);
+    axil_write_ok(ADDR_COMMAND, 32'h0000_0002);
+    wait_status(1'b1, 2000, status);
+    expect_read(ADDR_RESULT, 32'h7, OKAY);
+    for (int k = 0; k < 4; k++) begin
+      axil_read_ok(ADDR_ROW0 + 12'(4 * k), word);
+      row[32*k +: 32] = word;
+    end
+    if (row !== 128'h0) fail($sformatf("domain bank 3 row 45 holds %032x after a cut-off insert, expected empty", row));
   endtask
 
   task automatic staggered_reset(bit core_first);

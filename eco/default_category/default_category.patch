diff -ruN a/rtl/tevel_ucm.sv b/rtl/tevel_ucm.sv
--- a/rtl/tevel_ucm.sv
+++ b/rtl/tevel_ucm.sv
@@ -77,6 +77,7 @@
   logic             flight_path;
   logic [63:0]      flight_entry;
   logic [11:0]      flight_bucket;
+  logic [15:0]      default_category;
 
   ucm_control u_control (
     .clk              (clk),
@@ -123,7 +124,8 @@
     .flight_valid     (flight_valid),
     .flight_path      (flight_path),
     .flight_entry     (flight_entry),
-    .flight_bucket    (flight_bucket)
+    .flight_bucket    (flight_bucket),
+    .default_category (default_category)
   );
 
   // Request capture
@@ -436,6 +438,7 @@
     .fin_depth    (fin_depth),
     .fin_stash    (fin_stash),
     .fin_flags    (fin_flags),
+    .default_category (default_category),
     .res_tvalid   (res_tvalid),
     .res_tready   (res_tready),
     .res_tdata    (res_tdata)
diff -ruN a/rtl/ucm_axil_regs.sv b/rtl/ucm_axil_regs.sv
--- a/rtl/ucm_axil_regs.sv
+++ b/rtl/ucm_axil_regs.sv
@@ -50,7 +50,10 @@
   output logic [43:0]  cmd_sig,
   output logic [11:0]  cmd_bucket,
   output logic [15:0]  cmd_category,
-  output logic [3:0]   cmd_flags
+  output logic [3:0]   cmd_flags,
+
+  // Category of results that hit neither table, read on clk
+  output logic [15:0]  default_category
 );
 
   localparam logic [11:0] ADDR_ID      = 12'h000;
@@ -61,6 +64,7 @@
   localparam logic [11:0] ADDR_BUCKET  = 12'h018;
   localparam logic [11:0] ADDR_DATA    = 12'h01c;
   localparam logic [11:0] ADDR_RESULT  = 12'h020;
+  localparam logic [11:0] ADDR_DEFAULT = 12'h024;
   localparam logic [11:0] ADDR_ROW0    = 12'h030;
   localparam logic [11:0] ADDR_ROW1    = 12'h034;
   localparam logic [11:0] ADDR_ROW2    = 12'h038;
@@ -105,7 +109,7 @@
   always_comb begin
     write_error = s_axil_wstrb != 4'hf;
     case (s_axil_awaddr)
-      ADDR_KEY_LO, ADDR_KEY_HI, ADDR_BUCKET, ADDR_DATA: begin
+      ADDR_KEY_LO, ADDR_KEY_HI, ADDR_BUCKET, ADDR_DATA, ADDR_DEFAULT: begin
       end
       ADDR_COMMAND: begin
         if (busy || !ready || s_axil_wdata[1:0] == 2'd3) begin
@@ -132,6 +136,7 @@
       key_hi        <= '0;
       bucket        <= '0;
       data          <= '0;
+      default_category <= '0;
     end else begin
       if (s_axil_bvalid && s_axil_bready) begin
         s_axil_bvalid <= 1'b0;
@@ -146,6 +151,7 @@
             ADDR_KEY_HI: key_hi <= s_axil_wdata[11:0];
             ADDR_BUCKET: bucket <= s_axil_wdata[11:0];
             ADDR_DATA:   data   <= s_axil_wdata[19:0];
+            ADDR_DEFAULT: default_category <= s_axil_wdata[15:0];
             default: begin
             end
           endcase
@@ -222,6 +228,7 @@
       ADDR_BUCKET:  read_value = {20'd0, bucket};
       ADDR_DATA:    read_value = {12'd0, data};
       ADDR_RESULT:  read_value = {23'd0, result};
+      ADDR_DEFAULT: read_value = {16'd0, default_category};
       ADDR_ROW0:    read_value = row[31:0];
       ADDR_ROW1:    read_value = row[63:32];
       ADDR_ROW2:    read_value = row[95:64];
diff -ruN a/rtl/ucm_control.sv b/rtl/ucm_control.sv
--- a/rtl/ucm_control.sv
+++ b/rtl/ucm_control.sv
@@ -54,7 +54,9 @@
   output logic             flight_valid,
   output logic             flight_path,
   output logic [63:0]      flight_entry,
-  output logic [11:0]      flight_bucket
+  output logic [11:0]      flight_bucket,
+  // Default category for the result stage
+  output logic [15:0]      default_category
 );
 
   // Reset synchronizers
@@ -142,7 +144,8 @@
     .cmd_sig        (cmd_sig),
     .cmd_bucket     (cmd_bucket),
     .cmd_category   (cmd_category),
-    .cmd_flags      (cmd_flags)
+    .cmd_flags      (cmd_flags),
+    .default_category (default_category)
   );
 
   ucm_insert_engine u_engine (
diff -ruN a/rtl/ucm_result.sv b/rtl/ucm_result.sv
--- a/rtl/ucm_result.sv
+++ b/rtl/ucm_result.sv
@@ -26,6 +26,9 @@
   input  logic        fin_stash,
   input  logic [3:0]  fin_flags,
 
+  // From the register file on axil_clk
+  input  logic [15:0] default_category,
+
   output logic        res_tvalid,
   input  logic        res_tready,
   output logic [63:0] res_tdata
@@ -58,7 +61,6 @@
   logic                            buffer_write;
   logic                            output_load;
   logic                            buffer_read;
-  logic [WIDTH-1:0]                output_word;
 
   assign buffer_empty = (write_index == read_index) & (write_lap == read_lap);
   assign buffer_full  = (write_index == read_index) & (write_lap != read_lap);
@@ -94,7 +96,24 @@
   end
 
   // Output register
-  assign output_word = buffer_empty ? word : buffer[read_index];
+  // A good result of kind none takes the default category as it moves into
+  // the output register. It is chosen in each arm of the output select, so
+  // that buffer_empty, the late select, stays one mux from the register.
+  // DEFAULT comes straight from the register file on axil_clk, which is
+  // timed with clk, so no copy is kept on this side.
+  logic [WIDTH-1:0] held_word;
+  logic             word_none;
+  logic             held_none;
+  logic [WIDTH-1:0] word_result;
+  logic [WIDTH-1:0] held_result;
+  logic [WIDTH-1:0] output_result;
+
+  assign held_word     = buffer[read_index];
+  assign word_none     = fin_kind == 2'd0 && good;
+  assign held_none     = held_word[33:32] == 2'd0 && held_word[47:44] == 4'd0;
+  assign word_result   = {word[WIDTH-1:32], word_none ? default_category : word[31:16], word[15:0]};
+  assign held_result   = {held_word[WIDTH-1:32], held_none ? default_category : held_word[31:16], held_word[15:0]};
+  assign output_result = buffer_empty ? word_result : held_result;
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
@@ -103,7 +122,7 @@
       res_tvalid <= ~buffer_empty | (fin_valid & bypass);
     end
     if (output_load) begin
-      res_tdata[WIDTH-1:0] <= output_word;
+      res_tdata[WIDTH-1:0] <= output_result;
     end
   end
 

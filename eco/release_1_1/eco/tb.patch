--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -14,12 +14,14 @@
   localparam logic [11:0] REG_CTRL = 12'h004;
   localparam logic [11:0] REG_STATUS = 12'h008;
   localparam logic [31:0] NO_CONFIG = 32'h20;
+  localparam logic [31:0] BYPASS_ACTIVE = 32'h40;
   localparam logic [11:0] REG_FRAME_COUNT = 12'h00C;
   localparam logic [11:0] REG_WIDTH = 12'h010;
   localparam logic [11:0] REG_HEIGHT = 12'h014;
   localparam logic [11:0] REG_MARGIN = 12'h018;
   localparam logic [11:0] REG_EDGE_THRESHOLD = 12'h01C;
   localparam logic [11:0] REG_CONTRAST_THRESHOLD = 12'h020;
+  localparam logic [11:0] REG_MODE = 12'h024;
   localparam logic [11:0] REG_RATIO = 12'h100;
 
   logic clk;
@@ -184,7 +186,7 @@
     repeat (count) @(posedge clk);
   endtask
 
-  task automatic commit();
+  task automatic commit(input logic bypass);
     logic [31:0] data;
     int tries;
     tries = 0;
@@ -199,6 +201,7 @@
     apb_write(REG_MARGIN, 12);
     apb_write(REG_EDGE_THRESHOLD, 16);
     apb_write(REG_CONTRAST_THRESHOLD, 8);
+    apb_write(REG_MODE, {31'h0, bypass});
     for (int n = 0; n < 32; n++)
       apb_write(REG_RATIO + 12'(4 * n), {4'h0, 12'(1400 - 20 * n), 4'h0, 12'(1410 - 20 * n)});
     apb_write(REG_CTRL, 32'h1);
@@ -265,11 +268,12 @@
     clk_cycles(100);
     apb_expect(REG_ID, 32'h5348_5002);
     apb_expect(REG_STATUS, NO_CONFIG);
-    commit();
+    apb_expect(REG_MODE, 32'h0);
+    commit(1'b1);
     send_frame(FRAME_BEATS);
     send_frame(FRAME_BEATS);
     clk_cycles(300);
-    apb_expect(REG_STATUS, 32'h0);
+    apb_expect(REG_STATUS, BYPASS_ACTIVE);
     apb_expect(REG_FRAME_COUNT, 32'h2);
 
     // rst_n in mid-frame, then a frame after a new commit
@@ -285,7 +289,13 @@
       end
     join
     clk_cycles(50);
-    commit();
+    apb_expect(REG_STATUS, NO_CONFIG);
+    apb_expect(REG_MODE, 32'h1);
+    commit(1'b0);
+    send_frame(FRAME_BEATS);
+    clk_cycles(300);
+    apb_expect(REG_STATUS, 32'h0);
+    commit(1'b1);
     send_frame(FRAME_BEATS);
     clk_cycles(300);
 
@@ -295,11 +305,12 @@
     repeat (3) @(posedge pclk);
     #1;
     presetn = 1'b1;
-    // decoded at the edge that ends the reset, so NO_CONFIG has not crossed yet
+    // decoded at the edge that ends the reset, so NO_CONFIG and BYPASS_ACTIVE have not crossed yet
     apb_expect(REG_STATUS, NO_CONFIG);
+    apb_expect(REG_MODE, 32'h0);
     send_frame(FRAME_BEATS);
     clk_cycles(300);
-    apb_expect(REG_STATUS, 32'h0);
+    apb_expect(REG_STATUS, BYPASS_ACTIVE);
 
     if (output_beats == 0)
       fail("no output beat was seen");

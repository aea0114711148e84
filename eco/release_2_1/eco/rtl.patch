--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -42,6 +42,7 @@
   localparam logic [11:0] ADDR_EDGE_THRESHOLD = 12'h01C;
   localparam logic [11:0] ADDR_CONTRAST_THRESHOLD = 12'h020;
   localparam logic [11:0] ADDR_MODE = 12'h024;
+  localparam logic [11:0] ADDR_REVISION = 12'h028;
 
   logic [11:0] address;
   logic [4:0] ratio_index;
@@ -55,6 +56,7 @@
   logic select_edge_threshold;
   logic select_contrast_threshold;
   logic select_mode;
+  logic select_revision;
   logic select_ratio;
   logic select_staged;
   logic setup;
@@ -90,6 +92,7 @@
   assign select_edge_threshold = address == ADDR_EDGE_THRESHOLD;
   assign select_contrast_threshold = address == ADDR_CONTRAST_THRESHOLD;
   assign select_mode = address == ADDR_MODE;
+  assign select_revision = address == ADDR_REVISION;
   assign select_ratio = address[11:7] == 5'b00010;
 
   assign select_staged = select_width
@@ -101,8 +104,8 @@
                        | select_ratio;
 
   // transfer check
-  assign refused_access = !(select_id | select_ctrl | select_status | select_frame_count | select_staged)
-                        | (pwrite & (select_id | select_frame_count))
+  assign refused_access = !(select_id | select_ctrl | select_status | select_frame_count | select_revision | select_staged)
+                        | (pwrite & (select_id | select_frame_count | select_revision))
                         | (pwrite & pending & (select_staged | (select_ctrl & pwdata[0])));
 
   // read data
@@ -119,6 +122,7 @@
       ADDR_EDGE_THRESHOLD: read_value[11:0] = staged_edge_threshold;
       ADDR_CONTRAST_THRESHOLD: read_value[12:0] = staged_contrast_threshold;
       ADDR_MODE: read_value[0] = staged_bypass;
+      ADDR_REVISION: read_value = 32'h0000_0001;
       default: begin
         if (select_ratio) begin
           read_value[11:0] = staged_ratio[ratio_index*24 +: 12];
--- a/rtl/stream_out.sv
+++ b/rtl/stream_out.sv
@@ -94,8 +94,8 @@
   assign next_beat = empty_q ? {in_eol, in_sof, in_data} : fifo_q[read_pointer_q];
 
   assign m_axis_tdata = beat_q[19:0];
-  assign m_axis_tuser = beat_q[20];
-  assign m_axis_tlast = beat_q[21];
+  assign m_axis_tuser = beat_q[20] && valid_q;
+  assign m_axis_tlast = beat_q[21] && valid_q;
   assign m_axis_tvalid = valid_q;
   assign credit_return = credit_return_q;
 

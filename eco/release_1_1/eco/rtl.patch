--- a/rtl/cfg_bridge.sv
+++ b/rtl/cfg_bridge.sv
@@ -6,6 +6,8 @@
   output logic commit_pending,
   input  logic commit_take,
   input  logic commit_done,
+  input  logic staged_bypass,
+  output logic bypass_synced,
   input  logic [4:0] event_pulse,
   output logic [4:0] event_req,
   input  logic [4:0] event_ack
@@ -45,6 +47,14 @@
     end
   end
 
+  // MODE.BYPASS, which presetn alone can clear while a commit is pending
+  sync_bit u_bypass_sync (
+    .clk(clk),
+    .rst_n(rst_n),
+    .d(staged_bypass),
+    .q(bypass_synced)
+  );
+
   // event handshakes
   // the acknowledge synchronizers reset to 1, so that after rst_n no request
   // rises before an acknowledge left high by a cut handshake has fallen
--- a/rtl/espalier_shp.sv
+++ b/rtl/espalier_shp.sv
@@ -50,6 +50,9 @@
   logic [4:0]             event_req;
   logic [4:0]             event_ack;
   logic                   no_config;
+  logic                   staged_bypass;
+  logic                   bypass_synced;
+  logic                   bypass_active;
   logic [10:0]            staged_width;
   logic [10:0]            staged_height;
   logic [9:0]             staged_margin;
@@ -141,11 +144,13 @@
     .event_req                 (event_req),
     .event_ack                 (event_ack),
     .no_config                 (no_config),
+    .bypass_active             (bypass_active),
     .staged_width              (staged_width),
     .staged_height             (staged_height),
     .staged_margin             (staged_margin),
     .staged_edge_threshold     (staged_edge_threshold),
     .staged_contrast_threshold (staged_contrast_threshold),
+    .staged_bypass             (staged_bypass),
     .staged_ratio              (staged_ratio)
   );
 
@@ -157,6 +162,8 @@
     .commit_pending (commit_pending),
     .commit_take    (commit_take),
     .commit_done    (commit_done),
+    .staged_bypass  (staged_bypass),
+    .bypass_synced  (bypass_synced),
     .event_pulse    (event_pulse),
     .event_req      (event_req),
     .event_ack      (event_ack)
@@ -323,6 +330,8 @@
     .in_max_odd                (in_max_odd),
     .staged_edge_threshold     (staged_edge_threshold),
     .staged_contrast_threshold (staged_contrast_threshold),
+    .bypass_synced             (bypass_synced),
+    .bypass_active             (bypass_active),
     .out_valid                 (tracer_valid),
     .out_sof                   (tracer_sof),
     .out_eol                   (tracer_eol),
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -19,12 +19,14 @@
   input  logic commit_busy,
   input  logic [4:0] event_req,
   input  logic no_config,
+  input  logic bypass_active,
   output logic [4:0] event_ack,
   output logic [10:0] staged_width,
   output logic [10:0] staged_height,
   output logic [9:0] staged_margin,
   output logic [11:0] staged_edge_threshold,
   output logic [12:0] staged_contrast_threshold,
+  output logic staged_bypass,
   output logic [64*12-1:0] staged_ratio
 );
 
@@ -39,6 +41,7 @@
   localparam logic [11:0] ADDR_MARGIN = 12'h018;
   localparam logic [11:0] ADDR_EDGE_THRESHOLD = 12'h01C;
   localparam logic [11:0] ADDR_CONTRAST_THRESHOLD = 12'h020;
+  localparam logic [11:0] ADDR_MODE = 12'h024;
 
   logic [11:0] address;
   logic [4:0] ratio_index;
@@ -51,6 +54,7 @@
   logic select_margin;
   logic select_edge_threshold;
   logic select_contrast_threshold;
+  logic select_mode;
   logic select_ratio;
   logic select_staged;
   logic setup;
@@ -66,6 +70,7 @@
 
   logic [4:0] event_synced;
   logic no_config_synced;
+  logic bypass_active_synced;
   logic [4:0] status;
   logic [4:0] status_clear;
   logic [15:0] frame_count;
@@ -83,6 +88,7 @@
   assign select_margin = address == ADDR_MARGIN;
   assign select_edge_threshold = address == ADDR_EDGE_THRESHOLD;
   assign select_contrast_threshold = address == ADDR_CONTRAST_THRESHOLD;
+  assign select_mode = address == ADDR_MODE;
   assign select_ratio = address[11:7] == 5'b00010;
 
   assign select_staged = select_width
@@ -90,6 +96,7 @@
                        | select_margin
                        | select_edge_threshold
                        | select_contrast_threshold
+                       | select_mode
                        | select_ratio;
 
   // transfer check
@@ -103,13 +110,14 @@
     case (address)
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CTRL: read_value[0] = pending;
-      ADDR_STATUS: read_value[5:0] = {no_config_synced, status};
+      ADDR_STATUS: read_value[6:0] = {bypass_active_synced, no_config_synced, status};
       ADDR_FRAME_COUNT: read_value[15:0] = frame_count;
       ADDR_WIDTH: read_value[10:0] = staged_width;
       ADDR_HEIGHT: read_value[10:0] = staged_height;
       ADDR_MARGIN: read_value[9:0] = staged_margin;
       ADDR_EDGE_THRESHOLD: read_value[11:0] = staged_edge_threshold;
       ADDR_CONTRAST_THRESHOLD: read_value[12:0] = staged_contrast_threshold;
+      ADDR_MODE: read_value[0] = staged_bypass;
       default: begin
         if (select_ratio) begin
           read_value[11:0] = staged_ratio[ratio_index*24 +: 12];
@@ -206,6 +214,16 @@
     staged_contrast_threshold <= pwdata[12:0];
   end
 
+  // MODE resets with presetn, unlike the other staged registers, because
+  // software written before it existed never writes it
+  always_ff @(posedge pclk or negedge presetn) begin
+    if (!presetn) begin
+      staged_bypass <= 1'b0;
+    end else if (write_accepted && select_mode) begin
+      staged_bypass <= pwdata[0];
+    end
+  end
+
   for (genvar n = 0; n < 32; n++) begin : g_ratio
     logic ratio_clk;
     logic [23:0] ratio_pair;
@@ -276,6 +294,14 @@
     .q(no_config_synced)
   );
 
+  // the mode in use, read as STATUS.BYPASS_ACTIVE
+  sync_bit u_bypass_active_sync (
+    .clk(pclk),
+    .rst_n(presetn),
+    .d(bypass_active),
+    .q(bypass_active_synced)
+  );
+
   assign status_clear = (write_accepted && select_status) ? pwdata[4:0] : '0;
 
   always_ff @(posedge pclk or negedge presetn) begin
--- a/rtl/tracer.sv
+++ b/rtl/tracer.sv
@@ -29,6 +29,8 @@
   input  logic [9:0]            in_max_odd,
   input  logic [11:0]           staged_edge_threshold,
   input  logic [12:0]           staged_contrast_threshold,
+  input  logic                  bypass_synced,
+  output logic                  bypass_active,
   output logic                  out_valid,
   output logic                  out_sof,
   output logic                  out_eol,
@@ -166,15 +168,18 @@
   // active thresholds
   logic [11:0]             edge_threshold_q;
   logic [12:0]             contrast_threshold_q;
+  logic                    bypass_mode_q;
 
   // the contrast threshold is loaded as the marker enters the stage it is compared in
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       edge_threshold_q <= '0;
       contrast_threshold_q <= '0;
+      bypass_mode_q <= 1'b0;
     end else begin
       if (in_valid && in_load) begin
         edge_threshold_q <= staged_edge_threshold;
+        bypass_mode_q <= bypass_synced;
       end
       if (load_q[4]) begin
         contrast_threshold_q <= staged_contrast_threshold;
@@ -237,8 +242,11 @@
 
   // the marker's own pair is compared with the staged edge threshold
   logic [11:0]             edge_threshold;
+  logic                    bypass_mode;
 
   assign edge_threshold = in_load ? staged_edge_threshold : edge_threshold_q;
+  assign bypass_mode = in_load ? bypass_synced : bypass_mode_q;
+  assign bypass_active = bypass_mode_q;
 
   // stage 1
   logic [9:1][1:0]         bypass_q;
@@ -260,7 +268,7 @@
           sample_dr_q[lane][sample] <= sample_dr[lane][sample];
         end
       end
-      bypass_q[1][lane] <= (lane_edge[lane] < {1'b0, edge_threshold});
+      bypass_q[1][lane] <= bypass_mode || (lane_edge[lane] < {1'b0, edge_threshold});
       spacing_q[1][lane] <= lane_sector[lane][1:0];
       min_q[1][lane] <= lane_min[lane];
       max_q[1][lane] <= lane_max[lane];

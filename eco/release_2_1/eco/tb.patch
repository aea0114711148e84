--- a/tb/espalier_shp_tb.sv
+++ b/tb/espalier_shp_tb.sv
@@ -7,6 +7,12 @@
   localparam int POLL_LIMIT = 2000;
   localparam int ERROR_LIMIT = 50;
 
+  // identity registers, ID at RADIUS 2
+  localparam logic [11:0] ADDR_ID = 12'h000;
+  localparam logic [11:0] ADDR_REVISION = 12'h028;
+  localparam logic [31:0] ID_VALUE = 32'h5348_5002;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
+
   localparam logic [7:0] OP_END = 8'h00;
   localparam logic [7:0] OP_SEND = 8'h01;
   localparam logic [7:0] OP_WAIT_SENT = 8'h02;
@@ -109,6 +115,7 @@
   int outcome_count [$];
   int outcome_base [$];
   string test_name;
+  string case_folder;
   int seed;
   real period_ns;
   int input_count;
@@ -148,6 +155,8 @@
   logic [21:0] output_held_word;
   bit flags_idle;
   int flags_edges;
+  bit flags_gated;
+  int empty_cycles;
   int outcome_start;
   int outcome_end;
   logic [63:0] outcome_live;
@@ -160,6 +169,7 @@
   int ready_low;
   int ready_low_max;
   bit scan_known;
+  bit identity_checked;
   logic [7:0] scan_first;
   logic [31:0] random_in;
   logic [31:0] random_out;
@@ -209,6 +219,7 @@
              latency_samples, latency_column_max, latency_last_max);
     $display("checked %0d of %0d output beats, accepted %0d of %0d input beats, %0d cycles",
              out_index, output_count, in_index, input_count, cycle);
+    $display("m_axis_tuser and m_axis_tlast checked low in %0d cycles without a valid beat", empty_cycles);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -413,6 +424,12 @@
                        m_axis_tuser, m_axis_tlast));
       flags_edges = flags_edges + 1;
     end
+    if (flags_gated && m_axis_tvalid !== 1'b1) begin
+      empty_cycles = empty_cycles + 1;
+      if (m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0)
+        fail($sformatf("m_axis_tuser %0d m_axis_tlast %0d while m_axis_tvalid is %0d",
+                       m_axis_tuser, m_axis_tlast, m_axis_tvalid));
+    end
     if (scan_known && scan_out !== scan_first)
       fail($sformatf("scan_out changed to %02x in the functional mode", scan_out));
     if (cycle_limit > 0 && cycle > cycle_limit) begin
@@ -429,6 +446,10 @@
     flags_edges = 0;
   end
 
+  // from the first clk edge after rst_n falls, tuser and tlast are low in every cycle that has no valid beat
+  always @(negedge rst_n)
+    flags_gated = 1'b1;
+
   // apb
   // pready is low in reset and during the two-edge release of the domain's synchronizer
   int presetn_edges = 0;
@@ -515,6 +536,27 @@
     penable = 1'b0;
   endtask
 
+  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    logic error;
+    apb_transfer(1'b0, address, 32'h0, data, error);
+    if (error !== 1'b0 || data !== expected)
+      fail($sformatf("%s: read %03x got %08x pslverr %0d, expected %08x", what, address, data, error, expected));
+  endtask
+
+  // REVISION is read first after presetn, and a write to it is refused and changes nothing
+  task automatic identity_check();
+    logic [31:0] data;
+    logic error;
+    read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION, first access after presetn");
+    read_expect(ADDR_ID, ID_VALUE, "ID");
+    apb_transfer(1'b1, ADDR_REVISION, ~REVISION_VALUE, data, error);
+    if (error !== 1'b1)
+      fail("write to REVISION completed without pslverr");
+    read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after a write to it");
+    read_expect(ADDR_ID, ID_VALUE, "ID after a write to REVISION");
+  endtask
+
   task automatic clk_wait(input int count);
     repeat (count) @(posedge clk);
     #1;
@@ -740,11 +782,14 @@
     output_held_word = 22'h0;
     flags_idle = 1'b0;
     flags_edges = 0;
+    flags_gated = 1'b0;
+    empty_cycles = 0;
     outcome_start = 0;
     outcome_end = 0;
     outcome_live = '0;
     scan_known = 1'b0;
     scan_first = 8'h0;
+    identity_checked = 1'b0;
     quiet = 1'b0;
     release_offer = 1'b0;
     ready_watch = 1'b0;
@@ -760,6 +805,9 @@
       seed = 1;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    // the patched generator writes its cases into the patched copy of the tree, not into tests/cases
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "build/eco2/src/tests/cases";
     random_in = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
     random_out = 32'h8765_4321 ^ (32'(seed) * 32'h85EB_CA6B);
     random_apb = 32'h0BAD_F00D ^ (32'(seed) * 32'hC2B2_AE35);
@@ -770,9 +818,11 @@
     if (random_apb == 0)
       random_apb = 1;
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
-    $readmemh({"tests/cases/", test_name, "/script.hex"}, script);
-    $readmemh({"tests/cases/", test_name, "/input.hex"}, inputs);
-    $readmemh({"tests/cases/", test_name, "/output.hex"}, outputs);
+    $readmemh({case_folder, "/", test_name, "/script.hex"}, script);
+    $readmemh({case_folder, "/", test_name, "/input.hex"}, inputs);
+    $readmemh({case_folder, "/", test_name, "/output.hex"}, outputs);
+    if (script[0][63:56] !== OP_SIZES)
+      fail($sformatf("no case %s in %s", test_name, case_folder));
 
     // both resets, asserted after time zero so that they act at once
     #1;
@@ -782,11 +832,21 @@
     repeat (3) @(posedge pclk);
     #1;
     presetn = 1'b1;
+
+    // the first read starts in the cycle in which presetn rises, so it waits in its access phase through the synchronized release
+    apb_aligned = 1'b1;
+    fork
+      begin
+        identity_check();
+        identity_checked = 1'b1;
+      end
+    join_none
     repeat (4) @(posedge clk);
     #1;
     rst_n = 1'b1;
     scan_first = scan_out;
     scan_known = 1'b1;
+    wait (identity_checked);
 
     run_script();
     repeat (200) @(posedge clk);

--- a/tb/pna_top_tb.sv
+++ b/tb/pna_top_tb.sv
@@ -16,6 +16,14 @@
   localparam real SCAN_PHASE = 5.3;
   localparam real RESET_NS = 30.0;
   localparam real EDGE_GUARD = 0.4;
+  localparam int MEET_REACH = 8;
+
+  // Case folder from the project root; a patched copy of the bench is built with its own
+`ifdef PNA_CASES
+  localparam string CASES = `PNA_CASES;
+`else
+  localparam string CASES = "tests/cases";
+`endif
 
   // Script opcodes, shared with model/gen_cases.py
   localparam int OP_WAIT = 'h01;
@@ -34,6 +42,7 @@
   localparam int OP_LOCK = 'h0F;
   localparam int OP_FIGURES = 'h10;
   localparam int OP_END = 'h11;
+  localparam int OP_MEET = 'h12;
 
   localparam int SMP = 1;
   localparam int FAB = 2;
@@ -214,7 +223,7 @@
     int unsigned row [9];
     string path;
 
-    path = {"tests/cases/", test_name, "_script.txt"};
+    path = {CASES, "/", test_name, "_script.txt"};
     fd = $fopen(path, "r");
     if (fd == 0) fail({"cannot open ", path});
     void'($fgets(header, fd));
@@ -259,17 +268,17 @@
     $fclose(fd);
     if (script_rows == 0 || segment_rows == 0) fail({"empty or broken ", path});
 
-    path = {"tests/cases/", test_name, "_stream.hex"};
+    path = {CASES, "/", test_name, "_stream.hex"};
     fd = $fopen(path, "r");
     if (fd == 0) fail({"cannot open ", path});
     $fclose(fd);
     $readmemh(path, stream_mem, 0, candidates * candidate_words - 1);
 
     // A run may bring ADC samples of its own
-    path = {"tests/cases/", test_name, "_adc.hex"};
+    path = {CASES, "/", test_name, "_adc.hex"};
     fd = $fopen(path, "r");
     if (fd == 0) begin
-      path = "tests/cases/adc.hex";
+      path = {CASES, "/adc.hex"};
       fd = $fopen(path, "r");
     end
     if (fd == 0) fail({"cannot open ", path});
@@ -312,9 +321,13 @@
     end
   end
 
-  // Stream sink
+  // Stream sink. A held marker waits with res_ready low until hold_until.
+  bit hold_ready = 1'b0;
+  int hold_until = 0;
+
   function automatic bit ready_at(input int cycle);
     if (segment != 0) return 1'b1;
+    if (hold_ready && cycle < hold_until) return 1'b0;
     for (int i = 0; i < ready_rows; i++) begin
       if (cycle >= ready_start[i] && cycle < ready_end[i]) return 1'b0;
     end
@@ -643,6 +656,44 @@
     settle_after_reset();
   endtask
 
+  function automatic bit clear_of_smp_edges(input realtime moment);
+    real phase;
+    phase = moment - smp_edge_phase;
+    phase = phase - smp_edge_period * $floor(phase / smp_edge_period);
+    return phase >= EDGE_GUARD && smp_edge_period - phase >= EDGE_GUARD;
+  endfunction
+
+  // A write that lands in clk_smp in a known cycle, which then sets the transfer of a held marker.
+  // The request is raised at a clk_fab edge well away from any clk_smp edge, so the row's cycle count
+  // from that edge to the write is exact. The marker goes out offset cycles after the write.
+  task automatic run_meet(input int unsigned row [9]);
+    int edges;
+    int cycles;
+    int offset;
+    int nominal;
+    edges = int'(row[4]);
+    cycles = int'(row[5]);
+    offset = int'(row[6]);
+    nominal = int'(row[7]);
+    hold_until = 1 << 30;
+    hold_ready = 1'b1;
+    @(negedge fab_clock);
+    while (!clear_of_smp_edges($realtime + fab_edge_period * (edges + 1.5))) @(negedge fab_clock);
+    fork
+      ahb_access(row[1], row[2], row[3], 1'b1, 0, 0, 0, 0);
+      begin
+        @(negedge fab_clock);
+        repeat (edges + 1) @(posedge fab_clock);
+        hold_until = cyc + cycles + offset;
+      end
+    join
+    $display("write %h lands in cycle %0d, held marker released in cycle %0d", row[2], hold_until - offset,
+             hold_until);
+    if (hold_until > nominal + MEET_REACH || hold_until < nominal - MEET_REACH) begin
+      fail($sformatf("held marker released in cycle %0d, the case expects about %0d", hold_until, nominal));
+    end
+  endtask
+
   // Coherent snapshots of one entry, polled back to back
   task automatic run_poll(input int unsigned row [9]);
     int unsigned address;
@@ -768,6 +819,7 @@
         OP_XRESET: run_xreset(row);
         OP_FIRST: run_first(row);
         OP_RANDRESET: run_random_reset(row);
+        OP_MEET: run_meet(row);
         OP_CHECK_STREAM: begin
           if (received < int'(row[1])) fail($sformatf("%0d stream words received, expected %0d", received, row[1]));
         end

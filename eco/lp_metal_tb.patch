--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -10,7 +10,7 @@
   localparam int MAX_LOADS = 64;
   localparam longint PAIR_SPACING = 2048;
   localparam int LATENCY_LIMIT = 4600;
-  localparam logic [31:0] ID_VALUE = 32'h4644_4532;
+  localparam logic [31:0] ID_VALUE = 32'h4644_4533;
 
   localparam longint SETTLE_CYCLES = 4;           // spec_ready after the last reason ends
   localparam int COEF_READY_EDGES = 4;            // after rst_n rises
@@ -751,13 +751,16 @@
   bit apb_checking = 1'b0;
   bit apb_reset_seen = 1'b0;                      // a wait state was allowed inside the current access
 
+  bit last_reset_window = 1'b0;
   always @(posedge pclk) begin : pclk_monitor
     bit reset_window;
     bit wait_allowed;
+    if (apb_checking && last_reset_window && apb_slverr !== 1'b0) report_error("apb_slverr not low after a pclk edge in reset");
     if (!preset_n) pedges_after_rise = 0;
     else if (pedges_after_rise < 1000000) pedges_after_rise++;
     reset_window = !preset_n || pedges_after_rise <= APB_RELEASE_EDGES;
     wait_allowed = !preset_n || pedges_after_rise <= APB_WAIT_EDGES;
+    last_reset_window = reset_window;
     if (wait_allowed) apb_reset_seen = 1'b1;
     if (apb_checking) begin
       if (reset_window && apb_ready) report_error("apb_ready high while preset_n is asserted or before its release");
@@ -887,6 +890,36 @@
     if (slverr !== expected) report_error($sformatf("apb_slverr %0d on a %s of %03h, expected %0d", slverr, write ? "write" : "read", address, expected));
   endtask
 
+  task automatic expect_write_slverr(input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe,
+                                     input logic expected, input string when);
+    logic [31:0] value;
+    logic slverr;
+    int waits;
+    apb_access(1'b1, address, wdata, strobe, 1'b0, value, slverr, waits);
+    if (slverr !== expected)
+      report_error($sformatf("apb_slverr %0d on a write of %08h (strobes %h) to %03h %s, expected %0d", slverr, wdata, strobe, address, when, expected));
+  endtask
+
+  // ID, then the status words from 0x008, for index 0 to 10
+  function automatic logic [11:0] read_only_address(input int index);
+    return (index % 11 == 0) ? ADDRESS_ID : ADDRESS_STATUS + 12'(4 * (index % 11 - 1));
+  endfunction
+
+  // A write to a read-only word ends in an error and changes nothing, even with CLEAR's bit and strobe set. CONTROL
+  // takes writes that do not clear, and every mapped word takes reads, without an error.
+  task automatic check_access_errors(input string when);
+    for (int i = 0; i < 11; i++) expect_write_slverr(read_only_address(i), 32'hFFFF_FFFF, 4'hF, 1'b1, when);
+    expect_write_slverr(ADDRESS_CONTROL, 32'hFFFF_FFFE, 4'hF, 1'b0, when);
+    expect_write_slverr(ADDRESS_CONTROL, 32'h1, 4'hE, 1'b0, when);
+    expect_write_slverr(12'h030, 32'hFFFF_FFFF, 4'hF, 1'b1, when);
+    expect_write_slverr(12'hFFC, 32'hFFFF_FFFF, 4'hF, 1'b1, when);
+    for (logic [11:0] a = ADDRESS_ID; a < 12'h030; a += 12'h4) expect_slverr(1'b0, a, 1'b0);
+    expect_slverr(1'b0, 12'h030, 1'b1);
+    expect_slverr(1'b0, 12'hFFC, 1'b1);
+    expect_register(ADDRESS_ID, ID_VALUE, {"ID after writes to it ", when});
+    expect_register(ADDRESS_CONTROL, 32'h0, {"CONTROL ", when});
+  endtask
+
   // REGISTER EXPECTATIONS
   function automatic logic [31:0] expected_status();
     logic idle;
@@ -1131,7 +1164,21 @@
     load_case("workload");
     if (case_pairs < 12) fatal("the workload case has fewer than twelve pairs");
     if (case_packets != 1) fatal("the workload case must be one packet");
-    run_case("workload", 0, case_packets);
+    start_coefficients(0, case_packets, 0);
+    start_spectra(0, case_pairs);
+
+    // errored writes while pairs stream, after which the counters still count from where they were
+    while (pairs_done < 1) begin
+      @(negedge clk);
+      if (cycle - last_activity > 20000) fatal("no pair left before the accesses in traffic");
+    end
+    $display("writes to read-only words at cycle %0d, %0d pairs in flight", cycle, queue_position.size());
+    check_access_errors("while pairs stream");
+    expect_live_counter(0, ADDRESS_PAIRS_IN, "PAIRS_IN after writes to read-only words", 1'b0);
+    expect_live_counter(1, ADDRESS_PAIRS_OUT, "PAIRS_OUT after writes to read-only words", 1'b0);
+    expect_live_counter(2, ADDRESS_LOADS, "LOADS after writes to read-only words", 1'b0);
+    if (queue_position.size() == 0 || !spec_active) fatal("bench: the workload ended before the accesses in traffic");
+    wait_traffic_done("workload");
 
     // the first interval holds the start and is left out
     intervals = longint'(case_pairs) - 2;
@@ -1573,6 +1620,28 @@
     $display("%s: %s", when, acts ? "cleared" : "dropped");
   endtask
 
+  // preset_n alone, then a write that starts in the first pclk cycle after the release
+  task automatic write_after_preset(input logic [11:0] address, input logic [31:0] wdata, input logic expected, input string when);
+    logic [31:0] value;
+    logic slverr;
+    int waits;
+    int edges;
+    realtime released_ns;
+    @(posedge pclk);
+    #1.1;
+    preset_n = 1'b0;
+    repeat (5) @(posedge pclk);
+    #2.9;
+    preset_n = 1'b1;
+    released_ns = $realtime;
+    apb_access(1'b1, address, wdata, 4'hF, 1'b1, value, slverr, waits);
+    edges = edges_to_sample(released_ns);
+    $display("the write to %03h in the first cycle after preset_n %s completed at pclk edge %0d with apb_slverr %0d", address, when, edges, slverr);
+    if (edges != APB_WAIT_EDGES + 1 || slverr !== expected)
+      report_error($sformatf("the write of %08h to %03h in the first cycle after preset_n %s completed at pclk edge %0d with apb_slverr %0d, expected edge %0d with %0d",
+        wdata, address, when, edges, slverr, APB_WAIT_EDGES + 1, expected));
+  endtask
+
   task automatic test_reset_apb();
     logic [31:0] value;
     logic slverr;
@@ -1636,6 +1705,17 @@
     expect_live_counter(1, ADDRESS_PAIRS_OUT, "PAIRS_OUT after preset_n", 1'b0);
     expect_live_counter(2, ADDRESS_LOADS, "LOADS after preset_n", 1'b0);
 
+    // writes in the first cycle after preset_n while pairs stream: read-only words end in an error and clear nothing
+    write_after_preset(ADDRESS_PAIRS_IN, 32'hFFFF_FFFF, 1'b1, "while pairs stream");
+    write_after_preset(ADDRESS_ID, 32'hFFFF_FFFF, 1'b1, "while pairs stream");
+    write_after_preset(ADDRESS_CONTROL, 32'hFFFF_FFFE, 1'b0, "while pairs stream");
+    #200;
+    expect_live_counter(0, ADDRESS_PAIRS_IN, "PAIRS_IN after writes just after preset_n", 1'b0);
+    expect_live_counter(1, ADDRESS_PAIRS_OUT, "PAIRS_OUT after writes just after preset_n", 1'b0);
+    expect_live_counter(2, ADDRESS_LOADS, "LOADS after writes just after preset_n", 1'b0);
+    expect_register(ADDRESS_ID, ID_VALUE, "ID after writes just after preset_n");
+    if (queue_position.size() == 0) fatal("bench: the pairs left before the writes after preset_n");
+
     wait_traffic_done("after preset_n");
     check_registers("after preset_n");
 
@@ -1650,6 +1730,11 @@
     wait_traffic_done("after CLEAR writes caught by preset_n");
     check_registers("after CLEAR writes caught by preset_n");
 
+    // a CLEAR value written to a status word in the first cycle after preset_n clears nothing
+    if (counter_now[0] == 0 || latency_max == 0 || error_now[0] == 0) fatal("bench: nothing to clear before the write to LATENCY_MAX");
+    write_after_preset(ADDRESS_LATENCY_MAX, 32'hFFFF_FFFF, 1'b1, "on the idle slice");
+    check_registers("after a write to LATENCY_MAX in the first cycle after preset_n");
+
     // an error energy read and a CLEAR in the first cycle after preset_n
     for (int k = 0; k < 2; k++) begin
       @(posedge pclk);
@@ -1739,9 +1824,13 @@
     expect_slverr(1'b1, 12'hFFF, 1'b1);
     for (int i = 0; i < 8; i++) expect_slverr(1'b0, 12'h030 + 12'(random_below(1004) * 4), 1'b1);
 
-    // writes to read-only registers are ignored
-    apb_write_word(ADDRESS_ID, 32'h0, 4'hF);
-    for (logic [11:0] a = ADDRESS_STATUS; a < 12'h030; a += 12'h4) apb_write_word(a, 32'hFFFF_FFFF, 4'hF);
+    // Writes to read-only words end in an error and are ignored. Bits 1:0 of the address and the strobes do not matter.
+    expect_write_slverr(ADDRESS_ID, 32'h0, 4'hF, 1'b1, "on the idle slice");
+    for (logic [11:0] a = ADDRESS_STATUS; a < 12'h030; a += 12'h4) expect_write_slverr(a, 32'hFFFF_FFFF, 4'hF, 1'b1, "on the idle slice");
+    for (logic [11:0] a = 12'h001; a < 12'h004; a++) expect_write_slverr(a, 32'hFFFF_FFFF, 4'hF, 1'b1, "at an unaligned address");
+    expect_write_slverr(ADDRESS_PAIRS_IN + 12'h3, 32'hFFFF_FFFF, 4'hF, 1'b1, "at an unaligned address");
+    expect_write_slverr(ADDRESS_STATUS, 32'h1, 4'h0, 1'b1, "with no strobe");
+    for (logic [11:0] a = 12'h005; a < 12'h008; a++) expect_write_slverr(a, 32'hFFFF_FFFE, 4'hF, 1'b0, "at an unaligned address");
     check_registers("after writes to read-only registers");
 
     // a clear needs bit 0 and its strobe

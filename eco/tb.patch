--- a/tb/ubr_tb.sv
+++ b/tb/ubr_tb.sv
@@ -108,9 +108,22 @@
   int resets_applied;
   int rises_checked;
 
+  // rst_n at the last two edges, bit 0 the latest
+  logic [1:0] low_edges;
+  int reset_edge;
+  int one_edge_resets;
+
+  // reset stimulus
+  int power_up_steps;
+  logic ready_at_edge_l;
+  logic traffic_saved;
+  logic [31:0] traffic_ready_state;
+  logic [31:0] traffic_west_state;
+
   // run settings
   string test;
   string then_test;
+  string then_tests [$];
   string case_name;
   string cases_dir;
   real period_ns;
@@ -289,7 +302,7 @@
   task automatic check_test(string name);
     case (name)
       "workload", "rate655", "stall", "reset", "config", "entry", "errors", "offsets", "acquisition",
-      "modulations", "seven", "compare": ;
+      "modulations", "seven", "compare", "reset_one_edge", "reset_frozen": ;
       default: begin
         $display("unknown test %s", name);
         finish_fail();
@@ -297,8 +310,28 @@
     endcase
   endtask
 
+  // +then names the tests that follow in the same run, separated by commas
+  task automatic split_tests(string list);
+    int start;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        if (i > start) begin
+          then_tests.push_back(list.substr(start, i - 1));
+          check_test(then_tests[$]);
+        end
+        start = i + 1;
+      end
+    end
+  endtask
+
+  function automatic logic reset_test(string name);
+    return name == "reset" || name == "reset_one_edge" || name == "reset_frozen";
+  endfunction
+
   // the comparison replays the stall case unless told otherwise
   function automatic string default_case(string name);
+    if (reset_test(name)) return "reset";
     return name == "compare" ? "stall" : name;
   endfunction
 
@@ -313,6 +346,7 @@
   endtask
 
   task automatic read_settings();
+    int power_up_edges;
     test = "";
     if (!$value$plusargs("test=%s", test)) begin
       $display("no +test given");
@@ -320,7 +354,8 @@
     end
     check_test(test);
     then_test = "";
-    if ($value$plusargs("then=%s", then_test)) check_test(then_test);
+    void'($value$plusargs("then=%s", then_test));
+    split_tests(then_test);
     case_name = default_case(test);
     void'($value$plusargs("case=%s", case_name));
     cases_dir = "tests/cases";
@@ -333,6 +368,15 @@
       $display("bad clock period %f ns", period_ns);
       finish_fail();
     end
+
+    // rst_n is low from time 0, so the first edge already samples it low
+    power_up_edges = RESET_CYCLES + 1;
+    void'($value$plusargs("power_up_edges=%d", power_up_edges));
+    if (power_up_edges < 1) begin
+      $display("bad power-up reset of %0d edges", power_up_edges);
+      finish_fail();
+    end
+    power_up_steps = power_up_edges - 1;
   endtask
 
   task automatic check_file(string path);
@@ -394,7 +438,7 @@
       $display("reset point %0d lies past the %0d beats", reset_point, beat_total);
       finish_fail();
     end
-    if (test == "reset" && reset_point == NO_ENTRY) begin
+    if (reset_test(test) && reset_point == NO_ENTRY) begin
       $display("the reset case has no reset point");
       finish_fail();
     end
@@ -514,6 +558,13 @@
     rpt_valid_before = 1'b0;
     resets_applied = 0;
     rises_checked = 0;
+    low_edges = 2'b01;
+    reset_edge = 0;
+    one_edge_resets = 0;
+    ready_at_edge_l = 1'b0;
+    traffic_saved = 1'b0;
+    traffic_ready_state = 32'h0;
+    traffic_west_state = 32'h0;
     clear_since_reset();
     clear_run();
   endtask
@@ -1083,12 +1134,39 @@
     if (wptr != beat_total) fail($sformatf("pass %0d: only %0d of %0d beats accepted", pass_index, wptr, beat_total));
   endtask
 
+  // a word that moves in reset is named, since the block drops it
+  task automatic check_reset_edge(logic west_transfer, logic sym_transfer, logic rpt_transfer);
+    string place;
+    string moved;
+    string kind;
+    if ({w_ready, e_sym_valid, e_rpt_valid} === 3'b000) return;
+    place = $sformatf("reset %0d, edge L + %0d", resets_applied, reset_edge);
+    if (rst_n) place = {place, low_edges[0] ? ", which is edge H" : ", which is edge H + 1"};
+    moved = "";
+    if (west_transfer) moved = {moved, $sformatf(", beat %0d %016h accepted", wptr, w_data)};
+    if (sym_transfer) begin
+      kind = e_sym_data[6] ? "last symbol" : "symbol";
+      moved = {moved, $sformatf(", %s %04h of burst tag %02h taken", kind, e_sym_data, e_sym_data[15:8])};
+    end
+    if (rpt_transfer) begin
+      kind = e_rpt_data[63:60] == 4'd0 ? "done" : "error";
+      moved = {moved, $sformatf(", %s report of tag %02h taken: %s", kind, e_rpt_data[59:52],
+                                report_fields(e_rpt_data))};
+    end
+    fail($sformatf("%s: w_ready %b e_sym_valid %b e_rpt_valid %b e_ready %b%s", place, w_ready, e_sym_valid,
+                   e_rpt_valid, e_ready, moved));
+  endtask
+
   // sample the outputs late in the cycle: the next rising edge transfers what is seen here
   task automatic sample();
     logic west_transfer;
     logic sym_transfer;
     logic rpt_transfer;
 
+    if (low_edges == 2'b01) reset_edge = 1;
+    else reset_edge++;
+    if (low_edges == 2'b10 && reset_edge == 2) one_edge_resets++;
+
     if (!rst_n) begin
       rst_low_run++;
       since_release = 0;
@@ -1096,6 +1174,7 @@
       since_release++;
     end
     if (!rst_n && rst_low_run > RESET_LATENCY) judging = 1'b1;
+    if (low_edges[0]) judging = 1'b1;
     if (!e_ready) begin
       ready_low_run++;
     end else begin
@@ -1115,6 +1194,9 @@
       if (e_sym_valid && $isunknown(e_sym_data)) fail("unknown e_sym_data while e_sym_valid");
       if (e_rpt_valid && $isunknown(e_rpt_data)) fail("unknown e_rpt_data while e_rpt_valid");
 
+      // nothing offered or accepted from edge L to edge H + 1
+      if (low_edges != 2'b00) check_reset_edge(west_transfer, sym_transfer, rpt_transfer);
+
       // reset: nothing offered or accepted
       if ((!rst_n && rst_low_run > RESET_LATENCY) || (rst_n && since_release <= 2)) begin
         if (w_ready || e_sym_valid || e_rpt_valid) begin
@@ -1237,6 +1319,7 @@
     rpt_pending_data = e_rpt_data;
     sym_valid_before = e_sym_valid;
     rpt_valid_before = e_rpt_valid;
+    low_edges = {low_edges[0], !rst_n};
 
     // e_ready statistics after reset
     if (rst_n && since_release > 0) begin
@@ -1272,6 +1355,10 @@
     level_before = e_ready;
     low_run_before = ready_low_run;
     drive();
+    if (ready_at_edge_l && low_edges == 2'b01) begin
+      e_ready = 1'b1;
+      ready_at_edge_l = 1'b0;
+    end
     ready_statistics_close(level_before, low_run_before);
     #(period_ns / 4.0);
     sample();
@@ -1378,6 +1465,11 @@
     end
   end
 
+  // the reset_one_edge test holds rst_n low for one edge in every reset
+  function automatic int reset_steps(int usual);
+    return test == "reset_one_edge" ? 1 : usual;
+  endfunction
+
   function automatic longint case_cycles();
     return 10000 + 3 * longint'(beat_total) + 3 * longint'(sym_total) + 100 * longint'(rpt_total);
   endfunction
@@ -1489,7 +1581,7 @@
              test, case_name, beat_total, sym_total, burst_total, done_total, error_total, period_ns);
 
     // power-up reset, or the reset between two tests
-    reset_block(RESET_CYCLES);
+    reset_block(cycle == 0 ? power_up_steps : reset_steps(RESET_CYCLES));
     if (test == "compare") begin
       compare_test();
     end else begin
@@ -1500,6 +1592,7 @@
     end
     if (error_count != 0) finish_fail();
     $display("w_ready rose at edge H + 1 after each of %0d resets", resets_applied);
+    $display("%0d of the resets were one edge long", one_edge_resets);
     summary();
   endtask
 
@@ -1579,9 +1672,25 @@
     checking = reset_point == NO_ENTRY;
 
     // a beat in the first cycle after power-up, then reset alone and a beat in the first cycle after it
-    if (test == "reset") begin
+    if (reset_test(test)) begin
       power_up_beat();
-      reset_block(6);
+      reset_block(reset_steps(6));
+    end
+
+    // the one-edge and frozen tests take the traffic of the reset test, so that their resets meet the same waiting
+    // words
+    if (test == "reset") begin
+      traffic_saved = 1'b1;
+      traffic_ready_state = ready_state;
+      traffic_west_state = west_state;
+    end
+    if (test == "reset_one_edge" || test == "reset_frozen") begin
+      if (!traffic_saved) begin
+        $display("the %s test must follow the reset test in the same run", test);
+        finish_fail();
+      end
+      ready_state = traffic_ready_state;
+      west_state = traffic_west_state;
     end
 
     west_enable = 1'b1;
@@ -1596,13 +1705,20 @@
       ready_forced_value = 1'b0;
       repeat (12) step();
       mark_cut_bursts();
-      reset_block(RESET_CYCLES);
+
+      // e_ready high in the cycle after edge L, so that a port still open gives up the waiting words; the frozen
+      // test keeps it low throughout, so that only the internal reset can clear the frozen registers
+      ready_at_edge_l = test != "reset_frozen";
+      reset_block(reset_steps(RESET_CYCLES));
       cut_checking = 1'b1;
       west_enable = 1'b1;
       west_stop = beat_total;
       clear_progress();
       checking = 1'b1;
       repeat (3) step();
+      if (test == "reset_frozen" && ready_low_run < 12 + RESET_CYCLES + 3) begin
+        fail($sformatf("reset point: e_ready low for only the last %0d cycles of the frozen reset", ready_low_run));
+      end
       ready_force = 1'b0;
       $display("reset at beat %0d: %0d symbols and %0d reports before it were not compared", reset_point,
                discarded_sym, discarded_rpt);
@@ -1664,8 +1780,8 @@
     #1;
     -> clock_start;
     run_test();
-    if (then_test != "") begin
-      test = then_test;
+    foreach (then_tests[i]) begin
+      test = then_tests[i];
       case_name = default_case(test);
       run_test();
     end

BIST stop and restart trials of the functional ECO, for patch -p1 in a copy of the tree (eco/eco.mk)

--- a/tb/tenon_ogw_tb.sv
+++ b/tb/tenon_ogw_tb.sv
@@ -2097,35 +2097,16 @@
     end
   endfunction
 
-  // One trial: reset the TAP delay cycles after the update, by trst_n or by TMS, with forwarding raised before the
-  // reset when moving is set
-  task automatic bist_stop_trial(input int number, input int delay, input logic by_trst, input logic moving);
-    localparam int HEADERS = 30;
+  // Write the tables, offer headers behind stalled forwarding until the input closes, and start BIST through the TAP
+  // The headers not taken before the start are expected as tunnel misses. started is 0 when a step failed.
+  task automatic start_behind_stall(input int number, input string label, input int headers, ref int chosen[$],
+                                    ref int output_end[$], ref int flit_end[$], output int first, output int taken,
+                                    output realtime update_time, output logic started);
     logic [335:0] beats[$];
-    logic [127:0] captured;
-    int chosen[$];
-    int output_end[$];
-    int flit_end[$];
-    int first;
-    int taken;
     int waited;
     int closed;
-    int left_at_reset;
-    int forwarded;
-    int reset_cycles;
-    longint last_cycle;
-    longint reopen_cycle;
-    realtime update_time;
-    string label;
-    string method;
-    string raised;
-    int errors_before;
 
-    label = $sformatf("trial %0d", number);
-    errors_before = errors;
-    method = by_trst ? "trst_n" : "TMS";
-    raised = moving ? ", with forwarding raised before it" : "";
-    $display("[bist_stop] %s: TAP reset by %s %0d cycles after the update%s", label, method, delay, raised);
+    started = 1'b0;
 
     // Reset the core and its neighbours, and wait for the table clear
     if (number > 0) begin
@@ -2145,7 +2126,7 @@
     hout_mode = HOUT_STALLED;
     repeat (2) @(posedge clk);
     first = input_packet_start.size();
-    for (int i = 0; i < HEADERS; i++) begin
+    for (int i = 0; i < headers; i++) begin
       chosen.push_back(library_headers[(number * 11 + i) % library_headers.size()]);
       append_library_packet(chosen[i], 1'b0);
       output_end.push_back(expected_beats.size());
@@ -2169,23 +2150,57 @@
     bist_start(12'hFFF, update_time);
     repeat (8) @(posedge clk);
     taken = input_first_cycle.size() - first;
-    $display("[bist_stop] %s: %0d of %0d headers taken before the start", label, taken, HEADERS);
-    if (taken < 1 || taken >= HEADERS) begin
+    $display("[%s] %s: %0d of %0d headers taken before the start", test_name, label, taken, headers);
+    if (taken < 1 || taken >= headers) begin
       fail($sformatf("%s: %0d headers taken before the start, expected some but not all", label, taken));
       return;
     end
 
-    // Expect the headers not yet taken to leave as tunnel misses after the table clear
+    // Expect the headers not yet taken to leave as tunnel misses
     if (output_position > output_end[taken - 1] || punt_position > flit_end[taken - 1]) begin
       fail($sformatf("%s: output of a header not yet taken has left", label));
     end
     while (expected_beats.size() > output_end[taken - 1]) void'(expected_beats.pop_back());
     while (expected_flits.size() > flit_end[taken - 1]) void'(expected_flits.pop_back());
-    for (int i = taken; i < HEADERS; i++) begin
+    for (int i = taken; i < headers; i++) begin
       miss_beats(chosen[i], beats);
       foreach (beats[b]) expected_beats.push_back(beats[b]);
     end
     index_streams();
+    started = 1'b1;
+  endtask
+
+  // One trial: reset the TAP delay cycles after the update, by trst_n or by TMS, with forwarding raised before the
+  // reset when moving is set
+  task automatic bist_stop_trial(input int number, input int delay, input logic by_trst, input logic moving);
+    localparam int HEADERS = 30;
+    logic [127:0] captured;
+    int chosen[$];
+    int output_end[$];
+    int flit_end[$];
+    int first;
+    int taken;
+    int waited;
+    logic started;
+    int left_at_reset;
+    int forwarded;
+    int reset_cycles;
+    longint last_cycle;
+    longint reopen_cycle;
+    realtime update_time;
+    string label;
+    string method;
+    string raised;
+    int errors_before;
+
+    label = $sformatf("trial %0d", number);
+    errors_before = errors;
+    method = by_trst ? "trst_n" : "TMS";
+    raised = moving ? ", with forwarding raised before it" : "";
+    $display("[bist_stop] %s: TAP reset by %s %0d cycles after the update%s", label, method, delay, raised);
+
+    start_behind_stall(number, label, HEADERS, chosen, output_end, flit_end, first, taken, update_time, started);
+    if (!started) return;
 
     fork
       // Note the cycle on which the last output of the headers taken before the start leaves
@@ -2272,6 +2287,236 @@
     foreach (delays[t]) bist_stop_trial(t, delays[t], by_trst[t], moving[t]);
   endtask
 
+  // New BIST start after a stopped one, written while headers wait behind stalled forwarding
+  // Each trial stops a start during its drain as bist_stop does, then writes a new start while the headers taken
+  // before the first one still wait, and raises forwarding after it. The stopped start's table clear follows once
+  // those headers have left, then the new run and its own table clear. The input must stay closed from the new start
+  // until that last clear has ended, so every header not taken before the first start leaves as a tunnel miss.
+  task automatic bist_restart_trial(input int number, input int delay, input logic by_trst, input logic [11:0] mask,
+                                    input int release_delay);
+    localparam int HEADERS = 30;
+    localparam int LATE_HEADERS = 8;
+    // The TAP raises the request on the rising tck edge that leaves Update-DR, half a tck period (11 clk cycles) after
+    // the update, and the controller closes the input on the third clk edge after that, behind the two-flop
+    // synchronizer. Beats are checked from the 16th clk edge after the update, which leaves two edges for the phase of
+    // the two clocks.
+    localparam int CROSSING_EDGES = 16;
+    logic [335:0] beats[$];
+    logic [127:0] captured;
+    logic [127:0] status;
+    int chosen[$];
+    int output_end[$];
+    int flit_end[$];
+    int first;
+    int taken;
+    logic started;
+    int held;
+    int reset_cycles;
+    int restart_cycles;
+    int early;
+    int completing;
+    realtime first_update;
+    realtime armed_time;
+    realtime update_time;
+    realtime done_time;
+    longint update_edge;
+    longint release_edge;
+    longint reopen_edge;
+    logic [335:0] beat;
+    longint beat_edges[$];
+    longint packet_edges[$];
+    longint table_writes[ogw_pkg::MACRO_BUFFER_0];
+    longint burst_writes[ogw_pkg::MACRO_BUFFER_0];
+    longint burst_start;
+    longint burst_end;
+    longint first_burst_end;
+    int bursts;
+    logic watching;
+    string label;
+    string method;
+    int errors_before;
+
+    label = $sformatf("trial %0d", number);
+    errors_before = errors;
+    method = by_trst ? "trst_n" : "TMS";
+    $display("[bist_restart] %s: TAP reset by %s %0d cycles after the start, new start with mask %h, %s %0d %s", label,
+             method, delay, mask, "forwarding raised", release_delay, "cycles after it");
+
+    start_behind_stall(number, label, HEADERS, chosen, output_end, flit_end, first, taken, first_update, started);
+    if (!started) return;
+
+    // Reset the TAP during the drain
+    while (cycles_between(first_update, $realtime) < delay) @(posedge clk);
+    if (by_trst) begin
+      tap.reset_by_trst();
+      tap.idle(1);
+    end else begin
+      tap.reset_by_tms();
+    end
+    reset_cycles = cycles_between(first_update, tap.reset_time);
+
+    // Write the new start, then watch the input and the table writes until done reads 1
+    select_instruction(IR_BIST, "BIST select");
+    armed_time = $realtime;
+    update_edge = -1;
+    release_edge = -1;
+    held = -1;
+    bursts = 0;
+    burst_start = -1;
+    burst_end = -10;
+    first_burst_end = -1;
+    watching = 1'b1;
+    fork
+      begin
+        expect_bist_start(mask);
+        tap.shift_dr(128, bist_word(1'b1, mask), captured);
+        update_time = tap.update_time;
+        if (captured !== 128'h0) fail($sformatf("%s: BIST register %h after the TAP reset, not zero", label, captured));
+        bist_wait(mask, label, status, done_time);
+        watching = 1'b0;
+      end
+
+      // Record the beats taken, each with the cycle of its packet's first beat, and the bursts of table writes from
+      // the new update on
+      // At a falling edge a beat offered and ready is taken on the next rising edge, which the driver counts as this
+      // cycle, and a write counted since the last falling edge was made on the rising edge before, the previous cycle.
+      // A packet already entered when the watch begins counts as taken before it.
+      begin
+        longint count;
+        longint packet_edge;
+        longint writes [ogw_pkg::MACRO_BUFFER_0];
+        logic written;
+        packet_edge = -1;
+        while (watching) begin
+          @(negedge clk);
+          if (update_edge < 0 && tap.update_time > armed_time) begin
+            update_edge = cycle;
+            foreach (table_writes[m]) table_writes[m] = ogw_fault_pkg::write_count[m];
+          end
+          if (update_edge < 0) continue;
+          if (hin_valid && hin_ready) begin
+            if (beat_in_packet == 0) packet_edge = cycle;
+            beat_edges.push_back(cycle);
+            packet_edges.push_back(packet_edge);
+          end
+          written = 1'b0;
+          foreach (table_writes[m]) begin
+            count = ogw_fault_pkg::write_count[m];
+            writes[m] = count - table_writes[m];
+            if (writes[m] != 0) written = 1'b1;
+            table_writes[m] = count;
+          end
+          if (written) begin
+            if (cycle - 1 > burst_end + 1) begin
+              if (bursts == 1) first_burst_end = burst_end;
+              bursts++;
+              burst_start = cycle - 1;
+              foreach (burst_writes[m]) burst_writes[m] = 0;
+            end
+            burst_end = cycle - 1;
+            foreach (burst_writes[m]) burst_writes[m] += writes[m];
+          end
+        end
+      end
+
+      // Raise forwarding after the new update and offer further headers
+      begin
+        while (tap.update_time <= armed_time) @(posedge clk);
+        while (cycles_between(tap.update_time, $realtime) < release_delay) @(posedge clk);
+        held = output_end[taken - 1] - output_position;
+        hout_mode = HOUT_READY;
+        release_edge = cycle;
+        for (int i = 0; i < LATE_HEADERS; i++) begin
+          chosen.push_back(library_headers[(number * 11 + HEADERS + i) % library_headers.size()]);
+          for (int b = 0; b < library_beats[chosen[HEADERS + i]]; b++) begin
+            beat = library_input[library_start[chosen[HEADERS + i]] + b];
+            beat[335:328] = 8'd0;
+            input_beats.push_back(beat);
+          end
+          miss_beats(chosen[HEADERS + i], beats);
+          foreach (beats[b]) expected_beats.push_back(beats[b]);
+        end
+        index_streams();
+      end
+    join
+    restart_cycles = cycles_between(first_update, update_time);
+    $display("[bist_restart] %s: TAP reset %0d cycles after the start, new start %0d cycles after it", label,
+             reset_cycles, restart_cycles);
+    $display("[bist_restart] %s: forwarding raised %0d cycles after the new start, %s %0d output beats", label,
+             release_edge - update_edge, "the headers taken before the start still holding", held);
+    if (held <= 0) fail($sformatf("%s: the headers taken before the start had left when forwarding was raised", label));
+
+    // Find the new run's table clear, the last burst of table writes before done
+    // The stopped start's clear and the run's clear each write every table macro once at each of its 256 indices, the
+    // tunnel ways one cycle behind the others, and March C- on a selected table macro writes it in further bursts
+    // between the two. Its last element only reads, so the run's clear stands apart.
+    $display("[bist_restart] %s: %0d bursts of table writes after the new start, the first ending %0d cycles after %s",
+             label, bursts, first_burst_end - update_edge,
+             $sformatf("it and the last on cycles %0d to %0d", burst_start - update_edge, burst_end - update_edge));
+    if (bursts < 2) begin
+      fail($sformatf("%s: %0d bursts of table writes after the new start, %s", label, bursts,
+                     "expected at least the stopped start's clear and the run's clear"));
+    end
+    foreach (burst_writes[m]) begin
+      if (burst_writes[m] != 256) begin
+        fail($sformatf("%s: macro %0d written %0d times in the last burst of table writes, expected 256 for the %s",
+                       label, m, burst_writes[m], "run's table clear"));
+      end
+    end
+
+    // Check that no beat was taken from the crossing of the new start to the end of the run's clear
+    // A packet whose first beat was taken before the input closed is still taken whole.
+    early = 0;
+    completing = 0;
+    reopen_edge = -1;
+    foreach (beat_edges[i]) begin
+      if (beat_edges[i] >= update_edge + CROSSING_EDGES && beat_edges[i] <= burst_end
+          && packet_edges[i] < update_edge + CROSSING_EDGES) begin
+        completing++;
+      end else if (beat_edges[i] >= update_edge + CROSSING_EDGES && beat_edges[i] <= burst_end) begin
+        early++;
+        fail($sformatf("%s: beat taken at hin on cycle %0d, %0d cycles after the new start and %0d before %s", label,
+                       beat_edges[i], beat_edges[i] - update_edge, burst_end - beat_edges[i],
+                       "the end of its table clear"));
+      end
+      if (reopen_edge < 0 && beat_edges[i] > burst_end) reopen_edge = beat_edges[i];
+    end
+    if (reopen_edge < 0) begin
+      fail($sformatf("%s: no beat taken after the new run's table clear before done", label));
+    end else begin
+      $display("[bist_restart] %s: %0d beats of new packets and %0d of a packet entered before the start taken %s",
+               label, early, completing, "in the closed window");
+      $display("[bist_restart] %s: input reopened %0d cycles after the last write of the run's table clear", label,
+               reopen_edge - burst_end);
+    end
+
+    // Check the new run's status and the traffic after it
+    check_bist_status(status, 1'b1, 1'b0, 12'h000, 96'h0, mask, label);
+    $display("[bist_restart] %s: done %0d cycles after the new start, status %h", label,
+             cycles_between(update_time, done_time), status[123:0]);
+    drain(label, 4000, 300);
+    $display("[bist_restart] %s: %0d errors", label, errors - errors_before);
+  endtask
+
+  // Run the restart trials, numbered from first_trial; trials after the first of a run begin with a core reset
+  // The run bist_stop follows its own trials with these, from trial 7, on the library that it has loaded.
+  task automatic run_bist_restart(input int first_trial);
+    int delays[6] = '{20, 20, 150, 150, 400, 400};
+    logic by_trst[6] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
+    logic [11:0] masks[6] = '{12'hFFF, 12'h0F0, 12'hF00, 12'h00F, 12'h5A5, 12'h801};
+    int releases[6] = '{10, 400, 150, 10, 400, 60};
+
+    if (first_trial == 0) begin
+      load_library("backpressure");
+      check_miss_rule();
+    end
+    if (library_config.size() == 0 || library_headers.size() < 30) begin
+      fail("bist_restart: the backpressure vectors lack the tables or 30 Geneve headers that hit them");
+      return;
+    end
+    foreach (delays[t]) bist_restart_trial(first_trial + t, delays[t], by_trst[t], masks[t], releases[t]);
+  endtask
+
   // Select and run
   initial begin
     $timeformat(-9, 3, "", 0);
@@ -2298,7 +2543,11 @@
       "reset": run_reset();
       "bist": run_bist();
       "bist_fault": run_bist_fault();
-      "bist_stop": run_bist_stop();
+      "bist_stop": begin
+        run_bist_stop();
+        run_bist_restart(7);
+      end
+      "bist_restart": run_bist_restart(0);
       "tap": run_tap();
       "scan_capture": run_scan_capture();
       default: fail($sformatf("unknown test %s", test_name));
@@ -2306,7 +2555,7 @@
 
     // Account for every lookup read in the runs without BIST or a core reset
     case (test_name)
-      "reset", "bist", "bist_fault", "bist_stop", "tap": begin
+      "reset", "bist", "bist_fault", "bist_stop", "bist_restart", "tap": begin
         $display("[%s] lookup macro reads not counted: BIST or a core reset", test_name);
       end
       default: check_lookup_reads();

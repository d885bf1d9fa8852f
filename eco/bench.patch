BIST stop and restart trials of the functional ECO, for patch -p1 in a copy of the tree (eco/eco.mk)

--- a/tb/tenon_ogw_tb.sv
+++ b/tb/tenon_ogw_tb.sv
@@ -1027,6 +1027,91 @@
              accesses);
   end
 
+  // Macro accesses from the rise of rst_n to the end of the table clear
+  // The reset is released on the second clk edge after rst_n rises, so no macro is accessed on those two edges. The
+  // table clear then writes every table index once, the tunnel ways one edge behind the others, and before it ends no
+  // beat is taken and no BIST run starts, so nothing may read a macro. The window closes on the edge of the last clear
+  // write, which must come before edge 260, the first edge that can take a beat.
+  localparam int RELEASE_EDGES = 2;
+  localparam int FIRST_BEAT_EDGE = 260;
+
+  always @(posedge rst_n) begin : release_access_monitor
+    longint reads_before [MACROS];
+    longint writes_before [MACROS];
+    longint table_writes [MACROS];
+    longint reads;
+    longint writes;
+    longint release_accesses;
+    longint clear_reads;
+    int edge_number;
+    logic cleared;
+    logic cut;
+    string name;
+
+    // Skip the start of simulation, before the power-up reset
+    if (core_resets > 0) begin
+      name = (core_resets == 1) ? "reset" : $sformatf("core reset %0d", core_resets - 1);
+      for (int m = 0; m < MACROS; m++) begin
+        reads_before[m] = ogw_fault_pkg::read_count[m];
+        writes_before[m] = ogw_fault_pkg::write_count[m];
+        table_writes[m] = 0;
+      end
+      release_accesses = 0;
+      clear_reads = 0;
+      edge_number = 0;
+      cleared = 1'b0;
+      cut = 1'b0;
+
+      // Count each edge on the falling edge after it, until the clear ends or rst_n falls again
+      while (!cleared && !cut && edge_number < FIRST_BEAT_EDGE) begin
+        @(posedge clk or negedge rst_n);
+        if (!rst_n) begin
+          cut = 1'b1;
+        end else begin
+          edge_number++;
+          @(negedge clk);
+          cleared = 1'b1;
+          for (int m = 0; m < MACROS; m++) begin
+            reads = ogw_fault_pkg::read_count[m] - reads_before[m];
+            writes = ogw_fault_pkg::write_count[m] - writes_before[m];
+            reads_before[m] = ogw_fault_pkg::read_count[m];
+            writes_before[m] = ogw_fault_pkg::write_count[m];
+            if (edge_number <= RELEASE_EDGES) begin
+              release_accesses += reads + writes;
+              if (reads + writes != 0) begin
+                fail($sformatf("macro %0d accessed %0d times (%0d reads, %0d writes) on clk edge %0d (cycle %0d) %s %s",
+                               m, reads + writes, reads, writes, edge_number, cycle - 1,
+                               "after the rise of rst_n, before the release, in", name));
+              end
+            end else begin
+              clear_reads += reads;
+              table_writes[m] += writes;
+              if (reads != 0) begin
+                fail($sformatf("macro %0d read %0d times on clk edge %0d (cycle %0d) after the rise of rst_n, %s %s", m,
+                               reads, edge_number, cycle - 1, "in the table clear after", name));
+              end
+            end
+            if (TABLE_MACROS[m] && table_writes[m] < 256) cleared = 1'b0;
+          end
+        end
+      end
+
+      // Report the counts
+      $display("[%s] %s: %0d macro accesses on the %0d clk edges from the rise of rst_n to the release", test_name,
+               name, release_accesses, (edge_number < RELEASE_EDGES) ? edge_number : RELEASE_EDGES);
+      if (cut) begin
+        $display("[%s] %s: %0d macro reads in the table clear up to edge %0d, cut by rst_n falling", test_name, name,
+                 clear_reads, edge_number);
+      end else if (!cleared) begin
+        fail($sformatf("table clear after %s not finished by clk edge %0d after the rise of rst_n", name,
+                       FIRST_BEAT_EDGE));
+      end else begin
+        $display("[%s] %s: %0d macro reads in the table clear on edges %0d to %0d", test_name, name, clear_reads,
+                 RELEASE_EDGES + 1, edge_number);
+      end
+    end
+  end
+
   // Assert rst_n between clk edges, check the port gating, and release it between edges
   task automatic core_reset(input int low_cycles, input int credit_pulses, input string label);
     #(0.21 * period_ns);
@@ -2097,35 +2182,16 @@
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
@@ -2145,7 +2211,7 @@
     hout_mode = HOUT_STALLED;
     repeat (2) @(posedge clk);
     first = input_packet_start.size();
-    for (int i = 0; i < HEADERS; i++) begin
+    for (int i = 0; i < headers; i++) begin
       chosen.push_back(library_headers[(number * 11 + i) % library_headers.size()]);
       append_library_packet(chosen[i], 1'b0);
       output_end.push_back(expected_beats.size());
@@ -2169,23 +2235,58 @@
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
+    realtime reset_time;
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
@@ -2205,25 +2306,27 @@
       begin
         while (cycles_between(update_time, $realtime) < delay) @(posedge clk);
         if (moving) hout_mode = HOUT_READY;
-        // Count the forwarded headers gone when trst_n falls, or on the third TMS-high edge, which enters
-        // Test-Logic-Reset from Run-Test/Idle
+        // Count the forwarded headers gone when trst_n falls, or on the fourth TMS-high edge from Run-Test/Idle, the
+        // first in Test-Logic-Reset, where a stop by TMS takes effect
         fork
           if (by_trst) begin
             tap.reset_by_trst();
             tap.idle(1);
           end else begin
-            tap.reset_by_tms();
+            stop_by_tms(0);
           end
           begin
-            if (by_trst) @(negedge trst_n);
-            else begin
+            if (by_trst) begin
+              @(negedge trst_n);
+            end else begin
               @(posedge tms);
-              repeat (3) @(posedge tck);
+              repeat (4) @(posedge tck);
             end
+            reset_time = $realtime;
             left_at_reset = output_packets_done;
           end
         join
-        reset_cycles = cycles_between(update_time, tap.reset_time);
+        reset_cycles = cycles_between(update_time, reset_time);
         repeat (300) @(posedge clk);
         hout_mode = HOUT_READY;
         drain(label, 4000, 300);
@@ -2272,6 +2375,567 @@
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
+  // New BIST start stopped across the end of a stopped run's table clear
+  // Each trial stops a start during its drain, writes a new start while the headers taken before it still wait, raises
+  // forwarding and stops the new start by trst_n or TMS near the edge on which the first start's table clear ends. That
+  // window is one clk cycle wide and lies a fixed number of cycles after the raise of forwarding, so a calibration
+  // trial without the new start measures the delay to edge T, on which the header waiting at hin is then taken, and
+  // the other trials place the stop at offsets from T. The header must be taken within one more table clear of the
+  // stop, after the first start's clear, and every header must leave as the model says.
+  localparam int WINDOW_SELECTION = 13;
+  localparam int WINDOW_HEADERS = 30;
+  localparam int WINDOW_STOP_DELAY = 200;
+  localparam int WINDOW_RELEASE_DELAY = 50;
+  localparam logic [11:0] WINDOW_MASK = 12'hFFF;
+
+  // Bound from the stop to the header: the synchronizer, a drain of the pipeline, one table clear and the reopening
+  localparam int WINDOW_CROSSING_EDGES = 3;
+  localparam int WINDOW_DRAIN_CYCLES = 24;
+  localparam int WINDOW_CLEAR_CYCLES = 256;
+  localparam int WINDOW_REOPEN_CYCLES = 4;
+  localparam int WINDOW_BOUND = WINDOW_CROSSING_EDGES + WINDOW_DRAIN_CYCLES + WINDOW_CLEAR_CYCLES
+                                + WINDOW_REOPEN_CYCLES;
+
+  int           window_delay = -1;
+  int           window_taken = -1;
+  logic         window_tap_busy = 1'b0;
+
+  // Name an edge by its offset from edge T
+  function automatic string edge_name(input longint offset);
+    return (offset < 0) ? $sformatf("T%0d", offset) : $sformatf("T+%0d", offset);
+  endfunction
+
+  // Pull trst_n low at once with tms high, release it after the next falling tck edge, and enter Run-Test/Idle
+  task automatic stop_by_trst();
+    window_tap_busy = 1'b1;
+    tap.tms = 1'b1;
+    tap.trst_n = 1'b0;
+    tap.reset_time = $realtime;
+    @(negedge tck);
+    #3.7;
+    tap.trst_n = 1'b1;
+    tap.idle(1);
+    window_tap_busy = 1'b0;
+  endtask
+
+  // Idle in Run-Test/Idle, then reset the TAP by TMS
+  task automatic stop_by_tms(input int idle_cycles);
+    window_tap_busy = 1'b1;
+    tap.idle(idle_cycles);
+    tap.reset_by_tms();
+    window_tap_busy = 1'b0;
+  endtask
+
+  // One trial: a new start stopped between edges T+offset and T+offset+1, or the calibration without a new start
+  // Edges carry the bench's cycle count: the driver records a beat taken on edge c as cycle c, and at the falling edge
+  // after edge c the count reads c + 1. outcome returns the number of table clears before the header, 0 if none.
+  task automatic window_trial(input int number, input int offset, input logic by_trst, input logic restart,
+                              output int outcome);
+    logic [127:0] captured;
+    int chosen[$];
+    int output_end[$];
+    int flit_end[$];
+    int first;
+    int taken;
+    logic started;
+    realtime first_update;
+    realtime update_time;
+    realtime tck_edge;
+    realtime tck_period;
+    realtime reset_edge;
+    realtime edge_time;
+    longint edge_count;
+    longint release_edge;
+    longint target_edge;
+    longint stop_edge;
+    longint limit_edge;
+    longint header_edge;
+    longint last_cycle;
+    longint watch_limit;
+    longint table_writes[ogw_pkg::MACRO_BUFFER_0];
+    longint burst_writes[ogw_pkg::MACRO_BUFFER_0];
+    longint writes[ogw_pkg::MACRO_BUFFER_0];
+    longint burst_end;
+    longint clear_end;
+    int bursts;
+    int idle_cycles;
+    int reset_cycles;
+    int release_cycles;
+    logic stopped;
+    logic written;
+    string label;
+    string method;
+    string place;
+    string clear_word;
+    string written_word;
+    int errors_before;
+
+    label = $sformatf("trial %0d", number);
+    errors_before = errors;
+    method = by_trst ? "trst_n" : "TMS";
+    outcome = 0;
+    if (restart) begin
+      $display("[%s] %s: new start stopped by %s between edges %s and %s", test_name, label, method,
+               edge_name(offset), edge_name(offset + 1));
+    end else begin
+      $display("[%s] %s: calibration of edge T without a new start, bound on the header after a TAP reset %0d %s",
+               test_name, label, WINDOW_BOUND, "cycles (crossing, drain, table clear and reopening)");
+    end
+
+    start_behind_stall(WINDOW_SELECTION, label, WINDOW_HEADERS, chosen, output_end, flit_end, first, taken,
+                       first_update, started);
+    if (!started) return;
+    if (restart && window_delay < 0) begin
+      fail($sformatf("%s: no calibration of edge T", label));
+      return;
+    end
+    if (restart && taken != window_taken) begin
+      fail($sformatf("%s: %0d headers taken before the start, the calibration took %0d", label, taken, window_taken));
+      return;
+    end
+
+    // Stop the first start during its drain
+    while (cycles_between(first_update, $realtime) < WINDOW_STOP_DELAY) @(posedge clk);
+    tap.reset_by_trst();
+    tap.idle(1);
+    reset_cycles = cycles_between(first_update, tap.reset_time);
+
+    // Write the new start, or only the mask for the calibration
+    select_instruction(IR_BIST, "BIST select");
+    if (restart) expect_bist_start(WINDOW_MASK);
+    tap.shift_dr(128, bist_word(restart, WINDOW_MASK), captured);
+    update_time = tap.update_time;
+    if (captured !== 128'h0) fail($sformatf("%s: BIST register %h after the TAP reset, not zero", label, captured));
+
+    // Place the TMS reset far enough ahead, and set the raise of forwarding so that its stop edge falls between edges
+    // T+offset and T+offset+1
+    // The stop edge is the fourth TMS-high tck edge, the first in Test-Logic-Reset. A stop by TMS takes effect on it,
+    // one tck after the edge that enters the state, and the sweep's crossing check confirms that.
+    release_edge = -1;
+    stop_edge = -1;
+    if (restart && !by_trst) begin
+      tck_edge = $realtime;
+      @(posedge tck);
+      tck_period = $realtime - tck_edge;
+      tck_edge = $realtime;
+      idle_cycles = 0;
+      while (tck_edge + (idle_cycles + 4) * tck_period - update_time
+             < (WINDOW_RELEASE_DELAY + window_delay + 8) * period_ns) begin
+        idle_cycles++;
+      end
+      reset_edge = tck_edge + (idle_cycles + 4) * tck_period;
+      fork
+        stop_by_tms(idle_cycles);
+      join_none
+      @(negedge clk);
+      edge_count = cycle;
+      @(posedge clk);
+      edge_time = $realtime;
+      stop_edge = edge_count + longint'($floor((reset_edge - edge_time) / period_ns));
+      release_edge = stop_edge - offset - window_delay;
+    end
+
+    // Raise forwarding, stop the new start by trst_n, and watch the held headers leave, the table writes and the header
+    // waiting at hin
+    // A write counted at a falling edge was made on the rising edge before it.
+    if (release_edge >= 0 && release_edge <= cycle + 1) begin
+      fail($sformatf("%s: the raise of forwarding for the TMS reset falls on edge %0d, already past", label,
+                     release_edge));
+      wait (!window_tap_busy);
+      return;
+    end
+    target_edge = -1;
+    limit_edge = -1;
+    header_edge = -1;
+    release_cycles = -1;
+    stopped = !restart || !by_trst;
+    watch_limit = cycle + 10000;
+    last_cycle = -1;
+    bursts = 0;
+    burst_end = -10;
+    clear_end = -1;
+    foreach (table_writes[m]) table_writes[m] = ogw_fault_pkg::write_count[m];
+    foreach (burst_writes[m]) burst_writes[m] = 0;
+    while ((header_edge < 0 || !stopped) && (limit_edge < 0 || cycle <= limit_edge) && cycle <= watch_limit) begin
+      @(negedge clk);
+      if (release_edge < 0 && by_trst && cycles_between(update_time, $realtime) >= WINDOW_RELEASE_DELAY) begin
+        release_edge = cycle;
+      end
+      if (cycle == release_edge) begin
+        hout_mode = HOUT_READY;
+        release_cycles = cycles_between(update_time, $realtime);
+        target_edge = release_edge + window_delay;
+        if (restart && by_trst) stop_edge = target_edge + offset;
+        limit_edge = restart ? stop_edge + WINDOW_BOUND + 1 : release_edge + 4000;
+      end
+      if (restart && by_trst && cycle == stop_edge + 1) begin
+        stopped = 1'b1;
+        fork
+          stop_by_trst();
+        join_none
+      end
+      if (last_cycle < 0 && output_position >= output_end[taken - 1] && punt_position >= flit_end[taken - 1]) begin
+        last_cycle = cycle - 1;
+      end
+      written = 1'b0;
+      foreach (table_writes[m]) begin
+        writes[m] = ogw_fault_pkg::write_count[m] - table_writes[m];
+        if (writes[m] != 0) written = 1'b1;
+        table_writes[m] = ogw_fault_pkg::write_count[m];
+      end
+      if (written) begin
+        if (cycle - 1 > burst_end + 1) bursts++;
+        burst_end = cycle - 1;
+        if (bursts == 1) begin
+          clear_end = burst_end;
+          foreach (burst_writes[m]) burst_writes[m] += writes[m];
+        end
+      end
+      if (header_edge < 0 && input_first_cycle.size() > first + taken) header_edge = input_first_cycle[first + taken];
+    end
+    wait (!window_tap_busy);
+
+    // Check the calibration, or the header after the stop against the bound
+    if (!restart) begin
+      if (header_edge < 0) begin
+        fail($sformatf("%s: header at hin not taken within 4000 cycles of the raise of forwarding", label));
+        return;
+      end
+      window_delay = int'(header_edge - release_edge);
+      window_taken = taken;
+      target_edge = header_edge;
+    end
+    written_word = "new start";
+    if (!restart) written_word = "mask written";
+    $display("[%s] %s: first start stopped %0d cycles after its update, %s %0d cycles after it", test_name, label,
+             reset_cycles, written_word, cycles_between(first_update, update_time));
+    $display("[%s] %s: forwarding raised %0d cycles after the update, edge T %0d cycles later", test_name, label,
+             release_cycles, window_delay);
+    if (clear_end < 0) begin
+      fail($sformatf("%s: no table clear after the raise of forwarding", label));
+    end else begin
+      $display("[%s] %s: first table clear after the raise wrote its last entry on edge %s", test_name, label,
+               edge_name(clear_end - target_edge));
+      foreach (burst_writes[m]) begin
+        if (burst_writes[m] != 256) begin
+          fail($sformatf("%s: macro %0d written %0d times in the first table clear after the raise, expected 256",
+                         label, m, burst_writes[m]));
+        end
+      end
+    end
+    if (header_edge < 0) begin
+      fail($sformatf("%s: header at hin not taken within %0d cycles of the TAP reset after edge %s, hin_ready %b",
+                     label, WINDOW_BOUND, edge_name(offset), hin_ready));
+
+      // Reset the core and withdraw the header with the reset, so that the next trial starts clean
+      driver_enable = 1'b0;
+      clear_streams();
+      fork
+        core_reset(20, 0, label);
+        begin
+          @(negedge rst_n);
+          hin_valid = 1'b0;
+        end
+      join
+      check_ready_rise(label);
+      $display("[%s] %s: %0d errors", test_name, label, errors - errors_before);
+      return;
+    end
+    outcome = bursts;
+    place = "";
+    if (restart) begin
+      place = $sformatf(", %0d cycles after the TAP reset (bound %0d)", header_edge - stop_edge, WINDOW_BOUND);
+    end
+    clear_word = "clears";
+    if (bursts == 1) clear_word = "clear";
+    $display("[%s] %s: header taken on edge %s%s, after %0d table %s", test_name, label,
+             edge_name(header_edge - target_edge), place, bursts, clear_word);
+    if (restart && header_edge - stop_edge > WINDOW_BOUND) begin
+      fail($sformatf("%s: header at hin taken %0d cycles after the TAP reset, beyond the bound of %0d", label,
+                     header_edge - stop_edge, WINDOW_BOUND));
+    end
+    if (clear_end >= 0 && header_edge <= clear_end) begin
+      fail($sformatf("%s: header at hin taken on edge %0d, before the table clear ended on edge %0d", label,
+                     header_edge, clear_end));
+    end
+    if (last_cycle < 0 || header_edge - last_cycle < WINDOW_CLEAR_CYCLES) begin
+      fail($sformatf("%s: header at hin taken %0d cycles after the last header taken before the start had left, %s",
+                     label, header_edge - last_cycle, "too soon for a table clear of 256 cycles"));
+    end
+
+    // Drain the rest as tunnel misses
+    drain(label, 1000, 50);
+    $display("[%s] %s: %0d errors", test_name, label, errors - errors_before);
+  endtask
+
+  // Run the calibration and the trials, numbered from first_trial
+  // Offsets of the stop from edge T step one cycle at a time across the end of the first start's table clear, and the
+  // sweep must see the header both after that clear alone and after one more.
+  task automatic run_bist_stop_window(input int first_trial);
+    int trst_offsets[11] = '{-8, -7, -6, -5, -4, -3, -2, -1, 0, 1, 2};
+    int tms_offsets[5] = '{-6, -5, -4, -3, -2};
+    int outcome;
+    int seen_trst;
+    int seen_tms;
+    int number;
+
+    if (first_trial == 0) begin
+      load_library("backpressure");
+      check_miss_rule();
+    end
+    if (library_config.size() == 0 || library_headers.size() < WINDOW_HEADERS) begin
+      fail("bist_stop_window: the backpressure vectors lack the tables or 30 Geneve headers that hit them");
+      return;
+    end
+    number = first_trial;
+    window_trial(number++, 0, 1'b1, 1'b0, outcome);
+    if (window_delay < 0) return;
+    seen_trst = 0;
+    foreach (trst_offsets[t]) begin
+      window_trial(number++, trst_offsets[t], 1'b1, 1'b1, outcome);
+      if (outcome > 0) seen_trst |= 1 << (outcome > 1);
+    end
+    seen_tms = 0;
+    foreach (tms_offsets[t]) begin
+      window_trial(number++, tms_offsets[t], 1'b0, 1'b1, outcome);
+      if (outcome > 0) seen_tms |= 1 << (outcome > 1);
+    end
+
+    // Check that each sweep crossed the end of the clear
+    if (seen_trst != 3) fail("bist_stop_window: the trst_n offsets did not cross the end of the first start's clear");
+    if (seen_tms != 3) fail("bist_stop_window: the TMS offsets did not cross the end of the first start's clear");
+  endtask
+
   // Select and run
   initial begin
     $timeformat(-9, 3, "", 0);
@@ -2298,7 +2962,13 @@
       "reset": run_reset();
       "bist": run_bist();
       "bist_fault": run_bist_fault();
-      "bist_stop": run_bist_stop();
+      "bist_stop": begin
+        run_bist_stop();
+        run_bist_restart(7);
+        run_bist_stop_window(13);
+      end
+      "bist_restart": run_bist_restart(0);
+      "bist_stop_window": run_bist_stop_window(0);
       "tap": run_tap();
       "scan_capture": run_scan_capture();
       default: fail($sformatf("unknown test %s", test_name));
@@ -2306,7 +2976,7 @@
 
     // Account for every lookup read in the runs without BIST or a core reset
     case (test_name)
-      "reset", "bist", "bist_fault", "bist_stop", "tap": begin
+      "reset", "bist", "bist_fault", "bist_stop", "bist_restart", "bist_stop_window", "tap": begin
         $display("[%s] lookup macro reads not counted: BIST or a core reset", test_name);
       end
       default: check_lookup_reads();

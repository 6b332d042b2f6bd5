--- a/tb/README.rst
+++ b/tb/README.rst
@@ -38,6 +38,10 @@
        stays 0) for one more reset of each domain. Last comes a search of 257 passes over a burst at delay 2,051,
        after a core reset, so that delay bit 11 of a detection is 1. The burst is the pilot alone at zero Doppler
        with every rate hypothesis at rate 0, and the bench derives its six report words from the specification.
+   * - ``+test=stop``
+     - The model's case ``stop``: the search stop (``COMMAND`` bit 1), as eleven scenarios in sequence, with
+       ``rpt_ready`` high except where a scenario holds it low. Each scenario prints its name and its result, and
+       the run passes only if every scenario passes. See "Stop run" below.
    * - ``+test=full_search``
      - The model's case ``full_search``: two searches of 2,048 passes (16,384 delays), with ``SEARCH_PASSES``
        written as 2,048 and then as 4,095, which the search takes as 2,048. The five detections lie above delay
@@ -50,14 +54,42 @@
 or ``+ready=always`` overrides the choice above, and ``+timeout_us=N`` bounds the simulated time (4,000 us unless
 given).
 
-The eleven runs take about 24 s together on the RTL. The pass-through run takes 5 s of that and ends at about
-2,940 us of simulated time, within the default bound.
+The twelve runs take about 38 s together on the RTL. The pass-through run takes 5 s of that and ends at about
+2,940 us of simulated time, within the default bound. The stop run takes about 9 s and ends at about 6,800 us, so
+its plusargs raise the bound to 9,000 us.
 
 The ``full_search`` run simulates 38.5 ms and takes about 3 minutes, far beyond the sign-off bench's time
 budget, so no design description lists it. You run it with ``make full-search``, which builds the bench in the
 simulator with the kit's cell and memory models, passes ``+timeout_us=60000`` and fails on any report word that
 differs from the model's or a missing figure (see the project's own checks).
 
+Stop run
+--------
+
+The model is not cycle accurate, so the case tells the bench where each STOP must take effect (ops 8 and 9 in the
+case README): in a cycle of a pass, a number of cycles before the natural end, or at once while a search waits. The
+bench idles the stream and transfers the STOP packet's last word at the matching ``clk_core`` edge. It counts pass
+cycles from the transfer of the search request's last word. The specification places the ``pass_start`` decision in
+cycle 271 of a pass, but gives no latency from the request to cycle 0 of pass 0, so the bench's ``STOP_FILL`` (6
+cycles) was measured at the ports. A STOP transferred 274 cycles after the request made pass 0 the last, and one
+transferred 278 cycles after it made pass 1 the last, in P = 4 searches from eight ``clk_fe`` phases, and the same
+held 1,024 cycles later for pass 1. The stream moves one word per ``clk_fe`` cycle, so a transfer falls within
+about 2 cycles of its aim, and the scenarios keep at least 14 cycles between their aim and the decision.
+
+The natural end is taken from the calibration scenario, a search of the same window that a stop did not change,
+less the time from a STOP's last word to the done word of a waiting search that it ends (11 cycles). Every landing
+is printed, with the cycle of the pass where it fell.
+
+Besides the report words, the stop run checks:
+
+- each aimed STOP's transfer within 3 cycles of its aim, and on the side of the decision that it aimed at, 6 cycles
+  clear of it, also for a STOP sent right after a front-end reset;
+- the time of every search with ``rpt_ready`` high against the passes that its stops leave, between
+  1,024 (n - 1) + 1,335 and 1,024 (n - 1) + 2,000 cycles for n passes, from the record latency and the search time
+  in the specification, so that the time alone tells n from n + 1;
+- the STOP aimed at the natural end within 3 cycles of it;
+- at each scenario's end, the number of report words received.
+
 Checks
 ------
 
@@ -82,6 +114,8 @@
        ``pt_in_valid`` is high through every reset, so a transfer taken in reset would show. The first transfer
        after a reset is sent in the first cycle after the two-flop synchronizer releases, and with ``test_mode`` =
        1 in the first cycle after ``rst_core_n`` is released.
+   * - ``rpt_*``, stop run
+     - As listed under "Stop run". A done word of type 0xE, of a stopped search, counts as a done word.
    * - all
      - A watchdog fails the run when nothing moves for 40,000 plus 1,100 times the pass count ``clk_core`` cycles,
        or when the run outlasts its time bound. A case file that is missing, has no end action or closing word, or
@@ -113,6 +147,15 @@
   by the ``full_search`` run, outside sign-off. The long search checks one burst with the reset seeds, zero
   Doppler and zero rates. The ``full_search`` samples carry no noise, and only one value above 2,048 (4,095) is
   written.
+- The stop run aims with a fill measured on the RTL. If a design moved pass 0 by more than about 8 cycles against
+  the request, the side check, which uses the same fill, would not see it, and the report words and search times
+  would show a pass count that differs from the model's, so the scenario fails rather than passes. A stop lands on
+  the natural end only to within about 3 cycles, so one run probes only some of the cycles around it.
+- The stream moves one word per ``clk_fe`` cycle, so the stop run cannot land a STOP in one chosen ``clk_core``
+  cycle. The search unit bench (``unit/search_top_tb.sv``) drives ``search_stop`` of ``acq_search`` directly: in
+  cycle 269 and in cycle 270 of a pass, in cycle 269 of the last pass, and one cycle before, at and after the freeze
+  that starts a waiting search. Sign-off does not run it. You run it with ``tb/unit/search_run.sh search_top_tb`` in
+  the patched sources.
 - Only the pass-through run sets ``test_mode``, and there it checks the pass-through, ``fe_ready`` and the valid
   outputs in reset. No run sets ``scan_en``, and the RTL has no scan chains.
 
@@ -120,7 +163,10 @@
 ---------------
 
 These mutants of the sign-off's draws survive every run, and no test at the ports within the bench's limits can
-see them. The numbers and places are those of ``mutants/mutants.csv`` of each configuration.
+see them. The numbers and places are those of ``mutants/mutants.csv`` of each configuration. The mutant check of
+the search stop ECO's configuration leaves the same three top survivors (21, 93 and 103). In the ECO's patched
+sources the line of top 103 is ``rtl/acq_search.sv:197``, because the ports and connections that the ECO adds to
+``acq_search`` move it down.
 
 .. list-table::
    :header-rows: 1
--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -20,6 +20,23 @@
   localparam logic [14:0] PILOT_SEED_RESET = 15'h33DB;
   localparam logic [14:0] ID_SEED_RESET = 15'h02DE;
 
+  // Stop landings
+  // The specification places the pass_start decision in cycle 271 of a pass, but gives no latency from the
+  // request to cycle 0 of pass 0. STOP_FILL was measured at the ports: a STOP whose last word is transferred
+  // STOP_FILL clk_core cycles after the last word of the search request takes effect in cycle 0 of pass 0.
+  localparam int STOP_FILL = 6;
+  localparam int PASS_CYCLES = 1024;
+  localparam int LAST_STOP_CYCLE = 269;
+  localparam int LANDING_MARGIN = 6;
+  localparam int LANDING_PRECISION = 3;
+
+  // Search time against the pass count, from the specification's figures
+  // The last pass's record leaves 1,064 cycles after its pulse in cycle 271. The tail after the last pulse, with
+  // the fill before pass 0, stays below 17,200 - 15 x 1,024 = 1,840 cycles. 160 cycles more are allowed, because
+  // the specification gives these figures as approximate.
+  localparam int SEARCH_TAIL_MIN = 271 + 1064;
+  localparam int SEARCH_TAIL_MAX = 2000;
+
   // Ports
   logic        clk_core;
   logic        clk_fe;
@@ -71,6 +88,7 @@
   int unsigned timeout_us = 4000;
   int unsigned ready_percent = 75;
   logic        is_passthrough = 1'b0;
+  logic        is_stop_run = 1'b0;
   logic        ready_random = 1'b0;
 
   // Case data
@@ -105,6 +123,31 @@
   logic [6:0]  packet_address = 7'd0;
   logic [20:0] packet_value = 21'd0;
 
+  // Stop run: landings, calibration and scenarios
+  int          aim_cycle = 0;
+  int          landing_kind = 0;
+  int          landing_pass = 0;
+  longint      landing_edge = 0;
+  logic        landing_direct = 1'b0;
+  int          landed_pass = 0;
+  int          landed_cycle = 0;
+  longint      end_stop_edge = 0;
+  int          end_stop_aim = 0;
+  int          full_passes = 0;
+  int          expected_passes = 0;
+  logic        search_stopped = 1'b0;
+  logic        held_since_request = 1'b0;
+  logic        timing_wait_stop = 1'b0;
+  longint      wait_stop_edge = 0;
+  longint      natural_cycles = 0;
+  longint      wait_stop_cycles = 0;
+  string       scenario_name = "";
+  logic        scenario_open = 1'b0;
+  int          scenario_errors = 0;
+  int          scenario_first = 0;
+  int          scenarios_passed = 0;
+  int          scenarios_failed = 0;
+
   // Reset bookkeeping for the port checks
   int          fe_edges_since_fe_release = 0;
   int          core_edges_since_core_release = 0;
@@ -147,10 +190,13 @@
   endfunction
 
   // Count a failed check; Verilator stops at the first $error
+  // The stop run goes on after a failure, so that every scenario reports its result.
   task automatic fail(input string message);
     errors++;
     $display("BENCH FAIL at %.0f ns: %s", $realtime, message);
-    $error("%s", message);
+    if (!is_stop_run) begin
+      $error("%s", message);
+    end
   endtask
 
   // Settings and clocks
@@ -163,8 +209,9 @@
     void'($value$plusargs("ready_percent=%d", ready_percent));
     void'($value$plusargs("period_ns=%f", core_period_ns));
     is_passthrough = (test_name == "passthrough");
+    is_stop_run = (test_name == "stop");
     ready_random = (ready_mode == "random")
-                   || (ready_mode == "" && test_name != "workload" && test_name != "full_search");
+                   || (ready_mode == "" && test_name != "workload" && test_name != "full_search" && !is_stop_run);
 
     // Seed each generator apart
     random_ready = xorshift(32'h9E3779B9 ^ seed);
@@ -270,17 +317,87 @@
 
   // Follow the register writes that the timing checks need
   task automatic note_write(input logic [6:0] address, input logic [20:0] value);
+    logic requested;
+
     if (address == 7'h01) begin
       search_passes = (value[11:0] == 12'd0) ? 1 : ((value[11:0] > 12'd2048) ? 2048 : int'(value[11:0]));
       $display("acq_tb: SEARCH_PASSES = %0d", search_passes);
     end
+    requested = 1'b0;
     if (address == 7'h08 && value[0]) begin
       $display("acq_tb: search request transferred at %.0f ns, after %0d sample words", $realtime, samples_sent);
+      requested = !measuring;
       if (!measuring) begin
         measuring = 1'b1;
         request_edge = core_edges;
+        full_passes = search_passes;
+        expected_passes = search_passes;
+        search_stopped = 1'b0;
+        held_since_request = hold_ready_low;
       end
     end
+    if (landing_kind != 0) begin
+      note_landing();
+    end
+    if (address == 7'h08 && value[1] && !requested) begin
+      note_stop();
+    end
+  endtask
+
+  // Follow a STOP as the specification judges it, for the search-time check
+  task automatic note_stop();
+    if (measuring) begin
+      $display("acq_tb: STOP transferred at %.0f ns, %0d clk_core cycles after the search request", $realtime,
+               core_edges - request_edge);
+    end else begin
+      $display("acq_tb: STOP transferred at %.0f ns, with no search request outstanding", $realtime);
+    end
+    if (timing_wait_stop) begin
+      timing_wait_stop = 1'b0;
+      wait_stop_edge = core_edges;
+    end
+    if (landing_kind == 1 && measuring && !search_stopped) begin
+      if (landed_pass < expected_passes - 1
+          || (landed_pass == expected_passes - 1 && landed_cycle <= LAST_STOP_CYCLE)) begin
+        expected_passes = (landed_cycle <= LAST_STOP_CYCLE) ? landed_pass + 1 : landed_pass + 2;
+        search_stopped = 1'b1;
+      end
+    end
+    if (landing_kind == 2) begin
+      end_stop_edge = core_edges;
+      end_stop_aim = aim_cycle;
+    end
+    if (landing_kind == 0 || landing_kind == 3) begin
+      search_stopped = 1'b1;
+      expected_passes = -1;
+    end
+  endtask
+
+  // Report where a write landed, and check that it kept to the side of the pass_start decision that it aimed at
+  task automatic note_landing();
+    longint offset;
+    logic   late;
+
+    if (landing_kind == 1) begin
+      offset = core_edges - (request_edge + STOP_FILL);
+      landed_pass = int'(offset / PASS_CYCLES);
+      landed_cycle = int'(offset % PASS_CYCLES);
+      late = (landed_cycle > LAST_STOP_CYCLE);
+      $display("acq_tb: write takes effect in cycle %0d of pass %0d (aimed at cycle %0d of pass %0d)", landed_cycle,
+               landed_pass, aim_cycle, landing_pass);
+      if (landing_direct && (core_edges > landing_edge + LANDING_PRECISION
+                             || core_edges + LANDING_PRECISION < landing_edge)) begin
+        fail($sformatf("write transferred %0d clk_core cycles away from its aim", core_edges - landing_edge));
+      end
+      if (landed_pass != landing_pass || late != (aim_cycle > LAST_STOP_CYCLE)
+          || (landed_cycle > LAST_STOP_CYCLE - LANDING_MARGIN
+              && landed_cycle <= LAST_STOP_CYCLE + LANDING_MARGIN)) begin
+        fail("write left the side of the pass_start decision that it aimed at");
+      end
+    end else if (landing_kind == 2) begin
+      $display("acq_tb: write transferred %0d clk_core cycles from its aim, %0d cycles before the natural end",
+               core_edges - landing_edge, aim_cycle);
+    end
   endtask
 
   // Present a stream word and wait for its transfer
@@ -358,6 +475,9 @@
     while (index < stream_length) begin
       action = stream[index][19:16];
       argument = stream[index][15:0];
+      if (action != 4'h0 && action != 4'h2 && action != 4'h7 && action != 4'h9) begin
+        landing_kind = 0;
+      end
       case (action)
         4'h0: begin
           send_word(argument);
@@ -368,10 +488,11 @@
           while (done_seen <= done_waited) begin
             @(posedge clk_fe);
           end
-          done_waited = done_seen;
+          done_waited++;
           activity++;
         end
         4'h2: begin
+          landing_direct = 1'b0;
           reset_front_end(int'(argument), stream[index + 1][19:16] == 4'h0, stream[index + 1][15:0]);
         end
         4'h3: begin
@@ -387,6 +508,7 @@
         4'h5: begin
           $display("acq_tb: rpt_ready held low from %.0f ns", $realtime);
           hold_ready_low = 1'b1;
+          held_since_request = 1'b1;
         end
         4'h6: begin
           $display("acq_tb: rpt_ready released at %.0f ns", $realtime);
@@ -400,6 +522,19 @@
             send_word(last_sent);
           end
         end
+        4'h8: begin
+          aim_cycle = int'(argument);
+        end
+        4'h9: begin
+          wait_landing(argument);
+          landing_direct = 1'b1;
+        end
+        4'hA: begin
+          name_scenario(argument);
+        end
+        4'hB: begin
+          end_scenario(int'(argument));
+        end
         4'hF: begin
           idle_stream();
         end
@@ -412,6 +547,80 @@
     $display("acq_tb: stream done, %0d words sent (%0d samples), at %.0f ns", words_sent, samples_sent, $realtime);
   endtask
 
+  // Wait until a write whose last word is the next stream word takes effect at the landing
+  // The next word is presented at the following falling edge of clk_fe and transferred at the rising edge after
+  // it, about 5.9 clk_core cycles after the last edge of the loop, so the transfer falls within 2.1 cycles of the aim.
+  task automatic wait_landing(input logic [15:0] target);
+    idle_stream();
+    if (target == 16'hFFFE) begin
+      landing_kind = 3;
+      timing_wait_stop = 1'b1;
+      return;
+    end
+    if (!measuring) begin
+      fail("a landing in a search needs a search request whose done word is still to come");
+      return;
+    end
+    if (target == 16'hFFFF) begin
+      if (natural_cycles == 0 || wait_stop_cycles == 0) begin
+        fail("a landing at the natural end needs an unchanged search and a stop while waiting before it");
+        return;
+      end
+      landing_kind = 2;
+      landing_edge = request_edge + natural_cycles - wait_stop_cycles - aim_cycle;
+    end else begin
+      if (aim_cycle > LAST_STOP_CYCLE - LANDING_MARGIN && aim_cycle <= LAST_STOP_CYCLE + LANDING_MARGIN) begin
+        fail($sformatf("cycle %0d lies within %0d cycles of the pass_start decision", aim_cycle, LANDING_MARGIN));
+      end
+      landing_kind = 1;
+      landing_pass = int'(target);
+      landing_edge = request_edge + STOP_FILL + longint'(PASS_CYCLES) * target + aim_cycle;
+    end
+    if (core_edges + 6 > landing_edge) begin
+      fail($sformatf("landing %0d clk_core cycles after the request has passed", landing_edge - request_edge));
+    end
+    while (core_edges + 8 < landing_edge) begin
+      @(negedge clk_fe);
+    end
+  endtask
+
+  // Append two characters to the name of the next scenario
+  task automatic name_scenario(input logic [15:0] characters);
+    if (!scenario_open) begin
+      scenario_open = 1'b1;
+      scenario_name = "";
+      scenario_errors = errors;
+      scenario_first = reports_received;
+    end
+    for (int i = 1; i >= 0; i--) begin
+      if (characters[8 * i +: 8] != 8'h00) begin
+        scenario_name = {scenario_name, string'(characters[8 * i +: 8])};
+      end
+    end
+  endtask
+
+  // Judge a scenario once its report words have had time to arrive
+  task automatic end_scenario(input int words);
+    idle_stream();
+    repeat (200) @(posedge clk_core);
+    if (reports_received != words) begin
+      fail($sformatf("scenario %s: %0d report words received by its end, expected %0d", scenario_name,
+                     reports_received, words));
+    end
+    if (errors == scenario_errors) begin
+      scenarios_passed++;
+      if (words > scenario_first) begin
+        $display("acq_tb: scenario %s: PASS, report words %0d to %0d", scenario_name, scenario_first + 1, words);
+      end else begin
+        $display("acq_tb: scenario %s: PASS, no report word", scenario_name);
+      end
+    end else begin
+      scenarios_failed++;
+      $display("acq_tb: scenario %s: FAIL, %0d errors", scenario_name, errors - scenario_errors);
+    end
+    scenario_open = 1'b0;
+  endtask
+
   // Send one configuration packet
   task automatic send_packet(input logic [6:0] address, input logic [20:0] value);
     send_word({8'h80, 1'b1, address});
@@ -597,6 +806,12 @@
     end
     $display("acq_tb: %0d stream words, %0d report words, %0d pass-through words and %0d releases checked, %0d errors",
              words_sent, reports_received, pass_words, releases_checked, errors);
+    if (is_stop_run) begin
+      $display("acq_tb: %0d scenarios passed, %0d failed", scenarios_passed, scenarios_failed);
+      if (scenarios_passed == 0 || scenario_open) begin
+        fail("the stop run needs scenarios, each closed by op B");
+      end
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -693,10 +908,21 @@
     end
 
     // Measure the search time
-    if (measuring && rpt_valid === 1'b1 && rpt_data[31:28] == 4'hF) begin
+    // A done word of type 0xE, of a stopped search, ends the measure too.
+    if (rpt_valid === 1'b1 && rpt_data[31:29] == 3'b111 && timing_wait_stop == 1'b0 && wait_stop_edge != 0) begin
+      wait_stop_cycles = core_edges - wait_stop_edge;
+      wait_stop_edge = 0;
+      $display("acq_tb: done word on rpt_data %0d clk_core cycles after the STOP that ended a waiting search",
+               wait_stop_cycles);
+    end
+    if (measuring && rpt_valid === 1'b1 && rpt_data[31:29] == 3'b111) begin
       measuring = 1'b0;
       $display("acq_tb: done word on rpt_data %0d clk_core cycles after the search request",
                core_edges - request_edge);
+      if (is_stop_run) begin
+        check_search_time(core_edges - request_edge, rpt_data[31:28]);
+        check_end_landing();
+      end
       if (test_name == "workload" && !measured) begin
         $display("FIGURE search_cycles %0d", core_edges - request_edge);
       end
@@ -717,7 +943,7 @@
         $display("acq_tb: report word %0d of %0d: %08h at %.0f ns", reports_received + 1, expect_length, rpt_data,
                  $realtime);
       end
-      if (rpt_data[31:28] == 4'hF) begin
+      if (rpt_data[31:29] == 3'b111) begin
         done_seen++;
       end
       reports_received++;
@@ -725,6 +951,49 @@
     end
   endtask
 
+  // Check that a STOP aimed at the natural end met it
+  // A STOP that ends a waiting search at once reaches rpt_data wait_stop_cycles after its last word, so one that
+  // lands on the natural end is that far ahead of the done word.
+  task automatic check_end_landing();
+    longint before_end;
+
+    if (end_stop_edge == 0) begin
+      return;
+    end
+    before_end = core_edges - end_stop_edge - wait_stop_cycles;
+    end_stop_edge = 0;
+    $display("acq_tb: STOP took effect %0d clk_core cycles before the natural end (aimed at %0d)", before_end,
+             end_stop_aim);
+    if (before_end > end_stop_aim + LANDING_PRECISION || before_end + LANDING_PRECISION < end_stop_aim) begin
+      fail($sformatf("STOP aimed at %0d cycles before the natural end landed %0d cycles before it", end_stop_aim,
+                     before_end));
+    end
+  endtask
+
+  // Check a search's time against the passes that its stops leave, and keep an unchanged one as calibration
+  task automatic check_search_time(input longint cycles, input logic [3:0] kind);
+    longint lower;
+    longint upper;
+
+    if (held_since_request || hold_ready_low) begin
+      return;
+    end
+    if (kind == 4'hF && expected_passes == full_passes) begin
+      natural_cycles = cycles;
+    end
+    if (expected_passes <= 0) begin
+      return;
+    end
+    lower = longint'(PASS_CYCLES) * (expected_passes - 1) + SEARCH_TAIL_MIN;
+    upper = longint'(PASS_CYCLES) * (expected_passes - 1) + SEARCH_TAIL_MAX;
+    if (cycles < lower || cycles > upper) begin
+      fail($sformatf("search of %0d passes took %0d clk_core cycles, outside %0d to %0d", expected_passes, cycles,
+                     lower, upper));
+    end else begin
+      $display("acq_tb: search time %0d clk_core cycles fits %0d passes", cycles, expected_passes);
+    end
+  endtask
+
   // Compare the pass-through with its reference
   task automatic check_passthrough();
     if (pt_out_valid !== stage2_valid) begin
--- a/tb/unit/search_top_tb.sv
+++ b/tb/unit/search_top_tb.sv
@@ -33,6 +33,9 @@
   logic         detection_valid;
   logic [159:0] detection_words;
   logic         search_done;
+  logic         search_stop;
+  logic         report_has_free;
+  logic         search_stopped;
 
   // Two register stages to the partitions, then their boundary registers
   logic [31:0]  spine_data;
@@ -68,6 +71,8 @@
     .rst_n           (rst_n),
     .scan_en         (1'b0),
     .search_request  (search_request),
+    .search_stop     (search_stop),
+    .report_has_free (report_has_free),
     .cfg_passes      (cfg_passes),
     .cfg_threshold   (cfg_threshold),
     .cfg_pilot_seed  (cfg_pilot_seed),
@@ -93,7 +98,8 @@
     .cand_valid      (cand_valid),
     .detection_valid (detection_valid),
     .detection_words (detection_words),
-    .search_done     (search_done)
+    .search_done     (search_done),
+    .search_stopped  (search_stopped)
   );
 
   acq_broadcast u_spine (
@@ -188,6 +194,11 @@
   int           detections_seen;
   int           next_record;
   bit           searching;
+  bit           stopped_expected;
+
+  // Where run_search stops a search: nowhere, in a cycle of a pass, or a cycle away from the freeze
+  localparam int NO_STOP = -1;
+  localparam int STOP_AT_FREEZE = -2;
 
   // Check every sum at the partitions against the specification's segment sum
   // Block 0 of pass k must be complete before its pass_start, block 1 within 512 cycles after it,
@@ -319,6 +330,11 @@
     end
     if (rst_n && search_done) begin
       done_cycle = cycle;
+      if (searching && search_stopped !== stopped_expected) begin
+        $display("cycle %0d: search_stopped %b with search_done, expected %b", cycle, search_stopped,
+                 stopped_expected);
+        errors++;
+      end
       if (last_detection_cycle >= 0 && cycle - last_detection_cycle < 8) begin
         $display("search_done %0d cycles after a detection", cycle - last_detection_cycle);
         errors++;
@@ -424,13 +440,32 @@
     end
   endtask
 
+  // Assert search_stop for one cycle
+  task automatic pulse_stop();
+    search_stop = 1'b1;
+    @(posedge clk);
+    #1;
+    search_stop = 1'b0;
+  endtask
+
   // Request a search, freeze the ring and wait for search_done
-  task automatic run_search(input int pass_count, input int detect_style, input string name);
+  // A stop in cycle 269 of pass k or earlier makes pass k the last, a later one pass k + 1. With STOP_AT_FREEZE,
+  // stop_cycle counts from the freeze: a stop before it ends the waiting search without a pass, and one from the
+  // freeze on makes pass 0 the last.
+  task automatic run_search(input int pass_count, input int detect_style, input string name,
+                            input int stop_pass = NO_STOP, input int stop_cycle = 0);
     int write_addr;
     int start_cycle;
     int timeout;
     passes = pass_count;
-    window_words = (passes + 1) / 2 + 512;
+    if (stop_pass == STOP_AT_FREEZE) begin
+      passes = (stop_cycle < 0) ? 0 : 1;
+    end else if (stop_pass >= 0) begin
+      passes = (stop_cycle <= 269) ? stop_pass + 1 : stop_pass + 2;
+    end
+    passes = (passes < pass_count) ? passes : pass_count;
+    stopped_expected = (passes < pass_count);
+    window_words = (pass_count + 1) / 2 + 512;
     threshold = 21'($urandom_range(0, 3) == 0 ? 1001 : $urandom_range(0, 3));
     pilot_seed = 15'($urandom_range(1, 32767));
     id_seed = 15'($urandom_range(1, 32767));
@@ -471,7 +506,7 @@
     detections_seen = 0;
 
     // Request with the settings, then change them: the search keeps its copies
-    cfg_passes = 12'(passes);
+    cfg_passes = 12'(pass_count);
     cfg_threshold = threshold;
     cfg_pilot_seed = pilot_seed;
     cfg_id_seed = id_seed;
@@ -502,9 +537,21 @@
     search_request = 1'b0;
     repeat ($urandom_range(0, 30)) @(posedge clk);
     #1;
+    if (stop_pass == STOP_AT_FREEZE && stop_cycle < 0) begin
+      pulse_stop();
+    end
     ring_write_addr = 11'(write_addr);
     ring_frozen = 1'b1;
     frozen_cycle = cycle;
+
+    // A waiting search starts one cycle after the freeze, in the cycle that registers a stop of the freeze cycle
+    if (stop_pass == STOP_AT_FREEZE && stop_cycle >= 0) begin
+      repeat (stop_cycle) begin
+        @(posedge clk);
+        #1;
+      end
+      pulse_stop();
+    end
     repeat (3) @(posedge clk);
     #1;
     if (search_waiting) begin
@@ -515,10 +562,32 @@
     // A request while running is ignored too
     repeat (100) @(posedge clk);
     #1;
-    search_request = 1'b1;
-    @(posedge clk);
-    #1;
-    search_request = 1'b0;
+    if (passes > 0) begin
+      search_request = 1'b1;
+      @(posedge clk);
+      #1;
+      search_request = 1'b0;
+    end
+
+    // Count the stop's cycle from the pulse of pass 0, which leaves the search in cycle 272 of the pass
+    if (stop_pass >= 0) begin
+      timeout = 0;
+      while (!pass_start && timeout < 1000) begin
+        @(posedge clk);
+        #1;
+        timeout++;
+      end
+      if (!pass_start) begin
+        $display("%s: no pass_start to count the stop from", name);
+        errors++;
+      end else begin
+        repeat (1024 * stop_pass + stop_cycle - 272) begin
+          @(posedge clk);
+          #1;
+        end
+        pulse_stop();
+      end
+    end
 
     timeout = 0;
     while (done_cycle < 0 && timeout < 1100 * passes + 3000) begin
@@ -538,8 +607,8 @@
       $display("%s: %0d passes seen", name, pass_seen + 1);
       errors++;
     end
-    $display("search_top_tb: %s: P %0d, %0d detections, %0d cycles from the freeze to search_done, %0d errors",
-             name, passes, detections_seen, done_cycle - frozen_cycle, errors);
+    $display("search_top_tb: %s: %0d of %0d passes, %0d detections, %0d cycles from freeze to search_done, %0d errors",
+             name, passes, pass_count, detections_seen, done_cycle - frozen_cycle, errors);
 
     // Release the ring a few cycles after the done word
     repeat ($urandom_range(2, 6)) @(posedge clk);
@@ -649,6 +718,9 @@
     searching = 1'b0;
     rst_n = 1'b0;
     search_request = 1'b0;
+    search_stop = 1'b0;
+    report_has_free = 1'b1;
+    stopped_expected = 1'b0;
     ring_frozen = 1'b0;
     ring_write_addr = '0;
     cfg_passes = 12'd16;
@@ -674,6 +746,16 @@
     check_clamps();
     run_search(4, 1, "after the clamped settings");
 
+    // Stop on either side of the pass_start decision and of the start
+    run_search(4, 1, "stop in cycle 269 of pass 1", 1, 269);
+    run_search(4, 1, "stop in cycle 270 of pass 1", 1, 270);
+    run_search(4, 1, "stop in pass 0 after its pulse", 0, 300);
+    run_search(3, 1, "stop in cycle 269 of the last pass", 2, 269);
+    run_search(3, 1, "stop in cycle 270 of the pass before the last", 1, 270);
+    run_search(4, 1, "stop in the cycle before the freeze", STOP_AT_FREEZE, -1);
+    run_search(4, 1, "stop in the freeze cycle", STOP_AT_FREEZE, 0);
+    run_search(4, 1, "stop in the cycle after the freeze", STOP_AT_FREEZE, 1);
+
     $display("search_top_tb: %0d errors", errors);
     if (errors == 0) begin
       $display("PASS");

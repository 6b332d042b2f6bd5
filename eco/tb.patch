--- a/design.json
+++ b/design.json
@@ -87,7 +87,7 @@
       "+test=early_start +seed=4",
       "+test=config_during_search +seed=5",
       "+test=backpressure +seed=6",
-      "+test=reset_fe +seed=7",
+      "+test=reset_fe +seed=7 +then=cut_count",
       "+test=reset_core +seed=8",
       "+test=fe_reset_capture +seed=9",
       "+test=passthrough +seed=10",
--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -135,6 +135,10 @@
   logic        is_stop_run = 1'b0;
   logic        is_partition = 1'b0;
   logic        ready_random = 1'b0;
+  string       then_test = "";
+  logic        is_cut_count = 1'b0;
+  logic        run_cut_count = 1'b0;
+  logic        cut_phase = 1'b0;
 
   // Case data
   logic [19:0] stream [STREAM_DEPTH];
@@ -215,6 +219,11 @@
   int          last_activity = 0;
   int          idle_cycles = 0;
 
+  // Cut-count run: its report words, cuts sent and the edge of an rpt_ready pulse
+  logic [31:0] cut_words [$];
+  int          cuts_sent = 0;
+  longint      ready_pulse_edge = -1;
+
   // Step a xorshift generator
   function automatic logic [31:0] xorshift(input logic [31:0] state);
     logic [31:0] next;
@@ -236,11 +245,11 @@
   endfunction
 
   // Count a failed check; Verilator stops at the first $error
-  // The stop run goes on after a failure, so that every scenario reports its result.
+  // The stop run and the cut-count run go on after a failure, so that every scenario reports its result.
   task automatic fail(input string message);
     errors++;
     $display("BENCH FAIL at %.0f ns: %s", $realtime, message);
-    if (!is_stop_run) begin
+    if (!is_stop_run && !cut_phase) begin
       $error("%s", message);
     end
   endtask
@@ -255,7 +264,10 @@
     void'($value$plusargs("ready_percent=%d", ready_percent));
     void'($value$plusargs("period_ns=%f", core_period_ns));
     void'($value$plusargs("long_cuts=%d", long_cuts));
+    void'($value$plusargs("then=%s", then_test));
     is_passthrough = (test_name == "passthrough");
+    is_cut_count = (test_name == "cut_count");
+    run_cut_count = is_cut_count || (then_test == "cut_count");
     is_stop_run = (test_name == "stop");
     is_partition = (test_name == "partition");
     ready_random = (ready_mode == "random")
@@ -299,7 +311,7 @@
     for (int i = 0; i < EXPECT_DEPTH; i++) begin
       expected[i] = EXPECT_UNREAD;
     end
-    if (is_passthrough || is_partition) begin
+    if (is_passthrough || is_partition || is_cut_count) begin
       expected[0] = 32'h0;
       return;
     end
@@ -347,6 +359,9 @@
     if (word[15:8] != 8'h80) begin
       samples_sent++;
     end else if (word[7]) begin
+      if (packet_state != 0) begin
+        cuts_sent++;
+      end
       packet_state = 1;
       packet_address = word[6:0];
       packet_value = 21'd0;
@@ -834,6 +849,372 @@
     play_long_search();
   endtask
 
+  // Cut-count run: settings and helpers
+  // A stopped waiting search gives a done word within a few cycles and needs no window, so the run makes most of
+  // its done words that way. The sweeps hold rpt_ready low with the report FIFO full, so that a stopped search
+  // writes its done word only after a one-cycle pulse of rpt_ready frees an entry, which puts the done word's
+  // cycle under the bench's control.
+  localparam int SWEEP_FILL = 16;
+  localparam int HEADER_FIRST = 4;
+  localparam int HEADER_LAST = 28;
+  localparam int HEADER_ROUNDS = 2;
+  localparam int RESET_FIRST = -8;
+  localparam int RESET_LAST = 8;
+  localparam int RESET_PULSE_LEAD = 8;
+
+  int          sweep_offsets [$];
+  int          cuts_marked = 0;
+  int          cut_scenario_errors = 0;
+  string       cut_scenario_name = "";
+
+  // Open a packet of RATE_STEP, whose header a later header cuts
+  task automatic open_packet();
+    send_word({8'h80, 1'b1, 7'h06});
+  endtask
+
+  // Cut count packets, then complete the last one, so that the parser ends idle
+  task automatic send_cuts(input int count);
+    repeat (count) begin
+      open_packet();
+    end
+    send_packet(7'h06, 21'd0);
+  endtask
+
+  // Send random sample words, never a packet word
+  task automatic send_samples(input int count);
+    repeat (count) begin
+      random_stream = xorshift(random_stream);
+      send_word({random_stream[15:8] == 8'h80 ? 8'h7F : random_stream[15:8], random_stream[7:0]});
+    end
+  endtask
+
+  // Wait for the next report word of the run
+  task automatic next_cut_word(output logic [31:0] word);
+    int waited;
+
+    idle_stream();
+    waited = 0;
+    while (cut_words.size() == 0 && waited < 4000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (cut_words.size() == 0) begin
+      fail("cut count: no report word within 4,000 clk_core cycles");
+      word = 32'h0;
+    end else begin
+      word = cut_words.pop_front();
+    end
+  endtask
+
+  // Compare a done word of a search that no detection or dropped sample touched
+  task automatic check_done_word(input logic [31:0] word, input logic [3:0] kind, input int cuts, input string what);
+    logic [31:0] want;
+
+    want = {kind, 8'd0, 12'd0, 8'(cuts)};
+    if (word !== want) begin
+      fail($sformatf("cut count, %s: done word %08h, expected %08h (%0d cut packets)", what, word, want, cuts));
+    end else begin
+      $display("acq_tb: cut count, %s: done word %08h", what, word);
+    end
+  endtask
+
+  // Request a search and stop it while it waits; its done word must count the cuts sent since the last one
+  task automatic stopped_search(input int cuts, input string what);
+    logic [31:0] word;
+
+    if (cuts_sent - cuts_marked != cuts) begin
+      fail($sformatf("cut count, %s: the bench sent %0d cuts, the scenario means %0d", what, cuts_sent - cuts_marked,
+                     cuts));
+    end
+    send_packet(7'h08, 21'd1);
+    send_packet(7'h08, 21'd2);
+    next_cut_word(word);
+    check_done_word(word, 4'hE, (cuts > 255) ? 255 : cuts, what);
+    cuts_marked = cuts_sent;
+  endtask
+
+  task automatic begin_cut_scenario(input string name);
+    cut_scenario_name = name;
+    cut_scenario_errors = errors;
+    $display("acq_tb: cut count scenario: %s", name);
+  endtask
+
+  task automatic end_cut_scenario();
+    if (errors == cut_scenario_errors) begin
+      $display("acq_tb: cut count scenario %s: PASS", cut_scenario_name);
+    end else begin
+      $display("acq_tb: cut count scenario %s: FAIL, %0d errors", cut_scenario_name, errors - cut_scenario_errors);
+    end
+  endtask
+
+  // Wait until the falling edge of clk_core before rising edge number target
+  task automatic wait_core_edge(input longint target);
+    while (core_edges + 1 < target) begin
+      @(negedge clk_core);
+    end
+  endtask
+
+  // Fill the report FIFO with the done words of stopped searches while rpt_ready is low
+  task automatic fill_report_fifo();
+    int waited;
+
+    waited = 0;
+    while (rpt_valid === 1'b1 && waited < 4000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (rpt_valid === 1'b1) begin
+      fail("cut count: the report FIFO does not empty before a sweep");
+    end
+    hold_ready_low = 1'b1;
+    repeat (SWEEP_FILL) begin
+      send_packet(7'h08, 21'd1);
+      send_packet(7'h08, 21'd2);
+      idle_stream();
+      repeat (4) @(posedge clk_fe);
+    end
+    sweep_offsets.delete();
+  endtask
+
+  // One trial of the header sweep: a header cuts a packet near the done word that an rpt_ready pulse lets in
+  // The pulse comes offset cycles after the transfer of the STOP's last word, and the cutting header follows that
+  // transfer by three clk_fe cycles, about 12 clk_core cycles.
+  task automatic header_trial(input int offset);
+    send_packet(7'h08, 21'd1);
+    send_packet(7'h08, 21'd2);
+    ready_pulse_edge = core_edges + offset;
+    idle_stream();
+    @(posedge clk_fe);
+    open_packet();
+    send_packet(7'h06, 21'd0);
+    idle_stream();
+    wait_core_edge(ready_pulse_edge + 4);
+    sweep_offsets.push_back(offset);
+  endtask
+
+  // One trial of the reset sweep: rst_fe_n cuts the open packet offset cycles after an rpt_ready pulse
+  // Both act at a chosen rising edge of clk_core, so the distance between the cut and the done word is exact.
+  task automatic reset_trial(input int offset);
+    longint pulse;
+
+    send_packet(7'h08, 21'd1);
+    send_packet(7'h08, 21'd2);
+    open_packet();
+    idle_stream();
+    repeat (8) @(posedge clk_fe);
+    pulse = core_edges + RESET_PULSE_LEAD - RESET_FIRST;
+    ready_pulse_edge = pulse;
+    wait_core_edge(pulse + offset);
+    #1;
+    rst_fe_n = 1'b0;
+    wait_core_edge(pulse + RESET_LAST + 4);
+    repeat (3) @(posedge clk_fe);
+    @(negedge clk_fe);
+    rst_fe_n = 1'b1;
+    sweep_offsets.push_back(offset);
+  endtask
+
+  // Judge a sweep from its done words: the fill, one a trial, and one more that collects the last trial's cut
+  // A trial's cut is in its own done word (in_own = 1) or in the next one, so the count of trial i's done word
+  // is in_own(i) + 1 - in_own(i-1). A lost cut drives in_own below 0 and a doubled cut above 1. The lowest offset
+  // must give low_in and the highest the other outcome.
+  task automatic judge_sweep(input string name, input int low_in, input logic exact);
+    logic [31:0] word;
+    int          trials;
+    int          lowest;
+    int          highest;
+    int          counted;
+    int          in_own;
+    int          previous;
+    int          changes;
+    int          faults;
+    string       pattern;
+    string       place;
+
+    hold_ready_low = 1'b0;
+    trials = sweep_offsets.size();
+    lowest = sweep_offsets[0];
+    highest = sweep_offsets[0];
+    foreach (sweep_offsets[i]) begin
+      lowest = (sweep_offsets[i] < lowest) ? sweep_offsets[i] : lowest;
+      highest = (sweep_offsets[i] > highest) ? sweep_offsets[i] : highest;
+    end
+    faults = 0;
+    for (int i = 0; i < SWEEP_FILL; i++) begin
+      next_cut_word(word);
+      faults += (word !== 32'hE0000000);
+      if (word !== 32'hE0000000 && faults == 1) begin
+        fail($sformatf("cut count, %s: fill word %0d is %08h, expected E0000000", name, i, word));
+      end
+    end
+    if (faults > 1) begin
+      fail($sformatf("cut count, %s: %0d fill words differ from E0000000", name, faults));
+    end
+
+    // Follow each trial's cut, and report the first few faults
+    counted = 0;
+    previous = 1;
+    changes = 0;
+    faults = 0;
+    pattern = "";
+    for (int i = 0; i < trials; i++) begin
+      next_cut_word(word);
+      if (word[31:8] !== 24'hE00000) begin
+        fail($sformatf("cut count, %s: done word of trial %0d is %08h, expected E00000xx", name, i, word));
+      end
+      counted += int'(word[7:0]);
+      in_own = int'(word[7:0]) - 1 + previous;
+      faults += (in_own < 0 || in_own > 1);
+      if (in_own < 0 && faults <= 4) begin
+        fail($sformatf("cut count, %s: trial %0d (offset %0d) counts %0d, so its cut or the one before was lost",
+                       name, i, sweep_offsets[i], word[7:0]));
+      end else if (in_own > 1 && faults <= 4) begin
+        fail($sformatf("cut count, %s: trial %0d (offset %0d) counts %0d, so the cut before was counted twice",
+                       name, i, sweep_offsets[i], word[7:0]));
+      end
+      in_own = (in_own < 0) ? 0 : (in_own > 1) ? 1 : in_own;
+      if ((sweep_offsets[i] == lowest && in_own != low_in) || (sweep_offsets[i] == highest && in_own == low_in)) begin
+        place = "the next";
+        if (in_own == 1) begin
+          place = "its own";
+        end
+        fail($sformatf("cut count, %s: trial %0d at offset %0d, an end of the window, has its cut in %s done word",
+                       name, i, sweep_offsets[i], place));
+      end
+      if (i > 0 && sweep_offsets[i] > sweep_offsets[i - 1] && in_own != previous) begin
+        changes++;
+      end
+      pattern = {pattern, (in_own == 1) ? "1" : "0"};
+      previous = in_own;
+    end
+
+    if (faults > 4) begin
+      fail($sformatf("cut count, %s: %0d trials in all with a lost or doubled cut", name, faults));
+    end
+
+    // Collect the last trial's cut if its own done word missed it
+    send_packet(7'h08, 21'd1);
+    send_packet(7'h08, 21'd2);
+    next_cut_word(word);
+    counted += int'(word[7:0]);
+    if (word !== {24'hE00000, 8'(1 - previous)}) begin
+      fail($sformatf("cut count, %s: the closing done word is %08h, expected %08h", name, word,
+                     {24'hE00000, 8'(1 - previous)}));
+    end
+
+    // Every cut counted once; with exact timing the outcome changes at one offset
+    $display("acq_tb: cut count, %s: %0d cuts sent, %0d counted; cut in its own done word by trial: %s", name,
+             trials, counted, pattern);
+    if (counted != trials) begin
+      fail($sformatf("cut count, %s: %0d cuts sent, %0d counted", name, trials, counted));
+    end
+    if (exact && changes != 1) begin
+      fail($sformatf("cut count, %s: the outcome changes %0d times over the offsets, expected once", name, changes));
+    end
+  endtask
+
+  // Cut-count run
+  task automatic play_cut_count();
+    logic [31:0] word;
+
+    $display("acq_tb: cut count per search, at %.0f ns", $realtime);
+    reset_core(4, 1'b0, 16'h0, 0.0);
+    cut_phase = 1'b1;
+    cuts_sent = 0;
+    cuts_marked = 0;
+
+    begin_cut_scenario("two searches in a row");
+    send_cuts(2);
+    stopped_search(2, "first search");
+    send_cuts(5);
+    stopped_search(5, "second search");
+    stopped_search(0, "third search, no cut");
+    end_cut_scenario();
+
+    begin_cut_scenario("cuts between searches and while one waits");
+    open_packet();
+    send_packet(7'h08, 21'd1);
+    send_cuts(2);
+    send_samples(200);
+    send_packet(7'h08, 21'd2);
+    next_cut_word(word);
+    check_done_word(word, 4'hE, 3, "waiting search");
+    cuts_marked = cuts_sent;
+    end_cut_scenario();
+
+    begin_cut_scenario("saturation");
+    send_cuts(300);
+    stopped_search(300, "300 cuts");
+    send_cuts(1);
+    stopped_search(1, "next search");
+    end_cut_scenario();
+
+    // The first reset finds a packet open, the second none; each has the next word waiting on the bus
+    begin_cut_scenario("rst_fe_n in mid-traffic");
+    send_cuts(2);
+    send_samples(100);
+    open_packet();
+    send_samples(100);
+    reset_front_end(4, 1'b1, {8'h80, 1'b1, 7'h06});
+    send_word({8'h80, 1'b1, 7'h06});
+    send_samples(50);
+    send_packet(7'h06, 21'd0);
+    reset_front_end(3, 1'b1, {8'h80, 1'b0, 7'h11});
+    send_word({8'h80, 1'b0, 7'h11});
+    send_samples(50);
+    stopped_search(4, "after both resets");
+    end_cut_scenario();
+
+    // The reset empties the report FIFO, so the held done word never leaves, and the waiting search is abandoned
+    begin_cut_scenario("rst_core_n in mid-traffic");
+    hold_ready_low = 1'b1;
+    send_cuts(2);
+    send_packet(7'h08, 21'd1);
+    send_packet(7'h08, 21'd2);
+    idle_stream();
+    repeat (30) @(posedge clk_fe);
+    send_cuts(3);
+    send_packet(7'h08, 21'd1);
+    open_packet();
+    send_samples(100);
+    reset_core(6, 1'b1, {8'h80, 1'b1, 7'h06}, 0.0);
+    hold_ready_low = 1'b0;
+    cuts_sent = 0;
+    cuts_marked = 0;
+    send_word({8'h80, 1'b1, 7'h06});
+    send_samples(50);
+    send_packet(7'h06, 21'd0);
+    stopped_search(1, "first search after the reset");
+    end_cut_scenario();
+
+    begin_cut_scenario("header cut near the done word");
+    fill_report_fifo();
+    for (int round = 0; round < HEADER_ROUNDS; round++) begin
+      for (int offset = HEADER_FIRST; offset <= HEADER_LAST; offset++) begin
+        header_trial(offset);
+      end
+    end
+    judge_sweep("header sweep", 0, 1'b0);
+    cuts_marked = cuts_sent;
+    end_cut_scenario();
+
+    begin_cut_scenario("rst_fe_n cut near the done word");
+    fill_report_fifo();
+    for (int offset = RESET_FIRST; offset <= RESET_LAST; offset++) begin
+      reset_trial(offset);
+    end
+    judge_sweep("reset sweep", 1, 1'b1);
+    cuts_marked = cuts_sent;
+    end_cut_scenario();
+
+    idle_stream();
+    repeat (500) @(posedge clk_core);
+    cut_phase = 1'b0;
+    if (cut_words.size() != 0) begin
+      fail($sformatf("cut count: %0d report words left unread", cut_words.size()));
+    end
+  endtask
+
   // Partition run: state of the reference and the record checks
   // A segment-sum component at the partition's ports is an 11-bit value, -1024 to 1023, sign-extended to 16 bits.
   // The record of pass k leaves 608 edges after the edge that samples pass k+1's pulse, that of the last pass
@@ -1364,13 +1745,27 @@
     @(negedge clk_fe);
     rst_fe_n = 1'b1;
 
+    if (then_test != "" && then_test != "cut_count") begin
+      fail($sformatf("+then=%s names no run that can follow another", then_test));
+    end
     if (is_passthrough) begin
       play_passthrough();
     end else if (is_partition) begin
       play_partition();
-    end else begin
+    end else if (!is_cut_count) begin
       play_case();
     end
+
+    // Take the case's last words before the cut-count run
+    if (run_cut_count) begin
+      while (reports_received < expect_length && idle_cycles < 20000 + 1100 * search_passes) begin
+        @(posedge clk_core);
+      end
+      if (reports_received != expect_length) begin
+        fail($sformatf("%0d of %0d report words received before the cut-count run", reports_received, expect_length));
+      end
+      play_cut_count();
+    end
     stream_finished = 1'b1;
 
     // Wait for the remaining report words, then make sure nothing follows them
@@ -1442,7 +1837,11 @@
   end
 
   // Return the bench's packet parser to idle on either reset, as the design's does
+  // A front-end reset alone cuts the packet that it finds open.
   always @(negedge rst_fe_n or negedge rst_core_n) begin
+    if (rst_core_n === 1'b1 && packet_state != 0) begin
+      cuts_sent++;
+    end
     packet_state = 0;
   end
 
@@ -1450,7 +1849,7 @@
   always @(negedge clk_core) begin
     random_ready = xorshift(random_ready);
     if (hold_ready_low) begin
-      rpt_ready <= 1'b0;
+      rpt_ready <= (core_edges + 1 == ready_pulse_edge);
     end else if (ready_random) begin
       rpt_ready <= (random_ready % 100) < ready_percent;
     end else begin
@@ -1510,7 +1909,11 @@
     end
 
     if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
-      if (reports_received >= expect_length) begin
+      if (cut_phase) begin
+        cut_words.push_back(rpt_data);
+        expect_length++;
+        $display("acq_tb: report word %0d: %08h at %.0f ns", reports_received + 1, rpt_data, $realtime);
+      end else if (reports_received >= expect_length) begin
         fail($sformatf("report word %0d (%08h) is one more than the %0d expected", reports_received, rpt_data,
                        expect_length));
       end else if (rpt_data !== expected[reports_received]) begin
--- a/tb/unit/fe_parser_tb.sv
+++ b/tb/unit/fe_parser_tb.sv
@@ -12,6 +12,7 @@ module fe_parser_tb;
   logic        word_ready;
   logic        sample_valid;
   logic        sample_ready = 1'b1;
+  logic        search_done = 1'b0;
   logic        write_valid;
   logic [6:0]  write_addr;
   logic [20:0] write_value;
@@ -35,6 +36,10 @@ module fe_parser_tb;
   logic [6:0]  model_addr;
   logic [20:0] model_value;
   int          model_cuts = 0;
+  logic        model_cut;
+  int          done_percent = 0;
+  int          done_words = 0;
+  int          done_cuts = 0;
   logic [15:0] sent_samples [$];
   int          ready_percent = 100;
   int          errors = 0;
@@ -51,6 +56,7 @@ module fe_parser_tb;
     .word_ready   (word_ready),
     .sample_valid (sample_valid),
     .sample_ready (sample_ready),
+    .search_done  (search_done),
     .write_valid  (write_valid),
     .write_addr   (write_addr),
     .write_value  (write_value),
@@ -110,10 +116,9 @@ module fe_parser_tb;
       end
       model_pending = 1'b0;
       model_request = 1'b0;
+      model_cut = 1'b0;
       if (!stream_live) begin
-        if (model_state != 0 && model_cuts < 255) begin
-          model_cuts++;
-        end
+        model_cut = (model_state != 0);
         model_state = 0;
       end else if (word_valid && sample_ready) begin
         if (word_data[15:8] != 8'h80) begin
@@ -134,9 +139,7 @@ module fe_parser_tb;
             errors++;
           end
           if (word_data[7]) begin
-            if (model_state != 0 && model_cuts < 255) begin
-              model_cuts++;
-            end
+            model_cut = (model_state != 0);
             model_state = 1;
             model_addr = word_data[6:0];
           end else if (model_state != 0) begin
@@ -154,6 +157,19 @@ module fe_parser_tb;
           end
         end
       end
+
+      // The done word reads the count before this edge; a cut in its cycle opens the next count
+      if (search_done) begin
+        if (cut_count !== 8'(model_cuts)) begin
+          $display("FAIL done word reads cut_count %0d, expected %0d at %0t", cut_count, model_cuts, $time);
+          errors++;
+        end
+        done_words++;
+        done_cuts += model_cut;
+        model_cuts = model_cut;
+      end else if (model_cut && model_cuts < 255) begin
+        model_cuts++;
+      end
     end
   end
 
@@ -182,11 +198,41 @@ module fe_parser_tb;
     end
   end
 
-  // Random stalls from capture
+  // Random stalls from capture, and done words of the search at random
   always @(negedge clk) begin
     sample_ready = ($urandom_range(99) < ready_percent);
+    if (done_percent != 0) begin
+      search_done = ($urandom_range(99) < done_percent);
+    end
   end
 
+  // Present a word, a stream reset or neither in a cycle with search_done, and check the count on both sides of it
+  task automatic done_cycle(input logic with_word, input logic [15:0] word, input logic drop_live,
+                            input int count_before, input int count_after, input string what);
+    @(negedge clk);
+    search_done = 1'b1;
+    word_valid = with_word;
+    word_data = word;
+    if (drop_live) begin
+      stream_live = 1'b0;
+    end
+    #1;
+    if (cut_count !== 8'(count_before)) begin
+      $display("FAIL %s: cut_count %0d in the done word's cycle, expected %0d", what, cut_count, count_before);
+      errors++;
+    end
+    @(posedge clk);
+    #0.5;
+    if (cut_count !== 8'(count_after)) begin
+      $display("FAIL %s: cut_count %0d after the done word, expected %0d", what, cut_count, count_after);
+      errors++;
+    end
+    @(negedge clk);
+    search_done = 1'b0;
+    word_valid = 1'b0;
+    stream_live = 1'b1;
+  endtask
+
   // Present one word until it is taken
   task automatic send(input logic [15:0] word);
     @(negedge clk);
@@ -241,8 +287,9 @@ module fe_parser_tb;
     send_packet(7'h08, 21'h1FFFFE, 0);
     send_packet(7'h7F, 21'h1FFFFF, 0);
 
-    $display("fe_parser: random packets with samples between their words and random stalls");
+    $display("fe_parser: random packets with samples between their words, random stalls and done words");
     ready_percent = 60;
+    done_percent = 3;
     for (int index = 0; index < 400; index++) begin
       case ($urandom_range(9))
         0, 1, 2: send_sample();
@@ -254,6 +301,9 @@ module fe_parser_tb;
 
     $display("fe_parser: stream reset in mid-packet");
     ready_percent = 100;
+    done_percent = 0;
+    @(negedge clk);
+    search_done = 1'b0;
     for (int index = 0; index < 20; index++) begin
       send({8'h80, 1'b1, 7'h07});
       send({8'h80, 1'b0, 7'h00});
@@ -276,6 +326,29 @@ module fe_parser_tb;
     send_packet(7'h02, 21'h0ABCDE, 0);
     repeat (3) @(posedge clk);
 
+    // Each done word counts the cuts before its own cycle, and a cut in its cycle starts the next count at 1
+    $display("fe_parser: cuts in the cycles around a done word");
+    done_cycle(1'b0, 16'h0, 1'b0, 255, 0, "done word at saturation");
+    send({8'h80, 1'b1, 7'h03});
+    send({8'h80, 1'b1, 7'h03});
+    done_cycle(1'b1, {8'h80, 1'b1, 7'h04}, 1'b0, 1, 1, "header cut in the done word's cycle");
+    done_cycle(1'b1, {8'h80, 1'b1, 7'h04}, 1'b0, 1, 1, "header cut in two done cycles in a row");
+    send({8'h80, 1'b1, 7'h05});
+    done_cycle(1'b0, 16'h0, 1'b0, 2, 0, "header cut in the cycle before the done word");
+    done_cycle(1'b1, {8'h80, 1'b0, 7'h01}, 1'b0, 0, 0, "packet word without a cut in the done word's cycle");
+    send({8'h80, 1'b1, 7'h06});
+    repeat (2) @(posedge clk);
+    done_cycle(1'b0, 16'h0, 1'b1, 1, 1, "stream reset inside a packet in the done word's cycle");
+    send({8'h80, 1'b1, 7'h06});
+    done_cycle(1'b0, 16'h0, 1'b1, 1, 1, "stream reset inside a packet right after a header");
+    done_cycle(1'b0, 16'h0, 1'b1, 1, 0, "stream reset with the parser idle in the done word's cycle");
+    for (int index = 0; index < 300; index++) begin
+      send({8'h80, 1'b1, 7'h02});
+    end
+    done_cycle(1'b1, {8'h80, 1'b1, 7'h02}, 1'b0, 255, 1, "header cut in the done word's cycle at saturation");
+    send_packet(7'h02, 21'h0ABCDE, 0);
+    repeat (3) @(posedge clk);
+
     $display("fe_parser: core reset in mid-packet");
     send({8'h80, 1'b1, 7'h05});
     send({8'h80, 1'b0, 7'h01});
@@ -293,8 +366,10 @@ module fe_parser_tb;
   end
 
   final begin
-    $display("fe_parser: %0d writes, %0d search requests, %0d samples", writes, requests, samples);
-    if (errors == 0 && writes > 200 && requests > 2 && samples > 100 && sent_samples.size() == 0) begin
+    $display("fe_parser: %0d writes, %0d search requests, %0d samples, %0d done words (%0d with a cut in their cycle)",
+             writes, requests, samples, done_words, done_cuts);
+    if (errors == 0 && writes > 200 && requests > 2 && samples > 100 && sent_samples.size() == 0
+        && done_cuts >= 5) begin
       $display("TEST PASS fe_parser");
     end else begin
       $display("TEST FAIL fe_parser (%0d errors)", errors);
--- a/tb/unit/top_front_tb.sv
+++ b/tb/unit/top_front_tb.sv
@@ -519,9 +519,12 @@ module top_front_tb;
     repeat (detections) begin
       pulse_detection();
     end
+
+    // Write the done word with the stream idle, so that no cut meets it and the count restarts at 0
     @(negedge clk_core);
     search_done = 1'b1;
     report_expected.push_back({model_stopped ? 4'hE : 4'hF, 8'd0, 12'(model_dropped), 8'(model_cuts)});
+    model_cuts = 0;
     if (model_stopped) begin
       stopped_searches++;
     end
@@ -560,6 +563,7 @@ module top_front_tb;
     @(negedge clk_core);
     search_done = 1'b1;
     report_expected.push_back({4'hE, 8'd0, 12'(model_dropped), 8'(model_cuts)});
+    model_cuts = 0;
     @(negedge clk_core);
     search_done = 1'b0;
     stop_ended = 1'b0;

diff --git a/rtl/acq_search.sv b/rtl/acq_search.sv
index 1f50097..d59418e 100644
--- a/rtl/acq_search.sv
+++ b/rtl/acq_search.sv
@@ -5,6 +5,8 @@ module acq_search (
   input  logic         rst_n,
   input  logic         scan_en,
   input  logic         search_request,
+  input  logic         search_stop,
+  input  logic         report_has_free,
   input  logic [11:0]  cfg_passes,
   input  logic [20:0]  cfg_threshold,
   input  logic [14:0]  cfg_pilot_seed,
@@ -30,7 +32,8 @@ module acq_search (
   input  logic [3:0]   cand_valid,
   output logic         detection_valid,
   output logic [159:0] detection_words,
-  output logic         search_done
+  output logic         search_done,
+  output logic         search_stopped
 );
 
   logic        search_start;
@@ -54,6 +57,10 @@ module acq_search (
   logic        code_load;
   logic        code_odd;
   logic        pass_parity;
+  logic        stop_pending;
+  logic        pass_cut;
+  logic        sequencer_running;
+  logic [10:0] pass_index;
 
   logic        take;
   logic        merge_pending;
@@ -83,6 +90,8 @@ module acq_search (
     .rst_n             (rst_n),
     .scan_en           (scan_en),
     .search_request    (search_request),
+    .search_stop       (search_stop),
+    .report_has_free   (report_has_free),
     .cfg_passes        (cfg_passes),
     .cfg_threshold     (cfg_threshold),
     .cfg_pilot_seed    (cfg_pilot_seed),
@@ -97,6 +106,9 @@ module acq_search (
     .despread_done     (despread_done),
     .interpolator_busy (interpolator_busy),
     .detection_valid   (detection_valid),
+    .pass_cut          (pass_cut),
+    .sequencer_running (sequencer_running),
+    .pass_index        (pass_index),
     .search_waiting    (search_waiting),
     .words_needed      (words_needed),
     .search_start      (search_start),
@@ -109,7 +121,9 @@ module acq_search (
     .rate_base         (part_rate_base),
     .rate_step         (part_rate_step),
     .window_start      (window_start),
-    .search_done       (search_done)
+    .search_done       (search_done),
+    .stop_pending      (stop_pending),
+    .search_stopped    (search_stopped)
   );
 
   // Run the passes and share the ring read port
@@ -118,6 +132,7 @@ module acq_search (
     .rst_n               (rst_n),
     .start               (passes_start),
     .passes              (passes),
+    .stop_pending        (stop_pending),
     .window_start        (window_start),
     .despread_request    (despread_request),
     .despread_addr       (despread_addr),
@@ -133,7 +148,10 @@ module acq_search (
     .pass_parity         (pass_parity),
     .pass_start          (pass_start),
     .pass_first          (pass_first),
-    .pass_last           (pass_last)
+    .pass_last           (pass_last),
+    .pass_cut            (pass_cut),
+    .running             (sequencer_running),
+    .pass_index          (pass_index)
   );
 
   // Register each ring word on entry
diff --git a/rtl/acq_top.sv b/rtl/acq_top.sv
index c972ab7..d1c1dca 100644
--- a/rtl/acq_top.sv
+++ b/rtl/acq_top.sv
@@ -27,6 +27,9 @@ module acq_top (
   logic         stream_live;
   logic         core_live_fe;
   logic         search_request;
+  logic         search_stop;
+  logic         search_stopped;
+  logic         report_has_free;
   logic [11:0]  cfg_passes;
   logic [20:0]  cfg_threshold;
   logic [14:0]  cfg_pilot_seed;
@@ -108,6 +111,7 @@ module acq_top (
     .rpt_valid         (rpt_valid),
     .rpt_ready         (rpt_ready),
     .search_request    (search_request),
+    .search_stop       (search_stop),
     .cfg_passes        (cfg_passes),
     .cfg_threshold     (cfg_threshold),
     .cfg_pilot_seed    (cfg_pilot_seed),
@@ -124,6 +128,8 @@ module acq_top (
     .detection_valid   (detection_valid),
     .detection_words   (detection_words),
     .search_done       (search_done),
+    .search_stopped    (search_stopped),
+    .report_has_free   (report_has_free),
     .snap_enable       (snap_enable),
     .snap_write        (snap_write),
     .snap_row          (snap_row),
@@ -167,6 +173,8 @@ module acq_top (
     .rst_n            (core_rst_n),
     .scan_en          (scan_en),
     .search_request   (search_request),
+    .search_stop      (search_stop),
+    .report_has_free  (report_has_free),
     .cfg_passes       (cfg_passes),
     .cfg_threshold    (cfg_threshold),
     .cfg_pilot_seed   (cfg_pilot_seed),
@@ -192,7 +200,8 @@ module acq_top (
     .cand_valid       (cand_valid),
     .detection_valid  (detection_valid),
     .detection_words  (detection_words),
-    .search_done      (search_done)
+    .search_done      (search_done),
+    .search_stopped   (search_stopped)
   );
 
   // Broadcast repeaters, one for each partition column
diff --git a/rtl/search_control.sv b/rtl/search_control.sv
index 6c97d82..d89dd72 100644
--- a/rtl/search_control.sv
+++ b/rtl/search_control.sv
@@ -5,6 +5,8 @@ module search_control (
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic        search_request,
+  input  logic        search_stop,
+  input  logic        report_has_free,
   input  logic [11:0] cfg_passes,
   input  logic [20:0] cfg_threshold,
   input  logic [14:0] cfg_pilot_seed,
@@ -19,6 +21,9 @@ module search_control (
   input  logic        despread_done,
   input  logic        interpolator_busy,
   input  logic        detection_valid,
+  input  logic        pass_cut,
+  input  logic        sequencer_running,
+  input  logic [10:0] pass_index,
   output logic        search_waiting,
   output logic [10:0] words_needed,
   output logic        search_start,
@@ -31,7 +36,9 @@ module search_control (
   output logic [15:0] rate_base,
   output logic [15:0] rate_step,
   output logic [10:0] window_start,
-  output logic        search_done
+  output logic        search_done,
+  output logic        stop_pending,
+  output logic        search_stopped
 );
 
   logic        copy_clk;
@@ -42,15 +49,24 @@ module search_control (
   logic [2:0]  quiet;
   logic [11:0] window_words;
   logic        finished;
+  logic        stop;
+  logic        stop_held;
+  logic        waiting_stop;
+  logic        stop_end;
+  logic        stop_ended;
+  logic        settled;
+  logic        records_done;
 
   // Register the request and the freeze
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       request <= 1'b0;
       frozen <= 1'b0;
+      stop <= 1'b0;
     end else begin
       request <= search_request;
       frozen <= ring_frozen;
+      stop <= search_stop;
     end
   end
 
@@ -98,8 +114,12 @@ module search_control (
 
   // Wait for the freeze, take the window, then run until every record is merged and the last ID is out
   assign search_start = search_waiting & frozen & reset_age[3];
-  assign finished = running & (records == passes) & !merge_holding & !despread_busy
-                  & !despread_done & !interpolator_busy & !detection_valid & (quiet == 3'd0);
+  // A search that a stop cut ends once the records of the passes that ran are merged
+  // The sequencer has then stopped, and its pass index counts the passes that ran.
+  assign settled = !merge_holding & !despread_busy & !despread_done & !interpolator_busy & !detection_valid
+                 & (quiet == 3'd0);
+  assign records_done = (records == passes) | (pass_cut & !sequencer_running & (records == {1'b0, pass_index}));
+  assign finished = running & records_done & settled;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -110,7 +130,7 @@ module search_control (
       window_start <= '0;
     end else begin
       passes_start <= search_start;
-      search_done <= finished;
+      search_done <= finished | stop_end;
       if (accept) begin
         search_waiting <= 1'b1;
       end else if (search_start) begin
@@ -121,10 +141,49 @@ module search_control (
                       : 11'(12'd1536 + {1'b0, ring_write_addr} - window_words);
       end else if (finished) begin
         running <= 1'b0;
+      end else if (stop_end) begin
+        search_waiting <= 1'b0;
       end
     end
   end
 
+  // Hold a stop of a running search for the sequencer's next pass start
+  // A stop in the cycle of search_start finds the search running.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stop_pending <= 1'b0;
+    end else if (accept) begin
+      stop_pending <= 1'b0;
+    end else if (stop & (running | search_start)) begin
+      stop_pending <= 1'b1;
+    end
+  end
+
+  // End a waiting search on a stop in the first cycle with a free report entry
+  assign waiting_stop = search_waiting & !search_start & (stop | stop_held);
+  assign stop_end = waiting_stop & report_has_free;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stop_held <= 1'b0;
+    end else begin
+      stop_held <= waiting_stop & !report_has_free;
+    end
+  end
+
+  // Mark the done word of a stopped search
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stop_ended <= 1'b0;
+    end else if (accept) begin
+      stop_ended <= 1'b0;
+    end else if (stop_end) begin
+      stop_ended <= 1'b1;
+    end
+  end
+
+  assign search_stopped = stop_ended | pass_cut;
+
   // Keep search_done at least eight cycles after the last detection_valid
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/search_pass_sequencer.sv b/rtl/search_pass_sequencer.sv
index 4e7f417..9e9d110 100644
--- a/rtl/search_pass_sequencer.sv
+++ b/rtl/search_pass_sequencer.sv
@@ -5,6 +5,7 @@ module search_pass_sequencer (
   input  logic        rst_n,
   input  logic        start,
   input  logic [11:0] passes,
+  input  logic        stop_pending,
   input  logic [10:0] window_start,
   input  logic        despread_request,
   input  logic [10:0] despread_addr,
@@ -20,7 +21,10 @@ module search_pass_sequencer (
   output logic        pass_parity,
   output logic        pass_start,
   output logic        pass_first,
-  output logic        pass_last
+  output logic        pass_last,
+  output logic        pass_cut,
+  output logic        running,
+  output logic [10:0] pass_index
 );
 
   // Send pass_start two cycles after the last block-0 sum
@@ -31,10 +35,10 @@ module search_pass_sequencer (
   localparam logic [9:0] LAST_READ_CYCLE = 10'd512;
   localparam logic [9:0] LOAD_CYCLE = 10'd1022;
 
-  logic        running;
   logic [9:0]  pass_cycle;
-  logic [10:0] pass_index;
+  logic        natural_last;
   logic        last_pass;
+  logic        start_cycle;
   logic [10:0] base_addr;
   logic [10:0] next_base_addr;
   logic [10:0] filter_addr;
@@ -43,7 +47,22 @@ module search_pass_sequencer (
   logic [2:0]  first_tag;
   logic [2:0]  despread_tag;
 
-  assign last_pass = (pass_index == 11'(passes - 12'd1));
+  // Make a pass the last when its pulse finds a stop pending
+  // The flag holds from the pulse to the end of the search, so pass_last and last_pass agree over the whole pass.
+  assign natural_last = (pass_index == 11'(passes - 12'd1));
+  assign last_pass = natural_last | pass_cut;
+  assign start_cycle = running & (pass_cycle == START_CYCLE);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pass_cut <= 1'b0;
+    end else if (start) begin
+      pass_cut <= 1'b0;
+    end else if (start_cycle & stop_pending & !natural_last) begin
+      pass_cut <= 1'b1;
+    end
+  end
+
   assign pass_parity = pass_index[0];
   assign next_base_addr = !pass_index[0] ? base_addr
                         : (base_addr == 11'd1535) ? 11'd0 : base_addr + 11'd1;
@@ -91,7 +110,7 @@ module search_pass_sequencer (
     end else begin
       pass_start <= running & (pass_cycle == START_CYCLE);
       pass_first <= running & (pass_cycle == START_CYCLE) & (pass_index == 11'd0);
-      pass_last <= running & (pass_cycle == START_CYCLE) & last_pass;
+      pass_last <= running & (pass_cycle == START_CYCLE) & (last_pass | stop_pending);
     end
   end
 
diff --git a/rtl/top_config.sv b/rtl/top_config.sv
index 4610532..3b8b3b7 100644
--- a/rtl/top_config.sv
+++ b/rtl/top_config.sv
@@ -8,6 +8,7 @@ module top_config (
   input  logic [6:0]  write_addr,
   input  logic [20:0] write_value,
   output logic        search_request,
+  output logic        search_stop,
   output logic [11:0] search_passes,
   output logic [20:0] threshold,
   output logic [14:0] pilot_seed,
@@ -43,6 +44,10 @@ module top_config (
   // Request a search on COMMAND bit 0
   assign search_request = write_valid & (write_addr == ADDR_COMMAND) & write_value[0];
 
+  // Stop a search on COMMAND bit 1
+  // It is decoded apart from the request, so that a write of both bits while idle is a plain request.
+  assign search_stop = write_valid & (write_addr == ADDR_COMMAND) & write_value[1];
+
   // SEARCH_PASSES
   acq_clock_gate u_passes_gate (
     .clk       (clk),
diff --git a/rtl/top_front.sv b/rtl/top_front.sv
index de9b869..9204447 100644
--- a/rtl/top_front.sv
+++ b/rtl/top_front.sv
@@ -16,6 +16,7 @@ module top_front (
   output logic         rpt_valid,
   input  logic         rpt_ready,
   output logic         search_request,
+  output logic         search_stop,
   output logic [11:0]  cfg_passes,
   output logic [20:0]  cfg_threshold,
   output logic [14:0]  cfg_pilot_seed,
@@ -32,6 +33,8 @@ module top_front (
   input  logic         detection_valid,
   input  logic [159:0] detection_words,
   input  logic         search_done,
+  input  logic         search_stopped,
+  output logic         report_has_free,
   output logic [2:0]   snap_enable,
   output logic         snap_write,
   output logic [8:0]   snap_row,
@@ -54,7 +57,6 @@ module top_front (
   logic [20:0] write_value;
   logic [7:0]  cut_count;
   logic [15:0] requant_level;
-  logic        report_has_free;
   logic        entry_valid;
   logic        restart;
   logic [11:0] samples_dropped;
@@ -117,6 +119,7 @@ module top_front (
     .write_addr     (write_addr),
     .write_value    (write_value),
     .search_request (search_request),
+    .search_stop    (search_stop),
     .search_passes  (cfg_passes),
     .threshold      (cfg_threshold),
     .pilot_seed     (cfg_pilot_seed),
@@ -201,6 +204,7 @@ module top_front (
     .detection_valid (detection_valid),
     .detection_words (detection_words),
     .search_done     (search_done),
+    .search_stopped  (search_stopped),
     .samples_dropped (samples_dropped),
     .cut_count       (cut_count),
     .rpt_data        (rpt_data),
diff --git a/rtl/top_report.sv b/rtl/top_report.sv
index 2a3d4f6..e5bddbc 100644
--- a/rtl/top_report.sv
+++ b/rtl/top_report.sv
@@ -7,6 +7,7 @@ module top_report (
   input  logic         detection_valid,
   input  logic [159:0] detection_words,
   input  logic         search_done,
+  input  logic         search_stopped,
   input  logic [11:0]  samples_dropped,
   input  logic [7:0]   cut_count,
   output logic [31:0]  rpt_data,
@@ -71,7 +72,7 @@ module top_report (
 
   always_comb begin
     if (search_done) begin
-      write_word = {4'hF, detections_dropped, samples_dropped, cut_count};
+      write_word = {search_stopped ? 4'hE : 4'hF, detections_dropped, samples_dropped, cut_count};
     end else begin
       case (word_select)
         3'd0:    write_word = detection_words[31:0];

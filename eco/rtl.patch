--- a/rtl/fe_parser.sv
+++ b/rtl/fe_parser.sv
@@ -9,6 +9,7 @@
   output logic        word_ready,
   output logic        sample_valid,
   input  logic        sample_ready,
+  input  logic        search_done,
   output logic        write_valid,
   output logic [6:0]  write_addr,
   output logic [20:0] write_value,
@@ -43,9 +44,13 @@
   // Count a packet cut by a header or by a stream reset
   assign cut = (state != IDLE) & (~stream_live | (take & header));
 
+  // Restart the count with each done word
+  // A cut in the done word's own cycle is not in that word, so it opens the next search's count.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cut_count <= 8'd0;
+    end else if (search_done) begin
+      cut_count <= {7'd0, cut};
     end else if (cut & (cut_count != 8'hFF)) begin
       cut_count <= cut_count + 8'd1;
     end
--- a/rtl/top_front.sv
+++ b/rtl/top_front.sv
@@ -104,6 +104,7 @@
     .word_ready   (word_ready),
     .sample_valid (sample_valid),
     .sample_ready (sample_ready),
+    .search_done  (search_done),
     .write_valid  (write_valid),
     .write_addr   (write_addr),
     .write_value  (write_value),

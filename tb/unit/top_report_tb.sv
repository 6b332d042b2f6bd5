// Report sender unit test
`timescale 1ns/1ps

module top_report_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         detection_valid = 1'b0;
  logic [159:0] detection_words = '0;
  logic         search_done = 1'b0;
  logic [11:0]  samples_dropped = '0;
  logic [7:0]   cut_count = '0;
  logic [31:0]  rpt_data;
  logic         rpt_valid;
  logic         rpt_ready = 1'b0;
  logic         has_free;
  logic [31:0]  expected [$];
  logic [31:0]  held_data;
  logic         held_valid = 1'b0;
  logic [31:0]  last_word;
  int           occupancy = 0;
  int           ready_percent = 100;
  int           errors = 0;
  int           received = 0;
  int           admitted_total = 0;
  int           dropped_total = 0;

  top_report dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .detection_valid (detection_valid),
    .detection_words (detection_words),
    .search_done     (search_done),
    .samples_dropped (samples_dropped),
    .cut_count       (cut_count),
    .rpt_data        (rpt_data),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (rpt_ready),
    .has_free        (has_free)
  );

  always #4.1665 clk = ~clk;

  // Take report words and compare them in order
  always @(posedge clk) begin
    if (rst_n && rpt_valid && rpt_ready) begin
      if (expected.size() == 0) begin
        $display("FAIL word %h with none expected at %0t", rpt_data, $time);
        errors++;
      end else begin
        if (rpt_data !== expected[0]) begin
          $display("FAIL word %h, expected %h at %0t", rpt_data, expected[0], $time);
          errors++;
        end
        void'(expected.pop_front());
      end
      occupancy--;
      received++;
    end
  end

  // Hold data while a word waits
  always @(posedge clk) begin
    held_valid = rpt_valid & ~rpt_ready;
    held_data = rpt_data;
    #0.5;
    if (rst_n && held_valid && (rpt_data !== held_data || rpt_valid !== 1'b1)) begin
      $display("FAIL rpt_data changed while rpt_ready was low at %0t", $time);
      errors++;
    end
  end

  // Random ready
  always @(negedge clk) begin
    rpt_ready = ($urandom_range(99) < ready_percent);
  end

  task automatic detection(output int free);
    @(negedge clk);
    free = 16 - occupancy;
    detection_words = {$urandom, $urandom, $urandom, $urandom, $urandom};
    detection_valid = 1'b1;
    @(posedge clk);
    #0.1;
    detection_valid = 1'b0;
  endtask

  // One search: detections at least 8 cycles apart, then the done word
  task automatic search(input int detections, input int spacing);
    int dropped;
    int free;
    dropped = 0;
    for (int index = 0; index < detections; index++) begin
      detection(free);
      if (free >= 6) begin
        for (int word = 0; word < 5; word++) begin
          expected.push_back(detection_words[32 * word +: 32]);
        end
        occupancy += 5;
        admitted_total++;
      end else begin
        dropped++;
        dropped_total++;
      end
      repeat (spacing - 1) @(posedge clk);
    end
    repeat (8) @(posedge clk);
    @(negedge clk);
    if (occupancy >= 16) begin
      $display("FAIL no entry free for the done word");
      errors++;
    end
    samples_dropped = 12'($urandom);
    cut_count = 8'($urandom);
    search_done = 1'b1;
    expected.push_back({4'hF, (dropped > 255) ? 8'd255 : 8'(dropped), samples_dropped, cut_count});
    occupancy++;
    @(posedge clk);
    #0.1;
    search_done = 1'b0;
  endtask

  task automatic drain();
    ready_percent = 100;
    repeat (40) @(posedge clk);
    if (expected.size() != 0 || rpt_valid !== 1'b0) begin
      $display("FAIL %0d words not delivered", expected.size());
      errors++;
    end
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    #20;
    if (rpt_valid !== 1'b0 || has_free !== 1'b1) begin
      $display("FAIL outputs in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;

    $display("top_report: searches with rpt_ready always high");
    ready_percent = 100;
    for (int index = 0; index < 5; index++) begin
      search($urandom_range(6), $urandom_range(20, 8));
    end
    drain();

    $display("top_report: searches with random rpt_ready");
    for (int index = 0; index < 20; index++) begin
      ready_percent = $urandom_range(100, 10);
      search($urandom_range(8), $urandom_range(30, 8));
    end
    drain();

    $display("top_report: rpt_ready low through a search of five detections");
    ready_percent = 0;
    search(5, 8);
    repeat (10) @(posedge clk);
    #0.5;
    if (occupancy != 16 || has_free !== 1'b0) begin
      $display("FAIL FIFO should be full: %0d words, has_free %b", occupancy, has_free);
      errors++;
    end
    drain();
    if (has_free !== 1'b1) begin
      $display("FAIL has_free low after drain");
      errors++;
    end

    $display("top_report: rpt_ready low, then released in mid-search");
    ready_percent = 0;
    fork
      search(8, 12);
      begin
        repeat (40) @(posedge clk);
        ready_percent = 30;
      end
    join
    drain();

    $display("top_report: drop count saturates at 255");
    ready_percent = 0;
    search(262, 8);
    last_word = expected[expected.size() - 1];
    if (last_word[27:20] !== 8'd255) begin
      $display("FAIL expected model to saturate");
      errors++;
    end
    drain();

    $display("top_report: reset with words waiting");
    ready_percent = 0;
    search(2, 8);
    @(negedge clk);
    rst_n = 1'b0;
    #0.1;
    if (rpt_valid !== 1'b0) begin
      $display("FAIL rpt_valid high in reset");
      errors++;
    end
    expected.delete();
    occupancy = 0;
    @(negedge clk);
    rst_n = 1'b1;
    ready_percent = 100;
    search(1, 8);
    drain();
    $finish;
  end

  final begin
    $display("top_report: %0d words received, %0d detections admitted, %0d dropped", received, admitted_total,
             dropped_total);
    if (errors == 0 && received > 100 && dropped_total > 0) begin
      $display("TEST PASS top_report");
    end else begin
      $display("TEST FAIL top_report (%0d errors)", errors);
    end
  end

endmodule

// Report sender unit test
`timescale 1ns/1ps

module top_report_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         detection_valid = 1'b0;
  logic [159:0] detection_words = '0;
  logic         search_done = 1'b0;
  logic         search_stopped = 1'b0;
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
  string        test_name = "all";
  bit           ordered_checks = 1'b1;
  bit           ready_manual = 1'b0;

  top_report dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .detection_valid (detection_valid),
    .detection_words (detection_words),
    .search_done     (search_done),
    .search_stopped  (search_stopped),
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
    if (rst_n && rpt_valid && rpt_ready && ordered_checks) begin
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
    if (rst_n && ordered_checks && held_valid && (rpt_data !== held_data || rpt_valid !== 1'b1)) begin
      $display("FAIL rpt_data changed while rpt_ready was low at %0t", $time);
      errors++;
    end
  end

  // Random ready
  always @(negedge clk) begin
    if (!ready_manual) begin
      rpt_ready = ($urandom_range(99) < ready_percent);
    end
  end

  // Drive search_stopped: the done word's value with search_done, else low, high or random
  // The search control holds search_stopped high from a stop on, while detections are still written, so its level
  // outside the done word must not reach any other word.
  localparam int STOPPED_LOW = 0;
  localparam int STOPPED_HIGH = 1;
  localparam int STOPPED_RANDOM = 2;
  int stopped_level = STOPPED_LOW;
  bit done_stopped = 1'b0;
  int stopped_done_words = 0;
  int plain_done_words = 0;

  always @(negedge clk) begin
    #0.2;
    if (search_done) begin
      search_stopped = done_stopped;
    end else begin
      case (stopped_level)
        STOPPED_HIGH:   search_stopped = 1'b1;
        STOPPED_RANDOM: search_stopped = 1'($urandom_range(1));
        default:        search_stopped = 1'b0;
      endcase
    end
  end

  // Words in the FIFO after each edge: five per admitted detection, one per done word, less each transfer
  // The specification admits a detection only with six entries free, so has_free stays high while its five words
  // are written, and the count need not follow them word by word.
  int words_held = 0;
  int has_free_checked = 0;
  int cycles_full = 0;
  int cycles_one_free = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_held = 0;
    end else begin
      if (search_done) begin
        words_held += 1;
      end else if (detection_valid && words_held <= 10) begin
        words_held += 5;
      end
      if (rpt_valid && rpt_ready) begin
        words_held -= 1;
      end
    end
  end

  // Check has_free in every cycle: high exactly while fewer than 16 words are held
  always @(negedge clk) begin
    #0.3;
    if (ordered_checks) begin
      if (has_free !== (words_held < 16)) begin
        $display("FAIL has_free %b with %0d words held at %0t", has_free, words_held, $time);
        errors++;
      end
      has_free_checked++;
      cycles_full += (words_held == 16);
      cycles_one_free += (words_held == 15);
    end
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
  task automatic search(input int detections, input int spacing, input bit stopped = 1'b0);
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
    done_stopped = stopped;
    search_done = 1'b1;
    expected.push_back({stopped ? 4'hE : 4'hF, (dropped > 255) ? 8'd255 : 8'(dropped), samples_dropped, cut_count});
    occupancy++;
    if (stopped) begin
      stopped_done_words++;
    end else begin
      plain_done_words++;
    end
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

  // ---------------------------------------------------------------- pointer out of range

  // Put a value into a FIFO pointer between two edges; the register keeps it until its next load
  // A force takes no automatic variable, so the value passes through a static one.
  logic [3:0] deposit_value;

  task automatic deposit_pointer(input bit write_side, input logic [3:0] value);
    @(negedge clk);
    deposit_value = value;
    if (write_side) begin
      force dut.write_pointer = deposit_value;
    end else begin
      force dut.read_pointer = deposit_value;
    end
    #0.1;
    if (write_side) begin
      release dut.write_pointer;
    end else begin
      release dut.read_pointer;
    end
    #0.1;
    if ((write_side ? dut.write_pointer : dut.read_pointer) !== value) begin
      $display("FAIL the bench could not put %0d into the %s pointer", value, write_side ? "write" : "read");
      errors++;
    end
  endtask

  // Transfer the word on rpt_data and return the word that follows it
  task automatic pop_word(output logic [31:0] word);
    @(negedge clk);
    if (rpt_valid !== 1'b1) begin
      $display("FAIL no word to transfer at %0t", $time);
      errors++;
    end
    rpt_ready = 1'b1;
    @(posedge clk);
    #0.1;
    word = rpt_data;
    @(negedge clk);
    rpt_ready = 1'b0;
  endtask

  // Write one word through the done word's path
  task automatic write_one(input logic [31:0] word);
    @(negedge clk);
    done_stopped = word[31:28] == 4'hE;
    samples_dropped = word[19:8];
    cut_count = word[7:0];
    search_done = 1'b1;
    @(posedge clk);
    #0.1;
    search_done = 1'b0;
  endtask

  task automatic check_word(input string what, input logic [31:0] word, input logic [31:0] wanted);
    if (word !== wanted) begin
      $display("FAIL %s: %h, expected %h", what, word, wanted);
      errors++;
    end else begin
      $display("top_report: %s: %h", what, word);
    end
  endtask

  task automatic check_pointer(input string what, input logic [3:0] pointer, input logic [3:0] wanted);
    if (pointer !== wanted) begin
      $display("FAIL %s: %0d, expected %0d", what, pointer, wanted);
      errors++;
    end else begin
      $display("top_report: %s: %0d", what, pointer);
    end
  endtask

  // A pointer at 15, which only a scan load can give: a read gives 0x00000000 and a write is dropped, and the
  // pointer then goes to entry 0
  task automatic out_of_range();
    logic [31:0] words [16];
    logic [31:0] word;
    logic [31:0] late_word;

    // Fill all 16 words: the output register and entries 0 to 14, with both pointers back at entry 0
    ordered_checks = 1'b0;
    ready_manual = 1'b1;
    rpt_ready = 1'b0;
    stopped_level = STOPPED_LOW;
    for (int index = 0; index < 3; index++) begin
      @(negedge clk);
      detection_words = {$urandom, $urandom, $urandom, $urandom, $urandom};
      for (int part = 0; part < 5; part++) begin
        words[5 * index + part] = detection_words[32 * part +: 32];
      end
      detection_valid = 1'b1;
      @(posedge clk);
      #0.1;
      detection_valid = 1'b0;
      repeat (8) @(posedge clk);
    end
    words[15] = {4'hF, 8'd0, 12'($urandom), 8'($urandom)};
    write_one(words[15]);
    repeat (2) @(posedge clk);
    check_word("output word after the fill", rpt_data, words[0]);
    check_pointer("read pointer after the fill", dut.read_pointer, 4'd0);
    check_pointer("write pointer after the fill", dut.write_pointer, 4'd0);

    $display("top_report: read with the read pointer at 15");
    pop_word(word);
    check_word("word after the first transfer", word, words[1]);
    deposit_pointer(1'b0, 4'd15);
    pop_word(word);
    check_word("word read at read pointer 15", word, 32'h00000000);
    check_pointer("read pointer after the read at 15", dut.read_pointer, 4'd0);
    pop_word(word);
    check_word("next word, from entry 0", word, words[1]);
    check_pointer("read pointer after the read of entry 0", dut.read_pointer, 4'd1);

    // Fill again, so that every entry holds a known word when the write is dropped
    reset_between();
    ordered_checks = 1'b0;
    ready_manual = 1'b1;
    rpt_ready = 1'b0;
    for (int index = 0; index < 3; index++) begin
      @(negedge clk);
      detection_words = {$urandom, $urandom, $urandom, $urandom, $urandom};
      for (int part = 0; part < 5; part++) begin
        words[5 * index + part] = detection_words[32 * part +: 32];
      end
      detection_valid = 1'b1;
      @(posedge clk);
      #0.1;
      detection_valid = 1'b0;
      repeat (8) @(posedge clk);
    end
    words[15] = {4'hF, 8'd0, 12'($urandom), 8'($urandom)};
    write_one(words[15]);
    repeat (2) @(posedge clk);
    pop_word(word);
    check_word("word after the first transfer", word, words[1]);

    $display("top_report: write with the write pointer at 15");
    deposit_pointer(1'b1, 4'd15);
    write_one({4'hE, 8'd0, 12'hA5A, 8'h5A});
    #0.1;
    check_pointer("write pointer after the write at 15", dut.write_pointer, 4'd0);

    // Read back entries 14, 0 to 12 with the read pointer put at each: none may hold the dropped word
    // Fifteen words remain whether or not the dropped write was counted, enough for 14 array reads.
    deposit_pointer(1'b0, 4'd14);
    pop_word(word);
    check_word("entry 14 after the dropped write", word, words[15]);
    for (int slot = 0; slot < 13; slot++) begin
      deposit_pointer(1'b0, 4'(slot));
      pop_word(word);
      check_word($sformatf("entry %0d after the dropped write", slot), word, words[slot + 1]);
    end

    // Entry 13 is read last, after a write that must land in entry 0
    late_word = {4'hF, 8'd0, 12'h3C3, 8'hC3};
    write_one(late_word);
    check_pointer("write pointer after the next write", dut.write_pointer, 4'd1);
    deposit_pointer(1'b0, 4'd13);
    pop_word(word);
    check_word("entry 13 after the dropped write", word, words[14]);
    write_one({4'hF, 8'd0, 12'h000, 8'h01});
    deposit_pointer(1'b0, 4'd0);
    pop_word(word);
    check_word("entry 0, written after the dropped write", word, late_word);
  endtask

  // Reset the FIFO between two parts of a test
  task automatic reset_between();
    @(negedge clk);
    rst_n = 1'b0;
    expected.delete();
    occupancy = 0;
    #10;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    #1;
    rst_n = 1'b0;
    #20;
    if (rpt_valid !== 1'b0 || has_free !== 1'b1) begin
      $display("FAIL outputs in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;

    if (test_name == "out_of_range") begin
      out_of_range();
      $finish;
    end else if (test_name != "all") begin
      $display("FAIL unknown test %s", test_name);
      errors++;
      $finish;
    end

    $display("top_report: searches with rpt_ready always high, stopped and not in turn");
    ready_percent = 100;
    for (int index = 0; index < 6; index++) begin
      search($urandom_range(6), $urandom_range(20, 8), index % 2);
    end
    drain();

    $display("top_report: searches with random rpt_ready and search_stopped random outside the done word");
    stopped_level = STOPPED_RANDOM;
    for (int index = 0; index < 20; index++) begin
      ready_percent = $urandom_range(100, 10);
      search($urandom_range(8), $urandom_range(30, 8), 1'($urandom_range(1)));
    end
    drain();

    $display("top_report: rpt_ready low through a stopped search of five detections, search_stopped high");
    stopped_level = STOPPED_HIGH;
    ready_percent = 0;
    search(5, 8, 1'b1);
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
    stopped_level = STOPPED_RANDOM;
    ready_percent = 0;
    fork
      search(8, 12);
      begin
        repeat (40) @(posedge clk);
        ready_percent = 30;
      end
    join
    drain();

    $display("top_report: drop count saturates at 255, in a stopped search and in one that is not");
    ready_percent = 0;
    search(262, 8, 1'b1);
    last_word = expected[expected.size() - 1];
    if (last_word[27:20] !== 8'd255) begin
      $display("FAIL expected model to saturate");
      errors++;
    end
    drain();
    stopped_level = STOPPED_HIGH;
    ready_percent = 0;
    search(262, 8, 1'b0);
    drain();

    $display("top_report: reset with words waiting");
    stopped_level = STOPPED_RANDOM;
    ready_percent = 0;
    search(2, 8, 1'b1);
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
    if (test_name == "out_of_range") begin
      if (errors == 0) begin
        $display("TEST PASS top_report_out_of_range");
      end else begin
        $display("TEST FAIL top_report_out_of_range (%0d errors)", errors);
      end
    end else begin
      $display("top_report: %0d words received, %0d detections admitted, %0d dropped", received, admitted_total,
               dropped_total);
      $display("top_report: %0d done words of type 0xE, %0d of 0xF, has_free checked in %0d cycles (%0d full, %0d with one entry free)",
               stopped_done_words, plain_done_words, has_free_checked, cycles_full, cycles_one_free);
      if (errors == 0 && received > 100 && dropped_total > 0 && stopped_done_words > 0 && plain_done_words > 0
          && cycles_full > 0 && cycles_one_free > 0) begin
        $display("TEST PASS top_report");
      end else begin
        $display("TEST FAIL top_report (%0d errors)", errors);
      end
    end
  end

endmodule

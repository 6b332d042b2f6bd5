// Stream receiver, FIFO and resets unit test
`timescale 1ns/1ps

module fe_stream_tb;

  logic        clk_core = 1'b0;
  logic        clk_fe = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fe_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        core_rst_n;
  logic        stream_fe_rst_n;
  logic        stream_live;
  logic        core_live_fe;
  logic [15:0] fe_data = '0;
  logic        fe_valid = 1'b0;
  logic        fe_ready;
  logic [3:0]  fifo_fill;
  logic        received_valid;
  logic [15:0] received_data;
  logic        read_valid;
  logic [15:0] read_data;
  logic        read_ready = 1'b1;

  logic [15:0] expected [$];
  logic [15:0] next_word = 16'd0;
  int          valid_percent = 100;
  int          ready_percent = 100;
  int          errors = 0;
  int          delivered = 0;
  int          ready_low = 0;
  int          fe_cycles = 0;
  bit          in_reset = 1'b0;

  top_resets u_resets (
    .clk_core          (clk_core),
    .clk_fe            (clk_fe),
    .rst_core_n        (rst_core_n),
    .rst_fe_n          (rst_fe_n),
    .test_mode         (test_mode),
    .core_rst_n        (core_rst_n),
    .stream_fe_rst_n   (stream_fe_rst_n),
    .stream_live       (stream_live),
    .core_live_fe      (core_live_fe)
  );

  fe_receiver u_receiver (
    .clk        (clk_fe),
    .rst_n      (stream_fe_rst_n),
    .core_live  (core_live_fe),
    .fe_data    (fe_data),
    .fe_valid   (fe_valid),
    .fe_ready   (fe_ready),
    .fifo_fill  (fifo_fill),
    .word_valid (received_valid),
    .word_data  (received_data)
  );

  fe_fifo u_fifo (
    .clk_fe      (clk_fe),
    .fe_rst_n    (stream_fe_rst_n),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .flush       (~stream_live),
    .scan_en     (scan_en),
    .write_valid (received_valid),
    .write_data  (received_data),
    .write_fill  (fifo_fill),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_ready  (read_ready)
  );

  bit          core_clock_on = 1'b1;

  always #4.1665 clk_core = core_clock_on ? ~clk_core : clk_core;
  always #16.276 clk_fe = ~clk_fe;

  // Front end: a counting stream, transfers on fe_valid and fe_ready
  always @(posedge clk_fe) begin
    if (fe_valid && fe_ready) begin
      if (in_reset) begin
        $display("FAIL transfer while a domain is in reset at %0t", $time);
        errors++;
      end
      expected.push_back(fe_data);
      next_word = next_word + 16'd1;
    end
    if (!fe_ready) begin
      ready_low++;
    end
    fe_cycles++;
  end

  always @(negedge clk_fe) begin
    fe_valid = ($urandom_range(99) < valid_percent);
    fe_data = next_word;
  end

  // Core side: compare every word in order
  // A word read after rst_fe_n is asserted but before clk_core sees it is still a word of the stream. The words left
  // when stream_live is low at an edge are dropped, as the parser drops them.
  always @(posedge clk_core) begin
    if (stream_live !== 1'b1) begin
      expected.delete();
    end else if (read_valid && read_ready) begin
      if (expected.size() == 0) begin
        $display("FAIL word %h with none expected at %0t", read_data, $time);
        errors++;
      end else begin
        if (read_data !== expected[0]) begin
          $display("FAIL word %h, expected %h at %0t", read_data, expected[0], $time);
          errors++;
        end
        void'(expected.pop_front());
      end
      delivered++;
    end
  end

  always @(negedge clk_core) begin
    read_ready = ($urandom_range(99) < ready_percent);
  end

  // Check that the read side changes only at rising clk_core edges, except while the core domain is in reset
  bit      started = 1'b0;
  realtime core_rise = 0.0;
  int      read_valid_changes = 0;

  always @(posedge clk_core) begin
    core_rise = $realtime;
  end

  always @(read_valid) begin
    if (started && core_rst_n === 1'b1) begin
      if ($realtime != core_rise) begin
        $display("FAIL read_valid changed to %b at %0t, %0.3f ns after the last rising clk_core edge", read_valid,
                 $time, $realtime - core_rise);
        errors++;
      end
      read_valid_changes++;
    end
  end

  // Check that an edge with stream_live low leaves the FIFO empty
  logic live_at_edge;

  always @(posedge clk_core) begin
    live_at_edge = stream_live;
    #0.1;
    if (started && live_at_edge !== 1'b1 && read_valid !== 1'b0) begin
      $display("FAIL a word is readable after an edge with stream_live low at %0t", $time);
      errors++;
    end
  end

  // fe_ready must stay low from the reset until both sides have released
  always @(fe_ready) begin
    if (fe_ready === 1'b1 && (rst_core_n !== 1'b1 || rst_fe_n !== 1'b1 || u_resets.stream_core_rst_n !== 1'b1
                              || stream_live !== 1'b1 && !core_clock_on)) begin
      $display("FAIL fe_ready high while a domain is in reset at %0t", $time);
      errors++;
    end
  end

  // Assert one reset off the clock edges, check, and release it
  task automatic pulse_reset(input bit core, input int length_ns);
    #($urandom_range(30000) / 1000.0);
    in_reset = 1'b1;
    if (core) begin
      rst_core_n = 1'b0;
    end else begin
      rst_fe_n = 1'b0;
    end
    #0.2;
    if (fe_ready !== 1'b0 || (core && read_valid !== 1'b0)) begin
      $display("FAIL fe_ready or read_valid not low at once in reset");
      errors++;
    end
    #(length_ns);
    if (core && read_valid !== 1'b0) begin
      $display("FAIL a word is readable during a core reset");
      errors++;
    end
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    in_reset = 1'b0;
  endtask

  // Measure the time from release to fe_ready and check the first transfer
  task automatic check_release(input string name);
    realtime released;
    realtime risen;
    logic [15:0] word_before;
    released = $realtime;
    @(posedge fe_ready);
    risen = $realtime;
    word_before = next_word;
    @(posedge clk_fe);
    #0.1;
    if (fe_valid && next_word !== word_before + 16'd1) begin
      $display("FAIL first word after release not taken");
      errors++;
    end
    $display("fe_stream: %s: fe_ready rose %0.1f ns after the release", name, risen - released);
    if (risen - released < 2 * 32.552) begin
      $display("FAIL fe_ready rose before the clk_fe synchronizer released");
      errors++;
    end
  endtask

  task automatic drain();
    int cycles;
    cycles = 0;
    while (expected.size() != 0 && cycles < 2000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (expected.size() != 0) begin
      $display("FAIL %0d words never delivered", expected.size());
      errors++;
    end
  endtask

  string   test_name = "";
  int      edge_points = 0;
  int      seen_edges = 0;

  // Assert rst_fe_n at a chosen time after a rising clk_core edge, with a word held at the FIFO head
  // The word must stay readable until the next rising edge, and the edge at which stream_live is first low empties
  // the FIFO.
  task automatic reset_at_offset(input realtime offset);
    int      cycles;
    int      edges;
    realtime rise;
    ready_percent = 0;
    valid_percent = 100;
    cycles = 0;
    do begin
      @(posedge clk_core);
      #0.1;
      cycles++;
    end while (read_valid !== 1'b1 && cycles < 100);
    @(posedge clk_core);
    rise = $realtime;
    #(offset);
    if (read_valid !== 1'b1 || core_rise != rise) begin
      $display("FAIL offset %0.2f ns: no word held at the FIFO head within the cycle (read_valid %b)", offset,
               read_valid);
      errors++;
      return;
    end
    in_reset = 1'b1;
    rst_fe_n = 1'b0;

    // Count the edges until the first one that sees stream_live low
    edges = 0;
    do begin
      @(posedge clk_core);
      edges++;
      if (edges == 1 && read_valid !== 1'b1) begin
        $display("FAIL offset %0.2f ns: the head word left before the next rising edge", offset);
        errors++;
      end
    end while (stream_live === 1'b1 && edges < 10);
    #0.1;
    if (read_valid !== 1'b0) begin
      $display("FAIL offset %0.2f ns: the FIFO is not empty after the first edge that sees the reset", offset);
      errors++;
    end
    if (seen_edges == 0) begin
      seen_edges = edges;
    end
    if (edges < 3 || edges > 4 || edges != seen_edges) begin
      $display("FAIL offset %0.2f ns: stream_live first low in the cycle that ends %0d edges after the assertion, %0d at the first offset",
               offset, edges, seen_edges);
      errors++;
    end
    $display("fe_stream_read_edges: rst_fe_n %0.2f ns after the edge, the head word held to the edge, stream_live low %0d edges after",
             offset, edges);
    edge_points++;

    #60;
    rst_fe_n = 1'b1;
    in_reset = 1'b0;
    ready_percent = 100;
    check_release("rst_fe_n with a word held at the FIFO head");
    repeat (20) @(posedge clk_fe);
  endtask

  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    in_reset = 1'b1;
    valid_percent = 100;
    #200;
    started = 1'b1;
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    in_reset = 1'b0;
    check_release("power-up");

    void'($value$plusargs("test=%s", test_name));
    if (test_name == "read_edges") begin
      $display("fe_stream_read_edges: rst_fe_n swept over a clk_core cycle in 0.5 ns steps, a word held at the FIFO head");
      for (int step = 0; step < 17; step++) begin
        reset_at_offset(0.25 + 0.5 * step);
      end
      valid_percent = 0;
      drain();
    end else begin
      stream_cases();
    end
    $finish;
  end

  task automatic stream_cases();
    $display("fe_stream: full rate with the core side always ready");
    repeat (20) @(posedge clk_fe);
    ready_low = 0;
    fe_cycles = 0;
    repeat (2000) @(posedge clk_fe);
    $display("fe_stream: fe_ready low in %0d of %0d cycles at full rate", ready_low, fe_cycles);
    if (ready_low != 0) begin
      $display("FAIL fe_ready dropped at full rate with the core side ready");
      errors++;
    end

    $display("fe_stream: random valid and random ready");
    for (int index = 0; index < 10; index++) begin
      valid_percent = $urandom_range(100, 20);
      ready_percent = $urandom_range(100, 5);
      repeat (300) @(posedge clk_fe);
    end
    ready_percent = 100;
    valid_percent = 0;
    drain();
    valid_percent = 100;

    // The 8 entries and the read side's output register
    $display("fe_stream: core side stalled, the stream holds 9 words");
    ready_percent = 0;
    repeat (40) @(posedge clk_fe);
    if (expected.size() != 9 || fe_ready !== 1'b0) begin
      $display("FAIL FIFO holds %0d words with fe_ready %b", expected.size(), fe_ready);
      errors++;
    end
    ready_percent = 100;
    repeat (40) @(posedge clk_fe);

    for (int index = 0; index < 6; index++) begin
      ready_percent = $urandom_range(100, 30);
      repeat ($urandom_range(200, 20)) @(posedge clk_fe);
      pulse_reset(1'b0, $urandom_range(300, 1));
      check_release("rst_fe_n in mid-traffic");
      repeat ($urandom_range(200, 20)) @(posedge clk_fe);
      pulse_reset(1'b1, $urandom_range(300, 1));
      check_release("rst_core_n in mid-traffic");
    end

    $display("fe_stream: both resets, released apart");
    rst_fe_n = 1'b0;
    in_reset = 1'b1;
    expected.delete();
    #50;
    rst_core_n = 1'b0;
    #300;
    rst_fe_n = 1'b1;
    #500;
    if (fe_ready !== 1'b0) begin
      $display("FAIL fe_ready high while rst_core_n is low");
      errors++;
    end
    rst_core_n = 1'b1;
    in_reset = 1'b0;
    check_release("rst_core_n released last");

    // fe_ready waits for the core side's synchronizer, even with clk_core stopped
    $display("fe_stream: both resets released with clk_core stopped");
    rst_fe_n = 1'b0;
    rst_core_n = 1'b0;
    in_reset = 1'b1;
    expected.delete();
    #100;
    core_clock_on = 1'b0;
    #20;
    rst_fe_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (40) begin
      @(posedge clk_fe);
      if (fe_ready !== 1'b0) begin
        $display("FAIL fe_ready high before the core side released");
        errors++;
        break;
      end
    end
    in_reset = 1'b0;
    core_clock_on = 1'b1;
    check_release("clk_core started late");
    repeat (200) @(posedge clk_fe);
    ready_percent = 100;
    valid_percent = 0;
    drain();
  endtask

  final begin
    if (test_name == "read_edges") begin
      $display("fe_stream_read_edges: %0d offsets judged, %0d words delivered, read_valid changed %0d times", edge_points,
               delivered, read_valid_changes);
      if (errors == 0 && edge_points == 17 && delivered > 17) begin
        $display("TEST PASS fe_stream_read_edges");
      end else begin
        $display("TEST FAIL fe_stream_read_edges (%0d errors)", errors);
      end
    end else begin
      $display("fe_stream: %0d words delivered, read_valid changed %0d times", delivered, read_valid_changes);
      if (errors == 0 && delivered > 5000) begin
        $display("TEST PASS fe_stream");
      end else begin
        $display("TEST FAIL fe_stream (%0d errors)", errors);
      end
    end
  end

endmodule

// Halfband decimator and ring writer unit test
`timescale 1ns/1ps

module fe_halfband_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        restart = 1'b0;
  logic        entry_valid = 1'b0;
  logic [15:0] entry_data = '0;
  logic        decimated_valid;
  logic [15:0] decimated_i;
  logic [15:0] decimated_q;
  logic        busy;
  logic [15:0] requant_level = 16'd2048;
  logic        write_valid;
  logic [10:0] write_addr;
  logic [63:0] write_word;

  // Reference model
  int          history_i [$];
  int          history_q [$];
  int          expected_i [$];
  int          expected_q [$];
  logic [63:0] expected_word [$];
  logic [63:0] assembling;
  int          assembled = 0;
  int          expected_addr = 0;
  int          errors = 0;
  int          outputs = 0;
  int          words = 0;
  int          wraps = 0;
  int          largest = 0;
  int          smallest = 0;


  fe_halfband u_halfband (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .restart     (restart),
    .entry_valid (entry_valid),
    .entry_data  (entry_data),
    .out_valid   (decimated_valid),
    .out_i       (decimated_i),
    .out_q       (decimated_q),
    .busy        (busy)
  );

  fe_ring_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .restart       (restart),
    .requant_level (requant_level),
    .sample_valid  (decimated_valid),
    .sample_i      (decimated_i),
    .sample_q      (decimated_q),
    .write_valid   (write_valid),
    .write_addr    (write_addr),
    .write_word    (write_word)
  );

  always #4.1665 clk = ~clk;

  // Direct form of the 11-tap halfband
  function automatic int tap(input int k);
    case (k)
      0, 10:   return 2;
      2, 8:    return -8;
      4, 6:    return 38;
      5:       return 64;
      default: return 0;
    endcase
  endfunction

  function automatic int filter(input bit in_phase);
    int total;
    int newest;
    total = 0;
    newest = history_i.size() - 1;
    for (int k = 0; k < 11; k++) begin
      if (newest - k >= 0) begin
        total += tap(k) * (in_phase ? history_i[newest - k] : history_q[newest - k]);
      end
    end
    return total;
  endfunction

  function automatic logic [1:0] requantize(input int value);
    int magnitude;
    magnitude = (value < 0) ? -value : value;
    return {value < 0, magnitude >= requant_level};
  endfunction

  task automatic restart_model();
    history_i.delete();
    history_q.delete();
    assembled = 0;
  endtask

  // Feed the model the samples that enter
  always @(posedge clk) begin
    if (rst_n && !restart && entry_valid) begin
      history_i.push_back($signed(entry_data[15:8]));
      history_q.push_back($signed(entry_data[7:0]));
      if (history_i.size() % 2 == 0) begin
        expected_i.push_back(filter(1'b1));
        expected_q.push_back(filter(1'b0));
      end
    end
  end

  // Check decimated outputs and ring words
  always @(posedge clk) begin
    if (rst_n && !restart && decimated_valid) begin
      if (expected_i.size() == 0) begin
        $display("FAIL unexpected decimator output at %0t", $time);
        errors++;
      end else begin
        if (decimated_i !== 16'(expected_i[0]) || decimated_q !== 16'(expected_q[0])) begin
          $display("FAIL decimator %0d %0d, expected %0d %0d at %0t", $signed(decimated_i), $signed(decimated_q),
                   expected_i[0], expected_q[0], $time);
          errors++;
        end
        if (expected_i[0] > largest) begin
          largest = expected_i[0];
        end
        if (expected_q[0] < smallest) begin
          smallest = expected_q[0];
        end
        assembling[4 * assembled +: 4] = {requantize(expected_i[0]), requantize(expected_q[0])};
        assembled++;
        if (assembled == 16) begin
          expected_word.push_back(assembling);
          assembled = 0;
        end
        void'(expected_i.pop_front());
        void'(expected_q.pop_front());
        outputs++;
      end
    end
    // A word completed before a restart is still written
    if (rst_n && write_valid) begin
      if (expected_word.size() == 0) begin
        $display("FAIL unexpected ring write at %0t", $time);
        errors++;
      end else begin
        if (write_word !== expected_word[0] || write_addr !== 11'(expected_addr)) begin
          $display("FAIL ring word %h at %0d, expected %h at %0d at %0t", write_word, write_addr, expected_word[0],
                   expected_addr, $time);
          errors++;
        end
        void'(expected_word.pop_front());
      end
      expected_addr = (expected_addr == 1535) ? 0 : expected_addr + 1;
      if (expected_addr == 0) begin
        wraps++;
      end
      words++;
    end
  end

  // Restart the DUT and the model together; nothing in flight survives
  task automatic do_restart();
    @(negedge clk);
    entry_valid = 1'b0;
    restart = 1'b1;
    @(posedge clk);
    #0.1;
    restart = 1'b0;
    restart_model();
    expected_i.delete();
    expected_q.delete();
    expected_word.delete();
  endtask

  task automatic stream(input int count, input int valid_percent, input int amplitude);
    repeat (count) begin
      @(negedge clk);
      entry_valid = ($urandom_range(99) < valid_percent);
      entry_data = {8'($signed($urandom_range(2 * amplitude)) - amplitude),
                    8'($signed($urandom_range(2 * amplitude)) - amplitude)};
    end
    @(negedge clk);
    entry_valid = 1'b0;
  endtask

  task automatic settle();
    repeat (6) @(posedge clk);
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    #20;
    @(negedge clk);
    rst_n = 1'b1;

    $display("fe_halfband: impulse response");
    @(negedge clk);
    entry_valid = 1'b1;
    entry_data = 16'h7F81;
    for (int index = 0; index < 24; index++) begin
      @(negedge clk);
      entry_data = 16'h0000;
    end
    @(negedge clk);
    entry_valid = 1'b0;
    settle();

    $display("fe_halfband: largest outputs, +20320 on I and -20464 on Q");
    do_restart();
    for (int index = 0; index < 12; index++) begin
      @(negedge clk);
      entry_valid = 1'b1;
      case (index)
        1, 5, 6, 7, 11: entry_data = 16'h7F80;
        3, 9:           entry_data = 16'h817F;
        default:        entry_data = 16'h0000;
      endcase
    end
    @(negedge clk);
    entry_valid = 1'b0;
    settle();

    $display("fe_halfband: random samples, one a cycle and with gaps");
    stream(3000, 100, 127);
    stream(3000, 30, 127);
    settle();

    $display("fe_halfband: restarts in mid-word");
    for (int index = 0; index < 20; index++) begin
      stream($urandom_range(200, 1), 70, 127);
      do_restart();
    end
    settle();

    $display("fe_halfband: requantizer levels 0, 1, 300 and 65535");
    requant_level = 16'd0;
    stream(700, 80, 127);
    settle();
    requant_level = 16'd1;
    stream(700, 80, 10);
    settle();
    requant_level = 16'd300;
    stream(700, 80, 20);
    settle();
    requant_level = 16'd65535;
    stream(700, 80, 127);
    settle();
    requant_level = 16'd2048;

    $display("fe_halfband: write address wraps after ring address 1535");
    stream(50000, 100, 127);
    settle();
    $finish;
  end

  final begin
    $display("fe_halfband: %0d outputs, %0d ring words, %0d wraps, outputs from %0d to %0d", outputs, words, wraps, smallest,
             largest);
    if (errors == 0 && words > 1536 && wraps > 0 && largest == 20320 && smallest == -20464) begin
      $display("TEST PASS fe_halfband");
    end else begin
      $display("TEST FAIL fe_halfband (%0d errors)", errors);
    end
  end

endmodule

// Matched filter testbench

module search_matched_filter_tb;

  import search_reference_pkg::*;

  localparam int PASSES = 6;

  logic        clk;
  logic        rst_n;
  logic        code_load;
  logic        code_odd;
  logic [14:0] pilot_seed;
  logic        pass_parity;
  logic        word_valid;
  logic        word_first;
  logic [63:0] word;
  logic        sum_valid;
  logic [8:0]  sum_addr;
  logic [31:0] sum_data;
  logic [63:0] window[];
  bit          pilot[];
  int          errors;
  int          received;
  int          cycle;
  int          boundary_cycle;
  int          pass;

  search_matched_filter dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .code_load   (code_load),
    .code_odd    (code_odd),
    .pilot_seed  (pilot_seed),
    .pass_parity (pass_parity),
    .word_valid  (word_valid),
    .word_first  (word_first),
    .word        (word),
    .sum_valid   (sum_valid),
    .sum_addr    (sum_addr),
    .sum_data    (sum_data)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check each sum in the order segment, then lane, against the specification's sum
  always @(posedge clk) begin
    if (rst_n && sum_valid) begin
      int lane;
      int segment;
      logic [31:0] expected;
      lane = received % 8;
      segment = received / 8;
      expected = segment_sum(window, pass, lane, segment, pilot);
      if (sum_addr !== {1'(pass), 5'(segment), 3'(lane)} || sum_data !== expected) begin
        $display("pass %0d lane %0d segment %0d: got %h at %h, expected %h", pass, lane, segment, sum_data,
                 sum_addr, expected);
        errors++;
      end
      // Segment 15 closes with word 256 and its eight sums follow it at once
      if (segment == 15 && lane == 7 && cycle != boundary_cycle + 10) begin
        $display("pass %0d: last block-0 sum in cycle %0d, word 256 in cycle %0d", pass, cycle, boundary_cycle);
        errors++;
      end
      received++;
    end
  end

  task automatic run_pass(input int index, input int gap);
    pass = index;
    received = 0;
    code_odd = 1'(index % 2);
    code_load = 1'b1;
    @(posedge clk);
    #1;
    code_load = 1'b0;
    pass_parity = 1'(index % 2);
    repeat (gap) @(posedge clk);
    #1;
    for (int j = 0; j < 513; j++) begin
      word = window[index / 2 + j];
      word_valid = 1'b1;
      word_first = (j == 0);
      if (j == 256) begin
        boundary_cycle = cycle;
      end
      @(posedge clk);
      #1;
    end
    word_valid = 1'b0;
    word = 'x;
    repeat (20) @(posedge clk);
    #1;
    if (received != 256) begin
      $display("pass %0d: %0d sums", index, received);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    code_load = 1'b0;
    code_odd = 1'b0;
    word_valid = 1'b0;
    word_first = 1'b0;
    pass_parity = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Random samples, two seeds, even and odd passes
    window = new[PASSES / 2 + 520];
    for (int seed_index = 0; seed_index < 2; seed_index++) begin
      pilot_seed = (seed_index == 0) ? 15'h0001 : 15'($urandom_range(1, 32767));
      code_bits(pilot_seed, 8192, pilot);
      foreach (window[w]) begin
        window[w] = {$urandom, $urandom};
      end
      for (int k = 0; k < PASSES; k++) begin
        run_pass(k, k % 3);
        $display("search_matched_filter_tb: seed %h pass %0d, %0d errors so far", pilot_seed, k, errors);
      end
    end

    // Full-scale sums: lane 0 of pass 0 sees 3 times the code, so its sums are 768
    foreach (window[w]) begin
      for (int i = 0; i < 16; i++) begin
        logic negative;
        negative = (16 * w + i < 8192) ? pilot[16 * w + i] : 1'b0;
        window[w][4 * i +: 4] = {negative, 1'b1, negative, 1'b1};
      end
    end
    run_pass(0, 0);
    run_pass(1, 0);

    $display("search_matched_filter_tb: %0d passes, %0d errors", 2 * PASSES + 2, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule

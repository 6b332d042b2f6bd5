// Code generator testbench

module search_code_generator_tb;

  import search_reference_pkg::*;

  logic        clk;
  logic        load;
  logic [14:0] seed;
  logic        back_eight;
  logic [15:0] chips;
  int          errors;

  search_code_generator dut (
    .clk        (clk),
    .load       (load),
    .seed       (seed),
    .back_eight (back_eight),
    .chips      (chips)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // Check 600 blocks of 16 chips after each load
  // With back_eight set, stepping the first state 8 times must give the seed.
  task automatic check(input logic [14:0] start_seed, input logic early);
    bit expected[];
    logic [14:0] state;
    seed = start_seed;
    back_eight = early;
    load = 1'b1;
    @(posedge clk);
    #1;
    load = 1'b0;
    code_bits(start_seed, 16 * 600, expected);
    if (early) begin
      state = chips[14:0];
      for (int i = 0; i < 8; i++) begin
        state = code_step(state);
      end
      if (state != start_seed) begin
        $display("seed %h: first state %h does not step to the seed", start_seed, chips[14:0]);
        errors++;
      end
    end
    for (int block = 0; block < 600; block++) begin
      for (int i = 0; i < 16; i++) begin
        int c;
        c = 16 * block + i - (early ? 8 : 0);
        if (c >= 0 && chips[i] !== expected[c]) begin
          errors++;
        end
      end
      @(posedge clk);
      #1;
    end
  endtask

  initial begin
    errors = 0;
    load = 1'b0;
    @(posedge clk);
    #1;
    check(15'h0001, 1'b0);
    check(15'h4000, 1'b1);
    check(15'h7FFF, 1'b0);
    for (int trial = 0; trial < 40; trial++) begin
      logic [14:0] value;
      value = 15'($urandom_range(1, 32767));
      check(value, trial % 2 == 1);
    end
    $display("search_code_generator_tb: 43 seeds, 600 blocks each, %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule

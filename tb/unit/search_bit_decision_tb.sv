// ID bit decision testbench

module search_bit_decision_tb;

  logic        clk;
  logic        rst_n;
  logic        load;
  logic [18:0] pilot_i;
  logic [18:0] pilot_q;
  logic [18:0] id_i;
  logic [18:0] id_q;
  logic        bit_valid;
  logic        bit_value;
  int          errors;
  int          checked;
  logic        expected [$];

  search_bit_decision dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .load      (load),
    .pilot_i   (pilot_i),
    .pilot_q   (pilot_q),
    .id_i      (id_i),
    .id_q      (id_q),
    .bit_valid (bit_valid),
    .bit_value (bit_value)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // Pick a 19-bit operand: extremes, small values or anything
  function automatic logic [18:0] operand(input int kind);
    case (kind % 4)
      0: return 19'($urandom_range(0, 255)) ^ {19{1'($urandom_range(0, 1))}};
      1: return 19'(32'($urandom_range(0, 6)) - 3);
      2: return ($urandom_range(0, 1) != 0) ? 19'h3FFFF : 19'h40000;
      default: return 19'($urandom);
    endcase
  endfunction

  // Compare every decided bit with the sign of Id_I Pl_I + Id_Q Pl_Q
  always @(posedge clk) begin
    if (bit_valid) begin
      if (expected.size() == 0) begin
        $display("unexpected bit");
        errors++;
      end else begin
        if (bit_value !== expected[0]) begin
          errors++;
        end
        void'(expected.pop_front());
        checked++;
      end
    end
  end

  initial begin
    errors = 0;
    checked = 0;
    rst_n = 1'b0;
    load = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // Load every 8 to 12 cycles, the fastest being back to back with the last step
    for (int trial = 0; trial < 20000; trial++) begin
      pilot_i = operand(trial);
      pilot_q = operand(trial / 4);
      id_i = operand(trial / 16);
      id_q = operand(trial + 1);
      load = 1'b1;
      expected.push_back(($signed(id_i) * longint'($signed(pilot_i)) + $signed(id_q) * longint'($signed(pilot_q))) < 0);
      @(posedge clk);
      #1;
      load = 1'b0;
      repeat (7 + ((trial % 3 == 0) ? $urandom_range(0, 4) : 0)) @(posedge clk);
      #1;
      if (trial % 2000 == 0) begin
        $display("search_bit_decision_tb: %0d loads", trial);
      end
    end
    repeat (12) @(posedge clk);
    if (expected.size() != 0) begin
      errors++;
    end
    $display("search_bit_decision_tb: %0d bits checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule

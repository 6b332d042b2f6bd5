// Pass-through unit test
`timescale 1ns/1ps

module top_passthrough_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [95:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic [95:0] out_data;
  logic        out_valid;
  logic [95:0] data_history [3];
  logic        valid_history [3];
  logic [95:0] last_valid_data;
  int          errors = 0;
  int          checked = 0;
  bit          checking = 1'b1;

  top_passthrough dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .out_data  (out_data),
    .out_valid (out_valid)
  );

  always #4.1665 clk = ~clk;

  // Check each output against the input two edges earlier
  always @(posedge clk) begin
    #0.5;
    if (rst_n && checking) begin
      if (out_valid !== valid_history[1]) begin
        $display("FAIL out_valid %b, expected %b at %0t", out_valid, valid_history[1], $time);
        errors++;
      end
      if (out_valid && out_data !== data_history[1]) begin
        $display("FAIL out_data %h, expected %h at %0t", out_data, data_history[1], $time);
        errors++;
      end
      if (!out_valid && out_data !== last_valid_data) begin
        $display("FAIL out_data not held while out_valid is 0 at %0t", $time);
        errors++;
      end
      if (out_valid) begin
        last_valid_data = out_data;
      end
      checked++;
    end
  end

  // Record the inputs sampled at each edge
  always @(posedge clk) begin
    data_history[1] <= data_history[0];
    valid_history[1] <= valid_history[0];
    data_history[0] <= in_data;
    valid_history[0] <= in_valid;
  end

  task automatic drive(input int cycles, input int valid_percent);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = ($urandom_range(99) < valid_percent);
      in_data = {$urandom, $urandom, $urandom};
    end
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    valid_history[0] = 1'b0;
    valid_history[1] = 1'b0;
    last_valid_data = '0;
    #20;

    // Outputs in reset
    if (out_valid !== 1'b0 || out_data !== '0) begin
      $display("FAIL outputs not cleared in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;

    $display("top_passthrough: random valid and data");
    drive(2000, 50);
    $display("top_passthrough: valid held high, then low");
    drive(200, 100);
    drive(200, 0);

    // Reset in mid-stream
    $display("top_passthrough: reset in mid-stream");
    drive(50, 100);
    #1;
    rst_n = 1'b0;
    #0.1;
    if (out_valid !== 1'b0) begin
      $display("FAIL out_valid high during reset");
      errors++;
    end
    repeat (3) begin
      @(posedge clk);
      #0.5;
      if (out_valid !== 1'b0) begin
        $display("FAIL out_valid high during reset");
        errors++;
      end
    end
    valid_history[0] = 1'b0;
    valid_history[1] = 1'b0;
    last_valid_data = '0;
    @(negedge clk);
    rst_n = 1'b1;
    drive(500, 70);

    // Scan shift opens every gate
    $display("top_passthrough: scan enable opens the data gates");
    @(negedge clk);
    in_valid = 1'b0;
    in_data = {3{32'hA5A5_5A5A}};
    checking = 1'b0;
    scan_en = 1'b1;
    repeat (3) @(posedge clk);
    #0.5;
    if (dut.stage1_data !== in_data) begin
      $display("FAIL stage 1 did not load with scan_en");
      errors++;
    end
    $finish;
  end

  final begin
    $display("top_passthrough: %0d cycles checked", checked);
    if (errors == 0 && checked > 2000) begin
      $display("TEST PASS top_passthrough");
    end else begin
      $display("TEST FAIL top_passthrough (%0d errors)", errors);
    end
  end

endmodule

// Sine table unit bench

`timescale 1ns/1ps

module part_sine_table_tb;

  logic        [7:0] entry;
  logic signed [9:0] cosine;
  logic signed [9:0] sine;
  int                errors = 0;

  localparam real PI = 3.14159265358979323846;

  part_sine_table dut (
    .entry  (entry),
    .cosine (cosine),
    .sine   (sine)
  );

  // Round half away from zero
  function automatic int round_away(real value);
    if (value >= 0.0) begin
      return $rtoi(value + 0.5);
    end
    return -$rtoi(-value + 0.5);
  endfunction

  // Check every entry against round(511 cos) and round(511 sin)
  initial begin
    int  want_cosine;
    int  want_sine;
    for (int e = 0; e < 256; e++) begin
      entry = 8'(e);
      #1;
      want_cosine = round_away(511.0 * $cos(2.0 * PI * e / 256.0));
      want_sine = round_away(511.0 * $sin(2.0 * PI * e / 256.0));
      if (int'(cosine) != want_cosine || int'(sine) != want_sine) begin
        $display("BENCH FAIL entry %0d: cosine %0d sine %0d, expected %0d %0d", e, cosine, sine, want_cosine, want_sine);
        errors++;
      end
    end
    $display("256 entries checked, %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

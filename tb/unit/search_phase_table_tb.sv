// Phase table testbench

module search_phase_table_tb;

  import search_reference_pkg::*;

  logic [7:0] phase;
  logic [9:0] cosine;
  logic [9:0] sine;
  int         errors;

  search_phase_table dut (
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  // Compare all 256 entries with the rounded cosine and sine
  initial begin
    errors = 0;
    for (int entry = 0; entry < 256; entry++) begin
      phase = 8'(entry);
      #1;
      if ($signed(cosine) != table_cosine(entry) || $signed(sine) != table_sine(entry)) begin
        $display("entry %0d: got %0d %0d, expected %0d %0d", entry, $signed(cosine), $signed(sine),
                 table_cosine(entry), table_sine(entry));
        errors++;
      end
    end
    $display("search_phase_table_tb: 256 entries checked, %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule

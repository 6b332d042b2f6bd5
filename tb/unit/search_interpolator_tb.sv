// Interpolator testbench

module search_interpolator_tb;

  import search_reference_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic [31:0] peak;
  logic [31:0] delay_lower;
  logic [31:0] delay_upper;
  logic [31:0] doppler_lower;
  logic [31:0] doppler_upper;
  logic        busy;
  logic [8:0]  delay_offset;
  logic [8:0]  doppler_offset;
  int          errors;
  int          longest;

  search_interpolator dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .peak           (peak),
    .delay_lower    (delay_lower),
    .delay_upper    (delay_upper),
    .doppler_lower  (doppler_lower),
    .doppler_upper  (doppler_upper),
    .busy           (busy),
    .delay_offset   (delay_offset),
    .doppler_offset (doppler_offset)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // Draw a power below, near or at the peak, or anything
  function automatic logic [31:0] neighbour(input logic [31:0] top, input int kind);
    case (kind % 6)
      0: return top;
      1: return (top > 3) ? top - 32'($urandom_range(0, 3)) : top;
      2: return 32'(longint'(top) * $urandom_range(0, 1000) / 1000);
      3: return 32'($urandom_range(0, 3));
      4: return 32'hFFFF_FFFF;
      default: return $urandom;
    endcase
  endfunction

  task automatic run(input logic [31:0] p0, input logic [31:0] dm, input logic [31:0] dp,
                     input logic [31:0] fm, input logic [31:0] fp);
    int cycles;
    int delay_expected;
    int doppler_expected;
    peak = p0;
    delay_lower = dm;
    delay_upper = dp;
    doppler_lower = fm;
    doppler_upper = fp;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    cycles = 0;
    do begin
      @(posedge clk);
      #1;
      cycles++;
    end while (busy && cycles < 100);
    if (cycles > longest) begin
      longest = cycles;
    end
    delay_expected = offset(p0, dm, dp);
    doppler_expected = offset(p0, fm, fp);
    if ($signed(delay_offset) != delay_expected || $signed(doppler_offset) != doppler_expected || busy) begin
      $display("P0 %0d Pm %0d Pp %0d: delay %0d expected %0d; Fm %0d Fp %0d: Doppler %0d expected %0d",
               p0, dm, dp, $signed(delay_offset), delay_expected, fm, fp, $signed(doppler_offset),
               doppler_expected);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    longest = 0;
    rst_n = 1'b0;
    start = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // Flat, clamped and exact-boundary cases first
    run(32'd100, 32'd100, 32'd100, 32'd0, 32'd0);
    run(32'd0, 32'd0, 32'd0, 32'd5, 32'd0);
    run(32'd10, 32'd0, 32'd10, 32'd10, 32'd0);
    run(32'd10, 32'd5, 32'd10, 32'd10, 32'd5);
    run(32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'hFFFF_FFFE, 32'hFFFF_FFFF);
    run(32'hFFFF_FFFF, 32'd0, 32'd0, 32'd0, 32'hFFFF_FFFF);
    run(32'd1000, 32'd500, 32'd0, 32'd0, 32'd500);
    run(32'd7, 32'd9, 32'd1, 32'd1, 32'd9);

    for (int trial = 0; trial < 30000; trial++) begin
      logic [31:0] p0;
      p0 = (trial % 3 == 0) ? 32'($urandom_range(0, 40)) : $urandom;
      run(p0, neighbour(p0, $urandom), neighbour(p0, $urandom), neighbour(p0, $urandom), neighbour(p0, $urandom));
      if (trial % 5000 == 0) begin
        $display("search_interpolator_tb: %0d cases", trial);
      end
    end
    $display("search_interpolator_tb: 30008 cases, longest %0d cycles, %0d errors", longest, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule

// Top scan shift bench

module top_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Both scan clocks from one 25 MHz source, as the tester drives them
  always #20 clk = ~clk;

  // Top with its partitions in shift mode, resets released and functional inputs held low
  acq_top dut (
    .clk_core     (clk),
    .clk_fe       (clk),
    .rst_core_n   (1'b1),
    .rst_fe_n     (1'b1),
    .fe_data      (16'd0),
    .fe_valid     (1'b0),
    .fe_ready     (),
    .rpt_data     (),
    .rpt_valid    (),
    .rpt_ready    (1'b0),
    .pt_in_data   (96'd0),
    .pt_in_valid  (1'b0),
    .pt_out_data  (),
    .pt_out_valid (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_flush #(
    .CHAINS     (20),
    .MAX_LENGTH (1200)
  ) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("scan: watchdog expired");
    $finish;
  end

endmodule

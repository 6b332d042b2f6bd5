// Partition scan shift bench

module part_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Shift clock, 25 MHz
  always #20 clk = ~clk;

  // Partition in shift mode, reset released and functional inputs held low
  acq_part dut (
    .clk_core      (clk),
    .rst_core_n    (1'b1),
    .ss_data       (32'd0),
    .ss_addr       (9'd0),
    .ss_valid      (1'b0),
    .pass_start    (1'b0),
    .pass_first    (1'b0),
    .pass_last     (1'b0),
    .cfg_rate_base (16'd0),
    .cfg_rate_step (16'd0),
    .cfg_part_id   (2'd0),
    .cand_data     (),
    .cand_valid    (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_flush #(
    .CHAINS     (4),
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

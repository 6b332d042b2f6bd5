// Partition reset bench, four states

module part_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam int SHOWN = 10;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic [31:0] cand_data;
  logic        cand_valid;
  logic [3:0]  scan_out;

  // Inputs left unknown where the interface allows it
  // Sums are unknown while ss_valid is low, the rate settings while no pass runs, and scan data while scan is off.
  // cfg_part_id is tied at the top, so it stays known.
  logic [31:0] ss_data = 'x;
  logic [8:0]  ss_addr = 'x;
  logic        ss_valid = 1'b0;
  logic        pass_start = 1'b0;
  logic        pass_first = 1'b0;
  logic        pass_last = 1'b0;
  logic [15:0] cfg_rate_base = 'x;
  logic [15:0] cfg_rate_step = 'x;
  logic [1:0]  cfg_part_id = 2'd2;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = 'x;

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  acq_part dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .ss_data       (ss_data),
    .ss_addr       (ss_addr),
    .ss_valid      (ss_valid),
    .pass_start    (pass_start),
    .pass_first    (pass_first),
    .pass_last     (pass_last),
    .cfg_rate_base (cfg_rate_base),
    .cfg_rate_step (cfg_rate_step),
    .cfg_part_id   (cfg_part_id),
    .cand_data     (cand_data),
    .cand_valid    (cand_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic [36:0] every_output;

  assign every_output = {scan_out, cand_data, cand_valid};

  // Outputs that must be known after reset
  // scan_out is judged apart, from the reset's first nanosecond on like the control outputs. In a netlist each bit
  // is the last flip-flop of its chain; the RTL ties scan_out low, so there it is also held to 0.
  logic [32:0] known_output;

  assign known_output = {cand_data, cand_valid};

  logic control_armed = 1'b0;
  logic every_armed = 1'b0;
  int   samples = 0;
  int   violations = 0;
  int   unknown_before = 0;
  logic [3:0] scan_out_unknown = '0;
  int   scan_out_unknown_samples = 0;
  int   scan_out_untied_samples = 0;

  // Report one violation
  task automatic violation(string what);
    violations++;
    if (violations <= SHOWN) begin
      $display("reset: violation: %s at %0.3f ns", what, $realtime);
      $error("reset: %s at %0.3f ns", what, $realtime);
    end
  endtask

  // Report the scan_out bits that were unknown while watched
  task automatic report_scan_out();
    int    unknown = 0;
    string bits = "";
    for (int bit_index = 0; bit_index < $bits(scan_out); bit_index++) begin
      if (scan_out_unknown[bit_index]) begin
        unknown++;
        bits = {bits, $sformatf(" %0d", bit_index)};
      end
    end
    $display("reset: scan_out unknown after reset: %0d of %0d bits (%s) in %0d samples", unknown, $bits(scan_out),
             unknown == 0 ? "none" : bits.substr(1, bits.len() - 1), scan_out_unknown_samples);
`ifndef RESET_NETLIST
    $display("reset: scan_out away from its tie value 0 in %0d samples", scan_out_untied_samples);
`endif
  endtask

  // Judge the outputs once
  task automatic sample();
    samples++;
    if (control_armed && $isunknown(cand_valid)) begin
      violation("cand_valid unknown");
    end
    if (control_armed && !rst_core_n && cand_valid !== 1'b0) begin
      violation($sformatf("cand_valid %b in reset", cand_valid));
    end
    if (every_armed && $isunknown(known_output)) begin
      violation($sformatf("output unknown: cand_data %h scan_out %b", cand_data, scan_out));
    end

    // Judge scan_out with the control outputs
    if (control_armed && $isunknown(scan_out)) begin
      scan_out_unknown_samples++;
      for (int bit_index = 0; bit_index < $bits(scan_out); bit_index++) begin
        if ($isunknown(scan_out[bit_index])) begin
          scan_out_unknown[bit_index] = 1'b1;
        end
      end
      violation($sformatf("scan_out unknown: %b", scan_out));
    end
`ifndef RESET_NETLIST
    if (control_armed && !$isunknown(scan_out) && scan_out !== '0) begin
      scan_out_untied_samples++;
      violation($sformatf("scan_out %b, which the RTL ties low", scan_out));
    end
`endif
  endtask

  always @(negedge clk_core) begin
    sample();
  end

  // Wait a number of cycles
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  initial begin
    // Start from the unknown power-up state
    #20;
    for (int bit_index = 0; bit_index < $bits(every_output); bit_index++) begin
      if ($isunknown(every_output[bit_index])) begin
        unknown_before++;
      end
    end
    $display("reset: before any reset %0d of %0d output bits are unknown", unknown_before, $bits(every_output));

    // Assert the reset between clock edges
    $display("reset: rst_core_n asserted at %0.3f ns", $realtime);
    rst_core_n = 1'b0;
    #1;
    control_armed = 1'b1;
    sample();

    // Let the reset act on clock edges, then watch every output
    cycles(16);
    every_armed = 1'b1;
    $display("reset: every output watched from %0.3f ns", $realtime);
    cycles(8);

    // Release off the clock edge and run
    #2;
    rst_core_n = 1'b1;
    $display("reset: rst_core_n released at %0.3f ns", $realtime);
    cycles(400);

    // Reset again while running
    #3;
    rst_core_n = 1'b0;
    $display("reset: rst_core_n asserted again at %0.3f ns", $realtime);
    #1;
    sample();
    cycles(12);
    rst_core_n = 1'b1;
    cycles(300);

    // Close
    report_scan_out();
    $display("reset: %0d samples, %0d violations", samples, violations);
    if (violations != 0 || unknown_before == 0) begin
      $error("reset: RESET FAIL");
    end else begin
      $display("reset: RESET PASS");
    end
    $finish;
  end

endmodule

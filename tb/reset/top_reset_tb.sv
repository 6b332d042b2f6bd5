// Top reset bench, four states

module top_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real FE_PERIOD_NS = 32.552;
  localparam int SHOWN = 10;

  logic        clk_core = 1'b0;
  logic        clk_fe = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fe_n = 1'b1;
  logic        fe_ready;
  logic [31:0] rpt_data;
  logic        rpt_valid;
  logic [95:0] pt_out_data;
  logic        pt_out_valid;
  logic [19:0] scan_out;

  // Inputs left unknown where the interface allows it
  // Data is unknown while its valid is low, scan data while scan is off, and rpt_ready while no report is offered.
  logic [15:0] fe_data = 'x;
  logic        fe_valid = 1'b0;
  logic        rpt_ready = 1'bx;
  logic [95:0] pt_in_data = 'x;
  logic        pt_in_valid = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = 'x;

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(FE_PERIOD_NS / 2) clk_fe = ~clk_fe;

  acq_top dut (
    .clk_core     (clk_core),
    .clk_fe       (clk_fe),
    .rst_core_n   (rst_core_n),
    .rst_fe_n     (rst_fe_n),
    .fe_data      (fe_data),
    .fe_valid     (fe_valid),
    .fe_ready     (fe_ready),
    .rpt_data     (rpt_data),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Outputs under watch
  logic [3:0]   cand_valid;
  logic [127:0] cand_data;
  logic [6:0]   control;
  logic [282:0] every_output;

  assign cand_valid = {dut.u_part_se.cand_valid, dut.u_part_sw.cand_valid, dut.u_part_ne.cand_valid,
                       dut.u_part_nw.cand_valid};
  assign cand_data = {dut.u_part_se.cand_data, dut.u_part_sw.cand_data, dut.u_part_ne.cand_data,
                      dut.u_part_nw.cand_data};
  assign control = {cand_valid, pt_out_valid, rpt_valid, fe_ready};
  assign every_output = {cand_data, scan_out, pt_out_data, rpt_data, control};

  // Outputs that must be known after reset
  // scan_out is judged apart, from the reset's first nanosecond on like the control outputs. In a netlist each bit
  // is the last flip-flop of its chain; the RTL ties scan_out low, so there it is also held to 0.
  logic [262:0] known_output;

  assign known_output = {cand_data, pt_out_data, rpt_data, control};

  logic control_armed = 1'b0;
  logic every_armed = 1'b0;
  int   samples = 0;
  int   violations = 0;
  int   unknown_before = 0;
  logic [19:0] scan_out_unknown = '0;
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
  // While a reset is asserted, the ports behind it must refuse transfers: every valid and fe_ready low.
  task automatic sample();
    samples++;
    if (control_armed && $isunknown(control)) begin
      violation($sformatf("control output unknown: fe_ready %b rpt_valid %b pt_out_valid %b cand_valid %b",
                          fe_ready, rpt_valid, pt_out_valid, cand_valid));
    end
    if (control_armed && !rst_core_n && (rpt_valid !== 1'b0 || pt_out_valid !== 1'b0 || cand_valid !== 4'b0)) begin
      violation($sformatf("valid not low in core reset: rpt_valid %b pt_out_valid %b cand_valid %b",
                          rpt_valid, pt_out_valid, cand_valid));
    end
    if (control_armed && (!rst_core_n || !rst_fe_n) && fe_ready !== 1'b0) begin
      violation($sformatf("fe_ready %b in reset", fe_ready));
    end
    if (every_armed && $isunknown(known_output)) begin
      violation($sformatf("output unknown: rpt_data %h pt_out_data %h scan_out %h cand_data %h",
                          rpt_data, pt_out_data, scan_out, cand_data));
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

  // Sample in the middle of every clk_core cycle and of every clk_fe cycle
  always @(negedge clk_core) begin
    sample();
  end

  always @(negedge clk_fe) begin
    sample();
  end

  // Wait a number of clk_core cycles
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Wait a number of clk_fe cycles
  task automatic fe_cycles(int count);
    repeat (count) @(posedge clk_fe);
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

    // Assert both resets between clock edges
    $display("reset: both resets asserted at %0.3f ns", $realtime);
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    #1;
    control_armed = 1'b1;
    sample();

    // Let the reset act on clock edges, then watch every output
    fe_cycles(8);
    every_armed = 1'b1;
    $display("reset: every output watched from %0.3f ns", $realtime);
    fe_cycles(4);

    // Release clk_fe's reset first, then clk_core's, off the clock edges
    #3;
    rst_fe_n = 1'b1;
    $display("reset: rst_fe_n released at %0.3f ns", $realtime);
    core_cycles(5);
    #2;
    rst_core_n = 1'b1;
    $display("reset: rst_core_n released at %0.3f ns", $realtime);
    core_cycles(300);

    // Reset clk_fe alone
    #5;
    rst_fe_n = 1'b0;
    $display("reset: rst_fe_n alone asserted at %0.3f ns", $realtime);
    #1;
    sample();
    fe_cycles(4);
    rst_fe_n = 1'b1;
    core_cycles(200);

    // Reset clk_core alone
    #3;
    rst_core_n = 1'b0;
    $display("reset: rst_core_n alone asserted at %0.3f ns", $realtime);
    #1;
    sample();
    core_cycles(12);
    rst_core_n = 1'b1;
    core_cycles(300);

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

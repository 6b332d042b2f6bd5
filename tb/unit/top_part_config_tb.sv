// Partition configuration registers inside the top
`timescale 1ns/1ps

module top_part_config_tb;

  logic        clk_core = 1'b0;
  logic        clk_fe = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fe_n = 1'b1;
  logic [15:0] fe_data = '0;
  logic        fe_valid = 1'b0;
  logic        fe_ready;
  logic [31:0] rpt_data;
  logic        rpt_valid;
  logic [95:0] pt_out_data;
  logic        pt_out_valid;
  logic [19:0] scan_out;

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
    .rpt_ready    (1'b1),
    .pt_in_data   (96'd0),
    .pt_in_valid  (1'b0),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  always #4.1665 clk_core = ~clk_core;
  always #16.276 clk_fe = ~clk_fe;

  int errors = 0;
  int done_words = 0;

  // ---------------------------------------------------------------- gated registers

  // Hold each partition's configuration registers to the rising edge of clk_core
  // Each partition loads rate_base, rate_step, part_id and its first rate through its configuration gate while no
  // pass runs. A gate on the wrong phase loads them at the falling edge, half a cycle early and with the values that
  // the rising edge would take, so no port shows it. The registers are taken by name, so this check holds on the
  // RTL only.
  localparam int PARTITIONS = 4;
  localparam int REGISTERS = 4;

  logic [15:0] gated_state [PARTITIONS][REGISTERS];
  logic [15:0] gated_after_rise [PARTITIONS][REGISTERS];
  int          rising_loads [PARTITIONS][REGISTERS];
  int          falling_loads = 0;
  bit          gated_armed = 1'b0;
  string       partition_names [PARTITIONS] = '{"nw", "ne", "sw", "se"};
  string       register_names [REGISTERS] = '{"rate_base", "rate_step", "part_id", "rate_zero"};

  assign gated_state[0] = '{dut.u_part_nw.rate_base, dut.u_part_nw.rate_step, 16'(dut.u_part_nw.part_id),
                            dut.u_part_nw.u_pass_control.rate_zero};
  assign gated_state[1] = '{dut.u_part_ne.rate_base, dut.u_part_ne.rate_step, 16'(dut.u_part_ne.part_id),
                            dut.u_part_ne.u_pass_control.rate_zero};
  assign gated_state[2] = '{dut.u_part_sw.rate_base, dut.u_part_sw.rate_step, 16'(dut.u_part_sw.part_id),
                            dut.u_part_sw.u_pass_control.rate_zero};
  assign gated_state[3] = '{dut.u_part_se.rate_base, dut.u_part_se.rate_step, 16'(dut.u_part_se.part_id),
                            dut.u_part_se.u_pass_control.rate_zero};

  // Take the state after each rising edge, and count the loads there
  always @(posedge clk_core) begin
    #1;
    for (int part = 0; part < PARTITIONS; part++) begin
      for (int index = 0; index < REGISTERS; index++) begin
        if (gated_armed && gated_state[part][index] !== gated_after_rise[part][index]) begin
          rising_loads[part][index]++;
        end
        gated_after_rise[part][index] = gated_state[part][index];
      end
    end
  end

  // Compare after each falling edge
  always @(negedge clk_core) begin
    #1;
    if (gated_armed) begin
      for (int part = 0; part < PARTITIONS; part++) begin
        for (int index = 0; index < REGISTERS; index++) begin
          if (gated_state[part][index] !== gated_after_rise[part][index]) begin
            if (falling_loads < 5) begin
              $display("FAIL partition %s %s changed at the falling edge at %0t: %h to %h", partition_names[part],
                       register_names[index], $time, gated_after_rise[part][index], gated_state[part][index]);
            end
            falling_loads++;
            errors++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- stream and reports

  logic [15:0] stream_queue [$];

  always @(negedge clk_fe) begin
    fe_valid = (stream_queue.size() != 0);
    fe_data = fe_valid ? stream_queue[0] : 16'h0000;
  end

  always @(posedge clk_fe) begin
    if (fe_valid && fe_ready) begin
      void'(stream_queue.pop_front());
    end
  end

  task automatic send_packet(input logic [6:0] addr, input logic [20:0] value);
    stream_queue.push_back({8'h80, 1'b1, addr});
    for (int word = 0; word < 3; word++) begin
      stream_queue.push_back({8'h80, 1'b0, value[20 - 7 * word -: 7]});
    end
  endtask

  task automatic wait_stream_idle();
    while (stream_queue.size() != 0) begin
      @(posedge clk_fe);
    end
    repeat (40) @(posedge clk_core);
  endtask

  // A stopped search that never started ends with a done word of type 0xE
  always @(posedge clk_core) begin
    if (rpt_valid) begin
      if (rpt_data[31:28] !== 4'hE) begin
        $display("FAIL report word %h, expected a done word of type 0xE", rpt_data);
        errors++;
      end
      done_words++;
    end
  end

  // ---------------------------------------------------------------- searches

  // Check every partition's configuration against the rates written
  // A partition's first rate is rate_base + 4 x part_id x rate_step (modulo 2^16).
  task automatic check_partitions(input logic [15:0] rate_base, input logic [15:0] rate_step);
    logic [15:0] rate_zero;
    for (int part = 0; part < PARTITIONS; part++) begin
      rate_zero = rate_base + 16'(4 * part) * rate_step;
      if (gated_state[part][0] !== rate_base || gated_state[part][1] !== rate_step
          || gated_state[part][2] !== 16'(part) || gated_state[part][3] !== rate_zero) begin
        $display("FAIL partition %s holds rates %h and %h, id %0d, first rate %h; expected %h, %h, %0d, %h",
                 partition_names[part], gated_state[part][0], gated_state[part][1], gated_state[part][2],
                 gated_state[part][3], rate_base, rate_step, part, rate_zero);
        errors++;
      end
    end
  endtask

  // Request a search with new rates, let the partitions copy them, and stop it while it waits for its window
  task automatic request_and_stop(input logic [15:0] rate_base, input logic [15:0] rate_step);
    int done_before;
    $display("top_part_config: search with rates %h and %h, stopped while it waits", rate_base, rate_step);
    done_before = done_words;
    send_packet(7'h05, 21'(rate_base));
    send_packet(7'h06, 21'(rate_step));
    send_packet(7'h08, 21'd1);
    wait_stream_idle();
    check_partitions(rate_base, rate_step);
    send_packet(7'h08, 21'd2);
    wait_stream_idle();
    if (done_words != done_before + 1) begin
      $display("FAIL %0d done words after the stop, expected 1", done_words - done_before);
      errors++;
    end
  endtask

  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    repeat (4) @(posedge clk_core);
    gated_armed = 1'b1;
    repeat (40) @(posedge clk_core);
    check_partitions(16'h0000, 16'h0000);

    request_and_stop(16'h1234, 16'h0567);
    request_and_stop(16'hFEDC, 16'h0FF1);
    request_and_stop(16'h0001, 16'hA5A5);

    repeat (10) @(posedge clk_core);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL watchdog");
    $finish;
  end

  final begin
    $display("top_part_config: %0d done words, %0d loads at the falling edge", done_words, falling_loads);
    for (int part = 0; part < PARTITIONS; part++) begin
      $display("top_part_config: partition %s, loads at the rising edge: rate_base %0d, rate_step %0d, part_id %0d, rate_zero %0d",
               partition_names[part], rising_loads[part][0], rising_loads[part][1], rising_loads[part][2],
               rising_loads[part][3]);
      for (int index = 0; index < REGISTERS; index++) begin
        // Skip part_id, which is tied and loads in the first reset
        if (rising_loads[part][index] == 0 && index != 2) begin
          $display("FAIL partition %s %s never changed at a rising edge, so the edge check did not judge it",
                   partition_names[part], register_names[index]);
          errors++;
        end
      end
    end
    if (errors == 0 && done_words == 3) begin
      $display("TEST PASS top_part_config");
    end else begin
      $display("TEST FAIL top_part_config (%0d errors)", errors);
    end
  end

endmodule

// Partition unit bench

`timescale 1ns/1ps

module part_partition_tb;

  localparam int MAX_PASSES = 32;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [31:0] ss_data = '0;
  logic [8:0]  ss_addr = '0;
  logic        ss_valid = 1'b0;
  logic        pass_start = 1'b0;
  logic        pass_first = 1'b0;
  logic        pass_last = 1'b0;
  logic [15:0] cfg_rate_base = '0;
  logic [15:0] cfg_rate_step = '0;
  logic [1:0]  cfg_part_id = '0;
  logic [31:0] cand_data;
  logic        cand_valid;
  logic [3:0]  scan_out;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // Clock at 120 MHz
  real period_ns = 8.333;
  always #(period_ns / 2.0) clk_core = ~clk_core;

  // Stimulus and reference state
  int          sum_i [MAX_PASSES][8][2][16];
  int          sum_q [MAX_PASSES][8][2][16];
  longint      grid [MAX_PASSES][8][4][16];
  int          cos_table [256];
  int          sin_table [256];
  int          twiddle_cos [16];
  int          twiddle_sin [16];
  logic [31:0] expected [$];
  int          errors = 0;
  int          records_seen = 0;
  longint      cycle = 0;
  longint      pulse_cycle [MAX_PASSES];
  longint      pulse_edge [MAX_PASSES];
  longint      edges = 0;
  int          pulses_seen = 0;
  int          search_passes = 0;
  int          record_pass = 0;
  int          inner_offset = -1;
  int          last_offset = -1;
  int          dump_file = 0;
  logic        abort = 1'b0;
  string       test_name = "random";
  int          passes = 4;
  int          test_code = 0;
  int          seed = 1;

  always @(posedge clk_core) cycle <= cycle + 1;

  // Number the clock edges and note the edge that samples each pulse
  always @(posedge clk_core) begin
    if (pass_start && pulses_seen < MAX_PASSES) begin
      pulse_edge[pulses_seen] = edges;
      pulses_seen++;
    end
    edges <= edges + 1;
  end

  // Check that the gated registers change only at the rising edge
  // A clock gate on the wrong phase loads its registers at the falling edge, half a cycle early and with the same
  // values, so no port shows it. The registers are taken by name, so this check holds on the RTL only.
  wire [265:0] gated_state = {dut.rate_base, dut.rate_step, dut.part_id, dut.u_pass_control.rate_zero,
                              dut.u_screen.best_key, dut.u_screen.best_first, dut.u_screen.best_last,
                              dut.u_screen.best_grid, dut.u_screen.peak_key, dut.u_screen.peak_first,
                              dut.u_screen.peak_last, dut.u_screen.peak_grid, dut.u_screen.lower_delay,
                              dut.u_screen.upper_delay, dut.u_screen.lower_doppler,
                              dut.u_screen.upper_doppler};
  logic [265:0] gated_after_rise;
  int           gated_changes = 0;

  always @(posedge clk_core) begin
    #1;
    gated_after_rise = gated_state;
  end

  always @(negedge clk_core) begin
    #1;
    if (gated_state !== gated_after_rise) begin
      if (gated_changes < 5) begin
        $display("BENCH FAIL gated registers changed at the falling edge at cycle %0d: %h to %h", cycle,
                 gated_after_rise, gated_state);
      end
      gated_changes++;
      errors++;
    end
  end

  // Round half away from zero
  function automatic int round_away(real value);
    if (value >= 0.0) begin
      return $rtoi(value + 0.5);
    end
    return -$rtoi(-value + 0.5);
  endfunction

  // Build the tables of the specification
  task automatic build_tables();
    real pi = 3.14159265358979323846;
    for (int e = 0; e < 256; e++) begin
      cos_table[e] = round_away(511.0 * $cos(2.0 * pi * e / 256.0));
      sin_table[e] = round_away(511.0 * $sin(2.0 * pi * e / 256.0));
    end
    for (int m = 0; m < 16; m++) begin
      twiddle_cos[m] = round_away(1024.0 * $cos(2.0 * pi * m / 16.0));
      twiddle_sin[m] = round_away(1024.0 * $sin(2.0 * pi * m / 16.0));
    end
  endtask

  // Multiply by (-j)^n
  task automatic rotate_minus_j(input longint re, input longint im, input int n, output longint out_re, output longint out_im);
    case (n % 4)
      0: begin
        out_re = re;
        out_im = im;
      end
      1: begin
        out_re = im;
        out_im = -re;
      end
      2: begin
        out_re = -re;
        out_im = -im;
      end
      default: begin
        out_re = -im;
        out_im = re;
      end
    endcase
  endtask

  // Grid of one pass: dechirp, two radix-4 stages with one rounded twiddle, power, sum over both blocks
  task automatic reference_grid(input int k);
    longint u_i [16];
    longint u_q [16];
    longint a_i [4][4];
    longint a_q [4][4];
    longint b_i [4][4];
    longint b_q [4][4];
    longint x_i;
    longint x_q;
    longint term_i;
    longint term_q;
    longint rate;
    longint phase;
    int     entry;
    int     m;
    for (int l = 0; l < 8; l++) begin
      for (int j = 0; j < 4; j++) begin
        rate = (longint'(cfg_rate_base) + longint'(4 * cfg_part_id + j) * longint'(cfg_rate_step)) % 65536;
        for (int f = 0; f < 16; f++) begin
          grid[k][l][j][f] = 0;
        end
        for (int b = 0; b < 2; b++) begin
          for (int s = 0; s < 16; s++) begin
            phase = (rate * (16 * b + s) * (16 * b + s)) % 65536;
            entry = int'(((phase + 128) >> 8) % 256);
            u_i[s] = (longint'(sum_i[k][l][b][s]) * cos_table[entry] + longint'(sum_q[k][l][b][s]) * sin_table[entry]) >>> 9;
            u_q[s] = (longint'(sum_q[k][l][b][s]) * cos_table[entry] - longint'(sum_i[k][l][b][s]) * sin_table[entry]) >>> 9;
          end
          for (int s2 = 0; s2 < 4; s2++) begin
            for (int f1 = 0; f1 < 4; f1++) begin
              a_i[s2][f1] = 0;
              a_q[s2][f1] = 0;
              for (int s1 = 0; s1 < 4; s1++) begin
                rotate_minus_j(u_i[4 * s1 + s2], u_q[4 * s1 + s2], s1 * f1, term_i, term_q);
                a_i[s2][f1] += term_i;
                a_q[s2][f1] += term_q;
              end
              m = s2 * f1;
              b_i[s2][f1] = (a_i[s2][f1] * twiddle_cos[m] + a_q[s2][f1] * twiddle_sin[m]) >>> 10;
              b_q[s2][f1] = (a_q[s2][f1] * twiddle_cos[m] - a_i[s2][f1] * twiddle_sin[m]) >>> 10;
            end
          end
          for (int f1 = 0; f1 < 4; f1++) begin
            for (int f2 = 0; f2 < 4; f2++) begin
              x_i = 0;
              x_q = 0;
              for (int s2 = 0; s2 < 4; s2++) begin
                rotate_minus_j(b_i[s2][f1], b_q[s2][f1], s2 * f2, term_i, term_q);
                x_i += term_i;
                x_q += term_q;
              end
              if (x_i > 32767 || x_i < -32768 || x_q > 32767 || x_q < -32768) begin
                $display("BENCH FAIL reference bin beyond 16 bits");
                errors++;
              end
              grid[k][l][j][f1 + 4 * f2] += x_i * x_i + x_q * x_q;
            end
          end
        end
      end
    end
  endtask

  // Expected record of pass k of p
  task automatic expect_record(input int k, input int p);
    longint best_power = -1;
    int     best_lane = 0;
    int     best_rate = 0;
    int     best_bin = 0;
    logic   better;
    logic   lower_missing;
    logic   upper_missing;
    longint lower;
    longint upper;
    for (int l = 0; l < 8; l++) begin
      for (int j = 0; j < 4; j++) begin
        for (int f = 0; f < 16; f++) begin
          better = grid[k][l][j][f] > best_power;
          if (grid[k][l][j][f] == best_power) begin
            better = l > best_lane || (l == best_lane && (j < best_rate || (j == best_rate && f < best_bin)));
          end
          if (better) begin
            best_power = grid[k][l][j][f];
            best_lane = l;
            best_rate = j;
            best_bin = f;
          end
        end
      end
    end
    lower_missing = k == 0 && best_lane == 0;
    upper_missing = k == p - 1 && best_lane == 7;
    if (best_lane > 0) begin
      lower = grid[k][best_lane - 1][best_rate][best_bin];
    end else begin
      lower = lower_missing ? 0 : grid[k - 1][7][best_rate][best_bin];
    end
    if (best_lane < 7) begin
      upper = grid[k][best_lane + 1][best_rate][best_bin];
    end else begin
      upper = upper_missing ? 0 : grid[k + 1][0][best_rate][best_bin];
    end
    expected.push_back({21'd0, upper_missing, lower_missing, 3'(best_lane), 2'(best_rate), 4'(best_bin)});
    expected.push_back(32'(best_power));
    expected.push_back(32'(lower));
    expected.push_back(32'(upper));
    expected.push_back(32'(grid[k][best_lane][best_rate][(best_bin + 15) % 16]));
    expected.push_back(32'(grid[k][best_lane][best_rate][(best_bin + 1) % 16]));
  endtask

  // Clamp a sum component to the specified range
  function automatic int clamp(int value);
    if (value > 768) begin
      return 768;
    end
    if (value < -768) begin
      return -768;
    end
    return value;
  endfunction

  // Make the sums of one pass for the chosen test
  task automatic make_sums(input int k, input int p, input int peak_lane);
    real pi = 3.14159265358979323846;
    real angle;
    real amplitude;
    longint rate;
    int peak_rate;
    int peak_bin;
    peak_rate = $urandom_range(0, 3);
    peak_bin = $urandom_range(0, 15);
    // Put the last pass's tone on the last point that the partition processes
    if (k == p - 1) begin
      peak_rate = 3;
      peak_bin = 15;
    end
    rate = (longint'(cfg_rate_base) + longint'(4 * cfg_part_id + peak_rate) * longint'(cfg_rate_step)) % 65536;
    for (int l = 0; l < 8; l++) begin
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < 16; s++) begin
          case (test_code)
            1: begin
              sum_i[k][l][b][s] = 0;
              sum_q[k][l][b][s] = 0;
            end
            2: begin
              // Lanes 5 and 7 tie; even passes tie every even bin and every rate, odd passes tie rates in pairs
              amplitude = l == 5 || l == 7 ? 400.0 : (l == 6 ? 250.0 : 100.0 + 10.0 * l);
              sum_i[k][l][b][s] = s == 0 || s == 8 && k % 2 == 0 ? int'(amplitude) : (s == 1 && k % 2 == 1 ? 120 + 3 * l : 0);
              sum_q[k][l][b][s] = s == 0 || s == 8 && k % 2 == 0 ? -int'(amplitude) / 2 : (s == 1 && k % 2 == 1 ? 60 : 0);
            end
            3: begin
              sum_i[k][l][b][s] = ($urandom_range(0, 1) == 1) ? 768 : -768;
              sum_q[k][l][b][s] = ($urandom_range(0, 1) == 1) ? 768 : -768;
            end
            4, 5: begin
              // A chirped tone in the peak lane, half as strong in its neighbours, over noise
              amplitude = l == peak_lane ? 700.0 : ((l == peak_lane - 1 || l == peak_lane + 1) ? 350.0 : 0.0);
              angle = 2.0 * pi * (real'((rate * (16 * b + s) * (16 * b + s)) % 65536) / 65536.0 + real'(peak_bin * s) / 16.0);
              sum_i[k][l][b][s] = clamp(round_away(amplitude * $cos(angle)) + $urandom_range(0, 60) - 30);
              sum_q[k][l][b][s] = clamp(round_away(amplitude * $sin(angle)) + $urandom_range(0, 60) - 30);
            end
            default: begin
              sum_i[k][l][b][s] = $urandom_range(0, 1536) - 768;
              sum_q[k][l][b][s] = $urandom_range(0, 1536) - 768;
            end
          endcase
        end
      end
    end
  endtask

  // Write one block of sums of pass k into its half, lane 1 segment 15 first and the first-read sum last
  // Writes come every other cycle up to the window's end. Block 0 ends one cycle before the pulse, one cycle
  // closer than the specification allows, and block 1 ends 511 cycles after it, at the limit.
  task automatic write_block(input int k, input int b, input longint window_start, input longint window_end);
    int order [128];
    int slot;
    int spare;
    for (int n = 0; n < 128; n++) begin
      order[n] = n;
    end
    order[127] = 15 * 8 + 1;
    order[15 * 8 + 1] = 127;
    for (int n = 126; n > 0; n--) begin
      slot = $urandom_range(1, n);
      spare = order[n];
      order[n] = order[slot];
      order[slot] = spare;
    end
    for (int n = 127; n >= 0; n--) begin
      wait (abort || cycle >= window_end - 2 * longint'(n));
      if (abort) begin
        return;
      end
      @(negedge clk_core);
      ss_valid = 1'b1;
      ss_addr = {1'(k % 2), 1'(b), 4'(order[n] / 8), 3'(order[n] % 8)};
      ss_data = {16'(sum_i[k][order[n] % 8][b][order[n] / 8]), 16'(sum_q[k][order[n] % 8][b][order[n] / 8])};
      @(negedge clk_core);
      ss_valid = 1'b0;
      ss_addr = 9'($urandom);
      ss_data = $urandom;
    end
    if (window_end - 255 < window_start) begin
      $display("BENCH FAIL write window too short");
      errors++;
    end
  endtask

  // Pulse pass_start for pass k at a given cycle
  task automatic pulse(input int k, input int p, input longint at_cycle);
    wait (abort || cycle >= at_cycle);
    if (abort) begin
      return;
    end
    @(negedge clk_core);
    pass_start = 1'b1;
    pass_first = k == 0;
    pass_last = k == p - 1;
    pulse_cycle[k] = cycle;
    @(negedge clk_core);
    pass_start = 1'b0;
    pass_first = 1'b0;
    pass_last = 1'b0;
  endtask

  // Run a search of p passes, the sums already made, the reference already expected
  // The first pulse comes lead cycles from now, and the first block-0 write 256 cycles before it.
  task automatic run_search(input int p, input int lead);
    longint base;
    base = cycle + lead;
    search_passes = p;
    record_pass = 0;
    pulses_seen = 0;
    for (int k = 0; k < MAX_PASSES; k++) begin
      pulse_cycle[k] = base + 1024 * k;
      pulse_edge[k] = base + 1024 * k;
    end
    fork
      begin
        for (int k = 0; k < p; k++) begin
          write_block(k, 0, k == 0 ? base - 512 : base + 1024 * (k - 1) + 512, base + 1024 * k - 1);
          write_block(k, 1, base + 1024 * k + 1, base + 1024 * k + 511);
        end
      end
      begin
        for (int k = 0; k < p; k++) begin
          pulse(k, p, base + 1024 * k);
        end
      end
    join
    wait (abort || cycle >= base + 1024 * p + 300);
  endtask

  // Check the records as they leave
  always @(posedge clk_core) begin
    if (rst_core_n && (^cand_valid === 1'bx || ^cand_data === 1'bx)) begin
      $display("BENCH FAIL unknown record output at cycle %0d", cycle);
      errors++;
    end
    if (!cand_valid && cand_data !== 32'd0) begin
      $display("BENCH FAIL cand_data %h without cand_valid at cycle %0d", cand_data, cycle);
      errors++;
    end
  end

  task automatic watch_records();
    logic [31:0] want;
    longint offset;
    forever begin
      @(posedge clk_core);
      #0.1;
      if (cand_valid) begin
        if (record_pass >= search_passes) begin
          $display("BENCH FAIL record beyond the search at cycle %0d", cycle);
          errors++;
        end
        if (record_pass < search_passes - 1) begin
          offset = edges - 1 - pulse_edge[record_pass + 1];
          if (inner_offset < 0) begin
            inner_offset = int'(offset);
          end
          if (offset != inner_offset || record_pass + 2 < search_passes && cycle >= pulse_cycle[record_pass + 2]) begin
            $display("BENCH FAIL record of pass %0d at offset %0d, other passes at %0d", record_pass, offset, inner_offset);
            errors++;
          end
        end else begin
          offset = edges - 1 - pulse_edge[record_pass];
          if (last_offset < 0) begin
            last_offset = int'(offset);
          end
          if (offset != last_offset) begin
            $display("BENCH FAIL last record at offset %0d, earlier ones at %0d", offset, last_offset);
            errors++;
          end
        end
        for (int w = 0; w < 6; w++) begin
          if (w > 0) begin
            @(posedge clk_core);
            #0.1;
          end
          want = expected.size() > 0 ? expected.pop_front() : 32'hdead_beef;
          if (dump_file != 0) begin
            $fdisplay(dump_file, "record %0d %0d %h", record_pass, w, cand_data);
          end
          if (!cand_valid || cand_data !== want) begin
            $display("BENCH FAIL pass %0d word %0d: got %h valid %b, expected %h", record_pass, w, cand_data, cand_valid, want);
            errors++;
          end
        end
        records_seen++;
        record_pass++;
      end
    end
  endtask

  // Apply a reset
  task automatic apply_reset(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_core);
  endtask

  // Prepare one search: configuration, sums and expected records
  task automatic prepare_search(input int p);
    int lanes [4] = '{0, 7, 0, 7};
    cfg_rate_base = test_code == 2 ? 16'd0 : 16'($urandom);
    cfg_rate_step = test_code == 2 ? 16'h8000 : 16'($urandom);
    cfg_part_id = 2'($urandom);
    for (int k = 0; k < p; k++) begin
      make_sums(k, p, lanes[k % 4]);
    end
    for (int k = 0; k < p; k++) begin
      reference_grid(k);
    end
    for (int k = 0; k < p; k++) begin
      expect_record(k, p);
    end
    if (dump_file != 0) begin
      $fdisplay(dump_file, "search %0d %0d %0d %0d", p, cfg_rate_base, cfg_rate_step, cfg_part_id);
      for (int k = 0; k < p; k++) begin
        for (int l = 0; l < 8; l++) begin
          for (int b = 0; b < 2; b++) begin
            for (int s = 0; s < 16; s++) begin
              $fdisplay(dump_file, "sum %0d %0d %0d %0d %0d %0d", k, l, b, s, sum_i[k][l][b][s], sum_q[k][l][b][s]);
            end
          end
        end
      end
    end
  endtask

  // Finish a search and check that every record arrived
  task automatic check_search(input int p, input int records_before);
    if (records_seen != records_before + p || expected.size() != 0) begin
      $display("BENCH FAIL %0d records of %0d, %0d words left", records_seen - records_before, p, expected.size());
      errors++;
    end
    $display("search of %0d passes checked, %0d records so far, %0d errors", p, records_seen, errors);
  endtask

  // One test: a search, a search of one pass, for the reset test a search cut by a reset, and a last search
  task automatic run_test();
    int     records_before;
    longint reset_cycle;
    $display("test %s, seed %0d, %0d passes", test_name, seed, passes);
    test_code = test_name == "zeros" ? 1 : test_name == "ties" ? 2 : test_name == "extremes" ? 3
                : test_name == "tones" ? 4 : test_name == "reset" ? 5 : 0;
    apply_reset(5);

    // First search
    records_before = records_seen;
    prepare_search(passes);
    run_search(passes, 600);
    check_search(passes, records_before);

    // One-pass search
    records_before = records_seen;
    prepare_search(1);
    run_search(1, 600);
    check_search(1, records_before);

    // Reset in the middle of a pass
    // The next search writes its first sum in the cycle that the third edge after the release samples, the first
    // that the partition's reset synchronizer lets through.
    if (test_code == 5) begin
      prepare_search(3);
      reset_cycle = cycle + 600 + 1024 + 300;
      fork
        run_search(3, 600);
        begin
          wait (cycle >= reset_cycle);
          abort = 1'b1;
        end
      join
      @(negedge clk_core);
      rst_core_n = 1'b0;
      ss_valid = 1'b0;
      pass_start = 1'b0;
      abort = 1'b0;
      expected.delete();
      if (dump_file != 0) begin
        $fdisplay(dump_file, "abort");
      end
      repeat (3) begin
        @(negedge clk_core);
        if (cand_valid !== 1'b0) begin
          $display("BENCH FAIL cand_valid %b in reset", cand_valid);
          errors++;
        end
      end
      records_before = records_seen;
      prepare_search(passes);
      rst_core_n = 1'b1;
      run_search(passes, 257);
      check_search(passes, records_before);
    end

    // Another search after the others
    records_before = records_seen;
    prepare_search(passes);
    run_search(passes, 600);
    check_search(passes, records_before);
  endtask

  // Main sequence: the test that +test names, or every test in turn
  string dump_name;
  string tests [6] = '{"random", "tones", "zeros", "ties", "extremes", "reset"};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("passes=%d", passes));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("dump=%s", dump_name)) begin
      dump_file = $fopen(dump_name, "w");
    end
    void'($urandom(seed));
    build_tables();
    fork
      watch_records();
    join_none
    if ($value$plusargs("test=%s", test_name)) begin
      run_test();
    end else begin
      foreach (tests[n]) begin
        test_name = tests[n];
        run_test();
      end
    end
    $display("first record word loaded %0d edges after the edge that samples the next pulse, %0d after the last pass's own",
             inner_offset, last_offset);
    if (dump_file != 0) begin
      $fclose(dump_file);
    end
    if (errors == 0 && records_seen > 0) begin
      $display("BENCH PASS %0d records", records_seen);
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 1000000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

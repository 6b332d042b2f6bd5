// Search units testbench

module search_top_tb;

  import search_reference_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         search_request;
  logic [11:0]  cfg_passes;
  logic [20:0]  cfg_threshold;
  logic [14:0]  cfg_pilot_seed;
  logic [14:0]  cfg_id_seed;
  logic [15:0]  cfg_rate_base;
  logic [15:0]  cfg_rate_step;
  logic         search_waiting;
  logic [10:0]  words_needed;
  logic         ring_frozen;
  logic [10:0]  ring_write_addr;
  logic         ring_read_enable;
  logic [10:0]  ring_read_addr;
  logic [63:0]  ring_read_data;
  logic [31:0]  ss_data;
  logic [8:0]   ss_addr;
  logic         ss_valid;
  logic         pass_start;
  logic         pass_first;
  logic         pass_last;
  logic [15:0]  part_rate_base;
  logic [15:0]  part_rate_step;
  logic [127:0] cand_data;
  logic [3:0]   cand_valid;
  logic         detection_valid;
  logic [159:0] detection_words;
  logic         search_done;
  logic         search_stop;
  logic         report_has_free;
  logic         search_stopped;

  // Two register stages to the partitions, then their boundary registers
  logic [31:0]  spine_data;
  logic [8:0]   spine_addr;
  logic         spine_valid;
  logic         spine_start;
  logic         spine_first;
  logic         spine_last;
  logic [15:0]  spine_base;
  logic [15:0]  spine_step;
  logic [31:0]  pair_data;
  logic [8:0]   pair_addr;
  logic         pair_valid;
  logic         pair_start;
  logic         pair_first;
  logic         pair_last;
  logic [15:0]  pair_base;
  logic [15:0]  pair_step;
  logic [31:0]  part_data;
  logic [8:0]   part_addr;
  logic         part_valid;
  logic         part_start;
  logic         part_first;
  logic         part_last;

  logic [63:0]  ring [1536];
  logic [63:0]  ring_macro;
  int           cycle;
  int           errors;

  acq_search dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .search_request  (search_request),
    .search_stop     (search_stop),
    .report_has_free (report_has_free),
    .cfg_passes      (cfg_passes),
    .cfg_threshold   (cfg_threshold),
    .cfg_pilot_seed  (cfg_pilot_seed),
    .cfg_id_seed     (cfg_id_seed),
    .cfg_rate_base   (cfg_rate_base),
    .cfg_rate_step   (cfg_rate_step),
    .search_waiting  (search_waiting),
    .words_needed    (words_needed),
    .ring_frozen     (ring_frozen),
    .ring_write_addr (ring_write_addr),
    .ring_read_enable(ring_read_enable),
    .ring_read_addr  (ring_read_addr),
    .ring_read_data  (ring_read_data),
    .ss_data         (ss_data),
    .ss_addr         (ss_addr),
    .ss_valid        (ss_valid),
    .pass_start      (pass_start),
    .pass_first      (pass_first),
    .pass_last       (pass_last),
    .part_rate_base  (part_rate_base),
    .part_rate_step  (part_rate_step),
    .cand_data       (cand_data),
    .cand_valid      (cand_valid),
    .detection_valid (detection_valid),
    .detection_words (detection_words),
    .search_done     (search_done),
    .search_stopped  (search_stopped)
  );

  acq_broadcast u_spine (
    .clk            (clk),
    .rst_n          (rst_n),
    .ss_data_in     (ss_data),
    .ss_addr_in     (ss_addr),
    .ss_valid_in    (ss_valid),
    .pass_start_in  (pass_start),
    .pass_first_in  (pass_first),
    .pass_last_in   (pass_last),
    .rate_base_in   (part_rate_base),
    .rate_step_in   (part_rate_step),
    .ss_data_out    (spine_data),
    .ss_addr_out    (spine_addr),
    .ss_valid_out   (spine_valid),
    .pass_start_out (spine_start),
    .pass_first_out (spine_first),
    .pass_last_out  (spine_last),
    .rate_base_out  (spine_base),
    .rate_step_out  (spine_step)
  );

  acq_broadcast u_pair (
    .clk            (clk),
    .rst_n          (rst_n),
    .ss_data_in     (spine_data),
    .ss_addr_in     (spine_addr),
    .ss_valid_in    (spine_valid),
    .pass_start_in  (spine_start),
    .pass_first_in  (spine_first),
    .pass_last_in   (spine_last),
    .rate_base_in   (spine_base),
    .rate_step_in   (spine_step),
    .ss_data_out    (pair_data),
    .ss_addr_out    (pair_addr),
    .ss_valid_out   (pair_valid),
    .pass_start_out (pair_start),
    .pass_first_out (pair_first),
    .pass_last_out  (pair_last),
    .rate_base_out  (pair_base),
    .rate_step_out  (pair_step)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // Ring: the macro samples the address, the wrapper registers its output
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ring_read_enable) begin
      ring_macro <= ring[ring_read_addr];
    end
    ring_read_data <= ring_macro;
  end

  // Partition boundary registers
  always @(posedge clk) begin
    part_data <= pair_data;
    part_addr <= pair_addr;
    part_valid <= pair_valid;
    part_start <= pair_start;
    part_first <= pair_first;
    part_last <= pair_last;
  end

  //--------------------------------------------------------------------------------------------
  // Search under test

  int           passes;
  int           window_words;
  int           window_base;
  logic [63:0]  window[];
  bit           pilot[];
  logic [20:0]  threshold;
  logic [14:0]  pilot_seed;
  logic [14:0]  id_seed;
  logic [15:0]  rate_base;
  logic [15:0]  rate_step;
  logic [31:0]  record [][4][6];
  int           record_delay [];
  int           last_detection_word;
  int           expected_detections [$];
  logic [159:0] expected_words [$];
  int           pass_seen;
  int           pass_start_cycle [];
  int           sums_seen [];
  int           last_valid_cycle;
  int           last_detection_cycle;
  int           done_cycle;
  int           frozen_cycle;
  int           detections_seen;
  int           next_record;
  bit           searching;
  bit           stopped_expected;

  // Where run_search stops a search: nowhere, in a cycle of a pass, or a cycle away from the freeze
  localparam int NO_STOP = -1;
  localparam int STOP_AT_FREEZE = -2;

  // Check every sum at the partitions against the specification's segment sum
  // Block 0 of pass k must be complete before its pass_start, block 1 within 512 cycles after it,
  // and pass k + 1 may write its half only once pass k has started.
  always @(posedge clk) begin
    if (rst_n && searching && part_valid) begin
      int pass;
      int lane;
      int segment;
      logic [31:0] expected;
      pass = pass_seen + ((part_addr[8] == 1'(pass_seen)) ? 0 : 1);
      lane = part_addr[2:0];
      segment = part_addr[7:3];
      if (pass >= passes) begin
        $display("cycle %0d: sum for pass %0d of %0d", cycle, pass, passes);
        errors++;
      end else begin
        expected = segment_sum(window, pass, lane, segment, pilot);
        if (part_data !== expected) begin
          $display("pass %0d lane %0d segment %0d: got %h, expected %h", pass, lane, segment, part_data, expected);
          errors++;
        end
        if (segment < 16 && pass_start_cycle[pass] >= 0) begin
          $display("pass %0d: block-0 sum after pass_start", pass);
          errors++;
        end
        if (segment >= 16 && (pass_start_cycle[pass] < 0 || cycle - pass_start_cycle[pass] >= 512)) begin
          $display("pass %0d: block-1 sum %0d cycles after pass_start", pass, cycle - pass_start_cycle[pass]);
          errors++;
        end
        if (pass > 0 && pass_start_cycle[pass - 1] < 0) begin
          $display("pass %0d: sum before pass %0d started", pass, pass - 1);
          errors++;
        end
        sums_seen[pass]++;
      end
    end
  end

  // Check the pass pulses as the partitions see them
  always @(posedge clk) begin
    if (rst_n && searching && part_start) begin
      if (pass_seen + 1 >= passes) begin
        $display("cycle %0d: extra pass_start", cycle);
        errors++;
      end else begin
        pass_seen++;
        pass_start_cycle[pass_seen] = cycle;
        if (sums_seen[pass_seen] != 128) begin
          $display("pass %0d: %0d block-0 sums at pass_start", pass_seen, sums_seen[pass_seen]);
          errors++;
        end
        if (pass_seen > 0 && cycle - pass_start_cycle[pass_seen - 1] != 1024) begin
          $display("pass %0d: pass_start %0d cycles after the last", pass_seen,
                   cycle - pass_start_cycle[pass_seen - 1]);
          errors++;
        end
        if (part_first !== (pass_seen == 0) || part_last !== (pass_seen == passes - 1)) begin
          $display("pass %0d: flags first %b last %b", pass_seen, part_first, part_last);
          errors++;
        end
        if (pair_base !== rate_base || pair_step !== rate_step) begin
          $display("pass %0d: rates %h %h", pass_seen, pair_base, pair_step);
          errors++;
        end
      end
    end else if (rst_n && !part_start && (part_first || part_last)) begin
      $display("cycle %0d: pass flag without pass_start", cycle);
      errors++;
    end
  end

  // Send each pass's records as the partitions do: pass k during pass k + 1, the last after its pass
  initial begin
    cand_valid = 4'h0;
    cand_data = '0;
    forever begin
      @(posedge clk);
      #1;
      if (searching && pass_seen >= 0) begin
        int pass;
        int due;
        pass = next_record;
        if (pass < passes) begin
          if (pass + 1 < passes) begin
            due = (pass_seen >= pass + 1) ? pass_start_cycle[pass + 1] + record_delay[pass] : -1;
          end else begin
            due = (pass_seen == pass) ? pass_start_cycle[pass] + 1024 + record_delay[pass] : -1;
          end
          if (due >= 0 && cycle >= due) begin
            for (int w = 0; w < 6; w++) begin
              for (int n = 0; n < 4; n++) begin
                cand_data[32 * n +: 32] = record[pass][n][w];
              end
              cand_valid = 4'hF;
              @(posedge clk);
              #1;
            end
            cand_valid = 4'h0;
            cand_data = {4{$urandom}};
            next_record++;
          end
        end
      end
    end
  end


  // Check each detection against the expected words and the spacing of the pulses
  always @(posedge clk) begin
    if (rst_n && detection_valid) begin
      if (!searching || expected_words.size() == 0) begin
        $display("cycle %0d: unexpected detection %h", cycle, detection_words);
        errors++;
      end else begin
        if (detection_words !== expected_words[0]) begin
          $display("detection %0d: got      %h", detections_seen, detection_words);
          $display("detection %0d: expected %h", detections_seen, expected_words[0]);
          errors++;
        end
        void'(expected_words.pop_front());
      end
      if (last_detection_cycle >= 0 && cycle - last_detection_cycle < 8) begin
        $display("detections %0d cycles apart", cycle - last_detection_cycle);
        errors++;
      end
      last_detection_cycle = cycle;
      detections_seen++;
    end
    if (rst_n && search_done) begin
      done_cycle = cycle;
      if (searching && search_stopped !== stopped_expected) begin
        $display("cycle %0d: search_stopped %b with search_done, expected %b", cycle, search_stopped,
                 stopped_expected);
        errors++;
      end
      if (last_detection_cycle >= 0 && cycle - last_detection_cycle < 8) begin
        $display("search_done %0d cycles after a detection", cycle - last_detection_cycle);
        errors++;
      end
    end
  end

  // Hold the words after the pulse
  logic [159:0] held_words;
  logic         held_reset;
  always @(posedge clk) begin
    held_words <= detection_words;
    held_reset <= rst_n;
    if (rst_n && held_reset && !detection_valid && detection_words !== held_words) begin
      $display("cycle %0d: detection words changed without a pulse", cycle);
      errors++;
    end
  end

  //--------------------------------------------------------------------------------------------
  // Scenario tasks

  function automatic logic [31:0] random_power(input int style);
    case (style % 4)
      0: return 32'($urandom_range(1000, 1003)) << 11;
      1: return $urandom;
      2: return 32'($urandom_range(0, 3));
      default: return 32'hFFFF_FFFF - 32'($urandom_range(0, 1));
    endcase
  endfunction

  // Make the records of one pass; style 0 forces a detection on the given lane
  task automatic make_records(input int pass, input int style, input int forced_lane);
    for (int n = 0; n < 4; n++) begin
      record[pass][n][0] = {21'd0, 1'(pass == passes - 1), 1'(pass == 0), 3'($urandom_range(0, 7)),
                            2'($urandom_range(0, 3)), 4'($urandom_range(0, 15))};
      record[pass][n][1] = random_power(style);
      for (int w = 2; w < 6; w++) begin
        case ($urandom_range(0, 3))
          0: record[pass][n][w] = record[pass][n][1];
          1: record[pass][n][w] = (record[pass][n][1] > 0) ? record[pass][n][1] - 1 : 0;
          2: record[pass][n][w] = record[pass][n][1] + 1;
          default: record[pass][n][w] = $urandom;
        endcase
      end
    end
    if (forced_lane >= 0) begin
      int n;
      n = $urandom_range(0, 3);
      record[pass][n][0][8:6] = 3'(forced_lane);
      record[pass][n][1] = 32'hF000_0000 + 32'($urandom_range(0, 1000000));
      record[pass][n][2] = record[pass][n][1] - 32'($urandom_range(1, 1000000));
      record[pass][n][3] = record[pass][n][1] - 32'($urandom_range(1, 1000000));
      record[pass][n][4] = $urandom_range(0, 1) != 0 ? record[pass][n][1] : $urandom;
      record[pass][n][5] = $urandom;
    end
  endtask

  // Work out the detections as the specification states them
  task automatic expect_detections();
    bit lane7_declared;
    lane7_declared = 1'b0;
    for (int pass = 0; pass < passes; pass++) begin
      int best;
      int lane;
      int bin;
      int rate;
      bit detect;
      logic [31:0] p0;
      logic [159:0] words;
      logic [47:0] id_value;
      logic [15:0] rate_value;
      int delay_offset;
      int doppler_offset;
      best = 0;
      for (int n = 1; n < 4; n++) begin
        if (record[pass][n][1] > record[pass][best][1] || (record[pass][n][1] == record[pass][best][1]
            && record[pass][n][0][8:6] > record[pass][best][0][8:6])) begin
          best = n;
        end
      end
      p0 = record[pass][best][1];
      lane = record[pass][best][0][8:6];
      bin = record[pass][best][0][3:0];
      rate = 4 * best + record[pass][best][0][5:4];
      detect = (longint'(p0) >= longint'(threshold) * 2048) && p0 >= record[pass][best][2]
               && p0 > record[pass][best][3] && !(lane == 0 && lane7_declared);
      lane7_declared = detect && lane == 7;
      if (detect) begin
        rate_value = rate_base + 16'(rate) * rate_step;
        id_value = despread(window, 8 * pass + lane, bin, rate_value, pilot_seed, id_seed);
        delay_offset = offset(p0, record[pass][best][2], record[pass][best][3]);
        doppler_offset = offset(p0, record[pass][best][4], record[pass][best][5]);
        words[31:0] = {4'h1, 14'(8 * pass + lane), 4'(rate), 5'($signed(4'(bin))),
                       record[pass][best][0][9], record[pass][best][0][10], 3'b000};
        words[63:32] = {4'h2, 10'(delay_offset), 10'(doppler_offset), 8'h00};
        words[95:64] = {4'h3, p0[31:4]};
        words[127:96] = {4'h4, 4'h0, id_value[47:24]};
        words[159:128] = {4'h5, 4'h0, id_value[23:0]};
        expected_words.push_back(words);
        last_detection_word = pass;
      end
    end
  endtask

  // Assert search_stop for one cycle
  task automatic pulse_stop();
    search_stop = 1'b1;
    @(posedge clk);
    #1;
    search_stop = 1'b0;
  endtask

  // Request a search, freeze the ring and wait for search_done
  // A stop in cycle 269 of pass k or earlier makes pass k the last, a later one pass k + 1. With STOP_AT_FREEZE,
  // stop_cycle counts from the freeze: a stop before it ends the waiting search without a pass, and one from the
  // freeze on makes pass 0 the last.
  task automatic run_search(input int pass_count, input int detect_style, input string name,
                            input int stop_pass = NO_STOP, input int stop_cycle = 0);
    int write_addr;
    int start_cycle;
    int timeout;
    passes = pass_count;
    if (stop_pass == STOP_AT_FREEZE) begin
      passes = (stop_cycle < 0) ? 0 : 1;
    end else if (stop_pass >= 0) begin
      passes = (stop_cycle <= 269) ? stop_pass + 1 : stop_pass + 2;
    end
    passes = (passes < pass_count) ? passes : pass_count;
    stopped_expected = (passes < pass_count);
    window_words = (pass_count + 1) / 2 + 512;
    threshold = 21'($urandom_range(0, 3) == 0 ? 1001 : $urandom_range(0, 3));
    pilot_seed = 15'($urandom_range(1, 32767));
    id_seed = 15'($urandom_range(1, 32767));
    rate_base = 16'($urandom);
    rate_step = 16'($urandom);
    code_bits(pilot_seed, 8192, pilot);
    write_addr = $urandom_range(0, 1535);
    window_base = (write_addr - window_words + 1536) % 1536;
    window = new[1536];
    foreach (window[w]) begin
      window[w] = ring[(window_base + w) % 1536];
    end
    record = new[passes];
    record_delay = new[passes];
    for (int pass = 0; pass < passes; pass++) begin
      int forced;
      forced = -1;
      if (detect_style == 1 && (pass == passes - 1 || $urandom_range(0, 2) == 0)) begin
        forced = $urandom_range(0, 7);
      end else if (detect_style == 2) begin
        forced = (pass % 2 == 0) ? 7 : 0;
      end
      make_records(pass, pass + $urandom_range(0, 3), forced);
      record_delay[pass] = (pass + 1 < passes) ? 600 + $urandom_range(0, 60) : 40 + $urandom_range(0, 20);
    end
    expected_words.delete();
    expect_detections();
    pass_start_cycle = new[passes];
    sums_seen = new[passes];
    foreach (pass_start_cycle[k]) begin
      pass_start_cycle[k] = -1;
      sums_seen[k] = 0;
    end
    pass_seen = -1;
    next_record = 0;
    last_detection_cycle = -1;
    done_cycle = -1;
    detections_seen = 0;

    // Request with the settings, then change them: the search keeps its copies
    cfg_passes = 12'(pass_count);
    cfg_threshold = threshold;
    cfg_pilot_seed = pilot_seed;
    cfg_id_seed = id_seed;
    cfg_rate_base = rate_base;
    cfg_rate_step = rate_step;
    search_request = 1'b1;
    @(posedge clk);
    #1;
    search_request = 1'b0;
    searching = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    cfg_passes = 12'($urandom);
    cfg_threshold = 21'($urandom);
    cfg_pilot_seed = 15'($urandom);
    cfg_id_seed = 15'($urandom);
    cfg_rate_base = 16'($urandom);
    cfg_rate_step = 16'($urandom);
    if (!search_waiting || words_needed !== 11'(window_words)) begin
      $display("%s: waiting %b, words_needed %0d, expected %0d", name, search_waiting, words_needed, window_words);
      errors++;
    end

    // A second request while waiting is ignored
    search_request = 1'b1;
    @(posedge clk);
    #1;
    search_request = 1'b0;
    repeat ($urandom_range(0, 30)) @(posedge clk);
    #1;
    if (stop_pass == STOP_AT_FREEZE && stop_cycle < 0) begin
      pulse_stop();
    end
    ring_write_addr = 11'(write_addr);
    ring_frozen = 1'b1;
    frozen_cycle = cycle;

    // A waiting search starts one cycle after the freeze, in the cycle that registers a stop of the freeze cycle
    if (stop_pass == STOP_AT_FREEZE && stop_cycle >= 0) begin
      repeat (stop_cycle) begin
        @(posedge clk);
        #1;
      end
      pulse_stop();
    end
    repeat (3) @(posedge clk);
    #1;
    if (search_waiting) begin
      $display("%s: still waiting after the freeze", name);
      errors++;
    end

    // A request while running is ignored too
    repeat (100) @(posedge clk);
    #1;
    if (passes > 0) begin
      search_request = 1'b1;
      @(posedge clk);
      #1;
      search_request = 1'b0;
    end

    // Count the stop's cycle from the pulse of pass 0, which leaves the search in cycle 272 of the pass
    if (stop_pass >= 0) begin
      timeout = 0;
      while (!pass_start && timeout < 1000) begin
        @(posedge clk);
        #1;
        timeout++;
      end
      if (!pass_start) begin
        $display("%s: no pass_start to count the stop from", name);
        errors++;
      end else begin
        repeat (1024 * stop_pass + stop_cycle - 272) begin
          @(posedge clk);
          #1;
        end
        pulse_stop();
      end
    end

    timeout = 0;
    while (done_cycle < 0 && timeout < 1100 * passes + 3000) begin
      @(posedge clk);
      #1;
      timeout++;
    end
    if (done_cycle < 0) begin
      $display("%s: no search_done", name);
      errors++;
    end
    if (expected_words.size() != 0) begin
      $display("%s: %0d detections missing", name, expected_words.size());
      errors++;
    end
    if (pass_seen != passes - 1) begin
      $display("%s: %0d passes seen", name, pass_seen + 1);
      errors++;
    end
    $display("search_top_tb: %s: %0d of %0d passes, %0d detections, %0d cycles from freeze to search_done, %0d errors",
             name, passes, pass_count, detections_seen, done_cycle - frozen_cycle, errors);

    // Release the ring a few cycles after the done word
    repeat ($urandom_range(2, 6)) @(posedge clk);
    #1;
    ring_frozen = 1'b0;
    searching = 1'b0;
    repeat (3) @(posedge clk);
    #1;
  endtask

  // Reset in the middle of a search: everything returns idle and no pulse follows
  task automatic reset_in_search();
    int quiet;
    passes = 8;
    cfg_passes = 12'd8;
    search_request = 1'b1;
    @(posedge clk);
    #1;
    search_request = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    ring_write_addr = 11'd700;
    ring_frozen = 1'b1;
    repeat (2500) @(posedge clk);
    #1;
    rst_n = 1'b0;
    ring_frozen = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (search_waiting || ss_valid || pass_start || ring_read_enable || detection_valid || search_done) begin
      $display("reset: outputs not idle");
      errors++;
    end
    rst_n = 1'b1;

    // The first pass waits 8 cycles after the release, even when the ring is frozen at once
    search_request = 1'b1;
    @(posedge clk);
    #1;
    search_request = 1'b0;
    ring_frozen = 1'b1;
    quiet = 0;
    while (!ring_read_enable && quiet < 40) begin
      @(posedge clk);
      #1;
      quiet++;
    end
    if (quiet < 8 || quiet >= 40) begin
      $display("reset: first read %0d cycles after the release", quiet + 1);
      errors++;
    end
    rst_n = 1'b0;
    ring_frozen = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Nothing moves while idle
    quiet = 0;
    repeat (3000) begin
      @(posedge clk);
      #1;
      if (search_waiting || ss_valid || pass_start || ring_read_enable || detection_valid || search_done) begin
        quiet++;
      end
    end
    if (quiet != 0) begin
      $display("reset: %0d busy cycles while idle", quiet);
      errors++;
    end
    $display("search_top_tb: reset in mid-search, then a request with the ring frozen at once, %0d errors", errors);
  endtask

  // SEARCH_PASSES of 0 is taken as 1, above 2048 as 2048
  logic [11:0] cfg_passes_probe [6] = '{12'd0, 12'd1, 12'd2, 12'd2048, 12'd2049, 12'd4095};
  logic [10:0] words_probe [6] = '{11'd513, 11'd513, 11'd513, 11'd1536, 11'd1536, 11'd1536};

  task automatic check_clamps();
    foreach (cfg_passes_probe[i]) begin
      cfg_passes = cfg_passes_probe[i];
      search_request = 1'b1;
      @(posedge clk);
      #1;
      search_request = 1'b0;
      repeat (2) @(posedge clk);
      #1;
      if (!search_waiting || words_needed !== words_probe[i]) begin
        $display("passes %0d: waiting %b, words_needed %0d, expected %0d", cfg_passes_probe[i], search_waiting,
                 words_needed, words_probe[i]);
        errors++;
      end
      rst_n = 1'b0;
      @(posedge clk);
      #1;
      rst_n = 1'b1;
      @(posedge clk);
      #1;
    end
    $display("search_top_tb: SEARCH_PASSES 0, 1, 2, 2048, 2049 and 4095, %0d errors", errors);
  endtask

  //--------------------------------------------------------------------------------------------

  initial begin
    errors = 0;
    cycle = 0;
    searching = 1'b0;
    rst_n = 1'b0;
    search_request = 1'b0;
    search_stop = 1'b0;
    report_has_free = 1'b1;
    stopped_expected = 1'b0;
    ring_frozen = 1'b0;
    ring_write_addr = '0;
    cfg_passes = 12'd16;
    cfg_threshold = '0;
    cfg_pilot_seed = 15'd1;
    cfg_id_seed = 15'h4000;
    cfg_rate_base = '0;
    cfg_rate_step = '0;
    foreach (ring[a]) begin
      ring[a] = {$urandom, $urandom};
    end
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    run_search(16, 1, "detections, the last pass included");
    run_search(1, 1, "single pass");
    run_search(6, 2, "lane 7 then lane 0");
    run_search(5, 0, "random records");
    run_search(3, 1, "three passes");
    reset_in_search();
    run_search(2, 1, "after a reset in mid-search");
    check_clamps();
    run_search(4, 1, "after the clamped settings");

    // Stop on either side of the pass_start decision and of the start
    run_search(4, 1, "stop in cycle 269 of pass 1", 1, 269);
    run_search(4, 1, "stop in cycle 270 of pass 1", 1, 270);
    run_search(4, 1, "stop in pass 0 after its pulse", 0, 300);
    run_search(3, 1, "stop in cycle 269 of the last pass", 2, 269);
    run_search(3, 1, "stop in cycle 270 of the pass before the last", 1, 270);
    run_search(4, 1, "stop in the cycle before the freeze", STOP_AT_FREEZE, -1);
    run_search(4, 1, "stop in the freeze cycle", STOP_AT_FREEZE, 0);
    run_search(4, 1, "stop in the cycle after the freeze", STOP_AT_FREEZE, 1);

    $display("search_top_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #50ms;
    $display("search_top_tb: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule

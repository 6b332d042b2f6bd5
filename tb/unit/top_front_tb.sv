// Front end integration test, the bench in place of acq_search
`timescale 1ns/1ps

module top_front_tb;

  logic         clk_core = 1'b0;
  logic         clk_fe = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fe_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         core_rst_n;
  logic         stream_fe_rst_n;
  logic         stream_live;
  logic         core_live_fe;
  logic [15:0]  fe_data = '0;
  logic         fe_valid = 1'b0;
  logic         fe_ready;
  logic [31:0]  rpt_data;
  logic         rpt_valid;
  logic         rpt_ready = 1'b1;
  logic         search_request;
  logic         search_stop;
  logic [11:0]  cfg_passes;
  logic [20:0]  cfg_threshold;
  logic [14:0]  cfg_pilot_seed;
  logic [14:0]  cfg_id_seed;
  logic [15:0]  cfg_rate_base;
  logic [15:0]  cfg_rate_step;
  logic         search_waiting = 1'b0;
  logic [10:0]  words_needed = '0;
  logic         ring_frozen;
  logic [10:0]  ring_write_addr;
  logic         ring_read_enable = 1'b0;
  logic [10:0]  ring_read_addr = '0;
  logic [63:0]  ring_read_data;
  logic         detection_valid = 1'b0;
  logic [159:0] detection_words = '0;
  logic         search_done = 1'b0;
  logic         search_stopped;
  logic         report_has_free;
  logic [2:0]   snap_enable;
  logic         snap_write;
  logic [8:0]   snap_row;
  logic [63:0]  snap_write_data;
  logic [63:0]  snap0_read_data;
  logic [63:0]  snap1_read_data;
  logic [63:0]  snap2_read_data;

  top_resets u_resets (
    .clk_core          (clk_core),
    .clk_fe            (clk_fe),
    .rst_core_n        (rst_core_n),
    .rst_fe_n          (rst_fe_n),
    .test_mode         (test_mode),
    .core_rst_n        (core_rst_n),
    .stream_fe_rst_n   (stream_fe_rst_n),
    .stream_live       (stream_live),
    .core_live_fe      (core_live_fe)
  );

  top_front dut (
    .clk_core          (clk_core),
    .clk_fe            (clk_fe),
    .core_rst_n        (core_rst_n),
    .stream_fe_rst_n   (stream_fe_rst_n),
    .stream_live       (stream_live),
    .core_live_fe      (core_live_fe),
    .scan_en           (scan_en),
    .fe_data           (fe_data),
    .fe_valid          (fe_valid),
    .fe_ready          (fe_ready),
    .rpt_data          (rpt_data),
    .rpt_valid         (rpt_valid),
    .rpt_ready         (rpt_ready),
    .search_request    (search_request),
    .search_stop       (search_stop),
    .cfg_passes        (cfg_passes),
    .cfg_threshold     (cfg_threshold),
    .cfg_pilot_seed    (cfg_pilot_seed),
    .cfg_id_seed       (cfg_id_seed),
    .cfg_rate_base     (cfg_rate_base),
    .cfg_rate_step     (cfg_rate_step),
    .search_waiting    (search_waiting),
    .words_needed      (words_needed),
    .ring_frozen       (ring_frozen),
    .ring_write_addr   (ring_write_addr),
    .ring_read_enable  (ring_read_enable),
    .ring_read_addr    (ring_read_addr),
    .ring_read_data    (ring_read_data),
    .detection_valid   (detection_valid),
    .detection_words   (detection_words),
    .search_done       (search_done),
    .search_stopped    (search_stopped),
    .report_has_free   (report_has_free),
    .snap_enable       (snap_enable),
    .snap_write        (snap_write),
    .snap_row          (snap_row),
    .snap_write_data   (snap_write_data),
    .snap0_read_data   (snap0_read_data),
    .snap1_read_data   (snap1_read_data),
    .snap2_read_data   (snap2_read_data)
  );

  acq_sp_mem u_snap0 (
    .clk          (clk_core),
    .enable       (snap_enable[0]),
    .write_enable (snap_write),
    .addr         (snap_row),
    .write_data   (snap_write_data),
    .read_data    (snap0_read_data)
  );

  acq_sp_mem u_snap1 (
    .clk          (clk_core),
    .enable       (snap_enable[1]),
    .write_enable (snap_write),
    .addr         (snap_row),
    .write_data   (snap_write_data),
    .read_data    (snap1_read_data)
  );

  acq_sp_mem u_snap2 (
    .clk          (clk_core),
    .enable       (snap_enable[2]),
    .write_enable (snap_write),
    .addr         (snap_row),
    .write_data   (snap_write_data),
    .read_data    (snap2_read_data)
  );

  always #4.1665 clk_core = ~clk_core;
  always #16.276 clk_fe = ~clk_fe;

  int errors = 0;
  int searches_checked = 0;
  int window_words_checked = 0;
  int report_words_checked = 0;
  int command_events = 0;
  int stop_only_events = 0;
  int both_bit_events = 0;
  int stopped_searches = 0;

  // ---------------------------------------------------------------- reference model, in stream order

  int          model_passes;
  int          model_level;
  bit          model_waiting;
  bit          model_closed;
  int          model_needed;
  int          model_held;
  int          model_dropped;
  int          model_cuts;
  int          model_state;
  bit          model_stopped;
  logic [6:0]  model_addr;
  logic [20:0] model_value;
  int          model_write_addr;
  logic [63:0] model_ring [1536];
  int          history_i [$];
  int          history_q [$];
  logic [63:0] assembling;
  int          assembled;

  // COMMAND writes with bit 0 or bit 1 set, in stream order: {stop, request} as search_stop and search_request
  logic [1:0]  command_expected [$];

  function automatic int tap(input int k);
    case (k)
      0, 10:   return 2;
      2, 8:    return -8;
      4, 6:    return 38;
      5:       return 64;
      default: return 0;
    endcase
  endfunction

  function automatic int filter(input bit in_phase);
    int total;
    int newest;
    total = 0;
    newest = history_i.size() - 1;
    for (int k = 0; k < 11; k++) begin
      if (newest - k >= 0) begin
        total += tap(k) * (in_phase ? history_i[newest - k] : history_q[newest - k]);
      end
    end
    return total;
  endfunction

  function automatic logic [1:0] requantize(input int value);
    int magnitude;
    magnitude = (value < 0) ? -value : value;
    return {value < 0, magnitude >= model_level};
  endfunction

  function automatic int words_for(input int passes);
    int clamped;
    clamped = (passes == 0) ? 1 : (passes > 2048) ? 2048 : passes;
    return (clamped + 1) / 2 + 512;
  endfunction

  task automatic model_restart();
    history_i.delete();
    history_q.delete();
    assembled = 0;
    model_held = 0;
  endtask

  task automatic model_reset();
    model_restart();
    model_passes = 16;
    model_level = 2048;
    model_waiting = 1'b0;
    model_closed = 1'b0;
    model_dropped = 0;
    model_cuts = 0;
    model_state = 0;
    model_write_addr = 0;
    model_stopped = 1'b0;
    command_expected.delete();
  endtask

  task automatic model_sample(input logic [15:0] word);
    int value_i;
    int value_q;
    if (model_closed) begin
      if (model_dropped < 4095) begin
        model_dropped++;
      end
      return;
    end
    history_i.push_back($signed(word[15:8]));
    history_q.push_back($signed(word[7:0]));
    if (history_i.size() % 2 == 0) begin
      value_i = filter(1'b1);
      value_q = filter(1'b0);
      assembling[4 * assembled +: 4] = {requantize(value_i), requantize(value_q)};
      assembled++;
      if (assembled == 16) begin
        model_ring[model_write_addr] = assembling;
        model_write_addr = (model_write_addr + 1) % 1536;
        assembled = 0;
        if (model_held < 1536) begin
          model_held++;
        end
        if (model_waiting && model_held >= model_needed) begin
          model_closed = 1'b1;
        end
      end
    end
  endtask

  task automatic model_packet_word(input logic [15:0] word);
    if (word[7]) begin
      if (model_state != 0 && model_cuts < 255) begin
        model_cuts++;
      end
      model_state = 1;
      model_addr = word[6:0];
    end else if (model_state != 0) begin
      model_value = {model_value[13:0], word[6:0]};
      if (model_state == 3) begin
        model_state = 0;
        case (model_addr)
          7'h01: model_passes = model_value[11:0];
          7'h07: model_level = model_value[15:0];
          7'h08: begin
            // A stop while idle is ignored, and with both bits set the request then starts a search
            if (model_value[1:0] != 2'b00) begin
              command_expected.push_back(model_value[1:0]);
            end
            if (model_value[1] && (model_waiting || model_closed)) begin
              model_stopped = 1'b1;
            end
            if (model_value[0] && !model_waiting && !model_closed) begin
              model_waiting = 1'b1;
              model_needed = words_for(model_passes);
              model_dropped = 0;
              if (model_held >= model_needed) begin
                model_closed = 1'b1;
              end
            end
          end
          default: ;
        endcase
      end else begin
        model_state++;
      end
    end
  endtask

  // ---------------------------------------------------------------- stream driver

  logic [15:0] stream_queue [$];
  int          valid_percent = 100;
  int          sent_words = 0;

  task automatic send(input logic [15:0] word);
    stream_queue.push_back(word);
    if (word[15:8] == 8'h80) begin
      model_packet_word(word);
    end else begin
      model_sample(word);
    end
  endtask

  task automatic send_samples(input int count);
    logic [7:0] sample_i;
    repeat (count) begin
      do begin
        sample_i = 8'($urandom);
      end while (sample_i == 8'h80);
      send({sample_i, 8'($urandom)});
    end
  endtask

  task automatic send_packet(input logic [6:0] addr, input logic [20:0] value, input int samples_between);
    send({8'h80, 1'b1, addr});
    for (int word = 0; word < 3; word++) begin
      send_samples(samples_between);
      send({8'h80, 1'b0, value[20 - 7 * word -: 7]});
    end
  endtask

  always @(negedge clk_fe) begin
    if (stream_queue.size() != 0 && $urandom_range(99) < valid_percent) begin
      fe_valid = 1'b1;
      fe_data = stream_queue[0];
    end else begin
      fe_valid = 1'b0;
    end
  end

  always @(posedge clk_fe) begin
    if (fe_valid && fe_ready) begin
      void'(stream_queue.pop_front());
      sent_words++;
    end
  end

  // Wait until every word has left the parser
  task automatic wait_stream_idle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk_core);
      if (stream_queue.size() == 0 && !fe_valid && !dut.word_valid && !dut.received_valid
          && dut.fifo_fill == 4'd0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // ---------------------------------------------------------------- acq_search stand-in

  int          answer_latency = 1;
  int          request_countdown = 0;
  bit          bench_running = 1'b0;
  int          accepted_requests = 0;
  bit          stop_waiting = 1'b0;
  bit          stop_ended = 1'b0;
  bit          stand_in_stopped = 1'b0;
  bit          search_timing = 1'b0;
  bit          frozen_seen = 1'b0;

  // A stop ends a waiting search in the first cycle with a free report entry, and marks a running one as stopped
  // search_stopped then stays high until the next request is accepted, through the detections still written.
  assign search_stopped = stand_in_stopped;

  // With search_timing set, the stand-in answers in the cycles of search_control: search_waiting and words_needed
  // change at the second edge after search_request, and search_waiting falls at the second edge after ring_frozen
  // rises.
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      search_waiting <= 1'b0;
      bench_running <= 1'b0;
      request_countdown = 0;
      stop_waiting = 1'b0;
      stop_ended = 1'b0;
      stand_in_stopped <= 1'b0;
      frozen_seen <= 1'b0;
    end else begin
      if (search_stop && (search_waiting || bench_running)) begin
        stand_in_stopped <= 1'b1;
        if (!bench_running) begin
          stop_waiting = 1'b1;
        end
      end
      if (stop_waiting && report_has_free) begin
        stop_waiting = 1'b0;
        stop_ended = 1'b1;
        search_waiting <= 1'b0;
      end
      if (search_request && !search_waiting && !bench_running && request_countdown == 0) begin
        request_countdown = answer_latency;
        if (!search_timing) begin
          words_needed <= 11'(words_for(cfg_passes));
        end
        accepted_requests++;
        stand_in_stopped <= 1'b0;
      end
      if (request_countdown > 0) begin
        request_countdown--;
        if (request_countdown == 0) begin
          search_waiting <= 1'b1;
          if (search_timing) begin
            words_needed <= 11'(words_for(cfg_passes));
          end
        end
      end
      if ((search_timing ? frozen_seen : ring_frozen) && search_waiting && !stop_ended) begin
        search_waiting <= 1'b0;
        bench_running <= 1'b1;
      end
      if (search_done) begin
        bench_running <= 1'b0;
      end
      frozen_seen <= ring_frozen;
    end
  end

  // Reads with their data two cycles later
  logic [63:0] read_expected [$];
  int          read_pipe [$];

  task automatic read_window(input int words);
    int start;
    int addr;
    start = (int'(ring_write_addr) + 1536 - words) % 1536;
    if (int'(ring_write_addr) != model_write_addr) begin
      $display("FAIL ring_write_addr %0d, model %0d", ring_write_addr, model_write_addr);
      errors++;
    end
    for (int index = 0; index < words + 2; index++) begin
      @(posedge clk_core);
      #0.1;
      if (read_pipe.size() == 2) begin
        if (read_pipe[0] >= 0) begin
          if (ring_read_data !== model_ring[read_pipe[0]]) begin
            if (errors < 20) begin
              $display("FAIL window word %0d at ring address %0d: %h, model %h", index - 2, read_pipe[0],
                       ring_read_data, model_ring[read_pipe[0]]);
            end
            errors++;
          end
          window_words_checked++;
        end
        void'(read_pipe.pop_front());
      end
      if (index < words) begin
        addr = (start + index) % 1536;
        ring_read_enable = 1'b1;
        ring_read_addr = 11'(addr);
        read_pipe.push_back(addr);
      end else begin
        ring_read_enable = 1'b0;
        read_pipe.push_back(-1);
      end
    end
    read_pipe.delete();
    ring_read_enable = 1'b0;
  endtask

  // ---------------------------------------------------------------- reports

  logic [31:0] report_expected [$];

  always @(posedge clk_core) begin
    if (rpt_valid && rpt_ready) begin
      if (report_expected.size() == 0) begin
        $display("FAIL report word %h with none expected at %0t", rpt_data, $time);
        errors++;
      end else begin
        if (rpt_data !== report_expected[0]) begin
          $display("FAIL report word %h, expected %h at %0t", rpt_data, report_expected[0], $time);
          errors++;
        end
        void'(report_expected.pop_front());
        report_words_checked++;
      end
    end
  end

  task automatic pulse_detection();
    @(negedge clk_core);
    detection_words = {$urandom, $urandom, $urandom, $urandom, $urandom};
    detection_valid = 1'b1;
    for (int word = 0; word < 5; word++) begin
      report_expected.push_back(detection_words[32 * word +: 32]);
    end
    @(negedge clk_core);
    detection_valid = 1'b0;
    repeat (10) @(negedge clk_core);
  endtask

  // Run a frozen search: check the window, send detections, end it and check the done word
  // A nonzero stop_command is written to COMMAND once the window is read, and stops the running search.
  task automatic run_search(input int detections, input logic [20:0] stop_command = '0);
    int cycles;
    cycles = 0;
    while (!(ring_frozen && bench_running) && cycles < 400000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!ring_frozen) begin
      $display("FAIL the ring never froze");
      errors++;
      return;
    end
    if (!model_closed) begin
      $display("FAIL the ring froze where the model did not");
      errors++;
    end
    wait_stream_idle();
    read_window(model_needed);
    if (stop_command != '0) begin
      send_packet(7'h08, stop_command, 0);
      send_packet(7'h08, 21'd2, 1);
      wait_stream_idle();
      if (search_stopped !== 1'b1) begin
        $display("FAIL the running search was not stopped");
        errors++;
      end
    end
    repeat (detections) begin
      pulse_detection();
    end

    // Write the done word with the stream idle, so that no cut meets it and the count restarts at 0
    @(negedge clk_core);
    search_done = 1'b1;
    report_expected.push_back({model_stopped ? 4'hE : 4'hF, 8'd0, 12'(model_dropped), 8'(model_cuts)});
    model_cuts = 0;
    if (model_stopped) begin
      stopped_searches++;
    end
    @(negedge clk_core);
    search_done = 1'b0;
    model_closed = 1'b0;
    model_waiting = 1'b0;
    model_stopped = 1'b0;
    model_restart();
    repeat (3) @(posedge clk_core);
    #0.1;
    if (ring_frozen) begin
      $display("FAIL the ring is still frozen after the done word");
      errors++;
    end
    searches_checked++;
  endtask

  // End a search that a stop found waiting, once the stand-in has seen a free report entry
  task automatic end_stopped_waiting();
    int cycles;
    cycles = 0;
    while (!stop_ended && cycles < 2000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!stop_ended) begin
      $display("FAIL the stopped waiting search never found a free report entry");
      errors++;
      return;
    end
    if (!model_stopped) begin
      $display("FAIL the stand-in ended a search that the model did not stop");
      errors++;
    end
    @(negedge clk_core);
    search_done = 1'b1;
    report_expected.push_back({4'hE, 8'd0, 12'(model_dropped), 8'(model_cuts)});
    model_cuts = 0;
    @(negedge clk_core);
    search_done = 1'b0;
    stop_ended = 1'b0;
    model_closed = 1'b0;
    model_waiting = 1'b0;
    model_stopped = 1'b0;
    model_restart();

    // Check that capture restarted, as at the end of any search
    repeat (3) @(posedge clk_core);
    #0.1;
    if (ring_frozen || dut.u_capture.capture_closed || dut.u_capture.held_words != 11'd0) begin
      $display("FAIL capture did not restart at the end of the stopped search: frozen %b, closed %b, %0d words held",
               ring_frozen, dut.u_capture.capture_closed, dut.u_capture.held_words);
      errors++;
    end
    stopped_searches++;
    searches_checked++;
  endtask

  // Transfer one report word, so that one entry frees
  task automatic free_one_entry();
    @(negedge clk_core);
    rpt_ready = 1'b1;
    @(negedge clk_core);
    rpt_ready = 1'b0;
  endtask

  // Check capture and the stand-in after a stop of a waiting search that a full report FIFO holds back
  task automatic check_stop_held(input bit closed);
    if (report_has_free !== 1'b0 || !search_waiting || stop_ended || ring_frozen
        || dut.u_capture.capture_closed !== closed || int'(dut.u_capture.held_words) != model_held) begin
      $display("FAIL the stopped search did not wait for a report entry with capture as it was: has_free %b, waiting %b, ended %b, frozen %b, closed %b, %0d words held (model %0d)",
               report_has_free, search_waiting, stop_ended, ring_frozen, dut.u_capture.capture_closed,
               dut.u_capture.held_words, model_held);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------- STOP decode and report_has_free

  // Checks start once both resets are first asserted
  bit reset_seen = 1'b0;

  // Each cycle of search_request or search_stop is the next expected COMMAND write, both bits in one cycle
  logic [1:0] command_next;

  always @(posedge clk_core) begin
    if (reset_seen && core_rst_n) begin
      if ($isunknown(search_request) || $isunknown(search_stop)) begin
        $display("FAIL search_request %b, search_stop %b at %0t", search_request, search_stop, $time);
        errors++;
      end else if (search_request || search_stop) begin
        if (command_expected.size() == 0) begin
          $display("FAIL search_stop %b, search_request %b with no COMMAND write expected at %0t", search_stop,
                   search_request, $time);
          errors++;
        end else begin
          command_next = command_expected.pop_front();
          if ({search_stop, search_request} !== command_next) begin
            $display("FAIL search_stop %b, search_request %b, expected %b and %b at %0t", search_stop, search_request,
                     command_next[1], command_next[0], $time);
            errors++;
          end
        end
        command_events++;
        stop_only_events += (search_stop && !search_request);
        both_bit_events += (search_stop && search_request);
      end
    end
  end

  // Words in the report FIFO after each edge: five per admitted detection, one per done word, less each transfer
  // A detection is admitted only with six entries free, so report_has_free stays high while its words are written.
  int words_held = 0;
  int has_free_checked = 0;
  int cycles_full = 0;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      words_held = 0;
    end else begin
      if (search_done) begin
        words_held += 1;
      end else if (detection_valid && words_held <= 10) begin
        words_held += 5;
      end
      if (rpt_valid && rpt_ready) begin
        words_held -= 1;
      end
    end
  end

  // report_has_free is high exactly while the FIFO holds fewer than 16 words
  always @(negedge clk_core) begin
    #0.3;
    if (reset_seen) begin
      if (report_has_free !== (words_held < 16)) begin
        $display("FAIL report_has_free %b with %0d words held at %0t", report_has_free, words_held, $time);
        errors++;
      end
      has_free_checked++;
      cycles_full += (words_held == 16);
    end
  end

  // ---------------------------------------------------------------- gated registers

  // Hold the configuration registers and the report FIFO's entries to the rising edge of clk_core
  // A clock gate on the wrong phase loads its registers at the falling edge, half a cycle early and with the values
  // that the rising edge would take, so no port shows it. The registers are taken by name, so this check holds on
  // the RTL only. A core reset clears the configuration at once, so a half cycle that holds one is not judged.
  localparam int GATED_WORDS = 22;

  logic [32*GATED_WORDS-1:0] gated_state;
  logic [32*GATED_WORDS-1:0] gated_after_rise;
  int                        rising_loads [GATED_WORDS];
  int                        falling_loads = 0;
  int                        entry_loads_min;
  int                        entry_loads_max;
  bit                        gated_armed = 1'b0;
  bit                        reset_in_half = 1'b1;

  assign gated_state[0 +: 32] = 32'(dut.u_config.search_passes);
  assign gated_state[32 +: 32] = 32'(dut.u_config.threshold);
  assign gated_state[64 +: 32] = 32'(dut.u_config.pilot_seed);
  assign gated_state[96 +: 32] = 32'(dut.u_config.id_seed);
  assign gated_state[128 +: 32] = 32'(dut.u_config.rate_base);
  assign gated_state[160 +: 32] = 32'(dut.u_config.rate_step);
  assign gated_state[192 +: 32] = 32'(dut.u_config.requant_level);

  for (genvar slot = 0; slot < 15; slot++) begin : g_entry_probe
    assign gated_state[32 * (7 + slot) +: 32] = dut.u_report.g_entry[slot].stored;
  end

  function automatic string gated_name(input int index);
    string config_names [7] = '{"search_passes", "threshold", "pilot_seed", "id_seed", "rate_base", "rate_step",
                                "requant_level"};
    if (index < 7) begin
      return {"configuration register ", config_names[index]};
    end
    return $sformatf("report FIFO entry %0d", index - 7);
  endfunction

  always @(negedge core_rst_n) begin
    reset_in_half = 1'b1;
  end

  // Take the state after each rising edge, and count the loads there
  // The words are compared one by one only when some bit differs, which keeps the four-state run fast.
  always @(posedge clk_core) begin
    #1;
    if (gated_armed && !reset_in_half && gated_state !== gated_after_rise) begin
      for (int index = 0; index < GATED_WORDS; index++) begin
        if (gated_state[32 * index +: 32] !== gated_after_rise[32 * index +: 32]) begin
          rising_loads[index]++;
        end
      end
    end
    gated_after_rise = gated_state;
    gated_armed = reset_seen;
    reset_in_half = (core_rst_n !== 1'b1);
  end

  // Compare after each falling edge
  always @(negedge clk_core) begin
    #1;
    if (gated_armed && !reset_in_half && gated_state !== gated_after_rise) begin
      for (int index = 0; index < GATED_WORDS; index++) begin
        if (gated_state[32 * index +: 32] !== gated_after_rise[32 * index +: 32]) begin
          if (falling_loads < 5) begin
            $display("FAIL %s changed at the falling edge at %0t: %h to %h", gated_name(index), $time,
                     gated_after_rise[32 * index +: 32], gated_state[32 * index +: 32]);
          end
          falling_loads++;
          errors++;
        end
      end
    end
    reset_in_half = reset_in_half || (core_rst_n !== 1'b1);
  end

  // Check the settings against the values written, after writes that set bit 1 elsewhere
  task automatic check_settings(input logic [11:0] passes, input logic [20:0] threshold);
    if (cfg_passes !== passes || cfg_threshold !== threshold || cfg_pilot_seed !== 15'h33DB
        || cfg_id_seed !== 15'h02DE || cfg_rate_base !== 16'd0 || cfg_rate_step !== 16'd0
        || dut.requant_level !== 16'd2048) begin
      $display("FAIL settings changed by a COMMAND write or a write elsewhere: passes %0d, threshold %h", cfg_passes,
               cfg_threshold);
      errors++;
    end
  endtask

  // Four-state check of every control output
  task automatic check_known(input string when);
    $display("top_front: control outputs known %s", when);
    if ($isunknown({fe_ready, rpt_valid, rpt_data, search_request, search_stop, report_has_free, cfg_passes, cfg_threshold, cfg_pilot_seed,
                    cfg_id_seed, cfg_rate_base, cfg_rate_step, ring_frozen, ring_write_addr, snap_enable,
                    snap_write, snap_row})) begin
      $display("FAIL a control output is unknown %s", when);
      errors++;
    end
  endtask

  task automatic check_reset_values();
    if (cfg_passes !== 12'd16 || cfg_threshold !== 21'h100 || cfg_pilot_seed !== 15'h33DB || cfg_id_seed !== 15'h02DE
        || cfg_rate_base !== 16'd0 || cfg_rate_step !== 16'd0 || dut.requant_level !== 16'd2048) begin
      $display("FAIL configuration not at its reset values");
      errors++;
    end
  endtask

  // ---------------------------------------------------------------- stream resets around the freeze point

  string test_name = "";
  string run_label = "top_front";

  // Parser input, capture and stand-in state in the cycle that each rising clk_core edge ends, by edge number
  localparam int TRACE = 512;

  int          edge_count = 0;
  realtime     core_rise = 0.0;
  bit          trace_live [TRACE];
  bit          trace_valid [TRACE];
  bit          trace_taken [TRACE];
  bit          trace_parsed [TRACE];
  logic [15:0] trace_word [TRACE];
  bit          trace_write [TRACE];
  bit          trace_request [TRACE];
  bit          trace_waiting [TRACE];
  bit          trace_frozen [TRACE];
  int          trace_held [TRACE];

  always @(posedge clk_core) begin
    edge_count++;
    core_rise = $realtime;
    trace_live[edge_count % TRACE] = stream_live;
    trace_valid[edge_count % TRACE] = dut.word_valid;
    trace_taken[edge_count % TRACE] = dut.word_valid && dut.word_ready;
    trace_parsed[edge_count % TRACE] = dut.word_valid && dut.word_ready && stream_live;
    trace_word[edge_count % TRACE] = dut.word_data;
    trace_write[edge_count % TRACE] = dut.write_valid;
    trace_request[edge_count % TRACE] = search_request;
    trace_waiting[edge_count % TRACE] = search_waiting;
    trace_frozen[edge_count % TRACE] = ring_frozen;
    trace_held[edge_count % TRACE] = int'(dut.u_capture.held_words);
  end

  // The clk_fe edges that transfer a word at the port and write one into the FIFO, as the number of clk_core edges
  // before them
  int          transfer_edge = 0;
  logic [15:0] transfer_word;
  int          fifo_write_edge = 0;
  logic [15:0] fifo_write_word;
  int          fifo_writes = 0;

  always @(posedge clk_fe) begin
    if (fe_valid && fe_ready) begin
      transfer_edge = edge_count;
      transfer_word = fe_data;
    end
    if (dut.received_valid === 1'b1) begin
      fifo_write_edge = edge_count;
      fifo_write_word = dut.received_data;
      fifo_writes++;
    end
  end

  // The parser's input changes only at rising clk_core edges, except while the core domain is in reset
  int word_valid_changes = 0;

  always @(dut.word_valid) begin
    if (reset_seen && core_rst_n === 1'b1) begin
      if ($realtime != core_rise) begin
        $display("FAIL word_valid changed to %b at %0t, %0.3f ns after the last rising clk_core edge", dut.word_valid,
                 $time, $realtime - core_rise);
        errors++;
      end
      word_valid_changes++;
    end
  end

  int path_edges = 0;
  int seen_edges = 0;
  int sweep_points = 0;
  int trials_checked = 0;

  function automatic logic [15:0] random_sample();
    logic [7:0] sample_i;
    do begin
      sample_i = 8'($urandom);
    end while (sample_i == 8'h80);
    return {sample_i, 8'($urandom)};
  endfunction

  // Wait until edge number last has passed, then to the middle of the cycle after it
  task automatic wait_after_edge(input int last);
    if (edge_count > last) begin
      $display("FAIL edge %0d has passed already (edge %0d), the bench cannot place the reset", last, edge_count);
      errors++;
      return;
    end
    while (edge_count < last) begin
      @(posedge clk_core);
      #0.01;
    end
    if ($realtime - core_rise > 4.0) begin
      $display("FAIL the bench reached edge %0d too late to place the reset", last);
      errors++;
      return;
    end
    #(4.0 - ($realtime - core_rise));
  endtask

  // Model of a stream reset in stream order: the parser goes idle, and capture restarts unless the ring is frozen
  task automatic model_stream_reset();
    if (model_state != 0 && model_cuts < 255) begin
      model_cuts++;
    end
    model_state = 0;
    if (!model_closed) begin
      model_restart();
    end
  endtask

  task automatic release_stream_reset();
    int cycles;
    rst_fe_n = 1'b1;
    cycles = 0;
    while (fe_ready !== 1'b1 && cycles < 100) begin
      @(posedge clk_fe);
      cycles++;
    end
    if (fe_ready !== 1'b1) begin
      $display("FAIL fe_ready did not rise after the release of rst_fe_n");
      errors++;
    end
  endtask

  // Send one word into the idle stream and wait for the clk_fe edge that writes it into the FIFO
  task automatic push_alone(input logic [15:0] word, input bit modelled, output int write_edge);
    int writes_before;
    int cycles;
    wait_stream_idle();
    writes_before = fifo_writes;
    if (modelled) begin
      send(word);
    end else begin
      stream_queue.push_back(word);
    end
    cycles = 0;
    while (fifo_writes == writes_before && cycles < 100) begin
      @(posedge clk_fe);
      #0.01;
      cycles++;
    end
    if (fifo_writes != writes_before + 1 || fifo_write_word !== word || transfer_word !== word) begin
      $display("FAIL word %h was not written alone into the FIFO", word);
      errors++;
    end
    write_edge = fifo_write_edge;
  endtask

  // Find the edge at which the parser takes a word, from the trace
  task automatic find_taken(input logic [15:0] word, input int first, input int last, output int taken_edge);
    wait_after_edge(last);
    taken_edge = 0;
    for (int edge_index = last; edge_index >= first; edge_index--) begin
      if (trace_parsed[edge_index % TRACE] && trace_word[edge_index % TRACE] === word) begin
        taken_edge = edge_index;
      end
    end
  endtask

  // Send a word alone and measure its way to the parser
  // Every word must take the same number of clk_core edges from its FIFO write to the edge that takes it, which
  // places the parse of the next word before it is at the FIFO head.
  task automatic measure_alone(input logic [15:0] word, input string what);
    int write_edge;
    int taken_edge;
    int from_transfer;
    push_alone(word, 1'b1, write_edge);
    find_taken(word, write_edge + 1, write_edge + 30, taken_edge);
    if (taken_edge == 0) begin
      $display("FAIL %s (%h) was not taken within 30 edges of its FIFO write", what, word);
      errors++;
      return;
    end
    from_transfer = taken_edge - transfer_edge;
    if (path_edges == 0) begin
      path_edges = taken_edge - write_edge;
      $display("%s: a word alone is taken at edge %0d after its FIFO write, edge %0d after its transfer", run_label,
               path_edges, from_transfer);
    end
    if (taken_edge - write_edge != path_edges) begin
      $display("FAIL %s taken %0d edges after its FIFO write, other words %0d", what, taken_edge - write_edge,
               path_edges);
      errors++;
    end
    if (from_transfer < 7 || from_transfer > 9) begin
      $display("FAIL %s taken at edge %0d after the clk_fe edge that transferred it, specified 7 to 9", what,
               from_transfer);
      errors++;
    end
  endtask

  // Measure the edges from an assertion of rst_fe_n to the end of the first cycle that sees it
  task automatic measure_stream_reset(input realtime offset, output int assert_edge, output int edges);
    int cycles;
    assert_edge = edge_count;
    rst_fe_n = 1'b0;
    model_stream_reset();
    edges = 0;
    cycles = 0;
    while (edges == 0 && cycles < 10) begin
      @(posedge clk_core);
      #0.01;
      cycles++;
      if (!trace_live[edge_count % TRACE]) begin
        edges = edge_count - assert_edge;
      end
    end
    if (seen_edges == 0) begin
      seen_edges = edges;
      $display("%s: rst_fe_n first seen in the cycle that ends %0d edges after its assertion", run_label, edges);
    end
    if (edges < 3 || edges > 4 || edges != seen_edges) begin
      $display("FAIL rst_fe_n %0.2f ns after an edge first seen %0d edges after it (first measured %0d, specified 3 or 4)",
               offset, edges, seen_edges);
      errors++;
    end
  endtask

  // Assert rst_fe_n at a chosen time after the edge that loads a sample word into the FIFO head
  // The parser's word_valid must hold until the next rising edge whatever the time.
  task automatic sweep_point(input realtime offset);
    int      cycles;
    int      assert_edge;
    int      edges;
    realtime rise;
    wait_stream_idle();
    send_samples(1);
    cycles = 0;
    do begin
      @(posedge clk_core);
      #0.01;
      cycles++;
    end while (dut.word_valid !== 1'b1 && cycles < 100);
    rise = core_rise;
    #(offset - 0.01);
    if (dut.word_valid !== 1'b1 || core_rise != rise) begin
      $display("FAIL offset %0.2f ns: no word at the FIFO head when rst_fe_n is asserted", offset);
      errors++;
      return;
    end
    measure_stream_reset(offset, assert_edge, edges);
    if (!trace_valid[(assert_edge + 1) % TRACE]) begin
      $display("FAIL offset %0.2f ns: word_valid fell before the next rising edge", offset);
      errors++;
    end
    $display("%s: rst_fe_n %0.2f ns after the edge, word_valid %0d at the next edge, stream_live low %0d edges after",
             run_label, offset, trace_valid[(assert_edge + 1) % TRACE], edges);
    sweep_points++;
    #60;
    release_stream_reset();
  endtask

  // Print the trace from cycle -1 to cycle 8 of the parse
  task automatic print_trace(input int parse_edge);
    string live;
    string parsed;
    string waiting;
    string frozen;
    live = "";
    parsed = "";
    waiting = "";
    frozen = "";
    for (int edge_index = parse_edge - 1; edge_index <= parse_edge + 8; edge_index++) begin
      live = {live, trace_live[edge_index % TRACE] ? "1" : "0"};
      parsed = {parsed, trace_parsed[edge_index % TRACE] ? "1" : "0"};
      waiting = {waiting, trace_waiting[edge_index % TRACE] ? "1" : "0"};
      frozen = {frozen, trace_frozen[edge_index % TRACE] ? "1" : "0"};
    end
    $display("%s: cycles -1 to 8: stream_live %s, word taken %s, search_waiting %s, ring_frozen %s, %0d words held in cycle 8",
             run_label, live, parsed, waiting, frozen, trace_held[(parse_edge + 8) % TRACE]);
  endtask

  // Assert rst_fe_n in the middle of a cycle, so that clk_core first sees it in the given cycle after the parse cycle
  // A pulse of 1 ns keeps stream_live low for two cycles only.
  task automatic place_reset(input int parse_edge, input int cycle, input bit pulse);
    if (seen_edges == 0 || path_edges == 0) begin
      $display("FAIL the reset cannot be placed before both latencies are measured");
      errors++;
    end
    wait_after_edge(parse_edge + cycle - seen_edges);
    rst_fe_n = 1'b0;
    if (pulse) begin
      #1;
      rst_fe_n = 1'b1;
    end
  endtask

  // Check that stream_live was high from cycle -1 of the parse and first low in the wanted cycle
  task automatic check_placement(input int parse_edge, input int cycle, input string what);
    bit placed;
    placed = !trace_live[(parse_edge + cycle) % TRACE];
    for (int edge_index = parse_edge - 1; edge_index < parse_edge + cycle; edge_index++) begin
      placed = placed && trace_live[edge_index % TRACE];
    end
    if (!placed) begin
      $display("FAIL %s: stream_live not first low in cycle %0d after the parse cycle (edges %0d to %0d: %b %b %b %b %b)",
               what, cycle, parse_edge - 1, parse_edge + 3, trace_live[(parse_edge - 1) % TRACE],
               trace_live[parse_edge % TRACE], trace_live[(parse_edge + 1) % TRACE],
               trace_live[(parse_edge + 2) % TRACE], trace_live[(parse_edge + 3) % TRACE]);
      errors++;
    end
  endtask

  // Check the search on the held window after a freezing word taken at parse_edge
  // The held-word count must stay, ring_frozen must rise with no word taken after the freezing one, and the
  // stand-in, which answers as search_control does, must start the search in cycle 6 after the parse cycle.
  task automatic check_held_search(input int parse_edge, input logic [15:0] word, input int held_least,
                                   input string what, output bit frozen);
    int frozen_edge;
    if (!(trace_parsed[parse_edge % TRACE] && trace_word[parse_edge % TRACE] === word)) begin
      $display("FAIL %s: the freezing word %h was not taken at the edge where the words alone before it place it",
               what, word);
      errors++;
    end
    frozen_edge = 0;
    for (int edge_index = parse_edge + 12; edge_index > parse_edge; edge_index--) begin
      if (trace_frozen[edge_index % TRACE]) begin
        frozen_edge = edge_index;
      end
      if (trace_parsed[edge_index % TRACE]) begin
        $display("FAIL %s: a word was taken after the freezing word", what);
        errors++;
      end
      if (trace_held[edge_index % TRACE] < held_least) begin
        $display("FAIL %s: held-word count %0d in cycle %0d after the parse cycle, the held window was emptied", what,
                 trace_held[edge_index % TRACE], edge_index - parse_edge);
        errors++;
        break;
      end
    end
    if (frozen_edge == 0) begin
      $display("FAIL %s: ring_frozen did not rise within 12 cycles of the parse cycle", what);
      errors++;
    end else if (!(trace_waiting[(parse_edge + 6) % TRACE] && !trace_waiting[(parse_edge + 7) % TRACE]
                   && bench_running)) begin
      $display("FAIL %s: the search did not start in cycle 6 after the parse cycle (ring_frozen from cycle %0d)", what,
               frozen_edge - parse_edge);
      errors++;
    end
    if (ring_write_addr != model_write_addr) begin
      $display("FAIL %s: ring_write_addr %0d, model %0d", what, ring_write_addr, model_write_addr);
      errors++;
    end
    frozen = (frozen_edge != 0);
  endtask

  // Start again from a core reset after a failed trial, so that the next trial is judged on its own
  task automatic recover(input bit request);
    $display("%s: core reset after the failed trial", run_label);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_fe_n = 1'b1;
    report_expected.delete();
    stream_queue.delete();
    model_reset();
    #100;
    rst_core_n = 1'b1;
    repeat (30) @(posedge clk_core);
    send_packet(7'h01, 21'd1, 0);
    if (request) begin
      send_packet(7'h08, 21'd1, 0);
    end
    wait_stream_idle();
  endtask

  // A search request with the window held or with too few words, and rst_fe_n first seen in the given cycle after
  // word 3's parse cycle
  // With too few words the reset is a pulse of 1 ns, so that stream_live is high again before search_waiting rises.
  task automatic request_trial(input int cycle, input bit held);
    string       what;
    logic [15:0] last_word;
    int          write_edge;
    int          parse_edge;
    int          errors_before;
    bit          frozen;
    int          events_before;
    int          requests_before;
    if (held) begin
      what = $sformatf("request, window held, reset seen in cycle %0d", cycle);
    end else begin
      what = $sformatf("request, too few words held, 1 ns reset, reset seen in cycle %0d", cycle);
    end
    $display("%s: %s", run_label, what);
    errors_before = errors;
    send_samples(held ? 523 * 32 + 7 : 3 * 32 + 7);
    wait_stream_idle();
    if ((held ? model_held < 513 : model_held != 3) || int'(dut.u_capture.held_words) != model_held) begin
      $display("FAIL %s: %0d words held, model %0d", what, dut.u_capture.held_words, model_held);
      errors++;
    end
    events_before = command_events;
    requests_before = accepted_requests;

    // Header, word 1 and word 2 alone, then word 3 with the reset placed from their path
    measure_alone({8'h80, 1'b1, 7'h08}, "header");
    measure_alone({8'h80, 1'b0, 7'h00}, "word 1");
    measure_alone({8'h80, 1'b0, 7'h00}, "word 2");
    last_word = {8'h80, 1'b0, 7'h01};
    push_alone(last_word, 1'b0, write_edge);
    parse_edge = write_edge + path_edges;
    place_reset(parse_edge, cycle, !held);
    if (cycle > 0) begin
      model_packet_word(last_word);
    end
    model_stream_reset();
    wait_after_edge(parse_edge + 12);
    print_trace(parse_edge);
    check_placement(parse_edge, cycle, what);

    if (cycle == 0) begin
      for (int edge_index = parse_edge - 2; edge_index <= parse_edge + 12; edge_index++) begin
        if (trace_parsed[edge_index % TRACE] || trace_write[edge_index % TRACE]
            || trace_request[edge_index % TRACE]) begin
          $display("FAIL %s: a word, a register write or a request in cycle %0d after the parse cycle", what,
                   edge_index - parse_edge);
          errors++;
          break;
        end
      end
      if (command_events != events_before || accepted_requests != requests_before || search_waiting || ring_frozen
          || trace_held[(parse_edge + 12) % TRACE] != 0) begin
        $display("FAIL %s: request taken or capture not restarted: %0d requests, waiting %b, frozen %b, %0d words held",
                 what, accepted_requests - requests_before, search_waiting, ring_frozen,
                 trace_held[(parse_edge + 12) % TRACE]);
        errors++;
      end
      release_stream_reset();
    end else if (!held) begin
      // The request is taken and the search waits, and capture restarts for the reset
      if (!trace_request[(parse_edge + 1) % TRACE]) begin
        $display("FAIL %s: no search_request in the cycle after the parse cycle", what);
        errors++;
      end
      for (int edge_index = parse_edge + 3; edge_index <= parse_edge + 12; edge_index++) begin
        if (!trace_waiting[edge_index % TRACE] || trace_frozen[edge_index % TRACE]
            || trace_parsed[edge_index % TRACE]) begin
          $display("FAIL %s: the search not waiting, the ring frozen or a word taken in cycle %0d after the parse cycle",
                   what, edge_index - parse_edge);
          errors++;
          break;
        end
      end
      if (trace_held[(parse_edge + 12) % TRACE] != 0) begin
        $display("FAIL %s: %0d words held, capture did not restart", what, trace_held[(parse_edge + 12) % TRACE]);
        errors++;
      end
      release_stream_reset();
    end else begin
      if (!trace_request[(parse_edge + 1) % TRACE]) begin
        $display("FAIL %s: no search_request in the cycle after the parse cycle", what);
        errors++;
      end
      check_held_search(parse_edge, last_word, 513, what, frozen);
      release_stream_reset();
      if (frozen) begin
        send_samples(37);
        run_search(1);
      end
    end
    trials_checked++;
    $display("%s: %s: %s", run_label, what, (errors == errors_before) ? "PASS" : "FAIL");
    if (errors != errors_before) begin
      recover(!held);
    end
  endtask

  // A search that waits, and rst_fe_n first seen in the given cycle after the cycle of the sample word that completes
  // word W
  task automatic word_trial(input int cycle);
    string       what;
    logic [15:0] last_word;
    int          write_edge;
    int          parse_edge;
    int          errors_before;
    bit          frozen;
    what = $sformatf("waiting search, reset seen in cycle %0d after word W", cycle);
    $display("%s: %s", run_label, what);
    errors_before = errors;
    send_samples(32 * 513 - 4 - history_i.size());
    wait_stream_idle();
    if (!search_waiting || model_held != 512 || int'(dut.u_capture.held_words) != 512) begin
      $display("FAIL %s: waiting %b, %0d words held, model %0d", what, search_waiting, dut.u_capture.held_words,
               model_held);
      errors++;
    end
    for (int index = 0; index < 3; index++) begin
      measure_alone(random_sample(), "sample word");
    end
    last_word = random_sample();
    push_alone(last_word, 1'b0, write_edge);
    parse_edge = write_edge + path_edges;
    place_reset(parse_edge, cycle, 1'b0);
    if (cycle > 0) begin
      model_sample(last_word);
      if (!model_closed) begin
        $display("FAIL %s: the bench's last sample word does not complete word W in the model", what);
        errors++;
      end
    end
    model_stream_reset();
    wait_after_edge(parse_edge + 12);
    print_trace(parse_edge);
    check_placement(parse_edge, cycle, what);

    if (cycle == 0) begin
      for (int edge_index = parse_edge - 2; edge_index <= parse_edge + 12; edge_index++) begin
        if (trace_parsed[edge_index % TRACE] || trace_frozen[edge_index % TRACE]
            || !trace_waiting[edge_index % TRACE]) begin
          $display("FAIL %s: a word taken, the ring frozen or the search not waiting in cycle %0d after the parse cycle",
                   what, edge_index - parse_edge);
          errors++;
          break;
        end
      end
      if (trace_held[(parse_edge + 12) % TRACE] != 0) begin
        $display("FAIL %s: %0d words held, capture did not restart", what, trace_held[(parse_edge + 12) % TRACE]);
        errors++;
      end
      release_stream_reset();
    end else begin
      check_held_search(parse_edge, last_word, 512, what, frozen);
      release_stream_reset();
      if (frozen) begin
        send_samples(23);
        run_search(1);
      end
    end
    trials_checked++;
    $display("%s: %s: %s", run_label, what, (errors == errors_before) ? "PASS" : "FAIL");
    if (errors != errors_before) begin
      recover(1'b1);
    end
  endtask

  // Answer as search_control does, with P = 1 (W = 513), and measure when clk_core sees a stream reset
  task automatic freeze_setup();
    int assert_edge;
    int edges;
    search_timing = 1'b1;
    answer_latency = 2;
    valid_percent = 100;
    send_packet(7'h01, 21'd1, 0);
    send_samples(40);
    wait_stream_idle();
    wait_after_edge(edge_count + 1);
    measure_stream_reset(4.0, assert_edge, edges);
    #60;
    release_stream_reset();
  endtask

  task automatic freeze_request_cases();
    freeze_setup();
    for (int cycle = 0; cycle < 4; cycle++) begin
      request_trial(cycle, 1'b1);
    end
    freeze_close();
  endtask

  // The sweep first, then one search whose request meets a reset and that waits through a reset at word W and
  // freezes after the next word W
  task automatic freeze_word_cases();
    int errors_before;
    freeze_setup();
    $display("%s: rst_fe_n swept over a clk_core cycle in 0.5 ns steps, a word at the FIFO head", run_label);
    errors_before = errors;
    for (int step = 0; step < 17; step++) begin
      sweep_point(0.25 + 0.5 * step);
    end
    $display("%s: sweep: %s", run_label, (errors == errors_before) ? "PASS" : "FAIL");
    if (errors != errors_before) begin
      recover(1'b0);
    end
    request_trial(1, 1'b0);
    word_trial(0);
    word_trial(1);
    freeze_close();
  endtask

  task automatic freeze_close();
    wait_stream_idle();
    repeat (50) @(posedge clk_core);
    if (report_expected.size() != 0) begin
      $display("FAIL %0d report words missing", report_expected.size());
      errors++;
    end
  endtask

  // ---------------------------------------------------------------- cases

  // Writes while idle, {address, value}: COMMAND with bit 1 alone, above the width and without bits 0 and 1, then
  // bits 0 and 1 at unlisted addresses (0x48 differs from COMMAND in address bit 6 only) and at two registers
  logic [27:0] idle_writes [] = '{{7'h08, 21'h000002}, {7'h08, 21'h1FFFFE}, {7'h08, 21'h1FFFFC}, {7'h08, 21'h000000},
                                   {7'h00, 21'h000003}, {7'h09, 21'h000003}, {7'h48, 21'h000003},
                                   {7'h0A, 21'h000002}, {7'h7F, 21'h1FFFFF}, {7'h01, 21'h000002},
                                   {7'h02, 21'h000102}};
  logic [27:0] idle_write;
  int          events_before;

  initial begin
    model_reset();
    #1;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    #100;
    reset_seen = 1'b1;
    check_known("in reset");
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    repeat (10) @(posedge clk_core);
    check_known("after reset");
    check_reset_values();

    void'($value$plusargs("test=%s", test_name));
    if (test_name != "") begin
      run_label = {"top_front_", test_name};
    end
    if (test_name == "freeze_request") begin
      freeze_request_cases();
    end else if (test_name == "freeze_word") begin
      freeze_word_cases();
    end else begin
      front_cases();
    end
    $finish;
  end

  task automatic front_cases();
    $display("top_front: STOP is COMMAND bit 1 alone: bit 1 elsewhere, bits above the width and a stop while idle");
    // Send one write at a time, so that each search_stop or search_request belongs to the write just sent
    foreach (idle_writes[index]) begin
      idle_write = idle_writes[index];
      events_before = command_events;
      send_packet(idle_write[27:21], idle_write[20:0], index % 2);
      wait_stream_idle();
      if (command_expected.size() != 0
          || command_events - events_before != int'(idle_write[27:21] == 7'h08 && idle_write[1:0] != 2'b00)) begin
        $display("FAIL write of %h to address %h: %0d COMMAND events, %0d expected left", idle_write[20:0],
                 idle_write[27:21], command_events - events_before, command_expected.size());
        errors++;
        command_expected.delete();
      end
    end
    send_samples(64 + 9);
    wait_stream_idle();
    if (accepted_requests != 0 || search_waiting || ring_frozen || stop_only_events != 2 || command_events != 2
        || int'(dut.u_capture.held_words) != model_held || model_held != 2) begin
      $display("FAIL after the writes with bit 1: %0d requests, %0d stops of %0d COMMAND events, %0d words held (model %0d)",
               accepted_requests, stop_only_events, command_events, dut.u_capture.held_words, model_held);
      errors++;
    end
    check_settings(12'd2, 21'h000102);

    $display("top_front: a search with enough words held freezes after its request word");
    send_packet(7'h01, 21'd1, 0);
    send_samples(530 * 32 + 11);
    send_packet(7'h07, 21'd700, 3);
    send_samples(60 * 32 + 7);
    send_packet(7'h08, 21'd1, 0);
    send_samples(150);
    run_search(2, 21'd3);

    $display("top_front: a search that waits freezes after the sample that completes word W");
    answer_latency = 5;
    send_packet(7'h01, 21'd16, 0);
    send_packet(7'h08, 21'd3, 2);
    send({8'h80, 1'b1, 7'h02});
    send_samples(5);
    send_packet(7'h02, 21'h1234, 4);
    send_samples(520 * 32 + 333);
    run_search(1);
    if (both_bit_events != 2) begin
      $display("FAIL %0d COMMAND writes with both bits seen, expected 2", both_bit_events);
      errors++;
    end

    // The sample after the request completes a word if it is let in, and it waits at the FIFO head
    // until search_waiting rises, so it meets the freeze in the same cycle.
    $display("top_front: request answered late, the sample after it meets the freeze, drops saturate");
    answer_latency = 7;
    valid_percent = 100;
    send_packet(7'h01, 21'd0, 0);
    send_samples(600 * 32 + 31);
    send_packet(7'h08, 21'd1, 0);
    send_samples(4200);
    run_search(0);

    $display("top_front: a request during a search is ignored");
    answer_latency = 1;
    send_packet(7'h01, 21'd4095, 0);
    send_samples(1536 * 32 + 40);
    wait_stream_idle();
    if (dut.u_capture.held_words != 11'd1536) begin
      $display("FAIL held words %0d, expected 1536", dut.u_capture.held_words);
      errors++;
    end
    send_packet(7'h08, 21'd1, 0);
    send_samples(50);
    wait_stream_idle();
    send_packet(7'h01, 21'd1, 0);
    send_packet(7'h08, 21'd1, 0);
    send_samples(20);
    wait_stream_idle();
    if (accepted_requests != 4) begin
      $display("FAIL %0d requests accepted, expected 4", accepted_requests);
      errors++;
    end
    run_search(3);

    $display("top_front: a clk_fe reset while a search waits restarts capture");
    valid_percent = 70;
    send_packet(7'h01, 21'd16, 0);
    send_packet(7'h08, 21'd1, 0);
    send_samples(300 * 32 + 17);
    send({8'h80, 1'b1, 7'h07});
    send({8'h80, 1'b0, 7'h00});
    wait_stream_idle();
    #13;
    rst_fe_n = 1'b0;
    if (model_state != 0 && model_cuts < 255) begin
      model_cuts++;
    end
    model_state = 0;
    model_restart();
    #200;
    rst_fe_n = 1'b1;
    repeat (50) @(posedge clk_core);
    if (dut.u_capture.held_words != 11'd0 || !search_waiting) begin
      $display("FAIL capture did not restart, or the search stopped waiting");
      errors++;
    end
    send({8'h80, 1'b0, 7'h01});
    send({8'h80, 1'b0, 7'h02});
    send_samples(520 * 32 + 90);
    run_search(1);

    $display("top_front: a full report FIFO holds the search back, not the freeze");
    rpt_ready = 1'b0;
    valid_percent = 100;
    send_packet(7'h01, 21'd1, 0);
    send_packet(7'h08, 21'd1, 0);
    send_samples(513 * 32 + 3);
    run_search(3);
    if (report_has_free) begin
      $display("FAIL report FIFO not full");
      errors++;
    end

    $display("top_front: a stop of a search waiting for words, with the report FIFO full, ends it once an entry frees");
    send_packet(7'h01, 21'd16, 0);
    send_packet(7'h08, 21'd1, 0);
    send_samples(100 * 32 + 5);
    wait_stream_idle();
    send_packet(7'h08, 21'd2, 0);
    wait_stream_idle();
    repeat (50) @(posedge clk_core);
    #0.1;
    check_stop_held(1'b0);
    free_one_entry();
    end_stopped_waiting();
    if (report_has_free !== 1'b0) begin
      $display("FAIL the stopped search's done word did not take the entry that freed");
      errors++;
    end

    $display("top_front: a stop of a search held by a full report FIFO with capture closed keeps the ring until an entry frees");
    send_packet(7'h01, 21'd1, 0);
    send_packet(7'h08, 21'd1, 0);
    send_samples(514 * 32 + 9);
    wait_stream_idle();
    send_packet(7'h08, 21'd2, 0);
    wait_stream_idle();
    repeat (100) @(posedge clk_core);
    #0.1;
    check_stop_held(1'b1);
    free_one_entry();
    end_stopped_waiting();

    $display("top_front: a full report FIFO holds the next search back, not the freeze");
    send_packet(7'h08, 21'd1, 0);
    send_samples(514 * 32 + 9);
    wait_stream_idle();
    repeat (100) @(posedge clk_core);
    if (!dut.u_capture.capture_closed || ring_frozen) begin
      $display("FAIL capture should be closed and the ring not yet handed over");
      errors++;
    end
    // Change rpt_ready away from the clock edge, where the FIFO and the bench's count would race
    @(negedge clk_core);
    rpt_ready = 1'b1;
    run_search(0);
    send_samples(40);

    $display("top_front: a clk_core reset in a running search");
    send_packet(7'h01, 21'd2, 0);
    send_packet(7'h08, 21'd1, 0);
    send_samples(514 * 32);
    while (!(ring_frozen && bench_running)) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    rpt_ready = 1'b0;
    pulse_detection();
    #7;
    rst_core_n = 1'b0;
    #0.5;
    if (rpt_valid !== 1'b0 || fe_ready !== 1'b0 || ring_frozen !== 1'b0) begin
      $display("FAIL rpt_valid, fe_ready or ring_frozen high in reset");
      errors++;
    end
    report_expected.delete();
    stream_queue.delete();
    model_reset();
    #300;
    rst_core_n = 1'b1;
    rpt_ready = 1'b1;
    repeat (30) @(posedge clk_core);
    check_reset_values();
    send_packet(7'h08, 21'd1, 0);
    send_samples(520 * 32 + 64);
    run_search(1);

    wait_stream_idle();
    repeat (50) @(posedge clk_core);
    if (report_expected.size() != 0) begin
      $display("FAIL %0d report words missing", report_expected.size());
      errors++;
    end

    $display("top_front: writes of both seeds and both rates, which no search above changes");
    send_packet(7'h03, 21'h05A3C, 1);
    send_packet(7'h04, 21'h1F0E1, 0);
    send_packet(7'h05, 21'h0C3A5, 2);
    send_packet(7'h06, 21'h1FFFF, 1);
    wait_stream_idle();
    if (cfg_pilot_seed !== 15'h5A3C || cfg_id_seed !== 15'h70E1 || cfg_rate_base !== 16'hC3A5
        || cfg_rate_step !== 16'hFFFF) begin
      $display("FAIL seeds %h and %h, rates %h and %h after their writes", cfg_pilot_seed, cfg_id_seed, cfg_rate_base,
               cfg_rate_step);
      errors++;
    end
    repeat (10) @(posedge clk_core);
  endtask

  initial begin
    #300ms;
    $display("FAIL watchdog");
    $finish;
  end

  final begin
    if (test_name == "freeze_request" || test_name == "freeze_word") begin
      $display("%s: %0d sweep points, %0d trials, %0d searches, %0d window words and %0d report words checked, word_valid changed %0d times",
               run_label, sweep_points, trials_checked, searches_checked, window_words_checked, report_words_checked,
               word_valid_changes);
      if (command_expected.size() != 0) begin
        $display("FAIL %0d COMMAND writes not seen at search_request or search_stop", command_expected.size());
        errors++;
      end
      if (errors == 0 && (test_name == "freeze_request" ? (trials_checked == 4 && searches_checked == 3)
                                                          : (sweep_points == 17 && trials_checked == 3
                                                             && searches_checked == 1))) begin
        $display("TEST PASS %s", run_label);
      end else begin
        $display("TEST FAIL %s (%0d errors)", run_label, errors);
      end
    end else begin
      $display("top_front: %0d searches, %0d window words and %0d report words checked, %0d stream words sent",
               searches_checked, window_words_checked, report_words_checked, sent_words);
      $display("top_front: %0d COMMAND events (%0d STOP alone, %0d both bits), %0d stopped searches, report_has_free checked in %0d cycles (%0d full)",
               command_events, stop_only_events, both_bit_events, stopped_searches, has_free_checked, cycles_full);
      if (command_expected.size() != 0) begin
        $display("FAIL %0d COMMAND writes not seen at search_request or search_stop", command_expected.size());
        errors++;
      end
      entry_loads_min = rising_loads[7];
      entry_loads_max = rising_loads[7];
      for (int index = 8; index < GATED_WORDS; index++) begin
        entry_loads_min = (rising_loads[index] < entry_loads_min) ? rising_loads[index] : entry_loads_min;
        entry_loads_max = (rising_loads[index] > entry_loads_max) ? rising_loads[index] : entry_loads_max;
      end
      $display("top_front: loads at the rising edge, configuration registers %0d %0d %0d %0d %0d %0d %0d, report entries %0d to %0d each; %0d at the falling edge",
               rising_loads[0], rising_loads[1], rising_loads[2], rising_loads[3], rising_loads[4], rising_loads[5],
               rising_loads[6], entry_loads_min, entry_loads_max, falling_loads);
      foreach (rising_loads[index]) begin
        if (rising_loads[index] == 0) begin
          $display("FAIL %s never changed at a rising edge, so the edge check did not judge it", gated_name(index));
          errors++;
        end
      end
      if (errors == 0 && searches_checked == 10 && stopped_searches == 3 && stop_only_events >= 5
          && both_bit_events == 2 && cycles_full > 0) begin
        $display("TEST PASS top_front");
      end else begin
        $display("TEST FAIL top_front (%0d errors)", errors);
      end
    end
  end

endmodule

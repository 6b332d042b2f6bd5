// Search units against the reference model's vectors

module search_model_tb;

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

  logic [63:0]  ring [1536];
  logic [63:0]  ring_macro;
  logic [31:0]  params [8];
  logic [63:0]  window [1536];
  logic [31:0]  records [16 * 24];
  logic [31:0]  sums [2 * 16 * 256];
  logic [31:0]  detections [5 * 16];
  int           cycle;
  int           errors;
  int           passes;
  int           sums_seen;
  int           pass_seen;
  int           pass_start_cycle [16];
  int           next_record;
  int           detections_seen;
  int           done_cycle;
  int           frozen_cycle;
  bit           searching;

  acq_search dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .search_request  (search_request),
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
    .search_done     (search_done)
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

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ring_read_enable) begin
      ring_macro <= ring[ring_read_addr];
    end
    ring_read_data <= ring_macro;
    part_data <= pair_data;
    part_addr <= pair_addr;
    part_valid <= pair_valid;
    part_start <= pair_start;
  end

  // Compare the sums in broadcast order with the model's
  always @(posedge clk) begin
    if (searching && part_valid) begin
      if (sums_seen >= 256 * passes || {23'd0, part_addr} !== sums[2 * sums_seen]
          || part_data !== sums[2 * sums_seen + 1]) begin
        $display("sum %0d: got %h at %h, model %h at %h", sums_seen, part_data, part_addr, sums[2 * sums_seen + 1],
                 sums[2 * sums_seen]);
        errors++;
      end
      sums_seen++;
    end
    if (searching && part_start) begin
      pass_seen++;
      pass_start_cycle[pass_seen] = cycle;
    end
  end

  // Send the model's records: pass k during pass k + 1, the last after its pass
  initial begin
    cand_valid = 4'h0;
    cand_data = '0;
    forever begin
      @(posedge clk);
      #1;
      if (searching && next_record < passes) begin
        int due;
        if (next_record + 1 < passes) begin
          due = (pass_seen >= next_record + 1) ? pass_start_cycle[next_record + 1] + 620 : -1;
        end else begin
          due = (pass_seen == next_record) ? pass_start_cycle[next_record] + 1024 + 48 : -1;
        end
        if (due >= 0 && cycle >= due) begin
          for (int w = 0; w < 6; w++) begin
            for (int n = 0; n < 4; n++) begin
              cand_data[32 * n +: 32] = records[24 * next_record + 4 * w + n];
            end
            cand_valid = 4'hF;
            @(posedge clk);
            #1;
          end
          cand_valid = 4'h0;
          next_record++;
        end
      end
    end
  end

  // Compare the detections with the model's words
  always @(posedge clk) begin
    if (searching && detection_valid) begin
      if (detections_seen >= params[7]
          || detection_words !== {detections[5 * detections_seen + 4], detections[5 * detections_seen + 3],
                                  detections[5 * detections_seen + 2], detections[5 * detections_seen + 1],
                                  detections[5 * detections_seen]}) begin
        $display("detection %0d: got %h", detections_seen, detection_words);
        errors++;
      end
      detections_seen++;
    end
    if (searching && search_done) begin
      done_cycle = cycle;
    end
  end

  task automatic run_case(input string name);
    string folder;
    int words;
    folder = {"build/search/unit/vectors/", name, "/"};
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "window.hex"}, window);
    $readmemh({folder, "records.hex"}, records);
    $readmemh({folder, "sums.hex"}, sums);
    $readmemh({folder, "detections.hex"}, detections);
    passes = params[0];
    words = (passes + 1) / 2 + 512;
    for (int w = 0; w < words; w++) begin
      ring[(int'(params[6]) - words + w + 1536) % 1536] = window[w];
    end
    sums_seen = 0;
    pass_seen = -1;
    next_record = 0;
    detections_seen = 0;
    done_cycle = -1;
    cfg_passes = 12'(passes);
    cfg_threshold = 21'(params[1]);
    cfg_pilot_seed = 15'(params[2]);
    cfg_id_seed = 15'(params[3]);
    cfg_rate_base = 16'(params[4]);
    cfg_rate_step = 16'(params[5]);
    search_request = 1'b1;
    searching = 1'b1;
    @(posedge clk);
    #1;
    search_request = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    ring_write_addr = 11'(params[6]);
    ring_frozen = 1'b1;
    frozen_cycle = cycle;
    while (done_cycle < 0 && cycle - frozen_cycle < 1100 * passes + 3000) begin
      @(posedge clk);
      #1;
    end
    if (done_cycle < 0 || sums_seen != 256 * passes || detections_seen != params[7]) begin
      $display("%s: done %0d, %0d sums, %0d of %0d detections", name, done_cycle, sums_seen, detections_seen,
               params[7]);
      errors++;
    end
    $display("search_model_tb: %s: P %0d, %0d sums, %0d detections, %0d cycles from the freeze to search_done, %0d errors",
             name, passes, sums_seen, detections_seen, done_cycle - frozen_cycle, errors);
    repeat (4) @(posedge clk);
    #1;
    ring_frozen = 1'b0;
    searching = 1'b0;
    repeat (3) @(posedge clk);
    #1;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    searching = 1'b0;
    rst_n = 1'b0;
    search_request = 1'b0;
    ring_frozen = 1'b0;
    ring_write_addr = '0;
    foreach (ring[a]) begin
      ring[a] = {$urandom, $urandom};
    end
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    run_case("last_pass");
    run_case("two_bursts");
    run_case("noise");
    $display("search_model_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("search_model_tb: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule

// Search units of the top

module acq_search (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         search_request,
  input  logic         search_stop,
  input  logic         report_has_free,
  input  logic [11:0]  cfg_passes,
  input  logic [20:0]  cfg_threshold,
  input  logic [14:0]  cfg_pilot_seed,
  input  logic [14:0]  cfg_id_seed,
  input  logic [15:0]  cfg_rate_base,
  input  logic [15:0]  cfg_rate_step,
  output logic         search_waiting,
  output logic [10:0]  words_needed,
  input  logic         ring_frozen,
  input  logic [10:0]  ring_write_addr,
  output logic         ring_read_enable,
  output logic [10:0]  ring_read_addr,
  input  logic [63:0]  ring_read_data,
  output logic [31:0]  ss_data,
  output logic [8:0]   ss_addr,
  output logic         ss_valid,
  output logic         pass_start,
  output logic         pass_first,
  output logic         pass_last,
  output logic [15:0]  part_rate_base,
  output logic [15:0]  part_rate_step,
  input  logic [127:0] cand_data,
  input  logic [3:0]   cand_valid,
  output logic         detection_valid,
  output logic [159:0] detection_words,
  output logic         search_done,
  output logic         search_stopped
);

  logic        search_start;
  logic        passes_start;
  logic        running;
  logic [11:0] passes;
  logic [20:0] threshold;
  logic [14:0] pilot_seed;
  logic [14:0] id_seed;
  logic [10:0] window_start;

  logic        despread_request;
  logic [10:0] despread_addr;
  logic        despread_grant;
  logic        word_capture;
  logic        entry_clk;
  logic [63:0] ring_word;
  logic        filter_word_valid;
  logic        filter_word_first;
  logic        despread_word_valid;
  logic        code_load;
  logic        code_odd;
  logic        pass_parity;
  logic        stop_pending;
  logic        pass_cut;
  logic        sequencer_running;
  logic [10:0] pass_index;

  logic        take;
  logic        merge_pending;
  logic        merge_holding;
  logic [11:0] records;
  logic [13:0] delay;
  logic [3:0]  rate_index;
  logic [3:0]  bin;
  logic        lower_missing;
  logic        upper_missing;
  logic [31:0] peak;
  logic [31:0] delay_lower;
  logic [31:0] delay_upper;
  logic [31:0] doppler_lower;
  logic [31:0] doppler_upper;

  logic        interpolator_busy;
  logic [8:0]  delay_offset;
  logic [8:0]  doppler_offset;
  logic        despread_busy;
  logic        despread_done;
  logic [47:0] id_word;

  // Accept requests, copy the settings and close the search
  search_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .search_request    (search_request),
    .search_stop       (search_stop),
    .report_has_free   (report_has_free),
    .cfg_passes        (cfg_passes),
    .cfg_threshold     (cfg_threshold),
    .cfg_pilot_seed    (cfg_pilot_seed),
    .cfg_id_seed       (cfg_id_seed),
    .cfg_rate_base     (cfg_rate_base),
    .cfg_rate_step     (cfg_rate_step),
    .ring_frozen       (ring_frozen),
    .ring_write_addr   (ring_write_addr),
    .records           (records),
    .merge_holding     (merge_holding),
    .despread_busy     (despread_busy),
    .despread_done     (despread_done),
    .interpolator_busy (interpolator_busy),
    .detection_valid   (detection_valid),
    .pass_cut          (pass_cut),
    .sequencer_running (sequencer_running),
    .pass_index        (pass_index),
    .search_waiting    (search_waiting),
    .words_needed      (words_needed),
    .search_start      (search_start),
    .passes_start      (passes_start),
    .running           (running),
    .passes            (passes),
    .threshold         (threshold),
    .pilot_seed        (pilot_seed),
    .id_seed           (id_seed),
    .rate_base         (part_rate_base),
    .rate_step         (part_rate_step),
    .window_start      (window_start),
    .search_done       (search_done),
    .stop_pending      (stop_pending),
    .search_stopped    (search_stopped)
  );

  // Run the passes and share the ring read port
  search_pass_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (passes_start),
    .passes              (passes),
    .stop_pending        (stop_pending),
    .window_start        (window_start),
    .despread_request    (despread_request),
    .despread_addr       (despread_addr),
    .despread_grant      (despread_grant),
    .ring_read_enable    (ring_read_enable),
    .ring_read_addr      (ring_read_addr),
    .word_capture        (word_capture),
    .filter_word_valid   (filter_word_valid),
    .filter_word_first   (filter_word_first),
    .despread_word_valid (despread_word_valid),
    .code_load           (code_load),
    .code_odd            (code_odd),
    .pass_parity         (pass_parity),
    .pass_start          (pass_start),
    .pass_first          (pass_first),
    .pass_last           (pass_last),
    .pass_cut            (pass_cut),
    .running             (sequencer_running),
    .pass_index          (pass_index)
  );

  // Register each ring word on entry
  acq_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (word_capture),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    ring_word <= ring_read_data;
  end

  // Form the segment sums and send them to the partitions
  search_matched_filter u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .code_load   (code_load),
    .code_odd    (code_odd),
    .pilot_seed  (pilot_seed),
    .pass_parity (pass_parity),
    .word_valid  (filter_word_valid),
    .word_first  (filter_word_first),
    .word        (ring_word),
    .sum_valid   (ss_valid),
    .sum_addr    (ss_addr),
    .sum_data    (ss_data)
  );

  // Keep the strongest record of each pass
  search_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .search_start  (search_start),
    .running       (running),
    .threshold     (threshold),
    .cand_data     (cand_data),
    .cand_valid    (cand_valid),
    .take          (take),
    .powers_free   (!interpolator_busy),
    .pending       (merge_pending),
    .holding       (merge_holding),
    .records       (records),
    .delay         (delay),
    .rate_index    (rate_index),
    .bin           (bin),
    .lower_missing (lower_missing),
    .upper_missing (upper_missing),
    .peak          (peak),
    .delay_lower   (delay_lower),
    .delay_upper   (delay_upper),
    .doppler_lower (doppler_lower),
    .doppler_upper (doppler_upper)
  );

  // Hand a detection over once the previous one is published
  assign take = merge_pending & !despread_busy & !interpolator_busy;

  search_interpolator u_interpolator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (take),
    .peak           (peak),
    .delay_lower    (delay_lower),
    .delay_upper    (delay_upper),
    .doppler_lower  (doppler_lower),
    .doppler_upper  (doppler_upper),
    .busy           (interpolator_busy),
    .delay_offset   (delay_offset),
    .doppler_offset (doppler_offset)
  );

  search_despreader u_despreader (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (take),
    .delay        (delay),
    .rate_index   (rate_index),
    .bin          (bin),
    .rate_base    (part_rate_base),
    .rate_step    (part_rate_step),
    .pilot_seed   (pilot_seed),
    .id_seed      (id_seed),
    .window_start (window_start),
    .read_request (despread_request),
    .read_addr    (despread_addr),
    .read_grant   (despread_grant),
    .word_valid   (despread_word_valid),
    .word         (ring_word),
    .busy         (despread_busy),
    .done         (despread_done),
    .id_word      (id_word)
  );

  search_detection_format u_format (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .capture         (take),
    .delay           (delay),
    .rate_index      (rate_index),
    .bin             (bin),
    .lower_missing   (lower_missing),
    .upper_missing   (upper_missing),
    .peak_high       (peak[31:4]),
    .publish         (despread_done),
    .delay_offset    (delay_offset),
    .doppler_offset  (doppler_offset),
    .id_word         (id_word),
    .detection_valid (detection_valid),
    .detection_words (detection_words)
  );

endmodule

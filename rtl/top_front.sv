// Stream, capture, configuration and reports

module top_front (
  input  logic         clk_core,
  input  logic         clk_fe,
  input  logic         core_rst_n,
  input  logic         stream_fe_rst_n,
  input  logic         stream_live,
  input  logic         core_live_fe,
  input  logic         scan_en,
  input  logic [15:0]  fe_data,
  input  logic         fe_valid,
  output logic         fe_ready,
  output logic [31:0]  rpt_data,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic         search_request,
  output logic         search_stop,
  output logic [11:0]  cfg_passes,
  output logic [20:0]  cfg_threshold,
  output logic [14:0]  cfg_pilot_seed,
  output logic [14:0]  cfg_id_seed,
  output logic [15:0]  cfg_rate_base,
  output logic [15:0]  cfg_rate_step,
  input  logic         search_waiting,
  input  logic [10:0]  words_needed,
  output logic         ring_frozen,
  output logic [10:0]  ring_write_addr,
  input  logic         ring_read_enable,
  input  logic [10:0]  ring_read_addr,
  output logic [63:0]  ring_read_data,
  input  logic         detection_valid,
  input  logic [159:0] detection_words,
  input  logic         search_done,
  input  logic         search_stopped,
  output logic         report_has_free,
  output logic [2:0]   snap_enable,
  output logic         snap_write,
  output logic [8:0]   snap_row,
  output logic [63:0]  snap_write_data,
  input  logic [63:0]  snap0_read_data,
  input  logic [63:0]  snap1_read_data,
  input  logic [63:0]  snap2_read_data
);

  logic        received_valid;
  logic [15:0] received_data;
  logic [3:0]  fifo_fill;
  logic        word_valid;
  logic [15:0] word_data;
  logic        word_ready;
  logic        sample_valid;
  logic        sample_ready;
  logic        write_valid;
  logic [6:0]  write_addr;
  logic [20:0] write_value;
  logic [7:0]  cut_count;
  logic [15:0] requant_level;
  logic        entry_valid;
  logic        restart;
  logic [11:0] samples_dropped;
  logic        decimated_valid;
  logic [15:0] decimated_i;
  logic [15:0] decimated_q;
  logic        decimator_busy;
  logic        ring_write_valid;

  // Stream receiver
  fe_receiver u_receiver (
    .clk        (clk_fe),
    .rst_n      (stream_fe_rst_n),
    .core_live  (core_live_fe),
    .fe_data    (fe_data),
    .fe_valid   (fe_valid),
    .fe_ready   (fe_ready),
    .fifo_fill  (fifo_fill),
    .word_valid (received_valid),
    .word_data  (received_data)
  );

  // Stream FIFO
  fe_fifo u_fifo (
    .clk_fe      (clk_fe),
    .fe_rst_n    (stream_fe_rst_n),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .flush       (~stream_live),
    .scan_en     (scan_en),
    .write_valid (received_valid),
    .write_data  (received_data),
    .write_fill  (fifo_fill),
    .read_valid  (word_valid),
    .read_data   (word_data),
    .read_ready  (word_ready)
  );

  // Packet parser
  fe_parser u_parser (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .stream_live  (stream_live),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_ready   (word_ready),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .search_done  (search_done),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_value  (write_value),
    .cut_count    (cut_count)
  );

  // Configuration registers
  top_config u_config (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_value    (write_value),
    .search_request (search_request),
    .search_stop    (search_stop),
    .search_passes  (cfg_passes),
    .threshold      (cfg_threshold),
    .pilot_seed     (cfg_pilot_seed),
    .id_seed        (cfg_id_seed),
    .rate_base      (cfg_rate_base),
    .rate_step      (cfg_rate_step),
    .requant_level  (requant_level)
  );

  // Capture control
  fe_capture u_capture (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .stream_live     (stream_live),
    .sample_valid    (sample_valid),
    .sample_ready    (sample_ready),
    .search_request  (search_request),
    .search_waiting  (search_waiting),
    .words_needed    (words_needed),
    .report_has_free (report_has_free),
    .search_finished (search_done),
    .pipeline_busy   (decimator_busy | ring_write_valid),
    .entry_valid     (entry_valid),
    .restart         (restart),
    .ring_frozen     (ring_frozen),
    .samples_dropped (samples_dropped)
  );

  // Halfband decimator
  fe_halfband u_halfband (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .restart     (restart),
    .entry_valid (entry_valid),
    .entry_data  (word_data),
    .out_valid   (decimated_valid),
    .out_i       (decimated_i),
    .out_q       (decimated_q),
    .busy        (decimator_busy)
  );

  // Requantizer and ring writer
  fe_ring_writer u_ring_writer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .restart       (restart),
    .requant_level (requant_level),
    .sample_valid  (decimated_valid),
    .sample_i      (decimated_i),
    .sample_q      (decimated_q),
    .write_valid   (ring_write_valid),
    .write_addr    (ring_write_addr),
    .write_word    (snap_write_data)
  );

  // Snapshot memory access
  top_snapshot u_snapshot (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .ring_frozen     (ring_frozen),
    .write_valid     (ring_write_valid),
    .write_addr      (ring_write_addr),
    .read_enable     (ring_read_enable),
    .read_addr       (ring_read_addr),
    .bank_enable     (snap_enable),
    .bank_write      (snap_write),
    .bank_row        (snap_row),
    .bank0_read_data (snap0_read_data),
    .bank1_read_data (snap1_read_data),
    .bank2_read_data (snap2_read_data),
    .read_data       (ring_read_data)
  );

  // Report sender
  // The done word is written in the cycle of search_done, which ends the search: the ring opens and capture restarts.
  top_report u_report (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .detection_valid (detection_valid),
    .detection_words (detection_words),
    .search_done     (search_done),
    .search_stopped  (search_stopped),
    .samples_dropped (samples_dropped),
    .cut_count       (cut_count),
    .rpt_data        (rpt_data),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (rpt_ready),
    .has_free        (report_has_free)
  );

endmodule

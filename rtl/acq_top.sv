// Burst acquisition engine, top level

module acq_top (
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,
  input  logic [15:0] fe_data,
  input  logic        fe_valid,
  output logic        fe_ready,
  output logic [31:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  input  logic [95:0] pt_in_data,
  input  logic        pt_in_valid,
  output logic [95:0] pt_out_data,
  output logic        pt_out_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic         core_rst_n;
  logic         stream_fe_rst_n;
  logic         stream_live;
  logic         core_live_fe;
  logic         search_request;
  logic         search_stop;
  logic         search_stopped;
  logic         report_has_free;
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
  logic         detection_valid;
  logic [159:0] detection_words;
  logic         search_done;
  logic [2:0]   snap_enable;
  logic         snap_write;
  logic [8:0]   snap_row;
  logic [63:0]  snap_write_data;
  logic [63:0]  snap0_read_data;
  logic [63:0]  snap1_read_data;
  logic [63:0]  snap2_read_data;
  logic [31:0]  ss_data;
  logic [8:0]   ss_addr;
  logic         ss_valid;
  logic         pass_start;
  logic         pass_first;
  logic         pass_last;
  logic [15:0]  part_rate_base;
  logic [15:0]  part_rate_step;
  logic [31:0]  west_ss_data;
  logic [8:0]   west_ss_addr;
  logic         west_ss_valid;
  logic         west_pass_start;
  logic         west_pass_first;
  logic         west_pass_last;
  logic [15:0]  west_rate_base;
  logic [15:0]  west_rate_step;
  logic [31:0]  east_ss_data;
  logic [8:0]   east_ss_addr;
  logic         east_ss_valid;
  logic         east_pass_start;
  logic         east_pass_first;
  logic         east_pass_last;
  logic [15:0]  east_rate_base;
  logic [15:0]  east_rate_step;
  logic [127:0] cand_data;
  logic [3:0]   cand_valid;

  // Resets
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

  // Stream, capture, configuration and reports
  top_front u_front (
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

  // Snapshot ring, ring addresses 0 to 511 in u_snap0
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

  // Matched filter, pass sequencer, merge, interpolator and despreader
  acq_search u_search (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .search_request   (search_request),
    .search_stop      (search_stop),
    .report_has_free  (report_has_free),
    .cfg_passes       (cfg_passes),
    .cfg_threshold    (cfg_threshold),
    .cfg_pilot_seed   (cfg_pilot_seed),
    .cfg_id_seed      (cfg_id_seed),
    .cfg_rate_base    (cfg_rate_base),
    .cfg_rate_step    (cfg_rate_step),
    .search_waiting   (search_waiting),
    .words_needed     (words_needed),
    .ring_frozen      (ring_frozen),
    .ring_write_addr  (ring_write_addr),
    .ring_read_enable (ring_read_enable),
    .ring_read_addr   (ring_read_addr),
    .ring_read_data   (ring_read_data),
    .ss_data          (ss_data),
    .ss_addr          (ss_addr),
    .ss_valid         (ss_valid),
    .pass_start       (pass_start),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .part_rate_base   (part_rate_base),
    .part_rate_step   (part_rate_step),
    .cand_data        (cand_data),
    .cand_valid       (cand_valid),
    .detection_valid  (detection_valid),
    .detection_words  (detection_words),
    .search_done      (search_done),
    .search_stopped   (search_stopped)
  );

  // Broadcast repeaters, one for each partition column
  acq_broadcast u_broadcast_west (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .ss_data_in      (ss_data),
    .ss_addr_in      (ss_addr),
    .ss_valid_in     (ss_valid),
    .pass_start_in   (pass_start),
    .pass_first_in   (pass_first),
    .pass_last_in    (pass_last),
    .rate_base_in    (part_rate_base),
    .rate_step_in    (part_rate_step),
    .ss_data_out     (west_ss_data),
    .ss_addr_out     (west_ss_addr),
    .ss_valid_out    (west_ss_valid),
    .pass_start_out  (west_pass_start),
    .pass_first_out  (west_pass_first),
    .pass_last_out   (west_pass_last),
    .rate_base_out   (west_rate_base),
    .rate_step_out   (west_rate_step)
  );

  acq_broadcast u_broadcast_east (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .ss_data_in      (ss_data),
    .ss_addr_in      (ss_addr),
    .ss_valid_in     (ss_valid),
    .pass_start_in   (pass_start),
    .pass_first_in   (pass_first),
    .pass_last_in    (pass_last),
    .rate_base_in    (part_rate_base),
    .rate_step_in    (part_rate_step),
    .ss_data_out     (east_ss_data),
    .ss_addr_out     (east_ss_addr),
    .ss_valid_out    (east_ss_valid),
    .pass_start_out  (east_pass_start),
    .pass_first_out  (east_pass_first),
    .pass_last_out   (east_pass_last),
    .rate_base_out   (east_rate_base),
    .rate_step_out   (east_rate_step)
  );

  // Partitions, four rate hypotheses each
  // Each synchronizes rst_core_n itself. Chains 4 to 19 belong to the partitions, four each.
  acq_part u_part_nw (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .ss_data       (west_ss_data),
    .ss_addr       (west_ss_addr),
    .ss_valid      (west_ss_valid),
    .pass_start    (west_pass_start),
    .pass_first    (west_pass_first),
    .pass_last     (west_pass_last),
    .cfg_rate_base (west_rate_base),
    .cfg_rate_step (west_rate_step),
    .cfg_part_id   (2'd0),
    .cand_data     (cand_data[31:0]),
    .cand_valid    (cand_valid[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  acq_part u_part_ne (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .ss_data       (east_ss_data),
    .ss_addr       (east_ss_addr),
    .ss_valid      (east_ss_valid),
    .pass_start    (east_pass_start),
    .pass_first    (east_pass_first),
    .pass_last     (east_pass_last),
    .cfg_rate_base (east_rate_base),
    .cfg_rate_step (east_rate_step),
    .cfg_part_id   (2'd1),
    .cand_data     (cand_data[63:32]),
    .cand_valid    (cand_valid[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  acq_part u_part_sw (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .ss_data       (west_ss_data),
    .ss_addr       (west_ss_addr),
    .ss_valid      (west_ss_valid),
    .pass_start    (west_pass_start),
    .pass_first    (west_pass_first),
    .pass_last     (west_pass_last),
    .cfg_rate_base (west_rate_base),
    .cfg_rate_step (west_rate_step),
    .cfg_part_id   (2'd2),
    .cand_data     (cand_data[95:64]),
    .cand_valid    (cand_valid[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  acq_part u_part_se (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .ss_data       (east_ss_data),
    .ss_addr       (east_ss_addr),
    .ss_valid      (east_ss_valid),
    .pass_start    (east_pass_start),
    .pass_first    (east_pass_first),
    .pass_last     (east_pass_last),
    .cfg_rate_base (east_rate_base),
    .cfg_rate_step (east_rate_step),
    .cfg_part_id   (2'd3),
    .cand_data     (cand_data[127:96]),
    .cand_valid    (cand_valid[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // Top chains, connected when they are stitched
  assign scan_out[3:0] = 4'd0;

  // Pass-through
  top_passthrough u_passthrough (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_data   (pt_in_data),
    .in_valid  (pt_in_valid),
    .out_data  (pt_out_data),
    .out_valid (pt_out_valid)
  );

endmodule

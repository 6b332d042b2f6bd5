// Acquisition partition

module acq_part (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [31:0] ss_data,
  input  logic [8:0]  ss_addr,
  input  logic        ss_valid,
  input  logic        pass_start,
  input  logic        pass_first,
  input  logic        pass_last,
  input  logic [15:0] cfg_rate_base,
  input  logic [15:0] cfg_rate_step,
  input  logic [1:0]  cfg_part_id,
  output logic [31:0] cand_data,
  output logic        cand_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic             rst_n;
  logic             sum_valid;
  logic [8:0]       sum_addr;
  logic [21:0]      sum_data;
  logic             start;
  logic             first;
  logic             last;
  logic             config_clk;
  logic [15:0]      rate_base;
  logic [15:0]      rate_step;
  logic [1:0]       part_id;
  logic             busy;
  logic             block;
  logic             group_start;
  logic [15:0]      rate;
  logic             sum_read_enable;
  logic [8:0]       sum_read_addr;
  logic [31:0]      sum_read_data;
  logic [3:0]       fft_next_position;
  logic             label_valid;
  logic             label_half;
  logic [9:0]       label_index;
  logic             current_first;
  logic             current_last;
  logic             rotator_clk;
  logic             fft_clk;
  logic             power_clk;
  logic signed [11:0] dechirped_i;
  logic signed [11:0] dechirped_q;
  logic signed [15:0] bin_i;
  logic signed [15:0] bin_q;
  logic [30:0]      power;
  logic             neighbour_read;
  logic             neighbour_grid;
  logic [8:0]       neighbour_addr;
  logic [1:0][31:0] grid_data;
  logic             write_valid;
  logic             write_half;
  logic [9:0]       write_index;
  logic [31:0]      write_data;
  logic             record_valid;
  logic [31:0]      record_word;

  // Synchronize the reset
  acq_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_n)
  );

  // Register the segment sums and the pass pulse at the boundary
  // Each sum component lies within -768 to 768, so only its low 11 bits are kept.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      start <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
    end else begin
      sum_valid <= ss_valid;
      start <= pass_start;
      first <= pass_first;
      last <= pass_last;
    end
  end

  always_ff @(posedge clk_core) begin
    sum_addr <= ss_addr;
    sum_data <= {ss_data[26:16], ss_data[10:0]};
  end

  // Register the configuration while no pass runs
  acq_clock_gate u_config_gate (
    .clk       (clk_core),
    .enable    (!busy),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    rate_base <= cfg_rate_base;
    rate_step <= cfg_rate_step;
    part_id <= cfg_part_id;
  end

  // Segment buffer
  acq_tp_mem u_segment_buffer (
    .clk          (clk_core),
    .write_enable (sum_valid),
    .write_addr   (sum_addr),
    .write_data   ({10'd0, sum_data}),
    .read_enable  (sum_read_enable),
    .read_addr    (sum_read_addr),
    .read_data    (sum_read_data)
  );

  // Pass control
  part_pass_control u_pass_control (
    .clk             (clk_core),
    .config_clk      (config_clk),
    .rst_n           (rst_n),
    .pass_start      (start),
    .pass_first      (first),
    .pass_last       (last),
    .rate_base       (rate_base),
    .rate_step       (rate_step),
    .part_id         (part_id),
    .busy            (busy),
    .block           (block),
    .group_start     (group_start),
    .rate            (rate),
    .sum_read_enable (sum_read_enable),
    .sum_read_addr   (sum_read_addr),
    .fft_next_position (fft_next_position),
    .label_valid     (label_valid),
    .label_half      (label_half),
    .label_index     (label_index),
    .current_first   (current_first),
    .current_last    (current_last)
  );

  // Gate the datapath between passes
  acq_clock_gate u_rotator_gate (
    .clk       (clk_core),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (rotator_clk)
  );

  acq_clock_gate u_fft_gate (
    .clk       (clk_core),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (fft_clk)
  );

  acq_clock_gate u_power_gate (
    .clk       (clk_core),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (power_clk)
  );

  // Dechirp
  part_rotator u_rotator (
    .clk         (rotator_clk),
    .block       (block),
    .group_start (group_start),
    .rate        (rate),
    .sum_i       (sum_read_data[21:11]),
    .sum_q       (sum_read_data[10:0]),
    .dechirped_i (dechirped_i),
    .dechirped_q (dechirped_q)
  );

  // Doppler bins
  part_fft u_fft (
    .clk      (fft_clk),
    .next_position (fft_next_position),
    .in_i     (dechirped_i),
    .in_q     (dechirped_q),
    .bin_i    (bin_i),
    .bin_q    (bin_q)
  );

  // Power
  part_power u_power (
    .clk   (power_clk),
    .bin_i (bin_i),
    .bin_q (bin_q),
    .power (power)
  );

  // Grid
  part_accumulator u_accumulator (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .label_valid    (label_valid),
    .label_half     (label_half),
    .label_index    (label_index),
    .power          (power),
    .neighbour_read (neighbour_read),
    .neighbour_grid (neighbour_grid),
    .neighbour_addr (neighbour_addr),
    .grid_data      (grid_data),
    .write_valid    (write_valid),
    .write_half     (write_half),
    .write_index    (write_index),
    .write_data     (write_data)
  );

  // Screen
  part_screen u_screen (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pass_first     (current_first),
    .pass_last      (current_last),
    .write_valid    (write_valid),
    .write_half     (write_half),
    .write_index    (write_index),
    .write_data     (write_data),
    .grid_data      (grid_data),
    .neighbour_read (neighbour_read),
    .neighbour_grid (neighbour_grid),
    .neighbour_addr (neighbour_addr),
    .record_valid   (record_valid),
    .record_word    (record_word)
  );

  // Register the records at the boundary
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_data <= 32'd0;
    end else begin
      cand_valid <= record_valid;
      cand_data <= record_valid ? record_word : 32'd0;
    end
  end

  // Scan chains are stitched in the layout
  assign scan_out = 4'd0;

endmodule

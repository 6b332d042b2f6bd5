// Matched filter, eight lanes

module search_matched_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        code_load,
  input  logic        code_odd,
  input  logic [14:0] pilot_seed,
  input  logic        pass_parity,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic [63:0] word,
  output logic        sum_valid,
  output logic [8:0]  sum_addr,
  output logic [31:0] sum_data
);

  localparam int LANES = 8;

  logic        lane_clk;
  logic        load_clk;
  logic        shift_clk;
  logic        run_clk;
  logic        emit_clk;
  logic        boundary_load;

  logic [15:0] chips;
  logic [15:9] previous_chips;
  logic [22:0] window;
  logic        odd;
  logic [9:0]  next_index;
  logic [9:0]  word_index;
  logic        boundary;

  logic [15:0] sign_i;
  logic [15:0] magnitude_i;
  logic [15:0] sign_q;
  logic [15:0] magnitude_q;

  logic [5:0]  word_half_i [LANES];
  logic [5:0]  word_half_q [LANES];
  logic [9:0]  accumulator_i [LANES];
  logic [9:0]  accumulator_q [LANES];

  logic [9:0]  queue_i [LANES];
  logic [9:0]  queue_q [LANES];
  logic [6:0]  previous_part_i [LANES];
  logic [6:0]  previous_part_q [LANES];
  logic [14:0] held_sign_i;
  logic [14:0] held_magnitude_i;
  logic [14:0] held_sign_q;
  logic [14:0] held_magnitude_q;
  logic [22:0] held_chips;
  logic        active;
  logic        emit;
  logic [2:0]  step;
  logic        summing;
  logic [2:0]  sum_step;
  logic [4:0]  segment;
  logic [3:0]  split;
  logic [15:0] before_split;
  logic [6:0]  part_i;
  logic [6:0]  part_q;
  logic [6:0]  held_part_i;
  logic [6:0]  held_part_q;
  logic [10:0] segment_sum_i;
  logic [10:0] segment_sum_q;

  // Gate each bank by the cycles in which it changes
  assign boundary_load = word_valid & boundary;

  acq_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (word_valid | code_load),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  acq_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (boundary_load),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  acq_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (boundary_load | active),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  acq_clock_gate u_run_gate (
    .clk       (clk),
    .enable    (summing),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  acq_clock_gate u_emit_gate (
    .clk       (clk),
    .enable    (summing & emit),
    .scan_en   (scan_en),
    .gated_clk (emit_clk)
  );

  // Generate pilot chips 16j - o to 16j - o + 15 for word j
  search_code_generator u_pilot (
    .clk        (lane_clk),
    .load       (code_load),
    .seed       (pilot_seed),
    .back_eight (code_odd),
    .chips      (chips)
  );

  // Keep the last 7 chips of the previous block, which the later lanes reach back to
  always_ff @(posedge lane_clk) begin
    if (code_load) begin
      previous_chips <= '0;
      odd <= code_odd;
    end else begin
      previous_chips <= chips[15:9];
      next_index <= word_index + 10'd1;
    end
  end

  assign window = {chips, previous_chips};
  assign word_index = word_first ? 10'd0 : next_index;
  assign boundary = (word_index[3:0] == 4'd0);

  // Split the word into sign and magnitude bits
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      sign_i[i] = word[4 * i + 3];
      magnitude_i[i] = word[4 * i + 2];
      sign_q[i] = word[4 * i + 1];
      magnitude_q[i] = word[4 * i];
    end
  end

  // Correlate the whole word in every lane, in halves
  // Lane l pairs sample i with chip 16j - o - l + i, which is window bit 7 + i - l.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    search_word_sum u_sum_i (
      .sign      (sign_i),
      .magnitude (magnitude_i),
      .chips     (window[22 - lane -: 16]),
      .half_sum  (word_half_i[lane])
    );

    search_word_sum u_sum_q (
      .sign      (sign_q),
      .magnitude (magnitude_q),
      .chips     (window[22 - lane -: 16]),
      .half_sum  (word_half_q[lane])
    );

    // Restart at every sixteenth word
    always_ff @(posedge lane_clk) begin
      if (word_valid) begin
        if (boundary) begin
          accumulator_i[lane] <= {{4{word_half_i[lane][5]}}, word_half_i[lane]};
          accumulator_q[lane] <= {{4{word_half_q[lane][5]}}, word_half_q[lane]};
        end else begin
          accumulator_i[lane] <= accumulator_i[lane] + {{4{word_half_i[lane][5]}}, word_half_i[lane]};
          accumulator_q[lane] <= accumulator_q[lane] + {{4{word_half_q[lane][5]}}, word_half_q[lane]};
        end
      end
    end
  end

  // Track the boundary runs, each lane summed a cycle after its part
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summing <= 1'b0;
      sum_step <= '0;
    end else begin
      summing <= active;
      sum_step <= step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      emit <= 1'b0;
      step <= '0;
      segment <= '0;
    end else if (boundary_load) begin
      active <= 1'b1;
      emit <= (word_index != 10'd0);
      step <= '0;
      segment <= word_index[8:4] - 5'd1;
    end else if (active) begin
      active <= (step != 3'd7);
      step <= step + 3'd1;
    end
  end

  // Hold the sixteen-word sums and the boundary word
  always_ff @(posedge load_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      queue_i[lane] <= accumulator_i[lane];
      queue_q[lane] <= accumulator_q[lane];
    end
    held_sign_i <= sign_i[14:0];
    held_magnitude_i <= magnitude_i[14:0];
    held_sign_q <= sign_q[14:0];
    held_magnitude_q <= magnitude_q[14:0];
  end

  // Shift the chips one lane a cycle and hold each lane's part
  always_ff @(posedge shift_clk) begin
    if (boundary_load) begin
      held_chips <= window;
    end else begin
      held_chips <= {held_chips[21:0], 1'b0};
      held_part_i <= part_i;
      held_part_q <= part_q;
    end
  end

  // Take one lane a cycle: the samples before the split close the previous segment
  // The sixteen-word sum counts those samples in the next segment, so the previous
  // run's part is taken off and this run's part added.
  assign split = {odd, step};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      before_split[i] = (i < split);
    end
  end

  search_chip_sum u_part_i (
    .sign           ({1'b0, held_sign_i}),
    .magnitude      ({1'b0, held_magnitude_i}),
    .chips          (held_chips[22:7]),
    .selected       (before_split),
    .selected_count ({1'b0, split}),
    .sum            (part_i)
  );

  search_chip_sum u_part_q (
    .sign           ({1'b0, held_sign_q}),
    .magnitude      ({1'b0, held_magnitude_q}),
    .chips          (held_chips[22:7]),
    .selected       (before_split),
    .selected_count ({1'b0, split}),
    .sum            (part_q)
  );

  assign segment_sum_i = {queue_i[sum_step], 1'b0} - {{4{previous_part_i[0][6]}}, previous_part_i[0]}
                       + {{4{held_part_i[6]}}, held_part_i};
  assign segment_sum_q = {queue_q[sum_step], 1'b0} - {{4{previous_part_q[0][6]}}, previous_part_q[0]}
                       + {{4{held_part_q[6]}}, held_part_q};

  // Rotate this run's parts in for the next run
  always_ff @(posedge run_clk) begin
    for (int lane = 0; lane < LANES - 1; lane++) begin
      previous_part_i[lane] <= previous_part_i[lane + 1];
      previous_part_q[lane] <= previous_part_q[lane + 1];
    end
    previous_part_i[LANES - 1] <= held_part_i;
    previous_part_q[LANES - 1] <= held_part_q;
  end

  // Register the outgoing sum
  always_ff @(posedge emit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_addr <= '0;
      sum_data <= '0;
    end else begin
      sum_addr <= {pass_parity, segment, sum_step};
      sum_data <= {{5{segment_sum_i[10]}}, segment_sum_i, {5{segment_sum_q[10]}}, segment_sum_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= summing & emit;
    end
  end

endmodule

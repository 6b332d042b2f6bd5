// ID despreader

module search_despreader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [13:0] delay,
  input  logic [3:0]  rate_index,
  input  logic [3:0]  bin,
  input  logic [15:0] rate_base,
  input  logic [15:0] rate_step,
  input  logic [14:0] pilot_seed,
  input  logic [14:0] id_seed,
  input  logic [10:0] window_start,
  output logic        read_request,
  output logic [10:0] read_addr,
  input  logic        read_grant,
  input  logic        word_valid,
  input  logic [63:0] word,
  output logic        busy,
  output logic        done,
  output logic [47:0] id_word
);

  localparam logic [8:0] WORDS = 9'd385;

  logic        start_clk;
  logic        address_clk;
  logic        word_clk;
  logic        phase_clk;
  logic        group_clk;
  logic        rotate_clk;
  logic        sum_clk;
  logic        bit_clk;

  logic [3:0]  offset;
  logic [3:0]  doppler;
  logic [15:0] rate;
  logic [11:0] first_addr;
  logic [8:0]  reads_left;
  logic [1:0]  setup;
  logic        have_tail;
  logic        group_ready;

  logic [25:0] chirp_phase;
  logic [22:0] chirp_step;
  logic [8:0]  doppler_phase;
  logic [7:0]  phase_index;
  logic [7:0]  table_phase;

  logic [63:0] held_word;
  logic [63:0] group_word;
  logic [15:0] sign_i;
  logic [15:0] magnitude_i;
  logic [15:0] sign_q;
  logic [15:0] magnitude_q;
  logic [15:0] pilot_chips;
  logic [15:0] id_chips;
  logic [5:0]  pilot_half_i;
  logic [5:0]  pilot_half_q;
  logic [5:0]  id_half_i;
  logic [5:0]  id_half_q;

  logic        group_valid;
  logic [5:0]  group_pilot_i;
  logic [5:0]  group_pilot_q;
  logic [5:0]  group_id_i;
  logic [5:0]  group_id_q;
  logic [9:0]  table_cosine;
  logic [9:0]  table_sine;
  logic [9:0]  cosine;
  logic [9:0]  sine;

  logic        rotated_valid;
  logic [15:0] rotated_pilot_i;
  logic [15:0] rotated_pilot_q;
  logic [15:0] rotated_id_i;
  logic [15:0] rotated_id_q;

  logic [2:0]  group_in_bit;
  logic [18:0] pilot_sum_i;
  logic [18:0] pilot_sum_q;
  logic [18:0] id_sum_i;
  logic [18:0] id_sum_q;
  logic [18:0] pilot_total_i;
  logic [18:0] pilot_total_q;
  logic [18:0] id_total_i;
  logic [18:0] id_total_q;
  logic        bit_load;
  logic        bit_valid;
  logic        bit_value;
  logic [5:0]  bits_done;

  // Run from the start until the 48th bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= bit_valid & (bits_done == 6'd47);
      if (start) begin
        busy <= 1'b1;
      end else if (bit_valid && bits_done == 6'd47) begin
        busy <= 1'b0;
      end
    end
  end

  // Take the detection's parameters
  acq_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    offset <= delay[3:0];
    doppler <= bin;
    rate <= rate_base + rate_step * 16'(rate_index);
  end

  // Read from window word D0 / 16, modulo the ring
  assign first_addr = {1'b0, window_start} + {2'b00, delay[13:4]};

  acq_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (start | read_grant),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (start) begin
      read_addr <= (first_addr >= 12'd1536) ? 11'(first_addr - 12'd1536) : first_addr[10:0];
    end else begin
      read_addr <= (read_addr == 11'd1535) ? 11'd0 : read_addr + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_left <= '0;
      setup <= '0;
      have_tail <= 1'b0;
      group_valid <= 1'b0;
      rotated_valid <= 1'b0;
    end else begin
      group_valid <= group_ready;
      rotated_valid <= group_valid;
      if (start) begin
        reads_left <= WORDS;
        setup <= 2'd2;
        have_tail <= 1'b0;
      end else begin
        if (read_grant) begin
          reads_left <= reads_left - 9'd1;
        end
        if (setup != 2'd0) begin
          setup <= setup - 2'd1;
        end
        if (word_valid) begin
          have_tail <= 1'b1;
        end
      end
    end
  end

  assign read_request = (reads_left != 9'd0) & !start;

  // Line each group up from the held word and the new one
  // Group g is samples offset to 15 of window word D0 / 16 + g and 0 to offset - 1 of the next.
  assign group_ready = word_valid & have_tail;

  acq_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    held_word <= word;
  end

  assign group_word = 64'({word, held_word} >> {offset, 2'b00});

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      sign_i[i] = group_word[4 * i + 3];
      magnitude_i[i] = group_word[4 * i + 2];
      sign_q[i] = group_word[4 * i + 1];
      magnitude_q[i] = group_word[4 * i];
    end
  end

  // Chips 16g to 16g + 15 of both codes for group g
  acq_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (start | group_ready),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  search_code_generator u_pilot (
    .clk        (group_clk),
    .load       (start),
    .seed       (pilot_seed),
    .back_eight (1'b0),
    .chips      (pilot_chips)
  );

  search_code_generator u_id (
    .clk        (group_clk),
    .load       (start),
    .seed       (id_seed),
    .back_eight (1'b0),
    .chips      (id_chips)
  );

  // Correlate the group with both codes
  search_word_sum u_pilot_i (
    .sign      (sign_i),
    .magnitude (magnitude_i),
    .chips     (pilot_chips),
    .half_sum  (pilot_half_i)
  );

  search_word_sum u_pilot_q (
    .sign      (sign_q),
    .magnitude (magnitude_q),
    .chips     (pilot_chips),
    .half_sum  (pilot_half_q)
  );

  search_word_sum u_id_i (
    .sign      (sign_i),
    .magnitude (magnitude_i),
    .chips     (id_chips),
    .half_sum  (id_half_i)
  );

  search_word_sum u_id_q (
    .sign      (sign_q),
    .magnitude (magnitude_q),
    .chips     (id_chips),
    .half_sum  (id_half_q)
  );

  // Step the phase at each group centre c = 16g + 8
  // The phase is built from sums alone. chirp_phase holds Rs c^2 mod 2^32 from bit 6 up, and it grows
  // by Rs (32c + 256), which chirp_step holds from bit 9 up as Rs (g + 1). doppler_phase holds
  // 16 F c + 128 from bit 7 up, since its lower bits are zero. The table index is bits 15:8 of the sum.
  assign phase_index = doppler_phase[8:1] + chirp_phase[25:18] + {7'd0, doppler_phase[0] & chirp_phase[17]};

  acq_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    ((setup != 2'd0) | group_ready),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (setup == 2'd2) begin
      chirp_phase <= {{10{rate[15]}}, rate};
      chirp_step <= {{7{rate[15]}}, rate};
      doppler_phase <= {{5{doppler[3]}}, doppler} + 9'd1;
    end else begin
      table_phase <= phase_index;
      chirp_phase <= chirp_phase + {chirp_step, 3'b000};
      chirp_step <= chirp_step + {{7{rate[15]}}, rate};
      doppler_phase <= doppler_phase + {{4{doppler[3]}}, doppler, 1'b0};
    end
  end

  search_phase_table u_table (
    .phase  (table_phase),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // Register the group with its phase
  always_ff @(posedge group_clk) begin
    group_pilot_i <= pilot_half_i;
    group_pilot_q <= pilot_half_q;
    group_id_i <= id_half_i;
    group_id_q <= id_half_q;
    cosine <= table_cosine;
    sine <= table_sine;
  end

  // Derotate both group sums, in halves
  acq_clock_gate u_rotate_gate (
    .clk       (clk),
    .enable    (group_valid),
    .scan_en   (scan_en),
    .gated_clk (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotated_pilot_i <= 16'($signed(group_pilot_i) * $signed(cosine) + $signed(group_pilot_q) * $signed(sine));
    rotated_pilot_q <= 16'($signed(group_pilot_q) * $signed(cosine) - $signed(group_pilot_i) * $signed(sine));
    rotated_id_i <= 16'($signed(group_id_i) * $signed(cosine) + $signed(group_id_q) * $signed(sine));
    rotated_id_q <= 16'($signed(group_id_q) * $signed(cosine) - $signed(group_id_i) * $signed(sine));
  end

  // Sum eight groups a bit
  // The halves scale Pl and Id alike, which leaves the sign of the decision unchanged.
  assign pilot_total_i = pilot_sum_i + {{3{rotated_pilot_i[15]}}, rotated_pilot_i};
  assign pilot_total_q = pilot_sum_q + {{3{rotated_pilot_q[15]}}, rotated_pilot_q};
  assign id_total_i = id_sum_i + {{3{rotated_id_i[15]}}, rotated_id_i};
  assign id_total_q = id_sum_q + {{3{rotated_id_q[15]}}, rotated_id_q};
  assign bit_load = rotated_valid & (group_in_bit == 3'd7);

  acq_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (start | rotated_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (start || bit_load) begin
      pilot_sum_i <= '0;
      pilot_sum_q <= '0;
      id_sum_i <= '0;
      id_sum_q <= '0;
    end else begin
      pilot_sum_i <= pilot_total_i;
      pilot_sum_q <= pilot_total_q;
      id_sum_i <= id_total_i;
      id_sum_q <= id_total_q;
    end
    group_in_bit <= start ? 3'd0 : group_in_bit + 3'd1;
  end

  // Decide each bit on Re(Id conj(Pl))
  search_bit_decision u_decision (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (bit_load),
    .pilot_i   (pilot_total_i),
    .pilot_q   (pilot_total_q),
    .id_i      (id_total_i),
    .id_q      (id_total_q),
    .bit_valid (bit_valid),
    .bit_value (bit_value)
  );

  // Shift the bits in, the first ending at ID bit 47
  acq_clock_gate u_bit_gate (
    .clk       (clk),
    .enable    (start | bit_valid),
    .scan_en   (scan_en),
    .gated_clk (bit_clk)
  );

  always_ff @(posedge bit_clk) begin
    if (start) begin
      bits_done <= '0;
    end else begin
      id_word <= {id_word[46:0], bit_value};
      bits_done <= bits_done + 6'd1;
    end
  end

endmodule

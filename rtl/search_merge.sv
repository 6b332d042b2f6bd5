// Merge of the partitions' records

module search_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         search_start,
  input  logic         running,
  input  logic [20:0]  threshold,
  input  logic [127:0] cand_data,
  input  logic [3:0]   cand_valid,
  input  logic         take,
  input  logic         powers_free,
  output logic         pending,
  output logic         holding,
  output logic [11:0]  records,
  output logic [13:0]  delay,
  output logic [3:0]   rate_index,
  output logic [3:0]   bin,
  output logic         lower_missing,
  output logic         upper_missing,
  output logic [31:0]  peak,
  output logic [31:0]  delay_lower,
  output logic [31:0]  delay_upper,
  output logic [31:0]  doppler_lower,
  output logic [31:0]  doppler_upper
);

  typedef enum logic [1:0] {
    EMPTY,
    PENDING,
    HELD
  } hold_state_t;

  logic         entry_clk;
  logic         word_clk [6];
  logic [127:0] cand_word;
  logic [3:0]   cand_strobe;
  logic         record_word;
  logic [2:0]   word_number;
  logic         evaluate;
  hold_state_t  state;
  logic         lane7_declared;
  logic         detect;

  logic [10:0]  record_cell [4];
  logic [34:0]  key [4];
  logic         first_beats_second;
  logic         first_beats_third;
  logic         first_beats_fourth;
  logic         second_beats_third;
  logic         second_beats_fourth;
  logic         third_beats_fourth;
  logic [1:0]   best;
  logic [1:0]   winner;
  logic [10:0]  winner_cell;
  logic [31:0]  winner_word;
  logic [32:0]  peak_margin;
  logic         above_lower;
  logic         above_upper;

  // Register the partitions' records on entry
  acq_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (running),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    cand_word <= cand_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_strobe <= '0;
    end else begin
      cand_strobe <= cand_valid;
    end
  end

  // Count the six words of each record
  // The partitions run in lock step, so all four strobes rise and fall together.
  assign record_word = &cand_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_number <= '0;
      evaluate <= 1'b0;
    end else begin
      evaluate <= record_word & (word_number == 3'd5);
      if (record_word) begin
        word_number <= (word_number == 3'd5) ? 3'd0 : word_number + 3'd1;
      end
    end
  end

  // Rank the peaks: power, then the higher lane, then the lower partition
  // Partition n holds rates 4n to 4n + 3, so the lower partition has the lower rate, and
  // the bin never decides between partitions.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      key[n] = {cand_word[32 * n +: 32], record_cell[n][8:6]};
    end
  end

  assign first_beats_second = (key[0] >= key[1]);
  assign first_beats_third = (key[0] >= key[2]);
  assign first_beats_fourth = (key[0] >= key[3]);
  assign second_beats_third = (key[1] >= key[2]);
  assign second_beats_fourth = (key[1] >= key[3]);
  assign third_beats_fourth = (key[2] >= key[3]);

  always_comb begin
    if (first_beats_second && first_beats_third && first_beats_fourth) begin
      best = 2'd0;
    end else if (!first_beats_second && second_beats_third && second_beats_fourth) begin
      best = 2'd1;
    end else if (!first_beats_third && !second_beats_third && third_beats_fourth) begin
      best = 2'd2;
    end else begin
      best = 2'd3;
    end
  end

  assign winner_word = cand_word[32 * winner +: 32];

  // Keep the cells, then the winner's five powers, one word a cycle
  for (genvar n = 0; n < 6; n++) begin : g_word_gate
    acq_clock_gate u_gate (
      .clk       (clk),
      .enable    (record_word & (word_number == 3'(n))),
      .scan_en   (scan_en),
      .gated_clk (word_clk[n])
    );
  end

  always_ff @(posedge word_clk[0]) begin
    for (int n = 0; n < 4; n++) begin
      record_cell[n] <= cand_word[32 * n +: 11];
    end
  end

  always_ff @(posedge word_clk[1]) begin
    winner <= best;
    winner_cell <= record_cell[best];
    peak <= cand_word[32 * best +: 32];
  end

  // Compare the peak with each delay neighbour as it arrives
  assign peak_margin = {1'b0, peak} - {1'b0, winner_word};

  always_ff @(posedge word_clk[2]) begin
    delay_lower <= winner_word;
    above_lower <= !peak_margin[32];
  end

  always_ff @(posedge word_clk[3]) begin
    delay_upper <= winner_word;
    above_upper <= !peak_margin[32] & (peak_margin != 33'd0);
  end

  always_ff @(posedge word_clk[4]) begin
    doppler_lower <= winner_word;
  end

  // Name the detected cell
  always_ff @(posedge word_clk[5]) begin
    doppler_upper <= winner_word;
    delay <= {records[10:0], winner_cell[8:6]};
    rate_index <= {winner, winner_cell[5:4]};
    bin <= winner_cell[3:0];
    lower_missing <= winner_cell[9];
    upper_missing <= winner_cell[10];
  end

  // Declare a detection above the threshold at a local maximum in delay
  // A peak on lane 0 right after a detection on lane 7 is the same burst seen from the next pass.
  assign detect = (peak[31:11] >= threshold)
                & above_lower
                & above_upper
                & !((winner_cell[8:6] == 3'd0) & lane7_declared);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= EMPTY;
      lane7_declared <= 1'b0;
      records <= '0;
    end else if (search_start) begin
      state <= EMPTY;
      lane7_declared <= 1'b0;
      records <= '0;
    end else if (evaluate) begin
      state <= detect ? PENDING : EMPTY;
      lane7_declared <= detect & (winner_cell[8:6] == 3'd7);
      records <= records + 12'd1;
    end else if (state == PENDING && take) begin
      state <= HELD;
    end else if (state == HELD && powers_free) begin
      state <= EMPTY;
    end
  end

  assign pending = (state == PENDING);
  assign holding = (state != EMPTY);

  // A new record must not overwrite a detection that is still in use
  always_ff @(posedge clk) begin
    if (record_word && word_number == 3'd0) begin
      assert (state == EMPTY);
    end
  end

endmodule

// Search control

module search_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        search_request,
  input  logic        search_stop,
  input  logic        report_has_free,
  input  logic [11:0] cfg_passes,
  input  logic [20:0] cfg_threshold,
  input  logic [14:0] cfg_pilot_seed,
  input  logic [14:0] cfg_id_seed,
  input  logic [15:0] cfg_rate_base,
  input  logic [15:0] cfg_rate_step,
  input  logic        ring_frozen,
  input  logic [10:0] ring_write_addr,
  input  logic [11:0] records,
  input  logic        merge_holding,
  input  logic        despread_busy,
  input  logic        despread_done,
  input  logic        interpolator_busy,
  input  logic        detection_valid,
  input  logic        pass_cut,
  input  logic        sequencer_running,
  input  logic [10:0] pass_index,
  output logic        search_waiting,
  output logic [10:0] words_needed,
  output logic        search_start,
  output logic        passes_start,
  output logic        running,
  output logic [11:0] passes,
  output logic [20:0] threshold,
  output logic [14:0] pilot_seed,
  output logic [14:0] id_seed,
  output logic [15:0] rate_base,
  output logic [15:0] rate_step,
  output logic [10:0] window_start,
  output logic        search_done,
  output logic        stop_pending,
  output logic        search_stopped
);

  logic        copy_clk;
  logic        request;
  logic        frozen;
  logic        accept;
  logic [3:0]  reset_age;
  logic [2:0]  quiet;
  logic [11:0] window_words;
  logic        finished;
  logic        stop;
  logic        stop_held;
  logic        waiting_stop;
  logic        stop_end;
  logic        stop_ended;
  logic        settled;
  logic        records_done;

  // Register the request and the freeze
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      frozen <= 1'b0;
      stop <= 1'b0;
    end else begin
      request <= search_request;
      frozen <= ring_frozen;
      stop <= search_stop;
    end
  end

  // Accept a request only when idle
  assign accept = request & !search_waiting & !running & !frozen;

  // Copy every setting at acceptance
  acq_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      passes <= 12'd1;
      threshold <= '0;
      pilot_seed <= 15'd1;
      id_seed <= 15'd1;
      rate_base <= '0;
      rate_step <= '0;
    end else begin
      passes <= (cfg_passes == 12'd0) ? 12'd1 : (cfg_passes > 12'd2048) ? 12'd2048 : cfg_passes;
      threshold <= cfg_threshold;
      pilot_seed <= (cfg_pilot_seed == 15'd0) ? 15'd1 : cfg_pilot_seed;
      id_seed <= (cfg_id_seed == 15'd0) ? 15'd1 : cfg_id_seed;
      rate_base <= cfg_rate_base;
      rate_step <= cfg_rate_step;
    end
  end

  // Window of W = ceil(P / 2) + 512 words ending at the write address
  assign window_words = {1'b0, passes[11:1]} + {11'd0, passes[0]} + 12'd512;
  assign words_needed = window_words[10:0];

  // Count eight cycles after reset before the first pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_age <= '0;
    end else if (!reset_age[3]) begin
      reset_age <= reset_age + 4'd1;
    end
  end

  // Wait for the freeze, take the window, then run until every record is merged and the last ID is out
  assign search_start = search_waiting & frozen & reset_age[3];
  // A search that a stop cut ends once the records of the passes that ran are merged
  // The sequencer has then stopped, and its pass index counts the passes that ran.
  assign settled = !merge_holding & !despread_busy & !despread_done & !interpolator_busy & !detection_valid
                 & (quiet == 3'd0);
  assign records_done = (records == passes) | (pass_cut & !sequencer_running & (records == {1'b0, pass_index}));
  assign finished = running & records_done & settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_waiting <= 1'b0;
      running <= 1'b0;
      passes_start <= 1'b0;
      search_done <= 1'b0;
      window_start <= '0;
    end else begin
      passes_start <= search_start;
      search_done <= finished | stop_end;
      if (accept) begin
        search_waiting <= 1'b1;
      end else if (search_start) begin
        search_waiting <= 1'b0;
        running <= 1'b1;
        window_start <= (ring_write_addr >= words_needed)
                      ? ring_write_addr - words_needed
                      : 11'(12'd1536 + {1'b0, ring_write_addr} - window_words);
      end else if (finished) begin
        running <= 1'b0;
      end else if (stop_end) begin
        search_waiting <= 1'b0;
      end
    end
  end

  // Hold a stop of a running search for the sequencer's next pass start
  // A stop in the cycle of search_start finds the search running.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_pending <= 1'b0;
    end else if (accept) begin
      stop_pending <= 1'b0;
    end else if (stop & (running | search_start)) begin
      stop_pending <= 1'b1;
    end
  end

  // End a waiting search on a stop in the first cycle with a free report entry
  assign waiting_stop = search_waiting & !search_start & (stop | stop_held);
  assign stop_end = waiting_stop & report_has_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_held <= 1'b0;
    end else begin
      stop_held <= waiting_stop & !report_has_free;
    end
  end

  // Mark the done word of a stopped search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_ended <= 1'b0;
    end else if (accept) begin
      stop_ended <= 1'b0;
    end else if (stop_end) begin
      stop_ended <= 1'b1;
    end
  end

  assign search_stopped = stop_ended | pass_cut;

  // Keep search_done at least eight cycles after the last detection_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (detection_valid) begin
      quiet <= 3'd6;
    end else if (quiet != 3'd0) begin
      quiet <= quiet - 3'd1;
    end
  end

endmodule

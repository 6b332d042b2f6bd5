// Search control

module search_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        search_request,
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
  output logic        search_done
);

  logic        copy_clk;
  logic        request;
  logic        frozen;
  logic        accept;
  logic [3:0]  reset_age;
  logic [2:0]  quiet;
  logic [11:0] window_words;
  logic        finished;

  // Register the request and the freeze
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      frozen <= 1'b0;
    end else begin
      request <= search_request;
      frozen <= ring_frozen;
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
  assign finished = running & (records == passes) & !merge_holding & !despread_busy
                  & !despread_done & !interpolator_busy & !detection_valid & (quiet == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_waiting <= 1'b0;
      running <= 1'b0;
      passes_start <= 1'b0;
      search_done <= 1'b0;
      window_start <= '0;
    end else begin
      passes_start <= search_start;
      search_done <= finished;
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
      end
    end
  end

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

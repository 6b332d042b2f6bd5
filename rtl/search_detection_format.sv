// Detection report words

module search_detection_format (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         capture,
  input  logic [13:0]  delay,
  input  logic [3:0]   rate_index,
  input  logic [3:0]   bin,
  input  logic         lower_missing,
  input  logic         upper_missing,
  input  logic [27:0]  peak_high,
  input  logic         publish,
  input  logic [8:0]   delay_offset,
  input  logic [8:0]   doppler_offset,
  input  logic [47:0]  id_word,
  output logic         detection_valid,
  output logic [159:0] detection_words
);

  logic        capture_clk;
  logic        publish_clk;
  logic [13:0] held_delay;
  logic [3:0]  held_rate;
  logic [3:0]  held_bin;
  logic        held_lower_missing;
  logic        held_upper_missing;
  logic [27:0] held_peak;

  logic [13:0] out_delay;
  logic [3:0]  out_rate;
  logic [3:0]  out_bin;
  logic        out_lower_missing;
  logic        out_upper_missing;
  logic [8:0]  out_delay_offset;
  logic [8:0]  out_doppler_offset;
  logic [27:0] out_peak;
  logic [47:0] out_id;

  acq_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  acq_clock_gate u_publish_gate (
    .clk       (clk),
    .enable    (publish),
    .scan_en   (scan_en),
    .gated_clk (publish_clk)
  );

  // Hold the cell while its ID is despread
  // The merge may take the next record before this detection is published.
  always_ff @(posedge capture_clk) begin
    held_delay <= delay;
    held_rate <= rate_index;
    held_bin <= bin;
    held_lower_missing <= lower_missing;
    held_upper_missing <= upper_missing;
    held_peak <= peak_high;
  end

  // Publish all five words at once and hold them until the next detection
  always_ff @(posedge publish_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_delay <= '0;
      out_rate <= '0;
      out_bin <= '0;
      out_lower_missing <= 1'b0;
      out_upper_missing <= 1'b0;
      out_delay_offset <= '0;
      out_doppler_offset <= '0;
      out_peak <= '0;
      out_id <= '0;
    end else begin
      out_delay <= held_delay;
      out_rate <= held_rate;
      out_bin <= held_bin;
      out_lower_missing <= held_lower_missing;
      out_upper_missing <= held_upper_missing;
      out_delay_offset <= delay_offset;
      out_doppler_offset <= doppler_offset;
      out_peak <= held_peak;
      out_id <= id_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detection_valid <= 1'b0;
    end else begin
      detection_valid <= publish;
    end
  end

  // Lay out the words with their type codes
  assign detection_words[31:0] = {4'h1, out_delay, out_rate, out_bin[3], out_bin,
                                  out_lower_missing, out_upper_missing, 3'b000};
  assign detection_words[63:32] = {4'h2, out_delay_offset[8], out_delay_offset,
                                   out_doppler_offset[8], out_doppler_offset, 8'h00};
  assign detection_words[95:64] = {4'h3, out_peak};
  assign detection_words[127:96] = {4'h4, 4'h0, out_id[47:24]};
  assign detection_words[159:128] = {4'h5, 4'h0, out_id[23:0]};

endmodule

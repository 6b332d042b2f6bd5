// Sixteen-point streaming FFT

module part_fft (
  input  logic               clk,
  input  logic [3:0]         next_position,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic signed [15:0] bin_i,
  output logic signed [15:0] bin_q
);

  logic [3:0]         second_position;
  logic [3:0]         twiddle_position;
  logic [3:0]         fourth_position;
  logic               first_half;
  logic               second_half;
  logic               second_rotate;
  logic               third_half;
  logic               fourth_half;
  logic               fourth_rotate;
  logic [1:0]         twiddle_segment;
  logic [1:0]         twiddle_bin;
  logic signed [12:0] first_i;
  logic signed [12:0] first_q;
  logic signed [13:0] second_i;
  logic signed [13:0] second_q;
  logic signed [11:0] twiddle_cos;
  logic signed [11:0] twiddle_sin;
  logic signed [13:0] twiddled_i;
  logic signed [13:0] twiddled_q;
  logic signed [14:0] third_i;
  logic signed [14:0] third_q;

  // Frame positions seen by each stage
  // Every stage delays its output by its span plus one register, and the twiddle multiply by two registers,
  // so the third stage sees the input position again and the bins leave in bit-reversed order.
  assign second_position = next_position - 4'd9;
  assign twiddle_position = next_position - 4'd14;
  assign fourth_position = next_position - 4'd3;

  // Register the stage controls for the next cycle
  always_ff @(posedge clk) begin
    first_half <= next_position[3];
    second_half <= second_position[2];
    second_rotate <= second_position[3] & second_position[2];
    third_half <= next_position[1];
    fourth_half <= fourth_position[0];
    fourth_rotate <= fourth_position[1] & fourth_position[0];
  end

  // First radix-4 stage
  part_fft_butterfly #(
    .IN_WIDTH (12),
    .SPAN     (8)
  ) u_first (
    .clk         (clk),
    .second_half (first_half),
    .rotate      (1'b0),
    .in_i        (in_i),
    .in_q        (in_q),
    .out_i       (first_i),
    .out_q       (first_q)
  );

  part_fft_butterfly #(
    .IN_WIDTH (13),
    .SPAN     (4)
  ) u_second (
    .clk         (clk),
    .second_half (second_half),
    .rotate      (second_rotate),
    .in_i        (first_i),
    .in_q        (first_q),
    .out_i       (second_i),
    .out_q       (second_q)
  );

  // Twiddle index of the second stage's next output
  // The output position holds the segment s2 in bits 1:0 and the bin f1, bit-reversed, in bits 3:2.
  assign twiddle_segment = twiddle_position[1:0];
  assign twiddle_bin = {twiddle_position[2], twiddle_position[3]};

  // Look up W(s2 f1)
  // Wc and Ws are round(1024 cos and sin(2 pi m / 16)), registered beside the data.
  always_ff @(posedge clk) begin
    case ({twiddle_segment, twiddle_bin})
      4'b01_01: begin
        twiddle_cos <= 12'sd946;
        twiddle_sin <= 12'sd392;
      end
      4'b01_10,
      4'b10_01: begin
        twiddle_cos <= 12'sd724;
        twiddle_sin <= 12'sd724;
      end
      4'b01_11,
      4'b11_01: begin
        twiddle_cos <= 12'sd392;
        twiddle_sin <= 12'sd946;
      end
      4'b10_10: begin
        twiddle_cos <= 12'sd0;
        twiddle_sin <= 12'sd1024;
      end
      4'b10_11,
      4'b11_10: begin
        twiddle_cos <= -12'sd724;
        twiddle_sin <= 12'sd724;
      end
      4'b11_11: begin
        twiddle_cos <= -12'sd946;
        twiddle_sin <= -12'sd392;
      end
      default: begin
        twiddle_cos <= 12'sd1024;
        twiddle_sin <= 12'sd0;
      end
    endcase
  end

  // Twiddle multiply
  // B stays within 14 bits: |A| is at most 4 x 1,087 for dechirped sums, and |W| is 1,024.
  part_complex_multiply #(
    .DATA_WIDTH (14),
    .COEF_WIDTH (12),
    .LOW_WIDTH  (6),
    .SHIFT      (10),
    .OUT_WIDTH  (14)
  ) u_twiddle (
    .clk      (clk),
    .data_i   (second_i),
    .data_q   (second_q),
    .coef_cos (twiddle_cos),
    .coef_sin (twiddle_sin),
    .out_i    (twiddled_i),
    .out_q    (twiddled_q)
  );

  // Second radix-4 stage
  part_fft_butterfly #(
    .IN_WIDTH (14),
    .SPAN     (2)
  ) u_third (
    .clk         (clk),
    .second_half (third_half),
    .rotate      (1'b0),
    .in_i        (twiddled_i),
    .in_q        (twiddled_q),
    .out_i       (third_i),
    .out_q       (third_q)
  );

  part_fft_butterfly #(
    .IN_WIDTH (15),
    .SPAN     (1)
  ) u_fourth (
    .clk         (clk),
    .second_half (fourth_half),
    .rotate      (fourth_rotate),
    .in_i        (third_i),
    .in_q        (third_q),
    .out_i       (bin_i),
    .out_q       (bin_q)
  );

endmodule

// Squared magnitude

module part_power (
  input  logic               clk,
  input  logic signed [15:0] bin_i,
  input  logic signed [15:0] bin_q,
  output logic        [30:0] power
);

  logic signed [7:0]  high_i;
  logic signed [7:0]  high_q;
  logic        [7:0]  low_i;
  logic        [7:0]  low_q;
  logic signed [15:0] high_square_i;
  logic signed [15:0] high_square_q;
  logic signed [16:0] cross_i;
  logic signed [16:0] cross_q;
  logic        [15:0] low_square_i;
  logic        [15:0] low_square_q;
  logic        [30:0] square_i;
  logic        [30:0] square_q;

  // Split each component
  // The high byte is signed and the low byte unsigned.
  assign high_i = bin_i[15:8];
  assign high_q = bin_q[15:8];
  assign low_i = bin_i[7:0];
  assign low_q = bin_q[7:0];

  // Stage 1: partial squares
  always_ff @(posedge clk) begin
    high_square_i <= high_i * high_i;
    high_square_q <= high_q * high_q;
    cross_i <= high_i * $signed({1'b0, low_i});
    cross_q <= high_q * $signed({1'b0, low_q});
    low_square_i <= low_i * low_i;
    low_square_q <= low_q * low_q;
  end

  // Stage 2: square each component
  // Each square is 2^16 h^2 + 2^9 h l + l^2. The sums wrap at 31 bits, which is exact because the power is
  // below 2^31.
  always_ff @(posedge clk) begin
    square_i <= (31'(high_square_i) << 16) + (31'(cross_i) << 9) + 31'(low_square_i);
    square_q <= (31'(high_square_q) << 16) + (31'(cross_q) << 9) + 31'(low_square_q);
  end

  // Stage 3: add the squares
  always_ff @(posedge clk) begin
    power <= square_i + square_q;
  end

endmodule

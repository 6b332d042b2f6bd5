// Two-stage complex multiply

module part_complex_multiply #(
  parameter int DATA_WIDTH = 11,
  parameter int COEF_WIDTH = 10,
  parameter int LOW_WIDTH  = 5,
  parameter int SHIFT      = 9,
  parameter int OUT_WIDTH  = 12
) (
  input  logic                         clk,
  input  logic signed [DATA_WIDTH-1:0] data_i,
  input  logic signed [DATA_WIDTH-1:0] data_q,
  input  logic signed [COEF_WIDTH-1:0] coef_cos,
  input  logic signed [COEF_WIDTH-1:0] coef_sin,
  output logic signed [OUT_WIDTH-1:0]  out_i,
  output logic signed [OUT_WIDTH-1:0]  out_q
);

  localparam int HIGH_WIDTH = COEF_WIDTH - LOW_WIDTH;
  localparam int LOW_PRODUCT = DATA_WIDTH + LOW_WIDTH + 1;
  localparam int HIGH_PRODUCT = DATA_WIDTH + HIGH_WIDTH;
  localparam int SUM_WIDTH = OUT_WIDTH + SHIFT;

  logic signed [LOW_WIDTH:0]     cos_low;
  logic signed [HIGH_WIDTH-1:0]  cos_high;
  logic signed [LOW_WIDTH:0]     sin_low;
  logic signed [HIGH_WIDTH-1:0]  sin_high;
  logic signed [LOW_PRODUCT-1:0] ic_low;
  logic signed [LOW_PRODUCT-1:0] qs_low;
  logic signed [LOW_PRODUCT-1:0] qc_low;
  logic signed [LOW_PRODUCT-1:0] is_low;
  logic signed [HIGH_PRODUCT-1:0] ic_high;
  logic signed [HIGH_PRODUCT-1:0] qs_high;
  logic signed [HIGH_PRODUCT-1:0] qc_high;
  logic signed [HIGH_PRODUCT-1:0] is_high;
  logic signed [SUM_WIDTH-1:0]   sum_i;
  logic signed [SUM_WIDTH-1:0]   sum_q;

  // Split the coefficients
  // The low part is unsigned and the high part signed.
  assign cos_low = $signed({1'b0, coef_cos[LOW_WIDTH-1:0]});
  assign cos_high = coef_cos[COEF_WIDTH-1:LOW_WIDTH];
  assign sin_low = $signed({1'b0, coef_sin[LOW_WIDTH-1:0]});
  assign sin_high = coef_sin[COEF_WIDTH-1:LOW_WIDTH];

  // Stage 1: partial products
  always_ff @(posedge clk) begin
    ic_low <= data_i * cos_low;
    qs_low <= data_q * sin_low;
    qc_low <= data_q * cos_low;
    is_low <= data_i * sin_low;
    ic_high <= data_i * cos_high;
    qs_high <= data_q * sin_high;
    qc_high <= data_q * cos_high;
    is_high <= data_i * sin_high;
  end

  // Stage 2: add the parts
  // The sums wrap at SUM_WIDTH bits, which is exact because every result fits OUT_WIDTH after the shift.
  always_comb begin
    sum_i = (SUM_WIDTH'(ic_high) <<< LOW_WIDTH) + (SUM_WIDTH'(qs_high) <<< LOW_WIDTH)
            + SUM_WIDTH'(ic_low) + SUM_WIDTH'(qs_low);
    sum_q = (SUM_WIDTH'(qc_high) <<< LOW_WIDTH) - (SUM_WIDTH'(is_high) <<< LOW_WIDTH)
            + SUM_WIDTH'(qc_low) - SUM_WIDTH'(is_low);
  end

  // Shift right arithmetically
  always_ff @(posedge clk) begin
    out_i <= sum_i[SUM_WIDTH-1:SHIFT];
    out_q <= sum_q[SUM_WIDTH-1:SHIFT];
  end

endmodule

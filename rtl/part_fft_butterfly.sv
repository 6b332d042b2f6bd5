// Radix-2 delay-feedback stage

module part_fft_butterfly #(
  parameter int IN_WIDTH = 12,
  parameter int SPAN     = 8
) (
  input  logic                       clk,
  input  logic                       second_half,
  input  logic                       rotate,
  input  logic signed [IN_WIDTH-1:0] in_i,
  input  logic signed [IN_WIDTH-1:0] in_q,
  output logic signed [IN_WIDTH:0]   out_i,
  output logic signed [IN_WIDTH:0]   out_q
);

  logic [SPAN-1:0][IN_WIDTH:0] delay_i;
  logic [SPAN-1:0][IN_WIDTH:0] delay_q;
  logic signed [IN_WIDTH:0]    stored_i;
  logic signed [IN_WIDTH:0]    stored_q;
  logic signed [IN_WIDTH:0]    operand_i;
  logic signed [IN_WIDTH:0]    operand_q;
  logic signed [IN_WIDTH:0]    result_i;
  logic signed [IN_WIDTH:0]    result_q;
  logic signed [IN_WIDTH:0]    feedback_i;
  logic signed [IN_WIDTH:0]    feedback_q;

  // Swap the input components where the stage multiplies by -j
  // The sign of -j goes into the adders below, so no negation sits in series with them.
  assign operand_i = rotate ? {in_q[IN_WIDTH-1], in_q} : {in_i[IN_WIDTH-1], in_i};
  assign operand_q = rotate ? {in_i[IN_WIDTH-1], in_i} : {in_q[IN_WIDTH-1], in_q};

  // Store the first half, then add and subtract against it
  // The first half sends out the differences that the previous frame left in the delay line.
  assign stored_i = delay_i[SPAN-1];
  assign stored_q = delay_q[SPAN-1];

  always_comb begin
    if (!second_half) begin
      result_i = stored_i;
      result_q = stored_q;
      feedback_i = operand_i;
      feedback_q = operand_q;
    end else if (rotate) begin
      result_i = stored_i + operand_i;
      result_q = stored_q - operand_q;
      feedback_i = stored_i - operand_i;
      feedback_q = stored_q + operand_q;
    end else begin
      result_i = stored_i + operand_i;
      result_q = stored_q + operand_q;
      feedback_i = stored_i - operand_i;
      feedback_q = stored_q - operand_q;
    end
  end

  // Shift the delay line
  always_ff @(posedge clk) begin
    delay_i[0] <= feedback_i;
    delay_q[0] <= feedback_q;
    for (int k = 1; k < SPAN; k++) begin
      delay_i[k] <= delay_i[k-1];
      delay_q[k] <= delay_q[k-1];
    end
  end

  // Register the output
  always_ff @(posedge clk) begin
    out_i <= result_i;
    out_q <= result_q;
  end

endmodule

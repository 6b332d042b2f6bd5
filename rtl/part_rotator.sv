// Dechirp rotator

module part_rotator (
  input  logic               clk,
  input  logic               block,
  input  logic               group_start,
  input  logic [15:0]        rate,
  input  logic signed [10:0] sum_i,
  input  logic signed [10:0] sum_q,
  output logic signed [11:0] dechirped_i,
  output logic signed [11:0] dechirped_q
);

  logic [15:0]       phase;
  logic [15:0]       phase_step;
  logic [7:0]        entry;
  logic signed [9:0] table_cosine;
  logic signed [9:0] table_sine;
  logic signed [9:0] cosine;
  logic signed [9:0] sine;

  // Step the phase R t^2 with t = 16 block + segment
  // A group restarts at t = 16 block with the phase 256 R block and the step R (32 block + 1);
  // later points add the step, which grows by 2R. Everything wraps at 2^16, as the phase does.
  always_ff @(posedge clk) begin
    if (group_start) begin
      phase <= block ? {rate[7:0], 8'd0} : 16'd0;
      phase_step <= block ? (rate << 5) + rate : rate;
    end else begin
      phase <= phase + phase_step;
      phase_step <= phase_step + (rate << 1);
    end
  end

  // Round the phase to a table entry
  always_ff @(posedge clk) begin
    entry <= phase[15:8] + {7'd0, phase[7]};
  end

  // Look up cosine and sine
  part_sine_table u_table (
    .entry  (entry),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    cosine <= table_cosine;
    sine <= table_sine;
  end

  // Rotate by the negative phase
  part_complex_multiply #(
    .DATA_WIDTH (11),
    .COEF_WIDTH (10),
    .LOW_WIDTH  (5),
    .SHIFT      (9),
    .OUT_WIDTH  (12)
  ) u_multiply (
    .clk      (clk),
    .data_i   (sum_i),
    .data_q   (sum_q),
    .coef_cos (cosine),
    .coef_sin (sine),
    .out_i    (dechirped_i),
    .out_q    (dechirped_q)
  );

endmodule

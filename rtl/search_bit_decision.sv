// ID bit decision

module search_bit_decision (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [18:0] pilot_i,
  input  logic [18:0] pilot_q,
  input  logic [18:0] id_i,
  input  logic [18:0] id_q,
  output logic        bit_valid,
  output logic        bit_value
);

  logic        run_clk;
  logic        sum_clk;
  logic        active;
  logic [2:0]  step;
  logic        summing;
  logic [2:0]  sum_step;
  logic [24:0] held_product;
  logic [18:0] multiplicand;
  logic [18:0] next_multiplicand;
  logic        signed_digit;
  logic [39:0] digits;
  logic [38:0] accumulator;
  logic [5:0]  digit;
  logic [24:0] product;
  logic [38:0] scaled;
  logic [38:0] next_accumulator;

  // Sequence eight multiply steps after each load, each summed a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      summing <= 1'b0;
      sum_step <= '0;
      bit_valid <= 1'b0;
      bit_value <= 1'b0;
    end else begin
      summing <= active;
      sum_step <= step;
      bit_valid <= summing & (sum_step == 3'd7);
      if (summing && sum_step == 3'd7) begin
        bit_value <= next_accumulator[38];
      end
      if (load) begin
        active <= 1'b1;
        step <= '0;
      end else if (active) begin
        active <= (step != 3'd7);
        step <= step + 3'd1;
      end
    end
  end

  // Hold Id and the five-bit digits of Pl, most significant first
  // Id_I and Id_Q swap places every step, which keeps a mux off the multiplier's input.
  acq_clock_gate u_run_gate (
    .clk       (clk),
    .enable    (load | active),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (load) begin
      multiplicand <= id_i;
      next_multiplicand <= id_q;
      signed_digit <= 1'b1;
      digits <= {pilot_i[18], pilot_i[18:15], pilot_q[18], pilot_q[18:15], pilot_i[14:10], pilot_q[14:10],
                 pilot_i[9:5], pilot_q[9:5], pilot_i[4:0], pilot_q[4:0]};
    end else begin
      multiplicand <= next_multiplicand;
      next_multiplicand <= multiplicand;
      signed_digit <= (step == 3'd0);
      digits <= {digits[34:0], 5'b00000};
    end
    held_product <= product;
  end

  acq_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (summing),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    accumulator <= next_accumulator;
  end

  // Form Id_I Pl_I + Id_Q Pl_Q in Horner's order with one 19 x 6 multiplier
  // Even steps take the I digit and scale the sum by 32, odd steps add the Q digit.
  // Only the first two digits are signed.
  assign digit = {signed_digit & digits[39], digits[39:35]};
  assign product = $signed(multiplicand) * $signed(digit);

  always_comb begin
    if (sum_step == 3'd0) begin
      scaled = '0;
    end else if (!sum_step[0]) begin
      scaled = {accumulator[33:0], 5'b00000};
    end else begin
      scaled = accumulator;
    end
  end

  assign next_accumulator = scaled + {{14{held_product[24]}}, held_product};

endmodule

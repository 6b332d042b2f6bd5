// Parabolic interpolator

module search_interpolator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] peak,
  input  logic [31:0] delay_lower,
  input  logic [31:0] delay_upper,
  input  logic [31:0] doppler_lower,
  input  logic [31:0] doppler_upper,
  output logic        busy,
  output logic [8:0]  delay_offset,
  output logic [8:0]  doppler_offset
);

  // Steps of one offset: n, |n|, 2 P0 - Pm, h, then the clamp test and seven quotient bits
  localparam logic [3:0] SLOPE = 4'd0;
  localparam logic [3:0] MAGNITUDE = 4'd1;
  localparam logic [3:0] HALF_CURVATURE = 4'd2;
  localparam logic [3:0] CURVATURE = 4'd3;
  localparam logic [3:0] CLAMP = 4'd4;
  localparam logic [3:0] LAST_BIT = 4'd11;

  logic        work_clk;
  logic        divisor_clk;
  logic        doppler_pass;
  logic [3:0]  step;
  logic [31:0] lower;
  logic [31:0] upper;
  logic [35:0] remainder;
  logic [35:0] divisor;
  logic        negative;
  logic [5:0]  quotient;
  logic [35:0] operand_a;
  logic [35:0] operand_b;
  logic [35:0] difference;
  logic        fits;
  logic        flat;
  logic        finish;
  logic [7:0]  magnitude;
  logic        delay_negative;
  logic [7:0]  delay_magnitude;
  logic        doppler_negative;
  logic [7:0]  doppler_magnitude;

  // Delay first, then Doppler
  assign lower = doppler_pass ? doppler_lower : delay_lower;
  assign upper = doppler_pass ? doppler_upper : delay_upper;

  // Share one subtractor between all steps
  // n = Pp - Pm and h = 2 P0 - Pm - Pp, so that 256 |n| / d = 128 |n| / h with d = 2h.
  always_comb begin
    case (step)
      SLOPE: begin
        operand_a = {4'd0, upper};
        operand_b = {4'd0, lower};
      end
      MAGNITUDE: begin
        operand_a = '0;
        operand_b = remainder;
      end
      HALF_CURVATURE: begin
        operand_a = {3'd0, peak, 1'b0};
        operand_b = {4'd0, lower};
      end
      CURVATURE: begin
        operand_a = divisor;
        operand_b = {4'd0, upper};
      end
      CLAMP: begin
        operand_a = remainder;
        operand_b = divisor;
      end
      default: begin
        operand_a = {remainder[34:0], 1'b0};
        operand_b = divisor;
      end
    endcase
  end

  assign difference = operand_a - operand_b;
  assign fits = !difference[35];

  // Stop at the clamp test when |n| >= h or h <= 0, else after the seventh bit
  assign flat = divisor[35] | (divisor == 36'd0);
  assign finish = (step == CLAMP) ? (flat | fits) : (step == LAST_BIT);

  always_comb begin
    if (flat) begin
      magnitude = 8'd0;
    end else if (step == CLAMP) begin
      magnitude = 8'd128;
    end else begin
      magnitude = {1'b0, quotient, fits};
    end
  end

  assign delay_offset = delay_negative ? -{1'b0, delay_magnitude} : {1'b0, delay_magnitude};
  assign doppler_offset = doppler_negative ? -{1'b0, doppler_magnitude} : {1'b0, doppler_magnitude};

  // Step through both offsets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      doppler_pass <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      doppler_pass <= 1'b0;
      step <= '0;
    end else if (busy) begin
      if (step >= CLAMP && finish) begin
        busy <= !doppler_pass;
        doppler_pass <= 1'b1;
        step <= '0;
      end else begin
        step <= step + 4'd1;
      end
    end
  end

  // Keep n, then the remainder
  acq_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (busy & (step != HALF_CURVATURE) & (step != CURVATURE)),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  always_ff @(posedge work_clk) begin
    case (step)
      SLOPE: begin
        remainder <= difference;
        negative <= difference[35];
      end
      MAGNITUDE: begin
        if (negative) begin
          remainder <= difference;
        end
      end
      default: begin
        if (fits && step != CLAMP) begin
          remainder <= difference;
        end else if (step != CLAMP) begin
          remainder <= operand_a;
        end
        quotient <= {quotient[4:0], fits};
      end
    endcase

    // Hold each offset until the next detection
    if (step >= CLAMP && finish && !doppler_pass) begin
      delay_negative <= negative;
      delay_magnitude <= magnitude;
    end
    if (step >= CLAMP && finish && doppler_pass) begin
      doppler_negative <= negative;
      doppler_magnitude <= magnitude;
    end
  end

  acq_clock_gate u_divisor_gate (
    .clk       (clk),
    .enable    (busy & ((step == HALF_CURVATURE) | (step == CURVATURE))),
    .scan_en   (scan_en),
    .gated_clk (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor <= difference;
  end

endmodule

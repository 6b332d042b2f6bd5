// Pass control

module part_pass_control (
  input  logic        clk,
  input  logic        config_clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic        pass_first,
  input  logic        pass_last,
  input  logic [15:0] rate_base,
  input  logic [15:0] rate_step,
  input  logic [1:0]  part_id,
  output logic        busy,
  output logic        block,
  output logic        group_start,
  output logic [15:0] rate,
  output logic        sum_read_enable,
  output logic [8:0]  sum_read_addr,
  output logic [3:0]  fft_next_position,
  output logic        label_valid,
  output logic        label_half,
  output logic [9:0]  label_index,
  output logic        current_first,
  output logic        current_last
);

  // Label and drain delays
  // A point's label is due at the grid read 26 cycles after its issue, and its power is registered 28 cycles after.
  localparam int LABEL_DELAY = 26;
  localparam int DATAPATH_DEPTH = 28;

  logic                   reading;
  logic [9:0]             point;
  logic                   half;
  logic [4:0]             drain;
  logic [LABEL_DELAY-1:0] issued;
  logic [15:0]            rate_offset;
  logic [15:0]            rate_zero;

  // Start, step and end a pass
  // Point bits are block, lane, rate and segment. A start within a search falls on point 1023, so the
  // count runs on without a jump; it also runs through the drain, where it times the last labels.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      point <= 10'd0;
      half <= 1'b0;
      current_first <= 1'b0;
      current_last <= 1'b0;
    end else if (pass_start) begin
      reading <= 1'b1;
      point <= 10'd0;
      half <= pass_first ? 1'b0 : ~half;
      current_first <= pass_first;
      current_last <= pass_last;
    end else if (reading || drain != 5'd0) begin
      point <= point + 10'd1;
      if (point == 10'd1023) begin
        reading <= 1'b0;
      end
    end
  end

  // Drain the datapath after the last point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 5'd0;
    end else if (reading) begin
      drain <= 5'(DATAPATH_DEPTH);
    end else if (drain != 5'd0) begin
      drain <= drain - 5'd1;
    end
  end

  // Open the datapath clock
  // It stays open from the first point until the last point's power is registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= pass_start || reading || drain > 5'd1;
    end
  end

  // Rate of the first hypothesis
  assign rate_offset = (part_id[0] ? rate_step << 2 : 16'd0) + (part_id[1] ? rate_step << 3 : 16'd0);

  always_ff @(posedge config_clk) begin
    rate_zero <= rate_base + rate_offset;
  end

  // Step the rate at each group of 16 segments
  always_ff @(posedge clk) begin
    if (pass_start || point[5:0] == 6'd63) begin
      rate <= rate_zero;
    end else if (point[3:0] == 4'd15) begin
      rate <= rate + rate_step;
    end
  end

  assign block = point[9];

  // Flag segment 0, where the rotator restarts its phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_start <= 1'b1;
    end else if (pass_start) begin
      group_start <= 1'b1;
    end else if (reading || drain != 5'd0) begin
      group_start <= point[3:0] == 4'd15;
    end
  end

  // Read the segment sums
  // Each read follows its phase step by one cycle, so the sum meets its cosine and sine.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_read_enable <= 1'b0;
    end else begin
      sum_read_enable <= reading;
    end
  end

  always_ff @(posedge clk) begin
    sum_read_addr <= {half, point[9], point[3:0], point[8:6]};
  end

  // Frame position at the FFT input in the next cycle; a point reaches it five cycles after issue
  always_ff @(posedge clk) begin
    fft_next_position <= point[3:0] - 4'd3;
  end

  // Label each point at the grid read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      issued <= {issued[LABEL_DELAY-2:0], reading};
    end
  end

  assign label_valid = issued[LABEL_DELAY-1];

  always_ff @(posedge clk) begin
    label_index <= point - 10'(LABEL_DELAY - 1);
  end

  // Take the half for the label of point 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_half <= 1'b0;
    end else if (point == 10'(LABEL_DELAY - 1)) begin
      label_half <= half;
    end
  end

endmodule

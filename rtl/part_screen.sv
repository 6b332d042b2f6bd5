// Peak screen and records

module part_screen (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pass_first,
  input  logic             pass_last,
  input  logic             write_valid,
  input  logic             write_half,
  input  logic [9:0]       write_index,
  input  logic [31:0]      write_data,
  input  logic [1:0][31:0] grid_data,
  output logic             neighbour_read,
  output logic             neighbour_grid,
  output logic [8:0]       neighbour_addr,
  output logic             record_valid,
  output logic [31:0]      record_word
);

  logic [3:0]  write_bin;
  logic [40:0] write_key;
  logic        best_enable;
  logic        best_clk;
  logic [40:0] best_key;
  logic        best_first;
  logic        best_last;
  logic        best_grid;
  logic        pass_done;
  logic        reading;
  logic [2:0]  step;
  logic        waiting;
  logic        emitting;
  logic [2:0]  word;
  logic        latch;
  logic        record_enable;
  logic        record_clk;
  logic [40:0] peak_key;
  logic        peak_first;
  logic        peak_last;
  logic        peak_grid;
  logic [2:0]  peak_lane;
  logic [1:0]  peak_rate;
  logic [3:0]  peak_bin;
  logic        lower_missing;
  logic        upper_missing;
  logic [31:0] lower_delay;
  logic [31:0] upper_delay;
  logic [31:0] lower_doppler;
  logic [31:0] upper_doppler;

  // Cell order key
  // Cells are ordered by power, then the higher lane, the lower rate and the lower bin.
  assign write_bin = {write_index[0], write_index[1], write_index[2], write_index[3]};
  assign write_key = {write_data, write_index[8:6], ~write_index[5:4], ~write_bin};

  // Keep the strongest block-1 cell
  // The first write-back of block 1 restarts the search and takes the pass flags.
  assign best_enable = write_valid && write_index[9];

  acq_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (best_enable),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (write_index[8:0] == 9'd0 || write_key > best_key) begin
      best_key <= write_key;
    end
    if (write_index[8:0] == 9'd0) begin
      best_first <= pass_first;
      best_last <= pass_last;
      best_grid <= write_half;
    end
  end

  // Sequence the record
  // The record is copied at step 0 and requests its neighbours at steps 1 to 4.
  // A record of a pass that is not the last waits for the next pass's block 1 to write back lane 0,
  // which holds the upper delay neighbour of lane 7. It leaves after point 575, the last of lane 0.
  assign pass_done = write_valid && write_index == 10'd1023;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      step <= 3'd0;
      waiting <= 1'b0;
      emitting <= 1'b0;
      word <= 3'd0;
    end else begin
      if (pass_done) begin
        reading <= 1'b1;
        step <= 3'd0;
      end else if (reading) begin
        step <= step + 3'd1;
        if (step == 3'd7) begin
          reading <= 1'b0;
        end
      end
      if (reading && step == 3'd7 && !peak_last) begin
        waiting <= 1'b1;
      end else if (waiting && write_valid && write_index == 10'd575) begin
        waiting <= 1'b0;
      end
      if ((reading && step == 3'd7 && peak_last) || (waiting && write_valid && write_index == 10'd575)) begin
        emitting <= 1'b1;
        word <= 3'd0;
      end else if (emitting) begin
        word <= word + 3'd1;
        if (word == 3'd5) begin
          emitting <= 1'b0;
        end
      end
    end
  end

  // Peak fields
  assign peak_lane = peak_key[8:6];
  assign peak_rate = ~peak_key[5:4];
  assign peak_bin = ~peak_key[3:0];
  assign lower_missing = peak_first && peak_lane == 3'd0;
  assign upper_missing = peak_last && peak_lane == 3'd7;

  // Request the neighbours
  // Lane 0 finds its lower neighbour in the other grid.
  always_comb begin
    neighbour_read = 1'b0;
    neighbour_grid = peak_grid;
    neighbour_addr = {peak_lane, peak_rate, peak_bin};
    if (reading) begin
      case (step)
        3'd1: begin
          neighbour_read = !lower_missing;
          neighbour_grid = peak_lane == 3'd0 ? !peak_grid : peak_grid;
          neighbour_addr = {peak_lane - 3'd1, peak_rate, peak_bin};
        end
        3'd2: begin
          neighbour_read = peak_lane != 3'd7;
          neighbour_addr = {peak_lane + 3'd1, peak_rate, peak_bin};
        end
        3'd3: begin
          neighbour_read = 1'b1;
          neighbour_addr = {peak_lane, peak_rate, peak_bin - 4'd1};
        end
        3'd4: begin
          neighbour_read = 1'b1;
          neighbour_addr = {peak_lane, peak_rate, peak_bin + 4'd1};
        end
        default: begin
          neighbour_read = 1'b0;
        end
      endcase
    end
  end

  // Latch the upper neighbour of lane 7
  // It is lane 0 of the next pass, taken when block 1 writes it back.
  assign latch = waiting && peak_lane == 3'd7 && write_valid
                 && write_index[9:4] == {4'b1000, peak_rate} && write_bin == peak_bin;

  // Clock the record only while it loads
  assign record_enable = reading || latch;

  acq_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_enable),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  // Load the record
  // Each neighbour arrives three cycles after its request.
  always_ff @(posedge record_clk) begin
    if (reading && step == 3'd0) begin
      peak_key <= best_key;
      peak_first <= best_first;
      peak_last <= best_last;
      peak_grid <= best_grid;
    end
    if (reading && step == 3'd4) begin
      lower_delay <= lower_missing ? 32'd0 : grid_data[peak_lane == 3'd0 ? !peak_grid : peak_grid];
    end
    if (reading && step == 3'd5) begin
      upper_delay <= peak_lane == 3'd7 ? 32'd0 : grid_data[peak_grid];
    end else if (latch) begin
      upper_delay <= write_data;
    end
    if (reading && step == 3'd6) begin
      lower_doppler <= grid_data[peak_grid];
    end
    if (reading && step == 3'd7) begin
      upper_doppler <= grid_data[peak_grid];
    end
  end

  // Send the six words
  assign record_valid = emitting;

  always_comb begin
    case (word)
      3'd0: record_word = {21'd0, upper_missing, lower_missing, peak_lane, peak_rate, peak_bin};
      3'd1: record_word = peak_key[40:9];
      3'd2: record_word = lower_delay;
      3'd3: record_word = upper_delay;
      3'd4: record_word = lower_doppler;
      default: record_word = upper_doppler;
    endcase
  end

endmodule

// Grid accumulator

module part_accumulator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             label_valid,
  input  logic             label_half,
  input  logic [9:0]       label_index,
  input  logic [30:0]      power,
  input  logic             neighbour_read,
  input  logic             neighbour_grid,
  input  logic [8:0]       neighbour_addr,
  output logic [1:0][31:0] grid_data,
  output logic             write_valid,
  output logic             write_half,
  output logic [9:0]       write_index,
  output logic [31:0]      write_data
);

  logic [8:0]       label_addr;
  logic [1:0]       rmw_read;
  logic [1:0]       read_enable;
  logic [1:0][8:0]  read_addr;
  logic [2:0]       stage_valid;
  logic [2:0]       stage_half;
  logic [2:0][9:0]  stage_index;
  logic [31:0]      stored;
  logic [1:0]       write_enable;
  logic [8:0]       write_addr;

  // Map a label to its cell
  // The address is lane, rate and bin, and the FFT gives the bins in bit-reversed order.
  assign label_addr = {label_index[8:4], label_index[0], label_index[1], label_index[2], label_index[3]};

  // Read for block 1 or a neighbour
  for (genvar g = 0; g < 2; g++) begin : g_read
    assign rmw_read[g] = label_valid && label_index[9] && label_half == 1'(g);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable[g] <= 1'b0;
      end else begin
        read_enable[g] <= rmw_read[g] || (neighbour_read && neighbour_grid == 1'(g));
      end
    end

    always_ff @(posedge clk) begin
      read_addr[g] <= rmw_read[g] ? label_addr : neighbour_addr;
    end

    // Check that block 1 and the screen never meet on one port
    // The schedule keeps them apart: the screen reads in the first cycles of a pass, block 1 after cycle 537.
    assert property (@(posedge clk) disable iff (!rst_n) !(rmw_read[g] && neighbour_read && neighbour_grid == 1'(g)));
  end

  // Carry the label to the write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], label_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_half <= {stage_half[1:0], label_half};
    stage_index <= {stage_index[1:0], label_index};
  end

  // Add block 1 to the stored block 0
  assign stored = grid_data[stage_half[2]];

  always_ff @(posedge clk) begin
    write_data <= stage_index[2][9] ? stored + {1'b0, power} : {1'b0, power};
    write_addr <= {stage_index[2][8:4], stage_index[2][0], stage_index[2][1], stage_index[2][2], stage_index[2][3]};
    write_half <= stage_half[2];
    write_index <= stage_index[2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 2'd0;
      write_valid <= 1'b0;
    end else begin
      write_enable <= {stage_valid[2] && stage_half[2], stage_valid[2] && !stage_half[2]};
      write_valid <= stage_valid[2];
    end
  end

  // Grid memories, one for even and one for odd passes
  for (genvar g = 0; g < 2; g++) begin : g_grid
    acq_tp_mem u_grid (
      .clk          (clk),
      .write_enable (write_enable[g]),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .read_enable  (read_enable[g]),
      .read_addr    (read_addr[g]),
      .read_data    (grid_data[g])
    );
  end

endmodule

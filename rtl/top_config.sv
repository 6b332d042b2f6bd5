// Configuration registers

module top_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [6:0]  write_addr,
  input  logic [20:0] write_value,
  output logic        search_request,
  output logic        search_stop,
  output logic [11:0] search_passes,
  output logic [20:0] threshold,
  output logic [14:0] pilot_seed,
  output logic [14:0] id_seed,
  output logic [15:0] rate_base,
  output logic [15:0] rate_step,
  output logic [15:0] requant_level
);

  localparam logic [6:0] ADDR_SEARCH_PASSES = 7'h01;
  localparam logic [6:0] ADDR_THRESHOLD = 7'h02;
  localparam logic [6:0] ADDR_PILOT_SEED = 7'h03;
  localparam logic [6:0] ADDR_ID_SEED = 7'h04;
  localparam logic [6:0] ADDR_RATE_BASE = 7'h05;
  localparam logic [6:0] ADDR_RATE_STEP = 7'h06;
  localparam logic [6:0] ADDR_REQUANT_LEVEL = 7'h07;
  localparam logic [6:0] ADDR_COMMAND = 7'h08;

  logic in_reset;
  logic passes_clk;
  logic threshold_clk;
  logic pilot_seed_clk;
  logic id_seed_clk;
  logic rate_base_clk;
  logic rate_step_clk;
  logic requant_level_clk;

  // Open every gate in reset
  // The registers then also take their reset values on clock edges, which a simulation needs when the reset is low
  // from its first instant and so has no falling edge.
  assign in_reset = ~rst_n;

  // Request a search on COMMAND bit 0
  assign search_request = write_valid & (write_addr == ADDR_COMMAND) & write_value[0];

  // Stop a search on COMMAND bit 1
  // It is decoded apart from the request, so that a write of both bits while idle is a plain request.
  assign search_stop = write_valid & (write_addr == ADDR_COMMAND) & write_value[1];

  // SEARCH_PASSES
  acq_clock_gate u_passes_gate (
    .clk       (clk),
    .enable    (in_reset | (write_valid & (write_addr == ADDR_SEARCH_PASSES))),
    .scan_en   (scan_en),
    .gated_clk (passes_clk)
  );

  always_ff @(posedge passes_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_passes <= 12'd16;
    end else begin
      search_passes <= write_value[11:0];
    end
  end

  // THRESHOLD
  acq_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (in_reset | (write_valid & (write_addr == ADDR_THRESHOLD))),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 21'h000100;
    end else begin
      threshold <= write_value;
    end
  end

  // PILOT_SEED
  acq_clock_gate u_pilot_seed_gate (
    .clk       (clk),
    .enable    (in_reset | (write_valid & (write_addr == ADDR_PILOT_SEED))),
    .scan_en   (scan_en),
    .gated_clk (pilot_seed_clk)
  );

  always_ff @(posedge pilot_seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_seed <= 15'h33DB;
    end else begin
      pilot_seed <= write_value[14:0];
    end
  end

  // ID_SEED
  acq_clock_gate u_id_seed_gate (
    .clk       (clk),
    .enable    (in_reset | (write_valid & (write_addr == ADDR_ID_SEED))),
    .scan_en   (scan_en),
    .gated_clk (id_seed_clk)
  );

  always_ff @(posedge id_seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      id_seed <= 15'h02DE;
    end else begin
      id_seed <= write_value[14:0];
    end
  end

  // RATE_BASE
  acq_clock_gate u_rate_base_gate (
    .clk       (clk),
    .enable    (in_reset | (write_valid & (write_addr == ADDR_RATE_BASE))),
    .scan_en   (scan_en),
    .gated_clk (rate_base_clk)
  );

  always_ff @(posedge rate_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_base <= 16'd0;
    end else begin
      rate_base <= write_value[15:0];
    end
  end

  // RATE_STEP
  acq_clock_gate u_rate_step_gate (
    .clk       (clk),
    .enable    (in_reset | (write_valid & (write_addr == ADDR_RATE_STEP))),
    .scan_en   (scan_en),
    .gated_clk (rate_step_clk)
  );

  always_ff @(posedge rate_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_step <= 16'd0;
    end else begin
      rate_step <= write_value[15:0];
    end
  end

  // REQUANT_LEVEL
  acq_clock_gate u_requant_level_gate (
    .clk       (clk),
    .enable    (in_reset | (write_valid & (write_addr == ADDR_REQUANT_LEVEL))),
    .scan_en   (scan_en),
    .gated_clk (requant_level_clk)
  );

  always_ff @(posedge requant_level_clk or negedge rst_n) begin
    if (!rst_n) begin
      requant_level <= 16'd2048;
    end else begin
      requant_level <= write_value[15:0];
    end
  end

endmodule

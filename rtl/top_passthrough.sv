// Neighbour bus pass-through

module top_passthrough (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [95:0] in_data,
  input  logic        in_valid,
  output logic [95:0] out_data,
  output logic        out_valid
);

  logic [95:0] stage1_data;
  logic        stage1_valid;
  logic        stage1_clk;
  logic        stage2_clk;
  logic        in_reset;

  // Valid bits, never gated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      out_valid <= stage1_valid;
    end
  end

  // Open both data gates in reset, so the reset also acts on clock edges in a simulation without a reset edge
  assign in_reset = ~rst_n;

  // Stage 1 data, clocked by its valid input
  acq_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (in_valid | in_reset),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_data <= '0;
    end else begin
      stage1_data <= in_data;
    end
  end

  // Stage 2 data
  acq_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid | in_reset),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= stage1_data;
    end
  end

endmodule

// Halfband decimator

module fe_halfband (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        entry_valid,
  input  logic [15:0] entry_data,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        busy
);

  logic        odd_phase;
  logic        even_load;
  logic        odd_load;
  logic        pair_valid;
  logic        even_clk;
  logic        odd_clk;
  logic        out_clk;
  logic [31:0] out_data;

  // Split the stream into its two phases
  assign even_load = entry_valid & ~odd_phase;
  assign odd_load = entry_valid & odd_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_phase <= 1'b0;
      pair_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (restart) begin
      odd_phase <= 1'b0;
      pair_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      odd_phase <= odd_phase ^ entry_valid;
      pair_valid <= odd_load;
      out_valid <= pair_valid;
    end
  end

  // Clock each bank only when it loads; a restart clears the history
  acq_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (even_load | restart),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  acq_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (odd_load | restart),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  acq_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  // I in component 1, Q in component 0
  for (genvar component = 0; component < 2; component++) begin : g_component
    logic signed [7:0]  sample;
    logic signed [7:0]  even0;
    logic signed [7:0]  even1;
    logic signed [7:0]  even2;
    logic signed [7:0]  odd0;
    logic signed [7:0]  odd1;
    logic signed [7:0]  odd2;
    logic signed [7:0]  odd3;
    logic signed [7:0]  odd4;
    logic signed [8:0]  pair_2;
    logic signed [8:0]  pair_8;
    logic signed [8:0]  pair_38;
    logic signed [7:0]  centre_64;
    logic signed [15:0] wide_2;
    logic signed [15:0] wide_8;
    logic signed [15:0] wide_38;
    logic signed [15:0] wide_64;

    assign sample = entry_data[8 * component +: 8];

    // Even history: x[2m], x[2m-2], x[2m-4]
    always_ff @(posedge even_clk or negedge rst_n) begin
      if (!rst_n) begin
        even0 <= '0;
        even1 <= '0;
        even2 <= '0;
      end else if (restart) begin
        even0 <= '0;
        even1 <= '0;
        even2 <= '0;
      end else begin
        even0 <= sample;
        even1 <= even0;
        even2 <= even1;
      end
    end

    // Odd history: x[2m-1] down to x[2m-9] before x[2m+1] enters
    always_ff @(posedge odd_clk or negedge rst_n) begin
      if (!rst_n) begin
        odd0 <= '0;
        odd1 <= '0;
        odd2 <= '0;
        odd3 <= '0;
        odd4 <= '0;
      end else if (restart) begin
        odd0 <= '0;
        odd1 <= '0;
        odd2 <= '0;
        odd3 <= '0;
        odd4 <= '0;
      end else begin
        odd0 <= sample;
        odd1 <= odd0;
        odd2 <= odd1;
        odd3 <= odd2;
        odd4 <= odd3;
      end
    end

    // Add the symmetric tap pairs as x[2m+1] enters
    always_ff @(posedge odd_clk) begin
      pair_2 <= 9'(sample) + 9'(odd4);
      pair_8 <= 9'(odd0) + 9'(odd3);
      pair_38 <= 9'(odd1) + 9'(odd2);
      centre_64 <= even2;
    end

    // Weight the pairs by shifts: 2, -8, 38 = 32 + 8 - 2, 64
    assign wide_2 = 16'(pair_2);
    assign wide_8 = 16'(pair_8);
    assign wide_38 = 16'(pair_38);
    assign wide_64 = 16'(centre_64);
    assign out_data[16 * component +: 16] = (wide_2 <<< 1) - (wide_8 <<< 3) + (wide_38 <<< 5) + (wide_38 <<< 3)
                                          - (wide_38 <<< 1) + (wide_64 <<< 6);
  end

  // Full-precision output
  always_ff @(posedge out_clk) begin
    out_i <= out_data[31:16];
    out_q <= out_data[15:0];
  end

  assign busy = pair_valid | out_valid;

endmodule

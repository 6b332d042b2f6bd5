// Requantizer and ring writer

module fe_ring_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic [15:0] requant_level,
  input  logic        sample_valid,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  output logic        write_valid,
  output logic [10:0] write_addr,
  output logic [63:0] write_word
);

  localparam logic [10:0] LAST_ADDR = 11'd1535;

  logic        word_clk;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [3:0]  nibble;
  logic [3:0]  sample_index;

  // Requantize: sign, and magnitude at or above the level
  assign magnitude_i = sample_i[15] ? -sample_i : sample_i;
  assign magnitude_q = sample_q[15] ? -sample_q : sample_q;
  assign nibble = {sample_i[15], magnitude_i >= requant_level, sample_q[15], magnitude_q >= requant_level};

  // Shift each sample in from the top, so sample 0 ends in bits 3:0
  acq_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (sample_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_word <= {nibble, write_word[63:4]};
  end

  // Count samples and write each sixteenth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 4'd0;
      write_valid <= 1'b0;
    end else if (restart) begin
      sample_index <= 4'd0;
      write_valid <= 1'b0;
    end else begin
      sample_index <= sample_index + {3'd0, sample_valid};
      write_valid <= sample_valid & (sample_index == 4'd15);
    end
  end

  // Next ring address, kept across capture restarts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= 11'd0;
    end else if (write_valid) begin
      write_addr <= (write_addr == LAST_ADDR) ? 11'd0 : write_addr + 11'd1;
    end
  end

endmodule

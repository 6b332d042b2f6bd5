// Stream receiver

module fe_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_live,
  input  logic [15:0] fe_data,
  input  logic        fe_valid,
  output logic        fe_ready,
  input  logic [3:0]  fifo_fill,
  output logic        word_valid,
  output logic [15:0] word_data
);

  logic       transfer;
  logic [4:0] committed;

  assign transfer = fe_valid & fe_ready;

  // Count the words that the FIFO must still take
  // A word accepted now is written two edges later, and the read pointer seen here lags, so keep one entry for it.
  assign committed = {1'b0, fifo_fill} + {4'd0, word_valid} + {4'd0, transfer};

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_ready <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fe_ready <= core_live & (committed <= 5'd7);
      word_valid <= transfer;
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    word_data <= fe_data;
  end

endmodule

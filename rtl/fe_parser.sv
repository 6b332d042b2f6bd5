// Packet parser

module fe_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stream_live,
  input  logic        word_valid,
  input  logic [15:0] word_data,
  output logic        word_ready,
  output logic        sample_valid,
  input  logic        sample_ready,
  input  logic        search_done,
  output logic        write_valid,
  output logic [6:0]  write_addr,
  output logic [20:0] write_value,
  output logic [7:0]  cut_count
);

  typedef enum logic [1:0] {
    IDLE,
    VALUE_HIGH,
    VALUE_MIDDLE,
    VALUE_LOW
  } state_t;

  state_t     state;
  logic       packet_word;
  logic       header;
  logic       take;
  logic       cut;
  logic [6:0] value_high;
  logic [6:0] value_middle;
  logic [6:0] value_low;

  // Classify the word at the FIFO head
  assign packet_word = word_data[15:8] == 8'h80;
  assign header = packet_word & word_data[7];

  // Keep packet words and samples in stream order
  // A word at the head while the stream is in reset was in the FIFO at the reset, so it is discarded
  assign word_ready = sample_ready;
  assign take = word_valid & stream_live & sample_ready & packet_word;
  assign sample_valid = word_valid & stream_live & ~packet_word;

  // Count a packet cut by a header or by a stream reset
  assign cut = (state != IDLE) & (~stream_live | (take & header));

  // Restart the count with each done word
  // A cut in the done word's own cycle is not in that word, so it opens the next search's count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_count <= 8'd0;
    end else if (search_done) begin
      cut_count <= {7'd0, cut};
    end else if (cut & (cut_count != 8'hFF)) begin
      cut_count <= cut_count + 8'd1;
    end
  end

  // Packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      write_valid <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      if (!stream_live) begin
        state <= IDLE;
      end else if (take) begin
        if (header) begin
          state <= VALUE_HIGH;
        end else begin
          case (state)
            VALUE_HIGH:   state <= VALUE_MIDDLE;
            VALUE_MIDDLE: state <= VALUE_LOW;
            VALUE_LOW: begin
              state <= IDLE;
              write_valid <= 1'b1;
            end
            default:      state <= IDLE;
          endcase
        end
      end
    end
  end

  // Address and payload fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= 7'd0;
      value_high <= 7'd0;
      value_middle <= 7'd0;
      value_low <= 7'd0;
    end else if (take) begin
      if (header) begin
        write_addr <= word_data[6:0];
      end else begin
        case (state)
          VALUE_HIGH:   value_high <= word_data[6:0];
          VALUE_MIDDLE: value_middle <= word_data[6:0];
          VALUE_LOW:    value_low <= word_data[6:0];
          default:      ;
        endcase
      end
    end
  end

  assign write_value = {value_high, value_middle, value_low};

endmodule

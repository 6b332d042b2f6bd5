// Report sender

module top_report (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         detection_valid,
  input  logic [159:0] detection_words,
  input  logic         search_done,
  input  logic         search_stopped,
  input  logic [11:0]  samples_dropped,
  input  logic [7:0]   cut_count,
  output logic [31:0]  rpt_data,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic         has_free
);

  localparam int unsigned ARRAY_WORDS = 15;
  localparam logic [3:0] LAST_ENTRY = 4'd14;
  localparam logic [4:0] ADMIT_LIMIT = 5'd10;

  wire  [ARRAY_WORDS-1:0][31:0] entry;
  logic [4:0]  count;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        detection_active;
  logic [2:0]  word_index;
  logic [2:0]  word_select;
  logic [7:0]  detections_dropped;
  logic        admit;
  logic        write_now;
  logic [31:0] write_word;
  logic        pop;
  logic        array_holds;
  logic        load_output;
  logic        bypass;
  logic        array_write;
  logic        array_read;
  logic [31:0] read_word;

  // Admit a detection whole, keeping one entry for the done word
  assign admit = detection_valid & (count <= ADMIT_LIMIT);
  assign write_now = search_done | detection_active | admit;

  // Write the five detection words on consecutive cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detection_active <= 1'b0;
      word_index <= 3'd0;
    end else if (admit) begin
      detection_active <= 1'b1;
      word_index <= 3'd1;
    end else if (detection_active) begin
      detection_active <= word_index != 3'd4;
      word_index <= word_index + 3'd1;
    end
  end

  // Count dropped detections over the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detections_dropped <= 8'd0;
    end else if (search_done) begin
      detections_dropped <= 8'd0;
    end else if (detection_valid & ~admit & (detections_dropped != 8'hFF)) begin
      detections_dropped <= detections_dropped + 8'd1;
    end
  end

  // Select the word to write
  assign word_select = detection_active ? word_index : 3'd0;

  always_comb begin
    if (search_done) begin
      write_word = {search_stopped ? 4'hE : 4'hF, detections_dropped, samples_dropped, cut_count};
    end else begin
      case (word_select)
        3'd0:    write_word = detection_words[31:0];
        3'd1:    write_word = detection_words[63:32];
        3'd2:    write_word = detection_words[95:64];
        3'd3:    write_word = detection_words[127:96];
        default: write_word = detection_words[159:128];
      endcase
    end
  end

  // FIFO of the output register and 15 entries
  // The oldest word always sits in the output register, so rpt_valid is 1 whenever count is not 0.
  assign pop = rpt_valid & rpt_ready;
  assign array_holds = count > 5'd1;
  assign load_output = ~rpt_valid | pop;
  assign bypass = write_now & load_output & ~array_holds;
  assign array_write = write_now & ~bypass;
  assign array_read = load_output & array_holds;
  assign has_free = ~count[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      count <= count + {4'd0, write_now} - {4'd0, pop};
      if (array_write) begin
        write_pointer <= (write_pointer >= LAST_ENTRY) ? 4'd0 : write_pointer + 4'd1;
      end
      if (array_read) begin
        read_pointer <= (read_pointer >= LAST_ENTRY) ? 4'd0 : read_pointer + 4'd1;
      end
    end
  end

  // Entries, each clocked only when written
  for (genvar slot = 0; slot < ARRAY_WORDS; slot++) begin : g_entry
    logic        selected;
    logic        entry_clk;
    logic [31:0] stored;

    assign selected = array_write & (write_pointer == slot);

    acq_clock_gate u_gate (
      .clk       (clk),
      .enable    (selected),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_word;
    end

    assign entry[slot] = stored;
  end

  // Select the entry to read
  // A pointer of 15 (only a scan load sets it) names no entry and reads as 0, leaving synthesis no X to resolve.
  always_comb begin
    case (read_pointer)
      4'd0:    read_word = entry[0];
      4'd1:    read_word = entry[1];
      4'd2:    read_word = entry[2];
      4'd3:    read_word = entry[3];
      4'd4:    read_word = entry[4];
      4'd5:    read_word = entry[5];
      4'd6:    read_word = entry[6];
      4'd7:    read_word = entry[7];
      4'd8:    read_word = entry[8];
      4'd9:    read_word = entry[9];
      4'd10:   read_word = entry[10];
      4'd11:   read_word = entry[11];
      4'd12:   read_word = entry[12];
      4'd13:   read_word = entry[13];
      4'd14:   read_word = entry[14];
      default: read_word = 32'd0;
    endcase
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= 32'd0;
    end else if (load_output) begin
      rpt_valid <= array_holds | write_now;
      if (array_read) begin
        rpt_data <= read_word;
      end else if (bypass) begin
        rpt_data <= write_word;
      end
    end
  end

endmodule

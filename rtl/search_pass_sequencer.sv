// Pass sequencer and ring read port

module search_pass_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] passes,
  input  logic        stop_pending,
  input  logic [10:0] window_start,
  input  logic        despread_request,
  input  logic [10:0] despread_addr,
  output logic        despread_grant,
  output logic        ring_read_enable,
  output logic [10:0] ring_read_addr,
  output logic        word_capture,
  output logic        filter_word_valid,
  output logic        filter_word_first,
  output logic        despread_word_valid,
  output logic        code_load,
  output logic        code_odd,
  output logic        pass_parity,
  output logic        pass_start,
  output logic        pass_first,
  output logic        pass_last,
  output logic        pass_cut,
  output logic        running,
  output logic [10:0] pass_index
);

  // Send pass_start two cycles after the last block-0 sum
  // Block-0 segment 15 closes with word 256, which is read in pass cycle 256, and its sums
  // leave on ss_* in cycles 263 to 270. pass_start takes the same register stages, so each
  // partition finds every block-0 sum written when the pulse reaches it.
  localparam logic [9:0] START_CYCLE = 10'd271;
  localparam logic [9:0] LAST_READ_CYCLE = 10'd512;
  localparam logic [9:0] LOAD_CYCLE = 10'd1022;

  logic [9:0]  pass_cycle;
  logic        natural_last;
  logic        last_pass;
  logic        start_cycle;
  logic [10:0] base_addr;
  logic [10:0] next_base_addr;
  logic [10:0] filter_addr;
  logic        filter_read;
  logic [2:0]  filter_tag;
  logic [2:0]  first_tag;
  logic [2:0]  despread_tag;

  // Make a pass the last when its pulse finds a stop pending
  // The flag holds from the pulse to the end of the search, so pass_last and last_pass agree over the whole pass.
  assign natural_last = (pass_index == 11'(passes - 12'd1));
  assign last_pass = natural_last | pass_cut;
  assign start_cycle = running & (pass_cycle == START_CYCLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cut <= 1'b0;
    end else if (start) begin
      pass_cut <= 1'b0;
    end else if (start_cycle & stop_pending & !natural_last) begin
      pass_cut <= 1'b1;
    end
  end

  assign pass_parity = pass_index[0];
  assign next_base_addr = !pass_index[0] ? base_addr
                        : (base_addr == 11'd1535) ? 11'd0 : base_addr + 11'd1;

  // Advance the pass cycle and the pass
  // Pass k reads its 513 words from window word k / 2, so the base moves after odd passes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass_cycle <= '0;
      pass_index <= '0;
      base_addr <= '0;
    end else if (start) begin
      running <= 1'b1;
      pass_cycle <= '0;
      pass_index <= '0;
      base_addr <= window_start;
    end else if (running) begin
      pass_cycle <= pass_cycle + 10'd1;
      if (pass_cycle == 10'd1023) begin
        running <= !last_pass;
        pass_index <= pass_index + 11'd1;
        base_addr <= next_base_addr;
      end
    end
  end

  // Load the pilot code before each pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_load <= 1'b0;
      code_odd <= 1'b0;
    end else begin
      code_load <= start | (running & (pass_cycle == LOAD_CYCLE) & !last_pass);
      code_odd <= !start & !pass_index[0];
    end
  end

  // Pulse the pass start with its flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_first <= 1'b0;
      pass_last <= 1'b0;
    end else begin
      pass_start <= running & (pass_cycle == START_CYCLE);
      pass_first <= running & (pass_cycle == START_CYCLE) & (pass_index == 11'd0);
      pass_last <= running & (pass_cycle == START_CYCLE) & (last_pass | stop_pending);
    end
  end

  // Give the matched filter cycles 0 to 512 and the despreader the rest
  assign filter_read = running & (pass_cycle <= LAST_READ_CYCLE);
  assign despread_grant = despread_request & !filter_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_addr <= '0;
    end else if (running && pass_cycle == 10'd1023) begin
      filter_addr <= next_base_addr;
    end else if (start) begin
      filter_addr <= window_start;
    end else if (filter_read) begin
      filter_addr <= (filter_addr == 11'd1535) ? 11'd0 : filter_addr + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_read_enable <= 1'b0;
      ring_read_addr <= '0;
    end else begin
      ring_read_enable <= filter_read | despread_grant;
      if (filter_read) begin
        ring_read_addr <= filter_addr;
      end else if (despread_grant) begin
        ring_read_addr <= despread_addr;
      end
    end
  end

  // Tag each read until its word reaches the entry register
  // Data requested in cycle t arrives in cycle t + 2 and is registered once more.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_tag <= '0;
      despread_tag <= '0;
      first_tag <= '0;
      filter_word_valid <= 1'b0;
      filter_word_first <= 1'b0;
      despread_word_valid <= 1'b0;
    end else begin
      filter_tag <= {filter_tag[1:0], filter_read};
      despread_tag <= {despread_tag[1:0], despread_grant};
      first_tag <= {first_tag[1:0], filter_read & (pass_cycle == 10'd0)};
      filter_word_valid <= filter_tag[2];
      filter_word_first <= first_tag[2];
      despread_word_valid <= despread_tag[2];
    end
  end

  assign word_capture = filter_tag[2] | despread_tag[2];

endmodule

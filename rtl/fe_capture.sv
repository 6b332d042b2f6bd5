// Capture control

module fe_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stream_live,
  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic        search_request,
  input  logic        search_waiting,
  input  logic [10:0] words_needed,
  input  logic        report_has_free,
  input  logic        search_finished,
  input  logic        pipeline_busy,
  output logic        entry_valid,
  output logic        restart,
  output logic        ring_frozen,
  output logic [11:0] samples_dropped
);

  localparam logic [10:0] RING_WORDS = 11'd1536;

  logic        capture_closed;
  logic        request_pending;
  logic        request_open;
  logic        restart_owed;
  logic        freeze;
  logic        accepted;
  logic        dropped;
  logic [4:0]  sample_index;
  logic [10:0] held_words;
  logic [11:0] dropped_count;

  // Hold the stream until a new request shows as waiting
  // A search that starts at once must freeze before the first sample word after its request, and search_waiting
  // answers the request one or more cycles later.
  assign sample_ready = ~search_request & ~(request_pending & ~search_waiting) & ~restart_owed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (search_request & ~search_waiting & ~capture_closed) begin
      request_pending <= 1'b1;
    end else if (search_waiting) begin
      request_pending <= 1'b0;
    end
  end

  // Defer a stream reset while a request is on its way to search_waiting
  // The request came first in the stream, so a reset seen after its word 3 must not empty a window that it finds
  // held. The owed restart is made once search_waiting shows whether it froze the ring.
  assign request_open = (search_request | request_pending) & ~search_waiting & ~capture_closed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_owed <= 1'b0;
    end else begin
      restart_owed <= request_open & (restart_owed | ~stream_live);
    end
  end

  // Freeze between two sample words
  // Words are counted as their last sample enters, so the decision follows the stream order, not the pipeline, and
  // a stream reset seen after the freezing word does not block it.
  assign freeze = ~capture_closed & search_waiting & (held_words >= words_needed);

  // Route each sample word to capture or to the drop count
  assign accepted = sample_valid & sample_ready;
  assign entry_valid = accepted & ~capture_closed & ~freeze;
  assign dropped = accepted & (capture_closed | freeze);

  // Restart at the end of a search, or for a stream reset while the ring is open
  assign restart = search_finished | (~capture_closed & ~freeze & ~request_open & (~stream_live | restart_owed));

  // Held words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 5'd0;
      held_words <= 11'd0;
    end else if (restart) begin
      sample_index <= 5'd0;
      held_words <= 11'd0;
    end else if (entry_valid) begin
      sample_index <= sample_index + 5'd1;
      if ((sample_index == 5'd31) & (held_words != RING_WORDS)) begin
        held_words <= held_words + 11'd1;
      end
    end
  end

  // Close capture, then hand the ring over once the last word is written and a report entry is free
  // acq_search starts its first pass on ring_frozen, so a full report FIFO holds the search back without moving
  // the freeze point in the stream.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_closed <= 1'b0;
      ring_frozen <= 1'b0;
    end else if (search_finished) begin
      capture_closed <= 1'b0;
      ring_frozen <= 1'b0;
    end else begin
      capture_closed <= capture_closed | freeze;
      ring_frozen <= ring_frozen | (capture_closed & ~pipeline_busy & report_has_free);
    end
  end

  // Dropped sample words, this cycle's included for the done word
  assign samples_dropped = (dropped_count == 12'hFFF) ? dropped_count : dropped_count + {11'd0, dropped};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= 12'd0;
    end else if (search_finished) begin
      dropped_count <= 12'd0;
    end else begin
      dropped_count <= samples_dropped;
    end
  end

endmodule

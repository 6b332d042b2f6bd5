// Stream FIFO across clk_fe and clk_core

module fe_fifo (
  input  logic        clk_fe,
  input  logic        fe_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [15:0] write_data,
  output logic [3:0]  write_fill,
  output logic        read_valid,
  output logic [15:0] read_data,
  input  logic        read_ready
);

  wire  [7:0][15:0] entry;
  logic [3:0]  write_pointer;
  logic [3:0]  write_gray;
  logic [3:0]  write_next;
  logic [3:0]  write_gray_core;
  logic [3:0]  read_pointer;
  logic [3:0]  read_gray;
  logic [3:0]  read_next;
  logic [3:0]  read_gray_fe;
  logic [3:0]  read_pointer_fe;
  logic        empty;
  logic        take;

  // Write pointer
  assign write_next = write_pointer + 4'd1;

  always_ff @(posedge clk_fe or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_valid) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Entries, each clocked only when written
  for (genvar slot = 0; slot < 8; slot++) begin : g_entry
    logic        selected;
    logic        entry_clk;
    logic [15:0] stored;

    assign selected = write_valid & (write_pointer[2:0] == slot);

    acq_clock_gate u_gate (
      .clk       (clk_fe),
      .enable    (selected),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[slot] = stored;
  end

  // Read pointer into clk_fe
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_sync
    acq_sync2 u_sync (
      .clk      (clk_fe),
      .rst_n    (fe_rst_n),
      .async_in (read_gray[bit_index]),
      .sync_out (read_gray_fe[bit_index])
    );
  end

  // Convert it to binary and count the entries in use
  assign read_pointer_fe[3] = read_gray_fe[3];
  assign read_pointer_fe[2] = read_pointer_fe[3] ^ read_gray_fe[2];
  assign read_pointer_fe[1] = read_pointer_fe[2] ^ read_gray_fe[1];
  assign read_pointer_fe[0] = read_pointer_fe[1] ^ read_gray_fe[0];
  assign write_fill = write_pointer - read_pointer_fe;

  // Write pointer into clk_core
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_sync
    acq_sync2 u_sync (
      .clk      (clk_core),
      .rst_n    (core_rst_n),
      .async_in (write_gray[bit_index]),
      .sync_out (write_gray_core[bit_index])
    );
  end

  // Read into the output register
  // An entry is stable from the write pointer's crossing until the read pointer passes it, so it is read
  // directly across the clock boundary.
  assign empty = read_gray == write_gray_core;
  assign take = ~empty & (~read_valid | read_ready);
  assign read_next = read_pointer + 4'd1;

  // Empty the read side at clk_core edges while the stream is in reset
  // The write side's reset asserts between clk_core edges, so the read side and the write pointer's synchronizers
  // take only the core reset asynchronously. The write pointer has returned to 0 before the flush ends.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      read_valid <= 1'b0;
    end else if (flush) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      read_valid <= 1'b0;
    end else if (take) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      read_data <= entry[read_pointer[2:0]];
    end
  end

endmodule

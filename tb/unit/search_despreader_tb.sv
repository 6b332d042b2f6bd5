// Despreader testbench

module search_despreader_tb;

  import search_reference_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic [13:0] delay;
  logic [3:0]  rate_index;
  logic [3:0]  bin;
  logic [15:0] rate_base;
  logic [15:0] rate_step;
  logic [14:0] pilot_seed;
  logic [14:0] id_seed;
  logic [10:0] window_start;
  logic        read_request;
  logic [10:0] read_addr;
  logic        read_grant;
  logic        word_valid;
  logic [63:0] word;
  logic        busy;
  logic        done;
  logic [47:0] id_word;

  logic [63:0] ring [1536];
  logic [10:0] read_pipe [4];
  logic [3:0]  valid_pipe;
  int          cycle;
  int          period_offset;
  bit          filter_windows;
  int          errors;
  int          reads;

  search_despreader dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .delay        (delay),
    .rate_index   (rate_index),
    .bin          (bin),
    .rate_base    (rate_base),
    .rate_step    (rate_step),
    .pilot_seed   (pilot_seed),
    .id_seed      (id_seed),
    .window_start (window_start),
    .read_request (read_request),
    .read_addr    (read_addr),
    .read_grant   (read_grant),
    .word_valid   (word_valid),
    .word         (word),
    .busy         (busy),
    .done         (done),
    .id_word      (id_word)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // Grant reads outside the matched filter's cycles 0 to 512 of each 1024
  assign read_grant = read_request & !(filter_windows && ((cycle + period_offset) % 1024) <= 512);

  // Return each granted word four cycles later, as the ring and the entry register do
  always @(posedge clk) begin
    cycle <= cycle + 1;
    valid_pipe <= {valid_pipe[2:0], read_grant};
    read_pipe[0] <= read_addr;
    for (int i = 1; i < 4; i++) begin
      read_pipe[i] <= read_pipe[i - 1];
    end
    if (read_grant) begin
      reads <= reads + 1;
    end
  end

  assign word_valid = valid_pipe[3];
  assign word = valid_pipe[3] ? ring[read_pipe[3]] : 'x;

  // Run one despread and compare the ID word with the specification's
  task automatic run(input int d0, input int f, input int r, input int windows, input string name);
    logic [63:0] window[];
    logic [47:0] expected;
    logic [15:0] rate;
    int cycles;
    window = new[1536];
    foreach (window[w]) begin
      window[w] = ring[(int'(window_start) + w) % 1536];
    end
    rate = rate_base + 16'(r) * rate_step;
    expected = despread(window, d0, f, rate, pilot_seed, id_seed);
    filter_windows = (windows != 0);
    period_offset = $urandom_range(0, 1023);
    reads = 0;
    delay = 14'(d0);
    bin = 4'(f);
    rate_index = 4'(r);
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    delay = 'x;
    bin = 'x;
    rate_index = 'x;
    cycles = 1;
    while (!done && cycles < 3000) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    @(posedge clk);
    #1;
    if (id_word !== expected || busy || reads != 385) begin
      $display("%s: D0 %0d F %0d r %0d: ID %h, expected %h, %0d reads", name, d0, f, r, id_word, expected, reads);
      errors++;
    end
    $display("search_despreader_tb: %s: D0 %0d bin %0d rate %h, %0d cycles, ID %h", name, d0, f, rate, cycles,
             id_word);
  endtask

  // Write a burst at delay d0 into the window: pilot plus the ID code signed by each bit
  task automatic write_burst(input int d0, input int f, input real carrier, input logic [47:0] id_value,
                             input real noise);
    bit pilot[];
    bit id[];
    code_bits(pilot_seed, 8192, pilot);
    code_bits(id_seed, 6144, id);
    for (int n = 0; n < 8192; n++) begin
      real amplitude;
      real phase;
      real value_i;
      real value_q;
      int position;
      int address;
      amplitude = pilot[n] ? -1.0 : 1.0;
      if (n < 6144) begin
        amplitude += (id[n] ^ id_value[47 - n / 128]) ? -1.0 : 1.0;
      end
      phase = 2.0 * 3.14159265358979 * (f * n / 4096.0 + carrier);
      value_i = amplitude * $cos(phase) + noise * ($urandom_range(0, 1000) / 500.0 - 1.0);
      value_q = amplitude * $sin(phase) + noise * ($urandom_range(0, 1000) / 500.0 - 1.0);
      position = d0 + n;
      address = (int'(window_start) + position / 16) % 1536;
      ring[address][4 * (position % 16) +: 4] = {value_i < 0.0, (value_i > 1.2 || value_i < -1.2),
                                                  value_q < 0.0, (value_q > 1.2 || value_q < -1.2)};
    end
  endtask

  initial begin
    logic [47:0] id_value;
    errors = 0;
    cycle = 0;
    valid_pipe = '0;
    rst_n = 1'b0;
    start = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    foreach (ring[a]) begin
      ring[a] = {$urandom, $urandom};
    end

    // Random samples: every rounding and every decision is compared exactly
    for (int trial = 0; trial < 16; trial++) begin
      pilot_seed = 15'($urandom_range(0, 32767));
      id_seed = 15'($urandom_range(0, 32767));
      rate_base = 16'($urandom);
      rate_step = 16'($urandom);
      window_start = 11'((trial % 4 == 0) ? $urandom_range(1400, 1535) : $urandom_range(0, 1535));
      run($urandom_range(0, 16383) % (trial < 8 ? 128 : 16384 - 6144 - 16), $urandom_range(0, 15),
          $urandom_range(0, 15), trial % 2, "random");
    end

    // Bursts at carrier phases 0, 90, 180 and 270 degrees, with a Doppler between zero and the bin
    for (int trial = 0; trial < 4; trial++) begin
      pilot_seed = 15'h0001;
      id_seed = 15'h4000;
      rate_base = 16'd0;
      rate_step = 16'd0;
      window_start = 11'(1530 - 100 * trial);
      id_value = {$urandom, $urandom};
      write_burst(77 + trial, 3, 0.25 * trial, id_value, 0.3);
      run(77 + trial, 3, 0, trial % 2, "burst");
      if (id_word !== id_value) begin
        $display("burst at phase %0d: ID %h, sent %h", 90 * trial, id_word, id_value);
        errors++;
      end
    end

    $display("search_despreader_tb: 20 despreads, %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule

// Merge testbench

module search_merge_tb;

  logic         clk;
  logic         rst_n;
  logic         search_start;
  logic [20:0]  threshold;
  logic [127:0] cand_data;
  logic [3:0]   cand_valid;
  logic         take;
  logic         powers_free;
  logic         pending;
  logic         holding;
  logic [11:0]  records;
  logic [13:0]  delay;
  logic [3:0]   rate_index;
  logic [3:0]   bin;
  logic         lower_missing;
  logic         upper_missing;
  logic [31:0]  peak;
  logic [31:0]  delay_lower;
  logic [31:0]  delay_upper;
  logic [31:0]  doppler_lower;
  logic [31:0]  doppler_upper;
  logic [31:0]  record [4][6];
  int           errors;
  int           detections;
  bit           lane7_declared;

  search_merge dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .search_start  (search_start),
    .running       (1'b1),
    .threshold     (threshold),
    .cand_data     (cand_data),
    .cand_valid    (cand_valid),
    .take          (take),
    .powers_free   (powers_free),
    .pending       (pending),
    .holding       (holding),
    .records       (records),
    .delay         (delay),
    .rate_index    (rate_index),
    .bin           (bin),
    .lower_missing (lower_missing),
    .upper_missing (upper_missing),
    .peak          (peak),
    .delay_lower   (delay_lower),
    .delay_upper   (delay_upper),
    .doppler_lower (doppler_lower),
    .doppler_upper (doppler_upper)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // Draw powers that often tie
  function automatic logic [31:0] power(input int style);
    case (style % 4)
      0: return 32'($urandom_range(1000, 1003)) << 11;
      1: return $urandom;
      2: return 32'($urandom_range(0, 3));
      default: return 32'hFFFF_FFFF - 32'($urandom_range(0, 1));
    endcase
  endfunction

  // Send one pass's four records and check the merge's choice
  task automatic send_pass(input int pass, input int style);
    int best;
    int best_lane;
    int lane;
    bit detect;
    logic [31:0] best_peak;
    for (int n = 0; n < 4; n++) begin
      record[n][0] = {21'd0, 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), 3'($urandom_range(0, 7)),
                      2'($urandom_range(0, 3)), 4'($urandom_range(0, 15))};
      if (style % 5 == 0) begin
        record[n][0][8:6] = 3'((n % 2 == 0) ? 7 : 0);
      end
      record[n][1] = power(style);
      for (int w = 2; w < 6; w++) begin
        case ($urandom_range(0, 3))
          0: record[n][w] = record[n][1];
          1: record[n][w] = (record[n][1] > 0) ? record[n][1] - 1 : 0;
          2: record[n][w] = record[n][1] + 1;
          default: record[n][w] = $urandom;
        endcase
      end
    end

    // Rank: power, then the higher lane, then the lower rate (the lower partition)
    best = 0;
    for (int n = 1; n < 4; n++) begin
      if (record[n][1] > record[best][1]
          || (record[n][1] == record[best][1] && record[n][0][8:6] > record[best][0][8:6])) begin
        best = n;
      end
    end
    best_peak = record[best][1];
    best_lane = record[best][0][8:6];
    detect = (longint'(best_peak) >= longint'(threshold) * 2048) && best_peak >= record[best][2]
             && best_peak > record[best][3] && !(best_lane == 0 && lane7_declared);
    lane7_declared = detect && best_lane == 7;

    for (int w = 0; w < 6; w++) begin
      for (int n = 0; n < 4; n++) begin
        cand_data[32 * n +: 32] = record[n][w];
      end
      cand_valid = 4'hF;
      @(posedge clk);
      #1;
    end
    cand_valid = 4'h0;
    cand_data = 'x;
    repeat (3) @(posedge clk);
    #1;
    if (pending !== detect || records !== 12'(pass + 1)) begin
      $display("pass %0d: pending %b, expected %b, records %0d", pass, pending, detect, records);
      errors++;
    end
    if (detect) begin
      detections++;
      lane = best_lane;
      if (delay !== 14'(8 * pass + lane) || rate_index !== 4'(4 * best + record[best][0][5:4])
          || bin !== record[best][0][3:0] || lower_missing !== record[best][0][9]
          || upper_missing !== record[best][0][10] || peak !== best_peak || delay_lower !== record[best][2]
          || delay_upper !== record[best][3] || doppler_lower !== record[best][4]
          || doppler_upper !== record[best][5]) begin
        $display("pass %0d: wrong cell: delay %0d rate %0d bin %0d peak %h", pass, delay, rate_index, bin, peak);
        errors++;
      end

      // Hand it over, keep the powers a few cycles, then free them
      take = 1'b1;
      @(posedge clk);
      #1;
      take = 1'b0;
      if (pending || !holding) begin
        errors++;
      end
      repeat (5) @(posedge clk);
      #1;
      powers_free = 1'b1;
      @(posedge clk);
      #1;
      powers_free = 1'b0;
      if (holding) begin
        errors++;
      end
    end else if (holding) begin
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    detections = 0;
    rst_n = 1'b0;
    search_start = 1'b0;
    cand_valid = 4'h0;
    take = 1'b0;
    powers_free = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int search = 0; search < 40; search++) begin
      threshold = (search % 3 == 0) ? 21'd1001 : 21'($urandom_range(0, 3));
      search_start = 1'b1;
      lane7_declared = 1'b0;
      @(posedge clk);
      #1;
      search_start = 1'b0;
      for (int pass = 0; pass < 50; pass++) begin
        send_pass(pass, search + pass);
      end
    end
    $display("search_merge_tb: 2000 passes, %0d detections, %0d errors", detections, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule

// Packet parser and configuration registers unit test
`timescale 1ns/1ps

module fe_parser_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        stream_live = 1'b0;
  logic        word_valid = 1'b0;
  logic [15:0] word_data = '0;
  logic        word_ready;
  logic        sample_valid;
  logic        sample_ready = 1'b1;
  logic        search_done = 1'b0;
  logic        write_valid;
  logic [6:0]  write_addr;
  logic [20:0] write_value;
  logic [7:0]  cut_count;
  logic        search_request;
  logic [11:0] search_passes;
  logic [20:0] threshold;
  logic [14:0] pilot_seed;
  logic [14:0] id_seed;
  logic [15:0] rate_base;
  logic [15:0] rate_step;
  logic [15:0] requant_level;

  // Reference model
  logic [20:0] model_register [1:7];
  logic [20:0] model_pending_value;
  logic [6:0]  model_pending_addr;
  logic        model_pending = 1'b0;
  logic        model_request = 1'b0;
  int          model_state = 0;
  logic [6:0]  model_addr;
  logic [20:0] model_value;
  int          model_cuts = 0;
  logic        model_cut;
  int          done_percent = 0;
  int          done_words = 0;
  int          done_cuts = 0;
  logic [15:0] sent_samples [$];
  int          ready_percent = 100;
  int          errors = 0;
  int          writes = 0;
  int          requests = 0;
  int          samples = 0;

  fe_parser u_parser (
    .clk          (clk),
    .rst_n        (rst_n),
    .stream_live  (stream_live),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_ready   (word_ready),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .search_done  (search_done),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_value  (write_value),
    .cut_count    (cut_count)
  );

  top_config u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_value    (write_value),
    .search_request (search_request),
    .search_passes  (search_passes),
    .threshold      (threshold),
    .pilot_seed     (pilot_seed),
    .id_seed        (id_seed),
    .rate_base      (rate_base),
    .rate_step      (rate_step),
    .requant_level  (requant_level)
  );

  always #4.1665 clk = ~clk;

  function automatic logic [20:0] width_mask(input int addr);
    case (addr)
      1:       return 21'h000FFF;
      2:       return 21'h1FFFFF;
      3:       return 21'h007FFF;
      4:       return 21'h007FFF;
      default: return 21'h00FFFF;
    endcase
  endfunction

  task automatic reset_model();
    model_register[1] = 21'd16;
    model_register[2] = 21'h000100;
    model_register[3] = 21'h33DB;
    model_register[4] = 21'h02DE;
    model_register[5] = 21'd0;
    model_register[6] = 21'd0;
    model_register[7] = 21'd2048;
    model_pending = 1'b0;
    model_request = 1'b0;
    model_state = 0;
    model_cuts = 0;
  endtask

  // Step the model on each edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (model_pending) begin
        if (model_pending_addr >= 1 && model_pending_addr <= 7) begin
          model_register[model_pending_addr] = model_pending_value & width_mask(model_pending_addr);
        end
      end
      model_pending = 1'b0;
      model_request = 1'b0;
      model_cut = 1'b0;
      if (!stream_live) begin
        model_cut = (model_state != 0);
        model_state = 0;
      end else if (word_valid && sample_ready) begin
        if (word_data[15:8] != 8'h80) begin
          if (sent_samples.size() == 0 || sent_samples[0] !== word_data) begin
            $display("FAIL sample %h out of order at %0t", word_data, $time);
            errors++;
          end else begin
            void'(sent_samples.pop_front());
          end
          if (sample_valid !== 1'b1) begin
            $display("FAIL sample_valid low for a sample at %0t", $time);
            errors++;
          end
          samples++;
        end else begin
          if (sample_valid !== 1'b0) begin
            $display("FAIL sample_valid high for a packet word at %0t", $time);
            errors++;
          end
          if (word_data[7]) begin
            model_cut = (model_state != 0);
            model_state = 1;
            model_addr = word_data[6:0];
          end else if (model_state != 0) begin
            model_value = {model_value[13:0], word_data[6:0]};
            if (model_state == 3) begin
              model_pending = 1'b1;
              model_pending_addr = model_addr;
              model_pending_value = model_value;
              model_request = (model_addr == 7'h08) && model_value[0];
              model_state = 0;
              writes++;
            end else begin
              model_state++;
            end
          end
        end
      end

      // The done word reads the count before this edge; a cut in its cycle opens the next count
      if (search_done) begin
        if (cut_count !== 8'(model_cuts)) begin
          $display("FAIL done word reads cut_count %0d, expected %0d at %0t", cut_count, model_cuts, $time);
          errors++;
        end
        done_words++;
        done_cuts += model_cut;
        model_cuts = model_cut;
      end else if (model_cut && model_cuts < 255) begin
        model_cuts++;
      end
    end
  end

  // Compare outputs after each edge
  always @(posedge clk) begin
    #0.5;
    if (rst_n) begin
      if (cut_count !== 8'(model_cuts)) begin
        $display("FAIL cut_count %0d, expected %0d at %0t", cut_count, model_cuts, $time);
        errors++;
      end
      if (search_request !== model_request) begin
        $display("FAIL search_request %b, expected %b at %0t", search_request, model_request, $time);
        errors++;
      end
      if (search_request) begin
        requests++;
      end
      if (search_passes !== model_register[1][11:0] || threshold !== model_register[2] ||
          pilot_seed !== model_register[3][14:0] || id_seed !== model_register[4][14:0] ||
          rate_base !== model_register[5][15:0] || rate_step !== model_register[6][15:0] ||
          requant_level !== model_register[7][15:0]) begin
        $display("FAIL registers differ from the model at %0t", $time);
        errors++;
      end
    end
  end

  // Random stalls from capture, and done words of the search at random
  always @(negedge clk) begin
    sample_ready = ($urandom_range(99) < ready_percent);
    if (done_percent != 0) begin
      search_done = ($urandom_range(99) < done_percent);
    end
  end

  // Present a word, a stream reset or neither in a cycle with search_done, and check the count on both sides of it
  task automatic done_cycle(input logic with_word, input logic [15:0] word, input logic drop_live,
                            input int count_before, input int count_after, input string what);
    @(negedge clk);
    search_done = 1'b1;
    word_valid = with_word;
    word_data = word;
    if (drop_live) begin
      stream_live = 1'b0;
    end
    #1;
    if (cut_count !== 8'(count_before)) begin
      $display("FAIL %s: cut_count %0d in the done word's cycle, expected %0d", what, cut_count, count_before);
      errors++;
    end
    @(posedge clk);
    #0.5;
    if (cut_count !== 8'(count_after)) begin
      $display("FAIL %s: cut_count %0d after the done word, expected %0d", what, cut_count, count_after);
      errors++;
    end
    @(negedge clk);
    search_done = 1'b0;
    word_valid = 1'b0;
    stream_live = 1'b1;
  endtask

  // Present one word until it is taken
  task automatic send(input logic [15:0] word);
    @(negedge clk);
    word_valid = 1'b1;
    word_data = word;
    if (word[15:8] != 8'h80) begin
      sent_samples.push_back(word);
    end
    do begin
      @(posedge clk);
    end while (!(word_ready && stream_live));
    #0.1;
    word_valid = 1'b0;
  endtask

  task automatic send_sample();
    logic [7:0] sample_i;
    do begin
      sample_i = 8'($urandom);
    end while (sample_i == 8'h80);
    send({sample_i, 8'($urandom)});
  endtask

  task automatic send_packet(input logic [6:0] addr, input logic [20:0] value, input int sample_percent);
    send({8'h80, 1'b1, addr});
    for (int word = 0; word < 3; word++) begin
      while ($urandom_range(99) < sample_percent) begin
        send_sample();
      end
      send({8'h80, 1'b0, value[20 - 7 * word -: 7]});
    end
  endtask

  initial begin
    reset_model();
    #1;
    rst_n = 1'b0;
    #20;
    @(negedge clk);
    rst_n = 1'b1;
    stream_live = 1'b1;

    $display("fe_parser: reset values");
    repeat (2) @(posedge clk);

    $display("fe_parser: one write to each address, word 3 takes effect one cycle after it is parsed");
    for (int addr = 0; addr < 10; addr++) begin
      send_packet(7'(addr), 21'($urandom), 0);
      repeat (3) @(posedge clk);
    end
    send_packet(7'h08, 21'h000001, 0);
    send_packet(7'h08, 21'h1FFFFE, 0);
    send_packet(7'h7F, 21'h1FFFFF, 0);

    $display("fe_parser: random packets with samples between their words, random stalls and done words");
    ready_percent = 60;
    done_percent = 3;
    for (int index = 0; index < 400; index++) begin
      case ($urandom_range(9))
        0, 1, 2: send_sample();
        3:       send({8'h80, 1'b0, 7'($urandom)});
        4:       send({8'h80, 1'b1, 7'($urandom)});
        default: send_packet(7'($urandom_range(9)), 21'($urandom), 30);
      endcase
    end

    $display("fe_parser: stream reset in mid-packet");
    ready_percent = 100;
    done_percent = 0;
    @(negedge clk);
    search_done = 1'b0;
    for (int index = 0; index < 20; index++) begin
      send({8'h80, 1'b1, 7'h07});
      send({8'h80, 1'b0, 7'h00});
      if (index % 2) begin
        send({8'h80, 1'b0, 7'h11});
      end
      @(negedge clk);
      stream_live = 1'b0;
      repeat ($urandom_range(3, 1)) @(negedge clk);
      stream_live = 1'b1;
      send({8'h80, 1'b0, 7'h22});
      send_sample();
      send_packet(7'h07, 21'($urandom), 0);
    end

    $display("fe_parser: cut count saturates at 255");
    for (int index = 0; index < 260; index++) begin
      send({8'h80, 1'b1, 7'h02});
    end
    send_packet(7'h02, 21'h0ABCDE, 0);
    repeat (3) @(posedge clk);

    // Each done word counts the cuts before its own cycle, and a cut in its cycle starts the next count at 1
    $display("fe_parser: cuts in the cycles around a done word");
    done_cycle(1'b0, 16'h0, 1'b0, 255, 0, "done word at saturation");
    send({8'h80, 1'b1, 7'h03});
    send({8'h80, 1'b1, 7'h03});
    done_cycle(1'b1, {8'h80, 1'b1, 7'h04}, 1'b0, 1, 1, "header cut in the done word's cycle");
    done_cycle(1'b1, {8'h80, 1'b1, 7'h04}, 1'b0, 1, 1, "header cut in two done cycles in a row");
    send({8'h80, 1'b1, 7'h05});
    done_cycle(1'b0, 16'h0, 1'b0, 2, 0, "header cut in the cycle before the done word");
    done_cycle(1'b1, {8'h80, 1'b0, 7'h01}, 1'b0, 0, 0, "packet word without a cut in the done word's cycle");
    send({8'h80, 1'b1, 7'h06});
    repeat (2) @(posedge clk);
    done_cycle(1'b0, 16'h0, 1'b1, 1, 1, "stream reset inside a packet in the done word's cycle");
    send({8'h80, 1'b1, 7'h06});
    done_cycle(1'b0, 16'h0, 1'b1, 1, 1, "stream reset inside a packet right after a header");
    done_cycle(1'b0, 16'h0, 1'b1, 1, 0, "stream reset with the parser idle in the done word's cycle");
    for (int index = 0; index < 300; index++) begin
      send({8'h80, 1'b1, 7'h02});
    end
    done_cycle(1'b1, {8'h80, 1'b1, 7'h02}, 1'b0, 255, 1, "header cut in the done word's cycle at saturation");
    send_packet(7'h02, 21'h0ABCDE, 0);
    repeat (3) @(posedge clk);

    $display("fe_parser: core reset in mid-packet");
    send({8'h80, 1'b1, 7'h05});
    send({8'h80, 1'b0, 7'h01});
    @(negedge clk);
    rst_n = 1'b0;
    reset_model();
    #20;
    @(negedge clk);
    rst_n = 1'b1;
    send({8'h80, 1'b0, 7'h02});
    send({8'h80, 1'b0, 7'h03});
    send_packet(7'h06, 21'h012345, 0);
    repeat (3) @(posedge clk);
    $finish;
  end

  final begin
    $display("fe_parser: %0d writes, %0d search requests, %0d samples, %0d done words (%0d with a cut in their cycle)",
             writes, requests, samples, done_words, done_cuts);
    if (errors == 0 && writes > 200 && requests > 2 && samples > 100 && sent_samples.size() == 0
        && done_cuts >= 5) begin
      $display("TEST PASS fe_parser");
    end else begin
      $display("TEST FAIL fe_parser (%0d errors)", errors);
    end
  end

endmodule

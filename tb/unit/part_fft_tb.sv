// Streaming FFT unit bench

`timescale 1ns/1ps

module part_fft_tb;

  localparam int FRAMES = 200;
  localparam int LATENCY = 21;
  localparam int LEAD = 7;
  localparam real PI = 3.14159265358979323846;

  logic               clk = 1'b0;
  logic [3:0]         next_position = '0;
  logic signed [11:0] in_i = '0;
  logic signed [11:0] in_q = '0;
  logic signed [15:0] bin_i;
  logic signed [15:0] bin_q;
  int                 u_i [FRAMES][16];
  int                 u_q [FRAMES][16];
  longint             want_i [FRAMES][16];
  longint             want_q [FRAMES][16];
  int                 twiddle_cos [16];
  int                 twiddle_sin [16];
  int                 errors = 0;
  int                 checked = 0;
  int                 seed = 1;

  part_fft dut (
    .clk           (clk),
    .next_position (next_position),
    .in_i          (in_i),
    .in_q          (in_q),
    .bin_i         (bin_i),
    .bin_q         (bin_q)
  );

  always #4.1665 clk = ~clk;

  // Round half away from zero
  function automatic int round_away(real value);
    if (value >= 0.0) begin
      return $rtoi(value + 0.5);
    end
    return -$rtoi(-value + 0.5);
  endfunction

  // Multiply by (-j)^n
  task automatic rotate_minus_j(input longint re, input longint im, input int n, output longint out_re, output longint out_im);
    case (n % 4)
      0: begin
        out_re = re;
        out_im = im;
      end
      1: begin
        out_re = im;
        out_im = -re;
      end
      2: begin
        out_re = -re;
        out_im = -im;
      end
      default: begin
        out_re = -im;
        out_im = re;
      end
    endcase
  endtask

  // Two radix-4 stages with one rounded twiddle, as the specification defines them
  task automatic reference(input int frame);
    longint a_i;
    longint a_q;
    longint b_i [4][4];
    longint b_q [4][4];
    longint term_i;
    longint term_q;
    int     m;
    for (int s2 = 0; s2 < 4; s2++) begin
      for (int f1 = 0; f1 < 4; f1++) begin
        a_i = 0;
        a_q = 0;
        for (int s1 = 0; s1 < 4; s1++) begin
          rotate_minus_j(u_i[frame][4 * s1 + s2], u_q[frame][4 * s1 + s2], s1 * f1, term_i, term_q);
          a_i += term_i;
          a_q += term_q;
        end
        m = s2 * f1;
        b_i[s2][f1] = (a_i * twiddle_cos[m] + a_q * twiddle_sin[m]) >>> 10;
        b_q[s2][f1] = (a_q * twiddle_cos[m] - a_i * twiddle_sin[m]) >>> 10;
      end
    end
    for (int f1 = 0; f1 < 4; f1++) begin
      for (int f2 = 0; f2 < 4; f2++) begin
        want_i[frame][f1 + 4 * f2] = 0;
        want_q[frame][f1 + 4 * f2] = 0;
        for (int s2 = 0; s2 < 4; s2++) begin
          rotate_minus_j(b_i[s2][f1], b_q[s2][f1], s2 * f2, term_i, term_q);
          want_i[frame][f1 + 4 * f2] += term_i;
          want_q[frame][f1 + 4 * f2] += term_q;
        end
      end
    end
  endtask

  // Make frames: random, full-scale corners and single tones
  task automatic make_frames();
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int s = 0; s < 16; s++) begin
        case (frame % 4)
          0: begin
            u_i[frame][s] = $urandom_range(0, 1536) - 768;
            u_q[frame][s] = $urandom_range(0, 1536) - 768;
          end
          1: begin
            u_i[frame][s] = ($urandom_range(0, 1) == 1) ? 768 : -768;
            u_q[frame][s] = ($urandom_range(0, 1) == 1) ? 768 : -768;
          end
          2: begin
            u_i[frame][s] = round_away(1080.0 * $cos(2.0 * PI * (frame / 4 % 16) * s / 16.0));
            u_q[frame][s] = round_away(1080.0 * $sin(2.0 * PI * (frame / 4 % 16) * s / 16.0));
          end
          default: begin
            u_i[frame][s] = frame % 8 == 3 ? 768 : -768;
            u_q[frame][s] = frame % 8 == 3 ? -768 : 768;
          end
        endcase
      end
      reference(frame);
    end
  endtask

  // Drive the frames without a gap; the input in cycle n has position n - LEAD
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int m = 0; m < 16; m++) begin
      twiddle_cos[m] = round_away(1024.0 * $cos(2.0 * PI * m / 16.0));
      twiddle_sin[m] = round_away(1024.0 * $sin(2.0 * PI * m / 16.0));
    end
    make_frames();
    $display("%0d frames made", FRAMES);
    for (int n = 0; n < LEAD + FRAMES * 16 + LATENCY + 2; n++) begin
      @(negedge clk);
      if (n >= LEAD && n < LEAD + FRAMES * 16) begin
        in_i = 12'(u_i[(n - LEAD) / 16][(n - LEAD) % 16]);
        in_q = 12'(u_q[(n - LEAD) / 16][(n - LEAD) % 16]);
      end else begin
        in_i = 12'($urandom);
        in_q = 12'($urandom);
      end
      next_position = 4'(n + 1 - LEAD);
    end
    $display("%0d bins checked, %0d errors", checked, errors);
    if (errors == 0 && checked == FRAMES * 16) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Check the bins in bit-reversed order, LATENCY cycles after their input position
  // The check samples the output register at the edge that loads it, so it sees the value one cycle old.
  int cycle = 0;
  always @(posedge clk) begin
    int index;
    int frame;
    int bin;
    cycle <= cycle + 1;
    index = cycle - LEAD - LATENCY - 1;
    if (index >= 0 && index < FRAMES * 16) begin
      frame = index / 16;
      bin = {index[0], index[1], index[2], index[3]};
      checked++;
      if (longint'(bin_i) != want_i[frame][bin] || longint'(bin_q) != want_q[frame][bin]) begin
        $display("BENCH FAIL frame %0d bin %0d: %0d %0d, expected %0d %0d", frame, bin, bin_i, bin_q,
                 want_i[frame][bin], want_q[frame][bin]);
        errors++;
      end
    end
  end

endmodule

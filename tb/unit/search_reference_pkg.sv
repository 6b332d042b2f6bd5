// Search reference arithmetic

package search_reference_pkg;

  // Step the code generator once
  function automatic logic [14:0] code_step(input logic [14:0] state);
    return {state[0] ^ state[1], state[14:1]};
  endfunction

  // Return chip c as a bit (1 means -1), for c from 0
  function automatic void code_bits(input logic [14:0] seed, input int count, ref bit chips[]);
    logic [14:0] state;
    state = (seed == 15'd0) ? 15'd1 : seed;
    chips = new[count];
    for (int c = 0; c < count; c++) begin
      chips[c] = state[0];
      state = code_step(state);
    end
  endfunction

  // Decode one 4-bit sample of a ring word
  function automatic int component(input logic sign, input logic magnitude);
    int value;
    value = magnitude ? 3 : 1;
    return sign ? -value : value;
  endfunction

  function automatic int sample_i(input logic [63:0] word, input int index);
    return component(word[4 * index + 3], word[4 * index + 2]);
  endfunction

  function automatic int sample_q(input logic [63:0] word, input int index);
    return component(word[4 * index + 1], word[4 * index]);
  endfunction

  // Round half away from zero
  function automatic int round_away(input real value);
    if (value >= 0.0) begin
      return $rtoi(value + 0.5);
    end
    return -$rtoi(-value + 0.5);
  endfunction

  function automatic int table_cosine(input int entry);
    return round_away(511.0 * $cos(2.0 * 3.14159265358979323846 * entry / 256.0));
  endfunction

  function automatic int table_sine(input int entry);
    return round_away(511.0 * $sin(2.0 * 3.14159265358979323846 * entry / 256.0));
  endfunction

  // Parabolic offset in 1/256 cell
  function automatic int offset(input longint peak, input longint lower, input longint upper);
    longint slope;
    longint curvature;
    longint quotient;
    slope = upper - lower;
    curvature = 2 * (2 * peak - lower - upper);
    if (curvature <= 0) begin
      return 0;
    end
    quotient = (256 * (slope < 0 ? -slope : slope)) / curvature;
    if (quotient > 128) begin
      quotient = 128;
    end
    return int'(slope < 0 ? -quotient : quotient);
  endfunction

  // Despread the 48 ID bits at delay d0 of a window of samples
  function automatic logic [47:0] despread(input logic [63:0] window[], input int d0, input int bin,
                                          input logic [15:0] rate, input logic [14:0] pilot_seed,
                                          input logic [14:0] id_seed);
    bit pilot[];
    bit id[];
    longint pilot_i;
    longint pilot_q;
    longint id_i;
    longint id_q;
    longint metric;
    longint rate_signed;
    longint centre;
    longint chirp;
    int group_pilot_i;
    int group_pilot_q;
    int group_id_i;
    int group_id_q;
    int psi;
    int entry;
    int cosine;
    int sine;
    int f_signed;
    int n;
    int yi;
    int yq;
    logic [47:0] result;
    code_bits(pilot_seed, 8192, pilot);
    code_bits(id_seed, 6144, id);
    rate_signed = longint'($signed(rate));
    f_signed = (bin >= 8) ? bin - 16 : bin;
    pilot_i = 0;
    pilot_q = 0;
    id_i = 0;
    id_q = 0;
    for (int g = 0; g < 384; g++) begin
      group_pilot_i = 0;
      group_pilot_q = 0;
      group_id_i = 0;
      group_id_q = 0;
      for (int i = 0; i < 16; i++) begin
        n = d0 + 16 * g + i;
        yi = sample_i(window[n / 16], n % 16);
        yq = sample_q(window[n / 16], n % 16);
        group_pilot_i += pilot[16 * g + i] ? -yi : yi;
        group_pilot_q += pilot[16 * g + i] ? -yq : yq;
        group_id_i += id[16 * g + i] ? -yi : yi;
        group_id_q += id[16 * g + i] ? -yq : yq;
      end
      centre = 16 * g + 8;
      chirp = (rate_signed * centre * centre) & 64'hFFFF_FFFF;
      psi = int'((16 * f_signed * centre + (chirp >> 16)) & 64'hFFFF);
      entry = ((psi + 128) >> 8) & 255;
      cosine = table_cosine(entry);
      sine = table_sine(entry);
      pilot_i += group_pilot_i * cosine + group_pilot_q * sine;
      pilot_q += group_pilot_q * cosine - group_pilot_i * sine;
      id_i += group_id_i * cosine + group_id_q * sine;
      id_q += group_id_q * cosine - group_id_i * sine;
      if (g % 8 == 7) begin
        metric = id_i * pilot_i + id_q * pilot_q;
        result = {result[46:0], metric < 0};
        pilot_i = 0;
        pilot_q = 0;
        id_i = 0;
        id_q = 0;
      end
    end
    return result;
  endfunction

  // Segment sum S[k][l][b][s] of a window, I in the upper half
  function automatic logic [31:0] segment_sum(input logic [63:0] window[], input int pass, input int lane,
                                             input int segment, ref bit pilot[]);
    int sum_i;
    int sum_q;
    int n;
    sum_i = 0;
    sum_q = 0;
    for (int c = 0; c < 256; c++) begin
      n = 8 * pass + lane + 256 * segment + c;
      sum_i += pilot[256 * segment + c] ? -sample_i(window[n / 16], n % 16) : sample_i(window[n / 16], n % 16);
      sum_q += pilot[256 * segment + c] ? -sample_q(window[n / 16], n % 16) : sample_q(window[n / 16], n % 16);
    end
    return {16'(sum_i), 16'(sum_q)};
  endfunction

endpackage

// Scan chain flush

module scan_flush #(
  parameter int CHAINS = 4,
  parameter int MAX_LENGTH = 1200
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // A chain up to twice the limit is still measured, so that an overlong chain is reported with its length
  localparam int WINDOW = 2 * MAX_LENGTH;
  localparam int PATTERN_BITS = 2 * WINDOW;

  int          length [CHAINS];
  int          ones_seen [CHAINS];
  int          wrong [CHAINS];
  int          checked [CHAINS];
  logic [31:0] state [CHAINS];
  logic        pattern [CHAINS][PATTERN_BITS];

  // Step the pattern generator of one chain
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      ones_seen[chain] = 0;
      wrong[chain] = 0;
      checked[chain] = 0;
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0F1D + 1);
    end

    // Flush zeros through every chain
    // Inputs change and outputs are sampled on the falling edge, half a cycle away from the capturing edge.
    $display("scan: flushing zeros for %0d cycles", WINDOW);
    for (int cycle = 0; cycle < WINDOW; cycle++) begin
      @(negedge clk);
      scan_in = '0;
    end

    // Send a single one and time its arrival at each scan_out
    $display("scan: sending one 1 and timing its arrival");
    @(negedge clk);
    scan_in = '1;
    for (int cycle = 1; cycle <= WINDOW; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] === 1'b1) begin
          ones_seen[chain]++;
          if (length[chain] < 0) begin
            length[chain] = cycle;
          end
        end
      end
      scan_in = '0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d ones %0d", chain, length[chain], ones_seen[chain]);
    end

    // Shift a random pattern and compare each output bit with the input one chain length earlier
    // Bits from before the pattern are the zeros that followed the single one.
    $display("scan: shifting %0d random bits", PATTERN_BITS);
    for (int cycle = 0; cycle < PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        pattern[chain][cycle] = state[chain][7];
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0) begin
          logic expected;
          expected = cycle + 1 >= length[chain] ? pattern[chain][cycle + 1 - length[chain]] : 1'b0;
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d pattern %0d bits checked %0d wrong", chain, checked[chain], wrong[chain]);
    end
    $display("scan: done");
    $finish;
  end

endmodule

// Code generator, 16 chips a cycle

module search_code_generator (
  input  logic        clk,
  input  logic        load,
  input  logic [14:0] seed,
  input  logic        back_eight,
  output logic [15:0] chips
);

  logic [14:0] state;
  logic [14:0] start_state;

  // Step the state once
  function automatic logic [14:0] step_forward(input logic [14:0] value);
    step_forward = {value[0] ^ value[1], value[14:1]};
  endfunction

  // Undo one step
  function automatic logic [14:0] step_back(input logic [14:0] value);
    step_back = {value[13:0], value[14] ^ value[0]};
  endfunction

  // Step the state 16 times
  function automatic logic [14:0] step_forward16(input logic [14:0] value);
    logic [14:0] result;
    result = value;
    for (int i = 0; i < 16; i++) begin
      result = step_forward(result);
    end
    step_forward16 = result;
  endfunction

  // Start 8 chips early when selected
  always_comb begin
    start_state = seed;
    if (back_eight) begin
      for (int i = 0; i < 8; i++) begin
        start_state = step_back(start_state);
      end
    end
  end

  // Load or advance the state
  // The clock is gated to the cycles that load or advance, so the state needs no hold.
  always_ff @(posedge clk) begin
    if (load) begin
      state <= start_state;
    end else begin
      state <= step_forward16(state);
    end
  end

  // Chip c+15 is the feedback of chips c and c+1
  assign chips = {state[0] ^ state[1], state};

endmodule

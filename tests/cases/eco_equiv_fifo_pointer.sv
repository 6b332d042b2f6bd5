// Read pointer of a three-entry FIFO
// Written by hand for tests/test_own_eco_equiv.py.

module fifo_pointer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       read,
  output logic [1:0] pointer
);

  localparam logic [1:0] LAST_ENTRY = 2'd2;

  logic [1:0] read_pointer;

  // Wrap from the last entry to the first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
    end else if (read) begin
      read_pointer <= (read_pointer == LAST_ENTRY) ? 2'd0 : read_pointer + 2'd1;
    end
  end

  assign pointer = read_pointer;

endmodule

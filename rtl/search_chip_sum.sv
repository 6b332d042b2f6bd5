// Sum of 16 despread samples

module search_chip_sum (
  input  logic [15:0] sign,
  input  logic [15:0] magnitude,
  input  logic [15:0] chips,
  input  logic [15:0] selected,
  input  logic [4:0]  selected_count,
  output logic [6:0]  sum
);

  logic [15:0] negative;
  logic [15:0] odd_digit;
  logic [4:0]  negative_count;
  logic [4:0]  odd_count;

  // Count ones in a balanced tree
  function automatic logic [4:0] count_ones(input logic [15:0] value);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, value[2 * i]} + {1'b0, value[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2 * i]} + {1'b0, quads[2 * i + 1]};
    end
    count_ones = {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // Write each product as 2w + 1 with w = -2 x negative + odd digit
  // A sample of value +1, +3, -1 or -3 has w = 0, 1, -1 or -2.
  assign negative = (sign ^ chips) & selected;
  assign odd_digit = (sign ^ chips ^ magnitude) & selected;
  assign negative_count = count_ones(negative);
  assign odd_count = count_ones(odd_digit);

  // Add the included count, the odd digits and the negative weights
  assign sum = {2'b00, selected_count} + {1'b0, odd_count, 1'b0} - {negative_count, 2'b00};

endmodule

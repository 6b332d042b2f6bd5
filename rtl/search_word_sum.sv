// Half sum of 16 despread samples

module search_word_sum (
  input  logic [15:0] sign,
  input  logic [15:0] magnitude,
  input  logic [15:0] chips,
  output logic [5:0]  half_sum
);

  logic [15:0] positive;
  logic [15:0] odd_digit;

  // Write each product v as 2w + 1, with w = -2 (1 - positive) + odd digit
  // Sixteen odd products always give an even sum, so only half of it is kept:
  // sum / 2 = 8 + sum of w = odd digits + 2 x positives - 24.
  assign positive = ~(sign ^ chips);
  assign odd_digit = sign ^ chips ^ magnitude;

  always_comb begin
    half_sum = -6'd24;
    for (int i = 0; i < 16; i++) begin
      half_sum = half_sum + {5'd0, odd_digit[i]} + {4'd0, positive[i], 1'b0};
    end
  end

endmodule

// Dechirp sine and cosine table

module part_sine_table (
  input  logic        [7:0] entry,
  output logic signed [9:0] cosine,
  output logic signed [9:0] sine
);

  logic [1:0] quadrant;
  logic [5:0] offset;
  logic [8:0] rising;
  logic [8:0] falling;

  // Quarter wave
  // Entries are round(511 sin(2 pi i / 256)), rounded half away from zero. Entries 63 and 64 both give 511.
  function automatic logic [8:0] quarter_wave(input logic [6:0] index);
    case (index)
      7'd0: quarter_wave = 9'd0;
      7'd1: quarter_wave = 9'd13;
      7'd2: quarter_wave = 9'd25;
      7'd3: quarter_wave = 9'd38;
      7'd4: quarter_wave = 9'd50;
      7'd5: quarter_wave = 9'd63;
      7'd6: quarter_wave = 9'd75;
      7'd7: quarter_wave = 9'd87;
      7'd8: quarter_wave = 9'd100;
      7'd9: quarter_wave = 9'd112;
      7'd10: quarter_wave = 9'd124;
      7'd11: quarter_wave = 9'd136;
      7'd12: quarter_wave = 9'd148;
      7'd13: quarter_wave = 9'd160;
      7'd14: quarter_wave = 9'd172;
      7'd15: quarter_wave = 9'd184;
      7'd16: quarter_wave = 9'd196;
      7'd17: quarter_wave = 9'd207;
      7'd18: quarter_wave = 9'd218;
      7'd19: quarter_wave = 9'd230;
      7'd20: quarter_wave = 9'd241;
      7'd21: quarter_wave = 9'd252;
      7'd22: quarter_wave = 9'd263;
      7'd23: quarter_wave = 9'd273;
      7'd24: quarter_wave = 9'd284;
      7'd25: quarter_wave = 9'd294;
      7'd26: quarter_wave = 9'd304;
      7'd27: quarter_wave = 9'd314;
      7'd28: quarter_wave = 9'd324;
      7'd29: quarter_wave = 9'd334;
      7'd30: quarter_wave = 9'd343;
      7'd31: quarter_wave = 9'd352;
      7'd32: quarter_wave = 9'd361;
      7'd33: quarter_wave = 9'd370;
      7'd34: quarter_wave = 9'd379;
      7'd35: quarter_wave = 9'd387;
      7'd36: quarter_wave = 9'd395;
      7'd37: quarter_wave = 9'd403;
      7'd38: quarter_wave = 9'd410;
      7'd39: quarter_wave = 9'd418;
      7'd40: quarter_wave = 9'd425;
      7'd41: quarter_wave = 9'd432;
      7'd42: quarter_wave = 9'd438;
      7'd43: quarter_wave = 9'd445;
      7'd44: quarter_wave = 9'd451;
      7'd45: quarter_wave = 9'd456;
      7'd46: quarter_wave = 9'd462;
      7'd47: quarter_wave = 9'd467;
      7'd48: quarter_wave = 9'd472;
      7'd49: quarter_wave = 9'd477;
      7'd50: quarter_wave = 9'd481;
      7'd51: quarter_wave = 9'd485;
      7'd52: quarter_wave = 9'd489;
      7'd53: quarter_wave = 9'd492;
      7'd54: quarter_wave = 9'd496;
      7'd55: quarter_wave = 9'd499;
      7'd56: quarter_wave = 9'd501;
      7'd57: quarter_wave = 9'd503;
      7'd58: quarter_wave = 9'd505;
      7'd59: quarter_wave = 9'd507;
      7'd60: quarter_wave = 9'd509;
      7'd61: quarter_wave = 9'd510;
      7'd62: quarter_wave = 9'd510;
      default: quarter_wave = 9'd511;
    endcase
  endfunction

  // Split the entry
  assign quadrant = entry[7:6];
  assign offset = entry[5:0];

  // Look up both ends of the quarter
  assign rising = quarter_wave({1'b0, offset});
  assign falling = quarter_wave(7'd64 - {1'b0, offset});

  // Fold into four quadrants
  // The cosine leads the sine by one quadrant.
  always_comb begin
    case (quadrant)
      2'd0: begin
        sine = $signed({1'b0, rising});
        cosine = $signed({1'b0, falling});
      end
      2'd1: begin
        sine = $signed({1'b0, falling});
        cosine = -$signed({1'b0, rising});
      end
      2'd2: begin
        sine = -$signed({1'b0, rising});
        cosine = -$signed({1'b0, falling});
      end
      default: begin
        sine = -$signed({1'b0, falling});
        cosine = $signed({1'b0, rising});
      end
    endcase
  end

endmodule

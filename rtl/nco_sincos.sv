module nco_sincos (
  input  logic              clk,
  input  logic        [7:0] phase,
  output logic signed [6:0] sine,
  output logic signed [6:0] cosine
);

  // quarter wave, entry i = round(63 sin(2 pi (i + 0.5) / 256))
  // the half-step offset makes the mirrored quadrants exact
  function automatic logic [5:0] quarter(input logic [5:0] index);
    case (index)
      6'd0:  quarter = 6'd1;
      6'd1:  quarter = 6'd2;
      6'd2:  quarter = 6'd4;
      6'd3:  quarter = 6'd5;
      6'd4:  quarter = 6'd7;
      6'd5:  quarter = 6'd8;
      6'd6:  quarter = 6'd10;
      6'd7:  quarter = 6'd12;
      6'd8:  quarter = 6'd13;
      6'd9:  quarter = 6'd15;
      6'd10: quarter = 6'd16;
      6'd11: quarter = 6'd18;
      6'd12: quarter = 6'd19;
      6'd13: quarter = 6'd20;
      6'd14: quarter = 6'd22;
      6'd15: quarter = 6'd23;
      6'd16: quarter = 6'd25;
      6'd17: quarter = 6'd26;
      6'd18: quarter = 6'd28;
      6'd19: quarter = 6'd29;
      6'd20: quarter = 6'd30;
      6'd21: quarter = 6'd32;
      6'd22: quarter = 6'd33;
      6'd23: quarter = 6'd34;
      6'd24: quarter = 6'd36;
      6'd25: quarter = 6'd37;
      6'd26: quarter = 6'd38;
      6'd27: quarter = 6'd39;
      6'd28: quarter = 6'd41;
      6'd29: quarter = 6'd42;
      6'd30: quarter = 6'd43;
      6'd31: quarter = 6'd44;
      6'd32: quarter = 6'd45;
      6'd33: quarter = 6'd46;
      6'd34: quarter = 6'd47;
      6'd35: quarter = 6'd48;
      6'd36: quarter = 6'd49;
      6'd37: quarter = 6'd50;
      6'd38: quarter = 6'd51;
      6'd39: quarter = 6'd52;
      6'd40: quarter = 6'd53;
      6'd41: quarter = 6'd54;
      6'd42: quarter = 6'd54;
      6'd43: quarter = 6'd55;
      6'd44: quarter = 6'd56;
      6'd45: quarter = 6'd57;
      6'd46: quarter = 6'd57;
      6'd47: quarter = 6'd58;
      6'd48: quarter = 6'd58;
      6'd49: quarter = 6'd59;
      6'd50: quarter = 6'd60;
      6'd51: quarter = 6'd60;
      6'd52: quarter = 6'd61;
      6'd53: quarter = 6'd61;
      6'd54: quarter = 6'd61;
      6'd55: quarter = 6'd62;
      6'd56: quarter = 6'd62;
      6'd57: quarter = 6'd62;
      6'd58: quarter = 6'd62;
      default: quarter = 6'd63;
    endcase
  endfunction

  function automatic logic signed [6:0] wave(input logic [7:0] angle);
    logic [5:0] index;
    logic [5:0] magnitude;
    index = angle[6] ? ~angle[5:0] : angle[5:0];
    magnitude = quarter(index);
    wave = angle[7] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  always_ff @(posedge clk) begin
    sine <= wave(phase);
    cosine <= wave(phase + 8'd64);
  end

endmodule

// Bin power logarithm

module tse_log2 (
  input  logic        clk,
  input  logic [35:0] power,
  output logic [13:0] lg
);

  // round(256 log2(1 + j/64)), j = 0 to 64
  function automatic logic [8:0] table_value(input logic [6:0] j);
    logic [8:0] value;
    case (j)
      7'd0:    value = 9'd0;
      7'd1:    value = 9'd6;
      7'd2:    value = 9'd11;
      7'd3:    value = 9'd17;
      7'd4:    value = 9'd22;
      7'd5:    value = 9'd28;
      7'd6:    value = 9'd33;
      7'd7:    value = 9'd38;
      7'd8:    value = 9'd44;
      7'd9:    value = 9'd49;
      7'd10:   value = 9'd54;
      7'd11:   value = 9'd59;
      7'd12:   value = 9'd63;
      7'd13:   value = 9'd68;
      7'd14:   value = 9'd73;
      7'd15:   value = 9'd78;
      7'd16:   value = 9'd82;
      7'd17:   value = 9'd87;
      7'd18:   value = 9'd92;
      7'd19:   value = 9'd96;
      7'd20:   value = 9'd100;
      7'd21:   value = 9'd105;
      7'd22:   value = 9'd109;
      7'd23:   value = 9'd113;
      7'd24:   value = 9'd118;
      7'd25:   value = 9'd122;
      7'd26:   value = 9'd126;
      7'd27:   value = 9'd130;
      7'd28:   value = 9'd134;
      7'd29:   value = 9'd138;
      7'd30:   value = 9'd142;
      7'd31:   value = 9'd146;
      7'd32:   value = 9'd150;
      7'd33:   value = 9'd154;
      7'd34:   value = 9'd157;
      7'd35:   value = 9'd161;
      7'd36:   value = 9'd165;
      7'd37:   value = 9'd169;
      7'd38:   value = 9'd172;
      7'd39:   value = 9'd176;
      7'd40:   value = 9'd179;
      7'd41:   value = 9'd183;
      7'd42:   value = 9'd186;
      7'd43:   value = 9'd190;
      7'd44:   value = 9'd193;
      7'd45:   value = 9'd197;
      7'd46:   value = 9'd200;
      7'd47:   value = 9'd203;
      7'd48:   value = 9'd207;
      7'd49:   value = 9'd210;
      7'd50:   value = 9'd213;
      7'd51:   value = 9'd216;
      7'd52:   value = 9'd220;
      7'd53:   value = 9'd223;
      7'd54:   value = 9'd226;
      7'd55:   value = 9'd229;
      7'd56:   value = 9'd232;
      7'd57:   value = 9'd235;
      7'd58:   value = 9'd238;
      7'd59:   value = 9'd241;
      7'd60:   value = 9'd244;
      7'd61:   value = 9'd247;
      7'd62:   value = 9'd250;
      7'd63:   value = 9'd253;
      default: value = 9'd256;
    endcase
    return value;
  endfunction

  // Find the highest set bit
  logic [5:0]  highest;
  logic [35:0] power_1;
  logic [5:0]  exponent_1;

  always_comb begin
    highest = '0;
    for (int i = 1; i < 36; i++) begin
      if (power[i]) begin
        highest = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    power_1 <= power;
    exponent_1 <= highest;
  end

  // Normalize to the 14 fraction bits below it
  logic [13:0] fraction_2;
  logic [5:0]  exponent_2;

  always_ff @(posedge clk) begin
    fraction_2 <= 14'((power_1 << (6'd35 - exponent_1)) >> 21);
    exponent_2 <= exponent_1;
  end

  // Look up the segment
  // The table stays below 256 for the 64 segments, so base_3 holds eight bits.
  logic [7:0] base_3;
  logic [2:0] slope_3;
  logic [7:0] rest_3;
  logic [5:0] exponent_3;
  logic [8:0] base;
  logic [8:0] next;

  assign base = table_value({1'b0, fraction_2[13:8]});
  assign next = table_value({1'b0, fraction_2[13:8]} + 7'd1);

  always_ff @(posedge clk) begin
    base_3 <= base[7:0];
    slope_3 <= 3'(next - base);
    rest_3 <= fraction_2[7:0];
    exponent_3 <= exponent_2;
  end

  // Interpolate
  always_ff @(posedge clk) begin
    lg <= {exponent_3, 8'd0} + 14'(base_3) + 14'((11'(slope_3) * 11'(rest_3)) >> 8);
  end

endmodule

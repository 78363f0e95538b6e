// Dechirp table, 511 cos and 511 sin of 2 pi angle / 64, rounded half away from zero

module brx_sincos (
  input  logic [5:0] angle,
  output logic [9:0] cosine,
  output logic [9:0] sine
);

  always_comb begin
    case (angle)
      6'd0: begin
        cosine = 10'sd511;
        sine = 10'sd0;
      end
      6'd1: begin
        cosine = 10'sd509;
        sine = 10'sd50;
      end
      6'd2: begin
        cosine = 10'sd501;
        sine = 10'sd100;
      end
      6'd3: begin
        cosine = 10'sd489;
        sine = 10'sd148;
      end
      6'd4: begin
        cosine = 10'sd472;
        sine = 10'sd196;
      end
      6'd5: begin
        cosine = 10'sd451;
        sine = 10'sd241;
      end
      6'd6: begin
        cosine = 10'sd425;
        sine = 10'sd284;
      end
      6'd7: begin
        cosine = 10'sd395;
        sine = 10'sd324;
      end
      6'd8: begin
        cosine = 10'sd361;
        sine = 10'sd361;
      end
      6'd9: begin
        cosine = 10'sd324;
        sine = 10'sd395;
      end
      6'd10: begin
        cosine = 10'sd284;
        sine = 10'sd425;
      end
      6'd11: begin
        cosine = 10'sd241;
        sine = 10'sd451;
      end
      6'd12: begin
        cosine = 10'sd196;
        sine = 10'sd472;
      end
      6'd13: begin
        cosine = 10'sd148;
        sine = 10'sd489;
      end
      6'd14: begin
        cosine = 10'sd100;
        sine = 10'sd501;
      end
      6'd15: begin
        cosine = 10'sd50;
        sine = 10'sd509;
      end
      6'd16: begin
        cosine = 10'sd0;
        sine = 10'sd511;
      end
      6'd17: begin
        cosine = -10'sd50;
        sine = 10'sd509;
      end
      6'd18: begin
        cosine = -10'sd100;
        sine = 10'sd501;
      end
      6'd19: begin
        cosine = -10'sd148;
        sine = 10'sd489;
      end
      6'd20: begin
        cosine = -10'sd196;
        sine = 10'sd472;
      end
      6'd21: begin
        cosine = -10'sd241;
        sine = 10'sd451;
      end
      6'd22: begin
        cosine = -10'sd284;
        sine = 10'sd425;
      end
      6'd23: begin
        cosine = -10'sd324;
        sine = 10'sd395;
      end
      6'd24: begin
        cosine = -10'sd361;
        sine = 10'sd361;
      end
      6'd25: begin
        cosine = -10'sd395;
        sine = 10'sd324;
      end
      6'd26: begin
        cosine = -10'sd425;
        sine = 10'sd284;
      end
      6'd27: begin
        cosine = -10'sd451;
        sine = 10'sd241;
      end
      6'd28: begin
        cosine = -10'sd472;
        sine = 10'sd196;
      end
      6'd29: begin
        cosine = -10'sd489;
        sine = 10'sd148;
      end
      6'd30: begin
        cosine = -10'sd501;
        sine = 10'sd100;
      end
      6'd31: begin
        cosine = -10'sd509;
        sine = 10'sd50;
      end
      6'd32: begin
        cosine = -10'sd511;
        sine = 10'sd0;
      end
      6'd33: begin
        cosine = -10'sd509;
        sine = -10'sd50;
      end
      6'd34: begin
        cosine = -10'sd501;
        sine = -10'sd100;
      end
      6'd35: begin
        cosine = -10'sd489;
        sine = -10'sd148;
      end
      6'd36: begin
        cosine = -10'sd472;
        sine = -10'sd196;
      end
      6'd37: begin
        cosine = -10'sd451;
        sine = -10'sd241;
      end
      6'd38: begin
        cosine = -10'sd425;
        sine = -10'sd284;
      end
      6'd39: begin
        cosine = -10'sd395;
        sine = -10'sd324;
      end
      6'd40: begin
        cosine = -10'sd361;
        sine = -10'sd361;
      end
      6'd41: begin
        cosine = -10'sd324;
        sine = -10'sd395;
      end
      6'd42: begin
        cosine = -10'sd284;
        sine = -10'sd425;
      end
      6'd43: begin
        cosine = -10'sd241;
        sine = -10'sd451;
      end
      6'd44: begin
        cosine = -10'sd196;
        sine = -10'sd472;
      end
      6'd45: begin
        cosine = -10'sd148;
        sine = -10'sd489;
      end
      6'd46: begin
        cosine = -10'sd100;
        sine = -10'sd501;
      end
      6'd47: begin
        cosine = -10'sd50;
        sine = -10'sd509;
      end
      6'd48: begin
        cosine = 10'sd0;
        sine = -10'sd511;
      end
      6'd49: begin
        cosine = 10'sd50;
        sine = -10'sd509;
      end
      6'd50: begin
        cosine = 10'sd100;
        sine = -10'sd501;
      end
      6'd51: begin
        cosine = 10'sd148;
        sine = -10'sd489;
      end
      6'd52: begin
        cosine = 10'sd196;
        sine = -10'sd472;
      end
      6'd53: begin
        cosine = 10'sd241;
        sine = -10'sd451;
      end
      6'd54: begin
        cosine = 10'sd284;
        sine = -10'sd425;
      end
      6'd55: begin
        cosine = 10'sd324;
        sine = -10'sd395;
      end
      6'd56: begin
        cosine = 10'sd361;
        sine = -10'sd361;
      end
      6'd57: begin
        cosine = 10'sd395;
        sine = -10'sd324;
      end
      6'd58: begin
        cosine = 10'sd425;
        sine = -10'sd284;
      end
      6'd59: begin
        cosine = 10'sd451;
        sine = -10'sd241;
      end
      6'd60: begin
        cosine = 10'sd472;
        sine = -10'sd196;
      end
      6'd61: begin
        cosine = 10'sd489;
        sine = -10'sd148;
      end
      6'd62: begin
        cosine = 10'sd501;
        sine = -10'sd100;
      end
      6'd63: begin
        cosine = 10'sd509;
        sine = -10'sd50;
      end
    endcase
  end

endmodule

// Magnitude estimate (max + min / 4) / 4 of a Doppler bin, saturated to 16 bits

module brx_magnitude (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [18:0] re,
  input  logic [18:0] im,
  output logic [15:0] magnitude
);

  logic [18:0] abs_re;
  logic [18:0] abs_im;
  logic [18:0] larger;
  logic [16:0] smaller;
  logic [19:0] estimate;

  assign estimate = {1'b0, larger} + {3'b000, smaller};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_re <= 19'd0;
      abs_im <= 19'd0;
      larger <= 19'd0;
      smaller <= 17'd0;
      magnitude <= 16'd0;
    end else begin
      abs_re <= re[18] ? -re : re;
      abs_im <= im[18] ? -im : im;
      if (abs_re > abs_im) begin
        larger <= abs_re;
        smaller <= abs_im[18:2];
      end else begin
        larger <= abs_im;
        smaller <= abs_re[18:2];
      end
      magnitude <= (|estimate[19:18]) ? 16'hFFFF : estimate[17:2];
    end
  end

endmodule

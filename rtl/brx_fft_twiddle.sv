// Twiddle multiply by W32^p for p = 0..7. Code 0 passes the value through
// exactly, because the coefficient 2048 with rounding is an identity.

module brx_fft_twiddle #(
  parameter int WIDTH = 15
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       power,
  input  logic [WIDTH-1:0] in_re,
  input  logic [WIDTH-1:0] in_im,
  output logic [WIDTH-1:0] out_re,
  output logic [WIDTH-1:0] out_im
);

  logic [12:0] cosine;
  logic [12:0] sine;

  // 2047 cos and 2047 sin of 2 pi p / 32
  always_comb begin
    case (power)
      3'd0: begin
        cosine = 13'd2048;
        sine = 13'd0;
      end
      3'd1: begin
        cosine = 13'd2008;
        sine = 13'd399;
      end
      3'd2: begin
        cosine = 13'd1891;
        sine = 13'd783;
      end
      3'd3: begin
        cosine = 13'd1702;
        sine = 13'd1137;
      end
      3'd4: begin
        cosine = 13'd1447;
        sine = 13'd1447;
      end
      3'd5: begin
        cosine = 13'd1137;
        sine = 13'd1702;
      end
      3'd6: begin
        cosine = 13'd783;
        sine = 13'd1891;
      end
      3'd7: begin
        cosine = 13'd399;
        sine = 13'd2008;
      end
    endcase
  end

  brx_cmul #(
    .WIDTH(WIDTH),
    .COEF (13),
    .SHIFT(11),
    .OUT  (WIDTH)
  ) u_multiply (
    .clk  (clk),
    .rst_n(rst_n),
    .a    (in_re),
    .b    (in_im),
    .kr   (cosine),
    .ki   (sine),
    .re   (out_re),
    .im   (out_im)
  );

endmodule

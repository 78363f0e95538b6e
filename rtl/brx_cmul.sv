// Complex multiply by the conjugate of a coefficient, rounded and scaled.
//
// We compute re = (a*kr + b*ki + half) >>> SHIFT and im = (b*kr - a*ki + half)
// >>> SHIFT, keeping OUT bits. The coefficients are radix-4 Booth recoded and
// each dot product is reduced to carry-save form in the first cycle, so the
// second cycle holds only the final adder. Partial products use the inverted
// sign bit form, and their constant offsets are folded into one row.

module brx_cmul #(
  parameter int WIDTH = 15,
  parameter int COEF  = 13,
  parameter int SHIFT = 11,
  parameter int OUT   = 15
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [COEF-1:0]  kr,
  input  logic [COEF-1:0]  ki,
  output logic [OUT-1:0]   re,
  output logic [OUT-1:0]   im
);

  localparam int W      = SHIFT + OUT;
  localparam int DIGITS = (COEF + 1) / 2;
  localparam int ROWS   = 2 * DIGITS + 2;

  function automatic logic [W-1:0] offset();
    logic [W-1:0] total;
    total = W'(1) << (SHIFT - 1);
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (W'(2) << (WIDTH + 2 * i));
    end
    return total;
  endfunction

  localparam logic [W-1:0] OFFSET = offset();

  // Booth rows of x * k, the recoded digits negated when flip is set. A zero
  // digit is never negative, so a constant coefficient leaves sparse rows.
  function automatic logic [DIGITS*W-1:0] booth_rows(
    input logic [WIDTH-1:0] x,
    input logic [COEF-1:0]  k,
    input logic             flip
  );
    logic [2*DIGITS:0] bits;
    logic [WIDTH:0]    select;
    logic [WIDTH:0]    value;
    logic [W-1:0]      row;
    logic              one;
    logic              two;
    logic              negative;
    logic              previous;
    logic [DIGITS*W-1:0] result;

    bits = {(2 * DIGITS)'($signed(k)), 1'b0};
    previous = 1'b0;
    for (int i = 0; i < DIGITS; i++) begin
      one = bits[2*i+1] ^ bits[2*i];
      two = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      negative = (bits[2*i+2] ^ flip) & (one | two);
      select = one ? {x[WIDTH-1], x} : (two ? {x, 1'b0} : '0);
      value = select ^ {(WIDTH + 1){negative}};
      row = W'({~value[WIDTH], value[WIDTH-1:0]}) << (2 * i);
      if (i > 0) begin
        row[2*i-2] = previous;
      end
      result[i*W +: W] = row;
      previous = negative;
    end
    return result;
  endfunction

  function automatic logic last_negative(input logic [COEF-1:0] k, input logic flip);
    logic [2*DIGITS:0] bits;
    logic              nonzero;
    bits = {(2 * DIGITS)'($signed(k)), 1'b0};
    nonzero = bits[2*DIGITS] ^ bits[2*DIGITS-2];
    nonzero = nonzero | (bits[2*DIGITS-1] ^ bits[2*DIGITS-2]);
    return (bits[2*DIGITS] ^ flip) & nonzero;
  endfunction

  function automatic logic [W-1:0] sign_row(input logic first, input logic second);
    return W'({first & second, first ^ second}) << (2 * DIGITS - 2);
  endfunction

  logic [ROWS*W-1:0] re_rows;
  logic [ROWS*W-1:0] im_rows;
  logic [W-1:0]      re_sum;
  logic [W-1:0]      re_carry;
  logic [W-1:0]      im_sum;
  logic [W-1:0]      im_carry;
  logic [W-1:0]      re_sum_q;
  logic [W-1:0]      re_carry_q;
  logic [W-1:0]      im_sum_q;
  logic [W-1:0]      im_carry_q;
  logic [W-1:0]      re_total;
  logic [W-1:0]      im_total;

  // partial products
  assign re_rows = {
    OFFSET,
    sign_row(last_negative(kr, 1'b0), last_negative(ki, 1'b0)),
    booth_rows(b, ki, 1'b0),
    booth_rows(a, kr, 1'b0)
  };
  assign im_rows = {
    OFFSET,
    sign_row(last_negative(kr, 1'b0), last_negative(ki, 1'b1)),
    booth_rows(a, ki, 1'b1),
    booth_rows(b, kr, 1'b0)
  };

  brx_cmul_tree #(
    .ROWS (ROWS),
    .WIDTH(W)
  ) u_re_tree (
    .rows (re_rows),
    .sum  (re_sum),
    .carry(re_carry)
  );

  brx_cmul_tree #(
    .ROWS (ROWS),
    .WIDTH(W)
  ) u_im_tree (
    .rows (im_rows),
    .sum  (im_sum),
    .carry(im_carry)
  );

  // carry-save register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_sum_q <= '0;
      re_carry_q <= '0;
      im_sum_q <= '0;
      im_carry_q <= '0;
    end else begin
      re_sum_q <= re_sum;
      re_carry_q <= re_carry;
      im_sum_q <= im_sum;
      im_carry_q <= im_carry;
    end
  end

  // final adders
  assign re_total = re_sum_q + re_carry_q;
  assign im_total = im_sum_q + im_carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re <= '0;
      im <= '0;
    end else begin
      re <= re_total[W-1:SHIFT];
      im <= im_total[W-1:SHIFT];
    end
  end

endmodule

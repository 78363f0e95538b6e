// Twiddle multiply for a stage whose twiddles are only W32^0 and W32^4.
//
// W32^4 has equal cosine and sine (1447), so re = (a + b) * 1447 and
// im = (b - a) * 1447 before rounding. We never form a + b. Each product is
// laid out as shifted copies, 1447 = 2048 - 512 - 64 - 16 - 8 - 1, and all
// rows go into one carry-save tree, which keeps carry chains out of the first
// two cycles. The identity keeps only the 2048 row of its own input, and with
// the rounding half that is exact.

module brx_fft_diagonal #(
  parameter int WIDTH = 17
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             diagonal,
  input  logic [WIDTH-1:0] in_re,
  input  logic [WIDTH-1:0] in_im,
  output logic [WIDTH-1:0] out_re,
  output logic [WIDTH-1:0] out_im
);

  localparam int W    = WIDTH + 11;
  localparam int ROWS = 13;

  logic [WIDTH-1:0] a;
  logic [WIDTH-1:0] b;
  logic             diagonal_q;
  logic [W-1:0]     re_constant;
  logic [W-1:0]     im_constant;
  logic [W-1:0]     re_sum;
  logic [W-1:0]     re_carry;
  logic [W-1:0]     im_sum;
  logic [W-1:0]     im_carry;
  logic [W-1:0]     re_sum_q;
  logic [W-1:0]     re_carry_q;
  logic [W-1:0]     im_sum_q;
  logic [W-1:0]     im_carry_q;
  logic [WIDTH-1:0] re_total;
  logic [WIDTH-1:0] im_total;

  // Sklansky prefix adder, as in brx_fft_stage
  function automatic logic [W-1:0] add(
    input logic [W-1:0] p,
    input logic [W-1:0] q
  );
    logic [W-1:0] generated;
    logic [W-1:0] propagated;
    logic [W-1:0] half;
    half = p ^ q;
    generated = p & q;
    propagated = half;
    for (int span = 1; span < W; span = span * 2) begin
      for (int i = 0; i < W; i++) begin
        if ((i & span) != 0) begin
          generated[i] = generated[i] | (propagated[i] & generated[(i | (span - 1)) - span]);
          propagated[i] = propagated[i] & propagated[(i | (span - 1)) - span];
        end
      end
    end
    return half ^ {generated[W-2:0], 1'b0};
  endfunction

  // Rows of v * 2048 (lead) and v * (1447 - 2048) (tail), negated when asked.
  // Each inverted row stands for its negative minus one, and the constant
  // rows below add those ones back.
  function automatic logic [6*W-1:0] scaled(
    input logic [WIDTH-1:0] v,
    input logic             negative,
    input logic             lead,
    input logic             tail
  );
    logic [W-1:0] value;
    logic [W-1:0] lead_flip;
    logic [W-1:0] tail_flip;
    logic [W-1:0] tail_mask;
    value = W'($signed(v));
    lead_flip = {W{negative}};
    tail_flip = {W{~negative}};
    tail_mask = {W{tail}};
    return {
      ((value << 11) ^ lead_flip) & {W{lead}},
      ((value << 9) ^ tail_flip) & tail_mask,
      ((value << 6) ^ tail_flip) & tail_mask,
      ((value << 4) ^ tail_flip) & tail_mask,
      ((value << 3) ^ tail_flip) & tail_mask,
      (value ^ tail_flip) & tail_mask
    };
  endfunction

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a <= '0;
      b <= '0;
      diagonal_q <= 1'b0;
    end else begin
      a <= in_re;
      b <= in_im;
      diagonal_q <= diagonal;
    end
  end

  // rounding half plus one for each inverted row in use
  assign re_constant = diagonal_q ? W'(1024 + 10) : W'(1024);
  assign im_constant = diagonal_q ? W'(1024 + 6) : W'(1024);

  brx_cmul_tree #(
    .ROWS (ROWS),
    .WIDTH(W)
  ) u_re_tree (
    .rows ({re_constant, scaled(b, 1'b0, diagonal_q, diagonal_q), scaled(a, 1'b0, 1'b1, diagonal_q)}),
    .sum  (re_sum),
    .carry(re_carry)
  );

  brx_cmul_tree #(
    .ROWS (ROWS),
    .WIDTH(W)
  ) u_im_tree (
    .rows ({im_constant, scaled(a, 1'b1, diagonal_q, diagonal_q), scaled(b, 1'b0, 1'b1, diagonal_q)}),
    .sum  (im_sum),
    .carry(im_carry)
  );

  // carry-save register, final adders
  assign re_total = WIDTH'(add(re_sum_q, re_carry_q) >> 11);
  assign im_total = WIDTH'(add(im_sum_q, im_carry_q) >> 11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_sum_q <= '0;
      re_carry_q <= '0;
      im_sum_q <= '0;
      im_carry_q <= '0;
      out_re <= '0;
      out_im <= '0;
    end else begin
      re_sum_q <= re_sum;
      re_carry_q <= re_carry;
      im_sum_q <= im_sum;
      im_carry_q <= im_carry;
      out_re <= re_total;
      out_im <= im_total;
    end
  end

endmodule

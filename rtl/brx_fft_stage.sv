// One radix-2 single-delay-feedback stage of the Doppler FFT, two series interleaved.
//
// The delay line holds 2h points, so each series sees a delay of h points. In
// the first half of a block the input is stored and the differences of the
// previous block leave. In the second half the sums leave and the differences
// are stored. A difference whose twiddle is W32^p with p >= 8 is stored turned
// by -j, which is exact, so the twiddle that follows only needs p mod 8.

module brx_fft_stage #(
  parameter int WIDTH   = 14,
  parameter int LOG     = 4,
  parameter int TWIDDLE = 1
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [LOG:0]   index,
  input  logic [WIDTH-1:0] in_re,
  input  logic [WIDTH-1:0] in_im,
  output logic [WIDTH:0] out_re,
  output logic [WIDTH:0] out_im
);

  localparam int DEPTH = 2 << LOG;
  localparam int OW    = WIDTH + 1;

  logic            second;
  logic [3:0]      power;
  logic [DEPTH*2*OW-1:0] line;
  logic [OW-1:0]   delayed_re;
  logic [OW-1:0]   delayed_im;
  logic [OW-1:0]   x_re;
  logic [OW-1:0]   x_im;
  logic [OW-1:0]   stored_re;
  logic [OW-1:0]   stored_im;
  logic [OW-1:0]   butterfly_re;
  logic [OW-1:0]   butterfly_im;
  logic            turn;
  logic [OW-1:0]   minuend_re;
  logic [OW-1:0]   minuend_im;
  logic [OW-1:0]   subtrahend_re;
  logic [OW-1:0]   subtrahend_im;
  logic [OW-1:0]   addend_re;
  logic [OW-1:0]   addend_im;

  // Sklansky prefix adder. Plain operators came out of synthesis as maj3
  // ripple chains of about 0.9 ns a bit at the slow corner, which is too slow
  // for the 15 to 19 bit sums here.
  function automatic logic [OW-1:0] add(
    input logic [OW-1:0] x,
    input logic [OW-1:0] y,
    input logic          carry_in
  );
    logic [OW-1:0] generated;
    logic [OW-1:0] propagated;
    logic [OW-1:0] half;
    half = x ^ y;
    generated = x & y;
    propagated = half;
    generated[0] = generated[0] | (propagated[0] & carry_in);
    for (int span = 1; span < OW; span = span * 2) begin
      for (int i = 0; i < OW; i++) begin
        if ((i & span) != 0) begin
          generated[i] = generated[i] | (propagated[i] & generated[(i | (span - 1)) - span]);
          propagated[i] = propagated[i] & propagated[(i | (span - 1)) - span];
        end
      end
    end
    return half ^ {generated[OW-2:0], carry_in};
  endfunction

  assign second = index[LOG];

  // twiddle exponent of the difference at this index
  if (LOG == 0) begin : g_no_power
    assign power = 4'd0;
  end else begin : g_power
    assign power = 4'(index[LOG-1:0]) << (4 - LOG);
  end

  assign delayed_re = line[DEPTH*2*OW-1 -: OW];
  assign delayed_im = line[(DEPTH-1)*2*OW +: OW];
  assign x_re = OW'($signed(in_re));
  assign x_im = OW'($signed(in_im));

  // butterfly operands, the difference turned by -j where the twiddle needs it
  assign turn = second && power[3];
  assign minuend_re = turn ? delayed_im : delayed_re;
  assign subtrahend_re = turn ? x_im : x_re;
  assign minuend_im = turn ? x_re : delayed_im;
  assign subtrahend_im = turn ? delayed_re : x_im;
  assign stored_re = second ? add(minuend_re, ~subtrahend_re, 1'b1) : x_re;
  assign stored_im = second ? add(minuend_im, ~subtrahend_im, 1'b1) : x_im;
  assign addend_re = second ? x_re : '0;
  assign addend_im = second ? x_im : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
      butterfly_re <= '0;
      butterfly_im <= '0;
    end else begin
      line <= {line[(DEPTH-1)*2*OW-1:0], stored_re, stored_im};
      butterfly_re <= add(delayed_re, addend_re, 1'b0);
      butterfly_im <= add(delayed_im, addend_im, 1'b0);
    end
  end

  // twiddle of the leaving differences, none, general or W32^4 only
  if (TWIDDLE == 1) begin : g_twiddle
    logic [2:0] twiddle_power;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        twiddle_power <= 3'd0;
      end else begin
        twiddle_power <= second ? 3'd0 : power[2:0];
      end
    end

    brx_fft_twiddle #(
      .WIDTH(OW)
    ) u_twiddle (
      .clk   (clk),
      .rst_n (rst_n),
      .power (twiddle_power),
      .in_re (butterfly_re),
      .in_im (butterfly_im),
      .out_re(out_re),
      .out_im(out_im)
    );
  end else if (TWIDDLE == 2) begin : g_diagonal
    logic diagonal;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        diagonal <= 1'b0;
      end else begin
        diagonal <= !second && power[2];
      end
    end

    brx_fft_diagonal #(
      .WIDTH(OW)
    ) u_twiddle (
      .clk     (clk),
      .rst_n   (rst_n),
      .diagonal(diagonal),
      .in_re   (butterfly_re),
      .in_im   (butterfly_im),
      .out_re  (out_re),
      .out_im  (out_im)
    );
  end else begin : g_direct
    assign out_re = butterfly_re;
    assign out_im = butterfly_im;
  end

endmodule

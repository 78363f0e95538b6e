// Rate dechirp of the two interleaved series.
//
// The phase rate * s * s is built by a second-order accumulator. The two series
// share one adder pair, so the accumulator registers rotate: the "now" pair
// holds the point about to be looked up and the "next" pair the other series.
// The table angle is registered beside the point, and the complex multiply
// by cos - j sin follows.

module brx_dechirp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        restart,
  input  logic [15:0] rate,
  input  logic [13:0] point_i,
  input  logic [13:0] point_q,
  output logic [13:0] u_i,
  output logic [13:0] u_q
);

  logic [15:0] phase_now;
  logic [15:0] phase_next;
  logic [15:0] step_now;
  logic [15:0] step_next;
  logic [5:0]  angle;
  logic [9:0]  cosine;
  logic [9:0]  sine;

  // phase accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_now <= 16'd0;
      phase_next <= 16'd0;
      step_now <= 16'd0;
      step_next <= 16'd0;
      angle <= 6'd0;
    end else begin
      angle <= phase_now[15:10];
      if (run) begin
        phase_now <= phase_next;
        step_now <= step_next;
        if (restart) begin
          phase_next <= 16'd0;
          step_next <= rate;
        end else begin
          phase_next <= phase_now + step_now;
          step_next <= step_now + {rate[14:0], 1'b0};
        end
      end
    end
  end

  brx_sincos u_table (
    .angle (angle),
    .cosine(cosine),
    .sine  (sine)
  );

  brx_cmul #(
    .WIDTH(14),
    .COEF (10),
    .SHIFT(9),
    .OUT  (14)
  ) u_multiply (
    .clk  (clk),
    .rst_n(rst_n),
    .a    (point_i),
    .b    (point_q),
    .kr   (cosine),
    .ki   (sine),
    .re   (u_i),
    .im   (u_q)
  );

endmodule

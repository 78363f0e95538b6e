// Ranging code replica and its per-lane delay line.
module brx_code #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       phase,
  input  logic             capture_start,
  input  logic [15:0]      seed,
  input  logic [9:0]       window,
  input  logic             sample_valid,
  input  logic [10:0]      sample_count,
  output logic [LANES-1:0] chips
);

  logic [15:0] lfsr;
  logic        second;
  logic        step;
  logic        in_window;

  // one step per burst sample, as the element register takes it
  assign step = phase == 2'd0 && sample_valid;
  assign in_window = sample_count >= {1'b0, window};

  // LFSR and delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= '0;
      second <= 1'b0;
      chips <= '0;
    end else if (capture_start) begin
      lfsr <= seed;
      second <= 1'b0;
      chips <= '0;
    end else if (step) begin
      chips <= {chips[LANES-2:0], in_window && lfsr[0]};
      if (in_window) begin
        second <= !second;
        if (second) begin
          lfsr <= {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
        end
      end
    end
  end

endmodule

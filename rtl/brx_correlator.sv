// Correlator array and the dump register.
//
// Lane k starts a segment at every sample n with n mod 32 = 2k, so the lanes
// finish their segments in turn, one lane every second sample. A lane's sums
// are copied into the dump register at the edge where phase becomes 1 after
// its last sample, while the lane still holds them. The dump register only
// changes at that edge and dump_valid is high for the two following cycles,
// which is what the clk_mem input register of the beamspace needs.
module brx_correlator #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       phase,
  input  logic [31:0]      elements,
  input  logic [LANES-1:0] chips,
  input  logic             sample_valid,
  input  logic [10:0]      sample_count,
  output logic             dump_valid,
  output logic [8:0]       dump_address,
  output logic [159:0]     dump_data
);

  // segment starts
  logic [LANES-1:0] first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        first[k] <= !phase[1] && sample_valid && sample_count[4:0] == 5'(2 * k);
      end
    end
  end

  // lanes
  logic [LANES-1:0][159:0] sums;

  for (genvar k = 0; k < LANES; k++) begin : lane
    brx_corr_lane lane (
      .clk      (clk),
      .rst_n    (rst_n),
      .elements (elements),
      .chip     (chips[k]),
      .first    (first[k]),
      .sums     (sums[k])
    );
  end

  // Dumps are decided one sample late, when the counter already names sample
  // n+1. For a lane k ending segment s at sample n, n+1 = 32(s+1) + 2k.
  logic       odd_sample;
  logic [3:0] dump_lane;
  logic [5:0] dump_block;
  logic       dump_now;

  assign dump_lane = sample_count[4:1];
  assign dump_block = sample_count[10:5];
  assign dump_now = phase == 2'd0 && odd_sample && dump_block != 6'd0 && {1'b0, dump_lane} < 5'(LANES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_sample <= 1'b0;
    end else if (phase == 2'd0) begin
      odd_sample <= sample_valid && sample_count[0];
    end
  end

  // dump register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_address <= '0;
      dump_data <= '0;
    end else begin
      if (!phase[0]) begin
        dump_valid <= dump_now;
      end
      if (dump_now) begin
        dump_address <= {dump_lane, dump_block[4:0] - 5'd1};
        dump_data <= sums[dump_lane];
      end
    end
  end

endmodule

// Correlator delay lane: the I and Q accumulators of all eight elements.
//
// Slot j keeps elements j and j+4 in a pair of registers that swap at every
// clk_core edge, with the adder on one leg of the swap. The accumulator that
// passes through the adder at the edge where phase becomes 2 takes element j,
// and the other one takes element j+4 at the next edge. The element register
// is zero in the other two phases, so the pair then only rotates, and no
// element select or hold multiplexer is needed.
module brx_corr_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  elements,
  input  logic         chip,
  input  logic         first,
  output logic [159:0] sums
);

  logic [3:0][9:0] waiting_i;
  logic [3:0][9:0] waiting_q;
  logic [3:0][9:0] added_i;
  logic [3:0][9:0] added_q;
  logic [3:0][9:0] term_i;
  logic [3:0][9:0] term_q;
  logic [3:0][9:0] base_i;
  logic [3:0][9:0] base_q;

  // sign flip and segment start
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      term_i[j] = {{6{elements[8*j+7]}}, elements[8*j+4 +: 4]} ^ {10{chip}};
      term_q[j] = {{6{elements[8*j+3]}}, elements[8*j +: 4]} ^ {10{chip}};
      base_i[j] = first ? 10'd0 : waiting_i[j];
      base_q[j] = first ? 10'd0 : waiting_q[j];
    end
  end

  // accumulate loop, one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_i <= '0;
      waiting_q <= '0;
      added_i <= '0;
      added_q <= '0;
    end else begin
      waiting_i <= added_i;
      waiting_q <= added_q;
      for (int j = 0; j < 4; j++) begin
        added_i[j] <= base_i[j] + term_i[j] + {9'd0, chip};
        added_q[j] <= base_q[j] + term_q[j] + {9'd0, chip};
      end
    end
  end

  // Positions are only valid in phase 0, when element j sits in the added
  // register and element j+4 in the waiting register.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sums[20*j +: 20] = {added_i[j], added_q[j]};
      sums[20*(j+4) +: 20] = {waiting_i[j], waiting_q[j]};
    end
  end

endmodule

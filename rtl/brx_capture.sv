// Sample capture, burst framing and the element register.
//
// The clk_smp capture register takes adc_data at every clk_smp rising edge,
// which is the clk_core edge where phase becomes 0. The framing counter names
// the word in the capture register and runs from the first clk_smp edge at or
// after the edge that follows capture_start. The element register hands the
// correlators elements 0..3 in phase 1 and elements 4..7 in phase 2, and holds
// zero in phases 3 and 0 because the lanes add it at every edge.
module brx_capture #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        clk_smp,
  input  logic        rst_n,
  input  logic [1:0]  phase,
  input  logic [63:0] adc_data,
  input  logic        capture_start,
  output logic [31:0] elements,
  output logic        sample_valid,
  output logic [10:0] sample_count
);

  localparam logic [10:0] LAST_SAMPLE = 11'(1021 + 2 * LANES);

  // capture register
  logic [63:0] sample;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= adc_data;
    end
  end

  // burst framing
  logic sample_edge;
  logic pending;

  assign sample_edge = phase == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      sample_valid <= 1'b0;
      sample_count <= '0;
    end else begin
      if (capture_start && !sample_edge) begin
        pending <= 1'b1;
      end else if (sample_edge) begin
        pending <= 1'b0;
      end

      if (sample_edge) begin
        if (capture_start || pending) begin
          sample_valid <= 1'b1;
          sample_count <= '0;
        end else if (sample_valid) begin
          sample_valid <= sample_count != LAST_SAMPLE;
          sample_count <= sample_count + 11'd1;
        end
      end
    end
  end

  // element register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elements <= '0;
    end else begin
      case (phase)
        2'd0: elements <= sample[31:0];
        2'd1: elements <= sample[63:32];
        default: elements <= '0;
      endcase
    end
  end

endmodule

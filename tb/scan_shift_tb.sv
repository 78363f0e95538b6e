// Scan shift testbench for a gate-level netlist of brx
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  wire adc_clk;
  logic [63:0] adc_data = '0;
  logic burst_start = 1'b0;
  wire [47:0] rpt_data;
  wire rpt_valid;
  logic rpt_ready = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [7:0] ring_data_in = '0;
  logic ring_frame_in = 1'b0;
  wire [7:0] ring_data_out;
  wire ring_frame_out;
  logic clk_scan = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  brx dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .adc_clk(adc_clk),
    .adc_data(adc_data),
    .burst_start(burst_start),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_data_in(ring_data_in),
    .ring_frame_in(ring_frame_in),
    .ring_data_out(ring_data_out),
    .ring_frame_out(ring_frame_out),
    .clk_scan(clk_scan),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int unsigned cycles = 0;
  int unsigned seed = 1;
  string trace_file = "";
  int trace;
  logic [31:0] state;

  // Galois LFSR, stepped once for each scan_in bit
  function automatic logic [31:0] step(logic [31:0] value);
    return (value >> 1) ^ (value[0] ? 32'hA300_0001 : 32'h0);
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles == 0) begin
      $display("SCAN-ERROR no +cycles");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("SCAN-ERROR no +trace");
      $finish;
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("SCAN-ERROR cannot open %s", trace_file);
      $finish;
    end
    state = 32'h1234_5678 ^ seed;

    // Functional inputs toggle at random and both resets stay asserted, to
    // show that neither reaches a flop while scan_mode is high.
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 4);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        state = step(state);
        scan_in[bit_index] = state[0];
      end
      adc_data = {$urandom, $urandom};
      burst_start = $urandom;
      rpt_ready = $urandom;
      ring_data_in = $urandom;
      ring_frame_in = $urandom;

      // scan_out is sampled just before the edge that takes scan_in
      #(PERIOD_NS / 4 - 1.0);
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      #1.0;
      clk_scan = 1'b1;
      #(PERIOD_NS / 2);
      clk_scan = 1'b0;
    end
    $fclose(trace);
    $display("SCAN-DONE %0d cycles", cycles);
    $finish;
  end

endmodule

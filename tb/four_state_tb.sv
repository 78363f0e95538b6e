// Four-state reset testbench for a gate-level netlist of brx
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 13.333;
  localparam real RING_PERIOD_NS = 100.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 2;
  localparam real SETTLE_NS = 2000.0;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  wire adc_clk;
  logic [63:0] adc_data = '0;
  logic burst_start = 1'b0;
  wire [47:0] rpt_data;
  wire rpt_valid;
  logic rpt_ready = 1'b1;
  logic clk_ring = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [7:0] ring_data_in = '0;
  logic ring_frame_in = 1'b0;
  wire [7:0] ring_data_out;
  wire ring_frame_out;
  logic clk_scan = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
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

  // Clocks, with the ring edge kept off the core edges
  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #7.0;
    forever #(RING_PERIOD_NS / 2) clk_ring = ~clk_ring;
  end

  // Resets at their minimum low time from time 0, when every flop is unknown
  real core_release_ns;
  real ring_release_ns;

  initial begin
    core_release_ns = CORE_RESET_CYCLES * CORE_PERIOD_NS + 1.0;
    #(core_release_ns);
    rst_core_n = 1'b1;
  end

  initial begin
    ring_release_ns = 7.0 + RING_RESET_CYCLES * RING_PERIOD_NS + 10.0;
    #(ring_release_ns);
    rst_ring_n = 1'b1;
  end

  // Unknown bits on every output, sampled each nanosecond once its reset
  // has been released. adc_clk is a divided clock, so its level counts at
  // every sample and not only at a clock edge.
  localparam int OUTPUTS = 6;
  string names[OUTPUTS];
  int unsigned unknown_samples[OUTPUTS];
  real last_unknown_ns[OUTPUTS];
  real first_check_ns[OUTPUTS];
  logic [47:0] unknown_bits[OUTPUTS];

  function automatic logic [47:0] unknown_mask(logic [47:0] value, int width);
    logic [47:0] mask = '0;
    for (int i = 0; i < width; i++) begin
      mask[i] = (value[i] !== 1'b0) && (value[i] !== 1'b1);
    end
    return mask;
  endfunction

  task automatic sample(int index, logic [47:0] value, int width);
    logic [47:0] mask;
    mask = unknown_mask(value, width);
    if (mask != '0) begin
      unknown_samples[index]++;
      last_unknown_ns[index] = $realtime;
      unknown_bits[index] |= mask;
    end
  endtask

  task automatic report(int index, int width);
    string bits;
    bits = "";
    for (int i = width - 1; i >= 0; i--) begin
      if (unknown_bits[index][i]) begin
        bits = {bits, $sformatf(" %0d", i)};
      end
    end
    if (unknown_samples[index] == 0) begin
      $display("FOURSTATE %s known from %.1f ns", names[index], first_check_ns[index]);
    end else begin
      $display("FOURSTATE %s unknown in %0d samples from %.1f ns, last at %.1f ns, bits%s",
               names[index], unknown_samples[index], first_check_ns[index], last_unknown_ns[index], bits);
    end
  endtask

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_samples[i] = 0;
      last_unknown_ns[i] = 0.0;
      unknown_bits[i] = '0;
    end
    names[0] = "rpt_valid";
    names[1] = "ring_frame_out";
    names[2] = "adc_clk";
    names[3] = "rpt_data";
    names[4] = "ring_data_out";
    names[5] = "scan_out";
    first_check_ns[0] = core_release_ns;
    first_check_ns[1] = ring_release_ns;
    first_check_ns[2] = core_release_ns;
    first_check_ns[3] = core_release_ns;
    first_check_ns[4] = ring_release_ns;
    first_check_ns[5] = core_release_ns;

    $display("FOURSTATE release rst_core_n %.1f ns rst_ring_n %.1f ns", core_release_ns, ring_release_ns);
    while ($realtime < ring_release_ns + SETTLE_NS) begin
      #1.0;
      if ($realtime >= first_check_ns[0]) sample(0, {47'd0, rpt_valid}, 1);
      if ($realtime >= first_check_ns[1]) sample(1, {47'd0, ring_frame_out}, 1);
      if ($realtime >= first_check_ns[2]) sample(2, {47'd0, adc_clk}, 1);
      if ($realtime >= first_check_ns[3]) sample(3, rpt_data, 48);
      if ($realtime >= first_check_ns[4]) sample(4, {40'd0, ring_data_out}, 8);
      if ($realtime >= first_check_ns[5]) sample(5, {40'd0, scan_out}, 8);
    end

    report(0, 1);
    report(1, 1);
    report(2, 1);
    report(3, 48);
    report(4, 8);
    report(5, 8);
`ifdef FOUR_STATE_PROBES
    `include "four_state_probes.svh"
`endif
    $display("FOURSTATE-DONE %.1f ns", $realtime);
    $finish;
  end

endmodule

// Clock and reset generation. clk_mem is clk_core passed by a clock gate at
// each bank and one at the beamspace, all opened in every other cycle by one
// enable register that runs in step with the phase counter. clk_smp is
// clk_core divided by four in two flops behind a clock mux, and is forwarded
// as the converter clock. In shift mode the root mux puts clk_scan on every
// branch, the gates are held open and the clk_smp mux takes clk_scan.

module brx_clocks (
  input  logic       clk_core,
  input  logic       clk_ring,
  input  logic       clk_scan,
  input  logic       scan_mode,
  input  logic       rst_core_n,
  input  logic       rst_ring_n,
  input  logic       doppler_enable,
  input  logic       peak_enable,
  output logic       clk_core_root,
  output logic [7:0] clk_mem_bank,
  output logic       clk_mem_beamspace,
  output logic       clk_smp,
  output logic       clk_ring_root,
  output logic       clk_doppler,
  output logic       clk_peak,
  output logic [1:0] phase,
  output logic       rst_core_sync_n,
  output logic       rst_ring_sync_n,
  output logic       rst_config_core_n,
  output logic       rst_config_ring_n
);

  logic mem_enable;
  logic divider_run;
  logic divider_half;
  logic divider_smp;
  logic rst_core_pin_n;
  logic rst_ring_pin_n;
  logic rst_config_pin_n;

  // Root muxes
  brx_clock_mux u_core_mux (
    .clk_a   (clk_core),
    .clk_b   (clk_scan),
    .select_b(scan_mode),
    .clk_out (clk_core_root)
  );

  brx_clock_mux u_ring_mux (
    .clk_a   (clk_ring),
    .clk_b   (clk_scan),
    .select_b(scan_mode),
    .clk_out (clk_ring_root)
  );

  // Reset pins, held off in shift mode
  assign rst_core_pin_n = rst_core_n | scan_mode;
  assign rst_ring_pin_n = rst_ring_n | scan_mode;
  assign rst_config_pin_n = (rst_core_n & rst_ring_n) | scan_mode;

  // Either reset clears the configuration on both sides. On the core side a
  // ring reset is asserted synchronously, through the synchronizer's two
  // flops, so that the working copy, which the sequencer's registers decide
  // on, changes only at clk_core edges; a core reset clears those registers
  // too and is asserted at once. The ring side is asserted at once by both,
  // since a core reset can be shorter than a clk_ring period.

  // Reset synchronizers
  brx_reset_sync u_core_reset (
    .clk      (clk_core_root),
    .clear_n  (rst_core_pin_n),
    .request_n(1'b1),
    .test_mode(scan_mode),
    .rst_n    (rst_core_sync_n)
  );

  brx_reset_sync u_ring_reset (
    .clk      (clk_ring_root),
    .clear_n  (rst_ring_pin_n),
    .request_n(1'b1),
    .test_mode(scan_mode),
    .rst_n    (rst_ring_sync_n)
  );

  brx_reset_sync u_config_core_reset (
    .clk      (clk_core_root),
    .clear_n  (rst_core_pin_n),
    .request_n(rst_ring_pin_n),
    .test_mode(scan_mode),
    .rst_n    (rst_config_core_n)
  );

  brx_reset_sync u_config_ring_reset (
    .clk      (clk_ring_root),
    .clear_n  (rst_config_pin_n),
    .request_n(1'b1),
    .test_mode(scan_mode),
    .rst_n    (rst_config_ring_n)
  );

  // Phase counter
  // It stands at 2 in reset. Its first step, to 3, is taken at the same edge
  // as the gate enable's first rise, and it enters phase 0 at the edge where
  // the retimed clear first lets the clk_smp divider run.
  always_ff @(posedge clk_core_root or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      phase <= 2'd2;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // clk_mem gate enable
  // High in phases 1 and 3, so the gates pass the clk_core pulses that start
  // where phase becomes 0 or 2. It is cleared through its data input and not
  // asynchronously, so it only changes just after a rising edge, while the
  // gate latches are closed. An asynchronous clear could fall just as a latch
  // closes and cut a pulse to the SRAMs. The flop does sample the reset's
  // asynchronous assertion, but the latches take its output only up to the
  // next rising edge, which leaves it nearly a cycle to settle.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_core_root) begin
    mem_enable <= ~mem_enable & rst_core_sync_n;
  end

  // clk_mem gates
  for (genvar b = 0; b < 8; b++) begin : g_bank_gate
    brx_clock_gate u_gate (
      .clk        (clk_core_root),
      .enable     (mem_enable),
      .test_enable(scan_mode),
      .clk_gated  (clk_mem_bank[b])
    );
  end

  brx_clock_gate u_beamspace_gate (
    .clk        (clk_core_root),
    .enable     (mem_enable),
    .test_enable(scan_mode),
    .clk_gated  (clk_mem_beamspace)
  );

  // clk_smp divider
  // The divider flops and the flop that retimes their clear have no
  // asynchronous reset and share one clock branch. The retiming flop takes
  // the synchronized reset, whose assertion is asynchronous, so the divider
  // flops themselves never sample an asynchronous edge. The clk_smp flop is
  // cleared only at the wrap from phase 3 to phase 0, after a whole pulse.
  // The half flop is cleared at once, which does not change clk_smp but lets
  // both flops leave an unknown start within three edges of reset. The count
  // is {~divider_smp, ~divider_half}.
  always_ff @(posedge clk_core_root) begin
    divider_run <= rst_core_sync_n;
  end

  always_ff @(posedge clk_core_root) begin
    divider_half <= ~divider_half & divider_run;
  end

  always_ff @(posedge clk_core_root) begin
    if (divider_half) begin
      divider_smp <= divider_smp;
    end else begin
      divider_smp <= ~divider_smp & divider_run;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  brx_clock_mux u_smp_mux (
    .clk_a   (divider_smp),
    .clk_b   (clk_scan),
    .select_b(scan_mode),
    .clk_out (clk_smp)
  );

  // Divided clocks in step with the phase counter
  always @(posedge clk_core_root) begin
    assert (scan_mode || !rst_core_sync_n || mem_enable == phase[0]);
    assert (scan_mode || !rst_core_sync_n || !divider_run || phase == {~divider_smp, ~divider_half});
  end

  // Whole clk_mem pulses, in step with the phase counter
  // A gate output may rise only while clk_core is high and fall only while
  // it is low, so that no reset or enable change cuts a pulse to the SRAMs.
  // Out of reset it rises only at the edges that enter phases 0 and 2, that
  // is where the phase held before the edge is odd.
  for (genvar b = 0; b < 8; b++) begin : g_bank_pulse
    always @(clk_mem_bank[b]) begin
      assert (scan_mode || clk_mem_bank[b] == clk_core_root);
    end

    always @(posedge clk_mem_bank[b]) begin
      assert (scan_mode || !rst_core_sync_n || $sampled(phase[0]));
    end
  end

  always @(clk_mem_beamspace) begin
    assert (scan_mode || clk_mem_beamspace == clk_core_root);
  end

  always @(posedge clk_mem_beamspace) begin
    assert (scan_mode || !rst_core_sync_n || $sampled(phase[0]));
  end

  // Gated clocks for the Doppler engines and the peak search
  brx_clock_gate u_doppler_gate (
    .clk        (clk_core_root),
    .enable     (doppler_enable),
    .test_enable(scan_mode),
    .clk_gated  (clk_doppler)
  );

  brx_clock_gate u_peak_gate (
    .clk        (clk_core_root),
    .enable     (peak_enable),
    .test_enable(scan_mode),
    .clk_gated  (clk_peak)
  );

endmodule

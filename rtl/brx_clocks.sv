// Clock and reset generation. In shift mode the muxes put every clock on
// clk_scan. The divider flops run from the root and feed only the clk_mem and
// clk_smp muxes, and the logic counts phases with its own counter, which an
// assertion holds in step with the dividers. A core reset stops both divided
// clocks low once their current pulse has ended.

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
  output logic       clk_mem,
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

  logic divider_mem;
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

  // Reset synchronizers
  brx_reset_sync u_core_reset (
    .clk      (clk_core_root),
    .clear_n  (rst_core_pin_n),
    .test_mode(scan_mode),
    .rst_n    (rst_core_sync_n)
  );

  brx_reset_sync u_ring_reset (
    .clk      (clk_ring_root),
    .clear_n  (rst_ring_pin_n),
    .test_mode(scan_mode),
    .rst_n    (rst_ring_sync_n)
  );

  brx_reset_sync u_config_core_reset (
    .clk      (clk_core_root),
    .clear_n  (rst_config_pin_n),
    .test_mode(scan_mode),
    .rst_n    (rst_config_core_n)
  );

  brx_reset_sync u_config_ring_reset (
    .clk      (clk_ring_root),
    .clear_n  (rst_config_pin_n),
    .test_mode(scan_mode),
    .rst_n    (rst_config_ring_n)
  );

  // Dividers
  // The count is {~divider_smp, ~divider_mem}. The two flops have no
  // asynchronous reset on purpose: a reset must never cut a divided clock
  // pulse short, so they finish the pulse under way, go low and hold there
  // while the synchronized reset is asserted. A clk_mem pulse lasts one
  // cycle, so the reset simply stops the next one from starting. That also
  // makes both flops known within two cycles of reset when they start
  // unknown, which a four-state netlist simulation relies on.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_core_root) begin
    divider_mem <= ~divider_mem & rst_core_sync_n;
  end

  always_ff @(posedge clk_core_root) begin
    if (divider_mem) begin
      divider_smp <= divider_smp;
    end else begin
      divider_smp <= ~divider_smp & rst_core_sync_n;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  brx_clock_mux u_mem_mux (
    .clk_a   (divider_mem),
    .clk_b   (clk_scan),
    .select_b(scan_mode),
    .clk_out (clk_mem)
  );

  brx_clock_mux u_smp_mux (
    .clk_a   (divider_smp),
    .clk_b   (clk_scan),
    .select_b(scan_mode),
    .clk_out (clk_smp)
  );

  // Phase counter
  always_ff @(posedge clk_core_root or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      phase <= 2'd3;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always @(posedge clk_core_root) begin
    assert (!rst_core_sync_n || scan_mode || (phase == {~divider_smp, ~divider_mem}));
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

// Configuration crossing into clk_core. A change of the synchronized toggle
// copies the held register into the staging copy, whatever the sequencer is
// doing. The working copy that bursts use is loaded from staging whenever the
// sequencer allows it, so that a burst never sees a change.

module brx_config_sync (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         held_toggle,
  input  logic [4:0]   held_addr,
  input  logic [15:0]  held_data,
  input  logic         load,
  output logic [127:0] rates,
  output logic [127:0] thresholds,
  output logic [15:0]  seed,
  output logic [9:0]   window,
  output logic         enable,
  output logic         clear_flags
);

  localparam logic [4:0] ADDR_SEED = 5'h10;
  localparam logic [4:0] ADDR_WINDOW = 5'h11;
  localparam logic [4:0] ADDR_CONTROL = 5'h12;

  localparam logic [15:0] SEED_DEFAULT = 16'hACE1;

  logic         toggle_sync;
  logic         toggle_seen;
  logic         update;

  logic [127:0] staging_rates;
  logic [127:0] staging_thresholds;
  logic [15:0]  staging_seed;
  logic [9:0]   staging_window;
  logic         staging_enable;

  // Toggle synchronizer
  brx_sync u_toggle_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (held_toggle),
    .q    (toggle_sync)
  );

  assign update = toggle_sync ^ toggle_seen;

  // Staging copy
  // The held address and data come straight from clk_ring registers. They
  // are stable here because the next write is at least four clk_ring cycles
  // away when the toggle change arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      staging_rates <= 128'd0;
      staging_thresholds <= 128'd0;
      staging_seed <= SEED_DEFAULT;
      staging_window <= 10'd0;
      staging_enable <= 1'b1;
      clear_flags <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      clear_flags <= update && (held_addr == ADDR_CONTROL) && held_data[1];
      if (update) begin
        for (int beam = 0; beam < 8; beam++) begin
          if (held_addr == 5'(beam)) begin
            staging_rates[16*beam +: 16] <= held_data;
          end
          if (held_addr == 5'(8 + beam)) begin
            staging_thresholds[16*beam +: 16] <= held_data;
          end
        end
        if (held_addr == ADDR_SEED) begin
          staging_seed <= held_data;
        end
        if (held_addr == ADDR_WINDOW) begin
          staging_window <= held_data[9:0];
        end
        if (held_addr == ADDR_CONTROL) begin
          staging_enable <= held_data[0];
        end
      end
    end
  end

  // Working copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rates <= 128'd0;
      thresholds <= 128'd0;
      seed <= SEED_DEFAULT;
      window <= 10'd0;
      enable <= 1'b1;
    end else if (load) begin
      rates <= staging_rates;
      thresholds <= staging_thresholds;
      seed <= staging_seed;
      window <= staging_window;
      enable <= staging_enable;
    end
  end

endmodule

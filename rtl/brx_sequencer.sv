// Burst sequencer. An accepted strobe starts the capture, then the Doppler
// engines and the peak search run one after the other behind their own clock
// gates, and the finished list is handed to the report once the previous one
// has left. Each gated unit is started one cycle after its gate opens.

module brx_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       phase_odd,
  input  logic       burst_start,
  input  logic       enable,
  input  logic       clear_flags,
  input  logic       capture_done,
  input  logic [1:0] doppler_done,
  input  logic       peak_done,
  input  logic       report_busy,
  output logic       config_load,
  output logic       capture_start,
  output logic       doppler_clock_enable,
  output logic       doppler_start,
  output logic       peak_clock_enable,
  output logic       peak_start,
  output logic [1:0] owner,
  output logic       report_load,
  output logic [7:0] burst_number,
  output logic [7:0] burst_count_gray,
  output logic       early_flag,
  output logic       overrun_flag
);

  localparam logic [1:0] OWNER_CAPTURE = 2'd0;
  localparam logic [1:0] OWNER_DOPPLER = 2'd1;
  localparam logic [1:0] OWNER_SEARCH  = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    DOPPLER_OPEN,
    DOPPLER_RUN,
    SEARCH_OPEN,
    SEARCH_RUN,
    WAIT_REPORT
  } state_t;

  state_t     state;
  logic       strobe_q;
  logic       accept;
  logic       doppler_finished;
  logic       search_finished;
  logic       hand_over;
  logic [7:0] burst_next;

  // Strobe input flop
  // Cleared by the synchronized reset like every other clk_core register, so
  // the first strobe that it takes is the one sampled at the third rising
  // edge after the reset pin rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= burst_start;
    end
  end

  assign accept = (state == IDLE) && strobe_q && enable;
  // The working copy also loads in the cycle that hands a list over, so a
  // strobe sampled at the hand-over edge already sees the staged settings.
  assign config_load = ((state == IDLE) && !accept) || (hand_over && !report_busy);

  // A done level is stale until the unit has taken its start pulse
  assign doppler_finished = (&doppler_done) && !doppler_start;
  assign search_finished = peak_done && !peak_start;
  assign hand_over = ((state == SEARCH_RUN) && search_finished) || (state == WAIT_REPORT);

  // State
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (capture_done) begin
            state <= DOPPLER_OPEN;
          end
        end
        DOPPLER_OPEN: begin
          state <= DOPPLER_RUN;
        end
        DOPPLER_RUN: begin
          if (doppler_finished) begin
            state <= SEARCH_OPEN;
          end
        end
        SEARCH_OPEN: begin
          state <= SEARCH_RUN;
        end
        SEARCH_RUN: begin
          if (search_finished && report_busy) begin
            state <= WAIT_REPORT;
          end else if (search_finished) begin
            state <= IDLE;
          end
        end
        WAIT_REPORT: begin
          if (!report_busy) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Pulses and clock enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_start <= 1'b0;
      doppler_clock_enable <= 1'b0;
      doppler_start <= 1'b0;
      peak_clock_enable <= 1'b0;
      peak_start <= 1'b0;
      report_load <= 1'b0;
    end else begin
      capture_start <= accept;
      doppler_start <= (state == DOPPLER_OPEN);
      peak_start <= (state == SEARCH_OPEN);
      report_load <= hand_over && !report_busy;
      if ((state == CAPTURE) && capture_done) begin
        doppler_clock_enable <= 1'b1;
      end else if ((state == DOPPLER_RUN) && doppler_finished) begin
        doppler_clock_enable <= 1'b0;
      end
      if ((state == DOPPLER_RUN) && doppler_finished) begin
        peak_clock_enable <= 1'b1;
      end else if ((state == SEARCH_RUN) && search_finished) begin
        peak_clock_enable <= 1'b0;
      end
    end
  end

  // Bank owner
  // The code is sampled by clk_mem through the cube multiplexers, so it only
  // changes at the edges where the phase becomes odd.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= OWNER_CAPTURE;
    end else if (!phase_odd) begin
      case (state)
        DOPPLER_OPEN,
        DOPPLER_RUN: owner <= OWNER_DOPPLER;
        SEARCH_OPEN,
        SEARCH_RUN: owner <= OWNER_SEARCH;
        default: owner <= OWNER_CAPTURE;
      endcase
    end
  end

  // Burst counter
  // The count is kept in Gray code because the ring samples it through
  // synchronizers. The report takes the binary form.
  for (genvar i = 0; i < 8; i++) begin : g_count_binary
    assign burst_number[i] = ^burst_count_gray[7:i];
  end

  assign burst_next = burst_number + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_count_gray <= 8'd0;
    end else if (accept) begin
      burst_count_gray <= burst_next ^ (burst_next >> 1);
    end
  end

  // Flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_flag <= 1'b0;
      overrun_flag <= 1'b0;
    end else begin
      if (strobe_q && (state != IDLE)) begin
        early_flag <= 1'b1;
      end else if (clear_flags) begin
        early_flag <= 1'b0;
      end
      if ((state == SEARCH_RUN) && search_finished && report_busy) begin
        overrun_flag <= 1'b1;
      end else if (clear_flags) begin
        overrun_flag <= 1'b0;
      end
    end
  end

endmodule

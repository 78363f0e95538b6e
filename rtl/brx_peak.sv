// Peak search over the eight Doppler magnitude banks. The first pass walks
// each bin down the delay rows, writes the 3x3 beam-delay maximum into the
// upper half-word and clears the magnitude of every cell that loses inside its
// bin. The second pass reads each delay row across the bins, compares the
// surviving magnitudes with the maxima of the two neighbouring bins and the
// beam threshold, and feeds the candidates to a top-eight sorter.

module brx_peak #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   phase,
  input  logic         start,
  output logic         done,
  input  logic [127:0] thresholds,
  output logic         rd_en,
  output logic [8:0]   rd_addr,
  input  logic [255:0] rd_data,
  output logic         wr_en,
  output logic [8:0]   wr_addr,
  output logic [255:0] wr_data,
  output logic [3:0]   list_count,
  output logic         list_cut,
  output logic [223:0] list_entries
);

  localparam logic [3:0] LAST_DELAY = 4'(LANES - 1);
  localparam logic [4:0] LAST_BIN = 5'd31;
  localparam logic [5:0] LAST_STEP = 6'd33;

  typedef enum logic [2:0] {
    IDLE,
    SCAN_FIRST,
    FLUSH_FIRST,
    SCAN_SECOND,
    DRAIN
  } state_t;

  state_t      state;
  logic        request_edge;
  logic        first_pass;
  logic        second_pass;
  logic [5:0]  read_step;
  logic [4:0]  in_flight;
  logic        arrive;
  logic [255:0] sample;
  logic [15:0] magnitude [8];
  logic [15:0] stored_max [8];

  // First pass
  logic [7:0]  wins_right;
  logic [15:0] row_peak [8];
  logic [15:0] prior_peak [8];
  logic [15:0] pair_peak [8];
  logic [7:0]  rising;
  logic [7:0]  rising_held;
  logic [7:0]  local_keep;
  logic [7:0]  keep_held;
  logic [3:0]  peak_delay;
  logic [3:0]  write_delay;
  logic [4:0]  write_bin;
  logic        top_row;
  logic        bottom_row;
  logic        stage_row;
  logic        stage_pair;
  logic        stage_write;

  // Second pass
  logic [5:0]  arrival_step;
  logic [3:0]  arrival_delay;
  logic        center_ready;
  logic [15:0] prior_max [8];
  logic [15:0] center_value [4];
  logic [3:0]  center_odd;
  logic [3:0]  above_prior;
  logic [3:0]  above_threshold;
  logic [3:0]  above_next;
  logic [4:0]  center_bin;
  logic [3:0]  center_delay;
  logic        judge;
  logic [3:0]  batch_mask;
  logic        batch_load;

  // Candidate buffers and sorter feed
  logic [3:0]  hold_mask [2];
  logic [15:0] hold_value [2][4];
  logic [3:0]  hold_odd [2];
  logic [4:0]  hold_bin [2];
  logic [3:0]  hold_delay [2];
  logic        head;
  logic        select;
  logic [3:0]  pending;
  logic [1:0]  pick;
  logic        take;
  logic        feed_valid;
  logic [27:0] feed_entry;
  logic        sorter_busy;
  logic [223:0] sorted;

  // Requests to the banks change only at the edges where the phase becomes odd
  assign request_edge = (phase == 2'd0) || (phase == 2'd2);
  assign first_pass = (state == SCAN_FIRST) || (state == FLUSH_FIRST);
  assign second_pass = (state == SCAN_SECOND) || (state == DRAIN);

  // Sequencing and read requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      rd_en <= 1'b0;
      rd_addr <= 9'd0;
      read_step <= 6'd0;
      done <= 1'b0;
    end else if (start) begin
      state <= SCAN_FIRST;
      done <= 1'b0;
    end else begin
      case (state)
        SCAN_FIRST: begin
          if (request_edge) begin
            if (!rd_en) begin
              rd_en <= 1'b1;
              rd_addr <= 9'd0;
            end else if (rd_addr == {LAST_DELAY, LAST_BIN}) begin
              rd_en <= 1'b0;
              state <= FLUSH_FIRST;
            end else if (rd_addr[8:5] == LAST_DELAY) begin
              rd_addr[8:5] <= 4'd0;
              rd_addr[4:0] <= rd_addr[4:0] + 5'd1;
            end else begin
              rd_addr[8:5] <= rd_addr[8:5] + 4'd1;
            end
          end
        end
        // The second pass must not read before the last write of the first
        // pass has reached the SRAM, so it waits until that write has left
        // the pipeline and starts one request slot later.
        FLUSH_FIRST: begin
          if (request_edge && (in_flight == 5'd0)) begin
            state <= SCAN_SECOND;
          end
        end
        SCAN_SECOND: begin
          if (request_edge) begin
            if (!rd_en) begin
              rd_en <= 1'b1;
              rd_addr <= {4'd0, LAST_BIN};
              read_step <= 6'd0;
            end else if (read_step != LAST_STEP) begin
              rd_addr[4:0] <= rd_addr[4:0] + 5'd1;
              read_step <= read_step + 6'd1;
            end else if (rd_addr[8:5] != LAST_DELAY) begin
              rd_addr <= {rd_addr[8:5] + 4'd1, LAST_BIN};
              read_step <= 6'd0;
            end else begin
              rd_en <= 1'b0;
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if ((in_flight[1:0] == 2'd0) && !judge && (hold_mask[0] == 4'd0) && (hold_mask[1] == 4'd0) && !feed_valid && !sorter_busy) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data for a request arrives six cycles after it, at a request edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 5'd0;
    end else if (start) begin
      in_flight <= 5'd0;
    end else if (request_edge) begin
      in_flight <= {in_flight[3:0], rd_en};
    end
  end

  assign arrive = request_edge && in_flight[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 256'd0;
    end else if (arrive) begin
      sample <= rd_data;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_sample
    assign magnitude[b] = sample[32 * b +: 16];
    assign stored_max[b] = sample[32 * b + 16 +: 16];
  end

  // First pass, in-row comparisons
  // A row stays in the sample register for two cycles, so one comparator per
  // beam serves both tests. In the cycle after the arrival it decides whether
  // beam b beats beam b+1, in the next one whether beam b-1 is at least beam
  // b+1. Beam 0 is below beam 7 across the wrap, so a tie between the two goes
  // to beam 0.
  for (genvar b = 0; b < 8; b++) begin : g_row
    localparam int LEFT = (b + 7) % 8;
    localparam int RIGHT = (b + 1) % 8;
    localparam logic TIE_WINS = (b != 7);

    logic [15:0] contender;
    logic        inclusive;
    logic        outer_left;

    assign contender = phase[0] ? magnitude[b] : magnitude[LEFT];
    assign inclusive = phase[0] ? TIE_WINS : 1'b1;
    assign outer_left = {contender, inclusive} > {magnitude[RIGHT], 1'b0};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wins_right[b] <= 1'b0;
      end else begin
        wins_right[b] <= outer_left;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_peak[b] <= 16'd0;
        prior_peak[b] <= 16'd0;
        local_keep[b] <= 1'b0;
      end else if (stage_row) begin
        if (wins_right[b] && !wins_right[LEFT]) begin
          row_peak[b] <= magnitude[b];
        end else if (outer_left) begin
          row_peak[b] <= magnitude[LEFT];
        end else begin
          row_peak[b] <= magnitude[RIGHT];
        end
        prior_peak[b] <= row_peak[b];
        local_keep[b] <= wins_right[b] && !wins_right[LEFT];
      end
    end
  end

  // First pass, across rows
  // A kept cell equals its own row peak, so comparing the row peaks of
  // neighbouring rows decides both the maximum and the keep flag. The row
  // stage shifts at every request edge so that the last row of the pass still
  // moves into prior_peak.
  // One comparator per beam again serves two tests: row_peak against
  // prior_peak in the cycles after a request edge (registered as rising), and
  // row_peak against pair_peak in the cycles before one.
  assign stage_row = request_edge && first_pass;
  assign stage_pair = request_edge && in_flight[3] && first_pass;
  assign stage_write = request_edge && in_flight[4] && first_pass;
  assign top_row = (peak_delay == 4'd0);
  assign bottom_row = (write_delay == LAST_DELAY);

  for (genvar b = 0; b < 8; b++) begin : g_column
    logic        row_above;

    assign row_above = row_peak[b] > (phase[0] ? prior_peak[b] : pair_peak[b]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rising[b] <= 1'b0;
      end else begin
        rising[b] <= row_above;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_peak[b] <= 16'd0;
        rising_held[b] <= 1'b0;
        keep_held[b] <= 1'b0;
      end else if (stage_pair) begin
        if (rising[b] || top_row) begin
          pair_peak[b] <= row_peak[b];
        end else begin
          pair_peak[b] <= prior_peak[b];
        end
        rising_held[b] <= rising[b] || top_row;
        keep_held[b] <= local_keep[b];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_data[32 * b +: 32] <= 32'd0;
      end else if (stage_write) begin
        if (row_above && !bottom_row) begin
          wr_data[32 * b + 16 +: 16] <= row_peak[b];
        end else begin
          wr_data[32 * b + 16 +: 16] <= pair_peak[b];
        end
        if (keep_held[b] && rising_held[b] && (bottom_row || !rising[b])) begin
          wr_data[32 * b +: 16] <= prior_peak[b];
        end else begin
          wr_data[32 * b +: 16] <= 16'd0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_delay <= 4'd0;
    end else if (start) begin
      peak_delay <= 4'd0;
    end else if (stage_pair) begin
      if (peak_delay == LAST_DELAY) begin
        peak_delay <= 4'd0;
      end else begin
        peak_delay <= peak_delay + 4'd1;
      end
    end
  end

  // Write requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_addr <= 9'd0;
      write_delay <= 4'd0;
      write_bin <= 5'd0;
    end else if (start) begin
      write_delay <= 4'd0;
      write_bin <= 5'd0;
    end else if (request_edge) begin
      wr_en <= stage_write;
      if (stage_write) begin
        wr_addr <= {write_delay, write_bin};
        if (bottom_row) begin
          write_delay <= 4'd0;
          write_bin <= write_bin + 5'd1;
        end else begin
          write_delay <= write_delay + 4'd1;
        end
      end
    end
  end

  // Second pass, bin window
  // Each arrival completes the window of the read before it. The comparison
  // with the lower bin is made when the center arrives and the one with the
  // upper bin one cycle after the next read arrives.
  assign center_ready = (arrival_step >= 6'd1) && (arrival_step <= 6'd32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_step <= 6'd0;
      arrival_delay <= 4'd0;
      center_bin <= 5'd0;
      center_delay <= 4'd0;
      judge <= 1'b0;
    end else if (start) begin
      // One step before row 0, step 0, so that the first arrival wraps into it
      arrival_step <= LAST_STEP;
      arrival_delay <= 4'hF;
      judge <= 1'b0;
    end else begin
      judge <= arrive && second_pass && center_ready;
      if (arrive && second_pass) begin
        center_bin <= arrival_step[4:0] - 5'd1;
        center_delay <= arrival_delay;
        if (arrival_step == LAST_STEP) begin
          arrival_step <= 6'd0;
          arrival_delay <= arrival_delay + 4'd1;
        end else begin
          arrival_step <= arrival_step + 6'd1;
        end
      end
    end
  end

  // The first pass keeps at most one of two neighbouring beams, so in each beam pair
  // (2k, 2k+1) one surviving magnitude is zero. The pair is carried on as the
  // OR of the two and a flag for the odd beam.
  // Bin 0 sits above its lower neighbour 31 and bin 31 below its upper
  // neighbour 0, so those comparisons turn from strict to inclusive and back.
  // The extra low bit does that inside one comparator.
  for (genvar k = 0; k < 4; k++) begin : g_window
    logic        odd;
    logic [15:0] value;
    logic [15:0] prior_pick;
    logic [15:0] threshold_pick;
    logic [15:0] next_pick;

    assign odd = (magnitude[2 * k + 1] != 16'd0);
    assign value = magnitude[2 * k] | magnitude[2 * k + 1];
    assign prior_pick = odd ? prior_max[2 * k + 1] : prior_max[2 * k];
    assign threshold_pick = odd ? thresholds[32 * k + 16 +: 16] : thresholds[32 * k +: 16];
    assign next_pick = center_odd[k] ? stored_max[2 * k + 1] : stored_max[2 * k];
    assign above_next[k] = {center_value[k], center_bin != LAST_BIN} > {next_pick, 1'b0};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        center_value[k] <= 16'd0;
        center_odd[k] <= 1'b0;
        above_prior[k] <= 1'b0;
        above_threshold[k] <= 1'b0;
      end else if (arrive && second_pass) begin
        center_value[k] <= value;
        center_odd[k] <= odd;
        above_prior[k] <= {value, arrival_step == 6'd1} > {prior_pick, 1'b0};
        above_threshold[k] <= value > threshold_pick;
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_prior
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prior_max[b] <= 16'd0;
      end else if (arrive && second_pass) begin
        prior_max[b] <= stored_max[b];
      end
    end
  end

  assign batch_mask = above_prior & above_threshold & above_next;
  assign batch_load = judge && (batch_mask != 4'd0);

  // Candidate buffers
  // Two neighbouring cells are never both candidates, so two consecutive
  // centers of a row hold at most four candidates and the sorter, taking one
  // per cycle, is at most two behind when a batch arrives. The older batch
  // then sits in one buffer and the new one goes to the other, and the second
  // pass never has to stall.
  assign select = (hold_mask[head] != 4'd0) ? head : !head;
  assign pending = hold_mask[select];
  assign take = (pending != 4'd0);

  always_comb begin
    pick = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (pending[k]) begin
        pick = 2'(k);
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_hold
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_mask[h] <= 4'd0;
        hold_odd[h] <= 4'd0;
        hold_bin[h] <= 5'd0;
        hold_delay[h] <= 4'd0;
        for (int k = 0; k < 4; k++) begin
          hold_value[h][k] <= 16'd0;
        end
      end else if (batch_load && (select != 1'(h))) begin
        hold_mask[h] <= batch_mask;
        hold_odd[h] <= center_odd;
        hold_bin[h] <= center_bin;
        hold_delay[h] <= center_delay;
        for (int k = 0; k < 4; k++) begin
          hold_value[h][k] <= center_value[k];
        end
      end else if (take && (select == 1'(h))) begin
        hold_mask[h][pick] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
      feed_valid <= 1'b0;
      feed_entry <= 28'd0;
    end else begin
      head <= select;
      feed_valid <= take;
      if (take) begin
        feed_entry <= {hold_value[select][pick], hold_bin[select], hold_delay[select], pick, hold_odd[select][pick]};
      end
    end
  end

  // Sorter
  brx_peak_sorter u_sorter (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (start),
    .push      (feed_valid),
    .push_entry(feed_entry),
    .busy      (sorter_busy),
    .count     (list_count),
    .cut       (list_cut),
    .entries   (sorted)
  );

  // The sorter keeps the cell order in the low bits, the list puts beam first
  for (genvar r = 0; r < 8; r++) begin : g_list
    assign list_entries[28 * r +: 28] = {sorted[28 * r + 12 +: 16], sorted[28 * r +: 3], sorted[28 * r + 3 +: 4], sorted[28 * r + 7 +: 5]};
  end

endmodule

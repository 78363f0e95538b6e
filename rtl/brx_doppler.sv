// Doppler engine for four cube banks, taken as two pairs of banks.
//
// For each pair and delay row we read segments 0 to 31 of both banks at one
// address per clk_mem cycle, dechirp each series by its beam rate and run both
// series interleaved through a 32-point single-delay-feedback FFT, one point per
// cycle. The magnitudes come out in bit-reversed bin order and are written back
// in place of the row, while the next rows are being read. One cycle counter,
// started at an edge where phase becomes odd, times the whole pipeline.

module brx_doppler #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   phase,
  input  logic         start,
  output logic         done,
  input  logic [63:0]  rates,
  output logic [3:0]   rd_en,
  output logic [8:0]   rd_addr,
  input  logic [127:0] rd_data,
  output logic [3:0]   wr_en,
  output logic [8:0]   wr_addr,
  output logic [63:0]  wr_data
);

  // Cycle counts from the first read request. The data of a request made at
  // count c is taken at c + 6, and each FFT stage delays its stream by 2h plus
  // its registers, so these offsets follow from the pipeline below.
  localparam int OFFSET_STAGE1 = 8;
  localparam int OFFSET_STAGE2 = OFFSET_STAGE1 + 32 + 3;
  localparam int OFFSET_STAGE3 = OFFSET_STAGE2 + 16 + 3;
  localparam int OFFSET_STAGE4 = OFFSET_STAGE3 + 8 + 4;
  localparam int OFFSET_STAGE5 = OFFSET_STAGE4 + 4 + 1;
  localparam int OFFSET_OUTPUT = OFFSET_STAGE5 + 2 + 1 + 3;
  localparam int FIRST_WRITE   = OFFSET_OUTPUT + 3;
  localparam int COUNT_BITS    = $clog2(128 * LANES + FIRST_WRITE + 4);

  localparam logic [8:0] LAST_ADDR = 9'(32 * LANES - 1);
  localparam logic [3:0] LOW_PAIR  = 4'b0011;
  localparam logic [3:0] HIGH_PAIR = 4'b1100;

  logic                  odd_edge;
  logic                  armed;
  logic                  running;
  logic                  begin_run;
  logic [COUNT_BITS-1:0] count;
  logic [4:0]            pair_delay;
  logic [31:0]           word_a;
  logic [31:0]           word_b;
  logic [13:0]           point_i;
  logic [13:0]           point_q;
  logic [13:0]           hold_i;
  logic [13:0]           hold_q;
  logic                  restart;
  logic [15:0]           rate;
  logic [13:0]           u_i;
  logic [13:0]           u_q;
  logic [5:0]            count_next;
  logic [4:0]            index1;
  logic [3:0]            index2;
  logic [2:0]            index3;
  logic [1:0]            index4;
  logic [0:0]            index5;
  logic [14:0]           stage1_re;
  logic [14:0]           stage1_im;
  logic [15:0]           stage2_re;
  logic [15:0]           stage2_im;
  logic [16:0]           stage3_re;
  logic [16:0]           stage3_im;
  logic [17:0]           stage4_re;
  logic [17:0]           stage4_im;
  logic [18:0]           stage5_re;
  logic [18:0]           stage5_im;
  logic [15:0]           magnitude;
  logic [15:0]           magnitude_a;
  logic [15:0]           magnitude_b;
  logic [4:0]            next_bin;

  // requests change only at edges where phase becomes odd
  assign odd_edge = ~phase[0];
  assign begin_run = (start | armed) & odd_edge;

  // run control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      armed <= start & ~odd_edge;
      if (start) begin
        done <= 1'b0;
      end
      if (begin_run) begin
        running <= 1'b1;
        count <= '0;
      end else if (running) begin
        count <= count + 1'b1;
        if (odd_edge && (wr_en == HIGH_PAIR) && (wr_addr == LAST_ADDR)) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // read requests, pair by pair in address order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 4'b0000;
      rd_addr <= 9'd0;
    end else begin
      if (begin_run) begin
        rd_en <= LOW_PAIR;
        rd_addr <= 9'd0;
      end else if (odd_edge && (rd_en != 4'b0000)) begin
        if (rd_addr == LAST_ADDR) begin
          rd_en <= (rd_en == LOW_PAIR) ? HIGH_PAIR : 4'b0000;
          rd_addr <= 9'd0;
        end else begin
          rd_addr <= rd_addr + 9'd1;
        end
      end
    end
  end

  // read data of both banks taken together, series b one cycle after a
  assign word_a = pair_delay[4] ? rd_data[95:64] : rd_data[31:0];
  assign word_b = pair_delay[4] ? rd_data[127:96] : rd_data[63:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_delay <= 5'd0;
      point_i <= 14'd0;
      point_q <= 14'd0;
      hold_i <= 14'd0;
      hold_q <= 14'd0;
    end else begin
      pair_delay <= {pair_delay[3:0], rd_en[2]};
      if (odd_edge) begin
        point_i <= word_a[29:16];
        point_q <= word_a[13:0];
        hold_i <= word_b[29:16];
        hold_q <= word_b[13:0];
      end else begin
        point_i <= hold_i;
        point_q <= hold_q;
      end
    end
  end

  // Dechirp. At count c the accumulator steps the series of point c - 5, and
  // segment 31 of a row is followed by segment 0 of the next row.
  assign restart = (count[5:0] == 6'd3) || (count[5:0] == 6'd4);
  assign rate = rates[{pair_delay[2], ~count[0], 4'd0} +: 16];

  brx_dechirp u_dechirp (
    .clk    (clk),
    .rst_n  (rst_n),
    .run    (running),
    .restart(restart),
    .rate   (rate),
    .point_i(point_i),
    .point_q(point_q),
    .u_i    (u_i),
    .u_q    (u_q)
  );

  // FFT stages, each told the index of its input point within the row. The
  // indices are decoded from the next count and registered, so that each
  // equals its decode of the present count in every cycle: the subtraction
  // and its fan-out to a stage's butterfly selects then start at a register.
  assign count_next = begin_run ? 6'd0 : (running ? count[5:0] + 6'd1 : count[5:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index1 <= 5'((6'd0 - 6'(OFFSET_STAGE1)) >> 1);
      index2 <= 4'((6'd0 - 6'(OFFSET_STAGE2)) >> 1);
      index3 <= 3'((6'd0 - 6'(OFFSET_STAGE3)) >> 1);
      index4 <= 2'((6'd0 - 6'(OFFSET_STAGE4)) >> 1);
      index5 <= 1'((6'd0 - 6'(OFFSET_STAGE5)) >> 1);
    end else begin
      index1 <= 5'((count_next - 6'(OFFSET_STAGE1)) >> 1);
      index2 <= 4'((count_next - 6'(OFFSET_STAGE2)) >> 1);
      index3 <= 3'((count_next - 6'(OFFSET_STAGE3)) >> 1);
      index4 <= 2'((count_next - 6'(OFFSET_STAGE4)) >> 1);
      index5 <= 1'((count_next - 6'(OFFSET_STAGE5)) >> 1);
    end
  end

  brx_fft_stage #(
    .WIDTH  (14),
    .LOG    (4),
    .TWIDDLE(1)
  ) u_stage1 (
    .clk   (clk),
    .rst_n (rst_n),
    .index (index1),
    .in_re (u_i),
    .in_im (u_q),
    .out_re(stage1_re),
    .out_im(stage1_im)
  );

  brx_fft_stage #(
    .WIDTH  (15),
    .LOG    (3),
    .TWIDDLE(1)
  ) u_stage2 (
    .clk   (clk),
    .rst_n (rst_n),
    .index (index2),
    .in_re (stage1_re),
    .in_im (stage1_im),
    .out_re(stage2_re),
    .out_im(stage2_im)
  );

  brx_fft_stage #(
    .WIDTH  (16),
    .LOG    (2),
    .TWIDDLE(2)
  ) u_stage3 (
    .clk   (clk),
    .rst_n (rst_n),
    .index (index3),
    .in_re (stage2_re),
    .in_im (stage2_im),
    .out_re(stage3_re),
    .out_im(stage3_im)
  );

  brx_fft_stage #(
    .WIDTH  (17),
    .LOG    (1),
    .TWIDDLE(0)
  ) u_stage4 (
    .clk   (clk),
    .rst_n (rst_n),
    .index (index4),
    .in_re (stage3_re),
    .in_im (stage3_im),
    .out_re(stage4_re),
    .out_im(stage4_im)
  );

  brx_fft_stage #(
    .WIDTH  (18),
    .LOG    (0),
    .TWIDDLE(0)
  ) u_stage5 (
    .clk   (clk),
    .rst_n (rst_n),
    .index (index5),
    .in_re (stage4_re),
    .in_im (stage4_im),
    .out_re(stage5_re),
    .out_im(stage5_im)
  );

  brx_magnitude u_magnitude (
    .clk      (clk),
    .rst_n    (rst_n),
    .re       (stage5_re),
    .im       (stage5_im),
    .magnitude(magnitude)
  );

  // Write-back. Series a leaves the magnitude unit in a cycle that ends at an
  // odd edge, so both series are held and written together at the next odd edge.
  // Bins leave in bit-reversed order, and the bin field of the address steps by
  // a reversed-carry increment.
  function automatic logic [4:0] reverse(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  assign next_bin = reverse(reverse(wr_addr[4:0]) + 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_a <= 16'd0;
      magnitude_b <= 16'd0;
      wr_data <= 64'd0;
      wr_en <= 4'b0000;
      wr_addr <= 9'd0;
    end else begin
      if (!odd_edge) begin
        magnitude_b <= magnitude;
      end
      if (odd_edge) begin
        magnitude_a <= magnitude;
        wr_data <= {magnitude_b, magnitude_a, magnitude_b, magnitude_a};
        if (running && (count == COUNT_BITS'(FIRST_WRITE - 1))) begin
          wr_en <= LOW_PAIR;
          wr_addr <= 9'd0;
        end else if (wr_en != 4'b0000) begin
          if (wr_addr == LAST_ADDR) begin
            wr_en <= (wr_en == LOW_PAIR) ? HIGH_PAIR : 4'b0000;
            wr_addr <= 9'd0;
          end else if (wr_addr[4:0] == 5'd31) begin
            wr_addr <= {wr_addr[8:5] + 4'd1, 5'd0};
          end else begin
            wr_addr[4:0] <= next_bin;
          end
        end
      end
    end
  end

endmodule

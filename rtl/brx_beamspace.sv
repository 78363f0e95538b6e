// Beamspace transform: an 8-point FFT across the elements of each dump.
//
// We split the elements into even and odd halves and take a 4-point DFT of
// each in the first stage. Even beams then need only additions. For odd beams
// the odd half is turned by 1-j or -1-j, scaled by 181/256 and rounded once,
// in the second stage. Beams b and b+4 share one product, and the rounding of
// the negated product is corrected in its carry input. The write register
// holds the last butterfly and drives the port-0 write of all eight banks.
module brx_beamspace #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         clk_mem,
  input  logic         rst_n,
  input  logic [1:0]   phase,
  input  logic         dump_valid,
  input  logic [8:0]   dump_address,
  input  logic [159:0] dump_data,
  output logic         bs_wr_en,
  output logic [8:0]   bs_wr_addr,
  output logic [255:0] bs_wr_data,
  output logic         capture_done
);

  localparam logic [8:0] LAST_ADDRESS = {4'(LANES - 1), 5'd31};

  // input register
  logic         in_valid;
  logic [8:0]   in_address;
  logic [159:0] in_data;

  always_ff @(posedge clk_mem or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_address <= '0;
      in_data <= '0;
    end else begin
      in_valid <= dump_valid;
      in_address <= dump_address;
      in_data <= dump_data;
    end
  end

  // 4-point DFTs of the even (h = 0) and odd (h = 1) elements. Widths hold
  // because a 32-term sum of 4-bit samples stays within -256..256.
  logic signed [9:0] x_re [2][4];
  logic signed [9:0] x_im [2][4];
  logic signed [10:0] t_re [2][4];
  logic signed [10:0] t_im [2][4];
  logic signed [11:0] dft_re [2][4];
  logic signed [11:0] dft_im [2][4];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 4; i++) begin
        x_re[h][i] = in_data[20*(2*i+h)+10 +: 10];
        x_im[h][i] = in_data[20*(2*i+h) +: 10];
      end

      t_re[h][0] = 11'(x_re[h][0]) + 11'(x_re[h][2]);
      t_im[h][0] = 11'(x_im[h][0]) + 11'(x_im[h][2]);
      t_re[h][1] = 11'(x_re[h][0]) - 11'(x_re[h][2]);
      t_im[h][1] = 11'(x_im[h][0]) - 11'(x_im[h][2]);
      t_re[h][2] = 11'(x_re[h][1]) + 11'(x_re[h][3]);
      t_im[h][2] = 11'(x_im[h][1]) + 11'(x_im[h][3]);
      t_re[h][3] = 11'(x_re[h][1]) - 11'(x_re[h][3]);
      t_im[h][3] = 11'(x_im[h][1]) - 11'(x_im[h][3]);

      dft_re[h][0] = 12'(t_re[h][0]) + 12'(t_re[h][2]);
      dft_im[h][0] = 12'(t_im[h][0]) + 12'(t_im[h][2]);
      dft_re[h][1] = 12'(t_re[h][1]) + 12'(t_im[h][3]);
      dft_im[h][1] = 12'(t_im[h][1]) - 12'(t_re[h][3]);
      dft_re[h][2] = 12'(t_re[h][0]) - 12'(t_re[h][2]);
      dft_im[h][2] = 12'(t_im[h][0]) - 12'(t_im[h][2]);
      dft_re[h][3] = 12'(t_re[h][1]) - 12'(t_im[h][3]);
      dft_im[h][3] = 12'(t_im[h][1]) + 12'(t_re[h][3]);
    end
  end

  // stage 1
  logic               s1_valid;
  logic [8:0]         s1_address;
  logic signed [11:0] s1_re [2][4];
  logic signed [11:0] s1_im [2][4];

  always_ff @(posedge clk_mem or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_address <= '0;
      for (int h = 0; h < 2; h++) begin
        for (int i = 0; i < 4; i++) begin
          s1_re[h][i] <= '0;
          s1_im[h][i] <= '0;
        end
      end
    end else begin
      s1_valid <= in_valid;
      s1_address <= in_address;
      for (int h = 0; h < 2; h++) begin
        for (int i = 0; i < 4; i++) begin
          s1_re[h][i] <= dft_re[h][i];
          s1_im[h][i] <= dft_im[h][i];
        end
      end
    end
  end

  // Odd half turned by V(1) = 1-j (index 1) and V(3) = -1-j (index 3), giving
  // the four components that are scaled by 181 = 4 * 9 * 5 + 1.
  logic signed [12:0] turned [4];
  logic signed [14:0] times5 [4];
  logic signed [17:0] times45 [4];
  logic signed [19:0] product [4];

  always_comb begin
    turned[0] = 13'(s1_re[1][1]) + 13'(s1_im[1][1]);
    turned[1] = 13'(s1_im[1][1]) - 13'(s1_re[1][1]);
    turned[2] = 13'(s1_im[1][3]) - 13'(s1_re[1][3]);
    turned[3] = -13'(s1_re[1][3]) - 13'(s1_im[1][3]);
    for (int c = 0; c < 4; c++) begin
      times5[c] = 15'(turned[c]) + (15'(turned[c]) <<< 2);
      times45[c] = 18'(times5[c]) + (18'(times5[c]) <<< 3);
      product[c] = (20'(times45[c]) <<< 2) + 20'(turned[c]);
    end
  end

  // stage 2
  logic               s2_valid;
  logic [8:0]         s2_address;
  logic signed [11:0] s2_even_re [4];
  logic signed [11:0] s2_even_im [4];
  logic signed [11:0] s2_odd_re [2];
  logic signed [11:0] s2_odd_im [2];
  logic signed [11:0] s2_scaled [4];
  logic [3:0]         s2_round_up;
  logic [3:0]         s2_round_down;

  always_ff @(posedge clk_mem or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_address <= '0;
      for (int i = 0; i < 4; i++) begin
        s2_even_re[i] <= '0;
        s2_even_im[i] <= '0;
        s2_scaled[i] <= '0;
      end
      for (int i = 0; i < 2; i++) begin
        s2_odd_re[i] <= '0;
        s2_odd_im[i] <= '0;
      end
      s2_round_up <= '0;
      s2_round_down <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_address <= s1_address;
      for (int i = 0; i < 4; i++) begin
        s2_even_re[i] <= s1_re[0][i];
        s2_even_im[i] <= s1_im[0][i];
      end
      for (int i = 0; i < 2; i++) begin
        s2_odd_re[i] <= s1_re[1][2*i];
        s2_odd_im[i] <= s1_im[1][2*i];
      end
      for (int c = 0; c < 4; c++) begin
        s2_scaled[c] <= product[c][19:8];
        s2_round_up[c] <= product[c][7];
        s2_round_down[c] <= product[c][7] && product[c][6:0] != 7'd0;
      end
    end
  end

  // Last butterfly. Rounding z*181/256 to nearest with ties up is scaled +
  // round_up; for -z it is -(scaled + round_down).
  logic signed [12:0] beam_re [8];
  logic signed [12:0] beam_im [8];

  always_comb begin
    beam_re[0] = 13'(s2_even_re[0]) + 13'(s2_odd_re[0]);
    beam_im[0] = 13'(s2_even_im[0]) + 13'(s2_odd_im[0]);
    beam_re[4] = 13'(s2_even_re[0]) - 13'(s2_odd_re[0]);
    beam_im[4] = 13'(s2_even_im[0]) - 13'(s2_odd_im[0]);
    beam_re[2] = 13'(s2_even_re[2]) + 13'(s2_odd_im[1]);
    beam_im[2] = 13'(s2_even_im[2]) - 13'(s2_odd_re[1]);
    beam_re[6] = 13'(s2_even_re[2]) - 13'(s2_odd_im[1]);
    beam_im[6] = 13'(s2_even_im[2]) + 13'(s2_odd_re[1]);

    beam_re[1] = 13'(s2_even_re[1]) + 13'(s2_scaled[0]) + 13'(s2_round_up[0]);
    beam_im[1] = 13'(s2_even_im[1]) + 13'(s2_scaled[1]) + 13'(s2_round_up[1]);
    beam_re[5] = 13'(s2_even_re[1]) + ~13'(s2_scaled[0]) + 13'(!s2_round_down[0]);
    beam_im[5] = 13'(s2_even_im[1]) + ~13'(s2_scaled[1]) + 13'(!s2_round_down[1]);
    beam_re[3] = 13'(s2_even_re[3]) + 13'(s2_scaled[2]) + 13'(s2_round_up[2]);
    beam_im[3] = 13'(s2_even_im[3]) + 13'(s2_scaled[3]) + 13'(s2_round_up[3]);
    beam_re[7] = 13'(s2_even_re[3]) + ~13'(s2_scaled[2]) + 13'(!s2_round_down[2]);
    beam_im[7] = 13'(s2_even_im[3]) + ~13'(s2_scaled[3]) + 13'(!s2_round_down[3]);
  end

  // write register
  logic signed [12:0] write_re [8];
  logic signed [12:0] write_im [8];

  always_ff @(posedge clk_mem or negedge rst_n) begin
    if (!rst_n) begin
      bs_wr_en <= 1'b0;
      bs_wr_addr <= '0;
      for (int b = 0; b < 8; b++) begin
        write_re[b] <= '0;
        write_im[b] <= '0;
      end
    end else begin
      bs_wr_en <= s2_valid;
      bs_wr_addr <= s2_address;
      for (int b = 0; b < 8; b++) begin
        write_re[b] <= beam_re[b];
        write_im[b] <= beam_im[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bs_wr_data[32*b +: 32] = {{3{write_re[b][12]}}, write_re[b], {3{write_im[b][12]}}, write_im[b]};
    end
  end

  // Completion crosses back to clk_core at the odd edge after the clk_mem
  // edge at which the cube takes the burst's last write.
  logic last_taken;

  always_ff @(posedge clk_mem or negedge rst_n) begin
    if (!rst_n) begin
      last_taken <= 1'b0;
    end else begin
      last_taken <= bs_wr_en && bs_wr_addr == LAST_ADDRESS;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_done <= 1'b0;
    end else begin
      capture_done <= last_taken && (phase == 2'd0 || phase == 2'd2);
    end
  end

endmodule

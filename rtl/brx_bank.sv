// One cube bank. Requests are registered on clk_mem, the macro takes them at
// the next rising edge and reads after the falling edge, and the read data is
// registered at the rising edge after that. Port 0 only writes and port 1
// only reads.

module brx_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        wr_en_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        rd_en_q;
  logic [8:0]  rd_addr_q;
  logic        rd_pending;
  logic [31:0] sram_rd_data;

  // Request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
      wr_addr_q <= 9'd0;
      wr_data_q <= 32'd0;
      rd_en_q <= 1'b0;
      rd_addr_q <= 9'd0;
    end else begin
      wr_en_q <= wr_en;
      wr_addr_q <= wr_addr;
      wr_data_q <= wr_data;
      rd_en_q <= rd_en;
      rd_addr_q <= rd_addr;
    end
  end

  brx_sram u_sram (
    .clk        (clk),
    .wr_select_n(~wr_en_q),
    .wr_mask    (4'hF),
    .wr_addr    (wr_addr_q),
    .wr_data    (wr_data_q),
    .rd_select_n(~rd_en_q),
    .rd_addr    (rd_addr_q),
    .rd_data    (sram_rd_data)
  );

  // Read data register, loaded only after a read so that it holds between reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pending <= 1'b0;
      rd_data <= 32'd0;
    end else begin
      rd_pending <= rd_en_q;
      if (rd_pending) begin
        rd_data <= sram_rd_data;
      end
    end
  end

  // Port 0 and port 1 never meet on one word
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    assert (!rst_n || !(wr_en_q && rd_en_q && (wr_addr_q == rd_addr_q)));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule

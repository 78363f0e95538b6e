// Cube bank SRAM macro wrapper, port 0 write only, port 1 read only

module brx_sram (
  input  logic        clk,
  input  logic        wr_select_n,
  input  logic [3:0]  wr_mask,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_select_n,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  // Port 0 never reads, so its read data stays open
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk),
    .csb0  (wr_select_n),
    .web0  (1'b0),
    .wmask0(wr_mask),
    .addr0 (wr_addr),
    .din0  (wr_data),
    .dout0 (),
    .clk1  (clk),
    .csb1  (rd_select_n),
    .addr1 (rd_addr),
    .dout1 (rd_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

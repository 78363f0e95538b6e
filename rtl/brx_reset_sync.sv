// Reset synchronizer, asynchronous assertion and synchronous release

module brx_reset_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Shift mode holds the reset off so that these flops can shift too
  assign rst_n = stage2 | test_mode;

endmodule

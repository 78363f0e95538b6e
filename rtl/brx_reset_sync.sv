// Reset synchronizer. clear_n asserts the reset asynchronously, request_n
// asserts it synchronously through both flops, and either is released
// synchronously.

module brx_reset_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic request_n,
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
      stage1 <= request_n;
      stage2 <= stage1;
    end
  end

  // Shift mode holds the reset off so that these flops can shift too
  assign rst_n = stage2 | test_mode;

endmodule

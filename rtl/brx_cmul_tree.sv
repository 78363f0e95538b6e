// Carry-save adder tree, one level of 3:2 compressors per instance

module brx_cmul_tree #(
  parameter int ROWS  = 16,
  parameter int WIDTH = 26
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int REST   = ROWS % 3;
  localparam int NEXT   = 2 * GROUPS + REST;

  if (ROWS == 2) begin : g_done
    assign sum = rows[WIDTH-1:0];
    assign carry = rows[2*WIDTH-1:WIDTH];
  end else begin : g_level
    logic [NEXT*WIDTH-1:0] reduced;

    // 3:2 compressors
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;

      assign x = rows[(3*g)*WIDTH +: WIDTH];
      assign y = rows[(3*g+1)*WIDTH +: WIDTH];
      assign z = rows[(3*g+2)*WIDTH +: WIDTH];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign reduced[(2*g)*WIDTH +: WIDTH] = x ^ y ^ z;
      assign reduced[(2*g+1)*WIDTH +: WIDTH] = {majority, 1'b0};
    end

    // rows left over
    for (genvar r = 0; r < REST; r++) begin : g_pass
      assign reduced[(2*GROUPS+r)*WIDTH +: WIDTH] = rows[(3*GROUPS+r)*WIDTH +: WIDTH];
    end

    brx_cmul_tree #(
      .ROWS (NEXT),
      .WIDTH(WIDTH)
    ) u_next (
      .rows (reduced),
      .sum  (sum),
      .carry(carry)
    );
  end

endmodule

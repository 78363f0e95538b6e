// Peak list report port, one 48-bit word per valid/ready transfer

module brx_report (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [3:0]   count,
  input  logic         cut,
  input  logic [223:0] entries,
  input  logic [7:0]   burst_number,
  output logic         busy,
  output logic [47:0]  rpt_data,
  output logic         rpt_valid,
  input  logic         rpt_ready
);

  // Word fields
  logic [27:0] peak;
  logic [2:0]  rank;
  logic        last;
  logic [7:0]  burst;
  logic        empty;
  logic        list_cut;

  // Entry 0 goes straight to the output, entries 1 to 7 wait in a shift
  // register that moves up one entry per word
  logic [195:0] waiting;
  logic [2:0]  final_rank;
  logic [2:0]  next_rank;
  logic        advance;

  assign rpt_data = {peak, rank, last, burst, empty, list_cut, 6'd0};
  assign busy = rpt_valid;
  assign advance = rpt_valid && rpt_ready;
  assign next_rank = rank + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      peak <= 28'd0;
      rank <= 3'd0;
      last <= 1'b0;
      burst <= 8'd0;
      empty <= 1'b0;
      list_cut <= 1'b0;
      final_rank <= 3'd0;
    end else if (load) begin
      rpt_valid <= 1'b1;
      rank <= 3'd0;
      burst <= burst_number;
      list_cut <= cut;
      if (count == 4'd0) begin
        peak <= 28'd0;
        last <= 1'b1;
        empty <= 1'b1;
        final_rank <= 3'd0;
      end else begin
        peak <= entries[27:0];
        last <= (count == 4'd1);
        empty <= 1'b0;
        final_rank <= 3'(count - 4'd1);
      end
    end else if (advance) begin
      if (last) begin
        rpt_valid <= 1'b0;
      end else begin
        peak <= waiting[27:0];
        rank <= next_rank;
        last <= (next_rank == final_rank);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 196'd0;
    end else if (load) begin
      waiting <= entries[223:28];
    end else if (advance) begin
      waiting <= {28'd0, waiting[195:28]};
    end
  end

endmodule

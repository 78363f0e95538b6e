// Top-eight list of peak candidates, one insertion per cycle

module brx_peak_sorter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         push,
  input  logic [27:0]  push_entry,
  output logic         busy,
  output logic [3:0]   count,
  output logic         cut,
  output logic [223:0] entries
);

  // An entry is {magnitude[15:0], bin[4:0], delay[3:0], beam[2:0]}, so the
  // low twelve bits are the cell order. Rank 0 is slot 0.
  logic [27:0] slot_entry [8];
  logic [7:0]  slot_valid;
  logic        insert_valid;
  logic [27:0] insert_entry;
  logic [7:0]  beats_slot;
  logic        beats_insert;
  logic [7:0]  raw_below;
  logic        above_previous;
  logic [7:0]  previous_below;
  logic [7:0]  below;

  function automatic logic ranks_above(input logic [27:0] entry, input logic [27:0] other);
    logic magnitude_above;
    logic magnitude_equal;
    logic order_below;
    magnitude_above = entry[27:12] > other[27:12];
    magnitude_equal = entry[27:12] == other[27:12];
    order_below = entry[11:0] < other[11:0];
    return magnitude_above || (magnitude_equal && order_below);
  endfunction

  // Compare stage
  // The new entry is compared with the list before the entry ahead of it is
  // inserted, and with that entry itself. The insert stage then corrects the
  // result for the shift that insertion caused.
  for (genvar i = 0; i < 8; i++) begin : g_compare
    assign beats_slot[i] = !slot_valid[i] || ranks_above(push_entry, slot_entry[i]);
  end

  assign beats_insert = ranks_above(push_entry, insert_entry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      insert_entry <= 28'd0;
      raw_below <= 8'd0;
      above_previous <= 1'b0;
    end else if (clear) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= push;
      if (push) begin
        insert_entry <= push_entry;
        raw_below <= beats_slot;
        above_previous <= beats_insert && insert_valid;
      end
    end
  end

  // Insert stage
  // below[i] marks the slots the entry outranks. They always form the tail
  // of the list, so the entry goes to the first of them and the rest move
  // down by one.
  for (genvar i = 0; i < 8; i++) begin : g_correct
    if (i == 0) begin : g_head
      assign below[i] = insert_valid && (previous_below[i] ? above_previous : raw_below[i]);
    end else begin : g_tail
      assign below[i] = insert_valid && (previous_below[i - 1] ? raw_below[i - 1] : (previous_below[i] ? above_previous : raw_below[i]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_below <= 8'd0;
    end else if (clear) begin
      previous_below <= 8'd0;
    end else begin
      previous_below <= below;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic        shift_in;
    logic [27:0] upper_entry;
    logic        upper_valid;

    if (i == 0) begin : g_head
      assign shift_in = 1'b0;
      assign upper_entry = insert_entry;
      assign upper_valid = 1'b1;
    end else begin : g_tail
      assign shift_in = below[i - 1];
      assign upper_entry = slot_entry[i - 1];
      assign upper_valid = slot_valid[i - 1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_entry[i] <= 28'd0;
        slot_valid[i] <= 1'b0;
      end else if (clear) begin
        slot_valid[i] <= 1'b0;
      end else if (below[i] && shift_in) begin
        slot_entry[i] <= upper_entry;
        slot_valid[i] <= upper_valid;
      end else if (below[i]) begin
        slot_entry[i] <= insert_entry;
        slot_valid[i] <= 1'b1;
      end
    end
  end

  assign busy = push || insert_valid;

  // Candidate count, held at 8 once the list is full
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
      cut <= 1'b0;
    end else if (clear) begin
      count <= 4'd0;
      cut <= 1'b0;
    end else if (push) begin
      if (count == 4'd8) begin
        cut <= 1'b1;
      end else begin
        count <= count + 4'd1;
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entries
    assign entries[28 * i +: 28] = slot_entry[i];
  end

endmodule

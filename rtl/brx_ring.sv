// Register ring node. Every beat is passed on one clk_ring cycle later, and a
// read addressed to this node replaces the two data beats with the register
// value. A write updates the ring-side copy of the configuration and hands the
// register to clk_core as a held address and data word qualified by a toggle.
// The configuration registers have their own reset, asserted by either reset
// pin, and writes that arrive while it is asserted are dropped and flagged.

module brx_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_config_n,

  input  logic [7:0]  ring_data_in,
  input  logic        ring_frame_in,
  output logic [7:0]  ring_data_out,
  output logic        ring_frame_out,

  input  logic [7:0]  burst_count_gray,
  input  logic        early_flag,
  input  logic        overrun_flag,

  output logic        held_toggle,
  output logic [4:0]  held_addr,
  output logic [15:0] held_data
);

  localparam logic [3:0] NODE_ID = 4'hB;
  localparam logic [3:0] COMMAND_WRITE = 4'h1;
  localparam logic [3:0] COMMAND_READ = 4'h2;

  localparam logic [7:0] ADDR_SEED = 8'h10;
  localparam logic [7:0] ADDR_WINDOW = 8'h11;
  localparam logic [7:0] ADDR_CONTROL = 8'h12;
  localparam logic [7:0] ADDR_STATUS = 8'h13;

  localparam logic [15:0] SEED_DEFAULT = 16'hACE1;

  logic [7:0]  header;
  logic [7:0]  address;
  logic [7:0]  data_high;
  logic [7:0]  read_low;
  logic [1:0]  beat;
  logic        in_frame;

  logic        own_read;
  logic        own_write;
  logic        writable;
  logic        write_beat;
  logic [15:0] write_data;
  logic [15:0] store_data;
  logic [15:0] read_value;

  logic [15:0] rates [8];
  logic [15:0] thresholds [8];
  logic [15:0] seed;
  logic [9:0]  window;
  logic        enable;
  logic        zero_seed_flag;
  logic        dropped_flag;

  logic [7:0]  count_gray_sync;
  logic [7:0]  count_sync;
  logic        early_sync;
  logic        overrun_sync;

  // Frame tracking
  assign own_read = (header == {NODE_ID, COMMAND_READ});
  assign own_write = (header == {NODE_ID, COMMAND_WRITE});
  assign writable = (address < ADDR_STATUS);
  assign write_beat = !ring_frame_in && in_frame && (beat == 2'd3) && own_write && writable;
  assign write_data = {data_high, ring_data_in};

  // An all-zero code seed would stop the LFSR, so it is replaced by the default
  assign store_data = ((address == ADDR_SEED) && (write_data == 16'd0)) ? SEED_DEFAULT : write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= 8'd0;
      address <= 8'd0;
      data_high <= 8'd0;
      beat <= 2'd0;
      in_frame <= 1'b0;
    end else if (ring_frame_in) begin
      header <= ring_data_in;
      beat <= 2'd1;
      in_frame <= 1'b1;
    end else if (in_frame) begin
      beat <= beat + 2'd1;
      if (beat == 2'd1) begin
        address <= ring_data_in;
      end
      if (beat == 2'd2) begin
        data_high <= ring_data_in;
      end
      if (beat == 2'd3) begin
        in_frame <= 1'b0;
      end
    end
  end

  // Beat passing and read replacement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_data_out <= 8'd0;
      ring_frame_out <= 1'b0;
      read_low <= 8'd0;
    end else begin
      ring_frame_out <= ring_frame_in;
      ring_data_out <= ring_data_in;
      if (!ring_frame_in && in_frame && own_read) begin
        if (beat == 2'd2) begin
          ring_data_out <= read_value[15:8];
          read_low <= read_value[7:0];
        end
        if (beat == 2'd3) begin
          ring_data_out <= read_low;
        end
      end
    end
  end

  // Read multiplexer
  always_comb begin
    read_value = 16'd0;
    if (address[7:3] == 5'd0) begin
      read_value = rates[address[2:0]];
    end
    if (address[7:3] == 5'd1) begin
      read_value = thresholds[address[2:0]];
    end
    case (address)
      ADDR_SEED: read_value = seed;
      ADDR_WINDOW: read_value = {6'd0, window};
      ADDR_CONTROL: read_value = {15'd0, enable};
      ADDR_STATUS: read_value = {4'd0, dropped_flag, zero_seed_flag, early_sync, overrun_sync, count_sync};
      default: begin
      end
    endcase
  end

  // Ring-side configuration and crossing registers
  always_ff @(posedge clk or negedge rst_config_n) begin
    if (!rst_config_n) begin
      for (int i = 0; i < 8; i++) begin
        rates[i] <= 16'd0;
        thresholds[i] <= 16'd0;
      end
      seed <= SEED_DEFAULT;
      window <= 10'd0;
      enable <= 1'b1;
      zero_seed_flag <= 1'b0;
      held_toggle <= 1'b0;
      held_addr <= 5'd0;
      held_data <= 16'd0;
    end else if (write_beat) begin
      held_toggle <= ~held_toggle;
      held_addr <= address[4:0];
      held_data <= store_data;
      if (address[7:3] == 5'd0) begin
        rates[address[2:0]] <= write_data;
      end
      if (address[7:3] == 5'd1) begin
        thresholds[address[2:0]] <= write_data;
      end
      if (address == ADDR_SEED) begin
        seed <= store_data;
        if (write_data == 16'd0) begin
          zero_seed_flag <= 1'b1;
        end
      end
      if (address == ADDR_WINDOW) begin
        window <= write_data[9:0];
      end
      if (address == ADDR_CONTROL) begin
        enable <= write_data[0];
        if (write_data[1]) begin
          zero_seed_flag <= 1'b0;
        end
      end
    end
  end

  // Dropped writes
  // The configuration reset is also read as data here. It is released
  // synchronously to this clock, so only its assertion is asynchronous.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_flag <= 1'b0;
    end else if (write_beat) begin
      if (!rst_config_n) begin
        dropped_flag <= 1'b1;
      end else if ((address == ADDR_CONTROL) && write_data[1]) begin
        dropped_flag <= 1'b0;
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // Status from the core domain
  for (genvar i = 0; i < 8; i++) begin : g_count_sync
    brx_sync u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (burst_count_gray[i]),
      .q    (count_gray_sync[i])
    );
  end

  brx_sync u_early_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (early_flag),
    .q    (early_sync)
  );

  brx_sync u_overrun_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (overrun_flag),
    .q    (overrun_sync)
  );

  for (genvar i = 0; i < 8; i++) begin : g_count_binary
    assign count_sync[i] = ^count_gray_sync[7:i];
  end

endmodule

// Top-level self-checking testbench of brx
`timescale 1ns / 1ps

module brx_tb;

  localparam int MAX_SLOTS = 4;
  localparam int MAX_BURSTS = 32;
  localparam int MAX_ADC = 65536;
  localparam int MAX_WORDS = 512;
  localparam int MAX_WRITES = 512;
  localparam int MAX_RECORDS = 64;
  localparam int LATENCY_LIMIT = 6000;

  // Largest latency that the specification gives for the workload and dense
  // cases, set by the dense case. The dense run must give exactly this
  // figure, so that a change in the timing of any step after capture fails
  // here until the specification's figure is measured again.
  localparam int LATENCY_STATED = 2817;
  localparam int LIST_TIMEOUT = 14000;
  localparam int BURST_SPACING = 11250;
  localparam logic [15:0] SEED_DEFAULT = 16'hACE1;
  localparam logic [7:0] ADDR_SEED = 8'h10;
  localparam logic [7:0] ADDR_WINDOW = 8'h11;
  localparam logic [7:0] ADDR_CONTROL = 8'h12;
  localparam logic [7:0] ADDR_STATUS = 8'h13;
  localparam logic [7:0] BEAT_WRITE = 8'hB1;
  localparam logic [7:0] BEAT_READ = 8'hB2;
  localparam real PULSE_TOLERANCE = 0.3;

  // ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  wire adc_clk;
  logic [63:0] adc_data = '0;
  logic burst_start = 1'b0;
  wire [47:0] rpt_data;
  wire rpt_valid;
  logic rpt_ready = 1'b1;
  logic clk_ring = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [7:0] ring_data_in = '0;
  logic ring_frame_in = 1'b0;
  wire [7:0] ring_data_out;
  wire ring_frame_out;
  logic clk_scan = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  brx dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .adc_clk(adc_clk),
    .adc_data(adc_data),
    .burst_start(burst_start),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_data_in(ring_data_in),
    .ring_frame_in(ring_frame_in),
    .ring_data_out(ring_data_out),
    .ring_frame_out(ring_frame_out),
    .clk_scan(clk_scan),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test = "";
  int unsigned seed = 1;
  real period_ns = 13.333;
  real core_offset_ns = 1.0;
  real ring_offset_ns = 7.0;
  int errors = 0;
  int checks = 0;
  int cycle = 0;

  function automatic void pass(string what);
    checks++;
    $display("PASS %s", what);
  endfunction

  function automatic void fail(string what);
    checks++;
    errors++;
    $display("FAIL %s (at %0.3f ns)", what, $realtime);
  endfunction

  function automatic void check(bit ok, string what);
    if (ok)
      pass(what);
    else
      fail(what);
  endfunction

  // clocks
  task automatic run_core_clock();
    #(core_offset_ns);
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  // clk_ring stops low while ring_clock_run is clear
  bit ring_clock_run = 1;

  task automatic run_ring_clock();
    #(ring_offset_ns);
    forever begin
      #50.0;
      if (ring_clock_run || clk_ring)
        clk_ring = ~clk_ring;
    end
  endtask

  bit scan_clock_run = 0;

  task automatic run_scan_clock();
    while (scan_clock_run) begin
      #20.0;
      clk_scan = 1'b1;
      #20.0;
      clk_scan = 1'b0;
    end
  endtask

  // case store
  int slots_used = 0;
  string slot_name [MAX_SLOTS];
  int slot_lanes [MAX_SLOTS];
  int slot_bursts [MAX_SLOTS];
  int slot_nsamp [MAX_SLOTS];
  int slot_nwrites [MAX_SLOTS];
  int slot_nwords [MAX_SLOTS];
  int slot_adc_base [MAX_SLOTS];
  int slot_write_base [MAX_SLOTS];
  int slot_word_base [MAX_SLOTS];
  int list_start [MAX_SLOTS][MAX_BURSTS];
  int list_length [MAX_SLOTS][MAX_BURSTS];
  logic [63:0] adc_store [MAX_ADC];
  logic [31:0] write_store [MAX_WRITES];
  logic [47:0] word_store [MAX_WORDS];
  int adc_used = 0;
  int writes_used = 0;
  int words_used = 0;

  logic [31:0] meta_file [0:7];
  logic [31:0] write_file [0:MAX_WRITES-1];
  logic [63:0] adc_file [0:MAX_ADC-1];
  logic [47:0] word_file [0:MAX_WORDS-1];

  // A missing or short file only warns in $readmemh, so every array is
  // filled with a marker first and the marker is looked for afterwards.
  task automatic load_case(input string name, output int slot);
    string path;
    int lists;
    int first;
    bit ok;

    slot = slots_used;
    slots_used++;
    path = {"tests/cases/", name, "/"};
    foreach (meta_file[i]) meta_file[i] = 32'hDEAD_0000;
    foreach (write_file[i]) write_file[i] = 32'hDEAD_0000;
    foreach (word_file[i]) word_file[i] = 48'hDEAD_0000_0000;
    for (int i = 0; i < MAX_ADC; i++) adc_file[i] = 64'hDEAD_0000_0000_0000;
    $readmemh({path, "meta.hex"}, meta_file);
    $readmemh({path, "adc.hex"}, adc_file);
    $readmemh({path, "expect.hex"}, word_file);
    if (meta_file[3] != 0)
      $readmemh({path, "writes.hex"}, write_file);

    slot_name[slot] = name;
    slot_lanes[slot] = int'(meta_file[0]);
    slot_bursts[slot] = int'(meta_file[1]);
    slot_nsamp[slot] = int'(meta_file[2]);
    slot_nwrites[slot] = int'(meta_file[3]);
    slot_nwords[slot] = int'(meta_file[4]);
    ok = meta_file[4] != 32'hDEAD_0000
         && slot_lanes[slot] >= 10 && slot_lanes[slot] <= 16
         && slot_bursts[slot] >= 1 && slot_bursts[slot] <= MAX_BURSTS
         && slot_nsamp[slot] == 1024 + 2 * (slot_lanes[slot] - 1)
         && slot_nwrites[slot] >= 0 && slot_nwrites[slot] <= MAX_WRITES
         && slot_nwords[slot] >= 1 && slot_nwords[slot] <= MAX_WORDS;
    if (!ok) begin
      fail($sformatf("case %s: meta.hex missing or out of range (%h %h %h %h %h)", name,
                     meta_file[0], meta_file[1], meta_file[2], meta_file[3], meta_file[4]));
      finish_bench();
    end
    if (adc_used + slot_bursts[slot] * slot_nsamp[slot] > MAX_ADC
        || writes_used + slot_nwrites[slot] > MAX_WRITES
        || words_used + slot_nwords[slot] > MAX_WORDS) begin
      fail($sformatf("case %s does not fit the testbench store", name));
      finish_bench();
    end

    slot_adc_base[slot] = adc_used;
    for (int i = 0; i < slot_bursts[slot] * slot_nsamp[slot]; i++) begin
      if (adc_file[i] == 64'hDEAD_0000_0000_0000)
        ok = 0;
      adc_store[adc_used + i] = adc_file[i];
    end
    adc_used += slot_bursts[slot] * slot_nsamp[slot];
    slot_write_base[slot] = writes_used;
    for (int i = 0; i < slot_nwrites[slot]; i++) begin
      if (write_file[i] == 32'hDEAD_0000)
        ok = 0;
      write_store[writes_used + i] = write_file[i];
    end
    writes_used += slot_nwrites[slot];
    slot_word_base[slot] = words_used;
    lists = 0;
    first = 0;
    for (int i = 0; i < slot_nwords[slot]; i++) begin
      if (word_file[i] == 48'hDEAD_0000_0000)
        ok = 0;
      word_store[words_used + i] = word_file[i];
      if (word_file[i][16]) begin
        if (lists < MAX_BURSTS) begin
          list_start[slot][lists] = words_used + first;
          list_length[slot][lists] = i + 1 - first;
        end
        lists++;
        first = i + 1;
      end
    end
    words_used += slot_nwords[slot];
    if (!ok || lists != slot_bursts[slot] || first != slot_nwords[slot]) begin
      fail($sformatf("case %s: files short or lists (%0d) do not match bursts (%0d)",
                     name, lists, slot_bursts[slot]));
      finish_bench();
    end
    $display("INFO case %s: LANES %0d, %0d bursts, %0d samples, %0d writes, %0d report words",
             name, slot_lanes[slot], slot_bursts[slot], slot_nsamp[slot], slot_nwrites[slot],
             slot_nwords[slot]);
  endtask

  // phase tracking from adc_clk
  // adc_clk is high in phases 0 and 1, so a rise seen at a falling clk_core
  // edge marks the rising edge before it as the one that entered phase 0.
  int tb_phase = 0;
  int phase_edge = 0;
  bit phase_known = 0;
  bit adc_last = 0;
  int adc_low_count = 0;
  event tracked;

  always @(negedge clk_core) begin
    if (adc_clk && !adc_last) begin
      tb_phase = 0;
      phase_known = 1;
    end else begin
      tb_phase = (tb_phase + 1) % 4;
    end
    phase_edge = cycle;
    adc_low_count = adc_clk ? 0 : adc_low_count + 1;
    if (adc_low_count > 2)
      phase_known = 0;
    adc_last = adc_clk;
    ->tracked;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(tracked);
  endtask

  task automatic wait_phase_known();
    int start = cycle;
    while (!phase_known && cycle - start < 64)
      @(tracked);
    if (!phase_known) begin
      fail("adc_clk does not run");
      finish_bench();
    end
  endtask

  // adc_clk pulse widths
  bit judge_on = 0;
  realtime adc_rise_time;
  realtime adc_fall_time;
  bit adc_rise_seen = 0;
  bit adc_fall_seen = 0;
  bit reset_in_low = 0;
  int pulses_checked = 0;
  int pulse_errors = 0;
  real high_min = 1.0e9;
  real high_max = 0.0;
  real low_min = 1.0e9;

  // Rising clk_core edges since rst_core_n fell. A pulse may still start at
  // the first one, and at no later edge of the reset.
  int reset_edges = 0;

  always @(negedge rst_core_n) begin
    reset_in_low = 1;
    reset_edges = 0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n)
      reset_edges++;
  end

  always @(posedge adc_clk) begin
    real low;
    if (judge_on && adc_fall_seen) begin
      low = $realtime - adc_fall_time;
      if (low < low_min)
        low_min = low;
      if (low < 2.0 * period_ns - PULSE_TOLERANCE
          || (!reset_in_low && low > 2.0 * period_ns + PULSE_TOLERANCE)) begin
        pulse_errors++;
        fail($sformatf("adc_clk low for %0.3f ns", low));
      end
    end
    if (judge_on && !rst_core_n && reset_edges != 1) begin
      pulse_errors++;
      fail($sformatf("adc_clk rises at rising clk_core edge %0d of a core reset", reset_edges));
    end
    adc_rise_time = $realtime;
    adc_rise_seen = 1;
    reset_in_low = !rst_core_n;
  end

  always @(negedge adc_clk) begin
    real high;
    if (judge_on && adc_rise_seen) begin
      high = $realtime - adc_rise_time;
      pulses_checked++;
      if (high < high_min)
        high_min = high;
      if (high > high_max)
        high_max = high;
      if (high < 2.0 * period_ns - PULSE_TOLERANCE || high > 2.0 * period_ns + PULSE_TOLERANCE) begin
        pulse_errors++;
        fail($sformatf("adc_clk high for %0.3f ns", high));
      end
    end
    adc_fall_time = $realtime;
    adc_fall_seen = 1;
    reset_in_low = !rst_core_n;
  end

  // burst records
  int records = 0;
  string rec_case [MAX_RECORDS];
  int rec_burst [MAX_RECORDS];
  int rec_number [MAX_RECORDS];
  int rec_strobe [MAX_RECORDS];
  int rec_phase [MAX_RECORDS];
  int rec_launch [MAX_RECORDS];
  int rec_first [MAX_RECORDS];
  int rec_done [MAX_RECORDS];
  int rec_words [MAX_RECORDS];
  int rec_errors [MAX_RECORDS];

  // converter model
  // A word is launched 2 ns after each adc_clk rise. Once armed, the first
  // rise at or after edge arm_cycle launches sample 0 of the burst.
  bit conv_armed = 0;
  bit conv_running = 0;
  int conv_arm_cycle = 0;
  int conv_base = 0;
  int conv_count = 0;
  int conv_index = 0;
  int conv_tag = 0;

  always @(posedge adc_clk) begin
    #2.0;
    if (conv_armed && cycle >= conv_arm_cycle) begin
      conv_armed = 0;
      conv_running = 1;
      conv_index = 0;
      rec_launch[conv_tag] = cycle;
    end
    if (conv_running) begin
      adc_data = adc_store[conv_base + conv_index];
      conv_index++;
      if (conv_index == conv_count)
        conv_running = 0;
    end else begin
      adc_data = {$urandom, $urandom};
    end
  end

  // report monitor
  typedef struct {
    logic [47:0] word;
    bit wild;
    int tag;
  } expect_t;

  expect_t expect_q[$];
  bit monitor_on = 0;
  bit last_valid = 0;
  bit last_ready = 0;
  bit last_reset = 1;
  logic [47:0] last_data = '0;
  int wild_words = 0;
  int protocol_errors = 0;
  int words_taken = 0;
  int ready_mode = 0;

  function automatic string word_text(logic [47:0] word);
    return $sformatf("%h (mag %0d beam %0d delay %0d bin %0d rank %0d last %0d burst %0d empty %0d cut %0d)",
                     word, word[47:32], word[31:29], word[28:25], word[24:20], word[19:17], word[16],
                     word[15:8], word[7], word[6]);
  endfunction

  function automatic void protocol_fail(string what);
    protocol_errors++;
    if (protocol_errors <= 8)
      fail(what);
    else
      errors++;
  endfunction

  function automatic void take_word(logic [47:0] word);
    expect_t e;
    int tag;
    words_taken++;
    if (expect_q.size() == 0) begin
      fail($sformatf("extra report word %s", word_text(word)));
      return;
    end
    e = expect_q[0];
    tag = e.tag;
    if (rec_words[tag] == 0)
      rec_first[tag] = cycle;
    if (e.wild) begin
      if (word[15:8] != e.word[15:8] || word[19:17] != 3'(wild_words) || word[5:0] != 0) begin
        rec_errors[tag]++;
        fail($sformatf("case %s burst %0d: word %0d is %s, burst number %0d expected",
                       rec_case[tag], rec_burst[tag], wild_words, word_text(word), e.word[15:8]));
      end
      wild_words++;
      rec_words[tag]++;
      if (word[16] || wild_words == 8) begin
        void'(expect_q.pop_front());
        wild_words = 0;
        rec_done[tag] = cycle;
        if (!word[16]) begin
          rec_errors[tag]++;
          fail($sformatf("case %s burst %0d: list longer than eight words", rec_case[tag], rec_burst[tag]));
        end
        check(rec_errors[tag] == 0,
              $sformatf("list of case %s burst %0d (unchecked content, burst number %0d): %0d words",
                        rec_case[tag], rec_burst[tag], rec_number[tag], rec_words[tag]));
      end
      return;
    end
    void'(expect_q.pop_front());
    rec_words[tag]++;
    if (word !== e.word) begin
      rec_errors[tag]++;
      fail($sformatf("case %s burst %0d word %0d: expected %s, seen %s", rec_case[tag], rec_burst[tag],
                     rec_words[tag] - 1, word_text(e.word), word_text(word)));
    end
    if (e.word[16]) begin
      rec_done[tag] = cycle;
      check(rec_errors[tag] == 0,
            $sformatf("list of case %s burst %0d (burst number %0d): %0d words", rec_case[tag], rec_burst[tag],
                      rec_number[tag], rec_words[tag]));
    end
  endfunction

  function automatic void monitor_report();
    if (!rst_core_n) begin
      if (rpt_valid)
        protocol_fail("rpt_valid high during core reset");
    end else begin
      if (last_valid && !last_ready && !last_reset) begin
        if (!rpt_valid)
          protocol_fail("rpt_valid fell without rpt_ready");
        else if (rpt_data != last_data)
          protocol_fail($sformatf("rpt_data changed from %h to %h while waiting for rpt_ready", last_data, rpt_data));
      end
      if (rpt_valid && expect_q.size() == 0)
        protocol_fail($sformatf("rpt_valid high outside a list, rpt_data %s", word_text(rpt_data)));
      else if (rpt_valid && rpt_ready)
        take_word(rpt_data);
    end
    last_valid = rpt_valid;
    last_ready = rpt_ready;
    last_data = rpt_data;
    last_reset = !rst_core_n;
  endfunction

  // time of the rising clk_core edge that is numbered cycle
  realtime core_rise_time = 0.0;
  real core_period_seen = 0.0;

  always @(posedge clk_core) begin
    cycle++;
    core_period_seen = $realtime - core_rise_time;
    core_rise_time = $realtime;
    if (monitor_on)
      monitor_report();
  end

  // rpt_ready driver: 0 high, 1 low, 2 random, 3 left to the test
  always @(tracked) begin
    case (ready_mode)
      0: rpt_ready = 1'b1;
      1: rpt_ready = 1'b0;
      3: begin
      end
      default: rpt_ready = 1'($urandom % 2);
    endcase
  end

  // ring monitor
  // Every beat leaves one clk_ring cycle after it entered, except the two
  // data beats of a read addressed to this node.
  int ring_up = 0;
  bit ring_last_frame = 0;
  logic [7:0] ring_last_data = '0;
  bit ring_last_reply = 0;
  int ring_beat = -1;
  bit ring_is_read = 0;
  int ring_errors = 0;

  function automatic void ring_fail(string what);
    ring_errors++;
    if (ring_errors <= 8)
      fail(what);
    else
      errors++;
  endfunction

  realtime ring_rise_time = 0.0;

  always @(posedge clk_ring) begin
    ring_rise_time = $realtime;
    if (monitor_on) begin
      if (!rst_ring_n) begin
        if (ring_frame_out || ring_data_out != 0)
          ring_fail($sformatf("ring outputs %b/%h during ring reset", ring_frame_out, ring_data_out));
      end else if (ring_up >= 4) begin
        if (ring_frame_out != ring_last_frame)
          ring_fail($sformatf("ring_frame_out %b, %b entered one cycle before", ring_frame_out, ring_last_frame));
        if (!ring_last_reply && ring_data_out != ring_last_data)
          ring_fail($sformatf("ring_data_out %h, %h entered one cycle before", ring_data_out, ring_last_data));
      end else if (ring_frame_out && !ring_last_frame) begin
        ring_fail("ring_frame_out high without a frame");
      end
    end
    ring_up = rst_ring_n ? ring_up + 1 : 0;
    if (ring_frame_in) begin
      ring_beat = 0;
      ring_is_read = ring_data_in == BEAT_READ;
    end else if (ring_beat >= 0 && ring_beat < 3) begin
      ring_beat++;
    end else begin
      ring_beat = -1;
    end
    ring_last_frame = ring_frame_in;
    ring_last_data = ring_data_in;
    ring_last_reply = ring_is_read && (ring_beat == 2 || ring_beat == 3);
  end

  // register model
  logic [15:0] model_reg [0:255];
  bit model_zero = 0;
  bit model_dropped = 0;
  bit model_early = 0;
  bit model_overrun = 0;
  int core_bursts = 0;
  int writes_since_reset = 0;

  function automatic void model_defaults();
    foreach (model_reg[i]) model_reg[i] = 16'h0000;
    model_reg[ADDR_SEED] = SEED_DEFAULT;
    model_reg[ADDR_CONTROL] = 16'h0001;
    model_zero = 0;
    writes_since_reset = 0;
  endfunction

  function automatic logic [15:0] model_status();
    return {4'b0000, model_dropped, model_zero, model_early, model_overrun, 8'(core_bursts)};
  endfunction

  function automatic logic [15:0] model_read(logic [7:0] address);
    if (address == ADDR_STATUS)
      return model_status();
    return model_reg[address];
  endfunction

  function automatic void model_write(logic [7:0] address, logic [15:0] data);
    writes_since_reset++;
    if (address < 8'h10) begin
      model_reg[address] = data;
    end else if (address == ADDR_SEED) begin
      model_reg[address] = (data == 0) ? SEED_DEFAULT : data;
      if (data == 0)
        model_zero = 1;
    end else if (address == ADDR_WINDOW) begin
      model_reg[address] = data & 16'h03FF;
    end else if (address == ADDR_CONTROL) begin
      model_reg[address] = data & 16'h0001;
      if (data[1]) begin
        model_zero = 0;
        model_dropped = 0;
        model_early = 0;
        model_overrun = 0;
      end
    end
  endfunction

  // ring access
  task automatic ring_idle(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  task automatic ring_frame(input logic [7:0] beat0, input logic [7:0] beat1, input logic [7:0] beat2,
                            input logic [7:0] beat3, output logic [7:0] out2, output logic [7:0] out3);
    @(negedge clk_ring);
    ring_frame_now(beat0, beat1, beat2, beat3, out2, out3);
  endtask

  // Called at a falling clk_ring edge, so that beat 0 goes out at once
  task automatic ring_frame_now(input logic [7:0] beat0, input logic [7:0] beat1, input logic [7:0] beat2,
                                input logic [7:0] beat3, output logic [7:0] out2, output logic [7:0] out3);
    ring_frame_in = 1'b1;
    ring_data_in = beat0;
    @(negedge clk_ring);
    ring_frame_in = 1'b0;
    ring_data_in = beat1;
    @(negedge clk_ring);
    ring_data_in = beat2;
    @(negedge clk_ring);
    out2 = ring_data_out;
    ring_data_in = beat3;
    @(negedge clk_ring);
    out3 = ring_data_out;
    ring_data_in = 8'($urandom);
  endtask

  // applied = 0 when the configuration is held in reset and the write must be dropped
  // A frame whose beat 0 is sampled at the second clk_ring edge after the
  // release meets the node still in reset: it is neither answered nor taken,
  // and its later beats pass on unchanged.
  task automatic first_frame_after_ring_reset(input logic [7:0] address);
    logic [7:0] out2;
    logic [7:0] out3;
    ring_frame(BEAT_WRITE, address, 8'hA5, 8'h5A, out2, out3);
    check(out2 == 8'hA5 && out3 == 8'h5A,
          $sformatf("frame in the first cycle after ring reset passes unanswered: %h%h", out2, out3));
    ring_idle(1);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data, input bit applied = 1);
    logic [7:0] out2;
    logic [7:0] out3;
    ring_frame(BEAT_WRITE, address, data[15:8], data[7:0], out2, out3);
    if (applied)
      model_write(address, data);
    else
      model_dropped = 1;
    ring_idle(1);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [7:0] out2;
    logic [7:0] out3;
    logic [7:0] junk2;
    logic [7:0] junk3;
    junk2 = 8'($urandom);
    junk3 = 8'($urandom);
    ring_frame(BEAT_READ, address, junk2, junk3, out2, out3);
    value = {out2, out3};
    ring_idle(1);
  endtask

  task automatic ring_check(input logic [7:0] address, input string when, input logic [15:0] mask = 16'hFFFF);
    logic [15:0] value;
    logic [15:0] expected;
    ring_read(address, value);
    expected = model_read(address);
    check((value & mask) == (expected & mask),
          $sformatf("%s: ring read of %h gives %h, expected %h (mask %h)", when, address, value, expected, mask));
  endtask

  task automatic check_all_registers(input string when);
    int bad = 0;
    logic [15:0] value;
    for (int address = 0; address <= ADDR_CONTROL; address++) begin
      ring_read(8'(address), value);
      if (value != model_read(8'(address))) begin
        bad++;
        fail($sformatf("%s: ring read of %h gives %h, expected %h", when, address, value, model_read(8'(address))));
      end
    end
    if (bad == 0)
      pass($sformatf("%s: registers 00-12 read back as expected", when));
  endtask

  task automatic check_status(input string when, input logic [15:0] mask = 16'hFFFF);
    ring_idle(6);
    ring_check(ADDR_STATUS, {when, " status"}, mask);
  endtask

  task automatic clear_flags();
    ring_write(ADDR_CONTROL, 16'h0003);
    ring_idle(4);
  endtask

  // case writes, numbered by the burst they are made before (from 0)
  task automatic apply_writes(input int slot, input int number, input bit during, input int gap = 0);
    logic [31:0] w;
    for (int i = 0; i < slot_nwrites[slot]; i++) begin
      w = write_store[slot_write_base[slot] + i];
      if (w[31] == during && int'(w[30:24]) == number) begin
        if (during && gap > 0)
          wait_cycles(gap);
        ring_write(w[23:16], w[15:0]);
      end
    end
    if (!during)
      wait_cycles(12);
  endtask

  function automatic int count_writes(int slot, int number, bit during);
    logic [31:0] w;
    int n = 0;
    for (int i = 0; i < slot_nwrites[slot]; i++) begin
      w = write_store[slot_write_base[slot] + i];
      if (w[31] == during && int'(w[30:24]) == number)
        n++;
    end
    return n;
  endfunction

  task automatic readback_writes(input int slot, input int number, input bit during);
    logic [31:0] w;
    for (int i = 0; i < slot_nwrites[slot]; i++) begin
      w = write_store[slot_write_base[slot] + i];
      if (w[31] == during && int'(w[30:24]) == number)
        ring_check(w[23:16], $sformatf("case %s write %0d read-back", slot_name[slot], i));
    end
  endtask

  // Registers that the first burst of a case leaves at reset values get a
  // value that changes its list, so a value that survives a reset shows up.
  function automatic logic [15:0] poison_value(int address);
    if (address < 8)
      return 16'h2000 + 16'(address * 16'h0111);
    if (address < 16)
      return 16'hFFFF;
    if (address == ADDR_SEED)
      return 16'h1234;
    return 16'd37;
  endfunction

  function automatic bit written_by_case(int slot, int address);
    logic [31:0] w;
    for (int i = 0; i < slot_nwrites[slot]; i++) begin
      w = write_store[slot_write_base[slot] + i];
      if (w[31] == 1'b0 && w[30:24] == 7'd0 && int'(w[23:16]) == address)
        return 1;
    end
    return 0;
  endfunction

  int poison_q[$];

  function automatic void find_poison(int slot);
    int order[18] = '{16, 17, 8, 9, 10, 11, 12, 13, 14, 15, 0, 1, 2, 3, 4, 5, 6, 7};
    poison_q.delete();
    foreach (order[i])
      if (!written_by_case(slot, order[i]))
        poison_q.push_back(order[i]);
    $display("INFO %0d registers left at reset values by case %s", poison_q.size(), slot_name[slot]);
  endfunction

  task automatic write_poison(input int count, input bit applied = 1);
    for (int i = 0; i < count && i < poison_q.size(); i++)
      ring_write(8'(poison_q[i]), poison_value(poison_q[i]), applied);
  endtask

  // bursts
  function automatic int edge_for_phase(int q);
    for (int k = 3; k < 8; k++)
      if ((tb_phase + k) % 4 == q)
        return cycle + k;
    return cycle + 3;
  endfunction

  // Called at a tracked event. The edge must be three or more edges ahead,
  // unless adc_clk is stopped, because the converter is armed for edge - 2.
  task automatic strobe_at(input int edge_cycle);
    while (cycle + 1 < edge_cycle)
      @(tracked);
    burst_start = 1'b1;
    @(tracked);
    burst_start = 1'b0;
  endtask

  task automatic start_burst(input int slot, input int burst, input int edge_cycle, input bit wild,
                             output int tag);
    expect_t e;
    if (edge_cycle < cycle + 1)
      edge_cycle = cycle + 1;
    tag = records;
    records++;
    core_bursts++;
    rec_case[tag] = slot_name[slot];
    rec_burst[tag] = burst + 1;
    rec_number[tag] = core_bursts % 256;
    rec_strobe[tag] = edge_cycle;
    rec_launch[tag] = -1;
    rec_first[tag] = -1;
    rec_done[tag] = -1;
    rec_words[tag] = 0;
    rec_errors[tag] = 0;
    if (wild) begin
      e.word = {32'h0, 8'(core_bursts), 8'h00};
      e.wild = 1;
      e.tag = tag;
      expect_q.push_back(e);
    end else begin
      for (int i = 0; i < list_length[slot][burst]; i++) begin
        e.word = word_store[list_start[slot][burst] + i];
        e.word[15:8] = 8'(core_bursts);
        e.wild = 0;
        e.tag = tag;
        expect_q.push_back(e);
      end
    end
    conv_base = slot_adc_base[slot] + burst * slot_nsamp[slot];
    conv_count = slot_nsamp[slot];
    conv_arm_cycle = edge_cycle - 2;
    conv_tag = tag;
    conv_armed = 1;
    strobe_at(edge_cycle);
    rec_phase[tag] = phase_known ? tb_phase : -1;
  endtask

  // strobe that the block must ignore; nothing is armed
  task automatic stray_strobe();
    @(tracked);
    burst_start = 1'b1;
    @(tracked);
    burst_start = 1'b0;
  endtask

  // ring writes placed against clk_core edges
  // Number of the last rising clk_core edge at or before time t (after = 0),
  // or of the first one after it (after = 1). It is -1 when t lies within
  // 0.5 ns of a clk_core edge, where the order of the two edges would be a
  // simulator race.
  function automatic int core_edge_near(realtime t, bit after);
    real since;
    real rest;
    int steps;
    since = t - core_rise_time;
    steps = int'($floor(since / core_period_seen));
    rest = since - steps * core_period_seen;
    if (rest < 0.5 || rest > core_period_seen - 0.5)
      return -1;
    return cycle + steps + int'(after);
  endfunction

  // Waits for a falling clk_ring edge at which a frame can start whose
  // beat 3, shifted by offset, falls clear of every clk_core edge, and gives
  // the clk_core edge that core_edge_near finds for it. ring_frame sends
  // beat 0 at the next falling edge, so beat 3 is sampled 450 ns later.
  task automatic plan_beat3(input real offset, input bit after, output realtime beat3, output int edge_cycle);
    edge_cycle = -1;
    while (edge_cycle < 0) begin
      @(negedge clk_ring);
      beat3 = $realtime + 450.0;
      edge_cycle = core_edge_near(beat3 + offset, after);
    end
  endtask

  // A write whose beat 3 is sampled in the first clk_core cycle of a burst
  // (early = 0, so the burst must not use it), or between 11 and 10 cycles
  // before the strobe edge (early = 1, so the burst must use it)
  task automatic write_at_strobe(input int slot, input int burst, input logic [31:0] w, input bit early,
                                 output int tag);
    realtime beat3;
    int edge_cycle;
    int started;
    realtime strobe_time;
    real lead;
    plan_beat3(early ? 10.0 * core_period_seen : 0.0, early, beat3, edge_cycle);
    fork
      ring_write(w[23:16], w[15:0]);
      begin
        start_burst(slot, burst, edge_cycle, 0, started);
        strobe_time = core_rise_time;
      end
    join
    tag = started;
    lead = beat3 - strobe_time;
    if (early)
      check(lead < -10.0 * core_period_seen && lead > -11.0 * core_period_seen,
            $sformatf("write %h sampled %0.3f ns before the strobe edge of case %s burst %0d", w, -lead,
                      slot_name[slot], burst + 1));
    else
      check(lead >= 0.0 && lead < core_period_seen,
            $sformatf("write %h sampled %0.3f ns after the strobe edge of case %s burst %0d", w, lead,
                      slot_name[slot], burst + 1));
  endtask

  // A strobe while the block is busy, sampled at least one clk_core cycle
  // before beat 3 of a flags clear (place 0), more than five cycles after it
  // (place 1), or two to three cycles after it (place 2), where the order is free
  task automatic clear_near_strobe(input int place);
    realtime beat3;
    int edge_cycle;
    realtime strobe_time;
    real lead;
    real offset [3] = '{-1.0, 5.0, 2.0};
    plan_beat3(offset[place] * core_period_seen, place != 0, beat3, edge_cycle);
    fork
      ring_write(ADDR_CONTROL, 16'h0003);
      begin
        strobe_at(edge_cycle);
        strobe_time = core_rise_time;
        model_early = 1;
      end
    join
    lead = strobe_time - beat3;
    check(place == 0 ? lead <= -core_period_seen
          : lead > offset[place] * core_period_seen && lead < (offset[place] + 1.0) * core_period_seen,
          $sformatf("strobe sampled %0.3f ns from beat 3 of a flags clear", lead));
  endtask

  // Phase that the block enters at rising clk_core edge edge_cycle
  function automatic int phase_at(int edge_cycle);
    return ((tb_phase + edge_cycle - phase_edge) % 4 + 4) % 4;
  endfunction

  // A status read whose beat 0 is sampled within one clk_core cycle of the
  // edge that accepts a burst strobed in phase q, after that edge (early = 1)
  // or before it. The status synchronizers take the burst count at the edge
  // that samples beat 0, so the read meets the acceptance and may return
  // either count.
  task automatic status_at_acceptance(input int slot, input int burst, input int q, input bit early,
                                      output int tag);
    realtime beat0;
    realtime accept_time;
    int accept_cycle;
    logic [15:0] value;
    logic [15:0] expected;
    real lead;
    accept_cycle = -1;
    while (accept_cycle < 0) begin
      @(negedge clk_ring);
      beat0 = $realtime + 150.0;
      accept_cycle = core_edge_near(beat0, !early);
      if (accept_cycle >= 0 && phase_at(accept_cycle - 1) != q)
        accept_cycle = -1;
    end
    fork
      ring_read(ADDR_STATUS, value);
      begin
        start_burst(slot, burst, accept_cycle - 1, 0, tag);
        accept_time = core_rise_time + core_period_seen;
      end
    join
    lead = accept_time - beat0;
    expected = model_status();
    check(early ? lead < 0.0 && lead > -core_period_seen : lead > 0.0 && lead < core_period_seen,
          $sformatf("burst accepted %0.3f ns from the clk_ring edge that samples beat 0 of a status read", lead));
    check(value[15:8] == expected[15:8] && (value[7:0] == 8'(core_bursts) || value[7:0] == 8'(core_bursts - 1)),
          $sformatf("status read that meets the acceptance of burst %0d gives %h, count %0d or %0d allowed",
                    core_bursts, value, 8'(core_bursts - 1), 8'(core_bursts)));
  endtask

  // A write that disables bursts, with beat 3 sampled lead to lead + 1
  // clk_core cycles before the strobe edge, inside the window where the order
  // is free. The strobe is either accepted, or ignored without a flag because
  // bursts are off.
  task automatic disable_near_strobe(input int slot, input int burst, input int lead, output int tag,
                                     output bit accepted);
    realtime beat3;
    int edge_cycle;
    realtime strobe_time;
    real gap;
    logic [15:0] value;
    logic [15:0] expected;
    plan_beat3(lead * core_period_seen, 1, beat3, edge_cycle);
    fork
      ring_write(ADDR_CONTROL, 16'h0000);
      begin
        start_burst(slot, burst, edge_cycle, 0, tag);
        strobe_time = core_rise_time;
      end
    join
    gap = strobe_time - beat3;
    check(gap > lead * core_period_seen && gap < (lead + 1) * core_period_seen,
          $sformatf("write disabling bursts sampled %0.3f ns before the strobe edge", gap));
    ring_idle(6);
    ring_read(ADDR_STATUS, value);
    expected = model_status();
    accepted = value[7:0] == 8'(core_bursts);
    check(value[15:8] == expected[15:8] && (accepted || value[7:0] == 8'(core_bursts - 1)),
          $sformatf("strobe %0d to %0d cycles after a write disabling bursts: status %h, count %0d or %0d allowed",
                    lead, lead + 1, value, 8'(core_bursts - 1), 8'(core_bursts)));
    if (accepted)
      $display("INFO strobe %0d to %0d cycles after a write disabling bursts accepted", lead, lead + 1);
    else
      $display("INFO strobe %0d to %0d cycles after a write disabling bursts ignored", lead, lead + 1);

    // an ignored strobe leaves no list behind
    if (!accepted) begin
      core_bursts--;
      expect_q = expect_q.find(e) with (e.tag != tag);
      conv_armed = 0;
      conv_running = 0;
    end
  endtask

  // the writes made during a burst for the next one, with no idle beat between frames
  task automatic writes_back_to_back(input int slot, input int number);
    logic [31:0] w;
    logic [7:0] out2;
    logic [7:0] out3;
    @(negedge clk_ring);
    for (int i = 0; i < slot_nwrites[slot]; i++) begin
      w = write_store[slot_write_base[slot] + i];
      if (w[31] && int'(w[30:24]) == number) begin
        ring_frame_now(BEAT_WRITE, w[23:16], w[15:8], w[7:0], out2, out3);
        model_write(w[23:16], w[15:0]);
      end
    end
    ring_idle(1);
  endtask

  // every write that stands for a burst of a case, except those to one address
  task automatic apply_config_except(input int slot, input int burst, input logic [7:0] skipped);
    logic [31:0] w;
    for (int i = 0; i < slot_nwrites[slot]; i++) begin
      w = write_store[slot_write_base[slot] + i];
      if (int'(w[30:24]) <= burst && w[23:16] != skipped)
        ring_write(w[23:16], w[15:0]);
    end
    wait_cycles(12);
  endtask

  task automatic wait_lists(input int limit, input string when);
    int start = cycle;
    while (expect_q.size() != 0 && cycle - start < limit)
      @(tracked);
    if (expect_q.size() != 0) begin
      fail($sformatf("%s: %0d report words missing after %0d cycles", when, expect_q.size(), limit));
      expect_q.delete();
      wild_words = 0;
    end
  endtask

  task automatic during_writes(input int slot, input int number);
    if (count_writes(slot, number, 1) != 0) begin
      wait_cycles(200);
      apply_writes(slot, number, 1, 1200);
    end
  endtask

  task automatic run_case_burst(input int slot, input int burst, input int q, output int tag);
    int edge_cycle;
    apply_writes(slot, burst, 0);
    edge_cycle = (q < 0) ? cycle + 3 : edge_for_phase(q);
    start_burst(slot, burst, edge_cycle, 0, tag);
    during_writes(slot, burst + 1);
    wait_lists(LIST_TIMEOUT, $sformatf("case %s burst %0d", slot_name[slot], burst + 1));
    wait_cycles(4);
  endtask

  task automatic run_case(input int slot);
    int tag;
    for (int b = 0; b < slot_bursts[slot]; b++)
      run_case_burst(slot, b, -1, tag);
  endtask

  function automatic int latency_of(int tag);
    if (rec_done[tag] < 0 || rec_launch[tag] < 0)
      return -1;
    return rec_done[tag] - (rec_launch[tag] + 4 * 1024);
  endfunction

  task automatic print_latency(input int first_tag, input int last_tag, output int worst);
    int lat;
    worst = -1;
    for (int t = first_tag; t <= last_tag; t++) begin
      lat = latency_of(t);
      $display("INFO case %s burst %0d: last word %0d cycles after sample 1023 was captured",
               rec_case[t], rec_burst[t], lat);
      if (lat < 0) begin
        fail($sformatf("no latency for case %s burst %0d", rec_case[t], rec_burst[t]));
        worst = -1;
        return;
      end
      if (lat > worst)
        worst = lat;
    end
    check(worst <= LATENCY_LIMIT, $sformatf("peak list latency %0d cycles, limit %0d", worst, LATENCY_LIMIT));
    $display("FIGURE peak_latency_cycles %0d", worst);
  endtask

  // resets
  function automatic void core_reset_model();
    core_bursts = 0;
    model_early = 0;
    model_overrun = 0;
    model_defaults();
    expect_q.delete();
    wild_words = 0;
    conv_armed = 0;
    conv_running = 0;
  endfunction

  function automatic void ring_reset_model();
    model_defaults();
    model_dropped = 0;
  endfunction

  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    core_reset_model();
  endtask

  task automatic assert_ring_reset();
    rst_ring_n = 1'b0;
    ring_reset_model();
  endtask

  // Release at a falling clk_core edge. The rising edge after it is R1, and
  // the block takes a strobe from R3 on.
  task automatic release_core_reset();
    @(tracked);
    rst_core_n = 1'b1;
  endtask

  task automatic release_ring_reset();
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  // Both resets asserted together and released at one instant, at a falling
  // clk_core edge at least 1 ns from any rising clk_ring edge. The rising
  // clk_core edge after the release is R1.
  task automatic release_both_resets();
    @(negedge clk_ring);
    assert_core_reset();
    assert_ring_reset();
    ring_idle(3);
    @(tracked);
    while ($realtime - ring_rise_time < 1.0 || $realtime - ring_rise_time > 99.0)
      @(tracked);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int length);
    assert_core_reset();
    wait_cycles(length);
    release_core_reset();
  endtask

  task automatic ring_reset_pulse(input int length);
    @(negedge clk_ring);
    assert_ring_reset();
    ring_idle(length);
    rst_ring_n = 1'b1;

    // the node takes frames from the third clk_ring edge after the release
    ring_idle(1);
  endtask

  // A write frame across the release of a core reset, with its beat 3
  // sampled at rising clk_ring edge ring_edge after rst_core_n rises. The
  // ring side of the configuration leaves reset at the second edge, so the
  // write is dropped up to there and taken from the third edge on.
  task automatic write_across_core_release(input logic [7:0] address, input logic [15:0] data, input int ring_edge);
    logic [7:0] out2;
    logic [7:0] out3;
    fork
      ring_frame(BEAT_WRITE, address, data[15:8], data[7:0], out2, out3);
      begin
        ring_idle(5 - ring_edge);
        rst_core_n = 1'b1;
      end
    join
    if (ring_edge >= 3)
      model_write(address, data);
    else
      model_dropped = 1;
    ring_idle(1);
  endtask

  task automatic initial_reset();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #1.0;
    monitor_on = 1;
    core_reset_model();
    ring_reset_model();
    ring_idle(3);
    rst_ring_n = 1'b1;
    wait_cycles(4);
    release_core_reset();
    wait_cycles(2);
    adc_rise_seen = 0;
    adc_fall_seen = 0;
    judge_on = 1;
    ring_idle(4);
    wait_phase_known();
  endtask

  // finish
  task automatic finish_bench();
    if (protocol_errors > 8)
      $display("FAIL %0d report protocol errors in all", protocol_errors);
    if (ring_errors > 8)
      $display("FAIL %0d ring pass-through errors in all", ring_errors);
    $display("INFO %0d checks, %0d failures, %0d report words, %0d adc_clk pulses checked",
             checks, errors, words_taken, pulses_checked);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // tests
  task automatic test_workload();
    int slot;
    int tag;
    int worst;
    int first_tag;
    int first_edge;
    int edge_cycle;
    load_case("workload", slot);
    first_tag = records;
    for (int b = 0; b < slot_bursts[slot]; b++) begin
      apply_writes(slot, b, 0);
      if (b == 0) begin
        edge_cycle = cycle + 3;
        first_edge = edge_cycle;
      end else begin
        edge_cycle = first_edge + b * BURST_SPACING;
        if (edge_cycle < cycle + 3)
          fail($sformatf("burst %0d cannot keep the %0d-cycle spacing", b + 1, BURST_SPACING));
      end
      start_burst(slot, b, edge_cycle, 0, tag);
      during_writes(slot, b + 1);
      wait_lists(LIST_TIMEOUT, $sformatf("workload burst %0d", b + 1));
    end
    check_status("after the workload");
    print_latency(first_tag, records - 1, worst);
    check(worst >= 0 && worst <= LATENCY_STATED,
          $sformatf("workload latency %0d cycles, at most the stated %0d", worst, LATENCY_STATED));
  endtask

  task automatic test_peaks();
    int ties;
    int silent;
    int tag;
    int timed;
    int next;
    int span;
    int reference;
    int last;
    int lead_first;
    int finish;
    int waiting;
    int first;
    int second;
    load_case("ties", ties);
    load_case("silent", silent);
    last = slot_bursts[ties] - 1;
    reference = records + last;
    run_case(ties);
    check(list_length[silent][0] == 1 && word_store[list_start[silent][0]][7] == 1'b1,
          "silent case expects one empty word");
    run_case(silent);
    check_status("after the peak cases");

    // A silent burst strobed in one phase always takes the same number of
    // cycles, so a first one times the second, and a strobe sampled at the
    // edge before rpt_valid rises for the second must start a third.
    run_case_burst(silent, 0, 1, tag);
    span = rec_done[tag] - rec_strobe[tag];
    start_burst(silent, 1, edge_for_phase(1), 0, timed);
    wait_cycles(4 * slot_nsamp[silent] + 20);
    start_burst(silent, 0, rec_strobe[timed] + span - 2, 0, next);

    // the list of that burst is then held on the port
    while (rec_done[timed] < 0 && cycle < rec_strobe[timed] + LIST_TIMEOUT)
      @(tracked);
    ready_mode = 1;
    while (!rpt_valid && cycle < rec_strobe[next] + LIST_TIMEOUT)
      @(tracked);
    check(rec_done[timed] == rec_strobe[timed] + span && rpt_valid,
          $sformatf("strobe at edge %0d, the edge before rpt_valid rises for the list taken at %0d, is accepted",
                    rec_strobe[next], rec_done[timed]));
    check_status("after a burst strobed as a list is handed over");

    // The last ties burst, strobed in the phase of its first run, is handed
    // over at edge finish on a free port, two edges before its first word is
    // taken. Taking the held word at exactly that edge makes the list wait
    // one cycle and sets the overrun flag.
    lead_first = rec_first[reference] - rec_strobe[reference];
    check(rec_phase[reference] >= 0 && list_length[ties][last] >= 2,
          $sformatf("ties burst %0d strobed in phase %0d, first word %0d edges later, %0d words", last + 1,
                    rec_phase[reference], lead_first, list_length[ties][last]));
    status_at_acceptance(ties, last, rec_phase[reference], 1, first);
    finish = rec_strobe[first] + lead_first - 2;
    ready_mode = 3;
    rpt_ready = 1'b0;
    while (cycle < finish - 1)
      @(tracked);
    rpt_ready = 1'b1;
    while (rec_first[first] < 0 && cycle < finish + 8)
      @(tracked);
    rpt_ready = 1'b0;
    model_overrun = 1;
    check(rec_done[next] == finish && rec_first[first] == finish + 3,
          $sformatf("list finished at edge %0d as the word before it is taken (at %0d): first word at %0d, %0d expected",
                    finish, rec_done[next], rec_first[first], finish + 3));
    check_status("list finished at the edge that takes the last word before it");
    clear_flags();

    // The next list finishes one edge after the last word before it is
    // taken, so it does not wait. A strobe sampled at the edge before its
    // hand-over is ignored and flagged.
    status_at_acceptance(ties, last, rec_phase[reference], 0, second);
    finish = rec_strobe[second] + lead_first - 2;
    waiting = list_length[ties][last] - 1;
    while (cycle < finish - waiting - 1)
      @(tracked);
    rpt_ready = 1'b1;
    while (cycle < finish - 2)
      @(tracked);
    burst_start = 1'b1;
    @(tracked);
    burst_start = 1'b0;
    model_early = 1;
    ready_mode = 0;
    while (rec_first[second] < 0 && cycle < finish + 8)
      @(tracked);
    check(rec_done[first] == finish - 1 && rec_first[second] == finish + 2,
          $sformatf("list finished at edge %0d, last word before it taken at %0d: first word at %0d, %0d expected",
                    finish, rec_done[first], rec_first[second], finish + 2));
    wait_lists(LIST_TIMEOUT, "list after a strobe one edge before its hand-over");
    check_status("strobe one edge before a hand-over with the port free");
  endtask

  task automatic test_dense();
    int slot;
    int first_tag;
    int worst;
    load_case("dense", slot);
    first_tag = records;
    run_case(slot);
    print_latency(first_tag, records - 1, worst);
    check(worst == LATENCY_STATED,
          $sformatf("dense latency %0d cycles, exactly the stated %0d expected", worst, LATENCY_STATED));
  endtask

  task automatic test_ringburst();
    int slot;
    int tag;
    logic [31:0] w;
    int first = -1;
    int held = -1;
    int leads [2] = '{8, 1};
    bit accepted = 0;
    load_case("ringburst", slot);
    check(count_writes(slot, 1, 1) + count_writes(slot, 2, 1) > 0, "ringburst case has writes during a burst");
    for (int i = 0; i < slot_nwrites[slot]; i++) begin
      w = write_store[slot_write_base[slot] + i];
      if (w[31:24] == 8'h81 && first < 0)
        first = i;
      if (w[31:16] == 16'h8103)
        held = i;
    end
    check(first >= 0 && held >= 0 && first != held && slot_bursts[slot] == 3,
          "ringburst case has a rate write and a rate 3 write for burst 2");

    // The first write for the second burst is sampled in the first clk_core
    // cycle of the first burst, and its rate 3 write just over 10 cycles
    // before the strobe edge of the second.
    apply_writes(slot, 0, 0);
    write_at_strobe(slot, 0, write_store[slot_write_base[slot] + first], 0, tag);
    wait_cycles(200);
    for (int i = 0; i < slot_nwrites[slot]; i++) begin
      w = write_store[slot_write_base[slot] + i];
      if (w[31:24] == 8'h81 && i != first && i != held) begin
        wait_cycles(1200);
        ring_write(w[23:16], w[15:0]);
      end
    end
    wait_lists(LIST_TIMEOUT, "ringburst burst 1");
    wait_cycles(4);
    readback_writes(slot, 0, 0);
    write_at_strobe(slot, 1, write_store[slot_write_base[slot] + held], 1, tag);

    // the writes for the third burst in back-to-back frames during the second
    wait_cycles(200);
    writes_back_to_back(slot, 2);
    wait_lists(LIST_TIMEOUT, "ringburst burst 2");
    wait_cycles(4);
    readback_writes(slot, 1, 1);
    readback_writes(slot, 2, 1);

    // the third burst, after writes that disable bursts inside the free window
    apply_writes(slot, 2, 0);
    foreach (leads[i]) begin
      if (!accepted) begin
        disable_near_strobe(slot, 2, leads[i], tag, accepted);
        if (!accepted) begin
          ring_write(ADDR_CONTROL, 16'h0001);
          wait_cycles(12);
        end
      end
    end
    if (!accepted)
      start_burst(slot, 2, cycle + 3, 0, tag);
    wait_lists(LIST_TIMEOUT, "ringburst burst 3");
    wait_cycles(4);
    check_all_registers("after the ringburst case");
    check_status("after the ringburst case");
  endtask

  task automatic test_reset_core();
    int work;
    int silent;
    int tag;
    logic [15:0] value;
    load_case("workload", work);
    load_case("silent", silent);
    find_poison(work);
    check(poison_q.size() >= 3, "workload leaves registers at reset values for the reset checks");

    // one write, then a core reset during a burst
    write_poison(1);
    start_burst(work, 0, cycle + 3, 1, tag);
    wait_cycles(500 + $urandom % 3000);
    assert_core_reset();
    wait_cycles(2);
    stray_strobe();
    ring_write(8'(poison_q[1]), poison_value(poison_q[1]), 0);

    // a dropped flags clear leaves the dropped-write flag set and bursts enabled
    ring_write(ADDR_CONTROL, 16'h0002, 0);
    check_status("flags-clearing write dropped during core reset");
    ring_check(ADDR_CONTROL, "control after a dropped write of 0002");
    ring_check(8'(poison_q[0]), "read during core reset");
    wait_cycles(10);
    release_core_reset();
    @(tracked);
    burst_start = 1'b1;
    @(tracked);
    burst_start = 1'b0;
    wait_cycles(40);
    check_status("strobe at the second edge after core reset is ignored");
    check_all_registers("after a core reset that followed one write");
    clear_flags();
    check_status("after clearing flags");
    run_case_burst(work, 0, -1, tag);

    // an even number of writes, then a core reset during a write frame
    if (writes_since_reset % 2 == 1)
      write_poison(1);
    else
      write_poison(2);
    check(writes_since_reset % 2 == 0, $sformatf("%0d writes before the second core reset", writes_since_reset));
    fork
      begin
        logic [7:0] out2;
        logic [7:0] out3;
        ring_frame(BEAT_WRITE, 8'(poison_q[2]), 8'h5A, 8'h5A, out2, out3);
      end
      begin
        ring_idle(2);
        assert_core_reset();
        model_dropped = 1;
        wait_cycles(20);
      end
    join
    release_core_reset();
    wait_cycles(2);
    start_burst(silent, 0, cycle + 1, 0, tag);
    wait_lists(LIST_TIMEOUT, "burst strobed at the third edge after core reset");
    check_all_registers("after a core reset during a write frame");
    check_status("after a core reset during a write frame");
    run_case_burst(work, 0, -1, tag);

    // core reset during report output, then ring accesses right after it
    ready_mode = 1;
    start_burst(work, 0, cycle + 3, 0, tag);
    while (!rpt_valid)
      @(tracked);
    ready_mode = 2;
    wait_cycles(3);
    ready_mode = 1;
    wait_cycles(2);
    @(posedge clk_ring);
    assert_core_reset();
    wait_cycles(8);
    @(posedge clk_ring);
    release_core_reset();
    ready_mode = 0;
    ring_write(ADDR_SEED, 16'h4321);
    ring_check(ADDR_SEED, "write in the first ring cycle after core reset");
    ring_read(8'(poison_q[0]), value);
    check(value == model_read(8'(poison_q[0])), $sformatf("ring read after core reset: %h", value));
    check_all_registers("after a core reset during report output");
    check_status("after a core reset during report output");

    // write frames across the release, with beat 3 at the last clk_ring edge
    // that drops it and at the first that takes it; the taken window start
    // must reach the next burst
    for (int ring_edge = 2; ring_edge <= 3; ring_edge++) begin
      clear_flags();
      @(tracked);
      assert_core_reset();
      wait_cycles(10);
      write_across_core_release(ADDR_WINDOW, 16'h0025, ring_edge);
      ring_check(ADDR_WINDOW, $sformatf("window written with beat 3 at clk_ring edge %0d after core reset",
                                        ring_edge));
      check_status($sformatf("write with beat 3 at clk_ring edge %0d after core reset", ring_edge));
    end
    apply_config_except(work, 2, ADDR_WINDOW);
    start_burst(work, 2, cycle + 3, 0, tag);
    wait_lists(LIST_TIMEOUT, "burst using the first write taken after core reset");

    // both resets released together: a read in the first frame that the node takes
    release_both_resets();
    repeat (2) @(posedge clk_ring);
    ring_read(ADDR_SEED, value);
    check(value == SEED_DEFAULT, $sformatf("read in the first frame after both resets gives %h", value));
    check_status("after both resets");

    // both resets released together: a strobe at R3, and a write in the
    // first frame that disables bursts from the next strobe on
    release_both_resets();
    fork
      start_burst(silent, 0, cycle + 3, 0, tag);
      begin
        repeat (2) @(posedge clk_ring);
        ring_write(ADDR_CONTROL, 16'h0000);
      end
    join
    ring_check(ADDR_CONTROL, "write in the first frame after both resets");
    wait_lists(LIST_TIMEOUT, "burst strobed at the third edge after both resets");
    wait_cycles(12);
    stray_strobe();
    wait_cycles(40);
    check_status("strobe after the first write after both resets has disabled bursts");
    ring_write(ADDR_CONTROL, 16'h0001);
    core_resets_through_burst();
  endtask

  task automatic test_reset_ring();
    int work;
    int silent;
    int tag;
    logic [15:0] value;
    logic [7:0] out2;
    logic [7:0] out3;
    load_case("workload", work);
    load_case("silent", silent);
    find_poison(work);
    check(poison_q.size() >= 3, "workload leaves registers at reset values for the reset checks");

    // one write, then a ring reset during a burst
    write_poison(1);
    start_burst(work, 0, cycle + 3, 1, tag);
    wait_cycles(500 + $urandom % 3000);
    @(negedge clk_ring);
    assert_ring_reset();
    ring_frame(BEAT_WRITE, 8'(poison_q[1]), 8'h12, 8'h34, out2, out3);
    rst_ring_n = 1'b1;
    first_frame_after_ring_reset(8'(poison_q[0]));
    ring_read(8'(poison_q[0]), value);
    check(value == model_read(8'(poison_q[0])),
          $sformatf("ring read after the node left reset: %h", value));
    wait_lists(LIST_TIMEOUT, "burst with a ring reset inside it");
    check_all_registers("after a ring reset that followed one write");
    check_status("after a ring reset during a burst");
    run_case_burst(work, 0, -1, tag);

    // an even number of writes, then a ring reset during a write frame
    if (writes_since_reset % 2 == 1)
      write_poison(1);
    else
      write_poison(2);
    check(writes_since_reset % 2 == 0, $sformatf("%0d writes before the second ring reset", writes_since_reset));
    fork
      begin
        logic [7:0] out2;
        logic [7:0] out3;
        ring_frame(BEAT_WRITE, 8'(poison_q[2]), 8'h5A, 8'h5A, out2, out3);
      end
      begin
        ring_idle(2);
        assert_ring_reset();
        ring_idle(2);
      end
    join
    rst_ring_n = 1'b1;
    first_frame_after_ring_reset(ADDR_WINDOW);
    ring_write(ADDR_WINDOW, 16'h0155);
    ring_check(ADDR_WINDOW, "write right after the node left reset");
    check_all_registers("after a ring reset during a write frame");
    check_status("after a ring reset during a write frame");

    // ring reset during report output
    ring_reset_pulse(2);
    ring_idle(2);
    apply_writes(work, 0, 0);
    ready_mode = 2;
    start_burst(work, 0, cycle + 3, 0, tag);
    while (!rpt_valid)
      @(tracked);
    wait_cycles(4);
    ring_reset_pulse(2);
    wait_lists(LIST_TIMEOUT, "list with a ring reset during output");
    ready_mode = 0;
    check_all_registers("after a ring reset during report output");
    check_status("after a ring reset during report output");

    // frames whose beat 0 is sampled at the third clk_ring edge after the
    // release, the first that the node takes: a read is answered, and a
    // write reaches the next burst
    ring_reset_pulse(2);
    ring_check(ADDR_SEED, "read with beat 0 at the third clk_ring edge after ring reset");
    ring_reset_pulse(2);
    ring_write(ADDR_WINDOW, 16'h0025);
    ring_check(ADDR_WINDOW, "write with beat 0 at the third clk_ring edge after ring reset");
    apply_config_except(work, 2, ADDR_WINDOW);
    start_burst(work, 2, cycle + 3, 0, tag);
    wait_lists(LIST_TIMEOUT, "burst using the first write taken after ring reset");

    // the core takes a strobe during a ring reset
    @(negedge clk_ring);
    assert_ring_reset();
    start_burst(silent, 0, cycle + 3, 0, tag);
    ring_idle(2);
    release_ring_reset();
    wait_lists(LIST_TIMEOUT, "burst strobed during a ring reset");
    check_status("after a burst strobed during a ring reset");
    ring_releases_and_strobes();
    resets_released_apart();
  endtask

  // One reset of the given kind at its minimum length: 0 core, 1 ring, 2 both.
  task automatic minimum_reset(input int kind);
    if (kind == 1) begin
      assert_ring_reset();
      #200.0;
      rst_ring_n = 1'b1;
    end else begin
      assert_core_reset();
      if (kind == 2) begin
        assert_ring_reset();
      end
      #(8.0 * period_ns);
      rst_core_n = 1'b1;
      if (kind == 2) begin
        #(200.0 - 8.0 * period_ns);
        rst_ring_n = 1'b1;
      end
    end
    wait_cycles(3);
    ring_idle(2);
  endtask

  function automatic string kind_name(int kind);
    return kind == 0 ? "core" : kind == 1 ? "ring" : "both";
  endfunction

  task automatic test_reset_min();
    int work;
    int tag;
    int kind;
    int wait_for;
    logic [7:0] written;
    logic [31:0] w;
    load_case("workload", work);
    written = ADDR_SEED;
    for (int i = slot_nwrites[work] - 1; i >= 0; i--) begin
      w = write_store[slot_write_base[work] + i];
      if (w[31:24] == 0 && w[15:0] != model_read(w[23:16]))
        written = w[23:16];
    end

    // every clk_core cycle of a write crossing
    for (kind = 0; kind < 3; kind++) begin
      for (int j = 0; j < 8; j++) begin
        fork
          ring_write(ADDR_SEED, 16'h1357);
          begin
            repeat (4) @(posedge clk_ring);
            wait_cycles(j + 1);
            minimum_reset(kind);
          end
        join
        if (kind == 1)
          ring_reset_model();
        else
          core_reset_model();
        ring_check(ADDR_SEED, $sformatf("%s reset %0d cycles into a write crossing", kind_name(kind), j));
      end
    end

    // every clk_ring cycle of a write frame
    for (kind = 0; kind < 3; kind++) begin
      for (int beat = 0; beat < 5; beat++) begin
        fork
          begin
            logic [7:0] out2;
            logic [7:0] out3;
            ring_frame(BEAT_WRITE, ADDR_WINDOW, 8'h01, 8'h23, out2, out3);
          end
          begin
            ring_idle(beat + 1);
            minimum_reset(kind);
          end
        join
        // A core reset that starts at beat 0 has ended two clk_ring edges
        // before beat 3 arrives, so that write is taken.
        if (kind == 0 && beat == 0)
          model_write(ADDR_WINDOW, 16'h0123);
        ring_idle(3);
        ring_check(ADDR_WINDOW, $sformatf("%s reset in beat %0d of a write frame", kind_name(kind), beat));
      end
    end
    clear_flags();

    // random points in bursts
    for (int episode = 0; episode < 3; episode++) begin
      kind = $urandom % 3;
      wait_for = $urandom % 9000;
      apply_writes(work, 0, 0);
      start_burst(work, 0, edge_for_phase($urandom % 4), 0, tag);
      wait_cycles(wait_for);
      if (kind == 1 && expect_q.size() != 0 && rec_words[tag] == 0) begin
        expect_q.delete();
        begin
          expect_t e;
          e.word = {32'h0, 8'(rec_number[tag]), 8'h00};
          e.wild = 1;
          e.tag = tag;
          expect_q.push_back(e);
        end
      end
      $display("INFO episode %0d: %s reset %0d cycles after the strobe in phase %0d", episode,
               kind_name(kind), wait_for, rec_phase[tag]);
      @(tracked);
      #($urandom % 13000 / 1000.0);
      minimum_reset(kind);
      wait_lists(LIST_TIMEOUT, "list after a minimum reset");
      wait_phase_known();
      ring_check(written, $sformatf("episode %0d", episode));
      check_status($sformatf("episode %0d", episode));
    end
    run_case_burst(work, 0, $urandom % 4, tag);
    check_status("after the last burst");
    core_resets_at_unit_starts();
  endtask

  task automatic test_phases();
    int slot;
    int tag;
    int used [4] = '{0, 0, 0, 0};
    int order [4] = '{2, 0, 3, 1};
    int offset;
    int expected_offset [4] = '{0, -1, -2, 1};
    load_case("phases", slot);
    for (int i = 0; i < 4; i++) begin
      run_case_burst(slot, 0, order[i], tag);
      if (rec_phase[tag] >= 0)
        used[rec_phase[tag]]++;
      offset = rec_launch[tag] - rec_strobe[tag];
      check(rec_phase[tag] == order[i] && offset == expected_offset[order[i]],
            $sformatf("strobe in phase %0d (wanted %0d), sample 0 launched %0d edges from the strobe edge",
                      rec_phase[tag], order[i], offset));
    end
    check(used[0] == 1 && used[1] == 1 && used[2] == 1 && used[3] == 1,
          $sformatf("strobes per phase %0d %0d %0d %0d", used[0], used[1], used[2], used[3]));
  endtask

  task automatic test_seed0();
    int slot;
    int tag;
    logic [31:0] w;
    bit writes_zero = 0;
    load_case("seed0", slot);
    for (int i = 0; i < slot_nwrites[slot]; i++) begin
      w = write_store[slot_write_base[slot] + i];
      if (w[23:16] == ADDR_SEED && w[15:0] == 0)
        writes_zero = 1;
    end
    check(writes_zero, "seed0 case writes a zero seed");
    run_case(slot);
    ring_check(ADDR_SEED, "seed written as zero");
    check_status("after a zero seed");
    check(model_zero, "zero-seed flag expected set");

    // bursts disabled, flags left standing
    ring_write(ADDR_CONTROL, 16'h0000);
    ring_check(ADDR_CONTROL, "bursts disabled");
    check_status("after disabling bursts, zero-seed flag kept");
    wait_cycles(12);
    stray_strobe();
    wait_cycles(200);
    check_status("strobe while bursts are disabled is ignored without a flag");
    ring_write(ADDR_CONTROL, 16'h0001);
    ring_check(ADDR_CONTROL, "bursts enabled again");
    check_status("after enabling bursts, zero-seed flag kept");
    run_case_burst(slot, slot_bursts[slot] - 1, -1, tag);
    check_status("after a burst that followed the enable");

    clear_flags();
    check_status("after clearing flags");
    ring_check(ADDR_SEED, "seed after clearing flags");
  endtask

  // A core reset asserted offset ns after the rising clk_core edge that
  // enters phase q, held for the specification's minimum of eight cycles.
  // The first rising edge of the reset still steps the divider, so a pulse
  // that has started (phases 0 and 1) or that starts there (phase 3) runs to
  // the edge that enters phase 2. adc_clk is high at the falling edges left
  // in those phases 0 and 1 and low at every later one, and it rises again
  // at R4, entering phase 0. The width checks on adc_clk run throughout.
  task automatic divider_reset_at(input int q, input real offset, output bit stopped, output int restart);
    int first_phase;
    int high_seen = 0;
    int high_expected;
    int release_cycle;
    wait_phase_known();
    @(tracked);
    while (tb_phase != (q + 3) % 4)
      @(tracked);
    @(posedge clk_core);
    #(offset);
    assert_core_reset();

    for (int c = 0; c < 8; c++) begin
      @(tracked);
      if (c == 0)
        first_phase = tb_phase;
      if (adc_clk)
        high_seen++;
    end
    if (q == 3)
      high_expected = 2;
    else if (q == 2 || first_phase > 1)
      high_expected = 0;
    else
      high_expected = 2 - first_phase;
    stopped = high_seen == high_expected;

    release_core_reset();
    release_cycle = cycle + 1;
    restart = -1;
    for (int c = 0; c < 10 && restart < 0; c++) begin
      @(tracked);
      if (adc_clk)
        restart = tb_phase == 0 ? cycle - release_cycle + 1 : -2;
    end
    if (!stopped || restart != 4)
      fail($sformatf("core reset %0.3f ns into phase %0d: adc_clk high at %0d of 8 falling edges (%0d expected), %s%0d",
                     offset, q, high_seen, high_expected, "restart at R4 expected, seen at R", restart));
  endtask

  // A burst cut by a core reset in phase q, wait_for cycles after its
  // strobe, while the banks are being written (capture) or read and written
  // (Doppler and search). The divider checks run on the reset, and the next
  // burst must then give its list exactly. A clk_mem that restarted out of
  // step with the phase counter would hand the beamspace and the banks the
  // wrong half of each slow cycle and spoil that list.
  task automatic reset_in_traffic(input int slot, input int q, input int wait_for, input real offset,
                                  input string stage);
    int tag;
    bit stopped;
    int restart;
    apply_writes(slot, 0, 0);
    start_burst(slot, 0, cycle + 3, 0, tag);
    wait_cycles(wait_for);
    check(expect_q.size() != 0 && rec_words[tag] == 0,
          $sformatf("burst still in %s %0d cycles after its strobe", stage, wait_for));
    divider_reset_at(q, offset, stopped, restart);
    check(stopped && restart == 4,
          $sformatf("core reset %0.3f ns into phase %0d during %s: adc_clk stopped and restarted at R%0d",
                    offset, q, stage, restart));
    run_case_burst(slot, 0, -1, tag);
  endtask

  task automatic test_divider();
    int work;
    int tag;
    real offsets [8];
    real offset;
    int q;
    bit stopped;
    int restart;
    int bad;
    int span_ps;
    int capture;
    int doppler;
    load_case("workload", work);

    // Capture and Doppler lengths in clk_core cycles: four per sample, and
    // 32 points of every delay row of four beams per engine
    capture = 4 * slot_nsamp[work];
    doppler = 128 * slot_lanes[work];

    // Eight points through each phase, two of them within 0.3 ns after the
    // rising edge and two within 0.3 ns before the next one, then a reset in
    // the same phase during capture and one during Doppler or search
    offsets = '{0.1, 0.3, 2.0, 4.5, period_ns / 2.0 + 0.05, 9.0, period_ns - 0.3, period_ns - 0.1};
    for (q = 0; q < 4; q++) begin
      bad = 0;
      foreach (offsets[i]) begin
        divider_reset_at(q, offsets[i], stopped, restart);
        if (!stopped || restart != 4)
          bad++;
      end
      check(bad == 0, $sformatf("core reset at 8 points in phase %0d: %s", q,
                                "adc_clk finished its pulse, stayed low and restarted at R4"));
      reset_in_traffic(work, q, 300 + $urandom % (capture - 600), 0.1 + ($urandom % 6000) / 1000.0, "capture");
      if (q % 2 == 0)
        reset_in_traffic(work, q, capture + 200 + $urandom % (doppler - 400),
                         period_ns / 2.0 + 0.1 + ($urandom % 6000) / 1000.0, "Doppler");
      else
        reset_in_traffic(work, q, capture + doppler + 300 + $urandom % 800,
                         period_ns / 2.0 + 0.1 + ($urandom % 6000) / 1000.0, "search");
    end

    // random points, at least 0.05 ns from a clk_core edge
    bad = 0;
    span_ps = int'(period_ns * 1000.0) - 100;
    for (int i = 0; i < 16; i++) begin
      q = $urandom % 4;
      offset = 50 + $urandom % span_ps;
      offset = offset / 1000.0;
      divider_reset_at(q, offset, stopped, restart);
      if (!stopped || restart != 4)
        bad++;
    end
    check(bad == 0, "core reset at 16 random points: adc_clk finished its pulse, stayed low and restarted at R4");
    check(pulse_errors == 0 && pulses_checked > 1000,
          $sformatf("%0d adc_clk pulses, high %0.3f..%0.3f ns, low at least %0.3f ns", pulses_checked,
                    high_min, high_max, low_min));

    shift_mode_check();
    check_all_registers("after shift mode and a reset");
    check_status("after shift mode and a reset");
    run_case_burst(work, 0, -1, tag);
  endtask

  // One beat per clk_scan cycle. Frames never address this node, so every
  // beat must leave one clk_scan cycle after it entered.
  task automatic shift_beats(input int count, input string when);
    logic [8:0] sent;
    logic [8:0] beat;
    int ring_bad = 0;
    int adc_bad = 0;
    sent = {ring_frame_in, ring_data_in};
    for (int i = 0; i < count; i++) begin
      beat = 9'($urandom);
      if (beat[8] && beat[7:4] == 4'hB)
        beat[7:4] = 4'hA;
      @(negedge clk_scan);
      #5.0;
      if (adc_clk !== 1'b0)
        adc_bad++;
      if (i > 0 && {ring_frame_out, ring_data_out} !== sent) begin
        ring_bad++;
        if (ring_bad <= 4)
          fail($sformatf("%s: ring out %b/%h, %b/%h entered one clk_scan cycle before", when,
                         ring_frame_out, ring_data_out, sent[8], sent[7:0]));
      end
      {ring_frame_in, ring_data_in} = beat;
      sent = beat;
      @(posedge clk_scan);
      #5.0;
      if (adc_clk !== 1'b1)
        adc_bad++;
    end
    check(ring_bad == 0, $sformatf("%s: %0d beats passed on clk_scan with one cycle of delay", when, count - 1));
    check(adc_bad == 0, $sformatf("%s: adc_clk follows clk_scan (%0d of %0d samples differ)", when, adc_bad,
                                  2 * count));
  endtask

  task automatic shift_mode_check();
    // stop clk_ring low, then switch with clk_scan and clk_core low
    judge_on = 0;
    ring_clock_run = 0;
    #120.0;
    @(negedge clk_core);
    scan_mode = 1'b1;
    scan_clock_run = 1;
    fork
      run_scan_clock();
    join_none
    shift_beats(64, "shift mode");
    scan_core_clocked();

    // resets are held off in shift mode
    assert_core_reset();
    assert_ring_reset();
    shift_beats(16, "shift mode with both resets low");

    // leave shift mode inside the resets
    scan_clock_run = 0;
    #50.0;
    @(negedge clk_core);
    scan_mode = 1'b0;
    ring_frame_in = 1'b0;
    ring_data_in = '0;
    ring_clock_run = 1;
    ring_idle(3);
    rst_ring_n = 1'b1;
    ring_idle(1);
    release_core_reset();
    wait_cycles(2);
    adc_rise_seen = 0;
    adc_fall_seen = 0;
    judge_on = 1;
    ring_idle(4);
    wait_phase_known();
  endtask

  task automatic test_backpressure();
    int work;
    int silent;
    int first;
    int second;
    int third;
    int last_edge;
    logic [15:0] value;
    load_case("workload", work);
    load_case("silent", silent);
    check(slot_bursts[work] >= 2, "workload has two bursts");

    ready_mode = 1;
    apply_writes(work, 0, 0);
    start_burst(work, 0, cycle + 3, 0, first);
    during_writes(work, 1);
    while (!rpt_valid && cycle - rec_strobe[first] < LIST_TIMEOUT)
      @(tracked);
    check(rpt_valid, "first list waits on the port");
    wait_cycles(20);
    apply_writes(work, 1, 0);
    start_burst(work, 1, cycle + 3, 0, second);
    wait_cycles(1000);
    stray_strobe();
    model_early = 1;
    wait_cycles(LIST_TIMEOUT - 1100);
    model_overrun = 1;
    check(rpt_valid && expect_q.size() > 0 && expect_q[0].tag == first && rec_words[first] == 0,
          "first list still waits with rpt_ready low");
    check_status("with two lists waiting");

    // flags cleared while a list waits, against strobes near the clear
    clear_near_strobe(0);
    check_status("strobe a cycle before a flags clear");
    clear_near_strobe(1);
    check_status("strobe five cycles after a flags clear");
    clear_near_strobe(2);
    ring_idle(6);
    ring_read(ADDR_STATUS, value);
    check((value & 16'hFDFF) == (model_status() & 16'hFDFF),
          $sformatf("strobe two cycles after a flags clear: status %h, early-strobe flag free", value));
    model_early = value[9];
    clear_flags();
    check_status("after clearing flags while a list waits");

    // A strobe sampled at the edge that takes the last word of the first
    // list is still ignored, and the waiting list follows two edges later.
    ready_mode = 3;
    @(tracked);
    rpt_ready = 1'b1;
    while (!(rpt_valid && rpt_data[16]))
      @(tracked);
    last_edge = cycle + 1;
    burst_start = 1'b1;
    @(tracked);
    burst_start = 1'b0;
    model_early = 1;
    while (rec_words[second] == 0 && cycle < last_edge + 8)
      @(tracked);
    check(rec_done[first] == last_edge && rec_words[second] == 1 && cycle == last_edge + 3,
          $sformatf("last word of the first list taken at edge %0d (%0d expected), first word of the next at %0d",
                    rec_done[first], last_edge, cycle));

    ready_mode = 2;
    wait_lists(2 * LIST_TIMEOUT, "lists released with random rpt_ready");
    ready_mode = 0;
    check(rec_done[first] >= 0 && rec_done[second] > rec_done[first], "lists left in order");
    check_status("after the lists left");
    clear_flags();
    check_status("after clearing flags");

    // the clear is a single event, so a new early strobe must stay flagged
    start_burst(work, 1, cycle + 3, 1, second);
    wait_cycles(400);
    stray_strobe();
    model_early = 1;
    check_status("early strobe after the clear");
    ring_idle(40);
    check_status("early strobe flag 40 clk_ring cycles later");
    wait_lists(LIST_TIMEOUT, "burst after the clear");
    check_status("after the burst that followed the clear");

    // a strobe sampled at the edge after the last word of the list on the
    // port is taken starts a burst while the waiting list goes out
    ready_mode = 1;
    start_burst(work, 1, cycle + 3, 0, first);
    while (!rpt_valid && cycle - rec_strobe[first] < LIST_TIMEOUT)
      @(tracked);
    wait_cycles(20);
    start_burst(work, 1, cycle + 3, 0, second);
    wait_cycles(LIST_TIMEOUT - 1100);
    model_overrun = 1;
    clear_flags();
    ready_mode = 3;
    @(tracked);
    rpt_ready = 1'b1;
    start_burst(silent, 0, cycle + list_length[work][1] + 1, 0, third);
    ready_mode = 0;
    wait_lists(2 * LIST_TIMEOUT, "burst strobed as the waiting list is handed over");
    check(rec_done[first] == rec_strobe[third] - 1 && rec_done[third] > rec_done[second],
          $sformatf("strobe at edge %0d after the last word at %0d is accepted", rec_strobe[third],
                    rec_done[first]));
    check_status("after a burst strobed as the waiting list is handed over");
  endtask

  // registers that the handover case writes for its second burst, back at their reset values
  task automatic write_defaults(input int slot);
    logic [31:0] w;
    for (int i = 0; i < slot_nwrites[slot]; i++) begin
      w = write_store[slot_write_base[slot] + i];
      ring_write(w[23:16], (w[23:16] == ADDR_SEED) ? SEED_DEFAULT : 16'h0000);
    end
    wait_cycles(12);
  endtask

  // A strobe that the block must ignore without a flag, started as a burst
  // so that a strobe taken all the same gives its list. The status read
  // tells which, and an ignored strobe leaves nothing expected.
  task automatic expect_ignored(input int tag, input string when);
    logic [15:0] value;
    logic [15:0] expected;
    ring_read(ADDR_STATUS, value);
    core_bursts--;
    expected = model_status();
    if (value[7:0] == 8'(core_bursts + 1)) begin
      core_bursts++;
    end else begin
      expect_q = expect_q.find(e) with (e.tag != tag);
      conv_armed = 0;
      conv_running = 0;
    end
    check(value == expected, $sformatf("%s: status %h, %h expected (strobe ignored without a flag)", when, value,
                                       expected));
  endtask

  // The converter takes the next burst's samples as soon as it is armed
  task automatic wait_converter(input int tag);
    while (cycle < rec_strobe[tag] + 4 * conv_count + 20)
      @(tracked);
  endtask

  // Strobes sampled at the edge where the burst before is handed to the
  // report. A burst on the defaults that is strobed in one phase is always
  // handed over the same number of edges after its strobe, so a first run
  // gives the hand-over edge H of the later ones. H is the edge before
  // rpt_valid rises with the first word, which is taken at H+2 with
  // rpt_ready high.
  task automatic test_handover();
    int slot;
    int tag;
    int first;
    int second;
    int previous;
    int span;
    int hand_over;
    int q = 1;
    bit [17:0] written = '0;
    logic [31:0] w;
    load_case("handover", slot);
    for (int i = 0; i < slot_nwrites[slot]; i++) begin
      w = write_store[slot_write_base[slot] + i];
      if (w[31:24] == 8'h81 && w[23:16] <= ADDR_WINDOW)
        written[w[23:16]] = 1'b1;
    end
    check(slot_bursts[slot] == 2 && &written,
          "handover case writes every rate and threshold, the seed and the window during burst 1");

    // timing run
    wait_cycles(4);
    start_burst(slot, 0, edge_for_phase(q), 0, tag);
    wait_lists(LIST_TIMEOUT, "handover burst 1, timing run");
    span = rec_first[tag] - 2 - rec_strobe[tag];
    $display("INFO handover burst 1 strobed in phase %0d is handed over %0d edges after its strobe",
             rec_phase[tag], span);
    wait_cycles(4);

    // every setting written 40 cycles into the burst, next strobe at H
    start_burst(slot, 0, edge_for_phase(q), 0, first);
    wait_cycles(40);
    apply_writes(slot, 1, 1);
    hand_over = rec_strobe[first] + span;
    wait_converter(first);
    start_burst(slot, 1, hand_over, 0, second);
    wait_lists(2 * LIST_TIMEOUT, "burst strobed at the hand-over edge after writes");
    check(rec_phase[tag] == q && rec_phase[first] == q && rec_first[first] == hand_over + 2,
          $sformatf("strobe at edge %0d, the hand-over of the list whose first word is taken at %0d",
                    hand_over, rec_first[first]));
    check(rec_done[second] >= 0 && rec_errors[second] == 0,
          $sformatf("burst strobed at hand-over edge %0d uses every write made during the burst before", hand_over));
    check_status("after a burst strobed at the hand-over edge");

    // bursts disabled 100 cycles into the burst, next strobe at H
    write_defaults(slot);
    start_burst(slot, 0, edge_for_phase(q), 0, first);
    wait_cycles(100);
    ring_write(ADDR_CONTROL, 16'h0000);
    hand_over = rec_strobe[first] + span;
    wait_converter(first);
    start_burst(slot, 1, hand_over, 1, second);
    ring_idle(6);
    expect_ignored(second, $sformatf("strobe at hand-over edge %0d after a write disabling bursts", hand_over));
    wait_lists(2 * LIST_TIMEOUT, "list handed over after a write disabling bursts");
    check(rec_first[first] == hand_over + 2,
          $sformatf("strobe at edge %0d, the hand-over of the list whose first word is taken at %0d",
                    hand_over, rec_first[first]));
    ring_write(ADDR_CONTROL, 16'h0001);
    wait_cycles(12);

    // The list waits behind the one before, so the block is idle from L+1,
    // where edge L takes the last word before it. Next strobe at L+1.
    ready_mode = 1;
    start_burst(slot, 0, cycle + 3, 0, previous);
    while (!rpt_valid && cycle - rec_strobe[previous] < LIST_TIMEOUT)
      @(tracked);
    check(rpt_valid, "list before waits on the port");
    wait_cycles(20);
    start_burst(slot, 0, edge_for_phase(q), 0, first);
    wait_cycles(40);
    apply_writes(slot, 1, 1);
    while (cycle < rec_strobe[first] + span + 20)
      @(tracked);
    model_overrun = 1;
    check(rpt_valid && rec_words[previous] == 0, "finished list waits behind the list before");
    check_status("with a finished list waiting");
    ready_mode = 3;
    @(tracked);
    rpt_ready = 1'b1;
    start_burst(slot, 1, cycle + list_length[slot][0] + 1, 0, second);
    ready_mode = 0;
    wait_lists(2 * LIST_TIMEOUT, "burst strobed as a waiting list is handed over");
    check(rec_done[previous] == rec_strobe[second] - 1,
          $sformatf("strobe at edge %0d, after the last word before the waiting list at %0d", rec_strobe[second],
                    rec_done[previous]));
    check(rec_done[second] >= 0 && rec_errors[second] == 0,
          $sformatf("burst strobed at edge %0d as a waiting list is handed over uses every write made during %s",
                    rec_strobe[second], "the burst before"));
    check_status("after a burst strobed as a waiting list is handed over");
    clear_flags();
    check_status("after clearing flags");
  endtask

  // A strobe at edge E while bursts are disabled, with a ring reset alone
  // falling offset ns after edge E - lag. The core side of the configuration
  // takes the reset no earlier than the second clk_core edge after it falls,
  // so the strobe still finds bursts disabled and must be ignored whole. A reset
  // that reached the working copy between edges would enable bursts in the
  // middle of the cycle that decides on the strobe.
  task automatic ring_reset_at_strobe(input int slot, input real offset, input int lag);
    int tag;
    int strobe_cycle;
    real since;
    string when;
    ring_write(ADDR_CONTROL, 16'h0000);
    wait_cycles(12);
    strobe_cycle = cycle + 4;
    fork
      start_burst(slot, 0, strobe_cycle, 0, tag);
      begin
        while (cycle < strobe_cycle - lag - 1)
          @(tracked);
        @(posedge clk_core);
        #(offset);
        since = $realtime - core_rise_time;
        assert_ring_reset();
      end
    join
    when = $sformatf("strobe at edge %0d, ring reset %0.3f ns after edge %0d", strobe_cycle, since, strobe_cycle - lag);
    ring_idle(3);
    release_ring_reset();
    ring_idle(6);
    expect_ignored(tag, when);
    wait_lists(LIST_TIMEOUT, {when, ", list of a strobe taken all the same"});
    check_all_registers({when, ", after the release"});

    // the next burst runs on the defaults
    start_burst(slot, 0, cycle + 3, 0, tag);
    wait_lists(LIST_TIMEOUT, {when, ", next burst"});
    check(rec_done[tag] >= 0 && rec_errors[tag] == 0, {when, ": next burst accepted and reported on the defaults"});
    check_status({when, ", after the next burst"});
  endtask

  // Points early, in the middle and late in the cycle, and one at random
  task automatic test_reset_strobe();
    int slot;
    real offsets [4];
    load_case("defaults", slot);
    offsets = '{0.2, period_ns / 2.0 + 0.2, period_ns - 0.2, 0.3 + ($urandom % 12000) / 1000.0};
    for (int lag = 0; lag < 2; lag++)
      foreach (offsets[i])
        ring_reset_at_strobe(slot, offsets[i], lag);
  endtask

  task automatic test_extremes();
    int slot;
    logic [7:0] out2;
    logic [7:0] out3;
    int tag;
    load_case("extremes", slot);
    for (int b = 0; b < slot_bursts[slot]; b++) begin
      run_case_burst(slot, b, -1, tag);
      readback_writes(slot, b, 0);
    end

    ring_check(8'h14, "unused address");
    ring_check(8'h3F, "unused address");
    ring_check(8'hFF, "unused address");
    ring_write(8'h14, 16'hBEEF);
    ring_check(8'h14, "unused address after a write");
    check_status("before a status write");
    ring_write(ADDR_STATUS, 16'hFFFF);
    check_status("after a status write");

    ring_frame(8'hA1, 8'h00, 8'h12, 8'h34, out2, out3);
    check(out2 == 8'h12 && out3 == 8'h34, $sformatf("write for node A passes as %h%h", out2, out3));
    ring_frame(8'hA2, ADDR_SEED, 8'h56, 8'h78, out2, out3);
    check(out2 == 8'h56 && out3 == 8'h78, $sformatf("read for node A passes as %h%h", out2, out3));
    ring_frame(8'hB3, 8'h00, 8'h9A, 8'hBC, out2, out3);
    check(out2 == 8'h9A && out3 == 8'hBC, $sformatf("command 3 for this node passes as %h%h", out2, out3));
    ring_idle(2);
    check_all_registers("after frames for other nodes");

    // a write and then a read of one register in back-to-back frames
    @(negedge clk_ring);
    ring_frame_now(BEAT_WRITE, 8'h09, 8'h4B, 8'h1D, out2, out3);
    model_write(8'h09, 16'h4B1D);
    ring_frame_now(BEAT_READ, 8'h09, 8'h00, 8'h00, out2, out3);
    check({out2, out3} == 16'h4B1D, $sformatf("read right after a write returns %h%h", out2, out3));

    // A frame bit where beat 3 of a write would be: the write is not taken,
    // and the read that starts there is answered.
    ring_frame_in = 1'b1;
    ring_data_in = BEAT_WRITE;
    @(negedge clk_ring);
    ring_frame_in = 1'b0;
    ring_data_in = 8'h09;
    @(negedge clk_ring);
    ring_data_in = 8'h77;
    @(negedge clk_ring);
    ring_frame_now(BEAT_READ, 8'h09, 8'h00, 8'h00, out2, out3);
    check({out2, out3} == 16'h4B1D, $sformatf("read that cuts a write frame returns %h%h", out2, out3));

    // A frame bit where beat 3 of a read would be: the new frame passes
    // unchanged, which the ring monitor checks, and its write is taken.
    ring_frame_in = 1'b1;
    ring_data_in = BEAT_READ;
    @(negedge clk_ring);
    ring_frame_in = 1'b0;
    ring_data_in = ADDR_SEED;
    @(negedge clk_ring);
    ring_data_in = 8'h00;
    @(negedge clk_ring);
    ring_frame_now(BEAT_WRITE, 8'h0A, 8'h2C, 8'h3D, out2, out3);
    model_write(8'h0A, 16'h2C3D);
    ring_idle(2);
    check_all_registers("after cut frames");
  endtask

  // A core reset alone in clk_core phase q, about point cycles after the
  // strobe of a burst, held for the minimum of eight cycles. The interrupted
  // burst runs with threshold 0 at its maximum, which the reset must return
  // to 0, and the burst strobed at R3 after the release must give the
  // default-settings list exactly.
  task automatic core_reset_episode(input int defaults, input int point, input int q);
    int tag;
    real offset;
    ring_write(8'h08, 16'hFFFF);
    wait_cycles(12);
    start_burst(defaults, 0, cycle + 3, 1, tag);
    wait_cycles(point - 8);
    while (tb_phase != (q + 3) % 4)
      @(tracked);
    @(posedge clk_core);
    offset = ($urandom % 12000) / 1000.0 + 0.5;
    #(offset);
    assert_core_reset();
    $display("INFO core reset %0.3f ns into phase %0d, %0d cycles after the strobe", offset, q,
             cycle - rec_strobe[tag]);
    wait_cycles(8);
    release_core_reset();
    wait_cycles(2);
    start_burst(defaults, 0, cycle + 1, 0, tag);
    wait_lists(LIST_TIMEOUT, $sformatf("default-settings burst strobed at R3 after a core reset at cycle %0d", point));
    check(rec_strobe[tag] >= 0 && rec_done[tag] >= 0 && rec_errors[tag] == 0,
          $sformatf("core reset in phase %0d at cycle %0d of a burst, then a burst at R3", q, point));
    wait_phase_known();
  endtask

  // Core resets alone, one in each clk_core phase at each of four points of a
  // burst (capture, two in the Doppler transform, peak search)
  task automatic core_resets_through_burst();
    int defaults;
    int points [4] = '{2000, 4500, 5200, 6300};
    load_case("defaults", defaults);
    for (int episode = 0; episode < 8; episode++)
      core_reset_episode(defaults, points[episode / 2], episode % 4);
    check_all_registers("after core resets through a burst");
    check_status("after core resets through a burst");
  endtask

  // Core resets alone in every clk_core phase where the datapath has just
  // filled with burst data: once every lane has started its first segment
  // (lane k at sample 2k), and once the Doppler engines have pushed their
  // first points through the whole pipeline. Nothing that the interrupted
  // burst left in the datapath may reach the next burst, whose list must
  // come out exactly.
  task automatic core_resets_at_unit_starts();
    int defaults;
    int lanes_started;
    int doppler_filled;
    load_case("defaults", defaults);
    lanes_started = 4 * 2 * slot_lanes[defaults] + 24;
    doppler_filled = 4 * slot_nsamp[defaults] + 200;
    for (int q = 0; q < 4; q++) begin
      core_reset_episode(defaults, lanes_started, q);
      core_reset_episode(defaults, doppler_filled, q);
    end
    check_all_registers("after core resets at the start of the lanes and the Doppler transform");
    check_status("after core resets at the start of the lanes and the Doppler transform");
  endtask

  // Both resets asserted together and released apart. The configuration
  // leaves reset with the later of the two, so the first write that the ring
  // takes after that release must reach the core. With the ring released
  // last, in each clk_core phase, the write is in the first frame that the
  // node takes. With the core released last, its beat 3 is sampled at the
  // third clk_ring edge, the first at which the ring side takes writes. The
  // write disables bursts, and a strobe sampled more than 10 clk_core cycles
  // after its beat 3 must then be ignored without a flag.
  task automatic resets_released_apart();
    real offset;
    for (int q = 0; q < 4; q++) begin
      for (int ring_last = 1; ring_last >= 0; ring_last--) begin
        @(negedge clk_ring);
        assert_core_reset();
        assert_ring_reset();
        ring_idle(3);
        if (ring_last) begin
          release_core_reset();
          wait_phase_known();
          ring_idle(q);
          @(tracked);
          while (tb_phase != (q + 3) % 4)
            @(tracked);
          @(posedge clk_core);
          offset = ($urandom % 12000) / 1000.0 + 0.5;
          #(offset);
          rst_ring_n = 1'b1;
          repeat (2) @(posedge clk_ring);
          ring_write(ADDR_CONTROL, 16'h0000);
        end else begin
          release_ring_reset();
          ring_idle(q + 1);
          write_across_core_release(ADDR_CONTROL, 16'h0000, 3);
        end
        stray_strobe();
        wait_cycles(20);
        ring_check(ADDR_CONTROL, $sformatf("%s released last: first write taken", ring_last ? "ring" : "core"));
        check_status($sformatf("%s released last%s: strobe after the first write, which disabled bursts",
                               ring_last ? "ring" : "core",
                               ring_last ? $sformatf(" in phase %0d", q) : ""));
        ring_write(ADDR_CONTROL, 16'h0001);
        wait_phase_known();
      end
    end
  endtask

  // Ring resets alone with the core idle, each held for at least two clk_ring
  // cycles and released at a different point of the clk_core and clk_ring
  // cycles, then a burst strobed at the first, second or third rising clk_core
  // edge after the release. The core's copies return to their defaults at
  // the second or third clk_core edge after the reset falls, so every burst
  // uses the defaults, although threshold 0 was written to its maximum before.
  task automatic ring_releases_and_strobes();
    int defaults;
    int tag;
    int edge_before;
    int first_edge;
    int strobe_cycle;
    real delays [4] = '{1.0, 5.5, 8.0, 12.0};
    real delay;
    realtime ring_since;
    load_case("defaults", defaults);
    for (int k = 0; k < 6; k++) begin
      ring_write(8'h08, 16'hFFFF);
      wait_cycles(12);
      @(negedge clk_ring);
      assert_ring_reset();
      ring_idle(2);

      // The release comes delay ns after the falling clk_core edge that
      // follows edge_before, so before or after the rising edge edge_before + 1.
      @(tracked);
      edge_before = cycle + 4 + 2 * k;
      delay = delays[k % 4];
      first_edge = (delay < period_ns / 2.0) ? edge_before + 1 : edge_before + 2;
      strobe_cycle = first_edge + k % 3;
      fork
        start_burst(defaults, 0, strobe_cycle, 0, tag);
        begin
          while (cycle < edge_before)
            @(tracked);
          #(delay);
          rst_ring_n = 1'b1;
          ring_since = $realtime - ring_rise_time;
        end
      join
      ring_idle(1);
      wait_lists(LIST_TIMEOUT, $sformatf("default-settings burst after ring reset %0d", k));
      check(rec_errors[tag] == 0 && rec_done[tag] >= 0,
            $sformatf("burst strobed at R%0d after a ring reset released %0.3f ns after a clk_ring edge",
                      strobe_cycle - first_edge + 1, ring_since));
    end
    check_all_registers("after ring resets released next to strobes");
    check_status("after ring resets released next to strobes");
  endtask

  // A register read on clk_scan in shift mode, one beat per cycle from a
  // falling edge, as shift_beats drives the ring
  task automatic scan_ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [7:0] out2;
    @(negedge clk_scan);
    ring_frame_in = 1'b1;
    ring_data_in = BEAT_READ;
    @(negedge clk_scan);
    ring_frame_in = 1'b0;
    ring_data_in = address;
    @(negedge clk_scan);
    ring_data_in = 8'($urandom);
    @(negedge clk_scan);
    out2 = ring_data_out;
    ring_data_in = 8'($urandom);
    @(negedge clk_scan);
    value = {out2, ring_data_out};
  endtask

  task automatic scan_strobe();
    @(negedge clk_scan);
    burst_start = 1'b1;
    @(negedge clk_scan);
    burst_start = 1'b0;
    repeat (8) @(negedge clk_scan);
  endtask

  // Core logic on clk_scan in shift mode. With scan_en low no flop takes a
  // scan input, so every flop keeps its functional rule and is clocked from
  // clk_scan, with both resets held off. A strobe is then accepted and a
  // second one, during its capture, is ignored and flagged. The burst count
  // and the early-strobe flag are kept on the core side, so the status reads
  // show whether the core flops are clocked at all.
  task automatic scan_core_clocked();
    logic [15:0] value;
    scan_ring_read(ADDR_STATUS, value);
    check(value == model_status(),
          $sformatf("shift mode: status reads %h on clk_scan, expected %h", value, model_status()));

    scan_strobe();
    core_bursts++;
    scan_ring_read(ADDR_STATUS, value);
    check(value == model_status(),
          $sformatf("shift mode: status after a strobe on clk_scan reads %h, expected %h (burst accepted)",
                    value, model_status()));

    scan_strobe();
    model_early = 1;
    scan_ring_read(ADDR_STATUS, value);
    check(value == model_status(),
          $sformatf("shift mode: status after a strobe during capture reads %h, expected %h (early strobe)",
                    value, model_status()));
  endtask

  // watchdog
  initial begin
    int budget;
    #1.0;
    case (test)
      "workload": budget = 50000;
      "peaks": budget = 110000;
      "dense": budget = 400000;
      "ringburst": budget = 60000;
      "reset_core": budget = 180000;
      "reset_ring": budget = 250000;
      "reset_min": budget = 160000;
      "phases": budget = 50000;
      "seed0": budget = 50000;
      "divider": budget = 170000;
      "backpressure": budget = 170000;
      "extremes": budget = 60000;
      default: budget = 1000;
    endcase
    #(budget * period_ns);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test, budget));
    finish_bench();
  end

  // main
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("INFO no +period_ns, using %0.3f ns", period_ns);
    void'($urandom(seed));
    if (test == "reset_min") begin
      core_offset_ns = ($urandom % 10000) / 1000.0 + 0.5;
      ring_offset_ns = ($urandom % 100000) / 1000.0 + 0.5;
    end
    $display("INFO test %s, seed %0d, clk_core period %0.3f ns", test, seed, period_ns);
    fork
      run_core_clock();
      run_ring_clock();
    join_none

    initial_reset();
    case (test)
      "workload": test_workload();
      "peaks": test_peaks();
      "dense": test_dense();
      "ringburst": test_ringburst();
      "reset_core": test_reset_core();
      "reset_ring": begin
        test_reset_ring();
        initial_reset();
        test_reset_strobe();
      end
      "reset_min": test_reset_min();
      "phases": test_phases();
      "seed0": test_seed0();
      "divider": test_divider();
      "backpressure": begin
        test_backpressure();
        initial_reset();
        test_handover();
      end
      "extremes": test_extremes();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    wait_cycles(20);
    if (expect_q.size() != 0)
      fail($sformatf("%0d report words still expected at the end", expect_q.size()));
    finish_bench();
  end

endmodule

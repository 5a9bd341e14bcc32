// ============================================================================
// rochefort_tb.sv  Self-checking chip testbench
// ============================================================================

`timescale 1ns/1ps

module rochefort_tb;

  import rochefort_tb_pkg::*;

  localparam int EXPECTED_DEPTH = 8192;
  localparam int FRAME_DEPTH    = 512;
  parameter  int ERROR_LIMIT    = 200;
  localparam int REPORT_LIMIT   = 12;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic        clk_core      = 1'b0;
  logic        rst_n         = 1'b1;
  logic        i2s_am_bclk   = 1'b0;
  logic        i2s_am_lrclk  = 1'b1;
  logic        i2s_am_sdata  = 1'b0;
  logic        i2s_drm_bclk  = 1'b0;
  logic        i2s_drm_lrclk = 1'b1;
  logic        i2s_drm_sdata = 1'b0;
  logic        mute          = 1'b0;
  logic        spi_sclk      = 1'b0;
  logic        spi_cs_n      = 1'b0;
  logic        spi_mosi      = 1'b0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [3:0]  scan_in       = 4'h0;

  wire         spi_miso;
  wire  [13:0] out_data;
  wire         out_clk;
  wire         out_strobe;
  wire         out_sel;
  wire         flag_overload;
  wire         flag_irq;
  wire  [3:0]  scan_out;

  rochefort_chip dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .i2s_am_bclk   (i2s_am_bclk),
    .i2s_am_lrclk  (i2s_am_lrclk),
    .i2s_am_sdata  (i2s_am_sdata),
    .i2s_drm_bclk  (i2s_drm_bclk),
    .i2s_drm_lrclk (i2s_drm_lrclk),
    .i2s_drm_sdata (i2s_drm_sdata),
    .mute          (mute),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .out_data      (out_data),
    .out_clk       (out_clk),
    .out_strobe    (out_strobe),
    .out_sel       (out_sel),
    .flag_overload (flag_overload),
    .flag_irq      (flag_irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string   test_name = "workload";
  real     period_ns = 8.6806;
  realtime core_half;
  realtime core_period;
  bit      core_clock_held = 1'b0;
  realtime bit_period;
  int      error_count = 0;
  int      check_count = 0;

  function automatic void finish_fail(string reason);
    $display("BENCH FAIL %s: %s (%0d errors)", test_name, reason, error_count);
    $error("test %s failed", test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 3 * REPORT_LIMIT)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (error_count >= ERROR_LIMIT)
      finish_fail("error limit reached");
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition)
      fail(message);
  endfunction

  task automatic wait_until(realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // First core rising edge at or after a time
  function automatic realtime next_core_edge(realtime when);
    real edges;
    edges = (when - core_half) / core_period;
    if (edges < 0.0)
      edges = 0.0;
    return core_half + $ceil(edges) * core_period;
  endfunction

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  // Sampled on the falling core edge, so every value is the one registered
  // at the rising edge that opened the cycle.
  typedef enum int {MONITOR_OFF, MONITOR_QUIET, MONITOR_ARMED, MONITOR_LIVE} monitor_state_t;

  monitor_state_t monitor_state = MONITOR_OFF;
  int          quiet_count;
  longint      relative_cycle;
  realtime     t0_time;
  string       compare_case = "";
  int          compare_slots = 0;
  int          expected_count = 0;
  logic [31:0] expected [0:EXPECTED_DEPTH-1];
  int          segment_words;
  int          segment_errors;
  int          idle_errors;
  bit          compare_finished;
  logic [15:0] last_outputs;

  int          reported_slot = -1;

  // One report per slot, every wrong word counted
  function automatic void output_error(string message, int slot = -1);
    segment_errors++;
    if (segment_errors <= REPORT_LIMIT && (slot < 0 || slot != reported_slot))
      fail(message);
    else
      error_count++;
    if (slot >= 0)
      reported_slot = slot;
    if (error_count >= ERROR_LIMIT)
      finish_fail("error limit reached");
  endfunction

  function automatic void compare_word(int slot, int unit);
    logic [13:0] envelope;
    logic [13:0] phase;
    logic        want_strobe;
    logic        want_sel;
    logic [13:0] want_data;
    string       where;

    envelope = expected[slot][27:14];
    phase    = expected[slot][13:0];
    if (slot < 2) begin
      want_strobe = 1'b0;
      want_sel    = 1'b0;
      want_data   = 14'd0;
    end else begin
      want_strobe = (unit < 2);
      want_sel    = (unit == 1);
      want_data   = (unit == 0) ? envelope : phase;
    end

    where = $sformatf("%s slot %0d (hop %0d slot %0d) out_clk cycle %0d", compare_case, slot,
                      slot / HOP_SLOTS, slot % HOP_SLOTS, unit);
    check_count++;
    if (out_strobe !== want_strobe || out_sel !== want_sel)
      output_error($sformatf("%s: strobe/sel %b%b, expected %b%b", where, out_strobe, out_sel,
                             want_strobe, want_sel), slot);
    else if (out_data !== want_data)
      output_error($sformatf("%s: %s 0x%04h, expected 0x%04h", where,
                             (unit == 0 && slot >= 2) ? "envelope" : "phase", out_data, want_data), slot);
    if (unit < 2)
      segment_words++;
  endfunction

  function automatic void check_output_cycle(bit first);
    logic        want_clock;
    logic [15:0] outputs;
    int          slot;
    int          unit;

    want_clock = ((relative_cycle % 3) == 2);
    outputs    = {out_data, out_sel, out_strobe};
    if (out_clk !== want_clock)
      output_error($sformatf("out_clk %b in cycle T0+%0d", out_clk, relative_cycle));
    if (!first && (relative_cycle % 3) != 0 && outputs !== last_outputs)
      output_error($sformatf("output word changed in cycle T0+%0d, %0d cycles before out_clk rises",
                             relative_cycle, 2 - (relative_cycle % 3)));
    if (want_clock) begin
      slot = int'(relative_cycle / SLOT_CYCLES);
      unit = int'((relative_cycle % SLOT_CYCLES) / 3);
      if (slot < compare_slots)
        compare_word(slot, unit);
      else
        compare_finished = 1'b1;
    end
    last_outputs = outputs;
  endfunction

  always @(negedge clk_core) begin
    case (monitor_state)
      MONITOR_QUIET: begin
        if (out_clk === 1'b0)
          quiet_count++;
        else
          quiet_count = 0;
        if (quiet_count >= 4)
          monitor_state = MONITOR_ARMED;
      end
      MONITOR_ARMED: begin
        if (out_clk === 1'b1) begin
          t0_time        = $realtime - core_half - 2.0 * core_period;
          relative_cycle = 2;
          monitor_state  = MONITOR_LIVE;
          check_output_cycle(1'b1);
        end else if (out_data !== 14'd0 || out_sel !== 1'b0 || out_strobe !== 1'b0) begin
          idle_errors++;
          if (idle_errors == 1)
            fail($sformatf("outputs not idle while the datapath is in reset: data 0x%04h sel %b strobe %b",
                           out_data, out_sel, out_strobe));
        end
      end
      MONITOR_LIVE: begin
        relative_cycle++;
        check_output_cycle(1'b0);
      end
      default:       ;
    endcase
  end

  function automatic string case_file(string name, string file);
    return $sformatf("tests/cases/%s/%s", name, file);
  endfunction

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_expected(string name, int slots);
    string path;
    path = case_file(name, "expected.hex");
    for (int index = 0; index < EXPECTED_DEPTH; index++)
      expected[index] = 32'hFFFF_FFFF;
    if (!file_exists(path))
      finish_fail($sformatf("%s is missing", path));
    $readmemh(path, expected);
    expected_count = 0;
    while (expected_count < EXPECTED_DEPTH && expected[expected_count] !== 32'hFFFF_FFFF)
      expected_count++;
    if (expected_count < slots || (slots < 0 && expected_count < 3 * HOP_SLOTS))
      finish_fail($sformatf("%s holds %0d slots, %0d needed", path, expected_count, slots));
    for (int index = 0; index < 2; index++)
      check(expected[index] == 32'd0, $sformatf("%s slot %0d is not the idle word", path, index));
  endtask

  // Monitor waits for out_clk to stop, then takes T0 from its next rise
  task automatic monitor_restart(string name, int slots);
    if (compare_slots > 0) begin
      check(compare_finished, $sformatf("segment %s cut short by a reset", compare_case));
      monitor_stop_compare();
    end
    compare_case     = name;
    compare_slots    = 0;
    if (name != "" && slots != 0) begin
      load_expected(name, slots);
      compare_slots = (slots < 0) ? expected_count : slots;
    end
    segment_words    = 0;
    segment_errors   = 0;
    reported_slot    = -1;
    idle_errors      = 0;
    compare_finished = 1'b0;
    quiet_count      = 0;
    monitor_state    = MONITOR_QUIET;
  endtask

  task automatic monitor_stop_compare();
    if (compare_slots > 0)
      $display("[%0.1f ns] segment %s: %0d slots, %0d words compared, %0d mismatches",
               $realtime, compare_case, compare_slots, segment_words, segment_errors);
    compare_slots = 0;
  endtask

  task automatic wait_compare();
    longint limit;
    limit = longint'(compare_slots) * SLOT_CYCLES + 4 * HOP_CYCLES;
    for (longint count = 0; count < limit && !compare_finished; count++)
      @(posedge clk_core);
    if (!compare_finished)
      finish_fail($sformatf("segment %s did not finish", compare_case));
    if (segment_words == 0)
      finish_fail($sformatf("segment %s compared no words", compare_case));
    monitor_stop_compare();
  endtask

  // Time of a core cycle counted from the segment's T0
  function automatic realtime segment_time(longint cycles);
    return t0_time + real'(cycles) * core_period;
  endfunction

  task automatic wait_segment_cycle(longint cycles);
    wait_until(segment_time(cycles) + 0.3 * core_period);
  endtask

  // ==========================================================================
  // I2S sources
  // ==========================================================================
  logic [31:0] am_frames  [0:FRAME_DEPTH-1];
  logic [63:0] drm_frames [0:FRAME_DEPTH-1];
  int          frames_loaded = 0;
  realtime     i2s_base;
  int          i2s_generation = 0;
  int          abrupt_below = 0;
  int          streams_active = 0;
  realtime     i2s_release;
  realtime     core_release;
  realtime     first_frame_shift = 0.0;
  int          drm_skip_first = -1;
  int          drm_skip_last = -1;
  int          frames_sent_am;
  int          frames_sent_drm;

  // Frame completions lie this far past a core edge, in core periods
  localparam real AM_OFFSET  = 0.13;
  localparam real DRM_OFFSET = 0.29;

  task automatic load_frames(string name);
    string am_path;
    string drm_path;
    int    count;
    am_path  = case_file(name, "am.hex");
    drm_path = case_file(name, "drm.hex");
    if (!file_exists(am_path))
      finish_fail($sformatf("%s is missing", am_path));
    if (!file_exists(drm_path))
      finish_fail($sformatf("%s is missing", drm_path));
    for (int index = 0; index < FRAME_DEPTH; index++) begin
      am_frames[index]  = 32'hFFFF_FFFF;
      drm_frames[index] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    $readmemh(am_path, am_frames);
    $readmemh(drm_path, drm_frames);
    count = 0;
    while (count < FRAME_DEPTH && am_frames[count] !== 32'hFFFF_FFFF)
      count++;
    frames_loaded = 0;
    while (frames_loaded < FRAME_DEPTH && drm_frames[frames_loaded] !== 64'hFFFF_FFFF_FFFF_FFFF)
      frames_loaded++;
    if (count != frames_loaded)
      finish_fail($sformatf("%s has %0d frames, %s has %0d", am_path, count, drm_path, frames_loaded));
  endtask

  task automatic i2s_drive(bit drm, bit bclk, bit lrclk, bit sdata);
    if (drm) begin
      i2s_drm_lrclk = lrclk;
      i2s_drm_sdata = sdata;
      i2s_drm_bclk  = bclk;
    end else begin
      i2s_am_lrclk = lrclk;
      i2s_am_sdata = sdata;
      i2s_am_bclk  = bclk;
    end
  endtask

  task automatic i2s_clock(bit drm, bit bclk);
    if (drm)
      i2s_drm_bclk = bclk;
    else
      i2s_am_bclk = bclk;
  endtask

  function automatic bit i2s_stopped(int generation);
    return generation < abrupt_below;
  endfunction

  // One frame of 64 bit periods from the falling edge that starts the left slot.
  // Data changes on the falling edge, one period after the lrclk edge (Philips).
  task automatic i2s_frame(bit drm, realtime start, realtime period, logic [23:0] left,
                           logic [23:0] right, int generation);
    int          position;
    logic [23:0] word;
    bit          data;
    for (int index = 0; index < 64; index++) begin
      position = index % 32;
      word     = (index < 32) ? left : right;
      data     = (position >= 1 && position <= 24) ? word[24 - position] : 1'b0;
      wait_until(start + index * period);
      if (i2s_stopped(generation))
        return;
      i2s_drive(drm, 1'b0, index >= 32, data);
      wait_until(start + (index + 0.5) * period);
      if (i2s_stopped(generation))
        return;
      i2s_clock(drm, 1'b1);
    end
    wait_until(start + 64 * period);
    i2s_clock(drm, 1'b0);
  endtask

  // Frame k completes (right-slot LSB clocked in) at i2s_base + 3600 + 2400 k
  // cycles. After rst_n the receiver leaves reset only with the bit clock, so
  // three bit clocks with lrclk high lead the first frame. A restart after a
  // soft reset sends them as well, because the receiver may not have seen a
  // bit clock since rst_n.
  task automatic i2s_stream(bit drm, int generation, int count, bit fast_first, realtime offset,
                           int first);
    realtime period;
    realtime complete;
    realtime start;
    logic [23:0] left;
    logic [23:0] right;

    streams_active++;
    for (int frame = 0; frame < count; frame++) begin
      if (generation != i2s_generation)
        break;
      period   = bit_period;
      complete = i2s_base + real'(FRAME_CYCLES + TAKE_CYCLES * frame) * core_period + offset;
      if (frame == 0)
        complete += first_frame_shift;
      start    = complete - 56.5 * period;

      if (drm && frame >= drm_skip_first && frame <= drm_skip_last) begin
        wait_until(start);
        if (generation != i2s_generation)
          break;
        i2s_drive(drm, 1'b0, 1'b0, 1'b0);
        continue;
      end

      if (fast_first && frame == 0) begin
        for (int index = 0; index < 3; index++) begin
          wait_until(start + (index - 3) * period);
          if (i2s_stopped(generation))
            break;
          i2s_drive(drm, 1'b0, 1'b1, 1'b0);
          wait_until(start + (index - 2.5) * period);
          if (i2s_stopped(generation))
            break;
          i2s_clock(drm, 1'b1);
        end
      end

      if (start < $realtime) begin
        if ($realtime - start > FRAME_TOLERANCE * core_period)
          fail($sformatf("%s frame %0d starts %0.1f ns late", drm ? "DRM" : "AM", frame,
                         $realtime - start));
        start = $realtime;
      end

      if (drm) begin
        left  = drm_frames[first + frame][47:24];
        right = drm_frames[first + frame][23:0];
      end else begin
        left  = am_frames[first + frame][23:0];
        right = 24'd0;
      end
      wait_until(start);
      if (generation != i2s_generation)
        break;
      i2s_frame(drm, start, period, left, right, generation);
      if (generation == i2s_generation) begin
        if (drm)
          frames_sent_drm++;
        else
          frames_sent_am++;
      end
    end

    if (!i2s_stopped(generation))
      i2s_clock(drm, 1'b0);
    streams_active--;
  endtask

  // Sources send frames first to first + count - 1 of the loaded case
  task automatic i2s_start(int count, bit fast_first, int first = 0);
    int generation;
    if (first + count > frames_loaded)
      count = frames_loaded - first;
    i2s_generation++;
    generation      = i2s_generation;
    frames_sent_am  = 0;
    frames_sent_drm = 0;
    fork
      i2s_stream(1'b0, generation, count, fast_first, AM_OFFSET * core_period, first);
      i2s_stream(1'b1, generation, count, fast_first, DRM_OFFSET * core_period, first);
    join_none
  endtask

  // A gentle stop lets the frame on the wire finish, so that the receiver,
  // which a soft reset does not clear, never holds a torn frame. An abrupt
  // stop is only used with rst_n.
  task automatic i2s_stop(bit abrupt);
    i2s_generation++;
    if (abrupt) begin
      abrupt_below = i2s_generation;
    end else begin
      for (int count = 0; count < 4 * TAKE_CYCLES && streams_active > 0; count++)
        @(posedge clk_core);
      if (streams_active > 0)
        finish_fail("I2S sources did not stop");
    end
    i2s_drive(1'b0, 1'b0, 1'b1, 1'b0);
    i2s_drive(1'b1, 1'b0, 1'b1, 1'b0);
  endtask

  // ==========================================================================
  // SPI master
  // ==========================================================================
  realtime spi_edge32;
  bit      spi_abort = 1'b0;
  bit      spi_aborted;
  event    spi_edge32_event;

  // cs_rise is the time from edge 32 to spi_cs_n rising. A negative value
  // raises it before edge 32, which discards the frame.
  task automatic spi_frame(bit read, logic [6:0] address, logic [15:0] data,
                           output logic [15:0] read_data, input realtime cs_rise);
    logic [31:0] word;
    realtime     start;
    realtime     rise;
    realtime     cs_time;
    bit          cs_high;
    logic        sample;
    logic        held;

    word        = {read, address, 8'h00, data};
    read_data   = 16'h0000;
    spi_aborted = 1'b0;
    start       = $realtime;
    cs_time     = start + SPI_SETUP_NS + 31.0 * SPI_PERIOD_NS + cs_rise;
    cs_high     = 1'b0;
    held        = 1'b0;

    if (spi_cs_n === 1'b1)
      check(spi_miso === 1'b0, "spi_miso not 0 while spi_cs_n is high");
    spi_cs_n = 1'b0;
    spi_mosi = word[31];

    for (int edge_number = 1; edge_number <= 32; edge_number++) begin
      rise = start + SPI_SETUP_NS + (edge_number - 1) * SPI_PERIOD_NS;
      if (!cs_high && cs_time <= rise) begin
        wait_until(cs_time);
        spi_cs_n = 1'b1;
        cs_high  = 1'b1;
      end
      wait_until(rise);
      if (spi_abort) begin
        spi_aborted = 1'b1;
        spi_sclk    = 1'b0;
        return;
      end

      sample = spi_miso;
      if (!cs_high) begin
        if (edge_number > 1)
          check(sample === held, $sformatf("spi_miso changed between the falling edge and edge %0d",
                                           edge_number));
        if (read && edge_number >= 17)
          read_data[32 - edge_number] = sample;
        else
          check(sample === 1'b0, $sformatf("spi_miso %b at edge %0d of a %s frame", sample,
                                           edge_number, read ? "read" : "write"));
      end
      spi_sclk = 1'b1;
      if (edge_number == 32) begin
        spi_edge32 = $realtime;
        -> spi_edge32_event;
      end

      if (!cs_high && cs_time < rise + SPI_PERIOD_NS / 2.0) begin
        wait_until(cs_time);
        spi_cs_n = 1'b1;
        cs_high  = 1'b1;
      end
      wait_until(rise + SPI_PERIOD_NS / 2.0);
      held     = spi_miso;
      spi_sclk = 1'b0;
      if (edge_number < 32)
        spi_mosi = word[31 - edge_number];
    end

    if (!cs_high) begin
      check(held === 1'b0, "spi_miso not 0 after edge 32");
      wait_until(cs_time);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    #1;
    check(spi_miso === 1'b0, "spi_miso not 0 after spi_cs_n rose");
    wait_until(cs_time + SPI_GAP_NS);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [15:0] shadow [0:127];
  int          nmax = 10;
  realtime     cs_rise_default = 60.0;

  task automatic shadow_reset();
    for (int address = 0; address < 128; address++)
      shadow[address] = reset_value(7'(address), nmax);
  endtask

  task automatic reg_write(logic [6:0] address, logic [15:0] data);
    logic [15:0] unused;
    spi_frame(1'b0, address, data, unused, cs_rise_default);
    if (is_control(address))
      shadow[address] = written_value(address, data, nmax);
  endtask

  task automatic reg_read(logic [6:0] address, output logic [15:0] data);
    spi_frame(1'b1, address, 16'h0000, data, cs_rise_default);
  endtask

  task automatic reg_check(logic [6:0] address, logic [15:0] want, string what);
    logic [15:0] value;
    reg_read(address, value);
    check(value === want, $sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what,
                                    address, value, want));
  endtask

  // ID, CONTROL, the control registers and ITERATIONS_MAX against the shadow
  task automatic check_control_registers(string what);
    reg_check(REG_ID, ID_VALUE, what);
    reg_check(REG_CONTROL, 16'h0000, what);
    for (int address = REG_IRQ_ENABLE; address <= REG_DELAY; address++)
      reg_check(7'(address), shadow[address], what);
    reg_check(REG_ITERATIONS_MAX, 16'(nmax), what);
  endtask

  task automatic read_nmax();
    logic [15:0] value;
    reg_read(REG_ITERATIONS_MAX, value);
    nmax = int'(value);
    check(nmax >= ITERATIONS_PER_HOP_MIN && nmax <= 255,
          $sformatf("ITERATIONS_MAX reads %0d", nmax));
    if (nmax < 1)
      nmax = 1;
  endtask

  // ==========================================================================
  // Resets and segment starts
  // ==========================================================================
  int rst_latency  = 4;
  int soft_latency = 24;

  task automatic wait_t0(realtime predicted, string reset_name);
    int      late;
    for (int count = 0; count < 4000 && monitor_state != MONITOR_LIVE; count++)
      @(posedge clk_core);
    if (monitor_state != MONITOR_LIVE)
      finish_fail($sformatf("out_clk did not start after %s", reset_name));
    late = int'($rtoi(((t0_time - predicted) / core_period) + 1000.5)) - 1000;
    check(late >= -FRAME_TOLERANCE / 2 && late <= FRAME_TOLERANCE / 2,
          $sformatf("T0 came %0d cycles off the prediction after %s", late, reset_name));
  endtask

  realtime reset_assert_time = 0.0;
  bit      powered_up = 1'b0;

  // Simulators act on an asynchronous reset only at its edge, and from a
  // random start a synchronized reset net may already sit at its active
  // level. A short rst_n pulse with every clock running first brings each
  // such net inactive, so the real reset that follows reaches every flop.
  task automatic power_on_pulse();
    repeat (4) @(posedge clk_core);
    #(0.3 * core_period);
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    for (int index = 0; index < 4; index++) begin
      i2s_drive(1'b0, 1'b0, 1'b1, 1'b0);
      i2s_drive(1'b1, 1'b0, 1'b1, 1'b0);
      #(bit_period / 2.0);
      i2s_clock(1'b0, 1'b1);
      i2s_clock(1'b1, 1'b1);
      #(bit_period / 2.0);
    end
    i2s_clock(1'b0, 1'b0);
    i2s_clock(1'b1, 1'b0);
    powered_up = 1'b1;
  endtask


  // rst_n low for width, then a segment timed from its release. A caller
  // that has already asserted rst_n sets reset_assert_time.
  task automatic start_by_rst_n(realtime width, string frames_case, string expected_case,
                                int slots, int frames, bit spi_first);
    realtime predicted;
    logic [15:0] value;

    monitor_state = MONITOR_OFF;
    if (!powered_up)
      power_on_pulse();
    if (rst_n !== 1'b0) begin
      @(posedge clk_core);
      #(0.3 * core_period);
      rst_n             = 1'b0;
      reset_assert_time = $realtime;
    end
    if (!spi_first)
      spi_cs_n = 1'b1;
    monitor_restart(expected_case, slots);
    i2s_stop(1'b1);
    if (frames_case != "")
      load_frames(frames_case);
    wait_until(reset_assert_time + width);
    rst_n       = 1'b1;
    i2s_release = $realtime;

    // A core clock held through the reset restarts three periods after the release
    if (core_clock_held) begin
      #(3.0 * core_period);
      core_clock_held = 1'b0;
    end
    core_release = $realtime;
    predicted    = next_core_edge(core_release) + rst_latency * core_period;
    i2s_base    = predicted;
    shadow_reset();
    if (frames_case != "")
      i2s_start(frames, 1'b1);

    fork
      begin
        if (spi_first) begin
          spi_frame(1'b1, REG_ID, 16'h0000, value, cs_rise_default);
          check(value === ID_VALUE, $sformatf("first SPI read after rst_n gives 0x%04h", value));
        end
      end
      wait_t0(predicted, "rst_n");
    join
    rst_latency = int'($rtoi((t0_time - next_core_edge(core_release)) / core_period + 0.5));
    $display("[%0.1f ns] T0 %0d cycles after rst_n release", $realtime, rst_latency);
    i2s_base = t0_time;
  endtask

  // Soft reset write with edge 32 at edge_time, or as early as the I2S
  // sources allow when edge_time is 0. The sources restart so that frame 0
  // completes first_frame cycles after T0.
  task automatic start_by_soft_reset(realtime edge_time, string frames_case, string expected_case,
                                     int slots, int frames, int first_frame = FRAME_CYCLES);
    realtime predicted;
    realtime frame_lead;
    logic [15:0] unused;

    frame_lead = (56.5 * BIT_PER_CORE - first_frame + soft_latency + 20) * core_period;
    if (edge_time == 0.0)
      edge_time = next_core_edge($realtime + frame_lead + 3.0 * TAKE_CYCLES * core_period)
                  + 0.4 * core_period;
    wait_until(edge_time - frame_lead - 2.5 * TAKE_CYCLES * core_period);
    i2s_stop(1'b0);
    if (frames_case != "")
      load_frames(frames_case);
    predicted         = next_core_edge(edge_time) + soft_latency * core_period;
    i2s_base          = predicted;
    first_frame_shift = real'(first_frame - FRAME_CYCLES) * core_period;
    if (frames_case != "")
      i2s_start(frames, 1'b1);

    wait_until(edge_time - SPI_SETUP_NS - 31.0 * SPI_PERIOD_NS);
    restart_at_edge32(expected_case, slots);
    spi_frame(1'b0, REG_CONTROL, CONTROL_SOFT_RESET, unused, cs_rise_default);
    wait_t0(predicted, "soft reset");
    soft_latency = int'($rtoi((t0_time - next_core_edge(spi_edge32)) / core_period + 0.5));
    $display("[%0.1f ns] T0 %0d cycles after the soft reset write", $realtime, soft_latency);
    i2s_base          = t0_time;
    first_frame_shift = 0.0;
  endtask

  // Monitor restarts at edge 32 of the next SPI frame
  task automatic restart_at_edge32(string expected_case, int slots);
    fork
      begin
        @(spi_edge32_event);
        monitor_restart(expected_case, slots);
      end
    join_none
  endtask

  // Soft reset with no new segment to compare, the I2S sources left alone
  task automatic soft_reset_plain();
    logic [15:0] unused;
    realtime     predicted;
    restart_at_edge32("", 0);
    spi_frame(1'b0, REG_CONTROL, CONTROL_SOFT_RESET, unused, cs_rise_default);
    predicted = next_core_edge(spi_edge32) + soft_latency * core_period;
    wait_t0(predicted, "soft reset");
    soft_latency = int'($rtoi((t0_time - next_core_edge(spi_edge32)) / core_period + 0.5));
  endtask

  task automatic power_up();
    start_by_rst_n(2.0 * RESET_MIN_NS, "", "", 0, 0, 1'b0);
    read_nmax();
    shadow_reset();
  endtask

  // ==========================================================================
  // Checks shared by the tests
  // ==========================================================================
  int hop_count_base;

  task automatic check_reset_values(string what);
    logic [15:0] value;

    reg_check(REG_STATUS, STATUS_HOP, {what, ", STATUS after the first hop start"});
    read_nmax();
    shadow_reset();
    check_control_registers(what);
    for (int address = REG_ITERATION_CYCLES; address <= REG_BANK_CONFLICTS; address++)
      if (address != REG_ITERATIONS_MAX)
        reg_check(7'(address), 16'h0000, {what, ", counters in hop 0"});
    reg_read(REG_HOP_COUNT, value);
    hop_count_base = int'(value);
    check(value <= 16'd1, $sformatf("%s: HOP_COUNT reads %0d in hop 0", what, value));
    reg_check(7'h0D, 16'h0000, {what, ", unlisted address"});
    reg_check(7'h7F, 16'h0000, {what, ", unlisted address"});
    reg_write(REG_STATUS, 16'h000F);
    reg_check(REG_STATUS, 16'h0000, {what, ", STATUS after clearing"});
    check(flag_irq === 1'b0, "flag_irq set with IRQ_ENABLE = 0");
  endtask

  task automatic check_hop_count(int hop, string what);
    reg_check(REG_HOP_COUNT, 16'(hop_count_base + hop), $sformatf("%s, hop %0d", what, hop));
  endtask

  task automatic check_overload_flag(logic [15:0] status);
    check(flag_overload === ((status & STATUS_OVERLOAD) != 16'h0000),
          $sformatf("flag_overload %b with STATUS 0x%04h", flag_overload, status));
  endtask

  // Figure checks that end the run at once, named in its failure reason
  string figure_failures = "";

  function automatic void check_figure(bit condition, string message);
    check_count++;
    if (condition)
      return;
    fail(message);
    figure_failures = (figure_failures == "") ? message : {figure_failures, "; ", message};
  endfunction

  task automatic check_no_slip(string what);
    logic [15:0] status;
    reg_read(REG_STATUS, status);
    check((status & (STATUS_SLIP_AM | STATUS_SLIP_DRM)) == 16'h0000,
          $sformatf("%s: STATUS 0x%04h shows a slip", what, status));
    check_overload_flag(status);
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================
  // By the end of the first iteration of hop 1 the probe has measured every
  // bank and every kind of pass has run. A bank fault must stop the run here,
  // because its corrupted block reaches the output compare in hop 2 and can
  // end the run at the error limit before the figures at the end are read.
  task automatic check_first_iteration();
    logic [15:0] conflicts;
    logic [15:0] read_cycles;
    logic [15:0] read_spread;
    logic [15:0] write_cycles;
    logic [15:0] write_spread;
    logic [15:0] iteration_cycles;

    wait_segment_cycle(HOP_CYCLES + LOAD_CYCLES + ITERATION_CYCLES_LIMIT);
    reg_read(REG_BANK_CONFLICTS, conflicts);
    reg_read(REG_BANK_READ_CYCLES, read_cycles);
    reg_read(REG_BANK_READ_SPREAD, read_spread);
    reg_read(REG_BANK_WRITE_CYCLES, write_cycles);
    reg_read(REG_BANK_WRITE_SPREAD, write_spread);
    reg_read(REG_ITERATION_CYCLES, iteration_cycles);
    $display("[%0.1f ns] first iteration: conflicts %0d, read %0d spread %0d, write %0d spread %0d, %0d cycles",
             $realtime, conflicts, read_cycles, read_spread, write_cycles, write_spread, iteration_cycles);

    check_figure(conflicts <= BANK_CONFLICTS_LIMIT,
                 $sformatf("bank conflicts %0d, expected %0d", conflicts, BANK_CONFLICTS_LIMIT));
    check_figure(read_cycles > 0 && read_cycles <= BANK_READ_CYCLES_LIMIT,
                 $sformatf("bank read latency %0d, expected 1 to %0d", read_cycles, BANK_READ_CYCLES_LIMIT));
    check_figure(read_spread <= BANK_READ_SPREAD_LIMIT,
                 $sformatf("bank read spread %0d, expected %0d", read_spread, BANK_READ_SPREAD_LIMIT));
    check_figure(write_cycles > 0 && write_cycles <= BANK_WRITE_CYCLES_LIMIT,
                 $sformatf("bank write latency %0d, expected 1 to %0d", write_cycles, BANK_WRITE_CYCLES_LIMIT));
    check_figure(write_spread <= BANK_WRITE_SPREAD_LIMIT,
                 $sformatf("bank write spread %0d, expected %0d", write_spread, BANK_WRITE_SPREAD_LIMIT));
    check_figure(iteration_cycles > 0 && iteration_cycles <= ITERATION_CYCLES_LIMIT,
                 $sformatf("iteration cycles %0d, expected 1 to %0d", iteration_cycles, ITERATION_CYCLES_LIMIT));
    check_figure(LOAD_CYCLES + nmax * int'(iteration_cycles) <= HOP_CYCLES,
                 $sformatf("%0d iterations of %0d cycles and the load overrun the hop", nmax, iteration_cycles));
    if (figure_failures != "")
      finish_fail({"hop 1, ", figure_failures});
  endtask

  task automatic test_workload();
    logic [15:0] iteration_cycles;
    logic [15:0] iterations_done;
    logic [15:0] read_cycles;
    logic [15:0] read_spread;
    logic [15:0] write_cycles;
    logic [15:0] write_spread;
    logic [15:0] conflicts;

    start_by_rst_n(2.0 * RESET_MIN_NS, "workload", "workload", -1, 6 * 32 + 2, 1'b0);
    check_reset_values("workload");
    check_first_iteration();

    for (int hop = 1; hop < 6; hop++) begin
      wait_segment_cycle(hop * HOP_CYCLES + 200 * SLOT_CYCLES);
      check_hop_count(hop, "workload");
    end
    wait_compare();
    check_no_slip("workload end");

    reg_read(REG_ITERATION_CYCLES, iteration_cycles);
    reg_read(REG_ITERATIONS_DONE, iterations_done);
    reg_read(REG_BANK_READ_CYCLES, read_cycles);
    reg_read(REG_BANK_READ_SPREAD, read_spread);
    reg_read(REG_BANK_WRITE_CYCLES, write_cycles);
    reg_read(REG_BANK_WRITE_SPREAD, write_spread);
    reg_read(REG_BANK_CONFLICTS, conflicts);

    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    $display("FIGURE iterations_per_hop %0d", iterations_done);
    $display("FIGURE bank_read_cycles %0d", read_cycles);
    $display("FIGURE bank_read_spread %0d", read_spread);
    $display("FIGURE bank_write_cycles %0d", write_cycles);
    $display("FIGURE bank_write_spread %0d", write_spread);
    $display("FIGURE bank_conflicts %0d", conflicts);

    check(iteration_cycles > 0 && iteration_cycles <= ITERATION_CYCLES_LIMIT,
          $sformatf("iteration_cycles %0d outside 1..%0d", iteration_cycles, ITERATION_CYCLES_LIMIT));
    check(iterations_done >= ITERATIONS_PER_HOP_MIN,
          $sformatf("iterations_per_hop %0d below %0d", iterations_done, ITERATIONS_PER_HOP_MIN));
    check(int'(iterations_done) == nmax,
          $sformatf("iterations_per_hop %0d, ITERATIONS is %0d", iterations_done, nmax));
    check(LOAD_CYCLES + nmax * int'(iteration_cycles) <= HOP_CYCLES,
          $sformatf("%0d iterations of %0d cycles and the load overrun the hop", nmax, iteration_cycles));
    check(read_cycles > 0 && read_cycles <= BANK_READ_CYCLES_LIMIT,
          $sformatf("bank_read_cycles %0d outside 1..%0d", read_cycles, BANK_READ_CYCLES_LIMIT));
    check(read_spread <= BANK_READ_SPREAD_LIMIT,
          $sformatf("bank_read_spread %0d above %0d", read_spread, BANK_READ_SPREAD_LIMIT));
    check(write_cycles > 0 && write_cycles <= BANK_WRITE_CYCLES_LIMIT,
          $sformatf("bank_write_cycles %0d outside 1..%0d", write_cycles, BANK_WRITE_CYCLES_LIMIT));
    check(write_spread <= BANK_WRITE_SPREAD_LIMIT,
          $sformatf("bank_write_spread %0d above %0d", write_spread, BANK_WRITE_SPREAD_LIMIT));
    check(conflicts <= BANK_CONFLICTS_LIMIT,
          $sformatf("bank_conflicts %0d above %0d", conflicts, BANK_CONFLICTS_LIMIT));
  endtask

  // ==========================================================================
  // delay
  // ==========================================================================
  task automatic test_delay();
    logic [15:0] values [8] = '{16'h7FFF, 16'h8000, 16'h0201, 16'hFDFF, 16'h0123, 16'hFEDC,
                                16'h0200, 16'hFE00};
    power_up();
    foreach (values[index]) begin
      reg_write(REG_DELAY, values[index]);
      reg_check(REG_DELAY, shadow[REG_DELAY], $sformatf("DELAY after writing 0x%04h", values[index]));
    end

    reg_write(REG_DELAY, 16'd512);
    start_by_soft_reset(0.0, "delay_plus", "delay_plus", -1, 3 * 32 + 2);
    wait_compare();

    reg_write(REG_DELAY, 16'hFE00);
    reg_check(REG_DELAY, 16'hFE00, "DELAY = -512");
    start_by_soft_reset(0.0, "delay_minus", "delay_minus", -1, 3 * 32 + 2);
    wait_compare();
    check_control_registers("registers after two soft resets");
  endtask

  // ==========================================================================
  // mute
  // ==========================================================================
  task automatic test_mute();
    start_by_rst_n(2.0 * RESET_MIN_NS, "mute", "mute", -1, 5 * 32 + 2, 1'b0);
    read_nmax();
    wait_segment_cycle(TAKE_CYCLES * 40 - TAKE_CYCLES / 2);
    mute = 1'b1;
    wait_segment_cycle(TAKE_CYCLES * 72 - TAKE_CYCLES / 2);
    mute = 1'b0;
    wait_compare();
    check_no_slip("mute end");
  endtask

  // ==========================================================================
  // iterations, bypass and a change in mid-block
  // ==========================================================================
  task automatic test_iterations();
    logic [15:0] values [6] = '{16'd0, 16'd11, 16'd255, 16'hFFFF, 16'd5, 16'd0};
    logic [15:0] value;
    int          first_count;
    int          planned;
    realtime     edge_time;

    power_up();
    values[1] = 16'(nmax + 1);
    foreach (values[index]) begin
      reg_write(REG_ITERATIONS, values[index]);
      reg_check(REG_ITERATIONS, shadow[REG_ITERATIONS],
                $sformatf("ITERATIONS after writing %0d", values[index]));
    end

    // bypass
    start_by_soft_reset(0.0, "bypass", "bypass", -1, 3 * 32 + 2);
    read_hop_base("bypass");
    for (int hop = 1; hop < 3; hop++) begin
      wait_segment_cycle(hop * HOP_CYCLES + 100 * SLOT_CYCLES);
      reg_check(REG_ITERATIONS_DONE, 16'h0000, $sformatf("bypass ITERATIONS_DONE in hop %0d", hop));
      reg_check(REG_ITERATION_CYCLES, 16'h0000, $sformatf("bypass ITERATION_CYCLES in hop %0d", hop));
      check_hop_count(hop, "bypass");
    end
    wait_compare();

    // iter_change
    reg_write(REG_ITERATIONS, 16'd10);
    first_count = int'(shadow[REG_ITERATIONS]);
    start_by_soft_reset(0.0, "iter_change", "iter_change", -1, 5 * 32 + 2);
    read_hop_base("iter_change");
    for (int hop = 1; hop < 5; hop++) begin
      wait_segment_cycle(hop * HOP_CYCLES + 100 * SLOT_CYCLES);
      planned = (hop == 1) ? 0 : (hop <= 3) ? first_count : 3;
      reg_check(REG_ITERATIONS_DONE, 16'(planned), $sformatf("iter_change ITERATIONS_DONE in hop %0d", hop));
      check_hop_count(hop, "iter_change");
      if (hop == 2) begin
        edge_time = segment_time(2 * HOP_CYCLES + 500 * SLOT_CYCLES);
        wait_until(edge_time - SPI_SETUP_NS - 31.0 * SPI_PERIOD_NS);
        reg_write(REG_ITERATIONS, 16'd3);
        value = 16'(int'($rtoi((spi_edge32 - t0_time) / core_period)) / SLOT_CYCLES - 2 * HOP_SLOTS);
        check(value >= 450 && value <= 550, $sformatf("ITERATIONS write landed in hop 2 slot %0d", value));
        reg_check(REG_ITERATIONS, 16'd3, "ITERATIONS after writing 3");
      end
    end
    wait_compare();
  endtask

  task automatic read_hop_base(string what);
    logic [15:0] value;
    reg_read(REG_HOP_COUNT, value);
    hop_count_base = int'(value);
    check(value <= 16'd1, $sformatf("%s: HOP_COUNT reads %0d in hop 0", what, value));
  endtask

  // ==========================================================================
  // drm_slip
  // ==========================================================================
  task automatic test_drm_slip();
    logic [15:0] status;
    int          slip_take;

    // Take j pops frame j - 3, so the first missing frame underruns its take
    drm_skip_first    = 40;
    drm_skip_last     = 41;
    slip_take         = drm_skip_first + PRIMING_TAKES;
    start_by_rst_n(2.0 * RESET_MIN_NS, "drm_slip", "drm_slip", -1, 4 * 32 + 2, 1'b0);
    read_nmax();
    reg_write(REG_IRQ_ENABLE, STATUS_SLIP_DRM);

    wait_segment_cycle(TAKE_CYCLES * (slip_take - 1) + 600);
    reg_read(REG_STATUS, status);
    check((status & (STATUS_SLIP_AM | STATUS_SLIP_DRM)) == 16'h0000,
          $sformatf("STATUS 0x%04h before take %0d", status, slip_take));
    check(flag_irq === 1'b0, $sformatf("flag_irq set before take %0d", slip_take));

    wait_segment_cycle(TAKE_CYCLES * slip_take + 300);
    reg_read(REG_STATUS, status);
    check((status & STATUS_SLIP_DRM) != 16'h0000,
          $sformatf("SLIP_DRM clear after take %0d, STATUS 0x%04h", slip_take, status));
    check((status & STATUS_SLIP_AM) == 16'h0000,
          $sformatf("SLIP_AM set after take %0d, STATUS 0x%04h", slip_take, status));
    check(flag_irq === 1'b1, "flag_irq clear with SLIP_DRM set and enabled");
    reg_write(REG_STATUS, STATUS_SLIP_DRM);
    check(flag_irq === 1'b0, "flag_irq set after clearing SLIP_DRM");
    reg_read(REG_STATUS, status);
    check((status & STATUS_SLIP_DRM) == 16'h0000, $sformatf("SLIP_DRM not cleared, STATUS 0x%04h", status));

    wait_compare();
    check_no_slip("drm_slip end");
    check(flag_irq === 1'b0, "flag_irq set at the end of drm_slip");
  endtask

  // ==========================================================================
  // soft_reset
  // ==========================================================================
  task automatic check_odd_frames_inputs();
    logic [31:0] workload_am  [0:FRAME_DEPTH-1];
    logic [63:0] workload_drm [0:FRAME_DEPTH-1];
    int          workload_count;
    workload_am    = am_frames;
    workload_drm   = drm_frames;
    workload_count = frames_loaded;
    load_frames("odd_frames");
    for (int frame = 0; frame < frames_loaded && frame + 33 < workload_count; frame++)
      check(am_frames[frame] == workload_am[frame + 33] && drm_frames[frame] == workload_drm[frame + 33],
            $sformatf("odd_frames frame %0d differs from workload frame %0d", frame, frame + 33));
    am_frames     = workload_am;
    drm_frames    = workload_drm;
    frames_loaded = workload_count;
  endtask

  task automatic test_soft_reset();
    realtime edge_time;
    realtime planned_t0;

    // mid-hop reset at hop 1 cycle 30000
    start_by_rst_n(2.0 * RESET_MIN_NS, "workload", "workload", (HOP_CYCLES + 29000) / SLOT_CYCLES,
                   2 * 32, 1'b0);
    read_nmax();
    shadow_reset();
    edge_time = segment_time(HOP_CYCLES + 30000);
    start_by_soft_reset(edge_time, "workload", "workload", (3 * HOP_CYCLES + 400) / SLOT_CYCLES - 2,
                        4 * 32);

    // mid-pass reset in the load pass of hop 3
    edge_time = segment_time(3 * HOP_CYCLES + 400);
    start_by_soft_reset(edge_time, "workload", "workload", 2 * HOP_SLOTS + 64, 3 * 32);
    wait_compare();

    // odd_frames, sources running through the soft reset after frame 32
    start_by_soft_reset(0.0, "workload", "workload", (HOP_CYCLES + 2300) / SLOT_CYCLES,
                        33 + 3 * 32 + 2);
    check_odd_frames_inputs();
    // Frames run on, so frame 33 completes 1200 cycles into the new segment
    planned_t0 = i2s_base + real'(FRAME_CYCLES + 33 * TAKE_CYCLES - ODD_FRAME_CYCLES) * core_period;
    edge_time  = next_core_edge(planned_t0 - soft_latency * core_period) + 0.4 * core_period;
    wait_until(edge_time - SPI_SETUP_NS - 31.0 * SPI_PERIOD_NS);
    restart_at_edge32("odd_frames", -1);
    reg_write(REG_CONTROL, CONTROL_SOFT_RESET);
    wait_t0(planned_t0, "the odd_frames soft reset");
    check(frames_sent_am == 33 && frames_sent_drm == 33,
          $sformatf("%0d AM and %0d DRM frames sent before the odd_frames soft reset", frames_sent_am,
                    frames_sent_drm));
    wait_compare();
    check_no_slip("odd_frames end");
    check_control_registers("registers after four soft resets");
  endtask

  // ==========================================================================
  // spi
  // ==========================================================================
  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] unused;
    logic [6:0]  written [10] = '{REG_IRQ_ENABLE, REG_ITERATIONS, REG_CARRIER_LEVEL, REG_AM_DEPTH,
                                  REG_DRM_LEVEL, REG_CLIP_PEAK, REG_CLIP_FLOOR, REG_MASK_LOW,
                                  REG_MASK_HIGH, REG_DELAY};
    logic [15:0] first_data [10] = '{16'h0000, 16'h00FF, 16'hA5C3, 16'h1234, 16'hFFFF, 16'hFFFF,
                                     16'h8001, 16'h0805, 16'h17FF, 16'h0300};
    logic [15:0] second_data [10] = '{16'h0005, 16'h0003, 16'h5A3C, 16'hEDCB, 16'h0001, 16'h4000,
                                      16'h7FFE, 16'hF7FA, 16'h0014, 16'hFE01};
    int          next_hop;

    // first frame right after rst_n, spi_cs_n low throughout
    spi_cs_n          = 1'b0;
    start_by_rst_n(RESET_MIN_NS, "", "", 0, 0, 1'b1);
    read_nmax();
    shadow_reset();
    check_reset_values("spi");

    // back-to-back writes, spi_cs_n raised right after edge 32
    cs_rise_default = 5.0;
    foreach (written[index])
      reg_write(written[index], first_data[index]);
    check_control_registers("read-back after the first write sequence");
    foreach (written[index])
      reg_write(written[index], second_data[index]);
    reg_write(REG_ID, 16'h0000);
    reg_write(REG_ITERATIONS_MAX, 16'h00FF);
    reg_write(REG_CONTROL, 16'h0000);
    check_control_registers("read-back after the second write sequence");
    cs_rise_default = 60.0;

    // spi_cs_n rising around edge 32
    for (int step = -3; step <= 5; step++) begin
      logic [15:0] old_value;
      logic [15:0] new_value;
      old_value = shadow[REG_CARRIER_LEVEL];
      new_value = old_value ^ 16'h0F0F;
      spi_frame(1'b0, REG_CARRIER_LEVEL, new_value, unused, (step + 0.5) * core_period);
      if (step >= 0)
        shadow[REG_CARRIER_LEVEL] = new_value;
      reg_check(REG_CARRIER_LEVEL, shadow[REG_CARRIER_LEVEL],
                $sformatf("spi_cs_n rising %0.1f core cycles from edge 32", step + 0.5));
    end

    // a frame cut short leaves no trace
    spi_frame(1'b0, REG_AM_DEPTH, 16'h0BAD, unused, -20.0 * SPI_PERIOD_NS);
    check_control_registers("after a frame cut at edge 12");

    // flag_irq follows STATUS.HOP
    reg_write(REG_IRQ_ENABLE, STATUS_HOP);
    reg_write(REG_STATUS, STATUS_HOP);
    check(flag_irq === 1'b0, "flag_irq set after clearing HOP");
    reg_read(REG_HOP_COUNT, value);
    next_hop = int'(value) - hop_count_base + 1;
    wait_until(segment_time(longint'(next_hop) * HOP_CYCLES - 20));
    check(flag_irq === 1'b0, "flag_irq set before the next hop start");
    wait_until(segment_time(longint'(next_hop) * HOP_CYCLES + 20));
    check(flag_irq === 1'b1, "flag_irq clear after the next hop start");
    reg_read(REG_STATUS, value);
    check((value & STATUS_HOP) != 16'h0000, $sformatf("HOP clear after a hop start, STATUS 0x%04h", value));
    reg_write(REG_IRQ_ENABLE, 16'h0000);
    check(flag_irq === 1'b0, "flag_irq set with IRQ_ENABLE = 0");

    // unlisted addresses ignore writes and read 0
    for (int address = 0; address < 128; address++)
      if (!is_listed(7'(address)))
        reg_write(7'(address), 16'hFFFF);
    for (int address = 0; address < 128; address++)
      if (!is_listed(7'(address)))
        reg_check(7'(address), 16'h0000, "unlisted address");
    check_control_registers("after writes to unlisted addresses");

    // registers survive a soft reset, the hop counter does not
    soft_reset_plain();
    check_control_registers("after a soft reset");
    read_hop_base("after a soft reset");
  endtask

  // ==========================================================================
  // resets
  // ==========================================================================
  task automatic check_after_rst_n(string what, logic [6:0] pending, logic [15:0] new_value);
    logic [15:0] value;
    reg_read(pending, value);
    check(value === shadow[pending] || value === new_value,
          $sformatf("%s: register 0x%02h reads 0x%04h, neither 0x%04h nor 0x%04h", what, pending,
                    value, shadow[pending], new_value));
    shadow[pending] = value;
    check_control_registers(what);
  endtask

  realtime test_release;
  int      test_latency;

  task automatic test_resets();
    logic [15:0] unused;
    logic [15:0] value;
    realtime     edge_time;
    int          latency;
    int          compare = 2 * HOP_SLOTS + 40;

    // rst_n in each core cycle of a write's transfer into the core
    power_up();
    soft_reset_plain();
    monitor_state = MONITOR_OFF;
    for (int step = -2; step <= 8; step++) begin
      shadow_reset();
      @(posedge clk_core);
      edge_time = $realtime + 0.2 * core_period + SPI_SETUP_NS + 31.0 * SPI_PERIOD_NS;
      #(0.2 * core_period);
      fork
        begin
          wait_until(edge_time + (step + 0.4) * core_period);
          rst_n             = 1'b0;
          reset_assert_time = $realtime;
        end
      join_none
      spi_frame(1'b0, REG_CLIP_FLOOR, 16'h1234, unused, cs_rise_default);
      wait_until(reset_assert_time + RESET_MIN_NS);
      rst_n = 1'b1;
      check_after_rst_n($sformatf("rst_n %0d cycles after edge 32", step), REG_CLIP_FLOOR, 16'h1234);
    end

    // chip works afterwards
    start_by_rst_n(RESET_MIN_NS, "workload", "workload", compare, 3 * 32, 1'b1);
    wait_compare();

    // rst_n alone in mid-traffic, cutting an SPI read, the first frame after
    // it with spi_cs_n still low
    reg_write(REG_CLIP_PEAK, 16'd20000);
    fork
      spi_frame(1'b1, REG_HOP_COUNT, 16'h0000, value, cs_rise_default);
      begin
        #(12.3 * SPI_PERIOD_NS);
        monitor_state     = MONITOR_OFF;
        rst_n             = 1'b0;
        reset_assert_time = $realtime;
        spi_abort         = 1'b1;
      end
    join
    spi_abort = 1'b0;
    check(spi_aborted && spi_cs_n === 1'b0, "SPI frame was not in progress at rst_n");
    start_by_rst_n(RESET_MIN_NS, "workload", "workload", compare, 3 * 32, 1'b1);
    check_control_registers("after rst_n alone");
    wait_compare();

    // soft reset alone in mid-traffic, frame 0 completing just after it
    start_by_soft_reset(0.0, "workload", "workload", compare, 3 * 32, 16);
    read_hop_base("after soft reset alone");
    reg_write(REG_IRQ_ENABLE, 16'h0003);
    reg_check(REG_IRQ_ENABLE, 16'h0003, "IRQ_ENABLE after soft reset alone");
    reg_write(REG_IRQ_ENABLE, 16'h0000);
    wait_compare();

    // soft reset, spi_cs_n and rst_n together
    reg_write(REG_CLIP_FLOOR, 16'd900);
    fork
      begin
        // The soft reset stops out_clk a few cycles after edge 32
        @(spi_edge32_event);
        monitor_state     = MONITOR_OFF;
        #(8.4 * core_period);
        rst_n             = 1'b0;
        reset_assert_time = $realtime;
      end
    join_none
    cs_rise_default = 5.0;
    spi_frame(1'b0, REG_CONTROL, CONTROL_SOFT_RESET, unused, cs_rise_default);
    cs_rise_default = 60.0;
    check(rst_n === 1'b0 && spi_cs_n === 1'b1, "resets not asserted together");
    start_by_rst_n(RESET_MIN_NS, "workload", "workload", compare, 3 * 32, 1'b1);
    check_control_registers("after all resets together");
    wait_compare();

    // rst_n with clk_core stopped in the middle of a soft reset pulse. The
    // pin reset needs no clock edge, so the datapath must start exactly as
    // many cycles after the release as with the clock running.
    latency = rst_latency;
    fork
      begin
        @(spi_edge32_event);
        monitor_state = MONITOR_OFF;
        #(10.4 * core_period);
        core_clock_held = 1'b1;
        #(2.0 * core_period);
        rst_n             = 1'b0;
        reset_assert_time = $realtime;
      end
    join_none
    spi_frame(1'b0, REG_CONTROL, CONTROL_SOFT_RESET, unused, cs_rise_default);
    check(rst_n === 1'b0 && clk_core === 1'b0, "rst_n not asserted with clk_core stopped");
    start_by_rst_n(RESET_MIN_NS, "workload", "workload", compare, 3 * 32, 1'b0);
    check(rst_latency == latency,
          $sformatf("T0 %0d cycles after rst_n with clk_core stopped, %0d with it running", rst_latency,
                    latency));
    check_control_registers("after rst_n with clk_core stopped");
    wait_compare();
    check_no_slip("resets end");

    // Test mode bypasses the reset synchronizers, so the datapath starts
    // sooner after the pin reset than in the functional mode
    monitor_state = MONITOR_OFF;
    @(posedge clk_core);
    #(0.3 * core_period);
    rst_n     = 1'b0;
    test_mode = 1'b1;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    test_release = $realtime;
    @(posedge out_clk);
    test_latency = int'($rtoi(($realtime - 2.0 * core_period - next_core_edge(test_release)) / core_period + 0.5));
    $display("[%0.1f ns] T0 %0d cycles after rst_n release in test mode", $realtime, test_latency);
    check(test_latency < latency,
          $sformatf("T0 %0d cycles after rst_n in test mode, %0d in the functional mode", test_latency, latency));
    @(posedge clk_core);
    #(0.3 * core_period);
    rst_n     = 1'b0;
    #(RESET_MIN_NS);
    test_mode = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // clip_limits
  // ==========================================================================
  // At CARRIER_LEVEL = 0 the composite is the DRM sweep alone, so floor and
  // peak scaling meet every leading-zero pair of the squared magnitude.
  task automatic test_clip_limits();
    logic [15:0] status;

    power_up();
    reg_write(REG_CARRIER_LEVEL, 16'd0);
    reg_write(REG_DRM_LEVEL, 16'd65535);
    reg_write(REG_CLIP_PEAK, 16'd9000);
    reg_write(REG_CLIP_FLOOR, 16'd6000);
    check_control_registers("clip_limits registers");
    reg_write(REG_STATUS, 16'h000F);

    start_by_soft_reset(0.0, "clip_limits", "clip_limits", -1, 3 * 32 + 2);
    wait_compare();

    // The sweep drives the composite into saturation
    reg_read(REG_STATUS, status);
    check((status & STATUS_OVERLOAD) != 16'h0000,
          $sformatf("OVERLOAD clear after a saturating composite, STATUS 0x%04h", status));
    check((status & (STATUS_SLIP_AM | STATUS_SLIP_DRM)) == 16'h0000,
          $sformatf("clip_limits end: STATUS 0x%04h shows a slip", status));
    check_overload_flag(status);
  endtask

  // ==========================================================================
  // reset_spi
  // ==========================================================================
  localparam int READ_SWEEP_FIRST = -2;
  localparam int READ_SWEEP_LAST  = 94;
  localparam int SOFT_FRAME_LAST  = 15;

  int positions_swept = 0;

  function automatic bit same_edge(realtime measured, realtime predicted);
    return measured - predicted < 0.5 * core_period && predicted - measured < 0.5 * core_period;
  endfunction

  task automatic test_reset_spi();
    logic [15:0] value;
    logic [15:0] unused;
    logic [15:0] stale;
    logic [15:0] fresh;
    realtime     edge8_time;
    realtime     start_time;
    realtime     predicted;
    string       what;
    int          read_positions = 0;
    int          pulse_starts   = 0;
    int          soft_positions = 0;

    power_up();
    monitor_state = MONITOR_OFF;

    // rst_n in each core cycle from edge 8 of a read to past edge 16. The
    // master drops the frame, keeps spi_cs_n low and starts the next frame
    // at the release, once with a read and once with a write. Bit 15 of the
    // read value is set, so spi_miso is high after edge 16.
    for (int step = READ_SWEEP_FIRST; step <= READ_SWEEP_LAST; step++) begin
      for (int access = 0; access < 2; access++) begin
        what  = $sformatf("rst_n %0d core cycles after edge 8 of a read, then a read", step);
        if (access)
          what = $sformatf("rst_n %0d core cycles after edge 8 of a read, then a write", step);
        stale = 16'h8000 + 16'(step - READ_SWEEP_FIRST);
        fresh = 16'h4000 + 16'(step - READ_SWEEP_FIRST);
        reg_write(REG_CARRIER_LEVEL, stale);

        // One more read on the write pass, so the cut read toggles the
        // request to 1 on one pass and to 0 on the other
        if (access)
          reg_check(REG_CARRIER_LEVEL, shadow[REG_CARRIER_LEVEL], {what, ", before the cut read"});

        @(posedge clk_core);
        #(0.2 * core_period);
        edge8_time = $realtime + SPI_SETUP_NS + 7.0 * SPI_PERIOD_NS;
        fork
          begin
            wait_until(next_core_edge(edge8_time) + (step + 0.4) * core_period);
            rst_n             = 1'b0;
            reset_assert_time = $realtime;
            spi_abort         = 1'b1;
          end
        join_none
        spi_frame(1'b1, REG_CARRIER_LEVEL, 16'h0000, value, cs_rise_default);
        spi_abort = 1'b0;
        check(spi_aborted && spi_cs_n === 1'b0, {what, ": read not in progress at rst_n"});
        #1;
        check(spi_miso === 1'b0, {what, ": spi_miso not 0 after rst_n fell"});
        wait_until(reset_assert_time + RESET_MIN_NS);
        check(spi_miso === 1'b0, {what, ": spi_miso not 0 at the end of rst_n"});
        rst_n = 1'b1;
        shadow_reset();

        if (access == 0) begin
          reg_check(REG_CARRIER_LEVEL, CARRIER_LEVEL_RESET, what);
        end else begin
          reg_write(REG_CARRIER_LEVEL, fresh);
          reg_check(REG_CARRIER_LEVEL, shadow[REG_CARRIER_LEVEL], what);
        end
      end
      read_positions++;
    end
    check_control_registers("after the read sweep");

    // Soft reset, then the next frame starting in each core cycle from the
    // earliest start that the frame timing allows to past the pulse
    monitor_restart("", 0);
    soft_reset_plain();
    reg_write(REG_CLIP_PEAK, 16'd17000);
    for (int step = 0; step <= SOFT_FRAME_LAST; step++) begin
      for (int access = 0; access < 2; access++) begin
        reg_write(REG_STATUS, 16'h000F);
        restart_at_edge32("", 0);
        spi_frame(1'b0, REG_CONTROL, CONTROL_SOFT_RESET, unused, 5.0);
        predicted  = next_core_edge(spi_edge32) + soft_latency * core_period;
        start_time = spi_edge32 + 5.0 + SPI_GAP_NS + step * core_period;
        what       = $sformatf("read starting %0.1f core cycles before the end of a soft reset",
                               (predicted - start_time) / core_period);
        if (access)
          what = $sformatf("write starting %0.1f core cycles before the end of a soft reset",
                           (predicted - start_time) / core_period);
        fork
          wait_t0(predicted, what);
          begin
            wait_until(start_time);
            if (access == 0) begin
              reg_read(REG_STATUS, value);
              check(value === STATUS_HOP, $sformatf("%s: STATUS reads 0x%04h, expected 0x%04h", what, value,
                                                   STATUS_HOP));
              reg_check(REG_CLIP_PEAK, shadow[REG_CLIP_PEAK], what);
            end else begin
              reg_write(REG_CLIP_PEAK, 16'd17000 + 16'(step));
              reg_check(REG_CLIP_PEAK, shadow[REG_CLIP_PEAK], what);
            end
          end
        join
        check(same_edge(t0_time, predicted),
              $sformatf("%s: T0 %0.1f core cycles off the soft reset latency", what,
                        (t0_time - predicted) / core_period));
        if (access == 0 && start_time < t0_time)
          pulse_starts++;
      end
      soft_positions++;
    end
    check_control_registers("after the soft reset sweep");

    positions_swept = read_positions + soft_positions;
    $display("SWEEP reset_spi: %0d reset positions, %0d resets: rst_n in %0d core cycles of a read's handshake, soft reset at %0d frame starts (%0d inside the pulse)",
             positions_swept, 2 * positions_swept, read_positions, soft_positions, pulse_starts);
  endtask

  // ==========================================================================
  // reset_i2s
  // ==========================================================================
  // Takes before the FIFO is primed return 0, so only the take interval in
  // which the first frame completes matters. Frame 33 of the workload stream
  // opens the odd_frames case: completing before take 1, it is popped at take
  // 2. The workload case pops frame 0, completing after take 1, at take 3.
  localparam int FRAME_COMPARE_SLOTS = 2 * HOP_SLOTS + 16;
  localparam int FRAME_STREAM        = FRAME_COMPARE_SLOTS / 32 + 8;

  realtime out_clk_rise_time = 0.0;

  always @(posedge out_clk)
    out_clk_rise_time = $realtime;

  // rst_n falls in cycle step after the core edge that precedes the
  // completion of frame 32. The sources run on through the reset.
  task automatic pin_reset_in_frame(int step, bit together);
    realtime     frame_edge;
    realtime     fall;
    realtime     edge_time;
    realtime     predicted;
    int          first_frame;
    logic [15:0] unused;
    string       what;

    what = $sformatf("rst_n %0d core cycles after frame 32 completes", step);
    if (together)
      what = {what, " in a soft reset pulse"};
    frame_edge        = next_core_edge($realtime + 5000.0 * core_period);
    i2s_base          = frame_edge - real'(FRAME_CYCLES + TAKE_CYCLES) * core_period;
    first_frame_shift = 0.0;
    i2s_start(2 + FRAME_STREAM, 1'b1, 31);
    fall = frame_edge + (step + 0.4) * core_period;

    // Soft reset pulse ending 8 cycles after rst_n falls
    if (together) begin
      edge_time = frame_edge + (step + 8 - soft_latency - 0.6) * core_period;
      wait_until(edge_time - SPI_SETUP_NS - 31.0 * SPI_PERIOD_NS);
      fork
        begin
          @(spi_edge32_event);
          monitor_state = MONITOR_OFF;
        end
        spi_frame(1'b0, REG_CONTROL, CONTROL_SOFT_RESET, unused, cs_rise_default);
      join_none
    end

    wait_until(fall);
    if (together)
      check($realtime - out_clk_rise_time > 4.0 * core_period, {what, ": soft reset not in progress"});
    monitor_state     = MONITOR_OFF;
    rst_n             = 1'b0;
    reset_assert_time = $realtime;
    monitor_restart("odd_frames", FRAME_COMPARE_SLOTS);
    wait_until(reset_assert_time + RESET_MIN_NS);
    rst_n        = 1'b1;
    core_release = $realtime;
    predicted    = next_core_edge(core_release) + rst_latency * core_period;
    wait_t0(predicted, what);
    check(same_edge(t0_time, predicted), $sformatf("%s: T0 %0.1f core cycles off the rst_n latency", what,
                                                   (t0_time - predicted) / core_period));

    first_frame = int'($rtoi((frame_edge + TAKE_CYCLES * core_period - t0_time) / core_period + 0.5));
    if (first_frame <= 0 || first_frame >= TAKE_CYCLES - 20)
      finish_fail($sformatf("%s: frame 33 completes at T0 + %0d, outside take 1", what, first_frame));
    $display("[%0.1f ns] %s: frame 33 at T0 + %0d, against odd_frames", $realtime, what, first_frame);
    wait_compare();
    i2s_stop(1'b0);
    positions_swept++;
  endtask

  // The toggle of one frame is detected in cycle position counted from T0,
  // the first cycle after the soft reset pulse. A frame detected from T0 on
  // is the first of the segment, and one detected earlier is lost.
  task automatic soft_reset_in_frame(int position);
    bit          accepted;
    realtime     edge_time;
    realtime     predicted;
    realtime     frame_edge;
    logic [15:0] unused;
    string       what;
    string       expected_case;

    accepted      = position >= 0;
    expected_case = "workload";
    if (accepted)
      expected_case = "odd_frames";
    what          = $sformatf("frame %0d detected in cycle %0d from the end of a soft reset", accepted ? 33 : 32,
                              position);

    // Soft reset write and the lone frame
    edge_time         = next_core_edge($realtime + 3000.0 * core_period) + 0.4 * core_period;
    predicted         = next_core_edge(edge_time) + soft_latency * core_period;
    frame_edge        = predicted + (position - 2) * core_period;
    i2s_base          = frame_edge - real'(FRAME_CYCLES) * core_period;
    first_frame_shift = 0.0;
    i2s_start(1, 1'b1, accepted ? 33 : 32);

    wait_until(edge_time - SPI_SETUP_NS - 31.0 * SPI_PERIOD_NS);
    restart_at_edge32(expected_case, FRAME_COMPARE_SLOTS);
    spi_frame(1'b0, REG_CONTROL, CONTROL_SOFT_RESET, unused, cs_rise_default);
    wait_t0(predicted, what);
    check(same_edge(t0_time, predicted), $sformatf("%s: T0 %0.1f core cycles off the soft reset latency", what,
                                                   (t0_time - predicted) / core_period));

    // Later frames from T0 + 3600 on, the workload's schedule
    for (int count = 0; count < TAKE_CYCLES && streams_active > 0; count++)
      @(posedge clk_core);
    if (streams_active > 0)
      finish_fail({what, ": lone frame still on the wire"});
    i2s_base = t0_time;
    i2s_start(FRAME_STREAM, 1'b1, accepted ? 34 : 0);
    if (accepted)
      $display("[%0.1f ns] %s: frame taken, against %s", $realtime, what, expected_case);
    else
      $display("[%0.1f ns] %s: frame lost, against %s", $realtime, what, expected_case);
    wait_compare();
    i2s_stop(1'b0);
    positions_swept++;
  endtask

  task automatic test_reset_i2s();
    int pin_positions;
    int both_positions;
    int soft_positions;

    power_up();
    load_frames("workload");
    check_odd_frames_inputs();
    soft_reset_plain();

    // rst_n alone and in a soft reset pulse
    for (int step = -1; step <= 4; step++)
      pin_reset_in_frame(step, 1'b0);
    pin_positions = positions_swept;
    for (int step = 0; step <= 2; step++)
      pin_reset_in_frame(step, 1'b1);
    both_positions = positions_swept - pin_positions;

    // Pulse start, then pulse end, in each cycle of the hand-over and one
    // cycle either side. The pulse starts 16 cycles before T0, so position
    // -16 detects the frame in its first cycle.
    for (int position = -18; position <= -13; position++)
      soft_reset_in_frame(position);
    for (int position = -2; position <= 3; position++)
      soft_reset_in_frame(position);
    soft_positions = positions_swept - pin_positions - both_positions;

    check_no_slip("reset_i2s end");
    $display("SWEEP reset_i2s: %0d reset positions in the AM and DRM frame hand-over: %0d rst_n, %0d rst_n in a soft reset pulse, %0d soft reset",
             positions_swept, pin_positions, both_positions, soft_positions);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    realtime watchdog_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half   = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    core_period = 2.0 * core_half;
    bit_period  = BIT_PER_CORE * core_period;
    $display("test %s, core clock %0.3f ns", test_name, core_period);

    case (test_name)
      "workload":    watchdog_ns = 7.0 * HOP_CYCLES * core_period;
      "delay":       watchdog_ns = 8.0 * HOP_CYCLES * core_period;
      "mute":        watchdog_ns = 6.0 * HOP_CYCLES * core_period;
      "iterations":  watchdog_ns = 10.0 * HOP_CYCLES * core_period;
      "drm_slip":    watchdog_ns = 5.0 * HOP_CYCLES * core_period;
      "soft_reset":  watchdog_ns = 13.0 * HOP_CYCLES * core_period;
      "spi":         watchdog_ns = 3.0 * HOP_CYCLES * core_period;
      "resets":      watchdog_ns = 15.0 * HOP_CYCLES * core_period;
      "clip_limits": watchdog_ns = 6.0 * HOP_CYCLES * core_period;
      "reset_spi":   watchdog_ns = 8.0 * HOP_CYCLES * core_period;
      "reset_i2s":   watchdog_ns = 60.0 * HOP_CYCLES * core_period;
      default:       finish_fail("unknown test");
    endcase

    fork
      for (longint tick = 1; ; tick++) begin
        #(core_half);
        clk_core = (tick % 2 == 1) && !core_clock_held;
      end
      begin
        #(watchdog_ns);
        finish_fail($sformatf("watchdog at %0.1f us", watchdog_ns / 1000.0));
      end
    join_none

    case (test_name)
      "workload":    test_workload();
      "delay":       test_delay();
      "mute":        test_mute();
      "iterations":  test_iterations();
      "drm_slip":    test_drm_slip();
      "soft_reset":  test_soft_reset();
      "spi":         test_spi();
      "resets":      test_resets();
      "clip_limits": test_clip_limits();
      "reset_spi":   test_reset_spi();
      "reset_i2s":   test_reset_i2s();
      default:       ;
    endcase

    i2s_stop(1'b1);
    monitor_stop_compare();
    $display("test %s: %0d checks, %0d errors, %0.1f us simulated", test_name, check_count,
             error_count, $realtime / 1000.0);
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      finish_fail("mismatches");
    $finish;
  end

endmodule

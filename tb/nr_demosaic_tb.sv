`timescale 1ns/1ps

// Noise reduction and demosaic testbench
module nr_demosaic_tb;

  // Case storage
  localparam int MAX_PIXELS = 16384;
  localparam int SLOTS = 10;
  localparam int SETTINGS_WORDS = 22;

  // Frame bookkeeping
  localparam int MAX_FRAMES = 40;
  localparam int TIME_BUFFERS = 4;

  // Stream timing from the specification
  localparam int H_MIN = 3;
  localparam int FLUSH_LINES = 5;
  localparam int VBLANK_MIN = -1;
  localparam int SPEC_LATENCY = 25;

  // Run limits
  localparam longint WATCHDOG_CYCLES = 250000;
  localparam int MAX_FAILURES = 40;
  localparam int FRAME_REPORTS = 5;
  localparam int POLL_LIMIT = 4000;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_SIZE = 12'h004;
  localparam logic [11:0] ADDR_UPDATE = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_NOISE = 12'h100;
  localparam logic [11:0] ADDR_EXP = 12'h200;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // Sticky error bits of STATUS
  localparam int ERR_SHORT_LINE = 8;
  localparam int ERR_LONG_LINE = 9;
  localparam int ERR_SHORT_FRAME = 10;
  localparam int ERR_LONG_FRAME = 11;
  localparam int ERR_SOF_FLUSH = 12;

  // ERROR bit of STATUS, the OR of the sticky bits
  localparam int STATUS_ERROR = 3;

  // Reset values
  localparam logic [31:0] RESET_CTRL = 32'h0000_0004;
  localparam logic [31:0] RESET_SIZE = 32'h03C0_0500;
  localparam logic [31:0] RESET_NOISE = 32'h4040_4040;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pix_in_valid = 1'b0;
  logic pix_in_sof = 1'b0;
  logic pix_in_eol = 1'b0;
  logic [9:0] pix_in_data = 10'd0;
  wire rgb_out_valid;
  wire rgb_out_sof;
  wire rgb_out_eol;
  wire [29:0] rgb_out_data;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0] htrans = TRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = SIZE_WORD;
  logic [31:0] hwdata = 32'd0;
  logic other_ready = 1'b1;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  // Single slave on the bus, with a second slave's ready folded in
  assign hready = hreadyout & other_ready;

  nr_demosaic dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_in_data   (pix_in_data),
    .rgb_out_valid (rgb_out_valid),
    .rgb_out_sof   (rgb_out_sof),
    .rgb_out_eol   (rgb_out_eol),
    .rgb_out_data  (rgb_out_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  real period_ns = 12.82;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Start the fabric clock off the core clock's phase
  initial begin
    #3.3;
    forever begin
      #10.0 hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Count fabric clock edges
  localparam real HCLK_PERIOD = 20.0;
  longint hcycle = 0;
  realtime hclk_rise_time = 0.0;

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
    hclk_rise_time = $realtime;
  end

  // Run control
  string test_name = "workload";
  int failures = 0;
  bit stop_requested = 1'b0;
  int unsigned random_state = 32'h2545_f491;

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("CHECK FAILED at cycle %0d (%0t): %s", cycle, $time, message);
  endtask

  // Stop early once the failures pile up
  initial begin : failure_limit
    wait (failures >= MAX_FAILURES || stop_requested);
    $display("stopping after %0d failed checks", failures);
    finish_run();
  end

  initial begin : watchdog
    repeat (int'(WATCHDOG_CYCLES)) @(posedge clk);
    $display("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES);
    failures++;
    finish_run();
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Case files
  logic [10:0] in_mem [SLOTS * MAX_PIXELS];
  logic [31:0] out_mem [SLOTS * MAX_PIXELS];
  logic [32:0] set_mem [SLOTS * SETTINGS_WORDS];
  string slot_name [SLOTS];
  int slot_width [SLOTS];
  int slot_height [SLOTS];

  function automatic int clamp_width(input logic [31:0] size);
    int width = int'(size[10:0]);
    if (width < 8) width = 8;
    if (width > 1536) width = 1536;
    return width;
  endfunction

  function automatic int clamp_height(input logic [31:0] size);
    int height = int'(size[26:16]);
    if (height < 8) height = 8;
    return height;
  endfunction

  task automatic load_case(input int slot, input string name);
    string path = {"tests/cases/", name};
    int set_base = slot * SETTINGS_WORDS;
    int pixel_base = slot * MAX_PIXELS;
    int pixels;

    for (int i = 0; i < SETTINGS_WORDS; i++) begin
      set_mem[set_base + i] = '1;
    end
    $readmemh({path, ".set.hex"}, set_mem, set_base, set_base + SETTINGS_WORDS - 1);
    if (set_mem[set_base + SETTINGS_WORDS - 1][32] !== 1'b0) begin
      fail($sformatf("%s.set.hex is missing or short", path));
      stop_requested = 1'b1;
    end

    slot_name[slot] = name;
    slot_width[slot] = clamp_width(set_mem[set_base + 1][31:0]);
    slot_height[slot] = clamp_height(set_mem[set_base + 1][31:0]);
    pixels = slot_width[slot] * slot_height[slot];
    if (pixels > MAX_PIXELS) begin
      fail($sformatf("case %s has %0d pixels, more than the bench holds", name, pixels));
      stop_requested = 1'b1;
      pixels = MAX_PIXELS;
    end

    for (int i = 0; i < MAX_PIXELS; i++) begin
      in_mem[pixel_base + i] = '1;
      out_mem[pixel_base + i] = '1;
    end
    $readmemh({path, ".in.hex"}, in_mem, pixel_base, pixel_base + pixels - 1);
    $readmemh({path, ".out.hex"}, out_mem, pixel_base, pixel_base + pixels - 1);
    if (in_mem[pixel_base + pixels - 1][10] !== 1'b0 || out_mem[pixel_base + pixels - 1][31:30] !== 2'b00) begin
      fail($sformatf("%s.in.hex or .out.hex is missing or short", path));
      stop_requested = 1'b1;
    end
    $display("loaded case %s: %0d x %0d", name, slot_width[slot], slot_height[slot]);
  endtask

  // Minimum vertical blanking in idle port cycles, once the latency is known
  longint latency = -1;

  function automatic int v_min(input int width);
    int frame_latency = (SPEC_LATENCY >= 0) ? SPEC_LATENCY : int'(latency);
    if (frame_latency < 0) $display("CHECK FAILED at cycle %0d: minimum vertical blanking needed before the latency is known", cycle);
    return FLUSH_LINES * (width + 4) + frame_latency - 1;
  endfunction

  // Frame records, filled in order by the sequence and played by the driver
  int frame_slot [MAX_FRAMES];
  bit frame_checked [MAX_FRAMES];
  int frame_hblank [MAX_FRAMES];
  int frame_vblank [MAX_FRAMES];
  bit frame_exact [MAX_FRAMES];
  longint frame_ready [MAX_FRAMES];
  longint frame_start_at [MAX_FRAMES];
  bit frame_gaps [MAX_FRAMES];
  int frame_rows [MAX_FRAMES];
  int frame_short_row [MAX_FRAMES];
  int frame_short_length [MAX_FRAMES];
  int frame_long_row [MAX_FRAMES];
  int frame_long_extra [MAX_FRAMES];
  int frame_long_gap [MAX_FRAMES];
  int frame_early_row [MAX_FRAMES];
  bit frame_extra_line [MAX_FRAMES];
  bit frame_pace [MAX_FRAMES];
  longint frame_sof_cycle [MAX_FRAMES];
  longint frame_end_cycle [MAX_FRAMES];
  longint frame_last_cycle [MAX_FRAMES];
  int frame_pixels_sent [MAX_FRAMES];
  bit frame_done [MAX_FRAMES];
  longint pixel_time [TIME_BUFFERS * MAX_PIXELS];
  int frames_prepared = 0;
  int frames_requested = 0;
  int frames_started = 0;
  bit driver_busy = 1'b0;
  bit driver_abort = 1'b0;
  bit abort_with_sof = 1'b0;
  longint abort_cycle = 0;

  initial begin : frame_defaults
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_hblank[f] = H_MIN;
      frame_vblank[f] = 0;
      frame_exact[f] = 1'b0;
      frame_ready[f] = 0;
      frame_start_at[f] = -1;
      frame_gaps[f] = 1'b0;
      frame_rows[f] = -1;
      frame_short_row[f] = -1;
      frame_short_length[f] = 0;
      frame_long_row[f] = -1;
      frame_long_extra[f] = 0;
      frame_long_gap[f] = 0;
      frame_early_row[f] = -1;
      frame_extra_line[f] = 1'b0;
      frame_pace[f] = 1'b0;
      frame_sof_cycle[f] = -1;
      frame_end_cycle[f] = -1;
      frame_last_cycle[f] = -1;
      frame_pixels_sent[f] = 0;
      frame_done[f] = 1'b0;
    end
  end

  function automatic int prepare_frame(input int slot, input bit checked);
    int f = frames_prepared;
    frames_prepared++;
    frame_slot[f] = slot;
    frame_checked[f] = checked;
    return f;
  endfunction

  task automatic submit_frame(input int f);
    frames_requested = f + 1;
  endtask

  // Pixel port
  task automatic drive_idle();
    int unsigned value = next_random();
    pix_in_valid = 1'b0;
    pix_in_sof = value[0];
    pix_in_eol = value[1];
    pix_in_data = value[17:8];
  endtask

  task automatic drive_pixel(input bit sof, input bit eol, input logic [9:0] data);
    pix_in_valid = 1'b1;
    pix_in_sof = sof;
    pix_in_eol = eol;
    pix_in_data = data;
  endtask

  function automatic int gap_length();
    int unsigned value = next_random() % 32;
    if (value < 20) return 0;
    if (value < 28) return int'(value) - 19;
    if (value < 31) return 1;
    return 24;
  endfunction

  function automatic bit frame_may_start(input int f);
    longint earliest = 0;
    if (frame_start_at[f] >= 0) begin
      if (cycle > frame_start_at[f]) begin
        $display("CHECK FAILED at cycle %0d: frame %0d missed its start cycle %0d", cycle, f, frame_start_at[f]);
        failures++;
        return 1'b1;
      end
      return cycle == frame_start_at[f];
    end
    if (f > 0 && frame_end_cycle[f - 1] >= 0) begin
      earliest = frame_end_cycle[f - 1] + 1;
      earliest += (frame_vblank[f] == VBLANK_MIN) ? v_min(slot_width[frame_slot[f - 1]]) : frame_vblank[f];
      if (frame_last_cycle[f - 1] + H_MIN + 1 > earliest) earliest = frame_last_cycle[f - 1] + H_MIN + 1;
    end
    if (cycle < earliest || cycle < frame_ready[f]) return 1'b0;
    if (frame_exact[f] && cycle > earliest) begin
      $display("CHECK FAILED at cycle %0d: frame %0d starts %0d cycles late, settings were not ready", cycle, f, cycle - earliest);
      failures++;
    end
    return 1'b1;
  endfunction

  // Step to the next port cycle unless this one is still free
  task automatic port_step(inout bit fresh);
    if (fresh) begin
      fresh = 1'b0;
    end else begin
      @(negedge clk);
    end
  endtask

  task automatic send_frame(input int f);
    int slot = frame_slot[f];
    int width = slot_width[slot];
    int height = slot_height[slot];
    int buffer = (f % TIME_BUFFERS) * MAX_PIXELS;
    int pixel_base = slot * MAX_PIXELS;
    bit fresh = 1'b1;
    int length;
    int idle;
    logic [9:0] data;

    driver_busy = 1'b1;
    if (frame_rows[f] < 0) frame_rows[f] = height;
    frame_sof_cycle[f] = cycle;
    frames_started = f + 1;
    for (int row = 0; row < frame_rows[f]; row++) begin
      // Line blanking
      if (row > 0) begin
        idle = (row == frame_early_row[f]) ? H_MIN - 1 : frame_hblank[f];
        repeat (idle) begin
          port_step(fresh);
          if (driver_abort && cycle >= abort_cycle) begin
            if (abort_with_sof) drive_pixel(1'b1, 1'b0, 10'(next_random()));
            else drive_idle();
            frame_last_cycle[f] = cycle;
            driver_abort = 1'b0;
            driver_busy = 1'b0;
            return;
          end
          drive_idle();
        end
      end

      length = width;
      if (row == frame_short_row[f]) length = frame_short_length[f];
      if (row == frame_long_row[f]) length = width + frame_long_extra[f];

      for (int column = 0; column < length; column++) begin
        if (frame_gaps[f] && column > 0) begin
          repeat (gap_length()) begin
            port_step(fresh);
            drive_idle();
          end
        end
        if (column == width && row == frame_long_row[f]) begin
          repeat (frame_long_gap[f]) begin
            port_step(fresh);
            drive_idle();
          end
        end
        port_step(fresh);
        if (driver_abort && cycle >= abort_cycle) begin
          if (abort_with_sof) drive_pixel(1'b1, 1'b0, 10'(next_random()));
          else drive_idle();
          frame_last_cycle[f] = cycle;
          driver_abort = 1'b0;
          driver_busy = 1'b0;
          return;
        end
        data = (column < width) ? in_mem[pixel_base + row * width + column][9:0] : 10'(next_random());
        drive_pixel(row == 0 && column == 0, column == length - 1, data);
        if (column < width) begin
          pixel_time[buffer + row * width + column] = cycle;
          frame_pixels_sent[f] = row * width + column + 1;
        end
      end
      if (row == frame_rows[f] - 1) frame_end_cycle[f] = cycle;
    end

    // Extra line after the frame's last line
    if (frame_extra_line[f]) begin
      repeat (H_MIN) begin
        port_step(fresh);
        drive_idle();
      end
      for (int column = 0; column < width; column++) begin
        port_step(fresh);
        drive_pixel(1'b0, column == width - 1, 10'(next_random()));
      end
    end
    frame_last_cycle[f] = cycle;
    driver_abort = 1'b0;
    driver_busy = 1'b0;
  endtask

  // Stray pixels between frames, one per cycle from stray_cycle on
  // With stray_line set, each is a line of one pixel that carries both SOF and EOL.
  longint stray_cycle = -1;
  int stray_pixels = 0;
  bit stray_line = 1'b0;

  initial begin : pixel_driver
    forever begin
      @(negedge clk);
      if (frames_started < frames_requested && frame_may_start(frames_started)) begin
        send_frame(frames_started);
      end else if (stray_pixels > 0 && cycle >= stray_cycle) begin
        if (cycle != stray_cycle) fail($sformatf("stray pixel due at cycle %0d is late", stray_cycle));
        drive_pixel(stray_line, stray_line, 10'(next_random()));
        stray_cycle = cycle + 1;
        stray_pixels--;
      end else begin
        drive_idle();
      end
    end
  end

  // Output checker state
  int check_frame = 0;
  int check_row = 0;
  int check_column = 0;
  int frame_mismatches = 0;
  longint line_first = 0;
  longint frame_first_out = 0;
  real line_rate_frame = 0.0;
  real line_rate_run = 1.0e9;
  bit monitor_enable = 1'b0;
  bit core_quiet = 1'b0;
  int drop_target = -1;
  int frames_checked = 0;

  function automatic longint reference_cycle(input int f, input int row, input int column);
    int slot = frame_slot[f];
    int width = slot_width[slot];
    int height = slot_height[slot];
    int row_in = row + 5;
    int shift = column + 5;
    int column_in;
    int index;
    if (row_in < height) begin
      column_in = (shift < width) ? shift : width - 1;
      index = row_in * width + column_in;
      if (frame_pixels_sent[f] <= index) return -1;
      return pixel_time[(f % TIME_BUFFERS) * MAX_PIXELS + index] + ((shift < width) ? 0 : shift - width + 1);
    end
    if (frame_end_cycle[f] < 0) return -1;
    return frame_end_cycle[f] + 4 + (row_in - height) * (width + 3) + shift;
  endfunction

  // Move past damaged frames once the next checked frame is due
  task automatic skip_unchecked();
    int next;
    longint due;
    while (check_frame < frames_started && !frame_checked[check_frame]) begin
      next = check_frame + 1;
      while (next < frames_started && !frame_checked[next]) next++;
      if (next >= frames_started || latency < 0) return;
      due = reference_cycle(next, 0, 0);
      if (due < 0 || cycle < due + latency) return;
      check_frame = next;
      check_row = 0;
      check_column = 0;
      frame_mismatches = 0;
    end
  endtask

  task automatic finish_frame();
    int f = check_frame;
    int slot = frame_slot[f];
    int width = slot_width[slot];
    int height = slot_height[slot];
    longint out_span = cycle - frame_first_out + 1;
    longint in_span = frame_end_cycle[f] - frame_sof_cycle[f] + 1;

    $display("frame %0d %s %0d x %0d: %0d pixels in %0d rows, %0d mismatches, least line rate %0.4f pixel/cycle",
             f, slot_name[slot], width, height, width * height, height, frame_mismatches, line_rate_frame);
    if (frame_mismatches > FRAME_REPORTS) fail($sformatf("frame %0d has %0d wrong or misplaced pixels", f, frame_mismatches));
    if (frame_pace[f]) begin
      $display("frame %0d pace: output %0d cycles, input %0d cycles", f, out_span, in_span);
      if (out_span > in_span) fail($sformatf("frame %0d output takes %0d cycles, its input %0d", f, out_span, in_span));
    end
    frame_done[f] = 1'b1;
    frames_checked++;
    check_frame++;
    check_row = 0;
    check_column = 0;
    frame_mismatches = 0;
  endtask

  task automatic advance_pixel();
    int slot = frame_slot[check_frame];
    int width = slot_width[slot];
    int height = slot_height[slot];
    real rate;
    if (check_column == width - 1) begin
      rate = real'(width) / real'(cycle - line_first + 1);
      if (check_row == 0 || rate < line_rate_frame) line_rate_frame = rate;
      if (rate < line_rate_run) line_rate_run = rate;
      check_column = 0;
      check_row++;
      if (check_row == height) finish_frame();
    end else begin
      check_column++;
    end
  endtask

  task automatic check_output();
    int slot;
    int width;
    longint due;
    logic [29:0] expected;
    bit expected_sof;
    bit expected_eol;

    if (drop_target >= 0) begin
      check_frame = drop_target;
      check_row = 0;
      check_column = 0;
      frame_mismatches = 0;
      drop_target = -1;
    end
    if (core_quiet) begin
      if (rgb_out_valid !== 1'b0) fail("rgb_out_valid is not low while the core is in reset");
      return;
    end
    skip_unchecked();
    if (check_frame >= frames_started) begin
      if (rgb_out_valid !== 1'b0) fail($sformatf("output pixel %h with no frame in flight", rgb_out_data));
      return;
    end
    if (!frame_checked[check_frame]) return;

    slot = frame_slot[check_frame];
    width = slot_width[slot];
    due = reference_cycle(check_frame, check_row, check_column);
    if (rgb_out_valid === 1'b1) begin
      if (due < 0) begin
        fail($sformatf("frame %0d pixel (%0d,%0d) appears before its input", check_frame, check_row, check_column));
        advance_pixel();
        return;
      end
      if (latency < 0) begin
        latency = cycle - due;
        $display("FIGURE latency_cycles %0d", latency);
        if (SPEC_LATENCY >= 0 && latency != SPEC_LATENCY) fail($sformatf("latency %0d, specified %0d", latency, SPEC_LATENCY));
      end else if (cycle != due + latency) begin
        frame_mismatches++;
        if (frame_mismatches <= FRAME_REPORTS) begin
          fail($sformatf("frame %0d pixel (%0d,%0d) at cycle %0d, expected at %0d", check_frame, check_row, check_column, cycle, due + latency));
        end
      end
      if (check_row == 0 && check_column == 0) frame_first_out = cycle;
      if (check_column == 0) line_first = cycle;

      expected = out_mem[slot * MAX_PIXELS + check_row * width + check_column][29:0];
      expected_sof = check_row == 0 && check_column == 0;
      expected_eol = check_column == width - 1;
      if (rgb_out_data !== expected || rgb_out_sof !== expected_sof || rgb_out_eol !== expected_eol) begin
        frame_mismatches++;
        if (frame_mismatches <= FRAME_REPORTS) fail($sformatf("frame %0d %s pixel (%0d,%0d): expected %h sof %0d eol %0d, got %h sof %0d eol %0d",
                       check_frame, slot_name[slot], check_row, check_column, expected, expected_sof, expected_eol,
                       rgb_out_data, rgb_out_sof, rgb_out_eol));
      end
      advance_pixel();
    end else if (rgb_out_valid !== 1'b0) begin
      fail("rgb_out_valid is unknown");
    end else if (latency >= 0 && due >= 0 && cycle >= due + latency) begin
      frame_mismatches++;
      if (frame_mismatches <= FRAME_REPORTS) fail($sformatf("frame %0d pixel (%0d,%0d) missing at cycle %0d", check_frame, check_row, check_column, due + latency));
      if (check_column == 0) line_first = cycle;
      advance_pixel();
    end
  endtask

  always @(negedge clk) begin
    if (monitor_enable) check_output();
  end

  task automatic wait_checked(input int f);
    while (!frame_done[f]) @(negedge clk);
  endtask

  task automatic wait_started(input int f);
    while (frames_started <= f) @(negedge clk);
  endtask

  task automatic wait_sent(input int f);
    while (frames_started <= f || driver_busy || frame_last_cycle[f] < 0) @(negedge clk);
  endtask

  // AHB master
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_WRITE_READ = 2;
  localparam int OP_READ_NOW = 3;
  localparam int OP_UPDATE_WRITE = 4;
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;

  bit ahb_data_phase = 1'b0;
  int bus_op = OP_READ;
  logic [11:0] bus_address = 12'd0;
  logic [2:0] bus_size = SIZE_WORD;
  logic [31:0] bus_data = 32'd0;
  int bus_expect = EXPECT_OKAY;
  bit bus_check = 1'b0;
  logic [31:0] bus_expected = 32'd0;
  logic [31:0] bus_mask = 32'd0;
  string bus_what = "";
  logic [31:0] bus_result = 32'd0;
  bit bus_error = 1'b0;
  int bus_requests = 0;
  int bus_completed = 0;

  always @(negedge hclk) begin
    if (monitor_enable && !ahb_data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("idle bus shows hreadyout %b hresp %b", hreadyout, hresp));
    end
  end

  task automatic address_phase(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [1:0] trans);
    hsel = 1'b1;
    haddr = address;
    htrans = trans;
    hwrite = write;
    hsize = size;
    hwdata = next_random();
  endtask

  task automatic bus_idle();
    int unsigned value = next_random();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    haddr = value[11:0];
    hwrite = value[12];
    hsize = SIZE_WORD;
  endtask

  // Expected STATUS word
  function automatic logic [31:0] status_expected(input logic [2:0] flags, input logic [4:0] sticky);
    return {19'd0, sticky, 4'd0, |sticky, flags};
  endfunction

  // Check ERROR against the sticky bits of the same read
  task automatic check_error_bit(input logic [31:0] word, input string what);
    if (word[STATUS_ERROR] !== |word[12:8]) begin
      fail($sformatf("%s: STATUS %h, ERROR %b with sticky errors %b", what, word, word[STATUS_ERROR], word[12:8]));
    end
    if (word[31:13] !== 19'd0 || word[7:4] !== 4'd0) fail($sformatf("%s: STATUS %h sets an unused bit", what, word));
  endtask

  // Collect a response from the first data phase negedge on
  task automatic collect_response(output logic [31:0] read_data, output bit error);
    int waits = 0;
    while (hreadyout === 1'b0 && hresp === 1'b0 && waits <= 16) begin
      waits++;
      @(negedge hclk);
    end
    if (waits > 0) fail($sformatf("%s: %0d wait states", bus_what, waits));
    read_data = hrdata;
    error = 1'b0;
    if (hresp === 1'b1) begin
      error = 1'b1;
      if (hreadyout !== 1'b0) fail($sformatf("%s: ERROR without its first cycle (hreadyout high)", bus_what));
      @(negedge hclk);
      if (hresp !== 1'b1 || hreadyout !== 1'b1) fail($sformatf("%s: second ERROR cycle shows hreadyout %b hresp %b", bus_what, hreadyout, hresp));
    end else if (hresp !== 1'b0 || hreadyout !== 1'b1) begin
      fail($sformatf("%s: response hreadyout %b hresp %b", bus_what, hreadyout, hresp));
    end
  endtask

  // Carry out the posted transfers one at a time
  initial begin : bus_master
    logic [31:0] unused;
    bit write_error;
    forever begin
      wait (bus_requests != bus_completed);
      if (bus_op == OP_WRITE_READ) begin
        // Write and read back in back-to-back transfers, from this negedge on
        address_phase(1'b1, bus_address, SIZE_WORD, TRANS_NONSEQ);
        ahb_data_phase = 1'b1;
        @(negedge hclk);
        if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("%s: write shows hreadyout %b hresp %b", bus_what, hreadyout, hresp));
        address_phase(1'b0, bus_address, SIZE_WORD, TRANS_NONSEQ);
        hwdata = bus_data;
        @(negedge hclk);
        bus_idle();
        collect_response(bus_result, bus_error);
      end else if (bus_op == OP_UPDATE_WRITE) begin
        // UPDATE write followed at once by a write that must be refused
        @(negedge hclk);
        address_phase(1'b1, ADDR_UPDATE, SIZE_WORD, TRANS_NONSEQ);
        ahb_data_phase = 1'b1;
        @(negedge hclk);
        if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("%s: UPDATE write shows hreadyout %b hresp %b", bus_what, hreadyout, hresp));
        address_phase(1'b1, bus_address, SIZE_WORD, TRANS_NONSEQ);
        hwdata = 32'h0000_0001;
        @(negedge hclk);
        bus_idle();
        hwdata = bus_data;
        collect_response(bus_result, bus_error);
      end else begin
        if (bus_op != OP_READ_NOW) @(negedge hclk);
        address_phase(bus_op == OP_WRITE, bus_address, bus_size, TRANS_NONSEQ);
        ahb_data_phase = 1'b1;
        @(negedge hclk);
        bus_idle();
        hwdata = bus_data;
        collect_response(bus_result, bus_error);
      end
      @(posedge hclk);
      ahb_data_phase = 1'b0;

      if (bus_expect == EXPECT_OKAY && bus_error) fail($sformatf("%s: 0x%03h got ERROR", bus_what, bus_address));
      if (bus_expect == EXPECT_ERROR && !bus_error) fail($sformatf("%s: 0x%03h size %0d got OKAY, expected ERROR", bus_what, bus_address, bus_size));
      if (bus_check && !bus_error && (bus_result & bus_mask) !== (bus_expected & bus_mask)) begin
        fail($sformatf("%s: 0x%03h reads %h, expected %h (mask %h)", bus_what, bus_address, bus_result, bus_expected, bus_mask));
      end
      if (bus_address == ADDR_STATUS && !bus_error && bus_op != OP_WRITE && bus_op != OP_UPDATE_WRITE) begin
        check_error_bit(bus_result, bus_what);
      end
      bus_completed = bus_requests;
    end
  end

  task automatic bus_run(input int op, input logic [11:0] address, input logic [2:0] size, input logic [31:0] data,
                         input int expect_mode, input bit check, input logic [31:0] expected, input logic [31:0] mask,
                         input string what);
    bus_op = op;
    bus_address = address;
    bus_size = size;
    bus_data = data;
    bus_expect = expect_mode;
    bus_check = check;
    bus_expected = expected;
    bus_mask = mask;
    bus_what = what;
    bus_requests++;
    wait (bus_completed == bus_requests);
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    bus_run(OP_WRITE, address, SIZE_WORD, data, EXPECT_OKAY, 1'b0, 32'd0, 32'd0, "write");
  endtask

  task automatic write_checked(input logic [11:0] address, input logic [31:0] data, input string what);
    bus_run(OP_WRITE, address, SIZE_WORD, data, EXPECT_OKAY, 1'b0, 32'd0, 32'd0, what);
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    bus_run(OP_READ, address, SIZE_WORD, 32'd0, EXPECT_OKAY, 1'b0, 32'd0, 32'd0, "read");
    data = bus_result;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    bus_run(OP_READ, address, SIZE_WORD, 32'd0, EXPECT_OKAY, 1'b1, expected, mask, what);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] data, input string what);
    bus_run(write ? OP_WRITE : OP_READ, address, size, data, EXPECT_ERROR, 1'b0, 32'd0, 32'd0, what);
  endtask

  // Read with its address phase at this negedge
  task automatic expect_read_now(input logic [11:0] address, input logic [31:0] expected, input string what);
    bus_run(OP_READ_NOW, address, SIZE_WORD, 32'd0, EXPECT_OKAY, 1'b1, expected, '1, what);
  endtask

  // Write and read back in back-to-back transfers, the first address phase at this negedge
  task automatic write_read_now(input logic [11:0] address, input logic [31:0] data, input string what);
    bus_run(OP_WRITE_READ, address, SIZE_WORD, data, EXPECT_OKAY, 1'b1, data, '1, what);
  endtask

  // Settings
  function automatic logic [11:0] settings_address(input int word);
    if (word == 0) return ADDR_CTRL;
    if (word == 1) return ADDR_SIZE;
    if (word < 6) return ADDR_NOISE + 12'(4 * (word - 2));
    return ADDR_EXP + 12'(4 * (word - 6));
  endfunction

  function automatic logic [31:0] staged_value(input int word, input logic [31:0] written);
    logic [31:0] value = written;
    if (word == 0) value = written & 32'h7;
    if (word == 1) value = (32'(clamp_height(written)) << 16) | 32'(clamp_width(written));
    return value;
  endfunction

  function automatic logic [31:0] default_word(input int word);
    int exp_table [36] = '{255, 214, 180, 152, 128, 107, 90, 76, 64, 54, 45, 38, 32, 27, 23, 19, 16, 13,
                           11, 9, 8, 7, 6, 5, 4, 3, 3, 2, 2, 2, 1, 1, 1, 1, 1, 1};
    logic [31:0] value = 32'd0;
    int entry;
    if (word == 0) return RESET_CTRL;
    if (word == 1) return RESET_SIZE;
    if (word < 6) return RESET_NOISE;
    for (int j = 0; j < 4; j++) begin
      entry = 4 * (word - 6) + j;
      if (entry < 36) value[8 * j +: 8] = 8'(exp_table[entry]);
    end
    return value;
  endfunction

  task automatic write_settings(input int slot);
    for (int word = 0; word < SETTINGS_WORDS; word++) begin
      write_word(settings_address(word), set_mem[slot * SETTINGS_WORDS + word][31:0]);
    end
  endtask

  task automatic check_staging(input int slot, input string what);
    for (int word = 0; word < SETTINGS_WORDS; word++) begin
      expect_read(settings_address(word), staged_value(word, set_mem[slot * SETTINGS_WORDS + word][31:0]), '1, what);
    end
  endtask

  task automatic check_defaults(input string what);
    for (int word = 0; word < SETTINGS_WORDS; word++) begin
      expect_read(settings_address(word), default_word(word), '1, what);
    end
  endtask

  // Request an update and find the first port cycle whose SOF is sure to take it
  task automatic request_update(output longint ready);
    write_word(ADDR_UPDATE, 32'd1);
    @(posedge clk);
    @(negedge clk);
    ready = cycle;
  endtask

  task automatic wait_not_pending();
    logic [31:0] value;
    int polls = 0;
    do begin
      read_word(ADDR_UPDATE, value);
      polls++;
      if (polls > POLL_LIMIT) begin
        fail("pending never cleared");
        return;
      end
    end while (value[0] !== 1'b0);
  endtask

  task automatic wait_status(input int bit_index, input logic level, input string what);
    logic [31:0] value;
    int polls = 0;
    do begin
      read_word(ADDR_STATUS, value);
      polls++;
      if (polls > 64) begin
        fail($sformatf("%s: STATUS bit %0d never read %b", what, bit_index, level));
        return;
      end
    end while (value[bit_index] !== level);
  endtask

  task automatic check_sticky(input logic [4:0] expected, input string what);
    logic [31:0] value;
    read_word(ADDR_STATUS, value);
    if (value[12:8] !== expected) fail($sformatf("%s: sticky errors %b, expected %b", what, value[12:8], expected));
  endtask

  // Poll pending for a bounded time after the SOF that must take the update
  task automatic expect_taken(input int polls_allowed, input string what);
    logic [31:0] value;
    int polls = 0;
    do begin
      read_word(ADDR_UPDATE, value);
      polls++;
      if (polls > polls_allowed) begin
        fail($sformatf("%s: pending still reads 1 after %0d polls", what, polls_allowed));
        return;
      end
    end while (value[0] !== 1'b0);
  endtask

  // Write some of a case's settings words
  task automatic write_words(input int slot, input int first, input int last, input string what);
    for (int word = first; word <= last; word++) begin
      write_checked(settings_address(word), set_mem[slot * SETTINGS_WORDS + word][31:0],
                    $sformatf("%s, word %0d", what, word));
    end
  endtask

  // Play frames with a settings update before each, at the given blanking
  task automatic play_frames(input int slots [], input int hblank, input int vblank_fixed, input bit gaps, input bit exact, input bit pace);
    longint ready;
    int f;

    write_settings(slots[0]);
    request_update(ready);
    for (int k = 0; k < slots.size(); k++) begin
      f = prepare_frame(slots[k], 1'b1);
      frame_hblank[f] = hblank;
      frame_gaps[f] = gaps;
      frame_pace[f] = pace;
      frame_ready[f] = ready;
      if (k > 0) begin
        frame_vblank[f] = (vblank_fixed > 0) ? vblank_fixed : VBLANK_MIN;
        frame_exact[f] = exact;
      end
      submit_frame(f);
      wait_started(f);
      $display("frame %0d %s started at cycle %0d", f, slot_name[slots[k]], frame_sof_cycle[f]);
      if (k + 1 < slots.size()) begin
        wait_not_pending();
        write_settings(slots[k + 1]);
        request_update(ready);
      end
    end
  endtask

  task automatic wait_all_checked();
    for (int f = 0; f < frames_requested; f++) begin
      if (frame_checked[f]) wait_checked(f);
    end
    repeat (64) @(negedge clk);
  endtask

  // Core reset, asserted and released at core clock negedges
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    core_quiet = 1'b1;
  endtask

  // Release the core reset and start a frame the given number of cycles later
  task automatic core_reset_release(input int f, input int delay);
    longint release_cycle;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    frame_start_at[f] = release_cycle + delay;
    drop_target = f;
    submit_frame(f);

    // Let the interrupted frame's pixels go on until just before the start.
    // With the start in the first accepted cycle, the interrupted frame ends
    // with a SOF one cycle earlier, which the core must still ignore.
    abort_cycle = release_cycle + delay - 1;
    abort_with_sof = delay == 2;
    driver_abort = driver_busy;
    while (cycle < release_cycle + 3) @(negedge clk);
    core_quiet = 1'b0;
  endtask

  // Release the core reset with no frame to follow
  task automatic core_reset_end();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    core_quiet = 1'b0;
  endtask

  // Hold the core reset for the given number of core cycles in all
  task automatic core_reset_hold(input int cycles);
    core_reset_assert();
    repeat (cycles - 1) @(negedge clk);
  endtask

  task automatic fabric_reset_pulse(input string what);
    @(negedge hclk);
    hresetn = 1'b0;
    $display("fabric reset asserted %s at cycle %0d", what, cycle);
    repeat (3) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // Tests
  task automatic test_workload();
    int slots [] = '{0, 1};
    play_frames(slots, H_MIN, 0, 1'b0, 1'b1, 1'b0);
    wait_all_checked();
    check_sticky(5'b0, "after the workload");
    $display("FIGURE mpix_per_s %0.3f", line_rate_run * 1000.0 / period_ns);
  endtask

  task automatic test_sensor();
    int slots [] = '{0, 0};
    int vblank = 5 * (1280 + 280);
    play_frames(slots, 280, vblank, 1'b0, 1'b1, 1'b1);
    wait_all_checked();
    if (vblank < v_min(slot_width[0])) fail($sformatf("sensor blanking %0d is below the minimum %0d", vblank, v_min(slot_width[0])));
    check_sticky(5'b0, "after the sensor frames");
  endtask

  task automatic test_phases();
    int slots [] = '{0, 1, 2, 3, 4};
    play_frames(slots, H_MIN, 0, 1'b0, 1'b1, 1'b0);
    wait_all_checked();
    check_sticky(5'b0, "after the phase frames");
  endtask

  task automatic test_sizes();
    int slots [] = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
    play_frames(slots, H_MIN, 0, 1'b0, 1'b1, 1'b0);
    wait_all_checked();
    check_sticky(5'b0, "after the size frames");
  endtask

  task automatic test_gaps();
    int slots [] = '{0, 1, 2, 3, 0};
    int seed;
    play_frames(slots, H_MIN, 0, 1'b1, 1'b0, 1'b0);
    wait_all_checked();
    check_sticky(5'b0, "after the frames with gaps");

    // Play the frames again on a second seed
    // Two seeds share one run because the sign-off takes at most twelve runs.
    if ($value$plusargs("reseed=%d", seed)) begin
      random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9E37_79B9);
      if (random_state == 0) random_state = 32'h1;
      $display("frames with gaps again on seed %0d at cycle %0d", seed, cycle);
      play_frames(slots, H_MIN, 0, 1'b1, 1'b0, 1'b0);
      wait_all_checked();
      check_sticky(5'b0, "after the frames with gaps on the second seed");
    end
  endtask

  // One damaged frame and the clean frame after it
  task automatic error_pair(input int damaged, input int clean, input int error_bit, input string what);
    logic [31:0] value;
    submit_frame(damaged);
    submit_frame(clean);
    wait_checked(clean);
    read_word(ADDR_STATUS, value);
    $display("%s: STATUS %h", what, value);
    if (value[12:8] !== 5'(1 << (error_bit - 8))) fail($sformatf("%s: sticky errors %b, expected bit %0d alone", what, value[12:8], error_bit));

    // Clear the sticky bit, which a zero leaves alone
    write_word(ADDR_STATUS, 32'h0000_0007);
    check_sticky(5'(1 << (error_bit - 8)), {what, ", after writing zeros"});
    write_word(ADDR_STATUS, 32'(1) << error_bit);
    check_sticky(5'b0, {what, ", after clearing"});
  endtask

  task automatic test_errors();
    longint ready;
    int width;
    int clean;
    int damaged;
    width = slot_width[0];
    write_settings(0);
    request_update(ready);

    // Clean frame first
    clean = prepare_frame(0, 1'b1);
    frame_ready[clean] = ready;
    submit_frame(clean);
    wait_checked(clean);
    check_sticky(5'b0, "clean frame");

    // Short line
    damaged = prepare_frame(0, 1'b0);
    frame_vblank[damaged] = VBLANK_MIN;
    frame_short_row[damaged] = 4;
    frame_short_length[damaged] = width - 17;
    clean = prepare_frame(0, 1'b1);
    frame_vblank[clean] = VBLANK_MIN;
    error_pair(damaged, clean, ERR_SHORT_LINE, "short line");

    // Line of one pixel that carries both SOF and EOL
    damaged = prepare_frame(0, 1'b0);
    frame_vblank[damaged] = VBLANK_MIN;
    frame_short_row[damaged] = 0;
    frame_short_length[damaged] = 1;
    clean = prepare_frame(0, 1'b1);
    frame_vblank[clean] = VBLANK_MIN;
    error_pair(damaged, clean, ERR_SHORT_LINE, "line of one pixel");

    // First pixel of a line inside the minimum line blanking
    damaged = prepare_frame(0, 1'b0);
    frame_vblank[damaged] = VBLANK_MIN;
    frame_early_row[damaged] = 6;
    clean = prepare_frame(0, 1'b1);
    frame_vblank[clean] = VBLANK_MIN;
    error_pair(damaged, clean, ERR_SHORT_LINE, "pixel inside the line blanking");

    // Long line
    damaged = prepare_frame(0, 1'b0);
    frame_vblank[damaged] = VBLANK_MIN;
    frame_long_row[damaged] = 3;
    frame_long_extra[damaged] = 5;
    clean = prepare_frame(0, 1'b1);
    frame_vblank[clean] = VBLANK_MIN;
    error_pair(damaged, clean, ERR_LONG_LINE, "long line");

    // Long line whose extra pixels come after a gap
    damaged = prepare_frame(0, 1'b0);
    frame_vblank[damaged] = VBLANK_MIN;
    frame_long_row[damaged] = 5;
    frame_long_extra[damaged] = 3;
    frame_long_gap[damaged] = 2;
    clean = prepare_frame(0, 1'b1);
    frame_vblank[clean] = VBLANK_MIN;
    error_pair(damaged, clean, ERR_LONG_LINE, "long line after a gap");

    // Short frame, the next SOF after the minimum line blanking
    damaged = prepare_frame(0, 1'b0);
    frame_vblank[damaged] = VBLANK_MIN;
    frame_rows[damaged] = 7;
    clean = prepare_frame(0, 1'b1);
    frame_vblank[clean] = H_MIN;
    error_pair(damaged, clean, ERR_SHORT_FRAME, "short frame");

    // Long frame, whose flush goes on undisturbed
    damaged = prepare_frame(0, 1'b1);
    frame_vblank[damaged] = VBLANK_MIN;
    frame_extra_line[damaged] = 1'b1;
    clean = prepare_frame(0, 1'b1);
    frame_vblank[clean] = VBLANK_MIN;
    error_pair(damaged, clean, ERR_LONG_FRAME, "long frame");

    // SOF one cycle before the minimum vertical blanking
    damaged = prepare_frame(0, 1'b0);
    frame_vblank[damaged] = VBLANK_MIN;
    clean = prepare_frame(0, 1'b1);
    frame_vblank[clean] = v_min(width) - 1;
    error_pair(damaged, clean, ERR_SOF_FLUSH, "SOF one cycle early");

    // SOF in the middle of the flush
    damaged = prepare_frame(0, 1'b0);
    frame_vblank[damaged] = VBLANK_MIN;
    clean = prepare_frame(0, 1'b1);
    frame_vblank[clean] = v_min(width) / 2;
    error_pair(damaged, clean, ERR_SOF_FLUSH, "SOF during the flush");

    // Clean frame to close
    clean = prepare_frame(0, 1'b1);
    frame_vblank[clean] = VBLANK_MIN;
    submit_frame(clean);
    wait_all_checked();
    check_sticky(5'b0, "final clean frame");

    height_recovery();
    sticky_sweep();
    sticky_resets();
  endtask

  // Frames shorter than the active HEIGHT, so every SOF comes early
  task automatic height_recovery();
    longint ready;
    logic [31:0] size;
    int f;
    size = set_mem[1][31:0];
    write_checked(ADDR_SIZE, {5'd0, 11'd16, size[15:0]}, "SIZE with HEIGHT 16");
    request_update(ready);
    f = prepare_frame(0, 1'b0);
    frame_ready[f] = ready;
    frame_vblank[f] = VBLANK_MIN;
    submit_frame(f);
    wait_started(f);
    wait_not_pending();
    f = prepare_frame(0, 1'b0);
    frame_vblank[f] = VBLANK_MIN;
    submit_frame(f);
    wait_started(f);
    $display("frame %0d of 12 lines started early at cycle %0d, active HEIGHT 16", f, frame_sof_cycle[f]);
    wait_status(ERR_SHORT_FRAME, 1'b1, "SOF before HEIGHT lines");
    write_word(ADDR_STATUS, 32'h0000_1F00);
    check_sticky(5'b0, "after clearing the short frame");

    // Correct HEIGHT, taken by the next early SOF
    write_checked(ADDR_SIZE, size, "SIZE with the frame's HEIGHT");
    request_update(ready);
    f = prepare_frame(0, 1'b1);
    frame_ready[f] = ready;
    frame_vblank[f] = VBLANK_MIN;
    submit_frame(f);
    wait_started(f);
    $display("frame %0d started early at cycle %0d with the corrected HEIGHT pending", f, frame_sof_cycle[f]);
    expect_taken(40, $sformatf("HEIGHT update at the early SOF of frame %0d", f));
    check_sticky(5'b00100, "early SOF that takes the update");
    write_word(ADDR_STATUS, 32'h0000_1F00);

    // Frames on the corrected HEIGHT
    for (int k = 0; k < 2; k++) begin
      f = prepare_frame(0, 1'b1);
      frame_vblank[f] = VBLANK_MIN;
      frame_exact[f] = 1'b1;
      submit_frame(f);
    end
    wait_all_checked();
    check_sticky(5'b0, "frames after the HEIGHT update");
  endtask

  // Fabric clock time from t to the next hclk rising edge, in (0, HCLK_PERIOD]
  function automatic real fabric_phase(input real t);
    real x = hclk_rise_time - t;
    while (x <= 0.0) x += HCLK_PERIOD;
    while (x > HCLK_PERIOD) x -= HCLK_PERIOD;
    return x;
  endfunction

  // Read STATUS in back-to-back transfers and find the fabric edge at which a bit first reads 1
  task automatic watch_status(input int bit_index, input int transfers, output longint rise_edge, output logic [4:0] seen);
    rise_edge = -1;
    seen = 5'd0;
    @(negedge hclk);
    ahb_data_phase = 1'b1;
    address_phase(1'b0, ADDR_STATUS, SIZE_WORD, TRANS_NONSEQ);
    for (int k = 0; k < transfers; k++) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("STATUS watch: hreadyout %b hresp %b", hreadyout, hresp));
      seen |= hrdata[12:8];
      check_error_bit(hrdata, "STATUS watch");
      if (hrdata[bit_index] === 1'b1 && rise_edge < 0) rise_edge = hcycle;
      if (k + 1 < transfers) address_phase(1'b0, ADDR_STATUS, SIZE_WORD, TRANS_NONSEQ);
      else bus_idle();
    end
    @(posedge hclk);
    ahb_data_phase = 1'b0;
  endtask

  // Write STATUS so that the data phase ends at the given fabric edge
  task automatic clear_at(input longint fabric_edge, input logic [31:0] mask);
    do @(negedge hclk); while (hcycle < fabric_edge - 2);
    if (hcycle != fabric_edge - 2) fail($sformatf("STATUS clear for fabric edge %0d is late", fabric_edge));
    ahb_data_phase = 1'b1;
    address_phase(1'b1, ADDR_STATUS, SIZE_WORD, TRANS_NONSEQ);
    @(negedge hclk);
    bus_idle();
    hwdata = mask;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("STATUS clear: hreadyout %b hresp %b", hreadyout, hresp));
    @(posedge hclk);
    ahb_data_phase = 1'b0;
  endtask

  // Find after how many core cycles both clocks repeat their phase
  task automatic clock_repeat(output int cycles, output longint edges);
    cycles = -1;
    edges = 0;
    for (int n = 1; n <= 4000 && cycles < 0; n++) begin
      real span = n * period_ns;
      longint whole = longint'(span / HCLK_PERIOD);
      if (span - whole * HCLK_PERIOD < 0.0005 && span - whole * HCLK_PERIOD > -0.0005) begin
        cycles = n;
        edges = whole;
      end
    end
    if (cycles < 0) fail("core and fabric clocks never return to the same phase");
  endtask

  // Sticky LONG_FRAME events at spread clock phases, each cleared around its arrival
  task automatic sticky_sweep();
    localparam int SWEEP = 24;
    int repeat_cycles;
    longint repeat_edges;
    longint event_cycle;
    longint set_edge;
    longint clear_edge;
    longint rise_edge;
    logic [4:0] seen;
    logic [31:0] value;
    real target;
    real phase;
    real distance;
    real best_distance;
    int best;
    int pixels;
    int offset;
    int collisions = 0;

    clock_repeat(repeat_cycles, repeat_edges);
    if (repeat_cycles < 0) return;
    $display("sticky sweep: clock phases repeat every %0d core cycles (%0d fabric cycles)", repeat_cycles, repeat_edges);

    for (int k = 0; k < SWEEP; k++) begin
      pixels = ((k / 6) % 2) + 1;
      offset = (k % 6) - 3;

      // Pick the cycle whose pixel phase is nearest the target
      // The targets follow the golden ratio so that every group of six
      // offsets is spread over the whole fabric period.
      target = (real'(k) + 0.5) * 0.618034;
      target = HCLK_PERIOD * (target - real'(int'(target - 0.5)));
      @(negedge clk);
      best = 8;
      best_distance = HCLK_PERIOD;
      for (int n = 8; n < 72; n++) begin
        phase = fabric_phase($realtime + n * period_ns);
        distance = (phase > target) ? phase - target : target - phase;
        if (distance > HCLK_PERIOD / 2.0) distance = HCLK_PERIOD - distance;
        if (distance < best_distance) begin
          best_distance = distance;
          best = n;
        end
      end
      phase = fabric_phase($realtime + best * period_ns);
      event_cycle = cycle + best;

      // Provoke the event and find the edge at which STATUS shows it
      stray_cycle = event_cycle;
      stray_pixels = pixels;
      while (cycle < event_cycle - 3) @(negedge clk);
      watch_status(ERR_LONG_FRAME, 16, rise_edge, seen);
      if (rise_edge < 0) begin
        fail($sformatf("sticky sweep %0d: LONG_FRAME from %0d stray pixel(s) at phase %0.2f ns was lost", k, pixels, phase));
        continue;
      end
      if (seen !== 5'b01000) fail($sformatf("sticky sweep %0d: sticky errors %b, expected LONG_FRAME alone", k, seen));
      write_word(ADDR_STATUS, 32'h0000_0800);
      check_sticky(5'b0, $sformatf("sticky sweep %0d, cleared", k));

      // Repeat the event at the same phase and clear around its arrival
      stray_cycle = event_cycle + repeat_cycles;
      stray_pixels = pixels;
      set_edge = rise_edge + repeat_edges;
      clear_edge = set_edge + offset;
      clear_at(clear_edge, 32'h0000_0800);
      do @(negedge hclk); while (hcycle < set_edge + 2 || hcycle < clear_edge + 2);
      read_word(ADDR_STATUS, value);
      $display("sticky sweep %0d: %0d stray pixel(s) %0.2f ns before a fabric edge, clear %0d cycles from the event, LONG_FRAME %b",
               k, pixels, phase, offset, value[ERR_LONG_FRAME]);
      if (offset == 0) collisions++;
      if (offset <= 0 && value[ERR_LONG_FRAME] !== 1'b1) begin
        fail($sformatf("sticky sweep %0d: LONG_FRAME lost to a clear %0d fabric cycles from the event", k, offset));
      end
      if (offset > 0 && value[ERR_LONG_FRAME] !== 1'b0) begin
        fail($sformatf("sticky sweep %0d: LONG_FRAME survives a clear %0d fabric cycles after the event", k, offset));
      end
      if (value[12:8] & ~5'b01000) fail($sformatf("sticky sweep %0d: STATUS %h shows other errors", k, value));
      write_word(ADDR_STATUS, 32'h0000_1F00);
      check_sticky(5'b0, $sformatf("sticky sweep %0d, end", k));
    end
    $display("sticky sweep: %0d events, %0d clears in the event's own fabric cycle", 2 * SWEEP, collisions);
  endtask

  // Provoke one LONG_FRAME event a few cycles from now
  task automatic stray_event(input string what);
    @(negedge clk);
    stray_cycle = cycle + 4;
    stray_pixels = 1;
    wait_status(ERR_LONG_FRAME, 1'b1, what);
  endtask

  // Sticky bits through a core reset alone and a fabric reset
  task automatic sticky_resets();
    int f;
    int damaged;
    stray_event("LONG_FRAME before a core reset");
    core_reset_hold(10);
    $display("core reset with LONG_FRAME set at cycle %0d", cycle);
    wait_status(1, 1'b1, "core in reset");
    check_sticky(5'b01000, "during a core reset alone");
    core_reset_end();
    wait_status(1, 1'b0, "core out of reset");
    check_sticky(5'b01000, "after a core reset alone");
    write_word(ADDR_STATUS, 32'h0000_1F00);

    // One toggle set and cleared before a core reset, which sets nothing
    f = prepare_frame(0, 1'b1);
    submit_frame(f);
    wait_checked(f);
    stray_event("LONG_FRAME after a core reset");
    write_word(ADDR_STATUS, 32'h0000_1F00);
    check_sticky(5'b0, "before a core reset with a toggle set");
    core_reset_hold(10);
    core_reset_end();
    wait_status(1, 1'b0, "core out of reset");
    repeat (10) @(posedge hclk);
    check_sticky(5'b0, "after a core reset with a toggle set");

    // Fabric reset clears the sticky bits
    damaged = prepare_frame(0, 1'b0);
    frame_short_row[damaged] = 2;
    frame_short_length[damaged] = slot_width[0] - 9;
    submit_frame(damaged);
    wait_sent(damaged);
    stray_event("LONG_FRAME after a short line");
    check_sticky(5'b01001, "short line and stray pixel before a fabric reset");
    fabric_reset_clears_errors("after a short line and a stray pixel");
    f = prepare_frame(0, 1'b1);
    frame_vblank[f] = VBLANK_MIN;
    submit_frame(f);
    wait_all_checked();
    check_sticky(5'b0, "frame after the fabric reset");
  endtask

  task automatic test_update();
    longint ready;
    int f;
    int slot;
    int width;
    width = slot_width[0];
    write_settings(0);
    request_update(ready);

    // Alternate settings on consecutive frames at the minimum blanking
    for (int k = 0; k < 4; k++) begin
      slot = k % 2;
      f = prepare_frame(slot, 1'b1);
      frame_ready[f] = ready;
      if (k > 0) begin
        frame_vblank[f] = VBLANK_MIN;
        frame_exact[f] = 1'b1;
      end
      submit_frame(f);
      wait_started(f);
      $display("frame %0d %s started at cycle %0d", f, slot_name[slot], frame_sof_cycle[f]);
      wait_not_pending();
      if (k < 3) begin
        write_settings(1 - slot);
        request_update(ready);
      end

      // Writes while pending are refused and change nothing
      if (k == 1) begin
        expect_error(1'b1, ADDR_CTRL, SIZE_WORD, 32'h0000_0003, "CTRL while pending");
        expect_error(1'b1, ADDR_SIZE, SIZE_WORD, 32'h0010_0010, "SIZE while pending");
        expect_error(1'b1, ADDR_NOISE, SIZE_WORD, 32'h1234_5678, "NOISE while pending");
        expect_error(1'b1, ADDR_EXP + 12'h03C, SIZE_WORD, 32'h8765_4321, "EXP while pending");
        expect_error(1'b1, ADDR_UPDATE, SIZE_WORD, 32'h0000_0001, "UPDATE while pending");
        expect_read(ADDR_UPDATE, 32'h1, 32'h1, "UPDATE reads pending");
        expect_read(ADDR_STATUS, 32'h1, 32'h1, "STATUS reads pending");
        check_staging(1 - slot, "staging after refused writes");
      end
    end

    // UPDATE written just before the SOF, which reaches the input register in
    // the first cycle that the synchronized request is high
    write_settings(0);
    wait_sent(f);
    while (cycle < frame_end_cycle[f] + v_min(width)) @(negedge clk);
    write_word(ADDR_UPDATE, 32'd1);
    @(posedge clk);
    #1;
    f = prepare_frame(0, 1'b1);
    frame_start_at[f] = cycle;
    submit_frame(f);
    wait_started(f);
    $display("frame %0d starts %0d idle cycles after the last line, right behind its UPDATE", f, frame_sof_cycle[f] - frame_end_cycle[f - 1] - 1);

    // And one more at the minimum blanking
    wait_not_pending();
    write_settings(1);
    request_update(ready);
    f = prepare_frame(1, 1'b1);
    frame_ready[f] = ready;
    frame_vblank[f] = VBLANK_MIN;
    frame_exact[f] = 1'b1;
    submit_frame(f);
    wait_all_checked();
    check_sticky(5'b0, "after the updates");
  endtask

  // Send a line of one pixel and drop rst_n for twelve cycles from inside cycle k + delay, edge k taking the pixel
  // STATUS is read about 14 fabric cycles after the release and again 40 cycles later.
  task automatic line_before_reset(input int delay, input real target, input real fraction, input string what,
                                   output real phase, output logic [31:0] soon, output logic [31:0] later);
    longint pixel_cycle;
    longint release_edge;
    realtime fall_time;
    real distance;
    real best_distance;
    int best;

    // Pick the pixel cycle whose toggle edge k + 1 is nearest the target phase
    @(negedge clk);
    best = 4;
    best_distance = HCLK_PERIOD;
    for (int n = 4; n < 68; n++) begin
      phase = fabric_phase($realtime + (n + 1.5) * period_ns);
      distance = (phase > target) ? phase - target : target - phase;
      if (distance > HCLK_PERIOD / 2.0) distance = HCLK_PERIOD - distance;
      if (distance < best_distance) begin
        best_distance = distance;
        best = n;
      end
    end
    phase = fabric_phase($realtime + (best + 1.5) * period_ns);
    pixel_cycle = cycle + best;
    stray_line = 1'b1;
    stray_cycle = pixel_cycle;
    stray_pixels = 1;

    // Drop rst_n at the given fraction of cycle k + delay
    while (cycle < pixel_cycle + delay) @(negedge clk);
    #((0.5 + fraction) * period_ns);
    rst_n = 1'b0;
    fall_time = $realtime;
    @(posedge clk);
    core_quiet = 1'b1;
    stray_line = 1'b0;

    // Release twelve cycles after the fall
    #(12.0 * period_ns - ($realtime - fall_time));
    rst_n = 1'b1;
    release_edge = hcycle;
    repeat (3) @(negedge clk);
    core_quiet = 1'b0;

    // Read STATUS soon after the release and again later
    while (hcycle < release_edge + 13) @(negedge hclk);
    bus_run(OP_READ, ADDR_STATUS, SIZE_WORD, 32'd0, EXPECT_OKAY, 1'b0, 32'd0, 32'd0, {what, ", STATUS soon after the release"});
    soon = bus_result;
    repeat (40) @(posedge hclk);
    bus_run(OP_READ, ADDR_STATUS, SIZE_WORD, 32'd0, EXPECT_OKAY, 1'b0, 32'd0, 32'd0, {what, ", STATUS later"});
    later = bus_result;
  endtask

  // SHORT_LINE from a line of one pixel against a core reset 0 to 10 cycles behind it, at spread clock phases
  task automatic line_reset_sweep();
    localparam int DELAYS = 11;
    localparam int PHASES = 6;
    int kept [DELAYS];
    int trial = 0;
    real target;
    real fraction;
    real phase;
    logic [31:0] soon;
    logic [31:0] later;
    logic [31:0] expected;

    wait_status(2, 1'b0, "frame active before the reset sweep");
    expect_read(ADDR_UPDATE, 32'h0, '1, "pending before the reset sweep");
    write_word(ADDR_STATUS, 32'h0000_1F00);
    expect_errors(5'b0, "sticky errors before the reset sweep");

    for (int delay = 0; delay < DELAYS; delay++) begin
      kept[delay] = 0;
      for (int step = 0; step < PHASES; step++) begin
        // Spread the toggle edges over the fabric period and move the fall within its cycle
        target = HCLK_PERIOD * (real'(step) + 0.5) / real'(PHASES);
        fraction = 0.35 + 0.1 * real'(trial % 4);
        line_before_reset(delay, target, fraction, $sformatf("reset sweep %0d", trial), phase, soon, later);
        $display("reset sweep %0d: fall %0d cycles after the pixel, %0.2f into its cycle, toggle edge %0.2f ns before a fabric edge, STATUS %h then %h",
                 trial, delay, fraction, phase, soon, later);
        if (soon[ERR_SHORT_LINE] === 1'b1) kept[delay]++;

        // Expect the line's error alone
        // A pixel that the reset cuts off in the cycle that holds it may lose its error.
        expected = status_expected(3'b000, 5'b00001);
        if (delay == 0 && soon[ERR_SHORT_LINE] !== 1'b1) expected = status_expected(3'b000, 5'b0);
        if (soon !== expected || later !== expected) begin
          fail($sformatf("reset sweep %0d: rst_n fell %0d cycles after a line of one pixel, toggle edge %0.2f ns before a fabric edge, STATUS reads %h then %h, expected %h",
                         trial, delay, phase, soon, later, expected));
        end

        // Clear the errors for the next trial
        write_word(ADDR_STATUS, 32'h0000_1F00);
        expect_errors(5'b0, $sformatf("reset sweep %0d, cleared", trial));
        trial++;
      end
    end
    for (int delay = 0; delay < DELAYS; delay++) begin
      $display("reset sweep: fall %0d cycles after the pixel, SHORT_LINE kept in %0d of %0d trials", delay, kept[delay], PHASES);
    end
  endtask

  // Start an unchecked frame and drop rst_n the given fraction of a cycle from edge k, which samples its SOF
  // A negative offset drops rst_n while the SOF is on the port, so the reset is already low at edge k.
  task automatic sof_at_reset(input int slot, input longint ready, input real offset, output int junk);
    longint sof_cycle;

    @(negedge clk);
    sof_cycle = (cycle + 4 > ready) ? cycle + 4 : ready;
    junk = prepare_frame(slot, 1'b0);
    frame_start_at[junk] = sof_cycle;
    submit_frame(junk);

    // Time the fall from the negedge that drives the SOF
    while (cycle < sof_cycle) @(negedge clk);
    #((0.5 + offset) * period_ns);
    rst_n = 1'b0;
    @(posedge clk);
    core_quiet = 1'b1;
    if (frame_sof_cycle[junk] != sof_cycle) fail($sformatf("SOF of frame %0d at cycle %0d, expected at %0d", junk, frame_sof_cycle[junk], sof_cycle));
  endtask

  task automatic test_core_reset();
    longint ready;
    logic [31:0] value;
    int f;
    int junk;
    int width;
    width = slot_width[0];
    write_settings(0);
    request_update(ready);
    f = prepare_frame(0, 1'b1);
    frame_ready[f] = ready;
    submit_frame(f);
    wait_started(f);

    // Core reset with an update pending, a SOF during the reset and stray pixels after it
    wait_not_pending();
    write_settings(1);
    request_update(ready);
    wait_checked(f);
    core_reset_assert();
    $display("core reset asserted with an update pending at cycle %0d", cycle);
    junk = prepare_frame(0, 1'b0);
    frame_start_at[junk] = cycle + 2;
    submit_frame(junk);
    wait_status(1, 1'b1, "core in reset");
    expect_read(ADDR_UPDATE, 32'h1, 32'h1, "UPDATE during the core reset");
    check_staging(1, "staging during the core reset");
    f = prepare_frame(1, 1'b1);
    core_reset_release(f, 24);
    read_word(ADDR_STATUS, value);
    $display("STATUS right after the core reset: %h", value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS right after the core reset reads %h, pending should be 1", value));
    wait_status(1, 1'b0, "core out of reset");

    // Pending update taken by the first SOF after the release
    wait_started(f);
    expect_taken(40, "update pending across a core reset");
    f = prepare_frame(1, 1'b1);
    frame_vblank[f] = VBLANK_MIN;
    frame_exact[f] = 1'b1;
    submit_frame(f);
    wait_checked(f);
    check_sticky(5'b0, "after stray pixels behind a core reset");

    // Core reset in mid-frame, the pixels going on through it
    f = prepare_frame(1, 1'b0);
    frame_vblank[f] = VBLANK_MIN;
    submit_frame(f);
    while (frame_pixels_sent[f] < 6 * width + 10) @(negedge clk);
    core_reset_assert();
    $display("core reset asserted in frame %0d at cycle %0d", f, cycle);
    wait_status(1, 1'b1, "core in reset");
    expect_read(ADDR_UPDATE, 32'h0, '1, "pending during a core reset in mid-frame");
    write_checked(ADDR_CTRL, set_mem[SETTINGS_WORDS][31:0], "CTRL written during a core reset");
    expect_read(ADDR_CTRL, staged_value(0, set_mem[SETTINGS_WORDS][31:0]), '1, "CTRL written during a core reset");

    // SOF in the first cycle that the core accepts, two clk edges after the release
    f = prepare_frame(1, 1'b1);
    core_reset_release(f, 2);
    expect_read(ADDR_STATUS, 32'h0, 32'h1, "pending right after a core reset in mid-frame");
    write_checked(ADDR_SIZE, set_mem[SETTINGS_WORDS + 1][31:0], "SIZE written right after a core reset");
    wait_checked(f);
    expect_read(ADDR_UPDATE, 32'h0, '1, "pending after the frame behind a core reset");
    check_sticky(5'b0, "after the core reset in mid-frame");

    // One-cycle core reset between frames, SOF in the first accepted cycle
    repeat (20) @(negedge clk);
    core_reset_hold(1);
    $display("one-cycle core reset at cycle %0d, active settings %s", cycle, slot_name[1]);
    f = prepare_frame(1, 1'b1);
    core_reset_release(f, 2);
    wait_checked(f);
    expect_read(ADDR_UPDATE, 32'h0, '1, "pending after a one-cycle core reset");

    // One-cycle core reset in mid-frame
    f = prepare_frame(1, 1'b0);
    frame_vblank[f] = VBLANK_MIN;
    submit_frame(f);
    while (frame_pixels_sent[f] < 3 * width + 7) @(negedge clk);
    core_reset_hold(1);
    $display("one-cycle core reset in frame %0d at cycle %0d", f, cycle);
    f = prepare_frame(1, 1'b1);
    core_reset_release(f, 2);
    wait_checked(f);

    // Twelve-cycle core reset, SOF in the first accepted cycle
    repeat (20) @(negedge clk);
    core_reset_hold(12);
    $display("twelve-cycle core reset ends at cycle %0d", cycle + 1);
    f = prepare_frame(1, 1'b1);
    core_reset_release(f, 2);
    wait_checked(f);
    expect_read(ADDR_UPDATE, 32'h0, '1, "pending after a twelve-cycle core reset");
    check_sticky(5'b0, "after the short core resets");

    // Settings of update_a acknowledged
    write_settings(2);
    request_update(ready);
    f = prepare_frame(2, 1'b1);
    frame_ready[f] = ready;
    frame_vblank[f] = VBLANK_MIN;
    submit_frame(f);
    wait_checked(f);
    wait_not_pending();

    // Stage SIZE and five EXP words of phase_gbrg, then a core reset without UPDATE
    write_words(1, 1, 1, "uncommitted SIZE");
    write_words(1, 6, 10, "uncommitted EXP");
    core_reset_assert();
    $display("core reset asserted with settings half staged at cycle %0d", cycle);
    wait_status(1, 1'b1, "core in reset");
    expect_read(ADDR_UPDATE, 32'h0, '1, "pending during a core reset with settings half staged");
    write_words(1, 0, 0, "CTRL during a core reset");
    write_words(1, 2, 5, "NOISE during a core reset");

    // Frame on the committed settings, the rest of the staging written while it runs
    f = prepare_frame(2, 1'b1);
    core_reset_release(f, 40);
    write_words(1, 11, 21, "EXP right after a core reset");
    check_staging(1, "staging after a core reset");
    wait_checked(f);
    expect_read(ADDR_UPDATE, 32'h0, '1, "pending after the frame on committed settings");

    // Commit the staged settings
    request_update(ready);
    f = prepare_frame(1, 1'b1);
    frame_ready[f] = ready;
    frame_vblank[f] = VBLANK_MIN;
    submit_frame(f);
    wait_checked(f);
    wait_not_pending();
    check_sticky(5'b0, "after the uncommitted settings");

    // Fabric reset alone returns staging to its defaults
    fabric_reset_pulse("alone");
    check_defaults("staging after a fabric reset alone");
    f = prepare_frame(1, 1'b1);
    frame_vblank[f] = VBLANK_MIN;
    submit_frame(f);
    wait_checked(f);

    // A later core reset alone keeps the active settings
    core_reset_hold(20);
    $display("core reset with default staging at cycle %0d", cycle);
    expect_read(ADDR_UPDATE, 32'h0, '1, "pending during a core reset with default staging");
    f = prepare_frame(1, 1'b1);
    core_reset_release(f, 30);
    wait_checked(f);
    expect_read(ADDR_UPDATE, 32'h0, '1, "pending after a core reset with default staging");
    check_defaults("staging after a core reset");

    // Errors just before a core reset are kept
    line_reset_sweep();

    // Errors in the first cycles after a core reset are recorded
    core_reset_hold(10);
    junk = prepare_frame(1, 1'b0);
    frame_rows[junk] = 1;
    frame_short_row[junk] = 0;
    frame_short_length[junk] = 1;
    core_reset_release(junk, 2);
    f = prepare_frame(1, 1'b1);
    frame_vblank[f] = H_MIN;
    submit_frame(f);
    wait_all_checked();
    check_sticky(5'b00101, "line of one pixel and short frame right after a core reset");
    write_word(ADDR_STATUS, 32'h0000_1F00);
    expect_read(ADDR_UPDATE, 32'h0, '1, "pending after the core resets");
    wait_status(2, 1'b0, "frame active after the frames");
    check_sticky(5'b0, "after the core resets");

    // Copy at the edge of a core reset
    // The fall comes 0.4 cycle after edge k, so the SOF sampled there must still copy the settings whole.
    write_settings(2);
    request_update(ready);
    sof_at_reset(2, ready, 0.4, junk);
    $display("core reset falls 0.4 cycle after edge %0d, which takes the SOF of frame %0d, %s pending", frame_sof_cycle[junk] + 1, junk, slot_name[2]);
    wait_status(1, 1'b1, "core in reset after a SOF at its last edge");
    expect_taken(8, "update at a SOF on the last edge before a core reset");
    expect_read(ADDR_STATUS, 32'h2, 32'h3, "STATUS in a core reset after the copy");
    f = prepare_frame(2, 1'b1);
    core_reset_release(f, 2);
    expect_read(ADDR_UPDATE, 32'h0, '1, "pending right after a core reset that took the update");
    wait_checked(f);

    // Fall 0.3 cycle before edge k, the SOF on the port
    wait_all_checked();
    write_settings(1);
    request_update(ready);
    sof_at_reset(1, ready, -0.3, junk);
    $display("core reset falls 0.3 cycle before edge %0d, with the SOF of frame %0d on the port, %s pending", frame_sof_cycle[junk] + 1, junk, slot_name[1]);
    wait_status(1, 1'b1, "core in reset with a SOF on the port");
    expect_read(ADDR_UPDATE, 32'h1, '1, "pending in a core reset that met a SOF");
    repeat (16) @(posedge hclk);
    expect_read(ADDR_STATUS, 32'h3, 32'h3, "STATUS late in a core reset that met a SOF");
    f = prepare_frame(1, 1'b1);
    core_reset_release(f, 2);
    wait_started(f);
    expect_taken(40, "update pending across a core reset that met a SOF");
    wait_all_checked();
    check_sticky(5'b0, "after the copies at the edge of a core reset");
  endtask

  task automatic fabric_reset_hold();
    repeat (3) @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("hreadyout low or hresp high during the fabric reset");
  endtask

  // Pulse hresetn and watch STATUS from the first transfer after the release
  task automatic fabric_reset_clears_errors(input string what);
    @(negedge hclk);
    hresetn = 1'b0;
    $display("fabric reset asserted %s at cycle %0d", what, cycle);
    fabric_reset_hold();
    @(negedge hclk);
    hresetn = 1'b1;
    bus_run(OP_READ_NOW, ADDR_STATUS, SIZE_WORD, 32'd0, EXPECT_OKAY, 1'b1, 32'd0, 32'h0000_1F09,
            {"STATUS in the first cycle after the fabric reset ", what});
    for (int k = 0; k < 5; k++) begin
      expect_read(ADDR_STATUS, 32'd0, 32'h0000_1F09, {"STATUS soon after the fabric reset ", what});
    end
    repeat (40) @(posedge hclk);
    expect_read(ADDR_STATUS, 32'd0, 32'h0000_1F09, {"STATUS well after the fabric reset ", what});
  endtask

  task automatic test_fabric_reset();
    longint ready;
    logic [31:0] value;
    int f;
    int damaged;
    int width;
    width = slot_width[0];
    write_settings(0);
    request_update(ready);
    f = prepare_frame(0, 1'b1);
    frame_ready[f] = ready;
    submit_frame(f);
    f = prepare_frame(0, 1'b1);
    frame_vblank[f] = VBLANK_MIN;
    frame_exact[f] = 1'b1;
    submit_frame(f);

    // Fabric reset while pixels flow, with a write presented during it
    while (frame_pixels_sent[f] < 4 * width) @(negedge clk);
    @(negedge hclk);
    hresetn = 1'b0;
    $display("fabric reset asserted at cycle %0d", cycle);
    address_phase(1'b1, ADDR_SIZE, SIZE_WORD, TRANS_NONSEQ);
    @(negedge hclk);
    bus_idle();
    hwdata = 32'h0010_0010;
    fabric_reset_hold();

    // First transfer after the release
    @(negedge hclk);
    hresetn = 1'b1;
    write_read_now(ADDR_CTRL, 32'h0000_0003, "CTRL write and read in the first cycles after the fabric reset");
    expect_read(ADDR_CTRL, 32'h0000_0003, '1, "CTRL written in the first cycle after the fabric reset");
    for (int word = 1; word < SETTINGS_WORDS; word++) begin
      expect_read(settings_address(word), default_word(word), '1, "staging after the fabric reset");
    end
    expect_read(ADDR_STATUS, 32'h0000_0000, 32'h0000_1F09, "STATUS after the fabric reset");

    // Active settings survive the fabric reset
    f = prepare_frame(0, 1'b1);
    frame_vblank[f] = VBLANK_MIN;
    submit_frame(f);
    wait_sent(f);

    // Fabric reset while pending, the SOF in the same core cycle. The core
    // still sees the request for two clk edges, so this SOF must copy the
    // values staged before the UPDATE, never the defaults or a mix.
    write_settings(1);
    request_update(ready);
    f = prepare_frame(1, 1'b1);
    while (cycle < frame_end_cycle[f - 1] + v_min(width) + 1) @(negedge clk);
    frame_start_at[f] = cycle + 1;
    submit_frame(f);
    @(negedge clk);
    hresetn = 1'b0;
    $display("fabric reset asserted with the SOF of frame %0d at cycle %0d", f, cycle);
    fabric_reset_hold();
    @(negedge hclk);
    hresetn = 1'b1;
    expect_read_now(ADDR_CTRL, RESET_CTRL, "CTRL read in the first cycle after the fabric reset");
    wait_not_pending();
    check_defaults("staging after the fabric reset while pending");
    wait_checked(f);

    // Copied settings stay active
    f = prepare_frame(1, 1'b1);
    frame_vblank[f] = VBLANK_MIN;
    submit_frame(f);
    wait_all_checked();
    check_sticky(5'b0, "after the fabric resets");

    // Short line, then a fabric reset
    damaged = prepare_frame(1, 1'b0);
    frame_vblank[damaged] = VBLANK_MIN;
    frame_short_row[damaged] = 2;
    frame_short_length[damaged] = width - 9;
    f = prepare_frame(1, 1'b1);
    frame_vblank[f] = VBLANK_MIN;
    submit_frame(damaged);
    submit_frame(f);
    wait_all_checked();
    check_sticky(5'b00001, "short line before a fabric reset");
    fabric_reset_clears_errors("after a short line");

    // Long line and short frame, then a fabric reset
    damaged = prepare_frame(1, 1'b0);
    frame_vblank[damaged] = VBLANK_MIN;
    frame_long_row[damaged] = 3;
    frame_long_extra[damaged] = 4;
    frame_rows[damaged] = 7;
    f = prepare_frame(1, 1'b1);
    frame_vblank[f] = H_MIN;
    submit_frame(damaged);
    submit_frame(f);
    wait_all_checked();
    check_sticky(5'b00110, "long line and short frame after the earlier fabric reset");
    fabric_reset_clears_errors("after a long line and a short frame");
  endtask

  // Program a case right after the hresetn release, rst_n following the given number of cycles later
  task automatic power_up_program(input int slot, input int delay);
    longint ready;
    longint release_cycle;
    logic [31:0] value;
    int f;
    release_cycle = cycle + delay;
    if (rst_n) $display("fabric reset released at cycle %0d, after the core reset", cycle);
    else $display("fabric reset released at cycle %0d, core reset to follow %0d cycles later", cycle, delay);
    fork
      begin
        if (!rst_n) begin
          do @(negedge clk); while (cycle < release_cycle);
          rst_n = 1'b1;
          $display("core reset released at cycle %0d", cycle);
        end
        repeat (3) @(negedge clk);
        core_quiet = 1'b0;
      end
      begin
        read_word(ADDR_STATUS, value);
        if (value[0] !== 1'b0 || value[12:8] !== 5'd0) fail($sformatf("STATUS after power-up reads %h", value));
        if (rst_n === 1'b0 && value[1] !== 1'b1) fail($sformatf("STATUS reads %h while the core reset is asserted", value));
        check_defaults("staging after power-up");
        expect_read(ADDR_UPDATE, 32'h0, '1, "pending after power-up");
        write_words(slot, 0, SETTINGS_WORDS - 1, "settings after power-up");
        expect_read(ADDR_UPDATE, 32'h0, '1, "pending before the first UPDATE");
        write_checked(ADDR_UPDATE, 32'h1, "first UPDATE after power-up");
        if (rst_n) $display("UPDATE written at cycle %0d, after the core reset", cycle);
        else $display("UPDATE written at cycle %0d, during the core reset", cycle);
        @(posedge clk);
        @(negedge clk);
        ready = cycle;
      end
    join

    // First frame on the written settings
    f = prepare_frame(slot, 1'b1);
    frame_ready[f] = ready;
    submit_frame(f);
    wait_started(f);
    expect_taken(40, $sformatf("first update after power-up, frame %0d", f));
    wait_checked(f);
    check_sticky(5'b0, "first frame after power-up");
  endtask

  // Assert both resets together, then release hresetn first
  task automatic power_up_again(input int slot, input int delay);
    wait_all_checked();
    @(negedge hclk);
    core_quiet = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("both resets asserted at cycle %0d", cycle);
    fabric_reset_hold();
    @(negedge hclk);
    hresetn = 1'b1;
    power_up_program(slot, delay);
  endtask

  // Assert both resets together, then release rst_n first
  task automatic power_up_core_first(input int slot, input int fabric_cycles);
    wait_all_checked();
    @(negedge hclk);
    core_quiet = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("both resets asserted at cycle %0d, core reset released first", cycle);
    fabric_reset_hold();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (fabric_cycles) @(negedge hclk);
    hresetn = 1'b1;
    power_up_program(slot, 0);
  endtask

  task automatic test_power_up();
    longint ready;
    int f;

    // Power-up from time zero, then with varied core reset releases
    power_up_program(0, 30);
    power_up_again(1, 0);
    power_up_again(0, 3);
    power_up_again(1, 12);
    power_up_again(0, 24);
    power_up_again(1, 250);
    power_up_core_first(0, 5);

    // Both resets together return the active WIDTH to 1280, so lines of 40 pixels are short
    wait_all_checked();
    @(negedge hclk);
    core_quiet = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("both resets asserted at cycle %0d, no update to follow", cycle);
    fabric_reset_hold();
    @(negedge hclk);
    hresetn = 1'b1;
    core_reset_end();
    f = prepare_frame(0, 1'b0);
    submit_frame(f);
    wait_sent(f);

    // Let the last line's error cross to the fabric side before the clear
    repeat (20) @(negedge clk);
    check_sticky(5'b00001, "frame of 40-pixel lines on the reset settings");
    write_word(ADDR_STATUS, 32'h0000_1F00);
    write_settings(0);
    request_update(ready);
    f = prepare_frame(0, 1'b1);
    frame_ready[f] = ready;
    frame_vblank[f] = H_MIN;
    submit_frame(f);
    wait_checked(f);
    check_sticky(5'b00100, "SOF before the 960 lines of the reset HEIGHT");
    write_word(ADDR_STATUS, 32'h0000_1F00);

    // Core reset alone raises no request and refuses no staging write
    core_reset_hold(10);
    $display("core reset alone at cycle %0d", cycle);
    wait_status(1, 1'b1, "core in reset");
    expect_read(ADDR_UPDATE, 32'h0, '1, "pending during a core reset alone");
    write_words(1, 0, 10, "staging during a core reset alone");
    f = prepare_frame(0, 1'b1);
    core_reset_release(f, 30);
    expect_read(ADDR_UPDATE, 32'h0, '1, "pending right after a core reset alone");
    write_words(1, 11, SETTINGS_WORDS - 1, "staging right after a core reset alone");
    check_staging(1, "staging written around a core reset");
    wait_checked(f);

    // Commit the settings written around the reset
    request_update(ready);
    f = prepare_frame(1, 1'b1);
    frame_ready[f] = ready;
    frame_vblank[f] = VBLANK_MIN;
    submit_frame(f);
    wait_all_checked();
    wait_not_pending();
    check_sticky(5'b0, "after the power-ups");

    // In test mode the core reset alone also returns the settings to their reset values
    test_mode = 1'b1;
    core_reset_hold(4);
    $display("core reset alone in test mode at cycle %0d", cycle);
    core_reset_end();
    test_mode = 1'b0;
    f = prepare_frame(0, 1'b0);
    submit_frame(f);
    wait_sent(f);
    repeat (20) @(negedge clk);
    check_sticky(5'b00001, "frame of 40-pixel lines after a core reset in test mode");
    write_word(ADDR_STATUS, 32'h0000_1F00);
    write_settings(0);
    request_update(ready);
    f = prepare_frame(0, 1'b1);
    frame_ready[f] = ready;
    frame_vblank[f] = H_MIN;
    submit_frame(f);
    wait_checked(f);
    check_sticky(5'b00100, "SOF before the 960 lines of the reset HEIGHT after test mode");
    write_word(ADDR_STATUS, 32'h0000_1F00);

    // Leave the LONG_FRAME toggle at 1 in test mode
    // The test-mode core reset above returned the toggles to 0. SHORT_FRAME
    // has toggled once since and no stray pixel has come, so one stray pixel
    // leaves both toggles at 1.
    test_mode = 1'b1;
    stray_event("LONG_FRAME before a fabric reset in test mode");
    write_then_read_status(32'h0000_0800, 5'b0, "LONG_FRAME cleared before a fabric reset in test mode");

    // Fabric reset alone in test mode
    @(negedge hclk);
    hresetn = 1'b0;
    $display("fabric reset alone in test mode at cycle %0d, SHORT_FRAME and LONG_FRAME toggles at 1", cycle);
    fabric_reset_hold();
    @(negedge hclk);
    hresetn = 1'b1;

    // Expect CORE_RESET for the first two cycles and no error raised again
    // CORE_RESET's synchronizer restarts at 1 inside the fill, while the held toggles cross.
    bus_run(OP_READ_NOW, ADDR_STATUS, SIZE_WORD, 32'd0, EXPECT_OKAY, 1'b1, status_expected(3'b010, 5'b0), '1,
            "STATUS in the first cycle after a fabric reset in test mode");
    for (int k = 0; k < 5; k++) begin
      expect_read(ADDR_STATUS, status_expected(3'b000, 5'b0), '1, "STATUS soon after a fabric reset in test mode");
    end
    repeat (20) @(posedge hclk);
    expect_read(ADDR_STATUS, status_expected(3'b000, 5'b0), '1, "STATUS 20 cycles after a fabric reset in test mode");
    $display("no sticky bit after the fabric reset in test mode at cycle %0d", cycle);

    // Record a new LONG_FRAME after the fill
    // Its event returns the toggle to 0, so it is seen only if the reference took the 1.
    stray_event("LONG_FRAME after a fabric reset in test mode");
    expect_errors(5'b01000, "LONG_FRAME after a fabric reset in test mode");
    write_then_read_status(32'h0000_0800, 5'b0, "LONG_FRAME cleared after a fabric reset in test mode");
    test_mode = 1'b0;
  endtask

  task automatic test_ahb();
    longint ready;
    logic [31:0] value;
    logic [31:0] pattern;
    int f;
    logic [11:0] unmapped [10] = '{12'h010, 12'h014, 12'h0FC, 12'h110, 12'h1FC, 12'h240, 12'h2FC, 12'h300, 12'h800, 12'hFFC};
    logic [31:0] size_written [8] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0007_0007, 32'h0008_0601, 32'h07FF_0600,
                                      32'h0010_0009, 32'h0008_05FF, 32'h0123_0456};
    logic [31:0] size_read [8] = '{32'h0008_0008, 32'h07FF_0600, 32'h0008_0008, 32'h0008_0600, 32'h07FF_0600,
                                   32'h0010_0009, 32'h0008_05FF, 32'h0123_0456};


    // Reset values
    check_defaults("reset value");
    expect_read(ADDR_UPDATE, 32'h0, '1, "UPDATE reset value");
    expect_read(ADDR_STATUS, status_expected(3'b000, 5'b0), '1, "STATUS reset value");

    // CTRL and SIZE
    write_word(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, 32'h7, '1, "CTRL unwritten bits");
    write_word(ADDR_CTRL, 32'h0);
    expect_read(ADDR_CTRL, 32'h0, '1, "CTRL");
    for (int i = 0; i < 8; i++) begin
      write_word(ADDR_SIZE, size_written[i]);
      expect_read(ADDR_SIZE, size_read[i], '1, $sformatf("SIZE written %h", size_written[i]));
    end

    // Tables
    for (int word = 2; word < SETTINGS_WORDS; word++) begin
      write_word(settings_address(word), 32'hA5C3_0F01 ^ (32'(word) * 32'h0101_0101));
    end
    for (int word = 2; word < SETTINGS_WORDS; word++) begin
      expect_read(settings_address(word), 32'hA5C3_0F01 ^ (32'(word) * 32'h0101_0101), '1, "table pattern");
    end
    for (int word = 2; word < SETTINGS_WORDS; word++) begin
      write_word(settings_address(word), ~(32'hA5C3_0F01 ^ (32'(word) * 32'h0101_0101)));
    end
    for (int word = 2; word < SETTINGS_WORDS; word++) begin
      expect_read(settings_address(word), ~(32'hA5C3_0F01 ^ (32'(word) * 32'h0101_0101)), '1, "inverted table pattern");
    end

    // Write and read in back-to-back transfers
    @(negedge hclk);
    write_read_now(ADDR_CTRL, 32'h0000_0005, "CTRL read right after its write");
    @(negedge hclk);
    write_read_now(ADDR_EXP + 12'h020, 32'h1357_9BDF, "EXP word 8 read right after its write");

    // ERROR for sizes other than a word, leaving the register unchanged
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b1, ADDR_CTRL, 3'(size), 32'h0000_0002, "write size");
        expect_error(1'b0, ADDR_CTRL, 3'(size), 32'h0, "read size");
      end
    end
    expect_error(1'b1, ADDR_STATUS, 3'b001, 32'hFFFF_FFFF, "STATUS write size");
    expect_read(ADDR_CTRL, 32'h5, '1, "CTRL after refused sizes");

    // ERROR for unaligned addresses
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, ADDR_CTRL + 12'(offset), SIZE_WORD, 32'h0000_0002, "unaligned write");
      expect_error(1'b0, ADDR_SIZE + 12'(offset), SIZE_WORD, 32'h0, "unaligned read");
    end
    expect_error(1'b1, ADDR_NOISE + 12'h006, SIZE_WORD, 32'h0, "unaligned NOISE write");
    expect_error(1'b1, ADDR_EXP + 12'h00B, SIZE_WORD, 32'h0, "unaligned EXP write");
    expect_read(ADDR_CTRL, 32'h5, '1, "CTRL after unaligned writes");

    // ERROR for unmapped offsets
    for (int i = 0; i < 10; i++) begin
      expect_error(1'b1, unmapped[i], SIZE_WORD, 32'hFFFF_FFFF, "unmapped write");
      expect_error(1'b0, unmapped[i], SIZE_WORD, 32'h0, "unmapped read");
    end

    // Transfers that are not taken
    @(negedge hclk);
    address_phase(1'b1, ADDR_CTRL, SIZE_WORD, TRANS_NONSEQ);
    hsel = 1'b0;
    @(negedge hclk);
    bus_idle();
    hwdata = 32'h1;
    @(negedge hclk);
    address_phase(1'b1, ADDR_CTRL, SIZE_WORD, TRANS_IDLE);
    @(negedge hclk);
    bus_idle();
    hwdata = 32'h2;
    @(negedge hclk);
    address_phase(1'b1, ADDR_CTRL, SIZE_WORD, TRANS_BUSY);
    @(negedge hclk);
    bus_idle();
    hwdata = 32'h3;
    @(negedge hclk);
    address_phase(1'b1, ADDR_CTRL, SIZE_WORD, TRANS_NONSEQ);
    other_ready = 1'b0;
    @(negedge hclk);
    bus_idle();
    other_ready = 1'b1;
    hwdata = 32'h4;
    expect_read(ADDR_CTRL, 32'h5, '1, "CTRL after transfers that are not taken");

    // UPDATE and STATUS writes
    write_word(ADDR_UPDATE, 32'hFFFF_FFFE);
    expect_read(ADDR_UPDATE, 32'h0, '1, "UPDATE after writing bit 0 low");
    write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, status_expected(3'b000, 5'b0), '1, "STATUS after writing ones");

    // A staging write right behind an UPDATE write is refused
    write_settings(0);
    bus_run(OP_UPDATE_WRITE, ADDR_CTRL, SIZE_WORD, set_mem[0][31:0] ^ 32'h1, EXPECT_ERROR, 1'b0, 32'd0, 32'd0, "CTRL right after UPDATE");
    expect_read(ADDR_UPDATE, 32'h1, '1, "UPDATE reads pending");
    check_staging(0, "staging after a write right behind UPDATE");
    f = prepare_frame(0, 1'b1);
    submit_frame(f);
    wait_checked(f);
    wait_not_pending();

    // Pending refuses writes to the settings
    write_settings(0);
    check_staging(0, "staging written");
    request_update(ready);
    expect_read(ADDR_UPDATE, 32'h1, '1, "UPDATE reads pending");
    expect_read(ADDR_STATUS, status_expected(3'b001, 5'b0), '1, "STATUS while pending");
    expect_error(1'b1, ADDR_CTRL, SIZE_WORD, 32'h0, "CTRL while pending");
    expect_error(1'b1, ADDR_SIZE, SIZE_WORD, 32'h0, "SIZE while pending");
    expect_error(1'b1, ADDR_NOISE + 12'h00C, SIZE_WORD, 32'h0, "NOISE while pending");
    expect_error(1'b1, ADDR_EXP + 12'h03C, SIZE_WORD, 32'h0, "EXP while pending");
    expect_error(1'b1, ADDR_UPDATE, SIZE_WORD, 32'h1, "UPDATE while pending");
    write_word(ADDR_STATUS, 32'h0000_1F00);
    expect_error(1'b1, ADDR_CTRL, 3'b000, 32'h0, "byte write while pending");
    check_staging(0, "staging after refused writes");

    // Frame active during a frame
    f = prepare_frame(0, 1'b1);
    frame_ready[f] = ready;
    submit_frame(f);
    wait_started(f);
    wait_status(2, 1'b1, "frame active");
    wait_not_pending();
    pattern = set_mem[0][31:0] ^ 32'h1;
    write_word(ADDR_CTRL, pattern);
    expect_read(ADDR_CTRL, pattern & 32'h7, '1, "CTRL written during a frame");
    wait_checked(f);
    wait_status(2, 1'b0, "frame active after the frame");
    read_word(ADDR_STATUS, value);
    if (value !== status_expected(3'b000, 5'b0)) fail($sformatf("STATUS after the frame reads %h", value));
    wait_all_checked();
  endtask

  // Read STATUS and compare bits 31:3
  task automatic expect_errors(input logic [4:0] sticky, input string what);
    expect_read(ADDR_STATUS, status_expected(3'b000, sticky), 32'hFFFF_FFF8, what);
  endtask

  // Write STATUS and read it in the transfer right behind the write
  task automatic write_then_read_status(input logic [31:0] data, input logic [4:0] sticky, input string what);
    @(negedge hclk);
    bus_run(OP_WRITE_READ, ADDR_STATUS, SIZE_WORD, data, EXPECT_OKAY, 1'b1, status_expected(3'b000, sticky), 32'hFFFF_FFF8, what);
  endtask

  // One error alone from a damaged frame and the clean frame after it
  task automatic error_bit_alone(input int damaged, input int clean, input int error_bit, input logic [31:0] clear, input string what);
    logic [4:0] sticky;
    sticky = 5'(1 << (error_bit - 8));
    submit_frame(damaged);
    submit_frame(clean);
    wait_checked(clean);
    $display("%s: sticky errors %b at cycle %0d", what, sticky, cycle);
    expect_errors(sticky, {what, " alone"});

    // Write ones that clear nothing
    write_word(ADDR_STATUS, 32'h0000_0008);
    expect_errors(sticky, {what, ", after writing bit 3 alone"});
    write_word(ADDR_STATUS, ~32'h0000_1F00);
    expect_errors(sticky, {what, ", after writing ones outside the sticky bits"});

    // Clear it and read in the next transfer
    write_then_read_status(clear, 5'b0, {what, ", read right after its clear"});
  endtask

  // STATUS transfers back to back, the third a write whose clear acts at fabric edge clear_edge.
  // Read k returns the state after fabric edge edges[k].
  task automatic clear_among_reads(input longint clear_edge, input logic [31:0] mask,
                                   output logic [31:0] words [5], output longint edges [5]);
    int reads = 0;
    do @(negedge hclk); while (hcycle < clear_edge - 4);
    if (hcycle != clear_edge - 4) fail($sformatf("STATUS clear for fabric edge %0d is late", clear_edge));
    ahb_data_phase = 1'b1;
    for (int t = 0; t < 6; t++) begin
      address_phase(t == 2, ADDR_STATUS, SIZE_WORD, TRANS_NONSEQ);
      if (t == 3) hwdata = mask;
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("STATUS around a clear: hreadyout %b hresp %b", hreadyout, hresp));
      if (t != 2) begin
        words[reads] = hrdata;
        edges[reads] = hcycle;
        reads++;
      end
    end
    bus_idle();
    @(posedge hclk);
    ahb_data_phase = 1'b0;
  endtask

  // Meet one LONG_FRAME event with a STATUS clear and check every read around them
  task automatic clear_against_event(input longint event_cycle, input longint set_edge, input int offset,
                                     input logic [31:0] mask, input logic [4:0] start, input string what);
    logic [31:0] words [5];
    longint edges [5];
    logic [4:0] expected;
    string trace = "";
    longint clear_edge = set_edge + offset;
    if (cycle >= event_cycle) fail($sformatf("%s: event at cycle %0d is already past", what, event_cycle));
    stray_cycle = event_cycle;
    stray_pixels = 1;
    clear_among_reads(clear_edge, mask, words, edges);

    // Step a model of the sticky bits, in which the event wins over a clear at its own edge
    expected = start;
    for (int k = 0; k < 5; k++) begin
      if (k > 0) begin
        for (longint edge_index = edges[k - 1] + 1; edge_index <= edges[k]; edge_index++) begin
          if (edge_index == clear_edge) expected &= ~mask[12:8];
          if (edge_index == set_edge) expected[ERR_LONG_FRAME - 8] = 1'b1;
        end
      end
      check_error_bit(words[k], what);
      if (words[k][12:8] !== expected || words[k][STATUS_ERROR] !== |expected) begin
        fail($sformatf("%s: STATUS after fabric edge %0d reads %h, expected sticky errors %b and ERROR %b",
                       what, edges[k], words[k], expected, |expected));
      end
      trace = {trace, $sformatf(" %0d:%b", edges[k] - set_edge, words[k][STATUS_ERROR])};
    end
    $display("%s: clear %0d cycles from the event, ERROR read at edges from the event%s", what, offset, trace);
  endtask

  // LONG_FRAME events from stray pixels, each met by a clear at a known fabric edge
  task automatic error_bit_events();
    int repeat_cycles;
    longint repeat_edges;
    longint event_cycle;
    longint rise_edge;
    logic [4:0] seen;
    int damaged;
    int clean;

    clock_repeat(repeat_cycles, repeat_edges);
    if (repeat_cycles < 0) return;

    // Short line, cleared later as a LONG_FRAME event arrives
    damaged = prepare_frame(0, 1'b0);
    frame_vblank[damaged] = VBLANK_MIN;
    frame_short_row[damaged] = 2;
    frame_short_length[damaged] = slot_width[0] - 9;
    clean = prepare_frame(0, 1'b1);
    frame_vblank[clean] = VBLANK_MIN;
    submit_frame(damaged);
    submit_frame(clean);
    wait_checked(clean);
    expect_errors(5'b00001, "short line before the stray pixels");

    // Find the fabric edge that takes a stray pixel's LONG_FRAME
    @(negedge clk);
    event_cycle = cycle + 12;
    stray_cycle = event_cycle;
    stray_pixels = 1;
    while (cycle < event_cycle - 3) @(negedge clk);
    watch_status(ERR_LONG_FRAME, 16, rise_edge, seen);
    if (rise_edge < 0) begin
      fail("LONG_FRAME from a stray pixel was lost");
      return;
    end
    if (seen !== 5'b01001) fail($sformatf("stray pixel after a short line: sticky errors %b, expected 01001", seen));
    $display("stray pixel at cycle %0d sets LONG_FRAME at fabric edge %0d, phases repeat every %0d core cycles",
             event_cycle, rise_edge, repeat_cycles);
    write_then_read_status(32'h0000_0800, 5'b00001, "LONG_FRAME cleared, SHORT_LINE left");

    // Repeat the event at the same phase against each clear
    clear_against_event(event_cycle + repeat_cycles, rise_edge + repeat_edges, 0, 32'h0000_0100, 5'b00001,
                        "SHORT_LINE cleared as LONG_FRAME arrives");
    write_then_read_status(32'h0000_0800, 5'b0, "LONG_FRAME cleared after the meeting");
    clear_against_event(event_cycle + 2 * repeat_cycles, rise_edge + 2 * repeat_edges, 0, 32'h0000_0800, 5'b0,
                        "LONG_FRAME cleared as its event arrives");
    write_then_read_status(32'h0000_0800, 5'b0, "LONG_FRAME cleared after its event won");
    clear_against_event(event_cycle + 3 * repeat_cycles, rise_edge + 3 * repeat_edges, -1, 32'h0000_0808, 5'b0,
                        "LONG_FRAME cleared one cycle before its event");
    write_then_read_status(32'h0000_0800, 5'b0, "LONG_FRAME cleared after its event");
    clear_against_event(event_cycle + 4 * repeat_cycles, rise_edge + 4 * repeat_edges, 1, 32'h0000_0800, 5'b0,
                        "LONG_FRAME cleared one cycle after its event");
    clear_against_event(event_cycle + 5 * repeat_cycles, rise_edge + 5 * repeat_edges, 0, 32'h0000_1F08, 5'b0,
                        "every sticky bit and bit 3 written as LONG_FRAME arrives");
    write_then_read_status(32'h0000_1F00, 5'b0, "LONG_FRAME cleared after the last meeting");
  endtask

  // Release the core reset at a fabric clock negedge and read STATUS from the next fabric edge
  task automatic core_release_read(input logic [4:0] sticky, input string what);
    @(negedge hclk);
    rst_n = 1'b1;
    $display("core reset released at cycle %0d, STATUS read from the next fabric edge", cycle);
    bus_run(OP_READ_NOW, ADDR_STATUS, SIZE_WORD, 32'd0, EXPECT_OKAY, 1'b1, status_expected(3'b000, sticky),
            32'hFFFF_FFF8, what);
    repeat (3) @(negedge clk);
    core_quiet = 1'b0;
  endtask

  // ERROR through a core reset alone and a fabric reset
  task automatic error_bit_resets();
    int f;

    // A core reset keeps the errors
    stray_event("LONG_FRAME before a core reset");
    core_reset_hold(10);
    $display("core reset with LONG_FRAME set at cycle %0d", cycle);
    wait_status(1, 1'b1, "core in reset");
    expect_errors(5'b01000, "ERROR during a core reset");
    core_release_read(5'b01000, "ERROR in the first cycle after a core reset");
    wait_status(1, 1'b0, "core out of reset");
    expect_errors(5'b01000, "ERROR after a core reset");
    write_then_read_status(32'h0000_0800, 5'b0, "LONG_FRAME cleared after a core reset");

    // A core reset with a toggle set sets nothing
    // Stray pixels count only once a frame has started after the reset.
    f = prepare_frame(0, 1'b1);
    submit_frame(f);
    wait_checked(f);
    stray_event("LONG_FRAME before a core reset with its toggle set");
    write_then_read_status(32'h0000_0800, 5'b0, "LONG_FRAME cleared before a core reset");
    core_reset_hold(10);
    $display("core reset with a toggle set at cycle %0d", cycle);
    wait_status(1, 1'b1, "core in reset");
    expect_errors(5'b0, "ERROR during a core reset with a toggle set");
    core_release_read(5'b0, "ERROR in the first cycle after a core reset with a toggle set");
    wait_status(1, 1'b0, "core out of reset");
    repeat (10) @(posedge hclk);
    expect_errors(5'b0, "ERROR after a core reset with a toggle set");

    // A fabric reset clears the errors
    f = prepare_frame(0, 1'b1);
    submit_frame(f);
    wait_checked(f);
    stray_event("LONG_FRAME before a fabric reset");
    expect_errors(5'b01000, "ERROR before a fabric reset");
    fabric_reset_clears_errors("with LONG_FRAME set");

    // Clean frame on the active settings
    f = prepare_frame(0, 1'b1);
    submit_frame(f);
    wait_all_checked();
    expect_errors(5'b0, "ERROR after the resets");
  endtask

  task automatic test_status_error();
    longint ready;
    int width;
    int clean;
    int damaged;
    width = slot_width[0];

    // Reset value, and writes that set nothing
    expect_errors(5'b0, "STATUS reset value");
    write_then_read_status(32'h0000_0008, 5'b0, "ERROR after writing bit 3 alone");
    write_then_read_status(32'hFFFF_FFFF, 5'b0, "ERROR after writing ones");

    // Clean frame first
    write_settings(0);
    request_update(ready);
    clean = prepare_frame(0, 1'b1);
    frame_ready[clean] = ready;
    submit_frame(clean);
    wait_checked(clean);
    expect_errors(5'b0, "clean frame");

    // Short line
    damaged = prepare_frame(0, 1'b0);
    frame_vblank[damaged] = VBLANK_MIN;
    frame_short_row[damaged] = 4;
    frame_short_length[damaged] = width - 17;
    clean = prepare_frame(0, 1'b1);
    frame_vblank[clean] = VBLANK_MIN;
    error_bit_alone(damaged, clean, ERR_SHORT_LINE, 32'h0000_0100, "short line");

    // Long line
    damaged = prepare_frame(0, 1'b0);
    frame_vblank[damaged] = VBLANK_MIN;
    frame_long_row[damaged] = 3;
    frame_long_extra[damaged] = 5;
    clean = prepare_frame(0, 1'b1);
    frame_vblank[clean] = VBLANK_MIN;
    error_bit_alone(damaged, clean, ERR_LONG_LINE, 32'h0000_0208, "long line");

    // Short frame
    damaged = prepare_frame(0, 1'b0);
    frame_vblank[damaged] = VBLANK_MIN;
    frame_rows[damaged] = 7;
    clean = prepare_frame(0, 1'b1);
    frame_vblank[clean] = H_MIN;
    error_bit_alone(damaged, clean, ERR_SHORT_FRAME, 32'h0000_0400, "short frame");

    // Long frame
    damaged = prepare_frame(0, 1'b1);
    frame_vblank[damaged] = VBLANK_MIN;
    frame_extra_line[damaged] = 1'b1;
    clean = prepare_frame(0, 1'b1);
    frame_vblank[clean] = VBLANK_MIN;
    error_bit_alone(damaged, clean, ERR_LONG_FRAME, 32'hFFFF_FFFF, "long frame");

    // SOF one cycle before the minimum vertical blanking
    damaged = prepare_frame(0, 1'b0);
    frame_vblank[damaged] = VBLANK_MIN;
    clean = prepare_frame(0, 1'b1);
    frame_vblank[clean] = v_min(width) - 1;
    error_bit_alone(damaged, clean, ERR_SOF_FLUSH, 32'h0000_1F00, "SOF one cycle early");

    // Two errors, cleared one at a time
    damaged = prepare_frame(0, 1'b0);
    frame_vblank[damaged] = VBLANK_MIN;
    frame_long_row[damaged] = 3;
    frame_long_extra[damaged] = 4;
    frame_rows[damaged] = 7;
    clean = prepare_frame(0, 1'b1);
    frame_vblank[clean] = H_MIN;
    submit_frame(damaged);
    submit_frame(clean);
    wait_checked(clean);
    $display("long line and short frame: sticky errors 00110 at cycle %0d", cycle);
    expect_errors(5'b00110, "long line and short frame");
    write_then_read_status(32'h0000_0200, 5'b00100, "LONG_LINE cleared, SHORT_FRAME left");
    write_then_read_status(32'hFFFF_E0FF, 5'b00100, "SHORT_FRAME left after writing ones outside the sticky bits");
    write_then_read_status(32'h0000_0400, 5'b0, "SHORT_FRAME cleared last");

    error_bit_events();
    error_bit_resets();
  endtask

  // Main sequence
  initial begin : sequence_main
    static int seed = 1;
    static string case_names [$];
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    $display("test %s, core clock %0.3f ns, seed %0d", test_name, period_ns, seed);

    // Apply both resets, then release the fabric reset on a fabric clock negedge
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    monitor_enable = 1'b1;

    // Release the core reset, which the power-up test does itself
    if (test_name == "power_up") begin
      core_quiet = 1'b1;
    end else begin
      rst_n = 1'b1;
      repeat (4) @(negedge clk);
    end

    // Load the cases of this test
    case (test_name)
      "workload": case_names = '{"workload_a", "workload_b"};
      "sensor": case_names = '{"sensor"};
      "phases": case_names = '{"phase_rggb", "phase_grbg", "phase_gbrg", "phase_bggr", "nr_off"};
      "sizes": case_names = '{"min_size", "tall", "odd_width_a", "odd_width_b", "flat", "extreme", "zero_weights",
                              "tiny_weights", "sparse_weights"};
      "gaps": case_names = '{"phase_rggb", "odd_width_a", "phase_gbrg", "odd_width_b"};
      "errors": case_names = '{"phase_grbg"};
      "update": case_names = '{"update_a", "update_b"};
      "core_reset": case_names = '{"phase_grbg", "phase_gbrg", "update_a"};
      "power_up": case_names = '{"update_a", "update_b"};
      "fabric_reset": case_names = '{"update_a", "update_b"};
      "ahb": case_names = '{"update_a"};
      "status_error": case_names = '{"phase_grbg"};
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    foreach (case_names[i]) load_case(i, case_names[i]);

    case (test_name)
      "workload": test_workload();
      "sensor": test_sensor();
      "phases": test_phases();
      "sizes": test_sizes();
      "gaps": test_gaps();
      "errors": test_errors();
      "update": test_update();
      "core_reset": test_core_reset();
      "power_up": test_power_up();
      "fabric_reset": test_fabric_reset();
      "ahb": test_ahb();
      "status_error": test_status_error();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d frames checked", frames_checked);
    finish_run();
  end

endmodule

--- a/tb/nr_demosaic_tb.sv
+++ b/tb/nr_demosaic_tb.sv
@@ -43,6 +43,9 @@
   localparam int ERR_LONG_FRAME = 11;
   localparam int ERR_SOF_FLUSH = 12;
 
+  // ERROR bit of STATUS, the OR of the sticky bits
+  localparam int STATUS_ERROR = 3;
+
   // Reset values
   localparam logic [31:0] RESET_CTRL = 32'h0000_0004;
   localparam logic [31:0] RESET_SIZE = 32'h03C0_0500;
@@ -704,6 +707,19 @@
     hsize = SIZE_WORD;
   endtask
 
+  // Expected STATUS word
+  function automatic logic [31:0] status_expected(input logic [2:0] flags, input logic [4:0] sticky);
+    return {19'd0, sticky, 4'd0, |sticky, flags};
+  endfunction
+
+  // Check ERROR against the sticky bits of the same read
+  task automatic check_error_bit(input logic [31:0] word, input string what);
+    if (word[STATUS_ERROR] !== |word[12:8]) begin
+      fail($sformatf("%s: STATUS %h, ERROR %b with sticky errors %b", what, word, word[STATUS_ERROR], word[12:8]));
+    end
+    if (word[31:13] !== 19'd0 || word[7:4] !== 4'd0) fail($sformatf("%s: STATUS %h sets an unused bit", what, word));
+  endtask
+
   // Collect a response from the first data phase negedge on
   task automatic collect_response(output logic [31:0] read_data, output bit error);
     int waits = 0;
@@ -771,6 +787,9 @@
       if (bus_check && !bus_error && (bus_result & bus_mask) !== (bus_expected & bus_mask)) begin
         fail($sformatf("%s: 0x%03h reads %h, expected %h (mask %h)", bus_what, bus_address, bus_result, bus_expected, bus_mask));
       end
+      if (bus_address == ADDR_STATUS && !bus_error && bus_op != OP_WRITE && bus_op != OP_UPDATE_WRITE) begin
+        check_error_bit(bus_result, bus_what);
+      end
       bus_completed = bus_requests;
     end
   end
@@ -1052,9 +1071,21 @@
 
   task automatic test_gaps();
     int slots [] = '{0, 1, 2, 3, 0};
+    int seed;
     play_frames(slots, H_MIN, 0, 1'b1, 1'b0, 1'b0);
     wait_all_checked();
     check_sticky(5'b0, "after the frames with gaps");
+
+    // Play the frames again on a second seed
+    // Two seeds share one run because the sign-off takes at most twelve runs.
+    if ($value$plusargs("reseed=%d", seed)) begin
+      random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9E37_79B9);
+      if (random_state == 0) random_state = 32'h1;
+      $display("frames with gaps again on seed %0d at cycle %0d", seed, cycle);
+      play_frames(slots, H_MIN, 0, 1'b1, 1'b0, 1'b0);
+      wait_all_checked();
+      check_sticky(5'b0, "after the frames with gaps on the second seed");
+    end
   endtask
 
   // One damaged frame and the clean frame after it
@@ -1243,6 +1274,7 @@
       @(negedge hclk);
       if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("STATUS watch: hreadyout %b hresp %b", hreadyout, hresp));
       seen |= hrdata[12:8];
+      check_error_bit(hrdata, "STATUS watch");
       if (hrdata[bit_index] === 1'b1 && rise_edge < 0) rise_edge = hcycle;
       if (k + 1 < transfers) address_phase(1'b0, ADDR_STATUS, SIZE_WORD, TRANS_NONSEQ);
       else bus_idle();
@@ -1266,11 +1298,26 @@
     ahb_data_phase = 1'b0;
   endtask
 
+  // Find after how many core cycles both clocks repeat their phase
+  task automatic clock_repeat(output int cycles, output longint edges);
+    cycles = -1;
+    edges = 0;
+    for (int n = 1; n <= 4000 && cycles < 0; n++) begin
+      real span = n * period_ns;
+      longint whole = longint'(span / HCLK_PERIOD);
+      if (span - whole * HCLK_PERIOD < 0.0005 && span - whole * HCLK_PERIOD > -0.0005) begin
+        cycles = n;
+        edges = whole;
+      end
+    end
+    if (cycles < 0) fail("core and fabric clocks never return to the same phase");
+  endtask
+
   // Sticky LONG_FRAME events at spread clock phases, each cleared around its arrival
   task automatic sticky_sweep();
     localparam int SWEEP = 24;
-    int repeat_cycles = -1;
-    longint repeat_edges = 0;
+    int repeat_cycles;
+    longint repeat_edges;
     longint event_cycle;
     longint set_edge;
     longint clear_edge;
@@ -1286,19 +1333,8 @@
     int offset;
     int collisions = 0;
 
-    // Find after how many core cycles both clocks repeat their phase
-    for (int n = 1; n <= 4000 && repeat_cycles < 0; n++) begin
-      real span = n * period_ns;
-      longint edges = longint'(span / HCLK_PERIOD);
-      if (span - edges * HCLK_PERIOD < 0.0005 && span - edges * HCLK_PERIOD > -0.0005) begin
-        repeat_cycles = n;
-        repeat_edges = edges;
-      end
-    end
-    if (repeat_cycles < 0) begin
-      fail("core and fabric clocks never return to the same phase");
-      return;
-    end
+    clock_repeat(repeat_cycles, repeat_edges);
+    if (repeat_cycles < 0) return;
     $display("sticky sweep: clock phases repeat every %0d core cycles (%0d fabric cycles)", repeat_cycles, repeat_edges);
 
     for (int k = 0; k < SWEEP; k++) begin
@@ -1662,13 +1698,13 @@
     fabric_reset_hold();
     @(negedge hclk);
     hresetn = 1'b1;
-    bus_run(OP_READ_NOW, ADDR_STATUS, SIZE_WORD, 32'd0, EXPECT_OKAY, 1'b1, 32'd0, 32'h0000_1F01,
+    bus_run(OP_READ_NOW, ADDR_STATUS, SIZE_WORD, 32'd0, EXPECT_OKAY, 1'b1, 32'd0, 32'h0000_1F09,
             {"STATUS in the first cycle after the fabric reset ", what});
     for (int k = 0; k < 5; k++) begin
-      expect_read(ADDR_STATUS, 32'd0, 32'h0000_1F01, {"STATUS soon after the fabric reset ", what});
+      expect_read(ADDR_STATUS, 32'd0, 32'h0000_1F09, {"STATUS soon after the fabric reset ", what});
     end
     repeat (40) @(posedge hclk);
-    expect_read(ADDR_STATUS, 32'd0, 32'h0000_1F01, {"STATUS well after the fabric reset ", what});
+    expect_read(ADDR_STATUS, 32'd0, 32'h0000_1F09, {"STATUS well after the fabric reset ", what});
   endtask
 
   task automatic test_fabric_reset();
@@ -1707,7 +1743,7 @@
     for (int word = 1; word < SETTINGS_WORDS; word++) begin
       expect_read(settings_address(word), default_word(word), '1, "staging after the fabric reset");
     end
-    expect_read(ADDR_STATUS, 32'h0000_0000, 32'h0000_1F01, "STATUS after the fabric reset");
+    expect_read(ADDR_STATUS, 32'h0000_0000, 32'h0000_1F09, "STATUS after the fabric reset");
 
     // Active settings survive the fabric reset
     f = prepare_frame(0, 1'b1);
@@ -1949,7 +1985,7 @@
     // Reset values
     check_defaults("reset value");
     expect_read(ADDR_UPDATE, 32'h0, '1, "UPDATE reset value");
-    expect_read(ADDR_STATUS, 32'h0, '1, "STATUS reset value");
+    expect_read(ADDR_STATUS, status_expected(3'b000, 5'b0), '1, "STATUS reset value");
 
     // CTRL and SIZE
     write_word(ADDR_CTRL, 32'hFFFF_FFFF);
@@ -2036,7 +2072,7 @@
     write_word(ADDR_UPDATE, 32'hFFFF_FFFE);
     expect_read(ADDR_UPDATE, 32'h0, '1, "UPDATE after writing bit 0 low");
     write_word(ADDR_STATUS, 32'hFFFF_FFFF);
-    expect_read(ADDR_STATUS, 32'h0, '1, "STATUS after writing ones");
+    expect_read(ADDR_STATUS, status_expected(3'b000, 5'b0), '1, "STATUS after writing ones");
 
     // A staging write right behind an UPDATE write is refused
     write_settings(0);
@@ -2053,7 +2089,7 @@
     check_staging(0, "staging written");
     request_update(ready);
     expect_read(ADDR_UPDATE, 32'h1, '1, "UPDATE reads pending");
-    expect_read(ADDR_STATUS, 32'h1, '1, "STATUS while pending");
+    expect_read(ADDR_STATUS, status_expected(3'b001, 5'b0), '1, "STATUS while pending");
     expect_error(1'b1, ADDR_CTRL, SIZE_WORD, 32'h0, "CTRL while pending");
     expect_error(1'b1, ADDR_SIZE, SIZE_WORD, 32'h0, "SIZE while pending");
     expect_error(1'b1, ADDR_NOISE + 12'h00C, SIZE_WORD, 32'h0, "NOISE while pending");
@@ -2076,10 +2112,295 @@
     wait_checked(f);
     wait_status(2, 1'b0, "frame active after the frame");
     read_word(ADDR_STATUS, value);
-    if (value !== 32'h0) fail($sformatf("STATUS after the frame reads %h", value));
+    if (value !== status_expected(3'b000, 5'b0)) fail($sformatf("STATUS after the frame reads %h", value));
     wait_all_checked();
   endtask
 
+  // Read STATUS and compare bits 31:3
+  task automatic expect_errors(input logic [4:0] sticky, input string what);
+    expect_read(ADDR_STATUS, status_expected(3'b000, sticky), 32'hFFFF_FFF8, what);
+  endtask
+
+  // Write STATUS and read it in the transfer right behind the write
+  task automatic write_then_read_status(input logic [31:0] data, input logic [4:0] sticky, input string what);
+    @(negedge hclk);
+    bus_run(OP_WRITE_READ, ADDR_STATUS, SIZE_WORD, data, EXPECT_OKAY, 1'b1, status_expected(3'b000, sticky), 32'hFFFF_FFF8, what);
+  endtask
+
+  // One error alone from a damaged frame and the clean frame after it
+  task automatic error_bit_alone(input int damaged, input int clean, input int error_bit, input logic [31:0] clear, input string what);
+    logic [4:0] sticky;
+    sticky = 5'(1 << (error_bit - 8));
+    submit_frame(damaged);
+    submit_frame(clean);
+    wait_checked(clean);
+    $display("%s: sticky errors %b at cycle %0d", what, sticky, cycle);
+    expect_errors(sticky, {what, " alone"});
+
+    // Write ones that clear nothing
+    write_word(ADDR_STATUS, 32'h0000_0008);
+    expect_errors(sticky, {what, ", after writing bit 3 alone"});
+    write_word(ADDR_STATUS, ~32'h0000_1F00);
+    expect_errors(sticky, {what, ", after writing ones outside the sticky bits"});
+
+    // Clear it and read in the next transfer
+    write_then_read_status(clear, 5'b0, {what, ", read right after its clear"});
+  endtask
+
+  // STATUS transfers back to back, the third a write whose clear acts at fabric edge clear_edge.
+  // Read k returns the state after fabric edge edges[k].
+  task automatic clear_among_reads(input longint clear_edge, input logic [31:0] mask,
+                                   output logic [31:0] words [5], output longint edges [5]);
+    int reads = 0;
+    do @(negedge hclk); while (hcycle < clear_edge - 4);
+    if (hcycle != clear_edge - 4) fail($sformatf("STATUS clear for fabric edge %0d is late", clear_edge));
+    ahb_data_phase = 1'b1;
+    for (int t = 0; t < 6; t++) begin
+      address_phase(t == 2, ADDR_STATUS, SIZE_WORD, TRANS_NONSEQ);
+      if (t == 3) hwdata = mask;
+      @(negedge hclk);
+      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("STATUS around a clear: hreadyout %b hresp %b", hreadyout, hresp));
+      if (t != 2) begin
+        words[reads] = hrdata;
+        edges[reads] = hcycle;
+        reads++;
+      end
+    end
+    bus_idle();
+    @(posedge hclk);
+    ahb_data_phase = 1'b0;
+  endtask
+
+  // Meet one LONG_FRAME event with a STATUS clear and check every read around them
+  task automatic clear_against_event(input longint event_cycle, input longint set_edge, input int offset,
+                                     input logic [31:0] mask, input logic [4:0] start, input string what);
+    logic [31:0] words [5];
+    longint edges [5];
+    logic [4:0] expected;
+    string trace = "";
+    longint clear_edge = set_edge + offset;
+    if (cycle >= event_cycle) fail($sformatf("%s: event at cycle %0d is already past", what, event_cycle));
+    stray_cycle = event_cycle;
+    stray_pixels = 1;
+    clear_among_reads(clear_edge, mask, words, edges);
+
+    // Step a model of the sticky bits, in which the event wins over a clear at its own edge
+    expected = start;
+    for (int k = 0; k < 5; k++) begin
+      if (k > 0) begin
+        for (longint edge_index = edges[k - 1] + 1; edge_index <= edges[k]; edge_index++) begin
+          if (edge_index == clear_edge) expected &= ~mask[12:8];
+          if (edge_index == set_edge) expected[ERR_LONG_FRAME - 8] = 1'b1;
+        end
+      end
+      check_error_bit(words[k], what);
+      if (words[k][12:8] !== expected || words[k][STATUS_ERROR] !== |expected) begin
+        fail($sformatf("%s: STATUS after fabric edge %0d reads %h, expected sticky errors %b and ERROR %b",
+                       what, edges[k], words[k], expected, |expected));
+      end
+      trace = {trace, $sformatf(" %0d:%b", edges[k] - set_edge, words[k][STATUS_ERROR])};
+    end
+    $display("%s: clear %0d cycles from the event, ERROR read at edges from the event%s", what, offset, trace);
+  endtask
+
+  // LONG_FRAME events from stray pixels, each met by a clear at a known fabric edge
+  task automatic error_bit_events();
+    int repeat_cycles;
+    longint repeat_edges;
+    longint event_cycle;
+    longint rise_edge;
+    logic [4:0] seen;
+    int damaged;
+    int clean;
+
+    clock_repeat(repeat_cycles, repeat_edges);
+    if (repeat_cycles < 0) return;
+
+    // Short line, cleared later as a LONG_FRAME event arrives
+    damaged = prepare_frame(0, 1'b0);
+    frame_vblank[damaged] = VBLANK_MIN;
+    frame_short_row[damaged] = 2;
+    frame_short_length[damaged] = slot_width[0] - 9;
+    clean = prepare_frame(0, 1'b1);
+    frame_vblank[clean] = VBLANK_MIN;
+    submit_frame(damaged);
+    submit_frame(clean);
+    wait_checked(clean);
+    expect_errors(5'b00001, "short line before the stray pixels");
+
+    // Find the fabric edge that takes a stray pixel's LONG_FRAME
+    @(negedge clk);
+    event_cycle = cycle + 12;
+    stray_cycle = event_cycle;
+    stray_pixels = 1;
+    while (cycle < event_cycle - 3) @(negedge clk);
+    watch_status(ERR_LONG_FRAME, 16, rise_edge, seen);
+    if (rise_edge < 0) begin
+      fail("LONG_FRAME from a stray pixel was lost");
+      return;
+    end
+    if (seen !== 5'b01001) fail($sformatf("stray pixel after a short line: sticky errors %b, expected 01001", seen));
+    $display("stray pixel at cycle %0d sets LONG_FRAME at fabric edge %0d, phases repeat every %0d core cycles",
+             event_cycle, rise_edge, repeat_cycles);
+    write_then_read_status(32'h0000_0800, 5'b00001, "LONG_FRAME cleared, SHORT_LINE left");
+
+    // Repeat the event at the same phase against each clear
+    clear_against_event(event_cycle + repeat_cycles, rise_edge + repeat_edges, 0, 32'h0000_0100, 5'b00001,
+                        "SHORT_LINE cleared as LONG_FRAME arrives");
+    write_then_read_status(32'h0000_0800, 5'b0, "LONG_FRAME cleared after the meeting");
+    clear_against_event(event_cycle + 2 * repeat_cycles, rise_edge + 2 * repeat_edges, 0, 32'h0000_0800, 5'b0,
+                        "LONG_FRAME cleared as its event arrives");
+    write_then_read_status(32'h0000_0800, 5'b0, "LONG_FRAME cleared after its event won");
+    clear_against_event(event_cycle + 3 * repeat_cycles, rise_edge + 3 * repeat_edges, -1, 32'h0000_0808, 5'b0,
+                        "LONG_FRAME cleared one cycle before its event");
+    write_then_read_status(32'h0000_0800, 5'b0, "LONG_FRAME cleared after its event");
+    clear_against_event(event_cycle + 4 * repeat_cycles, rise_edge + 4 * repeat_edges, 1, 32'h0000_0800, 5'b0,
+                        "LONG_FRAME cleared one cycle after its event");
+    clear_against_event(event_cycle + 5 * repeat_cycles, rise_edge + 5 * repeat_edges, 0, 32'h0000_1F08, 5'b0,
+                        "every sticky bit and bit 3 written as LONG_FRAME arrives");
+    write_then_read_status(32'h0000_1F00, 5'b0, "LONG_FRAME cleared after the last meeting");
+  endtask
+
+  // Release the core reset at a fabric clock negedge and read STATUS from the next fabric edge
+  task automatic core_release_read(input logic [4:0] sticky, input string what);
+    @(negedge hclk);
+    rst_n = 1'b1;
+    $display("core reset released at cycle %0d, STATUS read from the next fabric edge", cycle);
+    bus_run(OP_READ_NOW, ADDR_STATUS, SIZE_WORD, 32'd0, EXPECT_OKAY, 1'b1, status_expected(3'b000, sticky),
+            32'hFFFF_FFF8, what);
+    repeat (3) @(negedge clk);
+    core_quiet = 1'b0;
+  endtask
+
+  // ERROR through a core reset alone and a fabric reset
+  task automatic error_bit_resets();
+    int f;
+
+    // A core reset keeps the errors
+    stray_event("LONG_FRAME before a core reset");
+    core_reset_hold(10);
+    $display("core reset with LONG_FRAME set at cycle %0d", cycle);
+    wait_status(1, 1'b1, "core in reset");
+    expect_errors(5'b01000, "ERROR during a core reset");
+    core_release_read(5'b01000, "ERROR in the first cycle after a core reset");
+    wait_status(1, 1'b0, "core out of reset");
+    expect_errors(5'b01000, "ERROR after a core reset");
+    write_then_read_status(32'h0000_0800, 5'b0, "LONG_FRAME cleared after a core reset");
+
+    // A core reset that returns a toggle to 0 sets nothing
+    // Stray pixels count only once a frame has started after the reset.
+    f = prepare_frame(0, 1'b1);
+    submit_frame(f);
+    wait_checked(f);
+    stray_event("LONG_FRAME before a core reset with its toggle set");
+    write_then_read_status(32'h0000_0800, 5'b0, "LONG_FRAME cleared before a core reset");
+    core_reset_hold(10);
+    $display("core reset with a toggle set at cycle %0d", cycle);
+    wait_status(1, 1'b1, "core in reset");
+    expect_errors(5'b0, "ERROR during a core reset that returns a toggle to 0");
+    core_release_read(5'b0, "ERROR in the first cycle after a core reset that returns a toggle to 0");
+    wait_status(1, 1'b0, "core out of reset");
+    repeat (10) @(posedge hclk);
+    expect_errors(5'b0, "ERROR after a core reset that returns a toggle to 0");
+
+    // A fabric reset clears the errors
+    f = prepare_frame(0, 1'b1);
+    submit_frame(f);
+    wait_checked(f);
+    stray_event("LONG_FRAME before a fabric reset");
+    expect_errors(5'b01000, "ERROR before a fabric reset");
+    fabric_reset_clears_errors("with LONG_FRAME set");
+
+    // Clean frame on the active settings
+    f = prepare_frame(0, 1'b1);
+    submit_frame(f);
+    wait_all_checked();
+    expect_errors(5'b0, "ERROR after the resets");
+  endtask
+
+  task automatic test_status_error();
+    longint ready;
+    int width;
+    int clean;
+    int damaged;
+    width = slot_width[0];
+
+    // Reset value, and writes that set nothing
+    expect_errors(5'b0, "STATUS reset value");
+    write_then_read_status(32'h0000_0008, 5'b0, "ERROR after writing bit 3 alone");
+    write_then_read_status(32'hFFFF_FFFF, 5'b0, "ERROR after writing ones");
+
+    // Clean frame first
+    write_settings(0);
+    request_update(ready);
+    clean = prepare_frame(0, 1'b1);
+    frame_ready[clean] = ready;
+    submit_frame(clean);
+    wait_checked(clean);
+    expect_errors(5'b0, "clean frame");
+
+    // Short line
+    damaged = prepare_frame(0, 1'b0);
+    frame_vblank[damaged] = VBLANK_MIN;
+    frame_short_row[damaged] = 4;
+    frame_short_length[damaged] = width - 17;
+    clean = prepare_frame(0, 1'b1);
+    frame_vblank[clean] = VBLANK_MIN;
+    error_bit_alone(damaged, clean, ERR_SHORT_LINE, 32'h0000_0100, "short line");
+
+    // Long line
+    damaged = prepare_frame(0, 1'b0);
+    frame_vblank[damaged] = VBLANK_MIN;
+    frame_long_row[damaged] = 3;
+    frame_long_extra[damaged] = 5;
+    clean = prepare_frame(0, 1'b1);
+    frame_vblank[clean] = VBLANK_MIN;
+    error_bit_alone(damaged, clean, ERR_LONG_LINE, 32'h0000_0208, "long line");
+
+    // Short frame
+    damaged = prepare_frame(0, 1'b0);
+    frame_vblank[damaged] = VBLANK_MIN;
+    frame_rows[damaged] = 7;
+    clean = prepare_frame(0, 1'b1);
+    frame_vblank[clean] = H_MIN;
+    error_bit_alone(damaged, clean, ERR_SHORT_FRAME, 32'h0000_0400, "short frame");
+
+    // Long frame
+    damaged = prepare_frame(0, 1'b1);
+    frame_vblank[damaged] = VBLANK_MIN;
+    frame_extra_line[damaged] = 1'b1;
+    clean = prepare_frame(0, 1'b1);
+    frame_vblank[clean] = VBLANK_MIN;
+    error_bit_alone(damaged, clean, ERR_LONG_FRAME, 32'hFFFF_FFFF, "long frame");
+
+    // SOF one cycle before the minimum vertical blanking
+    damaged = prepare_frame(0, 1'b0);
+    frame_vblank[damaged] = VBLANK_MIN;
+    clean = prepare_frame(0, 1'b1);
+    frame_vblank[clean] = v_min(width) - 1;
+    error_bit_alone(damaged, clean, ERR_SOF_FLUSH, 32'h0000_1F00, "SOF one cycle early");
+
+    // Two errors, cleared one at a time
+    damaged = prepare_frame(0, 1'b0);
+    frame_vblank[damaged] = VBLANK_MIN;
+    frame_long_row[damaged] = 3;
+    frame_long_extra[damaged] = 4;
+    frame_rows[damaged] = 7;
+    clean = prepare_frame(0, 1'b1);
+    frame_vblank[clean] = H_MIN;
+    submit_frame(damaged);
+    submit_frame(clean);
+    wait_checked(clean);
+    $display("long line and short frame: sticky errors 00110 at cycle %0d", cycle);
+    expect_errors(5'b00110, "long line and short frame");
+    write_then_read_status(32'h0000_0200, 5'b00100, "LONG_LINE cleared, SHORT_FRAME left");
+    write_then_read_status(32'hFFFF_E0FF, 5'b00100, "SHORT_FRAME left after writing ones outside the sticky bits");
+    write_then_read_status(32'h0000_0400, 5'b0, "SHORT_FRAME cleared last");
+
+    error_bit_events();
+    error_bit_resets();
+  endtask
+
   // Main sequence
   initial begin : sequence_main
     static int seed = 1;
@@ -2118,6 +2439,7 @@
       "power_up": case_names = '{"update_a", "update_b"};
       "fabric_reset": case_names = '{"update_a", "update_b"};
       "ahb": case_names = '{"update_a"};
+      "status_error": case_names = '{"phase_grbg"};
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     foreach (case_names[i]) load_case(i, case_names[i]);
@@ -2134,6 +2456,7 @@
       "power_up": test_power_up();
       "fabric_reset": test_fabric_reset();
       "ahb": test_ahb();
+      "status_error": test_status_error();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("%0d frames checked", frames_checked);

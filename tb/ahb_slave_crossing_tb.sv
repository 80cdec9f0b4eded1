`timescale 1ns/1ps

// Fabric-side error crossing
module ahb_slave_crossing_tb;

  localparam realtime PERIOD = 20.0;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam int ANY = -1;

  // Points inside an hclk cycle for the clk-domain inputs, away from the rising edge
  localparam realtime EARLY = 3.0;
  localparam realtime LATE = 17.0;

  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = 32'd0;
  logic core_in_reset = 1'b1;
  logic [4:0] err_toggle = 5'd0;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire req;
  wire fabric_ready;
  int checks = 0;
  int failures = 0;

  ahb_slave dut (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .scan_en             (1'b0),
    .test_mode           (test_mode),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (3'b010),
    .hwdata              (hwdata),
    .hready              (hreadyout),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .ack                 (1'b0),
    .core_in_reset       (core_in_reset),
    .frame_active        (1'b0),
    .err_toggle          (err_toggle),
    .req                 (req),
    .fabric_ready        (fabric_ready),
    .staging_cfa         (),
    .staging_nr_enable   (),
    .staging_width       (),
    .staging_height      (),
    .staging_noise_table (),
    .staging_exp_table   ()
  );

  always #(PERIOD / 2) hclk = ~hclk;

  // One STATUS transfer, driven from hclk falling edges
  task automatic transfer(input logic write, input logic [31:0] data, output logic [31:0] read_data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = ADDR_STATUS;
    htrans = 2'b10;
    hwrite = write;

    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    read_data = hrdata;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      failures++;
      $display("CROSSING mismatch at %0t: STATUS transfer answered with hreadyout %b hresp %b", $time, hreadyout, hresp);
    end

    @(negedge hclk);
    hwdata = 32'd0;
  endtask

  // Read STATUS and compare sticky bits, ERROR and CORE_RESET
  task automatic expect_status(input string what, input logic [4:0] sticky, input int core_reset);
    logic [31:0] status;

    transfer(1'b0, 32'd0, status);
    checks++;
    if ($isunknown(status) || status[12:8] !== sticky || status[3] !== |status[12:8]
        || (core_reset != ANY && status[1] !== core_reset[0])) begin
      failures++;
      $display("CROSSING mismatch at %0t (%s): STATUS %h, sticky %b ERROR %b CORE_RESET %b, expected sticky %b%s",
               $time, what, status, status[12:8], status[3], status[1], sticky,
               core_reset == ANY ? "" : $sformatf(" CORE_RESET %0d", core_reset));
    end
  endtask

  task automatic clear_sticky(input logic [4:0] bits);
    logic [31:0] unused;
    transfer(1'b1, {19'd0, bits, 8'd0}, unused);
  endtask

  // Wait for a point inside the next hclk cycle
  task automatic inside_cycle(input realtime offset);
    @(posedge hclk);
    #(offset);
  endtask

  // Flip toggles, see their sticky bits set, then clear them
  task automatic event_recorded(input string what, input logic [4:0] bits, input realtime offset);
    inside_cycle(offset);
    err_toggle = err_toggle ^ bits;
    repeat (6) @(posedge hclk);
    expect_status({what, ", event"}, bits, ANY);

    clear_sticky(bits);
    expect_status({what, ", cleared"}, 5'd0, ANY);
  endtask

  // Core reset with the toggles moved to toggle_value
  // A positive advance moves the toggles one hclk period ahead of core_in_reset, a negative one behind it.
  task automatic core_reset_meets_toggles(input string what, input logic [4:0] toggle_value, input int advance,
                                          input realtime offset, input logic [4:0] sticky);
    inside_cycle(offset);
    if (advance > 0) begin
      err_toggle = toggle_value;
      #(PERIOD);
      core_in_reset = 1'b1;
    end else if (advance < 0) begin
      core_in_reset = 1'b1;
      #(PERIOD);
      err_toggle = toggle_value;
    end else begin
      err_toggle = toggle_value;
      core_in_reset = 1'b1;
    end
    repeat (8) @(posedge hclk);
    expect_status({what, ", core in reset"}, sticky, 1);

    inside_cycle(offset);
    core_in_reset = 1'b0;
    repeat (6) @(posedge hclk);
    expect_status({what, ", core released"}, sticky, 0);
  endtask

  // Pulse hresetn alone, releasing it between rising edges
  task automatic fabric_reset(input realtime offset);
    inside_cycle(offset);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  initial begin
    #100us;
    $fatal(1, "CROSSING FAIL: timed out");
  end

  initial begin
    string what;
    static realtime offsets[2] = '{EARLY, LATE};

    $timeformat(-9, 1, " ns", 0);

    // Release the fabric reset, then the core
    $display("ahb_slave_crossing: resets released");
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    repeat (6) @(posedge hclk);
    inside_cycle(EARLY);
    core_in_reset = 1'b0;
    repeat (6) @(posedge hclk);
    expect_status("after reset", 5'd0, 0);

    // Case 1: toggle one hclk period ahead of core_in_reset, test mode
    $display("ahb_slave_crossing: case 1, test mode, toggle falls one hclk period before core_in_reset rises");
    test_mode = 1'b1;
    foreach (offsets[index]) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        what = $sformatf("case 1, bit %0d, at %0.1f ns", bit_index, offsets[index]);
        $display("ahb_slave_crossing: %s", what);
        event_recorded({what, ", earlier event"}, 5'b1 << bit_index, offsets[index]);
        core_reset_meets_toggles(what, 5'd0, 1, offsets[index], 5'd0);
        event_recorded({what, ", later event"}, 5'b1 << bit_index, offsets[index]);
        event_recorded({what, ", event back to 0"}, 5'b1 << bit_index, offsets[index]);
      end
    end
    what = "case 1, all bits";
    $display("ahb_slave_crossing: %s", what);
    event_recorded({what, ", earlier event"}, 5'b11111, EARLY);
    core_reset_meets_toggles(what, 5'd0, 1, EARLY, 5'd0);
    event_recorded({what, ", later event"}, 5'b11111, EARLY);
    event_recorded({what, ", event back to 0"}, 5'b11111, EARLY);

    // Case 2: toggles with core_in_reset, and behind it, test mode
    $display("ahb_slave_crossing: case 2, test mode, toggles fall with core_in_reset and one hclk period after it");
    foreach (offsets[index]) begin
      for (int advance = 0; advance >= -1; advance--) begin
        what = $sformatf("case 2, toggle advance %0d, at %0.1f ns", advance, offsets[index]);
        $display("ahb_slave_crossing: %s", what);
        event_recorded({what, ", earlier event"}, 5'b11111, offsets[index]);
        core_reset_meets_toggles(what, 5'd0, advance, offsets[index], 5'd0);
        event_recorded({what, ", later event"}, 5'b11111, offsets[index]);
        event_recorded({what, ", event back to 0"}, 5'b11111, offsets[index]);
      end
    end

    // Case 3: functional mode, toggles that change during or just before a core reset
    $display("ahb_slave_crossing: case 3, functional mode, toggle changes near and during a core reset");
    test_mode = 1'b0;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      what = $sformatf("case 3, bit %0d during core reset", bit_index);
      $display("ahb_slave_crossing: %s", what);
      inside_cycle(LATE);
      core_in_reset = 1'b1;
      repeat (8) @(posedge hclk);
      expect_status({what, ", core in reset"}, 5'd0, 1);
      event_recorded({what, ", rising toggle"}, 5'b1 << bit_index, LATE);
      event_recorded({what, ", falling toggle"}, 5'b1 << bit_index, EARLY);
      inside_cycle(EARLY);
      core_in_reset = 1'b0;
      repeat (6) @(posedge hclk);
      expect_status({what, ", core released"}, 5'd0, 0);
    end
    for (int advance = 1; advance >= -1; advance--) begin
      what = $sformatf("case 3, toggle advance %0d", advance);
      $display("ahb_slave_crossing: %s", what);
      event_recorded({what, ", earlier event"}, 5'b11111, LATE);
      core_reset_meets_toggles(what, 5'd0, advance, LATE, 5'b11111);
      clear_sticky(5'b11111);
      expect_status({what, ", cleared"}, 5'd0, 0);
    end

    // Case 4: fabric reset alone with toggles held at 1, both modes
    $display("ahb_slave_crossing: case 4, fabric reset with toggles at 1");
    for (int mode = 1; mode >= 0; mode--) begin
      test_mode = mode[0];
      what = $sformatf("case 4, test_mode %0d", mode);
      $display("ahb_slave_crossing: %s", what);
      event_recorded({what, ", earlier event"}, 5'b10110, EARLY);
      fabric_reset(LATE);
      expect_status({what, ", first read"}, 5'd0, ANY);
      repeat (20) @(posedge hclk);
      expect_status({what, ", 20 cycles on"}, 5'd0, 0);
      event_recorded({what, ", later event"}, 5'b10110, EARLY);
      event_recorded({what, ", other bits"}, 5'b01001, LATE);
      event_recorded({what, ", other bits back to 0"}, 5'b01001, EARLY);
    end

    if (failures == 0) begin
      $display("CROSSING PASS: %0d STATUS reads checked", checks);
    end else begin
      $display("CROSSING FAIL: %0d checks failed", failures);
      $error("%0d of %0d STATUS checks failed", failures, checks);
    end
    $finish;
  end

endmodule

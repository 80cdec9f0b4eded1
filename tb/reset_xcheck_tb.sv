`timescale 1ns/1ps

// Reset check in four states
module reset_xcheck_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = 32'd0;
  wire rgb_out_valid;
  wire rgb_out_sof;
  wire rgb_out_eol;
  wire [29:0] rgb_out_data;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [7:0] scan_out;
  int unknowns = 0;
  bit checking = 1'b0;
  string phase = "reset";

  nr_demosaic dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_valid  (1'b0),
    .pix_in_sof    (1'b0),
    .pix_in_eol    (1'b0),
    .pix_in_data   (10'd0),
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
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #6.41 clk = ~clk;

  initial begin
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  // Check the control outputs in every half cycle of both clocks
  task automatic check_controls(input string clock_name);
    if ($isunknown({rgb_out_valid, rgb_out_sof, rgb_out_eol, hreadyout, hresp, scan_out})) begin
      unknowns++;
      $display("XCHECK unknown at %0t (%s, %s): rgb_out_valid %b rgb_out_sof %b rgb_out_eol %b hreadyout %b hresp %b scan_out %b",
               $time, phase, clock_name, rgb_out_valid, rgb_out_sof, rgb_out_eol, hreadyout, hresp, scan_out);
    end
  endtask

  always @(clk) begin
    if (checking) check_controls("clk");
  end

  always @(hclk) begin
    if (checking) check_controls("hclk");
  end

  // One read on the bus, from an hclk negedge
  task automatic read(input logic [11:0] address);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (3) @(negedge hclk);
  endtask

  initial begin
    $display("reset_xcheck: both resets asserted");

    // Let the asserted resets act on both clocks
    repeat (2) @(posedge clk);
    repeat (2) @(posedge hclk);
    @(negedge hclk);
    checking = 1'b1;
    repeat (4) @(posedge hclk);

    // Release the fabric reset, then the core reset
    @(negedge hclk);
    hresetn = 1'b1;
    phase = "fabric released";
    repeat (3) @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    phase = "core released";
    $display("reset_xcheck: resets released at %0t", $time);
    repeat (8) @(posedge clk);

    // An OKAY read and an ERROR read
    phase = "bus reads";
    read(12'h00C);
    read(12'h010);
    phase = "idle";
    repeat (40) @(posedge clk);

    if (unknowns == 0) begin
      $display("XCHECK PASS: no control output unknown after reset");
    end else begin
      $error("XCHECK FAIL: %0d samples with an unknown control output", unknowns);
    end
    $finish;
  end

endmodule

// Raw line memories
module raw_line_buffer (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        scan_en,
  input  wire        shift,
  input  wire [9:0]  pix,
  input  wire [1:0]  slot,
  input  wire [8:0]  group,
  input  wire        last,
  output wire [59:0] lb_pix
);

  // Track the cycles after the end of a line
  reg read_done;
  reg last_delay1;
  reg last_delay2;
  reg last_delay3;

  wire line_read = shift && (slot == 2'd0) && !last;
  wire word_read = line_read || last_delay1;
  wire word_write = shift && ((slot == 2'd2) || last);

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_done <= 1'b0;
      last_delay1 <= 1'b0;
      last_delay2 <= 1'b0;
      last_delay3 <= 1'b0;
    end else begin
      read_done <= word_read;
      last_delay1 <= shift && last;
      last_delay2 <= last_delay1;
      last_delay3 <= last_delay2;
    end
  end

  // Select the word address
  reg [8:0] address;

  always @(*) begin
    if (last_delay1)
      address = 9'd0;
    else if (word_write)
      address = group;
    else
      address = group + 9'd1;
  end

  // Pack the pixels of the current group
  wire clk_pack0;
  wire clk_pack1;
  reg  [9:0] pack0;
  reg  [9:0] pack1;

  clock_gate u_gate_pack0 (.clk(clk), .enable(shift && (slot == 2'd0)), .scan_en(scan_en), .gated_clk(clk_pack0));
  clock_gate u_gate_pack1 (.clk(clk), .enable(shift && (slot == 2'd1)), .scan_en(scan_en), .gated_clk(clk_pack1));

  always @(posedge clk_pack0) begin
    pack0 <= pix;
  end

  always @(posedge clk_pack1) begin
    pack1 <= pix;
  end

  // Zero the slots that a short line end leaves empty
  reg [29:0] input_word;

  always @(*) begin
    case (slot)
      2'd0: input_word = {20'd0, pix};
      2'd1: input_word = {10'd0, pix, pack0};
      default: input_word = {pix, pack1, pack0};
    endcase
  end

  // Chain the line memories
  wire [31:0] read_data1;
  wire [31:0] read_data2;
  wire [31:0] read_data3;
  wire [31:0] read_data4;
  wire [31:0] read_data5;
  wire [31:0] read_data6;
  reg  [29:0] unpack1;
  reg  [29:0] unpack2;
  reg  [29:0] unpack3;
  reg  [29:0] unpack4;
  reg  [29:0] unpack5;
  reg  [29:0] unpack6;

  sram_line u_line1 (.clk(clk), .read(word_read), .write(word_write), .addr(address), .wdata({2'b00, input_word}), .rdata(read_data1));
  sram_line u_line2 (.clk(clk), .read(word_read), .write(word_write), .addr(address), .wdata({2'b00, unpack1}),    .rdata(read_data2));
  sram_line u_line3 (.clk(clk), .read(word_read), .write(word_write), .addr(address), .wdata({2'b00, unpack2}),    .rdata(read_data3));
  sram_line u_line4 (.clk(clk), .read(word_read), .write(word_write), .addr(address), .wdata({2'b00, unpack3}),    .rdata(read_data4));
  sram_line u_line5 (.clk(clk), .read(word_read), .write(word_write), .addr(address), .wdata({2'b00, unpack4}),    .rdata(read_data5));
  sram_line u_line6 (.clk(clk), .read(word_read), .write(word_write), .addr(address), .wdata({2'b00, unpack5}),    .rdata(read_data6));

  // Capture read data one cycle after the read, since the macro drives it
  // after the falling edge.
  wire clk_capture;
  reg  [29:0] capture1;
  reg  [29:0] capture2;
  reg  [29:0] capture3;
  reg  [29:0] capture4;
  reg  [29:0] capture5;
  reg  [29:0] capture6;

  clock_gate u_gate_capture (.clk(clk), .enable(read_done), .scan_en(scan_en), .gated_clk(clk_capture));

  always @(posedge clk_capture) begin
    capture1 <= read_data1[29:0];
    capture2 <= read_data2[29:0];
    capture3 <= read_data3[29:0];
    capture4 <= read_data4[29:0];
    capture5 <= read_data5[29:0];
    capture6 <= read_data6[29:0];
  end

  // Move the next group into the unpack register
  wire clk_unpack;
  wire unpack_load = (shift && (slot == 2'd2) && !last) || last_delay3;

  clock_gate u_gate_unpack (.clk(clk), .enable(unpack_load), .scan_en(scan_en), .gated_clk(clk_unpack));

  always @(posedge clk_unpack) begin
    unpack1 <= capture1;
    unpack2 <= capture2;
    unpack3 <= capture3;
    unpack4 <= capture4;
    unpack5 <= capture5;
    unpack6 <= capture6;
  end

  // Pick this column's pixel from each line
  reg [59:0] column_pixels;

  always @(*) begin
    case (slot)
      2'd0: column_pixels = {unpack6[9:0], unpack5[9:0], unpack4[9:0], unpack3[9:0], unpack2[9:0], unpack1[9:0]};
      2'd1: column_pixels = {unpack6[19:10], unpack5[19:10], unpack4[19:10], unpack3[19:10], unpack2[19:10], unpack1[19:10]};
      default: column_pixels = {unpack6[29:20], unpack5[29:20], unpack4[29:20], unpack3[29:20], unpack2[29:20], unpack1[29:20]};
    endcase
  end

  assign lb_pix = column_pixels;

endmodule

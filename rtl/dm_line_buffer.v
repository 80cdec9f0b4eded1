// Demosaic line memories
module dm_line_buffer (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        scan_en,
  input  wire        shift,
  input  wire [9:0]  pix,
  input  wire [1:0]  slot,
  input  wire [8:0]  group,
  input  wire        last,
  output wire [39:0] lb_pix
);

  reg [2:0] after_last;
  reg       read_done;

  // Schedule the memories
  wire       read_ahead  = shift & (slot == 2'd0) & ~last;
  wire       read        = read_ahead | after_last[0];
  wire       write       = shift & ((slot == 2'd2) | last);
  wire [8:0] group_next  = group + 9'd1;
  wire [8:0] addr        = write ? group : (after_last[0] ? 9'd0 : group_next);
  wire       unpack_load = (shift & (slot == 2'd2) & ~last) | after_last[2];

  // Sequence the read after a line end
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      after_last <= 3'd0;
      read_done  <= 1'b0;
    end else begin
      after_last <= {after_last[1:0], shift & last};
      read_done  <= read;
    end
  end

  // Pack the incoming pixels
  reg  [9:0] pack0;
  reg  [9:0] pack1;
  wire       pack0_clk;
  wire       pack1_clk;

  clock_gate u_pack0_gate (
    .clk       (clk),
    .enable    (shift & (slot == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (pack0_clk)
  );

  clock_gate u_pack1_gate (
    .clk       (clk),
    .enable    (shift & (slot == 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (pack1_clk)
  );

  always @(posedge pack0_clk) begin
    pack0 <= pix;
  end

  always @(posedge pack1_clk) begin
    pack1 <= pix;
  end

  // Zero the slots that a short end leaves empty
  wire [29:0] packed_word;

  assign packed_word[9:0]   = (slot == 2'd0) ? pix : pack0;
  assign packed_word[19:10] = (slot == 2'd1) ? pix : ((slot == 2'd2) ? pack1 : 10'd0);
  assign packed_word[29:20] = (slot == 2'd2) ? pix : 10'd0;

  // Capture and unpack registers
  wire        capture_clk;
  wire        unpack_clk;
  wire [31:0] rdata1;
  wire [31:0] rdata2;
  wire [31:0] rdata3;
  wire [31:0] rdata4;
  reg  [29:0] capture1;
  reg  [29:0] capture2;
  reg  [29:0] capture3;
  reg  [29:0] capture4;
  reg  [29:0] unpack1;
  reg  [29:0] unpack2;
  reg  [29:0] unpack3;
  reg  [29:0] unpack4;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  clock_gate u_unpack_gate (
    .clk       (clk),
    .enable    (unpack_load),
    .scan_en   (scan_en),
    .gated_clk (unpack_clk)
  );

  always @(posedge capture_clk) begin
    capture1 <= rdata1[29:0];
    capture2 <= rdata2[29:0];
    capture3 <= rdata3[29:0];
    capture4 <= rdata4[29:0];
  end

  always @(posedge unpack_clk) begin
    unpack1 <= capture1;
    unpack2 <= capture2;
    unpack3 <= capture3;
    unpack4 <= capture4;
  end

  // Line memories as a shift chain
  sram_line u_line1 (
    .clk   (clk),
    .read  (read),
    .write (write),
    .addr  (addr),
    .wdata ({2'b00, packed_word}),
    .rdata (rdata1)
  );

  sram_line u_line2 (
    .clk   (clk),
    .read  (read),
    .write (write),
    .addr  (addr),
    .wdata ({2'b00, unpack1}),
    .rdata (rdata2)
  );

  sram_line u_line3 (
    .clk   (clk),
    .read  (read),
    .write (write),
    .addr  (addr),
    .wdata ({2'b00, unpack2}),
    .rdata (rdata3)
  );

  sram_line u_line4 (
    .clk   (clk),
    .read  (read),
    .write (write),
    .addr  (addr),
    .wdata ({2'b00, unpack3}),
    .rdata (rdata4)
  );

  // Select this column from each line
  assign lb_pix[9:0]   = (slot == 2'd0) ? unpack1[9:0] : ((slot == 2'd1) ? unpack1[19:10] : unpack1[29:20]);
  assign lb_pix[19:10] = (slot == 2'd0) ? unpack2[9:0] : ((slot == 2'd1) ? unpack2[19:10] : unpack2[29:20]);
  assign lb_pix[29:20] = (slot == 2'd0) ? unpack3[9:0] : ((slot == 2'd1) ? unpack3[19:10] : unpack3[29:20]);
  assign lb_pix[39:30] = (slot == 2'd0) ? unpack4[9:0] : ((slot == 2'd1) ? unpack4[19:10] : unpack4[29:20]);

endmodule

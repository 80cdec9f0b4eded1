// Demosaic 5x5 window
module dm_window (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         shift,
  input  wire [1:0]   flush_step,
  input  wire         left_fill,
  input  wire [9:0]   pix,
  input  wire [39:0]  lb_pix,
  input  wire [14:0]  row_sel,
  output wire [249:0] dwin
);

  reg  [249:0] cells;
  wire [249:0] cells_next;
  wire         window_clk;

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  genvar row;
  generate
    for (row = 0; row < 5; row = row + 1) begin : g_row
      wire [2:0] source = row_sel[row*3 +: 3];
      wire [9:0] fresh;
      wire [9:0] entering;

      // Pick the source line of this row
      assign fresh = (source == 3'd0) ? pix :
                     (source == 3'd1) ? lb_pix[9:0] :
                     (source == 3'd2) ? lb_pix[19:10] :
                     (source == 3'd3) ? lb_pix[29:20] :
                     lb_pix[39:30];

      // Mirror the right edge during the flush
      assign entering = (flush_step == 2'd1) ? cells[(row*5 + 3)*10 +: 10] :
                        (flush_step == 2'd2) ? cells[(row*5 + 1)*10 +: 10] :
                        fresh;

      // Shift left and mirror the left edge at column 0
      assign cells_next[(row*5 + 4)*10 +: 10] = entering;
      assign cells_next[(row*5 + 3)*10 +: 10] = cells[(row*5 + 4)*10 +: 10];
      assign cells_next[(row*5 + 2)*10 +: 10] = cells[(row*5 + 3)*10 +: 10];
      assign cells_next[(row*5 + 1)*10 +: 10] = left_fill ? cells[(row*5 + 4)*10 +: 10] : cells[(row*5 + 2)*10 +: 10];
      assign cells_next[(row*5 + 0)*10 +: 10] = left_fill ? entering : cells[(row*5 + 1)*10 +: 10];
    end
  endgenerate

  always @(posedge window_clk) begin
    cells <= cells_next;
  end

  assign dwin = cells;

endmodule

// Raw 7x7 window
module raw_window (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         shift,
  input  wire [1:0]   flush_step,
  input  wire         left_fill,
  input  wire [9:0]   pix,
  input  wire [59:0]  lb_pix,
  input  wire [20:0]  row_sel,
  output wire [489:0] win
);

  integer i;
  integer j;

  // Window cells, row-major from row -3
  reg [489:0] cells;

  // Build the entering column
  reg [69:0] entering;

  always @(*) begin
    for (i = 0; i < 7; i = i + 1) begin
      case (flush_step)
        2'd1: entering[i*10 +: 10] = cells[(i*7 + 5)*10 +: 10];
        2'd2: entering[i*10 +: 10] = cells[(i*7 + 3)*10 +: 10];
        2'd3: entering[i*10 +: 10] = cells[(i*7 + 1)*10 +: 10];
        default: begin
          case (row_sel[i*3 +: 3])
            3'd1: entering[i*10 +: 10] = lb_pix[9:0];
            3'd2: entering[i*10 +: 10] = lb_pix[19:10];
            3'd3: entering[i*10 +: 10] = lb_pix[29:20];
            3'd4: entering[i*10 +: 10] = lb_pix[39:30];
            3'd5: entering[i*10 +: 10] = lb_pix[49:40];
            3'd6: entering[i*10 +: 10] = lb_pix[59:50];
            default: entering[i*10 +: 10] = pix;
          endcase
        end
      endcase
    end
  end

  // Shift left and mirror on the shift to column 0
  wire clk_shift;

  clock_gate u_gate_shift (.clk(clk), .enable(shift), .scan_en(scan_en), .gated_clk(clk_shift));

  always @(posedge clk_shift) begin
    for (i = 0; i < 7; i = i + 1) begin
      for (j = 0; j < 6; j = j + 1) begin
        cells[(i*7 + j)*10 +: 10] <= cells[(i*7 + j + 1)*10 +: 10];
      end
      cells[(i*7 + 6)*10 +: 10] <= entering[i*10 +: 10];
      if (left_fill) begin
        cells[(i*7 + 2)*10 +: 10] <= cells[(i*7 + 5)*10 +: 10];
        cells[(i*7 + 1)*10 +: 10] <= cells[(i*7 + 6)*10 +: 10];
        cells[(i*7 + 0)*10 +: 10] <= entering[i*10 +: 10];
      end
    end
  end

  assign win = cells;

endmodule

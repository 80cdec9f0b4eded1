// Demosaic interpolation
module dm_interpolate (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire         in_sof,
  input  wire         in_eol,
  input  wire [1:0]   in_colour,
  input  wire         in_frame_end,
  input  wire         in_gen,
  input  wire [249:0] dwin,
  input  wire         horizontal,
  output reg          rgb_out_valid,
  output reg          rgb_out_sof,
  output reg          rgb_out_eol,
  output reg  [29:0]  rgb_out_data,
  output reg          frame_end,
  output reg          frame_gen
);

  // Window access, q(i, j) with i and j in -2..2
  function [9:0] q;
    input [249:0] window;
    input integer i;
    input integer j;
    begin
      q = window[((i + 2)*5 + (j + 2))*10 +: 10];
    end
  endfunction

  function [11:0] qw;
    input [249:0] window;
    input integer i;
    input integer j;
    begin
      qw = {2'b00, window[((i + 2)*5 + (j + 2))*10 +: 10]};
    end
  endfunction

  function [9:0] clip12;
    input [11:0] value;
    begin
      if (value[11])
        clip12 = 10'd0;
      else if (value[10])
        clip12 = 10'd1023;
      else
        clip12 = value[9:0];
    end
  endfunction

  // Carry the tags
  reg       valid1;
  reg       valid2;
  reg       valid3;
  reg [1:0] colour1;
  reg [1:0] colour2;
  reg [1:0] colour3;
  reg [2:0] sof_line;
  reg [2:0] eol_line;
  reg [2:0] end_line;
  reg [2:0] gen_line;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid1        <= 1'b0;
      valid2        <= 1'b0;
      valid3        <= 1'b0;
      colour1       <= 2'd0;
      colour2       <= 2'd0;
      colour3       <= 2'd0;
      sof_line      <= 3'd0;
      eol_line      <= 3'd0;
      end_line      <= 3'd0;
      gen_line      <= 3'd0;
      rgb_out_valid <= 1'b0;
      rgb_out_sof   <= 1'b0;
      rgb_out_eol   <= 1'b0;
      frame_end     <= 1'b0;
      frame_gen     <= 1'b0;
    end else begin
      valid1        <= in_valid;
      valid2        <= valid1;
      valid3        <= valid2;
      colour1       <= in_colour;
      colour2       <= colour1;
      colour3       <= colour2;
      sof_line      <= {sof_line[1:0], in_valid & in_sof};
      eol_line      <= {eol_line[1:0], in_valid & in_eol};
      end_line      <= {end_line[1:0], in_valid & in_frame_end};
      gen_line      <= {gen_line[1:0], in_gen};
      rgb_out_valid <= valid3;
      rgb_out_sof   <= sof_line[2];
      rgb_out_eol   <= eol_line[2];
      frame_end     <= end_line[2];
      frame_gen     <= gen_line[2];
    end
  end

  wire stage1_clk;
  wire stage2_clk;
  wire stage3_clk;
  wire stage4_clk;

  clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (valid1),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (valid2),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (valid3),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  // Estimate green at the neighbours
  reg  [9:0]  centre1;
  reg  [39:0] diagonal1;
  reg  [39:0] axial1;
  reg  [39:0] green_diagonal1;
  reg  [39:0] green_axial1;
  reg  [11:0] sum_h1;
  reg  [11:0] outer_h1;
  reg  [11:0] sum_v1;
  reg  [11:0] outer_v1;

  wire [11:0] estimate_ul = qw(dwin, -2, -1) + qw(dwin, 0, -1) + qw(dwin, -1, -2) + qw(dwin, -1, 0) + 12'd2;
  wire [11:0] estimate_ur = qw(dwin, -2, 1) + qw(dwin, 0, 1) + qw(dwin, -1, 0) + qw(dwin, -1, 2) + 12'd2;
  wire [11:0] estimate_dl = qw(dwin, 0, -1) + qw(dwin, 2, -1) + qw(dwin, 1, -2) + qw(dwin, 1, 0) + 12'd2;
  wire [11:0] estimate_dr = qw(dwin, 0, 1) + qw(dwin, 2, 1) + qw(dwin, 1, 0) + qw(dwin, 1, 2) + 12'd2;
  wire [11:0] estimate_l  = qw(dwin, -1, -1) + qw(dwin, 1, -1) + qw(dwin, 0, -2) + qw(dwin, 0, 0) + 12'd2;
  wire [11:0] estimate_r  = qw(dwin, -1, 1) + qw(dwin, 1, 1) + qw(dwin, 0, 0) + qw(dwin, 0, 2) + 12'd2;
  wire [11:0] estimate_u  = qw(dwin, -2, 0) + qw(dwin, 0, 0) + qw(dwin, -1, -1) + qw(dwin, -1, 1) + 12'd2;
  wire [11:0] estimate_d  = qw(dwin, 0, 0) + qw(dwin, 2, 0) + qw(dwin, 1, -1) + qw(dwin, 1, 1) + 12'd2;

  always @(posedge stage1_clk) begin
    centre1         <= q(dwin, 0, 0);
    diagonal1       <= {q(dwin, 1, 1), q(dwin, 1, -1), q(dwin, -1, 1), q(dwin, -1, -1)};
    axial1          <= {q(dwin, 1, 0), q(dwin, -1, 0), q(dwin, 0, 1), q(dwin, 0, -1)};
    green_diagonal1 <= {estimate_dr[11:2], estimate_dl[11:2], estimate_ur[11:2], estimate_ul[11:2]};
    green_axial1    <= {estimate_d[11:2], estimate_u[11:2], estimate_r[11:2], estimate_l[11:2]};
    sum_h1          <= qw(dwin, 0, -1) + qw(dwin, 0, 1) + qw(dwin, 0, 0);
    outer_h1        <= qw(dwin, 0, -2) + qw(dwin, 0, 2);
    sum_v1          <= qw(dwin, -1, 0) + qw(dwin, 1, 0) + qw(dwin, 0, 0);
    outer_v1        <= qw(dwin, -2, 0) + qw(dwin, 2, 0);
  end

  // Form colour differences and both green candidates
  reg  [9:0]  centre2;
  reg  [43:0] diff_diagonal2;
  reg  [43:0] diff_axial2;
  reg  [9:0]  green_h2;
  reg  [9:0]  green_v2;
  wire [43:0] diff_diagonal_next;
  wire [43:0] diff_axial_next;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_diff
      assign diff_diagonal_next[m*11 +: 11] = {1'b0, diagonal1[m*10 +: 10]} - {1'b0, green_diagonal1[m*10 +: 10]};
      assign diff_axial_next[m*11 +: 11]    = {1'b0, axial1[m*10 +: 10]} - {1'b0, green_axial1[m*10 +: 10]};
    end
  endgenerate

  wire [13:0] along_h = {1'b0, sum_h1, 1'b0} - {2'b00, outer_h1} + 14'd2;
  wire [13:0] along_v = {1'b0, sum_v1, 1'b0} - {2'b00, outer_v1} + 14'd2;

  always @(posedge stage2_clk) begin
    centre2        <= centre1;
    diff_diagonal2 <= diff_diagonal_next;
    diff_axial2    <= diff_axial_next;
    green_h2       <= clip12(along_h[13:2]);
    green_v2       <= clip12(along_v[13:2]);
  end

  // Sum the differences for the missing colours
  reg  [9:0]  centre3;
  reg  [9:0]  green_h3;
  reg  [9:0]  green_v3;
  reg  [10:0] term_red3;
  reg  [10:0] term_blue3;

  wire [12:0] diagonal_sum = {{2{diff_diagonal2[10]}}, diff_diagonal2[10:0]}
                           + {{2{diff_diagonal2[21]}}, diff_diagonal2[21:11]}
                           + {{2{diff_diagonal2[32]}}, diff_diagonal2[32:22]}
                           + {{2{diff_diagonal2[43]}}, diff_diagonal2[43:33]}
                           + 13'd2;
  wire [11:0] row_sum      = {diff_axial2[10], diff_axial2[10:0]}
                           + {diff_axial2[21], diff_axial2[21:11]}
                           + 12'd1;
  wire [11:0] column_sum   = {diff_axial2[32], diff_axial2[32:22]}
                           + {diff_axial2[43], diff_axial2[43:33]}
                           + 12'd1;
  wire [10:0] term_diagonal = diagonal_sum[12:2];
  wire [10:0] term_row      = row_sum[11:1];
  wire [10:0] term_column   = column_sum[11:1];

  always @(posedge stage3_clk) begin
    centre3    <= centre2;
    green_h3   <= green_h2;
    green_v3   <= green_v2;
    term_red3  <= (colour2 == 2'd1) ? term_row : ((colour2 == 2'd2) ? term_column : term_diagonal);
    term_blue3 <= (colour2 == 2'd1) ? term_column : ((colour2 == 2'd2) ? term_row : term_diagonal);
  end

  // Pick green by direction, then red and blue
  wire        centre_green = (colour3 == 2'd1) | (colour3 == 2'd2);
  wire [9:0]  green = centre_green ? centre3 : (horizontal ? green_h3 : green_v3);
  wire [11:0] red_sum  = {2'b00, green} + {term_red3[10], term_red3};
  wire [11:0] blue_sum = {2'b00, green} + {term_blue3[10], term_blue3};
  wire [9:0]  red  = (colour3 == 2'd0) ? centre3 : clip12(red_sum);
  wire [9:0]  blue = (colour3 == 2'd3) ? centre3 : clip12(blue_sum);

  always @(posedge stage4_clk) begin
    rgb_out_data <= {red, green, blue};
  end

endmodule

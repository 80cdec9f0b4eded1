// Patch distances
module patch_distance #(
  parameter CANDIDATES = 8
) (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [3:0]   in_tag,
  input  wire [489:0] win,
  output reg          out_valid,
  output reg  [3:0]   out_tag,
  output wire [111:0] distance,
  output wire [89:0]  out_pass
);

  // Carry-save adder returning {carry, sum}
  function [27:0] compress14;
    input [13:0] a;
    input [13:0] b;
    input [13:0] c;
    begin
      compress14 = {(a[12:0] & b[12:0]) | (a[12:0] & c[12:0]) | (b[12:0] & c[12:0]), 1'b0, a ^ b ^ c};
    end
  endfunction

  // Take the absolute difference from one adder, because x + ~y carries out
  // exactly when x > y.
  function [9:0] absolute_difference;
    input [9:0] x;
    input [9:0] y;
    reg   [10:0] total;
    begin
      total = {1'b0, x} + {1'b0, ~y};
      if (total[10])
        absolute_difference = total[9:0] + 10'd1;
      else
        absolute_difference = ~total[9:0];
    end
  endfunction

  genvar k;
  genvar a;
  genvar b;

  // Index the window by (row + 3) * 7 + column + 3
  wire [9:0] p [0:48];

  generate
    for (k = 0; k < 49; k = k + 1) begin : g_window
      assign p[k] = win[k*10 +: 10];
    end
  endgenerate

  wire clk_s1;
  wire clk_s2;
  reg  s1_valid;

  clock_gate u_gate_s1 (.clk(clk), .enable(in_valid), .scan_en(scan_en), .gated_clk(clk_s1));
  clock_gate u_gate_s2 (.clk(clk), .enable(s1_valid), .scan_en(scan_en), .gated_clk(clk_s2));

  // Valid pipeline
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      out_valid <= s1_valid;
    end
  end

  // Pass the tag and centre along
  reg [3:0] s1_tag;
  reg [9:0] s1_centre;
  reg [9:0] s2_centre;

  always @(posedge clk_s1) begin
    s1_tag <= in_tag;
    s1_centre <= p[24];
  end

  always @(posedge clk_s2) begin
    out_tag <= s1_tag;
    s2_centre <= s1_centre;
  end

  assign out_pass[9:0] = s2_centre;

  // Candidate distances
  generate
    for (k = 1; k <= 8; k = k + 1) begin : g_candidate
      localparam DY = (k == 3 || k == 5 || k == 6) ? -2 : ((k == 4 || k == 7 || k == 8) ? 2 : 0);
      localparam DX = (k == 1 || k == 5 || k == 7) ? -2 : ((k == 2 || k == 6 || k == 8) ? 2 : 0);
      localparam CENTRE = (DY + 3) * 7 + (DX + 3);

      if (k <= CANDIDATES) begin : g_used
        wire [13:0] term [0:8];

        // Take the nine absolute differences of the 3x3 patches
        for (a = 0; a < 3; a = a + 1) begin : g_row
          for (b = 0; b < 3; b = b + 1) begin : g_column
            assign term[a*3 + b] = {4'd0, absolute_difference(p[(a + 2) * 7 + (b + 2)], p[CENTRE + (a - 1) * 7 + (b - 1)])};
          end
        end

        // Reduce nine terms to four rows
        wire [13:0] l1_sum0;
        wire [13:0] l1_carry0;
        wire [13:0] l1_sum1;
        wire [13:0] l1_carry1;
        wire [13:0] l1_sum2;
        wire [13:0] l1_carry2;
        wire [13:0] l2_sum0;
        wire [13:0] l2_carry0;
        wire [13:0] l2_sum1;
        wire [13:0] l2_carry1;
        assign {l1_carry0, l1_sum0} = compress14(term[0], term[1], term[2]);
        assign {l1_carry1, l1_sum1} = compress14(term[3], term[4], term[5]);
        assign {l1_carry2, l1_sum2} = compress14(term[6], term[7], term[8]);
        assign {l2_carry0, l2_sum0} = compress14(l1_sum0, l1_carry0, l1_sum1);
        assign {l2_carry1, l2_sum1} = compress14(l1_carry1, l1_sum2, l1_carry2);

        reg [13:0] s1_row [0:3];
        reg [9:0]  s1_value;

        always @(posedge clk_s1) begin
          s1_row[0] <= l2_sum0;
          s1_row[1] <= l2_carry0;
          s1_row[2] <= l2_sum1;
          s1_row[3] <= l2_carry1;
          s1_value <= p[CENTRE];
        end

        // Reduce to two rows and add
        wire [13:0] l3_sum;
        wire [13:0] l3_carry;
        wire [13:0] l4_sum;
        wire [13:0] l4_carry;
        assign {l3_carry, l3_sum} = compress14(s1_row[0], s1_row[1], s1_row[2]);
        assign {l4_carry, l4_sum} = compress14(l3_sum, l3_carry, s1_row[3]);

        reg [13:0] s2_distance;
        reg [9:0]  s2_value;

        always @(posedge clk_s2) begin
          s2_distance <= l4_sum + l4_carry;
          s2_value <= s1_value;
        end

        assign distance[(k-1)*14 +: 14] = s2_distance;
        assign out_pass[k*10 +: 10] = s2_value;
      end else begin : g_unused
        assign distance[(k-1)*14 +: 14] = 14'd0;
        assign out_pass[k*10 +: 10] = 10'd0;
      end
    end
  endgenerate

endmodule

// Patch weights
module patch_weight #(
  parameter CANDIDATES = 8
) (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [3:0]   in_tag,
  input  wire [111:0] distance,
  input  wire [89:0]  in_pass,
  input  wire [127:0] noise_table,
  input  wire [511:0] exp_table,
  output reg          out_valid,
  output reg  [3:0]   out_tag,
  output wire [71:0]  weight,
  output wire [89:0]  out_pass
);

  // Carry-save adder returning {carry, sum}
  function [43:0] compress22;
    input [21:0] a;
    input [21:0] b;
    input [21:0] c;
    begin
      compress22 = {(a[20:0] & b[20:0]) | (a[20:0] & c[20:0]) | (b[20:0] & c[20:0]), 1'b0, a ^ b ^ c};
    end
  endfunction

  genvar k;
  genvar j;

  wire clk_s1;
  wire clk_s2;
  wire clk_s3;
  reg  s1_valid;
  reg  s2_valid;

  clock_gate u_gate_s1 (.clk(clk), .enable(in_valid), .scan_en(scan_en), .gated_clk(clk_s1));
  clock_gate u_gate_s2 (.clk(clk), .enable(s1_valid), .scan_en(scan_en), .gated_clk(clk_s2));
  clock_gate u_gate_s3 (.clk(clk), .enable(s2_valid), .scan_en(scan_en), .gated_clk(clk_s3));

  // Valid pipeline
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      out_valid <= s2_valid;
    end
  end

  // Pass the tag along
  reg [3:0] s1_tag;
  reg [3:0] s2_tag;

  always @(posedge clk_s1) begin
    s1_tag <= in_tag;
  end

  always @(posedge clk_s2) begin
    s2_tag <= s1_tag;
  end

  always @(posedge clk_s3) begin
    out_tag <= s2_tag;
  end

  // Pass the centre and the used candidate values along
  generate
    for (k = 0; k <= 8; k = k + 1) begin : g_pass
      if (k <= CANDIDATES) begin : g_used
        reg [9:0] s1_value;
        reg [9:0] s2_value;
        reg [9:0] s3_value;

        always @(posedge clk_s1) begin
          s1_value <= in_pass[k*10 +: 10];
        end

        always @(posedge clk_s2) begin
          s2_value <= s1_value;
        end

        always @(posedge clk_s3) begin
          s3_value <= s2_value;
        end

        assign out_pass[k*10 +: 10] = s3_value;
      end else begin : g_unused
        assign out_pass[k*10 +: 10] = 10'd0;
      end
    end
  endgenerate

  // Look up the noise scale of the centre pixel
  wire [7:0] noise = noise_table[in_pass[9:6]*8 +: 8];

  // Register the centre weight
  reg [7:0] s3_centre_weight;

  always @(posedge clk_s3) begin
    s3_centre_weight <= exp_table[7:0];
  end

  assign weight[7:0] = s3_centre_weight;

  generate
    for (k = 1; k <= 8; k = k + 1) begin : g_candidate
      if (k <= CANDIDATES) begin : g_used
        wire [13:0] value = distance[(k-1)*14 +: 14];

        // Multiply distance by noise in carry-save form
        wire [21:0] row [0:7];
        for (j = 0; j < 8; j = j + 1) begin : g_row
          assign row[j] = noise[j] ? ({8'd0, value} << j) : 22'd0;
        end

        wire [21:0] l1_sum0;
        wire [21:0] l1_carry0;
        wire [21:0] l1_sum1;
        wire [21:0] l1_carry1;
        wire [21:0] l2_sum0;
        wire [21:0] l2_carry0;
        wire [21:0] l2_sum1;
        wire [21:0] l2_carry1;
        wire [21:0] l3_sum;
        wire [21:0] l3_carry;
        assign {l1_carry0, l1_sum0} = compress22(row[0], row[1], row[2]);
        assign {l1_carry1, l1_sum1} = compress22(row[3], row[4], row[5]);
        assign {l2_carry0, l2_sum0} = compress22(l1_sum0, l1_carry0, l1_sum1);
        assign {l2_carry1, l2_sum1} = compress22(l1_carry1, row[6], row[7]);
        assign {l3_carry, l3_sum} = compress22(l2_sum0, l2_carry0, l2_sum1);

        reg [21:0] s1_sum;
        reg [21:0] s1_carry;

        always @(posedge clk_s1) begin
          {s1_carry, s1_sum} <= compress22(l3_sum, l3_carry, l2_carry1);
        end

        // Add, scale down by 256 and saturate at 63
        // Only bits 21:8 of the product are used. They are added twice, with
        // and without the carry out of the low byte, and that carry selects
        // one, since a 22-bit ripple add missed the period at the slow corner.
        wire [8:0]  low_sum        = s1_sum[7:0] + s1_carry[7:0];
        wire [13:0] high_sum       = s1_sum[21:8] + s1_carry[21:8];
        wire [13:0] high_sum_carry = s1_sum[21:8] + s1_carry[21:8] + 14'd1;
        wire [13:0] product        = low_sum[8] ? high_sum_carry : high_sum;
        reg  [5:0]  s2_index;

        always @(posedge clk_s2) begin
          s2_index <= (product[13:6] != 8'd0) ? 6'd63 : product[5:0];
        end

        // Look up the weight
        reg [7:0] s3_weight;

        always @(posedge clk_s3) begin
          s3_weight <= exp_table[s2_index*8 +: 8];
        end

        assign weight[k*8 +: 8] = s3_weight;
      end else begin : g_unused
        assign weight[k*8 +: 8] = 8'd0;
      end
    end
  endgenerate

endmodule

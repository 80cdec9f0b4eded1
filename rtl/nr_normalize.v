// Noise reduction normalization
module nr_normalize #(
  parameter CANDIDATES = 8
) (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [3:0]  in_tag,
  input  wire [71:0] weight,
  input  wire [89:0] in_pass,
  input  wire        nr_enable,
  output reg         dn_valid,
  output reg  [3:0]  dn_tag,
  output reg  [9:0]  dn_pix
);

  // Carry-save adders returning {carry, sum}
  function [23:0] compress12;
    input [11:0] a;
    input [11:0] b;
    input [11:0] c;
    begin
      compress12 = {(a[10:0] & b[10:0]) | (a[10:0] & c[10:0]) | (b[10:0] & c[10:0]), 1'b0, a ^ b ^ c};
    end
  endfunction

  function [41:0] compress21;
    input [20:0] a;
    input [20:0] b;
    input [20:0] c;
    begin
      compress21 = {(a[19:0] & b[19:0]) | (a[19:0] & c[19:0]) | (b[19:0] & c[19:0]), 1'b0, a ^ b ^ c};
    end
  endfunction

  function [43:0] compress22;
    input [21:0] a;
    input [21:0] b;
    input [21:0] c;
    begin
      compress22 = {(a[20:0] & b[20:0]) | (a[20:0] & c[20:0]) | (b[20:0] & c[20:0]), 1'b0, a ^ b ^ c};
    end
  endfunction

  function [47:0] compress24;
    input [23:0] a;
    input [23:0] b;
    input [23:0] c;
    begin
      compress24 = {(a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]), 1'b0, a ^ b ^ c};
    end
  endfunction

  function [67:0] compress34;
    input [33:0] a;
    input [33:0] b;
    input [33:0] c;
    begin
      compress34 = {(a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]), 1'b0, a ^ b ^ c};
    end
  endfunction

  // Two restoring division steps on {quotient digits, remainder}
  // The shifted remainder is tested against D, 2D and 3D in parallel and the
  // signs pick the digit, so only one adder lies in the path.
  function [13:0] divide_pair;
    input [11:0] remainder;
    input [11:0] divisor;
    input [13:0] divisor_triple;
    reg   [13:0] shifted;
    reg   [14:0] minus_one;
    reg   [14:0] minus_two;
    reg   [14:0] minus_three;
    begin
      shifted = {remainder, 2'b11};
      minus_one = {1'b0, shifted} - {3'b000, divisor};
      minus_two = {1'b0, shifted} - {2'b00, divisor, 1'b0};
      minus_three = {1'b0, shifted} - {1'b0, divisor_triple};
      if (!minus_three[14])
        divide_pair = {2'd3, minus_three[11:0]};
      else if (!minus_two[14])
        divide_pair = {2'd2, minus_two[11:0]};
      else if (!minus_one[14])
        divide_pair = {2'd1, minus_one[11:0]};
      else
        divide_pair = {2'd0, shifted[11:0]};
    end
  endfunction

  genvar k;
  genvar m;
  genvar j;
  genvar q;
  integer i;

  // Split the input buses
  wire [7:0] weight_field [0:8];
  wire [9:0] pixel_field [0:8];

  generate
    for (k = 0; k < 9; k = k + 1) begin : g_field
      assign weight_field[k] = weight[k*8 +: 8];
      assign pixel_field[k] = in_pass[k*10 +: 10];
    end
  endgenerate

  // Stage clocks
  wire clk_s1;
  wire clk_s2;
  wire clk_s3;
  wire clk_s4;
  wire clk_s5;
  wire clk_s6;
  wire clk_s7;
  wire clk_s8;
  wire clk_s9;
  wire clk_s10;
  wire clk_s11;
  wire clk_s12;
  wire clk_s13;
  wire clk_even;
  wire clk_odd;

  reg s1_valid;
  reg s2_valid;
  reg s3_valid;
  reg s4_valid;
  reg s5_valid;
  reg s6_valid;
  reg s7_valid;
  reg s8_valid;
  reg s9_valid;
  reg s10_valid;
  reg s11_valid;
  reg s12_valid;

  clock_gate u_gate_s1  (.clk(clk), .enable(in_valid),  .scan_en(scan_en), .gated_clk(clk_s1));
  clock_gate u_gate_s2  (.clk(clk), .enable(s1_valid),  .scan_en(scan_en), .gated_clk(clk_s2));
  clock_gate u_gate_s3  (.clk(clk), .enable(s2_valid),  .scan_en(scan_en), .gated_clk(clk_s3));
  clock_gate u_gate_s4  (.clk(clk), .enable(s3_valid),  .scan_en(scan_en), .gated_clk(clk_s4));
  clock_gate u_gate_s5  (.clk(clk), .enable(s4_valid),  .scan_en(scan_en), .gated_clk(clk_s5));
  clock_gate u_gate_s6  (.clk(clk), .enable(s5_valid),  .scan_en(scan_en), .gated_clk(clk_s6));
  clock_gate u_gate_s7  (.clk(clk), .enable(s6_valid),  .scan_en(scan_en), .gated_clk(clk_s7));
  clock_gate u_gate_s8  (.clk(clk), .enable(s7_valid),  .scan_en(scan_en), .gated_clk(clk_s8));
  clock_gate u_gate_s9  (.clk(clk), .enable(s8_valid),  .scan_en(scan_en), .gated_clk(clk_s9));
  clock_gate u_gate_s10 (.clk(clk), .enable(s9_valid),  .scan_en(scan_en), .gated_clk(clk_s10));
  clock_gate u_gate_s11 (.clk(clk), .enable(s10_valid), .scan_en(scan_en), .gated_clk(clk_s11));
  clock_gate u_gate_s12 (.clk(clk), .enable(s11_valid), .scan_en(scan_en), .gated_clk(clk_s12));
  clock_gate u_gate_s13 (.clk(clk), .enable(s12_valid), .scan_en(scan_en), .gated_clk(clk_s13));

  // Valid pipeline
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
      s10_valid <= 1'b0;
      s11_valid <= 1'b0;
      s12_valid <= 1'b0;
      dn_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
      s10_valid <= s9_valid;
      s11_valid <= s10_valid;
      s12_valid <= s11_valid;
      dn_valid <= s12_valid;
    end
  end

  // Reduce the numerator products and the weight sum
  // Product 0 is the centre and product m (m >= 1) is candidate m + 1, so the
  // left candidate stays out of the numerator.
  wire [21:0] product_sum [0:7];
  wire [21:0] product_carry [0:7];

  generate
    for (m = 0; m < 8; m = m + 1) begin : g_product
      localparam FIELD = (m == 0) ? 0 : m + 1;
      if (m < CANDIDATES) begin : g_used
        wire [21:0] row [0:7];
        for (j = 0; j < 8; j = j + 1) begin : g_row
          assign row[j] = weight_field[FIELD][j] ? ({12'd0, pixel_field[FIELD]} << j) : 22'd0;
        end

        wire [21:0] l1_sum0;
        wire [21:0] l1_carry0;
        assign {l1_carry0, l1_sum0} = compress22(row[0], row[1], row[2]);
        wire [21:0] l1_sum1;
        wire [21:0] l1_carry1;
        assign {l1_carry1, l1_sum1} = compress22(row[3], row[4], row[5]);
        wire [21:0] l2_sum0;
        wire [21:0] l2_carry0;
        assign {l2_carry0, l2_sum0} = compress22(l1_sum0, l1_carry0, l1_sum1);
        wire [21:0] l2_sum1;
        wire [21:0] l2_carry1;
        assign {l2_carry1, l2_sum1} = compress22(l1_carry1, row[6], row[7]);
        wire [21:0] l3_sum;
        wire [21:0] l3_carry;
        assign {l3_carry, l3_sum} = compress22(l2_sum0, l2_carry0, l2_sum1);
        assign {product_carry[m], product_sum[m]} = compress22(l3_sum, l3_carry, l2_carry1);
      end else begin : g_unused
        assign product_sum[m] = 22'd0;
        assign product_carry[m] = 22'd0;
      end
    end
  endgenerate

  // Merge products in pairs and register the pairs that exist
  wire [21:0] s1_pair_sum [0:3];
  wire [21:0] s1_pair_carry [0:3];

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_pair
      if (2*q + 1 < CANDIDATES) begin : g_full
        wire [21:0] l1_sum;
        wire [21:0] l1_carry;
        assign {l1_carry, l1_sum} = compress22(product_sum[2*q], product_carry[2*q], product_sum[2*q+1]);
        reg  [21:0] pair_sum;
        reg  [21:0] pair_carry;
        always @(posedge clk_s1) begin
          {pair_carry, pair_sum} <= compress22(l1_sum, l1_carry, product_carry[2*q+1]);
        end
        assign s1_pair_sum[q] = pair_sum;
        assign s1_pair_carry[q] = pair_carry;
      end else if (2*q < CANDIDATES) begin : g_half
        reg  [21:0] pair_sum;
        reg  [21:0] pair_carry;
        always @(posedge clk_s1) begin
          pair_sum <= product_sum[2*q];
          pair_carry <= product_carry[2*q];
        end
        assign s1_pair_sum[q] = pair_sum;
        assign s1_pair_carry[q] = pair_carry;
      end else begin : g_none
        assign s1_pair_sum[q] = 22'd0;
        assign s1_pair_carry[q] = 22'd0;
      end
    end
  endgenerate

  // Weight sum over the centre and every used candidate
  wire [11:0] weight_row [0:8];

  generate
    for (k = 0; k < 9; k = k + 1) begin : g_weight_row
      if (k <= CANDIDATES) begin : g_used
        assign weight_row[k] = {4'd0, weight_field[k]};
      end else begin : g_unused
        assign weight_row[k] = 12'd0;
      end
    end
  endgenerate

  wire [11:0] w_l1_sum0;
  wire [11:0] w_l1_carry0;
  assign {w_l1_carry0, w_l1_sum0} = compress12(weight_row[0], weight_row[1], weight_row[2]);
  wire [11:0] w_l1_sum1;
  wire [11:0] w_l1_carry1;
  assign {w_l1_carry1, w_l1_sum1} = compress12(weight_row[3], weight_row[4], weight_row[5]);
  wire [11:0] w_l1_sum2;
  wire [11:0] w_l1_carry2;
  assign {w_l1_carry2, w_l1_sum2} = compress12(weight_row[6], weight_row[7], weight_row[8]);
  wire [11:0] w_l2_sum0;
  wire [11:0] w_l2_carry0;
  assign {w_l2_carry0, w_l2_sum0} = compress12(w_l1_sum0, w_l1_carry0, w_l1_sum1);
  wire [11:0] w_l2_sum1;
  wire [11:0] w_l2_carry1;
  assign {w_l2_carry1, w_l2_sum1} = compress12(w_l1_carry1, w_l1_sum2, w_l1_carry2);
  wire [11:0] w_l3_sum;
  wire [11:0] w_l3_carry;
  assign {w_l3_carry, w_l3_sum} = compress12(w_l2_sum0, w_l2_carry0, w_l2_sum1);

  reg [11:0] s1_weight_sum;
  reg [11:0] s1_weight_carry;
  reg [9:0]  s1_centre;
  reg [9:0]  s1_raw_left;
  reg [7:0]  s1_left_weight;
  reg [3:0]  s1_tag;

  always @(posedge clk_s1) begin
    {s1_weight_carry, s1_weight_sum} <= compress12(w_l3_sum, w_l3_carry, w_l2_carry1);
    s1_centre <= pixel_field[0];
    s1_raw_left <= pixel_field[1];
    s1_left_weight <= weight_field[1];
    s1_tag <= in_tag;
  end

  // Reduce the numerator to two rows
  wire [21:0] n_l1_sum0;
  wire [21:0] n_l1_carry0;
  assign {n_l1_carry0, n_l1_sum0} = compress22(s1_pair_sum[0], s1_pair_carry[0], s1_pair_sum[1]);
  wire [21:0] n_l1_sum1;
  wire [21:0] n_l1_carry1;
  assign {n_l1_carry1, n_l1_sum1} = compress22(s1_pair_carry[1], s1_pair_sum[2], s1_pair_carry[2]);
  wire [21:0] n_l2_sum0;
  wire [21:0] n_l2_carry0;
  assign {n_l2_carry0, n_l2_sum0} = compress22(n_l1_sum0, n_l1_carry0, n_l1_sum1);
  wire [21:0] n_l2_sum1;
  wire [21:0] n_l2_carry1;
  assign {n_l2_carry1, n_l2_sum1} = compress22(n_l1_carry1, s1_pair_sum[3], s1_pair_carry[3]);
  wire [21:0] n_l3_sum;
  wire [21:0] n_l3_carry;
  assign {n_l3_carry, n_l3_sum} = compress22(n_l2_sum0, n_l2_carry0, n_l2_sum1);

  // Add the weights and find the exponent
  wire [11:0] weight_total = s1_weight_sum + s1_weight_carry;
  reg  [3:0]  weight_exponent;

  always @(*) begin
    weight_exponent = 4'd0;
    for (i = 0; i < 12; i = i + 1) begin
      if (weight_total[i])
        weight_exponent = i[3:0];
    end
  end

  wire bypass = !nr_enable || (weight_total == 12'd0);

  // Triple the weight sum beside it for 3D
  // The carry-save rows add up to W with no wrap (W <= 2295), so tripling
  // them gives 3W exactly without waiting for the weight adder.
  wire [13:0] weight_triple = {2'b00, s1_weight_sum} + {2'b00, s1_weight_carry} + {1'b0, s1_weight_sum, 1'b0} + {1'b0, s1_weight_carry, 1'b0};

  reg [21:0] s2_numerator_sum;
  reg [21:0] s2_numerator_carry;
  reg [11:0] s2_weight_total;
  reg [13:0] s2_weight_triple;
  reg [3:0]  s2_exponent;
  reg [3:0]  s2_shift;
  reg        s2_bypass;
  reg [9:0]  s2_centre;
  reg [9:0]  s2_raw_left;
  reg [7:0]  s2_left_weight;
  reg [3:0]  s2_tag;

  always @(posedge clk_s2) begin
    {s2_numerator_carry, s2_numerator_sum} <= compress22(n_l3_sum, n_l3_carry, n_l2_carry1);
    s2_weight_total <= weight_total;
    s2_weight_triple <= weight_triple;
    s2_exponent <= weight_exponent;
    s2_shift <= 4'd11 - weight_exponent;
    s2_bypass <= bypass;
    s2_centre <= s1_centre;
    s2_raw_left <= s1_raw_left;
    s2_left_weight <= s1_left_weight;
    s2_tag <= s1_tag;
  end

  // Add the numerator and normalize the divisor
  // In bypass the numerator becomes 2 * centre and the reciprocal is forced
  // to 4096 with exponent 0, so B = centre << 13 and A = 0 with no extra mux.
  wire [21:0] numerator_total = s2_numerator_sum + s2_numerator_carry;
  wire [21:0] numerator = s2_bypass ? {11'd0, s2_centre, 1'b0} : numerator_total;
  wire [11:0] divisor = s2_weight_total << s2_shift;
  wire [13:0] divisor_triple = s2_weight_triple << s2_shift;

  // Take the first step without an adder
  // The top quotient bit is always 1, which leaves 4095 - D. The trial value
  // 8191 - 3D is then non-negative exactly when 3D[13] is clear, and both
  // possible remainders are complements of 3D or 2D.
  wire        first_quotient = !divisor_triple[13];
  wire [11:0] first_remainder = first_quotient ? ~divisor_triple[11:0] : {~divisor[10:0], 1'b1};

  reg [21:0] s3_numerator;
  reg [10:0] s3_divisor;
  reg [13:0] s3_divisor_triple;
  reg [11:0] s3_remainder;
  reg        s3_quotient;
  reg [3:0]  s3_exponent;
  reg        s3_bypass;
  reg [9:0]  s3_raw_left;
  reg [7:0]  s3_left_weight;
  reg [3:0]  s3_tag;

  always @(posedge clk_s3) begin
    s3_numerator <= numerator;
    s3_divisor <= divisor[10:0];
    s3_divisor_triple <= divisor_triple;
    s3_remainder <= first_remainder;
    s3_quotient <= first_quotient & !s2_bypass;
    s3_exponent <= s2_bypass ? 4'd0 : s2_exponent;
    s3_bypass <= s2_bypass;
    s3_raw_left <= s2_raw_left;
    s3_left_weight <= s2_bypass ? 8'd0 : s2_left_weight;
    s3_tag <= s2_tag;
  end

  // Divide, two quotient bits a stage
  wire [13:0] s4_pair = divide_pair(s3_remainder, {1'b1, s3_divisor}, s3_divisor_triple);

  reg [21:0] s4_numerator;
  reg [10:0] s4_divisor;
  reg [13:0] s4_divisor_triple;
  reg [11:0] s4_remainder;
  reg [2:0]  s4_quotient;
  reg [3:0]  s4_exponent;
  reg        s4_bypass;
  reg [9:0]  s4_raw_left;
  reg [7:0]  s4_left_weight;
  reg [3:0]  s4_tag;

  always @(posedge clk_s4) begin
    s4_numerator <= s3_numerator;
    s4_divisor <= s3_divisor;
    s4_divisor_triple <= s3_divisor_triple;
    s4_remainder <= s4_pair[11:0];
    s4_quotient <= {s3_quotient, s4_pair[13:12] & {2{!s3_bypass}}};
    s4_exponent <= s3_exponent;
    s4_bypass <= s3_bypass;
    s4_raw_left <= s3_raw_left;
    s4_left_weight <= s3_left_weight;
    s4_tag <= s3_tag;
  end

  wire [13:0] s5_pair = divide_pair(s4_remainder, {1'b1, s4_divisor}, s4_divisor_triple);

  reg [21:0] s5_numerator;
  reg [10:0] s5_divisor;
  reg [13:0] s5_divisor_triple;
  reg [11:0] s5_remainder;
  reg [4:0]  s5_quotient;
  reg [3:0]  s5_exponent;
  reg        s5_bypass;
  reg [9:0]  s5_raw_left;
  reg [7:0]  s5_left_weight;
  reg [3:0]  s5_tag;

  always @(posedge clk_s5) begin
    s5_numerator <= s4_numerator;
    s5_divisor <= s4_divisor;
    s5_divisor_triple <= s4_divisor_triple;
    s5_remainder <= s5_pair[11:0];
    s5_quotient <= {s4_quotient, s5_pair[13:12] & {2{!s4_bypass}}};
    s5_exponent <= s4_exponent;
    s5_bypass <= s4_bypass;
    s5_raw_left <= s4_raw_left;
    s5_left_weight <= s4_left_weight;
    s5_tag <= s4_tag;
  end

  wire [13:0] s6_pair = divide_pair(s5_remainder, {1'b1, s5_divisor}, s5_divisor_triple);

  reg [21:0] s6_numerator;
  reg [10:0] s6_divisor;
  reg [13:0] s6_divisor_triple;
  reg [11:0] s6_remainder;
  reg [6:0]  s6_quotient;
  reg [3:0]  s6_exponent;
  reg        s6_bypass;
  reg [9:0]  s6_raw_left;
  reg [7:0]  s6_left_weight;
  reg [3:0]  s6_tag;

  always @(posedge clk_s6) begin
    s6_numerator <= s5_numerator;
    s6_divisor <= s5_divisor;
    s6_divisor_triple <= s5_divisor_triple;
    s6_remainder <= s6_pair[11:0];
    s6_quotient <= {s5_quotient, s6_pair[13:12] & {2{!s5_bypass}}};
    s6_exponent <= s5_exponent;
    s6_bypass <= s5_bypass;
    s6_raw_left <= s5_raw_left;
    s6_left_weight <= s5_left_weight;
    s6_tag <= s5_tag;
  end

  wire [13:0] s7_pair = divide_pair(s6_remainder, {1'b1, s6_divisor}, s6_divisor_triple);

  reg [21:0] s7_numerator;
  reg [10:0] s7_divisor;
  reg [13:0] s7_divisor_triple;
  reg [11:0] s7_remainder;
  reg [8:0]  s7_quotient;
  reg [3:0]  s7_exponent;
  reg        s7_bypass;
  reg [9:0]  s7_raw_left;
  reg [7:0]  s7_left_weight;
  reg [3:0]  s7_tag;

  always @(posedge clk_s7) begin
    s7_numerator <= s6_numerator;
    s7_divisor <= s6_divisor;
    s7_divisor_triple <= s6_divisor_triple;
    s7_remainder <= s7_pair[11:0];
    s7_quotient <= {s6_quotient, s7_pair[13:12] & {2{!s6_bypass}}};
    s7_exponent <= s6_exponent;
    s7_bypass <= s6_bypass;
    s7_raw_left <= s6_raw_left;
    s7_left_weight <= s6_left_weight;
    s7_tag <= s6_tag;
  end

  wire [13:0] s8_pair = divide_pair(s7_remainder, {1'b1, s7_divisor}, s7_divisor_triple);

  reg [21:0] s8_numerator;
  reg [10:0] s8_divisor;
  reg [11:0] s8_remainder;
  reg [10:0] s8_quotient;
  reg [3:0]  s8_exponent;
  reg        s8_bypass;
  reg [9:0]  s8_raw_left;
  reg [7:0]  s8_left_weight;
  reg [3:0]  s8_tag;

  always @(posedge clk_s8) begin
    s8_numerator <= s7_numerator;
    s8_divisor <= s7_divisor;
    s8_remainder <= s8_pair[11:0];
    s8_quotient <= {s7_quotient, s8_pair[13:12] & {2{!s7_bypass}}};
    s8_exponent <= s7_exponent;
    s8_bypass <= s7_bypass;
    s8_raw_left <= s7_raw_left;
    s8_left_weight <= s7_left_weight;
    s8_tag <= s7_tag;
  end

  // Take the last step and reduce B and A
  // The last quotient bit arrives late, so its rows join the trees at the
  // final two levels.
  wire quotient_low = ({s8_remainder, 1'b1} >= {2'b01, s8_divisor}) && !s8_bypass;
  wire [12:0] reciprocal_high = {1'b1, s8_quotient, 1'b0};

  wire [33:0] b_row [0:12];

  assign b_row[0] = quotient_low ? {12'd0, s8_numerator} : 34'd0;

  generate
    for (j = 1; j < 13; j = j + 1) begin : g_b_row
      assign b_row[j] = reciprocal_high[j] ? ({12'd0, s8_numerator} << j) : 34'd0;
    end
  endgenerate

  wire [33:0] b_l1_sum0;
  wire [33:0] b_l1_carry0;
  assign {b_l1_carry0, b_l1_sum0} = compress34(b_row[1], b_row[2], b_row[3]);
  wire [33:0] b_l1_sum1;
  wire [33:0] b_l1_carry1;
  assign {b_l1_carry1, b_l1_sum1} = compress34(b_row[4], b_row[5], b_row[6]);
  wire [33:0] b_l1_sum2;
  wire [33:0] b_l1_carry2;
  assign {b_l1_carry2, b_l1_sum2} = compress34(b_row[7], b_row[8], b_row[9]);
  wire [33:0] b_l1_sum3;
  wire [33:0] b_l1_carry3;
  assign {b_l1_carry3, b_l1_sum3} = compress34(b_row[10], b_row[11], b_row[12]);
  wire [33:0] b_l2_sum0;
  wire [33:0] b_l2_carry0;
  assign {b_l2_carry0, b_l2_sum0} = compress34(b_l1_sum0, b_l1_carry0, b_l1_sum1);
  wire [33:0] b_l2_sum1;
  wire [33:0] b_l2_carry1;
  assign {b_l2_carry1, b_l2_sum1} = compress34(b_l1_carry1, b_l1_sum2, b_l1_carry2);
  wire [33:0] b_l3_sum0;
  wire [33:0] b_l3_carry0;
  assign {b_l3_carry0, b_l3_sum0} = compress34(b_l2_sum0, b_l2_carry0, b_l2_sum1);
  wire [33:0] b_l3_sum1;
  wire [33:0] b_l3_carry1;
  assign {b_l3_carry1, b_l3_sum1} = compress34(b_l2_carry1, b_l1_sum3, b_l1_carry3);
  wire [33:0] b_l4_sum;
  wire [33:0] b_l4_carry;
  assign {b_l4_carry, b_l4_sum} = compress34(b_l3_sum0, b_l3_carry0, b_l3_sum1);
  wire [33:0] b_l5_sum;
  wire [33:0] b_l5_carry;
  assign {b_l5_carry, b_l5_sum} = compress34(b_l4_sum, b_l4_carry, b_l3_carry1);

  wire [20:0] a_row [0:8];

  assign a_row[8] = quotient_low ? {13'd0, s8_left_weight} : 21'd0;

  generate
    for (j = 0; j < 8; j = j + 1) begin : g_a_row
      assign a_row[j] = s8_left_weight[j] ? ({8'd0, reciprocal_high} << j) : 21'd0;
    end
  endgenerate

  wire [20:0] a_l1_sum0;
  wire [20:0] a_l1_carry0;
  assign {a_l1_carry0, a_l1_sum0} = compress21(a_row[0], a_row[1], a_row[2]);
  wire [20:0] a_l1_sum1;
  wire [20:0] a_l1_carry1;
  assign {a_l1_carry1, a_l1_sum1} = compress21(a_row[3], a_row[4], a_row[5]);
  wire [20:0] a_l2_sum0;
  wire [20:0] a_l2_carry0;
  assign {a_l2_carry0, a_l2_sum0} = compress21(a_l1_sum0, a_l1_carry0, a_l1_sum1);
  wire [20:0] a_l2_sum1;
  wire [20:0] a_l2_carry1;
  assign {a_l2_carry1, a_l2_sum1} = compress21(a_l1_carry1, a_row[6], a_row[7]);
  wire [20:0] a_l3_sum;
  wire [20:0] a_l3_carry;
  assign {a_l3_carry, a_l3_sum} = compress21(a_l2_sum0, a_l2_carry0, a_l2_sum1);
  wire [20:0] a_l4_sum;
  wire [20:0] a_l4_carry;
  assign {a_l4_carry, a_l4_sum} = compress21(a_l3_sum, a_l3_carry, a_l2_carry1);

  reg [33:0] s9_b_sum;
  reg [33:0] s9_b_carry;
  reg [20:0] s9_a_sum;
  reg [20:0] s9_a_carry;
  reg [3:0]  s9_exponent;
  reg [9:0]  s9_raw_left;
  reg [3:0]  s9_tag;

  always @(posedge clk_s9) begin
    {s9_b_carry, s9_b_sum} <= compress34(b_l5_sum, b_l5_carry, b_row[0]);
    {s9_a_carry, s9_a_sum} <= compress21(a_l4_sum, a_l4_carry, a_row[8]);
    s9_exponent <= s8_exponent;
    s9_raw_left <= s8_raw_left;
    s9_tag <= s8_tag;
  end

  // Add the product rows

  reg [33:0] s10_b;
  reg [20:0] s10_a;
  reg [3:0]  s10_exponent;
  reg [9:0]  s10_raw_left;
  reg [3:0]  s10_tag;

  always @(posedge clk_s10) begin
    s10_b <= s9_b_sum + s9_b_carry;
    s10_a <= s9_a_sum + s9_a_carry;
    s10_exponent <= s9_exponent;
    s10_raw_left <= s9_raw_left;
    s10_tag <= s9_tag;
  end

  // Scale by the exponent and form 3A
  wire [33:0] b_scaled = s10_b >> s10_exponent;
  wire [20:0] a_scaled = s10_a >> s10_exponent;
  wire [23:0] b_rounded = {1'b0, b_scaled[22:0]} + 24'd4096;
  wire [14:0] a_triple = {2'b00, a_scaled[12:0]} + {1'b0, a_scaled[12:0], 1'b0};

  reg [23:0] s11_b;
  reg [12:0] s11_a;
  reg [14:0] s11_a_triple;
  reg [9:0]  s11_raw_left;
  reg [3:0]  s11_tag;

  always @(posedge clk_s11) begin
    s11_b <= b_rounded;
    s11_a <= a_scaled[12:0];
    s11_a_triple <= a_triple;
    s11_raw_left <= s10_raw_left;
    s11_tag <= s10_tag;
  end

  // Start the loop with radix-4 products of A and r_prev
  // B already carries the rounding constant, added in stage 11, which keeps
  // this stage at three carry-save levels.
  reg  [9:0] result_even;
  reg  [9:0] result_odd;
  wire [9:0] previous = s11_tag[1] ? s11_raw_left : (s11_tag[0] ? result_odd : result_even);

  wire [23:0] loop_row [0:4];

  generate
    for (j = 0; j < 5; j = j + 1) begin : g_loop_row
      reg [14:0] multiple;
      always @(*) begin
        case (previous[2*j +: 2])
          2'd0: multiple = 15'd0;
          2'd1: multiple = {2'b00, s11_a};
          2'd2: multiple = {1'b0, s11_a, 1'b0};
          default: multiple = s11_a_triple;
        endcase
      end
      assign loop_row[j] = {9'd0, multiple} << (2*j);
    end
  endgenerate

  wire [23:0] loop_l1_sum0;
  wire [23:0] loop_l1_carry0;
  assign {loop_l1_carry0, loop_l1_sum0} = compress24(loop_row[0], loop_row[1], loop_row[2]);
  wire [23:0] loop_l1_sum1;
  wire [23:0] loop_l1_carry1;
  assign {loop_l1_carry1, loop_l1_sum1} = compress24(loop_row[3], loop_row[4], s11_b);
  wire [23:0] loop_l2_sum;
  wire [23:0] loop_l2_carry;
  assign {loop_l2_carry, loop_l2_sum} = compress24(loop_l1_sum0, loop_l1_carry0, loop_l1_sum1);

  reg [23:0] s12_sum;
  reg [23:0] s12_carry;
  reg [3:0]  s12_tag;

  always @(posedge clk_s12) begin
    {s12_carry, s12_sum} <= compress24(loop_l2_sum, loop_l2_carry, loop_l1_carry1);
    s12_tag <= s11_tag;
  end

  // Close the loop with add, shift and clip
  wire [23:0] loop_total = s12_sum + s12_carry;
  wire [9:0]  result = loop_total[23] ? 10'd1023 : loop_total[22:13];

  clock_gate u_gate_even (.clk(clk), .enable(s12_valid & !s12_tag[0]), .scan_en(scan_en), .gated_clk(clk_even));
  clock_gate u_gate_odd  (.clk(clk), .enable(s12_valid & s12_tag[0]),  .scan_en(scan_en), .gated_clk(clk_odd));

  always @(posedge clk_even) begin
    result_even <= result;
  end

  always @(posedge clk_odd) begin
    result_odd <= result;
  end

  always @(posedge clk_s13) begin
    dn_pix <= result;
    dn_tag <= s12_tag;
  end

endmodule

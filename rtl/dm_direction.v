// Demosaic direction vote
module dm_direction (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [249:0] dwin,
  output reg          horizontal
);

  reg valid1;
  reg valid2;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
    end
  end

  wire stage1_clk;
  wire stage2_clk;
  wire stage3_clk;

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

  // Take gradients at the nine positions
  reg  [89:0] grad_h;
  reg  [89:0] grad_v;
  wire [89:0] grad_h_next;
  wire [89:0] grad_v_next;

  genvar a;
  genvar b;
  generate
    for (a = 0; a < 3; a = a + 1) begin : g_a
      for (b = 0; b < 3; b = b + 1) begin : g_b
        wire [9:0]  left   = dwin[((a + 1)*5 + b)*10 +: 10];
        wire [9:0]  right  = dwin[((a + 1)*5 + b + 2)*10 +: 10];
        wire [9:0]  above  = dwin[(a*5 + b + 1)*10 +: 10];
        wire [9:0]  below  = dwin[((a + 2)*5 + b + 1)*10 +: 10];
        wire [10:0] diff_h = {1'b0, left} - {1'b0, right};
        wire [10:0] diff_v = {1'b0, above} - {1'b0, below};

        assign grad_h_next[(a*3 + b)*10 +: 10] = diff_h[10] ? (right - left) : diff_h[9:0];
        assign grad_v_next[(a*3 + b)*10 +: 10] = diff_v[10] ? (below - above) : diff_v[9:0];
      end
    end
  endgenerate

  always @(posedge stage1_clk) begin
    grad_h <= grad_h_next;
    grad_v <= grad_v_next;
  end

  // Compare the gradient pairs
  reg  [8:0] h_less;
  reg  [8:0] v_less;
  wire [8:0] h_less_next;
  wire [8:0] v_less_next;

  genvar n;
  generate
    for (n = 0; n < 9; n = n + 1) begin : g_compare
      assign h_less_next[n] = grad_h[n*10 +: 10] < grad_v[n*10 +: 10];
      assign v_less_next[n] = grad_v[n*10 +: 10] < grad_h[n*10 +: 10];
    end
  endgenerate

  always @(posedge stage2_clk) begin
    h_less <= h_less_next;
    v_less <= v_less_next;
  end

  // Count the votes, centre breaks a tie
  function [3:0] count9;
    input [8:0] bits;
    integer i;
    begin
      count9 = 4'd0;
      for (i = 0; i < 9; i = i + 1)
        count9 = count9 + {3'b000, bits[i]};
    end
  endfunction

  wire [3:0] votes_h = count9(h_less);
  wire [3:0] votes_v = count9(v_less);
  wire       horizontal_next = (votes_h > votes_v) | ((votes_h == votes_v) & ~v_less[4]);

  always @(posedge stage3_clk) begin
    horizontal <= horizontal_next;
  end

endmodule

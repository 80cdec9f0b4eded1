// Active settings
module settings (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         settings_rst_n,
  input  wire         scan_en,

  input  wire         sof_accept,
  input  wire         req,
  output reg          ack,
  output wire         core_in_reset,

  input  wire [1:0]   staging_cfa,
  input  wire         staging_nr_enable,
  input  wire [10:0]  staging_width,
  input  wire [10:0]  staging_height,
  input  wire [127:0] staging_noise_table,
  input  wire [511:0] staging_exp_table,

  output reg  [1:0]   cfa,
  output reg          nr_enable,
  output reg  [10:0]  width,
  output reg  [10:0]  height,
  output reg  [127:0] noise_table,
  output reg  [511:0] exp_table
);

  // Define reset values
  localparam [1:0]   RESET_CFA       = 2'd0;
  localparam         RESET_NR_ENABLE = 1'b1;
  localparam [10:0]  RESET_WIDTH     = 11'd1280;
  localparam [10:0]  RESET_HEIGHT    = 11'd960;
  localparam [127:0] RESET_NOISE     = {16{8'd64}};
  localparam [511:0] RESET_EXP       = {
    {7{32'h00000000}},
    32'h01010101, 32'h01010202, 32'h02030304, 32'h05060708,
    32'h090b0d10, 32'h13171b20, 32'h262d3640, 32'h4c5a6b80,
    32'h98b4d6ff
  };

  // Synchronize the request
  // The handshake and the active registers take only the reset of both
  // domains together. A core reset alone keeps them, so an acknowledged or
  // pending update survives it and no frame runs on settings that software
  // did not commit.
  wire req_sync;

  sync_bit #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  // Copy at an accepted SOF
  wire copy = sof_accept & req_sync & ~ack;

  always @(posedge clk or negedge settings_rst_n) begin
    if (!settings_rst_n)
      ack <= 1'b0;
    else if (!req_sync)
      ack <= 1'b0;
    else if (copy)
      ack <= 1'b1;
  end

  // Stretch the reset indication by two cycles so that even the shortest
  // core reset lasts more than one hclk period and shows in STATUS.
  reg [1:0] reset_hold;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      reset_hold <= 2'b11;
    else
      reset_hold <= {reset_hold[0], 1'b0};
  end

  assign core_in_reset = reset_hold[1];

  // Load the active registers
  wire copy_clk;

  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always @(posedge copy_clk or negedge settings_rst_n) begin
    if (!settings_rst_n) begin
      cfa         <= RESET_CFA;
      nr_enable   <= RESET_NR_ENABLE;
      width       <= RESET_WIDTH;
      height      <= RESET_HEIGHT;
      noise_table <= RESET_NOISE;
      exp_table   <= RESET_EXP;
    end else begin
      cfa         <= staging_cfa;
      nr_enable   <= staging_nr_enable;
      width       <= staging_width;
      height      <= staging_height;
      noise_table <= staging_noise_table;
      exp_table   <= staging_exp_table;
    end
  end

endmodule

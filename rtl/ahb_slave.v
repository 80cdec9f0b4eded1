// AHB-Lite register slave
module ahb_slave (
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         scan_en,
  input  wire         test_mode,

  input  wire         hsel,
  input  wire [11:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output reg          hreadyout,
  output reg          hresp,
  output wire [31:0]  hrdata,

  input  wire         ack,
  input  wire         core_in_reset,
  input  wire         frame_active,
  input  wire [4:0]   err_toggle,
  output reg          req,
  output reg          fabric_ready,

  output reg  [1:0]   staging_cfa,
  output reg          staging_nr_enable,
  output reg  [10:0]  staging_width,
  output reg  [10:0]  staging_height,
  output wire [127:0] staging_noise_table,
  output wire [511:0] staging_exp_table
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

  localparam [10:0]  MIN_SIZE  = 11'd8;
  localparam [10:0]  MAX_WIDTH = 11'd1536;

  // Synchronize core signals
  wire       ack_sync;
  wire       core_reset_sync;
  wire       frame_active_sync;
  wire [4:0] err_sync;

  sync_bit #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack),
    .q     (ack_sync)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_in_reset),
    .q     (core_reset_sync)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_frame_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (frame_active),
    .q     (frame_active_sync)
  );

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : error_sync
      sync_bit #(.RESET_VALUE(1'b0)) u_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (err_toggle[bit_index]),
        .q     (err_sync[bit_index])
      );
    end
  endgenerate

  // Detect edges
  reg       ack_seen;
  reg [4:0] err_seen;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ack_seen <= 1'b0;
      err_seen <= 5'd0;
    end else begin
      ack_seen <= ack_sync;
      err_seen <= err_sync;
    end
  end

  wire ack_rise = ack_sync & ~ack_seen;

  // Hold off error edges while the synchronizers fill after hresetn
  reg [3:0] fill_hold;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      fill_hold <= 4'b1111;
    else
      fill_hold <= {fill_hold[2:0], 1'b0};
  end

  // Compare each toggle with the last value taken
  // A core reset alone leaves the toggles as they are, so a toggle that
  // changes just before it, or while core_reset_sync is high, is still an
  // error. During the fill after hresetn the reference follows the toggles,
  // so old errors are not raised again. In test mode rst_n returns the
  // toggles to 0: the reference is then held at 0 and edges are masked while
  // the core is in reset, and toggles are taken one stage late, since the
  // reset may cross one hclk cycle ahead of core_in_reset.
  reg [4:0] err_reference;
  wire      test_core_reset = core_reset_sync & test_mode;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      err_reference <= 5'd0;
    else if (fill_hold[3])
      err_reference <= err_seen;
    else if (test_core_reset)
      err_reference <= 5'd0;
    else
      err_reference <= err_seen;
  end

  wire       error_window = fill_hold[3] | test_core_reset;
  wire [4:0] err_event    = (err_seen ^ err_reference) & {5{~error_window}};

  // Load staging after hresetn
  reg load_defaults;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      load_defaults <= 1'b1;
    else
      load_defaults <= 1'b0;
  end

  // Gate with hresetn so that staging holds its value while the reset is
  // asserted and only changes at the first edge after release.
  wire load_enable = load_defaults & hresetn;

  // Flag the fabric reset for the settings reset
  // A register of its own, not load_defaults or the pin, so that only the
  // settings reset synchronizer sees it in the core domain.
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      fabric_ready <= 1'b0;
    else
      fabric_ready <= 1'b1;
  end

  // Track the data phase
  reg       write_phase;
  reg       read_phase;
  reg [1:0] phase_region;
  reg [3:0] phase_index;

  wire write_ctrl   = write_phase & (phase_region == 2'd0) & (phase_index[1:0] == 2'd0);
  wire write_size   = write_phase & (phase_region == 2'd0) & (phase_index[1:0] == 2'd1);
  wire write_update = write_phase & (phase_region == 2'd0) & (phase_index[1:0] == 2'd2);
  wire write_status = write_phase & (phase_region == 2'd0) & (phase_index[1:0] == 2'd3);
  wire write_noise  = write_phase & (phase_region == 2'd1);
  wire write_exp    = write_phase & (phase_region == 2'd2);

  wire update_request = write_update & hwdata[0];

  // Derive pending
  wire pending = req | ack_sync;

  // Refuse staging writes in the cycle before req rises as well. Their data
  // would land after req and could tear a copy taken by the core.
  wire busy = pending | update_request;

  // Decode the address phase
  wire       take          = hsel & hready & htrans[1];
  wire [1:0] region        = haddr[9:8];
  wire       control_space = (haddr[11:10] == 2'd0) & (region == 2'd0) & (haddr[7:4] == 4'd0);
  wire       noise_space   = (haddr[11:10] == 2'd0) & (region == 2'd1) & (haddr[7:4] == 4'd0);
  wire       exp_space     = (haddr[11:10] == 2'd0) & (region == 2'd2) & (haddr[7:6] == 2'd0);
  wire       status_space  = control_space & (haddr[3:2] == 2'd3);
  wire       mapped        = control_space | noise_space | exp_space;
  wire       guarded       = mapped & ~status_space;

  wire bad_access = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~mapped | (hwrite & guarded & busy);
  wire accept     = take & ~bad_access;
  wire refuse     = take & bad_access;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_phase  <= 1'b0;
      read_phase   <= 1'b0;
      phase_region <= 2'd0;
      phase_index  <= 4'd0;
    end else begin
      write_phase <= accept & hwrite;
      read_phase  <= accept & ~hwrite;
      if (accept) begin
        phase_region <= region;
        phase_index  <= haddr[5:2];
      end
    end
  end

  // Drive the response
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b1;
    end else if (refuse) begin
      hreadyout <= 1'b0;
      hresp     <= 1'b1;
    end else begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end
  end

  // Raise and drop the request
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      req <= 1'b0;
    else if (update_request)
      req <= 1'b1;
    else if (ack_rise)
      req <= 1'b0;
  end

  // Collect sticky errors, an event wins over the clear
  reg [4:0] sticky;

  wire [4:0] clear_mask = write_status ? hwdata[12:8] : 5'd0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      sticky <= 5'd0;
    else
      sticky <= (sticky & ~clear_mask) | err_event;
  end

  // Clamp SIZE
  wire [10:0] write_width  = hwdata[10:0];
  wire [10:0] write_height = hwdata[26:16];

  wire [10:0] clamped_width  = (write_width < MIN_SIZE)   ? MIN_SIZE  :
                               (write_width > MAX_WIDTH)  ? MAX_WIDTH : write_width;
  wire [10:0] clamped_height = (write_height < MIN_SIZE)  ? MIN_SIZE  : write_height;

  // Stage CTRL
  wire ctrl_clk;

  clock_gate u_ctrl_gate (
    .clk       (hclk),
    .enable    (load_enable | write_ctrl),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  always @(posedge ctrl_clk) begin
    if (load_enable) begin
      staging_cfa       <= RESET_CFA;
      staging_nr_enable <= RESET_NR_ENABLE;
    end else begin
      staging_cfa       <= hwdata[1:0];
      staging_nr_enable <= hwdata[2];
    end
  end

  // Stage SIZE
  wire size_clk;

  clock_gate u_size_gate (
    .clk       (hclk),
    .enable    (load_enable | write_size),
    .scan_en   (scan_en),
    .gated_clk (size_clk)
  );

  always @(posedge size_clk) begin
    if (load_enable) begin
      staging_width  <= RESET_WIDTH;
      staging_height <= RESET_HEIGHT;
    end else begin
      staging_width  <= clamped_width;
      staging_height <= clamped_height;
    end
  end

  // Stage NOISE words
  genvar word;
  generate
    for (word = 0; word < 4; word = word + 1) begin : noise_word
      wire       word_clk;
      reg [31:0] value;

      clock_gate u_gate (
        .clk       (hclk),
        .enable    (load_enable | (write_noise & (phase_index[1:0] == word))),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always @(posedge word_clk) begin
        if (load_enable)
          value <= RESET_NOISE[word*32 +: 32];
        else
          value <= hwdata;
      end

      assign staging_noise_table[word*32 +: 32] = value;
    end
  endgenerate

  // Stage EXP words
  generate
    for (word = 0; word < 16; word = word + 1) begin : exp_word
      wire       word_clk;
      reg [31:0] value;

      clock_gate u_gate (
        .clk       (hclk),
        .enable    (load_enable | (write_exp & (phase_index == word))),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always @(posedge word_clk) begin
        if (load_enable)
          value <= RESET_EXP[word*32 +: 32];
        else
          value <= hwdata;
      end

      assign staging_exp_table[word*32 +: 32] = value;
    end
  endgenerate

  // Summarize the sticky errors
  // ERROR is the OR of the sticky bits as they stand, so it follows every set and clear at once.
  wire error_any = |sticky;

  // Select read data
  wire [31:0] status_word = {19'd0, sticky, 4'd0, error_any, frame_active_sync, core_reset_sync, pending};

  reg [31:0] read_word;

  always @(*) begin
    case (phase_region)
      2'd0:
        case (phase_index[1:0])
          2'd0:    read_word = {29'd0, staging_nr_enable, staging_cfa};
          2'd1:    read_word = {5'd0, staging_height, 5'd0, staging_width};
          2'd2:    read_word = {31'd0, pending};
          default: read_word = status_word;
        endcase
      2'd1:    read_word = staging_noise_table[phase_index[1:0]*32 +: 32];
      2'd2:    read_word = staging_exp_table[phase_index*32 +: 32];
      default: read_word = 32'd0;
    endcase
  end

  assign hrdata = read_phase ? read_word : 32'd0;

endmodule

// Raw noise reduction and demosaic
module nr_demosaic #(
  parameter CANDIDATES = 8
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        pix_in_valid,
  input  wire        pix_in_sof,
  input  wire        pix_in_eol,
  input  wire [9:0]  pix_in_data,

  output wire        rgb_out_valid,
  output wire        rgb_out_sof,
  output wire        rgb_out_eol,
  output wire [29:0] rgb_out_data,

  input  wire        hclk,
  input  wire        hresetn,
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire        hreadyout,
  output wire        hresp,
  output wire [31:0] hrdata,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // Tie off the scan outputs until layout stitches the chains
  assign scan_out = 8'd0;

  // Core reset
  wire core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Settings reset, asserted only while both resets are
  // The active settings and the update handshake must survive a core reset
  // alone. The fabric side flags its reset from hresetn until the first hclk
  // edge after release. In test mode the flag is left out, so rst_n controls
  // every core flop during scan.
  wire fabric_ready;
  wire settings_rst_n;

  reset_sync u_settings_reset (
    .clk       (clk),
    .rst_n_in  (rst_n | (fabric_ready & ~test_mode)),
    .test_mode (test_mode),
    .rst_n_out (settings_rst_n)
  );

  // Fabric interface
  wire         req;
  wire         ack;
  wire         core_in_reset;
  wire         frame_active;
  wire [4:0]   err_toggle;
  wire         sof_accept;
  wire [1:0]   staging_cfa;
  wire         staging_nr_enable;
  wire [10:0]  staging_width;
  wire [10:0]  staging_height;
  wire [127:0] staging_noise_table;
  wire [511:0] staging_exp_table;
  wire [1:0]   cfa;
  wire         nr_enable;
  wire [10:0]  width;
  wire [10:0]  height;
  wire [127:0] noise_table;
  wire [511:0] exp_table;

  ahb_slave u_ahb (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .ack                 (ack),
    .core_in_reset       (core_in_reset),
    .frame_active        (frame_active),
    .err_toggle          (err_toggle),
    .req                 (req),
    .fabric_ready        (fabric_ready),
    .staging_cfa         (staging_cfa),
    .staging_nr_enable   (staging_nr_enable),
    .staging_width       (staging_width),
    .staging_height      (staging_height),
    .staging_noise_table (staging_noise_table),
    .staging_exp_table   (staging_exp_table)
  );

  settings u_settings (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .settings_rst_n      (settings_rst_n),
    .scan_en             (scan_en),
    .sof_accept          (sof_accept),
    .req                 (req),
    .ack                 (ack),
    .core_in_reset       (core_in_reset),
    .staging_cfa         (staging_cfa),
    .staging_nr_enable   (staging_nr_enable),
    .staging_width       (staging_width),
    .staging_height      (staging_height),
    .staging_noise_table (staging_noise_table),
    .staging_exp_table   (staging_exp_table),
    .cfa                 (cfa),
    .nr_enable           (nr_enable),
    .width               (width),
    .height              (height),
    .noise_table         (noise_table),
    .exp_table           (exp_table)
  );

  // Stream control
  wire         raw_lb_shift;
  wire [9:0]   raw_lb_pix;
  wire [1:0]   raw_lb_slot;
  wire [8:0]   raw_lb_group;
  wire         raw_lb_last;
  wire         raw_shift;
  wire [1:0]   raw_flush_step;
  wire         raw_left_fill;
  wire [20:0]  raw_row_sel;
  wire         nr_valid;
  wire [3:0]   nr_tag;
  wire         dn_valid;
  wire [3:0]   dn_tag;
  wire [9:0]   dn_pix;
  wire         dm_lb_shift;
  wire [1:0]   dm_lb_slot;
  wire [8:0]   dm_lb_group;
  wire         dm_lb_last;
  wire         dm_shift;
  wire [1:0]   dm_flush_step;
  wire         dm_left_fill;
  wire [14:0]  dm_row_sel;
  wire         dm_out_valid;
  wire         dm_out_sof;
  wire         dm_out_eol;
  wire [1:0]   dm_out_colour;
  wire         dm_out_frame_end;
  wire         dm_out_gen;
  wire         frame_end_done;
  wire         frame_end_gen;

  stream_control u_stream (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .settings_rst_n   (settings_rst_n),
    .scan_en          (scan_en),
    .pix_in_valid     (pix_in_valid),
    .pix_in_sof       (pix_in_sof),
    .pix_in_eol       (pix_in_eol),
    .pix_in_data      (pix_in_data),
    .cfa              (cfa),
    .width            (width),
    .height           (height),
    .sof_accept       (sof_accept),
    .frame_active     (frame_active),
    .err_toggle       (err_toggle),
    .raw_lb_shift     (raw_lb_shift),
    .raw_lb_pix       (raw_lb_pix),
    .raw_lb_slot      (raw_lb_slot),
    .raw_lb_group     (raw_lb_group),
    .raw_lb_last      (raw_lb_last),
    .raw_shift        (raw_shift),
    .raw_flush_step   (raw_flush_step),
    .raw_left_fill    (raw_left_fill),
    .raw_row_sel      (raw_row_sel),
    .nr_valid         (nr_valid),
    .nr_tag           (nr_tag),
    .dn_valid         (dn_valid),
    .dn_tag           (dn_tag),
    .dm_lb_shift      (dm_lb_shift),
    .dm_lb_slot       (dm_lb_slot),
    .dm_lb_group      (dm_lb_group),
    .dm_lb_last       (dm_lb_last),
    .dm_shift         (dm_shift),
    .dm_flush_step    (dm_flush_step),
    .dm_left_fill     (dm_left_fill),
    .dm_row_sel       (dm_row_sel),
    .dm_out_valid     (dm_out_valid),
    .dm_out_sof       (dm_out_sof),
    .dm_out_eol       (dm_out_eol),
    .dm_out_colour    (dm_out_colour),
    .dm_out_frame_end (dm_out_frame_end),
    .dm_out_gen       (dm_out_gen),
    .frame_end_done   (frame_end_done),
    .frame_end_gen    (frame_end_gen)
  );

  // Noise reduction
  wire [59:0]  raw_lb_out;
  wire [489:0] win;
  wire         distance_valid;
  wire [3:0]   distance_tag;
  wire [111:0] distance;
  wire [89:0]  distance_pass;
  wire         weight_valid;
  wire [3:0]   weight_tag;
  wire [71:0]  weight;
  wire [89:0]  weight_pass;

  raw_line_buffer u_raw_lines (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .shift      (raw_lb_shift),
    .pix        (raw_lb_pix),
    .slot       (raw_lb_slot),
    .group      (raw_lb_group),
    .last       (raw_lb_last),
    .lb_pix     (raw_lb_out)
  );

  raw_window u_raw_window (
    .clk        (clk),
    .scan_en    (scan_en),
    .shift      (raw_shift),
    .flush_step (raw_flush_step),
    .left_fill  (raw_left_fill),
    .pix        (raw_lb_pix),
    .lb_pix     (raw_lb_out),
    .row_sel    (raw_row_sel),
    .win        (win)
  );

  patch_distance #(
    .CANDIDATES (CANDIDATES)
  ) u_distance (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (nr_valid),
    .in_tag     (nr_tag),
    .win        (win),
    .out_valid  (distance_valid),
    .out_tag    (distance_tag),
    .distance   (distance),
    .out_pass   (distance_pass)
  );

  patch_weight #(
    .CANDIDATES (CANDIDATES)
  ) u_weight (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (distance_valid),
    .in_tag      (distance_tag),
    .distance    (distance),
    .in_pass     (distance_pass),
    .noise_table (noise_table),
    .exp_table   (exp_table),
    .out_valid   (weight_valid),
    .out_tag     (weight_tag),
    .weight      (weight),
    .out_pass    (weight_pass)
  );

  nr_normalize #(
    .CANDIDATES (CANDIDATES)
  ) u_normalize (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (weight_valid),
    .in_tag     (weight_tag),
    .weight     (weight),
    .in_pass    (weight_pass),
    .nr_enable  (nr_enable),
    .dn_valid   (dn_valid),
    .dn_tag     (dn_tag),
    .dn_pix     (dn_pix)
  );

  // Demosaic
  wire [39:0]  dm_lb_out;
  wire [249:0] dwin;
  wire         horizontal;

  dm_line_buffer u_dm_lines (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .shift      (dm_lb_shift),
    .pix        (dn_pix),
    .slot       (dm_lb_slot),
    .group      (dm_lb_group),
    .last       (dm_lb_last),
    .lb_pix     (dm_lb_out)
  );

  dm_window u_dm_window (
    .clk        (clk),
    .scan_en    (scan_en),
    .shift      (dm_shift),
    .flush_step (dm_flush_step),
    .left_fill  (dm_left_fill),
    .pix        (dn_pix),
    .lb_pix     (dm_lb_out),
    .row_sel    (dm_row_sel),
    .dwin       (dwin)
  );

  dm_direction u_direction (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (dm_out_valid),
    .dwin       (dwin),
    .horizontal (horizontal)
  );

  dm_interpolate u_interpolate (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (dm_out_valid),
    .in_sof        (dm_out_sof),
    .in_eol        (dm_out_eol),
    .in_colour     (dm_out_colour),
    .in_frame_end  (dm_out_frame_end),
    .in_gen        (dm_out_gen),
    .dwin          (dwin),
    .horizontal    (horizontal),
    .rgb_out_valid (rgb_out_valid),
    .rgb_out_sof   (rgb_out_sof),
    .rgb_out_eol   (rgb_out_eol),
    .rgb_out_data  (rgb_out_data),
    .frame_end     (frame_end_done),
    .frame_gen     (frame_end_gen)
  );

endmodule

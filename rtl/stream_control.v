// Stream control
module stream_control (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        settings_rst_n,
  input  wire        scan_en,

  input  wire        pix_in_valid,
  input  wire        pix_in_sof,
  input  wire        pix_in_eol,
  input  wire [9:0]  pix_in_data,

  input  wire [1:0]  cfa,
  input  wire [10:0] width,
  input  wire [10:0] height,

  output wire        sof_accept,
  output reg         frame_active,
  output reg  [4:0]  err_toggle,

  output wire        raw_lb_shift,
  output wire [9:0]  raw_lb_pix,
  output wire [1:0]  raw_lb_slot,
  output wire [8:0]  raw_lb_group,
  output wire        raw_lb_last,

  output wire        raw_shift,
  output wire [1:0]  raw_flush_step,
  output wire        raw_left_fill,
  output reg  [20:0] raw_row_sel,

  output reg         nr_valid,
  output reg  [3:0]  nr_tag,

  input  wire        dn_valid,
  input  wire [3:0]  dn_tag,

  output wire        dm_lb_shift,
  output wire [1:0]  dm_lb_slot,
  output wire [8:0]  dm_lb_group,
  output wire        dm_lb_last,

  output wire        dm_shift,
  output wire [1:0]  dm_flush_step,
  output wire        dm_left_fill,
  output reg  [14:0] dm_row_sel,

  output reg         dm_out_valid,
  output reg         dm_out_sof,
  output reg         dm_out_eol,
  output reg  [1:0]  dm_out_colour,
  output reg         dm_out_frame_end,
  output reg         dm_out_gen,

  input  wire        frame_end_done,
  input  wire        frame_end_gen
);

  // Register the pixel input
  reg       in_valid;
  reg       in_sof;
  reg       in_eol;
  reg [9:0] in_data;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      in_sof   <= 1'b0;
      in_eol   <= 1'b0;
    end else begin
      in_valid <= pix_in_valid;
      in_sof   <= pix_in_valid & pix_in_sof;
      in_eol   <= pix_in_valid & pix_in_eol;
    end
  end

  // Take the start of frame for the settings copy
  // The copy's clock gates and its acknowledge lie outside the core reset, so the flop that they read clears at a
  // clk edge. An asynchronous clear would reach each of them at its own instant and could leave the copy partial.
  reg copy_sof;

  always @(posedge clk) begin
    copy_sof <= pix_in_valid & pix_in_sof & core_rst_n;
  end

  wire input_clk;

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (pix_in_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always @(posedge input_clk) begin
    in_data <= pix_in_data;
  end

  // Raw side state
  reg        seen_sof;
  reg        all_lines;
  reg        dropping;
  reg        overrun_flagged;
  reg        flush_slot;
  reg [1:0]  column_flush;
  reg [10:0] col;
  reg        col_is_last;
  reg [1:0]  slot;
  reg [8:0]  group;
  reg [11:0] y_in;
  reg [2:0]  shift_count;
  reg        shift_parity;
  reg        sof_pending;
  reg        raw_gen;
  reg [10:0] width_less2;

  // Row flags, one cycle behind y_in
  reg        last_real;
  reg        y_done;
  reg [2:0]  top_row;
  reg [2:0]  bottom_row;

  // Classify the pixel in the input register
  wire sof_take        = in_sof;
  wire plain           = in_valid & ~in_sof;
  wire column_flush_on = (column_flush != 2'd0);
  wire drop_overrun    = plain & dropping;
  wire take_pixel      = plain & ~dropping & ~all_lines & seen_sof & ~column_flush_on;
  wire accept          = sof_take | take_pixel;

  wire slot_flush   = flush_slot & ~sof_take;
  wire column_step  = column_flush_on & ~sof_take;
  wire at_last_col  = col_is_last & ~sof_take;

  // Find the line ends
  wire end_by_eol    = accept & in_eol;
  wire end_internal  = accept & ~in_eol & at_last_col;
  wire end_pixel     = end_by_eol | end_internal;
  wire end_flush     = slot_flush & at_last_col;
  wire line_end      = end_pixel | end_flush;
  wire slot_shift    = accept | slot_flush;
  wire real_last     = last_real & ~sof_take;

  // Next state of the registers that the error rules read
  wire       drop_stop            = sof_take | (drop_overrun & in_eol);
  wire       frame_done           = frame_end_done & (frame_end_gen == raw_gen) & ~sof_pending;
  wire       seen_sof_next        = seen_sof | sof_take;
  wire       all_lines_next       = ~sof_take & (all_lines | (end_pixel & real_last));
  wire       dropping_next        = ~drop_stop & (dropping | end_internal);
  wire       overrun_flagged_next = drop_stop ? overrun_flagged : ~end_internal & (overrun_flagged | drop_overrun);
  wire [1:0] column_flush_next    = line_end ? 2'd1 : sof_take ? 2'd0 : column_flush + {1'b0, column_flush_on};
  wire       col_is_last_next     = line_end ? 1'b0 : slot_shift ? ~sof_take & (col == width_less2) : col_is_last;
  wire       frame_active_next    = sof_take | (frame_active & ~frame_done);

  // Classify the errors of a pixel
  function [4:0] errors_of(
    input       valid,
    input       sof,
    input       eol,
    input       dropping_now,
    input       all_lines_now,
    input       seen_sof_now,
    input       flushing,
    input       last_col,
    input       flagged,
    input       active
  );
    reg plain_pixel;
    reg taken;
    reg early;
    begin
      plain_pixel  = valid & ~sof;
      taken        = sof | (plain_pixel & ~dropping_now & ~all_lines_now & seen_sof_now & ~flushing);
      early        = plain_pixel & ~dropping_now & ~all_lines_now & seen_sof_now & flushing;
      errors_of[0] = (taken & eol & ~(last_col & ~sof)) | (early & eol);
      errors_of[1] = plain_pixel & dropping_now & ~flagged;
      errors_of[2] = sof & active & ~all_lines_now;
      errors_of[3] = plain_pixel & ~dropping_now & all_lines_now;
      errors_of[4] = sof & active & all_lines_now;
    end
  endfunction

  // Register the errors of the incoming pixel
  // They are formed from the port and the next state, so they are taken at the same edge as the pixel itself.
  // The toggles outside the core reset then read one flop per error, and its asynchronous clear can only withdraw
  // an event, never make one from the other registers clearing in turn.
  wire [4:0] err_next = errors_of(pix_in_valid, pix_in_valid & pix_in_sof, pix_in_valid & pix_in_eol,
                                  dropping_next, all_lines_next, seen_sof_next, column_flush_next != 2'd0,
                                  col_is_last_next, overrun_flagged_next, frame_active_next);
  reg  [4:0] err_stage;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      err_stage <= 5'd0;
    else
      err_stage <= err_next;
  end

  // Drive the raw line buffer
  assign sof_accept   = copy_sof;
  assign raw_lb_shift = slot_shift;
  assign raw_lb_pix   = slot_flush ? 10'd0 : in_data;
  assign raw_lb_slot  = sof_take ? 2'd0 : slot;
  assign raw_lb_group = sof_take ? 9'd0 : group;
  assign raw_lb_last  = line_end;

  // Drive the raw window
  wire [2:0] shift_now  = sof_take ? 3'd0 : shift_count;
  wire       parity_now = ~sof_take & shift_parity;
  wire       last_step  = column_step & (column_flush == 2'd3);

  assign raw_shift      = slot_shift | column_step;
  assign raw_flush_step = column_step ? column_flush : 2'd0;
  assign raw_left_fill  = raw_shift & (shift_now == 3'd3);

  wire nr_send = raw_shift & (shift_now >= 3'd3);
  wire nr_first = nr_send & (shift_now == 3'd3);

  // Count columns and shifts
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      col          <= 11'd0;
      col_is_last  <= 1'b0;
      slot         <= 2'd0;
      group        <= 9'd0;
      shift_count  <= 3'd0;
      shift_parity <= 1'b0;
      width_less2  <= 11'd0;
    end else begin
      width_less2 <= width - 11'd2;

      col_is_last <= col_is_last_next;

      if (line_end) begin
        col         <= 11'd0;
        slot        <= 2'd0;
        group       <= 9'd0;
      end else if (slot_shift) begin
        col         <= (sof_take ? 11'd0 : col) + 11'd1;
        if (sof_take) begin
          slot  <= 2'd1;
          group <= 9'd0;
        end else if (slot == 2'd2) begin
          slot  <= 2'd0;
          group <= group + 9'd1;
        end else begin
          slot <= slot + 2'd1;
        end
      end

      if (last_step) begin
        shift_count  <= 3'd0;
        shift_parity <= 1'b0;
      end else if (raw_shift) begin
        shift_parity <= ~parity_now;
        if (shift_now != 3'd5)
          shift_count <= shift_now + 3'd1;
      end
    end
  end

  // Sequence lines and flushes
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seen_sof        <= 1'b0;
      all_lines       <= 1'b0;
      dropping        <= 1'b0;
      overrun_flagged <= 1'b0;
      flush_slot      <= 1'b0;
      column_flush    <= 2'd0;
      y_in            <= 12'd0;
    end else begin
      seen_sof        <= seen_sof_next;
      all_lines       <= all_lines_next;
      dropping        <= dropping_next;
      overrun_flagged <= overrun_flagged_next;
      column_flush    <= column_flush_next;

      if (sof_take)
        y_in <= line_end ? 12'd1 : 12'd0;
      else if (line_end)
        y_in <= y_in + 12'd1;

      if (sof_take | end_flush)
        flush_slot <= 1'b0;
      else if (last_step & all_lines & ~y_done)
        flush_slot <= 1'b1;
    end
  end

  // Derive row flags from y_in
  // The flags are cleared on a SOF because y_in restarts in that cycle and
  // they would otherwise be one line stale for a line of one or two pixels.
  wire [11:0] y_less_height = y_in - {1'b0, height};

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_real  <= 1'b0;
      y_done     <= 1'b0;
      top_row    <= 3'd0;
      bottom_row <= 3'd0;
    end else if (sof_take) begin
      last_real  <= 1'b0;
      y_done     <= 1'b0;
      top_row    <= 3'd0;
      bottom_row <= 3'd0;
    end else begin
      last_real     <= (y_less_height == 12'hfff);
      y_done        <= (y_less_height == 12'd5);
      top_row[0]    <= (y_in == 12'd3);
      top_row[1]    <= (y_in == 12'd4);
      top_row[2]    <= (y_in == 12'd5);
      bottom_row[0] <= (y_less_height == 12'd2);
      bottom_row[1] <= (y_less_height == 12'd1);
      bottom_row[2] <= (y_less_height == 12'd0);
    end
  end

  // Select raw window rows
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      raw_row_sel <= 21'o0123456;
    else if (top_row[0])
      raw_row_sel <= 21'o0123210;
    else if (top_row[1])
      raw_row_sel <= 21'o0123432;
    else if (top_row[2])
      raw_row_sel <= 21'o0123454;
    else if (bottom_row[2])
      raw_row_sel <= 21'o2123456;
    else if (bottom_row[1])
      raw_row_sel <= 21'o4323456;
    else if (bottom_row[0])
      raw_row_sel <= 21'o6543456;
    else
      raw_row_sel <= 21'o0123456;
  end

  // Send pixels to NR
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      nr_valid    <= 1'b0;
      nr_tag      <= 4'd0;
      sof_pending <= 1'b0;
      raw_gen     <= 1'b0;
    end else begin
      nr_valid <= nr_send;
      if (nr_send) begin
        nr_tag[3] <= last_step;
        nr_tag[2] <= nr_first & sof_pending;
        nr_tag[1] <= (shift_now != 3'd5);
        nr_tag[0] <= ~parity_now;
      end

      if (sof_take)
        sof_pending <= 1'b1;
      else if (nr_first)
        sof_pending <= 1'b0;

      if (nr_first & sof_pending)
        raw_gen <= ~raw_gen;
    end
  end

  // Track the active frame
  // Only the end of the newest frame clears it. A frame that a SOF cut short
  // can still be draining, so the end flag carries the frame parity.
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      frame_active <= 1'b0;
    else
      frame_active <= frame_active_next;
  end

  // Toggle error flags
  // A toggle is held for at least four cycles so that the slower fabric clock
  // sees every change. Events inside that time set the same sticky bit anyway.
  // The toggles and their hold counts take the settings reset, so a core reset
  // alone neither cuts a hold short nor returns a toggle to 0. In test mode
  // that reset follows rst_n alone, like every other core flop.
  reg [9:0] err_hold;
  integer   k;

  always @(posedge clk or negedge settings_rst_n) begin
    if (!settings_rst_n) begin
      err_toggle <= 5'd0;
      err_hold   <= 10'd0;
    end else begin
      for (k = 0; k < 5; k = k + 1) begin
        if (err_stage[k] & (err_hold[2*k +: 2] == 2'd0)) begin
          err_toggle[k]      <= ~err_toggle[k];
          err_hold[2*k +: 2] <= 2'd3;
        end else if (err_hold[2*k +: 2] != 2'd0) begin
          err_hold[2*k +: 2] <= err_hold[2*k +: 2] - 2'd1;
        end
      end
    end
  end

  // Demosaic side state
  reg        dm_gen;
  reg [1:0]  dm_flush;
  reg [1:0]  dm_count;
  reg        dm_parity;
  reg [1:0]  dm_slot;
  reg [8:0]  dm_group;
  reg [11:0] dn_line;

  // Row flags, one cycle behind dn_line
  reg        next_valid;
  reg [1:0]  next_top;
  reg [1:0]  next_bottom;

  // Flags of the line in the window
  reg        line_valid;
  reg        line_row0;
  reg        line_row_last;
  reg        line_parity;

  wire dm_pixel    = dn_valid;
  wire dm_eol      = dn_valid & dn_tag[3];
  wire dm_sof      = dn_valid & dn_tag[2];
  wire dm_first    = dn_valid & dn_tag[1] & ~dn_tag[0];
  wire dm_step     = ~dm_pixel & (dm_flush != 2'd0);
  wire dm_step_two = dm_step & (dm_flush == 2'd2);

  wire [1:0] dm_count_now  = dm_first ? 2'd0 : dm_count;
  wire       dm_parity_now = dm_pixel ? dn_tag[0] : dm_parity;

  // Drive the demosaic line buffer
  // Column 0 comes from the tag, since a SOF can start a line without an EOL
  // before it.
  assign dm_lb_shift = dm_pixel;
  assign dm_lb_slot  = dm_first ? 2'd0 : dm_slot;
  assign dm_lb_group = dm_first ? 9'd0 : dm_group;
  assign dm_lb_last  = dm_eol;

  // Drive the demosaic window
  assign dm_shift      = dm_pixel | dm_step;
  assign dm_flush_step = dm_step ? dm_flush : 2'd0;
  assign dm_left_fill  = dm_shift & (dm_count_now == 2'd2);

  wire dm_out_now = dm_shift & dm_count_now[1];

  // Count denoised columns
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dm_flush  <= 2'd0;
      dm_count  <= 2'd0;
      dm_parity <= 1'b0;
      dm_slot   <= 2'd0;
      dm_group  <= 9'd0;
      dn_line   <= 12'd0;
      dm_gen    <= 1'b0;
    end else begin
      if (dm_eol)
        dm_flush <= 2'd1;
      else if (dm_flush == 2'd1)
        dm_flush <= 2'd2;
      else if (dm_step_two)
        dm_flush <= 2'd0;

      if (dm_step_two) begin
        dm_count  <= 2'd0;
        dm_parity <= 1'b0;
      end else if (dm_shift) begin
        dm_parity <= ~dm_parity_now;
        if (dm_count_now != 2'd3)
          dm_count <= dm_count_now + 2'd1;
      end

      if (dm_eol) begin
        dm_slot  <= 2'd0;
        dm_group <= 9'd0;
      end else if (dm_pixel) begin
        if (dm_lb_slot == 2'd2) begin
          dm_slot  <= 2'd0;
          dm_group <= dm_lb_group + 9'd1;
        end else begin
          dm_slot  <= dm_lb_slot + 2'd1;
          dm_group <= dm_lb_group;
        end
      end

      if (dm_sof)
        dn_line <= dm_eol ? 12'd1 : 12'd0;
      else if (dm_eol)
        dn_line <= dn_line + 12'd1;

      if (dm_sof)
        dm_gen <= ~dm_gen;
    end
  end

  // Derive demosaic row flags from dn_line
  wire [11:0] dn_less_height = dn_line - {1'b0, height};

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_valid     <= 1'b0;
      next_top       <= 2'd0;
      next_bottom    <= 2'd0;
    end else if (dm_sof) begin
      next_valid     <= 1'b0;
      next_top       <= 2'd0;
      next_bottom    <= 2'd0;
    end else begin
      next_valid     <= (dn_line >= 12'd5) & (dn_less_height[11] | (dn_less_height <= 12'd4));
      next_top[0]    <= (dn_line == 12'd5);
      next_top[1]    <= (dn_line == 12'd6);
      next_bottom[0] <= (dn_less_height == 12'd4);
      next_bottom[1] <= (dn_less_height == 12'd3);
    end
  end

  // Select demosaic window rows
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      dm_row_sel <= 15'o01234;
    else if (next_top[0])
      dm_row_sel <= 15'o01210;
    else if (next_top[1])
      dm_row_sel <= 15'o01232;
    else if (next_bottom[1])
      dm_row_sel <= 15'o21234;
    else if (next_bottom[0])
      dm_row_sel <= 15'o43234;
    else
      dm_row_sel <= 15'o01234;
  end

  // Latch row flags at each line start
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_valid    <= 1'b0;
      line_row0     <= 1'b0;
      line_row_last <= 1'b0;
      line_parity   <= 1'b0;
    end else if (dm_sof) begin
      line_valid    <= 1'b0;
      line_row0     <= 1'b0;
      line_row_last <= 1'b0;
      line_parity   <= 1'b0;
    end else if (dm_first) begin
      line_valid    <= next_valid;
      line_row0     <= next_top[0];
      line_row_last <= next_bottom[0];
      line_parity   <= ~dn_line[0];
    end
  end

  // Tag the demosaic output
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dm_out_valid     <= 1'b0;
      dm_out_sof       <= 1'b0;
      dm_out_eol       <= 1'b0;
      dm_out_colour    <= 2'd0;
      dm_out_frame_end <= 1'b0;
      dm_out_gen       <= 1'b0;
    end else begin
      dm_out_valid     <= dm_out_now & line_valid;
      dm_out_sof       <= dm_out_now & line_valid & line_row0 & ~dm_count_now[0];
      dm_out_eol       <= dm_out_now & line_valid & dm_step_two;
      dm_out_colour[1] <= line_parity ^ cfa[1];
      dm_out_colour[0] <= dm_parity_now ^ cfa[0];
      dm_out_frame_end <= dm_out_now & line_valid & dm_step_two & line_row_last;
      dm_out_gen       <= dm_gen;
    end
  end

endmodule

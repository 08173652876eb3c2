// -----------------------------------------------------------------------------
// udc_scale_order.sv : horizontal scaler placement before or after vertical
// -----------------------------------------------------------------------------

module udc_scale_order
  import udc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_h_shrink,
  input  logic        pull_h_shrink,
  input  logic [11:0] pull_pic_height,

  // Crop output
  input  logic        crop_valid,
  output logic        crop_ready,
  input  udc_pixel_t  crop_pixel,

  // Vertical scaler write side
  output logic        vs_in_valid,
  input  logic        vs_in_ready,
  output udc_pixel_t  vs_in_pixel,

  // Vertical scaler read side
  input  logic        vs_out_valid,
  output logic        vs_out_ready,
  input  udc_pixel_t  vs_out_pixel,

  // Horizontal scaler, hs_side 0 for the push side and 1 for the pull side
  output logic        hs_side,
  output logic        hs_in_valid,
  input  logic        hs_in_ready,
  output udc_pixel_t  hs_in_pixel,
  input  logic        hs_out_valid,
  output logic        hs_out_ready,
  input  udc_pixel_t  hs_out_pixel,

  // Aspect converter
  output logic        pic_valid,
  input  logic        pic_ready,
  output udc_pixel_t  pic_pixel
);

  localparam logic PUSH = 1'b0;
  localparam logic PULL = 1'b1;

  // ---------------------------------------------------------------------------
  // Horizontal scaler occupancy
  // ---------------------------------------------------------------------------

  logic       hs_enter;
  logic       hs_enter_end;
  logic       hs_leave_end;
  logic [2:0] hs_lines;
  logic       hs_line_open;
  logic       hs_drained;
  logic [11:0] pull_lines_left;
  logic [11:0] pull_lines_fewer;
  logic        pull_lines_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hs_lines     <= '0;
      hs_line_open <= 1'b0;
    end else begin
      if (hs_enter_end && !hs_leave_end) begin
        hs_lines <= hs_lines + 3'd1;
      end else if (hs_leave_end && !hs_enter_end) begin
        hs_lines <= hs_lines - 3'd1;
      end
      if (hs_enter) begin
        hs_line_open <= !hs_enter_end;
      end
    end
  end

  assign hs_drained = (hs_lines == 3'd0) && !hs_line_open;

  // ---------------------------------------------------------------------------
  // Frame routing
  // ---------------------------------------------------------------------------

  // The scaler changes sides only at frame starts and only when empty. A push
  // frame that needs it while the pull side still holds it waits, and the
  // input overflows meanwhile, because the one scaler cannot serve both.
  logic push_via_hs;
  logic pull_via_hs;
  logic push_busy;
  logic pull_busy;
  logic push_start;
  logic pull_start;
  logic push_open;
  logic pull_open;
  logic push_route;
  logic pull_route;

  assign push_busy  = (hs_side == PUSH) && (push_via_hs || !hs_drained);
  assign pull_busy  = (hs_side == PULL) && (pull_via_hs || !hs_drained);

  assign push_start = crop_valid && crop_pixel.sof;
  assign pull_start = vs_out_valid && vs_out_pixel.sof;

  assign push_open  = !push_start || (push_h_shrink ? !pull_busy : !((hs_side == PUSH) && !hs_drained));
  assign pull_open  = !pull_start || (!pull_h_shrink ? !push_busy && !(push_start && push_h_shrink) && hs_drained
                                                     : !((hs_side == PULL) && !hs_drained));

  assign push_route = push_start ? push_h_shrink : push_via_hs;
  assign pull_route = pull_start ? !pull_h_shrink : pull_via_hs;

  // ---------------------------------------------------------------------------
  // Output registers with skid
  // ---------------------------------------------------------------------------

  logic       vs_in_free;
  logic       hs_in_free;
  logic       pic_free;
  logic       vs_in_spare_valid;
  logic       hs_in_spare_valid;
  logic       pic_spare_valid;
  udc_pixel_t vs_in_spare;
  udc_pixel_t hs_in_spare;
  udc_pixel_t pic_spare;

  assign vs_in_free = !vs_in_spare_valid;
  assign hs_in_free = !hs_in_spare_valid;
  assign pic_free   = !pic_spare_valid;

  // Sources
  logic       crop_take;
  logic       vs_out_take;
  logic       hs_out_take;
  logic       vs_in_load;
  logic       hs_in_load;
  logic       pic_load;
  udc_pixel_t vs_in_next;
  udc_pixel_t hs_in_next;
  udc_pixel_t pic_next;

  assign hs_out_ready = (hs_side == PUSH) ? vs_in_free : pic_free;
  assign hs_out_take  = hs_out_valid && hs_out_ready;

  assign crop_ready   = push_open && (push_route ? hs_in_free : vs_in_free);
  assign crop_take    = crop_valid && crop_ready;

  assign vs_out_ready = pull_open && (pull_route ? hs_in_free : pic_free);
  assign vs_out_take  = vs_out_valid && vs_out_ready;

  assign vs_in_load = (crop_take && !push_route) || ((hs_side == PUSH) && hs_out_take);
  assign vs_in_next = ((hs_side == PUSH) && hs_out_valid) ? hs_out_pixel : crop_pixel;

  assign hs_in_load = (crop_take && push_route) || (vs_out_take && pull_route);
  assign hs_in_next = (crop_take && push_route) ? crop_pixel : vs_out_pixel;

  assign pic_load = (vs_out_take && !pull_route) || ((hs_side == PULL) && hs_out_take);
  assign pic_next = ((hs_side == PULL) && hs_out_valid) ? hs_out_pixel : vs_out_pixel;

  assign hs_enter     = hs_in_load;
  assign hs_enter_end = hs_in_load && hs_in_next.eol;
  assign hs_leave_end = hs_out_take && hs_out_pixel.eol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vs_in_valid       <= 1'b0;
      vs_in_spare_valid <= 1'b0;
    end else if (!vs_in_valid || vs_in_ready) begin
      vs_in_valid       <= vs_in_spare_valid || vs_in_load;
      vs_in_spare_valid <= 1'b0;
    end else if (vs_in_load) begin
      vs_in_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!vs_in_valid || vs_in_ready) begin
      vs_in_pixel <= vs_in_spare_valid ? vs_in_spare : vs_in_next;
    end
    if (vs_in_load && vs_in_valid && !vs_in_ready) begin
      vs_in_spare <= vs_in_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hs_in_valid       <= 1'b0;
      hs_in_spare_valid <= 1'b0;
    end else if (!hs_in_valid || hs_in_ready) begin
      hs_in_valid       <= hs_in_spare_valid || hs_in_load;
      hs_in_spare_valid <= 1'b0;
    end else if (hs_in_load) begin
      hs_in_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!hs_in_valid || hs_in_ready) begin
      hs_in_pixel <= hs_in_spare_valid ? hs_in_spare : hs_in_next;
    end
    if (hs_in_load && hs_in_valid && !hs_in_ready) begin
      hs_in_spare <= hs_in_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pic_valid       <= 1'b0;
      pic_spare_valid <= 1'b0;
    end else if (!pic_valid || pic_ready) begin
      pic_valid       <= pic_spare_valid || pic_load;
      pic_spare_valid <= 1'b0;
    end else if (pic_load) begin
      pic_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!pic_valid || pic_ready) begin
      pic_pixel <= pic_spare_valid ? pic_spare : pic_next;
    end
    if (pic_load && pic_valid && !pic_ready) begin
      pic_spare <= pic_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Ownership
  // ---------------------------------------------------------------------------

  logic push_claim;
  logic pull_claim;
  logic pull_line_end;
  logic pull_last_line;

  // The pull side's lines are counted as they enter the scaler, since the
  // direct form can end its output line before its input line and then takes
  // the rest of the input line without output.
  assign push_claim     = crop_take && push_start && push_h_shrink;
  assign pull_claim     = vs_out_take && pull_start && !pull_h_shrink;
  assign pull_line_end  = vs_out_take && pull_via_hs && vs_out_pixel.eol;
  assign pull_last_line = pull_line_end && pull_lines_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hs_side <= PUSH;
    end else if (push_claim) begin
      hs_side <= PUSH;
    end else if (pull_claim) begin
      hs_side <= PULL;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_via_hs <= 1'b0;
    end else if (crop_take && push_start) begin
      push_via_hs <= push_h_shrink;
    end
  end

  // The count one lower and its test against one are kept beside the line
  // count, so that a line end only selects them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_via_hs      <= 1'b0;
      pull_lines_left  <= '0;
      pull_lines_fewer <= '0;
      pull_lines_one   <= 1'b0;
    end else if (vs_out_take && pull_start) begin
      pull_via_hs      <= !pull_h_shrink;
      pull_lines_left  <= pull_pic_height;
      pull_lines_fewer <= pull_pic_height - 12'd1;
      pull_lines_one   <= pull_pic_height == 12'd1;
    end else if (pull_last_line) begin
      pull_via_hs      <= 1'b0;
      pull_lines_left  <= '0;
      pull_lines_fewer <= '0;
      pull_lines_one   <= 1'b0;
    end else if (pull_line_end && pull_lines_left != '0) begin
      pull_lines_left  <= pull_lines_fewer;
      pull_lines_fewer <= pull_lines_fewer - 12'd1;
      pull_lines_one   <= pull_lines_fewer == 12'd1;
    end
  end

endmodule

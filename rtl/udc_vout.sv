// -----------------------------------------------------------------------------
// udc_vout.sv : output raster, alignment and video output port
// -----------------------------------------------------------------------------

module udc_vout
  import udc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  udc_cfg_t    cfg,
  input  logic        loaded,
  input  logic        requested,
  output logic        load,

  input  logic [85:0] fifo_data,
  input  logic        fifo_empty,
  output logic        fifo_rd,

  input  logic        frame_toggle,
  input  logic        frame_field,
  input  logic        frame_take,
  input  logic [1:0]  push_gray,
  input  logic        vin_in_reset,
  input  logic        core_in_reset,

  output logic [79:0] vout_data,
  output logic        vout_valid,
  output logic        vout_sol,
  output logic        vout_sof,
  output logic        vout_field,

  output logic        underflow_toggle,
  output logic        drift_toggle,
  output logic        aligned
);

  // ---------------------------------------------------------------------------
  // Raster counters
  // ---------------------------------------------------------------------------

  logic [11:0] h_count;
  logic [11:0] v_count;
  logic        restart;
  logic        line_end;
  logic        last_line;
  logic        frame_end;
  logic        frame_start;

  assign line_end  = (h_count >= cfg.raster_h_total - 12'd1);
  assign last_line = (v_count >= cfg.raster_v_total - 12'd1);
  assign frame_end = line_end && last_line;

  // Both counters are 0 from the next cycle on, so settings loaded at this
  // edge hold for the whole raster frame.
  assign frame_start = restart || frame_end;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      h_count <= '0;
      v_count <= '0;
    end else if (line_end) begin
      h_count <= '0;
      v_count <= last_line ? 12'd0 : v_count + 12'd1;
    end else begin
      h_count <= h_count + 12'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Active video
  // ---------------------------------------------------------------------------

  logic [11:0] h_stop;
  logic [11:0] v_stop;
  logic        active;
  logic        first_word;
  logic        first_line;

  assign h_stop     = cfg.raster_h_start + {2'b00, cfg.out_width[11:2]};
  assign v_stop     = cfg.raster_v_start + cfg.out_height;
  assign active     = (h_count >= cfg.raster_h_start) && (h_count < h_stop)
                   && (v_count >= cfg.raster_v_start) && (v_count < v_stop);
  assign first_word = (h_count == cfg.raster_h_start);
  assign first_line = (v_count == cfg.raster_v_start);

  // ---------------------------------------------------------------------------
  // Push frame numbers
  // ---------------------------------------------------------------------------

  // The push side's frame number crosses as a Gray code and is then delayed,
  // so that an input frame start is always seen here before the number of
  // the frame that it starts.
  localparam int PUSH_DELAY = 5;

  logic [1:0] push_seen_gray;
  logic [1:0] push_delay [PUSH_DELAY];
  logic [1:0] push_seen;

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_push_sync
    udc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_push_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (push_gray[bit_index]),
      .q     (push_seen_gray[bit_index])
    );
  end

  always_ff @(posedge clk) begin
    push_delay[0] <= push_seen_gray;
    for (int stage = 1; stage < PUSH_DELAY; stage++) begin
      push_delay[stage] <= push_delay[stage - 1];
    end
  end

  assign push_seen = {push_delay[PUSH_DELAY - 1][1], ^push_delay[PUSH_DELAY - 1]};

  // ---------------------------------------------------------------------------
  // Latest input frame number
  // ---------------------------------------------------------------------------

  // An input frame start is seen here before the push number of its frame,
  // so the latest frame whose start has been seen is the last push number
  // seen, plus one while its own push number has not arrived. A start seen
  // while the one before it has not been pushed marks that frame as lost.
  logic       start_seen;
  logic       start_top;
  logic       start_pending;
  logic       start_used;
  logic       start_lost;
  logic [1:0] push_last;
  logic       push_moved;
  logic [1:0] latest;

  assign push_moved = (push_seen != push_last);
  assign latest     = push_seen + 2'(start_pending && !push_moved);
  assign start_lost = start_seen && start_pending && !push_moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_last     <= '0;
      start_pending <= 1'b0;
      start_top     <= 1'b1;
      start_used    <= 1'b1;
    end else begin
      push_last <= push_seen;
      if (start_seen) begin
        start_pending <= 1'b1;
        start_top     <= !cfg.interlaced || !frame_field;
      end else if (push_moved) begin
        start_pending <= 1'b0;
      end
      if (start_seen) begin
        start_used <= 1'b0;
      end else if (frame_start) begin
        start_used <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame words
  // ---------------------------------------------------------------------------

  // Each raster frame expects the latest input frame whose start has been
  // seen. In interlaced input a later raster frame before the next field
  // start expects the bottom field that follows, which may start up to half
  // an input line after it. The expected sof word is shown, and older frames
  // are read and dropped; a raster frame whose input frame was lost shows
  // bars. A newer sof word waits at the head for the next raster frame.
  // Outside a shown frame the same test runs against the latest input frame,
  // and a matching frame is kept only while it can still be shown, so the
  // pull side never trails the push side by more than the raster does.
  logic        in_frame;
  logic        seeking;
  logic [1:0]  expected;
  logic [21:0] late_words;
  logic        head_present;
  logic        head_sof;
  logic [1:0]  distance;
  logic        head_match;
  logic        head_newer;
  logic        keep_unshown;
  logic        head_kept;
  logic        head_ours;
  logic        seek_drop;
  logic        found;
  logic        late_drop;
  logic        use_word;
  logic        missing;
  logic        armed;
  logic        counting;
  logic        count_restarts;
  logic [1:0]  next_expected;
  logic        bottom_next;

  assign head_present = !fifo_empty;
  assign head_sof     = fifo_data[81];
  assign distance     = fifo_data[85:84] - (in_frame ? expected : latest);
  assign head_match   = (distance == 2'd0);
  assign head_newer   = (distance == 2'd1);
  assign keep_unshown = aligned || (armed && counting && count_restarts);
  assign head_kept    = head_sof && (head_newer || (head_match && (in_frame || keep_unshown)));
  assign head_ours    = head_present && (seeking ? (head_sof && head_match) : !head_sof);
  assign seek_drop    = seeking && head_present && !head_kept;
  assign found        = in_frame && seeking && head_present && head_sof && head_match;
  assign late_drop    = in_frame && head_ours && (late_words != '0);
  assign use_word     = in_frame && active && head_ours && (late_words == '0);
  assign missing      = in_frame && active && !use_word;
  assign fifo_rd      = seek_drop || late_drop || use_word;

  assign bottom_next   = cfg.interlaced && start_top && start_used && !restart;
  assign next_expected = latest + 2'(bottom_next);

  // The sof word may wait at the head through the blanking, so seeking ends
  // only when it is read. The frame is announced once, when it is first seen.
  logic announced;
  logic frame_field_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      seeking    <= 1'b1;
      announced  <= 1'b0;
      expected   <= '0;
      late_words <= '0;
    end else if (frame_start) begin
      in_frame   <= (aligned || restart) && !core_in_reset;
      seeking    <= 1'b1;
      announced  <= 1'b0;
      expected   <= next_expected;
      late_words <= '0;
    end else begin
      if (core_in_reset || (start_lost && seeking && (expected == latest))) begin
        in_frame <= 1'b0;
      end
      if (!in_frame || core_in_reset) begin
        seeking <= 1'b1;
      end else if (found && fifo_rd) begin
        seeking <= 1'b0;
      end
      if (found) begin
        announced <= 1'b1;
      end
      late_words <= late_words + 22'(missing) - 22'(late_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_field_bit <= 1'b0;
    end else if (found && !announced) begin
      frame_field_bit <= fifo_data[82];
    end
  end

  // ---------------------------------------------------------------------------
  // Settings load point
  // ---------------------------------------------------------------------------

  // Video in tags the input frame that takes a set, and the tag arrives with
  // the frame start, ahead of the raster frame that expects that frame. Its
  // number is the one after the last push number seen then. The set is
  // loaded at the start of the first raster frame that expects that frame or
  // a later one. A tag seen while no request is pending belongs to a commit
  // that has completed, so it is dropped.
  logic       take_seen;
  logic       switch_known;
  logic [1:0] switch_frame;
  logic [1:0] switch_next;

  assign switch_next = next_expected - switch_frame;
  assign load        = switch_known && frame_start && !switch_next[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_known <= 1'b0;
      switch_frame <= '0;
    end else begin
      switch_known <= requested && (take_seen || (switch_known && !load));
      if (take_seen) begin
        switch_frame <= push_seen + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  logic [79:0] bar_word;

  assign bar_word = {cfg.bar_cr, cfg.bar_y, cfg.bar_cb, cfg.bar_y,
                     cfg.bar_cr, cfg.bar_y, cfg.bar_cb, cfg.bar_y};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vout_data  <= '0;
      vout_valid <= 1'b0;
      vout_sol   <= 1'b0;
      vout_sof   <= 1'b0;
      vout_field <= 1'b0;
    end else begin
      vout_data  <= use_word ? fifo_data[79:0] : (active ? bar_word : 80'd0);
      vout_valid <= active;
      vout_sol   <= active && first_word;
      vout_sof   <= active && first_word && first_line;
      if (active && first_word && first_line) begin
        vout_field <= (found && !announced) ? fifo_data[82] : frame_field_bit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Underflow event
  // ---------------------------------------------------------------------------

  // One event per line at most, so consecutive toggles stay far apart for the
  // fabric synchronizer. A raster frame whose frame has not arrived shows
  // bars without an event.
  logic underflow_in_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflow_in_line <= 1'b0;
      underflow_toggle  <= 1'b0;
    end else if (line_end) begin
      underflow_in_line <= 1'b0;
    end else if (missing && announced && !underflow_in_line) begin
      underflow_in_line <= 1'b1;
      underflow_toggle  <= !underflow_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Input frame starts
  // ---------------------------------------------------------------------------

  // The toggle crossing runs through the vout reset, so a toggle left at 1 is
  // not taken for a frame start after the release. A vin reset returns the
  // toggle to 0, so edges are ignored while vin is in reset, and the extra
  // stage keeps that status at least a cycle ahead of the edge.
  logic frame_toggle_seen;
  logic frame_toggle_delayed;
  logic frame_toggle_last;
  logic input_start;

  udc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_frame_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (frame_toggle),
    .q     (frame_toggle_seen)
  );

  always_ff @(posedge clk) begin
    frame_toggle_delayed <= frame_toggle_seen;
    frame_toggle_last    <= frame_toggle_delayed;
  end

  // frame_field and frame_take were settled two cycles before the toggle
  // edge is seen here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_start <= 1'b0;
      start_seen  <= 1'b0;
      take_seen   <= 1'b0;
    end else begin
      start_seen  <= (frame_toggle_delayed != frame_toggle_last) && !vin_in_reset;
      input_start <= (frame_toggle_delayed != frame_toggle_last) && !vin_in_reset
                  && (!cfg.interlaced || !frame_field);
      take_seen   <= (frame_toggle_delayed != frame_toggle_last) && !vin_in_reset && frame_take;
    end
  end

  // ---------------------------------------------------------------------------
  // Alignment requests
  // ---------------------------------------------------------------------------

  // A REALIGN commit is seen either as a rising realign bit or, when two such
  // commits follow each other, as a load of the copy with the bit still set.
  logic       enable_last;
  logic       realign_last;
  logic [1:0] load_delay;
  logic       align_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_last  <= 1'b0;
      realign_last <= 1'b0;
      load_delay   <= '0;
    end else begin
      enable_last  <= cfg.enable;
      realign_last <= cfg.realign;
      load_delay   <= {load_delay[0], loaded};
    end
  end

  assign align_request = (cfg.enable && !enable_last)
                      || (cfg.realign && !realign_last)
                      || (load_delay[1] && cfg.realign);

  // ---------------------------------------------------------------------------
  // Alignment and drift
  // ---------------------------------------------------------------------------

  // Both the restart and each later drift check run the same countdown from
  // an input frame start, so the raster must sit at a frame start when it
  // ends. align_offset/4 must stay below one input frame period, since a new
  // input frame start restarts the countdown.
  logic [21:0] countdown;
  logic        check;
  logic [11:0] half_line;
  logic        near_start;

  assign half_line  = {1'b0, cfg.raster_h_total[11:1]};
  assign near_start = ((v_count == 12'd0) && (h_count <= half_line))
                   || (last_line && (h_count >= cfg.raster_h_total - half_line));
  assign restart    = counting && count_restarts && (countdown == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg.enable) begin
      armed          <= 1'b0;
      aligned        <= 1'b0;
      counting       <= 1'b0;
      count_restarts <= 1'b0;
      countdown      <= '0;
      check          <= 1'b0;
    end else begin
      check <= counting && !count_restarts && (countdown == '0);
      if (align_request) begin
        armed    <= 1'b1;
        aligned  <= 1'b0;
        counting <= 1'b0;
      end else if (input_start && (armed || aligned)) begin
        counting       <= 1'b1;
        count_restarts <= armed;
        countdown      <= cfg.align_offset[23:2];
      end else if (counting) begin
        if (countdown == '0) begin
          counting <= 1'b0;
          if (count_restarts) begin
            armed   <= 1'b0;
            aligned <= 1'b1;
          end
        end else begin
          countdown <= countdown - 22'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drift_toggle <= 1'b0;
    end else if (check && !near_start) begin
      drift_toggle <= !drift_toggle;
    end
  end

endmodule

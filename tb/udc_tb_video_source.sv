// -----------------------------------------------------------------------------
// udc_tb_video_source.sv : video-in source with line and field blanking
// -----------------------------------------------------------------------------

module udc_tb_video_source
  import udc_model::*;
  import udc_tb_pkg::*;
(
  input  logic        clk,
  output logic [79:0] vin_data,
  output logic        vin_valid,
  output logic        vin_sol,
  output logic        vin_sof,
  output logic        vin_field,
  output logic        sof_next
);

  udc_input_format format;
  bit              running;
  bit              finishing;
  udc_sent_frame   pending [$];
  udc_sent_frame   sent    [$];
  udc_sent_frame   current;
  int              frames_started;
  int              frame_clock;
  int              frame_clocks;
  int              errors;
  int              active_line;
  bit              in_active_line;

  initial begin
    running        = 0;
    finishing      = 0;
    current        = null;
    frames_started = 0;
    frame_clock    = 0;
    frame_clocks   = 0;
    errors         = 0;
    active_line    = -1;
    in_active_line = 0;
    vin_data       = '0;
    vin_valid      = 0;
    vin_sol        = 0;
    vin_sof        = 0;
    vin_field      = 0;
    sof_next       = 0;
  end

  function automatic int total_clocks(udc_sent_frame frame);
    return (format.field_total[frame.parity] + frame.extra_lines) * format.line_total;
  endfunction

  // Word driven at clock offset of the current frame: line, word, or -1
  function automatic void locate(udc_sent_frame frame, int offset, output int line,
                                 output int word);
    int shifted;
    int first_line;
    int late_start;
    int line_in_field;
    int clock_in_line;
    shifted    = offset;
    first_line = format.field_start[frame.parity];
    late_start = (first_line + frame.late_line) * format.line_total;
    line       = -1;
    word       = -1;

    // The gap before a late line is blank, so no earlier line is sent again
    if (frame.late_line >= 0 && offset >= late_start) begin
      if (offset < late_start + frame.late_clocks) begin
        return;
      end
      shifted = offset - frame.late_clocks;
    end

    line_in_field = shifted / format.line_total;
    clock_in_line = shifted % format.line_total;
    if (shifted < 0 || line_in_field < first_line || line_in_field >= first_line + format.lines) begin
      return;
    end
    if (clock_in_line < format.line_start || clock_in_line >= format.line_start + format.width / 4) begin
      return;
    end
    line = line_in_field - first_line;
    word = clock_in_line - format.line_start;
  endfunction

  function automatic bit is_sof(udc_sent_frame frame, int offset);
    int line;
    int word;
    if (frame == null) begin
      return 0;
    end
    locate(frame, offset, line, word);
    return line == 0 && word == 0;
  endfunction

  always @(posedge clk) begin
    int          line;
    int          word;
    logic [79:0] data;

    if (running) begin
      // Frame start
      if (current == null || frame_clock == frame_clocks) begin
        if (pending.size() == 0) begin
          if (!finishing) begin
            $display("ERROR source %0t: no frame queued", $realtime);
            errors = errors + 1;
          end
          running = 0;
          current = null;
        end else begin
          current      = pending.pop_front();
          frame_clock  = 0;
          frame_clocks = total_clocks(current);
        end
      end

      if (current != null) begin
        locate(current, frame_clock, line, word);
        if (word >= 0) begin
          for (int p = 0; p < 4; p++) begin
            data[20 * p +: 20] = current.picture.get(4 * word + p, line);
          end
          if (line == 0 && word == 0) begin
            current.index      = frames_started;
            current.start_time = $realtime;
            frames_started     = frames_started + 1;
            sent.push_back(current);
          end
          vin_data  <= data;
          vin_valid <= 1;
          vin_sol   <= word == 0;
          vin_sof   <= line == 0 && word == 0;
        end else begin
          vin_data  <= '0;
          vin_valid <= 0;
          vin_sol   <= 0;
          vin_sof   <= 0;
        end
        vin_field      <= current.parity[0];
        active_line    = line;
        in_active_line = word >= 0;
        frame_clock    = frame_clock + 1;

        // Next edge drives a frame start
        if (frame_clock == frame_clocks) begin
          sof_next <= (pending.size() != 0) && is_sof(pending[0], 0);
        end else begin
          sof_next <= is_sof(current, frame_clock);
        end
      end
    end
  end

endmodule

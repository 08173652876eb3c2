// -----------------------------------------------------------------------------
// udc_pixel_unpack.sv : input FIFO words to one pixel per clock
// -----------------------------------------------------------------------------

module udc_pixel_unpack
  import udc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  udc_cfg_t    cfg,

  input  logic [84:0] fifo_data,
  input  logic        fifo_empty,
  output logic        fifo_rd,
  input  logic        vin_in_reset,

  output logic        out_valid,
  input  logic        out_ready,
  output udc_pixel_t  out_pixel,
  output logic        out_field,
  output logic        push_frame,
  output logic        push_tag
);

  // ---------------------------------------------------------------------------
  // Word register
  // ---------------------------------------------------------------------------

  logic        word_valid;
  logic [79:0] word_data;
  logic        word_sof;
  logic        word_tag;
  logic        word_sol;
  logic        word_eol;
  logic [1:0]  pixel_index;

  logic        advance;
  logic        emit;
  logic        word_free;
  logic        padding;
  logic        take;

  logic        reframe;

  assign advance   = !out_valid || out_ready;
  assign emit      = word_valid && advance;
  assign word_free = !word_valid || (emit && pixel_index == 2'd3);
  assign take      = word_free && !reframe && (padding || !fifo_empty);
  assign fifo_rd   = take && !padding;

  // ---------------------------------------------------------------------------
  // Line tracking
  // ---------------------------------------------------------------------------

  // Words after the last word of a line, and every word before the first
  // frame start after reset, are read and dropped.
  logic        head_sof;
  logic        head_sol;
  logic        keep;
  logic        synced;
  logic        in_line;
  logic [9:0]  line_word;
  logic [9:0]  line_word_next;
  logic        head_last;
  logic        frame_open;
  logic [11:0] line_count;
  logic [11:0] lines_before;
  logic        frame_last;

  // Line and frame ends decoded from the present counts and settings. Two
  // kept words are at least four cycles apart, so each decode is current
  // whenever a kept word uses it.
  logic        single_word;
  logic        next_word_last;
  logic        single_line;
  logic        line_last;

  // The push side loads a new set two cycles after the frame start leaves,
  // so a frame start word is first framed with the sizes of the previous
  // frame. Its framing is decoded again from the loaded set (settle[1]), and
  // the next word waits until the line end decode has followed (settle[2]).
  logic [2:0]  settle;

  always_ff @(posedge clk) begin
    single_word    <= cfg.in_width[11:2] == 10'd1;
    next_word_last <= line_word + 10'd2 == cfg.in_width[11:2];
    single_line    <= cfg.in_height == 12'd1;
    line_last      <= line_count + 12'd1 == cfg.in_height;
  end

  assign head_sof       = !padding && fifo_data[81];
  assign head_sol       = padding ? !in_line : (fifo_data[80] || fifo_data[81]);
  assign keep           = padding || head_sof || (synced && (head_sol || in_line));
  assign line_word_next = head_sol ? 10'd0 : line_word + 10'd1;
  assign head_last      = head_sol ? single_word : next_word_last;
  assign lines_before   = head_sof ? 12'd0 : line_count;
  assign frame_last     = head_last && (head_sof ? single_line : line_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle  <= '0;
      reframe <= 1'b0;
    end else begin
      settle  <= {settle[1:0], push_frame};
      reframe <= (reframe || (take && head_sof)) && !settle[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced     <= 1'b0;
      in_line    <= 1'b0;
      line_word  <= '0;
      frame_open <= 1'b0;
      line_count <= '0;
    end else if (take && keep) begin
      synced     <= 1'b1;
      in_line    <= !head_last;
      line_word  <= line_word_next;
      frame_open <= (frame_open || head_sof) && !frame_last;
      line_count <= lines_before + 12'(head_last);
    end else if (settle[1]) begin
      in_line    <= !single_word;
      frame_open <= !(single_word && single_line);
      line_count <= 12'(single_word);
    end
  end

  // A video-in reset flushes the input FIFO, so the words of the open frame
  // that it held never arrive. The frame is completed with filler words, and
  // the push side then sees whole frames only and resumes at the next frame
  // start. Filler is generated only while the push side runs, since a
  // disabled or refused set may carry a zero frame height.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      padding <= 1'b0;
    end else if (take && frame_last) begin
      padding <= 1'b0;
    end else if (vin_in_reset && frame_open && !reframe && cfg.enable && !cfg.picture_off) begin
      padding <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      pixel_index <= '0;
    end else begin
      if (word_free) begin
        word_valid <= take && keep;
      end
      if (emit) begin
        pixel_index <= pixel_index + 2'd1;
      end
    end
  end

  // Filler words repeat the last word read.
  always_ff @(posedge clk) begin
    if (fifo_rd && keep) begin
      word_data <= fifo_data[79:0];
    end
    if (take && keep) begin
      word_sof <= head_sof;
      word_tag <= head_sof && fifo_data[84];
      word_sol <= head_sol;
      word_eol <= head_last;
    end else if (settle[1]) begin
      word_eol <= single_word;
    end
  end

  logic pixel_eol;

  assign pixel_eol = settle[1] ? single_word : word_eol;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic frame_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      push_frame <= 1'b0;
      push_tag   <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= word_valid;
      end
      push_frame <= emit && word_sof && pixel_index == 2'd0;
      push_tag   <= emit && word_tag && pixel_index == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_rd && keep && head_sof) begin
      frame_field <= fifo_data[82];
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_pixel.sof  <= word_sof && pixel_index == 2'd0;
      out_pixel.sol  <= word_sol && pixel_index == 2'd0;
      out_pixel.eol  <= pixel_eol && pixel_index == 2'd3;
      out_pixel.data <= word_data[20 * pixel_index +: 20];
      out_field      <= frame_field;
    end
  end

endmodule

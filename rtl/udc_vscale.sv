// -----------------------------------------------------------------------------
// udc_vscale.sv : vertical scaler over five line banks
// -----------------------------------------------------------------------------

module udc_vscale
  import udc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Settings and pixels carry fields that belong to other units
  /* verilator lint_off UNUSEDSIGNAL */
  input  udc_cfg_t    cfg_push,
  input  udc_cfg_t    cfg_pull,
  /* verilator lint_on UNUSEDSIGNAL */

  // Push side
  input  logic        in_valid,
  output logic        in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  udc_pixel_t  in_pixel,
  /* verilator lint_on UNUSEDSIGNAL */

  // Pull side
  input  logic        pull_start,
  output logic        out_valid,
  input  logic        out_ready,
  output udc_pixel_t  out_pixel,
  output logic        out_cut,
  output logic [11:0] out_cut_lines,

  // Vertical taps
  output logic        tap_req,
  output logic        tap_side,
  output logic [5:0]  tap_phase,
  input  logic        tap_grant,
  input  logic        tap_valid,
  input  logic [43:0] tap_data
);

  // ---------------------------------------------------------------------------
  // Constants and functions
  // ---------------------------------------------------------------------------

  localparam logic [1:0]  MODE_DIRECT = 2'd0;
  localparam logic [1:0]  MODE_WIDE   = 2'd1;
  localparam logic [1:0]  MODE_SHRINK = 2'd2;
  localparam logic [11:0] WIDE_SPLIT  = 12'(MAX_STORED_WIDTH);
  localparam int          OUT_DEPTH   = 8;

  function automatic logic [1:0] mode_of (input logic v_shrink, input logic v_wide);
    if (v_shrink) begin
      return MODE_SHRINK;
    end
    if (v_wide) begin
      return MODE_WIDE;
    end
    return MODE_DIRECT;
  endfunction

  // Stored lines of one frame: input lines, half lines or output lines
  function automatic logic [12:0] stored_lines (input logic [1:0] mode, input logic [11:0] crop_height,
                                                input logic [11:0] pic_height);
    if (mode == MODE_SHRINK) begin
      return {1'b0, pic_height};
    end
    if (mode == MODE_WIDE) begin
      return {crop_height, 1'b0};
    end
    return {1'b0, crop_height};
  endfunction

  function automatic logic [2:0] wrap5 (input logic [3:0] value);
    if (value >= 4'd10) begin
      return 3'(value - 4'd10);
    end
    if (value >= 4'd5) begin
      return 3'(value - 4'd5);
    end
    return value[2:0];
  endfunction

  // 16 and 4096 are both 1 modulo 5, so the digit sum keeps the residue
  function automatic logic [2:0] mod5 (input logic [12:0] value);
    logic [5:0] digits;
    logic [4:0] folded;
    digits = 6'(value[3:0]) + 6'(value[7:4]) + 6'(value[11:8]) + 6'(value[12]);
    folded = 5'(digits[5:4]) + 5'(digits[3:0]);
    if (folded >= 5'd15) begin
      return 3'(folded - 5'd15);
    end
    if (folded >= 5'd10) begin
      return 3'(folded - 5'd10);
    end
    if (folded >= 5'd5) begin
      return 3'(folded - 5'd5);
    end
    return folded[2:0];
  endfunction

  function automatic logic precedes (input logic [15:0] left, input logic [15:0] right);
    logic signed [15:0] difference;
    difference = $signed(left - right);
    return difference < 0;
  endfunction

  function automatic logic [9:0] clip (input logic signed [13:0] value);
    if (value < 0) begin
      return 10'd0;
    end
    if (value > 14'sd1023) begin
      return 10'd1023;
    end
    return value[9:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PUSH_IDLE,
    PUSH_START,
    PUSH_SETUP,
    PUSH_LOAD,
    PUSH_RUN,
    PUSH_PAD,
    PUSH_DRAIN,
    PUSH_FINISH
  } push_state_t;

  typedef enum logic [2:0] {
    PULL_IDLE,
    PULL_BEGIN,
    PULL_DIRECT_SETUP,
    PULL_DIRECT_RUN,
    PULL_SINGLE_SETUP,
    PULL_SINGLE_WAIT,
    PULL_SINGLE_RUN,
    PULL_END
  } pull_state_t;

  typedef struct packed {
    logic sof;
    logic sol;
    logic eol;
  } pixel_flags_t;

  typedef struct packed {
    logic       push;
    logic       last;
    logic [7:0] word;
    logic       sof;
    logic       sol;
    logic       eol;
  } stage_tag_t;

  // Input buffer
  logic [20:0] head_entry;
  logic [20:0] spare_entry;
  logic        spare_valid;
  logic        in_ready_q;
  logic        head_sof;
  logic [19:0] head_data;
  logic        head_valid;
  logic        head_take;

  // Push side
  push_state_t push_state;
  logic        push_running;
  logic        push_padding;
  logic        push_loading;
  logic        push_shrink;
  logic [1:0]  push_mode;
  logic [1:0]  push_mode_last;
  logic [11:0] push_width;
  logic [11:0] push_height;
  logic [11:0] push_lines;
  logic [29:0] push_step;
  logic [12:0] push_count;
  logic [2:0]  push_count_mod5;
  logic [15:0] push_base;
  logic [2:0]  push_base_bank;
  logic [11:0] push_line;
  logic        push_line_last;
  logic [11:0] push_height_less;
  logic [11:0] push_column;
  logic        push_column_last;
  logic        push_half_last;
  logic        push_split_line;
  logic        direct_end_half;
  logic        direct_end_line;
  logic [1:0]  direct_advance;
  logic        push_first;
  logic [2:0]  push_frames;
  logic [1:0]  setup_step;

  logic [15:0] write_seq;
  logic [2:0]  write_bank;
  logic [7:0]  write_words;
  logic [15:0] accept_seq;
  logic [2:0]  accept_bank;
  logic [7:0]  accept_word;
  logic [3:0]  accept_slot;

  logic [15:0] check_seq;
  logic        check_none;
  logic        check_free;
  logic        check_partial;
  logic        check_stale;
  logic        check_ok;
  logic        word_free_current;
  logic        word_free_next;
  logic        word_moved;

  logic        store_valid;
  logic [19:0] store_pixel;
  logic [2:0]  store_bank;
  logic [3:0]  store_slot;
  logic [7:0]  store_word;
  logic        store_write;
  logic [1:0]  store_advance;
  logic [4:0]  store_write_bank;

  // Fraction bits below the phase only carry the accumulation
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36:0] push_position;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        push_phase_start;
  logic        push_phase_advance;
  logic signed [12:0] shrink_whole;
  logic [5:0]  shrink_phase;
  logic signed [13:0] shrink_previous_top;
  logic        shrink_first_line;
  logic [11:0] shrink_line [4];
  logic [3:0]  shrink_line_valid;
  logic [3:0]  shrink_line_new;
  logic [12:0] shrink_finished;
  logic [2:0]  shrink_bank [4];
  logic [15:0] shrink_seq [4];
  logic [4:0]  bank_active;
  logic [4:0]  bank_fresh;
  logic [1:0]  bank_tap [5];
  logic [15:0] bank_line_seq [5];
  logic        any_old;
  logic [15:0] finished_seq;
  logic        shrink_closes;
  logic        closing;
  logic [2:0]  shrink_slot;
  logic [7:0]  shrink_word;
  logic [7:0]  sum_word;
  logic [11:0] prefetch_column;
  logic        prefetch_more;
  logic [7:0]  prefetch_word;
  logic [1:0]  prefetch_pipe;
  logic        prefetch_ready;
  logic        prefetch_want;
  logic        prefetch_go;
  logic        push_word_load;
  logic        push_busy;

  logic        push_accept_direct;
  logic        push_accept_shrink;
  logic        push_accept_pad;
  logic        push_early_sof;

  // Bank tags, for output lines that never received a sum
  logic [15:0] bank_tag [5];
  logic [4:0]  bank_live;

  // Taps
  logic        tap_busy;
  logic        taps_loaded;
  logic        tap_start;
  logic        tap_start_side;
  logic [5:0]  tap_start_phase;
  logic signed [10:0] tap_coefficient [4];

  // Shared multipliers
  logic        direct_issue_late;
  pixel_flags_t issue_flags;
  logic        multiply_valid;
  stage_tag_t  multiply_tag;
  logic [19:0] multiply_sample [4];
  logic        half_valid;
  stage_tag_t  half_tag;
  logic        product_valid;
  stage_tag_t  product_tag;
  logic signed [20:0] product [8];
  logic signed [15:0] product_rounded [8];

  // Partial sums into the banks
  logic [4:0]  contribution_rotate;
  logic [4:0]  contribution_write;
  logic        contribution_any;
  logic        contribution_last;
  logic [7:0]  contribution_word;
  logic [15:0] contribution_luma [5];
  logic [15:0] contribution_chroma [5];

  // Direct filter tail
  logic        pair_valid;
  pixel_flags_t pair_flags;
  logic [22:0] pair_luma [2];
  logic [22:0] pair_chroma [2];
  logic        total_valid;
  pixel_flags_t total_flags;
  logic signed [22:0] total_luma;
  logic signed [22:0] total_chroma;
  logic        final_valid;
  udc_pixel_t  final_pixel;

  // Pull side
  pull_state_t pull_state;
  logic        direct_running;
  logic        single_running;
  logic        pull_shrink;
  logic        pull_pending;
  logic [1:0]  pull_mode;
  logic [11:0] pull_width;
  logic [11:0] pull_height;
  logic [11:0] pull_lines;
  logic [29:0] pull_step;
  logic [31:0] pull_init;
  logic [12:0] pull_count;
  logic [15:0] pull_base;
  logic [2:0]  pull_base_bank;
  logic [11:0] pull_line;
  logic        pull_last_line;
  logic [2:0]  pull_frames_done;
  logic [2:0]  pull_step_index;
  logic        cut_valid;
  logic [2:0]  cut_frame;
  logic        pull_cut;

  logic [15:0] release_seq;
  logic [15:0] release_limit;
  logic [7:0]  release_words;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [36:0] pull_position;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        pull_phase_start;
  logic        pull_phase_advance;
  logic [15:0] pull_end_seq;
  logic [15:0] pull_top_seq;
  logic [2:0]  pull_count_mod5;
  logic [11:0] pull_width_last;
  logic [11:0] pull_height_last;
  logic        pull_split;
  logic [11:0] pull_first_half;
  logic [11:0] pull_second_half;
  logic        pull_tap_go;

  // Direct reader
  logic [36:18] direct_position;
  logic [11:0] direct_line [4];
  logic [11:0] direct_next_low;
  logic [5:0]  direct_phase;
  logic [2:0]  direct_low_mod5;
  logic [15:0] direct_top_seq;
  logic [2:0]  direct_bank [4];
  logic [4:0]  direct_mask;
  logic [11:0] direct_read_column;
  logic [7:0]  direct_read_word;
  logic [1:0]  direct_pipe;
  logic        direct_next_ready;
  logic        direct_current_ready;
  logic [11:0] direct_word_column;
  logic [3:0]  direct_slot;
  logic [11:0] direct_column;
  logic        direct_read_want;
  logic        direct_read_go;
  logic        direct_read_done;
  logic        direct_issue;
  logic        direct_line_end;
  logic        direct_column_last;
  logic        direct_last_word;
  logic        direct_word_load;
  logic        direct_start_load;
  logic        direct_boundary_load;
  logic        direct_hold_active;
  logic        direct_slot_end;
  logic        direct_slot_full;

  // Single-bank reader
  logic [15:0] single_seq;
  logic        shrink_line_open;
  logic        shrink_word_final;
  logic [11:0] single_count_next;
  logic        single_segment_empty;
  logic        single_segment_end;
  logic        single_column_last;
  logic        single_last_word;
  logic        single_line_end;
  logic [2:0]  single_bank;
  logic        single_bank_restart;
  logic        single_bank_advance;
  logic [4:0]  single_mask [4];
  logic        single_half;
  logic        single_zero;
  logic [11:0] single_count;
  logic [11:0] single_read_column;
  logic [7:0]  single_read_word;
  logic [1:0]  single_pipe;
  logic        single_next_ready;
  logic        single_current_ready;
  logic [11:0] single_word_column;
  logic [3:0]  single_slot;
  logic [11:0] single_column;
  logic [11:0] single_out_column;
  logic [255:0] single_bank_word;
  logic [255:0] single_next_word;
  logic [255:0] single_current_word;
  logic        single_read_want;
  logic        single_read_go;
  logic        single_read_done;
  logic        single_issue;
  logic        single_out_valid;
  logic        single_out_kind_wide;
  logic        single_out_zero;
  logic [31:0] single_out_word;
  pixel_flags_t single_out_flags;
  udc_pixel_t  single_pixel;

  // Output buffer
  udc_pixel_t  out_entry [OUT_DEPTH];
  logic [2:0]  out_write_index;
  logic [2:0]  out_read_index;
  logic [3:0]  out_stored;
  logic        out_valid_q;
  udc_pixel_t  out_pixel_q;
  logic [3:0]  inflight;
  logic        fifo_write;
  udc_pixel_t  fifo_data;
  logic        credit_ok;
  logic [3:0]  occupancy;

  // Banks
  logic [4:0]  write_now;
  logic [7:0]  write_address [5];
  logic        access_write [5];
  logic        access_read [5];
  logic        access_local [5];
  logic [7:0]  access_address [5];
  logic        bank_pixel_load [5];
  logic        bank_word_load [5];
  logic        bank_word_zero [5];
  logic        bank_hold_load [5];
  logic [19:0] bank_head [5];
  logic        sram_enable [5];
  logic        sram_write [5];
  logic [7:0]  sram_address [5];
  logic [255:0] sram_wdata [5];
  logic [255:0] sram_rdata [5];

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------

  assign in_ready  = in_ready_q;
  assign head_sof  = head_entry[20];
  assign head_data = head_entry[19:0];

  logic in_push;
  logic head_valid_next;
  logic spare_valid_next;

  assign in_push = in_valid && in_ready_q;

  always_comb begin
    head_valid_next  = head_valid;
    spare_valid_next = spare_valid;
    if (head_take) begin
      head_valid_next  = spare_valid || in_push;
      spare_valid_next = spare_valid && in_push;
    end else if (in_push) begin
      head_valid_next  = 1'b1;
      spare_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      in_ready_q  <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready_q  <= !(head_valid_next && spare_valid_next);
    end
  end

  // The oldest pixel always sits in the head register, so the push decision
  // starts at flop outputs rather than behind a read pointer.
  always_ff @(posedge clk) begin
    if (head_take || !head_valid) begin
      head_entry <= spare_valid ? spare_entry : {in_pixel.sof, in_pixel.data};
    end
    if (in_push && head_valid && (!head_take || spare_valid)) begin
      spare_entry <= {in_pixel.sof, in_pixel.data};
    end
  end

  // ---------------------------------------------------------------------------
  // Push side: admission checks
  // ---------------------------------------------------------------------------

  // A word of a stored line may be written once the line five places before
  // it in the same bank has been read past that word.
  logic [15:0] check_target;
  logic [7:0]  check_word;
  logic        check_stale_late;

  assign check_word = push_shrink ? shrink_word : accept_word;
  assign check_ok   = !check_stale && !check_stale_late &&
                      ((push_shrink && check_none) || check_free ||
                       (check_partial && (word_moved ? word_free_next : word_free_current)));

  // The target line is registered ahead of the compares, so the flags trail a
  // change of line by two cycles and the stale mark covers both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_stale_late <= 1'b1;
    end else begin
      check_stale_late <= check_stale;
    end
  end

  always_ff @(posedge clk) begin
    check_target <= push_shrink ? check_seq : accept_seq - 16'd5;
  end

  // The flags lag one cycle, which only delays a release, since the reader
  // never takes one back. Both the word and the one after it are kept so a
  // word change costs no cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_free        <= 1'b0;
      check_partial     <= 1'b0;
      word_free_current <= 1'b0;
      word_free_next    <= 1'b0;
      word_moved        <= 1'b0;
    end else begin
      check_free        <= precedes(check_target, release_seq);
      check_partial     <= precedes(check_target, release_limit);
      word_free_current <= check_word < release_words;
      word_free_next    <= check_word + 8'd1 < release_words;
      word_moved        <= (push_accept_direct && (accept_slot == 4'd11) && (direct_advance == 2'd0)) ||
                           ((push_accept_shrink || push_accept_pad) && (shrink_slot == 3'd7));
    end
  end

  assign push_early_sof = head_valid && head_sof && !push_first;

  assign push_accept_direct = push_running && !push_shrink &&
                              head_valid && !push_early_sof && check_ok;

  logic shrink_word_ready;

  assign shrink_word_ready = (shrink_slot != 3'd0) || (shrink_word == 8'd0) || !any_old ||
                             prefetch_ready || (sum_word == shrink_word);

  assign push_accept_shrink = push_running && push_shrink &&
                              head_valid && !push_early_sof && check_ok && shrink_word_ready;

  assign push_accept_pad = push_padding && check_ok;

  logic push_idle_drop;
  logic push_idle_start;
  logic [1:0] head_mode;

  assign head_mode       = mode_of(cfg_push.v_shrink, cfg_push.v_wide);
  assign push_idle_drop  = (push_state == PUSH_IDLE) && head_valid && !head_sof;
  assign push_idle_start = (push_state == PUSH_IDLE) && head_valid && head_sof &&
                           ((head_mode == push_mode_last) || (pull_frames_done == push_frames));

  assign head_take = push_idle_drop || push_accept_direct || push_accept_shrink;

  // ---------------------------------------------------------------------------
  // Push side: frame and line control
  // ---------------------------------------------------------------------------

  logic [15:0] push_end_seq;
  logic [2:0]  push_end_bank;

  assign direct_end_line = push_column_last;
  assign direct_end_half = (push_mode == MODE_WIDE) && push_half_last;

  always_comb begin
    direct_advance = 2'd0;
    if (direct_end_line && push_split_line) begin
      direct_advance = 2'd2;
    end else if (direct_end_line || direct_end_half) begin
      direct_advance = 2'd1;
    end
  end

  assign push_end_seq  = push_base + 16'(push_count);
  assign push_end_bank = wrap5({1'b0, push_base_bank} + {1'b0, push_count_mod5});

  assign push_busy = store_valid || (multiply_valid && multiply_tag.push) ||
                     (half_valid && half_tag.push) ||
                     (product_valid && product_tag.push) ||
                     contribution_any || (prefetch_pipe != 2'd0);

  // Shrink line setup values
  // The first setup step registers the lowest line and the margins of the
  // whole line number to the line count and to the previous top line, so the
  // second step compares against constants only.
  logic signed [13:0] shrink_candidate [4];
  logic signed [13:0] shrink_low;
  logic signed [14:0] shrink_lines_margin;
  logic signed [14:0] shrink_top_margin;
  logic signed [12:0] position_whole;
  logic [3:0]  candidate_valid;
  logic [3:0]  candidate_new;
  logic [12:0] candidate_finished;

  assign position_whole = $signed(push_position[36:24]);

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      shrink_candidate[t] = shrink_low + 14'(t);
      candidate_valid[t]  = (shrink_whole >= 13'sd1 - 13'(t)) && (shrink_lines_margin < 15'sd1 - 15'(t));
      candidate_new[t]    = shrink_first_line || (shrink_top_margin > 15'sd1 - 15'(t));
    end
    if (shrink_whole < 13'sd1) begin
      candidate_finished = 13'd0;
    end else if (shrink_lines_margin > 15'sd1) begin
      candidate_finished = {1'b0, push_lines};
    end else begin
      candidate_finished = 13'(shrink_low);
    end
  end

  // Highest new line to be started in this input line
  logic [15:0] new_top_seq;
  logic        new_top_found;

  always_comb begin
    new_top_seq   = '0;
    new_top_found = 1'b0;
    for (int t = 0; t < 4; t++) begin
      if (shrink_line_valid[t] && shrink_line_new[t]) begin
        new_top_seq   = shrink_seq[t];
        new_top_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_state        <= PUSH_IDLE;
      push_mode         <= MODE_DIRECT;
      push_mode_last    <= MODE_DIRECT;
      push_frames       <= 3'd0;
      push_first        <= 1'b0;
      setup_step        <= 2'd0;
      write_seq         <= '0;
      write_bank        <= 3'd0;
      write_words       <= 8'd0;
      accept_seq        <= '0;
      accept_bank       <= 3'd0;
      accept_word       <= 8'd0;
      accept_slot       <= 4'd0;
      check_stale       <= 1'b1;
      check_none        <= 1'b1;
      finished_seq      <= '0;
      shrink_closes     <= 1'b0;
      closing           <= 1'b0;
      bank_active       <= 5'd0;
      bank_fresh        <= 5'd0;
      shrink_line_valid <= 4'd0;
      shrink_line_new   <= 4'd0;
      shrink_first_line <= 1'b0;
      shrink_slot       <= 3'd0;
      shrink_word       <= 8'd0;
      sum_word          <= 8'd0;
      push_line         <= 12'd0;
      push_line_last    <= 1'b0;
      push_column       <= 12'd0;
      push_column_last  <= 1'b0;
      push_half_last    <= 1'b0;
    end else begin
      check_stale <= 1'b0;

      // Committed writes
      if (store_valid && store_write) begin
        if (store_advance != 2'd0) begin
          write_seq   <= write_seq + 16'(store_advance);
          write_bank  <= wrap5({1'b0, write_bank} + 4'(store_advance));
          write_words <= 8'd0;
        end else begin
          write_words <= store_word + 8'd1;
        end
      end

      if (contribution_any && contribution_last) begin
        sum_word <= sum_word + 8'd1;
      end

      case (push_state)
        PUSH_IDLE: begin
          if (push_idle_start) begin
            push_mode      <= head_mode;
            push_mode_last <= head_mode;
            push_width     <= cfg_push.h_shrink ? cfg_push.pic_width : cfg_push.crop_width;
            push_height    <= cfg_push.crop_height;
            push_lines     <= cfg_push.pic_height;
            push_step      <= cfg_push.v_step;
            push_count     <= stored_lines(head_mode, cfg_push.crop_height, cfg_push.pic_height);
            push_state     <= PUSH_START;
          end
        end

        PUSH_START: begin
          push_base         <= write_seq;
          push_base_bank    <= write_bank;
          push_count_mod5   <= mod5(push_count);
          push_line         <= 12'd0;
          push_line_last    <= push_height == 12'd1;
          push_height_less  <= push_height - 12'd2;
          push_split_line   <= (push_mode == MODE_WIDE) && (push_width <= WIDE_SPLIT);
          push_column       <= 12'd0;
          push_column_last  <= push_width == 12'd1;
          push_half_last    <= 1'b0;
          push_first        <= 1'b1;
          push_frames       <= push_frames + 3'd1;
          accept_seq        <= write_seq;
          accept_bank       <= write_bank;
          accept_word       <= 8'd0;
          accept_slot       <= 4'd0;
          check_stale       <= 1'b1;
          shrink_first_line <= 1'b1;
          setup_step        <= 2'd0;
          if (push_mode == MODE_SHRINK) begin
            push_state <= PUSH_SETUP;
          end else begin
            push_state <= PUSH_RUN;
          end
        end

        PUSH_SETUP: begin
          case (setup_step)
            2'd0: begin
              shrink_whole        <= position_whole;
              shrink_low          <= 14'(position_whole) - 14'sd1;
              shrink_lines_margin <= 15'(position_whole) - $signed({3'b000, push_lines});
              shrink_top_margin   <= 15'(position_whole) - 15'(shrink_previous_top);
              shrink_phase        <= push_position[23:18];
              setup_step          <= 2'd1;
            end
            2'd1: begin
              for (int t = 0; t < 4; t++) begin
                shrink_line[t] <= shrink_candidate[t][11:0];
              end
              shrink_line_valid <= candidate_valid;
              shrink_line_new   <= candidate_new;
              shrink_finished   <= candidate_finished;
              shrink_closes     <= candidate_valid[0] &&
                                   ((position_whole != shrink_whole) ||
                                    push_line_last);
              setup_step        <= 2'd2;
            end
            2'd2: begin
              for (int t = 0; t < 4; t++) begin
                shrink_bank[t] <= wrap5({1'b0, push_base_bank} + {1'b0, mod5({1'b0, shrink_line[t]})});
                shrink_seq[t]  <= push_base + 16'(shrink_line[t]);
              end
              finished_seq        <= push_base + 16'(shrink_finished);
              closing             <= 1'b0;
              shrink_previous_top <= 14'(shrink_whole) + 14'sd2;
              setup_step          <= 2'd3;
            end
            default: begin
              if (!tap_busy) begin
                bank_active <= 5'd0;
                bank_fresh  <= 5'd0;
                for (int t = 0; t < 4; t++) begin
                  if (shrink_line_valid[t]) begin
                    bank_active[shrink_bank[t]]   <= 1'b1;
                    bank_fresh[shrink_bank[t]]    <= shrink_line_new[t];
                    bank_tap[shrink_bank[t]]      <= 2'(t);
                    bank_line_seq[shrink_bank[t]] <= shrink_seq[t];
                  end
                end
                check_seq         <= new_top_seq - 16'd5;
                check_none        <= !new_top_found;
                check_stale       <= 1'b1;
                shrink_first_line <= 1'b0;
                shrink_slot       <= 3'd0;
                shrink_word       <= 8'd0;
                push_column       <= 12'd0;
                push_column_last  <= push_width == 12'd1;
                push_half_last    <= 1'b0;
                push_state        <= PUSH_LOAD;
              end
            end
          endcase
        end

        PUSH_LOAD: begin
          if (taps_loaded && (!any_old || prefetch_ready)) begin
            sum_word   <= 8'd0;
            closing    <= shrink_closes;
            push_state <= PUSH_RUN;
          end
        end

        PUSH_RUN: begin
          if (push_early_sof) begin
            push_state <= PUSH_FINISH;
          end else if (push_accept_direct) begin
            push_first <= 1'b0;
            if (direct_advance != 2'd0) begin
              accept_seq  <= accept_seq + 16'(direct_advance);
              accept_bank <= wrap5({1'b0, accept_bank} + 4'(direct_advance));
              accept_word <= 8'd0;
              accept_slot <= 4'd0;
              check_stale <= 1'b1;
            end else if (accept_slot == 4'd11) begin
              accept_word <= accept_word + 8'd1;
              accept_slot <= 4'd0;
            end else begin
              accept_slot <= accept_slot + 4'd1;
            end
            if (direct_end_line) begin
              push_column      <= 12'd0;
              push_column_last <= push_width == 12'd1;
              push_half_last   <= 1'b0;
              push_line        <= push_line + 12'd1;
              push_line_last   <= push_line == push_height_less;
              if (push_line_last) begin
                push_state <= PUSH_FINISH;
              end
            end else begin
              push_column      <= push_column + 12'd1;
              push_column_last <= push_column + 12'd2 == push_width;
              push_half_last   <= (push_column == WIDE_SPLIT - 12'd2) && (push_width > WIDE_SPLIT);
            end
          end else if (push_accept_shrink) begin
            push_first  <= 1'b0;
            shrink_slot <= shrink_slot + 3'd1;
            if (shrink_slot == 3'd7) begin
              shrink_word <= shrink_word + 8'd1;
            end
            if (direct_end_line) begin
              if (shrink_slot == 3'd7) begin
                push_state <= PUSH_DRAIN;
              end else begin
                push_state <= PUSH_PAD;
              end
            end else begin
              push_column      <= push_column + 12'd1;
              push_column_last <= push_column + 12'd2 == push_width;
            end
          end
        end

        PUSH_PAD: begin
          if (push_accept_pad) begin
            shrink_slot <= shrink_slot + 3'd1;
            if (shrink_slot == 3'd7) begin
              shrink_word <= shrink_word + 8'd1;
              push_state  <= PUSH_DRAIN;
            end
          end
        end

        PUSH_DRAIN: begin
          if (!push_busy) begin
            push_line      <= push_line + 12'd1;
            push_line_last <= push_line == push_height_less;
            setup_step     <= 2'd0;
            if (push_line_last) begin
              push_state <= PUSH_FINISH;
            end else begin
              push_state <= PUSH_SETUP;
            end
          end
        end

        default: begin
          if (!push_busy) begin
            write_seq   <= push_end_seq;
            write_bank  <= push_end_bank;
            write_words <= 8'd0;
            accept_seq  <= push_end_seq;
            accept_bank <= push_end_bank;
            check_stale <= 1'b1;
            if (push_mode == MODE_SHRINK) begin
              finished_seq <= push_end_seq;
            end
            closing     <= 1'b0;
            bank_active <= 5'd0;
            push_state  <= PUSH_IDLE;
          end
        end
      endcase
    end
  end

  // Old lines of the window, registered with the bank roles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_old <= 1'b0;
    end else if ((push_state == PUSH_SETUP) && (setup_step == 2'd3) && !tap_busy) begin
      any_old <= |(shrink_line_valid & ~shrink_line_new);
    end
  end

  // State copies
  // The word registers and the admission logic test these flops rather than
  // decode the state, which fans out to most of the push side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_running <= 1'b0;
      push_padding <= 1'b0;
      push_loading <= 1'b0;
      push_shrink  <= 1'b0;
    end else begin
      if (push_idle_start) begin
        push_shrink <= head_mode == MODE_SHRINK;
      end

      if ((push_state == PUSH_START) && (push_mode != MODE_SHRINK)) begin
        push_running <= 1'b1;
      end else if (push_loading && taps_loaded && (!any_old || prefetch_ready)) begin
        push_running <= 1'b1;
      end else if (push_running && (push_early_sof || ((push_accept_direct || push_accept_shrink) && direct_end_line &&
                                                       (push_shrink || push_line_last)))) begin
        push_running <= 1'b0;
      end

      if (push_accept_shrink && direct_end_line && (shrink_slot != 3'd7)) begin
        push_padding <= 1'b1;
      end else if (push_accept_pad && (shrink_slot == 3'd7)) begin
        push_padding <= 1'b0;
      end

      if ((push_state == PUSH_SETUP) && (setup_step == 2'd3) && !tap_busy) begin
        push_loading <= 1'b1;
      end else if (push_loading && taps_loaded && (!any_old || prefetch_ready)) begin
        push_loading <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Push side: store stage of the line writer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid      <= 1'b0;
      store_write_bank <= 5'd0;
    end else begin
      store_valid <= push_accept_direct;
      for (int b = 0; b < 5; b++) begin
        store_write_bank[b] <= push_accept_direct && (accept_bank == 3'(b)) &&
                               ((accept_slot == 4'd11) || (direct_advance != 2'd0));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_accept_direct) begin
      store_pixel   <= head_data;
      store_bank    <= accept_bank;
      store_slot    <= accept_slot;
      store_word    <= accept_word;
      store_write   <= (accept_slot == 4'd11) || (direct_advance != 2'd0);
      store_advance <= direct_advance;
    end
  end

  // ---------------------------------------------------------------------------
  // Push side: word prefetch for read-modify-write
  // ---------------------------------------------------------------------------

  logic [4:0] old_mask;

  assign old_mask       = bank_active & ~bank_fresh;
  assign push_word_load = (push_loading && taps_loaded && (!any_old || prefetch_ready)) ||
                          (contribution_any && contribution_last);
  assign prefetch_want  = (push_loading || push_running || push_padding) &&
                          push_shrink && any_old && !prefetch_ready &&
                          (prefetch_pipe == 2'd0) && prefetch_more;
  assign prefetch_go    = prefetch_want && ((write_now & old_mask) == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_pipe   <= 2'd0;
      prefetch_ready  <= 1'b0;
      prefetch_column <= 12'd0;
      prefetch_word   <= 8'd0;
      prefetch_more   <= 1'b0;
    end else begin
      prefetch_pipe <= {prefetch_pipe[0], prefetch_go};
      if (push_state == PUSH_SETUP) begin
        prefetch_column <= 12'd0;
        prefetch_word   <= 8'd0;
        prefetch_more   <= 1'b1;
      end else if (prefetch_go) begin
        prefetch_column <= prefetch_column + 12'd8;
        prefetch_word   <= prefetch_word + 8'd1;
        prefetch_more   <= prefetch_column + 12'd8 < push_width;
      end
      if (push_state == PUSH_SETUP) begin
        prefetch_ready <= 1'b0;
      end else if (prefetch_pipe[1]) begin
        prefetch_ready <= 1'b1;
      end else if (push_word_load) begin
        prefetch_ready <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Phase accumulators
  // ---------------------------------------------------------------------------

  assign push_phase_start   = push_idle_start && (head_mode == MODE_SHRINK);
  assign push_phase_advance = (push_state == PUSH_SETUP) && (setup_step == 2'd0);

  udc_phase_acc u_push_phase (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (push_phase_start),
    .advance  (push_phase_advance),
    .init     (cfg_push.v_init),
    .step     (push_step),
    .position (push_position)
  );

  udc_phase_acc u_pull_phase (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (pull_phase_start),
    .advance  (pull_phase_advance),
    .init     (pull_init),
    .step     (pull_step),
    .position (pull_position)
  );

  // ---------------------------------------------------------------------------
  // Tap fetch
  // ---------------------------------------------------------------------------

  assign pull_tap_go = (pull_state == PULL_DIRECT_SETUP) && (pull_step_index == 3'd4) && !tap_busy &&
                       !((push_state == PUSH_SETUP) && (setup_step == 2'd3));

  always_comb begin
    tap_start       = 1'b0;
    tap_start_side  = 1'b0;
    tap_start_phase = shrink_phase;
    if ((push_state == PUSH_SETUP) && (setup_step == 2'd3) && !tap_busy) begin
      tap_start = 1'b1;
    end else if (pull_tap_go) begin
      tap_start       = 1'b1;
      tap_start_side  = 1'b1;
      tap_start_phase = direct_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_req     <= 1'b0;
      tap_busy    <= 1'b0;
      taps_loaded <= 1'b0;
    end else begin
      if (tap_start) begin
        tap_req     <= 1'b1;
        tap_busy    <= 1'b1;
        taps_loaded <= 1'b0;
      end else if (tap_req && tap_grant) begin
        tap_req <= 1'b0;
      end
      if (tap_busy && !tap_req && tap_valid) begin
        tap_busy    <= 1'b0;
        taps_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tap_start) begin
      tap_side  <= tap_start_side;
      tap_phase <= tap_start_phase;
    end
    if (tap_busy && !tap_req && tap_valid) begin
      for (int t = 0; t < 4; t++) begin
        tap_coefficient[t] <= $signed(tap_data[11 * t +: 11]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shared multipliers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_issue_late <= 1'b0;
      multiply_valid    <= 1'b0;
      half_valid        <= 1'b0;
      product_valid     <= 1'b0;
    end else begin
      direct_issue_late <= direct_issue;
      multiply_valid    <= push_accept_shrink || push_accept_pad || direct_issue_late;
      half_valid        <= multiply_valid;
      product_valid     <= half_valid;
    end
  end

  // The bank heads are registered beside the banks, so the filter takes the
  // pixels of an issue one cycle later, with its flags kept until then.
  always_ff @(posedge clk) begin
    if (direct_issue) begin
      issue_flags.sof <= (pull_line == 12'd0) && (direct_column == 12'd0);
      issue_flags.sol <= direct_column == 12'd0;
      issue_flags.eol <= direct_column == pull_width_last;
    end
  end

  always_ff @(posedge clk) begin
    if (push_accept_shrink || push_accept_pad) begin
      for (int t = 0; t < 4; t++) begin
        multiply_sample[t] <= push_accept_pad ? 20'd0 : head_data;
      end
      multiply_tag.push <= 1'b1;
      multiply_tag.last <= shrink_slot == 3'd7;
      multiply_tag.word <= shrink_word;
      multiply_tag.sof  <= 1'b0;
      multiply_tag.sol  <= 1'b0;
      multiply_tag.eol  <= 1'b0;
    end else if (direct_issue_late) begin
      for (int t = 0; t < 4; t++) begin
        multiply_sample[t] <= bank_head[direct_bank[t]];
      end
      multiply_tag.push <= 1'b0;
      multiply_tag.last <= 1'b0;
      multiply_tag.word <= 8'd0;
      multiply_tag.sof  <= issue_flags.sof;
      multiply_tag.sol  <= issue_flags.sol;
      multiply_tag.eol  <= issue_flags.eol;
    end
    half_tag    <= multiply_tag;
    product_tag <= half_tag;
  end

  for (genvar t = 0; t < 4; t++) begin : g_tap
    udc_vscale_multiplier u_luma (
      .clk         (clk),
      .coefficient (tap_coefficient[t]),
      .sample      (multiply_sample[t][9:0]),
      .product     (product[2 * t]),
      .rounded     (product_rounded[2 * t])
    );

    udc_vscale_multiplier u_chroma (
      .clk         (clk),
      .coefficient (tap_coefficient[t]),
      .sample      (multiply_sample[t][19:10]),
      .product     (product[2 * t + 1]),
      .rounded     (product_rounded[2 * t + 1])
    );
  end

  // ---------------------------------------------------------------------------
  // Partial sums into the banks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contribution_rotate <= 5'd0;
      contribution_write  <= 5'd0;
      contribution_any    <= 1'b0;
    end else begin
      contribution_any <= product_valid && product_tag.push;
      for (int b = 0; b < 5; b++) begin
        contribution_rotate[b] <= product_valid && product_tag.push && bank_active[b] && !product_tag.last;
        contribution_write[b]  <= product_valid && product_tag.push && bank_active[b] && product_tag.last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_tag.push) begin
      contribution_last <= product_tag.last;
      contribution_word <= product_tag.word;
      for (int b = 0; b < 5; b++) begin
        contribution_luma[b]   <= product_rounded[2 * bank_tap[b]];
        contribution_chroma[b] <= product_rounded[2 * bank_tap[b] + 1];
      end
    end
  end

  // Tags name the output line held in each bank once its first word is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_live <= 5'd0;
    end else begin
      for (int b = 0; b < 5; b++) begin
        if (contribution_write[b] && bank_fresh[b] && (contribution_word == 8'd0)) begin
          bank_tag[b]  <= bank_line_seq[b];
          bank_live[b] <= 1'b1;
        end else if (single_segment_end && (pull_mode == MODE_SHRINK) && (single_bank == 3'(b)) &&
                     (bank_tag[b] == single_seq)) begin
          bank_live[b] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Direct filter tail
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      total_valid <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      pair_valid  <= product_valid && !product_tag.push;
      total_valid <= pair_valid;
      final_valid <= total_valid;
    end
  end

  function automatic logic [45:0] compress (input logic [22:0] a, input logic [22:0] b, input logic [22:0] c);
    logic [22:0] sum;
    logic [22:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  // Four products and the rounding constant in carry-save form
  logic [22:0] luma_level [4];
  logic [22:0] chroma_level [4];

  always_comb begin
    {luma_level[0], luma_level[1]}     = compress(23'(product[0]), 23'(product[2]), 23'd256);
    {luma_level[2], luma_level[3]}     = compress(luma_level[0], luma_level[1], 23'(product[4]));
    {chroma_level[0], chroma_level[1]} = compress(23'(product[1]), 23'(product[3]), 23'd256);
    {chroma_level[2], chroma_level[3]} = compress(chroma_level[0], chroma_level[1], 23'(product[5]));
  end

  always_ff @(posedge clk) begin
    pair_flags.sof <= product_tag.sof;
    pair_flags.sol <= product_tag.sol;
    pair_flags.eol <= product_tag.eol;
    {pair_luma[0], pair_luma[1]}     <= compress(luma_level[2], luma_level[3], 23'(product[6]));
    {pair_chroma[0], pair_chroma[1]} <= compress(chroma_level[2], chroma_level[3], 23'(product[7]));
  end

  // Carry-propagate sum
  always_ff @(posedge clk) begin
    total_flags  <= pair_flags;
    total_luma   <= $signed(pair_luma[0] + pair_luma[1]);
    total_chroma <= $signed(pair_chroma[0] + pair_chroma[1]);
  end

  // Scale and clip
  logic signed [13:0] scaled_luma;
  logic signed [13:0] scaled_chroma;

  assign scaled_luma   = 14'(total_luma >>> 9);
  assign scaled_chroma = 14'(total_chroma >>> 9);

  always_ff @(posedge clk) begin
    final_pixel.sof  <= total_flags.sof;
    final_pixel.sol  <= total_flags.sol;
    final_pixel.eol  <= total_flags.eol;
    final_pixel.data <= {clip(scaled_chroma), clip(scaled_luma)};
  end

  // ---------------------------------------------------------------------------
  // Pull side: frame control
  // ---------------------------------------------------------------------------



  // Line bounds of one output line
  // Each bound is tested on the whole line number and on its margin to the
  // height, both registered, so the clamp compares against constants only.
  logic signed [13:0] direct_whole;
  logic signed [14:0] direct_margin;
  logic signed [13:0] direct_next_whole;
  logic signed [14:0] direct_next_margin;
  logic [11:0] direct_candidate [4];
  logic [11:0] direct_candidate_next;
  logic signed [13:0] pull_whole;
  logic signed [14:0] pull_margin;

  assign pull_whole  = $signed({pull_position[36], pull_position[36:24]});
  assign pull_margin = 15'(pull_whole) - $signed({3'b000, pull_height});

  always_comb begin
    direct_whole = $signed({direct_position[36], direct_position[36:24]});
    for (int t = 0; t < 4; t++) begin
      if (direct_whole < 14'sd1 - 14'(t)) begin
        direct_candidate[t] = 12'd0;
      end else if (direct_margin >= 15'sd1 - 15'(t)) begin
        direct_candidate[t] = pull_height_last;
      end else begin
        direct_candidate[t] = 12'(direct_whole - 14'sd1 + 14'(t));
      end
    end
    if (direct_next_whole < 14'sd1) begin
      direct_candidate_next = 12'd0;
    end else if (direct_next_margin >= 15'sd1) begin
      direct_candidate_next = pull_height_last;
    end else begin
      direct_candidate_next = 12'(direct_next_whole - 14'sd1);
    end
  end

  assign pull_phase_start   = (pull_state == PULL_BEGIN) && (inflight == 4'd0) && (pull_mode == MODE_DIRECT);

  // The line count is stable for at least two cycles wherever this is tested
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_last_line <= 1'b0;
    end else begin
      pull_last_line <= pull_line == pull_lines - 12'd1;
    end
  end

  // State copies for the readers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_running <= 1'b0;
      single_running <= 1'b0;
      pull_shrink    <= 1'b0;
    end else begin
      if ((pull_state == PULL_IDLE) && (pull_start || pull_pending)) begin
        pull_shrink <= cfg_pull.v_shrink;
      end

      if (pull_tap_go) begin
        direct_running <= 1'b1;
      end else if (direct_line_end) begin
        direct_running <= 1'b0;
      end

      if ((pull_state == PULL_SINGLE_WAIT) && (!pull_shrink || shrink_line_open)) begin
        single_running <= 1'b1;
      end else if (single_segment_end) begin
        single_running <= 1'b0;
      end
    end
  end
  assign pull_phase_advance = (pull_state == PULL_DIRECT_SETUP) && (pull_step_index == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_state       <= PULL_IDLE;
      pull_pending     <= 1'b0;
      pull_mode        <= MODE_DIRECT;
      pull_frames_done <= 3'd0;
      pull_base        <= '0;
      pull_base_bank   <= 3'd0;
      pull_line        <= 12'd0;
      pull_step_index  <= 3'd0;
      release_seq      <= '0;
      release_limit    <= '0;
      release_words    <= 8'd0;
      single_seq       <= '0;
      single_bank      <= 3'd0;
      single_half      <= 1'b0;
      single_zero      <= 1'b0;
      single_out_column <= 12'd0;
    end else begin
      if (pull_start && (pull_state != PULL_IDLE)) begin
        pull_pending <= 1'b1;
      end

      if (direct_read_done || single_read_done) begin
        release_words <= release_words + 8'd1;
      end

      case (pull_state)
        PULL_IDLE: begin
          if (pull_start || pull_pending) begin
            pull_pending <= 1'b0;
            pull_mode    <= mode_of(cfg_pull.v_shrink, cfg_pull.v_wide);
            pull_width   <= cfg_pull.h_shrink ? cfg_pull.pic_width : cfg_pull.crop_width;
            pull_height  <= cfg_pull.crop_height;
            pull_lines   <= cfg_pull.pic_height;
            pull_step    <= cfg_pull.v_step;
            pull_init    <= cfg_pull.v_init;
            pull_count   <= stored_lines(mode_of(cfg_pull.v_shrink, cfg_pull.v_wide),
                                         cfg_pull.crop_height, cfg_pull.pic_height);
            pull_state   <= PULL_BEGIN;
          end
        end

        PULL_BEGIN: begin
          pull_end_seq     <= pull_base + 16'(pull_count);
          pull_top_seq     <= pull_base + 16'(pull_height);
          pull_count_mod5  <= mod5(pull_count);
          pull_width_last  <= pull_width - 12'd1;
          pull_height_last <= pull_height - 12'd1;
          pull_split       <= pull_width > WIDE_SPLIT;
          pull_first_half  <= (pull_width > WIDE_SPLIT) ? WIDE_SPLIT : pull_width;
          pull_second_half <= pull_width - WIDE_SPLIT;
          if (inflight == 4'd0) begin
            pull_line         <= 12'd0;
            pull_step_index   <= 3'd0;
            single_seq        <= pull_base;
            single_bank       <= pull_base_bank;
            single_half       <= 1'b0;
            single_out_column <= 12'd0;
            if (pull_mode == MODE_DIRECT) begin
              pull_state <= PULL_DIRECT_SETUP;
            end else begin
              pull_state <= PULL_SINGLE_SETUP;
            end
          end
        end

        PULL_DIRECT_SETUP: begin
          case (pull_step_index)
            3'd0: begin
              direct_position <= pull_position[36:18];
              direct_margin   <= pull_margin;
              pull_step_index <= 3'd1;
            end
            3'd1: begin
              for (int t = 0; t < 4; t++) begin
                direct_line[t] <= direct_candidate[t];
              end
              direct_next_whole  <= pull_whole;
              direct_next_margin <= pull_margin;
              direct_phase       <= direct_position[23:18];
              pull_step_index    <= 3'd2;
            end
            3'd2: begin
              direct_next_low <= direct_candidate_next;
              direct_low_mod5 <= mod5({1'b0, direct_line[0]});
              direct_top_seq  <= pull_base + 16'(direct_line[3]);
              release_seq     <= pull_base + 16'(direct_line[0]);
              release_words   <= 8'd0;
              pull_step_index <= 3'd3;
            end
            3'd3: begin
              // The limit follows the start of the window by a cycle, which
              // only holds back the writer for that cycle.
              if (pull_last_line) begin
                release_limit <= pull_top_seq;
              end else begin
                release_limit <= pull_base + 16'(direct_next_low);
              end
              for (int t = 0; t < 4; t++) begin
                direct_bank[t] <= wrap5({1'b0, pull_base_bank} + {1'b0, direct_low_mod5} +
                                        4'(direct_line[t] - direct_line[0]));
              end
              pull_step_index <= 3'd4;
            end
            default: begin
              if (pull_tap_go) begin
                direct_mask <= 5'd0;
                for (int t = 0; t < 4; t++) begin
                  direct_mask[direct_bank[t]] <= 1'b1;
                end
                pull_state <= PULL_DIRECT_RUN;
              end
            end
          endcase
        end

        PULL_DIRECT_RUN: begin
          if (direct_line_end) begin
            release_seq     <= release_limit;
            release_words   <= 8'd0;
            pull_line       <= pull_line + 12'd1;
            pull_step_index <= 3'd0;
            if (pull_last_line || pull_cut) begin
              pull_state <= PULL_END;
            end else begin
              pull_state <= PULL_DIRECT_SETUP;
            end
          end
        end

        PULL_SINGLE_SETUP: begin
          if (single_segment_empty) begin
            release_seq   <= single_seq + 16'd1;
            release_limit <= single_seq + 16'd1;
            release_words <= 8'd0;
            single_seq    <= single_seq + 16'd1;
            single_bank   <= wrap5({1'b0, single_bank} + 4'd1);
            single_half   <= 1'b0;
            pull_line     <= pull_line + 12'd1;
            if (pull_last_line || pull_cut) begin
              pull_state <= PULL_END;
            end
          end else begin
            single_count  <= single_count_next;
            release_seq   <= single_seq;
            release_limit <= single_seq + 16'd1;
            release_words <= 8'd0;
            single_zero   <= 1'b0;
            pull_state    <= PULL_SINGLE_WAIT;
          end
        end

        PULL_SINGLE_WAIT: begin
          if (pull_mode != MODE_SHRINK) begin
            pull_state <= PULL_SINGLE_RUN;
          end else if (shrink_line_open) begin
            single_zero <= !(bank_live[single_bank] && (bank_tag[single_bank] == single_seq));
            pull_state  <= PULL_SINGLE_RUN;
          end
        end

        PULL_SINGLE_RUN: begin
          if (single_segment_end) begin
            release_seq   <= single_seq + 16'd1;
            release_limit <= single_seq + 16'd1;
            release_words <= 8'd0;
            single_seq    <= single_seq + 16'd1;
            single_bank   <= wrap5({1'b0, single_bank} + 4'd1);
            if (pull_mode == MODE_WIDE) begin
              single_half <= !single_half;
            end
            if (single_line_end) begin
              single_out_column <= 12'd0;
            end else begin
              single_out_column <= single_out_column + 12'd1;
            end
            if ((pull_mode == MODE_WIDE) && !single_half) begin
              pull_state <= PULL_SINGLE_SETUP;
            end else begin
              pull_line <= pull_line + 12'd1;
              if (pull_last_line || pull_cut) begin
                pull_state <= PULL_END;
              end else begin
                pull_state <= PULL_SINGLE_SETUP;
              end
            end
          end else if (single_issue) begin
            single_out_column <= single_out_column + 12'd1;
          end
        end

        PULL_END: begin
          if (inflight == 4'd0) begin
            pull_base        <= pull_end_seq;
            pull_base_bank   <= wrap5({1'b0, pull_base_bank} + {1'b0, pull_count_mod5});
            release_seq      <= pull_end_seq;
            release_limit    <= pull_end_seq;
            release_words    <= 8'd0;
            pull_frames_done <= pull_frames_done + 3'd1;
            pull_state       <= PULL_IDLE;
          end
        end

        default: begin
          pull_state <= PULL_IDLE;
        end
      endcase
    end
  end

  // Frames cut by an early sof
  // The lines after the cut were never written, so the pull side ends the cut
  // frame after its current line and frees the banks for the next frame. A
  // frame that ends short is reported with its line count, so the aspect
  // converter closes its output frame after those lines.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_valid     <= 1'b0;
      cut_frame     <= 3'd0;
      pull_cut      <= 1'b0;
      out_cut       <= 1'b0;
      out_cut_lines <= 12'd0;
    end else begin
      if ((push_state == PUSH_RUN) && push_early_sof) begin
        cut_valid <= 1'b1;
        cut_frame <= push_frames;
      end else if (cut_frame == pull_frames_done) begin
        cut_valid <= 1'b0;
      end

      pull_cut      <= cut_valid && (cut_frame == pull_frames_done + 3'd1);
      out_cut       <= (pull_state == PULL_END) && (inflight == 4'd0) && pull_cut && (pull_line != pull_lines);
      out_cut_lines <= pull_line;
    end
  end

  // Bank mask of the single-bank reader
  // The 256-bit word select takes a one-hot copy of single_bank for each
  // 64-bit slice, and synthesis keeps the copies apart. Decoded from the
  // 3-bit pointer, the select needed seven levels of repeaters in run r10.
  // Every copy moves in the same cycles as single_bank.
  assign single_bank_restart = (pull_state == PULL_BEGIN) && (inflight == 4'd0);
  assign single_bank_advance = ((pull_state == PULL_SINGLE_SETUP) && single_segment_empty) ||
                               ((pull_state == PULL_SINGLE_RUN) && single_segment_end);

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_mask <= '{default: 5'd1};
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (single_bank_restart) begin
          single_mask[slice] <= 5'd1 << pull_base_bank;
        end else if (single_bank_advance) begin
          single_mask[slice] <= {single_mask[slice][3:0], single_mask[slice][4]};
        end
      end
    end
  end

  // Pixels of the next segment: a whole line, or one half of a wide line
  // The halves are worked out once per frame. Only the second half of a wide
  // line can be empty, which the setup state tests without the count.
  assign single_segment_empty = (pull_mode == MODE_WIDE) && single_half && !pull_split;

  always_comb begin
    if (pull_mode != MODE_WIDE) begin
      single_count_next = pull_width;
    end else if (!single_half) begin
      single_count_next = pull_first_half;
    end else if (pull_split) begin
      single_count_next = pull_second_half;
    end else begin
      single_count_next = 12'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pull side: direct reader
  // ---------------------------------------------------------------------------

  logic direct_available;
  logic direct_more;

  // The admission flags trail the counters by one cycle. Reads are at least
  // three cycles apart, since a read waits for its pipe to empty, so a flag
  // always describes the word that it admits, and the writer only moves on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_available <= 1'b0;
      direct_more      <= 1'b0;
    end else begin
      direct_available <= precedes(direct_top_seq, write_seq) ||
                          ((direct_top_seq == write_seq) && (direct_read_word < write_words));
      direct_more      <= direct_read_column < pull_width;
    end
  end

  assign direct_read_want = direct_running && direct_more &&
                            !direct_next_ready && (direct_pipe == 2'd0) && direct_available;
  assign direct_read_go   = direct_read_want && ((write_now & direct_mask) == 5'd0);

  // Read counters
  // The counters step in the cycle after a read, off a register, so the bank
  // arbitration does not reach their adders. The next read of either reader is
  // at least three cycles away, and no segment starts or ends in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_read_done <= 1'b0;
      single_read_done <= 1'b0;
    end else begin
      direct_read_done <= direct_read_go;
      single_read_done <= single_read_go;
    end
  end

  // Word loads depend on registers only, never on the issue of this cycle
  assign direct_slot_end      = direct_slot_full || direct_column_last;
  assign direct_start_load    = direct_running && !direct_current_ready && direct_next_ready;
  assign direct_boundary_load = direct_running && direct_current_ready && direct_slot_full &&
                                !direct_hold_active && !direct_last_word && direct_next_ready;
  assign direct_word_load     = direct_start_load || direct_boundary_load;
  assign direct_issue         = direct_running && direct_current_ready && taps_loaded && credit_ok;
  assign direct_line_end      = direct_issue && direct_column_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_pipe          <= 2'd0;
      direct_next_ready    <= 1'b0;
      direct_current_ready <= 1'b0;
      direct_read_column   <= 12'd0;
      direct_read_word     <= 8'd0;
      direct_word_column   <= 12'd0;
      direct_slot          <= 4'd0;
      direct_column        <= 12'd0;
      direct_column_last   <= 1'b0;
      direct_last_word     <= 1'b0;
      direct_hold_active   <= 1'b0;
      direct_slot_full     <= 1'b0;
    end else begin
      direct_pipe <= {direct_pipe[0], direct_read_go};
      if (pull_state == PULL_DIRECT_SETUP) begin
        direct_next_ready    <= 1'b0;
        direct_current_ready <= 1'b0;
        direct_read_column   <= 12'd0;
        direct_read_word     <= 8'd0;
        direct_word_column   <= 12'd0;
        direct_slot          <= 4'd0;
        direct_column        <= 12'd0;
        direct_column_last   <= pull_width == 12'd1;
        direct_last_word     <= pull_width <= 12'd12;
        direct_hold_active   <= 1'b0;
        direct_slot_full     <= 1'b0;
      end else begin
        if (direct_read_done) begin
          direct_read_column <= direct_read_column + 12'd12;
          direct_read_word   <= direct_read_word + 8'd1;
        end
        if (direct_pipe[1]) begin
          direct_next_ready <= 1'b1;
        end else if (direct_word_load) begin
          direct_next_ready <= 1'b0;
        end
        if (direct_start_load) begin
          direct_current_ready <= 1'b1;
        end else if (direct_issue && direct_slot_end && !direct_hold_active && !direct_boundary_load) begin
          direct_current_ready <= 1'b0;
        end
        if (direct_boundary_load && !direct_issue) begin
          direct_hold_active <= 1'b1;
        end else if (direct_issue && direct_slot_end) begin
          direct_hold_active <= 1'b0;
        end
        if (direct_issue) begin
          direct_slot_full <= !direct_slot_end && (direct_slot == 4'd10);
          if (direct_slot_end) begin
            direct_slot        <= 4'd0;
            direct_word_column <= direct_word_column + 12'd12;
            direct_last_word   <= direct_word_column + 12'd24 >= pull_width;
          end else begin
            direct_slot <= direct_slot + 4'd1;
          end
          direct_column      <= direct_column + 12'd1;
          direct_column_last <= direct_column + 12'd2 == pull_width;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pull side: single-bank reader
  // ---------------------------------------------------------------------------

  logic        single_available;
  logic        single_more;
  logic        single_slot_end;
  logic        single_slot_full;
  logic [3:0]  single_slot_limit;
  logic        single_start_load;
  logic        single_boundary_load;
  logic        single_hold_active;
  logic [31:0] single_hold;
  logic [31:0] single_head;
  logic [11:0] single_select;
  logic [3:0]  single_slots;
  logic [11:0] single_step;

  // A shrunk line is read word by word behind its last input line, so the
  // output waits one word of sums rather than a whole input line.
  assign shrink_line_open  = precedes(single_seq, finished_seq) ||
                             (closing && (single_seq == finished_seq) && (sum_word != 8'd0));
  // The registered flag counts the word whose last sum is written in this
  // cycle, so a read behind the accumulator loses no cycle to the register.
  // The count only falls to zero while no line is closing.
  logic [7:0] sum_word_next;

  assign sum_word_next     = sum_word + 8'(contribution_any && contribution_last);
  assign shrink_word_final = precedes(single_seq, finished_seq) ||
                             (closing && (single_seq == finished_seq) && (single_read_word < sum_word_next));

  assign single_slots     = pull_shrink ? 4'd8 : 4'd12;
  assign single_step      = 12'(single_slots);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_available <= 1'b0;
      single_more      <= 1'b0;
    end else begin
      single_available <= pull_shrink ? shrink_word_final :
                          (precedes(single_seq, write_seq) ||
                           ((single_seq == write_seq) && (single_read_word < write_words)));
      single_more      <= single_read_column < single_count;
    end
  end

  assign single_read_want = single_running && !single_zero && single_more && !single_next_ready &&
                            (single_pipe == 2'd0) && single_available;
  // The line being completed is also an old line of the window, so the
  // prefetch and this reader can meet on its bank. The prefetch goes first,
  // because the push side must keep its pace, and the read waits a cycle.
  assign single_read_go   = single_read_want && !write_now[single_bank] &&
                            !(prefetch_go && old_mask[single_bank]);

  assign single_slot_limit  = single_slots - 4'd2;
  assign single_slot_end    = single_slot_full || single_column_last;
  assign single_issue       = single_running && credit_ok && (single_zero || single_current_ready);
  assign single_segment_end = single_issue && single_column_last;
  assign single_line_end    = single_out_column == pull_width_last;

  logic single_word_load;

  assign single_start_load    = single_running && !single_zero && !single_current_ready &&
                                single_next_ready;
  assign single_boundary_load = single_running && !single_zero && single_current_ready &&
                                single_slot_full && !single_hold_active && !single_last_word && single_next_ready;
  assign single_word_load     = single_start_load || single_boundary_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_pipe          <= 2'd0;
      single_next_ready    <= 1'b0;
      single_current_ready <= 1'b0;
      single_read_column   <= 12'd0;
      single_read_word     <= 8'd0;
      single_word_column   <= 12'd0;
      single_slot          <= 4'd0;
      single_column        <= 12'd0;
      single_column_last   <= 1'b0;
      single_last_word     <= 1'b0;
      single_hold_active   <= 1'b0;
      single_slot_full     <= 1'b0;
    end else begin
      single_pipe <= {single_pipe[0], single_read_go};
      if (pull_state == PULL_SINGLE_SETUP) begin
        single_next_ready    <= 1'b0;
        single_current_ready <= 1'b0;
        single_read_column   <= 12'd0;
        single_read_word     <= 8'd0;
        single_word_column   <= 12'd0;
        single_slot          <= 4'd0;
        single_column        <= 12'd0;
        single_column_last   <= single_count_next == 12'd1;
        single_last_word     <= single_count_next <= single_step;
        single_hold_active   <= 1'b0;
        single_slot_full     <= 1'b0;
      end else begin
        if (single_read_done) begin
          single_read_column <= single_read_column + single_step;
          single_read_word   <= single_read_word + 8'd1;
        end
        if (single_pipe[1]) begin
          single_next_ready <= 1'b1;
        end else if (single_word_load) begin
          single_next_ready <= 1'b0;
        end
        if (single_start_load) begin
          single_current_ready <= 1'b1;
        end else if (single_issue && single_slot_end && !single_hold_active && !single_boundary_load) begin
          single_current_ready <= 1'b0;
        end
        if (single_boundary_load && !single_issue) begin
          single_hold_active <= 1'b1;
        end else if (single_issue && single_slot_end) begin
          single_hold_active <= 1'b0;
        end
        if (single_issue) begin
          single_slot_full <= !single_slot_end && (single_slot == single_slot_limit);
          if (single_slot_end) begin
            single_slot        <= 4'd0;
            single_word_column <= single_word_column + single_step;
            single_last_word   <= single_word_column + {single_step[10:0], 1'b0} >= single_count;
          end else begin
            single_slot <= single_slot + 4'd1;
          end
          single_column      <= single_column + 12'd1;
          single_column_last <= single_column + 12'd2 == single_count;
        end
      end
    end
  end

  // Word select by slice
  always_comb begin
    single_bank_word = '0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int b = 0; b < 5; b++) begin
        single_bank_word[64 * slice +: 64] = single_bank_word[64 * slice +: 64] |
                                             (sram_rdata[b][64 * slice +: 64] & {64{single_mask[slice][b]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (single_pipe[1]) begin
      single_next_word <= single_bank_word;
    end
    if (single_word_load) begin
      single_current_word <= single_next_word;
    end
    if (single_boundary_load) begin
      single_hold <= pull_shrink ? single_current_word[255:224] : {12'd0, single_current_word[239:220]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_select <= 12'd1;
    end else if ((pull_state == PULL_SINGLE_SETUP) || (single_issue && single_slot_end)) begin
      single_select <= 12'd1;
    end else if (single_issue) begin
      single_select <= {single_select[10:0], 1'b0};
    end
  end

  logic [31:0] single_sum_head;
  logic [19:0] single_pixel_head;

  always_comb begin
    single_sum_head   = '0;
    single_pixel_head = '0;
    for (int slot = 0; slot < 8; slot++) begin
      single_sum_head = single_sum_head | (single_current_word[32 * slot +: 32] & {32{single_select[slot]}});
    end
    for (int slot = 0; slot < 12; slot++) begin
      single_pixel_head = single_pixel_head | (single_current_word[20 * slot +: 20] & {20{single_select[slot]}});
    end
    if (single_hold_active) begin
      single_head = single_hold;
    end else if (pull_shrink) begin
      single_head = single_sum_head;
    end else begin
      single_head = {12'd0, single_pixel_head};
    end
  end

  // Output stage of the single-bank reader
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_out_valid <= 1'b0;
    end else begin
      single_out_valid <= single_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (single_issue) begin
      single_out_word      <= single_head;
      single_out_zero      <= single_zero;
      single_out_kind_wide <= pull_mode == MODE_WIDE;
      single_out_flags.sof <= (pull_line == 12'd0) && (single_out_column == 12'd0);
      single_out_flags.sol <= single_out_column == 12'd0;
      single_out_flags.eol <= single_line_end;
    end
  end

  logic signed [16:0] finish_luma;
  logic signed [16:0] finish_chroma;
  logic signed [13:0] finish_luma_scaled;
  logic signed [13:0] finish_chroma_scaled;

  assign finish_luma          = $signed({single_out_word[15], single_out_word[15:0]}) + 17'sd8;
  assign finish_chroma        = $signed({single_out_word[31], single_out_word[31:16]}) + 17'sd8;
  assign finish_luma_scaled   = 14'(finish_luma >>> 4);
  assign finish_chroma_scaled = 14'(finish_chroma >>> 4);

  always_comb begin
    single_pixel.sof = single_out_flags.sof;
    single_pixel.sol = single_out_flags.sol;
    single_pixel.eol = single_out_flags.eol;
    if (single_out_zero) begin
      single_pixel.data = 20'd0;
    end else if (single_out_kind_wide) begin
      single_pixel.data = single_out_word[19:0];
    end else begin
      single_pixel.data = {clip(finish_chroma_scaled), clip(finish_luma_scaled)};
    end
  end

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------

  assign fifo_write = final_valid || single_out_valid;
  assign fifo_data  = final_valid ? final_pixel : single_pixel;
  // The output register holds one pixel beyond the buffer, so the count of
  // pixels issued and not yet taken may reach one more than its depth.
  assign credit_ok  = occupancy <= 4'(OUT_DEPTH);

  logic out_take;
  logic out_refill;
  logic out_bypass;

  assign out_take   = out_valid_q && out_ready;
  assign out_refill = !out_valid_q || out_take;
  assign out_bypass = out_refill && (out_stored == 4'd0) && fifo_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q     <= 1'b0;
      out_write_index <= 3'd0;
      out_read_index  <= 3'd0;
      out_stored      <= 4'd0;
      inflight        <= 4'd0;
      occupancy       <= 4'd0;
    end else begin
      inflight  <= inflight + 4'(direct_issue || single_issue) - 4'(fifo_write);
      occupancy <= occupancy + 4'(direct_issue || single_issue) - 4'(out_take);
      if (out_refill) begin
        out_valid_q <= (out_stored != 4'd0) || fifo_write;
      end
      if (out_refill && (out_stored != 4'd0)) begin
        out_read_index <= out_read_index + 3'd1;
      end
      if (fifo_write && !out_bypass) begin
        out_write_index <= out_write_index + 3'd1;
      end
      out_stored <= out_stored + 4'(fifo_write && !out_bypass) - 4'(out_refill && (out_stored != 4'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write && !out_bypass) begin
      out_entry[out_write_index] <= fifo_data;
    end
    if (out_refill) begin
      out_pixel_q <= (out_stored != 4'd0) ? out_entry[out_read_index] : fifo_data;
    end
  end

  assign out_valid = out_valid_q;
  assign out_pixel = out_pixel_q;

  // ---------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      write_now[b]     = store_write_bank[b] || contribution_write[b];
      write_address[b] = push_shrink ? contribution_word : store_word;
    end
  end

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      access_write[b]    = write_now[b];
      access_read[b]     = 1'b0;
      access_local[b]    = 1'b1;
      access_address[b]  = write_address[b];
      bank_pixel_load[b] = store_valid && (store_bank == 3'(b));
      bank_word_load[b]  = (direct_word_load && direct_mask[b]) || (push_word_load && bank_active[b]);
      bank_word_zero[b]  = push_shrink && bank_fresh[b];
      bank_hold_load[b]  = direct_boundary_load && direct_mask[b];
      if (!write_now[b]) begin
        if (direct_read_go && direct_mask[b]) begin
          access_read[b]    = 1'b1;
          access_address[b] = direct_read_word;
        end else if (prefetch_go && old_mask[b]) begin
          access_read[b]    = 1'b1;
          access_address[b] = prefetch_word;
        end else if (single_read_go && (single_bank == 3'(b))) begin
          access_read[b]    = 1'b1;
          access_local[b]   = 1'b0;
          access_address[b] = single_read_word;
        end
      end
    end
  end

  for (genvar b = 0; b < 5; b++) begin : g_word
    udc_vscale_word u_word (
      .clk            (clk),
      .rst_n          (rst_n),
      .access_write   (access_write[b]),
      .access_read    (access_read[b]),
      .access_local   (access_local[b]),
      .access_address (access_address[b]),
      .sram_enable    (sram_enable[b]),
      .sram_write     (sram_write[b]),
      .sram_address   (sram_address[b]),
      .sram_wdata     (sram_wdata[b]),
      .sram_rdata     (sram_rdata[b]),
      .pixel_load     (bank_pixel_load[b]),
      .pixel_slot     (store_slot),
      .pixel_data     (store_pixel),
      .word_load      (bank_word_load[b]),
      .word_zero      (bank_word_zero[b]),
      .hold_load      (bank_hold_load[b]),
      .serial_clear   (pull_state == PULL_DIRECT_SETUP),
      .serial_step    (direct_issue),
      .serial_wrap    (direct_slot_end),
      .serial_pixel   (bank_head[b]),
      .sum_rotate     (contribution_rotate[b]),
      .sum_close      (contribution_write[b]),
      .sum_luma       (contribution_luma[b]),
      .sum_chroma     (contribution_chroma[b])
    );
  end

  // Named instances for the floorplan
  udc_sram_256x256 u_vbank0 (
    .clk   (clk),
    .ce    (sram_enable[0]),
    .we    (sram_write[0]),
    .addr  (sram_address[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  udc_sram_256x256 u_vbank1 (
    .clk   (clk),
    .ce    (sram_enable[1]),
    .we    (sram_write[1]),
    .addr  (sram_address[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  udc_sram_256x256 u_vbank2 (
    .clk   (clk),
    .ce    (sram_enable[2]),
    .we    (sram_write[2]),
    .addr  (sram_address[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  udc_sram_256x256 u_vbank3 (
    .clk   (clk),
    .ce    (sram_enable[3]),
    .we    (sram_write[3]),
    .addr  (sram_address[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  udc_sram_256x256 u_vbank4 (
    .clk   (clk),
    .ce    (sram_enable[4]),
    .we    (sram_write[4]),
    .addr  (sram_address[4]),
    .wdata (sram_wdata[4]),
    .rdata (sram_rdata[4])
  );

endmodule

// -----------------------------------------------------------------------------
// udc_hscale.sv : horizontal polyphase scaler, direct and transposed
// -----------------------------------------------------------------------------

module udc_hscale
  import udc_pkg::*;
#(
  parameter int HTAPS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  udc_cfg_t             cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 in_valid,
  output logic                 in_ready,
  input  udc_pixel_t           in_pixel,
  output logic                 out_valid,
  input  logic                 out_ready,
  output udc_pixel_t           out_pixel,
  output logic                 coef_req,
  output logic [5:0]           coef_phase,
  input  logic                 coef_grant,
  input  logic                 coef_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COEF_WORD-1:0] coef_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  // ---------------------------------------------------------------------------
  // Geometry
  // ---------------------------------------------------------------------------

  localparam int HALF          = HTAPS / 2;
  localparam int AHEAD         = (HALF > 5) ? HALF : 5;
  localparam int LAG           = (HALF > 4) ? HALF - 1 : 3;
  localparam int WINDOW        = AHEAD + LAG + 1;
  localparam int LUMA_OFFSET   = LAG - HALF + 1;
  localparam int CHROMA_OFFSET = LAG - 3;
  localparam int CHAIN         = (LUMA_OFFSET + HTAPS > LAG + 6) ? LUMA_OFFSET + HTAPS : LAG + 6;
  localparam int PAIRS         = (HTAPS + 1) / 2;
  localparam int GROUPS        = (PAIRS + 1) / 2;

  // Sums wrap at SUM_BITS, so a result is exact whenever its final sum fits.
  localparam int SUM_BITS      = 28;
  localparam int SEGMENT_BITS  = 4;
  localparam int SEGMENTS      = SUM_BITS / SEGMENT_BITS;

  // The output buffer covers the ten cycles from issue to the output at full rate.
  localparam int FIFO_DEPTH    = 12;

  localparam logic signed [13:0] AHEAD_INDEX = 14'(AHEAD);
  localparam logic signed [13:0] LAG_INDEX   = 14'(LAG);

  typedef enum logic [2:0] {
    LINE_WAIT,
    LINE_PRIME,
    DIRECT_FIRST,
    DIRECT_SECOND,
    DIRECT_RUN,
    SHRINK_RUN,
    SHRINK_FLUSH
  } line_state_t;

  typedef enum logic [2:0] {
    WINDOW_NONE,
    WINDOW_HOLD,
    WINDOW_FILL,
    WINDOW_INPUT,
    WINDOW_REPLICATE,
    WINDOW_SECOND
  } window_op_t;

  typedef struct packed {
    logic       valid;
    logic       compute;
    logic       add;
    logic       shift;
    logic       clear;
    logic       emit;
    logic       even;
    logic       parity;
    logic [1:0] chroma_rel;
    logic       chroma_drop;
    window_op_t window_op;
    logic       newest_second;
    logic       newest_odd;
    logic       sof;
    logic       sol;
    logic       eol;
  } op_t;

  typedef struct packed {
    logic       step;
    logic       take_above;
    logic       take_zero;
    logic       compute;
    logic       add;
    logic [1:0] chroma_rel;
    logic       chroma_drop;
    logic       push;
    logic       sof;
    logic       sol;
    logic       eol;
  } stage_t;

  typedef struct packed {
    logic compute;
    logic push;
    logic sof;
    logic sol;
    logic eol;
  } late_t;

  typedef struct packed {
    logic push;
    logic sof;
    logic sol;
    logic eol;
  } flag_t;

  // ---------------------------------------------------------------------------
  // Input skid buffer
  // ---------------------------------------------------------------------------

  udc_pixel_t skid_pixel [2];
  logic       skid_full  [2];
  logic       take;
  udc_pixel_t head;
  logic       head_valid;

  assign head       = skid_pixel[0];
  assign head_valid = skid_full[0];
  assign in_ready   = rst_n && !skid_full[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_full[0] <= 1'b0;
      skid_full[1] <= 1'b0;
    end else begin
      if (take) begin
        skid_full[0] <= skid_full[1] || (in_valid && in_ready);
        skid_full[1] <= 1'b0;
      end else if (in_valid && in_ready) begin
        skid_full[0] <= 1'b1;
        skid_full[1] <= skid_full[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      skid_pixel[0] <= skid_full[1] ? skid_pixel[1] : in_pixel;
      skid_pixel[1] <= in_pixel;
    end else if (!skid_full[0]) begin
      skid_pixel[0] <= in_pixel;
    end else if (!skid_full[1]) begin
      skid_pixel[1] <= in_pixel;
    end
  end

  // ---------------------------------------------------------------------------
  // Line control
  // ---------------------------------------------------------------------------

  line_state_t        state;
  logic               shrink_line;
  logic [11:0]        width_out;
  logic [29:0]        step_line;
  logic               line_sof;
  logic               line_fresh;
  logic               line_open;
  logic               line_broken;
  logic               in_done;
  logic signed [13:0] window_index;
  logic signed [13:0] base;
  logic               odd_input;
  logic signed [13:0] even_floor;
  logic [12:0]        now_integer;
  logic [5:0]         now_phase;
  logic [4:0]         outstanding;

  logic               position_start;
  logic               position_advance;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36:0]        position_next;
  /* verilator lint_on UNUSEDSIGNAL */

  logic signed [13:0] now_index;
  logic signed [13:0] next_index;
  logic signed [13:0] chroma_span;
  logic signed [13:0] width_index;
  logic               emit_issued;
  logic               pop;

  logic               want_issue;
  logic               issue;
  logic               want_shift;
  logic               shift;
  window_op_t         shift_source;
  logic               base_in_range;
  logic               bubble;
  logic               step_base;
  logic               prime;

  op_t                op;

  // Decisions prepared a cycle ahead
  logic               credit_ok;
  logic               emit_counted;
  logic               fetch_refused;
  logic [5:0]         fetch_phase;
  logic [11:0]        outputs_to_go;
  logic               outputs_left;
  logic               output_first;
  logic               output_last;
  logic               output_odd;
  logic [6:0]         delta;
  logic [6:0]         delta_next;
  logic               fraction_carry;
  logic signed [13:0] lead;
  logic               lead_below_delta;
  logic               window_low;
  logic               window_second;
  logic signed [13:0] window_start;
  logic signed [13:0] gap;
  logic               gap_one;
  logic               gap_two;
  logic               base_below;
  logic               base_done;
  logic signed [13:0] base_start;

  udc_phase_acc u_position (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (position_start),
    .advance  (position_advance),
    .init     (cfg.h_init),
    .step     (step_line),
    .position (position_next)
  );

  assign now_index     = {now_integer[12], now_integer};
  assign next_index    = {position_next[36], position_next[36:24]};
  assign chroma_span   = even_floor - now_index + 14'sd2;
  assign width_index   = {2'b00, width_out};
  assign base_in_range = !base_below && !base_done;

  // Integer distance between the positions of two consecutive issues. The
  // accumulator already holds the next position, so the distance after an
  // issue is the step plus the carry out of the next fraction.
  assign fraction_carry = (position_next[23:0] > ~step_line[23:0]);
  assign delta_next     = {1'b0, step_line[29:24]} + 7'(fraction_carry);

  // lead = window_index - now_index, gap = now_index - LAG - base
  assign lead_below_delta = lead[13] || ((lead[12:7] == 6'd0) && (lead[6:0] < delta));
  assign gap_one          = !gap[13] && (gap != 14'sd0);
  assign gap_two          = !gap[13] && (gap[12:1] != 12'd0);

  assign window_start = (now_index < 14'sd1 - AHEAD_INDEX) ? now_index : 14'sd1 - AHEAD_INDEX;
  assign base_start   = (next_index < LAG_INDEX) ? next_index - LAG_INDEX : 14'sd0;

  // The phase word of an issue is requested in the issue cycle, before the
  // grant is known. A refused fetch freezes the control for a cycle, repeats
  // the request and holds the issued operation in the first wait stage, so
  // the grant reaches only registers.
  assign coef_req   = fetch_refused || (credit_ok && ((state == DIRECT_RUN) || (state == SHRINK_RUN)));
  assign coef_phase = fetch_refused ? fetch_phase : now_phase;

  // Direct form issues output j once the window is centred on floor(P_j),
  // and moves the window toward floor(P_j+1) in the same cycle.
  always_comb begin
    want_issue       = 1'b0;
    want_shift       = 1'b0;
    shift_source     = WINDOW_NONE;
    bubble           = 1'b0;
    step_base        = 1'b0;
    take             = 1'b0;
    issue            = 1'b0;
    shift            = 1'b0;
    prime            = 1'b0;
    position_start   = 1'b0;
    position_advance = 1'b0;
    emit_issued      = 1'b0;
    op               = '0;

    if (!fetch_refused) begin
      case (state)
        // A pixel without sol here is the remainder of a broken line and is dropped
        LINE_WAIT: begin
          position_start = head_valid && head.sol;
          take           = head_valid && !head.sol;
        end

        LINE_PRIME: begin
          prime            = 1'b1;
          position_advance = 1'b1;
        end

        DIRECT_FIRST: begin
          take         = head_valid;
          op.valid     = head_valid;
          op.window_op = WINDOW_HOLD;
        end

        DIRECT_SECOND: begin
          take             = head_valid;
          op.valid         = head_valid;
          op.window_op     = WINDOW_FILL;
          op.newest_second = (now_index >= 14'sd1 - AHEAD_INDEX);
          op.newest_odd    = op.newest_second || now_integer[0] ^ AHEAD_INDEX[0];
        end

        DIRECT_RUN: begin
          want_issue = outputs_left && !lead[13];
          issue      = want_issue && credit_ok;
          want_shift = outputs_left && (issue ? lead_below_delta : lead[13]);

          if (window_low) begin
            shift_source = WINDOW_REPLICATE;
          end else if (window_second) begin
            shift_source = WINDOW_SECOND;
          end else if (!in_done) begin
            shift_source = WINDOW_INPUT;
          end else begin
            shift_source = WINDOW_REPLICATE;
          end

          shift = want_shift && ((shift_source != WINDOW_INPUT) || head_valid);
          take  = (shift && (shift_source == WINDOW_INPUT)) || (!outputs_left && !in_done && head_valid);

          position_advance = issue;
          emit_issued      = issue;
          op.valid         = issue || shift;
          op.compute       = issue;
          op.emit          = issue;
          op.even          = !output_odd;
          op.parity        = now_integer[0];
          if (shift) begin
            op.window_op = shift_source;
          end
          op.sof = line_sof && output_first;
          op.sol = output_first;
          op.eol = output_last;
        end

        // Output base is final once it lies below floor(Q_i) - LAG, out of reach
        // of the luma and chroma taps of input i and every later input.
        SHRINK_RUN: begin
          if (base_done) begin
            take = head_valid && !line_broken;
          end else if (gap_two) begin
            bubble = credit_ok || !base_in_range;
          end else begin
            want_issue = head_valid && !line_broken;
            issue      = want_issue && credit_ok;
          end

          step_base        = bubble || (issue && gap_one);
          take             = take || issue;
          position_advance = issue;
          emit_issued      = step_base && base_in_range;

          op.valid       = bubble || issue;
          op.add         = issue;
          op.shift       = step_base;
          op.clear       = line_fresh;
          op.emit        = step_base && base_in_range;
          op.even        = !odd_input;
          op.parity      = now_integer[0];
          op.chroma_rel  = odd_input ? chroma_span[1:0] : {1'b0, !now_integer[0]};
          op.chroma_drop = odd_input && ((chroma_span < 14'sd0) || (chroma_span > 14'sd2));
          op.sof         = line_sof && (base == 14'sd0);
          op.sol         = (base == 14'sd0);
          op.eol         = (base == width_index - 14'sd1);
        end

        SHRINK_FLUSH: begin
          bubble    = !base_done && (credit_ok || !base_in_range);
          step_base = bubble;

          emit_issued = bubble && base_in_range;
          op.valid    = bubble;
          op.shift    = 1'b1;
          op.clear    = line_fresh;
          op.emit     = base_in_range;
          op.sof      = line_sof && (base == 14'sd0);
          op.sol      = (base == 14'sd0);
          op.eol      = (base == width_index - 14'sd1);
        end

        default: begin
        end
      endcase
    end
  end

  // A line start in the middle of a shrunk line means that the line was cut
  // short. The line is then flushed without it, so that the next frame's sof
  // is kept for a line of its own.
  assign line_broken = head.sol && line_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= 1'b0;
    end else if (!fetch_refused) begin
      if (state == LINE_PRIME) begin
        line_open <= 1'b0;
      end else if (take) begin
        line_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= LINE_WAIT;
      line_fresh <= 1'b0;
      in_done    <= 1'b0;
      odd_input  <= 1'b0;
    end else if (!fetch_refused) begin
      case (state)
        LINE_WAIT: begin
          if (head_valid && head.sol) begin
            state <= LINE_PRIME;
          end
        end

        LINE_PRIME: begin
          line_fresh <= 1'b1;
          in_done    <= 1'b0;
          odd_input  <= 1'b0;
          if (shrink_line) begin
            state <= SHRINK_RUN;
          end else begin
            state <= DIRECT_FIRST;
          end
        end

        DIRECT_FIRST: begin
          if (head_valid) begin
            state <= DIRECT_SECOND;
          end
        end

        DIRECT_SECOND: begin
          if (head_valid) begin
            in_done <= head.eol;
            state   <= DIRECT_RUN;
          end
        end

        DIRECT_RUN: begin
          if (take && head.eol) begin
            in_done <= 1'b1;
          end
          if (!outputs_left && in_done) begin
            state <= LINE_WAIT;
          end
        end

        SHRINK_RUN: begin
          if (op.valid) begin
            line_fresh <= 1'b0;
          end
          if (issue) begin
            odd_input <= !odd_input;
          end
          if ((take && head.eol) || (head_valid && line_broken)) begin
            in_done <= 1'b1;
            state   <= SHRINK_FLUSH;
          end
        end

        SHRINK_FLUSH: begin
          if (op.valid) begin
            line_fresh <= 1'b0;
          end
          if (base_done) begin
            state <= LINE_WAIT;
          end
        end

        default: begin
          state <= LINE_WAIT;
        end
      endcase
    end
  end

  // Line settings and positions
  always_ff @(posedge clk) begin
    if (position_start) begin
      shrink_line <= cfg.h_shrink;
      width_out   <= cfg.pic_width;
      step_line   <= cfg.h_step;
      line_sof    <= head.sof;
    end

    if (prime || position_advance) begin
      now_integer <= position_next[36:24];
      now_phase   <= position_next[23:18];
      delta       <= delta_next;
    end

    if (issue && shrink_line && !odd_input) begin
      even_floor <= {now_integer[12], now_integer[12:1], 1'b0};
    end
  end

  // Output count of a direct form line
  always_ff @(posedge clk) begin
    if (prime) begin
      outputs_to_go <= width_out;
      outputs_left  <= (width_out != 12'd0);
      output_first  <= 1'b1;
      output_last   <= (width_out == 12'd1);
      output_odd    <= 1'b0;
    end else if (issue && !shrink_line) begin
      outputs_to_go <= outputs_to_go - 12'd1;
      outputs_left  <= (outputs_to_go != 12'd1);
      output_first  <= 1'b0;
      output_last   <= (outputs_to_go == 12'd2);
      output_odd    <= !output_odd;
    end
  end

  // Direct form window position, also kept relative to the output position
  // so that the issue and shift decisions read a sign bit and a short compare.
  always_ff @(posedge clk) begin
    if (state == DIRECT_SECOND && !fetch_refused) begin
      window_index  <= window_start;
      window_low    <= (window_start < -AHEAD_INDEX);
      window_second <= (window_start == -AHEAD_INDEX);
      lead          <= window_start - now_index;
    end else begin
      if (shift) begin
        window_index  <= window_index + 14'sd1;
        window_low    <= (window_index < -AHEAD_INDEX - 14'sd1);
        window_second <= (window_index == -AHEAD_INDEX - 14'sd1);
      end
      case ({issue, shift})
        2'b01:   lead <= lead + 14'sd1;
        2'b10:   lead <= lead - 14'(delta);
        2'b11:   lead <= lead - 14'(delta) + 14'sd1;
        default: lead <= lead;
      endcase
    end
  end

  // Transposed form output base, also kept relative to the input position
  always_ff @(posedge clk) begin
    if (prime) begin
      base       <= base_start;
      base_below <= (next_index < LAG_INDEX);
      base_done  <= (next_index >= LAG_INDEX) && (width_out == 12'd0);
      gap        <= next_index - LAG_INDEX - base_start;
    end else begin
      if (step_base) begin
        base       <= base + 14'sd1;
        base_below <= (base < -14'sd1);
        base_done  <= (base >= width_index - 14'sd1);
      end
      case ({issue, step_base})
        2'b01:   gap <= gap - 14'sd1;
        2'b10:   gap <= gap + 14'(delta);
        2'b11:   gap <= gap + 14'(delta) - 14'sd1;
        default: gap <= gap;
      endcase
    end
  end

  // Output credit and coefficient fetch. An issued output is counted one
  // cycle late, and the credit flag assumes an output was issued in every
  // cycle, so it is one slot short at worst and never waits for the issue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_counted  <= 1'b0;
      outstanding   <= 5'd0;
      credit_ok     <= 1'b1;
      fetch_refused <= 1'b0;
    end else begin
      emit_counted  <= emit_issued;
      outstanding   <= outstanding + 5'(emit_counted) - 5'(pop);
      credit_ok     <= (outstanding + 5'(emit_counted) + 5'(!pop)) < 5'(FIFO_DEPTH);
      fetch_refused <= (issue || fetch_refused) && !coef_grant;
    end
  end

  always_ff @(posedge clk) begin
    fetch_phase <= coef_phase;
  end

  // ---------------------------------------------------------------------------
  // Coefficient wait (three cycles to the phase word)
  // ---------------------------------------------------------------------------

  op_t         op_wait    [3];
  logic [19:0] pixel_wait [3];

  // A refused fetch keeps its operation in the first stage for one more cycle
  // and sends a bubble on, so that the operation meets its repeated fetch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        op_wait[s] <= '0;
      end
    end else begin
      if (!fetch_refused) begin
        op_wait[0] <= op;
      end
      op_wait[1] <= fetch_refused ? '0 : op_wait[0];
      op_wait[2] <= op_wait[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!fetch_refused) begin
      pixel_wait[0] <= head.data;
    end
    pixel_wait[1] <= pixel_wait[0];
    pixel_wait[2] <= pixel_wait[1];
  end

  // ---------------------------------------------------------------------------
  // Direct form window, replayed three cycles behind the control
  // ---------------------------------------------------------------------------

  op_t         op_now;
  logic [19:0] pixel_now;
  logic [19:0] window       [WINDOW];
  logic [19:0] first_pixel;
  logic [9:0]  second_luma;
  logic [9:0]  cr_hold      [4];
  logic [10:0] chroma_hold  [4];
  logic [10:0] chroma_pick  [4];
  logic [19:0] shift_in;

  assign op_now    = op_wait[2];
  assign pixel_now = pixel_wait[2];

  // Pixels beyond either edge take the luma of the newest entry and the chroma
  // of the one before it, which replicates luma and keeps Cb and Cr apart.
  always_comb begin
    case (op_now.window_op)
      WINDOW_INPUT:  shift_in = pixel_now;
      WINDOW_SECOND: shift_in = {window[1][19:10], second_luma};
      default:       shift_in = {window[1][19:10], window[0][9:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (op_now.valid) begin
      case (op_now.window_op)
        WINDOW_HOLD: begin
          first_pixel <= pixel_now;
        end
        WINDOW_FILL: begin
          second_luma <= pixel_now[9:0];
          for (int k = 0; k < WINDOW; k++) begin
            window[k][9:0]   <= (op_now.newest_second && k == 0) ? pixel_now[9:0] : first_pixel[9:0];
            window[k][19:10] <= (op_now.newest_odd ^ k[0]) ? pixel_now[19:10] : first_pixel[19:10];
          end
        end
        WINDOW_INPUT, WINDOW_REPLICATE, WINDOW_SECOND: begin
          window[0] <= shift_in;
          for (int k = 1; k < WINDOW; k++) begin
            window[k] <= window[k-1];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Operand and coefficient registers
  // ---------------------------------------------------------------------------

  stage_t      op_operand;
  logic [10:0] luma_coef   [HTAPS];
  logic [10:0] chroma_coef [4];
  logic [9:0]  luma_in     [HTAPS];
  logic [9:0]  chroma_in   [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      if (!op_now.even) begin
        chroma_pick[t] = chroma_hold[t];
      end else if (op_now.parity) begin
        chroma_pick[t] = coef_data[COEF_BITS * (COEF_CHROMA_B + t) +: COEF_BITS];
      end else begin
        chroma_pick[t] = coef_data[COEF_BITS * (COEF_CHROMA_A + t) +: COEF_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid && op_now.even && (op_now.compute || op_now.add)) begin
      for (int t = 0; t < 4; t++) begin
        chroma_hold[t] <= chroma_pick[t];
      end
    end

    if (op_now.compute && op_now.even) begin
      for (int t = 0; t < 4; t++) begin
        cr_hold[t] <= op_now.parity ? window[AHEAD + 2 - 2 * t][19:10] : window[AHEAD + 1 - 2 * t][19:10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_operand <= '0;
    end else begin
      op_operand.step        <= op_now.valid && !op_now.compute;
      op_operand.take_above  <= op_now.valid && !op_now.compute && op_now.shift && !op_now.clear;
      op_operand.take_zero   <= op_now.valid && !op_now.compute && op_now.clear;
      op_operand.compute     <= op_now.compute;
      op_operand.add         <= op_now.add;
      op_operand.chroma_rel  <= op_now.chroma_rel;
      op_operand.chroma_drop <= op_now.chroma_drop;
      op_operand.push        <= op_now.valid && op_now.emit;
      op_operand.sof         <= op_now.sof;
      op_operand.sol         <= op_now.sol;
      op_operand.eol         <= op_now.eol;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid) begin
      for (int t = 0; t < HTAPS; t++) begin
        luma_coef[t] <= coef_data[COEF_BITS * (COEF_LUMA + t) +: COEF_BITS];
      end
    end

    for (int t = 0; t < 4; t++) begin
      chroma_coef[t] <= chroma_pick[t];
    end

    for (int t = 0; t < HTAPS; t++) begin
      luma_in[t] <= op_now.compute ? window[AHEAD + HALF - 1 - t][9:0] : pixel_now[9:0];
    end

    for (int t = 0; t < 4; t++) begin
      if (!op_now.compute) begin
        chroma_in[t] <= pixel_now[19:10];
      end else if (!op_now.even) begin
        chroma_in[t] <= cr_hold[t];
      end else if (op_now.parity) begin
        chroma_in[t] <= window[AHEAD + 3 - 2 * t][19:10];
      end else begin
        chroma_in[t] <= window[AHEAD + 2 - 2 * t][19:10];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multipliers (two stages)
  // ---------------------------------------------------------------------------

  stage_t             op_partial;
  /* verilator lint_off UNUSEDSIGNAL */
  stage_t             op_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] luma_low       [HTAPS];
  logic signed [15:0] luma_high      [HTAPS];
  logic signed [15:0] chroma_low     [4];
  logic signed [15:0] chroma_high    [4];
  logic signed [20:0] luma_product   [HTAPS];
  logic signed [20:0] chroma_product [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_partial <= '0;
      op_product <= '0;
    end else begin
      op_partial <= op_operand;
      op_product <= op_partial;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < HTAPS; t++) begin
      luma_low[t]  <= $signed(luma_coef[t]) * $signed({1'b0, luma_in[t][4:0]});
      luma_high[t] <= $signed(luma_coef[t]) * $signed({1'b0, luma_in[t][9:5]});
    end
    for (int t = 0; t < 4; t++) begin
      chroma_low[t]  <= $signed(chroma_coef[t]) * $signed({1'b0, chroma_in[t][4:0]});
      chroma_high[t] <= $signed(chroma_coef[t]) * $signed({1'b0, chroma_in[t][9:5]});
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < HTAPS; t++) begin
      luma_product[t] <= (21'(luma_high[t]) <<< 5) + 21'(luma_low[t]);
    end
    for (int t = 0; t < 4; t++) begin
      chroma_product[t] <= (21'(chroma_high[t]) <<< 5) + 21'(chroma_low[t]);
    end
  end

  // ---------------------------------------------------------------------------
  // Direct form adder tree, pairs and groups
  // ---------------------------------------------------------------------------

  late_t              op_sum;
  late_t              op_group;
  logic signed [21:0] luma_pair   [PAIRS];
  logic signed [22:0] luma_group  [GROUPS];
  logic signed [22:0] chroma_pair [2];
  logic signed [23:0] chroma_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_sum   <= '0;
      op_group <= '0;
    end else begin
      op_sum.compute <= op_product.compute;
      op_sum.push    <= op_product.push;
      op_sum.sof     <= op_product.sof;
      op_sum.sol     <= op_product.sol;
      op_sum.eol     <= op_product.eol;
      op_group       <= op_sum;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (2 * p + 1 < HTAPS) begin
        luma_pair[p] <= 22'(luma_product[2 * p]) + 22'(luma_product[2 * p + 1]);
      end else begin
        luma_pair[p] <= 22'(luma_product[2 * p]);
      end
    end
    chroma_pair[0] <= 23'(chroma_product[0]) + 23'(chroma_product[1]);
    chroma_pair[1] <= 23'(chroma_product[2]) + 23'(chroma_product[3]);
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (2 * g + 1 < PAIRS) begin
        luma_group[g] <= 23'(luma_pair[2 * g]) + 23'(luma_pair[2 * g + 1]);
      end else begin
        luma_group[g] <= 23'(luma_pair[2 * g]);
      end
    end
    chroma_sum <= 24'(chroma_pair[0]) + 24'(chroma_pair[1]);
  end

  // ---------------------------------------------------------------------------
  // Transposed partial-sum chain
  // ---------------------------------------------------------------------------

  // Each entry holds the luma and chroma sums of one output pixel (Cb on even
  // pixels, Cr on odd). The carry out of every segment is held beside the entry
  // and added one step later, so the loop holds a select and a 4-bit add, and
  // resolve() folds the carries in after the entry has left.
  typedef struct packed {
    logic [SEGMENTS-1:1] carry;
    logic [SUM_BITS-1:0] value;
  } partial_t;

  partial_t           chain_luma    [CHAIN];
  partial_t           chain_chroma  [CHAIN];
  partial_t           moved_luma    [CHAIN];
  partial_t           moved_chroma  [CHAIN];
  logic signed [20:0] addend_luma   [CHAIN];
  logic signed [20:0] addend_chroma [CHAIN];
  partial_t           head_luma;
  partial_t           head_chroma;

  function automatic partial_t accumulate(input partial_t held, input logic signed [20:0] addend);
    logic [SUM_BITS-1:0]   wide;
    logic [SUM_BITS-1:0]   value_in;
    logic [SUM_BITS-1:0]   value_out;
    logic [SEGMENTS-1:0]   carry_in;
    logic [SEGMENTS-1:1]   carry_out;
    logic [SEGMENT_BITS:0] segment_sum;
    wide     = SUM_BITS'(addend);
    value_in = held.value;
    carry_in = {held.carry, 1'b0};
    for (int k = 0; k < SEGMENTS - 1; k++) begin
      segment_sum = {1'b0, value_in[SEGMENT_BITS * k +: SEGMENT_BITS]} +
                    {1'b0, wide[SEGMENT_BITS * k +: SEGMENT_BITS]} +
                    (SEGMENT_BITS + 1)'(carry_in[k]);
      value_out[SEGMENT_BITS * k +: SEGMENT_BITS] = segment_sum[SEGMENT_BITS-1:0];
      carry_out[k+1] = segment_sum[SEGMENT_BITS];
    end
    value_out[SUM_BITS-1 -: SEGMENT_BITS] = value_in[SUM_BITS-1 -: SEGMENT_BITS] +
                                            wide[SUM_BITS-1 -: SEGMENT_BITS] +
                                            SEGMENT_BITS'(carry_in[SEGMENTS-1]);
    return {carry_out, value_out};
  endfunction

  function automatic logic signed [SUM_BITS-1:0] resolve(input partial_t entry);
    logic [SEGMENTS-1:0] carry_in;
    logic [SUM_BITS-1:0] carries;
    carry_in = {entry.carry, 1'b0};
    carries  = '0;
    for (int k = 1; k < SEGMENTS; k++) begin
      carries[SEGMENT_BITS * k] = carry_in[k];
    end
    return entry.value + carries;
  endfunction

  // Each select drives a whole entry, so it is registered once per entry and
  // component. The copies are kept apart in synthesis, since a single
  // register would drive about 600 loads.
  for (genvar e = 0; e < CHAIN; e++) begin : g_entry
    logic       zero_luma;
    logic       zero_chroma;
    logic       above_luma;
    logic       above_chroma;
    logic       add_luma;
    logic [3:0] tap_chroma;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        zero_luma    <= 1'b0;
        zero_chroma  <= 1'b0;
        above_luma   <= 1'b0;
        above_chroma <= 1'b0;
        add_luma     <= 1'b0;
        tap_chroma   <= 4'd0;
      end else begin
        zero_luma    <= op_partial.take_zero;
        zero_chroma  <= op_partial.take_zero;
        above_luma   <= op_partial.take_above;
        above_chroma <= op_partial.take_above;
        add_luma     <= op_partial.add && (e >= LUMA_OFFSET) && (e < LUMA_OFFSET + HTAPS);
        for (int t = 0; t < 4; t++) begin
          tap_chroma[t] <= op_partial.add && !op_partial.chroma_drop &&
                           (e == CHROMA_OFFSET + 32'(op_partial.chroma_rel) + 2 * t);
        end
      end
    end

    // The chain is written every cycle. Without an operation the addend is
    // zero and the update keeps each value, so no enable reaches the chain.
    always_comb begin
      if (zero_luma) begin
        moved_luma[e] = '0;
      end else if (above_luma) begin
        moved_luma[e] = (e + 1 < CHAIN) ? chain_luma[(e + 1) % CHAIN] : '0;
      end else begin
        moved_luma[e] = chain_luma[e];
      end

      if (zero_chroma) begin
        moved_chroma[e] = '0;
      end else if (above_chroma) begin
        moved_chroma[e] = (e + 1 < CHAIN) ? chain_chroma[(e + 1) % CHAIN] : '0;
      end else begin
        moved_chroma[e] = chain_chroma[e];
      end

      addend_luma[e] = add_luma ? luma_product[(e + HTAPS - LUMA_OFFSET) % HTAPS] : '0;

      addend_chroma[e] = '0;
      for (int t = 0; t < 4; t++) begin
        if (tap_chroma[t]) begin
          addend_chroma[e] = addend_chroma[e] | chroma_product[t];
        end
      end
    end

    always_ff @(posedge clk) begin
      chain_luma[e]   <= accumulate(moved_luma[e], addend_luma[e]);
      chain_chroma[e] <= accumulate(moved_chroma[e], addend_chroma[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (op_product.step) begin
      head_luma   <= op_product.take_zero ? '0 : chain_luma[0];
      head_chroma <= op_product.take_zero ? '0 : chain_chroma[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Sum select, rounding and clipping
  // ---------------------------------------------------------------------------

  flag_t                      op_total;
  logic signed [SUM_BITS-1:0] total_luma;
  logic signed [SUM_BITS-1:0] total_chroma;
  logic signed [SUM_BITS-1:0] group_total;
  logic signed [SUM_BITS-1:0] head_total_luma;
  logic signed [SUM_BITS-1:0] head_total_chroma;
  logic [9:0]                 result_luma;
  logic [9:0]                 result_chroma;
  udc_pixel_t                 result;

  always_comb begin
    group_total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_total = group_total + SUM_BITS'(luma_group[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_total <= '0;
    end else begin
      op_total.push <= op_group.push;
      op_total.sof  <= op_group.sof;
      op_total.sol  <= op_group.sol;
      op_total.eol  <= op_group.eol;
    end
  end

  // The head of the chain is resolved while the direct form sums its groups
  always_ff @(posedge clk) begin
    head_total_luma   <= resolve(head_luma);
    head_total_chroma <= resolve(head_chroma);
  end

  always_ff @(posedge clk) begin
    total_luma   <= op_group.compute ? group_total : head_total_luma;
    total_chroma <= op_group.compute ? SUM_BITS'(chroma_sum) : head_total_chroma;
  end

  function automatic logic [9:0] round_clip(input logic signed [SUM_BITS-1:0] total);
    logic signed [SUM_BITS-1:0] rounded;
    rounded = (total + SUM_BITS'(256)) >>> 9;
    if (rounded < 0) begin
      return 10'd0;
    end else if (rounded > 1023) begin
      return 10'd1023;
    end
    return rounded[9:0];
  endfunction

  assign result_luma   = round_clip(total_luma);
  assign result_chroma = round_clip(total_chroma);

  assign result.sof  = op_total.sof;
  assign result.sol  = op_total.sol;
  assign result.eol  = op_total.eol;
  assign result.data = {result_chroma, result_luma};

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------

  udc_pixel_t fifo_pixel [FIFO_DEPTH];
  logic [3:0] fifo_count;
  logic [3:0] fifo_slot;
  logic       push;

  assign push      = op_total.push;
  assign pop       = out_valid && out_ready;
  assign fifo_slot = pop ? fifo_count - 4'd1 : fifo_count;
  assign out_pixel = fifo_pixel[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 4'd0;
      out_valid  <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
      out_valid  <= (fifo_count + 4'(push) - 4'(pop)) != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      if (push && fifo_slot == 4'(e)) begin
        fifo_pixel[e] <= result;
      end else if (pop && e < FIFO_DEPTH - 1) begin
        fifo_pixel[e] <= fifo_pixel[e+1];
      end
    end
  end

endmodule

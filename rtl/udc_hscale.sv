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
  localparam int GROUPS        = (HTAPS + 3) / 4;

  // Sums wrap at SUM_BITS, so a result is exact whenever its final sum fits.
  localparam int SUM_BITS      = 28;
  localparam int SEGMENT_BITS  = 4;
  localparam int SEGMENTS      = SUM_BITS / SEGMENT_BITS;

  // The output buffer covers the nine cycles from issue to the output at full rate.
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
  logic               in_done;
  logic [11:0]        out_count;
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
  logic signed [13:0] anchor;
  logic signed [13:0] chroma_span;
  logic signed [13:0] width_index;
  logic               credit_ok;
  logic               emit_issued;
  logic               pop;

  logic               outputs_left;
  logic               want_issue;
  logic               issue;
  logic               want_shift;
  logic               shift;
  window_op_t         shift_source;
  logic               base_in_range;
  logic               bubble;
  logic               step_base;

  op_t                op;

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
  assign anchor        = now_index - LAG_INDEX;
  assign chroma_span   = even_floor - now_index + 14'sd2;
  assign width_index   = {2'b00, width_out};
  assign credit_ok     = outstanding < 5'(FIFO_DEPTH);
  assign base_in_range = (base >= 14'sd0) && (base < width_index);

  // Direct form issues output j once the window is centred on floor(P_j),
  // and moves the window toward floor(P_j+1) in the same cycle.
  // The phase word is requested in every running cycle with output credit,
  // so that coef_req leaves early and the grant only gates the issue. A word
  // fetched in a cycle without an issue meets no operation and is dropped.
  always_comb begin
    outputs_left     = out_count < width_out;
    want_issue       = 1'b0;
    want_shift       = 1'b0;
    shift_source     = WINDOW_NONE;
    bubble           = 1'b0;
    step_base        = 1'b0;
    take             = 1'b0;
    coef_req         = 1'b0;
    issue            = 1'b0;
    shift            = 1'b0;
    position_start   = 1'b0;
    position_advance = 1'b0;
    emit_issued      = 1'b0;
    op               = '0;

    case (state)
      // A pixel without sol here is the remainder of a broken line and is dropped
      LINE_WAIT: begin
        position_start = head_valid && head.sol;
        take           = head_valid && !head.sol;
      end

      LINE_PRIME: begin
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
        want_issue = outputs_left && (window_index >= now_index);
        coef_req   = credit_ok;
        issue      = want_issue && coef_grant;
        want_shift = outputs_left && (issue ? (window_index < next_index) : (window_index < now_index));

        if (window_index < -AHEAD_INDEX) begin
          shift_source = WINDOW_REPLICATE;
        end else if (window_index == -AHEAD_INDEX) begin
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
        op.even          = !out_count[0];
        op.parity        = now_integer[0];
        if (shift) begin
          op.window_op = shift_source;
        end
        op.sof = line_sof && (out_count == 12'd0);
        op.sol = (out_count == 12'd0);
        op.eol = (out_count == width_out - 12'd1);
      end

      // Output base is final once it lies below floor(Q_i) - LAG, out of reach
      // of the luma and chroma taps of input i and every later input.
      SHRINK_RUN: begin
        if (!base_in_range && (base >= width_index)) begin
          take = head_valid;
        end else if (base < anchor - 14'sd1) begin
          bubble = credit_ok || !base_in_range;
        end else begin
          want_issue = head_valid;
          issue      = want_issue && coef_grant;
        end
        coef_req = credit_ok;

        step_base        = bubble || (issue && (base < anchor));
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
        bubble    = (base < width_index) && (credit_ok || !base_in_range);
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

  assign coef_phase = now_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= LINE_WAIT;
      line_fresh <= 1'b0;
      in_done    <= 1'b0;
      odd_input  <= 1'b0;
    end else begin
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
          if (take && head.eol) begin
            in_done <= 1'b1;
            state   <= SHRINK_FLUSH;
          end
        end

        SHRINK_FLUSH: begin
          if (op.valid) begin
            line_fresh <= 1'b0;
          end
          if (base >= width_index) begin
            state <= LINE_WAIT;
          end
        end

        default: begin
          state <= LINE_WAIT;
        end
      endcase
    end
  end

  // Line settings and counters
  always_ff @(posedge clk) begin
    if (position_start) begin
      shrink_line <= cfg.h_shrink;
      width_out   <= cfg.pic_width;
      step_line   <= cfg.h_step;
      line_sof    <= head.sof;
    end

    if (state == LINE_PRIME) begin
      out_count <= 12'd0;
      base      <= (next_index < LAG_INDEX) ? next_index - LAG_INDEX : 14'sd0;
    end else begin
      if (issue && !shrink_line) begin
        out_count <= out_count + 12'd1;
      end
      if (step_base) begin
        base <= base + 14'sd1;
      end
    end

    if (state == LINE_PRIME || position_advance) begin
      now_integer <= position_next[36:24];
      now_phase   <= position_next[23:18];
    end

    if (state == DIRECT_SECOND) begin
      window_index <= (now_index < 14'sd1 - AHEAD_INDEX) ? now_index : 14'sd1 - AHEAD_INDEX;
    end else if (shift) begin
      window_index <= window_index + 14'sd1;
    end

    if (issue && shrink_line && !odd_input) begin
      even_floor <= {now_integer[12], now_integer[12:1], 1'b0};
    end
  end

  // Output credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 5'd0;
    end else begin
      outstanding <= outstanding + 5'(emit_issued) - 5'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient wait (three cycles to the phase word)
  // ---------------------------------------------------------------------------

  op_t         op_wait    [3];
  logic [19:0] pixel_wait [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        op_wait[s] <= '0;
      end
    end else begin
      op_wait[0] <= op;
      op_wait[1] <= op_wait[0];
      op_wait[2] <= op_wait[1];
    end
  end

  always_ff @(posedge clk) begin
    pixel_wait[0] <= head.data;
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
  stage_t             op_product;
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
  // Direct form adder tree, first level
  // ---------------------------------------------------------------------------

  late_t              op_sum;
  logic signed [22:0] group_sum   [GROUPS];
  logic signed [22:0] luma_group  [GROUPS];
  logic signed [22:0] chroma_pair [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_sum <= '0;
    end else begin
      op_sum.compute <= op_product.compute;
      op_sum.push    <= op_product.push;
      op_sum.sof     <= op_product.sof;
      op_sum.sol     <= op_product.sol;
      op_sum.eol     <= op_product.eol;
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int t = 0; t < 4; t++) begin
        if (4 * g + t < HTAPS) begin
          group_sum[g] = group_sum[g] + 23'(luma_product[4 * g + t]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      luma_group[g] <= group_sum[g];
    end
    chroma_pair[0] <= 23'(chroma_product[0]) + 23'(chroma_product[1]);
    chroma_pair[1] <= 23'(chroma_product[2]) + 23'(chroma_product[3]);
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

  // The chain is written every cycle. Its selects are single registers decoded
  // one stage earlier, and without an operation the addend is zero and the
  // update keeps each value, so no enable reaches the chain.
  always_comb begin
    for (int e = 0; e < CHAIN; e++) begin
      if (op_product.take_zero) begin
        moved_luma[e]   = '0;
        moved_chroma[e] = '0;
      end else if (op_product.take_above) begin
        moved_luma[e]   = (e + 1 < CHAIN) ? chain_luma[(e + 1) % CHAIN] : '0;
        moved_chroma[e] = (e + 1 < CHAIN) ? chain_chroma[(e + 1) % CHAIN] : '0;
      end else begin
        moved_luma[e]   = chain_luma[e];
        moved_chroma[e] = chain_chroma[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < CHAIN; e++) begin
      addend_luma[e]   = '0;
      addend_chroma[e] = '0;
      if (op_product.add) begin
        if (e >= LUMA_OFFSET && e < LUMA_OFFSET + HTAPS) begin
          addend_luma[e] = luma_product[e - LUMA_OFFSET];
        end
        if (!op_product.chroma_drop) begin
          for (int t = 0; t < 4; t++) begin
            if (e == CHROMA_OFFSET + 32'(op_product.chroma_rel) + 2 * t) begin
              addend_chroma[e] = chroma_product[t];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < CHAIN; e++) begin
      chain_luma[e]   <= accumulate(moved_luma[e], addend_luma[e]);
      chain_chroma[e] <= accumulate(moved_chroma[e], addend_chroma[e]);
    end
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
      op_total.push <= op_sum.push;
      op_total.sof  <= op_sum.sof;
      op_total.sol  <= op_sum.sol;
      op_total.eol  <= op_sum.eol;
    end
  end

  always_ff @(posedge clk) begin
    total_luma   <= op_sum.compute ? group_total : resolve(head_luma);
    total_chroma <= op_sum.compute ? SUM_BITS'(chroma_pair[0]) + SUM_BITS'(chroma_pair[1]) : resolve(head_chroma);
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

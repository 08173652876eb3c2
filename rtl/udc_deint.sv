// -----------------------------------------------------------------------------
// udc_deint.sv : motion-adaptive deinterlacer with field streams
// -----------------------------------------------------------------------------

module udc_deint
  import udc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  udc_cfg_t    cfg,

  // Field or frame in
  input  logic        in_valid,
  output logic        in_ready,
  input  udc_pixel_t  in_pixel,
  input  logic        in_field,

  // Frame out
  output logic        out_valid,
  input  logic        out_ready,
  output udc_pixel_t  out_pixel,
  output logic        out_field,

  // Field write stream
  output logic        fw_start,
  output logic [1:0]  fw_buffer,
  output logic        fw_valid,
  input  logic        fw_ready,
  output udc_pixel_t  fw_pixel,

  // Weave stream, field n-1
  output logic        fr0_start,
  output logic [1:0]  fr0_buffer,
  output logic [11:0] fr0_lines,
  input  logic        fr0_valid,
  output logic        fr0_ready,
  input  logic [19:0] fr0_data,

  // Motion stream, field n-2
  output logic        fr1_start,
  output logic [1:0]  fr1_buffer,
  output logic [11:0] fr1_lines,
  input  logic        fr1_valid,
  output logic        fr1_ready,
  input  logic [19:0] fr1_data
);

  localparam int OUT_DEPTH = 12;
  localparam int OUT_LIMIT = OUT_DEPTH + 1;

  // ---------------------------------------------------------------------------
  // Input buffers
  // ---------------------------------------------------------------------------

  logic        live_valid;
  logic        live_pop;
  udc_pixel_t  live_pixel;
  logic        live_field;
  logic        weave_valid;
  logic        weave_pop;
  logic [19:0] weave_data;
  logic        history_valid;
  logic        history_pop;
  logic [9:0]  history_luma;
  logic        write_push;
  logic        write_space;

  udc_deint_skid #(
    .WIDTH (24)
  ) u_live_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_field, in_pixel}),
    .out_valid (live_valid),
    .out_ready (live_pop),
    .out_data  ({live_field, live_pixel})
  );

  // Both field streams are flushed with their start pulse, so that no pixel of
  // a field cut short is taken for one of the next field. The pulse falls in
  // the first STORE cycle, in which neither stream is read.
  udc_deint_skid #(
    .WIDTH (20)
  ) u_weave_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (fr0_start),
    .in_valid  (fr0_valid),
    .in_ready  (fr0_ready),
    .in_data   (fr0_data),
    .out_valid (weave_valid),
    .out_ready (weave_pop),
    .out_data  (weave_data)
  );

  // Motion uses luma only, so the chroma of field n-2 is not stored
  udc_deint_skid #(
    .WIDTH (10)
  ) u_history_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (fr1_start),
    .in_valid  (fr1_valid),
    .in_ready  (fr1_ready),
    .in_data   (fr1_data[9:0]),
    .out_valid (history_valid),
    .out_ready (history_pop),
    .out_data  (history_luma)
  );

  udc_deint_skid #(
    .WIDTH (23)
  ) u_write_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .in_valid  (write_push),
    .in_ready  (write_space),
    .in_data   (live_pixel),
    .out_valid (fw_valid),
    .out_ready (fw_ready),
    .out_data  (fw_pixel)
  );

  // ---------------------------------------------------------------------------
  // Field control
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    START,
    STORE,
    LIVE,
    REPLAY,
    PASS
  } state_t;

  state_t      state;
  logic [1:0]  start_count;
  logic        deinterlace;
  logic [11:0] width;
  logic [12:0] width_last;
  logic [12:0] width_before_last;
  logic [12:0] tail_before_last;
  logic [11:0] height;
  logic [11:0] height_last;
  logic        bottom;
  logic [2:0]  motion_shift;
  logic [11:0] line;
  logic [11:0] line_step;
  logic        first_line;
  logic        line_output;
  logic        from_bank;
  logic [12:0] column;
  logic        at_zero;
  logic        at_fourth;
  logic        at_input;
  logic        at_centre;
  logic        at_width_last;
  logic        at_tail_last;
  logic        repeat_line;
  logic        pass_first;
  logic [1:0]  next_buffer;
  logic [3:0]  occupancy;
  logic        credit;

  // Buffer rotation modulo 3
  function automatic logic [1:0] next3(logic [1:0] value);
    return (value == 2'd2) ? 2'd0 : value + 2'd1;
  endfunction

  // Line prefetch readiness
  logic        upper_valid;
  logic [19:0] upper_pixel;
  logic        upper_busy;
  logic        prev_valid;
  logic        prev_busy;

  // Operation decode
  logic store_fire;
  logic store_early_sof;
  logic source_valid;
  logic live_out;
  logic live_upper;
  logic live_prev;
  logic live_early_sof;
  logic live_fire;
  logic replay_fire;
  logic pass_fire;
  logic pass_new_frame;
  logic idle_discard;
  logic fire_out;
  logic drain;

  // Field line 0 is first stored in the line bank, with no field stream
  // needed, and then taken from the bank as the live line once the streams
  // deliver. The DRAM latency at a field start thus falls in the line's
  // blanking instead of on the input FIFO. A field cut before its line 0 is
  // stored still sends one sof pixel, the next field's first, because every
  // frame counted at unpacking must reach the vertical scaler and be cut there.
  assign store_early_sof = live_valid && live_pixel.sof && !at_zero;
  assign store_fire      = live_valid && write_space && !store_early_sof;

  // line_output is held as bottom || !first_line, so that the field parity
  // stays off the issue decision
  assign source_valid   = from_bank ? upper_valid : live_valid;
  assign live_out       = at_centre && line_output;
  assign live_upper     = at_input && !first_line;
  assign live_prev      = at_centre && !first_line;
  assign live_early_sof = at_input && live_valid && live_pixel.sof && !first_line;

  assign live_fire = !live_early_sof
                  && (!at_input || (source_valid && history_valid && (from_bank || write_space)
                                    && (!live_upper || upper_valid)))
                  && (!live_out || (credit && weave_valid && (!live_prev || prev_valid)));

  assign replay_fire    = upper_valid && credit;
  assign pass_new_frame = live_valid && live_pixel.sof && !pass_first;
  assign pass_fire      = live_valid && credit && !pass_new_frame;
  assign idle_discard   = live_valid && !live_pixel.sof;

  always_comb begin
    case (state)
      STORE:   fire_out = store_early_sof && credit;
      LIVE:    fire_out = live_fire && live_out;
      REPLAY:  fire_out = replay_fire;
      PASS:    fire_out = pass_fire;
      default: fire_out = 1'b0;
    endcase
  end

  // Streams of an unfinished field are discarded outside a field
  assign drain = (state == IDLE) || (state == START) || (state == PASS);

  assign live_pop    = (state == LIVE && live_fire && at_input && !from_bank)
                    || (state == STORE && store_fire)
                    || (state == PASS && pass_fire)
                    || (state == IDLE && idle_discard);
  assign history_pop = (state == LIVE && live_fire && at_input) || (drain && history_valid);
  assign weave_pop   = (state == LIVE && live_fire && live_out) || (drain && weave_valid);
  assign write_push  = (state == LIVE && live_fire && at_input && !from_bank) || (state == STORE && store_fire);

  // Column position with its comparisons decoded one cycle ahead, so that the
  // issue decision only selects between them. Each compares the present
  // column, one short of the position decoded. The incremented column is kept
  // as a net, because synthesis otherwise folds the late issue decision into
  // the head of its carry chain.
  (* keep *)
  logic [12:0] column_step;
  logic        column_advance;
  logic        column_restart;

  assign column_step    = column + 13'd1;
  assign column_advance = (state == LIVE && live_fire) || (state == REPLAY && replay_fire) ||
                          (state == STORE && store_fire);
  assign column_restart = (state == START) || (column_advance && (state == LIVE ? at_tail_last : at_width_last));

  always_ff @(posedge clk) begin
    if (!rst_n || column_restart) begin
      column        <= '0;
      at_zero       <= 1'b1;
      at_fourth     <= 1'b0;
      at_input      <= 1'b1;
      at_centre     <= 1'b0;
      at_width_last <= 1'b0;
      at_tail_last  <= 1'b0;
    end else if (column_advance) begin
      column        <= column_step;
      at_zero       <= 1'b0;
      at_fourth     <= column == 13'd3;
      at_input      <= column < width_last;
      at_centre     <= column >= 13'd3;
      at_width_last <= column == width_before_last;
      at_tail_last  <= column == tail_before_last;
    end
  end

  // Sequencing
  logic upper_start;
  logic prev_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      start_count <= 2'd0;
      line        <= '0;
      first_line  <= 1'b1;
      line_output <= 1'b0;
      from_bank   <= 1'b0;
      repeat_line <= 1'b0;
      pass_first  <= 1'b0;
      next_buffer <= 2'd0;
      fw_start    <= 1'b0;
      fr0_start   <= 1'b0;
      fr1_start   <= 1'b0;
      upper_start <= 1'b0;
      prev_start  <= 1'b0;
    end else begin
      fw_start    <= 1'b0;
      fr0_start   <= 1'b0;
      fr1_start   <= 1'b0;
      upper_start <= 1'b0;
      prev_start  <= 1'b0;
      start_count <= 2'd0;
      case (state)
        IDLE: begin
          if (live_valid && live_pixel.sof) begin
            state <= START;
          end
        end

        // Settings are sampled three cycles after the frame start reaches the
        // input buffer, so that the push side has loaded them. A field cut
        // short can leave prefetch reads in flight, which must land first.
        START: begin
          start_count <= start_count;
          if (start_count != 2'd3) begin
            start_count <= start_count + 2'd1;
          end else if (!deinterlace) begin
            state       <= PASS;
            pass_first  <= 1'b1;
            next_buffer <= 2'd0;
          end else if (!upper_busy && !prev_busy) begin
            state       <= STORE;
            line        <= '0;
            first_line  <= 1'b1;
            line_output <= bottom;
            repeat_line <= 1'b0;
            next_buffer <= next3(next_buffer);
            fw_start    <= 1'b1;
            fr0_start   <= 1'b1;
            fr1_start   <= 1'b1;
          end
        end

        STORE: begin
          if (store_early_sof) begin
            if (credit) begin
              state <= IDLE;
            end
          end else if (store_fire && at_width_last) begin
            state       <= LIVE;
            from_bank   <= 1'b1;
            upper_start <= 1'b1;
          end
        end

        LIVE: begin
          if (live_early_sof) begin
            state <= IDLE;
          end else if (live_fire && at_tail_last) begin
            state       <= REPLAY;
            from_bank   <= 1'b0;
            upper_start <= 1'b1;
          end
        end

        REPLAY: begin
          if (replay_fire && at_width_last) begin
            if (line != height_last) begin
              state       <= LIVE;
              line        <= line_step;
              first_line  <= 1'b0;
              line_output <= 1'b1;
              upper_start <= 1'b1;
              prev_start  <= 1'b1;
            end else if (!bottom && !repeat_line) begin
              repeat_line <= 1'b1;
              upper_start <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end

        PASS: begin
          if (pass_new_frame) begin
            state <= START;
          end else if (pass_fire) begin
            pass_first <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Field settings. An illegal setting, such as a zero size, is passed through
  // rather than deinterlaced, since a zero width would never end a line.
  always_ff @(posedge clk) begin
    if (state == START && start_count == 2'd2) begin
      deinterlace  <= cfg.enable && cfg.interlaced && !cfg.picture_off;
      width        <= cfg.in_width;
      height       <= cfg.in_height;
      motion_shift <= cfg.motion_shift;
      bottom       <= live_field;
    end
    if (state == START && start_count == 2'd3) begin
      width_last        <= {1'b0, width} - 13'd1;
      width_before_last <= {1'b0, width} - 13'd2;
      tail_before_last  <= {1'b0, width} + 13'd2;
      height_last       <= height - 12'd1;
    end
  end

  // Next line count, ready well before a replay ends
  always_ff @(posedge clk) begin
    line_step <= line + 12'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_buffer  <= 2'd0;
      fr0_buffer <= 2'd0;
      fr1_buffer <= 2'd0;
      fr0_lines  <= '0;
      fr1_lines  <= '0;
    end else if (state == START && start_count == 2'd3 && deinterlace) begin
      fw_buffer  <= next_buffer;
      fr0_buffer <= next3(next3(next_buffer));
      fr1_buffer <= next3(next_buffer);
      fr0_lines  <= bottom ? height : height - 12'd1;
      fr1_lines  <= height;
    end
  end

  // Output credit, decided for both outcomes of this cycle's issue
  logic       out_taken;
  logic [3:0] occupancy_kept;

  assign out_taken      = out_valid && out_ready;
  assign occupancy_kept = occupancy - 4'(out_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 4'd0;
      credit    <= 1'b1;
    end else if (fire_out) begin
      occupancy <= occupancy_kept + 4'd1;
      credit    <= occupancy_kept < 4'(OUT_LIMIT - 1);
    end else begin
      occupancy <= occupancy_kept;
      credit    <= occupancy_kept < 4'(OUT_LIMIT);
    end
  end

  // Line bank position of the next live pixel
  logic [3:0] write_slot;
  logic [7:0] write_word;
  logic [3:0] write_slot_now;
  logic [7:0] write_word_now;
  logic       write_word_end;

  assign write_slot_now = at_zero ? 4'd0 : write_slot;
  assign write_word_now = at_zero ? 8'd0 : write_word;
  assign write_word_end = write_slot_now == 4'd11 || at_width_last;

  always_ff @(posedge clk) begin
    if (write_push) begin
      write_slot <= write_word_end ? 4'd0 : write_slot_now + 4'd1;
      write_word <= write_word_end ? write_word_now + 8'd1 : write_word_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Operation stage
  // ---------------------------------------------------------------------------

  logic        op_shift;
  logic        op_write;
  logic        op_write_end;
  logic [3:0]  op_write_slot;
  logic [7:0]  op_write_word;
  logic        op_load;
  logic        op_tail;
  logic        op_centre;
  logic        op_first;
  logic        op_last;
  logic        op_use_prev;
  logic [19:0] op_upper;
  logic [19:0] op_lower;
  logic [9:0]  op_history;
  logic        op_out;
  logic        op_bypass;
  logic [19:0] op_weave;
  logic        op_sof;
  logic        op_sol;
  logic        op_eol;
  logic        op_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_shift     <= 1'b0;
      op_write     <= 1'b0;
      op_write_end <= 1'b0;
      op_centre    <= 1'b0;
      op_out       <= 1'b0;
    end else begin
      op_shift     <= state == LIVE && live_fire;
      op_write     <= write_push;
      op_write_end <= write_push && write_word_end;
      op_centre    <= state == LIVE && live_fire && at_centre;
      op_out       <= fire_out;
    end
  end

  // The upper line of the first field line is the line itself. Replayed and
  // progressive pixels take the weave path with zero weight.
  always_ff @(posedge clk) begin
    op_load       <= at_zero;
    op_write_slot <= write_slot_now;
    op_write_word <= write_word_now;
    op_tail       <= !at_input;
    op_first      <= at_fourth;
    op_last       <= at_tail_last;
    op_use_prev   <= !first_line;
    op_upper      <= upper_pixel;
    op_lower      <= from_bank ? upper_pixel : live_pixel.data;
    op_history    <= history_luma;
    op_bypass     <= state != LIVE;
    op_field      <= bottom;
    case (state)
      LIVE: begin
        op_weave <= weave_data;
        op_sof   <= bottom && first_line && at_fourth;
        op_sol   <= at_fourth;
        op_eol   <= at_tail_last;
      end
      REPLAY: begin
        op_weave <= upper_pixel;
        op_sof   <= !bottom && first_line && !repeat_line && at_zero;
        op_sol   <= at_zero;
        op_eol   <= at_width_last;
      end
      default: begin
        op_weave <= live_pixel.data;
        op_sof   <= live_pixel.sof;
        op_sol   <= live_pixel.sol;
        op_eol   <= live_pixel.eol;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Line bank
  // ---------------------------------------------------------------------------

  logic         bank_ce;
  logic         bank_we;
  logic [7:0]   bank_address;
  logic [239:0] bank_wdata;
  logic [255:0] bank_rdata;
  logic         bank_read_issued;
  logic         bank_fill;
  logic         upper_read;
  logic [7:0]   upper_address;
  logic         upper_pop;

  assign upper_pop = (state == LIVE && live_fire && (live_upper || (from_bank && at_input))) ||
                     (state == REPLAY && replay_fire);

  udc_deint_queue #(
    .PIXEL  (20),
    .PIXELS (12)
  ) u_upper_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (upper_start),
    .width        (width),
    .busy         (upper_busy),
    .read         (upper_read),
    .read_address (upper_address),
    .read_blocked (op_write_end),
    .fill         (bank_fill),
    .fill_word    (bank_rdata[239:0]),
    .head_valid   (upper_valid),
    .head_pixel   (upper_pixel),
    .pop          (upper_pop),
    .pop_last     (at_width_last)
  );

  // The live line is collected one stage after issue and written back over the
  // word that was read for it. A write delays a prefetch read by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce          <= 1'b0;
      bank_we          <= 1'b0;
      bank_read_issued <= 1'b0;
      bank_fill        <= 1'b0;
    end else begin
      bank_ce          <= op_write_end || upper_read;
      bank_we          <= op_write_end;
      bank_read_issued <= upper_read;
      bank_fill        <= bank_read_issued;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= op_write_end ? op_write_word : upper_address;

    // Each slot is written under its own compare. A variable part-select as
    // the target becomes a negative-offset shift in the Yosys netlist, which
    // a Verilator build reads as wholly out of range.
    for (int index = 0; index < 12; index++) begin
      if (op_write && op_write_slot == 4'(index)) begin
        bank_wdata[20 * index +: 20] <= op_lower;
      end
    end
  end

  udc_sram_256x256 u_line_bank (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_address),
    .wdata ({16'd0, bank_wdata}),
    .rdata (bank_rdata)
  );

  // ---------------------------------------------------------------------------
  // Interpolation and motion
  // ---------------------------------------------------------------------------

  logic [19:0] interp;
  logic [3:0]  motion;

  udc_ela u_ela (
    .clk      (clk),
    .op_shift (op_shift),
    .op_load  (op_load),
    .op_tail  (op_tail),
    .op_upper (op_upper),
    .op_lower (op_lower),
    .interp   (interp)
  );

  logic        motion0_ce;
  logic        motion0_we;
  logic [7:0]  motion0_address;
  logic [31:0] motion0_rdata;
  logic        motion1_ce;
  logic        motion1_we;
  logic [7:0]  motion1_address;
  logic [31:0] motion1_rdata;
  logic [31:0] motion_wdata;

  udc_motion u_motion (
    .clk           (clk),
    .rst_n         (rst_n),
    .motion_shift  (motion_shift),
    .width         (width),
    .line_odd      (line[0]),
    .prev_start    (prev_start),
    .prev_busy     (prev_busy),
    .prev_valid    (prev_valid),
    .prev_pop      (state == LIVE && live_fire && live_prev),
    .prev_pop_last (at_tail_last),
    .op_shift      (op_shift),
    .op_load       (op_load),
    .op_tail       (op_tail),
    .op_luma       (op_lower[9:0]),
    .op_history    (op_history),
    .op_centre     (op_centre),
    .op_first      (op_first),
    .op_last       (op_last),
    .op_use_prev   (op_use_prev),
    .motion        (motion),
    .line0_ce      (motion0_ce),
    .line0_we      (motion0_we),
    .line0_address (motion0_address),
    .line0_rdata   (motion0_rdata),
    .line1_ce      (motion1_ce),
    .line1_we      (motion1_we),
    .line1_address (motion1_address),
    .line1_rdata   (motion1_rdata),
    .line_wdata    (motion_wdata)
  );

  udc_sram_256x32 u_motion_line0 (
    .clk   (clk),
    .ce    (motion0_ce),
    .we    (motion0_we),
    .addr  (motion0_address),
    .wdata (motion_wdata),
    .rdata (motion0_rdata)
  );

  udc_sram_256x32 u_motion_line1 (
    .clk   (clk),
    .ce    (motion1_ce),
    .we    (motion1_we),
    .addr  (motion1_address),
    .wdata (motion_wdata),
    .rdata (motion1_rdata)
  );

  // ---------------------------------------------------------------------------
  // Weave and flag delay
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic sof;
    logic sol;
    logic eol;
    logic field;
  } flags_t;

  // Indexed by the stage at which each is valid
  logic [9:2]  out_stage;
  flags_t      flags [2:9];
  logic [19:0] weave [2:6];
  logic        bypass [2:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_stage <= '0;
    end else begin
      out_stage <= {out_stage[8:2], op_out};
    end
  end

  always_ff @(posedge clk) begin
    flags[2]  <= '{sof: op_sof, sol: op_sol, eol: op_eol, field: op_field};
    weave[2]  <= op_weave;
    bypass[2] <= op_bypass;
    for (int s = 3; s <= 9; s++) begin
      flags[s] <= flags[s-1];
    end
    for (int s = 3; s <= 6; s++) begin
      weave[s]  <= weave[s-1];
      bypass[s] <= bypass[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Blend and output
  // ---------------------------------------------------------------------------

  logic [19:0] blended;

  udc_blend u_blend (
    .clk      (clk),
    .bypass   (bypass[6]),
    .weave    (weave[6]),
    .interp   (interp),
    .motion   (motion),
    .out_data (blended)
  );

  logic [23:0] out_word;

  udc_deint_fifo #(
    .WIDTH (24),
    .DEPTH (OUT_DEPTH)
  ) u_out_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (out_stage[9]),
    .write_data ({flags[9].field, flags[9].sof, flags[9].sol, flags[9].eol, blended}),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_word)
  );

  assign out_field      = out_word[23];
  assign out_pixel.sof  = out_word[22];
  assign out_pixel.sol  = out_word[21];
  assign out_pixel.eol  = out_word[20];
  assign out_pixel.data = out_word[19:0];

  // Lint only, no logic
  logic unused_inputs;

  assign unused_inputs = ^{cfg, fr1_data[19:10], bank_rdata[255:240]};

endmodule

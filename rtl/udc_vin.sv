// -----------------------------------------------------------------------------
// udc_vin.sv : video input port and input FIFO writer
// -----------------------------------------------------------------------------

module udc_vin (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [79:0] vin_data,
  input  logic        vin_valid,
  input  logic        vin_sol,
  input  logic        vin_sof,
  input  logic        vin_field,

  input  logic        core_in_reset,
  input  logic        commit_request,
  input  logic        commit_cancel,
  input  logic        push_interlaced,

  output logic        fifo_wr,
  output logic [84:0] fifo_data,
  input  logic        fifo_full,

  output logic        overflow_toggle,
  output logic [15:0] dropped_gray,
  output logic        frame_toggle,
  output logic        frame_field,
  output logic        frame_take,
  output logic        declined
);

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  logic        pin_valid;
  logic [79:0] pin_data;
  logic        pin_sol;
  logic        pin_sof;
  logic        pin_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= vin_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data  <= vin_data;
    pin_sol   <= vin_sol;
    pin_sof   <= vin_sof;
    pin_field <= vin_field;
  end

  // ---------------------------------------------------------------------------
  // Settings take point
  // ---------------------------------------------------------------------------

  // The synchronizers run through the video-in reset, so the levels are
  // already valid when the reset ends.
  logic request_seen;
  logic cancel_seen;
  logic interlaced_seen;

  udc_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (commit_request),
    .q     (request_seen)
  );

  udc_sync u_cancel_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (commit_cancel),
    .q     (cancel_seen)
  );

  udc_sync u_interlaced_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (push_interlaced),
    .q     (interlaced_seen)
  );

  // The first frame start written after the request arrives is tagged, and
  // the core and vout both load the set at that frame. Under interlaced
  // input only a top field is tagged, so both raster frames of an input frame
  // run one set. A core reset reloads the set at the core's first frame
  // start, and a lost tagged word leaves the set untaken, so after either
  // the next written start is tagged whatever its field, cancel or not.
  logic lost;
  logic start_write;
  logic top_start;
  logic tag_start;
  logic tag_lost;
  logic tag_made;
  logic tag_owed;

  assign start_write = pin_valid && pin_sof && !core_in_reset;
  assign top_start   = !interlaced_seen || !pin_field;
  assign tag_start   = start_write && request_seen && !tag_made
                    && (tag_owed || (top_start && !cancel_seen && !declined));
  assign tag_lost    = lost && fifo_data[84];

  // A request that is cancelled before its tag is declined, and no frame is
  // tagged for it unless a tag is owed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_made <= 1'b0;
      tag_owed <= 1'b0;
      declined <= 1'b0;
    end else begin
      tag_made <= request_seen && !core_in_reset && !tag_lost && (tag_made || tag_start);
      tag_owed <= request_seen && (core_in_reset || tag_lost || (tag_owed && !tag_start));
      declined <= request_seen && !core_in_reset && !tag_made && !tag_owed && !tag_start
               && (declined || cancel_seen);
    end
  end

  // ---------------------------------------------------------------------------
  // Frame start events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_toggle <= 1'b0;
      frame_field  <= 1'b0;
      frame_take   <= 1'b0;
    end else if (pin_valid && pin_sof) begin
      frame_toggle <= !frame_toggle;
      frame_field  <= pin_field;
      frame_take   <= tag_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Write or drop
  // ---------------------------------------------------------------------------

  // The FIFO refuses a write while it is full or flushing, so a word already
  // issued can still be lost. The stream then stops until the next vin_sof.
  logic running;
  logic issue;
  logic discard;
  logic passing;
  logic issued_running;
  logic drop_mark;
  logic dropped_since;

  assign lost    = fifo_wr && fifo_full;
  assign running = passing && !lost;
  assign issue   = pin_valid && !core_in_reset && (pin_sof || running);
  assign discard = pin_valid && !issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr        <= 1'b0;
      issued_running <= 1'b0;
      drop_mark      <= 1'b0;
      passing        <= 1'b0;
      dropped_since  <= 1'b1;
    end else begin
      fifo_wr        <= issue;
      issued_running <= running;
      drop_mark      <= discard;
      passing        <= !core_in_reset && (running || (pin_valid && pin_sof));
      dropped_since  <= !issue && (dropped_since || lost || drop_mark);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fifo_data <= {tag_start, dropped_since || lost || drop_mark, pin_field, pin_sof, pin_sol, pin_data};
    end
  end

  // ---------------------------------------------------------------------------
  // Dropped word count
  // ---------------------------------------------------------------------------

  // Each cycle drops at most one word, so the Gray count moves by one bit.
  logic [15:0] dropped_count;
  logic [15:0] dropped_next;

  assign dropped_next = dropped_count + 16'(drop_mark || lost);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= dropped_next;
    end
  end

  // The Gray count holds through a reset and clears at the release edge, its
  // only change of many bits. The fabric reads DROPPED as 0 until the cleared
  // count has settled there.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      dropped_gray <= dropped_next ^ (dropped_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Overflow event
  // ---------------------------------------------------------------------------

  // The FIFO sees a core reset up to a cycle before core_in_reset does. A loss
  // counts as an overflow only if the core stays out of reset for two more
  // cycles, so a core reset never raises the overflow flag.
  logic [1:0] overflow_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_check  <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      overflow_check <= {overflow_check[0] && !core_in_reset, lost && issued_running && !core_in_reset};
      if (overflow_check[1] && !core_in_reset) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

endmodule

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

  output logic        fifo_wr,
  output logic [83:0] fifo_data,
  input  logic        fifo_full,

  output logic        overflow_toggle,
  output logic [15:0] dropped_gray,
  output logic        frame_toggle,
  output logic        frame_field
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
  // Frame start events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_toggle <= 1'b0;
      frame_field  <= 1'b0;
    end else if (pin_valid && pin_sof) begin
      frame_toggle <= !frame_toggle;
      frame_field  <= pin_field;
    end
  end

  // ---------------------------------------------------------------------------
  // Write or drop
  // ---------------------------------------------------------------------------

  // The FIFO refuses a write while it is full or flushing, so a word already
  // issued can still be lost. The stream then stops until the next vin_sof.
  logic lost;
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
      fifo_data <= {dropped_since || lost || drop_mark, pin_field, pin_sof, pin_sol, pin_data};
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

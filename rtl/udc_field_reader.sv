// -----------------------------------------------------------------------------
// udc_field_reader.sv : requests one stored field and unpacks its pixels
// -----------------------------------------------------------------------------

module udc_field_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_in_reset,
  input  logic [11:0] in_width,

  input  logic        fr_start,
  input  logic [1:0]  fr_buffer,
  input  logic [11:0] fr_lines,
  output logic        fr_valid,
  input  logic        fr_ready,
  output logic [19:0] fr_data,

  output logic        cmd_req,
  output logic [1:0]  cmd_buffer,
  output logic [11:0] cmd_lines,
  output logic [11:0] cmd_width,
  input  logic        cmd_ack,

  output logic        fifo_rd,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] fifo_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        fifo_empty
);

  // ---------------------------------------------------------------------------
  // Command handshake
  // ---------------------------------------------------------------------------

  // Four-phase request to the memory domain. The command fields stay
  // constant while cmd_req is high, and a new request waits until the
  // acknowledge is seen low.
  logic ack_seen;
  logic start_pending;
  logic start_now;

  udc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_ack),
    .q     (ack_seen)
  );

  assign start_now = fr_start && !mem_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n || mem_in_reset) begin
      cmd_req       <= 1'b0;
      start_pending <= 1'b0;
    end else if (cmd_req) begin
      cmd_req       <= !ack_seen;
    end else if (start_now || start_pending) begin
      cmd_req       <= !ack_seen;
      start_pending <= ack_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now && !cmd_req) begin
      cmd_buffer <= fr_buffer;
      cmd_lines  <= fr_lines;
      cmd_width  <= in_width;
    end
  end

  // ---------------------------------------------------------------------------
  // Delivery
  // ---------------------------------------------------------------------------

  // SEEK drops words until the first word of the requested field (bit 62),
  // FILL supplies zeros while the memory side is in reset.
  typedef enum logic [1:0] {
    IDLE,
    SEEK,
    DATA,
    FILL
  } mode_t;

  mode_t       mode;
  logic [11:0] lines_left;
  logic [11:0] last_pixel;
  logic [11:0] pixel_count;
  logic [1:0]  slot;
  logic        produce_ready;
  logic        produce;
  logic [19:0] produced;
  logic        line_end;
  logic        word_end;

  assign produce  = produce_ready && ((mode == DATA && !fifo_empty) || mode == FILL);
  assign line_end = (pixel_count == last_pixel);
  assign word_end = line_end || (slot == 2'd2);

  always_comb begin
    case (slot)
      2'd0:    produced = fifo_data[19:0];
      2'd1:    produced = fifo_data[39:20];
      default: produced = fifo_data[59:40];
    endcase
    if (mode == FILL) begin
      produced = '0;
    end
  end

  always_comb begin
    case (mode)
      IDLE:    fifo_rd = !fifo_empty;
      SEEK:    fifo_rd = !fifo_empty && !fifo_data[62];
      DATA:    fifo_rd = produce && word_end;
      default: fifo_rd = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= IDLE;
    end else if (fr_start) begin
      if (fr_lines == 12'd0 || in_width == 12'd0) begin
        mode <= IDLE;
      end else if (mem_in_reset) begin
        mode <= FILL;
      end else begin
        mode <= SEEK;
      end
    end else if (mem_in_reset && (mode == SEEK || mode == DATA)) begin
      mode <= FILL;
    end else if (mode == SEEK && !fifo_empty && fifo_data[62]) begin
      mode <= DATA;
    end else if (produce && line_end && lines_left == 12'd1) begin
      mode <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_left  <= '0;
      pixel_count <= '0;
      slot        <= '0;
    end else if (fr_start) begin
      lines_left  <= fr_lines;
      pixel_count <= '0;
      slot        <= '0;
    end else if (produce) begin
      if (line_end) begin
        lines_left  <= lines_left - 12'd1;
        pixel_count <= '0;
        slot        <= '0;
      end else begin
        pixel_count <= pixel_count + 12'd1;
        slot        <= word_end ? 2'd0 : slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fr_start) begin
      last_pixel <= in_width - 12'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and skid
  // ---------------------------------------------------------------------------

  logic        skid_valid;
  logic [19:0] skid_data;
  logic        main_free;

  assign main_free     = !fr_valid || fr_ready;
  assign produce_ready = !skid_valid;

  // A field start drops pixels left over from a field that was cut short
  always_ff @(posedge clk) begin
    if (!rst_n || fr_start) begin
      fr_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      fr_valid   <= skid_valid || produce;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || produce;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      fr_data <= skid_valid ? skid_data : produced;
    end else if (produce) begin
      skid_data <= produced;
    end
  end

endmodule

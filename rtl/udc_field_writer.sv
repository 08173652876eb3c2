// -----------------------------------------------------------------------------
// udc_field_writer.sv : packs the live field into ring words
// -----------------------------------------------------------------------------

// A field opens with a header word (bit 62 set, buffer index in bits 1:0),
// sent as soon as fw_start arrives and the pixels of earlier fields have
// gone, so the memory side learns the buffer in order with the data and
// never waits for a pixel to open a field.
module udc_field_writer
  import udc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_in_reset,

  input  logic        fw_start,
  input  logic [1:0]  fw_buffer,
  input  logic        fw_valid,
  output logic        fw_ready,
  input  udc_pixel_t  fw_pixel,

  output logic        fifo_wr,
  output logic [63:0] fifo_data,
  input  logic        fifo_full
);

  // ---------------------------------------------------------------------------
  // Input skid
  // ---------------------------------------------------------------------------

  logic       accept;
  logic       skid_valid;
  udc_pixel_t skid_pixel;
  logic       pixel_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  udc_pixel_t pixel;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       pixel_take;

  assign accept      = fw_valid && fw_ready;
  assign pixel_valid = skid_valid || accept;
  assign pixel       = skid_valid ? skid_pixel : fw_pixel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      fw_ready   <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !pixel_take;
      fw_ready   <= pixel_take;
    end else begin
      skid_valid <= accept && !pixel_take;
      fw_ready   <= !(accept && !pixel_take);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && accept) begin
      skid_pixel <= fw_pixel;
    end
  end

  // ---------------------------------------------------------------------------
  // Field control
  // ---------------------------------------------------------------------------

  // Pixels are dropped from a memory reset until the next field start, and
  // from a core reset until the first one.
  logic       discard;
  logic       start_now;
  logic       header_pending;
  logic       header_due;
  logic       header_load;
  logic [1:0] header_buffer;
  logic       word_valid;
  logic       word_drain;
  logic       word_free;
  logic       sof_owed;
  logic       pixel_old;

  // A field cut short can still have pixels on their way when the next
  // field starts. Each field's first pixel is its frame start, so a pixel
  // without sof, or any pixel while the last header still waits for its
  // frame start, belongs to an earlier field and goes ahead of the header.
  assign start_now   = fw_start && !mem_in_reset;
  assign header_due  = start_now || header_pending;
  assign word_drain  = word_valid && (discard || !fifo_full);
  assign word_free   = !word_valid || word_drain;
  assign pixel_old   = pixel_valid && (!pixel.sof || sof_owed);
  assign header_load = header_due && word_free && !pixel_old;
  assign pixel_take  = pixel_valid && word_free && (!header_due || pixel_old);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard        <= 1'b1;
      header_pending <= 1'b0;
    end else if (mem_in_reset) begin
      discard        <= 1'b1;
      header_pending <= 1'b0;
    end else begin
      discard        <= discard && !start_now;
      header_pending <= header_due && !header_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_owed <= 1'b0;
    end else if (header_load) begin
      sof_owed <= 1'b1;
    end else if (pixel_take && pixel.sof) begin
      sof_owed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      header_buffer <= fw_buffer;
    end
  end

  // ---------------------------------------------------------------------------
  // Word packing
  // ---------------------------------------------------------------------------

  logic [1:0] slot;
  logic       word_done;

  assign word_done = pixel_take && (slot == 2'd2 || pixel.eol);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      slot       <= '0;
    end else begin
      word_valid <= header_load || word_done || (word_valid && !word_drain);
      if (header_load || word_done) begin
        slot <= '0;
      end else if (pixel_take) begin
        slot <= slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      fifo_data[1:0]   <= fw_start ? fw_buffer : header_buffer;
      fifo_data[63:62] <= 2'b01;
    end else if (pixel_take) begin
      case (slot)
        2'd0:    fifo_data[19:0]  <= pixel.data;
        2'd1:    fifo_data[39:20] <= pixel.data;
        default: fifo_data[59:40] <= pixel.data;
      endcase
      if (slot == 2'd0) begin
        fifo_data[60]    <= pixel.sol;
        fifo_data[63:62] <= 2'b00;
      end
      fifo_data[61] <= pixel.eol;
    end
  end

  assign fifo_wr = word_valid && !discard && !fifo_full;

endmodule

// -----------------------------------------------------------------------------
// udc_vscale_word.sv : word registers beside one vertical line bank
// -----------------------------------------------------------------------------

module udc_vscale_word (
  input  logic         clk,
  input  logic         rst_n,

  // Access for the next cycle
  input  logic         access_write,
  input  logic         access_read,
  input  logic         access_local,
  input  logic [7:0]   access_address,

  // Bank port
  output logic         sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_address,
  output logic [255:0] sram_wdata,
  input  logic [255:0] sram_rdata,

  // Line writer
  input  logic         pixel_load,
  input  logic [3:0]   pixel_slot,
  input  logic [19:0]  pixel_data,

  // Word register and serializer
  input  logic         word_load,
  input  logic         word_zero,
  input  logic         hold_load,
  input  logic         serial_clear,
  input  logic         serial_step,
  input  logic         serial_wrap,
  output logic [19:0]  serial_pixel,

  // Partial-sum accumulator
  input  logic         sum_rotate,
  input  logic         sum_close,
  input  logic [15:0]  sum_luma,
  input  logic [15:0]  sum_chroma
);

  logic         sram_local;
  logic         capture;
  logic [255:0] next_word;
  logic [255:0] current_word;
  logic [19:0]  hold_pixel;
  logic [11:0]  slot_select;
  logic         hold_select;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      sram_local  <= 1'b0;
      capture     <= 1'b0;
    end else begin
      sram_enable <= access_write || access_read;
      sram_write  <= access_write;
      sram_local  <= access_local;
      capture     <= sram_enable && !sram_write && sram_local;
    end
  end

  always_ff @(posedge clk) begin
    if (access_write || access_read) begin
      sram_address <= access_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (capture) begin
      next_word <= sram_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulator head
  // ---------------------------------------------------------------------------

  logic signed [16:0] luma_total;
  logic signed [16:0] chroma_total;
  logic        [15:0] luma_saturated;
  logic        [15:0] chroma_saturated;
  logic       [255:0] rotated_word;

  assign luma_total   = $signed({current_word[15], current_word[15:0]}) + $signed({sum_luma[15], sum_luma});
  assign chroma_total = $signed({current_word[31], current_word[31:16]}) + $signed({sum_chroma[15], sum_chroma});

  always_comb begin
    luma_saturated   = luma_total[15:0];
    chroma_saturated = chroma_total[15:0];
    if (luma_total[16] != luma_total[15]) begin
      luma_saturated = luma_total[16] ? 16'h8000 : 16'h7fff;
    end
    if (chroma_total[16] != chroma_total[15]) begin
      chroma_saturated = chroma_total[16] ? 16'h8000 : 16'h7fff;
    end
  end

  assign rotated_word = {chroma_saturated, luma_saturated, current_word[255:32]};

  // ---------------------------------------------------------------------------
  // Word registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (sum_rotate) begin
      current_word <= rotated_word;
    end else if (word_load) begin
      current_word <= word_zero ? '0 : next_word;
    end
  end

  // The last pixel of a word waits here while the next word moves up, so the
  // word register loads on registered conditions only.
  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_pixel <= current_word[239:220];
    end
  end

  // One-hot slot kept beside each bank, so the pixel select needs no decoder
  // and the slot count does not fan out across the bank row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_select <= 12'd1;
      hold_select <= 1'b0;
    end else if (serial_clear) begin
      slot_select <= 12'd1;
      hold_select <= 1'b0;
    end else begin
      if (serial_step && serial_wrap) begin
        slot_select <= 12'd1;
      end else if (serial_step) begin
        slot_select <= {slot_select[10:0], 1'b0};
      end
      if (hold_load && !serial_step) begin
        hold_select <= 1'b1;
      end else if (serial_step && serial_wrap) begin
        hold_select <= 1'b0;
      end
    end
  end

  logic [19:0] serial_next;

  always_comb begin
    serial_next = '0;
    for (int slot = 0; slot < 12; slot++) begin
      serial_next = serial_next | (current_word[20 * slot +: 20] & {20{slot_select[slot]}});
    end
    if (hold_select) begin
      serial_next = hold_pixel;
    end
  end

  // The pixel is registered here, beside the bank, and crosses to the filter
  // in a cycle of its own.
  always_ff @(posedge clk) begin
    serial_pixel <= serial_next;
  end

  // The last sum of a word goes to the write register while the next word
  // moves up, so the accumulator never waits for the port.
  always_ff @(posedge clk) begin
    if (sum_close) begin
      sram_wdata <= rotated_word;
    end else if (pixel_load) begin
      for (int slot = 0; slot < 12; slot++) begin
        if (pixel_slot == 4'(slot)) begin
          sram_wdata[20 * slot +: 20] <= pixel_data;
        end
      end
    end
  end

endmodule

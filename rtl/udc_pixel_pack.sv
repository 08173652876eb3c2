// -----------------------------------------------------------------------------
// udc_pixel_pack.sv : output pixels to output FIFO words
// -----------------------------------------------------------------------------

module udc_pixel_pack
  import udc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  udc_pixel_t  in_pixel,
  input  logic        in_field,
  input  logic        in_switch,

  output logic [83:0] fifo_data,
  input  logic        fifo_full,
  output logic        fifo_wr
);

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic       skid_valid;
  udc_pixel_t skid_pixel;
  logic       skid_field;

  logic       pixel_valid;
  udc_pixel_t pixel;
  logic       pixel_field;
  logic       take;

  assign pixel_valid = skid_valid || (in_valid && in_ready);
  assign pixel       = skid_valid ? skid_pixel : in_pixel;
  assign pixel_field = skid_valid ? skid_field : in_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      skid_valid <= pixel_valid && !take;
      in_ready   <= !(pixel_valid && !take);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_pixel <= in_pixel;
      skid_field <= in_field;
    end
  end

  // ---------------------------------------------------------------------------
  // Word assembly
  // ---------------------------------------------------------------------------

  // A line start always opens a new word, so a word cut short by a reset of
  // the pull side never shifts the pixels of the following lines.
  logic [59:0] gathered;
  logic [1:0]  gathered_count;
  logic        gathered_sol;
  logic        gathered_sof;
  logic        gathered_field;
  logic        switch_pending;
  logic [1:0]  slot;
  logic        completes;
  logic        drained;

  assign slot      = pixel.sol ? 2'd0 : gathered_count;
  assign drained   = !fifo_wr || !fifo_full;
  assign completes = (slot == 2'd3);
  assign take      = pixel_valid && (!completes || drained);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gathered_count <= '0;
      switch_pending <= 1'b0;
    end else begin
      if (take) begin
        gathered_count <= slot + 2'd1;
      end
      if (take && completes && gathered_sof) begin
        switch_pending <= in_switch;
      end else if (in_switch) begin
        switch_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    // Each slot is written under its own compare. A variable part-select as
    // the target becomes a negative-offset shift in the Yosys netlist, which
    // a Verilator build reads as wholly out of range.
    for (int index = 0; index < 3; index++) begin
      if (take && slot == 2'(index)) begin
        gathered[20 * index +: 20] <= pixel.data;
      end
    end

    if (take && slot == 2'd0) begin
      gathered_sol   <= pixel.sol;
      gathered_sof   <= pixel.sof;
      gathered_field <= pixel_field;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO word
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr <= 1'b0;
    end else if (take && completes) begin
      fifo_wr <= 1'b1;
    end else if (drained) begin
      fifo_wr <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && completes) begin
      fifo_data <= {gathered_sof && (switch_pending || in_switch), gathered_field, gathered_sof, gathered_sol,
                    pixel.data, gathered};
    end
  end

endmodule

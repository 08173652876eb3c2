// -----------------------------------------------------------------------------
// udc_blend.sv : motion-weighted mix of weave and interpolated pixels
// -----------------------------------------------------------------------------

module udc_blend (
  input  logic        clk,

  input  logic        bypass,
  input  logic [19:0] weave,
  input  logic [19:0] interp,
  input  logic [3:0]  motion,

  output logic [19:0] out_data
);

  // Weight and differences
  logic [4:0]         weight;
  logic signed [10:0] luma_step;
  logic signed [10:0] chroma_step;
  logic [19:0]        weave_s6;

  always_ff @(posedge clk) begin
    if (bypass) begin
      weight <= 5'd0;
    end else if (motion == 4'd15) begin
      weight <= 5'd16;
    end else begin
      weight <= {1'b0, motion};
    end
    luma_step   <= $signed({1'b0, interp[9:0]}) - $signed({1'b0, weave[9:0]});
    chroma_step <= $signed({1'b0, interp[19:10]}) - $signed({1'b0, weave[19:10]});
    weave_s6    <= weave;
  end

  // Products
  logic signed [16:0] luma_product;
  logic signed [16:0] chroma_product;
  logic [19:0]        weave_s7;

  always_ff @(posedge clk) begin
    luma_product   <= luma_step * $signed({1'b0, weight});
    chroma_product <= chroma_step * $signed({1'b0, weight});
    weave_s7       <= weave_s6;
  end

  // Sum and round, never negative and never above 1023
  logic [9:0] luma_out;
  logic [9:0] chroma_out;

  assign luma_out   = 10'(($signed({3'b0, weave_s7[9:0], 4'd8}) + luma_product) >>> 4);
  assign chroma_out = 10'(($signed({3'b0, weave_s7[19:10], 4'd8}) + chroma_product) >>> 4);

  always_ff @(posedge clk) begin
    out_data <= {chroma_out, luma_out};
  end

endmodule

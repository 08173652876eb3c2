// -----------------------------------------------------------------------------
// udc_phase_acc.sv : fixed-point position accumulator for the scalers
// -----------------------------------------------------------------------------

module udc_phase_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        advance,
  input  logic [31:0] init,
  input  logic [29:0] step,
  output logic [36:0] position
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (start) begin
      position <= {{5{init[31]}}, init};
    end else if (advance) begin
      position <= position + {7'd0, step};
    end
  end

endmodule

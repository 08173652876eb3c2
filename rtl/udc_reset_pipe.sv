// -----------------------------------------------------------------------------
// udc_reset_pipe.sv : local copy of a domain reset for one unit
// -----------------------------------------------------------------------------

module udc_reset_pipe (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  // Each unit takes its reset from its own register placed beside it, so the
  // synchronizer drives a few registers across the die instead of thousands
  // of flops. The copies are kept apart, since merged they would be one net
  // again.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_n <= rst_in_n;
  end

endmodule

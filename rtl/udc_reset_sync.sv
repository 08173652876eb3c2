// -----------------------------------------------------------------------------
// udc_reset_sync.sv : reset level synchronizer for one domain
// -----------------------------------------------------------------------------

// No ASAP7 scan flop has an asynchronous reset, so the pin level is
// synchronized like any other signal and used as a synchronous reset.
// Assertion therefore needs the domain clock to run for two cycles.
module udc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_pin_n};
  end

  assign rst_n = stage[1];

endmodule

// -----------------------------------------------------------------------------
// udc_deint_skid.sv : two-entry skid buffer with registered ready
// -----------------------------------------------------------------------------

module udc_deint_skid #(
  parameter int WIDTH = 20
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             advance;

  // A flush is not hidden from out_valid, to keep it off the reader's issue
  // decision. The reader never takes a word in the cycle of a flush.
  assign in_ready  = !spare_valid;
  assign out_valid = head_valid;
  assign accept    = in_valid && !spare_valid;
  assign advance   = !head_valid || out_ready;

  // Control, a flush drops the words held and one accepted meanwhile
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      head_valid  <= spare_valid || accept;
      spare_valid <= 1'b0;
    end else if (accept) begin
      spare_valid <= 1'b1;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (advance) begin
      if (spare_valid) begin
        out_data <= spare_data;
      end else if (accept) begin
        out_data <= in_data;
      end
    end else if (accept) begin
      spare_data <= in_data;
    end
  end

endmodule

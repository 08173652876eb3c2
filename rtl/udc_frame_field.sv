// -----------------------------------------------------------------------------
// udc_frame_field.sv : input field parity carried to the output frame
// -----------------------------------------------------------------------------

module udc_frame_field (
  input  logic clk,
  input  logic rst_n,
  input  logic push_frame,
  input  logic push_field,
  input  logic pull_load,
  output logic pull_field
);

  // Up to four frames may be open between the push and pull sides
  logic [3:0] field;
  logic [1:0] push_index;
  logic [1:0] pull_index;

  always_ff @(posedge clk) begin
    if (push_frame) begin
      field[push_index] <= push_field;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_index <= '0;
      pull_index <= '0;
      pull_field <= 1'b0;
    end else begin
      if (push_frame) begin
        push_index <= push_index + 2'd1;
      end

      if (pull_load) begin
        pull_field <= field[pull_index];
        pull_index <= pull_index + 2'd1;
      end
    end
  end

endmodule

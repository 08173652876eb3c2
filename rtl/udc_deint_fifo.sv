// -----------------------------------------------------------------------------
// udc_deint_fifo.sv : output FIFO with registered head
// -----------------------------------------------------------------------------

// The writer never checks for space. The deinterlacer issues an output pixel
// only while fewer than DEPTH + 1 are in flight or stored.
module udc_deint_fifo #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             write,
  input  logic [WIDTH-1:0] write_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   memory [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [COUNT-1:0]   count;
  logic               load;

  assign load = (count != '0) && (!out_valid || out_ready);

  // Pointers and head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      out_valid     <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count     <= count + COUNT'(write) - COUNT'(load);
      out_valid <= load || (out_valid && !out_ready);
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (write) begin
      memory[write_pointer] <= write_data;
    end
    if (load) begin
      out_data <= memory[read_pointer];
    end
  end

endmodule

// -----------------------------------------------------------------------------
// udc_ring_buffer.sv : 128-word SRAM FIFO of one field stream
// -----------------------------------------------------------------------------

// The macro has a single port, so the fill side owns even cycles and the
// drain side odd cycles. Each side therefore moves at most one word every
// two memory clocks.
module udc_ring_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        push_valid,
  output logic        push_ready,
  input  logic [63:0] push_data,

  output logic        pop_valid,
  input  logic        pop_ready,
  output logic [63:0] pop_data,

  output logic [7:0]  used
);

  // ---------------------------------------------------------------------------
  // Slots and pointers
  // ---------------------------------------------------------------------------

  logic       drain_slot;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic       push;
  logic       read_issue;
  logic [1:0] read_pipe;
  logic       main_valid;
  logic       spare_valid;
  logic [2:0] staged;

  assign push_ready = !drain_slot && !used[7] && !flush;
  assign push       = push_valid && push_ready;

  // Two staging words cover the two-cycle read latency
  assign staged     = 3'(main_valid) + 3'(spare_valid) + 3'(read_pipe[0]) + 3'(read_pipe[1]);
  assign read_issue = drain_slot && (used != 8'd0) && (staged < 3'd2) && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      drain_slot    <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
      read_pipe     <= '0;
    end else begin
      drain_slot    <= !drain_slot;
      write_pointer <= write_pointer + 7'(push);
      read_pointer  <= read_pointer + 7'(read_issue);
      used          <= used + 8'(push) - 8'(read_issue);
      read_pipe     <= {read_pipe[0], read_issue};
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM
  // ---------------------------------------------------------------------------

  logic        sram_ce;
  logic        sram_we;
  logic [6:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= push || read_issue;
      sram_we <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push || read_issue) begin
      sram_addr <= push ? write_pointer : read_pointer;
    end
    if (push) begin
      sram_wdata <= push_data;
    end
  end

  udc_sram_128x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Staging
  // ---------------------------------------------------------------------------

  logic        capture;
  logic        pop;
  logic        main_after_pop;
  logic [63:0] spare_word;

  assign capture        = read_pipe[1];
  assign pop            = main_valid && pop_ready;
  assign main_after_pop = pop ? spare_valid : main_valid;
  assign pop_valid      = main_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      main_valid  <= main_after_pop || capture;
      spare_valid <= (pop ? 1'b0 : spare_valid) || (capture && main_after_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && spare_valid) begin
      pop_data <= spare_word;
    end else if (capture && !main_after_pop) begin
      pop_data <= sram_rdata;
    end
    if (capture && main_after_pop) begin
      spare_word <= sram_rdata;
    end
  end

endmodule

// -----------------------------------------------------------------------------
// udc_async_fifo.sv : dual-clock FIFO with Gray pointers
// -----------------------------------------------------------------------------

module udc_async_fifo #(
  parameter int WIDTH      = 84,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR   = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  // ---------------------------------------------------------------------------
  // Reset status crossings
  // ---------------------------------------------------------------------------

  // Each side stays flushed while the other side is in reset. A reset must
  // therefore last at least three cycles of the other side's clock, or the
  // other side may keep pointers that no longer match.
  logic rd_running_at_wr;
  logic wr_running_at_rd;
  logic wr_flush;
  logic rd_flush;

  udc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_rd_running (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_rst_n),
    .q     (rd_running_at_wr)
  );

  udc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_wr_running (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_rst_n),
    .q     (wr_running_at_rd)
  );

  assign wr_flush = !wr_rst_n || !rd_running_at_wr;
  assign rd_flush = !rd_rst_n || !wr_running_at_rd;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic [PTR-1:0] wr_binary;
  logic [PTR-1:0] wr_gray;
  logic [PTR-1:0] rd_gray_at_wr;
  logic [PTR-1:0] wr_binary_next;
  logic [PTR-1:0] wr_gray_next;
  logic [PTR-1:0] full_pattern;
  logic           full_seen;
  logic           wr_accept;

  // Full also covers the first flush cycle, so a writer never loses a word
  // without seeing wr_full.
  assign wr_full        = full_seen || wr_flush;
  assign wr_accept      = wr_en && !wr_full;
  assign wr_binary_next = wr_binary + PTR'(wr_accept);
  assign wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);
  assign full_pattern   = {~rd_gray_at_wr[PTR-1:PTR-2], rd_gray_at_wr[PTR-3:0]};

  always_ff @(posedge wr_clk) begin
    if (wr_flush) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      full_seen <= 1'b1;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_gray_next;
      full_seen <= (wr_gray_next == full_pattern);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer crossings
  // ---------------------------------------------------------------------------

  logic [PTR-1:0] wr_gray_at_rd;
  logic [PTR-1:0] rd_gray;

  for (genvar bit_index = 0; bit_index < PTR; bit_index++) begin : g_pointer_sync
    udc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_rd_pointer (
      .clk   (wr_clk),
      .rst_n (!wr_flush),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_at_wr[bit_index])
    );

    udc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_wr_pointer (
      .clk   (rd_clk),
      .rst_n (!rd_flush),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_at_rd[bit_index])
    );
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic [PTR-1:0] rd_binary;
  logic [PTR-1:0] rd_binary_next;
  logic           head_valid;
  logic           stored_words;
  logic           head_load;

  assign stored_words   = (rd_gray != wr_gray_at_rd);
  assign head_load      = stored_words && (!head_valid || rd_en);
  assign rd_binary_next = rd_binary + PTR'(head_load);

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      rd_binary  <= '0;
      rd_gray    <= '0;
      head_valid <= 1'b0;
    end else begin
      rd_binary  <= rd_binary_next;
      rd_gray    <= rd_binary_next ^ (rd_binary_next >> 1);
      head_valid <= head_load || (head_valid && !rd_en);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (head_load) begin
      rd_data <= storage[rd_binary[DEPTH_LOG2-1:0]];
    end
  end

  assign rd_empty = !head_valid;

endmodule

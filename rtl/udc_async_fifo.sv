// -----------------------------------------------------------------------------
// udc_async_fifo.sv : dual-clock FIFO with Gray pointers
// -----------------------------------------------------------------------------

module udc_async_fifo #(
  parameter int WIDTH         = 84,
  parameter int DEPTH_LOG2    = 4,
  parameter bit FLUSH_DISCARD = 1'b0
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
  // Reset crossings
  // ---------------------------------------------------------------------------

  // A side in its own reset holds its pointers until the other side has taken
  // the reset, then clears them. It ignores the other side's pointer until
  // the acknowledge has fallen again, since by then the other side has
  // cleared too. A reset of any length that its own clock samples therefore
  // flushes both sides.
  logic wr_waiting;
  logic wr_taken;
  logic wr_acknowledged;
  logic wr_reset_at_rd;
  logic rd_waiting;
  logic rd_taken;
  logic rd_acknowledged;
  logic rd_reset_at_wr;
  logic wr_hold;
  logic wr_clear;
  logic wr_ignore;
  logic rd_hold;
  logic rd_clear;
  logic rd_ignore;

  /* verilator lint_off PINCONNECTEMPTY */
  udc_reset_cross #(.DST_RESET_VALUE(1'b0)) u_wr_reset (
    .src_clk          (wr_clk),
    .src_rst_n        (wr_rst_n),
    .src_waiting      (wr_waiting),
    .src_taken        (wr_taken),
    .src_acknowledged (wr_acknowledged),
    .src_request      (),
    .dst_clk          (rd_clk),
    .dst_rst_n        (rd_rst_n),
    .dst_in_reset     (wr_reset_at_rd)
  );

  udc_reset_cross #(.DST_RESET_VALUE(1'b0)) u_rd_reset (
    .src_clk          (rd_clk),
    .src_rst_n        (rd_rst_n),
    .src_waiting      (rd_waiting),
    .src_taken        (rd_taken),
    .src_acknowledged (rd_acknowledged),
    .src_request      (),
    .dst_clk          (wr_clk),
    .dst_rst_n        (wr_rst_n),
    .dst_in_reset     (rd_reset_at_wr)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign wr_hold   = wr_waiting;
  assign wr_clear  = wr_taken || rd_reset_at_wr;
  assign wr_ignore = wr_acknowledged || rd_reset_at_wr;
  assign rd_hold   = rd_waiting;
  assign rd_clear  = rd_taken || wr_reset_at_rd;
  assign rd_ignore = rd_acknowledged || wr_reset_at_rd;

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
  logic           wr_stop;
  logic           wr_accept;

  // With FLUSH_DISCARD the write side takes and drops words while the read
  // side is in reset, so the writer keeps its pace. Otherwise it reads full
  // then, and the writer counts or waits.
  assign wr_stop        = full_seen || wr_hold || wr_clear;
  assign wr_full        = FLUSH_DISCARD ? (full_seen || wr_hold) && !wr_clear : wr_stop;
  assign wr_accept      = wr_en && !wr_stop;
  assign wr_binary_next = wr_binary + PTR'(wr_accept);
  assign wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);
  assign full_pattern   = {~rd_gray_at_wr[PTR-1:PTR-2], rd_gray_at_wr[PTR-3:0]};

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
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
      .rst_n (!wr_ignore),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_at_wr[bit_index])
    );

    udc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_wr_pointer (
      .clk   (rd_clk),
      .rst_n (!rd_ignore),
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
  assign head_load      = stored_words && (!head_valid || rd_en) && !rd_hold && !rd_clear;
  assign rd_binary_next = rd_binary + PTR'(head_load);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary  <= '0;
      rd_gray    <= '0;
      head_valid <= 1'b0;
    end else begin
      rd_binary  <= rd_binary_next;
      rd_gray    <= rd_binary_next ^ (rd_binary_next >> 1);
      head_valid <= head_load || (head_valid && !rd_en && !rd_hold);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (head_load) begin
      rd_data <= storage[rd_binary[DEPTH_LOG2-1:0]];
    end
  end

  assign rd_empty = !head_valid;

endmodule

// -----------------------------------------------------------------------------
// udc_deint_queue.sv : two-word prefetch and pixel serializer
// -----------------------------------------------------------------------------

// The two word registers are used in turn, so that releasing a word moves a
// pointer instead of a whole word. The issue decision drives pop and stays off
// the enables of the wide registers. Words left over from a line cut short are
// hidden in the start cycle and dropped by the start.
module udc_deint_queue #(
  parameter int PIXEL  = 20,
  parameter int PIXELS = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    start,
  input  logic [11:0]             width,
  output logic                    busy,

  output logic                    read,
  output logic [7:0]              read_address,
  input  logic                    read_blocked,
  input  logic                    fill,
  input  logic [PIXEL*PIXELS-1:0] fill_word,

  output logic                    head_valid,
  output logic [PIXEL-1:0]        head_pixel,
  input  logic                    pop,
  input  logic                    pop_last
);

  localparam int WORD = PIXEL * PIXELS;
  localparam int SLOT = $clog2(PIXELS);

  logic [WORD-1:0] words [2];
  logic            fill_pointer;
  logic            head_pointer;
  logic [1:0]      stored;
  logic [1:0]      inflight;
  logic [11:0]     remaining;
  logic [SLOT-1:0] slot;
  logic            release_word;

  // Fetch ahead
  assign read         = (remaining != '0) && (stored + inflight < 2'd2) && !read_blocked;
  assign busy         = inflight != 2'd0;
  assign head_valid   = (stored != 2'd0) && !start;
  assign head_pixel   = words[head_pointer][slot*PIXEL +: PIXEL];
  assign release_word = pop && ((slot == SLOT'(PIXELS - 1)) || pop_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      inflight  <= 2'd0;
    end else begin
      if (start) begin
        remaining <= width;
      end else if (read) begin
        remaining <= (remaining > 12'(PIXELS)) ? remaining - 12'(PIXELS) : '0;
      end
      inflight <= inflight + 2'(read) - 2'(fill);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_address <= 8'd0;
    end else if (read) begin
      read_address <= read_address + 8'd1;
    end
  end

  // Word pointers and serializer
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fill_pointer <= 1'b0;
      head_pointer <= 1'b0;
      stored       <= 2'd0;
      slot         <= '0;
    end else begin
      if (fill) begin
        fill_pointer <= !fill_pointer;
      end
      if (release_word) begin
        head_pointer <= !head_pointer;
        slot         <= '0;
      end else if (pop) begin
        slot <= slot + 1'b1;
      end
      stored <= stored + 2'(fill) - 2'(release_word);
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      words[fill_pointer] <= fill_word;
    end
  end

endmodule

// -----------------------------------------------------------------------------
// udc_async_fifo_tb.sv : dual-clock FIFO order, loss and reset check
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module udc_async_fifo_tb;

  parameter int WIDTH         = 84;
  parameter int DEPTH_LOG2    = 4;
  parameter bit FLUSH_DISCARD = 1'b0;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  real wr_period = 6.734;
  real rd_period = 0.941176;
  int  words     = 20000;
  int  seed      = 1;

  logic wr_clk   = 1'b0;
  logic rd_clk   = 1'b0;
  logic wr_rst_n = 1'b0;
  logic rd_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("wr_period=%f", wr_period));
    void'($value$plusargs("rd_period=%f", rd_period));
    void'($value$plusargs("words=%d", words));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  initial begin
    #(0.37);
    forever #(wr_period / 2.0) wr_clk = !wr_clk;
  end

  initial begin
    forever #(rd_period / 2.0) rd_clk = !rd_clk;
  end

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic             wr_en = 1'b0;
  logic [WIDTH-1:0] wr_data;
  logic             wr_full;
  logic             rd_en = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             rd_empty;

  udc_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .FLUSH_DISCARD(FLUSH_DISCARD)) u_dut (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_empty (rd_empty)
  );

  function automatic logic [WIDTH-1:0] pattern(input logic [31:0] sequence_number);
    logic [95:0] wide;
    wide = {sequence_number ^ 32'hA5A5_A5A5, sequence_number * 32'h9E37_79B1, sequence_number};
    return wide[WIDTH-1:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------------

  int          errors      = 0;
  int          write_odds  = 50;
  int          read_odds   = 50;
  logic [31:0] next_write  = 32'd1;
  int          full_cycles = 0;
  int          writes      = 0;
  logic        writing     = 1'b1;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  always @(posedge wr_clk) begin
    if (wr_rst_n && wr_en && !wr_full) begin
      next_write <= next_write + 32'd1;
      writes     <= writes + 1;
    end
    if (wr_rst_n && wr_full) begin
      full_cycles <= full_cycles + 1;
    end
    #(0.05);
    wr_en   = writing && wr_rst_n && (($urandom % 100) < write_odds);
    wr_data = pattern(next_write);
  end

  // ---------------------------------------------------------------------------
  // Reader
  // ---------------------------------------------------------------------------

  // Words lost to a flush show up as a forward jump, which is allowed only
  // when a reset happened since the previous read.
  logic [31:0] last_read    = 32'd0;
  logic        reset_seen   = 1'b1;
  real         settle_time  = 0.0;
  int          reads        = 0;
  int          jumps        = 0;
  int          empty_cycles = 0;

  always @(posedge rd_clk) begin
    logic [31:0] got;
    if (rd_rst_n && rd_en && !rd_empty) begin
      got = rd_data[31:0];
      if (rd_data !== pattern(got)) begin
        fail($sformatf("corrupt word %h", rd_data));
      end else if (got <= last_read) begin
        fail($sformatf("word %0d after %0d", got, last_read));
      end else if (got >= next_write) begin
        fail($sformatf("word %0d never written", got));
      end else if (got != last_read + 32'd1) begin
        if (reset_seen) begin
          jumps++;
        end else begin
          fail($sformatf("words %0d to %0d lost without a reset", last_read + 1, got - 1));
        end
      end
      last_read = got;
      if ($realtime > settle_time) begin
        reset_seen = 1'b0;
      end
      reads++;
    end
    if (rd_rst_n && rd_empty) begin
      empty_cycles++;
    end
    #(0.05);
    rd_en = rd_rst_n && (($urandom % 100) < read_odds);
  end

  // ---------------------------------------------------------------------------
  // Flush checks
  // ---------------------------------------------------------------------------

  // While one side is in reset, the other must report empty, or full (taking
  // and dropping words instead with FLUSH_DISCARD), within three of its own
  // cycles out of its own reset from the first edge at which the side in
  // reset samples it, and hold it until the reset ends.
  logic wr_reset_sampled     = 1'b0;
  logic rd_reset_sampled     = 1'b0;
  int   wr_reset_seen_cycles = 0;
  int   rd_reset_seen_cycles = 0;

  always @(posedge wr_clk) begin
    wr_reset_sampled = !wr_rst_n;
  end

  always @(posedge rd_clk) begin
    rd_reset_sampled = !rd_rst_n;
  end

  always @(posedge wr_clk) begin
    rd_reset_seen_cycles = (rd_rst_n || !rd_reset_sampled || !wr_rst_n) ? 0 : rd_reset_seen_cycles + 1;
    if (wr_rst_n && rd_reset_seen_cycles > 3 && wr_full != !FLUSH_DISCARD) begin
      fail($sformatf("write side full %b while the read side is in reset", wr_full));
    end
    if (wr_rst_n && (wr_full === 1'bx || wr_en === 1'bx)) begin
      fail("unknown on the write side");
    end
  end

  always @(posedge rd_clk) begin
    wr_reset_seen_cycles = (wr_rst_n || !wr_reset_sampled || !rd_rst_n) ? 0 : wr_reset_seen_cycles + 1;
    if (rd_rst_n && wr_reset_seen_cycles > 3 && !rd_empty) begin
      fail("read side not empty while the write side is in reset");
    end
    if (rd_rst_n && rd_empty === 1'bx) begin
      fail("unknown on the read side");
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  real slow_period;
  int  wr_resets = 0;
  int  rd_resets = 0;
  int  wr_pulses = 0;
  int  rd_pulses = 0;

  task automatic traffic(input int cycles);
    repeat (cycles / 4) begin
      write_odds = 10 + ($urandom % 91);
      read_odds  = 10 + ($urandom % 91);
      #(slow_period * 4.0);
    end
  endtask

  initial begin
    #(0.01);
    slow_period = (wr_period > rd_period) ? wr_period : rd_period;
    #(slow_period * 5.0);
    @(posedge wr_clk);
    wr_rst_n = 1'b1;
    @(posedge rd_clk);
    rd_rst_n = 1'b1;

    while (writes < words) begin
      traffic(200);

      // write side reset alone, mid-stream
      @(posedge wr_clk);
      #(0.02);
      wr_rst_n    = 1'b0;
      reset_seen  = 1'b1;
      settle_time = 1.0e12;
      wr_resets++;
      #(slow_period * (3.0 + ($urandom % 8)));
      @(posedge wr_clk);
      #(0.02);
      wr_rst_n    = 1'b1;
      settle_time = $realtime + slow_period * 4.0;

      traffic(200);

      // read side reset alone, mid-stream
      @(posedge rd_clk);
      #(0.02);
      rd_rst_n    = 1'b0;
      reset_seen  = 1'b1;
      settle_time = 1.0e12;
      rd_resets++;
      #(slow_period * (3.0 + ($urandom % 8)));
      @(posedge rd_clk);
      #(0.02);
      rd_rst_n    = 1'b1;
      settle_time = $realtime + slow_period * 4.0;

      traffic(200);

      // write side reset of exactly two write cycles, the shortest a domain
      // reset may be, at a random phase of the read clock
      @(posedge wr_clk);
      #(0.02);
      wr_rst_n    = 1'b0;
      reset_seen  = 1'b1;
      settle_time = 1.0e12;
      wr_pulses++;
      repeat (2) @(posedge wr_clk);
      #(0.02);
      wr_rst_n    = 1'b1;
      settle_time = $realtime + slow_period * 8.0;

      traffic(200);

      // read side reset of exactly two read cycles
      @(posedge rd_clk);
      #(0.02);
      rd_rst_n    = 1'b0;
      reset_seen  = 1'b1;
      settle_time = 1.0e12;
      rd_pulses++;
      repeat (2) @(posedge rd_clk);
      #(0.02);
      rd_rst_n    = 1'b1;
      settle_time = $realtime + slow_period * 8.0;
    end

    // drain: every word written after the last reset must arrive
    traffic(100);
    writing   = 1'b0;
    read_odds = 100;
    #(slow_period * 60.0);
    if (last_read != next_write - 32'd1) begin
      fail($sformatf("drain ended at word %0d of %0d", last_read, next_write - 1));
    end
    if (full_cycles == 0 || empty_cycles == 0) begin
      fail($sformatf("full seen %0d cycles, empty seen %0d cycles", full_cycles, empty_cycles));
    end

    $display("udc_async_fifo_tb: %0d x %0d, discard %0d, write %0.3f ns, read %0.3f ns: %0d writes, %0d reads, %0d resets and %0d two-cycle resets per side, %0d flush gaps, full %0d cycles, empty %0d cycles",
             1 << DEPTH_LOG2, WIDTH, FLUSH_DISCARD, wr_period, rd_period, writes, reads, wr_resets, wr_pulses, jumps,
             full_cycles, empty_cycles);
    if (errors == 0) begin
      $display("PASS udc_async_fifo_tb");
    end else begin
      $display("FAIL udc_async_fifo_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule

// -----------------------------------------------------------------------------
// udc_motion.sv : per-pixel motion value from two-field luma difference
// -----------------------------------------------------------------------------

module udc_motion (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [2:0]  motion_shift,
  input  logic [11:0] width,
  input  logic        line_odd,

  // Previous line, issue stage
  input  logic        prev_start,
  output logic        prev_busy,
  output logic        prev_valid,
  input  logic        prev_pop,
  input  logic        prev_pop_last,

  // Operation, window stage
  input  logic        op_shift,
  input  logic        op_load,
  input  logic        op_tail,
  input  logic [9:0]  op_luma,
  input  logic [9:0]  op_history,
  input  logic        op_centre,
  input  logic        op_first,
  input  logic        op_last,
  input  logic        op_use_prev,

  output logic [3:0]  motion,

  // Motion lines
  output logic        line0_ce,
  output logic        line0_we,
  output logic [7:0]  line0_address,
  input  logic [31:0] line0_rdata,
  output logic        line1_ce,
  output logic        line1_we,
  output logic [7:0]  line1_address,
  input  logic [31:0] line1_rdata,
  output logic [31:0] line_wdata
);

  // Operation inputs are registered beside the detector, because the line
  // registers that drive them sit at the line bank. Both differences are
  // formed next, and the borrow of the first picks one a stage later.
  logic [9:0]  luma;
  logic [9:0]  history;
  logic [10:0] ahead;
  logic [9:0]  behind;

  always_ff @(posedge clk) begin
    luma    <= op_luma;
    history <= op_history;
    ahead   <= {1'b0, luma} - {1'b0, history};
    behind  <= history - luma;
  end

  // Level of the two-field difference. Each difference is scaled and limited
  // before the three-pixel maximum, which gives the same value because both
  // steps are monotonic, and keeps the window four bits wide.
  logic [9:0] difference;
  logic [9:0] scaled;
  logic [3:0] level;

  assign difference = ahead[10] ? behind : ahead[9:0];
  assign scaled     = difference >> motion_shift;
  assign level      = (scaled > 10'd15) ? 4'd15 : scaled[3:0];

  // Operation delay, named by the stage at which each is valid
  logic [3:2] shift;
  logic [3:2] load;
  logic [3:2] tail;
  logic [4:2] centre;
  logic [4:2] first;
  logic [4:2] last;
  logic [5:2] use_prev;
  logic [3:0] prev_head;
  logic [3:0] prev_s1;
  logic [3:0] prev_s2;
  logic [3:0] prev_s3;
  logic [3:0] prev_s4;
  logic [3:0] prev_s5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift  <= '0;
      centre <= '0;
    end else begin
      shift  <= {shift[2], op_shift};
      centre <= {centre[3:2], op_centre};
    end
  end

  always_ff @(posedge clk) begin
    load     <= {load[2], op_load};
    tail     <= {tail[2], op_tail};
    first    <= {first[3:2], op_first};
    last     <= {last[3:2], op_last};
    use_prev <= {use_prev[4:2], op_use_prev};
    prev_s1  <= prev_head;
    prev_s2  <= prev_s1;
    prev_s3  <= prev_s2;
    prev_s4  <= prev_s3;
    prev_s5  <= prev_s4;
  end

  // Window of levels, index 1 is the centre pixel
  logic [3:0] window [6];

  always_ff @(posedge clk) begin
    if (shift[3]) begin
      for (int i = 0; i < 6; i++) begin
        if (load[3]) begin
          window[i] <= level;
        end else if (i < 5) begin
          window[i] <= window[i+1];
        end else if (!tail[3]) begin
          window[i] <= level;
        end
      end
    end
  end

  // Current and combined motion
  logic [3:0] peak;
  logic [3:0] current;

  assign peak = (window[0] > window[1]) ? ((window[0] > window[2]) ? window[0] : window[2])
                                        : ((window[1] > window[2]) ? window[1] : window[2]);

  always_ff @(posedge clk) begin
    current <= peak;
  end

  always_ff @(posedge clk) begin
    motion <= (use_prev[5] && prev_s5 > current) ? prev_s5 : current;
  end

  // Current line collection
  logic [2:0] write_slot;
  logic [7:0] write_word;
  logic [2:0] slot_now;
  logic [7:0] word_now;
  logic       write_now;

  assign slot_now  = first[4] ? 3'd0 : write_slot;
  assign word_now  = first[4] ? 8'd0 : write_word;
  assign write_now = centre[4] && (slot_now == 3'd7 || last[4]);

  always_ff @(posedge clk) begin
    if (centre[4]) begin
      write_slot <= slot_now + 3'd1;
      write_word <= write_now ? word_now + 8'd1 : word_now;
    end

    // Each slot is written under its own compare. A variable part-select as
    // the target becomes a negative-offset shift in the Yosys netlist, which
    // a Verilator build reads as wholly out of range.
    for (int index = 0; index < 8; index++) begin
      if (centre[4] && slot_now == 3'(index)) begin
        line_wdata[4 * index +: 4] <= peak;
      end
    end
  end

  // Previous line prefetch
  logic        read;
  logic [7:0]  read_address;
  logic        read_issued;
  logic        fill;
  logic        read_odd;
  logic        fill_odd;

  udc_deint_queue #(
    .PIXEL  (4),
    .PIXELS (8)
  ) u_prev_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (prev_start),
    .width        (width),
    .busy         (prev_busy),
    .read         (read),
    .read_address (read_address),
    .read_blocked (1'b0),
    .fill         (fill),
    .fill_word    (fill_odd ? line1_rdata : line0_rdata),
    .head_valid   (prev_valid),
    .head_pixel   (prev_head),
    .pop          (prev_pop),
    .pop_last     (prev_pop_last)
  );

  // Line k is written to motion line k mod 2 while line k-1 is read from the
  // other. The last write of line k leaves five cycles after its last issue,
  // and the replay of line k, which first waits for a line bank read and then
  // takes at least four cycles, keeps it ahead of both the line count change
  // and the first read for line k+1.
  logic write0;
  logic write1;

  assign write0 = write_now && !line_odd;
  assign write1 = write_now && line_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line0_ce    <= 1'b0;
      line0_we    <= 1'b0;
      line1_ce    <= 1'b0;
      line1_we    <= 1'b0;
      read_issued <= 1'b0;
      fill        <= 1'b0;
    end else begin
      line0_ce    <= write0 || (read && line_odd);
      line0_we    <= write0;
      line1_ce    <= write1 || (read && !line_odd);
      line1_we    <= write1;
      read_issued <= read;
      fill        <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    line0_address <= write0 ? word_now : read_address;
    line1_address <= write1 ? word_now : read_address;
    read_odd      <= !line_odd;
    fill_odd      <= read_odd;
  end

endmodule

// -----------------------------------------------------------------------------
// udc_ela.sv : nine-direction edge-directed line interpolator
// -----------------------------------------------------------------------------

module udc_ela (
  input  logic        clk,

  input  logic        op_shift,
  input  logic        op_load,
  input  logic        op_tail,
  input  logic [19:0] op_upper,
  input  logic [19:0] op_lower,

  output logic [19:0] interp
);

  typedef struct packed {
    logic [9:0] difference;
    logic [9:0] chroma;
    logic [9:0] luma;
  } candidate_t;

  // Winner of three candidates in tie order, the earlier one kept on equal
  // difference. The three comparisons run in parallel.
  function automatic logic [1:0] winner(logic [9:0] first, logic [9:0] second, logic [9:0] third);
    logic second_beats_first;
    logic third_beats_first;
    logic third_beats_second;
    second_beats_first = second < first;
    third_beats_first  = third < first;
    third_beats_second = third < second;
    if (third_beats_first && third_beats_second) begin
      return 2'd2;
    end else if (second_beats_first && !third_beats_second) begin
      return 2'd1;
    end else begin
      return 2'd0;
    end
  endfunction

  function automatic logic [9:0] average(logic [9:0] a, logic [9:0] b);
    return 10'((11'(a) + 11'(b) + 11'd1) >> 1);
  endfunction

  // Windows, index 4 is the centre pixel. A line start fills a window with its
  // first pixel and each of the four tail operations repeats the last one,
  // which clamps every index to the line.
  logic [19:0] upper [9];
  logic [19:0] lower [9];

  always_ff @(posedge clk) begin
    if (op_shift) begin
      for (int i = 0; i < 9; i++) begin
        if (op_load) begin
          upper[i] <= op_upper;
          lower[i] <= op_lower;
        end else if (i < 8) begin
          upper[i] <= upper[i+1];
          lower[i] <= lower[i+1];
        end else if (!op_tail) begin
          upper[i] <= op_upper;
          lower[i] <= op_lower;
        end
      end
    end
  end

  // Direction candidates in tie order 0, -1, +1, -2, +2, -3, +3, -4, +4.
  // Both differences are registered, and the borrow of the first picks the
  // magnitude one stage later, so that no stage holds a carry chain and a
  // wide select behind it.
  logic [10:0] ahead [9];
  logic [9:0]  behind [9];
  logic [9:0]  luma_sum [9];
  logic [9:0]  chroma_sum [5];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 9; p++) begin
      int d;
      d = ((p + 1) / 2) * ((p % 2 == 1) ? -1 : 1);
      ahead[p]    <= {1'b0, upper[4+d][9:0]} - {1'b0, lower[4-d][9:0]};
      behind[p]   <= lower[4-d][9:0] - upper[4+d][9:0];
      luma_sum[p] <= average(upper[4+d][9:0], lower[4-d][9:0]);
    end
    for (int c = 0; c < 5; c++) begin
      chroma_sum[c] <= average(upper[2*c][19:10], lower[8-2*c][19:10]);
    end
  end

  // Magnitudes
  logic [9:0] difference [9];
  logic [9:0] luma [9];
  logic [9:0] chroma [5];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 9; p++) begin
      difference[p] <= ahead[p][10] ? behind[p] : ahead[p][9:0];
    end
    luma   <= luma_sum;
    chroma <= chroma_sum;
  end

  // Chroma offset is the direction rounded toward zero to even
  candidate_t candidate [9];

  always_comb begin
    for (int p = 0; p < 9; p++) begin
      int d;
      d = ((p + 1) / 2) * ((p % 2 == 1) ? -1 : 1);
      candidate[p].difference = difference[p];
      candidate[p].chroma     = chroma[2 + d/2];
      candidate[p].luma       = luma[p];
    end
  end

  // Minimum of each group of three
  candidate_t group [3];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      group[g] <= candidate[3*g + int'(winner(candidate[3*g].difference, candidate[3*g+1].difference, candidate[3*g+2].difference))];
    end
  end

  // Minimum of the groups
  logic [1:0] best;

  assign best = winner(group[0].difference, group[1].difference, group[2].difference);

  always_ff @(posedge clk) begin
    interp <= {group[best].chroma, group[best].luma};
  end

endmodule

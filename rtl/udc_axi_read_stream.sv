// -----------------------------------------------------------------------------
// udc_axi_read_stream.sv : read bursts and ring fill of one field stream
// -----------------------------------------------------------------------------

module udc_axi_read_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cancel,

  input  logic [31:0]  field_base0,
  input  logic [31:0]  field_base1,
  input  logic [31:0]  field_base2,
  input  logic [15:0]  field_pitch,

  input  logic         cmd_req,
  input  logic [1:0]   cmd_buffer,
  input  logic [11:0]  cmd_lines,
  input  logic [11:0]  cmd_width,
  output logic         cmd_ack,

  input  logic         write_open,
  input  logic [1:0]   write_buffer,
  input  logic         writes_settled,

  output logic         ar_request,
  output logic [31:0]  ar_address,
  input  logic         ar_grant,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic         beat_done,

  output logic         ring_flush,
  output logic         ring_push_valid,
  input  logic         ring_push_ready,
  output logic [63:0]  ring_push_data,
  input  logic [7:0]   ring_used
);

  // ---------------------------------------------------------------------------
  // Command
  // ---------------------------------------------------------------------------

  logic        req_seen;
  logic        accept;
  logic [31:0] base;

  udc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_req),
    .q     (req_seen)
  );

  // The command fields are stable while the request is high
  assign accept     = req_seen && !cmd_ack && !cancel;
  assign ring_flush = accept || cancel;

  always_comb begin
    case (cmd_buffer)
      2'd0:    base = field_base0;
      2'd1:    base = field_base1;
      default: base = field_base2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ack <= 1'b0;
    end else begin
      cmd_ack <= req_seen && (cmd_ack || accept);
    end
  end

  // ---------------------------------------------------------------------------
  // Burst sequence
  // ---------------------------------------------------------------------------

  // A field is read only after every write burst that could still hold its
  // data has been answered, and while the writer is not filling it.
  logic        armed;
  logic [1:0]  buffer;
  logic [11:0] lines_left;
  logic [11:0] width;
  logic [11:0] pixels_left;
  logic [31:0] line_address;
  logic [31:0] line_next;
  logic        first_pending;
  logic        granted;
  logic [5:0]  burst_words;
  logic [5:0]  tail_words;
  logic [8:0]  reserved;
  logic [9:0]  demand;
  logic [2:0]  outstanding;
  logic        line_last_burst;

  assign line_next       = line_address + {16'd0, field_pitch};
  assign line_last_burst = (pixels_left <= 12'd96);

  // ceil(p / 3) for p up to 96 is (p + 2) * 43 / 128
  assign tail_words = 6'(((13'(pixels_left[6:0]) + 13'd2) * 13'd43) >> 7);

  // Ring space counts every word already reserved by a burst in flight
  assign demand     = 10'(ring_used) + 10'(reserved) + 10'(burst_words);
  assign ar_request = armed && (lines_left != 12'd0) && (outstanding != 3'd4) && !granted
                      && (demand <= 10'd128) && !accept && !cancel;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      armed      <= 1'b0;
      lines_left <= '0;
      granted    <= 1'b0;
    end else if (accept) begin
      armed      <= 1'b0;
      lines_left <= (cmd_width == 12'd0) ? 12'd0 : cmd_lines;
      granted    <= 1'b0;
    end else begin
      armed      <= armed || (writes_settled && !(write_open && write_buffer == buffer));
      lines_left <= lines_left - 12'(ar_grant && line_last_burst);
      granted    <= ar_grant;
    end
  end

  always_ff @(posedge clk) begin
    burst_words <= line_last_burst ? tail_words : 6'd32;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer        <= cmd_buffer;
      width         <= cmd_width;
      pixels_left   <= cmd_width;
      line_address  <= base;
      ar_address    <= base;
      first_pending <= 1'b1;
    end else if (ar_grant) begin
      first_pending <= 1'b0;
      if (line_last_burst) begin
        pixels_left  <= width;
        line_address <= line_next;
        ar_address   <= line_next;
      end else begin
        pixels_left  <= pixels_left - 12'd96;
        ar_address   <= ar_address + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  // The beat leaves the shared read queue at once, so the two streams fill
  // their rings in parallel.
  logic         hold_valid;
  logic [127:0] hold_data;
  logic         hold_last;
  logic         hold_finish;

  assign beat_done = beat_valid && (!hold_valid || hold_finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= beat_done || (hold_valid && !hold_finish);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_done) begin
      hold_data <= beat_data;
      hold_last <= beat_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Bursts in flight
  // ---------------------------------------------------------------------------

  // Up to four bursts per stream. A cancelled or replaced field marks its
  // bursts as discarded, and their beats are still taken from the bus.
  logic [5:0] entry_words   [4];
  logic [3:0] entry_first;
  logic [3:0] entry_discard;
  logic [1:0] head;
  logic [1:0] tail;
  logic       head_valid;
  logic [3:0] beat_count;
  logic       half;
  logic [4:0] word_index;
  logic       need;
  logic       step;
  logic       push;
  logic       retire;

  assign head_valid = (outstanding != 3'd0);
  assign word_index = {beat_count, half};
  assign need       = head_valid && !entry_discard[head] && ({1'b0, word_index} < entry_words[head]);

  assign ring_push_valid = hold_valid && need;
  assign push            = ring_push_valid && ring_push_ready;
  assign step            = hold_valid && (!need || ring_push_ready);
  assign hold_finish     = step && half;
  assign retire          = hold_finish && hold_last && head_valid;

  always_comb begin
    ring_push_data     = half ? hold_data[127:64] : hold_data[63:0];
    ring_push_data[62] = entry_first[head] && (word_index == 5'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      head        <= '0;
      tail        <= '0;
      beat_count  <= '0;
      half        <= 1'b0;
    end else begin
      outstanding <= outstanding + 3'(ar_grant) - 3'(retire);
      head        <= head + 2'(retire);
      tail        <= tail + 2'(ar_grant);
      if (step) begin
        half <= !half;
      end
      if (retire) begin
        beat_count <= '0;
      end else if (hold_finish) begin
        beat_count <= beat_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || ring_flush) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 9'(ar_grant ? burst_words : 6'd0) - 9'(push);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_grant) begin
      entry_words[tail] <= burst_words;
      entry_first[tail] <= first_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_discard <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (ring_flush) begin
          entry_discard[index] <= 1'b1;
        end else if (ar_grant && tail == 2'(index)) begin
          entry_discard[index] <= 1'b0;
        end
      end
    end
  end

endmodule

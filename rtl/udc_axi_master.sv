// -----------------------------------------------------------------------------
// udc_axi_master.sv : AXI4 master of the three field streams
// -----------------------------------------------------------------------------

// Every output comes from a register at its pin. AWREADY, WREADY and ARREADY
// only clear their channel's valid register, and a channel's payload loads
// only while its valid is low, so a beat the slave has taken is never held.
module udc_axi_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cancel,

  input  logic [31:0]  field_base0,
  input  logic [31:0]  field_base1,
  input  logic [31:0]  field_base2,
  input  logic [15:0]  field_pitch,
  input  logic [3:0]   axi_cache,
  input  logic [2:0]   axi_prot,
  input  logic [3:0]   axi_qos,

  // Write stream
  input  logic         write_word_valid,
  input  logic [63:0]  write_word,
  output logic         write_word_pop,
  output logic         write_ring_flush,
  output logic         write_ring_push_valid,
  input  logic         write_ring_push_ready,
  output logic [63:0]  write_ring_push_data,
  input  logic         write_ring_pop_valid,
  output logic         write_ring_pop_ready,
  input  logic [63:0]  write_ring_pop_data,

  // Weave stream
  input  logic         weave_cmd_req,
  input  logic [1:0]   weave_cmd_buffer,
  input  logic [11:0]  weave_cmd_lines,
  input  logic [11:0]  weave_cmd_width,
  output logic         weave_cmd_ack,
  output logic         weave_ring_flush,
  output logic         weave_ring_push_valid,
  input  logic         weave_ring_push_ready,
  output logic [63:0]  weave_ring_push_data,
  input  logic [7:0]   weave_ring_used,

  // Motion stream
  input  logic         motion_cmd_req,
  input  logic [1:0]   motion_cmd_buffer,
  input  logic [11:0]  motion_cmd_lines,
  input  logic [11:0]  motion_cmd_width,
  output logic         motion_cmd_ack,
  output logic         motion_ring_flush,
  output logic         motion_ring_push_valid,
  input  logic         motion_ring_push_ready,
  output logic [63:0]  motion_ring_push_data,
  input  logic [7:0]   motion_ring_used,

  // AXI4
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  // Fixed burst shape: INCR16 of 16-byte beats
  assign axi_awid    = 4'd2;
  assign axi_awlen   = 8'd15;
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_awlock  = 1'b0;
  assign axi_arlen   = 8'd15;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'b01;
  assign axi_arlock  = 1'b0;

  // ---------------------------------------------------------------------------
  // Write front end
  // ---------------------------------------------------------------------------

  logic        field_open;
  logic [1:0]  write_buffer;
  logic [31:0] write_line;
  logic [31:0] write_burst;
  logic [31:0] write_line_next;
  logic [31:0] write_base;
  logic [4:0]  burst_fill;
  logic        word_header;
  logic        word_line_end;
  logic        front_header;
  logic        front_drop;
  logic        front_store;
  logic        word_close;
  logic        header_close;
  logic        burst_queue;
  logic [2:0]  queue_count;

  assign word_header   = write_word[62];
  assign word_line_end = write_word[61];

  // A header that finds a burst open closes it first. Such a burst holds
  // the words of a line that its field cut short, and they are written at
  // their own address, so that none of them stays in the ring ahead of the
  // next field's words.
  assign front_header = write_word_valid && !cancel && word_header
                        && ((burst_fill == 5'd0) || (queue_count != 3'd4));
  assign front_drop   = write_word_valid && !cancel && !word_header && !field_open;

  assign write_ring_push_valid = write_word_valid && !cancel && !word_header && field_open
                                 && (queue_count != 3'd4);
  assign write_ring_push_data  = write_word;
  assign front_store           = write_ring_push_valid && write_ring_push_ready;
  assign write_word_pop        = front_header || front_drop || front_store;
  assign write_ring_flush      = cancel;

  assign word_close      = front_store && (burst_fill == 5'd31 || word_line_end);
  assign header_close    = front_header && (burst_fill != 5'd0);
  assign burst_queue     = word_close || header_close;
  assign write_line_next = write_line + {16'd0, field_pitch};

  always_comb begin
    case (write_word[1:0])
      2'd0:    write_base = field_base0;
      2'd1:    write_base = field_base1;
      default: write_base = field_base2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      field_open <= 1'b0;
    end else if (front_header) begin
      field_open <= 1'b1;
    end
  end

  // A core reset flushes the ring, so it also empties the open burst
  always_ff @(posedge clk) begin
    if (!rst_n || cancel || front_header) begin
      burst_fill <= '0;
    end else if (front_store) begin
      burst_fill <= word_close ? 5'd0 : burst_fill + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (front_header) begin
      write_buffer <= write_word[1:0];
      write_line   <= write_base;
      write_burst  <= write_base;
    end else if (front_store) begin
      if (word_close && word_line_end) begin
        write_line  <= write_line_next;
        write_burst <= write_line_next;
      end else if (word_close) begin
        write_burst <= write_burst + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write bursts
  // ---------------------------------------------------------------------------

  // A burst is queued once its last word is in the ring, so its 16 W beats
  // never wait on the core. Beats past the end of a line carry WSTRB 0.
  logic [31:0] queue_address [4];
  logic [5:0]  queue_words   [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic        queue_valid;
  logic        aw_sent;
  logic        aw_load;
  logic        burst_cancelled;
  logic [3:0]  beat;
  logic        half;
  logic [4:0]  word_index;
  logic        w_active;
  logic        w_need;
  logic        w_step;
  logic        burst_end;
  logic [3:0]  issued;

  assign queue_valid = (queue_count != 3'd0);
  assign aw_load     = queue_valid && !aw_sent && !axi_awvalid && !cancel && (issued != 4'd15);
  assign w_active    = queue_valid && aw_sent;
  assign word_index  = {beat, half};
  assign w_need      = w_active && !burst_cancelled && !cancel
                       && ({1'b0, word_index} < queue_words[queue_head]);
  assign w_step      = w_active && !axi_wvalid && (!w_need || write_ring_pop_valid);
  assign burst_end   = w_step && half && (beat == 4'd15);

  assign write_ring_pop_ready = w_active && !axi_wvalid && w_need;

  always_ff @(posedge clk) begin
    if (burst_queue) begin
      queue_address[queue_tail] <= write_burst;
      queue_words[queue_tail]   <= burst_fill + 6'(front_store);
    end
  end

  // A core reset keeps only the burst whose address is already out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else if (cancel) begin
      queue_head  <= queue_head + 2'(burst_end);
      queue_tail  <= queue_head + 2'(aw_sent);
      queue_count <= 3'(aw_sent && !burst_end);
    end else begin
      queue_head  <= queue_head + 2'(burst_end);
      queue_tail  <= queue_tail + 2'(burst_queue);
      queue_count <= queue_count + 3'(burst_queue) - 3'(burst_end);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_sent         <= 1'b0;
      burst_cancelled <= 1'b0;
      beat            <= '0;
      half            <= 1'b0;
    end else begin
      aw_sent         <= aw_load || (aw_sent && !burst_end);
      burst_cancelled <= !burst_end && (burst_cancelled || (cancel && aw_sent));
      if (w_step) begin
        half <= !half;
      end
      if (w_step && half) begin
        beat <= beat + 4'd1;
      end
    end
  end

  // AW channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
    end else if (aw_load) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      axi_awaddr  <= {queue_address[queue_head], 8'h00};
      axi_awcache <= axi_cache;
      axi_awprot  <= axi_prot;
      axi_awqos   <= axi_qos;
    end
  end

  // W channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
    end else if (w_step && half) begin
      axi_wvalid <= 1'b1;
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  // WLAST is a control output, so it is reset with WVALID and never shows X.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wlast <= 1'b0;
    end else if (w_step && half) begin
      axi_wlast <= (beat == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (w_step && !half) begin
      axi_wstrb[7:0] <= {8{w_need}};
    end
    if (w_step && !half && w_need) begin
      axi_wdata[63:0] <= write_ring_pop_data;
    end
    if (w_step && half) begin
      axi_wstrb[15:8] <= {8{w_need}};
    end
    if (w_step && half && w_need) begin
      axi_wdata[127:64] <= write_ring_pop_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Write responses
  // ---------------------------------------------------------------------------

  // BREADY is held high out of reset, since a response is counted in the
  // cycle after it arrives and needs no storage.
  logic       b_valid_pin;
  logic [3:0] b_id_pin;
  logic       b_ready_seen;
  logic       b_event;
  logic [3:0] unsent;
  logic [4:0] old_count;
  logic       writes_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_pin  <= 1'b0;
      b_ready_seen <= 1'b0;
      axi_bready   <= 1'b0;
    end else begin
      b_valid_pin  <= axi_bvalid;
      b_ready_seen <= axi_bready;
      axi_bready   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    b_id_pin <= axi_bid;
  end

  assign b_event = b_valid_pin && b_ready_seen && (b_id_pin == 4'd2);

  // Bursts of the previous field still unanswered hold back new reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsent    <= '0;
      issued    <= '0;
      old_count <= '0;
    end else begin
      issued <= issued + 4'(aw_load) - 4'(b_event);
      if (cancel) begin
        unsent    <= '0;
        old_count <= 5'(issued) - 5'(b_event);
      end else begin
        unsent <= unsent + 4'(burst_queue) - 4'(aw_load);
        if (front_header) begin
          old_count <= 5'(unsent) + 5'(issued) + 5'(header_close) - 5'(b_event);
        end else if (b_event && old_count != 5'd0) begin
          old_count <= old_count - 5'd1;
        end
      end
    end
  end

  assign writes_settled = (old_count == 5'd0);

  // ---------------------------------------------------------------------------
  // Read streams
  // ---------------------------------------------------------------------------

  logic         weave_ar_request;
  logic [31:0]  weave_ar_address;
  logic         weave_ar_grant;
  logic         weave_beat_valid;
  logic         weave_beat_done;
  logic         motion_ar_request;
  logic [31:0]  motion_ar_address;
  logic         motion_ar_grant;
  logic         motion_beat_valid;
  logic         motion_beat_done;
  logic [127:0] r_head_data;
  logic         r_head_last;

  udc_axi_read_stream u_weave (
    .clk             (clk),
    .rst_n           (rst_n),
    .cancel          (cancel),
    .field_base0     (field_base0),
    .field_base1     (field_base1),
    .field_base2     (field_base2),
    .field_pitch     (field_pitch),
    .cmd_req         (weave_cmd_req),
    .cmd_buffer      (weave_cmd_buffer),
    .cmd_lines       (weave_cmd_lines),
    .cmd_width       (weave_cmd_width),
    .cmd_ack         (weave_cmd_ack),
    .write_open      (field_open),
    .write_buffer    (write_buffer),
    .writes_settled  (writes_settled),
    .ar_request      (weave_ar_request),
    .ar_address      (weave_ar_address),
    .ar_grant        (weave_ar_grant),
    .beat_valid      (weave_beat_valid),
    .beat_data       (r_head_data),
    .beat_last       (r_head_last),
    .beat_done       (weave_beat_done),
    .ring_flush      (weave_ring_flush),
    .ring_push_valid (weave_ring_push_valid),
    .ring_push_ready (weave_ring_push_ready),
    .ring_push_data  (weave_ring_push_data),
    .ring_used       (weave_ring_used)
  );

  udc_axi_read_stream u_motion (
    .clk             (clk),
    .rst_n           (rst_n),
    .cancel          (cancel),
    .field_base0     (field_base0),
    .field_base1     (field_base1),
    .field_base2     (field_base2),
    .field_pitch     (field_pitch),
    .cmd_req         (motion_cmd_req),
    .cmd_buffer      (motion_cmd_buffer),
    .cmd_lines       (motion_cmd_lines),
    .cmd_width       (motion_cmd_width),
    .cmd_ack         (motion_cmd_ack),
    .write_open      (field_open),
    .write_buffer    (write_buffer),
    .writes_settled  (writes_settled),
    .ar_request      (motion_ar_request),
    .ar_address      (motion_ar_address),
    .ar_grant        (motion_ar_grant),
    .beat_valid      (motion_beat_valid),
    .beat_data       (r_head_data),
    .beat_last       (r_head_last),
    .beat_done       (motion_beat_done),
    .ring_flush      (motion_ring_flush),
    .ring_push_valid (motion_ring_push_valid),
    .ring_push_ready (motion_ring_push_ready),
    .ring_push_data  (motion_ring_push_data),
    .ring_used       (motion_ring_used)
  );

  // ---------------------------------------------------------------------------
  // Read address channel
  // ---------------------------------------------------------------------------

  logic motion_turn;
  logic ar_motion_id;

  assign weave_ar_grant  = !axi_arvalid && weave_ar_request && (!motion_ar_request || !motion_turn);
  assign motion_ar_grant = !axi_arvalid && motion_ar_request && !weave_ar_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      motion_turn <= 1'b0;
    end else if (weave_ar_grant || motion_ar_grant) begin
      axi_arvalid <= 1'b1;
      motion_turn <= weave_ar_grant;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (weave_ar_grant || motion_ar_grant) begin
      axi_araddr   <= {motion_ar_grant ? motion_ar_address : weave_ar_address, 8'h00};
      ar_motion_id <= motion_ar_grant;
      axi_arcache  <= axi_cache;
      axi_arprot   <= axi_prot;
      axi_arqos    <= axi_qos;
    end
  end

  assign axi_arid = {3'b000, ar_motion_id};

  // ---------------------------------------------------------------------------
  // Read data channel
  // ---------------------------------------------------------------------------

  // RREADY is a register, so the queue keeps room for the beat already at
  // the pins and for one more that the slave may send before it sees RREADY
  // fall.
  logic         r_valid_pin;
  logic         r_ready_seen;
  logic [3:0]   r_id_pin;
  logic [127:0] r_data_pin;
  logic         r_last_pin;
  logic         r_push;
  logic         r_pop;
  logic [127:0] r_queue_data  [4];
  logic [1:0]   r_queue_route [4];
  logic [3:0]   r_queue_last;
  logic [1:0]   r_head;
  logic [1:0]   r_tail;
  logic [2:0]   r_count;
  logic [2:0]   r_count_next;
  logic         r_head_valid;
  logic [1:0]   r_head_route;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_pin  <= 1'b0;
      r_ready_seen <= 1'b0;
    end else begin
      r_valid_pin  <= axi_rvalid;
      r_ready_seen <= axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    r_id_pin   <= axi_rid;
    r_data_pin <= axi_rdata;
    r_last_pin <= axi_rlast;
  end

  assign r_push       = r_valid_pin && r_ready_seen;
  assign r_head_valid = (r_count != 3'd0);
  assign r_head_route = r_queue_route[r_head];
  assign r_head_data  = r_queue_data[r_head];
  assign r_head_last  = r_queue_last[r_head];

  assign weave_beat_valid  = r_head_valid && r_head_route[0];
  assign motion_beat_valid = r_head_valid && r_head_route[1];

  // A beat with an ID of neither stream is dropped
  assign r_pop        = r_head_valid && (weave_beat_done || motion_beat_done || r_head_route == 2'b00);
  assign r_count_next = r_count + 3'(r_push) - 3'(r_pop);

  always_ff @(posedge clk) begin
    if (r_push) begin
      r_queue_data[r_tail]  <= r_data_pin;
      r_queue_route[r_tail] <= {r_id_pin == 4'd1, r_id_pin == 4'd0};
      r_queue_last[r_tail]  <= r_last_pin;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_head     <= '0;
      r_tail     <= '0;
      r_count    <= '0;
      axi_rready <= 1'b0;
    end else begin
      r_head     <= r_head + 2'(r_pop);
      r_tail     <= r_tail + 2'(r_push);
      r_count    <= r_count_next;
      axi_rready <= (r_count_next + 3'(axi_rready)) <= 3'd3;
    end
  end

endmodule

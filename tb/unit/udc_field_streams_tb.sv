// -----------------------------------------------------------------------------
// udc_field_streams_tb.sv : field streams against an AXI slave memory
// -----------------------------------------------------------------------------

`timescale 1ps / 1ps

module udc_field_streams_tb;
  import udc_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam int CORE_HALF = 470;
  localparam int MEM_HALF  = 625;

  logic clk_core = 1'b0;
  logic clk_mem  = 1'b0;
  logic rst_core_pin_n = 1'b0;
  logic rst_mem_pin_n  = 1'b0;
  logic rst_core_n;
  logic rst_mem_n;

  always #(CORE_HALF) clk_core = !clk_core;
  always #(MEM_HALF)  clk_mem  = !clk_mem;

  udc_reset_sync u_core_reset (.clk(clk_core), .rst_pin_n(rst_core_pin_n), .rst_n(rst_core_n));
  udc_reset_sync u_mem_reset  (.clk(clk_mem),  .rst_pin_n(rst_mem_pin_n),  .rst_n(rst_mem_n));

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  localparam logic [31:0] BASE0 = 32'h0001_0000;
  localparam logic [31:0] BASE1 = 32'h0002_0000;
  localparam logic [31:0] BASE2 = 32'h0003_0000;
  localparam logic [15:0] PITCH = 16'd24;

  udc_cfg_t   cfg_core;
  udc_cfg_t   cfg_mem;
  logic       fw_start = 1'b0;
  logic [1:0] fw_buffer = '0;
  logic       fw_valid = 1'b0;
  logic       fw_ready;
  udc_pixel_t fw_pixel = '0;
  logic        fr_start  [2];
  logic [1:0]  fr_buffer [2];
  logic [11:0] fr_lines  [2];
  logic        fr_valid  [2];
  logic        fr_ready  [2];
  logic [19:0] fr_data   [2];

  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [3:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [3:0]   axi_rid = '0;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;

  udc_field_streams u_dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_mem     (clk_mem),
    .rst_mem_n   (rst_mem_n),
    .cfg_core    (cfg_core),
    .cfg_mem     (cfg_mem),
    .fw_start    (fw_start),
    .fw_buffer   (fw_buffer),
    .fw_valid    (fw_valid),
    .fw_ready    (fw_ready),
    .fw_pixel    (fw_pixel),
    .fr0_start   (fr_start[0]),
    .fr0_buffer  (fr_buffer[0]),
    .fr0_lines   (fr_lines[0]),
    .fr0_valid   (fr_valid[0]),
    .fr0_ready   (fr_ready[0]),
    .fr0_data    (fr_data[0]),
    .fr1_start   (fr_start[1]),
    .fr1_buffer  (fr_buffer[1]),
    .fr1_lines   (fr_lines[1]),
    .fr1_valid   (fr_valid[1]),
    .fr1_ready   (fr_ready[1]),
    .fr1_data    (fr_data[1]),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awlock  (axi_awlock),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awqos   (axi_awqos),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arlock  (axi_arlock),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arqos   (axi_arqos),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 200) begin
      $display("%t ERROR %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // AXI slave memory
  // ---------------------------------------------------------------------------

  // The NoC port shares the memory reset, so the slave forgets every
  // transaction while rst_mem_n is low.
  typedef struct {
    logic [39:0] address;
    int          ready_cycle;
    int          beats_sent;
  } read_burst_t;

  typedef struct {
    logic [39:0] address;
  } write_burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } write_beat_t;

  typedef struct {
    logic [39:0] address;
    write_beat_t beats [16];
    int          ready_cycle;
  } pending_write_t;

  logic [127:0] memory [longint];
  read_burst_t  read_queue [2][$];
  write_burst_t write_queue [$];
  write_beat_t  beat_queue [$];
  pending_write_t response_queue [$];
  write_beat_t    open_beats [16];
  int           mem_cycle = 0;
  int           aw_count = 0;
  int           ar_count = 0;
  int           w_bursts_done = 0;
  int           r_bursts_done = 0;
  int           w_beat_index = 0;
  int           w_beats_total = 0;
  int           nonzero_strobe_beats = 0;
  int           ready_percent = 60;
  int           read_latency_min [2] = '{10, 10};
  int           read_latency_span = 60;
  int           write_latency_min = 5;
  int           write_latency_span = 30;
  logic [15:0]  last_w_strobe = '0;

  function automatic logic [127:0] memory_read(input longint index);
    if (memory.exists(index)) begin
      return memory[index];
    end
    return '0;
  endfunction

  // A write becomes visible only when its response is given
  task automatic apply_write(input logic [39:0] address, input int beat, input write_beat_t item);
    longint       index;
    logic [127:0] word;
    index = longint'(address >> 4) + longint'(beat);
    word  = memory_read(index);
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      if (item.strobe[byte_index]) begin
        word[8*byte_index +: 8] = item.data[8*byte_index +: 8];
      end
    end
    memory[index] = word;
  endtask

  // Previous-cycle channel state for stability checks
  logic         aw_wait;
  logic [39:0]  aw_held;
  logic         w_wait;
  logic [144:0] w_held;
  logic         ar_wait;
  logic [43:0]  ar_held;
  int           r_outstanding [2];
  int           current_read_id;

  logic mem_reset_before = 1'b1;

  always @(posedge clk_mem) begin
    mem_cycle <= mem_cycle + 1;
    mem_reset_before <= !rst_mem_n;
    if (!rst_mem_n) begin
      read_queue[0].delete();
      read_queue[1].delete();
      write_queue.delete();
      beat_queue.delete();
      response_queue.delete();
      w_beat_index    = 0;
      aw_count        = w_bursts_done;
      w_beats_total   = 16 * w_bursts_done;
      r_outstanding[0] = 0;
      r_outstanding[1] = 0;
      current_read_id = -1;
      aw_wait <= 1'b0;
      w_wait  <= 1'b0;
      ar_wait <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_rvalid  <= 1'b0;
      if (mem_reset_before && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0)) begin
        fail("valid output high during memory reset");
      end
    end else begin
      // Valid and ready outputs are never unknown
      if ($isunknown({axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready})) begin
        fail("unknown AXI control output");
      end

      // Stability while waiting
      if (aw_wait && (!axi_awvalid || axi_awaddr !== aw_held)) begin
        fail("AW dropped or changed before AWREADY");
      end
      if (w_wait && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} !== w_held)) begin
        fail("W dropped or changed before WREADY");
      end
      if (ar_wait && (!axi_arvalid || {axi_arid, axi_araddr} !== ar_held)) begin
        fail("AR dropped or changed before ARREADY");
      end
      aw_wait <= axi_awvalid && !axi_awready;
      aw_held <= axi_awaddr;
      w_wait  <= axi_wvalid && !axi_wready;
      w_held  <= {axi_wdata, axi_wstrb, axi_wlast};
      ar_wait <= axi_arvalid && !axi_arready;
      ar_held <= {axi_arid, axi_araddr};

      // Write address
      if (axi_awvalid && axi_awready) begin
        if (axi_awlen != 8'd15 || axi_awsize != 3'd4 || axi_awburst != 2'b01 || axi_awlock != 1'b0
            || axi_awid != 4'd2 || axi_awaddr[7:0] != 8'h00) begin
          fail($sformatf("bad AW fields id %0d addr %h", axi_awid, axi_awaddr));
        end
        if (axi_awcache != 4'h3 || axi_awprot != 3'h2 || axi_awqos != 4'h5) begin
          fail("AW attributes differ from the settings");
        end
        write_queue.push_back('{address: axi_awaddr});
        aw_count++;
      end

      // Write data
      if (axi_wvalid && axi_wready) begin
        w_beats_total++;
        if (w_beats_total > 16 * (aw_count + 1)) begin
          fail("W beats ahead of every presented AW");
        end
        if (axi_wstrb != 16'h0000) begin
          nonzero_strobe_beats++;
        end
        last_w_strobe = axi_wstrb;
        if (axi_wstrb != 16'h0000 && axi_wstrb != 16'h00ff && axi_wstrb != 16'hffff) begin
          fail($sformatf("odd WSTRB %h", axi_wstrb));
        end
        beat_queue.push_back('{data: axi_wdata, strobe: axi_wstrb, last: axi_wlast});
      end

      // Apply beats once their burst address is known
      while (beat_queue.size() > 0 && write_queue.size() > 0) begin
        write_beat_t item;
        item = beat_queue.pop_front();
        open_beats[w_beat_index] = item;
        if (item.last != (w_beat_index == 15)) begin
          fail($sformatf("WLAST %0d on beat %0d", item.last, w_beat_index));
        end
        if (w_beat_index == 15) begin
          pending_write_t pending;
          pending.address     = write_queue.pop_front().address;
          pending.beats       = open_beats;
          pending.ready_cycle = mem_cycle + write_latency_min + int'($urandom_range(0, write_latency_span));
          response_queue.push_back(pending);
          w_beat_index = 0;
          w_bursts_done++;
        end else begin
          w_beat_index++;
        end
      end

      // Write response
      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
        void'(response_queue.pop_front());
      end else if (!axi_bvalid && response_queue.size() > 0 && response_queue[0].ready_cycle <= mem_cycle) begin
        for (int beat = 0; beat < 16; beat++) begin
          apply_write(response_queue[0].address, beat, response_queue[0].beats[beat]);
        end
        axi_bvalid <= 1'b1;
        axi_bid    <= 4'd2;
        axi_bresp  <= 2'b00;
      end

      // Read address
      if (axi_arvalid && axi_arready) begin
        int id;
        if (axi_arlen != 8'd15 || axi_arsize != 3'd4 || axi_arburst != 2'b01 || axi_arlock != 1'b0
            || axi_araddr[7:0] != 8'h00 || axi_arid > 4'd1) begin
          fail($sformatf("bad AR fields id %0d addr %h", axi_arid, axi_araddr));
        end
        if (axi_arcache != 4'h3 || axi_arprot != 3'h2 || axi_arqos != 4'h5) begin
          fail("AR attributes differ from the settings");
        end
        id = int'(axi_arid[0]);
        r_outstanding[id]++;
        if (r_outstanding[id] > 4) begin
          fail($sformatf("more than four reads in flight on ID %0d", id));
        end
        read_queue[id].push_back('{address: axi_araddr,
                                   ready_cycle: mem_cycle + read_latency_min[id]
                                                + int'($urandom_range(0, read_latency_span)),
                                   beats_sent: 0});
        ar_count++;
      end

      // Read data, interleaved between IDs beat by beat
      if (!axi_rvalid || axi_rready) begin
        int choice;
        choice = -1;
        if (axi_rvalid) begin
          read_queue[current_read_id][0].beats_sent++;
          if (read_queue[current_read_id][0].beats_sent == 16) begin
            void'(read_queue[current_read_id].pop_front());
            r_outstanding[current_read_id]--;
            r_bursts_done++;
          end
        end
        for (int id = 0; id < 2; id++) begin
          if (read_queue[id].size() > 0 && read_queue[id][0].ready_cycle <= mem_cycle) begin
            if (choice < 0 || $urandom_range(0, 1) == 1) begin
              choice = id;
            end
          end
        end
        if (choice >= 0 && $urandom_range(0, 99) < ready_percent + 20) begin
          read_burst_t head;
          head = read_queue[choice][0];
          current_read_id = choice;
          axi_rvalid <= 1'b1;
          axi_rid    <= 4'(choice);
          axi_rdata  <= memory_read(longint'(head.address >> 4) + longint'(head.beats_sent));
          axi_rlast  <= (head.beats_sent == 15);
          axi_rresp  <= 2'b00;
        end else begin
          axi_rvalid <= 1'b0;
        end
      end

      // Random backpressure
      axi_awready <= ($urandom_range(0, 99) < ready_percent);
      axi_wready  <= ($urandom_range(0, 99) < ready_percent);
      axi_arready <= ($urandom_range(0, 99) < ready_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // Core reset window
  // ---------------------------------------------------------------------------

  // Once the memory side has seen the core reset, no new address may be
  // presented and every further W beat carries WSTRB 0.
  logic core_quiet = 1'b0;
  logic aw_valid_before;
  logic ar_valid_before;
  int   quiet_w_beats = 0;
  int   quiet_r_beats = 0;

  always @(posedge clk_mem) begin
    aw_valid_before <= axi_awvalid;
    ar_valid_before <= axi_arvalid;
    if (core_quiet && rst_mem_n) begin
      if (axi_wvalid && axi_wready) begin
        quiet_w_beats++;
      end
      if (axi_rvalid && axi_rready) begin
        quiet_r_beats++;
      end
      if (axi_awvalid && !aw_valid_before) begin
        fail("new AW presented while the core is in reset");
      end
      if (axi_arvalid && !ar_valid_before) begin
        fail("new AR presented while the core is in reset");
      end
      if (axi_wvalid && !w_wait && axi_wstrb != 16'h0000) begin
        fail("W beat with data presented while the core is in reset");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Field model
  // ---------------------------------------------------------------------------

  int width = 100;
  int lines = 6;

  // Buffer contents: field number, -1 never written, -2 unknown
  int buffer_field [3] = '{-1, -1, -1};

  function automatic logic [19:0] pixel_value(input int field, input int line, input int x);
    return 20'((field * 40503 + line * 977 + x * 131 + 7) & 20'hfffff);
  endfunction

  function automatic logic [31:0] buffer_base(input int buffer);
    case (buffer)
      0:       return BASE0;
      1:       return BASE1;
      default: return BASE2;
    endcase
  endfunction

  // Marks the bytes past each line end in its last burst, so a write with
  // WSTRB 0 can be told from a write of stale data.
  localparam logic [63:0] CANARY = 64'hc0ffee00_5a5a5a5a;

  task automatic paint_canary(input int buffer);
    int words;
    int bursts;
    words  = (width + 2) / 3;
    bursts = (words + 31) / 32;
    for (int line = 0; line < lines; line++) begin
      longint line_beat;
      line_beat = longint'({buffer_base(buffer) + 32'(line) * 32'(PITCH), 8'h00} >> 4);
      for (int word = words; word < bursts * 32; word++) begin
        logic [127:0] beat_word;
        beat_word = memory_read(line_beat + longint'(word / 2));
        beat_word[64 * (word % 2) +: 64] = CANARY;
        memory[line_beat + longint'(word / 2)] = beat_word;
      end
    end
  endtask

  task automatic check_memory(input int buffer, input int field);
    int words;
    int bursts;
    words  = (width + 2) / 3;
    bursts = (words + 31) / 32;
    for (int line = 0; line < lines; line++) begin
      longint line_beat;
      line_beat = longint'({buffer_base(buffer) + 32'(line) * 32'(PITCH), 8'h00} >> 4);
      for (int word = 0; word < bursts * 32; word++) begin
        logic [63:0] stored;
        stored = memory_read(line_beat + longint'(word / 2))[64 * (word % 2) +: 64];
        if (word >= words) begin
          if (stored !== CANARY) begin
            fail($sformatf("buffer %0d line %0d word %0d past the line end was written", buffer, line, word));
          end
        end else begin
          if (stored[60] !== (word == 0) || stored[61] !== (word == words - 1) || stored[63:62] !== 2'b00) begin
            fail($sformatf("buffer %0d line %0d word %0d flags %b", buffer, line, word, stored[63:60]));
          end
          for (int slot = 0; slot < 3; slot++) begin
            if (3 * word + slot < width && stored[20 * slot +: 20] !== pixel_value(field, line, 3 * word + slot)) begin
              fail($sformatf("buffer %0d line %0d pixel %0d holds %h", buffer, line, 3 * word + slot,
                             stored[20 * slot +: 20]));
            end
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core side streams
  // ---------------------------------------------------------------------------

  logic abort = 1'b0;
  int   fw_sent;
  int   fr_received [2];
  int   fr_mismatches [2];
  int   fr_zero_pixels [2];
  int   valid_percent = 70;
  int   ready_percent_core = 80;
  int   last_read_cycle [2];
  int   last_write_cycle;
  int   core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // Core-side inputs change on the falling edge, and a transfer is counted
  // there when valid and ready are both high for the next rising edge.
  // Pixels of a cut field still on their way from the deinterlacer's write
  // buffer when the next field starts, sent ahead of that field
  int tail_field  = 0;
  int tail_index  = 0;
  int tail_pixels = 0;

  task automatic present_tail(input int index);
    fw_valid      = 1'b1;
    fw_pixel.data = pixel_value(tail_field, index / width, index % width);
    fw_pixel.sof  = 1'b0;
    fw_pixel.sol  = (index % width == 0);
    fw_pixel.eol  = (index % width == width - 1);
  endtask

  task automatic drive_write(input int field, input int limit = -1);
    fw_sent = 0;
    for (int line = 0; line < lines && !abort && fw_sent != limit; line++) begin
      for (int x = 0; x < width && !abort && fw_sent != limit; x++) begin
        @(negedge clk_core);
        while (!abort && $urandom_range(0, 99) >= valid_percent) begin
          fw_valid = 1'b0;
          @(negedge clk_core);
        end
        fw_valid      = 1'b1;
        fw_pixel.data = pixel_value(field, line, x);
        fw_pixel.sof  = (line == 0 && x == 0);
        fw_pixel.sol  = (x == 0);
        fw_pixel.eol  = (x == width - 1);
        while (!abort && !fw_ready) begin
          @(negedge clk_core);
        end
        fw_sent++;
        last_write_cycle = core_cycle;
      end
    end
    @(negedge clk_core);
    fw_valid = 1'b0;
  endtask

  // expect_field: field number, -1 zeros, -2 unknown
  task automatic collect_read(input int stream, input int expect_field);
    int total;
    total = lines * width;
    fr_received[stream]    = 0;
    fr_mismatches[stream]  = 0;
    fr_zero_pixels[stream] = 0;
    while (!abort && fr_received[stream] < total) begin
      @(negedge clk_core);
      fr_ready[stream] = ($urandom_range(0, 99) < ready_percent_core);
      if (fr_valid[stream] && fr_ready[stream]) begin
        int line;
        int x;
        logic [19:0] expected;
        line = fr_received[stream] / width;
        x    = fr_received[stream] % width;
        expected = (expect_field >= 0) ? pixel_value(expect_field, line, x) : 20'd0;
        if (fr_data[stream] == 20'd0) begin
          fr_zero_pixels[stream]++;
        end
        if (expect_field != -2 && fr_data[stream] !== expected) begin
          fr_mismatches[stream]++;
          if (fr_mismatches[stream] <= 3) begin
            fail($sformatf("stream %0d line %0d pixel %0d got %h expected %h", stream, line, x,
                           fr_data[stream], expected));
          end
        end
        fr_received[stream]++;
        last_read_cycle[stream] = core_cycle;
      end
    end
    @(negedge clk_core);
    fr_ready[stream] = 1'b0;
  endtask

  // Takes both streams together, as the deinterlacer does, at a low rate
  int lockstep_percent = 0;

  task automatic collect_lockstep(input int expect_weave, input int expect_motion);
    int total;
    total = lines * width;
    for (int stream = 0; stream < 2; stream++) begin
      fr_received[stream]    = 0;
      fr_mismatches[stream]  = 0;
      fr_zero_pixels[stream] = 0;
    end
    while (!abort && fr_received[0] < total) begin
      bit take;
      @(negedge clk_core);
      take = fr_valid[0] && fr_valid[1] && ($urandom_range(0, 99) < lockstep_percent);
      fr_ready[0] = take;
      fr_ready[1] = take;
      if (take) begin
        int line;
        int x;
        line = fr_received[0] / width;
        x    = fr_received[0] % width;
        for (int stream = 0; stream < 2; stream++) begin
          int expect_field;
          expect_field = (stream == 0) ? expect_weave : expect_motion;
          if (expect_field != -2 && fr_data[stream] !== ((expect_field >= 0) ? pixel_value(expect_field, line, x) : 20'd0)) begin
            fr_mismatches[stream]++;
            if (fr_mismatches[stream] <= 3) begin
              fail($sformatf("lockstep stream %0d line %0d pixel %0d got %h", stream, line, x, fr_data[stream]));
            end
          end
          fr_received[stream]++;
        end
      end
    end
    @(negedge clk_core);
    fr_ready[0] = 1'b0;
    fr_ready[1] = 1'b0;
  endtask

  // Starts a field in the current cycle: write to one buffer, read two
  task automatic run_field(input int field, input int write_buffer, input int weave_buffer,
                           input int motion_buffer, input int weave_expect, input int motion_expect);
    if (tail_pixels > 0) begin
      present_tail(tail_index);
    end
    fw_start     = 1'b1;
    fw_buffer    = 2'(write_buffer);
    fr_start[0]  = 1'b1;
    fr_buffer[0] = 2'(weave_buffer);
    fr_lines[0]  = 12'(lines);
    fr_start[1]  = 1'b1;
    fr_buffer[1] = 2'(motion_buffer);
    fr_lines[1]  = 12'(lines);
    // The tail is offered without a gap, from the start pulse on
    while (tail_pixels > 0) begin
      bit taken;
      taken = fw_ready;
      @(posedge clk_core);
      @(negedge clk_core);
      fw_start    = 1'b0;
      fr_start[0] = 1'b0;
      fr_start[1] = 1'b0;
      if (taken) begin
        tail_index++;
        tail_pixels--;
        if (tail_pixels > 0) begin
          present_tail(tail_index);
        end else begin
          fw_valid = 1'b0;
        end
      end
    end
    if (fw_start) begin
      @(posedge clk_core);
      @(negedge clk_core);
    end
    fw_start    = 1'b0;
    fr_start[0] = 1'b0;
    fr_start[1] = 1'b0;
    if (lockstep_percent != 0) begin
      fork
        drive_write(field);
        collect_lockstep(weave_expect, motion_expect);
      join
    end else begin
      fork
        drive_write(field);
        collect_read(0, weave_expect);
        collect_read(1, motion_expect);
      join
    end
  endtask

  // A field may take at most this many core cycles
  int field_timeout = 200000;

  task automatic timed_field(input string name, input int field, input int write_buffer,
                             input int weave_buffer, input int motion_buffer,
                             input int weave_expect, input int motion_expect);
    int start_cycle;
    bit finished;
    finished = 1'b0;
    fork
      begin
        run_field(field, write_buffer, weave_buffer, motion_buffer, weave_expect, motion_expect);
        finished = 1'b1;
      end
      begin
        for (int cycle = 0; cycle < field_timeout && !finished && !abort; cycle++) begin
          @(posedge clk_core);
        end
        if (!finished && !abort) begin
          fail($sformatf("%s timed out: %0d written, %0d and %0d read", name, fw_sent,
                         fr_received[0], fr_received[1]));
          abort = 1'b1;
        end
      end
    join
    abort = 1'b0;
    $display("%t %s done: field %0d, %0d pixels written, %0d and %0d read", $time, name, field,
             fw_sent, fr_received[0], fr_received[1]);
  endtask

  // Waits until every write burst of the field has been applied
  task automatic settle_writes();
    int quiet;
    int cycles;
    quiet  = 0;
    cycles = 0;
    while (quiet < 100 && cycles < 100000) begin
      int done_before;
      done_before = w_bursts_done;
      @(posedge clk_mem);
      cycles++;
      quiet = (w_bursts_done == done_before && write_queue.size() == 0 && response_queue.size() == 0
               && !axi_bvalid && !axi_wvalid && !axi_awvalid) ? quiet + 1 : 0;
    end
    if (quiet < 100) begin
      fail("write bursts did not settle");
    end
  endtask

  task automatic write_field(input string name, input int field, input int write_buffer,
                             input int weave_buffer, input int motion_buffer, input bit at_once = 1'b0);
    int weave_expect;
    int motion_expect;
    weave_expect  = buffer_field[weave_buffer];
    motion_expect = buffer_field[motion_buffer];
    paint_canary(write_buffer);
    if (!at_once) begin
      @(negedge clk_core);
    end
    timed_field(name, field, write_buffer, weave_buffer, motion_buffer, weave_expect, motion_expect);
    settle_writes();
    check_memory(write_buffer, field);
    buffer_field[write_buffer] = field;
  endtask

  // Core reset in mid-burst, then a field start in its first cycle out
  task automatic core_reset_case();
    paint_canary(1);
    fork
      timed_field("core reset field", 4, 1, 0, 2, buffer_field[0], buffer_field[2]);
      begin
        wait (fw_sent == lines * width / 2);
        @(posedge clk_mem);
        while (!(w_beat_index >= 1 && w_beat_index <= 6 && last_w_strobe == 16'hffff)) begin
          @(posedge clk_mem);
        end
        rst_core_pin_n = 1'b0;
        repeat (8) @(posedge clk_mem);
        core_quiet = 1'b1;
        abort = 1'b1;
        repeat (60) @(posedge clk_core);
        core_quiet = 1'b0;
        rst_core_pin_n = 1'b1;
      end
    join
    fw_valid = 1'b0;
    buffer_field[1] = -2;
    $display("core reset: %0d W beats and %0d R beats completed while the core was in reset",
             quiet_w_beats, quiet_r_beats);
    if (quiet_w_beats == 0 || quiet_r_beats == 0) begin
      fail("the core reset met no open write and read burst");
    end
    wait (rst_core_n == 1'b1);
    write_field("first field after core reset", 5, 0, 2, 1, 1'b1);
    write_field("second field after core reset", 6, 1, 0, 2);
  endtask

  // Memory reset in mid-traffic, held until the field has drained with
  // zero fill, then a field start in the first core cycle after it ends
  task automatic memory_reset_case();
    fork
      timed_field("memory reset field", 7, 2, 1, 0, -2, -2);
      begin
        wait (fw_sent == lines * width / 3);
        @(posedge clk_mem);
        rst_mem_pin_n = 1'b0;
        $display("memory reset: %0d and %0d reads and %0d writes open", r_outstanding[0],
                 r_outstanding[1], write_queue.size() + response_queue.size());
        if (r_outstanding[0] + r_outstanding[1] + write_queue.size() + response_queue.size() == 0) begin
          fail("the memory reset met no open burst");
        end
      end
    join
    buffer_field[2] = -2;
    if (fr_zero_pixels[0] == 0 || fr_zero_pixels[1] == 0) begin
      fail("no zero fill seen during the memory reset");
    end
    repeat (10) @(posedge clk_mem);
    rst_mem_pin_n = 1'b1;

    // The core still sees the memory reset in that cycle, so the field is
    // dropped and both reads are zero.
    wait (rst_mem_n == 1'b1);
    @(negedge clk_core);
    timed_field("field at memory reset end", 8, 0, 2, 1, -1, -1);
    write_field("first field after memory reset", 9, 1, 0, 2);
    write_field("second field after memory reset", 10, 2, 1, 0);
  endtask

  // Single-line fields back to back with slow write responses: each field
  // reads the line that the previous field wrote just before it ended.
  task automatic read_after_write_case();
    lines              = 1;
    write_latency_min  = 300;
    write_latency_span = 200;
    buffer_field = '{-2, -2, -2};
    @(negedge clk_core);
    timed_field("single-line field 0", 20, 0, 2, 1, -2, -2);
    timed_field("single-line field 1", 21, 1, 0, 2, 20, -2);
    timed_field("single-line field 2", 22, 2, 1, 0, 21, 20);
    timed_field("single-line field 3", 23, 0, 2, 1, 22, 21);
    timed_field("single-line field 4", 24, 1, 0, 2, 23, 22);
    settle_writes();
    buffer_field = '{-2, -2, -2};
    write_latency_min  = 5;
    write_latency_span = 30;
    lines              = 6;
  endtask

  // Both reads taken together, with the motion reads much slower than the
  // weave reads, so the weave ring fills while motion data is on the way.
  task automatic lockstep_case();
    lockstep_percent    = 50;
    read_latency_min[1] = 1500;
    write_field("lockstep field 0", 30, 1, 0, 2);
    write_field("lockstep field 1", 31, 2, 1, 0);
    write_field("lockstep field 2", 32, 0, 2, 1);
    lockstep_percent    = 0;
    read_latency_min[1] = 10;
  endtask

  // A field cut in mid-line, as the deinterlacer cuts one at an early frame
  // start, leaves 16 words of an open burst in the write ring and a part
  // word in the packer. The next fields must be whole, each at its address.
  // In the second cut the last two pixels of the cut field follow the next
  // field's start pulse.
  task automatic cut_field(input int field, input int buffer, input int sent);
    @(negedge clk_core);
    fw_start  = 1'b1;
    fw_buffer = 2'(buffer);
    @(posedge clk_core);
    @(negedge clk_core);
    fw_start = 1'b0;
    drive_write(field, sent);
    @(negedge clk_core);
    fw_valid = 1'b0;
    $display("%t cut field done: field %0d, %0d pixels written", $time, field, fw_sent);
    buffer_field[buffer] = -2;
  endtask

  task automatic cut_field_case();
    cut_field(50, 1, 2 * width + 48);
    repeat (4) @(posedge clk_core);
    write_field("first field after cut", 51, 2, 1, 0);
    write_field("second field after cut", 52, 0, 2, 1);
    write_field("third field after cut", 53, 1, 0, 2);
    cut_field(54, 2, 3 * width + 70);
    tail_field  = 54;
    tail_index  = 3 * width + 70;
    tail_pixels = 2;
    write_field("field after cut with tail", 55, 0, 2, 1, 1'b1);
    write_field("second field after cut with tail", 56, 1, 0, 2);
    write_field("third field after cut with tail", 57, 2, 1, 0);
  endtask

  // Full-rate source and sinks on 1920-pixel lines. Each read stream must
  // keep up with the video bus, 594 Mpixel/s or 0.559 pixel per core clock.
  task automatic throughput_case();
    int   start_cycle;
    real  rate [2];
    real  write_rate;
    valid_percent      = 100;
    ready_percent_core = 100;
    ready_percent      = 100;
    @(negedge clk_core);
    start_cycle = core_cycle;
    timed_field("full-rate field", 40, 0, 2, 1, buffer_field[2], buffer_field[1]);
    for (int stream = 0; stream < 2; stream++) begin
      rate[stream] = real'(lines * width) / real'(last_read_cycle[stream] - start_cycle);
    end
    write_rate = real'(lines * width) / real'(last_write_cycle - start_cycle);
    $display("full-rate field: write %0.3f, weave %0.3f, motion %0.3f pixel per core clock",
             write_rate, rate[0], rate[1]);
    if (write_rate < 0.559 || rate[0] < 0.559 || rate[1] < 0.559) begin
      fail("a stream falls behind the video bus rate");
    end
    settle_writes();
    buffer_field[0]    = 40;
    valid_percent      = 70;
    ready_percent_core = 80;
    ready_percent      = 60;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    cfg_core = '0;
    cfg_mem  = '0;
    cfg_core.in_width    = 12'(width);
    cfg_mem.field_base0  = BASE0;
    cfg_mem.field_base1  = BASE1;
    cfg_mem.field_base2  = BASE2;
    cfg_mem.field_pitch  = PITCH;
    cfg_mem.axi_cache    = 4'h3;
    cfg_mem.axi_prot     = 3'h2;
    cfg_mem.axi_qos      = 4'h5;
    for (int stream = 0; stream < 2; stream++) begin
      fr_start[stream]  = 1'b0;
      fr_buffer[stream] = '0;
      fr_lines[stream]  = '0;
      fr_ready[stream]  = 1'b0;
    end

    repeat (20) @(posedge clk_mem);
    rst_mem_pin_n  = 1'b1;
    rst_core_pin_n = 1'b1;
    repeat (20) @(posedge clk_core);

    // Rotation through the three buffers
    write_field("field 0", 0, 0, 2, 1);
    write_field("field 1", 1, 1, 0, 2);
    write_field("field 2", 2, 2, 1, 0);
    write_field("field 3", 3, 0, 2, 1);

    core_reset_case();
    memory_reset_case();
    read_after_write_case();
    lockstep_case();
    cut_field_case();

    // Full-width lines
    width = 1920;
    lines = 3;
    cfg_core.in_width = 12'(width);
    buffer_field = '{-2, -2, -2};
    write_field("1920 field 0", 11, 0, 2, 1);
    write_field("1920 field 1", 12, 1, 0, 2);
    write_field("1920 field 2", 13, 2, 1, 0);
    throughput_case();

    settle_writes();
    if (aw_count != w_bursts_done) begin
      fail($sformatf("%0d AW but %0d complete write bursts", aw_count, w_bursts_done));
    end
    if (read_queue[0].size() != 0 || read_queue[1].size() != 0) begin
      fail("read bursts left unfinished");
    end

    $display("AW %0d, AR %0d, write bursts %0d, read bursts %0d, W beats %0d (%0d with data)",
             aw_count, ar_count, w_bursts_done, r_bursts_done, w_beats_total, nonzero_strobe_beats);
    if (errors == 0) begin
      $display("udc_field_streams_tb PASS");
      $finish;
    end else begin
      $fatal(1, "udc_field_streams_tb FAIL: %0d errors", errors);
    end
  end

  // A hang anywhere is a failure
  initial begin
    #(longint'(2_000_000_000));
    $fatal(1, "udc_field_streams_tb FAIL: watchdog expired with %0d errors", errors);
  end

endmodule

// -----------------------------------------------------------------------------
// udc_tb_axi_memory.sv : AXI4 slave memory with protocol checks
// -----------------------------------------------------------------------------

module udc_tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  localparam int BEATS       = 16;
  localparam int STALL_LIMIT = 4000;

  // ---------------------------------------------------------------------------
  // Settings from the testbench
  // ---------------------------------------------------------------------------

  int          ready_percent;
  int          valid_percent;
  int          latency_min;
  int          latency_max;
  bit          interleave;
  bit          hold_aw;
  bit          hold_ar;
  bit          quiet;
  bit          attributes_known;
  logic [3:0]  expect_cache;
  logic [2:0]  expect_prot;
  logic [3:0]  expect_qos;
  longint      region_low  [3];
  longint      region_high [3];
  bit          regions_known;
  int          errors;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  class burst_t;
    logic [3:0] id;
    longint     addr;
    int         beat;
    longint     due;
  endclass

  logic [127:0] memory [longint];
  burst_t       write_bursts [$];
  logic [127:0] write_data   [$];
  logic [15:0]  write_strobe [$];
  burst_t       responses    [$];
  burst_t       reads        [$];
  int           read_current;
  longint       cycle;
  int           reset_cycles;
  bit           clock_starting;
  int           write_beat_count;
  int           stall;
  int           aw_count;
  int           ar_count;
  int           w_count;
  int           r_count;
  int           zero_strobe_beats;

  // Channel state of the previous edge
  logic         last_awvalid;
  logic         last_awready;
  logic [62:0]  last_aw;
  logic         last_wvalid;
  logic         last_wready;
  logic [144:0] last_w;
  logic         last_arvalid;
  logic         last_arready;
  logic [62:0]  last_ar;

  initial begin
    ready_percent     = 60;
    valid_percent     = 75;
    latency_min       = 40;
    latency_max       = 240;
    interleave        = 0;
    hold_aw           = 0;
    hold_ar           = 0;
    quiet             = 0;
    attributes_known  = 0;
    regions_known     = 0;
    errors            = 0;
    cycle             = 0;
    reset_cycles      = 0;
    clock_starting    = 1;
    write_beat_count  = 0;
    stall             = 0;
    read_current      = -1;
    aw_count          = 0;
    ar_count          = 0;
    w_count           = 0;
    r_count           = 0;
    zero_strobe_beats = 0;
    last_awvalid      = 0;
    last_awready      = 0;
    last_wvalid       = 0;
    last_wready       = 0;
    last_arvalid      = 0;
    last_arready      = 0;
    awready           = 0;
    wready            = 0;
    arready           = 0;
    bvalid            = 0;
    bid               = '0;
    bresp             = '0;
    rvalid            = 0;
    rid               = '0;
    rdata             = '0;
    rresp             = '0;
    rlast             = 0;
  end

  function automatic void complain(string text);
    if (errors < 20) begin
      $display("ERROR axi %0t: %s", $realtime, text);
    end
    errors = errors + 1;
  endfunction

  function automatic logic [127:0] read_word(longint addr);
    longint key;
    key = addr >> 4;
    if (memory.exists(key)) begin
      return memory[key];
    end
    return '0;
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // Burst address checks shared by AW and AR
  function automatic void check_burst(string channel, longint addr, logic [7:0] len,
                                      logic [2:0] size, logic [1:0] burst, logic lock,
                                      logic [3:0] cache, logic [2:0] prot, logic [3:0] qos);
    bit covered;
    if (len != 8'd15 || size != 3'd4 || burst != 2'b01) begin
      complain($sformatf("%s 0x%010h is not INCR16 of 16-byte beats (len %0d size %0d burst %0d)",
                         channel, addr, len, size, burst));
    end
    if (addr[7:0] != 8'h00 || (addr & 64'hFFF) + 256 > 4096) begin
      complain($sformatf("%s 0x%010h is not 256-byte aligned or crosses 4 KB", channel, addr));
    end
    if (lock != 1'b0) begin
      complain($sformatf("%s 0x%010h has LOCK set", channel, addr));
    end
    if (attributes_known && (cache != expect_cache || prot != expect_prot || qos != expect_qos)) begin
      complain($sformatf("%s 0x%010h attributes cache %h prot %h qos %h, expected %h %h %h",
                         channel, addr, cache, prot, qos, expect_cache, expect_prot, expect_qos));
    end
    if (regions_known) begin
      covered = 0;
      for (int b = 0; b < 3; b++) begin
        if (addr >= region_low[b] && addr + 256 <= region_high[b]) begin
          covered = 1;
        end
      end
      if (!covered) begin
        complain($sformatf("%s 0x%010h is outside every field buffer", channel, addr));
      end
    end
  endfunction

  // Every accepted burst completed, called when traffic has stopped
  function automatic void check_drained();
    if (write_bursts.size() != 0 || write_data.size() != 0) begin
      complain($sformatf("%0d write bursts and %0d data beats left incomplete",
                         write_bursts.size(), write_data.size()));
    end
    if (responses.size() != 0 || bvalid) begin
      complain($sformatf("%0d write responses not taken", responses.size()));
    end
    if (reads.size() != 0 || rvalid) begin
      complain($sformatf("%0d read bursts not completed", reads.size()));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Slave
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    logic [62:0]  aw_payload;
    logic [144:0] w_payload;
    logic [62:0]  ar_payload;
    bit           aw_taken;
    bit           ar_taken;

    cycle      = cycle + 1;
    aw_payload = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos};
    w_payload  = {wdata, wstrb, wlast};
    ar_payload = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos};

    // No bus protocol applies in scan test, where the outputs show chain
    // contents. The slave drops its bursts as in reset and judges nothing, and
    // the reset count starts again when test_mode falls.
    //
    // The reset reaches the AXI master two domain clock edges after the pin,
    // and the VALID registers clear on the third, so VALID must be 0 when the
    // fourth edge samples it. The memory domain's clock controller opens its
    // gate with a register that has no reset (Interface Specification,
    // section 3.3): from the clock's first edge, and after test_mode falls,
    // it may hold back one edge, and VALID must then be 0 from the fifth. A
    // reset that starts while functional clocking runs gets no such edge.
    if (!rst_n || test_mode !== 1'b0) begin
      if (test_mode !== 1'b0) begin
        reset_cycles   = 0;
        clock_starting = 1;
      end else begin
        reset_cycles = reset_cycles + 1;
      end
      if (reset_cycles > (clock_starting ? 4 : 3) &&
          (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0)) begin
        complain($sformatf("VALID while ARESETn is low (AW %b W %b AR %b)", awvalid, wvalid, arvalid));
      end
      write_bursts.delete();
      write_data.delete();
      write_strobe.delete();
      responses.delete();
      reads.delete();
      read_current     = -1;
      write_beat_count = 0;
      stall            = 0;
      last_awvalid     = 0;
      last_wvalid      = 0;
      last_arvalid     = 0;
      awready         <= 1;
      wready          <= 1;
      arready         <= 1;
      bvalid          <= 0;
      rvalid          <= 0;
      rlast           <= 0;
    end else begin
      reset_cycles   = 0;
      clock_starting = 0;

      // VALID held and payload stable until READY
      if (last_awvalid && !last_awready && (awvalid !== 1'b1 || aw_payload !== last_aw)) begin
        complain("AW changed or dropped before AWREADY");
      end
      if (last_wvalid && !last_wready && (wvalid !== 1'b1 || w_payload !== last_w)) begin
        complain("W changed or dropped before WREADY");
      end
      if (last_arvalid && !last_arready && (arvalid !== 1'b1 || ar_payload !== last_ar)) begin
        complain("AR changed or dropped before ARREADY");
      end

      // Nothing new while the core is in reset
      if (quiet && awvalid === 1'b1 && !(last_awvalid && !last_awready)) begin
        complain($sformatf("new write burst 0x%010h while the core is in reset", awaddr));
      end
      if (quiet && arvalid === 1'b1 && !(last_arvalid && !last_arready)) begin
        complain($sformatf("new read burst 0x%010h while the core is in reset", araddr));
      end
      if (quiet && wvalid === 1'b1 && wstrb !== '0 && !(last_wvalid && !last_wready)) begin
        complain($sformatf("write beat with WSTRB 0x%04h while the core is in reset", wstrb));
      end

      // Write address
      aw_taken = awvalid === 1'b1 && awready;
      if (aw_taken) begin
        burst_t burst;
        burst = new();
        check_burst("AW", longint'(awaddr), awlen, awsize, awburst, awlock, awcache, awprot, awqos);
        if (awid != 4'd2) begin
          complain($sformatf("AW 0x%010h on ID %0d, writes use ID 2", awaddr, awid));
        end
        burst.id   = awid;
        burst.addr = longint'(awaddr);
        burst.beat = 0;
        burst.due  = 0;
        write_bursts.push_back(burst);
        aw_count = aw_count + 1;
      end

      // Write data
      if (wvalid === 1'b1 && wready) begin
        if (wlast !== (write_beat_count == BEATS - 1)) begin
          complain($sformatf("WLAST %b on beat %0d of a burst", wlast, write_beat_count + 1));
        end
        write_beat_count = (write_beat_count + 1) % BEATS;
        write_data.push_back(wdata);
        write_strobe.push_back(wstrb);
        w_count = w_count + 1;
        if (wstrb == '0) begin
          zero_strobe_beats = zero_strobe_beats + 1;
        end
      end

      // Beats into memory
      while (write_bursts.size() != 0 && write_data.size() != 0) begin
        longint       key;
        logic [127:0] word;
        logic [127:0] data;
        logic [15:0]  strobe;
        key    = (write_bursts[0].addr >> 4) + write_bursts[0].beat;
        word   = '0;
        if (memory.exists(key)) begin
          word = memory[key];
        end
        data   = write_data.pop_front();
        strobe = write_strobe.pop_front();
        for (int b = 0; b < 16; b++) begin
          if (strobe[b]) begin
            word[8 * b +: 8] = data[8 * b +: 8];
          end
        end
        memory[key]          = word;
        write_bursts[0].beat = write_bursts[0].beat + 1;
        if (write_bursts[0].beat == BEATS) begin
          burst_t done;
          done     = write_bursts.pop_front();
          done.due = cycle + 2 + ($urandom % 12);
          responses.push_back(done);
        end
      end

      // Write response
      if (bvalid && bready === 1'b1) begin
        void'(responses.pop_front());
        bvalid <= 0;
      end else if (!bvalid && responses.size() != 0 && responses[0].due <= cycle) begin
        bvalid <= 1;
        bid    <= responses[0].id;
        bresp  <= 2'b00;
      end

      // Read address
      ar_taken = arvalid === 1'b1 && arready;
      if (ar_taken) begin
        burst_t burst;
        burst = new();
        check_burst("AR", longint'(araddr), arlen, arsize, arburst, arlock, arcache, arprot, arqos);
        if (arid > 4'd1) begin
          complain($sformatf("AR 0x%010h on ID %0d, reads use IDs 0 and 1", araddr, arid));
        end
        burst.id   = arid;
        burst.addr = longint'(araddr);
        burst.beat = 0;
        burst.due  = cycle + latency_min + ($urandom % (latency_max - latency_min + 1));
        reads.push_back(burst);
        ar_count = ar_count + 1;
      end

      // Read data, in order per ID
      if (rvalid && rready === 1'b1) begin
        reads[read_current].beat = reads[read_current].beat + 1;
        r_count = r_count + 1;
        if (reads[read_current].beat == BEATS) begin
          reads.delete(read_current);
          read_current = -1;
        end else if (interleave) begin
          read_current = -1;
        end
        rvalid <= 0;
        rlast  <= 0;
        stall = 0;
      end else if (rvalid) begin
        stall = stall + 1;
        if (stall == STALL_LIMIT) begin
          complain("RVALID not taken");
        end
      end
      if (!(rvalid && rready !== 1'b1) && chance(valid_percent)) begin
        if (read_current < 0) begin
          int candidates [$];
          candidates.delete();
          for (int n = 0; n < reads.size(); n++) begin
            bit oldest;
            oldest = 1;
            for (int m = 0; m < n; m++) begin
              if (reads[m].id == reads[n].id) begin
                oldest = 0;
              end
            end
            if (oldest && reads[n].due <= cycle) begin
              candidates.push_back(n);
            end
          end
          if (candidates.size() != 0) begin
            read_current = candidates[$urandom % candidates.size()];
          end
        end
        if (read_current >= 0) begin
          rvalid <= 1;
          rid    <= reads[read_current].id;
          rdata  <= read_word(reads[read_current].addr + 16 * reads[read_current].beat);
          rresp  <= 2'b00;
          rlast  <= reads[read_current].beat == BEATS - 1;
        end
      end

      last_awvalid = awvalid === 1'b1;
      last_awready = awready;
      last_aw      = aw_payload;
      last_wvalid  = wvalid === 1'b1;
      last_wready  = wready;
      last_w       = w_payload;
      last_arvalid = arvalid === 1'b1;
      last_arready = arready;
      last_ar      = ar_payload;

      awready <= chance(ready_percent) && !hold_aw;
      wready  <= chance(ready_percent) && write_data.size() < 64;
      arready <= chance(ready_percent) && reads.size() < 16 && !hold_ar;
    end
  end

endmodule

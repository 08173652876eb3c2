// -----------------------------------------------------------------------------
// udc_regs_tb.sv : unit testbench of the AHB slave and register file
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module udc_regs_tb;
  import udc_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_fabric = 1'b0;
  logic clk_core   = 1'b0;
  logic clk_vout   = 1'b0;
  logic clk_mem    = 1'b0;

  always #2.5      clk_fabric = !clk_fabric;
  always #0.470588 clk_core   = !clk_core;
  always #3.367    clk_vout   = !clk_vout;
  always #0.625    clk_mem    = !clk_mem;

  logic rst_fabric_n = 1'b0;
  logic rst_core_pin = 1'b0;
  logic rst_vout_pin = 1'b0;
  logic rst_mem_pin  = 1'b0;
  logic core_rst_n;
  logic vout_rst_n;
  logic mem_rst_n;

  udc_reset_sync u_core_reset (.clk(clk_core), .rst_pin_n(rst_core_pin), .rst_n(core_rst_n));
  udc_reset_sync u_vout_reset (.clk(clk_vout), .rst_pin_n(rst_vout_pin), .rst_n(vout_rst_n));
  udc_reset_sync u_mem_reset  (.clk(clk_mem),  .rst_pin_n(rst_mem_pin),  .rst_n(mem_rst_n));

  // Core reset copies of the settings and the coefficient store, as in the top level
  logic core_rst_settings_n;
  logic core_rst_coef_n;

  udc_reset_pipe u_reset_pipe_settings (.clk(clk_core), .rst_in_n(core_rst_n), .rst_n(core_rst_settings_n));
  udc_reset_pipe u_reset_pipe_coef     (.clk(clk_core), .rst_in_n(core_rst_n), .rst_n(core_rst_coef_n));

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic        hsel;
  logic [31:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic [9:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        error_given;
  logic        commit_go;
  logic        commit_pending;
  logic        swap_pending;
  logic        core_in_reset;
  logic        coef_start;
  logic        coef_done;
  logic        coef_abort;
  logic        coef_idle;

  udc_cfg_t    committed;
  logic        req_toggle;
  logic        commit_cancel;
  logic        core_taken;
  logic        core_ack;
  logic        vout_ack;
  logic        mem_ack;

  logic        wr_req;
  logic [5:0]  wr_phase;
  logic [2:0]  wr_word;
  logic [31:0] wr_data;
  logic [1:0]  wr_ack;
  logic        pull_bank;

  logic        overflow_toggle  = 1'b0;
  logic        underflow_toggle = 1'b0;
  logic        drift_toggle     = 1'b0;
  logic [15:0] dropped_gray     = '0;

  udc_ahb_slave u_slave (
    .clk            (clk_fabric),
    .rst_n          (rst_fabric_n),
    .ahb_hsel       (hsel),
    .ahb_haddr      (haddr[11:2]),
    .ahb_htrans     (htrans),
    .ahb_hwrite     (hwrite),
    .ahb_hsize      (hsize),
    .ahb_hwdata     (hwdata),
    .ahb_hready     (hreadyout),
    .ahb_hrdata     (hrdata),
    .ahb_hreadyout  (hreadyout),
    .ahb_hresp      (hresp),
    .reg_addr       (reg_addr),
    .reg_write      (reg_write),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .error_given    (error_given),
    .commit_go      (commit_go),
    .commit_pending (commit_pending),
    .swap_pending   (swap_pending),
    .core_in_reset  (core_in_reset),
    .coef_start     (coef_start),
    .coef_done      (coef_done),
    .coef_abort     (coef_abort),
    .coef_idle      (coef_idle)
  );

  udc_regs #(.HTAPS(8)) u_regs (
    .clk              (clk_fabric),
    .rst_n            (rst_fabric_n),
    .reg_addr         (reg_addr),
    .reg_write        (reg_write),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .error_given      (error_given),
    .commit_go        (commit_go),
    .commit_pending   (commit_pending),
    .swap_pending     (swap_pending),
    .core_in_reset    (core_in_reset),
    .coef_start       (coef_start),
    .coef_done        (coef_done),
    .coef_abort       (coef_abort),
    .coef_idle        (coef_idle),
    .committed        (committed),
    .req_toggle       (req_toggle),
    .cancel           (commit_cancel),
    .core_ack_toggle  (core_ack),
    .core_taken       (core_taken),
    .vout_ack_toggle  (vout_ack),
    .mem_ack_toggle   (mem_ack),
    .wr_req           (wr_req),
    .wr_phase         (wr_phase),
    .wr_word          (wr_word),
    .wr_data          (wr_data),
    .wr_ack           (wr_ack),
    .coef_pull_bank   (pull_bank),
    .overflow_toggle  (overflow_toggle),
    .underflow_toggle (underflow_toggle),
    .drift_toggle     (drift_toggle),
    .dropped_gray     (dropped_gray),
    .aligned          (1'b1),
    .core_rst_n       (core_rst_n),
    .mem_rst_n        (mem_rst_n),
    .vin_rst_n        (1'b1),
    .vout_rst_n       (vout_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Destinations of the settings
  // ---------------------------------------------------------------------------

  logic     push_load = 1'b0;
  logic     pull_load = 1'b0;
  logic     raster_load = 1'b0;
  udc_cfg_t core_push;
  udc_cfg_t core_pull;
  udc_cfg_t vout_copy;
  udc_cfg_t vout_unused;
  udc_cfg_t mem_copy;
  udc_cfg_t mem_unused;
  logic     push_switch;
  logic     pull_switch;
  logic     vout_switch;
  logic     vout_pull_switch;
  logic     mem_switch;
  logic     mem_pull_switch;

  udc_cfg_sync #(.MODE("core")) u_core_cfg (
    .clk         (clk_core),
    .rst_n       (core_rst_settings_n),
    .req_toggle  (req_toggle),
    .declined    (commit_cancel),
    .committed   (committed),
    .push_load   (push_load),
    .push_tag    (1'b1),
    .pull_load   (pull_load),
    .cfg_push    (core_push),
    .cfg_pull    (core_pull),
    .push_switch (push_switch),
    .pull_switch (pull_switch),
    .taken       (core_taken),
    .requested   (),
    .ack_toggle  (core_ack)
  );

  udc_cfg_sync #(.MODE("vout")) u_vout_cfg (
    .clk         (clk_vout),
    .rst_n       (vout_rst_n),
    .req_toggle  (req_toggle),
    .declined    (1'b0),
    .committed   (committed),
    .push_load   (raster_load),
    .push_tag    (1'b0),
    .pull_load   (1'b0),
    .cfg_push    (vout_copy),
    .cfg_pull    (vout_unused),
    .push_switch (vout_switch),
    .pull_switch (vout_pull_switch),
    .taken       (),
    .requested   (),
    .ack_toggle  (vout_ack)
  );

  udc_cfg_sync #(.MODE("mem")) u_mem_cfg (
    .clk         (clk_mem),
    .rst_n       (mem_rst_n),
    .req_toggle  (req_toggle),
    .declined    (1'b0),
    .committed   (committed),
    .push_load   (1'b0),
    .push_tag    (1'b0),
    .pull_load   (1'b0),
    .cfg_push    (mem_copy),
    .cfg_pull    (mem_unused),
    .push_switch (mem_switch),
    .pull_switch (mem_pull_switch),
    .taken       (),
    .requested   (),
    .ack_toggle  (mem_ack)
  );

  // Core frame starts on both sides, and the raster load point in vout. The
  // pull side's frame start moves by pull_skew core cycles against the fabric.
  int pull_skew = 0;

  initial begin
    forever begin
      repeat (400) @(posedge clk_core);
      push_load <= 1'b1;
      @(posedge clk_core);
      push_load <= 1'b0;
      repeat (150 + pull_skew) @(posedge clk_core);
      pull_load <= 1'b1;
      @(posedge clk_core);
      pull_load <= 1'b0;
    end
  end

  int switch_count = 0;
  int raster_count = 0;

  always @(posedge clk_core) begin
    if (pull_switch) begin
      switch_count <= switch_count + 1;
    end
  end

  always @(posedge clk_vout) begin
    raster_load <= (raster_count != switch_count);
    raster_count <= switch_count;
  end

  // Coefficient store of the core, with its request synchronizer as in the
  // top level. It answers the fabric while store_selected is 1, and the
  // responder model below otherwise.
  logic        store_selected = 1'b0;
  logic        store_request;
  logic [1:0]  store_ack;
  logic        push_bank;

  udc_sync u_store_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (wr_req && store_selected),
    .q     (store_request)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  udc_coef_store u_store (
    .clk       (clk_core),
    .rst_n     (core_rst_coef_n),
    .push_swap (push_switch && core_push.swap),
    .pull_swap (pull_switch && core_pull.swap),
    .push_bank (push_bank),
    .pull_bank (pull_bank),
    .h_req     (1'b0),
    .h_side    (1'b0),
    .h_phase   (6'd0),
    .h_grant   (),
    .h_valid   (),
    .h_data    (),
    .v_req     (1'b0),
    .v_side    (1'b0),
    .v_phase   (6'd0),
    .v_grant   (),
    .v_valid   (),
    .v_data    (),
    .wr_req    (store_request),
    .wr_phase  (wr_phase),
    .wr_word   (wr_word),
    .wr_data   (wr_data),
    .wr_ack    (store_ack)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  function automatic logic [31:0] bank_word(input logic bank, input logic [5:0] phase, input logic [2:0] word);
    logic [255:0] line;
    line = bank ? u_store.u_coef_bank1.u_macro.memory[phase] : u_store.u_coef_bank0.u_macro.memory[phase];
    return line[32 * word +: 32];
  endfunction

  // Coefficient write responder model, four-phase, with a slow acknowledge.
  // Bit 0 of the acknowledge means written and bit 1 refused by a core reset,
  // and both are kept until the request falls.
  logic [1:0]  req_stage;
  logic [1:0]  model_ack = 2'b00;
  int          ack_delay = 6;
  int          release_delay = 0;
  int          ack_count = 0;
  int          release_count = 0;
  logic [31:0] coef_memory [0:511];
  int          coef_writes;

  assign wr_ack = store_selected ? store_ack : model_ack;

  always_ff @(posedge clk_core) begin
    req_stage <= {req_stage[0], wr_req && !store_selected};
  end

  always_ff @(posedge clk_core) begin
    if (req_stage[1] && !core_rst_n) begin
      ack_count <= 0;
      if (!model_ack[0]) begin
        model_ack[1] <= 1'b1;
      end
    end else if (req_stage[1] && model_ack == 2'b00) begin
      if (ack_count == ack_delay) begin
        coef_memory[{wr_phase, wr_word}] <= wr_data;
        coef_writes  <= coef_writes + 1;
        model_ack[0] <= 1'b1;
        ack_count    <= 0;
      end else begin
        ack_count <= ack_count + 1;
      end
    end else if (!req_stage[1] && model_ack != 2'b00) begin
      if (release_count >= release_delay) begin
        model_ack     <= 2'b00;
        release_count <= 0;
      end else begin
        release_count <= release_count + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("%0t ERROR %s", $time, what);
  endtask

  logic        last_hresp;
  logic        last_hreadyout;
  logic        last_wr_req;
  logic [1:0]  last_wr_ack;
  logic [40:0] last_wr_payload;
  int          wait_cycles;
  int          fabric_cycles = 0;

  always @(posedge clk_fabric) begin
    fabric_cycles++;
    if (!rst_fabric_n) begin
      if (fabric_cycles > 1 && (!hreadyout || hresp)) begin
        fail("HREADYOUT low or HRESP high in reset");
      end
    end else begin
      if (hresp && !hreadyout && last_hresp && !last_hreadyout) begin
        fail("ERROR first cycle longer than one cycle");
      end
      if (hresp && hreadyout && !(last_hresp && !last_hreadyout)) begin
        fail("ERROR second cycle without a first");
      end
      if (last_hresp && !last_hreadyout && !(hresp && hreadyout)) begin
        fail("ERROR first cycle not followed by the second");
      end
      wait_cycles = hreadyout ? 0 : wait_cycles + 1;
      if (wait_cycles > 200) begin
        fail("HREADYOUT low for more than 200 cycles");
      end
    end
    if (last_wr_req && wr_req && {wr_phase, wr_word, wr_data} != last_wr_payload) begin
      fail("coefficient payload changed during a request");
    end
    if (wr_req && !last_wr_req && last_wr_ack != 2'b00) begin
      fail("coefficient request raised before the acknowledge fell");
    end
    last_hresp      = hresp;
    last_hreadyout  = hreadyout;
    last_wr_req     = wr_req;
    last_wr_ack     = wr_ack;
    last_wr_payload = {wr_phase, wr_word, wr_data};
  end

  // The committed set is quasi-static while any destination may capture it
  udc_cfg_t last_committed;
  logic     last_open;

  always @(posedge clk_fabric) begin
    if (rst_fabric_n && last_open && committed != last_committed && !$isunknown(last_committed)) begin
      fail("committed set changed while a handshake was open");
    end
    last_committed = committed;
    last_open      = req_toggle || core_ack || vout_ack || mem_ack;
  end

  // ---------------------------------------------------------------------------
  // AHB master
  // ---------------------------------------------------------------------------

  localparam int MAX_TRANSFERS = 16;

  logic        t_write [MAX_TRANSFERS];
  logic [31:0] t_addr  [MAX_TRANSFERS];
  logic [31:0] t_wdata [MAX_TRANSFERS];
  logic [2:0]  t_size  [MAX_TRANSFERS];
  logic        t_resp  [MAX_TRANSFERS];
  logic [31:0] t_rdata [MAX_TRANSFERS];
  int          t_waits [MAX_TRANSFERS];
  int          t_count;

  task automatic add(input logic write, input logic [31:0] addr, input logic [31:0] data,
                     input logic [2:0] size = 3'd2);
    t_write[t_count] = write;
    t_addr[t_count]  = addr;
    t_wdata[t_count] = data;
    t_size[t_count]  = size;
    t_count++;
  endtask

  task automatic drive_idle();
    hsel   <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    haddr  <= '0;
    hsize  <= 3'd2;
  endtask

  // Runs the queued transfers back to back, address phase of one in the data
  // phase of the one before. Drives just after the rising edge.
  task automatic run();
    int address_index = 0;
    int data_index    = -1;
    hsel   <= 1'b1;
    htrans <= 2'b10;
    hwrite <= t_write[0];
    haddr  <= t_addr[0];
    hsize  <= t_size[0];
    while (data_index < t_count) begin
      @(posedge clk_fabric);
      if (data_index >= 0 && data_index < t_count && !hreadyout) begin
        t_waits[data_index]++;
      end
      if (hreadyout) begin
        if (data_index >= 0) begin
          t_resp[data_index]  = hresp;
          t_rdata[data_index] = hrdata;
        end
        data_index = address_index;
        address_index++;
        if (data_index < t_count) begin
          t_waits[data_index] = 0;
        end
      end
      #0.2;
      if (address_index < t_count) begin
        hsel   <= 1'b1;
        htrans <= 2'b10;
        hwrite <= t_write[address_index];
        haddr  <= t_addr[address_index];
        hsize  <= t_size[address_index];
      end else begin
        drive_idle();
      end
      if (data_index < t_count) begin
        hwdata <= t_wdata[data_index];
      end
    end
    t_count = 0;
  endtask

  task automatic single(input logic write, input logic [31:0] addr, input logic [31:0] data,
                        output logic resp, output logic [31:0] rdata, output int waits,
                        input logic [2:0] size = 3'd2);
    add(write, addr, data, size);
    run();
    resp  = t_resp[0];
    rdata = t_rdata[0];
    waits = t_waits[0];
  endtask

  task automatic expect_read(input logic [31:0] addr, input logic [31:0] value, input string what);
    logic        resp;
    logic [31:0] rdata;
    int          waits;
    single(1'b0, addr, 0, resp, rdata, waits);
    if (resp || rdata !== value) begin
      fail($sformatf("%s: read %h resp %0d, expected %h", what, rdata, resp, value));
    end
  endtask

  task automatic expect_write(input logic [31:0] addr, input logic [31:0] data, input logic error,
                              input string what);
    logic        resp;
    logic [31:0] rdata;
    int          waits;
    single(1'b1, addr, data, resp, rdata, waits);
    if (resp !== error) begin
      fail($sformatf("%s: response %0d, expected %0d", what, resp, error));
    end
  endtask

  task automatic wait_commit_done();
    logic        resp;
    logic [31:0] rdata;
    int          waits;
    int          polls = 0;
    do begin
      single(1'b0, 32'h008, 0, resp, rdata, waits);
      polls++;
    end while (rdata[0] && polls < 400);
    if (rdata[0]) begin
      fail("commit still pending after 400 polls");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  logic        resp;
  logic [31:0] rdata;
  int          waits;

  initial begin
    t_count     = 0;
    coef_writes = 0;
    hwdata      = '0;
    drive_idle();
    repeat (4) @(posedge clk_fabric);
    rst_core_pin = 1'b1;
    rst_vout_pin = 1'b1;
    rst_mem_pin  = 1'b1;

    // Write in the first cycle after the bus reset
    @(posedge clk_fabric);
    #0.2;
    rst_fabric_n = 1'b1;
    add(1'b1, 32'h020, 32'h0438_0780);
    run();
    if (t_resp[0]) begin
      fail("write in the first cycle after reset got ERROR");
    end
    expect_read(32'h020, 32'h0438_0780, "first write after reset");
    expect_read(32'h000, 32'h5544_4301, "ID");
    if ((^{hreadyout, hresp, hrdata, wr_req, req_toggle, core_ack, vout_ack, mem_ack,
           push_switch, pull_switch, vout_switch, mem_switch, commit_pending, swap_pending}) === 1'bx) begin
      fail($sformatf("control output unknown after reset: %b %b %b %b %b %b %b %b %b %b %b %b %b %h", hreadyout, hresp, wr_req,
                     req_toggle, core_ack, vout_ack, mem_ack, push_switch, pull_switch, vout_switch, mem_switch,
                     commit_pending, swap_pending, hrdata));
    end
    expect_read(32'h00C, 32'h0000_0810, "STATUS after reset");

    // Back-to-back writes, then back-to-back reads
    add(1'b1, 32'h024, 32'h0000_0000);
    add(1'b1, 32'h028, 32'h0438_0780);
    add(1'b1, 32'h02C, 32'h02D0_0500);
    add(1'b1, 32'h040, 32'h02D0_0500);
    add(1'b1, 32'h044, 32'h0000_0000);
    add(1'b1, 32'h048, 32'h2002_0040);
    add(1'b0, 32'h028, 0);
    add(1'b0, 32'h02C, 0);
    add(1'b0, 32'h048, 0);
    add(1'b1, 32'h074, 32'hFFFF_FFFF);
    add(1'b0, 32'h074, 0);
    add(1'b0, 32'h3F0, 0);
    run();
    for (int i = 0; i < 12; i++) begin
      if (t_resp[i] || t_waits[i] != 0) begin
        fail($sformatf("pipelined transfer %0d: resp %0d waits %0d", i, t_resp[i], t_waits[i]));
      end
    end
    if (t_rdata[6] !== 32'h0438_0780 || t_rdata[7] !== 32'h02D0_0500 || t_rdata[8] !== 32'h2002_0040) begin
      fail("back-to-back reads returned wrong data");
    end
    if (t_rdata[10] !== 32'h0000_0007 || t_rdata[11] !== 32'h0) begin
      fail("read-after-write or unmapped read wrong");
    end

    // Non-word access: two-cycle ERROR, nothing written, FLAGS[4] set and cleared
    single(1'b1, 32'h020, 32'h1234_5678, resp, rdata, waits, 3'd1);
    if (!resp || waits != 1) begin
      fail($sformatf("halfword write: resp %0d waits %0d", resp, waits));
    end
    expect_read(32'h020, 32'h0438_0780, "halfword write changed IN_SIZE");
    expect_read(32'h010, 32'h0000_0010, "FLAGS after ERROR");
    expect_write(32'h010, 32'h0000_0010, 1'b0, "FLAGS clear");
    expect_read(32'h010, 32'h0000_0000, "FLAGS after clear");

    // Legal commit: 1080p to 720p, enable, once the reloads after power-up are done
    wait_commit_done();
    expect_write(32'h004, 32'h0000_0009, 1'b0, "CTRL");
    expect_write(32'h030, 32'h00AA_AAAB, 1'b0, "H_STEP");
    expect_write(32'h038, 32'h00AA_AAAB, 1'b0, "V_STEP");
    expect_write(32'h008, 32'h0000_0001, 1'b0, "COMMIT GO");
    expect_read(32'h008, 32'h0000_0001, "COMMIT pending");
    expect_write(32'h008, 32'h0000_0001, 1'b1, "GO while pending");
    expect_write(32'h008, 32'h0000_0000, 1'b0, "COMMIT without GO while pending");
    wait_commit_done();
    if (!core_push.enable || !core_pull.enable || !vout_copy.enable || core_push.picture_off
        || core_pull.pic_width != 12'd1280 || mem_copy.out_height != 12'd720) begin
      fail("committed set not applied to every copy");
    end
    expect_read(32'h010, 32'h0000_0010, "FLAGS after legal commit and the refused GO");
    expect_write(32'h010, 32'h0000_0010, 1'b0, "FLAGS clear");

    // Back-to-back COMMIT writes: the second GO must see the first
    add(1'b1, 32'h008, 32'h0000_0001);
    add(1'b1, 32'h008, 32'h0000_0001);
    run();
    if (t_resp[0] || !t_resp[1]) begin
      fail($sformatf("back-to-back GO: responses %0d %0d", t_resp[0], t_resp[1]));
    end
    wait_commit_done();

    // Illegal setting: a letterbox that changes the picture's share of the frame
    expect_write(32'h02C, 32'h021C_0500, 1'b0, "PIC_SIZE letterbox");
    expect_write(32'h008, 32'h0000_0001, 1'b0, "COMMIT illegal");
    wait_commit_done();
    expect_read(32'h010, 32'h0000_0018, "FLAGS illegal and the refused back-to-back GO");
    expect_read(32'h00C, 32'h0000_0830, "STATUS picture_off applied");
    if (!core_pull.picture_off) begin
      fail("illegal setting not committed with picture_off");
    end
    expect_write(32'h010, 32'h0000_0018, 1'b0, "FLAGS clear illegal and error");
    expect_write(32'h02C, 32'h02D0_0500, 1'b0, "PIC_SIZE back");

    // UHD pass at vertical ratio 1 is legal with v_wide; a vertical shrink of it is not
    add(1'b1, 32'h020, 32'h0870_0F00);
    add(1'b1, 32'h028, 32'h0870_0F00);
    add(1'b1, 32'h02C, 32'h0870_0F00);
    add(1'b1, 32'h040, 32'h0870_0F00);
    add(1'b1, 32'h030, 32'h0100_0000);
    add(1'b1, 32'h038, 32'h0100_0000);
    add(1'b1, 32'h004, 32'h0000_0001);
    add(1'b1, 32'h008, 32'h0000_0001);
    run();
    wait_commit_done();
    if (!core_push.v_wide || core_push.picture_off) begin
      fail("UHD pass not committed as legal with v_wide");
    end
    expect_read(32'h010, 32'h0000_0000, "FLAGS after UHD pass");
    expect_write(32'h004, 32'h0000_0011, 1'b0, "CTRL v_shrink");
    expect_write(32'h008, 32'h0000_0001, 1'b0, "COMMIT wide shrink");
    wait_commit_done();
    expect_read(32'h010, 32'h0000_0008, "FLAGS wide shrink");
    expect_write(32'h010, 32'h0000_0008, 1'b0, "FLAGS clear wide shrink");
    add(1'b1, 32'h020, 32'h0438_0780);
    add(1'b1, 32'h028, 32'h0438_0780);
    add(1'b1, 32'h02C, 32'h02D0_0500);
    add(1'b1, 32'h040, 32'h02D0_0500);
    add(1'b1, 32'h030, 32'h00AA_AAAB);
    add(1'b1, 32'h038, 32'h00AA_AAAB);
    add(1'b1, 32'h004, 32'h0000_0009);
    run();

    // Coefficient write with wait states
    single(1'b1, 32'h800 + (5 << 5) + (3 << 2), 32'hCAFE_0001, resp, rdata, waits);
    if (resp || waits < 3) begin
      fail($sformatf("coefficient write: resp %0d waits %0d", resp, waits));
    end
    if (coef_memory[{6'd5, 3'd3}] !== 32'hCAFE_0001) begin
      fail("coefficient word not delivered");
    end
    expect_read(32'h800, 32'h0, "coefficient window reads 0");

    // Two coefficient writes back to back: the second waits for the acknowledge to fall
    release_delay = 60;
    add(1'b1, 32'h800, 32'h0000_1111);
    add(1'b1, 32'h804, 32'h0000_2222);
    run();
    release_delay = 0;
    if (t_resp[0] || t_resp[1] || coef_memory[0] !== 32'h1111 || coef_memory[1] !== 32'h2222) begin
      fail("back-to-back coefficient writes");
    end

    // Swap commit: coefficient writes get ERROR while the swap is pending
    expect_write(32'h008, 32'h0000_0003, 1'b0, "COMMIT GO SWAP");
    expect_read(32'h008, 32'h0000_0003, "swap pending");
    expect_write(32'h820, 32'h0000_3333, 1'b1, "coefficient write during swap");
    wait_commit_done();
    expect_read(32'h008, 32'h0000_0010, "bank 1 active");
    expect_write(32'h820, 32'h0000_3333, 1'b0, "coefficient write after swap");

    // Core reset in the middle of a coefficient write
    ack_delay = 100;
    fork
      begin
        single(1'b1, 32'h840, 32'h0000_4444, resp, rdata, waits);
      end
      begin
        repeat (30) @(posedge clk_core);
        rst_core_pin = 1'b0;
      end
    join
    if (!resp) begin
      fail("coefficient write across a core reset did not end in ERROR");
    end
    expect_read(32'h00C, 32'h0000_0811, "STATUS core in reset");

    // Coefficient write while the core is in reset
    expect_write(32'h860, 32'h0000_5555, 1'b1, "coefficient write in core reset");
    expect_read(32'h010, 32'h0000_0010, "FLAGS error response");
    expect_write(32'h010, 32'h0000_001F, 1'b0, "FLAGS clear all");

    // After the core reset the core reloads the set and returns to bank 1
    ack_delay = 6;
    rst_core_pin = 1'b1;
    repeat (20) @(posedge clk_fabric);
    wait_commit_done();
    expect_read(32'h008, 32'h0000_0010, "bank 1 restored after core reset");
    if (!core_push.enable || !core_pull.enable) begin
      fail("core copies not reloaded after its reset");
    end
    expect_write(32'h880, 32'h0000_6666, 1'b0, "coefficient write after core reset");
    if (coef_memory[{6'd4, 3'd0}] !== 32'h6666) begin
      fail("coefficient word after core reset not delivered");
    end

    // Core reset at 0 to 40 ns after the address phase of a coefficient write
    // into the coefficient store: OKAY with the word in the idle bank, or
    // ERROR with the bank unchanged, also after the reload
    store_selected = 1'b1;
    begin
      int          written_count;
      int          refused_count;
      logic        idle_bank;
      logic [5:0]  phase;
      logic [31:0] data;
      logic [31:0] word_before;
      logic [31:0] word_after;
      written_count = 0;
      refused_count = 0;
      for (int offset = 0; offset <= 40; offset++) begin
        phase     = 6'(offset);
        data      = 32'hC0DE_0000 | offset;
        idle_bank = !pull_bank;
        word_before    = bank_word(idle_bank, phase, 3'd2);
        fork
          begin
            single(1'b1, 32'h800 + (32'(phase) << 5) + (2 << 2), data, resp, rdata, waits);
          end
          begin
            @(posedge clk_fabric);
            #(1ns * offset);
            rst_core_pin = 1'b0;
          end
        join
        #60ns;
        rst_core_pin = 1'b1;
        repeat (20) @(posedge clk_fabric);
        wait_commit_done();
        word_after = bank_word(idle_bank, phase, 3'd2);
        if (!resp && word_after !== data) begin
          fail($sformatf("coefficient write with reset at %0d ns: OKAY but bank %0d holds %h", offset, idle_bank, word_after));
        end
        if (resp && word_after !== word_before) begin
          fail($sformatf("coefficient write with reset at %0d ns: ERROR but bank %0d changed to %h", offset, idle_bank, word_after));
        end
        if (resp) begin
          refused_count++;
        end else begin
          written_count++;
        end
      end
      $display("- coefficient write against a core reset: %0d written and answered OKAY, %0d refused",
               written_count, refused_count);
      if (written_count == 0 || refused_count == 0) begin
        fail("core reset sweep did not give both outcomes of a coefficient write");
      end
    end
    store_selected = 1'b0;
    expect_write(32'h010, 32'h0000_001F, 1'b0, "FLAGS clear after the reset sweep");

    // Core reset pulses with bank 1 active, COMMIT read back to back until the
    // reload is done: a read that shows no pending commit shows bank 1, and
    // the restoring reload shows as a pending swap
    begin
      int   bad_reads;
      int   swap_reads;
      int   batches;
      logic seen_pending;
      bad_reads  = 0;
      swap_reads = 0;
      expect_read(32'h008, 32'h0000_0010, "bank 1 active before the reset pulses");
      for (int pulse = 0; pulse < 20; pulse++) begin
        pull_skew    = pulse % 6;
        rst_core_pin = 1'b0;
        #(1ns * (40 + 7 * pulse));
        rst_core_pin = 1'b1;
        seen_pending = 1'b0;
        batches      = 0;
        do begin
          for (int i = 0; i < 16; i++) begin
            add(1'b0, 32'h008, 0);
          end
          run();
          batches++;
          for (int i = 0; i < 16; i++) begin
            if (t_rdata[i][0]) begin
              seen_pending = 1'b1;
            end
            if (t_rdata[i] == 32'h0000_0003) begin
              swap_reads++;
            end
            if (!t_rdata[i][0] && t_rdata[i] !== 32'h0000_0010) begin
              bad_reads++;
              fail($sformatf("reset pulse %0d: COMMIT read %h with no commit pending", pulse, t_rdata[i]));
            end
          end
        end while (!(seen_pending && !t_rdata[15][0]) && batches < 100);
        if (!seen_pending || t_rdata[15][0]) begin
          fail($sformatf("reset pulse %0d: reload not seen or not done", pulse));
        end
      end
      pull_skew = 0;
      $display("- COMMIT across 20 core reset pulses: %0d reads as a pending swap, %0d wrong", swap_reads, bad_reads);
      if (swap_reads == 0) begin
        fail("restoring reload never read as a pending swap");
      end
    end

    // Sticky events and the dropped count
    overflow_toggle = 1'b1;
    drift_toggle    = 1'b1;
    dropped_gray    = 16'h0015;
    repeat (4) @(posedge clk_fabric);
    expect_read(32'h010, 32'h0000_0005, "event flags");
    expect_read(32'h014, 32'h0000_0019, "DROPPED Gray decode");
    expect_write(32'h010, 32'h0000_0001, 1'b0, "clear overflow only");
    expect_read(32'h010, 32'h0000_0004, "drift stays");

    // Bus reset alone: registers return to reset values, copies keep running
    @(posedge clk_fabric);
    #0.2;
    rst_fabric_n = 1'b0;
    repeat (3) @(posedge clk_fabric);
    #0.2;
    rst_fabric_n = 1'b1;
    add(1'b1, 32'h004, 32'h0000_0001);
    add(1'b0, 32'h004, 0);
    add(1'b0, 32'h020, 0);
    run();
    if (t_resp[0] || t_rdata[1] !== 32'h1 || t_rdata[2] !== 32'h0) begin
      fail("access in the first cycle after a bus reset");
    end
    if (!core_pull.enable || !vout_copy.enable) begin
      fail("bus reset disturbed the copies");
    end

    repeat (10) @(posedge clk_fabric);
    if (errors == 0) begin
      $display("udc_regs_tb: PASS");
    end else begin
      $display("udc_regs_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("udc_regs_tb: FAIL, time-out");
    $finish;
  end

endmodule

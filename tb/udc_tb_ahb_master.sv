// -----------------------------------------------------------------------------
// udc_tb_ahb_master.sv : AHB-Lite master and slave response checks
// -----------------------------------------------------------------------------

module udc_tb_ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int         WAIT_LIMIT = 400;

  typedef struct {
    int          id;
    bit          write;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
  } request_t;

  // ---------------------------------------------------------------------------
  // Requests and results
  // ---------------------------------------------------------------------------

  request_t    queue [$];
  bit          finished     [int];
  logic [31:0] result_data  [int];
  bit          result_error [int];
  int          result_waits [int];
  int          next_id;
  int          errors;
  bit          first_cycle_armed;

  request_t    address_request;
  request_t    data_request;
  bit          address_active;
  bit          data_active;
  bit          error_first;
  int          waits;
  int          reset_cycles;

  assign hready = hreadyout;

  initial begin
    next_id           = 0;
    errors            = 0;
    first_cycle_armed = 0;
    address_active    = 0;
    data_active       = 0;
    error_first       = 0;
    waits             = 0;
    reset_cycles      = 0;
    hsel              = 0;
    haddr             = '0;
    htrans            = IDLE;
    hwrite            = 0;
    hsize             = 3'd2;
    hburst            = 3'd0;
    hprot             = 4'b0011;
    hmastlock         = 0;
    hwdata            = '0;
  end

  function automatic int post(bit write, logic [31:0] addr, logic [31:0] wdata, logic [2:0] size);
    request_t request;
    request.id    = next_id;
    request.write = write;
    request.addr  = addr;
    request.wdata = wdata;
    request.size  = size;
    next_id       = next_id + 1;
    queue.push_back(request);
    return request.id;
  endfunction

  task automatic collect(input int id, output logic [31:0] rdata, output bit error);
    while (!finished.exists(id)) begin
      @(posedge clk);
    end
    rdata = result_data[id];
    error = result_error[id];
    finished.delete(id);
    result_data.delete(id);
    result_error.delete(id);
    result_waits.delete(id);
  endtask

  task automatic access(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output bit error);
    int id;
    id = post(write, addr, wdata, size);
    collect(id, rdata, error);
  endtask

  task automatic write(input logic [31:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    access(1, addr, wdata, 3'd2, unused, error);
  endtask

  task automatic read(input logic [31:0] addr, output logic [31:0] rdata, output bit error);
    access(0, addr, '0, 3'd2, rdata, error);
  endtask

  task automatic wait_idle();
    while (queue.size() != 0 || address_active || data_active) begin
      @(posedge clk);
    end
  endtask

  function automatic void complain(string text);
    if (errors < 20) begin
      $display("ERROR ahb %0t: %s", $realtime, text);
    end
    errors = errors + 1;
  endfunction

  function automatic void retire(request_t request, logic [31:0] rdata, bit error, int count);
    finished[request.id]     = 1;
    result_data[request.id]  = rdata;
    result_error[request.id] = error;
    result_waits[request.id] = count;
  endfunction

  // ---------------------------------------------------------------------------
  // Bus driver and slave checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    bit running;
    bit testing;
    testing = test_mode !== 1'b0;
    running = (rst_n || first_cycle_armed) && !testing;

    // Slave outputs during reset. In scan test they show chain contents, so
    // transfers end as in reset, nothing is judged, and the reset count starts
    // again when test_mode falls.
    if (!rst_n || testing) begin
      if (testing) begin
        reset_cycles = 0;
      end else begin
        reset_cycles = reset_cycles + 1;
      end
      if (reset_cycles > 2 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        complain($sformatf("HREADYOUT %b HRESP %b while HRESETn is low", hreadyout, hresp));
      end
      if (data_active) begin
        retire(data_request, '0, 1, waits);
      end
      if (address_active) begin
        retire(address_request, '0, 1, 0);
      end
      data_active    = 0;
      address_active = 0;
      error_first    = 0;
      waits          = 0;
    end else begin
      reset_cycles = 0;

      // Response shape
      if (hresp === 1'b1 && !data_active) begin
        complain("HRESP high without a transfer in its data phase");
      end
      if (hreadyout !== 1'b1 && !data_active) begin
        complain("HREADYOUT low without a transfer in its data phase");
      end
      if (error_first && !(hresp === 1'b1 && hreadyout === 1'b1)) begin
        complain($sformatf("ERROR response not completed in its second cycle (HREADYOUT %b HRESP %b)",
                           hreadyout, hresp));
      end
      if (hresp === 1'b1 && hreadyout === 1'b1 && !error_first) begin
        complain("one-cycle ERROR response");
      end
      error_first = (hresp === 1'b1 && hreadyout === 1'b0);

      // Data phase end, address phase taken
      if (hreadyout === 1'b1) begin
        if (data_active) begin
          retire(data_request, hrdata, hresp === 1'b1, waits);
          data_active = 0;
        end
        if (address_active) begin
          data_request   = address_request;
          data_active    = 1;
          address_active = 0;
        end
        waits = 0;
      end else if (data_active) begin
        waits = waits + 1;
        if (waits == WAIT_LIMIT) begin
          complain($sformatf("transfer to 0x%03h held for %0d cycles", data_request.addr, waits));
        end
      end
    end

    // Next address phase
    if (running && !address_active && queue.size() != 0) begin
      address_request = queue.pop_front();
      address_active  = 1;
    end
    first_cycle_armed = 0;

    hsel   <= address_active;
    htrans <= address_active ? NONSEQ : IDLE;
    haddr  <= address_active ? address_request.addr : '0;
    hwrite <= address_active ? address_request.write : 1'b0;
    hsize  <= address_active ? address_request.size : 3'd2;
    hwdata <= data_active ? data_request.wdata : '0;
  end

endmodule

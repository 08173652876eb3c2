// -----------------------------------------------------------------------------
// udc_ahb_slave.sv : AHB-Lite slave protocol for the register file
// -----------------------------------------------------------------------------

// rst_n is HRESETn itself. It is released synchronously to clk_fabric, so it
// is used without a synchronizer and the first address phase after it is taken.
module udc_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Register file
  output logic [9:0]  reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  output logic        error_given,
  output logic        commit_go,

  // Commit and coefficient status
  input  logic        commit_pending,
  input  logic        swap_pending,
  input  logic        core_in_reset,
  output logic        coef_start,
  input  logic        coef_done,
  input  logic        coef_abort,
  input  logic        coef_idle
);

  localparam logic [9:0] COMMIT_WORD = 10'h002;
  localparam logic [1:0] NONSEQ      = 2'b10;
  localparam logic [1:0] SEQ         = 2'b11;

  typedef enum logic [2:0] {
    READY,
    CHECK,
    COEF_WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } slave_state_t;

  slave_state_t state;
  slave_state_t state_next;

  logic data_active;
  logic data_write;
  logic data_coef;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  logic       accept;
  logic       addr_coef;
  logic       addr_commit;
  logic       size_error;
  logic       phase_open;

  assign accept      = ahb_hsel && ahb_hready && (ahb_htrans == NONSEQ || ahb_htrans == SEQ);
  assign addr_coef   = ahb_haddr[11];
  assign addr_commit = (ahb_haddr[11:2] == COMMIT_WORD);
  assign size_error  = (ahb_hsize != 3'd2);

  assign phase_open = (state == READY) || (state == ERROR_SECOND);

  // ---------------------------------------------------------------------------
  // Response state
  // ---------------------------------------------------------------------------

  // A COMMIT write always takes one wait state. GO is then checked against
  // commit_pending and carried out at the same edge, so a reload that a reset
  // elsewhere starts in between cannot swallow an acknowledged GO.
  always_comb begin
    state_next = state;
    coef_start = 1'b0;
    commit_go  = 1'b0;
    case (state)
      READY, ERROR_SECOND: begin
        state_next = READY;
        if (accept) begin
          if (size_error) begin
            state_next = ERROR_FIRST;
          end else if (ahb_hwrite && addr_coef) begin
            state_next = CHECK;
          end else if (ahb_hwrite && addr_commit) begin
            state_next = CHECK;
          end
        end
      end

      CHECK: begin
        if (data_coef) begin
          if (core_in_reset || swap_pending) begin
            state_next = ERROR_FIRST;
          end else if (coef_idle) begin
            coef_start = 1'b1;
            state_next = COEF_WAIT;
          end
        end else if (ahb_hwdata[0] && commit_pending) begin
          state_next = ERROR_FIRST;
        end else begin
          commit_go  = ahb_hwdata[0];
          state_next = READY;
        end
      end

      COEF_WAIT: begin
        if (coef_abort) begin
          state_next = ERROR_FIRST;
        end else if (coef_done) begin
          state_next = READY;
        end
      end

      default: begin
        state_next = ERROR_SECOND;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      state         <= state_next;
      ahb_hreadyout <= (state_next == READY) || (state_next == ERROR_SECOND);
      ahb_hresp     <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
    end
  end

  // ---------------------------------------------------------------------------
  // Data phase
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_active <= 1'b0;
    end else if (phase_open) begin
      data_active <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_open && accept) begin
      reg_addr    <= ahb_haddr[11:2];
      data_write  <= ahb_hwrite;
      data_coef   <= addr_coef;
    end
  end

  assign reg_write   = data_active && data_write && !data_coef && state == READY;
  assign reg_wdata   = ahb_hwdata;
  assign ahb_hrdata  = reg_rdata;
  assign error_given = (state == ERROR_FIRST);

endmodule

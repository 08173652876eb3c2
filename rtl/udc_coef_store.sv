// -----------------------------------------------------------------------------
// udc_coef_store.sv : double-buffered scaler coefficient banks
// -----------------------------------------------------------------------------

module udc_coef_store
  import udc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 push_swap,
  input  logic                 pull_swap,
  output logic                 push_bank,
  output logic                 pull_bank,

  input  logic                 h_req,
  input  logic                 h_side,
  input  logic [5:0]           h_phase,
  output logic                 h_grant,
  output logic                 h_valid,
  output logic [COEF_WORD-1:0] h_data,

  input  logic                 v_req,
  input  logic                 v_side,
  input  logic [5:0]           v_phase,
  output logic                 v_grant,
  output logic                 v_valid,
  output logic [43:0]          v_data,

  input  logic                 wr_req,
  input  logic [5:0]           wr_phase,
  input  logic [2:0]           wr_word,
  input  logic [31:0]          wr_data,
  output logic [1:0]           wr_ack
);

  localparam int VERTICAL_LSB = COEF_BITS * COEF_VERTICAL;

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_READ,
    WRITE_WAIT,
    WRITE_MERGE,
    WRITE_STORE,
    WRITE_ACK
  } write_state_t;

  write_state_t         write_state;
  logic                 write_armed;
  logic                 write_bank;
  logic                 write_wants;
  logic                 write_go;
  logic                 write_is_store;
  logic                 write_done;

  logic                 v_bank;
  logic                 h_bank;
  logic                 v_hits   [2];
  logic                 h_hits   [2];
  logic                 w_hits   [2];

  logic                 bank_ce    [2];
  logic                 bank_we    [2];
  logic [5:0]           bank_addr  [2];
  logic [COEF_WORD-1:0] bank_wdata;
  logic [255:0]         bank_rdata [2];

  logic                 h_pending  [2];
  logic                 h_from     [2];
  logic                 v_pending  [2];
  logic                 v_from     [2];
  logic                 w_pending  [2];

  logic [COEF_WORD-1:0] merge_source;
  logic [COEF_WORD-1:0] merge_word;

  // Active banks

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_bank <= 1'b0;
      pull_bank <= 1'b0;
    end else begin
      if (push_swap) begin
        push_bank <= !push_bank;
      end
      if (pull_swap) begin
        pull_bank <= !pull_bank;
      end
    end
  end

  // Arbitration

  assign v_bank = v_side ? pull_bank : push_bank;
  assign h_bank = h_side ? pull_bank : push_bank;

  assign v_grant = rst_n && v_req;
  assign h_grant = rst_n && h_req && !(v_req && (v_bank == h_bank));

  assign write_wants    = (write_state == WRITE_READ) || (write_state == WRITE_STORE);
  assign write_is_store = (write_state == WRITE_STORE);

  // The write access takes whatever cycle the readers leave free on its bank.
  // Coefficient writes target the idle bank, so a collision only occurs
  // while a swap is half applied. A refused horizontal request leaves the
  // bank to the vertical one, so the requests alone decide.
  assign write_go = write_wants &&
                    !(v_req && (v_bank == write_bank)) &&
                    !(h_req && (h_bank == write_bank));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      v_hits[b] = v_grant && (v_bank == b[0]);
      h_hits[b] = h_grant && (h_bank == b[0]);
      w_hits[b] = write_go && (write_bank == b[0]);
    end
  end

  // Bank input registers

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_ce[b] <= v_hits[b] || h_hits[b] || w_hits[b];
        bank_we[b] <= w_hits[b] && write_is_store;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (v_hits[b]) begin
        bank_addr[b] <= v_phase;
      end else if (h_hits[b]) begin
        bank_addr[b] <= h_phase;
      end else if (w_hits[b]) begin
        bank_addr[b] <= wr_phase;
      end
    end
  end

  // Banks

  udc_sram_64x256 u_coef_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata ({{(256 - COEF_WORD){1'b0}}, bank_wdata}),
    .rdata (bank_rdata[0])
  );

  udc_sram_64x256 u_coef_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata ({{(256 - COEF_WORD){1'b0}}, bank_wdata}),
    .rdata (bank_rdata[1])
  );

  // Read return tracking

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        h_pending[s] <= 1'b0;
        v_pending[s] <= 1'b0;
        w_pending[s] <= 1'b0;
      end
    end else begin
      h_pending[0] <= h_grant;
      v_pending[0] <= v_grant;
      w_pending[0] <= write_go && !write_is_store;
      h_pending[1] <= h_pending[0];
      v_pending[1] <= v_pending[0];
      w_pending[1] <= w_pending[0];
    end
  end

  always_ff @(posedge clk) begin
    h_from[0] <= h_bank;
    v_from[0] <= v_bank;
    h_from[1] <= h_from[0];
    v_from[1] <= v_from[0];
  end

  // Read data registers

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
      v_valid <= 1'b0;
    end else begin
      h_valid <= h_pending[1];
      v_valid <= v_pending[1];
    end
  end

  always_ff @(posedge clk) begin
    if (h_pending[1]) begin
      h_data <= bank_rdata[h_from[1]][COEF_WORD-1:0];
    end
    if (v_pending[1]) begin
      v_data <= bank_rdata[v_from[1]][VERTICAL_LSB +: 44];
    end
  end

  // Write merge

  assign merge_source = bank_rdata[write_bank][COEF_WORD-1:0];

  always_comb begin
    merge_word = merge_source;
    for (int w = 0; w < 8; w++) begin
      if (wr_word == w[2:0]) begin
        for (int i = 0; i < 32; i++) begin
          if (32 * w + i < COEF_WORD) begin
            merge_word[32 * w + i] = wr_data[i];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_pending[1]) begin
      bank_wdata <= merge_word;
    end
  end

  // Write handshake

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
      write_armed <= 1'b0;
      write_bank  <= 1'b1;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (!wr_req) begin
            write_armed <= 1'b1;
          end
          if (wr_req && write_armed) begin
            write_state <= WRITE_READ;
            write_armed <= 1'b0;
            write_bank  <= !pull_bank;
          end
        end
        WRITE_READ: begin
          if (write_go) begin
            write_state <= WRITE_WAIT;
          end
        end
        WRITE_WAIT: begin
          write_state <= WRITE_MERGE;
        end
        WRITE_MERGE: begin
          write_state <= WRITE_STORE;
        end
        WRITE_STORE: begin
          if (write_go) begin
            write_state <= WRITE_ACK;
          end
        end
        WRITE_ACK: begin
          if (!wr_req) begin
            write_state <= WRITE_IDLE;
            write_armed <= 1'b1;
          end
        end
        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
  end

  // Write outcome
  assign write_done = rst_n && write_is_store && write_go;

  // The acknowledge is one-hot: bit 0 once the word is written, bit 1 when a
  // reset of this domain refuses the request before that. It is kept through
  // the reset and falls only with the request, whose synchronizer also runs
  // through the reset, so the fabric's response always matches the bank. A
  // request still high after the reset is never served, because the write
  // side re-arms only on a low request.
  always_ff @(posedge clk) begin
    if (!wr_req) begin
      wr_ack <= 2'b00;
    end else if (write_done) begin
      wr_ack[0] <= 1'b1;
    end else if (!rst_n && !wr_ack[0]) begin
      wr_ack[1] <= 1'b1;
    end
  end

endmodule

// -----------------------------------------------------------------------------
// udc_cfg_sync.sv : committed settings into one clock domain
// -----------------------------------------------------------------------------

// req_toggle and ack_toggle carry a four-phase level handshake rather than
// toggles, so that a bus reset, which drops the request, cannot leave a
// destination with a change to act on.
module udc_cfg_sync
  import udc_pkg::*;
#(
  parameter logic [31:0] MODE = "core"
) (
  input  logic     clk,
  input  logic     rst_n,
  input  logic     req_toggle,
  input  logic     declined,
  input  udc_cfg_t committed,
  input  logic     push_load,
  input  logic     push_tag,
  input  logic     pull_load,
  output udc_cfg_t cfg_push,
  output udc_cfg_t cfg_pull,
  output logic     push_switch,
  output logic     pull_switch,
  output logic     taken,
  output logic     requested,
  output logic     ack_toggle
);

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------

  // The request synchronizer runs through this domain's reset, so the level is
  // already valid when the reset ends.
  logic request;

  udc_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_toggle),
    .q     (request)
  );

  // A reset of this domain alone reloads the committed set. The acknowledge is
  // held high meanwhile, which keeps the fabric from committing a new set while
  // the reload captures it.
  logic reload;
  logic acknowledged;
  logic wanted;

  assign wanted = reload || (request && !acknowledged);

  // ---------------------------------------------------------------------------
  // Copies
  // ---------------------------------------------------------------------------

  logic     push_take;
  udc_cfg_t push_value;

  always_ff @(posedge clk) begin
    if (!rst_n || push_take) begin
      cfg_push <= push_value;
    end
  end

  if (MODE == "core") begin : g_core

    // The push side takes a set at the frame start that video in tagged for
    // it. A commit that video in declined after a bus reset, having tagged
    // no frame for it, is declined here too: the acknowledge rises with
    // taken low and nothing is loaded.
    logic decline_seen;

    udc_sync u_declined_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (declined),
      .q     (decline_seen)
    );

    // Frames started on the push side but not yet on the pull side. The pull
    // copy is loaded at the output frame that belongs to the input frame at
    // which the push copy was loaded, so that many pull loads are let pass.
    logic [1:0] frames_open;
    logic [1:0] skip;
    logic       push_done;
    logic       served;
    logic       push_bank;
    logic       pull_bank;
    logic       pull_take;
    udc_cfg_t   pull_value;

    assign push_take = push_load && !push_done && (reload || (push_tag && wanted));
    assign pull_take = pull_load && push_done && (skip == 2'd0);

    always_comb begin
      push_value      = committed;
      push_value.swap = rst_n && (committed.swap != push_bank);
      pull_value      = committed;
      pull_value.swap = rst_n && (committed.swap != pull_bank);
    end

    always_ff @(posedge clk) begin
      if (!rst_n || pull_take) begin
        cfg_pull <= pull_value;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frames_open <= '0;
      end else if (push_load && !pull_load && frames_open != 2'd3) begin
        frames_open <= frames_open + 2'd1;
      end else if (pull_load && !push_load && frames_open != 2'd0) begin
        frames_open <= frames_open - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        push_done    <= 1'b0;
        skip         <= '0;
        served       <= 1'b0;
        reload       <= 1'b1;
        acknowledged <= 1'b1;
        push_bank    <= 1'b0;
        pull_bank    <= 1'b0;
      end else begin
        if (push_take) begin
          push_done <= 1'b1;
          served    <= request;
          push_bank <= committed.swap;
          skip      <= frames_open - {1'b0, pull_load && frames_open != 2'd0};
        end else if (pull_load && push_done && skip != 2'd0) begin
          skip <= skip - 2'd1;
        end

        if (pull_take) begin
          push_done    <= 1'b0;
          reload       <= 1'b0;
          acknowledged <= served;
          pull_bank    <= committed.swap;
        end else if (request && decline_seen && !acknowledged && !push_done && !reload) begin
          acknowledged <= 1'b1;
        end else if (acknowledged && !request && !reload) begin
          acknowledged <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken <= 1'b0;
      end else if (push_take) begin
        taken <= request;
      end else if (!request) begin
        taken <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        push_switch <= 1'b0;
        pull_switch <= 1'b0;
      end else begin
        push_switch <= push_take;
        pull_switch <= pull_take;
      end
    end

  end else begin : g_single

    // The vout copy is loaded at the load point that udc_vout gives, the start
    // of the raster frame that the tagged input frame aligns. The copy takes a
    // set at once while disabled or after its own reset. The mem copy always
    // takes it at once.
    logic load_point;

    if (MODE == "vout") begin : g_vout
      assign load_point = push_load || !cfg_push.enable || reload;
    end else begin : g_mem
      assign load_point = 1'b1;
    end

    assign push_take  = wanted && load_point;
    assign push_value = committed;
    assign cfg_pull   = cfg_push;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reload       <= 1'b1;
        acknowledged <= 1'b1;
      end else if (push_take) begin
        reload       <= 1'b0;
        acknowledged <= request;
      end else if (acknowledged && !request && !reload) begin
        acknowledged <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        push_switch <= 1'b0;
      end else begin
        push_switch <= push_take;
      end
    end

    assign pull_switch = 1'b0;
    assign taken       = 1'b0;

  end

  assign requested  = request;
  assign ack_toggle = acknowledged;

endmodule

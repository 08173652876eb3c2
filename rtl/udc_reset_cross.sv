// -----------------------------------------------------------------------------
// udc_reset_cross.sv : domain reset carried into another clock domain
// -----------------------------------------------------------------------------

// A reset may last two cycles of its own clock, which a slower destination
// can miss between two of its edges. The source therefore holds a request
// from its reset until the destination's synchronized copy comes back, and
// raises a new request only once that copy has fallen again. The request is
// a register that holds until acknowledged, so a further two-flop synchronizer
// on the destination clock also captures every one.
module udc_reset_cross #(
  parameter bit DST_RESET_VALUE = 1'b1
) (
  input  logic src_clk,
  input  logic src_rst_n,
  output logic src_waiting,
  output logic src_taken,
  output logic src_acknowledged,
  output logic src_request,

  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_in_reset
);

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------

  // A reset that meets a request still high joins it. One that meets the
  // acknowledge still high from the last request is kept pending until the
  // acknowledge falls.
  logic request;
  logic pending;
  logic acknowledge;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= request || !acknowledge;
      pending <= !request && acknowledge;
    end else begin
      request <= !acknowledge && (request || pending);
      pending <= pending && acknowledge;
    end
  end

  assign src_waiting      = !src_rst_n || pending || (request && !acknowledge);
  assign src_taken        = request && acknowledge;
  assign src_acknowledged = acknowledge;
  assign src_request      = request;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  // The copy returned as acknowledge reads 0 in the destination's own reset,
  // so a joint reset starts a request from known state.
  logic request_at_dst;

  udc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_at_dst)
  );

  udc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (1'b1),
    .d     (request_at_dst),
    .q     (acknowledge)
  );

  // ---------------------------------------------------------------------------
  // Destination view
  // ---------------------------------------------------------------------------

  // With DST_RESET_VALUE set, the destination takes the source as in reset
  // until its synchronizer has refilled after its own reset.
  if (DST_RESET_VALUE) begin : g_refill
    logic refilling;

    udc_sync #(.STAGES(2), .RESET_VALUE(1'b1)) u_refill (
      .clk   (dst_clk),
      .rst_n (dst_rst_n),
      .d     (1'b0),
      .q     (refilling)
    );

    assign dst_in_reset = request_at_dst || refilling;
  end else begin : g_direct
    assign dst_in_reset = request_at_dst;
  end

endmodule

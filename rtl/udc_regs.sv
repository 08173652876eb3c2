// -----------------------------------------------------------------------------
// udc_regs.sv : register file, settings commit and coefficient writes
// -----------------------------------------------------------------------------

module udc_regs
  import udc_pkg::*;
#(
  parameter int HTAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Slave side
  input  logic [9:0]  reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        error_given,
  input  logic        commit_go,
  output logic        commit_pending,
  output logic        swap_pending,
  output logic        core_in_reset,
  input  logic        coef_start,
  output logic        coef_done,
  output logic        coef_abort,
  output logic        coef_idle,

  // Settings to the other domains
  output udc_cfg_t    committed,
  output logic        req_toggle,
  output logic        cancel,
  input  logic        core_ack_toggle,
  input  logic        core_taken,
  input  logic        vout_ack_toggle,
  input  logic        mem_ack_toggle,

  // Coefficient writes to the core
  output logic        wr_req,
  output logic [5:0]  wr_phase,
  output logic [2:0]  wr_word,
  output logic [31:0] wr_data,
  input  logic [1:0]  wr_ack,
  input  logic        coef_pull_bank,

  // Events and status from the other domains, unsynchronized
  input  logic        overflow_toggle,
  input  logic        underflow_toggle,
  input  logic        drift_toggle,
  input  logic [15:0] dropped_gray,
  input  logic        aligned,
  input  logic        core_rst_n,
  input  logic        mem_rst_n,
  input  logic        vin_rst_n,
  input  logic        vout_rst_n
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [9:0] ID_WORD          = 10'h000;
  localparam logic [9:0] CTRL_WORD        = 10'h001;
  localparam logic [9:0] COMMIT_WORD      = 10'h002;
  localparam logic [9:0] STATUS_WORD      = 10'h003;
  localparam logic [9:0] FLAGS_WORD       = 10'h004;
  localparam logic [9:0] DROPPED_WORD     = 10'h005;
  localparam logic [9:0] IN_SIZE_WORD     = 10'h008;
  localparam logic [9:0] CROP_POS_WORD    = 10'h009;
  localparam logic [9:0] CROP_SIZE_WORD   = 10'h00A;
  localparam logic [9:0] PIC_SIZE_WORD    = 10'h00B;
  localparam logic [9:0] H_STEP_WORD      = 10'h00C;
  localparam logic [9:0] H_INIT_WORD      = 10'h00D;
  localparam logic [9:0] V_STEP_WORD      = 10'h00E;
  localparam logic [9:0] V_INIT_WORD      = 10'h00F;
  localparam logic [9:0] OUT_SIZE_WORD    = 10'h010;
  localparam logic [9:0] PIC_POS_WORD     = 10'h011;
  localparam logic [9:0] BAR_COLOUR_WORD  = 10'h012;
  localparam logic [9:0] RASTER_H_WORD    = 10'h013;
  localparam logic [9:0] RASTER_V_WORD    = 10'h014;
  localparam logic [9:0] ALIGN_WORD       = 10'h015;
  localparam logic [9:0] FIELD_BASE0_WORD = 10'h018;
  localparam logic [9:0] FIELD_BASE1_WORD = 10'h019;
  localparam logic [9:0] FIELD_BASE2_WORD = 10'h01A;
  localparam logic [9:0] FIELD_PITCH_WORD = 10'h01B;
  localparam logic [9:0] AXI_ATTR_WORD    = 10'h01C;
  localparam logic [9:0] MOTION_WORD      = 10'h01D;

  localparam logic [31:0] ID_VALUE        = 32'h5544_4301;
  localparam logic [29:0] UNITY_STEP      = 30'h0100_0000;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  // Status and event synchronizers keep running through the bus reset, so the
  // first access after it already sees the true state of the other domains.
  logic core_rst_sync;
  logic mem_rst_sync;
  logic vin_rst_sync;
  logic vout_rst_sync;
  logic aligned_sync;
  logic core_ack_sync;
  logic core_taken_sync;
  logic vout_ack_sync;
  logic mem_ack_sync;
  logic wr_done_sync;
  logic wr_refused_sync;
  logic pull_bank_sync;
  logic overflow_sync;
  logic underflow_sync;
  logic drift_sync;

  udc_sync u_core_rst_sync  (.clk(clk), .rst_n(1'b1), .d(core_rst_n),       .q(core_rst_sync));
  udc_sync u_mem_rst_sync   (.clk(clk), .rst_n(1'b1), .d(mem_rst_n),        .q(mem_rst_sync));
  udc_sync u_vin_rst_sync   (.clk(clk), .rst_n(1'b1), .d(vin_rst_n),        .q(vin_rst_sync));
  udc_sync u_vout_rst_sync  (.clk(clk), .rst_n(1'b1), .d(vout_rst_n),       .q(vout_rst_sync));
  udc_sync u_aligned_sync   (.clk(clk), .rst_n(1'b1), .d(aligned),          .q(aligned_sync));
  udc_sync u_core_ack_sync  (.clk(clk), .rst_n(1'b1), .d(core_ack_toggle),  .q(core_ack_sync));
  udc_sync u_core_taken_sync(.clk(clk), .rst_n(1'b1), .d(core_taken),       .q(core_taken_sync));
  udc_sync u_vout_ack_sync  (.clk(clk), .rst_n(1'b1), .d(vout_ack_toggle),  .q(vout_ack_sync));
  udc_sync u_mem_ack_sync   (.clk(clk), .rst_n(1'b1), .d(mem_ack_toggle),   .q(mem_ack_sync));
  udc_sync u_wr_done_sync   (.clk(clk), .rst_n(1'b1), .d(wr_ack[0]),        .q(wr_done_sync));
  udc_sync u_wr_refused_sync(.clk(clk), .rst_n(1'b1), .d(wr_ack[1]),        .q(wr_refused_sync));
  udc_sync u_pull_bank_sync (.clk(clk), .rst_n(1'b1), .d(coef_pull_bank),   .q(pull_bank_sync));
  udc_sync u_overflow_sync  (.clk(clk), .rst_n(1'b1), .d(overflow_toggle),  .q(overflow_sync));
  udc_sync u_underflow_sync (.clk(clk), .rst_n(1'b1), .d(underflow_toggle), .q(underflow_sync));
  udc_sync u_drift_sync     (.clk(clk), .rst_n(1'b1), .d(drift_toggle),     .q(drift_sync));

  logic [15:0] dropped_sync;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_dropped_sync
    udc_sync u_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (dropped_gray[bit_index]),
      .q     (dropped_sync[bit_index])
    );
  end

  assign core_in_reset = !core_rst_sync;

  // ---------------------------------------------------------------------------
  // Staged settings
  // ---------------------------------------------------------------------------

  logic [4:0]  ctrl;
  logic [11:0] in_width;
  logic [11:0] in_height;
  logic [11:0] crop_x;
  logic [11:0] crop_y;
  logic [11:0] crop_width;
  logic [11:0] crop_height;
  logic [11:0] pic_width;
  logic [11:0] pic_height;
  logic [29:0] h_step;
  logic [31:0] h_init;
  logic [29:0] v_step;
  logic [31:0] v_init;
  logic [11:0] out_width;
  logic [11:0] out_height;
  logic [11:0] pic_x;
  logic [11:0] pic_y;
  logic [29:0] bar_colour;
  logic [11:0] raster_h_total;
  logic [11:0] raster_h_start;
  logic [11:0] raster_v_total;
  logic [11:0] raster_v_start;
  logic [23:0] align_offset;
  logic [31:0] field_base0;
  logic [31:0] field_base1;
  logic [31:0] field_base2;
  logic [15:0] field_pitch;
  logic [3:0]  axi_cache;
  logic [2:0]  axi_prot;
  logic [3:0]  axi_qos;
  logic [2:0]  motion_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl           <= '0;
      in_width       <= '0;
      in_height      <= '0;
      crop_x         <= '0;
      crop_y         <= '0;
      crop_width     <= '0;
      crop_height    <= '0;
      pic_width      <= '0;
      pic_height     <= '0;
      h_step         <= '0;
      h_init         <= '0;
      v_step         <= '0;
      v_init         <= '0;
      out_width      <= '0;
      out_height     <= '0;
      pic_x          <= '0;
      pic_y          <= '0;
      bar_colour     <= '0;
      raster_h_total <= '0;
      raster_h_start <= '0;
      raster_v_total <= '0;
      raster_v_start <= '0;
      align_offset   <= '0;
      field_base0    <= '0;
      field_base1    <= '0;
      field_base2    <= '0;
      field_pitch    <= '0;
      axi_cache      <= '0;
      axi_prot       <= '0;
      axi_qos        <= '0;
      motion_shift   <= '0;
    end else if (reg_write) begin
      case (reg_addr)
        CTRL_WORD: begin
          ctrl <= reg_wdata[4:0];
        end
        IN_SIZE_WORD: begin
          in_width  <= reg_wdata[11:0];
          in_height <= reg_wdata[27:16];
        end
        CROP_POS_WORD: begin
          crop_x <= reg_wdata[11:0];
          crop_y <= reg_wdata[27:16];
        end
        CROP_SIZE_WORD: begin
          crop_width  <= reg_wdata[11:0];
          crop_height <= reg_wdata[27:16];
        end
        PIC_SIZE_WORD: begin
          pic_width  <= reg_wdata[11:0];
          pic_height <= reg_wdata[27:16];
        end
        H_STEP_WORD: begin
          h_step <= reg_wdata[29:0];
        end
        H_INIT_WORD: begin
          h_init <= reg_wdata;
        end
        V_STEP_WORD: begin
          v_step <= reg_wdata[29:0];
        end
        V_INIT_WORD: begin
          v_init <= reg_wdata;
        end
        OUT_SIZE_WORD: begin
          out_width  <= reg_wdata[11:0];
          out_height <= reg_wdata[27:16];
        end
        PIC_POS_WORD: begin
          pic_x <= reg_wdata[11:0];
          pic_y <= reg_wdata[27:16];
        end
        BAR_COLOUR_WORD: begin
          bar_colour <= reg_wdata[29:0];
        end
        RASTER_H_WORD: begin
          raster_h_total <= reg_wdata[11:0];
          raster_h_start <= reg_wdata[27:16];
        end
        RASTER_V_WORD: begin
          raster_v_total <= reg_wdata[11:0];
          raster_v_start <= reg_wdata[27:16];
        end
        ALIGN_WORD: begin
          align_offset <= reg_wdata[23:0];
        end
        FIELD_BASE0_WORD: begin
          field_base0 <= reg_wdata;
        end
        FIELD_BASE1_WORD: begin
          field_base1 <= reg_wdata;
        end
        FIELD_BASE2_WORD: begin
          field_base2 <= reg_wdata;
        end
        FIELD_PITCH_WORD: begin
          field_pitch <= reg_wdata[15:0];
        end
        AXI_ATTR_WORD: begin
          axi_cache <= reg_wdata[3:0];
          axi_prot  <= reg_wdata[6:4];
          axi_qos   <= reg_wdata[11:8];
        end
        MOTION_WORD: begin
          motion_shift <= reg_wdata[2:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Legal-setting check
  // ---------------------------------------------------------------------------

  logic        enable;
  logic        interlaced;
  logic        h_shrink;
  logic        v_shrink;
  logic [11:0] stored_width;
  logic [12:0] frame_height;
  logic        unity_vertical;
  logic        too_wide;
  logic [24:0] crop_share;
  logic [24:0] picture_share;
  logic        share_error;
  logic        window_error;
  logic        size_error;
  logic        format_error;
  logic        form_error;
  logic        illegal;

  assign enable     = ctrl[0];
  assign interlaced = ctrl[1];
  assign h_shrink   = ctrl[3];
  assign v_shrink   = ctrl[4];

  assign stored_width   = h_shrink ? pic_width : crop_width;
  assign frame_height   = interlaced ? {in_height, 1'b0} : {1'b0, in_height};
  assign unity_vertical = (v_step == UNITY_STEP) && (v_init == '0) && !v_shrink && (crop_height == pic_height);
  assign too_wide       = (stored_width > 12'd1920);

  assign crop_share    = 25'(crop_height) * 25'(out_height);
  assign picture_share = 25'(pic_height) * 25'(frame_height);
  assign share_error   = (crop_share != picture_share);

  assign window_error = ({1'b0, crop_x} + {1'b0, crop_width} > {1'b0, in_width})
                     || ({1'b0, crop_y} + {1'b0, crop_height} > frame_height)
                     || ({1'b0, pic_x} + {1'b0, pic_width} > {1'b0, out_width})
                     || ({1'b0, pic_y} + {1'b0, pic_height} > {1'b0, out_height});

  assign size_error = (in_width == '0) || (in_height == '0)
                   || (crop_width == '0) || (crop_height == '0)
                   || (pic_width == '0) || (pic_height == '0)
                   || (out_width == '0) || (out_height == '0);

  assign format_error = (in_width[1:0] != 2'b00) || (out_width[1:0] != 2'b00)
                     || pic_x[0] || crop_x[0] || crop_width[0]
                     || (in_width > 12'd3840) || (out_width > 12'd3840);

  // The transposed forms take at most one output step per input sample, and
  // the deinterlacer's motion lines hold 1920 values.
  assign form_error = (h_shrink && (h_step > UNITY_STEP))
                   || (v_shrink && (v_step > UNITY_STEP))
                   || (interlaced && (in_width > 12'd1920));

  // A disabled set sends bars anyway, so it is not checked.
  assign illegal = enable && ((too_wide && !unity_vertical) || share_error || window_error || size_error || format_error || form_error);

  // ---------------------------------------------------------------------------
  // Commit handshake
  // ---------------------------------------------------------------------------

  logic go;
  logic any_ack;
  logic all_ack;
  logic declined;

  // Core acknowledge and pull bank
  //
  // At the end of a core reload the pull bank changes up to one core cycle
  // after the core's acknowledge falls, and the two cross on their own
  // synchronizers, so the bank may be seen here up to one cycle later. The
  // acknowledge is therefore held two cycles longer, and while no commit is
  // pending COMMIT[4] shows the bank of the cycle before. The bank is then
  // never read against a pending bit that it contradicts, at either edge of
  // a core reset.
  logic [1:0] core_ack_held;
  logic       core_ack_seen;
  logic       bank_last;
  logic       active_bank;

  always_ff @(posedge clk) begin
    core_ack_held <= {core_ack_held[0], core_ack_sync};
    bank_last     <= pull_bank_sync;
  end

  assign core_ack_seen = core_ack_sync || (|core_ack_held);

  // A commit that the core declined after a bus reset never reaches vout, so
  // its acknowledge is not awaited.
  assign declined       = cancel && core_ack_sync && !core_taken_sync;
  assign any_ack        = core_ack_seen || vout_ack_sync || mem_ack_sync;
  assign all_ack        = core_ack_sync && mem_ack_sync && (vout_ack_sync || declined);
  assign commit_pending = req_toggle || any_ack;
  assign go             = commit_go;

  // The committed swap field names the bank both core sides use after the
  // commit, taken from the pull side's bank, so a core reset that returns the
  // banks to 0 is undone by the reload that follows it.
  assign swap_pending = commit_pending && (committed.swap != pull_bank_sync);
  assign active_bank  = commit_pending ? pull_bank_sync : bank_last;

  // A bus reset cancels a raised request rather than withdrawing it, because
  // the core may already run on the set. The core then declines the set if it
  // has not taken it, and otherwise the commit completes in every domain. The
  // request and the set are kept until then and the set returns to 0 after it.
  // The request is withdrawn at once only while every destination is in reset
  // too, as at power-on.
  logic withdraw;

  assign withdraw = !rst_n && (!req_toggle || (!core_rst_sync && !vout_rst_sync && !mem_rst_sync));

  always_ff @(posedge clk) begin
    if (withdraw || !req_toggle) begin
      cancel <= 1'b0;
    end else if (!rst_n) begin
      cancel <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (withdraw) begin
      req_toggle <= 1'b0;
    end else if (go) begin
      req_toggle <= 1'b1;
    end else if (all_ack) begin
      req_toggle <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (withdraw || (cancel && all_ack)) begin
      committed <= '0;
    end else if (go) begin
      committed.enable         <= enable;
      committed.interlaced     <= interlaced;
      committed.h_shrink       <= h_shrink;
      committed.v_shrink       <= v_shrink;
      committed.v_wide         <= too_wide;
      committed.picture_off    <= illegal;
      committed.realign        <= reg_wdata[2];
      committed.swap           <= pull_bank_sync ^ reg_wdata[1];
      committed.in_width       <= in_width;
      committed.in_height      <= in_height;
      committed.crop_x         <= crop_x;
      committed.crop_y         <= crop_y;
      committed.crop_width     <= crop_width;
      committed.crop_height    <= crop_height;
      committed.pic_width      <= pic_width;
      committed.pic_height     <= pic_height;
      committed.h_step         <= h_step;
      committed.h_init         <= h_init;
      committed.v_step         <= v_step;
      committed.v_init         <= v_init;
      committed.out_width      <= out_width;
      committed.out_height     <= out_height;
      committed.pic_x          <= pic_x;
      committed.pic_y          <= pic_y;
      committed.bar_y          <= bar_colour[9:0];
      committed.bar_cb         <= bar_colour[19:10];
      committed.bar_cr         <= bar_colour[29:20];
      committed.raster_h_total <= raster_h_total;
      committed.raster_h_start <= raster_h_start;
      committed.raster_v_total <= raster_v_total;
      committed.raster_v_start <= raster_v_start;
      committed.align_offset   <= align_offset;
      committed.field_base0    <= field_base0;
      committed.field_base1    <= field_base1;
      committed.field_base2    <= field_base2;
      committed.field_pitch    <= field_pitch;
      committed.axi_cache      <= axi_cache;
      committed.axi_prot       <= axi_prot;
      committed.axi_qos        <= axi_qos;
      committed.motion_shift   <= motion_shift;
    end
  end

  logic picture_off_applied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_off_applied <= 1'b0;
    end else if (!commit_pending) begin
      picture_off_applied <= committed.picture_off;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient writes
  // ---------------------------------------------------------------------------

  // A request ends only on the core's answer, written or refused, since the
  // core may have written the word before its reset is seen here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req <= 1'b0;
    end else if (coef_start) begin
      wr_req <= 1'b1;
    end else if (wr_done_sync || wr_refused_sync) begin
      wr_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_start) begin
      wr_phase <= reg_addr[8:3];
      wr_word  <= reg_addr[2:0];
      wr_data  <= reg_wdata;
    end
  end

  assign coef_abort = wr_req && wr_refused_sync;
  assign coef_done  = wr_req && wr_done_sync;
  assign coef_idle  = !wr_req && !wr_done_sync && !wr_refused_sync;

  // ---------------------------------------------------------------------------
  // Sticky flags
  // ---------------------------------------------------------------------------

  logic       overflow_last;
  logic       underflow_last;
  logic       drift_last;
  logic [4:0] flags;
  logic [4:0] flag_set;
  logic [4:0] flag_clear;

  always_ff @(posedge clk) begin
    overflow_last  <= overflow_sync;
    underflow_last <= underflow_sync;
    drift_last     <= drift_sync;
  end

  assign flag_set[0] = overflow_sync ^ overflow_last;
  assign flag_set[1] = underflow_sync ^ underflow_last;
  assign flag_set[2] = drift_sync ^ drift_last;
  assign flag_set[3] = go && illegal;
  assign flag_set[4] = error_given;

  assign flag_clear = (reg_write && reg_addr == FLAGS_WORD) ? reg_wdata[4:0] : 5'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= flag_set | (flags & ~flag_clear);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [15:0] dropped;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_dropped_binary
    assign dropped[bit_index] = ^dropped_sync[15:bit_index];
  end

  // DROPPED reads 0 from the video-in reset until two cycles after its
  // release is seen. The Gray count clears at the release edge, with every
  // bit free to change, and within the crossing's bound of one fabric period
  // it has settled in its synchronizers by the end of those two cycles.
  logic [1:0] vin_run_held;
  logic       dropped_valid;

  always_ff @(posedge clk) begin
    vin_run_held <= {vin_run_held[0], vin_rst_sync};
  end

  assign dropped_valid = vin_rst_sync && (&vin_run_held);

  logic [7:0] htaps_value;

  assign htaps_value = 8'(HTAPS);

  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ID_WORD:          reg_rdata = ID_VALUE;
      CTRL_WORD:        reg_rdata[4:0] = ctrl;
      COMMIT_WORD:      reg_rdata[4:0] = {active_bank, 2'b00, swap_pending, commit_pending};
      STATUS_WORD:      reg_rdata[15:0] = {htaps_value, 2'b00, picture_off_applied, aligned_sync,
                                           !vout_rst_sync, !vin_rst_sync, !mem_rst_sync, !core_rst_sync};
      FLAGS_WORD:       reg_rdata[4:0] = flags;
      DROPPED_WORD:     reg_rdata[15:0] = dropped_valid ? dropped : 16'h0000;
      IN_SIZE_WORD:     reg_rdata = {4'b0, in_height, 4'b0, in_width};
      CROP_POS_WORD:    reg_rdata = {4'b0, crop_y, 4'b0, crop_x};
      CROP_SIZE_WORD:   reg_rdata = {4'b0, crop_height, 4'b0, crop_width};
      PIC_SIZE_WORD:    reg_rdata = {4'b0, pic_height, 4'b0, pic_width};
      H_STEP_WORD:      reg_rdata[29:0] = h_step;
      H_INIT_WORD:      reg_rdata = h_init;
      V_STEP_WORD:      reg_rdata[29:0] = v_step;
      V_INIT_WORD:      reg_rdata = v_init;
      OUT_SIZE_WORD:    reg_rdata = {4'b0, out_height, 4'b0, out_width};
      PIC_POS_WORD:     reg_rdata = {4'b0, pic_y, 4'b0, pic_x};
      BAR_COLOUR_WORD:  reg_rdata[29:0] = bar_colour;
      RASTER_H_WORD:    reg_rdata = {4'b0, raster_h_start, 4'b0, raster_h_total};
      RASTER_V_WORD:    reg_rdata = {4'b0, raster_v_start, 4'b0, raster_v_total};
      ALIGN_WORD:       reg_rdata[23:0] = align_offset;
      FIELD_BASE0_WORD: reg_rdata = field_base0;
      FIELD_BASE1_WORD: reg_rdata = field_base1;
      FIELD_BASE2_WORD: reg_rdata = field_base2;
      FIELD_PITCH_WORD: reg_rdata[15:0] = field_pitch;
      AXI_ATTR_WORD:    reg_rdata[11:0] = {axi_qos, 1'b0, axi_prot, axi_cache};
      MOTION_WORD:      reg_rdata[2:0] = motion_shift;
      default:          reg_rdata = '0;
    endcase
  end

endmodule

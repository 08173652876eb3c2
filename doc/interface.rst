======================================
Heligoland-UDC Interface Specification
======================================

1 Ports
=======

The block ``udc_top`` has six interfaces: clocks and resets, test, video in,
video out, an AXI4 master towards DRAM and an AHB-Lite slave for registers.
Each port is a scalar or a packed vector, and each output is driven from a
register. The behaviour behind the ports is given in the Heligoland-UDC
Converter Block Specification, which is called the specification below.

1.1 Clocks and resets
---------------------

The following table gives the clock and reset ports.

==================  =====  =====  ================  ==============================================================
Port                Dir    Width  Clock             Meaning
==================  =====  =====  ================  ==============================================================
``clk_core``        in     1                        core clock, 1062.5 MHz, from the video PLL
``clk_mem``         in     1                        memory clock, 800 MHz, from the NoC PLL, AXI ACLK
``clk_vin``         in     1                        video-in clock, 148.5 MHz, recovered by the SDI receiver
``clk_vout``        in     1                        video-out clock, 148.5 or 148.35 MHz, from the genlock PLL
``clk_fabric``      in     1                        fabric clock, 200 MHz, AHB HCLK
``clk_test``        in     1                        test clock, 100 MHz, from the chip test controller
``rst_core_n``      in     1      asynchronous      core domain reset, active low
``rst_mem_n``       in     1      asynchronous      memory domain reset and AXI interface reset, active low
``rst_vin_n``       in     1      asynchronous      video-in domain reset, active low
``rst_vout_n``      in     1      asynchronous      video-out domain reset, active low
``rst_fabric_n``    in     1      ``clk_fabric``    AHB HRESETn, active low, released synchronously to ``clk_fabric``
==================  =====  =====  ================  ==============================================================

1.2 Test
--------

The following table gives the test ports.

==================  =====  =====  ============  ==============================================================
Port                Dir    Width  Clock         Meaning
==================  =====  =====  ============  ==============================================================
``test_mode``       in     1      static        1 in ``shift`` and ``capture``, 0 in ``func``
``scan_enable``     in     1      ``clk_test``  1 in ``shift``, 0 in ``capture`` and ``func``
``scan_in``         in     16     ``clk_test``  scan chain inputs, one bit per chain
``scan_out``        out    16     ``clk_test``  scan chain outputs, one bit per chain
==================  =====  =====  ============  ==============================================================

1.3 Video in
------------

The following table gives the video-in ports.

==================  =====  =====  ============  ==============================================================
Port                Dir    Width  Clock         Meaning
==================  =====  =====  ============  ==============================================================
``vin_data``        in     80     ``clk_vin``   four pixels, pixel 0 in [19:0] and leftmost
``vin_valid``       in     1      ``clk_vin``   ``vin_data`` carries a word of active video
``vin_sol``         in     1      ``clk_vin``   first word of a line
``vin_sof``         in     1      ``clk_vin``   first word of a frame, or of a field when interlaced
``vin_field``       in     1      ``clk_vin``   field parity, 0 top and 1 bottom, taken with ``vin_sof``
==================  =====  =====  ============  ==============================================================

1.4 Video out
-------------

The following table gives the video-out ports.

==================  =====  =====  ============  ==============================================================
Port                Dir    Width  Clock         Meaning
==================  =====  =====  ============  ==============================================================
``vout_data``       out    80     ``clk_vout``  four pixels, pixel 0 in [19:0] and leftmost, 0 outside active video
``vout_valid``      out    1      ``clk_vout``  active video
``vout_sol``        out    1      ``clk_vout``  first active word of a line
``vout_sof``        out    1      ``clk_vout``  first active word of a frame
``vout_field``      out    1      ``clk_vout``  input field parity of the frame
==================  =====  =====  ============  ==============================================================

1.5 AXI4 master
---------------

The following table gives the AXI4 ports, all on ``clk_mem``.

==================  =====  =====  ==============================================================
Port                Dir    Width  Meaning
==================  =====  =====  ==============================================================
``axi_awid``        out    4      write ID, always 2
``axi_awaddr``      out    40     burst start address, a multiple of 256 bytes
``axi_awlen``       out    8      always 15, 16 beats
``axi_awsize``      out    3      always 4, 16 bytes a beat
``axi_awburst``     out    2      always 1, INCR
``axi_awlock``      out    1      always 0, normal access
``axi_awcache``     out    4      AXI_ATTR[3:0]
``axi_awprot``      out    3      AXI_ATTR[6:4]
``axi_awqos``       out    4      AXI_ATTR[11:8]
``axi_awvalid``     out    1      write address valid
``axi_awready``     in     1      write address ready
``axi_wdata``       out    128    two ring-buffer words, word 0 in [63:0]
``axi_wstrb``       out    16     all 1 or all 0 in each 64-bit half
``axi_wlast``       out    1      last beat of a burst
``axi_wvalid``      out    1      write data valid
``axi_wready``      in     1      write data ready
``axi_bid``         in     4      response ID, counted when 2
``axi_bresp``       in     2      not examined
``axi_bvalid``      in     1      write response valid
``axi_bready``      out    1      1 from the first cycle after the memory reset ends
``axi_arid``        out    4      read ID, 0 for the weave stream and 1 for the motion stream
``axi_araddr``      out    40     burst start address, a multiple of 256 bytes
``axi_arlen``       out    8      always 15, 16 beats
``axi_arsize``      out    3      always 4, 16 bytes a beat
``axi_arburst``     out    2      always 1, INCR
``axi_arlock``      out    1      always 0, normal access
``axi_arcache``     out    4      AXI_ATTR[3:0]
``axi_arprot``      out    3      AXI_ATTR[6:4]
``axi_arqos``       out    4      AXI_ATTR[11:8]
``axi_arvalid``     out    1      read address valid
``axi_arready``     in     1      read address ready
``axi_rid``         in     4      read data ID, beats of IDs other than 0 and 1 are dropped
``axi_rdata``       in     128    two ring-buffer words, word 0 in [63:0]
``axi_rresp``       in     2      not examined
``axi_rlast``       in     1      last beat of a burst
``axi_rvalid``      in     1      read data valid
``axi_rready``      out    1      read data ready
==================  =====  =====  ==============================================================

1.6 AHB-Lite slave
------------------

The following table gives the AHB-Lite ports, all on ``clk_fabric``.

==================  =====  =====  ==============================================================
Port                Dir    Width  Meaning
==================  =====  =====  ==============================================================
``ahb_hsel``        in     1      slave select for the block's 4 KB window
``ahb_haddr``       in     32     byte address, bits [11:2] decoded and the rest ignored
``ahb_htrans``      in     2      IDLE, BUSY, NONSEQ or SEQ
``ahb_hwrite``      in     1      1 for a write
``ahb_hsize``       in     3      must be 2 (32 bits)
``ahb_hburst``      in     3      ignored
``ahb_hprot``       in     4      ignored
``ahb_hmastlock``   in     1      ignored
``ahb_hwdata``      in     32     write data
``ahb_hready``      in     1      the previous transfer on the bus has ended
``ahb_hrdata``      out    32     read data
``ahb_hreadyout``   out    1      this slave's transfer may end
``ahb_hresp``       out    1      0 OKAY, 1 ERROR
==================  =====  =====  ==============================================================

2 Video Ports
=============

2.1 Video in
------------

The video-in ports are sampled on the rising edge of ``clk_vin`` into registers
at the pins. The receiver drives them between 0.3 ns and 2.7 ns after the edge
at the clock pin, because it sends its recovered clock with the data. The block
has no ready output and takes a word in every cycle in which ``vin_valid`` is 1.

- ``vin_sof`` marks the first word of each frame, or of each field when the
  input is interlaced, and comes with ``vin_sol``. The block also takes
  ``vin_sof`` alone as a line start.
- ``vin_sol`` marks the first word of each line. A line carries
  ``in_width / 4`` words, and words after the last of them up to the next
  ``vin_sol`` are discarded.
- A frame carries ``in_height`` lines, which are field lines when the input is
  interlaced.
- ``vin_field`` is taken with ``vin_sof`` and gives the parity of the field
  that starts (0 top, 1 bottom).
- The input frame start that the output raster aligns to is a word with
  ``vin_sof`` and ``vin_field`` at 0 when the input is interlaced, and any
  word with ``vin_sof`` otherwise.

A word is dropped, and counted in DROPPED, while the core is in reset, when the
input FIFO is full, and from either of these until the next ``vin_sof``. A word
that finds the input FIFO full also sets FLAGS[0]. After a video-in reset, words
are dropped and counted until the first ``vin_sof``. Words discarded after a
line's last word are not counted.

2.2 Video out
-------------

The video-out ports are driven from registers on the rising edge of
``clk_vout``. The budget leaves 3.0 ns of each cycle to the receiving block,
counted from the mean clock arrival at those registers. The output raster
free-runs on two counters. The horizontal counter counts ``clk_vout`` cycles
from 0 to ``raster_h_total - 1``, and the vertical counter counts lines from 0
to ``raster_v_total - 1``. The following table gives the raster signals.

=================  ========================================================================================
Signal             Value
=================  ========================================================================================
active video       ``raster_h_start <= h < raster_h_start + out_width / 4`` and
                   ``raster_v_start <= v < raster_v_start + out_height``
``vout_valid``     1 in active video, 0 elsewhere
``vout_sol``       1 on the first active word of each active line
``vout_sof``       1 on the first active word of a frame, together with ``vout_sol``
``vout_field``     the parity of the input field that the frame was made from (0 for progressive
                   input), taken from the frame's first word and held for the frame
``vout_data``      a word of the shown frame, the bar-colour word, or 0 outside active video
=================  ========================================================================================

The active window must lie inside the raster (``raster_h_start + out_width / 4
<= raster_h_total`` and ``raster_v_start + out_height <= raster_v_total``).
Other rasters are not supported.

The bar-colour word is ``{bar_cr, bar_y, bar_cb, bar_y, bar_cr, bar_y, bar_cb, bar_y}``,
which puts Cb on even pixels and Cr on odd pixels.

The raster is aligned after ``enable`` rises, after a REALIGN commit and after
a video-out reset. Its frame then starts ``align_offset / 4``, rounded down,
cycles of ``clk_vout`` after the next input frame start has crossed into the
vout domain through a two-flop synchronizer. ``align_offset / 4`` must stay
below one input frame period and within the window of the specification,
section 4.7. STATUS[4] reads 1 once the raster is aligned, and until
then active video carries the bar colour and no underflow is flagged. At each
later input frame start the same count is run, and if the raster is then more
than ``raster_h_total / 2`` cycles away from its frame start, FLAGS[2] is set.
The raster is not moved by a drift, and software aligns it again with REALIGN.
A 1080i input aligns two 1080p output frames, since its fields are 563 and 562
lines long.

A frame is shown when it starts while the raster is aligned and the core is out
of reset, and only in the raster frame of the input frame that it was made
from. A raster frame is that of the latest input frame whose start has crossed
into the vout domain when the raster frame starts. With interlaced input, a
raster frame that starts after one that is already a top field's is that of
the bottom field that follows, which may start up to half an input line later.
A raster frame whose input frame the core never took carries the bar colour.
One output FIFO word is taken per cycle of active video. At each raster
frame start, words of earlier frames are discarded until the head word is the
``sof`` word of this raster frame's frame. A later frame waits at the head for
its own raster frame, and a raster frame whose frame is missing carries the
bar colour. While the raster is not aligned or video out is disabled, frames
that can no longer be shown are discarded as they arrive, so the core is never
held back. If the output FIFO is empty in active video of a shown frame, the
bar-colour word is sent, FLAGS[1] is set, and the next late word is discarded
for each bar word sent, so the rest of the picture keeps its place. FLAGS[1] is
raised at most once per line. While the
core is in reset, active video carries the bar colour and FLAGS[1] is not set.
While video out is in reset, every video output is 0.

3 AXI4 Master
=============

3.1 Transactions
----------------

The master carries three field streams of the deinterlacer. The following table
gives the transactions.

=============  ==========  ====  =========================  ================================================
Stream         Direction   ID    Field buffer               Bursts in flight
=============  ==========  ====  =========================  ================================================
field write    write       2     ``n mod 3``                up to 15 awaiting their response
weave          read        0     ``(n-1) mod 3``            up to 4
motion         read        1     ``(n-2) mod 3``            up to 4
=============  ==========  ====  =========================  ================================================

Each burst is INCR of 16 beats of 16 bytes (256 bytes), starts on a
256-byte boundary and therefore does not cross a 4 KB boundary. AxLOCK is 0, and
AxCACHE, AxPROT and AxQOS of both AR and AW come from AXI_ATTR of the settings
that the memory domain holds. Field line ``k`` of buffer ``N`` starts at byte
address ``{field_baseN, 8'h00} + k * field_pitch * 256``, and the bursts of a
line follow at steps of 256 bytes. A line of ``in_width`` pixels takes
``ceil(in_width / 3)`` ring-buffer words and ``ceil(in_width / 96)`` bursts.
The last write burst of a line still has 16 beats, with WSTRB at 0 in each
64-bit half past the line's last word, and the words that the last read burst
fetches past the line's end are discarded. Pixel slots after the last pixel of
a line hold undefined data. The ring-buffer word layout is given in the
specification, section 5.2.

3.2 Order and flow control
--------------------------

The two read streams take turns on AR when both have a burst ready. Their R
beats may interleave, and are routed by RID. The W beats of a burst follow the
order of the AW addresses, and a burst is queued only once its last word is in
the block, so its beats do not wait on the core. BREADY is 1 from the first
cycle after the memory reset ends. RREADY is a register, and falls while the
four-beat read queue could not take the beats that may still arrive. BRESP and
RRESP are not examined, and a beat with an error response is used as it came.

The payload inputs and RVALID and BVALID are registered at their pins.
AWREADY, WREADY and ARREADY are not registered and drive the load enables of
their channel's output registers directly, so an accepted beat or address is
not presented twice.

A read stream starts on a field buffer only when every write burst of the
earlier fields has had its response and the writer is not filling that buffer.
The writer and the readers are therefore never on the same buffer at once, and
a read returns only data whose write has been answered. Buffer ``b`` is written
during field ``n``, read for weave during field ``n+1`` and for motion during
field ``n+2``, and is written again from field ``n+3``, so its last reader
finishes in the field before the writer returns to it.

3.3 Reset
---------

``rst_mem_n`` reaches the AXI master two ``clk_mem`` edges after the pin
(section 9.2), and AWVALID, WVALID and ARVALID are registers that
clear on the next edge, so each is 0 from the third ``clk_mem`` edge after
``rst_mem_n`` falls while functional clocking runs, as ARESETn requires of a
master in reset. The memory domain's clock controller opens its gate with a
register that has no reset, so the edge count starts one edge later after
the clock first runs and after ``test_mode`` falls: VALID is then 0 from the
fourth edge. Before that the outputs show the power-up state of their flops.

4 AHB-Lite Slave
================

4.1 Transfers
-------------

A transfer is taken when ``ahb_hsel`` and ``ahb_hready`` are 1 and
``ahb_htrans`` is NONSEQ or SEQ. Only word transfers are served. Bits [11:2]
of ``ahb_haddr`` select the register, and ``ahb_hburst``, ``ahb_hprot`` and
``ahb_hmastlock`` are ignored. A register write takes effect at the end of its
data phase, and read data are driven in the data phase.

4.2 Responses
-------------

A wait state holds ``ahb_hreadyout`` at 0 with ``ahb_hresp`` at 0. The
following table gives the response to each kind of transfer.

=======================================================  =====================================================================
Transfer                                                 Response
=======================================================  =====================================================================
IDLE or BUSY                                             OKAY, no wait state
register read or write other than COMMIT, mapped or not  OKAY, no wait state
any transfer with ``ahb_hsize`` other than 2             ERROR, nothing changes
COMMIT write                                             one wait state, then ERROR if GO is 1 while a commit is pending (one
                                                         started by the COMMIT write directly before included), OKAY otherwise
coefficient window read                                  OKAY, no wait state, reads 0
coefficient write while a swap is pending                one wait state, then ERROR, nothing written
coefficient write while the core is in reset             one wait state, then ERROR, nothing written
coefficient write otherwise                              wait states until the core has written the word, then OKAY
coefficient write whose core enters reset                OKAY if the core wrote the word before its reset, else ERROR, nothing written
=======================================================  =====================================================================

An ERROR response takes two cycles. In the first, ``ahb_hreadyout`` is 0 and
``ahb_hresp`` is 1. In the second, both are 1, and the next transfer's address
phase may be presented. An ERROR response also sets FLAGS[4].

A coefficient write crosses to the core by a four-phase request and
acknowledge. Its wait states cover the two synchronizers and the
read-modify-write of the phase word in the core, and a new coefficient write
starts its handshake only after the previous acknowledge has been seen low.

5 Registers
===========

5.1 Register map
----------------

The register file is in the fabric domain and is reset by ``rst_fabric_n``.
Writes to the settings registers change the staged set only, and a read
returns the staged value. Bits not listed read 0 and ignore writes, and
writes to read-only registers are ignored with an OKAY response. Unmapped
offsets below 0x800 read 0 and ignore writes, with an OKAY response. Access
RW is read and write, RO read only, W1C write 1 to clear and WO write only.
All fields reset to 0 except ID. The following table gives the registers and
their fields.

==============  ===============  =======  ==================  ======  ==========================================================
Offset          Register         Bits     Field               Access  Meaning
==============  ===============  =======  ==================  ======  ==========================================================
0x000           ID               [31:0]   id                  RO      0x5544_4301
0x004           CTRL             [0]      enable              RW      1 runs the datapath, and 0 discards the input and shows
                                                                      bars only
\               \                [1]      interlaced          RW      the input is interlaced and the deinterlacer is active
\               \                [2]      reserved            RW      reads as written, no effect
\               \                [3]      h_shrink            RW      horizontal transposed form, horizontal scaler first
\               \                [4]      v_shrink            RW      vertical transposed form
0x008           COMMIT           [0]      GO                  W       copy the staged set to the committed set and request it
\               \                [1]      SWAP                W       together with GO, swaps the coefficient banks
\               \                [2]      REALIGN             W       together with GO, aligns the output raster again
\               \                [0]      commit pending      R       a commit has not yet been loaded by all domains
\               \                [1]      swap pending        R       a SWAP commit has not yet reached the pull side
\               \                [4]      active bank         R       coefficient bank in use on the pull side; 0 while the
                                                                      core is in reset and until its reload restores it
0x00C           STATUS           [0]      core in reset       RO      synchronized into the fabric domain
\               \                [1]      mem in reset        RO      synchronized into the fabric domain
\               \                [2]      vin in reset        RO      synchronized into the fabric domain
\               \                [3]      vout in reset       RO      synchronized into the fabric domain
\               \                [4]      raster aligned      RO      the output raster is aligned to the input, 0 while
                                                                      video out runs a set with enable 0
\               \                [5]      picture_off         RO      the last completed commit was illegal and shows bars only
\               \                [15:8]   HTAPS               RO      horizontal luma taps of the build
0x010           FLAGS            [4:0]    sticky flags        W1C     section 7
0x014           DROPPED          [15:0]   dropped words       RO      input words dropped, wraps at 65536, cleared by
                                                                      ``rst_vin_n``
0x020           IN_SIZE          [11:0]   in_width            RW      pixels per input line, a multiple of 4, at most 3840
\               \                [27:16]  in_height           RW      lines per input frame, or per field when interlaced
0x024           CROP_POS         [11:0]   crop_x              RW      crop window origin in the deinterlaced frame, even
\               \                [27:16]  crop_y              RW
0x028           CROP_SIZE        [11:0]   crop_width          RW      crop window size, width even
\               \                [27:16]  crop_height         RW
0x02C           PIC_SIZE         [11:0]   pic_width           RW      scaled picture size
\               \                [27:16]  pic_height          RW
0x030           H_STEP           [29:0]   h_step              RW      unsigned, 6 integer and 24 fraction bits
0x034           H_INIT           [31:0]   h_init              RW      signed, 8 integer and 24 fraction bits
0x038           V_STEP           [29:0]   v_step              RW      unsigned, 6 integer and 24 fraction bits
0x03C           V_INIT           [31:0]   v_init              RW      signed, 8 integer and 24 fraction bits
0x040           OUT_SIZE         [11:0]   out_width           RW      active output width, a multiple of 4, at most 3840
\               \                [27:16]  out_height          RW      active output height
0x044           PIC_POS          [11:0]   pic_x               RW      picture origin in the output raster, even
\               \                [27:16]  pic_y               RW
0x048           BAR_COLOUR       [9:0]    bar_y               RW      bar luma
\               \                [19:10]  bar_cb              RW      bar Cb
\               \                [29:20]  bar_cr              RW      bar Cr
0x04C           RASTER_H         [11:0]   raster_h_total      RW      ``clk_vout`` cycles per raster line, 4 pixels each
\               \                [27:16]  raster_h_start      RW      first active cycle of a line
0x050           RASTER_V         [11:0]   raster_v_total      RW      lines per raster frame
\               \                [27:16]  raster_v_start      RW      first active line
0x054           ALIGN            [23:0]   align_offset        RW      output pixels from the input frame start to the raster
                                                                      frame start
0x060           FIELD_BASE0      [31:0]   field_base0         RW      DRAM byte address bits [39:8] of field buffer 0
0x064           FIELD_BASE1      [31:0]   field_base1         RW      DRAM byte address bits [39:8] of field buffer 1
0x068           FIELD_BASE2      [31:0]   field_base2         RW      DRAM byte address bits [39:8] of field buffer 2
0x06C           FIELD_PITCH      [15:0]   field_pitch         RW      DRAM line pitch in units of 256 bytes
0x070           AXI_ATTR         [3:0]    axi_cache           RW      AxCACHE of AR and AW
\               \                [6:4]    axi_prot            RW      AxPROT of AR and AW
\               \                [11:8]   axi_qos             RW      AxQOS of AR and AW
0x074           MOTION           [2:0]    motion_shift        RW      motion value is ``min(15, D >> motion_shift)``
0x800 to 0xFFC  COEF             [31:0]   coefficient word    WO      section 5.2, reads 0
==============  ===============  =======  ==================  ======  ==========================================================

The meaning of each setting in the datapath, the legal-setting rules and the
derived fields ``v_wide`` and ``picture_off`` are given in the specification,
sections 2 and 4.

5.2 Coefficient window
----------------------

The coefficient window holds 64 phases of eight 32-bit words. The word at
offset ``0x800 + 32p + 4w`` is word ``w`` of phase ``p``, so ``p`` is
offset[10:5] and ``w`` is offset[4:2]. Word ``w`` carries bits
``[32w+31:32w]`` of the phase word, whose layout is given in the specification,
section 4.1. A write replaces those 32 bits in the idle bank, which is the bank
that the pull side does not use, and leaves the rest of the phase word as it
was. To load a table, software writes it into the idle bank and then commits
with GO and SWAP.

6 Settings Update
=================

COMMIT.GO copies the staged set into the committed set, runs the legal check
and raises a request to the core, vout, memory and video-in domains. SWAP and
REALIGN act only together with GO. The set takes effect at the first input
frame start that video in passes to the core after the request reaches the vin
domain. While the running set is interlaced, that is the first top field start.
The core's push side loads the set at that frame, and the core's pull side and
the vout domain load it for the output frame and the raster frame that belong to
it, as the specification, section 6.3, describes. Both raster frames of a 1080i
input frame therefore run one set. COMMIT[0] reads 1 from the GO
until all domains have loaded the set, and a GO in that time gets an ERROR
response and changes nothing. STATUS[5] and COMMIT[4] show the new set's
``picture_off`` and active bank once the commit has completed.

A domain that leaves reset reloads the committed set, and COMMIT[0] also reads
1 while the core, vout or memory domain is in reset and until that reload is
done. The vout and memory domains reload in their first cycles after the
reset, and the core reloads at its first input frame start and the output frame
that belongs to it. Software therefore reads COMMIT[0] as 0 before it writes
GO.

7 Sticky Flags
==============

A flag in FLAGS is cleared by writing 1 to its bit, and writing 0 leaves it as
it is. A flag that is set in the same cycle as it is cleared stays set.
``rst_fabric_n`` clears all flags. The following table gives the sticky flags.

=====  ==================  ==============================================================================
Bit    Flag                Set when
=====  ==================  ==============================================================================
[0]    input overflow      a video-in word finds the input FIFO full, other than by a core reset
[1]    output underflow    the output FIFO is empty in active video of a shown frame
[2]    raster drift        an input frame start finds the raster more than half a line from its frame start
[3]    illegal setting     COMMIT.GO commits an illegal set
[4]    error response      the AHB slave gives an ERROR response
=====  ==================  ==============================================================================

8 Requests That Meet
====================

Where the outcome depends on which request comes first, both outcomes are
given and either is correct. The following table gives the outcome wherever
two requests can meet on one address or resource.

=========================================  ================================================================================
Requests                                   Outcome
=========================================  ================================================================================
coefficient write and bank swap            While a SWAP commit is pending (COMMIT[1] is 1), a coefficient write gets ERROR
                                           and nothing is written. Once COMMIT[1] reads 0, writes go to the new idle bank.
coefficient write and core reset           The write gets ERROR and nothing is written when the reset comes before the
                                           core has written the word, whether the reset was there before the write or
                                           arrives while it waits. A write that the core has made before its reset gets
                                           OKAY.
settings update and frame start            The set applies from the first input frame start, a top field while the
                                           running set is interlaced, that video in passes to the core after the
                                           request reaches it. A frame start close to the GO may or may not take it,
                                           and the core's push side, its pull side and vout always use the same frame.
settings update and fabric reset           The commit completes in both the core and vout or in neither, as the
                                           specification, section 6.3, gives. Frames never show the set of one
                                           domain in the raster of the other.
GO and a pending commit                    The second GO gets ERROR and the staged set is not committed.
GO and a reset of core, vout or mem        GO gets ERROR while the domain is in reset and until it has reloaded the
                                           committed set (section 6).
register write and GO                      The GO commits the staged values as they are at the end of its data phase.
                                           A later write changes the staged set only. The order is the bus order.
two scalers on one coefficient bank        The vertical tap fetch is served first and the horizontal request repeats in
                                           the next clock. A coefficient write takes a clock that neither uses. The
                                           output is the same in every order.
AXI write and reads on one field buffer    Never at once. A read stream starts on a buffer only after every earlier
                                           write burst has its response and while the writer is not on that buffer.
weave and motion reads                     The two streams take turns on AR, and their R beats may interleave by RID.
FLAGS clear and flag event                 The flag stays set.
REALIGN and input frame start              The raster aligns to the first input frame start that reaches vout after
                                           vout has loaded the REALIGN commit.
video-in word and full input FIFO          The word is dropped and counted, FLAGS[0] is set and input resumes at the
                                           next ``vin_sof``.
late output word and raster                The bar colour is sent in its place, and the late word is discarded when it
                                           arrives.
=========================================  ================================================================================

9 Resets
========

9.1 One reset alone
-------------------

Each reset alone flushes the FIFOs and handshakes that its domain touches, and
the other domains keep running. The following table gives what the ports show
while one reset is asserted.

==================  ================================  ==============================  ==============================
Reset               Video in and video out            AXI                             AHB
==================  ================================  ==============================  ==============================
``rst_core_n``      input dropped and counted,        accepted bursts complete,       coefficient writes and GO
                    output bars in active video       writes with WSTRB 0 and reads   ERROR, other registers
                                                      discarded, nothing new          served
``rst_mem_n``       video runs on, with zeros for     AWVALID, WVALID, ARVALID,       GO ERROR, other registers
                    the weave and motion fields       BREADY and RREADY at 0          served
``rst_vin_n``       input not taken, output runs      runs                            served, DROPPED reads 0
                    with the frames already in
``rst_vout_n``      all video outputs 0               runs                            GO ERROR, other registers
                                                                                      served
``rst_fabric_n``    video runs on                     runs                            no transfer in progress
==================  ================================  ==============================  ==============================

The specification, section 6.2, gives the effect inside the block and how each
domain resumes.

9.2 Access in the first cycle after a reset
-------------------------------------------

The pin resets of the core, mem, vin and vout domains reach their logic two
cycles of the domain clock after the pin. The following table gives the
outcome of an access in the first cycle after each reset ends at its pin.

==================  ================================================================================
Reset               Outcome
==================  ================================================================================
``rst_fabric_n``    An AHB transfer whose address phase is in the first ``clk_fabric`` cycle after
                    HRESETn rises is taken and served as usual. A commit that was pending when
                    HRESETn fell ends as the specification, section 6.3, gives, and a GO gets
                    ERROR until COMMIT[0] reads 0.
``rst_core_n``      A GO gets ERROR until the core has reloaded the committed set at its first input
                    frame start after the release (COMMIT[0] reads 0). A coefficient write gets
                    ERROR until the fabric has seen the core leave reset (STATUS[0] reads 0). When
                    bank 1 was active, the reload that restores it counts as a pending swap
                    (COMMIT[1] reads 1), and coefficient writes get ERROR until it is done, since
                    they would land in that bank. With ERROR nothing is written.
``rst_mem_n``       The slave may accept in the first cycle. The master presents no address until the
                    core starts the next field. A GO gets ERROR for about three ``clk_mem`` and two
                    ``clk_fabric`` cycles, until the memory domain's reload is seen.
``rst_vin_n``       Words sampled at the first two rising edges of ``clk_vin`` after the pin rises are
                    not taken. Input starts at the first ``vin_sof`` after that.
``rst_vout_n``      A GO in the first ``clk_fabric`` cycle after the pin rises gets ERROR, because
                    COMMIT[0] reads 1 for about three ``clk_vout`` and two ``clk_fabric`` cycles,
                    until the vout reload is seen. A GO after COMMIT[0] reads 0 gets OKAY. The
                    raster aligns at the next input frame start.
==================  ================================================================================

10 Integration Requirements
===========================

The following conditions must hold at the chip level.

- ``rst_mem_n`` is the AXI interface reset and is asserted together with the
  NoC port's ARESETn, so that neither side keeps a transaction that the other
  has forgotten.
- ``rst_fabric_n`` is the AHB bus's HRESETn, released synchronously to
  ``clk_fabric``, so no transfer is in progress while the slave is in reset.
- ``rst_core_n``, ``rst_mem_n``, ``rst_vin_n`` and ``rst_vout_n`` are
  asynchronous, and each stays low for at least two cycles of its domain clock
  while that clock runs.
- The output is frequency-locked to the input. Video out runs at 148.35 MHz only
  with an input of the 1/1.001 family.
- ``field_pitch`` is at least ``ceil(in_width / 96)``, and the three field
  buffers, each ``in_height * field_pitch * 256`` bytes, do not overlap. The
  DRAM read latency stays within 0.3 us.
- ``test_mode`` changes only while the domains are idle. ``scan_enable`` may
  fall in either half of the ``clk_test`` cycle. When it rises while
  ``clk_test`` is low, the core and memory domains miss the next shift edge.

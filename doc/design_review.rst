===================================
Heligoland-UDC Design Review Record
===================================

1 Review of the Plan
====================

The plan was reviewed against the requirements before design work started, by
working concrete cases through it in ordinary operation, at limits, under
errors and resets, across mode changes and against the budgets. Each finding
below has a failing case that can be shown. Severity is high where the block
could not meet a requirement as planned, and medium where the fault would
likely cost a redesign later. The last column names the testbench run
(``+test=NAME`` of ``udc_tb``), unit testbench or flow run that covers the case,
and not its result.

The following table gives the findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - 1080i to 1080p. An interpolated line is written over 25.9 us while
       output lines are read for 12.9 us in every 14.8 us, so six lines are
       live at once against five banks. Bypassing the vertical stage at unity
       would need about 1920 pixels of buffer against a 128-pixel output FIFO.
     - The input pushes into the vertical banks and the output raster pulls
       from them. A bank is rewritten just behind its last reader, the tap
       rotation may read the bank being written behind the writer, and the
       output offset is set in pixels.
     - ``+test=workload``, unit ``udc_vscale_tb``
   * - DR-2
     - high
     - A 2160p pass, a UHD letterbox at full width, or 3840 to 2880 pixels with
       a vertical shrink sends lines of 2880 or 3840 pixels to 256-word banks,
       which hold 3072 pixels or 2048 partial sums.
     - No line that is filtered vertically exceeds 1920 pixels. At a vertical
       ratio of 1 a wider line passes as a one-line delay over two banks.
       Other wide settings are refused with FLAGS[3], and the output shows
       bars.
     - ``+test=wide``, ``+test=illegal``
   * - DR-3
     - high
     - 1080p to 2160p. Outputs 0 and 2 both have luma phase 0, but their Cb
       needs chroma phases 0 and 32, and a phase word with one chroma set
       serves only one of them.
     - Each phase word holds two chroma sets, chosen by the parity of the
       integer input position. Coefficients are 11 bits, so 10 luma taps
       still fit in 242 bits.
     - ``+test=hscale``, unit ``udc_hscale_tb``
   * - DR-4
     - medium
     - 2160p to 1080p in vertical transposed form. Partial sums stored in 12
       bits lose every fraction bit, so a flat field of 515 comes out as 512.
       Taps fetched once per output line reuse the first input line's phase
       for the second.
     - Partial sums are 16 bits per component with 4 fraction bits, 8 to a
       word and 240 words to a 1920-pixel line. The transposed form fetches
       its taps once per input line.
     - ``+test=vscale``, unit ``udc_vscale_tb``
   * - DR-5
     - medium
     - A settings update that arrives between the input frame start and the
       later output frame start is loaded by vout one frame before the core,
       so one frame runs a 2160p raster on 1080p data.
     - Each update is tagged with the input frame at which it takes effect,
       and the core's two sides and vout load it for that same frame.
     - ``+test=hscale``, ``+test=vscale``, unit ``udc_regs_tb``
   * - DR-6
     - high
     - A raster restarted at each input frame start gives frames of 1126 and
       1124 lines from 1080i fields of 563 and 562 lines, and loses 1.1 lines
       a frame when a 148.35 MHz output runs against a 148.5 MHz input.
     - The raster free-runs, is aligned once to the input and is then only
       compared with it, with a sticky drift flag beyond half a line. The
       output is frequency-locked to the input, and 148.35 MHz is used only
       with the 1/1.001 family.
     - ``+test=workload``, ``+test=drift``, unit ``udc_vout_tb``
   * - DR-7
     - medium
     - A diagonal edge whose best direction is +1 at an even pixel averages
       two odd pixels, which puts Cr in the Cb slot.
     - Chroma uses the luma direction rounded toward zero to an even offset.
     - unit ``udc_deint_tb``, ``+test=workload``
   * - DR-8
     - high
     - With the test pin of every clock gate on ``scan_enable``, the OCC's
       PLL-path ICG passes the 1.0625 GHz clock during shift, merged with the
       test clock.
     - The ICGs of the OCCs and test muxes have their test pin tied low, and
       the OCC flops are kept out of the scan chains.
     - unit ``udc_occ_tb`` on RTL; ``make occ-sim`` and ``make scan-sim``
       (``scripts/sim/``), which pass on run r6's stitched netlist and on run
       r9's final netlist.
   * - DR-9
     - high
     - ``rst_mem_n`` alone during an open write burst with eight reads
       outstanding. The next burst completes the old one without WLAST, and
       stale read data fill four bursts from the wrong address.
     - ``rst_mem_n`` is the AXI interface reset and is asserted together with
       the NoC port's ARESETn. A core reset alone completes every accepted
       burst, with WSTRB 0 on writes and read data discarded, before the
       streams restart.
     - ``+test=reset_mem``, ``+test=reset_core``, unit
       ``udc_field_streams_tb``
   * - DR-10
     - high
     - ``scan_enable`` falls 0.5 ns into the high phase of ``test_clk``. The
       test gate stays open for 4.5 ns more, and the first PLL pulse, 3.8 to
       4.7 ns after the fall, merges into it.
     - A flop on the falling edge of ``test_clk`` samples ``scan_enable`` after
       the test gate has closed and feeds the PLL-side synchronizer.
     - unit ``udc_occ_tb`` on RTL, with the fall in both halves of
       ``test_clk``; ``make occ-sim`` with the fall in both halves at eight
       PLL phases each, which passes on run r6's stitched netlist and on run
       r9's final netlist.
   * - DR-11
     - medium
     - A coefficient write waiting on the core's acknowledge when
       ``rst_core_n`` falls holds HREADYOUT low for the whole reset. During
       ``rst_fabric_n`` the slave would accept and lose a write. The ERROR
       response took one cycle instead of two.
     - A waiting transfer ends with the two-cycle ERROR as soon as its
       target's reset status arrives, and the next handshake waits for the
       acknowledge to fall. ``rst_fabric_n`` is the bus's HRESETn.
     - ``+test=reset_core``, ``+test=reset_fabric``, ``+test=reset_vout``,
       unit ``udc_regs_tb``
   * - DR-12
     - high
     - With AWREADY, WREADY or ARREADY registered, the output registers can
       hold a beat that the slave has already taken, so a burst gets 17 beats
       or an AR is issued twice.
     - Payload inputs and RVALID and BVALID are registered at their pins, and
       RREADY and BREADY are registers with room for the beats in flight. The
       three ready inputs drive their channel's load enables directly, from
       registers placed within about 40 um of the pins.
     - ``+test=workload``, ``+test=reset_core`` and ``+test=reset_mem`` with a
       randomly stalling AXI slave and its protocol checks, unit
       ``udc_field_streams_tb``. Placed timing at SS in flow runs r3 to r6,
       where every memory-domain path meets 1.25 ns before the clock tree. On
       run r9's routed database the timing check ran in the whole sign-off
       run; its AXI port figures are in Run r9: First Routed Database and
       Sign-off, section 7.
   * - DR-13
     - high
     - The core tree reaches about 330 um from a root on the south edge, about
       330 ps at SS in LVT. A common shift target of 300 ps cannot be met,
       and 350 ps leaves 20 ps to spare.
     - Clock cells are SLVT, the core trunk runs on M7 with a trunk rule
       (double spacing; at minimum width since commit 6e0bc6a, as the kit's
       width table asks), ``clk_core`` and ``clk_test`` sit together near x = 110 um, and
       the common target comes from a trial tree at the floorplan stage.
     - ``make clock-report`` (``scripts/clock_report.tcl``) per domain in
       ``func``, ``shift`` and ``capture`` at SS and FF after the tree. The
       check fails in run r6: insertion is about 900 ps, against 350 ps. In
       run r8 (tree built without the builder's padding, estimated
       parasitics) skew passes everywhere (at most 73.9 ps) and insertion
       still fails: 410 to 594 ps at SS in func, 573 to 747 ps in shift.
       On run r9's routed parasitics skew passes except vout in shift and
       capture at SS (84.7 ps), and insertion fails: 494.7 to 562.4 ps at SS
       in func, 648.3 to 706.1 ps in shift.
   * - DR-14
     - medium
     - Hold buffering on the 2,427 data and control inputs of the SRAMs adds
       thousands of instances after synthesis, while one luma tap moves the
       count by about 3%, so a tap count chosen from the synthesized count
       misses 50,000 placed instances.
     - ``HTAPS`` is still set within 6 to 10, but from the placed count after
       repair. SRAM clock pins hang on the register tree beside their
       drivers, and hold is fixed with delay cells. If 10 taps fall short,
       the planned size is corrected and never padded.
     - Flow runs r1 to r6 record the counts: about 108,000 cells at the
       first synthesis with 8 taps, and 107,178 synthesized and 109,857
       placed with 6 taps (run r4a). The block is about twice the planned
       size at the smallest tap count, which the plan's rule then fixes at 6.

Two figures of the first plan were corrected without a failing case. Each
macro has its pins on its long west edge, and a core cycle leaves about 745 ps
of logic between LVT scan flops and about 580 ps after an SRAM output, not
800 ps. The count of SRAM inputs in DR-14 is taken from the macro LEF views.

2 Second Review
===============

The plan as changed by the first review was reviewed again in the same way.
The following table gives its six cases and their outcome.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - ID
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - DR-15
     - high
     - A vertical crop or a letterbox needs hundreds of stored lines, against
       five line banks. Converting 1080p60 to 1920 x 810 between bars leaves
       about 200 scaled lines waiting.
     - Still open. A setting whose picture takes a different share of the
       output frame than its crop window takes of the input frame is refused
       as illegal, with FLAGS[3] and bars. A picture store in DRAM ahead of
       the scalers is listed as an open item of the Heligoland-UDC Converter
       Block Specification, section 10.
     - ``+test=illegal`` (refused setting 0, a full-height crop into a
       4-line picture between bars)
   * - DR-16
     - medium
     - Cr is filtered at the odd pixel's own phase, which shifts it against Cb
       and luma in a 2x horizontal enlarge.
     - Fixed. Chroma taps and position are taken at the even pixel and held
       for the odd pixel after it, so Cb and Cr of a pair share one phase.
     - ``+test=hscale``, unit ``udc_hscale_tb``
   * - DR-17
     - high
     - The deinterlacer cannot produce the last frame line of a top field, so
       the picture bounces between fields.
     - Fixed. The output order is set by field parity. A top field repeats
       its last original line as the last frame line, and a bottom field
       interpolates frame line 0 from its line 0.
     - unit ``udc_deint_tb``, ``+test=workload``
   * - DR-18
     - high
     - Both scalers read the single-port coefficient bank in one clock when
       one enlarges and the other shrinks, for example a 960 x 1080 crop
       scaled to 1280 x 720.
     - Fixed. The coefficient store arbitrates, with the vertical tap fetch
       first and the horizontal request repeated in the next clock.
     - unit ``udc_hscale_tb``, ``+test=vscale``
   * - DR-19
     - high
     - An AHB write in the first cycles after HRESETn is released is lost.
     - Fixed. ``rst_fabric_n`` is used directly without a synchronizer, and is
       released synchronously to ``clk_fabric``, so the first transfer after
       it is taken.
     - ``+test=reset_fabric``, unit ``udc_regs_tb``
   * - DR-20
     - high
     - One output underflow shifts the rest of the picture for good.
     - Fixed. One late word is discarded for each bar word sent, and at each
       raster frame start words are discarded until the head word has
       ``sof``.
     - ``+test=underflow``, unit ``udc_vout_tb``

3 Review of the Clock Plan
==========================

The clock plan was revised after the first full passes missed the insertion
limit in every domain, and the revision was reviewed by reading, against the
floorplan and run r9's breakdown of the core tree. The following table gives
its three findings.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-21
     - high
     - Balancing delay placed below a slow domain's test mux acts in func and
       in the test modes alike. ``test_clk`` travels some 270 to 370 um from
       the south edge to the video-in mux at the notch, so a video-in tree
       raised to the common target in func ends well over it in shift, and
       the raise leaves the video-in registers short of hold against the
       0.3 ns minimum input delay counted from the pin.
     - The delay that brings a domain toward the common target goes on its
       ``test_clk`` branch ahead of the test gate, so it acts only in shift
       and capture, and each domain keeps its own short tree in func. The
       video pins start at their clock pins low on their edges, which
       shortens the test clock's branches to the video controllers.
     - clock report per domain in func, shift and capture of run r13 at the
       tree stage; video-in port hold in the slack group of the next whole
       sign-off run
   * - DR-22
     - high
     - The common target caps each domain but sets no floor. With the
       video-in leaf some 80 ps before the fabric leaf, the vin-to-fabric
       Gray crossing timed on ``test_clk`` needs about twice the hold of a
       bare path, and at FF a raised domain made mostly of delay cells
       arrives before the core, which carries more wire.
     - Every crossing is repaired for hold in the test modes at SS and FF,
       within its functional max delay. The flow's SDC asks a 30 ps minimum
       delay on every crossing as the repair target, since detailed routing
       took up to 20 ps of hold slack from such paths in run r12.
     - the slack group of the next whole sign-off run in shift and capture
       at SS and FF; hold-buffer counts of run r13
   * - DR-23
     - medium
     - The core tree reaches about 391 um of routing from x = 110 um on the
       south edge to the deinterlacer corner under the notch, not 330 um.
       The port, controller, gate and wire of the first pass take half of a
       320 ps target, which leaves one trunk repeater and six levels with no
       margin.
     - The common target is derived from a stage budget over the real reach,
       with the trunk on M6 and M7 nets at double spacing, a few taps, one head
       and one leaf level (Heligoland-UDC Converter Block Specification,
       section 8.4), aiming at 320 ps at the tree stage.
     - stage budget of the specification, section 8.4, against the clock
       report of run r13 at the tree stage and after routing

================================
Heligoland-UDC Integration Notes
================================

1 Block
=======

``udc_top`` is the video up, down and cross converter of the 12G-SDI
interface chip, and the chip holds one copy per SDI output. It is delivered
as a hard macro in the ASAP7 PDK, hardened flat on an L-shaped outline of
350.352 x 251.370 um whose northeast notch belongs to the SDI receiver. The
behaviour at its ports is given in the Heligoland-UDC Interface Specification
and its function in the Heligoland-UDC Converter Block Specification, called
the specification below. Figures in these notes come from run r20, the
``make signoff`` of commit be5a5c8 that built release 1.1, unless another run
is named. The block is not signed off (section 9).

2 Clocks
========

Pin positions are pin centres in um from the southwest corner of the block,
as listed in the Heligoland-UDC Pin Order. The following table gives the
clocks, their sources and their pins.

==============  ==============  ====================  ===============================  ========================  ==================
SDC clock       Port            Frequency             Source                           Edge and layer            Position (um)
==============  ==============  ====================  ===============================  ========================  ==================
``core_clk``    ``clk_core``    1062.5 MHz            video PLL                        south, M5                 (109.980, 0.120)
``mem_clk``     ``clk_mem``     800 MHz               NoC PLL, AXI ACLK                south, M5                 (220.764, 0.120)
``vin_clk``     ``clk_vin``     148.5 MHz             SDI receiver, recovered clock    notch west-facing, M4     (229.110, 156.540)
``vout_clk``    ``clk_vout``    148.5 or 148.35 MHz   genlock PLL                      west, M4                  (0.120, 19.980)
``fabric_clk``  ``clk_fabric``  200 MHz               fabric, AHB HCLK                 south, M5                 (172.236, 0.120)
``test_clk``    ``clk_test``    100 MHz               chip test controller             south, M5                 (110.364, 0.120)
==============  ==============  ====================  ===============================  ========================  ==================

The functional clocks are mutually asynchronous, and every crossing between
them is synchronized inside the block, so the chip needs no phase relation
between them. The core and memory clocks each pass through an on-chip clock
controller (OCC) inside the block, and the video and fabric clocks through a
test clock mux, so the clock pins take the PLL and functional clocks
directly. Video out is timed at 148.5 MHz. It runs at 148.35 MHz only
with an input of the 1/1.001 family, since the output is frequency-locked to
the input and the block converts format, never frame rate.

The insertion delay from each clock pin to the registers is part of the block.
At SS the core misses the specification's limit of 350 ps in every mode, and
video-in misses it in ``shift`` and ``capture`` (section 9). The following
table gives the latest and earliest arrival per domain in ``func``, from the
clock pin with the assumed BUFx4 driver and the 5% derate, measured by
``scripts/clock_report.tcl`` on run r20's final database
(``runs/r20_clock_report.txt``).

==========  ==============  ==============  ==============  ==============  ==============
Domain      Clock           SS latest (ps)  SS earliest     FF latest       FF earliest
==========  ==============  ==============  ==============  ==============  ==============
core        ``core_clk``    353.0           245.3           236.6           165.5
mem         ``mem_clk``     227.6           169.6           153.0           112.0
vin         ``vin_clk``     195.9           140.4           129.1           96.2
vout        ``vout_clk``    220.9           162.9           144.0           105.4
fabric      ``fabric_clk``  191.7           148.5           127.8           96.0
==========  ==============  ==============  ==============  ==============  ==============

The Liberty views carry each clock's tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and every setup, hold and clock-to-output arc is
counted from the clock pin, so a chip-level timer takes the block's insertion
from the views.

3 Resets
========

Each domain has its own active-low reset. The pins of the core, mem, vin and
vout resets are asynchronous and pass through a two-flop synchronizer in their
domain, so assertion and release each take two cycles of the domain clock,
which must run during reset. Each stays low for at least two cycles of its
domain clock. ``rst_fabric_n`` is the AHB bus's HRESETn. It must be released
synchronously to ``clk_fabric``, within the AHB input budget of section 5.1,
because the fabric logic uses it directly as a synchronous reset.

A reset of one domain alone flushes every FIFO and handshake that the domain
touches, on both sides, while the other domains keep running and resume at
the next frame start after it ends. No port accepts a transfer while the logic
behind it is in reset. The following table gives what each reset does alone,
from the specification, section 6.2, and the Interface Specification,
section 9.

==================  =====================================================================================
Reset               Effect of this reset alone
==================  =====================================================================================
``rst_core_n``      Input words are dropped and counted, and video out sends bars in active video. The
                    AXI master completes every accepted burst, writes with WSTRB 0 and reads discarded,
                    and starts nothing new. Coefficient writes and GO end with ERROR.
``rst_mem_n``       The AXI interface and the ring buffers are flushed. AWVALID, WVALID, ARVALID,
                    BREADY and RREADY are 0. Video runs on, with zeros for the weave and motion fields.
``rst_vin_n``       The input FIFO is flushed and input is not taken. The output runs on with the frames
                    already in, and input resumes at the first ``vin_sof`` after the release.
``rst_vout_n``      Every video output is held at 0. The raster aligns again at the next input frame
                    start after the release.
``rst_fabric_n``    The register sets, flags and handshakes return to 0, and the other domains run on
                    with the settings they hold.
==================  =====================================================================================

``rst_mem_n`` is the AXI interface reset. It must be asserted together with
the NoC port's ARESETn, so that neither side keeps a transaction that the
other has forgotten.

4 Test Control
==============

The block has three modes, and the SDC of each mode is named after it. The
following table gives the modes.

=============  =============  ===============  ========================================  ==============================
Mode           ``test_mode``  ``scan_enable``  Core and mem domains                      vin, vout and fabric domains
=============  =============  ===============  ========================================  ==============================
``func``       0              0                ``core_clk``, ``mem_clk``                 own clocks
``shift``      1              1                ``test_clk``                              ``test_clk``
``capture``    1              0                two OCC pulses of ``core_clk``,           ``test_clk``
                                               ``mem_clk``
=============  =============  ===============  ========================================  ==============================

``test_mode`` is static. It is set before a test and held through shift and
capture, and it may change only while the domains are idle, because a change
can merge or drop one pulse of each test clock mux. The SDCs bound it by one
core period and release its hold checks for that reason.

``scan_enable`` is launched on ``test_clk`` with the scan ports. It may fall
in either half of the ``clk_test`` cycle. After it falls, each OCC samples it
on the falling edge of ``test_clk``, carries the sample into its PLL domain
through three flops and produces exactly two PLL pulses. The PLL clocks must
therefore run during capture. When ``scan_enable`` rises while ``clk_test`` is
low, the core and memory domains miss the next shift edge (Interface
Specification, section 10). ``scan_enable`` reaches every scan flop. Run
r20's shift views require it at the pin 399.4 ps before the rising edge of
``clk_test`` at SS and 262.1 ps at FF, within the 4.0 ns input budget of the
10 ns test period.

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]``, with 1,582 or
1,583 flops each in run r20. They are ordered by domain with a lockup latch at
each change of domain, and the OCC flops are not in them.

5 Interfaces
============

5.1 Budgets
-----------

The video-in budget counts from the clock pin, and the others from the mean
clock arrival at the block's registers. The following table gives the port
budgets in ``func``, as the SDC states them.

================  ==============  =======================  ==================  =============================
Ports             Clock           Input delay (ns)         Output delay (ns)   Counted from
================  ==============  =======================  ==================  =============================
``vin_*``         ``vin_clk``     0.3 to 2.7                                   the clock pin ``clk_vin``
``vout_*``        ``vout_clk``                             0 to 3.0            mean clock arrival
``axi_*``         ``mem_clk``     0 to 0.68                0 to 0.625          mean clock arrival
``ahb_*``         ``fabric_clk``  0 to 2.0                 0 to 2.0            mean clock arrival
``rst_fabric_n``  ``fabric_clk``  0 to 2.0                                     mean clock arrival
``scan_in``       ``test_clk``    0 to 4.0                                     mean clock arrival
``scan_out``      ``test_clk``                             0 to 4.0            mean clock arrival
================  ==============  =======================  ==================  =============================

The neighbouring blocks are assumed to drive every input through a
BUFx4_ASAP7_75t_R and to load every output with about 4 fF of wire and pin.
Every output is driven from a register. The video inputs, the AXI payload
inputs, RVALID and BVALID are registered at their pins. AWREADY, WREADY and
ARREADY drive the load enables of their channel's output registers, which are
placed within about 40 um of those pins.

In ``shift`` every functional port, and in ``capture`` the video and AHB
ports with ``rst_fabric_n``, are timed on ``test_clk`` with 4.0 ns on each
side, since the neighbouring blocks launch and sample them from their own scan
flops. In ``capture`` the AXI ports keep their functional budgets against
``mem_clk``, because the memory domain captures at speed.

The arcs of run r12's ``func`` views are counted from the clock pin. A setup
figure is the time by which an input must be stable before the clock edge at
the pin, a hold figure the time for which it must stay stable after it, and
clock-to-output is interpolated at the 4 fF load. A negative setup figure
means that the input may change after the edge at the pin. The table has
not been remade from the views of release 1.1 (run r20), whose clock trees
are shorter than run r12's, so a chip-level timer must take the arcs from
those views. The following table gives the worst arcs of each interface in
run r12's views.

===============  ==============  ===============  ===============  ========================
Ports            Clock           Setup, SS / FF   Hold, SS / FF    Clock-to-output, SS / FF
                                 (ps)             (ps)             (ps)
===============  ==============  ===============  ===============  ========================
``vin_*``        ``clk_vin``     -4.2 / -62.1     172.7 / 123.7
``vout_*``       ``clk_vout``                                      630.7 / 372.9
``axi_*``        ``clk_mem``     -145.1 / -138.5  277.4 / 202.8    709.3 / 410.4
``ahb_*``        ``clk_fabric``  606.2 / 239.5    289.9 / 201.1    1,624.0 / 840.0
===============  ==============  ===============  ===============  ========================

In run r12's views the worst AHB output is ``ahb_hrdata``, which leaves the
block 1,624.0 ps after the clock edge at the pin at SS, and the video-in hold
of 172.7 ps at SS lies within the receiver's minimum of 0.3 ns.

5.2 Video in
------------

The SDI receiver sends its recovered clock with the data, so ``clk_vin`` and
``vin_*`` must arrive together at the block's pins, the data between 0.3 ns
and 2.7 ns after the rising edge at ``clk_vin``. The block has no ready
output and takes a word in every cycle in which ``vin_valid`` is 1. The
video-in pins face the receiver across the notch's west-facing edge
(section 6).

5.3 Video out
-------------

The video outputs leave registers on the rising edge of ``clk_vout`` and give
the receiving block 3.0 ns of each cycle, counted from the mean clock arrival
at those registers. They are 0 outside active video and while video out is in
reset.

5.4 AXI4 master
---------------

The NoC port must accept the block's outputs 625 ps and present its inputs
680 ps before the end of a ``mem_clk`` cycle, both counted from the mean
clock arrival at the block's registers. The NoC is distant, which is why the
block registers every AXI payload, RVALID and BVALID at its pins. The DRAM
read latency is assumed to stay within 0.3 us, and the three field buffers
must not overlap (Interface Specification, section 10).

5.5 AHB-Lite slave
------------------

The fabric gets 2.0 ns each way of the 5.0 ns ``clk_fabric`` cycle. HREADYOUT
stays low while a coefficient write crosses to the core domain.

6 Outline, Notch and Pins
=========================

The bounding box is 350.352 x 251.370 um. The notch at its northeast corner is
121.122 x 98.820 um, from x = 229.230 um and y = 152.550 um to the corner, and
it holds nothing of the block. The LEF abstract states the L by its
obstructions, one polygon of the L on each of M1 to M7, and leaves the notch
free on every layer, so the receiver may place its cells and route on any
layer there. The block's M8 and M9 mesh stops at the notch. The abstract's
SIZE is the whole bounding box, since the kit's technology LEF defines no
OVERLAP layer, so a chip placer that checks overlaps by bounding box must be
told that the receiver sits in the notch.

The block routes its signals on M2 to M7 and uses M8 and M9 only for the
supply mesh, so chip wires may cross it on M8 and M9 between the mesh
straps. The order of every pin along its edge is listed in the
Heligoland-UDC Pin Order, which is generated from the placed pins. The
following table gives the pins on each edge.

==========================  ======  =====  ====================================================
Edge                        Layer   Pins   Ports
==========================  ======  =====  ====================================================
south                       M5      591    test ports from x = 96.0 um, ``clk_core`` and
                                           ``clk_test`` at 110 um, AHB from 172.2 um, AXI
                                           from 220.8 um to 346.0 um
notch west-facing           M4      85     ``clk_vin`` at y = 156.5 um, then ``vin_*`` to
                                           196.9 um
west                        M4      85     ``clk_vout`` at y = 20.0 um, then ``vout_*`` to
                                           60.3 um
north, east, notch lower    none    0
==========================  ======  =====  ====================================================

7 Power
=======

The block has one supply, VDD at 0.63 V at SS, and ground VSS. Its supply
pins are the top mesh on M8 and M9, 2.0 um straps with one VDD and VSS pair
every 10.8 um, which the chip's bumps or mesh must contact. The following
table gives the grid that ``flow/scripts/pdn.tcl`` builds over the core. The
pitch is that of one VDD and VSS pair.

=======  ===========  ===========  ===============================================
Layer    Width (um)   Pitch (um)   Use
=======  ===========  ===========  ===============================================
M1, M2   0.018        0.54         rails along the standard-cell rows
M5       0.12         5.4          straps, crossing the macros
M6       0.288        5.4          straps, crossing the macros
M7       0.544        21.6         sparse straps
M8       2.0          10.8         top mesh, block supply pins
M9       2.0          10.8         top mesh, block supply pins
=======  ===========  ===========  ===============================================

The line and coefficient banks (fakeram7_256x256 and fakeram7_64x256)
connect from their M4 supply pins to the core M5 straps that cross them. The
motion lines (fakeram7_256x32) and ring buffers (fakeram7_128x64) draw about
four times as much power per area, so each of them has a grid of its own, and
the core M5 and M7 straps stop at a 2 um halo around it. The following table
gives that grid.

=======  ===========  ===========  ===============================================
Layer    Width (um)   Pitch (um)   Use
=======  ===========  ===========  ===============================================
M5       0.12         2.7          straps over the macro, from its M4 pins
M7       0.544        5.4          straps over the macro, from M6 to the mesh
=======  ===========  ===========  ===============================================

The static IR analysis feeds each rail only at the chip's bumps. The bumps of
each rail stand on a 43.2 um grid, with the VSS bumps offset from the VDD bumps
by 21.6 um in both axes, and the grids are centred on the block with the VDD
bumps over VDD straps. Each bump that falls within the L is one feed point on
the nearest M9 strap of its own net, and the bumps over the notch belong to
the receiver and are left out. Run r20 had 39 feed points on VDD and 44 on
VSS (``signoff/udc.power.toml``, written by ``scripts/ir_sources.tcl``). A
chip that feeds the block at other points must analyse the drop again.

The specification sets an SRAM power for the IR limit. The sign-off analysis
adds each figure to the SRAM's own Liberty power from the workload. The
following table gives the SRAM powers that the specification sets and the
power that run r20's analysis drew for each macro.

==================  =====  ===============  ==========  ====================
Macro               Count  Specification    Total (mW)  Drawn each in run
                           each (mW)                    r20 (mW)
==================  =====  ===============  ==========  ====================
fakeram7_256x256    6      3.0              18.0        5.99
fakeram7_64x256     2      1.5              3.0         4.49 and 4.55
fakeram7_256x32     2      0.6              1.2         3.59
fakeram7_128x64     3      1.0              3.0         3.28
Total               13                      25.2
==================  =====  ===============  ==========  ====================

The analysis drew 83.8 mW in all, 62.0 mW of it in the SRAMs. With these
powers, the ir group of run r20's sign-off run gave a static drop of 1.95%
(12.3 mV) on VDD and 1.81% (11.4 mV) on VSS, worst at the ring buffer SRAM
in the southeast corner (``u_field_streams.u_ring0``), within the
specification's limit of 3%. These figures are estimates, because the SRAMs
have typical-only Liberty. The whole limit of 3% was given to the block,
since it has no partitions, so the chip's own drop to the block's pins adds
to these figures.

8 Hand-off Views
================

``make views`` builds every view from the final database of a run, into
``build/udc/final/``. The following table gives the views and how each is
built.

===============================  ===============================================================================
File                             Content and how it is built
===============================  ===============================================================================
``udc.gds``                      the filled layout, streamed by KLayout with the kit's cell GDS from a copy of
                                 the final DEF (``flow/scripts/def_for_gds.py``). The SRAM cells are empty,
                                 since the kit's fakeram macros have no layout.
``udc.lef``                      the abstract, written by OpenROAD's ``write_abstract_lef`` with its
                                 obstruction replaced by the L on M1 to M7 (``flow/scripts/abstract.tcl``)
``udc_MODE_CORNER.lib``          the timing view of each mode (func, shift, capture) at SS and FF, one OpenROAD
                                 process each, by ``write_timing_model`` with the SPEF and the mode's SDC
                                 without its driving cell (``flow/scripts/views.tcl``)
``sdc/udc_MODE.sdc``             each mode's constraints with a written reason for every exception, made
                                 standalone by ``flow/scripts/handoff_sdc.tcl`` (section 8.1)
``udc.v``, ``udc_pg.v``          the final netlist without fillers, taps and decaps, and with supply
                                 connections, taps and decaps
``udc.spef``                     the extracted parasitics, one file for SS and FF (section 8.2)
``pin_order.rst``                the pin order table, written by ``scripts/pin_order.tcl``
===============================  ===============================================================================

``make views-read`` reads each view back in the tool that consumes it, as
Hand-off Views of Run r12 and Their Reads, section 2, describes. Every read
of run r20's views passed. The LEF and the six Liberty views read back with
the same pins, the GDS read back with the notch free of shapes, and each
mode's SDC read against the netlist with no unconstrained endpoint, unclocked
register, loop or generated clock.

8.1 Constraints
---------------

The flow's SDC takes the reference register of each port budget from a
procedure of the sign-off command. The hand-off SDC names that register
instead, as the procedure chose it on the final database with both corners
loaded, so that OpenSTA reads it with the netlist, without the sign-off
command. Clocks are propagated only when the variable ``clock_tree_built`` is 1
before the SDC is read, which an analysis of the routed netlist must set. Every
exception carries its reason as a comment.

8.2 Parasitics
--------------

The kit has one set of extraction rules, so one SPEF serves both corners and
is read once for each. OpenSTA found 129 drivers without parasitics when it
read run r20's SPEF, both for the clock report, which found none of them on a
clock net, and in the read-back against the netlist.

8.3 Timing views
----------------

``write_timing_model`` sets the port delays, the output loads and the timing
derates aside while it builds a view, so each arc is the nominal figure at its
corner, without the 5% OCV derate of the block's own sign-off. A derate of 1.5
added before the view was written left the view unchanged (Hand-off Views of
Run r12 and Their Reads, section 4). The input arcs are timed from an ideal
edge at the pin, since the views are written from an SDC without a driving
cell. The SRAMs have a typical Liberty view only, so every arc through an SRAM
is an estimate.

9 Known Limits
==============

The release has the following limits.

- The block is not signed off. The sign-off run of release 1.1 (run r20)
  ends with SIGNOFF OPEN. Of its groups 25 pass, rtl and drc are open, and
  lock, frozen, antenna, rebuilt, levels, faults and record do not apply.
  The slack group passes all 54 items, with setup +3.1 ps at SS in ``func``
  and ``capture`` and hold +1.3 ps at FF in ``shift``, and the ir group
  passes (section 7).
- The drc group is open on one V1.S.2 marker (V1 corner-to-corner
  spacing) at (31.92, 32.23) um. Both of its vias are routed V1s, and the
  detailed router does not check this rule. The M6.W.3 and M7.W.3 markers
  on the clock trunks of release 1.0 are gone. The deck ran on 188 of the
  die's 936 windows, and the 104,955 markers in 16 rules that stock ASAP7
  blocks also break are not judged. The kit has no antenna rules, so no
  antenna check was made.
- The rtl group is open because the check gives two results on one
  database. In the whole sign-off run 14 of 406 outputs (``axi_wstrb[1]``
  to ``axi_wstrb[5]`` and 9 more) and 21 of 25,494 registers differ from
  the RTL. The same check run alone on the same final database passes
  every item, as it did on release 1.0, with 42 of 79,118 compare points
  resting on random cycles instead of a proof. The equiv group proves the
  final netlist equal to the synthesized netlist in functional mode.
- Insertion delay misses 350 ps at SS in the core (353.0 ps in ``func`` and
  ``capture``, 360.0 ps in ``shift``) and in video-in in ``shift`` and
  ``capture`` (368.6 ps), by run r20's clock report. Every other domain,
  and every domain at FF, meets it, and every skew is within 80 ps in every
  mode and corner (core 65.2 ps at SS).
- A vertical crop or a letterbox that changes the picture's share of the frame
  height, such as 1080p to 1920 x 810 between bars, is refused as an illegal
  setting, and the output shows bars. Such a conversion needs a picture store
  in DRAM ahead of the scalers, since five line banks cannot hold the lines
  that wait. A UHD letterbox at full width is refused too, because no line
  wider than 1920 pixels is filtered vertically (specification, section 2.4).
- ``rst_mem_n`` must be asserted together with the NoC port's ARESETn
  (section 3).
- The SRAMs have typical-only Liberty, so every figure that rests on them,
  the IR drop and the power included, is an estimate.

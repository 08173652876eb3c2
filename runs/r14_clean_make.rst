==========================================================
Run r14: The Flow's Own Trees Through Detailed Routing
==========================================================

1 The run
=========

Run r14 is a clean clone of main at commit aa032e1, built with ``make
global_route THREADS=8`` and ``make route`` (10 threads), on a machine that
also ran a one-stage trial of 5 threads for part of the time. It is the
first whole run of the clock trees that the flow builds itself (run record
``r13_clock_trees.rst``).

========================  ==========================================
Step                      Time (UTC, 22 December)
========================  ==========================================
Synthesis to placement    04:52 to about 05:40
Tree stage, global route  to 05:54
Detailed route            05:56 to 06:24 (27 min 53 s)
ECO, flavour swaps        to about 06:30
ECO, delay cells placed   to 06:35; the route of its delay cells was
                          not started (section 5)
========================  ==========================================

2 Through global route
======================

The stages to global route gave the figures of run r13d exactly (same
scripts, same placement): setup +0.05 ps and hold -4.65 ps in the flow SDC
at SS and FF, no overflow at 17.22% usage, 1,162,515 um of global routes,
40,650 um2, 10,155 hold buffers at the tree stage and 1,586 at global
route.

Two probes on the saved global routes (OpenSTA at TT with the stage's SPEF,
scripts kept outside the repository) found misses that the clock report at
SS and FF does not measure:

- Clock-pin slew: 42 register and gate clock pins over the 60 ps that
  sign-off allows at TT, worst 81.3 ps at a vertical-scaler word register.
  Nine leaf nets caused them: BUFx16f leaves of 19 to 29 registers whose
  nets, routed on M2 to M4, spanned 45.9 to 76.2 um (half-perimeter). No
  leaf net spanning 40 um or less exceeded 47.7 ps. Video-out's single tap
  spanned 175 um and gave 63.6 ps at a clock gate.
- Data slew: 705.5 ps at ``place7979/A`` and 497.5 ps at ``_120993_/A2`` at
  TT, against 320 ps. The first is the vertical-scaler mux output that the
  reroute after the hold round detoured in run r13c (46 fF of wire for a
  load 42 um away); the last setup round mended its timing but nothing
  repaired its slew.

The project's clock report on the global routes passed every domain in
every mode at SS and FF, as in run r13c; its group ``test`` of the two
controllers' test-clock samplers failed, a grouping fault of the report
that commit d339169 corrects (``r13_clock_trees.rst``, section 5).

3 Detailed route
================

The detailed router ran at 10 threads with the machine nearly to itself:
34,422 violations after the first iteration, 4,305, 2,640, 166, 57, 6 and
3 after the next, and none after the tenth. It took 27 min 53 s (4 h 3 min
of CPU) with a peak of 19.75 GB, against 2 h 37 min at 14 threads and
45.7 GB in run r12. Wire: 957,791 um, 1,247,993 vias. The antenna check
found no violation.

4 Routed timing and the cause of its misses
===========================================

On the extracted routes (the ECO stage's first report, flow SDC at SS and
FF):

::

    Routed slack: setup -30.1 ps on 54 endpoints, hold -61.8 ps on 1780 endpoints

The clock report on the routed database (func and shift at SS) found the
cause: the core's latest insertion rose from 339.1 to 396.9 ps and its skew
from 52.0 to 109.1 ps, while every other domain stayed within a few ps of
its global-route figure (video-in in shift 362.9 ps, against 346.8).

Tracing the latest sink (the clock pin of SRAM ``u_vscale.u_vbank1``) stage
by stage on both parasitics put the whole difference on one net, the
output of the core's root buffer ``clock_root_core_2``:

===========================  ==============  ==============
clock_root_core_2_out        Global route    Routed
===========================  ==============  ==============
Wire delay to the hub (ps)   27.1            80.8
Slew at the hub (ps)         87.0            244.7
Net resistance (SPEF)        1.78 kOhm       4.58 kOhm
===========================  ==============  ==============

The global router had guided the net's vertical run up M7 in the column
x = 110.01 to 110.58 um, from the root buffer's output pin at x = 110.41 um
beside the core controller, at the clk_core pin. The detailed router ran
135.9 um of it on single-width M5 instead (19.1 um of M4, 65.0 um of M6,
1.7 um of M7). The root ``clock_root_core_0`` lost half its M7 run the same
way (99.8 um of M5). The SRAMs and registers below these roots arrived 50 to
60 ps later than at global route, which the ECO's hold report shows as SRAM
write-data and scan-input misses of -41 and -57 ps.

The first reading put an M7 supply strap under that column, and commit
6c9b0b5 keeps every trunk buffer 1.5 um clear of the M7 straps. A look at
the supply wires afterwards showed that reading wrong: the nearest M7
straps lie at x = 111.888 um (VSS) and 112.976 um (VDD), while the M5 strap
pair at x = 110.4 to 110.712 um stands right over the root buffers' output
pins. Run r14b (section 7) shows the detour again with the clearance in
place, so its cause is open; the M5 straps over the pins and the
double-width rule are the leading suspects.

5 The ECO
=========

The flavour swaps (1,651 cells, 1,638 of them for hold) left hold at
-56.8 ps on 1,241 endpoints, with setup at +2.4 ps. The delay pass then
placed 2,288 BUFx2 cells on 1,221 endpoints; 100 endpoints were refused for
their setup slack and stayed at -27.4 ps. The incremental detailed route of
those 3,507 nets was not started: a trial on run r12's database had shown it
working over the whole die at 39 GB with 5 threads (``eco_delay_cells.rst``),
and the misses it would cure come from the clock fault of section 4, which
needs a new tree and route rather than delay cells.

6 A diagnostic sign-off run
===========================

To see the groups that do not depend on the hold fix, the flavour-swapped
database (``9_1_eco_swap.odb``, no delay cells) was copied as the ECO's
output and taken through ``final`` and ``gds`` (``make -o
build/udc/9_eco.odb final gds``), then through ``signoff run -j 6`` with
an output folder of its own. This run is not a release and its verdict is
not a sign-off.

Its results, as read from its log before its machine was replaced (the
run's folder did not survive): size, placement, structure, grid, design,
crossings, equiv, bench, lvs, coverage, parasitics, corners, power,
exceptions, sdc, routing, macros and ir passed, ir with a drop of 1.98% on
VDD and 1.81% on VSS. Open were electrical (data slew 526.7 ps at SS at
``_120993_/A2``, and no buffer at the ``clk_core`` and ``clk_mem`` ports),
slack (hold -41 ps at FF in func on 1,153 endpoints, without the delay
cells), clocks (no buffer at the clock ports; clock slew 78.2 ps at TT),
rtl (the 14 ``axi_wstrb`` outputs and 21 registers without a partner, among
them ``u_hscale.chroma_sum[22]``, ``u_hscale.total_luma[22]`` to ``[27]``
and ``u_vscale.direct_next_low[0]`` to ``[11]``) and gatesim (12 of 24
items, every run on the synthesized netlist from the second random start,
traced in ``gatesim_reset_trace.rst``). The port buffers and the data slew
were answered by commits be4fa0f and c0c91c6 before run r16.

7 Run r14b: the fixes tried on run r14's placed database
========================================================

Run r14b takes run r14's ``5_place.odb`` through the tree stage, global
route, detailed route, extraction and the ECO's flavour swaps, with the stage
scripts run directly (5 to 10 threads) from a clone of commit 92d42ed that
holds, uncommitted, what commits 6c9b0b5 (leaf clusters within 40 um, tap
clusters within 120 um, trunk buffers clear of the M7 straps) and c0c91c6
(slew repair in global route's last round, without the hold repair that
the commit adds) then committed. The clock-port buffers of commit be4fa0f
were not in it.

=================================  ==================  ==================
Figure                             Run r14             Run r14b
=================================  ==================  ==================
Leaf buffers                       1,233               1,485
Taps (video-in, video-out)         5, 1                6, 2
Hold buffers at the tree stage     10,155              11,047
Global route: setup, hold (ps)     +0.05, -4.65        +0.05, -16.42
Clock pins over 60 ps at TT, GR    42 (worst 81.3 ps)  0 (worst 54.5 ps)
Data pins over 320 ps at TT, GR    2 (705.5 ps)        0
Core insertion, skew, func SS, GR  339.1, 52.0 ps      339.9, 54.4 ps
Video-in insertion, shift SS, GR   346.8 ps            363.8 ps
Detailed route                     27 min 53 s, 0      33 min 12 s, 0
                                   violations          violations
Core insertion, skew, routed       396.9, 109.1 ps     371.7, 85.2 ps
Video-in insertion, shift, routed  362.9 ps            380.2 ps
Routed hold (flow SDC)             -61.8 ps, 1,780     -32.3 ps, 1,521
                                   endpoints           endpoints
After the flavour swaps            -56.8 ps, 1,241     -24.9 ps, 1,130
=================================  ==================  ==================

The leaf and tap bounds removed every clock-pin slew miss at TT, and the
slew repair in the last round every data-pin miss. Global route's worst hold
(-16.42 ps, the address input of SRAM ``u_vscale.u_vbank1`` behind its
copy of a leaf buffer) came from the last round's resizing; commit c0c91c6
therefore repairs hold once more in that round. Video-in in shift rose by
17 ps at global route: its branch balancing delayed 18 of 19 branches,
against 2 in run r14, to a latest branch mean 10 ps later.

The core still lost 32 ps between global and detailed route. The trace of
the latest sink gave the same net: ``clock_root_core_2_out`` had 27.3 ps of
wire delay at global route and 57.5 ps routed, with 144.5 um of its run on
M5. The extraction also shows that the global-route estimate of the
double-width nets is low even where the router kept them on M7:

=========================  ==================  ==================  ============
Net                        Global route (R)    Routed (R)          Routed wire
=========================  ==================  ==================  ============
clock_root_core_0_out      1.8 kOhm            3.27 kOhm           218.8 um M7,
(double width)                                                     28.7 um M6
clock_root_core_3_out      2.3 kOhm            4.30 kOhm           116.4 um M7,
(double width)                                                     154.5 um M6
clock_tap_core_9_out       1.67 kOhm           1.46 kOhm           26.7 um M7,
(default width)                                                    24.0 um M6
clock_head_core_15_out     3.01 kOhm           2.80 kOhm           124.2 um M7,
(default width)                                                    28.3 um M6
=========================  ==================  ==================  ============

For nets of default width the estimate comes within 12% of the extraction;
for the double-width trunk nets the extraction gives 1.8 times the
estimate, about 13 ohm per um on M6 and M7 against the 6.3 ohm per um of the
specification's stage budget (section 8.4). The trunk is therefore slower
than every stage before routing sees it, and its hold repair works on
arrivals that routing moves by up to 30 ps. What remains open is a trunk
whose routed delay the earlier stages predict: shorter root and hub nets,
and a wire model of the double-width nets taken from the extraction.

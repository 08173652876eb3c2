======================================================================
Run r22: Re-layout of the Raster Frame Association, Clean Make Signoff
======================================================================

1 The run
=========

Run r22 is ``make signoff THREADS=12 ROUTE_THREADS=14 SIGNOFF_JOBS=11
RUN=r22`` in a clean clone of main at commit 97c772d, with an empty build
folder, started at 17:28 UTC on 24 December. Its RTL holds the raster frame
association (each raster frame expects the latest input frame whose start
video out has seen) and the 32-word input FIFO; its flow holds the scan
reorder that keeps each lockup latch on its neighbour's leaf (commit
8f743a2) and the routed ECO's delay-cell margin of 10 ps on SRAM input pins
(commit ddd5d82).

The run was paused for 40 minutes while the local CI ran, and the machine
stopped it in the final stage's extraction at about 21:00. It was resumed
at 22:06 in the same build folder, after the clone was brought forward to
commit 2220c46, which changes only the bench and the documents. The final
stage's database was deleted first so that the stage ran again whole; the
stages before it were kept, since their inputs' content had not changed.

The following table gives the steps and their times.

========================================  ==================================
Step                                      Time (UTC, 24 December)
========================================  ==================================
Synthesis                                 17:28 to 17:32
Floorplan, grid, global placement         to 17:53
Repair before the tree, placement         to 17:57
Tree stage (trunks, balancing, repair)    17:57 to 18:14
Global route with its repair rounds       to 18:41
Detailed route (14 threads, 29 min)       18:41 to 19:12
Routed ECO: swaps, delay cells            to 19:28
ECO route (14 threads, 31 min)            19:28 to 20:03
Trim again                                to 20:13
Final stage, GDS (resumed)                22:06 to 22:10
Views, own checks, whole sign-off run     22:10 to 23:56
========================================  ==================================

2 Synthesis to route
====================

- Synthesis: 110,951 cells, 37,205 um2 (run r21: 106,305 cells).
- Scan: 16 chains of 1,678 and 1,679 flops (26,863 flops), 4 lockup latches.
- Tree stage: 12,836 hold buffers on the flow SDC, 4,034 endpoints.
- Global route: no overflow; the flow SDC's setup -0.26 ps and hold +5.0
  ps; 1,101 more hold buffers.
- Detailed route: no violation.

3 Routed ECO
============

The swap stage's first query gave setup +5.0 ps in func at SS and hold
-7.9 ps on 38 endpoints at FF. Four rounds made 82 flavour swaps for hold,
after which hold was -0.7 ps on 2 endpoints in func and shift. The delay
stage placed 631 delay cells on 630 hold endpoints, the SRAM input pins
among them up to 10 ps of slack, and 1,261 signal nets were routed again
with the block (31 min at 14 threads, 0 violations, 23.4 GB peak). The
trim then made 2 swaps. Its last queries (``9_3_eco_trim.txt``, round 1):

=========  ===============  ===============  ===============
Mode       SS setup / hold  TT setup / hold  FF setup / hold
=========  ===============  ===============  ===============
func       +6.1 / +16.8     +276.9 / +9.1    +394.7 / +2.0
shift      +320.1 / +10.9   +405.7 / +6.6    +452.6 / +2.0
capture    +6.1 / +16.8     +276.9 / +9.1    +394.7 / +2.0
=========  ===============  ===============  ===============

4 Clocks
========

The project's clock report on the final database (``r22_clock_report.txt``)
passes every domain in every mode at SS and FF but video-in in shift and
capture at SS: 306.7 to 410.8 ps against 350, its latest sink the lockup
latch scan_lockup_15_0 on its falling edge, and its flops up to 394 ps.
Video out now passes (skew 49.6 ps in shift, 38.1 ps in func), and so does
the lockup latch's clock slew in sign-off's clocks group. The core meets
350 ps with 342.4 ps in func and capture and 349.3 ps in shift.

The tree report of video-in (``make clock-branches`` in shift at SS) shows
the cause. The test clock reaches video-in's controller at 205 ps, through
the fanout buffer at the clk_test pin, a root, two repeaters and a buffer at
the test gate, over 268 um. Below the controller the 32-word input FIFO
took the domain from five taps (run r21) to seven, one above the six that a
root drove, so the tree got a lone hub of 27 ps. Commit dbe79c3 lets a root
drive eight taps, starts a test branch with repeaters on the fanout net and
ends it on its last repeater, and hangs each lockup latch on the input net
of its neighbour's leaf buffer. On a copy of this run's placement the tree
stage's estimate gives video-in 341.5 ps in shift at SS.

5 Sign-off
==========

The whole sign-off run (``signoff run signoff/udc.toml -j 11 --record``,
signoff 1.6d) ran from 22:10 to 23:56 beside the views and the project's
checks. Its verdict::

    SIGNOFF FAIL udc (not signed off): 22 passed; failed: gatesim, slack, clocks; open: mutants, rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Each of gatesim, slack and clocks fails only because its pending row
(``udc:gatesim:*vscale*``, ``udc:slack``, ``udc:clocks``) no longer covers a
failure: every item under them passes. Setup slack is +6.1 ps and hold
slack +2.0 ps in every mode, the vscale run passes on the netlists, and the
clock slew is at most 54.25 ps. The rows are removed. Open:

- rtl, a ``tool:`` row: in the whole run 14 of 406 outputs and 21 of 27,039
  registers differ from the RTL (axi_wstrb[1] to [5], u_hscale.chroma_sum[22]
  and more), the same counts and first names as on releases 1.0 and 1.1.
  The check alone on the same final database (``signoff run --only rtl -j
  1``, 00:03 to 00:14 on 25 December) passes 7 of 7 items, 40 of 83,753
  compare points resting on random cycles.
- mutants: 83.3% of the draw caught, against at least 85%.

The run wrote its figures to ``signoff.csv``: 110,938 cells synthesized,
127,230 placed cells, 19,869 um2 of cell area, 976,964 um of wire, 84.2 mW,
IR drop 1.96%, bench 594 Mpixel/s, lines 98.3% and branches 97.0% covered.

6 What the run does not carry
=============================

Main's RTL has moved on since commit 97c772d: the settings take point is
decided in video in, and frames cut before a line reaches the vertical
scaler reach it as frames. Run r22 is therefore not the release layout; the
next run carries those changes and the tree stage of commit dbe79c3.

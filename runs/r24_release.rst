======================================================================
Run r24: Re-layout of the Take Point and the Cut Frames, Make Signoff
======================================================================

1 The run
=========

Run r24 is ``make signoff THREADS=12 ROUTE_THREADS=14 SIGNOFF_JOBS=11``
in a clean clone of main with an empty build folder, started at 04:03 UTC
on 25 December at commit bed2bb4. Its RTL holds the settings take point
chosen by video in and the frames cut before their first line that still
reach the vertical scaler; its flow holds the tree stage of commits dbe79c3
and 94eac63. Run r23, which carried the same RTL and flow, was lost with its
machine in the routed ECO's new route and left no final database.

While the run was in global route, the clone was brought forward to commit
eb045e1, which changes only the final stage's write order (the database
takes its name once the SPEF and reports are written), and then to commit
d772dd8, which changes only the bench. No stage before the final stage
reads either file. The sign-off run therefore judges the bench of commit
d772dd8. The local CI ran at a lowered priority beside the tree stage,
global route and detailed route, which slowed them.

The following table gives the steps and their times.

========================================  ==================================
Step                                      Time (UTC, 25 December)
========================================  ==================================
Synthesis                                 04:03 to 04:10
Floorplan, grid, global placement         to 04:48
Repair before the tree, placement         to 05:00
Tree stage (trunks, balancing, repair)    05:00 to 05:38
Global route with its repair rounds       to 06:24
Detailed route (14 threads, 62 min)       06:24 to 07:31
Routed ECO: swaps, delay cells            to 07:55
ECO route (14 threads)                    07:55 to @ECOEND@
Trim again, final stage, GDS              to @GDSEND@
Views, own checks, whole sign-off run     @GDSEND@ to @SOEND@
========================================  ==================================

2 Synthesis to route
====================

- Synthesis: 111,053 cells, 37,220 um2 (run r22: 110,951 cells).
- Scan: 16 chains of 1,681 and 1,682 flops (26,908 flops), 4 lockup latches.
- Tree stage: the core's branch target is capped at 310.0 ps; 12,166 hold
  buffers on the flow SDC, 4,282 endpoints.
- Global route: no overflow (18.2% of the resource used, M2 35.5% at most);
  the flow SDC's setup +0.06 ps and hold +4.7 ps; 1,419 more hold buffers in
  two rounds.
- Detailed route: no violation.

3 Routed ECO
============

The swap stage's first query gave setup -3.5 ps on 1 endpoint in func at
SS and hold -11.7 ps on 36 endpoints at FF. Three rounds made 90 flavour
swaps, after which setup was +0.8 ps and hold -4.4 ps on 4 endpoints at FF
in every mode. The delay stage placed 550 delay cells on 546 hold
endpoints, the SRAM input pins among them up to 10 ps of slack, and 1,096
signal nets were routed again with the block (50 min at 14 threads beside
the end of the local CI, 0 violations, 23.6 GB peak). The new route left
setup -6.8 ps on 11 endpoints in func and capture at SS, and the trim's 38
swaps (32 faster for setup, 6 slower for hold) mended them. Its last
queries (``9_3_eco_trim.txt``, round 1):

=========  ===============  ===============  ===============
Mode       SS setup / hold  TT setup / hold  FF setup / hold
=========  ===============  ===============  ===============
func       +6.7 / +12.1     +266.7 / +5.4    +380.9 / +2.0
shift      +308.5 / +9.9    +392.5 / +5.4    +438.7 / +2.0
capture    +6.7 / +12.1     +266.7 / +5.4    +380.9 / +2.0
=========  ===============  ===============  ===============

The final stage wrote its database as ``udc.odb.part`` and renamed it once
the SPEF and its reports were out (commit eb045e1).

4 Clocks
========

The project's clock report on the final database (``r24_clock_report.txt``)
passes every domain in every mode at SS and FF. The following table gives
the three domains that run r22 missed or came closest on, at SS.

===========  ================  ====================  ====================
Domain       Mode              Run r22 max / skew    Run r24 max / skew
===========  ================  ====================  ====================
core         func, capture     342.4 / 66.6          336.5 / 68.2
core         shift             349.3 / 66.6          343.8 / 68.2
video-in     shift, capture    410.8 / 49.8          333.6 / 57.9
video out    shift, capture    326.3 / 49.6          306.3 / 25.7
===========  ================  ====================  ====================

Video-in's test clock insertion falls by 77 ps with the tree stage of
commit dbe79c3: a root drives the domain's eight taps without the lone hub,
the test branch ends on its last repeater, and each lockup latch hangs one
stage above its neighbour's leaf. The core's branch target stayed at the
cap of 310.0 ps (commit 94eac63). Its latest sink is 6.2 ps inside the
limit in shift.

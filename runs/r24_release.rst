======================================================================
Run r24: Re-layout of the Take Point and the Cut Frames, Make Signoff
======================================================================

1 The run
=========

Run r24 is ``make signoff THREADS=12 ROUTE_THREADS=14 SIGNOFF_JOBS=11
RUN=r23`` (the label then planned; the pin order table was written again
with ``RUN=r24``) in a clean clone of main with an empty build folder, started at 04:03 UTC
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
d772dd8. The local CI ran at a lowered priority beside detailed route and the
routed ECO, which slowed them.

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
ECO route (14 threads, 50 min)            07:55 to 08:48
Trim again, final stage, GDS              to 09:01
Views, own checks, whole sign-off run     09:01 to 10:55 (stopped)
Timing checks alone                       10:55 to 11:33 (stopped)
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

5 Own checks
============

The project's checks on the final database all pass: the clock report
(section 4), the SLVT share (3.29% of logic cells, 4,190 of 127,302), the
utilization (56.91% of the L's core, 41,839 um2), the IR feed points (39
on VDD and 44 on VSS), the scan, reset and both OCC simulations on the
final netlist, the hand-off views of three modes at SS and FF, and their
read-back with the GDS.

6 Sign-off
==========

The whole sign-off run (``signoff run signoff/udc.toml -j 11 --record``,
signoff 1.6d) started at 09:01 beside the views and the project's checks.
By 10:55 it had printed these groups, each passed:

=============  ======================  ==========
Group          Items                   Time (s)
=============  ======================  ==========
size           2 of 2                  64
placement      4 of 4                  96
structure      7 of 7                  106
design         14 of 14                162
grid           7 of 7                  174
crossings      27 of 27                471
equiv          6 of 6                  3,236
lvs            7 of 7                  4,546
=============  ======================  ==========

Its mutants check had then only begun its first bench build, and its
gatesim builds were compiling, so the run could not end before the
machine's session did. It was stopped at 10:55, and it wrote no verdict,
no figures and no ``signoff.csv``. The run therefore has no whole sign-off,
and its layout is not signed off.

The rtl check alone on the same final database (``signoff run --only rtl
-j 1``, 09:01 to 09:19) passed 7 of 7 items, 38 of 83,888 compare points
resting on random cycles, and noted that nothing failed under the
``udc:rtl`` pending row.

The timing, macro and parasitic checks were then run alone on the same
final database (``signoff run --only corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions,macros,routing,power,ir -j 14``) from
10:55. By 11:33 these had passed:

=============  ======================  ==========
Group          Items                   Time (s)
=============  ======================  ==========
macros         19 of 19                803
parasitics     3 of 3                  1,009
electrical     19 of 19                1,010
slack          54 of 54                1,016
corners        14 of 14                1,016
clocks         27 of 27                2,233
exceptions     3 of 3                  2,234
sdc            34 of 34                2,235
=============  ======================  ==========

That run was stopped at 11:33, with constrained, routing, power and ir not
yet ended (power was compiling its workload bench).

The bench, coverage and mutants checks ran on the same bench in the local
CI of commit d772dd8 (bench 20 of 20, coverage 3 of 3, mutants 26 of 30 and
17 of 20). The gatesim, drc, routing, constrained, power, ir, record and faults
checks did not run or end on this layout.

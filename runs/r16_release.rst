====================
Run r16: Release Run
====================

1 The run
=========

Run r16 is ``make signoff THREADS=8`` in a clean clone of main at commit
61d6811 on a new machine, with an empty build folder. At 16:45, while
the run was in global route, the clone was brought forward to commit
09e854b, whose changes are the bench's AXI model, documents, and the routed
ECO's route session (``eco_route.tcl`` and its make rule). None of them is
an input of a stage that had run or was running: the content stamps of
synthesis to global route are the same at both commits, so the build is
the one that a clean clone of 09e854b makes. The running make kept the make
rule that it had read, so the ECO's route session started with OpenROAD's
``-threads 8`` and set 10 threads itself, the thread count of the new rule.

The machine also ran the trials of section 7 (4 or 5 threads) and
single-thread probes beside the run from the tree stage on.

========================================  ==================================
Step                                      Time (UTC, 22 December)
========================================  ==================================
Synthesis (5 min 34 s)                    14:58 to 15:04
Floorplan, grid, global placement         to about 15:50
Repair before the tree, placement         to 16:01
Tree stage (trunks, balancing, repair)    16:05 to about 16:28
Global route with its repair rounds       to 17:25
Detailed route (10 threads)               17:25 to 18:22 (56 min 44 s)
Extraction, ECO flavour swaps             to about 18:30
ECO delay cells placed                    to about 18:41
ECO route (10 threads)                    18:45 to 19:44
========================================  ==================================

2 Through global route
======================

Synthesis gave 105,525 cells (36,400 um2), the same netlist as runs r13 and
r14. The tree stage built the trees of the following table and inserted
11,039 hold buffers; its last report gave setup -1.24 ps and hold -1.13 ps
on placement parasitics.

=======  =====  ===============  =====  ====  ====  =====
Domain   Gates  Free registers   Heads  Taps  Hubs  Roots
=======  =====  ===============  =====  ====  ====  =====
core     301    5,072            368    62    8     4
mem      60     443              66     11    2     1
vin      17     153              19     6     0     1
vout     2      213              5      2     0     1
fabric   2      1,081            15     3     0     1
=======  =====  ===============  =====  ====  ====  =====

Global route left no overflow (17.18% usage, 1,160,873 um). Its first
timing on the routes gave setup -44.5 ps and hold -35.7 ps in the flow SDC
at SS and FF; its repair rounds inserted 1,416 and then 19 hold buffers and
ended at setup +0.05 ps and hold -16.42 ps, with 40,782 um2 of design area.

3 Detailed route
================

The router ran at 10 threads: 33,581 violations after the first iteration,
none at the end. It took 56 min 44 s (8 h 7 min of CPU) with a peak of
20.1 GB; run r14 took 27 min 53 s with the machine nearly to itself. Wire:
956,303 um, 1,250,635 vias.

4 Routed timing and clocks
==========================

On the extracted routes (the ECO stage's first report, flow SDC at SS and
FF)::

    Routed slack: setup -16.8 ps on 20 endpoints, hold -32.9 ps on 1507 endpoints

The project's clock report on the routed database (``scripts/clock_report.tcl``
with the route stage's SPEF at SS) gave the following, against the same
report on the global routes. The third column re-estimates the global
routes with the trunk's double-width rule taken off for the estimate only,
so that the trunk nets get the single-width resistance that the kit's
extraction rules give them (a probe script kept outside the repository; the
estimate's timing was setup -36.9 ps and hold -31.9 ps).

=============================  ===============  ===============  ==============
SS, latest insertion / skew    Global route     Global route,    Routed
(ps)                                            rule off
=============================  ===============  ===============  ==============
core, func                     332.3 / 54.6     365.9 / 70.8     363.3 / 84.3
core, shift                    337.7 / 53.6     372.3 / 70.8     370.2 / 84.3
mem, shift                     327.5 / 30.4     345.2 / 35.8     325.8 / 33.3
video-in, func                 224.2 / 44.2     223.9 / 42.3     208.1 / 36.1
video-in, shift                363.7 / 57.0     402.7 / 61.0     380.3 / 53.2
video-out, shift               337.9 / 34.9     361.7 / 48.3     330.1 / 39.4
fabric, shift                  325.5 / 13.9     331.2 / 15.0     321.8 / 16.6
=============================  ===============  ===============  ==============

The routed core tree misses 350 ps by 13 to 20 ps and 80 ps of skew by
4.3 ps, and video-in in shift misses 350 ps by 30 ps. The estimate with the
rule off came within 3 ps of the routed core insertion and within 1 ps of
the routed hold, while the stage's own estimate was 31 ps and 16 ps short:
the routed root net ``clock_root_core_0_out`` extracted at 3.27 kOhm for
about 247 um of M6 and M7 (as in run r14b), and the extraction rules hold
one resistance per length for M6 and M7 (12.5 ohm per um on M7, a single
width entry), whatever the drawn width.

5 The ECO
=========

The flavour swaps (1,516 cells, 1,507 of them for hold) left setup at
+0.6 ps and hold at -25.8 ps on 1,064 endpoints. The delay passes then
placed 1,351 delay cells on 1,050 endpoints; 39 endpoints were left at
-14.3 ps because their setup slack could take no more delay, and one
endpoint was at -1.8 ps of setup. These are the timer's figures before the
route of the 2,401 nets that the cells opened.

The ECO's route session (commit 09e854b) dropped every signal and clock
wire and routed the block again from its guides at 10 threads: 33,843
violations after the first iteration, 4,144, 2,450, 129, 37, 10, 10 and 6
after the next, and none after the eleventh, in 58 min 47 s with a peak of
22.3 GB (18:45 to 19:44). Wire: 959,202 um, 1,261,408 vias. On its own
extraction::

    ECO: 1351 delay cells; slack after the route: setup -15.8 ps on 20 endpoints, hold -10.9 ps on 73 endpoints

The new route took back the setup that the swaps had won (the routed
database before the swaps had -16.8 ps on 20 endpoints), since the router
laid the whole block again rather than only the cells' nets, and hold
ended at -10.9 ps on 73 endpoints, against -14.3 ps on 39 before the
route. The release run keeps
this result; a route of only the opened nets, or a setup round after the
route, is what would mend it.

6 Final database, views and the sign-off run
============================================

The final stage wrote the database at 19:53 (40,880 um2 of design area),
and the GDS followed. ``make signoff`` then started ``signoff run -j 10
--record`` beside the hand-off views and the project's own checks, from
about 19:55.

The project's checks on the final database:

- Clock report (``r16_clock_report.txt``): the core misses insertion and
  skew in every mode (363.9 ps and 84.7 ps at SS in func and capture,
  370.8 ps in shift; 81.4 ps of skew at FF), video-in misses insertion in
  shift and capture (380.6 ps at SS); every other domain passes.
- SLVT share 3.42% (4,174 of 121,961 logic cells); utilization 55.61%
  (40,880.1 um2 of cells, taps and macros over the L's core of 73,517.9
  um2); the IR feed points as before (39 on VDD, 44 on VSS).
- Views: every view was built and read back (``handoff_views.rst``,
  section 6).

- Netlist simulations on the final netlist: the scan simulation flushed
  16 chains of 1,582 and 1,583 flops with random bits (6,809 shift cycles,
  seed 1, no wrong bit), and the reset simulation and both OCC simulations
  (32 captures each) passed.

The sign-off run (signoff 1.6d) was stopped by hand at 21:45, after 1 h 50
min, so that the release could land within its session; it printed no
verdict and did not reach ``--record``, so ``signoff.csv`` keeps run r12's
figures. The groups that had ended:

=============  ==========================================================
Group          Result
=============  ==========================================================
size           pass, 2 of 2
placement      pass, 4 of 4
structure      pass, 7 of 7
design         pass, 14 of 14
grid           pass, 7 of 7
bench          pass, 20 of 20
coverage       pass, 3 of 3
equiv          pass, 6 of 6
crossings      pass, 24 of 24
lvs            pass, 7 of 7
macros         pass, 19 of 19
parasitics     pass, 3 of 3
corners        pass, 14 of 14
power          pass, 8 of 8
electrical     fail, 19 of 20: every limit met; the failing item is the
               pending row ``udc:electrical``, which named nothing that
               fails and is removed since
slack          open, 48 of 54: setup -15.8 ps at SS in func and capture
               (20 endpoints), hold -10.9 ps at FF in func and capture (73),
               -8.5 ps at TT (1) and -14.4 ps at FF (75) in shift
=============  ==========================================================

Not ended: drc (103 of 188 windows), gatesim (all 48 runs on the
synthesized netlist and 47 of 48 on the final netlist passed, none failed,
one was running), rtl, clocks, ir, mutants and the groups that print after
them.

6.1 The whole sign-off run to its verdict (r16v)
------------------------------------------------

In the next session the whole sign-off run was made again on the same
final database and GDS, in the release clone brought to commit ba4825f,
whose changes since 09e854b are documents, ``signoff/pending`` and the
tree stage's scripts (e674f93), which the sign-off run does not read:
``signoff run signoff/udc.toml -j 10 --record --out build/signoff-r16v``
(signoff 1.6d), 22:11 to 00:28 UTC (2 h 17 min, peak 13.3 GB), with a flow
run and the trim trial (``eco_trim.rst``) beside it. Its verdict::

    SIGNOFF FAIL udc (not signed off): 23 passed; failed: drc, clocks; open: rtl, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The groups that had not ended in the first run:

=============  ==========================================================
Group          Result
=============  ==========================================================
power          pass, 8 of 8
exceptions     pass, 3 of 3
constrained    pass, 26 of 26
sdc            pass, 34 of 34
ir             pass, 2 of 2: VDD 1.95%, VSS 1.81% worst drop
routing        pass, 5 of 5
gatesim        pass, 24 of 24
mutants        pass, 2 of 2
goals          pass, 2 of 2
clocks         fail, 27 of 28: every clock item passes; the failing item
               is the pending row ``udc:clocks``, which names nothing that
               fails and is removed since
drc            fail, 3 of 6 on 188 of the die's 936 windows: M6.W.3 (74
               markers), M7.W.3 (8) and V1.S.2 (1); 104,702 markers in
               16 rules that stock blocks also break are not judged
rtl            open, 4 of 6: 14 of 406 outputs (``axi_wstrb[1]`` to
               ``[5]`` and 9 more) and 21 of 25,494 registers differ from
               the RTL, as in run r14 (section 8); run alone on the
               same database the check passes every item
               (``rtl_check_trace.rst``, section 7)
=============  ==========================================================

Every group that the first run had ended gave the same result again,
electrical now passing 19 of 19 without the stale row, and slack open on
the same six items with the same figures. The run wrote its figures to
``signoff.csv`` (``--record``).

The drc markers of M6.W.3 and M7.W.3 all sit on wires 0.064 um wide:
the trunk rule's double width, in the wrong-way jogs of the trunk nets
(vertical on M6, horizontal on M7). The technology LEF's width table for
M6 and M7 allows 0.032, 0.16, 0.288, 0.416 and 0.544 um, and the deck
forbids a wrong-way width that is an even multiple of the minimum. Run
r12, routed without the rule, passed drc. Commit 6e0bc6a keeps the rule's
double spacing at the minimum width; the extraction rules give these
layers one resistance at any width (section 4), so the tree's model does
not change. The single V1.S.2 marker, a corner-to-corner V1 spacing at
(31.9, 32.2) um, is not traced. No routed run has the new rule yet.

The pending row ``tie_fanout`` (one tie cell per constant pin since
commit 72dba24, its slews not yet measured on a routed database) is
removed: the electrical group's slew items pass on this routed database,
and the final netlist has no tie cell with more than one load pin.

Release 1.0 is therefore not signed off: drc fails on the trunk rule's
width, slack and the rtl check stay open.

7 Trials on run r16's placed database
=====================================

Two trials took run r16's ``5_place.odb`` through the tree stage and global
route with the stage scripts run directly (5 and 4 threads) from copies of
the work tree; their changes are those of the commit that follows this
record:

- r16t1: trunk repeaters. A root or hub load farther than 130 um from its
  driver is reached through evenly spaced BUFx24 SLVT repeaters on
  double-width nets (7 in the core's trunk, 1 in video-out's), and the test
  clock's branches are repeated every 130 um instead of every 400 um (2
  repeaters to the video-in controller).
- r16t2: the repeaters, and the tree stage's clock wire model at M7's
  extracted resistance (12.5 ohm per um) instead of half of it.

=============================================  ============  ============  ============
Figure                                         r16           r16t1         r16t2
=============================================  ============  ============  ============
Common insertion target, tree stage (ps)       308.7         333.8         353.8
Hold buffers at the tree stage                 11,039        10,718        11,852
Global route: setup, hold (ps)                 +0.05,        +0.01, +4.43  +0.01, +3.54
                                               -16.42
Rule off: setup, hold (ps)                     -36.9, -31.9  -10.5, -7.4   -7.9, -1.0
Rule off: core func insertion / skew (ps)      365.9 / 70.8  362.1 / 65.4  367.3 / 57.6
Rule off: video-in shift insertion (ps)        402.7         411.9         394.2
Rule off: video-out shift insertion (ps)       361.7         375.9         347.9
Global route: core func insertion / skew (ps)  332.3 / 54.6  338.3 / 50.1  359.7 / 70.3
Global route: video-in shift insertion (ps)    363.7         394.0         376.3
=============================================  ============  ============  ============

"Rule off" is the estimate of section 4 on each trial's global routes, which
came within 3 ps of the routed core insertion and 1 ps of the routed hold
on run r16. On that estimate the repeaters and the extracted wire model
took the hold left before detailed routing from -31.9 to -1.0 ps and the
core's skew from 70.8 to 57.6 ps, but not the insertion: the core stays at
about 367 ps and video-in in shift at 394 ps, so the common target of
350 ps is still missed. The tree stage's own balancing, now on the
extracted wire model, aims at 353.8 ps before any routed wire.

A detailed route of r16t2 at 4 threads, started beside run r16's ECO,
ended its first iteration with 33,184 violations after some 50 minutes and
was stopped in its second, when the two routers left 7 GB of the machine's
memory free, so that the release run's route kept its memory. No routed
figure of the trials exists.

8 The rtl check on the stage databases
======================================

Run r14's diagnostic sign-off run left the rtl check open on 14 outputs
(``axi_wstrb``) and 21 registers without a partner. To find the stage that
brings the difference, ``signoff run --only rtl`` (signoff 1.6d, 2 or 3
jobs, an output folder of its own each) ran on run r16's databases, with
``files.odb`` pointed at each in a scratch copy of the configuration; the
synthesized netlist was linked into a database of its own by OpenROAD.

===========================  ============================================
Database                     rtl check
===========================  ============================================
synthesized netlist          every item passes; 79 of 79,118 points rest
                             on 20,000 random cycles
``4_global_place.odb``       every item passes
``6_1_cts.odb``              every item passes
``6_cts.odb``                every item passes
===========================  ============================================

In each run the only failing item was the pending list's, since the row
``udc:rtl`` then names nothing that fails. Scan insertion, placement
repair, the trees and the tree stage's hold repair therefore keep the
netlist equal to the RTL. The rtl check on the final database did not end
before the sign-off run was stopped (section 6).

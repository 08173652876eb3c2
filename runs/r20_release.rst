=========================================
Run r20: Clean Make Signoff of Commit be5a5c8
=========================================

1 The run
=========

Run r20 is ``make signoff THREADS=8 ROUTE_THREADS=10 RUN=r20`` in a clean
clone of main at commit be5a5c8, with an empty build folder, on a new
machine (15 cores, 48 GB), started at 08:05 UTC on 23 December. Its flow is
that of run r19: the trunk repeaters and extracted wire model of commit
e674f93, the trunk rule at the minimum width of commit 6e0bc6a, and the
routed ECO judged in every mode of commits 2ac05fa and 7e37d75. The clone
was not brought forward during the run; the commits made on main while it
ran change documents and the project's diagnostics only.

The following table gives the steps and their times.

========================================  ==================================
Step                                      Time (UTC, 23 December)
========================================  ==================================
Synthesis                                 08:05 to 08:09
Floorplan, grid, global placement         to 08:28
Repair before the tree, placement         to 08:34
Tree stage (trunks, balancing, repair)    08:34 to 08:48
Global route with its repair rounds       to 09:07
Detailed route (10 threads)               09:08 to 09:36
Routed ECO: trim, delay cells             to 09:45
ECO route (10 threads)                    09:45 to 10:19
Trim again, final stage, GDS              to 10:26
Views, own checks, whole sign-off run     10:26 to 11:33
========================================  ==================================

2 Through global route
======================

Synthesis gave 105,525 cells (36,423 um2), the netlist of runs r13 to r19.
Every stage to global route gave run r18's figures (``r18_route.rst``): a
placed design area of 39,106 um2; at the tree stage 11,852 hold buffers and
setup -0.92 ps and hold -3.39 ps on its estimate; at global route setup
-0.38 ps and hold +4.50 ps in the flow SDC at SS and FF.

3 Where the core's insertion goes
=================================

``make clock-branches`` (``scripts/clock_branches.tcl``, commit 9da69c0,
run on this run's tree-stage databases in func at SS with the trunk wires at
12.5 ohm per um) lists each branch of a domain by its mean latency and
traces its latest sink back to the port. Before balancing
(``6_1_cts.odb``) the core's latest register is at 354.9 ps, after
balancing (``6_cts.odb``) at 354.8 ps, both in one branch: the clock gate
``_177846_`` (55 registers of ``u_hscale``, two leaf buffers), whose mean
of 353.6 ps lies 26 ps above the balancing's target and 13 ps above the
next branch. Its path, in ps of late arrival after balancing:

=========================================  ==============  ==========
Stage                                      Cell            Arrival
=========================================  ==============  ==========
Port to the controller's merge gate        ICGx4, OR2x6    54.7
Root buffer at (109, 5) um                 BUFx24          82.2
Two repeaters on 271 um to the hub         BUFx24          175.3
Hub at (265, 120) um                       BUFx24          223.3
Tap at (230, 108) um                       BUFx24          267.4
Branch head                                ICGx2           318.2
Leaf buffer, 22 um from the gate           BUFx16f         352.8
Register clock pin                                         354.8
=========================================  ==============  ==========

The head alone takes 49 ps, where the ICGx8DC heads of the neighbouring
branches take 32 to 46 ps. The next latest sinks are those of a branch near
the port that balancing raised past its target (``clock_tap_core_2``,
340.7 ps mean, 344.6 ps latest, four BUFx2 and one BUFx12f), since a
buffer is kept whenever it overshoots the target by less than the branch had
fallen short. Cell delay dominates: on the path above, the nine cells from the
controller's gate to the leaf buffer take 292.4 ps, the wires between them
53.5 ps, and the port with its driving cell 8.9 ps.

Video-in in shift (the same script, ``BRANCH_DOMAIN=vin BRANCH_MODE=shift``
on ``6_cts.odb``) reaches its controller's merge gate at 216.6 ps over the
test clock's branch from ``clk_test`` at x = 110 um to the controller at
(222, 156) um, with no balancing delay on it; its own tree then takes 145
ps on average, so its branch means lie at 350.4 to 361.1 ps and its latest
register, in a head-buffer branch spread down to y = 42 um, at 384.3 ps.

4 Detailed route
================

Ten threads, 24 min 50 s for the router's iterations (09:08 to 09:36 with
pin access and extraction), peak 19.7 GB: 33,071 violations after the
first iteration, none at the end. Wire: 952,478 um, 1,255,377 vias (run
r18, the same database through global route: 952,579 um, 1,254,717 vias;
the router's threads do not give the same wires twice).

5 The routed ECO
================

9_1, the trim on the routed database (worst slack in ps, endpoints that
miss in brackets): routed, setup +4.1 at SS in func and capture (run r18:
+6.1), hold -6.7 at FF in every mode (37 endpoints in func and capture, 40
in shift). Round 0 made 77 swaps for hold, round 1 made 2, round 2 none;
after it hold was +0.6 ps at FF in func and capture, -6.6 ps on 3
endpoints at FF in shift, +0.3 ps at TT in shift, and setup unchanged.

9_2 placed 10 delay cells, one in front of each of 10 hold endpoints below
the 2 ps target (the worst -6.6 ps, ``axi_awaddr[25]``'s scan input, as in
runs r18 and r19; two SRAM pins, ``u_vbank0`` ``wd_in[244]`` at +0.6 ps and
``u_vbank1`` ``addr_in[3]`` at +0.8 ps), none short of setup and none
skipped, with 19 nets to route.

9_eco routed the block again from its guides at ten threads: 28 min 27 s
of router iterations, peak 21.9 GB, 33,238 violations after the first
iteration and none at the end; 952,485 um of wire and 1,254,700 vias.
9_3, the trim on the new route, made 7 swaps for hold in its first round
and none in its second.

The following table gives the worst slack in ps (endpoints that miss) from
the trims' queries.

===============  ===========  ===========  =============  ===========
Mode and corner  Routed       After 9_1    After 9_eco    After 9_3
===============  ===========  ===========  =============  ===========
func SS setup    +4.1         +4.1         +3.1           +3.1
func FF hold     -6.7 (37)    +0.6         +1.6           +2.1
shift SS setup   +293.5       +293.5       +296.4         +296.4
shift TT hold    +0.3         +0.3         +6.0           +6.0
shift FF hold    -6.7 (40)    -6.6 (3)     +1.3           +1.3
capture SS setup +4.1         +4.1         +3.1           +3.1
capture FF hold  -6.7 (37)    +0.6         +1.6           +2.1
===============  ===========  ===========  =============  ===========

Hold at SS is +8.7 ps in every mode after 9_3. The final stage reported
setup +3.10 ps and hold +2.11 ps in the flow SDC at SS and FF, and a design
area of 40,827 um2.

6 Final database, views and the project's checks
================================================

The project's checks inside ``make signoff``, on the final database:

- Clock report (``r20_clock_report.txt``): every skew within 80 ps in every
  mode and corner (core 65.2 ps at SS); insertion misses 350 ps at SS for
  the core (353.0 ps in func and capture, 360.0 ps in shift, latest
  register ``u_out_fifo.storage[23][11]``) and for video-in in shift and
  capture (368.6 ps, latest ``scan_lockup_15_0``); every domain passes at
  FF. This is the only own check that fails, and it makes ``make signoff``
  end with an error.
- SLVT share 3.68% (4,456 of 121,162 logic cells); utilization 55.53%
  (40,826.6 um2 of cells, taps and macros over the L's core); IR feed
  points 39 on VDD and 44 on VSS, 9 and 4 bumps outside the L.
- Scan: 16 chains of 1,582 and 1,583 flops (25,318 flops, 4 lockup
  latches), flushed with random bits on the final netlist in 6,809 shift
  cycles (seed 1); the reset simulation and both OCC simulations (32
  captures each) pass.
- Views: the LEF, the six Liberty views (func, shift and capture at SS and
  FF, one session each), the mode SDCs, the netlists, the SPEF, the GDS and
  the pin order were built, and read back: ``PASS  LEF and Liberty views
  read back`` and ``PASS  GDS read back``.

The final database holds 130,943 placed instances (121,162 logic cells,
9,768 taps and endcaps, 13 macros) and 243,484 fillers and decaps.

7 Sign-off
==========

The whole sign-off run (``signoff run signoff/udc.toml -j 10 --record``,
signoff 1.6d) ran from 10:26 to 11:33 beside the views and the project's
checks. Its verdict::

    SIGNOFF OPEN udc (not signed off): 25 passed; open: rtl, drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every group passes but two, whose failing items stand under their pending
rows. The run wrote its figures to ``signoff.csv``: setup slack
+0.003099 ns, hold slack +0.001279 ns, 952,485 um of wire, 83.8 mW.

The following table gives the groups.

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
crossings      pass, 24 of 24
equiv          pass, 6 of 6
lvs            pass, 7 of 7
power          pass, 8 of 8
electrical     pass, 19 of 19
parasitics     pass, 3 of 3
slack          pass, 54 of 54
corners        pass, 14 of 14
ir             pass, 2 of 2: VDD 1.95%, VSS 1.81% worst drop
constrained    pass, 26 of 26
clocks         pass, 27 of 27
sdc            pass, 34 of 34
exceptions     pass, 3 of 3
macros         pass, 19 of 19
routing        pass, 5 of 5
gatesim        pass, 24 of 24
mutants        pass, 2 of 2
goals          pass, 2 of 2
drc            open, 3 of 4 on 188 of the die's 936 windows: one V1.S.2
               marker (V1 corner-to-corner spacing, 23 nm with a 5 nm M2
               end-cap) at (31.92, 32.23) um; 104,955 markers in 16 rules
               that stock blocks also break are not judged
rtl            open, 4 of 6: 14 of 406 outputs (``axi_wstrb[1]`` to
               ``[5]`` and 9 more) and 21 of 25,494 registers
               (``u_hscale.chroma_sum[22]`` and 20 more) differ
=============  ==========================================================

The M6.W.3 and M7.W.3 markers of release 1.0, on the trunk rule's double
width, are gone: the trunk rule at the minimum width (commit 6e0bc6a)
routes clean in that respect. The V1.S.2 marker stands where run r16v
had it, at (31.9, 32.2) um. A query of the final database around it
(a probe script, not kept) finds only filler cells under the marker, so
both vias are routed V1s; on run r16's database one of them was traced to
the clock tap net ``clock_tap_core_7_out``. The other was not traced: the
probe's wire walk stopped with a crash of the tool.

The rtl check was run again alone on the same final database,
``signoff run signoff/udc.toml --only rtl -j 1`` (12:09 to 12:17, 8 min 9
s): it passed 7 of 7 items, 42 of 79,118 points resting on 20,000 random
cycles. Run alone again with ten jobs, ``--only rtl -j 10`` (12:48 to
12:57), it passed 7 of 7 items too, with the same 42 points on random
cycles: the job count alone does not give the whole run's result. The
check's two results on one database, first seen on release
1.0 (``rtl_check_trace.rst``), therefore stand on this release too, and the
check run alone stands in for it.

8 A trial of the next clock attempt
===================================

Section 3 gives two causes for the core's insertion, and the following
changes to ``flow/scripts/clock_balance.tcl`` and ``cts_repair.tcl``
(commit bbd3f02, after the release) answer each:

- A branch later than the balancing's target by more than its tolerance
  (12 ps) gets the strongest clock gate, ``ICGx8DC``, where its head is a
  weaker one, kept only if the branch gets earlier. On this placement two
  branches qualified: ``_097763_`` went from 360.6 to 328.7 ps and
  ``_097873_`` from 343.1 to 322.1 ps (the balancing's own measure, the
  later of the functional and test clocks).
- After the stage's last legalization, each branch more than half the
  tolerance above its domain's target gives back chained balance buffers,
  next to its head first, while it stays within the tolerance below the
  target. Here it gave back 3 buffers in the core and none elsewhere.

An earlier form of the trial gave every clock gate with more than one leaf
buffer the ``ICGx8DC`` master and undid any balance buffer that overshot
the target by more than half the tolerance: the core's latest register
stayed at 354.4 ps, since the stronger gates loaded the taps and raised
the target by 5.5 ps, so that form was dropped.

The trial ran the tree stage (``make cts THREADS=4``) in a scratch clone
from this run's ``5_place.odb`` with its content stamps. The project's
clock report on its ``6_cts.odb`` (trunk wires at 12.5 ohm per um), against
this run's tree stage and final database, in ps at SS:

=========================  ===================  ===================  ==============
Domain, mode               Run r20, tree stage  Trial, tree stage    Run r20, final
=========================  ===================  ===================  ==============
core, func: latest / skew  354.8 / 55.3         341.9 / 42.4         353.0 / 65.2
core, shift: latest        361.7                348.8                360.0
video-in, shift: latest    384.3                384.3                368.6
=========================  ===================  ===================  ==============

The core's latest sink in the trial is an SRAM clock pin,
``u_vscale.u_vbank1.u_macro/clk``. The tree stage inserted 11,813 hold
buffers (run r20: 11,852) and ended at setup -0.92 ps and hold -3.39 ps, as
in run r20. On runs r19 and r20 the routed core came within 2 ps of the
tree stage's figure, so the routed core of the trial would land at about
340 to 344 ps in func and 347 to 351 ps in shift: within the limit in func,
at the limit in shift. This is an estimate, not a routed result.
Video-in does not change: its test clock branch (section 3) is the cause,
and the trial does not touch it.

9 What it shows
===============

Release 1.1 meets setup and hold in every mode and corner that sign-off
times, and every limit but the three open items: one drc marker, the rtl
check's two results and the clock insertion of the core and of video-in
in the test modes. The whole clean run took 3 h 28 min on a machine that
ran nothing else for most of it. The next clock attempt is the trial of
section 8 for the core, and for video-in a test clock branch that reaches
its controller sooner, or a smaller own tree below it.

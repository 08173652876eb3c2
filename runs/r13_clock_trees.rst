=======================================================
Run r13: Clock Trees Built by the Flow, to Global Route
=======================================================

1 The run
=========

Run r13 is a clean clone of main at commit 43192a6, built with ``make`` at
8 threads through the tree stage. It carries the RTL fixes of the settings
switch and the fabric reset in a commit, synthesis that keeps equal
registers apart, the fixed outline, the new power grid, the designed
``scan_enable`` tree, the video pins moved to the low ends of their edges
and the first version of the clock trees that the flow builds itself
(commit 9a4e865, refined by 2c6cec9 before the tree stage ran). Its
global-route stage was stopped, for the reason of section 3. The tree
stage and global route were then run again on run r13's placed database
with the stage scripts of commit 61d242c, outside ``make`` (run r13b,
section 4).

2 Through the tree stage
========================

The following table compares run r13 with run r12 up to the tree stage.
Setup and hold are the flow SDC's worst slack at SS and FF on placement
parasitics.

=================================  ======================  ======================
Figure                             Run r12                 Run r13
=================================  ======================  ======================
Cells synthesized                  104,570                 105,525
Synthesized area (um2)             36,330.5                36,423.3
After setup repair (ps)            0.00 at 39,167 um2      0.00 at 39,106 um2
Clock tree                         tree builder, branch    trunks, taps, heads
                                   and root balancing      and leaves by the
                                                           flow, 1,497 branch
                                                           buffers
Hold cells after the tree stage    10,591                  12,617
After the tree stage (ps)          setup -14.14,           setup -0.40,
                                   hold -17.76             hold -0.66
Design area (um2)                  \                       40,735
=================================  ======================  ======================

The project's clock report (``scripts/clock_report.tcl``, placement
parasitics, SS) on run r13's tree database gave the following latest
insertion per domain, in ps, before and after the branch balancing. Run
r12's final database is given for comparison, on its extracted parasitics.

==========  ===============  ==================  ================  ==================
Domain      r12 final, func  r13 before balance  r13 after, func   r13 after, shift
==========  ===============  ==================  ================  ==================
core        553.8            345.8               354.1             370.4
mem         480.8            231.4               237.2             311.1
vin         358.2            217.4               216.2             343.6
vout        381.6            207.5               209.2             323.8
fabric      455.8            181.1               186.4             306.3
==========  ===============  ==================  ================  ==================

The core's skew after balancing was 40.4 ps (run r12: 106.7 ps). The core's
latest register before balancing took 110.9 ps in the stage from a root
buffer that drove four hubs over long star wires, and an ICGx8DC drove 15
leaf buffers (76.6 fF, 107 ps of slew). Commit 346d975 gives each root
buffer two hubs and each head at most eight leaves, which took the core's
latest register on the same placed database to 324.3 ps in func and
340.4 ps in shift before balancing.

3 Global route stopped
======================

The first global route of the stage did not converge. After 50 iterations
the router began to drop the double-width rule net by net, each time with
another 50 iterations::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tap_core_24_out

The rule stood on every trunk net down to the tap nets, each a tap buffer
driving about eight heads among dense cells on M6 and M7 only. Trials of
five iterations on run r13's tree database separated the causes:

=====================================  ==========  ===============  ========
Trial                                  Iterations  Rules dropped    Overflow
=====================================  ==========  ===============  ========
Clock nets on M6 and M7, rule on taps  15          3 tap nets       0
Clock nets on M4 to M7, rule on taps   3           0                0
Clock nets on M6 and M7, no rule       3           0                0
M6 and M7, rule on roots and hubs      3           0                0
=====================================  ==========  ===============  ========

Commit 61d242c keeps the rule on the root and hub nets, the trunk proper,
and leaves the tap nets at single width.

4 Run r13b: tree stage and global route again
=============================================

Run r13b takes run r13's placed database (``5_place.odb``) through the tree
stage and global route with the stage scripts of commit 61d242c: two hubs
per root buffer, at most eight leaves per head, and the double-width rule
on the root and hub nets only. It ran the stage scripts directly, at 8
threads, and then the global-route stage once more at 10 threads with the
SPEF fix of commit 2d4fd53 (the first stopped at ``write_spef``), so it is
not a ``make`` run. Hold cells are counted by name in the databases.

=================================  ======================  ======================
Figure                             Run r12                 Run r13b
=================================  ======================  ======================
Hold cells after the tree stage    10,591                  11,071
After the tree stage (ps)          setup -14.14,           setup -1.19,
                                   hold -17.76             hold -2.08
Global route, first pass           -49.90 / -21.42 ps,     -40.50 / -21.62 ps,
                                   18.61% usage            17.24% usage,
                                                           no overflow
Repair at global route             1,723 hold buffers      158 buffers for 95
                                                           slew violations,
                                                           1,589 hold buffers
Global route, saved                -15.73 / -0.49 ps       -7.40 / -4.86 ps
                                   (TNS -0.16 ns)          (TNS -0.09 ns)
Hold cells after global route      12,314                  12,660
Design area (um2)                  41,442                  40,717
=================================  ======================  ======================

Hold at global route is the flow SDC's, which asks 30 ps on every crossing;
its worst endpoints are crossings short of that margin. In one incremental
reroute of the repair the router dropped the double-width rule of one hub
net (``clock_hub_core_7_out``, GRT-0273).

The following table gives the clock report on the saved global routes
(SPEF of the stage, 129 drivers unannotated, none on a clock net), latest
insertion per domain in ps with the skew in brackets.

========  ==============  ==============  ==============  ==============
Domain    func SS         shift SS        capture SS      shift FF
========  ==============  ==============  ==============  ==============
core      339.3 (52.2)    352.9 (50.4)    339.3 (52.2)    240.7 (42.2)
mem       249.2 (33.8)    325.9 (33.8)    249.2 (33.8)    215.0 (23.6)
vin       236.9 (40.5)    364.2 (49.1)    364.2 (49.1)    250.3 (38.8)
vout      231.7 (30.7)    347.9 (36.8)    347.9 (36.8)    228.8 (25.0)
fabric    216.6 (14.9)    317.1 (14.9)    317.1 (14.9)    206.6 (12.2)
========  ==============  ==============  ==============  ==============

A trial of the detailed router on run r13b's global-route database, two
iterations at 10 threads with the machine otherwise nearly idle, took
20 min 16 s and a resident set of at most 20.3 GB, and left 33,822
violations after iteration 0 and 4,169 after iteration 1 (run r12, 14
threads on a busy machine: 37,961 after 38 min and 4,838 after another
58 min, peak 45.7 GB over its seven iterations). Detailed routing is
therefore pinned at 10 threads (commit 1a0ac81).

Every domain meets 350 ps and 80 ps in func, and every domain at FF. In
shift the core misses by 2.9 ps, its latest sink a lockup latch on a branch
that the balancing had raised by five buffers, and video-in misses by 14.2 ps
in shift and capture. Its five taps sat behind a hub only because a root
drove two hubs, and the core's test path was 13.6 ps longer than its
functional one, since the clk_test port's net drove four branch roots
besides the core's test gate. Commit a2b87be lets a domain's root drive up
to six taps without a hub and hangs the branch roots on one buffer at the
pin (run r13c, section 5).

5 Run r13c
==========

Run r13c repeats run r13b's tree stage and global route on the same placed
database with the scripts of commit a2b87be, run directly at 5 threads.
Video-in's and fabric's roots drive their five and three taps without a
hub, and the test branch roots hang on one buffer at the clk_test pin.

The following table gives the clock report, latest insertion per domain in
ps with the skew in brackets, after the tree stage's balancing (placement
parasitics) and on the saved global routes (the stage's SPEF).

========  =============  =============  ===========  ===========  ===========
Domain    func SS, tree  shift SS, tree func SS, GR  shift SS, GR shift FF, GR
========  =============  =============  ===========  ===========  ===========
core      324.2 (47.0)   323.7 (47.0)   339.1 (52.0) 336.8 (51.1) 229.7 (39.9)
mem       237.2 (33.3)   317.0 (33.3)   249.1 (33.8) 332.8 (33.8) 223.4 (23.5)
vin       191.2 (32.6)   326.8 (42.3)   207.6 (33.9) 346.8 (47.0) 240.0 (33.5)
vout      209.3 (24.5)   306.9 (31.8)   231.6 (30.5) 331.7 (38.1) 221.7 (24.8)
fabric    186.3 (14.7)   312.0 (14.7)   194.7 (13.6) 325.0 (13.6) 214.3 (11.9)
========  =============  =============  ===========  ===========  ===========

On the global routes every domain meets 350 ps of insertion and 80 ps of
skew in func, shift and capture at SS and FF; capture equals shift for the
slow domains and func for core and mem. The margin to the limit is 3.2 ps in
the worst case (video-in in shift and capture), against the 30 ps that the
stage budget keeps for routed wire, so detailed routing decides it.

The report itself failed, however, in every mode at SS: besides the five
domains it judged a group ``test`` of the two controllers' ``scan_enable``
samplers on the test clock (``u_occ_core.shift_sampled`` at 8.3 ps and
``u_occ_mem.shift_sampled`` at 109.4 ps, 97.3 ps apart; 63.5 ps at FF,
``runs/r13c_clock_report.txt``). The two samplers exchange no data. Since
commit d339169 the report groups each controller's test-clock registers by
controller (``core_test``, ``mem_test``), as it groups their PLL-clock
registers.

The tree stage inserted 10,155 hold buffers (11,741 hold cells after global
route, run r12: 12,314), and 1,087 balance buffers on branches. Global route
had no overflow (17.22%), repaired 94 slew violations with 160 buffers and
inserted 1,586 hold buffers. Setup ended at -110.38 ps (TNS -0.18 ns) and
hold at -4.65 ps. The setup miss is one vertical-scaler mux output
(``_117373_``, AO222x2) whose load lies 45 um away, but which carried
46.5 fF after the last incremental reroute, the one after the hold round,
and so had 383.8 ps of slew; in run r13b, on the same placement, setup
ended at -7.40 ps. Commit 9b314ab adds a last setup round after the hold
round, which keeps the hold buffers (run r13d, section 6).

6 Run r13d
==========

Run r13d takes run r13c's tree database (``6_cts.odb``) through the
global-route stage of commit 9b314ab, run directly at 10 threads. The
stage is unchanged up to its hold round (no overflow, 94 slew violations,
1,586 hold buffers, the same rule dropped on ``clock_hub_core_7_out``), and
its last setup round resized 40 cells and swapped 5 pins:

=================================  ======================  ======================
Figure                             Run r13c                Run r13d
=================================  ======================  ======================
Setup, saved (ps)                  -110.38 (TNS -0.18 ns)  +0.05 (TNS 0)
Hold, saved (ps)                   -4.65                   -4.65
Design area (um2)                  40,650                  40,650
=================================  ======================  ======================

The clock trees are those of run r13c, whose clock report on the global
routes has every domain within its limits in every mode at SS and FF (the
report's mixed ``test`` group failed, section 5). Detailed routing, the ECO and the
whole sign-off run have not been made on these trees. The next run is a
clean ``make signoff`` of main, which carries every change of this record.

7 What was not run
==================

No database with the new trees has been routed in detail beyond the two
iterations of section 4, so the clock, hold, slew and IR figures of a
routed database, and the ECO's delay cells on such a database, are still
to come. signoff's ir group cannot run on a global-route database (its
extraction found no routed net), so the drop of the new grid rests on run
r12's database with the grid rebuilt (``ir_grid.rst``).

================================================
Run r11: The Whole Flow from a Clean Checkout
================================================

Run r11 is the first run that built the design with ``make`` from a clean
checkout through synthesis, placement, the trees, global and detailed
routing, the ECO, the final database, the GDS and the hand-off views, with
no database taken over from an earlier run.

1 The run
=========

The run started in a fresh clone of commit abc34f1 with ``make
global_route THREADS=8``, followed by ``make route`` and ``make eco final
gds`` at ``THREADS=14`` and ``make -j3 views THREADS=4``. Before the ECO
stage the clone was moved to commit db1f1a3, which changes only the ECO
stage's scripts, CI and documents, so the content stamps of every earlier
stage stayed as they were.

The first ECO database lost the wires of 1,594 nets (section 4). The ECO,
final and GDS stages were then made again with the ECO scripts of commit
66b28b9 over db1f1a3, and the crossing entries of the commit that records
this run. The later design changes on main (the vertical scaler's bank-mask
select, commit be9a9cd, and the test clock buffers of the tree stage, commit
d9013f4) are not in run r11. ``make`` on main therefore does not rebuild
this run's stages from synthesis to detailed routing as they are here.

2 Through global route
======================

Every stage up to global route repeated run r10 exactly, which shows the
flow is deterministic at fixed thread counts:

==========================  ====================
Figure                      r10 and r11
==========================  ====================
Synthesized cells           107,814
Synthesized area            36,517 um2
Setup after placement       +0.05 ps
Hold buffers at the tree    7,940
Setup after the tree        -38.5 ps
Global route overflow       0 (19.79% of resources)
Setup at global route       -120.9 ps, TNS -11.81 ns
Hold at global route        -20.4 ps
==========================  ====================

(Flow SDC, SS and FF together.) Each scan_in port drives one buffer in the
global-route database.

3 Detailed route
================

Detailed routing with 14 threads took 2 h 58 min and ended with no
violation, at a peak of 44.6 GB:

    iteration   0       1      2      3    4   5   6   7
    violations  37,316  4,942  3,216  88   5   4   4   0

The routed database has 1,075,346 um of wire and 1,356,362 vias.

4 ECO
=====

On the routed SPEF the flow SDC gave setup -152.8 ps on 406 endpoints and
hold -32.5 ps on 448 endpoints at SS and FF. Routing cost 32 ps of setup
against global route at the same bank-select path.

The ECO stage now swaps cell flavours only (commit db1f1a3). It first made
376 cells one flavour slower on failing hold paths, then repair_timing
swapped 145 cells to faster flavours for setup. On the routed SPEF, read
again after the swaps, the result was::

    ECO: 521 flavour swaps (376 for hold); slack after: setup 0.2 ps on 0 endpoints, hold -32.5 ps on 93 endpoints

The first ECO database, however, had lost the wires of every net on a
swapped cell. signoff's lvs check found 1,594 of 130,614 nets open, and the
clock report found 150 clock nets with no parasitics in the final SPEF. A
count of signal nets without a wire gave 0 in ``8_route.odb`` and 1,594 in
``9_eco.odb``. odb's swapMaster on a database read with no tool attached
keeps the wires, so the stage now decides the swaps in its timing session
and makes them again on a fresh read of the routed database, which it
saves only if no net has lost its wire (commit 66b28b9).

With the swaps saved on the untouched copy, the stage reported::

    ECO: 521 flavour swaps (376 for hold), 0 signal nets without wires; slack after: setup 0.2 ps on 0 endpoints, hold -32.5 ps on 93 endpoints

The same count of nets without a wire, run once on the first final
database against ``8_route.odb``, refused it (1,594 against 0), which is the
stage's new check failing on a bad input. The hold paths left need delay
cells, which the stage does not add, since every added cell needs routing.

5 Final database, GDS and checks
================================

The final stage's report (flow SDC, SS and FF, its own extraction) gave
setup +0.22 ps and hold -32.50 ps, with 123 pins over the 320 ps slew limit.
The worst of those are the BUFx2 port buffers of constant AXI outputs
(``axi_araddr[6]`` at 440.8 ps) and the INVx1 cells in front of output port
buffers.

The following table gives the mode SDCs on the final database and SPEF, one
mode and corner per OpenSTA session. These figures are the project's own
run, not signoff's slack check:

=======  ======  =============  ================================
Mode     Corner  Setup (ps)     Hold (ps)
=======  ======  =============  ================================
func     SS      +0.2           -10.7 on 4 endpoints
func     FF      +346.4         -14.2 on 62 endpoints
capture  SS      +0.2           -10.7 on 4 endpoints
capture  FF      +346.4         -14.2 on 76 endpoints
shift    SS      +4.7           -56.7 on 100 endpoints
shift    FF      +231.5         -45.3 on 210 endpoints
=======  ======  =============  ================================

signoff ran on the final GDS and netlist with ``--only`` and its own
``--out`` for each group:

==========  ====================================================
Group       Result
==========  ====================================================
lvs         7 of 7 items passed (the first final GDS: 1,594 open
            nets, section 4)
crossings   24 of 24 items passed with the pointer names of this
            netlist. Before that, 21 of 24: synthesis keeps the top
            bit of two read pointers under the binary name, and the
            three field FIFOs no longer had such a bit
structure   7 of 7
equiv       6 of 6
placement   4 of 4
macros      19 of 19
==========  ====================================================

The structure, equiv, placement and macros groups ran on the first final
database, whose cells and placement equal those of the second.

The project's own checks on the final database: utilization 56.53% of the
L's core of 73,939.5 um2 (die 351.162 x 252.180 um), SLVT 6.03% of 129,307
logic cells, both OCC simulations and the reset simulation pass, and the
feed points lie on their own straps. The clock report misses insertion in
every domain (343.8 to 543.5 ps at SS in func, 490.4 to 667.5 ps in shift)
and skew for core (84.6 ps in func, 91.0 ps in shift, at a scan lockup
latch), as ``r11_clock_report.txt`` gives in full (written by ``make
clock-report``). The scan shift simulation passes through all 16 chains of 1,572 and
1,573 flops on the final netlist (6,767 shift cycles, seed 1).

6 Not done
==========

The whole sign-off run was not made on run r11, since detailed routing
left too little of the session for its 2 h 41 min. Only the groups named
above ran, each with ``--only`` and its own ``--out``. The rtl, gatesim,
routing, drc, ir, slack, clocks and electrical groups were not run on it.

=======================================================
Run r12: Placement That Reads the Pins, Repair at Route
=======================================================

1 The run
=========

Run r12 is a clean clone of main built with ``make``, 8 threads up to and
including global route. Synthesis to the tree stage ran from commit 4036628,
which holds everything that run r11's whole sign-off run called for before
global route: the bank-mask select (be9a9cd), the tree stage's test-clock
buffers (d9013f4), global placement without -skip_io (3710373), the
test-clock port budgets in the flow SDC (28134bb) and the final stage's
supply connection (4036628). The clone was brought to commit 893a247 while
the tree stage ran, before the global-route stage started, so that stage
ran with its repair on the global routes; the content stamps of the earlier
stages did not change. It shared the machine with run r11's whole sign-off
run and a CI run, so its times are not those of a quiet machine.

2 Through global route
======================

=============================  ======================  ======================
Figure                         Run r11                 Run r12
=============================  ======================  ======================
Cells synthesized              107,814                 104,570
Synthesized area (um2)         36,517.3                36,330.5
Global placement               -skip_io, no timing-    two timing-driven
                               driven iteration        iterations, 30 min
Setup after resize (ps)        -525.65 (TNS -44.8 ns)  -198.65 (TNS -27.3 ns)
Setup after repair (ps)        +0.05 at 39,671 um2     0.00 at 39,167 um2
Hold buffers at the tree       7,940                   4,170
After the tree (ps)            setup -38.47,           setup -14.14,
                               hold -57.74             hold -17.76
Global route, first pass       -120.92 / -20.4 ps,     -49.90 / -21.42 ps,
                               19.79% usage, 5 min     18.61% usage, 42 s
Repair at global route         none                    45 buffers for 30 slew
                                                       violations; setup
                                                       +0.12 ps (379 resizes,
                                                       297 flavour swaps, 12
                                                       buffers); 1,723 hold
                                                       buffers for 1,591
                                                       endpoints
Global route, saved            -120.92 / -20.4 ps      -15.73 / -0.49 ps
                                                       (TNS -0.16 ns)
Design area (um2)              41,798                  41,442
Overflow                       0                       0 in the first pass;
                                                       the incremental
                                                       reroutes printed no
                                                       congestion
=============================  ======================  ======================

Setup and hold are worst slack at SS and FF with the flow SDC on each stage's
own parasitics.

3 Detailed route
================

``make route THREADS=14`` with the machine to itself but for one-thread
trials: no violation after 7 iterations (37,961, 4,838, 3,268, 112, 7, 1,
0), 2 h 36 min 47 s, peak memory 45.7 GB, 1,022,064 um of wire and
1,329,113 vias (run r11: 8 iterations, 2 h 58 min, 44.6 GB, 1,075,346 um,
1,356,362 vias).

4 ECO and final database
========================

The ECO stage timed the routed database with the flow SDC at SS and FF:
setup +3.1 ps with no failing endpoint, hold -33.8 ps on 96 endpoints (run
r11: setup -152.8 ps on 406 endpoints, hold -32.5 ps on 448). Its hold pass
made 93 cells one flavour slower, which left hold at -14.4 ps on 18
endpoints; setup repair found nothing to do. No signal net lost its wire.

The final stage's report (flow SDC, SS and FF, extracted parasitics read for
each corner): setup +3.08 ps, hold -14.39 ps, design area 41,442 um2, and 9
pins over the 320 ps slew limit at SS, the worst 335.3 ps at ``wire1155/A``
and the scan-enable pins of vertical scaler word registers (run r11: 123
pins, worst 440.8 ps).

5 Own checks on the final database
==================================

``make -k -j3 measure-all netlist-sims THREADS=2`` on run r12's final
database and netlist:

- Outline: die 350.352 x 251.370 um (88,068.0 um2), smaller than run r11's
  since the floorplan sizes the die from the synthesized area; the L's core
  73,517.9 um2; utilization 56.37% (41,441.7 um2 of cells, taps and macros;
  124,424 logic cells, 9,768 taps and endcaps, 13 macros).
- SLVT: 6.46% of logic cells (8,040 of 124,424), 7.80% of their area.
- IR feed points: 39 on VDD and 44 on VSS, all on their own M9 straps;
  ``signoff/udc.power.toml`` was written again by ``make ir-sources`` for
  this die.
- Reset simulation and both OCC simulations pass.
- Clock report (``r12_clock_report.txt``, written by ``make
  clock-report``): insertion misses 350 ps in every domain but the
  controllers' own flops, 358.2 to 553.8 ps at SS in func (run r11: 446.6 to
  543.5) and 511.9 to 554.8 ps in shift (run r11: 609.3 to 667.5); skew
  misses 80 ps only for core, 106.7 ps in func and 103.9 ps in shift at SS
  (in func the latest sink is a scan lockup latch and the earliest a
  coefficient-store register; run r11: 84.6 and 91.0 ps).
- Scan shift simulation: passes through all 16 chains of 1,573 and 1,574
  flops on the final netlist (6,771 shift cycles, seed 1).

6 Whole sign-off run
====================

``signoff run signoff/udc.toml -j 12 --record --out build/signoff-full``
ran to its verdict on run r12's final database, netlist, SPEF and GDS, every
mode at SS, TT and FF, with the sign-off configuration of commit 35e2400
and the feed points that ``make ir-sources`` wrote for this die. signoff
1.6d took 1 h 04 min, with the own checks of section 5 on the machine too.
The verdict line was::

    SIGNOFF FAIL udc (not signed off): 21 passed; failed: grid; open: rtl,
    ir, slack, clocks, electrical; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

grid passed all its items and failed only on its open row, which run r11's
whole run had called for and which is now removed. ``runs/signoff.csv``
holds the figures that ``--record`` wrote: setup slack +3.1 ps, hold slack
-14.4 ps, 88.2 mW, 1,022,060 um of wire, 186,041 timed endpoints, 80
exceptions, 104,557 cells synthesized.

=============  ======  ===========================================================
Group          Items   Result
=============  ======  ===========================================================
18 groups      all     pass: size, placement, structure, design, bench,
                       coverage, crossings, lvs, equiv, power, parasitics,
                       corners, constrained, exceptions, sdc, macros, mutants
                       and goals
routing        5/5     pass
gatesim        24/24   pass
drc            3/3     pass
grid           7/8     every grid item passes; fails only on the stale row
slack          47/54   setup met in every mode and corner; hold -1.3 ps at FF in
                       func on one endpoint, and in shift and capture -10.1 ps
                       (SS), -13.1 ps (TT), -14.4 ps (FF) on 12 to 18 endpoints,
                       all the Gray count ``u_vin.dropped_gray`` into the first
                       stage of its synchronizer in the register file
electrical     10/19   8 pins over the 320 ps slew limit at SS, 4 at TT, 10 at
                       FF, the worst ``wire1155/A`` at 331.5 ps
clocks         24/27   clock slew 74.4 ps at TT at ``u_reset_vin.stage[0]``, 2 of
                       25,193 pins over 60 ps, in every mode
ir             0/2     VDD 4.15% and VSS 3.87% against 3%, at the southeast ring
                       buffer SRAM (the limit as counted misstates the
                       requirement, see ``udc:ir``)
rtl            4/6     14 of 406 outputs and 2,547 of 25,340 registers' next
                       states differ from the RTL or have no partner
=============  ======  ===========================================================

Against run r11's whole run: slack from 44 to 47 items (shift setup now
met; the worst hold from -42.5 ps to -14.4 ps, and 202 shift endpoints at FF
to 18), electrical from 123 slew pins at SS to 8, clocks from 52 pins over
60 ps (158.8 ps) to 2 (74.4 ps); grid's items, routing, drc and gatesim
pass, and ir computes the drop again.

==================================================
Run r8: Clock Trees Rebuilt and First Routed Pass
==================================================

Run r8 ran the whole flow in a clean checkout of commit 1bcde34's RTL with the
flow of commits b8f72fc, 3ef558e and 4c3b344: synthesis through placement and
the clock tree from the first two, global routing (and everything after it)
from the third, whose only change is the layer adjustment of global routing.
Threads were pinned at 4 up to global routing and 14 for detailed routing.

1 Synthesis and placement
=========================

Synthesis gave 106,466 cells (36,433 um2). The floorplan inserted 4,746
endcaps and 3,004 tap cells. The stitch gave 16 chains of 1,574 and 1,575
flops (25,187 scan flops) with four lockup latches, as in r6. After setup
repair at placement the func and capture SDCs gave +0.70 ps of setup slack
and +13.21 ps of hold slack (placement parasitics, ideal clocks), at a design
area of 39,582 um2.

2 Clock trees
=============

The tree was built with ``-no_insertion_delay``, with every clock gate as
ICGx2 SLVT and the controllers' gates and merge gates as ICGx4 and OR2x6 SLVT,
fixed at their pins (396 cells changed). No delay chain was found in front of
the controllers' own flops.

The scan links were regrouped by clock leaf (15,937 links moved), and
``clock_balance.tcl`` then delayed the early branches of each domain, now
with the free registers of each leaf as branches of their own::

    core_clk    578 branches,  575 delayed, latest mean 685.8 ps
    mem_clk      88 branches,   85 delayed, latest mean 464.3 ps
    Balance buffers on branches: 3778
    Common insertion target 684.0 ps
    Balance buffers on mem_clk: 10, vin_clk: 8, vout_clk: 9, fabric_clk: 12

These means are the later of the functional and test clock arrivals at SS on
placement parasitics, with the 5% derate; the test clock's path to a
controller is some 120 ps longer than the functional one. On run r7's
placement the same cells without the tree builder's padding had given a core
path from ``clk_core`` to the merge gate's output of 94 ps against 316 ps,
and a mean core arrival of 666 ps against 892 ps before root balancing.

Setup repair after the tree started from 440 failing endpoints and left one,
the memory controller's falling-edge ``scan_enable`` sampler at -73.8 ps.
Hold repair started from 17,497 failing endpoints (worst -129.6 ps, at the
video-in pin registers) and inserted 21,090 hold buffers before it stopped at
its limit with -87.6 ps (RSZ-0064). After legalization the stage reported
setup WNS -20.6 ps (TNS -23 ps) and hold WNS -90.9 ps at a design area of
42,521 um2 (50%).

The project's own measurements on this tree database (parasitics estimated
from placement, since no routed SPEF exists yet; ``runs/r8_clock_report.txt``
holds the whole clock report):

- Skew is within 80 ps in every domain, mode and corner: at most 73.9 ps
  (``vout`` in shift at SS), against 207 ps in run r6.
- Insertion still misses 350 ps: at SS 410 to 594 ps in func and capture and
  573 to 747 ps in shift, where the test clock's longer path counts; at FF
  273 to 385 ps in func (fabric, mem and vin pass) and 390 to 490 ps in shift.
  Run r6 gave 566 to 1,077 ps.
- SLVT is 5.95% of the logic cells (8,227 of 138,341), against 35%.
- Utilization over the L's core is 57.65% (cells, taps and macros,
  42,521 um2), in a die of 350.784 x 251.910 um.

The netlist simulations ran on a netlist written from this tree database
(taps left out), since the new clock cells and the regrouped chains are in
it: both OCC simulations passed (32 captures each, first pulse at most 14.1
and 15.6 ns after ``scan_enable`` falls), the four-state reset simulation
passed, and the scan shift simulation passed through all 16 chains (lengths
1,574 and 1,575, 6,775 shift cycles, seed 1).

3 Global route
==============

With a quarter of each layer held back, global routing still had overflow
after 26 of its 50 extra iterations, some 30 minutes in, and was stopped.
With 15% held back (commit 4c3b344) it routed with no overflow after six
extra iterations in four minutes::

    Total         10040853       1860418           18.53%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1310513 um

On global-route parasitics the implementation SDC gave setup WNS -47.1 ps
(TNS -6.08 ns) and hold WNS -107.9 ps at SS and FF.

4 Detailed route, first attempt
===============================

Detailed routing with 14 threads passed the fifth vertical bank's pin edge,
which had stopped runs r6 and r7, but stopped at the end of the first
iteration with DRT-0255 on 11 nets at the line bank's pin edge, all in the
routing boxes starting at x = 315.21 um, about 40 minutes in::

    [ERROR DRT-0255] Maze Route cannot find path of net u_deint.bank_rdata\[3\] in worker of routeBox ( 315210 63840 ) ( 319200 67830 ).
    [ERROR DRT-0255] Maze Route cannot find path of net net9034 in worker of routeBox ( 315210 143640 ) ( 319200 147630 ).

Run r7 had routed that edge, so the offset of a pin edge inside the router's
boxes, which commit b8f72fc changed for the fifth bank, is not the cause by
itself. What the failing edges share is the 256x256 SRAM's pin pattern: its
24 nm M4 pins lie off the M4 tracks (6 nm at the vertical banks, 36 nm at
the line bank) and 24 nm in front of the macro's own M4 supply stripes, so
each pin needs a jog right at the edge, and the nets that fail enter their
box on M4 one routing cell before the pin. Commit 71f5291 moves each SRAM by
at most half a track pitch in y before global routing so that its pins lie
on tracks (9 of the 13 moved, by 6 to 18 nm), and global and detailed
routing were run again from the tree database.

5 Detailed route, second attempt
================================

With the SRAMs moved onto the M4 tracks (9 of 13, by 6 to 18 nm; commit
71f5291), global routing again had no overflow after six extra iterations
(18.53% of the resources; setup WNS -49.1 ps, TNS -3.23 ns, hold WNS
-107.9 ps at SS and FF). Detailed routing with 14 threads then completed its
first iteration in 46 minutes with no DRT-0255 at any SRAM edge, the first
run to do so. It left 43,110 violations, most of them on M2, where the hold
buffers and the cells' pins crowd the lowest routing layer::

    [INFO DRT-0199]   Number of violations = 43110.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    486      0    367      0     35      0      6      0
    EOL                  0   2198      0    482      0    244      0     13      0      3      0      0
    Metal Spacing      229   1095      0   3000      0    817      0    261      0     27      0      0
    Recheck             21   6755      0   4264      0   1038      0    194      0     30      0      3
    Short                0   4200    138   1311     33    651     46    277     10    104      4      5
    eolKeepOut           0  11730      0   1663      0   1239      0    111      0     18      0      0
    Total wire length = 1070515 um.

The second iteration reached a fifth of its boxes in 17 minutes and 30% in
21 minutes (32,278 violations), with the router at 44.3 GB of the machine's
47 GB. With tens of thousands of violations left the route needed several
more such iterations, and the final database, GDS, views and the whole
sign-off run after it, so the run was stopped there, 67 minutes into
detailed routing.

6 What r8 leaves for the next run
=================================

- The SRAM edge fault is gone from the first iteration; whether the route
  converges is open. The next run starts detailed routing early and lets it
  run to the end.
- Most violations sit on M2 (eolKeepOut, shorts, end-of-line and rechecks).
  The block carries 21,090 hold buffers and 3,778 balance buffers at 57.65%
  utilization of the L, and 15% instead of 25% of each layer was held back
  in global routing to remove overflow. Fewer hold buffers (the video-in and
  scan paths' budgets), or room at M2 by a layer-specific adjustment, are the
  causes to work on; neither was tried in r8.
- Insertion is still 410 to 594 ps at SS in func against 350 ps, set by the
  depth of the domain tree above each clock gate's own branch.
- Of the 21,162 hold buffers in the tree database, 10,858 drive a scan flop's
  SI pin directly and 2,275 drive another hold buffer, against 1,891 at SRAM
  inputs, 1,532 at D pins and 4,605 at other logic (counted by what each
  buffer's output net drives). The scan links, already grouped by clock leaf,
  carry most of them. A repeat of the repair stage on r8's tree database
  with a hold margin of 5 ps instead of 15 (commit 401012f) flagged 5,549 endpoints instead of 17,497 and repaired all
  of them with 11,403 buffers, leaving -5.07 ps after legalization (against
  21,090 buffers and -90.9 ps), at a design area of 41,816 um2 against
  42,521; setup was unchanged at -20.6 ps. The next run takes that margin.
  Routed globally with the committed script (15% held back), that database
  had no overflow after six extra iterations (18.36% of the resources,
  1,293,740 um of wire, 1,092,770 vias against 1,141,673), with setup WNS
  -39.3 ps (TNS -4.90 ns) and hold WNS -20.4 ps at SS and FF, against
  -49.1 ps and -107.9 ps. With a quarter held back it still had overflow
  after 12 extra iterations and was stopped, so the fewer hold buffers alone
  do not bring back the platform's adjustment.


===========================================================
Run r21: Re-layout of the Port Mends, Clean Make Signoff
===========================================================

1 The run
=========

Run r21 is ``make signoff THREADS=12 ROUTE_THREADS=14 SIGNOFF_JOBS=11
RUN=r21`` in a clean clone of main at commit 98eeb02, with an empty build
folder, started at 03:55 UTC on 24 December on an otherwise idle machine (15
cores, 48 GB). During the run the clone was brought forward to commit
ddb276a, which adds two rows to ``signoff/pending`` and changes no input of
any stage. Its flow is that of release 1.1 (run r20) with the tree stage of
commit bbd3f02 (a stronger clock gate on a late branch and balance buffers
given back after legalization) and the mode SDCs that time ``rst_fabric_n``
as an AHB input.

The following table gives the steps and their times.

========================================  ==================================
Step                                      Time (UTC, 24 December)
========================================  ==================================
Synthesis                                 03:55 to 03:59
Floorplan, grid, global placement         to 04:22
Repair before the tree, placement         to 04:30
Tree stage (trunks, balancing, repair)    04:30 to 04:46
Global route with its repair rounds       to 05:18
Detailed route (14 threads)               05:20 to 05:50
Routed ECO: trim, delay cells             to 06:02
ECO route (14 threads)                    06:02 to 06:38
Trim again, final stage, GDS              to 06:49
Views, own checks, whole sign-off run     06:49 to 08:15
========================================  ==================================

2 What the run carries
======================

Commits 97aaf3b to ddb276a mend the defects seen at the ports of release
1.1, each with a case in the top-level bench that fails on release 1.1's
RTL (commit 97aaf3b, the locked limits aside) and passes on the run's RTL,
except where the table says otherwise. The following table gives each mend,
its bench case and the two results. "Before" is the bench run on release
1.1's RTL with the new case, "after" the bench run on commit 98eeb02
(``signoff run signoff/udc.toml --only bench``, 19 of 20 items).

=========================================  ==============  ======================================  ==================
Mend                                       Bench run       Before                                  After
=========================================  ==============  ======================================  ==================
Output frames matched to raster frames     drift           first enable 20.1 ns after a frame      pass
by input frame number (first enable                        start: frame 38's raster frame shows
just after a frame start, enable off                       frame 37, FLAGS 0x01; enable off and
and on)                                                    on: first frame bars, FLAGS 0x01
Video-out reset alone                      reset_vout      240 of 256 pixels differ in two         pass
                                                           frames after each release
Input frame periods without input          underflow       every frame bars from input frame 18    pass
Return from a set with no active video;    illegal         9 active lines for 8, then bars;        pass
the vout load point of a second commit                     COMMIT[0] read 0 3,735 ns after GO,
                                                           line period 64 clocks for 48
Direct form ending its outputs before      hscale          bars from frame 24 on, errors=202       pass
its line
A new set's first frame framed with        wide            line 1 of the first field wrong in      pass
its own sizes                                              buffer 0, errors=10
Coefficient write refused by a core        reset_core      ERROR with the new word in the bank     pass
reset                                                      (trials 1 to 10)
COMMIT[4] through a reload                 reset_core      0x00 read between 0x03 and 0x10         pass
Two-cycle core reset                       reset_core      2 of 8 first frames wrong               pass
Two-cycle memory reset                     reset_mem       passes (not seen failing)               pass
Field cut by an input overflow             vscale          every field from 43 on shifted in       fails, errors=67
                                                           DRAM and bars, errors=113               (section 8)
=========================================  ==============  ======================================  ==================

The two-cycle memory reset case does not fail on release 1.1's RTL in a
zero-delay simulation, because the core side sees the memory domain's
internal reset at two or three core edges there; it stays in as a check of
the specified behaviour. The unit benches add a failing-before case for
the FIFO flush on a two-cycle reset (``udc_async_fifo_tb``, 58 and 1,866
errors before), the cut field in the write stream (``udc_field_streams_tb``,
21,094 errors before), the scale order (9 errors before), the unpack
framing (251 errors before), the register file's write outcome and COMMIT[4]
(``udc_regs_tb``), and the frame matching in video out (``udc_vout_tb``, 8
errors before, run against the old module behind a port adapter).

Two mends cannot show in a zero-delay simulation. DROPPED now holds its
Gray count through a video-in reset and clears at the release, and the
fabric reads 0 until two cycles after it sees the release, so a read gives
the old count or 0 within the crossing's bound of one fabric period.
``rst_fabric_n`` is timed in every mode SDC as the AHB input it is, 0 to
2.0 ns against the fabric clock's mean arrival in func and its hold kept.
The run's sign-off timing is the evidence for both (section 6).

3 Through global route
======================

Synthesis gave 106,305 cells (36,532 um2), 780 cells more than release
1.1's netlist. Placement left a design area of 39,238 um2 with setup met in
the flow SDC. The tree stage inserted 12,560 hold buffers (release 1.1:
11,852) and ended at setup -0.34 ps and hold -6.28 ps on its estimate. Its
log gives the test branches' latest sinks at the tree stage as 344.3 ps for
the core and 361.2 ps for video-in.

Global route ended with no overflow on any layer (17.34% of the resources
used) after its repair rounds, which inserted 1,337 and 32 hold buffers
and left setup +0.04 ps and hold +5.01 ps in the flow SDC at SS and FF and
a design area of 41,032 um2. The worst hold endpoint before those rounds was
the first stage of an input FIFO pointer synchronizer
(``u_in_fifo.g_pointer_sync[3].u_rd_pointer.stage[0]``, -18.5 ps), behind
the new clear of the FIFO's reset crossing.

4 Detailed route
================

Fourteen threads, 29 min 43 s for the router (05:20 to 05:50), peak 20.7
GB: 20,949 violations after the first iteration, none at the end. Wire:
962,454 um and 1,276,316 vias (release 1.1: 952,485 um and 1,254,700).
Fourteen threads gave no gain over run r20's ten (28 min).

5 The routed ECO
================

9_1, the trim on the routed database: routed, setup -6.1 ps at SS on 4
endpoints in func and capture, hold -18.2 ps at FF on 279 endpoints in
every mode. Round 0 made 405 swaps (385 slower for hold, 20 faster for
setup), round 1 made 4 and round 2 none; after it setup was +4.9 ps and
hold -16.3 ps at FF on 93 endpoints. Run r20's routed database had needed
77 swaps and left 3 endpoints.

9_2 placed 153 delay cells on 144 hold endpoints below the 2 ps target,
none short of cells and none skipped, most of them on the line banks' write
data pins (``u_vscale.u_vbank0.u_macro/wd_in``), with 297 nets to route.

9_eco routed the block again from its guides at fourteen threads: 28 min 6 s
of router iterations, peak 23.0 GB, 21,190 violations after the first
iteration and none at the end; 962,990 um of wire and 1,276,565 vias.
9_3, the trim on the new route, made 14 swaps for hold in its first round
and none in its second, and left 2 endpoints at -3.0 ps of hold at FF in
func, shift and capture, which its swaps cannot reach.

The following table gives the worst slack in ps (endpoints that miss) from
the trims' queries.

================  ===========  ===========  ===========
Mode and corner   Routed       After 9_1    After 9_3
================  ===========  ===========  ===========
func SS setup     -6.1 (4)     +4.9         +6.8
func FF hold      -18.2 (279)  -16.3 (93)   -3.0 (2)
shift TT hold     +4.7         +7.3         +6.4
shift FF hold     -18.2 (279)  -16.3 (93)   -3.0 (2)
capture SS setup  -6.1 (4)     +4.9         +6.8
capture FF hold   -18.2 (279)  -16.3 (93)   -3.0 (2)
================  ===========  ===========  ===========

The final stage reported setup +6.82 ps and hold -2.95 ps in the flow SDC at
SS and FF, and a design area of 41,043 um2. The GDS was written at 06:48.

6 Final database, views and the project's checks
================================================

The project's checks inside ``make signoff``, on the final database:

- Clock report (``r21_clock_report.txt``): the core now passes in every
  mode (338.7 ps in func and capture, 344.6 ps in shift at SS, skew 63.0
  ps), where release 1.1 gave 353.0 and 360.0 ps; the tree stage of commit
  bbd3f02 is the fourth attempt at the core's insertion. Five rows fail at
  SS: video-in in shift and capture (379.9 ps, release 1.1: 368.6 ps) and
  video out, whose skew is 83.4 ps in func and 91.4 ps in shift and capture,
  with 350.3 ps of insertion in shift and capture. Both domains' latest
  sinks are scan lockup latches (``scan_lockup_14_1`` for video-in,
  ``scan_lockup_15_0`` for video out), which sit on the chains between
  domains and away from their own domain's tree. Video out now has 457
  sinks (release 1.1: 422). Every row at FF passes.
- SLVT share 3.38% (4,155 of 123,056 logic cells); utilization 55.83%
  (41,043.2 um2 of cells, taps and macros over the L's core); IR feed
  points 39 on VDD and 44 on VSS, 9 and 4 bumps outside the L.
- Scan: 16 chains of 1,595 and 1,596 flops, flushed with random bits on
  the final netlist in 6,864 shift cycles (seed 1); the reset simulation and
  both OCC simulations (32 captures each) pass.
- Views: the LEF, the six Liberty views (func, shift and capture at SS and
  FF, one session each), the mode SDCs, the netlists, the SPEF, the GDS and
  the pin order were built, and read back: ``PASS  LEF and Liberty views
  read back`` and ``PASS  GDS read back``.

The final database holds 132,837 placed instances (123,056 logic cells,
9,768 taps and endcaps, 13 macros) and 244,354 fillers and decaps.

7 Sign-off
==========

The whole sign-off run (``signoff run signoff/udc.toml -j 11 --record``,
signoff 1.6d) ran from 06:49 to 08:15 beside the views and the project's
checks. Its verdict::

    SIGNOFF FAIL udc (not signed off): 19 passed; failed: drc, slack, clocks; open: bench, coverage, mutants, gatesim, rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``signoff.csv``: setup slack +0.006822 ns,
hold slack -0.002953 ns, 962,990 um of wire, 83.9 mW. The following table
gives the groups.

=============  ==========================================================
Group          Result
=============  ==========================================================
size           pass, 2 of 2
structure      pass, 7 of 7
placement      pass, 4 of 4
design         pass, 14 of 14
grid           pass, 7 of 7
crossings      pass, 26 of 26
equiv          pass, 6 of 6
lvs            pass, 7 of 7
parasitics     pass, 3 of 3
electrical     pass, 19 of 19
corners        pass, 14 of 14
macros         pass, 19 of 19
power          pass, 8 of 8
ir             pass, 2 of 2: VDD 1.95%, VSS 2.33% worst drop
constrained    pass, 26 of 26
exceptions     pass, 3 of 3
sdc            pass, 34 of 34
routing        pass, 5 of 5
goals          pass, 2 of 2
drc            fail, 3 of 4: no marker in any of the 188 windows; the
               fourth item fails only because the pending row of release
               1.1's V1.S.2 marker now has nothing under it
slack          fail, 51 of 54: hold at FF -2.95 ps in func, shift and
               capture on 2 endpoints (``u_vscale.u_vbank0.u_macro/
               wd_in[87]`` and one more, 4.53 ps in all)
clocks         fail, 24 of 27: clock slew 159.57 ps at TT in every mode
               at ``scan_lockup_15_0/CLK`` against 60 ps
bench          open, 19 of 20: the vscale run (section 8)
coverage       open, 1 of 2: not measured while the vscale run fails
mutants        open, 0 of 1: not drawn while the vscale run fails
gatesim        open, 22 of 24: the vscale run on both netlists
rtl            open, 4 of 6: 14 of 406 outputs (``axi_wstrb[1]`` to
               ``[5]`` and 9 more) and 21 of 25,697 registers
               (``u_hscale.chroma_sum[22]`` and 20 more) differ, the
               same names as in run r20's whole run
=============  ==========================================================

``rst_fabric_n`` meets its AHB budget in func: +2,324 ps of setup at SS
with 2.0 ns of input delay, and +48.7 ps of hold at FF, both to the
register file (sign-off's func timing at SS and FF). The crossings group,
with the new entries for the reset requests, the FIFO side resets and the
push frame count, passes every item. The V1.S.2 marker of releases 1.0 and
1.1 is gone with the new layout; its pending row is removed. The rtl
check was not run alone on this database.

8 What failed or went unchecked
===============================

- The vscale run fails (``BENCH FAIL test=vscale errors=67``) in its
  interlaced phase with 64-pixel lines (269 ns a line). Fields 41, 46, 47
  and 50 overflow the 16-word input FIFO about 586 ns after their own
  ``vin_sof``, before and apart from the phase's ARREADY hold, while the
  deinterlacer waits for the first lines of both field reads. The memory
  model may return the four bursts of one read ID before the first of the
  other, and each 64-pixel burst holds the read channel for 54 memory
  cycles because the ring buffer fills on even cycles only, so the worst
  case is about 668 ns. The documents give no minimum line period for
  interlaced input. By this reading the design needs about 0.31 us, or
  0.36 us after a cut field. A trial of a ring buffer that also fills on the
  drain side's unused cycles removed the overflow before the hold and left
  the field after the cut one overflowing (errors=35); it is not in the
  repository. Coverage and mutants cannot be judged while the run fails.
- The field cut by the overflow itself now ends on the pull side at the next
  line end. With the vscale run failing for the cause above, the DRAM side
  of the cut field is shown by the unit bench only (``udc_field_streams_tb``).
- The two-cycle memory reset case passes on release 1.1's RTL too.
- The push frame count into video out is a 2-bit Gray count that a core
  reset clears, so both bits can change at once. After a reset of only two
  core cycles, a raster frame that starts in the one cycle of a mixed value
  can take a wrong frame number and show the first frame after the reset
  late or not at all. No run has hit it; the reset_core run's eight
  two-cycle resets pass.
- The two hold endpoints and the lockup latch's clock slew were found by
  sign-off only. The delay cells of the routed ECO and a buffer on the
  latch's clock (or the latch placed by its own domain's tree) are the next
  steps, on this database or in a new run.
- The twelve runs took 32.7 to 43.3 s of simulation together on the loaded
  machine, against the tool's advice of 40 s; they were not timed on an
  idle machine.
- The window of ``align_offset`` (specification, section 4.7) was measured
  on the RTL of commit 975f6a8, before the frame matching was merged, and
  only for the setup that the section names.

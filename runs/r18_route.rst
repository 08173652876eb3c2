==================================================
Run r18: Trunk Repeaters and Rule, Routed, Trimmed
==================================================

1 The run
=========

Run r18 takes run r16's placed database (``5_place.odb``, flow of commit
09e854b) through the tree stage, global route and detailed route with the
flow of commit 6e0bc6a: the trunk repeaters and extracted wire model of
commit e674f93 (``r16_release.rst``, section 7) and the trunk rule at the
minimum width with double spacing, which run r16v's drc called for (the
same record, section 6.1). It ran by ``make route build/udc/8_route.spef
THREADS=8 ROUTE_THREADS=10`` in a clone of main; the placed stages were
copied from run r16 with their content stamps, which matched, so ``make``
started at the tree stage (00:34 to 02:54 UTC). Run r17 had started the
same way with the flow of ba4825f and the double-width rule; it was
stopped in its first detailed-route iteration once run r16v's drc had shown
what the double width breaks (``runs.rst``).

The routed ECO stages (flavour swaps and delay cells on the flow SDC, a new
route) were not run. Section 4 runs the trim stage of commit 6b8ee0c on the
routed database directly, as a trial.

2 Tree stage and global route
=============================

The tree stage inserted 11,852 hold buffers and left setup -0.92 ps and
hold -3.39 ps on its estimate (as run r17 and trial r16t2). Global route:
no overflow (17.20% of the resources used), 887 hold buffers, setup -0.38
ps (TNS -0.38 ps), hold +4.50 ps in the flow SDC at SS and FF, design
area 40,826 um2.

3 Detailed route
================

Ten threads, 52 min 53 s, peak 20.0 GB, 0 violations after the sixth
stubborn-tiles iteration (20,315 after the first). Wire: 952,579 um,
1,254,717 vias. Extraction wrote ``8_route.spef``.

4 Flavour trim on the routed database (trial)
=============================================

``flow/scripts/eco_trim.sh`` (commit 6b8ee0c, 9 jobs) on a scratch copy in
which ``8_route.odb`` and ``8_route.spef`` stand for the ECO's database.
Worst slack in ps (endpoints that miss), from the trim's queries, which on
run r16's database gave sign-off's slack group in all nine mode and corner
pairs (``eco_trim.rst``):

===============  =====================  =====================
Mode and corner  Routed                 After the trim
===============  =====================  =====================
func SS setup    +6.1                   +6.1
capture SS setup +6.1                   +6.1
shift SS setup   +291.8                 +291.8
func FF hold     -8.9 (30)              0.0 (0)
capture FF hold  -8.9 (30)              0.0 (0)
shift FF hold    -8.9 (33)              -6.0 (3)
TT hold          +0.9 to +1.5           unchanged
SS hold          +2.8                   unchanged
===============  =====================  =====================

The first round made 30 swaps, all one flavour slower for hold; the second
found none. The three endpoints left in shift at FF are input paths: from
a scan input through the port buffer ``input12314`` into
``u_field_streams.u_axi_master.axi_awaddr[25]``'s scan input (-6.0 ps),
into ``u_out_fifo.storage[27][5]`` (-0.7 ps) and from ``vin_valid`` into
``u_vin.pin_valid`` (-0.4 ps). The port buffers are held from the resize
stage on, so the trim does not swap them, and five cells on these paths
were left. A delay cell or a swap of the held port buffers would mend
them; neither was tried.

The trimmed database was not taken through the final stage and a sign-off
run.

5 Clocks
========

``make clock-report`` on the routed database (before the trim, which swaps
no clock cell), ``r18_clock_report.txt``: every domain's skew is within
80 ps in every mode and corner, the core's at 66.2 ps at SS (run r16:
84.7 ps). Insertion still misses 350 ps in three places at SS: the core
at 354.0 ps in func and capture and 361.0 ps in shift (run r16: 363.9 and
370.8 ps), and video-in at 368.1 ps in shift and capture (run r16:
380.6 ps). Every other domain, and every domain at FF, passes.

6 What it shows
===============

With the trunk repeaters, the routed database has positive setup in
every mode and hold within 9 ps at FF in the mode SDCs, where run r16's
routed database had -16.8 ps of setup and -32.9 ps of hold on 1,507
endpoints in the flow SDC (a different measure, which showed none of the
shift misses); the trim alone then leaves three input endpoints, 6 ps
short. The routed ECO's
delay cells and its new route of the block, which cost run r16 its setup,
may not be needed: the next run is to judge that inside ``make``, and to
take the result through the final stage and the whole sign-off run.

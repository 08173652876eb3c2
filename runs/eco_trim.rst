=====================================================
Trial r16t3: The Routed ECO's Flavour Trim in Every Mode
=====================================================

1 Why
=====

Run r16's routed ECO swapped cell flavours for setup and hold, placed
1,351 delay cells and then routed the whole block again from its guides
(``r16_release.rst``, section 5). The new route gave back the setup that
the swaps had won (+0.6 ps before it, -15.8 ps after it), and the ECO's
repair read only the flow SDC at SS and FF. Sign-off's slack group on the
final database (the whole sign-off run of section 6 of that record) then
failed setup by 15.8 ps at SS in func and capture, and hold by 10.9 ps at
FF in func and capture, 8.5 ps at TT and 14.4 ps at FF in shift. The shift
misses from ``scan_in[5]`` were not in the flow SDC's figures at all.

2 The stage
===========

Commit 6b8ee0c adds the stage ``9_3_eco_trim.odb`` after the ECO's route
(``flow/scripts/eco_trim.sh`` and ``eco_trim.tcl``). It swaps flavours only,
which changes no wire, so the routed SPEF stays valid and no route follows.
Each round runs one OpenSTA session per mode and corner (func, shift and
capture at SS, TT and FF: nine sessions of one thread, ``TRIM_JOBS`` of
them side by side), and each lists its failing paths and the worst setup
and hold slack at every pin of each cell that the trim may swap. A session
without a timer then swaps:

- a cell on a failing hold path in any mode one flavour slower (SLVT to
  LVT, LVT to RVT), if every pin of it keeps 25 ps of setup slack in every
  mode and corner;
- a cell on a failing setup path one flavour faster, if every pin of it
  keeps 10 ps of hold slack in every mode and corner.

The rounds end when one swaps nothing (at most ``TRIM_ROUNDS``, 4), and
the last round's queries are the stage's figures (``reports/eco_trim.txt``).
The guard of the earlier ECO stages (``check_flavour_swaps``) refuses
anything but a flavour swap in place, and ``make eco-trim-bad`` shows that
the stage refuses a sequential view that lacks a clock gate condition, a
set of lists without one mode and corner, and a list line it does not know.

3 Making the queries read as sign-off
=====================================

The stage is worth only as much as its queries agree with sign-off's
slack group. Three differences had to go before they did, all found on
run r16's routed ECO database (``9_eco.odb`` with its own SPEF):

1. With SS, TT and FF loaded in one session, and the SDC read before the
   parasitics, shift mode read hold -10.9 ps on 73 endpoints at FF and
   +6.6 ps at TT, against sign-off's -14.4 ps on 75 and -8.5 ps on 1.
2. The kit's ICG views pass the CLK to GCLK edge only under the condition
   ``(ENA) + (!ENA * SE)``, and OpenSTA then passes no edge through a gate
   whose enable is held at 1, as in shift mode; sign-off times those
   registers (its help names this trap). ``flow/scripts/seq_views.sh``
   writes run-time copies of the sequential views without the condition on
   the timing arcs (ten per view; the power groups keep theirs), and the
   query sessions read them. With one corner a session and these views,
   shift still read -10.9 ps at FF.
3. The mode SDCs place their test and video-out port delays with
   ``at_mean_arrival``, which measures the clock arrivals while the SDC is
   read. Read before the SPEF, it took ``u_vscale.push_base[0]`` (arrival
   206 to 238 ps at FF) as shift's reference register, where sign-off took
   ``u_vscale.g_word[0].u_word.sram_wdata[61]`` (191 to 220 ps). With the
   SPEF read first, the queries gave sign-off's figures in all nine pairs.

Whether the one-corner sessions alone (point 1) or the views alone (point
2) would have changed the figures was not tried; the stage keeps both,
since sign-off times that way.

A first trial also compared the slack from ``get_property``, which is in
the SDC's unit (ps), with margins in seconds, so that every margin was in
effect zero: seven hold swaps then took setup from +2.4 to -1.4 ps. The
lists now hold seconds (``sta::time_ui_sta``), and the margins hold.

4 Result on run r16's database
==============================

``flow/scripts/eco_trim.sh`` on a copy of run r16's ``9_eco.odb`` and
``9_eco.spef`` (commit 6b8ee0c's scripts, 5 jobs, beside the whole sign-off
run and another flow run; about 15 minutes a round). The first round swapped
101 cells: 31 slower for hold (29 of them ``SDFHx1`` LVT to RVT) and 70
faster for setup (mostly ``BUFx2``, ``MAJx2`` and ``OAI22x1`` RVT to LVT);
269 cells on hold paths were left, since their setup slack or flavour
allowed no swap. The second round found nothing to swap. Worst slack in ps
(endpoints that miss) from the queries:

===============  =====================  =====================
Mode and corner  Before (sign-off's)    After the trim
===============  =====================  =====================
func SS setup    -15.8 (20)             +2.4
func FF hold     -10.9 (73)             -10.9 (45)
shift TT hold    -8.5 (1)               +0.4
shift FF hold    -14.4 (75)             -10.9 (47)
capture SS setup -15.8 (20)             +2.4
capture FF hold  -10.9 (73)             -10.9 (45)
===============  =====================  =====================

Every other pair passed before and after (shift setup +298.1 ps at SS;
hold at SS +10.1 to +14.6 ps, at TT in func and capture +6.6 to +8.5 ps).

The 45 hold endpoints left are ``next_word`` into ``current_word`` of the
vertical scaler's third word: the capture register sits 64 ps later on the
core tree than the launching one (hub ``clock_hub_core_4`` alone takes
91 ps at FF over its long net), and the path's last gate (an ``OAI22x1``)
also carries the setup-critical select from ``u_vscale.push_shrink``, so
no flavour can slow it. These need a delay cell on the hold side of that
gate, which needs routing, or the later capture clock mended; run r18 has
the trunk repeaters of commit e674f93, which split such hub nets.

The trimmed database was not taken through the final stage and a sign-off
run: the figures above are the stage's own queries, which on the
untrimmed database gave sign-off's slack group exactly in all nine mode
and corner pairs (section 3). Release 1.0 keeps run r16's database without
the trim.

5 In the flow
=============

Commit 2ac05fa makes the trim the judge of the whole routed ECO. It runs
first on the routed database (stage 9_1, in place of the flow-SDC swaps,
whose script is removed); the delay cells of stage 9_2 go in front of the
hold endpoints that its last lists leave below a hold target of 2 ps, with
the setup slack that the lists give at each register data pin (a ``pin``
line per pin in every list) as their bound; and it runs again once they
are routed (stage 9_3). Run r19 took run r18's routed database through
these stages inside ``make`` (``r19_eco_signoff.rst``): 57 swaps, 7 delay
cells, a new route, 4 swaps. Sign-off's slack group then met every
timing item, at the same figures as the last queries (setup +6.1 ps at SS
in func and capture, hold +1.6 ps at FF in every mode); its one failing
item was the pending row for slack, which had nothing left to cover.

=====================================================
Run r19: Routed ECO Judged in Every Mode, to Sign-off
=====================================================

1 The run
=========

Run r19 takes run r18's routed database (``8_route.odb`` and
``8_route.spef``, flow of commit 6e0bc6a, ``r18_route.rst``) through the
routed ECO of commit 2ac05fa, the final stage, the GDS, the hand-off views,
the project's own checks and the whole sign-off run. It ran by ``make
signoff THREADS=8 ROUTE_THREADS=10 RUN=r19`` in run r18's clone, pulled to
main; the content stamps of every stage up to the route matched, so
``make`` started at the ECO (04:01 UTC).

The ECO's delay-cell session started a few seconds before commit 7e37d75
reached the clone, so it ran ``eco_delay.tcl`` of commit 2ac05fa. Commit
7e37d75 moves the reading of the lists ahead of the reading of the
database and changes nothing else, but its content stamp differs from the
one in this build. Once the sign-off run had started, the views' own
``make`` inside ``make signoff`` therefore saw a changed stamp, ran the
delay-cell session again (with 7e37d75's script: the same 7 cells on the
same endpoints) and started the new route of the block again. That second
route was stopped after 28 minutes, before it wrote a database; the final
database, its SPEF and the GDS that sign-off reads were not touched (their
times stayed 05:46 and 05:52 UTC). The rest of ``make signoff``'s recipe
(views, the project's own checks, the views read back) was then run by
hand with the same targets and ``make -o`` on the final database and GDS,
so that nothing upstream could be remade. The first route's log was
overwritten by the stopped one; its figures in section 3 were read from
it before that.

2 Why the ECO changed
=====================

Up to run r18 the routed ECO repaired on the flow SDC at SS and FF
(flavour swaps, then delay cells, then a new route of the block), and the
trim of commit 6b8ee0c came after it. On run r16's routed database the flow
SDC showed hold at -32.9 ps on 1,507 endpoints; the ECO made 1,516 swaps
and placed 1,351 delay cells, and sign-off, which times func, shift and
capture one corner at a time, still found -14.4 ps in shift at FF and
-10.9 ps in func at FF, on paths the flow SDC does not show
(``r16_release.rst``, section 5). Run r18's trial trim on the routed
database alone left three input endpoints in shift at FF (``r18_route.rst``,
section 4).

Commit 2ac05fa therefore judges the whole ECO in the modes:

- 9_1: the flavour trim (``eco_trim.sh``, one timing session a mode and
  corner) on the routed database, in place of the flow-SDC swaps;
- 9_2: delay cells (``BUFx2_ASAP7_75t_R``) in front of the hold endpoints
  that the trim's last lists leave below a 2 ps target, as many as the
  kit's delay for the cell gives (10 ps counted at FF), and only where
  setup at that pin keeps 30 ps in every mode and corner after 35 ps a
  cell at SS;
- 9_eco: the block routed again from its guides (as before), only when a
  cell was added;
- 9_3: the trim again on the new route.

The hold target of 2 ps comes from run r18's trial, which ended func and
capture at FF on 0.0 ps.

3 The ECO
=========

9_1, trim of the routed database: one round of 57 swaps, all
``SDFHx1_ASAP7_75t_L`` to ``_R`` for hold; the second round found nothing.
9_2: 7 delay cells, one in front of each of 7 endpoints (the worst
-6.0 ps, ``u_field_streams.u_axi_master.axi_awaddr[25]``'s scan input;
-0.7 ps ``u_out_fifo.storage[27][5]``; -0.4 ps ``u_vin.pin_valid``; four
more between +1.1 and +1.7 ps); none short of setup, none skipped; 14
nets to route. 9_eco: ten threads, 1 h 1 min 53 s, peak 22.3 GB, 0
violations; 952,433 um of wire and 1,256,113 vias (run r18: 952,579 um,
1,254,717). 9_3: one round of 4 swaps (``SDFHx1`` L to R), then none.

Worst slack in ps (endpoints that miss) from the trims' queries:

===============  ===========  ===========  =============  ===========
Mode and corner  Routed       After 9_1    After 9_eco    After 9_3
===============  ===========  ===========  =============  ===========
func SS setup    +6.1         +6.1         +6.1           +6.1
func FF hold     -8.9 (30)    +1.3         -0.1 (1)       +1.6
shift SS setup   +291.8       +291.8       +292.4         +292.4
shift TT hold    +0.9         +0.9         +5.7           +5.7
shift FF hold    -8.9 (33)    -6.0 (3)     -0.1 (1)       +1.6
capture SS setup +6.1         +6.1         +6.1           +6.1
capture FF hold  -8.9 (30)    +1.3         -0.1 (1)       +1.6
===============  ===========  ===========  =============  ===========

The hold endpoint left below the target is
``u_vscale.u_vbank1.u_macro/addr_in[3]`` at +1.6 ps in every mode at FF.
Hold at SS is +8.7 ps and at TT +5.7 ps in every mode after 9_3.

The final stage (fillers, final database, extraction) reported setup
+6.08 ps and hold +1.63 ps in the flow SDC at SS and FF, design area
40,827 um2 (48% utilization by OpenROAD's count).

4 Sign-off
==========

The whole sign-off run (``signoff run signoff/udc.toml -j 10 --record``,
signoff 1.6d) started at 05:52 UTC on the final database and GDS. The
machine was shut down at about 08:00 UTC, before the run printed its
verdict and before ``--record`` wrote its figures, and the build folder was
lost with it: ``signoff.csv`` is not updated from this run. The groups that
its log showed as ended by 07:41 UTC:

=============  ==========================================================
Group          Result
=============  ==========================================================
size           pass
structure      pass
placement      pass
design         pass
grid           pass
bench          pass
coverage       pass
crossings      pass
equiv          pass (1,341 s)
lvs            pass
parasitics     pass
electrical     pass
corners        pass
constrained    pass
exceptions     pass
clocks         pass, 27 of 27
sdc            pass
macros         pass
slack          fail, 54 of 55: every slack item passes; the failing item
               is the pending row ``udc:slack``, which names nothing that
               fails and is removed since
=============  ==========================================================

Sign-off's worst slack in ns (max / min) was, in func and capture,
+0.006078 / +0.008687 at SS, +0.268 / +0.0057 at TT and +0.398 / +0.001627
at FF; in shift, +0.292 / +0.0087 at SS, +0.381 / +0.0057 at TT and
+0.430 / +0.0016 at FF: the figures of the last trim's queries.

Not ended when the machine stopped: drc (76 of about 188 windows), rtl
(in its second, optimised RTL read and ABC at a conflict limit of 100, as
in run r16v), ir, gatesim, mutants, power, routing and goals. This run
therefore has no verdict; a clean ``make signoff`` of main repeats the
whole flow and the sign-off run.

4.1 The project's checks on the final database
----------------------------------------------

- Clock report (``r19_clock_report.txt``): every skew within 80 ps in
  every mode and corner (core 65.7 ps at SS); insertion misses 350 ps at SS
  for the core (353.4 ps in func and capture, 360.4 ps in shift) and for
  video-in in shift and capture (367.2 ps); every domain passes at FF.
- SLVT share 3.68% (4,456 of 121,161 logic cells); utilization 55.53%
  (40,826.6 um2); IR feed points as before (39 on VDD, 44 on VSS).
- The views were built (06:26 to 06:40 UTC); the netlist simulations and
  the views' read-back had not reported when the machine stopped.

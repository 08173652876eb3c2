===================================
Run r11: Whole Sign-off Run
===================================

1 The run
=========

``signoff run signoff/udc.toml -j 8 --record --out build/signoff-full`` ran
to its verdict on run r11's final database, netlist, SPEF and GDS
(``r11_clean_make.rst``), every mode at SS, TT and FF, with the sign-off
configuration of commit 497486d (``signoff/udc.toml``, the power sources
and the open-item list of that commit). signoff 1.6d took 1 h 42 min at
``-j 8``, with other runs on the machine. The verdict line was::

    SIGNOFF FAIL udc (not signed off): 18 passed; failed: gatesim, grid,
    routing, drc; open: rtl, ir, slack, clocks, electrical; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults, record

The figures that ``--record`` wrote to ``runs/signoff.csv`` (since replaced
by run r12's): setup slack
-8.9 ps, hold slack -42.5 ps, 87.9 mW, 1,075,350 um of wire, 185,901 timed
endpoints, 80 exceptions, 107,801 cells synthesized.

2 Groups
========

=============  ======  ===========================================================
Group          Items   Result
=============  ======  ===========================================================
size           2/2     pass
placement      4/4     pass
structure      7/7     pass
bench          20/20   pass
design         14/14   pass
coverage       3/3     pass
crossings      24/24   pass
lvs            7/7     pass
equiv          6/6     pass
power          8/8     pass (87.9 mW)
parasitics     3/3     pass
corners        14/14   pass
macros         19/19   pass
exceptions     3/3     pass
constrained    26/26   pass
sdc            34/34   pass
mutants        2/2     pass
goals          1/1     pass
gatesim        24/25   every simulation passes; fails only because the open row
                       ``udc:gatesim`` has nothing left under it
routing        5/6     every routing item passes; fails only on the stale row
                       ``udc:routing``
drc            3/4     the deck found no judged marker in the 188 windows it drew;
                       fails only on the stale row ``udc:drc``
grid           6/7     1,300 supply pins on no net: those of the 650 port buffers
ir             0/1     not computed: the current of the same 650 cells has no
                       supply net to flow into
electrical     16/19   123 pins over the 320 ps slew limit at SS in every mode,
                       worst ``_183000_/Y`` 440.8 ps (the buffer of the constant
                       output ``axi_araddr[6]``)
slack          44/54   setup met in func and capture at every corner; shift setup
                       -8.9 ps at SS on one endpoint; hold missed in every mode
clocks         24/27   clock slew at TT 158.8 ps at
                       ``u_vscale.contribution_chroma[0][2]``'s clock pin, 52 of
                       25,173 pins over 60 ps, in every mode
rtl            4/6     14 of 406 outputs (``axi_wstrb[1]`` and 13 more) and 2,433
                       of 25,323 registers' next states differ from the RTL
=============  ======  ===========================================================

The slack group's failing items, worst path and endpoint count each:

========  ======  ======  ======  ==============================================================================
Mode      Corner  Check   Worst   Endpoints missing, worst path
========  ======  ======  ======  ==============================================================================
func      SS      hold    -6.2    3, ``axi_rdata[50]`` to the AXI read-data register
func      TT      hold    -7.9    3, the same
func      FF      hold    -10.9   55, a vertical scaler word register to SRAM ``u_vbank0`` ``wd_in[200]``
shift     SS      setup   -8.9    1, ``scan_enable`` to the memory controller's falling-edge sampler
shift     SS      hold    -42.5   57, ``axi_rdata[50]`` to the AXI read-data register
shift     TT      hold    -37.3   91, the same
shift     FF      hold    -39.9   202, the same
capture   SS      hold    -6.2    3, ``axi_rdata[50]``
capture   TT      hold    -7.9    7, ``axi_rdata[50]``
capture   FF      hold    -11.7   69, ``u_vin.dropped_gray[10]`` to its synchronizer in the register file
========  ======  ======  ======  ==============================================================================

Times are in ps.

3 Causes and changes
====================

The following table gives the cause found for each failing or open group
and the change made since. None of these changes has been through a whole
run yet.

=============  ============================================================  ===================================
Group          Cause                                                         Change
=============  ============================================================  ===================================
gatesim,       the runs since run r9 fixed what these rows held              rows removed from ``signoff/pending``
routing, drc
grid, ir       global_connect skips dont_touch cells (ODB-0383), and the     the final stage releases the held
               port buffers are held from the resize stage on                cells for it (commit 4036628): on
                                                                             run r11's final database no cell is
                                                                             left unconnected
electrical     global placement ran with -skip_io, which ignores every net   -skip_io dropped (commit 3710373);
               to a pin and turns off the timing-driven and routability       electrical repair on the global
               iterations, so port logic sat far from its pins (a constant    routes (commit 893a247)
               output's buffer 263 um from ``axi_araddr[6]``); no repair
               ran on routed parasitics
slack (hold)   the flow SDC had no test-clock port budgets, so hold repair    test-clock port budgets in the flow
               never saw the shift-mode ``axi_rdata`` paths, whose test       SDC (commit 28134bb); setup, hold
               clock arrives up to 95 ps after the mean; nothing repaired     and electrical repair on the global
               the drift from placement to routed parasitics (SRAM write      routes (commit 893a247)
               data, Gray pointers at FF)
slack (setup)  the falling-edge scan_enable sampler of the memory            the same repair at global route,
               controller, 8.9 ps short at SS                                 which sees it in the flow SDC
clocks         a gated branch's leaf net in the vertical scaler: the leaf    open; not yet measured on a run
               buffer of a neighbouring register (``contribution_chroma``    with the changes above
               ``[0][12]``) drives 9 clock pins spread over 94 um
rtl            not traced in this run; run r9's yosys equivalence of the     open
               AXI master alone proved its 2,154 points equal
=============  ============================================================  ===================================

The commit that dropped -skip_io was measured on run r11's supply-grid
database (4 threads): worst setup slack after the resize stage -525.7 ps to
-125.5 ps and TNS -44.8 ns to -15.6 ns, and the setup repair before the tree
then met timing at a design area of 39,265 um2 against 39,671 um2. The
repair at global route was measured on run r11's tree database with the
flow SDC of commit 28134bb (4 threads, 33 min): 211 buffers and 32 resizes
for 130 slew violations, setup -120.92 ps to +0.06 ps before legalisation,
967 hold buffers for 1,006 endpoints, and after legalisation and the
incremental reroute setup -12.67 ps and hold -14.55 ps, against -120.92 ps
and -26.99 ps without it.

===============================
Run r12: Trace of the rtl Check
===============================

1 The failure
=============

Run r12's whole sign-off run (``r12_clean_make.rst``) left the rtl check
open on these items::

    fail outputs: 14 of 406 outputs differ from the RTL: axi_wstrb[1],
    axi_wstrb[2], axi_wstrb[3], axi_wstrb[4], axi_wstrb[5] and 9 more
    fail registers: 2547 of 25340 registers' next states differ from the
    RTL: u_vscale.bank_live[0], u_vscale.bank_live[1], ... and 2542 more

The check's point list held 460 registers whose next state differs (454 of
them in the vertical scaler), 2,087 unmatched registers (``u_regs.committed``
502, ``u_vscale.g_tap`` 144, the input and output FIFOs' read data 83
each), 270 undecided registers and 196 names without a partner. Among the last,
``u_vscale.push_mode[0]`` and ``[1]`` were listed both as only in the RTL and
as only in the final netlist, although the netlist keeps both flops under
that name. The equiv check passed, so the difference lies between the RTL
and the synthesized netlist. ``signoff help logic`` states that the rtl
check handles merged, renamed and cloned registers.

2 Runs
======

Every run below is signoff 1.6d with ``--only rtl`` on a configuration kept
outside the repository. A single module was placed under a top that adds the
``scan_enable`` input, synthesized by ORFS with ``flow/config.mk`` and
``flow/synth/udc_synth.tcl`` as ``make synth`` runs them, and linked by
OpenROAD into the database that ``files.odb`` names, since the check reads
the final netlist from there. The whole design was run the same way on the
netlist of ``make synth``, with the rest of ``signoff/udc.toml``. The
following table gives the results.

===============  ==================================  ======  =========================================
Design           Synthesis                           Result  Items
===============  ==================================  ======  =========================================
AXI master       commit db8e4fa                      pass    5 of 5, with each half's eight equal
                                                             ``axi_wstrb`` bits merged into one flop
Vertical scaler  commit db8e4fa                      fail    976 of 7,609 registers (454 differ,
                                                             522 unmatched), 107 s
Vertical scaler  keep on every flop                  pass    7 of 7, 1 of 24,404 points on random
                                                             cycles
Vertical scaler  keep on every flop but              fail    131 of 7,715 registers unmatched;
                 ``push_mode_last``                          ``push_mode`` unpaired on both sides
Vertical scaler  keep on every flop but the          pass    7 of 7, with 44 of the 88 copies merged
                 multipliers' coefficient copies
Vertical scaler  commit 2920fa4                      pass    7 of 7, 1 of 24,398 points on random
                                                             cycles
Whole design     run r12's netlist                   fail    14 of 406 outputs, 2,525 of 25,340
                                                             registers, 613 s
Whole design     commit 5dfd5ef                      pass    7 of 7, 64 of 79,031 points on random
                                                             cycles, 467 s
Whole design     commit 2920fa4                      pass    7 of 7, 77 of 79,094 points on random
                                                             cycles, 441 s
===============  ==================================  ======  =========================================

Four small modules with two equal registers, one of which gates their common
load, passed in each arrangement of names that was tried, so the vertical
scaler is the smallest design found that shows the fault.

3 Cause
=======

``push_mode`` and ``push_mode_last`` are reset together and loaded together
from ``head_mode``, so Yosys (opt_merge) keeps one flop, named
``push_mode``. ``push_mode_last`` gates the start of each input frame
(``push_idle_start``). The rtl check pairs neither RTL register with that
flop, so every register loaded under ``push_idle_start`` is unmatched
(``push_count``, ``push_height``, ``push_lines``, ``push_step``,
``push_width``, the push phase position) and the registers that depend on
them differ. In the whole design the outputs and the points outside the
vertical scaler failed with it. They all pass once synthesis keeps equal
registers apart, although ``axi_wstrb`` is still one flop per half in the
netlist of commit 2920fa4.

The merge itself is sound. A Yosys equivalence (equiv_make, equiv_simple and
equiv_induct, both with -seq 2) of the vertical scaler against a copy whose
source has ``push_mode_last`` replaced by ``push_mode`` proved 26,298 of
26,298 points, with ``push_mode_last`` equated to the copy's ``push_mode``.
With the copy's ``push_mode`` reset to ``MODE_WIDE`` one point stayed
unproven (``push_mode_last[0]``). The fault is thus in the rtl check's
pairing of merged registers. Neither the RTL nor the synthesized logic is
wrong.

The merges also undid registers that the RTL duplicates on purpose. Each
vertical scaler multiplier keeps its own coefficient copy so that the tap
register does not drive all eight arrays, and synthesis had merged the
chroma copies into the luma ones.

4 Fix
=====

Synthesis keeps equal registers apart with a keep on every flop before
generic synthesis (commit 5dfd5ef). The keep also held 659 flops that
nothing reads once the logic is optimized, mostly unused settings bits in
the core's copies, so it is lifted for one opt_clean after generic
synthesis and set again (commit 2920fa4). The sign-off configuration now
lists the core controller's own ``scan_enable`` sampler and the FIFOs' Gray
top bits under their own names (commit 351f72b).

5 Before and after
==================

The following table compares run r12's synthesized netlist with that of
commit 2920fa4. The checks ran on databases linked from each netlist.

===========================  =====================  =====================
Figure                       Run r12                Commit 2920fa4
===========================  =====================  =====================
rtl check                    fail, 4 of 6 items     pass, 7 of 7 items
Outputs that differ          14 of 406              0 of 406
Registers that differ        2,525 of 25,340        0 of 25,540
Points on random cycles      \                      77, no difference in
                                                    64 runs of 20,000
                                                    cycles
Flops                        25,189                 25,324
Cells synthesized            104,570                105,197
Synthesized area (um2)       36,330.5               36,394.9
crossings                    23 of 24 items         23 of 24 items
structure                    4 of 7 items           4 of 7 items
size                         \                      2 of 2 items
gatesim                      \                      24 of 24 items
===========================  =====================  =====================

gatesim ran the bench on the synthesized netlist in place of both the
synthesized and the final one, which shows function only and is no proof of
equivalence. On both netlists the crossings item ``other/*`` and the
structure items on ``scan_in``, ``scan_out`` and ``scan_lockup_*`` fail,
because the synthesized netlist has no scan chains. Run r12's crossings ran
with the configuration of commit db8e4fa, and those of commit 2920fa4 with
that of commit 351f72b.

6 Not checked
=============

No database has been built from the new netlist, so the floorplan to GDS,
the scan chains with their 135 more flops, timing, equiv and the rtl check
on a final netlist have not been run. The rtl check's pairing fault was
judged from its results alone, and no module smaller than the vertical
scaler was found that shows it.

7 Run r16's final database
==========================

Runs r14 and r16 (release 1.0) left the rtl check open on their final
databases with the same items in their whole sign-off runs::

    fail outputs: 14 of 406 outputs differ from the RTL: axi_wstrb[1], axi_wstrb[2], axi_wstrb[3], axi_wstrb[4], axi_wstrb[5] and 9 more
    fail registers: 21 of 25494 registers' next states differ from the RTL: u_hscale.chroma_sum[22], u_hscale.chroma_sum[23], u_hscale.op_wait[0][8], u_hscale.total_luma[22], u_hscale.total_luma[23] and 16 more

To find the stage that brings the difference, ``signoff run --only rtl
-j 1`` (signoff 1.6d) ran on each of run r16's stage databases, each in a
scratch copy of the repository at commit ba4825f with ``files.odb``
linked to the database, and the database then in the whole sign-off run
(``r16_release.rst``, sections 6.1 and 8):

==================================  ==========  ===============================
Database                            Jobs        rtl check
==================================  ==========  ===============================
synthesized netlist                 2 or 3      every item passes
``4_global_place``, ``6_1_cts``,    2 or 3      every item passes
``6_cts``
``7_global_route``                  1           every item passes (1,466 s)
``9_1_eco_swap``                    1           every item passes (1,481 s)
``9_2_eco_placed``                  1           every item passes (1,428 s)
``9_eco``                           1           every item passes (1,179 s)
``9_eco`` with fillers placed       1           every item passes (1,193 s)
final ``udc.odb`` without fillers   1           every item passes (1,296 s)
final ``udc.odb``                   1           every item passes (1,010 s)
final ``udc.odb``, whole run r16v   10, whole   open: 14 outputs and 21
                                    run         registers differ
==================================  ==========  ===============================

In each passing run the only failing item was the pending list's, since
the row ``udc:rtl`` then named nothing that fails; 35 of 79,118 points
rested on 20,000 random cycles. The final netlist that OpenROAD writes
from ``9_eco.odb`` is the same, line for line, as the release's
``udc.v``, and the final stage only places fillers and joins their supply
pins.

The same final database therefore passes the check run alone and fails it
in the whole run. The check's own files show a different course in the
two: alone, it read the RTL once and ran ABC with a conflict limit of
3,000 (``&fraig -x -C 3000; &sat -a -z -C 3000``); in the whole run, with
ten jobs and two flow runs on the machine, it read the RTL a second time
through ``read_slang-optimised``, 1 h 22 min after the first read, and ran
ABC with a limit of 100. Its point list named 33 RTL names without a
partner, 14 of them the ``axi_wstrb`` outputs, against 10 in the passing
run alone (``u_vscale.pair_luma[23]``, ``u_hscale.head_luma[4]`` to
``[7]`` and more, in both); both named the same 6 netlist registers
without a partner (two named after leaf clock nets, four lockup latches). The
configuration sets ``patience = 4``. What makes the command take the second
course was not found in its output; the result is the command's, not the
design's, so the pending row ``udc:rtl`` now starts with ``tool:``, and the
same check run alone on the release's final database stands in for it.

=========================================================
Gate-Level Runs: AXI VALID Judged Before the Reset Acted
=========================================================

1 The failure
=============

Run r14's diagnostic sign-off run (``r14_clean_make.rst``, section 6)
failed its gatesim check on 12 of 24 items: every bench run on the
synthesized netlist from the second random start stopped with::

    ERROR axi 4.0 ns: VALID while ARESETn is low (AW 0 W 1 AR 0)

The same runs passed from the other two random starts and from all ones,
and on the final netlist. Run r12's whole run had passed all 24 items.

2 Reproduction
==============

``signoff run signoff/udc.toml --only gatesim -j 4`` (signoff 1.6d) on the
synthesized netlist of run r16 (commit 61d6811, the same RTL and synthesis
settings as run r14) failed the same way: all 12 runs from the second random
start, each at 4.0 ns with WVALID at 1, and every other start passed. The
final-netlist half of the check had no database yet and is left out here.

3 Cause
=======

The bench's AXI memory model counts the ``clk_mem`` edges that sample
``rst_mem_n`` low and judges AWVALID, WVALID and ARVALID from the fourth.
The memory clock's first edge comes at 0.3 ns and its period is 1.25 ns, so
the fourth edge falls at 4.05 ns. Inside the block the reset needs three
domain clock edges to clear the VALID registers: two through the pin's
synchronizer (``udc_reset_sync``) and one at the register. The domain's
clock passes the memory clock controller (``udc_occ``), whose gate enable
``pll_enable`` is a register without reset, by design: it follows
``test_mode`` one edge later from any start. From a random start with that
register at 0, the controller holds back the clock's first edge, the block
sees its third edge on the memory clock's fourth, and WVALID clears only
there. The model then samples the old value on that same edge. Run r12's
netlist passed because its random start happened to put 1 in one of those
registers; synthesis has since kept equal registers apart, which changed the
assignment of random values to flops.

The design does what the Interface Specification (section 9.2) gives: the
reset reaches the logic two cycles of the domain clock after the pin. The
model judged one edge too early after the clock's start, before the reset
could act, so the fault is the bench's.

4 Fix
=====

The model allows the controller's edge where it can occur: after the
clock's first edge, and after ``test_mode`` falls, VALID is judged from the
fifth edge of a reset; a reset that starts while functional clocking runs
is judged from the fourth, as before. The Interface Specification,
section 3.3, now states the VALID outputs' behaviour in reset.

5 Before and after
==================

The following table gives the gatesim check on run r16's synthesized
netlist, signoff 1.6d, ``--only gatesim -j 4``, each with an output folder
of its own.

===========================  ==========================  ==========================
Bench                        Runs on the synth netlist   Result
===========================  ==========================  ==========================
commit 61d6811               48 (12 runs, 4 starts)      36 pass; all 12 runs fail
                                                         from the second random
                                                         start at 4.0 ns
with the fix                 48 (12 runs, 4 starts)      48 pass
===========================  ==========================  ==========================

The final netlist's half of the check runs in the next whole sign-off run.

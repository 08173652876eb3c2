======================================================================
Run r4: Pipelined Vertical Scaler and Deinterlacer, and the ABC Target
======================================================================

Run r4a used commit 638ac51 in a clean checkout: the pipelined vertical
scaler and deinterlacer on top of run r3. Synthesis gave 107,178 cells and
36,493 um2 including the macros. The die is 351.1 x 251.9 um with a notch of
121.3 x 99.1 um and an L core area of 73,824 um2.

After electrical repair (701 instances resized, 2,654 buffers in 706 nets) the
endpoint report gave these failing endpoints under the func SDC.

===============  =================  =================
Unit             r3 failing, worst  r4a failing, worst
===============  =================  =================
u_vscale         756, -337 ps       412, -318 ps
u_hscale         105, -153 ps       130, -227 ps
u_deint          39, -272 ps        1, -8 ps
u_field_streams  0                  5, -42 ps
u_scale_order    12, -62 ps         1, -13 ps
u_unpack         7, -163 ps         0
top              15, -273 ps        2, -37 ps
===============  =================  =================

The horizontal scaler's RTL did not change between r3 and r4a, yet its worst
path moved from -153 to -227 ps. ABC maps some adders differently from one
netlist to the next, and the remaining vertical scaler group, the 16-bit
saturating accumulator, is mapped as a ripple chain of 14 MAJ cells in the
whole design where the same RTL alone maps to a lookahead adder.

Setup repair then needed fewer moves than in r3::

    [INFO RSZ-0094] Found 552 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1304 instances: 409 up, 0 up match, 0 down, 895 VT
    [INFO RSZ-0040] Inserted 58 buffers.

Under the mode SDCs at SS with placement parasitics and ideal clocks:

==========  ==================  ==================  ==================
Mode        core_clk setup      mem_clk setup       hold (ideal)
==========  ==================  ==================  ==================
func        +0.25 ps            +9.5 ps             +14.2 ps
capture     +0.25 ps            +9.5 ps             +14.2 ps
==========  ==================  ==================  ==================

The design has 109,857 placed instances, 815 of them SLVT (0.7%), at 53.7%
of the L. The implementation SDC's last failing endpoint (-17.6 ps) is the
clock controllers' falling-edge ``scan_enable`` sampler, which only that SDC
times against half a ``core_clk`` cycle.

Run r4b repeated r4a with a delay target passed to every ``&nf`` pass of
ABC, to stop its area recovery from slowing core paths towards the slowest
memory-domain path. It gave the same netlist as r4a (107,178 cells and
36,492.6 um2 both), so the change was reverted and r4b was stopped after
global placement.

A caveat found after these runs: synthesis had left three inferred clock gates
on ``core_clk`` with their enable tied high, and OpenSTA passes no edge
through such a gate. The registers behind them (the horizontal scaler's
coefficient wait stage among them) were therefore untimed in runs r3 and r4a,
and so were the paths that start at them, so the slacks above leave those
paths out. The floorplan
stage now bypasses such gates (``flow/scripts/clock_gate_cleanup.tcl``), and
the next placement times them. The flow check showed it as five unconstrained
gate enables under the implementation SDC.

Not run: the clock tree, routing, extraction and the FF corner.

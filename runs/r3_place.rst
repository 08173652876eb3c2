==================================================
Run r3: Reset Copies and the Horizontal Scaler Fix
==================================================

Run r3 used commit a516725 in a clean checkout: a reset register for each
core unit, the horizontal scaler with the coefficient grant out of its issue
path, and HTAPS at 6. Synthesis gave 105,852 cells and 36,218 um2 including
the macros. The floorplan gave a die of 349.5 x 250.8 um with a notch of
120.8 x 98.6 um and an L core area of 73,183 um2. After electrical repair
(675 instances resized, 2,790 buffers in 757 nets) the block has 108,642
placed instances, 53.6% of the L.

The endpoint report (``make resize``, func SDC) compares with run r2 as
follows.

===============  =================  =================
Unit             r2 failing, worst  r3 failing, worst
===============  =================  =================
u_vscale         811, -349 ps       756, -337 ps
u_hscale         240, -371 ps       105, -153 ps
u_deint          60, -332 ps        39, -272 ps
top              16, -293 ps        15, -273 ps
u_unpack         8, -155 ps         7, -163 ps
u_scale_order    2, -39 ps          12, -62 ps
u_coef_store     14, -183 ps        0
u_field_streams  4, -174 ps         0
others           9                  0
===============  =================  =================

Every group that started at the core reset synchronizer is gone, and the
horizontal scaler's grant path is gone. The remaining worst groups are the
vertical scaler's multiplier stages, whose coefficient operand arrives late
(``tap_coefficient`` to ``low_part``, -337 ps), its bank address and enable
logic from ``single_seq`` (-303 ps), its transposed write data (-263 ps, 159
endpoints) and the deinterlacer's motion window from ``op_lower`` (-272 ps).
The "top" endpoints are the enables of inferred clock gates in the vertical
scaler. The unpack group starts at the core settings copy and runs through
the line counter's compare (-163 ps).

The worst slack under the implementation SDC was -678 ps. That figure comes
from the falling-edge ``scan_enable`` sampler of the clock controllers, which
that SDC times against half a ``core_clk`` cycle because it leaves
``scan_enable`` free; the mode SDCs do not time that path.

Setup repair (``make place``) then ran to completion from these lines::

    [INFO RSZ-0094] Found 935 endpoints with setup violations.
           0* | ... | -677.553 |  -190763.5 |  -111022.8 |    935 | u_occ_mem.shift_sampled$_DFF_N_/D
        final | ... |    0.063 |  -130080.0 |        0.0 |      0 | u_vscale.g_tap\[1\].u_chroma.low_part\[15\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 2193 instances: 618 up, 0 up match, 0 down, 1575 VT
    [INFO RSZ-0040] Inserted 62 buffers.

The reports of the placed database under the mode SDCs, at SS with placement
parasitics and ideal clocks, give these worst slacks.

==========  ==================  ==================  ==================
Mode        core_clk setup      mem_clk setup       hold (ideal)
==========  ==================  ==================  ==================
func        +0.8 ps             +51.2 ps            +13.4 ps
capture     +0.8 ps             +51.2 ps            +13.4 ps
==========  ==================  ==================  ==================

Placed timing therefore meets the core and memory periods in func and
capture before the clock tree. The design has 108,666 placed instances, of
which 1,417 (1.3%) are SLVT from the setup repair's threshold swaps. Hold is
not meaningful before the clock tree. What was not run: the clock tree,
routing, and timing with extracted parasitics or at the FF corner.

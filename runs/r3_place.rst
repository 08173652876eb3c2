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

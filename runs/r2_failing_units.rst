=========================================================
Run r2: Failing Endpoints by Unit After Electrical Repair
=========================================================

Run r2 used the RTL of commit 1a92c22 (all twelve bench runs passing) with
Booth-encoded multipliers, through electrical repair only
(``make resize``), so that the RTL could be judged before the long setup
repair. A first attempt of the same settings on the previous netlist ran setup
repair for 680 iterations and stood at -173 ps with 1,324 failing endpoints,
as r1 had, so Booth encoding alone did not move the result and that attempt
was stopped. Synthesis gave 106,817 cells. After repair_design::

    [INFO RSZ-0039] Resized 687 instances.
    [INFO RSZ-0038] Inserted 2882 buffers in 775 nets.
    tns max -138677.09
    wns max -558.88

The endpoint report (``make resize``, func SDC) gave the following failing
endpoints by unit.

==================  ========  ==============
Unit                Failing   Worst (ps)
==================  ========  ==============
u_vscale            811       -349
u_hscale            240       -371
u_deint             60        -332
top (clock gates)   16        -293
u_coef_store        14        -183
u_unpack            8         -155
u_field_streams     4         -174
others              9         -39 to -148
==================  ========  ==============

The groups behind these figures, with their worst startpoints:

- The vertical scaler's line and word control starts at ``write_seq`` and
  reaches the bank address, enable and read column registers (about
  -350 ps). Its transposed write data and current word come from the
  contribution adders (-250 ps, about 300 endpoints), and the multiplier
  stages get their operands late (-240 ps).
- The horizontal scaler's position, output count and request count start at
  the coefficient store's ``pull_bank``, through the combinational grant of
  the coefficient port into the scaler's issue decision and its 37-bit
  position update (-371 ps).
- The deinterlacer's motion window starts at the issue stage's ``op_lower``
  (-332 ps).
- Most small groups (unpack, aspect, crop, frame field, field writer) start at
  the core reset synchronizer, whose net reaches about 20,000 flops across the
  die through 12 buffers (1,025 ps of arrival).

The fixes that followed: a reset register for each core unit, kept apart in
synthesis, and pipelining of the listed paths in the RTL, unit by unit.

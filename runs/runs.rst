==========
Flow Runs
==========

The following table lists every flow run of the full design. Slack is setup
slack at SS in the mode named, from OpenROAD's placement parasitics before
the clock tree and from global-route parasitics after it, where the flow SDC
is timed at SS and FF together and hold is the worst hold slack in ps. The
overflow and DRC columns are empty until a run reaches global and detailed
route. Area is the standard-cell design area that OpenROAD reports, macros
included, and cells are the synthesized cells.

=====  ===========  ================  ===========  ==========  ==========  ====  ========  ===  ===========  =========
Run    RTL commit   Stage reached     Setup SDC    WNS (ps)    TNS (ns)    Hold  Overflow  DRC  Area (um2)   Cells
=====  ===========  ================  ===========  ==========  ==========  ====  ========  ===  ===========  =========
r1     e8b341f+     setup repair,     flow         -167        -216        \     \         \    38,940       108,506
                    stopped
r2     1a92c22      electrical        flow         -559        -139        \     \         \    39,411       106,817
                    repair
r3     a516725      electrical        func         -337        \           \     \         \    39,257       105,852
                    repair
r3     a516725      setup repair      func         +0.8        0           \     \         \    39,273       105,852
r4a    638ac51      electrical        func         -318        \           \     \         \    39,617       107,178
                    repair
r4a    638ac51      setup repair      func         +0.25       0           \     \         \    39,627       107,178
r4b    71e8e2d      global place,     \            \           \           \     \         \    39,004       107,178
                    stopped
r5     cb6cb79      setup repair      func         +1.28       0           \     \         \    39,613       106,628
r6     eb5d893      setup repair      func         +1.08       0           \     \         \    39,627       106,628
r6     2959a0b      global route      flow         -213.9      -7.06       -294  0         \    43,030       106,628
r6     2a3126a      detailed route,   flow         \           \           \     \         \    43,030       106,628
                    stopped
r7     b59edde      global route      flow         -208.4      -6.19       -297  0         \    42,470       106,628
r8     3ef558e      setup repair      func         +0.70       0           \     \         \    39,582       106,466
r8     4c3b344      global route      flow         -47.1       -6.08       -108  0         \    42,521       106,466
r8     4c3b344      detailed route,   flow         \           \           \     \         \    42,521       106,466
                    stopped
r8     71f5291      global route      flow         -49.1       -3.23       -108  0         \    42,521       106,466
r8     71f5291      detailed route,   flow         \           \           \     \         \    42,521       106,466
                    stopped
r9     3106c75      global route      flow         -48.6       -5.05       -21   0         \    41,816       106,466
r9     892a81f      detailed route    flow         -52.4       -2.09       -45   0         0    41,816       106,466
r10    72dba24      setup repair      flow         +0.05       0           \     \         \    39,671       107,814
r10    ea370c9      global route      flow         -120.9      -11.81      -20   0         \    41,798       107,814
r11    abc34f1      global route      flow         -120.9      -11.81      -20   0         \    41,798       107,814
r11    db1f1a3      detailed route    flow         -152.8      \           -33   0         0    41,798       107,814
r11    66b28b9      ECO, final        func         +0.2        0           -14   0         0    41,798       107,814
r12    4036628      setup repair      flow         0.00        0           \     \         \    39,167       104,570
r12    893a247      global route      flow         -15.73      -0.16       -0.5  0         \    41,442       104,570
r12    893a247      detailed route    flow         +3.1        0           -34   0         0    41,442       104,570
r12    893a247      ECO, final        flow         +3.08       0           -14   0         0    41,442       104,570
r12    756717e      ECO delay cells,  flow         +3.1        0           0.0   \         \    41,521       104,570
                    route stopped
r13    43192a6      setup repair      flow         0.00        0           \     \         \    39,106       105,525
r13    2c6cec9      tree stage        flow         -0.40       -0.00       -0.7  \         \    40,735       105,525
r13    2c6cec9      global route,     \            \           \           \     \         \    40,735       105,525
                    stopped
r13b   61d242c      global route      flow         -7.40       -0.09       -4.9  0         \    40,717       105,525
r13c   a2b87be      global route      flow         -110.38     -0.18       -4.7  0         \    40,650       105,525
r13d   9b314ab      global route      flow         +0.05       0           -4.7  0         \    40,650       105,525
r14    aa032e1      global route      flow         +0.05       0           -4.7  0         \    40,650       105,525
r14    aa032e1      detailed route    flow         -30.1       \           -62   0         0    40,650       105,525
r14    aa032e1      ECO swaps         flow         +2.4        \           -57   0         0    40,650       105,525
r14b   92d42ed+     global route      flow         +0.05       0           -16   0         \    \            105,525
r14b   92d42ed+     ECO swaps         flow         \           \           -25   0         0    \            105,525
r15    \            lost              \            \           \           \     \         \    \            \
r16    61d6811      global route      flow         +0.05       0           -16   0         \    40,782       105,525
r16    61d6811      detailed route    flow         -16.8       \           -33   0         0    40,782       105,525
r16    09e854b      ECO, routed       flow         -15.8       \           -11   0         0    40,880       105,525
r16t1  e674f93-     global route      flow         +0.01       \           +4.4  0         \    \            105,525
r16t2  e674f93      global route      flow         +0.01       \           +3.5  0         \    \            105,525
r16v   09e854b      whole sign-off    func         -15.8       \           -14   \         \    40,880       105,525
r16t3  6b8ee0c      ECO trim          func         +2.4        \           -11   \         \    \            105,525
r17    ba4825f      global route      flow         +0.01       0           +3.8  0         \    40,833       105,525
r17    ba4825f      detailed route,   \            \           \           \     \         \    \            105,525
                    stopped
r18    6e0bc6a      global route      flow         -0.38       -0.00       +4.5  0         \    40,826       105,525
r18    6e0bc6a      detailed route    func         +6.1        \           -8.9  0         0    40,826       105,525
r18    6e0bc6a      ECO trim, trial   func         +6.1        \           -6.0  0         0    40,826       105,525
r19    2ac05fa      ECO, trimmed      func         +6.1        \           +1.6  0         0    40,827       105,525
r19    2ac05fa      whole sign-off    func         +6.1        \           +1.6  \         \    40,827       105,525
r20    be5a5c8      global route      flow         -0.38       -0.00       +4.5  0         \    40,826       105,525
r20    be5a5c8      detailed route    func         +4.1        \           -6.7  0         0    40,826       105,525
r20    be5a5c8      whole sign-off    func         +3.1        \           +1.3  \         \    40,827       105,525
r21t   3d9f410      global route      flow         +0.04       0           +5.0  0         \    40,962       106,158
r21    98eeb02      global route      flow         +0.04       0           +5.0  0         \    41,032       106,305
r21    98eeb02      detailed route    func         -6.1        \           -18   0         0    41,032       106,305
r21    98eeb02      ECO, trimmed      func         +6.8        \           -3.0  0         0    41,043       106,305
r21    98eeb02      whole sign-off    func         +6.8        \           -3.0  \         \    41,043       106,305
r22    97c772d      global route      flow         -0.26       -0.0003     +5.0  0         \    41,764       110,951
r22    97c772d      detailed route    func         +5.0        \           -7.9  0         0    41,764       110,951
r22    97c772d      ECO, trimmed      func         +6.1        \           +2.0  0         0    41,810       110,951
r22    97c772d      whole sign-off    func         +6.1        \           +2.0  \         \    41,810       110,951
r23    94eac63      global route      flow         +0.06       0           +4.7  0         \    41,799       111,053
r23    94eac63      detailed route    func         -6.2        \           -12   0         0    41,799       111,053
r24    bed2bb4      global route      flow         +0.06       0           +4.7  0         \    41,799       111,053
r24    bed2bb4      detailed route    func         -3.5        \           -12   0         0    41,799       111,053
r24    bed2bb4      ECO, trimmed      func         +6.7        \           +2.0  0         0    41,839       111,053
=====  ===========  ================  ===========  ==========  ==========  ====  ========  ===  ===========  =========

Run r8's second detailed route was stopped in its second iteration; its
first iteration left 43,110 violations and no DRT-0255. Run r9's routed row
is timed on extracted parasitics, with the routed ECO's repair round off.
Run r11's final row is timed by OpenSTA with the func SDC on the final SPEF,
one corner per session (hold at FF).
Run r12's global-route row is taken after the stage's own repair (commit
893a247); before it the same routes gave -49.90 ps and -21.42 ps.
Run r12's row with delay cells is timed on the routed SPEF with the flow SDC
of commit 756717e, before the delay cells' nets were routed, since their
detailed route was stopped (``eco_delay_cells.rst``).
Run r13's global route was stopped when the router began to drop the
double-width rule net by net. Runs r13b, r13c and r13d take run r13's placed
database through the tree stage and global route with the stage scripts of
their commits, run directly rather than by ``make``; their hold column is
the flow SDC's, which asks 30 ps on every crossing (``r13_clock_trees.rst``).

Runs r14 and r14b are recorded in ``r14_clean_make.rst``; their routed
rows are timed on the extracted routes with the flow SDC at SS and FF, as
the ECO stage reports them, and run r14b's hold after detailed routing was
-32.3 ps; its ``+`` marks flow scripts that commits 6c9b0b5 and c0c91c6
then committed, not RTL. Run r15 was lost with its machine, and none of its
figures is kept.
Run r16 is the release run (``r16_release.rst``); its routed rows are the
ECO stage's reports on the extracted routes, and its ECO row comes after
the delay cells and the new route of the block. Runs r16t1 and r16t2 take
run r16's placed database through the tree stage and global route with the
trunk repeaters, r16t1 without the extracted clock wire model that commit
e674f93 also holds (the ``-``); their global-route hold is the stage's own
estimate, which run r16 showed to be optimistic for the double-width trunk
nets (the record's sections 4 and 7).

Run r16v is the whole sign-off run made again on run r16's final database
(``r16_release.rst``, section 6.1): its setup is sign-off's at SS in func
and capture, its hold the worst of the three modes (shift at FF), and its
verdict ``SIGNOFF FAIL`` (drc and clocks failed, rtl and slack open).
Trial r16t3 runs the trim stage of commit 6b8ee0c on run r16's routed ECO
database; its figures are the stage's queries in the three modes at SS,
TT and FF (``eco_trim.rst``). Run r17 took run r16's placed database
through the tree stage and global route with the flow of commit ba4825f
(the trunk repeaters of e674f93), 11,852 hold buffers at the tree stage and
970 at global route; its detailed route, at 5 threads beside the sign-off
run, was stopped in its first iteration once run r16v's drc had shown that
the trunk rule's double width breaks the kit's rules. Run r18 takes run
r16's placed database through the tree stage, global route and detailed
route with the flow of commit 6e0bc6a (the trunk rule at the minimum width
with double spacing), at 8 threads and 10 for the router; 887 hold buffers
at global route. Its routed rows are timed by the trim stage's queries in
the three mode SDCs at SS, TT and FF (``r18_route.rst``); the trim row
runs that stage on the routed database without the ECO's other stages.
Run r19 takes run r18's routed database through the routed ECO of commit
2ac05fa (trim, 7 delay cells, the block routed again, trim), the final
stage, the views and the whole sign-off run (``r19_eco_signoff.rst``); its
ECO row is the last trim's queries in the three modes at SS, TT and FF,
and its sign-off row is sign-off's slack group, which gave the same
figures.
Run r20 is ``make signoff`` in a clean clone of commit be5a5c8 (release
1.1), from RTL to the whole sign-off run; its routed row is the trim
stage's first queries in the three modes, and its sign-off row is
sign-off's slack group (``r20_release.rst``).
Run r21t takes main's RTL of commit 3d9f410 (the port mends but the cut
frame's) through global route at eight threads as a trial of their timing;
it was not routed. Run r21 is ``make signoff`` in a clean clone of commit
98eeb02, the port mends and the tree stage of commit bbd3f02, from RTL to the
whole sign-off run; its routed rows are the trim stage's queries in the
three modes at SS, TT and FF, and its sign-off row is sign-off's slack group
(``r21_release.rst``).
Run r22 is ``make signoff`` in a clean clone of commit 97c772d (the raster
frame association, the 32-word input FIFO, the scan reorder's lockup latch
clocking and the ECO's delay-cell margin on SRAM pins), from RTL to the
whole sign-off run; its routed rows are the trim stage's queries in the
three modes at SS, TT and FF, and its sign-off row is sign-off's slack group
(``r22_release.rst``).
Run r23 is ``make signoff`` in a clean clone of commit f873db0 (the
settings take point chosen by video in, frames cut before their first line
reaching the vertical scaler, and the tree stage of commit dbe79c3), started
at 00:18 UTC on 25 December. Its tree stage raised the core's balancing
target to 333.1 ps (latest sink 361.6 ps at the tree stage), so it was
stopped there and resumed at 01:15 from the tree stage's repair with commit
94eac63, which caps each domain's target at 310 ps (core 340.0 ps, video-in
341.1 ps, mem 332.0 ps at their latest sinks, tree-stage estimates). It
ended in the routed ECO's new route, when its machine was replaced, and
left no final database; its rows are its global route and the routed
ECO's first queries in func at SS and FF, before its swaps.
Run r24 is ``make signoff`` in a clean clone of commit bed2bb4, with the
same RTL and flow as run r23, brought forward to commit d772dd8 during its
global route (the final stage's write order and the bench only), from RTL
to the whole sign-off run; its routed rows are the trim stage's queries in
the three modes at SS, TT and FF, and its sign-off row is sign-off's slack
group (``r24_release.rst``).

A commit with ``+`` had uncommitted RTL changes in the work tree when the run
started. The records of the runs that decided something are in this folder:

- ``r1_first_placement.rst``: the first placement of the whole design, and why
  its setup repair was stopped.
- ``r2_failing_units.rst``: failing endpoints by unit after electrical repair,
  which set the RTL timing work.
- ``r3_place.rst``: the reset copies and the horizontal scaler fix against r2.
- ``r4_place.rst``: the pipelined vertical scaler and deinterlacer, and the ABC
  delay target that changed nothing.
- ``r5_place.rst``: placement with every register timed, after the tied-high
  clock gates were bypassed.
- ``r6_first_pass.rst``: the first pass through scan, clock trees and
  routing, where detailed routing stopped at an SRAM pin edge, and run r7,
  which regrouped the chains and buffered the SRAM clock pins.
- ``r8_full_pass.rst``: the trees rebuilt without the tree builder's padding,
  with SLVT gates and balanced free registers, global routing with 15% held
  back, and the SRAM pin edges that stop detailed routing.
- ``r9_routed_pass.rst``: the first routed database, with M2 and M3 held back
  in global routing, the final database, GDS and views, the project's own
  checks on them and the first whole sign-off run; ``r9_clock_report.txt``
  holds its clock report.
- ``r9_signoff_verdict.rst``: the whole sign-off run on run r9 to its
  verdict, the cause found for each open group and the changes since; its
  figures were in ``signoff.csv`` until run r11's whole run replaced them.
- ``r10_global_route.rst``: the fixes that run r9's sign-off run called for,
  through global route, where setup came out 72 ps worse than in run r9.
- ``r11_clean_make.rst``: the first run built with ``make`` from a clean
  checkout to the GDS, the ECO that swaps cell flavours only, the wires its
  first database lost, and the sign-off groups run on it;
  ``r11_clock_report.txt`` holds its clock report.
- ``r11_signoff_verdict.rst``: the whole sign-off run on run r11 to its
  verdict, the cause found for each open group and the changes since; its
  figures were in ``signoff.csv`` until run r12's whole run replaced them.
- ``r12_clean_make.rst``: the changes that run r11's whole run called for,
  built with ``make`` from a clean clone to the GDS: placement that reads
  the pins, repair on the global routes, the own checks and the whole
  sign-off run on it; ``r12_clock_report.txt`` holds its clock report and
  ``signoff.csv`` the figures that its whole run wrote with ``--record``.
- ``rtl_check_trace.rst``: the rtl check of run r12's whole run traced to
  registers that synthesis merged, on the vertical scaler alone, and the
  synthesis setting that keeps equal registers apart.
- ``r13_clock_trees.rst``: the clock trees that the flow builds itself,
  through the tree stage and global route on run r13's placed database,
  with the clock report per domain and mode at both stages.
- ``ir_grid.rst``: the drop map of run r12 and the power grid designed for
  it, measured with signoff's ir group on run r12's database with the grid
  rebuilt.
- ``eco_delay_cells.rst``: the routed ECO's delay-cell stage on a copy of
  run r12's routed database, up to the stopped incremental route.
- ``scan_enable_tree.rst``: the cause of run r12's 8 slew pins on the
  ``scan_enable`` repeaters, the designed tree that replaces them, tried on
  run r12's global placement database through the tree repair stage, and
  the slew margin of the global-route repair.
- ``gatesim_reset_trace.rst``: the gatesim failure of run r14 from the
  second random start traced to the bench's AXI model, which judged VALID
  one clock edge before the reset could act after the clock's start.
- ``r16_release.rst``: the release run, ``make signoff`` from a clean clone
  to the whole sign-off run, the routed ECO that routes the block again, the
  rtl check on the stage databases, and the trunk-repeater trials r16t1
  and r16t2 on its placed database; ``r16_clock_report.txt`` holds its
  clock report on the final database. Its section 6.1 holds the whole
  sign-off run r16v to its verdict.
- ``eco_trim.rst``: trial r16t3, the routed ECO's flavour trim judged in
  every mode at SS, TT and FF on run r16's routed ECO database, and what
  made its timing sessions read as sign-off's.
- ``r18_route.rst``: run r18, the trunk repeaters and the trunk rule at the
  minimum width routed, with the trim tried on its routed database;
  ``r18_clock_report.txt`` holds its clock report on the routed database.
- ``r19_eco_signoff.rst``: run r19, the routed ECO judged in every mode on
  run r18's routed database, to the final database and the whole sign-off
  run; ``r19_clock_report.txt`` holds its clock report on the final
  database.
- ``r21_release.rst``: run r21, the re-layout of the port mends, a clean
  ``make signoff`` of commit 98eeb02 to its verdict, with the mends' bench
  cases before and after; ``r21_clock_report.txt`` holds its clock report
  on the final database.
- ``r22_release.rst``: run r22, the re-layout of the raster frame
  association and the 32-word input FIFO, a clean ``make signoff`` of commit
  97c772d to its verdict, with the cause of video-in's test clock insertion;
  ``r22_clock_report.txt`` holds its clock report on the final database.
- ``r24_release.rst``: run r24, the re-layout of the settings take point
  and the cut frames, a clean ``make signoff`` to its verdict;
  ``r24_clock_report.txt`` holds its clock report on the final database.
- ``r20_release.rst``: run r20, release 1.1, a clean ``make signoff`` of
  commit be5a5c8 to its verdict, with where the clock insertion goes and a
  trial of the next clock attempt; ``r20_clock_report.txt`` holds its clock
  report on the final database.

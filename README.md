# Heligoland-UDC

Heligoland-UDC is the video up, down and cross converter of a 12G-SDI broadcast
interface chip, one copy per SDI output. It takes four 4:2:2 10-bit pixels per
148.5 MHz clock, deinterlaces 1080i with a motion-adaptive, edge-directed
interpolator, scales vertically and horizontally with 64-phase polyphase
filters, crops and places the picture between bars, and sends it out on the
same four-pixel bus. Inside, one datapath on the 1.0625 GHz core clock handles
one pixel per cycle. Field history sits in DRAM behind a 128-bit AXI4 master,
and registers and coefficients are loaded over 32-bit AHB-Lite. The block is
taken from SystemVerilog RTL to GDS in the ASAP7 PDK as one flat level, `udc`,
with 13 SRAM macros on an L-shaped outline.

![Placed design](doc/layout.png)

The picture shows the final DEF of run r22, the re-layout of the raster
frame association and the 32-word input FIFO: the L outline with the SDI
receiver's notch at the northeast corner, the 13 macros in blue and the
standard-cell density in 4 um bins (fillers and decaps left out), drawn by
`flow/scripts/layout_picture.py`.

## Status

**The design is not signed off.** Main's RTL carries mends of defects seen
at the ports since release 1.1 (commit be5a5c8, run r20), and run r24
(`runs/r24_release.rst`) lays all of them out:

- Output frames are matched to the raster frames of the input frames that
  they were made from. Each raster frame expects the latest input frame
  whose start video out has seen, and an interlaced raster frame after a
  top field's expects the bottom field that follows.
- Resets of two domain cycles reach every other domain and flush both sides
  of each FIFO; a frame cut short ends at once on the pull side and no
  longer shifts later DRAM bursts; the direct horizontal form may end its
  outputs before its line; a new set's first frame is framed with its own
  sizes; a coefficient write that meets a core reset is answered by what
  happened to the bank; COMMIT[4] and DROPPED read consistently through
  resets; `rst_fabric_n` is timed as the AHB input it is.
- The input FIFO holds 32 words, so an interlaced field with 64-pixel lines
  no longer overflows it while the deinterlacer waits for both field reads.
- Video in chooses the input frame that takes a committed set (the
  specification, section 6.3). It tags the first frame start that it writes
  after the request reaches it, a top field while the running set is
  interlaced, and the tag travels with the sof word to the core and with the
  frame start to video out, which therefore loads at the start of that
  frame's raster frame and, but for a core reset while a commit is pending
  (below), never inside one. The drift run's phase for it (raster 66 x 12
  to 72 x 11 and back, committed one line after a top field start) fails on
  commit dbe79c3 with 12 errors and passes on main.
- A field cut before the deinterlacer has sent a line of it, a frame that
  ends before its crop window origin, and a shrunk line cut short all still
  reach the vertical scaler as a frame, so every output frame holds the
  input frame whose number it carries (the specification, section 4.6).
  The vscale run's phase for it fails on commit dbe79c3 with 117 errors and
  passes on main.
- The tree stage lets a root drive eight taps, ends a test clock branch
  with repeaters on its last repeater, hangs each lockup latch one stage
  above its neighbour's leaf (commit dbe79c3), and caps each domain's
  branch balancing target at 310 ps (commit 94eac63). Video-in's test clock
  insertion falls from run r22's 410.8 ps to 333.6 ps.

Run r24 is `make signoff` in a clean clone of commit bed2bb4 with an empty
build folder, started at 04:03 UTC on 25 December and brought forward
during global route to commit d772dd8, whose changes (the final stage's
write order and the bench) no stage before the final stage reads. It ran
from RTL to GDS, the hand-off views and the project's own checks. Run r23,
with the same RTL and flow, was lost with its machine in the routed ECO.
Run r24's routed ECO ended with setup +6.7 ps and hold +2.0 ps in every
mode at SS, TT and FF, and the project's own checks pass, the clock report
included: every domain meets 350 ps of insertion and 80 ps of skew in
every mode at SS and FF (video-in 333.6 ps, the core 343.8 ps in shift).
The whole sign-off run could not end before the machine's session did and
was stopped, so it gave no verdict (`runs/r24_release.rst`, section 6).
Before it was stopped it had passed size, placement, structure, design,
grid, crossings, equiv and lvs. Run alone on the same final database
(`signoff run --only`, stopped at 11:33 before constrained, routing, power
and ir had ended), macros, parasitics, electrical, slack (54 of 54),
corners, clocks (27 of 27), exceptions and sdc passed.

Open, each with its row in `signoff/pending` where it has one:

- The whole sign-off run on run r24's layout. Of its checks, gatesim, drc,
  routing, constrained, power, ir and the record of its figures did not run
  or end on this layout; bench, coverage and mutants ran in the local CI of
  the same bench.
- rtl: a `tool:` row, as in releases 1.0 and 1.1 (14 outputs and 21
  registers differ in run r22's whole run); alone on run r24's final
  database it passes 7 of 7 items.
- The plan's size estimate of about 50,000 placed instances (run r22:
  127,230 placed cells; run r24: 127,302 logic cells in the SLVT count).

Weaknesses that are known and not mended or not tested:

- A drifted raster whose frame starts a few cycles after an input frame
  start has no bench phase: the bench's checker leaves a drifted raster's
  frames unmatched.
- Settings take point: a core reset while a commit is pending whose first
  field after the release is a bottom field lets the core run the new set
  one raster frame before vout does (the specification, section 6.3, says
  so); a video-in reset with a tagged word still in the input FIFO followed
  by a cancel can leave vout with a set that the core declines; a disabled
  vout loads a set at once that a later cancel may decline. These are read
  from the RTL; none has a bench phase.
- Mutants: the draw on commit d772dd8 (local CI) catches 26 of 30 in the
  all draw (86.7%) and 17 of 20 in the control draw (85%), both above their
  bars. Survivors of the all draw: 3 (a bank-active bit stuck at 1 in the
  vertical scaler's word load) and 23 (a vscale word's reset stuck at 1 in
  its SRAM enable), which by reading the RTL change no port; 10 (the motion
  reader's line count), which shows only with fields of 2,048 lines or more;
  16 (the AXI master's header), which differs only if FIELD_BASEn changes
  between a field's header and its first word. Survivors of the control
  draw: 97 (the horizontal scaler's position start in its width count), 99
  (a case match of the vertical scaler's shrink sequence) and 104 (video
  out's load taken at the first raster frame start after the tag, whatever
  frame it expects); none has been studied for a phase. Mutant 93, which
  inverts `u_vin.frame_take` for every reader (so the tag toggles on each
  `clk_vin` cycle between frame starts and vout, with both video clocks at
  one rate, reads the right value), is caught since the illegal run ends
  with `clk_vout` genlocked at 148.35 MHz, which moves vout's sample to the
  fourth `clk_vin` edge.
- The bench's model decides which frame takes a set by time, 100 ns before
  the frame start; no phase commits in the 30 to 100 ns before a start.
- Cut frames: the content of a cut frame and of the two fields that read
  it is not compared; the vscale run's second cut (a top field cut in its
  line 0) runs after the first and was not seen failing alone; a frame cut
  with the vertical shrink ahead of the horizontal scaler was not run; two
  cuts within about a line leave the first frame with old bank lines where
  bars are due, its number staying right (read from the RTL, not run).
- The top-level bench's largest generated file takes about 30 minutes to
  compile on a loaded machine.

Release 1.1 (run r20, `runs/r20_release.rst`) remains the last release;
release 1.0 (run r16) is superseded. The run-by-run history is in
`runs/runs.rst`.

## Targets and results

The following table compares the specification's targets with run r24's
figures (signoff 1.6d and the project's own checks on the final database,
commit bed2bb4's RTL and flow). Where a check did not run on run r24's
layout, the row says so and gives run r22's figure.

| Target (specification) | Run r24 | State |
|---|---|---|
| Core clock 1.0625 GHz and memory clock 800 MHz at SS with 5% OCV | sign-off's slack group, run alone on the final database: 54 of 54 items pass in every mode at every corner; the trim stage's queries give setup +6.7 ps in func and capture at SS and +308.5 ps in shift | met |
| Hold at SS and FF | every hold item of the slack group passes; hold +2.0 ps at FF in every mode in the trim stage's queries | met |
| Slew, capacitance and port buffers (electrical limits) | sign-off's electrical group: 19 of 19 items pass | met |
| Port budgets, `rst_fabric_n` at the AHB budget | sign-off's sdc group passes 34 of 34 items; constrained did not finish on this layout (run r22: 26 of 26) | met |
| Skew within 80 ps, insertion within 350 ps per domain and mode | every domain in every mode at SS and FF (`runs/r24_clock_report.txt`): core 336.5 ps in func and capture and 343.8 ps in shift, skew 68.2 ps; video-in 333.6 ps, skew 57.9 ps; video out 306.3 ps, skew 25.7 ps; sign-off's clocks group passes 27 of 27 items | met |
| About 50,000 placed instances | 127,302 cells without fill, decap and taps (the SLVT count); 111,053 cells synthesized; sign-off's size group passes, its figures were not recorded (run r22: 127,230 placed cells) | open: the plan's estimate is to be corrected |
| Outline an L, notch 35% x 40%, die at most 88,070 um2 | die 350.352 x 251.370 um; 56.91% utilization; sign-off's size, placement and grid groups pass, and so does macros (19 of 19) | met |
| Signals on M1 to M7 | routed on M2 to M7 with no router violation; lvs passes 7 of 7; routing did not finish on this layout; drc did not run on this layout (run r22: no marker in 188 windows) | open: drc |
| SLVT at most 35% of cells | 3.29% (4,190 of 127,302) | met |
| Static IR drop within 3% per rail | power and ir did not finish on this layout (run r22: 1.96%) | open: not run on run r24 |
| Output throughput at least 593 Mpixel/s | 594 Mpixel/s in the workload run (local CI of commit d772dd8) | met |
| Coverage 90% of lines and branches | coverage 3 of 3 in the local CI of commit d772dd8 (run r22: lines 98.3%, branches 97.0%) | met |
| Function of the RTL and netlists | equiv 6 of 6 and crossings 27 of 27 on run r24; bench 20 of 20 and mutants 26 of 30 and 17 of 20 in the local CI of commit d772dd8; rtl open as a `tool:` row (alone on run r24's final database 7 of 7); gatesim did not run on this layout (run r22: 25 of 25) | open |
| 16 scan chains within 10% of each other, shift, reset and OCC simulations | 16 chains of 1,681 and 1,682 flops with 4 lockup latches; the scan, reset and both OCC simulations on the final netlist pass | met |

## Use

The test command, which CI runs on every landing, is

    signoff run signoff/udc.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

followed by the flow through global placement and its checks (`.ci/run`).
CI places without the timing-driven and routability iterations of global
placement (`GLOBAL_PLACE_DRIVEN=0`), because none of its checks reads the
slack or congestion that they improve, and the slack printed at that stage in
CI is therefore far worse than in the full build, which keeps both
iterations. The sign-off groups and the unit benches run beside the flow.
A local run of `.ci/run` on a clean clone of commit d772dd8 with an empty
HOME passed in 3,990 s, 10 of 10 steps, at a lowered priority while a
layout run shared the machine (bench 20 of 20, coverage 3 of 3, mutants 26
of 30 in the all draw and 17 of 20 in the control draw). Its bench runs
took 53 s in all under that load, and the sign-off command notes that over
40 s slows gatesim and mutants.

Other entry points:

| Command | What it does |
|---|---|
| `make synth` | ORFS synthesis at the slow corner, netlist in `build/udc/1_synth.v` |
| `make global_place` | floorplan, power grid, global placement and scan stitching on the L outline |
| `make place` | electrical and setup repair before the clock tree |
| `make cts` | clock trunks, taps, heads and leaf buffers, branch balancing and test-branch delay, chain regrouping, timing repair at SS and FF |
| `make global_route`, `make route` | global and detailed routing |
| `make eco`, `make final` | the routed ECO, judged in each mode at SS, TT and FF, one timing session a mode and corner: flavour swaps on the routed database, delay cells on the hold endpoints that they leave, a new detailed route of the block from its guides when any cell was added, and flavour swaps again (`runs/eco_trim.rst`); fillers, final database, netlist, DEF and SPEF |
| `make gds`, `make views` | GDS by KLayout, then the LEF abstract, Liberty per mode at SS and FF, the standalone mode SDCs and the pin order (`doc/integration.rst`, section 8) |
| `make views-read` | each hand-off view read back by the tool that consumes it (`runs/handoff_views.rst`) |
| `make signoff` | everything above from a clean checkout, the project's own checks, and the whole sign-off run |
| `make ci-flow` | each mode's SDC on the placed design: no unconstrained endpoint, no unmatched name |
| `make check-floorplan` | the floorplan and scan chain targets on the placed design |
| `make clock-report`, `make slvt-share`, `make utilization`, `make ir-sources` | the targets that `signoff` does not measure (`DB=` another database) |
| `make unit`, `make unit-<bench>` | the unit testbenches in `tb/unit/`, built by Verilator one after another |
| `make scan-sim`, `make reset-sim`, `make occ-sim` | the netlist simulations (`NETLIST=` another netlist) |
| `make checks-bad`, `make check-floorplan-bad`, `make eco-guard-bad`, `make eco-trim-bad` | each of the project's own checks and stage guards, seen to fail on its kept bad case |

`build/` is a scratch folder that every run may empty; nothing in it is
committed. The flow needs the tools installed on the machine: OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang,
Icarus Verilog, Verilator, KLayout with its Python module (`$PYTHON_EXE`), and
`signoff`, the project's sign-off command, which judges everything the flow
builds. OpenROAD's `save_image` fails here, so the layout picture is drawn by
KLayout (`flow/scripts/layout_picture.py`).

The block is flat, so no flat-timing script across a hierarchy is needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` has behavioural models of the four SRAM macros |
| `tb/` | top-level testbench and bit-exact reference model; `tb/unit/` has unit benches and `tb/netlist/` the netlist benches |
| `doc/` | specification, interface, design review, integration notes and the pin order |
| `flow/` | constraints by mode, ORFS synthesis settings, the Tcl stages |
| `scripts/` | the project's own checks and netlist simulations |
| `signoff/` | sign-off configuration, locked limits, IR feed points, open items |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | test inputs the project writes (`tests/cases/`) and the make rules of the own checks |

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

The picture shows the final DEF of run r21, the re-layout of main's RTL:
the L outline with the SDI receiver's notch at the northeast corner, the 13
macros in blue and the standard-cell density in 4 um bins (fillers and
decaps left out), drawn by `flow/scripts/layout_picture.py`.

## Status

**The design is not signed off.** Main's RTL carries mends of defects seen
at the ports since release 1.1 (commit be5a5c8, run r20): output frames are
matched to the raster frames of the input frames that they were made from,
video out loads a new set at the raster frame of the frame that took it,
resets of two domain cycles reach every other domain and flush both sides of
each FIFO, a frame cut short ends at once on the pull side and no longer
shifts later DRAM bursts, the direct horizontal form may end its outputs
before its line, a new set's first frame is framed with its own sizes, a
coefficient write that meets a core reset is answered by what happened to
the bank, COMMIT[4] and DROPPED read consistently through resets, and
`rst_fabric_n` is timed as the AHB input it is. Each has a case in the
top-level bench that fails on release 1.1's RTL (`runs/r21_release.rst`,
section 2).

Since run r21, main also has these changes, which no layout run has yet
carried to the end:

- Each raster frame expects the latest input frame whose start video out has
  seen, rather than the push side's frame number, which arrives later; an
  interlaced raster frame after a top field's expects the bottom field that
  follows. vout_field takes the parity of the shown frame's own first word
  when that word is the raster frame's first cycle. The drift run has four
  new phases and the underflow run one, which fail on the RTL of run r21
  (drift errors=193, underflow errors=62) and pass on main. A drifted
  raster whose frame starts a few cycles after an input frame start, a case
  of the same cause, has no phase of its own: the bench's checker leaves a
  drifted raster's frames unmatched.
- The input FIFO holds 32 words instead of 16, so the start of an
  interlaced field with 64-pixel lines no longer overflows it while the
  deinterlacer waits for both field reads: the vscale run, which failed on
  the RTL of run r21 (errors=67), passes, with the worst fill at 30 of 32
  words (a scratch monitor, not committed).
- The scan reorder keeps each lockup latch on the clock leaf of the flop
  that it stands beside; in run r21 the reorder moved the latch on video
  out's clock to a leaf 149.7 um away (the clock slew miss and video out's
  skew). On a copy of run r21's tree database the latch's clock slew at SS
  is 13.6 ps instead of 149.4 ps (tree-stage estimate, not routed).
- The routed ECO gives SRAM input pins delay cells up to 10 ps of hold slack
  (8 ps above the other endpoints' target), since the ECO's new route of
  the block moved the two line-bank pins of run r21 by up to 8 ps after the
  delay cells were chosen.

Run r22, `make signoff` in a clean clone of commit 97c772d, carries these
into a layout. When this README was last written it had reached the routed
ECO: 110,951 cells synthesized (run r21: 106,305), 16 chains of 1,678 and
1,679 flops with 4 lockup latches, global route with no overflow and the
flow SDC's setup at -0.26 ps and hold at +5.0 ps, detailed route with no
violation in 29 min, then in func at SS setup +5.0 ps and at FF hold
-7.9 ps on 38 endpoints before the ECO, and -0.7 ps on 2 after its flavour
swaps, which placed 631 delay cells on 630 hold endpoints for its new
route (`runs/runs.rst`). Its sign-off has not run, so the figures below
are still run r21's.

Run r21 laid out that RTL: `make signoff` in a clean clone of commit 98eeb02
with an empty build folder, from RTL to GDS, the hand-off views, the
project's own checks and the whole sign-off run in 4 h 20 min. Its verdict:

    SIGNOFF FAIL udc (not signed off): 19 passed; failed: drc, slack, clocks; open: bench, coverage, mutants, gatesim, rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The drc group fails only on the pending row of release 1.1's V1.S.2
marker, which the new layout no longer has; the row is removed since. Open,
each with its row in `signoff/pending`:

- slack: hold at FF misses by 2.95 ps on two line-bank write pins in every
  mode; setup is met (+6.8 ps).
- clocks: the clock slew at one scan lockup latch on video out's clock is
  159.6 ps against 60 ps.
- bench, coverage, mutants, gatesim: the vscale run failed in its
  interlaced phase with 64-pixel lines, whose field starts overflowed the
  16-word input FIFO. It passes on main's RTL with the 32-word FIFO;
  gatesim on run r21's netlists still fails it, and coverage and mutants
  were not judged in run r21.
- rtl: a `tool:` row, as in release 1.1 (14 outputs and 21 registers differ
  in the whole run; the check alone passed on release 1.1's database).
- Clock insertion (the project's clock report): the core now meets 350 ps
  in every mode, video-in misses in shift and capture (379.9 ps) and video
  out's skew is 83.4 to 91.4 ps; the latest sink of both is a scan lockup
  latch.
- The plan's size estimate of about 50,000 placed instances (132,837
  placed).

Release 1.1 (run r20, `runs/r20_release.rst`) remains the last release;
release 1.0 (run r16) is superseded. The run-by-run history is in
`runs/runs.rst`.

## Targets and results

The following table compares the specification's targets with run r21's
figures (signoff 1.6d and the project's own checks on the final database of
commit 98eeb02).

| Target (specification) | Run r21 | State |
|---|---|---|
| Core clock 1.0625 GHz and memory clock 800 MHz at SS with 5% OCV | sign-off's slack group: setup +6.8 ps in every mode | met |
| Hold at SS and FF | hold -2.95 ps at FF on 2 endpoints (line-bank write data), 51 of 54 slack items pass | open |
| Slew, capacitance and port buffers (electrical limits) | sign-off's electrical group: 19 of 19 items pass | met |
| Port budgets, `rst_fabric_n` at the AHB budget | sign-off's constrained and sdc groups pass; `rst_fabric_n` +2,324 ps setup at SS, +48.7 ps hold at FF | met |
| Skew within 80 ps, insertion within 350 ps per domain and mode | core 338.7 ps in func and capture and 344.6 ps in shift, skew 63.0 ps; video-in 379.9 ps in shift and capture; video out skew 83.4 ps in func and 91.4 ps in shift and capture (`runs/r21_clock_report.txt`); every domain at FF passes; sign-off's clocks group 24 of 27 (lockup latch clock slew) | open |
| About 50,000 placed instances | 132,837 placed instances before fill (123,056 logic cells, 9,768 taps and endcaps, 13 macros); 106,305 cells synthesized | open: the plan's estimate is to be corrected |
| Outline an L, notch 35% x 40%, die at most 88,070 um2 | die 350.352 x 251.370 um (88,068 um2); 55.83% utilization; sign-off's size, placement, macros and grid groups pass | met |
| Signals on M1 to M7 | routed on M2 to M7 with no router violation, 962,990 um of wire; lvs and routing pass; drc: no marker in 188 windows | met |
| SLVT at most 35% of cells | 3.38% (4,155 of 123,056 logic cells) | met |
| Static IR drop within 3% per rail | VDD 1.95%, VSS 2.33% worst drop in sign-off's ir group, with the chip's bumps as feed points | met |
| Output throughput at least 593 Mpixel/s | 594 Mpixel/s in the workload run | met |
| Coverage 90% of lines and branches | not measured while the vscale run fails | open |
| Function of the RTL and netlists | bench 19 of 20 items and gatesim 22 of 24 (the vscale run), equiv 6 of 6, crossings 26 of 26; mutants not drawn; rtl open as a `tool:` row | open |
| 16 scan chains within 10% of each other, shift, reset and OCC simulations | 16 chains of 1,595 and 1,596 flops, flushed with random bits on the final netlist (6,864 shift cycles); the reset simulation and both OCC simulations (32 captures each) pass | met |

## Use

The test command, which CI runs on every landing, is

    signoff run signoff/udc.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

followed by the flow through global placement and its checks (`.ci/run`).
CI places without the timing-driven and routability iterations of global
placement (`GLOBAL_PLACE_DRIVEN=0`), because none of its checks reads the
slack or congestion that they improve, and the slack printed at that stage in
CI is therefore far worse than in the full build, which keeps both
iterations. The sign-off groups and the unit benches run beside the flow.
A local run of `.ci/run` on a clean clone of commit 00667ac with an empty
HOME passed in 2,068 s while run r22's routed ECO shared the machine (bench
20 of 20, coverage 3 of 3, mutants open at 25 of 30 caught).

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

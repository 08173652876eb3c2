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

The picture shows run r9's final DEF, the first routed database: the L
outline with the SDI receiver's notch at the northeast corner, the 13 macros
in blue and the standard-cell density in 4 um bins (fillers and decaps left
out), drawn by `flow/scripts/layout_picture.py`.

## Targets and results

The following table compares the specification's targets with the latest
measured figures. Each figure names the run that made it (see `runs/`).

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 1.0625 GHz at SS with 5% OCV, func and capture | missed on the routed database: setup WNS -52.4 ps on 189 endpoints (TNS -2.09 ns) in func and capture at SS in the whole sign-off run; the routed ECO is switched off. Run r10 reached -120.9 ps at global route (r9: -48.6 ps), see `runs/r10_global_route.rst` | r9, r10 |
| Memory clock 800 MHz | see the core clock row | r9 |
| Hold at SS and FF | missed on the routed database: -222 ps at SS and -141 ps at FF in func in the whole sign-off run, from scan_in paths that the mode SDCs of commit 7a452e3 no longer time; with those SDCs (OpenSTA on the same database) -8.4 ps at SS and -18.4 ps on 312 endpoints at FF in func, -40.3 ps at SS in shift | r9 |
| About 50,000 placed instances (HTAPS 6 to 10) | 138,458 placed instances in the final database (128,661 logic cells, 9,784 taps and endcaps, 13 macros), 248,152 fillers and decaps besides; 106,466 cells synthesized | r9 |
| Outline an L, 1.4:1, notch 35% x 40%, 53% utilization | die 350.784 x 251.910 um (88,366.0 um2); the L's core 73,763.0 um2; 56.69% utilization (41,815.7 um2 of cells, taps and macros) | r9 |
| Signals on M1 to M7 | routed on M2 to M7 with no violation after 31 iterations of the detailed router, 1,059,841 um of wire and 1,338,387 vias | r9 |
| Output throughput at least 593 Mpixel/s | 594.0 Mpixel/s in the workload run | bench, commit 1bcde34 |
| Coverage 90% of lines and branches | passes in run r9's whole sign-off run and in CI | r9 |
| Skew within 80 ps, insertion within 350 ps per domain and mode | skew met except vout in shift and capture at SS (84.7 ps); insertion missed: 494.7 to 562.4 ps at SS in func, 648.3 to 706.1 ps in shift, 354.2 to 376.6 ps at FF in func for core, mem and vout (routed parasitics, `runs/r9_clock_report.txt`) | r9 |
| SLVT at most 35% of cells | 6.39% (8,227 of 128,661 logic cells) | r9 |
| Static IR drop within 3% per rail | missed as signoff counts it: VDD 4.04%, VSS 4.48%, worst at the southeast ring buffer SRAM, with the feed points at the chip's bumps; the limits add the specification's SRAM figures to the Liberty power, and with the SRAMs at those figures alone signoff's ir script gave 1.42% and 1.46% (`runs/r9_signoff_verdict.rst`) | r9 |
| 16 scan chains within 10% of each other | 16 chains of 1,574 and 1,575 flops; the shift simulation passes through every chain on the final netlist (6,775 shift cycles, seed 1) | r9 |
| One netlist simulation per OCC | both pass on the final netlist, 32 captures each in both halves of `test_clk` | r9 |
| No control output unknown after reset | passes on the final netlist | r9 |

## Status

The design is not signed off. The open items, each with its figure, are in
`signoff/pending`.

**RTL freeze** is declared on the RTL of commit 1bcde34 (`rtl/` unchanged
since), with the outline it was taken to: a die of 350.784 x 251.910 um
(88,366.0 um2), an L-shaped core of 73,763.0 um2, and 56.69% utilization of
that core by cells, taps and macros in run r9's final database. From here an
RTL change needs a reason from a report, a review or a failing test.

Run r9 (`runs/r9_routed_pass.rst`, flow scripts of commit 892a81f, RTL of
commit 1bcde34) is the first to route the design: detailed routing finished
with no violation, and the final database, GDS, hand-off views, the
project's own checks and a whole sign-off run followed. That run went to its
verdict with the configuration of commit 3fc1504
(`runs/r9_signoff_verdict.rst`, figures in `runs/signoff.csv`):

    SIGNOFF FAIL udc (not signed off): 13 passed; failed: sdc, constrained,
    exceptions, record; open: gatesim, rtl, structure, crossings, routing,
    ir, drc, lvs, slack, clocks, electrical

The four failed groups failed only on stale open rows. The causes of the
open groups were found, and most have a fix on main since: the bench's
monitors read scan data in test mode (gatesim), synthesis restructured
registers (rtl), the AXI responses and two spare read bits were not listed
(structure), no crossing was listed (all are now), KLayout lost short wire
ends and single-point wires (lvs, now passing on run r9's DEF), the ECO
stage saved its database after extraction and so dropped the router's
202,191 patches (with the final stage run again on the routed database
itself, the routing check passes and the DRC deck finds no marker in the
windows it drew), a single tie cell
and no port buffers (electrical), and test_mode's tester budget and scan_in
hold in the mode SDCs (slack). Open without a fix: the routed setup and hold
misses, since the routed ECO is still switched off, the clock slew at the
scan_enable samplers, and the IR limit,
which counts the SRAMs above the specification's figures.

Run r10 (`runs/r10_global_route.rst`) took the fixes that act before
routing through global route from a clean work tree: no overflow, hold
-20.4 ps, but setup -120.9 ps, 72 ps worse than run r9, at the vertical
scaler's bank pointer, which drives its 256-bit select through seven
repeater levels. It was not routed. A clean `make` through to the GDS has
not been run end to end on one commit yet.

Open, with their figures in `signoff/pending`: setup and hold on the routed
database, insertion delay everywhere and skew in one domain, the clock slew
at the scan_enable samplers, the IR limit as counted,
a fabric reset in the middle of a commit (the core and vout can end up on
different settings), and the bench gaps.

The bench passes all twelve runs, and the mutant check catches 26 of 30
mutants over all modules and 15 of 20 in control logic. `signoff run --early`
and the floorplan and scan checks run in CI on the placed design.

## Use

The test command, which CI runs on every landing, is

    signoff run signoff/udc.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

followed by the flow through global placement and its checks (`.ci/run`).
Other entry points:

| Command | What it does |
|---|---|
| `make synth` | ORFS synthesis at the slow corner, netlist in `build/udc/1_synth.v` |
| `make global_place` | floorplan, power grid, global placement and scan stitching on the L outline |
| `make place` | electrical and setup repair before the clock tree |
| `make cts` | clock trees, branch and domain balancing, chain regrouping, timing repair at SS and FF |
| `make global_route`, `make route` | global and detailed routing |
| `make eco`, `make final` | cell-flavour swaps for setup and hold on the routed database (no routing change), fillers, final database, netlist, DEF and SPEF |
| `make gds`, `make views` | GDS by KLayout, then LEF, Liberty per mode and corner, and the mode SDCs |
| `make signoff` | everything above from a clean checkout, the project's own checks, and the whole sign-off run |
| `make ci-flow` | each mode's SDC on the placed design: no unconstrained endpoint, no unmatched name |
| `make check-floorplan` | the floorplan and scan chain targets on the placed design |
| `make clock-report`, `make slvt-share`, `make utilization`, `make ir-sources` | the targets that `signoff` does not measure (`DB=` another database) |
| `make unit`, `make unit-<bench>` | the unit testbenches in `tb/unit/`, built by Verilator one after another |
| `make scan-sim`, `make reset-sim`, `make occ-sim` | the netlist simulations (`NETLIST=` another netlist) |
| `make checks-bad`, `make check-floorplan-bad`, `make eco-guard-bad` | each of the project's own checks, seen to fail on its kept bad case |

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
| `doc/` | specification, interface, design review |
| `flow/` | constraints by mode, ORFS synthesis settings, the Tcl stages |
| `scripts/` | the project's own checks and netlist simulations |
| `signoff/` | sign-off configuration, locked limits, IR feed points, open items |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | test inputs the project writes (`tests/cases/`) and the make rules of the own checks |

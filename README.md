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

The picture shows run r8's global-route database, after the clock tree and
hold repair and with the SRAMs on the M4 tracks: the L outline with the SDI
receiver's notch at the northeast corner, the 13 macros in blue and the
standard-cell density in 4 um bins, drawn by `flow/scripts/layout_picture.py`
from its DEF.

## Targets and results

The following table compares the specification's targets with the latest
measured figures. Each figure names the run that made it (see `runs/`).

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 1.0625 GHz at SS with 5% OCV, func and capture | met at placement (+0.70 ps, ideal clocks); after the tree one failing setup endpoint (the memory controller's scan_enable sampler, -73.8 ps); -49.1 ps on global-route parasitics under the implementation SDC (TNS -3.23 ns) | r8 |
| Memory clock 800 MHz | met at placement; see the core clock row for global route | r8 |
| Hold at SS and FF | -107.9 ps on global-route parasitics, after 21,090 hold buffers at a 15 ps margin; a repeat of the repair with a 5 ps margin (commit 401012f) repaired every endpoint with 11,403 buffers, -5.07 ps after legalization | r8 |
| About 50,000 placed instances (HTAPS 6 to 10) | 106,466 cells synthesized; 148,125 cells with taps after the clock tree and hold repair | r8 |
| Outline an L, 1.4:1, notch 35% x 40%, 53% utilization | die 350.784 x 251.910 um; 57.65% utilization over the L's core after the clock tree (42,521 um2 of cells, taps and macros) | r8 |
| Signals on M1 to M7 | global route on M2 to M7 with no overflow, 18.5% of the resources used | r8 |
| Output throughput at least 593 Mpixel/s | 594.0 Mpixel/s in the workload run | bench, commit 1bcde34 |
| Coverage 90% of lines and branches | 97.6% of lines, 95.8% of branches | sign-off run, commit 1bcde34 |
| Skew within 80 ps, insertion within 350 ps per domain and mode | skew met everywhere (at most 73.9 ps); insertion missed: 410 to 594 ps at SS in func, 573 to 747 ps in shift, 273 to 385 ps at FF in func (estimated parasitics, `runs/r8_clock_report.txt`) | r8 |
| SLVT at most 35% of cells | 5.95% (8,227 of 138,341 logic cells) after the clock tree | r8 |
| Static IR drop within 3% per rail | not measured: no final database | |
| 16 scan chains within 10% of each other | 16 chains of 1,574 and 1,575 flops; the shift simulation passes through every chain (6,775 shift cycles, seed 1) | r8, tree netlist |
| One netlist simulation per OCC | both pass on run r8's tree netlist, 32 captures each in both halves of `test_clk` | r8, tree netlist |
| No control output unknown after reset | passes on run r8's tree netlist | r8, tree netlist |

## Status

The design is not signed off, and RTL freeze has not been declared. The open
items, each with its figure, are in `signoff/pending`.

The flow runs from RTL through scan stitching, clock trees, timing repair and
global routing with no overflow (run r8, `runs/r8_full_pass.rst`). Detailed
routing had stopped with DRT-0255 at the pin edge of a 256x256 bank in every
run before: at `u_vscale.u_vbank4` in runs r6 and r7 and, with that bank
moved, at the line bank in r8's first route. The banks' M4 pins lay off the
M4 tracks; since commit 71f5291 each SRAM is moved onto the tracks before
global routing, and r8's second route then finished its first iteration with
no DRT-0255, leaving 43,110 violations, most of them on M2. Its second
iteration was stopped after 17 minutes at about a fifth of its boxes, with
the router at 43.7 GB of the machine's 47 GB, so no routed database, GDS,
hand-off views or whole sign-off run exist yet, and the IR drop is not
measured.

The clock trees are now built without the tree builder's latency padding,
from SLVT clock gates, with the free registers of each leaf balanced as
branches of their own. On r8's tree database skew is within 80 ps in every
domain, mode and corner (at most 73.9 ps), but insertion still misses
350 ps (410 to 594 ps at SS in func). Hold repair inserted 21,090 buffers and
stopped at its limit; with its margin cut from 15 to 5 ps it needs 11,403.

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
| `make eco`, `make final` | timing repair on the routed database, fillers, final database, netlist, DEF and SPEF |
| `make gds`, `make views` | GDS by KLayout, then LEF, Liberty per mode and corner, and the mode SDCs |
| `make signoff` | everything above from a clean checkout, the project's own checks, and the whole sign-off run |
| `make ci-flow` | each mode's SDC on the placed design: no unconstrained endpoint, no unmatched name |
| `make check-floorplan` | the floorplan and scan chain targets on the placed design |
| `make clock-report`, `make slvt-share`, `make utilization`, `make ir-sources` | the targets that `signoff` does not measure (`DB=` another database) |
| `make scan-sim`, `make reset-sim`, `make occ-sim` | the netlist simulations (`NETLIST=` another netlist) |
| `make checks-bad`, `make check-floorplan-bad` | each of the project's own checks, seen to fail on its kept bad case |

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

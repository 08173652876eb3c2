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

The picture shows run r4a after setup repair at placement: the L outline with the SDI receiver's notch at the
northeast corner, the 13 macros in blue and the standard-cell density in 4 um
bins.

## Targets and results

The following table compares the specification's targets with the latest
measured figures. Each figure names the run that made it (see `runs/`).

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 1.0625 GHz at SS with 5% OCV, func and capture | met after setup repair at placement: worst setup slack +0.25 ps in func and in capture (placement parasitics, ideal clocks, before the clock tree; registers behind three tied-high clock gates untimed) | r4a |
| Memory clock 800 MHz | met after setup repair at placement: +9.5 ps in func and capture | r4a |
| About 50,000 placed instances (HTAPS 6 to 10) | 107,178 cells synthesized, 109,857 placed after setup repair, at HTAPS 6 | r4a |
| Outline an L, 1.4:1, notch 35% x 40%, 53% utilization | die 351.1 x 251.9 um, notch 121.3 x 99.1 um, 53.7% of the L's 73,824 um2 core area after setup repair | r4a |
| Signals on M1 to M7 | maximum signal layer M7, no pin above it | r4a |
| Output throughput at least 593 Mpixel/s | 594.0 Mpixel/s in the workload run | bench, commit 1a92c22 |
| Coverage 90% of lines and branches | 97.6% of lines, 95.5% of branches | sign-off run, commit 1a92c22 |
| Setup and hold in every mode at SS and FF | not measured: no clock tree or routing yet | |
| Skew within 80 ps, insertion within 350 ps per domain and mode | not measured: no clock tree yet | |
| SLVT at most 35% of cells | 0.7% (815 of 109,857) after setup repair at placement | r4a |
| Static IR drop within 3% per rail | not measured: no final database yet | |
| 16 scan chains within 10% of each other | not stitched yet; every flop outside the clock controllers is swapped to a scan flop | r4a |
| One netlist simulation per OCC | both OCCs pass on RTL with the kit's cell models (unit bench); no netlist simulation yet | unit bench |

## Status

The design is not signed off. The open items, each with its figure, are in
`signoff/pending`. RTL freeze has not been declared.

The flow runs from RTL through placement on the L floorplan at the real
clock, and `signoff run --early` passes on the placed design in every mode.
The bench passes all twelve runs. The mutant check catches 23 of 30 mutants
over all modules (26 are needed) and 14 of 20 in control logic (enough). Placed setup timing meets the core and
memory periods in func and capture after setup repair, with scan flops, clock
gates, 5% OCV and the locked uncertainty in (`runs/r4_place.rst`); that is
before the clock tree and with placement parasitics only, and the registers
behind three clock gates with a tied-high enable were untimed in that run. The floorplan stage now bypasses such gates; no placement has been
run since. Clock trees, scan stitching, routing,
GDS, the hand-off views and a whole sign-off run have not been done.

## Use

The test command, which CI runs on every landing, is

    signoff run signoff/udc.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

followed by the flow through global placement and its checks (`.ci/run`).
Other entry points:

| Command | What it does |
|---|---|
| `make synth` | ORFS synthesis at the slow corner, netlist in `build/udc/1_synth.v` |
| `make global_place` | floorplan, power grid and global placement on the L outline |
| `make resize` | legal placement, electrical repair and a failing-endpoint report by unit |
| `make place` | setup repair before the clock tree, with worst paths in func and capture |
| `make ci-flow` | each mode's SDC on the placed design: no unconstrained endpoint, no unmatched name |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make check-floorplan-bad` | the same check, seen to fail on the kept bad case |

`build/` is a scratch folder that every run may empty; nothing in it is
committed. The flow needs the tools installed on the machine: OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
and `signoff`, the project's sign-off command, which judges everything the
flow builds. Clock-tree synthesis, routing, GDS, the hand-off views and
`make signoff` are not written yet.

The block is flat, so no flat-timing script across a hierarchy is needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` has behavioural models of the four SRAM macros |
| `tb/` | top-level testbench and bit-exact reference model; `tb/unit/` has unit benches |
| `doc/` | specification, interface, design review |
| `flow/` | constraints by mode, ORFS synthesis settings, the Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | test inputs the project writes (`tests/cases/`) |

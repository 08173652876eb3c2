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

The picture shows the final DEF of run r16, the release run: the L outline
with the SDI receiver's notch at the northeast corner, the 13 macros in blue
and the standard-cell density in 4 um bins (fillers and decaps left out),
drawn by `flow/scripts/layout_picture.py`.

## Status

**The design is not signed off.** Release 1.0 is commit 09e854b, built by
run r16: `make signoff` in a clean clone (section 1 of
`runs/r16_release.rst` says how the clone reached that commit). Its first
sign-off run was stopped before its verdict; the whole run was then made
again on the same final database and GDS (section 6.1 of the record):

    SIGNOFF FAIL udc (not signed off): 23 passed; failed: drc, clocks; open: rtl, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

drc fails on the clock trunk rule's double width (0.064 um), which the
kit's width table does not allow in wrong-way jogs (M6.W.3, M7.W.3), and
on one V1 corner spacing; clocks failed only on a stale pending row, since
removed; slack stays open, and so does the rtl check, whose result on the
same final database differs between the whole run (open) and the check run
alone (pass): its pending row starts with `tool:`, and the run alone stands
in for it (`runs/rtl_check_trace.rst`, section 7). The open items stand in
`signoff/pending` with their figures.

Main's flow has changed since the release in the clock trunks (commit
e674f93: repeaters on long trunk nets; commit 6e0bc6a: the trunk rule at
the minimum width with double spacing) and in the routed ECO, which ends
with a flavour trim judged in every mode at SS, TT and FF (commit 6b8ee0c;
on release 1.0's routed database its queries took setup from -15.8 to
+2.4 ps, `runs/eco_trim.rst`). Run r18 routed main's flow from run r16's
placed database (`runs/r18_route.rst`): setup +6.1 ps in every mode,
every clock skew within 80 ps (core 66.2 ps), insertion still over 350 ps
for the core (354.0 ps in func, 361.0 ps in shift) and video-in in shift
(368.1 ps); the trim alone left hold at -6.0 ps on 3 input endpoints in
shift at FF. It has not been through the final stage or a sign-off run.

## Targets and results

The following table compares the specification's targets with release
1.0's figures, all from run r16 (signoff 1.6d and the project's own checks
on the final database) unless the row says otherwise.

| Target (specification) | Release 1.0 (run r16) | State |
|---|---|---|
| Core clock 1.0625 GHz and memory clock 800 MHz at SS with 5% OCV | sign-off's slack group: setup -15.8 ps at SS in func and capture on 20 of 53,419 endpoints, met in shift and at TT and FF; the routed ECO's new route gave back the +0.6 ps that its flavour swaps had reached (main's trim stage, not in the release: +2.4 ps on the same database, `runs/eco_trim.rst`) | open |
| Hold at SS and FF | sign-off's slack group: -10.9 ps at FF in func and capture (73 endpoints), -14.4 ps at FF and -8.5 ps at TT in shift, after 1,351 delay cells (-32.9 ps on 1,507 endpoints in the flow SDC after detailed routing); main's trim stage on the same database: shift at TT +0.4 ps, shift at FF -10.9 ps, func and capture unchanged at -10.9 ps (45 endpoints) | open |
| Slew, capacitance and port buffers (electrical limits) | sign-off's electrical group: every limit met; its only failing item was the stale pending row, since removed | met |
| Skew within 80 ps, insertion within 350 ps per domain and mode | core 363.9 ps and 84.7 ps at SS in func and capture, 370.8 ps in shift; video-in 380.6 ps in shift and capture at SS; every other domain passes (`runs/r16_clock_report.txt`); sign-off's clocks group passes every clock item | open, three attempts |
| About 50,000 placed instances | 131,742 placed instances before fill (121,961 logic cells, 9,768 taps and endcaps, 13 macros); 105,525 cells synthesized | open: the plan's estimate is to be corrected |
| Outline an L, notch 35% x 40%, die at most 88,070 um2 | die 350.352 x 251.370 um (88,068.0 um2), the L's core 73,517.9 um2; 55.61% utilization (40,880.1 um2 of cells, taps and macros), against 53% planned; sign-off's size, placement, macros and grid groups pass | met |
| Signals on M1 to M7 | routed on M2 to M7 with no router violation, 959,202 um of wire and 1,261,408 vias after the ECO's route; sign-off's lvs and routing groups pass; drc fails: 82 wrong-way jogs of the trunk rule's 0.064 um wires (M6.W.3, M7.W.3) and one V1 corner spacing in 188 of 936 windows (flow fixed in commit 6e0bc6a, not yet routed) | open |
| SLVT at most 35% of cells | 3.42% (4,174 of 121,961 logic cells) | met |
| Static IR drop within 3% per rail | VDD 1.95%, VSS 1.81% worst drop in sign-off's ir group, with the chip's bumps as feed points | met |
| Output throughput at least 593 Mpixel/s | 594.0 Mpixel/s in the workload run (bench group passes, 20 of 20 items) | met |
| Coverage 90% of lines and branches | sign-off's coverage group passes (3 of 3 items) | met |
| Function of the netlists | equiv passes (6 of 6 items), gatesim passes (24 of 24 items), mutants pass; the rtl check is open as a `tool:` row: in the whole run 14 of 406 outputs (`axi_wstrb`) and 21 of 25,494 registers differ, while the same check run alone on the same final database passes every item, as it does on every stage database (`runs/rtl_check_trace.rst`, section 7); the run alone stands in | open (tool) |
| 16 scan chains within 10% of each other, shift, reset and OCC simulations | 16 chains of 1,582 and 1,583 flops, flushed with random bits on the final netlist (6,809 shift cycles); the reset simulation and both OCC simulations (32 captures each) pass | met |

## Use

The test command, which CI runs on every landing, is

    signoff run signoff/udc.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

followed by the flow through global placement and its checks (`.ci/run`).
CI places without the timing-driven and routability iterations of global
placement (`GLOBAL_PLACE_DRIVEN=0`), because none of its checks reads the
slack or congestion that they improve, and the slack printed at that stage in
CI is therefore far worse than in the full build, which keeps both
iterations. The sign-off groups and the unit benches run beside the flow.
CI took 523 s on commit dd12adc, against 2,633 s on commit 84a76a8 with
timing-driven placement and every step in series, on a shared 15-core machine
(load average 3.7 to 19.5 and 3.2 to 15.6). On the same RTL its placed design
had 0.3 points less utilization (53.0%, against 53.3%) and the same chains,
endpoints and exceptions. A local run of `.ci/run` on a clean clone of
commit e674f93 with an empty HOME passed in 1,067 s while run r16's routed
ECO used 10 of the machine's 15 cores.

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

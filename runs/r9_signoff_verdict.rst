===============================================
Run r9: Whole Sign-off Run and the Fixes It Set
===============================================

1 The run
=========

``signoff run signoff/udc.toml -j 7 --record --out build/signoff-full2`` ran
to its verdict on run r9's final database, netlist, SPEF and GDS (section 5
of the r9 record), every mode at SS, TT and FF, with the configuration and
open-item list of commit 3fc1504. It took 2 h 41 min on the shared machine.
The drc check cut its windows from r9's original GDS. The lvs check read the
GDS streamed again from the same DEF through ``flow/scripts/def_for_gds.py``
(commit 0b8a96e), which was put in place while the run was in progress, but
its report still lists the 13 shapes, so it read the original GDS too. The
verdict line was::

    SIGNOFF FAIL udc (not signed off): 13 passed; failed: sdc, constrained,
    exceptions, record; open: gatesim, rtl, structure, crossings, routing,
    ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

The four failed groups failed only on stale rows of the open list: every
item of sdc, constrained and exceptions passed, and ``runs/signoff.csv``,
which the run's ``--record`` wrote, did not exist before. The figures it
recorded are in that file (setup slack -5.303 ns, hold -0.222 ns, 89.1 mW,
1,059,840 um of wire, 77 exceptions).

2 Findings and what followed
============================

The following table gives each open group, its figure in this run, the
cause found, and the change made since. A change marked "to run" has not yet
been through a whole run.

=============  =========================================  ===========================================================  ====================================
Group          Figure in the run                          Cause                                                        Change
=============  =========================================  ===========================================================  ====================================
gatesim        reset_mem fails on the final netlist       the bench's monitors and its memory clocking count read      bench (ee9c0bd); replay passes,
               from every start                           scan chain data while scan_enable was high                   to run
rtl            6,707 registers, 14 outputs differ         synthesis recoded 11 state machines, widened 28 arrays,      synthesis keeps the RTL's
                                                          moved 8 read registers, merged 158 bits (separate            registers (eaac1ed), to run
                                                          synchronizers among them); the AXI master alone proves
                                                          equal
structure      6 unread inputs                            AXI responses not examined, read bits 62 and 126 spare       [[allow]] (0b8a96e); passes
crossings      8,707 / 1,030 / 8,553 unlisted             no [[crossing]] entries                                      18 entries (e100856); every
                                                                                                                       crossing listed
lvs            13 M2 shapes missing from the GDS          KLayout drops the end extension of a wire ending in a        def_for_gds.py (0b8a96e); lvs
                                                          short zero-extension step                                    passes on r9's DEF
routing        Min_Area M2 37,491, Corner_Spacing         the ECO stage saved its database after extract_parasitics,   extraction in its own session
               M2 to M6 10,319, 48 more                   which drops the router's patches                             (f6e1bd6), to run
drc            V1.M2.EN.2 41,554, M3.S.6 2,850,           the same dropped patches: M2 pads of stacked vias and        extraction in its own session
               M2.S.6 472, 33 more                        line ends left without them                                  (f6e1bd6), to run
electrical     147 slew pins, worst 3.58 ns;              one TIELO and one TIEHI for the whole design; no port        tie cells per pin, port buffers
               74 bare ports                              buffers                                                      (72dba24, c1de4e2), to run
slack          setup -52.4 ps; hold -222 ps;              test_mode's 4 ns budget against a 941 ps bound; scan_in      mode SDCs (7a452e3); shift
               shift setup -5.3 ns                        hold to functional clocks timed; vertical scaler carry       setup passes, hold misses left
                                                          chain                                                        to the routed ECO
clocks         slew 79.4 ps at 2 pins (TT)                the test clock's net to the scan_enable samplers has no      open
                                                          tree
ir             VDD 4.04%, VSS 4.48%                       the limits add the specification's SRAM figures to the       open; limit misstates the
                                                          Liberty power (3.28 mW for a 1.0 mW 128x64)                  requirement
=============  =========================================  ===========================================================  ====================================

The final stage was run again on r9's routed database itself, which keeps
its 202,191 patches, and the GDS streamed from it. ``signoff run --only
routing,drc,lvs`` then passed every routing item, and the DRC deck found no
marker in the 188 windows it drew. The only failing item of drc and lvs was
3 single-point M2 wires that KLayout does not draw; ``def_for_gds.py`` now
writes them as squares (commit 0b3a626), and lvs then passes all 7 items.

The mode SDCs of commit 7a452e3 were read on the same database with
OpenSTA, one corner a session. Shift setup went from -5,303 ps to +15.7 ps
at SS and from -4,928 ps to +246 ps at FF. Func hold went from -222.1 ps to
-8.4 ps at SS and from -141.1 ps to -18.4 ps at FF, where 312 endpoints
still fail. Those are same-clock and port paths (vertical scaler words and
SRAM pins, ``axi_rdata``, ``ahb_hwdata``), left for the routed ECO.

3 The IR limit
==============

Signoff's ir script for this run was run again in a scratch folder with each
SRAM at the specification's figure alone (1.0 mW for a 128x64, 3.0 mW for a
256x256). The drop was 1.42% on VDD and 1.46% on VSS, against 4.04% and
4.48% with the limits' figures added to the Liberty power. The same script
with a macro grid of M7 straps at a 5.4 um pitch over every SRAM gave 3.37%
and 3.32% as signoff counts the power. That grid was not adopted, since it
takes M7 tracks over the SRAMs and still misses the limit as counted.

4 Clock insertion
=================

On run r9's routed parasitics the core domain's 510.6 ps of mean insertion
at SS in func breaks down into the port tree (37.8 ps), the clock controller
(39.9), a trunk repeater (20.4), eight tree levels (181.4), the gate (12.8),
the buffers under the gates (40.2), branch balancing (104.8) and wire
(73.2). The other domains are padded up to the core's figure (226.2 ps on
mem, 207.8 ps on vout). Four tree-stage trials on r9's placed database
(larger clusters, gates driving small groups directly, no tree on the port
nets, flatter gate subtrees) lowered the worst balanced insertion from 754
to 656 ps on estimated parasitics at best, but raised the core skew to
100 ps at SS and 122 ps at FF, so none was adopted. Leaving out the port
trees alone cut the shift target by about 100 ps and is the next trial.

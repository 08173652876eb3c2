=========================================
Hand-off Views of Run r12 and Their Reads
=========================================

1 The run
=========

The hand-off views were built by ``make views`` with the scripts of commit
7ff6847, on a copy of run r12's final database, DEF, netlists and SPEF in a
build folder of its own, at 4 threads and one OpenROAD session at a time.
The final stage itself was not run again (``make -o build/udc/final/udc.odb``).
The views were then read back by ``make views-read`` with the readers of
commit fec1917. The views of a full ``make`` from a clean checkout, which the
release run will build, have not been made yet.

The following table gives the views and the sessions that made them.

==========================  ==============  ======================================================
View                        Size            Made by
==========================  ==============  ======================================================
``udc.gds``                 183.6 MB        KLayout's def2stream from the cleaned DEF
``udc.lef``                 119.4 kB        ``flow/scripts/abstract.tcl``, 12 s
``sdc/udc_MODE.sdc``        7.5 to 15.4 kB  ``flow/scripts/handoff_sdc.tcl``, one session per mode
                                            with SS and FF loaded, about 2 min each
``udc_MODE_CORNER.lib``     0.59 MB each    ``flow/scripts/views.tcl``, one session per mode and
                                            corner, about 1 min each
``pin_order.rst``           55.6 kB         ``scripts/pin_order.tcl``, 2 s
``udc.v``, ``udc_pg.v``     16.0, 28.4 MB   run r12's final stage, copied
``udc.spef``                217.1 MB        run r12's final stage, copied
==========================  ==============  ======================================================

Each Liberty session times the design before it writes its view. The worst
slacks that these sessions printed match run r12's whole sign-off run, so the
views rest on the timing that was signed against. The following table gives
them.

=========  ==========================  ==========================
Mode       Setup, SS / FF (ps)         Hold, SS / FF (ps)
=========  ==========================  ==========================
func       +3.08 / +366.82             +11.65 / -1.27
shift      +75.96 / +299.90            -10.02 / -14.37
capture    +3.08 / +366.82             -10.02 / -14.37
=========  ==========================  ==========================

The reference registers that ``at_mean_arrival`` chose for the hand-off SDCs
were these lines of the sessions' logs::

    reference register of vout_clk: u_vout.vout_data[13]$_SDFF_PN0_/CLK
    reference register of mem_clk: u_field_streams.u_axi_master.u_motion.entry_words[2][5]$_DFFE_PP_/CLK
    reference register of fabric_clk: u_regs.committed[448]$_SDFFE_PN0P_/CLK
    reference register of test_clk: u_occ_mem.shift_sampled$_DFF_N_/CLK

These are the func choices. Shift chose
``u_vscale.g_word[4].u_word.sram_wdata[11]$_DFFE_PP_/CLK`` for ``test_clk``,
and capture ``u_vout.h_count[8]$_SDFF_PP0_/CLK``, with the same ``mem_clk``
register as func.

2 Reads
=======

2.1 LEF and Liberty in OpenROAD
-------------------------------

``scripts/read_abstract.tcl`` read the kit's technology LEF, ``udc.lef`` and
the six Liberty views, and linked a top with one instance of ``udc_top``
against ``udc_func_SS``. It printed::

    lef   udc_top class BLOCK, 350.352 x 251.370 um
    lef   supply pin VSS (ground) on M8, M9, 28 shapes
    lef   supply pin VDD (power) on M8, M9, 28 shapes
    lef   170 signal pins on M4
    lef   591 signal pins on M5
    lef   obstruction polygon on M1: (0.000 0.000) (0.000 251.370) (229.230 251.370) (229.230 152.550) (350.352 152.550) (350.352 0.000) (0.000 0.000)
    lef   obstruction on M1: 76098.7 um2 in boxes
    lib   udc_func_SS: 763 pins, arcs 371 Reg Clk to Q, 273 hold, 6 max clock tree path, 6 min clock tree path, 300 setup
    lib   udc_shift_SS: 763 pins, arcs 371 Reg Clk to Q, 291 hold, 3 max clock tree path, 3 min clock tree path, 302 setup
    lib   udc_capture_SS: 763 pins, arcs 371 Reg Clk to Q, 289 hold, 3 max clock tree path, 3 min clock tree path, 300 setup
    top   u_udc is udc_func_SS/udc_top, 761 pins
    PASS  LEF and Liberty views read back

The same polygon and 76,098.7 um2 stand on each of M1 to M7, which is the
bounding box less the 11,969.3 um2 notch. OpenROAD keeps the polygon and its
decomposition into boxes. Each FF view has the same pins and arcs as its SS
view. The 763 Liberty pins are the 761 signal pins and VDD and VSS, and they
equal the LEF's pins. The linked instance has 761 pins, since OpenSTA keeps
the supply pins out of its network. The shift and capture views have three
clock tree arcs of each kind, because the slow clocks reach only closed gates
in those modes, and their video, AHB and scan arcs relate to ``clk_test``.

``report_edges`` on the instance gave 492.65 ps from ``clk_vout`` to
``vout_data[0]``, 531.00 ps from ``clk_mem`` to ``axi_awaddr[8]`` and
1,609.91 ps from ``clk_fabric`` to ``ahb_hrdata[0]``, rising, at no load.
Linked after all six views had been read, the first of these came to
297.12 ps, the FF figure, because OpenSTA pairs same-named cells of later
libraries with the linked one (its STA-1111 warnings list the arcs in which
the modes differ). The reader therefore links before the second view is read.

2.2 SDC against the netlist
---------------------------

``scripts/read_handoff_sdc.tcl`` read the SS cell libraries, the kit's LEFs
and ``udc.v``, linked ``udc_top`` and read each mode's hand-off SDC in a
session of its own, with no timer warning in any of the three. It printed::

    netlist 124437 instances, 761 ports
    Found 1377 unannotated drivers.
    Found 0 partially unannotated drivers.
    sdc   udc_func.sdc: 6 clocks, core_clk, fabric_clk, mem_clk, test_clk, vin_clk, vout_clk
    sdc   check_setup: no unconstrained endpoint, unclocked register, loop or generated clock
    worst slack max 3.08
    worst slack min 11.65
    DONE  udc_func.sdc read

The shift and capture sessions printed the same clock and check_setup lines.
The func session read the SPEF, and its worst slacks on the netlist equal
those of the database session in section 1, so the netlist, the SPEF and the
SDC agree with the database. The 1,377 unannotated drivers are the figure that
the clock report of run r12 also shows, none of them on a clock net. Their
nets were not listed or traced here.

A first reading with ``check_setup -multiple_clock`` reported 25,193
register pins with multiple clocks in every mode. OpenSTA builds its clock
network without case analysis, as the CI checks also note, so that check is
left out of the reader.

2.3 GDS in KLayout
------------------

``scripts/read_gds.py`` read ``udc.gds`` with KLayout's Python module and
printed::

    gds   build/udc/final/udc.gds: database unit 0.00025 um, 241 cells, top cells udc_top
    gds   udc_top bbox (0.000, 0.000) to (350.352, 251.370) um
    gds   45 layers (layer/datatype: shapes in the top cell itself)
    gds   notch 11969.3 um2, bbox (229.230, 152.550) to (350.352, 251.370) um: no shape on any layer
    gds   empty cells: fakeram7_128x64, fakeram7_256x256, fakeram7_256x32, fakeram7_64x256
    gds   1828435 cell and via instances in udc_top
    PASS  GDS read back

By the kit's layer map, the top cell holds 170 pin shapes and labels on M4
(40/251 and 40/2) and 591 on M5 (50/251 and 50/2), as the LEF has, and the
supply pins as 24 shapes on M8 and 32 on M9 with one label per net on each.
The four SRAM cells are empty, because the kit's fakeram macros have no
layout.

3 Bad case
==========

``make views-read-bad`` reads a copy of the views in which the LEF lacks
``vin_valid``, has a height of 300 um and an outline of 10 x 10 um, and the
func SDC names ``scan_enabled``. Every reader failed on it::

    FAIL  udc_func_SS pins differ from the LEF: 0 missing (), 1 extra (vin_valid)
    [WARNING STA-0366] port 'scan_enabled' not found.
    FAIL  timer warnings in build/check-bad/views_read/sdc_func.log
    Error: read_handoff_sdc.tcl, 41 check_setup on udc_func.sdc: 25559 lines
    FAIL  bbox 350.352 x 251.370 um differs from the LEF's 350.352 x 300.000 um
    FAIL  shapes in the notch on 1/0, 10/0, 100/0, ...

The SDC with the unknown port also left ``scan_enable`` free, so its
check_setup found unclocked registers as well.

4 Findings and changes
======================

The views of run r12's own ``make views`` were compared with these. Each
finding below led to a change in commits c3434f5 and 38efc8c, and the
following table gives the figures before and after.

=====================================  ==================================  ==================================
Item                                   Run r12's own views                 These views
=====================================  ==================================  ==================================
LEF obstruction                        bounding box on every layer, M8,    the L on M1 to M7, notch free
                                       M9, Pad and front-end layers
                                       included, notch covered
SDC                                    copies that source the sign-off     standalone, reference registers
                                       procedures                          named
Liberty corners                        SS, TT and FF                       SS and FF
``clk_core`` tree path, func SS        44.4 to 548.3 ps                    35.0 to 537.3 ps
``clk_test`` tree path, func SS        105.1 to 110.6 ps                   85.7 to 88.9 ps
``vin_*`` hold, worst, func SS         176.2 ps                            172.7 ps
``vout_*`` clock-to-output, worst      625.9 ps                            630.7 ps
Exception comments                     some bounds without their reason    a reason beside every exception
=====================================  ==================================  ==================================

The earlier views.tcl gave the inputs ``set_drive 0`` after the SDC's
``set_driving_cell``, which left the BUFx4 in the clock ports' delay, so the
tree path arcs were 9.4 to 21.7 ps longer. The clock-to-output arcs grew by
about 5 ps without the driving cell, and that has not been traced.

``write_timing_model`` sets the derates aside. A view written after
``set_timing_derate -late 1.5`` on cells and nets was identical to one written
without it in the same func SS session, so the views carry no OCV derate.

The kit has one set of extraction rules, so one SPEF stands for both corners,
and no SPEF per corner was made.

5 Not checked
=============

The LEF was read but not used for a placement or a route at the chip level,
and the Liberty views were not timed against the port budgets in a chip-level
session. The GDS was read but not checked for DRC or LVS here, since the
sign-off run checks the block's own GDS. The views have not yet been built by
a full ``make`` from a clean checkout.

6 Release run r16
=================

Run r16's ``make signoff`` built every view from its final database (the
GDS, the LEF, the six Liberty views of func, shift and capture at SS and
FF, each written in a session of its own, the hand-off SDCs and the pin
order). ``make views-read`` ran on them in the run's clone with an output
folder of its own, beside the sign-off run, and printed:

::

    lef   udc_top class BLOCK, 350.352 x 251.370 um
    lef   supply pin VSS (ground) on M8, M9, 55 shapes
    lef   supply pin VDD (power) on M8, M9, 55 shapes
    lef   170 signal pins on M4
    lef   591 signal pins on M5
    lib   udc_func_SS: 763 pins, arcs 371 Reg Clk to Q, 273 hold, 6 max clock tree path, 6 min clock tree path, 300 setup
    lib   udc_shift_SS: 763 pins, arcs 371 Reg Clk to Q, 291 hold, 3 max clock tree path, 3 min clock tree path, 302 setup
    lib   udc_capture_SS: 763 pins, arcs 371 Reg Clk to Q, 289 hold, 3 max clock tree path, 3 min clock tree path, 300 setup
    PASS  LEF and Liberty views read back
    gds   udc_top bbox (0.000, 0.000) to (350.352, 251.370) um
    PASS  GDS read back
    DONE  udc_capture.sdc read
    DONE  udc_func.sdc read
    DONE  udc_shift.sdc read

The FF views have the same pins and arcs as the SS views of their mode. The
obstructions cover the L on M1 to M7 (76,098.7 um2 each), and each SDC's
check found no unconstrained endpoint, unclocked register, loop or
generated clock. What section 5 lists as not checked still stands.

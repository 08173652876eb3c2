================================================
Run r10: The Sign-off Fixes Through Global Route
================================================

1 The run
=========

Run r10 rebuilt the design from a clean work tree with ``make place`` and
``make global_route`` at ``THREADS=8``: synthesis to placement from commit
72dba24, the tree repair and global route from commit ea370c9 (the stamps
kept every earlier stage). It carries the changes that run r9's whole
sign-off run called for and that act before routing:

- synthesis keeps the RTL's registers: arrays mapped first, no state machine
  recoding, each synchronizer's flops kept apart (commit eaac1ed);
- one tie cell for each constant pin in the floorplan, and a buffer at every
  signal port in the resize stage, held against removal (commit 72dba24);
- the held port buffers released for hold repair after the tree (commit
  ea370c9). The first tree repair stopped in ``repair_timing -hold`` with::

      [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'axi_rdata[28]'.

  since hold repair puts its delay between a port and its held buffer.

The chain reorder that keeps the scan_in buffers (commit c1de4e2) came
after the tree stage had started, so run r10's tree database has the 16
scan_in ports bare again. Detailed routing was not started, since it needs
the machine alone for about three hours.

2 Results
=========

The following table compares run r10 with run r9 stage by stage. Slack is
the flow SDC's at SS and FF together, in ps, from placement parasitics up to
the tree and from global-route parasitics after it.

==========================  ====================  ====================
Figure                      r9                    r10
==========================  ====================  ====================
Synthesized cells           106,466               107,814
Synthesized area            36,433 um2            36,517 um2
Tie cells                   1 TIELO, 1 TIEHI      116 TIELO, 13 TIEHI
Port buffers                none                  295 in, 371 out
Setup after resize          -499 (r8)             -526
Setup after placement       +0.12 (r8)            +0.05
Hold buffers at the tree    11,403                7,940
Design area at the tree     42,521 um2 (r8)       41,798 um2
Global route overflow       0                     0
Global route usage          19.61%                19.79%
Setup at global route       -48.6, TNS -5.05 ns   -120.9, TNS -11.81 ns
Hold at global route        -20.7                 -20.4
==========================  ====================  ====================

Setup at global route is 72 ps worse than in run r9. The worst path runs
from the vertical scaler's bank pointer ``u_vscale.single_bank[1]`` through
seven levels of BUFx2 and BUFx3 repeaters, each with a fanout of 10, into
the 5:1 select of ``single_next_word <= sram_rdata[single_bank]``, where an
INVx1 drives 21.4 fF::

    u_vscale.single_bank[1]$_SDFFE_PN0P_/QN    631.5
    _118813_/Y .. _119370_/Y (7 repeaters)     690.2 .. 1117.6
    _119409_/Y (INVx1, 21.4 fF)                1344.9
    u_vscale.single_next_word[197]/D           1482.7 arrival
    slack                                      -120.9

The next paths are the vertical scaler's 15-stage MAJ carry chains into the
word registers (-60.4 ps), as in run r9. The pointer's select tree is the
cause to work on next: one flop selects among five 256-bit words, and a
copy of the pointer for each bank (as the horizontal scaler keeps its tap
registers) or a larger repeater tree is the fix to try. Which of the
synthesis changes moved this path was not measured.

3 Not done
==========

The run stopped at global route. Detailed route, the ECO, the final
database, the GDS and the sign-off run were not made on it, and its tree
database has the bare scan_in ports described above.

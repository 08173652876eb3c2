====================================
Run r1: First Placement of the Block
====================================

Run r1 took the whole RTL (the vertical scaler just added, the deinterlacer
and vertical scaler fixes still in the work tree) through ORFS synthesis, the
L floorplan, the power grid, global placement, electrical repair and setup
repair, with 8 threads.

Synthesis gave 108,506 cells and 36,502 um2 including the 21,656 um2 of the 13
macros, with 24,188 flip-flops. The plan expected about 50,000 placed
instances. The largest contributors were the vertical scaler (7,002 flops),
the field streams (4,127), the output FIFO (2,791), the deinterlacer (2,604),
the horizontal scaler (2,588) and the input FIFO (1,455), counted from the
flop names in the netlist.

Electrical repair resized 702 instances and inserted 2,966 buffers. Setup
repair then started from these lines::

    [INFO RSZ-0094] Found 1184 endpoints with setup violations.
          0* | ... | -776.781 |  -250201.7 | ... | u_occ_mem.shift_sampled$_DFF_N_/D
        100* | ... | -302.501 |  -244487.4 | ... | u_vscale.release_words\[6\]$_SDFF_PN0_/D
       1000* | ... | -173.687 |  -219960.8 | ... | u_vscale.g_tap\[3\].u_luma.high_part\[15\]$_DFF_P_/D
       1430* | ... | -167.377 |  -216069.1 | ... | u_vscale.g_tap\[3\].u_luma.high_part\[15\]$_DFF_P_/D

After 1,430 iterations the worst slack had stayed at -167 ps for 400
iterations and all 1,184 endpoints still failed, so the run was stopped. The
worst endpoints were the vertical scaler's multiplier stages and its line
control. The multipliers came from Yosys's plain shift-and-add mapping, so the
next run mapped them with Booth encoding. Run r2 showed that this alone did
not help, because the multiplier inputs arrive late through the bank word
select, and that the rest is logic depth in the RTL.

The first line above comes from the implementation SDC, which leaves
``scan_enable`` free, so the falling-edge ``scan_enable`` sampler of the
clock controllers is timed against a half cycle of ``core_clk``. The mode
SDCs do not time that path, and it does not appear under the func SDC.

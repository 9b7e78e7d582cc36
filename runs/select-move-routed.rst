Select register move, routed
============================

Run: ``make signoff THREADS=12 RECORD=1`` from a clone of commit b75e7be,
which adds the select register move of the select register trial
(runs/select-copies-trial.rst) to ``flow/place_global_post.tcl``. Each of
the 320 ``word_select`` and ``bank_select`` registers, with the inverter on
its output, is moved to the middle of the slice cells that it selects in,
and the buffers that global placement put on its tree are taken out. The
build folder held the synthesis, floorplan, placement and clock tree of the
trial's third variant, whose inputs are the same, so the run started at
global routing. It was stopped by hand in the sixth pass of detailed
routing. Nothing else differs from the sixth routed run (a391020,
runs/signoff-sixth-routed.rst).

Clock tree and global route
---------------------------

The clock tree stage of the trial put in 906 hold cells (a391020: 83) and
ended at setup -125.3 ps and hold -12.1 ps after the region's buffers were
moved into the fence; the port registers stood within 36.9 ps of the clk
registers' mean of 406.8 ps.

.. list-table::
   :header-rows: 1

   * - Global route
     - a391020
     - This run (b75e7be)
   * - After the first round of repair: setup, hold
     - -17.4 ps, -1.6 ps
     - -65.3 ps, +0.1 ps
   * - At the end of the step, wires scaled by 1.2: setup, hold
     - -28.0 ps, -2.1 ps
     - -61.7 ps, -37.6 ps
   * - Overflow, wire length
     - 0, 1,246,112 um
     - 0, 1,238,631 um

The second round's hold repair ended at +0.3 ps within its 5 ps margin
(RSZ-0064). The last slew repair then put 104 buffers into 91 nets, 82
buffers were moved into the fence and legalised, and the step ended at
-37.6 ps of hold. The paths of that miss were not read on the flow's own
parasitics.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - a391020
     - 85,178
     - 45,373
     - 42,851
     - 13,918
     - 7,621
     - 5,079
   * - This run (b75e7be)
     - 89,838
     - 49,087
     - 48,095
     - 18,929
     - 13,383
     - 10,649

The count fell more slowly from the fourth pass on and stood at twice the
sixth run's after six passes, so the run was stopped there, 1 h 50 min into
detailed routing. No detailed route report was written, so where the
violations lay was not read.

Diagnosis and decision
----------------------

The move takes the select registers out of the tile where the sixth run's
router left half of its residue, and the route estimate read fewer hot tiles
(155 against 179). The detailed route nevertheless needed more passes, not
fewer, and the estimate's gain at the region's west edge did not carry over
to it. A likely cause is the other side of the estimate's figures: the
moved registers stand stacked in the middle of the region (225 of them
between x 80 and 90 um and y 60 and 80 um), which the estimate showed as a
warmer centre, but this was not confirmed, because the run was stopped
before a report. Timing moved the wrong way as well, with setup 34 ps and
hold 36 ps worse at the end of global routing.

The move was taken back in 2d4fee9, and the flow is again that of a391020
apart from the final step's cover of short wire ends (f1d0e0b). Not run:
passes 7 to 15, the final step and sign-off.

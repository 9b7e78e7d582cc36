Select registers for each bank
==============================

Runs: ``make test`` and ``make synth place THREADS=4`` in a clone of a391020
with the RTL change below applied and not committed, and, for comparison,
``make place THREADS=4`` in a clone of a391020 itself with the same placement
settings. Each build folder held the synthesis and floorplan of a391020 where
their inputs were unchanged. No database went past placement.

Cause
-----

The fifth routed run (c9fa98a) misses setup on the read-register word
selects into the merge, and 438 of its 467 slew misses at SS are select
inputs of the crossbar slices. Each ``word_select`` bit is one register
that feeds the slices of all four banks, and ``bank_select`` feeds both
slices of a bank. On the placement that main gives, the 256 ``word_select``
registers stand at the region's west edge (184 of them at x 50 to 70 um,
y 60 to 100 um, beside the routing residue), and the slices spread over the
whole width of the region instead of staying beside their macro. Cells of
each slice by x (10 um columns from x 50 um) on main's placement, from
``scripts/crossbar_spread.tcl``::

   slice 00 x:    25  1077   566    92   650   178     1
   slice 01 x:   211   906   494   306   307   413     3
   slice 20 x:     1     0   864   390   695   612    14
   slice 21 x:     2     0   169  1165   186   867   177

A read bit of bank 0 then runs from its register at the west edge to slice
cells at x 100 um (``read_data[105]`` drives an inverter at x 99.5 um), and a
select buffer at x 55 um drives 37 loads in the slices of banks 1 and 3 at
x 100 um, whose routed slew reached 498 ps.

Change
------

``vgu_read_reg`` registers one select for each bank, slot and word
(``slot_select``, 1,024 flip-flops with a synchronous reset, in place of 256
``word_select`` and 64 ``bank_select`` flip-flops), and each slice takes its
bank's selects directly instead of forming them from the shared ones. The
function is unchanged: the bench passed all 11 runs on the RTL. Synthesis
gave 55,274 cells against 53,210 (``u_read_reg`` 7,976 against 5,528,
``u_xbar`` 26,624 against 27,008), so the region gains 704 flip-flops and the
region's chains need 570 flip-flops each (ten chains of 527 instead of nine of
507) to keep the 15 scan ports.

Placement
---------

Every slice stayed on its macro's side of the region and mostly at its
macro's height::

   slice 00 x:   647  1034   996   199     0     0     0   quarter:  2733    64    39    40
   slice 01 x:   706  1154   920   217     0     0     0   quarter:  1112  1078   713    94
   slice 20 x:     0     0     0   277   925   993   660   quarter:  2647   119    39    50
   slice 21 x:     0     0     0   276   821  1183   707   quarter:  1257  1327   317    86

The global placement itself failed in every variant tried. The region
started at the same target density as on main (0.81), but as the overflow of
the group outside the region fell below about 0.45, that group diverged: the
wire length doubled within 20 iterations, the channel logic (BIST
comparators, bank port selects, staging registers) left the channels for the
north strip, and the SRAM data nets to those cells grew three to four times
longer (timing-driven placement off)::

      280 |   0.4158 |  6.765333e+05 |   +2.64% |  2.82e-06 |
      290 |   0.5162 |  1.016360e+06 |  +50.23% |  4.46e-06 |
      300 |   0.1890 |  1.461769e+06 |  +43.82% |  6.53e-06 |

.. list-table::
   :header-rows: 1

   * - Placement settings
     - a391020
     - With the select registers
   * - As on main
     - 934,519 um (main's placement)
     - 1,756,818 um, diverged
   * - Global placement stopped at overflow 0.2
     - 1,733,725 um
     - 1,836,005 um, diverged
   * - Timing-driven placement off
     - 948,739 um; route estimate 183 region tiles over 0.85 (main: 179)
     - 1,850,808 um, diverged
   * - Timing-driven and routability-driven placement off
     - not run
     - diverged (1,560,563 um at the end of global placement; the placed
       database was not kept)
   * - Channel blockages 6 um short of the region (region target 0.70)
     - not run
     - 1,655,005 um, diverged

Wire is the placed wire of ``scripts/crossbar_spread.tcl`` (the
half-perimeter of every signal net after legalisation), which gives 934,519 um
for main's placement as the flow does. Stopping global placement at overflow
0.2 is no remedy: legalisation from that state nearly doubled the wire of
a391020's own netlist, although global placement had ended at 774,753 um.

Since the outer group diverged at the region's usual target and at 0.70 as
well, the region's density is not the cause, and the cause was not found. The
change is not taken. The route estimate of the first diverged placement had
409 region tiles over 0.85 and 2,419,886 um of wire, which says nothing about
the change itself.

Not done: clock tree, global route and detailed route with the change, and
the sign-off checks on its netlist (equivalence, mutants, gate-level bench).

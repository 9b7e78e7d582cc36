Select registers of the crossbar
================================

Runs: ``make test`` and ``make synth place THREADS=4`` (``make grt`` for
the second change) in clones of a391020 with an RTL change applied and not
committed, ``make place THREADS=3`` and then ``make grt THREADS=10`` with a
placement hook for the third change, and, for comparison, ``make place THREADS=4`` in a clone of a391020
itself with the same placement settings. Each build folder held the synthesis
and floorplan of a391020 where their inputs were unchanged. Wire and
placement figures come from ``scripts/crossbar_spread.tcl``, route estimates
from ``flow/route_estimate.tcl``'s settings and ``scripts/route_usage.tcl``.

Cause
-----

The fifth routed run (c9fa98a) misses setup on the read-register word
selects into the merge, and 438 of its 467 slew misses at SS are inputs of
the crossbar slices, the worst of them select inputs. Each ``word_select`` bit is one register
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
``u_xbar`` 26,624 against 27,008), so the region gains 704 flip-flops, and
the trial raised the chain length limit from 510 to 570 to keep the 15 scan
ports (ten region chains instead of nine, four ``clk`` chains of up to 563 on
VDD instead of five).

Placement
---------

Every slice stayed on its macro's side of the region and mostly at its
macro's height (placement with main's settings)::

   slice 00 x:   472   999  1044   307     0     0     0   quarter:  2574   209    29    10
   slice 01 x:   489  1386  1037     9     0     0     0   quarter:  1082  1648    32   159
   slice 20 x:     0     0     0   218   949   996   590   quarter:  2710    27     7     9
   slice 21 x:     0     0     0   204   967  1042   636   quarter:  1043  1692    10   104

The global placement itself failed in every variant tried. The region
started at the same target density as on main (0.81), but as the overflow of
the group outside the region fell below about 0.45, that group diverged: the
wire length doubled within 20 iterations, and on the one diverged placed
database that was read cell by cell the channel logic had left the channels
for the north strip. With timing-driven placement off::

      280 |   0.4158 |  6.765333e+05 |   +2.64% |  2.82e-06 |
      290 |   0.5162 |  1.016360e+06 |  +50.23% |  4.46e-06 |
      300 |   0.1890 |  1.461769e+06 |  +43.82% |  6.53e-06 |

The table gives the wire (HPWL) at the end of global placement, from the
placer's log.

.. list-table::
   :header-rows: 1

   * - Placement settings
     - a391020
     - With the select registers
   * - As on main
     - 822,255 um (main's placement; the placer diverged after its last
       timing-driven step and went back to iteration 710)
     - 1,893,269 um, diverged
   * - Routability-driven placement off
     - 1,791,767 um, diverged
     - 1,870,132 um, diverged
   * - Global placement stopped at overflow 0.2
     - 774,753 um
     - 1,684,631 um, diverged
   * - Timing-driven placement off
     - 789,935 um
     - 1,560,193 um, diverged
   * - Timing-driven and routability-driven placement off
     - not run
     - 1,560,563 um, diverged
   * - Channel blockages 6 um short of the region (region target 0.70)
     - not run
     - 1,565,633 um, diverged

The frozen netlist diverges in the same way with routability-driven placement
off, so the group outside the region is near the edge of stability on main's
netlist too, and main's placement stands only because the placer went back to
its last good iteration. The placed database of main's settings with the
select registers has 1,861,928 um of placed wire against 934,519 um on main
(``scripts/crossbar_spread.tcl``, the same figure as the flow's), and its
route estimate had 409 region tiles over 0.85 against 179.

Since the outer group diverged at the region's usual target and at 0.70 as
well, the region's density is not the cause, and the cause was not found. The
change is not taken.

A copy for each side
--------------------

A smaller change was tried next: two ``word_select`` registers for each
slot and word, one for the west banks and one for the east banks, each
loaded only for lanes that read its side (512 flip-flops instead of 256,
``bank_select`` unchanged, 54,092 cells at synthesis). The bench passed all
11 runs. Global placement again diverged after its overflow fell below 0.45,
but the routability step's return to its snapshot left a placement like
main's: 966,162 um of placed wire, the channel logic in the channels, and
every slice on its own side::

   slice 00 x:   617  1000   945   342     0     0     0   quarter:  2795   103     6     0
   slice 20 x:     0     0     0     0   958  1115   760   quarter:  2728   103     2     0

The side copies then stand in the middle of their side (108 of the 512 at
x 80 to 90 um, y 100 to 120 um), and each drives both banks of its side over
the full height. The route estimate had 250 region tiles over 0.85 against
179, with M7 in use at 0.50 over the region against 0.28 (at 1.00 in its
worst tiles). The clock tree stage read setup -83.9 ps and needed 4 hold
cells (main: -138.8 ps and 83). Global routing needed 14 extra iterations in
its first pass and 7 after the first repair, against 5, and read setup
-1,066.4 ps and hold -120.6 ps after its first round (main: -17.4 ps and
-1.6 ps), so it was stopped there. The worst paths were not read.

Moving the select registers
---------------------------

The third trial keeps the frozen RTL and moves the 320 select registers
instead. After global placement, each ``word_select`` and ``bank_select``
register, with the inverter on its inverting output, goes to the middle of
the slice cells that its buffer tree reaches, and the buffers that global
placement had put into those trees are taken out, so that the repair after
legalisation builds them again from there (a hook in
``flow/place_global_post.tcl`` of a clone of a391020, not committed)::

   place: 319 crossbar select registers moved to the middle of their slice cells, 1974 buffers of their trees taken out

Global placement is the same as main's, since the move comes after it. Since
each word select feeds the slices of all four banks, 256 of them land near
the region's centre (225 at x 80 to 90 um, y 60 to 80 um). The two-iteration
route estimate over the region, with 5 um tiles:

.. list-table::
   :header-rows: 1

   * - Figure
     - Main (a391020)
     - Select registers moved
   * - Placed wire
     - 934,519 um
     - 906,117 um
   * - Region tiles over 0.85 on some layer
     - 179 of 532
     - 155 of 532
   * - West edge, x 55 to 75 um, y 45 to 75 um: tiles over 0.85; mean use of
       M2, M4, M6
     - 20 of 24; 0.84, 0.86, 0.69
     - 15 of 24; 0.78, 0.77, 0.59
   * - Centre, x 75 to 95 um, y 55 to 85 um: tiles over 0.85; mean use of
       M2, M3, M7
     - 12 of 24; 0.84, 0.68, 0.35
     - 19 of 24; 0.86, 0.78, 0.62

The move cools the tiles where the router leaves its residue and warms the
centre, where the registers now stand together. ``make grt THREADS=10`` on
this placement then gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Main (a391020, sixth routed run)
     - Select registers moved
   * - Clock tree stage: setup WNS, hold cells, hold WNS after repair
     - -138.8 ps, 83, -0.2 ps
     - -125.3 ps, 906, -12.1 ps
   * - Port registers' largest distance from the mean
     - 37.4 ps
     - 36.9 ps
   * - First global route: extra iterations, wire
     - 5, 1,246,112 um
     - 3, 1,233,118 um
   * - Global route repair after its first round: setup, hold
     - -17.4 ps, -1.6 ps
     - -65.3 ps, +0.1 ps

The route needs fewer extra iterations, but hold repair at the clock tree
stage put in eleven times as many cells and still missed, and setup after
the first round of global routing is 48 ps worse; none of those paths were
read. The move is the candidate for the next routed run once that is
understood, with the registers spread around the centre rather than stacked.
The later repair rounds of that global route had not ended when this record
was written. The move was then routed as it stands, without the spread, and
taken back (runs/select-move-routed.rst).

Not done: detailed routing with the first two changes, and the sign-off
checks on the netlists of the first two (equivalence, mutants, gate-level
bench).

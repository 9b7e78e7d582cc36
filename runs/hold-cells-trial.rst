Hold cells and the last slew repair, judged at global route
==========================================================

Runs: ``make grt`` from clones of 634e9ed (the content of 1f3b366; 634e9ed
changes only how the stage stamps name files), of a trial copy of the clock
tree hook, and of 3bf689c, each resumed from the placement of the third
routed run (runs/signoff-third-routed.rst), whose inputs up to placement are
the same. The clock tree stage ran afresh in each. Figures at global route
come from the flow's log, from ``scripts/route_usage.tcl`` on a fresh
global route of the stage's database (two congestion iterations, 5 um tiles)
and from ``scripts/tile_cells.tcl``; clock arrivals and hold buffers by path
group come from ``make clock-report`` on the clock tree database.

The question was what crowds the west channel's gap rows and the region
after the tree and the global route, now that the moved clock gate has its
own tap (d83a3c9) and slew repair no longer sees the wire scale (df1b2a2).

The fill inputs' hold buffers
-----------------------------

On 634e9ed the clock tree stage inserts 3,159 hold buffers, all BUFx2: 1,880
on ``fill_data``, 730 on ``req_elem``, 377 on scan inputs. The fill port
registers arrive from 393.9 to 434.1 ps at SS (mean 407.3 ps, the clk
registers' mean 408.5 ps) and from 245.6 to 278.4 ps at FF (mean 255.9 ps
against 253.2 ps), so the fill registers are not late on the whole: each
fill input needs about 25 to 30 ps at FF (the 15 ps port margin, the 8 ps
uncertainty, the register's hold time, less its short input path), and a
BUFx2 gives about 14 ps there. The global routing step adds 532 more, 352 of
them in the west channel and 137 in the north strip.

A trial of the leaf balancing (each late leaf driven one tree buffer
earlier, each early leaf's delay buffers measured and undone where they
overshoot) moved one leaf and undid two delay buffers, left the fill port
registers exactly where they were (393.9 to 434.1 ps) and gave 3,118 hold
buffers; it was not taken.

With the platform's hold cells freed for hold repair only (48113fb; the
platform bars every ``*xp*`` cell, HB1xp67 to HB4xp67 among them), the clock
tree stage put in 1,044 HB4xp67 and one BUFx2. An HB4xp67 gives about 30 ps
at FF for 1.4 times the area of a BUFx2::

   [INFO RSZ-0046] Found 1325 endpoints with hold violations.
   final |       1 |     132 |            0 |    +0.6% |   5.011 |   0.000 | ...
   worst slack max -37.85
   worst slack min -5.34

Two fill inputs missed setup by up to 37.8 ps after that stage, where an
HB4xp67 beside the pin drove 11.9 fF to the input buffer (240 ps at SS).
The global routing step ended at -14.4 ps on one endpoint, and sign-off of
the fourth routed run finds no fill input missing setup; how repair mended
these two was not read.

The last slew repair
--------------------

Slew repair ran once at the start of the global routing step, and the
timing rounds after it moved some 17,000 cells in legalisation. At the end
of the step on 634e9ed a session of its own at the slow corner read 1,220
pins over the repair's 240 ps and 66 over the 320 ps limit on the global
route's estimate (without a fresh global route in that session; with one,
the count over 320 ps falls to 11 on 3bf689c). 3bf689c repairs slew and
capacitance once more at the end of the step, on the plain estimate; the
flow's own count there is the one to go by: 109 nets over the repair's
240 ps target, 163 buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - 3968117 (third routed run)
     - 634e9ed
     - 3bf689c (hold cells, last slew repair)
   * - Hold buffers, clock tree stage
     - 3,287
     - 3,159
     - 1,045
   * - Hold buffers after global routing (all stages)
     - 4,040
     - 3,635
     - 1,380
   * - Slew repair buffers after global routing, of them in the region
     - 2,014 (wires scaled), 1,159
     - 738, 361
     - 700 + 163, 414
   * - Setup, hold at the end (flow's estimate, wires scaled by 1.2)
     - -41.5 ps, -5.0 ps
     - -12.9 ps, -7.3 ps
     - -14.4 ps (one endpoint), -4.4 ps
   * - Overflow, wire length
     - 0, 1,200,547 um
     - 0, 1,182,175 um
     - 0, 1,157,343 um
   * - Gap-row tile x 40 to 50, y 60 to 70 um: cells, area (58.8 um2 of rows)
     - 528, 52.6 um2 (220 hold)
     - 424, 43.7 um2 (135 hold)
     - 296, 34.6 um2 (3 hold)
   * - Tile x 40 to 50, y 150 to 160 um: cells, area
     - \-
     - 451, 44.1 um2
     - 367, 38.0 um2
   * - West channel tiles over 0.85 on a layer (of 190); mean M2, M4, M6
     - 81; 0.43, 0.56, 0.41
     - 79; 0.41, 0.54, 0.38
     - 66; 0.38, 0.50, 0.29
   * - Region tiles over 0.85 on a layer (of 532); mean M2, M3, M4
     - 246; 0.70, 0.58, 0.67
     - 253; 0.70, 0.59, 0.67
     - 264; 0.70, 0.58, 0.67

The region counts here come from a fresh global route of each stage's
database with the region's box as the window, so the third run reads 246
where its record, from another reader's route, gives 297.

Diagnosis
---------

- The hold cells take two thirds of the hold buffers out, and with them the
  crowding of the west channel's gap rows: the worst gap-row tile goes from
  90% to 59% of its row area, and the channel's mean use falls on every layer.
- The region's use at global route does not change with any of this: about
  half its tiles exceed 0.85 on some layer in all three, with the worst at
  its west edge (x 60 to 65 um), where M4 and M6 are 0.92 to 0.98 full.
  Fewer slew buffers in the region (414 instead of 1,159) leave fewer pins
  there, which the global route's use does not show.
- Hold repair after global routing stops at -5.7 ps and -8.4 ps on fill
  inputs whose registers stand over 100 um from their pins, so that setup
  leaves no room for more hold delay: ``held_data[442]`` stands in the north
  strip at y 237 um for a pin at y 106 um, ``held_data[134]`` in the
  channel at y 155 um for a pin at y 33 um. The placer puts fill input
  registers where the channel has room, and the channel rows facing the
  macro pin groups hold no cells.

A further trial derated M2, M3 and M4 more for the global route only (0.50,
0.40 and 0.25 instead of 0.25, 0.25 and 0.20, by a hook before the
global routing step of 3bf689c, since the flow's own adjustments are stored
at the floorplan). The first global route moved demand from M2 and M3 (221k
and 358k instead of 281k and 404k) to M4 to M7 without overflow, but the
wire grew by 8.6% to 1,257,406 um, slew repair found 906 violations and put
in 1,748 buffers (465 and 700), and timing repair then faced setup -222 ps
on 710 endpoints and 1,972 hold misses. It was stopped there and is not
taken.

The change goes to detailed routing as the fourth routed run.

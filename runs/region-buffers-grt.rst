Region buffers at the mean of their cells, to global route
==========================================================

The full run of 47dc43b reached the global route's first repair round with
651 setup endpoints, the worst at -103.0 ps on
``u_gated/u_complete/merge[164]``. Its worst paths, read on the clock tree
database, ran from a read-data register through the crossbar to the merge
register by way of buffers standing on the region's west edge, out and back
by about 20 um at each of two buffers, and then north to the merge
register's input gate beside the completion register and south again to the
merge register that placement had spread between the read heights::

   u_gated/u_xbar/_1376_          OR4x1    75.4   11.6
   u_gated/u_xbar/place8784       BUFx2    55.0   11.1
   u_gated/u_xbar/_1377_          OR5x1    77.0   95.3
   u_gated/u_complete/place8395   BUFx3    54.1   95.3
   u_gated/u_complete/_4304_      AO21x2   90.8  198.7

The buffers were repair buffers of global placement's timing mode, outside
the fence's group. Legalisation carries them out of the region, and the step
after it took them back into the fence at the nearest point of the region's
edge (4,894 of them on 47dc43b). The merge register's spread moved its
flip-flops but not the gate that ORs the crossbar's word into the held bits.

From b8ec91a, each such buffer is moved to the mean position of the cells
that it connects, kept 2 um inside the region, before the next legalisation
(``vddg_pull_in_buffers`` in ``flow/vddg.tcl``, which also serves the clock
tree, global route and ECO stages), and the merge register is no longer
spread. Each variant ran in a clone seeded with the build folder of 47dc43b,
placement at its fixed 4 threads and the rest at 4 (3 for the last one).

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Build
     - Change on top of 47dc43b
     - Result
   * - t29
     - buffers at their cells' mean, merge register spread with its input
       gate and any buffer before it
     - stopped after its resize step, replaced by t31
   * - t30 (b8ec91a)
     - buffers at their cells' mean, no merge register spread
     - global route as below
   * - t31
     - as t29, and no supply stack at a rail's end at the core's west or
       east edge
     - global placement as t30's and t28's (the same timing checkpoints
       at iterations 238 and 532, wire length 753,371,749 at 532, no
       routability inflation); first
       repair round of the global route found 282 setup endpoints, worst
       -63.1 ps at ``merge[179]``; stopped
   * - t32
     - as t29, and VSS channel rails keep their end stacks facing the region
       (1.38 um in)
     - global placement diverged: routability inflation 37.76%, then
       GPL-0307
   * - t33
     - as t31, and the fill's valid, bank, row and ready pins at the west
       column's top
     - global placement diverged: routability inflation 61.25%, then
       GPL-0305
   * - t34 (df01dfb)
     - b8ec91a with t31's grid rule and a buffer on ``test_mode``
     - global route as below

So of d8ec5c0's three changes, the VSS channel-end stacks and the fill
control pins each make global placement's routability mode inflate the
region's cells and diverge on their own, while the core-edge rule leaves
global placement exactly as it was.

Global route of b8ec91a
-----------------------

``make grt THREADS=4`` in t30 (the global route stage 33 min)::

   global_route: after round 1, setup -23.8 ps, hold -1.4 ps
   worst slack max -6.91
   worst slack min -7.66

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 47dc43b (t28)
     - b8ec91a (t30)
   * - Buffers moved into the fence after the first legalisation
     - 4,894, to the region's edge
     - 3,822, to their cells' mean
   * - First repair round, setup endpoints
     - 651, worst -103.0 ps
     - 212
   * - First repair round, hold endpoints
     - 1,123
     - 122
   * - End of the stage, setup and hold WNS (scaled wires, all corners)
     - not reached
     - -6.9 ps (``u_fill_port/east_valid``), -7.7 ps
       (``u_fill_port/held_data[368]``)
   * - Overflow
     - not reached
     - 0
   * - Last legalisation
     - not reached
     - largest move 36.0 um, 333.9 um in all
   * - Merge register (``make register-heights``)
     - spread, 46.8 to 140.4 um
     - median y 207.4 um, 420 bits above the columns' top

The merge register sits beside the completion register again, as on
f333a56, and its paths now meet: the buffers, not the register's height,
made the long joins.

``make wiring-budget`` on this global route (59 s)::

   V53580   M6   3709    1591    2118     564    26.6%
   V116850  M6   3709    1591    2118     476    22.5%
   V169290  M6   1060     889     171     189   110.5% over

The region's west and east edges, 138% and 107% on M6 on f333a56, are at
26.6% and 22.5%, since the crossing wires no longer bunch at buffers on the
edge. The only cut over 70% is M6 beside the core's east edge above the east
column, in front of the result pins, where the rails' end stacks block 889
of 1,060 tracks (DR-21). ``scripts/route_usage.tcl`` (10 um tiles) finds 36
of 442 tiles over 0.85 on some layer, the worst 0.95 on M5 at (20, 170) um
over the west column's top and 0.93 on M3 and M4 in the west channel at
(30, 80) and (30, 140) um; the hottest region tile is (80, 50) um at 0.91 on
M2.

.. image:: pictures/vgu_placed_b8ec91a.png

The placed design of b8ec91a (``make layout-image`` on the placed database):
the fence's cells (green) fill the region without the rim of buffers along
its edges.

Global route of df01dfb
-----------------------

df01dfb adds the core-edge rule of t31 and a buffer beside the
``test_mode`` pin, whose net the placement's port buffering leaves out
because the flow's constraints hold it by case analysis; on b8ec91a's global
route that net reached 426 ps of slew at ten reset synchroniser and power
controller pins, against the limit of 320 ps. ``make grt THREADS=3`` in t34,
placement at its 4 threads, gave the same global placement again::

   global_route: after round 1, setup -5.5 ps, hold -5.7 ps
   worst slack max -8.64
   worst slack min 0.62
   tns max -15.65

Overflow is 0 on every layer, the last legalisation moved no cell more than
32.2 um (280.2 um in all), and ``make wiring-budget`` finds no cut over 70%::

   V169290  M6       1060       0    1060     177    16.7%
   wiring_budget: 0 layers of cuts and their parts over 70% use

The cut in front of the result pins, at 110.5% on b8ec91a, is at 16.7% with
no track blocked. ``scripts/route_usage.tcl`` finds 39 of 442 tiles over
0.85 on some layer, the worst 0.95 on M4 in the west channel at (30, 140) um
and on M5 over the west column's top at (20, 170) um. So df01dfb meets the
global route's targets (overflow 0, setup within 2% of the period, hold met,
few cells moved by the last legalisation) except for those 39 tiles, which
lie in the west channel and the region's western half.

First routed run of the region above the columns
================================================

Build t30 of the record region-buffers-grt (b8ec91a, the region 50 um above
the columns and the region's repair buffers at the mean of their cells) went
on from its global route: ``make route THREADS=12``, then ``make signoff
THREADS=12 RECORD=1``. The routing ECO stage ran with the script of 3341104
(its incremental route without congestion iterations), copied into the
build's checkout while the detailed route ran. It had nothing to do, since
the route was not clean.

Detailed route
--------------

The router converged in fourteen passes and 100 minutes at 12 threads (peak
memory 47.6 GB, the router's own figure), against 3 h 52 min and 1,130 violations for release 1.0,
whose route had 85,178 violations after its first pass and 3,770 after its
seventh. The counts after each pass of b8ec91a were 63,743, 26,558, 24,904,
3,718, 1,242, 601, 384, 234, 179, 105, 53, 28, 28 and 9::

   route_eco: 9 routing violations left by the detailed route
   route_eco: ECO skipped, since the detailed route left 9 violations

All nine are Rect Only markers on M4 on three clock trunk nets
(``clk_trunk_west_1_net``, ``clk_trunk_west_2_net``,
``clk_trunk_east_1_net``), at short M4 pieces of the trunk, where the
trunk's rule doubles the wire width.

Sign-off
--------

``SIGNOFF FAIL vgu (not signed off): 20 passed; failed: ir, lvs; open:
routing, drc, slack, clocks, electrical``. The own checks on the final
netlist passed: floorplan targets, scan shift, reset check, four-state
isolation and the UPF check.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Release 1.0 (2d4fee9, route of a391020, patches kept in f31bfaf)
     - b8ec91a (t30)
   * - routing
     - 1,124 rule violations, 252 shorts
     - 9, all Rect Only on M4 on the trunk, no short
   * - drc
     - 7,147 markers (7,024 bends on added stacks)
     - 4, M4.W.3 (an M4 width that is an even multiple of the minimum) on
       the east trunk at x 117.9 to 123.3 um
   * - lvs
     - 69 shorts
     - 0 shorts, 0 opens of 59,285 nets; it fails only because the pending
       row for lvs is now empty of misses
   * - slack
     - setup -31.6 ps at SS on 27 endpoints, hold -7.4 ps at FF
     - setup met in every mode and corner (+3.6 ps at SS, a read-register
       select to ``merge[388]``); hold missed at one fill input,
       ``fill_data[368]`` to ``u_fill_port/held_data[368]``, by 6.1 ps at SS,
       11.6 ps at TT and 17.0 ps at FF (3 endpoints at FF)
   * - clocks
     - 22 clock pins over 60 ps at TT, worst 67.2 ps
     - 6 pins over, worst 78.9 ps at TT on
       ``u_fill_port/west_data[112]``; port skew passes (27.0 ps of
       47.2 ps at SS)
   * - electrical
     - 431 pins over 320 ps at SS, worst 423.4 ps
     - 17 pins at SS, worst 359.1 ps, crossbar select inputs of bank 3
   * - ir
     - VDD 1.85%, VDDG 1.17%, VSS 2.10%, passed
     - VDD 2.60% and VSS 4.42%, over the 2.4% limit; VDDG 0.95%
   * - power
     - 96.9 mW
     - 96.6 mW, 100% of 228,787 pins annotated

The drop moved to the channels' rail ends at the region's edges. The worst
VSS point is a buffer at (52.38, 127.44) um, in the west channel 0.9 um from
the region, and the worst VDD point is a clock buffer of the north branch at
(117.72, 215.73) um, beside the region's east edge above the east column.
Both sit at the end of a rail that the grid of 0c56999 leaves without an end
stack (in the west channel the last VSS stack column stands at 41.7 um,
about 11.6 um from the region's edge, in ``make wiring-budget`` on the global
route), since those stacks had walled the region's edges. So DR-26 is
confirmed and reaches VDD as well: a large buffer near the end of such a
rail draws its current along the rail from the last stack. The grid of
df01dfb also drops the rail-end stacks at the core's west and east edges
above the columns, so its drop near those edges is not known until it is
measured.

.. image:: pictures/vgu_routed_b8ec91a.png

The routed design (``make layout-image`` on the final database).

What follows
------------

* The trunk's rule doubles width only on M5 to M7, which removes the
  conditions of both the router's residue and the drc markers; build t35
  (df01dfb with that change) runs to detailed routing.
* The rail ends at the region's edges need current again without the wall
  that made global placement diverge (t32) and the router's residue of
  release 1.0. From 8050851 each channel's VSS rail is joined on M1 and M2
  to the region's VSS rail in its row across the gap between their rows, so it
  needs no stack, and each channel's VDD rail has its end stack back, in the
  rows of the region's VDDG rails, whose end stacks block the same M6 tracks.
  The rails at the core's edges get their stacks 1.5 and 2.58 um in instead
  of none. On that grid global placement converged without routability
  inflation and every supply passed its grid check after legalisation
  (build t36); it has not been routed.
* The hold miss at ``held_data[368]`` and the crossbar's slew are the
  routing ECO's work once the route is clean; the ECO has still not run on
  a clean route.

What was not run: the hand-off views, the routing ECO on this route.

Route of df01dfb with the trunk's width off M4
----------------------------------------------

Build t35 took df01dfb (core-edge rule, ``test_mode`` buffer) with the
trunk rule of 141af48 from the clock tree on: ``make grt THREADS=4``,
``make route THREADS=12`` and ``make signoff THREADS=12 RECORD=1``. Its grid
is df01dfb's, without the channel and core-edge changes of 8050851. The
router left 2 violations after fourteen passes in 117 minutes (peak memory
35.2 GB), so the routing ECO was skipped again::

   63,775, 26,985, 25,907, 4,073, 1,352, 689, 508, 390, 203, 111, 47, 19, 14, 14, 2
   route_eco: ECO skipped, since the detailed route left 2 violations

``SIGNOFF FAIL vgu (not signed off): 20 passed; failed: ir, drc, electrical;
open: routing, lvs, slack, clocks``, where drc and electrical fail only
because their pending rows were left with nothing under them: both are met.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - b8ec91a (t30)
     - df01dfb with 141af48's trunk rule (t35)
   * - routing
     - 9, Rect Only on the trunk's M4
     - 2: M5 spacing on ``clk_trunk_east_2_net`` at (123.47, 155.87) um,
       and an M3 short of ``u_bank1/net14050`` to a VDD stack at
       (37.13, 101.79) um in the west channel
   * - drc
     - 4 (M4.W.3 on the trunk)
     - 0, met
   * - lvs
     - 0 shorts
     - 1 short, the router's M3 short above
   * - slack
     - setup +3.6 ps at SS; hold -6.1, -11.6 and -17.0 ps at
       ``held_data[368]``
     - setup +9.6 ps at SS; hold -7.7, -7.3 and -10.8 ps at
       ``held_data[367]`` (6 endpoints at FF)
   * - clocks
     - 6 pins over 60 ps at TT, worst 78.9 ps
     - 13 pins, worst 85.0 ps on ``u_fill_port/west_data[189]``
   * - electrical
     - 17 pins over 320 ps at SS
     - 0, met
   * - ir
     - VSS 4.42%, VDD 2.60%
     - VSS 3.10% at a region clock buffer at (51.35, 127.44) um, VDD 3.22%
       at an SRAM clock repeater at (117.56, 94.23) um

So the trunk rule removed the trunk's M4 markers in both checks. The drop
stays over the limit at the channels' rail ends on this grid, which has
neither the channel VSS joins and VDD end stacks nor the core-edge stacks of
8050851; that grid is the next to be routed. Every fill input hold miss so
far has been at one or a few fill input registers next to their pins, left
by the global route's repair within its 5 ps margin.

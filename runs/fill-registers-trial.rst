Fill registers and clock leaves
===============================

Runs: ``make place cts THREADS=3`` (and ``make grt`` where the table says
so) in clones of the commits named below, each with a build folder that held
the synthesis and floorplan of 6c2088c, whose floorplan inputs differ from
c9fa98a's in comments only. The clock figures come from a short session on
each ``4_cts.odb`` with placement parasitics, clock wires on M5 and the slow
corner's libraries, and from ``make clock-report``. None of these databases
was routed in detail.

The placement of the fifth routed run (c9fa98a) spreads the VDDG region over
its full height, and also spreads the channel logic: its clock tree stage read
setup -134.4 ps on ``fill_data[362]``, whose input register stood in the
north strip, and 200 of the 1,040 fill staging registers were legalised into
the north strip, since the flow held the ones that global placement had left
there at the columns' top row. Three changes answer this.

- f58cc1b moves each fill input register to the west channel at the height
  of its pin after global placement (457 of 520 moved).
- 057031e sends a staging register that global placement left above the
  columns to the height of the input register that loads it (251 of 1,040).
  Moving all 1,040 to that height was tried first: it added 130,000 um of
  placed wire (1,139,579 um against 1,009,093 um), and the first global route
  needed more than 19 extra iterations against 6 on c9fa98a, so it was
  stopped and not taken.
- 1c82bc0 regroups the tree builder's leaves by position before the clock
  tree step balances them (31 tree nets, 3,743 clock pins moved to another
  leaf). The builder's leaves under the fill path's gates held 30 registers
  each but spanned up to 146 um in x plus y, against the 30 um cap.

.. list-table::
   :header-rows: 1

   * - Figure (clock tree stage, slow corner, placement estimate)
     - c9fa98a
     - f58cc1b
     - 1c82bc0
   * - Fill input registers in the north strip
     - 170
     - 0
     - 0
   * - Staging registers in the north strip
     - 200
     - 199
     - 0
   * - Placed wire after legalisation
     - 934,519 um
     - 1,009,093 um
     - 1,062,841 um
   * - Setup WNS after the stage
     - -134.4 ps
     - -9.9 ps
     - -4.1 ps
   * - Hold WNS after the stage
     - +2.1 ps
     - -3.0 ps
     - +1.1 ps
   * - Port registers' largest distance from the mean
     - 32.8 ps
     - 17.6 ps
     - 16.8 ps
   * - Register leaves over 45 um in x plus y
     - 33
     - 28
     - 17
   * - Clock pins over 60 ps, over 80 ps
     - 467, 121
     - 503, 155
     - 49, 0
   * - Slowest clock pin
     - 121.1 ps
     - 123.9 ps
     - 67.6 ps

The slow clock pins sit on long leaves. On f58cc1b, for example,
``clknet_leaf_1_u_fill_port/_1575_`` drove 30 east staging registers from
y 104.5 to 242.7 um. After regrouping, the longest leaves of the fill path's
gates span about 60 um, because the staging registers stand in one column
along the channel; the longest leaves are in the region (70 um).

The hold buffers that the clock report counts by path group are about the
same on f58cc1b and 1c82bc0 (235 and 231 on ``fill_data``, 224 on
``req_elem``); the clock tree step's own hold repair reported 4 and 702 cells.
In the regrouped tree, one fill path gate (``u_fill_port/_3158_``) was also
hung on a trunk tap, and its 519 registers are then not among those that the
step's leaf balancing and its report count (6,297 instead of 6,816); their
clock arrives at 402.4 ps against the target of 404.3 ps.

Global route of 1c82bc0
-----------------------

``make grt THREADS=3`` on the database above did not converge. The first
global route ran 30 extra iterations, dropped the non-default rule of a clock
net (GRT-0273) and started another 30; it was stopped. Its congestion reports
put the overflow along the west column's east edge (x 31 to 33 um, y 80 to
110 um), where every fill input register stood in one column 0.54 um from
the macro and the fill data wires met the gcells beside the macro (capacity
7, use 8), and at the region's west edge (x 50 to 60 um, y 70 to 120 um),
where the read data enters the region::

   violation type: Horizontal congestion
   srcs: net:net452 net:net463 net:net465 net:net467 net:u_fill_port/_0372_ ... net:fill_data[114] net:net14562
   comment: capacity:7 usage:9 overflow:2
   bbox = (32.4900, 105.4500) - (33.0600, 106.0200) on Layer -

With the fill input registers in four columns across the west half of the
channel, 2 um and more from the macro, the clock tree stage read setup
-22.9 ps and hold -0.8 ps (port registers within 25.4 ps of the mean), and
the first global route was still in its extra iterations after 22 of them;
it was stopped too.

Outcome
-------

The regrouping of the leaves (1c82bc0) stays: it changes no register's
place. The two moves are taken back (85a6bb4), since a global route that
does not converge costs more than the setup they gain at the clock tree
stage, and on c9fa98a the global route's repair brought that setup to
-14.7 ps. What the fill path needs is a place for its registers that leaves
the gcells at the macro's edge and at the region's west edge their capacity;
that is not found yet. The regrouping on the placement that main now gives
was run to the clock tree stage only (below).

On 85a6bb4, whose placement is that of c9fa98a, the clock tree stage with
the regrouping moved 3,567 clock pins among the leaves of 31 tree nets.
Against the tree of c9fa98a on the same placement:

.. list-table::
   :header-rows: 1

   * - Figure (clock tree stage, slow corner, placement estimate)
     - c9fa98a
     - 85a6bb4
   * - Clock pins over 60 ps, over 80 ps
     - 467, 121
     - 182, 14
   * - Slowest clock pin
     - 121.1 ps
     - 84.3 ps
   * - Port registers' largest distance from the mean
     - 32.8 ps
     - 37.4 ps
   * - Hold cells from the stage's repair
     - 221
     - 83
   * - Setup, hold WNS after the stage
     - -134.4 ps, +2.1 ps
     - -138.8 ps, -0.2 ps

The slowest pins left are on fill input registers that stand far from the
rest of their leaf's group, since the groups follow the registers' places.
Neither tree was carried to global or detailed routing here.

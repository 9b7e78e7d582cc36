Region density without channel blockages
========================================

Runs: ``make place route-estimate placed-timing THREADS=4`` from clones of
commit a09bd95 with two changes, and ``flow/route_estimate.tcl`` with
``scripts/route_usage.tcl`` (5 um tiles) on each placed database. The
baseline is the placement of 98e90f9, which a09bd95 reproduces. About 25
minutes a trial.

The routed run of 98e90f9 left 40% of its detailed-routing residue in two
tiles at the VDDG region's west edge, where the west read registers stand.
The global placer's log shows why the region is packed there::

   [INFO GPL-0014] Region name: vddg.
   [INFO GPL-0015] Region area:                 11899.380 um^2
   [INFO GPL-0017] Fixed instances area:         4165.448 um^2
   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   Automatically adjusting to uniform density 0.8100.

The region holds only 61 um2 of tap cells. The 4,165 um2 are the sixteen
placement blockages in the channels in front of the SRAM data pins, outside
the region, which the placer counts against every region's free area. On a
copy of the database, making them soft or trimming them one site short of
the region left the figure unchanged; removing them brought it to 0. The
rows under those spans are cut, so the blockages keep no cell out that the
missing rows do not, and the flow no longer creates them. The region then takes
``PLACE_DENSITY`` as its target.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (blockages, region at 0.81)
     - No blockages, 0.65
     - No blockages, 0.72
   * - Wire length after legalisation (HPWL)
     - 923,119 um
     - 852,341 um
     - 809,601 um
   * - Route estimate: demand, overflow
     - 1,809,888, 0
     - 1,725,329, 10
     - 1,629,506, 28
   * - Region's westmost 5 um column, cell density
     - 0.76
     - 0.67
     - 0.66
   * - Region tiles over 0.85 on some layer (of 532)
     - 179
     - 228
     - 217
   * - Region's mean use on M2, M3, M4
     - 0.75, 0.69, 0.68
     - 0.69, 0.62, 0.66
     - 0.68, 0.57, 0.62
   * - Worst region tile
     - (60, 55) um: 0.95, 0.90, 0.97, 0.93, 0.92 on M2 to M6
     - (75, 60) um: 0.93, 0.86, 0.89, 0.86, 0.72
     - (70, 70) um: 0.91, 0.84, 0.97, 0.83, 0.73
   * - Slow setup at placement (WNS, TNS)
     - -202.3 ps, -14,196 ps
     - -165.5 ps, -4,770 ps
     - -146.9 ps, -3,428 ps

Without the blockages the tile where the router failed, full on every layer
from M2 to M6, is gone: the worst tiles are full on one or two layers, which
the router can leave by another. More tiles pass 0.85 on one layer, because
the crossbar now spreads over the whole region, but the mean use falls. The
target of 0.72 gives the shortest wire and the best slack of the three, so it
is the flow's setting. No tile of the region is below 0.85 on every layer in
any trial, so the aim of no tile over 0.85 is not met; the routed run decides
whether the residue falls.

The placed timing here uses ideal clocks and placement parasitics, and the
route estimate stops after two congestion iterations; neither was carried
through clock tree synthesis or routing in these trials.

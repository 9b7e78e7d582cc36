Fifth routed run
================

Run: ``make signoff THREADS=12 RECORD=1`` from a clone of commit c9fa98a
whose build folder held the synthesis of the fourth routed run (same RTL and
synthesis inputs, which the stage stamps confirmed). Floorplan, placement and
every later stage ran afresh. The changes since 3bf689c
(runs/signoff-fourth-routed.rst):

- the leaf delay chains at the middle of their leaf, ending in a BUFx8
  (b6ca2dd);
- placement blockages on the channel spans again, with ``PLACE_DENSITY`` at
  0.55 outside the region, as on 98e90f9 (20fe297, c152e5d);
- detailed routing capped at fifteen passes instead of seven (c9fa98a).

The 30 nm VIA12 landing, the hold cells and the repair settings of 3bf689c
stay, so this run separates the region's placement from the via landing.

Placement
---------

The global placer counts the channel blockages as fixed area of the VDDG
region, raises the region's target density to its utilization, and then puts
no filler cells in the region::

   0.72, no blockages (3968117):   [INFO GPL-0060] Total filler area:   2364.442 um^2 (-0.54%)
   0.55, blockages (this run):     [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
                                   Automatically adjusting to uniform density 0.8100.
                                   [INFO GPL-0060] Total filler area:      0.000 um^2 (-100.00%)

With 2,364 um2 of fillers the placer had left the region's top and bottom
20 um nearly empty and packed the crossbar between them at 0.55 to 0.70 of
the row area (10 by 20 um tiles); without them the crossbar spreads over the
region's full height at 0.40 to 0.55. Global placement ends exactly as on
98e90f9 (it reverts to the same iteration, 710, with the same wire length);
after the staging registers' move and legalisation the placed wire is
934,519 um (900,595 um on 98e90f9, 827,422 um on the placement of 3968117
at 0.72 that 3bf689c routed).

The two-iteration route estimate on each placed database
(``flow/route_estimate.tcl`` settings, ``scripts/route_usage.tcl`` with 5 um
tiles over the region):

.. list-table::
   :header-rows: 1

   * - Placement
     - Wire
     - Region tiles over 0.85 on some layer (of 532)
   * - 0.72, no blockages (placement of 3968117, routed in 3bf689c)
     - 1,131,507 um
     - 248
   * - 0.72 outside the region, blockages (not taken)
     - 1,194,037 um
     - 224
   * - 0.55 outside the region, blockages (this run)
     - 1,233,834 um
     - 179

The last is also the figure that the record placement-density-trial gave for
the placement of 98e90f9.

Clock tree and global route
---------------------------

At the clock tree stage the port registers lie within 32.8 ps of the clk
registers' mean (407.7 ps), and hold repair put in 221 cells. After the last
legalisation the flow's estimate read setup -134.4 ps on ``fill_data[362]``:
the spread placement had pulled 170 of the 520 fill input registers into the
north strip, up to 100 um from their pins, and the hold buffer at the port
drove the whole wire (423 ps of slew). Global routing has no overflow
(1,245,062 um of wire); its repair reached setup -79.4 ps after the first
round and -14.7 ps at the end, hold -14.2 ps (wires scaled by 1.2).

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
     - 7
   * - 98e90f9
     - 86,268
     - 45,745
     - 44,802
     - 14,905
     - 8,713
     - 6,462
     - 5,212
   * - 3bf689c
     - 99,955
     - 62,769
     - 64,362
     - 28,930
     - 17,901
     - 13,383
     - 10,828
   * - This run (c9fa98a)
     - 85,269
     - 44,931
     - 43,357
     - 13,452
     - 7,708
     - 4,881
     - 3,787

.. list-table::
   :header-rows: 1

   * - Pass
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - This run (c9fa98a)
     - 3,076
     - 2,525
     - 2,238
     - 1,693
     - 1,480
     - 1,253
     - 1,166
     - 1,059

Detailed routing took 3 h 31 min at a peak of 35.4 GB and left 1,059
violations after the fifteenth pass. The count fell by 7 to 24% a pass after
the eighth, while the passes grew longer as fewer of the router's workers
held violations: the last three took 15, 24 and 31 minutes on two to three
threads' worth of processor time. The router had not stopped falling, but it
was far from clean within the cap. The routing ECO was skipped::

   route_eco: routed slack before repair, setup -30.6 ps, hold -16.8 ps
   route_eco: 1059 routing violations left by the detailed route
   route_eco: ECO skipped, since the detailed route left 1059 violations

``scripts/route_hotspots.py`` on the last report::

   route_hotspots: 35 tiles of 10 um hold violations, the worst 5:
     x    60.0 y    60.0:    397 (37.5%)  M2 114, M4 96, M3 92
     x    60.0 y    50.0:    245 (23.1%)  M2 101, M3 59, M4 55
     x    50.0 y    60.0:     69 ( 6.5%)  M3 36, M2 19, M4 7
     x    50.0 y    50.0:     67 ( 6.3%)  M3 34, M2 13, M4 12
     x    50.0 y    90.0:     46 ( 4.3%)  M3 17, M4 13, M2 10


Where the residue lies after the sixth pass, by zone (x in um; ``scripts/route_hotspots.py``
zones as in the previous record):

.. list-table::
   :header-rows: 1

   * - Report
     - West channel (33 to 53)
     - Region, 53 to 60
     - Region, 60 to 90
     - Region, 90 to 117
     - Other
   * - 3bf689c, after pass 6 (13,383)
     - 719
     - 335
     - 9,252
     - 2,885
     - 192
   * - This run, after pass 6 (4,881)
     - 93
     - 973
     - 2,857
     - 754
     - 204

After the sixth pass, 898 violations lie in the tile at (60, 60) um and 503
in (60, 50) um, where the west column's read registers stand in a band of
7.5 um at the region's west edge (954 of 1,024 between x 52.5 and 60 um on
this placement): the residue of 98e90f9 was there too.

Sign-off
--------

The run went through GDS, ``signoff run`` and the project's own checks, and
``make signoff`` ended with status 0. Detailed routing took 3 h 31 min, the
sign-off run 22 minutes. Verdict: **SIGNOFF OPEN** (not signed off):
21 checks pass, and routing, drc, lvs, slack, clocks and electrical stay open.

.. list-table::
   :header-rows: 1

   * - Check
     - 3bf689c
     - This run (c9fa98a)
   * - routing (sign-off rules)
     - 66,775 violations, 2,577 shorts
     - 52,590 violations, 302 shorts; M2 minimum area 18,560, M3 and M4
       corner spacing 9,943 and 6,660
   * - drc (94 of 468 windows)
     - 16,406 markers; 10 wires missing from the GDS
     - 13,696 markers: M3.S.6 4,604, M2.S.6 1,974, M5 and M6 bends 3,509 and
       3,517; 13 wires on M2 missing from the GDS
   * - lvs
     - 402 shorts, 0 opens
     - 48 shorts, among them one group joining VDDG, VSS and two clock nets
       and one joining VDD and three AHB data nets; 0 opens
   * - slack
     - setup -19.2 ps at SS on 8 endpoints; hold -11.5 ps at SS and -7.2 ps
       at FF (``scan_in[2]``)
     - setup -30.6 ps at SS on 21 endpoints (read-register word selects to
       ``u_complete`` merge) in func and func_off; hold -12.2 ps at FF on 36
       endpoints in func and shift: 16 result registers from ``u_complete``
       cpl_data, 13 write-data pins of ``u_bank3/u_sram_lo`` from the east
       staging registers, 5 fill inputs, one scan input and one read
       register; in func_off -4.5 ps on 20 of them
   * - clocks
     - clock-pin slew 99.8 ps at TT on 376 pins
     - clock-pin slew 119.6 ps at TT on 221 of 6,889 pins
       (``u_result_out/res_data[404]``); port skew passes
   * - electrical
     - 1,298 pins over 320 ps at SS
     - 467 pins over 320 ps at SS, 216 at TT, 195 at FF; worst 498.1 ps at
       SS on crossbar select inputs (``g_bank[3].g_half[1].u_slice/_4595_/A2``)
   * - ir, power
     - VDD 1.85%, VDDG 1.08%, VSS 2.10%; 96.1 mW
     - VDD 1.85%, VDDG 1.13%, VSS 1.97%; 97.0 mW
   * - placement, goals
     - 47.0%, 55,530 placed cells
     - 46.9%, 55,274 placed cells, die 43,401 um2

Every other check passes. The project's own checks on the final netlist and
database pass: ``make check-final`` (0 failures), the scan shift through all
15 chains, the reset check, the isolation check and the UPF check (580 nets
leave VDDG, 580 clamps on ``iso_n``; the wrong-enable copy fails as it must).
The layout is ``runs/pictures/vgu_final_c9fa98a.png`` and the IR maps
``runs/pictures/vgu_ir_*_c9fa98a.png``.

Diagnosis
---------

- Routing: the region's placement was the main cause of the residue of
  3968117 and 3bf689c. With the region spread and the same 30 nm VIA12
  landing, the router's count after seven passes fell from 10,828 to 3,787,
  below the 5,212 of 98e90f9, so the via landing is not what held those
  runs back. What remains lies where the west column's lower read-data pin
  groups meet the read registers at the region's west edge (61% in two 10 um
  tiles), the spot that also held the residue of 98e90f9.
- Clock-pin slew: the worst of the 221 slow pins, ``res_data[404]``, hangs
  on a tree builder's leaf of 30 result registers that spanned 131 um in x
  plus y at the clock tree stage; the other pins were not traced to their
  leaves. The regrouping of the leaves (1c82bc0, record
  fill-registers-trial) is not in this run.
- Slack: the read-data setup miss grew from 19.2 to 30.6 ps with the spread
  crossbar, and the flow's routed extraction read -30.6 ps before the skipped
  ECO. The hold misses at FF on the result registers and on the write data
  of one macro are new. The routing ECO's repair is meant for such misses,
  but it runs only on a clean route, so whether it closes them is not known.
- Electrical: the slew misses fell from 1,298 to 467 pins as the routing
  residue fell; the two were not linked net by net. The worst are still
  crossbar selects.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` ran afterwards on this run's final
database and sign-off output, from the same clone of c9fa98a (the hand-off
scripts, the UPF and the Makefile's hand-off rules are unchanged up to
a391020). All 26 views were written in 387 s::

   handoff: vgu.gds                       145949532 bytes
   handoff: vgu.lef                          325237 bytes
   handoff: vgu_func_SS.lib                 1095762 bytes
   handoff: vgu_SS.spef                   193376994 bytes
   handoff: all 26 views written

Each mode's model at SS and FF matched the block's own port timing within
the tolerance (largest difference 12.1 ps at SS and 14.6 ps at FF, against
5 ps at inputs and 15 ps at outputs), and the two comparisons that must fail
did (the shift model against func timing at SS, 4 port checks apart; the FF
model against SS timing, 2,104 apart)::

   model_check: 2156 port checks compared, largest difference 12.1 ps (model less block), tolerance 5 ps at inputs and 15 ps at outputs
   model_check: passed, func at SS in 5 s
   handoff-check: passed

The three SPEF files are the same size, because the kit has one set of
extraction rules for every corner. The views come from a design that is not
signed off.

Not run: the routing ECO (the route is not clean).

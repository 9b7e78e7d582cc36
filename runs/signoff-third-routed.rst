Third routed run
================

Run: ``make signoff THREADS=12 RECORD=1`` from a fresh clone of commit
5229e36, stopped in global routing once the clock tree had shown the late
east staging gate, and resumed on commit 3968117, which changes only
``flow/cts_post.tcl``; the stages from the clock tree on ran afresh. The
changes since 98e90f9 (record signoff-second-routed):

- no channel blockages, so the region is placed at ``PLACE_DENSITY`` 0.72
  instead of 0.81 (record placement-density-trial);
- the fill staging registers moved into the channel of their column after
  global placement;
- a run-time technology LEF whose VIA12 has a 30 nm M2 landing (28 nm in
  the kit), for V1.M2.EN.2;
- repair after global routing with the wire resistance and capacitance of
  M2 to M7 scaled by 1.2;
- leaf clusters of the clock tree at most 30 um across, and each late clock
  gate hung on an earlier trunk net;
- the clock gate of each group on the branch of its registers and a 5 ps
  internal hold margin (b20f4b0), and the grid template fix (29fff9c), both
  routed here for the first time.

The run went through GDS, ``signoff run`` and the project's own checks,
and ``make signoff`` ended with status 0. Verdict: **SIGNOFF OPEN** (not
signed off): 21 checks pass, and routing, drc, lvs, slack, clocks and
electrical stay open on the pending list. Detailed routing took 2 h 30 min
at a peak of 37.2 GB, the sign-off run 24 minutes. ``runs/signoff.csv``
holds the figures that ``signoff --record`` wrote.

Clock tree
----------

``cts_post`` moved the east staging registers' clock gate from the east
branch's tree to the west branch's, which brought its 519 registers from
537.8 ps to 389.3 ps against the target of 395.5 ps (placement estimate, slow
corner). Hold repair at the tree then finished instead of giving up::

   before the gate was moved:  RSZ-0064 Unable to repair all hold checks within margin.
                               Inserted 16 hold buffers.        setup +1.0 ps, hold -51.7 ps
   after:                      Inserted 3287 hold buffers.      setup -3.3 ps, hold +4.3 ps

The ``clk`` registers arrive at 400.9 ps on average and every port register
within 35.6 ps of that mean. The fill input registers still spread over 57 ps
(record port-hold-margin-trial).

Global route
------------

Global routing has no overflow. Slew repair on wires scaled by 1.2 found
1,238 nets over the limit and put in 2,014 buffers (133 on 98e90f9), 1,159
of them in the region. Timing repair reached +10.6 ps of setup in its second
round; after the last legalisation and route, the flow's estimate on scaled
wires reads setup -41.5 ps (TNS -183 ps) and hold -5.0 ps. A separate session
on the unscaled estimate reads -11.4 ps of setup, on two fill inputs; no
read-data path is among the ten worst.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-second-routed (98e90f9)
     - This run
   * - Cells at global route (no taps or fill)
     - 63,241
     - 59,197
   * - Hold buffers
     - 8,425
     - 4,040
   * - Buffers from slew repair after global route
     - 133
     - 2,014
   * - Wire length after global route
     - 1,250,440 um
     - 1,200,547 um
   * - Region tiles of 5 um over 0.85 on a layer (of 532)
     - 200
     - 297
   * - Region's mean use on M2, M3, M4
     - 0.77, 0.70, 0.70
     - 0.72, 0.61, 0.67

Detailed route
--------------

Detailed routing ran its seven passes in 2 h 30 min at a peak of 37.2 GB
and stopped at 15,177 violations; the routing ECO was skipped::

   route_eco: routed slack before repair, setup -20.2 ps, hold -18.5 ps
   route_eco: ECO skipped, since the detailed route left 15177 violations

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
   * - This run
     - 108,888
     - 69,947
     - 71,297
     - 33,565
     - 21,912
     - 17,441
     - 15,177

The flow's own extraction of the routed design, before the skipped ECO,
reads setup -20.2 ps and hold -18.5 ps, where the same line of 98e90f9 read
-96.8 ps and -10.3 ps.

The residue is 2.3 to 2.7 times that of 98e90f9 from the fourth pass on,
on every layer from M2 to M5, and the router's passes took 19 to
27 minutes. After the sixth pass (``scripts/route_hotspots.py`` on
``5_route_drc.rpt-5.rpt``)::

   x    40.0 y    60.0:   2241 (12.8%)  M2 617, M4 598, M3 513
   x    60.0 y    60.0:   1266 ( 7.3%)  M2 506, M3 377, M4 234
   x    40.0 y   150.0:   1256 ( 7.2%)  M2 380, M4 306, M3 274
   x    70.0 y   100.0:    817 ( 4.7%)  M2 326, M3 188, M4 183
   x    70.0 y   110.0:    716 ( 4.1%)  M2 290, M3 205, M4 127
   x    70.0 y    90.0:    685 ( 3.9%)  M2 294, M3 172, M4 135

Two places stand out. The west channel's gap rows between the read-data and
write-data pins of the upper macros (x 40 to 50 um, y 60 to 70 um and
y 150 to 160 um) hold 20% of the residue after the sixth pass and 23% after
the last. In the first of those tiles the
global-route database holds 528 cells of 52.6 um2 on rows about 6 um tall
(220 cells, 23.0 um2 on 98e90f9), 220 of them hold buffers, most of them on
fill inputs, put in at the clock tree now that hold repair there completes.
The region's band from x 60 to 90 um holds 55% after the last pass (8,293);
784 of the 1,159 buffers that slew repair on scaled wires put into the region
stand in that band, which is 47% of the region's width. The top class is M2 end-of-line
keep-out (3,597 after the sixth pass), on which the longer VIA12 landing
may also bear; that was not separated from the other changes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-second-routed (98e90f9)
     - This run (3968117)
   * - slack
     - setup -96.8 ps at SS (41 endpoints, read registers to merge); hold
       -10.3 ps at FF (15 endpoints, fill input to east staging register)
     - setup -32.2 ps at SS (16 endpoints, ``fill_data`` inputs to the fill
       input register, behind their hold buffers); hold -1.0 ps at FF
       (2 endpoints, fill input register to west staging register); no
       read-data path misses
   * - clocks
     - port registers: 2 of 1,553 over 47 ps (``east_data[92]`` 159 ps
       late); clock-pin slew 62.1 ps at TT on one pin
     - port skew passes (32.0 ps at most); clock-pin slew up to 106.8 ps at TT
       on 391 of 6,889 pins (``west_data[258]``)
   * - electrical
     - 283 pins over 320 ps at SS (worst 384 ps)
     - 291 pins over 320 ps at SS, 174 at TT, 157 at FF (worst 480 ps on the
       fill path at SS)
   * - routing (sign-off rules)
     - 57,093 violations
     - 72,917 violations, 3,721 shorts, 0 opens
   * - drc (94 of 468 windows)
     - 35,221 markers, V1.M2.EN.2 20,940; 9 wires missing from the GDS
     - 17,237 markers, V1.M2.EN.2 none; M3.S.6 6,393, M5 and M6 bends 3,715
       and 3,719, M2.S.6 2,931; 7 wires missing from the GDS
   * - lvs
     - 243 shorts, 0 opens
     - 486 shorts, one group joining VDD, VDDG and VSS; 0 opens
   * - ir, power
     - VDD 1.85%, VDDG 1.20%, VSS 2.16%; 101.2 mW
     - VDD 1.85%, VDDG 1.07%, VSS 2.06%; 96.9 mW
   * - placement, goals
     - 48.2%, die 43,401 um2
     - 48.0%, die 43,401 um2, 59,197 cells

Every other check passes: design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, macros, grid, corners, parasitics, sdc,
constrained and exceptions. The project's own checks on the final netlist
pass: check-final (0 failures, SLVT 230 of 63,766 cells), scan shift through
all 15 chains, the reset check, the isolation check, and the UPF check (580
nets leave VDDG, 580 clamps on ``iso_n``; the wrong-enable copy fails as it
must). The IR maps are ``runs/pictures/vgu_ir_*_3968117.png`` and the layout
``runs/pictures/vgu_final_3968117.png``.

The clock-pin slew comes from the gate move: the east staging gate hangs on
``clknet_0_clk_trunk_west_2_net``, the first net of the west branch's tree,
80 um away across the region, and that net also drives the next level of
the tree that clocks the fill input and west staging registers. The move
picks a net by arrival alone; it needs its own tap and repeaters, as the
SRAM taps have.

Diagnosis and next steps
------------------------

- The clock gate move brings the east staging registers to the target,
  hold repair at the tree completes and port skew passes, but the long stub
  on a tree net breaks the clock-pin slew limit; the moved gate needs a tap
  buffer and repeaters of its own. The next commit gives it those. Its clock
  tree stage alone, on this run's placement (12 threads), hangs the gate's
  tap beside the hub on ``clk_trunk_north_delay0_0_net`` with three repeaters
  along the north strip and the east channel, brings the 519 registers to
  391.4 ps against 395.5 ps and every port register within 25.5 ps of the
  mean, and ends at setup +7.4 ps and hold +3.6 ps after 3,159 hold buffers.
  132c8bd, which shares one tap search between the SRAMs and the gates, gave
  the same taps and figures on a second run of that stage. Not routed.
- Setup no longer fails on the read data: the worst read-to-merge path
  passes at SS. The 16 setup misses are fill inputs whose hold buffers
  (15 ps port margin, fill input registers spread over 57 ps) eat the 423 ps
  that the 520 ps input delay leaves.
- Slew repair should not see the wire scale, since its own 25% margin
  already covers the routed wire; df1b2a2 takes the scale off it. Not yet
  routed.
- Hold buffers on the fill inputs need room in the west channel, or fewer
  of them: the fill input registers' clock spread sets their number
  (record port-hold-margin-trial).
- The 30 nm VIA12 landing removes V1.M2.EN.2 (20,940 markers to none).
  Whether it costs routing was not measured apart from the other changes.
- Not run: the routing ECO (the route is not clean) and the hand-off views
  on this database.

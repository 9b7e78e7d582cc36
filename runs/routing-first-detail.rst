First detailed route of the whole block
=======================================

Run: ``make signoff THREADS=12 RECORD=1`` from a fresh clone on commit
fd4c804 (placement and clock tree built on e31a523 and reused, since their
inputs did not change). It went through global routing with the two-round
repair of fd4c804 and was stopped in detailed routing; no routing ECO, final
stage, GDS or ``signoff run`` on the layout has run yet. Figures are the flow's own estimates with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Clock tree, after repair
     - setup WNS +8.98 ps, hold WNS +12.84 ps, 6,142 hold buffers
   * - Global route, first route
     - 0 overflow, 1,249,701 um
   * - Global route, round 1 (repair, legalisation, full route)
     - setup +10.1 ps and hold +15.0 ps before legalisation; legalisation moved
       73,810 um in all; after the new route: setup -78.0 ps, hold -62.0 ps, 0 overflow,
       1,359,133 um
   * - Global route, round 2
     - 372 setup and 283 hold endpoints repaired (47 hold buffers); after
       legalisation and a new route: setup WNS -87.7 ps, TNS -1,892 ps, hold WNS +11.9 ps,
       0 overflow
   * - Time of the global-route hook
     - 3,689 s

At the end of global routing 111 endpoints missed setup, all write-data pins
of ``u_bank0/u_sram_hi`` (40) and ``u_bank2/u_sram_lo`` (71). The worst path
runs from ``u_mbist/bist_en`` (clock at 591 ps) through its fan-out tree into
``u_bank0/u_sram_hi/u_macro/wd_in[138]``, whose clock arrived at 392 ps, so
the SRAM was clocked 200 ps ahead of the register instead of 50. The cause
is the single long wire from each SRAM's clock tap, whose delay the placement
and global-route estimates put up to 95 ps apart (record macro-clock-taps,
fixed in af6e5ba; with that fix the same global-route stage ends at -2.1 ps).

Detailed routing, violations after each iteration (12 threads, peak memory
35 GB):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time
   * - 0
     - 109,606
     - 18 min 55 s
   * - 1
     - 69,021
     - 25 min 46 s
   * - 2
     - 69,033
     - 22 min 29 s
   * - 3
     - 36,497
     - 28 min 25 s
   * - 4
     - 26,974
     - about 20 min
   * - 5
     - 22,381
     - about 20 min
   * - 6
     - 19,443
     - about 20 min

Each pass left about 2,270 Rect Only violations on M6, the same number from
the first pass on, so the router does not remove them. The router's report
after the fifth pass places all 2,265 of them at the west pins (x = 0.032
um), three for each pin: the pins were 0.064 um squares centred on an M6
track, and the router's 0.032 um wire leaving one made a T, which M6's
rect-only rule forbids. The east pins on M6 and the north pins on M5 had
none. (A first guess, the grid's via stacks through M6, was checked on the
floorplan database and ruled out: pdngen already covers each stack's two
enclosures on M6 with one rectangle.)

Change (flow/pins.tcl, after eaecf82): west and east pins are now 0.072 um
deep and 0.032 um tall, the width of an M6 wire, which meets M6's minimum
area (0.0021875 um2). Placed on the floorplan database of this run, a west
pin spans exactly the y range of the router's wire on its track (147.968 to
148.000 um for ``req_elem[102]``). The change moves the floorplan, so the
next run starts from there; it has not yet been routed.

The router's count after the seventh pass, from the run's log (the rows
Corner Spacing and Recheck, 13 violations in all, left out)::

   [INFO DRT-0199]   Number of violations = 19443.
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0    701      0    408      0     45      0     18      0
   EOL                747      0    522      0    391      0    127      0     19      0      6
   Metal Spacing      454      0    647      0    148      0    114      0     44      0     12
   Rect Only            0      0      0      0      0      0      0      0   2265      0      0
   Short             2091    120   1312     23    810     13    202      3     58      1      8
   eolKeepOut        3216      0   1814      0   2315      0    651      0    107      0     18

and three of the Rect Only markers of the report after the fifth pass, one
pin's::

   violation type: Rect Only
           srcs: net:req_elem[102]
           bbox = (0.0320, 147.9520) - (0.0640, 148.0000) on Layer M6
   violation type: Rect Only
           srcs: net:req_elem[102]
           bbox = (0.0320, 147.9680) - (0.0960, 148.0000) on Layer M6
   violation type: Rect Only
           srcs: net:req_elem[102]
           bbox = (0.0320, 147.9680) - (0.0640, 148.0160) on Layer M6

The run was stopped after the seventh pass (19,443 violations, 2,265 of them
the Rect Only at the west pins), since those could not fall and the router
would have run all its passes; the routing ECO, the final stage, the GDS and
``signoff run`` on the layout did not run.

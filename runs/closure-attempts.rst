Attempts on the open sign-off classes
=====================================

Six sign-off classes stayed open through every routed run up to release
1.0: routing, drc, lvs, slack, clocks and electrical. The first routed run
of the region above the columns (region-buffers-routed, b8ec91a) met lvs
and failed ir, whose drop had passed before. A target that three different,
well-founded attempts have missed may stand on the pending list with its
best figure and its cause, and the hand-off and the release then go on from
the best routed database. This record lists, for each class, the routed runs
and the trials whose change was aimed at it, with the figure that each
record gives and what the record says limited it. Figures are copied from
the records named in the first column and from the runs table; none was
computed for this record. Where a record gives no figure for the class, the
figure column says so and gives the nearest earlier figure in parentheses.

The placement records before the first detailed route (placement-first,
congestion-first, power-grid-vddg-m8, placement-split-crossbar and
placement-region-density) worked on the route estimate's overflow and have
no figure for these classes, so they are not listed.

Routing
-------

Figure: router violations after the last pass, then the sign-off rule count
and shorts.

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 24 24

   * - Record
     - Commit
     - Change
     - Figure
     - Limit
   * - routing-offtrack-pins
     - 6f3c09e (started on d89505d)
     - flipped SRAMs' pins put on the M4 tracks, each macro raised to the
       next height that does so (ed10960, after the run)
     - not given (detailed routing stopped 20% into its first iteration on
       19 nets, DRT-0255)
     - the flipped macros (MX, R180) put their pins half a pitch off the M4
       tracks: 521 signal pins off the tracks on each flipped macro
   * - routing-first-detail
     - fd4c804
     - first detailed route of the whole block; west and east pins made
       0.072 um deep and 0.032 um tall, the width of an M6 wire, after it
       (flow/pins.tcl)
     - 19,443 violations after the seventh pass, 2,265 of them Rect Only at
       the west pins; sign-off not run
     - about 2,270 Rect Only violations on M6 in every pass, at the west
       pins, which the router does not remove; run stopped after pass 7
   * - signoff-first-routed
     - c611dfc
     - the new pin size (removed the 2,265 Rect Only violations at the west
       pins); detailed routing capped at seven passes
     - 5,510 after pass 7 (router); 48,931 rule violations (sign-off), no
       opens; shorts not given (lvs: 196)
     - 53% of the residue in the west channel; the gap row at y 153 to
       160 um holds 2,587 (cell density 0.84, 847 hold buffers and 126
       request buffers); the placer gives the region a target density of
       0.81, since it counts the channel blockages as fixed area there
   * - placement-fence-buffers-trial
     - c611dfc with three changes, not landed
     - no channel blockages with PLACE_DENSITY 0.60; every buffer whose
       loads lie in the region joins the fence after each repair; heavier
       global-route derating (M2 0.45, M3 0.35, M4 to M7 0.25)
     - not given (stopped in the second repair round of global routing;
       0 overflow)
     - buffers moved into the fence added long wires to the read-data
       paths: setup -980.1 ps, hold -174.2 ps; derating made global routing
       about six times slower; none of the three kept
   * - signoff-second-routed
     - 98e90f9
     - none aimed at routing named in the record (drawn clock trunk,
       rebuilt grid, slew margins, port hold margin, scan port buffers,
       wider grid cut pitch)
     - 5,212 after pass 7 (router); 57,093 rule violations, 1,308 shorts,
       VSS to every SRAM's obstruction on M3 among them (sign-off)
     - residue moved to the region's west edge where the west column's
       read data enters the read registers (7.5 um band), 40% of it in two
       tiles; global route fills M2 to M4 to 0.89 to 0.97 there; VSS V2 and
       V3 cuts inside the SRAMs from a grid template (fixed in 29fff9c)
   * - placement-density-trial
     - a09bd95 with the region at 0.65 and 0.72
     - no channel blockages, so the region takes PLACE_DENSITY as its
       target (0.65 and 0.72)
     - not given (route estimate at 0.72: 217 of 532 region tiles over
       0.85, overflow 28)
     - no tile of the region is below 0.85 on every layer in any trial, so
       the aim of no tile over 0.85 is not met; not carried through clock
       tree or routing
   * - signoff-third-routed
     - 5229e36, resumed from the tree on 3968117
     - no channel blockages, region at PLACE_DENSITY 0.72 instead of 0.81;
       fill staging registers in their column's channel; 30 nm VIA12
       landing; grid template fix (29fff9c)
     - 15,177 after pass 7 (router); 72,917 rule violations, 3,721 shorts,
       0 opens (sign-off)
     - 23% in the west channel's gap rows among the fill inputs' hold
       buffers; 55% (8,293) in the region's band from x 60 to 90 um, where
       784 of the 1,159 slew repair buffers in the region stand; the VIA12
       landing not separated from the other changes
   * - hold-cells-trial
     - 634e9ed; 3bf689c with the hold cells and a last slew repair
     - hold cells HB1xp67 to HB4xp67 freed for hold repair only (48113fb);
       a heavier global-route derating on M2 to M4 was also tried
     - not given (global route: 0 overflow; worst west-channel gap-row tile
       296 cells, 34.6 um2, against 528 cells, 52.6 um2 on 3968117)
     - the region's use at global route does not change: about half its
       tiles over 0.85 on some layer, M4 and M6 0.92 to 0.98 at x 60 to
       65 um; derating: wire +8.6%, 1,748 slew buffers, setup -222 ps,
       stopped and not taken
   * - signoff-fourth-routed
     - 3bf689c, resumed from the placement of 3968117
     - hold cells; slew repair on the plain estimate, wire scale for timing
       repair only; a last slew repair at the end of global routing
     - 10,828 after pass 7 (router); 66,775 rule violations, 2,577 shorts
       (sign-off)
     - 71% of the residue in the region's band from x 60 to 90 um; not
       the slew buffers (414 in the region instead of 1,159); the density
       target and the via landing not separated
   * - signoff-fifth-routed
     - c9fa98a
     - channel blockages again with PLACE_DENSITY 0.55 outside the region
       (region spread over its full height); detailed routing capped at
       fifteen passes instead of seven
     - 1,059 after pass 15, 3,787 after pass 7 (router); 52,590 rule
       violations, 302 shorts (sign-off)
     - 61% in two 10 um tiles where the west column's lower read-data pin
       groups meet the read registers at the region's west edge; the count
       had not stopped falling but was far from clean within the cap
   * - signoff-sixth-routed
     - a391020
     - none aimed at routing (the one layout change is the regrouping of
       the clock tree's leaves)
     - 1,130 after pass 15 (router); 52,330 rule violations, 236 shorts
       (sign-off)
     - 69% in the two tiles where the west column's read data enters the
       read registers; the tile at (60, 60) um also holds the roots of the
       crossbar's select trees (35 ``word_select`` registers, 47 INVx4, 88
       repair buffers)
   * - select-copies-trial
     - a391020 with select registers for each bank or for each side, or
       moved (not committed)
     - a select register for each bank, slot and word; a ``word_select``
       copy for each side; the 320 select registers moved to the middle of
       their slice cells after global placement
     - not given (route estimate with the registers moved: 155 of 532
       region tiles over 0.85, against 179)
     - each bank: global placement diverged in every variant; each side:
       250 hot region tiles and setup -1,066.4 ps after the first global
       route round; moved: 906 hold cells and hold -12.1 ps at the clock
       tree stage, setup -65.3 ps after the first global route round
   * - select-move-routed
     - b75e7be
     - the 320 select registers moved to the middle of their slice cells
       after global placement, routed
     - 10,649 after pass 6 (router; a391020: 5,079); stopped, no sign-off
     - the route needed more passes, not fewer; the registers stacked in
       the region's middle are the likely cause, not confirmed
   * - route-patches-kept
     - f31bfaf, routing of a391020
     - the routing ECO stage no longer extracts on the database that it
       writes, so the router's patches reach the final step
     - 1,130 (router, unchanged); 1,124 sign-off rules, 252 shorts
     - the 51,211 minimum area and corner spacing violations of every
       earlier sign-off count were lost patches; the residue stays at the
       region's west edge, beside the M6 wall of two nets' rail-end stacks
   * - region-north-grt
     - f333a56
     - the region 50 um above the columns, the request and result pins
       above the columns, the fill input registers at their pins; global
       route only
     - not routed; overflow 0; ``make wiring-budget`` finds M6 at the
       region's edges at 138% and 107% of its free tracks
     - rail-end stacks of both nets at the region's edges and before the
       result pins (fixed with the grid change of 0c56999 and d8ec5c0)

   * - region-buffers-routed
     - b8ec91a
     - the region 50 um above the columns, the grid's added stacks with
       pdngen's fill boxes and without rail-end stacks at the region's
       edges (0c56999), repair buffers taken into the fence at the mean of
       their cells instead of at its edge
     - 9 after pass 13 (router); 9 sign-off rules, no short
     - all nine are Rect Only on M4 at short double-width pieces of three
       clock trunk nets (the trunk's rule doubles width only on M5 to M7
       from a later commit)

Best figure: 2 router violations after fourteen passes (one an M3 short),
on region-buffers-routed (t35, df01dfb with the trunk rule of 141af48);
9 and no short on b8ec91a in the same record. Before it,
1,059 router violations after pass 15, 52,590 sign-off rule
violations and 302 shorts, on signoff-fifth-routed (c9fa98a). The sign-off
rule counts up to release-1.0 include the lost patches; with them kept, the
route of a391020 counts 1,124 (route-patches-kept). The lowest
sign-off rule count is 48,931 on signoff-first-routed (c611dfc), which
gives no shorts count and ran seven passes. The fewest sign-off shorts are
236 on signoff-sixth-routed (a391020).

DRC
---

Figure: drc markers on the 94 sampled windows of 468.

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 24 24

   * - Record
     - Commit
     - Change
     - Figure
     - Limit
   * - signoff-first-routed
     - c611dfc
     - none (first GDS)
     - 31,153 markers on 94 of the die's 468 windows: V1 enclosure by M2
       21,543, M3 corner spacing 4,479, V6 spacing 2,757, M2 corner spacing
       1,943; 7 database wires missing from the GDS
     - V6 cuts of the grid's stacks 66 nm apart, leaving 34 nm where the
       deck wants 45 nm (80 nm cut pitch in 00212d5, after the run); V1
       enclosure by M2 not yet located
   * - power-grid-rework
     - c611dfc's routed database with the grid of 98e90f9
     - 114 nm for every cut of the grid (the 80 nm pitch left V8 cuts 40 nm
       apart against 57 nm)
     - not given as a total (run 5: 381 V6 spacing markers, none between
       two grid cuts, 374 between a grid cut and a signal cut; 6 M8.L.1 and
       1 M8.S.5)
     - the old signal wires cross the new stacks; M8 straps on the edge
       rails cut at the die's edge (kept whole in run 6, which has not been
       through drc); the 7 missing wires are 3 nm M2 steps of signal
       routes, not the grid's
   * - signoff-second-routed
     - 98e90f9
     - the grid's wider cut pitch
     - 35,221 markers: V1.M2.EN.2 20,940, M3.S.6 4,595, M5 and M6 bends
       3,628 and 3,630, M2.S.6 1,982, V6 spacing 8 (signal vias only); 9
       wires missing from the GDS
     - V1.M2.EN.2 on signal VIA12 at cell pins whose M2 is only the via's
       own 28 by 18 nm landing, under a VIA23; missing wires are 3 nm M2
       stubs; neither fixed
   * - signoff-third-routed
     - 5229e36, resumed from the tree on 3968117
     - run-time technology LEF whose VIA12 has a 30 nm M2 landing
     - 17,237 markers, V1.M2.EN.2 none; M3.S.6 6,393, M5 and M6 bends 3,715
       and 3,719, M2.S.6 2,931; 7 wires missing from the GDS
     - the remaining classes come from the routing residue; whether the
       landing costs routing was not measured apart from the other changes
   * - signoff-fourth-routed
     - 3bf689c
     - none aimed at drc named in the record
     - 16,406 markers: M3.S.6 6,243, M2.S.6 2,847, M5 and M6 bends 3,455
       and 3,462, M4.S.2 211; 10 wires of 3 nm on M2 missing from the GDS
     - from the routing residue; missing wires, cause not found
   * - signoff-fifth-routed
     - c9fa98a
     - none aimed at drc named in the record
     - 13,696 markers: M3.S.6 4,604, M2.S.6 1,974, M5 and M6 bends 3,509
       and 3,517; 13 wires on M2 missing from the GDS
     - from the routing residue; missing wires, cause not found
   * - signoff-sixth-routed
     - a391020
     - none aimed at drc named in the record
     - 13,712 markers: M3.S.6 4,616, M2.S.6 1,937, M5 and M6 bends 3,509
       and 3,515; 10 wires on M2 missing from the GDS
     - from the routing residue; missing wires, cause not found
   * - release-1.0
     - 2d4fee9, routing of a391020
     - each short M2 wire end that the GDS merge shortened by 6 nm covered
       by a second path in the final step (f1d0e0b)
     - 13,712 markers; every database wire in the GDS (gds/wires passes)
     - the remaining markers come from the routing residue
   * - route-patches-kept
     - f31bfaf, routing of a391020
     - the router's patches kept
     - 7,147 markers: M5 and M6 bends 3,509 and 3,515, no M2.S.6 or M3.S.6
     - the bends are the grid's added stacks, which lacked the fill boxes
       of pdngen's stacks (fixed in 0c56999, not yet routed)

   * - region-buffers-routed
     - b8ec91a
     - the grid's added stacks with pdngen's fill boxes (0c56999), the
       region above the columns and its buffers at their cells' mean
     - 4 markers, M4.W.3 on the east clock trunk
     - the trunk's double width on M4 is an even multiple of the minimum
       width

Best figure: 0 markers, met, on region-buffers-routed (t35, df01dfb with
the trunk rule of 141af48); 4 on b8ec91a. Before it,
7,147 markers on route-patches-kept (f31bfaf, the route of
a391020 with its patches). Of the runs that lost the patches, 13,696 on
signoff-fifth-routed (c9fa98a).

LVS
---

Figure: shorts and opens traced from the GDS. No trial made a change aimed
at lvs, and no routed record names one. The records and the pending list
trace the shorts to the routing violations.

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 24 24

   * - Record
     - Commit
     - Change
     - Figure
     - Limit
   * - signoff-first-routed
     - c611dfc
     - none aimed at lvs named in the record
     - 196 shorts, one of which joins VDD and VSS; 0 of 63,040 nets open
     - the routing violations that detailed routing left (one joins VDD
       and VSS); 7 database wires missing from the GDS
   * - signoff-second-routed
     - 98e90f9
     - none aimed at lvs named in the record
     - 243 shorts, one group joining VDD, VDDG and VSS; 0 opens
     - from the routing violations; 9 database wires missing from the GDS
   * - signoff-third-routed
     - 5229e36, resumed from the tree on 3968117
     - none aimed at lvs named in the record
     - 486 shorts, one group joining VDD, VDDG and VSS; 0 opens
     - from the routing violations; 7 database wires missing from the GDS
   * - signoff-fourth-routed
     - 3bf689c
     - none aimed at lvs named in the record
     - 402 shorts, one group joining VDD, VDDG and VSS; 0 opens
     - from the routing violations; 10 database wires missing from the GDS
   * - signoff-fifth-routed
     - c9fa98a
     - none aimed at lvs named in the record
     - 48 shorts, among them one group joining VDDG, VSS and two clock nets
       and one joining VDD and three AHB data nets; 0 opens
     - from the routing violations; 13 database wires missing from the GDS
   * - signoff-sixth-routed
     - a391020
     - none aimed at lvs named in the record
     - 70 shorts, among them one group joining VDD and three AHB data nets
       and one joining VDDG, VSS and two clock nets; 0 opens
     - from the routing violations; 10 database wires missing from the GDS
   * - release-1.0
     - 2d4fee9, routing of a391020
     - short M2 wire ends covered for the GDS merge (f1d0e0b)
     - 70 shorts, 0 opens; every database wire in the GDS
     - the shorts come from the routing violations
   * - route-patches-kept
     - f31bfaf, routing of a391020
     - the router's patches kept
     - 69 shorts, 0 opens
     - the group joining VDD and three AHB data nets is the grid's added
       stacks on the die's top rail under five north pins (fixed in
       0c56999, not yet routed); the rest come from the routing residue

   * - region-buffers-routed
     - b8ec91a
     - added stacks clear of the port pins (0c56999), and the routing
       changes above
     - 0 shorts, 0 opens
     - met; the pending row was removed

Best figure: 0 shorts and 0 opens on region-buffers-routed (b8ec91a), which
meets the target. Before it, 48 shorts and 0 opens on signoff-fifth-routed
(c9fa98a).

Slack
-----

Figure: setup WNS at SS and hold WNS at FF from sign-off, with endpoint
counts where given. Trials that stop before sign-off give the flow's own
estimate at the stage named.

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 24 24

   * - Record
     - Commit
     - Change
     - Figure
     - Limit
   * - macro-clock-taps
     - af6e5ba
     - each SRAM clock tap runs to its pin through BUFx12 repeaters at most
       40 um apart
     - not given (after the global-route hook: setup WNS -2.1 ps, TNS
       -2.1 ps, hold WNS -2.1 ps)
     - the tap search tries six tree nets per SRAM; where none came closer
       the SRAM stays up to 37 ps early, which costs setup on its inputs
   * - signoff-first-routed
     - c611dfc
     - none named in the record (first sign-off on a routed GDS)
     - func setup -54.4 ps at SS (17 endpoints); hold -0.3 ps at SS (1) and
       -12.9 ps at FF (8); shift setup -5,000 ps (78)
     - setup on the read-data-to-merge paths and hold from scan_in at FF
       need the routing ECO, which runs only on a clean route; the shift
       SDC's reset timing
   * - shift-reset-constraints
     - c611dfc (layout), shift SDC after b9571c2
     - ``set_case_analysis 1`` on rst_n and frst_n in the shift constraints
     - func and func_off setup -54.4 ps at SS and hold -0.3 ps at SS and
       -12.9 ps at FF, in shift too; the shift setup, recovery, removal and
       output items pass
     - the layout was not changed; the remaining misses are those of func
   * - clock-trunk-trial
     - a7476f0 on af735bc's placement
     - drawn clock trunk; HOLD_SLACK_MARGIN 5 ps instead of 15 ps; on the
       placement of 98e90f9, each clock gate on the branch of its
       registers' centre
     - not given (after repair at global route: +12.9 ps, +4.2 ps; with the
       5 ps margin +13.4 ps, +0.1 ps; on the placement of 98e90f9
       +26.2 ps, -5.7 ps)
     - scan paths still carry 2,643 hold buffers (leaf delay buffers in
       steps of about 30 ps); the routed result was not checked
   * - signoff-second-routed
     - 98e90f9
     - 15 ps hold margin at every port in the flow's constraints (b0f4bff);
       drawn clock trunk
     - setup -96.8 ps at SS (41 endpoints, read registers to merge); hold
       -10.3 ps at FF (15 endpoints, fill input to east staging register);
       scan_in and every port path meet hold
     - half of the worst path lies in the select's fan-out, sized on the
       placement's estimate; the fill input register's clock gate was
       placed in the north strip and hung on the north branch
   * - port-hold-margin-trial
     - 3968117 with 5 ps at the data ports
     - hold margin at the request, fill and result ports lowered from 15 ps
       to 5 ps
     - not given (global route, wires scaled by 1.2: setup -15.5 ps, hold
       -11.7 ps; at the fast corner without the scale, hold misses of up to
       13.3 ps on fill inputs)
     - the fill input registers arrive over 57 ps at the slow corner (388
       to 445 ps), so each later register needs that difference in delay,
       whatever the margin; not taken
   * - signoff-third-routed
     - 5229e36, resumed from the tree on 3968117
     - repair after global routing with M2 to M7 resistance and capacitance
       scaled by 1.2; each clock gate on its registers' branch with a 5 ps
       internal hold margin; the late east staging gate on an earlier trunk
       net
     - setup -32.2 ps at SS (16 endpoints, ``fill_data`` inputs to the fill
       input register); hold -1.0 ps at FF (2 endpoints, fill input
       register to west staging register); no read-data path misses
     - the fill inputs' hold buffers (15 ps port margin, fill input
       registers spread over 57 ps) eat the 423 ps that the 520 ps input
       delay leaves
   * - hold-cells-trial
     - 634e9ed; 3bf689c with the hold cells and a last slew repair
     - hold repair with the kit's hold cells HB1xp67 to HB4xp67 (48113fb)
     - not given (global route, wires scaled by 1.2: -12.9 ps, -7.3 ps on
       634e9ed; -14.4 ps on one endpoint, -4.4 ps on 3bf689c)
     - hold repair after global routing stops at -5.7 ps and -8.4 ps on
       fill inputs whose registers stand over 100 um from their pins
   * - signoff-fourth-routed
     - 3bf689c, resumed from the placement of 3968117
     - hold cells; wire scale of 1.2 for timing repair only
     - setup -19.2 ps at SS on 8 endpoints (read-register word selects to
       ``u_complete`` merge); hold -7.2 ps at FF, -11.5 ps at SS, -5.7 ps at
       TT on 1 to 3 endpoints (``scan_in[2]``); no fill input misses
     - the read-data path to the merge misses again; the scan input hold
       miss was not traced; the routing ECO did not run on the unclean route
   * - signoff-fifth-routed
     - c9fa98a
     - none aimed at slack named in the record
     - setup -30.6 ps at SS on 21 endpoints (read-register word selects to
       ``u_complete`` merge); hold -12.2 ps at FF on 36 endpoints in func
       and shift, -4.5 ps in func_off
     - the read-data setup miss grew from 19.2 to 30.6 ps with the spread
       crossbar; the routing ECO runs only on a clean route
   * - fill-registers-trial
     - f58cc1b and 1c82bc0 on the floorplan of 6c2088c
     - fill input registers moved to the west channel at the height of
       their pins (f58cc1b); staging registers left above the columns sent
       to their input register's height (057031e)
     - not given (clock tree stage: setup -9.9 ps, hold -3.0 ps on
       f58cc1b; -4.1 ps, +1.1 ps on 1c82bc0)
     - the global route of 1c82bc0 did not converge (overflow at the west
       column's east edge and the region's west edge); both moves taken
       back (85a6bb4)
   * - signoff-sixth-routed
     - a391020
     - none aimed at slack (regrouped clock leaves; hold repair at the tree
       83 cells instead of 221)
     - setup -31.6 ps at SS on 27 endpoints, TNS -0.310 ns (14 fill inputs,
       13 read-register selects to the merge); hold -7.4 ps at FF on 15
       endpoints in every mode, -3.3 ps at TT on 4; no port path misses
       hold
     - global placement leaves 171 fill input registers in the north strip,
       far from their west pins; the routing ECO runs only on a clean route
   * - select-copies-trial
     - a391020 with select registers for each bank or for each side, or
       moved (not committed)
     - select registers for each bank, or for each side, or the existing
       ones moved to the middle of their slice cells
     - not given (each side: setup -1,066.4 ps, hold -120.6 ps after the
       first global route round; moved: -65.3 ps, +0.1 ps)
     - placement diverged (each bank); hold repair at the clock tree stage
       put in 906 cells and missed by 12.1 ps (moved); the paths were not
       read
   * - select-move-routed
     - b75e7be
     - the select registers moved next to their slices, routed
     - not given (end of global routing: setup -61.7 ps, hold -37.6 ps)
     - hold repair at the tree needed 906 cells; the last slew repair and
       legalisation left hold 37.6 ps short; paths not read

   * - region-buffers-routed
     - b8ec91a
     - repair buffers at their cells' mean, the merge register where
       global placement puts it, the fill input registers at their pins
     - setup met (+3.6 ps at SS); hold -6.1 ps at SS, -11.6 ps at TT and
       -17.0 ps at FF on ``fill_data[368]`` to its input register
     - the one hold miss was left by the global route's repair within its
       margin; the routing ECO runs only on a clean route

Best figure: setup met and hold -17.0 ps at FF on 3 endpoints (one
at SS and TT) on region-buffers-routed (b8ec91a). Before it, setup -19.2 ps
at SS on 8 endpoints on signoff-fourth-routed
(3bf689c); hold -1.0 ps at FF on 2 endpoints on signoff-third-routed
(5229e36 resumed on 3968117). No single run held both.

Clocks
------

Figure: clock-pin slew (count and worst against 60 ps) and port skew.

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 24 24

   * - Record
     - Commit
     - Change
     - Figure
     - Limit
   * - macro-clock-taps
     - af6e5ba
     - each SRAM clock tap runs to its pin through BUFx12 repeaters at most
       40 um apart
     - not given (clock tree stage: SRAMs from +17.1 to -37.1 ps off their
       target)
     - the search tries six tree nets for each SRAM, so an SRAM can stay up
       to 37 ps early; a finer search is open
   * - signoff-first-routed
     - c611dfc
     - none named in the record (clock-trunk-trial calls this tree a stock
       build)
     - clock-pin slew 58.6 ps at TT (at most 60); clk port registers spread
       92.5 ps around their mean at SS (at most 47.2 ps), 1,408 of 1,554
       over
     - the fill-port registers are clocked 90 ps before the port
       registers' mean
   * - clock-trunk-trial
     - a7476f0 on af735bc's placement
     - drawn trunk to four branch points, ICGx4 for every clock gate,
       branches and early leaves balanced with delay buffers; later each
       gate on the branch of its registers' centre
     - not given for clock-pin slew (global route: port registers 19.4 ps
       from the mean at SS, none over, and 15.4 ps at FF; 25.6 ps at SS on
       the placement of 98e90f9)
     - the routed result, the typical corner and clock-pin slew were not
       checked
   * - signoff-second-routed
     - 98e90f9
     - drawn clock trunk
     - clock-pin slew 62.1 ps at TT on one pin (``held_data[161]``); port
       registers up to 159 ps at SS, 2 of 1,553 over (``east_data[92]`` at
       549.5 ps against a mean of 390.9 ps)
     - the fill input register's clock gate was placed in the north strip,
       so the trunk script hung it on the north branch
   * - signoff-third-routed
     - 5229e36, resumed from the tree on 3968117
     - each clock gate on the branch of its registers (b20f4b0); leaf
       clusters at most 30 um across; the late east staging gate hung on an
       earlier trunk net
     - clock-pin slew up to 106.8 ps at TT on 391 of 6,889 pins
       (``west_data[258]``); port skew passes (32.0 ps at most)
     - the record: the moved gate hangs on the west branch's first tree net
       80 um away with no repeater; the fourth record reads 274 of the 391
       behind leaf delay chains and 117 on tree builder leaves, so the
       moved gate was not shown to be the cause
   * - hold-cells-trial
     - 634e9ed
     - leaf balancing: each late leaf driven one tree buffer earlier, early
       leaves' delay buffers undone where they overshoot
     - not given (fill port registers unchanged at 393.9 to 434.1 ps at SS)
     - moved one leaf and undid two delay buffers; not taken
   * - signoff-fourth-routed
     - 3bf689c, resumed from the placement of 3968117
     - the moved clock gate fed through a tap buffer and repeaters
       (d83a3c9, 132c8bd)
     - clock-pin slew 99.8 ps at TT on 376 of 6,889 pins
       (``u_fill_port/west_data[260]``); port skew passes
     - 301 pins on 14 leaves behind delay chains that stand at the leaf's
       first register and end in a BUFx4; 75 on 7 tree builder leaves
       spanning 59 to 123 um despite the 30 um cap
   * - signoff-fifth-routed
     - c9fa98a
     - leaf delay chains at the middle of their leaf, ending in a BUFx8
       (b6ca2dd)
     - clock-pin slew 119.6 ps at TT on 221 of 6,889 pins
       (``u_result_out/res_data[404]``); port skew passes
     - the worst pin hangs on a tree builder's leaf of 30 result registers
       that spanned 131 um in x plus y; the other pins were not traced
   * - fill-registers-trial
     - 1c82bc0 on the floorplan of 6c2088c; 85a6bb4
     - tree builder's leaves regrouped by position (1c82bc0)
     - not given at TT (clock tree stage, SS, placement estimate: 49 pins
       over 60 ps, slowest 67.6 ps, port registers 16.8 ps on 1c82bc0; 182
       over 60 ps, slowest 84.3 ps, port registers 37.4 ps on 85a6bb4)
     - the slowest pins left are on fill input registers that stand far
       from the rest of their leaf's group
   * - signoff-sixth-routed
     - a391020
     - tree builder's leaves regrouped by position (1c82bc0, a391020)
     - clock-pin slew 67.2 ps at TT on 22 of 6,889 pins
       (``u_fill_port/held_data[76]``); port skew passes (26.7 ps)
     - the worst is a fill input register, a group that global placement
       spreads into the north strip; the others were not traced

   * - region-buffers-routed
     - b8ec91a
     - fill input registers at their pins (f333a56), region above the
       columns
     - clock-pin slew 78.9 ps at TT on 6 of 6,889 pins
       (``u_fill_port/west_data[112]``); port skew passes (27.0 ps)
     - not traced

Best figure: clock-pin slew 67.2 ps at TT on 22 of 6,889 pins with port skew
passing (26.7 ps), on signoff-sixth-routed (a391020); region-buffers-routed
(b8ec91a) has fewer pins over (6) but a slower worst (78.9 ps). The only run with no
clock pin over 60 ps is signoff-first-routed (c611dfc, 58.6 ps at TT), where
port skew failed (92.5 ps, 1,408 of 1,554 over).

Electrical
----------

Figure: pins with slew over 320 ps at SS, and the worst.

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 24 24

   * - Record
     - Commit
     - Change
     - Figure
     - Limit
   * - signoff-first-routed
     - c611dfc
     - none named in the record
     - slew over 320 ps on 517 pins at SS (worst 407.5 ps, crossbar
       inputs), 299 at TT, 307 at FF; 12 scan ports reach logic with no
       buffer
     - slew on crossbar inputs needs the routing ECO, which runs only on a
       clean route; the scan ports meet logic directly
   * - clock-trunk-trial
     - a7476f0 on af735bc's placement, with the slew margins of 58f4077
     - slew and capacitance repair with 25% and 20% margins
     - not given (global route: 52 pins over 256 ps and 10 over 320 ps with
       its parasitics, 386 and 19 without)
     - about 150 more buffers; not routed
   * - signoff-second-routed
     - 98e90f9
     - slew margins; every scan port buffered
     - 283 pins over 320 ps at SS, 78 at TT, 61 at FF (worst 384 ps,
       crossbar inputs)
     - not stated for the slew misses; the setup diagnosis says the select
       trees are still sized on the placement's estimate
   * - signoff-third-routed
     - 5229e36, resumed from the tree on 3968117
     - slew repair after global routing on wires scaled by 1.2 (2,014
       buffers, 1,159 in the region)
     - 291 pins over 320 ps at SS, 174 at TT, 157 at FF; worst 480 ps at SS
       on the fill path (``u_fill_port/place11794/A``) and 428 ps at TT on
       crossbar inputs
     - slew repair should not see the wire scale, since its own 25% margin
       covers the routed wire (df1b2a2)
   * - hold-cells-trial
     - 634e9ed; 3bf689c
     - a last slew and capacitance repair at the end of the global routing
       step (3bf689c)
     - not given (global route, 634e9ed: 1,220 pins over 240 ps and 66
       over 320 ps; over 320 ps falls to 11 on 3bf689c with a fresh global
       route)
     - legalisation of the timing rounds' buffers moved some 17,000 cells
       after the first slew repair
   * - signoff-fourth-routed
     - 3bf689c, resumed from the placement of 3968117
     - slew repair on the plain estimate (df1b2a2); a last slew repair at
       the end of global routing (3bf689c)
     - 1,298 pins over 320 ps at SS, 541 at TT, 449 at FF; worst 514.7 ps
       at SS on crossbar select inputs
       (``g_bank[3].g_half[1].u_slice/_4521_/A2``)
     - crossbar select nets read far slower routed than at global route
       (``u_gated/u_xbar/net9630``: 141 ps at global route, 514.7 ps in
       sign-off); the worst pins sit in the region's unrouted band; the two
       repair changes not separated
   * - signoff-fifth-routed
     - c9fa98a
     - none aimed at electrical named in the record
     - 467 pins over 320 ps at SS, 216 at TT, 195 at FF; worst 498.1 ps at
       SS on crossbar select inputs
       (``g_bank[3].g_half[1].u_slice/_4595_/A2``)
     - the worst are still crossbar selects; the fall from 1,298 was not
       linked to the routing residue net by net
   * - signoff-sixth-routed
     - a391020
     - none aimed at electrical named in the record
     - 431 pins over 320 ps at SS, 124 at TT, 117 at FF; worst 423.4 ps at
       SS on crossbar select inputs
       (``g_bank[2].g_half[0].u_slice/_5956_/A2``)
     - 403 of the 431 are inputs of the crossbar slices, the worst of them
       select inputs
   * - select-copies-trial
     - a391020 with select registers for each bank or for each side, or
       moved (not committed)
     - select registers for each bank, or for each side, or the existing
       ones moved to the middle of their slice cells
     - not given (no detailed route)
     - cause named: a select buffer at x 55 um drives 37 loads at x 100 um
       (routed slew 498 ps); each variant stopped at placement or global
       route

   * - region-buffers-routed
     - b8ec91a
     - repair buffers at their cells' mean instead of at the region's edge
     - 17 pins over 320 ps at SS, 12 at TT and FF; worst 359.1 ps on
       crossbar select inputs of bank 3
     - not repaired after routing, since the routing ECO runs only on a
       clean route

Best figure: no pin over 320 ps, met, on region-buffers-routed (t35, df01dfb
with the trunk rule of 141af48, whose ``test_mode`` is buffered); 17 pins on
b8ec91a. Before it, 283 pins over 320 ps at SS,
worst 384 ps, on signoff-second-routed (98e90f9).

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Class
     - Different attempts aimed at it
     - Best figure
     - What limits it
   * - routing
     - drawn clock tree that took the hold buffers out of the west
       channel's gap rows (98e90f9), region density 0.72 and the VIA12
       landing (3968117), hold cells (3bf689c), region spread with fifteen
       passes (c9fa98a), select registers moved (b75e7be), and the trials
       in the table above
     - 2 router violations after fourteen passes (t35)
     - one M5 spacing on the trunk and one M3 short to a VDD stack
   * - drc
     - grid cut pitch (98e90f9), VIA12 landing (3968117), GDS wire-end
       cover (2d4fee9), and every routing attempt
     - 0, met (t35)
     - nothing
   * - lvs
     - every routing attempt, GDS wire-end cover (2d4fee9)
     - 0 shorts, 0 opens (b8ec91a), met
     - nothing
   * - slack
     - port hold margin (98e90f9), repair on scaled wires (3968117), hold
       cells (3bf689c), fill register moves (trial), select registers moved
       (b75e7be), and the other trials in the table above
     - setup met, hold -17.0 ps at FF on one fill input (b8ec91a)
     - fill input registers far from their pins, with setup and hold on the
       same paths; read-register selects into the merge; the routing ECO
       runs only on a clean route
   * - clocks
     - drawn trunk (98e90f9), gates on their registers' branch with 30 um
       leaves (3968117), tap repeaters (3bf689c), delay chains in the
       middle of their leaf (c9fa98a), leaves regrouped by position
       (a391020)
     - 22 clock pins over 60 ps at TT, worst 67.2 ps, port skew passing
       (a391020 and the release)
     - fill input registers that stand far from the rest of their leaf
   * - electrical
     - slew margins (98e90f9), slew repair on scaled wires (3968117), slew
       repair on the plain estimate and a last slew repair (3bf689c),
       select registers by bank or side (trial)
     - 0, met (t35)
     - crossbar select nets that span the region route slower than their
       estimate; the routing ECO runs only on a clean route

Where the records disagree
--------------------------

- Third routed run, clock-pin slew: signoff-third-routed puts the slow pins
  behind the moved east staging gate; signoff-fourth-routed reads 274 of
  its 391 pins behind leaf delay chains and 117 on tree builder leaves, and
  says the gate was not shown to be the cause. The pending row was changed
  to match in 4cc73c1.
- Fill input registers on the placement of c9fa98a: signoff-fifth-routed
  gives "170 of the 520 fill input registers" in the north strip, and
  signoff-sixth-routed, on the same placement, "171 of the 512".
- Hold buffers on 98e90f9 at global route: signoff-second-routed and
  clock-trunk-trial give 6,801; the table of signoff-third-routed gives
  8,425.
- Region tiles over 0.85 on 3968117: signoff-third-routed gives 297,
  hold-cells-trial 246. The latter says that it used a fresh global route
  with the region's box as the window.
- Pass cap of the first routed run: commit c611dfc says "six passes"; the
  record and the runs table say seven (DETAILED_ROUTE_END_ITERATION 6,
  counted from 0).
- Rounding only: 407.5 ps (signoff-first-routed) against 408 ps (pending,
  signoff-second-routed); 92.5 ps and 47.2 ps against 92 ps and 47 ps.
- Pending history: the third run's region share of the residue first read
  "about 40%", corrected to 55% in 28df1ae.

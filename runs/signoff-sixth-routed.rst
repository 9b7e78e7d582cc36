Sixth routed run
================

Run: ``make signoff THREADS=12 RECORD=1`` from a clone of commit a391020.
Its build folder held the synthesis, floorplan, placement and clock tree that
a clone of 85a6bb4 with a391020's ``flow/cts_post.tcl`` had built at three
threads; every stage stamp matched a391020's inputs, so the run started at
global routing. The one change since the fifth routed run (c9fa98a,
runs/signoff-fifth-routed.rst) that reaches the layout is the regrouping of
the tree builder's leaves by position (1c82bc0, a391020). The fill and staging
register moves of f58cc1b and 057031e were taken back before this run.

Clock tree and global route
---------------------------

The regrouping moved 3,567 clock pins to another leaf. The clk registers'
mean arrival was 408.0 ps at the clock tree stage, with the port registers
within 37.4 ps of it, and hold repair needed 83 cells instead of 221. The
setup estimate after the stage read -138.8 ps (c9fa98a: -134.4 ps on a fill
input).

Global routing had no overflow after five extra iterations and 1,246,112 um
of wire. Its repair read setup -17.4 ps and hold -1.6 ps after the first round
(c9fa98a: -79.4 and -11.4 ps) and setup -28.0 ps, hold -2.1 ps at the end,
with wires scaled by 1.2 (c9fa98a: -14.7 and -14.2 ps).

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
     - 8
   * - c9fa98a
     - 85,269
     - 44,931
     - 43,357
     - 13,452
     - 7,708
     - 4,881
     - 3,787
     - 3,076
   * - This run (a391020)
     - 85,178
     - 45,373
     - 42,851
     - 13,918
     - 7,621
     - 5,079
     - 3,770
     - 3,027

.. list-table::
   :header-rows: 1

   * - Pass
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - c9fa98a
     - 2,525
     - 2,238
     - 1,693
     - 1,480
     - 1,253
     - 1,166
     - 1,059
   * - This run (a391020)
     - 2,612
     - 2,281
     - 1,763
     - 1,456
     - 1,337
     - 1,226
     - 1,130

Detailed routing took 3 h 52 min at a peak of 38.1 GB and followed the fifth
run's count within 8% in every pass; the last three passes took 19, 26 and
29 minutes. The routing ECO was skipped::

   route_eco: routed slack before repair, setup -26.3 ps, hold -16.6 ps
   route_eco: 1130 routing violations left by the detailed route
   route_eco: ECO skipped, since the detailed route left 1130 violations

``scripts/route_hotspots.py`` on the last report::

   route_hotspots: 34 tiles of 10 um hold violations, the worst 10:
     x    60.0 y    60.0:    566 (50.1%)  M2 190, M4 136, M3 117
     x    60.0 y    50.0:    211 (18.7%)  M2 65, M3 47, M4 42
     x    50.0 y    60.0:     96 ( 8.5%)  M2 32, M3 31, M4 11

The tile at (60, 60) um holds 474 cells at 62% of its row area
(``scripts/tile_cells.tcl`` on the global route's database), among them 35
of the 256 ``word_select`` registers, 47 ``INVx4`` inverters that
``word_select`` registers drive from their inverting outputs, and 88 buffers
that repair put into the crossbar's nets.
The crossbar's select distribution thus starts in the tile where the
router leaves half of its violations (runs/select-copies-trial.rst).

Sign-off
--------

The run went through GDS, ``signoff run`` and the project's own checks.
Verdict: **SIGNOFF OPEN** (not signed off): 21 checks pass, and routing,
drc, lvs, slack, clocks and electrical stay open.

.. list-table::
   :header-rows: 1

   * - Check
     - c9fa98a
     - This run (a391020)
   * - routing (sign-off rules)
     - 52,590 violations, 302 shorts
     - 52,330 violations, 236 shorts; M2 minimum area 18,380, M3 and M4
       corner spacing 9,893 and 6,517
   * - drc (94 of 468 windows)
     - 13,696 markers; 13 wires on M2 missing from the GDS
     - 13,712 markers: M3.S.6 4,616, M2.S.6 1,937, M5 and M6 bends 3,509 and
       3,515; 10 wires on M2 missing from the GDS
   * - lvs
     - 48 shorts, 0 opens
     - 70 shorts, among them one group joining VDD and three AHB data nets
       and one joining VDDG, VSS and two clock nets; 0 opens
   * - slack
     - setup -30.6 ps at SS on 21 endpoints; hold -12.2 ps at FF on 36
     - setup -31.6 ps at SS on 27 endpoints, TNS -0.310 ns, in func and
       func_off: 14 fill inputs to their input registers (worst
       ``fill_data[383]``) and 13 read-register selects to the merge; hold
       -7.4 ps at FF on 15 endpoints in every mode: 10 from
       ``u_line_sorter/lane_word`` to ``u_bank_sched/pick_lane_word``, 4 fill
       input registers to west staging registers and one in the read stage;
       -3.3 ps at TT on 4; hold at SS met, and no port path misses hold
   * - clocks
     - clock-pin slew 119.6 ps at TT on 221 of 6,889 pins
     - clock-pin slew 67.2 ps at TT on 22 of 6,889 pins
       (``u_fill_port/held_data[76]``); port skew passes (26.7 ps)
   * - electrical
     - 467 pins over 320 ps at SS, worst 498.1 ps
     - 431 pins over 320 ps at SS, 124 at TT, 117 at FF; worst 423.4 ps at SS
       on crossbar select inputs (``g_bank[2].g_half[0].u_slice/_5956_/A2``)
   * - ir, power
     - VDD 1.85%, VDDG 1.13%, VSS 1.97%; 97.0 mW
     - VDD 1.85%, VDDG 1.17%, VSS 2.10%; 96.9 mW
   * - placement, goals
     - 46.9%, 55,274 placed cells
     - 46.8%, 55,141 placed cells, die 43,401 um2

Every other check passes, and ``make signoff`` ended with status 0. The
project's own checks on the final netlist and database pass: ``make
check-final`` (0 failures), the scan shift through all 15 chains, the reset
check, the isolation check and the UPF check (580 nets leave VDDG, 580 clamps
on ``iso_n``; the wrong-enable copy fails as it must). The layout is
``runs/pictures/vgu_final_a391020.png`` and the IR maps
``runs/pictures/vgu_ir_*_a391020.png``.

Diagnosis
---------

- Clock-pin slew: the regrouped leaves took the slow pins from 221 to 22
  and the worst from 119.6 to 67.2 ps. The worst of the 22 that remain is a
  fill input register (``held_data[76]``), a group that global placement
  spreads into the north strip (below); the others were not traced.
- Routing: the leaves did not move the residue. It stays where the west
  column's lower read-data pin groups meet the read registers, now 69% in
  two tiles, and that spot also holds the roots of the crossbar's select
  trees. Splitting the select registers by bank or by side was tried and not
  taken; moving them out of that tile is the candidate, once the hold
  repair that the move brought at the clock tree stage is understood
  (runs/select-copies-trial.rst).
- Slack: half the setup misses are now fill inputs. Global placement leaves
  171 of the 512 fill input registers above the macro columns, in the north
  strip, far from their west pins. The read-register selects into the merge
  make up the rest. The hold misses
  fell to 7.4 ps at FF, 10 of the 15 on sorter to scheduler paths in the
  region. The
  routing ECO, which would repair both, runs only on a clean route.
- Electrical: 403 of the 431 slew misses are inputs of the crossbar slices,
  the worst of them select inputs, as before.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` ran afterwards in the same clone.
All 26 views were written in 423 s. Each mode's model at SS and FF matched the
block's own port timing within the tolerance (largest difference 12.0 ps at
SS and 14.3 ps at FF), and the two comparisons that must fail did (the shift
model against func timing at SS, 4 port checks apart; the FF model against
SS timing, 2,093 apart)::

   handoff: all 26 views written
   model_check: 2156 port checks compared, largest difference 12.0 ps (model less block), tolerance 5 ps at inputs and 15 ps at outputs
   handoff-check: passed

The views come from a design that is not signed off.

Not run: the routing ECO (the route is not clean).

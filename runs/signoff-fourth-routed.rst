Fourth routed run
=================

Run: ``make grt THREADS=8``, then ``make signoff THREADS=12 RECORD=1``,
from a clone of commit 3bf689c whose build folder held the synthesis,
floorplan and placement of the third routed run (runs/signoff-third-routed.rst;
their inputs are the same, and the stage stamps confirmed it). The clock tree
and every stage after it ran afresh. The changes since 3968117:

- the moved clock gate fed through a tap buffer and repeaters (d83a3c9,
  132c8bd);
- slew repair after global routing on the plain estimate, with the wire
  scale of 1.2 for timing repair only (df1b2a2);
- hold repair with the kit's hold cells HB1xp67 to HB4xp67 (48113fb);
- a last slew and capacitance repair at the end of the global routing step
  (3bf689c).

The run went through GDS, ``signoff run`` and the project's own checks.
Verdict: **SIGNOFF OPEN** (not signed off): 21 checks pass, and routing,
drc, lvs, slack, clocks and electrical stay open on the pending list.
Detailed routing took 2 h 13 min at a peak of 36.2 GB, the whole of
``make signoff`` 2 h 41 min. ``make signoff`` ended with a non-zero status, because
the floorplan check failed on chain 8 (below); every other own check passed.

Clock tree and global route
---------------------------

The clock tree stage gave the same taps and port register figures as the
clock-tree check of d83a3c9 (registers at 399.9 ps, port registers within
25.5 ps of the mean) and put in 1,045 hold cells instead of 3,159 BUFx2.
Global routing has no overflow; the figures are in
runs/hold-cells-trial.rst (setup -14.4 ps on wires scaled by 1.2, hold
-4.4 ps, 1,157,343 um of wire, the worst gap-row tile of the west channel at
34.6 of 58.8 um2).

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
   * - 3968117
     - 108,888
     - 69,947
     - 71,297
     - 33,565
     - 21,912
     - 17,441
     - 15,177
   * - This run (3bf689c)
     - 99,955
     - 62,769
     - 64,362
     - 28,930
     - 17,901
     - 13,383
     - 10,828

The routing ECO was skipped::

   route_eco: routed slack before repair, setup -19.2 ps, hold -40.7 ps
   route_eco: ECO skipped, since the detailed route left 10828 violations

Where the residue lies, by zone (``scripts/route_hotspots.py`` on the
router's reports; the zones are the floorplan's columns, x in um):

.. list-table::
   :header-rows: 1

   * - Report
     - West channel (33 to 53)
     - Region, 53 to 60
     - Region, 60 to 90
     - Region, 90 to 117
     - Other
   * - 98e90f9, after pass 6 (6,462)
     - 602 (9%)
     - 965 (15%)
     - 3,927 (61%)
     - 739 (11%)
     - 229
   * - 3968117, after pass 6 (17,441)
     - 4,801 (28%)
     - 483 (3%)
     - 9,626 (55%)
     - 2,306 (13%)
     - 225
   * - This run, after pass 6 (13,383)
     - 719 (5%)
     - 335 (3%)
     - 9,252 (69%)
     - 2,885 (22%)
     - 192
   * - This run, after pass 7 (10,828)
     - 652 (6%)
     - 220 (2%)
     - 7,737 (71%)
     - 2,082 (19%)
     - 137

The hold cells cleared the west channel: its residue after the sixth pass
fell from 4,801 to 719, and no gap-row tile is among the ten worst. The
region's band from x 60 to 90 um kept the same residue (9,626 and 9,252)
with 414 slew repair buffers in the region instead of 1,159, so those
buffers were not its cause. The worst tiles after the last pass::

   x    60.0 y    60.0:    995 ( 9.2%)  M2 420, M3 224, M4 205
   x    70.0 y   110.0:    669 ( 6.2%)  M2 303, M3 204, M4 90
   x    70.0 y    90.0:    662 ( 6.1%)  M2 275, M3 158, M4 138
   x    70.0 y    60.0:    523 ( 4.8%)  M2 256, M3 125, M4 79
   x    70.0 y    50.0:    480 ( 4.4%)  M2 223, M3 128, M4 78

The mix of classes is that of 98e90f9 at about twice the count on every
layer from M2 to M5 (M2 end-of-line keep-out 2,580 against 942, M2 shorts
1,475 against 639), which points at the region's placement rather than at
one rule. Of the changes between 98e90f9 and 3968117 that stay in this run,
the region's density target (0.72 instead of 0.81 behind channel
blockages) and the 30 nm VIA12 landing have not been separated.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - 3968117
     - This run (3bf689c)
   * - slack
     - setup -32.2 ps at SS (16 fill inputs); hold -1.0 ps at FF (2
       endpoints)
     - setup -19.2 ps at SS on 8 endpoints (read-register word selects to
       ``u_complete`` merge) in func and func_off; hold -11.5 ps at SS,
       -5.7 ps at TT, -7.2 ps at FF on 1 to 3 endpoints
       (``scan_in[2]`` to ``u_req_in`` entry_elem[240]/SI) in every mode;
       no fill input misses
   * - clocks
     - clock-pin slew 106.8 ps at TT on 391 pins; port skew passes
     - clock-pin slew 99.8 ps at TT on 376 of 6,889 pins
       (``u_fill_port/west_data[260]``); port skew passes
   * - electrical
     - 291 pins over 320 ps at SS, 174 at TT, 157 at FF
     - 1,298 pins over 320 ps at SS, 541 at TT, 449 at FF; worst 514.7 ps
       at SS on crossbar select inputs (``g_bank[3].g_half[1].u_slice/_4521_/A2``)
   * - routing (sign-off rules)
     - 72,917 violations, 3,721 shorts
     - 66,775 violations, 2,577 shorts; the largest rule counts are M2
       minimum area 18,227,
       M3 corner spacing 11,798, M4 corner spacing 7,546 and M2 end-of-line
       keep-out 2,799
   * - drc (94 of 468 windows)
     - 17,237 markers; 7 wires missing from the GDS
     - 16,406 markers: M3.S.6 6,243, M2.S.6 2,847, M5 and M6 bends 3,455
       and 3,462, M4.S.2 211; 10 wires of 3 nm on M2 missing from the GDS
   * - lvs
     - 486 shorts, 0 opens
     - 402 shorts, one group joining VDD, VDDG and VSS; 0 opens
   * - ir, power
     - VDD 1.85%, VDDG 1.07%, VSS 2.06%; 96.9 mW
     - VDD 1.85%, VDDG 1.08%, VSS 2.10%; 96.1 mW
   * - placement, goals
     - 48.0%, die 43,401 um2
     - 47.0%, die 43,401 um2, 55,530 placed cells

Every other check passes: design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, macros, grid, corners, parasitics, power,
sdc, constrained and exceptions. The project's own checks on the final
netlist: scan shift through all 15 chains, the reset check, the isolation
check and the UPF check (580 nets leave VDDG, 580 clamps on ``iso_n``; the
wrong-enable copy fails as it must) pass. ``make check-final`` failed on
chain 8 (``does not reach scan_out[8]``): setup repair had swapped the
inputs of ``scan_out_clamp_8``, so that ``iso_n`` reaches its A input, and
the chain trace took a clamp's data on A only. The chain does reach its
port through the clamp; a3ec136 makes the trace accept ``iso_n`` on either
input, and ``make check-final`` on this run's final database then passes
(0 failures, utilization 47.0%, SLVT 283 of 60,099 cells, 0.5%). On a
copy of that database with both inputs of ``scan_out_clamp_8`` on the
``iso_n`` side, the new trace fails chain 8 (``does not reach
scan_out[8]``, 1 failure), as it must. The IR
maps are ``runs/pictures/vgu_ir_*_3bf689c.png`` and the layout
``runs/pictures/vgu_final_3bf689c.png``.

Diagnosis
---------

- Routing: the west channel no longer limits; the region's band from x 60
  to 90 um holds 71% of the residue. Its cause is not the slew buffers; the
  density target and the via landing are the two changes left to separate,
  each of which needs a detailed route to judge.
- Clock-pin slew: of the 376 pins, 301 (on 14 leaves) sit behind the delay
  chains that the clock tree step put in front of early leaves. Each chain
  stands at the leaf's first register, and its last buffer, a BUFx4, drives
  the whole leaf: ``clk_leaf_delay_0_11_0`` at (40.2, 124.5) um drives 30
  west staging registers from y 79.7 to 126.9 um. The other 75 hang on 7 of
  the tree builder's own leaves under the fill path's clock gates, which
  span 59 to 123 um in y although the clusters are capped at 30 um
  (``clknet_leaf_1_u_fill_port/_1577_``: 30 registers from y 153 to 254
  um). On 3968117 the split was 274 and 117 of its 391 pins, so the moved
  gate, which that run's record blamed, was not shown to be the cause.
  (Read from sign-off's per-register slews at TT and each register's clock
  driver in the final database.)
- Electrical: the crossbar select nets read far slower routed than at
  global route. ``u_gated/u_xbar/net9630`` (a BUFx5, 21 loads in two
  slices) read 28.4 fF of wire and 141 ps at the loads on a fresh global
  route of the stage's database, and 514.7 ps in sign-off. The count rose
  from 291 to 1,298 pins between the two runs, whose slew repair differs
  in the wire scale and in the last repair; which of the two bears on it
  was not separated. The worst pins sit in the region's unrouted band.
- Hold: the scan input miss at SS and FF (``scan_in[2]``) was not traced
  in the flow's own timing; the flow's routed extraction read -40.7 ps of
  hold before the skipped ECO, on an endpoint that was not read.
- Setup: the read-data path to the merge misses by 19.2 ps again; the
  fill inputs no longer miss.

Not run: the routing ECO (the route is not clean) and the hand-off views on
this database.

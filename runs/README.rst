Runs
====

Each run that decided something has a record in this folder. Timing figures
are at the slow corner unless a column says otherwise, with placement
parasitics and ideal clocks before the clock tree. A dash means that the run
did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - bench-first-pass
     - c1021e7
     - RTL bench, 11 runs pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - mutants-first-draw
     - c1021e7, 2930dfa
     - mutants 28/30 then 29/30, coverage 100%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - model-check
     - 86fa321
     - both Murphi models pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - signoff-first-whole
     - 3078658
     - whole sign-off, SIGNOFF FAIL (no layout)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - four-state-checks
     - aa4add4
     - reset and isolation checks pass on RTL and synthesised netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - synthesis-first
     - abae6a8
     - synthesis, 54,762 cells
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,041 um2 cells
   * - power-grid-first
     - beeca08
     - floorplan and grid
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - placement-first, 12 um channels
     - before beeca08
     - detailed placement
     - -83.5 ps
     - -12,833 ps
     - +40.5 ps
     - \-
     - \-
     - 48.4%
   * - placement-first, 20 um channels
     - beeca08
     - detailed placement
     - +1.2 ps
     - 0
     - +40.3 ps
     - 98,330 (2 iterations)
     - \-
     - 48.2%, 8,484 um2
   * - power-grid-vddg-m8, congestion-first
     - 9efe766
     - detailed placement
     - +9.1 ps
     - 0
     - +40.7 ps
     - 23,605 (2 iterations)
     - \-
     - 48.0%
   * - placement-split-crossbar
     - 1dfda5e
     - detailed placement, CI passes
     - +36.5 ps
     - 0
     - +41.0 ps (fast +15.5 ps)
     - 26,050 (2 iterations)
     - \-
     - 47.8%, 8,298 um2
   * - placement-region-density
     - b1b3234
     - detailed placement
     - +52.4 ps
     - 0
     - +38.5 ps (fast +7.4 ps)
     - 0 (2 iterations)
     - \-
     - 46.1%, 7,552 um2
   * - routing-offtrack-pins
     - 6f3c09e
     - detailed route, stopped (DRT-0255)
     - -98.9 ps (global route)
     - -2,155 ps
     - +4.5 ps
     - 0
     - \-
     - \-
   * - flow-first-pass
     - 8953b67
     - global route repair, stopped
     - -33.9 ps (clock tree)
     - -178 ps
     - +10.8 ps
     - 0
     - \-
     - 46.3% placed
   * - global-route-incremental
     - e31a523
     - global route, incremental route stopped by hand
     - +10.1 ps (global route, before legalisation)
     - \-
     - +15.0 ps
     - 0
     - \-
     - \-
   * - routing-first-detail
     - fd4c804
     - detailed route, stopped after pass 7
     - -87.7 ps (global route)
     - -1,892 ps
     - +11.9 ps
     - 0
     - 19,443 after pass 7
     - \-
   * - macro-clock-taps
     - af6e5ba
     - global route, tap repeaters
     - -2.1 ps (global route)
     - -2.1 ps
     - -2.1 ps
     - 0
     - \-
     - \-
   * - signoff-first-routed
     - c611dfc
     - GDS and whole sign-off, SIGNOFF FAIL
     - -54.4 ps (sign-off, func SS)
     - -325.5 ps
     - -12.9 ps (func FF)
     - 0
     - 5,510 after pass 7 (router); 48,931 (sign-off rules)
     - 47.7% final
   * - shift-reset-constraints
     - c611dfc (layout), shift SDC after b9571c2
     - sign-off timing checks only, on the routed design
     - -54.4 ps (func SS)
     - -325.5 ps
     - -12.9 ps (FF)
     - \-
     - \-
     - \-
   * - placement-fence-buffers-trial
     - c611dfc with three changes, not landed
     - global route, stopped in the second repair round
     - -980.1 ps (global route, round 1)
     - \-
     - -174.2 ps
     - 0
     - \-
     - \-
   * - power-grid-rework
     - c611dfc's routed database with the grid of 98e90f9
     - sign-off power and IR only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - signoff-second-routed
     - 98e90f9
     - GDS and whole sign-off, SIGNOFF FAIL
     - -96.8 ps (sign-off, func SS)
     - -1.068 ns
     - -10.3 ps (func FF)
     - 0
     - 5,212 after pass 7 (router); 57,093 (sign-off rules)
     - 48.2% final
   * - clock-trunk-trial
     - a7476f0 on af735bc's placement
     - global route
     - +12.9 ps
     - 0
     - +4.2 ps
     - 0
     - \-
     - \-
   * - signoff-third-routed
     - 5229e36, resumed from the tree on 3968117
     - GDS and whole sign-off, SIGNOFF OPEN
     - -32.2 ps (sign-off, func SS)
     - -0.194 ns
     - -1.0 ps (func FF)
     - 0
     - 15,177 after pass 7 (router); 72,917 (sign-off rules); 17,237 drc markers
     - 48.0% final
   * - port-hold-margin-trial
     - 3968117 with 5 ps at the data ports
     - global route
     - -15.5 ps (wires scaled by 1.2)
     - -15 ps
     - -11.7 ps
     - 0
     - \-
     - \-
   * - placement-density-trial
     - a09bd95 with the region at 0.65 and 0.72
     - detailed placement, route estimate
     - -146.9 ps (0.72), -165.5 ps (0.65), -202.3 ps before
     - -3,428 ps (0.72)
     - fast -0.5 ps (0.72)
     - 28 (0.72), 10 (0.65), 2 iterations
     - \-
     - \-
   * - hold-cells-trial
     - 634e9ed; 3bf689c with the hold cells and a last slew repair
     - global route
     - -12.9 ps; -14.4 ps (wires scaled by 1.2)
     - -12.9 ps; -14.4 ps
     - -7.3 ps; -4.4 ps
     - 0; 0
     - \-
     - \-
   * - signoff-fourth-routed
     - 3bf689c, resumed from the placement of 3968117
     - GDS and whole sign-off, SIGNOFF OPEN
     - -19.2 ps (sign-off, func SS)
     - -0.069 ns
     - -11.5 ps (func SS), -7.2 ps (func FF)
     - 0
     - 10,828 after pass 7 (router); 66,775 (sign-off rules); 16,406 drc markers
     - 47.0% final
   * - fill-registers-trial
     - f58cc1b and 1c82bc0 on the floorplan of 6c2088c
     - clock tree; the global route of 1c82bc0 stopped in its extra iterations
     - -9.9 ps (f58cc1b), -4.1 ps (1c82bc0), clock tree stage
     - -9.9 ps, -11.5 ps
     - -3.0 ps, +1.1 ps
     - not converged
     - \-
     - \-
   * - signoff-fifth-routed
     - c9fa98a
     - GDS and whole sign-off, SIGNOFF OPEN
     - -30.6 ps (sign-off, func SS)
     - -0.247 ns
     - -12.2 ps (func FF)
     - 0
     - 1,059 after pass 15, 3,787 after pass 7 (router); 52,590 (sign-off rules); 13,696 drc markers
     - 46.9% final
   * - signoff-sixth-routed
     - a391020
     - GDS and whole sign-off, SIGNOFF OPEN
     - -31.6 ps (sign-off, func SS)
     - -0.310 ns
     - -7.4 ps (func FF)
     - 0
     - 1,130 after pass 15 (router); 52,330 (sign-off rules); 13,712 drc markers
     - 46.8% final
   * - select-copies-trial
     - a391020 with select registers for each bank or for each side, or moved (not committed)
     - placement diverged (each bank); first round of global route (each side); first global route (moved)
     - -1,066.4 ps (each side, global route round 1)
     - \-
     - -120.6 ps
     - 0, after 14 extra iterations
     - \-
     - \-
   * - select-move-routed
     - b75e7be
     - detailed route, stopped after pass 6
     - -61.7 ps (global route)
     - \-
     - -37.6 ps (global route)
     - 0
     - 10,649 after pass 6 (router)
     - \-
   * - release-1.0
     - 2d4fee9 (routed design of a391020)
     - GDS, whole sign-off, hand-off views and release run; SIGNOFF OPEN
     - -31.6 ps (sign-off, func SS)
     - -0.310 ns
     - -7.4 ps (func FF)
     - 0
     - 1,130 after pass 15 (router); 52,330 (sign-off rules); 13,712 drc markers
     - 46.8% final
   * - route-eco-trial
     - 2d4fee9's routed database, steps run by hand
     - ECO, stopped in setup repair (RSZ-0074) four times and in the first detailed route pass once
     - -26.3 ps (extracted, before repair)
     - \-
     - -16.6 ps (extracted, before repair)
     - \-
     - \-
     - \-
   * - route-patches-kept
     - f31bfaf (routed design of a391020, with its patches)
     - GDS and whole sign-off, SIGNOFF OPEN
     - -31.6 ps (sign-off, func SS)
     - -0.310 ns
     - -7.4 ps (func FF)
     - 0
     - 1,130 after pass 15 (router); 1,124 (sign-off rules); 7,147 drc markers
     - 46.8% final
   * - region-north-grt
     - f333a56
     - global route
     - -44.7 ps (global route, all corners)
     - -0.253 ns
     - -14.9 ps (global route)
     - 0
     - \-
     - \-
   * - grid-stack-faults
     - 2d4fee9's final database and GDS, read
     - readers on the release build
     - \-
     - \-
     - \-
     - \-
     - 7,024 bend markers and 5 north pin shorts traced to the grid's added stacks
     - \-
   * - route-eco-stage-trial
     - 8c41e78 (release 1.0's route, make route-eco-trial)
     - routing ECO: repair passed, detailed route stopped at 90% of its first pass
     - -26.3 ps (before repair)
     - -0.248 ns (before repair)
     - -16.6 ps (before repair)
     - \-
     - 128,381 at 90% of the first pass (router), stopped
     - \-
   * - region-buffers-grt
     - df01dfb (t34)
     - global route; no cut over 70% of its tracks
     - -8.6 ps (global route, all corners)
     - -0.016 ns
     - +0.6 ps (global route)
     - 0
     - \-
     - \-
   * - region-buffers-grt
     - b8ec91a (t30; variants t29, t31 to t33 on 47dc43b)
     - global route; two grid rules and the fill control pins each make global placement diverge
     - -6.9 ps (global route, all corners)
     - -0.007 ns
     - -7.7 ps (global route)
     - 0
     - \-
     - \-
   * - region-buffers-routed
     - b8ec91a (t30)
     - sign-off: 20 passed, ir and lvs failed (lvs clean, its pending row removed), five open; 9 router violations
     - +3.6 ps (sign-off, SS)
     - 0
     - -17.0 ps (sign-off, FF; one fill input)
     - 0
     - 4
     - 47.1%
   * - region-buffers-routed
     - df01dfb with 141af48's trunk rule (t35)
     - sign-off: 20 passed, ir failed, drc and electrical met (their pending rows removed), four open; 2 router violations
     - +9.6 ps (sign-off, SS)
     - 0
     - -10.8 ps (sign-off, FF; fill inputs)
     - 0
     - 0
     - \-
   * - reset-repairs-routed
     - 08a6443 with ca9cc72's placement step
     - sign-off: drc met, lvs 1 short, setup -2.8 ps, hold -16.4 ps (FF), 14 clock pins, 16 slew pins; 2 router violations (M3 shorts to VSS)
     - -2.8 ps (sign-off, SS)
     - -0.003 ns
     - -16.4 ps (sign-off, FF; fill inputs)
     - 0
     - 0
     - \-

The area column gives the utilization of cells and macros over the core
where a floorplan exists. Overflow comes from a global route estimate of two congestion iterations
(``make route-estimate``), except in the rows of the routed runs and the trials, which give the flow's global routing stage.

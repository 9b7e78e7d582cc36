Release 1.0
===========

Release 1.0 is commit 2d4fee9. Its flow is that of the sixth routed run
(a391020, runs/signoff-sixth-routed.rst) with one change in the final step,
which covers the short M2 wire ends that the GDS merge used to shorten
(f1d0e0b). The block is not signed off. Six sign-off checks stay open on the
pending list (routing, drc, lvs, slack, clocks and electrical), each after
three or more different attempts that runs/closure-attempts.rst lists with
their figures, so the release goes on from this routed database without the
release bar.

Build
-----

The release was built in a clone of 2d4fee9 in three steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``make signoff THREADS=12 RECORD=1``
     - SIGNOFF OPEN (21 pass; open: routing, drc, lvs, slack, clocks,
       electrical); the project's own checks pass; status 0
     - 30 min from the final step
   * - ``make handoff``, ``make handoff-check``
     - all 26 views written; every mode's model within tolerance at SS and
       FF, and both required failures fail
     - 563 s and 160 s
   * - ``signoff run signoff/vgu.toml --release -j 9``
     - SIGNOFF FAIL (22 pass; failed: routing, drc, lvs, slack, clocks,
       electrical)
     - 26 min

The clone's build folder held the sixth run's database up to the detailed
route. Every stage stamp up to global routing matched 2d4fee9's inputs, and
the detailed route is newer than the global route that it follows, so ``make
signoff`` started at the final step, the one stage whose input changed::

   flow: finish.sha changed
   flow: final database and GDS
   final: 10 short wire ends covered for the GDS

The routed design is therefore the sixth run's, and every sign-off figure
equals that run's except the GDS comparison, which now finds every database
wire in the GDS in both drc and lvs (10 missing on a391020). The layout
picture drawn from the release's final database is byte for byte the sixth
run's (runs/pictures/vgu_final_a391020.png), and so are the three IR maps.
No stage ran in a checkout that was empty of built files, and a rebuild from
an empty build folder, about five hours at 12 threads, was not run for the
release.

The release run fails on exactly the six checks that the pending list holds
open, because a release allows no open item, and its figures equal those of
the sign-off run in ``make signoff``::

   SIGNOFF FAIL vgu (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable in the clone, whose folder has no copy of
the locked limits beside it. In the project's own checkout, whose limits
file is the release's, ``signoff lock`` passes (LOCK PASS). The
release run on a391020, made earlier in the same way, gave the same verdict,
except that its routing rule count was stopped by the kernel for lack of
memory beside a detailed route (exit -9), so it is not used here.

Figures
-------

The README's table quotes these figures of the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (2d4fee9)
   * - Setup WNS, func and func_off at SS
     - -31.6 ps on 27 endpoints, TNS -0.310 ns
   * - Hold WNS at FF, every mode
     - -7.4 ps on 15 endpoints; -3.3 ps at TT on 4
   * - Router violations after fifteen passes
     - 1,130
   * - Sign-off routing rules, shorts
     - 52,330, 236
   * - DRC markers (94 of 468 windows)
     - 13,712; no database wire missing from the GDS
   * - LVS shorts, opens
     - 70, 0
   * - Clock-pin slew over 60 ps at TT
     - 22 of 6,889 pins, worst 67.2 ps; port skew passes
   * - Slew over 320 ps at SS
     - 431 pins, worst 423.4 ps
   * - Static IR drop at 96.9 mW
     - VDD 1.85%, VDDG 1.17%, VSS 2.10%
   * - Utilization, placed cells, SLVT
     - 46.8%, 55,141, 248 of 59,710
   * - Die
     - 170.10 x 255.15 um, 43,401 um2

Own checks on the final netlist and database: ``make check-final`` with 0
failures, the scan shift through all 15 chains (6,881 flops, longest 507),
the reset check, the isolation check with its power-down, fill, power-up and
gather sequence, and the UPF check (580 nets leave VDDG, each reaches a
clamp on ``iso_n``, and the copy with the wrong enable fails).

Hand-off views
--------------

``make handoff`` wrote the GDS, the LEF abstract, the netlist with and
without supply pins, SPEF at SS, TT and FF, the SDC of each mode, a Liberty
model of each mode at each corner, the UPF and the IR maps of VDD, VDDG and
VSS into ``build/handoff/``. ``make handoff-check`` timed each mode's model
at SS and FF against the block's own port timing, with a largest difference
of 14.3 ps at FF and 12.0 ps at SS, and required two comparisons to fail,
which they did::

   handoff-check: the shift model at SS against the func timing at SS, which must fail
   model_check: FAILED, 4 port checks of func at SS differ by more than the tolerance
   handoff-check: the func model at FF against the func timing at SS, which must fail
   model_check: FAILED, 2093 port checks of func at SS differ by more than the tolerance
   handoff-check: passed

Not done
--------

The release is not signed off. The routing ECO did not run, because the
route is not clean.

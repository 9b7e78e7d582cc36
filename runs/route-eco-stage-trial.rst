Routing ECO stage on the released route, trial
==============================================

The routing ECO is the hook after detailed routing (``flow/route_eco.tcl``).
It times the routed design in an OpenROAD session of its own
(``flow/route_eco_timing.tcl``), repairs setup and hold, legalises, routes
the changed nets globally and in detail, and times the result again. It had
never repaired anything: in the hand trial (runs/route-eco-trial.rst) setup
repair stopped four times on the same net::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_gated/u_xbar/place10855/Y' and net 'u_gated/u_xbar/net10850' at grid (110865, 60705): found route to 9 pins, expected 10

This record covers the cause, the change to the stage, and a trial of the
committed stage on release 1.0's route with ``make route-eco-trial``.

Cause
-----

The global router places each pin of a net at the grid cell of its preferred
access point, and it builds the resizer's buffer trees from the stored
guides. The global route stage runs ``pin_access`` once, on the clock-tree
placement. Its hook then repairs, legalises and routes the block again, and
the router keeps placing pins by the access points found before the
legalisation, even for cells that moved or flipped. The detailed router
computes its own access points on the final placement and writes them to the
database, so a later OpenROAD run places some pins in a different cell from
the one that their guides were made for.

On net10850 the pin that the route misses is
``u_gated/u_xbar/g_bank[0].g_half[1].u_slice/_5595_/B1``. The AO22 was at
(84.510, 63.450) um in ``MX`` in ``4_cts.odb`` and at (84.510, 63.180) um in
``R0`` in ``5_1_grt.odb``. Its access point in ``5_1_grt.odb`` is at y 63.297
um, in the grid row from 63.27 to 63.84 um, which the net's M1 guide covers.
In ``5_2_route_before_eco.odb`` it is at y 63.261 um, one row lower, where the
net has no guide. The B1 pin of ``_5595_`` in ``g_bank[2].g_half[1]``, which
the hand trial had suspected, lies in its guides in both databases.

The grid cells written by ``grt::write_pin_locations`` and the access points
of the three databases give:

.. list-table::
   :header-rows: 1

   * - Database and steps
     - Result
   * - ``5_1_grt.odb``, opened afresh
     - ``rsz::fully_rebuffer`` on ``place10855/Y`` passes; no pin lies
       outside its net's guides
   * - ``5_2_route_before_eco.odb``, opened afresh
     - RSZ-0074 on net10850; 70 of 222,076 core pins have their access point
       in another grid cell than in ``5_1_grt.odb`` (58 on cells that the
       global route stage moved, 9 on its new cells); 64 pins in 64 nets lie
       beside their net's route on the pin's layer
   * - ``5_2_route_before_eco.odb``, ``pin_access`` (349 s at 4 threads)
       before ``global_route -start_incremental``
     - the same access points as the detailed router's for every core pin,
       and RSZ-0074 on net10850 again

Running ``pin_access`` before the ECO's repair therefore does not help. The
guides are what is stale. For 31,379 core pins the access point and the
centre of the pin's shapes fall in different grid cells, in both databases,
but the router uses the access point wherever one is stored, so that count
does not bear on the error.

Change
------

After ``global_route -start_incremental`` the stage writes the router's pin
grid cells and route segments, finds each pin that no segment of its net
reaches on the pin's layer, and adds segments along that layer to the nearest
end of the net's route, with vias up or down to that end's layer. It reads the
segments back with ``grt::read_segments``, which fails on any net whose route
is disconnected or misses a pin (GRT-0262, GRT-0263). A first version that
missed pins reached only on a higher layer stopped there::

   [ERROR GRT-0263] Pin(s) u_gated/u_xbar/g_bank\[0\].g_half\[0\].u_slice/_3793_/B1 not covered in net u_gated/u_xbar/net11609.

The nets that the repair does not change keep their stored routes for its
estimates and their extracted parasitics for timing. The stage also drops the
wires of nets whose pins changed without a changed cell (a removed buffer, a
pin swap), prints the time and peak memory of each step, and takes its file
names from ``::route_eco_prefix`` and ``::route_eco_log`` so that a trial
leaves the stage's files alone.

Trial
-----

``make route-eco-trial THREADS=4 ROUTE_ECO_PASSES=2`` ran the committed stage
script (the comment above the segment step and the count of unrouted nets
were added after the run) on ``5_2_route_before_eco.odb`` of release 1.0, in
an OpenROAD session loaded as the detailed route stage's, with the 1,130 markers of the
routed run's ``5_route_drc.rpt`` as the residue.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - timing before, in its own OpenROAD run
     - setup -26.3 ps, hold -16.6 ps, setup TNS -248.0 ps
     - 277 s
   * - routes extended to pins
     - 64 pins in 64 nets
     - 87 s
   * - repair
     - 23 setup endpoints, 27 cells resized (VT), 2 buffers removed, setup
       +0.96 ps on the repair's estimate; 51 hold endpoints, 47 HB4xp67 and
       2 BUFx2 added, hold -12.2 ps left at
       ``u_gated/u_req_in/entry_elem[507]$_DFFE_PP_/SI`` (RSZ-0066)
     - 18 s
   * - region buffers, legalisation
     - 11 buffers pulled into the fence, 386 cells moved
     - 88 s
   * - changed nets
     - 865 nets, wires of 694 dropped
     - 2 s
   * - ``global_route -end_incremental``
     - ended; GRT-0273 disabled the non-default rule of ``region_clk``,
       ``clknet_0_u_gated/u_line_sorter/_1907_`` and
       ``clknet_0_region_clk_regs``
     - 2,053 s on one thread
   * - detailed route, attempt 1
     - DRT-1231 on ``u_fill_port/east_data[112]$_DFFE_PP_/SE`` at 20% of the
       first pass; the stage dropped that net's wire and routed again
     - 5.5 min pin access, 13.8 min in the pass
   * - detailed route, attempt 2
     - 128,381 violations at 90% of the first pass; stopped by hand when the
       detailed route had run 90 minutes
     - 5.8 min pin access, 64.5 min in the pass

The first pass of the router reroutes only the nets without wires, yet it
counted 86,057 violations at 60% and 128,381 at 90%, against 85,178 at the
end of the whole block's first pass in the routed run. A separate OpenROAD
run of the same steps up to the incremental global route (1,981 s there)
counted 6,089 nets without wires after it, 5,224 of them outside the 865
changed nets, so the incremental route dropped the wires of about 5,200
nets that the ECO had not changed. Which nets it takes in, and why, was not
traced. The three nets of GRT-0273 keep their rule in the database there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS, both corners
     - -26.3 ps
     - not reached
   * - hold WNS
     - -16.6 ps
     - not reached (repair estimate -12.2 ps)
   * - setup TNS
     - -248.0 ps
     - not reached
   * - router violations
     - 1,130
     - not reached (128,381 at 90% of the first pass)
   * - patch rectangles in signal wires
     - 153,013 in 57,934 wires
     - not reached
   * - cells
     - \-
     - 27 resized, 49 added, 2 removed, 386 moved

Peak memory of the trial was 4.5 GB up to the detailed route and 34.1 GB
in it (the router's own figure at 90% of the first pass, 4 threads).

Open points
-----------

The trial wrote no routed database after the ECO, so the slack after it,
the residue after two passes and whether the written database keeps the
router's patches are not known. The repair now gets through on the release's
route, but the stage as committed still routes about 6,100 nets again rather
than the 865 that it changed, the global route of the changes took 34
minutes, and the router needed 13.8 minutes of its first pass before it
stopped on a pin of a net that it had not been asked to route (DRT-1231); the
retry then costs a new pin access and a new pass. The same stage steps with
``-allow_congestion`` on the incremental route were still in maze routing
(``FastRouteCore::mazeRouteMSMD`` under ``updateDirtyRoutes``) after 20
minutes and were stopped, so whether that flag keeps the route to the
changed nets is not known.

In the detailed route stage ORFS clears ``SETUP_SLACK_MARGIN``,
``HOLD_SLACK_MARGIN`` and ``TNS_END_PERCENT``, so the ECO repairs to zero
margin (23 setup endpoints here, against 42 in the hand trial with the
flow's 10 ps). The hold residue at ``entry_elem[507]/SI`` was not looked
into.

The guides are stale because the global route stage runs ``pin_access``
before its hook moves cells. Running ``pin_access`` again before the hook's
last ``global_route`` would make them match the detailed router's access
points. The flow does so from b004fd8 (``flow/route_global_post.tcl``); the
first routed run with it will show whether the ECO's segment step then finds
no pin beside its route. The ECO stage has still not run end to end.

Incremental route without congestion iterations
-----------------------------------------------

The incremental route of the changes had run with the router's default of
50 congestion iterations, and the unchanged nets that it left without wires
are those that its rip-up took in. With ``global_route -end_incremental
-congestion_iterations 0 -allow_congestion`` in the stage script (the
comment above it was added after the run), ``make route-eco-trial THREADS=4
ROUTE_ECO_PASSES=2`` on the same release database repeated the repair and
legalisation exactly and then gave::

   route_eco: 865 nets to route again, wires of 694 of them dropped (2 s, peak memory 4.3 GB)
   route_eco: changed nets routed globally, 868 nets without wires for the detailed route (2276 s, peak memory 4.4 GB)

So the detailed route now gets the changed nets and three more, against
6,089 before. The incremental route itself still took 38 minutes on one
thread, so the congestion iterations were not what made it slow, and what
does was not found. The trial was stopped there, before its detailed route,
to leave the memory to a full detailed route running beside it. The stage
has still not run end to end.

Routing ECO on the released route, trial
========================================

The flow's routing ECO (``flow/route_eco.tcl``) runs only when detailed
routing ends clean, because rerouting over a residue of about 1,100
violations takes as long as a routing pass of 20 to 30 minutes. This trial
ran the same steps on the release's routed database (2d4fee9, the route of
a391020) with the residue left in place, to see what the ECO would gain and
what it would cost: extraction at the flow's rules, timing repair with the
hold cells, the region's buffers pulled into the fence, legalisation, the
wires of every changed cell's nets dropped, an incremental global route, and
detailed routing capped at two passes. It ran as Tcl in an OpenROAD session
opened on ``5_2_route.odb`` with the flow's settings (``open_5_2_route`` of
the ORFS Makefile), not as a flow stage, and nothing of it is in the
repository.

Extraction read the same slack that the ECO stage of the sixth routed run
printed before it stopped (setup -26.3 ps, hold -16.6 ps,
runs/signoff-sixth-routed.rst).

Setup repair then stopped in each of the first four attempts on the same
net::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_gated/u_xbar/place10855/Y' and net 'u_gated/u_xbar/net10850' at grid (110865, 60705): found route to 9 pins, expected 10

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - the steps of ``flow/route_eco.tcl``
     - RSZ-0074 during setup repair
   * - 2
     - placement estimates for the nets that repair changes
       (``estimate_parasitics -placement`` before the extraction)
     - RSZ-0074 at the same net
   * - 3
     - as 2, and a full global route after the repair in place of the
       incremental one
     - RSZ-0074 at the same net
   * - 4
     - as 2, and setup moves without buffering (unbuffer, size up, pin
       swap, clone)
     - RSZ-0074 at the same net
   * - 5
     - as 2, and a full global route before the repair, so that every
       stored route reaches its pins
     - repair passed (RSZ-0051: 59 cells resized; RSZ-0032: 3 hold
       cells); the incremental
       global route took about 30 minutes on one thread and dropped the
       non-default rule of ``clknet_0_region_clk_regs`` (GRT-0273);
       detailed routing then counted 1,265,412 violations 30% into its
       first pass and was stopped

The net is a crossbar select net from a repair buffer to ten AO22 inputs in
two slices. Of its ten load pins, one
(``u_gated/u_xbar/g_bank[2].g_half[1].u_slice/_5595_/B1`` at 107.936,
63.293 um) lies in no guide of the net, while every other pin lies in a guide
on M1 to M3. The cell was probably placed again after the net's last global
route, since the global routing step ends with a legalisation followed by an
incremental route, but this was not traced. The detailed route connects the
pin (sign-off finds no open net), so only repair on the stored route fails. The flow's own ECO runs in the
detailed route's session, which holds the guides that global routing wrote,
and it has never been reached, so whether it meets the same error is not
known. In the fifth attempt the fresh global route gave every net new
guides, and the detailed router then treated the whole block rather than the
changed nets, so that attempt is no way to an ECO either. No detailed route
finished, and the slack after an ECO is not known.

Next: find which step moves the cell after the net's last global route,
route every net whose pins moved, and run the ECO on a residue as a stage of
its own once repair gets through.

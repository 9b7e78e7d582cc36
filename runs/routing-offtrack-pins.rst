First detailed route: flipped SRAM pins off the tracks
=====================================================

Run: ``make signoff THREADS=8 RECORD=1`` from a fresh clone, started on
commit d89505d, with the clock-tree script of commit 6f3c09e pulled in before
the clock-tree stage (the two commits differ only in ``flow/cts_post.tcl``).
It went through synthesis, placement with the scan chains stitched, the clock
tree and global routing, and stopped 20% into the first iteration of detailed
routing, about 50 minutes after the start.

The router stopped on 19 nets, all at the pin edges of the SRAM columns::

   [ERROR DRT-0255] Maze Route cannot find path of net u_bank0/macro_wdata\[176\]
     in worker of routeBox ( 31920 15960 ) ( 35910 19950 ).
   [ERROR DRT-0255] Maze Route cannot find path of net rd_data\[1739\]
     in worker of routeBox ( 135660 127680 ) ( 139650 131670 ).

Its pin access had warned earlier, for every signal pin of the flipped
macros::

   [WARNING DRT-0418] Term u_bank0/u_sram_lo/u_macro/rd_out[0] has no pins on routing grid

The macro's signal pins are M4 rectangles 0.024 um tall on a 0.048 um pitch,
one on every track of a group. The unflipped macros (R0, MY) put them on the
M4 tracks, but the flipped ones (MX, R180) at the same heights put them half
a pitch off, so the router could reach them only by off-grid patterns, and
where neighbouring pins took those, it found no path at all. A count on the
failed run's database gives 521 signal pins off the tracks on each flipped
macro and none on the others.

The fix (ed10960) stacks each column from the bottom and raises each macro to
the next height that puts its pins on the M4 tracks. Each macro moved up by
0.024 um, and the columns now end at 187.296 um, under the region's top edge
at 187.38 um. ``check_floorplan`` now counts the signal pins off the M4 tracks
on every macro, and fails on the database of this run.

Figures of this run before detailed routing, by the flow's own estimates with
both corners loaded:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Other
   * - Clock tree, after repair
     - +10.3 ps
     - +13.4 ps
     - 7,480 hold buffers (+2.7% area), SRAM taps within 12 ps of target
   * - Global route, after repair
     - -98.9 ps (TNS -2,155 ps)
     - +4.5 ps
     - 0 overflow, 1,141,957 um, 528 more hold buffers

The setup loss at global routing came with the hold buffers and their
legalisation. Detailed routing, the routing ECO and the final stage were not
reached, so nothing after global routing was measured.

Routed run of the AHB and reset repairs
=======================================

The AHB slave and the status crossings were repaired at 08a6443: the slave
registers every address phase in which ``hready`` is 1, both resets are taken
at an edge of each clock before they reach the slave, the status and the
handshakes, and a read after a fault clear shows the ``clk`` domain's status
until a snapshot taken after the clear arrives. The bench's ``+test=ahb_reset``
and the skew wrapper cover the four faults (ce6eebc). The repaired design was
laid out once, from an empty build folder, with the grid of 8050851 and the
trunk rule of 141af48, and signed off in all three modes with the static drop
judged in both power windows.

Build
-----

The build ran in a clone of 08a6443 on a new machine with an empty build
folder, with the placement setting of ca9cc72 taken into its checkout after
the first attempt (below): ``make grt THREADS=8``, then ``make signoff
THREADS=10 RECORD=1``.

Global placement
----------------

With the stock step coefficient the placer stopped in its routability mode.
After three returns to its snapshot, the group outside the region turned back
up from overflow 0.213 to 0.273 in ten iterations while the region stood at
0.45::

   [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.169727, HPWL increase: 27.2466%.
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The routability inflation at that point was 0.6%, so the mode had not yet
changed anything, and the divergence is the placer's own instability in the
outer group, which the records placement-fence-buffers-trial and
select-copies-trial met before. Two copies of the failed build were placed
side by side at 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Setting
     - Global placement
     - Legalisation
   * - stock (08a6443)
     - GPL-0307 after three routability returns
     - \-
   * - routability mode off
     - diverged after the second timing-driven step and went back to
       iteration 353 at overflow 0.193 (818,901 um); 7 min 47 s
     - average displacement 2.2 um, 1,029,414 um legalized
   * - step coefficient 1.02 (ca9cc72)
     - both groups at the overflow target, the region at 0.099 at
       iteration 5423 (810,111 um), routability inflation 5.0%; 912 s
     - average displacement 2.0 um, 1,037,286 um legalized

The smaller step was taken, because it is the only one of the two whose
placement reaches the placer's own target rather than an earlier snapshot.
The run went on from that placement.

Clock tree and global route
---------------------------

The clock tree stage ended at +8.9 ps of setup and -2.7 ps of hold (flow
estimate, all corners). The global route has no overflow (34.2% of the
resources used, 1,239,144 um). After its first repair round setup stood at
-18.1 ps and hold at -1.4 ps, and at the end of the stage::

   worst slack max -6.74
   worst slack min -11.72
   tns max -23.86

Detailed route
--------------

The detailed route ran at 10 threads, beside CI at 4 cores for its first two
hours, and took all fifteen passes that flow/route.mk allows, in 3 h 51 min
(peak 33.6 GB, the router's own figure). The counts after each pass were
50,746, 22,696, 21,149, 3,635, 1,614, 1,134, 839, 624, 508, 394, 210, 82, 44,
44 and 2. The first three passes took 39, 51 and 37 minutes, the last ten
between 3 and 8 minutes each. Both violations left are M3 shorts of read-data
nets to VSS in the west channel, at the channel's last VSS stack column::

   violation type: Short
     srcs: net:rd_data\[320\] net:VSS
     bbox = (41.6330, 59.9230) - (41.6350, 59.9570) on Layer M3
   violation type: Short
     srcs: net:rd_data\[540\] net:VSS
     bbox = (41.7240, 153.8830) - (41.7420, 153.9170) on Layer M3

That column stands at about 41.7 um, where the grid of 8050851 keeps the
west channel's VSS stacks, and the read data of the west column crosses it
on its way into the region. The route of df01dfb's grid (t35 in
region-buffers-routed) left one M3 short to a VDD stack in the same channel.
The routing ECO stage skips a route that is not clean, so the hold repair
after routing did not run.

.. image:: pictures/vgu_routed_08a6443.png

The routed database (drawn by ``make layout-image`` from
5_2_route_before_eco.odb): macro columns west and east, the fenced region
(green) reaching 50 um above the columns, VDD logic (blue) in the channels and
the north strip, the channel rows in front of the macro data pins empty
(pink), and the SRAM clock taps (red).

Sign-off
--------

``make signoff`` went on to the final step and ``signoff run`` after the
detailed route. The build's checkout was 08a6443, whose bench still held the
hreadyout check of the earlier RTL, so that run's bench, coverage, mutants,
gatesim and power checks failed on the bench (``hreadyout low outside
reset``) and its ir check had no power to read. Those checks were run again
on the same build from a checkout of 5de1da5, whose bench is ce6eebc's (flow
inputs, RTL and sign-off configuration equal to 08a6443's): ``signoff run
--only bench,gatesim`` passed (bench 16 of 16, gatesim 24 of 24 on the
synthesized and the final netlist). Coverage and mutants of that bench come
from CI and from the mutants check on 20d99be (30 of 30 and 19 of 20).

The layout checks of the first run, in all three modes:

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Check
     - Reset repairs (08a6443, this run)
     - t35 (df01dfb with 141af48's trunk rule)
   * - drc
     - pass, 3 of 3
     - pass, 0 markers
   * - lvs
     - 1 short: VSS to rd_data[320] and rd_data[540], the router's two
       shorts
     - 1 short, VDD to a net in the same channel
   * - slack
     - setup -2.8 ps at SS on 1 endpoint (read-register select to the
       merge register) in func and func_off; hold -8.2 ps at TT (2
       endpoints) and -16.4 ps at FF (28 endpoints) at fill inputs, in
       every mode
     - setup +9.6 ps; hold -10.8 ps at FF
   * - clocks
     - 14 of 6,895 clock pins over 60 ps at TT, worst 80.8 ps on
       u_fill_port/west_data[202]
     - 13 pins, worst 85.0 ps
   * - electrical
     - slew over 320 ps on 1 pin at SS (322.8 ps) and 15 at FF (323.3 ps)
     - 0 pins
   * - equiv, structure, crossings, grid, macros, parasitics, corners,
       rtl, size, placement, sdc, constrained, exceptions
     - pass
     - pass

The worst hold endpoint is the fill input register of bit 363 beside its
pin, as on earlier runs: the global route left hold at -11.7 ps, and the
routing ECO, which would repair it on the extracted route, runs only on a
clean route. The one setup endpoint misses by 2.8 ps.

The static drop was judged in both windows of the sustained run with the
repaired bench (``signoff run --only power,ir``, and the same with ``-D
power_window=fill``), and it meets sign-off's bar of 2.4% at peak draw on
every rail in both. The grid of 8050851 is the first since release 1.0 to
meet it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Window
     - Power
     - VDD
     - VDDG
     - VSS
   * - Four-bank gathers, no fills (934 to 1,400 ns)
     - 96.9 mW
     - 1.84%, at u_bank2/u_sram_lo
     - 1.08%
     - 1.75%
   * - Four-bank gathers with fills (1,420 to 2,327 ns)
     - 88.8 mW
     - 1.83%, at the clock trunk's north buffer
     - 0.70%
     - 1.52%

The worse figure of each rail comes from the window without fills. The
first run's verdict, with the earlier bench in its checkout, was::

   SIGNOFF FAIL vgu (not signed off): 15 passed; failed: bench, coverage, mutants, gatesim, power, electrical, goals; open: routing, ir, lvs, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Of these, bench, coverage, mutants, gatesim, power and goals fail on that
bench alone, and ir on the missing power; the reruns above pass them
(coverage and mutants in CI). The block is not signed off: routing, lvs,
slack, clocks and electrical stay open on the pending list. The project's
own checks were run on the same final database and netlist from the
checkout of 5de1da5, and all pass::

   check_floorplan: 0 failures
   scan_shift:   SCAN SHIFT PASS
   reset_check: PASS on 6_final in 17 s
   isolation_check: PASS on 6_final in 19 s
   upf_check: PASS for upf/vgu.upf
   upf: the wrong enable was caught

The fill-window step that ``make signoff`` adds was still running in the
build when this record was written, so its exit status in the make file is
not reported; the same check, run alone above, gave its figures.

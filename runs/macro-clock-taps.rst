SRAM clock taps: one long wire against a chain of repeaters
===========================================================

Runs: the clock-tree database of the run of fd4c804 (the stage as built on
e31a523 and reused), read at the slow corner with the flow's clock-wire
setting (M5), once as it is and once with repeaters added by a test script,
each then routed globally; and the clock-tree stage alone with the change
below, on the same placement, on 3 threads.

Each SRAM's clock comes from a BUFx12 tap that stands beside the driver of
the tree net it hangs on, up to 210 um from the SRAM's clock pin. One wire
ran that whole way. Its delay depends on how the wire is modelled, and the
two estimates of the flow disagree by up to 95 ps:

.. list-table:: SRAM clock arrival at the slow corner, ps
   :header-rows: 1

   * - SRAM
     - tap to pin
     - one wire, placement estimate
     - one wire, global-route estimate
     - repeaters every 40 um, placement estimate
     - repeaters every 40 um, global-route estimate
   * - u_bank0/u_sram_hi
     - 144 um
     - 504.7
     - 434.5
     - 492.7
     - 493.2
   * - u_bank0/u_sram_lo
     - 145 um
     - 490.2
     - 412.8
     - 477.8
     - 480.0
   * - u_bank1/u_sram_hi
     - 54 um
     - 447.3
     - 441.5
     - 456.5
     - 458.7
   * - u_bank1/u_sram_lo
     - 144 um
     - 504.5
     - 433.9
     - 493.9
     - 501.6
   * - u_bank2/u_sram_hi
     - 83 um
     - 522.5
     - 494.5
     - 536.7
     - 547.4
   * - u_bank2/u_sram_lo
     - 209 um
     - 508.4
     - 466.4
     - 474.7
     - 482.4
   * - u_bank3/u_sram_hi
     - 53 um
     - 527.2
     - 537.5
     - 537.7
     - 538.2
   * - u_bank3/u_sram_lo
     - 147 um
     - 507.4
     - 431.8
     - 493.0
     - 493.4

The taps are chosen on the placement estimate, so with one wire the four
SRAMs with about 145 um of wire were clocked 70 to 77 ps earlier than planned
once the design was routed globally. In the run of fd4c804 the worst setup path at global route,
-87.7 ps, ran from ``u_mbist/bist_en`` into ``u_bank0/u_sram_hi``'s write
data, whose clock arrived 200 ps before that register's. 111 endpoints
missed setup, all SRAM write-data pins of ``u_bank0/u_sram_hi`` and
``u_bank2/u_sram_lo``, the two with the earliest clocks.

Change: ``flow/cts_post.tcl`` now runs a chain of BUFx12 repeaters from the
tap to the clock pin, along the tap's row and then the pin's column, at most
``VGU_MACRO_CLOCK_STEP`` (40 um) apart, and builds it again for each tap it
tries. With repeaters the two estimates agree within 11 ps (table).

The clock-tree stage with the change, on the same placement, placed the taps
as follows (slow corner, placement estimate; target = earliest tenth of the
feeding registers' clock arrival less 50 ps):

.. list-table::
   :header-rows: 1

   * - SRAM
     - repeaters
     - clock, ps
     - target, ps
     - off by, ps
   * - u_bank0/u_sram_hi
     - 3
     - 490.0
     - 488.1
     - +1.9
   * - u_bank0/u_sram_lo
     - 3
     - 493.0
     - 492.5
     - +0.5
   * - u_bank1/u_sram_hi
     - 1
     - 452.6
     - 489.7
     - -37.1
   * - u_bank1/u_sram_lo
     - 3
     - 491.3
     - 494.1
     - -2.8
   * - u_bank2/u_sram_hi
     - 3
     - 530.6
     - 513.5
     - +17.1
   * - u_bank2/u_sram_lo
     - 5
     - 503.3
     - 507.8
     - -4.5
   * - u_bank3/u_sram_hi
     - 3
     - 494.2
     - 513.5
     - -19.3
   * - u_bank3/u_sram_lo
     - 3
     - 493.4
     - 507.8
     - -14.4

The search tries six tree nets for each SRAM, chosen by a linear delay model;
where none of them came closer, the SRAM stays up to 37 ps early, which costs
setup on its inputs and gives its outputs as much. A finer search (more
trials, or a delay cell in the chain) is open.

The global-route stage then ran on the same databases (af6e5ba, 3 threads),
against the run of fd4c804 that had the single wires (12 threads); figures
are the flow's estimates with both corners loaded:

.. list-table::
   :header-rows: 1

   * - Figure
     - single wire (fd4c804)
     - repeaters (af6e5ba)
   * - hold buffers at the clock tree
     - 6,142
     - 4,255
   * - setup WNS after the tree's repair
     - +8.98 ps
     - +9.04 ps
   * - first repair at global route: setup endpoints, WNS
     - 287, -81.5 ps
     - 225, -61.5 ps
   * - hold endpoints, hold buffers, in that repair
     - 1,929, 708 by the progress table (the summary line says 2)
     - 1,312, 192
   * - legalisation after it: cells moved, total displacement, wire length
     - 23,063, 73,810 um, +6%
     - 15,848 um in all, +1%
   * - time of the global-route hook
     - 3,689 s
     - 1,897 s
   * - after the hook: setup WNS, TNS, hold WNS
     - -87.7 ps, -1,892 ps, +11.9 ps
     - -2.1 ps, -2.1 ps, -2.1 ps
   * - overflow, wire length
     - 0, 1,359,133 um
     - 0, 1,269,581 um

Detailed routing has not yet run with the change.

The global-routed database of af6e5ba, drawn by ``flow/layout_picture.py``
(``make layout-image``): the eight taps and 24 repeaters in red, VDDG cells
green, VDD cells blue, SRAMs grey, keep-outs pink:

.. image:: pictures/vgu_grt_taps.png

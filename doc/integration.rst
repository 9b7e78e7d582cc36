=============================
Kalmia-VGU integration notes
=============================

Kalmia-VGU is the masked gather unit of the wide-SIMD core, delivered as one
flat hard block in ASAP7. It is 170.10 um wide and 255.15 um tall, runs its
core clock ``clk`` at 943 ps (1.06 GHz) and its AHB-Lite slave on ``fclk`` at
2.5 ns. The datapath sits on VDDG, a rail that the package regulator switches
off, and everything else, the ports included, is on VDD. The ports and
registers are specified in the interface, which you should read with this
document.

The block is not signed off. Every figure below names the run it comes from.
Unless stated otherwise that is the routed sign-off run on commit a391020
(``runs/signoff-sixth-routed.rst``). Release 1.0 (commit 2d4fee9,
``runs/release-1.0.rst``) keeps that run's routed design and changes only
the GDS writing, so every figure of that run holds for the release. Figures
that rest on the typical-only SRAM model are marked as estimates, and the
open items are listed at the end.

Outline and floorplan
=====================

The views describe the block in its own coordinates, origin at the lower
left corner, in orientation R0. Die and core are the same rectangle.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Area
     - x (um)
     - y (um)
   * - Die
     - 0 to 170.10
     - 0 to 255.15
   * - West SRAM column (banks 0 and 1)
     - 0 to 33.25
     - 0.024 to 187.296
   * - VDDG region (``u_gated``)
     - 53.298 to 116.802
     - 0 to 187.38
   * - East SRAM column (banks 2 and 3)
     - 136.85 to 170.10
     - 0.024 to 187.296
   * - North strip (AHB, BIST, power control, test)
     - 0 to 170.10
     - 187.38 to 255.15

Signals are routed on M2 to M7 and the supply straps use M8 and M9, so the
block leaves no layer free for your routing across it. Connect to it only at
its pins and bumps.

Pins
====

Every signal pin sits on the die edge. Requests and fills are on the west
edge and results on the east edge, both on M6. The AHB slave, clocks, resets,
power control and test pins are on the north edge on M5. West and east pins
are 0.072 um deep and 0.032 um tall, north pins 0.064 um square. The table
gives the centre of each pin shape. Within a bus, bits ascend with y on the
west and east edges and with x on the north edge. The figures come from the
final database of run a391020 and agree with the abstract of that run.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 8 36 22

   * - Interface
     - Edge
     - Layer
     - Pins
     - Ports, in order along the edge
     - Span (um)
   * - Fill
     - West, x 0.036
     - M6
     - 522
     - ``fill_bank[1:0]``, ``fill_data[511:0]`` (y 1.616 to 121.808),
       ``fill_ready``, ``fill_row[5:0]``, ``fill_valid``
     - y 1.104 to 123.728
   * - Request
     - West, x 0.036
     - M6
     - 265
     - ``req_elem[255:0]`` (y 123.984 to 183.952), ``req_ready``,
       ``req_tag[5:0]``, ``req_valid``, ``req_wide``
     - y 123.984 to 186.064
   * - Result
     - East, x 170.064
     - M6
     - 540
     - ``res_data[511:0]`` (y 1.168 to 176.400), ``res_fault``,
       ``res_fault_index[3:0]``, ``res_mask[15:0]``, ``res_tag[5:0]``,
       ``res_valid``
     - y 1.168 to 186.000
   * - AHB-Lite
     - North, y 255.118
     - M5
     - 94
     - ``haddr[11:0]``, ``hburst[2:0]``, ``hmastlock``, ``hprot[3:0]``,
       ``hrdata[31:0]`` (x 13.932 to 31.980), ``hready``, ``hreadyout``,
       ``hresp``, ``hsel``, ``hsize[2:0]``, ``htrans[1:0]``,
       ``hwdata[31:0]`` (x 37.788 to 55.836), ``hwrite``
     - x 2.268 to 56.412
   * - Clocks, resets and power control
     - North, y 255.118
     - M5
     - 6
     - ``clk`` (x 61.404), ``fclk`` (70.860), ``frst_n`` (80.316),
       ``pwr_down_ack`` (89.772), ``pwr_down_req`` (99.228), ``rst_n``
       (108.684)
     - x 61.404 to 108.684
   * - Test
     - North, y 255.118
     - M5
     - 32
     - ``scan_en``, ``scan_in[14:0]`` (x 115.980 to 139.884),
       ``scan_out[14:0]`` (x 141.612 to 165.516), ``test_mode``
     - x 114.252 to 167.244

Neighbouring west pins stand 0.192 or 0.256 um apart, east pins 0.320 or
0.384 um, and AHB pins 0.576 or 0.624 um. The
request, fill and result wires cross the SRAM columns on M6 inside the block,
so you should bring the buses to the edge at these heights and not
re-order them.

Supplies and bumps
==================

The block has three supply pins, VDD, VDDG and VSS, and takes its supplies
only through bumps on a 50 um grid with 16 um pads. One bump column runs down
the region's centre line (x 85.05 um) and the region's north edge lies
halfway between two bump rows. Every bump over the region is VDDG, and
elsewhere VDD and VSS alternate. A VDDG pad must lie wholly over the region,
and no VDD or VSS pad may reach over it. The table gives the bump centres in
block coordinates, as ``flow/bumps.tcl`` places them and
``signoff/vgu_bumps.toml`` records them.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - y (um)
     - x 35.05
     - x 85.05
     - x 135.05
   * - 212.38
     - VSS
     - VDD
     - VSS
   * - 162.38
     - VDD
     - VDDG
     - VDD
   * - 112.38
     - VSS
     - VDDG
     - VSS
   * - 62.38
     - VDD
     - VDDG
     - VDD
   * - 12.38
     - VSS
     - VDDG
     - VSS

That is 5 VDD, 4 VDDG and 6 VSS bumps. Place the block so that the package's
bump grid falls on exactly these points, which puts the block's origin
14.95 um east and 37.62 um north of a grid point in R0. The static IR
analysis fed each net only at its own bumps, at every M9 strap of the net
under the pad, so a different bump pattern invalidates the IR maps.

VDDG has no switch on the die. The package regulator switches it, and you
must connect the VDDG bumps of each unit to that switched rail and the VDD
bumps to the always-on rail. Both rails run at one voltage (0.63, 0.70 and
0.77 V at the slow, typical and fast corners), so no level shifter is needed
anywhere. Every port of the block is on VDD, so the processor needs no
isolation at the block's boundary.

Power-down and power-up
=======================

The power manager drives ``pwr_down_req`` and reads ``pwr_down_ack`` in a
four-phase handshake. It may change ``pwr_down_req`` only while
``pwr_down_ack`` equals it, it may switch VDDG off only while both are 1,
and it must lower ``pwr_down_req`` only after VDDG is on and good.
``pwr_down_req`` is asynchronous and passes a two-flop synchronizer.

A power-down runs as follows once ``pwr_down_req`` rises:

#. The unit stops accepting requests (``req_ready`` falls).
#. Every accepted gather drains and returns its result.
#. The clamps close. Their enable, ``iso_n``, falls to 0, and from then on
   every signal that leaves ``u_gated`` is held at 0.
#. The region's reset is asserted.
#. The region's clock gate stops.
#. ``pwr_down_ack`` rises, within 12 ``clk`` cycles of the later of the
   request and the sampling of the last result in flight.

A power-up runs as follows once ``pwr_down_req`` falls:

#. The region's clock runs with the region held in reset for 16 ``clk``
   cycles.
#. The region's reset is released.
#. The clamps open (``iso_n`` rises to 1).
#. ``pwr_down_ack`` falls, within 26 ``clk`` cycles of the fall of
   ``pwr_down_req``, and ``req_ready`` may rise.

``iso_n`` is internal. You can read its state as ``POWER_STATUS.ON`` over AHB,
and ``POWER_STATUS.BUSY`` is 1 while a sequence runs. Fills, AHB transfers
and BIST runs go on while VDDG is off, and the bank contents survive, so the
miss logic needs to do nothing for a power cycle.

After ``rst_n`` the controller starts with the clamps closed, the region in
reset and ``pwr_down_ack`` at 1, and it powers up only once it sees
``pwr_down_req`` low. A 1 on ``pwr_down_ack`` with ``pwr_down_req`` low
therefore means that a power-up is pending, not that VDDG may be off. A
manager that treats the acknowledge as a level could switch the rail off in
the middle of that power-up.

Resets
======

Both resets are asserted asynchronously and released through two-flop
synchronizers. Hold each low for at least 10 ns, which is 4 ``fclk`` cycles
and 11 ``clk`` cycles, with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Logic
     - ``rst_n`` alone
     - ``frst_n`` alone
   * - Request buffer and pipeline
     - Cleared. Gathers in flight return no result.
     - Not affected
   * - Fill path
     - Cleared. A fill in flight is lost.
     - Not affected
   * - Bank contents
     - Undefined
     - Not affected
   * - BIST
     - A run is aborted, DONE and FAIL are cleared
     - A run goes on. A START not yet taken by the ``clk`` domain is lost.
   * - ``FAULT_STATUS``, ``FAULT_COUNT``
     - Cleared
     - Not affected. A clear not yet taken by the ``clk`` domain is lost.
   * - Power controller
     - Restarts clamped, as above
     - Not affected
   * - ``CONFIG``
     - Keeps its value
     - Cleared, so GATHER_EN returns to 1
   * - AHB slave
     - Stalls transfers
     - Cleared, and stalls transfers. No address phase may come until the
       sixth ``fclk`` edge after the release.
   * - Crossings between ``clk`` and ``fclk``
     - Both halves of every handshake cleared
     - Both halves of every handshake cleared

No port accepts a transfer while the logic behind it is in reset.
``req_ready`` and ``fill_ready`` fall in the cycle in which ``rst_n`` is
asserted. After the release a fill can be accepted by the fifth ``clk``
edge, and ``req_ready`` rises within 26 ``clk`` cycles, the power-up
included, when ``pwr_down_req`` is low and GATHER_EN is 1.

``hreadyout`` is still 1 at the first two ``fclk`` edges after either reset
is asserted (three when the assertion comes close enough to an edge for the
synchronizer to miss it), and the stall begins at the next edge. A transfer
whose data phase ends before that edge is performed. After the later release
``hreadyout`` is 1 again by the sixth ``fclk`` edge. This departs from the
usual AHB practice, so make sure that your interconnect and fabric master
tolerate a slave that stalls during reset. Under ``rst_n`` alone a transfer
put up during the stall waits and is performed after the release.

``frst_n`` is the reset of the unit's AHB-Lite interface. From its assertion
until the sixth ``fclk`` edge after its release, you must not give the unit
an address phase (``hsel`` and ``hready`` at 1 with NONSEQ or SEQ), because
the slave's address-phase registers are held in reset and such a transfer
can be lost. A fabric manager released by ``frst_n`` at the same time must
therefore wait before it addresses the unit. The transfer in its data phase
when ``frst_n`` is asserted is still performed with zero wait states. The
interface gives the edges under AHB-Lite registers.

The miss logic
--------------

The L1 miss logic must keep its record of resident lines in step with the
banks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - What the miss logic must do
   * - ``rst_n``
     - Invalidate every line held in the unit, and fill a line again before
       a gather reads it. The macros are not reset, and a write in progress
       can land partly.
   * - ``frst_n`` alone
     - Nothing. The banks and the fill path are not affected.
   * - A BIST run
     - Invalidate every line before software starts the run. A passing run
       leaves every word 0, a failing run leaves the lines undefined, and in
       both cases the lines must be filled again.
   * - A power-down or power-up
     - Nothing. Lines survive and fills are accepted throughout.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 943 ps
     - Core clock. One tree serves the VDD registers and the macros, and the
       region's branch passes an always-on clock gate.
   * - ``fclk``
     - 2.5 ns
     - AHB registers only, asynchronous to ``clk``
   * - ``clk`` and ``fclk`` in shift
     - 10 ns each
     - Scan shift, with ``scan_en`` and ``test_mode`` at 1 and both resets
       held released

Outside reset, either clock may be stopped while the other runs, and the
crossings resume when it restarts.

Clock insertion delay
---------------------

.. note::

   Figures from run a391020 (final database ``6_final.odb`` of that run),
   as ``make insertion-delay`` reports them, and the same on release 1.0.
   They were measured with OpenROAD on that database with propagated clocks
   and the parasitics that sign-off extracted from it, at each corner's
   Liberty, with ``test_mode`` and ``scan_en`` at 0, the ``clk`` and ``fclk``
   pins driven by BUFx2_ASAP7_75t_R as the constraints assume, and no derate.
   A figure is the arrival of the rising edge at the sinks in ps, with the
   clock defined at the block's clock pin. With an ideal edge at the pin in
   place of the driver, a ``clk`` register at SS sees its clock 15 ps earlier
   and an ``fclk`` register 34 ps earlier. The kit has a single RC rule set,
   so the same parasitics serve all three corners. The SRAM row rests on the
   typical-only macro model and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sinks (pins), min / mean / max
     - SS, 0.63 V, 100 C
     - TT, 0.70 V, 25 C
     - FF, 0.77 V, 0 C
   * - ``clk``, all registers (6,816)
     - 298.4 / 364.0 / 411.7
     - 227.7 / 278.9 / 316.6
     - 188.3 / 231.3 / 263.6
   * - ``clk``, VDD registers (2,253)
     - 298.4 / 344.9 / 410.5
     - 227.7 / 260.8 / 316.6
     - 188.3 / 213.2 / 263.4
   * - ``clk``, VDDG registers (4,563)
     - 351.4 / 373.5 / 411.7
     - 269.7 / 287.9 / 315.1
     - 223.7 / 240.2 / 263.6
   * - ``clk``, SRAM clock pins (8), estimate
     - 332.2 / 339.0 / 347.7
     - 254.2 / 261.7 / 269.9
     - 210.2 / 217.9 / 225.6
   * - ``fclk``, registers (73)
     - 91.5 / 93.9 / 96.9
     - 65.2 / 67.6 / 70.6
     - 50.5 / 53.0 / 56.0

The port budgets below count from the mean arrival at the registers, not from
the clock pin. Your tree must therefore deliver ``clk`` to the block's pin
ahead of the registers that talk to the block by the mean of the first row
(364.0 ps at SS), and ``fclk`` likewise by the mean of the last row. The
macros are clocked 24 to 39 ps ahead of the registers that drive their
address and control on purpose, to meet their hold time with fewer delay
cells.

Port budgets
============

The timing models assume the external delays below, which the constraints
of each mode (``constraints/vgu_*.sdc``) set. Every delay counts from the mean
clock arrival at the block's registers. Minimum delays are 0. Every input is
driven by BUFx2_ASAP7_75t_R and every output drives 10 fF. The constraints
add 30 ps of setup and 8 ps of hold uncertainty, 5% derates on cells and nets
and 10% on the SRAM.

.. list-table::
   :header-rows: 1
   :widths: 26 12 20 20 22

   * - Ports
     - Clock
     - Outside delay, func and func_off
     - Outside delay, shift
     - Inside the block, as planned
   * - ``req_valid``, ``req_elem``, ``req_wide``, ``req_tag`` (in)
     - ``clk``
     - 425 ps
     - 5 ns
     - about 445 ps to the request buffer
   * - ``req_ready`` (out)
     - ``clk``
     - 425 ps
     - 5 ns
     - about 490 ps
   * - ``fill_valid``, ``fill_bank``, ``fill_row``, ``fill_data`` (in)
     - ``clk``
     - 520 ps
     - 5 ns
     - about 350 ps to the fill input register
   * - ``fill_ready`` (out)
     - ``clk``
     - 520 ps
     - 5 ns
     - about 390 ps
   * - ``res_*`` (out)
     - ``clk``
     - 380 ps
     - 5 ns
     - about 530 ps from the result output register
   * - ``pwr_down_ack`` (out)
     - ``clk``
     - 471.5 ps (half the period)
     - 5 ns
     -
   * - AHB inputs and outputs
     - ``fclk``
     - 1.25 ns
     - 5 ns
     - about 1.2 ns
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``clk``
     - 471.5 ps
     - 5 ns
     -
   * - ``scan_in[14]``, ``scan_out[14]``
     - ``fclk``
     - 1.25 ns
     - 5 ns
     -

``pwr_down_req``, ``rst_n`` and ``frst_n`` are asynchronous. In func and
func_off each path from them into its synchronizer is bounded by 943 ps, and
their hold is not checked. In shift both resets are held released. ``test_mode`` and ``scan_en`` are held constant in every mode (0 in
func and func_off, 1 in shift).

Memory BIST over AHB
====================

A BIST run writes every row of all eight macros with March C- and reports a
pass or fail for each macro. Run it as follows:

#. Have the miss logic invalidate every line held in the unit.
#. Write 1 to ``BIST_CTRL.START`` (offset 0x014) with a 32-bit write
   (``hsize`` = 2). A START written while BUSY reads 1 is ignored.
#. Poll ``BIST_STATUS`` (offset 0x018) until BUSY (bit 0) reads 0. BUSY reads
   1 from the data phase after the START write until the result of this run
   has reached the ``fclk`` domain, so you never see the previous run's
   result with BUSY at 0.
#. Check DONE (bit 1), which must be 1, and FAIL (bits 15:8). Bit 8+2b is the
   low macro of bank b and bit 9+2b its high macro, and 1 means that the
   macro failed.
#. Fill the lines again before gathers read them.

The request reaches the ``clk`` domain within 30 ns of the write's data
phase. ``req_ready`` and ``fill_ready`` then fall, every accepted gather and
fill completes, and the March test takes between 640 and 1,000 ``clk``
cycles. The status reaches the ``fclk`` domain at most 25 ns and 2 ``clk``
cycles after the run ends. With VDDG off the run starts without waiting for
the region. A power-down and a BIST run may overlap, and a power-up that
ends during a run keeps ``req_ready`` at 0 until the run is done. An
``rst_n`` during a run aborts it and leaves DONE and FAIL at 0.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Use
   * - ``vgu.gds``
     - Layout for merging into the processor's GDS. The eight SRAM cells
       (fakeram7_64x256) are empty, because the kit has no layout for that
       macro.
   * - ``vgu.lef``
     - Abstract for placing and routing the processor, with the outline, the
       signal pins tabled above, the supply pins VDD, VDDG and VSS, and the
       block's blockages
   * - ``vgu_<mode>_<corner>.lib``
     - Timing models for each mode (``func``, ``func_off``, ``shift``) and
       corner (SS, TT, FF). Time the processor with the model of the mode
       that it is in. In ``func_off`` the clamps hold every output of the
       region at 0, so no path that starts in the region is timed.
   * - ``vgu.v``
     - Flat netlist without supplies, for gate-level simulation and for flat
       timing with the SPEF. The kit's SRAM view is an empty stub, so
       simulate with the model in ``sim/fakeram7_64x256.sv``.
   * - ``vgu_pg.v``
     - Flat netlist with the supply connection of every cell, for LVS and
       for power-aware checks
   * - ``vgu_<corner>.spef``
     - Parasitics of the block's nets, for flat timing with ``vgu.v``
   * - ``vgu_<mode>.sdc``
     - The block's constraints in each mode, which the models assume
   * - ``vgu.upf``
     - The power intent. Load it at the scope of the unit's instance.
   * - ``ir/``
     - Maps of the static drop on VDD, VDDG and VSS from sign-off

The netlists are flat, and instance names keep the ``u_gated/`` prefix of
the RTL hierarchy, but that prefix does not decide a cell's domain. In run
a391020, 40 cells named under ``u_gated/`` sit on VDD outside the region,
and 614 cells on VDDG are not named under it (``make upf-check`` counts
them). Take a cell's domain from its
supply pins in ``vgu_pg.v``.

Power intent
============

``upf/vgu.upf`` (IEEE 1801) states what the RTL and the layout implement.
The top domain PD_TOP is on VDD, and PD_GATED holds ``u_gated`` on VDDG.
VDDG has the port states on and off, and the power state table has VDDG on
in ``func`` and ``shift`` and off in ``func_off``. One isolation strategy
covers every output of PD_GATED: clamp value 0, enable ``iso_n`` active low,
location parent, supplied from VDD. The clamps are AND gates instantiated in
the RTL, so the strategy describes cells that exist, and an implementation
tool must not add isolation cells of its own. There is no retention, power
switch or level shifter.

Of the installed tools only OpenROAD reads UPF. Its ``read_upf`` sources the
file as Tcl, so it stops at the first command that it does not implement.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Command in ``vgu.upf``
     - Count
     - OpenROAD ``read_upf``
   * - ``create_power_domain -elements``
     - 2
     - Read
   * - ``set_isolation -domain -applies_to -clamp_value -isolation_signal
       -isolation_sense -location``
     - 1
     - Read
   * - ``upf_version``
     - 1
     - Not implemented
   * - ``create_supply_port``, ``create_supply_net``,
       ``connect_supply_net``
     - 3 each
     - Not implemented
   * - ``create_supply_set``, ``associate_supply_set``
     - 2, 3
     - Not implemented
   * - ``add_port_state``, ``create_pst``, ``add_pst_state``
     - 3, 1, 3
     - Not implemented

OpenROAD also rejects the options ``-supply`` and ``-include_scope`` of
``create_power_domain`` and ``-isolation_supply``, ``-elements`` and
``-instance`` of ``set_isolation``. For this reason the UPF binds its supply
sets with ``associate_supply_set`` and names no clamp instances. To read the
file into OpenROAD, define the missing commands first, as
``scripts/upf_check.tcl`` does, and OpenROAD then holds the two domains and
the isolation strategy.

``make upf-check`` holds the UPF to the final database and netlist. It reads
the UPF with OpenROAD, takes each cell's domain from its supply pin, and
requires every net that leaves VDDG to reach only clamps whose enable traces
back through buffers to the UPF's isolation signal, which hold the clamp
value while it is at its isolating level and pass the data otherwise. It also
reads a copy of the UPF that names the region's reset as the enable, and
requires that copy to fail.

On the final database and the final netlist of run a391020, 580 nets leave
VDDG and each of them reaches a clamp on ``iso_n``, so the check passes. The
copy with the wrong enable fails on all 580 nets, as it must.

Estimates
=========

The SRAM (fakeram7_64x256) has only a typical view, which sign-off uses at
every corner with a 10% derate. These figures rest on it and are estimates:

* every timing figure on a path into or out of a macro, at every corner,
* the macro clock arriving 24 to 39 ps early, and the SRAM rows of the
  insertion delay table,
* the power of the workload's peak window (96.9 mW in run a391020, with
  4 mW a macro) and every IR drop and IR map that follows from it.

No port path passes a macro. The port arcs of the timing models end at the
request buffer, the fill input register and the result output register.

What is not signed off
======================

Run a391020 and release 1.0 ended in SIGNOFF OPEN, and ``signoff/pending``
lists every open item with its figure. These are the ones that affect you:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - State in run a391020
   * - Routing, DRC, LVS
     - Detailed routing, capped at fifteen passes, left 1,130 violations.
       Sign-off counts 52,330 rule violations and 236 shorts in the route,
       and 13,712 DRC markers in the 94 of 468 windows that it checked. LVS
       finds 70 shorts. One of them joins VDDG and VSS through two clock
       nets, and another joins VDD and the AHB nets ``hrdata[8]``,
       ``hrdata[24]`` and ``hwdata[30]``. Ten wires on M2 were missing
       from the GDS of a391020, but the release's GDS has every wire of the
       database. The GDS is not yet fit for tape-out.
   * - Setup and hold
     - Setup misses by 31.6 ps at SS in func and func_off, on 27 endpoints.
       Fourteen of them are paths from the fill inputs to the fill input
       registers (the worst from ``fill_data[383]``), and 13 are read-register
       selects into the merge. Hold misses by 7.4 ps at FF on 15
       endpoints and by 3.3 ps at TT on 4, in every mode, all of them inside
       the block. No port path misses hold.
   * - Clock slew
     - 22 of 6,889 register clock pins see an edge slower than 60 ps at TT,
       the worst 67.2 ps on a fill input register. The ``clk`` registers at
       the ports lie within 26.7 ps of the mean at SS, against 47 ps, so the
       port skew passes.
   * - Slew
     - After extraction 431 pins exceed 320 ps at SS, 124 at TT and 117 at
       FF. The worst, 423.4 ps at SS, is a select input of a crossbar slice.

The static IR drop passes, at 1.85% on VDD, 1.17% on VDDG and 2.10% on VSS
against 2.4% at peak draw. The four-state isolation simulation and the
power-down, fill, power-up and gather sequence pass on the final netlist of
the same run.

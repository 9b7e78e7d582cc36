===========================
Kalmia-VGU design review
===========================

The architecture was checked against the requirements before design work by
working concrete cases through it step by step. Each finding below has the
case that fails, its severity, the fix now in the specification or the reason
for none, and the test or run that covers it. DR-1 to DR-13 come from the
first reading and DR-14 to DR-17 from a second reading of the fixed
architecture. DR-18 comes from the protocol models and DR-19 from the first global route
estimate. DR-20 to DR-30 come from a review of the floorplan and grid
change toward release 1.1 (the region's north extension, the pins above the
columns, the grid's stacks and the wiring budget), in which three readers
each looked for one kind of fault: ordinary operation, limits and mode
changes, and budgets. DR-31 to DR-35 are faults of the AHB slave, the
crossings and the sign-off configuration that were found after the first
routed runs of that change, each with the case that shows it.

A serious finding breaks the function, a limit or the sign-off. A minor one is
a budget or a statement that was wrong or incomplete. Tests are named by their
testbench run (``+test=NAME``), the protocol models by name (``make model``
runs both) and flow runs by their place in the flow. The run records say
whether each one passed.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Gather A is in the decode register with one line in each bank. Gather
       B is accepted at the same edge as a fill to bank 0. The fill masks bank
       0, so A's pick is not its last and B cannot advance, but the registered
       ``req_ready`` has already let gather C in. B or C is lost.
     - Serious
     - A two-entry request buffer. ``req_ready`` means that fewer than two
       requests are held.
     - ``+test=order``, with a fill to each bank in the cycle after a request
       and back-to-back requests. The scoreboard checks that no gather is
       lost or repeated. The scheduler model checks the same.
   * - DR-2
     - With 8 slots, the second of two back-to-back distinct-bank gathers
       waits two cycles, needs two passes and is sampled 10 cycles after its
       handshake, over the bound of 9.
     - Serious
     - Only ``SLOTS`` = 16 is built, with a latency of 8. With 8 slots,
       ``req_ready`` would have to be high at most every other cycle.
     - ``+test=workload``, latency figure
   * - DR-3
     - A gather with a zero mask, or with a fault on its first active element,
       has no leader and no pick. The scheduler never loads the next gather,
       and no result carries the tag and the fault.
     - Serious
     - Such a gather takes one scheduler cycle with no read enable.
     - ``+test=fault``, with a zero mask, a fault on element 0 and a fault on
       a masked-off element, each between ordinary gathers. The scheduler
       model sends requests with no live lane, and the messages model
       restarts gathers after faults.
   * - DR-4
     - BIST runs with VDDG off while fills arrive. BIST and a fill both want a
       macro port, so a good macro fails its March test or an accepted fill is
       dropped. A gather in flight, or one issued after a power-up during the
       run, reads test patterns.
     - Serious
     - BIST holds ``req_ready`` and ``fill_ready`` low, drains, runs and then
       releases the ports. A power-up keeps ``req_ready`` low until the run is
       done. The interface states what a run leaves in the banks.
     - ``+test=bist``, started during fills with VDDG off and during gathers
       with VDDG on. Every accepted transfer completes and BIST passes.
       ``+test=random`` with ``+mix`` runs BIST under traffic. The messages
       model checks that no fill or gather meets a running BIST.
   * - DR-5
     - ``rst_n`` falls between edges. The reset synchronizer's output falls at
       once, but a ready flip-flop with a synchronous reset stays high until
       the next edge, where a transfer completes and is then lost in the
       reset. The clamp enable has the same fault, so a gather can be accepted
       as the region is clamped.
     - Serious
     - Both readies and the clamp enable are ANDed with the reset
       synchronizer's output.
     - ``+test=reset``, with ``rst_n`` asserted in each phase of a fill and of
       a request handshake. The port is low at the next edge.
       ``+test=reset_random`` asserts resets at random times.
   * - DR-6
     - The 256 ``rd_out`` pins of a macro, and likewise its ``wd_in`` pins,
       use every M4 track across 12.3 um. No supply via stack can land on a
       rail in the channel rows facing them, and the BIST comparators had been
       put there.
     - Serious
     - No cells in channel rows facing the pin groups. Channel logic sits in
       the gaps and beside the control pins, and the channel width is
       rechecked.
     - First placement run, with ``check_power_grid`` clean and the channel
       rows shown in the layout picture
   * - DR-7
     - A distinct-bank gather queued behind a gather with three lines in bank
       0 is sampled 10 cycles after its handshake.
     - Minor
     - The interface states exactly when the latency bound applies, and the
       testbench checks the gathers that meet that condition.
     - ``+test=workload`` and ``+test=random``. The scheduler model checks
       that a gather under the condition never stalls.
   * - DR-8
     - The completion register carried no data in the pipeline.
     - Minor
     - It holds the data, remaining mask, fault, fault index, tag and valid.
     - Every testbench run, through the comparison of ``res_data``
   * - DR-9
     - In a power-down, fill, power-up, gather sequence, region registers
       without reset send unknown result data and bank rows past the clamps
       when they open.
     - Minor
     - Every region flip-flop that drives a clamp has a synchronous reset.
     - Four-state isolation check on the final netlist, and ``+test=power``
   * - DR-10
     - The M6 track budget left out the fill bus, which crosses the region to
       the east channel on M6.
     - Minor
     - The budget counts about 790 bits over the west column, 540 over the
       east column and 522 across the region, against about 2,900 tracks. A
       track range over the region is kept for the fill bus.
     - First routing run, with the overflow on M6
   * - DR-11
     - The pick-loop budget covered only the find-first. With clock to
       output, the last-pick test across four banks, the load of the next
       gather and the stall enable to about 600 flip-flops, the loop is about
       650 ps.
     - Minor
     - The budget lists the whole loop.
     - First placement run, with the loop's timing at the slow corner
   * - DR-12
     - With 8 slots no spare latency stage remains.
     - Minor
     - None needed, because 8 slots are not built. The specification says so.
     - None
   * - DR-13
     - The registers already named hold about 6,600 flip-flops, which needs
       about 15 scan chains of at most 500, not 12.
     - Minor
     - 15 chains, with the count set from the first synthesis and room for
       it in the north pin plan.
     - Scan shift simulation through every chain after stitching
   * - DR-14
     - A gather has been tag-checked and accepted but has not yet read one of
       its lines. A fill to that line accepted a cycle later is written first,
       and the gather returns a line that its tag check did not cover.
     - Serious
     - The fill is held in the fill input register until every older gather
       has read its line.
     - ``+test=order`` and ``+test=random`` with seeds 1 and 2. The scheduler
       model checks the line that each element sees.
   * - DR-15
     - In the power window with fills, a fill takes a bank every other cycle
       and four-bank gathers wait for it. Gathers run at about half rate, so
       IR would be signed off below peak.
     - Serious
     - The power analysis takes the higher-draw window of two, with and
       without fills. The sustained run fails unless every cycle of the
       fill-free window reads all four banks. Both windows were analysed
       on the rebuilt grid: without fills 100.2 mW and drops of 1.86%,
       1.13% and 1.98% on VDD, VDDG and VSS, with fills 90.8 mW and 1.84%,
       1.22% and 1.84%. The fill window's VDDG drop is higher, but the
       fill-free window gives the highest drop of any rail and the higher
       power, so it stays the sign-off window; ``-D power_window=fill``
       selects the other.
     - ``+test=workload``, and sign-off's power and IR checks in both
       windows (run power-grid-rework)
   * - DR-16
     - BIST is started while VDDG is off. It waits for the region to report
       idle, but the clamped idle signal reads 0, which means busy, so the run
       never starts.
     - Serious
     - The region sends ``busy`` across the clamp, and its clamped 0 means
       drained.
     - ``+test=bist``, with BIST started while VDDG is already off
   * - DR-17
     - ``rst_n`` is asserted during a fill. The asynchronous assertion reaches
       the staging register, the write enables and the address registers in
       different cycles, so a macro write can land with a wrong row or partial
       data and corrupt a resident line.
     - Serious
     - The interface leaves the bank contents undefined after ``rst_n``, and
       the miss logic must invalidate its lines and refill them.
     - ``+test=reset`` and ``+test=reset_random``, with the reference model
       treating every line as unknown until it is refilled
   * - DR-18
     - After ``rst_n`` with ``pwr_down_req`` low, ``pwr_down_ack`` is 1 while
       the power-up is still to come. A power manager that reads the
       acknowledge as a level raises ``pwr_down_req``, sees 1 and switches
       VDDG off during the power-up, and the clamps then open on a dead rail.
     - Serious
     - The interface defines a four-phase handshake. The manager changes
       ``pwr_down_req`` only when ``pwr_down_ack`` equals it, switches VDDG
       off only once both are 1 and lowers ``pwr_down_req`` only once the
       rail is good.
     - ``+test=power``, which drives the four-phase handshake and also
       changes ``pwr_down_req`` during a sequence, and the messages model, in
       which a manager that reads the acknowledge as a level fails
   * - DR-19
     - Each of the crossbar's 512 output bits selects among 64 words whose
       read-register bits lie beside eight macro pin groups at different
       heights. The crossbar alone then needs about 335,000 um of vertical
       track, more than the region's derated capacity, and global routing
       overflows on M3, M5 and M7.
     - Serious
     - The crossbar is built as one partial select per macro beside that
       macro's read data, joined by an OR for each slot bit, the region is
       spread over its full height at its own utilization (channel blockages
       that the placer counts as the region's area; 0.72 from 3968117 to
       3bf689c), and routing is derated by layer.
       The estimate is now clean, and the flow's global route of the whole
       block has no overflow. The first detailed route came down from
       109,606 violations to 19,443 in seven passes and was then
       stopped. With the side pins as tall as their layer's wire, the
       route of c611dfc, capped at seven passes, came down from 79,860 to
       5,510, most of them in the west channel's free rows, which hold
       buffers fill, and at the region's west edge; the crossbar's own
       tiles were nearly clean. With the drawn clock tree the hold buffers
       left those rows, and the route of 98e90f9 came down from 86,268 to
       5,212, 40% of them in two tiles at the region's west edge, where the
       west column's read registers stand in a band of about 7.5 um. With
       the region at 0.72 that band is no longer full on every layer, but
       the route of 3968117 left about 2.5 times the residue, in the west
       channel's gap rows among hold buffers and in the region's band from
       x 60 to 90 um. With the kit's hold cells the route of 3bf689c left
       10,828, the west channel clear and 71% in that band, whose residue
       did not change when slew repair put a third as many buffers there.
       With the region spread over its full height again and the same VIA12
       landing, the route of c9fa98a left 3,787 after seven passes and 1,059
       after fifteen, 61% of them where the west column's read data enters
       the read registers (x 60 to 70 um, y 50 to 70 um). With the clock
       leaves regrouped, the route of a391020 left 1,130, 69% in the same two
       tiles, where the crossbar's select registers and the roots of their
       buffer trees stand too. Select registers for each bank or each side
       kept the slices beside their macros but were not taken
       (runs/select-copies-trial.rst). Moving the select registers to the
       middle of their slices cooled that tile in the estimate, but the
       route of b75e7be stood at twice the count of a391020 after six
       passes and was taken back (runs/select-move-routed.rst).
       The finding stays open until detailed routing ends clean.
     - ``make route-estimate`` on the placed design, and detailed routing
       once the estimate is clean
   * - DR-20
     - The region's north extension moves the completion stage north, and
       global placement drew the merge register with it (median y 207.6 um,
       416 of its 512 bits above the columns' top, placement of f333a56).
       The join of the lower read height (46.8 um) into the merge register
       then grows by about 94 um, some 61 ps on the binding path, which had
       70 ps of budget left.
     - Serious
     - The length came from repair buffers, not from the register's height.
       Buffers that legalisation carried out of the fence were taken back
       at the nearest point of the region's edge, and the joins ran out to
       them and back. They now go to the mean position of the cells that
       they connect. Spreading the merge register between the read heights
       (d8ec5c0) left its input gates in the north part and made the worst
       path -103.0 ps at the global route, so it was taken back. The global
       route of b8ec91a, with the register in the north part again, ends at
       -6.9 ps setup on one fill endpoint only, so the merge paths meet
       (runs/region-buffers-grt.rst).
     - Sign-off's setup on the read-register to merge paths in the routed
       run of b8ec91a
   * - DR-21
     - With the request and result pins on the die's west and east edges
       above the columns, every rail there ended in a stack about 0.3 um from
       the edge, on both nets, a wall like the one that left 15% of M6 free
       at the region's edges. The 540 result pins take 68 um of edge at one
       M6 track each.
     - Serious
     - Every stack that the grid script adds keeps 0.25 um from every port
       pin, and the result pins stand 0.126 um apart, one track each. The
       wiring budget of b8ec91a finds M6 beside the core's east edge above
       the column at 110.5%, with 889 of 1,060 tracks blocked. Without end
       stacks there (df01dfb) it is 16.7%, but a rail's end then draws its
       current along the rail, which raised the drop elsewhere (DR-26), so
       the end stacks now stand 1.5 um (VDD) and 2.58 um (VSS) in, leaving
       a pin's wire room to change layer. Not yet routed.
     - The next routed run's routing check at the west and east edges
       above the columns, and ``make wiring-budget``, which cuts beside both
       edges above the columns
   * - DR-22
     - The fill's valid, bank and row pins had no stated height. With the
       scheduler in the north part and ``fill_bank`` at the column's foot,
       the fill input register to the pick loop runs about 200 um, about
       130 ps of the loop's 220 ps of slack, the path that missed by 68 ps
       when the channels were 12 um wide.
     - Serious
     - Moving the fill's valid, bank, row and ready pins to the west
       column's top makes global placement's routability mode inflate the
       region's cells by 61% and diverge (GPL-0305), also without the other
       grid changes of d8ec5c0 (build t33 in runs/region-buffers-grt.rst), so
       they keep their place in name order (``fill_bank`` at the column's
       foot, the others at its top). Open.
     - Sign-off's setup on the fill control paths into the scheduler in the
       next routed run
   * - DR-23
     - The north clock branch took "every register above the columns' top",
       which read as written includes the region's north part. Those
       registers would run on an ungated VDD branch in ``func_off``.
     - Serious as written
     - The branch takes the VDD registers and clock gates on ``clk`` above
       the columns' top. The region's registers hang only on the region's
       gate, since no other sink of the port's net lies in the fence.
     - ``make check-final`` (every member of the fence in the region and on
       VDDG) and sign-off's ``func_off`` timing in the next routed run
   * - DR-24
     - The hub moved 50 um north with the region's top, so each chain to a
       channel's middle runs about 188 um instead of 138 um, and the latest
       branch arrives about 30 ps later (about 440 ps).
     - Minor
     - The specification gives the longer chains and the later arrival. The
       chains run along x above the region and then down the channel, so no
       trunk buffer stands in the fence.
     - The clock tree stage of f333a56 (433.2 ps mean at the slow corner),
       and ``make clock-report`` on the next routed run
   * - DR-25
     - The VDDG drop spread the region's edge current over 237 um, though
       the read-data registers draw 60% of it beside the columns, and shared
       the bump current evenly. The middle bumps carry about 11.3 mA, and the
       drop is 11.3 mV (1.61%), not 10.4 mV. The upper VDD bumps also carry
       the north strip.
     - Minor
     - The derivation shares bump current by the height each bump serves.
       Both nets stay within 2.4%.
     - Sign-off's ir check on the next routed run
   * - DR-26
     - Dropping the end stack of every channel rail that faces the region
       leaves one net's rail 7.0 um past its last stack on each side, VSS on
       one of them, and VSS had only about 1.7 mV of margin.
     - Minor
     - VSS channel rails kept their end stacks in d8ec5c0, but global
       placement's routability mode then inflated the region's cells by 38%
       and diverged (GPL-0307), with that rule alone as well (build t32 in
       runs/region-buffers-grt.rst), so the rule was taken back. The routed
       run of b8ec91a then measured 4.42% on VSS and 2.60% on VDD at buffers
       on those rail ends, which in the west channel ran about 11.6 um past
       the last stack column (41.7 um in ``make wiring-budget``)
       (runs/region-buffers-routed.rst). Each channel's VSS rail is now
       joined on M1 and M2 to the region's VSS rail in its row, and each
       channel's VDD rail has its end stack again, in rows whose M6 tracks
       the region's VDDG end stacks block already. Global placement
       converges on that grid without inflation (build t36). Not yet
       routed.
     - Sign-off's ir check on the next routed run
   * - DR-27
     - A straight M6 track through the region's edge must miss the pads of
       every stack column there. With VDDG at 0.3 um and VSS at 1.38 um from
       the edge on alternating rails, no more straight tracks are free than
       in release 1.0 (439 of 2,928), while the 522 fill wires cross there.
     - Serious
     - None in the grid yet. Each column now holds one net, so a wire can
       pass both by stepping between them (1.08 um apart), and the budget
       counts free tracks at each column. Whether the router does so is
       what the next routed run shows.
     - The next routed run's router residue at the region's edges, and
       ``make wiring-budget`` on its global route
   * - DR-28
     - Every fill wire now crosses the region from the west channel, where
       171 of the fill input registers had sat in the north strip. About 43
       more wires cross beside bank 1 low, where M4 was at 71.8% at the
       region's west edge.
     - Minor
     - None. The wiring budget counts the whole fill bus.
     - ``make wiring-budget`` on the next global route
   * - DR-29
     - The plan's tables still placed the request buffer head on the region's
       west side, the pick register beside each column, the merge register at
       the centre, the completion register on the east side, the result
       output register and its clamps in the east channel, and the fill input
       register in a west strip. The M6 table lacked the requests.
     - Minor
     - The tables give the new places.
     - The next routed run's placement
   * - DR-30
     - The outline does not follow from 48% with an 8% allowance: that gives
       41,778 um2, against the locked 43,401 um2, and the final utilization
       is 46.8%.
     - Minor
     - None. The outline is the locked limit, and the utilization is
       reported as measured.
     - ``make check-floorplan`` and sign-off's placement figures
   * - DR-31
     - On a segment with a second slave, ``hready`` is 1 while this unit
       stalls under ``rst_n`` alone. A write to ``CONFIG`` put up then was
       not registered, because the address phase loaded only while the
       unit's own ``hreadyout`` was 1, and its data phase ended OKAY after
       the release without a write. A read of ``ID`` returned 0.
     - Serious
     - The address-phase registers load whenever ``hready`` is 1.
     - ``+test=ahb_reset``, part 1
   * - DR-32
     - A read right behind a ``FAULT_STATUS`` clear returned COUNT 0 before
       the clear had reached the ``clk`` domain, so the 2 to 4 faulting
       results sampled between that read and the clear's edge were counted
       neither before nor after it.
     - Serious
     - Reads show the last snapshot of the ``clk`` domain's status, so the
       status from before the clear stands until a snapshot taken after the
       clear's edge arrives.
     - ``+test=ahb_reset``, part 2
   * - DR-33
     - ``frst_n`` alone asserted about 40 ps before a ``clk`` edge. The
       ``clk`` half of each handshake took the reset from the synchronizer's
       asynchronous output, so its request flop could take it one edge
       before the acknowledge flop, which raised one handshake event: a
       March C- run that wiped the banks, or a clear of the fault status.
     - Serious
     - Both resets are taken at an edge of each clock by a two-flop
       synchronizer before they reach the handshakes, the fault status, the
       status view and the AHB slave.
     - ``+test=ahb_reset``, part 3
   * - DR-34
     - ``rst_n`` alone asserted 43 ps before the ``fclk`` edge that ends a
       write's data phase. ``hreadyout`` fell between edges, so the master
       could see the write end while the slave's registers saw the stall:
       the write was lost and the next transfer's data went to its address.
     - Serious
     - ``hreadyout``, the address phase and the write commit come from the
       edge-taken resets of DR-33, so ``hreadyout`` changes only after an
       ``fclk`` edge and a transfer that ends before the stall is performed.
     - ``+test=ahb_reset``, part 4, and the testbench's check of
       ``hreadyout`` at every reset
   * - DR-35
     - The static drop was judged only in the gather window without fills,
       while the requirements take peak draw with fills in the remaining
       bank cycles. On one earlier grid the window with fills gave the
       higher VDDG drop.
     - Minor
     - ``make signoff`` runs sign-off's power and IR checks a second time
       in the window with fills.
     - ``make signoff``, the sign-off runs of both windows

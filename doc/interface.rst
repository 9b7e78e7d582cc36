==========================
Kalmia-VGU interface
==========================

This document gives what you see at the ports and registers of ``vgu``, the
masked gather unit. The address unit sends it gathers of sixteen 32-bit or
eight 64-bit elements, already translated and tag-checked. The unit reads the
lines that the live elements fall on from four banks of SRAM and returns the
merged vector, the remaining mask and the first fault to the register file.
The L1 miss logic writes the banks through the fill port. An AHB-Lite slave
on the fabric clock holds configuration, fault status, power status and
memory BIST control.

The unit is built with ``SLOTS`` = 16. Each bank holds 64 lines of 512 bits,
so the four banks hold 16 KB. Every rule that you need to check the unit from
its ports is given here once, and the design behind it is described in the
specification.

Conventions
===========

Edge 0 of a gather is the ``clk`` edge at which ``req_valid`` and
``req_ready`` are both high. Later edges are counted from it. A transfer on a
valid/ready port takes place at every edge at which both are high, and the
unit samples the payload only at that edge. ``req_ready`` and ``fill_ready``
come from flip-flops and never depend on a valid in the same cycle.

A gather is in flight from its edge 0 until the edge at which the register
file samples its ``res_valid``.

Ports
=====

Requests and fills enter at the west edge and results leave at the east edge.
The AHB-Lite slave, power control, test, clocks and resets are on the north
edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``fclk``
     - in
     - 1
     -
     - Fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``frst_n``
     - in
     - 1
     - async
     - Fabric reset, active low, asserted asynchronously
   * - ``req_valid``
     - in
     - 1
     - clk
     - Request valid
   * - ``req_ready``
     - out
     - 1
     - clk
     - Request ready
   * - ``req_elem``
     - in
     - 256
     - clk
     - Sixteen element descriptors, field i in bits [16i+15:16i]
   * - ``req_wide``
     - in
     - 1
     - clk
     - 1 for eight 64-bit elements, 0 for sixteen 32-bit elements
   * - ``req_tag``
     - in
     - 6
     - clk
     - Tag, returned with the result
   * - ``fill_valid``
     - in
     - 1
     - clk
     - Fill valid
   * - ``fill_ready``
     - out
     - 1
     - clk
     - Fill ready
   * - ``fill_bank``
     - in
     - 2
     - clk
     - Bank of the line
   * - ``fill_row``
     - in
     - 6
     - clk
     - Row of the line in its bank
   * - ``fill_data``
     - in
     - 512
     - clk
     - Line, word w in bits [32w+31:32w]
   * - ``res_valid``
     - out
     - 1
     - clk
     - Result valid. There is no ready, because the register file always
       accepts a result.
   * - ``res_tag``
     - out
     - 6
     - clk
     - Tag of the request
   * - ``res_data``
     - out
     - 512
     - clk
     - Vector, slot s in bits [32s+31:32s]
   * - ``res_mask``
     - out
     - 16
     - clk
     - Remaining mask, indexed by element
   * - ``res_fault``
     - out
     - 1
     - clk
     - 1 when some active element has its fault bit set
   * - ``res_fault_index``
     - out
     - 4
     - clk
     - Index of the first active faulting element
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``,
       ``hready``, ``hwdata[31:0]``
     - in
     -
     - fclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - fclk
     - AHB-Lite slave outputs
   * - ``pwr_down_req``
     - in
     - 1
     - async
     - 1 asks for VDDG to be powered down. A falling edge means that the rail
       is good again.
   * - ``pwr_down_ack``
     - out
     - 1
     - clk
     - Acknowledge of ``pwr_down_req`` (see Power control). While
       ``pwr_down_req`` is 1, a 1 means that VDDG may be off.
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in functional use
   * - ``scan_in``
     - in
     - 15
     - chain's clock
     - Scan chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 15
     - chain's clock
     - Scan chain outputs, 0 in the RTL

Every ``res_*`` output is 0 in each cycle in which ``res_valid`` is 0.
``hrdata`` is 0 except in the data phase of a read, and ``hresp`` is always 0
(OKAY).

Element descriptor
==================

Each element descriptor is 16 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15
     - mask
     - 1 when the element is active
   * - 14
     - fault
     - 1 when the element faulted in the address unit
   * - 13:12
     - reserved
     - Ignored
   * - 11:10
     - bank
     - Bank of the element's line
   * - 9:4
     - row
     - Row of the line in its bank
   * - 3:0
     - word
     - 32-bit word within the line

An element is active when its mask bit is 1. It is live when it is active,
its own fault bit is 0 and no active element at a lower index has its fault
bit set. The first active faulting element and every active element after it
are therefore not live. Fault bits of inactive elements are ignored.

With ``req_wide`` at 0, field i (0 to 15) is element i and fills slot i with
word ``word`` of line (``bank``, ``row``).

With ``req_wide`` at 1, field i (0 to 7) is element i. It fills slot 2i with
word ``word`` with its low bit cleared and slot 2i+1 with the next word of the
same line. The low bit of ``word`` is ignored, and fields 8 to 15 are ignored.

Result
======

The unit returns one result for every accepted request, exactly once and in
acceptance order. ``req_tag`` values need not be unique.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Value
   * - ``res_tag``
     - ``req_tag`` of the request
   * - ``res_data``
     - The slot or slots of every live element hold the words read for it.
       Every other slot is 0.
   * - ``res_mask[i]``
     - 1 when element i is active and not live. In 64-bit mode bits 15:8 are 0.
   * - ``res_fault``
     - 1 when some active element has its fault bit set
   * - ``res_fault_index``
     - Index of the lowest active element with its fault bit set, or 0 when
       ``res_fault`` is 0

The core restarts a gather with ``res_mask`` as its new mask. A gather with no
live element (a zero mask, or a fault on its first active element) still
returns one result, with ``res_data`` at 0.

Request port
============

The unit holds up to two requests in its request buffer. ``req_ready`` is high
when fewer than two are held and accepting is enabled. It is registered, so it
can fall one cycle after its cause, and a request accepted in that cycle is
completed as usual. At the port it is ANDed with the output of the ``clk``
reset synchronizer, so it is 0 in every cycle in which ``rst_n`` is asserted
or the synchronizer has not yet released.

Accepting is disabled while any of these holds:

* ``CONFIG.GATHER_EN`` is 0,
* a BIST run is requested or running,
* a power-down is requested or in progress, or VDDG is off,
* the power-up sequence has not finished,
* the region is in reset.

Distinct-bank gathers, in which every line is on a different bank, are
accepted in every cycle when no fill arrives, and their results leave in every
cycle. In 32-bit mode this is 16 elements per cycle.

A gather whose live elements fall on two or more lines of one bank reads
those lines in successive cycles and holds the stages before the bank
scheduler for one cycle per extra read. ``req_ready`` falls while the request
buffer is full.

Fill port
=========

A fill accepted at edge f is in the fill input register from edge f. It moves
to the staging register at edge f+1 and is written into both macros of its
bank at edge f+2. A held fill (see below) moves to the staging register at
the first edge after its release and is written one edge later. A fill takes
its bank for the cycle in which it is written, and a read of that bank waits
one cycle.

``fill_ready`` comes from a flip-flop and is ANDed at the port with the output
of the ``clk`` reset synchronizer. It is 0 in the following cycles and 1 in
all others:

* in the cycle after each accepted fill, so at most one fill is accepted in
  any two cycles,
* while a fill waits in the fill input register (see below),
* while a BIST run is requested or running, from the edge after the request
  reaches the ``clk`` domain to the edge after the run ends,
* from the assertion of ``rst_n`` until the first edge after its synchronizer
  releases.

A fill is held in the fill input register while a gather accepted before it
has an active element on the fill's bank and row while it waits in the
request buffer, or a live element there whose line the bank scheduler has not
yet picked once it has left the buffer. The held fill never blocks the
gathers it waits for, so it is always written in the end. Fills are accepted
and written while VDDG is off.

Ordering and conflicts
======================

Bank contents are undefined after ``rst_n``. A read of a line that has not
been filled since then returns undefined words, so the miss logic must
invalidate its lines and refill them. The contents after a BIST run are given
under Memory BIST.

An element of a gather accepted at edge g returns its word as written by the
last fill to that bank and row accepted at an edge no later than g. A fill
accepted after g is never seen by that gather, even when the gather is still
waiting. The table gives the outcome wherever requests meet on one line, bank
or resource.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Two elements of one gather on one line
     - One read serves both, and each gets its own word. Two elements on the
       same word both get it.
   * - Two lines of one gather in one bank
     - The lines are read in successive cycles, lowest leader lane first. The
       result does not depend on the order.
   * - A fill and a gather to one line, accepted at the same edge
     - The gather sees the fill.
   * - A fill accepted after a gather that reads its line
     - The gather returns the line as it was before the fill. The fill is held
       until the gather has read the line.
   * - A fill accepted before a gather that reads its line
     - The gather sees the fill.
   * - Two fills to one line
     - The fill accepted later wins.
   * - A fill and a read of one bank in the same cycle
     - The fill takes the bank and the read waits one cycle. Only the latency
       shows it.
   * - A fill or a request offered once the readies have fallen for a BIST
       run
     - It is not accepted until the run is done. Fills and gathers accepted
       earlier complete before the March test starts (see Memory BIST).
   * - A request offered during a power-down, or with VDDG off
     - The request is not accepted until the next power-up has ended. Every
       gather accepted before ``req_ready`` fell returns its result before
       ``pwr_down_ack`` rises.
   * - A fill during a power-down, with VDDG off, or during the power-up
     - It is accepted and written as usual. Gathers accepted after it see it.
   * - BIST requested with VDDG off
     - The run starts without waiting for the region, which has nothing in
       flight.
   * - A power-down requested during a BIST run
     - Both proceed. Neither waits for the other.
   * - A power-up that ends during a BIST run
     - ``req_ready`` stays 0 until the run is done.
   * - ``pwr_down_req`` changes during a power-down or power-up sequence
     - The change takes effect when the sequence ends.
   * - ``BIST_CTRL.START`` written while ``BIST_STATUS.BUSY`` reads 1
     - The write is ignored.
   * - ``CONFIG.GATHER_EN`` cleared while requests arrive
     - Gathers already accepted complete. ``req_ready`` falls once the write
       has reached the ``clk`` domain.
   * - A clear of ``FAULT_STATUS`` and a result with ``res_fault``
     - The clear takes effect at one ``clk`` edge. A result sampled before
       that edge is cleared. A result sampled at that edge or later counts
       after the clear, so a faulting result at that edge leaves VALID at 1
       and COUNT at 1. Reads of ``FAULT_STATUS`` and ``FAULT_COUNT`` show
       only states that the ``clk`` domain has had. Until a status snapshot
       taken after that edge reaches the ``fclk`` domain, they show the
       status from before the clear.

Latency and throughput
======================

Call a cycle empty when no gather is in flight. For a given gather, let edge
e be the edge that starts the last empty cycle before its edge 0. The gather
meets the latency condition when all of the following hold from edge e+1 up
to the edge at which its result is sampled:

* every gather accepted in that span, this one included, needed at most one
  read in each bank,
* no fill was accepted,
* ``CONFIG.GATHER_EN`` stayed 1,
* no BIST run and no power-down was requested.

A fill accepted at edge e itself does not break the condition, because it is
written before any gather accepted after edge e reads. A gather with no live
element needs no read and can meet the condition.

For a gather that meets the condition, ``res_valid`` is high in the cycle
after edge 7 and is sampled by the register file at edge 8, so the latency is
exactly 8 cycles. The specification's bound is 9 cycles. The testbench checks
the latency of the gathers that meet the condition, except those accepted
within a few cycles of a fill, a ``CONFIG`` write, a BIST run or a power-up,
and prints the largest count as ``FIGURE gather_latency_cycles``. The count
is the number of edges from the handshake to the edge at which ``res_valid``
is sampled high.

The sustained run prints the throughput of distinct-bank gathers as
``FIGURE gather_elements_per_cycle``. The specification's minimum is 16.

AHB-Lite registers
==================

The slave runs on ``fclk`` with zero wait states and always answers OKAY. A
transfer is taken when ``hsel`` and ``hready`` are 1 and ``htrans`` is
NONSEQ or SEQ. IDLE and BUSY transfers are ignored, as are ``hburst``,
``hprot`` and ``hmastlock``. Addresses are byte addresses, and ``haddr[1:0]``
is ignored. Only 32-bit writes (``hsize`` = 2) change a register. A write of
any other size is ignored. A read returns the whole word. Unmapped addresses
read 0 and ignore writes.

Each reset reaches the slave through its reset synchronizer and a further
two-flop synchronizer on ``fclk``. After ``rst_n`` or ``frst_n`` is asserted,
``hreadyout`` is still 1 at the first and second ``fclk`` edge and is 0 from
the third edge while the reset is held (from the fourth when the assertion
comes so close to an edge that the synchronizer misses it). The stall begins
at that edge, and a transfer whose data phase ends before it is performed.
After the later of the two resets is released, ``hreadyout`` is 1 from the
fifth ``fclk`` edge (from the sixth when the release comes that close to an
edge).

This departs from the usual AHB practice of driving HREADYOUT high during
reset. The slave keeps it low because no transfer is accepted while the logic
behind the port is in reset. When you integrate the unit, make sure that the
interconnect and the fabric master tolerate a slave that stalls during reset.

Under ``rst_n`` alone the slave registers every address phase in which
``hsel`` and ``hready`` are 1, including one that comes while its own
``hreadyout`` is 0 (``hready`` can be 1 while another slave ends its data
phase). Such a transfer waits and is performed when ``hreadyout`` rises. A
BIST START or a ``FAULT_STATUS`` clear performed at the edges before the
stall is undone by the reset of the ``clk`` domain, which aborts a run and
clears the fault status, so no run follows the release.

``frst_n`` is the reset of this AHB-Lite interface, and it holds the slave's
address-phase registers in reset. From the assertion of ``frst_n`` until the
sixth ``fclk`` edge after its release, the unit must not be given an address
phase (``hsel`` and ``hready`` at 1 with NONSEQ or SEQ). The transfer in its
data phase when ``frst_n`` is asserted still ends at the next ``fclk`` edge
with ``hreadyout`` at 1 and is performed. An address phase at the last edge
before the stall, or at a later edge before ``hreadyout`` is 1 again, is
lost, and its data phase ends OKAY after the release without reading or
writing a register.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 16 42

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5647_0001
     - Identification
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x0000_0001
     - Configuration
   * - 0x008
     - ``FAULT_STATUS``
     - RO, W1C
     - 0x0000_0000
     - First faulting result since the last clear
   * - 0x00C
     - ``FAULT_COUNT``
     - RO
     - 0x0000_0000
     - Number of faulting results since the last clear
   * - 0x010
     - ``POWER_STATUS``
     - RO
     - 0x0000_0002
     - Clamp, acknowledge and sequence state
   * - 0x014
     - ``BIST_CTRL``
     - WO
     - reads 0
     - BIST start
   * - 0x018
     - ``BIST_STATUS``
     - RO
     - 0x0000_0000
     - BIST state and result

Bits not listed, ``CONFIG[31:1]`` among them, read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 10 50

   * - Register
     - Bits
     - Field
     - Access
     - Meaning
   * - ``ID``
     - 31:0
     - ID
     - RO
     - 0x5647_0001
   * - ``CONFIG``
     - 0
     - GATHER_EN
     - RW
     - 0 stops accepting requests
   * - ``FAULT_STATUS``
     - 0
     - VALID
     - RO, W1C
     - 1 when a result with ``res_fault`` has left since the last clear.
       Writing 1 clears VALID, TAG, INDEX and ``FAULT_COUNT``. Writing 0 has
       no effect.
   * - ``FAULT_STATUS``
     - 13:8
     - TAG
     - RO
     - ``res_tag`` of the first such result since the clear
   * - ``FAULT_STATUS``
     - 19:16
     - INDEX
     - RO
     - ``res_fault_index`` of the first such result since the clear
   * - ``FAULT_COUNT``
     - 15:0
     - COUNT
     - RO
     - Results with ``res_fault`` since the last clear, saturating at 0xFFFF
   * - ``POWER_STATUS``
     - 0
     - ON
     - RO
     - 1 when the clamps are open
   * - ``POWER_STATUS``
     - 1
     - ACK
     - RO
     - Value of ``pwr_down_ack``
   * - ``POWER_STATUS``
     - 2
     - BUSY
     - RO
     - 1 while a power-down or power-up sequence is in progress
   * - ``BIST_CTRL``
     - 0
     - START
     - WO
     - Writing 1 requests a BIST run. The write is ignored while
       ``BIST_STATUS.BUSY`` reads 1.
   * - ``BIST_STATUS``
     - 0
     - BUSY
     - RO
     - 1 while a run is requested or running. It reads 1 from the data phase
       after the START write until a status snapshot taken after the run
       ended has reached the ``fclk`` domain, so it never reads 0 while DONE
       and FAIL still show an earlier run.
   * - ``BIST_STATUS``
     - 1
     - DONE
     - RO
     - 1 when a run has finished since ``rst_n``. It is cleared when a new run
       starts.
   * - ``BIST_STATUS``
     - 15:8
     - FAIL
     - RO
     - Bit 8+2b is bank b's low macro and bit 9+2b its high macro. 1 means
       that the macro failed. The field reads 0 from the start of a run
       until DONE is 1, and then holds the run's result.

In a power-down ``POWER_STATUS`` reads 0x1, then 0x5 while the unit drains,
0x4 once the clamps are closed and 0x2 when the acknowledge rises. In a
power-up it reads 0x2, then 0x6, then 0x1, when the clamps open and the
acknowledge falls at one edge. A read can miss a value that lasts less than
the status crossing bound below.

The status registers (0x008 to 0x018) are kept in the ``clk`` domain and
reach the ``fclk`` domain through a handshake. A status register shows an
event in the ``clk`` domain at most 25 ns plus 2 ``clk`` cycles after it. A
read returns the status as it stands at the ``fclk`` edge that ends its
address phase, and the bound is measured to that edge. Across a reset the
bound counts from the release. Until then a read after ``frst_n`` alone shows
the last status taken before the reset, and a read after ``rst_n``, or one
that waits through it, shows the reset values. A write to ``CONFIG``, and the
clear of ``FAULT_STATUS``, reach the ``clk`` domain within 10 ``fclk`` cycles
(25 ns).

Power control
=============

The unit's datapath is on VDDG, which the package regulator switches off
when no vector code runs. The power manager, which is the regulator and its
controller, drives ``pwr_down_req`` and reads ``pwr_down_ack`` in a
four-phase handshake:

* It changes ``pwr_down_req`` only when ``pwr_down_ack`` equals it.
* It raises ``pwr_down_req`` to ask for a power-down, and switches VDDG off
  only once ``pwr_down_req`` and ``pwr_down_ack`` are both 1.
* It switches VDDG on and lowers ``pwr_down_req`` only once the rail is good.

``pwr_down_req`` passes a two-flop synchronizer in the ``clk`` domain.

When ``pwr_down_req`` rises, the unit:

#. stops accepting requests (``req_ready`` is 0 from the fifth ``clk`` edge
   after the rise at the latest),
#. drains every accepted gather and returns its result,
#. closes the clamps,
#. asserts the region's reset,
#. stops the region's clock,
#. raises ``pwr_down_ack``.

``pwr_down_ack`` rises within 12 ``clk`` cycles of the later of the rise of
``pwr_down_req`` and the sampling of the last result of a gather in flight.
Fills, AHB transfers and BIST runs go on during the sequence and while VDDG
is off.

When ``pwr_down_req`` falls, the unit:

#. runs the region's clock with the region held in reset for 16 ``clk``
   cycles,
#. releases the region's reset,
#. opens the clamps,
#. lowers ``pwr_down_ack``.

``pwr_down_ack`` falls within 26 ``clk`` cycles of the fall of
``pwr_down_req``, and accepting may then resume. ``req_ready`` can rise one
``clk`` cycle after ``pwr_down_ack`` falls. Every signal that leaves the
region passes an AND-to-0 clamp, so ``req_ready`` and every ``res_*`` output
are 0 while the clamps are closed.

After ``rst_n`` the controller starts with the clamps closed, the region in
reset and ``pwr_down_ack`` at 1, and it powers up only when ``pwr_down_req``
is low. A 1 on ``pwr_down_ack`` with ``pwr_down_req`` low therefore means that
a power-up is pending, not that VDDG may be off. A manager that read the
acknowledge as a level could switch the rail off during that power-up. The
synchronizer of ``pwr_down_req`` resets to 1, so the controller treats
``pwr_down_req`` as high until the synchronizer has seen its real level. A
reset while VDDG is off therefore never opens the clamps on a dead rail.

Memory BIST
===========

A write of 1 to ``BIST_CTRL.START`` requests a run. The request reaches the
``clk`` domain within 30 ns of the write's data phase. ``req_ready`` and
``fill_ready`` then fall at most one cycle later, because both are
registered, and a transfer accepted in that cycle is completed as usual. The
unit waits until every accepted gather has returned its result and every
accepted fill has been written, and then runs March C- on all eight macros in
parallel. The elements are, in order:

#. ascending, write 0
#. ascending, read 0, write 1
#. ascending, read 1, write 0
#. descending, read 0, write 1
#. descending, read 1, write 0
#. ascending, read 0

A 0 or 1 is a 256-bit word of all zeros or all ones. A run lasts at least
640 and at most 1,000 ``clk`` cycles after the drain. The unit then sets the
FAIL bits and DONE and releases the ports.

A run writes every row. A run that passes leaves every word of every macro
at 0, because March C- ends by reading the zeros it wrote, so a gather on a
line not filled since a passing run returns 0 in its completed slots. After a
failing run the lines are undefined until they are refilled. In either case
the miss logic must invalidate its lines before software starts a run. An
``rst_n`` during a run aborts it and leaves DONE at 0 and FAIL at 0.

Resets
======

Both resets are asserted asynchronously and released through two-flop
synchronizers. Each must be held low for at least 10 ns (4 ``fclk`` cycles,
11 ``clk`` cycles), with both clocks running. Outside reset, either clock may
be stopped while the other runs, and the crossings resume when it restarts.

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
     - A run is aborted. DONE and FAIL are cleared.
     - A run is not affected, and no run is started. A START written but
       not yet taken by the ``clk`` domain is lost.
   * - ``FAULT_STATUS``, ``FAULT_COUNT``
     - Cleared
     - Not affected. A clear written but not yet taken by the ``clk`` domain
       is lost.
   * - Power controller
     - Restarts clamped (see Power control)
     - Not affected
   * - ``CONFIG``
     - Keeps its value
     - Cleared (GATHER_EN back to 1)
   * - AHB slave
     - Stalls transfers, and performs one that waits (see AHB-Lite
       registers)
     - Cleared, and stalls transfers. No address phase may come until the
       sixth ``fclk`` edge after the release (see AHB-Lite registers).
   * - Crossings between ``clk`` and ``fclk``
     - Both halves of every handshake are cleared
     - Both halves of every handshake are cleared

After ``frst_n`` alone, GATHER_EN is 1 again, so a unit that had stopped
accepting requests starts again once the new value reaches the ``clk``
domain.

No port accepts a transfer while the logic behind it is in reset.

* ``req_ready`` and ``fill_ready`` fall in the cycle in which ``rst_n`` is
  asserted, not at the next edge, and stay 0 until the ``clk`` reset
  synchronizer releases.
* After the release, a fill can be accepted at the fourth ``clk`` edge, or at
  the fifth when the release comes so close to an edge that the synchronizer
  misses it, unless BIST or another cause under Fill port holds ``fill_ready``
  low.
* ``req_ready`` stays 0 until the power-up sequence that follows the reset
  has ended. With ``pwr_down_req`` low and GATHER_EN at 1 it rises within 26
  ``clk`` cycles of the release, the power-up included. With
  ``pwr_down_req`` high it stays 0 until the manager lowers it and that
  power-up has ended.
* AHB transfers wait as given under AHB-Lite registers.

A result whose ``res_valid`` is already high when ``rst_n`` is asserted is
still sampled by the register file at the next edge, at which the result
register clears. It is not counted in ``FAULT_STATUS`` or ``FAULT_COUNT``.
No later result of a gather that was in flight appears.

Test mode and scan
==================

``test_mode`` and ``scan_en`` are 0 in functional use. With ``test_mode`` at 1
the clamps are open, the region's reset is released and the reset
synchronizers are bypassed, except the two flip-flops on each clock that take
the resets into the AHB registers. ``scan_en`` drives the test enable of the clock
gates.

There are 15 scan chains. Each holds registers of one power domain and one
clock. The chains are stitched after placement, so in the RTL and in the
synthesized netlist ``scan_in`` is unused and ``scan_out`` is 0. Scan shift
runs at 10 ns on both clocks, with ``rst_n`` and ``frst_n`` held released.

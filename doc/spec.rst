============================
Kalmia-VGU specification
============================

The design
==========

Kalmia-VGU is the masked gather unit of a wide-SIMD server core. The
processor has 96 cores with one unit each. The address unit sends the unit
each gather already translated and tag-checked, as sixteen 32-bit or eight
64-bit elements. The unit reads the lines that the live elements fall on from
four banks of SRAM, steers each 32-bit word into its destination slot and
returns the vector, the remaining mask and the first fault to the register
file. The core then restarts the gather with the remaining mask. Only the L1
miss logic writes the banks, through a 512-bit fill port. An AHB-Lite slave on
the fabric clock holds configuration, fault status, power status and memory
BIST control.

Each bank holds 64 lines of 512 bits in two 64x256 macros (fakeram7_64x256),
16 KB in all. Gathers whose lines fall on distinct banks issue in every cycle,
16 elements per cycle, and return 8 cycles after they are accepted. The
datapath is on VDDG, a rail that the package regulator switches off whenever
no vector code runs. The banks, the fill path, the registers and the BIST stay
on VDD, so lines survive and fills keep landing while VDDG is off.

The unit is hardened flat in ASAP7 at 943 ps (1.06 GHz) with
OpenROAD-flow-scripts. The top module is ``vgu``. The ports, the registers and
the outcome of every conflict are given in the interface, which you should
read with this document.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Unit
     - Domain
     - Job
   * - ``vgu_req_in``
     - VDDG
     - Two-entry request buffer with a registered ready, expansion of 64-bit
       elements into sixteen word lanes, live mask
   * - ``vgu_line_sorter``
     - VDDG
     - Finds one leader lane for each distinct line among the live lanes, maps
       every lane to its leader and builds a pending vector of leaders for
       each bank
   * - ``vgu_bank_sched``
     - VDDG
     - Picks in each cycle the lowest pending leader in each bank that no fill
       takes, and sends its row to the bank
   * - ``vgu_read_reg``
     - VDDG
     - Registers the 2,048 read bits where they enter the region
   * - ``vgu_xbar``
     - VDDG
     - ``SLOTS`` slots, each a 64:1 word select driven by one-hot selects
       decoded from the lane's bank and word. One ``vgu_xbar_slice`` per
       macro selects among that macro's eight words beside its read-data
       register, and each slot is the OR of the eight partial selects.
   * - ``vgu_complete``
     - VDDG
     - Merge register, remaining mask, first fault and completion register
   * - ``vgu_bank`` (4)
     - VDD
     - Two ``vgu_sram`` wrappers and the port select of fill write, read and
       BIST. The low macro holds words 0 to 7 and the high macro words 8 to 15.
   * - ``vgu_fill_port``
     - VDD
     - Fill input register, one staging register per macro column and fill
       flow control
   * - ``vgu_result_out``
     - VDD
     - Result output register at the east edge, fed through the clamps
   * - ``vgu_mbist``
     - VDD
     - March C- on all eight macros in parallel, with the comparators beside
       the macros
   * - ``vgu_ahb_regs``
     - VDD
     - AHB-Lite slave on ``fclk`` with configuration, fault status, power
       status and BIST control and status
   * - ``vgu_power_ctrl``
     - VDD
     - Power-down and power-up sequences, clamp enable, region reset and the
       region's clock gate
   * - ``vgu_iso_clamp``
     - VDD
     - AND-to-0 clamp of plain gates on every signal that leaves the region
   * - ``vgu_sync``, ``vgu_reset_sync``, ``vgu_clock_gate``
     - both
     - Synchronizer, reset synchronizer and clock gate wrappers

The VDDG units sit in one instance, ``u_gated`` of ``vgu_gated``, which is
kept as a named hierarchy so that the fence, the UPF and the scan stitching
find its cells by query.

Pipeline
========

Edges are counted from the ``clk`` edge at which ``req_valid`` and
``req_ready`` are both high (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - Edge
     - Register loaded
     - Place
   * - 0
     - Request buffer head
     - Region, north part
   * - 1
     - Decode, live mask, leaders and pending vectors for each bank
     - Region
   * - 2
     - Bank pick and address register
     - Region, north part
   * - 3
     - The macros capture the address and read
     - Macro columns
   * - 4
     - Read-data register, 2,048 bits
     - Region, at the macro pin edges
   * - 5
     - Crossbar and merge register
     - Region, mostly in the north part beside the completion register
   * - 6
     - Completion register (data, remaining mask, fault, fault index, tag,
       valid)
     - Region, north part
   * - 7
     - Result output register, after the clamps
     - Over the east column's top (VDD)
   * - 8
     - The register file samples ``res_*``
     -

The latency is therefore 8 cycles against the specification's bound of 9.

The bank pick is the only loop. In each cycle the pending vector of a bank
loses its pick, and a bank that a fill takes in that cycle is masked out. The
loop also holds the test for the last pick across the four banks, the load of
the next gather's pending vectors and the stall enable to the decode register
and the request buffer. The scheduler loads the next gather's pending vectors
in the cycle in which the current gather's last pick is made, so gathers that
need one read per bank issue in every cycle. A gather whose lines need several
reads in one bank stays in the scheduler one cycle for each extra read and
stalls the stages before it. A gather with no live lane still takes one
scheduler cycle, with no read enable, so that its tag, mask and fault reach
the completion stage.

``req_ready`` is registered, so it cannot see a stall that first appears in
the cycle in which a request is accepted. The second entry of the request
buffer holds that request, and ``req_ready`` means that fewer than two
requests are held.

Fills and the ordering rule
---------------------------

A fill accepted at edge f sits in the fill input register in the west channel.
It moves to the staging register beside its macro column at edge f+1 and is
written into both macros of its bank at edge f+2. The scheduler reads the fill
input register, not the port, so its pick for edge f+2 avoids the fill's bank.
``fill_ready`` is low in the cycle after each accepted fill, so no bank is
taken by fills in two cycles in a row and a pending read always progresses.

A gather is tag-checked before it reaches the unit, so it must return the line
that was resident when it was accepted. A fill therefore waits in the fill
input register while an older gather still has to read its line. Each request
buffer entry and the decode register keep an older bit, which is set for every
gather held at the edge at which a fill is accepted. A gather accepted at the
same edge is younger and sees the fill. The region compares the held fill's
bank and row with the lines of the gathers marked older and drives
``fill_block`` while one of them still needs the line, by the hold rule given
under Fill port in the interface. A request buffer entry is matched on its
active elements, since its live mask is decoded only at the next stage, and
the decode register on its pending leaders. A picked element no longer holds
the fill, because the read from the pick register comes at least one edge
before the fill's write.

When no older gather needs the line, the fill moves to the staging register,
and in that cycle the scheduler leaves its bank alone. The scheduler avoids
only the bank of a fill that moves in that cycle, never the bank of a held
fill. Avoiding a held fill's bank would block the read that the fill waits
for, and neither would move again. A gather accepted at the same edge as the
fill, or later, reads the line after it is written, because the pipeline
issues reads in acceptance order.

The bank contents are left undefined after ``rst_n``. The reset is asserted
asynchronously, and its synchronizer's output can reach the staging register,
the write enables and the address registers in different cycles. A write in
progress can then land with a wrong row or partial data, and the macros
themselves are not reset.

Size
====

``SLOTS`` is 16, and only 16 is built. With 8 slots every gather would pass
the scheduler and the crossbar twice, split by destination slot. At the full
request rate the second of two back-to-back gathers would wait two cycles in
the request buffer and be sampled 10 cycles after its handshake, so
``req_ready`` would have to be high at most every other cycle. The latency
would then be exactly 9 cycles, with no stage left for a crossbar split or a
retiming register on a long wire. At 16 slots the latency is 8 cycles, which
leaves one stage in reserve.

Power domains
=============

VDDG supplies ``u_gated`` and nothing else. VDD supplies the banks, the fill
path, the AHB registers, the BIST, the power controller, the result output
register and the clamps. VSS is shared. Signals that enter the region need no
clamp. Every signal that leaves it passes a ``vgu_iso_clamp`` in VDD under
``iso_n`` from ``vgu_power_ctrl``. The clamped value of every signal is 0, and
0 is the safe value of each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signals leaving the region
     - Meaning of the clamped 0
   * - ``rd_en``, ``rd_row``
     - No bank is read
   * - ``req_ready``
     - No request is accepted
   * - ``cpl_valid`` and the completion outputs
     - No result
   * - ``fill_block``
     - Fills are not held
   * - ``busy``
     - Nothing is in flight
   * - Scan outputs of the VDDG chains
     - None in functional use

The region reports ``busy`` rather than idle across the clamp. The BIST and
the power controller wait for the region to drain, and with VDDG off the
clamped 0 must mean drained. An idle signal would read busy when clamped, and
a BIST run started with VDDG off would wait forever.

Every region flip-flop that drives a clamp has a synchronous reset, and the
region's clock runs with the reset held before the clamps open. Nothing
unknown then passes a clamp after a power-up.

``vgu_power_ctrl`` runs the power-down and power-up sequences given under
Power control in the interface. Its drain ends only when it sees the region's
registered ``req_ready`` low and the region reports no gather in flight. The
accept enable falls first and ``req_ready`` a cycle later, so a request can
still be accepted in between. Ending the drain on the enable alone would
close the clamps on that request. The clamp enable is ANDed with the ``clk``
reset synchronizer's output, so the clamps close as soon as ``rst_n`` is
asserted.

Memory BIST
===========

The BIST controller sits in the north strip, and its comparators sit in the
channels beside the macros. A run starts from ``BIST_CTRL.START``. The
controller drops the accept and fill enables, and it starts the March test
only when the registered ``req_ready`` and ``fill_ready`` are low, no fill is
in the fill input or staging register and the region reports not busy.
Because the readies are registered, a fill can be accepted in the cycle after
the enables fall, and the test on the readies makes sure that it is written
first. The run drives all eight macros in parallel through the bank port
select and reports pass or fail for each macro in ``BIST_STATUS``. March C-
makes ten accesses to each of the 64 rows, so a run needs 640 access cycles
and fits in the 1,000 cycles allowed with room for the read pipeline and the
compares.

The ``fclk`` side keeps ``BIST_STATUS.BUSY`` at 1 from the START write until a
status snapshot arrives that was taken after the ``clk`` domain took the
START. Clearing it when the START handshake completes would let software read
BUSY at 0 with DONE and FAIL of the previous run.

A ``FAULT_STATUS`` clear has no such hold on the ``fclk`` side. Reads of
``FAULT_STATUS`` and ``FAULT_COUNT`` come from the last snapshot, so after a
clear they show the status from before it until a snapshot taken after the
clear's ``clk`` edge arrives. Reading 0 from the write on would show a state
that the ``clk`` domain may never have had, because a faulting result sampled
at the clear's edge leaves VALID and COUNT at 1.

Clocking
========

``clk`` enters at the north edge. One tree serves the VDD registers and the
macros. The region's branch passes an always-on clock gate
(``vgu_clock_gate``) on VDD at the region's edge. ``vgu_power_ctrl`` stops
this gate during a power-down. ``scan_en`` drives the test enable of every
clock gate. Synthesis adds clock gates for groups of at least eight registers
with a common enable, so the read-data, request and fill registers sit behind
a second gate.

Clock tree
----------

The tree is drawn from the data flow rather than left to the tree builder.
A trunk of BUFx16f buffers, at most 60 um apart and routed at twice the
width and spacing, runs from the ``clk`` pin to a hub in the north strip just
above the region's centre. From the hub, one chain goes to each of four
branch points:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Branch
     - Point
     - Sinks
   * - North
     - north strip centre
     - every VDD register and clock gate on ``clk`` above the columns' top:
       power controller, BIST controller, AHB side of the crossings on
       ``clk``, result output register
   * - West
     - middle of the west channel
     - fill input register, west staging register, bank 0 and 1 logic, the
       fill path's clock gates
   * - East
     - middle of the east channel
     - bank 2 and 3 logic
   * - Region
     - the region's gate, beside the hub
     - everything in ``u_gated``, behind ``vgu_clock_gate``

A clock gate joins the branch of the centre of its registers, wherever the
placer put the gate itself. The tree builder then grows a leaf tree under
each branch net and under the output of each clock gate, and nothing above
them, with leaf clusters at most 30 um across. The builder keeps to 30
registers a leaf but not to the diameter: on a trial placement its leaves
under the fill path's gates spanned up to 146 um in x plus y, and on
c9fa98a a leaf of 30 result registers spanned 131 um. The leaves below each tree
net are therefore split again by position: the registers of all of them are
divided by recursive bisection into groups of the same sizes, and each leaf
buffer takes the nearest group and moves to its middle. Every clock gate uses
ICGx4, because the ICGx1 that synthesis picks takes about 90 ps at the slow
corner behind a 115 ps slew.

The insertion delay follows from the longest branch. At the slow corner the
trunk to the hub takes about 60 ps, the chain of four buffers over the
188 um to a channel's middle about 120 ps, a clock gate 20 to 65 ps and a leaf
tree of three to five levels 100 to 170 ps, so the fill registers behind the
fill path's gates arrive at about 440 ps. The chains run along x above the
region first and then down the channel, so that no trunk buffer stands in the
fence. The registers of ``u_gated`` hang only on the region's gate, wherever
they are placed, since no other sink of the port's net lies in the fence. After the tree is built, every other
branch gets BUFx4 delay buffers at the hub until its port registers arrive
with the latest branch. A gate that hangs on a branch net comes below that
net's own tree and below those delay buffers, which put the east staging
registers about 140 ps after the target. A gate whose registers come more
than 15 ps late is therefore fed from the trunk net that brings them closest
to the target, through a tap buffer beside that net's driver and a chain of
repeaters, found as for the macro taps below.
Last, every leaf whose registers still come more than 15 ps early gets a
chain of delay buffers in front of them, at the middle of the leaf, whose
last buffer is a BUFx8 that drives the leaf as the tree builder's leaf
buffers do. Standing at the leaf's first register and ending in a BUFx4,
such chains left 301 clock pins slower than 60 ps at TT after routing
(99.8 ps at worst, run of 3bf689c), and another 75 hung on the builder's long
leaves. On the placement of c9fa98a, the regrouping leaves 182 clock pins
slower than 60 ps at the slow corner on the placement estimate and 14 slower
than 80 ps, against 467 and 121 without it (record fill-registers-trial,
clock tree stage only). After routing, 22 of 6,889 clock pins are slower than
60 ps at TT, the worst at 67.2 ps, against 221 and 119.6 ps without it (run of
a391020). On the placement of the
clock-tree trial, the ``clk`` registers then arrive at 414 ps on average at
the slow corner and 263 ps at the fast corner, and every register on a
``req_*``, ``fill_*`` or ``res_*`` path is within 19 ps of that mean at the
slow corner, against the limit of 47 ps (5% of the period). These figures are
placement estimates. On the routed run of 98e90f9, sign-off reads a mean of
391 ps at the slow corner, and 2 of its 1,553 port registers, both east
staging registers, lie beyond the limit.

The derate of 5% applies to the whole insertion delay, less the part that
launch and capture share. On the worst read-data path of that run the read
and merge registers arrive within 1 ps of each other, but the capture clock
is read early by 55 ps, of which the common part of the tree gives back
36 ps.

The macros have a 50 ps input hold in their typical-only model, 55 ps with
the 10% derate applied to that model. Each macro gets a tap buffer and a
chain of repeaters of its own, hung on the tree net that brings its clock pin
50 ps ahead of the mean arrival of the registers that drive its address and
control. Write data comes from the staging registers, whose clock is the
same, so the same lead covers its hold. The read registers capture 20 to 60 ps
after their macro's clock, which leaves the read path its full period less
the lead, and the read data needs no delay cells for hold. These figures rest
on the typical-only macro model and are estimates.

``fclk`` serves only the AHB registers in the north strip. The crossings
between the clocks are as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Signal
     - Direction
     - Crossing
   * - ``CONFIG.GATHER_EN``
     - fclk to clk
     - Two-flop synchronizer, quasi-static
   * - Fault, power and BIST status
     - clk to fclk
     - Handshake
   * - BIST START, ``FAULT_STATUS`` clear
     - fclk to clk
     - Handshake
   * - ``pwr_down_req``
     - async to clk
     - Two-flop synchronizer
   * - ``rst_n``, ``frst_n``
     - async to both
     - Reset synchronizers in each domain, and for the AHB registers a
       two-flop synchronizer after them on each clock

A reset synchronizer's output falls at any point of a cycle, so flops fed
from it directly can take the reset one edge apart. In ``vgu_ahb_regs`` each
reset is therefore taken at an edge of each clock by a further two-flop
synchronizer (``u_bus_reset_sync`` on ``fclk`` and ``u_status_reset_sync`` on
``clk``, each for both resets) before it reaches the AHB slave, the status and
the handshakes. These resets drive ``hreadyout``, the address-phase registers
and the write commit, ``CONFIG``, the status view on ``fclk``, the fault
status on ``clk`` and both halves of every handshake. No transfer or
handshake event can then come from a reset that some of these flops have
taken and others have not. The status snapshot on ``clk`` has no reset and
changes only at a snapshot event, so it never changes while the ``fclk`` side
takes it. Each handshake is reset from both sides, so a reset of one domain
alone leaves no handshake half done. Every crossing path is constrained to
one core period, the specification's maximum delay of 943 ps.

The unit has three modes. ``func`` runs both clocks with VDDG on, ``func_off``
has VDDG switched off with the region's clock stopped, and ``shift`` runs
scan shift with both clocks at 10 ns.

Floorplan
=========

Outline
-------

The cell area is estimated at 5,500 um2, and the eight macros of 33.25 by
46.8 um take 12,449 um2. At the specification's 48% utilization, with cells
and macros counted over the core, the core is (5,500 + 12,449) / 0.48, about
37,400 um2. A rectangle 1.5 times as tall as wide then measures about 158 um
wide and 237 um tall. The first synthesis will replace the cell estimate, and
the outline follows from it by the same rule.

Columns
-------

The data flow runs from west to east. Requests and fills enter at the west
edge, the region in the middle reads both macro columns, and results leave at
the east edge. The first synthesis gave 7,041 um2 of cells, so with an
allowance of 8% for repair and the scan flip-flops the core is 170.10 by
255.15 um.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Column, west to east
     - Width
     - Contents
   * - West macro column
     - 33.25 um
     - Banks 0 and 1, four macros stacked from the south edge, flush with the
       west edge
   * - West channel
     - 20 um
     - Bank port select, BIST comparators, fill input and staging registers,
       address clamps, fill port buffers
   * - VDDG region
     - 63.4 um
     - ``u_gated``, fenced, from the south edge to 50 um above the macro
       columns
   * - East channel
     - 20 um
     - Bank port select, BIST comparators, east staging register and address
       clamps of banks 2 and 3
   * - East macro column
     - 33.25 um
     - Banks 2 and 3, four macros stacked, flush with the east edge

The macro columns are flush with the core's west and east edges, since rows
under 14 um beside a macro get no tap cells. A macro column is four macros
tall, 187.2 um. The region reaches 50 um above the columns' top, to 237.3 um,
and the north strip above it is 17.8 um tall. The region's north part holds
the request buffer, the sorter, the scheduler and the completion stage, near
the request and result pins, so that the crossbar and the read-data register
keep the region's rows beside the columns. The VDD area over each column's
top (53 by 68 um) and the north strip hold the AHB registers, the BIST
controller, the power controller, the result output register, the region's
clock gate and the test logic.

The region first ended at the columns' top, where it held about two thirds of
the logic in 27% of the core, while the north strip of 170 by 68 um stayed
nearly empty. The wiring budget below shows what that cost. The extension
keeps the region's top edge halfway between two bump rows, so the bump rows
stay where they were.

The channels were first 12 um wide. At that width, with half of each channel
kept free in front of the macro pins, the bank, fill and result logic was
placed in the north strip, and the path from the fill input register into the
scheduler missed setup by 68 ps. At 20 um it fits beside its macros.

Pins and macros
---------------

Fills are on the west edge along the west column, requests on the west edge
above the column's top, results on the east edge above the east column's top,
and the AHB slave, power control, test, clocks and resets on the north edge.
All three data interfaces use M6.

The macro pins lie on M4 along one side of the macro. Every macro's pins face
the region. The west column is mirrored (MY), so its pins face east, and the
east column is placed unmirrored (R0), so its pins face west. Within a column,
macros may be flipped in pairs about the horizontal axis (MX, or R180 in the
west column) so that the read-data pin groups of two macros meet at one
height.

Channels
--------

Each macro's 256 ``rd_out`` pins use every M4 track across 12.3 um, and so do
its 256 ``wd_in`` pins. The wires from these groups cross the channel on M4,
and no supply via stack from M8 can land on a rail in those rows. Channel rows
facing the pin groups therefore hold no cells. The channel logic sits in the
gaps between the groups and beside the address and control pins. The two
groups take 24.6 um of each macro's 46.8 um, so about 89 um of the 187.2 um
channel height can hold cells, about 800 um2 in each channel. The first
placement run checks the channel logic against that. The staging registers
of each column are moved into its channel after global placement, at the
height where the placer left them, because the fill input register drives
both sets and the placer left some of the east ones in the west channel.
Those that the placer left above the columns' top are spread over the
channel's height by bit.
Each fill input register is then put on the west channel's west side at its
pin's height, and legalization moves those in front of a pin group to the
nearest free row. Global placement had left 171 of them in the north strip,
far from their pins, and in the release 1.0 build 14 fill inputs missed setup
by up to 31.6 ps and a fill input register had the slowest clock pin (67.2 ps
at TT).

Routing layers
--------------

Signals use M1 to M7, and power uses M8 and M9. The macros block M1 to M4. M7
is vertical and M8 carries power, so M6 is the only layer that can carry a
horizontal bus over a macro column, and every west-to-east wire over a column
or across the region is on M6. At the 64 nm pitch of M6 a column height of
187.2 um gives about 2,900 tracks.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Span
     - Bus
     - M6 tracks
   * - Over the west column
     - Fills
     - 522
   * - Above the west column's top
     - Requests
     - 268
   * - Above the east column's top
     - Results
     - 540, one track each
   * - Across the region
     - Fill bus to the east channel
     - 522

The read data (2,048 bits) does not cross a column, because the pins face the
region. Requests and results no longer cross a column, since their pins lie
above the columns' top. The fill bus crosses the region to the east channel
without buffers, about 60 um, because nothing always-on can be placed in the
region. No track range is reserved for it: the router picks its layers, and
the wiring budget counts it at every cut that it crosses.

Wiring budget
-------------

Every read-data wire crosses a channel and the region's edge, and the
crossbar's selects and joins cross the region in both directions, so the
region's cuts decide whether the block routes. The wiring budget counts, at
fixed cuts, the tracks of each signal layer that cross the cut, the tracks
that the grid, the macros and the pins take, and the signal nets that cross
it. The target is at most 70% of the free tracks of any layer at any cut,
which leaves the detailed router room to bend around pins and vias. You get
the budget of any database of the flow with

.. code-block:: sh

   make wiring-budget BUDGET_DATABASE=path/to/database.odb

It reads the routed wires where the database has them and the global route's
guides otherwise, so floorplan variants can be judged after global routing.
The cuts are found from the floorplan: horizontal ones at the middle of every
SRAM's ``rd_out`` and ``wd_in`` pin groups and at the columns' top, across
both channels and the region, and vertical ones at the columns' inner edges,
at the region's west and east edges and on its centre line. A track counts as
blocked where a supply shape, a macro obstruction or a pin, grown by its
spacing and half a wire, covers it next to the cut.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Cut
     - Buses that cross it
   * - Column inner edge
     - Read data 1,024 (``rd_out`` of two banks), write data 1,024
       (``wd_in``), addresses and controls. Over the west column on M6, the
       fills (522).
   * - Region west edge
     - Read data 1,024 into the read-data register, the fill bus (512 data
       bits with bank and row) to the east channel, the bank reads of banks 0
       and 1, the region's clock
   * - Region centre
     - The joins of the west and east slices (4,096 partial bits reduce to
       512), the crossbar's selects (64 ``bank_select`` and 256
       ``word_select`` bits, decoded in each of the 8 slices), the fill bus
   * - Region east edge
     - Read data 1,024, the fill bus, the bank reads of banks 2 and 3, the
       results to the clamps
   * - Horizontal cuts
     - Read data between each pin group and its registers, each slice's
       selects, the join of the lower and upper pin heights, each channel's
       write data, the clock tree

The grid's stacks are what the region loses most to. Each stack drops from M8
to a rail with two cuts on most via layers, and its pads block 5 to 7 tracks
of M3, M5 and M7 over the column's full height, since a column holds a stack
on every rail of its net. In a row its pads take 1 or 2 M4 tracks and 3 M6
tracks, because the M6 pad is wide enough to need 0.072 um of spacing. In the
release 1.0 build, the rail-end stacks of VDDG and VSS stood at the same x at
both of the region's edges, a stack on every rail 0.27 um apart, and the
channels' rail-end stacks stood 0.8 um outside them. Each edge then left 439
of 2,928 M6 tracks free, while global routing, which does not see a wall of
small pads, counted all of them.

.. list-table:: Vertical cuts of the release 1.0 build, whole height
   :header-rows: 1
   :widths: 22 10 14 18 18 18

   * - Cut
     - Layer
     - Free tracks
     - Use, global route
     - Use, routed
     - Over 70%
   * - Region west edge
     - M4
     - 2,605
     - 47.8%
     - 59.2%
     - beside bank 1 low, routed (71.8%)
   * - Region west edge
     - M6
     - 439
     - 127.6%
     - 60.4%
     - whole cut, global route
   * - Region centre
     - M4
     - 3,904
     - 51.9%
     - 63.5%
     - beside bank 1 low, routed (74.2%)
   * - Region east edge
     - M6
     - 437
     - 122.4%
     - 69.6%
     - whole cut, global route

No horizontal cut is over 70% as a whole or in any of its three parts. The
busiest is the region at the upper ``rd_out`` height of banks 0 and 2, where
the routed wires use 67.8% of M5. The figures come from ``make
wiring-budget`` on the release build's ``5_1_grt.odb`` and ``6_final.odb``.
The router's residue sits at the region's west edge, at x 59 to 62 um
beside the first stack columns inside the region.

The floorplan and grid were changed where the budget points:

* The region reaches 50 um above the columns' top, so that the request
  buffer, sorter, scheduler and completion stage leave the crossbar's rows.
* A channel's VSS rail gets no stack at the end that faces the region and is
  joined on M1 and M2 to the region's VSS rail in the same row instead. A
  channel's VDD rail keeps its end stack there, in the rows whose M6 tracks
  the region's VDDG end stacks block already. VSS ends its rails' stacks
  1.08 um further in than the power nets, and VDDG allows 11 um between
  stacks. No column at the region's edges then holds stacks on every rail,
  and the VDDG column that the 9.5 um rule had put at 59.05 um goes. From
  0c56999 to df01dfb the channels' rails had no end stack and no join at the
  region's edges, and the routed run of b8ec91a read 4.42% of drop on VSS
  and 2.60% on VDD at buffers on those rail ends.
* Each fill input register sits at its pin's height in the west channel, so
  the fill bus starts at the column's edge instead of in the north strip.
* Rails that reach the core's west or east edge above the columns end their
  stacks 1.5 um (VDD) and 2.58 um (VSS) in, so that a request or result
  pin's M6 wire can change layer before the first pad.
* Repair buffers that legalisation carries out of the region go back in at
  the mean position of the cells that they connect. Taken back at the
  region's edge, they had drawn the crossing wires to the edge and back.

The global route of df01dfb uses 26.7% and 23.0% of the free M6 tracks at
the region's west and east edges and 16.7% in front of the result pins, and
no cut is over 70% (record region-buffers-grt). That grid had no stacks at
the core's west and east edges and none at the channels' rail ends that face
the region. The rules above for those ends came after it, once the routed
run of b8ec91a had measured the drop, and have been placed (global placement
converges without inflation, every supply passes its grid check) but not
yet routed.

Pair flipping stays: without it each macro's read group has its own height,
but the lower and upper joins of each slot bit would then run 47 um up the
region on both sides, about 1,024 more wires across the horizontal cuts
between a bank's two macros, whose M3 and M5 already carry 50% to 66%.

Power grid and bumps
--------------------

M8 and M9 carry the straps, with stacked vias down to the rails and to the
SRAM pins. VDD covers everything but the region, VDDG covers the region, and
VSS is joined in metal across the boundary: the region's VSS straps meet the
core's on M9 at the region's north edge and on M8 at its west and east edges.
M9 straps are 4 um wide, with a VSS and a power strap in every 9.12 um, and
every rail and every SRAM supply pin has an M8 strap of its own net along it.
The sizes are derived under Power grid derivation.

Bumps lie on a 50 um grid, aligned so that one bump column runs down the
region's centre, with the region's north edge halfway between two rows. Every
bump over the region is VDDG, and elsewhere VDD and VSS alternate in a
checkerboard. On the 170.10 by 255.15 um core this gives 4 VDD, 5 VDDG and
6 VSS bumps. Sign-off feeds each net only at its bumps, at one point on the
pad's centre line on each M9 strap of the net that the bump's 16 um pad covers
for at least half its width. The feed points are written from the floorplan by
``make bumps`` into the sign-off configuration.

Scan
====

Every flip-flop but those of the reset synchronizers is a scan flip-flop
(``SDFH``), swapped in after the floorplan. The chains are stitched by
location in the placement stage, before legalization. Each chain holds
registers of one power domain and one clock. The flip-flops of a group are cut
into vertical stripes of equal count, one chain to a stripe, and a chain takes
the flip-flops of one clock gate after another. A chain therefore changes
clock branch only a few times, and each such hop needs hold buffers in shift
mode. No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Domain and clock
     - Scan flip-flops
     - Chains
     - Ports
   * - VDDG, ``clk``
     - 4,563
     - 9 of 507
     - ``scan_in[8:0]``, ``scan_out[8:0]``
   * - VDD, ``clk``
     - 2,253
     - 5 of 450 or 451
     - ``scan_in[13:9]``, ``scan_out[13:9]``
   * - VDD, ``fclk``
     - 71
     - 1
     - ``scan_in[14]``, ``scan_out[14]``

A chain holds at most 510 flip-flops, which lets the region's flip-flops fit
in nine chains and keeps the 15 scan ports of the pin plan. The scan outputs
of the VDDG chains pass an AND clamp on ``iso_n``, which is open in
``test_mode``, and the other chains leave through a buffer. The ports of the
``fclk`` chain are timed against ``fclk``, the others against ``clk``. In
``shift`` mode ``scan_en`` and ``test_mode`` are held at 1, ``rst_n`` and
``frst_n`` are held released, and both clocks run at 10 ns. Since
``test_mode`` bypasses the reset synchronizers, each reset reaches the
registers of both clocks directly, and a reset that moved during shift would
clear the chains. The two-flop synchronizers that take the resets into the AHB
registers are not bypassed. They are scan flip-flops, so in test mode those
registers take their resets from the chains. Each scan flip-flop has only an inverting output, so a chain of
L flip-flops returns its input L cycles later, inverted when L is odd.

Budgets
=======

Stage timing
------------

All budgets are at the slow corner (SS, 0.63 V, 100 C). A stage of 943 ps
loses the 30 ps setup uncertainty and about 45 ps of derate (5% on a path of
about 900 ps), so about 870 ps is usable.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Path
     - Budget
     - Derivation
   * - Pick loop
     - about 650 ps
     - Clock to output, 16-bit find-first in each bank, the last-pick test
       across four banks, the load of the next gather and the stall enable to
       about 600 flip-flops. About 220 ps remain.
   * - Pick register to macro address
     - under 600 ps
     - 870 ps less the macro setup of 55 ps and the 50 ps early macro clock
       leaves 765 ps. The 165 ps kept back cover the typical-only macro model.
       Estimate.
   * - Macro clock to read-data register
     - under 450 ps
     - Includes the 218 ps access time, 240 ps derated. The early macro clock
       adds 50 ps to the window. Estimate.
   * - Read-data register through crossbar to merge register
     - under 800 ps
     - 64:1 select with up to 190 um of vertical span, the height of a macro
       column. This is the binding path, with about 70 ps left.

Repair margins
--------------

The flow repairs on estimated parasitics, and each margin covers what the
estimate misses on the routed design. Slew and capacitance are repaired to
75% and 80% of their limits, because the routed read-data nets into the
crossbar came out up to 28% slower than the placement estimate (408 ps
against 320 ps at the slow corner on c611dfc). After global routing, and
after that repair, the wire resistance and capacitance of M2 to M7 are
scaled by 1.2 for timing repair only. On the routed run of 98e90f9
sign-off's extraction read 13% more wire capacitance than the global
route's estimate over all nets, 17 to 26% more on nets above 10 fF and 24%
more on the crossbar's nets. Between the two, the
worst read-data path lost 114 ps, 31 ps of it on one select net of 27 loads.
With the scale applied to slew repair as well, repair after global routing
added about 1,100 buffers more to the region (run of 3968117).
Slew and capacitance are repaired once more at the end of the global
routing step, on the plain estimate, since legalising the timing repair's
buffers moves cells that the first repair had served.
Setup is repaired with 10 ps to spare and hold with 5 ps inside the block.
The flow's constraints give every port 15 ps of hold margin on top, because
with none ``scan_in`` missed hold at the fast corner by 12.9 ps after routing.
Hold repair may use the kit's hold cells (HB1xp67 to HB4xp67), which the
platform's list of cells not to use bars with every ``*xp*`` cell, and only
hold repair: an HB4xp67 gives about 30 ps at FF for 1.4 times the area of a
BUFx2, and the clock tree stage of 3bf689c needed 1,045 hold cells where it
had put in 3,159 BUFx2 before, most of them on the fill and request inputs
in the west channel (runs/hold-cells-trial.rst).

Ports
-----

The internal budget is the period less the specification's external delay
and the uncertainty. The input paths also leave room for the derate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - External delay
     - Internal budget
   * - Request port to request buffer
     - 425 ps
     - about 445 ps
   * - ``req_ready`` to port
     - 425 ps
     - about 490 ps
   * - Fill port to fill input register
     - 520 ps
     - about 350 ps
   * - ``fill_ready`` to port
     - 520 ps
     - about 390 ps
   * - Result output register to port
     - 380 ps
     - about 530 ps
   * - AHB, each way (``fclk``, 2.5 ns)
     - 1.25 ns
     - about 1.2 ns

The port registers sit near their pins: the fill input register in the west
channel at its pin's height, the result output register over the east
column's top, and the request buffer head in the region's north part, about
53 um from the request pins across the VDD area over the west column's top. Every other port, such as
``pwr_down_ack``, has half its clock's period outside the unit.

Cells
-----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells at synthesis (estimate)
   * - Crossbar, 512 output bits of 64:1
     - 18,000
   * - Read-data register
     - 2,300
   * - Decode and sorter (120 line comparators)
     - 4,000
   * - Scheduler
     - 1,000
   * - Merge, completion, result output
     - 3,000
   * - Request path
     - 600
   * - Fill path
     - 2,000
   * - Bank port select
     - 2,500
   * - BIST
     - 3,500
   * - AHB registers, crossings, power controller
     - 1,500
   * - Clamps
     - 600
   * - Total
     - 39,000

The clock tree, hold fixing and repair add about a quarter, which brings the
unit to about 50,000 cells.

Power and IR drop
-----------------

The specification limits static IR drop to 3% on VDD and on VDDG at 1.25
times peak draw. Static drop scales with current, so the limit at peak draw
is 3% / 1.25 = 2.4%. The unit is hardened flat, so its grid takes the whole
limit.

Each macro counts 4 mW when it is accessed in every cycle. With all eight
accessed in every cycle the macros draw 32 mW on VDD, and the logic's own
power on both rails comes from the power analysis of the final netlist.

The power analysis takes the higher-draw window of two in the sustained run.
The first has back-to-back four-bank gathers with no fills. The second has
four-bank gathers with fills in every free bank cycle. In the second window a
fill takes a bank every other cycle and the gather waits for it, so gathers
run at about half rate, and that window alone would sign IR off below peak.
The sustained run fails unless every cycle of the first window reads all four
banks.

Power grid derivation
---------------------

The grid is sized so that the static drop at peak draw stays within 2.4% of
the 0.7 V that sign-off's IR analysis uses, 16.8 mV, on each of VDD, VDDG and
VSS. Every net is fed only at its bumps. All resistances here are sign-off's:
0.401 ohm per square on M8 and M9, 0.487 on M4, 0.832 on M2 and 1.268 on M1,
and per cut 17.2 ohm on V2 and V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7
and 6.3 ohm on V8.

The currents come from the power analysis of the routed design in the
fill-free window, 100.2 mW in all. Sign-off adds the configured 4 mW to the
3.3 mW that the SRAM's Liberty view gives, so each SRAM counts 7.3 mW.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 58

   * - Rail
     - Power
     - Current
     - Where it is drawn
   * - VDD
     - 67.9 mW
     - 97.0 mA
     - The eight SRAMs 83.8 mA (10.5 mA each), the channels 9.2 mA, the
       north strip 3.9 mA
   * - VDDG
     - 32.3 mW
     - 46.2 mA
     - 60% of it within 8 um of the region's west and east edges, in the
       read-data registers
   * - VSS
     - \-
     - 143.2 mA
     - The return of both

Each of the four VDD bumps beside the macro columns serves half a column,
about 23 mA, and the upper two also serve the logic over the columns' top and
the north strip, about 25 mA each. The VDDG bumps carry 9.2 mA on average,
and the four over the columns' height about 11.3 mA each, since the
read-data registers beside the columns draw 60% of the region's current. The VSS bumps carry 24 mA on average, and the two
in the middle row about 28 mA, since the return of half the region reaches
them through the channels. Each bump is fed on the two M9 straps of its net
under its pad.

M9 is the only north-south supply layer and M8 the only east-west one, so
each net needs a large share of both.

.. list-table::
   :header-rows: 1
   :widths: 10 44 20 26

   * - Layer
     - Straps
     - Share of the layer for each net
     - Sheet resistance of each net
   * - M9
     - 4.0 um wide, VSS and power alternating, 0.56 um apart, a pair every
       9.12 um
     - 44%
     - 0.91 ohm/sq north-south
   * - M8
     - 0.2 um along every rail, 0.3 um along every SRAM supply pin, on the
       net below
     - 37% over rows, 39% over SRAMs
     - 1.08 and 1.03 ohm/sq east-west

A net's rails lie 0.54 um apart and its SRAM pins 0.768 um apart. The M8
straps leave 0.07 um between nets over the rows and 0.084 um over the SRAMs,
and a wider strap would cover the other net's via stacks. The M9 pitch is a
fifteenth of the 136.85 um between the two macro columns' centre lines, so
that in both columns a VSS and a power strap stand 2.28 um either side of
every SRAM's centre line. The deck's M9 width check flags straps wider than
4 um, and the technology LEF gives M9 no maximum width. Note that the deck's
text for that rule gives 2 um.

.. list-table::
   :header-rows: 1
   :widths: 18 50 16 16

   * - Stack
     - Where
     - Cuts
     - Resistance
   * - Rail (M2) to M8
     - At every crossing with an M9 strap of its net, near each rail end
       (0.3 um in, 1.38 um for VSS, 1.5 and 2.58 um at the core's west and
       east edges) where the nearest is over 2 um away, but not at a channel
       VSS rail's end that faces the region, which is joined to the region's
       rail, and at most 9.5 um apart elsewhere (11 um on VDDG)
     - 2, 2, 2, 1, 2, 2 on V2 to V7
     - 43 ohm
   * - M8 to M9
     - At every stack under a full M9 strap
     - 60 in two rows
     - 0.1 ohm
   * - SRAM pin (M4) to M8
     - Five side by side at the middle of every pin, and one at every
       crossing with an M9 strap of its net
     - 2, 1, 2, 2 on V4 to V7
     - 26 ohm each

The stacks' cuts stand on a 114 nm pitch, which leaves the V6 and V7 cuts 82 nm
apart (45 nm needed) and the V8 cuts 74 nm apart (57 nm needed). Sign-off's
IR analysis puts an SRAM's current at the middle of each of its supply pins.
An M4 pin 0.096 um wide has 5.1 ohm per um, so the five stacks at the middle
take the current straight up to the pin's M8 strap (1.34 ohm per um), which
carries it 2.28 um to the nearest M9 strap of its net.

The stacks that the grid script adds beside pdngen's own copy pdngen's vias
and also the fill boxes that pdngen draws over a stack's M5 and M6 pads.
Without them the pads of V4 and V5 cross on M5, and those of V5 and V6 on
M6, and the deck flags each crossing as a bend: the release 1.0 build had
3,509 M5.AUX.3 and 3,515 M6.AUX.3 markers in sign-off's sampled windows, all
on added stacks. An added stack also moves along its rail until its pads keep
0.25 um from every port pin, because stacks on the die's top rail shorted
five north pins to VDD in that build.

Each net's budget is taken at its worst place. Spreading at a bump is
I / 2 pi times the sheet resistance (about 1 ohm/sq) times ln(16 / 4), for the
current leaving two 4 um feed squares and spreading across the 16 um pad.

.. list-table::
   :header-rows: 1
   :widths: 14 64 22

   * - Net
     - Segment
     - Expected drop
   * - VDD
     - Spreading at the bump, 23 mA
     - 5.1 mV
   * -
     - M9 south to the bank 0 and bank 2 low SRAMs, whose centres lie 39 um
       south of the bump row: 20 um of VDD M9 over the column and channel
       (0.020 ohm/um), 11.7 mA over the 7.6 um to the SRAM, then the SRAM's
       10.5 mA over its 46.8 um
     - 6.7 mV
   * -
     - SRAM pin to M9, 0.17 mA a pin through 5.2, 2.3 and 0.1 ohm
     - 1.3 mV
   * -
     - Total
     - 13.1 mV, 1.87%
   * - VDDG
     - Spreading at a middle-row bump, 11.3 mA: the read-data registers
       draw 60% of the region's current beside the columns, so the four
       bumps over the columns' height carry more than the one above them
     - 2.5 mV
   * -
     - M8 from the bump column to the region's edge: 21.1 mA over 187 um of
       height, carried 24 um at 1.08 ohm/sq
     - 2.9 mV
   * -
     - Rail and stacks at the edge, where the cells draw 12 uA/um2 (6.5 uA
       per um of rail): the rail between stacks 11 um apart 2.8 mV, a stack
       carrying 72 uA 3.1 mV
     - 5.9 mV
   * -
     - Total
     - 11.3 mV, 1.61%
   * - VSS
     - Spreading at a middle-row bump, 28 mA
     - 6.2 mV
   * -
     - M8 from the region's west edge to the pad's edge, 10 um, carrying
       half the region's return and the channel's, 27 mA, over the 100 um
       between VSS bumps in a column
     - 2.9 mV
   * -
     - Rail and stacks at the region's edge: VSS keeps 9.5 um between
       stacks, and its rail-end stacks stand 1.38 um in, which adds under
       0.2 mV on the last 1.38 um of rail
     - 4.8 mV
   * -
     - Total
     - 13.9 mV, 1.99%

Sign-off's IR check on the routed design of c611dfc with this grid in place
of its own (run power-grid-rework, 6n) reads 13.0 mV (1.85%) on VDD at the
bank 2 low SRAM, 8.5 mV (1.21%) on VDDG and 14.5 mV (2.07%) on VSS, at the
region's west edge level with the middle VSS bumps. VSS reads 0.6 mV above its
budget, because the west column's SRAM return meets the region's in the
channel on its way to the same bump, which the budget leaves out. Stacks at
most 4.6 um apart near the region's edges took VDDG to 7.9 mV and VSS to
13.8 mV (run 6), but they stand in the block's busiest routing and are left
out. The routed run of 98e90f9, with this grid built by the flow, reads
1.85% on VDD, 1.20% on VDDG and 2.16% on VSS at 101.2 mW.

Both windows of the sustained run were analysed (DR-15), on the grid of run 6
with the closer edge stacks. The window with fills
draws less in all, since the gathers wait for the fills, but more on VDD, and
its VDDG drop is the higher of the two because its activity sits elsewhere in
the region. Both are within the limit.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Window
     - Power
     - VDD
     - VDDG
     - VDD drop
     - VDDG drop
     - VSS drop
   * - Four-bank gathers, no fills (934 to 1,400 ns)
     - 100.2 mW
     - 67.9 mW
     - 32.3 mW
     - 1.85%
     - 1.13%
     - 1.98%
   * - Four-bank gathers with fills (1,420 to 2,327 ns)
     - 90.8 mW
     - 69.4 mW
     - 21.5 mW
     - 1.84%
     - 1.22%
     - 1.84%

The window is chosen by the ``power_window`` entry of ``[vars]`` in the
sign-off configuration, ``nofill`` by default, and
``-D power_window=fill`` selects the other. ``make signoff`` runs the power and IR checks a
second time in the window with fills. On the routed design of 08a6443 with the grid of 8050851 (run
reset-repairs-routed) the window without fills gives the worse figure on
every rail: 1.84% on VDD, 1.08% on VDDG and 1.75% on VSS at 96.9 mW, against
1.83%, 0.70% and 1.52% at 88.8 mW with fills.

Verification
============

The reference model and this specification come before the RTL. The
self-checking testbench is written from the interface and compares every
result with the reference model. The reference model treats every line as
unknown after ``rst_n`` and after any BIST run, and the testbench fills every
line before it reads it, so the zeros that a passing BIST run leaves are not
checked. The runs are selected with ``+test``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Contents
   * - ``workload``
     - Sustained run. Distinct-bank gathers measure throughput and latency,
       then the two power windows.
   * - ``random``
     - Random gathers and fills over changing pools of lines, with the latency
       bound checked. It runs with seeds 1 and 2, and the second run adds
       ``+mix`` for GATHER_EN changes, power cycles and a BIST run under
       traffic.
   * - ``conflict``
     - Several lines in one bank, alone and behind other gathers, and a
       random stream rich in such conflicts
   * - ``fault``
     - Zero masks, faults on the first active element and on masked-off
       elements
   * - ``order``
     - Fills and gathers on one line in every relative order, and a fill to
       each bank in the cycle after a request, with back-to-back requests
   * - ``ahb``
     - Register access, reset values and crossings
   * - ``bist``
     - BIST during fills with VDDG off, during gathers, and started with VDDG
       already off
   * - ``power``
     - Power-down, fill, power-up, gather sequences, a power-down in each
       cycle of a gather's life, and request changes during a sequence
   * - ``reset``
     - Each reset alone and both together, in mid-traffic and at the minimum
       length, with an access in the first cycle after each
   * - ``reset_random``
     - Resets of random kind and length from random traffic states, some
       during a power-down

Own scripts cover the scan shift through every chain, the four-state
isolation check on the final netlist and the four-state reset check.

Model checking
--------------

Two Murphi models check the protocols with ``rumur``, and ``make model`` runs
both. Each model also has mutants, broken versions that the target must see
fail.

The messages model follows the messages between the unit and its neighbours.
These are requests and results with the restart of a gather, fills, the BIST
START and status crossing, ``pwr_down_req`` and ``pwr_down_ack``, and both
resets. It holds two gathers of two elements, two tag values, a request
buffer of two and one fill in flight, and it checks that every gather can
still end from every state. It leaves out ``CONFIG.GATHER_EN``, the pipeline
timing, line contents and AHB transfers other than the START write and the
status read.

The scheduler model follows the request buffer, the decode register, the
pick, the fill input and staging registers and the bank write edge by edge,
on two banks, two rows and gathers of two elements. It checks the data that
each element sees, result order, that no bank is written and read at one
edge, progress, and that a gather under the latency condition never stalls.
It leaves out element faults, 64-bit mode, the stages after the read edge,
power-down, BIST and reset.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Model
     - States
     - Run time, two threads
   * - Messages
     - 5,257,750
     - 100 s
   * - Scheduler
     - 112,335
     - 12 s

Neither model finds a counterexample to this specification and the
interface.

RTL freeze
==========

The RTL was frozen at commit 1dfda5e. The one change since then is 08a6443,
which repairs the AHB slave and the status crossings (DR-31 to DR-34 in the
design review), and it is the last change to ``rtl/`` and the macro model in
``sim/``. On it the runs of the testbench together cover every line and
branch of the RTL (coverage in CI on ce6eebc). They catch all 30 mutants and
19 of the 20 control mutants, counting the BIST bench with a faulty macro,
and 29 and 16 with the main testbench alone (sign-off's mutants check on
20d99be). The survivor, the first stage of the ``frst_n`` synchronizer in the
``clk`` domain stuck at 1, cannot be told apart at the ports. Coverage and
mutants run in CI. Every change to the RTL needs a reason from a report, a
review or a failing test, and its commit states that reason.

Figures from runs
=================

The first synthesis gave 54,762 cells with ``SLOTS`` = 16. After the
crossbar was split into one partial select per macro, synthesis gives 53,210
cells, of which the crossbar holds 27,008. The core that 48% utilization
gives from the first synthesis, with an allowance for repair and scan, is
170.10 by 255.15 um, and the latest placement reaches 46.1% with 57,551
cells. The channels are 20 um wide, because the bank, fill and result logic
did not fit beside its macros at 12 um, and the region is 63.4 um wide.

The sustained run gives 16 elements per cycle for distinct-bank gathers and a
latency of 8 cycles.

The region is placed at its own utilization. Placement blockages on the
channel spans, outside the region, count against its free area, so the
global placer raises the region's target density from ``PLACE_DENSITY``
(0.55) to 0.81 and puts no filler cells there, and the crossbar spreads over
the region's full height at 0.40 to 0.55 of the row area. Without the
blockages, at 0.72, the placer put 2,364 um2 of fillers in the region, left
its top and bottom 20 um nearly empty and packed the crossbar between them at
0.55 to 0.70. Detailed routing then left 10,828 violations after seven passes
on 3bf689c, 71% of them in the region between x 60 and 90 um, and 1,059 after
fifteen passes on c9fa98a with the region spread, with the same VIA12
landing; after seven passes the counts were 10,828 and 3,787. With the
regrouped clock leaves, a391020 left 1,130. The residue lies where the west
column's read data enters the read registers (69% in two tiles at x 60 to
70 um, y 50 to 70 um on a391020), and the hottest tile also holds the
``word_select`` registers and the roots of the crossbar's select trees.
Moving those registers to the middle of their slices (b75e7be) left twice
as many violations after six passes, and the move was taken back.

After routing, a391020 misses setup by 31.6 ps at the slow corner on 27
endpoints (fill inputs and read-data paths into the merge register) and hold
by 7.4 ps at the fast corner on 15 endpoints. The sustained run's fill-free
window draws 96.9 mW, and the static drop is 1.85% on VDD, 1.17% on VDDG and
2.10% on VSS. The final database holds 55,141 placed cells at 46.8%
utilization. Release 1.0 (2d4fee9) keeps the routed design of a391020 and
gives the same figures. These figures come from the run records
signoff-fourth-routed, signoff-fifth-routed, signoff-sixth-routed,
select-move-routed and release-1.0 in the runs folder.

The routed counts above came from databases that had lost the router's
patches. The route of a391020 with its patches kept counts 1,124 routing rule
violations, 7,147 drc markers (7,024 of them bends on the grid's added
stacks) and 69 lvs shorts. With the region 50 um above the columns and the
pins above them, the first global route (f333a56) has no overflow but misses
setup by 44.7 ps and hold by 14.9 ps on the merge register, which global
placement had drawn to the north part. These come from the records
route-patches-kept, grid-stack-faults and region-north-grt.

The misses came from repair buffers that were taken back into the fence at
its edge, not from the merge register's height. With each such buffer at the
mean position of the cells that it connects, the global route of b8ec91a has
no overflow and misses setup by 6.9 ps and hold by 7.7 ps on one endpoint
each, and the region's west and east edges use 26.6% and 22.5% of their free
M6 tracks (record region-buffers-grt). Routed, b8ec91a left 9 router
violations after fourteen passes, all on the clock trunk, and sign-off found
no short or open, 4 drc markers, setup met at every corner and one fill
input 6.1 to 17.0 ps short of hold. Its static drop reached 4.42% on VSS and
2.60% on VDD at channel rail ends that had no stack, against the 2.4% that
the block may take (record region-buffers-routed). The detailed router's
peak memory on that run was 47.6 GB at 12 threads, all that the machine
has, so run detailed routing with nothing else beside it.

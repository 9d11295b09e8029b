Design specification
====================

Ieperlee-ACK is the receive acknowledgment coalescer of an 800 Gb/s RDMA NIC.
It is built in ASAP7 as a top level, ``ack_coalescer``, that holds four
copies of one hardened partition, ``ack_slice``. One layout of each level
serves two speed grades, with a core clock of 1.125 GHz or 1.25 GHz (see
`Corners and modes`_). Each slice keeps the receive state of 1,024 flows in
four state banks (``fakeram_256x64``) and runs a 256-slot timer wheel in one
``fakeram7_256x32``, so the block contains 20 SRAM macros. Everything that you
can see at the ports and registers is defined in the Interface specification.
This document describes how the block is built to meet it.

Overview
--------

A descriptor enters the top's input register on the south edge. The
dispatcher decodes its slice and bank and sends it to the slice once that
bank has a credit. Every wire between the top and a slice is registered at
both ends, so both links across the slice boundary use credits instead of a
ready signal. On the way to and from a slice, a descriptor or an event passes
plain register stages, called stations. The inner slices have one spine
station on each link, and the outer slices a spine station and a corridor
station.

In the slice, the descriptor waits in the ingress queue of its bank. Each
bank has its own read-modify-write pipeline. The queue head addresses the
SRAM, the read data is registered beside the macro, the update stage applies
the per-flow rules and the result is written back. Write-back forwarding
lets back-to-back descriptors of one flow see each other. An update can send
one record, which goes to the slice's event queue and from there, through
the stations, to the event arbiter in the top. The arbiter takes one record
per cycle from the four slices in round-robin order into the record output
register on the north edge.

Flows that owe a coalesced ACK are armed. Each slice marks armed flows by
timer group in its wheel. A timer group is the 32 flows of a slice that share
``flow[11:7]``, which are eight entries in each of its four banks. The
scanner reads the wheel slot of the slice's current tick and issues a timer
operation for every armed flow of each marked group. A timer operation enters
the bank's pipeline like a descriptor and sees the same forwarding.

Slice instances
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
     - Stations on each link
   * - ``u_slice0``
     - Outer west
     - R0
     - 2 (spine, corridor)
   * - ``u_slice1``
     - Inner west
     - R0
     - 1 (spine)
   * - ``u_slice2``
     - Inner east
     - Mirrored about the spine (MY)
     - 1 (spine)
   * - ``u_slice3``
     - Outer east
     - Mirrored about the spine (MY)
     - 2 (spine, corridor)

Units of the top
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Descriptor input register
     - Registers ``desc_valid`` and ``desc_data`` at the south edge
   * - Dispatcher
     - Decodes slice and bank, keeps one credit counter per bank (16 in all, each starting at ``QUEUE_DEPTH``) and sends at most one descriptor per cycle from its output register
   * - Stations
     - Register stages on every wire of the slice links (descriptors, events, credits, configuration, tick and reset)
   * - Event arbiter
     - Holds an event buffer of ``EVT_DEPTH`` entries per slice, returns ``evt_credit`` and grants the slices in round-robin order
   * - Record output register
     - Drives ``rec_valid`` and ``rec_data`` at the north edge
   * - Record counters
     - Count the records of each kind and slice on ``clk`` when they are transferred
   * - Register block
     - AXI4-Lite slave on ``clk_reg`` with the registers and the read path of the counters
   * - Tick generator
     - Counts ``TICK_PERIOD`` on ``clk`` and sends ``tick`` to the slices
   * - Clock wrapper
     - Holds the ``clk_reg`` divider: the flip-flop on ``clk_reg_phase`` and the clock gate
   * - Reset pipeline
     - Registers ``rst_n`` and carries it to the slices through the stations

Units of the slice
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Input register
     - Registers the descriptor link at the slice boundary
   * - Ingress queues
     - One per bank, ``QUEUE_DEPTH`` entries each, returning one ``desc_credit`` pulse per freed entry
   * - Bank pipelines
     - One per bank, with the arrival or timer select, SRAM read, read data register, update with forwarding and write-back
   * - State banks
     - Four ``fakeram_256x64`` macros behind the SRAM wrapper, one 64-bit entry per flow
   * - Armed map
     - 1,024 flip-flops, one per flow, read by the scanner
   * - Tick unit
     - Counts ticks received and not yet scanned, holds the current tick and the sampled ACK delay
   * - Arm merge register
     - Collects the groups armed during one tick, 32 bits
   * - Timer wheel
     - One ``fakeram7_256x32`` macro, one slot per tick value, one bit per timer group
   * - Scanner
     - Reads and clears the slot of the current tick and issues timer operations
   * - Event queue
     - Merges the banks' records, ``QUEUE_DEPTH`` entries, and feeds the output register
   * - State fill
     - After a reset, writes zero to every bank entry and wheel slot and then raises ``desc_open``

A bank entry holds the expected PSN (24 bits), the unacknowledged bytes (20),
the ECN mark count (8), the due tick (8) and the flags (4). The forwarding
into the update stage is a 12-bit flow compare and a 64-bit select from every
older update whose write is not yet readable from the SRAM, and it takes one
cycle. A bank issues a descriptor or timer operation only when the event
queue has room for every update already in flight, so no update waits on the
event queue.

Ticks and the wheel
~~~~~~~~~~~~~~~~~~~

When a slice's current tick advances, the slice samples ``ACK_DELAY`` into
its tick unit, so every arm made during one tick targets the same slot. Arms
collect in the arm merge register, which is written to the wheel with one
read-modify-write per tick, before the scanner reads that slot. The scanner
clears the slot that it reads and lets the current tick advance only after
it has issued every operation of that slot. The update stage of a timer
operation tests whether the flow is still armed and due. Only then does it
send the ACK, disarm the flow, clear the unacknowledged bytes and write the
entry back. A descriptor that finds its flow armed and due sends the
coalesced ACK in its own update, so flows that keep receiving need no timer
operation.

Latency
-------

The table counts the register stages from the descriptor input register to
the record output register. The queue head drives the SRAM address through
the arrival and timer select, so the macro's own input register is the
address stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Outer slices (cycles)
     - Inner slices (cycles)
   * - Top input register, dispatcher register
     - 2
     - 2
   * - Stations toward the slice
     - 2
     - 1
   * - Slice input register, ingress queue
     - 2
     - 2
   * - SRAM read (macro input register, read data register)
     - 2
     - 2
   * - Update
     - 1
     - 1
   * - Event queue, slice output register
     - 2
     - 2
   * - Stations toward the top
     - 2
     - 1
   * - Event arbiter and record output register
     - 1
     - 1
   * - Total (limit 15)
     - 14
     - 12

The event buffers in the arbiter are bypassed when empty, so they add no
cycle without contention.

Throughput
----------

With flows spread evenly over the 16 banks, the dispatcher sends one
descriptor per cycle and each bank sees one descriptor every 16 cycles on
average. When every descriptor falls in one bank, that bank takes one per two
cycles, because the read and the write of each update share the macro's
single port. A full bank holds back the descriptors behind its head at the
dispatcher, which keeps them in order.

Descriptors have priority at a bank. A timer operation takes a cycle in
which its bank's ingress queue is empty, and after waiting 2,048 cycles it
takes the next cycle by force. The
scanner keeps one waiting timer operation per bank and restarts its wait when
the operation issues, so two forced operations in one bank are at least
2,048 cycles apart. A forced operation costs one SRAM cycle for the read, and
a second for the write-back when it sends an ACK. The single-bank bound
follows from that.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Bank cycles in a window of 1,000 cycles
     - 1,000
   * - Forced operations in the window, at most
     - 1
   * - Cycles that the forced operation takes, at most
     - 2
   * - Cycles left for descriptors
     - 998
   * - Descriptors at two cycles each
     - 499

The testbench reports the sustained rates in descriptors per 1,000 cycles,
and the block must reach these floors:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Figure
     - Floor
   * - Flows spread evenly over all banks
     - ``bench_spread_per_kcycle``
     - 999
   * - Every flow in one bank, timer operations pending
     - ``bench_bank_per_kcycle``
     - 499

Clocks and resets
-----------------

``clk`` enters at the middle of the south edge. ``clk_reg`` is ``clk``
behind one clock gate in the top's clock wrapper (``u_clk_div``). A
flip-flop on ``clk`` samples ``clk_reg_phase`` at every edge, and the gate's
enable is its inverse, so the gate passes every second rising edge of
``clk``. Its test enable is tied low, so ``clk_reg`` also runs at half the
clock in scan shift. The generated clock is defined on the gate's output
with edges 1, 2 and 5 of ``clk``: it rises on the same ``clk`` edges as the
master's clock and stays high for half a ``clk`` period. Neither reset
reaches the flip-flop and it is not scanned, so ``clk_reg`` runs through
both resets and in shift mode. The phase rule for ``clk_reg_phase`` is given
in the Interface specification, section Clocks.

The two clocks are synchronous, and every path between them is timed as a
single-cycle path of ``clk``. The design has no asynchronous clock, no
multicycle path and no false path in the sign-off's constraints. The
layout flow alone gives ``scan_en`` a multicycle budget, as section Scan
enable timing explains. The record counters count on ``clk`` and
are read by the register block as a synchronous transfer, because a
one-cycle record strobe on ``clk`` can fall between two ``clk_reg`` edges.

Both resets are synchronous and active low. The reset pipeline carries
``rst_n`` to the slices. The top's own logic stays in reset until events that the slices sent before their reset have reached
the top and been dropped. ``s_axi_aresetn`` resets the register block alone.
The register block is never reset by ``rst_n``, so AXI4-Lite transfers that
it has accepted complete across a core reset. After a core reset the state
fill of each slice writes zero to all 256 entries of every bank and to every
wheel slot in 256 cycles, and ``desc_ready`` stays low until the fill of all
four slices has ended. The minimum reset lengths and what each reset clears
are given in the Interface specification, section Resets.

Floorplan
---------

The block is a strip of about 5:1 that sits between the receive parser to
the south and the transmit engine to the north. The four slices stand in a
row, two on each side of a central spine, with each pair mirrored about it.
East-west corridors above and below the slice row carry the top's buses and
clock trunk. Coordinates are in um from the die's south-west corner, as built at RTL
freeze (see `Outline at RTL freeze`_). The corridors are rounded to whole
rows, so the die is 121.23 um tall.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - Die
     - 0 to 602
     - 0 to 121.2
     -
   * - South corridor
     - 0 to 602
     - 0 to 10.5
     - Descriptor links, clock trunk, outer stations
   * - Slice row
     - 2 to 600
     - 10.5 to 110.5
     -
   * - North corridor
     - 0 to 602
     - 110.5 to 121.2
     - Event links, outer stations
   * - ``u_slice0``
     - 2 to 136
     - Slice row
     -
   * - ``u_slice1``
     - 146 to 280
     - Slice row
     -
   * - Spine
     - 280 to 322
     - 0 to 121.2
     - Dispatcher, arbiter, register block, counters, tick generator, clock wrapper, spine stations
   * - ``u_slice2``
     - 322 to 456
     - Slice row
     -
   * - ``u_slice3``
     - 466 to 600
     - Slice row
     -

The channels between the inner and the outer slices are 10 um wide and hold
no cells. The top routes only on M7 over a slice, and M7 is vertical, so
every east-west wire of the top runs in a corridor on M2 to M6.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - South, within the spine's span
   * - ``clk``, ``clk_reg_phase``, ``rst_n``
     - South, at the middle
   * - ``rec_valid``, ``rec_data``, ``rec_ready``
     - North, within the spine's span
   * - ``s_axi_*``, ``s_axi_aresetn``
     - West
   * - ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0 to 7 and 16
     - West
   * - ``scan_in`` and ``scan_out`` of chains 8 to 15
     - East

Slice arrangement
~~~~~~~~~~~~~~~~~

The slice is drawn for the west side, with the spine to the east. Banks 0
and 1 stand in a column against the west edge of the core with their pins
facing east (MY), and banks 2 and 3 in a column against the east edge with
their pins facing west (R0). In each column one bank stands against the
south edge of the core and the other against the north edge. The wheel
stands against the north edge between the columns, clear of the event link
pins. The pipelines, queues,
armed map and scanner fill the middle, and each bank's read data register
sits at its macro's pins.

The slice pins lie on the north edge (event link) and the south edge
(descriptor link, credits, configuration, tick, scan, reset), between 20 and
60 um from the spine-facing end. The clock pin is at the middle of the south
edge, which mirroring maps onto itself, so one slice clock tree serves both
orientations.

Sizes and margins
-----------------

The slice outline is sized from the planned 26,000 cells at about 0.16 um2 a
cell, scan flip-flops included, at 54% of the row area. The row area is the
core less the macros and their 1 um halos. Each macro stands against one or
two core edges, so a halo is counted only on the sides that face rows. The
core margin is 0.5 um on every side.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Standard cells
     - 26,000 x 0.16 um2
     - 4,160 um2
   * - Row area needed at 54%
     - 4,160 / 0.54
     - 7,704 um2
   * - Bank macros
     - 4 x 16.72 x 42
     - 2,808.96 um2
   * - Wheel macro
     - 8.36 x 42
     - 351.12 um2
   * - Bank halos (two sides each)
     - 4 x (17.72 x 43 - 16.72 x 42)
     - 238.88 um2
   * - Wheel halo (three sides)
     - 10.36 x 43 - 8.36 x 42
     - 94.36 um2
   * - Core of a 124 x 92 um slice
     - 123 x 91
     - 11,193 um2
   * - Row area
     - 11,193 - 2,808.96 - 351.12 - 238.88 - 94.36
     - 7,699.68 um2
   * - Utilization
     - 4,160 / 7,699.68
     - 54.0%
   * - Height of a bank column
     - 42 + 42 + 2 halos, against a 91 um core
     - 86 um, 5 um of rows between the banks

The 1 um halo is set in the floorplan. The flow's default macro halo would not
let two banks stack in the slice.

The spine holds the top's own 14,000 cells at the same utilization, with room
for the bus fan-out, the clock delay cells and the boundary hold buffers.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Top's own cells
     - 14,000 x 0.16 um2
     - 2,240 um2
   * - Area needed at 54%
     - 2,240 / 0.54
     - 4,148 um2
   * - Width needed over the die height
     - 4,148 / 113
     - 36.7 um
   * - Spine width chosen
     -
     - 42 um
   * - Spine utilization before growth
     - 2,240 / (42 x 113)
     - 47.2%
   * - After 24% growth from scan netlist to routing
     - 47.2% x 1.24
     - 58.5%

The die follows from the slices, the spine and the corridors.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Die width
     - 2 + 4 x 124 + 2 x 10 + 42 + 2
     - 562 um
   * - Die height
     - 10.5 + 92 + 10.5
     - 113 um
   * - Aspect ratio
     - 562 / 113
     - 4.97
   * - Horizontal tracks in a corridor (M4 and M6)
     - 10.5 / 0.048 + 10.5 / 0.064
     - 218 + 164 = 382
   * - South corridor wires past an inner slice
     - 53 descriptor + 4 credit + 1 open + 1 tick + 36 configuration + 1 reset + 1 scan enable + 8 scan returns
     - 105, 27% of the tracks
   * - North corridor wires past an inner slice
     - 1 valid + 62 data + 1 credit
     - 64, 17% of the tracks
   * - Plain channel between slices (limit 12 um)
     -
     - 10 um

The slices route on M1 to M6. The top routes signals up to M7 and uses M8
and M9 for its supply mesh.

Clock tree
----------

The top's tree runs from the clock pin along the south corridor to the four
slice clock pins and into the spine. It delays the inner slices' clock pins
to match the outer ones. The delay is set from each slice's insertion delay
in its timing view, so that the flip-flops of all four slices are clocked
together. ``clk_reg`` has its own tree from the divider's clock gate to the
register block and chain 16.

The trunk has one driver for each slice clock pin and one tap for each group
of the top's registers: the spine, the four corridor stations and the
divider's gate, which stands at the middle beside its tap. Each tap carries
a chain of delay cells (LVT ``BUFx2``) in front of its driver, so that the
driver, not a delay cell, drives the tree below. The clock stage sizes the
chains at SS, where the limits are judged, on the global routes, and builds
the trees below the taps as early as they can be, without delaying a tree
to spare hold buffers. ``clk_reg``'s registers are balanced 15 ps after the
spine's on the mean of SS and FF, because the divider's tap is a chain of
delay cells that is relatively faster at FF than the spine's tree. The
offset gives the port paths into ``clk_reg`` that much more setup, such as
the path from ``rst_n`` into the ``STATUS`` read data, and costs the paths
from ``clk`` into the register block that much hold. After
detailed routing the taps stand up to 56 ps apart (run SO6), so the top's ECO stage
measures them again on the extracted wires: first it adds or removes whole
delay cells (17 to 22 ps each), routes the change and extracts again; then it
swaps cells for their SLVT or RVT twins, which have the same footprint and
need no new wires. Each slice's trunk driver takes the twin that brings the
four slices closest together, and each chain's cells change twin while that
brings the group nearer the slices' flip-flops. In run SO6 the slices came
within 0.8 ps of each other, and the groups stood 6.1 ps before to 1.7 ps
after the slices' flip-flops; no group's first swap read nearer, for a
reason not yet found, so the groups kept their whole-cell balance.

From release 2.0 the groups are balanced 6 ps after the slices' mean
flip-flop rather than on it. A slice's flip-flops spread about 31 ps at SS,
most of it after their mean, so with the groups on the mean the top's
earliest registers set the flat flip-flop skew (35.8 ps in build F7, 30.0 ps
with the lag in build F8). The top's tree also aims its leaves at a slew of
37.5 ps, release 1.4's figure, because the tree builder's own aim follows the
period: at 800 ps its 33.1 ps took 24 more ``BUFx16f`` into the top's tree
and the top's clock network power to 7.57 mW at 1.25 GHz, against 7.40 mW
with the slower leaves (builds F5 and F7).

In a slice, each clock gate is moved to the middle of its flip-flops before
the tree is built, since placement leaves a gate on the edge of their box
nearest its enable logic. The tree builder's skew limit in the slice is
55 ps: the builder keeps 41 to 44 ps of the limit back for legalization and
routing, and under that it splits its leaves to balance the tree to a few
ps, which took a third more buffers and about 25 ps more insertion delay.

In a slice, the tree builder would put the SRAM clock pins on a separate
macro tree. The slice flow disconnects them before the tree is built and
hangs them on the register tree afterwards through their gates, each
ahead of the registers that take its read data. A macro's gate takes its
clock two buffers above the leaf of those registers, and the threshold
voltage of the buffer copy that drives the macro's clock pin trims the lead
toward 35 ps at SS (about 25 ps at FF). The macro view asks 50 ps of hold at
every input and corner, and the lead covers it, so the macro inputs need no
hold buffer. The read data gain the lead, and the address, write data and
enables lose it, with 75 ps or more of setup left at SS. The clock buffers
are LVT and the clock nets run on M5 and M6, because an RVT tree does not
meet the insertion delay below.

The slice's scan chains are stitched by location in global placement and
ordered again once the tree is built: each chain keeps its flip-flops and
ends, and its hops are chosen by their predicted hold need at FF, which
counts the clock path that the two flip-flops share, with no more than a
tenth more chain wire. A hop between two clock branches that part high in
the tree loses most of the reconvergence credit and needs about 12 ps of
hold, against 4 ps within one gate's branch.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Top tree, clock pin to the farthest slice clock pin
     - 200 ps
   * - Slice tree, clock pin to any flip-flop or SRAM clock pin
     - 270 ps
   * - Insertion delay on ``clk``, to every flip-flop and SRAM clock pin
     - 595 ps
   * - Insertion delay on ``clk_reg``
     - 714 ps
   * - Skew in each clock domain, measured flat
     - 100 ps
   * - SRAM clock pin against its chosen lead, at SS
     - 10 ps
   * - Hold buffers
     - under 10% of cell area

The two tree budgets add to 470 ps. That leaves 125 ps to the ``clk``
insertion limit, of which the 5% late derate takes about 24 ps. The
clock tree runs report the insertion delay for each slice instance and each
macro class at the SS and FF corners.

Inside the slice, the tree builder balances the clock gates against the free
flip-flops, and its topology moves with small changes of placement. One
step after it keeps what hold repair costs stable: since release 1.4 the four
register stage gates of each bank (operation, read, update and previous-word)
hang from one tree net, because data passes between their flip-flops every
cycle and paths between gates on different branches lose their
reconvergence credit. The tree builder, however, balanced each gate against
the depth of its own subtree, and the gates of one bank arrive up to 40 ps
apart for that reason, so the move must not undo it. From release 2.0 the
clock stage does three things for each bank:

#. It takes the net of the bank's earliest gate at SS, among the nets that
   no other bank's gates hang from, and moves the other gates onto it.
#. It resizes that net's driver to ``BUFx12f_ASAP7_75t_L`` where the tree
   left a smaller buffer, since the tree sized it for the gates that the net
   had before the move.
#. It puts a delay buffer in front of each gate that the move made early by
   6 ps or more, sized by trial from a short list of ``BUFx2`` to
   ``BUFx6f`` cells, so that the gate gets back its own arrival. Two buffers
   at most go in front of a gate. The gates still share the net above the
   buffers, whose own delay is all that the data paths between them lose of
   their credit.

The release 2.0 builds show why each step is there. Release 1.4 took the
net whose gates arrived nearest their mean. In build F1 that net kept a
``BUFx4`` for bank 0's four gates (slew 43 ps, 50 ps of delay), and the
bank's update stage was clocked 25 to 30 ps after the other banks, which
took the flat flip-flop skew to 48.7 ps and the ``clk`` insertion to
402.4 ps, against bounds of 35 ps and 400 ps. In build F3, with the driver
resized, the same rule put banks 0 and 1 on one leaf with eight gates (skew
53.9 ps, insertion 413.8 ps). In build F4 each bank took its earliest free
net, and the previous write-back stage of bank 0, whose subtree has one
level, ran 39 ps early (skew 47.9 ps). In build F5 the delay buffers went in
front of two gates of bank 0, the slice's flip-flops span 30.8 ps at SS, and
the flat flip-flop skew is 34.7 ps with a ``clk`` insertion of 394.2 ps.

Clock gates
-----------

Release 1.2 gates the clocks of the SRAMs and of the registers that load on
a condition, because their clock pins set the clock network power: each
SRAM's view charges a fixed energy on every clock edge, enabled or not.
Every gate is an ``ack_clock_gate`` (an ICGx1) with ``scan_en`` on its test
enable, so that shift clocks every register and macro.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Enable
   * - SRAM, each of the 20
     - 1 each
     - the term that drives the macro's chip enable
   * - Bank operation stage (``s1_op``)
     - 1 per bank
     - ``issue``
   * - Bank read stage, the read data apart
     - 1 per bank
     - ``s1_valid``
   * - Bank update stage (``wb_data``, ``wb_armed``, ``ev_q``)
     - 1 per bank
     - ``s2_valid``
   * - Bank previous write-back (``prev_data``, ``prev_armed``)
     - 1 per bank
     - ``wb_write``
   * - Armed map, words of 32 entries
     - 8 per bank
     - a write to the word
   * - Descriptor and event station data
     - 1 per station, 12
     - the station's valid bit
   * - Register block configuration registers
     - 1 per register, 4
     - reset, or an accepted write to the register
   * - Ingress and event queue entries (since release 1.0)
     - 1 per entry, 110 per slice
     - a push to the entry

A slice has 163 gates and the top 16. Each bank's read-data register stays
on the free clock beside its macro with its load enable, because it is the
register that the SRAM's clock lead is set against. The configuration
stations stay on the free clock, because their bit 0 is ``tick`` and a
threshold or ACK delay must reach the slices within 8 cycles of its write.
Valid bits, counters and every register that must see reset in one cycle
stay on the free clock. The data of a gated station holds while its valid is
low, and no unit reads it then.

An SRAM's gate cannot drive the macro's 25 fF clock pin. The slice flow
takes each SRAM's clock pin and its gate off the tree before the tree is
built, then places the gate beside the macro ahead of a copy of the leaf
buffer that clocks most of the macro's read-data registers, and clocks the
gate from the tree net three buffers above that leaf. Gate and copy stand
for two of those buffers, so the macro leads its registers by about two
levels. The clock stage, and the slice's ECO stage again on the extracted
wires, give each copy the threshold-voltage twin that brings the lead
nearest 35 ps at SS (section Clock tree).

At the top, the tree builder does not balance a branch behind a gate. The
clock stage raises each gate up its tap's tree, one buffer at a time, until
its flip-flops come before the free ones of their group, and then puts
whole delay cells in front of the gate. Where a corridor's gate reaches its
tap and is still late, the tap's few free flip-flops get the delay cells
instead. The ECO stage balances the gates again on the extracted wires, by
whole cells before the taps and by threshold-voltage swaps after routing.
The top's scan chains take the flip-flops behind one gate together into one
chain, because each scan hop between a gated and a free branch needs about
one hold buffer.

Timing budgets
--------------

The port budgets of the top are fixed limits, the same in picoseconds at
both speed grades. Each budget is the share of the cycle that the outside
uses, counted from the mean clock arrival at the block's port registers, as
the sign-off measures it. Minimum delays are 0. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loads 10 fF. The block's share is the period less
the budget and the setup uncertainty, so the faster grade takes its shorter
cycle from the block's share alone.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input and output budget
     - Block's share at 888.9 ps
     - Block's share at 800 ps
   * - Descriptor
     - ``desc_*``
     - ``clk``
     - 360 ps
     - 503.9 ps
     - 415 ps
   * - Record
     - ``rec_*``
     - ``clk``
     - 400 ps
     - 463.9 ps
     - 375 ps
   * - AXI4-Lite
     - ``s_axi_*``
     - ``clk_reg``
     - 800 ps
     - 952.8 ps
     - 775 ps
   * - Others (``clk_reg_phase``, ``rst_n``, scan)
     -
     - Own clock
     - Half the period
     - 419.5 ps in ``func``, 4,975 ps in ``shift``
     - 375 ps in ``func``, 4,975 ps in ``shift``

A path between two registers of the block has the period less the setup
uncertainty: 800 ps less 25 ps, which leaves 775 ps at 1.25 GHz (863.9 ps at
1.125 GHz). The late derates eat into the 775 ps. Every cell and net delay
of the path counts 5% late, and the delays of the SRAM macros count 10% late,
because their views are typical only. Every timing figure on a path through
a macro is therefore an estimate.

The slice has port budgets of its own, against the mean clock arrival at its
port registers. Every path across the slice boundary runs from a register on
one side to a register on the other, with only wire and buffers between
them. The budgets are set again at 800 ps from flat timing of the routed
levels, for each group of pins:

* The setup budget is the top-side share of the group's worst flat path
  plus 50 ps, rounded up to 10 ps.
* The setup budget must also leave the slice's own worst path through the
  group its slack, so 800 ps less 25 ps, the budget and the slice's own path
  must not be negative.
* The hold budgets keep release 1.4's rule and values: the earliest arrival
  (or, for an output, the top's hold need) less 20 ps, in steps of 10 ps, and
  never above 0.

The event link's ``evt_valid`` and ``evt_data`` leave through different
paths on both sides of the boundary, so each has a budget of its own. In
build F1 the flat share is 358.9 ps for ``evt_valid`` and 169.5 ps for
``evt_data``. Build G1, the trial build of release 2.0, gave these budgets
from its flat timing at 800 ps:

.. list-table:: Slice budgets in ``func``, build F1
   :header-rows: 1

   * - Group
     - Ports
     - Flat top-side share
     - Setup budget
     - Hold budget
   * - ``desc_in``
     - ``desc_valid``, ``desc_data``
     - 224.0 ps
     - 280 ps
     - 0 ps
   * - ``desc_out``
     - ``desc_credit``, ``desc_open``
     - 125.6 ps
     - 180 ps
     - -30 ps
   * - ``evt_in``
     - ``evt_credit``
     - 396.2 ps
     - 450 ps
     - 0 ps
   * - ``evt_valid_out``
     - ``evt_valid``
     - 358.9 ps
     - 410 ps
     - -40 ps
   * - ``evt_data_out``
     - ``evt_data``
     - 169.5 ps
     - 220 ps
     - -40 ps
   * - ``cfg_in``
     - ``cfg_*``
     - 270.4 ps
     - 330 ps
     - 0 ps
   * - ``tick_in``
     - ``tick``
     - 256.5 ps
     - 310 ps
     - 0 ps
   * - ``rst_n_in``
     - ``rst_n``
     - 288.0 ps
     - 340 ps
     - 0 ps
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - none, since ``scan_en`` is held low
     - 450 ps
     - -10 ps

The same budgets, in picoseconds, serve the 1.125 GHz grade, where the slice
has 88.9 ps more of each cycle. The Integration notes, section Slice budgets,
give each group's budget with its slack alone and flat.

Hold from the spine stations into the inner slices is close to zero at the
FF corner, because the inner slices are clocked late to match the outer
ones. Hold repair covers it. Flat timing reads hold inside a slice a few
picoseconds worse than the slice's own run does, so the slice flow must keep
a hold margin for that.

Scan enable timing
------------------

Both sign-off modes hold ``scan_en`` by case analysis, low in ``func`` and
high in ``shift``, so neither times its buffer trees. The layout flow leaves
``scan_en`` free, so that hold repair also sees the shift paths, and gives its
paths 6 ``clk`` cycles of setup, with hold checked at the launching edge as
for any path. The flow builds at 800 ps, so the budget is 4.8 ns (it was
5.3 ns at 888.9 ps). Without this multicycle budget the tree that reaches
every scan flip-flop and clock gate of the die would have to settle within
one functional cycle, which it does not need to do in use.

The budget is safe because of the integration rule of the Integration
notes, section Scan: ``scan_en`` is held low in functional mode and changes
only while the clock runs at the shift period of 10 ns. Its input budget is
that of the other core ports, half the period: 5 ns of the 10 ns shift
period, counted from the mean clock arrival at the port registers. A change
of ``scan_en`` must therefore reach every enable within the other 5 ns less
the setup uncertainty (4.975 ns), and the flow's 4.8 ns bound is no looser
than that. Hold on ``scan_en`` is the ordinary same-edge check, which no
multicycle budget relaxes.

``make check-scan-enable``, part of ``make checks``, times ``scan_en`` with
the case analysis removed, flat on the extracted routed levels, to every
flip-flop's SE pin and every clock gate's test enable. The figures below
are the record of releases 1.1 and 1.2, whose budget was 5.3 ns. On the
layouts of release 2.0 (build F5) the worst setup slack against the 4.8 ns
budget is +1,880.2 ps (``u_slice3``, at an event queue entry) and +2,950.7 ps
at the top, the worst hold slack at FF +85.9 ps, and every enable is reached
(3,995 at the top and 8,958 in each slice). In run SO8 the worst
setup slack against the shift period was +3,307.9 ps at the top (at a
station's clock gate) and +3,802.9 ps in the slices, and the worst hold
slack at FF +121.6 ps. In run SO6 it gave these worst slacks:

.. list-table::
   :header-rows: 1

   * - Check
     - ``ack_coalescer``'s own enables
     - Enables in the slices
   * - Setup at SS, shift period 10 ns
     - +3,437.2 ps
     - +3,800.1 to +4,351.8 ps
   * - Setup at SS, 6 ``clk`` cycles
     - +3,326.1 ps
     - +3,689.0 to +4,240.7 ps
   * - Hold at FF
     - +45.6 ps
     - +118.8 to +372.6 ps
   * - Enables reached
     - 3,971 of 3,971
     - 8,889 of 8,889 in each slice

The worst path runs from the port to a flip-flop of the top's event spine in
about 1.44 ns at SS, through four hold buffers at the port and a chain of
rebuffers along the spine. The check fails on a negative slack and on an
enable that no path reaches, and ``make test-checks`` shows it failing on a
shift period of 1 ns.

Power
-----

The slice grid has M1 rails, M5 and M6 straps, and straps that cross the
macros' M4 supply pins. Its supply pins are its M6 straps. The top has its
mesh on M8 and M9, with M7 vias down to the slices' M6 straps and to the
spine's rails. The top's supply pins are its M9 straps, which the chip's grid
feeds over their whole length.

The static IR drop limit of 3% per rail is split between the levels, because
their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - IR drop limit
   * - ``ack_slice``
     - 1%
   * - ``ack_coalescer`` (top grid only)
     - 2%
   * - Total per rail
     - 3%

The analysis takes 5 mW for each ``fakeram_256x64`` and 3 mW for each
``fakeram7_256x32``, which is 23 mW of macro power per slice and 92 mW for the
block. The SRAM macros have only a typical timing view and no power model of
their own, so every power and IR drop figure, and every timing figure on a
path through a macro, is an estimate.

Scan
----

Every flip-flop except the ``clk_reg`` divider's is scanned, every clock
gate but the divider's takes ``scan_en`` on its test enable, and every reset
is synchronous. A slice has eight chains. The top has 17:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Route
   * - 0 to 7
     - ``clk``
     - From the west edge through ``u_slice0`` and ``u_slice1``
   * - 8 to 15
     - ``clk``
     - From the east edge through ``u_slice3`` and ``u_slice2``
   * - 16
     - ``clk_reg``
     - The register domain, from and to the west edge

The spine's flip-flops on ``clk`` are spread over chains 0 to 15. No chain
crosses between ``clk`` and ``clk_reg``. Clock gates take ``scan_en`` on
their test enable.

Outline at RTL freeze
---------------------

The sizes above are the plan's, from its cell estimates. Trial synthesis of
the slice gave 22,505 cells at ``QUEUE_DEPTH`` 16, 24,867 at 20, 25,917 at 22
and 27,496 at 24, so the depth is frozen at 22, nearest the planned 26,000
cells. The frozen netlists and the outlines that 54% slice utilization gives
are these (runs S4, T7 and the sign-off runs in Runs):

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen figure
   * - ``QUEUE_DEPTH``
     - 22
   * - Slice cells at synthesis
     - 25,912 (8,779 flip-flops)
   * - Top cells of its own at synthesis
     - 12,023 (3,972 flip-flops), against the planned 14,000
   * - Slice standard-cell area with scan flip-flops and taps
     - 5,182 um2
   * - Slice row area needed at 54%
     - 5,182 / 0.54 = 9,596 um2
   * - Slice outline
     - 134 x 100 um (row area 9,584 um2, 54.1% at the floorplan)
   * - Die
     - 2 + 4 x 134 + 2 x 10 + 42 + 2 = 602 um by 10.53 + 100 + 10.7 = 121.2 um
   * - Aspect ratio
     - 602 / 121.2 = 4.97

One RTL change was made after freeze. The ingress queues and the event
queue read their heads with a 5-bit pointer into 22 entries, so pointer
values past 21 read outside the array and left the read unknown. The
equivalence check of the placed slice then ended without an answer. Both
heads are now read as an AND-OR over the entries, which is defined for every
pointer value. The slice has 25,774 cells at synthesis after the change, and
its placed netlist is proved equal to the RTL in seconds (run R1 in Runs).
The outlines did not change.

The slice is 8 um taller than planned so that the die keeps its 5:1 shape at
the larger cell count. The spine keeps its planned 42 um for fewer top cells
than planned, so it is less full (46.5% placed, 48.9% routed).

Cells as placed
---------------

The requirements' 118,000 cells as placed are the synthesized design, four
slices of about 26,000 cells and a top of about 14,000. Scan flip-flops take
the place of synthesized flip-flops one for one, so scan adds no cells. The
figure that compares with the 118,000 is therefore the synthesized logic as
placed, 114,014 cells in runs SO3 and SO4, 113,990 in run SO6 (release 1.1),
whose clock trees and repair removed a few more synthesized buffers, and
110,824 in run SO8 (release 1.2), whose clock gates replace the load
multiplexers of the gated registers. The layout adds clock trees, timing repair,
hold buffers and the scan-enable trees to it. Taps and fill are counted
apart. ``make cell-classes`` counts the placed cells of each level by class.

.. include:: generated/cell_classes.rst

The earlier layouts (B5 with C2) held 23,902 hold buffers, 20,779 of them on
scan inputs, because the chains joined flip-flops behind different clock
gates. The chains are now stitched by clock gate (run R2 in Runs), which
brought the hold buffers to 6,868 and the cells outside taps and fill from
about 154,000 to 137,140 (run SO3). The top's ECO stage added 34 hold
buffers in run SO4: 6,902 and 137,174. Release 1.1's shorter clock
distribution (run SO6, which the table above counts) brought the clock tree
cells from 4,381 to 2,923 and the hold buffers to 6,721 by this count, most of
the drop at the top, where paths from ``clk`` into the register block had
needed them (Runs, section Clock distribution). Release 1.2 (run SO8, which
the table above now counts) has 3,295 clock tree cells and 6,239 hold
buffers by this count (Runs, section Release 1.2). The scan-enable trees serve 8,779 scan flip-flops
in a slice and 3,971 in the top, about one buffer for 17 flip-flops. Only
the hold buffers and the clock trees were traced to their cause. The repair
buffers and the scan-enable trees were not analyzed further.

Spare cells
-----------

Both levels carry spare cells, so that a later change of function can be
made in the metal layers alone. A spare group holds 21 cells and a tie cell,
all RVT like most logic cells at both levels, and all of drives that the
flow allows:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use in an ECO
   * - ``INVx1``
     - 2
     - inversion, and the select of the multiplexer
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - small logic
   * - ``NAND3x1``, ``NOR3x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - 1 each
     - small logic
   * - ``AO22x1``
     - 1
     - a multiplexer with one inverter, since the library has no MUX2
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - a gate with the drive of a buffer
   * - ``BUFx2``, ``BUFx4``
     - 2 each
     - a long ECO net, or hold padding, since an ECO adds and resizes no cell
   * - ``SDFHx1``
     - 1
     - a state bit
   * - ``TIELOx1``
     - 1
     - holds every input of the group low

The slice has 16 groups: one at each bank's update stage and one at its read
stage, two at the timer wheel's scanner, one at the descriptor queues, one at
the event queue, two at the record output and two at the configuration
registers. The top has 8: two each at the register block, the dispatcher,
the event arbiter and the middle of the spine stations. The global placement
stage makes them after placement. It finds each unit's registers by name,
cuts a unit with two groups into halves along its longer side, and puts
each group in three rows around the centroid, where detailed placement
legalizes it. The placement and final stages report each group's distance
from its centroid in ``reports/3_place.spares.rpt`` and
``reports/6_final.spares.rpt``, and fail beyond 5 um.

A centroid that falls on a macro or its halo is moved to the macro's nearest
side, 4 um out from the macro, which leaves room for the halo and half a
group. The distance check then counts from the moved point. Rows are cut at
the macro halos, so a group takes only rows that run under its point. At
800 ps the west half of the timer wheel's registers straddles the wheel
macro, and its centroid lay on the macro. Without the move that group ended
6.7 um from its centroid and failed the check. With the move, its point lies
7.8 um from the centroid, off the macro, and the furthest cell of the group
is 2.3 um from the point (build F1).

Every combinational input is tied low, and the combinational spares and
their tie net are ``dont_touch``, so that timing repair neither uses nor
removes them. The spare flip-flop is a scan flip-flop on the free clock with
its data input tied low. It is made before stitching, so that it joins the
chain that passes it, and before the clock tree, which takes it as an
ordinary sink. It is not ``dont_touch``, because the tree builder refuses a
``dont_touch`` sink. An ECO that needs a state bit rewires only its data
input and output. Spares, their ties and the fill around them belong to the
base layers.

.. list-table:: Spare cells in run SO14
   :header-rows: 1

   * - Level
     - Groups
     - Cells with ties
     - Area (um2)
     - Cells without spares
     - Row utilization with and without spares
   * - ``ack_slice``
     - 16
     - 352
     - 39.4
     - 24,448 synthesized, 28,061 placed outside taps and fill
     - 56.0% and 55.6%
   * - ``ack_coalescer``
     - 8
     - 176
     - 19.7
     - 13,488 synthesized, 16,823 placed outside taps and fill
     - spine 48.4% and 48.0%, since all eight groups lie in the spine

The size figures of the requirements are compared without the spares. The
spare flip-flops add 16 sinks to each slice's clock tree and 8 to the top's.
With them the tree builder gave 15 armed map gates a padding buffer each,
and the slice's tree has 754 buffers, 3 more than release 1.3's.

Functional ECOs
---------------

ECO 1 makes a ``CNP_THRESHOLD`` of 0 turn congestion notification off
(Interface specification, section Per-flow rules). Release 1.4.1 made it as
a metal-only ECO on release 1.4's routed layouts. Its patches, level scripts
and sign-off configurations lie in ``eco/`` at that release's commit
(e4a2aff), which builds and signs them off from its own checkout.

Release 2.0 takes ECO 1 into the RTL in its plainest form. The register
block stores a written 0, and the slice makes one nonzero test of its
registered threshold, ``cnp_threshold_q``. Each bank's update stage counts a
mark and compares the count with the threshold only when that test is set,
while the record's ``ecn`` flag keeps the raw bit. The main line therefore
has no ``eco/`` folder and no ECO configuration. The spare cells stay in
both levels for the next change.

In release 1.4.1 the slice's zero test was built from spares as a ``NOR3``
of two ``NAND3`` and a ``NAND2`` over the register's QN outputs, buffered to
each half of the slice, and each bank's update group gated the ECN bit for the mark count and
the CNP compare. The top's register block took a spare tie in place of the
term that stored 1 for a written 0.

Queue depth
-----------

``QUEUE_DEPTH`` sets the depth of every ingress queue and of the event queue
in a slice. It was planned at 16, may be set from 8 to 24 after trial synthesis, and
is frozen at 22. It is the parameter that moves the block's size most, and it
changes only how many descriptors and records the block absorbs in a burst
before it lowers ``desc_ready``. It does not change throughput. The credit
loop of an outer slice is eight cycles (four register stages each way
between the dispatcher and the ingress queue). One bank at its full rate
takes four descriptors in that time, so any depth from 8 up keeps a bank
busy.

Corners and modes
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Corners
   * - Setup
     - SS (0.63 V, 100 C)
   * - Hold
     - SS and FF
   * - Power and IR drop
     - TT

The clock uncertainty is 25 ps for setup and 10 ps for hold, and the on-chip
variation derate is 5%, early and late, on cells and nets. The SRAM macros'
delays take 10% each way, because their views are typical only. The modes
are ``func`` and ``shift``.

One layout of each level, built at 800 ps, is signed off at two speed
grades. The 1.125 GHz grade keeps the requirements' period of 888.9 ps, and
the 1.25 GHz grade runs at the period that the layout is built at.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` period in ``func``
     - ``clk_reg`` period in ``func``
     - Sign-off configurations
   * - 1.125 GHz
     - 888.9 ps
     - 1,777.8 ps
     - ``ack_slice``, ``ack_coalescer``
   * - 1.25 GHz
     - 800 ps
     - 1,600 ps
     - ``ack_slice_1250mhz``, ``ack_coalescer_1250mhz``

Shift mode runs at 100 MHz in both grades. The functional period is the
configuration's mode variable ``CLK_PERIOD_PS`` (888.9 or 800), which the
functional SDC of each level reads from the environment. Without it the SDC
takes 800 ps, the period that the layout flow builds at. One SDC for each
level and mode therefore serves both grades. Every other limit is the same
at both grades, the port budgets of the top included.

Each grade has design files of its own, because the testbench and the power
workload take their clock period from the design file. The 1.25 GHz grade's
are ``designs/ack_slice_1250mhz.json`` and
``designs/ack_coalescer_1250mhz.json``, at 0.8 ns. The 1.25 GHz top takes
its slices' power and verdict from the ``ack_slice_1250mhz`` run. The
layout, budgets, macros and extra benches that both grades share are set in
``signoff/ack_slice.layout.toml`` and ``signoff/ack_coalescer.layout.toml``,
which each grade's configuration includes beside its own locked limits.

The flip-flops are RVT. Timing repair can use LVT and SLVT cells, with SLVT
at most 35% of the cells. At 800 ps the slice's repair in its clock stage
still avoids SLVT, because SLVT repair buffers set its power. The repair of
the routed layouts (the ECO stage) can use LVT and SLVT cells at both
levels. In build F1 SLVT cells were 5.1% of the slice's cells and 7.7% of
the top's.

Interface specification
=======================

The acknowledgment coalescer, ``ack_coalescer``, takes one 64-bit descriptor
for every received RoCEv2 packet and returns ACK, NAK and congestion
notification (CNP) records to the transmit scheduler. It keeps the receive
state of 4,096 flows. This document gives everything that you can see at the
ports and registers, and is written so that you can verify the block from it
alone.

All port timing is synchronous to ``clk`` (1.125 GHz, or 1.25 GHz in the
faster speed grade) or to ``clk_reg`` (half the ``clk`` frequency, divided
from ``clk`` in the block). Every handshake port follows
the usual valid/ready rule: a transfer happens at a rising edge of its clock
where both valid and ready are high, and a valid, once raised, stays high
with its data unchanged until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 888.9 ps (800 ps in the 1.25 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, synchronous, active low
   * - ``clk_reg_phase``
     - in
     - 1
     - ``clk``
     - Phase of ``clk_reg``; high in the ``clk`` cycle before each rising edge of ``clk_reg``
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - Descriptor valid
   * - ``desc_data``
     - in
     - 64
     - ``clk``
     - Descriptor, see `Descriptor`_
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - Descriptor ready
   * - ``rec_valid``
     - out
     - 1
     - ``clk``
     - Record valid
   * - ``rec_data``
     - out
     - 64
     - ``clk``
     - Record, see `Record`_
   * - ``rec_ready``
     - in
     - 1
     - ``clk``
     - Record ready
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``clk_reg``
     - Register reset, synchronous, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``
     - in, out, in
     -
     - ``clk_reg``
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``clk_reg``
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``clk_reg``
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:0]``
     - in, out, in
     -
     - ``clk_reg``
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``clk_reg``
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable; hold low in functional mode
   * - ``scan_in``
     - in
     - 17
     - ``clk``, ``clk_reg``
     - Scan chain inputs; chain 16 is on ``clk_reg``
   * - ``scan_out``
     - out
     - 17
     - ``clk``, ``clk_reg``
     - Scan chain outputs

The AXI4-Lite port has no ``PROT`` signals. Every output of the block comes
straight from a flip-flop.

Clocks
------

``clk_reg`` is ``clk`` behind a clock gate. A flip-flop on ``clk`` samples
``clk_reg_phase`` at every ``clk`` edge, and the gate passes the next rising
edge of ``clk`` only when that flip-flop holds a low. You must drive
``clk_reg_phase`` so that it toggles at every ``clk`` edge, in phase with the
clock of the register master: drive it high in the ``clk`` cycle that ends
with the ``clk`` edge on which the master's clock rises. ``clk_reg`` then
rises on the same ``clk`` edges as the master's clock, with the block's own
clock tree delay, and stays high for half a ``clk`` period. Neither reset
touches the flip-flop, and scan leaves it and the gate's test enable out, so
``clk_reg`` keeps running through both resets and at half the shift clock in
scan shift.

The two clocks are synchronous. Every path between them is timed as a
single-cycle path of ``clk``, and there is no asynchronous crossing.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``flow``
     - Flow ID. Bits 1:0 select the slice, 3:2 the bank, 11:4 the entry
   * - 35:12
     - ``psn``
     - Packet sequence number
   * - 51:36
     - ``length``
     - Payload length in bytes
   * - 52
     - ``ecn``
     - The packet arrived with the ECN congestion-experienced mark
   * - 53
     - ``ack_req``
     - The packet's ack-request bit
   * - 63:54
     - reserved
     - Ignored; drive zero

Record
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``flow``
     - Flow ID
   * - 35:12
     - ``psn``
     - See `Per-flow rules`_
   * - 55:36
     - ``bytes``
     - Unacknowledged bytes that the record reports
   * - 56
     - ``ack``
     - Acknowledgment through ``psn``
   * - 57
     - ``nak``
     - Sequence-error NAK; ``psn`` is the expected PSN
   * - 58
     - ``cnp``
     - Congestion notification for the flow
   * - 59
     - ``due``
     - The flow was armed and its ACK delay had expired
   * - 60
     - ``dup``
     - The record answers a duplicate packet
   * - 61
     - ``req``
     - The descriptor's ``ack_req`` bit (0 for a timer record)
   * - 62
     - ``timer``
     - The record comes from a timer operation, not from a descriptor
   * - 63
     - ``ecn``
     - The descriptor's ``ecn`` bit (0 for a timer record)

One record can carry an ACK or a NAK together with a CNP. ``ack`` and ``nak``
are never both set. A record has at least one of ``ack``, ``nak`` and
``cnp`` set.

Per-flow state
--------------

Each flow has this state, cleared to zero by a core reset:

.. list-table::
   :header-rows: 1

   * - Name
     - Bits
     - Meaning
   * - ``open``
     - 1
     - The flow has received a descriptor since the core reset
   * - ``expected``
     - 24
     - Next expected PSN
   * - ``unacked``
     - 20
     - Bytes received in sequence and not yet acknowledged, saturating at 1,048,575
   * - ``marks``
     - 8
     - ECN-marked descriptors counted since the last CNP (see rule 5), saturating at 255
   * - ``nak_sent``
     - 1
     - A NAK for ``expected`` was sent and the expected PSN has not arrived since
   * - ``armed``
     - 1
     - The flow owes a coalesced ACK
   * - ``due_tick``
     - 8
     - The slice tick at which an armed flow's ACK is due

Each slice keeps a current tick (8 bits, wrapping) that is described under
`Ticks and timers`_. A flow is *due* when it is armed and its ``due_tick``
equals its slice's current tick.

Per-flow rules
--------------

A descriptor updates its flow as follows. PSN arithmetic is modulo 2^24, and
``d = (psn - expected) mod 2^24``.

1. If ``open`` is 0, ``expected`` is first set to the descriptor's ``psn``
   and ``open`` is set, so the descriptor is in sequence.
2. In sequence (``d = 0``): ``expected`` becomes ``psn + 1``, ``length`` is
   added to ``unacked`` (saturating) and ``nak_sent`` is cleared. An ACK is
   sent when ``ack_req`` is set, or when ``BYTE_THRESHOLD`` is not zero and
   ``unacked`` (after the addition) is at least ``BYTE_THRESHOLD``, or when
   the flow is due. The ACK carries ``psn`` = the descriptor's ``psn``. If
   no ACK is sent and the flow is not armed, the flow is armed with
   ``due_tick`` = current tick + ``ACK_DELAY`` (modulo 256).
3. Ahead of sequence (``1 <= d < 2^23``): the descriptor is dropped. If
   ``nak_sent`` is 0, a NAK is sent with ``psn`` = ``expected`` and
   ``nak_sent`` is set. A NAK acknowledges everything before ``expected``,
   so it clears ``unacked`` and disarms the flow. If ``nak_sent`` is 1 and
   the flow is due, an ACK is sent with ``psn`` = ``expected - 1``.
4. Behind sequence (``d >= 2^23``): a duplicate. An ACK is sent with ``psn``
   = ``expected - 1`` and ``dup`` set.
5. ECN, for every descriptor whatever its sequence: if ``ecn`` is set and
   ``CNP_THRESHOLD`` is not zero, ``marks`` is incremented (saturating). If
   ``marks`` is then at least ``CNP_THRESHOLD``, ``cnp`` is set in the record
   and ``marks`` is cleared. The test uses the incremented count, so a
   threshold at or below ``marks + 1`` sends the CNP at the next marked
   descriptor.

   While ``CNP_THRESHOLD`` is 0, congestion notification is off. A marked
   descriptor leaves ``marks`` as it is, and no record has ``cnp`` set. The
   record's ``ecn`` bit still reports the descriptor's bit, and a descriptor
   whose record would have carried only ``cnp`` sends no record. When you
   then write a threshold that is not zero, counting resumes from the held
   ``marks``. For example, a flow that holds ``marks`` = 3 sends the CNP at
   its next marked descriptor for any new threshold from 1 to 4.

An ACK or a NAK reports ``bytes`` = ``unacked`` including this descriptor's
bytes, then clears ``unacked`` and disarms the flow. A record with only
``cnp`` set has ``psn`` = the descriptor's ``psn`` and ``bytes`` =
``unacked`` after this descriptor's update, which it does not clear. ``due`` is set in a record when the
flow was due at the update, whatever else caused the ACK. A descriptor sends
at most one record.

An update uses the slice's current tick of the cycle in which it passes the
update stage, both for the due test and for a new ``due_tick``.

Rule 1 opens a flow on whatever descriptor comes first after a core reset,
so the sender must start each flow with its first packet. If that packet is
lost, the next one opens the flow, and a retransmitted first packet is then
taken as a duplicate and acknowledged without being received. Rules 3 and 4
tell ahead from behind correctly only while a flow has fewer than 2^23 PSNs
outstanding and the network does not reorder its packets, as RoCEv2
requires.

A timer operation (see `Ticks and timers`_) for a flow that is due sends an
ACK with ``psn`` = ``expected - 1``, ``bytes`` = ``unacked`` and ``due`` and
``timer`` set, then clears ``unacked`` and disarms the flow. A timer
operation for a flow that is not due changes nothing and sends nothing.

Ticks and timers
----------------

The block counts ``clk`` cycles and sends a tick to every slice once in
``TICK_PERIOD`` cycles. After a core reset the first tick comes
``TICK_PERIOD`` ``clk`` cycles after the first edge that samples ``rst_n``
high. While ``TICK_PERIOD`` is 0 the tick counter holds 0, so the first tick
after a nonzero write comes a full period after the counter compares against
it. Each slice counts the ticks that it has received and
not yet scanned (saturating at 255). Each slice has its own current tick,
which starts at 0 after a core reset. Whenever the slice's scanner has
finished the slot of the current tick (every timer operation of the slot has
passed the update stage) and a received tick is waiting, the current tick
advances by one and ``ACK_DELAY`` is sampled for the arms of the new tick.
A slice's current tick advances 3 (slices 1 and 2) or 4 (slices 0 and 3)
``clk`` cycles after each tick, once its scanner has finished the slot
before. Arms made before the first tick advance after a core reset use the
``ACK_DELAY`` value in effect 8 ``clk`` cycles before ``desc_ready`` rises: a
write whose ``s_axi_bvalid`` rises on that edge or earlier applies in all four
slices, and a later one in none. An arm made in the cycle
of a tick advance belongs to the old tick. The scanner then looks for flows whose ACK is due at the new
tick and sends each of them a timer operation, which passes through the same
pipeline as a descriptor and in order with the descriptors of that flow.

Arms made during one tick are all due at the same later tick, at least two
ticks away, so an armed flow is acknowledged at the ``ACK_DELAY``-th tick
advance after it was armed, between ``ACK_DELAY - 1`` and ``ACK_DELAY`` tick
periods later, unless the scanner is behind. A timer operation issues only in
a cycle in which its bank's ingress queue is empty, and after waiting 2,048
cycles takes one by force. The scanner therefore falls behind only in a bank
whose ingress queue does not empty: one that receives descriptors at its full
rate, any bank while records wait for ``rec_ready``, and every bank when
``TICK_PERIOD`` is shorter than the scan of a slot. A forced operation costs one
SRAM cycle, or two when it sends an ACK, so a saturated bank still accepts
at least 499 descriptors per 1,000 cycles on average over any window of
10,000 cycles or more (a single window of 1,000 cycles that holds a forced
operation can take 498). The wait of the next timer operation starts when
the forced one issues, so forced operations in one bank are at least 2,048
cycles apart. Each timer operation in such a
bank can wait up to 2,048 cycles, and a slot holds at most 256 operations
per bank.

Throughput and latency
----------------------

The block accepts one descriptor per cycle when flows are spread evenly over
the 16 banks, and one per two cycles when they all fall in one bank (the
bank's SRAM has one port, shared by the read and the write of each update).
``desc_ready`` falls when the bank of the next descriptor has no free queue
entry; descriptors are never reordered or dropped at the port, so a full
bank holds back descriptors for the other banks behind it.

From the transfer of a descriptor to the transfer of its record, with
``rec_ready`` high and no other traffic, there are at most 15 ``clk``
cycles: 14 for slices 0 and 3 (flows with ``flow[1:0]`` of 0 and 3), and 12
for slices 1 and 2.

Record order
------------

Records of one flow leave in the order of the descriptors and timer
operations that caused them. The order of records of different flows is
free. The record link takes one record per cycle from the four slices in
round-robin order. When ``rec_ready`` is low, records wait in the block;
once its queues are full, ``desc_ready`` falls. No record is ever dropped.

Registers
---------

The registers sit on the AXI4-Lite port, with byte addresses and 32-bit data.
Bits not listed read as zero and ignore writes. Byte strobes apply to RW
registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Default
     - Function
   * - 0x00
     - ``TICK_PERIOD``
     - RW
     - 15:0
     - 1125
     - ``clk`` cycles between ticks; 0 stops the ticks
   * - 0x04
     - ``ACK_DELAY``
     - RW
     - 7:0
     - 8
     - Ticks from arm to coalesced ACK; a value below 2 is stored as 2
   * - 0x08
     - ``CNP_THRESHOLD``
     - RW
     - 7:0
     - 4
     - ECN marks per CNP; 0 disables
   * - 0x0C
     - ``BYTE_THRESHOLD``
     - RW
     - 19:0
     - 65536
     - Unacknowledged bytes that force an ACK; 0 disables
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - 0
     - 1 when the descriptor link is open (the state fill after a core reset has ended). A read accepted on or after the ``clk`` edge on which ``desc_ready`` rises at the end of the fill returns 1, and one accepted before it returns 0
   * - 0x40 + 16 * s
     - ``ACK_COUNT`` of slice s
     - RO
     - 31:0
     - 0
     - Records with ``ack`` set from slice s (flows with ``flow[1:0] = s``)
   * - 0x44 + 16 * s
     - ``NAK_COUNT`` of slice s
     - RO
     - 31:0
     - 0
     - Records with ``nak`` set from slice s
   * - 0x48 + 16 * s
     - ``CNP_COUNT`` of slice s
     - RO
     - 31:0
     - 0
     - Records with ``cnp`` set from slice s
   * - 0x4C + 16 * s
     - ``REC_COUNT`` of slice s
     - RO
     - 31:0
     - 0
     - All records from slice s

``ACK_DELAY`` stores the clamped value, and a read returns it. The other RW
registers store the value written, 0 included. The counters wrap at 2^32,
count a record when it is transferred on the record link, and are cleared
by a core reset only. A counter read accepted on the first two ``clk`` edges
that sample ``rst_n`` low may return the count from before the reset; later
reads return 0.

The responses are OKAY (``2'b00``) for a legal access, SLVERR (``2'b10``) for
a write to a read-only register or an access whose address bits 1:0 are not
zero, and DECERR (``2'b11``) for an address with no register. An address has
a register when its word address (bits 7:2) does. DECERR wins where
both apply (a misaligned address with no register, such as 0x15). An access with
an error response changes nothing, and its read data is zero.

The block raises ``s_axi_awready`` and ``s_axi_wready`` together, and only
while both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high, so a master must
not wait for ``s_axi_awready`` before it raises ``s_axi_wvalid``. The block
holds one write response and one read response at a time; it accepts no new
write address before ``s_axi_bvalid`` has been taken, and no new read
address before ``s_axi_rvalid`` has been taken. No other fixed number of
cycles is promised.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write to one register accepted on the same ``clk_reg`` edge
     - The read returns the value before the write
   * - A read accepted on a later ``clk_reg`` edge than a write to the same register, before the write response is taken
     - The read returns the written value
   * - A counter read while its slice sends a record
     - The read returns the count at the ``clk_reg`` edge that accepted the read; a record transferred on that same ``clk`` edge may or may not be counted
   * - A write to ``BYTE_THRESHOLD`` or ``CNP_THRESHOLD`` in mid-traffic, including a write to or from 0
     - Descriptors transferred on or after the ``clk`` edge on which the write's ``s_axi_bvalid`` rises use the new value; earlier ones may use either
   * - A write to ``ACK_DELAY`` in mid-traffic
     - Each slice uses the new value from its first tick advance that starts 8 or more ``clk`` cycles after ``s_axi_bvalid`` rises; arms of one tick always use one value
   * - A write to ``TICK_PERIOD``
     - The tick counter compares against the new value from 8 ``clk`` cycles after ``s_axi_bvalid`` rises; if it has already passed it, the next tick comes in the following cycle
   * - Descriptors of one flow back to back
     - Each sees the state left by the one before (write-back forwarding)
   * - A timer operation and descriptors of one flow
     - They update the flow in the order in which they enter the bank's pipeline; the descriptor that finds the flow due sends the ACK, and the timer operation then finds it disarmed
   * - A timer operation and a descriptor wanting the same bank cycle
     - The descriptor goes first; the timer operation takes a cycle in which its bank's ingress queue is empty, or a forced one after 2,048 cycles
   * - An arm and the scanner at one wheel slot
     - An arm never targets the slot being scanned (``ACK_DELAY`` is at least 2); arms of one tick are written to their slot before the scanner reads that slot

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n`` low
     - 8 ``clk`` cycles
     - Empties every queue and pipeline, drops records not yet transferred, clears every flow's state, the ticks, the wheel and the record counters. A descriptor transferred on the first ``clk`` edge that samples ``rst_n`` low is dropped with the queues. ``desc_ready`` and ``rec_valid`` are low during the reset and stay low (``desc_ready``) until the state fill has ended, 300 ``clk`` cycles at most after ``rst_n`` rises. The registers and the AXI4-Lite port are not touched, and accepted AXI4-Lite transfers complete.
   * - ``s_axi_aresetn`` low
     - 2 ``clk_reg`` cycles
     - Returns the RW registers to their defaults and drops AXI4-Lite transfers in progress. All AXI4-Lite ready and valid outputs are low during the reset. The core keeps running; descriptors transferred on or after the first ``clk_reg`` edge that samples ``s_axi_aresetn`` low use the default thresholds, the default ACK delay applies from the first tick advance that starts 8 or more ``clk`` cycles after the reset begins, and the tick counter compares against the default ``TICK_PERIOD`` from 8 ``clk`` cycles after the reset begins.

The minimum lengths cover the block's own reset pipeline. ``rst_n`` reaches
the inner slices through three register stages and the outer ones through
four, and events already on their way
back must reach the top while its own logic is still in reset. An access in
the first cycle after either reset ends is served normally: a register access
accepted in the first ``clk_reg`` cycle after ``s_axi_aresetn`` rises sees the
defaults, and ``desc_ready`` rises only once the block can take a descriptor.

A core reset that falls during the state fill starts the fill again, and
``desc_ready`` then rises within 300 cycles of the last rise of ``rst_n``.
The counters read 0 after a core reset. The value in ``STATUS`` is 0 from the
first ``clk_reg`` edge after ``rst_n`` falls until the fill has ended.

Scan
----

In shift mode (``scan_en`` high, ``clk`` at 100 MHz) the 17 chains shift one
bit per ``clk`` edge, except chain 16, which holds the register domain and
shifts on ``clk_reg`` (50 MHz). The ``clk_reg`` divider is not scanned. The
scan flip-flops have only an inverting output, so a chain with an odd number
of flip-flops returns its input inverted.

Slice boundary
--------------

``ack_slice`` is the hardened partition of which the top holds four copies.
Its ports are registered on its side, and both of its links use credits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock and the slice's reset (synchronous, active low)
   * - ``desc_valid``, ``desc_data``
     - in
     - 1, 52
     - Descriptor: ``{ack_req, ecn, length[15:0], psn[23:0], flow[11:2]}``
   * - ``desc_credit``
     - out
     - 4
     - One pulse per freed ingress queue entry, one bit per bank
   * - ``desc_open``
     - out
     - 1
     - High once the state fill after the slice's reset has ended
   * - ``evt_valid``, ``evt_data``
     - out
     - 1, 62
     - Record, with bits 63:12 of the record above ``flow[11:2]``
   * - ``evt_credit``
     - in
     - 1
     - One pulse per freed entry of the top's event buffer for this slice
   * - ``tick``
     - in
     - 1
     - One-cycle tick pulse
   * - ``cfg_ack_delay``, ``cfg_cnp_threshold``, ``cfg_byte_threshold``
     - in
     - 8, 8, 20
     - Register values as stored (``ACK_DELAY`` already clamped)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan enable and the slice's eight chains

After its reset the slice accepts ``QUEUE_DEPTH`` (22) descriptors per bank
without a credit having been returned, and the top may send ``EVT_DEPTH`` (8)
records' worth of events before the first ``evt_credit``.

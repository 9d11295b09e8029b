Model checking
==============

The per-flow ACK, NAK and CNP rules and the read-modify-write pipeline of a
bank are checked in two Murphi models before their RTL is relied on. The
flow model runs one flow between a go-back-N sender, a lossy link and the
receive rules of the interface specification. The pipeline model runs one
bank of a slice cycle by cycle, with its single-port SRAM, forwarding, event
queue, armed map, wheel and scanner. Both are explicit-state models, checked
to the end of their reachable state space at the sizes given below, which are
the smallest at which requests collide.

Running the checks
------------------

You need the checker ``rumur`` (Debian package ``rumur``) and a C compiler.
Run the checks from the top of the repository:

.. code-block:: sh

   make model

Each run writes its model to ``build/model/``, with any constants changed
for that run, translates it to C, compiles it with ``cc -O2 -mcx16`` and runs
it on 4 threads with a limit of 300 s. A run passes only when the checker
reports no error and its state count, or, for a fault run, when it shows the
failure that the run expects. A run that times out, crashes or prints no
state count fails. ``make model`` fails if ``rumur`` is not installed. The
runs and their outcome are written to ``build/model/summary.txt``, and each
run's log, with its counterexample traces, is in ``build/model/NAME.log``.
To repeat a single run, give its name:

.. code-block:: sh

   python3 model/run_models.py --only bank_pipe

Flow protocol model
-------------------

``model/flow_protocol.m`` holds one flow. The sender numbers its packets
linearly and puts the PSN modulo 8 on the wire. It sends within a window of
4 packets past its acknowledged point, goes back to that point on a NAK or a
timeout, and may time out at any moment while packets are outstanding. The
data link and the record link are each a FIFO of two entries that can lose
the entry at its head or deliver it twice. The network sets the ECN mark of
any delivered packet, and the ack-request bit and the byte threshold are
chosen freely per packet.

The receiver applies the per-flow rules: ``open``, ``expected``,
``nak_sent``, ``marks`` with a CNP threshold of 2, ``armed`` and one record
per descriptor that can carry an ACK or a NAK together with a CNP.
``unacked`` is kept as zero or not zero. The slice tick is a free-running
event, and an armed flow is due ``ACK_DELAY`` (2) tick advances after its arm.
A tick does not advance while the flow is due and its timer operation has not
run, which is how the scanner finishes a slot.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``PSN_MOD``, ``HALF``
     - 8, 4
     - PSN space and the split between ahead (1 to 3) and behind (4 to 7)
   * - ``WINDOW``
     - 4
     - Sender window, the largest that keeps the split correct
   * - ``TOTAL``
     - 10
     - Packets the sender must deliver, so the PSN wraps
   * - ``LINK_DEPTH``
     - 2
     - Entries in each link
   * - ``ACK_DELAY``, ``CNP_THRESHOLD``
     - 2, 2
     - Tick advances from arm to due, ECN marks per CNP

.. list-table::
   :header-rows: 1

   * - Check
     - Meaning
   * - ``in-sequence packet delivered out of order or twice``
     - Every descriptor that the in-sequence rule takes is the next packet of the sender, exactly once
   * - ``ahead-of-sequence packet is not ahead``, ``duplicate packet is not behind``
     - The modulo split classes every packet as its linear number says
   * - ``acknowledged a PSN not received in sequence``
     - An ACK or NAK never covers a packet that the in-sequence rule has not taken
   * - ``acknowledged point went backwards``
     - The sender never decodes an ACK or NAK below its acknowledged point
   * - ``acknowledgment decoded to the wrong PSN``
     - The sender's modulo decode equals the receiver's linear count
   * - ``record with no ACK, NAK or CNP``, ``record with both ACK and NAK``
     - Records that the sender cannot accept
   * - ``unacknowledged bytes leave the flow armed``
     - Bytes taken in sequence and not yet reported always leave the flow armed
   * - ``every armed flow is acknowledged``
     - From every state, a state with the flow not armed can be reached
   * - ``the sender can finish``
     - From every state, a state with all 10 packets acknowledged can be reached

The two last checks are liveness checks: they hold when, from every reachable
state, some path reaches the state named. Deadlock detection is on as well,
so a state with no enabled rule is an error.

Bank pipeline model
-------------------

``model/bank_pipe.m`` holds one bank with two flows in one timer group, and
advances one clock cycle per rule. In each cycle the environment chooses the
descriptor at the head of the ingress queue (or none), whether a tick arrives
and whether the record link takes a record. An operation goes through these
stages:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - n
     - Issue
     - An arrival or a timer operation is selected and its address sampled by the macro
   * - n + 1
     - Macro read
     - The macro drives the entry read at the end of cycle n
   * - n + 2
     - Update
     - The read data register, with forwarding, is updated and a record is sent to the event queue
   * - n + 3
     - Write-back
     - The new entry is written, unless it is a timer operation that found its flow not due
   * - n + 4
     - Written
     - The entry is readable from the SRAM, and its copy is kept for forwarding

An operation issued in cycle n sees only writes made up to cycle n - 1, so
its update takes the entry from the write-back stage if that holds its flow,
else from the written stage if that holds its flow, else from the read data
register. The youngest source must win when both hold the flow, which
happens after three issues in three consecutive cycles.

A cycle can issue only when the write-back stage is not writing (one port),
and only when the event queue has room for a record from every operation in
the macro read and update stages and one more. An arrival is issued before a
waiting timer operation, unless the timer operation has waited
``FORCE_WAIT`` cycles, and then it takes the next cycle that can issue.

When the scanner has finished its slot and a tick is waiting, the current
tick advances. Arms of the old tick, including an arm made in the cycle of
the advance, are written to the wheel slot of the old tick plus
``ACK_DELAY``, and the scanner reads and clears the slot of the new tick. For
a marked group it visits each flow, one a cycle, and sends a timer request
for every flow whose armed bit is set. The slot is finished when every
request has been issued and every timer operation has left the update stage.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``FLOWS``
     - 2
     - Flows of the bank, in one group
   * - ``PSN_MOD``, ``HALF``
     - 3, 2
     - PSN space, with one ahead value and one behind value
   * - ``EVENT_DEPTH``
     - 3 (2 in the liveness run)
     - Event queue entries
   * - ``SLOTS``, ``ACK_DELAY``
     - 3, 2
     - Wheel slots and tick advances from arm to due
   * - ``FORCE_WAIT``
     - 2
     - Cycles a timer request waits before it takes a cycle by force

The stored state is rotated so that each open flow's expected PSN and the
current tick are 0. Every comparison in the rules is a difference, so this
changes no behaviour, but the values in a counterexample trace are rotated.

.. list-table::
   :header-rows: 1

   * - Check
     - Meaning
   * - ``update saw a state other than the sequential one``
     - At every update the flow entry equals the entry after all older operations applied one at a time in issue order
   * - ``records of one flow left out of order``
     - No record leaves while an older record of its flow waits in the event queue
   * - ``record lost at a full event queue``
     - Every record finds room in the event queue
   * - ``armed flow left its due tick without an ACK``
     - When the current tick advances, no flow is still armed with its due tick equal to the old tick
   * - ``arrival passed a timer operation that has waited its limit``
     - A timer operation that has waited ``FORCE_WAIT`` cycles is issued before any arrival
   * - ``armed map follows the flow state``
     - The armed map in flip-flops equals the armed bit of every flow
   * - ``the bank drains and every armed flow is acknowledged``
     - From every state, a state with no operation, request, scan or record in flight and no flow armed can be reached

Fault runs
----------

Every check is shown to fail once on a model with a known fault, which is
planted by the constant ``MUTANT`` (or ``LOSE_FIRST`` and ``WINDOW``). A
fault run passes when the checker reports the failure named in the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Planted fault
     - Failure shown
   * - ``flow_lose_first``
     - The first packet may be lost before the flow opens
     - ``in-sequence packet delivered out of order or twice``
   * - ``flow_window_5``
     - Sender window of 5 in a PSN space of 8
     - ``duplicate packet is not behind``
   * - ``flow_nak_keeps_bytes``
     - A NAK disarms but leaves ``unacked``
     - ``unacknowledged bytes leave the flow armed``
   * - ``flow_dup_acks_expected``
     - A duplicate ACK carries ``expected``
     - ``acknowledged a PSN not received in sequence``
   * - ``flow_dup_acks_own_psn``
     - A duplicate ACK carries the duplicate's PSN
     - ``acknowledged point went backwards``
   * - ``flow_timer_dead``
     - Ticks never make a flow due and the sender never times out
     - ``every armed flow is acknowledged``
   * - ``flow_no_timeout``
     - The sender retransmits only on a NAK
     - ``the sender can finish``
   * - ``bank_forward_write_back_only``
     - No forwarding from the written stage
     - ``update saw a state other than the sequential one``
   * - ``bank_forward_oldest``
     - The written stage wins over the write-back stage
     - ``update saw a state other than the sequential one``
   * - ``bank_timer_no_forward``
     - A timer operation reads the SRAM without forwarding
     - ``update saw a state other than the sequential one``
   * - ``bank_timer_no_forward_ack``
     - The same, with the data check off
     - ``armed flow left its due tick without an ACK``
   * - ``bank_advance_on_issue``
     - The slot is finished once its timer operations are issued
     - ``armed flow left its due tick without an ACK``
   * - ``bank_flush_drops_arm``
     - An arm in the cycle of an advance goes to the next tick's merge
     - ``armed flow left its due tick without an ACK``
   * - ``bank_timer_record_bypass``
     - Timer records go straight to the record link
     - ``records of one flow left out of order``
   * - ``bank_no_event_reserve``
     - Issue needs only one free event queue entry
     - ``record lost at a full event queue``
   * - ``bank_no_force``
     - A timer operation is never forced
     - ``arrival passed a timer operation that has waited its limit``
   * - ``bank_timer_over_reserve``
     - A timer operation reserves two more event queue entries than it needs
     - ``the bank drains and every armed flow is acknowledged``
   * - ``bank_map_misses_timer``
     - A timer operation does not clear the armed map
     - ``armed map follows the flow state``

Results
-------

All 21 runs of one ``make model`` run came out as expected (rumur
2025.02.02, 4 threads, on a shared 15-core machine). The state counts and
times of the two models in that run are:

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``flow_protocol``
     - 3,908,058
     - 36 s
     - No error
   * - ``bank_pipe``
     - 1,307,230
     - 84 s
     - No error (safety checks only)
   * - ``bank_pipe_liveness``
     - 243,370
     - 86 s
     - No error

The liveness check of the pipeline model runs with an event queue of two
entries, because a trial run of ``bank_pipe`` with ``CHECK_LIVENESS`` set and
three entries took 595 s, against the 300 s limit.
The safety checks run with three entries, which is the smallest queue that
lets three operations issue in consecutive cycles. The fault runs took 42 s
or less, except ``bank_timer_over_reserve`` (161 s), which needs the full
liveness proof and so runs with two entries like the liveness run.
``bank_timer_no_forward_ack`` also runs with two entries, because
with three it took up to 285 s to reach its failure. The state count of a
fault run changes from run to run, because the threads meet the failure in
a different order.

Decisions not stated in the specification
-----------------------------------------

The models make these choices, and the checks pass only with them:

* An update uses the slice's current tick of the cycle in which it is in the
  update stage, both for the due test and for a new ``due_tick``.
* The scanner has finished a slot only when every timer operation of the
  slot has left the update stage. If the current tick advances as soon as the
  operations are issued, an operation still in the pipeline finds its flow
  not due, and the flow is acknowledged a full wheel turn late
  (``bank_advance_on_issue``).
* An arm made in the cycle of a tick advance belongs to the old tick and is
  written to the wheel with the old tick's arms (``bank_flush_drops_arm``).
* Forwarding has two sources, the write-back stage and the entry written in
  the cycle before, and the younger wins.
* A bank issues only when the event queue has room for a record from every
  operation in the macro read and update stages and one more, for timer
  operations as for arrivals.
* Timer records go through the event queue with the descriptor records.
* The scanner reads a flow's armed bit when it reaches the flow, not when it
  reads the slot.
* A timer operation that finds its flow not due writes nothing and so takes
  one SRAM cycle.

Findings
--------

The flow model shows that rule 1 of the per-flow rules lets the block
acknowledge a packet that it never received. If the first packet of a flow
after a core reset is lost, the next one opens the flow, and its ACK covers
the lost packet. The sender then never retransmits it
(``flow_lose_first``). The check passes only when the first packet cannot be
lost before the flow opens, which the normal run assumes.

The split of the PSN space into ahead and behind holds only when the sender
keeps fewer than half the PSN space outstanding and the network loses or
duplicates packets but never reorders them (``flow_window_5``).

No fault was found in the pipeline as described here, with the decisions
above.

What is left out
----------------

The flow model leaves out the other flows, byte counts (``unacked`` is zero
or not zero), a byte threshold other than a free choice per packet,
reordering in the network, register writes and resets in mid-traffic, and
the sender's reaction to a CNP.

The pipeline model leaves out ECN marks and CNP records, byte counts and the
byte threshold (without them ``unacked`` is not zero exactly when the flow is
armed, so it is not stored), the ingress queue (its head is chosen freely
each cycle, and a head that is not issued is replaced), the other banks that
share the event queue, the wheel SRAM's own port (the arm merge write and
the slot read happen at the advance), register writes, resets, the count of
waiting ticks (1 instead of 255) and the 2,048-cycle force wait (2 here).

Testbench cases
---------------

Each failure above that the RTL could show has a case in ``tests/cases/``
(``model_*.case``), one command a line:

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - ``config NAME=VALUE ...``
     - Register writes before the traffic
   * - ``desc flow= psn= length= ecn= ack_req=``
     - A descriptor for the driver, which sends queued descriptors one a cycle as ``desc_ready`` allows
   * - ``idle N``, ``wait_ticks N``
     - Wait N cycles, or N times ``TICK_PERIOD`` cycles
   * - ``rec_ready 0|1``
     - Drive ``rec_ready``
   * - ``expect flow= field=value ...``
     - The next record of the flow has these field values; fields not given are not checked
   * - ``expect_none flow=``
     - No further record of the flow
   * - ``check NAME ...``
     - A property of the whole case, checked against the records
   * - ``repeat VAR=A..B``, ``sweep VAR=A..B step=S`` ... ``end``
     - Repeat the lines up to ``end``; ``psn=next`` is the next PSN in sequence of the flow

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - ``model_first_packet_lost``
     - ``flow_lose_first``
   * - ``model_nak_clears_bytes``
     - ``flow_nak_keeps_bytes``
   * - ``model_duplicate_ack_psn``
     - ``flow_dup_acks_expected``, ``flow_dup_acks_own_psn``
   * - ``model_single_bank_rate``
     - ``bank_forward_write_back_only``
   * - ``model_three_back_to_back``
     - ``bank_forward_oldest``
   * - ``model_timer_meets_arrivals``
     - ``bank_timer_no_forward``, ``bank_timer_no_forward_ack``
   * - ``model_tick_advance_timer_in_flight``
     - ``bank_advance_on_issue``
   * - ``model_arm_at_tick_advance``
     - ``bank_flush_drops_arm``
   * - ``model_timer_record_order``
     - ``bank_timer_record_bypass``
   * - ``model_event_queue_full``
     - ``bank_no_event_reserve``

``model_first_packet_lost`` expects what the specification gives, the ACK of
PSN 1 that also covers the lost PSN 0.

Test plan
=========

The block is verified through its ports by one testbench, ``ack_coalescer_tb``.
It drives descriptors, the record link and the AXI4-Lite port, and it checks
every record that leaves the block against the reference model
``ack_ref_model``, which applies the per-flow rules of the Interface
specification to the descriptors that the testbench has transferred. Each run
of the testbench starts with both resets and then runs the test that
``+test=NAME`` selects. You can also give a comma-separated list
(``+test=forward,quiet_timer``), and the tests then run one after the other in
one simulation. A run passes when its last line is ``BENCH PASS``.

The same testbench serves both levels. For ``ack_slice`` it tests the four
slice copies where they stand in the top, as the ``instance`` key of the
slice's design file says.

Runs
----

The sign-off runs the entries of the bench's ``plusargs`` in ``design.json``
and ``designs/ack_slice.json``. It accepts at most twelve entries, so the
three tests written for surviving mutants share a simulation with the test
closest to them. The sign-off entries are these:

.. code-block:: text

   +test=workload  +test=bank  +test=forward,quiet_timer  +test=psn
   +test=latency  +test=axi  +test=regs  +test=reset_core,reset_pipe,reset_tick
   +test=reset_reg  +test=reset_both  +test=stall  +test=cases

Every test checks each record against the model, the record flag rules (never
``ack`` with ``nak``, at least one of ``ack``, ``nak`` and ``cnp``), that a
held record and a held AXI4-Lite response do not change, and that no flow
still owes a record when its traffic has drained.

.. list-table::
   :header-rows: 1
   :widths: 12 36 36 16

   * - Test
     - What it drives
     - What it checks at the ports
     - Interface specification
   * - ``workload``
     - A descriptor offered in every cycle, spread over all 16 banks and all
       4,096 flows, with live counter reads
     - At least one descriptor accepted per cycle over 10,000 cycles
       (``FIGURE spread_per_kcycle``), every flow reached, the counters
     - Throughput and latency, Per-flow rules, Registers
   * - ``bank``
     - One bank offered a descriptor in every cycle, a timer operation forced
       in each of the 16 banks, then records held back bank by bank
     - At least 499 descriptors in every block of 1,000 cycles, each forced
       timer ACK within its bound and 2,048 to 2,053 cycles after the last,
       every bank taking the same number of descriptors while ``rec_ready``
       is low
     - Ticks and timers, Throughput and latency
   * - ``forward``
     - Back-to-back descriptors of one flow, flows of one bank in turn,
       timer operations against bursts, record stalls
     - The records, and that a due ACK by a descriptor and timer ACKs between
       close descriptors were seen
     - Collisions, Record order
   * - ``psn``
     - PSN wrap, duplicates, gaps, suppressed NAKs, CNP with an ACK, with a
       NAK and alone, zero lengths, saturated bytes, byte and ECN thresholds
     - The records, and that each of these cases was seen
     - Per-flow rules, Record
   * - ``latency``
     - One descriptor at a time with ``ack_req`` set, four to each bank
     - At most 14 cycles through slices 0 and 3, 12 through slices 1 and 2
     - Throughput and latency
   * - ``axi``
     - Defaults, full and strobed writes, clamped values, error responses,
       handshake orders, a read and a write of one register together, then
       record counters under traffic and stalls
     - Read data and responses, SLVERR and DECERR cases, read before write on
       one edge, counter values at the accepting edge
     - Registers, Collisions, Clocks
   * - ``regs``
     - ``ACK_DELAY``, ``CNP_THRESHOLD``, ``BYTE_THRESHOLD`` and
       ``TICK_PERIOD`` written with traffic running, ticks stopped
     - The records under each setting, no timer ACK while the ticks are
       stopped
     - Registers, Collisions
   * - ``reset_core``
     - Core resets at each cycle of an AXI4-Lite transfer, with the record
       link stalled or every bank busy, and a second reset during the state
       fill
     - ``desc_ready`` and ``rec_valid`` low in reset, ``desc_ready`` within
       300 cycles, ``STATUS``, counters at 0, the held descriptor taken at
       the first ``desc_ready``, AXI4-Lite transfers completed
     - Resets
   * - ``reset_reg``
     - Register resets during AXI4-Lite writes with descriptors flowing
     - Defaults after the reset, descriptors taken during it, the first
       access after it
     - Resets
   * - ``reset_both``
     - Both resets together and a few cycles apart
     - As for the two resets alone
     - Resets
   * - ``stall``
     - All 4,096 flows armed in one tick with ``rec_ready`` low for 3,000
       cycles, then arms in each of 256 ticks with ``ACK_DELAY`` 200
     - ``desc_ready`` low while the queues are full, no record lost, the last
       record within 256 ticks of the stall's end, every wheel slot
     - Record order, Ticks and timers
   * - ``cases``
     - The counterexample cases of the Murphi models, from ``tests/cases/``
     - The record fields that each case names
     - Per-flow rules, Collisions
   * - ``reset_tick``
     - Ticks every 16 cycles until each slice's current tick is near 40,
       ticks stopped, a core reset, then two descriptors to one flow of each
       bank and ticks every 128 cycles, with ``ACK_DELAY`` 4
     - No record while the ticks are stopped, and each timer ACK after the
       fourth tick pulse and before the fifth
     - Ticks and timers (the current tick starts at 0 after a core reset),
       Per-flow rules
   * - ``reset_pipe``
     - 24 core resets, each 0 to 45 cycles after the record link opens on
       full ingress queues, so that all four banks of a slice are issuing,
       then descriptors to the same 64 flows
     - The records of flows cleared by the reset, the held descriptor, the
       counters
     - Resets
   * - ``quiet_timer``
     - 40 ticks in which flow G of a group arms one tick before flow F of the
       same group and bank (``ACK_DELAY`` 2), and a descriptor to F sent at
       a swept offset around the tick pulse at which the scanner reads both
     - The records, and that timer ACKs were seen
     - Collisions (a timer operation and descriptors of one flow), Ticks and
       timers
   * - ``fault``
     - Traffic to slice 1, bank 2, then one planted fault
       (``+fault=NAME``). This is a bad-input run and no sign-off run.
     - See `Bad-input runs`_
     -

The sign-off allows the bench 40 s for all its runs together. In run
``build/tbh/top_fn`` the 12 runs took 5.4 s (figure ``rtl_simulation_s``),
and the two runs that carry the new tests took 0.54 s
(``forward,quiet_timer``) and 0.64 s (``reset_core,reset_pipe,reset_tick``).
Before the new tests the figure was 6.9 s in run ``build/tbh/base_fn``. The
figure moves with the machine's load, so the two runs do not measure what
the new tests cost.

Slice state checker
-------------------

The module ``ack_slice_checker`` holds the assertions on the state of a
slice. The testbench binds one copy into every instance of ``ack_slice``
(``u_slice0`` to ``u_slice3``) when it is compiled with the define
``ACK_SLICE_CHECKER``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Assertion
     - Rule
     - Scope
   * - ``a_queue_range``
     - The count of the ingress queue is at most ``QUEUE_DEPTH``
     - Each bank
   * - ``a_queue_overflow``
     - No push while the ingress queue holds ``QUEUE_DEPTH`` entries
     - Each bank
   * - ``a_queue_underflow``
     - No pop while the ingress queue is empty
     - Each bank
   * - ``a_credit_range``
     - The event credits lie from 0 to ``EVT_DEPTH``
     - Slice
   * - ``a_credit_return``
     - No event credit comes back while all ``EVT_DEPTH`` credits are held
       and no event leaves
     - Slice
   * - ``a_credit_send``
     - No event leaves without a credit
     - Slice
   * - ``a_event_range``
     - The event queue's count and reserved count are at most
       ``QUEUE_DEPTH``
     - Slice
   * - ``a_event_overflow``
     - The count plus the events written in the cycle is at most
       ``QUEUE_DEPTH``
     - Slice
   * - ``a_event_reserved``
     - The event queue holds no more entries than it has reserved
     - Slice

These are the assertions that the slice RTL carried before they were taken
out of it, with the queue and credit ranges and the check on sending
without a credit added. A checker is armed at a clock edge only when the
slice's internal reset (``rst_n`` registered at the slice input, the reset
of every register checked) was low at an earlier edge and is high at this
one. Before that the slice state can be random or unknown, as it is in
gate-level runs of the top.

The checker runs in these targets of ``tb/tb.mk``, which the Makefile
includes and ``make ci`` runs.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Target
     - Runs
     - Result
   * - ``make tb-checker``
     - The 12 sign-off entries on the RTL, four-state, assertions on
     - All pass
   * - ``make tb-checker-gates``
     - The 12 entries on the top's synthesized netlist
       (``build/ack_coalescer/1_synth.v``) over the slice RTL, from an
       unknown start
     - All pass
   * - ``make test-tb-checker``
     - The bad-input runs below
     - Each assertion fails on its fault

The sign-off's own runs (bench, coverage, mutants and gatesim, at either
level) do not carry the checker. The sign-off's design check refuses a bench
that reaches inside the design, and it counts any ``bind`` into a design
module as such a place (item ``bench/inside``). The bind is therefore
compiled only with ``ACK_SLICE_CHECKER``, which the sign-off never sets. The
checker also needs the slice's internal names, so no run over a flattened
slice netlist can carry it, and the gate-level run of the slice alone
(sign-off gatesim of ``ack_slice``) has none.

Bad-input runs
--------------

``+test=fault +fault=NAME`` sends traffic with ``ack_req`` set to slice 1,
bank 2, and plants one fault with a ``force`` on the state that the
assertion watches. The forces name signals inside the design, so they exist
only with the define ``ACK_SLICE_FAULTS``. ``make test-tb-checker`` first
runs ``+fault=none``, which must end with ``BENCH PASS``, then each fault,
which must make the run fail with the message of its own assertion. Each
assertion below was the first to fire in its run.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - ``+fault=``
     - Force
     - First message
   * - ``queue_range``
     - Queue count to 23 for two cycles
     - ``a_queue_range: bank 2 ingress queue holds 23 entries``
   * - ``queue_overflow``
     - Queue count to 22 for 40 cycles of traffic
     - ``a_queue_overflow: bank 2 ingress queue pushed while full``
   * - ``queue_underflow``
     - Queue ``pop`` high for one cycle with the queue empty
     - ``a_queue_underflow: bank 2 ingress queue popped while empty``
   * - ``credit_range``
     - Event credits to 9
     - ``a_credit_range: 9 event credits``
   * - ``credit_return``
     - Registered ``evt_credit`` high for one idle cycle
     - ``a_credit_return: event credit returned with all 8 credits held``
   * - ``credit_send``
     - Event credits to 0 and ``sent`` high for one cycle
     - ``a_credit_send: event sent without an event credit``
   * - ``event_range``
     - Reserved count to 23
     - ``a_event_range: event queue holds 0 entries and 23 reserved``
   * - ``event_overflow``
     - Count and reserved count to 22, one event written
     - ``a_event_overflow: 1 events written to an event queue holding 22``
   * - ``event_reserved``
     - Count to 5 with nothing reserved
     - ``a_event_reserved: event queue holds 5 entries with 0 reserved``

The model alone does not see three of these faults within the short run.
The runs with ``credit_range``, ``credit_return`` and ``event_range`` print
``BENCH PASS`` and fail only through their assertion, and the
``credit_range`` run passes when it is repeated with assertions off. The
other faults also break records that the model checks.

Mutant tests
------------

The sign-off's mutation check left three survivors. Each got a directed test,
and the check was run again with the command below, from the top of the
repository, for each level:

.. code-block:: sh

   env -u LIBS signoff run signoff/ack_slice.toml --only bench,mutants -j 4 --out build/tbh/slice_mut
   env -u LIBS signoff run signoff/ack_coalescer.toml --only bench,mutants -j 4 --out build/tbh/top_mut

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Survivors before
     - Caught before
     - Survivors after
     - Caught after
   * - ``ack_slice`` (``build/tbh/slice_mut``)
     - 92, 95
     - 30 of 30, 18 of 20 control
     - 92, 95
     - 30 of 30, 18 of 20 control
   * - ``ack_coalescer`` (``build/tbh/top_mut``)
     - 22
     - 29 of 30, 20 of 20 control
     - None
     - 30 of 30, 20 of 20 control

The figures before are those of the last whole sign-off of each level
(``build/signoff/ack_slice`` and ``build/signoff/ack_coalescer``). Both
levels meet the bars of 26 of 30 and 14 of 20 before and after. In run
``build/tbh/top_mut`` mutant 22 is caught by the run
``test=reset_core,reset_pipe,reset_tick``.

Top mutant 22 inverts bit 1 of the reset value of ``cur_tick`` in
``u_slice1.u_wheel``, so the slice's current tick starts at 2. The Interface
specification (section Ticks and timers) says that the current tick starts at
0 after a core reset and that arms made before the first tick advance after a
core reset use the ``ACK_DELAY`` value in effect 8 ``clk`` cycles before
``desc_ready`` rises. A flow armed then is due at tick
``ACK_DELAY``. ``reset_tick`` therefore sees the timer ACK two ticks early
under the mutant. The same test catches any other bit of that reset value,
and a lost reset, because each moves the ACK out of its one-tick window.

Slice mutant 92 sets ``upd_write`` to 1 in the forwarding select
``s1_sel_young``. ``upd_write`` is low only for a timer operation that finds
its flow not due, and such an operation writes back the state that it read,
unchanged (its ``next_state`` and ``next_armed`` equal its inputs). Under the
mutant, a younger update of the same flow selects that unchanged copy
instead of the SRAM word or the older write-back. That copy equals what
the younger update would have read. The older write-back of the same flow
is the one that the timer operation itself forwarded, and no write reaches
the SRAM or the armed map between the two reads, because a write-back owns
the port in its cycle. No port can see the mutant. ``quiet_timer`` puts a
descriptor right behind such an operation in every bank. The mutation
check's proof cuts the SRAM out, so that the two reads look independent,
and it leaves the mutant undecided. It stays listed as a survivor.

Slice mutant 95 removes the reset of ``s1_valid`` and ``s1_timer``. The
state fill starts at the first reset edge and holds ``issue`` low, so both
registers are 0 from the second reset edge on, while ``s2_valid`` is held
at 0 by its own reset until the reset ends. The Interface specification
(section Resets) asks for ``rst_n`` low for at least 8 cycles, and the
reset pipeline keeps that length at the slice. The mutant shows only after a
slice reset of a single cycle, which the specification does not allow, so
no legal input reaches it at a port. ``reset_pipe`` resets the block while
every bank's stage 1 holds an update. The mutant stays listed as a survivor.

Release 1.2 added clock gates, and the check drew its mutants again from the
new RTL. The slice's survivors were 92 (unchanged) and 94, which is mutant
95 above under a new number: the reset of ``s1_valid`` in a bank's address
stage. The testbench ``tb/ack_gating_tb.sv`` stands beside the locked one
and is listed in both sign-off configurations as an extra bench. Its run
``test=pulse`` sends one ``ack_req`` descriptor to a fresh flow in each of
the 16 banks, pulls ``rst_n`` low for one cycle 0 to 4 cycles later, and
checks that no record leaves the block after the pulse and that the flow's
next descriptor gets exactly the first ACK. Under mutant 94 a record
appears 10 to 12 cycles after the pulse in bank 3 of every slice. A reset
of one cycle lies outside the Interface specification (section Resets), so
the test checks a property of this design beyond its interface; with a
pulse 6 or more cycles after a transfer the design itself can still emit
the record that was already on its way, so the test keeps to 0 to 4. The
sign-off counts an extra bench in its coverage and mutants checks but not
at a release (``--release``), where 94 stays a survivor of the locked bench
alone. Mutant 92 stays a survivor for the reason given above. The top has
no survivor.

Release 1.3 changed only the top's clock wrapper, and the check drew the
top's mutants again from the new RTL: none survives (run SO10). The slice's
RTL is unchanged, and its survivors are 92 and 94 as above.

A probe bound into the bank pipelines, which is not kept in the repository,
counted the cases in simulation. ``quiet_timer`` put a descriptor in stage 1
behind a timer operation that wrote nothing once in each of the 16 banks, and
``forward`` did so one to three times in each bank. ``reset_pipe`` and
``reset_core`` each had a valid stage 1 at the first reset edge in all 16
banks. The mutants 92 and 95, and 22 applied to every slice, were also put
into copies of the RTL and run with the three tests on the simulator. Only
``reset_tick`` failed, and only on mutant 22.

Threshold testbench
-------------------

The testbench ``tb/ack_threshold_tb.sv`` (module ``ack_threshold_tb``) stands
beside the locked one, as ``ack_gating_tb`` does, and tests ``CNP_THRESHOLD``
at the top on release 2.0's RTL, where a threshold of 0 turns congestion
notification off. ``+test=threshold`` runs its three cases in one simulation
(``+test=window``, ``hold`` and ``reg_reset`` run one each), and
``+period_ns`` sets the ``clk`` period, 0.8 ns unless given. It starts with
both resets and writes ``TICK_PERIOD`` 0, so that no flow is ever due and each
record follows from the descriptors alone. It checks every record with the
per-flow rules of the reference model (``apply`` of ``ack_ref_pkg``) and keeps
its own history of the threshold. A flow's state is known exactly except
``marks``, which the bench keeps as the set of counts that the records so far
allow: a record that no allowed count and threshold value explains is an
error, and so is a descriptor that owes a record and sends none. The run ends
with ``BENCH PASS``, or with ``BENCH FAIL`` and a ``$fatal``, which exits
non-zero.

The rule is the Interface specification's (section Collisions, the row of a
write to ``BYTE_THRESHOLD`` or ``CNP_THRESHOLD`` in mid-traffic, and section
Resets, the ``s_axi_aresetn`` row). The bench checks a looser window, which
follows from that rule and from its own bounds on when an update starts. The
ports do not show when an update starts, so the bench bounds it: not before
the descriptor's transfer, and before the transfer of its record (for a
descriptor that sends no record, before the record of the flow's next
descriptor or the end of 64 quiet cycles). A written value may apply from the
cycle in which the write is first presented on the AXI4-Lite port, since
nothing can use a value before it is written, and must apply to an update that
starts 8 or more ``clk`` cycles after the write's ``s_axi_bvalid`` rises; the
default must apply to one that starts 8 or more ``clk`` cycles after the first
``clk_reg`` edge that samples ``s_axi_aresetn`` low. The old value may apply
until then. An update starts no earlier than its descriptor's transfer, so
every descriptor that the bench holds to the new value is held to it by the
Interface specification too, and one that it holds to the old value had its
update before the write was presented; the window stays true. The converse
does not hold: a descriptor transferred in the 8 cycles from the rise (or from
that ``clk_reg`` edge) may pass with either value. A descriptor whose bounds
lie in the span of one value is checked against that value alone, any other
against each value that its bounds allow.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Case
     - What it drives
     - What it checks at the ports
   * - ``window``
     - ``CNP_THRESHOLD`` 5; 12 flows in each of the 16 banks, brought to 4
       marks (even entries) or 3 (odd). A stream of 192 marked descriptors
       with ``ack_req``, one a cycle over the 16 banks and one to each flow,
       with the write of 0 presented after the 64th; a second stream, the
       flows in the other order, with the write of 3 after the 64th; then
       four marked descriptors to each flow under 3
     - Every record against the values that its bounds allow; in each write's
       window a descriptor of every bank; each flow's marks resolved to one
       count by the end. In the run, the write of 0 had 51 descriptors whose
       records left in the 64 cycles before the write, checked against 5
       alone, 25 in the window (1 fits only 5, 11 only 0, 13 either) and 64
       taken in the 64 cycles after it, checked against 0 alone; the write
       of 3 had 50, 25 (14 fit only 0, 11 only 3) and 64
   * - ``hold``
     - ``CNP_THRESHOLD`` 255; 254 marked descriptors to four flows A (slice s,
       bank s) and 253 to four flows B. Threshold 0, then six marked
       descriptors to each flow: in sequence with ``ack_req``, two in
       sequence without it, a duplicate, one ahead, one in sequence with
       ``ack_req``. Threshold 255, then one marked descriptor without
       ``ack_req`` and one with it
     - The register reads 0 and 255 as written. While it is 0: no record
       with ``cnp``, four ACK or NAK records per flow with ``ecn`` set, and
       none for the two descriptors without ``ack_req``, whose records under
       255 would have been a CNP alone for flows A. Under 255 again: A sends
       a CNP alone (with the first descriptor's ``psn``) at the first marked
       descriptor, 254 + 1 >= 255, then an ACK without ``cnp``; B sends
       nothing, then an ACK with ``cnp``. B shows that the count was held, not
       counted: 254 and 255 act alike under every threshold, as the count
       saturates
   * - ``reg_reset``
     - ``CNP_THRESHOLD`` 255; in every bank a flow C with 2 marks, a flow D
       with none and 8 flows S with 3. Threshold 0 and two marked
       descriptors to each C and D. A stream of 128 marked descriptors to the
       flows S, one a cycle, with ``s_axi_aresetn`` alone low for 3 ``clk_reg``
       edges after the 48th; then four marked descriptors to each C, D and S
     - AXI4-Lite ready and valid low during the reset; ``CNP_THRESHOLD``
       reads 4 after it, and the other RW registers their defaults; the
       flows S against 0 and 4 by the bench's window (35 checked against 0
       alone, 23 in the window, of which 12 fit only 0 and 11 only 4, and 64
       against 4 alone); C sends its one CNP at its 2nd marked descriptor
       and D at its 4th, counted from the held marks against 4

The bench was run from the top of the work tree, on the file list of
``design.json`` and the bench files of the gating testbench's entry with
``tb/ack_threshold_tb.sv`` in place of ``tb/ack_gating_tb.sv``, and the clock
gate model ``scripts/scan_shift/clock_gate_cells.v``, in the simulator
(``poppy sim -f FILES.f --top ack_threshold_tb --seed 1 --timescale 1ns/1ps
--threads 4 +test=threshold +period_ns=P``) and in Verilator 5.046
(``verilator --binary --timing --timescale 1ns/1ps --top-module
ack_threshold_tb -f FILES.f``). Release 1.4's RTL is the ``rtl`` folder of
commit ``f12b6e0``, taken with ``git archive``; it stores a written 0 as 1.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - RTL
     - Runs
     - Result
   * - Release 2.0 (work tree)
     - Both simulators, 0.8 and 0.8889 ns
     - ``BENCH PASS``: 5,372 descriptors and 5,352 records, 5,279
       descriptors checked against one value and 73 against two; 0.4 to
       0.8 s in the simulator, 0.2 to 0.3 s in Verilator after a build of 15
       to 18 s. The four runs print the same lines
   * - Release 1.4 (``f12b6e0``)
     - Both simulators, 0.8 and 0.8889 ns
     - ``BENCH FAIL 242 errors``, exit 1, in all four runs: ``window`` 132,
       ``hold`` 26, ``reg_reset`` 84. First error of ``window``: ``flow 05d:
       record for flow 05d psn 5edf72 length 1255 ack_req ecn (cycle 1403),
       CNP_THRESHOLD 0, marks 4: seen ... ack cnp req ecn, expected ... ack
       req ecn``, a descriptor taken 9 cycles after ``s_axi_bvalid``; of
       ``hold`` and ``reg_reset``: ``CNP_THRESHOLD written 0: read of 08 gave
       00000001 with 00, expected 00000000 with 00``, followed by records
       with ``cnp`` while the threshold was 0

What the bench cannot see. The window is bounded by the transfers, not by the
update itself, and the Interface specification gives no shortest time from a
descriptor's transfer to its update. Copies of release 2.0's RTL with K more
register stages on the slice's threshold input pass for K up to 11 and fail
from 12 (``window`` and ``reg_reset``). A count of 254 cannot be told from 255
at the ports. A copy that counts marks while the threshold is 0 (sending no
CNP) passes ``window`` and fails ``hold`` (flows B) and ``reg_reset``
(flows C). These copies were run once in Verilator and are not kept. The
stimulus is fixed (the bench takes no seed), ``rec_ready`` stays high, the
ticks are stopped, so no timer operation meets a threshold change, and
``BYTE_THRESHOLD`` is not written.

The line ``assign marks_inc = (&state.marks) ? state.marks : state.marks +
1'b1;`` of ``ack_flow_update`` has a saturation arm that no input reaches: a
count that meets the threshold, at most 255, sends the CNP and clears
``marks``, and a threshold of 0 counts nothing, so the stored count never
exceeds 254. A ``[[coverage.exclude]]`` entry for it matches its points by the
line's text, so it leaves out both arms of the ``?:`` (2 points), the
reached one too. The bench is not yet listed in the sign-off configurations.
With it listed as an extra bench (``+test=threshold``) and the exclusion
added, in a copy of the work tree, ``signoff run CONFIG --only
design,coverage`` passed at both levels: the bench's run ended with ``BENCH
PASS`` under the sign-off's own build at 0.8889 ns, the exclusion matched 2
points, and lines and branches stood at 99.6% at the top and 99.4% and 99.3%
in the slice, with only the case default at ``ack_timer_wheel.sv`` lines 111
and 112 not reached.

ECO 1
-----

ECO 1 (a ``CNP_THRESHOLD`` of 0 turns congestion notification off) changed
the testbench and the reference model in release 1.4.1 as a patch, which
that release applies to a copy of its sources. From release 2.0 the patched
testbench and model are the testbench of the main line, and the RTL holds
the function itself. The section below is the record of release 1.4.1. In the patched
model a marked descriptor is neither counted nor compared while the
threshold is 0, its record keeps the ``ecn`` bit, and a descriptor whose
record would have been a CNP alone sends none. The register mirror stores a
written 0 as 0.

The new test ``cnp_off`` joins the register run, ``+test=regs,cnp_off``, so
the bench keeps twelve runs. It starts with a core reset, runs marked
traffic to all 16 banks and, at a threshold of 8, gives five flows in each
bank 0, 2, 3, 5 and 7 marks and one more flow an outstanding NAK. It then
writes a threshold of 0 with traffic running. While the threshold is 0 it
checks that the register reads 0, that no record carries ``cnp`` and the
``CNP_COUNT`` registers stand still, that every bank receives marked
descriptors, that every ACK keeps ``ecn`` without ``cnp``, and that the
flows with a NAK outstanding send nothing. It then writes a threshold of 4,
the held count plus one of the flow holding 3, and checks that each flow
sends exactly one CNP, at its 4th, 2nd, 1st, 1st and 1st marked
descriptor, and each flow with a NAK outstanding one CNP alone at its 4th.
A count kept while the threshold was 0 would bring the CNP early, a count
cleared would bring it late. Traffic during the update window of each
threshold write carries no mark, so the outcome does not depend on when the
write reaches the slices.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Bench
     - Design
     - Result
   * - Patched
     - Patched RTL, in both simulators
     - All 12 runs pass (7.2 s in the simulator, 9.7 s in Verilator); ``regs,cnp_off`` also passed with seeds 2 to 7
   * - Patched
     - Both ECO netlists (sign-off ``gatesim``, run SO15)
     - Pass
   * - Patched
     - Release 1.4's RTL
     - ``axi`` fails with 5 errors, first ``full write: read of 08 gave 00000001 ..., expected 00000000``; ``regs,cnp_off`` fails with 511 errors, of which the run prints the first 40, all from the register step that writes 0; its own progress lines report 332 CNP records while the threshold was 0 and 0 of 80 probe flows with ``ecn`` and without ``cnp``. ``+test=cnp_off`` alone fails first with ``CNP_THRESHOLD written 0: read of 08 gave 00000001 with 00, expected 00000000 with 00``
   * - Locked
     - Patched RTL
     - ``axi`` fails with 5 errors, first ``full write: read of 08 gave 00000000 with 00, expected 00000001 with 00``; ``regs`` fails with 61 errors, first ``flow 4d0 record for the descriptor of cycle 5940 ...: expected ... cnp ecn, seen ... ack due timer``, all 61 on descriptors inside the threshold-0 step; the other ten runs pass
   * - Locked
     - Release 1.4's RTL and both netlists
     - All 12 runs pass (the sign-off of run SO14)

The runs on release 1.4's RTL and the locked bench's runs on the patched
RTL were made once, in the simulator with seed 1, outside the sign-off;
release 1.4's RTL is release 1.3's, which release 1.4 does not change.

The ECO configurations' mutation checks run on the patched RTL with the
patched bench (``make eco-function-ack_slice`` and
``make eco-function-ack_coalescer``). The top's bench alone catches every
mutant and every control mutant. The slice's catches every mutant and 90%
of the control mutants; mutant 92, argued above, survives, and 94 is caught
only by the extra bench, as in release 1.3. A descriptor in flight while
the threshold changes and a register reset while the threshold is 0 were
left out of ``cnp_off`` on purpose; release 2.0's threshold testbench (section
Threshold testbench) covers them, and ``marks`` held at 254 under a threshold
of 0 in place of the unreachable saturated count. The model-checking models
have no threshold-0 case.

On release 2.0's RTL the sign-off's function checks of the 1.25 GHz
configurations (CI and run SO16) pass with the bench, both extra benches,
coverage and mutants: the slice's bench catches every mutant and 95% of the
control mutants (19 of 20, mutant 92 surviving), and the top's every mutant
and every control mutant.

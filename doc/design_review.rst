Design review
=============

The plan in the Design specification was reviewed before design work began,
and again after the changes that the Interface specification made to it
(the ``clk_reg_phase`` input, the register reset, combined records and the
forced timer wait). Each review worked concrete cases through the plan and
kept only the faults that it could show. The tables give each failing case,
its severity, the fix or the reason for none, and the test or run that
covers it. Tests are testbench runs, named by their ``+test=`` argument.

A row is open until its covering test or run is in the repository and
passes. A row whose test fails stays in the table with that result.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Flow F is armed and due. A descriptor with PSN 500 reads F, and the scanner reads F in the next free cycle, before the descriptor's write-back. The scanner acknowledges through 499 and disarms F, while the descriptor found F armed and did not arm it again. PSN 500 is never acknowledged, and with ``ack_req`` set the acknowledged PSN goes backwards.
     - High
     - Timer operations pass through the bank's pipeline with the same forwarding. The due test, the ACK and the disarm happen in the update stage, in order with descriptors.
     - Murphi model of the bank pipeline (fault run ``bank_timer_no_forward``), ``+test=forward``, ``+test=cases``
     - Passed
   * - 2
     - The 256 flows of one bank arrive in turn at one per two cycles with an ACK delay of about 1,024 cycles. Each flow comes due about once in 1,024 cycles, so the scanner needs about one read in four cycles from a port that descriptors already fill. The rate falls to about 0.3 per cycle, or the scanner never catches up.
     - High
     - A descriptor that finds its flow due sends the coalesced ACK itself, so flows that keep receiving need no timer operation. The single-bank rate is stated together with the bound for pending timer operations.
     - ``+test=bank``, 499.7 descriptors per 1,000 cycles
     - Passed
   * - 3
     - ``ACK_DELAY`` is 4 at tick 10, and flow A arms for tick 14. A register write or a register reset sets the delay to 8, and flow B arms for tick 18. The one arm merge register marks only one slot, so one of the flows stays armed with no mark and is never acknowledged. A delay of 0 or 1 marks a slot that is already scanned, or races its scan, and the ACK comes 256 ticks late.
     - High
     - Each slice samples ``ACK_DELAY`` when its tick advances, the register clamps the delay to at least 2, and the arm merge is written before the scan of its slot.
     - ``+test=regs``, ``+test=reset_reg``, ``+test=stall``
     - Passed
   * - 4
     - ``TICK_PERIOD`` is 1,000 and ``rec_ready`` stays low for 3,000 cycles. The event queue fills and the scanner stops inside a group. The next three ticks each read and clear their slot, so the rest of the group and two whole slots are lost.
     - High
     - Each slice keeps its own current tick, which advances only when its scanner has finished the slot, and a saturating count of ticks not yet scanned. Arms are made against that tick.
     - ``+test=stall``, with a wheel slot in use at every tick
     - Passed
   * - 5
     - ``rst_n`` and ``s_axi_aresetn`` fall and rise together. The core reset cleared the divider, so ``clk_reg`` had no edge during the resets and the register block never sampled its synchronous reset. Its registers and AXI4-Lite outputs stayed unknown.
     - High
     - The case no longer arises. Neither reset reaches the divider, which follows ``clk_reg_phase``, so ``clk_reg`` never stops, and ``s_axi_aresetn`` resets the register block. The first fix, which ORed the core reset into the register reset, was withdrawn by row 1 of the second review.
     - ``+test=reset_both``, four-state reset simulation
     - Passed
   * - 6
     - The plan clocked the SRAM pins 60 ps after the bank flip-flops. At FF, with the macro's 50 ps hold, data must then stay until about 96 ps after the launching clock against about 42 ps of clock-to-output. Every macro input misses by about 54 ps and needs four or five buffers, and the offset uses 60 ps of the skew limit. The read path needs no offset.
     - High
     - The SRAM clock pins hang on the register tree, level with the bank flip-flops within 20 ps, and hold repair pads the macro inputs.
     - Slice clock tree run B1: SRAM clock pins 2 to 5 ps after their read-data flip-flops, hold buffers 5.0% of cell area
     - Closed
   * - 7
     - An RVT clock buffer is about 27% slower than an LVT one. Scaled from a 52,000-cell block with about 300 ps of LVT tree, an RVT slice tree reaches the SRAM pins in about 360 ps. With 250 ps of top tree the outer slices arrive at about 610 ps, over the 595 ps limit.
     - High
     - LVT clock buffers in both trees, clock nets on M5 and M6, and budgets of 200 ps for the top tree and 270 ps for the slice tree.
     - Clock tree runs B1 and C1: 595 ps limit met with 377 ps at SS to every flip-flop and SRAM pin, flat
     - Closed
   * - 8
     - ``clk_reg`` rises on every second ``clk`` edge. With all four slices busy, the round-robin arbiter grants each slice on the same phase every time, so two slices' counters never count if they sample on ``clk_reg``. A burst from one slice counts half.
     - Medium
     - The counters count on ``clk`` in the top, and the register block reads them as a synchronous transfer.
     - ``+test=axi``, counters after a one-slice burst and after four-slice traffic
     - Passed
   * - 9
     - The SRAM samples its address on its own edge. Counting the queue write, an address register, the macro's sample and the read data register, the outer slices take 15 cycles, and one more register in the top's record buffers makes 16.
     - Medium
     - The queue head drives the SRAM address through the arrival and timer select, so the macro's own register is the address stage. The arbiter's buffers are bypassed when empty.
     - ``+test=latency``, 14 cycles through the outer slices and 12 through the inner ones
     - Passed
   * - 10
     - The top's 14,000 cells at 0.16 um2 take 2,240 um2 of a 31 x 111 um spine (3,441 um2), so it starts at 65% before the clock delay cells, the boundary hold buffers and the growth from scan netlist to routing.
     - Medium
     - The spine is 42 um wide and the die 562 x 113 um.
     - Top placement run T7 and routed run C1: spine 46.5% and 48.9% of its rows
     - Closed
   * - 11
     - Rows at 54% need 7,704 um2, and with the macros and 1 um halos a 125 x 90 um slice has almost no margin. The flow's default macro halo of 10 um does not let two 42 um banks stack in 90 um.
     - Medium
     - The slice is 124 x 92 um, with 1 um halos set in the floorplan, a 0.5 um core margin and no core ring.
     - Floorplan check, slice 54.1% at the floorplan
     - Passed
   * - 12
     - The kit's SRAM model ORs each write into the stored word and reads X in a cycle without chip enable. With it, the zero fill after reset leaves every entry unknown, and four-state simulation shows an unknown ``rec_valid``.
     - Medium
     - The SRAM wrappers use the project's own models, whose writes overwrite the word.
     - ``+test=workload`` on the project's models, four-state reset simulation
     - Passed

Noted without change
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - No.
     - Case
     - Severity
     - Reason for no change
     - Covered by
     - Status
   * - 1
     - Hold from the spine stations into the inner slices comes to about 0 ps at FF, because the inner slices are clocked late to match the outer ones.
     - Low
     - Hold repair with margin covers it, and the plan needs no change.
     - Flat timing of run C1: hold into the inner slices +63.2 and +68.7 ps at FF
     - Closed
   * - 2
     - The split of the IR drop limit between slice and top could not be judged while the plan did not say where the supply enters the top.
     - Low
     - The plan now states that the top's supply pins are its M9 straps, fed by the chip over their whole length.
     - IR drop in the sign-off of each level (run SO3, estimates because the SRAMs have no power model): slice 0.59% of 1%, top 0.70% of 2%
     - Closed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 1
     - The block accepts a write address and its data, and ``rst_n`` falls before ``s_axi_bvalid`` rises. The core reset also reset the register block, so the response never comes and the master waits for it.
     - High
     - ``clk_reg`` keeps running through both resets, and only ``s_axi_aresetn`` resets the register block. Accepted transfers complete across a core reset.
     - ``+test=reset_core``, ``+test=axi``
     - Passed
   * - 2
     - A core reset cleared the divider, so ``clk_reg`` restarted on a ``clk`` edge set by the end of the reset. When the reset ended on the other parity, ``clk_reg`` was one ``clk`` cycle off the register master's clock, and the boundary carried no phase by which the chip could tell.
     - High
     - The ``clk_reg_phase`` input sets the divider at every ``clk`` edge, so ``clk_reg`` stays in phase with the register master whatever the resets do.
     - ``+test=reset_core``, ``+test=reset_both``
     - Passed
   * - 3
     - An in-sequence descriptor with ``ack_req`` set, whose ECN mark brings ``marks`` to ``CNP_THRESHOLD``, needs an ACK and a CNP. A record carried one kind and a descriptor sends at most one record, so one of the two was lost.
     - High
     - The record carries ``ack``, ``nak`` and ``cnp`` as flag bits, so one record holds an ACK or a NAK together with a CNP.
     - ``+test=psn``, ``+test=workload``
     - Passed
   * - 4
     - A bank receives descriptors at one per two cycles, and the plan forced a waiting timer operation after 16 cycles. A forced operation that sends an ACK costs two cycles, so the bank takes 7 descriptors in 16 cycles, about 437 in 1,000, below its rate of one per two cycles.
     - High
     - A timer operation is forced only after 2,048 cycles of waiting. One for a flow that is not due costs a single read cycle. A saturated bank then keeps at least 499 descriptors in 1,000 cycles.
     - ``+test=bank``, forced slots in all 16 banks
     - Passed
   * - 5
     - The insertion delay from the ``clk`` pin to the record output register, with its clock-to-output, would leave too little of the cycle for the 400 ps record output budget.
     - None
     - The case does not hold as stated. Port budgets count from the mean clock arrival at the port registers, as the sign-off measures them, and the chip balances its tree to that arrival. What the case does require, port registers close to the mean arrival, is held by the sign-off's port skew check.
     - Sign-off timing of the top in run SO3: port skew 20.8 ps against 44 ps
     - Passed

Release 1.2 review
------------------

The gated memory and register clocks of release 1.2 were reviewed against
the requirements, the RTL of release 1.1, the slice's clock script and the
records of release 1.1, before the RTL changed. The figures below are from
run SO8, the release run of 1.2, and from the builds in the run record,
section Release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 13
     - An ICGx1 that must not be resized drives the SRAM's 25 fF clock pin: about 184 ps of delay and 356 ps of slew at SS, against 47 ps from the leaf buffer copy. The SRAMs would be clocked about 150 ps late and break their own slew limit of 227 ps.
     - High
     - The gate drives the macro's own copy of the leaf buffer beside the clock pin, and takes its clock from the tree net one buffer above the leaf of the read-data registers. The move of gates to the middle of their sinks leaves the memory gates out.
     - ``make sram-clocks`` on the routed slice: clock slew 37.0 to 39.0 ps at SS and 19.5 to 21.4 ps at FF; each SRAM 2.8 ps before to 6.7 ps after its read-data registers at SS and 3.7 ps before to 3.1 ps after at FF
     - Passed
   * - 14
     - The configuration link's bit 0 is ``tick``, not a valid. With its data gated behind bit 0, a threshold or ACK delay written between ticks reaches the slices only at the next tick, 1,125 cycles after reset at the default period, and never with a tick period of 0.
     - High
     - Only the descriptor and event stations are gated. The configuration stations stay on the free clock.
     - ``+test=regs`` and ``+test=workload`` (threshold and ACK delay changed in mid-traffic) on the RTL and on both netlists in the sign-off's bench and gate-level runs of SO8
     - Passed
   * - 15
     - A gated read-data register leaves the SRAM no free leaf to be level with, and a memory gate behind the read-data gate loses a lone read, because ``ram_ce`` and ``s1_valid`` are high in different cycles.
     - High
     - Each bank's read-data register stays on the free clock beside its macro and keeps its load enable.
     - The slice's clock stage found a free leaf for every SRAM (16 to 18 of a bank's 62 read-data registers on it, 2 of the wheel's 3); ``+test=latency`` and ``+test=forward`` (single arrivals and back-to-back arrivals) on the gated RTL and netlists
     - Passed
   * - 16
     - Armed map words of 8 entries give 128 gates per slice. Each gate edge adds scan hops between flip-flops on different branches, at about one hold buffer per hop, against 210 hold buffers of headroom flat and 16 tree cells per slice.
     - Medium
     - Words of 32 entries: 32 gates per slice. The hops were counted on the routed levels (``make scan-hops``).
     - Slice hops across a gate edge 625 in release 1.1, 774 in 1.2; hold buffers per slice 1,608 to 1,479 (``make cell-classes``); tree cells per slice 684 to 751
     - Open: the hold buffers fell, but the tree aim of 700 cells is missed (751), see the run record

Release 1.3 review
------------------

The plan of release 1.3, which moves clocks to cut the hold buffers of
release 1.2, was reviewed against the requirements, the RTL and flow of
release 1.2, the interface specification, the SRAM view and the records of
run SO8, before the RTL changed. The figures below are from run SO10, the
release run of 1.3, and from the builds in the run record, section
Release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 17
     - To bring ``clk_reg`` within 25 ps of ``clk`` at SS, the divider flip-flop would be clocked 141 to 191 ps early. It is itself a ``clk`` sink, the earliest already, and the flat ``clk`` skew would grow from 31.6 ps to 166 to 214 ps, over the 100 ps limit.
     - High
     - ``clk_reg`` comes from a clock gate on an ordinary ``clk`` branch at the middle of the spine, enabled by the inverse of the flip-flop that samples ``clk_reg_phase``, with its test enable tied low. Both modes define ``clk_reg`` at the gate's output with edges 1, 2 and 5 of ``clk``. The flip-flop is balanced with the spine's registers.
     - The flat clock table of SO10: ``clk`` skew over the flip-flops 33.6 ps at SS, ``clk_reg``'s latest register 27.7 ps after ``clk``'s at SS and 18.4 ps before it at FF; the locked testbench's AXI cases on the RTL and both netlists; the scan shift check (chain 16 on ``clk_reg``)
     - Passed
   * - 18
     - The top's worst setup path runs from ``rst_n`` into ``s_axi_rdata[0]`` through six hold buffers to a ``clk_reg`` 166.5 ps late. With the buffers gone and ``clk_reg`` x ps after ``clk``, its slack is about x - 1 ps.
     - High
     - ``rst_n`` enters at the middle of the south edge beside ``clk``. ``clk_reg``'s registers are balanced 15 ps after the spine's on the mean of SS and FF, from the setup of the port paths into ``clk_reg`` and the hold of the paths from ``clk``.
     - The sign-off's top setup slack in SO10 and that path's report in the run record; the locked testbench's reset and ``STATUS`` cases
     - Passed
   * - 19
     - The SRAM view's 50 ps hold holds at every corner. One tree level is worth 34 to 38 ps at SS and 18 to 22 ps at FF, so two levels leave each input 2 to 9 ps short and three take 101 to 115 ps of input setup at SS.
     - High
     - Each macro's gate takes its clock two buffers above the leaf of its read-data registers, and the threshold voltage of its buffer copy trims the lead toward 35 ps at SS. The flip-flops that launch the write data are clocked about as early as the read-data registers, so no buffer per input stays.
     - ``make sram-clocks`` on SO10's slice: leads 32.3 to 34.7 ps at SS and 24.6 to 26.9 ps at FF, input hold 22.6 ps or more at FF without a buffer, address setup 75.0 ps or more at SS; no hold buffer on an SRAM input (``make hold-branches``)
     - Passed
   * - 20
     - Within one gate's branch a scan hop needs about 4 ps and takes no buffer. The scan-input buffers sit on hops between branches and on the free clock, so reordering hops within a branch removes none.
     - High
     - The slice's clock stage orders each chain again on the built tree by each hop's predicted hold need, which counts the reconvergence credit of the clock path its two flip-flops share, within a tenth more chain wire. An order by clock arrival alone, from the later branch to the earlier, was tried first and added buffers (run record, build V7).
     - ``make scan-hops`` and ``make hold-branches`` of SO10: hops between branches per slice 774 to 537, hold buffers on scan inputs flat 1,550 to 688 (``make cell-classes``)
     - Passed: the hops are ordered by predicted need, not all from the later branch to the earlier
   * - 21
     - A 60 ps minimum on the slice's ``rst_n`` once missed shift-mode hold by 24 ps at FF, because shift mode times the same port with 0 and the flow repairs hold once.
     - Medium
     - A raised minimum on a slice port carries the same figure in the shift constraints and the sign-off configuration, with its reason. Release 1.3 raises none, because every port budget of release 1.2 stays.
     - The sign-off's shift-mode hold at both levels in SO10; the slice's constraints, which keep every functional input at 0 in both modes
     - Passed

Release 1.4 review
------------------

The plan of release 1.4, which adds spare cells to both levels, and of
release 1.4.1, which makes the first change of function (ECO 1, a
``CNP_THRESHOLD`` of 0 turns congestion notification off) as a metal-only
change on release 1.4's layouts, was reviewed against the requirements, the
RTL, flow and interface specification of release 1.3, the cell library, the
sign-off's notes on frozen layouts and ECOs, and the records of run SO10,
for ordinary operation, mode changes and budgets together. The figures below
are from run SO14, the release run of 1.4, run SO15, the release run of
1.4.1, and the builds in the run record, sections Release 1.4 and
Release 1.4.1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 22
     - A spare flip-flop with its clock tied to a constant is an unclocked register, so the placement stage's constraint check and CI's check of each mode fail with 16 of them per slice. Wiring its clock to a leaf later adds a tree sink, which the frozen clock tree comparison refuses.
     - High
     - Each group's spare flip-flop is an ``SDFHx1`` on the free clock, made after global placement and before the tree, with its data input tied low, stitched into the chain that passes it, and not ``dont_touch``. An ECO rewires only its data input and output.
     - The placement stage's constraint check and each mode's check in SO14 and in CI; the scan shift check through every chain (8,795 flip-flops in 8 chains per slice, 17 chains at the top); the frozen clock tree comparison of both ECO configurations in SO15
     - Passed
   * - 23
     - The library has no MUX2, and the flow bars every xp and x1p size. ECO 1's zero test reaches the four update stages of a slice over about 150 um, where an x1 gate's output transition at SS exceeds the 320 ps limit, and no cell may be resized.
     - High
     - Groups of allowed drives: x1 gates, ``AO22x1`` with an inverter as the multiplexer, ``AND2x2``, ``OR2x2``, two ``BUFx2`` and two ``BUFx4``. The zero test drives each half of the slice through a spare ``BUFx4``.
     - The electrical check of both ECO configurations in SO15; the spares used, listed in the run record
     - Passed
   * - 24
     - An incremental route of the 36 changed slice nets also moves neighbouring and clock wires, and the frozen table, which compares cells, places and clock sinks, does not see moved wires while the flip-flop skew stands within 2 ps of its limit.
     - High
     - The changed nets are routed in a scratch session read from the DEF, with every other net held as special wiring and the nets with a non-default rule compared after the route, and their wiring is spliced into the patched DEF. The splice fails if any other net's wiring text differs. The goal on ``nets_rerouted`` is the script's list.
     - The frozen tables and goals of both ECO configurations in SO15 (36 and 2 nets rerouted, no cell added, removed, moved or resized); the flat clock table on the ECO layouts
     - Passed
   * - 25
     - The locked testbench fails on ECO 1 well beyond its checks of a threshold of 0: the register mirror holds 1 after a write of 0, and the model takes each marked descriptor at threshold 0 as a CNP.
     - Medium
     - The run record gives the locked bench's failing runs on ECO 1 and their first errors. That nothing else changed rests on the patched testbench and on equivalence.
     - The locked bench on the patched RTL (Test plan, section ECO 1): the runs ``axi`` (5 errors) and ``regs`` (61 errors) fail, the other ten pass
     - Passed
   * - 26
     - The slice's design file already lists twelve runs, the most that the sign-off's bench takes, so a thirteenth run of a new test fails the design check.
     - Medium
     - The new test ``cnp_off`` joins the register run: ``+test=regs,cnp_off``.
     - The design and bench checks of both ECO configurations, in CI and in SO15
     - Passed
   * - 27
     - The update compares the incremented count, so with ``marks`` at 3 a threshold of 4 also sends the CNP at the next marked descriptor, against the plan's wording on the count.
     - Low
     - The patched Interface specification words rule 5 on the count plus one, and the new test writes a threshold equal to a flow's held count plus one.
     - The patched testbench's ``cnp_off`` test, on the patched RTL and on both ECO netlists
     - Passed

Facts corrected at this review: a timer operation takes a slot by force after
2,048 cycles, as the Interface specification (section Ticks and timers)
says, not after 16; the library has no MUX2 cell; and three bounds of
release 1.4 are tighter than release 1.3's aims (hold buffers flat at most
2,500, clock network power within 1% and sign-off power within 0.5% of
release 1.3).

Release 2.0 review
------------------

The plan of release 2.0, a 1.25 GHz speed grade on one layout per level with
ECO 1 in the RTL, was checked against the requirements, the built design, its
budgets and the records of runs SO14 and SO15, and the sign-off's rules on
timing, power, the bench and the lock, for ordinary operation, limits and
budgets together. The figures below are from the builds F1 to F6 in the run
record, section Release 2.0, from run SO16 (the whole sign-off of all four
configurations on build F5, which wrote the record) and from run SO17, the
release run of 2.0.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 28
     - Of the slice's 29.493 mW at release 1.4, 23 mW is the macros' fixed figure (5 mW per 256x64, 3 mW per 256x32), and 92 of the top's 125.95 mW. A bound of 15% more at 1.25 GHz would allow 3.7 mW of growth per slice, more than half of the part that can change.
     - Medium
     - The bounds keep the fixed part out of the margin: at 1.25 GHz the rest may rise by the clock ratio and 5% (slice 30.57 mW, top 131.6 mW), at 1.125 GHz by 3% (29.69 and 127.0 mW), and the clock network power by the ratio and 2% (5.47 and 7.51 mW).
     - The power figures of both grades' sign-off and ``make clock-power`` at 1.25 GHz in SO17, against these bounds in the Release notes, section Release 2.0
     - Passed in SO17: sign-off power 30.131 and 129.54 mW at 1.25 GHz, 29.490 and 126.08 mW at 1.125 GHz; clock network power 5.35 and 7.40 mW. The top's 7.57 mW on build F5 (run SO16) failed until its tree kept release 1.4's leaf slew (build F7)
   * - 29
     - At run SO14 the top's flat share of the event output is 396.0 ps; the rule of the share plus 50 ps gives 446 ps, and the slice's own worst event output path then fails by 24.5 ps at 800 ps while flat the same pins keep over 100 ps. The two worst paths leave through different pins.
     - Medium
     - The slice's budgets are set per pin group from the flat share of each group's worst path at 800 ps, within what leaves the slice's own worst path through the group its slack; ``evt_valid`` and ``evt_data`` are groups of their own (410 and 220 ps).
     - The slice's sign-off at 1.25 GHz (its port budgets) and ``make check-budgets`` at 800 ps in SO17
     - Passed in SO17: the slice's port budgets at both grades; flat at 800 ps every group keeps its slack, ``evt_valid`` with a share of 339.8 ps, 79.9 ps of slice slack and 181.7 ps flat
   * - 30
     - The sign-off gives the bench the first clock's period from the design file (0.8889 ns), and the power check wants the workload's clock at the SDC's period within 1%, so with the SDC at 800 ps both 1.25 GHz configurations would fail power, and the top would count its slices' power from the 1.125 GHz run.
     - Medium
     - Each grade has design files of its own (period and target 0.8 ns), and the 1.25 GHz top takes its slices' power and verdict from the ``ack_slice_1250mhz`` run.
     - The power and bench checks of both 1.25 GHz configurations in SO16 and SO17
     - Passed in SO16 and SO17: the 1.25 GHz bench and workload run ``clk`` at 0.8 ns, and the power check takes the slices from their 1.25 GHz run
   * - 31
     - The 1.25 GHz limits keep the cell ceilings of 52,000 and 28,000, twice the requirements' estimates, which the pending row ``limits_cells`` already lists.
     - Low
     - Declined: the ceiling is twice each level's estimate on purpose, because synthesis settings alone move the count by half, and both grades share one netlist, so they keep one ceiling. The size figures are compared with the estimates in the project's own records.
     - The size check of both grades and the pending row ``limits_cells``
     - Declined
   * - 32
     - Once the lock holds release 1.4.1's testbench and the grade's limits, a rebuild of release 1.4.1 or earlier fails its lock check, and the patched testbench fails release 1.4's RTL at the threshold-0 test.
     - Low
     - The releases up to 1.4.1 keep their own sign-off runs (SO3 to SO15) as their record, and the Release notes, section Release 2.0, say so.
     - The Release notes, section Release 2.0
     - Passed
   * - 33
     - ``CNP_THRESHOLD`` is at most 255, and a count that meets it sends the CNP and clears ``marks``, so the planned case of ``marks`` saturated at 255 under a threshold of 0 cannot be reached.
     - Low
     - The case is ``marks`` at 254 under a threshold of 255, then 0 with marked descriptors (no CNP, ``marks`` held), then 255 again (a CNP at the next mark). The saturation arm of ``marks_inc`` is excluded from coverage with that reason.
     - The threshold testbench (Test plan, section Threshold testbench), an extra bench of all four configurations, in CI and SO17
     - Passed: the testbench passes on release 2.0's RTL at 0.8 and 0.8889 ns and in every configuration's bench check, and fails on release 1.4's RTL with 242 errors
   * - 34
     - ``TICK_PERIOD`` resets to 1,125 cycles, 1 us only at 1.125 GHz, so the default ACK delay shortens from 8 to 7.2 us at 1.25 GHz.
     - Low
     - The reset value stays, because the testbench holds it, and the Integration notes tell the user of the faster grade to program 1,250.
     - The Integration notes, section Register defaults at 1.25 GHz
     - Passed

Facts corrected at this review: the inner slices take 12 cycles and have
three to spare, so only the outer path has just one; the flat paths into
the outer slices at SO15 (+62.4 and +70.2 ps) are scan inputs timed in
``func`` against half the period, not descriptor paths; and the hold bound
gave only the FF figures, while at SS they are +47.5, +37.7 and +37.6 ps.

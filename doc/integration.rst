Integration notes
=================

``ack_coalescer`` is delivered as a hard block of 602 x 121.2 um that sits
between the receive parser to the south and the transmit engine to the
north. One layout serves two speed grades: 1.125 GHz, with ``clk`` at
888.9 ps and ``clk_reg`` at 1,777.8 ps, and 1.25 GHz, with ``clk`` at 800 ps
and ``clk_reg`` at 1,600 ps. Its descriptor link faces the parser and its
record link faces the transmit engine, both within the span of the central
spine. You connect it to the chip's core clock, to the register master's AXI4-Lite port, to two resets
and to the scan chains. The ports and their behaviour are defined in the
Interface specification, and the pin sides in the Design specification,
section Floorplan.

Speed grades
------------

The same layout is signed off at both grades. The table gives the
sign-off's figures of run SO18 for each level, with the flat timing of the
two levels together. Figures on paths through the SRAM macros and the power
figures are estimates, because the macros have a typical-only view.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.25 GHz
     - 1.125 GHz
   * - ``clk`` and ``clk_reg`` periods
     - 800 and 1,600 ps
     - 888.9 and 1,777.8 ps
   * - Setup slack at SS, slice, top, flat
     - +52.6, +35.0, +27.7 ps
     - +141.5, +85.3, +83.1 ps
   * - Hold slack at FF, slice, top, flat
     - +14.9, +8.1, +8.1 ps
     - +14.9, +8.1, +8.1 ps
   * - Power on the workload at TT, slice and top
     - 30.13 and 129.54 mW
     - 29.49 and 126.08 mW

At 800 ps the flat worst path runs from the record register
``u_event_arbiter.rec_data[59]`` to the ``rec_data[59]`` port, against the
record link's 400 ps budget, so the function's own margin is its +27.7 ps.
At 888.9 ps the worst path (+83.1 ps) runs from ``scan_in[0]`` to the SI pin
of the first flip-flop of slice 0's chain 0, and the function alone keeps
+116.6 ps on the same ``rec_data[59]`` path. Functional mode times
``scan_in`` to SI with ``scan_en`` held low, because the kit's scan
flip-flops check SI whatever SE holds, against half the period as the
port's budget. A chip timing run in functional mode will therefore report
your scan inputs against that budget too.

Clocks
------

``clk`` enters at the middle of the south edge. Drive it from the chip's core
clock tree.

The speed grade is a matter of the clock only. Both grades use the same
layout and pins, and the same port budgets in picoseconds, apart from those
set at half the period. You choose the grade by the period at which you run
``clk``: 888.9 ps at 1.125 GHz or 800 ps at 1.25 GHz. ``clk_reg`` runs at
twice that period, and the shift period is 10 ns in both grades.

The block makes ``clk_reg`` itself from ``clk`` and ``clk_reg_phase``, so it
needs no second clock pin. You must drive ``clk_reg_phase`` from a flip-flop
on ``clk`` that is high in the ``clk`` cycle before each rising edge of the
register master's clock. Where the chip makes the master's clock with its own
divide-by-2 flip-flop, the simplest source is that flip-flop's inverted
output, which is the value that the flip-flop loads at the next edge.
``clk_reg_phase`` is timed as an input on ``clk`` (see the Design
specification, section Timing budgets). Keep it toggling at every ``clk``
edge in both modes and during both resets, because the register block and
scan chain 16 need ``clk_reg`` edges then.

``clk_reg`` rises at the ``clk`` edge that follows a cycle in which
``clk_reg_phase`` was high, which is the edge on which the master's clock
rises, and falls half a ``clk`` period later. The block adds its own clock
tree delay, so its register block sees ``clk_reg`` at its mean arrival, like
every other register of the block. After power-up ``clk_reg`` is unknown
until the second ``clk`` edge, and from then on it follows ``clk_reg_phase``.

Every port budget counts from the mean clock arrival at the block's port
registers, not from the clock pin. The block's own tree is therefore not
part of any budget, and the chip's tree must be balanced to that arrival:

* The chip's registers on the descriptor and record links must be clocked at
  the same time as the block's port registers on ``clk``.
* The register master's registers on the AXI4-Lite port must be clocked at
  the same time as the block's port registers on ``clk_reg``.

The Liberty views time every arc from the ``clk`` pin, with the block's own
tree inside the arc. Balanced as above, the chip's registers on a link are
clocked later than the block's ``clk`` pin by the block's mean insertion
delay to the port registers of that link. On ``clk_reg`` this delay also
includes the divider's clock gate and the ``clk_reg`` tree, so the register master's
clock is balanced on its own. Any difference between the chip's arrival and the block's mean
arrival comes out of the budget of every port on that clock.

Resets
------

Both resets are synchronous and active low. Drive ``rst_n`` from a flip-flop
on ``clk`` and ``s_axi_aresetn`` from the register master's reset logic on its
clock. The ``rst_n`` pin lies beside ``clk`` at the middle of the south edge,
because its path into the ``STATUS`` read data has half a ``clk`` period of
budget: place its source flip-flop near that pin. The minimum length of each reset is given in the Interface
specification, section Resets. ``clk`` must run during both resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves running
   * - ``rst_n``
     - Flow state, queues and pipelines, records not yet sent, ticks, the timer wheel and the record counters
     - The registers, the AXI4-Lite port and ``clk_reg``
   * - ``s_axi_aresetn``
     - The registers (back to their defaults) and AXI4-Lite transfers in progress
     - The core, its flow state and ``clk_reg``

The register master keeps working across a core reset. Transfers that the
block has accepted complete, and the master can poll ``STATUS`` to learn when
the descriptor link opens after the state fill. The parser sees the same
event as ``desc_ready`` rising. At power-up you can assert both resets
together and release them in either order.

Register defaults at 1.25 GHz
-----------------------------

The register defaults are the same in both grades, since the testbench holds
them. ``TICK_PERIOD`` counts ``clk`` cycles, so its default of 1,125 cycles
gives 1 us ticks only at 1.125 GHz:

.. list-table::
   :header-rows: 1

   * - Register
     - Default
     - At 1.125 GHz
     - At 1.25 GHz
   * - ``TICK_PERIOD``
     - 1,125 cycles
     - 1 us
     - 0.9 us
   * - ``ACK_DELAY``
     - 8 ticks
     - 8 us
     - 7.2 us

An armed flow is acknowledged at the ``ACK_DELAY``-th tick advance after it
was armed, between ``ACK_DELAY - 1`` and ``ACK_DELAY`` tick periods later
(Interface specification, section Ticks and timers), so 6.3 to 7.2 us after
it at 1.25 GHz with the defaults (7 to 8 us at 1.125 GHz). For 1 us
ticks at 1.25 GHz, write 1,250 to ``TICK_PERIOD``. Write it again after
every ``s_axi_aresetn``, because that reset returns it to 1,125.

Slice budgets
-------------

The slice is closed alone against port budgets of its own, and the top then
times each slice through its Liberty view. The budgets are set at 800 ps from
flat timing of the routed levels, as described in the Design specification,
section Timing budgets, and serve both grades. The event output has two
groups, ``evt_valid`` and ``evt_data``, because the two leave through
different paths. The tables give each group's budget, the share that
the top side takes on the group's worst path in flat timing (the largest over
the four slices), the slack of the slice alone against the budget, and the
flat slack. Paths through the SRAM macros rest on their typical-only timing
view, so figures on them are estimates.

.. include:: generated/budgets.rst

Clock tables
------------

The insertion delay runs from the ``clk`` pin to each register or SRAM clock
pin, in flat timing with every slice's parasitics, late at SS and FF. The
SRAM rows rest on the macros' typical-only view and are estimates. Skew is
the spread of the mean arrival over every register of a clock.

.. include:: generated/clocks.rst

Hand-off views
--------------

``make handoff`` gathers the hand-off views of both levels in
``build/handoff/`` and lists each file in ``MANIFEST.csv`` with its hash,
the stage and run that made it, the commit, and whether the working tree
was clean or modified when the views were gathered. It fails unless the slice
views in the hand-off are exactly those that the top was built and signed
off with.

.. list-table::
   :header-rows: 1

   * - View
     - Corners or modes
     - Use
   * - GDS
     -
     - Chip assembly
   * - LEF
     -
     - Chip floorplan and routing, with the pin shapes and layers
   * - Liberty
     - SS, TT, FF
     - Chip timing and power
   * - Verilog netlist
     -
     - Chip netlist, simulation and LVS
   * - SPEF
     -
     - Flat timing with the block's parasitics
   * - SDC
     - ``func``, ``shift``, at each grade
     - The block's clocks and port budgets, to check the chip's constraints against

The netlist and SPEF are written for each level. For flat timing you read
the slice's netlist and SPEF once for each of ``u_slice0`` to ``u_slice3``.
ASAP7 has one set of extraction rules, so the three SPEF files of a level
differ only by the corner named in them.

The SDC files are written for each level, mode and grade, with the grade in
the name (``ack_coalescer_func_1250mhz.sdc``, ``ack_coalescer_func_1125mhz.sdc``
and so on). The functional files set ``clk`` at 800 or 888.9 ps and
``clk_reg`` at 1,600 or 1,777.8 ps. The port budgets are the same in
picoseconds at both grades, except the half-period budgets of
``clk_reg_phase``, ``rst_n`` and the scan ports, which follow the period. The
shift files set 10 ns at both grades and are the same file under two names.
``make handoff`` reads each file back in a session of its own and fails
unless it reads without warnings and the timer holds the grade's periods and
the top's half-period budgets.

``make handoff`` then times each level's hand-off netlist and SPEF with its
grade's functional SDC, one corner a session, the top over the slice's
Liberty view of the same corner. The rows are in ``reports/`` of each level.
The table gives these figures beside the sign-off's.

.. BEGIN handoff-timing

.. Generated by ``make doc-tables`` (scripts/release_tables.py) from run SO18 at commit 966f891; do not edit

.. list-table:: Worst slack of the hand-off netlist and SPEF with the grade's functional SDC, sign-off's in brackets, run SO18
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Level and grade
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - slice, 1.25 GHz
     - +52.6 (+52.6)
     - +49.4 (+49.4)
     - +194.2 (+196.5)
     - +14.9 (+14.9)
   * - top, 1.25 GHz
     - +34.3 (+35.0)
     - +30.9 (+31.3)
     - +180.5 (+187.7)
     - +8.1 (+8.1)
   * - slice, 1.125 GHz
     - +141.5 (+141.5)
     - +49.4 (+49.4)
     - +283.1 (+285.4)
     - +14.9 (+14.9)
   * - top, 1.125 GHz
     - +85.1 (+85.3)
     - +30.9 (+31.3)
     - +239.7 (+243.0)
     - +8.1 (+8.1)

.. END handoff-timing

The written SDC files read without any helper script. Their port delays name
a ``-reference_pin``, which is the register clock pin whose arrival lies
nearest the mean of the block's port registers, so the budgets keep counting
from the mean clock arrival as described in Clocks above. Read them on the
block's own netlist with propagated clocks. The Liberty views are written
without a driving cell on the clock pin, so they time every arc from the
``clk`` pin itself, and you add your own clock driver. ``clk_reg_phase`` is
an ordinary input on ``clk`` in both the Liberty views and the SDC, and its
pin lies beside ``clk`` at the middle of the south edge (Design
specification, section Pins). Place its source flip-flop near that pin and
clock it with the block's port registers, because its budget is half the
``clk`` period.

Floorplan placement
-------------------

Place the block with its rows horizontal and its south edge toward the
receive parser. It routes signals on M1 to M7 and has its supply mesh on M8
and M9. ASAP7 has no layer above M9, so no chip wire can cross the block, and
every connection lands on a pin at its edge.

The supply pins are the M9 straps of ``VDD`` and ``VSS``. Feed every strap
over its whole length from the chip's grid. The top's share of the IR drop
limit is computed with the supply at every point of those straps. A strap
that is fed at a few points adds drop along M9, which is thin, and that drop
is not part of the block's budget.

Scan
----

The block has 17 scan chains on ``scan_in[16:0]`` and ``scan_out[16:0]``.
Chains 0 to 7 and ``scan_en`` are on the west edge, chains 8 to 15 on the
east edge, and chain 16 on the west edge beside the register port.
Chains 0 to 15 shift on ``clk``. Chain 16 holds the register domain and
shifts on ``clk_reg``, so ``clk_reg_phase`` must keep toggling in shift mode,
and chain 16 moves one bit every two ``clk`` cycles. The flip-flop of the
``clk_reg`` divider is not scanned, and its clock gate's test enable is tied
low.

The scan flip-flops have only an inverting output, and each of them passes
the inverse of its scan input to the next one. A chain with an odd number of
flip-flops therefore returns its input inverted, and a chain with an even
number returns it unchanged.

``scan_en`` reaches every scan flip-flop of the die through a buffer tree
that the layout times for 6 ``clk`` cycles at the 800 ps that it is built
at (4.8 ns), which is shorter than the 10 ns period of shift mode. Hold
``scan_en`` low in functional mode, and change it only with the clock at
the shift period. On the routed levels of run SO6 (release 1.1) the tree
settled within about 1.40 ns at SS, with a worst setup slack of
+3,437.2 ps against the shift period. The Design specification, section
Scan enable timing, gives the figures and the argument.

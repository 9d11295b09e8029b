Runs
====

Every run that decided something is listed here, newest last. Slack is at the
SS corner (0.63 V, 100 C) with 5% OCV and the specification's uncertainty.
Before the clock tree the clocks are ideal, so hold figures are not yet
meaningful. Placement runs have no routing, so the overflow column gives the
placer's final overflow and the DRC column is empty. The SRAM macros have a
typical timing view only, so slack on paths through them, and the power and
IR drop figures, are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - ``ack_slice``, QUEUE_DEPTH 16, 124 x 92 um
     - global placement
     - -66.6
     - -3,149
     -
     -
     -
     - 23,325 cells
     - `Slice placement`_
   * - S2
     - ``ack_slice``, QUEUE_DEPTH 16, 124 x 92 um
     - detailed placement
     - +51.5
     - 0
     -
     -
     -
     - 22,505 cells
     - `Slice placement`_
   * - S3
     - ``ack_slice``, QUEUE_DEPTH 16, 129.5 x 92 um
     - detailed placement
     - +53.7
     - 0
     - +14.1
     -
     -
     - 4,370 with taps
     - `Slice placement`_
   * - S4
     - ``ack_slice``, QUEUE_DEPTH 22, 134 x 100 um
     - detailed placement
     - +47.6
     - 0
     - +13.7
     -
     -
     - 5,329
     - `Queue depth`_
   * - T1 to T6
     - ``ack_coalescer``, trial slice views
     - detailed placement
     - -254 to +48.3
     -
     -
     - 0.21 to 0.097
     -
     -
     - `Top placement`_
   * - T7
     - ``ack_coalescer``, QUEUE_DEPTH 22, 602 x 121 um
     - detailed placement
     - +32.9
     - 0
     - +29.2
     - 0.099
     -
     - 2,563
     - `Queue depth`_
   * - B1
     - ``ack_slice``, first full flow
     - GDS
     - +34.0
     - 0
     - +5.6
     - 0
     - 0
     - 5,621
     - `Slice clock tree and routing`_
   * - B2
     - ``ack_slice``, hold margin 10 ps
     - GDS
     - +22.8
     - 0
     - +9.1
     - 0
     - 0
     - 5,716
     - `Slice clock tree and routing`_
   * - B3
     - ``ack_slice``, setup margin 20 ps
     - GDS
     - +35.6
     - 0
     - +9.4
     - 0
     - 0
     - 5,724
     - `Slice clock tree and routing`_
   * - B4
     - ``ack_slice``, clock gates kept as synthesized
     - GDS
     - +38.7
     - 0
     - +6.9
     - 0
     - 0
     - 5,865
     - `Slice clock tree and routing`_
   * - B5
     - ``ack_slice``, hold ECO on the extracted layout
     - GDS
     - +38.7
     - 0
     - +10.9
     - 0
     - 0
     - 5,921
     - `Slice clock tree and routing`_
   * - C1
     - ``ack_coalescer`` on the views of B5
     - GDS
     - +70.9
     - 0
     - +11.5
     - 0
     - 0
     - 2,741 of its own
     - `Top clock tree and routing`_
   * - C2
     - ``ack_coalescer``, denser supply mesh
     - GDS
     - +90.2
     - 0
     - +11.2
     - 0
     - 0
     - 2,741 of its own
     - `Top supply mesh`_
   * - SO1
     - ``ack_slice``, whole sign-off of B5
     - SIGNOFF PASS
     - +45.1
     - 0
     - +9.8
     - 0
     - 0
     - 5,921
     - runs/signoff/ack_slice.txt
   * - SO2
     - ``ack_coalescer``, whole sign-off of C2
     - SIGNOFF PASS
     - +96.8
     - 0
     - +6.9
     - 0
     - 0
     - 2,741 of its own
     - runs/signoff/ack_coalescer.txt
   * - R1
     - ``ack_slice``, queue heads read as AND-OR
     - detailed placement
     - +52.8
     - 0
     - +13.6
     -
     -
     - 27,921 cells
     - `Queue head read`_
   * - R2
     - ``ack_slice``, scan stitched by clock gate
     - GDS
     - +39.8
     - 0
     - +15.1
     - 0
     - 0
     - 30,290 cells
     - `Scan order and hold buffers`_
   * - R3
     - ``ack_coalescer`` on the slice of R2, slice budgets from flat timing
     - GDS
     - +43.3
     - 0
     - +11.8
     - 0
     - 0
     - 16,008 cells of its own
     - `Slice budgets`_
   * - SO3
     - Both levels, one ``make signoff`` from a clean clone of 7dfbad1
     - SIGNOFF PASS at both levels
     - +40.2 and +53.9
     - 0
     - +14.5 and +11.2
     - 0
     - 0
     - 30,344 and 15,764 cells
     - `Release run`_
   * - SO4
     - Both levels, one ``make signoff`` and ``make handoff`` from a clean clone of 4e3f539
     - SIGNOFF PASS at both levels
     - +40.2 and +53.8
     - 0
     - +14.5 and +10.9
     - 0
     - 0
     - 30,344 and 15,798 cells
     - `Release 1.0.1`_
   * - K0 to K9
     - Working builds of the clock distribution
     - GDS and ``make check-clocks``
     - see the record
     -
     -
     -
     -
     -
     - `Clock distribution`_
   * - SO5
     - Both levels, one ``make signoff`` from a clean clone of faaeb08
     - SIGNOFF PASS on the slice; the top failed only its record
     - +40.0 and +72.9
     - 0
     - +13.0 and +12.0
     - 0
     - 0
     - 29,987 and 15,526 cells
     - `Release 1.1`_
   * - SO6
     - Both levels, one ``make signoff`` and ``make handoff`` from a clean clone of 4f5ab86
     - SIGNOFF PASS at both levels
     - +40.0 and +72.9
     - 0
     - +13.0 and +12.0
     - 0
     - 0
     - 29,987 and 15,526 cells
     - `Release 1.1`_

Slice placement
---------------

The first slice run (S1) used the synthesis defaults and missed by 66.6 ps
after global placement, with 3,149 ps of TNS. The worst paths ran through the
update stage and the event queue's reservation count, where synthesis had
chosen small, slow gates. Synthesis at high effort with a 10% late derate gave
22,505 cells and +48.6 ps at global placement (S2). Each setting alone was
tried once to see that both are needed: the derate alone reached +57.8 ps with
25,135 cells, the effort alone +45.1 ps with 24,215 cells, so both are kept.

At 124 x 92 um the rows were 57.5% full after the floorplan and 59.5% after
placement, above the 54% that the specification sets at RTL freeze. Widening
the slice to 129.5 um (S3) gave 54.0% and 55.8%, with the same timing.

The fakeram macros have only a typical Liberty view. The early sign-off check
failed its derate item until the constraints put a 10% derate on the macro
cells, which the sign-off asks for on such instances.

Queue depth
-----------

The plan lets QUEUE_DEPTH range from 8 to 24 to bring the slice near 26,000
cells. Synthesis of the slice at four depths gave these counts:

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - Cells
     - Area with macros (um2)
   * - 16
     - 22,505
     - 6,898
   * - 20
     - 24,867
     - 7,384
   * - 22
     - 25,917
     - 7,590
   * - 24
     - 27,496
     - 7,829

Depth 22 is nearest and was chosen (S4). The slice then needs 9,596 um2 of
rows at 54%. Its height was raised from 92 to 100 um, so that the die stays
near 5:1, and its width set to 134 um, which gives 54.1% at the floorplan and
56.1% after placement. The die follows at 602 x 121.2 um (4.97:1), and the
top placed with +32.9 ps and a spine utilization of 46.5% (T7).

Top placement
-------------

The top's first runs used a stand-in slice view and then views written from
the placed slice.

- With the core equal to the die, the power grid also made M1, M2 and M8
  supply pins at the die edge. A 0.54 um core margin leaves the M9 straps as
  the only supply pins.
- Repair buffers outside any fence were pushed out of the fenced regions
  during legalization, up to 204 um, and WNS went from -57 to -197 ps. Each
  late cell now joins the region under it, or for a cell over a slice the
  region of the nearer corridor. Cells moved over 20 um fell from 209 to 27.
- A corridor station's reset gate carries no station name, so it was fenced
  into the spine 200 um from its flip-flop (-115 ps). The corridor fences now
  also take the gates next to their flip-flops, and WNS went from -254 to
  +35.8 ps.
- Without the spine fence the logic spread into the corridors (spine 35.5%,
  WNS -8.7 ps), so the fence stays. Without the placer's timing repair the
  placement was tidy but missed by 210 ps, so that repair stays on.
- Buffering the inputs before placing lowered the overflow from 0.21 to 0.097
  at the same timing.
- The first scan stitch started chains from scattered flip-flops and left one
  chain's first hop at -47.3 ps. Placing once, stitching and placing again for
  timing gave +48.3 ps.

Slice clock tree and routing
----------------------------

Slack in B1 to B5 is the flow's own figure after extraction, setup at SS and
hold at FF. Every run routed with no global-route overflow and no router
marker.

The first tree hung each SRAM clock pin straight onto a leaf net, which made
the SRAMs 29 to 41 ps late against their read-data flip-flops, with a 101 ps
slew. Each SRAM now gets its own copy of that leaf's buffer, fed from the
leaf's input and placed beside the clock pin, which gave 11 to 16 ps and
47 ps of slew, and 2 to 5 ps in B5.

Timed at the functional period, the chain that placement had built to the
scan-enable pins missed setup by 491 ps. The flow leaves ``scan_en`` free in
its own constraints, so setup repair made it a tree (436 buffers) and hold
repair covers the shift paths. Sign-off holds ``scan_en`` by case analysis.

The first final stage did not pass the extracted wires to the timer, which
then read hold as -22 ps. With them it read +5.6 ps (B1), against 5.5 ps in
the sign-off. Because flat timing reads hold a few ps worse than a block
alone, the hold margin went to 10 ps (B2), and the setup margin to 20 ps
(B3) to win back the setup that hold repair had cost.

The tree builder had resized the 110 clock gates, and the equivalence check
found no answer on the resized gates. Keeping them as synthesized (B4) cost
hold buffers (4.1% to 6.8% of cell area) and about 25 ps of insertion delay.
Hold then fell from 10.5 ps at global route to 6.9 ps once extracted, so a
hold ECO on the extracted routed layout was added as a stage (B5), for
+10.9 ps in the flow and +9.8 ps in the sign-off.

.. list-table::
   :header-rows: 1

   * - Sinks (B5)
     - Insertion at SS (ps)
     - Insertion at FF (ps)
   * - Flip-flops
     - 171.9 to 231.8
     - 98.4 to 136.0
   * - ``fakeram_256x64``
     - 184.8 to 223.7
     - 109.5 to 131.6
   * - ``fakeram7_256x32``
     - 190.7 to 226.6
     - 114.2 to 134.5

Top clock tree and routing
--------------------------

The tree builder's own tree for the top gave 269 to 561 ps of latency, 293 ps
of skew and a 480 ps slew on one net, and setup missed by 1,120 ps. The top
now builds its own trunk along the south corridor, with one driver for each
slice clock pin, and balances the spine against the slices' insertion delay
from their views. The trunk's buffers join the placement region under them,
since a buffer outside every region was pushed 67 um away by legalization.

Three further findings shaped C1. The fast corner had been timed with the
slice's SS view (310 ps clock to output against 174 ps), so every stage now
reads the FF view there. The slices came out 50 ps earlier on routed wires
than on the placement estimate, so the delay chains are balanced on
global-route parasitics. Repair against switching neighbours, which no limit
asks for, added 6,943 buffers and overflowed global route (1,940), so it is
off.

The sign-off's port-register check failed while the ``clk_reg`` divider was
clocked early (181 ps before the mean against 44 ps). The divider now sits
25 ps ahead of the spine's mean, which makes ``clk_reg`` about 190 ps late and
raised hold buffers from 1.2% to 4.25% of the top's cell area in that run.
In C1 the figure is 2.6%.

Slice clock pins are reached in 133.7 to 137.7 ps at SS and 85.5 to 89.0 ps at
FF, inside the 200 ps budget. Flat insertion delay reaches 376.9 ps at SS on
``clk`` and 594.6 ps on ``clk_reg``, and the flat skew is 47.3 ps on ``clk``
(``make checks`` on B5 and C1).

Top supply mesh
---------------

The first whole sign-off of the top (on C1) failed its IR drop check with
3.48% on VDD and 3.34% on VSS, against the top's 2%. The sign-off feeds each
slice at the middle of each of its M6 supply straps. The top's M7 straps
(0.544 um at 10.8 um) did not land there, so the slice current ran along
the slice's own 0.288 um M6 straps, about 1.3 ohm/um:

::

  M6,62.6400,61.6540,M6,69.0030,61.6540,2.061e-03
  M6,69.0030,61.6540,M6,73.4400,61.6540,2.347e-03

That 6.4 um stretch took about 17 mV of the 24.4 mV worst drop. The rest was
in M7 and in M8, whose 21.6 um pitch carried up to 8.05 mA a strap.

In C2 the M8 straps run at 5.4 um and the M9 straps at 10.8 um, and a macro
grid puts M7 over each slice with its regular straps plus two straps a net
at the slice's middle. The spine's M7 straps are centred on the spine, since
a strap on the edge of ``u_slice2`` had been dropped and left 10 um of the
spine's rails fed from one end (1.17% in an intermediate rebuild).

.. list-table::
   :header-rows: 1

   * - Figure
     - C1
     - C2
   * - VDD drop
     - 3.48% (24.4 mV)
     - 0.70% (4.93 mV)
   * - VSS drop
     - 3.34% (23.4 mV)
     - 0.61% (4.29 mV)
   * - Peak current in M6, M7, M8
     - 5.46, 5.40, 8.05 mA
     - 2.60, 1.44, 2.43 mA
   * - Setup and hold slack at sign-off
     - +76.5 and +11.4 ps
     - +96.8 and +6.9 ps

The straps at the slice's middle serve the sign-off's model of the slice as
a load at one point. A slice draws its current over its whole area, which
the regular straps cover, so the drop in silicon would spread differently.
The M9 pin count doubled (55 VDD and 56 VSS straps), which the package plan
must allow for. An IR run made while the slice's sign-off folder was being
rewritten counted the slices at 0 mW and still passed, with only a note; it
was discarded and run again.

Queue head read
---------------

Since ``QUEUE_DEPTH`` became 22, the equivalence check of the slice's placed
netlist had ended without an answer (841 s and 1,202 s) while it proved the
same netlist at depth 16 in 7 s. Each ingress queue and the event queue read
their head as ``stored[read_ptr]`` with a 5-bit pointer, so pointer values 22
to 31 read outside the array. The RTL leaves such a read unknown, and
synthesis was free to choose any value for it, which left the check with no
register relation to prove. Both heads are now an AND-OR over the entries,
defined for every pointer value. This is an RTL change after freeze, and the
Specification's freeze note records it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (S4, B5)
     - After (R1)
   * - Equivalence of the placed slice
     - INCONCLUSIVE after 1,202 s
     - EQUIVALENT in 8 s
   * - Slice cells at synthesis
     - 25,912
     - 25,774
   * - Detailed placement, setup WNS and cells
     - +47.6 ps, 28,100
     - +52.8 ps, 27,921

R1 used the earlier budgets and scan order, so that only the RTL differs.

Scan order and hold buffers
---------------------------

Counted by class on the routed B5 slice, 5,783 of the slice's 34,395 placed
cells were hold buffers, and 5,188 of them ended on a scan flip-flop's SI
pin. The scan chains ran through each half stripe by height alone, so a hop
often joined flip-flops behind two different clock gates. Each gate has its
own branch of about 65 ps below the common clock, and the 5% derate on both
branches took about 12 ps from such a hop's hold check. With the 10 ps hold
uncertainty and the flow's 10 ps hold margin, a hop needed about 34 ps from
clock to SI, and most hops gave 26 to 32 ps:

::

  raw 26 ps: 567 hops, hold buffers 533
  raw 28 ps: 753 hops, hold buffers 642
  raw 30 ps: 500 hops, hold buffers 342

The stitch now keeps the flip-flops of each clock gate together along a
half stripe, ordered by the middle of each gate's group, so that most hops
share a branch. Both runs below are of the RTL of R1 with the new budgets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitched by height
     - Stitched by clock gate (R2)
   * - Hold buffers at the clock tree and global route
     - 4,882
     - 1,235
   * - Cells at global route
     - 33,572
     - 29,938
   * - Setup and hold at global route
     - +35.5 and +10.7 ps
     - +33.1 and +11.5 ps

The hold margin was kept, because flat timing reads hold inside a slice a
few picoseconds worse than the slice alone. The RTL change of R1 gave the
tree builder a deeper tree: 1,044 clock buffers and 256 to 265 ps of latency
at the tree stage, against 667 and 205 to 227 ps in B5, inside the slice's
270 ps tree budget.

Slice budgets
-------------

The slice constraints gave every port group 450 ps in and out, and no hold
allowance. ``make check-budgets`` reads from the flat timing of the routed
levels the share of the cycle that the top side takes on each group's worst
path, counted from the mean clock arrival at that slice's registers, as the
slice constraints count it. On B5 with C2 at SS and FF the shares were:

.. list-table::
   :header-rows: 1

   * - Group
     - Top-side share at SS (ps)
     - Earliest arrival or hold need at FF (ps)
     - New budget, max; min (ps)
   * - ``desc_in``
     - 261.4
     - 28.3
     - 320; 0
   * - ``desc_out``
     - 110.8
     - -3.7
     - 170; -30
   * - ``evt_in``
     - 355.8
     - 93.2
     - 410; 70, later 0
   * - ``evt_out``
     - 213.9
     - -11.7
     - 270; -40
   * - ``cfg_in``
     - 373.5
     - 23.7
     - 430; 0
   * - ``tick_in``
     - 314.0
     - 59.8
     - 370; 30, later 0
   * - ``rst_n_in``
     - 306.6
     - 83.0
     - 360; 60, later 0
   * - ``scan_in`` (shift)
     - 5,124.8
     - 12.0
     - 5,180; -10
   * - ``scan_out`` (shift)
     - 349.7
     - 12.7
     - 400, later 460; -10

Each maximum is the share plus 50 ps, and each minimum the FF figure less
20 ps, both rounded outward to 10 ps, and at most 0 as explained below. The 50 ps covers the top's own changes
after a rebuild, and the 20 ps covers the hold that flat timing reads worse.
The shares of ``scan_in`` include the top's own 5,000 ps input budget. The
scan ports in functional mode and the functional ports in shift mode have no
path and keep their earlier maximum budgets.

A hold minimum above 0 held only in functional mode, since shift mode times
the same ports with 0 and the flow repairs hold once, on the functional
constraints with ``scan_en`` free. The slice's first whole sign-off on these
budgets missed shift hold from ``rst_n`` by 24 ps at FF, so every minimum is
now at most 0, and the scan ports carry their shift-mode minimum of -10 ps in
functional mode too. After the slice and the top were rebuilt on the new
budgets (R2, R3), flat timing gave ``scan_out`` a top-side share of 406.1 ps
in shift mode, over its 400 ps budget, because the top's hold repair had
lengthened the chain hop out of the slice. Its budget was raised to 460 ps,
which changes only the slice's shift-mode constraints and no layout. The
table in the Integration notes gives the figures of the final run.

Release run
-----------

Run SO3 cloned commit 7dfbad1 beside the working checkout, so that the lock
check compared the locked limits, pointed ``build/`` at an empty folder and
ran ``make signoff THREADS=4 SIGNOFF_JOBS=4`` once. Both levels were built
from the RTL to GDS in about four minutes, and their netlists were identical
to those of R2 and R3, whose sign-off figures ``runs/signoff.csv`` holds, so
the record check compared them. Then ``make handoff`` gathered the views.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ack_slice``
     - ``ack_coalescer``
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup and hold slack
     - +40.2 and +14.5 ps
     - +53.9 and +11.2 ps
   * - IR drop (estimate)
     - 0.59%
     - 0.70%
   * - Mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.4% and 98.6%
     - 99.6% and 99.2%

``make checks`` passed on the routed layouts: flat setup +31.1 ps at SS,
flat hold +11.8 ps at FF, insertion delay 436.2 ps on ``clk`` and 628.4 ps on
``clk_reg`` at SS, skew 51.3 ps and 1.6 ps, SLVT 2.0%, hold buffers 1.55%
of the cell area, and all 17 scan chains shift. Excerpts are in
``runs/signoff/ack_slice.txt``, ``runs/signoff/ack_coalescer.txt`` and
``runs/signoff/checks.txt``. The insertion delay grew by 58 ps on ``clk``
against B5 with C2, because the slice's tree is deeper since R1 (see Scan
order and hold buffers). It stays inside the 595 ps limit.

``make signoff`` redrew the README picture, a tracked file, from the new
layout, so the clone was no longer clean when ``make handoff`` ran, and the
hand-off manifest names the commit as ``7dfbad1...-dirty``. The picture was
committed after the run. Nothing else in the clone changed.

Release 1.0.1
-------------

Run SO4 cloned commit 4e3f539 beside the working checkout, pointed
``build/`` at an empty folder and ran ``make signoff THREADS=4
SIGNOFF_JOBS=4 DOC_RUN=SO4`` (61 min), then ``make handoff HANDOFF_RUN=SO4
THREADS=4``. Both levels gave SIGNOFF PASS (29 and 30 checks), with the
figures of the table above; the record check compared them with
``runs/signoff.csv`` and passed. ``make checks``, ``make correlation`` and
``make clock-power`` ran inside ``make signoff`` and passed. The clone was
still clean after both commands, and the hand-off manifest gives commit
4e3f539 with the tree ``clean`` on each of its 47 files. Excerpts are in
``runs/signoff/SO4/``.

The commit differs from release 1.0 only in the flow and the checks: the
top's ECO stage, the shared loader's fast view of the slice, the scan-enable
check, the correlation table and the clock power report. The slice layout
came out the same as in SO3 (setup +40.2 ps, hold +14.5 ps, 25,674 cells).
The top differs by the 34 hold buffers of its ECO stage: sign-off reads
setup +53.8 ps and hold +10.9 ps at FF (SO3: +53.9 and +11.2), flat timing
+30.1 ps setup at SS and +11.7 ps hold at FF (SO3: +31.1 and +11.8), and the
flat hold buffers are 7,007 cells, 1.56% of the cell area (SO3: 6,973 and
1.55%). The clock figures did not change: 436.2 ps insertion and 51.3 ps
skew on ``clk``, 628.4 ps on ``clk_reg``. CI failed at 4e3f539 because the
ignore rule for the ``build`` link also hid the correlation check's bad-input
case, whose folder is named ``build``; the next commit tracks it and changes
no input of the layout.

Top ECO stage
~~~~~~~~~~~~~

The top now has an ECO stage on the routed, extracted database, as the slice
has: it reports setup, hold and the slew, capacitance and fanout violators,
repairs the design's limits, then setup and hold on the extracted wires,
routes what it added incrementally, extracts again and reports the same
figures. In SO4 it read, before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup at SS
     - +45.3 ps
     - +45.3 ps
   * - Hold at SS and FF
     - +43.1 and +11.8 ps
     - +43.1 and +11.7 ps
   * - Slew, capacitance and fanout violators
     - 0, 0, 0
     - 0, 0, 0
   * - Cells added
     -
     - 34 hold buffers

Nothing violated, but hold repair pads every endpoint to the flow's 10 ps
hold margin plus the repair's own guard, and 34 endpoints near the margin
took a buffer each. The hold figure fell by 0.1 ps because the new wires
moved the worst endpoint. The slice's ECO stage read setup +34.3 and
+34.2 ps and hold +12.0 and +15.0 ps at FF, before and after.

Scan enable on the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-scan-enable`` (part of ``make checks``) times ``scan_en`` flat
on the extracted routed levels with its case analysis removed. In SO4 it
passed: setup at SS against the 10 ns shift period +3,398.6 ps at the top's
enables and +3,697.9 to +4,181.2 ps in the slices, against the flow's 6-cycle
budget +3,287.6 and +3,586.9 to +4,070.2 ps, hold at FF +75.3 ps and +203.3 to
+422.1 ps, and every enable reached (3,971 in the top, 8,889 in each slice).
The worst setup path runs from the port through four hold buffers and a
chain of 16 buffers to ``u_evt_corr3`` in about 1.44 ns. ``make test-checks`` shows the
check failing on a 1 ns shift period (top -1,101.4 ps). The Specification,
section Scan enable timing, holds the argument for the flow's exception.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

``make correlation`` times each level's final database in the flow's own
session, per mode, and sets it beside the sign-off's figures and the flat
check's. It fails where the flow reads a slack more than 5 ps kinder than
the sign-off. In SO4 (slack in ps):

.. list-table::
   :header-rows: 1

   * - Level, mode, check
     - Flow
     - Sign-off
     - Flow less sign-off
     - Flat
   * - ``ack_slice`` func setup SS
     - 34.2
     - 40.2
     - -6.0
     - 30.1
   * - ``ack_slice`` func hold SS
     - 49.2
     - 48.9
     - +0.3
     - 15.5
   * - ``ack_slice`` func hold FF
     - 15.0
     - 14.5
     - +0.5
     - 11.7
   * - ``ack_slice`` shift setup SS
     - 4524.7
     - 4526.0
     - -1.3
     - 4541.2
   * - ``ack_coalescer`` func setup SS
     - 45.3
     - 53.8
     - -8.5
     - 30.1
   * - ``ack_coalescer`` func hold SS
     - 43.1
     - 42.4
     - +0.7
     - 15.5
   * - ``ack_coalescer`` func hold FF
     - 11.7
     - 10.9
     - +0.8
     - 11.7
   * - ``ack_coalescer`` shift setup SS
     - 4580.4
     - 4578.5
     - +1.9
     - 4541.2

Shift-mode hold equals functional hold at each level, because both are set
by the same scan-input paths. ``build/checks/correlation.txt`` lists the
worst path of each figure. The flow and the sign-off name the same path in
every row but two: the slice's hold at FF, where two scan-input paths lie
within 0.5 ps, and the top's functional setup, where both name a scan input
into ``u_slice3``.

Both gaps over 5 ps are setup, and the flow is the harsher reader. Their
cause is the parasitics: the flow's extraction gives the slice 38.75 pF of
wire capacitance where the sign-off's gives 35.18 pF, about 10% more, and
2% less resistance. With the sign-off's own SPEF read into the flow's
session, the flow reads setup +40.1 ps on the slice and +56.0 ps on the top,
and the same hold. The per-layer resistances of the flow's settings equal
the sign-off's, and its rules file has one model, so the gap is in the
capacitance model alone. It makes the flow repair setup a few picoseconds
harder than needed, and costs no margin.

The hold figures agree within 1 ps. The flat check reads hold a few
picoseconds worse than either level alone, as the Specification, section
Timing budgets, expects. The flat figures at FF come from the fast view of
each cell, not from the slice's abstract.

One fault in the flow's timer setup turned up on the way: the shared loader
had read the slice's timing view for the slow corner from the fast file,
which each later top stage then covered by reading the fast view again. The
loader now maps each corner to its own view, and the stages no longer read
it twice. With the fast delays at the slow corner the flow read hold at the
slice ports harsher, not kinder, so no margin had been spent. The gap that the earlier top run read at SS (31.5 ps against
20.1 ps) came from a build before SO3 that was not kept, and was not seen
again.

Clock distribution
------------------

Release 1.1 changes only the physical implementation of the clocks. The aim
was a slice tree of at most 700 cells, ``clk`` insertion of at most 400 ps,
``clk`` skew of at most 35 ps and ``clk_reg`` insertion of at most 600 ps,
flat at SS, at unchanged margins, and clock network power per level 10%
below release 1.0. Each trial build below is a working-tree build at four
threads; K1 to K3 were not kept, and their figures are those the flow and
``make check-clocks`` printed at the time. K0 rebuilt the flow of release 1.0.1 (4e3f539) to compare
with; its top had SO4's 583 hold buffers. K4, K7 and K9 are the flows of
commits 1eb8881, f0c6422 and faaeb08. Two release tries, at 1eb8881 and
f0c6422, rebuilt K4's and K7's netlists bit for bit and were stopped during
their sign-off, once K4 showed the skew at 35.9 ps and K9 the cure for the
hold buffers (the first had passed the slice's sign-off). Runs SO5 and SO6
rebuilt K9's figures exactly.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Slice tree cells
     - ``clk`` insertion (ps)
     - ``clk`` skew (ps)
     - ``clk_reg`` insertion (ps)
   * - SO3 (1.0)
     - as released
     - 1,049
     - 436.2
     - 51.3
     - 628.4
   * - K1
     - slice: clock gates moved to their flip-flops, skew limit 55 ps
     - 679
     - 386.7
     - 42.3
     - 645.4
   * - K2
     - top: trees without hold-driven delay, chains sized at SS, divider lead 35 ps
     - 679
     - 386.3
     - 57.1
     - 581.7
   * - K3
     - top ECO: taps moved by whole delay cells on extracted wires
     - 679
     - not measured
     - not measured
     - not measured
   * - K4
     - a slice tap's delay cell before its driver (1eb8881)
     - 679
     - 392.1
     - 35.9
     - 592.8
   * - K5
     - slice drivers and delay cells swapped for their Vt twins
     - 679
     - 378.1
     - 34.1
     - 574.8
   * - K6
     - divider lead 15 ps
     - 679
     - 380.3
     - 28.0
     - 585.5
   * - K7
     - divider's tap moved up the spine's chain with the spine's last cell (f0c6422)
     - 679
     - 380.3
     - 30.8
     - 575.8
   * - K8
     - divider flip-flop and its inverter LVT
     - 679
     - 380.5
     - 31.3
     - 540.2
   * - K9
     - divider, inverter and ``u_clk_div.u_buf`` SLVT (faaeb08)
     - 679
     - 378.7
     - 29.4
     - 516.3

Slice tree (K1). The slice's tree had 1,049 buffers and reached its
flip-flops 283.4 ps after the clock pin at SS in the clock stage. Two causes
stood behind it. The tree builder's skew limit was 25 ps, and the builder
keeps 41 to 44 ps of the limit back for legalization and routing; under
that, it split its leaves to balance the tree to a few ps. And placement had
left each of the 110 clock gates on the edge of its flip-flops' box nearest
its enable logic, so the tree ran a trunk of about 25 um from each gate and
padded the rest of the tree to match. Moving each gate to the middle of its
flip-flops (26.0 um on average) and a limit of 55 ps gave 679 buffers and
244.8 ps, and flat ``clk`` insertion fell by 50 ps. The slice's setup and
hold are shown under Release 1.1.

Top trees (K2). The tree builder had delayed the ``clk_reg`` tree by up to
53 ps to spare hold buffers on paths from ``clk``, which made ``clk_reg``
645.4 ps late. Building every tree as early as it can be, and sizing the
delay chains at SS instead of on the mean of SS and FF (which had left the
spine 26 ps late at SS), brought ``clk_reg`` to 581.7 ps. The skew grew to
57.1 ps: the taps had been balanced on global routes, and after detailed
routing they stood 13 to 38 ps apart.

Taps on the extracted wires (K3, K4). The top's ECO stage now measures each
tap on the extracted routed wires before it repairs anything, adds or
removes whole delay cells (a cell moves a tap by 17 to 22 ps), routes the
change incrementally and extracts again. In K3 a delay cell after a slice
tap's ``BUFx12f`` driver slowed the slice's clock slew, and with it the
slice's own tree, so the slice moved 36 ps instead of 20; the cell now goes
before the driver. In K4 the whole-cell steps left the east slices 10 ps
after the west ones, and the flat ``clk`` skew at 35.9 ps.

Threshold-voltage twins (K5 to K7). A cell's SLVT, LVT and RVT twins share
footprint and pins, so a swap needs no new wire and is timed at once on the
extracted parasitics. The ECO stage now tries each twin on each slice's
trunk driver, keeps the choice that brings the four slices closest together
(1.4 ps in K7, 0.8 ps in SO6), and then swaps the groups' delay cells one
at a time while that brings each group nearer the slices' flip-flops. In SO6
no group's first swap read nearer, so the groups kept their whole-cell
balance, 6.1 ps before to 1.7 ps after the slices; the divider's chain did
take six SLVT twins in K6. Why the groups' swaps gain nothing was not
found, and is listed in the README. In K5 the groups came
within 6 ps of the slices, and the divider, which is a ``clk`` flip-flop
too, became the earliest ``clk`` sink and set the skew. With a lead of 15 ps
(K6) the divider's tap ended only 4.9 ps ahead of the spine: removing the
spine's last delay cell had joined the spine's tree to the divider's net,
which made the divider 11 ps later instead of 20 ps earlier. K7 moves the
divider's tap one cell up the chain in that case, and the divider ends
17.3 ps ahead of the spine, within 2.3 ps of its aim.

Hold buffers (K7 to K9). K7 met the four clock aims but had 7,151 hold
buffers flat against 6,973 in release 1.0. Counted by where each chain ends
and traced forward to the register it serves, the top's hold buffers into
``u_axi_regs`` had grown from 272 (K0) to 474, while
every other destination lost a few. Those are paths from ``clk`` into
``clk_reg``'s registers. ``clk_reg`` arrives about 215 ps after ``clk`` at the
top's registers: the divider's own clock path, then its clock-to-output
(94 ps at SS), an inverter and ``u_clk_div.u_buf``, and a two-level tree. In
release 1.0 the top's late ``clk`` registers (377.9 to 436.2 ps) had hidden
this; clocked with the slices (345 to 371 ps in K7), they launch 33 to 65 ps
earlier, and the hold that those paths need grew by as much. The divider, its inverter and
``u_clk_div.u_buf`` are the start of ``clk_reg``'s tree, and their SLVT
twins took 59.5 ps off ``clk_reg`` (K9). The hold buffers into
``u_axi_regs`` fell from 474 to 91, the top's from 676 to 289, and the flat
count to 6,763. The flip-flops stay RVT otherwise.

The tree stage was judged from its reports (``4_cts.tree.rpt``,
``4_cts.clock.rpt``) and the ECO stage's tap figures, and each build from
``make check-clocks``, ``make check-targets`` and ``make cell-classes``; no
picture of the tree was drawn.

Clock power. ``make clock-power`` reports the clock network power at TT
with the activity of the sign-off's workload run, and its bad-input test
shows it refusing a missing activity file. The clock network power of
release 1.0's layouts was measured
in run SO4, whose slice is that of SO3 and whose top differs only by 34 hold
buffers off the clock network. The sink clock pins set it: in the slice the
SRAMs' clock pins take 15.20 mW and the flip-flops' 5.05 mW of 21.80 mW, and
in the top the flip-flops take 6.43 of 7.85 mW. The SRAMs' view gives each
clock pin a fixed energy, and the flip-flops and clock gates come from the
frozen RTL, so even a tree with no power at all would leave the slice 7.1%
and the top 18% below release 1.0.

In SO6 the slice's clock network took 21.31 mW against 21.80 (-2.2%), its
tree 1.03 mW against 1.51 (-32%); the top's 7.82 mW against 7.85 (-0.4%),
and the flat design's 93.07 mW against 95.05 (-2.1%), its trees 5.27 mW
against 7.20. The aim of 10% less per level is not met, and no layout
change can meet it.

Hold buffers by class, counted by ``make cell-classes`` (release 1.0.1's
SO4, whose clock network is that of 1.0, against SO6):

.. list-table::
   :header-rows: 1

   * - Chain ends on
     - Slice, SO4
     - Slice, SO6
     - Top, SO4
     - Top, SO6
     - Flat, SO4
     - Flat, SO6
   * - a scan input (SI)
     - 706
     - 727
     - 93
     - 18
     - 2,917
     - 2,926
   * - a data input (D)
     - 308
     - 231
     - 171
     - 223
     - 1,403
     - 1,147
   * - an SRAM pin
     - 197
     - 232
     - 0
     - 0
     - 788
     - 928
   * - other pins
     - 370
     - 418
     - 314
     - 48
     - 1,794
     - 1,720
   * - all
     - 1,581
     - 1,608
     - 578
     - 289
     - 6,902
     - 6,721

The slice has 27 more: the tree builder's wider skew limit leaves the
slice's flip-flops 20.0 ps apart in its own report (213.2 to 233.1 ps)
against 8.4 ps in K0 (256.3 to 264.6 ps), and its SRAMs
are clocked 11 to 15 ps after their read-data registers at SS (8 to 15 ps
before). ``make check-targets`` counts a few more cells as hold buffers (6,763
flat in SO6, 6,973 in SO3 and 7,007 in SO4), and that count is the one in
the README's table.

Release 1.1
-----------

Run SO5 cloned commit faaeb08 beside the working checkout, pointed
``build/`` at an empty folder and ran ``make signoff THREADS=4
SIGNOFF_JOBS=4 DOC_RUN=SO5``. The slice gave SIGNOFF PASS. The top passed
every check but the record: its setup slack had moved from the recorded
+53.9 ps to +72.9 ps, outside the record's band of 2% of the period. The
sign-off's own ``--record``, run with ``--only`` on the checks that give the
figures of each level in that clone, renewed ``runs/signoff.csv`` from SO5's
layouts (commit 4f5ab86). ``make checks``, ``make correlation`` and ``make
clock-power`` passed in SO5.

Run SO6 cloned commit 4f5ab86 the same way and ran ``make signoff THREADS=4
SIGNOFF_JOBS=4 DOC_RUN=SO6`` (64 min), then ``make handoff HANDOFF_RUN=SO6
THREADS=4``. Both levels gave SIGNOFF PASS (29 and 30 checks), and ``make
checks``, ``make correlation`` and ``make clock-power`` passed. The clone
was still clean after both commands, and the hand-off manifest gives commit
4f5ab86 with the tree ``clean`` on each of its 47 files. Both levels' netlists
equal those of SO5 and of the working build K9. Excerpts are in
``runs/signoff/SO6/``.

Against release 1.0.1 (SO4): slice setup +40.0 ps (+40.2) and hold +13.0 ps
at FF (+14.5); top setup +72.9 ps (+53.8) and hold +12.0 ps (+10.9); flat
setup +33.8 ps at SS (+30.1) and hold +12.0 ps at FF (+11.7); port skew on
``clk`` 14.4 ps (20.8); SLVT 1.2% flat (2.0%); IR drop 0.59% and 0.69%
(estimates). The correlation table reads the flow harsher on setup by 6.2 ps
(slice, functional), 10.5 ps (slice, shift) and 2.5 ps (top), and kinder on
hold by at most 2.3 ps (slice), inside the 5 ps that the check allows. The
clock figures are in the README's release note and in Clock distribution
above.

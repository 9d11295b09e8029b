Runs
====

Every run that decided something is listed here, newest last. Slack is at the
SS corner (0.63 V, 100 C) with 5% OCV and the specification's uncertainty.
Before the clock tree the clocks are ideal, so hold figures are not yet
meaningful. Placement runs have no routing, so the overflow column gives the
placer's final overflow and the DRC column is empty.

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

Not yet run: clock tree, hold repair, routing, IR drop, DRC and LVS at either
level.

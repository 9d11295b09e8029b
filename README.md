# Ieperlee-ACK

Ieperlee-ACK is the receive acknowledgment coalescer of an 800 Gb/s RDMA NIC.
It takes one 64-bit descriptor for every received RoCEv2 packet, keeps the
receive state of 4,096 flows, and returns ACK, NAK and congestion
notification records to the transmit scheduler, coalescing ACKs on a timer
wheel. It is built in ASAP7 as a top level, `ack_coalescer`, around four
copies of one hardened partition, `ack_slice`, and one layout serves two
speed grades, 1.125 GHz and 1.25 GHz. Each slice holds
1,024 flows in four 256x64 SRAM banks and runs a 256-slot timer wheel in one
256x32 SRAM, so the block holds 20 macros. As placed it has 111,814 cells of
synthesized logic and 130,391 cells in all, taps and fill left out, of which
1,584 are spare cells for metal-only changes (run SO17).

![Routed top level: four slices, the spine in the middle, corridors above and below](doc/images/ack_coalescer.png)

The routed top, 602 x 121.2 um, drawn by `make readme-picture`
from the layout of run SO17. The clock trees of both levels over their
layouts are in [doc/images](doc/images) (`ack_slice_clock_tree.png`,
`ack_coalescer_clock_tree.png`), drawn by `make clock-tree-pictures` from the
same run.

## Release 1.0

Release 1.0 is commit 7dfbad1. One `make signoff` from a clean clone of that
commit (run SO3, four threads) rebuilt both levels from the RTL to GDS and
gave `SIGNOFF PASS` on `ack_slice` and on `ack_coalescer`, and the project's
own checks (`make checks`) passed on the routed layouts. `make handoff` then
gathered the hand-off views of both levels. The release contains the RTL,
the testbench, the constraints of both modes, the flow and its settings, the
sign-off configuration, the documents and the run records. The commits
after it that precede the work on 1.0.1 hold only the records and documents
of that run. Excerpts of the reports are
in [runs/signoff](runs/signoff), and the run is described in
[runs/runs.rst](runs/runs.rst).

## Release 1.0.1

Release 1.0.1 is commit 4e3f539. One `make signoff` and one `make handoff`
from a clean clone of that commit (run SO4, four threads, 61 min for the
sign-off) gave `SIGNOFF PASS` on both levels, and `make checks` passed with
the new scan-enable check. The hand-off manifest names commit 4e3f539 with a
clean tree. Against 1.0 it adds:

- a timing of `scan_en` on the routed, extracted levels with its case
  analysis removed (`make check-scan-enable`, part of `make checks`), which
  gives the flow's 6-cycle exception on `scan_en` its proof; the
  Specification, section Scan enable timing, gives the argument and figures;
- the top's ECO stage on the routed and extracted top, which reports setup,
  hold and limit violators before and after (it added 34 hold buffers);
- a table of the flow's final timing against the sign-off's and the flat
  check's (`make correlation`), with the cause of each gap over 5 ps in
  [runs/runs.rst](runs/runs.rst), section Release 1.0.1;
- the clock network power of each level and flat (`make clock-power`);
- `make signoff` and `make handoff` that write only under `build/`, with the
  README picture redrawn by `make readme-picture` alone.

The RTL and the testbench are those of 1.0, and the slice layout is the
same. CI failed at 4e3f539 only because the correlation check's bad-input
case was not tracked; the next commit adds it and changes no layout input.

## Release 1.1

Release 1.1 is commit 4f5ab86. One `make signoff` and one `make handoff`
from a clean clone of that commit (run SO6, four threads, 64 min for the
sign-off) gave `SIGNOFF PASS` on both levels, and `make checks`,
`make correlation` and `make clock-power` passed. The hand-off manifest
names commit 4f5ab86 with a clean tree. An earlier run of the same layouts
at faaeb08 (SO5) failed only the top's record check, because its setup
slack had moved from +53.9 to +72.9 ps; 4f5ab86 renews `runs/signoff.csv`
with the sign-off's own record and changes nothing else. The RTL and the testbench are those of 1.0; only the physical
implementation of the clocks changed, with every margin of the flow kept:

- in each slice, the clock gates sit at the middle of their flip-flops
  before the tree is built, and the tree builder's skew limit lies above the
  share it keeps back for legalization, which took the slice's tree from
  1,049 to 684 cells;
- at the top, the trees are built without delay for hold, the delay chains
  are sized at SS, and the ECO stage balances the taps again on the
  extracted wires, by whole delay cells and then by swapping cells for
  their SLVT or RVT twins;
- the `clk_reg` divider, its inverter and the buffer that defines `clk_reg`
  are SLVT, which took 59.5 ps off `clk_reg` and most of the hold buffers on
  paths from `clk` into the register block.

| Clock figure, flat at SS unless said | Release 1.0 (run SO3) | Release 1.1 (run SO6) | Aim of 1.1 |
|---|---|---|---|
| Clock tree cells per slice | 1,049 | 684 (679 built by the tree builder and 5 SRAM clock buffers) | at most 700: met |
| `clk` insertion, every flip-flop and SRAM clock pin | 436.2 ps | 378.7 ps | at most 400 ps: met |
| `clk` skew | 51.3 ps | 29.4 ps | at most 35 ps: met |
| `clk_reg` insertion | 628.4 ps | 516.3 ps | at most 600 ps: met |
| Clock network power at TT, slice (tree, clock gates, sink clock pins) | 21.80 mW (run SO4) | 21.31 mW (-2.2%) | 10% less: not met |
| Clock network power at TT, top (trunk, tree, sink clock pins) | 7.85 mW (run SO4) | 7.82 mW (-0.4%) | 10% less: not met |
| Clock network power at TT, flat | 95.05 mW (run SO4) | 93.07 mW (-2.1%) | none set |
| Hold buffers, flat | 6,973 cells, 1.55% of cell area | 6,763 cells, 1.46% | no more: met |
| `clk` skew at FF, for reference | 32.2 ps (run SO4) | 39.4 ps | none set |

The taps are balanced at SS, where the aims are judged; the delay cells are
relatively faster at FF than the slices' wire, so the skew at FF rose to
39.4 ps, inside the 100 ps limit. The clock power of release 1.0 was first measured in run SO4 (release
1.0.1), whose slice layout is that of SO3 and whose top adds 34 hold buffers
off the clock network. The aim of 10% less per level is out of reach of the
layout: in release 1.0 the sink clock pins took 93% of the slice's clock
power (the five SRAMs 15.20 mW, whose view gives each clock edge a fixed
energy, and the flip-flops 5.05 mW) and 82% of the top's (6.43 mW in its
flip-flops), and both sets come from the frozen RTL, so a clock network with
no tree at all would be 7.1% and 18.1% below release 1.0. The slice's tree itself fell from 1.51
to 1.03 mW (-32%), and the flat trees from 7.20 to 5.27 mW. The steps and
their figures are in [runs/runs.rst](runs/runs.rst), section Clock
distribution. Releases 1.0 (7dfbad1) and 1.0.1 (4e3f539) build from their
own commits.

## Release 1.2

Release 1.2 is commit 9c564f4. One `make signoff` and one `make handoff`
from a clean clone of that commit (run SO8, four threads, 68 min for
the sign-off) gave `SIGNOFF PASS` on both levels, and `make checks` and
`make clock-power` passed. `make correlation` failed: the sign-off reads the
top's setup +15.4 ps and the flow +30.5 ps, on a path from the `rst_n` port
into the register block's read data that ends in six hold buffers (see
Status). The hand-off manifest names commit 9c564f4 with a clean tree. An
earlier whole run of the gated RTL (SO7, at c8f38d4, before the gates were
balanced again in the ECO stages) also gave `SIGNOFF PASS` on both levels.
This release changes the RTL after its freeze, because release 1.1's record showed that the sink clock pins set
the clock network power: each SRAM's view charges a fixed energy on every
clock edge, and most flip-flops were clocked in every cycle.

- Each of the 20 SRAMs has its own clock gate, enabled by the term that
  drives its chip enable. The gate sits beside the macro and drives the
  macro's copy of the leaf buffer, and it takes its clock one buffer above
  the leaf of the macro's read-data registers, which stay on the free clock.
- The bank pipeline's operation, read and update stages and its previous
  write-back, the armed map in words of 32 entries, the data of the
  descriptor and event stations and the register block's four
  configuration registers load through clock gates on their load
  conditions: 163 gates per slice (110 before) and 16 at the top.
- The top raises each gate up its tap's tree until its flip-flops meet the
  free ones of their group, and then delays it by whole cells; its ECO
  stage balances the gates again on the extracted wires. The top repairs
  hold to a margin of -20 ps before its ECO stage, which repairs it to the
  full margin once the clocks are final.
- The slice's ECO stage levels each SRAM with its read-data registers by
  the threshold voltage of its clock buffer copy.
- The top's scan chains take the flip-flops behind one gate together into
  one chain.

The locked testbench passes unchanged on the RTL and on both netlists of
each level in the sign-off's bench and gate-level checks, and both placed
netlists are proved equal to the RTL in CI. The load duty of every
candidate, the trial builds and the causes are in [runs/runs.rst](runs/runs.rst), section Release 1.2.

| Figure, flat at SS unless said | Release 1.1 (run SO6) | Release 1.2 (run SO8) | Aim of 1.2 |
|---|---|---|---|
| Clock network power at TT, slice | 21.31 mW | 4.86 mW | at most 13.08 mW: met |
| Clock network power at TT, top | 7.82 mW | 6.81 mW | at most 7.07 mW: met |
| Sign-off power (`power_mw`), slice and top | 47.34 and 199.1 mW | 29.52 and 126.2 mW | lower: met |
| `clk` insertion, every flip-flop and SRAM clock pin | 378.7 ps | 374.7 ps | at most 400 ps: met |
| `clk` skew | 29.4 ps | 31.6 ps | at most 35 ps: met |
| `clk_reg` insertion | 516.3 ps | 541.2 ps | at most 600 ps: met |
| Tree buffers and inverters per slice, gates apart | 684 | 751 | at most 700: not met |
| Hold buffers, flat | 6,763 | 6,355 | at most 6,973: met |

Clock network power at TT by class, with the activity of the sign-off's
workload run (`make clock-power`):

| Level and class | Release 1.0 (run SO4) | Release 1.1 (run SO6) | Release 1.2 (run SO8) |
|---|---|---|---|
| Slice, tree | 1.51 mW | 1.03 mW | 0.94 mW |
| Slice, clock gates | 0.04 mW | 0.04 mW | 0.07 mW |
| Slice, flip-flops | 5.05 mW | 5.04 mW | 1.51 mW |
| Slice, SRAMs | 15.20 mW | 15.20 mW | 2.33 mW |
| Slice, all | 21.80 mW | 21.31 mW | 4.86 mW |
| Top, trunk and tree | 1.42 mW | 1.40 mW | 1.32 mW |
| Top, clock gates | none | none | 0.01 mW |
| Top, flip-flops | 6.43 mW | 6.42 mW | 5.48 mW |
| Top, all | 7.85 mW | 7.82 mW | 6.81 mW |
| Flat, all | 95.05 mW | 93.07 mW | 26.25 mW |

One aim is missed. The slice's tree grew by 67 cells, because at least one
buffer sits below each of the 53 new gates: a gate is an ICGx1 kept at its
synthesis size, which cannot drive its group of 32 to 137 flip-flops. Three
builds that took tree cells out were dropped (sink clustering, 798 cells;
gates driving the armed map's flip-flops, 719 cells with those flip-flops
122 ps late; gates driving their leaf buffers, 627 or 701 cells with
flip-flops up to 104 ps late). The best figure is 751, limited by the drive
of the gates; it stays in the pending list as `tree_cells`. Releases 1.0 (7dfbad1), 1.0.1 (4e3f539) and
1.1 (4f5ab86) build from their own commits.

## Release 1.3

Release 1.3 is commit 2d69d95. One `make signoff` and one `make handoff`
from a clean clone of that commit (run SO10, four threads, 61 min for
the sign-off) gave `SIGNOFF PASS` on both levels, and `make checks`,
`make correlation` and `make clock-power` passed. The hand-off manifest names
commit 2d69d95 with a clean tree. This release moves clocks rather than
margins to cut the hold buffers of release 1.2, whose record showed that
most of them padded offsets that the clock schedule chose. The RTL change
is the register clock's divider; the margins, uncertainties, derates and
port budgets of release 1.2 stay.

- `clk_reg` is `clk` behind a clock gate at the middle of the spine, enabled
  by the inverse of the flip-flop that samples `clk_reg_phase`, with its
  test enable tied low. Its rising edges stay where they were, and it is
  high for half a `clk` period. Its registers are balanced 15 ps after the
  spine's on the mean of SS and FF.
- `rst_n` enters beside `clk` at the middle of the south edge.
- Each SRAM's gate takes its clock two tree buffers above its read-data
  registers' leaf, and the threshold voltage of its buffer copy trims the
  lead toward 35 ps at SS. No SRAM input needs a hold buffer.
- The slice's scan chains are ordered again on the built tree by each hop's
  predicted hold need, which counts the clock path its two flip-flops
  share. An order by arrival alone, from the later branch to the earlier,
  added buffers and was dropped.
- The slice repairs timing without SLVT cells, which kept its sign-off
  power at release 1.2's.
- Every stage that times routed wires extracts them with the kit's rules in
  OpenROAD, as the sign-off does. The router's own extraction had read the
  path from `rst_n` 16 ps kinder than the sign-off.

| Figure, flat at SS unless said | Release 1.2 (run SO8) | Release 1.3 (run SO10) | Aim of 1.3 |
|---|---|---|---|
| Hold buffers, flat (`make check-targets`) | 6,355 | 2,380 | at most 4,200: met |
| Hold buffers on SRAM inputs, flat (`make cell-classes`) | 2,260 | 0 | at most 1,400: met |
| `clk_reg` after `clk`, latest register, SS (FF) | +166.5 (+70.7) ps | +27.7 (-18.4) ps | 0 to +40 ps at SS: met |
| Sign-off setup slack, slice, top, flat | +50.8, +15.4, +30.5 ps | +39.8, +84.3, +39.8 ps | at least +25 ps each: met |
| Sign-off hold slack, slice, top, flat (flat at SS and FF) | +14.6, +9.9, +10.3 ps | +14.8, +10.0, +31.7 and +10.0 ps | at least 0: met |
| `make correlation` | fails (top setup, flow 15.1 ps kinder) | passes, the flow at most 0.9 ps kinder | passes: met |
| `clk` insertion; flip-flop skew | 374.7; 31.6 ps | 378.0; 33.6 ps | at most 400; at most 35 ps: met |
| SRAM clock pins | level with their read-data registers | 32.3 to 34.7 ps ahead at SS (lead 35 ps), 53.3 ps domain skew with them | within 10 ps of the lead, at most 100 ps: met |
| Tree buffers and inverters per slice, gates apart | 751 | 751 | at most 751: met (700 stays pending) |
| Clock network power at TT, slice and top | 4.86 and 6.81 mW | 4.86 and 6.75 mW | at most 5.10 and 7.15 mW: met |
| Sign-off power (`power_mw`), slice and top | 29.518 and 126.19 mW | 29.512 and 126.15 mW | no higher than 1.2: met |

Hold buffers by the class of the path they pad (`make hold-branches`, flat,
the class from the clock branches of each buffer's worst hold path at FF):

| Class | Release 1.1 (layouts of run SO5, which SO6 repeated) | Release 1.2 (run SO8) | Release 1.3 (run SO10) |
|---|---|---|---|
| SRAM inputs | 2,304 | 2,972 | 0 |
| Scan hops between clock branches | 1,452 | 1,328 | 525 |
| Scan hops on the free clock | 1,333 | 92 | 27 |
| Scan hops within one gate's branch | 24 | 12 | 8 |
| `clk` into `clk_reg` | 89 | 154 | 0 |
| Data between a gate's branch and another branch | 0 | 216 | 383 |
| Slice ports | 1,265 | 1,314 | 1,224 |
| Top ports | 178 | 150 | 165 |
| Data within one branch | 76 | 1 | 0 |
| Inside the scan-enable tree | 42 | 116 | 48 |
| All | 6,763 | 6,355 | 2,380 |

Every aim of the release is met. The table of classes shows what is
left. Most of the remaining buffers pad the slice's ports, whose hold
budgets of 0 at the mean clock arrival stay as release 1.2 set them, and
the data between two of a bank's stage gates, which hang from different
first-level buffers and lose the reconvergence credit of a shared clock
path. The hops between clock branches are ordered by predicted hold need,
so they no longer all run from the later branch to the earlier one, as the
plan had them. The builds behind each change and the causes are in
[runs/runs.rst](runs/runs.rst), section Release 1.3. The commits after the
release hold the floorplan check's rule for a clock gate that roots a clock
of its own (be90252), which CI runs and the release run does not, and the
records of the run. Releases 1.0 (7dfbad1), 1.0.1 (4e3f539), 1.1 (4f5ab86)
and 1.2 (9c564f4) build from their own commits.

## Release 1.4

Release 1.4 is commit b5d8034. Run SO14 made both levels with `make
signoff` from a clean clone of that commit, at four threads, and gave
`SIGNOFF PASS` on the slice. A kill command aimed at another run then
matched the recipe and stopped it, so the rest of the recipe (the top's
sign-off, `make checks`, `make correlation` and `make clock-power`) and
`make handoff` ran by hand with the recipe's own commands in the same clone
and build. The top gave `SIGNOFF PASS`, and `make checks`, `make
correlation` and `make clock-power` passed. The hand-off manifest names
commit b5d8034 with a clean tree and 47 files. CI passed at that commit.
This release adds spare cells to both levels and changes nothing else, so
that a later change of function can be made in the metal layers alone.

- Each spare group holds 21 cells of drives that the flow allows (two
  `INVx1`, three `NAND2x1` and three `NOR2x1`, one each of `NAND3x1`,
  `NOR3x1`, `AOI22x1`, `OAI22x1`, `AO22x1`, `XOR2x1`, `AND2x2`, `OR2x2`, two
  `BUFx2`, two `BUFx4` and one `SDFHx1`) and a tie cell. The slice has 16
  groups and the top 8, at the units that the Specification's section Spare
  cells lists, each within 3.5 um (slice) and 4.9 um (top) of its unit's
  centroid in the final layouts (3.4 and 2.7 um after placement).
- Combinational inputs are tied low and the combinational spares are
  `dont_touch`. The spare flip-flop is on the free clock, made before the
  tree and stitched into the chain that passes it.
- The slice's clock stage hangs each bank's four register stage gates from
  one tree net. With the spare sinks the tree builder had put them on
  branches of different depth, and hold repair took 3,516 buffers flat.
- Scripts that trace buffer trees take `CKINVDC` cells as inverters, since
  repair put one into the slice's scan-enable tree.

| Figure, flat at SS unless said | Release 1.3 (run SO10) | Release 1.4 (run SO14) | Bound of 1.4 |
|---|---|---|---|
| Sign-off setup slack, slice, top, flat | +39.8, +84.3, +39.8 ps | +43.8, +47.3, +33.0 ps | at least +25 ps each: met |
| Sign-off hold slack, slice, top, flat (flat at SS and FF) | +14.8, +10.0, +31.7 and +10.0 ps | +14.9, +7.7, +37.6 and +7.7 ps | at least 0: met |
| Hold buffers, flat (`make check-targets`) | 2,380 | 2,378 | at most 2,500: met |
| `clk_reg` after `clk`, latest register, SS | +27.7 ps | +20.8 ps | 0 to +40 ps: met |
| `clk` insertion; flip-flop skew; SRAM leads at SS | 378.0; 33.6; 32.3 to 34.7 ps | 371.0; 33.5; 32.9 to 39.5 ps | at most 400; at most 35; within 10 ps of 35 ps: met |
| Tree buffers and inverters per slice, gates apart | 751 | 754 | at most 751: missed by 3 |
| Clock network power at TT, slice and top | 4.86 and 6.75 mW | 4.83 and 6.63 mW | at most 4.91 and 6.82 mW: met |
| Sign-off power (`power_mw`), slice and top | 29.512 and 126.15 mW | 29.493 and 125.95 mW | at most 29.660 and 126.78 mW: met |
| `make correlation` | passes | passes, the flow nowhere kinder than the sign-off (at most +0.0 ps) | passes: met |
| Spare groups, slice and top | none | 16 and 8 groups of 21 cells and a tie | as planned: met |

The spares take 352 cells and 39.4 um2 in each slice (0.4 points of its
row utilization, 56.0% with them and 55.6% without) and 176 cells and
19.7 um2 in the top. The size figures are compared without them: 111,280
cells of synthesized logic as placed (SO14). The tree bound is missed. The
builder pads 15 of the armed map's gates with a buffer each around the
spare sinks; merging those buffers (build P3) gave 744 buffers but made
the merged gates' flip-flops up to 11 ps later and the flip-flop skew
43.9 ps, so it was taken back. The builds and their figures are in
[runs/runs.rst](runs/runs.rst), section Release 1.4.

## Release 1.4.1

Release 1.4.1 makes the first change of function, ECO 1, as a metal-only
change on release 1.4's routed layouts: a write of 0 to `CNP_THRESHOLD` is
stored as 0 and turns congestion notification off, as 0 in `BYTE_THRESHOLD`
turns off the byte trigger. Release 1.4's RTL and scripts stay as they are;
the RTL, testbench, model and Interface specification changes are patches
in `eco/` at that release's commit, and its `make signoff` rebuilds release 1.4, applies the ECO to
each level and signs off both the base and the ECO configurations
(Specification, section Functional ECOs). The Interface specification of
release 1.4.1 is `doc/interface.rst` with `eco/interface.patch` applied,
which `make eco-source` writes to `build/eco/src/doc/interface.rst`; it
gives rule 5 with a threshold of 0 and the update window of a threshold
write. Release 1.4.1 is commit e4a2aff. Run SO15 ran one `make signoff`
from a clean clone of d964643, which differs from e4a2aff only in the
record (`runs/signoff.csv`), at four threads and eight sign-off jobs. It
rebuilt release 1.4, which gave `SIGNOFF PASS` at both levels again, made
ECO 1 on both levels, and `make eco-checks` passed on the ECO layouts. The
ECO configurations passed every check but the record, which lacked the
figure `timed_endpoints` that the earlier partial record runs had not
written, and so the top's level check, which reads the ECO slice's verdict,
failed too. With the figure recorded (e4a2aff), the two ECO sign-offs ran
again in the same clone and build: `SIGNOFF PASS` on both, 30 checks in the slice and 31 at the top. `make eco-handoff` wrote the ECO
views after `make signoff`, with a manifest naming e4a2aff, which the clone
held by then. CI passed at d964643. Releases 1.0 (7dfbad1), 1.0.1 (4e3f539), 1.1 (4f5ab86), 1.2 (9c564f4), 1.3 (2d69d95) and 1.4
(b5d8034) build from their own commits.

| `ack_slice` | Release 1.4 | ECO 1 |
|---|---|---|
| Spares used | | 14: two `NAND3x1`, a `NAND2x1` and a `NOR3x1` of the configuration groups for the threshold's zero test, two `BUFx4`, one to each half slice, and an `OR2x2` and a `NOR2x1` in each bank's update group |
| Cells added, removed, moved, resized | | 0 (frozen and goals checks) |
| Nets rerouted | | 36: 14 new, 8 from `cnp_threshold_q`, 8 whose loads moved, and the 6 tie nets of the groups used |
| Layers whose shapes changed | | M1 to M6, V1 to V5 |
| Sign-off setup, hold at SS and FF | +43.8 ps, +47.5 and +14.9 ps | +43.5 ps, +47.3 and +14.9 ps |
| Worst path through the ECO's nets, setup at SS and hold at FF | | +112.6 and +28.8 ps |

| `ack_coalescer` | Release 1.4 | ECO 1 |
|---|---|---|
| Spares used | | the tie of register block group 0, on the zero term of `cnp_threshold[0]`'s merge gate |
| Cells added, removed, moved, resized | | 0 |
| Nets rerouted | | 2: the zero term's net and the tie net |
| Layers whose shapes changed | | M1 to M7, V1 to V6 |
| Sign-off setup, hold at SS and FF | +47.3 ps, +37.7 and +7.7 ps | +47.5 ps, +37.7 and +7.7 ps |

| Clock figure, flat at SS | Release 1.4 | ECO 1 |
|---|---|---|
| `clk` insertion | 371.0 ps | 371.0 ps |
| Flip-flop skew | 33.5 ps | 33.5 ps |
| `clk_reg` after `clk` | +20.8 ps | +20.8 ps |
| SRAM leads | 32.9 to 39.5 ps | unchanged (no clock wire moved) |

## Release 2.0

Release 2.0 adds a 1.25 GHz speed grade. One layout per level, built at
800 ps, is signed off twice: at 1.125 GHz with the requirements' limits
(configurations `ack_slice` and `ack_coalescer`) and at 1.25 GHz with the
grade's locked limits (`ack_slice_1250mhz` and `ack_coalescer_1250mhz`).
The outline, pin sides and pin order are release 1.4's. Release 2.0 is
commit da6a817. Run SO17 ran one `make signoff` from a clean sibling clone
of that commit at four threads and four sign-off jobs, then `make handoff`:
`SIGNOFF PASS` on all four configurations (29 checks on each slice
configuration and 30 on each top), and `make checks`, `make correlation`,
`make clock-power` at 1.25 GHz and `make check-flat-1125` passed inside
it. The hand-off manifest names da6a817 with a clean tree and 47 files. CI
passed at that commit. A first start of SO17 stopped in the top's GDS merge
on a full disk and was started again from an empty folder at the same
commit. The commits after da6a817 hold only documents, generated tables,
pictures and report excerpts (in [runs/signoff/SO17](runs/signoff/SO17)).

- ECO 1 is in the RTL in its plainest form: the register block stores a
  written 0 in `CNP_THRESHOLD`, the slice makes one nonzero test of its
  registered threshold, each bank's update stage counts a mark and compares
  only when it is set, and the record's `ecn` flag keeps the raw bit. The
  testbench, model and Interface specification are release 1.4.1's patched
  ones, and ECO 1's patches, scripts and configurations stay with release
  1.4.1 (e4a2aff), which builds them from its own commit.
- The functional period is each configuration's mode variable
  `CLK_PERIOD_PS`, so one SDC per level and mode serves both grades, and each
  grade has design files of its own, from which the testbench and the power
  workload take their clock. The 1.25 GHz top takes its slices' power and
  verdict from the 1.25 GHz slice run.
- No RTL change was needed for timing. The trial at 800 ps (build F1) had 17
  failing endpoints in the slice and one in the top at the clock tree stage,
  which the routed repair closed with LVT and SLVT swaps.
- The slice's stages give `scan_en` the same 6-cycle budget as the top's
  (4.8 ns at 800 ps), which `make check-scan-enable` proves flat.
- The slice's port budgets were set again from flat timing at 800 ps, per
  pin group, with `evt_valid` and `evt_data` apart.
- Each bank's stage gates hang from the net of its earliest gate, with a
  strong driver, and a delay buffer in front of each moved gate gives it back
  the arrival that the tree gave it. The top's tree aims its leaves at
  release 1.4's slew of 37.5 ps.
- A testbench of its own tests `CNP_THRESHOLD` changes with descriptors in
  flight, `marks` held under a threshold of 0 and a register reset while it
  is 0, in every configuration.

The lock now holds release 1.4.1's testbench and the 1.25 GHz limits, so a
rebuild of release 1.4.1 or any earlier release fails its lock check against
today's lock. Those releases keep their own sign-off runs (SO3 to SO15) as
their record, and they stay buildable from their commits.

| Figure, flat at SS unless said | Release 1.4 (run SO14) | Release 2.0 (run SO17) | Bound of 2.0 |
|---|---|---|---|
| Sign-off setup at 800 ps, slice, top, flat | (+43.8, +47.3, +33.0 ps at 888.9 ps) | +52.6, +35.0, +27.7 ps | at least 0: met |
| Sign-off setup at 888.9 ps, slice, top, flat | +43.8, +47.3, +33.0 ps | +141.5, +85.3, +83.1 ps | at least 0: met |
| Sign-off hold at SS, both grades, slice, top, flat | +47.5, +37.7, +37.6 ps | +49.4, +31.3, +30.8 ps | at least 0: met |
| Sign-off hold at FF, both grades, slice, top, flat | +14.9, +7.7, +7.7 ps | +14.9, +8.1, +8.1 ps | at least 0: met |
| SLVT share, slices, top, flat | 1.6% flat | 1.6%, 8.9%, 2.5% | at most 35%: met |
| Hold buffers, flat (`make check-targets`) | 2,378 | 2,163 | at most 3,000: met |
| `clk` insertion; flip-flop skew; `clk_reg` after `clk`, SS | 371.0; 33.5; +20.8 ps | 392.8; 30.0; +14.5 ps | at most 400; at most 35; 0 to +40 ps: met |
| Tree buffers and inverters per slice, gates apart | 754 | 711 | at most 754: met |
| Sign-off power at 1.25 GHz, slice and top | 29.493 and 125.95 mW at 1.125 GHz | 30.131 and 129.54 mW | at most 30.57 and 131.6 mW: met |
| Sign-off power at 1.125 GHz, slice and top | 29.493 and 125.95 mW | 29.490 and 126.08 mW | at most 29.69 and 127.0 mW: met |
| Clock network power at TT at 1.25 GHz, slice and top | 4.83 and 6.63 mW at 1.125 GHz | 5.35 and 7.40 mW | at most 5.47 and 7.51 mW: met |
| Latency; throughput per 1,000 cycles, spread and one bank | 14 cycles; 1000.0 and 499.7 | 14 cycles; 1000.0 and 499.7 | at most 15; at least 999 and 499: met |
| Outline, pin sides, pin order | 134 x 100 um and 602 x 121.2 um | unchanged (floorplan check and die areas of the record) | unchanged: met |

The SRAMs keep their clock lead of 35 ps: at 800 ps it costs their
address, data and enable paths nothing (worst address setup +65.6 ps), and a
slice built with no lead (build F6) needed 597 hold buffers on SRAM pins
against 19. The builds F1 to F8, the trial's failing endpoints by path
class and the causes of each change are in [runs/runs.rst](runs/runs.rst),
section Release 2.0.

## Status

Release 2.0 passes the whole sign-off of all four configurations on one
layout per level (run SO17), and every check of the project passed in
the same run. CI proves both placed netlists
equal to the RTL and runs the function checks at 1.25 GHz. These items stay
open:

- The slice's tree has 711 buffers and inverters, within release 2.0's
  bound of 754 but over the aim of 700 that release 1.2 set (pending row
  `tree_cells`).
- The flat flip-flop skew is 30.0 ps against 35 ps, and it rests on the
  top's register groups being balanced 6 ps after the slices' mean and on
  delay buffers in front of two of bank 0's stage gates; the slice's
  flip-flops alone spread 31 ps at SS. One delay buffer overshoots its aim
  by 9.6 ps, because the list's fastest cell adds 18 ps.
- The coverage exclusion of `marks_inc`'s saturation arm matches the whole
  line, so it leaves out both arms of the `?:`; the increment arm is reached
  in every run.
- The threshold testbench cannot tell an update that reaches the slices up
  to 11 cycles late from one in time, since the ports do not show when an
  update happens, and it cannot tell a held count of 254 from 255; its
  stimulus is fixed, `rec_ready` stays high and the ticks are stopped.
- The hand-off SDC files hold the 1.25 GHz periods; the 1.125 GHz grade's
  hand-off constraints were not written or checked.
- The top's scan chains keep their order by location. The timer derives
  `clk_reg`'s activity at its gate from the gate's clock and enable, so
  `make clock-power` takes `clk_reg`'s branch as `clk` behind its gate. The
  scan order's model of hop delay and hold was fitted on run SO8's slice.
- The locked limits of both grades plan 52,000 and 28,000 cells, twice the
  requirements' 26,000 and 14,000 (pending row `limits_cells`).
- Slice mutant 92 survives; the Test plan gives the argument.
- The slice state checker runs in the project's own testbench targets, not
  in the sign-off's bench runs. Both flows time `scan_en` over 6 `clk`
  cycles, an exception of the flow only, which `make check-scan-enable`
  covers. The top's supply mesh carries extra M7 straps at each slice's
  middle.
- The SRAM macros have a typical-only timing view and no power model, so
  timing on paths through them, power and IR drop are estimates.
- The lock now fails the lock check of releases 1.4.1 and earlier, whose own
  runs (SO3 to SO15) stand as their record.

## Targets and results

Every figure is from run SO17 at commit da6a817: the whole sign-off of each
configuration, and the project's own checks on the same layouts. Where the
grades differ, the 1.25 GHz figure comes first.

| Target | Limit | Measured (SO17) |
|---|---|---|
| Core clock, setup at SS | 800 ps (1.25 GHz) and 888.9 ps (1.125 GHz), slack >= 0 | slice +52.6 and +141.5 ps, top +35.0 and +85.3 ps, flat +27.7 and +83.1 ps (estimates where a path touches an SRAM) |
| Hold at SS and FF | slack >= 0 | slice +14.9 ps, top +8.1 ps, flat +8.1 ps (FF; at SS +49.4, +31.3 and +30.8 ps), the same at both grades |
| Register clock, divided, synchronous | half the core clock | `clk_reg` from the divider's clock gate, timed with `clk`, no exception |
| Modes | func, shift at 100 MHz | both timed at SS, TT and FF |
| Uncertainty | 25 ps setup, 10 ps hold | as set, sdc check passes |
| Port budgets | descriptor 360, record 400, AXI 800 ps | sdc and clocks checks pass, port skew 5.7 ps (slice) and 6.0 ps (top) on `clk` at SS |
| Slice utilization at RTL freeze | 54% | 53.7% of the rows after global placement, spares included |
| Plain channels | <= 12 um | 10.0 um |
| Layers | slices M1-M6, top M7, M8/M9 power | routing check passes at both levels |
| SLVT share | <= 35% | 1.6% in the slices, 8.9% in the top, 2.5% flat |
| Static IR drop (estimate) | 3% (slice 1%, top 2%) | at 1.25 GHz, slice 0.64%, top 0.84% |
| Insertion delay on `clk` | <= 595 ps | 392.8 ps SS, 242.4 ps FF |
| Insertion delay on `clk_reg` | <= 714 ps | 407.3 ps SS, 214.4 ps FF |
| Skew per domain, flat | <= 100 ps | 61.7 ps SS and 44.6 ps FF on `clk` with the SRAM leads (30.0 ps SS over the flip-flops), 9.9 ps SS on `clk_reg` |
| Hold buffers | < 10% of cell area | 0.50% of cell area flat (2,163 cells) |
| Cells as placed | about 118,000 | 111,814 of synthesized logic, 130,391 in all, 1,584 of them spares (cell classes of the SO17 layouts) |
| Throughput, flows spread | 1 per cycle (limit 999 per 1,000) | 1000.0 |
| Throughput, one bank | 1 per 2 cycles (limit 499 per 1,000) | 499.7 |
| Latency without contention | <= 15 cycles | 14 (outer slices), 12 (inner) |
| DRC, LVS | clean | pass at both levels and both grades |
| Coverage, mutants | 90% lines and branches; 85% and 70% | top 99.6% and 99.6%, 100% and 100%; slice 99.4% and 99.3%, 100% and 95% |
| Sign-off power (estimate) | bounds of release 2.0 | slice 30.131 and 29.490 mW, top 129.54 and 126.08 mW |
| Clock network power at TT, 1.25 GHz | bounds of release 2.0 | slice 5.35 mW, top 7.40 mW, flat 28.80 mW |

## Building

You need the machine's `signoff` command, the four team tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Yosys, Verilator
and rumur (`apt-get install rumur`, for `make model` only). Every result is
built under `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the lock check of all four sign-off configurations, the sign-off function checks of both levels at 1.25 GHz, both levels through global placement with equivalence, the slice state checker, the early sign-off of both levels at both grades, and the floorplan and scan checks with their bad input |
| `make place` | Both levels to detailed placement, with pictures |
| `make gds-ack_slice`, then `make gds-ack_coalescer` | Each level to its routed database and GDS, built at 800 ps |
| `make signoff` | Every level from RTL to GDS, the whole sign-off of each level at 1.25 GHz and at 1.125 GHz, then the project's own checks, `make correlation` and `make clock-power` at 1.25 GHz and the flat timing at 1.125 GHz (`make check-flat-1125`) |
| `make handoff` | The hand-off views of both levels with a manifest, after `make signoff` |
| `make checks`, `make test-checks` | Flat timing, `scan_en` timing, port-group budgets, clock tables, design targets, scan shift and four-state reset; and each of them on a bad input |
| `make correlation`, `make clock-power` | The flow's final timing against the sign-off's and the flat check's, and the clock network power per level and flat, after `make signoff` |
| `make readme-picture` | Redraws the picture above from the routed top |
| `make clock-tree-pictures`, `make test-clock-tree-pictures` | Redraws the clock tree of each routed level over its layout into `doc/images/LEVEL_clock_tree.png`; and the tracing on a level without its clock port |
| `make cell-classes`, `make doc-tables` | Placed cells by class, and the generated tables of the documents |
| `make path-classes`, `make test-path-classes` | The failing setup endpoints of each level's stage by path class, with count, worst slack and logic depth; and the script on a missing database |
| `make sram-clocks`, `make scan-hops`, `make hold-branches` | Each SRAM's clock gate and slew, its lead at SS and FF and the slacks of its pins; scan hops of each level by clock branch and direction; hold buffers by the clock branches of the path they pad |
| `make duty`, `make test-duty` | The load duty of each clock-gating candidate in the workload run; and its refusal of a wrong run |
| `make tb-checker`, `make test-tb-checker` | The testbench with the slice state checker bound, and each assertion on a planted fault |
| `make model` | The Murphi models of the flow protocol and the bank pipeline |

## Documents

- [Specification](doc/specification.rst): the plan, with floorplan, clocking, budgets, the outline at RTL freeze and the cells as placed
- [Interface specification](doc/interface.rst): ports, formats, per-flow rules, registers, resets and collisions
- [Integration notes](doc/integration.rst): clocks, resets, slice budgets, clock tables and hand-off views
- [Test plan](doc/test_plan.rst)
- [Design review](doc/design_review.rst)
- [Model checking](doc/model_check.rst)
- [Runs](runs/runs.rst)

Open items stand in [signoff/pending](signoff/pending).

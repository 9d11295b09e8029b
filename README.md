# Ieperlee-ACK

Ieperlee-ACK is the receive acknowledgment coalescer of an 800 Gb/s RDMA NIC.
It takes one 64-bit descriptor for every received RoCEv2 packet, keeps the
receive state of 4,096 flows, and returns ACK, NAK and congestion
notification records to the transmit scheduler, coalescing ACKs on a timer
wheel. It is built in ASAP7 at 1.125 GHz as a top level, `ack_coalescer`,
around four copies of one hardened partition, `ack_slice`. Each slice holds
1,024 flows in four 256x64 SRAM banks and runs a 256-slot timer wheel in one
256x32 SRAM, so the block holds 20 macros. As placed it has 114,014 cells of
synthesized logic and 135,494 cells in all, taps and fill left out.

![Routed top level: four slices, the spine in the middle, corridors above and below](doc/images/ack_coalescer.png)

The routed top, 602 x 121.2 um, drawn by `make readme-picture`
from the layout of run SO6.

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

## Status

The design is signed off: both levels pass the whole sign-off in run SO6,
and CI proves both placed netlists equal to the RTL. These items stay open:

- Release 1.1 misses its aim of 10% less clock network power per level
  (slice -2.2%, top -0.4%); the release note above gives the cause. The
  clock tree was judged from the tree stage's reports and the flat checks;
  no picture of the tree was drawn. The clock power was measured on the
  release runs (SO4, SO5, SO6), not on each trial build, which had no
  activity file of their own.
- In the top's ECO stage, no group's swap of a delay cell for its twin read
  nearer the slices in run SO6, while the slices' drivers and, in a trial
  build, the divider's chain did move; the groups kept their whole-cell
  balance, 6.1 ps before to 1.7 ps after the slices' flip-flops. The cause
  was not found.
- The taps are balanced at SS, so the `clk` skew at FF rose from 32.2 ps
  (SO4) to 39.4 ps, inside the 100 ps limit.

- The locked limits plan 52,000 and 28,000 cells, twice the requirements'
  26,000 and 14,000. The size check counted 25,674 and 11,830 cells in run
  SO3 and passes against either figure (pending row `limits_cells`).
- Slice mutants 92 and 95 survive. The Test plan gives the argument that no
  legal input can show them at a port. Top mutant 22 is now caught.
- The slice state checker runs in the project's own testbench targets
  (`make tb-checker tb-checker-gates`), not in the sign-off's bench runs,
  because the sign-off's design check refuses a bind into the design.
- The top's supply mesh carries extra M7 straps at each slice's middle,
  where the sign-off feeds the slice as a single load.
- The top flow times `scan_en` over 6 `clk` cycles, an exception of the
  flow only; the sign-off holds `scan_en` by case analysis and does not time
  its trees. The project's own check (`make check-scan-enable`) times them on
  the routed levels and passes in run SO6 (setup +3,326.1 ps against the
  6-cycle budget, hold +45.6 ps at FF), and the argument rests on the
  integration rule that `scan_en` changes only at the shift period.
- The flow's extraction reads about 10% more wire capacitance than the
  sign-off's, so the flow reads setup harsher than the sign-off: in run SO6
  6.2 ps (slice, functional), 10.5 ps (slice, shift) and 2.5 ps (top). Hold
  agrees within 2.3 ps, the flow the kinder by that much in the slice.
- The SRAM macros have a typical-only timing view and no power model, so
  timing on paths through them, power and IR drop are estimates.

## Targets and results

Every figure is from run SO6 at commit 4f5ab86: the whole sign-off of each
level, and `make checks` on the routed layouts.

| Target | Limit | Measured (SO6) |
|---|---|---|
| Core clock 1.125 GHz, setup at SS | 888.9 ps, slack >= 0 | slice +40.0 ps, top +72.9 ps, flat +33.8 ps (estimates where a path touches an SRAM) |
| Hold at SS and FF | slack >= 0 | slice +13.0 ps, top +12.0 ps, flat +12.0 ps |
| Register clock, divided, synchronous | 562.5 MHz | `clk_reg` from the divider, timed with `clk`, no exception |
| Modes | func, shift at 100 MHz | both timed at SS, TT and FF |
| Uncertainty | 25 ps setup, 10 ps hold | as set, sdc check passes |
| Port budgets | descriptor 360, record 400, AXI 800 ps | sdc and clocks checks pass, port skew 14.4 ps on `clk` |
| Slice utilization at RTL freeze | 54% | 55.5% after global placement |
| Plain channels | <= 12 um | 10.0 um |
| Layers | slices M1-M6, top M7, M8/M9 power | routing check passes at both levels |
| SLVT share | <= 35% | 1.2% flat |
| Static IR drop (estimate) | 3% (slice 1%, top 2%) | slice 0.59%, top 0.69% |
| Insertion delay on `clk` | <= 595 ps | 378.7 ps SS, 233.8 ps FF |
| Insertion delay on `clk_reg` | <= 714 ps | 516.3 ps SS, 289.7 ps FF |
| Skew per domain, flat | <= 100 ps | 29.4 ps SS and 39.4 ps FF on `clk`, 1.0 ps on `clk_reg` |
| Hold buffers | < 10% of cell area | 1.46% of cell area flat (6,763 cells) |
| Cells as placed | about 118,000 | 113,990 of synthesized logic, 135,494 in all |
| Throughput, flows spread | 1 per cycle (limit 999 per 1,000) | 1000.0 |
| Throughput, one bank | 1 per 2 cycles (limit 499 per 1,000) | 499.7 |
| Latency without contention | <= 15 cycles | 14 (outer slices), 12 (inner) |
| DRC, LVS | clean | pass at both levels |
| Coverage, mutants | 90% lines and branches; 85% and 70% | top 99.6% and 99.2%; 100% and 100% (slice 100% and 90%) |

## Building

You need the machine's `signoff` command, the four team tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Yosys, Verilator
and rumur (`apt-get install rumur`, for `make model` only). Every result is
built under `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks of both levels, both levels through global placement with equivalence, the slice state checker, the early sign-off of both levels, and the floorplan and scan checks with their bad input |
| `make place` | Both levels to detailed placement, with pictures |
| `make gds-ack_slice`, then `make gds-ack_coalescer` | Each level to its routed database and GDS |
| `make signoff` | Every level from RTL to GDS, the whole sign-off of each level, then the project's own checks (`make checks`), `make correlation` and `make clock-power` |
| `make handoff` | The hand-off views of both levels with a manifest, after `make signoff` |
| `make checks`, `make test-checks` | Flat timing, `scan_en` timing, port-group budgets, clock tables, design targets, scan shift and four-state reset; and each of them on a bad input |
| `make correlation`, `make clock-power` | The flow's final timing against the sign-off's and the flat check's, and the clock network power per level and flat, after `make signoff` |
| `make readme-picture` | Redraws the picture above from the routed top |
| `make clock-tree-pictures`, `make test-clock-tree-pictures` | Redraws the clock tree of each routed level over its layout into `doc/images/LEVEL_clock_tree.png`; and the tracing on a level without its clock port |
| `make cell-classes`, `make doc-tables` | Placed cells by class, and the generated tables of the documents |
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

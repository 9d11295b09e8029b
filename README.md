# Ieperlee-ACK

Ieperlee-ACK is the receive acknowledgment coalescer of an 800 Gb/s RDMA NIC.
It takes one 64-bit descriptor for every received RoCEv2 packet, keeps the
receive state of 4,096 flows, and returns ACK, NAK and congestion
notification records to the transmit scheduler, coalescing ACKs on a timer
wheel. It is built in ASAP7 at 1.125 GHz as a top level, `ack_coalescer`,
around four copies of one hardened partition, `ack_slice`. Each slice holds
1,024 flows in four 256x64 SRAM banks and runs a 256-slot timer wheel in one
256x32 SRAM, so the block holds 20 macros. As placed it has 110,824 cells of
synthesized logic and 131,600 cells in all, taps and fill left out (run SO8).

![Routed top level: four slices, the spine in the middle, corridors above and below](doc/images/ack_coalescer.png)

The routed top, 602 x 121.2 um, drawn by `make readme-picture`
from the layout of run SO8. The clock trees of both levels over their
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

## Status

The design is signed off: both levels pass the whole sign-off in run SO8,
and CI proves both placed netlists equal to the RTL. These items stay open:

- `make correlation` fails in run SO8. The sign-off's worst top setup path
  runs from the `rst_n` port, 100 um from its first buffer at the west edge,
  into `u_axi_regs.s_axi_rdata[0]` (`clk_reg`), and ends in six hold buffers
  that pad the paths from `clk` into that register. The sign-off reads it
  17.5 ps harsher than the flow (the data 13.1 ps later, most of it on the
  port's wire, and `clk_reg` 4.4 ps earlier),
  so the flow reads the top's setup +30.5 ps and the sign-off +15.4 ps, more
  than the check's 5 ps. A trial build that repaired hold to 0 ps before the
  ECO stage read +70.9 ps at sign-off and +83.7 ps in the flow, 12.8 ps
  apart; it was not released. The cause of the port wire's difference was
  not found (pending row `correlation`).
- Release 1.2 misses its aim of at most 700 tree buffers per slice (751);
  the release note gives the cause (pending row `tree_cells`).
- The top's synthesized netlist has 12,979 cells against 11,800 in the
  builds before the slice's SRAM buffers changed threshold voltage; the
  top's RTL is the same, and synthesis maps it for the slice views'
  timing. The cause of the difference was not studied further.
- The top's tap balance swaps twins for whole delay cells; as in release
  1.1, no group's first swap read nearer the slices, for a reason not found.
- The `clk` skew at FF is 44.6 ps (39.4 in 1.1), inside the 100 ps limit;
  the taps and gates are balanced at SS, where the aims are judged.
- The locked limits plan 52,000 and 28,000 cells, twice the requirements'
  26,000 and 14,000. The size check counts 24,551 and 12,979 cells in run
  SO8 and passes against either figure (pending row `limits_cells`).
- Slice mutant 92 survives; the Test plan gives the argument that no input
  can show it at a port. Slice mutant 94 (a lost reset of a bank's address
  stage) is caught only by the extra testbench `tb/ack_gating_tb.sv`, with a
  one-cycle reset that the Interface specification does not allow; at a
  release run (`--release`) the sign-off counts the locked bench alone.
- The slice state checker runs in the project's own testbench targets
  (`make tb-checker tb-checker-gates`), not in the sign-off's bench runs,
  because the sign-off's design check refuses a bind into the design.
- The top's supply mesh carries extra M7 straps at each slice's middle,
  where the sign-off feeds the slice as a single load.
- Both flows time `scan_en` over 6 `clk` cycles at the top, and at the
  functional period into the slices' gates, an exception of the flow only;
  the sign-off holds `scan_en` by case analysis. The project's own check
  (`make check-scan-enable`) times it on the routed levels and passes in run
  SO8 (setup +3,307.9 ps at the top and +3,802.9 ps or more in the slices at
  SS against the shift period, hold +121.6 ps or more at FF), and the
  argument rests on the integration rule that `scan_en` changes only at the
  shift period.
- The flow's extraction reads wire capacitance differently from the
  sign-off's. In run SO8 the flow reads the slice's setup 5.8 ps harsher
  than the sign-off, and hold agrees within 0.4 ps at both levels.
- The SRAM macros have a typical-only timing view and no power model, so
  timing on paths through them, power and IR drop are estimates.

## Targets and results

Every figure is from run SO8 at commit 9c564f4: the whole sign-off of each
level, and `make checks` on the routed layouts.

| Target | Limit | Measured (SO8) |
|---|---|---|
| Core clock 1.125 GHz, setup at SS | 888.9 ps, slack >= 0 | slice +50.8 ps, top +15.4 ps, flat +30.5 ps (estimates where a path touches an SRAM) |
| Hold at SS and FF | slack >= 0 | slice +14.6 ps, top +9.9 ps, flat +10.3 ps |
| Register clock, divided, synchronous | 562.5 MHz | `clk_reg` from the divider, timed with `clk`, no exception |
| Modes | func, shift at 100 MHz | both timed at SS, TT and FF |
| Uncertainty | 25 ps setup, 10 ps hold | as set, sdc check passes |
| Port budgets | descriptor 360, record 400, AXI 800 ps | sdc and clocks checks pass, port skew 12.3 ps (slice) and 19.2 ps (top) on `clk` |
| Slice utilization at RTL freeze | 54% | 53.0% of the rows as placed |
| Plain channels | <= 12 um | 10.0 um |
| Layers | slices M1-M6, top M7, M8/M9 power | routing check passes at both levels |
| SLVT share | <= 35% | 1.8% flat |
| Static IR drop (estimate) | 3% (slice 1%, top 2%) | slice 0.31%, top 0.70% |
| Insertion delay on `clk` | <= 595 ps | 374.7 ps SS, 230.1 ps FF |
| Insertion delay on `clk_reg` | <= 714 ps | 541.2 ps SS, 300.8 ps FF |
| Skew per domain, flat | <= 100 ps | 31.6 ps SS and 44.6 ps FF on `clk`, 20.6 ps SS on `clk_reg` |
| Hold buffers | < 10% of cell area | 1.46% of cell area flat (6,355 cells) |
| Cells as placed | about 118,000 | 110,824 of synthesized logic, 131,600 in all |
| Throughput, flows spread | 1 per cycle (limit 999 per 1,000) | 1000.0 |
| Throughput, one bank | 1 per 2 cycles (limit 499 per 1,000) | 499.7 |
| Latency without contention | <= 15 cycles | 14 (outer slices), 12 (inner) |
| DRC, LVS | clean | pass at both levels |
| Coverage, mutants | 90% lines and branches; 85% and 70% | top 99.6% and 99.2%, 100% and 100%; slice 99.4% and 98.5%, 100% and 95% |
| Clock network power at TT | release 1.2 aims | slice 4.86 mW, top 6.81 mW, flat 26.25 mW |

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
| `make sram-clocks`, `make scan-hops` | Each SRAM's clock gate, slew and arrival against its read-data registers; scan hops of each level by clock branch |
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

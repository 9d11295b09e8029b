# Ieperlee-ACK

Ieperlee-ACK is the receive acknowledgment coalescer of an 800 Gb/s RDMA NIC.
It takes one 64-bit descriptor for every received RoCEv2 packet, keeps the
receive state of 4,096 flows, and returns ACK, NAK and congestion
notification records to the transmit scheduler, coalescing ACKs on a timer
wheel. It is built in ASAP7 at 1.125 GHz as a top level, `ack_coalescer`,
around four copies of one hardened partition, `ack_slice`. Each slice holds
1,024 flows in four 256x64 SRAM banks and runs a 256-slot timer wheel in one
256x32 SRAM, so the block holds 20 macros. As placed it has 114,014 cells of
synthesized logic and 137,174 cells in all, taps and fill left out.

![Routed top level: four slices, the spine in the middle, corridors above and below](doc/images/ack_coalescer.png)

The routed top, 602 x 121.2 um, drawn by `make readme-picture`
from the layout of run SO4.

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

## Status

The design is signed off: both levels pass the whole sign-off in run SO4,
and CI proves both placed netlists equal to the RTL. These items stay open:

- The locked limits plan 52,000 and 28,000 cells, twice the requirements'
  26,000 and 14,000. The size check counts 25,674 and 11,830 cells and passes
  against either figure (pending row `limits_cells`).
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
  the routed levels and passes in run SO4 (setup +3,287.6 ps against the
  6-cycle budget, hold +75.3 ps at FF), and the argument rests on the
  integration rule that `scan_en` changes only at the shift period.
- The flow's extraction reads about 10% more wire capacitance than the
  sign-off's, so the flow reads setup 6.0 ps (slice) and 8.5 ps (top)
  harsher than the sign-off. Hold agrees within 1 ps.
- The SRAM macros have a typical-only timing view and no power model, so
  timing on paths through them, power and IR drop are estimates.

## Targets and results

Every figure is from run SO4 at commit 4e3f539: the whole sign-off of each
level, and `make checks` on the routed layouts.

| Target | Limit | Measured (SO4) |
|---|---|---|
| Core clock 1.125 GHz, setup at SS | 888.9 ps, slack >= 0 | slice +40.2 ps, top +53.8 ps, flat +30.1 ps (estimates where a path touches an SRAM) |
| Hold at SS and FF | slack >= 0 | slice +14.5 ps, top +10.9 ps, flat +11.7 ps |
| Register clock, divided, synchronous | 562.5 MHz | `clk_reg` from the divider, timed with `clk`, no exception |
| Modes | func, shift at 100 MHz | both timed at SS, TT and FF |
| Uncertainty | 25 ps setup, 10 ps hold | as set, sdc check passes |
| Port budgets | descriptor 360, record 400, AXI 800 ps | sdc and clocks checks pass, port skew 20.8 ps on `clk` |
| Slice utilization at RTL freeze | 54% | 55.5% after global placement |
| Plain channels | <= 12 um | 10.0 um |
| Layers | slices M1-M6, top M7, M8/M9 power | routing check passes at both levels |
| SLVT share | <= 35% | 2.0% flat |
| Static IR drop (estimate) | 3% (slice 1%, top 2%) | slice 0.59%, top 0.70% |
| Insertion delay on `clk` | <= 595 ps | 436.2 ps SS, 255.4 ps FF |
| Insertion delay on `clk_reg` | <= 714 ps | 628.4 ps SS, 338.6 ps FF |
| Skew per domain, flat | <= 100 ps | 51.3 ps on `clk`, 1.6 ps on `clk_reg` |
| Hold buffers | < 10% of cell area | 1.56% of cell area flat (7,007 cells) |
| Cells as placed | about 118,000 | 114,014 of synthesized logic, 137,174 in all |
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

# Ieperlee-ACK

Ieperlee-ACK is the receive acknowledgment coalescer of an 800 Gb/s RDMA NIC.
It takes one 64-bit descriptor for every received RoCEv2 packet, keeps the
receive state of 4,096 flows, and returns ACK, NAK and congestion
notification records to the transmit scheduler, coalescing ACKs on a timer
wheel. It is built in ASAP7 at 1.125 GHz as a top level, `ack_coalescer`,
around four copies of one hardened partition, `ack_slice`. Each slice holds
1,024 flows in four 256x64 SRAM banks and runs a 256-slot timer wheel in one
256x32 SRAM, so the block holds 20 macros and about 154,000 cells as placed
(fill and taps left out).

![Routed top level: four slices, the spine in the middle, corridors above and below](doc/images/ack_coalescer.png)

The routed top, 602 x 121.2 um, drawn by `make doc/images/ack_coalescer.png`.

## Status

Both levels pass the whole sign-off: `SIGNOFF PASS` on `ack_slice` (run
SO1) and on `ack_coalescer` (run SO2), and the project's own checks pass on
the routed layouts (`make checks`). These were separate runs on the same
layouts. One `make signoff` from a clean checkout, which rebuilds every level
and runs all of them together, has not been run yet, so the design is not
yet signed off by that rule. Open items, listed in
[signoff/pending](signoff/pending) and [runs/runs.rst](runs/runs.rst):

- The equivalence tool of CI ends INCONCLUSIVE on the slice's placed netlist
  since the queue depth became 22; CI reports it as a listed miss. The
  sign-off's own `equiv` and `rtl` checks pass on both routed levels.
- The locked limits plan twice the cells that the requirements give.
- The top's supply mesh carries extra M7 straps at each slice's middle,
  where the sign-off feeds the slice as a single load.
- Two control mutants of the slice and one of the top survive; the bench
  reaches their conditions with no difference at the ports.
- SO2 ran at commit d4c3abf. The later testbench commit was run with
  `--only bench,mutants` on both levels, and the slice's whole run (SO1)
  predates it too.
- RTL freeze: the RTL is frozen at commit 23dce1d with `QUEUE_DEPTH` 22,
  25,912 cells per slice and 12,023 in the top at synthesis, a 134 x 100 um
  slice and a 602 x 121.2 um die (the Specification, section Outline at RTL
  freeze).

## Targets and results

Figures come from the whole sign-off runs of each level (SO1 for the slice,
SO2 for the top) and from `make checks` on the routed layouts (B5 with C2),
on the RTL and layouts of commit 23dce1d (SO1, and `make checks` with the top of SO2) and d4c3abf (SO2). SO2 ran from a clean clone of that commit, where the lock check found no locked folder to compare and printed N/A; CI runs the lock check. Runs are described in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 1.125 GHz, setup at SS | 888.9 ps, slack >= 0 | slice +45.1 ps, top +96.8 ps; flat +30.2 ps | SO1, SO2, checks |
| Hold at SS and FF | slack >= 0 | slice +9.8 ps, top +6.9 ps; flat +6.9 ps | SO1, SO2, checks |
| Register clock, divided, synchronous | 562.5 MHz | `clk_reg` from the divider, timed with `clk`, no exception | SO2 |
| Modes | func, shift at 100 MHz | both timed at SS, TT, FF | SO1, SO2 |
| Uncertainty | 25 ps setup, 10 ps hold | as set, sdc check passes | SO1, SO2 |
| Port budgets | descriptor 360, record 400, AXI 800 ps | sdc and clocks checks pass, port skew 24.9 ps | SO2 |
| Slice utilization at RTL freeze | 54% | 54.1% at the floorplan, 55.6% after global placement | S4, checks |
| Plain channels | <= 12 um | 10.0 um | checks |
| Layers | slices M1-M6, top M7, M8/M9 power | routing check passes at both levels | SO1, SO2 |
| SLVT share | <= 35% | 1.5% flat | checks |
| Static IR drop | 3% (slice 1%, top 2%) | slice 0.59%, top 0.70% | SO1, SO2 |
| Insertion delay on `clk` | <= 595 ps | 378.1 ps SS, 226.0 ps FF | checks |
| Insertion delay on `clk_reg` | <= 714 ps | 565.8 ps SS, 302.3 ps FF | checks |
| Skew per domain, flat | <= 100 ps | 47.9 ps on `clk`, 2.2 ps on `clk_reg` | checks |
| Hold buffers | < 10% of cell area | 4.8% flat | checks |
| Throughput, flows spread | 1 per cycle (limit 999 per 1,000) | 1000.0 | SO2 bench |
| Throughput, one bank | 1 per 2 cycles (limit 499 per 1,000) | 499.7 | SO2 bench |
| Latency without contention | <= 15 cycles | 14 (outer slices), 12 (inner) | SO2 bench |
| DRC, LVS | clean | pass at both levels | SO1, SO2 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | top 99.6% and 99.2%; 96.7% and 100% | SO2 |

## Building

You need the machine's `signoff` command, the four team tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and
rumur (`apt-get install rumur`, for `make model` only). Every result is
built under `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks (lock, design, bench, coverage, mutants) of both levels, both levels through global placement with equivalence, the early sign-off of both levels, and the floorplan and scan checks with their bad input |
| `make place` | Both levels to detailed placement, with pictures |
| `make gds-ack_slice`, then `make gds-ack_coalescer` | Each level to its routed database and GDS |
| `make signoff` | Every level from RTL to GDS, the whole sign-off of each level, then the project's own checks (`make checks`) |
| `make checks`, `make test-checks` | Flat timing, clock table, design targets, scan shift, four-state reset; and each of them on a bad input |
| `make model` | The Murphi models of the flow protocol and the bank pipeline |

## Documents

- [Specification](doc/specification.rst): the plan, with floorplan, clocking, budgets and the outline at RTL freeze
- [Interface specification](doc/interface.rst): ports, formats, per-flow rules, registers, resets and collisions
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Model checking](doc/model_check.rst)
- [Runs](runs/runs.rst)

Open items stand in [signoff/pending](signoff/pending).

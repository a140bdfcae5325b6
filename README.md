# Kiamara-DMM

Kiamara-DMM is the displacement micromap decoder of the GPU's ray-tracing unit.
It takes 128-byte compressed blocks from the memory fabric, decodes the micro-vertex
displacements of a requested subdivision level (up to level 5, 561 micro-vertices)
and streams the micro-vertex positions to the intersection unit, four per cycle.
It is built in ASAP7 for 1.125 GHz as four placed `dmm_slice` partitions and the
`kiamara_dmm` top level, which holds the 16 KB block buffer, the dispatcher, the
edge-exchange station, the output merge and the AXI4-Lite registers. The
specification, the interface and the integration notes are in `doc/`, and
`runs/` keeps the table of runs and a record of each run that decided something.

![kiamara_dmm after routing](runs/kiamara_dmm_route.png)

The routed top level (run `top-route-4`, flow files of commit 2fe7ccc, drawn by
`make top-picture` with the supply mesh and the wires hidden): the four slices
in the corners, the block-buffer macros in the north and south arms, and the
top's cells in the cross between them.

## Targets and measured results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specified
uncertainty unless stated. "Run" names the record in `runs/` and the commit that
made the figure.

| target | specification | measured | run |
|---|---|---|---|
| throughput, sustained level 5 | 3.995 micro-vertices per cycle at least | 4.000 (bench `workload`, RTL) | `slice-signoff-1`, `top-signoff-0`, 294e092 |
| bench runs on the RTL, both levels | all pass | slice 11 of 11, top 12 of 12 (with `cycle_exact`) | `slice-signoff-8`; `signoff run --only bench,coverage,mutants` at 9311d21 |
| bench on the gate-level netlists | all pass | both levels: synthesized and routed netlists pass from three random starts and all ones | `slice-signoff-6`, `top-signoff-2` |
| mutants caught, top | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | `signoff run --only bench,coverage,mutants` at 9311d21 |
| mutants caught, slice | 26 of 30, 14 of 20 in control | 29 of 30 with the slice-level bench (28 of 30 with the top-level bench alone), 20 of 20 in control | `signoff --only mutants`, bba9102 |
| line and branch coverage | 90% | slice 100% of lines, 99.6% of branches; top 100% of lines, 99.33% of branches | `slice-signoff-1`; 9311d21 |
| setup slack, func, slice | at least 0 | +4.1 ps at SS, extracted | `slice-signoff-6`, 2fe7ccc |
| hold slack, slice, both modes, SS and FF | at least 0 | +9.2 ps (worst of both modes and corners) | `slice-signoff-6`, 2fe7ccc |
| setup / hold slack, top | at least 0 | setup -7.2 ps at SS (2 endpoints); hold -34.2 ps at FF (73 endpoints), -4.7 ps at SS (2 input ports); 7 pins over the slew limit | `top-signoff-2` (runs/kiamara_dmm_signoff.txt) |
| clock insertion, `clk` / `clk_half` | 600 ps / 700 ps at most | flat, routed, SS: 547.9 ps / 516.9 ps at most | `runs/flat_clocks.txt` (`top-signoff-2`, `slice-signoff-6`) |
| skew across partitions and top | 100 ps at most | flat, routed: 124.8 ps at SS (fails), 85.9 ps at FF, from the slices' bank read clocks; inside a slice 38.1 ps over its registers | `runs/flat_clocks.txt` (`top-signoff-2`, `slice-signoff-6`) |
| flat setup / hold, func | at least 0 | SS -7.2 ps / -1.4 ps; FF +207.7 ps / -34.2 ps at the top; inside `u_slice1` hold -6.3 ps at FF on 5 input registers (slice alone +9.2 ps) | `runs/flat_timing.txt` (`top-signoff-2`, `slice-signoff-6`) |
| SLVT share of all cells | 25% at most | 10.95% of the cells, 9.52% of the area (slice 14.8%, top 0%) | `runs/slvt_share.txt` (`top-signoff-2`, `slice-signoff-6`) |
| static IR drop per rail | 2.5% in all (1.5% top, 1.0% slice) | slice 0.34% VDD, 0.43% VSS; top 1.19% (worst rail) | `slice-signoff-6`; `top-signoff-2` |
| power, workload | not specified | slice 28.1 mW at TT (15.3 mW in its banks); top 145.7 mW with each slice's 28.1 mW, 126.8 mW of it in macros | `slice-signoff-6`; `top-signoff-2` |
| dispatch to first block beat | 6 cycles at most | 4 (RTL assertion in every run) | bench, 623c8b0 |
| edge vertex to neighbour's prediction | 4 cycles at most | 1 through the station plus 2 in the slice (RTL assertions) | bench, 623c8b0 |
| size, logic cells | 1.5 times the planned cells | slice 36,733 (bar 72,000); top 44,494 (bar 45,000) | `slice-signoff-4`; top `signoff run --only size` on the synthesis of 2739dc8 |

Die outlines: the slice is 116.64 x 112.86 um (13,164 um2), with 6,303 um2 of
cells and 1,873 um2 of banks (65.2% of the core, `slice-signoff-6`); the top is
309.42 x 257.85 um (79,784 um2) with the four slices in its corners and
10,794 um2 of its own cells (`top-signoff-2`, 86.7% utilization with the slices
and macros).

## Status

The design is **not signed off**.

Closed: the slice passes its whole run on the routed layout (`slice-signoff-6`,
commit 2fe7ccc: `SIGNOFF PASS`). The top is routed, filled and streamed to GDS
by `make top-layout`, and its whole run on that layout (`top-signoff-2`) passes
every check but timing, slew and the RTL comparison. Flat insertion on both
clocks, the SLVT share, the static drop at both levels, the scan shift through
all 20 chains and the bench on both levels' netlists pass.

Open: the top's run fails on setup -7.2 ps on 2 endpoints, hold -34.2 ps at FF
on 73 endpoints, 7 pins over the slew limit, and the rtl check, which the
layout predates a synthesis fix for. The flat clock report finds 124.8 ps of
skew at SS against 100 ps. `signoff/pending` lists every miss with its
figure. The open items in detail:

- Top timing (`top-signoff-2`): setup -7.2 ps on 2 endpoints in the station,
  hold -34.2 ps at FF on 73 endpoints (worst a scan input of the block
  buffer's launch registers that repair after the tree and after global
  routing could not move), -4.7 ps at SS on 2 input ports, and 7 pins over the
  slew limit in the dispatcher. A scripted ECO on the routed database is the
  planned fix; the one try (`flow/kiamara_dmm/eco.tcl`, 2,259 hold buffers)
  broke detailed routing (399,312 violations, then a crash), so it is not part
  of the flow.
- The rtl check fails on the routed top because that layout's synthesis named
  some flops after the wrong word of a widened register array. Commit ab5ffe4
  maps the arrays first, and rtl passes on its synthesized and placed top; its
  layout has been built up to global routing only (`top-grt-8`).
- Flat timing reads hold inside `u_slice1` at -6.3 ps at FF on 5 input
  registers fed by the top's `blk_data`, 15.5 ps worse than the slice's own
  run, which assumes its port budget (`runs/flat_timing.txt`).
- Flat skew on `clk` is 124.8 ps at SS against 100 ps, between the slices'
  bank read clocks and their unpack registers (`runs/flat_clocks.txt`). The
  slice's own run counts registers only, so this shows in the flat report
  alone.
- The bench holds the design's own assertions off until the first core reset
  has been held for its latency, because the slices' reset registers can power
  up released and the sequencer's checks then read random state.
- The functional constraints that the top's flow reads hold `scan_en` and
  `test_mode` constant, so their buffer trees are built by a hook at the start
  of global routing (`flow/kiamara_dmm/global_route_pre.tcl`). A flow SDC that
  leaves them free from placement on, as the slice's does, is the better fix.
- The top's synthesis merges the per-unit reset registers (`dispatch_reset`,
  `buffer_reset`, `exchange_reset`, `merge_reset`, `counter_reset`) into one
  flop, and `slice_rst_n[3:0]` into one, against the plan of one register per
  unit and per slice. Sign-off accepts merged registers; the reset fan-out is
  not yet reviewed against the plan.
- Cell counts are over the first estimates: about 42,500 placed cells per
  slice against 24,000 and about 47,600 instances in the top's synthesis
  against 15,000 (the specification's Size section gives the corrected plan).
  Sign-off's size check passes both: the slice with 36,733 logic cells against
  72,000, the top with 44,494 against 45,000 (1.5 times the locked 30,000)
  since its synthesis uses `ABC_AREA = 1` (commit 2739dc8). The edge-exchange
  station and the merge FIFOs carry most of the top. No function was cut and
  nothing was added to reach a size.
- One slice mutant survives: the inverted clock of one bank's write clock
  gate. The bank then writes half a cycle early, which changes a result only
  when it reads the word it writes in the same cycle, and the design never
  does that on this bank (a monitor bound into every bank counted no such
  cycle in the 11 top-level runs and the 3 slice runs). The slice-level bench
  `tb/dmm_slice_tb.sv`, which drives `xi` directly, catches the write-mask
  mutant of bank 0, slot 4 that the top's ports cannot reach.
- Findings of the third design review are in the review table; those marked
  open there are not fixed yet.

## Building and testing

The project needs the tools of the machine's EDA image: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff` is signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through placement with its floorplan checker, and `signoff run --early` at both levels |
| `make slice-final` | the slice through synthesis, placement, clock tree, routing, the scripted ECO, fill and GDS |
| `make slice-abstract-final` | the routed slice's LEF and Liberty views for the top, one corner per session |
| `make top-place`, `make top-layout` | the top through detailed placement; then its clock tree, routing, the scripted ECO, fill and GDS |
| `make signoff` | every level from its RTL to GDS, then each level's whole run and the project's own checks (scan shift, four-state reset check, flat timing, flat clocks, SLVT share) |
| `make slice-signoff`, `make top-signoff` | the whole `signoff run` of a level, with its figures recorded in `runs/signoff.csv` |
| `make scan-shift-slice`, `make scan-shift-top`, `make scan-shift-bad` | shifts a pattern through every scan chain of the gate-level netlists (Verilator); the last must fail |
| `make flat-timing`, `make flat-clocks`, `make slvt-share`, `make flat-checks-bad` | flat timing in `sta` of both levels with each slice copy's parasitics, the flat clock report, the SLVT share of all cells, and their bad inputs |
| `make handoff`, `make handoff-bad` | every hand-off view in `build/handoff/` from the databases that sign-off judged, each read back by the tool that integration uses (see the integration notes); the second must fail on truncated views |
| `make top-picture` | the routed top as a 900-pixel picture |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` |
| `python3 tb/dmm_slice_cases.py` | regenerates the cases of the slice-level bench (`tests/cases/slice_*`) |
| `scripts/xcheck.sh` | short Icarus run of the assembled RTL; fails if a control output is unknown after reset |

A run of `.ci/run` from a fresh clone with an empty HOME took about 18 minutes
on 15 cores (commit 3a62220), and passed all 11 steps. `build/` holds every
result. It is not committed, and a stage reruns when the content of its inputs
changes.

## RTL freeze

The RTL is frozen at commit ba41f51 (`rtl/` has not changed since). The bench
reaches sign-off's 90% of lines and branches at both levels, and CI checks it
in every run (`signoff run --only coverage` inside `make ci`). A later change
to `rtl/` needs a reason from a report, a review finding or a failing test,
named in its commit message.

## Release 1.0

Release 1.0 is not yet made. It will name the run whose views `make handoff`
delivers.

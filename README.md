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

The routed top level (run `top-route-10`, the routing of the layout that
`top-signoff-17` judges, drawn by `make top-picture` with the supply mesh and
the wires hidden): the four slices in the corners, the block-buffer macros in
the north and south arms, and the top's cells in the cross between them.

## Targets and measured results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specified
uncertainty unless stated. "Run" names the record in `runs/`. The layout rows
come from release 1.2, built with an empty `build/` by one whole
`make signoff` (section Status), whose sign-off runs are `slice-signoff-15`
and `top-signoff-17`, with the project's own checks on the same databases.
Release 1.1's layout figures are in `runs/signoff.csv`'s history and the runs
record, and release 1.0's in its own section below.

| target | specification | measured | run |
|---|---|---|---|
| throughput, sustained level 5 | 3.995 micro-vertices per cycle at least | 4.000 (bench `workload`, RTL) | `slice-signoff-1`, `top-signoff-0`, 294e092 |
| bench runs on the RTL, both levels | all pass | slice 11 of 11, top 12 of 12 (with `cycle_exact`) | `slice-signoff-15`, `top-signoff-17` |
| bench on the gate-level netlists | all pass | both levels: synthesized and routed netlists pass from three random starts and all ones | `slice-signoff-15`, `top-signoff-17` |
| mutants caught, top | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | `top-signoff-17` |
| mutants caught, slice | 26 of 30, 14 of 20 in control | 29 of 30 with the slice-level bench (28 of 30 with the top-level bench alone), 20 of 20 in control | `signoff --only mutants`, bba9102 |
| line and branch coverage | 90% | slice 100% of lines, 99.6% of branches; top 100% of lines, 99.33% of branches | `slice-signoff-15`; `top-signoff-17` |
| setup slack, func, slice | at least 0 | +3.1 ps at SS, extracted | `slice-signoff-15` |
| hold slack, slice, both modes, SS and FF | at least 0 | +10.6 ps (worst of both modes and corners) | `slice-signoff-15` |
| setup / hold slack, top | at least 0 | setup +12.1 ps at SS; hold +2.0 ps at FF (worst of both modes); no pin over the slew limit; port skew 30.4 ps against 44.45 ps | `top-signoff-17` |
| clock insertion, `clk` / `clk_half` | 600 ps / 700 ps at most | flat, routed, SS: 540.6 ps / 496.3 ps at most | `runs/flat_clocks.txt` (`top-signoff-17`, `slice-signoff-15`) |
| skew across partitions and top | 100 ps at most | flat, routed, every flop and all 66 SRAM clock pins (the banks' write clocks included): 94.0 ps at SS, 62.1 ps at FF (release 1.1: 76.1 ps at SS without the write clocks; release 1.0: 138.1 ps, failed) | `runs/flat_clocks.txt` (`top-signoff-17`, `slice-signoff-15`) |
| flat setup / hold, both modes, SS and FF | at least 0 | setup +3.1 ps (inside the slice copies, as in the slice's own run; top +12.1 ps), hold +2.0 ps (top); inside a slice copy hold +4.8 ps at FF | `runs/flat_timing.txt` (`top-signoff-17`, `slice-signoff-15`) |
| SLVT share of all cells | 25% at most | 11.34% of the cells, 9.68% of the area (slice 14.79%, top 11 cells) | `runs/slvt_share.txt` (`top-signoff-17`, `slice-signoff-15`) |
| static IR drop per rail | 2.5% in all (1.5% top, 1.0% slice) | slice 0.35% VDD, 0.43% VSS; top 0.94% VDD, 1.36% VSS | `slice-signoff-15`; `top-signoff-17` |
| power, workload | not specified | slice 28.3 mW at TT; top 147.5 mW with each slice's 28.3 mW | `slice-signoff-15`; `top-signoff-17` |
| dispatch to first block beat | 6 cycles at most | 4 (RTL assertion in every run) | bench, 623c8b0 |
| edge vertex to neighbour's prediction | 4 cycles at most | 1 through the station plus 2 in the slice (RTL assertions) | bench, 623c8b0 |
| size, logic cells | 1.5 times the planned 48,000 at each level | slice 36,733 (bar 72,000); top 44,628 (bar 72,000) | `slice-signoff-15`; `top-signoff-17` |
| die area | slice 13,200 um2, top 79,800 um2 at most | slice 13,164 um2, top 79,784 um2 | `slice-signoff-15`; `top-signoff-17` |

Die outlines: the slice is 116.64 x 112.86 um (13,164 um2), with 6,310 um2 of
cells and 1,873 um2 of banks (65.3% of the core with the tap cells,
`slice-signoff-15`); the top is 309.42 x 257.85 um (79,784 um2) with the four
slices in its corners and 10,080 um2 of its own cells (`top-signoff-17`, 85.8%
utilization with the slices and macros).

## Status

Release 1.2 (section Release 1.2 below) is **signed off**. One whole
`make signoff` ran on its sources from an empty `build/` (commit 0af3b0a,
whose build inputs are those of f31dbf4, 2026-12-25, 3 h 34 min) and ended
without a failure: `slice-signoff-15` (28 checks) and `top-signoff-17`
(29 checks) give `SIGNOFF PASS`, and every project check in it passed: the
scan shift through the slice's 4 chains and all 20 of the top, the
four-state reset check, flat timing in both modes at SS and FF, the flat
clock report with the banks' write clocks, the worst slack from every reset
register, and the SLVT share. `signoff run --release` passed at both levels
on the same databases (`slice-release-4`, 29 checks, and `top-release-4`,
30 checks), and `make handoff` built all 23 views and read each back.
`signoff/pending` is empty.

Closed:

- A request on the port at edge 4 of a core reset was taken and then cleared
  with the queue, so it was lost. `req_ready` is now low from edge 3 of a core
  reset (01c5e8a), and `cycle_exact` holds requests on the port through a core
  reset; it fails on the earlier RTL.
- The flat clock report measured only the SRAMs' read clocks, since the
  register file's `wclk` has no clock-to-output arc. It now measures all 66
  SRAM clock pins (39f8646, c1d9851), and the skew on `clk` is 94.0 ps at SS
  against 100 ps (`runs/flat_clocks.txt`).
- Flat timing took its port budgets from the register nearest the mean over
  every register of the flat design, 15.7 ps later than the one that sign-off
  uses on this layout, and failed setup on input ports by 2.7 ps. It now takes
  sign-off's reference registers (f31dbf4; the runs record "Release 1.2: the
  new layout").
- The routed-database ECO also times the shift budget of the scan inputs,
  which `top-signoff-15` missed by 4.7 ps at FF on `scan_in[19]`, and walks up
  a port register's clock tree one level at a time (the specification's
  Routed-database ECO section).
- Flat skew. The slice's tree balances its bank clocks with its registers
  (`slice-signoff-10`), and the top's tree is held compact by construction,
  balanced again on global routing and trimmed by the routed-database ECO
  (the specification's Clock tree section; runs record "The top's tree held
  compact and balanced again on global routing").
- The bench checks every reset edge exactly, each reset alone and in
  mid-traffic, accesses in the first cycle after each reset, reads that a core
  reset meets, and the orphan check (review items DR-20, DR-22 and DR-24 are
  closed in the specification).
- `make handoff` builds every hand-off view from the databases that sign-off
  judged and reads each back with the tool integration uses.
- The layout stages rerun only when their inputs change, so that a build cut
  short goes on from its last finished stage.

Open:

- Small margins. The flat clock skew on `clk` is 94.0 ps at SS against
  100 ps, from a block-buffer macro's clock pin to a slice register; release
  1.1 read 76.1 ps without the write clocks, and the write clocks are not at
  either end. Flat setup keeps +3.1 ps at SS, the slice's own worst path, and flat hold +2.0 ps at FF (`runs/flat_timing.txt`). The top's hold keeps +2.0 ps at FF
  (`top-signoff-17`). A miss that a Vt swap cannot mend needs the top's layout
  built again: from synthesis to GDS took 1 h 48 min here (detailed routing
  1 h 19 min at 14 threads, `top-route-10`).
- The comment on the slice's floorplan in its flow configuration still gives
  the synthesis area of an earlier slice (5,010 um2 of cells, 1,835 um2 of
  banks); the specification's Floorplan section has the current figures.
  Editing the comment would change the slice stages' inputs and rebuild them,
  so it waits for the next change to the slice's flow.

Known weaknesses:

- The bench holds the design's own assertions off until the first core reset
  has been held for its latency, because the slices' reset registers can power
  up released and the sequencer's checks then read random state.
- A request on the port at edges 1 to 3 of a core reset, with room in the
  queue, is taken and cleared with the queue at edge 4, as the specification
  allows. The bench checks only weakly that such a request leaves nothing: it
  ignores releases while `rst_n` is low and tolerates vertices of a dropped
  tag.
- The requests that the new `cycle_exact` cases hold through a core reset
  meet empty slots, since the reset empties them, so they decode blocks of
  zeros with an empty-slot error; real block data after a core reset is
  checked only by the mid-traffic case's later request.
- One slice mutant survives the slice's sign-off: the inverted clock of one
  bank's write clock gate. The bank then writes half a cycle early, which
  changes a result only when it reads the word it writes in the same cycle,
  and the design never does that on this bank (a monitor bound into every bank
  counted no such cycle in the top-level runs and the slice runs).
- A second slice mutant survives the top-level bench, which alone counts at a
  release, and is caught by the slice-level bench (`+test=placement`): bit 4 of
  bank 0's write mask in half 0 held low for forwarded vertices. A forwarded
  vertex from the top always lands in column 0 or an odd column, because the
  station rebuilds its level from its position, and this bit serves columns 4,
  24 and 44. The same holds for 18 of the 40 forwarded-write mask bits, which no
  top-level stimulus can reach. A monitor on every forwarded write, added to a
  scratch copy of the bench and not kept, saw in the 12
  top-level runs each reachable column written at least 14 times.
- Cell counts are well over the first estimates: about 37,000 logic cells per
  slice and about 47,700 at the top (47,717 synthesized in `top-signoff-17`).
  The specification's Size section gives the corrected plan and its reasons.
  No function was cut and nothing was added to reach a size.
- The ECO times the functional mode with the scan inputs' shift budget added.
  OpenSTA passes no clock edge through a clock gate whose test enable is held
  high in the flow's own Liberty, so the rest of shift mode is judged by
  sign-off alone.
- The routed-database ECO changes no wire. Run over the whole routed top, the
  detailed router marks thousands of released wires that ended clean in the
  release's own routing (2,636 after the first pass in `eco1-route-1`).
- To mend `scan_in[19]` the ECO moved five of the delay buffers at
  `s_axi_aclk` and two branch buffers to SLVT, which brings all of `clk_half`
  about 9 ps earlier at FF and spreads its registers 16.3 ps at SS (5.2 ps in
  release 1.1). The paths between the two clocks keep their margins in
  sign-off, but the balance of the two trees is no longer that of the tree
  stage.

## Building and testing


The project needs the tools of the machine's EDA image: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff` is signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants` at both levels (side by side), the slice flow through placement with its floorplan checker, and `signoff run --early` at both levels |
| `make slice-final` | the slice through synthesis, placement, clock tree, routing, the scripted ECO, fill and GDS |
| `make slice-abstract-final` | the routed slice's LEF and Liberty views for the top, one corner per session |
| `make top-place`, `make top-layout` | the top through detailed placement; then, stage by stage and each only when its inputs changed, its synthesis, placement, clock tree, routing, the scripted ECO (`make top-eco`), fill and GDS |
| `make signoff` | every level from its RTL to GDS, then each level's whole run and the project's own checks (scan shift, four-state reset check, flat timing, flat clocks, reset slack, SLVT share) |
| `make slice-signoff`, `make top-signoff` | the whole `signoff run` of a level, with its figures recorded in `runs/signoff.csv` |
| `make scan-shift-slice`, `make scan-shift-top`, `make scan-shift-bad` | shifts a pattern through every scan chain of the gate-level netlists (Verilator); the last must fail |
| `make flat-timing`, `make flat-clocks`, `make reset-slack`, `make slvt-share`, `make flat-checks-bad` | flat timing in `sta` of both levels with each slice copy's parasitics, the flat clock report, the worst slack from each reset register, the SLVT share of all cells, and their bad inputs |
| `make ir-maps` | a map of each of the top's rails from sign-off's drop analysis |
| `make handoff`, `make handoff-bad` | every hand-off view in `build/handoff/` from the databases that sign-off judged, each read back by the tool that integration uses (see the integration notes); the second must fail on truncated views |
| `make top-picture` | the routed top as a 900-pixel picture |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` |
| `python3 tb/dmm_slice_cases.py` | regenerates the cases of the slice-level bench (`tests/cases/slice_*`) |
| `scripts/xcheck.sh` | short Icarus run of the assembled RTL; fails if a control output is unknown after reset |

The CI service took 710 s (11.8 minutes) for commit 0af3b0a, against a target
of about 25 minutes; commit 30c33e8, which also checked the function of the
ECO configuration, had taken 1,603 s. `build/` holds every
result. It is not committed, and a stage reruns when the content of its inputs
changes.

## RTL freeze

The RTL was frozen at commit ba41f51. Since then `rtl/` has changed once, at
01c5e8a, for release 1.2: the `STATUS[6]` error summary with the `ID` revision,
and `req_ready` low from edge 3 of a core reset, whose fault a failing bench
case shows. The bench reaches sign-off's 90% of lines and branches at both
levels, and CI checks it in every run (`signoff run --only coverage` inside
`make ci`). A later change to `rtl/` needs a reason from a report, a review
finding or a failing test, named in its commit message.

## Release 1.2

Release 1.2 is a new layout of release 1.1's design with two changes in the
top's own logic, both in the RTL since 01c5e8a:

- `STATUS[6]` is an error summary (any `ERRORS[k]` nonzero), and `ID` reads
  0x444D4D02 (revision 0x02);
- `req_ready` is low from edge 3 of a core reset, so that no request is taken
  at edge 4, where the reset clears the queue (before, such a request was
  lost).

The flat clock report now also measures the 32 register-file write clock pins
(`wclk`), which it had left out because they have no clock-to-output arc; it
counts 66 SRAM clock pins.

Release 1.2 is **signed off** by one whole `make signoff` (section Status).

| level | run | verdict |
|---|---|---|
| `dmm_slice` | `slice-signoff-15` (`make signoff`), `slice-release-4` (`--release`) | SIGNOFF PASS, 28 and 29 checks |
| `kiamara_dmm` | `top-signoff-17` (`make signoff`), `top-release-4` (`--release`, `runs/release12_signoff.txt`) | SIGNOFF PASS, 29 and 30 checks |
| project checks | scan shift (4 and 20 chains), four-state reset check, flat timing, flat clock report with the write clocks, reset slack, SLVT share | pass |
| hand-off | `make handoff` | 23 of 23 views built and read back |

The slice's RTL, constraints and flow files are those of release 1.1, and its
layout repeated release 1.1's exactly (`slice-signoff-15`: the same recorded
layout figures as `slice-signoff-12`). The top was built again from synthesis
with release 1.1's flow files and the ECO stage's shift budget (3d2c778).
Release 1.2 is commit f31dbf4 (tagged `v1.2`). Its sources and flow files are
those of c1d9851, and f31dbf4 takes the flat timing's port budgets from
sign-off's reference registers. The commits after it change documents and run
records only.

| figure | release 1.1 (`top-signoff-13`) | release 1.2 (`top-signoff-17`) |
|---|---|---|
| setup, func, SS | +8.9 ps | +12.1 ps |
| hold, worst of both modes, FF | +1.8 ps | +2.0 ps |
| flat clock skew on `clk`, SS | 76.1 ps (read clocks only) | 94.0 ps (all 66 SRAM clock pins) |
| flat setup SS / hold FF | +1.3 / +2.6 ps | +3.1 / +2.0 ps (port budgets from sign-off's reference registers) |
| synthesized cells, top | 47,529 | 47,717 |
| top's cell area | 10,191 um2 | 10,080 um2 |
| static drop VDD / VSS, top | 0.97% / 1.11% | 0.94% / 1.36% |
| power, workload | 148.3 mW | 147.5 mW |
| SLVT share | 11.29% | 11.34% |

The runs record "Release 1.2: the new layout" gives the causes and figures.

### ECO 1, the first try at these changes

`STATUS[6]` and the `ID` revision were first made as a functional ECO on the
routed top of release 1.1, with the RTL and bench changes as patches in `eco/1`
and their own sign-off configuration (`signoff/kiamara_dmm_eco1.toml`). Its
sign-off run `eco1-signoff-1` (commit e132f51) failed `routing` (136
violations) and `drc` (87), all between nets that the ECO routed and released
wires that its routing session held as special wiring; the other 28 checks
passed. The ECO's scripts and patches stay in `eco/1`, outside the build and
CI, and run at commit 30c33e8 (`make eco1` there, on release 1.1's build). The
runs record "ECO 1: error summary and ID revision" gives its figures.

## Release 1.1

Release 1.1 is commit 7479702 (tagged `v1.1`) and is **signed off**. It was built from a clean
checkout with an empty `build/` by `make signoff` and `make handoff` on the
flow files of 571d8f9 (later commits change documents, run records and the
thread counts of the sign-off runs only), and judged by `signoff run --release`
at both levels on those databases (`runs/release_signoff.txt`, record "Clean
build of the sixth layout" in `runs/`).

| level | run | verdict |
|---|---|---|
| `dmm_slice` | `slice-signoff-12` (`make signoff`), `slice-release-2` (`--release`) | SIGNOFF PASS, 28 and 29 checks |
| `kiamara_dmm` | `top-signoff-13` (`make signoff`), `top-release-2` (`--release`) | SIGNOFF PASS, 29 and 30 checks |
| project checks | scan shift (4 and 20 chains), four-state reset check, flat timing, flat clock report, reset slack, SLVT share | pass |
| hand-off | `make handoff` | 23 of 23 views built and read back |

`signoff/pending` is empty. Open items with their figures: flat setup margin
+1.3 ps at SS and top hold margin +1.8 ps at FF (both pass, with little to
spare); the stale area comment in the slice's flow configuration; and the
known weaknesses listed under Status.

## Release 1.0

Release 1.0 is commit c5169bc (tagged `v1.0`). It was built from a clean clone with an empty
`build/` by `make signoff` and `make handoff` on the flow files of fb25282,
which no later commit changes, and judged by `signoff run --release` at both
levels on those databases (`runs/release_signoff.txt`, record "Release build"
in `runs/`).

| level | run | verdict |
|---|---|---|
| `dmm_slice` | `slice-signoff-9` (`make signoff`), `slice-release-1` (`--release`) | SIGNOFF PASS, 28 and 29 checks |
| `kiamara_dmm` | `top-signoff-8` (`make signoff`), `top-release-1` (`--release`) | SIGNOFF PASS, 29 and 30 checks |
| project checks | scan shift, four-state reset check, flat timing, reset slack, SLVT share | pass |
| project checks | flat clock report | **fails**: skew on `clk` 138.1 ps at SS against 100 ps |
| hand-off | `make handoff` | 23 of 23 views built and read back |

The design is **not signed off**, because the flat clock skew on `clk` misses
its 100 ps limit at SS (88.8 ps at FF; insertion passes). It stands in
`signoff/pending` with its cause and the three attempts made. The other open
items are the known weaknesses listed under Status.

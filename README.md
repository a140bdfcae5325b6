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

The routed top level (run `top-route-8`, the routing of the layout that
`top-signoff-13` judges, drawn by `make top-picture` with the supply mesh and
the wires hidden): the four slices in the corners, the block-buffer macros in
the north and south arms, and the top's cells in the cross between them.

## Targets and measured results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specified
uncertainty unless stated. "Run" names the record in `runs/`. The layout rows
come from release 1.1: one `make signoff` from a clean checkout with an empty
`build/` (flow files of commit 571d8f9, the sixth layout), whose sign-off runs
are `slice-signoff-12` and `top-signoff-13`, with the project's own checks run
by the steps of `make signoff` on the same databases. Release 1.0's figures are
in its own section below.

| target | specification | measured | run |
|---|---|---|---|
| throughput, sustained level 5 | 3.995 micro-vertices per cycle at least | 4.000 (bench `workload`, RTL) | `slice-signoff-1`, `top-signoff-0`, 294e092 |
| bench runs on the RTL, both levels | all pass | slice 11 of 11, top 12 of 12 (with `cycle_exact`) | `slice-signoff-9`; `signoff run --only bench,coverage,mutants` at 9311d21 |
| bench on the gate-level netlists | all pass | both levels: synthesized and routed netlists pass from three random starts and all ones | `slice-signoff-12`, `top-signoff-13` |
| mutants caught, top | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | `signoff run --only bench,coverage,mutants` at 9311d21 |
| mutants caught, slice | 26 of 30, 14 of 20 in control | 29 of 30 with the slice-level bench (28 of 30 with the top-level bench alone), 20 of 20 in control | `signoff --only mutants`, bba9102 |
| line and branch coverage | 90% | slice 100% of lines, 99.6% of branches; top 100% of lines, 99.33% of branches | `slice-signoff-1`; 9311d21 |
| setup slack, func, slice | at least 0 | +3.1 ps at SS, extracted | `slice-signoff-12` |
| hold slack, slice, both modes, SS and FF | at least 0 | +10.6 ps (worst of both modes and corners) | `slice-signoff-12` |
| setup / hold slack, top | at least 0 | setup +8.9 ps at SS; hold +1.8 ps at FF (worst of both modes); no pin over the slew limit; port skew 32.1 ps against 44.45 ps | `top-signoff-13` |
| clock insertion, `clk` / `clk_half` | 600 ps / 700 ps at most | flat, routed, SS: 556.9 ps / 536.8 ps at most | `runs/flat_clocks.txt` (`top-signoff-13`, `slice-signoff-12`) |
| skew across partitions and top | 100 ps at most | flat, routed: 76.1 ps at SS, 57.4 ps at FF (release 1.0: 138.1 ps at SS, failed) | `runs/flat_clocks.txt` (`top-signoff-13`, `slice-signoff-12`) |
| flat setup / hold, both modes, SS and FF | at least 0 | setup +1.3 ps (top, `u_exchange/forwarded[1][4]`), hold +2.6 ps (top); inside a slice copy hold +4.4 ps at FF | `runs/flat_timing.txt` (`top-signoff-13`, `slice-signoff-12`) |
| SLVT share of all cells | 25% at most | 11.29% of the cells, 9.66% of the area (slice 14.79%, top 30 cells) | `runs/slvt_share.txt` (`top-signoff-13`, `slice-signoff-12`) |
| static IR drop per rail | 2.5% in all (1.5% top, 1.0% slice) | slice 0.35% VDD, 0.43% VSS; top 0.97% VDD, 1.11% VSS | `slice-signoff-12`; `top-signoff-13` |
| power, workload | not specified | slice 28.3 mW at TT; top 148.3 mW with each slice's 28.3 mW | `slice-signoff-12`; `top-signoff-13` |
| dispatch to first block beat | 6 cycles at most | 4 (RTL assertion in every run) | bench, 623c8b0 |
| edge vertex to neighbour's prediction | 4 cycles at most | 1 through the station plus 2 in the slice (RTL assertions) | bench, 623c8b0 |
| size, logic cells | 1.5 times the planned 48,000 at each level | slice 36,733 (bar 72,000); top 44,443 (bar 72,000) | `slice-signoff-12`; `top-signoff-13` |
| die area | slice 13,200 um2, top 79,800 um2 at most | slice 13,164 um2, top 79,784 um2 | `slice-signoff-12`; `top-signoff-13` |

Die outlines: the slice is 116.64 x 112.86 um (13,164 um2), with 6,310 um2 of
cells and 1,873 um2 of banks (65.3% of the core with the tap cells,
`slice-signoff-12`); the top is 309.42 x 257.85 um (79,784 um2) with the four
slices in its corners and 10,191 um2 of its own cells (`top-signoff-13`, 85.9%
utilization with the slices and macros).

## Status

Release 1.2 (ECO 1, section Release 1.2 below) is built but **not signed off**:
its sign-off run fails the routing check. Release 1.1 is **signed off** (section Release 1.1 below). One `make signoff`
from a clean checkout with an empty `build/` (flow files of 571d8f9) gave
`SIGNOFF PASS` at both levels, `dmm_slice` in `slice-signoff-12` (28 checks)
and `kiamara_dmm` in `top-signoff-13` (29 checks), and every project check
passed on the same databases: the scan shift through the slice's 4 chains and
all 20 of the top, the four-state reset check, flat timing in both modes at SS
and FF, the flat clock report, the worst slack from every reset register, and
the SLVT share. `signoff run --release` passed at both levels
(`slice-release-2`, `top-release-2`), and `make handoff` built all 23 views
and read each back. `make signoff` then ran once more, whole and without a stop, on the same
build (no layout stage reran): `slice-signoff-13` and `top-signoff-14` passed
with the same figures, every project check passed, and the make ended with
exit status 0. `signoff/pending` is empty. The figures repeat those of
`slice-signoff-11` and `top-signoff-12`, which were built stage by stage in a
working folder (`runs/signoff.csv` unchanged).

Closed:

- Flat skew. The slice's tree balances its bank clocks with its registers
  (`slice-signoff-10`), and the top's tree is held compact by construction,
  balanced again on global routing and trimmed by the routed-database ECO
  (the specification's Clock tree section; runs record "The top's tree held
  compact and balanced again on global routing"). The top's own registers now
  spread 75.3 ps in the flat report, against 87.6 ps in release 1.0 and
  117.6 ps in `top-signoff-9`.
- The routed-database ECO swaps cells between threshold-voltage twins only, so
  no wire changes; it now reads sign-off's functional constraints on its own
  extraction and mends hold misses from input ports on the capturing clock
  leaf and register (the specification's Routed-database ECO section).
- The bench checks every reset edge exactly, each reset alone and in
  mid-traffic, accesses in the first cycle after each reset, reads that a core
  reset meets, and the orphan check (review items DR-20, DR-22 and DR-24 are
  closed in the specification).
- `make handoff` builds every hand-off view from release 1.1's databases and
  reads each back with the tool integration uses.
- The layout stages rerun only when their inputs change, so that a build cut
  short goes on from its last finished stage.

Open:

- Release 1.2 (ECO 1) fails sign-off's `routing` and `drc` checks, with 136
  and 87 spacing violations between the ECO's routed nets and the released
  wires that its routing session held as special wiring (`eco1-signoff-1`,
  `signoff/pending`). Three routing tries were made (the runs record "ECO 1:
  error summary and ID revision"). The next keeps as special wiring only the
  nets far from the changed nets. `make signoff` of release 1.1 was not run
  again this time: its sources are those of `slice-signoff-13` and
  `top-signoff-14`, which passed, and the lock holds them.
- Small margins. Flat setup keeps +1.3 ps at SS (`runs/flat_timing.txt`),
  against +8.9 ps in the top's own run: the paths from the slices into
  `u_exchange` read 7.7 ps worse flat. The top's hold keeps +1.8 ps at FF
  (`top-signoff-13`). A miss that a Vt swap cannot mend needs the top's layout
  built again, about four hours (detailed routing 3 h 16 min at 14 threads in
  `top-route-8`, 2 h 13 min at 10 threads in `top-route-7`).
- The comment on the slice's floorplan in its flow configuration still gives
  the synthesis area of an earlier slice (5,010 um2 of cells, 1,835 um2 of
  banks); the specification's Floorplan section has the current figures.
  Editing the comment would change the slice stages' inputs and rebuild them,
  so it waits for the next change to the slice's flow.

Known weaknesses:

- The bench holds the design's own assertions off until the first core reset
  has been held for its latency, because the slices' reset registers can power
  up released and the sequencer's checks then read random state.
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
  slice and about 47,500 at the top (47,529 synthesized in `top-signoff-13`). The specification's Size section gives
  the corrected plan and its reasons. No function was cut and nothing was
  added to reach a size.
- The ECO times the functional mode only. OpenSTA passes no clock edge through
  a clock gate whose test enable is held high, so shift mode is judged by
  sign-off alone; the scan inputs keep their hold checks in the functional
  mode.
- The release's routed-database ECO changes no wire. Run over the whole routed
  top, the detailed router marks thousands of released wires that ended clean
  in the release's own routing (2,636 after the first pass in `eco1-route-1`),
  so ECO 1 routes its changed nets with every other net held as special wiring
  (the runs record "ECO 1: error summary and ID revision").
- The release's Vt-swap ECO session misreads the database that ECO 1 builds
  from DEF (its timer warns of SPEF names it can't find, and it reported
  -32.0 ps of hold where the ECO's sign-off-matched session read +1.5 ps), so
  ECO 1 takes its swaps from its own session, `eco/1/timing.tcl`, instead.
- The top's hold margin is small: +1.8 ps at FF (`top-signoff-13`), against
  a flat-timing reading 0.8 ps better in shift mode and 0.3 ps better in the
  functional mode; the ECO keeps 2 ps on the paths it touches.

## Building and testing


The project needs the tools of the machine's EDA image: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff` is signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants` at both levels and on the ECO configuration (side by side), the slice flow through placement with its floorplan checker, and `signoff run --early` at both levels |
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
| `make eco1` | ECO 1 on the released top: the patched copy of the sources, its synthesis, the patch, placement and routing of the changed nets, the Vt swaps and finishing, each stage only when its inputs changed |
| `make eco1-signoff`, `make eco1-release` | the whole `signoff run` of the ECO configuration, recorded, and its `--release` run |
| `make eco1-checks`, `make eco1-handoff` | the project's checks on the ECO's database (flat timing, flat clocks, reset slack, SLVT share, scan shift, four-state reset check on the patched RTL), and its hand-off views in `build/handoff_eco1/` |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` |
| `python3 tb/dmm_slice_cases.py` | regenerates the cases of the slice-level bench (`tests/cases/slice_*`) |
| `scripts/xcheck.sh` | short Icarus run of the assembled RTL; fails if a control output is unknown after reset |

A run of `.ci/run` from a fresh clone with an empty HOME passed all 13 steps
in 29.5 minutes on the shared 15 cores (commit c9ec8e8, 2026-12-25, with a
reset-slack run of the ECO beside it for its first twenty minutes). The function
checks of both levels and of the ECO configuration run side by side. The
target is about 25 minutes, and the CI service took 33 minutes for the 11
steps of release 1.1, so CI time is still an open point. `build/` holds every
result. It is not committed, and a stage reruns when the content of its inputs
changes.

## RTL freeze

The RTL is frozen at commit ba41f51 (`rtl/` has not changed since). The bench
reaches sign-off's 90% of lines and branches at both levels, and CI checks it
in every run (`signoff run --only coverage` inside `make ci`). A later change
to `rtl/` needs a reason from a report, a review finding or a failing test,
named in its commit message.

## Release 1.2 (ECO 1)

Release 1.2 is **not signed off**. Its layout is built, and
`eco1-signoff-1` (commit e132f51) gives SIGNOFF FAIL with 28 checks passing and
two failing, `routing` (136 spacing violations) and `drc` (87 corner and
spacing errors), all between nets that the ECO routed and released nets that
it held. Both stand in `signoff/pending` with their cause. `frozen`, `equiv`,
`lvs`, `slack`, `ir`, `gatesim`, `mutants` and `goals` pass. The `--release`
run was stopped once `routing` had failed. `make eco1-handoff` built all 23
views and read each back.

Release 1.2 adds the error summary `STATUS[6]` and takes `ID` to 0x444D4D02
(revision 0x02) by a functional ECO on the routed top of release 1.1. The
released RTL, bench, constraints and flow files are unchanged, and
`make signoff` still builds release 1.1. The RTL and bench changes are patches
in `eco/1`, which `make eco1` applies to a copy in `build/eco1/src` before it
synthesizes the patched top with the release's settings and changes the routed
database of `top-signoff-13`. Its sign-off configuration is
`signoff/kiamara_dmm_eco1.toml`, with the locked limits, a `[frozen]` table
and its own goals. The runs record "ECO 1: error summary and ID revision" gives
the causes and figures.

| step | result | run |
|---|---|---|
| bench | the patched bench fails on the released RTL (8 of 12 runs) and passes on the patched RTL (12 of 12); coverage 100% of lines, 99.33% of branches; mutants 30 of 30, 20 of 20 in control | `signoff run --only design,bench,coverage,mutants` on the ECO configuration, commit 4159a30 |
| changed endpoints | `s_axi_rdata[0]`, `[1]` and `[6]`; their cones hold 320 cells in the patched synthesis | `eco1-route-4` |
| cells | 62 added (goal: at most 640), 13 dead gates taken out, 0 moved; 29 cells to a faster Vt twin | `eco1-route-4`, `eco1-swap-1` |
| nets rerouted | 584: 228 whose pins changed and 356 released nets whose M1 or M2 wiring crossed a new cell's site (goal: at most 584) | `eco1-route-4` |
| router | 0 violations, 1,296 s on 8 threads, every other net held as special wiring | `eco1-route-4` |
| ECO's timing session, SS / FF | setup +8.01 ps, hold +1.50 ps (func) and +0.77 ps (shift) | `eco1-swap-1` |
| sign-off | SIGNOFF FAIL: `routing` (136 corner-spacing and end-of-line violations on M2 to M4) and `drc` (87) fail, each between a routed and a held net; the other 28 checks pass, `frozen` (ports, pins, pin order, outline, clock tree, placement) and `goals` (`cells_moved` 0, `cells_added` 62, `nets_rerouted` 560) among them | `eco1-signoff-1` |
| project checks | scan shift 20 of 20 chains, four-state reset check on the patched RTL, flat setup +1.35 ps at SS and hold +2.60 ps at FF, flat clock skew 76.1 ps at SS, reset slack 60 of 60, SLVT share 11.29% | `runs/eco1_scan_shift.txt`, `runs/eco1_flat_timing.txt`, `runs/eco1_slvt_share.txt` |

| figure | `top-signoff-13` | release 1.2 |
|---|---|---|
| setup, func, SS | +8.94 ps | +8.01 ps |
| hold, func, FF | +2.27 ps | +1.50 ps |
| hold, shift, FF | +1.85 ps | +0.77 ps |
| flat setup SS / hold FF | +1.3 / +2.6 ps | +1.35 / +2.60 ps |
| cells at the top, without fill, decap and taps | 61,537 | 61,586 (62 added, 13 removed) |
| SLVT cells at the top | 30 | 35 |
| power, workload | 148.3 mW | 148.3 mW |

The routing tries: the detailed router run over the whole routed top marks
released wires that its own routing had left clean (2,636 after its first
pass, 67 minutes, `eco1-route-1`), which is why `top-eco-3` reported 913,421.
Holding every other net as special wiring routes the changed nets alone in
minutes, but the router then does not apply corner spacing and end-of-line
rules against the held wires, and sign-off finds 136 such violations. The next
try holds as special wiring only the nets far from the changed nets' guides.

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

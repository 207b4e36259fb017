# Lochsa-SCHED

Lochsa-SCHED is the clock-gating activity scheduler of the emulation compute
chip. At every emulated clock edge it decides which register groups clock and
which logic cones the emulation processors must re-evaluate, and issues only
those cones as processor-step descriptors. It is built in ASAP7 as a strip of
four identical hardened slices (`sched_slice`, 128 register groups and 256
cone blocks each) with the top's own logic (`sched_top`: edge sequencer,
activation router, AHB-Lite slave and trace log) in the middle, and 30 SRAM
macros.

![Routed top level: slices 0 to 3 and the top's region in the middle](runs/sched_top_routed.png)

## Status

**Release 1.0 is commit df33999**, and it stands as handed over: one `make
signoff` on a clean checkout of that commit passed (exit 0, 90 min 36 s, on
2026-12-26), but its build folder already held every result, so that run
rebuilt nothing. Release 1.0's top could not be rebuilt from its commit. A
rebuild of the same flow from an empty build folder left top run 9 at its
global-route stage (23,773 cells against 23,759), and ended as a different
layout. The cause since found is glibc's choice of routines by the host's
instruction set (`runs/rebuild.rst`). Release 1.0's databases no longer
exist. **Release 1.0.1, which is to replace it, has not been made.**

What the work towards 1.0.1 gives at commit ccfcba6, from the working
build of that flow. Its stage databases are those of commit 15043ac's
flow: the commits after it change make rules, the top's views and the
records. The commits after ccfcba6 change records only.

| Configuration | `signoff run --release` | Own checks |
|---|---|---|
| `sched_slice` (slice run 6, rebuilt from an empty folder) | **SIGNOFF PASS**, 29 checks, setup +12.6 ps, hold +10.9 ps | its own pass (scan shift, SLVT, utilization, `view-check`) |
| `sched_top` (top run 10) at 1.30 ns | **SIGNOFF PASS**, 30 checks, setup +1.2 ps, hold +11.1 ps | **flat setup -1.8 ps fails** (`issue3_ready` through three hold buffers into slice 3's issue queue); the rest pass |
| `sched_slice_800` (round on slice run 6) | **SIGNOFF PASS**, 30 checks, setup +4.7 ps, hold +11.1 ps | its own pass (as above, and the touched count, 0.22 %) |
| `sched_top_800` (round on top run 10) at 1.25 ns | **SIGNOFF PASS**, 31 checks, setup +18.9 ps, hold +11.0 ps, 0.07 % touched | pass (flat setup +9.9 ps, hold +8.7 ps; `view-check-top` with the views of ccfcba6) |

So the frozen revision's top is not closed: it signs off, but flat timing
across the hierarchy misses by 1.8 ps. The 800 MHz revision passes its
sign-off and own checks on both levels. `make signoff` from an empty build
folder ran once (commit 15043ac). It repeated the working build at every
stage, but it is not a release. Its 800 MHz steps could not be planned
(fixed in 564ecc3), and its own checks failed at flat timing and at the
top's views (fixed in ccfcba6). `runs/rebuild.rst` has the record, the
stage times and the checksum table.

`runs/signoff.csv` now holds top run 10's figures and its round's, from
`signoff run --record` by hand on the working build (SIGNOFF PASS, 29 and
30 checks; the `record` check is not applicable in a recording run). The
table below is release 1.0's (slice run 6, top run 9), from its run
(`runs/release.rst`). For top run 10 and its round, the figures are the
ones in the table above and in `runs/top_route.rst` and `runs/eco800.rst`;
the rest of this table has not been written out again for them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at freeze, slice | 1.30 ns, signed off | run 6: setup +12.6 ps, hold +10.9 ps: **SIGNOFF PASS** (29 checks) | `runs/release.rst`, `runs/slice_route.rst`, run 6 |
| Core clock at freeze, top | 1.30 ns, signed off | run 9: setup +5.6 ps, hold +12.3 ps: **SIGNOFF PASS** (30 checks, levels among them) | `runs/release.rst`, `runs/top_route.rst`, run 9 |
| Core clock after ECO | 1.25 ns, signed off | slice round on slice run 6: setup +4.7 ps, hold +11.1 ps, **SIGNOFF PASS** (30 checks); top round on top run 9: setup +19.3 ps, hold +11.9 ps, **SIGNOFF PASS** (31 checks, frozen and levels among them); 0.22 % and 0.07 % of instances touched; flat setup +2.8 ps at slow, flat hold +5.4 ps at fast, spread 85.9 ps (`make own-checks-800`) | `runs/release.rst`, `runs/eco800.rst` |
| Cells per slice | about 24,000 planned, `CONE_BLOCKS` 192 to 256 | 22,012 synthesized, 26,608 routed (run 6) | signoff `size`, `runs/slice_route.rst` |
| Cells, top's own logic | about 13,000 planned | 18,099 synthesized, 24,227 routed (run 9) | `doc/plan.rst`, `runs/top_route.rst` |
| Slice utilization | at most 52% | 51.84% routed (run 6) | `make check-targets` |
| SLVT share | at most 28% (12% at freeze) | slice 1.07%, top 0.59%, chip 0.99% (slice run 6, top run 9) | same |
| Skew across the hierarchy | within 100 ps | 85.8 ps at slow, 74.8 ps at fast, over 17,490 clock pins; flat setup +14.6 ps at slow, flat hold +7.4 ps at fast in both modes (top run 9 on slice run 6) | `make flat-timing` |
| Port register skew | 5% of the period | both levels pass | signoff `clocks` |
| Clock slew | 60 ps at TT | slice 46.6 ps (run 6); top 34.2 ps (run 9) | signoff `clocks` |
| Static IR drop | 1.0% slice, 1.0% top | slice 0.95% (run 6); top 0.64% (run 9, worst rail) | signoff `ir` |
| DRC and LVS | no marker | both levels pass DRC, LVS and routing (slice run 6, top run 9) | signoff `drc`, `lvs`, `routing` |
| Group rate | at least 0.99 | 1.0000 (`FIGURE group_rate`, run `workload`) | bench |
| Child bounds | 3 cycles in a slice, 6 across | 3 and 6 exactly (run `children`) | bench |
| Coverage | 90% of lines and branches | slice 100% of lines and 99.1% of branches with its own bench; top 99.2% and 98.4% (run 9's sign-off) | signoff `coverage` |
| Mutants, slice | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 with the slice's own bench (`tb/sched_slice_tb.sv`) | signoff `mutants` |
| Mutants, top | same | 30 of 30, 20 of 20 on both top configurations (run 9 and its round; the 800 MHz draw's one survivor, `last_taken` in the compactor's `scan_start`, is caught since the `drain` test holds slice 3's last beats) | same |
| Scan chains | at most 500 flip-flops, one clock each | slice 8 of 448 at most, top 40 chains in all; every chain shifts on the final netlists (slice run 6, top run 9) | `make scan-shift-final` |
| No control output unknown after reset | four-state simulation | passes on the RTL, the synthesized and the final netlists | `make four-state-final` |
| Channels | at most 12 um | 6.3 um between slices, 7.6 um south, 7.3 um north | `make check-targets` |

Closed in release 1.0: both revisions at both levels
(`runs/release.rst`). The frozen revision's levels are built to GDS at full
size by `make`, with the ECO stage and the last hold repair on the path to
the final database, and each has a SIGNOFF PASS (slice run 6, top run 9).
Flat timing in both modes at both corners, the spread across the hierarchy,
scan shift, four-state, SLVT, utilization and channels pass on them
(`make own-checks`). The causes found and fixed on the way: the slice's
timing views counted the constraints' output load into every output arc;
the routed trunk's legs coupled unevenly to the channel's signal wires,
which the final stage trims by threshold (the trims of run 6 still hold on
run 9's route); the ECO stage's legalizer moved unchanged cells, whose nets
then came back far round; the test-enable net, which only placement
repaired, now gets buffers halfway to its far loads in the ECO stage; and
the ECO stage's `repair_design` resized the slice's write-data hold
buffers inside its slew margin, whose nets were then routed round the
crowded M4 between the mask SRAMs, so the slice's ECO stage now keeps hold
buffers from that repair (`runs/slice_route.rst`, runs 5 and 6). The 800
MHz revision's rounds on those databases pass their sign-off and own
checks, and the flat setup miss of the round on top run 7 is gone
(`runs/eco800.rst`). The top's sign-off runs of both revisions were made
again after the `drain` test gained slice 3's held list (commit 5d76bf5),
with the same figures.

Open:

- Release 1.0.1 is not made. It needs the frozen revision's top closed
  (below), then one `make signoff` from an empty build folder on the final
  commit, whose stage checksums equal the working build's.
- Top run 10 at 1.30 ns misses flat setup by 1.8 ps at slow (`make
  flat-timing`): `issue3_ready` passes three SLVT hold buffers at the top
  (76 ps) and then slice 3's issue queue to a clock-gate enable. The
  sign-off command gives the same path +1.2 ps through the slice's view,
  the flow's final report +4.7 ps. The top's ECO stage repairs setup only
  to its 5 ps margin, and flat timing reads this path 6.5 ps worse than
  the flow does. Flat hold from `issue3_ready` is +41.9 ps at the fast
  corner, so one of the three buffers (about 15 ps each there) is more than
  hold needs. A fix at that cause is a new top run and has not been made:
  fewer hold buffers on the issue ports where flat hold allows, or a wider
  setup margin at the slices' inputs in the top's ECO stage.
- The ECO routes cost as much as a full detailed route. Iterations 0 to 2
  run in the router's incremental mode over every worker of the die, and
  skip the nets that still have wires. Each one takes longer than the same
  iteration of a full route (the top's ECO stage: 17.4 and 22.4 min for
  iterations 0 and 1; its detailed route: 8.2 and 13.8 min). Nothing is
  changed yet (`runs/rebuild.rst`).
- The five hours of a rebuild from an empty folder are not shown. In the
  run of commit 15043ac, with the working build beside it, the frozen
  revision took 223 min to the top's views, and `make signoff` ended
  after 260 min (exit 2). The 800 MHz rounds could not be planned in that
  run.
- Thin setup margins: the top's sign-off setup is +1.2 ps at 1.30 ns, and
  the slice's 800 MHz round has +4.7 ps after its route.
- The hold-buffer keep of the ECO stage is set for the slice alone; the
  top's ECO stage does without it.

### RTL freeze

The RTL is frozen at its state in commit a39c05d. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded with it.

| Change after the freeze | Reason |
|---|---|
| `sched_group_table`: the bank's read entry is taken into a net of its own before its fields are selected | failing test: the four-state RTL run, since Icarus 13 does not compile a part select after a variable index |
| `sched_picker`: the pending/done assertion checks only after the first reset cycle (a simulation-only flag; synthesis ignores assertions) | failing test: every gate-level run of the top's sign-off stopped on it from a random start, before the top's reset pipeline had reset the slices |

## Tools

The flow runs the installed tools where they lie: Yosys (with its built-in
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout,
with the ASAP7 platform files of OpenROAD-flow-scripts (`$FLOW_HOME`). The
project's sign-off is the installed `signoff` command, configured in
`signoff/`; only its SIGNOFF PASS counts as signed off.

The Makefile sets `YOSYS_MAX_THREADS=1` for every Yosys run, the sign-off
command's included. Yosys 0.69 runs `opt_clean` on a thread pool, and on the
flattened top one such run dropped the write port of a slice's map bank, so
the mutants check's run with no mutant failed, while another stopped inside
`opt_clean`. A sign-off run started by hand needs the same setting.

The Makefile also sets `GLIBC_TUNABLES` to mask AVX-512, AVX2 and FMA from
glibc's choice of routines, for every tool run, the sign-off command's
included. The tools' results follow that choice, so without it a stage
gives another result on a host with AVX-512 (`runs/rebuild.rst`). A run
started by hand needs the same setting to repeat make's.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage` on both levels, the slice flow through placement with its stage checks, `signoff run --early` on each level, and the floorplan and scan target check with its bad inputs |
| `make all` | every level to GDS, and the hand-off views in `build/handoff/` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make signoff` | both revisions built, `signoff run --release` on each configuration (the slice before the top), `make own-checks` and `make own-checks-800`, as steps that make runs three at a time; each step writes its status to `build/signoff_status/`, every step runs, and it fails where one fails |
| `make stage-checksums` | a SHA-256 of a DEF written from every stage database, and of each final GDS, in `build/stage_checksums.txt`, to compare two builds |
| `make compare-checksums CHECKSUMS_OTHER=FILE` | that list against another build's, file by file, as a table in `build/stage_checksums_compared.rst`; fails on any difference or missing file (`make compare-checksums-selftest` must see a changed GDS checksum fail) |
| `make view-check`, `make view-check-top` | every boundary arc of a level's timing views against the level's own timing, at each corner, over input and clock transitions and output loads; fails over 1.0 ps optimism |
| `make slice-final`, `make top-final` | one level through synthesis, floorplan, placement, clock tree, global route, detailed route, the ECO stage, the last hold repair and final extraction |
| `make slice-eco`, `make top-eco` | the post-route ECO stage of one level, on the way to its final database |
| `make slice-hold`, `make top-hold` | the last hold repair of one level on the ECO stage's extracted wires, routed only where a cell changed |
| `make bench` | the testbench runs through `signoff` |
| `make scan-shift-final`, `make four-state-final`, `make flat-timing`, `make check-targets`, `make check-floorplan` | the project's own checks: scan shift through every chain, four-state reset, flat timing and skew across the hierarchy, SLVT share, utilization and channels, floorplan and scan targets |
| `make *-selftest` | each own check on its bad inputs in `tests/cases/`, where it must fail |
| `make eco800`, `make eco800-signoff` | the 800 MHz revision's timing rounds on the frozen final databases, its hand-off views in `build/handoff_800/` (`make handoff-800`), the touched-instance count and sign-off |
| `make own-checks-800` | the own checks of the final files on the 800 MHz revision at 1.25 ns (scan shift on the frozen chain reports, four-state on the final netlists, flat timing, SLVT share, utilization and channels) and its touched-instance count, with results in `build/checks_800/` and `build/scan_800/` |
| `make ir-map` | the static IR drop map of the top from its sign-off run (`runs/sched_top_ir.png`) |

`build/` holds every result and is not committed.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the design review, the integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the SRAM macros |
| `model/` | the reference model used by the testbench |
| `tb/` | the self-checking top-level testbench, and the slice's own bench |
| `flow/` | the Tcl flow library, and per level its settings, floorplan, clock and constraints |
| `signoff/` | the sign-off configuration of each level and the locked limits |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |

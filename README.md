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
rebuilt nothing. Release 1.0's top could not be rebuilt from its commit: a
rebuild from an empty build folder left top run 9 at its global-route stage
and ended as a different layout (`runs/rebuild.rst`). Release 1.0's
databases no longer exist. **Release 1.0.1, which is to replace it, has not
been made.**

`make signoff` from an empty build folder at commit 6d2d0ee passed (exit 0,
every step, in 282 min 56 s on 2026-12-27, with other runs beside it):

| Configuration | `signoff run --release` (empty-folder run of 6d2d0ee) | Own checks |
|---|---|---|
| `sched_slice` (slice run 6) | **SIGNOFF PASS**, 29 checks, setup +12.6 ps, hold +10.9 ps | pass (scan shift, four-state, SLVT, utilization, `view-check`) |
| `sched_top` at 1.30 ns | **SIGNOFF PASS**, 30 checks, setup +14.4 ps, hold +14.2 ps | pass (flat setup +3.3 ps at slow, flat hold +11.0 ps at fast, spread 85.1 ps; `view-check-top`) |
| `sched_slice_800` (round on slice run 6) | **SIGNOFF PASS**, 30 checks, setup +4.7 ps, hold +11.1 ps | pass (and 0.22 % touched) |
| `sched_top_800` at 1.25 ns | **SIGNOFF PASS**, 31 checks, setup +18.1 ps, hold +14.2 ps | pass (flat setup +5.3 ps, hold +11.1 ps; 0.03 % touched) |

It is not release 1.0.1, because its top does not repeat the working build
of the same commit. The slice and its round came out as the working
build's, but the top's clock-tree stage placed one register mirrored
(`u_sequencer/g_root[30].high_word[6]`), and from there the top is another
layout than the working build's top run 11. The step that did not repeat
is `optimize_mirroring` at the end of the clock-tree stage. Run in a
session that reads its database afresh, it gave one result every time.
Commit e190ee0 moves it to the start of the global-route stage. Two runs
with that change gave the empty-folder run's global-route database at the
top, and slice run 6's at the slice (`runs/rebuild.rst`).

The working build of 6d2d0ee (top run 11, `runs/top_route.rst`, and its
round, `runs/eco800.rst`) also signs off at both revisions: `sched_top`
SIGNOFF PASS (setup +2.5 ps, hold +11.1 ps), `sched_top_800` SIGNOFF PASS
(+18.7 ps, +11.0 ps), and every own check of both revisions passes (scan
shift once run again alone, after two makes had raced in one folder), flat
setup at 1.30 ns by only +0.2 ps. The cause of that thin margin is that the
final stage trims the clock trunk by threshold after the ECO stage has
repaired. Commit abc5f02 sets the trims before the repair. Top run 12 (run
11's route, its own build folder) then came out at +14.4 ps final and
+11.4 ps flat setup, where run 11 had +6.1 and +0.2 ps. Its sign-off and
round were not run.

The commits after 6d2d0ee change the flow (abc5f02, the trunk trims; 1aa8a5c,
SPEF files without a date, so that a fresh checkout does not redo the ECO
stage on unchanged wires; e190ee0, the mirror step) and the records. The
flow at the head of `main` has not been run from an empty folder. Only the
parts named above have been run.

`runs/signoff.csv` holds top run 10's figures and its round's; the `record`
check of every run above passed against it (within 2 %). The table below
is release 1.0's (slice run 6, top run 9), from its run (`runs/release.rst`).
The figures of the runs since then are the ones above and in
`runs/top_route.rst`, `runs/eco800.rst` and `runs/rebuild.rst`. The rest of
this table has not been written out again for them.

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

- Release 1.0.1 is not made. It needs one `make signoff` from an empty
  build folder at the head of `main`, in a checkout that sees the locked
  limits, whose stage checksums equal those of the working build of the
  same commit (`make compare-checksums`). The run of 6d2d0ee took 283 min
  with other runs beside it, inside the five hours.
- Top run 12 (the trunk trims before the ECO repair) has not been signed
  off, and its round has not been run. The next empty-folder run builds the
  top again, so the top that release 1.0.1 hands over is that run's.
- Why `optimize_mirroring` gave another result in the session that ran the
  repairs is not known. It is a matter of the tool, and the flow now runs it
  first in the global-route stage's session. The placement stage still ends
  with it after its repairs. Its databases have repeated in every comparison
  so far (both levels, `runs/rebuild.rst`), but it is open to the same fault.
- The ECO routes cost as much as a full detailed route. Iterations 0 to 2
  run over every worker of the die. A probe routed the changed cells' own
  nets alone, with the rest held as special wiring: 33 nets took 2.3 min
  with no new kind of marker. The flow does not do this yet
  (`runs/rebuild.rst`).
- Two makes in one build folder can run the same stamp rule at once. One
  such pair failed with `mv: cannot stat ...1_synth.stamp.new`, and both
  ran the slice's synthesis again (the own checks and a round, started by
  hand). `make signoff` starts `own-checks` and `own-checks-800` as
  sub-makes; in the run of 6d2d0ee they did not overlap.
- Thin setup margins: the slice's 800 MHz round has +4.7 ps after its
  route; flat setup of the empty-folder run's top is +3.3 ps at 1.30 ns.
- The hold-buffer keep of the ECO stage is set for the slice alone; the
  top's ECO stage does without it.

### RTL freeze

The RTL is frozen at its state in commit a39c05d. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded with it.

| Change after the freeze | Reason |
|---|---|
| `sched_group_table`: the bank's read entry is taken into a net of its own before its fields are selected | failing test: the four-state RTL run, since Icarus 13 does not compile a part select after a variable index |
| `sched_picker`: the pending/done assertion checks only after the first reset cycle (a simulation-only flag; synthesis ignores assertions) | failing test: every gate-level run of the top's sign-off stopped on it from a random start, before the top's reset pipeline had reset the slices |
| `sched_regs`: the scheduler is active (`STATUS.active` 1, table accesses get ERROR) in the cycle of each close pulse and the 3 cycles after it, until the slices show `draining` | failing test: `drain`, which stops the scheduler 48 times with a table write retried or `STATUS` read from the close on; `STATUS` read 0 while every slice still had its list to read, and a MASK or CHILD write accepted then overwrote MAP words of the closed list, so a later list issued wrong descriptors |
| `sched_ahb_bridge`: an `hclk` reset holds the request toggle while the core side is armed, and the core side starts no request once it sees the `hclk` reset | failing test: `reset_hclk`, whose sweep of `hresetn` falls at 50 ps steps across a write's crossing tripped the assertion `request_after_transfer` (a register request with no AHB transfer since the previous one): the core performed the write a second time |
| `sched_top`, `sched_ahb_bridge`: the `hclk` reset reaches the bridge through one register after its synchronizer (`hclk_rst_tree`), and the port is held ready and OKAY from that register's edge | failing check: `make reset-paths` on the synthesized top, where the synchronizer's asynchronous fall reached 90 of the bridge's registers, so a write cut at its data phase could be performed with part of the previous transfer's data; `reset_hclk` and `reset_both` follow the reset's end one `hclk` edge later |
| `sched_top`: the simulation-only assertion `request_after_transfer` (synthesis ignores assertions and removes its counters) | the check that the `reset_hclk` sweep needs for the `sched_ahb_bridge` row, since a second identical write cannot be seen at the ports |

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
| `make scan-shift-final`, `make four-state-final`, `make flat-timing`, `make check-targets`, `make check-floorplan`, `make reset-paths` | the project's own checks: scan shift through every chain, four-state reset, flat timing and skew across the hierarchy, SLVT share, utilization and channels, floorplan and scan targets, and that a reset pin's asynchronous fall reaches only the first register after its synchronizer (`make reset-paths-synth` on the synthesized top, in CI) |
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

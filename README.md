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

The design is **not signed off**, and release 1.0 is not marked. Both levels
are built at 1.30 ns, the frozen revision's period, through clock tree,
routing, the post-route ECO stage, the last hold repair, the final stage's
threshold swaps, fill, extraction and GDS, and `signoff run` has run in full
on both. The RTL is frozen (see below). The figures below come from the
slice's run 4 and the top's run 7, recorded in `runs/` (table in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`, recorded from the
slice's run 4, the top's run 7 and the 800 MHz revision's rounds).
The slice's run 4 was made by `make` with the flow of commit a73f57b; the
flow of commit c454adf writes its final database again byte for byte. The
top's run 7 was made by `make` on the slice's run 4 views as written by the
flow of commit 6e46017: its floorplan and placement are run 6's (flow of
commit 6e46017), the stages from the clock tree to the last hold repair ran
with the flow of commit 96b67f3, and its final stage with that of commit
c454adf. The flow of commit 02f485c writes the slice's views differently
(see Open), so `make` would now build the top anew.
The 800 MHz revision's slice round 1 ran by `make eco800` with the flow of
commit c1f685b on the slice's final database; the top's round on run 7 ran
by `make top-800` with the flow of commit c454adf on the views of the
slice's round as commit 6e46017's script wrote them. Both are recorded in
`runs/eco800.rst`. Figures through the SRAMs rest on their
typical-only Liberty and are estimates. Every miss stands in
`signoff/pending` with its figure and cause.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at freeze, slice | 1.30 ns, signed off | setup +4.6 ps, hold +10.5 ps (+16.2 ps at TT): SIGNOFF OPEN, 28 checks pass and electrical (14 slew and 2 capacitance pins) is the only miss | `runs/slice_route.rst`, run 4 |
| Core clock at freeze, top | 1.30 ns, signed off | setup +10.9 ps, hold +12.9 ps (+14.3 ps at FF, +18.6 ps at TT): SIGNOFF OPEN, 28 checks pass and levels is the only open item, since the slice is not signed off | `runs/top_route.rst`, run 7 |
| Core clock after ECO | 1.25 ns, signed off | not signed off. Slice round 1 on slice run 4: setup -45.4 to +16.1 ps, hold +10.6 ps, SIGNOFF OPEN with 29 checks passing and electrical (6 slew pins) open; top round on run 7: setup -11.9 to +20.1 ps, hold +14.5 ps (flow), sign-off setup +16.8 ps and hold +12.5 ps, SIGNOFF OPEN with 29 checks passing (frozen and mutants among them) and levels the only item left; 0.22 % and 0.02 % of instances touched; flat setup -41.4 ps on 45 endpoints (miss), spread 87.8 ps at slow, flat hold +10.6 ps | `runs/eco800.rst` |
| Cells per slice | about 24,000 planned, `CONE_BLOCKS` 192 to 256 | 22,012 synthesized, 26,611 routed | signoff `size`, `runs/slice_route.rst` |
| Cells, top's own logic | about 13,000 planned | 18,099 synthesized, 24,234 routed | `doc/plan.rst`, `runs/top_route.rst` |
| Slice utilization | at most 52% | 51.84% routed | `make check-targets` |
| SLVT share | at most 28% (12% at freeze) | slice 1.10%, top 0.57%, chip 1.00% | same |
| Skew across the hierarchy | within 100 ps | 87.9 ps at slow, 68.0 ps at fast, over 17,490 clock pins; flat setup +4.3 ps at slow, flat hold +10.5 ps at fast (+11.7 ps in shift mode) | `make flat-timing` |
| Port register skew | 5% of the period | both levels pass | signoff `clocks` |
| Clock slew | 60 ps at TT | slice 46.0 ps; top 41.8 ps | signoff `clocks` |
| Static IR drop | 1.0% slice, 1.0% top | slice 0.95%; top 0.64% (worst rail) | signoff `ir` |
| DRC and LVS | no marker | both levels pass DRC, LVS and routing | signoff `drc`, `lvs`, `routing` |
| Group rate | at least 0.99 | 1.0000 (`FIGURE group_rate`, run `workload`) | bench |
| Child bounds | 3 cycles in a slice, 6 across | 3 and 6 exactly (run `children`) | bench |
| Coverage | 90% of lines and branches | slice 100% of lines and 99.1% of branches with its own bench; top 99.2% and 98.4% (run 7's sign-off) | signoff `coverage` |
| Mutants, slice | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 with the slice's own bench (`tb/sched_slice_tb.sv`) | signoff `mutants` |
| Mutants, top | same | passes in run 7's sign-off | same |
| Scan chains | at most 500 flip-flops, one clock each | slice 8 of 448 at most, top 40 chains in all; every chain shifts on the final netlists | `make scan-shift-final` |
| No control output unknown after reset | four-state simulation | passes on the RTL, the synthesized and the final netlists | `make four-state-final` |
| Channels | at most 12 um | 6.3 um between slices, 7.6 um south, 7.3 um north | `make check-targets` |

Closed: both levels built to GDS at full size by `make`, with the ECO
stage and the last hold repair on the path to the final database, and a
full sign-off run on each. The slice's setup and hold pass at sign-off;
the top passes every check of its own, slack and electrical among them.
Every own check of the frozen revision passes (`make own-checks` on run 7):
flat timing in both modes at both corners, the spread across the hierarchy,
scan shift, four-state, SLVT, utilization, channels and the selftests.
Three causes were found and fixed for it: the slice's timing views counted
the constraints' output load into every output arc (the top read slice 1's
outputs 25 ps later than flat timing did, and left flat hold at -6.8 ps);
the routed trunk's legs coupled
unevenly to the channel's signal wires (slices 1 and 2 came 16 to 21 ps
late, and the spread read 101.5 to 111.0 ps), which the final stage now
trims by threshold on the same footprints and wires; and a hold buffer of
run 7 before slice 3's `issue_ready` pin, whose path the view's
constraint reads 45 ps short (flat setup -42.4 ps), now SLVT at the final
stage (`runs/top_route.rst`, runs 6 and 7).

Open, each in `signoff/pending` with its cause:

- Slice electrical: 14 pins over the slew limit and 2 over the capacitance
  limit. Twelve slew pins and both capacitance pins are on mask SRAM
  write-data nets, which the route takes 126 to 243 um round pins 20 um
  apart in the channel between the two mask SRAMs: three attempts (two
  repairs and a route of those nets alone) left them, and the fix is in
  that channel's floorplan, which takes a new slice run and a new top run
  on its views. The other two (330 ps) are the SE pins of two clock gates
  on the mask accumulator's test-enable net, whose cause was not looked
  into.
- The top's levels check, which needs the slice's own run to pass.
- The slice's views: their setup and hold constraints carry neither the
  slice's own derates nor the input slew (45 ps short on run 7's
  `issue3_ready` path). Flat timing covers it for this database, where
  the final stage's swap closed that path, but a new top run can put a
  hold buffer on another such input.
- The 800 MHz revision: the slice's electrical (6 slew pins: 4 on the same
  mask SRAM nets, which a timing round can't re-route, and the 2 clock-gate
  SE pins), so the top's levels check; and flat setup, -41.4 ps on 45
  endpoints, 44 of them from slice 0's `draining` output, which the top's
  round read 66 ps early on views written without their output pins'
  capacitance. The view script keeps that capacitance again from commit
  02f485c; the top's round has not run again on such views.
- The views that the top was built on: run 7 was built on the slice's views
  as the script of commit 6e46017 wrote them, with the output pins'
  capacitance as 0. Flat timing of the frozen revision, which reads no view,
  passes, but `make` with the current flow writes the views again and builds
  the top anew from its floorplan (the trunk trim and the final stage's swap
  then need measuring again on the new routes).
- Release 1.0 is not marked: `make signoff` has not yet run from a clean
  checkout over both revisions.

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

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage` on both levels, the slice flow through placement with its stage checks, `signoff run --early` on each level, and the floorplan and scan target check with its bad inputs |
| `make all` | every level to GDS, and the hand-off views in `build/handoff/` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make signoff` | `make all`, `signoff run` on the slice and then the top, and every own check; then `make eco800-signoff` and `make own-checks-800` for the 800 MHz revision; every step runs, and it fails where one fails |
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

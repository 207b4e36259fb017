# Lochsa-SCHED

Lochsa-SCHED is the clock-gating activity scheduler of the emulation compute
chip. At every emulated clock edge it decides which register groups clock and
which logic cones the emulation processors must re-evaluate, and issues only
those cones as processor-step descriptors. It is built in ASAP7 as a strip of
four identical hardened slices (`sched_slice`, 128 register groups and 256
cone blocks each) with the top's own logic (`sched_top`: edge sequencer,
activation router, AHB-Lite slave and trace log) in the middle, and 30 SRAM
macros.

![Placed top level: slices 0 to 3 and the top's region in the middle](runs/sched_top_place.png)

## Status

The design is **not signed off**. Both levels are synthesized at full size and
placed on their designed floorplans at 1.25 ns with scan chains stitched.
Clock trees, routing, GDS and the full `signoff run` have not been done yet,
and the RTL is not frozen. The figures below come from the runs recorded in
`runs/` (table in `runs/runs.csv`). Layout figures are from commit b307e84
(RTL and flow) and bench and mutant figures from the commit that adds the activation lanes test to the `children` run, on the slow
corner with ideal clocks.
Figures through the SRAMs rest on their typical-only Liberty and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Trial placement, slow corner | WNS at least -62 ps at 1.25 ns | slice +1.8 ps, top +26.6 ps | `runs/slice_place.rst` run 5, `runs/top_place.rst` run 4 |
| Same, global-route estimate | (not a limit) | slice -118 ps, top -12.5 ps | same records |
| Core clock at freeze | 1.30 ns, signed off | not routed yet | |
| Core clock after ECO | 1.25 ns, signed off | not started | |
| Cells per slice | about 24,000 planned, `CONE_BLOCKS` 192 to 256 | 20,272 synthesized at 256 (nearest), 21,375 placed | `runs/slice_synthesis.rst` |
| Cells, top's own logic | about 13,000 planned | 19,144 placed | `runs/top_place.rst` |
| Slice utilization | at most 52% | 47.5% placed | `runs/slice_place.rst` |
| SLVT share | at most 28% (12% at freeze) | slice 1.8%, top 0.1% placed | same records |
| Group rate | at least 0.99 | 1.0000 (`FIGURE group_rate`, run `workload`) | bench |
| Child bounds | 3 cycles in a slice, 6 across | 3 and 6 exactly (run `children`) | bench |
| Mutants, top | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | `signoff run --only mutants` |
| Mutants, slice | same | 27 of 30, 20 of 20 | same |
| Scan chains | at most 500 flip-flops, one clock each | slice 8 of 439 at most; top 7 of 448 at most and 1 of 96 on `hclk`; all 40 shift | `make scan-shift` |
| No control output unknown after reset | four-state simulation | passes on RTL and netlists | `make four-state` |
| Skew across the hierarchy | within 100 ps | no clock tree yet | |
| Static IR drop | 1.0% slice, 1.0% top | not measured | |
| Channels | at most 12 um | 6.3 um between slices, 7.6 um south, 7.3 um north | `flow/sched_top/floorplan.tcl` |

Closed: the trial netlist at full size, both levels placed within 5% of
1.25 ns, the testbench (12 runs), the mutants of both levels, the floorplan and scan
target check, the four-state check and the scan shift simulation. Open: the
compactor loop at global route, clock trees, routing,
GDS, the full sign-off run and the RTL freeze.

## Tools

The flow runs the installed tools where they lie: Yosys (with its built-in
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout,
with the ASAP7 platform files of OpenROAD-flow-scripts (`$FLOW_HOME`). The
project's sign-off is the installed `signoff` command, configured in
`signoff/`; only its SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | `signoff run --only lock,design,bench` on both levels, the slice flow through placement with its stage checks, `signoff run --early` on each level, and the floorplan and scan target check |
| `make bench` | the testbench runs through `signoff` |
| `make slice-place`, `make top-place` | synthesis, floorplan and placement of a level |
| `make check-floorplan`, `make four-state`, `make scan-shift` | the project's own checks |
| `make check-floorplan-selftest`, `make four-state-selftest`, `make scan-shift-selftest` | each own check run on its bad inputs in `tests/cases/`, where it must fail |

`build/` holds every result and is not committed.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the design review, the integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the SRAM macros |
| `model/` | the reference model used by the testbench |
| `tb/` | the self-checking top-level testbench |
| `flow/` | the Tcl flow library, and per level its settings, floorplan, clock and constraints |
| `signoff/` | the sign-off configuration of each level and the locked limits |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |

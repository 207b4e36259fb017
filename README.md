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
placed on their designed floorplans at 1.25 ns. Clock trees, routing, GDS and
the full `signoff run` have not been done yet. Figures below come from the
runs recorded in `runs/`, made from commit FIGURES_COMMIT.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, trial placement, slow corner | WNS >= -62 ps at 1.25 ns | slice -1.6 ps, top +25.8 ps (ideal clocks) | `runs/place_1250.rst` |
| Core clock at freeze | 1.30 ns, signed off | not yet routed | |
| Core clock after ECO | 1.25 ns, signed off | not started | |
| Cells per slice | about 24,000 planned | 20,272 synthesized, 21,185 placed | `runs/synth_first.rst` |
| Cells, top's own logic | about 13,000 planned | 18,214 synthesized, 19,177 placed | `runs/synth_first.rst` |
| Slice utilization | at most 52% | 47.3% placed | `runs/place_1250.rst` |
| SLVT share | at most 28% (12% at freeze) | slice 1.9%, top 0.1% placed | `runs/place_1250.rst` |
| Group rate | at least 0.99 | 1.0000 (`FIGURE group_rate`, workload run) | bench |
| Scan chains | at most 500 flops | slice 8 x 439, top 7 x 448 + 1 x 96 (hclk) | scan shift simulation |
| Child bounds | 3 cycles in a slice, 6 across | 3 and 6 exactly | bench run `children` |
| Skew across the hierarchy | within 100 ps | no clock tree yet | |
| Static IR drop | 1.0% slice, 1.0% top | not measured | |
| Channels | at most 12 um | die 920 x 88 um, channels of 8 um | floorplan scripts |

What is closed and what is open is listed in `signoff/pending` once the first
full sign-off run has been made.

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

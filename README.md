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

The design is **not signed off**. Both levels are built at 1.30 ns, the
frozen revision's period, through clock tree, routing, the post-route ECO
stage, fill, extraction and GDS, and `signoff run` has run in full on both.
The RTL is frozen (see below). The figures below come from the fourth run of
each level, recorded in `runs/` (table in `runs/runs.csv`, sign-off figures
in `runs/signoff.csv`). The slice's run was made by `make` with the flow of
commit a73f57b. The top's run used the same flow, run stage by stage on the
slice's run 3 views while the slice's run 4 routed. Its ECO and final stages
were then run again on the slice's run 4 views, and its sign-off, flat
timing and GDS read the slice's run 4 views and layout. Figures through the
SRAMs rest on their typical-only Liberty and are estimates. Every miss
stands in `signoff/pending` with its figure and cause.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at freeze, slice | 1.30 ns, signed off | setup +4.6 ps, hold +10.5 ps (+16.2 ps at TT): SIGNOFF OPEN, 28 checks pass and electrical (14 slew and 2 capacitance pins) is the only miss | `runs/slice_route.rst`, run 4 |
| Core clock at freeze, top | 1.30 ns, signed off | setup +5.7 ps, hold +7.0 ps after its ECO stage ran again on the slice's run 4 views (before it: hold -32.3 ps at FF on slice-feeding inputs); not signed off while the slice is not | `runs/top_route.rst`, run 4 |
| Core clock after ECO | 1.25 ns, signed off | not signed off. Trial rounds on run 2's databases only: slice setup -55.3 to +19.6 ps, 1.17 % of cells touched; top -47.0 ps with 4.72 % touched (over 4 %). No round on run 4 | `make eco800` |
| Cells per slice | about 24,000 planned, `CONE_BLOCKS` 192 to 256 | 22,012 synthesized, 26,611 routed | signoff `size`, `runs/slice_route.rst` |
| Cells, top's own logic | about 13,000 planned | 18,099 synthesized, 24,226 routed | `doc/plan.rst`, `runs/top_route.rst` |
| Slice utilization | at most 52% | 51.84% routed | `make check-targets` |
| SLVT share | at most 28% (12% at freeze) | slice 1.10%, top 0.65%, chip 1.02% | same |
| Skew across the hierarchy | within 100 ps | 131.0 ps at slow (miss), 106.0 ps at fast (miss), over 17,490 clock pins; flat setup -80.2 ps (miss), hold +7.0 ps (run 3: 170.5 ps, 124.3 ps, -55.8 ps, -2.1 ps) | `make flat-timing` |
| Port register skew | 5% of the period | both levels pass | signoff `clocks` |
| Clock slew | 60 ps at TT | slice 46.0 ps; top passes | signoff `clocks` |
| Static IR drop | 1.0% slice, 1.0% top | slice 0.95%; top 0.64% (worst rail) | signoff `ir` |
| DRC and LVS | no marker | slice passes both, with no router marker; top passes DRC, LVS and routing | signoff `drc`, `lvs`, `routing` |
| Group rate | at least 0.99 | 1.0000 (`FIGURE group_rate`, run `workload`) | bench |
| Child bounds | 3 cycles in a slice, 6 across | 3 and 6 exactly (run `children`) | bench |
| Coverage | 90% of lines and branches | slice 100% of lines and 99.1% of branches with its own bench; top 100% and 100% | signoff `coverage` |
| Mutants, slice | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 with the slice's own bench (`tb/sched_slice_tb.sv`) | signoff `mutants` |
| Mutants, top | same | 30 of 30, 20 of 20 (run 4's sign-off) | same |
| Scan chains | at most 500 flip-flops, one clock each | slice 8 of 448 at most, top 40 chains in all; every chain shifts on the final netlists | `make scan-shift-final` |
| No control output unknown after reset | four-state simulation | passes on the RTL, the synthesized and the final netlists | `make four-state-final` |
| Channels | at most 12 um | 6.3 um between slices, 7.6 um south, 7.3 um north | `make check-targets` |

Closed: both levels built to GDS at full size with the post-route ECO stage
on the path to the final database, and a full sign-off run on each. The
slice's setup and hold now pass at sign-off, after the tree stage trimmed
the tree builder's delay chain and moved every upper clock buffer to its
loads, and the SRAMs take their clocks from the ungated register tree. The
top's slack and electrical checks pass, with the tied `slice_id` pins out
of the views' input limit, each scan-in port buffered at the port and its
hold repaired on the slice's final views. The own
checks ran on the final databases: scan shift, four-state reset, SLVT,
utilization and channels pass, and flat timing fails (above). `make
signoff` now runs the 800 MHz revision's rounds, sign-off and own checks
(`make own-checks-800`) after the frozen revision's, and `make
handoff-800` builds its views.

Open, each in `signoff/pending` with its cause:

- Slice electrical: 14 pins over the slew limit and 2 over the capacitance
  limit, all on mask SRAM write-data nets, where the ECO stage's hold
  buffers went in at the drivers and its route took the nets round 190 to
  214 um at the SRAM's pin edge.
- The top's levels check, which needs the slice's own run to pass.
- Skew across the hierarchy: the earliest clock pin is a top register and
  the latest a gated register of a slice. The top's balance left the slices
  35 ps after its registers on run 3's views, run 4's slice is 7.5 ps later
  again, and the slice's own spread is about 80 ps. Three runs have now
  tried it, and run 2's 111.5 ps at slow is still the best.
- Flat setup -80.2 ps: `issue{k}_ready` into the enables of the slices'
  issue-queue clock gates. The top's second ECO put about 160 ps of hold
  buffers on each of those inputs, for the hold that the slice's view asks
  at the pin, and the gates are clocked well before the registers. Both
  follow from the 0 ps hold budget on those inputs. Before that ECO the flat
  setup was -16.5 ps and the top's own hold -32.3 ps.
- The 800 MHz revision: no round has run on run 4's databases, and neither
  level is signed off at 1.25 ns.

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

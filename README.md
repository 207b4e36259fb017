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

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at freeze, slice | 1.30 ns, signed off | run 6: setup +12.6 ps, hold +10.9 ps: **SIGNOFF PASS** (29 checks) | `runs/slice_route.rst`, run 6 |
| Core clock at freeze, top | 1.30 ns, signed off | run 13: setup +11.0 ps, hold +9.7 ps: **SIGNOFF PASS** (30 checks, levels among them) | `runs/top_route.rst`, run 13 |
| Core clock after ECO | 1.25 ns, signed off | slice round on slice run 6: setup +4.7 ps, hold +11.1 ps, **SIGNOFF PASS** (30 checks); top round on top run 13: setup +16.3 ps, hold +14.1 ps, **SIGNOFF PASS** (31 checks, frozen and levels among them); 0.22 % (slice) and 0.15 % (top) of instances touched; flat setup +9.9 ps at slow, flat hold +11.1 ps (func) and +12.1 ps (shift) at fast, spread 85.6 ps at slow and 76.7 ps at fast (`make own-checks-800`) | `runs/eco800.rst` |
| Cells per slice | about 24,000 planned, `CONE_BLOCKS` 192 to 256 | 22,012 synthesized, 26,608 routed (run 6) | signoff `size`, `runs/slice_route.rst` |
| Cells, top's own logic | about 13,000 planned | 18,138 synthesized, 24,638 routed (run 13) | `doc/plan.rst`, `runs/top_route.rst` |
| Slice utilization | at most 52% | 51.84% routed (run 6) | `make check-targets` |
| SLVT share | at most 28% (12% at freeze) | slice 1.07%, top 0.83%, chip 1.03% (slice run 6, top run 13) | same |
| Skew across the hierarchy | within 100 ps | 85.6 ps at slow, 76.8 ps at fast, over 17,493 clock pins; flat setup +12.5 ps at slow, flat hold +9.7 ps at fast in both modes (top run 13 on slice run 6) | `make flat-timing` |
| Port register skew | 5% of the period | both levels pass | signoff `clocks` |
| Clock slew | 60 ps at TT | slice 46.6 ps (run 6); top 18.2 ps (run 13) | signoff `clocks` |
| Static IR drop | 1.0% slice, 1.0% top (half each of the 2% per rail) | slice 0.95% (run 6); top 0.64% (run 13, worst rail) | signoff `ir` |
| DRC and LVS | no marker | both levels pass DRC, LVS and routing (slice run 6, top run 13) | signoff `drc`, `lvs`, `routing` |
| Group rate | at least 0.99 | 1.0000 (`FIGURE group_rate`, run `workload`) | bench |
| Child bounds | 3 cycles in a slice, 6 across | 3 and 6 exactly (run `children`) | bench |
| Coverage | 90% of lines and branches | slice 100% of lines and 99.1% of branches with its own bench; top 99.3% of lines and 98.5% of branches | signoff `coverage` |
| Mutants, slice | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 with the slice's own bench (`tb/sched_slice_tb.sv`) | signoff `mutants` |
| Mutants, top | same | 30 of 30, 20 of 20 on both top configurations | same |
| Scan chains | at most 500 flip-flops, one clock each | slice 8 of 448 at most, top 40 chains in all; every chain shifts on the final netlists (slice run 6, top run 13) | `make scan-shift-final` |
| No control output unknown after reset | four-state simulation | passes on the RTL, the synthesized and the final netlists | `make four-state-final` |
| Channels | at most 12 um | 6.3 um between slices, 7.6 um south, 7.3 um north | `make check-targets` |

Figures are those of one `make signoff` from an empty build folder on a
fresh clone of commit 1516a47, with no result copied in and no file redated
(2026-12-28 from 20:49 UTC, exit status 0 after 285 min 23 s), whose
`signoff run --release` calls gave SIGNOFF PASS at every level of both
revisions and whose `make own-checks` and `make own-checks-800` passed
(`runs/rebuild.rst`, section *make signoff from an empty build folder
(commit 1516a47)*). The design is signed off at both revisions by that run.
Every stage database and final GDS of that run equals the working build's
(`make compare-checksums`: all 24 files equal), so slice run 6, top run 13
and their 800 MHz rounds are what the flow builds from an empty folder. The
hand-off views of both revisions (`build/handoff/`, `build/handoff_800/`)
come from that run; they equal the working build's file for file, except
that in the four 800 MHz SDC files two pairs of derate lines stand in the
other order. Figures through the SRAMs rest on their typical-only Liberty and
are estimates. `signoff/pending` is empty. Runs are recorded in `runs/`
(table in `runs/runs.csv`). The picture is top run 13, routed.

Release 1.0 (commit df33999, `runs/release.rst`) stands as handed over; its
databases no longer exist. Since then the top's RTL has three repairs (table
in *RTL freeze*, `runs/rtl_repair.rst`), and the top was laid out again from
its synthesis (run 13). The slice's RTL did not change, and slice run 6 was
rebuilt with equal figures.

Closed: the top's three RTL repairs with their tests; both revisions of the
repaired top at both levels, signed off by the run above. The `record`
check's `excepted_endpoints` of both top configurations was renewed (562 to
384) by `signoff run --only exceptions --record` alone, for the reason given
in `runs/top_route.rst` (run 13): in shift mode the reset pins' exception no
longer reaches the bridge's 90 `hclk` registers, which now take their reset
from `hclk_rst_tree`. The 800 MHz round's hold repair now releases registers
and macros (it stopped with RSZ-3009 on run 13 at a scan stitch into a kept
register). No ECO script or patch outside the flow exists: the top's trunk
trims are part of its flow and are applied to run 13.

Open:

- `make reset-paths` judges endpoints only (a gate before `rst_tree1` would
  pass), reads the slices as black boxes and checks functional mode alone.
- With an `hresetn` pulse far below its 32-cycle minimum, the request side
  could copy an acknowledge about to change after the core has armed again
  (found by reasoning; outside the specification, not simulated).
- The top's bench simulates 34 to 36.5 s of its 40 s budget; in the top's
  sign-off of commit 8423879 the bench check counted 43 s for all its runs
  and noted that over 40 s makes gatesim and mutants slow (no such note in
  the runs of e69bc7c and 1516a47).
- Thin margins, none failing: top hold +9.7 ps at 1.30 ns (a scan stitch
  in `u_sequencer`); the slice's 800 MHz round's setup +4.7 ps.
- The rules for extraction, the timing views, the GDS, the final SDC and
  the pictures follow file dates, not content (the stages' own rules compare
  content), so in a fresh checkout they run again unless its files are dated
  before the build folder's results.
- Earlier items stay open: placement-stage `optimize_mirroring` after its
  repairs, the ECO routes' time, two makes in one build folder racing on a
  stamp.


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
| `make exception-endpoints` | the endpoints that each path exception of the top's two modes covers, from the final database or a netlist (`EXCEPTIONS_NETLIST`), in `build/checks/`; it judges nothing, and explains a change of the `record` check's `excepted_endpoints` |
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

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

**Release 1.0 is commit df33999**, and it stands as handed over
(`runs/release.rst`). Its databases no longer exist.

Since then the top's RTL has three repairs (table in *RTL freeze*,
`runs/rtl_repair.rst`): a table access taken in the cycles right after a
close could overwrite MAP words of the closed list, an `hclk` reset during a
transfer's crossing could make the core perform it twice, and the `hclk`
reset's asynchronous fall drove the bridge's synchronous logic directly. The
slice's RTL did not change. The top was laid out again from its synthesis.

Figures below are from commit 8423879 (flow and RTL as at the head of
`main`), built on 2026-12-28 from an empty build folder by `make
slice-abstract slice-gds slice-800` (stopped once the slice's views existed)
and then `make signoff`, which was still running its 800 MHz top round when
these lines were written:

| Configuration | `signoff run --release` | Own checks |
|---|---|---|
| `sched_slice` | **SIGNOFF PASS**, setup +12.6 ps, hold +10.9 ps (figures equal to slice run 6) | in `make own-checks`: pass |
| `sched_top` at 1.30 ns (run 13, repaired RTL) | **SIGNOFF FAIL** on `record` alone: `excepted_endpoints: 384, recorded as 562`; every other check passed, setup +11.0 ps, hold +9.7 ps | `make own-checks` passed (flat timing, spread 85.6 ps slow and 76.8 ps fast, scan shift, four-state, `reset-paths`, targets) |
| `sched_slice_800` | **SIGNOFF PASS** (setup +4.7 ps in the flow) | not run yet |
| `sched_top_800` | not run: its round was still building | not run |

The `record` failure is the expected movement of a figure after the RTL
change (fewer excepted endpoints); `runs/signoff.csv` has not been renewed
with `signoff run --record`, so the top is **not signed off** at this
commit. The 800 MHz top round, its sign-off and `own-checks-800` have not
finished. The target table of release 1.0 in `runs/release.rst` is not
rewritten for run 13.

Open:

- Renew `runs/signoff.csv` for the top by `signoff run --record` and run
  the top's sign-off again; finish the top's 800 MHz round, its sign-off and
  `own-checks-800`.
- `make reset-paths` judges endpoints only (a gate before `rst_tree1` would
  pass), reads the slices as black boxes and checks functional mode alone.
- With an `hresetn` pulse far below its 32-cycle minimum, the request side
  could copy an acknowledge about to change after the core has armed again
  (found by reasoning; outside the specification, not simulated).
- The top's bench simulates 34 to 36.5 s of its 40 s budget.
- Earlier items stay open: placement-stage `optimize_mirroring` after its
  repairs, the ECO routes' time, two makes in one build folder racing on a
  stamp, thin setup margins in the 800 MHz slice round (+4.7 ps).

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

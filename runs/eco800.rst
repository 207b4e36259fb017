800 MHz revision: timing rounds at 1250 ps
==========================================

The 800 MHz revision is reached from the frozen revision's final databases by timing rounds
(``make eco800``): each round is ``flow/lib/eco_round.tcl`` on one level's routed, filled and
extracted database, with the level's settings in ``flow/LEVEL/eco_800.tcl``. A round repairs slew
and capacitance, then setup by sizing and threshold swaps alone, then hold with buffers, keeps
every cell and net of the clock tree untouched, legalizes only new and resized cells, and routes
again only the nets of changed cells (with the kept nets on M2 pin shapes across a gcell line and
the nets the frozen route marked, as in the frozen flow's ECO stage). ``flow/lib/eco_final.tcl``
then fills and extracts it as the frozen flow's final stage does. The slice's round is judged on
the slice's own budgets, and the top's round reads the views written from the slice's round at
all four slices. ``scripts/eco_count.tcl`` (``make eco800-count``) counts the touched instances
against the frozen database and fails a round over 4 % of a level's instances.

Figures are at the slow corner for setup and the fast corner for hold, on extracted parasitics
(the flow's multi-corner session; the sign-off figures below are ``signoff run``'s). Leakage is
OpenSTA's ``report_power -corner slow`` on the final database with the slow Liberty (standard
cells; the SRAMs' typical-only view adds 0.90 mW at each level's slice and is left out).

Round 1 of the slice (on slice run 4)
-------------------------------------

Started from the slice's run 4 final database (the frozen revision's), whose setup at 1250 ps
is -45.4 ps, all of it the closed-select registers into the mask accumulator's buffer
(``u_mask_acc/closed_select[1]`` to ``u_mask_acc/buffer_bits[5]``). The round's settings: setup
margin 20 ps, hold margin 10 ps, slew margin 20 %, utilization at most 52 %, four routing
threads, and ``issue_ready`` repaired against a 51.2 % input budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (frozen)
     - After the round
   * - WNS, slow (ps)
     - -45.4
     - +16.1 (sign-off +16.1)
   * - TNS, slow (ps)
     - -1,816.6
     - 0
   * - hold WNS, fast (ps)
     - +10.5
     - +10.3 (sign-off +10.6)
   * - cells touched
     - 
     - 58 of 26,611 (0.22 %): 3 added, 0 removed, 55 resized (33 of them threshold swaps), 0 moved
   * - nets routed again
     - 
     - 1,909: 138 of the changed cells, and the kept nets on M2 pin shapes and marked nets
   * - cell area (um2)
     - 3,672.18
     - 3,672.98
   * - utilization
     - 51.84 %
     - 51.84 %
   * - SLVT share
     - 1.10 %
     - 1.22 %
   * - leakage at SS, standard cells (uW)
     - 217.7
     - 219.8
   * - slew and capacitance misses (flow's count)
     - 14 and 2
     - 6 and 0

Its worst path after the round is still the closed-select family, at +16.1 ps. The detailed
route took 70 minutes at four threads (no marker left). ``signoff run
signoff/sched_slice_800.toml`` passed slack at all three corners in both modes (setup +16.1 ps at
SS, hold +10.6 ps at FF), frozen (ports, logic, clock tree, pins, pin order and outline kept),
equivalence, clocks, IR and power, and failed electrical on 6 pins (worst
``u_mask_acc/hold985/A``, 476 ps at SS): the same mask SRAM write-data nets as the frozen
revision's, whose slew the round's repair_design took from 970 ps down by resizing their drivers,
but whose routes it can't shorten.

Round 1 of the top (on top run 5, with the slice's round 1 views)
-----------------------------------------------------------------

Started from the top's run 5 final database, timed with the views written from the slice's round
1 (each corner in a session of its own; the slice's LEF came out byte for byte as the frozen
one). At 1250 ps the frozen top misses setup by 16.4 ps, worst from ``u_slice3/draining`` through
the register block into ``u_sequencer/current_time[16]``. Settings: setup margin 20 ps, hold
margin 10 ps, slew margin 20 %, no utilization bound of its own, eight routing threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (frozen)
     - After the round
   * - WNS, slow (ps)
     - -16.4
     - +19.6 (sign-off +19.6)
   * - TNS, slow (ps)
     - -174.7
     - 0
   * - hold WNS, fast (ps)
     - +14.0
     - +13.3 (sign-off +13.3)
   * - cells touched
     - 
     - 10 of 24,144 (0.04 %): 0 added, 0 removed, 10 resized (8 of them threshold swaps), 0 moved
   * - nets routed again
     - 
     - 1,636: 29 of the changed cells, and the kept nets on M2 pin shapes and marked nets
   * - cell area (um2)
     - 3,413.12
     - 3,413.15
   * - utilization of the top's region
     - 79.80 %
     - 79.80 %
   * - SLVT share (top; chip)
     - 0.60 %; 1.01 %
     - 0.63 %; 1.11 %
   * - leakage at SS, the top's own standard cells (uW)
     - 184.7
     - 185.0

The detailed route took 28 minutes at eight threads and left no marker. ``make eco800-count``
passes on both levels (0.22 % and 0.04 % of instances touched, slice utilization 51.84 %, SLVT
1.22 % in the slice and 1.11 % over the chip).

``signoff run signoff/sched_top_800.toml`` on the round's database passed slack at all three
corners in both modes (setup +19.6 ps at SS, hold +13.3 ps at FF, +21.3 ps at TT), frozen,
equivalence, clocks (skew 29.1 ps, clock slew 44.9 ps), IR (0.66 %), DRC, LVS and gate-level
simulation, and leaves levels open, since the slice's round ends OPEN. Its first run read the
slice's report while the slice's run was being made again (levels failed). Its second, started by
hand without ``YOSYS_MAX_THREADS=1`` (which make sets), failed mutants because the run with no
mutant on failed the bench's register test on Yosys's reading of the RTL (a read returned 0),
the Yosys thread-pool fault that the Makefile's setting is there for. The third run, with the setting, passed 30 checks, mutants among them, and ended
SIGNOFF OPEN on levels alone. The figures in runs/signoff.csv were recorded from the second run,
whose timing, power and size figures the third repeats.

Flat timing of the revision (``make own-checks-800``) passes setup at 1250 ps by 0.1 ps and
misses the same two items as the frozen revision: the spread at slow (101.4 ps; 77.7 ps at fast)
and hold at fast (-5.5 ps on 3 of slice 1's ``act_out_group`` paths into the router). Scan shift
on the round's netlists, four-state, SLVT, utilization, channels and the touched-instance count
pass.

Round 1 of the top on top run 7
-------------------------------

The frozen top was built again (runs 6 and 7 in ``runs/top_route.rst``), so the top's round ran
again by ``make top-800`` on run 7's final database, with the views written from the slice's
round 1 by the new view script (without output loads, output pin capacitance 0; the slice's LEF
again came out as the frozen one). The settings are those of the round above. At 1250 ps the
frozen top missed setup by 11.9 ps (TNS -14.0 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (frozen, run 7)
     - After the round
   * - WNS, slow (ps)
     - -11.9
     - +20.1
   * - TNS, slow (ps)
     - -14.0
     - 0
   * - hold WNS, fast (ps)
     - +14.3
     - +14.5
   * - cells touched
     - 
     - 4 of 24,234: 3 buffers added by the electrical repair, 1 threshold swap
   * - nets routed again
     - 
     - 1,616: 7 of the changed cells, and the kept nets on M2 pin shapes and marked nets
   * - cell area (um2)
     - 3,422.42
     - 3,422.64
   * - utilization of the top's region
     - 79.81 %
     - 79.81 %
   * - SLVT share (top)
     - 0.57 %
     - 0.58 %
   * - leakage at SS, the top's own standard cells (uW)
     - 184.6
     - 184.7

The detailed route took 30 minutes at eight threads and left no marker. ``signoff run
signoff/sched_top_800.toml`` on the round's database (run by hand with ``YOSYS_MAX_THREADS=1``)
passed 29 checks: slack at all three corners in both modes (setup +16.8 ps at SS, hold +12.5 ps
at SS, +14.5 ps at FF, +18.3 ps at TT), frozen, equivalence, electrical, clocks (clock slew
41.7 ps), IR (0.66 %), DRC, LVS, mutants and gate-level simulation. It ended SIGNOFF OPEN on
levels alone, since the slice's round is OPEN. Its figures are recorded in runs/signoff.csv.

``make eco800-count`` passes on both levels (the slice's 58 cells, 0.22 %; the top's 4 cells,
0.02 %; slice utilization 51.84 %, SLVT 1.22 % in the slice, 0.58 % in the top and 1.10 % over
the chip). ``make own-checks-800`` passes scan shift, four-state, SLVT, utilization, channels and
the count, and the spread across the hierarchy (87.8 ps at slow, 67.4 ps at fast) and flat hold
(+10.6 ps at fast, +10.9 ps in shift mode), and fails flat setup: -41.4 ps on 45 endpoints at
1250 ps, 44 of them from slice 0's ``draining`` register through the top's register block into
``u_sequencer/current_time``. The top alone read those paths at +20.1 ps or better. The slice's
views of this round had their output pins' capacitance written as 0 (the view script of commit
6e46017), and the output arcs' tables drive only the table's load, not the 15.6 fF of wire inside
slice 0 from the inverter to the ``draining`` pin: the view gave the pin 617.8 ps, where flat
timing has the inverter's own output at 641.5 ps, and 16.5 ps of transition where flat timing has
105 ps, so that at the output of the top's first buffer after the pin the view was 66 ps early. With the capacitance kept (commit 02f485c), the top alone reads the worst path at
-34.3 ps on the same databases, so the round would see and repair it; the round has not run again
on such views.

Round 1 of the slice on slice run 6
-----------------------------------

The frozen slice was built again to run 6 (``runs/slice_route.rst``), so the slice's round ran
again by ``make slice-800 slice-800-abstract`` on run 6's final database, with the settings of
the first round. At 1250 ps the frozen slice missed setup by 37.4 ps (TNS -1,759.1 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (frozen, run 6)
     - After the round
   * - WNS, slow (ps)
     - -37.4
     - +20.1 repaired, +4.7 extracted after its route (sign-off +4.7)
   * - TNS, slow (ps)
     - -1,759.1
     - 0
   * - hold WNS, fast (ps)
     - +10.1
     - +10.1 (sign-off +11.1)
   * - cells touched (``scripts/eco_count.tcl``)
     - 
     - 59 of 26,608 (0.22 %): 7 added, 0 removed, 52 resized (26 threshold swaps), 0 moved
   * - nets routed again
     - 
     - 1,903: 132 of the 59 changed cells, and the kept nets on M2 pin shapes and marked nets
   * - cell area (um2)
     - 3,672.63
     - 3,673.17
   * - utilization
     - 51.84 %
     - 51.84 %
   * - SLVT share
     - 1.07 %
     - 1.19 %
   * - slew and capacitance misses (flow's count)
     - 0 and 0
     - 0 and 0
   * - sign-off ``frozen`` figures (release 1.0 run)
     - 
     - 7 cells added, 0 removed, 52 resized, 14 moved; 1,190 nets rerouted

The ``frozen`` check counts a resized cell as moved too where the legalizer shifted its origin: its
start and final DEF (read for this record) show that the 14 moved cells are all among the 52 resized
ones (shifted by up to nine sites along the row, two of them by one row), so the touched cells are
still the 59 of ``scripts/eco_count.tcl``, which counts a cell once. The round destroyed and routed
again the wires of 1,903 nets; how the check counts its 1,190 rerouted nets was not read.

The round's route took 63 minutes at four threads and left no marker. The route took back
15.4 ps of the repaired setup (the 20 ps margin allows for it); the worst path is still the
closed-select family (``u_mask_acc/closed_select[12]`` to ``buffer_bits[147]``). Leakage was not
measured on this round.

The first ``signoff run signoff/sched_slice_800.toml`` read the GDS of the round on slice run 4:
``make`` had not streamed the new one, since the rule for the final DEF had no recipe and make
kept its old date within the run (43,693 wires missing, LVS and DRC failed). The rule has an
empty recipe now, in both flows. With the GDS streamed again and the electrical pending row
removed (nothing failed under it), the run gave **SIGNOFF PASS** on ``sched_slice_800``: 29
checks, among them setup +4.7 ps at SS, hold +11.1 ps at FF, electrical with no pin over (worst
314.3 ps against 320), frozen (ports, logic, clock tree, pins, pin order and outline unchanged),
equivalence, clock slew 47.1 ps, skew 74.4 ps, IR 0.97 %, DRC, LVS and mutants. Its figures are
in runs/signoff.csv.

Round 1 of the top on top run 9
-------------------------------

The frozen top was built again to run 9 (``runs/top_route.rst``), so the top's round ran again by
``make top-800`` on run 9's final database, with the views written from the slice's round on
slice run 6 by the current view script (output pins' capacitance kept, one corner a session; the
slice's LEF again came out as the frozen one). The settings are those of the rounds above. At
1250 ps the frozen top missed setup by 17.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (frozen, run 9)
     - After the round
   * - WNS, slow (ps)
     - -17.7
     - +21.3 repaired, +20.9 extracted after its route (sign-off +19.3)
   * - TNS, slow (ps)
     - -17.7
     - 0
   * - hold WNS, fast (ps)
     - +11.8
     - +11.9 (sign-off +11.9)
   * - cells touched (``scripts/eco_count.tcl``)
     - 
     - 16 of 24,227 (0.07 %): 1 added (a hold buffer at the period-table SRAM's ``addr_in[2]``),
       0 removed, 15 resized (12 threshold swaps), 0 moved
   * - nets routed again
     - 
     - 1,635: 28 of the changed cells, and the kept nets on M2 pin shapes and marked nets
   * - cell area (um2)
     - 3,421.87
     - 3,421.98
   * - utilization of the top's region
     - 79.81 %
     - 79.81 %
   * - SLVT share (top)
     - 0.59 %
     - 0.65 %
   * - sign-off ``frozen`` figures (release 1.0 run)
     - 
     - 1 cell added, 0 removed, 15 resized, 3 moved; 858 nets rerouted

As at the slice, the ``frozen`` check's 3 moved cells are resized ones whose origin the legalizer
shifted (``hold2067``, ``port_buffer_555`` and ``u_edge_ctrl/_1842_``, read from its start and
final DEF), so the touched cells are the 16 that ``scripts/eco_count.tcl`` counts.

The round's route took 34 minutes at eight threads and left no marker. ``signoff run
signoff/sched_top_800.toml -j 6 --record`` (by hand, ``YOSYS_MAX_THREADS=1``) gave **SIGNOFF
PASS** on ``sched_top_800``: 30 checks, among them setup +19.3 ps at SS (``scan_in[24]`` into
slice 3), hold +11.9 ps at FF, frozen (ports, logic, clock tree, pins, pin order and outline
unchanged), equivalence, electrical, clock slew 34.2 ps, skew 28.4 ps, IR 0.66 %, DRC, LVS,
levels (the slice round's run says PASS) and mutants. The mutants check passed at 30 of 30 and
19 of 20 control mutants: survivor 108, ``last_taken`` stuck at 1 in ``~list_open |
last_taken`` (``rtl/sched_compactor.sv`` line 35, slice 3's ``scan_start``), which lets a
closed list start its scan while the previous list's last beat is still untaken. The top's bench
held such a list only in slice 0. Its ``drain`` test now ends with slice 3 holding its open
list's last beats (``READY_UNTIL`` down to one beat a lane) until a second list has closed
behind it, then releasing both. With that test, ``signoff run`` on both top configurations ran
again in full (by hand, ``-j 6 --record``): ``sched_top_800`` SIGNOFF PASS with 30 of 30 and 20
of 20 mutants caught, and ``sched_top`` SIGNOFF PASS with 30 of 30 and 20 of 20, every other
figure as before (setup +19.3 and +5.6 ps, hold +11.9 and +12.3 ps, coverage 99.2 % of lines and
98.4 % of branches). The figures are in runs/signoff.csv.

``make own-checks-800`` passed every check: flat setup +2.8 ps at slow and flat hold +5.4 ps at
fast in both modes (+721.8 ps of shift setup), the spread across the hierarchy 85.9 ps at slow
and 74.8 ps at fast, scan shift on all chains, four-state on the final netlists, SLVT 1.19 % in
the slice, 0.65 % in the top and 1.09 % over the chip, slice utilization 51.84 %, channels, and
the touched count (slice 0.22 %, top 0.07 %). The flat setup miss of the round on top run 7
(-41.4 ps) is gone: this round read the slices' output pins with their wire, and the worst flat
path is now ``scan_in[24]`` into slice 3's mask accumulator (``buffer_bits[397]``), so every
path from slice 0's ``draining`` register has at least +2.8 ps.

Round 1 of the top on top run 10
--------------------------------

The top's round ran by ``make eco800`` (flow of commit 15043ac) on top run 10, the top built
from an empty folder on the rebuilt slice run 6, beside other runs at the lowest priority; the
slice's round on the rebuilt slice run 6 is the round above, repeated (26,615 cells, the
``signoff run`` figures below equal to release 1.0's).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - start, 1.25 ns
     - 24,710
     - -2.2
     - -3.6
     - +10.7
   * - repaired
     - 24,712
     - +21.1
     - 0
     - +10.7
   * - final, extracted
     - 24,712
     - +20.7
     - 0
     - +11.0

The round changed 17 cells (2 added, 15 resized, 5 of them threshold swaps: 0.07 % of 24,710)
and routed 1,641 nets again (33 of the changed cells' nets, 1,608 kept nets on M2 pin shapes
and the marked ones) in 62 min at eight threads, with other runs beside it, leaving no marker.

By ``make signoff``'s step rules in the working build (``--release``): ``sched_slice_800``
SIGNOFF PASS (30 checks; setup +4.7 ps, hold +11.1 ps) and ``sched_top_800`` SIGNOFF PASS (31
checks; setup +18.9 ps, hold +11.0 ps; frozen, levels, equivalence, mutants, DRC and LVS among
them; the ``record`` check within 2 % of runs/signoff.csv at 18 of 18 items). ``make
own-checks-800`` passed every check but ``view-check-top``: flat setup +9.9 ps at slow and flat
hold +8.7 ps at fast in both modes, spread 85.9 ps at slow and 72.0 ps at fast, scan shift,
four-state on the final netlists, SLVT (slice 1.19 %, top 0.91 %, chip 1.14 %), utilization,
channels, ``view-check`` on the slice round (at most 0.9 ps), and the touched count (slice 0.22
%, top 0.07 %). ``view-check-top`` failed at the resets (the views' setup value 509.3 ps under
the round's own requirement at ``core_rst_n``, and no fall arc) and at one clock-to-output arc
(1.1 ps at ``esync_out_edge[6]``, typical). With the views of commit ccfcba6 it passes at every
corner (at most 0.6 ps).

Round 1 of the top on top run 11
--------------------------------

The top's round ran by ``make eco800`` (flow of commit 6d2d0ee) on top run 11 in the working
build, at lower priority beside the release run; the slice's round is the one on slice run 6
above, whose database and views were already in the build and were not made again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - start, 1.25 ns
     - 24,710
     - -2.1
     - -2.1
     - +10.7
   * - repaired
     - 24,712
     - +21.2
     - 0
     - +10.7
   * - final, extracted
     - 24,712
     - +20.0
     - 0
     - +11.0

The round changed 14 cells (2 added, 12 resized, 5 of them threshold swaps: 0.06 % of 24,710)
and routed 1,637 nets again (29 of the changed cells' nets and 1,608 kept nets on M2 pin
shapes) in a stage of 55.9 min at eight threads, leaving no marker.

``signoff run signoff/sched_top_800.toml -D eco_build=build -D frozen_build=build -j 8`` (by
hand, in a folder of its own) gave **SIGNOFF PASS** on ``sched_top_800``: 31 checks, setup
+18.7 ps, hold +11.0 ps, frozen, levels, equivalence, mutants, DRC and LVS among them, and the
``record`` check within 2 % of runs/signoff.csv at 18 of 18 items. ``make own-checks-800``
passed every check: flat setup +9.9 ps at slow and flat hold +8.7 ps at fast in both modes,
spread 85.9 ps at slow and 72.0 ps at fast, scan shift (8 and 40 chains), four-state on the
final netlists, SLVT (slice 1.19 %, top 0.91 %, chip 1.14 %), utilization, channels,
``view-check`` and ``view-check-top`` at every corner (at most 0.9 ps), and the touched count
(slice 0.22 %, top 0.06 %).

Round 1 of the top on top run 13
--------------------------------

Top run 13 is the top with the repaired RTL (``runs/top_route.rst``). Its round first ran in the
``make signoff`` of commit 8423879 and stopped after 62 s, in the hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 1 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   9.687 |   0.000 | u_sequencer/new_time[0]$_DFFE_PP_/SI
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_sequencer/current_time\[21\]$_SDFFE_PN0P_/QN'.

Run 13's worst hold path at the fast corner, +9.7 ps, is the scan stitch from
``u_sequencer/current_time[21]`` into the scan input of ``u_sequencer/new_time[0]``, under the
round's 10 ps hold margin; earlier rounds started above it. The round keeps every cell on a clock
net, so that register was kept, and the resizer refused a buffer in front of its pin. In a
session on the same database (the round's script up to its hold repair), the stitch net held the
driver, a buffer that the round's ``repair_design`` had just put in (not kept) and the kept scan
input; with the round's sequential cells and macros released for the hold repair alone, it put
in one hold buffer and the path went to +14.1 ps. So ``flow/lib/eco_round.tcl`` now releases
them for the hold repair and keeps them again after it; the clock nets and the tree's buffers
and gates stay kept, and the round's check still fails any clock cell that changed (none did).
The script is an input of both levels' rounds, so both ran again by ``make eco800`` (commit
5ae28d7) in the working build, whose frozen databases came from the empty-folder build of
8423879.

The slice's round came out as before (slice run 6's round above: 26,615 cells, final setup +4.7
ps, hold +10.1 ps; its hold repair found nothing under the margin, so the release changed
nothing there): 59 of 26,608 cells touched, 1,903 nets routed again, 71.3 min at four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - start, 1.25 ns
     - 24,638
     - -34.4
     - -463.4
     - +9.7
   * - repaired
     - 24,646
     - +20.0
     - 0
     - +14.1
   * - final, extracted
     - 24,646
     - +20.8
     - 0
     - +14.1

The worst start path is the clock gate enable ``u_sequencer/g_root[23].u_low_gate.u_icg/ENA``.
``repair_design`` put in 7 buffers on 45 nets over the slew margin, the setup repair resized 31
cells (10 up, 21 by threshold), and the hold repair put in the one buffer:

.. code-block:: text

   eco: 37 cells changed, 74 of their nets, 1628 nets on M2 pin shapes and the marked nets routed again, 1702 in all
   PASS touched instances sched_top: 37 of 24638 cells (0.15 %): 8 added, 0 removed, 29 resized (18 threshold swaps), 0 moved, at most 4 %

The stage took 41.6 min at eight threads and its route left no marker; the final stage's
report has no slew or capacitance pin over. In the ``make signoff`` of commit e69bc7c (``runs/rebuild.rst``),
``signoff run signoff/sched_top_800.toml --release -j 8`` gave **SIGNOFF PASS** on
``sched_top_800``: 31 checks, setup +16.3 ps at SS (``esync_in_edge[4]`` into the period-table
SRAM's address), hold +14.1 ps at FF (the scan stitch from ``u_sequencer/current_time[11]`` into
``current_time[8]``, in both modes), frozen (ports, logic, clock tree, pins, pin order and
outline: 0 changes each), levels, equivalence, mutants, DRC and LVS among them, and ``record``
at 18 of 18 items against the figures recorded for the round on top run 10 (its
``excepted_endpoints`` renewed to 384 before, as for the frozen top). ``sched_slice_800`` gave
SIGNOFF PASS as before (30 checks, setup +4.7 ps, hold +11.1 ps). ``make own-checks-800``
passed: flat setup +9.9 ps at slow, flat hold +11.1 ps (func) and +12.1 ps (shift) at fast,
spread 85.6 ps at slow and 76.7 ps at fast over 17,493 clock pins, scan shift (8 and 40
chains), four-state on the final netlists, SLVT (slice 1.19 %, top 0.91 %, chip 1.14 %),
``view-check`` and ``view-check-top`` at every corner (at most 0.9 ps), and the touched count
(slice 0.22 %, top 0.15 %).

Rebuild from an empty build folder
==================================

The build folder of release 1.0 was gone on the host of 2026-12-27, so the slice was built again
from an empty folder with the flow of commit 1096854 (``make slice-route``, then ``make
slice-abstract slice-gds``). The host is an AMD EPYC of family 26 with AVX-512, 15 cores and
48 GB. These notes record what that build gave, why it left slice run 6, and the first changes
towards release 1.0.1.

A stage does not repeat across hosts
------------------------------------

The first build followed slice run 6 through placement and then left it:

.. list-table::
   :header-rows: 1

   * - Stage
     - This host, as built
     - This host, glibc's AVX-512 routines masked
     - Slice run 6 and the earlier rebuild
   * - placement
     - 22,954 cells, +4.42 ps
     - 22,954 cells, +4.42 ps
     - 22,954 cells, +4.42 ps
   * - clock tree
     - 25,981 cells, +2.47 ps, hold +8.35 ps
     - 25,981 cells, +2.26 ps, hold +8.35 ps
     - 25,981 cells, +2.26 ps
   * - global route
     - 26,375 cells, -106.29 ps, hold -34.23 ps
     - 26,383 cells, -41.80 ps, hold -7.52 ps
     - 26,383 cells, -41.80 ps, hold -7.52 ps
   * - ECO stage
     - 271 cells changed, 2,266 nets routed again
     - 245 cells changed, 2,208 nets routed again
     - 245 cells changed, 2,208 nets routed again
   * - ECO stage, repaired
     - 26,617 cells, +14.80 ps, hold +12.00 ps
     - 26,608 cells, +15.09 ps, hold +12.01 ps
     - 26,608 cells, +15.09 ps, hold +12.01 ps
   * - final
     - 26,617 cells, -6.14 ps, hold +11.28 ps
     - 26,608 cells, +12.59 ps, hold +10.15 ps
     - 26,608 cells, +12.59 ps, hold +10.15 ps

Setup and hold are the stage reports' figures at the slow and fast corners. The build as first
made ends 6.1 ps short at the slow corner (``u_mask_acc/closed_select[1]`` through the compactor
to ``u_mask_acc/buffer_bits[5]``), so it is a layout of its own and is not taken further.

On one host every stage repeated. Each pair below started from one database copied into two
folders, at the pinned thread counts, and the results were compared as SHA-256 checksums of a DEF
written from each database (``make stage-checksums`` writes the same for a whole build):

.. list-table::
   :header-rows: 1

   * - Stage
     - Runs
     - DEF checksum (first 16 digits)
   * - slice clock tree, from ``3_place.odb``
     - make and one more
     - ``dbbd359bc47d22af`` both
   * - slice global route, from ``4_cts.odb``
     - make and one more
     - ``a71ec7fc3618b18c`` both
   * - top global route, from ``4_cts.odb`` (on the views of the slice above)
     - make and two more, run side by side
     - ``4d341156a2e0f084`` all three
   * - top global route with the mask, on the masked slice's views
     - make and one more
     - ``209b5876fb36b7ea`` both

The two extra runs of the top's stage ran a copy of ``global_route.tcl`` that printed, after each
command, a checksum of every instance (name, master, place, orientation), of every net's
connections, and the worst setup and hold. All 28 lines matched between the two runs, the hold
repairs' 213 and 11 buffers included.

Across hosts the stage did not repeat, and the cause is glibc. glibc picks its string and maths
routines when a program starts, by the host's instruction set; ``GLIBC_TUNABLES`` can mask
features from that choice. The slice's clock tree stage from the same ``3_place.odb``:

.. list-table::
   :header-rows: 1

   * - glibc routines
     - DEF checksum
     - Setup (ps, slow)
   * - as the host gives (AVX-512)
     - ``dbbd359bc47d22af``
     - +2.47
   * - AVX-512 masked
     - ``23aa2f00a5ffd26a``
     - +2.26
   * - AVX-512, AVX2 and FMA masked
     - ``23aa2f00a5ffd26a``
     - +2.26

With AVX-512 masked the stage gives slice run 6's figure, and the whole masked rebuild then
repeated run 6 at every stage to its final database (table above). ``signoff run
signoff/sched_slice.toml -j 4`` on it, by hand with make's settings (``YOSYS_MAX_THREADS=1`` and
the mask), gave SIGNOFF PASS with 29 checks, setup +12.6 ps and hold +10.9 ps, and its ``record``
check found all 15 figures equal to run 6's in runs/signoff.csv (12.6 min). The earlier hosts that built run 6 and the
earlier rebuild evidently took the routines without AVX-512. Which glibc routine changes the
result was not found; ``libm`` has no AVX-512 code, so it is among the routines of ``libc``.

Every tool run from make now has ``GLIBC_TUNABLES`` set to mask AVX-512, AVX2 and FMA, so that a
host of any of these kinds takes the same routines, and every stage stamp holds the setting, so
that a change of it rebuilds every stage (Makefile, flow/flow.mk). The sign-off command runs with
it too. The earlier records of the top's global route not repeating (run 7 against run 6, and the
rebuild against run 9) are consistent with hosts that differ in AVX-512, but those runs were not
repeated on those hosts.

Where the ECO route's time goes
-------------------------------

The slice's ECO stage of the first build changed 271 cells and took 2,266 nets off for its route,
1,721 of them kept nets on M2 pin shapes across a gcell line. Its detailed route took 56 min 22 s
on eight threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Kind
     - Markers after
     - Minutes
   * - 0
     - incremental, whole die
     - 6,821
     - 12.3
   * - 1
     - incremental, whole die
     - 1,148
     - 12.9
   * - 2
     - incremental, whole die
     - 937
     - 9.0
   * - 3
     - markers, whole die
     - 45
     - 7.7
   * - 4, 5
     - guide tiles
     - 10, 10
     - 2.3, 2.4
   * - 6
     - stubborn tiles
     - 0
     - 9.8

The router treats a database that already has wires as incremental and runs its first three
iterations over every worker of the die in a mode that keeps the existing wires. Two probes, each
from the same routed database on four threads beside other runs, took 19 ordinary nets off and
changed no cell:

- With pin access as usual, iteration 0 took 20.5 min and left 628 markers (478 M2 metal
  spacing, 81 M1 metal spacing), iteration 1 19.1 min and 557 markers.
- With ``-no_pin_access`` (the access points stored in the database), iteration 0 left the same
  628 markers.

So the three whole-die passes cost about the same whatever the ECO changes, and they cannot take
up a kept wire, so markers on kept wires stay through them. The router's own check
(``drt::check_drc``) on the routed database, which its route had left with no marker, finds 315
markers when the database is read back (198 end-of-line keep-out, 40 corner spacing, 35 metal
spacing, 24 end-of-line spacing, 18 minimum width); the ECO route starts with these as well. The
probes were stopped after their second iteration.

A route schedule of the stage's own was tried on the same ECO stage (``detailed_route
-single_step_dr`` and ``drt::step_dr``): the router's first pass, then straight to its marker
passes, which can take up kept wires. The first pass gave the same 6,821 markers in 10.9 min, but
the first marker pass took 16.4 min and left 3,176 markers, where the router's own second
incremental pass takes 12.9 min and leaves 1,148. The incremental passes do clear the new nets'
markers, so the trial was stopped and the schedule left as it is.

The same ECO stage without the kept nets on M2 pin shapes took 545 nets off instead of 2,266 and
stopped in the route's second iteration, as the stage's comment says it would:

.. code-block:: text

   [ERROR DRT-1231] Pin u_issue_queue/g_lane\[3\].entries\[176\]$_DFF_P_/SE does not have access point

So those nets stay in the route. Nothing in the ECO stage has changed yet.

Timing views against the level's own timing
-------------------------------------------

``make view-check`` on the slice of the first build (its own ``final.odb`` and SPEF), worst
optimism of the view against the block at each corner (slow, typical, fast), over input
transitions of 0 to 60 ps, clock transitions of 0 to 40 ps and outside loads of 2, 8 and 20 fF.
The same check on the masked rebuild (slice run 6 again) passed every class at every corner, at
most 0.9 ps optimistic (clock to output, latest, ``cfg_rdata[14]`` at 20 fF, slow).

.. list-table::
   :header-rows: 1

   * - Arcs
     - Views of the former kind (ps)
     - Views of commit f701b64 (ps)
   * - setup, 578
     - 50.8, 41.9, 34.0 (``cfg_valid`` at 60 ps)
     - 0.3, 0.3, 0.2
   * - hold, 578
     - 33.7, 24.9, 19.8
     - 0.4, 0.5, 0.4
   * - clock to output, latest, 410
     - 66.8, 69.8, 71.3 (``cfg_rdata[16]`` at 20 fF)
     - 1.0, 0.8, 0.5
   * - clock to output, earliest, 410
     - 28.8, 19.2, 13.6 (``pick`` at 2 fF)
     - 0.8, 0.5, 0.3
   * - pins
     - VDD and VSS as signal inputs
     - 501 alike

The check fails above 1.0 ps.

The views repeat. The fast view of the masked rebuild, written by make on four threads, by make
again after a change that set the session to one thread, and by make with the session on one
thread from its start, is the same file each time (SHA-256 ``55a00ff1d4ae3ce3...``), so the
thread count does not change it. A first comparison had seemed to show two four-thread sessions
writing clock-to-output values apart in the fifth decimal; its second session ran by hand
without make's ``CORE_PERIOD_PS``, so at the constraints' default of 1250 ps, and the one-thread
change of commit 0a56a02 that it led to is taken back.

Stage times
-----------

Both builds ran with the flow's pinned threads and other runs beside them (probes, runs of
the view check, CI), so the figures are upper bounds for a machine to itself. Minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - First build
     - Masked rebuild
   * - synthesis, floorplan, placement
     - 3
     - 2
   * - clock tree
     - 2
     - 1.4
   * - global route
     - 12
     - 5.0
   * - detailed route (8 threads)
     - 56
     - 40.5
   * - ECO stage (its route on 8 threads)
     - 60 (56)
     - 39.5 (37.7)
   * - hold stage, final stage
     - 3
     - 2.2
   * - views (one corner a session, one after another)
     - 3
     - 5.7
   * - slice, from an empty folder to its views and GDS
     - 138
     - 96.5

The masked rebuild's times come from ``build/stage_times.log``, to which every tool run that make
starts now adds its wall time.

``make signoff`` from an empty build folder (commit 15043ac)
------------------------------------------------------------

``make signoff`` ran once on a fresh clone of commit 15043ac with an empty build folder, from
13:20 UTC on 2026-12-27, on the host above (AMD EPYC, 15 cores, 48 GB, with 24 GB of swap added
for the run). The working build of the same flow finished its top and both rounds beside it at
the lowest priority (``nice -n 19``), with its own sign-off runs; the two builds shared the
cores, so the times below are upper bounds for a machine to itself.

It is not release 1.0.1:

- Both 800 MHz steps stopped at once: ``No rule to make target
  'build/sched_slice/reports/5_route_drc.rpt', needed by 'build/sched_slice_800/7_eco1.stamp'``
  (and the same for the top). That report is written by the detailed-route stage, and make
  had no rule for it, so from an empty folder it could not plan either round; in the working
  build the file already existed. Commit 564ecc3 gives it an empty rule behind the stage's
  database; a dry run of ``make eco800`` on an empty folder then plans all 51 tool runs. The
  frozen revision's steps went on (``make -k``). The two rounds were then built in the same
  build folder by ``make slice-800`` and ``make top-800`` with that commit's make rules (the
  running ``make signoff`` kept the rules it had read), each once its inputs existed.
- Its own checks failed (``own-checks``, status 2): ``flat-timing`` (setup at the slow corner
  -1.8 ps, one endpoint; see top run 10 in ``runs/top_route.rst``) and ``view-check-top``
  (the resets' setup values and one clock-to-output arc; fixed by commit ccfcba6).

It ended after 260 min (13:20:01 to 17:40:04 UTC) with exit status 2. Its sign-off runs gave
``sched_slice`` SIGNOFF PASS (28 checks; setup +12.6 ps, hold +10.9 ps, as release 1.0) and
``sched_top`` SIGNOFF PASS (29 checks; setup +1.2 ps, hold +11.1 ps), each with its ``record``
check passed. The ``lock`` check was not applicable in them: the clone lay in a folder beside
which no locked limits stand, so a release run must be made from a checkout where they do (the
working build's runs of the same configurations compared the lock and passed it).

Every other own check of the frozen revision passed in it: scan shift (8 slice and 40 top
chains), four-state on the RTL, synthesized and final netlists, flat hold (+8.8 ps at fast in
both modes), the spread (86.2 ps at slow, 71.8 ps at fast), SLVT (slice 1.07 %, top 0.89 %, chip
1.04 %), utilization 51.84 %, channels, the floorplan check, ``view-check`` on the slice (at most
0.9 ps) and every selftest failing on its bad input.

Where the ECO route's time goes
-------------------------------

Each detailed-route iteration, as its log gives it (wall minutes, then the markers it left), in
the working build of the same flow (the slice's ECO stage at normal priority in the masked
rebuild above, the top's stages and rounds beside the empty-folder run at the lowest priority,
so their times are longer than the machine alone gives):

.. list-table::
   :header-rows: 1

   * - Route
     - Nets routed
     - Iteration 0
     - Iteration 1
     - Iteration 2
     - Iteration 3
     - Later
   * - top, detailed route
     - every net
     - 8.2, 9,122
     - 13.8, 1,471
     - 9.3, 1,007
     - 5.0, 26
     - 1.4, 0
   * - top, ECO stage (458 cells changed)
     - 2,390
     - 17.4, 5,073
     - 22.4, 537
     - 10.4, 449
     - 9.4, 21
     - 8.0, 0
   * - slice, ECO stage (245 cells changed)
     - 2,208
     - 9.8, 5,942
     - 8.8, 983
     - 6.9, 825
     - 5.5, 50
     - 6.7, 0
   * - top, 800 MHz round (17 cells changed)
     - 1,641
     - 13.1, 4,173
     - 19.1, 359
     - 9.2, 273
     - 10.8, 5
     - 6.9, 0

The router runs its first three iterations in its incremental mode when the design holds wires
(as OpenROAD's source reads in ``FlexDR``: a rip-up-all iteration becomes incremental while the
iteration count is at most 2). In that mode every worker of the die is built and checked, and
only the nets without wires are routed. So the ECO stage pays three whole-die passes whatever it
changed, and each costs more than the same iteration of a full route; that each worker's load
and check of the routed wires in its box is what costs is read from the source, not measured. The 17-cell round cost as much as the 458-cell ECO stage. The 1,485 to 1,608
kept nets on M2 pin shapes (routed again to keep clear of DRT-1231) add to the nets, but not to
the whole-die passes. Nothing is changed yet. A cut must make the first passes visit only the
boxes that hold unrouted nets; fewer iterations would not cut the cost.

Stage times of that run
~~~~~~~~~~~~~~~~~~~~~~~

Wall minutes of each tool run, from the run's ``build/stage_times.log`` (``scripts/stage_time_table.sh``
lists them one by one), summed by stage. The working build's stages, sign-off runs and own checks ran beside it at a
lower priority (``nice`` 19, later 5), and CI once from 17:32, so these are upper bounds. The
slice's round was stopped for about 6 minutes to keep memory for the top's detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice
     - Top
   * - synthesis, floorplan, placement
     - 2.9
     - 3.2
   * - clock tree
     - 1.9
     - 3.6
   * - global route
     - 7.1
     - 5.4
   * - detailed route (8 threads)
     - 54.7
     - 42.5
   * - ECO stage (its route on 8 threads)
     - 44.5
     - 43.5
   * - hold stage, final stage, extraction
     - 3.2
     - 4.3
   * - views (one corner a session, side by side)
     - 3.1
     - 2.6
   * - ``signoff run --release``
     - 20.9
     - 36.5
   * - 800 MHz round (slice on 4 threads, top on 8) and its final stage
     - 81.5 (15:48 to 17:10)
     - 42.7 (17:19 to 18:02)

The frozen revision's critical path ran from 13:20 to the top's views at 17:03 (223 min) and to
the end of the top's sign-off run at 17:40 (260 min). With its rounds planned, the slice's round
would have run beside the top (it did), and the top's round from 17:03; at its 42.7 min and the
sign-off run of the round (26.9 min in the working build) the whole would have ended near
18:15, about 295 min. That is an estimate from this run's parts, not a measured run.

Stage checksums against the working build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make stage-checksums`` on each build folder, then ``scripts/compare_checksums.sh`` (``make
compare-checksums``), reference the working build, other the empty-folder run; the table is the
script's output (first 16 digits of each SHA-256). The working build's slice is the masked
rebuild of slice run 6 above; its top and rounds were built this day beside the empty-folder run.
Every stage of both levels and both rounds, and every final GDS, is the same file in both:

.. code-block:: text

   ==============================  ================  ================  =========
   File                            Reference         Other             Result
   ==============================  ================  ================  =========
   sched_slice/2_floorplan.odb     0df32086407b8954  0df32086407b8954  equal
   sched_slice/3_place.odb         424548b3c93f19ce  424548b3c93f19ce  equal
   sched_slice/4_cts.odb           23aa2f00a5ffd26a  23aa2f00a5ffd26a  equal
   sched_slice/5_eco.odb           7398bb7722bd3551  7398bb7722bd3551  equal
   sched_slice/5_global_route.odb  253204602082a82a  253204602082a82a  equal
   sched_slice/5_hold.odb          7398bb7722bd3551  7398bb7722bd3551  equal
   sched_slice/5_route.odb         d9f7e1e6f30bf5d1  d9f7e1e6f30bf5d1  equal
   sched_slice/final.odb           836b35eb653255df  836b35eb653255df  equal
   sched_slice_800/7_eco1.odb      99a20cd7b40c7969  99a20cd7b40c7969  equal
   sched_slice_800/final.odb       d62e31185330aff8  d62e31185330aff8  equal
   sched_top/2_floorplan.odb       d473ac136278ab34  d473ac136278ab34  equal
   sched_top/3_place.odb           f9233ea3ef9e6469  f9233ea3ef9e6469  equal
   sched_top/4_cts.odb             a9c3a0574f1d6647  a9c3a0574f1d6647  equal
   sched_top/5_eco.odb             537d1ce228432d28  537d1ce228432d28  equal
   sched_top/5_global_route.odb    209b5876fb36b7ea  209b5876fb36b7ea  equal
   sched_top/5_hold.odb            537d1ce228432d28  537d1ce228432d28  equal
   sched_top/5_route.odb           c9abffaf4ce2bfc5  c9abffaf4ce2bfc5  equal
   sched_top/final.odb             5c0c5ed5ece4ed92  5c0c5ed5ece4ed92  equal
   sched_top_800/7_eco1.odb        dc1881ac7bfdee18  dc1881ac7bfdee18  equal
   sched_top_800/final.odb         c52d497c79c0a6b9  c52d497c79c0a6b9  equal
   sched_slice/final.gds           0262541f7f016d63  0262541f7f016d63  equal
   sched_slice_800/final.gds       fdd36effafae060c  fdd36effafae060c  equal
   sched_top/final.gds             979d966a7c099137  979d966a7c099137  equal
   sched_top_800/final.gds         84b3829b5497a349  84b3829b5497a349  equal
   ==============================  ================  ================  =========

A probe: routing the changed nets alone
---------------------------------------

A probe outside the flow tried the method of routing an ECO's changed nets alone, on the top's
800 MHz round on top run 10 (17 cells changed). The round's own script was run up to its
detailed route, from a copy of run 10's final database, and changed the same 17 cells (its
instance list equal to the round's database). In a scratch session read from a DEF of that
point, every net to be kept was made a special net, its wires special wiring, so that the router
takes them as fixed; the router then routed the others, and their wiring was spliced back into
the round's DEF. Everything ran on four threads at the lowest priority beside other runs, so its
times are upper bounds:

.. list-table::
   :header-rows: 1

   * - Route
     - Nets routed
     - Detailed route, wall
     - Markers at the router's end
     - Markers, ``drt::check_drc`` on the result
     - Setup at slow / hold at fast, extracted (ps)
   * - the round as the flow runs it (its log)
     - 1,641 taken off, every net visited
     - about 59 min at eight threads
     - 0
     - 247
     - +20.71 / +10.99
   * - A: the round's 1,641 nets routed, the rest held
     - 1,641
     - 22.8 min
     - 10
     - 484
     - +19.26 / +10.13
   * - B: the 33 nets of the changed cells routed, the rest held (kept M2 pin nets too)
     - 33
     - 2.3 min
     - 0
     - 255
     - +18.21 / +10.40

The routed database that the round starts from reads 255 markers in ``drt::check_drc`` (the
router's own check; the router's route had left none). In probe B the held nets' wiring came
back entry for entry as in the input DEF, and five markers are new (corner spacing between a
changed net and a held one) where five of the input's are gone. In probe A all 249 new markers
pair a changed net with a held one (219 corner spacing, 23 end-of-line keep-out): the router
does not clear those against special wiring, which it may not move, and its last 26 iterations
left ten markers standing. Read from the database rather than a DEF, the router stopped on the
held nets' guides (DRT-0218), and with those cleared it crashed after 22.6 min (double free),
before writing anything. No antenna check, GDS or sign-off was run on either result.

So a route of the changed cells' own nets takes minutes rather than an hour, and the time of the
whole-die passes comes from the nets that the stage takes off besides them: the kept nets on M2
pin shapes across a gcell line, which the stage routes again so that the router cannot stop on a
kept wire's pin (DRT-1231). In probe B those nets stayed as routed, and no such stop occurred.
The flow does not use the method yet: its markers against held wiring need a repair pass, and
the stage's sign-off is to be shown on it.

``make signoff`` from an empty build folder (commit 6d2d0ee)
------------------------------------------------------------

``make signoff`` ran once on a fresh clone of commit 6d2d0ee with an empty build folder, in a
checkout beside which the locked limits stand, from 18:57:10 UTC on 2026-12-27, on the host
above. The working build finished top run 11 and its round beside it at lower priority (with
their sign-off runs), and top run 12 and short probes ran beside it later, so its times are upper
bounds for a machine to itself. It ended after 282 min 56 s (at 23:40:06 UTC) with exit status 0:
``signoff: every step passed``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/sched_slice.toml --release -j 3``
     - SIGNOFF PASS, 29 checks (lock among them); setup +12.6 ps, hold +10.9 ps, as release 1.0
   * - ``signoff run signoff/sched_top.toml --release -j 4``
     - SIGNOFF PASS, 30 checks (lock, levels, record among them); setup +14.4 ps, hold +14.2 ps
   * - ``signoff run signoff/sched_slice_800.toml --release -j 3``
     - SIGNOFF PASS, 30 checks (lock, frozen); setup +4.7 ps, hold +11.1 ps, as release 1.0
   * - ``signoff run signoff/sched_top_800.toml --release -j 8``
     - SIGNOFF PASS, 31 checks (lock, frozen, levels); setup +18.1 ps, hold +14.2 ps
   * - ``make own-checks``
     - pass: scan shift (8 and 40 chains), four-state, flat setup +3.3 ps at slow, flat hold
       +11.0 ps (func) and +12.1 ps (shift) at fast, spread 85.1 ps at slow and 74.1 ps at fast,
       SLVT (slice 1.07 %, top 0.90 %, chip 1.04 %), utilization 51.84 %, channels, floorplan,
       views of both levels (at most 0.9 ps), every selftest failing as it must
   * - ``make own-checks-800``
     - pass: flat setup +5.3 ps at slow, flat hold +11.1 ps at fast, spread 85.2 and 74.1 ps,
       SLVT (slice 1.19 %, top 0.91 %, chip 1.14 %), views, touched slice 0.22 % and top 0.03 %

Its critical path was the slice to its views (120 min: detailed route 51.1 min, ECO stage 51.6
min), then the top to its views (101 min: detailed route 39.5, ECO stage 44.0), the top's round
(35.7 min) and views, and the top round's sign-off (18.9 min). The slice's round (65.2 min on four
threads) and the frozen revision's sign-off runs and own checks ran beside the top. The whole
table of tool runs comes from ``build/stage_times.log`` by ``scripts/stage_time_table.sh``.

It is not release 1.0.1. The slice's results repeat the working build's (both final GDS of the
slice equal), but the top's do not: from the clock-tree stage on, the top is another layout than
the working build's top run 11 of the same commit.

.. list-table::
   :header-rows: 1

   * - Top stage
     - Empty-folder run: cells, setup WNS, hold WNS (ps)
     - Working build (run 11)
   * - placement
     - 21,740, +29.6, -30.2 (DEF equal)
     - 21,740, +29.6, -30.2
   * - clock tree
     - 23,981, +10.6, -0.7 (DEF differs in one register's orientation)
     - 23,981, +10.6, -0.7
   * - global route, repaired
     - 24,262, +1.7, +0.5
     - 24,256, +2.3, +2.6
   * - final, extracted
     - 24,727, +15.8, +14.2
     - 24,710, +6.1, +11.1

The two clock-tree databases differ in one line of their DEFs: ``u_sequencer/g_root[30].high_word[6]``
is placed ``FN`` in one and ``N`` in the other. Three probes found where:

- The clock-tree stage, run twice from the working build's placement with a DEF written just
  before its last command, ``optimize_mirroring``, and one just after: the DEFs before were
  equal, those after differed in that register, one run giving the working build's and the other
  the empty-folder run's. Two more runs with address randomization off (``setarch -R``) did the
  same.
- ``optimize_mirroring`` alone, in sessions that read a database saved just before it (three
  databases from three runs of the stage, eight sessions on one and four threads): one result,
  the empty-folder run's, every time.
- With ``optimize_mirroring`` moved to the start of the global-route stage (commit e190ee0), two
  runs of the top's clock-tree and global-route stages from the working build's placement gave
  the empty-folder run's global-route database (DEF equal), and one run of the slice's gave slice
  run 6's.

So the mirror step depends on some state of the session that ran the repairs before it, which a
DEF does not show and a database read afresh does not carry; which state it is has not been
found. The release run's own checksums against the working build's are in the table below.

``make stage-checksums`` in both build folders and ``make compare-checksums`` (the working build
of 6d2d0ee as reference, the empty-folder run as the other; it failed, as it must on a
difference), in SHA-256 prefixes of a DEF written from each stage database and of each GDS:

==============================  ================  ================  =========
File                            Reference         Other             Result
==============================  ================  ================  =========
sched_slice/2_floorplan.odb     0df32086407b8954  0df32086407b8954  equal
sched_slice/3_place.odb         424548b3c93f19ce  424548b3c93f19ce  equal
sched_slice/4_cts.odb           23aa2f00a5ffd26a  23aa2f00a5ffd26a  equal
sched_slice/5_eco.odb           7398bb7722bd3551  7398bb7722bd3551  equal
sched_slice/5_global_route.odb  253204602082a82a  253204602082a82a  equal
sched_slice/5_hold.odb          7398bb7722bd3551  7398bb7722bd3551  equal
sched_slice/5_route.odb         d9f7e1e6f30bf5d1  d9f7e1e6f30bf5d1  equal
sched_slice/final.odb           836b35eb653255df  836b35eb653255df  equal
sched_slice_800/7_eco1.odb      99a20cd7b40c7969  99a20cd7b40c7969  equal
sched_slice_800/final.odb       d62e31185330aff8  d62e31185330aff8  equal
sched_top/2_floorplan.odb       d473ac136278ab34  d473ac136278ab34  equal
sched_top/3_place.odb           f9233ea3ef9e6469  f9233ea3ef9e6469  equal
sched_top/4_cts.odb             a9c3a0574f1d6647  166cac3918d730a4  DIFFERENT
sched_top/5_eco.odb             d6e5ecbcba260747  46b7c37f19b683f9  DIFFERENT
sched_top/5_global_route.odb    209b5876fb36b7ea  a1fe299869822c5f  DIFFERENT
sched_top/5_hold.odb            d6e5ecbcba260747  46b7c37f19b683f9  DIFFERENT
sched_top/5_route.odb           c9abffaf4ce2bfc5  0626c7a72f20fdad  DIFFERENT
sched_top/final.odb             5c80ba1086cc07ad  f73f78c57ca6cfe7  DIFFERENT
sched_top_800/7_eco1.odb        452e99eea70754f7  aec21413e1a41d23  DIFFERENT
sched_top_800/final.odb         15593bae780960df  fcceef1420b995d5  DIFFERENT
sched_slice/final.gds           0262541f7f016d63  0262541f7f016d63  equal
sched_slice_800/final.gds       fdd36effafae060c  fdd36effafae060c  equal
sched_top/final.gds             6f2e25c906cabdb3  12012aae3a06f8f1  DIFFERENT
sched_top_800/final.gds         5c525be82f4afe4a  5404cd63c08cfb4d  DIFFERENT
==============================  ================  ================  =========

Stage times of the run of 6d2d0ee
---------------------------------

Every tool run that make started, as ``scripts/stage_time_table.sh`` writes it from the run's
``build/stage_times.log`` (the own checks' selftests among them, whose status 1 is the failure
that each must show on its bad input):

========  ========  =====================================================================================  =======  ======
Start     End       Run                                                                                    Minutes  Status
========  ========  =====================================================================================  =======  ======
18:57:10  18:57:28  sched_top: 1_synth                                                                         0.3  0
18:57:10  18:57:33  sched_slice: 1_synth                                                                       0.4  0
18:57:33  18:57:53  sched_slice: 2_floorplan                                                                   0.3  0
18:57:53  18:58:04  sched_slice: 2_floorplan_shift                                                             0.2  0
18:58:05  18:59:22  sched_slice: 3_place                                                                       1.3  0
18:59:22  18:59:40  sched_slice: 3_place_shift                                                                 0.3  0
18:59:40  19:01:32  sched_slice: 4_cts                                                                         1.9  0
19:01:32  19:08:06  sched_slice: 5_global_route                                                                6.6  0
19:08:06  19:59:14  sched_slice: 5_route                                                                      51.1  0
19:59:14  19:59:23  sched_slice: 5_route_extract                                                               0.1  0
19:59:23  20:50:59  sched_slice: 5_eco                                                                        51.6  0
20:50:59  20:51:07  sched_slice: 5_eco_extract                                                                 0.1  0
20:51:07  20:51:59  sched_slice: 5_hold                                                                        0.9  0
20:51:59  20:53:32  sched_slice: 6_final                                                                       1.6  0
20:53:32  20:54:09  sched_slice: 6_final_shift                                                                 0.6  0
20:54:09  20:54:14  sched_slice: abstract_lef                                                                  0.1  0
20:54:09  20:57:06  sched_slice: abstract_slow                                                                 3.0  0
20:54:10  20:57:03  sched_slice: abstract_typical                                                              2.9  0
20:54:14  20:57:15  sched_slice: abstract_fast                                                                 3.0  0
20:57:03  20:57:07  /opt/eda/bin/python3 /opt/orfs/flow/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds      0.1  0
20:57:06  20:57:53  sched_slice: constraints_func                                                              0.8  0
20:57:07  20:57:51  sched_slice: constraints_shift                                                             0.7  0
20:57:15  22:02:29  sched_slice_800: 7_eco1                                                                   65.2  0
20:57:51  21:18:20  signoff run sched_slice                                                                   20.5  0
20:57:53  20:58:16  sched_top: 2_floorplan                                                                     0.4  0
20:58:16  20:58:35  sched_top: 2_floorplan_shift                                                               0.3  0
20:58:35  21:00:46  sched_top: 3_place                                                                         2.2  0
21:00:46  21:01:06  sched_top: 3_place_shift                                                                   0.3  0
21:01:06  21:05:15  sched_top: 4_cts                                                                           4.2  0
21:05:15  21:10:08  sched_top: 5_global_route                                                                  4.9  0
21:10:08  21:49:40  sched_top: 5_route                                                                        39.5  0
21:49:40  21:49:51  sched_top: 5_route_extract                                                                 0.2  0
21:49:51  22:33:51  sched_top: 5_eco                                                                          44.0  0
22:02:29  22:03:52  sched_slice_800: 8_final                                                                   1.4  0
22:03:52  22:04:24  sched_slice_800: 8_final_shift                                                             0.5  0
22:04:24  22:04:26  /opt/eda/bin/python3 /opt/orfs/flow/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds      0.0  0
22:04:24  22:04:28  sched_slice_800: abstract_lef                                                              0.1  0
22:04:26  22:06:58  sched_slice_800: abstract_slow                                                             2.5  0
22:04:28  22:06:48  sched_slice_800: abstract_typical                                                          2.3  0
22:06:48  22:08:57  sched_slice_800: abstract_fast                                                             2.1  0
22:06:58  22:07:30  sched_slice_800: constraints_func                                                          0.5  0
22:07:30  22:07:55  sched_slice_800: constraints_shift                                                         0.4  0
22:08:57  22:26:40  signoff run sched_slice_800                                                               17.7  0
22:33:51  22:33:57  sched_top: 5_eco_extract                                                                   0.1  0
22:33:57  22:34:28  sched_top: 5_hold                                                                          0.5  0
22:34:28  22:36:06  sched_top: 6_final                                                                         1.6  0
22:36:06  22:36:30  sched_top: 6_final_shift                                                                   0.4  0
22:36:30  22:36:34  sched_top: abstract_lef                                                                    0.1  0
22:36:30  22:36:38  /opt/eda/bin/python3 build/sched_slice/final.gds                                           0.1  0
22:36:30  22:38:30  sched_top: abstract_slow                                                                   2.0  0
22:36:34  22:38:28  sched_top: abstract_typical                                                                1.9  0
22:36:38  22:38:34  sched_top: abstract_fast                                                                   1.9  0
22:38:28  22:38:52  sched_top: constraints_func                                                                0.4  0
22:38:30  22:38:54  sched_top: constraints_shift                                                               0.4  0
22:38:34  23:14:14  sched_top_800: 7_eco1                                                                     35.7  0
22:38:54  23:15:49  signoff run sched_top                                                                     36.9  0
22:41:29  22:41:51  scan/sched_slice: 4_scan                                                                   0.4  0
22:51:24  22:51:27  openroad scripts/check_targets.tcl                                                         0.1  0
22:51:27  22:51:35  openroad scripts/check_targets.tcl                                                         0.1  0
22:51:35  22:51:45  openroad scripts/check_targets.tcl                                                         0.2  1
22:51:45  22:51:59  openroad scripts/check_targets.tcl                                                         0.2  1
22:51:59  22:52:03  openroad scripts/check_targets.tcl                                                         0.1  1
22:52:03  22:52:06  openroad scripts/check_floorplan.tcl                                                       0.1  0
22:52:06  22:52:10  openroad scripts/check_floorplan.tcl                                                       0.1  0
22:52:10  22:52:12  openroad scripts/check_floorplan.tcl                                                       0.0  1
22:52:12  22:52:16  openroad scripts/check_floorplan.tcl                                                       0.1  1
22:52:16  22:52:18  openroad scripts/check_floorplan.tcl                                                       0.0  1
22:52:18  22:52:21  openroad scripts/check_floorplan.tcl                                                       0.1  1
22:52:22  22:52:24  openroad scripts/check_floorplan.tcl                                                       0.0  1
22:52:24  22:52:27  openroad scripts/check_floorplan.tcl                                                       0.1  1
22:52:27  22:52:31  openroad scripts/check_floorplan.tcl                                                       0.1  1
22:52:31  22:52:33  openroad scripts/check_floorplan.tcl                                                       0.0  1
22:52:33  22:52:36  openroad scripts/check_floorplan.tcl                                                       0.1  1
22:52:36  22:52:38  openroad scripts/check_floorplan.tcl                                                       0.0  1
22:52:38  22:52:39  /opt/eda/bin/python3 /opt/orfs/flow/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds       0.0  1
22:52:39  22:52:39  /opt/eda/bin/python3 /opt/orfs/flow/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds       0.0  1
22:52:39  22:52:40  /opt/eda/bin/python3 /opt/orfs/flow/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds       0.0  1
22:52:40  22:53:43  openroad scripts/view_check.tcl                                                            1.1  0
22:53:51  22:55:00  openroad scripts/view_check.tcl                                                            1.1  0
22:55:08  22:56:15  openroad scripts/view_check.tcl                                                            1.1  0
22:56:23  22:57:30  openroad scripts/view_check.tcl                                                            1.1  0
22:57:38  22:58:46  openroad scripts/view_check.tcl                                                            1.1  0
22:58:56  22:59:55  openroad scripts/view_check.tcl                                                            1.0  0
23:00:04  23:01:16  openroad scripts/view_check.tcl                                                            1.2  0
23:14:14  23:16:54  sched_top_800: 8_final                                                                     2.7  0
23:16:54  23:17:41  sched_top_800: 8_final_shift                                                               0.8  0
23:17:41  23:17:51  /opt/eda/bin/python3 build/sched_slice_800/final.gds                                       0.2  0
23:17:41  23:18:13  sched_top_800: constraints_func                                                            0.5  0
23:17:41  23:18:14  sched_top_800: constraints_shift                                                           0.6  0
23:17:51  23:17:56  sched_top_800: abstract_lef                                                                0.1  0
23:17:56  23:20:50  sched_top_800: abstract_slow                                                               2.9  0
23:18:13  23:21:06  sched_top_800: abstract_typical                                                            2.9  0
23:18:14  23:21:14  sched_top_800: abstract_fast                                                               3.0  0
23:21:15  23:40:06  signoff run sched_top_800                                                                 18.9  0
23:28:44  23:28:47  openroad scripts/check_targets.tcl                                                         0.1  0
23:28:47  23:28:56  openroad scripts/check_targets.tcl                                                         0.1  0
23:28:56  23:30:05  openroad scripts/view_check.tcl                                                            1.1  0
23:30:12  23:31:14  openroad scripts/view_check.tcl                                                            1.0  0
23:31:20  23:32:22  openroad scripts/view_check.tcl                                                            1.0  0
23:32:29  23:33:33  openroad scripts/view_check.tcl                                                            1.1  0
23:33:44  23:34:43  openroad scripts/view_check.tcl                                                            1.0  0
23:34:52  23:35:48  openroad scripts/view_check.tcl                                                            0.9  0
23:35:56  23:36:03  openroad scripts/eco_count.tcl                                                             0.1  0
23:36:03  23:36:23  openroad scripts/eco_count.tcl                                                             0.3  0
23:36:23  23:36:34  openroad scripts/eco_count.tcl                                                             0.2  1
========  ========  =====================================================================================  =======  ======

``make signoff`` at commit e69bc7c (repaired top, run 13)
--------------------------------------------------------

``make signoff`` ran once on a fresh clone of commit e69bc7c, with the clone's files dated before
the build folder's results so that only changed content could start a stage again, and with
``build/`` linked to the working build. That build folder was started empty on 2026-12-28 at
commit 8423879 (slice run 6 repeated, top run 13), and its rounds were built again at 5ae28d7 by
``make eco800`` (``runs/eco800.rst``, round 1 of the top on top run 13); no flow input changed
between 5ae28d7 and e69bc7c. The run started at 18:39:00 UTC and ended after 53 min 8 s with
exit status 0: ``signoff: every step passed``. It rebuilt no stage and no view: its tool runs
(``build/stage_times.log``) are the own checks, their selftests and the four sign-off runs, and
it copied the hand-off views of both revisions. Each ``report.json`` says ``release: true``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/sched_slice.toml --release -j 3``
     - SIGNOFF PASS, 29 checks; setup +12.6 ps, hold +10.9 ps (20.2 min)
   * - ``signoff run signoff/sched_top.toml --release -j 4``
     - SIGNOFF PASS, 30 checks (lock, levels, record among them); setup +11.0 ps, hold +9.7 ps
       (32.9 min)
   * - ``signoff run signoff/sched_slice_800.toml --release -j 3``
     - SIGNOFF PASS, 30 checks (lock, frozen); setup +4.7 ps, hold +11.1 ps (20.5 min)
   * - ``signoff run signoff/sched_top_800.toml --release -j 8``
     - SIGNOFF PASS, 31 checks (lock, frozen, levels, record); setup +16.3 ps, hold +14.1 ps
       (18.4 min)
   * - ``make own-checks``
     - pass: scan shift (8 and 40 chains), four-state on the RTL, the synthesized and the final
       netlists, flat setup +12.5 ps at slow, flat hold +9.7 ps at fast in both modes, spread
       85.6 ps at slow and 76.8 ps at fast, SLVT (slice 1.07 %, top 0.83 %, chip 1.03 %),
       utilization 51.84 %, channels, floorplan, views of both levels, ``reset-paths`` on the
       final top, every selftest failing as it must
   * - ``make own-checks-800``
     - pass: flat setup +9.9 ps at slow, flat hold +11.1 ps (func) and +12.1 ps (shift) at fast,
       spread 85.6 and 76.7 ps, SLVT (slice 1.19 %, top 0.91 %, chip 1.14 %), views (at most
       0.9 ps), touched slice 0.22 % and top 0.15 %, ``reset-paths`` on the round's top

Both revisions of the repaired top are signed off at both levels by this run. It is no run from
an empty build folder at one commit: the frozen revision's stages are those of the empty-folder
build of 8423879, whose flow and RTL equal e69bc7c's in every stage input but the round script,
and the rounds were built by a separate ``make eco800`` in the same folder. An empty-folder
``make signoff`` of this kind took 283 min for commit 6d2d0ee (section above) and has not run for
e69bc7c.

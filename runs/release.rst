Release 1.0: ``make signoff`` from a clean checkout
===================================================

Release 1.0 is commit df33999. ``make signoff`` ran once on a fresh clone of that commit, with
the clone's files dated before the build folder's results so that only changed content could
start a stage again, and with ``build/`` linked to the build folder of the runs recorded here
(slice run 6, top run 9 and the 800 MHz rounds on them). It started on 2026-12-26 at 22:08 UTC
and ended with exit status 0 after 90 min 36 s (401 min of user time). Its four ``signoff run``
calls were release runs (``--release``: every check runs, and nothing may stand on a pending
list); each ``report.json`` says ``release: true``.

What ``make`` rebuilt: no stage and no view of either revision; it copied the hand-off views of
both revisions. Every result below comes from the databases built by the flow of commit 54967c2;
the later commits up to df33999 change the make rules (no result), the top's bench (the ``drain``
test) and the records.

The same ``make signoff``, without ``--release``, had passed on a fresh clone of commit 5d76bf5
(started 19:53 UTC, exit status 0 after 87 min 44 s, every figure as below). That run wrote the
top round's LEF and its three Liberty views again (one corner a session), since the round's final
database was newer than the views that the build folder held. Commit df33999 adds ``--release``
to ``make signoff`` and the ``frozen`` check's figures to the rounds' records.

Sign-off
--------

Each line is ``signoff run --release`` as ``make signoff`` called it at df33999 (``-j 8`` for the
frozen revision, ``-j 4`` for the 800 MHz revision), with the locked limits compared (``lock``
passed at each level).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Setup (ps, SS)
     - Hold (ps, FF)
     - Mutants (all, control)
     - Power (mW)
   * - ``sched_slice``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - +12.6
     - +10.9
     - 30 of 30, 20 of 20
     - 33.35
   * - ``sched_top``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - +5.6
     - +12.3
     - 30 of 30, 20 of 20
     - 147.07
   * - ``sched_slice_800``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - +4.7
     - +11.1
     - 30 of 30, 20 of 20
     - 34.09
   * - ``sched_top_800``
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
     - +19.3
     - +11.9
     - 30 of 30, 20 of 20
     - 150.39

The top's power counts each slice with its own run's figure. Paths through the SRAMs, and their
power and IR drop, are estimates (typical-only views), as the sign-off notes say.

Own checks
----------

``make own-checks`` (frozen revision) passed: scan shift through all 8 slice and 40 top chains on
the final netlists, four-state on the RTL, the synthesized and the final netlists, flat timing
(setup +14.6 ps at slow, hold +7.4 ps at fast in both modes; spread 85.8 ps at slow and 74.8 ps at
fast over 17,490 clock pins), SLVT share (slice 1.07 %, top 0.59 %, chip 0.99 %), slice
utilization 51.84 %, channels (6.282 um between slices, 7.584 um south, 7.266 um north), the
floorplan check, and every selftest failing on its bad inputs as it must.

``make own-checks-800`` passed: scan shift on both levels, four-state on the final netlists, flat
timing (setup +2.8 ps at slow, hold +5.4 ps at fast; spread 85.9 ps at slow and 74.8 ps at fast),
SLVT share (slice 1.19 %, top 0.65 %, chip 1.09 %), slice utilization 51.84 %, channels as above,
and the touched-instance count: slice 59 of 26,608 cells (0.22 %: 7 added, 52 resized, 26 of them
threshold swaps), top 16 of 24,227 (0.07 %: 1 added, 15 resized, 12 of them threshold swaps).

Every figure equals the one that the by-hand runs on the same databases gave: the ``record``
check, which those runs (made with ``--record``) left not applicable, here compared each level's
figures with ``runs/signoff.csv`` and passed (15 of 15 items at each slice configuration, 18 of 18
at each top). That check is the one that each level's count of passed checks gains over the
by-hand runs'.

Not run in this release: a rebuild of the databases from an empty build folder. ``make signoff``
on an empty ``build/`` makes one; its time was not measured.

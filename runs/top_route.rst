Top clock tree and routing at 1300 ps
=====================================

The top is built at 1300 ps on the views of the routed slice. Before those existed, we ran the
top through global route on trial views written from the slice after its clock tree (with
placement parasitics), to try the clock trunk. Figures are from the slow corner for setup and the
fast corner for hold.

Trial 1: the tree builder's own macro tree
------------------------------------------

With the slices left on the clock net, the tree builder put them on one macro tree with the
top's 64 clock gates and balanced the top's registers against the slices' Liberty insertion
delay. On the views of the placed slice it chained 1,011 delay buffers at the root. On the views
of the slice after its tree, the slice pins arrived 148 ps apart and the top's registers about
400 ps after them (latency at the clock pins, slow corner, after the stage's repair):

.. code-block:: text

   core_clk slow block         n=    4 min=  411.5 p10=  411.5 mean=  487.0 p90=  559.1 max=  559.1
   core_clk slow u_regs        n=  128 min=  868.9 p10=  876.2 mean=  909.8 p90=  954.3 max= 1020.5
   core_clk slow u_sequencer   n= 2379 min=  757.2 p10=  828.7 mean=  918.7 p90= 1011.3 max= 1019.6

Trial 2: the slice trunk
------------------------

The slices now come off the clock net with the SRAMs before the tree is built, and a trunk of
BUFx12f buffers at most 100 um apart drives them from a root beside the clock port: one run each
way to the middle of a slice pair and on to a buffer under each slice pin, so the four paths are
the same. The top's tree is then delayed until its mean register latency matches the trunk
latency plus the slice's mean register latency (319 ps at the slow corner on these views):

.. code-block:: text

   balance_slice_trunk: slices 571.9 ps, top 416.8 ps at slow
   ...
   balance_slice_trunk: slices 571.9 ps, top 561.6 ps at slow

Seven BUFx4 closed the gap. After the tree stage's repair the top's free registers arrived at
559 to 719 ps (mean 604) and its gated ones at 529 to 571 ps at the slow corner. The stage met
setup by 6.4 ps and left a hold miss of 15 ps on the period table's address pins. At global route
the trial missed setup by 31 ps and hold by 21 ps, with no overflow. Its detailed route was
stopped to give the slice's run the machine.

Run 1: the top on the routed slice's views
------------------------------------------

The routed slice's views give a mean register latency of 259.9 ps at the slow corner (163.7 ps at
fast). The trunk reached the slice pins at about 250 ps, so the top's tree took ten BUFx4 ahead of
its root:

.. code-block:: text

   balance_slice_trunk: slices 537.9 ps, top 297.6 ps at slow
   ...
   balance_slice_trunk: slices 512.0 ps, top 512.8 ps at slow

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - placement
     - 19,157
     - 2,817
     - +76.6
     - 0
     - -9.1
   * - clock tree
     - 21,710
     - 3,186
     - +5.0
     - 0
     - -18.4
   * - global route, repaired
     - 21,861
     - 3,209
     - -63.0
     - -250
     - -7.1

At global route the worst paths run from the north inputs (``issue2_ready``, ``issue3_ready``)
into the slices. Their budget counts from the top's mean register latency, which had grown to
652 ps on global-route parasitics, while the slices' registers stayed near 510 ps: the tree is
balanced on placement parasitics, and the top's long clock wires grow more than the trunk when
routed. Balancing again after global route is the next step.

Run 1: detailed route, final database and sign-off
--------------------------------------------------

Detailed routing converged to no violation in about 50 minutes on 8 threads. With extracted
parasitics the top misses setup by 8.1 ps (TNS -14.4 ps) and hold by 26.7 ps, at 21,861 cells
(3,209 um2). The worst hold paths run from slice 3's ``act_out`` pins into the router register,
because the top's registers are balanced to the slices at the slow corner only.

``signoff run signoff/sched_top.toml`` on this database (flow at commit 51e230c) took 18 minutes and
ended SIGNOFF FAIL with 20 checks passed, among them DRC, LVS, routing, equivalence, RTL
matching, placement, grid, power, bench, coverage and mutants (29 of 30, 20 of 20). It failed:

- slack: setup -13.2 ps at SS (5 endpoints, ``issue3_ready`` into slice 3), hold -26.7 ps at FF
  (14 endpoints).
- clocks: 265.3 ps of clock slew at TT on 92 pins, worst at the router's ``act_in_group``
  registers, and two port registers 108.9 ps from the mean.
- electrical: 99 slew misses at SS on the router's long activation nets.
- ir: 2.34 % on VDD and 2.10 % on VSS at the period-table SRAM, against 1 %.
- gatesim: every run stops on the picker's pending/done assertion in the slices' RTL, which
  checks whenever ``rst_n`` is high, and from a random start the top's reset pipeline can
  hold it high before it has reset the slices.
- structure and crossings: the AHB inputs that the slave ignores and the bridge's crossings
  were not listed. With the entries now in the configuration both pass in a run of those two.
- levels: the slice's own run fails.
- record: no recorded figures yet.

Flat timing across the hierarchy
--------------------------------

``make flat-timing`` reads both final netlists and SPEFs, one corner and mode a session. In
functional mode it misses setup by 337.3 ps (436 endpoints) and hold by 43.6 ps (86 endpoints),
and the core clock spreads over 215.0 ps at slow and 163.2 ps at fast, against 100 ps:

.. code-block:: text

   FAIL clock spread slow func: 215.0 ps over 17490 clock pins (top 3134, u_slice0 3589, ...),
        earliest 455.8 ps at u_slice3/u_holding/held_vector[110]$_SDFF_PN0_/CLK,
        latest 670.8 ps at u_router/act_in_group[57]$_DFF_P_/CLK, at most 100 ps

The worst setup path runs from a router register at 649 ps into slice 3's ``act_in`` register
at 436 ps. The top's tree, balanced to 513 ps on placement parasitics, arrives near 650 ps once
routed, while the slices' registers stay near 510 ps. Balancing on routed parasitics (in the ECO
stage) is the next fix. Shift mode meets setup by 834 ps at slow.

Run 2: the top's logic in its region
------------------------------------

Reading the first routed top showed the router's ``act_in_group`` registers spread along the
channels beside slices 2 and 3 and under them, up to 200 um from the rest of the tree. Their leaf
nets, with a repair buffer halfway, were the clock-slew misses, the late port registers and the
650 ps registers of the flat timing. We made these changes for run 2 (flow at commit fdfd620),
on the views of the slice's second run:

- Global placement may fill only the region and its two own channels: full placement blockages
  cover the rest and stand through the first legalization, which may move a cell across the
  die, and go before any repair, so that port buffers and repeaters still use the channels.
  Removed before legalization, as first tried, they let 35 registers land in the channels.
- The trunk is balanced on the mean of the slow and the fast gap. Balanced at the slow corner
  alone, a trial's top registers came 37 ps ahead of the slices' at the fast corner on
  global-route parasitics.
- Each SRAM clock pin gets its own leaf-level buffer, as in the slice, and every port that meets
  logic gets a buffer (1,235 ports, most of them the slices' feedthroughs).
- The period table has its own M5 straps at 1.08 um, which give its M4 rails 84 vias to M5 on
  VDD where the core's straps gave 14.
- Hold is repaired a second time at global route, after the incremental route. In a trial it
  had read +10 ps after repair and -19.8 ps once the hold buffers were routed in.

A balance at global route, on global-route parasitics, was tried as well and dropped: after the
delay buffers changed, repair_design stopped with EST-0104 (inconsistent parasitics state).

.. code-block:: text

   balance_slice_trunk: slices 521.3 ps, top 530.9 ps at slow
   balance_slice_trunk: slices 336.6 ps, top 309.5 ps at fast
   balance_slice_trunk: mean gap 8.8 ps

The top's own tree reached 196 ps at slow, so the balance put 14 BUFx4 ahead of its root.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - placement
     - 20,350
     - 2,863
     - +29.3
     - 0
     - -6.5
   * - clock tree
     - 22,630
     - 3,202
     - +0.2
     - 0
     - +6.0
   * - global route, repaired
     - 22,868
     - 3,232
     - +0.2
     - 0
     - +10.1
   * - final, extracted
     - 22,868
     - 3,232
     - -38.2
     - -196
     - +8.0

Detailed routing converged to no violation in about 45 minutes on 8 threads. Extracted, the
trunk reaches the slice pins 32 ps sooner than its placement estimate (219.7 ps at slow) and the
top's mean register latency is 533.1 ps, so the top's registers arrive 44 ps after the slices'
at the slow corner and 4 ps before them at the fast corner. The setup misses are the north inputs
into the slices, whose budgets count from the top's mean:

.. code-block:: text

                      582.4 1152.3 v input external delay
     1    1.2   13.7   26.5 1179.9 v hold2610/Y (BUFx4_ASAP7_75t_SL)
                13.7    0.3 1180.2 v u_slice0/issue_ready (sched_slice)
                28.8    3.0 1498.6 ^ u_slice0/core_clk (sched_slice)
                     -317.5 1141.1   library setup time
                             -39.2   slack (VIOLATED)

``signoff run signoff/sched_top.toml --record`` took 19 minutes and ended SIGNOFF FAIL with 22
checks passed. Hold, clock slew, port skew, gate-level simulation, DRC, LVS, routing, equivalence
and mutants pass. The misses, each in signoff/pending:

- slack: setup -39.2 ps at SS on 8 endpoints, the north inputs into the slices.
- electrical: 81 slew misses at SS, worst 502 ps, which repair_design leaves at no slew margin.
- ir: 1.03 % on VDD at slice 2 and 1.35 % on VSS at the period table, against 1 %.
- sdc: the 1.30 ns period against the 1.25 ns target. levels: the slice's own run fails.

Flat timing, run 2
------------------

``make flat-timing`` on the two final databases of run 2:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 1
     - Run 2
   * - setup, slow, functional
     - -337.3 ps (436 endpoints)
     - -202.5 ps (46 endpoints)
   * - hold, fast, functional
     - -43.6 ps (86 endpoints)
     - -2.3 ps (12 endpoints)
   * - clock spread, slow
     - 215.0 ps
     - 111.5 ps
   * - clock spread, fast
     - 163.2 ps
     - 89.1 ps
   * - shift mode
     - setup +834 ps
     - setup +723.1 ps, hold +2.2 ps

The worst setup paths now run from the ``scan_in`` ports into slice 0's scan inputs. The top's
wire from the south pins to slice 0 is about 400 um long, and its slow edge makes the slice's
first hold buffer take 575 ps. The top's own run, which reads the slice's view at that pin, does
not show these paths. The hold misses are the slice's own scan-input misses, 4 to 6 ps worse in
flat timing than alone.

Static IR drop on the run 2 grid
--------------------------------

Sign-off read the top's drop over its share of 1 % on both rails:

.. code-block:: text

   fail drop/VDD: 1.0286 % (at most 1), 7.2 mV at u_slice2 (602.544, 44.176)
   fail drop/VSS: 1.3493 % (at most 1), 9.45 mV at u_sequencer/u_period_table.u_macro (428.02, 13.008)

We traced both to the M6 run from a supply pin to the nearest M7 strap, by re-solving the grid
of the run 2 database with one layer at a time made nearly ideal (resistance times 0.001):

.. list-table::
   :header-rows: 1

   * - Layer made ideal
     - Slice 2 VDD
     - Period table VDD
     - Period table VSS
   * - none
     - 7.20 mV
     - 7.02 mV
     - 9.45 mV
   * - M4 (the SRAM's own rails)
     - 7.20 mV
     - 5.45 mV
     - 7.53 mV
   * - M5
     - 0.48 mV
     - 5.83 mV
     - 7.79 mV
   * - M6
     - 5.11 mV
     - 2.90 mV
     - 3.07 mV

- The analysis feeds each slice's 45.5 mA at the middle of its 38 M5 supply pins per net
  (y = 44.17 um). The nearest M6 straps stood 1.15 um (VDD) and 0.78 um (VSS) from there along
  the 0.12 um pins, so nearly all of a slice's current ran through two M6 straps per net. Slice
  2 is worst because of where its pins fall against the 10.8 um M7 pitch (a mean M6 run of
  2.0 um to M7, against 1.5 um at slice 0).
- Only two VSS M6 straps cross the period table, since the one at 7.14 um stops short of its
  south edge, and its nearest VSS M7 straps were 4.3 and 6.5 um away.

The grid now centres one M6 pair on the slices' pin middles (offset 0.244 um) and places M7
straps of 0.288 um at 5.4 um in place of 0.544 um at 10.8 um, which holds about the same M7 metal
and halves every M6 run to the nearest strap. Rebuilt on a copy of the run 2 database, the grid
passed sign-off's ir and grid checks:

.. code-block:: text

   pass drop/VDD: 0.64243 % (at most 1), 4.5 mV at u_sequencer/u_period_table.u_macro (428.02, 13.008)
   pass drop/VSS: 0.61771 % (at most 1), 4.32 mV at u_sequencer/u_period_table.u_macro (428.02, 13.008)

Strap metal over the core went from 10.56 to 10.89 % on M6 and from 10.06 to 10.66 % on M7. That
trial kept the old signal routing, which the new straps cross in places, so it proves only the
drop. The grid goes into run 3 from the floorplan on.

Run 3: the top's tree on a replica of the trunk
-----------------------------------------------

Run 2 balanced the top's tree behind 14 BUFx4 against the trunk, a wire-heavy chain of BUFx12f.
The two sides scale differently from the fast corner to the slow one and from estimate to
extraction, so the top's registers came 44 ps after the slices' at slow and 4 ps before them at
fast once extracted. For run 3 (flow at commit 73db385) we changed:

- The top's tree hangs on a replica of the trunk path: a root buffer and as many BUFx12f over as
  much wire as the trunk has to each slice pin (5 buffers over 388.9 um), laid west along the
  south channel and back to the port. Only the difference between the slice's own tree and the
  top's own tree is left to delay buffers.
- The balance is made at the slow corner to a target: the slices' registers arrive 15 to 39 ps
  after the top's on the placement estimate. A routed trial on the run 2 views, balanced on the
  mean of both corners, read:

  .. list-table::
     :header-rows: 1

     * - Corner
       - Placement estimate
       - Extracted
     * - slow
       - -3.6 ps
       - -14.1 ps
     * - fast
       - +9.6 ps
       - +2.8 ps

  (slices minus top, mean register arrival). The corners now move together (13 and 17 ps apart
  against 48 ps in run 2), and extraction moves both by 7 to 10 ps towards a late top, which the
  target allows for.
- Every data input of the slice's view has a 60 ps transition limit, and top nets get a repeater
  at least every 150 um, so the top's repair buffers the long scan-in wires (now four buffers
  from the south pins to slice 0, against none).
- The IR grid change above, and the ECO stage on the path to the final database.

The slice's run 3 was still routing when this run started, so the top was built stage by stage
(the stage scripts that make runs, in the same order) on the slice's run 2 views, and then read
with the run 3 views for sign-off and flat timing. Run 3's slice reaches its registers 9.7 ps
sooner at slow and 8.0 ps sooner at fast than run 2's, which the balance did not see.

.. code-block:: text

   build_slice_trunk: 4 slice clock pins on the trunk, 388.9 um and 5 buffers to each; the replica has 5 buffers over 388.9 um
   balance_slice_trunk: slices 525.2 ps, top 504.8 ps at slow
   balance_slice_trunk: slices 338.7 ps, top 315.1 ps at fast
   balance_slice_trunk: slices 20.4 ps after the top at slow, 4 delay buffers

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - placement
     - 21,447
     - 3,020
     - +29.2
     - 0
     - -6.5
   * - clock tree
     - 23,707
     - 3,355
     - +3.6
     - 0
     - +6.6
   * - global route, repaired
     - 23,916
     - 3,379
     - +10.9
     - 0
     - +10.0
   * - detailed route, extracted
     - 23,916
     - 3,379
     - +5.7
     - 0
     - +6.5
   * - ECO, repaired
     - 23,971
     - 3,384
     - +5.7
     - 0
     - +10.0
   * - final, extracted
     - 23,971
     - 3,384
     - +5.7
     - 0
     - -0.1

Detailed routing and the ECO stage's route (1,722 nets, 1,590 of them kept nets on M2 pin shapes
across a gcell line) both ended with no marker. Extracted, with the run 3 views, the slices'
registers arrive 4.4 ps after the top's at slow and 10.2 ps after them at fast (run 2: 44 ps
before and 4 ps after):

.. code-block:: text

   FINLAT slow trunk 248.8 slices 508.2 top 503.8
   FINLAT fast trunk 165.7 slices 328.7 top 318.5

``signoff run signoff/sched_top.toml --record`` on this database, with the run 3 slice views:

- slack: setup -14.4 ps at SS on 2 endpoints (``issue0_ready`` into ``u_slice0/issue_ready``),
  against -39.2 ps on 8 in run 2; the slices arrive 4.4 ps after the top rather than the 15 ps
  aimed for, since the balance read the run 2 views. Hold -2.1 ps at TT on one scan input in the
  sequencer, which the ECO stage's route took from +10.0 ps.
- ir: passes, 0.64 % on VDD and 0.62 % on VSS, both at the period table, with the new grid
  (``runs/sched_top_ir.png``).
- clocks, routing, LVS, equivalence, power, grid and gate-level simulation pass.
- DRC, mutants (30 of 30) and the goals pass. The run ends SIGNOFF FAIL with 25 checks passed.
- electrical: 10 pins over the slice views' new 60 ps input limit at SS, six of them the
  ``slice_id`` inputs that the top ties to constants (372 ps worst), which the view should leave
  out, and ``scan_in[7]`` of each slice (83 to 135 ps), which the top's repair left unbuffered.
- levels: the slice's own run is not a PASS.

Flat timing, run 3
------------------

``make flat-timing`` on the final databases of slice run 3 and top run 3:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 2
     - Run 3
   * - setup, slow, functional
     - -202.5 ps (46 endpoints)
     - -55.8 ps (49 endpoints)
   * - hold, fast, functional
     - -2.3 ps (12 endpoints)
     - -2.1 ps (3 endpoints)
   * - clock spread, slow
     - 111.5 ps
     - 170.5 ps
   * - clock spread, fast
     - 89.1 ps
     - 124.3 ps
   * - shift mode
     - setup +723.1 ps, hold +2.2 ps
     - setup +726.6 ps at slow, hold -2.1 ps at fast (2 endpoints)

The scan-in wires now have repeaters, and their paths are gone from the worst list. The setup
misses are ``issue0_ready`` into the enables of slice 0's issue-queue clock gates, which are
clocked about 120 ps before the registers they gate. The spread grew, and nearly all of it is
inside the slice: the earliest pin is slice 0's mask_low SRAM at 455.0 ps, whose clock buffer
the SRAM attachment hung on a delay net of the issue queue's gated branch (once the leaf buffers
had moved, that net's driver was the nearest to the SRAM's clock pin), and the latest is a
closed-select register at 625.5 ps on the register tree. The attachment now takes only nets that drive
registers: at the tree stage on run 3's placement, the mask_low SRAM's buffer then hangs on
``clknet_3_2_0_core_clk_regs`` like the map banks' (run 3: ``u_issue_queue/delaynet_12_core_clk``).
That change and fewer delay buffers at the register-tree root need a new route of the slice,
which has not been run.

Run 4: scan-in and slice_id pins, a wider hold margin
-----------------------------------------------------

Run 4 of the top (flow at commit a73f57b) was built stage by stage outside make, as run 3 was,
on the slice's run 3 views written again with the new view script, because the slice's own run 4
was still routing. Against run 3 it changes:

- The views leave the tied ``slice_id`` pins without the 60 ps input transition limit.
- Scan-in ports get their first buffer at the port, in the top as in the slice.
- The ECO stage's hold margin is 15 ps, for the 2.1 ps hold miss at TT that run 3's ECO route
  left on a scan input.

The balance put three BUFx4 ahead of the top's tree and left the slices 35.0 ps after the top's
registers at slow on placement parasitics, near the top of its 15 to 39 ps window, since one
BUFx4 moves the gap by about 24 ps. Sign-off and flat timing read the slice's run 4 views, whose
mean register latency is 7.5 ps later at slow than run 3's, and the top's GDS was streamed again
with the slice's run 4 GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - placement
     - 21,356
     - 79.31 %
     - +29.2
     - 0
     - -6.5
   * - clock tree
     - 23,494
     - 79.71 %
     - +4.2
     - 0
     - +6.7
   * - global route, repaired
     - 23,706
     - 79.75 %
     - +4.9
     - 0
     - +2.1
   * - detailed route, extracted
     - 23,706
     - 79.75 %
     - -0.2
     - -0.2
     - -0.4
   * - ECO, repaired
     - 24,226
     - 79.81 %
     - +4.2
     - 0
     - +11.9
   * - final, extracted
     - 24,226
     - 79.81 %
     - +3.9
     - 0
     - +7.3

Utilization is of the top's own region. The flow's figures read the run 3 views.

``signoff run signoff/sched_top.toml`` on this database, with the slice's run 4 views, passed
26 checks (electrical, clocks, DRC, LVS, routing, IR, equivalence, power, mutants and gate-level
simulation among them) and met setup by +15.7 ps. The electrical rows for ``slice_id`` and
``scan_in[7]`` had nothing left under them. Hold failed on 96 endpoints at FF, worst -32.3 ps,
all of them top inputs that run straight into a slice pin (``enable2_vector[88]`` into
``u_slice2/enable_vector[88]``). The top had been repaired against run 3's views, and run 4's
slice asks more hold at those pins.

We therefore ran the top's ECO stage again on its routed database, now with the slice's run 4
views, and its final stage after it. Before repair it read setup +7.7 ps and hold -36.1 ps, and
after repair hold +15.0 ps with setup unchanged. It changed 1,165 cells and routed 3,743 nets
again, with no marker left, and the final database read setup +9.0 ps and hold +7.0 ps.

``signoff run`` on that database passes slack (setup +5.7 ps at SS, hold +7.0 ps) and electrical,
and runs/signoff.csv was recorded from it for the top. The top is not signed off while the
slice's own run ends OPEN (levels).

Flat timing, run 4
------------------

``make flat-timing`` on the final databases of slice run 4 and top run 4, before the top's ECO
was run again:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 3
     - Run 4
     - Run 4, second top ECO
   * - setup, slow, functional
     - -55.8 ps (49 endpoints)
     - -16.5 ps (6 endpoints)
     - -80.2 ps (82 endpoints)
   * - hold, fast, functional
     - -2.1 ps (3 endpoints)
     - -1.0 ps (4 endpoints)
     - +7.0 ps
   * - clock spread, slow
     - 170.5 ps
     - 131.2 ps
     - 131.0 ps
   * - clock spread, fast
     - 124.3 ps
     - 105.8 ps
     - 106.0 ps
   * - shift mode
     - setup +726.6 ps at slow, hold -2.1 ps at fast (2 endpoints)
     - setup +710.3 ps at slow, hold +6.0 ps at fast
     - setup +713.1 ps at slow, hold +7.0 ps at fast

The issue-queue clock-gate paths from ``issue0_ready`` are gone from the misses. The setup misses
are now the edge sync inputs into ``u_edge_ctrl`` and the period table, whose registers the
top's tree clocks 126 ps before the mean arrival of the flat design, to which the input budget
is referred. The earliest clock pin is a top register (473.5 ps at slow) and the latest a gated
accumulator register of slice 1 (604.7 ps). The top was balanced to 35 ps after its registers
on run 3's views and run 4's slice is 7.5 ps later again, so a top balanced on the run 4 views
into its 15 to 39 ps window would take up to about 25 ps off the spread. The slice's own spread of
about 80 ps leaves the rest over the 100 ps limit. Run 2 came nearest the limit (111.5 ps at
slow, 89.1 ps at fast), with the SRAM clock pins then on their own leaf buffers.

After the top's second ECO the flat hold passes, but the flat setup misses by 80.2 ps on 82
endpoints: ``issue{k}_ready`` into the enables of the slices' issue-queue clock gates. The ECO put
an HB4xp67 and two BUFx4 (160 ps at slow) on each of those inputs, for the hold that the slice's
view asks at the pin, and the slice has its own hold buffer behind it. The pin feeds both the
gates, clocked about 160 ps before the flat design's mean arrival, and registers clocked after it,
and with a hold budget of 0 ps on the input there is no delay that serves both. A hold budget on
these inputs (the processor array's clock-to-output) in the interface specification, or the
enables taken from a register, would settle it.

Run 5: the top by make on the slice's run 4 views, and the last hold repair
----------------------------------------------------------------------------

Run 4 was built stage by stage outside make, so its stamps did not match the committed flow. Run
5 is the same flow run by ``make top-final`` from synthesis (commit 2315768), now on the slice's
run 4 views from the floorplan on. The balance put four BUFx4 ahead of the top's tree, not three,
and left the slices 18.2 ps after the top's registers at slow on placement parasitics (run 4:
35.0 ps on run 3's views):

.. code-block:: text

   balance_slice_trunk: slices 523.0 ps, top 504.8 ps at slow
   balance_slice_trunk: slices 335.1 ps, top 315.1 ps at fast
   balance_slice_trunk: slices 18.2 ps after the top at slow, 4 delay buffers

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - placement
     - 21,336
     - 79.31 %
     - +29.6
     - 0
     - -6.5
   * - clock tree
     - 23,312
     - 79.69 %
     - +4.1
     - 0
     - +6.6
   * - global route, repaired
     - 23,687
     - 79.75 %
     - +9.6
     - 0
     - +10.0
   * - detailed route, extracted
     - 23,687
     - 79.75 %
     - -16.4
     - -63.1
     - +6.8
   * - ECO, repaired
     - 24,143
     - 79.80 %
     - +24.5
     - 0
     - +15.0
   * - ECO, extracted (last hold repair's input)
     - 24,143
     - 79.80 %
     - +26.8
     - 0
     - -3.9
   * - last hold repair
     - 24,144
     - 79.80 %
     - +26.8
     - 0
     - +13.9
   * - final, extracted
     - 24,144
     - 79.80 %
     - +29.1
     - 0
     - +14.0

Utilization is of the top's own region. Detailed routing and the ECO route (800 cells changed,
3,188 nets routed again) ended with no marker.

The first final database of this run read hold -3.9 ps at FF, and ``signoff run`` on it failed
slack on one endpoint in both modes at all three corners (worst -5.3 ps at TT): the scan input of
``u_sequencer/g_root[0].high_word[2]`` from ``u_sequencer/current_time[13]``. Every other check
but levels passed. The two registers' clock arrivals were the same before and after the ECO
stage (295.4 and 343.1 ps at fast), but the launching register's output went from 54.1 ps to
28.1 ps: the ECO stage's repair_design put the register's functional loads behind a new buffer
(``load_slew3468``), and the net that stayed on the register, now holding the scan input alone,
kept its name and so its extracted parasitics from before, 19.6 fF against the 1.3 fF it has once
routed. The ECO's hold repair therefore saw the path 27 ps from a miss and left it.

The flow now has a stage for this after the ECO stage (``make top-hold``): the ECO stage's
database is extracted in a session of its own, hold alone is repaired on those wires to an 8 ps
margin with setup kept and the clock tree untouched, and only where a cell changed are the nets
routed again. On the top it inserted one hold buffer and routed 1,609 nets again (the changed
nets and the kept nets on M2 pin shapes across a gcell line, as in the ECO stage; 28 minutes,
no marker). On the slice it found nothing under the margin and passed the ECO stage's database
on unchanged, so the slice's final database came out byte for byte as run 4's.

``signoff run signoff/sched_top.toml`` on the final database passed 29 checks, slack among them
(setup +26.3 ps at SS, hold +14.0 ps at FF, +21.5 ps at TT, in both modes), electrical, clocks,
DRC, LVS, routing, IR, power, equivalence, mutants and gate-level simulation, and ended SIGNOFF
OPEN on levels alone, since the slice's own run is OPEN (electrical).

Flat timing, run 5
------------------

``make flat-timing`` on the final databases of slice run 4 and top run 5:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 4, second top ECO
     - Run 5, before the last hold repair
     - Run 5, final
   * - setup, slow, functional
     - -80.2 ps (82 endpoints)
     - +10.1 ps
     - +10.1 ps
   * - hold, fast, functional
     - +7.0 ps
     - -5.1 ps (4 endpoints)
     - -6.8 ps (4 endpoints)
   * - clock spread, slow
     - 131.0 ps
     - 101.4 ps
     - 101.5 ps
   * - clock spread, fast
     - 106.0 ps
     - 78.2 ps
     - 78.2 ps
   * - shift mode, hold at fast
     - +7.0 ps
     - -5.1 ps (3 endpoints)
     - -6.8 ps (4 endpoints)

The balance's smaller gap (18.2 ps against 35.0 ps) took 30 ps off the spread at slow, which now
misses the 100 ps limit by 1.5 ps (earliest a slice 0 register at 491.9 ps, latest a gated
accumulator register of slice 2 at 593.4 ps), and passes at fast. The top's registers are now
clocked later against the slices', so the top put no hold buffers on ``issue{k}_ready`` this
time, and flat setup passes.

The flat hold misses are the four paths from slice 1's ``act_out_group[0..3]`` registers into the
router's ``act_in_group`` registers, the shortest of their kind, since slice 1 abuts the top's
region. The top, timed with the slice's fast view, reads the worst of them at +19.2 ps, while flat
timing reads -6.8 ps: the view gives the launch 25 ps later than the flat netlist does. The views
are written one corner a session, without the ports' driving cells (checked: the view script's
stand-in for ``set_driving_cell`` is the one the constraints call), so the cause of that 25 ps is
not yet found. Raising the last hold repair's margin to 30 ps at the top, as a probe on the ECO
database, put in 484 hold buffers and took setup from +26.8 to +11.4 ps, and was not used.

Run 6: the slice's views without output loads, and the trunk's leaves on a row of their own
-------------------------------------------------------------------------------------------

Two causes were found on run 5's databases before this run.

The view-vs-flat gap of 25 ps on slice 1's ``act_out_group`` paths came from the view, not from
the flat netlist. The top alone, with run 5's fast view, timed the slice's arc from ``core_clk``
to ``act_out_group[0]`` at 217.4 ps (derated); the same path in flat timing took 192.6 ps from
the slice's clock pin to the router's D pin. ``write_timing_model`` had characterized every
output arc into the table's load plus the SDC's ``set_load 10`` at that output, through the
slice's own 5.5 fF wire to the pin, and it also gave that wire as the pin's capacitance, which
the top added to the load again. Written without ``set_load`` (as the driving cells already
were), the arc read 200.6 ps; with the output pins' capacitance written as 0 as well, the top
alone read the arrival at the router's D pin at 347.9 ps against 348.4 ps in flat timing.
``flow/lib/abstract.tcl`` did both for runs 6 and 7, for the slice's views and the top's hand-off
views. The second step was wrong, and commit 02f485c takes it back: the output arcs' tables drive
the table's load alone, not the wire inside the block (slice 0's ``draining`` output, behind
15.6 fF of such wire, has 16.5 ps of transition at 1.44 fF in the view), so the pin's capacitance
is that wire, which the parent must add. On the short wire of ``act_out_group[0]`` the zero
matched flat timing by chance (the kept capacitance reads the launch 8 ps late there); on
``draining`` it put the output 66 ps early in the 800 MHz revision (``runs/eco800.rst``).

The spread of 101.5 ps at slow came from the trunk, not from the balance. In run 5's flat
timing the slices' first registers came at 491.9, 508.5, 512.9 and 496.7 ps (slices 0 to 3),
each slice spreading 80.5 ps on its own, so slices 1 and 2 were 16 to 21 ps late. Their leaves
(``clock_trunk_u_slice1_1`` to ``_2``, 52 um on M4) took 10.3 ps of wire against 4.3 ps for the
outer slices' leaves of the same length: extracted, 10.3 fF against 3.9 fF. The inner leaves run
back along the trunk's own wire from the branch point, on the same row, so the leaves now stand
0.81 um above the trunk (``clock_trunk_leaf_offset``).

Run 6 ran by ``make top-final`` with the flow of commit 6e46017 on the slice's run 4 database
(whose views were written again by the new script). The balance came out as in run 5 (4 delay
buffers, slices 18.3 ps after the top's registers at slow on placement parasitics).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - placement
     - 21,336
     - 79.31 %
     - +29.6
     - 0
     - -32.5
   * - clock tree
     - 23,369
     - 79.70 %
     - +4.1
     - 0
     - +6.6
   * - global route, repaired
     - 23,800
     - 79.76 %
     - +20.8
     - 0
     - +9.6
   * - detailed route, extracted
     - 23,800
     - 79.76 %
     - -12.6
     - -16.9
     - -7.3
   * - ECO, repaired
     - 24,236
     - 79.82 %
     - +9.6
     - 0
     - +15.0
   * - ECO, extracted (last hold repair's input)
     - 24,236
     - 79.82 %
     - +14.3
     - 0
     - +14.5
   * - final, extracted (the last hold repair changed nothing)
     - 24,236
     - 79.82 %
     - +14.3
     - 0
     - +14.5

The global route's hold repair put in 410 buffers in its two passes (350 and 60). The ECO stage
changed 753 cells (407 hold buffers) and routed 3,080 nets again. Both routes ended with no
marker.

``make flat-timing`` on run 6:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 5
     - Run 6
   * - setup, slow, functional
     - +10.1 ps
     - +10.2 ps
   * - hold, fast, functional
     - -6.8 ps (4 endpoints)
     - +10.5 ps
   * - hold, fast, shift
     - -6.8 ps (4 endpoints)
     - +11.7 ps
   * - clock spread, slow
     - 101.5 ps
     - 111.0 ps
   * - clock spread, fast
     - 78.2 ps
     - 85.7 ps

Flat hold passes: the top's repair now sees the slice's launch where flat timing sees it. The
spread got worse. The slices' first registers came at 483.1, 495.1, 513.6 and 501.8 ps: the
inner leaves still took 9.6 and 9.8 fF against 3.9 and 3.8 fF, and the east branch now came
18.3 ps after the west one at its branch buffer (the first leg after the root, ``east_1`` to
``east_2``, 18.7 fF against 14.5 fF west; run 5: 14.4 and 13.8 fF). The extraction puts the
difference in coupling capacitance: each inner leaf couples about 8 fF to two or three signal
nets of the top's channel (the outer leaves to none), and the east leg 12.7 fF, mostly to two. The leaves' own row took the coupling
between trunk wires away (the west legs fell from 13.5 and 12.7 fF to 9.9 and 9.5 fF), but not
that to the signal wires, which the tree stage can't see.

Trims of the trunk's leaf buffers by threshold, which keep footprint, pins and wires, were tried
in flat timing on run 6's databases (``replace_cell``):

.. list-table::
   :header-rows: 1

   * - Trim
     - First registers, slices 0 to 3, slow (ps)
     - Spread, slow
     - Spread, fast
   * - none (run 6)
     - 483.1, 495.1, 513.6, 501.8
     - 111.0 ps
     - 85.7 ps
   * - A: slice 0's two leaf buffers and slice 1's second to RVT, slice 2's two to SLVT
     - 497.9, 504.5, 503.4, 501.8
     - 87.0 ps
     - 76.6 ps
   * - B: as A, but slice 3's second to RVT and slice 2 kept
     - 497.9, 504.5, 513.6, 509.1
     - 96.2 ps
     - 80.2 ps
   * - C: the west branch buffer and slice 0's second to RVT, the east branch buffer and slice 2's second to SLVT
     - 501.2, 505.8, 501.1, 494.9
     - 91.4 ps
     - 74.0 ps

With trim A, flat setup read +9.9 ps and flat hold +10.5 ps; the top alone read setup +10.8 ps
(unchanged) and hold +12.9 ps at fast (from +14.2 ps). The final stage now applies trim A
(``clock_trunk_vt`` in the top's clock settings, commit 96b67f3).

Run 7: run 6's flow with the trunk trim, from the clock tree on
----------------------------------------------------------------

The trim's settings went into the top's clock settings, which the tree stage and every later
stage read, so ``make top-final`` (commit 96b67f3) ran the top again from the tree stage. The
tree stage came out as in run 6 (the same balance lines, 4 delay buffers, 18.3 ps, and a database
of the same size), but global route did not: its hold repair put in 356 and 49 buffers (run 6: 350
and 60) and ended at setup +0.5 ps (run 6: +20.8 ps) from the same inputs at the same thread
count. So this stage does not repeat exactly here, and run 7 is a route of its own, on which trim
A was measured on run 6's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - clock tree
     - 23,369
     - 79.70 %
     - +4.1
     - 0
     - +6.6
   * - global route, repaired
     - 23,794
     - 79.76 %
     - +0.5
     - 0
     - +10.0
   * - detailed route, extracted
     - 23,794
     - 79.76 %
     - -22.0
     - -52.8
     - +1.0
   * - ECO, repaired
     - 24,234
     - 79.81 %
     - +5.5
     - 0
     - +15.0
   * - ECO, extracted (last hold repair's input)
     - 24,234
     - 79.81 %
     - +7.9
     - 0
     - +14.3
   * - final, extracted (trim A applied; the last hold repair changed nothing)
     - 24,234
     - 79.81 %
     - +8.0
     - 0
     - +14.3

The ECO stage changed 787 cells (413 hold buffers) and routed 3,143 nets again; both routes ended
with no marker.

``make flat-timing`` on run 7:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 6
     - Run 7
   * - setup, slow, functional
     - +10.2 ps
     - -42.4 ps (8 endpoints)
   * - hold, fast, functional
     - +10.5 ps
     - +10.5 ps
   * - hold, fast, shift
     - +11.7 ps
     - +11.7 ps
   * - clock spread, slow
     - 111.0 ps
     - 87.9 ps
   * - clock spread, fast
     - 85.7 ps
     - 68.0 ps

The trim holds on run 7's routes: the spread passes at both corners. Flat setup now misses on
eight endpoints, all of them clock gates' enables in slice 3's issue queue (-42.4 to -4.2 ps),
reached from the top's input ``issue3_ready`` through a hold buffer that run 7's repair put before the slice's
pin (``hold3333``, HB4xp67, 113 ps at slow). The top alone, timed with the slice's slow view,
reads that path at +5.8 ps, flat timing at -42.4 ps. The view's setup constraint at
``issue_ready`` is a scalar 241.4 ps (fall), which the top takes as it stands, while its delay
arcs get the top's derates: the view was written with derates and uncertainty unset and with an
ideal input edge, so that its delay arcs would not be derated twice, and that leaves its setup
and hold constraints without the derates of the paths inside the slice (on this path, 5 % of
344 ps of data and of 209 ps of clock latency) and without the input slew (43 ps here). Flat
timing reads the same path's constraint at about 286 ps, some 45 ps more. Run 6 had no hold buffer on that
input and passed. The fix at the cause is a view whose constraint arcs carry the derates (for
example, its constraint tables taken from a second model written with them) and a new top run on
it; neither was done here.

On run 7's databases, the hold buffer was made SLVT on the same footprint and wires
(``replace_cell`` in flat timing and in the top alone): flat setup read +7.9 ps on the path and
+4.3 ps over the design, flat hold on it +35.8 ps at fast, and the top alone read setup +52.0 ps
and hold +35.7 ps at fast on it. The final stage now takes that swap from
``flow/sched_top/final_vt.tcl``, a file that only the final stage reads, so that the swap ran the
final stage again and nothing before it (commit recorded in the README).

Run 8: views without output loads but with the output pins' capacitance
------------------------------------------------------------------------

The view script of commit 02f485c keeps the output pins' capacitance (run 7's views had it as 0),
so ``make top-gds`` (commit b3e8684) wrote the slice's views again and built the top from its
floorplan. The slice under it is slice run 5b (``runs/slice_route.rst``). The trunk's threshold
trims of run 6 moved to ``flow/sched_top/final_vt.tcl`` unchanged, and run 7's SLVT swap of
``hold3333`` was dropped with run 7's routes. A first try of this run stopped in the ECO stage
after its detailed route, since the ECO script was edited while that stage was reading it; the
run below is the whole flow again from the floorplan.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - clock tree
     - 23,306
     - 79.69 %
     - +4.1
     - 0
     - +6.6
   * - global route, repaired
     - 23,759
     - 79.75 %
     - +7.8
     - 0
     - +10.0
   * - detailed route, extracted
     - 23,759
     - 79.75 %
     - -30.9
     - -173
     - -15.1
   * - ECO, repaired
     - 24,233
     - 79.81 %
     - +29.5
     - 0
     - +15.0
   * - final, extracted
     - 24,233
     - 79.81 %
     - +28.7
     - 0
     - +11.9

Global route ended with no overflow and detailed routing and the ECO route with no marker. The
last hold repair changed nothing. ``make flat-timing`` on this top and slice run 5b passed in
both modes at both corners: setup +13.4 ps at slow (``scan_in[24]`` into slice 3's mask
accumulator, then the slices' closed-select registers into ``busy`` at +13.5 ps), hold +6.7 ps at
fast in both modes, and the spread across the hierarchy 87.2 ps at slow and 76.1 ps at fast (slice
0 first at 492.8 ps, slice 1 last at 580.1 ps at slow). So run 6's trunk trims still hold on this
route, and no input of slice 3 needed the SLVT swap of run 7. No ``signoff run`` was made on this
database: the slice under it changed again before one could run (slice run 5c), so ``make`` builds
the top anew on run 5c's views.

Run 9: the top on slice run 6
-----------------------------

Run 9 ran by ``make all`` with the flow of commit 54967c2 on the views of slice run 6, the signed
slice, from the floorplan on. The top's own ECO settings are unchanged (``eco_keep_hold_buffers``
is the slice's alone), and the final stage applied run 6's trunk trims (``final_vt.tcl``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - clock tree
     - 23,306
     - 79.69 %
     - +4.1
     - 0
     - +6.6
   * - global route, repaired
     - 23,759
     - 79.75 %
     - +7.9
     - 0
     - +10.1
   * - detailed route, extracted
     - 23,759
     - 79.75 %
     - -31.6
     - -168
     - -15.5
   * - ECO, repaired
     - 24,227
     - 79.81 %
     - +8.6
     - 0
     - +15.0
   * - final, extracted
     - 24,227
     - 79.81 %
     - +7.3
     - 0
     - +12.3

Global route ended with no overflow, and the detailed route (42 minutes at eight threads) and the
ECO route with no marker. The last hold repair changed nothing. The ECO's setup repair stopped at
+8.6 ps against its 5 ps margin (run 8: +29.5 ps), and the final database has no slew or
capacitance pin over in the flow's report.

``make flat-timing`` on this top and slice run 6 passed in both modes at both corners: setup
+14.6 ps at slow in the functional mode (+725.0 ps in shift mode), hold +7.4 ps at fast in both
modes (+10.4 ps at slow), and the spread across the hierarchy 85.8 ps at slow (slice 0 first at
493.2 ps, slice 1 last at 579.1 ps) and 74.8 ps at fast. Run 6's trunk trims still hold on this
route. ``make own-checks`` passed every check and selftest (scan shift through all 8 slice and
40 top chains, four-state on the RTL, synthesized and final netlists, SLVT 1.07 % in the slice,
0.59 % in the top and 0.99 % over the chip, slice utilization 51.84 %, channels 6.3, 7.6 and
7.3 um).

``signoff run signoff/sched_top.toml -j 8 --record`` (by hand, ``YOSYS_MAX_THREADS=1``), with
the pending row for the levels check removed, since the slice's run 6 passes, gave **SIGNOFF
PASS** on ``sched_top``: 29 checks, among them setup +5.6 ps at SS (``esync_in_valid`` into the
period-table SRAM's address), hold +12.3 ps at FF, electrical with no pin over, clock slew
34.2 ps, skew 27.8 ps, port skew 13.6 ps, IR 0.64 % (VDD at the period-table SRAM; the map is
runs/sched_top_ir.png), DRC, LVS, routing, levels (the slice's run says PASS), equivalence,
coverage (99.2 % of lines, 98.4 % of branches), mutants (30 of 30, 20 of 20) and gate-level
simulation. A first start of this run, with the levels row still in place, was stopped after
ten minutes with every check so far passing. runs/signoff.csv holds the top's figures from the
run above.

Run 10: the top on the rebuilt slice run 6 and its new views
------------------------------------------------------------

Run 10 is the top that the flow of commit 15043ac builds from an empty build folder: ``make all``
from synthesis on, with the glibc mask of every tool run, on the views of the rebuilt slice run 6
(setup and hold tables with the slice's derates over clock and data transition, and measured
clock-to-output arcs; ``runs/rebuild.rst``). The top's flow is run 9's otherwise. The working
build made it; the release run of ``runs/release_1_0_1.rst`` made it a second time from an empty
folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - placement
     - 21,740
     - 79.33 %
     - +29.6
     - 0
     - -30.2
   * - clock tree
     - 23,981
     - 79.75 %
     - +10.6
     - 0
     - -0.7
   * - global route, repaired
     - 24,256
     - 79.79 %
     - +2.3
     - 0
     - +2.6
   * - detailed route, extracted
     - 24,256
     - 79.79 %
     - -26.8
     - -31.9
     - -9.2
   * - ECO, repaired
     - 24,710
     - 79.84 %
     - +5.2
     - 0
     - +15.0
   * - final, extracted
     - 24,710
     - 79.84 %
     - +4.7
     - 0
     - +11.1

Setup is at the slow corner and hold at the fast corner, as the stage reports give them. The
global route's repairs put in 239 and 20 hold buffers; the detailed route (37.8 min at eight
threads) ended with no marker. The ECO stage put in 29 repair buffers and 424 hold buffers
(458 cells changed), routed 2,390 nets again (1,485 of them kept nets on M2 pin shapes across a
gcell line) in 70.5 min at eight threads and ended with no marker; the last hold repair changed
nothing, and the final database has no slew or capacitance pin over.

The worst setup endpoints of the final report are the slices' ``issue_ready`` inputs (slice 3
+4.7 ps, slice 2 +6.1 ps), then the period-table SRAM's address (+22.8 ps). Run 9's sign-off,
on the former views, found its worst path into that SRAM's address; the slices' inputs now carry
the views' setup tables with the derates and the input transition, which the former scalar
checks left out.

Sign-off of run 10: ``signoff run signoff/sched_top.toml --release -j 4`` (by hand, with make's
``YOSYS_MAX_THREADS`` and glibc mask) gave **SIGNOFF PASS** on ``sched_top``: 30 checks, setup
+1.2 ps at SS (``issue3_ready`` through the hold buffers ``hold3999``, ``hold3760`` and
``hold2813`` into slice 3, against the view's 269 ps setup table), hold +11.1 ps at FF, and the
``record`` check within 2 % of run 9's figures. The empty-folder run's own ``signoff run
--release`` on the same layout gave the same figures. ``make flat-timing`` fails at -1.8 ps at
slow (the same port into slice 3's issue queue, ``g_lane[1].g_entry[3]`` clock-gate enable);
flat hold from ``issue3_ready`` is +41.9 ps at fast. ``signoff run --record -j 12`` (by hand)
then renewed runs/signoff.csv with run 10's figures (SIGNOFF PASS, 29 checks).

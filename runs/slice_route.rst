Slice clock tree and routing at 1300 ps
=======================================

The frozen revision of the slice is built at 1300 ps from synthesis on. The clock tree, global
route with repair, detailed route, the ECO stage and the final extraction follow placement, each
with its own database. Figures are from the slow corner for setup and the fast corner for hold,
and those through the SRAMs rest on their typical-only Liberty, so they are estimates.

Compactor loop before the tree
------------------------------

The global-route estimate of the placed slice at 1250 ps missed by 118 ps on the loop from the
accumulator's buffer select through the closed list and the lane find-first back to the buffer
bits. Synthesis had mapped the 64-bit prefix tree to a chain of thirteen OR gates. A tighter
delay target for ABC (900 ps) changed neither area nor slack: ABC sees no wires and already
thinks the chain fast enough. We kept the ORs of each prefix level as nets instead, gave the
closed-list select sixteen copies of ``active``, and took the closed buffer's clock-gate enable
from ``scanning``. The slice then synthesized to 21,850 cells (1,366 more, most of them the kept
ORs of the picker's 128-bit and the four 64-bit trees).

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency (ps)
     - Spread (ps)
     - WNS before repair (ps)
     - Hold buffers
   * - clustered sinks (20, 30 um)
     - 189 to 485
     - 296
     - -128
     -
   * - level balancing, no clustering
     - 243 to 402
     - 159
     - -106
     - 4,820 BUFx2
   * - same, HB1 to HB4 allowed in hold repair
     - 243 to 402
     - 159
     - -107
     - 2,476

Sink clustering left the registers behind the 169 clock gates up to 300 ps apart from the free
ones. Without it, and with level balancing, the spread halved. Hold repair then added 4,820
BUFx2, most of them on the SRAM inputs, which need 50 ps of hold at the fast corner, and took
utilization to 52.3 %. With the hold buffers HB1xp67 to HB4xp67 allowed in the tree stage
alone, 2,476 cells did the same work, and utilization stayed at 51.7 %. The kit bars the xp cells
by default for their pin access. Detailed routing converged with them (see below).

Global route
------------

After repair on global-route parasitics the slice missed by 82 ps (TNS -4.4 ns, hold -24 ps)
at 52.3 % utilization, with no overflow. The worst paths all start at the closed-list select
copies, which are free registers, and end at accumulator buffer bits behind their clock gates:

.. code-block:: text

   Startpoint: u_mask_acc/closed_select[12]$_SDFF_PN0_
   Endpoint: u_mask_acc/buffer_bits[147]$_SDFF_PN0_
                      386.0  386.0   clock network delay (propagated)
                      288.6 1588.6   clock network delay (propagated)
                             -82.5   slack (VIOLATED)

The same loop from a buffer bit to a buffer bit had 89 ps to spare. At global route the free
registers arrived at 330 to 461 ps (mean 351) and the gated ones at 278 to 362 ps (mean 315),
so the tree is balanced on placement parasitics and not on routed ones. The ECO stage moves the
sixteen select copies two levels up the register tree. On the global-route database that took
the select paths from -82 ps to -6 ps and the slice's worst slack to -20 ps, a group-table
clock-gate enable from ``u_cfg/child_addr``.

Detailed route
--------------

The first detailed route stopped at once: the router no longer takes layer arguments
(DRT-0509). Global route and its repair became a stage of their own, so that detailed routing
restarts from its database. A second detailed route was stopped by hand at 33 violations, and the
third, the same run, converged to two M4 spacing markers at the read-data pins of map banks 0 and
1 and kept them through all 64 iterations (about 70 minutes on 8 threads).

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:map_rdata\[56\] inst:u_compactor/g_lane\[0\].u_bank.u_macro
       bbox = (50.1600, 42.6240) - (50.1960, 42.6720) on Layer M4

The ECO stage, run first as the way from the routed database to the final one, extracted
parasitics in its own session and so lost the router's patches: its detailed route saw 619,834
violations and was stopped. Extraction now writes a SPEF in a session of its own, and the final
database is taken from the routed one until the ECO stage has run clean. It has not run since.

Final database and sign-off
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - placement
     - 22,900
     - 48.25 %
     - +4.9
     - 0
     - -4.1
   * - clock tree
     - 26,472
     - 51.65 %
     - +6.2
     - 0
     - +4.6
   * - global route, repaired
     - 27,148
     - 52.26 %
     - -82.5
     - -4,392
     - -23.7
   * - final, extracted
     - 27,148
     - 52.26 %
     - -51.4
     - -1,923
     - -12.8

``signoff run signoff/sched_slice.toml`` on the final database (commit 51e230c) took 17 minutes
and ended SIGNOFF FAIL, with 22 checks passed: among them drc, lvs, equiv, rtl, gatesim (both
netlists), structure, crossings, power (31.9 mW), ir, coverage and mutants (27 of 30, 20 of 20).
The misses, each listed in signoff/pending:

- slack: setup -51.4 ps at SS on 139 endpoints, led by the closed-list select paths above; hold
  -12.8 ps at FF on 16 endpoints.
- clocks: 268.9 ps of clock slew at TT against 60 ps on 94 clock pins behind the clock gates,
  and port registers up to 114.7 ps from the mean against 65 ps.
- electrical: 85 slew and 1 capacitance misses, and 74 ports with no buffer.
- routing: the two spacing markers above.
- sdc: the functional mode runs at 1.30 ns, the frozen revision's period, against the 1.25 ns
  target.
- record: no recorded figures yet.

Our own checks on the same database: the scan shift through all eight chains of the final
netlist passes, the SLVT share is 1.44 %, and utilization is 52.26 % against 52 %, a miss.

Run 2: SRAM clock buffers and port buffers
------------------------------------------

Reading the first final database showed that the worst clock-slew pin,
``u_holding/start_root[3]``, is a free register, not one behind a clock gate as the record
above had it. Its leaf net also carried the clock pin of ``u_mask_high``: the SRAM pins had been
hung on the nearest leaf nets, three of them on one, and the long wires to the SRAMs' west edges
slowed every register on those leaves. The same registers were the late port registers (114.7 ps
from the mean).

We made three changes for this run, with the RTL changes made after the freeze, which give a new
netlist and a run from synthesis on (flow at commit fdfd620):

- Each SRAM clock pin gets a BUFx12f of its own, placed beside the driver of the nearest leaf net
  and fed from that driver's input, so that the SRAM arrives at the leaf level and its long wire
  hangs on a buffer that drives nothing else. Feeding the buffers from the parent nets at the
  SRAMs instead, which we tried first, slowed whole subtrees and left hold at -28.9 ps after
  repair at global route.
- Every port that meets logic without a buffer or inverter of its own gets a BUFx2 at the port
  after global placement (300 ports).
- Detailed routing stops after 30 iterations. The first run had its last two markers by the
  twelfth and kept them to the 64th.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - placement
     - 23,090
     - 48.17 %
     - +14.7
     - 0
     - -7.4
   * - clock tree
     - 26,258
     - 51.30 %
     - +3.6
     - 0
     - +8.4
   * - global route, repaired
     - 26,674
     - 51.76 %
     - +2.6
     - 0
     - -10.3
   * - final, extracted
     - 26,674
     - 51.76 %
     - -5.3
     - -21
     - -3.7

Hold read +9 ps at the end of the hold repair at global route and -10.3 ps once the incremental
route had routed the hold buffers in. Detailed routing took 50 minutes on 8 threads and again
ended on the two M4 spacing markers at ``map_rdata[56]`` and ``map_rdata[84]``.

The ECO stage was then put on the path to the final database, with repair_design aiming 20 %
under the slew limit (its lumped-load table reads up to 11 % under the driver slew that timing
reports), the nets of cells beside a change taken off with the changed ones, and access points
worked out again. On the extracted parasitics it repaired 153 slew misses and 49 hold endpoints,
but each of its three detailed routes stopped with DRT-1231 on a scan-enable pin
(``u_group_table/g_group[29].root[0]``, then ``u_issue_queue/issue_desc[67]`` twice). The final
database is therefore still taken from the routed one, and the ECO stage is open.

The cause was in the wires the ECO keeps, not in the placement: the failing flop and its
neighbours had not moved. The scan-enable pin of SDFHx1 has an M2 shape about 1 um long. A kept
wire that ends on that shape past a gcell line has its pin found in a route box that holds none
of the pin's access points, and the router stops. The halo only moved the failure to another
kept scan-enable net. The stage now routes again, besides the nets of changed cells, every kept
net on an M2 pin shape that crosses a gcell line (1,670 of the 2,207 nets it took off), and the
halo is gone. A run of that stage on this slice's routed database, outside the flow on 4 route
threads, finished its detailed route in 86 minutes:

.. list-table::
   :header-rows: 1

   * - ECO on the slice
     - Before repair
     - After repair
   * - setup WNS
     - -5.3 ps
     - +0.5 ps
   * - hold WNS
     - -3.7 ps
     - +10.0 ps
   * - slew misses (flow's count)
     - 91
     - 3

It left five markers: the two M4 spacing markers at ``map_rdata[56]`` and ``map_rdata[84]``, and
three new M4 shorts at the ``map_rdata[102]`` pin of map bank 3 (against the macro, VDD and
``map_rdata[107]``). Until those are cleared the stage stays off the path to the final database,
and nothing of that run is signed off.

``signoff run signoff/sched_slice.toml --record`` on this database took 16 minutes and ended
SIGNOFF FAIL with 22 checks passed, among them drc, lvs, equiv, gatesim, ir, power (31.9 mW),
coverage and mutants. Port skew, capacitance and port buffers now pass. The misses, each in
signoff/pending:

- slack: setup -5.3 ps at SS on 5 endpoints (closed-list select into the accumulator buffers),
  hold -3.7 ps at FF on 3 scan inputs.
- clocks: 201.3 ps of clock slew at TT on 42 pins, leaf nets of the gated ``staging_clk`` tree
  that the router laid mostly on M2 and M3.
- electrical: 91 slew misses at SS, worst 398 ps, left by repair_design at no slew margin.
- routing: the two M4 markers. sdc: the 1.30 ns period against the 1.25 ns target.

.. code-block:: text

   fail  slew/func/TT: 201.33 ps (at most 60), u_cfg/child_wdata[48]$_SDFF_PN0_/CLK; 42 of 3582 pins over
     8   31.4   17.8   19.4 1552.7 ^ clkbuf_5_31__f_u_cfg/staging_clk/Y (BUFx12f_ASAP7_75t_L)
                197.3   59.3 1612.0 ^ u_cfg/child_wdata[48]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

Run 3: leaf buffers at their sinks, bank rows apart, ECO on the path
--------------------------------------------------------------------

Run 2 left four classes open on the slice, and we traced each to its cause before this run
(flow at commit 73db385, from the floorplan on):

- Clock slew. The 42 pins over 60 ps were on leaf nets of the gated ``staging_clk`` tree, whose
  BUFx12f drivers the tree builder had left up to 42 um from their eight registers. The global
  router keeps only the upper nets of a tree on the clock layers (89 % of the leaf wire was on
  M2 and M3, against 18 % of the upper nets), so each such leaf was 150 um of M2 and M3. Sink
  clustering with a 20 um diameter, tried at the tree stage, left leaves of 56 um. The tree stage
  now moves every leaf buffer more than 5 um from the centre of its sinks to that centre (60 of
  520 this run, 896 um in all), which puts the long wire on the parent net, on M4 and M5. A
  dummy load that the tree builder leaves on a leaf net goes beside the buffer: one stood 32 um
  from its driver.
- Slew. repair_design reads the limit from the driver's lumped-load table, up to 11 % under the
  driver slew that timing reports. Every repair stage now aims 20 % under the limit.
- Routing markers. The two M4 spacing markers sat at the top read-data pin of each lower map bank,
  one M4 track below the upper bank, which abutted it. The bank rows now stand eight cell rows
  (2.16 um) apart.
- Setup and hold on extracted parasitics. The ECO stage is on the path to the final database, with
  5 ps of setup and 12 ps of hold margin. A 14 ps hold margin took the slice to 52.07 %
  utilization against its 52 % bound, and area recovery by repair_timing -recover_power brought it
  to 51.91 % but left 948 slew misses, which repair_design then bought back to 52.12 %.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Slew misses
   * - placement
     - 22,952
     - 48.25 %
     - +4.4
     - 0
     - -0.6
     - 0
   * - clock tree
     - 26,063
     - 51.33 %
     - +3.8
     - 0
     - +8.4
     - 0
   * - global route, before repair
     - 26,063
     - 51.33 %
     - -163.8
     - -45,898
     - -16.0
     - 42
   * - global route, repaired
     - 26,548
     - 51.79 %
     - -16.4
     - -185
     - -1.3
     - 1
   * - detailed route, extracted
     - 26,548
     - 51.79 %
     - -20.7
     - -235
     - -5.6
     - 4
   * - ECO, repaired
     - 26,780
     - 51.94 %
     - +5.0
     - 0
     - +12.0
     - 0
   * - final, extracted
     - 26,780
     - 51.94 %
     - -5.7
     - -44
     - +8.6
     - 0

Slew misses are the flow's own count at the slow corner. Detailed routing ended with no marker
(run 2 left two at the map banks), and the ECO stage's route,
which took 2,547 nets off (1,706 of them kept nets on M2 pin shapes across a gcell line), ended
with none too. The mean register latency of the views fell from 269.1 to 259.4 ps at slow and
from 171.0 to 163.0 ps at fast.

The setup misses are all one family: the closed-list select registers into the accumulator
buffers, 14 endpoints at sign-off. The launch registers hang on the register tree and the
captures behind the accumulator buffers' clock gates, and the launch clock comes 114 ps later:

.. code-block:: text

                      383.7  383.7   clock network delay (propagated)
                30.9    0.0  383.7 ^ u_mask_acc/closed_select[3]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   ...
                      269.9 1569.9   clock network delay (propagated)
                            -5.7   slack (VIOLATED)

The ECO stage repaired these paths to +5.0 ps on estimated wires for the nets it changed, and the
routed wires took 10.7 ps of that back. The skew comes from the tree builder's balance: it put
six BUFx12f delay buffers and a root buffer ahead of the register tree to match the gated
branches, but on placement parasitics the register tree then reaches these registers 140 ps
after the gated branch, and 170 ps after it on global-route parasitics, in run 2's tree as well
as in this one. Fewer delay buffers at the register-tree root would cut both the skew and the
slice's insertion delay. That needs a new tree and route of the slice, which this run did not
have time for.
Run 4: delay chain trimmed, upper clock buffers at their loads
--------------------------------------------------------------

Run 3 left the slice's setup misses and most of the flat spread in its register tree, so this run
changes the tree stage and what the top reads from the slice (flow at commit a73f57b, from
synthesis on, since the slice's settings changed):

- The SRAM clock attachment takes only leaf nets of the ungated register tree. The mask_low SRAM
  now hangs beside the map banks' buffers, not on a delay net of a gated branch.
- Each scan-in port gets its first buffer at the port. Slice pin ``scan_in[7]`` carried 100 um of
  wire (12.9 fF) in run 3.
- The views carry no input transition limit on ``slice_id``, which the top ties.
- The tree builder's delay chain at the register-tree root is cut back to the smallest spread of
  register and SRAM clock arrivals at slow on placement parasitics (one of its six BUFx12f).
- Every clock buffer above the leaves moves to the centre of its loads, four passes from the
  leaves up (49, 11, 8 and 4 buffers, 932 um in all).
- The ECO stage's setup margin is 12 ps, for the 10.7 ps that run 3's ECO route took back.

The first try of this run had the trimmed chain alone. At global route one BUFx12f
(``clkbuf_3_2_0_core_clk_regs``) drove eleven loads, ten of them within 12 um of each other and
the eleventh, the closed-select registers' leaf buffer, 36 um away, and that leaf took 118 ps.
The repaired global route ended at -77.0 ps (TNS -5.1 ns, hold -23.7 ps) against run 3's -16.4 ps,
and we stopped it there. We then compared tree stages on run 4's placement at global route before
repair, each with the same placement and the flow's own tree stage:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Spread slow (ps)
     - Spread fast (ps)
   * - as in run 3
     - -232.7
     - -62.7
     - -22.9
     - 106.1
     - 87.0
   * - chain trimmed
     - -186.2
     - -46.6
     - -28.2
     - 91.4
     - 77.0
   * - upper buffers moved
     - -158.1
     - -23.8
     - -36.0
     - 92.3
     - 76.6
   * - both (this run)
     - -167.2
     - -36.0
     - -9.8
     - 83.9
     - 63.8

The spread is that of the register and SRAM clock arrivals on global-route parasitics, without
derating. Two further ideas made it worse and were dropped: splitting every upper net whose loads
span more than 40 um (221 ps of spread, since split nets in front of the clock gates delayed whole
gated branches), and OpenROAD's repair_clock_nets at 40 um after the leaf move (515 ps, with
SRAM clock pins up to 896 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Slew misses
   * - placement
     - 22,954
     - 48.25 %
     - +4.4
     - 0
     - -0.6
     - 0
   * - clock tree
     - 25,981
     - 51.27 %
     - +2.3
     - 0
     - +8.4
     - 0
   * - global route, before repair
     - 25,981
     - 51.27 %
     - -154.5
     - -37,442
     - -2.6
     - 88
   * - global route, repaired
     - 26,383
     - 51.69 %
     - -41.8
     - -192
     - -7.5
     - 23
   * - detailed route, extracted
     - 26,383
     - 51.69 %
     - -39.2
     - -75
     - -11.1
     - 27
   * - ECO, repaired
     - 26,611
     - 51.84 %
     - +15.1
     - 0
     - +12.0
     - 2
   * - final, extracted
     - 26,611
     - 51.84 %
     - +4.6
     - 0
     - +10.5
     - 14

Detailed routing and the ECO route ended with no marker. The worst path is still a closed-select
register into the compactor, launched at 382 ps: the global router gives that leaf buffer's
input a long wire, since the leaf's ten registers lie 36 um south of the other ten loads of
their parent net. The repair at global route could not close it (-41.8 ps), and the ECO stage's
12 ps margin did, with 10.5 ps lost again in its route. The views' mean register latency is
266.9 ps at slow, 203.2 ps at typical and 167.4 ps at fast (run 3: 259.4, 197.8 and 163.0), so
moving the upper buffers cost more insertion delay than the trimmed buffer saved.

``signoff run signoff/sched_slice.toml`` on this database passed 27 checks, slack among them
(setup +4.6 ps at SS, hold +10.5 ps at FF, +16.2 ps at TT), clocks (skew 76.0 ps, slew 46.0 ps at
TT), routing, DRC, LVS, IR (0.95 %) and power (33.4 mW). The pending row for setup then had
nothing under it. It failed on electrical alone:

.. code-block:: text

   fail slew/func/SS: 14 pins over; worst u_mask_acc/load_slew185/A 0.9702 ns (at most 0.32)
   fail capacitance/func/SS: 2 pins over; worst u_mask_acc/hold771/Y 37.88 fF (at most 23.04)

All 16 pins are on mask SRAM write-data nets (``mask_wdata[74]`` and its neighbours). The ECO
stage's hold repair put an HB4xp67 in at each net's driver, and its route then took the net from
that buffer to its two repeaters, whose pins lie within 20 um of each other, over 188 to 214 um
(``u_mask_acc/net771``: 213.7 um). We tried two repairs. A repair_design after the hold repair in
the ECO stage read the new nets on wire-load models (EST-0027), changed nothing, and gave a
byte-identical database, so it was taken out again. A repair_design on the final database with
its extracted parasitics, run as a probe, added 3 cells and left ``load_slew185/A`` at 456 ps.
The detour is the router's at the SRAM's pin edge, where the hold buffers and repeaters crowd, and
its fix belongs to the ECO's placement of those buffers or to a route of these nets alone. The
miss stands in signoff/pending. The rerun also renewed runs/signoff.csv (record) from this
database.

A third attempt tested whether the detour comes from the ECO route's order, in which these nets
were routed again with 2,552 others. On a copy of the ECO stage's database, the wires of the five
nets behind the 16 pins (``u_mask_acc/net771``, ``net879``, ``net899``, ``mask_wdata[223]`` and
``mask_wdata[219]``) were taken off and routed again alone (incremental global route, then
detailed route at four threads: 50 minutes, no marker left). They came out at 213.9, 186.5, 126.3,
243.1 and 233.1 um, as long as before, and the same 14 slew and 2 capacitance pins stayed over
their limits on the extracted copy (``load_slew185/A`` 965 ps). The detour is therefore set by the
wires already in the channel between the two mask SRAMs, where both SRAMs' write-data nets and
their repeaters meet, and not by the ECO route's order. Its fix is in the floorplan or placement
of that channel (its width, or the repeaters' rows), which takes a new slice run from the
floorplan and a new top run on its views; it is left for that run.

Run 5: the ECO stage's legalizer and the test-enable net
---------------------------------------------------------

Run 4's electrical misses were traced on its own databases before this run (OpenROAD sessions on
copies of ``5_route.odb``, ``5_eco.odb`` and ``final.odb``, with the wires read from DEF). The
cause of the write-data detours was not the one recorded for run 4:

- The ECO stage added no hold buffer on a mask SRAM input. The 198 hold buffers on the write-data
  trees were placed by the tree stage's hold repair, and the pins' worst hold slack stayed
  positive at every stage (+10.6 ps after the tree, +11.3 ps extracted after routing).
- The five nets behind the 16 pins were 17 to 30 um long after routing. The ECO stage's
  ``detailed_placement`` ran with every cell free, and moved one cell on four of them by 0.05 to
  0.32 um (``hold771``, ``hold879``, ``hold899``, ``u_cfg/_2552_``); its repair resized the hold
  buffer on the fifth (``hold1015``). Every net of a changed cell is routed again, and these came
  back at 123 to 243 um. The incremental global route's guides already carried the detour, which
  is why run 4's third attempt, routing them again from those guides, gave the same lengths.
- The routed demand in the central region's lower half is high on M4 (62 % of its free track
  length, against 37 % in the east part), 78 % of it the mask SRAMs' data nets, so a net torn up
  there is routed round. Cell density there (43.6 % of the free row area) is not the driver.
- The test-enable net ``net505`` (``wire505``, a BUFx16f, 216 um to 39 clock-gate SE pins) was
  already that long after routing. Only the placement stage repairs it: the later stages'
  ``repair_design`` runs with ``func.sdc``'s case analysis in force, and repair leaves a constant
  net alone.

The ECO stage (flow/lib/eco.tcl, both levels) changed in two steps, each run from the slice's
routed database of run 4 (the floorplan, placement, tree and route are run 4's):

- Run 5a: unchanged cells are locked around the ECO stage's ``detailed_placement`` (as the last
  hold repair and the 800 MHz rounds already did), and the test ports are free for its
  ``repair_design``. The ECO route took 2,233 nets again (run 4: 2,552). The final database had
  setup +7.1 ps and hold +10.3 ps in the flow, and two slew pins over: the SE pins, at 331.4 ps,
  since ``repair_design`` with the test ports free still left ``net505`` as it was. Every
  write-data pin passed.
- Run 5b: after ``repair_design``, loads still over their slew limit on the extracted wires are
  split off behind a BUFx4f at their centre (one buffer a net). In the ECO stage of this run that
  was ``net505``'s two ``u_mask_acc/g_buffer`` gates.
- Run 5c: the split puts each group's buffer halfway from the net's driver, and takes every load
  of such a net within 5 % of its limit, grouped by place (within 20 um). In run 5b the buffer at
  the two far loads took the long wire's slew at its own input (354.2 ps), and the reroute of
  ``net505`` put lane 0's nine SE pins at 322.8 to 330.9 ps. In this run's ECO stage the split
  made two groups, the two mask accumulator gates (buffer at 88.8, 41.2 um) and eight of lane 0's
  gates (76.0, 55.6 um). Every SE pin passed. Three pins were over on the write-data net behind
  ``hold1015`` (355.4 ps at ``u_mask_acc/load_slew337/A``): the ECO's setup repair resized that
  hold buffer, and the ECO's route of its net, among 2,000 others, came back 81.9 um long over
  pins 16.8 um apart, as in run 4.
- Run 5d: the last hold repair routes detoured nets again, those whose wire is longer than three
  times their pins' half perimeter plus 20 um. On run 5c's ECO database five nets counted
  (``u_mask_acc/net1015``, both mask accumulator gates' enable nets and two compactor nets, 81 to
  104 um over 17 to 24 um), four of them already as long after routing. With the kept nets on M2
  pin shapes, the stage routed 1,776 nets again.

.. list-table::
   :header-rows: 1

   * - Final database
     - Cells
     - WNS (ps)
     - Hold WNS (ps)
     - Slew pins over (flow)
     - Worst slew (ps)
   * - run 4
     - 26,611
     - +4.6
     - +10.5
     - 14 (and 2 capacitance pins)
     - 970 (write-data)
   * - run 5a, cells locked
     - 26,611
     - +7.1
     - +10.3
     - 2
     - 331.4 (SE)
   * - run 5b, split at the loads
     - 26,612
     - +9.4
     - +10.1
     - 10
     - 354.2 (SE net)
   * - run 5c, split halfway
     - 26,613
     - +5.6
     - +10.2
     - 3
     - 355.4 (write-data)
   * - run 5d, detours routed again
     - 26,613
     - +6.8
     - +8.9
     - 3
     - 355.4 (write-data)

Slew pins are counted by the flow's own report at the slow corner on the extracted final
database. Run 5d's route of the detoured nets gave them the same wires (``u_mask_acc/net1015``
81.9 um again): the incremental global route routes only nets whose pins changed, and kept these
nets' stored guides, which the detailed route then followed. Run 5d's hold stage was therefore
not taken into the flow, and the flow stands at run 5c (commit recorded in the README).

What is left is one net of the write-data trees, and its cause is the ECO's route of a net whose
cell the ECO changed, in the crowded M4 of the central region's lower half. Two ways to close it
are open and were not tried: keep the setup repair from resizing the write-data hold buffers,
which the tree stage placed and which no later stage needs to change, or give a detoured net new
guides before its detailed route (its pins moved by a site, or its guides cleared and routed).

``signoff run`` on run 5c's database was started in a separate checkout of the same commit, with
the results below.
``signoff run signoff/sched_slice.toml`` on run 5c's database (in the build, after ``make``
wrote its GDS) gave SIGNOFF OPEN: 27 checks passed, slack among them (setup +5.6 ps at SS, hold
+10.7 ps at FF), clocks (slew 47.3 ps at TT), IR (0.95 %), routing, DRC and LVS, and electrical
failed alone:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst u_mask_acc/load_slew337/A 0.3554 ns (at most 0.32),
        u_mask_acc/hold1015/Y 0.3526 ns (at most 0.32)

A further try (run 5e, in a separate checkout, not taken into the flow) moved each detoured
net's driver by one site and back before the last hold repair's route, so that the incremental
global route would take its nets as changed. It routed 1,790 nets again in 40 minutes, and
``u_mask_acc/net1015`` came back 81.9 um long once more, as did the other four. So the detour
is not only the stored guides: the global route of that net in the crowded M4 takes the same
long path, and the fix is to keep that net's cell unchanged (or its route short) in the ECO stage.

A first sign-off run on this database, in the separate checkout, read a GDS written before run
5c's final database and failed LVS on 12,045 missing wires; it was stopped, and the run above
replaced it. runs/signoff.csv holds the slice's figures from the run above.

Run 6: the tree stage's hold buffers kept through the ECO's repair
------------------------------------------------------------------

Before this run, run 5c's ``5_route.odb`` and ``5_eco.odb`` were compared cell by cell (an
OpenROAD session on each, masters listed and joined). The resize of ``hold1015`` that run 5
put on the ECO's setup repair was ``repair_design``'s: the setup repair resized 14 cells, none of
them a hold buffer, while ``repair_design`` at its 20 % slew margin resized 21, among them twelve
mask SRAM write-data hold buffers (``u_mask_acc/hold967`` to ``hold1021``), ten from HB4xp67 to
HB1xp67 and two to BUFx2. On run 4's routed wires (``5_route.spef``, slow corner) those twelve
nets' loads read 260.0 to 323.5 ps against the 320 ps limit, so only ``net1021`` was over; the
other eleven were inside the margin and changed only because of it. Each resized cell's nets are
routed again, and one of them (``net1015``) came back round the crowded M4.

The ECO stage (flow/lib/eco.tcl) now keeps, where the level's ECO file sets
``eco_keep_hold_buffers`` (the slice's does, the top's doesn't), every hold buffer and its output
net from ``repair_design`` and both setup repairs. They are free for the slew split, which takes
a net that is over its limit on the routed wires and leaves the buffer itself as it is, and for
the hold repair, which stopped with RSZ-3009 where a load's net was kept (the first start of this
run, 3 minutes in). The new hold buffers join the kept ones for the last setup repair.

The run started from run 4's routed database, as run 5 did (``make slice-gds slice-abstract``):

- ``repair_design`` resized 9 cells and put 45 buffers on 42 nets (run 5c: 21 and 52 on 50); the
  slew split took ``net505`` as before and ``u_mask_acc/net1021``'s two loads, each behind its
  own BUFx4f (16.6 um apart); setup repair resized the same 14 cells and hold repair added 176
  buffers. 245 cells changed and 2,208 nets were routed again; the ECO route ended with no
  violation.
- The ECO's route read setup +12.6 ps and hold +10.1 ps at once on its own extracted wires, with
  no slew or capacitance miss, so the last hold repair changed no cell.
- Final database: 26,608 cells, 51.84 % utilization, 1.07 % SLVT, setup +12.6 ps, hold
  +10.1 ps, no slew or capacitance pin over in the flow's report.

``signoff run signoff/sched_slice.toml -j 8 --record`` on it: electrical passed every pin and
failed only on its pending row, which had nothing left to hold (``nothing fails under the
pending row sched_slice:electrical:*: remove the row``). The row was removed and the run
repeated; its result follows.

The repeated run gave **SIGNOFF PASS** on ``sched_slice``: 28 checks passed (frozen, antenna,
rebuilt, levels and faults not applicable), among them setup +12.6 ps at SS, hold +10.9 ps at FF,
electrical with no pin over, clock slew 46.6 ps at TT, skew 74.4 ps, port skew 40.0 ps, IR drop
0.95 % (VSS at ``u_compactor/g_lane[0].u_bank.u_macro``), DRC, LVS, routing, equivalence and
mutants. runs/signoff.csv holds the slice's figures from this run.

.. list-table::
   :header-rows: 1

   * - Final database
     - Cells
     - WNS (ps)
     - Hold WNS (ps)
     - Slew pins over (flow)
     - Sign-off
   * - run 5c
     - 26,613
     - +5.6
     - +10.2
     - 3
     - SIGNOFF OPEN (electrical)
   * - run 6
     - 26,608
     - +12.6
     - +10.1
     - 0
     - SIGNOFF PASS

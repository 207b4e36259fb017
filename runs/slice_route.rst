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

Slice placement at 1250 ps
==========================

The slice is placed in a core of 202.0 x 72.1 um (3,741 sites by 267 rows) inside a die of
203.1 x 73.2 um. The two mask SRAMs stand on the south edge with their pins facing the 62 um
central region between them, the four map banks form a 2x2 block in the middle of that region,
and the child SRAM stands on the south edge of the east part. Placement is timing driven, with
``repair_design`` and ``repair_timing`` after it, ideal clocks, scan flops, clock gates, 5 %
OCV (10 % on the fakeram cells) and 40 ps of setup uncertainty. Every figure below is from the
slow corner with placement parasitics, and those through the SRAMs rest on their typical-only
Liberty, so they are estimates.

Run 1: the slice number on the pick path
----------------------------------------

The first run missed by 3 ps, on paths that start at ``slice_id``:

.. code-block:: text

   Startpoint: slice_id[0] (input port clocked by core_clk)
   Endpoint: u_picker/pending[70]$_SDFF_PN0_
                         750.0  750.0 v input external delay
                              1184.5   data arrival time
                                -3.1   slack (VIOLATED)

``slice_id`` had the 60 % budget of the other east ports, but the top ties it to a constant, and
it feeds the compare of each child record's slice with the slice's own number
(``record_local`` in ``rtl/sched_picker.sv``). We gave it a nominal external delay instead
(now 1 % of the period, which the slice's sign-off configuration also states). The constraint
on every other port is unchanged.

Run 2 and later: chains and the final database
----------------------------------------------

Run 2 met timing. Run 3 stitched the eight chains after global placement, and run 4 used the
shared stitcher (``flow/lib/scan_stitch.tcl``), which also buffers long links. Both stayed
within a few ps of zero, which is the spread we saw between repeated runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Utilization
     - Setup WNS (ps)
     - Setup TNS (ps)
     - SLVT
   * - 1
     - 21,303
     - 47.45 %
     - -3.10
     - -6.36
     - 6.0 %
   * - 2, slice_id static
     - 21,184
     - 47.31 %
     - +2.65
     - 0
     - 1.9 %
   * - 3, chains stitched
     - 21,185
     - 47.33 %
     - -1.59
     - -1.59
     - 1.9 %
   * - 4, shared stitcher
     - 21,115
     - 47.27 %
     - +3.15
     - 0
     - 2.0 %

Run 4 is the placed slice: 3,007 um2 of cells, 52 um2 of taps and 3,824 um2 of SRAMs in
14,563 um2 of core, 3,510 scan flops in eight chains of 438 or 439. Its worst path runs from the
accumulator's buffer select through the closed list into the compactor's lane OR trees and on
to ``busy``:

.. code-block:: text

   Startpoint: u_mask_acc/active$_SDFF_PN0_
   Endpoint: busy$_SDFF_PN0_
        239.4 v u_mask_acc/_4182_/Y (OAI21x1_ASAP7_75t_R)
        307.0 v u_compactor/_1049_/Y (OR5x1_ASAP7_75t_L)
        ...   twelve OR4 and OR5 levels in u_compactor
       1073.0 v rebuffer889/Y (BUFx6f_ASAP7_75t_L)
       1183.2 v busy$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                 3.15   slack (MET)

In the RTL that is ``closed_list`` (``rtl/sched_mask_acc.sv``, the select on ``active``), the
64-bit ``lane_any`` of each lane and ``scan_left`` (``rtl/sched_compactor.sv``), and the
``busy`` register (``rtl/sched_slice.sv``). The same chain ends at ``issue_last``
(``last_next`` in ``rtl/sched_issue_queue.sv``) and in the accumulator's ``buffer_bits``.
It is the path to shorten first if the tree or routing takes the margin away.

Shift mode
----------

The shift constraints read without a warning. Setup slack is 6,145 ps and hold -0.5 ps with
ideal clocks. OpenSTA passes no clock edge through a clock gate whose test enable is held high,
so 3,616 gated registers show as unconstrained in our own session. Sign-off times them, and
its early run passes ``constrained`` in both modes.

Global-route estimate
---------------------

A global route of the run 4 database (not part of the flow, routing M2 to M5 at an adjustment
of 0.25) has no overflow, with 36 % of the resources used:

.. code-block:: text

   Total          1228534        436987           35.57%             0 /  0 /  0
   worst slack max -124.51
   tns max -14890.58

With global-route parasitics the slice misses by 125 ps. The worst paths are the table reads
into ``cfg_rdata`` (the 128-way ``root_table[index]`` read of ``rtl/sched_group_table.sv`` into
``rdata_next`` of ``rtl/sched_slice_cfg.sv``), followed by the accumulator's ``buffer_bits``.
Nothing was repaired at global route yet. The table read is a configuration access and can take
a register stage without touching the pick timing.

Not checked: hold (no tree), routing, DRC and IR drop. The SLVT share is 2.0 %, under the 12 %
allowed at freeze.

Run 5: the group-table read takes two cycles
--------------------------------------------

Following the global-route estimate of run 4, the configuration read of ``GROUP`` now registers
a 16-to-1 choice within each bank of 16 groups (``bank_entry`` in
``rtl/sched_group_table.sv``) and makes the 8-to-1 choice in the next cycle, so a GROUP read
answers one cycle later. Picks are untouched. The bench passes unchanged (15 of 15 items).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Utilization
     - WNS placed (ps)
     - WNS at global route (ps)
     - TNS at global route (ps)
   * - 4
     - 21,115
     - 47.27 %
     - +3.15
     - -124.5
     - -14,891
   * - 5
     - 21,375
     - 47.48 %
     - +1.77
     - -118.1
     - -14,486

The table read is gone from the worst paths. The estimate is now led by the compactor's
single-cycle loop:

.. code-block:: text

   Startpoint: u_mask_acc/active$_SDFF_PN0_
   Endpoint: u_mask_acc/buffer_bits[231]$_SDFF_PN0_
      4    7.8   38.9   61.0   61.0 ^ u_mask_acc/active$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_L)
      2    2.1   30.8   53.0  278.0 v u_compactor/_1658_/Y (OR5x1_ASAP7_75t_SL)
      ...  eleven more OR4 and OR5 gates in series
      1   13.4  121.1   87.0  864.7 v u_compactor/_1673_/Y (OR5x1_ASAP7_75t_SL)
                              1300.1   data arrival time
                              -118.1   slack (VIOLATED)

The lane's 64-bit find-first is written as a balanced prefix tree, but synthesis maps it to a
chain of thirteen OR gates, and the path also carries the choice of the closed buffer by
``active``. This is the next item: keep the tree through synthesis, and take the closed-buffer
choice off the loop. The global-route figures come from a scratch script (global route with
``-allow_congestion``, then ``estimate_parasitics -global_routing``) that is not part of the flow.

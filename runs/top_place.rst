Top placement at 1250 ps
========================

The top is placed in a die of 920.0 x 88.0 um. West to east it holds slice 0 and slice 1 in R0,
the top's own region of 70 um, and slice 2 and slice 3 in MY, with channels of 6.3 um between
them and about 7.4 um north and south. The slices are read by the LEF and the three Liberty
views written from the placed slice (``make slice-abstract``), so every figure that involves a
slice port rests on an abstract and is an estimate. The period table sits west in the region
near the edge sync pins and the trace log east near the AHB pins. Each issue and enable port
stands right above its slice pin on the north edge.

Run 1: unstitched slice chains and unplaced scan pins
-----------------------------------------------------

The first run failed its checks:

.. code-block:: text

   Warning: There are 32 unconstrained endpoints.
     scan_out[0]
   [WARNING DPL-0387] BTerm scan_in[0] is unplaced.

The RTL drives a constant on each slice's ``scan_out``, so the slice's timing model had no arc
to that pin, and the top's ``scan_out[31:0]`` had no arrival. The slice's chains are now
stitched in its place stage, and its model carries clock-to-output arcs for them.

The 240 scan pins were unplaced because the pattern ``scan_in\[[0-9]\]`` lost its
backslashes in a Tcl list, so it matched nothing, and no check noticed. The floorplan now lists
the chain ports by number, and both stages check that every port is placed.

Later runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Own cells
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Checks
   * - 1
     - 19,181
     - +127.4
     - 0
     - failed
   * - 2, slice chains stitched
     - 19,212
     - +124.6
     - 0
     - passed
   * - 3, sequencer and registers RTL revised
     - 19,177
     - +25.8
     - 0
     - passed
   * - 4, shared stitcher
     - 19,144
     - +26.6
     - 0
     - passed

Run 4 is the placed top: 2,813 um2 of its own cells and 130 um2 of taps, with eight chains of
its own (seven of 447 or 448 on ``core_clk``, chain 39 of 96 on ``hclk``). Its worst path ends
at the borrow of the sequencer's key compare, ``behind[r] = next_low[r] < current_time[23:0]``
registered into ``behind_held`` (``rtl/sched_sequencer.sv``), at +26.6 ps. The crossing paths
into ``hclk`` keep more than 850 ps against their 1250 ps bound.

A global route of the run 4 database (M2 to M7, not part of the flow) has no overflow and
12 % of the resources used. With its parasitics the same sequencer path misses by 12.5 ps
(TNS -12.5 ps), which repair after global routing should recover.

Not checked: the slices' internal paths (the top's timing uses their models), hold, the clock
trunk, routing, DRC and IR drop. The top's shift constraints read without a warning, and
1,283 gated registers show as unconstrained in OpenSTA in shift, as in the slice.

Global-route estimate
---------------------

A global route of the run 4 database (a scratch script, not part of the flow: global route with
``-allow_congestion``, then ``estimate_parasitics -global_routing``) leaves the top at
-12.5 ps of setup slack (TNS -12.5 ps) at 1250 ps, against +26.6 ps at placement. The slices
are read through their placed abstracts, so paths inside them are not in this figure.

Slice synthesis and the cone-block count
========================================

The slice was synthesized with Yosys (read_slang, ASAP7 slow corner, LVT first with RVT, ABC
timed at 1250 ps) at three values of ``CONE_BLOCKS``. The plan asks for the value between 192
and 256 that comes nearest 24,000 cells per slice. We ran ``make slice-synth`` with
``CONE_BLOCKS`` set on the command line and read the cell count from ``stat``:

.. code-block:: text

       20272 2.62E+03 cells      (CONE_BLOCKS = 256)
       19970 2.57E+03 cells      (CONE_BLOCKS = 224)
       19526 2.52E+03 cells      (CONE_BLOCKS = 192)

.. list-table::
   :header-rows: 1

   * - CONE_BLOCKS
     - Cells
     - Cell area (um2)
     - Below 24,000
   * - 256
     - 20,272
     - 2,616
     - 3,728
   * - 224
     - 19,970
     - 2,570
     - 4,030
   * - 192
     - 19,526
     - 2,520
     - 4,474

The count moves little with the parameter, because the mask SRAMs keep their full size and most
of the cells sit in the group table, picker, queue and configuration path. Every value stays
below 24,000, so 256 comes nearest and stays as the RTL default. The flow passes no parameter.

The 256 netlist holds 3,510 flops (all DFFHQNx1, LVT), 169 clock gates and about 2,460 buffers
that ABC adds for fanout. The units stay as separate modules (``sched_picker``,
``sched_mask_acc`` and the rest), so the floorplan and the path reports name them.
Placement adds about 900 cells (repair buffers and chain buffers), which gives about 21,100
cells per placed slice.

Not done: the count was taken at the slow corner's mapping only, and no run tried the other VT
orders.

Slice floorplan trial on a stand-in netlist
===========================================

Before the slice RTL linted, we ran the floorplan and place stages on a stand-in netlist in the
build folder: the slice's full port list, its seven macros behind the real SRAM wrappers, one
clock gate and 511 flops. It was not committed. The run found three faults in the flow, each
of which would have stopped the real slice as well.

Blockages beside the SRAM pins
------------------------------

The strips beside each SRAM pin edge are density-limited blockages (``create_blockage
-max_density 40``), which keep room for the hold buffers. ``check_placement`` counted every
endcap inside them as lying outside the rows:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (521).
   [ERROR DPL-0033] detailed placement checks failed.

The legalizer takes any blockage as a gap in the rows. The place stage now removes the strips
after global placement, where they have done their work.

Open scan inputs
----------------

The flops become SDFH scan flops in the floorplan stage. With their scan inputs left open, every
one of them was an unconstrained endpoint:

.. code-block:: text

   Warning: There are 511 unconstrained endpoints.
     acc_q[0]$_SDFF_PN0_/SI

Each scan input now takes its own flop's output until the chains are stitched after global
placement. That also loads each output as a chain will.

Scan enable without a buffer tree
---------------------------------

``repair_design`` leaves alone a net that case analysis holds constant, so the scan enable kept
its full fanout:

.. code-block:: text

   issue_desc[72]$_SDFF_PN0_/SE          320.00 5950.72 -5630.72 (VIOLATED)

The place stage now lifts the case analysis on ``scan_en`` and ``test_mode`` for
``repair_design`` alone and sets it again before timing repair.

.. list-table::
   :header-rows: 1

   * - Stand-in run
     - Checks
     - Unconstrained endpoints
     - Slew violations
   * - first
     - failed (placement, 586 supply pins of repair buffers open)
     - 511
     - 557
   * - after the fixes
     - passed
     - 0
     - 39

The open supply pins of the first run came from repair buffers inserted after
``global_connect``. The stage now connects them after each repair, and ``check_supplies``
caught the fault as intended.

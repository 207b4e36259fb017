Lochsa-SCHED integration notes
==============================

Lochsa-SCHED is delivered as one hard macro, ``sched_top``, with its four
slices already placed inside it. These notes list what the chip needs to
know to place it, connect it, time it and program it. The ports and registers
are specified in the interface specification.

Revisions and views
-------------------

The block comes in two revisions with the same RTL, outline, pins, macros
and clock tree. The 770 MHz revision (1.30 ns) is the frozen layout. The
800 MHz revision (1.25 ns) is made from its routed databases by timing ECO
rounds that only resize cells, swap their threshold and add or move buffers
off the clock tree, so its LEF is byte for byte the frozen one and only its
timing views, netlists, parasitics and GDS differ.

``make handoff`` builds the 770 MHz views into ``build/handoff/`` and
``make handoff-800`` the 800 MHz views into ``build/handoff_800/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``sched_top.gds`` and ``sched_slice.gds``
   * - abstract
     - ``sched_top.lef`` and ``sched_slice.lef``
   * - timing
     - ``sched_top_{slow,typical,fast}.lib`` and the same for the slice
   * - netlist
     - ``sched_top.v`` and ``sched_slice.v`` (with scan)
   * - parasitics
     - ``sched_top.spef`` and ``sched_slice.spef`` (the kit has one set of
       extraction rules for every corner)
   * - constraints
     - ``sched_top_func.sdc`` and ``sched_top_shift.sdc``, and the same for the
       slice, written on the routed level with the port budgets resolved

Each view is written from the routed database of its level and revision, and
each timing view in an OpenROAD session of its own corner. The timing views
are meant to be used as they stand, without flat timing behind them:

* Setup and hold constraints at every data input are tables over the clock
  pin's transition (0 to 60 ps) and the data pin's transition (0 ps to the
  pin's 60 ps limit). They are taken from the block's own timing with its
  derates (5 %, and 10 % on the SRAMs), since a parent's derates do not
  reach a check arc.
* Each output has two clock-to-output arcs, one with the latest and one with
  the earliest arrival, as tables over the clock pin's transition and the
  load outside the pin (1 to 64 fF). The arrivals are measured at the pin with
  the block's own wire to it, resistance included, so the output pins carry no
  capacitance of their own. They are written divided by a 5 % late or early
  derate, which the parent is expected to apply to the block's cell arcs as
  this block's own constraints do. The two arcs carry conditions that always
  hold (``core_clk | !core_clk`` and ``!core_clk | core_clk``), because
  OpenSTA times two unconditional arcs between the same pins alike.
* The supply ports are ``pg_pin`` groups.
* The top's resets (``core_rst_n``, ``hresetn``) are bounded inside the block
  by a maximum delay of 1.25 ns from the port that ignores clock latency, and
  have no hold check. Their setup tables give that requirement, rise and fall,
  as a setup check at the block's clock pin: the period less the slack that
  the block's own constraints leave an arrival at the pin with the clock's
  edge.
* The top's tables take five clock transitions (0, 15, 30, 45 and 60 ps), the
  slice's three (0, 30 and 60 ps): the top's clock-to-output arrivals bend
  more over the clock's transition.

``make view-check`` (and ``make view-check-top``) compares every boundary arc
of each corner's view with the block's own timing over input transitions of 0
to 60 ps, clock transitions of 0 to 40 ps and loads of 2 to 20 fF, and fails
where a view is more than 1.0 ps optimistic. Timing through the SRAMs rests
on their typical Liberty alone, derated by 10%, and is an estimate at the
slow and fast corners. The README gives, for each revision, which levels are signed off.

Placement
---------

* The block is a strip of about 920 x 88 um between the processor array
  (north) and the inter-chip link block (south).
* The issue and enable pins of slice ``k`` are on the north edge above that
  slice, so quadrant ``k`` of the processor array should sit directly north of
  it.
* Edge sync, AHB-Lite, clocks, resets and scan are on the south edge within
  the span of the top's region, in the middle of the strip.
* The block uses M1 to M7. Its supply pins are its M7 straps (0.288 um wide
  at a 5.4 um pitch), which must be joined from M8 and M9 above. With ideal
  supplies on those straps, the block's own static drop in the frozen
  revision's seventh routed run of the top was 0.64 % on its worst rail, as in
  the fourth and fifth, against a 1.0 % share of the 2 % limit. The 800 MHz rounds leave the grid as it is.

Clocks and resets
-----------------

* ``core_clk`` runs at 770 MHz in the first stepping and 800 MHz in the next,
  one revision each. The block's insertion delay is given by its timing view.
  The target for skew inside the block is 100 ps, and the README gives the
  measured spread of each revision.
* ``hclk`` runs at 400 MHz and is asynchronous to ``core_clk``. No phase
  relation is assumed.
* ``core_rst_n`` and ``hresetn`` are asynchronous. Hold each low for its
  minimum length (16 ``core_clk`` cycles, 32 ``hclk`` cycles) with its clock
  running. Either can be asserted alone.
* In test, ``test_mode`` is held at 1. It bypasses the reset synchronizers
  and opens the clock gates. ``scan_en`` selects shift, which runs at 100 MHz.
  Chains hold at most 500 flip-flops each and do not mix clock domains.

Port budgets
------------

The block is built for these external delays, taken from the mean clock
arrival at the block's registers. The issue and enable budgets leave the
rest of the period to the processor array's side.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - At 1.30 ns
     - At 1.25 ns
   * - issue outputs, ``enable{k}_ready``
     - 40%
     - 520 ps
     - 500 ps
   * - enable inputs, ``issue{k}_ready``
     - 44.8%
     - 582 ps
     - 560 ps
   * - edge sync, each way
     - 50%
     - 650 ps
     - 625 ps
   * - AHB-Lite, each way
     - 1.0 ns of the 2.5 ns ``hclk`` period
     -
     -
   * - scan, shift mode
     - 30% of the 10 ns shift period
     - 3 ns
     - 3 ns

Every input is timed with a BUFx4 driving it, and the timing views limit the
transition at each data input to 60 ps, except the slices' ``slice_id``, which
the top ties.

Link block
----------

The link block must order edges by the same rule as the sequencer: the lowest
``(next_time - current_time) mod 2^24``, ties going to the lower root index.
Each proposal gets exactly one go. A go that differs from the proposal is
executed as given and sets ``STATUS.mismatch``.

Programming
-----------

1. Clear ``CTRL.run`` and wait for ``STATUS.active`` to read 0.
2. Write GROUP, CHILD, MASK and MAP of each slice, PERIOD_LOW and PERIOD_HIGH
   of each root, each root's NEXT_LO, NEXT_HI and ROOT, and TIME_LO and
   TIME_HI.
3. Set ``CTRL.run``.

Counters, status and the trace log can be read while running. Read a 64-bit
trace record or the time as its low word followed by its high word.

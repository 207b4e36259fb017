Lochsa-SCHED implementation plan
================================

Lochsa-SCHED is built as a strip of four identical hardened slices
(``sched_slice``, instances ``u_slice0`` to ``u_slice3``) with the top's own
logic (``sched_top``) in the middle. The behaviour at the ports is in the
interface specification. This plan states how it is built: the units, the
slice pipeline and its boundary, the memories, the clocks and resets, the
floorplan and the timing budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Routing layers
     - Cells planned
     - Cells synthesized
     - Cells routed
   * - slice
     - ``sched_slice``
     - 4
     - M1 to M5
     - 24,000 each
     - 22,012 each
     - 26,674 each
   * - top
     - ``sched_top``
     - 1
     - M1 to M7, M6 and M7 over the slices
     - 13,000 own
     - 18,099 own
     - 22,868 own

The planned counts stay as they were set, because the sign-off cell limits of
each level are derived from them. The measured counts are from the second run
of each level, and *Cell counts* breaks them down by unit.

The sizing parameter ``CONE_BLOCKS`` is 256. It was to be set between 192 and
256 after the first synthesis, to come nearest 24,000 cells per slice. Every
value in that range synthesized below 24,000, so it stays at 256 (run record
*Slice synthesis and the cone-block count*). Below 256, the slice never lists
blocks ``CONE_BLOCKS`` to 255, and their MASK bits and MAP words are stored and
unused.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Work
   * - ``sched_top``
     - top
     - reset synchronizers and reset pipeline, the four slices, the units below
   * - ``sched_sequencer``
     - top
     - root state, period table, minimum tree, proposal and go
   * - ``sched_edge_ctrl``
     - top
     - edge start and close, quiet window, trace record and counters
   * - ``sched_router``
     - top
     - activation register between slices
   * - ``sched_ahb_bridge``
     - top, ``hclk`` and core
     - AHB-Lite slave and the toggle crossing
   * - ``sched_regs``
     - top
     - register decode, status, counters, trace reads, slice configuration bus
   * - ``sched_slice``
     - slice
     - the units below
   * - ``sched_slice_holding``
     - slice
     - enable holding register, the slice's open-edge state and ``edge_ready``,
       and the edge's enable vector
   * - ``sched_group_table``
     - slice
     - group configuration (clock-gated flops) and the match
   * - ``sched_picker``
     - slice
     - pending and done state, find-first, activation inputs
   * - ``sched_mask_acc``
     - slice
     - mask reads and the two double-buffered accumulator halves
   * - ``sched_compactor``
     - slice
     - four lanes of find-first over the closed list, map reads
   * - ``sched_issue_queue``
     - slice
     - four 8-entry lane queues and the issue port
   * - ``sched_slice_cfg``
     - slice
     - table writes and reads, with the 256-bit staging register
   * - ``sched_sram_*``
     - both
     - one wrapper per macro
   * - ``sched_clock_gate``
     - both
     - wrapper of the ASAP7 integrated clock gate
   * - ``sched_sync``, ``sched_reset_sync``
     - both
     - two-flop synchronizer; reset synchronizer with test bypass

Cell counts
-----------

The counts come from the second run of each level, built at 1.30 ns with the
flow of commit fdfd620 (run record *Slice clock tree and routing at 1300 ps*,
section *Run 2: SRAM clock buffers and port buffers*, and run record *Top clock
tree and routing at 1300 ps*, section *Run 2: the top's logic in its region*).
Synthesized counts are the Yosys statistics of each module without its SRAM
macros and slice instances. Routed counts are the standard cells of the final
database without fill and tap cells, split by instance name in the final
netlist. A buffer that the flow inserts inside a unit carries the unit's name
and is counted with it. Only the levels had planned counts.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesized
     - Routed
   * - ``sched_slice_holding``
     -
     - 840
     - 944
   * - ``sched_group_table``
     -
     - 3,794
     - 4,038
   * - ``sched_picker``
     -
     - 4,676
     - 4,880
   * - ``sched_mask_acc``
     -
     - 3,931
     - 5,109
   * - ``sched_compactor``
     -
     - 2,049
     - 2,121
   * - ``sched_issue_queue``
     -
     - 3,774
     - 4,691
   * - ``sched_slice_cfg``
     -
     - 2,928
     - 3,310
   * - slice level (reset register, ``busy``, ``draining``, scan, hold and
       repair buffers)
     -
     - 20
     - 187
   * - slice clock tree
     -
     - 0
     - 1,094
   * - slice port buffers
     -
     - 0
     - 300
   * - **slice**
     - **24,000**
     - **22,012**
     - **26,674**
   * - ``sched_sequencer``
     -
     - 13,181
     - 14,069
   * - ``sched_edge_ctrl``
     -
     - 1,829
     - 1,947
   * - ``sched_regs``
     -
     - 1,756
     - 2,025
   * - ``sched_router``
     -
     - 618
     - 958
   * - ``sched_ahb_bridge``
     -
     - 689
     - 708
   * - top level (reset synchronizers, reset pipeline, scan, hold and repair
       buffers)
     -
     - 26
     - 1,013
   * - top clock tree and slice trunk
     -
     - 0
     - 914
   * - top port buffers
     -
     - 0
     - 1,234
   * - **top's own logic**
     - **13,000**
     - **18,099**
     - **22,868**

The slice synthesizes 8% under its plan and routes 11% over it. Of the 4,662
cells it gains after synthesis, 4,642 are hold buffers (2,264, of them 890 in
the issue queue and 504 in the accumulator), repair buffers (984, of them 675
in the accumulator), the clock tree (1,094) and port buffers (300). The
other 20 were not split out by name.

The top's own logic was underestimated. The sequencer alone synthesizes to
13,181 cells, 2,379 of them flip-flops, which is more than the whole level was
planned at. Of the 4,769 cells the top gains after synthesis, 1,543 are hold
buffers, 1,076 are repair buffers, 914 are the clock tree and the slice trunk,
and 1,234 are port buffers, most of them on the slices' feedthroughs.

For the chip, four slices and the top's own logic, the requirements give about
109,000 cells, which is the planned total.

.. list-table::
   :header-rows: 1

   * - Stage
     - Four slices
     - Top
     - Chip
     - Against 109,000
   * - planned
     - 96,000
     - 13,000
     - 109,000
     -
   * - synthesized
     - 88,048
     - 18,099
     - 106,147
     - 97%
   * - placed (placement stage)
     - 92,360
     - 20,350
     - 112,710
     - 103%
   * - placed and routed (final)
     - 106,696
     - 22,868
     - 129,564
     - 119%

The synthesized chip is 3% under that figure. The flow then adds 23,417 cells
(clock trees, port buffers, and hold and repair buffers), so the final layout
holds 129,564 cells, which is 20,564 or 19% more than the requirements give.
The top's own logic accounts for 9,868 of the excess.

Slice boundary
--------------

All slice outputs are driven from registers. Inputs from the top are
registered inside the slice before use, except ``act_in_*``, which is the
slice's ``act_in`` register input (see the pipeline).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - clock (south edge)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``slice_id``
     - in
     - 2
     - tied at the top
   * - ``issue_valid``, ``issue_lane_valid[3:0]``, ``issue_desc[111:0]``,
       ``issue_last``
     - out
     -
     - issue port (north)
   * - ``issue_ready``
     - in
     - 1
     - (north)
   * - ``enable_valid``, ``enable_vector[127:0]``
     - in
     -
     - enable port (north)
   * - ``enable_ready``
     - out
     - 1
     - (north)
   * - ``edge_start``
     - in
     - 1
     - one-cycle pulse: start an edge
   * - ``edge_root[4:0]``, ``edge_polarity``
     - in
     -
     - the edge, valid with ``edge_start``
   * - ``edge_close``
     - in
     - 1
     - one-cycle pulse: close the open edge
   * - ``edge_ready``
     - out
     - 1
     - a vector is held, no edge is open in the slice and the spare list buffer
       is free; rises in the 3rd cycle after a close pulse at the earliest
   * - ``busy``
     - out
     - 1
     - see the interface specification, *Edge close*
   * - ``draining``
     - out
     - 1
     - a closed list has map reads still to do; high from the 3rd cycle after
       the close pulse until they are done. The top sends ``cfg_valid`` in a
       cycle only if no close pulse came in the 4 cycles before it and
       ``draining`` was low in the cycle before it, so a table request never
       meets the compactor's map reads, which share the slice's memory write
       enable
   * - ``pick``
     - out
     - 1
     - a group was picked (registered, one cycle after the pick)
   * - ``pending``
     - out
     - 1
     - a group was pending (registered, same cycle as ``pick``)
   * - ``act_out_valid[3:0]``, ``act_out_slice[7:0]``, ``act_out_group[27:0]``
     - out
     -
     - remote children of the pick, one lane per child record
   * - ``act_in_valid[11:0]``, ``act_in_group[83:0]``
     - in
     -
     - activations from the three other slices, four lanes each
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - one-cycle table request (word address within the slice's window)
   * - ``cfg_done``, ``cfg_rdata[31:0]``
     - out
     -
     - one-cycle completion, with read data
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     -
     -
     - scan

Lane ``j`` of ``act_in`` for destination slice ``d`` comes from source slice
``s``, the ``j/4``-th of the other three in increasing order, lane ``j mod 4``.

Slice pipeline
--------------

Cycle P is the cycle in which the picker selects group ``g``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - P
     - find-first over pending groups, clear ``g``, register the pick
   * - P+1
     - the pick register addresses both mask SRAMs and the child SRAM
   * - P+2
     - mask bits OR into the accumulator; local children set pending; remote
       children registered on ``act_out``
   * - P+3
     - a local child can be picked; the top's router registers ``act_out``
   * - P+4
     - router register to the destination slice's ``act_in`` register
   * - P+5
     - ``act_in`` decoded into pending
   * - P+6
     - a remote child can be picked

The pending update is
``pending_next = (pending | (set & enable & ~done)) & ~pick``, with
``done_next = done | pick``, so pending and done never overlap.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Word
   * - period table
     - ``fakeram_32x46``
     - 1 (top)
     - ``{high[22:0], low[22:0]}`` of one root
   * - trace log
     - ``fakeram_256x64``
     - 1 (top)
     - one trace record
   * - cone-block masks
     - ``fakeram7_64x256``
     - 2 per slice
     - SRAM ``h`` word ``w``: bits 127:0 are blocks ``128h`` to ``128h+127``
       of group ``w``, bits 255:128 the same blocks of group ``w+64``
   * - child groups
     - ``fakeram7_128x64``
     - 1 per slice
     - four 16-bit child records of one group
   * - block to step map
     - ``fakeram7_64x28``
     - 4 per slice
     - bank ``k`` word ``a``: the descriptor of block ``4a+k``

That makes 30 SRAMs. Each is single-port without a write mask, so a 32-bit
write into a wider word is a read-modify-write through the staging register.
The macros' read data is valid only in the cycle after a read with ``ce_in``
high, and the design never uses it otherwise.

Clocks and resets
-----------------

``core_clk`` clocks the whole core domain, both levels. ``hclk`` clocks only
the ``hclk`` side of the AHB bridge, in the top. The two are asynchronous.
Only these signals cross between them, each through a two-flop synchronizer:

* the request toggle (``hclk`` to core) and the acknowledge toggle (core to
  ``hclk``);
* the core side's ``armed`` flag and the core domain's reset state (core to
  ``hclk``), and the ``hclk`` domain's reset state (``hclk`` to core);
* the request payload (address, data, direction) and the response (read data,
  error), which are held stable by the handshake and taken only after the
  toggle that qualifies them has been synchronized.

The reset pins are asynchronous. Each goes through its own reset synchronizer
(asynchronous assertion, two-flop release, bypassed when ``test_mode`` is 1).
The core reset then runs through a pipeline of plain flip-flops:
``rst_tree1``, ``rst_tree2`` (the slices' ``rst_n``) and ``rst_tree3`` (the
top's own registers). Each slice registers ``rst_n`` once more, so every core
register sees the reset at the same depth. The ``hclk`` reset runs through one
flip-flop, ``hclk_rst_tree``, which resets the bridge's ``hclk`` side and feeds
the core side's synchronizer of the ``hclk`` reset state. So the asynchronous
fall at a reset pin reaches only its synchronizer and the first register
after it, and every other register sees the reset at one clock edge, through a
path timed to its own clock. Every register outside the reset
synchronizers is reset synchronously, because the ASAP7 scan flip-flops have
no asynchronous reset, and reset forces every clock gate open.

We gate the clock of the group configuration, of each accumulator buffer and
of the queue storage with the ASAP7 integrated clock gate, behind
``sched_clock_gate``. ``test_mode`` drives each gate's test enable.

Derivations
-----------

Slice outline
~~~~~~~~~~~~~

The macros of one slice take 3,825 um2: two masks of 33.25 x 46.8 um
(3,112 um2), the child SRAM of 16.72 x 21.6 um (361 um2) and four banks of
14.63 x 6.0 um (351 um2). About 3,300 um2 of cells, plus about 70 um2 of taps
and about 220 um2 of hold buffers on the SRAM inputs, make about 3,600 um2.
A core of 202 x 72 um (14,544 um2) then holds 7,425 um2, which is 51%, and
the last point below the 52% limit is kept for the 800 MHz ECO, which can only
add cells to a frozen outline. As routed in its second run, the slice has
3,661 um2 of cells and 52 um2 of taps in a core of 14,563 um2. That is 51.76%,
so 0.24 points are left for the ECO rather than the planned one.

Die
~~~

Four slices of 202 um and the top's region of about 70 um make 878 um. With
four channels between them and a margin at each end, each under the 12 um
limit, the die is about 920 um wide. The slices' 72 um and a channel of 8 um
on each of the north and south sides make 88 um. The die is then 10.5 times
as long as it is tall.

Edge close window
~~~~~~~~~~~~~~~~~

``busy`` is a registered output, so it shows a slice's state one cycle late.
An activation sits in the router register in cycle P+4, in the destination's
``act_in`` register in P+5, and shows in that slice's ``busy`` in P+6. In P+5
nothing that the top sees shows it. After a start pulse in cycle T, each slice
registers the start in T+1, and its ``busy`` shows that register in T+2 and
the matched groups from T+3 on. The top does not count T itself, so the gap
after a start is T+1 alone. Two quiet cycles would cover both gaps, and we
close after 4, which leaves two cycles of margin against a later change of the
slice pipeline.

Reset lengths
~~~~~~~~~~~~~

Core reset. The pin's fall reaches every core register at the 4th edge. The
bridge's ``armed`` flag falls then and is seen on the ``hclk`` side within
three ``hclk`` cycles (7.5 ns, under 6 core cycles). The acknowledge toggle is
reset 8 cycles after the core logic, at the 12th edge, so the ``hclk`` side
has stopped trusting it before it changes. A reset of 16 cycles covers this
with margin.

``hclk`` reset. The core side sees the ``hclk`` reset within three core
cycles. The longest core operation that a request can have started (a
read-modify-write of a slice table) takes about 14 core cycles (18 ns). Its
acknowledge then reaches the ``hclk`` side in three ``hclk`` cycles, the
request toggle follows it in one, and the core sees that in three core cycles.
That is about 36 ns, or 15 ``hclk`` cycles. A reset of 32 ``hclk`` cycles
(80 ns) covers it twice.

Floorplan
---------

The block is a strip between the processor array (north) and the inter-chip
link block (south). West to east: slice 0 (R0), slice 1 (R0), the top's own
region, slice 2 (MY) and slice 3 (MY). One slice master serves all four
placements. Each slice's east edge, which carries ``act_*``, ``edge_*``,
``cfg_*``, ``busy``, ``draining``, ``pick``, ``pending``, ``rst_n`` and
``scan_*``, faces the top's region or the neighbour that leads to it.

In the slice, the two mask SRAMs stand on the south edge with their pin edges
facing a central region. That region holds both accumulator halves, the
compactor, the four map banks and the queue under the issue pins. The east
part holds the group table, matcher, picker, child SRAM and the activation
ports, with the enable pins above it. The clock pin is on the south edge over
standard-cell rows.

The top's region holds the sequencer and its SRAM near the edge sync pins, the
AHB slave and the trace log near the AHB pins, and the router and edge control
between slices 1 and 2. Signals to slices 0 and 3 run on M6 and M7 over the
nearer slice, with repeaters in the channels. The top's logic is kept out of
the other channels during global placement and its first legalization, and
every port that meets logic gets a buffer of its own at the port.

Power
~~~~~

The slices have M1 and M2 rails and M5 straps, which cross the SRAMs' M4
supply bars and are the slice's supply pins. The top adds M6 and M7 straps over
the whole die and is fed from its M7 straps. The static IR-drop limit of 2% per
rail is shared as 1.0% for the slice and 1.0% for the top, with each SRAM
taken at 2 mW.

Clock
~~~~~

``core_clk`` enters on the south edge in the top's region. The top builds a
balanced tree along the south channel to the four slice clock pins, which are
symmetric about the die's centre because slices 2 and 3 are mirrored. The
top's own registers are delayed to match the slices' insertion delay, so that
skew across the hierarchy stays within 100 ps.

In each level the tree builder makes the register tree, with levels balanced
across the clock gates. The SRAM clock pins are taken off the net before the
tree is built, because the tree builder would otherwise clock them ahead of
the registers on a macro tree of their own. After it, each SRAM gets a clock
buffer of its own beside the driver of the nearest leaf net of the ungated
register tree, fed from that driver's input, so that its long wire loads no
register's net. The search follows the tree through its buffers only, so it
never reaches a net behind a clock gate, and nets that drive only clock gates
or dummy loads are not taken. The SRAM's buffer drives its clock pin alone,
and the 60 ps clock slew limit is checked at every clock pin, the SRAMs'
included.

The tree builder balances the register tree against the gated branches with a
chain of delay buffers at the register tree's root. It judges the chain before
the leaf buffers move and the SRAMs are hung, and in the slice it came out one
buffer long. Once both are done, we take off as many of the chain's buffers as
give the smallest spread of register and SRAM clock arrivals at the slow
corner on placement parasitics.

In each level a leaf buffer that the tree builder left more than 5 um from
the centre of its registers is moved to that centre, with its dummy loads
beside it. The router keeps only a tree's upper nets on the clock layers, so
a long leaf would run on M2 and M3 and break the 60 ps clock slew limit.

At the top, the slices' clock pins are taken off as well and driven by a trunk
of BUFx12f buffers at most 100 um apart: from a root beside the clock port to
the middle of each slice pair, and on to a buffer under each slice pin. The
four paths have the same length. The top's own tree hangs on a replica of
that path, with as many BUFx12f over as much wire, laid west along the south
channel and back to the port, so that both sides change alike between
corners and between estimate and extraction. The trunk latency plus the
slice's mean register latency, which each slice timing view records for its
corner, is then compared with the mean latency of the top's registers at the
slow corner, and BUFx4 delay buffers are added ahead of the top's tree until
the slices arrive 15 to 39 ps after the top's registers on placement
parasitics. Extraction moved the top's registers about 10 ps later against
the slices in a trial, which the 15 ps allows for, and the fast corner's gap
is left to hold repair.

Skew across the hierarchy is the spread of every register and SRAM clock
arrival in the flat design at each corner, which the flat timing check reports.
It adds the gap between the levels to each level's own spread. The balance
leaves a gap of at most 39 ps, so the slice's and the top's own spreads must
stay within 61 ps together at the slow corner.

The 800 MHz rounds leave every cell on a clock net as it is, registers, clock
gates and SRAMs included, so that no leaf wire or clock arrival changes.

Timing budgets
--------------

The RTL is designed for 1.25 ns. The frozen revision is implemented and signed
off at 1.30 ns with at most 12% SLVT cells, so that the 800 MHz ECO rounds have
room under the 28% ceiling and the 4% limit on touched instances. Trial
placement at 1.25 ns must show a slow-corner WNS within 5% of the period
(-62 ps) with scan flip-flops, clock gates, 5% OCV (10% on the SRAMs, whose
views are typical only) and 40 ps of setup uncertainty in.

The RTL is frozen for the 770 MHz revision. Later RTL changes need a reason
from a report, a review or a failing test, and the README lists each with its
reason. The 800 MHz revision changes no RTL and is reached by timing ECO rounds
on the routed databases.

Port budgets are external delays as a share of the core period.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - At 1.25 ns
   * - issue outputs, ``enable{k}_ready``
     - 40%
     - 500 ps
   * - enable inputs, ``issue{k}_ready``
     - 44.8%
     - 560 ps
   * - edge sync, each way
     - 50%
     - 625 ps
   * - AHB-Lite, each way
     - 1.0 ns of the 2.5 ns ``hclk`` period
     -
   * - scan, shift mode
     - 30% of 10 ns
     - 3 ns

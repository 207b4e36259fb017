Lochsa-SCHED interface specification
====================================

Lochsa-SCHED decides, at each emulated clock edge, which register groups of
the emulation processors clock and which logic cones they must re-evaluate,
and it issues only those cones. This document states everything that is seen
at the ports and in the registers, so that a testbench can be written from it
alone. All times count in ``core_clk`` cycles unless a clock is named.

Terms
-----

Root
  One of 32 emulated root clocks, numbered 0 to 31. Each root has an enable
  bit, a phase (its present level, 1 = high), a 40-bit next-edge time and a
  pair of 23-bit half-periods (low and high).

Edge
  One transition of one root: ``{time[39:0], root[4:0], rising}``. On the edge
  sync ports it is packed as ``edge[45:6] = time``, ``edge[5:1] = root``,
  ``edge[0] = rising``.

Group
  A register group. Each slice owns 128 groups, numbered 0 to 127 within the
  slice. A group's global name is ``{slice[1:0], group[6:0]}``.

Cone block
  One of ``CONE_BLOCKS`` = 256 blocks of logic cones per slice, numbered 0 to
  255. Block ``b`` belongs to compactor lane ``b mod 4``.

Descriptor
  The 28-bit processor-step word that the block-to-step map holds for a cone
  block. The scheduler issues descriptors and never interprets them.

Ports
-----

Every port is synchronous to the clock named for it. ``k`` runs from 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 800 MHz (770 MHz in the first stepping)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - ``hclk``-domain reset, active low
   * - ``issue{k}_valid``
     - out
     - 1
     - core
     - beat valid
   * - ``issue{k}_lane_valid``
     - out
     - 4
     - core
     - lane ``i`` carries a descriptor
   * - ``issue{k}_desc``
     - out
     - 112
     - core
     - lane ``i`` in bits ``28i+27:28i``
   * - ``issue{k}_last``
     - out
     - 1
     - core
     - last beat of the edge's list
   * - ``issue{k}_ready``
     - in
     - 1
     - core
     - the processor quadrant takes the beat
   * - ``enable{k}_valid``
     - in
     - 1
     - core
     - enable vector valid
   * - ``enable{k}_vector``
     - in
     - 128
     - core
     - enable bit of each group of slice ``k``
   * - ``enable{k}_ready``
     - out
     - 1
     - core
     - the slice takes the vector
   * - ``esync_out_valid``, ``esync_out_edge[45:0]``
     - out
     - 1, 46
     - core
     - proposal
   * - ``esync_out_ready``
     - in
     - 1
     - core
     - the link block takes the proposal
   * - ``esync_in_valid``, ``esync_in_edge[45:0]``
     - in
     - 1, 46
     - core
     - go
   * - ``esync_in_ready``
     - out
     - 1
     - core
     - the go is taken
   * - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - 1 throughout test; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     -
     - scan chains: bits 31:0 are slice ``k``'s chains ``8k`` to ``8k+7``,
       bits 39:32 the top's own (39 on ``hclk``)

Normal operation
----------------

Software stops the scheduler, writes the tables over AHB-Lite, sets the
current time and each root's state, and sets ``CTRL.run``. From then on every
edge goes through the same steps.

1. **Proposal.** The sequencer orders the enabled roots by the key
   ``(next_time[r] - current_time) mod 2^24``, lowest first, with ties going to
   the lower root index. It offers the first on ``esync_out`` as
   ``{next_time[r], r, rising = ~phase[r]}``. Disabled roots are never offered.
   With no root enabled nothing is offered. One proposal is offered at a time,
   and it stays on the port, unchanged, until ``esync_out_ready`` takes it.
2. **Go.** After its proposal has been taken, the sequencer accepts one go on
   ``esync_in``. It accepts it only when no edge is open and all four slices
   show ``edge_ready`` (see below). The go is executed as given: the current
   time becomes the go's time, ``phase[root]`` becomes the go's ``rising``
   bit, and ``next_time[root]`` becomes the go's time plus the root's high
   half-period after a rising go, or its low half-period after a falling one
   (modulo 2^40). If the go differs from the proposal in any bit,
   ``STATUS.mismatch`` is set and stays set until it is cleared. A go may name
   a disabled root, which is executed the same way and stays disabled.
3. **Edge.** The go starts one edge in all four slices in the cycle after the
   go is taken. In
   each slice, group ``g`` becomes pending if ``GROUP[g].root`` equals the
   go's root, ``GROUP[g].rise`` (for a rising go) or ``GROUP[g].fall`` (for a
   falling go) is set, and bit ``g`` of the slice's enable vector for this
   edge is set.
4. **Picks.** Each slice picks the lowest-numbered pending group in every cycle
   in which it has one. A picked group is done for the rest of the edge. Its
   cone-block mask is ORed into the slice's list for the edge, and each of its
   four child records that is valid activates the named group: that group
   becomes pending if its enable bit for this edge is set and it is not done.
   Otherwise the activation is dropped. A group is picked at most once per edge.
5. **Close.** The top closes the edge once no slice has a pending group and no
   activation is in flight, and every slice has finished reading the previous
   edge's list (the rule in *Edge close*). The trace log then receives one
   record, and the edge's list is issued.
6. **Issue.** Each slice issues its list: for every cone block whose bit is set
   in the ORed masks, exactly one descriptor, ``MAP[b]``, on lane ``b mod 4``.
   The list ends with exactly one beat that carries ``issue_last``.

Timing bounds of the pick
~~~~~~~~~~~~~~~~~~~~~~~~~

With no other group pending in the destination slice:

* a child in the same slice as its parent is picked exactly 3 cycles after the
  parent (pick outputs of the two groups 3 cycles apart);
* a child in another slice is picked exactly 6 cycles after its parent;
* a slice with a pending group picks one group in that cycle. So the ratio of
  a slice's ``PICKS`` to its ``PENDING_CYCLES`` over any interval is 1 up to
  the one or two cycles at its ends.

These are exact for this design and the testbench checks them as exact.

Requests that meet
~~~~~~~~~~~~~~~~~~

* **Two parents activate one child in the same cycle.** The child becomes
  pending once and is picked once.
* **A child that is already pending** stays pending. Nothing else changes.
* **A child that is already picked (done)** is not activated again. This also
  holds when the activation arrives in the cycle in which the child is picked:
  the pick wins, and the group is not pending afterwards. Pending and done never
  overlap.
* **A group that activates itself**, or a loop of children, ends because a done
  group is never activated again.
* **Activations of a group whose enable bit is clear** are dropped.
* **A block set by several picks** is issued once.
* **A go that differs from the proposal** executes as the go says and sets
  ``STATUS.mismatch``. The next proposal is formed from the state that the go
  left.
* **A trace-log write and an AHB read of the log in the same cycle.** The write
  goes first and the read takes a later cycle. The read returns the log as it
  is after the write.
* **A table access while the scheduler is active** ends with ERROR and changes
  nothing (see *Register map*).
* **Reading the 64-bit trace record or the 40-bit time in two halves.** A read
  of the low word captures the whole value, and a following read of the high
  word returns the captured half (see *Register map*).

Edge start and close
--------------------

A slice takes the next vector from ``enable{k}_vector`` into a holding register
whenever that register is empty (``enable{k}_ready`` high). It shows
``edge_ready`` to the top only while it holds a vector, has no edge open and
its spare list buffer is free (the list closed last has started its map reads,
which waits until the list before it has left the issue port). The slice keeps its own record of the open edge,
from the start pulse to the close pulse as it registers them, so ``edge_ready``
cannot rise before the slice itself has seen the close. The top starts an
edge only when all four slices show ready, and then starts all of them in the
same cycle. Starting an edge empties the holding register, so
``enable{k}_ready`` rises again two cycles later.

So a slice never starts an edge without its vector or before it has closed the
previous one. A go waits on the slowest slice, and no activation reaches a
slice before its vector.

Edge close
~~~~~~~~~~

The top keeps an edge open until, for 4 consecutive cycles, no slice shows
``busy`` and the router holds no activation. The cycle of the start pulse is
not counted. A slice shows ``busy`` in the second cycle after a start pulse,
and while it has a pending group, a pick whose reads are in flight (the two
cycles after the pick), an
activation in its input or output registers, or, while an edge is open, a
previous list that has not been completely read from the map. The 4-cycle
window covers the one cycle in which an activation has left the router and the
destination slice does not yet show it as ``busy``, and the one cycle after a
start pulse before the slices show the start as ``busy`` (derivation in the
plan).

Edge N+1 therefore closes only after every slice has read edge N's list from
the map in full, so a stalled ``issue_ready`` holds back later edges and then
the link block, and no list is lost or mixed with another.

After a start or a close the top ignores ``edge_ready`` for 4 cycles, so that
it never acts on a value from before the slices saw the start or the close.

Issue port
----------

``issue{k}_valid`` rises for each beat. ``issue{k}_lane_valid[i]`` marks lane
``i`` as carrying a descriptor in ``issue{k}_desc[28*i+27:28*i]``. A beat is
taken in a cycle with ``valid`` and ``ready`` both high. ``valid`` and the beat
never change while ``ready`` is low, and ``valid`` never depends on ``ready``.

* Lane ``i`` carries the list's blocks with ``b mod 4 = i``, in increasing block
  order. How descriptors of different lanes share beats is free.
* Every list ends with exactly one beat with ``issue{k}_last`` high. For an
  empty list it is the list's only beat and has no lane valid. For a non-empty
  list it carries at least one descriptor.
* Lists leave in edge order, one after the other, and a list is never mixed
  with the next.
* A beat without ``issue{k}_last`` carries at least one descriptor.
* At most 32 descriptors are held in the queue, 8 for each lane (the beat on
  the port included). With ``ready`` held high and no stall, each lane
  delivers one descriptor of a list per cycle once the list's first
  descriptor on that lane has arrived.

Enable port
-----------

``enable{k}_vector[g]`` is the enable bit of group ``g`` of slice ``k``. One
vector is given per edge, in edge order, with ``enable{k}_valid`` and taken
when ``enable{k}_ready`` is high. A vector can arrive any number of cycles
ahead of or after its edge's go. The vector taken first belongs to the first
edge started after it was taken.

Edge sync ports
---------------

``esync_out_*`` carries the proposal and ``esync_in_*`` the go, each a
valid/ready channel. ``esync_out_valid`` is high exactly while a proposal is
offered. ``esync_in_ready`` is high only after the present proposal has been
taken, while no edge is open, and while all slices are ready. A go is taken
once per proposal. The scheduler never offers a proposal while the previous
go is still being executed. With ``CTRL.run`` set and a root enabled, the next
proposal is offered exactly 10 cycles after the cycle in which the go is
taken. After a close, ``esync_in_ready`` rises no earlier than 5 cycles after
the close. After a write sets ``CTRL.run`` with a root enabled, the first
proposal is offered within 10 cycles of the write's response.

AHB-Lite port
-------------

The port is an AHB-Lite slave on ``hclk``, 32 bits wide. Only word transfers
(``hsize = 2``) to word-aligned addresses are performed. ``htrans`` NONSEQ and
SEQ start a transfer; IDLE and BUSY are answered with OKAY in zero wait states.
``hburst`` and ``hprot`` are ignored, and bursts are taken as single transfers.

Each transfer is held with ``hreadyout`` low while it crosses to the core
domain and back, for at most 16 wait cycles, and up to 40 more while the
crossing arms after a reset. It ends with OKAY, or with a two-cycle ERROR response (first
cycle ``hreadyout`` low and ``hresp`` high, second both high), for:

* a size other than word, or an address that is not word-aligned;
* an address that maps to nothing;
* a table access while the scheduler is active;
* any transfer while the core domain is in reset, and a transfer whose
  crossing a core reset cut off (see *Resets*).

A write that ends with ERROR changes nothing. A read that ends with ERROR
returns zero on ``hrdata``. The ERROR response follows one wait cycle for a size or
alignment error and for a transfer while the core domain is in reset, and the
crossing's wait cycles otherwise. A write
to a read-only register ends with OKAY and changes nothing.

Register map
------------

All registers are 32 bits wide. Bits not named read as zero and ignore
writes. *Table* marks an access (read or write) that is refused with ERROR
while ``STATUS.active`` is 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - CTRL
     - read, write
     - bit 0 ``run``. Setting it starts proposals. Clearing it stops new
       proposals once the proposal on the port (if any) has been taken and
       its go executed.
   * - 0x0004
     - STATUS
     - read
     - bit 0 ``active``, bit 1 ``mismatch``, bit 2 ``edge_open``, bits 7:4
       ``draining`` of slices 3 to 0
   * - 0x0008
     - CLEAR
     - write
     - bit 0 clears ``STATUS.mismatch``; reads as zero
   * - 0x0010
     - TIME_LO
     - read; write is *table*
     - current time, bits 31:0. A read also captures bits 39:32 for TIME_HI.
   * - 0x0014
     - TIME_HI
     - read; write is *table*
     - bits 7:0: on read, time bits 39:32 as captured by the last TIME_LO
       read; on write, the current time's bits 39:32
   * - 0x0018
     - EDGE_COUNT
     - read
     - edges closed since reset, modulo 2^32
   * - 0x001C
     - TRACE_COUNT
     - read
     - records written since reset, modulo 2^32. Record ``n`` (from 0) is in
       log entry ``n mod 256``.
   * - 0x0020 + 8s
     - PICKS[s]
     - read
     - groups picked by slice ``s`` since reset, modulo 2^32
   * - 0x0024 + 8s
     - PENDING_CYCLES[s]
     - read
     - cycles since reset in which slice ``s`` had a pending group, modulo 2^32
   * - 0x0100 + 16r
     - NEXT_LO[r]
     - *table*
     - root ``r``'s next-edge time, bits 31:0
   * - 0x0104 + 16r
     - NEXT_HI[r]
     - *table*
     - bits 7:0: the next-edge time's bits 39:32
   * - 0x0108 + 16r
     - ROOT[r]
     - *table*
     - bit 0 ``enable``, bit 1 ``phase``
   * - 0x0400 + 8r
     - PERIOD_LOW[r]
     - *table*
     - bits 22:0: the low half-period of root ``r``
   * - 0x0404 + 8r
     - PERIOD_HIGH[r]
     - *table*
     - bits 22:0: the high half-period of root ``r``
   * - 0x0800 + 8e
     - TRACE_LO[e]
     - read
     - bits 31:0 of log entry ``e`` (0 to 255). The read captures all 64 bits.
   * - 0x0804 + 8e
     - TRACE_HI[e]
     - read
     - bits 63:32 of entry ``e``: the captured half if the last TRACE_LO read
       was of the same entry, else read from the log now
   * - 0x10000 + 0x4000s + 4g
     - GROUP[s][g]
     - *table*
     - bits 4:0 ``root``, bit 8 ``rise``, bit 9 ``fall``
   * - 0x10800 + 0x4000s + 8g + 4j
     - CHILD[s][g][j]
     - *table*
     - child records ``2j`` (bits 15:0) and ``2j+1`` (bits 31:16) of group
       ``g``
   * - 0x11000 + 0x4000s + 32g + 4w
     - MASK[s][g][w]
     - *table*
     - cone blocks ``32w`` to ``32w+31`` of group ``g``'s mask (bit ``i`` is
       block ``32w+i``)
   * - 0x12000 + 0x4000s + 4b
     - MAP[s][b]
     - *table*
     - bits 27:0: the descriptor of cone block ``b``

Every other address, and any address with bits 31:17 not zero, maps to
nothing. Within a slice's window ``s`` runs from 0 to 3, ``g`` from 0 to 127,
``j`` from 0 to 1, ``w`` from 0 to 7 and ``b`` from 0 to 255. ``r`` runs from 0
to 31 and ``e`` from 0 to 255. The gaps between these ranges map to nothing.

``STATUS.active`` is 1 while ``CTRL.run`` is 1, while a proposal is on the port
or its go is awaited or being executed, while an edge is open, in the cycle of
each close and the 3 cycles after it, and while any slice shows ``draining`` (a
closed list whose map reads are not finished), which a slice shows from the
3rd cycle after the close. So a table
access gets ERROR until the last list has been read from the map, even with
``issue_ready`` held low; the descriptors already in the queue are unaffected
by later map writes.

A child record is 16 bits: bit 15 ``valid``, bits 8:7 ``slice``, bits 6:0
``group``. Other bits are stored and ignored.

After a core reset every GROUP register is zero (no group ever matches),
``CTRL.run`` is 0, the current time, every next-edge time, ``enable`` and
``phase`` are zero, all counters are zero, and the TIME_HI and trace captures
are empty (a TIME_HI read returns zero until TIME_LO has been read). The contents of PERIOD, CHILD,
MASK, MAP and the trace log are not cleared. They are undefined until written,
and they keep their contents through a core reset, except a word whose write
the reset cut off, which is undefined.

Trace record
~~~~~~~~~~~~

One 64-bit record is written at each close.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:24
     - the edge's time
   * - 23:19
     - the edge's root
   * - 18
     - 1 for a rising edge
   * - 17:8
     - groups picked in all four slices during the edge (0 to 512)
   * - 7:0
     - cycles from start to close, saturating at 255

The cycle count is the number of cycles from the start to the close. An edge
in which no group is picked counts 7, and one with a single pick counts 10.
With nothing else pending, each further
link of a chain of children adds exactly 3 cycles when the child is in its
parent's slice and exactly 6 when it is in another slice, and each further
group picked in an unbroken run of one slice adds exactly 1.

Resets
------

``core_rst_n`` resets the core domain, and ``hresetn`` resets the bridge's
``hclk`` side. Both are asynchronous, active low, and each must be held low for
its minimum length with its clock running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - the whole core domain: sequencer, roots, counters, trace pointer, router,
       slices (holding registers, pending and done state, lists, queues, group
       configuration), and the bridge's core side
   * - ``hresetn``
     - 32 ``hclk`` cycles
     - the bridge's ``hclk`` side only; the TIME_HI and trace captures are kept
       and the scheduler keeps running

A reset pulse shorter than its minimum length is not supported, and its
outcome is not specified. The lengths cover the two-flop reset synchronizers, the reset pipeline to the
slices and the longest core-side operation that a crossing can have started,
plus the round trip of the handshake described below.

Port behaviour in core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted in rising edges of ``core_clk`` after ``core_rst_n`` falls, every core
output (``issue{k}_valid``, ``enable{k}_ready``, ``esync_out_valid``,
``esync_in_ready``) is low from the 4th edge on. A transfer taken at edges 1 to
4 is discarded. The outputs stay low until the reset has ended everywhere:
after ``core_rst_n`` rises, the first edge at which the core logic leaves reset
is the 6th, so ``enable{k}_ready`` is first high after the 6th edge and the
other ports follow their normal rules from then on. ``issue{k}_valid`` does not
rise after a reset until an edge has closed.

AHB in each reset
~~~~~~~~~~~~~~~~~

The request and acknowledge toggles of the crossing follow one rule: only the
request side (``hclk``) ever copies the other side's toggle, and only while the
core side is not armed. The core side refuses requests until it sees the two
toggles equal, after which it tells the ``hclk`` side that it is armed. The
``hclk`` side sends no request before that. An ``hclk`` reset leaves the request
toggle as it is while the core side is armed, and the core side starts no
request once it sees the ``hclk`` reset.

* **Core reset alone.** From the moment the bridge sees the core domain in
  reset, every new transfer ends with ERROR, and a transfer waiting for the
  core ends with ERROR unless the core's acknowledge reached the bridge first.
  A write that the core had already taken before the reset may have been
  performed: the order between that write and the reset is free. A transfer
  that ends with ERROR is never performed later. After the reset ends, a
  transfer waits with ``hreadyout`` low until the core side is armed (at most
  40 ``hclk`` cycles) and is then performed normally.
* **``hclk`` reset alone.** From the first ``hclk`` edge after ``hresetn``
  falls until the reset ends, ``hreadyout`` is high, ``hresp`` OKAY and no
  transfer is taken. The reset ends inside the bridge at the 3rd ``hclk`` edge
  after ``hresetn`` rises, so the first transfer taken is one whose address
  phase is sampled at the 4th edge. One sampled at the 1st to 3rd edge gets
  OKAY and has no effect. A transfer cut off by the reset
  is either performed whole, with its true address and data, or not at all;
  none is made up afterwards. The address, data and control of the crossing
  are held in registers that no reset clears and that load only while no
  request is outstanding. After the reset ends, a transfer waits with
  ``hreadyout`` low until the core side is armed, and is then performed.
* **Both together.** As for each alone; nothing is replayed or made up.

A transfer in the first cycle after either reset ends (for ``hresetn``, the
4th ``hclk`` edge after it rises) is performed once and answered, though it
may wait until the crossing is armed. After a core reset, the bridge sees
the core domain in reset for up to two ``core_clk`` cycles plus three ``hclk``
cycles after ``core_rst_n`` rises, through the reset synchronizer and a
two-flop synchronizer. A transfer that starts in that window either ends with
ERROR and is not performed, or waits and is performed: both outcomes are
correct. A transfer that starts later waits until the crossing is armed and is
performed.

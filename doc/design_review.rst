Lochsa-SCHED design review
==========================

The plan was reviewed three times by engineers who had no part in it and who saw
only the requirements and the plan. Each finding below has its failing case,
its severity, the fix now in the plan and the interface specification, and
the run or check that covers it. Run names are those of the top-level
testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All slices start an edge with free spare buffers, but quadrant 3's
       vector arrives 40 cycles late. A remote child reaches slice 3 six
       cycles after the start, with no vector to judge it against.
     - serious
     - Each slice holds the next vector and shows ``edge_ready`` only with a
       vector held and its spare buffer free. The top starts all four slices
       in one cycle through equal pipelines.
     - ``late_vector``
   * - R2
     - Groups a and b share child c; a is picked at P, b at P+1, c at P+3 and
       b's record sets c again at P+3. If the set won, c would stay pending
       with done set, ``busy`` would never fall and the rate would read 0.955.
     - serious
     - ``pending_next = (pending | (set & ~done)) & ~pick``.
     - ``children`` (parents one cycle apart and in the same cycle), and an
       assertion in the picker that pending and done never overlap, active in
       every run
   * - R3
     - The trace record needs the groups picked per edge, but no slice output
       carried picks.
     - medium
     - Registered ``pick`` and ``pending`` outputs per slice, counted by the
       top per edge and per slice.
     - ``workload`` (every record and the pick counters against the model)
   * - R4
     - After an odd number of transfers a core reset clears the core's toggle
       copies, and the core replays the last write. An ``hclk`` reset alone
       makes the core perform a phantom access.
     - serious
     - Only the request side copies the other side's toggle; the core arms
       only when it sees both equal; the ``hclk`` side sends nothing before
       it is armed. A transfer ended with ERROR is never performed.
     - ``reset_core``, ``reset_hclk``, ``reset_both`` (after odd and even
       transfer counts, the reset swept across every cycle of a transfer, an
       access in the first cycle after release)
   * - R5
     - Root 0 is due at 2^40 - 100 and root 1 at 2^40 + 50, stored as 50. An
       unsigned minimum offers root 1 first and time runs backwards.
     - serious
     - Roots are ordered by their offset from the current time, modulo 2^24.
     - ``order`` (current time 200 ticks below the wrap, roots on both sides)
   * - R6
     - A go naming root 3 at 1000 where the proposal said 900 left root 3
       100 ticks early for good; a go of the other polarity added the wrong
       half-period.
     - serious
     - Every go sets the root's next time from the go's time and polarity and
       takes its phase from the go. A mismatch sets a sticky bit.
     - ``order`` (a go of another time and one of another polarity, each
       followed by ten edges)
   * - R7
     - Accumulator buffers behind clock gates whose enables reset to 0 are
       never cleared; ``issue_lane_valid`` goes unknown and stale blocks are
       issued after a reset in mid-edge.
     - serious
     - Reset forces every clock gate's enable on.
     - four-state reset simulation (RTL and netlists); ``reset_core`` (resets
       in mid-edge, then lists checked against the model)
   * - R8
     - With a reset pipeline of depth d, ``enable{k}_ready`` stays high for
       d+1 cycles after the pin falls and a vector taken then is lost.
     - medium
     - The specification states the edge at which every ready output falls
       (the 4th) and that a transfer taken before it is discarded.
     - ``reset_core``, ``reset_both`` (every ready output checked at that
       edge)
   * - R9
     - (3,300 + 3,825) um2 over 190 x 72 um is 52.1% before taps and hold
       buffers, so the 800 MHz ECO would have no room.
     - serious
     - Slice core of 202 x 72 um, 51% with taps and hold buffers; die about
       920 x 88 um.
     - floorplan check in CI (utilization); slice placement run
   * - R10
     - A clock pin in the middle of the slice's south edge lies under mask
       SRAM 1.
     - minor
     - The clock pin sits on the south edge over standard-cell rows; the
       mirrored slices keep the four pins symmetric about the die's centre.
     - floorplan check in CI (clock pin, pin sides)

The first review also worked through, and found to hold: the 3- and 6-cycle
child bounds against the pipeline, one pick per cycle, a child already pending
or picked, an empty edge, a 256-block list, back-to-back edges, the crossings
of about 245 um, the pick loop, the SRAM read into pending, the aspect ratio,
the south pin pitch, M6 capacity over slice 1 and the IR-drop split.

Second review
-------------

Each case held for the plan as it then stood, and each is fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``issue0_ready`` is low and edge N closes with 200 blocks in buffer A.
       Edge N+1 starts in buffer B, picks one group and closes on idle slices
       alone. The swap moves the compactor to B and most of N's list is lost
       or mixed into N+2.
     - serious
     - While an edge is open, a slice keeps ``busy`` high until its other
       buffer has been read in full, so the edge cannot close early.
       ``edge_ready`` also requires that no edge is open.
     - ``drain`` (a long list with ``issue_ready`` held low while further
       gos arrive)
   * - S2
     - After a reset the two toggles can swap values (R = 0, A = 1), which
       hangs the bus or creates a transfer.
     - serious
     - Only the request side copies, and only while the core side is not
       armed, so an ``hclk`` reset never takes back a request that the core
       may be performing. The acknowledge toggle is reset 8 cycles after the
       core logic, once the ``hclk`` side has seen the core disarmed. The core
       arms only when it sees the toggles equal, and starts no request once it
       sees the ``hclk`` reset. A transfer cut off by either reset is
       performed once or not at all.
     - ``reset_core``, ``reset_hclk`` (``hresetn`` falling at 50 ps steps
       across a write's crossing, with an assertion that every request to the
       register block follows a transfer of its own), ``reset_both``
   * - S3
     - With ``issue2_ready`` low a closed list still needs map reads, but the
       top sees the scheduler stopped and lets software rewrite the map.
     - serious
     - Registered slice output ``draining``, high from the 3rd cycle after
       the close pulse. ``STATUS.active`` is 1 from the close pulse on, and
       table accesses get ERROR, until no slice is draining. No table request
       reaches a slice while its compactor reads the map.
     - ``drain`` (a MAP write gets ERROR until the list has been read; the
       issued descriptors are the old map's; stops repeated with table writes
       and ``STATUS`` reads from the close on, every MAP word read back); the
       slice bench's ``tables`` run (table requests at the earliest cycle the
       slice boundary's rule allows after each of 60 closes)
   * - S4
     - An ``hclk`` reset clears the crossing's address and data while the
       core is taking them, so a partly cleared write lands at a wrong
       address.
     - serious
     - The crossing's payload registers have no reset and load only while no
       request is outstanding. The bridge's ``hclk`` side takes its reset from
       one register after the synchronizer, so the payload, the request
       toggle and the state see the reset at the same ``hclk`` edge.
     - ``reset_hclk``, ``reset_both`` (shadow of every write read back);
       ``make reset-paths`` (a reset pin's asynchronous fall reaches only
       the first register after its synchronizer)
   * - S5
     - A 64-bit trace record read as two words while the log wraps combines
       two edges.
     - medium
     - A TRACE_LO read captures all 64 bits and the next TRACE_HI of the same
       entry returns the captured half. TIME_LO and TIME_HI work alike.
     - ``regs`` (read pairs across a rewrite of the entry), ``workload``

Third review
------------

The third review covered the clock distribution after its changes in the
slice and top runs: the SRAM clock attachment, the leaf-buffer move, the trim
of the delay chain, the top's trunk with its replica path and slow-corner
balance, and the 800 MHz rounds' frozen tree.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The plan let an SRAM take its clock from the nearest leaf that drives
       registers. A leaf behind a group-table clock gate is such a leaf, and
       the child SRAM would then clock only on table writes.
     - serious as written
     - The search for the leaf follows the tree through its buffers only and
       never passes a clock gate. The plan now says so.
     - gate-level simulation of the final netlists in sign-off (``gatesim``,
       every bench run); the SRAM attachment lines of the tree stage's log
   * - T2
     - An SRAM's clock buffer stands beside a leaf driver, so its output wire
       to the SRAM pin can be longer than the 5 um that the plan applies to
       leaves, and a leaf judged at its centre can still have 20 um wires.
     - medium
     - None in the design. The buffer drives the SRAM pin alone. The plan now
       states that the clock slew limit is checked at every clock pin, the
       SRAMs' included.
     - sign-off ``clocks`` (slew at every clock pin)
   * - T3
     - The balance bounds only the gap between the levels' mean latencies. A
       gap of 39 ps, a gated branch 45 ps after the slice's mean and a top
       register 20 ps before the top's mean give 104 ps of skew.
     - medium
     - The plan now derives the budget: the levels' own spreads must stay
       within 61 ps together at the slow corner. The tree stage trims the
       slice's delay chain to its smallest spread.
     - flat timing check (skew across the hierarchy at both corners)
   * - T4
     - An 800 MHz round may resize or move a register, which changes its leaf
       wire and clock arrival although no clock cell is touched.
     - minor
     - The rounds keep every cell on a clock net as it is, registers, clock
       gates and SRAMs included.
     - sign-off ``frozen`` (clock tree) and ``clocks`` of the 800 MHz
       configurations
   * - T5
     - The slice's cell gain after synthesis was stated as 4,662, but its
       parts summed to 4,642.
     - minor
     - The sum of the named parts is stated, and the 20 cells that the
       split by name did not place are stated as such.
     - the plan's cell table against ``runs/slice_route.rst``

The third review also worked through, and found to hold: the port budgets at
1.25 and 1.30 ns, the die and channel widths, the trunk's symmetry about the
die's centre, the balance window
after extraction, reset release across clock gates, scan with the gates held
open, the order of the tree steps ahead of the slice's views, and the IR-drop
split.

RTL repairs after the freeze: the close window and the hclk reset
=================================================================

Three defects of the top's RTL were repaired together (commit ab2dd9d), and the top was laid
out again from its synthesis (top run 13, ``runs/top_route.rst``). The slice's RTL did not
change. Each defect has a test that fails on the RTL before the repair (commit b2e0c64) and
passes after it. The old RTL was run in a scratch copy of the tree with the new tests, each
with an output folder of its own.

Table access in the cycles after a close
----------------------------------------

``sched_edge_ctrl`` clears ``edge_open`` in the cycle in which it raises ``edge_close``, and a
slice shows ``draining`` from the 3rd cycle after the close pulse (the slice registers the
pulse, the compactor sets its waiting flag, and ``draining`` is registered once more). For
three cycles ``STATUS.active`` was 0, so a table request accepted then reached a slice while
its compactor began the closed list's map reads. The slice drives one write enable to all of
its memories, so a MASK or CHILD write-back in a cycle of a map read wrote the request's data
into that map bank at the compactor's address.

We keep the scheduler active in the close pulse's cycle and the 3 cycles after it
(``sched_regs``, three flip-flops), and the plan's slice boundary now states the rule that the
top follows: ``cfg_valid`` only if no close pulse came in the 4 cycles before and ``draining``
was low in the cycle before.

The ``drain`` run now stops the scheduler 48 times with the proposal held on the port, lets its
edge run alone and close, and meanwhile retries a MASK or CHILD write of an unused group, or
reads ``STATUS`` back to back with ``issue_ready`` held low:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL before the repair
     - Repaired RTL
   * - ``drain``, seed 5
     - ``BENCH FAIL STATUS read 00000000 while the edge of a held proposal ran and closed``
     - BENCH PASS
   * - writes only, 12 seeds (scratch)
     - every seed fails, by stop 16 at the latest, for example ``issue1 lane 0 descriptor
       453d681, expected 44312d8 (list 13)``
     - pass
   * - ``STATUS`` reads only, 12 seeds (scratch)
     - every seed fails, 11 of them by stop 8
     - pass

The slice's own bench (``tables`` run) now sends its table requests by the same rule, at the
earliest cycle it allows after 60 closes, and checks every table word and list. In a scratch
copy, one MASK write sent in the cycle after a close pulse with a 33-block list overwrote four
MAP words (one in each bank) and 49 later descriptors; after an empty list no request at any
offset did harm.

An hclk reset during a transfer's crossing
------------------------------------------

While ``hclk_rst_n`` was low the request toggle copied the synchronized acknowledge, which
still held the old value while the core had the request in flight. When the core acknowledged,
the toggles differed again, and the core side, which sees the toggle change in the same cycle
as the ``hclk`` reset in many phases and drops ``armed`` one cycle later, started the held
request a second time. The request toggle now holds through an ``hclk`` reset while the core
side is armed, and copies the acknowledge only while it is not; the core side starts no
request once it sees the ``hclk`` reset.

A second identical write cannot be seen at the ports, so ``sched_top`` has a simulation-only
assertion, ``request_after_transfer``: each register request of the bridge must follow an AHB
transfer taken at the port since the previous request. The ``reset_hclk`` run sweeps the
``hresetn`` fall from 2.0 to 16.0 ns after a TIME_LO write's address phase in 50 ps steps
(281 instants, the reset held 32 to 33 ``hclk`` cycles). On the old RTL the assertion failed at
the first instant that performed the write twice (6.50 ns with a 1.30 ns core clock, 6.60 ns
with 1.25 ns). On the repaired RTL the write was performed at 271 instants and not at 10, and
every read afterwards returned the old or the written value.

The same sweep with both resets (scratch, 281 instants) never gave a second performance on the
old RTL, so ``reset_both`` has no sweep.

The hclk reset's asynchronous fall inside the bridge
----------------------------------------------------

``sched_top`` took the ``hclk`` reset synchronizer's output straight to the bridge, where it is
the synchronous reset of the request toggle, the state, ``hreadyout`` and ``hresp``, and the
load condition of the held address and data. The synchronizer clears its output as soon as
``hresetn`` falls, so near an ``hclk`` edge each of these registers decided alone whether it
saw the reset, and a write cut at its data phase could be performed with part of the previous
transfer's data. One register, ``hclk_rst_tree``, now takes the synchronizer's output, and the
bridge's ``hclk`` side and the core side's synchronizer of the ``hclk`` reset read it. The port
shows ready and OKAY from that register's edge, which is the first ``hclk`` edge after the fall
as before. The reset now ends inside the bridge one edge later (the first transfer is taken at
the 4th edge after ``hresetn`` rises).

Zero-delay simulation cannot show the mixed write, so the test is ``make reset-paths``: OpenSTA
follows each reset pin through its synchronizer's clear arcs and any logic, and fails on every
data pin other than the first register after the synchronizer and the other clock's two-flop
synchronizer. On the synthesized top before the repair it failed on 90 bridge registers
(``state``, ``request``, ``hreadyout``, ``hresp``, ``held_*`` and ``hrdata``):

.. code-block:: text

   FAIL reset paths hresetn: u_ahb_bridge/request$_DFFE_PP_/D (data pin) through u_hclk_rst_sync.stage2$_DFF_PN0_/RESETN
   FAIL reset paths hresetn: 2 of 92 endpoints at a first register or the synchronizer's own (...)

and after it passed:

.. code-block:: text

   PASS reset paths hresetn: 2 of 2 endpoints at a first register or the synchronizer's own (hclk_rst_tree$_DFF_P_/D, u_hclk_rst_sync.stage2$_DFF_PN0_/D)

The ``reset_hclk`` and ``reset_both`` runs follow the later end of the reset: on the old RTL
they fail with ``hreadyout 0 hresp 0 after an hclk edge 3 after hresetn rose``.

Bench figures
-------------

On the repaired RTL every run of the top's bench passes, coverage is 99.3 % of lines and 98.5 %
of branches, and 30 of 30 and 20 of 20 mutants are caught. The runs simulate 658 us in all
(607 us before), and ``rtl_simulation_s`` read 34.0 and 36.5 s on two runs of the same code on
a loaded host. The slice's bench went from 6.34 to 6.43 s, with 100 % of lines, 99.07 % of
branches and every mutant caught.

Not covered:

- ``make reset-paths`` judges endpoints only, so a gate between a synchronizer's output and
  ``rst_tree1`` would pass. It reads the slices as black boxes and checks functional mode alone.
- The close-window test depends on a write or read landing in a three-cycle window; on the old
  RTL every one of 12 seeds did within 48 stops.
- The assertion exists in RTL runs alone, and counts transfers at the 1st to 3rd edge after
  ``hresetn`` rises as taken though the bridge ignores them; the sweep drives none there.
- With an ``hresetn`` pulse far below its minimum length of 32 ``hclk`` cycles, the request side
  could copy an acknowledge that is about to change after the core side has armed again. Such a
  pulse is outside the interface specification and was not simulated.

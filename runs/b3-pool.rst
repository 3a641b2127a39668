===========================================================================
b3-pool: B3's lane reads with round trips near the pool's size
===========================================================================

Release 1.8's B3 dropped returns of live paths at one return a cycle when the round trips came
near the pool's size, with about 1,000 of the 1,024 slots outstanding. The mend is in
``eco/b3/rtl.patch`` (``slot_free_list`` only); the plan's section *Lane reads* gives the design
and the specification's sections *Probe generation* and *Slot-bank order* the rule. This record
gives the runs. The experiments ran on copies of B3's RTL with a copy of the bench that takes
the round-trip window and ``FILTER_PIPES`` as settings, before ``test=pool_rate`` existed; the
figures marked as probes come from the committed make targets.

The fault, measured first
=========================

Traffic as the issue of the fault states it: both resets from power-up, TIMEOUT 400 units, every
entropy word written, ``descriptor_ready`` high, every descriptor back once after 700 to 1,300
cycles (uniform) on a lane drawn at random, bitmap reads on both ports at random and
``returns_dropped`` read every 500 cycles, 60,000 cycles of traffic, with the reset HEALTH values
and with good_streak_threshold 15, ``FILTER_PIPES`` 4 and 2, traffic seeds 1 to 8 (32 runs).
Release 1.8's B3 dropped returns in 21 of 32 runs (75 in all, 1 to 8 a run), at 986 probes per
1,000 cycles.

Over windows of round trips (TIMEOUT 2,500 units, 16 runs a window: ``FILTER_PIPES`` 4 and 2,
both HEALTH settings, seeds 1 to 4, random lanes, 60,000 cycles):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Round trips (cycles)
     - Release 1.8: runs that dropped
     - Release 1.8: probes per 1,000 cycles
     - Mended: runs that dropped, probes per 1,000 cycles
   * - 1 to 400
     - 0
     - 999.9
     - 0, 999.9
   * - 400 to 900
     - 0
     - 1,000
     - 0, 1,000
   * - 600 to 1,000
     - 0
     - 999.9
     - 0, 999.9
   * - 700 to 1,300
     - 12
     - 986.3
     - 0, 983.2
   * - 850 to 1,100
     - 7
     - 999.9
     - 0, 998.0
   * - 950 to 1,250
     - 1
     - 912.4
     - 0, 912.1
   * - 1,000 to 1,500
     - 0
     - 808.3
     - 0, 808.1
   * - 1,500 to 2,500
     - 0
     - 508.5
     - 0, 509.1

A monitor on a copy of the RTL printed the 64 cycles before each drop. In the first drop that it
showed, slot bank 2 showed no free slot (the settle count at 15), the generator took banks 0, 1
and 3 in turn, and each of them served the generator's read in one cycle and its write in the
next, so bank 3 was free for the lanes one cycle in three. Three lanes had their heads on
bank 3, and lane 1 went from 6 to 16 entries in about 30 cycles. The slots of a bank short of
free slots come back seldom, so the other three banks carry nearly all returns.

Forms tried
===========

Each form ran the 32 runs above on a copy of release 1.8's RTL. "Lanes first" means that a bank
left to the lanes (a lane with four or more returns waiting reads it, passed over fewer than
eight times) is not offered at all; "pass over" that it is passed over only while another bank
is offered, as release 1.8 did once the banks had settled.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Form
     - Runs that dropped
     - Probes per 1,000 cycles
   * - pass over in every state (release 1.8 without its settle condition)
     - 1 of 32
     - 986.7
   * - pass over in every state, holds in every state
     - 0 of 32
     - 984.2
   * - lanes first in every state, holds as release 1.8
     - 1 of 32
     - 985.2
   * - lanes first in every state, holds in every state
     - 0 of 32
     - 982.7
   * - lanes first with three banks showing free slots or four within 16 cycles, holds as
       release 1.8
     - 0 of 32
     - 985.5
   * - lanes first until the banks have settled, holds as release 1.8
     - 0 of 32
     - 985.5
   * - lanes first until the banks have settled, holds until the banks have settled
     - 0 of 32
     - 983.4
   * - pass over in every state, holds until the banks have settled
     - 1 of 32
     - 984.6
   * - kept: lanes first and holds until the banks have settled, pass over after, and the pass
       count also counting the cycles in which a bank was offered, left and nothing taken
     - 0 of 256 (seeds 1 to 64)
     - 983.5

In the drop of the pass-over form with holds until settled, the one bank offered was the one a
lane with 8 to 16 returns waiting read, and the generator took it; passing over is not enough
while a bank is short of free slots. In the drop of the lanes-first form with release 1.8's
holds, four lanes had their heads on one bank, and writes of earlier takes kept it from them.
The kept form puts both together in every state but the settled one, where passing over keeps
one descriptor a cycle. Without the waits in the pass count, the generator's wait for the lanes
had no bound; with them it is eight cycles, and a bank with a free slot ready is offered within
22 cycles (five writes already due and two urgent scanner reads, each with the hold that can
follow it, and eight). The assertion ``offer_wait_bounded`` in ``slot_free_list`` checks that;
a copy with a window of 4 cycles fired it in the first run of the traffic above.

Two copies stand for the fault: with the lanes' banks left only once the banks have settled and
holds until then, 9 of 32 runs dropped; with holds also only while at most two banks show free
slots, as release 1.8, 27 of 32. ``make pool-rate-fault`` runs the bench on the second.

Model
=====

``model/bank_order.m`` counts a cycle in which bank 0 is offered, left to a lane and nothing is
taken as a pass, as the RTL does; a cycle without a take is already the checker's choice, so the
lanes-first offer adds no behaviour there. ``make model`` passes (the bank order: 737,678
states, no error, the longest pass of 13 descriptors reached), and ``make model-mutants`` fails
every broken variant with its own error; ``lanes_always_first`` now takes about 400 s with one
thread, so the models' timeout went from 300 s to 900 s. A form of the slot-bank model with the
lanes' asks and pass counts, to check the generator's bound, ran past 7 million states in 15
minutes with eight threads and was stopped; it is not in the tree.

The bench
=========

``test=pool_rate`` (round trips of 700 to 1,300 cycles, random lanes, TIMEOUT 400 units,
``returns_dropped`` every 500 cycles, 300,000 cycles, after ``slot_races`` with the reset HEALTH
values and after ``axi_reset`` with good_streak_threshold 15): on release 1.8's RTL over rate
seeds 1 to 48 at ``FILTER_PIPES`` 4 and 2, 191 of 192 runs failed (2 to 38 returns dropped; the
miss is seed 26 with good_streak_threshold 15 at ``FILTER_PIPES`` 4, whose first drop came at
about 430,500 cycles). Of 224 runs of 400,000 cycles on that RTL, 6 had no drop by 200,000
cycles and 1 by 300,000. On the mended RTL the two runs passed 80 of 80 over seeds 1 to 20 at
both ``FILTER_PIPES``, at 983 to 984 filtered per 1,000 cycles. B3's rate rules now judge one a
cycle with four banks once they have settled, and before that, or with three banks, only while
no return came for them in the last 272 cycles, with a floor of one in 24 cycles; on the mended
RTL the whole list passes 12 of 12 and on release 1.8's only the two pool_rate runs fail. The
longest gap between descriptors seen in the list was 13 cycles. A copy of the RTL that never
settles fails 10 of 12 runs, and a bench copy with a floor of 13 cycles fails ``slot_races``;
copies that settle after 24 or 40 cycles pass, so the bench does not pin the 16 cycles.

Probes on the mended RTL (commit 596d051's sources)
===================================================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Probe
     - Result
   * - ``make pool-rate-fault``
     - both pool_rate runs failed on the copy (9 and 25 returns dropped)
   * - ``make lane-rate-fault``
     - both lane_rate runs failed on the copy without lane first
   * - ``make pool-rate-b3``
     - 0 of 144 runs failed: nine windows from 1-400 to 4,000-10,000 cycles, random and own
       lanes, both HEALTH settings, TIMEOUT 2,500 units, ``FILTER_PIPES`` 4 and 2, seeds 1 and 2
   * - ``make health-rate-b3-lanes``
     - 0 of 48 failed
   * - ``make health-rate-b3`` (``FILTER_PIPES`` 4, 2 and 3)
     - 0 of 30 failed
   * - ``make plane-failure-b3``
     - 10 of 10 passed, fullest bank 32.4% to 33.0% of the dead probes, 1,000 probes per 1,000
       cycles
   * - ``make plane-outcomes-b3``
     - every dead-plane row without a drop (figures in the specification's table); with one
       bank's returns held, none dropped with 60% to 90% of the other probes back (689 to 942
       probes per 1,000 cycles), where release 1.8 dropped 187 to 258 at 90%, 16 to 115 at 80%
       and 0 to 5 at 70%
   * - held bank on own lanes (``tests/plane_failure_probe.sh`` with ``+plane_dead=bank``,
       losses of 10, 20, 26 and 30%, TIMEOUT 300 units, round trips of 50 to 300 cycles, four
       timeouts, runs held-own-10 to held-own-30)
     - none dropped in 10 of 10 runs at each share
   * - ``make plane-outcomes-b2``
     - as before on B2's RTL: the held bank 187 to 224 dropped at 90%, none at 65% and 60%

Layout
======

``make b3`` from the mended RTL, A0's flow in A0's outline at 943 ps: 41,598 cells after
synthesis, 49,321 placed (518 spare gates and 37 ties), 52.0% at the floorplan and 53.8% routed,
SLVT 11.1%, 0 router violations, 407,844 um of wire, abstract equal to A0's. Global route
ended with no overflow (the final congestion report 0 on every layer, 16.9% of the resources
used); the flow's finish report gave +30.2 ps. A partial sign-off (slack, electrical, clocks, placement, routing) passed: setup
+32.2 ps at SS, +200.0 at TT, +261.6 at FF, hold +8.2 ps at FF. A timing query on that database
at SS gave the lanes' registered banks and backlog flags +67.4 ps to their ends, +73.3 ps into
them, +130.0 ps through the pass counts, +165.6 ps into the pass counts and +252.6 ps into the
generator; the block's worst is a record bank's read into filter 3's write difference.

signoff-b3-record-1.9: a whole sign-off with ``--record`` on the development build gave SIGNOFF
PASS pte-b3, 29 passed (frozen, antenna, levels, faults and record not applicable), and wrote
B3's row of ``signoff.csv``: setup +32.2 ps, hold +8.2 ps, 119.7 mW, IR drop 1.91% and 1.87%,
coverage 100%, mutants 29 of 30 and 19 of 20 (survivors 25, ``record_owed``, and 95, the health
unit's round robin, as before), the bench's runs 156.1 s in all. Own checks passed: EQUIVALENT,
SCAN SHIFT PASS, FOUR STATE PASS, targets 0 misses, LEF MATCH PASS. A whole sign-off run before
the bench's rate rules changed (pte-b3-pre) failed only the bench's ``slot_races`` on the old
rule and the committed views, which were then regenerated.

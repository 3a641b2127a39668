=====================================================================
b3-lanes: B3's lane reads at one return a cycle on lanes drawn at random
=====================================================================

Release 1.7's B3 dropped returns of live paths at one return a cycle when each return came back
on a lane drawn at random: a lane reads its slot entries in order, and with three or four banks
free each bank served the generator's write and read before any lane. The mend is in
``eco/b3/rtl.patch`` (``match_lane``, ``slot_table``, ``slot_free_list``, ``pte``); the plan's
section *Lane reads* gives the design and the specification's section *Slot-bank order* the
rule. This record gives the runs.

The fault, measured first
=========================

The runs that ``make health-rate-b3-lanes`` now makes (``test=health_rate`` with
``+rate_lane_random=1``, once with the reset HEALTH values and once with good_streak_threshold 15,
traffic seeds 1 to 12 from the zero start, ``FILTER_PIPES`` 4 and 2, 48 runs), on release 1.7's
B3 sources (commit 2ef2386) and on B2's (``make health-rate-b2-lanes``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - RTL
     - Reset HEALTH values
     - good_streak_threshold 15 (no health request)
   * - B3, release 1.7
     - 11 of 24 runs dropped, up to 7 returns
     - 4 of 24, up to 3
   * - B2
     - 24 of 24, up to 53 (the health unit's rate as well)
     - 6 of 24, up to 4

With one slot bank's returns held (TIMEOUT 300 units, round trips of 50 to 300 cycles, random
lanes, four timeouts, ten runs a share as ``make plane-outcomes-b3`` runs them), release 1.7's B3
dropped 170 to 234 returns with 90% of the other probes back, 7 to 56 with 80%, 0 to 13 with 75%
and none with 70%.

Forms tried
===========

Each form ran the 48 runs above on a copy of B3's RTL, and the promising ones 144 or 192 more
(seeds 13 to 60); the held bank ran ten runs a share. "Limit" is the number of descriptors after
its last take for which a bank may be left to the lanes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Form
     - Outcome
   * - the lanes' read requests, combinational into the offer, while no holds are made, no limit
     - 0 of 48 runs dropped; the bench's ``bank_rotation`` failed in most runs (a bank with 178
       to 187 free slots passed over by 17 to 19 descriptors)
   * - the same with a limit of 4 or 8
     - 1 of 192 dropped (2 returns) with 4, 0 of 192 with 8; set aside for the path from the
       lanes' queue selects into the offer
   * - the bank that a lane was refused in the cycle before, registered, limit 4 or 8
     - 2 of 192 and 1 of 192 runs dropped (a lane's first try is not seen)
   * - each lane's next read bank, registered, limit 8, while no holds are made
     - 0 of 240 dropped; with one bank's returns held the model's ``issue_every_cycle`` failed
       in 10 of 10 runs at 75% back: with a bank full a pass moves the entry write off the bank
       taken the cycle before, and an urgent scanner read then left the generator no bank
   * - the same, only once every bank has shown free slots for 16 cycles
     - 0 of 240 dropped, the whole bench list passes; but ``make plane-failure-b3`` (a dead
       plane, one fixed round trip of 150 cycles, random lanes) failed 10 of 10, with up to 62%
       of the dead probes in one bank, ``issue_every_cycle`` misses and up to 51 returns
       dropped, and ``make health-rate-b3`` failed 1 of 30 (a dead plane from a random start):
       the bank of a take followed the banks of the returns one round trip earlier
   * - the same with only lanes that hold 2, 4 (kept) or 8 unread returns asking
     - 0 of 288, 0 of 288 and 4 of 288 runs dropped; with 2 and 4 ``plane-failure-b3`` passes 10
       of 10 (fullest bank 31% to 34% of the dead probes) and ``health-rate-b3`` 30 of 30
   * - with one bank full, passes allowed while the scanner cannot turn urgent for three cycles
     - fewer drops with the held bank, but ``issue_every_cycle`` failed 4 to 17 times in ten runs
       at 70% to 80% back: after a pass the three-bank rotation does not come back into step by
       itself, so a later urgent read still meets a single offered bank

The model of the bank order (``make model``) lets a lane ask for any bank in any cycle and finds
at most 13 descriptors passing over a bank with free slots, against the bound of 16 (10 before);
its variant without the limit (``lanes_always_first``, a limit of 32) fails with a bank passed
over too long (``make model-mutants``).

The testbench run
=================

``test=lane_rate`` runs the traffic of ``test=health_rate`` with each return on a lane drawn at
random, TIMEOUT 400 units and ``returns_dropped`` read every 10,000 cycles, over 200,000 cycles.
B3's list runs it after ``both_resets`` with the reset HEALTH values (``+rate_seed=3``) and after
``random`` with good_streak_threshold 15 (``+rate_seed=34``), so it stays at twelve runs. Over
100 seeds at ``FILTER_PIPES`` 4 on release 1.7's RTL, one run dropped a return with a chance of
32% at 40,000 cycles, 59% at 100,000, 86% at 200,000 and 92% at 300,000 (reset HEALTH values;
28%, 58%, 84% and 97% with no health request, and alike at ``FILTER_PIPES`` 2 over 40 seeds),
about one drop event per 100,000 cycles. The two seeds were chosen among 40 for drops at several
points of a run. On release 1.7's RTL both runs fail at ``FILTER_PIPES`` 4 and 2 (7 and 8 or 9
returns dropped) and the other ten runs pass; on the mended RTL all twelve pass at both sizes.
``make lane-rate-fault`` runs both on a copy of the mended RTL that leaves no bank to the lanes,
where they fail with 7 and 8 returns dropped, at the cycles that release 1.7 gives. Each adds
about 21 s of simulation: the sign-off's bench runs take about 102 s together, from 57 s.

Probes on the kept form
=======================

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Probe (``make ...``)
     - Outcome
   * - ``health-rate-b3-lanes``
     - 0 of 48 runs failed, nothing dropped (240 more seeds on copies of the same RTL: none)
   * - ``health-rate-b2-lanes``
     - 30 of 48 failed (B2 stands for the grades before B3)
   * - ``health-rate-b3`` with ``HEALTH_RATE_PIPES="4 2 3"``
     - 0 of 30 runs failed at 4, 2 and 3 (every path up on each path's own lane; index 3 dead
       with random lanes for 60,000 cycles), 999 or 1,000 filtered per 1,000 cycles with every
       path up
   * - ``plane-failure-b3``
     - 10 of 10 passed: no drop, fullest bank 86 to 88 dead probes (32.4% to 33.0% of those
       sent within the timeout), 1,000 probes per 1,000 cycles
   * - ``plane-outcomes-b3`` (every row) and ``plane-outcomes-b2`` (the held-bank rows; 65% and
       60% with ``PLANE_OUTCOMES_ROWS=back6``)
     - every dead-plane row without a drop on B3; the held bank as the specification's section
       *Slot-bank order* gives it (B3 none up to 65% back on random lanes, B2 none up to 65%)
   * - the held bank with each return on its path's own lane (``tests/plane_failure_probe.sh``
       with the rows' plusargs less ``+plane_lane_random=1``)
     - 0 to 22 dropped at 80% back, none at 74% and 70% (release 1.7: 1 to 30, none, none)

With one bank full the kept form takes the banks as B2 does, so it does not mend the held bank,
and on random lanes its figures there are no better than release 1.7's: 0 to 5 dropped at 70%
back where release 1.7 dropped none, and 16 to 115 at 80% against 7 to 56. The argued cause is
that once the scanner has freed the held bank and every bank shows free slots, lanes that fell
behind in the state before ask for their banks, and no lane reads the held bank, so it takes more
of the probes and fills again sooner, and the state with three banks free lasts longer. This was
not measured.

Layout and sign-off
===================

``make b3`` runs A0's flow with B3's patched RTL at 943 ps (``flow/b3.mk``), on 8 threads. The
layout: 41,987 cells after synthesis by the sign-off's count (42,005 by the flow's), 42,133 after
scan insertion (52.1% of the L core at the floorplan), 49,917 placed and routed (54.3%, spares
included), SLVT 10.1%, 0 router violations, 37 spare islands of 518 gates and 37 ties. The clock
tree: 12,886 ``clk`` sinks at 313.6 to 338.1 ps (skew 24.5 ps), 273 ``axi_clk`` sinks (skew 4.4
ps), the 18 macros' clock pins within -7.3 to +5.2 ps of the ``clk`` mean. The abstract equals
A0's (``make lef-match LEF_MATCH_GRADE=b3``). An OpenSTA query of the sign-off's SS parasitics
with propagated clocks (``constraints/func.sdc``; a look, not a check of the project) gave +50.4
ps for paths from the lanes' registered banks to the slot banks' addresses, +58.5 ps into those
registers and their backlog flags, and +82.8 ps through the pass counts, against +24.6 ps for the
block (``return0_valid`` into lane 0's pin register, within the port budget of 45%).

A whole sign-off of that development build with ``--record`` (run signoff-b3-record-1.8) gave
SIGNOFF PASS pte-b3, 29 passed, and wrote B3's row of ``runs/signoff.csv`` (``record`` not
applicable there): setup +24.6 ps at SS (TT +178.5, FF +247.5), hold +6.3 ps at FF and +28.2 ps
at SS, shift setup +4.20 ns, 120.0 mW (106.4 mW in the macros), static drop 1.91% and 1.87%,
clock slew 44.2 ps, clock skew 19.6 ps, port skew 10.7 ps, 419,350 um of wire, 69,129 timed
endpoints, lines and branches 100%, mutants 29 of 30 (survivor 26, the core bridge's
``record_owed``) and 17 of 20 by the design's own bench (survivors 95, the health unit's round
robin stuck, and 99 and 107, which the power rules bench catches; 93 set aside and redrawn), 630 probes per 1,000 cycles in R-16's state, and 100 s of bench simulation. Its own
checks passed (``make own-checks-b3``: EQUIVALENT, SCAN SHIFT PASS, FOUR STATE PASS, targets 0
misses, LEF MATCH PASS). The power rules bench on its synthesized and final netlists
(``make power-rules-gates GRADE=b3``) ran 36 runs each, 0 failed. B3's twelve bench runs at
``FILTER_PIPES`` 2 and 3 (``tests/health_rate_probe.sh`` with ``HEALTH_RATE_RUNS`` set to the
list, three seeds from the zero start and two random starts, run b3-list-pipes-1.8): 0 of 120
failed. The release run is in ``runs/release-1.8.rst``.

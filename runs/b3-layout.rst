=====================================================================================
b3-layout: B3 laid out from its RTL, with the health unit's rate and the filter shift
=====================================================================================

B3 had three faults after release 1.6: the health unit took a cycle for every request, so at one
return a cycle the lanes dropped returns of live paths once good streaks reached the restore
threshold; a filter update that met a FILTER write shifted its two srtt terms by two values of
``rtt_shift``; and no sign-off timed ``scan_enable``. The mends are in ``eco/b3/rtl.patch``
(``health_unit`` and ``path_filter``), ``constraints/shift.sdc`` and ``signoff/b3.toml``, and
B3 is now laid out from its RTL by A0's flow (``make b3``) instead of by ECO of B2's layout. The
plan's section *B3* gives the design; this record gives the runs.

The faults, measured first
==========================

B3's bench gained ``test=health_rate`` (one return a cycle with round trips of 1 to 400 cycles,
the reset HEALTH values, four laps of the walk and 20,000 cycles more) and
``test=filter_shift_race`` (FILTER's ``rtt_shift`` from 0 to 7 with the write response swept
from 8 cycles before a return's arrival to 23 after it). On release 1.6's B3 RTL:

- ``health_rate``, with each return on a random lane as the field case gives it (``make
  health-rate-b3`` as first written, five runs each): 12 to 26 returns dropped with
  ``FILTER_PIPES`` 4 and 45 to 65 with 2, every path up; 29 to 47 and 137 to 158 with entropy
  index 3 dead and one fixed round trip over 60,000 cycles, where ``FILTER_PIPES`` 2 also cleared
  3 or 4 live paths (clears 259 or 260 for 256 dead paths). 20 of 20 runs failed.
- ``filter_shift_race``: path 01a read srtt 1,005 after srtt 22 and a sample of 983 units met
  the write 11 cycles after the arrival, where 983 (old shift) or 29 (new) are legal.
- A reading of every configuration input of B3's RTL, traced from the register block to each
  use, found no other field read twice by one decision. A unit simulation of one filter with
  FILTER and HEALTH writes at five edges around an event mixed only ``rtt_shift`` (about 24,000
  trials), and none with the shift registered with the event (32,000 trials).
- The sign-off's ``timing`` ran both modes with ``scan_enable`` held by case analysis, so its
  tree to the scan flops (13,107 in the kept layout) and the 144 clock gates was timed only by
  the flow.

The health unit: three forms
============================

Every form keeps one decision a cycle and adds a check of a second queue head, dropped in the
next cycle when it would change nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Form
     - Check reads
     - Outcome
   * - first
     - the other half of the mask only, through the decision's word select split in two
     - the design review (R35-1 to R35-11) found that a kept check could idle the decision slot
       (R35-1) and that with one fixed round trip the heads share a half, so about 3% of
       requests could be checked (R35-3); not laid out past the partial sign-off below
   * - second
     - its own 4,096-way bit select, any other queue
     - 46,835 cells after synthesis (5,473 more), utilization 54.0% at the floorplan: the
       targets check failed (52% +- 1); ``make health-rate-b3`` passed 30 of 30
   * - third, kept
     - the decided head's word, read by the read stage, or the other half
     - 41,308 cells after synthesis (the flow's count; the sign-off counts 41,290), utilization
       51.9%; ``make health-rate-b3`` passes 30 of 30

The first form's layout (``make b3`` in the working tree before commit 4324c95, which held the
flow's files of that commit and the first form's patch) went
through a partial sign-off (``--only slack,electrical,clocks,sdc,constrained,exceptions``,
run signoff-b3-partial): all six passed, setup +54.4 ps at SS and hold +11.4 ps with 68,964
timed endpoints, against 55,586 before, because shift mode now times the functional paths too.

Rate runs on the kept form
==========================

Probes beside the sign-off, five runs each (seeds 1 to 3 from the zero start, starts 1 and 2):

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Probe (``make ...``)
     - Runs failed
     - Returns dropped
   * - ``health-rate-b3``, ``FILTER_PIPES`` 4, 2 and 3: every path up on each path's own lane;
       index 3 dead with random lanes and one round trip of 60 to 250 cycles for 60,000 cycles
     - 0 of 30
     - none; 999 or 1,000 filtered per 1,000 cycles; clears 256 for 256 dead paths
   * - ``health-rate-b2`` (B3's bench on B2's RTL), ``FILTER_PIPES`` 4 and 2
     - 20 of 20
     - every path up 5 to 53; index 3 dead 27 to 1,045 (B2's bank order also gathers the dead
       plane)
   * - ``health-rate-b3-lanes``: every path up, each return on a random lane
     - 3 of 10
     - 7 (seed 1, both sizes), 1 (seed 2, ``FILTER_PIPES`` 4)
   * - ``health-rate-b3-lanes-quiet``: the same with good_streak_threshold 15, no health request
     - 2 of 10
     - 2 (start 2, both sizes)
   * - ``health-rate-fault``
     - passes: B3's bench on B2's RTL fails both new runs
     - 5 (``health_rate``); srtt 1,005 (``filter_shift_race``)

The whole bench list of B3 also ran at ``FILTER_PIPES`` 2 and 3 on the same copy of the bench
(``HEALTH_RATE_RUNS`` set to the twelve runs, run b3-list-pipes): 0 of 120 runs failed, and
``test=workload`` gave 1000 probes and 1000 filtered per 1,000 cycles in each.

The drops with random lanes are not the health unit's: they come as often with no health request
at all. A copy of the bench that watched the lanes showed each dropping lane with 15 or 16
returns queued, its read of the slot table refused in most of the cycles before, and 0 to 2 of
its five event places taken, so the lane was waiting for a busy slot bank, behind the generator,
and not for the filters. ``test=health_rate`` therefore returns each probe on its path's own
lane, and the random-lane case stays a probe and an open item. The plane failure
(``make plane-failure-b3``: 14 timeouts, random lanes, one round trip of 150 cycles) passes 10 of
10, fullest bank 86, no drop; on release 1.6's B3 it failed 10 of 10 with 14 to 45 dropped.

Dead planes and the held bank
=============================

``make plane-outcomes-b3`` and ``plane-outcomes-b2`` run each row of the specification's table
ten times; the table there gives the ranges. Every dead-plane row drops nothing on B3. With the
returns of one slot bank held, TIMEOUT 300 units, round trips of 50 to 300 cycles and four
timeouts, B3 dropped 1 to 30 returns with 80% of the other probes back, 0 to 5 with 75%, and
none with 74% or 70%; B2 3 to 15, 0 to 4, 0 to 7 and 0 to 8.

Layout
======

``make b3`` runs A0's flow with B3's patched RTL at 943 ps (``flow/b3.mk``): 3 minutes 15 s on
8 threads to GDS. 41,308 cells after synthesis, 41,436 after scan insertion (51.9% of the L
core at the floorplan), 49,255 placed and routed (54.4%, spares included), SLVT 13.3%, 0 router
violations, 37 spare islands of 518 gates. The clock tree: 12,854 ``clk`` sinks at 278.2 to
335.3 ps (skew 57.0 ps, every sink within the 47.1 ps window of the mean), 273 ``axi_clk`` sinks
(skew 5.1 ps), the 18 macros' clock pins within -9.4 to -0.4 ps of the ``clk`` mean. The abstract equals A0's below its first line (``make lef-match
LEF_MATCH_GRADE=b3``). The worst setup path into the health unit keeps +100.4 ps at SS (a queue's
read pointer, through the check's drop).

Scan enable
===========

With ``SCAN_ENABLE_FREE`` in B3's shift mode, an OpenSTA query of the sign-off's shift views of
the kept layout (reading the sign-off's parasitics and ``constraints/shift.sdc``; not a check of
the project) gave for paths from ``scan_enable``: setup +4,319.5 ps at SS (a mask word's clock
gate) and +4,489.0 ps at FF, hold +40.7 ps at SS and +34.2 ps at FF on ``clk`` ends and +75.5
and +39.6 ps on ``axi_clk`` ends. B3's timing views now carry its setup and hold arcs, and its
shift SDC view leaves it free.

The first whole sign-off of the kept layout (run signoff-b3-record3, ``--record``) failed one
check, ``crossings``: with the enable free, shift mode's two clocks, which the SDC creates apart,
met 3,962 functional crossings with no entry, and the resets' first stages had no shift-mode
entry. The tester drives both ports from one shift clock, so ``signoff/b3.toml`` relates the two
clocks and lists the resets for shift mode; ``--only crossings`` then passed 6 of 6. Every other
check of that run passed (28), with setup +56.1 ps at SS (TT +197.8, FF +257.9), hold +8.0 ps at
FF and +26.6 ps at SS, shift setup +4.29 ns, static drop 1.91% on VDD and 1.87% on VSS, 119.69 mW,
423,295 um of wire, lines and branches 100%, mutants 29 of 30 and 17 of 20 by the design's bench
(18 with the power rules bench), and its 18 figures were written to ``runs/signoff.csv``.

Mutants
=======

Of the mutants drawn in the changed units, the bench caught every one but 95: the condition of
the decision's round robin stuck at 0 in the logic of ``next_queue``, so the queues are decided
in a fixed order. The specification leaves the order of requests from different filters free and
bounds no request's wait; under traffic spread over the record banks no queue gets more than its
share of requests, so no queue holds the decisions. No port is known to show it, and no test was
found; it is listed as a survivor. Mutant 25 is the core bridge's ``record_owed`` survivor of
every grade.

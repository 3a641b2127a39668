===========================================================================
Release 1.9: B3 laid out again with the lanes first while a bank is short
===========================================================================

Release 1.9 lays B3 out again from its mended RTL with A0's flow in A0's outline: the free list
leaves the slot banks that lanes falling behind read to them, by not offering them from a bank
showing no free slot until every bank has shown free slots for 16 cycles and by passing over
them after, so B3 drops no return at one return a cycle on any lane with round trips up to the
timeout, near and past the pool's size included (``runs/b3-pool.rst``). A0, B0, B1, B2,
pte-rect and C0 keep release 1.6's RTL, layouts and release runs (``runs/release-1.6.rst``); the
lanes' waits behind the generator stay an erratum of theirs, and none of them was signed off
again here. No file that they read changed: the release changes B3's RTL and bench patches,
B3's design file, the fault include, the probes, the bank-order model and its timeout, B3's
views and record row, and the documents.

The release run
===============

A fresh clone of commit 596d051 beside the lock, with ``build`` a link to an empty folder under
``/var/cache``, built B3 with ``make b3 views-b3`` (09:34 to 09:38), then ran ``signoff run
signoff/pte.toml -D variant=b3 -j 8 --release -v`` (44 min 24 s, exit 0) and ``make
own-checks-b3`` (exit 0). The seven grades were not run together, which the release steps ask
for; that is listed as open in the README.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - What ran
     - Verdict
   * - release-b3-1.9
     - B3, ``make b3`` from a clean build, commit 596d051
     - ``signoff run signoff/pte.toml -D variant=b3 --release``, ``make own-checks-b3``
     - SIGNOFF PASS pte-b3: 30 passed; not applicable: frozen, antenna, levels, faults

The checks not applicable have the reasons given in release 1.8's record. Own checks:
equivalence of the final netlist to B3's patched RTL (EQUIVALENT, exit 0), SCAN SHIFT PASS
through all 16 chains, FOUR STATE PASS, the targets with 0 misses on the floorplan and the final
layout, and LEF MATCH PASS (686 pins, outline and size equal to A0's abstract).

The clean build gave the synthesized and final netlists, the DEF and the parasitics of the
development build on which the record row was written (``1_2_yosys.v``, ``6_final.v``,
``6_final.def`` and ``6_final.spef`` equal byte for byte), ``rebuilt`` passed against the
committed views, and ``record`` passed against the row of signoff-b3-record-1.9.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - B3, release 1.8
     - B3, release 1.9
   * - Setup WNS, func, SS / TT / FF
     - +24.6 / +178.5 / +247.5 ps
     - +32.2 / +200.0 / +261.7 ps (worst: a record bank's read into filter 3's write
       difference)
   * - Hold WNS, FF / SS
     - +6.3 / +28.2 ps
     - +8.2 / +26.8 ps
   * - Setup WNS, shift, SS
     - +4.20 ns
     - +4.28 ns
   * - Static drop, VDD / VSS
     - 1.91% / 1.87%
     - 1.91% / 1.87%
   * - Power (TT, workload)
     - 120.0 mW, 106.4 mW in macros
     - 119.7 mW, 106.4 mW in macros (clock 3.8, sequential 7.4, combinational 2.1)
   * - Clock-pin slew at TT, clock skew, port skew at SS
     - 44.2, 19.6, 10.7 ps
     - 41.9, 29.9, 16.3 ps
   * - Cells after synthesis, placed cells, registers
     - 41,987, 49,917, 13,139
     - 41,598, 49,321, 13,135
   * - Wire length
     - 419,350 um
     - 407,844 um
   * - Timed endpoints
     - 69,129
     - 69,109
   * - Throughput (``test=workload``)
     - 1000 and 1000; 630 in R-16's state; 1000 in the plane failure
     - 1000 and 1000; 630 in R-16's state; 1000 in the plane failure
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, own bench (bars 26 and 14)
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Bench time (``rtl_simulation_s``)
     - 92.8 s
     - 146.5 s (guide 40 s; the check passed)

Mutants
=======

The survivors are those of release 1.8's draw: 25 in the full draw, the core bridge's
``record_owed`` (argued and unproved), and in the control draw 95, the health unit's round robin
stuck (argued in ``runs/b3-layout.rst``), and 99 and 107, a record bank's event enable and a
counter gate's clear stuck at 1, which only the power rules bench catches. The record run's
draw on the development build caught 19 of 20 in the control draw.

Power rules on B3's netlists
============================

``make power-rules-gates GRADE=b3 NETLIST=final`` and ``NETLIST=synth`` on the development build
of the same layout: 36 runs each (the twelve bench runs from the simulator's four-state start and
two random flop starts), 0 failed, POWER RULES PASS (2,086 s and 373 s with six at a time; the
two ``pool_rate`` and two ``lane_rate`` runs take most of the gate-level time).

CI and models
=============

``.ci/run`` in a fresh clone of commit 9a10d98 beside the lock, with an empty HOME and an empty build folder (run ci-1.9): 10 of 10 steps passed in 17 min 50 s.

``make model model-mutants`` on the development build: every model passes (the bank order's
longest pass 13 descriptors, its cover reached) and each of the 13 broken variants fails with
its own error.

========================================================================
Release 1.8: B3 laid out again with its lane reads mended
========================================================================

Release 1.8 lays B3 out again from its mended RTL with A0's flow in A0's outline: once every slot
bank has shown free slots for 16 cycles, the free list's turn passes over the banks that lanes
with four or more returns waiting read, so B3 drops no return at one return a cycle on any lane
(``runs/b3-lanes.rst``). A0, B0, B1, B2, pte-rect and C0 keep release 1.6's RTL, layouts and
release runs (``runs/release-1.6.rst``); the lanes' waits behind the generator are an erratum of
theirs, and none of them was signed off again here. No file that they read changed: the release
changes B3's patches, B3's design file, the bench and fault includes, the probes, the bank-order
model, B3's views and record row, and the documents.

The release run
===============

A fresh clone of commit e76a3f0 beside the lock, with ``build`` a link to an empty folder under
``/var/cache``, built B3 with ``make b3 views-b3`` (04:37 to 04:42), then ran ``signoff run
signoff/pte.toml -D variant=b3 -j 8 --release -v`` (33 min 43 s, exit 0) and ``make
own-checks-b3`` (exit 0). The seven grades were not run together, which the release steps
ask for; that is listed as open in the README.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - What ran
     - Verdict
   * - release-b3-1.8
     - B3, ``make b3`` from a clean build, commit e76a3f0
     - ``signoff run signoff/pte.toml -D variant=b3 --release``, ``make own-checks-b3``
     - SIGNOFF PASS pte-b3: 30 passed; not applicable: frozen, antenna, levels, faults

The checks not applicable, with the sign-off's reasons: ``frozen``, "the configuration freezes
nothing" (B3's abstract is held to A0's by the own check ``lef-match``); ``antenna``, "the kit
has no antenna rules"; ``levels``, "no macro is a hardened block with a gds and no netlist";
``faults``, "no [[fault]] is listed for this run".

Own checks: equivalence of the final netlist to B3's patched RTL (EQUIVALENT, exit 0), SCAN
SHIFT PASS through all 16 chains, FOUR STATE PASS (no control output unknown in 600 cycles after
reset), the targets with 0 misses on the floorplan and the final layout, and LEF MATCH PASS (686
pins, outline and size equal to A0's abstract).

The clean build gave the netlist, DEF and parasitics of the development build on which the record
row was written (``pte.v``, ``pte_ss.spef``, ``pte_tt.spef`` and ``pte_ff.spef`` sums equal in
``views/b3/pte.sha256`` of both builds and ``6_final.def`` equal byte for byte; ``pte.gds``
differs, as between every two builds), ``rebuilt`` passed against the committed views, and ``record`` passed (every figure
equal to the record run's).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - B3, release 1.7
     - B3, release 1.8
   * - Setup WNS, func, SS / TT / FF
     - +56.1 / +197.8 / +257.9 ps
     - +24.6 / +178.5 / +247.5 ps (worst: ``return0_valid`` into lane 0's pin register)
   * - Hold WNS, FF / SS
     - +8.0 / +26.6 ps
     - +6.3 / +28.2 ps
   * - Setup WNS, shift, SS
     - +4.29 ns
     - +4.20 ns
   * - Static drop, VDD / VSS
     - 1.91% / 1.87%
     - 1.91% / 1.87%
   * - Power (TT, workload)
     - 119.7 mW, 106.4 mW in macros
     - 120.0 mW, 106.4 mW in macros (clock 3.9, sequential 7.4, combinational 2.3)
   * - Clock-pin slew at TT, clock skew, port skew at SS
     - 43.8, 57.0, 28.1 ps
     - 44.2, 19.6, 10.7 ps
   * - Cells after synthesis, placed cells, registers
     - 41,290, 49,255, 13,107
     - 41,987, 49,917, 13,139
   * - Wire length
     - 423,295 um
     - 419,350 um
   * - Timed endpoints
     - 68,969
     - 69,129
   * - Throughput (``test=workload``)
     - 1000 and 1000; 633 in R-16's state; 1000 in the plane failure
     - 1000 and 1000; 630 in R-16's state; 1000 in the plane failure
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, own bench (bars 26 and 14)
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20 (19 of 20 with the power rules bench)
   * - Bench time (``rtl_simulation_s``)
     - 56.5 s
     - 92.8 s (guide 40 s; the check passed)

Mutants
=======

The full draw's survivor is 26, the core bridge's ``record_owed`` (25 in release 1.7's draw, 22
to 24 in the other grades'; argued and unproved). The control draw's survivors by the design's
own bench are 95, the health unit's round robin stuck so that the queues are decided in a fixed
order, which no port is known to show (argued in ``runs/b3-layout.rst``), and 99 and 107, a record
bank's event enable and a counter gate's enable stuck at 1, which only the power rules bench
catches, as in release 1.7. Mutant 93 was set aside by the sign-off's rule and redrawn.

Power rules on B3's netlists
============================

``make power-rules-gates GRADE=b3 NETLIST=synth`` and ``NETLIST=final`` on the development build
of the same layout: 36 runs each (the twelve bench runs from the simulator's four-state start and
two random flop starts), 0 failed, POWER RULES PASS (323 s and 1,992 s with four at a time; the
two ``lane_rate`` runs take most of the gate-level time).

CI and models
=============

``.ci/run`` in a fresh clone of commit 0e0bf7b beside the lock, with an empty HOME and an empty
build folder (run ci-1.8): 10 of 10 steps passed in 20 min 11 s. ``make model model-mutants`` on
the development build: every model passes (the bank order's longest pass 13 descriptors, its
cover reached) and each of the 13 broken variants fails with its own error, the new
``lanes_always_first`` included.

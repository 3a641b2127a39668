=============================================================
Release 1.5: B2 with lanes ahead of the generator, six grades
=============================================================

Release 1.5 adds B2, B1's function with the fix of design review R-16 (lane reads go ahead of
the probe generator on a slot bank that they wait for), made by a functional ECO of B1's routed
layout at 943 ps (``runs/b2-eco.rst``). A0, B0, B1, pte-rect and C0 stay as release 1.4
delivered them, with R-16 as their erratum. The commit also makes the final stage's GDS merge
follow content.

The six runs are one ``make signoff SIGNOFF_FLAGS=--release`` of commit 24a8ddc from a clean build
folder (``build`` a link to an empty folder under ``/var/cache``), in a fresh clone beside the
project's lock: the flow of A0, B0, B1, B2, pte-rect and C0 with their views and pictures, then
each grade's sign-off (``--release``, eight jobs) and own checks in turn. It started at 05:31 and
ended at 09:06 after 214 minutes 57 seconds; make exited 2, because B2's sign-off failed (below).

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - What ran
     - Verdict
   * - release-a0-1.5
     - A0, ``make finish`` from a clean build of 24a8ddc
     - ``signoff run signoff/pte.toml --release``, ``make own-checks``
     - SIGNOFF PASS pte-a0: 30 passed; not applicable: frozen, antenna, levels, faults
   * - release-b0-1.5
     - B0, ``make b0`` (one ECO round) on that A0 layout
     - ``signoff run signoff/pte.toml -D variant=b0 --release``, ``make own-checks-b0``
     - SIGNOFF PASS pte-b0: 31 passed; not applicable: antenna, levels, faults
   * - release-b1-1.5
     - B1, ``make b1`` on that B0 layout
     - ``signoff run signoff/pte.toml -D variant=b1 --release``, ``make own-checks-b1``
     - SIGNOFF PASS pte-b1: 31 passed; not applicable: antenna, levels, faults
   * - release-b2-1.5
     - B2, ``make b2`` on that B1 layout
     - ``signoff run signoff/pte.toml -D variant=b2 --release``, ``make own-checks-b2``
     - SIGNOFF FAIL pte-b2 (not signed off): 30 passed; failed: record; not applicable: antenna,
       levels, faults
   * - release-rect-1.5
     - pte-rect, ``make rect``
     - ``signoff run signoff/pte.toml -D variant=rect --release``, ``make own-checks-rect``
     - SIGNOFF PASS pte-rect: 30 passed; not applicable: frozen, antenna, levels, faults
   * - release-c0-1.5
     - C0, ``make c0``
     - ``signoff run signoff/pte.toml -D variant=c0 --release``, ``make own-checks-c0``
     - SIGNOFF PASS pte-c0: 30 passed; not applicable: frozen, antenna, levels, faults

The checks not applicable, with the sign-off's reasons:

- ``frozen`` (A0, pte-rect, C0): "the configuration freezes nothing". B0, B1 and B2 are held to
  an earlier layout (B2 to B1's: ports, placement, pins, pin order, outline, and V7 to M9).
- ``antenna`` (all): "the kit has no antenna rules".
- ``levels`` (all): "no macro is a hardened block with a gds and no netlist".
- ``faults`` (all): "no [[fault]] is listed for this run".

B2's miss
=========

B2 passed every check but ``record``::

   PASS  frozen       9 of 9 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  bench        16 of 16 items passed, 670 s
   PASS  gatesim      24 of 24 items passed, 1610 s
   PASS  mutants      2 of 2 items passed, 1900 s
   ERROR record       0 of 1 items passed, 0 s
       error run: runs/signoff.csv has no row for pte-b2: run once with --record, and commit it
   SIGNOFF FAIL pte-b2 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The release commit had no row for B2 in the sign-off's record, so ``record`` could not compare
its figures. The row was written by ``--record`` runs of B2's checks on the same layout (run
signoff-b2-record) while the release ran, and committed in c9c11a5. The 17 figures that the
release printed for B2 are the ones in that row, digit for digit (setup 0.010354 ns, hold
0.012649 ns, power 120.19 mW, 41,337 cells after synthesis, 437,097 um of wire and the rest),
but the record check itself was not run again on a release of c9c11a5 in this session, so B2 is
not signed off by this release. Its design checks all passed: ``frozen`` (no cell of B1 moved,
V7 to M9 unchanged), ``equiv`` against its resynthesized RTL, ``rtl``, ``bench``,
``gatesim``, ``coverage``, ``mutants``, ``slack``, ``clocks``, ``ir``, ``drc``, ``lvs`` and the
rest, and its own checks (equivalence exit 0, SCAN SHIFT PASS, FOUR STATE PASS, targets 0
misses).

Layouts against release 1.4
===========================

The netlists and SPEF files of A0, B0, B1, pte-rect and C0 have release 1.4's sums
(``views/*/pte.sha256`` of both builds: ``pte.v``, ``pte_ss.spef``, ``pte_tt.spef`` and
``pte_ff.spef`` equal, ``pte.gds`` different, as between every two builds). B2's netlist and SPEF
sums equal those of signoff-b2-1's build. Every figure that the sign-off records equals release 1.4's on
the five earlier grades (``record`` passed on each), except the bench's simulation time, and
every own check passed on each (C0's abstract against A0's included: LEF MATCH PASS, 686 pins).

Figures
=======

B2 beside B1, both from this release:

.. list-table::
   :header-rows: 1

   * - Figure
     - B1
     - B2
   * - Setup WNS, func, SS / TT / FF
     - +10.4 / +158.8 / +230.6 ps
     - +10.4 / +158.1 / +230.9 ps
   * - Hold WNS, func, FF / SS
     - +12.6 / +25.3 ps
     - +12.6 / +23.3 ps
   * - Setup WNS, shift, SS
     - +4.23 ns
     - +4.22 ns
   * - Static drop, VDD / VSS
     - 1.91% / 1.87%
     - 1.91% / 1.87%
   * - Power (TT, workload)
     - 120.2 mW, 106.5 mW in macros
     - 120.2 mW, 106.5 mW in macros
   * - Cells after synthesis, placed cells
     - 40,929, 50,728
     - 41,337, 50,778
   * - Wire length
     - 435,458 um
     - 437,097 um
   * - Throughput (``test=workload``)
     - 1000 and 1000 per 1000 cycles
     - 1000 and 1000; 629 probes per 1000 cycles in R-16's state
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, own bench (bars 26 and 14)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Bench time (``rtl_simulation_s``, release 1.4 in brackets): A0 35.1 s (31.1), B0 32.7 s (35.1),
B1 42.6 s (42.5), B2 41.5 s (new), pte-rect 39.2 s (40.8), C0 39.3 s (41.7). The guide is 40 s for all runs together; the
check passed on every grade.

Mutants and draws
=================

The design's own bench alone, which the release counts, catches 29 of 30 and 18 of 20 on every
grade. The survivors are 22 (B2's draw: 23), the core bridge's ``record_owed``, which the design
review argues no port can show (unproved), and 98 on A0 and B0 (97 on B1, B2, pte-rect and C0)
and 105, which only the power rules bench catches. 92 was set aside by the sign-off's rule and
redrawn. The draws of A0, B0 and B1 equal release 1.4's mutant for mutant, with the same
verdicts (on A0 and B0 another run caught some of them first). B2's draw shares 46 of its 51
mutants with B1's; the other five lie in the changed units (one in the hold count) and were all
caught. The draws of pte-rect and C0 equal release 1.4's in the same way.

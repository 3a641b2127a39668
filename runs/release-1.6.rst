==============================================================
Release 1.6: B3 with a bank order that does not follow the path
==============================================================

Release 1.6 adds B3, B2's function with the fix of design review R-18 (the free list's bank
order no longer follows the path), made by a functional ECO of B2's routed layout at 943 ps
(``runs/b3-eco.rst``), and signs off B2, which release 1.5 left open for want of its record row.
A0, B0, B1, B2, pte-rect and C0 stay as release 1.5 built them, with R-18 as their erratum.

The release was meant as one ``make signoff SIGNOFF_FLAGS=--release`` of all seven grades. It was
made in two runs instead, because a run of seven grades takes about four and a half hours and B3's
layout and record row did not exist when the session's release run had to start:

- The six earlier grades: one ``make signoff SIGNOFF_FLAGS=--release`` of commit 1c0e578 (the
  lock with B3's limits copied in, B2's row present), from a clean build folder in a fresh clone
  beside the lock. It started at 09:38 and ended at 13:07 after 208 minutes 55 seconds;
  make exited 0.
- B3: a fresh clone beside the lock, built from an empty build folder with ``make b3 views-b3``
  (started at commit 424a489 and resumed at 7d70e08 after a make fault that stopped ``make b3``
  from a clean build: the start sums of the ECO stages asked for a DEF that nothing had copied
  yet), then ``signoff run signoff/pte.toml -D variant=b3 --release`` after the six-grade run had
  ended. That run (release-b3-1.6-first) failed ``clocks`` on clock-pin slew at TT, 60.8 ps
  against 60 ps, where six new registers hung on one leaf, and was stopped. The ECO now puts two
  new registers on a leaf at most (7a5c6fc); B3's row was written again (hold moved from +12.6 to
  +9.8 ps) and committed in d7ddeca, the clone was brought to d7ddeca and its B3 stages rebuilt,
  and the release run of B3 was made again from 14:08 to 14:44, with its own checks beside it.

No single run of all seven grades was made. That is a miss of this release, listed in the
README.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - What ran
     - Verdict
   * - release-a0-1.6
     - A0, ``make finish`` from a clean build of 1c0e578
     - ``signoff run signoff/pte.toml --release``, ``make own-checks``
     - SIGNOFF PASS pte-a0: 30 passed; not applicable: frozen, antenna, levels, faults
   * - release-b0-1.6
     - B0, ``make b0``
     - ``signoff run signoff/pte.toml -D variant=b0 --release``, ``make own-checks-b0``
     - SIGNOFF PASS pte-b0: 31 passed; not applicable: antenna, levels, faults
   * - release-b1-1.6
     - B1, ``make b1``
     - ``signoff run signoff/pte.toml -D variant=b1 --release``, ``make own-checks-b1``
     - SIGNOFF PASS pte-b1: 31 passed; not applicable: antenna, levels, faults
   * - release-b2-1.6
     - B2, ``make b2``
     - ``signoff run signoff/pte.toml -D variant=b2 --release``, ``make own-checks-b2``
     - SIGNOFF PASS pte-b2: 31 passed; not applicable: antenna, levels, faults
   * - release-rect-1.6
     - pte-rect, ``make rect``
     - ``signoff run signoff/pte.toml -D variant=rect --release``, ``make own-checks-rect``
     - SIGNOFF PASS pte-rect: 30 passed; not applicable: frozen, antenna, levels, faults
   * - release-c0-1.6
     - C0, ``make c0``
     - ``signoff run signoff/pte.toml -D variant=c0 --release``, ``make own-checks-c0``
     - SIGNOFF PASS pte-c0: 30 passed; not applicable: frozen, antenna, levels, faults
   * - release-b3-1.6
     - B3, ``make b3`` on the B2 layout of its own clean build, commit d7ddeca
     - ``signoff run signoff/pte.toml -D variant=b3 --release``, ``make own-checks-b3``
     - SIGNOFF PASS pte-b3: 31 passed; not applicable: antenna, levels, faults

The checks not applicable, with the sign-off's reasons:

- ``frozen`` (A0, pte-rect, C0): "the configuration freezes nothing". B0, B1, B2 and B3 are held
  to an earlier layout (B3 to B2's: ports, placement, pins, pin order, outline, and V7 to M9).
- ``antenna`` (all): "the kit has no antenna rules".
- ``levels`` (all): "no macro is a hardened block with a gds and no netlist".
- ``faults`` (all): "no [[fault]] is listed for this run".

Own checks: every grade passed its own (equivalence of the final netlist exit 0 on all seven,
SCAN SHIFT PASS on all seven, FOUR STATE PASS on all but B0, which has none, the targets with 0
misses, and C0's abstract against A0's: LEF MATCH PASS, 686 pins). B3's ran on the layout of
d7ddeca (SLVT 2,986 of 50,838 cells, 5.9%).

Layouts against release 1.5
===========================

The netlists and SPEF files of A0, B0, B1, B2, pte-rect and C0 have release 1.5's sums
(``views/*/pte.sha256`` of both builds: ``pte.v``, ``pte_ss.spef``, ``pte_tt.spef`` and
``pte_ff.spef`` equal, ``pte.gds`` different, as between every two builds). B3's clean build
gave the netlist and DEF of the development build on which its record row was written, digit for
digit. Every figure that the sign-off records equals release 1.5's on the earlier grades
(``record`` passed on each), and B2's record check, the miss of release 1.5, passed.

Figures
=======

B3 beside B2, both from this release:

.. list-table::
   :header-rows: 1

   * - Figure
     - B2
     - B3
   * - Setup WNS, func, SS / TT / FF
     - +10.4 / +158.1 / +230.9 ps
     - +10.4 / +159.5 / +230.8 ps
   * - Hold WNS, func, FF / SS
     - +12.6 / +23.3 ps
     - +9.8 / +23.0 ps
   * - Setup WNS, shift, SS
     - +4.22 ns
     - +4.22 ns
   * - Static drop, VDD / VSS
     - 1.91% / 1.87%
     - 1.91% / 1.87%
   * - Power (TT, workload)
     - 120.2 mW, 106.5 mW in macros
     - 120.2 mW, 106.5 mW in macros
   * - Clock-pin slew at TT, skew, port skew
     - 48.5, 20.7, 7.7 ps
     - 54.6, 23.3, 9.7 ps
   * - Cells after synthesis, placed cells
     - 41,337, 50,778
     - 41,491, 50,838 (60 added, 102 nets rerouted)
   * - Wire length
     - 437,097 um
     - 437,512 um
   * - Throughput (``test=workload``)
     - 1000 and 1000; 629 probes per 1000 cycles in R-16's state
     - 1000 and 1000; 633 in R-16's state; 1000 in the plane failure
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, own bench (bars 26 and 14)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Bench time (``rtl_simulation_s``, release 1.5 in brackets): A0 33.7 s (35.1), B0 32.4 s (32.7),
B1 40.9 s (42.6), B2 38.3 s (41.5), pte-rect 40.2 s (39.2), C0 36.5 s (39.3), B3 45.8 s
(new). The guide is 40 s for all runs together; the check passed on every grade.

Mutants and draws
=================

Every grade catches 29 of 30 mutants of the full draw and 18 of 20 of the control draw with the
design's own bench (bars 26 and 14). The survivors are the core bridge's ``record_owed`` (22 in
A0 to B1, pte-rect and C0, 23 in B2, 24 in B3; argued and unproved) and the record-bank enable
and counter-gate enable mutants that only the power rules bench catches (98 and 105 in A0 and
B0; 97 and 105 in B1, B2, pte-rect and C0; 98 and 106 in B3). The draws of A0 to C0 are those of
release 1.5. B3's draw holds five mutants in the changed free list, all caught: 3 (the settle
count's decrement, by ``slot_races``' new step, where the first draw of B3 left it alive), 22
(the hold count), 23 (``allocate_slot``), 28 (the group search) and 90 (the group count's reset,
by ``same_bank``).

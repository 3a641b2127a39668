====
Runs
====

Every layout run that decided something, oldest first. Slack is at the slow corner (SS) in
functional mode unless a column says otherwise; hold is the worst of all corners. Figures from
placement use estimated wires and ideal clocks, those from sign-off extracted wires and the built
tree. All SRAM paths rest on typical-only macro views with the 10% derate, so they are estimates.
``signoff.csv`` holds the main figures of the last whole run; the sign-off writes it when
``make signoff SIGNOFF_FLAGS=--record`` runs, and checks later runs against it.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 9 9 10 9 8 15

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area
   * - place-1
     - placement
     - -78.8
     - not kept
     - not run
     - not run
     - not run
     - 41,403
     - record banks 0-3 under the upper arm
   * - place-2
     - placement
     - -8.8
     - not kept
     - not run
     - not run
     - not run
     - 41,403
     - record banks in pairs on the south edge
   * - place-3
     - placement
     - -99.6
     - not kept
     - not run
     - not run
     - not run
     - 41,403
     - 220.32 um outline
   * - place-4
     - placement
     - +28.6
     - 0
     - +12 (ideal)
     - not run
     - not run
     - 41,403
     - 52.8% of the L core
   * - route-4
     - detailed route, sign-off partial
     - +70.1
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - not kept
     - 8,961 um2 of cells, 54.6%
   * - signoff-1
     - GDS, whole sign-off
     - +46.4
     - 0
     - -1.07 (FF)
     - 0
     - 0
     - 41,000
     - see its record
   * - signoff-2
     - GDS, whole sign-off
     - +53.2
     - 0
     - +0.5 (FF)
     - 0
     - 0
     - 55,334 placed
     - 9,083 um2 of cells, 55.5% of the L
   * - signoff-3
     - GDS, whole sign-off
     - +53.2
     - 0
     - +0.5 (FF)
     - 0
     - 0
     - 55,334 placed
     - 9,083 um2 of cells, 55.5% of the L
   * - signoff-4
     - GDS, whole sign-off, SIGNOFF PASS
     - +53.2
     - 0
     - +0.5 (FF)
     - 0
     - 0
     - 55,334 placed
     - as signoff-3
   * - signoff-5
     - GDS, whole sign-off, SIGNOFF PASS
     - +40.6
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 49,850 placed
     - 8,621 um2 of cells, macros balanced on the tree
   * - b0-eco
     - B0 round 1, sign-off lock, sdc, slack, electrical, clocks, frozen
     - +11.2 (943 ps)
     - 0
     - +10.2 (FF)
     - not run
     - 0 (router)
     - 49,720 from A0, 0 added, 1 resized
     - as signoff-5
   * - release-a0
     - clean build, whole sign-off with --release, SIGNOFF PASS
     - +40.6
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 49,850 placed
     - the layout of signoff-5
   * - b0-record
     - B0, whole sign-off with --record, SIGNOFF PASS
     - +11.2 (943 ps)
     - 0
     - +10.2 (FF)
     - not run
     - 0
     - 49,850, 1 resized
     - as A0
   * - release-b0
     - B0, whole sign-off with --release, SIGNOFF PASS
     - +11.2 (943 ps)
     - 0
     - +10.2 (FF)
     - not run
     - 0
     - 49,850, 1 resized
     - as A0
   * - signoff-6
     - make signoff of both grades from a clean build, SIGNOFF PASS for each
     - +40.6 / +11.2
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 49,850 placed
     - the release layouts, rebuilt
   * - b1-eco-1
     - B1 ECO, AND2 on the loss term with its loads moved, first spare grid
     - -21.3 (943 ps, changed paths)
     - not kept
     - +21.1 (FF, changed paths)
     - not run
     - 0 (router)
     - 12 spares
     - term wires routed again on M2 and M3
   * - b1-eco-2
     - B1 ECO, AND2 on the inputs of each term's driver
     - -66.8 (943 ps, changed paths)
     - not kept
     - not kept
     - not run
     - 0 (router)
     - 15 spares
     - term wires kept
   * - b1-eco-3
     - B1 ECO, AND2 at each term's driver output, BUFx4 on loss_threshold != 0
     - +25.8 (943 ps, changed paths)
     - 0
     - +33.6 (FF, changed paths)
     - not run
     - 0 (router)
     - 12 spares
     - kept; see runs/b1-eco.rst
   * - signoff-7
     - make signoff --record of A0, B0 and B1 from a clean build, SIGNOFF PASS for each
     - +33.9 / +10.4 / +10.4
     - 0
     - +8.6 / +12.6 / +12.6 (FF)
     - 0
     - 0
     - 50,726 / 50,728 / 50,728, 555 spares
     - B1: 0 cells added, moved or resized, 32 nets rerouted
   * - release-a0-1.1
     - clean build of 793bc26, whole sign-off with --release, SIGNOFF PASS
     - +33.9
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 50,726 placed, 555 spares
     - the layout of signoff-7
   * - release-b0-1.1
     - B0 of that build, --release, SIGNOFF PASS
     - +10.4 (943 ps)
     - 0
     - +12.6 (FF)
     - not run
     - 0
     - 50,728, 2 added, 19 resized
     - as A0
   * - release-b1
     - B1 of that build, --release, SIGNOFF PASS
     - +10.4 (943 ps)
     - 0
     - +12.6 (FF)
     - not run
     - 0
     - 50,728, 0 added, moved or resized
     - as A0; 32 nets rerouted
   * - b1-eco-4
     - B1 ECO with every wire of B0 held, bits taken at their registers, each AND2 joined at its
       term's old driver, new wire on M2 to M4 (``make b1-held``)
     - -0.6 (943 ps, changed paths)
     - not kept
     - +35.7 (FF, changed paths)
     - not run
     - 0 (router)
     - 12 spares
     - not kept; see runs/b1-eco.rst
   * - signoff-r13
     - sign-off of b1-eco-4, --only frozen, routing, slack, electrical, clocks, placement, drc,
       lvs and equiv: SIGNOFF FAIL on setup
     - -0.04 (943 ps)
     - -0.04
     - +12.6 (FF)
     - not run
     - 0
     - 50,728, 0 added, moved or resized
     - 30 nets rerouted; V4 to M9 unchanged (signoff-r13-layers)
   * - rect-1
     - pte-rect, first floorplan of the rectangle: detailed route, then the sign-off's layout and
       timing checks (rect-partial-1)
     - +35.6 (943 ps)
     - 0
     - +11.1 (FF)
     - 0
     - 0 (router)
     - 52,358, 525 spares and ties
     - 207.36 x 151.47 um die, 60.0% at the floorplan, 63.3% routed; see runs/rect-floorplan.rst
   * - signoff-rect
     - whole sign-off of rect-1's layout with --record, SIGNOFF PASS pte-rect (29 passed)
     - +35.6 (943 ps)
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 52,358, 525 spares and ties
     - figures of pte-rect written to runs/signoff.csv
   * - rc-a0-1.2 to rc-rect-1.2
     - make signoff --release of bb01395 from a clean build, SIGNOFF PASS for all four
     - +33.9 / +10.4 / +10.4 / +35.6
     - 0
     - +8.6 / +12.6 / +12.6 / +11.1 (FF)
     - 0
     - 0
     - 50,726 / 50,728 / 50,728 / 52,358
     - repeated below after the B1 scripts and checks were rewritten
   * - release-a0-1.2 to release-rect-1.2
     - make signoff --release of fcf47ec from a clean build, SIGNOFF PASS for all four, own
       checks passed
     - +33.9 / +10.4 / +10.4 / +35.6
     - 0
     - +8.6 / +12.6 / +12.6 / +11.1 (FF)
     - 0
     - 0
     - 50,726 / 50,728 / 50,728 / 52,358
     - same figures and layouts as the runs above; see runs/release-1.2.rst
   * - c0-1
     - C0, B1's RTL synthesized at 869 ps in A0's floorplan: detailed route, class table at each
       stage (``flow/path_classes.tcl``)
     - +24.1 (869 ps)
     - 0
     - +12.2 (FF)
     - 0
     - 0 (router)
     - 51,592, 555 spares and ties
     - 0 overflow at global route (+13.1 ps there); see runs/c0-trials.rst
   * - signoff-c0
     - whole sign-off of c0-1's layout with --record: every layout and timing check passed,
       SIGNOFF FAIL on the locked bench's case rtt_saturates at 869 ps (bench, gatesim, coverage,
       mutants), now in signoff/pending
     - +24.1 (869 ps)
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 51,592, 555 spares and ties
     - figures of pte-c0 written to runs/signoff.csv
   * - b1-eco-5
     - held-wire B1 again, the four loss terms given their gates together, tightest first, each
       the candidate with the most estimated slack (``make b1-held``); sign-off signoff-r14 with
       --only slack, frozen, electrical and clocks: SIGNOFF FAIL on setup
     - -0.04 (943 ps)
     - -0.04
     - +35.7 (FF, changed paths)
     - not run
     - 0 (router)
     - 12 spares, the same four AND2s as b1-eco-4
     - B1 stays as released; see runs/b1-eco.rst, section *Gates chosen together*
   * - release-a0-1.3 to release-c0-1.3
     - make signoff --release of bfeb440 from a clean build: SIGNOFF PASS for A0, B0, B1 and
       pte-rect, SIGNOFF FAIL for C0 on the four checks of signoff/pending; every own check passed
     - +33.9 / +10.4 / +10.4 / +35.6 / +24.1
     - 0
     - +8.6 / +12.6 / +12.6 / +11.1 / +12.2 (FF)
     - 0
     - 0
     - 50,726 / 50,728 / 50,728 / 52,358 / 51,592
     - same figures and layouts as the runs above; see runs/release-1.3.rst
   * - signoff-c0-open
     - whole sign-off of C0 (the layout of c0-1 and release-c0-1.3) with the five rows of
       signoff/pending: SIGNOFF OPEN pte-c0, 26 passed, open: bench, coverage, mutants, gatesim
     - +24.1 (869 ps)
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 51,592, 555 spares and ties
     - the same figures as signoff-c0; see runs/c0-trials.rst
   * - probe-800-0 to -3, probe-1100-0 to -3, bench-869, -943 and -980 (starts 0 to 3)
     - the design's bench on the RTL at 0.800, 0.869, 0.943, 0.980 and 1.100 ns, each from the
       zero start and three random ones (``make bench-period``), before and after the correction
       of review R-15; 0.800 and 1.100 ns are a probe, no grade's period. Before: backpressure
       fails at 0.800 and 0.869 ns, same_bank at 1.100 ns; after: 48 of 48 runs pass at every
       period
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL
     - see runs/bench-period.rst
   * - rtt-saturates-fault
     - test=backpressure at 869 ps on a copy of the RTL whose round trip saturates at 14'h3ffe:
       the run fails on rtt_saturates, as it must
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL
     - see runs/bench-period.rst
   * - signoff-r15-gates-a0, -b0, -b1, -rect
     - sign-off --only design,bench,gatesim with the corrected bench on the release 1.3 layouts:
       PASS on each grade, every run on both netlists from three random starts and all ones
     - not run
     - not run
     - not run
     - not run
     - not run
     - release 1.3 layouts
     - commit b336374
   * - signoff-r15-mut-a0, -b0, -b1, -rect
     - sign-off --only coverage,mutants with the corrected bench and the power rules bench: PASS
       on each grade, lines and branches 100%, mutants 29 of 30 and 20 of 20 (98 and 105, 97 and
       105 on B1 and pte-rect, caught by the power rules bench; 22 survives)
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL
     - commit ac6f47a (A0, B0) and 35ede18 (B1, pte-rect), equal in every design and bench file
   * - signoff-c0-r15
     - whole sign-off of C0 (the layout of c0-1) with the corrected bench and the power rules
       bench: SIGNOFF FAIL pte-c0, 29 passed, failed: lock; mutants 29 of 30 and 20 of 20,
       coverage 100%
     - +24.1 (869 ps)
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 51,592, 555 spares and ties
     - the figures of signoff-c0; commit ac6f47a
   * - power-rules-netlists, power-rules-faults
     - the power rules bench on both netlists of every grade (three starts of 12 runs each) and
       on copies of A0's and C0's RTL with mutants 98 and 105
     - not run
     - not run
     - not run
     - not run
     - not run
     - netlists of release 1.3
     - see runs/power-rules.rst
   * - mutant22-proof, mutant22-proof-fault
     - equivalence of mutant 22 and the RTL from reset, at the scope of the register block,
       bridge, crossbar and filters: no answer (exit 2) after 1,938 s; the fault copy differs in
       4 s (exit 1)
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL
     - see runs/mutant22-proof.rst
   * - lane-fill-full-rate
     - probe of design review R-16: ``test=same_bank`` with ``lane_wait_bound``'s fill at full
       rate, on A0's RTL at 980 ps with traffic seeds 1 to 6 and at 1.100 ns from starts 0 to 3:
       8 of 10 runs fail (seeds 2 to 5 and every start at 1.100 ns), the lanes dropping 153 to
       300 returns more than the model
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL
     - commit 5964c61; see runs/bench-period.rst, section *Lane fill at full rate*
   * - ci-r16
     - ``.ci/run`` (``make ci``) in a fresh clone beside the lock, with an empty HOME: 9 steps
       passed, 0 failed, in 17 min 20 s; the lock passed in the function step
     - not run
     - not run
     - not run
     - not run
     - not run
     - placed A0, pte-rect and C0
     - commit abaf918
   * - release-a0-1.4, release-b0-1.4, release-b1-1.4, release-rect-1.4
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean build in a fresh clone beside the
       lock: SIGNOFF PASS on each (30, 31, 31 and 30 passed), every own check passed
     - +33.9, +10.4, +10.4, +35.6
     - 0
     - +8.6, +12.6, +12.6, +11.1 (FF)
     - 0
     - 0
     - 50,726, 50,728, 50,728, 52,358
     - commit abaf918; see runs/release-1.4.rst
   * - release-c0-1.4
     - the same ``make signoff``: SIGNOFF PASS pte-c0, 30 passed; own checks passed, abstract
       equal to A0's
     - +24.1 (869 ps)
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 51,592
     - commit abaf918; A0's outline; see runs/release-1.4.rst
   * - restart-bench-edit
     - on release-1.4's build: one comment line added to ``tb/pte_tb.sv``, then ``make -n b1 rect
       c0``. It lists the new patched copy (``build/b1/source``) and no synthesis or layout step
       of B1, pte-rect or C0: the same lines as without the edit, where each stage make of
       pte-rect and C0 finds nothing to do and the flow's own make lists only its GDS merge,
       which it lists on every call (its KLayout check is phony)
     - not run
     - not run
     - not run
     - not run
     - not run
     - B1, pte-rect, C0
     - commit abaf918; edit reverted, and the build's sum files and patched copy put back
   * - restart-rtl-edit
     - the same with one comment line added to ``rtl/path_filter.sv``: ``make -n b1 rect c0``
       lists B1's synthesis, ECO, final report, GDS merge, extraction and path reports, and for
       pte-rect and C0 their synthesis and the floorplan restart (the synthesized database
       removed and the flow's ``clean_floorplan``, which removes every later stage). A dry run
       cannot show the later stages one by one, because the removal does not run in it
     - not run
     - not run
     - not run
     - not run
     - not run
     - B1, pte-rect, C0
     - commit abaf918; edit reverted as above
   * - ci-final
     - ``.ci/run`` (``make ci``) in a fresh clone beside the lock, with an empty HOME: 9 steps
       passed, 0 failed, in 20 min 53 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - placed A0, pte-rect and C0
     - commit b9d0833
   * - b2-eco-first
     - ``make b2`` with the lane request and grant nets tapped straight into gates at the middle
       of their pins: routed, 0 router violations; not kept
     - +1.3 on B1's lane grant path (B1 +10.8 there, +43.4 through ``_4675_``)
     - not kept
     - not kept
     - 0
     - not run
     - 52 added
     - working tree before commit a9be9ad; review finding B2-5, runs/b2-eco.rst
   * - signoff-b2-0
     - whole sign-off of the kept ECO's first layout: ``parasitics`` failed on 42 new nets that
       shared their names with their cells; stopped before its end
     - as signoff-b2-1
     - 0
     - as signoff-b2-1
     - 0
     - not run
     - 50 added
     - commit a9be9ad; fixed in d57fc49
   * - signoff-b2-1
     - whole sign-off of B2: 29 passed; failed ``frozen`` (an exception that matched nothing)
       and ``record`` (no row yet for pte-b2); own checks and ``views-check-b2`` passed
     - +10.4
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 50,778 (50 added)
     - commit d57fc49; runs/b2-eco.rst
   * - signoff-b2-record
     - ``--record`` runs of pte-b2's slack and of its design, bench, size, placement, routing,
       power, exceptions and constrained checks: 17 figures written to runs/signoff.csv
     - +10.4
     - 0
     - +12.6 (FF)
     - 0
     - not run
     - 50,778
     - commits 24a8ddc to 579a008 (same layout); figures committed in c9c11a5
   * - lane-fill-full-rate-b2, lane-hold-fault, hold-zero
     - B2's bench, which fills ``lane_wait_bound`` at full rate: 10 of 10 pass on B2's RTL; on
       B1's RTL at 943 ps it fails with 212 live returns dropped; on a copy of B2's RTL whose
       holds never rise it fails at the lane wait assertion (start 0) and at
       ``issue_one_in_fourteen`` (start 1)
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL only
     - commit a9be9ad; runs/bench-period.rst, section *The probe on B2*
   * - release-a0-1.5, release-b0-1.5, release-b1-1.5, release-rect-1.5, release-c0-1.5
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean build in a fresh clone beside the
       lock: SIGNOFF PASS on each (30, 31, 31, 30 and 30 passed), every own check passed,
       netlists and SPEF equal to release 1.4's
     - +33.9, +10.4, +10.4, +35.6, +24.1
     - 0
     - +8.6, +12.6, +12.6, +11.1, +12.2 (FF)
     - 0
     - 0
     - 50,726, 50,728, 50,728, 52,358, 51,592
     - commit 24a8ddc; see runs/release-1.5.rst
   * - release-b2-1.5
     - the same ``make signoff``: SIGNOFF FAIL pte-b2, 30 passed, ``record`` failed (no row for
       pte-b2 at the release commit); own checks passed
     - +10.4
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 50,778
     - commit 24a8ddc; see runs/release-1.5.rst
   * - plane-failure-first
     - the field case as first written (index[1:0] = 3 dead, a quarter, TIMEOUT 300 units, four
       timeouts) on B2 and A0: no return dropped, about 196 dead probes a bank, 1,000 probes per
       1,000 cycles; the bank order repeats every 16 takes at full rate (review finding B3-2)
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL only
     - working tree before commit 205ba41; runs/b3-eco.rst, section *The cause, measured first*
   * - b3-review-scratch
     - the reviewer's scratch copies of B3's first RTL on B2's bench and the plane failure: the
       one-bank skip taken up by the write (index 6 at TIMEOUT 1,000: 19 live returns dropped,
       B2 16), ``slot_races`` missed an issue cycle with bank 0 full
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL only
     - findings B3-1 to B3-7 in doc/design_review.rst
   * - b3-eco-first
     - ``make b3`` with each new register in a different chain: routed, 0 router violations; four
       settle-count registers hung on chains 71 to 119 um away, ``_0847_`` fell from +93.3 to
       +13.3 ps; not kept
     - +13.3 on ``_0847_`` (OpenROAD's extraction)
     - not kept
     - +7.4 (FF)
     - 0
     - not run
     - 60 added
     - working tree before commit 15c5092; runs/b3-eco.rst
   * - b3-eco-reset
     - the kept ECO's first layout: sign-off ``equiv`` failed on ``next_bank[0..1]`` (the step
       added in reset), own equivalence gave no answer in 900 s; simulation of both netlists found
       the same two inputs differing
     - as signoff-b3-record
     - 0
     - +17.4 (FF, joined nets)
     - 0
     - not run
     - 60 added
     - commit 15c5092; fixed in 8f0bd47
   * - signoff-b3-function, signoff-b3-gatesim
     - sign-off's lock, design, bench, coverage and mutants, then gatesim and equiv, on B3: all
       passed; mutants survived 3 (the settle count's decrement) and 24 (``record_owed``); bench
       45 s in all
     - not run
     - not run
     - not run
     - not run
     - not run
     - 41,491 after synthesis
     - commits 15c5092 (function) and 8f0bd47 (gatesim, equiv); the bench killed mutant 3 from
       47609af
   * - signoff-b3-record
     - ``--record`` runs of pte-b3's slack and of its design, bench, size, placement, routing,
       power, exceptions and constrained checks: 18 figures written to runs/signoff.csv
     - +10.4
     - 0
     - +12.6 (FF)
     - 0
     - not run
     - 50,838 (60 added)
     - commit 47609af (layout of 8f0bd47); figures committed in 424a489
   * - release-b3-1.6-first
     - B3's first release run, in a fresh clone from a clean build of 7d70e08: ``clocks`` failed
       on clock-pin slew at TT (60.8 ps at ``bank_lfsr[2]``, six pins over 60 ps, six new
       registers on one leaf); every check that had finished passed; stopped before its end
     - not kept
     - 0
     - not kept
     - 0
     - 0
     - 50,838
     - commit 7d70e08; fixed in 7a5c6fc (two new registers a leaf at most)
   * - signoff-b3-clocks, signoff-b3-record2
     - the fixed layout: ``clocks``, ``slack``, ``equiv`` and ``frozen`` passed; the ``--record``
       runs written again, since hold moved from +12.6 to +9.8 ps on a new scan link
     - +10.4
     - 0
     - +9.8 (FF)
     - 0
     - not run
     - 50,838
     - commit 7a5c6fc; figures committed in d7ddeca
   * - plane-failure, plane-failure-b2, plane-failure-b3, bank-order-fault
     - one dead plane of 16 at full rate, TIMEOUT 1,000 units, ten runs each: A0 10 fail (one
       bank full, 0 dropped), B2 10 fail (one bank full, 9 to 56 dropped in 4 runs), B3 10 pass
       (fullest bank 83 to 88, 0 dropped); B3's bench on B2's RTL fails ``same_bank`` with 45
       live returns dropped
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL only
     - commit fa97d56 (B3's RTL of 8f0bd47's layout); runs/b3-eco.rst
   * - release-a0-1.6, release-b0-1.6, release-b1-1.6, release-b2-1.6, release-rect-1.6, release-c0-1.6
     - ``make signoff SIGNOFF_FLAGS=--release`` of the six earlier grades from a clean build in a
       fresh clone beside the lock: SIGNOFF PASS on each (30, 31, 31, 31, 30 and 30 passed),
       every own check passed, netlists and SPEF equal to release 1.5's
     - +33.9, +10.4, +10.4, +10.4, +35.6, +24.1
     - 0
     - +8.6, +12.6, +12.6, +12.6, +11.1, +12.2 (FF)
     - 0
     - 0
     - 50,726, 50,728, 50,728, 50,778, 52,358, 51,592
     - commit 1c0e578; see runs/release-1.6.rst
   * - release-b3-1.6
     - B3's release run from a clean build in a fresh clone beside the lock, after the six-grade
       run: SIGNOFF PASS pte-b3, 31 passed; own checks passed (equivalence, scan shift, four-state,
       targets); netlist and DEF equal to the development build's
     - +10.4
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 50,838 (60 added)
     - commit d7ddeca; see runs/release-1.6.rst
   * - health-rate-first, filter-shift-first
     - B3's new bench runs on release 1.6's B3 RTL: ``health_rate`` 20 of 20 runs failed (12 to 158
       live returns dropped; with ``FILTER_PIPES`` 2 and a dead plane 3 or 4 live paths cleared),
       ``filter_shift_race`` read srtt 1,005 where 983 or 29 are legal
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL only
     - commit 0dd04d2 (branch merged in a8fb242); runs/b3-layout.rst
   * - signoff-b3-partial
     - B3's first form of the health mend laid out by A0's flow, then ``--only
       slack,electrical,clocks,sdc,constrained,exceptions`` with ``scan_enable`` free in shift
       mode: 6 passed, 68,964 timed endpoints; the design review then found R35-1 to R35-11
     - +54.4
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 41,362 after synthesis
     - working tree before commit 4324c95, with that form's patch; runs/b3-layout.rst
   * - b3-bit-select
     - the second form (a 4,096-way bit select for the check), laid out by A0's flow: own
       equivalence passed, the targets check failed on utilization at the floorplan (54.0%
       against 52% +- 1)
     - +34.3 (flow)
     - 0
     - not kept
     - 0
     - 0
     - 46,835 after synthesis
     - commit 97d8b2d; replaced in d5ada39
   * - b3-layout
     - the kept form laid out by A0's flow (``make b3``, 3 min 15 s): 0 router violations, targets
       passed (51.9% at the floorplan), abstract equal to A0's
     - +51.5 (flow)
     - 0
     - not kept
     - 0
     - 0
     - 41,308 after synthesis, 49,255 placed
     - commit d5ada39; runs/b3-layout.rst
   * - signoff-b3-record3, signoff-b3-crossings
     - whole sign-off of B3 with ``--record``: 28 passed, ``crossings`` failed on 3,962 functional
       crossings that shift mode met with the scan enable free; with the shift clocks related and
       the resets listed for shift mode, ``--only crossings`` passed 6 of 6
     - +56.1
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 41,290 (sign-off's count)
     - commit e84a817 (record), f19f9b9 (crossings); runs/b3-layout.rst
   * - health-rate-b3, health-rate-b2, health-rate-b3-lanes, health-rate-b3-lanes-quiet,
       plane-failure-b3, plane-outcomes-b3, plane-outcomes-b2
     - the probes on the kept form: 0 of 30 failed, 20 of 20 failed on B2, 3 of 10 and 2 of 10
       failed with random lanes (slot-bank waits, with or without health requests), 10 of 10
       passed; every dead-plane row without a drop on B3
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL only
     - commits d5ada39 and 648640d; runs/b3-layout.rst
   * - signoff-b2-scan
     - the sign-off's ``slack`` alone on B2's layout as ``make b2`` builds it from release 1.6's
       scripts, with a copy of ``signoff/b2.toml``, not committed, whose shift mode leaves
       ``scan_enable`` free: passed
     - +10.4
     - 0
     - +12.6 (FF)
     - 0
     - not run
     - 50,778
     - working tree of commit 955d7ee with the copy; README, Open
   * - power-rules-b3-gates
     - the power rules bench on B3's synthesized and final netlists of the kept layout, 36 runs
       each (four-state start and two random flop starts): 0 failed on each
     - not run
     - not run
     - not run
     - not run
     - not run
     - 41,290 and 49,255
     - development build of commit 648640d; runs/release-1.7.rst
   * - release-b3-1.7
     - B3's release run from a clean build in a fresh clone beside the lock: SIGNOFF PASS pte-b3,
       30 passed; own checks passed (equivalence, scan shift, four-state, targets, abstract
       against A0's); netlist, DEF and SPEF equal to the development build's
     - +56.1
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 49,255
     - commit 648640d; see runs/release-1.7.rst
   * - b3-list-pipes
     - B3's twelve bench runs on a copy of the bench that passes ``FILTER_PIPES`` to the design,
       at 2 and 3, three seeds from the zero start and two random starts each: 0 of 120 failed;
       ``test=workload`` 1000 probes and 1000 filtered per 1,000 cycles in every run
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL only
     - commit dc9921a (``tests/health_rate_probe.sh`` with ``HEALTH_RATE_RUNS`` set to the list)
   * - ci-1.7
     - ``.ci/run`` in a fresh clone beside the lock with an empty HOME and an empty build folder:
       10 of 10 steps passed in 19 min 46 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - commit 1ad4cd7
   * - b3-lanes-forms
     - B3's lane mend in seven forms on copies of the RTL, each with ``test=health_rate`` on random
       lanes (48 runs, the promising ones up to 288) and the held bank; the kept form (each lane's
       registered next bank and a backlog of four, every bank free for 16 cycles, eight
       descriptors at most) dropped nothing in 288 runs and passes the plane failure
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL only
     - commits cbd5c14 to 333f5fe; runs/b3-lanes.rst
   * - b3-lanes
     - B3 laid out again by A0's flow from the mended RTL (``make b3``), through GDS
     - +24.6 (sign-off)
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 41,987 after synthesis, 49,917 placed
     - commit 333f5fe; runs/b3-lanes.rst
   * - health-rate-b3-lanes, health-rate-b2-lanes, health-rate-b3, plane-failure-b3,
       plane-outcomes-b3, plane-outcomes-b2, lane-rate-fault, b3-list-pipes-1.8
     - the probes on the kept form: 0 of 48 failed on random lanes, 30 of 48 on B2's RTL, 0 of 30
       at ``FILTER_PIPES`` 4, 2 and 3, 10 of 10 passed, every dead-plane row without a drop and
       the held bank none up to 65% back, both ``lane_rate`` runs failed on the copy without the
       mend, 0 of 120 failed at ``FILTER_PIPES`` 2 and 3
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL only
     - commit 333f5fe; runs/b3-lanes.rst
   * - signoff-b3-record-1.8
     - whole sign-off of B3 with ``--record`` on the development build: SIGNOFF PASS pte-b3, 29
       passed, B3's row of ``runs/signoff.csv`` written; own checks passed
     - +24.6
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 41,987 (sign-off's count)
     - commit 333f5fe; runs/b3-lanes.rst
   * - power-rules-b3-gates-1.8
     - the power rules bench on B3's synthesized and final netlists of the kept layout, 36 runs
       each (four-state start and two random flop starts): 0 failed on each
     - not run
     - not run
     - not run
     - not run
     - not run
     - 41,987 and 49,917
     - development build of commit 333f5fe; runs/release-1.8.rst
   * - release-b3-1.8
     - B3's release run from a clean build in a fresh clone beside the lock: SIGNOFF PASS pte-b3,
       30 passed; own checks passed (equivalence, scan shift, four-state, targets, abstract
       against A0's); netlist, DEF and SPEF equal to the development build's
     - +24.6
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 49,917
     - commit e76a3f0; see runs/release-1.8.rst
   * - ci-1.8
     - ``.ci/run`` in a fresh clone beside the lock with an empty HOME and an empty build folder:
       10 of 10 steps passed in 20 min 11 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - commit 0e0bf7b
   * - b3-pool-forms
     - B3's lanes-first mend in nine forms on copies of release 1.8's RTL, each with the pool's
       traffic (round trips of 700 to 1,300 cycles, random lanes, 32 runs); release 1.8 dropped
       in 21 of 32, the kept form (lanes first and holds until the banks have settled, waits
       counted as passes) in 0 of 256
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL only
     - commit 2abec15; runs/b3-pool.rst
   * - b3-pool
     - B3 laid out again by A0's flow from the mended RTL (``make b3``), through GDS; a partial
       sign-off passed
     - +32.2 (sign-off)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 41,598 after synthesis, 49,321 placed
     - commit 2abec15; runs/b3-pool.rst
   * - pool-rate-b3, pool-rate-fault, lane-rate-fault, health-rate-b3-lanes, health-rate-b3,
       plane-failure-b3, plane-outcomes-b3, plane-outcomes-b2, held-own-10 to held-own-30
     - the probes on the mended RTL: 0 of 144 failed over nine round-trip windows, both fault
       copies failed as they must, 0 of 48, 0 of 30, 10 of 10 passed, every dead-plane row and
       held-bank share without a drop, B2 as before
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL only
     - commit 596d051; runs/b3-pool.rst
   * - signoff-b3-record-1.9
     - whole sign-off of B3 with ``--record`` on the development build: SIGNOFF PASS pte-b3, 29
       passed, B3's row of ``runs/signoff.csv`` written; own checks passed
     - +32.2
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 41,598 (sign-off's count)
     - commit 2c8df8d; runs/b3-pool.rst
   * - power-rules-b3-gates-1.9
     - the power rules bench on B3's synthesized and final netlists, 36 runs each: 0 failed on
       each
     - not run
     - not run
     - not run
     - not run
     - not run
     - 41,598 and 49,321
     - development build of commit 596d051; runs/release-1.9.rst
   * - release-b3-1.9
     - B3's release run from a clean build in a fresh clone beside the lock: SIGNOFF PASS pte-b3,
       30 passed; own checks passed; netlists, DEF and SPEF equal to the development build's
     - +32.2
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 49,321
     - commit 596d051; see runs/release-1.9.rst

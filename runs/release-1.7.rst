======================================================================================
Release 1.7: B3 laid out again with the health unit's rate, the filter shift and scan
======================================================================================

Release 1.7 lays B3 out again from its mended RTL with A0's flow in A0's outline: its health unit
keeps up with one filter update a cycle, each filter update takes one value of FILTER.rtt_shift,
and its sign-off times ``scan_enable`` in shift mode (``runs/b3-layout.rst``). A0, B0, B1, B2,
pte-rect and C0 keep release 1.6's RTL, layouts and release runs (``runs/release-1.6.rst``); the
health unit's rate and the mixed shift are errata of theirs, and none of them was signed off
again here. The files that they share with B3 and that changed (``constraints/shift.sdc``,
``flow/views.tcl``, ``tools/views.mk``, ``flow/config.mk``'s comment) leave them as they were:
A0's and B2's text views, built again at commit 1a84ca2 on the development build (``make views``,
``make views-b2``), equal the committed ones byte for byte, and A0's flow run again from the
floorplan gave the same final DEF.

The release run
===============

A fresh clone of commit 648640d beside the lock, with ``build`` a link to an empty folder under
``/var/cache``, built B3 with ``make b3 views-b3`` (23:44 to 23:48), then ran ``signoff run
signoff/pte.toml -D variant=b3 -j 8 --release -v`` (34 min 25 s, exit 0) and ``make
own-checks-b3`` (exit 0). The seven grades were not run together, which the release steps ask
for; that is listed as open in the README.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - What ran
     - Verdict
   * - release-b3-1.7
     - B3, ``make b3`` from a clean build, commit 648640d
     - ``signoff run signoff/pte.toml -D variant=b3 --release``, ``make own-checks-b3``
     - SIGNOFF PASS pte-b3: 30 passed; not applicable: frozen, antenna, levels, faults

The checks not applicable, with the sign-off's reasons: ``frozen``, "the configuration freezes
nothing" (B3 is no longer an ECO of B2; its abstract is held to A0's by the own check
``lef-match``); ``antenna``, "the kit has no antenna rules"; ``levels``, "no macro is a hardened
block with a gds and no netlist"; ``faults``, "no [[fault]] is listed for this run".

Own checks: equivalence of the final netlist to B3's patched RTL (EQUIVALENT, exit 0), SCAN
SHIFT PASS through all 16 chains, FOUR STATE PASS (no control output unknown in 600 cycles after
reset), the targets with 0 misses on the floorplan and the final layout, and LEF MATCH PASS (686
pins, outline and size equal to A0's abstract).

The clean build gave the netlist, DEF and parasitics of the development build on which the record
row was written (``pte.v``, ``pte_ss.spef``, ``pte_tt.spef`` and ``pte_ff.spef`` sums equal in
``views/b3/pte.sha256`` of both builds; ``pte.gds`` differs, as between every two builds), and
``record`` passed.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - B3, release 1.6 (ECO of B2)
     - B3, release 1.7
   * - Setup WNS, func, SS / TT / FF
     - +10.4 / +159.5 / +230.8 ps
     - +56.1 / +197.8 / +257.9 ps
   * - Hold WNS, FF / SS
     - +9.8 / +23.0 ps
     - +8.0 / +26.6 ps (func and shift alike: shift mode now times the functional paths too)
   * - Setup WNS, shift, SS
     - +4.22 ns
     - +4.29 ns; from ``scan_enable`` +4.32 ns, hold +34.2 ps at FF (``runs/b3-layout.rst``)
   * - Static drop, VDD / VSS
     - 1.91% / 1.87%
     - 1.91% / 1.87%
   * - Power (TT, workload)
     - 120.2 mW, 106.5 mW in macros
     - 119.7 mW, 106.4 mW in macros (clock 3.5, sequential 7.4, combinational 2.3)
   * - Clock-pin slew at TT, port skew at SS
     - 54.6, 9.7 ps
     - 43.8, 28.1 ps
   * - Cells after synthesis, placed cells, registers
     - 41,491, 50,838
     - 41,290, 49,255, 13,107
   * - Wire length
     - 437,512 um
     - 423,295 um
   * - Timed endpoints
     - 55,586
     - 68,969
   * - Throughput (``test=workload``)
     - 1000 and 1000; 633 in R-16's state; 1000 in the plane failure
     - the same
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, own bench (bars 26 and 14)
     - 29 of 30, 18 of 20
     - 29 of 30, 17 of 20
   * - Bench time (``rtl_simulation_s``)
     - 45.8 s
     - 56.5 s (guide 40 s; the check passed)

Mutants
=======

The full draw's survivor is 25, the core bridge's ``record_owed`` (22 to 24 in the other grades'
draws; argued and unproved). The control draw's survivors are 95, the health unit's round robin
stuck so that the queues are decided in a fixed order, which no port is known to show (argued in
``runs/b3-layout.rst``), and 99 and 107, a record bank's event enable and a counter gate's enable
stuck at 1, which only the power rules bench catches (as 98 and 105 in the other grades). Mutant
93 was set aside by the sign-off's rule and redrawn.

Power rules on B3's netlists
============================

``make power-rules-gates GRADE=b3 NETLIST=synth`` and ``NETLIST=final`` on the development build
of the same layout: 36 runs each (the twelve bench runs from the simulator's four-state start and
two random flop starts), 0 failed, POWER RULES PASS.

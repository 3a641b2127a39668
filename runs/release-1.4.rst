=====================================================
Release 1.4: all five grades signed off, C0 included
=====================================================

Release 1.4 signs off C0, the engine with B1's function at 869 ps (1.15 GHz) in A0's L outline,
for the first time, beside the renewed lock of the testbench, and keeps A0, B0, B1 and pte-rect as
release 1.3 delivered them. The testbench is the one corrected by design review R-15, whose locked
copy, with the power rules testbench, was renewed from commit 313c5d6; ``signoff/pending`` is
empty. Since release 1.3 the layouts, RTL and flow settings are unchanged. The commit also holds
CI strict on the lock again, restart by content for B1's patched sources (design review R-17) and
the probe of design review R-16, which stays open.

The five runs are one ``make signoff SIGNOFF_FLAGS=--release`` of commit abaf918 from a clean build
folder (``build`` a link to an empty folder under ``/var/cache``), in a fresh clone beside the
project's lock: the flow of A0, B0, B1, pte-rect and C0 with their views and pictures, then each
grade's sign-off (``--release``, eight jobs) and own checks in turn. It took 165 minutes 24
seconds (23:37 to 02:22) and exited 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - What ran
     - Verdict
   * - release-a0-1.4
     - A0, ``make finish`` from a clean build of abaf918
     - ``signoff run signoff/pte.toml --release``, ``make own-checks``
     - SIGNOFF PASS pte-a0: 30 passed; not applicable: frozen, antenna, levels, faults
   * - release-b0-1.4
     - B0, ``make b0`` (one ECO round) on that A0 layout
     - ``signoff run signoff/pte.toml -D variant=b0 --release``, ``make own-checks-b0``
     - SIGNOFF PASS pte-b0: 31 passed; not applicable: antenna, levels, faults
   * - release-b1-1.4
     - B1, ``make b1`` on that B0 layout
     - ``signoff run signoff/pte.toml -D variant=b1 --release``, ``make own-checks-b1``
     - SIGNOFF PASS pte-b1: 31 passed; not applicable: antenna, levels, faults
   * - release-rect-1.4
     - pte-rect, ``make rect``
     - ``signoff run signoff/pte.toml -D variant=rect --release``, ``make own-checks-rect``
     - SIGNOFF PASS pte-rect: 30 passed; not applicable: frozen, antenna, levels, faults
   * - release-c0-1.4
     - C0, ``make c0``
     - ``signoff run signoff/pte.toml -D variant=c0 --release``, ``make own-checks-c0``
     - SIGNOFF PASS pte-c0: 30 passed; not applicable: frozen, antenna, levels, faults

The checks not applicable, with the sign-off's reasons:

- ``frozen`` (A0, pte-rect, C0): "the configuration freezes nothing". Only B0 and B1 are held to
  an earlier layout; pte-rect and C0 are laid out from the RTL by their own flows.
- ``antenna`` (all): "the kit has no antenna rules".
- ``levels`` (all): "no macro is a hardened block with a gds and no netlist".
- ``faults`` (all): "no [[fault]] is listed for this run".

The ``lock`` check passed on every grade (3 of 3 items), and ``rebuilt`` (7 of 7) found every
hand-off view in ``views/`` equal to the one just built. C0's sign-off, excerpt::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  bench        16 of 16 items passed, 904 s
   PASS  coverage     3 of 3 items passed, 1020 s
   PASS  gatesim      24 of 24 items passed, 1442 s
   PASS  mutants      2 of 2 items passed, 1843 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pte-c0: 30 passed; not applicable: frozen, antenna, levels, faults

The build gave the same layouts as release 1.3. The netlists and SPEF files of all five grades
have release 1.3's sums (below), and every figure that the sign-off records equals release 1.3's
on A0, B0, B1 and pte-rect, and signoff-c0-r15's on C0, except the bench's simulation time and,
on C0, the control mutant figure: signoff-c0-r15 counted the power rules testbench too (20 of
20), and the release counts the design's own bench alone (18 of 20). Release 1.3 measured no
coverage or mutants on C0. ``record`` passed on every grade.
The three layout pictures are byte for byte the committed ones.

Figures
=======

Release 1.3's figure stands after the slash where it differs; "as 1.3" means every figure of the
row is equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (980 ps)
     - B0 (943 ps)
     - B1 (943 ps)
     - pte-rect (943 ps)
     - C0 (869 ps)
   * - Setup WNS, func, SS / TT / FF
     - +33.9 / +177.8 / +249.5 ps, as 1.3
     - +10.4 / +158.8 / +230.5 ps, as 1.3
     - +10.4 / +158.8 / +230.6 ps, as 1.3
     - +35.6 / +174.0 / +240.6 ps, as 1.3
     - +24.1 / +157.6 / +220.1 ps, as 1.3
   * - TNS at SS
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Hold WNS, func, FF / SS
     - +8.6 / +23.8 ps, as 1.3
     - +12.6 / +23.8 ps, as 1.3
     - +12.6 / +25.3 ps, as 1.3
     - +11.1 / +30.1 ps, as 1.3
     - +12.2 / +32.3 ps, as 1.3
   * - Setup WNS, shift, SS
     - +4.22 ns, as 1.3
     - +4.22 ns, as 1.3
     - +4.23 ns, as 1.3
     - +4.24 ns, as 1.3
     - +4.23 ns, as 1.3
   * - Static drop (TT, workload), VDD / VSS
     - 1.87% / 1.82%, as 1.3
     - 1.91% / 1.87%, as 1.3
     - 1.91% / 1.87%, as 1.3
     - 2.24% / 1.54%, as 1.3
     - 1.98% / 2.00%, as 1.3
   * - Power (TT, workload)
     - 117.6 mW, 104.4 mW in macros, as 1.3
     - 120.2 mW, 106.5 mW, as 1.3
     - 120.2 mW, 106.5 mW, as 1.3
     - 120.1 mW, 106.4 mW, as 1.3
     - 125.6 mW, 111.3 mW, as 1.3
   * - Cells after synthesis, placed cells
     - 41,000, 50,726, as 1.3
     - 41,000, 50,728, as 1.3
     - 40,929 (the patched RTL), 50,728, as 1.3
     - 41,099, 52,358, as 1.3
     - 41,051, 51,592, as 1.3
   * - Wire length
     - 435,045 um, as 1.3
     - 435,043 um, as 1.3
     - 435,458 um, as 1.3
     - 437,584 um, as 1.3
     - 432,655 um, as 1.3
   * - Routing, DRC, LVS
     - 0 router violations, DRC and LVS passed
     - the same
     - the same
     - the same
     - the same
   * - Throughput (``test=workload``)
     - 1000 and 1000 per 1000 cycles
     - the same
     - the same
     - the same
     - the same
   * - Lines, branches
     - 100%, 100%, as 1.3
     - 100%, 100%, as 1.3
     - 100%, 100% on the patched RTL and bench, as 1.3
     - as B1
     - 100%, 100% / not measured
   * - Mutants (the design's own testbench)
     - 29 of 30, 18 of 20, as 1.3
     - 29 of 30, 18 of 20, as 1.3
     - 29 of 30, 18 of 20, as 1.3
     - 29 of 30, 18 of 20, as 1.3
     - 29 of 30, 18 of 20 / not measured
   * - Bench simulation time (``rtl_simulation_s``)
     - 31.1 s / 27.4 s
     - 35.1 s / 31.7 s
     - 42.5 s / 36.8 s
     - 40.8 s / 39.5 s
     - 41.7 s / 28.4 s (``test=backpressure`` failed)

Bench time
----------

The last row is the time of the twelve runs of the design's bench on the RTL, as the sign-off
recorded it (``rtl_simulation_s`` in each grade's ``report.json``). The bench is longer than in
release 1.3 by about 5,000 cycles in ``test=same_bank`` (``lane_wait_bound`` fills at half rate
since R-15), and the runs shared the machine with the sign-off's other jobs (eight at a time).
The sign-off's guide keeps all runs under 40 seconds together; B1, pte-rect and C0 were above it
in this run, by up to 2.5 s, and the check passed. C0's whole sign-off signoff-c0-r15, on the same
bench and layout under other load, recorded 39.0 s.

Mutants
=======

The release counts the design's own testbench alone; the power rules testbench, an extra bench in
every grade's configuration, does not count here. Each grade drew 30 mutants of any kind and 21
of the control logic; one control mutant was set aside by the sign-off's rule and redrawn, so 20
count. Survivors and their dispositions (numbers of the draw of A0 and B0; the later grades'
draw numbers the idle-bank mutant 97):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
     - Disposition
   * - 22
     - all
     - ``core_bridge.sv:82``: ``record_owed`` never rises
     - survives on every grade; argued in the design review not to show at the ports, and the
       attempt to prove it with the equivalence checker gave no answer after 1,938 s
       (``runs/mutant22-proof.rst``); unproved
   * - 98 (A0, B0), 97 (B1, pte-rect, C0)
     - control
     - ``path_filter.sv:322``: filter 0's record bank 0 enabled in every cycle
     - survives the design's own bench; caught by the power rules testbench
       (``record_bank_access``) in the project's runs (``runs/power-rules.rst``)
   * - 105
     - control
     - ``event_counters.sv:90``: counter 5's clock gate open in every cycle
     - survives the design's own bench; caught by the power rules testbench (``counter_gate``)
   * - 92
     - control
     - ``path_filter.sv:306``: ``head_read`` stuck at 1 in filter 2's bank event
     - set aside by the sign-off's rule (it changes only the RAM's pins while idle) and redrawn;
       not counted

Every grade's draw equals the one recorded before: A0's and B0's equal release 1.3's row for row
(number, draw and change). B1's, pte-rect's and C0's name the patched sources by their path,
which here is ``../../var/cache/pte-rel14/b1/source/rtl/...`` (the build folder's real path);
with that prefix taken out, B1's and pte-rect's equal release 1.3's, and C0's equals
signoff-c0-r15's and pte-rect's of this run.

Worst paths of C0
=================

From release-c0-1.4, the same as release 1.3 and signoff-c0-r15::

    setup/func/SS  +0.024102 ns  return2_valid to match[2].lane_unit.arrival_entry[14]$_DFFE_PP_/D
    hold/func/FF   +0.012157 ns  s_axi_araddr[7] to registers.ar_address[5]$_DFFE_PP_/D
    drop/VDD       1.9843 %, 13.9 mV at filter[2].filter_unit.g_bank[0].u_bank.memory (135.24, 22.272)
    drop/VSS       1.9951 %, 14 mV at bitmap0.u_bitmap.memory (215.06, 95.04)

A0, B0, B1 and pte-rect keep release 1.3's worst setup paths, with the same end points and
slack.

Own checks
==========

Every own check passed on each grade, in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - A0, B0, B1, pte-rect
     - C0
   * - Equivalence of the final netlist to its RTL
     - exit 0 on each (B1 and pte-rect against the patched RTL)
     - exit 0 against the patched RTL
   * - Scan shift through all 16 chains
     - SCAN SHIFT PASS on each
     - SCAN SHIFT PASS
   * - Four-state control outputs (RTL)
     - FOUR STATE PASS on A0's RTL and on the patched RTL (B0 has A0's RTL)
     - FOUR STATE PASS on the patched RTL
   * - Targets
     - 0 misses on each
     - 0 misses at the floorplan and on the final layout (tree means 1.9 ps apart, window
       43.5 ps, macros -14.9 to +5.4 ps from the mean)
   * - Abstract against A0's (``make lef-match``)
     - not applicable
     - LEF MATCH PASS: 686 pins (684 signal, 2 supply), outline and size equal to
       ``views/a0/pte.lef``

The fault targets of the own checks run by hand and not inside ``make signoff``; each was seen to
fail on its bad input on these layouts before (``runs/c0-trials.rst`` for C0). CI (``.ci/run``
with an empty home folder, from a fresh clone beside the lock) passed on commit abaf918, 9 of 9
steps in 17 min 20 s (run ci-r16).

Built files
===========

GDS, netlists and SPEF are built by ``make views``, ``views-b0``, ``views-b1``, ``views-rect`` and
``views-c0`` and not committed. Their SHA-256 sums (``pte.sha256``) follow. The GDS carries the
time at which it was written, so its sum belongs to this build alone; the netlists and SPEF files
have the sums of release 1.3 (``runs/release-1.3.rst``).

A0::

    dfc39749d182d34973b6dbf14e0c5f8c756fcc549a37f28bcb57ed59e8e163a3  pte.gds
    72f79e23ce11e3961ba73603b3d18cd12d3dd4ca7876939b15507e40b5b3b381  pte.v
    125e56d76c2c5a9db2f9765df07d718729ba1db53da64f1377433b7b203f1ef8  pte_ss.spef
    5af189c03d364ed45c4b4ddb320ed26d985aaaffe64b819d1db0c1c54c14bd19  pte_tt.spef
    bafa5c13f40d3ba9b7f3c2511c81b2663f9fd0852accbfa14951226ccb51618e  pte_ff.spef

C0::

    503e3772cff33d9250ef0e29de8e3bceebbdee406cd530727091f3ace0198827  pte.gds
    1d273200261ab8691c7e58ca4ebf480501450f3892f715ee38a50ce39f452379  pte.v
    2e9c1aadafa928fd0c61d100cca6bcabdfe766475cd5c59326de186da85137d4  pte_ss.spef
    5488329180254e0d46c1ecd448af157b831f20d87cb003a0135b6c0eec9ccbee  pte_tt.spef
    c9bd9cb11db102d90c6e1a00534643b27c4175c92ec08a9c8989493240abbfda  pte_ff.spef

B0, B1 and pte-rect: netlist and SPEF sums as in release 1.3.

What stays open
===============

- Design review R-16 (medium): the lanes starve behind the probe generator when the held returns
  of one record bank fill two slot banks, and drop returns of live paths, which the scanner
  charges as losses. The sign-off's testbench does not drive that state; ``make
  lane-fill-full-rate`` shows it in 8 of 10 runs. No fix in this release.
- Mutant 22 survives on every grade, argued and not proved. Mutants 98/97 and 105 survive the
  design's own testbench and are caught only by the power rules testbench, which the release does
  not count.
- The bench's simulation time exceeded the sign-off's 40-second guide on B1, pte-rect and C0 in
  this run (above).
- B1's ECO changes wires on every signal layer from V1 to M7 (review findings R-13 and R-14); B1
  stays as released.
- Clock-pin slew at TT is judged by the sign-off's clocks check, not by a script of the project's
  own.
- SRAM paths and power rest on the macros' typical-only views with a 10% derate, so they are
  estimates.

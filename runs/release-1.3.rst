========================================================================
Release 1.3: A0, B0, B1 and pte-rect as released, and C0 at 869 ps open
========================================================================

Release 1.3 adds C0, the engine with B1's function at 869 ps (1.15 GHz) in A0's L outline, with
A0's pins, grid and bumps (``runs/c0-trials.rst``), and keeps A0, B0, B1 and pte-rect as release
1.2 delivered them. B1 stays as released: the held-wire run of review finding R-14 (b1-eco-5)
missed setup as b1-eco-4 did (``runs/b1-eco.rst``). Each grade was signed off by a release run of
the sign-off (``--release``), which allows nothing open and holds the main figures to
``runs/signoff.csv``, and each passed the project's own checks on its final layout. The five runs
are one ``make signoff SIGNOFF_FLAGS=--release`` of commit bfeb440 from a clean build folder, in
a fresh clone beside the project's lock: the flow of A0, B0, B1, pte-rect and C0 with their
views, then each grade's sign-off and own checks in turn.

A first start of the same run, in a clone with no lock beside it, signed A0 off with the lock
check not applicable; it was stopped during B0's sign-off and started again in a clone beside the
lock, which is the run recorded here.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - What ran
     - Verdict
   * - release-a0-1.3
     - A0, ``make finish`` from a clean build of bfeb440
     - ``signoff run signoff/pte.toml --release``, ``make own-checks``
     - SIGNOFF PASS pte-a0: 30 passed; not applicable: frozen, antenna, levels, faults
   * - release-b0-1.3
     - B0, ``make b0`` (one ECO round) on that A0 layout
     - ``signoff run signoff/pte.toml -D variant=b0 --release``, ``make own-checks-b0``
     - SIGNOFF PASS pte-b0: 31 passed; not applicable: antenna, levels, faults
   * - release-b1-1.3
     - B1, ``make b1`` on that B0 layout
     - ``signoff run signoff/pte.toml -D variant=b1 --release``, ``make own-checks-b1``
     - SIGNOFF PASS pte-b1: 31 passed; not applicable: antenna, levels, faults
   * - release-rect-1.3
     - pte-rect, ``make rect``
     - ``signoff run signoff/pte.toml -D variant=rect --release``, ``make own-checks-rect``
     - SIGNOFF PASS pte-rect: 30 passed; not applicable: frozen, antenna, levels, faults
   * - release-c0-1.3
     - C0, ``make c0``
     - ``signoff run signoff/pte.toml -D variant=c0 --release``, ``make own-checks-c0``
     - SIGNOFF FAIL pte-c0 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
       not applicable: frozen, antenna, levels, faults

The whole ``make signoff`` took 139 minutes and exited with an error, because C0's sign-off
failed; every own check of the five grades passed. A release run allows no open item, so the four
items of ``signoff/pending`` count as failures in it. They are the locked bench's case
``rtt_saturates`` in ``test=backpressure``, which holds one return for 70,000 cycles and then
expects the smoothed RTT at its 65.5 us ceiling: the bench advances NIC time by the period each
cycle, so at 869 ps the return comes after 60.8 us, and the RTL rightly keeps 15,208 units (the
bench's own reference model agrees). The case holds only at 936 ps or more. It fails on the RTL
(bench) and on both netlists (gatesim), and coverage and mutants, which need every run to pass,
could not measure C0. Every other check of C0 passed, ``record`` and ``rebuilt`` included.

The build gave the same layouts as before. A0's, B0's, B1's and pte-rect's netlists and SPEF
files have the sums of release 1.2 (below), and every figure that the sign-off records equals
release 1.2's (``record`` passed for every grade). C0's floorplan, placed and final DEF and its
netlist equal those of c0-1 and signoff-c0, byte for byte. The ``frozen`` check holds B0's logic,
ports, pins, pin order, outline and clock tree to A0 (0 changes), and B1's base layers, ports,
pins, pin order, outline, clock tree and layers V7, M8, V8 and M9 to B0 (0 changes).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (980 ps)
     - B0 (943 ps)
     - B1 (943 ps)
     - pte-rect (943 ps)
     - C0 (869 ps)
   * - Setup WNS, func, SS / TT / FF
     - +33.9 / +177.8 / +249.5 ps
     - +10.4 / +158.8 / +230.5 ps
     - +10.4 / +158.8 / +230.6 ps
     - +35.6 / +174.0 / +240.6 ps
     - +24.1 / +157.6 / +220.1 ps
   * - TNS at SS
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Hold WNS, func, FF / SS
     - +8.6 / +23.8 ps
     - +12.6 / +23.8 ps
     - +12.6 / +25.3 ps
     - +11.1 / +30.1 ps
     - +12.2 / +32.3 ps
   * - Setup WNS, shift, SS
     - +4.22 ns
     - +4.22 ns
     - +4.23 ns
     - +4.24 ns
     - +4.23 ns
   * - Port skew, clock slew (TT)
     - 6.5, 38.5 ps
     - 6.7, 38.5 ps
     - 6.7, 38.5 ps
     - 12.0, 38.4 ps
     - 13.8, 39.7 ps
   * - Static drop (TT, workload), VDD / VSS
     - 1.87% / 1.82%
     - 1.91% / 1.87%
     - 1.91% / 1.87%
     - 2.24% / 1.54%
     - 1.98% / 2.00%
   * - Power (TT, workload)
     - 117.6 mW, 104.4 mW in macros
     - 120.2 mW, 106.5 mW in macros
     - 120.2 mW, 106.5 mW in macros
     - 120.1 mW, 106.4 mW in macros
     - 125.6 mW, 111.3 mW in macros
   * - Die, utilization at the floorplan
     - 48,541 um2 box; 51.8%
     - as A0
     - as A0
     - 31,409 um2; 60.0%
     - A0's; 51.9%
   * - Placed cells, SLVT share
     - 50,726 with 555 spares, 5.9%
     - 50,728, 5.9%
     - 50,728, 5.9%
     - 52,358 with 525 spares, 5.3%
     - 51,592 with 555 spares, 6.2%
   * - Wire length
     - 435,045 um
     - 435,043 um
     - 435,458 um
     - 437,584 um
     - 432,655 um (0.5% under A0)
   * - Routing, DRC, LVS
     - 0 router violations, DRC and LVS passed
     - the same
     - the same
     - the same
     - the same
   * - Mutants, coverage
     - 29 of 30, 18 of 20; 100% of lines and branches
     - the same
     - 29 of 30, 18 of 20 on the patched RTL and bench; 100%
     - as B1
     - not measured (the bench's case fails at 869 ps)

Worst paths
===========

A0, B0, B1 and pte-rect have the worst paths of release 1.2. C0, from the report of
release-c0-1.3::

    setup/func/SS  +0.024102 ns  return2_valid to match[2].lane_unit.arrival_entry[14]$_DFFE_PP_/D
    hold/func/FF   +0.012157 ns  s_axi_araddr[7] to registers.ar_address[5]$_DFFE_PP_/D
    drop/VDD       1.9843 %, 13.9 mV at filter[2].filter_unit.g_bank[0].u_bank.memory (135.24, 22.272)
    drop/VSS       1.9951 %, 14 mV at bitmap0.u_bitmap.memory (215.06, 95.04)
    FAIL  bench    15 of 16 items passed
        fail run/test=backpressure: BENCH FAIL cycle 181327 test backpressure: rtt_saturates:
        path 09c, one return after 70,000 cycles, record 100ffb68 (srtt 15208 var 63 loss 0 streak 1)

C0's filter read-modify-write loop, the worst class on the other grades, keeps +24.6 ps on its
read side and +28.5 ps on its write side (``runs/c0-trials.rst``).

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - A0, B0, B1, pte-rect
     - C0
   * - Equivalence of the final netlist to its RTL
     - proved (exit 0), B1 and pte-rect against the patched RTL
     - proved against the patched RTL (exit 0)
   * - Scan shift through all 16 chains
     - passed
     - passed
   * - Four-state control outputs (RTL)
     - passed on A0's RTL and on the patched RTL (B0 has A0's RTL)
     - passed on the patched RTL
   * - Targets
     - 0 misses on each
     - 0 misses: utilization 51.9% at the floorplan (52 +- 1), SLVT 6.2%, pin sides as A0, every
       sink within the 43.5 ps window (``clk`` 296.7 to 329.1 ps, mean 314.2 ps), tree means
       1.9 ps apart, macros -14.9 to +5.4 ps from the mean, 37 islands with 518 spare gates
   * - Abstract against A0's (``make lef-match``)
     - not applicable
     - passed: 686 pins, outline and size equal to ``views/a0/pte.lef``

Each own check of C0 was seen to fail on its bad input on c0-1's layout, which the release
rebuilt byte for byte (``runs/c0-trials.rst``): ``lef-match-fault``, ``targets-faults``,
``check-floorplan-fault``, ``scan-shift-faults`` and ``equivalence-fault``. The fault targets run
by hand and not inside ``make signoff``. CI (``.ci/run`` with an empty home folder, from a fresh
clone) passed on commit 560779f, 9 of 9 steps in 899 s, C0's floorplan check and early sign-off
among them.

Built files
===========

GDS, netlists and SPEF are built by ``make views``, ``views-b0``, ``views-b1``, ``views-rect`` and
``views-c0`` and not committed. Their SHA-256 sums (``pte.sha256``) follow. The GDS carries the
time at which it was written, so its sum belongs to this build alone; the netlists and SPEF files
of A0, B0, B1 and pte-rect have the sums of release 1.2, and C0's netlist and SPEF files those of
signoff-c0.

A0::

    9040eacfc759fe0a6720522a820739a625c5b8b8b435f575f68b26953f1fb984  pte.gds
    72f79e23ce11e3961ba73603b3d18cd12d3dd4ca7876939b15507e40b5b3b381  pte.v
    125e56d76c2c5a9db2f9765df07d718729ba1db53da64f1377433b7b203f1ef8  pte_ss.spef
    5af189c03d364ed45c4b4ddb320ed26d985aaaffe64b819d1db0c1c54c14bd19  pte_tt.spef
    bafa5c13f40d3ba9b7f3c2511c81b2663f9fd0852accbfa14951226ccb51618e  pte_ff.spef

B0::

    977355f10857c956226ad491359d1a473daf38880509ac6b6b0c4815b39a8dde  pte.gds
    c96cd42f52050b0f61acdb494727959c4e783d64e0424027c1d692fbfa422c24  pte.v
    e412d6fa0ecc89a9f29de4aa03f48cb23c5db96001b9c1131cb96b5df7e25042  pte_ss.spef
    6a5729170228644f53345aa7a18118b7c7bb97130faffa8fdf1cee29033dacc1  pte_tt.spef
    e88686524faf4fe4eff337f85365b303edbdb09787b05f34d505fb79494a50d9  pte_ff.spef

B1::

    477e889d260225420866b7a30642ce813a0c84d81329b4add93e90acea7a38ce  pte.gds
    4ffb0704098533745f14fe0d2442e1fde2fb62b5ee8f47c2b5914b36a5dafe80  pte.v
    0a44081125dc29674978104a63d74484edbfc3a930b81295e54ba8903265fbf7  pte_ss.spef
    3bf4d33d133c80cefd003d58f0354c74fe10f2f9333a5afee81683d8454b34d6  pte_tt.spef
    82fb2de6ddae4b8b5406b27b950151ccb05ec2ca5974255832722fb8d6e5d18a  pte_ff.spef

pte-rect::

    71022ca536b107ef9ea3b66ee1a49440db154edb03f616532aa7c7b8ba78f9cc  pte.gds
    20a188f3025acb74a2f1adb6ba51dc9078fbdc8a79bd27fb4957484d6d8b6c3d  pte.v
    4424d6c8c3777638ff24d786878e0784bf70563797deeea21f89d6e8f020b35c  pte_ss.spef
    9271b2499b538e5e7537a5d1c9597e62e21f38d0a05c4af2a86ad3ee64dca6e1  pte_tt.spef
    24691e42ace94a594349b70e9262371560357410d75c53167b7b4c1ead699e97  pte_ff.spef

C0::

    e4adfcf691398a2ffa12ed3d3c67743797b0fb77411ea6e338843f83e7eb3b4c  pte.gds
    1d273200261ab8691c7e58ca4ebf480501450f3892f715ee38a50ce39f452379  pte.v
    2e9c1aadafa928fd0c61d100cca6bcabdfe766475cd5c59326de186da85137d4  pte_ss.spef
    5488329180254e0d46c1ecd448af157b831f20d87cb003a0135b6c0eec9ccbee  pte_tt.spef
    c9bd9cb11db102d90c6e1a00534643b27c4175c92ec08a9c8989493240abbfda  pte_ff.spef

What stays open
===============

- C0 is not signed off: the locked bench's case ``rtt_saturates`` assumes a period of at least
  936 ps and fails at 869 ps, on the RTL and both netlists, and coverage and mutants were not
  measured on C0. Five rows on those four checks stand in ``signoff/pending``.
- Three mutants survive on the other grades, each argued in the design review: the core bridge's
  ``record_owed`` stuck (by argument and not by proof), an idle record bank read and a counter
  clock gate left open.
- B1's ECO changes wires on every signal layer from V1 to M7, and only V7, M8, V8 and M9 are held
  unchanged. The held-wire attempts of review findings R-13 and R-14 (runs b1-eco-4 and
  b1-eco-5) left V4 to M9 unchanged but missed setup at SS by 0.04 ps, so B1 stays as released.
- Clock-pin slew at TT is judged by the sign-off's clocks check on every grade, not by a script of
  the project's own.
- SRAM paths and power rest on the macros' typical-only views with a 10% derate, so they are
  estimates.

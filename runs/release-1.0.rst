========================================
Release 1.0: A0 at 980 ps, B0 at 943 ps
========================================

Release 1.0 delivers both speed grades of the engine. Each was signed off by a release run of the
sign-off (``--release``), which allows nothing open and holds the main figures to
``runs/signoff.csv``, and each passed the project's own checks on its final layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - What ran
     - Verdict
   * - release-a0
     - A0, a clean build of commit 9d6ec0c (``flow-clean``, ``finish``, ``views``, ``pictures``)
     - ``signoff run signoff/pte.toml --release``, own checks, ``views-check``, ``cell-classes``
     - SIGNOFF PASS pte-a0: 30 passed; not applicable: frozen, antenna, levels, faults
   * - b0-record
     - B0, ``make b0`` (one ECO round) on that A0 layout, at commit 21c246e
     - ``signoff run signoff/pte.toml -D variant=b0 --record``, ``own-checks-b0``
     - SIGNOFF PASS pte-b0: 30 passed; not applicable: antenna, levels, faults, record
   * - release-b0
     - the same B0 layout, with its views committed at 92c4ce9
     - ``signoff run signoff/pte.toml -D variant=b0 --release``
     - SIGNOFF PASS pte-b0: 31 passed; not applicable: antenna, levels, faults

Release 1.0 is the commit that adds this record. A0 is the layout of run signoff-5 built again from later commits, whose design and flow files
give the same layout (the figures agree to the last digit, and ``record`` passed). The sign-off's
``frozen`` check has nothing to judge for A0. For B0 it compares the final layout with A0's and
finds the same logic, ports, pins, pin order, outline and clock tree.

The release commit was then built and signed off once more, whole, by ``make signoff
SIGNOFF_FLAGS=--record`` from a clean build folder (run signoff-6, commit 47d0405): SIGNOFF PASS
pte-a0 (29 passed) and SIGNOFF PASS pte-b0 (30 passed), with ``record`` left out because the run
writes it, and every own check of both grades passed (``make own-checks`` and ``own-checks-b0``:
both final netlists proved equal to the RTL, 1,603 scan bits of 16 chains shifted with none
wrong in each, no target missed). Its figures equal those of the release runs, and
``runs/signoff.csv`` and the layout picture came out unchanged.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (980 ps)
     - B0 (943 ps)
   * - Setup WNS, func, SS / TT / FF
     - +40.6 / +178.1 / +250.4 ps
     - +11.2 / +159.6 / +231.9 ps
   * - Hold WNS, func, SS / TT / FF
     - +30.1 / +20.0 / +10.2 ps
     - +30.1 / +20.0 / +10.2 ps
   * - Setup WNS, shift, SS
     - +4.19 ns
     - +4.19 ns
   * - TNS
     - 0
     - 0
   * - Clock skew, port skew, clock slew (TT)
     - 17.9, 7.3, 40.5 ps
     - 17.9, 7.3, 40.5 ps
   * - Static drop (TT, workload)
     - VDD 1.87%, VSS 1.82%
     - VDD 1.91%, VSS 1.87%
   * - Power (TT, workload)
     - 117.7 mW, 104.4 mW in macros
     - 120.3 mW, 106.5 mW in macros
   * - Placed cells, SLVT share
     - 49,850, 7.6% (3,772)
     - 49,850, 7.6% (3,773)
   * - ECO changes against A0
     -
     - 0 added, 0 moved, 1 resized (0% of A0's instances), 5 nets rerouted
   * - Routing, DRC, LVS
     - 0 overflow, 0 router violations, DRC and LVS passed
     - 0 router violations, DRC and LVS passed
   * - Mutants, coverage
     - 29 of 30, 18 of 20; 100% of lines and branches
     - 29 of 30, 18 of 20; 100% of lines and branches

B0's single change is one AO221x1 on filter 0's write path, swapped from LVT to SLVT by the ECO
round (``runs/b0-eco.rst``). The balanced clock trees of A0 left B0 with +9.1 ps of setup at SS
before the ECO, so the round only brought two ends up to its 10 ps margin.

Worst paths
===========

A0, from the report of release-a0::

    setup/func/SS  +0.040573 ns  return2_valid to match[2].lane_unit.arrival_entry[12]$_DFFE_PP_
    hold/func/FF   +0.010214 ns  registers.entropy_data1[6]$_DFFE_PP_ to entropy.gen_bank[3].u_sram.memory
    hold/func/SS   +0.030103 ns  match[3].lane_unit.check_match$_DFFE_PP_ to
                                 match[1].lane_unit.settle_path[7]$_DFFE_PP_
    SIGNOFF PASS pte-a0: 30 passed; not applicable: frozen, antenna, levels, faults

B0, from the report of release-b0::

    setup/func/SS  +0.011163 ns  filter[1].filter_unit.g_bank[1].u_bank.memory to
                                 filter[1].filter_unit.write_image[12]$_DFF_P_
    hold/func/FF   +0.010214 ns  registers.entropy_data1[6]$_DFFE_PP_ to entropy.gen_bank[3].u_sram.memory
    hold/func/SS   +0.030103 ns  match[3].lane_unit.check_match$_DFFE_PP_ to
                                 match[1].lane_unit.settle_path[7]$_DFFE_PP_
    drop/VDD       1.91 %, 13.35 mV at filter[2].filter_unit.g_bank[0].u_bank.memory (135.2, 22.3)
    drop/VSS       1.87 %, 13.11 mV at bitmap0.u_bitmap.memory (215.1, 95.0)
    SIGNOFF PASS pte-b0: 31 passed; not applicable: antenna, levels, faults

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - A0 (release-a0 build)
     - B0 (b0-record build)
   * - Equivalence of the final netlist to the RTL
     - proved (exit 0)
     - proved (exit 0)
   * - Scan shift through all 16 chains
     - passed, 1,603 bits, 0 wrong
     - passed, 1,603 bits, 0 wrong
   * - Four-state control outputs (RTL)
     - passed
     - the same RTL
   * - Targets: SLVT, clock window, utilization
     - 7.6%; every sink within 49.0 ps; 51.8% at the floorplan
     - 7.6%; every sink within 47.1 ps; no floorplan of its own
   * - Views read back (``views-check``, ``views-check-b0``)
     - passed
     - passed

Each own check was also seen to fail on a bad input, on the release-a0 build: ``equivalence-fault``
(NOT-EQUIVALENT at ``s_axi_awready`` for one inverted input of the gate before its register),
``scan-shift-faults`` (two swapped and one cut scan input), ``four-state-fault`` (a lost reset of
the bitmap port's ``data_valid``), ``targets-fault`` (SLVT cap of 5%), ``cell-classes-fault``
(missing database, hold buffers of no known class) and ``views-check-faults`` (five bad copies).
The clock window was seen to fail with a 5 ps window (``SKEW_WINDOW_PS=5 SKEW_WINDOW_PCT=0.5``
on ``checks/targets.tcl``): 2 misses.

Built files
===========

GDS, netlists and SPEF are built by ``make views`` and ``make views-b0`` and not committed. Their
SHA-256 sums (``pte.sha256``). The GDS carries the time at which it was written, so its sum
belongs to this build alone.

A0 (release-a0 build)::

    7cef20f64b949333a4abee9987c12ba6f5ad1a2d1307fa73a75396701ae78088  pte.gds
    852e163ee2b184512c559b5693ca788b417f86b59d604c542187e143948d36bd  pte.v
    c7158ccf95561642f22704ebca06af356c95f399a6929a6e9f27d124a30aad4c  pte_ss.spef
    084c453e8899c5017b616af913295c33b70ce1e1de0a82253c56bc21b8e7fb10  pte_tt.spef
    4638b31449b96e2a08ee6153f63c56fa519f77b8e0ab15a935eb0f075ba95b92  pte_ff.spef

B0 (b0-record build)::

    6cb81b2208b971990e03a654a0e893a7002f2c7ba4bb975d8e058af4511b20e2  pte.gds
    357e8695bf53b467dfb63d83c75a0f46f6d3dabd44c003b07370ad74ab1baee6  pte.v
    35e427cc3980bd7310800dfc66a5a136586fc44a6f38c7c7024ce4cbe454ba08  pte_ss.spef
    5f3e08403eee83b493068a653241a939a720228c49ffd6d5d460083fffe9e15b  pte_tt.spef
    793e700f8d938fb327150ecf3efc492da5e602bdd79a37e13c569dd84d2a7e89  pte_ff.spef

What stays open
===============

- Three mutants survive, each argued in the design review: the core bridge's ``record_owed``
  stuck (no input sequence can show it, by argument and not by proof), an idle record bank read
  and a counter clock gate left open (no port shows either, and the bench may not reach inside the
  design).
- SRAM paths and power rest on the macros' typical-only views with a 10% derate, so they are
  estimates.
- The sign-off's ``faults`` check has no project fault listed; the own checks' fault targets
  above stand beside it.

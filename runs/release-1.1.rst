======================================================
Release 1.1: A0 at 980 ps, B0 and B1 at 943 ps
======================================================

Release 1.1 delivers three grades: A0 and B0 built again with spare gates in A0's placement, and
B1, B0 with the loss rule's off value made as a metal-only ECO on those spares. Each was signed
off by a release run of the sign-off (``--release``), which allows nothing open and holds the
main figures to ``runs/signoff.csv``, and each passed the project's own checks on its final
layout. The three runs are one ``make signoff SIGNOFF_FLAGS=--release`` of commit 793bc26 from a
clean build folder: the flow of A0, B0 and B1 with their views, then each grade's sign-off and
own checks in turn.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - What ran
     - Verdict
   * - release-a0-1.1
     - A0, ``make finish`` from a clean build of 793bc26
     - ``signoff run signoff/pte.toml --release``, ``make own-checks``
     - SIGNOFF PASS pte-a0: 30 passed; not applicable: frozen, antenna, levels, faults
   * - release-b0-1.1
     - B0, ``make b0`` (one ECO round) on that A0 layout
     - ``signoff run signoff/pte.toml -D variant=b0 --release``, ``make own-checks-b0``
     - SIGNOFF PASS pte-b0: 31 passed; not applicable: antenna, levels, faults
   * - release-b1
     - B1, ``make b1`` on that B0 layout
     - ``signoff run signoff/pte.toml -D variant=b1 --release``, ``make own-checks-b1``
     - SIGNOFF PASS pte-b1: 31 passed; not applicable: antenna, levels, faults

Release 1.1 is the commit that adds this record. The layouts are those of run signoff-7 (commit
36d5e5f) built again: every figure agrees to the last digit, and ``record`` passed for each
grade. The sign-off's ``frozen`` check holds B0's logic, ports, pins, pin order, outline and
clock tree to A0 (0 changes), and B1's base layers, ports, pins, pin order, outline, clock tree
and layers V7, M8, V8 and M9 to B0 (0 changes).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (980 ps)
     - B0 (943 ps)
     - B1 (943 ps)
   * - Setup WNS, func, SS / TT / FF
     - +33.9 / +177.8 / +249.5 ps
     - +10.4 / +158.8 / +230.5 ps
     - +10.4 / +158.8 / +230.6 ps
   * - TNS at SS
     - 0
     - 0
     - 0
   * - Hold WNS, func, FF / SS
     - +8.6 / +23.8 ps
     - +12.6 / +23.8 ps
     - +12.6 / +25.3 ps
   * - Setup WNS, shift, SS
     - +4.22 ns
     - +4.22 ns
     - +4.23 ns
   * - Clock skew, port skew, clock slew (TT)
     - 19.7, 6.5, 38.5 ps
     - 19.7, 6.7, 38.5 ps
     - 19.7, 6.7, 38.5 ps
   * - Static drop (TT, workload), VDD / VSS
     - 1.87% / 1.82%
     - 1.91% / 1.87%
     - 1.91% / 1.87%
   * - Power (TT, workload)
     - 117.6 mW, 104.4 mW in macros
     - 120.2 mW, 106.5 mW in macros
     - 120.2 mW, 106.5 mW in macros
   * - Placed cells, SLVT share
     - 50,726 with 555 spares, 5.9%
     - 50,728, 5.9%
     - 50,728, 5.9%
   * - ECO changes
     -
     - 2 added, 0 moved, 19 resized against A0; 80 nets rerouted
     - 0 added, removed, moved or resized against B0; 12 spares used; 32 nets rerouted
   * - Routing, DRC, LVS
     - 0 router violations, DRC and LVS passed
     - 0 router violations, DRC and LVS passed
     - 0 router violations, DRC and LVS passed
   * - Mutants, coverage
     - 29 of 30, 18 of 20; 100% of lines and branches
     - the same
     - 29 of 30, 18 of 20 on the patched RTL and bench; 100%

B1's change and the layers it touched are in ``runs/b1-eco.rst``: the wires of 30 nets changed
pins, and the router moved short pieces of two neighbours, so the sign-off counts 32 rerouted
nets. Wires changed on V1 to M7, mostly on M2 and M3.

Worst paths
===========

A0, from the report of release-a0-1.1::

    setup/func/SS  +0.033915 ns  return2_valid to match[2].lane_unit.arrival_entry[6]$_DFFE_PP_/D
    hold/func/FF   +0.008568 ns  registers.entropy_data0[26]$_DFFE_PP_/QN to
                                 entropy.gen_bank[0].u_sram.memory/wd_in[26]
    drop/VDD       1.8743 %, 13.1 mV at filter[2].filter_unit.g_bank[0].u_bank.memory
    drop/VSS       1.8181 %, 12.7 mV at bitmap0.u_bitmap.memory
    SIGNOFF PASS pte-a0: 30 passed; not applicable: frozen, antenna, levels, faults

B0, from the report of release-b0-1.1::

    setup/func/SS  +0.010386 ns  nic_time_register.nic_time_q[3]$_DFF_P_/QN to
                                 initialization.core_ready$_SDFFE_PP0P_/D
    hold/func/FF   +0.012646 ns  s_axi_wdata[8] to registers.w_data[8]$_DFFE_PP_/D
    drop/VDD       1.908 %, 13.4 mV at filter[2].filter_unit.g_bank[0].u_bank.memory
    drop/VSS       1.8717 %, 13.1 mV at bitmap0.u_bitmap.memory
    SIGNOFF PASS pte-b0: 31 passed; not applicable: antenna, levels, faults

B1, from the report of release-b1::

    setup/func/SS  +0.010354 ns  nic_time_register.nic_time_q[3]$_DFF_P_/QN to
                                 initialization.core_ready$_SDFFE_PP0P_/D
    hold/func/FF   +0.012649 ns  s_axi_wdata[8] to registers.w_data[8]$_DFFE_PP_/D
    drop/VDD       1.9081 %, 13.4 mV at filter[2].filter_unit.g_bank[0].u_bank.memory
    drop/VSS       1.8717 %, 13.1 mV at bitmap0.u_bitmap.memory
    frozen         base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes;
                   layer/V7, layer/M8, layer/V8, layer/M9: 0 changes
    figures        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 32
    SIGNOFF PASS pte-b1: 31 passed; not applicable: antenna, levels, faults

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B0
     - B1
   * - Equivalence of the final netlist to its RTL
     - proved (exit 0)
     - proved (exit 0)
     - proved against the patched RTL (exit 0)
   * - Scan shift through all 16 chains
     - passed, 1,603 bits, 0 wrong
     - passed, 1,603 bits, 0 wrong
     - passed, 1,603 bits, 0 wrong
   * - Four-state control outputs (RTL)
     - passed
     - the same RTL
     - passed on the patched RTL, run by hand after the release runs
   * - Targets: SLVT, clock window, utilization
     - 5.9%; every sink within 49.0 ps; 51.8% at the floorplan
     - 5.9%; within 47.1 ps
     - 5.9%; within 47.1 ps
   * - Views read back (``views-check``, ``-b0``, ``-b1``)
     - passed
     - passed
     - passed

The fault targets ran on the A0 layout of signoff-7, which this build equals: each own check
failed on its bad input (``equivalence-fault`` NOT-EQUIVALENT at ``s_axi_awready``,
``scan-shift-faults`` 64 of 1,603 bits wrong on swapped chains and a cut chain failing,
``four-state-fault``, ``targets-fault`` with an SLVT cap of 5%, ``cell-classes-fault`` and
``views-check-faults``). They are run by hand and not inside ``make signoff``. CI (``.ci/run``
with an empty home folder) passed on commit a32616e, 5 of 5 steps.

Built files
===========

GDS, netlists and SPEF are built by ``make views``, ``views-b0`` and ``views-b1`` and not
committed. Their SHA-256 sums (``pte.sha256``) follow. The GDS carries the time at which it was
written, so its sum belongs to this build alone.

A0::

    603892852348f42e3db518028064f0ec83c96f48ed200dd37a0e20ba462ba085  pte.gds
    72f79e23ce11e3961ba73603b3d18cd12d3dd4ca7876939b15507e40b5b3b381  pte.v
    125e56d76c2c5a9db2f9765df07d718729ba1db53da64f1377433b7b203f1ef8  pte_ss.spef
    5af189c03d364ed45c4b4ddb320ed26d985aaaffe64b819d1db0c1c54c14bd19  pte_tt.spef
    bafa5c13f40d3ba9b7f3c2511c81b2663f9fd0852accbfa14951226ccb51618e  pte_ff.spef

B0::

    ae13c4bab3be031fe0f20746a312f5a008de1ccac3f8e81bba969ed5e6f38e59  pte.gds
    c96cd42f52050b0f61acdb494727959c4e783d64e0424027c1d692fbfa422c24  pte.v
    e412d6fa0ecc89a9f29de4aa03f48cb23c5db96001b9c1131cb96b5df7e25042  pte_ss.spef
    6a5729170228644f53345aa7a18118b7c7bb97130faffa8fdf1cee29033dacc1  pte_tt.spef
    e88686524faf4fe4eff337f85365b303edbdb09787b05f34d505fb79494a50d9  pte_ff.spef

B1::

    9ee6869c9da0a9cee43720b2454fc315c1378db9b937f0b73626ad49e32ab4ee  pte.gds
    4ffb0704098533745f14fe0d2442e1fde2fb62b5ee8f47c2b5914b36a5dafe80  pte.v
    0a44081125dc29674978104a63d74484edbfc3a930b81295e54ba8903265fbf7  pte_ss.spef
    3bf4d33d133c80cefd003d58f0354c74fe10f2f9333a5afee81683d8454b34d6  pte_tt.spef
    82fb2de6ddae4b8b5406b27b950151ccb05ec2ca5974255832722fb8d6e5d18a  pte_ff.spef

What stays open
===============

- Three mutants survive, each argued in the design review: the core bridge's ``record_owed``
  stuck (by argument and not by proof), an idle record bank read and a counter clock gate left
  open.
- B1's ECO changes wires on every signal layer from V1 to M7. The upper layers change where the
  touched nets already ran there, and only V7, M8, V8 and M9 are held unchanged.
- The four-state run on B1's patched RTL was run by hand after the release runs (it passed),
  with the command that ``make own-checks-b1`` runs from the next commit on.
- SRAM paths and power rest on the macros' typical-only views with a 10% derate, so they are
  estimates.

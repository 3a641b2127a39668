===================================
b0-eco: B0 at 943 ps by timing ECO
===================================

B0 runs the core clock at 943 ps (1.06 GHz) and ``axi_clk`` at 1,886 ps. It is made from the
routed A0 database by ECO rounds alone, with the RTL, floorplan, macros, grid, clock tree and scan
chains of A0. ``make b0`` runs the rounds from A0's final database and leaves the B0 database,
DEF, netlist, SPEF and GDS in ``build/b0``. Sign-off runs it as ``pte-b0``
(``signoff run signoff/pte.toml -D variant=b0``).

The constraints are A0's, with ``CLK_PERIOD`` set to 943 by the mode. The setup uncertainty of
``clk`` stays at A0's absolute 29.4 ps, hold at 8 ps, and the port budgets follow the period:
returns 424.4 ps, descriptor and bitmap outputs 377.2 ps, NIC time 471.5 ps and AXI 943 ps.

How the rounds are judged
=========================

Each database is extracted in OpenROAD from its DEF with the platform's cut resistances, and
timed one corner a session in functional mode, with the tree built and the scan enable held low.
On A0 that SPEF equals sign-off's after its header. The router's own extraction, which the flow's
final report writes, read 9% more capacitance on the first A0 build, and put setup 6 ps worse and
FF hold 4 ps better than sign-off, so the rounds never start from it. Each failing end is counted
once, in the group of its worst path.

.. list-table:: Report against sign-off's slack check, same layout and SPEF
   :header-rows: 1

   * - Layout
     - Setup SS, report / sign-off
     - Hold FF, report / sign-off
   * - first A0 build
     - +16.3 / +16.2 ps
     - +1.2 / +0.5 ps
   * - A0 of signoff-5
     - +9.15 / +9.12 ps
     - +10.17 / +10.21 ps

eco-0: A0 at 943 ps
===================

The start is A0 as signed off in signoff-5 (49,720 cells and 18 macros), read at 943 ps. Nothing
fails. The thinnest setup paths run from the record banks' read data into the filters' write
image, and the thinnest hold paths from the AXI side's entropy data registers into the entropy
banks.

.. list-table:: Slack by path group on extracted wires (ps)
   :header-rows: 1

   * - Group
     - Setup SS, WNS
     - Hold SS, WNS
     - Hold FF, WNS
   * - register to register, clk
     - +14.6
     - +30.1
     - +13.5
   * - register to register, axi_clk
     - +1,026.5
     - +37.4
     - +14.7
   * - inputs
     - +20.5
     - +35.6
     - +11.4
   * - outputs
     - +110.2
     - +93.0
     - +36.2
   * - SRAM in
     - +15.5
     - +87.6
     - +11.7
   * - SRAM out
     - +9.2
     - none
     - none
   * - crossings between clk and axi_clk
     - +61.1
     - +60.4
     - +10.2

TNS is 0 and no end fails in any group at either corner. No end has its worst hold path from an
SRAM output, hence the two empty cells. SLVT is 7.6% of cells (3,772 of
49,702). The sign-off slack check on this layout (``so-eco0``) passed with setup +9.1 ps at SS and
hold +10.2 ps at FF, in both modes.

.. list-table:: The 20 worst setup ends at SS
   :header-rows: 1

   * - Slack (ps)
     - Group
     - Unit
     - End
   * - 9.2, 9.4
     - SRAM out
     - ``filter[0]``
     - ``write_image[13]``, ``write_image[45]`` from bank 0's ``rd_out[3]``
   * - 10.0, 11.8, 14.4, 15.3, 17.5, 17.5, 19.6
     - SRAM out
     - ``filter[1]``
     - ``write_image[12]``, ``[44]``, ``[13]``, ``[45]``, ``[10]``, ``[8]``, ``[42]`` from bank 1
   * - 14.6
     - register to register
     - ``match[3]``
     - ``check_rtt[4]`` from ``retire_pointer[3]``
   * - 15.5, 20.5
     - SRAM in
     - ``filter[0]``
     - bank 1 ``wd_in[17]``, bank 0 ``wd_in[48]`` from ``write_near``
   * - 15.8
     - SRAM out
     - ``filter[1]``
     - ``write_difference[10]`` from bank 1's ``rd_out[0]``
   * - 17.2, 17.3, 17.7, 18.3, 18.3, 18.5
     - SRAM out
     - ``filter[2]``
     - ``write_image[44]``, ``[13]``, ``[12]``, ``[45]``, ``[10]``, ``write_difference[2]`` from bank 0
   * - 20.5
     - SRAM in
     - ``filter[2]``
     - bank 0 ``wd_in[19]`` from ``write_near``

The worst hold ends at FF are ``entropy.gen_bank[0..3]`` ``wd_in[38]`` from
``registers.entropy_data1[6]`` (+10.2 to +11.3 ps), then ``scanner.event_entry[1]/SI`` from
``scan_in[11]`` (+11.4 ps) and the slot banks' write data from ``generator.slot_write_entry``
(+11.7 ps).

Round 1
=======

The round reads the parasitics of eco-0, keeps the clock network's nets, drivers and the macros
untouched, and repairs setup at SS to 10 ps and hold at FF to 10 ps, with no cones of logic
rebuilt, no register copied and no cell moved by the repair. Hold ends that already meet 10 ps
get no padding. Only new and resized cells are then legalized, with every other cell locked, and
only the nets on their pins are routed again.

Two ends were under the setup margin: ``filter[0].filter_unit.write_image[13]`` (+9.2 ps) and
``write_image[45]`` (+9.4 ps), both from record bank 0's ``rd_out[3]``. The repair changed one
cell on their common path, ``filter[0].filter_unit._1454_``, from AO221x1 LVT to SLVT. No hold end
was under 10 ps at FF, so no hold cell went in. Before detailed routing the round read setup
+10.0 ps at SS and hold +10.2 ps at FF, the same as after.

.. list-table:: B0 round by round
   :header-rows: 1

   * - Figure
     - eco-0 (A0)
     - Round 1, placed
     - Round 1, extracted
     - Sign-off ``so-b0-1``
   * - Setup WNS SS
     - +9.2 ps
     - +10.0 ps
     - +10.0 ps
     - +11.2 ps
   * - Setup TNS SS
     - 0
     - 0
     - 0
     - 0
   * - Hold WNS SS
     - +30.1 ps
     - +30.1 ps
     - +30.1 ps
     - +30.1 ps
   * - Hold WNS FF
     - +10.2 ps
     - +10.2 ps
     - +10.2 ps
     - +10.2 ps
   * - Cells added, moved, resized
     -
     - 0, 0, 1
     - 0, 0, 1
     - 0, 0, 1 (5 nets rerouted)
   * - SLVT share
     - 7.59%
     - 7.59%
     - 7.59%
     -

The one round meets 943 ps, so no second round was run. Over all rounds 0 of A0's 49,720 cells
were added or moved, against a bound of 4% (1,988).

Sign-off of the result
======================

``signoff run signoff/pte.toml -D variant=b0 --only slack,electrical,clocks,frozen`` on the B0
layout (``so-b0-1``) passed all four checks::

    PASS  frozen       6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.943 setup_slack_ns=0.011163 hold_slack_ns=0.010214

``--only lock,sdc`` on the same layout (``so-b0-cfg``) passed too: 21 of 21 constraint items,
with clk at 0.943 ns and axi_clk at 1.886 ns against the design file's targets.

The worst setup path is ``filter[1]`` bank 1's ``rd_out[13]`` to ``write_image[12]`` at +11.2 ps,
and the worst hold path ``registers.entropy_data1[6]`` to ``entropy.gen_bank[3]`` ``wd_in[38]`` at
+10.2 ps at FF in both modes. TT reads setup +159.6 ps and hold +20.0 ps. Clock skew is 17.9 ps,
port skew 7.3 ps against 47.2 ps, and clock-pin slew at TT 40.5 ps against 60. The frozen check
found no change in logic, ports, pins, pin order, outline or clock tree.

First pass and a trial at 900 ps
================================

The first pass ran on A0's build before the clock tree and grid were rebuilt for signoff-5.
There A0 read +16.3 ps of setup and +1.2 ps of FF hold at 943 ps, and round 1 put 15 hold
buffers on the entropy banks' write data, which brought FF hold to +10.7 ps. Against the rebuilt
A0 the frozen check then failed (9,943 logic and 12,528 clock tree changes), since the start had
changed, and that B0 was dropped. The same scripts then ran unchanged on the new A0.

Because the rebuilt A0 leaves the round little to do, we also ran it once with ``B0_PERIOD=900``
on the same A0 to see it act on a real miss. From -33.8 ps and -1,747 ps TNS (268 ends) at SS it
reached +11.2 ps extracted, with FF hold at +10.7 ps, in one round: 1,048 cells added, 1,566
resized (975 of them Vt swaps) and 347 moved by the round's own count (244 by sign-off's), 2.8%
of A0's cells, with SLVT at 11.2%. The detailed route ended clean, and sign-off's frozen check
passed on it. That layout is not B0.

Not checked
===========

- Only lock, sdc, slack, electrical, clocks and frozen were run on B0. Equivalence of the B0 netlist to the
  RTL (equiv, rtl), placement, routing, DRC, LVS, IR drop, power and the rest of the whole
  sign-off were not run.
- The project's own checks (scan shift, targets) were not run on B0. The SLVT share comes from the
  round's own count of standard cells.
- Both lists above apply to this run alone. The later whole sign-offs of the same B0 layout,
  b0-record and release-b0, ran every check named in them, and the own checks (equivalence, scan
  shift, targets) ran beside both (see the record of release 1.0).
- SRAM paths rest on typical-only macro views with the 10% derate, so their figures are
  estimates.

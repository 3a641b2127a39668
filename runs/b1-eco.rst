=====================================================
b1-eco: the loss rule's off value as a metal-only ECO
=====================================================

B1 is B0 with one functional change, review finding R-10: a loss_threshold of 0 turns the loss
rule of the health unit off (the specification, section *Health rules*). It is made on B0's
routed database by one ECO stage, ``flow/b1_eco.tcl``, which builds the new logic from the spare
gates that A0's placement holds and routes only the nets whose pins change. ``make b1`` runs it
and leaves the database, DEF, netlist, SPEF and GDS in ``build/b1/final``. Sign-off runs it as
``pte-b1`` (``signoff run signoff/pte.toml -D variant=b1``) at B0's clocks, constraints and
budgets, with the patched RTL and bench of ``eco/b1`` and the patched RTL's synthesis as
``files.synth``.

The change in the RTL
=====================

``eco/b1/rtl.patch`` changes one line of ``path_filter.sv``: the loss term of the clear request
becomes ``(cfg_loss_threshold != 8'd0) & (image_loss >= cfg_loss_threshold)``. Against B0, the
patched RTL changes the next state of two groups of registers in each of the four filters, the
health request (``health_valid``) and its credit count (``health_credits``), which both follow
the clear request. No register is added.

The patched bench runs the new checks inside ``test=health``, which goes on into
``loss_rule_off`` after the frozen health checks, so the number of bench runs stays at twelve.
The same patched run on B0's RTL fails at the first of them:

::

    FAIL  bench        0 of 1 items passed, 68 s
        fail run/test=health: BENCH FAIL cycle 45932 estimate_saturated: bitmap0 word 5 =
        ffffffffffffffdf: bit 5 (path 145) is 0, expected 1

A run of ``loss_rule_off`` alone on B0's RTL, with every error printed, also failed at the
second and third losses (path 145 cleared at streak -1 and -2 with the streak rule at 3) and on
``health_clears``. Both runs used a configuration outside the repository that pairs the frozen
RTL with the patched bench. On B1's patched RTL all twelve runs pass.

Where the new term joins
========================

The stage finds each filter's loss term by query: the last net in the fan-in of ``health_valid``
whose own fan-in holds all eight ``cfg_loss_threshold`` registers and none of the registers of
the streak rule, the good rule or the update's kind and valid. On B0 it is an AO21 output in the
channel between the filter's record banks, whose wire runs up to M5 and M7 to the request logic.

Three ways of joining were tried on the same B0 layout, and the third was kept.

.. list-table:: Slack at 943 ps of the worst changed path, SS, extracted wires (ps)
   :header-rows: 1
   :widths: 34 10 10 10 10 26

   * - Join
     - filter 0
     - filter 1
     - filter 2
     - filter 3
     - loss_threshold != 0
   * - none (B0)
     - +71.9
     - +72.2
     - +66.7
     - +36.9
     -
   * - AND2 on the term, its loads moved to the AND2 (first spare grid)
     - -21.3
     - +25.3
     - +40.4
     - +28.5
     - +80.4
   * - AND2 on one input of each product term of the term's driver
     - +4.5
     - -13.1
     - -8.7
     - -66.8
     - -65.5
   * - AND2 at the driver's output, driving the term's own wire (kept)
     - +64.6
     - +32.8
     - +49.2
     - +25.8
     - +25.8

- The first try moved the term's loads onto a spare AND2 and routed the term again. The nearest
  AND2 lay 47 to 68 um away, because the first spare grid kept 6 um from every macro and no island
  stood in the channels, and the term's long wire was routed again on M2 and M3. The grid now
  lets an island into the nearest free place within half a pitch, which puts islands into the
  filters' channels.
- The second try left the term's wire alone and gated the driver's inputs instead (one input of
  each product term, two AND2 a filter). An AND2 in series on the comparison costs about 70 ps,
  more than the 37 to 72 ps that the terms have at 943 ps, and a single NAND2 drove
  loss_threshold != 0 to eight gates over M2 and M3 with a slew of 407 ps.
- The kept way moves the driver's output onto a short new net into an AND2 beside it, and the
  AND2 drives the term's own wire, so the comparison gains one gate but loses the long wire's load.
  A spare BUFx4 drives loss_threshold != 0 to the four filters.

Spares and nets
===============

loss_threshold != 0 is built at the register block. Each threshold bit is taken from the
nearest net that carries it or its inverse and whose wire lies on M1 to M3 alone, where one
exists; bits 2 and 4 have none and are taken from nets that reach M4 and M5. Two inverted bits
go into a NAND2 and six true ones into three OR2, two NOR2 and a NAND2 join the four pairs, and
the BUFx4 drives the result.

.. list-table:: Spares used (12 of 518)
   :header-rows: 1
   :widths: 28 22 50

   * - Spare
     - Cell
     - Use
   * - ``spare_36_nand2x1_1``
     - NAND2x1
     - OR of the two inverted bits (3 and 5)
   * - ``spare_36_or2x2_0``, ``spare_06_or2x2_0``, ``spare_12_or2x2_0``
     - OR2x2
     - OR of the true bits in pairs (0 and 1, 2 and 4, 6 and 7)
   * - ``spare_36_nor2x1_0``, ``spare_36_nor2x1_1``
     - NOR2x1
     - the pairs two by two
   * - ``spare_36_nand2x1_0``
     - NAND2x1
     - loss_threshold != 0
   * - ``spare_36_bufx4_0``
     - BUFx4
     - drives it to the four filters
   * - ``spare_01_and2x2_1``, ``spare_02_and2x2_0``, ``spare_03_and2x2_1``, ``spare_03_and2x2_0``
     - AND2x2
     - the loss term of filters 0, 1, 2 and 3

Thirty nets changed pins: twelve new ones, the four loss terms (new driver), the six threshold
taps (one new load each), and the tie nets of the six islands whose spares were taken. The new
and cut nets were routed on M2 and M3; the others kept their wires and gained a branch. Every
other net was kept from the router, which still moved short pieces of two neighbours
(``clknet_leaf_0_axi_clk`` and ``filter[0].filter_unit._0485_``) to make way. The router ended
with 0 violations.

Slack of every changed path
===========================

Slack through each changed net at 943 ps, from OpenROAD's extraction of each layout, setup at SS
and hold at FF (``make b1``: ``b1_paths_before.rpt`` on B0, ``b1_paths_after.rpt`` on B1). The
threshold taps are timed as axi_clk paths and their readback.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Net
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - loss term, filter 0 (``_1063_``)
     - +71.9
     - +64.6
     - +88.0
     - +92.8
   * - loss term, filter 1 (``_1092_``)
     - +72.2
     - +32.8
     - +87.8
     - +103.4
   * - loss term, filter 2 (``_1086_``)
     - +66.7
     - +49.2
     - +101.2
     - +105.6
   * - loss term, filter 3 (``_0450_``)
     - +36.9
     - +25.8
     - +124.3
     - +127.4
   * - comparison into each AND2 (``eco_b1_loss_compare_0`` to ``_3``)
     - new
     - +64.6, +36.2, +52.2, +27.6
     - new
     - +92.8, +103.4, +105.6, +127.4
   * - loss_threshold != 0 (``eco_b1_loss_rule_on``)
     - new
     - +25.8
     - new
     - +152.1
   * - threshold pairs and halves
     - new
     - +25.8 to +202.2
     - new
     - +152.1 to +218.3
   * - threshold taps (``_0036_``, ``_0038_``, ``net782``, ``net786``, ``net796``,
       ``registers._0142_``, ``_0182_``, ``_0187_``)
     - +1,316 to +1,496
     - +1,277 to +1,470
     - +24.2 to +87.4
     - +33.6 to +107.1

Layers
======

``flow/layer_changes.py`` compares B0's and B1's GDS layer by layer (XOR of the flattened
shapes):

::

    layer  shapes before  shapes after  differing area (um2)  verdict
    M1           1129707       1129719                0.0000  unchanged
    V1           2823877       2823889                0.0337  changed
    M2            757510        757739                3.3257  changed
    V2            276842        276982                0.0726  changed
    M3            556707        556922                3.7945  changed
    V3            119800        119802                0.0069  changed
    M4            244061        244074                0.2308  changed
    V4             88595         88601                0.0069  changed
    M5            123995        124009                0.7764  changed
    V5             20638         20640                0.0031  changed
    M6             39970         39976                0.1510  changed
    V6             17266         17268                0.0041  changed
    M7             14218         14221                0.7697  changed
    V7            322931        322931                0.0000  unchanged
    M8              2303          2303                0.0000  unchanged
    V8            273105        273105                0.0000  unchanged
    M9               477           477                0.0000  unchanged

Most of the new metal is on M2 and M3. M4 to M7 change where the touched nets already ran
there: the via stacks of the four loss terms at their old drivers, which the router rebuilt
toward the AND2 (on filter 1 with a new piece of M6 and M7), and the branches to the taps of
bits 2 and 4, whose nets reach M4 and M5. The sign-off's frozen check counts the new vias onto
cell pins under M1, so [frozen] locks V7, M8, V8 and M9, the layers that stand exactly as in B0.

Not checked here
================

- The figures above come from OpenROAD's extraction and ``make b1``'s reports. The whole
  sign-off of the same layout (run signoff-7) gave SIGNOFF PASS for pte-b1: setup +10.4 ps at SS
  with TNS 0 (worst path from ``nic_time`` to the core's ready flag, as in B0), hold +12.6 ps at
  FF, drop 1.91% on VDD and 1.87% on VSS at 120.2 mW, 0 cells added, removed, resized or moved,
  32 nets rerouted (the 30 above and the two neighbours), and V7, M8, V8 and M9 unchanged. The own
  checks passed on it: equivalence to the patched RTL, scan shift through all 16 chains and the
  targets.
- Only one order of spare choice was run: the nearest free spare of each kind to its aim.

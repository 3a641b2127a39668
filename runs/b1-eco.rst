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

Held wires (run b1-eco-4)
=========================

Review finding R-13 (``doc/design_review.rst``) costs the released B1 by its masks: it changes
13 of the 17 layers for 12 spare gates, because the router rebuilt the loss terms' via stacks up
to M7, moved pieces of two nets outside the change and branched the taps of threshold bits 2 and
4 from M4 and M5. We made one more try that keeps every existing wire, and built it beside the
released stage as ``make b1-held`` (``flow/b1_held_eco.tcl``, ``b1_held_route.tcl`` and
``b1_held_finish.tcl``, into ``build/b1-held/final``).

- The threshold bits are taken at their registers' output nets (``_0033_`` to ``_0040_``, QN),
  so four NAND2 form the pairs, two NOR2 and a NAND2 the OR of all eight, and the BUFx4 drives
  loss_threshold != 0 as before. Twelve spares are used, the same count as the released B1.
- Each loss term loses only the via onto its old driver's pin and the short M2 piece behind it.
  The AND2 joins the rest of the term's wire on M2 where that piece ended.
- The route runs in a session of its own on the edited DEF. Every wire is copied as special
  wiring and detached for the route (51,894 nets held), so the router can neither move nor
  rebuild it. The threshold nets are routed only from the register pin to the spare, and each
  term only from its AND2 to a pin laid at the join. New wire is held to M2 to M4. Afterwards the
  held wires come back and the new pieces are added to them.
- The router's report inside that session counts 53 violations where held wires meet the pins
  that were taken off the joined nets for the route. These go once the pins are back: the
  router's check of the whole finished layout found none, and no open, dead end or loose joint.

It did what it was meant to. The sign-off's frozen check, run with all 17 layers listed (runs
signoff-r13-layers on this layout and signoff-r13-layers-released on the released B1, with a
copy of ``signoff/b1.toml`` that lists every layer and is not committed), gives 7 changed
layers against 13:

::

    FAIL  frozen       16 of 23 items passed, 118 s
        fail layer/M1: 30 changes: _0033_ (VIA12 new at 45.009 74.061), ...
        fail layer/V3: 19 changes: _0033_ (VIA34 new at 45.693 73.884), ...
        fail layer/M4: 19 changes: _0033_ (VIA34 new at 45.693 73.884), ...

V4 to M9 stand exactly as in B0. ``flow/layer_changes.py`` on the two GDS files agrees, except
that it finds M1 unchanged, because the new vias land inside the cells' pins.

Why it fails
------------

The sign-off run signoff-r13 misses setup at SS by 0.04 ps on one endpoint of filter 3:

::

    FAIL  slack        35 of 36 items passed, 439 s
        fail setup/func/SS: -3.7e-05 ns (at least 0), registers.cfg_loss_threshold[3]$_DFFE_PP_/QN
        to filter[3].filter_unit.health_credits[2]$_SDFF_PP1_/D; 1 of 27470 endpoints miss

The join at the old driver fixes where the AND2's output must go. Filter 3's nearest free AND2
(``spare_03_and2x2_0``) stands 14.5 um from the old driver. Filter 2 took the other AND2 of that
island, which stands 0.2 um farther from filter 3's join, so the order of choice did not cost
filter 3 its gate (run b1-eco-5 below). Its output wire therefore runs back to the old driver before it reaches the
term's own wire, and the AND2 drives both. On the worst path the AO21 drove 9.8 fF in 65.0 ps on
B0. Now it drives 2.5 fF in 30.2 ps, and the AND2 drives 11.8 fF in 53.6 ps, 18.8 ps more for
the pair. In the released B1 the router rebuilt the term from the AND2, which is what cost it
the upper layers, and the same path kept +25.8 ps. Filter 1 (AND2 13.9 um away) is left with
+0.3 ps, and filter 2, whose AND2 stands 3.4 um from its driver, with +20.3 ps. The loss follows
from where the spares stand. Run b1-eco-5 below chose the gates in another way.

Slack of the changed paths at 943 ps from OpenROAD's extraction (``make b1-held``:
``b1_paths_before.rpt``, ``b1_paths_after.rpt``), setup at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Loss term
     - filter 0
     - filter 1
     - filter 2
     - filter 3
   * - B0
     - +71.9
     - +72.2
     - +66.7
     - +36.9
   * - released B1
     - +64.6
     - +32.8
     - +49.2
     - +25.8
   * - b1-eco-4
     - +28.2
     - +0.3
     - +20.3
     - -0.6

Gates chosen together (run b1-eco-5)
------------------------------------

Review finding R-14 asked for one more held-wire run with the spares assigned to the four terms
together, the tightest term first by its slack, any gate or pair of gates among the free spares
that forms the term serving. ``flow/b1_held_eco.tcl`` now does that after the loss rule's gates
are placed:

- It reads B0's extraction and the functional constraints, and ranks the terms by the setup
  slack through each at SS: filter 3 (36.9 ps), filter 2 (55.8 ps), filter 0 and filter 1
  (61.3 ps each).
- For each term in that order, every AND2, and every NAND2 with an INVx3 or INVx1 after it, of
  the three islands nearest the old driver that still hold such gates is a candidate (18 for
  filter 3, 67 in all). Each is wired in, timed on B0's extraction with the wires that it adds
  or changes estimated from placement, and taken out again; the term keeps the one with the most
  setup slack.
- The rest is as in b1-eco-4: the same join at the old driver, the same held-wire route on M2 to
  M4.

For filter 3 the candidates read, in ps of estimated slack:

::

    spare_03_and2x2_0                         12.5 um    +23.3   taken
    spare_03_and2x2_1                         12.5 um    +23.1
    spare_03_nand2x1_0 + spare_03_invx3_0     12.5 um    +12.0
    spare_03_nand2x1_0 + spare_03_invx1_0     12.5 um    -12.9
    spare_33_and2x2_0                         33.1 um     -2.9
    spare_02_and2x2_0                         47.1 um    -19.0

(the distance is the island's nearest gate to the old driver). Every term took the AND2 that
b1-eco-4 gave it: filter 3 ``spare_03_and2x2_0``, filter 2 ``spare_03_and2x2_1``, filter 0
``spare_01_and2x2_1``, filter 1 ``spare_02_and2x2_0``. The edited netlist differs from b1-eco-4's
only in the order in which nets list their pins, and the route gave the same slack on every
changed net (``b1_paths_after.rpt``: filter 0 +28.2, filter 1 +0.3, filter 2 +20.3, filter 3
-0.6 ps at 943 ps). The sign-off run signoff-r14 (``--only slack,frozen,electrical,clocks`` with
``b1_dir`` at ``build/b1-held/final``) gave the same miss:

::

    PASS  frozen       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -3.7e-05 ns (at least 0), registers.cfg_loss_threshold[3]$_DFFE_PP_/QN
        to filter[3].filter_unit.health_credits[2]$_SDFF_PP1_/D; 1 of 27470 endpoints miss

The cause is not the order. Filter 3's term is tightest by far and takes its gate first, and its
best gate is the AND2 that it had: a NAND2 with an INVx3 adds a stage, and the next island's
gates stand 20 um farther. The estimate gave that AND2 +23.3 ps against -0.6 ps after the route,
because it joins the AND2 to the term's sinks directly, while the held wire makes the AND2's
output run back to the old driver's place before it meets the term's wire, and the AND2 then
drives that detour and the whole held wire (11.8 fF). The failing path starts at threshold bit 3
and runs through the loss rule's OR and its BUFx4 across the die to filter 3. Only the join's
place (which the held wire fixes) or a gate standing at it would remove the detour. B1 stays as
released, and the whole sign-off of b1-eco-5 was not run, since its slack check failed.

Against the released B1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Released B1 (release-b1)
     - b1-eco-4 (signoff-r13)
   * - Setup at SS, 943 ps
     - +10.4 ps, TNS 0
     - -0.04 ps, TNS -0.04 ps (1 endpoint)
   * - Hold at FF
     - +12.6 ps
     - +12.6 ps
   * - Setup at TT and FF
     - +158.8 and +230.6 ps
     - +157.5 and +231.4 ps
   * - Layers changed (frozen check)
     - 13: M1 to M7
     - 7: M1, V1, M2, V2, M3, V3, M4
   * - Layers unchanged
     - 4: V7, M8, V8, M9
     - 10: V4 to M9
   * - Nets rerouted (frozen check)
     - 32, two of them neighbours outside the change
     - 30, none outside the change
   * - Spares used
     - 12
     - 12
   * - Router check, DRC, LVS
     - 0 violations, passed, passed
     - 0 violations, passed, passed

The other groups of signoff-r13 passed: placement, frozen (as configured, V7 to M9), equiv, lvs,
electrical, routing, clocks and drc. The project's own checks for B1 passed on this layout
(``make own-checks-b1`` with ``B1_DIR`` at ``build/b1-held/final``): the final netlist is
equivalent to the patched RTL, scan shift through all 16 chains passed, the four-state run passed
and the targets show no miss.

Because setup misses, B1 stays as released and ``make b1`` still builds it. We did not run a
whole sign-off of this layout. Of the sign-off's groups only those named above ran, so lock,
design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, macros, grid,
antenna, power, ir, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals,
faults and record did not run, and no hand-off views were written for it. The DRC deck ran on
106 of the die's 529 windows, which the check draws itself.

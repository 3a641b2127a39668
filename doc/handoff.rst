======================================
Path telemetry engine: hand-off views
======================================

The engine goes to chip integration as one hard block, in seven grades. Six have an L-shaped
outline: A0 with a 980 ps core clock, B0 with 943 ps, B1, which is B0 with the loss rule's off
value (a loss_threshold of 0 turns the loss rule off), B2, which is B1 with lane reads ahead of
the probe generator on a slot bank that they wait for (design review R-16), B3, which is B2 with
a slot-bank order that does not follow the path (design review R-18), a health unit that keeps up
with one update a cycle, one shift value per filter update and lane reads that keep up with one
return a cycle on any lane, at 943 ps in A0's outline with
A0's pins, and C0, which has B1's function at 869 ps (1.15 GHz) in A0's outline with A0's pins.
The seventh, pte-rect, has B1's function and clocks in a rectangle of 207.36 x 151.47 um, for a
slot with the scheduler against its east edge. Each
grade's views are made from its own final layout, A0's by ``make views``, B0's by ``make
views-b0``, B1's by ``make views-b1``, B2's by ``make views-b2``, B3's by ``make views-b3``,
pte-rect's by ``make views-rect`` and C0's by ``make views-c0``, into ``build/views/a0``,
``b0``, ``b1``, ``b2``, ``b3``, ``rect`` and ``c0``. The text views that a chip team reads are
committed under ``views/a0``, ``views/b0``, ``views/b1``, ``views/b2``, ``views/b3``,
``views/rect`` and ``views/c0``, and the sign-off compares them with the ones just built. After a
new layout, ``make views-update`` (``views-update-b0``, ``views-update-b1``, ``views-update-b2``,
``views-update-b3``, ``views-update-rect``, ``views-update-c0``) copies them there. The GDS, netlist and parasitics are built and not committed. ``pte.sha256``
beside them holds their SHA-256 sums, which the run record quotes.

Choosing a grade
================

The first choice is the outline. A0, B0, B1, B2, B3 and C0 share the L, whose notch holds the
scheduler, and pte-rect is a rectangle that the scheduler abuts on the east.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Item
     - A0, B0, B1, B2, B3, C0
     - pte-rect
   * - Outline
     - L in a 220.32 x 220.32 um box, notch of 110.16 um in the northeast corner
     - rectangle of 207.36 x 151.47 um
   * - Die area
     - 36,406 um2 (48,541 um2 box)
     - 31,409 um2
   * - Return lanes
     - west edge, y = 20 to 172 um
     - west edge, y = 8 to 144 um
   * - Descriptor
     - notch, vertical edge
     - east edge, y = 118.5 to 149 um
   * - Bitmap ports
     - notch, horizontal edge
     - east edge, y = 55 to 115 um
   * - AXI4-Lite, ``nic_time``, clocks, resets, scan
     - south edge
     - south edge
   * - Bumps, each net every 50 um
     - 14 VDD, 16 VSS
     - 12 VDD, 15 VSS
   * - Function and clocks
     - A0 980 ps; B0 943 ps; B1 943 ps with the loss rule's off value; B2 B1 with lanes ahead of
       the generator at 943 ps; B3 B2 with a bank order that does not follow the path at 943 ps;
       C0 B1's function at 869 ps
     - B1's function at 943 ps

A0, B0 and B1 have the same outline, pins, pin order, power straps, macros and clock tree, so
one floorplan of the chip takes any of them. Their three abstracts are the same below their
first line, and B1's scan chain list is B0's. pte-rect is a layout of its own: its cells, scan
chains and timing models differ from B1's, while its registers, ports and behaviour at the ports
are B1's, so software and the chip's logic take it as B1.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Grade
     - Core clock
     - Take it when
   * - A0
     - 980 ps
     - the chip runs the engine at 1.02 GHz
   * - B0
     - 943 ps
     - the chip runs it at 1.06 GHz and software never needs the health unit to clear paths on
       loss streaks alone
   * - B1
     - 943 ps
     - the chip runs it at 1.06 GHz and software needs the streak rule alone (loss_threshold = 0).
       Every other rule, register and reset value is B0's, so software written for B0 runs on B1
       unchanged as long as it never writes a loss_threshold of 0
   * - B2
     - 943 ps
     - the chip runs it at 1.06 GHz and its dead paths can fill two slot banks with outstanding
       probes (design review R-16): B2's lanes then go ahead of the generator and drop no return
       of a live path, at the cost of the generator's rate in that state (about 630 probes per
       1,000 cycles, against about 800 on B1). Registers, ports, reset values and every rule
       software sees are B1's; only the order on the slot banks differs (specification, section
       *Slot-bank order*)
   * - B3
     - 943 ps
     - the chip runs it at 1.06 GHz and a plane or spine of its fabric can fail while most
       probes still come back (design review R-18). A0 to B2 take slot banks in an order that
       follows the path's entropy index at full rate, so one dead plane of 16 fills one bank and
       the lanes drop returns of live paths, which the scanner then charges as losses. B3 spreads
       the dead probes over the four banks and keeps 1,000 probes per 1,000 cycles there, with
       round trips of 40 to 90 cycles over four timeouts; longer round trips and runs fill the
       pool in every grade, and the rate then falls to that of good returns and timeouts. B3
       also keeps up with one filter update a cycle at the reset HEALTH values, where the
       earlier grades' health unit backs up into the lanes once good streaks reach the
       threshold and drops returns, its lanes keep up with one return a cycle on lanes drawn at
       random with round trips up to the timeout, where the earlier grades' lanes wait behind the
       generator and can drop returns, and each filter update uses one value of FILTER.rtt_shift (specification, sections
       *Health rules*, *Slot-bank order*, *Throughput* and *Filter arithmetic*). While a slot
       bank is short of free slots, B3's generator gives way to lanes that fall behind, so its
       rates there hold only while the lanes have nothing to read in its banks, with a floor of
       one descriptor in 24 cycles (*Probe generation*). Registers, ports, reset values and every
       other rule software sees are B2's; the
       order in which slot numbers are given differs, and so do outcomes that B2 gets wrong
   * - C0
     - 869 ps
     - the chip runs the engine at 1.15 GHz in A0's slot. It behaves as B1, and its views
       replace A0's (or B0's, B1's) in the same floorplan with no change to the top level. It
       draws 125.6 mW at 1.15 GHz in the workload run at TT (111.3 mW in the macros), against
       A0's 117.6 mW at 1.02 GHz. C0 is signed off in release 1.4 (release-c0-1.4)
   * - pte-rect
     - 943 ps
     - the chip has a rectangular slot of at least 207.36 x 151.47 um beside the scheduler, with
       the scheduler's descriptor and bitmap ports on the slot's east edge. It behaves as B1

C0 is a layout of its own in A0's outline: its abstract equals A0's below the first line (size,
L outline, every pin's layer and place, supply straps; ``make lef-match``), while its cells,
scan chains and timing models are its own. A chip team swaps ``views/c0`` for ``views/a0`` and
reads the new timing models and SDC at 869 ps.

B1 changes only metal above the cells: the same cells stand in the same places, twelve spare
gates take the new logic, and 30 nets are wired again (``runs/b1-eco.rst``). Its timing models
differ from B0's by the new gates on the loss terms, which no port arc passes.

B2 is B1's layout with 50 new cells (eight registers and 42 gates) between the slot banks and
the generator, no cell of B1 moved, and new wire on M1 to M7 only (``runs/b2-eco.rst``). An
integrator swaps ``views/b1`` for ``views/b2`` in the same floorplan: the abstract equals B1's
below its first line (outline, pins, straps and obstructions), while the timing models, the SDC
and the scan chain list are B2's own and replace B1's: the models are written from B2's layout
(cell area 7.0 um2 larger, and some arcs change with the new loads), and the chain list has eight
new flops, one each in chains 7, 8 and 10 to 15, which now hold 853 flops. A chip's scan patterns
must be made again from B2's chain list.

B3 is a layout of its own in A0's outline, as C0 is: its abstract equals A0's below the first
line (``make lef-match LEF_MATCH_GRADE=b3``), while its cells, scan chains, timing models and SDC
are its own. Unlike the other grades' models, B3's carry setup and hold arcs for ``scan_enable``,
and its shift-mode SDC leaves ``scan_enable`` free with 50% of the 10 ns shift cycle as its
budget instead of holding it at 1. An integrator swaps ``views/b3`` for ``views/a0`` (or B0's,
B1's, B2's) in the same floorplan and reads the new models, SDC and chain list. A chip's scan
patterns must be made again from B3's chain list.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - File
     - Contents
     - Kept
   * - ``pte.lef``
     - Abstract: outline, 684 signal pins, the VDD and VSS straps as pins, obstructions
     - committed
   * - ``pte_ss.lib``, ``pte_tt.lib``, ``pte_ff.lib``
     - Timing model of the block at each corner, in functional mode
     - committed
   * - ``pte_func.sdc``, ``pte_shift.sdc``
     - Constraints of each mode, as the timer reads them on the final layout
     - committed
   * - ``pte_scan_chains.txt``
     - The scan chains and every flop of each in shift order
     - committed
   * - ``pte.gds``
     - Final layout
     - built
   * - ``pte.v``
     - Final netlist, without fill, tap and decap cells
     - built
   * - ``pte_ss.spef``, ``pte_tt.spef``, ``pte_ff.spef``
     - Parasitics of the final layout, extracted in each corner's session
     - built

Every committed view says in its first line which make target wrote it. The views are the same
byte for byte when they are built again from the same layout, in any folder.

Which layout made them:

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Grade
     - Layout (run in ``runs/``)
     - Views
     - Checked by
   * - A0
     - signoff-7 (commit 36d5e5f), built again for release-a0-1.1 (commit 793bc26),
       release-a0-1.2 (commit fcf47ec) and release-a0-1.3 (commit bfeb440)
     - ``make views`` on that layout; the sign-off's ``rebuilt`` check passed in every run
     - ``make views-check``
   * - B0
     - signoff-7, release-b0-1.1, release-b0-1.2 and release-b0-1.3 (``make b0`` on that A0
       layout)
     - ``make views-b0`` on that layout; ``rebuilt`` passed in every run
     - ``make views-check-b0``
   * - B1
     - signoff-7, release-b1, release-b1-1.2 and release-b1-1.3 (``make b1`` on that B0 layout)
     - ``make views-b1`` on that layout; ``rebuilt`` passed in every run
     - ``make views-check-b1``
   * - B2
     - signoff-b2-1 (``make b2`` on B1's layout, commit d57fc49), built again for
       release-b2-1.5 (commit 24a8ddc)
     - ``make views-b2`` on that layout; ``rebuilt`` passed in both runs
     - ``make views-check-b2``
   * - B3
     - b3-pool (``make b3``, A0's flow on B3's patched RTL, commit 2abec15), built again for
       release-b3-1.9 (commit 596d051)
     - ``make views-b3`` on that layout; ``rebuilt`` passed
     - ``make views-check-b3``, ``make lef-match LEF_MATCH_GRADE=b3``
   * - pte-rect
     - rect-1 (``make rect``, commit f745e97's scripts), built again for signoff-rect,
       release-rect-1.2 and release-rect-1.3
     - ``make views-rect`` on that layout; ``rebuilt`` passed in every run
     - ``make views-check-rect``
   * - C0
     - c0-1 (``make c0``, commit 51a44e3's scripts), built again for signoff-c0 and
       release-c0-1.3
     - ``make views-c0`` on that layout; ``rebuilt`` passed in both runs
     - ``make views-check-c0``, ``make lef-match``

Abstract
--------

``SIZE`` is the bounding box, 220.32 x 220.32 um, because the kit's technology LEF defines no
OVERLAP layer. The L is given by the obstructions instead: M1 to M7 are obstructed over the L
(a polygon with corners at (0, 0), (0, 220.32), (110.16, 220.32), (110.16, 110.16),
(220.32, 110.16) and (220.32, 0) um), and no layer is obstructed in the notch. The signal pins
are on M4 (358, west edge and the notch's vertical edge) and M5 (326, south edge and the notch's
horizontal edge). VDD and VSS are pins with ``USE POWER`` and ``USE GROUND`` whose shapes are
the block's 2 um straps: 17 (VDD) and 18 (VSS) on M8, and 9 of each on M9. M8 and M9 hold
nothing else.

pte-rect's ``SIZE`` is its outline, 207.36 x 151.47 um, and M1 to M7 are obstructed over all of
it. Its signal pins are on M4 (503, west and east edges) and M5 (181, south edge), and its supply
pins are 23 (VDD) and 24 (VSS) straps on M8 and 8 (VDD) and 9 (VSS) on M9. The last VSS strap on
M9, at x = 205.08 um, ends 0.28 um inside the east edge, so no supply shape reaches the
scheduler.

The layout tool's own abstract obstructs every layer over the whole bounding box, the notch
included, and gives the supply pins only their M9 straps. ``flow/views.py`` writes the
obstructions and the supply pins again from the layout database.

Timing models
-------------

Each corner is written in a session of its own with that corner's libraries alone, because
several corners loaded together mix their clock-to-output times. The models come from the
functional constraints without the ports' driving cell, which would otherwise be counted into
every arc.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Corner
     - Conditions
     - Cell libraries
   * - SS
     - 0.63 V, 100 C
     - the kit's SS NLDM libraries of LVT, RVT and SLVT
   * - TT
     - 0.70 V, 25 C
     - the kit's TT NLDM libraries of LVT, RVT and SLVT
   * - FF
     - 0.77 V, 0 C
     - the kit's FF NLDM libraries of LVT, RVT and SLVT

The SRAM macros have typical Liberty views only, which every corner loads. At SS and FF their
delays are therefore the typical ones with the 10% derate of our constraints, and every figure
that rests on an SRAM path is an estimate. Every port is registered next to its pin, so the port
arcs of the models pass through no macro, but the minimum period, which covers the internal
paths, can rest on one.

The input setup and hold tables carry the derates of the functional SDC (5% on cells and nets,
10% on the SRAMs). An SS model written without the derates differed from ours in those tables,
the pulse widths and the minimum period only, so the clock-to-output arcs and the clock tree
delays (``max_clock_tree_path``, ``min_clock_tree_path``) carry no derate.

Constraints
-----------

``pte_func.sdc`` and ``pte_shift.sdc`` are written by the timer from ``constraints/func.sdc`` and
``constraints/shift.sdc`` as read on the final layout at SS, with the clocks propagated. Our port
budgets count from the mean clock arrival at the registers, which the written file states as a
``-reference_pin`` on a register's clock pin, so the file needs no script of ours. B0's
functional SDC has the 943 ps period and its budgets.

Scan chains
-----------

``pte_scan_chains.txt`` has a ``chain`` line for each of the 16 chains (scan input, scan output,
number of flops, and 1 where ``scan_out`` carries the complement of the data shifted in), then a
``flop`` line for each flop with its chain, its position counted from ``scan_in``, its instance
name as in the netlist and its cell. The chains are traced through the final layout by
``checks/scan_chains.tcl``.

Parasitics
----------

ASAP7 has one set of extraction rules. Each corner's session extracts the layout for its own
model, and the three SPEF files of A0 differ in 159 to 372 of 2.4 million lines, in the last
digits of a value or the splitting of a net.

Checks
======

``make views-check`` (``views-check-b0``, ``views-check-b1``) reads the views back with the open
tools:

- OpenROAD reads ``pte.lef``: one pin for every port of the netlist with its direction, signal
  pins on M1 to M7, VDD and VSS with ``USE POWER`` and ``USE GROUND`` on M8 and M9, no shape
  outside the final DEF's outline, and M1 to M7 obstructed over all of it.
- OpenSTA reads each model: one pin for every port with its direction, and the worst
  clock-to-output, which must fall from SS to TT to FF.
- OpenSTA reads each SDC on the netlist, and a name that matches nothing fails.

``make views-check-faults`` sees the check fail on a pin taken out of the abstract, on the layout
tool's own abstract, on a pin taken out of the SS model, on the SS model standing in for FF, and
on a register pin renamed in the functional SDC.

On the A0 layout of the table above, the check gave 684 pins for 684 ports in the abstract and
in each model, and a worst clock-to-output of 715.9 ps at SS, 492.4 ps at TT and 366.4 ps at FF.
Release 1.0's A0 read 636.2, 448.2 and 340.5 ps. The check gives the worst arc without its port.
The sign-off times every output against its budget, and the worst had 132.9 ps to spare at SS
(``scan_out[12]``).

On pte-rect's layout of rect-1 the check gave 684 pins for 684 ports in the abstract and in each
model, and a worst clock-to-output of 684.5 ps at SS, 470.7 ps at TT and 348.7 ps at FF.

Integration rules
=================

The chip provides what *Path telemetry engine: integration notes* asks for. In short:

- Clocks (section *Clocks*). ``axi_clk`` runs at half the frequency of ``clk`` with its rising
  edges on every other rising edge of ``clk``, and the two ports are at most 10 ps apart at
  every corner. Both clocks run while either reset is asserted. In scan shift both ports carry
  the 100 MHz shift clock.
- Resets (section *Resets*). ``rst_n`` and ``axi_rst_n`` are active low and asynchronous, each
  held for at least 4 cycles of its own clock. No order is needed between them.
- Ports (sections *Outline and pins* and *Port budgets*). Each interface keeps to its budget in
  *Path telemetry engine: specification*, section *Port budgets*. The scheduler abuts both edges
  of the notch, or pte-rect's east edge, and the chip routes no wire across the block.
- Power (section *Power*). The M9 straps are the supply pins, fed at bumps 50 um apart for each
  net at the positions given there. The block's own static drop is held to 3% of the supply, and
  the chip's drop up to the bumps comes out of the chip's share.
- Scan (section *Scan*). ``scan_enable`` is 0 in functional mode.

Open items
==========

A0, B0, B1, B2, pte-rect and C0 pass their release runs of release 1.6 and the project's own
checks (``runs/release-1.6.rst``, one ``make signoff SIGNOFF_FLAGS=--release`` of commit
1c0e578), and were not signed off again since. B3 was laid out again from its mended RTL and
passes its own release run of release 1.9 (release-b3-1.9, ``runs/release-1.9.rst``) and its own
checks. What the views leave as estimates is said above.
Design review R-16 is fixed in B2 and B3 and stays an erratum of A0, B0, B1, pte-rect and C0:
when the outstanding probes of dead paths fill two of the four slot banks, their receive lanes
can wait behind the probe generator and drop returns of live paths, which are then charged as
losses, so the health unit can clear a live path. Design review R-18 is fixed in B3 and stays an
erratum of A0, B0, B1, B2, pte-rect and C0: their bank order follows the path's entropy index at
full rate, so one dead plane of 16 fills one slot bank, and lanes can then drop returns of live
paths. A chip whose fabric can lose a plane or spine takes B3. The health unit of A0
to B2, pte-rect and C0 takes a cycle for every request, so at one return a cycle with spread
round trips their lanes drop returns of live paths once good streaks reach the restore
threshold, a filter update that meets a FILTER write can mix two values of ``rtt_shift``, and
their lanes wait for slot banks behind the generator, so that returns that crowd one lane can be
dropped at one return a cycle: all three are errata of those grades, mended in B3. Only B3's sign-off times ``scan_enable``, and only B3's timing
models carry its arcs.
The power rules of the specification (record banks enabled only for work that a user takes, and
counter clock gates opened only when the counter changes) hold on every grade's netlists in the
project's own runs. One surviving mutant, a reset corner of the core bridge, is argued not to
show at the block's ports. B1's metal-only ECO still changes wires on M1 to M7
(``runs/b1-eco.rst``).

What the chip team checks
=========================

- With the L, its placer must accept the scheduler inside our bounding box. The notch is free on
  every layer, but a tool that reads ``SIZE`` alone sees an overlap, so the chip gives it the L
  above (an OVERLAP layer in its technology LEF, or a placement that it checks by hand).
  pte-rect's ``SIZE`` is its whole outline and needs none of this.
- The scheduler's pins line up with ours on the notch's edges, where ours stand 0.096 um back
  from the edge, or on pte-rect's east edge, where ours end at the edge.
- Nothing of the chip is routed over the block. The abstract obstructs M1 to M7 only, and M8 and
  M9 carry our straps, so the chip keeps its own routing off those layers above the block.
- The models carry no derate on clock-to-output and clock tree delays, so the chip applies its own
  on-chip variation to the block's arcs. Each corner's model is used alone, and the chip's own
  drivers of our inputs are counted at the top.
- Hold at our interfaces is checked at FF, with our clock tree delays from the models and the
  port skew of at most 10 ps between ``clk`` and ``axi_clk``.
- Flat timing, where the chip runs it, uses ``pte.v``, the SPEF of the same corner and our SDC of
  the mode, with the same cell libraries as the models.
- The static drop from the bumps down to our straps stays within the chip's share.

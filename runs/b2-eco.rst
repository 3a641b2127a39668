=====================================================================
b2-eco: lane reads ahead of the generator, as a functional ECO of B1
=====================================================================

B2 is B1 with the fix of design review R-16: a slot bank that a lane asked for while it was
busy is held from the generator in the next cycle, while at most two slot banks have free slots
and for 16 cycles after (the specification, section *Slot-bank order*). It is made on B1's
routed database by one ECO stage, ``flow/b2_eco.tcl``, which adds new cells in free sites beside
the nets that they join, moves no cell of B1, and routes only the nets whose pins change.
``make b2`` runs it and leaves the database, DEF, netlist, SPEF and GDS in ``build/b2/final``.
Sign-off runs it as ``pte-b2`` (``signoff run signoff/pte.toml -D variant=b2``) at B1's clocks,
constraints and budgets, with the patched RTL and bench of ``eco/b2`` applied after ``eco/b1``'s
and the patched RTL's synthesis as ``files.synth``.

The change in the RTL
=====================

``eco/b2/rtl.patch`` changes three files. The free list keeps a four-bit count that is loaded
with 15 while at most two banks show free slots in its group search (``group_any``) and counts
down to zero after, gives ``hold_enable`` to the slot table, and offers bank *b* only with
``candidate_valid[b] & ~bank_busy[b] & ~lane_hold[b]``. The slot table sets ``lane_hold[b]``
when ``hold_enable`` is high, a lane asks for bank *b*, and the bank is written or read by the
urgent scanner in that cycle. A lane refused by the generator's own read needs no hold, because
that bank has no free slot ready in the next cycle, so the offer is the same either way. An
assertion, ``lane_wait_bounded``, fails a lane read that waits 16 cycles while holds are made.
The synthesis of the patched RTL has 41,456 cells against B1's 40,947 and eight registers more
(``slots.lane_hold[0..3]``, ``free_list.hold_count[0..3]``).

The first specification held a bank after any refusal, which needs ``lanes_open`` or
``|lane_owner``. Neither exists as a net in B1, and the taps nearest to them lie on B1's
critical lane grant path (review finding B2-5, below), so the rule reads the busy nets instead.
The review read the first rule; the bounds of the specification hold for both (*Slot-bank
order*).

Taps
====

``flow/b2_taps.py`` finds the nets of B1's final netlist that carry the RTL's signals, by
simulation of B1's netlist and of a Yosys synthesis of B1's patched RTL on 65,536 random states
of every register, macro output and port (seed 2026), after pairing all 13,053 registers by
name and checking that all 14,670 register inputs, macro inputs and outputs agree. A match is a
net equal to the signal, or to its complement, in every pattern. It is a simulation result, not
a proof; the equivalence proofs on the final netlist check the outcome.

.. list-table:: Taps (bank 0 to 3)
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Net in B1, and how the ECO takes it
   * - ``|lane_hit[b]``
     - ``_4491_``, ``_4629_``, ``slots.gen_bank[3].u_sram._005_`` (complements, through a BUFx2 at
       the driver); bank 2 ``_4675_`` (true, through an INVx1 at the driver)
   * - ``generator_bank_busy[b]``
     - ``_4493_``, ``_4627_``, ``_4676_`` (complements, BUFx2); bank 3
       ``slots.gen_bank[3].u_sram._003_`` (true, INVx1)
   * - ``candidate_valid[b]`` into the offer
     - pin A of OR2 ``_6410_``, pin C of AND3 ``_6407_``, pin B of OR2 ``_6397_``, pin C of AND3
       ``_6402_``
   * - ``~reset``
     - ``net3641``, the reset buffer nearest to the slot table

Where the hold joins
====================

The hold goes into each bank's offer on the pin that takes ``candidate_valid``: an AND2 of that
pin's net and the hold's QN where the pin takes the true value (banks 1 and 3), and a NAND2 of
``candidate_valid`` and the hold's QN where it takes the complement (banks 0 and 2). The busy
side of the offer keeps 21.1 ps in B1 through the urgent scanner, and the ``candidate_valid``
side 38.5 ps and more (paths through the offer nets, before the change).

The first ECO took the lane request and grant nets straight to gates placed at the middle of
their pins. The new loads and wires took B1's lane grant path (``match[0].lane_unit.reserved[2]``)
from +43.4 to +1.3 ps at SS, with 14 ps lost on ``rebuffer4324`` and 15 ps on ``_7194_``. Taking
each tap through one small cell at its driver and dropping the grant taps gave back the margin:

.. list-table:: Slack through the tapped nets, SS, OpenROAD's extraction (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Net
     - B1
     - first ECO
     - B2
   * - ``_4675_`` (lane request, bank 2)
     - +43.4
     - +1.3
     - +39.4
   * - ``_4491_`` (lane request, bank 0)
     - +40.6
     - not tapped
     - +38.7
   * - ``_4629_`` (lane request, bank 1)
     - +78.8
     - +16.3
     - +74.1
   * - ``_4676_`` (busy, bank 2)
     - +195.5
     - not tapped
     - +189.7

Cells, places, scan and clock
=============================

The ECO adds 50 cells and removes, moves and resizes none of B1's: eight SDFHx1 registers and 42
gates (8 AND2, 5 AND4, 4 AO21, 1 AO222, 6 BUFx2, 5 INVx1, 3 NAND2, 4 NOR3, 3 OR2, 3 XNOR2), all
RVT. Fill and decap cells give way within 8 um and two rows of each new cell's aim (980 taken
out), the detailed placer legalizes the new cells with every other cell locked, and the gaps are
filled again. The placer moved 29 cells more than one row from their aim, at most 19.1 um
(``free_list.hold_count[2]``), because the rows near the slot table have no free site under
the routed wires.

Each new register joins the core-clock chain whose register lies nearest to it, in front of
that register, and takes the clock net of its nearest register: chains 13, 14, 11 and 10 take
the holds and chains 15, 12, 8 and 7 the count, so eight chains hold 853 flops and seven 852
(``views/b2/pte_scan_chains.txt``). The holds hang on ``clknet_leaf_68`` to ``_70``, the count on
``clknet_leaf_134``. The longest new scan link is 59.9 um (``hold_count[3]`` to
``bridge.read_data[22]``).

Routing is incremental: 99 nets were routed or extended, 12 of them anew after losing a pin, and
every other net was kept from the router, with no router violation. The new wire runs on M2 to
M7. ``flow/layer_changes.py`` finds B1's and B2's GDS different on M1 to M7 and every via
between them (M6 by 22.6 um2, M7 by 13.0 um2), and equal on V7, M8, V8 and M9, which the
sign-off's frozen check holds.

Sign-off
========

The first sign-off runs found two faults of the project, each fixed at its cause.

- A new gate and its output net had one name, which the sign-off's netlist reader refused: 42
  nets read as without parasitics. Each output net now takes its cell's name with ``_y``, and the
  ECO stops on such a clash.
- ``signoff/b2.toml`` listed fill under ``frozen.except``, which the frozen check's placement rule
  does not count, and the check fails an exception that matches nothing. The exception is gone.

Run signoff-b2-1 (commit d57fc49, the layout that the release rebuilds) failed only on that
exception; every other check passed:

.. list-table:: B2 beside B1 (B1 from release-b1-1.4)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - B2 (signoff-b2-1)
     - B1
   * - Setup at SS, OCV, 3% uncertainty
     - +10.4 ps, TNS 0 (TT +158.1, FF +230.9)
     - +10.4 ps, TNS 0 (TT +158.8, FF +230.6)
   * - Hold, 8 ps uncertainty
     - +12.6 ps at FF, +23.3 ps at SS
     - +12.6 ps at FF, +25.3 ps at SS
   * - Scan shift at 10 ns
     - setup +4.22 ns, hold +12.6 ps
     - setup +4.22 ns, hold +12.6 ps
   * - Clock slew at TT, skew, port skew
     - 48.5 ps (``free_list.hold_count[2]``), 20.7 ps, 7.7 ps
     - 38.5, 19.7, 6.7 ps
   * - Static IR drop
     - VDD 1.91%, VSS 1.87%
     - VDD 1.91%, VSS 1.87%
   * - Power at TT, workload
     - 120.2 mW, 106.5 mW in the macros
     - 120.2 mW, 106.5 mW in the macros
   * - Cells
     - 41,337 after synthesis of the patched RTL; 50 added, 0 moved, removed or resized;
       50,778 placed
     - 0 added, moved or resized; 50,728 placed
   * - Wire
     - 437,097 um, 0 router violations, DRC and LVS passed; V7 to M9 unchanged from B1
     - 0 router violations, DRC and LVS passed
   * - Bench time, coverage, mutants
     - 42.7 s; lines and branches 100%; 29 of 30 and 20 of 20 with the power rules bench,
       18 of 20 by the design's own bench alone (survivors 23, the core bridge's
       ``record_owed``, and 97 and 105, which only the power rules bench catches; 92 set aside
       by rule)
     - 42.5 s; 100%; 29 of 30 and 18 of 20 (own bench)
   * - Generator in R-16's state (``bench_r16_probes_per_kcycle``)
     - 629 probes per 1,000 cycles, no live return dropped
     - not measured by B1's bench (its lanes drop returns there)

The SLVT share is 5.9% (2,986 of 50,778 cells): the new cells are all RVT. The clock slew at
TT rose from 38.5 to 48.5 ps at the count's register, which stands 8 um from the register whose
leaf it takes; it is under the kit's 60 ps. The sign-off's ``nets_rerouted`` counts 109 nets,
the ECO's log 99 (it counts the nets that it changed, and the sign-off the nets whose wires
differ from B1's).

The project's own checks on the same layout pass: the final netlist is equivalent to B2's
patched RTL (eqcheck, exit 0), the scan shift flushes all 16 chains, the four-state run leaves no
control output unknown, and the targets (clock window, macro clocks, SLVT share) have no miss.
``make views-check-b2`` passes on B2's views.

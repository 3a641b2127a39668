=========================================================
mutant22-proof: mutant 22 against the design, no proof
=========================================================

Mutant 22 of the sign-off's draw sets ``record_owed`` in the core bridge to 0 where the design
sets it to 1, so the flag never rises (``tests/cases/mutant22.patch``). It survives every grade.
The design review, section *Record read owed after an AXI reset*, argues that no input sequence
can show it: after an AXI reset alone the owed record data always comes back before the bridge
can take a new read. We tried to prove that argument with the equivalence checker, as the
equivalence of the changed RTL and the design from reset, with registers free. It gave no
answer, so the argument stays unproved.

Scope
=====

The scope is ``pte`` itself (A0's RTL, ``design.json``, four filters) below a small top,
``tests/cases/pte_axi_from_core.sv``, that makes ``axi_clk`` from ``clk``. Every unit that the
argument does not use is read as a black box, and the ports stay those of ``pte``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Part
     - How the check reads it
   * - ``csr_block``, ``core_bridge``, ``event_crossbar``, the four ``path_filter`` with their
       clock gates, both ``reset_synchronizer``
     - In full, as RTL
   * - The eight record banks
     - Boxes. Their pins are compared in every cycle, and their read data is free but the same
       in both designs while their pins agree
   * - ``probe_generator``, ``slot_free_list``, ``slot_table``, ``match_lane`` (4),
       ``timeout_scanner``, ``entropy_table``, ``health_unit``, ``bitmap_port`` (2),
       ``event_counters``, ``init_sequencer``, ``time_register``
     - Boxes. Their inputs are compared, and their outputs are free in every cycle

The argument rests on four things, and all of them are inside the scope: the bridge's read
handshake and its reset (first point), the filter that starts the window read once its bank is not
written and holds back new events for that bank (second point), the register block's read-address
handshake after the AXI reset with its synchronizer (third point), and the crossbar's window
between them. The units cut off reach the scope only through the events into the crossbar, the
health credits into the filters, ``bitmap_ready``, ``init_active``, ``init_address`` and
``status`` from the init sequencer, the counter value and the entropy write ready. The argument's
bound holds for any values of these. The window read waits only for writes already in its
filter's pipeline, and ``bitmap_ready`` can only hold a read back. Free outputs cover every
sequence that the real units can give, so a proof at this scope would hold in ``pte``. A
difference found there could be one that the real units never produce, and its trace would then
need a bench run before it counts.

Settings
========

- ``axi_clk`` rises at every other ``clk`` edge, through a clock gate that a toggle on ``clk``
  opens, as the chip supplies it. The top's input ``axi_clock_start`` sets the toggle to a known
  value. During the first reset it is held high, and ``axi_clk`` then rises at every ``clk`` edge.
- Both resets are held low for the first 8 ``clk`` cycles, the AXI reset's minimum of four
  ``axi_clk`` cycles. After that they are free inputs, so either reset can come alone, at any
  length and in any cycle, and both alignments of the two clocks meet every later event.
- Registers are free, not paired. Registers without a reset may power up alike in the two
  designs, one to one, and otherwise must not show.
- ``scan_enable`` is held at 0, because scan shift is another mode.
- Wall budget 2,700 s (45 minutes) and 4 threads.
- The checker takes a netlist as the second design, so the changed copy is synthesized first
  (8,707 cells, 1,834 of them registers). That netlist is proved equal to its own RTL from reset
  before the main job, which compares it with the design's RTL.

``make mutant22-proof`` runs the whole check and passes only on a proof. The checker's own
verdict lines of the runs below are in ``tools/mutant22_verdicts.txt``.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 24 34 8 12 22

   * - Run
     - Copy
     - Exit
     - Wall time
     - Result
   * - ``make mutant22-proof-fault``
     - ``record_busy`` never rises (``tests/cases/mutant22_fault.patch``)
     - 1
     - 4 s (14 s in all)
     - Difference at ``s_axi_rdata[0]`` in frame 65, 21 ``clk`` edges after the resets end
   * - ``make mutant22-proof``
     - Mutant 22
     - 2
     - 1,938 s (32 min in all)
     - No answer. The search for a relation between the registers used its share of the budget
       and found none, and no run was found in which the two designs part
   * - synthesis checks of both runs
     - Each changed netlist against its own RTL
     - 0
     - 5 s each
     - Proved

Both targets ran on commit 9805a2f. An earlier run of the same proof job gave the same answer
after 1,891 s. The proof target failed, as it must without a proof.

The fault run sees one record read (``araddr`` 12'h034 at ``clk`` edge 21) and then a response
that the design gives and the changed copy does not. ``build/mutant22/fault/trace.txt`` lists its
inputs edge by edge. By the RTL, the changed copy takes the same read again once its data is
back, because a record read never marks the bridge busy, and never answers it.

The proof reports the one difference that names alone give: the two ``record_owed`` registers
differ, as they must. A proof needs a relation in which the design's ``record_owed`` may be 1
only while the register block cannot yet raise a read, which ties the filter's window latency to
the number of ``axi_clk`` edges since the reset. The checker found no such relation by itself.

An earlier setup
================

The first setup left the toggle without a reset, so that both clock alignments were open from
power-up, and held the resets for 16 cycles. The proof gave the same no-answer in 803 s. But the fault copies then gave no answer
too (``record_busy`` never cleared by a reset, 774 s, and never set, 734 s), as did a copy in
which ``s_axi_arready`` stays high in every idle cycle (451 s), a difference two ``axi_clk``
cycles after the reset. The checker's runs start from an unknown toggle, so ``axi_clk`` stayed
unknown and no trace could reach the AXI side. With ``axi_clock_start`` that copy fails in 4 s,
and the fault copy above in 4 s. The first proof run says nothing, because its setup could not
show a difference.

Conclusion and what is unchecked
================================

Mutant 22 is not proved equivalent. The argument of the design review stays as written and is
listed as unproved.

- No smaller scope was tried. Every unit that the scope keeps carries a step of the argument, and
  a cut inside a unit would need a reduced copy of the RTL.
- ``axi_clock_start`` is free after the first reset. While it is high, ``axi_clk`` rises at every
  ``clk`` edge, which the chip never does. A proof would still hold, but a difference would have
  to be checked for such a pulse.
- B1's and C0's RTL (the design with ``eco/b1/rtl.patch``) was not run. The patch changes only
  the filter's health request, which the argument does not use.
- Metastability in the synchronizers is not modelled, and scan shift is not covered.
- The checker's search is stopped by its budget. A longer budget was not tried, and no hints
  were given to the search.

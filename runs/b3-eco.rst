==================================================================
b3-eco: a bank order that does not follow the path, ECO of B2
==================================================================

B3 is B2 with the fix of design review R-18: at the last take of each group of four the free
list's pointer moves on by the two low bits of a seven-bit LFSR, once all four slot banks have
shown free slots for 16 cycles (the specification, section *Slot-bank order*, and the plan,
section *B3*). It is made on B2's routed database by one ECO stage, ``flow/b3_eco.tcl``, which
adds new cells in free sites beside the pointer, moves no cell of B2, and routes only the nets
whose pins change. ``make b3`` runs it and leaves the layout in ``build/b3/final``. Sign-off
runs it as ``pte-b3`` (``signoff run signoff/pte.toml -D variant=b3``) at B2's clocks,
constraints and budgets, with the RTL and bench patches of ``eco/b1``, ``eco/b2`` and ``eco/b3``
applied in turn.

The cause, measured first
=========================

The plane-failure case was first run as written: a quarter of the paths dead (index[1:0] = 3),
PACING.gap 0, every live probe returning, TIMEOUT 300 units. On B2 and on A0 it passed, with
about 196 dead probes in each bank and no return dropped, so a tie between path[1:0] and the
bank is not the cause at full rate. The descriptor traces showed why: the generator writes a
slot's entry four takes after taking it, the write falls on the bank whose turn it is, and the
order repeats every 16 takes, so the bank follows path[3:0]. The case that fills one bank is
one dead plane of 16 (path[3:0] = 3). ``make plane-failure-b2`` runs it ten times at TIMEOUT
1,000 units on B2:

.. list-table:: The plane failure, ten runs each (seeds and starts of tests/plane_failure_probe.sh)
   :header-rows: 1
   :widths: 16 14 22 16 16 16

   * - Grade
     - Verdict
     - Live returns dropped
     - Fullest bank
     - Share of the dead
     - Cycles with a bank full
   * - A0
     - 10 fail
     - 0
     - 240 to 244
     - 100%
     - 686 to 1,556
   * - B2
     - 10 fail
     - 9 to 56 in 4 runs, 0 in 6
     - 178 to 249
     - 67 to 100%
     - 912 to 3,216
   * - B3
     - 10 pass
     - 0
     - 83 to 88
     - 31.3 to 33.0%
     - 0

A0 and B2 also miss the rule of one probe a cycle with three banks free in this state (B2 with
seeds 4 and 8, A0 at start 1 with seed 7), when a slot is freed in the full bank. Neither is
changed by this ECO.

The change in the RTL
=====================

``eco/b3/rtl.patch`` changes the free list alone: a two-bit group count stepped by every take, a
seven-bit LFSR (x^7 + x + 1, set to 1 by the core reset) stepped at a group's last take, a
four-bit settle count loaded with 15 while a bank shows no free slot in the group search and
counted down to zero, and the pointer's next value ``chosen_bank + 1 + bank_step``, where
``bank_step`` is the LFSR's two low bits at a group's last take once the count is zero. The
synthesis of the patched RTL has 41,509 cells and 13,074 registers, 13 more than B2's
(``free_list.group_count[0..1]``, ``free_list.bank_lfsr[0..6]``, ``free_list.settle_count[0..3]``).

The review's scratch copy and the first RTL stepped by one bank and only while all banks showed
free slots. The first was taken up by the write (B3-1), and the second left one drop in
``slot_races``, where the bench fills bank 0 and a slot freed in it shows four banks free for a
few cycles. The settle count keeps the step off there. A later drop in the same test at one
seed came from the window's returns meeting the next fill, which the bench patch now lets
drain first (below).

Taps
====

``flow/b3_taps.py`` finds the nets of B2's final netlist that carry the RTL's signals, as B2's
taps were found: simulation of B2's netlist and of a Yosys synthesis of B2's patched RTL on
65,536 random states of every register, macro output and port (seed 2026), after pairing all
13,061 registers by name and checking that all 14,678 register inputs, macro inputs and outputs
agree. It is a simulation result, not a proof; the equivalence proofs on the final netlist check
the outcome.

.. list-table:: Taps
   :header-rows: 1
   :widths: 28 72

   * - Signal
     - Net in B2, and how the ECO takes it
   * - ``allocate_take``
     - ``_5203_``, its complement, driven by an INVx2 at (55.8, 122.9) um next to ``next_bank``,
       through a BUFx2 at the driver
   * - ``~reset``
     - ``net3641``, the reset buffer nearest to the pointer
   * - ``next_bank`` inputs
     - ``free_list._01821_`` and ``_01822_``, the outputs of the AO32 cells that merge the take
       (review finding B3-5); each D pin moves to the new two-bit add
   * - banks without free slots
     - ``eco_b2_banks_01_empty_y`` and ``eco_b2_banks_23_empty_y``, B2's own ECO gates

Cells, places, scan and clock
=============================

The ECO adds 60 cells and removes, moves and resizes none of B2's: 13 SDFHx1 registers and 47
gates (15 AND2, 1 AND4, 4 AO21, 1 AO22, 6 AOI22, 1 BUFx2, 3 INVx1, 1 NAND2, 1 NAND3, 3 NOR2,
1 NOR3, 1 OR2, 6 XNOR2, 3 XOR2), all RVT. Fill and decap cells give way within 8 um and two rows of each
new cell's aim (344 taken out), the detailed placer legalizes the new cells with every other
cell locked, and the gaps are filled again; against B2, 63 fill cells are gone and 30 new ones
stand. The placer moved 26 cells more than one row from their aim, at most 13.2 um
(``eco_b3_banks_any_empty``). The new cells lie between x = 52 and 58 um and y = 122 and 135 um,
beside ``next_bank``.

Each new register goes in front of a register of a core-clock chain that passes near it and
takes that register's clock leaf, so the new scan link sees no skew, with two new registers on a
leaf at most. A chain that already took a new register counts 10 um further. The first run put each new register into a different chain,
as B2's ECO does, and four of the settle count's went in front of registers 71 to 119 um away:
the scan input of ``settle_count[1]`` then hung on ``_0847_``, a crossbar queue output, whose
slack fell from +93.3 to +13.3 ps. The next layout hung six new registers on
``clknet_leaf_134`` and four on ``clknet_leaf_69``, and B3's first release run failed the clocks
check on it: clock-pin slew at TT of 60.8 ps at ``bank_lfsr[2]``, against the kit's 60 ps, on six
pins. With two a leaf the 13 registers hang on seven leaves (68, 69, 70, 78, 79, 133 and 134), and
the scan links whose ends sit on different leaves keep at least +9.9 ps of hold at FF. Now chains 7, 10, 12, 13 and 14 take two new registers and 8,
11 and 15 one, every link is 0.8 to 19.2 um long, and the chains hold 852 to 855 flops
(``views/b3/pte_scan_chains.txt``, which also gives each chain's inversion).

Routing is incremental: 88 nets were routed or extended, 15 of them anew after losing a pin, and
every other net was kept from the router, with no router violation. ``flow/layer_changes.py``
finds B2's and B3's GDS different on M1 to M7 and the vias between them (at most 5.1 um2 on a
layer), and equal on V7, M8, V8 and M9, which the frozen check holds.

Equivalence, and the reset that the first layout missed
========================================================

The first kept layout failed the sign-off's ``equiv`` on two registers, ``free_list.next_bank[0]``
and ``[1]``, whose next states differed from the synthesized netlist, and the project's own
equivalence gave no answer within its 900 s (``INCONCLUSIVE``), which fails it as well. A
simulation of both netlists on 65,536 random states (``flow/b3_taps.py`` with B3's design and
layout) showed the same two inputs differing and every other one agreeing. The cause: the AO32
that drives each ``next_bank`` input already gives zero in reset, and the new add put the step on
top of it when a take and a group's end met a reset. The RTL's reset wins over the step. The step's
enable became a NAND3 with ``~reset``, and after that the simulation found no differing input
(14,691 of 14,691 agree). Both checks thus failed once on a wrong layout.

Slack through the joined nets
=============================

From OpenROAD's extraction of each layout, one corner a session (``make b3`` writes
``b3_paths_before.rpt`` and ``b3_paths_after.rpt``), setup at SS and hold at FF, with 8 ps of
hold uncertainty:

.. list-table:: Slack through the joined and tapped nets (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Net
     - Setup, B2
     - Setup, B3
     - Hold, B2
     - Hold, B3
   * - ``free_list._01821_`` (``next_bank[0]`` input)
     - +176.4
     - +79.8
     - +58.2
     - +70.8
   * - ``free_list._01822_`` (``next_bank[1]`` input)
     - +168.3
     - +73.0
     - +67.4
     - +86.5
   * - ``_5203_`` (``allocate_take``, complement)
     - +62.1
     - +59.9
     - +85.7
     - +85.2
   * - ``_2778_`` (scan input of a new register)
     - +35.6
     - +29.2
     - +20.4
     - +21.5
   * - ``_1584_`` (scan input of a new register)
     - +18.5
     - +22.9
     - +27.4
     - +26.9

The pointer's inputs lose about 97 ps to the take's path through the tap, the step's enable and
the add, and keep more than 70 ps. The lowest hold on a new net is +9.9 ps (``settle_count[1]``'s scan link
to ``hold_count[2]`` on another leaf).

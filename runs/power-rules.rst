=======================================================
Power rules for the record banks and the counter gates
=======================================================

Mutants 98 and 105 of the sign-off's draw survived on every grade. Mutant 98 enables record
bank 0 of filter 0 in every cycle with no other access, so the bank reads the word at the head
of the filter's queue. Mutant 105 holds the clock gate of counter 5 (``returns_good``) open. The
design review (section *Idle reads and idle clocks*) shows that no port sees either one, so the
bench could not catch them. Both break a rule that the RTL keeps and that the specification did
not state. We wrote the two rules into the specification (section *Power rules*) and check them
in a bench bound to the macros and clock gates.

The rules
=========

- ``record_bank_access``: a record bank is enabled only in a cycle with a write, or with a read
  whose data a user takes. That is an update's read, whose write to the same word follows two
  cycles later, or a record-window read for a RECORD_DATA read over AXI.
- ``counter_gate``: a counter's clock gate opens only in a cycle in which that counter counts,
  clears or resets.

The bench
=========

``tests/pte_rules_tb.sv`` holds a package for the shared state, two checker modules and the top
``pte_rules_tb``. The top instantiates the design's bench (``pte_tb bench ()``) and binds the
checkers by module type, ``record_bank_rule`` to every ``fakeram_256x64`` (pins ``clk``,
``ce_in``, ``we_in``, ``addr_in``) and ``counter_gate_rule`` to every ``ICGx1_ASAP7_75t_R``
(``CLK``, ``ENA``, ``SE``). Each checker finds its place by its own ``%m``. The simulator prints
the RTL's generate names and the netlists' escaped names alike, without the backslash (for
example ``pte_rules_tb.bench.dut.filter[0].filter_unit.g_bank[0].u_bank.memory`` and
``pte_rules_tb.bench.dut.counters.counter[5].gate.icg``). The checkers match only the parts
``filter_unit.g_bank[``, ``u_bank.memory`` and ``counters.counter[``, which an escaped name in
Verilator's flat netlist keeps too, and every sign-off run with no mutant on found all 20. The
entropy banks and the other 132 clock gates have other names and check nothing. A run that finds other than 8 record banks or 12
counter gates fails with ``POWER RULE ... cannot run``. The top reads only the bench's own
variables (``cycle``, ``core_logic_in_reset``, ``core_reset_reached``, ``axi_logic_in_reset``,
``axi_reset_reached``, ``rst_n`` and the ``s_axi_*`` wires) and judges the AXI handshakes at
the ``clk`` falling edge before each ``axi_clk`` edge, as the bench does.

record_bank_access
------------------

Every read of a record bank (``ce_in`` high, ``we_in`` low) at edge *t* must be followed at edge
*t* + 2 by a write of the same macro at the same address. Any other read counts as a window read,
and the window reads of all eight banks together may never outnumber the RECORD_DATA reads whose
address was taken (word address ``0x00D``, so byte offsets are ignored as the RTL ignores them).
A core reset that comes while a RECORD_DATA read waits for its response allows one more window
read, because the core bridge takes the waiting read again after initialization. A read is not
judged when the bench's ``core_logic_in_reset`` is high at any edge from *t* to *t* + 3. That
flag rises and falls one edge after the reset that the synchronizer gives the logic, so the
window covers a logic reset at any edge from *t* - 1 to *t* + 2.

Soundness, read from ``rtl/path_filter.sv``:

- An event read is ``issue & head_read`` on its bank. ``issue`` sets ``update_valid`` and then
  ``write_valid``, which no condition but the reset stops, so the bank is written at *t* + 2 at
  ``write_path[11:4]``, the event's word. At *t* the address is ``event_path[11:4]``, because
  ``issue`` needs ``~(head_read & bank_writing)`` and ``~window_blocks``, so neither a write nor
  a window read of that bank takes the address mux in that cycle.
- A window read is ``window_start`` on its bank. ``window_blocks`` holds back every event on that
  bank in the same cycle, forwarded ones included, so no write of the bank can follow at *t* + 2.
  The crossbar holds one request (``window_pending``) from the bridge's ``record_read_valid``
  until the filter's ``window_read_done``, which follows the window read by one cycle, so one
  RECORD_DATA read gives one window read (``rtl/event_crossbar.sv``).
- Initialization writes (``we_in`` high) and runs only after a core reset.

The totals are tight. In every passing run without a core reset the window reads equal the
RECORD_DATA reads exactly (208 of 208 in ``test=burst``), and only the runs with core resets
leave a margin (17 of 18 in ``test=core_reset``).

counter_gate
------------

The checker counts the openings of each counter's gate while ``core_logic_in_reset`` is low, as
the cell counts them: it holds ``ENA`` and ``SE`` while ``CLK`` is low and counts a rising edge
that finds ``ENA`` high and ``SE`` low. At each completed AXI read of counter *k* (word address
``0x010 + k``) that no reset or clear met, with value V:

    openings from the previous read's response to this read's address <= V - V at the previous read

The previous read is the last such read of *k*, or the release of the core reset (0 openings,
value 0). Soundness, read from ``rtl/event_counters.sv``, ``rtl/csr_block.sv`` and
``rtl/core_bridge.sv``:

- The gate's enable is ``reset | counter_clear | (increment != 0)``, and the counter takes zero on
  a reset or clear and adds the increment otherwise. Every opening without a reset or clear adds
  at least 1.
- The register block takes the read address at ``axi_clk`` edge *a*, sets ``ar_full``, and raises
  ``read_request`` at the next ``axi_clk`` edge. The core bridge copies the count at a ``clk``
  edge *e* after that, so *e* >= *a* + 3. Openings counted up to the edge before *a*
  are all in V. Openings counted from the previous read's response on came after that read's own
  copy, so they are all in V minus the previous value.
- A COUNTER_CLEAR write: the bridge raises ``counter_clear`` and ``write_response`` at the same
  edge *c*, the count is zero after *c* + 1, and the register block raises ``s_axi_bvalid`` at
  the first ``axi_clk`` edge after *c*, so the write's response is taken at *c* + 3 or later. The
  check therefore drops every baseline when a clear's address is taken, skips reads in flight
  then, and takes a fresh baseline from the first read whose address is taken at or after the
  clear's response. An AXI reset ends a clear in flight, because the bridge holds
  ``counter_clear`` low while ``axi_reset`` is high.
- A core reset zeros the counts and the baseline (0 openings, value 0), unless a clear waits to
  be repeated after initialization. A read that meets ``rst_n`` low or the core logic in reset is
  skipped.

This is tighter than a bound with a slack of the read's own cycles from address to response: an
opening in those cycles counts toward the next read, where the value has grown by it.

Why an extra bench
==================

A ``bind`` in the design's own bench (``tb/``) fails the sign-off's design check (``bench/inside``,
places where the bench reaches inside the design), so the rules stand in an extra bench, listed as
``[[extra_bench]]`` in ``signoff/a0.toml``, ``b0.toml``, ``b1.toml``, ``rect.toml`` and
``c0.toml`` with the design's 12 runs. A0 and B0 run it with ``tb/``, the later grades with B1's
patched bench in ``build/b1/source/tb`` (``make b1-source``). The sign-off counts an extra bench
for coverage and mutants, but not at a release: at a release only the design's own bench counts
for mutants, so 98 and 105 show as survivors there as before. The sign-off's gatesim does not run
an extra bench either, so the netlist runs below are the project's own (``make
power-rules-gates``).

Runs on the RTL
===============

The sign-off runs were ``signoff run signoff/pte.toml --only design,coverage,mutants``, each with
its own ``--out`` and ``-j 4``, and build every bench in Verilator. signoff-rules-a0 and
signoff-rules-c0 ran the rules bench of commit 34a9bd4, whose messages named the checker instance
after the macro. The other runs of this record ran that of commit 27910fc, which differs only in
that name. ``make power-rules-rtl`` runs the same 12 entries in the simulator from its
four-state start.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Run
     - RTL, period
     - Result
   * - signoff-rules-a0
     - A0, 980 ps
     - design, coverage and mutants pass. Lines 100% (867 of 867) and branches 100% (371 of 371).
       All 24 runs pass with no mutant on, the 12 of the rules bench among them.
   * - signoff-rules-a0-2
     - A0, 980 ps
     - the same as signoff-rules-a0 on the final bench (coverage 266 s, mutants 534 s).
   * - signoff-rules-rect
     - pte-rect (B1's RTL), 943 ps
     - design, coverage and mutants pass, lines and branches 100%. This is C0's RTL and bench
       at B1's period, the nearest measure of C0's figures while C0's cannot be taken.
   * - signoff-rules-c0
     - C0 (B1's RTL), 869 ps
     - coverage and mutants open, not measured. 11 runs of the rules bench pass with no POWER
       RULE message. ``test=backpressure`` fails in both benches on the case ``rtt_saturates``
       of the bench before its correction (review finding R-15), and these two checks need
       every run to pass.
   * - signoff-r15-mut-a0, -b0, -b1, -rect
     - each grade's RTL and period, corrected bench
     - coverage and mutants pass on every grade, lines and branches 100%, mutants 29 of 30 and
       20 of 20.
   * - signoff-c0-r15
     - C0, 869 ps, corrected bench, whole sign-off
     - every check passes but the lock; coverage 100% of lines and branches, mutants 29 of 30
       and 20 of 20.
   * - power-rules-rtl
     - A0, B0, B1, pte-rect
     - 12 of 12 runs pass on each, in 31 to 54 s with four at a time.
   * - power-rules-rtl
     - C0
     - 11 of 12 pass. ``test=backpressure`` ends in BENCH FAIL on ``rtt_saturates`` (R-15), with
       no POWER RULE message.

::

    PASS  coverage     3 of 3 items passed, 294 s
    PASS  mutants      2 of 2 items passed, 562 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: survivor 22 (all): rtl/core_bridge.sv:82: the value after 'record_owed <= 1'b1;' inverted [...]
            note: control: set aside by rule, without proof, and redrawn: 92. [...]
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

Runs on the netlists
====================

``make power-rules-netlists POWER_RULES_BUILD=/var/cache/pte-build`` ran the rules bench in the
simulator on both netlists of every grade, with the kit's cell models (RVT files copied to the LVT
and SLVT names, as for the scan shift), the project's macro models and no timing. B0 takes A0's
synthesized netlist at its own period, as the sign-off does. One start of the 12 runs took 100 s
on A0's synthesized netlist and 219 s on its final one with four at a time, most of it in
``test=workload``, so we ran three starts of each run: the four-state start, in which every flop
and memory word is x until the reset, and two starts in which the simulator draws every flop at
random (seeds 1 and 2). The memories stay x in those, because the simulator's random start of a
whole module cannot be combined with random flops and took 2 min 18 s for one short run (against
6 s). That is 36 runs for each netlist and 360 in all, at most four at a time, in 62 minutes.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 36 16

   * - Netlist
     - Period
     - Runs passed
     - Note
     - Time, 4 at a time
   * - A0 synthesized
     - 980 ps
     - 36 of 36
     -
     - 154 s
   * - A0 final
     - 980 ps
     - 36 of 36
     -
     - 473 s
   * - B0 synthesized (A0's)
     - 943 ps
     - 36 of 36
     -
     - 157 s
   * - B0 final
     - 943 ps
     - 36 of 36
     -
     - 511 s
   * - B1 synthesized
     - 943 ps
     - 36 of 36
     -
     - 166 s
   * - B1 final
     - 943 ps
     - 36 of 36
     -
     - 562 s
   * - pte-rect synthesized
     - 943 ps
     - 36 of 36
     -
     - 166 s
   * - pte-rect final
     - 943 ps
     - 36 of 36
     -
     - 608 s
   * - C0 synthesized
     - 869 ps
     - 33 of 36
     - ``test=backpressure`` fails on ``rtt_saturates`` (R-15) from every start
     - 221 s
   * - C0 final
     - 869 ps
     - 33 of 36
     - the same
     - 694 s

No log of the 360 runs holds a POWER RULE message, and every run found 8 record banks and 12
counter gates. The counts of the checks are equal from every start and on every netlist of a
grade, as they must be once the reset has acted. On A0's final netlist, for example, each
``test=workload`` run judged 96,875 update reads and 66 window reads (66 RECORD_DATA reads) and
checked 109 counter reads. The C0 runs of ``test=backpressure`` ended with the bench's own
failure and the rules' summary:

::

    BENCH FAIL cycle 181327 test backpressure: rtt_saturates: path 09c, one return after 70,000
    cycles, record 100ffb68 (srtt 15208 var 63 loss 0 streak 1) [...]
    BENCH FAIL (1 bench errors, 0 model errors)
    RULES SUMMARY record banks 8, update reads 2852, window reads 34 of 34 allowed; counter gates 12, counter reads checked 29, skipped 0

The same target then ran in the project's build on the corrected bench (review R-15), run
power-rules-netlists of commit ac6f47a, in 54 minutes with four runs at a time. Every run of the
360 passed, C0's ``test=backpressure`` included, with no POWER RULE message:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Grade
     - Synthesized
     - Time
     - Final
     - Time
   * - A0, 980 ps
     - 36 of 36
     - 171 s
     - 36 of 36
     - 551 s
   * - B0, 943 ps
     - 36 of 36
     - 167 s
     - 36 of 36
     - 463 s
   * - B1, 943 ps
     - 36 of 36
     - 137 s
     - 36 of 36
     - 427 s
   * - pte-rect, 943 ps
     - 36 of 36
     - 136 s
     - 36 of 36
     - 474 s
   * - C0, 869 ps
     - 36 of 36
     - 162 s
     - 36 of 36
     - 517 s

::

    PASS   start0.test=backpressure                72s  record banks 8, update reads 2852, window reads 34 of 34 allowed; counter gates 12, counter reads checked 29, skipped 0

The fault runs were repeated there as well (``make power-rules-faults`` with ``GRADE=a0`` and
``GRADE=c0``), and each patch was caught in 12 of 12 runs on each grade.

Fault runs
==========

``tests/cases/record_bank_idle_read.patch`` adds ``(FILTER_INDEX == 0 && i == 0)`` to the enable
of the record banks, which is mutant 98, and ``tests/cases/counter_gate_open.patch`` adds
``(k == 5)`` to the enable of the counter gates, which is mutant 105. ``make power-rules-faults``
applies each to a copy of a grade's RTL and passes only if every one of the 12 runs exits with an
error and names the rule that the patch breaks. Every run caught its fault, on A0 at 980 ps and
on C0 at 869 ps:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Fault
     - Runs caught
     - First message (``test=burst``, A0)
   * - record_bank_idle_read
     - 12 of 12, A0 and C0
     - ``POWER RULE record_bank_access: pte_rules_tb.bench.dut.filter[0].filter_unit.g_bank[0].u_bank.memory
       read word 0 in cycle 271 with no write of it two cycles later: 1 such reads, 0 RECORD_DATA reads taken``
   * - counter_gate_open
     - 12 of 12, A0 and C0
     - ``POWER RULE counter_gate: counter 5 gate opened 23606 times from cycle 15 to cycle 23622, but
       the count grew by 934 (0 to 934)``

The record bank fault shows in the first idle cycle after initialization, and the gate fault at
the first read of counter 5 after the core reset. On C0 the fault runs of ``test=backpressure``
name the rule before the bench's own failure.

Mutants
=======

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Grade, run
     - All (of 30)
     - Control (of 20)
     - 98, 105
   * - A0, release-a0-1.3 (design's bench)
     - 29
     - 18
     - survived, survived
   * - A0, signoff-rules-a0
     - 29
     - 20
     - caught, caught (``pte_rules_tb.test=ready_dips``)
   * - A0, signoff-rules-a0-2
     - 29
     - 20
     - caught, caught (``pte_rules_tb.test=core_reset``)
   * - pte-rect, release-rect-1.3 (design's bench)
     - 29
     - 18
     - survived, survived (97 and 105 in this draw)
   * - pte-rect, signoff-rules-rect
     - 29
     - 20
     - caught, caught (97 and 105, ``pte_rules_tb.test=core_reset``)
   * - C0, signoff-rules-c0
     - not measured
     - not measured
     - not run (R-15)
   * - A0, B0, signoff-r15-mut-a0, -b0 (corrected bench)
     - 29
     - 20
     - caught, caught (``pte_rules_tb.test=core_reset``)
   * - B1, pte-rect, signoff-r15-mut-b1, -rect (corrected bench)
     - 29
     - 20
     - caught, caught (97 and 105; ``pte_rules_tb.test=core_reset`` on B1,
       ``pte_rules_tb.test=ready_dips`` on pte-rect)
   * - C0, signoff-c0-r15 (corrected bench)
     - 29
     - 20
     - caught, caught (97 and 105, ``pte_rules_tb.test=core_reset``)

B1's patched RTL moves the draw by one, so on pte-rect the idle bank read is mutant 97, and
mutant 98 is another one, which the design's bench catches. B1 and C0 have the same RTL and so
the same draw. In every run the design's own bench alone still catches 29 of 30 and 18 of 20,
which is what binds at a release. Mutant 22 (``record_owed``) survives as before and is not part
of this work. Mutant 92 (``head_read`` stuck at 1 in the bank read enable of filter 2) was set aside by
the sign-off's rule on idle RAM pins and redrawn, as in the release runs. Our rule would not
catch it: its extra read is that of a forwarded event, whose write of the same word follows two
cycles later, so it passes as an update's read.

What is left open
=================

- At a release the sign-off counts only the design's own bench for mutants, so 98 and 105 stay
  survivors there. The rules cannot move into that bench, because a ``bind`` in ``tb/`` fails the
  design check ``bench/inside``, and the bench sees no port that either mutant changes.
- The netlist runs start the memories at x, not at random, and a random memory content was not
  tried on the netlists.
- ``record_bank_access`` bounds the window reads of all eight banks together, not bank by bank,
  and does not judge writes. A write that no update or initialization asked for would corrupt a
  record, which the bench's record checks see.
- ``counter_gate`` judges a counter only between two reads that no reset or clear met, and only
  where the bench reads it. Openings between a read's address and its response are judged at the
  next read, and those after the last read of a run are never judged.

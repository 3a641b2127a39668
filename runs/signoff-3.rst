========================================
signoff-3 and signoff-4: A0 at 980 ps
========================================

Between signoff-2 and these runs the RTL went back to the committed slot timing (an odd
distance between allocation and entry write had been tried and not kept, see DR-14), the bench
started judging outputs only once each reset has acted and checks the settled issue rate, and
the bump rows moved so that each pad spans two M8 crossings of its net. ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt everything from a clean build folder and wrote
``runs/signoff.csv``.

signoff-3 ended SIGNOFF FAIL with 27 checks passed and one failed, ``structure``: the allow list
of constant outputs and unread inputs had been lost from ``signoff/pte.toml`` in an edit of the
power table. Restored, ``--only structure`` on the same layout passed (7 of 7 items, 4 constant
outputs and 106 unread inputs listed). signoff-4 is the whole run again on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - Setup WNS, SS / TT / FF, func
     - +53.2 / +207.5 / +273.6 ps
     - +53.2 / +207.5 / +273.6 ps
   * - Hold WNS, SS / TT / FF, func
     - +24.2 / +19.3 / +0.5 ps
     - +24.2 / +19.3 / +0.5 ps
   * - IR drop VDD / VSS
     - under 3% / 3.25%
     - 2.47% / 2.82%
   * - Bench, coverage, mutants, gatesim
     - open (slot_races)
     - passed; coverage 100% of lines and branches, mutants 28 of 30 and 17 of 20
   * - Structure
     - open
     - failed (allow list lost), passed alone after the fix

Lines from the report of signoff-3::

    setup/func/SS  0.053218 ns, filter[3].filter_unit.write_path[3]$_DFF_P_/QN to
                   filter[3].filter_unit.g_bank[1].u_bank.memory/wd_in[6]
    hold/func/FF   0.000543 ns, registers.entropy_data0[8]$_DFFE_PP_/QN to
                   entropy.gen_bank[1].u_sram.memory/wd_in[8]
    drop/VDD       2.474 % (at most 3), 17.3 mV at entropy.gen_bank[3].u_sram.memory
    drop/VSS       2.823 % (at most 3), 19.8 mV at bitmap0.u_bitmap.memory
    SIGNOFF FAIL pte-a0 (not signed off): 27 passed; failed: structure

Hold at FF is the thinnest margin: the AXI side's entropy data registers reach the entropy
banks' data pins with 0.5 ps to spare, after the 15 ps repair margin. The project's target check
(``make targets`` on this layout) found SLVT at 8.5% and one miss, listed in
``signoff/pending``: bitmap0's regfile clock pins arrive 66.9 ps after the clk tree's mean,
against a 49 ps window.

signoff-4, the whole sign-off again on the same build with the allow list restored, gave SIGNOFF
PASS: 29 checks passed, and frozen, antenna, rebuilt, levels and faults had nothing to judge.
Its figures equal signoff-3's, and ``record`` held them to ``runs/signoff.csv``. From the end of
its report::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS pte-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout's DEF was written again from its database while signoff-4 ran (for the picture), with
the same content. The project's own target check still misses the clock window at bitmap0, so
the design is not signed off by the project's rule until that passes too.

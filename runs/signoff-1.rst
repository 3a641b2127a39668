=====================================
signoff-1: first whole sign-off of A0
=====================================

The first whole sign-off ran on the first layout that reached GDS, from a clean build. Its
verdict was SIGNOFF FAIL. Timing, routing and the decks were close: setup +46.4 ps at SS, 0
router violations, DRC and LVS passed. The failures, by class:

- Hold at FF: -1.07 ps on two endpoints, from the AXI-side entropy data register to an entropy
  bank's ``wd_in``. Routing took up to 11 ps of the 10 ps hold margin on paths into the SRAMs.
  The margin at repair went to 15 ps.
- Electrical: ``axi_rst_n`` met logic with no buffer between. The reset ports now get an input
  buffer like every other port.
- IR drop: 4.1% on VDD and 4.3% on VSS at bitmap0's regfile in the notch's corner, against 3%.
  The bump arrays were moved so that a bump of each net stands by the regfiles, and the
  regfiles got their own M6 straps.
- Structure: the answers OKAY on both AXI response ports are constant, and 106 inputs are unread
  by design (NIC time outside bits 17:2, the echoed entropy value and class of each return, the
  AXI byte offset and protection). They are now listed with their reasons.
- Bench, coverage and mutants: ``test=slot_races`` failed on the RTL's issue rate with two or
  one slot banks left, so coverage and mutants could not run.
- Gatesim: every run failed at cycle 2 from random starts, because the bench judged the AXI
  response ports before the reset had passed its synchronizer. The bench now waits for the reset
  to act.
- Record: ``runs/signoff.csv`` had no row yet.

Lines from the report::

    hold/func/FF  -0.001067 ns (at least 0), registers.entropy_data0[19]$_DFFE_PP_/QN to
                  entropy.gen_bank[1].u_sram.memory/wd_in[19]; 2 of 27468 endpoints miss
    port_buffers  1 ports meet logic with no buffer or pad between: axi_rst_n
    drop/VDD      4.1077 % (at most 3), 28.8 mV at bitmap0.u_bitmap.memory (215.06, 95.04)
    drop/VSS      4.2783 % (at most 3), 29.9 mV at bitmap0.u_bitmap.memory (215.06, 95.04)

Equivalence (equiv and rtl), crossings, placement, macros, grid, routing, power, DRC, LVS,
corners, parasitics, clocks, sdc, constrained and exceptions passed.

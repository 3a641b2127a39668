=====================================================
signoff-5: A0 at 980 ps with balanced macro clocks
=====================================================

signoff-4 passed the sign-off, but the project's target check found bitmap0's regfile clocked
66.9 ps after the clk tree's mean, hold at FF had 0.5 ps to spare on the AXI entropy data into
the entropy banks, the VSS drop was 2.82% against 3%, and the layout had 35% more cells than
synthesis. signoff-5 is the whole sign-off of a clean build of commit dbfab52, made by the
flow-clean, finish and pictures targets, ``signoff run signoff/pte.toml --record`` and the own
checks. It ended SIGNOFF PASS, and ``runs/signoff.csv`` holds its figures.

What changed
============

Macro clocks
    The hooks used to take the 18 macros' clock pins off the clock net while the tree was built,
    and then hung each macro on a copy of the nearest leaf buffer. Those copies were never
    balanced against the registers, and bitmap0, at the notch's corner, hung under a late leaf.
    The clock pins now stay on the net and are sinks of the tree like the registers. The macros'
    views state no insertion delay, so the tree builder balances them to the pin.

Scan order
    The chains were stitched by location after the first placement, before the tree existed.
    8,734 of their links joined flops of different clock leaves, and repair padded the skew
    between them with hold buffers (6,501 of the 8,766 in signoff-4, see *Cell growth from
    synthesis to the A0 layout*). After the tree, each chain keeps its flops and ports and is
    reordered leaf by leaf, which leaves 1,750 leaf changes.

Upper grid
    bitmap0's regfile sits east of the last VSS strap on M9, under the notch's corner. Its current
    ran along M8 to that strap and down M9 to the bump below. M8 straps now stand every 6.25 um
    for each net (12.5 before), and M9 straps are 4 um wide (2 before). Neither layer carries
    signals, and the bumps still sit on their nets' straps.

Clock trees
===========

At the clock tree stage, with the same placement, we compared three hook settings. Figures come
from the flow's log after repair, on estimated wires.

.. list-table::
   :header-rows: 1

   * - Setting
     - AXI mean vs clk mean (SS)
     - Setup WNS
     - Hold buffers
   * - macros as sinks, AXI delay chain of 4 cells
     - 303.7 vs 314.1 ps
     - +27.2 ps
     - 6,560
   * - macros as sinks, no AXI chain
     - 189.2 vs 314.1 ps
     - +8.0 ps
     - 6,947
   * - macros as sinks, AXI chain of 6, scan reordered
     - 347.0 vs 353.0 ps
     - +27.9 ps
     - 2,038

Without the chain the tree builder does not wait for the core clock's tree (it reports that no
hold check joins the trees at the AXI reset synchronizer), so the AXI registers are clocked
125 ps early and repair needs more hold buffers and loses setup. The chain stays. In signoff-5
it is six BUFx6f cells at the root of the AXI tree, which take 114.0 ps early and 130.6 ps late
at SS, and 58.9 ps early and 66.9 ps late at FF, derates included. The chain is shared by no
path of the core clock, so a crossing path between the clocks pays its derate on one side only,
at most 16.6 ps at SS and 8.0 ps at FF. The crossing paths have the slack shown below with it.

Macro clock pins against the clk mean of 348.5 ps, at SS without derates (``make targets`` on
the final layout)::

    bitmap0/rclk, wclk                  +4.2, +3.6 ps
    bitmap1/rclk, wclk                  +4.9, +4.3 ps
    entropy.gen_bank[0..3]/clk          -0.8, +1.8, -0.9, +0.7 ps
    filter[0].g_bank[0..1]/clk          +8.0, +0.5 ps
    filter[1].g_bank[0..1]/clk          +3.0, +3.1 ps
    filter[2].g_bank[0..1]/clk          +4.0, +3.7 ps
    filter[3].g_bank[0..1]/clk          +3.0, +3.0 ps
    slots.gen_bank[0..3]/clk            +3.1, +2.5, +1.4, +3.0 ps
    clock clk: 12800 sinks, insertion delay 341.0 to 358.2 ps (mean 348.5), skew 17.3 ps
    clock axi_clk: 273 sinks, insertion delay 338.9 to 346.3 ps (mean 344.8), skew 7.4 ps
    trees: mean insertion delays 3.7 ps apart, window 49.0 ps

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-5
   * - Setup WNS, SS / TT / FF, func
     - +53.2 / +207.5 / +273.6 ps
     - +40.6 / +178.1 / +250.4 ps
   * - Hold WNS, SS / TT / FF, func
     - +24.2 / +19.3 / +0.5 ps
     - +30.1 / +20.0 / +10.2 ps
   * - Setup WNS, SS, shift
     - +4.25 ns
     - +4.19 ns
   * - Clock skew, port skew, clock slew
     - 35.5, 18.1, 40.8 ps
     - 17.9, 7.3, 40.5 ps
   * - Static drop VDD / VSS (TT)
     - 2.47% / 2.82%
     - 1.87% / 1.82%
   * - Power (TT, workload)
     - 117.2 mW, 104.4 mW in macros
     - 117.7 mW, 104.4 mW in macros
   * - Placed cells, hold buffers
     - 55,334, 8,766
     - 49,850, 2,706
   * - SLVT share
     - 8.5%
     - 7.6%
   * - Mutants, coverage
     - 28 of 30, 17 of 20, 100%
     - 28 of 30, 17 of 20, 100%

Setup at SS lost 12.6 ps. Its worst path now starts at a port (return2_valid into lane 2's
arrival entry), whose budget counts from the mean clock arrival, and the registers' mean moved
with the macros joining the tree.

Lines from the report::

    setup/func/SS  0.040573 ns, return2_valid to match[2].lane_unit.arrival_entry[12]$_DFFE_PP_
    hold/func/FF   0.010214 ns, registers.entropy_data1[6]$_DFFE_PP_ to
                   entropy.gen_bank[3].u_sram.memory
    hold/func/SS   0.030103 ns, match[3].lane_unit.check_match$_DFFE_PP_ to
                   match[1].lane_unit.settle_path[7]$_DFFE_PP_
    drop/VDD       1.873 %, 13.1 mV at filter[2].filter_unit.g_bank[0].u_bank.memory (135.2, 22.3)
    drop/VSS       1.82 %, 12.7 mV at bitmap0.u_bitmap.memory (215.1, 95.0)
    SIGNOFF PASS pte-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst places of the drop maps, from the sign-off's voltage files::

    VDD  13.1 mV filter[2] bank 0 (135.2, 22.3)   13.1 mV filter[1] bank 0 (91.8, 22.3)
         12.4 mV filter[3] bank 0 (178.7, 22.3)   11.4 mV AXI clock root (102.0, 1.4)
    VSS  12.7 mV bitmap0 (215.1, 95.0)            11.0 mV slots bank 2 (72.3, 132.8)
         10.2 mV slots bank 3 (91.3, 132.8)       10.1 mV bitmap1 (182.7, 95.0)

The hold margin at FF, +10.2 ps, is on the path that had +0.5 ps in signoff-4: the AXI side's
entropy data into an entropy bank. The bank is now clocked within 1 ps of the mean, where its
copied leaf buffer had clocked it late. B0's ECO adds power at 943 ps (about 4%), which moves the
drop by about 0.1 point.

Own checks
==========

- Equivalence of the final netlist to the RTL: exit 0 (proved).
- Scan shift through all 16 chains: the first run failed, because the chain tracer stopped at a
  pair of CKINVDC inverters that repair had put on a scan link of chain 7, and reported the chain
  as empty. With the tracer fixed (commit e210ded) it passed: 1,603 bits checked, 0 wrong; chain
  0 has 273 flops (axi_clk, inverted) and chains 1 to 15 have 852.
- Four-state control outputs: passed.
- Targets: SLVT 7.6%, utilization 51.8% at the floorplan, every register and macro clock pin
  within 49 ps of its tree's mean: 0 misses. The clock window row of the pending list is closed.
- Cell classes (``make cell-classes``): 49,850 cells, of which 2,706 are hold buffers (1,030 on
  scan links, 755 into SRAM inputs, 857 on register data) and 5,742 setup and slew repair cells.
